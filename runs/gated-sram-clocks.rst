Gated SRAM clocks (runs 34 to 44)
=================================

Release 1.1 (runs 32 and 33) signed off at 55.4 mW for a slice and 461.4 mW for the whole block, and
45.0 mW of the slice's figure was its ten SRAMs. The SRAM's Liberty charges 1.345 pJ on each rising and
falling clock edge whether or not ``ce_in`` is high, and every SRAM clock pin was driven straight from the
tree, so each macro took 2.86 mW of clock power in every cycle. Release 1.2 puts a clock gate in each SRAM
wrapper, enabled by the macro's own ``ce_in`` and with ``scan_enable`` as its test enable.

Access count
------------

``make sram-count`` runs the bench's workload with a counter bound into every SRAM wrapper. Slice 0 makes
1.955 accesses a cycle over its ten macros (7,060 reads and 3,547 writes in 5,426 cycles, 2,560 of the writes
in the initialisation), and every macro was clocked in exactly the cycles that accessed it::

    slice   cycles   reads  writes  accesses a cycle  SRAM mW
    0         5426    7060    3547            1.9548    20.59
    ...
    count_sram_accesses: PASS, every macro was clocked exactly in the cycles that accessed it

On a copy of the RTL whose gates drop the write cycles (``tests/cases/sram_gate_drops_writes.sed``) the
count fails, as it must::

    ERROR fdb_tb.dut.u_slice0.u_bank0.u_result_sram.u_access_count: the access of cycle 18 found its clock gate closed
    check_sram_count_fails: the count rejected the clock gate that drops writes, as it must

From the count the specification derives about 32.6 mW for a slice and 279 mW for the whole block (section
SRAM clock gating).

Clock tree (run 34)
-------------------

Run 34 is the development build at commit efdea61 and later, taken to the clock tree and, in its last form,
to detailed route. The gate's enable is the arbiter's output, which keeps 434 ps of setup slack at
synthesis with ideal clocks, so it is not registered. After the tree it is timed at the gate's enable pin,
against the gate's clock pin, which leads the SRAM clock pin by the gate's delay and the pin channel's
wire.

With each gate in the place of 1.1's SRAM buffer and driven straight from its bank's branch, the far gate
saw a clock slew of 166 ps over 110 um of row. Its enable setup time rose to 127.5 ps and its enable slack
fell to -21.8 ps::

    205.8    5.5  907.5 ^ u_bank0.g_key_sram[3].u_sram.u_clock_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
    166.3   49.3 1043.2 ^ u_bank0.g_key_sram[3].u_sram.u_clock_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)
                -127.5  885.7   library setup time
                         -21.8   slack (VIOLATED)

Repeaters along each macro row sharpen the gates' clock. The tree script was run on the same placement
with each arrangement:

========================================= ======================= ===================== ====================
SRAM branch of each bank                  SRAM clock pins before  Outside 20 to 30 ps   Worst enable slack
                                          the earliest register                         after the tree
========================================= ======================= ===================== ====================
Branch to the gates                       16.7 to 30.4 ps         4                     -21.8 ps
One BUFx12f repeater, row middle          18.7 to 29.4 ps         3                     +11.8 ps
The same, branch up to BUFx16f            16.4 to 27.0 ps         6                     +13.3 ps
One BUFx16f repeater                      19.1 to 29.7 ps         2                     +13.5 ps
One BUFx24 repeater                       16.3 to 27.2 ps         6                     +17.4 ps
Two BUFx8 repeaters                       8.9 to 13.3 ps          10                    +29.4 ps
Two BUFx12f repeaters (release 1.2)       22.5 to 26.9 ps         0                     +22.1 ps
========================================= ======================= ===================== ====================

Every arrangement sized every gate to ICGx8DC. With one repeater the end gates of the row stay late,
because the repeater's net spans the row. Two repeaters, one over the three western macros and one over the
two eastern ones, put every SRAM clock pin inside the window. The SRAM branches leave the tree at the clock
pin as in 1.1, so the read path's launch and capture clocks still share only the port.

