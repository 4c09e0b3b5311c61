Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) in mode ``func`` with 30 ps of setup uncertainty, 5%
derates and 10% on the SRAMs, scan flops and clock gates in. Placement runs have ideal clocks and no hold
repair, and SRAM figures rest on the kit's typical-only view, so they are estimates. Cells are standard
cells without taps. Utilisation is standard cells and macros over the core (the top counts its eight
slices as macros). Overflow is the placer's routing estimate at the end of global placement for runs 1 to
8 and the global router's overflowed tiles from run 9 on. From run 9 on, clocks are propagated, both
corners are loaded, and hold is the worst at either corner. Runs 11 and 12 give the sign-off command's
figures on extracted parasitics: run 11 from the slice's second full run (55.4 mW of workload power, 0.27%
static drop, every check passed but hold at the fast corner), run 12 from its third, after the hold trim.
Run 9's are the flow's at global route, on the slice's interim views from its first clock tree. Run 10 stopped in global route (18 extra iterations); its tree's repair had left setup at -49.2 ps, TNS -197 ps.
Run 13 gives the flow's figures after the repair at global route, and the router's markers when its
detailed route stopped (iteration 11). Run 14 stopped in the repair after the tree, so its figures are
those after the tree, before repair. Run 15 gives the sign-off command's timing on the routed top before
its timing ECO (hold is the worst at any corner), with the router's markers and the top's own cells.
Run 16 was stopped in its ECO route, with the markers of its second pass. Run 17 was stopped in global
route, so its figures are those after the repair that follows the tree (placement estimates). Run 18 gives
the flow's figures after its repair at global route. Run 19 gives the sign-off command's figures from the
first end-to-end ``make signoff`` (hold is the worst at any corner). Run 20 rebuilt both levels from a clean
checkout on a new machine and gives the sign-off command's figures from its ``make signoff``, after the
top's timing trim; the slice's full run on the rebuild gave the figures of run 12 again. Run 22 gives the slice's sign-off figures,
run 23 the flow's figures of the top after its timing trim (not signed off, because the slice's views
changed after it), and run 24 the sign-off command's figures of the top from the release's ``make signoff``. Run 25 rebuilt
release 1.0 on this machine and gives the flow's figures on the extracted route for the slice and after the
long-net repair for the top. Runs 26 to 28 give the sign-off command's figures (run 27's stopped in DRC,
so its DRC column is the router's markers), runs 29 and 30 the first 1.1 build's ``make signoff``, run 31
the ``make signoff`` of the top rebuilt with new guard bands on run 29's slice, and runs 32 and 33 the
release build of 1.1. Run 34 gives the flow's figures after the repair at global route of the first
slice with gated SRAM clocks (hold at the fast corner). Run 35 is the first 1.2 build, whose slice failed
equivalence after the scan reorder, and it has no other figure kept. Run 36 gives 1.1's slice rebuilt
here, read by ``make worst-paths`` (setup only). Runs 37 and 38 give the sign-off command's figures of the
1.2 build (run 38 failed on two DRC markers), and run 39 the router's markers of the top's detailed route
repeated from run 38's global route, and run 40 the router's markers with the trunk three times M7's
minimum width. Run 41 gives the sign-off command's figures of the top rebuilt from its global route with
that trunk rule on the stages of runs 37 and 38 (its full run failed only the record check, which held
it to 1.1's recorded power). Runs 42 and 43 give the sign-off command's figures of release 1.2's build,
and run 44 those of its release runs. Run 45 gives the flow's figures of the first slice with spare cells
on its extracted route, before its trim, and run 46 the flow's figures of the top with spare cells on
1.2's slice views after its long-net repair, with the router's markers of its detailed route. Runs 47 and
48 give the sign-off command's figures of the 1.3 build's ``make signoff`` (its flat timing failed setup,
so 1.3 is not released), and run 49 its slice's release run (its row gives the build's figures). Runs 50 and 51 give the router's markers of a simulated metal-only ECO on release 1.2's routed
top, routed with every other net held (50) and by the plain incremental route (51); their cells are
release 1.2's, since the change moves two pins and adds no cell. Run 52 gives the flow's figures of the
top's timing trim on run 48's route with the setup guard bands for flat timing (its slack is against the
guards). Runs 53 and 54 give the sign-off command's figures of release 1.3's build, and run 57 those of its
release runs. Run 55 gives the sign-off command's figures of the ECO on run 48's top, whose DRC and routing
checks found three M3 corner-spacing markers that the router had not reported, and run 56 the router's
markers of the remedies tried. Run 58 gives the sign-off command's figures of release 1.4, the ECO on
release 1.3's top; its cells are 1.3's, since the ECO adds none. Run 59 gives the sign-off command's
figures of release 1.4's ``make signoff`` (1.3's slice and top built again, then the ECO), and run 60
those of its three release runs. Run 61 gives the sign-off command's figures of release 1.5's build, with
``scan_enable`` timed in mode ``shift``, and run 62 those of the slice's release run.

