Hold closure: runs 25 to 33
===========================

Release 1.0 closed hold with cell count: 5,717 hold buffers in each slice and about 5,000 at the top, all
``BUFx2_ASAP7_75t_L``, 8.9% of the total cell area. Release 1.1 takes that at its causes. Runs 25 to 28 were
built on this machine with the thread counts of the flow. Runs 29 and 30 are the first release build,
which missed flat setup; run 31 mends that at the top, and runs 32 and 33 are the release build of 1.1.

Run 25: release 1.0 rebuilt
---------------------------

Both levels of release 1.0 were built again from an empty build folder on this machine (commit 7bad53f),
the slice to its views and the top to global route. The slice came out as run 22 in every figure that the
flow prints (30,786 cells, setup +8.8 ps at SS on the extracted route, clock latency 204.0 ps), and the top
at global route had run 24's 25,206 cells.

``make hold-classes`` (``scripts/hold_classes.tcl``) walks every chain of hold cells from the net that
feeds it to the pins it ends on and counts it by the class of those pins. On the final slice, extracted,
at FF::

    Endpoint of the chain               chains   cells  area um2    pins from inputs
    scan SI                               3247    4077     297.2    3247           3
    other logic                            713     916      66.8     730         121
    mixed: other logic, scan SI            145     312      22.7     297           0
    input port buffer                      231     283      20.6     231         283
    SRAM input                              74      74       5.4      74           0
    flop D                                  51      51       3.7      51           1
    mixed: flop D, other logic               3       3       0.2       9           3
    scan enable                              1       1       0.1       6           1
    total                                 4465    5717     416.8

On the top at global route (placement estimates; the top adds no hold cell after that stage)::

    Endpoint of the chain               chains   cells  area um2    pins from inputs
    input port buffer                      729    1900     138.5     729        1900
    other logic                           1378    1779     129.7    2071        1119
    flop D                                 695     697      50.8     695           3
    scan SI                                624     645      47.0     624          11
    mixed: other logic, scan enable          1       2       0.1      13           2
    total                                 3427    5023     366.2

"Input port buffer" chains sit between a port and its port buffer, and "from inputs" counts the cells of
chains fed by an input port. Three quarters of the slice's hold cells are on scan links, and three
quarters of the top's on the paths from its input ports.

The script also splits the hold path through sample chains, in ps at FF (launch and capture are the clock
arrivals at the two pins with their derates, skew is the nominal difference, derate the 5% on both, and
unc-crpr the 10 ps uncertainty less the common path pessimism)::

    class       start                   end                           cells slack deficit launch capture skew derate  lib unc-crpr
    scan SI     command_set[7]/QN       entry_data[79]/SI                4  21.1  -19.5  111.9  144.1   19.5  12.8    5.8   10.0
    scan SI     stored[0]/QN (one leaf) stored[0]/SI                     1  15.0    3.0  118.2  138.5    7.4  12.8    5.6    0.1
    port        scan_in[0]              out_flit[13]/SI                  3  15.5  -25.5  115.7  139.5   17.2   6.6    4.9   10.0
    SRAM input  write_word[1][12]/QN    key_sram[1] wd_in[12]            1  20.7  -16.4  114.0  123.2   -2.6  11.9   50.0   10.0

- A scan link joins two flops that the stitch placed side by side before any tree existed. On different
  leaves the capturing clock came about 20 ps late, and the derates on the unshared clock path added about
  13 ps. Where both flops share a leaf, the common path pessimism takes back almost all of the derate and
  the uncertainty, and the link needs nothing.
- A port path starts at the mean clock arrival of the slice's registers, and the port registers are
  clocked 17 to 19 ps after that mean, with 7 ps of derate on the capture alone and the 10 ps uncertainty.
- An SRAM input carries the macro's library hold time of 50 ps.
- Every hold cell was a ``BUFx2`` of about 11 ps, because the flow's list of cells not to use leaves out
  every ``*xp*`` cell, the kit's delay cells ``HB1xp67`` to ``HB4xp67`` among them.

