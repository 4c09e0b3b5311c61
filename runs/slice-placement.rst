Slice placement
===============

Three placement runs of ``fdb_slice`` decided its floorplan settings. All are at the slow corner with ideal
clocks (see the runs table for the common conditions).

Run 1 was made on a throwaway stub with the slice's ports, ten SRAMs and 3,653 flops, before the RTL
existed, and is kept only for what it showed about the flow. Its worst path at global placement was the
free scan enable::

    global placement    WNS   +0.9 ps  scan_enable -> SE of 3,653 scan flops

The 612 ps input budget and a 225 ps buffer tree to every SE pin make a path that is real in neither mode,
since ``func`` holds scan enable at 0 and ``shift`` runs at 10 ns. The flow's branch of the constraints
therefore skips setup from ``scan_enable``, with its reason written above it, and still times hold from it.
The stitch in the same session as the first repair crashed OpenROAD (ORD-2018, stale resizer cells after
the scan-out ties were removed), so the stitch now ends the global placement session.

Run 2 was the first synthesis of the RTL (18,652 cells, 4,839 flops, 53 clock gates, QUEUE_DEPTH 4). Its
worst path was a weak scan flop driving a slice output::

    detailed placement  WNS +34.7 ps  u_reqring_station.out_flit[58] QN -> reqring_out_flit[58]
                        SDFHx1 QN into 20.6 fF (chain input and output inverter), 268 ps slew

The scan flops were on the list of cells that repair may not use, so it could not size them. The OpenROAD
stages now take SDF* off that list, and synthesis keeps it on.

Run 4 is the slice as it stands: QUEUE_DEPTH 8, set from the first synthesis to bring the slice nearest
its planned 24,000 cells (23,522 cells, 6,261 flops, 69 clock gates, 3,474 um2 after synthesis). The
outline is 117.396 by 177.120 um, set by the cell area at 53% and 3:2, since the macro row (5 x (16.72 + 6)
um = 113.6 um) is now the narrower bound.

===================== ========= ========= ======== ======== =========== ===========
Stage                 WNS ps    TNS ps    Cells    Cell um2 Utilisation Overflow
===================== ========= ========= ======== ======== =========== ===========
Global placement      +28.4     0         23,297   4,007    53.0%       0.0069
Detailed placement    +29.8     0         23,297   4,007    53.0%       --
===================== ========= ========= ======== ======== =========== ===========

The worst path at detailed placement is a request-ring output register to its port,
``u_reqring_station.out_flit[62]`` to ``reqring_out_flit[62]``, which sits against the 612 ps outside
budget. SLVT cells are 4.1% of the slice. The floorplan check passes, and the placement stage's own checks
were seen to fail on a constraint that matches nothing, on 177 unconstrained outputs, on two overlapping
SRAMs and on an SRAM whose grid vias were removed.

Not run: clock tree, hold repair, global and detailed routing.