=========================== ========= ================ ======= ====== ====== ========= ===== ======== ============
Run                         Level     Stage reached    WNS ps  TNS ps Hold   Overflow  DRC   Cells    Cell um2
=========================== ========= ================ ======= ====== ====== ========= ===== ======== ============
1, stub                     fdb_slice detailed place   +32.0   0      --     --        --    17,472   --
2, RTL of 10:42             fdb_slice detailed place   +34.7   0      --     --        --    18,652   2,742 (synth)
3, first top                fdb_top   detailed place   -1316.8 -1675  --     --        --    14,540   2,213 (synth)
4, QUEUE_DEPTH 8            fdb_slice detailed place   +29.8   0      --     0.0069    --    23,297   4,007
4, QUEUE_DEPTH 8            fdb_top   detailed place   +44.3   0      --     --        --    15,984   2,799
5 to 7, fences              fdb_top   global place     -11.1   -54.9  --     --        --    19,407   3,054
8, fences                   fdb_top   detailed place   +18.8   0      --     67.0      --    16,981   2,825
9, top clock trunk          fdb_top   global route     -55.9   -122   +5.9   0         --    23,477   3,374
10, top on routed slice     fdb_top   global route     --      --     --     no conv.  --    --       --
11, slice routed            fdb_slice detailed route   +12.4   0      -0.5   0         0     28,688   4,556
12, slice hold trim         fdb_slice GDS and views    +12.3   0      +1.1   0         0     28,688   4,556
13, top by wirelength       fdb_top   detailed route   +5.9    0      +6.0   0         98    23,177   3,584
14, trunk rule on M7        fdb_top   post-tree repair -273.2  -3900  -96.5  --        --    17,363   3,139
15, top routed              fdb_top   GDS, sign-off    -32.6   -159   -34.4  0         0     23,226   3,578
16, top timing ECO          fdb_top   ECO route        --      --     --     --        6,614 23,431   --
17, right-angle grid        fdb_top   global route     -269.3  -3682  +6.0   --        --    23,489   3,604
18, inner scan pins at side fdb_top   global route     -485.6  -1228  +6.0   0         --    24,436   3,737
19, port buffers at spine   fdb_top   make signoff     -11.9   -12.5  -0.5   0         0     24,428   3,735
20, rebuild, timing trim    fdb_top   make signoff     +7.4    0      +1.4   0         0     25,008   3,813
21, slew ECO                fdb_top   ECO route        --      --     --     --        87    25,010   --
22, slice hold margin, ties fdb_slice make signoff     +8.8    0      +1.4   0         0     30,786   4,708
23, grid, long nets         fdb_top   GDS, trim        +12.5   0      +2.4   0         0     25,186   3,865
24, release                 fdb_top   make signoff     +3.7    0      +3.2   0         0     25,206   3,869
25, release 1.0 rebuilt     fdb_slice GDS and views    +8.8    0      +0.4   0         0     30,786   4,708
25, release 1.0 rebuilt     fdb_top   global route     -15.1   -66.7  +5.7   0         --    25,206   3,869
26, scan by leaf, HB cells  fdb_slice sign-off         +7.4    0      +8.6   0         0     26,252   4,411
27, top on run 26's slice   fdb_top   sign-off to DRC  +2.6    0      +8.0   0         0     21,917   3,694
28, slew margin             fdb_slice sign-off         +2.5    0      +7.8   0         0     26,263   4,414
29, 1.1 build               fdb_slice make signoff     +2.5    0      +7.8   0         0     26,263   4,414
30, 1.1 build               fdb_top   make signoff     +3.7    0      +7.4   0         0     21,920   3,695
31, top guard bands         fdb_top   make signoff     +8.5    0      +8.3   0         0     21,895   3,691
32, 1.1 release             fdb_slice make signoff     +2.5    0      +7.8   0         0     26,263   4,414
33, 1.1 release             fdb_top   make signoff     +8.5    0      +7.6   0         0     21,895   3,691
34, SRAM gates, dev         fdb_slice global route     -2.0    -2.0   +9.9   0         --    --       --
35, first 1.2 build         fdb_slice sign-off FAIL    --      --     --     --        --    --       --
36, 1.1 slice rebuilt       fdb_slice GDS and views    +2.5    0      --     --        --    26,263   4,414
37, 1.2 build               fdb_slice make signoff     +8.0    0      +9.9   0         0     26,563   4,460
38, 1.2 build               fdb_top   make signoff     +4.7    0      +7.1   0         2     21,842   --
39, top route repeated      fdb_top   detailed route   --      --     --     --        0     --       --
40, trunk 3x wide on M7     fdb_top   detailed route   --      --     --     --        0     --       --
41, trunk rule, dev         fdb_top   make signoff     +5.1    0      +7.1   0         0     21,842   3,686
42, 1.2 release             fdb_slice make signoff     +8.0    0      +9.9   0         0     26,563   4,460
43, 1.2 release             fdb_top   make signoff     +5.1    0      +7.1   0         0     21,842   3,686
44, 1.2 release runs        fdb_slice release run      +8.0    0      +9.9   0         0     26,563   4,460
44, 1.2 release runs        fdb_top   release run      +5.1    0      +7.1   0         0     21,842   3,686
45, spares, dev             fdb_slice GDS and views    -0.9    -1.7   +5.7   0         0     26,804   4,486
46, spares on 1.2 views     fdb_top   detailed route   -15.8   -57.9  +10.0  0         0     22,093   3,719
47, 1.3 build               fdb_slice make signoff     +8.9    0      +7.8   0         0     26,804   4,486
48, 1.3 build, flat FAIL    fdb_top   make signoff     +6.4    0      +6.6   0         0     22,137   3,725
49, 1.3 release run         fdb_slice release run      +8.9    0      +7.8   0         0     26,804   4,486
50, ECO route, nets held    fdb_top   ECO route        --      --     --     --        0     21,842   3,686
51, plain ECO route         fdb_top   ECO route        --      --     --     --        0     21,842   3,686
52, flat guard trim probe   fdb_top   timing trim      -1.5    -1.5   +6.6   --        --    22,137   3,725
53, release 1.3 build       fdb_slice make signoff     +8.9    0      +7.8   0         0     26,804   4,486
54, release 1.3 build       fdb_top   make signoff     +4.1    0      +7.0   0         0     22,109   3,723
55, ECO on run 48, dev      fdb_top   ECO sign-off     +6.4    0      +6.6   --        3     22,137   3,725
56, ECO route remedies      fdb_top   ECO route        --      --     --     --        0     22,137   3,725
57, release 1.3 runs        both      release run      +4.1    0      +7.0   0         0     22,109   3,723
58, release 1.4 ECO         fdb_top   ECO sign-off     +4.1    0      +7.0   0         0     22,109   3,723
59, release 1.4 build       fdb_slice make signoff     +8.9    0      +7.8   0         0     26,804   4,486
59, release 1.4 build       fdb_top   make signoff     +4.1    0      +7.0   0         0     22,109   3,723
59, release 1.4 build       fdb_top   ECO sign-off     +4.1    0      +7.0   0         0     22,109   3,723
60, release 1.4 runs        all three release run      +4.1    0      +7.0   0         0     22,109   3,723
61, release 1.5 build       fdb_slice make signoff     +8.9    0      +7.7   0         0     26,804   4,486
61, release 1.5 build       fdb_top   make signoff     +4.1    0      +7.2   0         0     22,109   3,723
61, release 1.5 build       fdb_top   ECO sign-off     +4.1    0      +7.2   0         0     22,109   3,723
62, release 1.5 slice run   fdb_slice release run      +8.9    0      +7.7   0         0     26,804   4,486
=========================== ========= ================ ======= ====== ====== ========= ===== ======== ============