Run 26: scan chains by clock leaf and delay cells, slice
--------------------------------------------------------

Two fixes went in at once, each at its cause. After the tree, each chain keeps its flops and its ports and
is walked again leaf by leaf (``flow/scan_reorder.tcl``, in the repair stage before any repair). The hold
repair lets the LVT delay cells in for itself alone (``repair_hold`` in ``flow/backend.tcl``), so synthesis
and the other repairs see the same cells as before::

    Scan chain 0: 1566 flops on 186 leaves, links between leaves 1093 before and 185 after
    Scan chain 1: 1565 flops on 224 leaves, links between leaves 1064 before and 223 after
    Scan chain 2: 1565 flops on 209 leaves, links between leaves 1070 before and 208 after
    Scan chain 3: 1565 flops on 187 leaves, links between leaves 990 before and 186 after
    [INFO RSZ-0046] Found 769 endpoints with hold violations.     (run 25: 2849)
    [INFO RSZ-0032] Inserted 754 hold buffers.                     (run 25: 3331)

The tree itself was byte for byte that of run 25. At global route the slice had 1,184 hold cells (120.8 um²,
2.7% of its cell area) against 5,717 (8.9%), and after routing the flow read setup +7.5 ps and hold +8.6 ps
on the extracted route. Its full sign-off run passed every check but two. Record failed, because cell area
and wire length moved more than the record allows (4,411 against 4,708 um²), which the release run records
again. Slew failed at FF on the loads of one net::

    fail slew/func/FF: 28 pins over; worst _24254_/A2 0.3361 ns (at most 0.32)

The net is driven by a ``BUFx10`` that the repair at global placement put on 80 loads. The trim had already
swapped it to SLVT (its slew fell by less than a picosecond), so the wire sets the slew. The repair at
global route had passed it under 320 ps on its estimate.

Run 27: the top on run 26's slice
---------------------------------

With the same flow the top's repair after the tree inserted 1,500 hold cells where run 25 inserted 4,922,
and its repair at global route took a hold margin of 10 ps. The routed top had 21,917 cells, setup +4.0 ps
and hold +8.0 ps on the flow's own report of the extracted route, and 1,541 hold cells (157.2 um², 4.3% of
the top's cell area). Its classes, extracted at FF::

    Endpoint of the chain               chains   cells  area um2    pins from inputs
    input port buffer                      728     757      77.3     728         757
    other logic                            715     718      73.2    1030         708
    scan SI                                 62      62       6.3      62           3
    mixed: other logic, scan SI              1       2       0.2       2           0
    flop D                                   1       1       0.1       1           1
    scan enable                              1       1       0.1       3           1
    total                                 1508    1541     157.2

The input ports still hold most of the top's hold cells, one or two ``HB4xp67`` each. Their deficit is the
capture clock: the top's registers at the ports are clocked 26 to 32 ps (nominal) after the mean arrival
that the port budgets count from, with 17 ps of derate on the capture alone, and the path from the pin
through its port buffer gives less than that. A slower port buffer would give part of it (an
``HB4xp67`` is 17 ps slower than a ``BUFx2``), but its weak output would then drive the wire from the spine
to the register, so the port buffers stay ``BUFx2`` and the repair adds the rest. That was reasoned from
the cells' tables and not built.

Its sign-off run passed each of the 26 checks that it finished, among them slack (setup +2.6 ps at SS,
hold +8.0 ps at FF in both modes), electrical, power, drop, LVS and mutants. It was stopped during DRC to
give its cores to the release build, so DRC and the checks after it did not run on this top.

Run 28: slew margin at global route, slice
------------------------------------------

The slice's repair at global route now holds every net 20% under the slew limit (``repair_design
-slew_margin 20``, the slice only, since the top's flow constraints already hold 200 ps). It added 11
cells. The full sign-off run passed every check but record (see run 26): setup +2.5 ps at SS, hold +7.8 ps
at FF in both modes, slew within the limit, 55.4 mW and 0.27% of static drop.