At global route the development build read setup -2.0 ps at SS (estimate) after its repair, on the
response ring station's gate enable from ``respring_in_valid``, the same class of path as in 1.1, with no
overflow, and went on to detailed route.

First release build (run 35)
----------------------------

The first ``make signoff`` of 1.2, on a clean checkout of e63851e, failed the slice's sign-off::

    SIGNOFF FAIL fdb_slice (not signed off): 25 passed; failed: gatesim, equiv, rtl
    registers: 1 of 6271 registers' next states differ from the synthesised netlist: u_reqring_station.input_flit[65]

Tracing the register's inputs stage by stage showed the cause in the repair after the tree, where the
scan chains are walked again leaf by leaf. Flop ``input_flit[65]`` was the last of chain 3, and its output
reached both the ``scan_out[3]`` port and its own hold path through the buffer ``wire2704``. The reorder
moved that buffer's input to the chain's new last flop, ``input_flit[73]``, so ``input_flit[65]`` held the
value of ``input_flit[73]``. The resynthesized netlist of 1.2 put the chain's end on such a flop, and 1.1's
had not. ``flow/scan_reorder.tcl`` now moves only the port where the port's path also feeds logic, and it
checks that every scan flop drives the same logic after the reorder as before. That check stopped the old
reorder on this database::

    Error: the scan reorder changed the logic that u_reqring_station.input_flit\[65\]$_DFFE_PP_ drives

The build was stopped, and the release build started again from an empty build folder at 82fa385.

Release 1.1's slice rebuilt (run 36)
------------------------------------

To compare the paths, release 1.1's slice was rebuilt on this machine from 27d9bb4 to its views. It came
out with 26,263 cells as in run 32. ``scripts/worst_paths.tcl`` (``make worst-paths`` at 1.2) read it at
both corners::

    Worst setup endpoints of fdb_slice, mode func, slow corner, fdb_slice_slow.spef
     slack ps launch ps capture ps levels  start -> end
          2.5     232.4      133.2      8  u_respring_station.read_select[5]$_SDFFE_PN0P_/QN -> u_client_port.u_response_queue.g_place[10].u_gate.u_icg/ENA
          8.8     231.8      117.2      9  u_bank0.result_key_write[0]$_SDFF_PN0_/QN -> u_bank0.u_local_queue.g_entry[4].u_clock_gate.u_icg/ENA
         10.8      port      105.7      4  reqring_in_valid -> u_reqring_station.g_place[0].u_gate.u_icg/ENA
         11.4      port      105.4      3  reqring_in_valid -> u_reqring_station.g_place[1].u_gate.u_icg/ENA
         12.3      port      196.1      5  reqring_in_valid -> u_reqring_station.buffer_empty$_SDFFE_PN1P_/D
    Worst path from an SRAM: 131.1 ps, u_bank1.g_key_sram[0].u_sram.u_macro/rd_out[57] -> u_bank1.result_dest_word[0][2]$_DFF_P_/D
    SRAM clock pins lead the earliest register by 26.2 to 41.5 ps (10 pins)

At the fast corner the SRAM clock pins lead by -1.7 to 14.5 ps. So 1.1's worst setup path was not the SRAM
read, compare and select path, which kept 131.1 ps, but the enables of the register clock gates. A gate's
clock pin sits about 100 ps up the tree from the registers it clocks, so its enable has that much less
time than a register's input. The 0.1 g that a gate added as a new level would cost the read path (the
design review's finding on this change) is therefore well inside that path's slack.

Release build of 1.2 (runs 37 and 38)
-------------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran on a clean checkout of 82fa385 with an empty build folder, with the
1.1 slice's rebuild (run 36) and the repeated route (run 39) beside it. The slice passed and the top failed on two DRC markers, so 1.2 is not
released::

    signoff-fdb_slice      exit 0   SIGNOFF PASS fdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff-fdb_top        exit 1   SIGNOFF FAIL fdb_top (not signed off): 28 passed; failed: drc; not applicable: frozen, antenna, rebuilt, faults, record
    rule/M7.W.3  2 of 'M7 horizontal width may not be an even integer multiple of its minimum width'
                 at (138.00, 666.35) in fdb_top, (138.00, 665.71) in fdb_top; stock blocks have none

