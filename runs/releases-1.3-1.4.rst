Releases 1.3 and 1.4 (runs 52 to 58)
====================================

The first 1.3 build (runs 47 and 48) passed sign-off at both levels but missed setup in flat timing. These
runs found the cause, built release 1.3 again from a clean checkout, and made release 1.4, the first
metal-only ECO, on that build's routed top.

Run 52: the flat setup miss
---------------------------

Run 48's flat timing read -16.1 ps at SS in mode ``func`` on 13 input-port endpoints. The worst ran from
``scan_in[1]`` into slice 0, the rest from client inputs into the top's boundary registers:

======================================================================= ============= ===========
Path                                                                    Top sign-off  Flat
======================================================================= ============= ===========
``scan_in[1]`` to ``u_slice0/u_reqring_station.out_reserve[2]/SI``      +27.4 ps      -16.1 ps
``client6_req_data[62]`` to ``gen_client[6].u_request.skid_data[62]``   +12.0 ps      -4.5 ps
``client1_resp_ready`` to ``gen_client[1].u_response.out_data[19]``     +13.1 ps      -3.3 ps
======================================================================= ============= ===========

Two things differ between the top's sign-off and flat timing:

- The input budgets count from the mean clock arrival of the registers. Flat timing takes the slices'
  registers into the mean, and its reference register (in slice 7) is clocked 16.5 ps later than the
  top's own (``Port budgets count from u_slice7/...``). Run 30 had measured 16.9 ps, and the configuration
  inputs already had a 20 ps setup guard in the top's repairs for it. In 1.3 the scan chains were
  stitched again with the spare flops, and the head of chain 1 in every slice is now
  ``out_reserve[2]``, behind two HB4xp67 hold cells (157 ps at SS), so the client and scan inputs came
  to the edge.
- At a slice pin the top reads the slice's timing view. For ``scan_in[1]`` the view gives a setup of
  30.3 ps, while the slice's own timing of the same path gives 48.7 ps (data 200.0 ps, capture clock
  169.8 ps, library setup 18.5 ps), and flat timing about 57 ps. At ``client_req_valid`` and
  ``reqring_in_valid`` the view reads 15 to 18 ps under the slice's own timing too. The top's registers
  that feed slice pins kept at least 33 ps flat, so only the scan inputs, with their 470 ps budget and
  long wires from the die edge, come near.

The fix gives the top's input ports a longer budget for setup in its repairs and in its timing trim on
the extracted route, so that both work against flat timing's figure (``constraints/fdb_top_setup_guard.sdc``
through ``fdb_top_flow.sdc`` and ``fdb_top_trim.sdc``): 20 ps on every input, and 45 ps on the slices'
scan inputs. Sign-off and the hand-off read the functional constraints alone.

Run 52 ran the trim with the guards on run 48's routed top as a probe. Against the guards the route read
-39.0 ps (TNS -208.7 ps), and the trim's 16 SLVT swaps brought it to -1.5 ps on ``u_slice0/scan_in[1]``
alone, which is about +0 ps flat. The clean build also has the guards in its repairs after the tree and
at global route.

Runs 53 and 54: release 1.3
---------------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit 140d986 with an empty build folder took
3 h 42 min, and every one of its 18 steps passed. The slice (run 53) repeated run 47 exactly: its
timing summary and final DEF are the same files.

=================================== ======================= =======================
Figure                              1.3 first build (47/48) Release 1.3 (53/54)
=================================== ======================= =======================
Slice sign-off                      PASS, 28                PASS, 28
Slice setup (SS) and hold (FF)      +8.9 ps, +7.8 ps        +8.9 ps, +7.8 ps
Top sign-off                        PASS, 29                PASS, 29
Top setup (SS) and hold (FF)        +6.4 ps, +6.6 ps        +4.1 ps, +7.0 ps
Flat setup at SS                    -16.1 ps                +4.1 ps
Flat setup across the slice edge    -16.1 ps                +50.1 ps
Flat hold at SS and FF              +29.3 ps, +6.6 ps       +29.3 ps, +7.0 ps
Skew and insertion, flat, SS        88.6 ps, 556.1 ps       87.7 ps, 555.2 ps
Hold cells, share of cell area      2.7%                    2.7% (top 4.06%)
Slice latency in each placement     207.4 to 209.1 ps       207.4 to 208.9 ps (208.0)
Block and slice power               275.18 mW, 32.12 mW     275.17 mW, 32.12 mW
Static drop, top and flat           1.10%, 0.94%            1.10%, 0.94% (VSS)
=================================== ======================= =======================

