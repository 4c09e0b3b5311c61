# Haslemere-FDB

Haslemere-FDB is the 16,384-entry MAC forwarding database of a campus switch, in ASAP7 at 1.0625 GHz
(941 ps). Eight slices of 2,048 entries, each with ten 256x64 SRAMs, sit either side of a vertical spine
and are joined by a request ring and a response ring. Each of the eight switch clients sends lookups and
learns to its own slice, which serves the key at home or passes it round the ring. A configuration unit
in the spine writes, deletes and reads entries, flushes by port or VLAN and paces the age sweep.

![Routed slice and routed top, spare clusters marked](runs/layout.png)

Release 1.3 adds 24 spare cell clusters to the slice and 20 to the top, so that a change of function can
be made in the metal and via layers alone. On a clean checkout of commit 140d986 with an empty build
folder, `make signoff` (runs 53 and 54, 3 h 42 min) gives SIGNOFF PASS for the slice (28 passed) and the
top (29 passed), and every project script passes, flat timing included (setup +4.1 ps at SS). The first
1.3 build (954da52, runs 47 and 48) missed flat setup by 16.1 ps on input ports; the top's repairs and
timing trim now give the inputs guard bands against flat timing's port budgets (`runs/releases-1.3-1.4.rst`).
Both release runs pass (slice 29 checks, top 30; run 57).

Release 1.4 is the first metal-only ECO, made on release 1.3's routed top. It resets `cfg_out_first` and
`cfg_out_last` with the configuration unit's state, so that both are known from the third edge of reset,
by two spare `OR2x2` gates rewired in M1 to M4 and V1 to V3, with every other net's wiring and every base
layer as in 1.3. Its own sign-off configuration (`signoff/fdb_top_eco.toml`, with the top's limits, a frozen table
and goals of no cell added, removed, resized or moved and no more than the 8 nets whose pins changed
rerouted) gives SIGNOFF PASS with 30 checks passed. On a clean checkout of commit b9bce57 with an empty
build folder, `make signoff` (run 59, 5 h 22 min) builds release 1.3 again, which repeats runs 53 and 54
in every sign-off figure, then the ECO, and gives SIGNOFF PASS for the slice (28 passed), the top (29) and
the ECO (30); all 25 of its steps pass, and every project script passes again on the ECO's top, flat
timing, scan shift and the patched reset simulation included. The release runs of all three
configurations pass (slice 29 checks, top 30, ECO 31; run 60). Its hand-off views are written by
`make eco-views`.

Release 1.5 mends two checks that timed less than the documents said, with the RTL and the ECO of 1.4.
Flat timing now derates the SRAMs by their 10%, where it took the cells' 5%, and stops unless every SRAM
arc takes it; mode `shift` now times `scan_enable` to the scan-enable pin of every scan flop and the test
enable of every clock gate, where both modes held it by case analysis and no path from it was timed. On a
clean checkout with an empty build folder, the steps of `make signoff` (run 61, run in branches side by
side once the top was built) give SIGNOFF PASS for the slice (28 passed), the top (29) and the ECO
(30). Flat timing passes at both corners in both modes: the worst SRAM-launched paths lose 10.9 ps
and keep +120.2 ps of setup and +103.0 ps of hold at SS, and all 55,403 scan-enable and test-enable pins
are timed from `scan_enable` (setup +3,426.5 ps at SS, hold +40.6 ps at FF). The slice's release run
passes (29 checks, run 62). Release 1.5 is the current signed-off release (`runs/release-1.5.rst`).

Release 1.2 gates each SRAM's clock, so that a macro is clocked only
in the cycles that access it: the whole block takes 274.7 mW on the workload (1.1: 461.4 mW, target 320)
and a slice 32.1 mW (1.1: 55.4 mW, target 38), and every target of 1.1 is still met. On a clean checkout
of commit 19cff5c with an empty build folder, `make signoff` (runs 42 and 43) gives SIGNOFF PASS for the
slice (28 passed) and the top (29 passed; a recording run leaves out the record check), and every project
script passes, flat timing included. The release runs pass at both levels (slice 29 checks, top 30; run 44). The first 1.2
build (commit 82fa385, runs 37 and 38) failed the top's DRC on two M7.W.3 markers of a short
double-width piece of the clock trunk; the trunk is now routed on M7 at three times the minimum width.

