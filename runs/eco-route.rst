Metal-only ECO route (runs 50 and 51)
=====================================

Release 1.4 will rewire spare gates of release 1.3's routed top into two registers of the configuration
unit, and only the nets whose pins changed may be routed again. The flow's own router moves far more than
it is given: a one-net route ECO of the slice rerouted the whole slice (run 22), and the top's timing ECO
did not finish (run 16). These runs develop the ECO's route on release 1.2's routed top, which has no
spare cells, with a simulated change of the same size.

Method
------

``flow/fdb_top/eco_route.tcl`` (``make eco-route-top``) reads an edited routed top and a list of the nets
whose pins changed. It drops those nets' wires and guides and then holds every other net as a special net:
the net's wire is detached and kept aside unchanged, its guides are kept aside, and the shapes of its wire
(segments, vias and the router's patches) are copied into special wires. The router never changes a special
net's wires, so it sees them as fixed obstructions. The changed nets are routed globally alone and then in
detail, and the held nets get back their own wire objects and guides. The stage then checks the changed
nets for antennas and for new shapes closer to a clock net than that net's spacing rule, writes the
database, DEF and netlist, compares every net's wiring with the DEF of the routed top
(``scripts/compare_wiring.py``), and only then streams the GDS as the finish stage does, with the same
layer map and the slice layout merged in.

``scripts/compare_gds_layers.py`` compares two GDS files layer by layer, for every layer and datatype, over
the top cell's whole hierarchy (merged shapes by XOR, and texts cell by cell). It fails if any base layer
differs: the kit's layers below M1 (1 well, 2 fin, 3 substrate pin, 7 gate, 8 dummy, 10 gate cut, 11
active, 12 and 13 selects, 16 LIG, 17 LISD, 18 V0), 88 SDT, the Vt implants 97 and 98, and the SRAM layers
99 and 110.

The simulated change (``tests/cases/eco_pin_moves.tcl``) moves two load pins next to the
``cfg_out_first`` and ``cfg_out_last`` registers, which are the registers that release 1.4 will change:

=============================== ============== ============ ===================================================
Pin                             From net       To net       Driver of the new net
=============================== ============== ============ ===================================================
``_22004_/B`` (AO21, D of       ``_10516_``    ``_00114_``  ``u_cfg_unit.cfg_out_first`` QN, 2 um away
``cfg_out_first``)
``_22003_/A`` (NAND2, D of      ``_10492_``    ``_10516_``  ``_19497_`` (INVx1), 1.6 um away
``cfg_out_last``)
=============================== ============== ============ ===================================================

The nets whose pins changed are ``_00114_``, ``_10492_`` and ``_10516_``. Each keeps its driver and at least
one load. ``make eco-route-check`` (``tests/check_eco_route.sh``) makes the change on the routed top in
``build/fdb_top/final``, runs the ECO route, both comparisons and the failing cases below. Every run here
was on four threads, pinned to four cores with ``taskset``.

Run 50: ECO route with every other net held
-------------------------------------------

The routed top of release 1.2 (the final database, DEF and GDS of run 43, and the slice views and GDS of
run 42) was copied into the build folder. The stage held 23,683 nets in 11 s and routed the three nets::

    Held 23683 nets as special nets: 196121 segments, 240280 vias, 36455 patches (11 s)
    [INFO GRT-0014] Routed nets: 3
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    Router markers left: 0 (80 s)
    Changed nets with antenna violations: 0
    New shapes closer to a clock net than its rule: 0

The detailed route took 40 s of its 65 s in its two iterations, and the whole stage 102 s to the GDS
(4 GB). The wiring comparison found exactly the three changed nets::

    compare_wiring: 23690 nets compared in 9 s, 3 differ, 0 of them outside the 3 allowed
        _00114_   allowed   wiring differs, 9 elements removed and 15 added on M2 M3, pins differ
        _10492_   allowed   wiring differs, 70 elements removed and 64 added on M2 M3 M4, pins differ
        _10516_   allowed   wiring differs, 50 elements removed and 46 added on M2 M3 M4, pins differ
      PASS  every net outside the allowed list has the reference wiring

The GDS comparison against release 1.2's top GDS (117 s) found every base layer equal and these layers
changed, all of them metal and via layers near the configuration unit:

============ ======== ======================== ===========
Layer        Name     Polygons in the XOR      Area, um²
============ ======== ======================== ===========
19/0         M1       4                        0.009
20/0         M2       144                      7.783
21/0         V1       20                       0.104
25/0         V2       84                       0.435
30/0         M3       136                      31.214
35/0         V3       14                       0.097
40/0         M4       21                       3.259
============ ======== ======================== ===========

M1 changed only in the landing pads of the new V1 vias at the moved pins. M5 to M9, their vias, the
labels and every base layer are equal. The stage ran a second time from ``make eco-route-check`` and wrote
the same DEF, byte for byte, with the same router log, and a third time with the same DEF again.

