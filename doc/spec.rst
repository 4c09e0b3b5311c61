Haslemere-FDB specification
===========================

The Haslemere-FDB is the forwarding database of a 640 Gb/s campus switch. It holds 16,384 MAC entries
for the eight ingress clients of the switch and serves their source and destination lookups at line rate.
A key is a 48-bit MAC address with its 12-bit VLAN. A CRC-16 of the key picks the home slice, the bank
and the set, and each set has four ways.

The block is built from eight identical slices placed either side of a vertical spine. Each slice serves
one client and holds 2,048 entries in two banks of 256 sets. Two unidirectional rings join the slices
through stations in the spine. A client sends its requests to its own slice, which serves a key in one of
its banks when it is the key's home and otherwise sends the request on the request ring. The home slice
answers on the response ring. A configuration unit in the spine reads and writes entries, flushes by port
or VLAN and paces the age sweep over the same rings.

The block runs at 1.0625 GHz in ASAP7 with one clock domain, and it holds about 204,000 cells (estimate)
and 80 SRAM macros. You will find its ports, formats and the outcome of each request in the Haslemere-FDB
interface. This guide gives the structure behind them and the physical design.

Names
-----

=================== ===================================================================
Item                Name
=================== ===================================================================
Top level           ``fdb_top``
Slice               ``fdb_slice``, placed as ``u_slice0`` to ``u_slice7``
Clock and reset     ``clk`` and ``rst_n``
Modes               ``func`` holds ``scan_enable`` at 0, ``shift`` times it as every other port
SRAM                Kit macro ``fakeram_256x64`` behind the wrapper ``fdb_sram_256x64``
Queue sizing        ``QUEUE_DEPTH``, the entries of each bank queue
=================== ===================================================================

Units
-----

Slice
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Unit
     - Module
     - Contents
   * - Client port
     - ``fdb_client_port``
     - Request input register, hash register, outstanding count, 16-entry response queue
       (``fdb_response_queue``) and its output register
   * - Hash
     - ``fdb_hash``
     - CRC-16 of the key giving home slice, bank and set, combinational ahead of the hash register
   * - Ring stations
     - ``fdb_ring_station``
     - A 96-bit station on the request ring and a 40-bit station on the response ring, each with an
       input register, an eight-flit receive buffer, an output register, credits and reservation
   * - Banks
     - ``fdb_bank``
     - Two banks, each with a transit queue, a local queue, a maintenance request, an arbiter, the
       lookup and learn pipeline and five SRAM wrappers
   * - Maintenance
     - ``fdb_maint``
     - Clear after reset, age sweep, flush walk, configuration commands and their answer flits
   * - Response injection
     - ``fdb_slice``
     - Round robin onto the response ring among bank 0, bank 1 and the maintenance unit
   * - Clock gate
     - ``fdb_clock_gate``
     - Wrapper of the ICG cell, test enable on ``scan_enable``
   * - SRAM
     - ``fdb_sram_256x64``
     - Wrapper of one ``fakeram_256x64``

Top
~~~

The top level is the spine. It holds the units below and the ties of ``slice_id``, and no other logic.

.. list-table::
   :header-rows: 1
   :widths: 22 22 18 38

   * - Unit
     - Module
     - Instances
     - Contents
   * - Client boundary
     - ``fdb_skid_buffer``
     - Two a client
     - A two-entry skid buffer on the request and on the response, so that ready is registered
   * - Spine station
     - ``fdb_spine_station``
     - Seven
     - One register on the flit, valid, reservation field and returning credit of both rings
   * - Configuration station
     - ``fdb_ring_station``
     - ``u_cfg_reqring``, ``u_cfg_respring``
     - Full stations with eight-flit buffers on the link from slice 1 to slice 0
   * - Configuration unit
     - ``fdb_cfg_unit``
     - ``u_cfg_unit``
     - Packet decode, key hash, one command in flight, answer assembly
   * - Reset pipeline
     - ``fdb_reset_pipe``
     - ``u_reset``
     - Three stages, the second driving ``rst_n`` of the slices

Pipeline and latency
--------------------

Each port of the block and of the slice is driven or captured by a register, and the latency is fixed
when nothing contends. A local request passes eight registers.

===== ========================================== ===================
Order Register                                   Unit
===== ========================================== ===================
1     Top input skid register                    ``fdb_skid_buffer``
2     Client port input register                 ``fdb_client_port``
3     Hash register                              ``fdb_client_port``
4     Local queue entry                          ``fdb_bank``
5     SRAM input register                        ``fdb_sram_256x64``
6     Result register                            ``fdb_bank``
7     Response queue output register             ``fdb_client_port``
8     Top output skid register                   ``fdb_skid_buffer``
===== ========================================== ===================

The arbiter drives the SRAM inputs straight from the queue head, and the response queue writes straight
into its output register when it is empty. An empty queue therefore adds no cycle. The compare and select of the
read data feed the result register directly.

A remote request whose home is d hops downstream (d from 1 to 7) travels d links of the request ring and
8 − d links of the response ring. It thus crosses each link once, the link of the configuration station
among them. A link passes a station register and the input register of the next slice, and a slice passed
in transit adds its output register, because a transit flit goes from the input register to the output
register in one cycle. The configuration station has an input and an output register, one more than a
plain station.

.. list-table::
   :header-rows: 1
   :widths: 85 15

   * - Registers
     - Count
   * - Top input skid, client port input, hash, request ring output
     - 4
   * - Request ring, a station and an input register for each of d hops, and an output register in each of
       the d − 1 slices passed
     - 3d − 1
   * - Transit queue of the home bank, SRAM, result, response ring output
     - 4
   * - Response ring, 8 − d hops counted the same way
     - 23 − 3d
   * - Second register of the configuration station
     - 1
   * - Response queue output, top output skid
     - 2
   * - Total
     - 33

The result register is the first place of the output buffer of the bank, and an empty buffer adds no
cycle. Both figures are independent of the slice and of d, and the latency run expects them exactly. The
specification's limits are 13 cycles local and 36 remote. The three cycles of margin on the remote path
may be spent only with a written reason.

Rings
-----

Both rings run through the slices in the order 0, 2, 4, 6, 7, 5, 3, 1 and back to 0. The west column
flows south, the east column flows north, and the rings cross the spine at rows 0 and 3. A link carries at
most one flit a cycle. Seven links pass through a plain spine station. The link from slice 1 to slice 0
passes through the configuration station, which has its own eight-flit buffers and credits, injects the
requests of the configuration unit, ejects their answers and follows the same rules as a slice. The flit
formats are given in the interface guide, section Ring flits.

At each slice the request ring ejects client requests into the transit queue of the home bank and
configuration flits into the maintenance unit. The response ring ejects into the response queue of the
client port.

Credits
~~~~~~~

The output register of a slice sends to the receive buffer of the next slice against credits, one for each
place of that buffer, the input register included. A credit passes six registers before it can be spent
again.

===== ===================================================================
Order Register on the credit loop
===== ===================================================================
1     Ring output register of the sender (the flit)
2     Flit register of the spine station
3     Ring input register of the receiver, which the flit leaves
4     Credit output register of the receiver
5     Credit register of the spine station
6     Credit input register of the sender
===== ===================================================================

A credit spent in cycle t is therefore usable again in cycle t + 7, and a link with P places carries at
most P/7 flits a cycle. Seven places would carry one flit a cycle. The receive buffer holds eight, so that
with transit streaming at full rate a slice still holds two credits in a cycle with no transit and can
inject into that single free slot. If you add a register to this loop, you must enlarge the buffer.

Rules
~~~~~

These rules keep both rings live and fair.