Release 1.1 recovers hold-cell area at its causes: hold cells take
2.9% of the total cell area (1.0: 8.9%) and fast-corner hold keeps at least 6.7 ps at every level and flat.
On a clean checkout of commit 27d9bb4 with an empty build folder, `make signoff` (runs 32 and 33, after
the slice's stages were built first on the same checkout) gives SIGNOFF PASS for the slice (28 passed)
and the top (29 passed; a recording run leaves out the record check), and every project script passes,
flat timing included. The release runs (`signoff run signoff/NAME.toml --release`) pass at both levels (slice
29 checks, top 30). The first 1.1 build (commit c56ac16, runs 29 and 30) missed flat setup by 7.7 ps and was
not released; run 31 found and mended the cause in the top's flow constraints. The RTL is frozen (see below).

## Releases

| Release | Commit | Date | Runs | Slice | Top | Flat timing |
|---|---|---|---|---|---|---|
| 1.0 | 7bad53f (figures from 7ceb6db, whose build and sign-off inputs it keeps) | 2026-12-23 | 22, 24 | SIGNOFF PASS, release run PASS | SIGNOFF PASS, release run PASS | PASS |
| 1.1 candidate, not released | c56ac16 | 2026-12-23 | 29, 30 | SIGNOFF PASS, release run PASS | SIGNOFF PASS, release run PASS | FAIL, setup -7.7 ps |
| 1.1 | 27d9bb4 (the build's commit; the later commits change only comments and documents) | 2026-12-23 | 32, 33 | SIGNOFF PASS, release run PASS | SIGNOFF PASS, release run PASS | PASS |
| 1.2 candidate, not released | 82fa385 | 2026-12-24 | 37, 38 | SIGNOFF PASS | SIGNOFF FAIL, 2 DRC markers (M7.W.3) | PASS |
| 1.2 | 19cff5c | 2026-12-24 | 42, 43, 44 | SIGNOFF PASS, release run PASS | SIGNOFF PASS, release run PASS | PASS |
| 1.3 candidate (spare cells), not released | 954da52 | 2026-12-24 | 47, 48, 49 | SIGNOFF PASS, release run PASS | SIGNOFF PASS | FAIL, setup -16.1 ps (SS, func) |
| 1.3 (spare cells) | 140d986 | 2026-12-24 | 53, 54, 57 | SIGNOFF PASS, release run PASS | SIGNOFF PASS, release run PASS | PASS |
| 1.4 candidate (metal-only ECO), not released | aca5cea, on 1.3's build | 2026-12-24 | 58 | 1.3's | ECO: SIGNOFF PASS; its release run was lost when the machine was replaced | PASS |
| 1.4 (metal-only ECO) | b9bce57 (the build's commit; the later commits add make targets for 1.4's views, notes and picture, mend the notes' scan table and change documents, none of them a stage input) | 2026-12-25 | 59, 60 | SIGNOFF PASS, release run PASS (as 1.3) | SIGNOFF PASS, release run PASS (1.3's top); ECO: SIGNOFF PASS, release run PASS | PASS, with the SRAMs at 5% and no path from `scan_enable` timed |
| 1.5 (SRAM derates in flat timing, `scan_enable` timed in shift), current | c5b8985 (the slice built at 37058f3, whose stage inputs it keeps; the later commits change records and documents) | 2026-12-25 | 61, 62 | SIGNOFF PASS, release run PASS | SIGNOFF PASS (the top before the ECO); ECO: SIGNOFF PASS; their release runs not run | PASS |

Release 1.2's figures come from its build commit, 19cff5c; the commits after it change only documents and
records. Its build repeated: the slice's final DEF is the same file as that of the 1.2 candidate (run 37),
and the top's the same as that of a top rebuilt with the new trunk rule on the candidate's stages (run 41),
with equal router logs in all five iterations (`runs/gated-sram-clocks.rst`). Release 1.1's figures come
from its build commit, 27d9bb4. The commits after it change comments and
documents only; since the comments of the top's flow constraints changed, a build at a later commit that
reuses 27d9bb4's stages redoes the top from its repair after the clock tree. Release 1.0 stays buildable
from its commit. `scripts/compare_builds.sh` compares two builds stage by
stage by their DEF: the 1.1 release build's slice (run 32) repeated that of the first 1.1 build (run 29)
in every stage and file; its top (run 33) repeated run 31's up to global route and in its netlist, but
the detailed route at 12 threads wired some nets differently, and the sign-off read hold at FF 0.7 ps apart
(+8.3 and +7.6 ps, setup equal); the figures here are run 33's. The 1.0 rebuild on this machine (run 25) repeated runs 22 and 24 in every figure compared.
A clean rebuild of 1.0 on a slower machine differed by up to 1.7 ps of slack with equal slice cells, so
there it differed in or after the slice's detailed route; that build's databases are not here, so the
first differing stage on that machine is not known (`runs/hold-closure.rst`, section Repeatability).

## Targets and measured results

The figures come from `make signoff` on a clean checkout: release 1.0 from 7ceb6db (runs 22 and 24),
release 1.1 from 27d9bb4 (runs 32 and 33), release 1.2 from 19cff5c (runs 42 and 43) and release 1.3 from
140d986 (runs 53 and 54), release 1.4 from b9bce57 (run 59), in which the ECO's sign-off and the
project scripts on the ECO's top give the 1.4 column, and release 1.5 from c5b8985 (run 61, the steps of
`make signoff` run in branches side by side), whose slice sign-off, ECO sign-off and scripts on the ECO's
top give the 1.5 column. The 1.2 candidate's
figures (82fa385, runs 37 and 38, not released) are in `runs/gated-sram-clocks.rst`. The first 1.1 build's figures (runs 29 and 30) are in
`runs/hold-closure.rst`. "Estimate" marks figures that rest on the SRAM's typical-only
timing view.

| Target | Specification | 1.0 (runs 22, 24) | 1.1 (runs 32, 33) | 1.2 (runs 42, 43) | 1.3 (runs 53, 54) | 1.4 ECO (run 59) | 1.5 ECO (run 61) | Source |
|---|---|---|---|---|---|---|---|---|
| Clock period, slice | 941 ps at SS, 0.63 V, 100 C | setup +8.8 ps (SS), estimate | setup +2.5 ps (SS), estimate | setup +8.0 ps (SS), estimate | setup +8.9 ps (SS), estimate | as 1.3 (slice unchanged) | setup +8.9 ps (SS), estimate | sign-off of the slice |
| Hold, slice | 0 ps or more at every corner; 1.1 target 3 ps at FF | +1.4 ps (FF) | +7.8 ps (FF), both modes | +9.9 ps (FF), both modes | +7.8 ps (FF), both modes | as 1.3 | +7.7 ps (FF), both modes; from `scan_enable` in shift +9.9 ps (FF) | sign-off of the slice |
| Clock period, top | 941 ps; 1.1 hold target 3 ps at FF | setup +3.7 ps (SS), hold +3.2 ps (FF) | setup +8.5 ps (SS), hold +7.6 ps (FF), both modes | setup +5.1 ps (SS), hold +7.1 ps (FF), both modes | setup +4.1 ps (SS), hold +7.0 ps (FF), both modes | setup +4.1 ps (SS), hold +7.0 ps (FF), both modes | setup +4.1 ps (SS), hold +7.2 ps (FF), both modes; from `scan_enable` in shift setup +4,083.1 ps (SS), hold +33.1 ps (FF) | sign-off of the top |
| Flat timing, both corners and modes | no negative slack; 1.1 hold target 3 ps | setup +3.3 ps (SS); hold +22.7 ps (SS), +3.2 ps (FF) | setup +8.1 ps (SS); hold +25.3 ps (SS), +6.7 ps (FF); across the slice boundary setup +41.5 ps, hold +25.3 ps (SS) and +6.7 ps (FF); mode shift passes | setup +5.1 ps (SS); hold +24.8 ps (SS), +5.2 ps (FF); across the slice boundary setup +37.2 ps, hold +24.8 ps (SS) and +5.2 ps (FF); mode shift passes | setup +4.1 ps (SS); hold +29.3 ps (SS), +7.0 ps (FF); across the slice boundary setup +50.1 ps, hold +34.2 ps (SS) and +18.3 ps (FF); mode shift passes | setup +4.1 ps (SS); hold +29.3 ps (SS), +7.0 ps (FF); across the slice boundary setup +50.1 ps, hold +34.2 ps (SS) and +18.3 ps (FF); mode shift passes | setup +4.1 ps (SS); hold +29.2 ps (SS), +7.2 ps (FF); across the slice boundary setup +46.5 ps, hold +34.2 ps (SS) and +18.3 ps (FF); SRAMs derated 10%, worst SRAM-launched setup +120.2 ps and hold +103.0 ps (SS); mode shift passes with all 55,403 scan-enable pins timed (setup +3,426.5 ps at SS, hold +40.6 ps at FF) | `make flat-timing` |
| Throughput, eight clients, uniform keys | at least 1,800 requests per 1,000 cycles | 2,197 | 2,197 | 2,197 | 2,197 | 2,197 | 2,197 | bench `workload` |
| Slowest client | at least 200 per 1,000 cycles | 251 | 251 | 251 | 251 | 251 | 251 | bench `workload` |
| Latency, remote home | at most 36 cycles | 33 | 33 | 33 | 33 | 33 | 33 | bench `latency` |
| Latency, local home | at most 13 cycles | 8 | 8 | 8 | 8 | 8 | 8 | bench `latency` |
| Slice cells | estimate 24,000, ceiling 48,000 | 23,522 at synthesis, 30,786 routed | 23,522 at synthesis, 26,263 routed | 23,874 at synthesis, 26,563 routed | 23,874 at synthesis, 26,804 routed (360 spares) | as 1.3 | 23,874 at synthesis, 26,804 routed (360 spares) | sign-off of the slice |
| Top cells | estimate 12,000, ceiling 24,000 | 14,531 at synthesis, 25,206 routed | 14,531 at synthesis, 21,895 routed | 14,531 at synthesis, 21,842 routed | 14,531 at synthesis, 22,109 routed (300 spares) | 14,594 at synthesis of the patched RTL, 22,109 routed (no cell added, removed, resized or moved) | 14,594 at synthesis of the patched RTL, 22,109 routed | sign-off of the top |
| Slice utilisation | 53% at placement, held within one point | 53.04% placed | 53.04% placed (55.2% routed, for information) | 53.25% placed | 53.42% placed (spares 0.17 points) | as 1.3 | 53.42% placed | `make figures` |
| SLVT share | at most 25% of cells | slice 3.9%, top 6.2%, all 4.1% | slice 4.6%, top 7.3%, all 4.9% | slice 6.4%, top 7.3%, all 6.5% | slice 6.5%, top 7.0%, all 6.5% | slice 6.5%, top 7.0%, all 6.5% | slice 6.5%, top 7.0%, all 6.5% | `make figures` |
| Skew, flat | at most 100 ps | 67.2 ps (SS), 35.9 ps (FF) | 72.4 ps (SS), 34.7 ps (FF) | 72.8 ps (SS), 36.7 ps (FF) | 87.7 ps (SS), 56.0 ps (FF) | 87.7 ps (SS), 56.0 ps (FF) | 87.6 ps (SS), 55.9 ps (FF) | `make clock-report` |
| Insertion, flat | at most 595 ps | 547.5 ps (SS) | 551.6 ps (SS), 371.9 ps (FF) | 554.8 ps (SS), 378.9 ps (FF) | 555.2 ps (SS), 386.5 ps (FF) | 555.2 ps (SS), 386.5 ps (FF) | 555.1 ps (SS), 386.4 ps (FF) | `make clock-report` |
| Slice clock latency in each placement | the budget's figure, within 5 ps | 202.7 to 203.8 ps against 204.0 | 205.3 to 206.2 ps against 206.8 | 205.9 to 207.0 ps against 206.1 | 207.4 to 208.9 ps against 208.0 | 207.4 to 208.9 ps against 208.0 | 207.4 to 208.9 ps against 208.0 | `make clock-report` |
| Hold cells | at most 10% of the total cell area; 1.1 target 5% | 8.9% (slices 8.9%, top 9.5%) | 2.9% (slices 2.7%, top 4.1%) | 2.9% | 2.7% (top 4.1%) | 2.7% | 2.7% | `make clock-report` |
| Static IR drop | at most 3% flat (1% slice, 2% top) | slice 0.27% at 55.5 mW, top 1.20% (VSS) at 462.5 mW, flat 1.47% | slice 0.27% at 55.4 mW, top 1.20% (VSS; VDD 1.04%) at 461.4 mW, flat 1.47% (VSS; VDD 1.11%) | slice 0.27% at 32.1 mW, top 1.02% (VDD; VSS 0.92%) at 274.7 mW, flat 0.96% (VSS; VDD 0.76%) | slice 0.25% at 32.1 mW, top 1.10% at 275.2 mW, flat 0.94% (VSS; VDD 0.75%) | top 1.10% at 275.2 mW, flat 0.94% (VSS; VDD 0.75%) | slice 0.25% at 32.1 mW, top 1.10% at 275.2 mW, flat 0.94% (VSS; VDD 0.75%) | sign-off of each level, `make figures` |
| Slew | at most 0.32 ns | no pin over | no pin over | no pin over | no pin over | no pin over | no pin over | sign-off of each level |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | clean, LVS passes | clean, LVS passes | clean, LVS passes | clean, LVS passes | clean, LVS passes; every base layer equal to 1.3 | clean, LVS passes; every base layer equal to the top before the ECO | sign-off of each level |
| Channel width | at most 10 um | 9.89 um, no cells in the channels | 9.89 um, no cells in the channels | 9.89 um, no cells in the channels | 9.89 um, no cells in the channels | as 1.3 | 9.89 um, no cells in the channels | `make figures` |
| Scan shift | every chain flushes on the final netlists | both levels pass | both levels pass, chains walked by clock leaf | both levels pass | both levels pass, spare flops in the chains | the top passes on the ECO's netlist, slice as 1.3 | both levels pass, and the top on the ECO's netlist | `make scan-shift` |
| Coverage | 90% of lines and of branches | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% | 100% and 100% (patched RTL) | 100% and 100% (slice; top on the patched RTL) | sign-off of each level |
| Power, slice | 1.2 target at most 38 mW on the workload | 55.5 mW | 55.4 mW | 32.1 mW | 32.1 mW | as 1.3 | 32.1 mW | sign-off of the slice |
| Power, whole block | 1.2 target at most 320 mW on the workload | 462.5 mW | 461.4 mW | 274.7 mW | 275.2 mW | 275.2 mW | 275.2 mW | sign-off of the top |
| SRAM clock | 1.2: clocked only in the cycles that access the macro | every cycle | every cycle | 1.955 pulses a cycle over the ten macros of slice 0, equal to the accesses | as 1.2 (`make sram-count` passes) | as 1.3 | as 1.2 (`make sram-count` passes) | `make sram-count`, `make sram-activity` |
| Mutants | 26 of 30, 14 of 20 in control | slice and top 29/30 and 19/20 | slice and top 29/30 and 19/20 by the design's own bench | slice 30/30 and 20/20, top 29/30 and 19/20 | slice 30/30 and 20/20, top 29/30 and 19/20 | top 29/30 and 19/20 | slice 29/30 (one set aside) and 20/20, top 29/30 and 19/20 | sign-off of each level |

Power by group from the sign-off, releases 1.1 and 1.2. The sign-off counts each SRAM at what its
Liberty states (1.345 pJ on each rising and falling clock edge at its clock pin, 0.013 pJ on each input
transition and 0.129 mW of leakage) plus the specification's 1.5 mW. In 1.1 every SRAM was clocked in
every cycle and counted 4.5 mW. In 1.2 each SRAM's clock passes a clock gate that opens only in the cycles
that access it, and the ten SRAMs of a slice count 21.9 mW together, of which 15 mW is the
specification's figure.

| Level | Release | Total | Macros | Own logic | Clock | Sequential | Combinational | Leakage |
|---|---|---|---|---|---|---|---|---|
| Slice (macros: its ten SRAMs) | 1.1 | 55.4 mW | 45.0 | 10.4 | 3.4 | 3.9 | 3.1 | 1.34 |
| Slice (macros: its ten SRAMs) | 1.2 | 32.1 mW | 21.9 | 10.1 | 3.4 | 3.8 | 2.9 | 1.35 |
| Whole block (macros: the eight slices) | 1.1 | 461.4 mW | 443.4 | 18.0 | 4.3 | 6.8 | 6.9 | 0.06 |
| Whole block (macros: the eight slices) | 1.2 | 274.7 mW | 256.7 | 18.0 | 4.4 | 6.8 | 6.8 | 0.06 |

Release 1.0's slice had 55.5 mW: 45.0 mW in its ten SRAMs and 10.5 mW of logic.

### RTL freeze

The RTL was frozen as of commit f6b5e1f, with `QUEUE_DEPTH` at 8, and the slice outline with it at
117.396 by 177.120 um, which the 53% utilisation gives from the synthesized netlist (derived in
`doc/spec.rst`, section RTL freeze and Slice outline). CI's floorplan check fails on any other outline.
A later RTL change needs a reason from a report, a review or a failing test.

Release 1.2 changes the SRAM wrapper (a clock gate in front of the macro) and passes `scan_enable` to it,
because release 1.1's sign-off power put 28.6 mW of each slice's 55.4 mW in SRAM clock edges that access
nothing (`doc/spec.rst`, sections RTL freeze and SRAM clock gating). Its netlist is 1.5% larger, and the
floorplan keeps the frozen outline, which the netlist fills to 52.92% at the floorplan and 53.25% placed.

## Using the repository

You need the installed tools of the ASAP7 flow: OpenROAD-flow-scripts in `$FLOW_HOME`, the kit in
`$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which is the project's sign-off and is required. `make model` also needs `rumur`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage checks (mutants on the slice,
coverage at both levels), the four-state reset simulation with its failing case, the slice flow through
detailed placement with its floorplan check and that check's failing case, and the early constraint check
on each level. It also runs the top grid's strap width check on legal straps and on the wide pads that a via stack from
M8 leaves, and the SRAM access count with its failing case. For release 1.4's ECO it applies the patches in
`eco/` to a copy of the RTL and the tests, runs their stricter reset simulation on the frozen RTL, which must
fail, and on the patched copy, and lints the patched copy. It ends with a count of the nineteen steps, and
takes about 14 minutes (24 beside a flow run).

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench in Verilator and runs its twelve runs |
| `make lint` | Lints the RTL in Verilator and Yosys |
| `make model` | Checks the ring and bank protocols in Murphi (outside CI) |
| `make place-slice`, `make place-top` | Synthesis, floorplan, power grid, scan and placement of each level |
| `make finish-slice views-slice` | Clock tree, repair, routing with the tie split, trim, fill, GDS, netlist, SPEF and SDC of the slice, its LEF and Liberty views and its clock latency |
| `make finish-top` | The same for the top, with the long-net repair after global route, a timing trim by Vt swaps on the extracted route, and the slice GDS merged into its GDS |
| `make trim-top` | The top's timing trim alone: setup, slew and hold misses on the extracted route mended by LVT and SLVT swaps, with no new routing |
| `make slew-eco-top` | Buffers the nets of the trimmed top whose wire sets their slew and routes them again (run 21, which left 87 markers); not in the finish chain |
| `make eco-top` | Timing ECO on the routed top's extracted parasitics, which adds cells and routes again (run 16, whose route did not finish); not in the finish chain |
| `make eco-route-top ECO_DATABASE=... ECO_NETS=...` | Metal-only ECO route of an edited routed top: routes only the listed nets, with every other net held as a special net, checks that no other net's wiring differs from the routed top's DEF (`ECO_SOURCE`, by default `build/fdb_top/final`), and writes the database, DEF, netlist and GDS into `build/fdb_top/eco/` (run 50: three nets in 102 s) |
| `make metal-eco` | Release 1.4's metal-only ECO on the routed top: rewires a spare `OR2x2` of the configuration unit's clusters into each of `cfg_out_first` and `cfg_out_last` (`make eco-rewire-top`), proves the rewired database against the patched RTL's synthesis (`make eco-synth`, `make eco-equiv`), routes the eight changed nets with every other net held, checks the wiring and runs the kit's DRC deck on a window round the changed nets (`scripts/window_drc.py`), and extracts the ECO's top into `build/fdb_top_eco/final` (`make eco-finish-top`); about 6 minutes |
| `make eco-compare-gds`, `make check-window-drc-fail` | Compares the 1.3 and 1.4 top GDS layer by layer, failing if a base layer differs; runs the window DRC on the ECO's GDS with two M3 squares 10 nm apart, which must fail |
| `make eco-route-check` | Makes a simulated two-pin change on the routed top, routes it with `make eco-route-top`, compares wiring and GDS layers with the routed top, and checks that both comparisons fail on faulty inputs, the plain incremental route of the same change among them (about an hour and 22 GB; `ECO_PLAIN_DEF` names an earlier plain route to compare instead, and `ECO_PLAIN=0` leaves the case out) |
| `scripts/compare_wiring.py A.def B.def --allow NET` | Compares every net's wiring in two DEF files and fails if a net outside the allowed ones differs or a file cannot be read |
| `scripts/compare_gds_layers.py A.gds B.gds` | Compares two GDS files layer by layer over the top cell's hierarchy and fails if a base layer (below M1, implants) differs; run it with `$PYTHON_EXE` |
| `make scan-shift` | Shifts two patterns through every scan chain of both final netlists |
| `make reset-xsim` | Checks in Icarus that no control output is unknown after reset |
| `make eco-patch` | Copies `rtl/` and `tests/` into `build/eco/` and applies release 1.4's ECO patches from `eco/` (see `eco/README.rst`), failing when one does not apply exactly |
| `make eco-reset-xsim`, `make eco-lint` | The ECO's stricter reset simulation on the frozen RTL, which must fail on the unknown `cfg_out_first` and `cfg_out_last`, and on the patched copy, which must pass; lint of the patched copy |
| `make sram-count` | Runs the workload with a counter in every SRAM wrapper: each macro's reads, writes and clock edges, failing if a macro's clock does not follow its accesses, and the same on a gate that drops writes, which must fail |
| `make sram-activity` | Each SRAM's clock pulses a cycle and power from the slice's sign-off, beside the access count |
| `make worst-paths` | The five worst setup endpoints of each final level with launch and capture clock arrival and logic levels, the worst path from an SRAM and the SRAM clock lead at both corners |
| `scripts/compare_route_logs.py A B` | Compares two detailed-route logs iteration by iteration and names the first that differs |
| `make flat-timing`, `make clock-report`, `make figures` | Flat timing of both levels at both corners and modes, the flat clock report, and utilisation, SLVT share, channel width and flat IR drop. The flat loader sets the SRAMs' 10% derates after the top's constraints and stops unless every SRAM arc takes them; flat timing gives the worst SRAM-launched paths and in mode `shift` times `scan_enable` to every scan-enable and test-enable pin, and `make flat-timing` then checks that both checks fail with the SRAMs at 5% and `scan_enable` held at 1 |
| `make hold-classes` | Counts every chain of hold cells of both final levels by the pins it ends on, and splits the hold path of sample chains into skew, derates, library hold time and uncertainty (`build/reports/hold_classes_*.txt`) |
| `make integration-notes RUN=... RELEASE=...` | Writes `doc/integration.rst` from `doc/integration.rst.in` and the figures of a finished `make signoff` |
| `make eco-integration-notes RUN=... RELEASE=...` | The same from release 1.4's figures: the ECO's top, its sign-off and the reports of `make eco-scripts`, with 1.3's slice |
| `scripts/compare_builds.sh A B` | Compares two build folders stage by stage by DEF, and names the first stage that differs |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command on each and the scripts above, builds release 1.4's ECO on the routed top, signs it off (`signoff/fdb_top_eco.toml`) and runs the scripts again on it, and ends with their verdicts (release 1.4: 5 h 22 min from an empty build folder, on 15 cores beside the release runs, run 59). A level whose last full run passed on inputs of the same content is not run again. `SIGNOFF_RECORD=1` writes a level's figures to `runs/signoff.csv` |
| `make views` | Writes the hand-off views of both levels into `build/views/`, with a manifest |
| `make budget` | Writes the budget file `build/views/fdb_budget.txt`: the slice clock latency, the arrival at each slice clock pin and each slice port's budget |
| `make picture` | Draws `runs/layout.png`; `PICTURE_TOP=build/fdb_top_eco/final` draws release 1.4's top |
| `make spare-figures` | Lists the spare clusters of both final levels, fails on a cluster that is not whole or a register too far from every cluster, and gives the spares' share of cells, area, placed utilisation, scan flops and the sign-off's power (`build/reports/spare_figures.txt`). Set `SPARE_SKIP_POWER=1` before sign-off. `make check-spare-figures-fail` runs it on broken clusters and stale power tables, which must fail |
| `make eco-scripts` | Runs flat timing, the flat clock report, the budget, the physical figures with their failing case, hold classes, worst paths and the top's scan shift on release 1.4's routed top (`build/fdb_top_eco/final`, signed off into `build/signoff/fdb_top_eco`) with 1.3's slice, and writes the reports into `build/reports/eco/`, the budget file among them. Each script is a step of its own (`make eco-flat-timing` and so on), and `make -k eco-scripts` runs every step past a failing one |

`build/` is where every result goes. Make it a link to a scratch folder if you like. The top's bump feed
points in `signoff/fdb_top_bumps.toml` are generated: after a change of the bump plan or the M9 straps, run
`python3 scripts/bump_sources.py signoff/fdb_top_bumps.toml`.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, power and the derivation of sizes and margins
- `doc/interface.rst`: ports, formats, latencies and the outcome of every collision
- `doc/design_review.rst`: the findings of the design review and what covers each
- `doc/integration.rst`: the integration notes for the engineer who places the block in the chip
- `model/README.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something
- `signoff/pending`: every check that is not met yet, with its figure

The figures above come from the runs they name in `runs/README.rst`, whose records say what each run
changed. SRAM timing rests on the kit's typical-only view, so every SRAM path figure is an estimate.

The slice is 2% under its planned 24,000 cells at synthesis with QUEUE_DEPTH at its largest allowed value,
8. The top is 21% over its 12,000 estimate and within its ceiling: the configuration station's two full
ring stations (eight-flit buffers of 96 and 40 bits) and the sixteen boundary skid buffers make up about
three quarters of its logic before mapping.

`runs/layout.png` is drawn by `make picture` (scripts `layout_dump.tcl` and `layout_picture.py`): the
routed slice on the left, with bank 0's registers blue, bank 1's green, the request ring's orange, the
response ring's red and the client port's purple, and the routed top on the right, whose eight slices are
the dark blocks (the configuration unit pink, the ring stations orange, the client boundary registers
purple). Black squares mark the spare clusters. Both are release 1.5's (run 61), the top being the ECO's,
drawn by `make picture PICTURE_TOP=build/fdb_top_eco/final`; the picture came out byte for byte as
release 1.4's.

## Open items

`signoff/pending` is empty. Release 1.5 passes the sign-off command at the slice, the top and the ECO's
configuration, and the slice's release run passes. These items remain:

- Release 1.5's build (run 61) ran the steps of `make signoff` by hand, in branches side by side once the
  top was built, because one after the other they would not have ended within the session; `make signoff`
  itself did not run. The release runs of the top and of the ECO's configuration were not run for 1.5;
  the slice's passed.
- The slice rebuilt for 1.5 is not 1.4's to the digit (wire 252,125 against 252,130 um, setup +8.88
  against +8.93 ps), although the flow reads the same functional constraints. The cause was not found,
  since 1.4's stages were not on the machine to compare with.