Two probes outside the repository support the method. The held nets' special wires were written to a DEF
and streamed to GDS: every one of the 47 layers equals release 1.2's GDS, so the router saw exactly the
held wiring as its obstructions, patches included (36,468 patches, as many as the DEF's RECT statements). A
clip of 45 by 93 um around the change (x 115 to 160 um, y 685 to 778 um) was taken from both GDS files and
checked with the flow's KLayout DRC deck at four threads (55 minutes each). Both clips gave the same 5,675
markers in the same categories and places, all of them where the clip cuts cells and wires at its edge, so
the ECO's wires added none.

Run 51: plain incremental route
-------------------------------

``tests/cases/plain_eco_route.tcl`` makes the same pin moves between ``global_route -start_incremental``
and ``-end_incremental``, drops the changed nets' wires and runs the flow's detailed route, with no net
held. The router reroutes the whole die in each iteration::

    [INFO DRT-0199]   Number of violations = 219.
    [INFO DRT-0199]   Number of violations = 200.
    [INFO DRT-0199]   Number of violations = 200.
    [INFO DRT-0199]   Number of violations = 0.
    Plain detailed route took 3083 s

It took 51 minutes and 22 GB, and moved 99 nets that it was not given, 72 of them clock nets: the
trunk's split and repeater nets (``clock_split_3_out``, ``clock_split_4_out``, ``clock_repeater_1_out``),
the roots and branches of the client, station and configuration trees, and clock leaves. The wiring
comparison rejects it::

    compare_wiring: 23690 nets compared in 20 s, 102 differ, 99 of them outside the 3 allowed
      FAIL  wiring differs on 99 nets outside the allowed list, for example _00540_

============================== ==================== ====================
Figure                         Run 50, nets held    Run 51, plain
============================== ==================== ====================
Router markers at the end      0                    0
Router iterations              2                    4
Detailed route                 65 s                 3,083 s
Whole run                      102 s, to the GDS    51 min, to the DEF
Peak memory                    4.2 GB               22.1 GB
Nets whose wiring changed      3                    102
Of them outside the change     0                    99 (72 clock nets)
============================== ==================== ====================

Failing cases
-------------

Each comparison was seen to fail on faulty inputs, which ``make eco-route-check`` makes again each time:

- The ECO's DEF with one M3 segment of ``clknet_leaf_0_clock_group_client_0_registers_out`` moved by one
  track (``tests/cases/wiring_moved.py``): ``wiring differs on 1 nets outside the allowed list``, exit 1.
- The ECO's DEF cut in the middle of its nets: ``cannot read the input: ... the file is cut short``, exit 2.
- Run 51's DEF, as above, exit 1.
- The ECO's GDS with one gate rectangle (7/0) added at (130, 740) um (``tests/cases/gds_base_shape.py``):
  ``base layers differ: 7/0``, exit 1.
- The ECO's GDS cut at half its length: ``cannot read the input: Unexpected end-of-file``, exit 2.

What failed on the way
----------------------

- A second plain route, run by ``make eco-route-check`` while other routes on the machine held 31 GB, was
  killed by the kernel's out-of-memory killer after 1,981 s, in its second iteration, having repeated the
  first iteration's 219 markers. The check then failed, as a check that cannot run must. It now takes the
  DEF of an earlier plain route of the same change (``ECO_PLAIN_DEF``) and passed with run 51's DEF (8
  passed, 0 failed, 8 minutes).
- Converting the held nets in the routed database itself first stopped the router on the held nets'
  guides::

      [ERROR DRT-0218] Guide is not connected to design for net _12014_

  The guides are now kept aside with the wires and restored after the route.
- The router then finished (0 markers) but crashed as it wrote its access points back to the database::

      Signal 11 received
       2# odb::dbITerm::setAccessPoint(odb::dbMPin*, odb::dbAccessPoint*)
       3# drt::io::Writer::updateDbAccessPoints(odb::dbBlock*, odb::dbTech*)

  With ``-no_pin_access`` it did not crash, but then it relies on access points that the database keeps,
  which a spare gate's open output may not have. The stage clears every stored access point before the
  route and lets the router find them again, which costs about 18 s.
- The shapes of a held wire come from the wire's path iterator, which skips the router's patches (36,455
  RECT patches on the held nets). They are read from the wire's own encoding instead, where each patch
  follows the layer and point of the path that it starts, and the stage stops on a patch placed otherwise.
- On a database edited in an earlier session, ``global_route -start_incremental`` and ``-end_incremental``
  around the wire drop kept every changed net's old guides, since the incremental route compares pin
  positions with those that it found at its start. Reconnecting each pin did not change that. The changed
  nets are now routed globally alone, after the other nets are held.

Notes
-----

- The global route of the changed nets does not see the held nets, whose special wires it does not count
  as obstructions (its resources equal those of the flow's global route), so its guides ignore congestion.
  The detailed route has every held shape as an obstruction and finished clean in two iterations here. On
  1.3's top, a congested area around a spare cluster may need more iterations.
- While held, a net keeps no non-default rule, so the router spaces new wires from a clock net by the
  layer's own spacing. The stage counts new shapes closer to a clock net than that net's rule allows and
  stops on any. None were found here.
- The route was made on release 1.2's final database, which includes fill. Release 1.4 starts from 1.3's
  final database in the same way, and no cell is added, moved or resized, fill included.
- The ECO's timing, parasitics and sign-off were not run, since the simulated change has no function.
