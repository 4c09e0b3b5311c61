Top clock tree and routing
==========================

These runs take ``fdb_top`` from its placed database (run 8) through its own clock tree, the repair after
the tree, global and detailed routing and the finish stage. Every stage runs at four threads in mode
``func`` with both corners loaded from the repair onwards. Until the slice was routed, its timing views
were written from the slice's first clock-tree database into the top's own build folder (called interim
views below), because the views of the placed slice have no tree. Their clock pin loads 1,264 fF, and the
registers behind it have an ideal clock. The interim views give a clock pin of 4.8 fF and a clock tree path
of 166 to 245 ps at the slow corner. Figures on them are estimates for the final top.

Run 9: clock tree by script, interim slice views
------------------------------------------------

The trunk is built by ``flow/fdb_top/clock_tree.tcl`` from the clock port down the spine, split at the
centre (389.05 um) to the row 0/1 and row 2/3 boundaries and again to the four row centres, where a
branch buffer drives the west and east slice pins. The first version used BUFx16f repeaters every 100 um,
one driver for the top's registers at each tap and the tool's tree below it::

    slice pins 422.2 to 424.4 ps, spread 2.2 ps
    tap 669.56 registers  1889 registers, mean 635.1, 611.6 to 681.3 ps
    top registers 611.6 to 688.9 ps, skew 77.3 ps

