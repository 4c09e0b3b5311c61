# Haslemere-FDB

Haslemere-FDB is the 16,384-entry MAC forwarding database of a campus switch, in ASAP7 at 1.0625 GHz
(941 ps). Eight slices of 2,048 entries, each with ten 256x64 SRAMs, sit either side of a vertical spine
and are joined by a request ring and a response ring. Each of the eight switch clients sends lookups and
learns to its own slice, which serves the key at home or passes it round the ring. A configuration unit
in the spine writes, deletes and reads entries, flushes by port or VLAN and paces the age sweep.

![Placed slice and top floorplan](runs/layout.png)

The design is not signed off. It has been taken through placement at both levels; clock tree, routing,
GDS and the full sign-off run are the next work (see "Open items").

## Targets and measured results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock period, SS 0.63 V 100 C | 941 ps | WNS after detailed placement: slice +29.8 ps, top +18.8 ps (ideal clocks, estimate) | runs 4 and 8 |
| Throughput, eight clients, uniform keys | at least 1,800 requests per 1,000 cycles | 2,155 to 2,230 over ten seeds (2,197 at seed 1) | bench workload |
| Slowest client | at least 200 per 1,000 cycles | 247 to 266 over ten seeds | bench workload |
| Latency, remote home | at most 36 cycles | 33 | bench latency |
| Latency, local home | at most 13 cycles | 8 | bench latency |
| Slice cells (synthesis) | estimate 24,000, ceiling 48,000 | 23,522 (QUEUE_DEPTH 8) | synth-slice, run 4 |
| Top cells (synthesis) | estimate 12,000, ceiling 24,000 | 14,531 | synth-top, run 8 |
| Slice utilisation | 53% | 53.0% after detailed placement | run 4 |
| SLVT share | at most 25% of cells | 4.1% slice, 3.0% top, after placement | runs 4 and 8 |
| Skew, flat | at most 100 ps | not measured yet (no clock tree) | |
| Insertion, flat | at most 595 ps | not measured yet | |
| Static IR drop | at most 3% (1% slice, 2% top) | not measured yet | |
| Hold buffers | at most 10% of cell area | not measured yet | |

## Using the repository

You need the installed tools of the ASAP7 flow: OpenROAD-flow-scripts in `$FLOW_HOME`, the kit in
`$PDK_ROOT`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, and the sign-off command
`signoff`, which is the project's sign-off and is required. `make model` also needs `rumur`.

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks at both levels and its mutant check on the slice, the slice flow
through detailed placement with its floorplan check, and the early constraint check on each level.

Other targets:

| Target | What it does |
|---|---|
| `make bench` | Builds the testbench in Verilator and runs its twelve runs |
| `make lint` | Lints the RTL in Verilator and Yosys |
| `make model` | Checks the ring and bank protocols in Murphi (outside CI) |
| `make place-slice`, `make place-top` | Synthesis, floorplan, power grid, scan and placement of each level |

`build/` is where every result goes. Make it a link to a scratch folder if you like.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, power and the derivation of sizes and margins
- `doc/interface.rst`: ports, formats, latencies and the outcome of every collision
- `doc/design_review.rst`: the findings of the design review and what covers each
- `model/README.rst`: the protocol models
- `runs/`: the table of runs and a record of each run that decided something

The figures come from commit 07ded53 and the runs it names (`runs/README.rst`). Placement figures have
ideal clocks and no hold repair, and SRAM timing rests on the kit's typical-only view, so they are
estimates.

The slice is 2% under its planned 24,000 cells with QUEUE_DEPTH at its largest allowed value, 8. The top
is 21% over its 12,000 estimate and within its ceiling: the configuration station's two full ring
stations (eight-flit buffers of 96 and 40 bits) and the sixteen boundary skid buffers make up about three
quarters of its logic before mapping.

`runs/layout.png` is drawn by `make picture` (scripts `layout_dump.tcl` and `layout_picture.py`): the
placed slice on the left, with bank 0's registers blue, bank 1's green, the request ring's orange, the
response ring's red and the client port's purple, and the placed top on the right, whose eight slices
are the dark blocks.

## Open items

- Clock trees, hold repair, routing, GDS, the hand-off views and the full sign-off run at both levels have
  not been run. No flat timing, skew, insertion, IR drop or hold-buffer figure exists yet.
- The top's routing estimate at global placement has 1,176 tiles over capacity (0.18%), the main risk for
  routing.
- The slice outline is derived from the synthesized area on every run and is not frozen yet.
- Coverage is not yet part of CI.
- Three mutants of the slice's draw survive, within the sign-off bars. Two sit in the response ring's
  receive buffer, which no run from the top's ports fills, because a response flit always finds a credit
  there; a slice-level bench that holds back the response ring's credits would reach them, and the project
  has none yet. The third, the ready of a bank's output buffer stuck at 1, looked equivalent in every run
  (the count of reads in flight already stops a read into a full buffer); that is not proved.
- The Murphi models were written alongside the ring station and bank RTL, not before it; both agree with
  the RTL as it stands, and their cuts are listed in `model/README.rst`.
