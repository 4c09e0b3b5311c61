Top placement
=============

Six runs took ``fdb_top`` to detailed placement with the eight slices placed from the abstract and timing
view of the placed slice (zero internal clock latency, so the top's slack is an estimate until the slice
has its clock tree).

Run 3 placed the top for the first time (14,540 cells, 4,456 flops, 14 clock gates) and missed by 1.3 ns::

    detailed placement  WNS -1316.8 ps  TNS -1675.2 ps
    worst: gen_client[6].u_request.skid_data[68] QN -> scan_out[32]   157 fF, 5,047 ps slew

The top's own chains had been stitched like the slice's, in horizontal stripes, so a chain ended in the
south band while its pin was on the north edge 700 um away. The top's four chains are now quadrants walked
from their edge and back, chains 32 and 33 ending at the north edge and 34 and 35 at the south edge, next
to the spine.

Run 4 met timing (WNS +44.3 ps) but left the stations wherever the placer put them, not at the row
boundaries (``gen_link[0]`` at y = 495 um for a boundary at 576 um, spread over 80 um), and clients 2 to 5
spread from their band into the spine.

Runs 5 to 7 fenced the stations and client registers. Fences of bare region members did nothing, since the
scan swap recreates every flop. With groups, and the swap moving each new flop into its old group, global
placement diverged::

    [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each fence reported 7,164 um2 of fixed instances in a 400 um2 region, because the placer counts every
placement blockage into every fence, and the top had hard blockages over its channels. With those removed
(the channels have no rows), global placement ran (WNS -11.1 ps) and legalisation failed on eight cells
that global placement had put over a slice edge under a client fence::

    [ERROR DPL-0036] Detailed placement failed.

Each fence now takes the cells that lie inside it before legalisation, and the client fences leave the
inner 8 um of each band free.

Run 8 is the top as it stands.

===================== ========= ========= ======== ======== =========== ===========
Stage                 WNS ps    TNS ps    Cells    Cell um2 Utilisation Overflow
===================== ========= ========= ======== ======== =========== ===========
Global placement      +19.8     0         16,981   2,825    79.2%       67.0
Detailed placement    +18.8     0         16,981   2,825    79.2%       --
===================== ========= ========= ======== ======== =========== ===========

The stations sit midway between the slice pins they join (y = 583, 396 and 209 um for the hops along the
columns, whose row boundaries are at 576, 389 and 202 um, 115 um for the crossing at row 3, and 677 and
647 um for the configuration station at row 0), and the client registers sit in their bands. The worst
path is the reset pipeline's third stage to a client response register. SLVT cells are 3.0% of the top.

The routing estimate has 1,176 tiles over capacity (0.18%), the open risk for routing. Not run: the top's
clock trunk, hold repair and routing.
