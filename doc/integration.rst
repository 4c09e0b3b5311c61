Haslemere-FDB integration notes
===============================

You place the forwarding database in the chip as one hard block, ``fdb_top``. It contains eight copies of
the slice partition ``fdb_slice`` in two columns either side of a vertical spine, and the spine and two
bands hold the top level's own logic. The block has one clock (``clk``), one synchronous reset
(``rst_n``), eight client ports, the configuration stream and 36 scan chains. Its ports and their protocols
are given in the Haslemere-FDB interface, and the reasons behind the floorplan, clock and power grid in the
Haslemere-FDB specification.

Figures read from a layout database carry the run they come from. Run 20 is the last complete build of
both levels, and every such figure will be read again from the final run.

Outline
-------

The die of ``fdb_top`` is 274.806 by 778.080 um (run 20). It is a plain rectangle, and the chip sees
nothing of its inner structure but the pins and the supply straps on M9.

The slice outline is 117.396 by 177.120 um. It was frozen with the RTL and is derived in the
specification, section Slice outline. The slices stand in four rows. Slice s sits in row s/2 (rounded down,
row 0 at the north), even slices in the west column in orientation MY and odd slices in the east column in
orientation R0, so that the signal pins of every slice face the spine.

====== ===== ======== ============= ==================================
Slice  Row   Column   Orientation   Lower left corner (um, run 20)
====== ===== ======== ============= ==================================
0      0     West     MY            (0, 580.992)
1      0     East     R0            (157.410, 580.992)
2      1     West     MY            (0, 393.984)
3      1     East     R0            (157.410, 393.984)
4      2     West     MY            (0, 206.976)
5      2     East     R0            (157.410, 206.976)
6      3     West     MY            (0, 19.968)
7      3     East     R0            (157.410, 19.968)
====== ===== ======== ============= ==================================

The spine is 40.014 um wide (x from 117.396 to 157.410 um) and holds the ring stations, the configuration
unit and the reset pipeline. A band of 19.968 um along the north and the south edge holds the client
boundary registers, each client's beside its own pins. Between the rows lie three channels of 9.888 um,
which have no rows and hold no cells (all run 20).

Pins
----

Every signal pin lies on the die edge. The client pins are on the north and south edges, and the
configuration, clock, reset and scan enable pins on the north edge at the spine. These and the scan pins of
the outer slices and of the top's own chains alternate between M5 and M7 from pin to pin. The scan pins
of the four inner slices leave by the channel below their slice, on M4 at the west and east edges.
Positions are pin centres in um from the lower left corner of the die (run 20).

========== ==================================================================== ===================
Edge       Ports, west to east or south to north                                Position (um)
========== ==================================================================== ===================
North      ``client0_*``                                                        x 0.25 to 58.45
North      ``client2_*``                                                        x 58.96 to 117.14
North      ``cfg_in_*``, then ``scan_in[32]`` and ``scan_out[32]``              x 117.52 to 137.23
North      ``clk`` (M5)                                                         x 137.39
North      ``scan_in[33]``, ``scan_out[33]``, ``cfg_out_*``, ``rst_n``,         x 137.53 to 157.33
           ``scan_enable``, chains 0 to 7
North      ``client3_*``                                                        x 157.69 to 215.82
North      ``client1_*``                                                        x 216.40 to 274.51
South      ``client6_*``                                                        x 0.11 to 58.45
South      ``client4_*``                                                        x 58.96 to 117.14
South      chain 34                                                             x 122.41 to 132.43
South      chain 35, then chains 24 to 31                                       x 137.96 to 156.88
South      ``client5_*``                                                        x 157.69 to 215.82
South      ``client7_*``                                                        x 216.49 to 274.51
West (M4)  chains 16 to 19 (slice 4)                                            y 198.59 to 205.50
West (M4)  chains 8 to 11 (slice 2)                                             y 385.60 to 392.51
East (M4)  chains 20 to 23 (slice 5)                                            y 198.59 to 205.50
East (M4)  chains 12 to 15 (slice 3)                                            y 385.60 to 392.51
========== ==================================================================== ===================

A client group runs ``req_valid``, ``req_ready``, ``req_data[79]`` down to ``req_data[0]``,
``resp_valid``, ``resp_ready`` and ``resp_data[23]`` down to ``resp_data[0]``, west to east. The
configuration groups run ``valid``, ``ready``, ``first``, ``last`` and the data from bit 63 down. Each scan
chain takes two neighbouring pins, ``scan_in[N]`` then ``scan_out[N]``. Clients 0 to 3 enter at the north
edge and clients 4 to 7 at the south edge, each above or below its own column, so you route each client's
pipeline to the edge nearest its slice.