1. A transit flit takes the output register ahead of an injected one, and transit is never held.
2. A transit flit needs one credit and an injection needs two, so injections alone cannot fill a ring.
3. A slice accepts a client request only while the client has fewer than 16 requests outstanding. Each
   response then has a place in the 16-entry response queue, which takes up to three responses a cycle
   (two banks and the ring), and the response ring does not wait at its ejection.
4. A station that has had a flit to inject and injected none for 32 cycles in a row reserves. It writes
   its number (slice s writes s + 1, the configuration station 9) into each empty reservation field that
   passes it until it injects. A station, reserving or not, injects only in a cycle in which the passing
   field is empty or holds its own number, and it injects in every cycle in which these rules allow it.
   After it has injected, a station clears its number from the fields that come round, and it clears the
   field in which it injects if that field holds its number. It counts the marks it made less the marks it
   cleared and reserves again only when that count is 0. The field moves from the input register to the
   output register each cycle, whatever happens to the flits.
5. A request flit whose home transit queue is full waits at the head of the receive buffer. The bank always
   drains because of rules 2 to 4, and this wait ends.

The wait before a station reserves is 32 cycles. With 16, the workload run reserved on every station
about a tenth of the time, because a held station waits longer and then reserves in turn. The marks held
the request ring near 82% occupancy and the rate between 1.77 and 1.80 requests a cycle over three seeds.
With 32, no station reserved under uniform load and the rate was 2.19 to 2.22 (runs record
"Reservation threshold").

A reserving station gets no exemption from the marks of others. When one bank is busy, the stations
upstream of it all reserve, and if reserving stations could inject over the marks of others, the upstream
ones could take each freed credit and starve one station for ever. A station reserves again only after its
earlier marks are cleared, so that it cannot keep marks on the ring without end.

The configuration unit has one command in flight. The configuration station can therefore always eject,
and the maintenance unit of a slice always has room for the one configuration flit that can reach it.

Bank
----

Memory
~~~~~~

Each bank has five ``fdb_sram_256x64`` macros, addressed by the set. Key macro w holds way w, and the
result macro holds the destinations of all four ways. A lookup reads all five at one set.

========= ============ =========================================
Bits      Field        Key macro of way w
========= ============ =========================================
[59:0]    key          VLAN in [59:48], MAC in [47:0]
[60]      valid
[61]      static
[63:62]   age
========= ============ =========================================

========= =========================================================
Bits      Result macro
========= =========================================================
[11:0]    Destination of way 0
[23:12]   Destination of way 1
[35:24]   Destination of way 2
[47:36]   Destination of way 3
[63:48]   0
========= =========================================================

The behavioural model of the kit gives unknown read data in a cycle that follows no read. The bank uses
read data only in the cycle after a read.

Queues and arbiter
~~~~~~~~~~~~~~~~~~

Each bank has a transit queue for requests from the ring and a local queue for the client of the slice, each of
``QUEUE_DEPTH`` entries, and one maintenance request at a time. The arbiter takes the two queues in round
robin and grants the maintenance request at least one cycle in eight.

Read-modify-write
~~~~~~~~~~~~~~~~~

The macros have a single port, and a write takes a cycle of its own.

========= ========= =====================================================================================
Cycle     Stage     Work
========= ========= =====================================================================================
A         Issue     The arbiter drives the enable and the set of all five macros from the queue head.
A + 1     Read      The four keys are compared, the hit and the victim chosen and the new words formed,
                    all into the result register.
A + 2     Write     If the operation changes the set, the result register drives the write. No read is
                    issued in this cycle.
========= ========= =====================================================================================

The bank issues no read of a set while an earlier operation on that set that may write is between its read
and its write. This interlock keeps the order of one client and keeps a key from being stored twice, and
it limits a stream of learns to one set to one every three cycles.

Results
~~~~~~~

A local result goes from the result register to the response queue of the client port, which never
refuses it. A remote result waits in a four-entry output buffer for the response ring. The SRAM pipeline
cannot stall, so the arbiter issues a transit read only when its result will have a place in the output
buffer, counting the reads in flight.

A maintenance operation reports to the maintenance unit, not to the output buffer. The unit holds the
entry of a configuration read and sends the answer flits itself, one at a time, straight to the response
ring injection of the slice, which takes them in round robin with the heads of the two output buffers.

Table operations
----------------

The outcome of each operation is given in the interface guide, sections Table operations and Ordering and
collisions. The bank reaches those outcomes as follows.

An operation that may store a key compares all four ways first, in one read-modify-write. Only a learn
that misses and a configuration write of an absent key choose a victim, and only they can answer
``FULL``. A delete that finds no key changes nothing. Hit select takes the lowest matching way. A learn
that hits writes only when the age or the destination changes, and a learn that hits a static entry does
not write. Only configuration writes and deletes change a static entry. A sweep step and a flush each act
on one set of one bank as a maintenance operation.

Configuration
-------------

The configuration unit serves one packet at a time, in arrival order. For a write or a delete it hashes
the key (``fdb_hash``) and sends one request flit to the home slice, whose maintenance unit
passes it to the home bank. A read goes to the slice and bank that it names. A flush or a new sweep
interval goes to all eight slices, one flit each, and the unit answers when all eight have answered. A
slice then walks the 256 sets of both banks for a flush, or steps its sweep pointer through the sets of
both banks once in each interval.

All answers return on the response ring to the configuration station. A read is answered with four flits
carrying 25 bits of the entry each, and the unit assembles them into the two data beats of its answer. The
packet and answer formats are given in the interface guide, section Configuration packets.

Reset and the clear
-------------------

The block has one clock domain and one reset, and a reset always covers the whole block. ``rst_n`` passes a
three-stage pipeline. The first two stages are in ``fdb_reset_pipe``, and the third is the top's own stage or
the input register of each slice, so that all registers of all slices and stations enter and leave
reset at the same edge.

=================================================== ==========================================================
Edge (``rst_n`` first sampled low at edge 0)        Effect
=================================================== ==========================================================
0                                                   First stage low
1                                                   Second stage low, driving ``rst_n`` of each slice
2                                                   Third stage low, in the top and in each slice
3                                                   The other registers take their reset value. Each ready
                                                    and valid output is 0 after this edge.
=================================================== ==========================================================

If ``rst_n`` is sampled low at edges 0 to L − 1, a request offered in the first cycle after ``rst_n`` rises
is sampled at edge L. It meets ready at 0 only when L is at least 4, that is, when ``rst_n`` stays low longer
than the pipeline. With a shorter pulse the block accepts the request and the reset still on its way
discards it, and the client waits for ever. The minimum low time of ``rst_n`` is 8 cycles.

The block leaves reset three edges after ``rst_n`` is first sampled high. Each bank then writes zero to all
five macros at one set a cycle, with no read, for 256 cycles. Client and configuration ready stay 0 until
that clear has ended, and the ready of all clients rises in the same cycle, because all slices leave reset
together. After reset the configuration unit discards beats until one is marked first, because the sender
may not have been reset. A scan shift leaves the registers undefined, and a reset must follow it.

Throughput
----------

The specification requires at least 1.8 requests a cycle summed over the eight clients with uniformly
hashed keys, and at least 0.2 for each client.

With uniform keys a request is local with probability 1/8. A remote request crosses all eight links once
over the two rings, and its distance d is uniform over 1 to 7, which gives 4 hops on each ring on average.
At 1.8 requests a cycle each ring carries 1.8 × 7/8 × 4 = 6.3 flit hops a cycle over its eight links,
which is about 0.79 flits per link per cycle. A link carries at most one flit a cycle, and the credit loop
allows 8/7 with eight places, so the link itself is the bound. The rings saturate at 16/7, about 2.29
requests a cycle, with uniform keys.

