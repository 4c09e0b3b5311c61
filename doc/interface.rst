Haslemere-FDB interface
=======================

Haslemere-FDB is the MAC forwarding database of a campus switch. Its table is split over eight slices,
which are joined by a request ring and a response ring. Each of eight clients sends lookups and learns to
its own slice, and a configuration port writes, reads, deletes and flushes entries and paces the age
sweep. This guide gives what you see at the ports of ``fdb_top`` and ``fdb_slice``, fully enough for you to
check the design from it. The block's structure and the reasons behind it are in the Haslemere-FDB
specification.

Every port is synchronous to the rising edge of ``clk``. There is one clock domain.

Top-level ports
---------------

=========================== ====== ======= ==================================================================
Port                        Dir    Width   Meaning
=========================== ====== ======= ==================================================================
``clk``                     in     1       Core clock, 941 ps in mode ``func``, 10 ns in mode ``shift``
``rst_n``                   in     1       Synchronous reset, active low
``client<N>_req_valid``     in     1       Client N offers a request (N = 0 to 7)
``client<N>_req_ready``     out    1       Client N's request is taken in a cycle where valid and ready are both 1
``client<N>_req_data``      in     80      Request, see `Client request`_
``client<N>_resp_valid``    out    1       A response for client N is offered
``client<N>_resp_ready``    in     1       Client N takes the response
``client<N>_resp_data``     out    24      Response, see `Client response`_
``cfg_in_valid``            in     1       Configuration beat offered
``cfg_in_ready``            out    1       Configuration beat taken
``cfg_in_data``             in     64      Configuration beat, see `Configuration packets`_
``cfg_in_first``            in     1       Beat is the header of a packet
``cfg_in_last``             in     1       Beat is the last of a packet
``cfg_out_valid``           out    1       Configuration response beat offered
``cfg_out_ready``           in     1       Configuration response beat taken
``cfg_out_data``            out    64      Configuration response beat
``cfg_out_first``           out    1       Beat is the header of a response packet
``cfg_out_last``            out    1       Beat is the last of a response packet
``scan_enable``             in     1       Scan shift enable, 0 in mode ``func``, 1 in mode ``shift``
``scan_in``                 in     36      Scan chain inputs
``scan_out``                out    36      Scan chain outputs
=========================== ====== ======= ==================================================================

Every output is driven by a register, and every input is captured by a register, so each port has a
full cycle outside the block less its budget. On every handshake a transfer happens in a cycle in which
valid and ready are both 1. A valid, once raised, must stay raised with its data unchanged
until the transfer. The block keeps to the same rule on its outputs.

Scan chains 0 to 31 run through the slices, four a slice (slice s holds chains 4s to 4s + 3), and chains 32
to 35 through the top's own registers. ``scan_out`` is 0 in the RTL until scan insertion connects the chains.
In mode ``func``, ``scan_enable`` must be 0.

Client request
--------------

A client sends requests to its own slice. ``client<N>_req_data`` holds:

========= ======= ===================================================================
Bits      Field   Meaning
========= ======= ===================================================================
[79:78]   op      0 lookup, 1 learn, 2 and 3 reserved
[77:72]   tag     Returned unchanged in the response
[71:60]   port    Source port of a learn (ignored by a lookup)
[59:48]   vlan    VLAN of the key
[47:0]    mac     MAC address of the key
========= ======= ===================================================================

The key is bits [59:0], with the VLAN above the MAC. A request is outstanding from its transfer until its
response has been taken. A client may have at most 16 requests outstanding, and ready stays 0 while it
has 16. Tags belong to the client, and the block does not check them for uniqueness.

Client response
---------------

========= ======= ===================================================================
Bits      Field   Meaning
========= ======= ===================================================================
[23:18]   tag     The request's tag
[17]      hit     1 when the key was in the table when the request was served
[16:15]   status  See the table below
[14:13]   op      The request's op
[12]      --      0
[11:0]    dest    The destination of the key's entry after the request, 0 when there is none and for ``ERROR``
========= ======= ===================================================================

========== ============ =================================================================================
Status     Name         Meaning
========== ============ =================================================================================
0          ``OK``       Lookup served, or learn stored or refreshed (or left alone when nothing changed)
1          ``STATIC``   Learn found the key as a static entry and changed nothing
2          ``FULL``     Learn missed and every way of the set is valid and static, so nothing was stored
3          ``ERROR``    Reserved op. Nothing was changed, and hit and dest are 0
========== ============ =================================================================================