Clock
-----

The ``clk`` pin is on the north edge at the centre of the spine. The top's tree is built by script
(``flow/fdb_top/clock_tree.tcl``, described in the specification, section Clock). A trunk of BUFx24
repeaters runs on M7 from the pin down the spine to the middle of the die. There it splits to the row 0/1
and row 2/3 boundaries, and each of these splits again to the centres of its two rows, where the taps
stand. Each tap drives the clock pins of its west and east slice and the groups of the top's own registers
nearest it. The tree inside each slice starts at the slice's clock pin. Each group of top registers gets
delay buffers until its mean arrival equals the mean slice pin arrival plus the slice's own latency. In run
20 the eight slice clock pins arrive within 9.5 ps of each other at SS.

The latencies below are measured from the edge at ``clk`` to the register clock pins, on the extracted
parasitics of both levels (flat, mode ``func``, run 20). Latency is taken midway between the early and late
arrival with the 5% derates, and insertion is the late arrival. The SRAM clock pins are left out, because
they are clocked 20 to 30 ps early on purpose.

================================ ======== ========= ========= ==========
Registers (ps, run 20)           Corner   Least     Mean      Greatest
================================ ======== ========= ========= ==========
Top's own, latency               SS       433.5     472.0     495.4
Slices', latency                 SS       473.2     491.3     507.9
All, latency                     SS       433.5     489.7     507.9
All, insertion                   SS       462.5     527.0     546.9
Top's own, latency               FF       300.2     317.4     328.9
Slices', latency                 FF       321.9     333.0     343.8
All, latency                     FF       300.2     331.7     343.8
All, insertion                   FF       319.7     355.2     368.0
================================ ======== ========= ========= ==========

The registers at the ports are the top's own (the client boundary registers, the configuration unit and
the first stage of the reset pipeline), apart from the slices' scan chains, which start and end inside the
slices. Your tree must therefore balance to the mean of the top's registers. Clock the chip registers that
exchange data with the block so that they see the edge when the block's registers do on average, which is
472.0 ps at SS and 317.4 ps at FF after the edge at ``clk`` (run 20). The sign-off of run 20 puts every port
register within 17.2 ps of that mean. The specification's limits are 100 ps of skew and 595 ps of insertion
over the whole block, and run 20 gave 74.4 ps and 546.9 ps at SS (run 24: 67.2 ps and 547.5 ps).

The slice's own clock latency, from its clock pin to the mean of its registers at SS with the 32 ps edge
that the top's tree delivers at the pin, is stated once in the budget file (``build/views/fdb_budget.txt``,
written by ``make budget``). For the slice of run 22 it is 204.0 ps. The same file lists the arrival at
each pin of the slice, the top's tree matches its own registers to that latency, and the flat clock report
holds each of the eight placements to it within 5 ps.

Port budgets
------------

Each port is driven or captured by a register inside the block. The budget of a port is the input or
output delay left to the chip, counted from the mean register arrival of the block and not from the edge
at ``clk``.

============================================ ======== ============================= ================
Top ports                                    Mode     Input and output delay, max   Min
============================================ ======== ============================= ================
``client<N>_*``                              func     420 ps                        0 ps
``cfg_in_*``, ``cfg_out_*``                  func     470 ps                        0 ps
``rst_n``, ``scan_in``, ``scan_out``         func     470 ps                        0 ps
``scan_enable``                              func     Held at 0, not timed          None
Every port                                   shift    2.5 ns                        0 ps
============================================ ======== ============================= ================

The clock is 941 ps in mode ``func`` and 10 ns in mode ``shift``, with 30 ps of setup and 10 ps of hold
uncertainty and 5% early and late derates. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output
loads 10 fF in the hand-off SDC, and your drivers and loads must be no worse.

The project's SDC sets each port delay against a reference pin, the register clock pin whose arrival is
nearest the mean of the registers that the session times at that corner. The hand-off SDC has those delays
resolved to numbers, so there is one for each mode and corner. With the slices read from their
views that is the mean of the top's registers (472.0 ps at SS, run 20), and in a flat session it is the
mean over both levels (489.7 ps). For the chip this means the following:

- Your path into a client input (clock to output of your register and the wire to the pin) may take
  420 ps after your register's edge, when that edge comes at the block's mean arrival. A client output
  gives you 420 ps from the same edge to your capturing register, its setup included. The configuration
  ports give 470 ps.
- The minimum delays of 0 mean that the block closed hold for data that changes right at its mean
  arrival. Your path must keep at least that, so any time by which your registers are clocked before the
  mean (on an input) or after it (on an output) must be covered by your path's minimum delay, together
  with your register's hold time on an output.
- Skew between your registers and the block's mean comes out of these budgets for setup.

The timing of each slice port inside the block is the specification's, section Constraints (329 ps inside
the slice and 612 ps to the top), and you need not constrain it.

Reset
-----

``rst_n`` is synchronous and active low. You must synchronise it to ``clk`` outside the block, since it is
timed like any other input (470 ps in mode ``func``). The block passes it through a three-stage pipeline to
every register of both levels, so the whole block enters reset three edges after ``rst_n`` is first
sampled low and leaves it three edges after it is sampled high.

``rst_n`` must stay low for at least 8 cycles. A shorter pulse is not supported, because a request taken in
the first cycle after it would be discarded by the reset still in the pipeline. The reasons are given in
the specification, section Reset and the clear, and the outcome at each port in the interface guide,
section Reset and the clear.

================================================ ==========================================================
Ports                                            Behaviour
================================================ ==========================================================
Every ``*_valid`` and ``*_ready`` output         0 from the third edge after ``rst_n`` is first sampled low
``client<N>_req_ready``, ``cfg_in_ready``        Stay 0 while every bank clears its 256 sets, and rise
                                                 together at most 300 cycles after ``rst_n`` is sampled high
``client<N>_resp_data``, ``cfg_out_data``,       No meaning while their valid is 0. In a four-state
``cfg_out_first``, ``cfg_out_last``              simulation ``cfg_out_first`` and ``cfg_out_last`` are
                                                 unknown for one cycle at the start of reset
``scan_out``                                     No meaning in mode ``func``
``cfg_in_*``                                     After reset, beats are discarded until one is marked first
================================================ ==========================================================

Reset discards every request, response and configuration packet in flight, and their responses never
appear. A scan shift leaves every register undefined, so you must reset the block after a shift before
functional use.

Layers and power
----------------

The slices use M1 to M6, and their abstract blocks M1 to M6 over the whole slice outline. Their supply
pins are M6 straps. The top routes signals on M2 to M7 and its clock trunk on M6 and M7, and its signal pins
are on M4, M5 and M7. M8 and M9 carry the top's supply mesh of 1.6 um straps. The block's supply pins
``VDD`` and ``VSS`` are its M9 straps, which take the chip's bumps.

The chip must provide bumps for each rail at a pitch of 50 um in both directions, with pads of 16 um,
the ``VSS`` array offset from the ``VDD`` array by half a pitch (25 um) in x and in y. Over the die that is
96 ``VDD`` pads centred at (12.0 + 50i, 14.04 + 50j) um and 75 ``VSS`` pads at (37.0 + 50i, 39.04 + 50j) um.
On M9 a ``VDD`` and a ``VSS`` strap stand every 5.4 um, so each pad covers three straps of its rail. The
drop analysis of the top feeds each pad into those straps at points 4 um apart, which
``scripts/bump_sources.py`` writes into ``signoff/fdb_top_bumps.toml``, and the straps are built by
``flow/fdb_top/pdn.tcl``.

The static IR drop of each rail is the specification's 3%, split into 1% in the slice and 2% in the top,
measured from the bumps (section Power). The drop in the package and the bumps is not part of it, and you
must budget it on top of the block's 3%. The slice drops 0.27% (1.9 mV) at 55.5 mW of workload power
(run 22), with each SRAM taken at 1.5 mW. The whole block takes 462.5 mW, and the top drops 1.03% on VDD
and 1.20% on VSS, or 1.11% and 1.47% flat, slice included (run 24).

Scan
----

The block has 36 scan chains, four in each slice (chains 4s to 4s + 3 in slice s) and four through the
top's own registers (chains 32 to 35). Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. You shift in
mode ``shift``, with ``scan_enable`` at 1 and the clock at 10 ns. The scan flop of the kit (SDFH) has only
an inverted output, so each flop inverts the shifted bit. No chain holds another inverting cell (run 20),
so the inverting stages of a chain equal its flops, and a chain of odd length delivers its bits inverted at
``scan_out``.