A client may have 16 requests outstanding. At the remote latency of 33 cycles that sustains about 0.48
requests a cycle, more than twice the mean share of 0.225. Each of the 16 banks serves about 0.11
requests a cycle, and a learn that writes takes one more cycle. A bank is thus busy less than a fifth of the
time.

Floorplan
---------

Slice outline
~~~~~~~~~~~~~

The slice is a rectangle of 117.396 by 177.120 um (3:2), with its long side on the spine. The outline is
fixed at RTL freeze (see `RTL freeze`_). It is derived from the synthesized netlist at the target
utilisation of 53%, and the floorplan stage writes the derivation to ``floorplan_derivation.txt`` in its
build folder. From release 1.2 on, the floorplan draws the frozen outline and writes the derivation beside
it, and stops if the netlist would fill the frozen outline more than one point off 53% (see `RTL freeze`_).

================================================== ==============================
Item                                               Value
================================================== ==============================
Synthesized cell area                              3,474.3 um²
Growth from the scan flop swap                     456.4 um²
Ten macros, 16.72 x 42 um each                     7,022.4 um²
Core needed at 53%                                 20,666.2 um²
Width at 3:2, rounded up to the 0.054 um site      117.396 um
Height, 1.5 times the width rounded up to 2.16 um  177.120 um
Core area                                          20,793.2 um²
Utilisation planned at the floorplan               52.7%
================================================== ==============================

The width is set by the area, because five macros with their 6 um pin channels need only 113.6 um. The
height is a multiple of 2.16 um so that the rows (0.27 um) and the M4 tracks (0.048 um) line up with the
macros placed flush with the edges.

The 53% of the specification is the utilisation at which the outline is drawn from the netlist, and the
frozen outline holds it as a locked goal. The outline can change only by whole sites in width and by
row pairs of 2.16 um in height, and one row pair is 0.65 points of utilisation, so the 53% is held within
one point: 52.0% to 54.0%, judged unrounded on the placed slice (``3_3_detail_place.odb``, after scan
insertion and before the clock tree), which reads 53.04%.
The clock tree, the port buffers and the hold cells are added after placement inside the frozen
outline, so the routed slice is fuller. Cells added after placement are held by their own target
instead: hold cells take at most 5% of the total cell area (the specification allows 10%), which the flat
clock report judges. The figure script prints this rule with the routed figure beside the placed one, for
information.

Utilisation counts standard cells and macros over the core, without fill or decap.

In the slice's own frame the spine edge is on the west. The five macros of bank 0 stand in a row
along the north edge and those of bank 1 along the south edge, bank 0's macros in R0 and bank 1's in MX,
each with its pins on its west side and a pin channel of 6 um there. A place in a row is therefore
22.72 um wide, and five take 113.6 um of the 116 um edge. The two rows take 84 um of the height, which leaves a middle band of
90 um. The compare and select logic of each bank sits at the mouths of its channels, and the middle band
holds the queues, the stations, the hash and the client port, the last three near the spine edge.

All signal pins are on the spine edge, between 45 and 129 um from the south edge, on M4 and M6. The pins
thus lie in the middle band, 3 um clear of each macro row.

=============================== ====== ===========================================================
Group, north to south           Pins   Ports
=============================== ====== ===========================================================
Client request                  82     ``client_req_*``
Request ring                    204    ``reqring_in_*``, ``reqring_out_*``
Clock                           1      ``clk``, at the centre of the edge (87 um)
Response ring                   92     ``respring_in_*``, ``respring_out_*``
Client response                 26     ``client_resp_*``
Scan                            9      ``scan_enable``, ``scan_in``, ``scan_out``
Reset and slice number          4      ``rst_n``, ``slice_id``
=============================== ====== ===========================================================

The 286 pins above the clock share 42 um on two layers, about 0.29 um a pin on each layer, which is at
least four tracks. The 131 below have more than twice that. In each ring group the input and output pins
alternate bit by bit (``reqring_in_flit[0]``, ``reqring_out_flit[0]``, ``reqring_in_flit[1]`` and on), so
that the input and output registers of one bit sit together for the one-cycle transit. The exact order is
written once, and the buses of the spine follow it.

West slices are placed MY and east slices R0. The spine edge then faces the spine in both columns at the
same pin heights, and one order serves both. Because the inputs and outputs of each ring are centred at one
height, the southward and northward hops have the same length.

Top die
~~~~~~~

The top die is 2 x 116 + 40 = 272 um wide, two slices and a 40 um spine. It is
4 x 174 + 3 x 10 + 2 x 20 = 766 um high, four rows of slices, three channels of 10 um between them and a
band of 20 um along the north and south edges. Slice s sits in row s/2 (rounded down, row 0 at the north),
in the west column for even s and the east column for odd s.

====== ===== ======== ============= ================================
Slice  Row   Column   Orientation   Lower left corner (x, y in um)
====== ===== ======== ============= ================================
0      0     West     MY            (0, 572)
1      0     East     R0            (156, 572)
2      1     West     MY            (0, 388)
3      1     East     R0            (156, 388)
4      2     West     MY            (0, 204)
5      2     East     R0            (156, 204)
6      3     West     MY            (0, 20)
7      3     East     R0            (156, 20)
====== ===== ======== ============= ================================

The bands hold the client pins and boundary registers, the pins of each client above or below its own
column. Clients 0 to 3 enter at the north edge and clients 4 to 7 at the south, so no client wire runs
more than two rows. The configuration, clock, reset and scan enable pins are on the north edge at the
spine. The scan pins of slices 0 and 1 and of the top's chains 32 and 33 are on the north edge at the
spine, those of slices 6 and 7 and of chains 34 and 35 on the south edge at the spine. A slice's scan pins
sit near the south end of its spine edge, about 50 um above the channel below it, so the scan pins of the
inner rows leave by that channel: those of slices 2 and 4 on the west edge of the die, those of slices 3
and 5 on the east edge, on M4 within the channel's height. From slice 2 that is about 170 um of wire
against 340 um to the north edge. The channels have no rows, so the buffer of each of these pins stands at
the near edge of the spine at the pin's height (``flow/fdb_top/port_buffers.tcl``), and the wire crosses
the channel unbuffered. The channels between rows are 10 um wide, the specification's limit,
and hold no cells.

The spine holds the stations, the configuration unit and the reset pipeline, and it carries the vertical
buses on M5 and M7. Each station is fenced midway between the slice pins that it joins. The reset
pipeline's second stage, which drives the reset pins of all eight slices, and its third, which drives every
register of the top, share the fence of the station nearest the middle of the die's height, so that no
reset load lies much farther than half the die's height from them. The station of each vertical hop sits at the row boundary, which makes each half of the
hop about 92 um, half the row pitch of 184 um. The crossing hops at rows 0 and 3 are about 20 um a half. At the
row 0/1 and 2/3 boundaries the spine carries at most about 560 vertical wires: two request ring hops of
102 wires, two response ring hops of 46, two clients of 108 and the scan chains of the rows beyond. The
40 um spine has about 830 M5 and 620 M7 tracks, and the buses take less than two fifths of them.

Clock
-----

The clock of the top is a balanced tree built by script. Its root is the ``clk`` pin on the north edge at
the centre of the spine (x = 136 um).

============ ==================================================== ===========
Level        Run                                                  Length
============ ==================================================== ===========
Trunk        Root to the centre of the spine, on M7               383 um
Split        To the row 0/1 and row 2/3 boundaries                184 um
Row          From each boundary to the centres of its two rows    92 um
Branch       From the row centre to the west and east slice pins  20 um
============ ==================================================== ===========