Both markers are the two ends of one 0.576 um M7 piece of the trunk net ``clock_split_3_out``, next to the
clock root, routed at the trunk rule's double width (0.064 um)::

    NEW M6 ( 137424 666320 ) ( 138000 * )
    NEW M7 ( 138000 665744 32 ) ( * 666320 32 )
    NEW M6 ( 138000 665744 ) ( 138768 * )

With its end extensions the piece spans 0.640 um by 0.064 um, both even multiples of M7's 0.032 um minimum
width. Release 1.1's trunk had no such piece. The deck ran on 437 of the die's 2,184 windows, so the other
windows were not checked. The trunk rule (``flow/fdb_top/trunk_rule.tcl``) must give M7 a width that no
piece can break, such as three times the minimum, or the single width with double spacing, and the top must
be routed and signed off again. That was not finished in this session. As a first step (run 40), the top's detailed route was run from a
copy of run 38's global route database with the trunk rule's M7 width set to three times the minimum
(0.096 um) by a probe script outside the repository. The router ended with no marker after five iterations
(8,305, 1,023, 653, 20 and 0). That route was not extracted, trimmed or signed off, so neither its DRC
nor its timing is known, and the flow's trunk rule is unchanged.

Every project script passed on this build: scan shift, four-state reset simulation, ``make sram-count``,
flat timing, the flat clock report, the physical figures with their failing cases, the hold classes, the
worst paths and the views.

=========================================== ======================== ========================
Figure                                      1.1 (runs 32 and 33)     1.2 (runs 37 and 38)
=========================================== ======================== ========================
Slice power on the workload                 55.4 mW                  32.1 mW (target 38)
Slice SRAMs (sign-off, 1.5 mW each added)   45.0 mW                  21.9 mW
Slice logic                                 10.4 mW                  10.1 mW
Whole block power                           461.4 mW                 274.7 mW (target 320)
Top's own logic                             18.0 mW                  18.0 mW
Slice setup, SS                             +2.5 ps                  +8.0 ps
Slice hold, FF                              +7.8 ps                  +9.9 ps
Top setup, SS                               +8.5 ps                  +4.7 ps
Top hold, FF                                +7.6 ps                  +7.1 ps
Flat setup, SS                              +8.1 ps                  +4.7 ps
Flat hold, FF and SS                        +6.7 ps, +25.3 ps        +5.2 ps, +24.8 ps
Flat setup across the slice boundary        +41.5 ps                 +36.7 ps
Hold cells, share of total cell area        2.9%                     2.9%
Hold cells, slice and top                   1,184 and 1,498          1,192 and 1,499
Flat skew, SS and FF                        72.4 ps, 34.7 ps         73.1 ps, 37.0 ps
Flat insertion, SS and FF                   551.6 ps, 371.9 ps       557.3 ps, 381.1 ps
Slice latency in the placements             205.3 to 206.2 ps        205.9 to 207.0 ps
                                            against 206.8 ps         against 206.1 ps
Slice cells, synthesis and routed           23,522 and 26,263        23,874 and 26,563
Top cells, routed                           21,895                   21,842
Slice utilisation, placed                   53.04%                   53.25%
SLVT share, slice, top and all              4.6%, 7.3%, 4.9%         6.4%, 7.3%, 6.5%
Static drop, slice and top                  0.27%, 1.20%             0.27%, 1.02%
Flat static drop, VDD and VSS               1.11%, 1.47%             0.76%, 0.96%
Channel width                               9.89 um                  9.89 um
DRC, top                                    clean                    2 markers (M7.W.3)
=========================================== ======================== ========================