For a lookup, ``hit`` and ``dest`` give the entry's destination. For a learn that hits, ``dest`` is the
request's port for a dynamic entry and the stored port for a static one. For a learn that misses and is
stored, ``hit`` is 0 and ``dest`` is the request's port. For ``FULL``, ``dest`` is 0.

Table operations
----------------

The table holds 16,384 entries. An entry is a key, a 12-bit destination, a valid bit, a static bit and a
2-bit age. A key's home is given by the CRC-16 of its 60 bits: polynomial 0x1021, initial value 0xFFFF,
bits taken from bit 59 down to bit 0, no reflection and no final XOR. The CRC's bits [2:0] give the home
slice, bit [3] the bank and bits [11:4] the set. A set has four ways.

========================= ======================================================================================
Operation                 Effect on the set of the key's home
========================= ======================================================================================
Lookup                    None. A hit is the lowest way whose entry is valid with an equal key.
Learn, hit, dynamic       Age set to 0 and destination set to the request's port. Written only if either changes.
Learn, hit, static        None. Status ``STATIC``.
Learn, miss               The lowest invalid way, or else the non-static way of highest age (lowest way on a tie),
                          takes the key: valid, dynamic, age 0, destination the request's port. When all four
                          ways are valid and static, nothing is written and the status is ``FULL``.
Sweep step                Every valid dynamic entry of the set ages by one; an entry whose age is already 3 is
                          invalidated instead. Static entries never age.
Flush by port             Every valid dynamic entry whose destination equals the port is invalidated.
Flush by VLAN             Every valid dynamic entry whose key's VLAN equals the VLAN is invalidated.
Configuration write       The way that holds the key, or else a way chosen as for a learn miss, takes the key with
                          the given destination and static bit, age 0. ``FULL`` when the key is absent and all four
                          ways are valid and static.
Configuration delete      The way that holds the key is invalidated, static or not. A delete that finds no key
                          changes nothing and answers ``NOT_FOUND``.
Configuration read        None. Returns the entry at the given slice, bank, set and way.
========================= ======================================================================================

An invalidation clears only the valid bit, so a configuration read of an invalid entry shows the key,
destination, static bit and age it held before (all zero after the clear).

A key is never stored twice in a set: every operation that stores a key first compares all four ways.
Only configuration writes and deletes change a static entry.

Configuration packets
---------------------

A packet is a header beat, marked by ``cfg_in_first``, and the data beats that its command needs. Its last
beat is marked by ``cfg_in_last``, and a one-beat packet has both marks on the header. Bits [63:60] of the
header give the command.

========= ============== ======= ====================================================================================
Command   Name           Beats   Fields
========= ============== ======= ====================================================================================
1         ``WRITE``      2       Header: [12] static, [11:0] destination. Beat 2: [59:0] key.
2         ``DELETE``     2       Header: none. Beat 2: [59:0] key.
3         ``READ``       1       Header: [15:13] slice, [12] bank, [11:4] set, [1:0] way.
4         ``FLUSH_PORT`` 1       Header: [11:0] port.
5         ``FLUSH_VLAN`` 1       Header: [11:0] VLAN.
6         ``SWEEP``      1       Header: [15:0] interval in cycles between sweep steps, 0 stops the sweep.
========= ============== ======= ====================================================================================

Bits not named are ignored. Every packet returns exactly one response packet on ``cfg_out``, in the order
the packets were received. The unit serves one command at a time, so ``cfg_in_ready`` is 0 from the last beat
of a packet until its response header has been taken.

A packet is malformed when its command is not in the table, or when its last beat does not come at the
beat count the table gives (early or late). A malformed packet changes nothing and is answered with
``ERROR`` after its last beat. A beat marked first while a packet is open ends the open packet, which is
answered with ``ERROR``, and starts a new one. A beat not marked first while no packet is open is
discarded. After reset the unit discards beats until one is marked first, because the sender may not have
been reset. A command takes effect after its last beat is taken and before its answer header is offered.

The response header carries the command in bits [63:60], the status in [59:56] and, for ``WRITE`` and
``DELETE``, whether the key was found in bit [0]. Other bits are 0. A ``READ`` answer has two data beats after
the header. Every other answer, ``ERROR`` included, is a single beat with ``cfg_out_first`` and ``cfg_out_last``
both 1.