Each slice clock pin is thus 679 um of wire from the root. Top registers hang on the nearest tap, with
delay added to match the registers of the slices.

Inside the slice the tree starts at the clock pin at the centre of the spine edge. The ten SRAM clock pins
hang on a higher level of the tree so that they arrive 20 to 30 ps before the earliest register of the
slice. The read, compare and select path, which is the worst setup path of the slice, gains that time, and
the SRAM inputs, which need 50 ps of hold, need fewer hold cells. The path from the queue head into the
SRAM inputs gives up the same time.

=================================================== =============================================================
Budget at the slow corner                           Value
=================================================== =============================================================
Insertion, top port to each slice clock pin         300 ps or less, the eight pins within 10 ps of each other
Insertion, slice clock pin to its registers         220 ps or less
Insertion, top port to any register                 520 ps or less, against the specification's limit of 595 ps
Registers, flat over all levels                     Within 40 ps of each other, the mismatch between slice pins
                                                    included
SRAM clock pins                                     20 to 30 ps before the earliest register of the slice
Skew over all register and SRAM clock pins, flat    70 ps or less, against the specification's limit of 100 ps
=================================================== =============================================================

A ring hop launches deep in the tree of one slice and captures near a tap of the top or deep in the tree
of the next slice, and the one-cycle transit and the fixed round trip leave no stage to absorb the
difference. The 40 ps window over all registers bounds it.

The slice's clock latency at its pin is one figure. ``scripts/slice_latency.tcl`` reads it on the final
slice with its extracted parasitics at the slow corner: the mean late arrival at the registers (SRAMs left
out) behind the clock pin, with the 32 ps edge that the top's tree delivers at every slice pin and no
driving cell. It is written into the slice views, the top's tree matches its own registers to it, the
budget file hands it to the chip, and the flat clock report holds each of the eight placements to it within
5 ps. A sharp edge at the pin reads 8 ps less (195.1 ps on run 20's slice, where the placements read 203.6
to 203.9 ps) and the sign-off's BUFx2 driving cell 18 ps more (213 ps), so neither describes the slice in
place. On run 22's slice the figure is 204.0 ps.

The slice's tree is built in ``flow/fdb_slice/clock_tree.tcl``. Its root buffers stand on the clock pin,
because a root placed 48 um inside let the port's driver charge that wire. Each SRAM's clock passes its own
clock gate (see `SRAM clock gating`_), and the ten gates are taken off before the register tree is built.
Each bank then gets a branch of its own from the clock pin, which drives two BUFx12f repeaters along the
bank's macro row, one for the three western macros and one for the two eastern ones. Each repeater drives
the clock gates of its macros, and each gate stands at the mouth of its macro's pin channel, where release
1.1 had a buffer. The branch and the gates (ICGx2 to ICGx8DC) are sized until each SRAM comes nearest 25 ps
before the earliest register. Hung on nets of the register tree instead, the 25 fF at the far end of each
pin channel slowed every register below them. In the routed slice (run 11) the registers lie 213 ps behind
the pin on average at the slow corner, with 25 ps of skew, and the port registers within 8 ps of their mean.

The SRAM branches leave the tree at the clock pin, in release 1.1 and in 1.2, so the launch clock of the read,
compare and select path shares only the clock port with its capture clock, and the gate adds no unshared
delay to that path. The repeaters are there for the gates. A gate's setup time and its delay grow with its
clock slew, and with the branch alone driving 110 um of row the far gate saw a clock slew of 166 ps, an
enable setup time of 127.5 ps and a slack of -21.8 ps after the tree. One repeater in the middle of the row
left the end gates 16 to 19 ps before the earliest register, and two put every gate 22.5 to 26.9 ps before
it, with 22 ps or more of enable slack after the tree (dev build of run 34).

The top's trunk is built in ``flow/fdb_top/clock_tree.tcl`` from BUFx24 repeaters about 200 um apart,
routed on M6 and M7. Its nets are routed at double width and double spacing until global route. The
tree and the repairs before global route estimate the clock on M5 and M6 and read the rule's width there
too, so the rule covers every layer until global route. Detailed route keeps the rule on M7 alone, where
the arms run, at three times the minimum width and twice the minimum spacing: M7.W.3 of the kit's deck
forbids an M7 piece shorter than 0.641 um whose width is an even multiple of 0.032 um, which a short
double-width piece near the root broke in the first 1.2 build, and an odd multiple cannot break it. The top's
registers hang in groups, one for each client's boundary registers and each station, with delay buffers at
each group's driver until the group's mean arrival equals the mean slice pin arrival plus the slice's own
latency. In the routed top (run 15, flat clock report at the slow corner) the eight slice pins lie 322 to
325 ps from the port, within 2.3 ps of each other and 22 to 25 ps over the budget. Flat insertion is 541.8
ps and flat skew 67.6 ps, both within the specification, while the registers of all levels span 54.4 ps
against the 40 ps budget.

Power
-----

The slice has M1 and M2 rails and M5 and M6 straps, with a grid over each macro joining the M4 supply pins
of the SRAM to M5. Its supply pins are its M6 straps. The top has an M8 and M9 mesh of 1.6 um straps. On M9
a VDD and a VSS strap stand every 5.4 um across the die, so that each 16 um bump pad covers three straps of
its rail. Over each slice an M8 strap lies over every M6 strap of the slice, and in the spine and bands the
M8 pairs stand every 10.8 um.
Between the mesh and the straps below it every layer crosses the one under it at right angles: over a
slice, 0.544 um M7 straps cross the slice's M6 straps and the M8 straps cross the M7 straps; in the spine
and the bands, the rails climb to M5 straps, 0.288 um M6 straps cross those, and M7 and M8 follow as over
the slices. M6 and M7 allow no shape wider than 0.64 um across their direction, and a via stack from an
M8 strap straight down to an M5 or M6 strap left pads of the M8 strap's width on both (808 markers in the
first routed top, run 15). ``flow/fdb_top/pdn.tcl`` checks the widths of every supply shape on M6 and M7
after building the grid and stops on any wider one. The drop is fed from bumps on M9 at a pitch of 50 um
for each rail, the VSS array half a pitch off the VDD array in x and y, with 96 VDD and 75 VSS pads on the
die. Each pad feeds the M9 straps of its rail that lie wholly under it, at points 4 um apart, which
``scripts/bump_sources.py`` writes for the sign-off configuration. M9 is thin, and with one or two straps
under each pad the drop crowded round the feed points (2.85% on VDD in run 20's top, against the top's 2%).

The static drop of each rail is shared between the levels, because their drops add.

=========== =================================================
Level       Static IR drop
=========== =================================================
Slice       1%
Top         2%
Flat        3%, the sum and the specification's limit
=========== =================================================

The specification takes each SRAM macro at 1.5 mW. The sign-off command adds that figure to what the
SRAM's Liberty states: 1.345 pJ on each rising and each falling clock edge at the macro's clock pin, whether
or not ``ce_in`` is high, 0.013 pJ on each input transition and 0.129 mW of leakage. The static drop is
therefore judged at an SRAM current above the specification's, which bounds the drop that 1.5 mW would
give. The README gives the sign-off's power of each level by group.

SRAM clock gating
~~~~~~~~~~~~~~~~~

Each SRAM wrapper, ``fdb_sram_256x64``, clocks its macro through a clock gate (``fdb_clock_gate``, an ICG).
The gate's enable is the macro's own ``ce_in``: the bank's read grant, which enables all five macros of the
bank, or the write of that macro in the result stage. The macro therefore sees a clock edge in exactly the
cycles that access it. The gate's test enable is ``scan_enable``, as for every other clock gate.