The slice latency figure (206.1 ps, the budget file's) is 0.7 ps under 1.1's, and the top was built
against it.

SRAM clock activity
~~~~~~~~~~~~~~~~~~~

``make sram-activity`` reads each macro's clock pin toggle rate from the slice sign-off's activity and
its power from the instance table (``power/instances.tsv``), beside slice 0's access count. Each macro's
clock pulses in exactly the cycles that access it::

    macro                        clock toggles/ns  pulses a cycle  accesses a cycle  power mW
    u_bank0.g_key_sram[0].u_sram           0.4736          0.2228            0.2228     0.782
    u_bank0.g_key_sram[1].u_sram           0.4423          0.2081            0.2081     0.731
    u_bank0.g_key_sram[2].u_sram           0.4313          0.2029            0.2029     0.713
    u_bank0.g_key_sram[3].u_sram           0.4297          0.2022            0.2022     0.710
    u_bank0.u_result_sram                  0.5998          0.2822            0.2822     0.944
    u_bank1.g_key_sram[0].u_sram           0.3557          0.1674            0.1673     0.619
    u_bank1.g_key_sram[1].u_sram           0.3306          0.1556            0.1555     0.578
    u_bank1.g_key_sram[2].u_sram           0.3251          0.1530            0.1530     0.569
    u_bank1.g_key_sram[3].u_sram           0.3244          0.1526            0.1526     0.568
    u_bank1.u_result_sram                  0.4427          0.2083            0.2083     0.730
    all ten                                                1.9550            1.9548     6.944

The ten macros take 6.94 mW by the instance table and 21.94 mW with the specification's 15 mW, against
22.0 mW expected from the count. Each ICGx8DC gate takes 4 to 7 uW and each of the six SRAM clock buffers
16 to 21 uW.

Worst setup paths
~~~~~~~~~~~~~~~~~

From ``make worst-paths`` and ``make flat-timing`` on runs 37 and 38, at SS in mode ``func``::

    fdb_slice
     slack ps launch ps capture ps levels  start -> end
          8.0      port      117.0      5  respring_in_valid -> u_respring_station.g_place[1].u_gate.u_icg/ENA
          9.5      port      116.7      5  respring_in_valid -> u_respring_station.g_place[0].u_gate.u_icg/ENA
          9.6      port      116.2      5  respring_in_valid -> u_respring_station.g_place[6].u_gate.u_icg/ENA
          9.9      port      116.8      5  respring_in_valid -> u_respring_station.g_place[5].u_gate.u_icg/ENA
         10.1      port      116.9      5  respring_in_valid -> u_respring_station.g_place[3].u_gate.u_icg/ENA
    Worst path from an SRAM: 84.4 ps, u_bank0.g_key_sram[2].u_sram.u_macro/rd_out[58] -> u_bank0.result_dest[6]$_DFF_P_/D
    SRAM clock pins lead the earliest register by 17.9 to 34.7 ps (10 pins)

    fdb_top
          4.7     507.0      440.6     21  u_reset.top_rst_n$_DFF_P_/QN -> gen_client[7].u_request.in_ready$_SDFF_PN0_/D
         12.0     507.0      442.4     21  u_reset.top_rst_n$_DFF_P_/QN -> gen_client[6].u_request.in_ready$_SDFF_PN0_/D
         20.3      port      439.8      6  client7_resp_ready -> gen_client[7].u_response.out_data[19]$_DFFE_PP_/D
         20.9      port      440.0      6  client7_resp_ready -> gen_client[7].u_response.out_data[15]$_DFFE_PP_/D
         21.8      port      440.2      6  client7_resp_ready -> gen_client[7].u_response.out_data[21]$_DFFE_PP_/D

    flat
          4.7     507.0      440.6     21  u_reset.top_rst_n$_DFF_P_/QN -> gen_client[7].u_request.in_ready$_SDFF_PN0_/D
          4.8      port      439.8      6  client7_resp_ready -> gen_client[7].u_response.out_data[19]$_DFFE_PP_/D
          5.4      port      440.0      6  client7_resp_ready -> gen_client[7].u_response.out_data[15]$_DFFE_PP_/D
          6.3      port      440.2      6  client7_resp_ready -> gen_client[7].u_response.out_data[21]$_DFFE_PP_/D
          6.4      port      440.2      6  client7_resp_ready -> gen_client[7].u_response.out_data[14]$_DFFE_PP_/D

What changed from 1.1, where only the slice was rebuilt for comparison (run 36):

- The slice's worst endpoint moved from the client port's response queue gate (+2.5 ps, from
  ``u_respring_station.read_select[5]``, 8 levels) to the response ring station's gates from the
  ``respring_in_valid`` port (+8.0 ps, 5 levels). Both are clock gate enables, whose clock pin sits about
  100 ps up the tree. The resynthesized netlist (23,874 cells against 23,522) left the 1.1 path 5.5 ps
  faster or more. Run 36 had the port path at +10.8 ps and run 37 at +8.0 ps.
- The read, compare and select path fell from +131.1 ps to +84.4 ps, and the SRAM clock pins lead the
  earliest register by 17.9 to 34.7 ps at SS (1.1: 26.2 to 41.5 ps) and by -10.1 to 6.2 ps at FF (1.1:
  -1.7 to 14.5 ps). The path is not among the five worst of either build.
- The top's worst path is the reset's fanout to client 7's request register, 21 levels, at +4.7 ps at the
  top and flat. Release 1.1's top databases were not rebuilt here, so its top and flat paths are not
  compared path by path; its flat setup was +8.1 ps.

Repeatability (run 39)
~~~~~~~~~~~~~~~~~~~~~~

The top's detailed route was run a second time at 12 threads, from a copy of run 38's global route
database and the same slice views, with the same command. ``scripts/compare_route_logs.py`` compares the
two router logs iteration by iteration (the violation count at each tenth of an iteration, the violations
by type and layer, and the wire length by layer)::

    compare_route_logs: .../fdb_top/base/5_2_route.log: 7 iterations, 12 total lines
    compare_route_logs: .../fdb_top/base/5_2_route.log: 7 iterations, 12 total lines
    compare_route_logs: the runs agree in all 7 iterations and their totals

Both runs went 8,103, 1,014, 626, 16, 2, 2 and 0 markers, with 572,180 um of wire after the first
iteration, and the DEF that each routed database writes is the same file (SHA-256 9031f414...). On a log cut off in its first iteration, the script fails (exit 2), and on two different logs
(the slice's and the top's) it names the first iteration that differs (exit 1). So in this pair the
top's detailed route repeated, and the difference between runs 31 and 33 of release 1.1 did not come back.
Its cause is still not known.

The trunk rule (run 41)
-----------------------

The deck's rule M7.W.3 takes every horizontal edge of an M7 shape whose shape is shorter than 0.641 um
across it, and fails the edge if its length is an even multiple of 0.032 um up to 0.640 um. M7 runs
upright, so the rule fails any M7 piece under 0.641 um long whose width is 0.064, 0.128 ... 0.640 um. The
double-width trunk (0.064 um) breaks it wherever the router draws a piece that short, as it did once in
run 38; a width of three times the minimum (0.096 um) cannot break it at any length. The trunk rule for
detailed route (``flow/fdb_top/trunk_rule.tcl``) now gives M7 three times the minimum width and keeps twice
the minimum spacing, and the specification's clock section says so.

Run 41 rebuilt the top with that rule at commit 19cff5c, from a copy of the build folder of runs 37 and 38:
the top's global route was run again (its rule holds the trunk rule file) and every later stage. The router
went 8,305, 1,023, 653, 20 and 0 markers, as in run 40. The flow's timing trim read setup +5.1 ps at SS
and hold +7.1 ps at FF (run 38: +4.7 and +7.1 ps).

The deck's M7 width and spacing rules (M7.W.1, W.2, W.3, W.5, S.1 and S.2, copied from the flow's deck
into a probe script outside the repository) were also run on the whole die, not only the sign-off's
sampled windows: they found the two markers of run 38 in its GDS and none in run 41's.