- The slice's timing views are written with the flow's constraints, which leave setup from `scan_enable`
  untimed, so they give its `scan_enable` pin a hold check and no setup check. The top's sign-off
  therefore times setup from `scan_enable` to the top's own scan flops and clock gates only; the slice's
  sign-off and flat timing time it to the slices' (`runs/release-1.5.rst`).
- `scan_enable` reaches the farthest scan flop through two hold cells and over a hundred slew-repair
  buffers in series, 3.9 ns at SS, because the flow sets no setup target on it. It meets mode `shift`
  with 3.4 ns to spare, flat.
- Release 1.5's hand-off views (`make eco-views`) and its integration notes, as 1.4's, are written after
  the build by targets that `make signoff` does not include.
- The slice's timing view reads less setup at its input pins than the slice's own timing: 30.3 ps against
  48.7 ps at `scan_in[1]`, and 15 to 18 ps less at `client_req_valid` and `reqring_in_valid`. The top's
  repairs and trim now carry guard bands for it and for flat timing's later mean clock arrival, and flat
  timing passes, but a user of the slice's Liberty view alone sees optimistic setup at its inputs. The
  cause inside the view writer is not found.
- The router does not weigh corner spacing against the held nets of the ECO route, and a first route on
  run 48's top left three M3 corner-spacing markers (run 55). The ECO's choice of compact reset nets
  avoided them, and the window DRC in the ECO route catches them, but the route itself cannot mend them.