================================================ ===============================================================
Phase                                            SRAM clocks
================================================ ===============================================================
Reset, from the edge at which the bank's         Stopped. The queues are empty, the maintenance slot is empty
registers take their reset value                 and no result-stage write is pending, so every enable is 0.
First cycle after reset                          Stopped. The maintenance unit loads the first clear of the
                                                 initialisation into its slot in this cycle.
Initialisation (256 sets a bank)                 Each macro is clocked once a set, in the cycle in which the
                                                 clear's result stage writes the set. A clear reads nothing.
Normal operation                                 Clocked in the cycles of each read and of each write of that
                                                 macro.
Scan shift (``scan_enable`` high)                Running in every cycle, as without the gate, so that the
                                                 shift timing is that of release 1.1.
Return to functional mode                        The gates follow the enables again when ``scan_enable`` falls.
                                                 A shift leaves the registers undefined, so a reset must follow,
                                                 which stops the clocks, and the clear then rewrites every set.
================================================ ===============================================================

Before the reset reaches the bank's registers (the first three edges of the reset pipeline) the enables
follow whatever state the registers hold, and a macro may be read or written. The clear that follows
every reset rewrites every set, so this changes no result.

The enable is timed at the gate's enable pin, which must settle a setup time before the gate's clock pin.
That pin leads the SRAM clock pin by the gate's delay and the wire up the pin channel. At synthesis, with
ideal clocks, the enables keep 434 ps of slack, so they are taken straight from the arbiter and are not
registered a cycle earlier.

The workload's accesses are counted by ``make sram-count``. It runs the bench's workload with a counter
bound into every SRAM wrapper, which counts the reads, the writes and the clock edges at the macro, and
fails if in any cycle the macro is accessed without an edge or clocked without an access. The count covers
the whole run, with its reset and initialisation, as the sign-off's power does. Slice 0, whose activity the
slice's sign-off uses, gives these counts over 5,426 cycles:

=============================== ======== ======== =================
Macro (slice 0)                 Reads    Writes   Accesses a cycle
=============================== ======== ======== =================
Bank 0, result                  840      691      0.282
Bank 0, key way 0               840      369      0.223
Bank 0, key way 1               840      289      0.208
Bank 0, key way 2               840      261      0.203
Bank 0, key way 3               840      257      0.202
Bank 1, result                  572      558      0.208
Bank 1, key way 0               572      336      0.167
Bank 1, key way 1               572      272      0.156
Bank 1, key way 2               572      258      0.153
Bank 1, key way 3               572      256      0.153
All ten                         7,060    3,547    1.955
=============================== ======== ======== =================

The initialisation writes 2,560 of the 3,547 writes. Without it, the slice makes 1.30 reads and 0.18 writes a
cycle over its ten macros, within the 0.275 writes a cycle that a learn's write of two macros or one allows.
The eight slices make 1.74 to 2.06 accesses a cycle.

The expected power follows from these counts, before any gated build:

============================================== =========== =====================================================
Item                                           1.1         1.2 expected
============================================== =========== =====================================================
SRAM clock edges, ten macros of slice 0        28.6 mW     1.955 a cycle x 2 x 1.345 pJ / 0.941 ns = 5.6 mW
Specification's figure, 1.5 mW each            15.0 mW     15.0 mW
SRAM leakage and input transitions             1.4 mW      1.4 mW (the remainder of 1.1's 45.0 mW)
SRAMs of a slice                               45.0 mW     22.0 mW
Slice logic                                    10.4 mW     about 10.6 mW, with the gates and repeaters
Slice                                          55.4 mW     about 32.6 mW, against the target of 38 mW
Whole block (eight slices and 18.0 mW of top)  461.4 mW    about 279 mW, against the target of 320 mW
============================================== =========== =====================================================

The whole block's sign-off takes each slice at the power of the slice's own sign-off, which uses slice 0's
activity, so the block's figure is eight times slice 0's plus the top's own logic.

Release 1.2's sign-off (runs 42 and 43) gives 32.1 mW for the slice, of which 21.9 mW is its SRAMs, and
274.7 mW for the whole block, as did the first 1.2 build (runs 37 and 38). Each macro's clock pin pulses in exactly as many cycles as the count above
(``make sram-activity``).

Constraints
-----------

The SDC is written by clock and interface, in ps and fF. Timing is checked at two corners in both modes.

======== ======================== ============================================
Corner   Conditions               Libraries
======== ======================== ============================================
SS       0.63 V, 100 C            Standard cells at the corner, SRAM typical
FF       0.77 V, 0 C              Standard cells at the corner, SRAM typical
======== ======================== ============================================

The clock is 941 ps in mode ``func`` and 10 ns (100 MHz) in mode ``shift``, with 30 ps of setup and 10 ps
of hold uncertainty. Cells and wires take 5% early and late derates, and the SRAMs 10%, because their
library has a typical view only (0.7 V, 25 C). Any figure on an SRAM path is therefore an estimate. Flat
timing sets the SRAMs' derates after the top's constraints, which link no SRAM, and stops unless every
SRAM's clock-to-output arc takes them. In mode ``shift``, ``scan_enable`` is timed to the scan-enable pin of
every scan flop and the test enable of every clock gate, at both levels and flat, which bounds its change
between shift and capture.

============================================ ======== ================================
Top ports                                    Mode     Input and output delay
============================================ ======== ================================
``client<N>_*``                              func     420 ps
``cfg_in_*``, ``cfg_out_*``                  func     470 ps
``rst_n``, ``scan_in``, ``scan_out``         func     470 ps
``scan_enable``                              func     Held at 0, not timed
All ports                                    shift    2.5 ns
============================================ ======== ================================

Port delays are taken from the mean clock arrival at the registers of the block, not from the clock port.
The client ports assume adjacent ingress pipelines, and the configuration stream comes from a CPU port
farther away.

A slice port is given 35% of the clock period inside the slice and the rest to the top. In mode ``func``
that is 329 ps inside and 612 ps of input or output delay. The budget file lists the delays of each port at
both corners. ``slice_id`` is static and takes an ordinary input budget, not an exception. Each timing
exception has a written reason.

The top's repair after the clock tree and its repair at global route read ``constraints/fdb_top_flow.sdc``:
the functional constraints with guard bands against the flow's parasitic estimates, which the routed tops
of runs 15 and 19 measured against their extracted routes. Repair holds every net to 200 ps of slew against
the libraries' 320 ps (240 ps in run 19 left 16 pins over 320 ps extracted). It holds the top's own scan
inputs and the configuration inputs, which reach registers clocked late to match the slices, to 20 ps more
hold than sign-off, and the slices' scan inputs to 10 ps more (run 19: -0.5 ps at FF on ``scan_in[27]``,
6.5 ps below its estimate). On the top of run 30, hold from the first group read 9 to 29 ps less extracted
than at the global route's estimate, which the repair's 10 ps margin at global route and the 20 ps cover
(run 31 kept at least 9.9 ps from those ports); the 40 ps that run 15 had set was met with delay cells that are four times slower at SS than at
FF, and cost those inputs their setup in flat timing.

