Release 1.5 (runs 61 and 62)
============================

Release 1.4's flat timing derated the SRAMs by the cells' 5% instead of their 10%, and no mode timed
``scan_enable``. These runs build the block again with both mended and sign it off at both levels and flat.

The two misses
--------------

Flat timing (``scripts/flat_load.tcl``) read the top's constraints alone. They set 0.95 and 1.05 on every
cell and net and link no SRAM, and the 10% of the SRAMs was only in the slice's constraints. In the only
run that times the SRAM paths with each placement's own clock arrival, the clock-to-output arc of every
SRAM (218 ps in the kit's typical view) was therefore 10.9 ps too short late and 10.9 ps too long early.
The loader now sets the SRAMs' 0.90 and 1.10 after the top's constraints, and stops unless the
clock-to-output arc of each of the 80 SRAMs reads 1.10 late and 0.90 early against its delay in the
timing graph. Flat timing, the clock report and the budget load the design through it.

Both levels held ``scan_enable`` by case analysis, at 0 in ``func`` and at 1 in ``shift``, so no path from
it was timed at any level: not to the scan-enable pin of a scan flop, nor to the test enable of a clock
gate. The case analysis in ``shift`` is removed, so that its 2.5 ns input budget bounds the tree there;
``func`` still holds it at 0. The flow reads the constraints with ``scan_enable`` free and no setup from it,
as before. Flat timing in mode ``shift`` now counts the scan-enable and test-enable pins that no timed
path reaches and judges the setup and hold from ``scan_enable``.

``make flat-timing`` then loads the whole design in mode ``shift`` at SS with the SRAMs set back to 5% and
``scan_enable`` held at 1 (``tests/check_flat_timing_fails.sh``), and both checks must fail.

Run 61: release 1.5's build
---------------------------

The build ran on a clean checkout of commit 37058f3 with an empty build folder, the slice first
(``make finish-slice views-slice``, 2 h 11 min). Its later steps ran at commit c5b8985, whose changes
after 37058f3 are documents, the flat scripts and their tests, none of them a stage input. The steps of
``make signoff`` then ran from the slice's sign-off on, with the top's build first and, once it was built,
three branches side by side (the top's sign-off and scripts; the ECO's build, sign-off and scripts; the
simulations), because one after the other they would not have ended within the session. Each step is
the target that ``make signoff`` runs.

The rebuilt slice is not release 1.4's to the digit, although the flow reads the same functional
constraints: its wire is 252,125 um against 252,130 um and its setup +8.88 ps against +8.93 ps, while its
hold at FF (0.007746 ns against 0.00775 ns as recorded), cells (26,804) and power (32.12 mW) agree. The cause was not found: release 1.4's stages were not on this machine to compare with.

The slice's sign-off (``signoff run signoff/fdb_slice.toml --record``) gives SIGNOFF PASS with 28 checks.
It now times 33,384 endpoints (27,020 before): the 6,364 scan-enable pins, 79 of them clock gates' test
enables, are timed from ``scan_enable`` in mode ``shift``, and the one exception fewer is the case
analysis that ``shift`` no longer sets. Its slack from ``scan_enable`` (read from the sign-off's own
``sta.tsv``):

========= ======= ============================ =============================================
Mode      Corner  Setup from ``scan_enable``   Hold from ``scan_enable``
========= ======= ============================ =============================================
shift     SS      +5,799.5 ps                  +39.7 ps (``local_rst_n`` flop)
shift     FF      +6,461.8 ps                  +9.9 ps (``local_rst_n`` flop)
func      both    held at 0, no path           held at 0, no path
========= ======= ============================ =============================================

The slice's release run (``signoff run signoff/fdb_slice.toml --release``, 47 min at 3 jobs) passes with
29 checks.

The top (``signoff run signoff/fdb_top.toml --record``) and the ECO's top
(``signoff run signoff/fdb_top_eco.toml --record``) pass every timing check (slack, clocks, sdc,
constrained, exceptions) in both modes with ``scan_enable`` timed in ``shift``. Both read setup +4.1 ps at
SS and hold +7.2 ps at FF (release 1.4: +4.1 and +7.0 ps), 22,109 cells. At the top, ``scan_enable`` reaches
the top's own 4,491 scan-enable pins in ``shift``, 14 of them clock gates' test enables, and the eight
slices' ``scan_enable`` pins for hold (+584 ps at FF at the least). The slices' timing views are written
with the flow's constraints, which leave setup from ``scan_enable`` untimed, so they give that pin a hold
check (91.4 ps at SS) and no setup check: setup to the slices' scan flops is timed at the slice level and
flat, not at the top. Setup from ``scan_enable`` is +4,083.1 ps at SS and +5,358.9 ps at FF, hold +79.2 ps at SS
(``u_cfg_unit.cfg_out_data[19]``) and +33.1 ps at FF (``u_reset.first_stage``), the same on both tops.

``make metal-eco`` rewired the same spares into the same registers as release 1.4 (``spare_03_or`` with
``net2048`` for ``cfg_out_first``, ``spare_02_or`` with ``net1989`` for ``cfg_out_last``). The equivalence
of the rewired database against the patched RTL's synthesis passed before the route, the router left no
marker, the wiring check found 8 of 23,722 nets changed and none outside the eight whose pins changed, and
the window DRC found no new marker. The ECO's sign-off gives SIGNOFF PASS with 30 checks (frozen 16 of 16,
goals 9 of 9, DRC in 5,187 s beside the top's): 22,109 cells, 275.17 mW, setup +4.1 ps and hold +7.2 ps.

Flat timing before and after
----------------------------

Before is release 1.4's loader (commit 00571cb: the SRAMs at the cells' 5%, and ``scan_enable`` held at 1
in ``shift``), run by a probe outside the repository on run 61's ECO top; after is ``make flat-timing``'s
loader on the same top. The worst three paths launched by an SRAM, at each corner and mode:

====== ====== ============================================================================ ========= =========
Mode   Corner Worst path (each slice's copy of it: slices 7, 6 and 1 lead)                 Before    After
====== ====== ============================================================================ ========= =========
func   SS     setup, ``u_bank0.g_key_sram[3]`` ``rd_out[50]`` to ``u_bank0.result_dest[2]``  +131.1 ps +120.2 ps
func   SS     hold, ``u_bank0.g_key_sram[2]`` ``rd_out[8]`` to ``u_bank0.key_write_word[2][8]`` +113.9 ps +103.0 ps
func   FF     setup, ``u_bank0.g_key_sram[0]`` ``rd_out[59]`` to ``u_bank0.result_dest[10]`` +367.8 ps +356.9 ps
func   FF     hold, ``u_bank0.g_key_sram[2]`` ``rd_out[8]`` to ``u_bank0.key_write_word[2][8]`` +141.6 ps +130.7 ps
shift  SS     setup, as func at SS                                                         +9,190.1  +9,179.2
shift  SS     hold, as func at SS                                                          +113.9 ps +103.0 ps
shift  FF     setup, as func at FF                                                         +9,426.8  +9,415.9
shift  FF     hold, as func at FF                                                          +141.6 ps +130.7 ps
====== ====== ============================================================================ ========= =========

The 5 points of derate move each path by 10.9 ps, 5% of the macro's 218 ps, and no SRAM path comes near
a miss. The design's worst paths are not SRAM paths, so the flat figures stay as they were; no repair is
needed.

In mode ``shift`` flat timing now reaches all 55,403 scan-enable and test-enable pins of the block from
``scan_enable`` (none before). The worst setup from it is +3,426.5 ps at SS, to
``u_slice7/u_bank1.u_transit_queue.g_entry[3].entry_data[36]`` (the slice alone reads +5,799.5 ps to the
same register from its pin). The path reaches that register at 6,953.6 ps against the port's 3,033.1 ps:
3.9 ns at SS through two hold cells and a chain of over a hundred slew-repair buffers in series, since the
flow leaves setup from ``scan_enable`` untimed and repairs only its slew and hold. The worst hold from it
is +80.6 ps at SS, at the configuration unit's ``cfg_out_data[19]``. At FF the worst setup from it is
+4,983.9 ps and the worst hold +40.6 ps, at the top's reset synchroniser (``u_reset.first_stage``).

Flat timing on the ECO's top passes all four runs (``scripts/flat_timing.sh``, the first step of
``make eco-flat-timing``):