The lengths below are traced on the final netlists of run 20 with the scan shift script
(``tests/scan_shift.py``), and ``make scan-shift`` shifts two patterns through every chain with these
lengths and inversions.

===== ============================== ========== ======= =================
Chain Through                        Pins on    Flops   At ``scan_out``
===== ============================== ========== ======= =================
0     slice 0, chain 0               North      1,566   Not inverted
1     slice 0, chain 1               North      1,565   Inverted
2     slice 0, chain 2               North      1,565   Inverted
3     slice 0, chain 3               North      1,565   Inverted
4     slice 1, chain 0               North      1,566   Not inverted
5     slice 1, chain 1               North      1,565   Inverted
6     slice 1, chain 2               North      1,565   Inverted
7     slice 1, chain 3               North      1,565   Inverted
8     slice 2, chain 0               West       1,566   Not inverted
9     slice 2, chain 1               West       1,565   Inverted
10    slice 2, chain 2               West       1,565   Inverted
11    slice 2, chain 3               West       1,565   Inverted
12    slice 3, chain 0               East       1,566   Not inverted
13    slice 3, chain 1               East       1,565   Inverted
14    slice 3, chain 2               East       1,565   Inverted
15    slice 3, chain 3               East       1,565   Inverted
16    slice 4, chain 0               West       1,566   Not inverted
17    slice 4, chain 1               West       1,565   Inverted
18    slice 4, chain 2               West       1,565   Inverted
19    slice 4, chain 3               West       1,565   Inverted
20    slice 5, chain 0               East       1,566   Not inverted
21    slice 5, chain 1               East       1,565   Inverted
22    slice 5, chain 2               East       1,565   Inverted
23    slice 5, chain 3               East       1,565   Inverted
24    slice 6, chain 0               South      1,566   Not inverted
25    slice 6, chain 1               South      1,565   Inverted
26    slice 6, chain 2               South      1,565   Inverted
27    slice 6, chain 3               South      1,565   Inverted
28    slice 7, chain 0               South      1,566   Not inverted
29    slice 7, chain 1               South      1,565   Inverted
30    slice 7, chain 2               South      1,565   Inverted
31    slice 7, chain 3               South      1,565   Inverted
32    top, north-west quadrant       North      1,114   Not inverted
33    top, north-east quadrant       North      1,114   Not inverted
34    top, south-west quadrant       South      1,114   Not inverted
35    top, south-east quadrant       South      1,115   Inverted
===== ============================== ========== ======= =================

The lengths follow from the flop counts of the frozen RTL (6,261 in a slice and 4,457 in the top), split
as evenly as they go over each level's four chains. The longest chain has 1,566 flops, so a full load takes
1,566 cycles (15.7 us at 100 MHz).

Views and corners
-----------------

``make views`` collects the hand-off views of both levels in ``build/views/``, with a manifest that lists
every file.

============ ========================================================================================
Level        Views
============ ========================================================================================
Slice        LEF abstract, GDS, Liberty at the slow, fast and typical corners, netlist, SPEF at each
             corner, SDC for each mode and corner
Top          GDS with the eight slice layouts merged, netlist, SPEF at each corner, SDC for each mode
             and corner, LEF abstract and Liberty of the whole block
Budget       The slice's clock latency, the arrival at each slice pin and each slice port's budget
============ ========================================================================================

============ ============================ ==============================================================
Corner       Conditions                   Libraries
============ ============================ ==============================================================
Slow (SS)    0.63 V, 100 C                Standard cells at the corner, SRAM typical
Fast (FF)    0.77 V, 0 C                  Standard cells at the corner, SRAM typical
Typical (TT) 0.7 V, 25 C                  Standard cells and SRAM typical
============ ============================ ==============================================================

Two parts of these views rest on estimates:

- The kit's SRAM (``fakeram_256x64``) has a timing view at the typical corner only, and it is used at every
  corner with a 10% derate. Every figure on a path to or from an SRAM, and every Liberty arc of the slice
  and the block that passes one, is therefore an estimate.
- The kit ships no SRAM layout, so the 80 SRAM cells in the GDS are empty. Your DRC and LVS of the chip
  must treat ``fakeram_256x64`` as a black box until a real macro takes its place.

Sign-off status
---------------

The block is signed off at release 1.0 (runs 22 and 24). The README of the repository gives every
target against its measured figure and the run it comes from (section Targets and measured results), and
lists the weaknesses that remain (section Open items).
