# Haslemere-FDB

Haslemere-FDB is the 16,384-entry MAC forwarding database of a campus switch, in ASAP7 at 1.0625 GHz
(941 ps). Eight slices of 2,048 entries, each with ten 256x64 SRAMs, sit either side of a vertical spine
and are joined by a request ring and a response ring. Each of the eight switch clients sends lookups and
learns to its own slice, which serves the key at home or passes it round the ring. A configuration unit
in the spine writes, deletes and reads entries, flushes by port or VLAN and paces the age sweep.

![Routed slice and routed top](runs/layout.png)

The design is not signed off. Both levels are routed from a clean checkout by `make signoff` (run 20),
with GDS and hand-off views; the top's GDS holds the eight slice layouts. The slice gives SIGNOFF PASS.
The top's run in `make signoff` gave SIGNOFF FAIL only on a pending row that its timing had made stale;
with the row removed, a full run on the same build gives SIGNOFF OPEN, 27 checks passed: setup and hold
meet the clock in both modes after a timing trim by Vt swaps, and DRC and LVS are clean. Open at the top: one pin over
the slew limit, and power and IR drop, which the command does not measure because the locked limits give
the top a power for the SRAM that sits only inside the slices (see "Open items"). Flat timing passes at
both corners in both modes, and the flat clock report meets skew, insertion and the hold-buffer share. The
RTL is frozen (see below).

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing, SS, ideal clocks | WNS no worse than -47 ps (5% of the period) | slice +29.8 ps, top +18.8 ps after detailed placement (estimate) | runs 4 and 8 |
| Clock period, SS 0.63 V 100 C, slice | 941 ps | setup slack +12.3 ps (SS) on extracted parasitics | sign-off of the routed slice, runs 12 and 20 |
| Hold, slice | 0 ps or more at every corner | +1.1 ps (FF), after one clock buffer was swapped to SLVT (-0.5 ps before, run 11) | runs 12 and 20 |
| Clock period, top | 941 ps | setup +7.4 ps (SS), hold +1.4 ps (FF), both modes, after the timing trim (-27.5 ps and -1.2 ps before it) | `make signoff`, run 20 |
| Flat timing, both corners and modes | no negative slack | setup +7.4 ps (SS); hold +20.5 ps (SS) and +2.9 ps (FF); across the slice boundary hold +38.9 ps (SS) and +8.3 ps (FF); both modes pass | flat timing on run 20 |
| Throughput, eight clients, uniform keys | at least 1,800 requests per 1,000 cycles | 2,197 at seed 1 (2,155 to 2,230 over ten seeds) | bench workload |
| Slowest client | at least 200 per 1,000 cycles | 251 at seed 1 (247 to 266 over ten seeds) | bench workload |
| Latency, remote home | at most 36 cycles | 33 | bench latency |
| Latency, local home | at most 13 cycles | 8 | bench latency |
| Slice cells (synthesis) | estimate 24,000, ceiling 48,000 | 23,522 (QUEUE_DEPTH 8); 28,688 placed after the tree, port buffers and hold repair | run 4, run 11 |
| Top cells (synthesis) | estimate 12,000, ceiling 24,000 | 14,531; 25,008 routed | runs 8 and 20 |
| Slice utilisation | 53% | 52.7% planned, 53.0% placed, 55.7% routed (not met routed) | runs 4 and 11, physical figures on run 20 |
| SLVT share | at most 25% of cells | slice 4.2%, top 6.3%, all 4.4% routed | physical figures on run 20 |
| Skew, flat | at most 100 ps | 74.4 ps (SS) | flat clock report on run 20 |
| Insertion, flat | at most 595 ps | 546.9 ps (SS) | flat clock report on run 20 |
| Static IR drop | at most 3% (1% slice, 2% top) | slice 0.27% (1.9 mV) at 55.4 mW of workload power; top not measured (the sign-off command stops, see "Open items") | run 11 |
| Hold buffers | at most 10% of the total cell area | 6.2% (34,384 buffers); the top's own 9.9%, each slice's 5.8% | flat clock report on run 20 |
| Slew | at most 0.32 ns (the libraries' limit) | top: 1 pin over, 0.354 ns (SS) at `_13221_/A` (not met); slice: none | `make signoff`, run 20 |
| DRC, top | no marker beyond a stock block's | clean (808 M6.W.2 and M7.W.2 markers in run 15, before the grid crossed every layer at right angles); LVS passes | `make signoff`, runs 19 and 20 |
| DRC and LVS, slice | clean | clean | runs 12 and 20 |
| Channel width | at most 10 um | 9.89 um, no cells in the channels | physical figures on run 20 |
| Scan shift | every chain flushes on the final netlists | both levels pass (slice 4 chains, top 36) | scan shift on run 20 |
| Coverage | 90% of lines and of branches | 100% and 100% at both levels | CI, `make signoff` (run 20) |
| Mutants | 26 of 30, 14 of 20 in control | slice 30/30 and 20/20, top 28/30 and 16/20 | CI (slice), `make signoff` (run 20) |

"Estimate" marks figures that rest on placement or global route with estimated parasitics, or on the
SRAM's typical-only timing view. The top's figures, the slice's and the flat figures come from
`make signoff` on a clean checkout (run 20): the sign-off command on each routed level and the project's
scripts on their output. The slice's run gave the figures of run 12 again.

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
| `make finish-slice views-slice` | Clock tree, repair, routing, hold repair, fill, GDS, netlist, SPEF and SDC of the slice, and its LEF and Liberty views |
| `make finish-top` | The same for the top, with a timing trim by Vt swaps on the extracted route, and the slice GDS merged into its GDS |
| `make trim-top` | The top's timing trim alone: setup, slew and hold misses on the extracted route mended by LVT and SLVT swaps, with no new routing |
| `make slew-eco-top` | Buffers the nets of the trimmed top whose wire sets their slew and routes them again (run 21, which left 87 markers); not in the finish chain |
| `make eco-top` | Timing ECO on the routed top's extracted parasitics, which adds cells and routes again (run 16, whose route did not finish); not in the finish chain |
| `make scan-shift` | Shifts two patterns through every scan chain of both final netlists |
| `make reset-xsim` | Checks in Icarus that no control output is unknown after reset |
| `make flat-timing`, `make clock-report`, `make figures` | Flat timing of both levels at both corners and modes, the flat clock report, and utilisation, SLVT share, channel width and flat IR drop |
| `make signoff` | Rebuilds both levels to GDS, runs the sign-off command on each and the scripts above, and ends with their verdicts (hours). A level whose last full run passed on inputs of the same content is not run again. `SIGNOFF_RECORD=1` writes a level's figures to `runs/signoff.csv` |
| `make picture` | Draws `runs/layout.png` |

`build/` is where every result goes. Make it a link to a scratch folder if you like.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, power and the derivation of sizes and margins
- `doc/interface.rst`: ports, formats, latencies and the outcome of every collision
- `doc/design_review.rst`: the findings of the design review and what covers each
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
response ring's red and the client port's purple, and the routed top of run 20 on the right, whose
eight slices are the dark blocks (the configuration unit pink, the ring stations orange, the client
boundary registers purple).

## Open items

Each open check is listed in `signoff/pending` with its figure. In short:

- One pin of the routed top (run 20) exceeds the 0.32 ns slew limit at every corner: `_13221_/A`, 0.354 ns
  at SS, at the end of 200 um of wire from a repeater in the south band to the spine. The slew is the
  wire's; the timing trim's swap of its driver to SLVT does not mend it. A buffer on the wire needs a route
  of the changed net: the slew ECO (`make slew-eco-top`, run 21) inserted it, but its detailed route first
  stopped on a register pin without access (DRT-1231) and then ended with 87 markers, most of them M1 and
  M2 spacing on clock nets, so the finish stage reads the trimmed route.
- The timing trim leaves hold at FF 1.4 ps above zero: it took the last hold miss (-1.2 ps into slice 6)
  by swapping the clock branch of slices 6 and 7 to SLVT, since the path has no cell to slow.
- The top's power and static drop are not measured. The locked limits give the top a power for the SRAM
  macro, which sits only inside the slices, so the sign-off command stops before either analysis, and the
  flat drop cannot be formed either.
- The slice meets hold at the fast corner by 1.1 ps only, after a Vt swap of one leaf clock buffer
  (runs 12 and 20); flat timing shows no hold miss inside a slice (+2.9 ps at FF over the whole design).
- The slice's utilisation is 55.7% routed against 53%: the tree, 416 port buffers and 3,651 hold buffers
  came after placement (53.0%) in a frozen outline.
- `cfg_out_first` and `cfg_out_last` are unknown for one cycle at the start of reset in the four-state
  simulation, while `cfg_out_valid` is 0. The interface requires 0 in reset only of valids and readies,
  so the check passes and the RTL is unchanged.
- The top's mutant run (run 20) leaves 2 of 30 and 4 of 20 control mutants alive, five of them in the ring
  stations (the reservation clear and wait count, a reset condition, a write select bit) and one in the
  bank's destination write; the draw meets the specification's 26 of 30 and 14 of 20. The slice's own run
  catches 30 of 30 and 20 of 20 with the slice ring bench, which fills both receive buffers.
- The Murphi models were written alongside the ring station and bank RTL, not before it; both agree with
  the RTL as it stands, and their cuts are listed in `model/README.rst`.
- `duplicates` lists the slice ring bench repeating about 25 lines of the top bench's helpers, the top's
  clock tree script repeating the fence-adoption loop of detailed placement, the strap width check
  repeating the supply-shape loop of the pin clearance step, and the top's timing trim repeating the
  loading lines of the slice's hold trim. All are inputs of passing sign-off runs and built stages, and
  were left as they are.