========= ====== ============ ============ ============================ ============================
Mode      Corner Setup WNS    Hold worst   Across the slice boundary    From ``scan_enable``
========= ====== ============ ============ ============================ ============================
func      SS     +4.1 ps      +29.2 ps     setup +46.5 ps, hold +34.2   held at 0
func      FF     +190.4 ps    +7.2 ps      setup +207.3 ps, hold +18.3  held at 0
shift     SS     +3,426.5 ps  +29.2 ps     hold +34.2 ps                setup +3,426.5 ps, hold +80.6
shift     FF     +4,983.9 ps  +7.2 ps      hold +18.3 ps                setup +4,983.9 ps, hold +40.6
========= ====== ============ ============ ============================ ============================

In ``shift`` the worst setup of the block is now the path from ``scan_enable``. Release 1.4's flat timing
read +29.3 ps of hold at SS, +7.0 ps at FF and +50.1 ps of setup across the slice boundary at SS. None
of these worst paths starts at an SRAM, and the slice differs from release 1.4's, as said above.

The rest of the build's steps on the ECO's top, run by ``make`` one target at a time:

================================== ==========================================================================
Step                               Release 1.5 (the ECO's top, run 61's slice)
================================== ==========================================================================
``make eco-flat-timing``           the four runs above pass; then the design loaded in ``shift`` at SS with
                                   the SRAMs at 5% and ``scan_enable`` held at 1 fails both checks: "160
                                   SRAM arcs lack the 10% derate" and 55,403 of 55,403 scan-enable pins
                                   untimed
``make eco-clock-report``          skew 87.6 ps (SS) and 55.9 ps (FF), insertion 555.1 ps (SS) and 386.4 ps
                                   (FF), hold cells 2.7%, slice latency 207.4 to 208.9 ps against 208.0
``make eco-figures`` and its       placed slice 53.42%, SLVT 6.48%, 6.97% and 6.53%, channels 9.89 um, flat
failing case                       drop 0.75% (VDD) and 0.94% (VSS); the failing case fails 6 of 6
``make eco-compare-gds``           M1 to M4 and V1 to V3 differ from the top before the ECO; every base
                                   layer is equal
``make check-window-drc-fail``     2 passed
``make eco-scan-shift``            36 chains pass on the ECO's netlist
``make eco-budget``,               pass
``make eco-hold-classes``,
``make eco-worst-paths``
``make eco-views``                 the hand-off views in ``build/views_eco``; every hand-off SDC reads back
                                   with nothing unmatched, and the shift SDC sets no case analysis
================================== ==========================================================================

The simulations passed beside them: ``make scan-shift`` (both levels and their failing netlists), ``make
reset-xsim``, ``make sram-count``, ``make sram-activity``, ``make eco-reset-xsim`` and ``make eco-lint``.
The same scripts on the top before the ECO (``make flat-timing`` and the rest of the list of ``make
signoff``) started after its sign-off and had not all ended when this record was written; release 1.5's
figures are those of the ECO's top above.

The integration notes were written from run 61 by ``make eco-integration-notes``. The layout picture was
drawn again from run 61's slice and ECO top.

Run 62: release run
-------------------

``signoff run signoff/fdb_slice.toml --release`` on run 61's slice passes with 29 checks (47 min at three
jobs). The release runs of the top and of the ECO's configuration were not run for 1.5: each takes one and
a half to two hours, and they would not have ended within the session.