Each of the eight stages cost about 52 ps, half of it in wire estimated on M5. The trees of the two large
taps spanned a whole band (the latest registers were in the far corner of the south band). The trunk now
uses BUFx24 with a repeater every 200 um (five buffers to a tap), and the top's registers hang in groups
of one fence each (a client's boundary registers, a station), with the clock gates as groups of their own
and the remaining registers on their nearest tap. Each group has its own driver at its tap, with delay
buffers in front of it until its mean arrival equals the mean slice pin arrival plus the slice's own
latency (221 ps, measured on the slice's clock-tree database without a driving cell).

Three faults followed and were mended in turn:

- ``clock_tree_synthesis -repair_clock_nets`` buffered one arm of the centre split (``max_length8263``,
  ``wire8261``) and not its twin, which put the north slice pins 24 ps after the south ones. The trunk is
  now dont-touch before the tree is built, and the option is gone, since it then stops with RSZ-3006.
- Group drivers that were left movable ended up to 200 um from their tap, on an unbuffered star from the
  tap buffer. The groups matched at the slow corner but spread 74 ps at the fast one, and hold repair
  stopped at its limit (``[ERROR RSZ-0060] Max buffer count reached`` after 5,143 buffers). The drivers
  are now fixed after the first legalisation, and each round of delay buffers is legalised before it is
  measured.
- A delay buffer moves a group by 26 ps, so each group's driver is sized last (BUFx2 to BUFx10) to land
  nearest the target.

With those, at the slow corner on placement estimates::

    slice pins 350.5 to 351.5 ps, spread 1.0 ps
    top registers 562.2 to 576.2 ps, skew 14.0 ps, target 571.8 ps

Global route then put the trunk on M5 (guides ``M5 374`` on the centre split), and the slice pins read
359 ps on global-route parasitics, over the 300 ps budget. The clock of the top now routes on M6 and M7
(``MIN_CLK_ROUTING_LAYER = M6``), the clock tree stage estimates clock wires on that layer, and the trunk
takes M7 (``M7 374``). A probe of the global route gave 298 ps at the pins.

================================ ============ ============ =============
Global route, slow corner        Clock M4-M7  Clock M6-M7  Limit
================================ ============ ============ =============
Slice pin insertion              359 ps       304 ps       300 ps
Slice pin spread                 1.0 ps       0.9 ps       10 ps
Top register mean                549 ps       492 ps
Top register skew (slow, fast)   18.7, 32.7   26.9, 25.5
Setup WNS, TNS                   -43.8, -105  -55.9, -122
Hold WNS (slow, fast)            6.4, 5.0     6.3, 5.9
Hold buffers (share of top area) 4,386 (9.5%) 4,591 (9.9%)
Overflow                         0            0
================================ ============ ============ =============

Global route adds no NDR width to its estimate, so the trunk's double-width arms read slower here than
they will extract.

The setup misses are all port paths from a slice's ``scan_out`` to the top's ``scan_out`` pins::

    u_slice2/scan_out[2] -> scan_out[10]   -51.4 ps
    u_slice5/scan_out[3] -> scan_out[23]   -21.3 ps
    u_slice2/scan_out[3] -> scan_out[11]   -13.6 ps

The slice's arc from its clock pin to ``scan_out`` is 501 ps (its own tree, about 280 ps inside the slice
after the register) and the pins of the row 1 and row 2 slices lie 300 to 480 um from the top's scan pins,
which leaves the top about 130 ps for that distance against the 470 ps output budget. The top's flow
cannot close this. Ending each slice chain at a register next to its ``scan_out`` pin would.

Most hold buffers sit on the top's input ports. An input delay counts from the mean clock arrival through
a reference pin, and its launch and capture clock paths share no pin for the timer's pessimism removal,
so the 5% derates on about 500 ps of insertion take some 50 ps at the slow corner from every input that
reaches a register directly.

Run 10: routed slice views, timing-driven placement
---------------------------------------------------

The slice's routed views (written from its final database with extracted parasitics) replace the interim
ones. The slice's registers sit 195.1 ps behind its clock pin on average at the slow corner (180 to
208.5 ps), measured on its final database and SPEF without a driving cell, and ``SLICE_CLOCK_LATENCY`` is
that figure. The repair stage now buffers every port, which took the hold buffers from 4,591 to 2,056
(4.7% of the top's cell area), because each input's own buffer gives most of the delay that hold needs.

The top was placed again from synthesis, because its netlist and floorplan read the slice views. Global
placement, which is timing-driven, now saw the slice's arcs with their 195 ps of clock latency against the
top's ideal clock::

    [INFO GPL-0106] Timing-driven: worst slack -4.7e-10
    Timing after global placement: WNS -134.0 ps, TNS -3240.3 ps
      gen_client[4].u_request.in_ready -> gen_client[4].u_request.skid_data[75]

and the legal placement had 782,075 um of HPWL, against about 507,000 um for run 9. The enable muxes of
client 4's registers (x = 76 to 98 um in the south band) were placed at x = 170 to 195 um, beyond the
spine. Global route did not converge: 18 extra iterations at about three minutes each, with the
congestion at the south end of the spine and over slices 6 and 7 where only M7 is free::

    ('Horizontal', x 140, y 0)   370 tiles over, overflow 1730
    ('Vertical',   x 160, y 20)  838 tiles over, overflow 1409
    ('Vertical',   x 120, y 660) 339 tiles over, overflow 877

The run was stopped there.

Run 13: routed slice views, placement by wirelength
---------------------------------------------------

The same placement driven by wirelength alone (``GPL_TIMING_DRIVEN = 0``) came out at 511,290 um of HPWL
after legalisation, against 782,075 um timing-driven, and global route converged in five extra
iterations with no overflow. The slice's ``scan_out`` pins now reach the top's ``scan_out`` ports through
a single buffer at the port, which the repair after the tree leaves at -270 ps (the net is 66 fF, with a
slew of 210 ps at the slice pin), and the repair at global route buffers it::

    Timing after global route at slow: setup WNS -57.4 ps, TNS -350.8 ps, hold WNS 9.4 ps
    Timing after global route repair at slow: setup WNS 5.9 ps, TNS 0.0 ps, hold WNS 9.4 ps
    Timing after global route repair at fast: setup WNS 136.8 ps, TNS 0.0 ps, hold WNS 6.0 ps

Without the buffers that timing-driven placement had left on the long nets, the inputs carry less delay,
and hold repair added 4,741 buffers (9.6% of the top's cell area, against 2,056 in run 10).

Detailed route ran at four threads from this global route. It reached 7,735 markers after the first
pass and 98 after ten repair iterations, with about 20 minutes a pass by then. The run ended with the
session in the eleventh. The report of iteration 10 splits the markers in two groups::

    75  Rect Only       M2 to M6, core     clock_split_4_out, clock_split_3_out, clock_repeater_1_out ...
    11  Metal Spacing   M5, south edge     VSS against client6_req_data[51] and neighbours
     7  EOL spacing     M5, south edge
     3  EOL keep-out    M5, south edge
     2  Short           M5, south edge     net:VSS net:client6_req_data[51]

The first group sits on the trunk nets, whose double-width rule applied on every layer, so the via stacks
down to the buffer pins landed wide shapes that the router's rectangle-only rule on M2 to M6 refuses. The
rule now applies on M7 alone, where the arms run. The second group lies at the south edge, where the M5
straps of the power grid end 0.055 um from the client pins on the same layer. The power grid stage now
moves each such pin along its edge to the nearest track that keeps 0.1 um from every strap
(``flow/fdb_top/pin_clearance.tcl``). Both changes go into run 14, which also runs the top's back end
at eight threads.

Run 14: trunk rule on M7 alone
------------------------------

With the pin move and the trunk's rule narrowed to M7 in the clock tree stage, the placement came out as in
run 13 (``Timing after detailed placement: WNS -275.2 ps, TNS -2527.1 ps`` in both), but the tree read
later at every stage that estimates from the placement::

    run 13  clock_tree  registers mean 476.0 ps, slice pins 170.8 ps before the earliest register
    run 14  clock_tree  registers mean 541.8 ps, slice pins 169.9 ps before the earliest register

    Timing after clock tree at slow: setup WNS -273.2 ps, TNS -3899.8 ps, hold WNS -96.5 ps
    [INFO RSZ-0032] Inserted 5265 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The placement estimate takes a clock net's width from its rule on the estimate layer (M6 in the tree
stage, M5 in the repair), so the narrowed rule doubled the trunk's estimated resistance, although the
arms route on M7 at double width. The input ports' hold, which grows with the insertion through the 5%
derates, then took more buffers than the repair may insert. The tree and its repair keep the rule on every
layer again, and ``flow/fdb_top/trunk_rule.tcl`` narrows it to M7 after global route, in the same make
step, so that detailed route sees only the M7 width. Run 15 is that flow.

Run 15: the trunk rule after global route, twelve threads
---------------------------------------------------------

The tree and its repair came out as in run 13 (4,682 hold buffers, 9.6% of the top's cell area, after
the tree's repair), and global route converged with no overflow::

    Timing after global route at slow: setup WNS -114.9 ps, TNS -819.1 ps, hold WNS 7.7 ps
    Timing after global route repair at slow: setup WNS -7.7 ps, TNS -7.7 ps, hold WNS 7.7 ps
    Timing after global route repair at fast: setup WNS 130.8 ps, TNS 0.0 ps, hold WNS 5.8 ps
    Trunk nets on the routing rule: 5

Detailed route took 64 minutes at twelve threads, from 6,814 markers after the first pass to none, with
567,413 um of wire; no antenna repair was needed. On the extracted route the finish stage read::

    Timing after final at slow: setup WNS -32.6 ps, TNS -158.7 ps, hold WNS -34.4 ps
    Timing after final at fast: setup WNS 120.2 ps, TNS 0.0 ps, hold WNS -25.1 ps
    Clock after final: slow registers first 448.6, last 492.8, skew 44.2 ps, slice pins 144.4 to 146.7 ps early

Eleven endpoints missed setup at the slow corner (three ``scan_out`` ports behind the slices of row 1,
-32.6 ps at worst, and eight registers on the reset fanout of ``u_reset.top_rst_n``, -19.9 ps at worst),
and 61 missed hold (58 at the fast corner), all from input ports: ``cfg_in_data`` into the
configuration unit (-15.1 ps) and two ``scan_in`` pins into a station's scan inputs (-34.4 ps at the slow
corner). The register groups of the top's tree spread over 44 ps once extracted, against 26 ps on the
estimates of global route, and the input budgets count from a reference register whose early clock and
the capture register's late clock share no pin for pessimism removal.

The GDS of this route, with the eight slice layouts merged in, went through the top's first full
sign-off run (both modes, all groups)::

    PASS  lvs, routing, grid, placement, macros, equiv, rtl, gatesim, bench, coverage, mutants, sdc,
          clocks, constrained, exceptions, corners, parasitics, design, size, lock, levels, goals
    FAIL  drc          rule/M6.W.2: 592 of 'Max. vertical width of M6 : 640nm' at (129.90, 660.07) in fdb_top ...
                       rule/M7.W.2: 216 of 'Max. horizontal width of M7 : 640nm' at (216.27, 299.29) in fdb_top ...
    FAIL  structure    listed: 1 [[allow]] names that match no finding: constant_output client*_resp_data[12]
    FAIL  crossings    16 crossings with no [[crossing]] entry: u_slice0.client_resp_data[12] (asynchronous) ...
    FAIL  electrical   slew/func/SS: 224 pins over; worst u_cfg_respring.out_flit[36]$_SDFF_PN0_/D 0.5792 ns
    OPEN  slack        output_setup/func/SS -0.0326 ns, setup/func/SS -0.0199 ns, hold/func/SS -0.0344 ns
    ERROR power, ir    power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Bit 12 of each slice's client response is tied low inside the slice, so at the top its view gives the
pin no arc from the clock. There the bit is no constant but an unclocked input to the top's response
registers. The ``[[allow]]`` entry went, and a ``[[crossing]]`` entry of scheme ``static`` took its
place. A partial run of ``structure`` and ``crossings`` then passed both. The slew misses sit on
logic outputs and long nets that the flow repaired on global-route estimates. The locked limits give
the top a power for the SRAM macro, which sits only inside the slices, so the command stops before it
measures power or drop at the top. This stays open. The DRC markers are the M6 and M7 landings of the
via stacks from the top's 1.6 um M8 straps down to the M5 straps of the spine (a VSS M8 strap at
y = 659.27 to 660.87 um over an M5 strap at x = 129.84 um) and to the M6 straps of the slices. The grid
needs narrow M7 straps between them. The run took 88 minutes at eight jobs, most of it in DRC (437 of
2,184 windows), and wrote its figures to ``runs/signoff.csv``.