The sign-off command passed every check on run 41's top but ``record``, which held the top to release
1.1's recorded power (461.4 mW) since run 41 was not a recording run::

    SIGNOFF FAIL fdb_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    PASS  drc          3 of 3 items passed, 2437 s

Every project script passed on run 41. Against run 38, flat setup rose from +4.7 to +5.1 ps and across
the slice boundary from +36.7 to +37.2 ps, flat insertion fell from 557.3 to 554.8 ps at SS and from 381.1
to 378.9 ps at FF, and flat skew from 73.1 to 72.8 ps at SS and from 37.0 to 36.7 ps at FF: the wider
trunk has less resistance. Flat hold stayed at +5.2 ps (FF) and +24.8 ps (SS).

Release build of 1.2 (runs 42 to 44)
------------------------------------

``SIGNOFF_RECORD=1 make signoff`` ran on a clean checkout of 19cff5c with an empty build folder (runs 42
and 43). Both levels passed, and every project script passed::

    build-slice            exit 0
    signoff-fdb_slice      exit 0   SIGNOFF PASS fdb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    build-top              exit 0
    scan-shift             exit 0
    signoff-fdb_top        exit 0   SIGNOFF PASS fdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    reset-xsim             exit 0
    sram-count             exit 0
    sram-activity          exit 0
    flat-timing            exit 0
    clock-report           exit 0
    figures                exit 0
    figures-fail           exit 0
    hold-classes           exit 0
    worst-paths            exit 0
    views                  exit 0
    budget                 exit 0

