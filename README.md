# Haslemere-FDB

Haslemere-FDB is the 16,384-entry MAC forwarding database of a campus switch, in ASAP7 at 1.0625 GHz
(941 ps). Eight slices of 2,048 entries, each with ten 256x64 SRAMs, sit either side of a vertical spine
and are joined by a request ring and a response ring. Each of the eight switch clients sends lookups and
learns to its own slice, which serves the key at home or passes it round the ring. A configuration unit
in the spine writes, deletes and reads entries, flushes by port or VLAN and paces the age sweep.

![Routed slice and routed top](runs/layout.png)

Release 1.0 (tag `v1.0`) is the commit that carries this README. Its figures come from commit 7ceb6db,
whose build and sign-off inputs it keeps unchanged. The block is signed off: on a clean checkout of
7ceb6db `make signoff`
gives SIGNOFF PASS for the slice (run 22, 28 passed) and for the top (run 24, 29 passed), and every
project script passes (scan shift, four-state reset simulation, flat timing, the flat clock report, the
physical figures with the flat drop, the hand-off views and the budget file). The release runs
(`signoff run signoff/NAME.toml --release`) give SIGNOFF PASS at both levels: the top's on 7ceb6db (30
passed) and the slice's on e3b332f (29 passed), which differs from 7ceb6db only in the top's rows of
`signoff/pending`. `signoff/pending` is empty. The RTL is frozen
(see below).

## Targets and measured results

The figures come from `make signoff` on a clean checkout of commit 7ceb6db (runs 22 and 24): the
sign-off command on each routed level and the project's scripts on their output. "Estimate" marks figures
that rest on the SRAM's typical-only timing view.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Clock period, slice | 941 ps at SS, 0.63 V, 100 C | setup +8.8 ps (SS), estimate | sign-off of the slice |
| Hold, slice | 0 ps or more at every corner | +1.4 ps (FF) | sign-off of the slice |
| Clock period, top | 941 ps | setup +3.7 ps (SS), hold +3.2 ps (FF), both modes | sign-off of the top |
| Flat timing, both corners and modes | no negative slack | setup +3.3 ps (SS); hold +22.7 ps (SS) and +3.2 ps (FF); across the slice boundary hold +26.4 ps (SS) and +7.8 ps (FF); both modes pass | `make flat-timing` |
| Throughput, eight clients, uniform keys | at least 1,800 requests per 1,000 cycles | 2,197 | bench `workload` |
| Slowest client | at least 200 per 1,000 cycles | 251 | bench `workload` |
| Latency, remote home | at most 36 cycles | 33 | bench `latency` |
| Latency, local home | at most 13 cycles | 8 | bench `latency` |
| Slice cells | estimate 24,000, ceiling 48,000 | 23,522 at synthesis, 30,786 routed | sign-off of the slice |
| Top cells | estimate 12,000, ceiling 24,000 | 14,531 at synthesis, 25,206 routed | sign-off of the top |
| Slice utilisation | 53% at placement | 53.0% placed (55.7% routed in run 20, 56.4% in run 22, for information) | `make figures` |
| SLVT share | at most 25% of cells | slice 3.9%, top 6.2%, all 4.1% | `make figures` |
| Skew, flat | at most 100 ps | 67.2 ps (SS), 35.9 ps (FF) | `make clock-report` |
| Insertion, flat | at most 595 ps | 440.8 to 547.5 ps (SS), mean 530.4 ps | `make clock-report` |
| Slice clock latency in each placement | the budget's 204.0 ps, within 5 ps | 202.7 to 203.8 ps in the eight placements (SS) | `make clock-report` |
| Hold buffers | at most 10% of the total cell area | 8.9% (each slice 8.9%, the top 9.5%) | `make clock-report` |
| Static IR drop | at most 3% flat (1% slice, 2% top) | slice 0.27% at 55.5 mW, top 1.20% (VSS; VDD 1.03%) at 462.5 mW, flat 1.47% (VSS, at u_slice3; VDD 1.11%) | sign-off of each level, `make figures` |
| Slew | at most 0.32 ns | no pin over at either level | sign-off of each level |
| DRC and LVS | clean (ASAP7: no class beyond a stock block's) | clean at both levels, LVS passes | sign-off of each level |
| Channel width | at most 10 um | 9.89 um, no cells in the channels | `make figures` |
| Scan shift | every chain flushes on the final netlists | both levels pass (slice 4 chains, top 36) | `make scan-shift` |
| Coverage | 90% of lines and of branches | 100% and 100% at both levels | sign-off of each level |
| Mutants | 26 of 30, 14 of 20 in control | slice 29/30 and 19/20 by its own bench (30/30 and 20/20 with the slice ring bench), top 29/30 and 19/20 | sign-off of each level |

### RTL freeze

The RTL is frozen as of commit f6b5e1f, with `QUEUE_DEPTH` at 8, and the slice outline with it at
117.396 by 177.120 um, which the 53% utilisation gives from the synthesized netlist (derived in
`doc/spec.rst`, section RTL freeze and Slice outline). CI's floorplan check fails on any other outline.
A later RTL change needs a reason from a report, a review or a failing test.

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
M8 leaves. It ends with a count of the thirteen steps, and takes about 14 minutes (24 beside a flow run).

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
| `make scan-shift` | Shifts two patterns through every scan chain of both final netlists |
| `make reset-xsim` | Checks in Icarus that no control output is unknown after reset |
| `make flat-timing`, `make clock-report`, `make figures` | Flat timing of both levels at both corners and modes, the flat clock report, and utilisation, SLVT share, channel width and flat IR drop |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command on each and the scripts above, and ends with their verdicts (hours). A level whose last full run passed on inputs of the same content is not run again. `SIGNOFF_RECORD=1` writes a level's figures to `runs/signoff.csv` |
| `make views` | Writes the hand-off views of both levels into `build/views/`, with a manifest |
| `make budget` | Writes the budget file `build/views/fdb_budget.txt`: the slice clock latency, the arrival at each slice clock pin and each slice port's budget |
| `make picture` | Draws `runs/layout.png` |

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
purple). Both are from the release run.
## Open items

No check is open, and `signoff/pending` is empty. These weaknesses remain:

- Fast-corner hold margins are thin: the slice has +1.4 ps, on one path from `scan_in[3]` into the first
  register of chain 3, which the 12 ps hold margin of its repair did not raise (every other hold path of the
  slice has 6.8 ps or more). The top has +3.2 ps after its trim, and setup at the top is +3.7 ps.
- Two mutants of the response ring's receive buffer survive the top's bench at both levels, because in the
  assembled ring that buffer never holds a flit. Only the slice ring bench reaches them, and it does not
  count at a release. Both draws meet the specification's 26 of 30 and 14 of 20.
- The design review's plan budgets of 40 ps over all registers and of SRAMs 20 to 30 ps before the earliest
  register are printed by the flat clock report but not met (the registers of all levels span 45.8 ps at SS, and the SRAMs lead their earliest register by 25.5 ps at SS but follow it by 1.8 ps at FF). The specification's limit of 100 ps
  of flat skew is met.
- `cfg_out_first` and `cfg_out_last` are unknown for one cycle at the start of reset in the four-state
  simulation, while `cfg_out_valid` is 0. The interface requires 0 in reset only of valids and readies,
  so the check passes and the RTL is unchanged.
- The Murphi models were written alongside the ring station and bank RTL, not before it. Both agree with
  the RTL as it stands, and their cuts are listed in `model/README.rst`.
- `duplicates` still lists shape-only repeats (the failing-case scripts' set-up lines, the views scripts'
  library loading, the tie split's and the timing ECO's route checks).