Runs 29 and 30: the release build
---------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran on a clean checkout of c56ac16 with an empty build folder and took
2 h 31 min, beside two development sign-off runs for part of it. The slice (run 29) gave SIGNOFF PASS with
28 checks, and the figures of run 28 again: setup +2.5 ps at SS, hold +7.8 ps at FF, 1,184 hold cells. The
top (run 30) gave SIGNOFF PASS with 29 checks: setup +3.7 ps at SS, hold +7.4 ps at FF in both modes,
21,920 cells, 1,541 hold cells, 461.5 mW, 1.20% of static drop on VSS. Scan shift, the reset simulation,
the flat clock report, the figures with their failing cases, the hold classes, the views and the budget
passed. The flat clock report puts the hold cells at 2.9% of the total cell area (slices 2.7%, top 4.3%)::

      level        cells       area     hold  hold area   share
      top          21920     3694.9     1541      157.2   4.25%
      u_slice0     26263     4413.6     1184      120.8   2.74%
      total       232024    39003.7    11013     1123.9   2.88%
      PASS  hold buffer share total                             2.9 %   (at most 5)

Flat timing failed setup in mode func at SS, and passed everything else (hold +25.2 ps at SS and +6.4 ps
at FF, across the slice boundary too)::

      FAIL  setup WNS func_slow                                -7.7 ps  (at least 0)
      FAIL  setup TNS func_slow                               -30.2 ps  (at least 0)  5 failing endpoints

    Startpoint: cfg_in_valid (input port clocked by clk)
    Endpoint: u_cfg_unit.cut_command[3]$_DFFE_PP_
                          470.0 1006.3 v input external delay
         2   11.1   58.7   38.1 1046.3 v input2486/Y (BUFx2_ASAP7_75t_L)
         1    3.1   58.1  118.1 1164.4 v hold6826/Y (HB4xp67_ASAP7_75t_L)
         1    6.7   27.0   43.9 1208.3 v hold4295/Y (BUFx4_ASAP7_75t_SL)
                                 -7.7   slack (VIOLATED)

The flat session counts the input delay from a slice register (536.3 ps), the mean over both levels,
where the top's sign-off counts it from the mean of the top's registers, so the path has about 17 ps less
flat. The flow's constraints hold the configuration inputs 40 ps beyond sign-off's hold (a guard band from
run 15), and the repair met that with a delay cell that takes 28 ps at FF and 118 ps at SS. Release 1.0
met the same guard with ``BUFx2`` cells of about 25 ps at SS and passed flat setup by 3.3 ps. Runs 31
to 33 mend it.

The release runs (``--release``, each with its own output folder) passed at both levels: the slice with
29 checks and the top with 30.

Run 31: the top's guard bands
-----------------------------

The guard bands of the top's flow constraints were measured again on run 30's top. A probe loaded the
routed top of run 30 with the functional constraints alone, routed it globally again and read each guarded
port's worst fast-corner hold at the global route's estimate, then read the same ports on the sign-off
extraction (ps)::

    port              hold, estimate  hold, extracted  difference  setup SS, extracted
    cfg_in_valid            54.3            44.1           10.2          9.2
    cfg_in_first            42.2            28.5           13.7         33.0
    cfg_in_last             65.2            55.2           10.0         24.8
    cfg_in_data[0]          78.1            68.8            9.3         58.7
    cfg_in_data[7]          78.6            66.2           12.4         71.3
    cfg_in_data[15]         76.5            54.8           21.7         62.5
    cfg_in_data[31]         74.9            64.1           10.8         56.2
    scan_in[32]             67.0            56.0           11.0         77.7
    scan_in[33]             55.3            44.5           10.8         97.2
    scan_in[34]             75.9            52.4           23.6        107.4
    scan_in[35]             73.0            44.5           28.5        122.4