Scan shift, the reset simulation, the SRAM count, the figures (placed slice 53.42%, SLVT 6.48%, 6.97% and
6.53%, channels 9.89 um) and the spare figures (farthest register 14.71 um from a cluster in the slice
and 29.73 um at the top, spares 0.104% of the block's power) all passed. Both release runs (run 57)
are recorded below.

Five worst setup endpoints at SS, release 1.3:

========== ======= ========= ========== ====== =================================================================================
Level      Slack   Launch    Capture    Levels Path
========== ======= ========= ========== ====== =================================================================================
Slice      +8.9    port      115.5      5      ``respring_in_valid`` to ``u_respring_station.g_place[4].u_gate.u_icg/ENA``
Slice      +9.2    port      116.4      5      ``respring_in_valid`` to ``u_respring_station.g_place[3].u_gate.u_icg/ENA``
Slice      +9.3    port      199.0      4      ``client_resp_ready`` to ``u_client_port.u_response_queue.out_valid/D``
Slice      +9.6    port      203.3      5      ``reqring_in_valid`` to ``u_reqring_station.write_select[0]/D``
Slice      +11.1   port      116.4      5      ``respring_in_valid`` to ``u_respring_station.g_place[6].u_gate.u_icg/ENA``
Top, flat  +4.1    518.4     448.9      15     ``u_reset.top_rst_n`` to ``gen_link[4].u_station.reqring_out_reserve[1]/D``
Top, flat  +6.3    518.4     435.7      15     ``u_reset.top_rst_n`` to ``gen_client[7].u_response.skid_valid/D``
Top, flat  +8.5    518.4     435.7      15     ``u_reset.top_rst_n`` to ``gen_client[7].u_response.out_valid/D``
Top, flat  +11.1   518.4     438.2      15     ``u_reset.top_rst_n`` to ``gen_client[6].u_response.out_valid/D``
Top, flat  +11.9   518.4     438.0      15     ``u_reset.top_rst_n`` to ``gen_client[6].u_response.skid_valid/D``
========== ======= ========= ========== ====== =================================================================================

The top's and flat timing's five worst are the same paths. The reset's fanout from ``u_reset.top_rst_n``
limits the top, as in 1.2 (+5.1 ps there). The register is launched at 518 ps, in the middle of the spine,
and its fanout crosses half the die to boundary registers clocked about 80 ps earlier, through 15 levels
that the repairs and the trim have already made SLVT. What would raise it is a copy of the last reset stage in each
half of the spine, so that each fanout starts nearer its registers, or an earlier clock at the launching
register. Both change the RTL or the clock tree, and neither is in 1.3 or 1.4.

Runs 55 and 56: the ECO on run 48's top
---------------------------------------

The ECO was first built on run 48's routed top, a stand-in with the same spare plan. ``make eco-equiv``
failed on 1.3's unedited top, on the next states of ``u_cfg_unit.cfg_out_first`` and ``cfg_out_last``
alone, and passed on the rewired database in 26 s.

Run 55's rewiring took the nearest reset nets (``net2047`` with two loads and ``net64`` with four),
whose whole routes the ECO route then replaced over up to 75 um. The wiring check passed with exactly
the eight changed nets differing, but a full sign-off of the ECO failed routing and DRC on the same three
markers:

::

  fail rules/Corner_Spacing/M3: 3 ... _00108_ and net64 at 138.051 762.271 um,
       net2047 and net6764 at 113.967 765.355 um, net2047 and net6783 at 140.355 764.670 um
  fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm'

The router had reported no marker: it does not weigh corner spacing against the held nets, which are
special nets during the route. The frozen check also failed, because its ``layers`` list names the
layers that must stay as they were, not those that may change; the configuration now freezes the layers
above the route.

Run 56 tried three remedies. A non-default rule with twice the spacing on every layer, and then on M3
alone (also 0.024 um), left the router with markers at the cell pins that it did not clear in 60
iterations. Small blockages at the held corners left the same corners in the next round. What served
was to choose, for each register, the reset net that stays smallest once the gate joins it, since that
net is routed again whole: ``net2048`` (one load, 18.0 um span) and ``net1989`` (one load, 8.3 um).
The route then added no marker. The ECO route now runs the kit's DRC deck on the routing layers of a
window round the changed nets in 1.3's GDS and in the ECO's, and fails on a spacing marker that only the
ECO has (``scripts/window_drc.py``). On run 55's GDS it found the three M3.S.6 markers that sign-off had
found (and 14 ``V5.M6.AUX.2`` markers of the clipped window, which the whole layout does not have and
which it lists without judging). On the compact nets it found none, in 57 s.

Run 57: the release runs of 1.3
-------------------------------

``signoff run signoff/NAME.toml --release`` on run 53 and 54's build, each with its own output folder:

::

  SIGNOFF PASS fdb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 is released at commit 140d986, and ``runs/signoff.csv`` holds its figures.

Run 58: release 1.4 on release 1.3's top
----------------------------------------

``make metal-eco`` ran on copies of run 54's final top, slice views and slice sign-off, at commit aca5cea,
not in a ``make signoff`` from an empty build folder.
It took 6 minutes. Each register took the ``OR2x2`` of its nearest cluster. The slack before is read on
1.3's extraction, the slack after on the ECO's own extraction (``make eco-finish-top``), at SS for setup and
at FF for hold:

================= ============= ===================== ========================= ========================= =========================
Register          Spare gate    Reset net             Data input before         Old data net, after       Reset, after
================= ============= ===================== ========================= ========================= =========================
``cfg_out_first`` spare_03_or   net2048, 1 load,      +133.3 ps, +43.5 ps       pin A: +110.0 ps,         pin B: +58.4 ps,
                                18.0 um span                                    +55.9 ps                  +460.8 ps
``cfg_out_last``  spare_02_or   net1989, 1 load,      +158.1 ps, +15.8 ps       pin B: +127.0 ps,         pin A: +551.1 ps,
                                8.3 um span                                     +30.3 ps                  +152.1 ps
================= ============= ===================== ========================= ========================= =========================

The old data net carries ``cfg_out_ready``, which arrives 470 ps into the cycle, and the rewiring kept the
input order with the larger worst setup slack of the two inputs. Both paths keep over 50 ps at SS, far
from the top's worst (+4.1 ps), and the hold of ``cfg_out_last`` rose from +15.8 to +30.3 ps with the gate.

The eight nets whose pins changed (``_06809_``, ``eco_cfg_out_first_next``, ``net2048``, ``spare_03_lo``,
``_06808_``, ``eco_cfg_out_last_next``, ``net1989``, ``spare_02_lo``) were routed with every other net
held. The wiring check found those eight and no other net changed, and the window DRC added no marker.

The ECO's own sign-off (``signoff run signoff/fdb_top_eco.toml --record``) took 57 minutes:

::

  PASS  frozen       16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        9 of 9 items passed
        cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 8 (at most 8)
  SIGNOFF PASS fdb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Setup +4.1 ps at SS and hold +7.0 ps at FF, 275.17 mW and 1.10% of drop are 1.3's figures, and coverage
of the patched RTL is 100% of 647 lines and 291 branches. ``make eco-compare-gds`` found 19/0, 20/0, 21/0,
25/0, 30/0, 35/0 and 40/0 (M1, M2, V1, V2, M3, V3 and M4) changed and every base layer equal, and the
frozen table holds V4 to M9 unchanged. On the ECO's top, flat timing (setup +4.1 ps at SS, +50.1 ps
across the slice edge, hold +29.3 and +7.0 ps), the clock report (skew 87.7 ps, insertion 555.2 ps, hold
cells 2.7%), the budget and the figures pass with 1.3's figures.