Every input port also gets a budget 20 ps longer for setup in the repairs and in the timing trim on the
extracted route (``constraints/fdb_top_setup_guard.sdc``, read through ``constraints/fdb_top_trim.sdc`` by
the trim). Flat timing counts the input budgets from the mean clock arrival of all registers, which was
16.9 ps later at SS than the top's own mean in run 30 and 16.5 ps later in run 47. The slices' scan inputs
get 25 ps more, because they end at a slice pin, where the slice's timing view gave less setup than the
slice's own timing of the same path. On run 47, ``scan_in[1]`` signed off at +27.4 ps at the top and read
-16.1 ps flat, and the view gave that pin 30.3 ps of setup against 48.7 ps in the slice's own timing (data
200.0 ps, clock 169.8 ps, library setup 18.5 ps). The hold repair keeps the setup slack that it sees, so
it adds no delay on these inputs that flat timing would miss. Sign-off, the timing ECO and the hand-off
SDC read the functional and shift constraints alone. Each tie cell in the top's netlist drives one load, so that no
constant net crosses the spine, and the slice splits its tie nets the same way before detailed route.

A long net's slew is set by its wire, and on the 91 signal nets over 150 um of run 20's top the extracted
slew read 0.57 to 2.48 times the global route's estimate (one net 199.7 ps estimated and 353.7 ps routed).
After the repair at global route, the nets whose pins span more than 120 um are therefore repaired again to
150 ps, with every other net held (``flow/fdb_top/long_nets.tcl``).

The slice's repair at global route holds hold to a 12 ps margin. Extraction read the slice's worst hold
path 6.5 ps below its estimate in run 11, and flat timing reads hold inside a block 4 to 6 ps below the
block alone, so the margin covers both. The top's repair at global route holds 10 ps, because its routed
hold came out up to 3.5 ps under the margin there and fast-corner hold must keep 3 ps at sign-off. The
slice's repair at global route also holds every net's slew 20% under the limit, because a net of 80 loads
read 336 ps at FF extracted after its estimate had passed (run 26).

The slice's trim on its extracted route (``flow/hold_trim.tcl``, stage ``5_3_trim``) works by Vt swaps
alone, so no net is routed again. First, each endpoint within 3 ps of missing setup gets its capture cell
swapped to SLVT, then the LVT cells of its path. The slice's closest setup paths run from a ring input to
the enable of a station's clock gate, which the tree clocks about 130 ps before the registers from whose
mean arrival the input budget counts, and whose data cells are SLVT already, so the gate's shorter SLVT
setup time is what lifts them (run 45: from -0.9 ps to +8.5 ps). Then each register within 9 ps of
missing hold at FF gets the leaf buffer or clock gate that clocks it swapped to SLVT, so that it is clocked
earlier. The 9 ps are the 3 ps that fast-corner hold must keep plus the 4 to 6 ps by which flat timing reads
hold inside a slice below the slice alone. A swap stands only if it gains at its endpoint, lowers neither
worst slack below its value or 3 ps of setup, and adds no slew miss. Last, the driver of a net over 300 ps
of slew goes to its SLVT twin.

Every hold repair inserts the kit's delay cells as well as buffers: the synthesis list of cells not to
use leaves out every ``*xp*`` cell and with it ``HB1xp67`` to ``HB4xp67``, and the repair lets their LVT
versions in for itself alone. At FF and light load ``HB4xp67_ASAP7_75t_L`` gives 28.5 ps in 0.102 um²,
where ``BUFx2_ASAP7_75t_L`` gives about 11 ps in 0.073 um², so a hold cell gives 1.85 times the delay for
its area. The delay cells are LVT, so the SLVT share does not change.

The routed top's last setup, slew and hold misses on its extracted route are mended by Vt swaps
(``flow/fdb_top/timing_trim.tcl``, stage ``5_3_trim``, which the finish stage reads). On a path that misses
setup, its slowest LVT cells go to SLVT, then the LVT clock buffers above its launching register, from the
leaf up, so that it launches earlier. The LVT driver of a net over 300 ps of slew goes to SLVT. On a path
that misses hold, an SLVT data cell goes back to LVT, then the LVT clock buffers above the capturing
register or slice go to SLVT. The walk up a clock stops at a clock gate and at the trunk that the whole die
shares (root, repeaters and splits); the row taps, branches and group buffers below the splits may swap,
although the clock script marks them dont_touch against the tree builder's repair, because a swap keeps
their connections and placement. A twin has the layout of its cell but for the implant, so no net is
routed again. A swap stands only if it gains where it was made, loses nothing in total negative slack of
its kind, adds no endpoint that misses, keeps the worst slack of the other kind at its value or at the
stage's target (setup +3 ps, hold +2 ps), and adds no slew miss. A net driven by a port or a slice pin has
no cell of the top to swap, and a slew that its wire sets is not mended by its driver; the stage lists both.
A net whose slew its wire sets needs a buffer and a new route of its pieces: stage ``5_4_eco``
(``flow/fdb_top/timing_eco.tcl`` with ``repair_design`` alone) does that from the trimmed route, but its
only run (run 21) ended with 87 router markers, so it is not in the finish chain.

LVT is the base flavour. SLVT is used only where repair needs it and stays at or below 25% of the cells.
Hold cells (every cell that the hold repair inserts, whatever its type) take at most 5% of the total cell
area over both levels, half the specification's 10%, so that a later change has room. The flat clock report
judges the total and gives each instance's own share beside it. Fast-corner hold keeps at least 3 ps in
both modes at each level's sign-off and in flat timing, because the eight placements put a slice's
registers up to 1.3 ps off its latency figure and the slice's port paths meet the top's drivers only in
flat timing. ``make hold-classes`` counts every chain of hold cells by the pins it ends on and splits the
deficit of sample paths into skew, derates, library hold time and uncertainty.

Repeatability
~~~~~~~~~~~~~

Every stage runs at a pinned thread count (placement 4, the slice's back end 8, the top's 12), and a
stage is rebuilt when the content of its inputs changes. ``scripts/compare_builds.sh`` compares two builds
stage by stage by the DEF that each database writes, because the database files themselves differ in
bytes between runs with equal DEF. The README gives the outcome for the release build. The slice has
repeated in every stage across three builds (runs 28, 29 and 32). The top's detailed route did not: runs
31 and 33 had equal DEF up to global route and differed in the detailed route's wiring, with the same
cells and netlist. The flow read their worst slacks within 1.3 ps of each other after the route and after
the trim, where SS setup and FF hold were equal, and the sign-off read their FF hold 0.7 ps apart (``runs/hold-closure.rst``, section Repeatability).
In the first 1.2 build the top's detailed route was run a second time at 12 threads from the same global route
database (run 39). ``scripts/compare_route_logs.py`` found the two router logs equal in all seven
iterations, and the routed databases wrote the same DEF, so that pair repeated. Release 1.2's build from an
empty folder (run 43) gave the same router log and the same final DEF as run 41, which rebuilt the top
from the first 1.2 build's stages with the same flow, and its slice the same final DEF as run 37, so the
whole flow repeated there at the threads it is pinned to.

Scan
----

Each slice has four chains and the top four more, 36 in all, each on a pair of top ports.
The flow swaps the flops for SDFH scan flops after the floorplan and stitches the chains by location after
global placement. Once the clock tree stands, each chain keeps its flops and its ports and is walked again
clock leaf by clock leaf (``flow/scan_reorder.tcl``): the leaves in the order of the first walk, the flops
of a leaf in their first order. A link between two flops of one leaf sees no skew beyond its wire, so the
links that need hold cells fall from 4,217 to 802 in a slice. SDFH has only an inverted output. Each flop inverts the shifted data, and a bit comes
out of a chain inverted when the length of the chain is odd. The test enable of each clock gate is
``scan_enable``, so that gated registers shift.

Spare cells
-----------

From release 1.3 both levels carry spare cells in their base layers, so that a change of function after
hand-off can be made in the metal and via layers alone. A cluster holds 15 LVT cells and takes 1.50 um².