So the global route's estimate reads hold on these ports 9 to 29 ps better than the extraction, where the
top's worst hold elsewhere lost about 3 ps, and every port kept 28 ps or more, against the 3 ps target:
the 40 ps guard band asked far more than the error. The same setup path from ``cfg_in_valid`` read 9.2 ps
at the top's sign-off and -7.7 ps flat, because the flat mean lies 16.9 ps later at SS. Two changes in
``constraints/fdb_top_flow.sdc``, read only by the top's repairs after the tree and at global route:

- the hold guard band on the configuration inputs and the top's own scan inputs falls from 40 to 20 ps,
  which with the 10 ps margin at global route covers the largest difference above;
- the configuration inputs get a setup budget 20 ps longer, so that the repairs see the flat mean's loss,
  and the hold repair, which keeps the setup slack that it sees, puts no delay there that flat timing
  would miss.

The top was rebuilt from the repair after the tree on, on the slice of run 29, and ``make signoff`` ran
on it (the slice's run reused, since its inputs were unchanged). The repair after the tree inserted 1,454
hold cells (run 30: 1,500), and the routed top had 21,895 cells with 1,498 hold cells, all ``HB4xp67``.
The top's sign-off run gave SIGNOFF PASS with 30 checks: setup +8.5 ps at SS, hold +8.3 ps at FF in both
modes, 461.4 mW and 1.20% of static drop on VSS. Every project script passed, flat timing included::

      PASS  setup WNS func_slow                                 8.0 ps  (at least 0)
      PASS  hold worst slack func_slow                         25.3 ps  (at least 3)
      PASS  hold worst slack func_fast                          6.7 ps  (at least 3)
      PASS  setup across slice boundary func_slow              41.4 ps  (at least 0)

The guarded ports on the routed top (flow extraction, ps)::

    port              hold FF   setup SS        port              hold FF   setup SS
    cfg_in_valid        16.9      58.5          cfg_in_data[31]     34.3     137.7
    cfg_in_first        22.2      44.1          scan_in[32]         23.9     164.8
    cfg_in_last         42.2      86.5          scan_in[33]         44.5      96.1
    cfg_in_data[0]      19.9     104.9          scan_in[34]         19.9     189.5
    cfg_in_data[7]      14.7     196.4          scan_in[35]          9.9     216.4
    cfg_in_data[15]     16.1     168.4

The hold cells stay at 2.9% of the total cell area (top 4.14%), and the top's classes barely moved: 734
cells before the input port buffers, 694 on other logic, 63 on scan links, 7 elsewhere.

Runs 32 and 33: the release build of 1.1
-----------------------------------------

The release build ran on a clean checkout with an empty build folder in two steps, as the stamps allow. The
slice's stages were built first (``make finish-slice views-slice``, 1 h 1 min, beside run 31's top), and
``SIGNOFF_RECORD=1 make signoff`` then ran on commit 27d9bb4, reused those stages by their content,
signed off the slice, built the top from synthesis and ran every script: 2 h 15 min, beside run 31's
sign-off for part of it. The slice (run 32) gave SIGNOFF PASS with 28 checks and run 29's figures (setup
+2.5 ps at SS, hold +7.8 ps at FF, 26,263 cells, 55.4 mW). The top (run 33) gave SIGNOFF PASS with 29
checks (the record check writes in a recording run): setup +8.5 ps at SS, hold +7.6 ps at FF in both
modes, 21,895 cells, 1,498 hold cells, 461.4 mW, drop 1.20% on VSS and 1.04% on VDD. Scan shift, the
reset simulation, flat timing, the clock report, the figures with their failing cases, the hold classes,
the views and the budget passed::

      PASS  setup WNS func_slow                                 8.1 ps  (at least 0)
      PASS  hold worst slack func_slow                         25.3 ps  (at least 3)
      PASS  hold worst slack func_fast                          6.7 ps  (at least 3)
      PASS  setup across slice boundary func_slow              41.5 ps  (at least 0)
      level        cells       area     hold  hold area   share
      top          21895     3690.8     1498      152.9   4.14%
      total       231999    38999.6    10970     1119.6   2.87%