``make eco-compare-gds`` depends on the ECO's GDS, and ``scripts/window_drc.py`` had changed after
commit aca5cea (absolute report paths), so that step routed the ECO again. The database came out byte for
byte as the signed-off one (its hash in the sign-off's inputs), and the GDS streamed from it was not
compared with the signed-off GDS, which it replaced. The release run of the ECO, and the hold classes,
worst paths and scan shift on the ECO's top, did not end: the machine they ran on was replaced, and
their results were lost. Run 59 made release 1.4 again from an empty build folder.

Run 59: release 1.4
-------------------

``SIGNOFF_RECORD=1 make signoff`` on a clean checkout of commit b9bce57 with an empty build folder took
5 h 22 min on 15 cores, beside the release runs of run 60 from the time each level had passed, and all
25 of its steps passed. It built release 1.3's slice and top again, then the ECO.

The slice and the top repeated runs 53 and 54. Their sign-off figures are equal in every digit (slice
setup +8.9 ps at SS and hold +7.8 ps at FF, 26,804 cells, 32.12 mW; top setup +4.1 ps and hold +7.0 ps,
22,109 cells, 275.17 mW), and their recording runs left ``runs/signoff.csv`` as it was. Flat timing, the
clock report, the figures, the spare figures, scan shift, the reset simulation and the SRAM count gave the
figures of run 54's table above.

``make metal-eco`` rewired the same spares into the same pins as run 58 (``spare_03_or``: data on A,
``net2048`` on B; ``spare_02_or``: ``net1989`` on A, data on B), and the slacks after equal run 58's
table. The equivalence of the rewired database against the patched RTL's synthesis passed (6 of 6 items)
before the route. The wiring check compared 23,722 nets: 8 differ, none outside the eight whose pins
changed. The window DRC read 3,951 markers of the clipped window in each GDS, none only after the ECO
(70 s).

The ECO's sign-off (``signoff run signoff/fdb_top_eco.toml --record``) took 54 minutes:

::

  PASS  frozen       16 of 16 items passed
  PASS  equiv        6 of 6 items passed
  PASS  goals        9 of 9 items passed
  PASS  drc          3 of 3 items passed, 3241 s
  SIGNOFF PASS fdb_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``make eco-compare-gds`` compared 47 layers of 1.3's and the ECO's top GDS in 225 s: 19/0, 20/0, 21/0,
25/0, 30/0, 35/0 and 40/0 (M1, M2, V1, V2, M3, V3 and M4) differ, and every base layer is equal. The
window DRC's failing case failed as it must. ``make -k eco-scripts`` passed every step on the ECO's top:

================================== ==========================================================================
Script                             Release 1.4 (the ECO's top, 1.3's slice)
================================== ==========================================================================
Flat timing                        setup +4.1 ps (SS), hold +29.3 ps (SS) and +7.0 ps (FF); across the slice
                                   edge setup +50.1 ps, hold +34.2 ps (SS) and +18.3 ps (FF); mode shift passes
Clock report                       skew 87.7 ps (SS) and 56.0 ps (FF), insertion 555.2 ps (SS), hold cells 2.7%,
                                   slice latency 207.4 to 208.9 ps against 208.0
Budget                             written to ``build/reports/eco/fdb_budget.txt``
Figures and their failing case     placed slice 53.42%, SLVT 6.48%, 6.97% and 6.53%, channels 9.89 um, flat
                                   drop 0.75% (VDD) and 0.94% (VSS); the failing case fails 6 of 6
Hold classes                       top: 1,483 hold cells, 4.06% of the top's cell area, 735 at input port
                                   buffers
Worst paths                        as below
Scan shift                         36 chains of 1,119 to 1,572 flops on the ECO's netlist, 85 s
================================== ==========================================================================

The patched reset simulation then failed on the frozen RTL, on the unknown ``cfg_out_first`` and
``cfg_out_last``, as it must, and passed on the patched copy (0 unknown values in 742 cycles), and the
lint of the patched copy was clean.

The five worst setup endpoints at SS of release 1.4 are release 1.3's, at each level and flat: the ECO's
top and flat timing name the same five reset paths from ``u_reset.top_rst_n`` (+4.1, +6.3, +8.5, +11.1
and +11.9 ps), and the slice is 1.3's. The ECO's paths keep over 50 ps at SS (run 58's table). What limits
the reset path and what would raise it is given under runs 53 and 54.

After ``make signoff``, ``make eco-views`` wrote release 1.4's hand-off views into ``build/views_eco`` and
``make eco-integration-notes`` wrote ``doc/integration.rst`` from this run, on the same build.
``make picture PICTURE_TOP=build/fdb_top_eco/final`` drew ``runs/layout.png`` from it, and the file came
out byte for byte as the picture drawn from run 58's ECO. The block's Liberty of 1.4 differs from 1.3's
in sub-picosecond arcs (the two rewired inputs load their nets), and its LEF abstract and SDC are equal.

Writing the notes showed that their scan table had been wrong since the notes were first generated (the
1.1 and 1.2 notes): the script read a chain's slice from every digit of ``u_slice1 chain 0``, and gave
chains such as "slice 10, chain -36" and 0 flops in a slice. The script now parses that name exactly and
stops on any other; on a copy of this run's trace with the slice names cut to ``u_slice0`` it stopped with
exit 1 (``chain 0 passes ['u_slice0'], not one slice chain``).

Run 60: the release runs of 1.4
-------------------------------

``signoff run signoff/NAME.toml --release`` on run 59's build, each with its own output folder
(``build/release/NAME``), the slice's and the top's beside the rest of run 59:

::

  SIGNOFF PASS fdb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS fdb_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO's release run took 1 h 28 min at four cores, 5,251 s of it in the DRC, and adds the record
check to the build's 30. Release 1.4 is released at commit b9bce57, and ``runs/signoff.csv`` holds its
figures (the recording runs of run 59 left it as run 58 and runs 53 and 54 had written it).