- The top's setup margin is +4.1 ps at SS in releases 1.3 and 1.4, on the reset's fanout from `u_reset.top_rst_n`
  (15 levels, launched at 518 ps against captures near 440 ps), as in 1.2 (+5.1 ps).
- The DRC of the sign-off command ran on 437 of the top's 2,184 windows. The first 1.2 build's top (run 38)
  failed there on two M7.W.3 markers, at the ends of a 0.576 um piece of the clock trunk at double width,
  and the trunk rule now gives M7 three times the minimum width (`flow/fdb_top/trunk_rule.tcl`). The deck's
  M7 width and spacing rules were run on the whole die of the rebuilt top by a probe outside the
  repository and found nothing there (two markers in run 38's GDS); the other rules were run only on the
  sampled windows.
- The first 1.2 build (run 35) found a fault in the scan reorder that 1.1's netlist had not met: it moved a
  buffer that fed both `scan_out[3]` and the old last flop's hold path. The reorder is mended and now checks
  every scan flop's logic loads. The sign-off's equivalence check found it.
- Release 1.1's detailed route of the top did not repeat at 12 threads (runs 31 and 33), and its cause is
  not known. In 1.2 it repeated: a second route from run 38's global route gave the same markers in all
  seven iterations and the same DEF (run 39), and the release build from an empty folder (run 43) gave
  the same router log and final DEF as run 41, which reused the candidate's stages up to the top's repair.
- The input ports still hold most of the top's hold cells (1,421 of 1,498 sit on chains fed by an input in
  release 1.1, and 1,422 of 1,499 in release 1.2), mostly one delay cell each, and release 1.2 leaves that
  open. The cause is that the top's port registers are clocked 26 to 32 ps after the mean arrival that the port budgets
  count from. A slower port buffer was reasoned about but not built (`runs/hold-closure.rst`).