============================== ======== =====================================
Cell                           Count    Inputs tied to
============================== ======== =====================================
``INVx2``                      2        low
``NAND2xp5``                   2        high
``NOR2xp33``                   2        low
``AND2x2``                     1        high
``OR2x2``                      1        low
``XOR2xp5``                    1        low
``AO22x1``                     1        low
``OA22x2``                     1        low
``BUFx4f``                     1        low
``SDFHx1``                     1        data input low
``TIEHIx1``, ``TIELOx1``       1 each
============================== ======== =====================================

Every input is tied to the cluster's own tie cells, so no tie net leaves its cluster, and every output is
open. A spare is named ``spare_<cluster>_<cell>`` (``spare_07_nand1``), and its tie nets
``spare_<cluster>_hi`` and ``spare_<cluster>_lo``.

The spare flop is an ordinary scan flop. It enters at the floorplan as a plain flop with its data input
tied low and its clock pin on the clock net. The scan swap then makes it an SDFHx1 in its fixed place,
with its scan enable on ``scan_enable``, the stitch puts it in a chain, and the tree builder hangs it on
the nearest leaf of the register tree. An ECO that needs a flop therefore rewires only its data input and
output, and the clock tree keeps its sinks.

The flow places the clusters after the power grid and before global placement
(``flow/spare_cells.tcl``), fixed, on two rows each, clear of the SRAM pin channels, the slice's port pin
band and the top's clock trunk. The flop stands at the east end of its row in the width of the largest
scan flop, because repair may size it up, and the legaliser then moves free cells out of the way. The
gates, tie cells and tie nets are dont_touch from the floorplan on, and the flop is not, because the
tree builder stops on a dont_touch sink. Every stage that writes a database checks that each cluster is
whole (masters, places, ties and dont_touch), and the Vt swaps of the trim stages pass over spares. No
stage of the flow removes buffers by pattern.

========= ========= ===========================================================================
Level     Clusters  Places
========= ========= ===========================================================================
Slice     24        A grid of six columns by four rows over the standard-cell rows, about 19.6
                    by 22 um apart, so every register lies within about 15 um of a cluster
Top       20        Four over the configuration unit, 6 um either side of the clock trunk; two in
                    each of the four rows of plain ring stations, 12 um either side; one inside
                    each client boundary register fence, so every register lies within about
                    30 um of a cluster
========= ========= ===========================================================================

The spares take 36 um² of a slice, about 0.17 points of its placed utilisation, and the plan puts the
placed slice at about 53.4%. ``make spare-figures`` gives, from the final databases and the sign-off's
power, each level's clusters, the largest distance from a register to its nearest cluster, and the
spares' share of cells, cell area, utilisation, power and scan flops.

Metal-only ECO
--------------

Release 1.4 changes the configuration unit's output marks in the metal and via layers of release 1.3's
routed top. In 1.3, ``cfg_out_first`` and ``cfg_out_last`` have no reset and load 1 only in the cycle after
the unit's state has reset to idle, so the four-state reset simulation shows them unknown for one edge
after ``cfg_out_valid`` is 0. In 1.4 both registers are reset to 1 together with the state, the value that
the idle state loads, and both are known from the third edge of reset, as the valids are.

The RTL and the scripts of release 1.3 stay as they are, so ``make`` still rebuilds 1.3's database. The
RTL change and the reset simulation's stricter check are patches in ``eco/``, which ``make eco-patch``
applies to a copy in ``build/eco/``. The ECO itself runs on 1.3's final top:

============================ ==================================================================================
Step                          What it does
============================ ==================================================================================
``make eco-rewire-top``      ``flow/fdb_top/eco_spares.tcl`` takes the nearest free ``OR2x2`` of the
                             configuration unit's clusters (00 to 03) for each register, joins the register's
                             old data net and the net of the reset tree that carries the reset asserted
                             high and keeps the smallest span with the gate, since that net is routed again
                             whole, and drives the register's data input from it through a new net
                             ``eco_<register>_next``. Both input orders are timed, and the one with the larger
                             worst setup slack is kept.
``make eco-equiv``           The sign-off's equivalence proves the rewired, unrouted database against the
                             synthesis of the patched RTL (``make eco-synth``). The route waits for a pass.
ECO route                    ``flow/fdb_top/eco_route.tcl`` routes only the nets whose pins changed, with every
                             other net held as a special net, and stops before the GDS if any other net's
                             wiring differs from 1.3's. The router does not weigh corner spacing against
                             held wires, so the kit's DRC deck then runs on the routing layers of a window
                             round the changed nets in both GDS (``scripts/window_drc.py``), and a spacing
                             marker that only the ECO has fails the stage.
``make eco-finish-top``      Extracts the ECO's top into ``build/fdb_top_eco/final/``, laid out as the top's
                             final folder, and times the changed paths.
``make eco-compare-gds``     Compares the 1.3 and 1.4 top GDS layer by layer. Every base layer must be equal.
============================ ==================================================================================