============ ============== ===============================================================================
Status       Name           Meaning
============ ============== ===============================================================================
0            ``OK``         Done
2            ``FULL``       ``WRITE`` of an absent key to a set whose four ways are valid and static
3            ``NOT_FOUND``  ``DELETE`` of an absent key
15           ``ERROR``      Malformed packet. The command field echoes the header as received
============ ============== ===============================================================================

=========== ===============================================================================
Beat        Contents of a ``READ`` answer
=========== ===============================================================================
Header      [63:60] 3, [59:56] 0
Beat 2      [63:62] age, [61] static, [60] valid, [59:0] key
Beat 3      [11:0] destination, the rest 0
=========== ===============================================================================

``FLUSH_PORT`` and ``FLUSH_VLAN`` are answered when every bank of every slice has walked its 256 sets.
``SWEEP`` is answered when every slice has taken the new interval. Each slice then starts a sweep step on one
set of each of its banks every ``interval`` cycles, in rising set order, wrapping from 255 to 0. The walk
starts at set 0 after reset, and a new interval continues it from the set where it stopped. A step already
started when a slice takes the new interval still completes, at most 6 cycles after the answer. A step waits
while the bank's maintenance slot is busy, and the next step is counted from the end of that wait, so an
interval shorter than the bank can serve (below 8 cycles under full load) gives the fastest sweep it allows.

Latency
-------

The latency of a request is the number of cycles from the cycle of its transfer on
``client<N>_req_data`` to the first cycle in which its response is offered on ``client<N>_resp_data``.
With no other traffic and ``client<N>_resp_ready`` held at 1:

================================================ =========
Path                                             Cycles
================================================ =========
Local home (home slice is the client's own)      8
Remote home (any other slice)                    33
================================================ =========

Every remote request crosses all eight ring links once, whatever its home, so both figures are exact and
independent of the slice. Under load the latency grows and responses of one client can return in a
different order from their requests (see `Ordering and collisions`_).

A configuration command's latency is not specified, but every command is answered.

Ordering and collisions
-----------------------

========================================================== ============================================================
Case                                                       Outcome
========================================================== ============================================================
One client, two requests on one key                        Served in request order. The second sees the first's effect,
                                                           and the responses are offered in request order.
One client, requests on different keys                     Order of service and of responses is free. Match by tag.
Two clients, requests on one key                           Served one after the other in an order that is free. Each
                                                           sees the table as left by those served before it. A key is
                                                           stored once whatever the order, so two learns of one new
                                                           key store it once, the second as a learn hit.
Learn and configuration write on one key                   Order free. The key is stored once. A learn served after a
                                                           static write answers ``STATIC``, and a static write served
                                                           after a learn overwrites that way.
Learn and configuration delete on one key                  Order free. The key is either absent or stored by the learn.
Learns on one set and a sweep step or flush of that set    Order free, per entry. A flush never removes an entry stored
                                                           after the flush visited its set.
Requests of several clients on one bank                    Local and ring requests are taken in turns, and the bank
                                                           is never held by one source for ever.
Injections of several slices on one ring link              Transit flits go first. A slice that has waited 32 cycles
                                                           reserves slots and is served, so no slice starves.
Configuration read of an entry during traffic              Returns the entry as it stood when its set was read.
Two configuration packets                                  Served one at a time in arrival order.
========================================================== ============================================================

Requests to different banks are independent. With uniformly hashed keys, half learns and half lookups, every
client keeping requests outstanding and ``client<N>_resp_ready`` held at 1, the sustained rate is at least 1.8
requests a cycle summed over the eight clients, and at least 0.2 for each client.

A request with a reserved op travels to its home like any other and is answered there, with the latency of
a lookup.

Reset and the clear
-------------------

``rst_n`` is pipelined to every register with the same depth of 3 cycles, so the whole block enters reset
3 cycles after ``rst_n`` is sampled low and leaves it 3 cycles after ``rst_n`` is sampled high. ``rst_n``
must stay low for at least 8 cycles. A shorter pulse is not supported.

From the third clock edge after ``rst_n`` is first sampled low, every ``_ready`` and ``_valid`` output is 0.
In mode ``func`` the value of ``scan_out`` carries no meaning. Reset discards every request, response and
configuration packet in flight, and their responses never appear. After reset every bank writes zeros to
all its sets, which takes 256 cycles, so the table is empty and the sweep is stopped.
``client<N>_req_ready`` and ``cfg_in_ready`` stay 0 from reset until that clear has ended, and rise together
for every client and the configuration port, at most 300 cycles after ``rst_n`` is sampled high. A
request offered in the first cycle after ``rst_n`` rises simply waits for ready. A scan shift leaves every
register undefined, so a reset must follow it before functional use.

Slice ports
-----------

``fdb_slice`` is placed eight times. All its signal ports lie on one edge, the spine edge. Each port is
driven or captured by a register at that edge.

=============================== ====== ======= ==================================================================
Port                            Dir    Width   Meaning
=============================== ====== ======= ==================================================================
``clk``                         in     1       Core clock
``rst_n``                       in     1       Reset from the top's pipeline (2 of its 3 cycles already spent)
``slice_id``                    in     3       The slice's number, tied at the top
``client_req_valid``            in     1       As ``client<N>_req_valid`` at the top
``client_req_ready``            out    1
``client_req_data``             in     80
``client_resp_valid``           out    1
``client_resp_ready``           in     1
``client_resp_data``            out    24
``reqring_in_flit``             in     96      Request flit from the upstream neighbour
``reqring_in_valid``            in     1
``reqring_in_reserve``          in     4       Reservation field of the incoming slot
``reqring_in_credit``           out    1       Credit returned upstream for a freed receive-buffer place
``reqring_out_flit``            out    96      Request flit to the downstream neighbour
``reqring_out_valid``           out    1
``reqring_out_reserve``         out    4
``reqring_out_credit``          in     1       Credit from downstream
``respring_in_flit``            in     40      Response ring, as the request ring
``respring_in_valid``           in     1
``respring_in_reserve``         in     4
``respring_in_credit``          out    1
``respring_out_flit``           out    40
``respring_out_valid``          out    1
``respring_out_reserve``        out    4
``respring_out_credit``         in     1
``scan_enable``                 in     1
``scan_in``                     in     4
``scan_out``                    out    4
=============================== ====== ======= ==================================================================

The slice's client ports behave as the top's, one cycle nearer, because the top adds one register each way.
Every valid, ready and credit output of the slice is 0 from the second edge at which it samples ``rst_n`` low.

Ring flits
----------

Both rings run in the order 0, 2, 4, 6, 7, 5, 3, 1 and back to 0, through the configuration station on the link
from slice 1 to slice 0.

=========== ========= ==================================================================================
Bits        Field     Request flit (96 bits)
=========== ========= ==================================================================================
[95:93]     op        0 lookup, 1 learn, 2 and 3 reserved client ops, 4 configuration write,
                      5 configuration delete, 6 configuration read, 7 other configuration command
[92:90]     home      Home slice
[89:87]     source    Requesting slice (0 for configuration commands)
[86]        bank      Home bank
[85:78]     set       Home set
[77:72]     tag       Client tag. For configuration, [0] is the static bit of a write, [1:0] the way
                      of a read, and for other commands [1:0] is 0 flush by port, 1 flush by VLAN
                      or 2 sweep interval
[71:60]     port      Learn's source port, or configuration write's destination
[59:0]      key       Key. For a flush, [11:0] is the port or VLAN, and for a sweep [15:0] is the
                      interval
=========== ========= ==================================================================================

=========== ========= ==================================================================================
Bits        Field     Response flit (40 bits)
=========== ========= ==================================================================================
[39:37]     dest      Requesting slice, 0 in an answer to the configuration unit
[36]        to_cfg    1 for an answer to the configuration unit
[35:30]     tag       Client tag. For configuration: [1:0] beat index, [2] last beat
[29]        hit       As in the client response (for configuration: key found)
[28:27]     status    As in the client response (for configuration delete, 3 means ``NOT_FOUND``)
[26:25]     op        Client op, no meaning in an answer to the configuration unit
[24:0]      data      [11:0] destination port. For a configuration read, beat k carries bits
                      [25k + 24 : 25k] of {destination, age, static, valid, key} (76 bits, 4 beats)
=========== ========= ==================================================================================

The reservation field is 0 when empty and s + 1 when it holds slice s (9 for the configuration station).
It moves one slot a cycle with the ring, whether the slot carries a flit or not. A station injects only in a
cycle in which the field arriving at it is empty or holds its own number, and it injects in every cycle in
which these rules allow it. A station that has had a flit to inject and injected none for 32 cycles in a row
reserves: it writes its number into every empty field that passes it until it has injected, then clears its
number from the fields that come round, and reserves again only when all of them are cleared. Transit flits
are never held, and injection needs two credits where transit needs one. Each slice starts with 8 credits on
each of its outgoing links, one for each place of the neighbour's receive buffer (the input register
included), and returns one credit for each flit that leaves its own receive buffer.