The hold cell classes of release 1.1 (``make hold-classes``, final databases, extracted, at FF), all
``HB4xp67_ASAP7_75t_L``. The slice::

    Endpoint of the chain               chains   cells  area um2    pins from inputs
    other logic                            579     589      60.1     599           2
    scan SI                                336     336      34.3     336           0
    input port buffer                      235     236      24.1     235         236
    mixed: other logic, scan SI             14      23       2.3      30           0
    total                                 1164    1184     120.8
    Hold cell share of the cell area without taps, fill and macros (4413.6 um2): 2.74%

The top::

    Endpoint of the chain               chains   cells  area um2    pins from inputs
    input port buffer                      727     734      74.9     727         734
    other logic                            694     694      70.8     990         683
    scan SI                                 63      63       6.4      63           2
    flop D                                   4       4       0.4       4           1
    mixed: other logic, scan SI              1       2       0.2       2           0
    scan enable                              1       1       0.1       3           1
    total                                 1490    1498     152.9
    Hold cell share of the cell area without taps, fill and macros (3690.8 um2): 4.14%

The release runs (``--release``, each with its own output folder) passed: the slice with 29 checks and
the top with 30.

Repeatability
-------------

``scripts/compare_builds.sh`` compares two builds stage by stage by the DEF that each database writes
(the database files differ in bytes between runs whose DEF is equal). The release build's slice (run 29)
against run 28's, which was built from run 25's placement and run 26's tree::

    fdb_slice 2_1_floorplan.odb: same DEF
    ...
    fdb_slice 5_2_route.odb: same DEF
    fdb_slice 5_3_trim.odb: same DEF
    fdb_slice final/fdb_slice.v: same
    fdb_slice final/fdb_slice_slow.spef: same
    fdb_slice views/fdb_slice_slow.lib: same
    fdb_slice: first stage that differs: final/fdb_slice.sdc

The SDC differed only in the date that its writer puts in its first line, which the script now leaves
out. On run 25's slice against run 28's, which differ in the flow from the repair after the tree on, the
script found the first difference at ``4_2_repair.odb`` and exited 1. Run 25 repeated runs 22 and 24 of the earlier machine in every figure compared, and the release
build repeated the development build here. The clean rebuild of release 1.0 on a slower machine gave the
same slice cell count (30,786) but a slice latency of 203.5 ps against 204.0 and slack up to 1.7 ps apart.
Equal cells after the repair at global route point to its detailed route or a later slice stage, and the
top follows from the slice's views. That build's databases are not here, so the stage that first differed
on that machine is not known.

Runs 32 and 33 against runs 29 and 31, which were built from the same sources but for the top's flow
constraints (the slice) and from the same sources (the top)::

    fdb_slice: first stage that differs: none (12 stages compared)
    fdb_top 5_1_grt.odb: same DEF
    fdb_top 5_2_route.odb: DEF differs (119706 lines)
    fdb_top 5_3_trim.odb: DEF differs (119706 lines)
    fdb_top final/fdb_top.v: same
    fdb_top final/fdb_top_slow.spef: differs
    fdb_top: first stage that differs: 5_2_route.odb (12 stages compared)

So the slice repeats in every stage, and the top repeats up to global route, but its detailed route at 12
threads does not: the wiring of some nets differs (the cells, their places and the netlist are equal).
The flow read the two routes' worst slacks within 1.3 ps of each other (hold at FF +8.3 and +7.6 ps after
the route), and the sign-off read setup +8.5 ps at SS in both and hold +8.3 and +7.6 ps at FF. Why the
router differs at a fixed thread count was not found; the README's figures are run 33's.