The ECO's own sign-off configuration (``signoff/fdb_top_eco.toml``) includes the top's limits and settings,
judges the patched RTL, and adds a frozen table: it starts at 1.3's final top and keeps the ports, pins,
pin order, outline, clock tree, base layers and the metal and via layers above those the route touches.
Its goals are no cell added, removed, resized or moved and no more nets rerouted than the eight whose
pins change (two old data nets, two new nets, two reset nets and two clusters' low ties). The slices are
unchanged, so 1.3's slice views and GDS serve, and ``make eco-scripts`` runs the project's flat timing,
clock report, figures, hold classes, worst paths, budget and scan shift again on the ECO's top.

Sizes
-----

=============== ===================== ================= ==============
Level           Cells (estimate)      Locked ceiling    Macros
=============== ===================== ================= ==============
``fdb_slice``   24,000                48,000            10
``fdb_top``     12,000                24,000            8 slices
Whole block     204,000                                 80
=============== ===================== ================= ==============

=============== ========== ========== ============================
Parameter       Planned    Allowed    Value
=============== ========== ========== ============================
``QUEUE_DEPTH`` 4          2 to 8     8
=============== ========== ========== ============================

Cells are counted at the first synthesis, which uses the planned ``QUEUE_DEPTH``. ``QUEUE_DEPTH`` is then
set, within the allowed range, to the value that brings the slice nearest its estimate. The first
synthesis gave 18,652 cells at 4, and 8, the largest allowed value, gives 23,522 (runs 2 and 4 of the
runs table). The top gives 14,531 cells, 21% over its estimate, mostly in the configuration station's two
full ring stations and the sixteen boundary skid buffers.

RTL freeze
----------

The RTL was frozen as of commit f6b5e1f, the last commit of release 1.0 and 1.1 that changed the ``rtl``
folder, with ``QUEUE_DEPTH`` at 8. The slice outline is frozen with it at 117.396 by 177.120 um, as derived
in `Slice outline`_, and the floorplan check of CI fails on any other outline. A later change to the RTL
needs a reason from a report, a review or a failing test, and is recorded in the runs table with that reason.
No run of the first full pass called for an RTL change.

Release 1.2 changes the SRAM wrapper, and the bank only to pass ``scan_enable`` to it, for the power reported
by the sign-off of release 1.1 (runs 32 and 33, figures as recorded in ``runs/signoff.csv`` and the README):

.. code-block:: text

   fdb_slice  power_mw 55.4305    macros (ten SRAMs) 45.0 mW, own logic 10.4 mW
   fdb_top    power_mw 461.446    macros (eight slices) 443.4 mW, own logic 18.0 mW

Of the slice's 45.0 mW in its SRAMs, 28.6 mW is clock edges at 1.345 pJ each, two a cycle in every cycle although
the workload accesses each macro in about one cycle in five, and 15.0 mW is the specification's 1.5 mW a
macro. That is about 229 mW of the whole block's 461.4 mW in SRAM clock edges that access nothing. The
instance table of those runs (``power/instances.tsv``) was not kept, so the split above is taken from the
macro's Liberty and the recorded figures. Function, latency, throughput, constraints, port budgets, modes and
the slice outline are unchanged, and the bench of release 1.0 judges the change.

The gated netlist synthesizes to 3,524.7 um² of cells (1.1: 3,474.3 um²), which the derivation of `Slice
outline`_ would draw five sites wider. The floorplan keeps the frozen outline instead and reports the
derived one beside it. The netlist fills the frozen outline to 52.92% at the floorplan, within one point of
53%.

Verification
------------

Reference model
~~~~~~~~~~~~~~~

The testbench checks each client response and configuration answer against a reference model of the
table, written from the interface guide. Where the guide leaves the order of two requests free, the
testbench accepts the outcome of either order. Simulations use a copy of the SRAM model of the kit, made at
run time outside the repository, in which a write replaces the word instead of being ORed into it.

Protocol models
~~~~~~~~~~~~~~~

The flow control of the rings and the read-modify-write pipeline of the bank are model-checked in Murphi,
at the smallest size at which requests collide. ``make model`` runs both outside CI.

The ring model has three stations, a one-entry home queue whose bank may refuse a flit for two cycles in
a row, and a wait of two cycles before a station reserves. Its receive buffers hold two flits for traffic
to every home, and three for the hot spot and the response ring, because three places with every home
run past five minutes. It keeps the rules of `Rings`_ and leaves out the flit contents other than the
home, the station registers of the credit loop (one reservation field a hop) and the configuration
station, which follows the same rules. It starts from an empty ring and from each fill that leaves one
place free at least, with every station holding a request and reserving. It checks that no flit or credit
is lost, that a ring stops only while a bank refuses flits, and that every waiting station injects within
a bound (30 cycles, 43 in the hot spot and 36 on the response ring at the model's sizes). That a ring can
always drain follows from these checks, since a flit never passes its home. A variant in which a reserving
station may inject over the marks of others must fail, and does: the station just upstream of a hot home
never again holds two credits. The hotspot run is that case at full size.

The bank model has one set of two ways, three keys, two ports and the full age, queues of two entries and a
maintenance window of four cycles. It follows the bank cycle by cycle with its queues, arbiter, interlock
and tables, and with only the stalls and bypasses described in `Bank`_. It checks that every answer equals
the operation applied alone in issue order, which is one client's order, that no key is stored twice,
that no static entry changes but by configuration and that a delete changes only the way that holds its
key. A variant without the interlock must fail, and does: a lookup issued right after a learn of the same
key reads the set before the learn's write and misses. The collide run and the back-to-back requests of
one client cover that case at full size. The model also showed that the maintenance window must be longer
than the three cycles that a write holds the port, or maintenance writes take every read slot. The
design's window of eight meets that. The model leaves out the set comparison of the interlock (it has one
set), four ways, the VLAN flush, the configuration read and the output buffer. The models' own guide in the
``model`` folder gives the state counts and run times.

Testbench
~~~~~~~~~

The self-checking testbench drives ``fdb_top`` at its ports and is written from this guide and the
interface guide, independently of the RTL. The slice is tested where it stands (instance
``dut.u_slice0``), and a second bench drives one slice alone, because in the assembled ring the response
ring's receive buffer never holds more than its input register. Every response-ring station always takes
its ejections and a transit flit needs one credit, so its credits never fall below two and its buffer
places are never written. Only the slice bench reaches them, and at a release only the design's own bench
counts toward mutants, so the two mutants of that buffer's place and head logic survive the top's bench
(29 of 30 and 19 of 20 in both draws).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it does
   * - ``directed_table``
     - Each client operation and outcome, among them a learn of a static key from another port and a learn
       into a set of four static entries. It then fills the first and last set of every bank with static
       and dynamic entries, learns a fifth key into each, flushes by VLAN and by port and looks every key
       up.
   * - ``directed_config``
     - Each configuration command and each kind of malformed packet, and a delete of an absent key in a
       full set.
   * - ``latency``
     - One request at a time from each client to each home. Expects the latencies of `Pipeline and
       latency`_ exactly and prints ``FIGURE idle_local_latency_cycles`` and
       ``FIGURE idle_remote_latency_cycles``. It then sends each bank a burst of learns that change
       nothing, each followed by a lookup, from the local client, and expects 8 cycles for the first answer
       and 9 for each later one, so that a learn that writes an unchanged entry shows.
   * - ``workload``
     - All eight clients with uniformly hashed keys, half learns and half lookups. Prints
       ``FIGURE requests_per_kcycle`` and ``FIGURE slowest_client_requests_per_kcycle`` and gives the
       activity for power.
   * - ``hotspot``
     - All clients learn one key homed in slice 0. Checks that each client is served and reports the
       slowest. Then, for each slice in ring order, every other client floods one bank of the next slice
       with learns that write, so that the request ring backs up behind the home. Every request must be
       answered within 500 cycles (the RTL's worst is 354), and after each phase a remote lookup from each
       client on the idle block must take exactly 33 cycles, so that a station that never reserves or
       leaves a mark behind shows.
   * - ``collide``
     - Several clients learn and look up one key at once.
   * - ``config_race``
     - Configuration writes and deletes race learns of the same key.
   * - ``config_read_load``
     - Configuration reads during the workload.
   * - ``reset_traffic``
     - Holds ``rst_n`` low for exactly 8 cycles in mid-traffic and offers a request in the first cycle after.
   * - ``reset_config``
     - Resets the block in the middle of a configuration packet while the sender goes on, and offers a
       packet in the first cycle after.

The slice bench (``fdb_slice_ring_tb`` in the ``tests`` folder) plays the rest of both rings against
one slice. It holds back or trickles the credits of the slice's outputs while it floods the ring inputs,
so that both receive buffers fill, and marks reservation fields as other stations. It checks that transit
flits leave once, unchanged and in order, that no flit goes without a credit and no injection without two,
that the slice marks only empty fields and clears only its own and never injects into a slot reserved by
another station, that every credit and mark is back after the drain, and that client, bank and
configuration answers match the reference model. Its three runs count toward the mutant and coverage
checks of the slice.

============================ =========================================================================
Run                          What it does
============================ =========================================================================
``respring_fill``, slice 3   Fills the response ring's receive buffer and makes the slice reserve
``reqring_fill``, slice 6    Fills the request ring's receive buffer
``respring_fill``, slice 0   As the first, with another seed, at the slice beside the configuration station
============================ =========================================================================

Scripts
~~~~~~~

The project's own scripts cover what the sign-off command does not measure. A short check in CI also
holds the placed design and the settings of the flow to the floorplan and scan targets (utilisation,
keep-outs, pin sides, macro orientation, chains and routing layers).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Passes when
   * - Scan shift
     - A pattern passes through each chain of the netlist in mode ``shift`` with the inversion its length
       predicts.
   * - Four-state reset
     - No control output is unknown after reset, in Icarus.
   * - Flat timing
     - sta across both levels, with the parasitics of each slice, closes at both corners.
   * - Skew
     - The flat skew over all register and SRAM clock pins meets the limit of `Clock`_.
   * - Insertion
     - The insertion from the top clock port to each sink meets the limit of `Clock`_.
   * - Hold-buffer share
     - Hold cells stay within their share of `Constraints`_.
   * - Utilisation
     - The slice meets the utilisation of `Floorplan`_.
   * - SLVT share
     - SLVT cells stay within their share of `Constraints`_.
   * - Channel width
     - The channels between rows keep the width of `Floorplan`_ and hold no cells.