The whole ``make signoff`` took 3 h 20 min on 15 cores, beside run 41 for its first 2 h, the slice's
release run for 17 min and the top's release run for its last 21 min.

Its slice's final DEF is the same file as run 37's, and its top's final DEF the same file as run 41's
(only the final DEF of each level was compared). The reports of the flat clock report, the physical
figures, the hold classes and the worst paths are the same files as run 41's, and flat timing printed
the same verdict lines. ``scripts/compare_route_logs.py`` found the top's router logs of runs 41
and 43 equal in all five iterations. Run 41 reused 82fa385's stages up to the top's repair, and run 43
built every stage from an empty folder, so in this pair the whole flow repeated, the top's detailed route
at 12 threads included.

The release runs (``signoff run signoff/NAME.toml --release``, each with its own output folder) on the same
checkout are run 44::

    SIGNOFF PASS fdb_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fdb_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Their figures equal the recording runs'. The top's DRC ran on 437 of 2,184 windows, as before. ``make
picture`` on this build drew the same file as on runs 37 and 38: the trunk's wider M7 does not show at
the picture's scale.

All figures of the README's 1.2 column are those of runs 42 and 43. Against the 1.2 build of runs 37 and
38, only the top's route changed: top setup +5.1 ps (run 38: +4.7 ps), top hold +7.1 ps, the top's cell
area 3,685.9 um2 and its wire 571,635 um, whole block power 274.7 mW. The worst paths are those of run 38
at slacks 0.4 to 0.8 ps higher on the top and flat::

    fdb_top
          5.1     504.9      439.1     21  u_reset.top_rst_n$_DFF_P_/QN -> gen_client[7].u_request.in_ready$_SDFF_PN0_/D
         12.4     504.9      440.9     21  u_reset.top_rst_n$_DFF_P_/QN -> gen_client[6].u_request.in_ready$_SDFF_PN0_/D
         21.1      port      438.3      6  client7_resp_ready -> gen_client[7].u_response.out_data[19]$_DFFE_PP_/D
         21.7      port      438.5      6  client7_resp_ready -> gen_client[7].u_response.out_data[15]$_DFFE_PP_/D
         22.6      port      438.7      6  client7_resp_ready -> gen_client[7].u_response.out_data[21]$_DFFE_PP_/D

    flat
          5.1     504.9      439.1     21  u_reset.top_rst_n$_DFF_P_/QN -> gen_client[7].u_request.in_ready$_SDFF_PN0_/D
          5.2      port      438.3      6  client7_resp_ready -> gen_client[7].u_response.out_data[19]$_DFFE_PP_/D
          5.8      port      438.5      6  client7_resp_ready -> gen_client[7].u_response.out_data[15]$_DFFE_PP_/D
          6.8      port      438.7      6  client7_resp_ready -> gen_client[7].u_response.out_data[21]$_DFFE_PP_/D
          6.8      port      438.7      6  client7_resp_ready -> gen_client[7].u_response.out_data[14]$_DFFE_PP_/D

In flat timing the same five endpoints lead as in run 38, at 0.4 to 0.5 ps higher.

The slice's five worst endpoints, its worst path from an SRAM (+84.4 ps) and its SRAM clock lead (17.9 to
34.7 ps at SS) are those of run 37, since its layout is the same.