On the same data the flat clock report passed (skew 67.6 ps over 54,545 clock pins, insertion 541.8 ps,
hold buffers 6.2% of all cell area, slice pins within 2.3 ps of each other), and flat timing missed setup
by 72.9 ps (``scan_in[9]`` into slice 2's first scan register, mode func) and hold by 19.7 ps, on the
top's inputs only.

Run 16: timing ECO on the routed top
------------------------------------

``flow/fdb_top/timing_eco.tcl`` reads the routed top with its extracted parasitics, repairs setup and
then hold, places the new and resized cells with every other cell locked, and routes their nets again.

The first attempt fixed nine of the twelve setup endpoints (17 cells resized, 12 of them to SLVT) and every
hold endpoint (80 hold buffers, to +6.0 ps on its estimate), but its detailed route stopped in the third
pass::

    [ERROR DRT-1231] Pin gen_link\[3\].u_station.respring_out_flit\[21\]$_DFF_P_/SE does not have access point

The flow's detailed placement keeps no site between cells, so a new buffer could abut a register and cover
the access to its scan enable pin, whose net the ECO had not touched. A second attempt gave each added or
resized cell a site of padding on both sides, by instance name, and stopped on the same pin. Names with
brackets may have matched nothing there. The last attempt pads the cells through their database objects,
repairs slew and capacitance first (66 cells resized, 79 buffers) and routes again the nets of every pin
within 0.5 um of a changed cell (1,792 nets for 284 changed cells), which covers that scan enable net. Its
route held 6,614 markers after the second pass, at about 20 minutes a pass, and was stopped there for lack
of time. The finish stage therefore still reads the detailed route of run 15.

The three setup misses that the ECO left are the ``scan_out`` ports of the slices in row 1::

    u_slice2/scan_out[1]  681.7 ps at the slice pin, 4 repeaters over 340 um, 973.7 ps at scan_out[9]   -32.6 ps
    u_slice3/scan_out[2]  714.8 ps at the slice pin, 3 repeaters,             958.6 ps at scan_out[14]  -17.6 ps
    u_slice2/scan_out[3]  704.6 ps at the slice pin, 3 repeaters,             955.5 ps at scan_out[11]  -14.5 ps

The slice's clock pin sits at about 300 ps, so its chains take 380 to 410 ps from the pin to
``scan_out``, because each chain ends at the register that the stitch by location reached last, far from
the spine edge. The top then has about 200 ps for 340 um to the north edge. Repair found no buffering
that helps (``makeBufferedNet failed``). Ending each chain at a register beside its pin, or a pipeline
register on each chain at the top, would close these paths. Both need a new slice or top netlist.

Runs 17 and 18: right-angle grid, guard bands and the scan pins of the inner rows
---------------------------------------------------------------------------------

Run 17 answered each miss of run 15 in the flow and started again from the floorplan:

- The grid crosses every layer at right angles. Over a slice, 0.544 um M7 straps cross the slice's M6
  straps and the 1.6 um M8 straps cross the M7 straps. In the spine and the bands, 0.288 um M6 straps
  cross the M5 straps and M7 and M8 follow. ``flow/fdb_top/strap_width.tcl`` then finds no supply shape
  on M6 or M7 wider than 0.64 um across its direction, where run 15's grid had 4,146 (the via pads that
  the sign-off DRC counted as 808 markers).
