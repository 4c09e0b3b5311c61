Spare cells (runs 45 to 47)
===========================

Release 1.3 adds spare cell clusters to the base layers of both levels: 24 in the slice and 20 at the
top, 15 cells each, placed and fixed between the power grid and the scan swap (``flow/spare_cells.tcl``).
Nothing else of release 1.2 was meant to change. These runs brought the clusters through the flow, found
what they disturbed, and built the release.

First placements
----------------

The first attempts stopped on the flow's own checks, each at a fault of the new stage:

- The scan swap stopped with ``ODB-0372 Attempt to disconnect iterm spare_00_flop/D of dont_touch net
  spare_00_lo``. The swap now lifts dont_touch from a flop's nets while it replaces the flop and sets it
  again after.
- The placement checks failed on 672 supply pins of spare cells on no supply net, because
  ``global_connect`` passes over a dont_touch cell. The stage now connects the supplies first and sets
  dont_touch last.
- At the top, detailed placement stopped with ``DPL-0033``: ``spare_12_oa22 (OA22x2_ASAP7_75t_L) overlaps
  spare_12_flop (SDFHx2_ASAP7_75t_L)``. The placement repair had sized the fixed spare flop up into its
  neighbour. The flop now stands at the east end of its row, in the width of SDFHx4, so that the
  legaliser moves free cells out of its way when it grows.
- At the top, the post-tree repair made ``spare_11_flop`` an ``SDFHx4_ASAP7_75t_SL``, and the cluster
  check stopped the stage. The flop is an ordinary scan flop on a scan link, so the check now lets it take
  any scan flop master. The gates and tie cells must keep theirs.

With these, the slice placed at 53.42% (1.2: 53.25%), of which the spares are 0.17 points, and every
stage's cluster check passed.

Run 45: the first slice with spares
-----------------------------------

Run 45 built the slice from 1.2's synthesis and floorplan with the spares in. Its final stage read setup
-0.9 ps at SS and hold +5.7 ps at FF (1.2: +8.0 and +9.9 ps).

The setup path is the one that 1.2 ended on, from ``respring_in_valid`` to the enable of a response-ring
station's clock gate. The tree clocks that gate at 115 ps, against a register mean of 249 ps from which the
input budget counts, and its five data cells are SLVT already. The cells stand where 1.2's stood, 12 to 13
um from the spine edge and clear of the nearest cluster, but the repair at global route chose an
``OR3x2`` with five loads (41.2 ps) where 1.2 had an ``OR3x1`` with two (31.2 ps)::

    5    5.3   35.3   41.2  940.3 v _31892_/Y (OR3x2_ASAP7_75t_SL)
   ...
                             -0.9   slack (VIOLATED)

The worst hold paths at FF were scan links between leaves, the worst ``u_reqring_station.g_place[6].
stored[41]`` into ``u_bank0.u_transit_queue.head_data[69]`` at +5.8 ps. Flat timing reads hold inside a
slice 4 to 6 ps below the slice alone, so that margin would leave flat hold under the 3 ps target.

Both are now mended in the slice's trim on the extracted route, by Vt swaps that keep the routing
(specification, section Constraints). The setup step swaps the capture cell of each endpoint within 3 ps
first: the four station clock gates went to ``ICGx1_ASAP7_75t_SL``, whose setup time is shorter. The hold
step swaps to SLVT the leaf buffer or clock gate of each register within 9 ps, which took six cells. The
trim run on run 45's routed database:

================================ ========== ==========
Figure (flow, extracted)         Run 45     Trimmed
================================ ========== ==========
Setup at SS                      -0.9 ps    +8.5 ps
Hold at FF                       +5.7 ps    +7.7 ps
SLVT share of cells              6.4%       6.5%
================================ ========== ==========

The trim's first version read the paths again after each swap and crashed in OpenSTA
(``sta::Properties::getProperty(sta::PathEnd*...)``), because a swap leaves the path ends stale. It now
reads every path before it swaps.

Run 46: the top with spares on 1.2's slice views
------------------------------------------------

Run 46 ran the top's stages from its floorplan to detailed route on 1.2's slice views, to find what the
spares change at the top before the slice was ready. The clusters went where the plan puts them, twelve of
them inside a station or client fence, which they joined. The tree builder hung every spare flop on a leaf
of its group (``spare_12_flop/CLK`` on ``clknet_leaf_12_clock_group_client_0_registers_out``), and each
client group's arrival stayed within 2 ps of 1.2's.

==================== ============================ ============================
Stage                1.2 (run 43), setup at SS    Run 46, setup at SS
==================== ============================ ============================
Detailed placement   -33.8 ps                     -28.8 ps
Repair at global     -35.1 ps                     -24.5 ps
route
Long-net repair      -23.5 ps                     -15.8 ps
==================== ============================ ============================
