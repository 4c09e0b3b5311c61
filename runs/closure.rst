Closure of both levels
======================

These runs close the last open checks of run 20 at their causes: the top's static drop, which the
sign-off command now measures with each slice at the power of its own run, the one slew pin of the
routed top, and the slice clock latency that the top balances to. Every stage runs at the thread count
of its make rule (eight for the slice's backend, twelve for the top's), so that the runs repeat exactly.

Static drop of the top (analysis on run 20)
-------------------------------------------

Once the locked limits counted each slice at its own 55.45 mW, the sign-off command measured run 20's
top at 461.5 mW and a drop of 2.85% on VDD (19.9 mV, in the spine at (137.5, 669.6) um) and 2.06% on VSS
(14.4 mV, at a slice's pins), against 2%. To find where the drop builds up, the command's own analysis
script was run again on the same layout with the resistance of some layers set near zero, and then with
the grid rebuilt at other strap pitches before the analysis.

================================================== ============ ============
Variant of run 20's layout                          VDD worst    VSS worst
================================================== ============ ============
As built (grid rebuilt as drawn, 576 VDD points)    19.9 mV      14.4 mV
M8, M9 and their vias ideal                         6.2 mV       --
M7, M8, M9 and their vias ideal                     5.8 mV       --
V6 to V8 ideal, metal as drawn                      18.1 mV      --
M9 straps every 5.4 um (one pair), M8 as drawn      7.6 mV       11.1 mV
M9 and the M8 over the slices every 5.4 um          7.4 mV       8.4 mV
================================================== ============ ============

The drop sat in M9, whose straps are thin (0.401 ohm a square), and in how few straps each pad fed: at a
pitch of 10.8 um for each rail a 16 um pad covered one or two straps of its rail. The vias were not the
cause. With one VDD and one VSS strap every 5.4 um on M9, each pad covers three straps of its rail, and
the M8 straps over a slice now lie over every M6 strap of the slice. The core grid's M8 stays at 10.8 um,
because at 5.4 um the grid generator could not join the channels between slice rows (PDN-0179). M9 and
M8 keep their 1.6 um width with 1.1 um between straps, above the deck's 1.0 um for wide metal. The feed
points are now written by ``scripts/bump_sources.py`` from the bump pitch, the pad size and the die
outline (1,024 points for VDD, 840 for VSS), into ``signoff/fdb_top_bumps.toml``.

Slew of long nets (analysis on run 20)
--------------------------------------

The one pin over the slew limit in run 20, ``_13221_/A``, sat at the end of net677, 200 um from its
repeater. The repair at global route had read 199.7 ps on it and the extracted route 353.7 ps. Its global
route ran 73 um on M4 and 125 um on M5. The router took 25 um of the M4 run down to M2 in hops of 4 um,
with 54 vias where the neighbouring nets of the same length have 8. Layer resistance was not the cause:
on the 40 longest nets the extracted resistance was 0.79 to 0.99 times that of the kit's layer values
over the routed wire.

All 91 signal nets over 150 um were compared in the same way. Their extracted slew read 0.57 to 2.48
times the global route's estimate (median 1.05), and the spread comes from the route each took and the
coupling along it. These nets had the highest extracted slews::

    net677   estimated 199.7 ps  routed 353.7 ps  200 um  M2 25  M4 49  M5 125  54 vias
    net825   estimated 184.5 ps  routed 305.1 ps  179 um  M3 124  M4 55         8 vias
    net57    estimated 193.0 ps  routed 300.4 ps  155 um  M3 154                4 vias
    net89    estimated 187.5 ps  routed 285.3 ps  154 um  M3 154                4 vias
    net788   estimated 183.0 ps  routed 275.2 ps  198 um  M4 71  M5 122         8 vias

A long net's slew is set by its wire, so the estimate needs more room on long nets than on the rest.
A stage after the repair at global route (``flow/fdb_top/long_nets.tcl``) now repairs the nets whose
pins span over 120 um again, to 150 ps, with every other net held. A first try that instead limited every
wire to 150 um cost 60 ps of setup on the reset fanout, because it put repeaters on a path that was
already buffered.

Run 22: slice rebuilt with a hold margin, its slew trim and a tie split
-----------------------------------------------------------------------

The slice was rebuilt from detailed placement, because its shared scripts changed (the fence adoption, the
stage loaders and the Vt swap helpers are now written once). The repair at global route took a hold
margin of 12 ps in place of 6. Its first route added 2,386 hold buffers (5,717 in all, 8.9% of the
slice's cell area) and raised every hold path but one to 6.8 ps or more. The one path left, from
``scan_in[3]`` to the first register of chain 3, stayed at +1.0 ps. It leaves the port through two hold
buffers and its register is clocked 28 ps after the mean.

That route also read three pins over the slew limit, which the slice's sign-off found::

    fail slew/func/FF: 3 pins over; worst _35521_/A 0.3232 ns (at most 0.32), _24268_/A2 0.3206 ns

``_24268_/A2`` is one of 33 loads of a BUFx10, which the trim now swaps to its SLVT twin (318.0 ps).
``_35521_/A`` is the port buffer of response bit 12, the constant output, fed by a tie cell that also
drives 32 other inputs, 79 um away across a routed wire of 184 um. A tie cell has no SLVT twin. A route
ECO that gave the buffer its own tie cell rerouted the whole slice at three threads and was stopped after
its first two iterations, so the tie nets are now split before detailed route instead
(``flow/fdb_slice/tie_split.tcl``, 33 tie cells, each beside its load).

======================= ================= ================= =================
Slice                   Run 20            Run 22, first     Run 22
======================= ================= ================= =================
Setup, SS               +12.3 ps          +10.6 ps (flow)   +8.8 ps
Hold, FF                +1.1 ps           +1.0 ps (flow)    +1.4 ps
Slew over 0.32 ns       none              3 pins            none
Hold buffers            3,651             5,717             5,717
Cells                   28,688            30,754            30,786
======================= ================= ================= =================

Run 22's figures are the sign-off command's. The slice's clock latency on run 22, with the 32 ps edge
that the top delivers at its pin, is 204.0 ps (188.6 to 216.5 ps).

Run 23: top on the first rebuilt slice
--------------------------------------

The top was rebuilt from synthesis with the new grid, the long-net stage and the slice latency read from
the slice views (203.8 ps). The long-net stage inserted 323 buffers in 235 nets. The route ended with no
marker, and the timing trim left setup at +12.5 ps and hold at +2.4 ps, with no pin over 320 ps (the
worst, ``wire1064/A``, at 315.5 ps). The tie split of run 22 changed the slice's timing views, so this
top was built again on them (run 24) and was not signed off.

Run 24: top on run 22's slice, the release run
----------------------------------------------

The top was built again from synthesis on run 22's views. The long-net stage inserted buffers on the long
nets as in run 23, the route ended with no marker, and the trim took setup from -21.1 ps after the route
to +3.7 ps by four clock buffer swaps above the launching registers of ``gen_client[7].u_request.in_ready``
and took hold to +2.5 ps at FF, with no pin left over 300 ps of slew. ``make signoff`` on a clean checkout
of commit 7ceb6db then gave::

    SIGNOFF PASS fdb_slice: 28 passed (reused run 22, unchanged inputs)
    SIGNOFF PASS fdb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat_timing: PASS (4 runs)
    clock_report: PASS
    physical_figures: PASS (9 figures)

=============================== ================== ==================
Top                             Run 20             Run 24
=============================== ================== ==================
Setup, SS                       +7.4 ps            +3.7 ps
Hold, FF                        +1.4 ps            +3.2 ps
Pins over 0.32 ns of slew       1 (0.354 ns)       none
Power                           not measured       462.5 mW
Static drop, VDD and VSS        not measured       1.03% and 1.20%
Flat drop, VDD and VSS          not measured       1.11% and 1.47%
Flat skew and insertion, SS     74.4 and 546.9 ps  67.2 and 547.5 ps
Hold-buffer share, total        6.2%               8.9%
Cells, routed                   25,008             25,206
=============================== ================== ==================

The slice latency in the eight placements reads 202.7 to 203.8 ps against the figure of 204.0 ps. The
release runs on the same checkout (``--release``) gave SIGNOFF PASS at both levels: the slice with 29 of
30 and 19 of 20 mutants caught by its own bench, the top with 29 of 30 and 19 of 20. The first attempt
at both full runs failed only on pending rows that the new layout had made stale (power, drop and slew of
the top), and was run again once they were removed.

The flat clock report of run 24 at the slow corner (``make clock-report``, latency in ps)::

  level     registers  srams earliest   latest     skew  reg min  reg max sram max   ins min  ins mean   ins max
  top          4457      0    462.2    504.1     41.8    462.2    504.1        -     492.9     516.0     540.4
  u_slice0     6261     10    446.3    508.0     61.7    484.2    508.0    458.7     476.0     534.9     547.5
  u_slice7     6261     10    443.2    504.9     61.7    481.2    504.9    455.6     472.8     531.7     544.3
  total       54545     80    440.8    508.0     67.2    462.2    508.0    458.7     470.2     530.4     547.5
  PASS  slice latency u_slice2 off the budget               1.3 ps  (at most 5)  mean 202.7 ps against 204.0
  PASS  hold buffer share total                             8.9 %   (at most 10)  slow

and the budget file of run 24 (``make budget``)::

  slice_clock_latency_mean        204.0 ps
  slice_clock_latency_min         188.6 ps
  slice_clock_latency_max         216.5 ps
  clock_pin_slew                   32.0 ps