- Each tie load has its own tie cell (17 TIELO and 12 TIEHI), in place of the one tie cell whose net
  reached 14 register inputs across the spine at 0.58 ns.
- The reset pipeline's second and third stages join the station fence nearest the middle of the die
  (6.8 um from it).
- The repair after the tree and the repair at global route read ``constraints/fdb_top_flow.sdc``, which
  sets 240 ps of slew and 40 ps more hold on the top's scan inputs and the configuration inputs. On run
  15's global route, read again, the hold path from ``scan_in[34]`` estimated -1.1 ps against -37.0 ps
  extracted, because the estimate gave the input's 9 fF wire 74 ps where the extraction gave 47, and the
  capture clock 7 ps less.

Run 17's tree and repair matched run 15's. Setup was -269.3 ps on placement estimates, again on the
``scan_out`` ports, hold was +23.1 ps slow and +6.0 ps fast, and 5,053 hold buffers took 10.2% of the top's
cell area. The run was stopped in global route, because the ``scan_out`` and flat ``scan_in`` misses of run
15 could be cut at the pins. The last registers of slice chains lie at the spine edge, 23 to 62 um from the
scan pins (routed slice, run 12), so the 360 ps from the slice's clock pin to ``scan_out`` is mostly the
slice's own clock latency. What the top can shorten is its own wire. A slice's scan pins sit near the south
end of its spine edge, 340 um from the north edge for slices 2 and 3 and 250 um from the south edge for
slice 4 (whose ``scan_in[19]`` missed flat setup by 15.6 ps), but about 50 um above the channel below it.

