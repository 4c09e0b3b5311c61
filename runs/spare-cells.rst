Spare cells (runs 45 to 49)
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

Its detailed route at six threads ended with no marker after five iterations, so the clusters leave the
top routable. Run 46 was not signed off, because its slice views are 1.2's.

Runs 47 and 48: the 1.3 build
-----------------------------

``SIGNOFF_RECORD=1 make signoff`` ran on a clean checkout of commit 954da52 with an empty build folder
(3 h 16 min, with other runs beside it). The slice's stages repeated run 45 and its trim figures in
every line of the stage summary. Both levels give SIGNOFF PASS (slice 28 checks, top 29), and scan shift,
reset simulation, SRAM count and activity, the clock report, the figures, the spare figures, hold
classes, worst paths, views and budget pass. Flat timing fails setup at SS in mode ``func``, and the
figures' failing cases stopped on a spare cell, so release 1.3 is not released and 1.2 stays the
signed-off block.

=================================== ============================== ==============================
Figure                              1.2 (runs 42, 43)              1.3 build (runs 47, 48)
=================================== ============================== ==============================
Slice setup (SS), hold (FF)         +8.0 ps, +9.9 ps               +8.9 ps, +7.8 ps
Top setup (SS), hold (FF)           +5.1 ps, +7.1 ps               +6.4 ps, +6.6 ps
Flat setup (SS), func               +5.1 ps                        -16.1 ps, 13 endpoints
Flat hold (FF)                      +5.2 ps                        +6.6 ps
Skew, insertion (SS)                72.8 ps, 554.8 ps              88.6 ps, 556.1 ps
Hold cells                          2.9%                           2.7%
Slice placed utilisation            53.25%                         53.42%
SLVT share, all                     6.5%                           6.53%
Power, slice and block              32.09 mW, 274.7 mW             32.12 mW, 275.18 mW
Top static drop                     1.02%                          1.10%
Flat static drop                    0.76% VDD, 0.96% VSS           0.75% VDD, 0.94% VSS
=================================== ============================== ==============================

The spare figures (``make spare-figures``) of the build:

=================================== ============================== ==============================
Figure                              Slice                          Top
=================================== ============================== ==============================
Clusters, spare cells               24, 360                        20, 300
Farthest register, straight line    14.71 um (plan: about 15)      29.73 um (plan: about 30)
Farthest register, Manhattan        20.79 um                       40.23 um
Spare power                         32.4 uW, 0.10% of 32.12 mW     27.9 uW; whole block 0.10%
Placed utilisation                  0.17 points of 53.42%          --
=================================== ============================== ==============================

The flat miss is on input ports. Flat timing counts each input budget from the mean clock arrival of every
register of the block, 533 ps at SS here, and the top's own sign-off from the top's registers, so an input
path into a top register reads about 16 ps worse flat. The client inputs that the top signs off at +12.0
ps read -4.5 ps flat (``client6_req_data[62]`` into ``gen_client[6].u_request.skid_data[62]``). The worst,
-16.1 ps, runs from ``scan_in[1]`` through two wire buffers of the top into slice 0, where two
``HB4xp67_ASAP7_75t_L`` delay cells of the slice's hold repair on its scan input take 190 ps at SS before
``u_reqring_station.out_reserve[2]/SI``. Neither level's sign-off sees that sum. The 1.2 build's flat
setup margin was +5.1 ps on the same classes of path, so the spares' shift of the placements was enough to
cross it. A fix needs the top's input paths to keep the flat offset as margin, or the slice's scan input
to take its hold from a cell that is not slow at SS. It was not made, because the build ended late in the
working window.

The figures' failing case stopped with ``ODB-0368 Attempt to change master of dont_touch instance
spare_00_inv0``: its faulty copy swaps every third LVT cell to SLVT, spares included. The case now passes
over dont_touch cells, and ``make check-figures-fail`` rerun on this build's databases gives 6 passed, 0
failed.

The worst setup endpoints of the build (``make worst-paths``, SS):

=========== ====== ========= ========== ====== ============================================================
Level       Slack  Launch    Capture    Levels Start and end
=========== ====== ========= ========== ====== ============================================================
Slice       +8.9   port      115.5 ps   5      ``respring_in_valid`` to ``u_respring_station.g_place[4]``
                                               clock gate enable
Slice       +9.3   port      199.0 ps   4      ``client_resp_ready`` to ``u_client_port`` response queue
Top         +6.4   484.2 ps  436.3 ps   15     ``u_reset.top_rst_n`` to ``gen_client[7].u_response.skid_valid``
Top         +12.0  port      438.3 ps   6      ``client6_req_data[62]`` to its skid register
Top         +12.5  484.2 ps  430.6 ps   15     ``u_reset.top_rst_n`` to ``gen_link[1].u_station`` reserve
Flat        -16.1  port                        ``scan_in[1]`` to ``u_slice0/u_reqring_station.out_reserve[2]``
Flat        -4.5   port                        ``client6_req_data[62]`` to its skid register
=========== ====== ========= ========== ====== ============================================================

The reset path is limited by its clocks and its length. ``u_reset.top_rst_n`` sits in the middle of the
spine and is clocked 48 ps after the client registers that it reaches at both die edges, about 390 um
away, through 15 levels of buffering. Clocking the reset register earlier (a leaf of its own off the tap,
or the trim's walk up its launching clock, which stops at the trunk) or a second reset stage in each half
of the die would raise it. The second is a change of the frozen RTL.

Run 49 is the slice's release run on the same checkout: SIGNOFF PASS, 29 checks, the record check among
them. The top's release run was started after the top's sign-off and had not ended when this record was
written.