Records
-------

- ``bench-reservation-threshold.rst``: the client limit at the boundary and the wait before a station
  reserves, which set the throughput.
- ``slice-placement.rst``: runs 1, 2 and 4 of the slice.
- ``top-placement.rst``: runs 3 to 8 of the top.
- ``slice-route.rst``: run 11, the slice's clock tree, repair, routing, finish and views, and run 12,
  the hold trim of the routed slice by a Vt swap of one clock buffer.
- ``top-route.rst``: runs 9, 10 and 13 to 21, the top's clock trunk by script, its global and
  detailed route, the finish, its first full sign-off run and the timing ECO.
- ``closure.rst``: runs 22 to 24, the analyses of the top's static drop and of its long nets, the slice
  rebuilt with a hold margin and split tie nets, and the top rebuilt with the new grid and the long-net
  repair, which is the release run.
- ``hold-closure.rst``: runs 25 to 33, the hold cells of release 1.0 by class and what sets their deficit,
  the chains walked by clock leaf, the delay cells, the slew margin of the slice's repair, the first 1.1
  build and its flat setup miss, the top's guard bands measured and set again, the release build and the
  comparison of builds.
- ``gated-sram-clocks.rst``: runs 34 to 44, the SRAM access count, the SRAM clock gates in the slice's
  tree, the scan reorder fault of the first 1.2 build, release 1.1's slice rebuilt for its paths, the 1.2
  build with its power, SRAM clock activity, worst paths and DRC failure, the top's route repeated, the
  trunk rule that mends the DRC failure, and the release build of 1.2 with its release runs.
- ``spare-cells.rst``: runs 45 to 49, the spare cell stage and its first faults, the slice's setup and
  hold trim, the top with spares on 1.2's slice views, and the 1.3 build with its flat setup miss.
- ``releases-1.3-1.4.rst``: runs 52 to 60, the flat setup miss and its guard bands, release 1.3's build
  with its five worst paths, the ECO on run 48's top with its corner-spacing markers and their remedy,
  the ECO on release 1.3's top, and release 1.4's build from an empty folder with its release runs.
- ``release-1.5.rst``: runs 61 and 62, the SRAM derates of flat timing and the timing of ``scan_enable``
  in mode ``shift``, release 1.5's build with the worst SRAM-launched paths before and after, and its
  release runs.
- ``eco-route.rst``: runs 50 and 51, the metal-only ECO route on release 1.2's routed top, with every
  other net held as a special net, against the plain incremental route, and the wiring and GDS layer
  comparisons with their failing cases.