Run 18 brought the scan pins of slices 2 to 5 out through those channels, on M4 at the die's west and east
edges. Placement gained at once (detailed placement -33.8 ps against -275.2 ps in run 17). Global route
took 19:48 minutes, against 1:26 in run 15, with 50 extra iterations on the clock nets before it took the
rule off one of them::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clock_group_station_646_gates_out

and ended without overflow. Its repair left setup at -485.6 ps on ``scan_out[22]``::

    u_slice5/scan_out[2]   707.1 ps, four repeaters down the spine to the south band
    output3464/Y           976.8 ps, BUFx12f at (273.7, 17.3) um driving 82.6 fF
    scan_out[22]          1427.8 ps, slew 1,356 ps

The port buffers were legalised from their pins, in the channels, which have no rows, to the nearest free
row: in the band, 185 um south of the pin, so the wire ran up the spine and along the channel on M2. Run 18
was stopped as its detailed route began. ``flow/fdb_top/port_buffers.tcl`` now puts the buffer of each
side pin at the near edge of the spine at the pin's height, 117 um from it, after the repair that follows
the tree.

Run 19: side pins buffered at the spine, first ``make signoff``
---------------------------------------------------------------

Run 19 took run 18's clock tree and started again at the repair that follows it, with the port buffers of
the 32 side pins moved to the spine's edges (``input3139`` for ``scan_in[10]`` at (117.9, 389.6) um, for
example). Global route took 6:33 minutes with no rule taken off, and its repair ended at -4.7 ps setup
(the reset fanout) and +6.0 ps hold. Detailed route ended with no marker. The finish stage's own report on
the extracted parasitics gave setup -11.9 ps (SS) and hold -0.7 ps (FF). The top had 24,428 cells in
3,734.6 um2, 5.2% of them SLVT, and 5,176 hold buffers (10.1% of the top's cell area).

``SIGNOFF_RECORD=1 make signoff`` then ran end to end for the first time: the slice's passing run was
reused on unchanged inputs, and the top's full run gave::

    SIGNOFF FAIL fdb_top (not signed off): 24 passed; failed: drc; open: power, ir, slack, electrical
    drc         pending/*: nothing fails under the pending row fdb_top:drc: remove the row
    slack       setup/func/SS -0.011908 ns, u_reset.top_rst_n$_DFF_P_/QN to gen_client[7].u_request.in_ready; 2 of 10807
                hold/func/FF -0.000522 ns, scan_in[27] to u_slice6/scan_in[3]; 1 of 10807
    electrical  slew/func/SS: 16 pins over; worst _13332_/A 0.3795 ns
    power, ir   power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

DRC is clean. The only DRC item that failed was the pending row that it had made stale, which is now
removed. The ``scan_out`` setup misses of run 15 (-32.6 ps) and its input hold misses (-34.4 ps) are gone.
What is left is the reset fanout to the client 7 boundary registers in the south band, 11.9 ps short
with the reset's last stages at the middle of the spine (19.9 ps in run 15), one fast-corner hold path of
0.5 ps into slice 6, and 16 slews over the limit at SS on long station and client nets (224 in run 15).

The project's scripts were run on the same data. Scan shift passes on both final netlists. Flat timing
passes both corners of mode shift and the fast corner of mode func, and misses setup at SS in mode func by
11.9 ps on the same reset fanout, where run 15 missed by 72.9 ps on ``scan_in[9]``. Its hold is +20.5 ps at
SS and +2.8 ps at FF, and +37.0 and +6.7 ps across the slice boundary. The flat clock report gives skew
69.5 ps, insertion 547.1 ps and a hold-buffer share of 6.2% over all levels, but 10.1% at the top alone
(listed miss). The physical figures give SLVT 4.3% over all, channels of 9.89 um with no cells, the slice's
utilisation of 55.68% (listed miss) and no flat drop, since the top's drop does not run.

Run 20: rebuild from a clean checkout, timing trim by Vt swaps
--------------------------------------------------------------

Run 20 rebuilt both levels from a clean checkout on a new machine with ``SIGNOFF_RECORD=1 make signoff``,
which now signs off the slice while the top is built. The slice came out as in run 12: 28,688 cells, 0
markers after detailed route, and its full run gave SIGNOFF PASS with setup +12.3 ps and hold +1.1 ps, as
run 12 did. Two changes to the top's repair came in from run 19: the slew target of the repair's SDC went
from 240 to 200 ps, and the slices' scan inputs got a 10 ps hold guard band. At global route the repair
inserted 1,392 buffers in 992 nets for slew and ended at -9.8 ps setup on the reset fanout (-4.7 ps in run
19). The guard band changed nothing (5,176 hold buffers, as in run 19). Detailed route ended with no marker.

On the extracted route the top missed setup at SS by 27.5 ps on the reset fanout and hold at FF by 1.2 ps
on ``scan_in[27]`` into slice 6::

    u_reset.top_rst_n/CLK          496.9 ps, the station 395 group's tree (the reset's fence)
    u_reset.top_rst_n/QN           551.7 ps, SDFHx4 SLVT
    14 BUFx6f SLVT repeaters       819.9 to 1332.3 ps, down the spine to the south band
    gen_client[7].u_request.in_ready/D   1369.7 ps; its clock 426.0 ps; slack -27.5 ps

    scan_in[27] -> input3157 (BUFx2) -> u_slice6/scan_in[3]   322.9 ps; required 324.1 ps; slack -1.2 ps

Every data cell on the reset path was SLVT already, and the launching register is clocked 71 ps after the
client registers it reaches. The hold path has no hold buffer: its estimate at global route had passed it.
The timing ECO adds cells and routes again, and its only run (16) did not finish, so the routed top gets a
trim by Vt swaps, which keep the routing (``flow/fdb_top/timing_trim.tcl``, stage ``5_3_trim``, read by the
finish stage). Its first version swapped only data cells and the capture's leaf buffer: it took the reset
fanout to -8.3 ps and stopped on the trunk's dont_touch (ODB-0368 on ``clock_branch_109``). The second
walks up the clock of the launching register (setup) or the capturing register or slice (hold), below the
trunk's splits, and keeps a swap only if it gains at its endpoint, loses no total negative slack, adds no
missing endpoint and no slew miss, and keeps the other kind's worst slack. It swapped 14 cells::

    setup  clkbuf_leaf_9, clkbuf_1_0, clkbuf_0, clock_group_station_395_registers,
           its delay buffer and clock_tap_483 to SLVT      reset fanout -27.5 -> +7.3 ps
    slew   seven drivers to SLVT                            5 pins left over 300 ps
    hold   clock_branch_109 (slices 6 and 7) to SLVT        scan_in[27] -1.2 -> +1.1 ps

The sign-off command's full run on the trimmed top::

    SIGNOFF FAIL fdb_top (not signed off): 25 passed; failed: slack; open: power, ir, electrical
    slack       pending/*: nothing fails under the pending row fdb_top:slack: remove the row
    electrical  slew/func/SS: 1 pins over; worst _13221_/A 0.3537 ns (TT 0.3416, FF 0.3352, both modes)
    power, ir   power.macro_mw: fakeram_256x64 must be a macro of the layout, with a power above zero

Setup (+7.4 ps at SS) and hold (+1.4 ps at FF) pass in both modes, so the slack row is removed. DRC, LVS,
routing and the rest pass. A full run on the same build with the row removed gave::

    SIGNOFF OPEN fdb_top (not signed off): 27 passed; open: power, ir, electrical

The one slew left is at ``_13221_/A``, the only load of net677, which runs 200 um (40.8 fF) from
``wire679`` in the south band at (229, 17) um to (155, 142) um. The slew is the wire's, and the swap of its
driver to SLVT took off only a few ps.

The project's scripts were run on the same data. Scan shift and the four-state reset simulation pass.
Flat timing passes both modes at both corners, with setup +7.4 ps at SS, hold +20.5 ps at SS and +2.9 ps
at FF, and hold across the slice boundary +38.9 ps at SS and +8.3 ps at FF. The flat clock report gives
skew 74.4 ps, insertion 546.9 ps and a hold-buffer share of 6.2% of the total cell area (the top's own
share is 9.9%, 5,176 buffers). The physical figures give SLVT 4.4% over all (top 6.3%), channels of
9.89 um with no cells, the slice's utilisation of 55.68% (listed miss), and no flat drop, since the top's
drop does not run.

Run 21: slew ECO on the trimmed route, stopped with markers
-----------------------------------------------------------

The one slew left in run 20 is set by its wire, so it needs a buffer and a route. The timing ECO's script
now takes the stage to start from and the repairs to make, and a stage ``5_4_eco`` ran it from the trimmed
route with ``repair_design`` alone, against a 300 ps slew target for that session::

    [INFO RSZ-0034] Found 5 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 5 nets.
    Nets to route again: 4
    [ERROR DRT-1231] Pin gen_client\[5\].u_response.skid_data\[21\]$_DFFE_PP_/SE does not have access point

The register is in the south band at (171.3, 10.8) um, untouched by the ECO and by the trim. A second try
with two sites of padding and the nets of every cell within 2 um of the new buffers routed again (38 nets)
stopped on the same pin. The third dropped the wires of that register's five nets, its clock leaf among
them, and routed again. The router passed the pin, but ended after its last iteration with 87 markers (82
metal spacing, 54 on M2 and 27 on M1, 47 of them on clock nets such as
``clknet_0_clock_group_client_6_registers_out``, which carry the tree's double-spacing rule), after about
35 minutes and 24 GB. The finish stage still reads the trimmed route of run 20, and the stage stays outside
the chain (``make slew-eco-top``). The script now drops the wires of a register whose pin loses its access
and routes again, up to three times.