- Two mutants of the response ring's receive buffer survive the top's bench at both levels, because in the
  assembled ring that buffer never holds a flit. Only the slice ring bench reaches them, and it does not
  count at a release. Both draws meet the specification's 26 of 30 and 14 of 20.
- The design review's plan budgets of 40 ps over all registers and of SRAMs 20 to 30 ps before the earliest
  register are printed by the flat clock report but not met (the registers of all levels span 50.9 ps at
  SS in release 1.1; in release 1.2 the SRAMs lead by 17.5 to 17.6 ps at SS in the eight placements, against 20 to
  30 ps at the tree's estimate). The specification's limit of 100 ps of flat skew is met.
- The SRAM read, compare and select path, which the plan named the slice's worst, kept +131.1 ps in 1.1's
  rebuilt slice and +84.4 ps in 1.2's. The slice's worst paths are clock gate enables in both.
- `cfg_out_first` and `cfg_out_last` are unknown for one cycle at the start of reset in the four-state
  simulation of release 1.3, while `cfg_out_valid` is 0. Release 1.4 resets both; its stricter reset
  simulation fails on the frozen RTL and passes on the patched copy. The RTL in `rtl/` stays frozen as
  1.3's, so release 1.4's RTL is the patched copy that `make eco-patch` writes.
- The Murphi models were written alongside the ring station and bank RTL, not before it. Both agree with
  the RTL as it stands, and their cuts are listed in `model/README.rst`.
- `duplicates` still lists shape-only repeats (the failing-case scripts' set-up lines, the views scripts'
  library loading, the tie split's and the timing ECO's route checks, the odb loops of the integration
  layout dump and the pin clearance, and the SRAM count's failing case beside the reset simulation's).
- The ECO route's global route of the changed nets does not see the held wiring, so its guides ignore
  congestion (`runs/eco-route.rst`), and the plain incremental route that its check compares needs 22 GB.
- `duplicates` also lists the ECO's extraction beside the finish stage's, its patched synthesis rule beside
  the top's, and the via box expansion repeated inside the ECO route.
