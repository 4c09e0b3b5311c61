Reservation threshold and the client limit
==========================================

This record covers the bench's ``workload`` run over ten seeds, on the RTL before and after commit f6b5e1f.
The figures came from ``tests/run_bench.sh`` and ``fdb_tb +test=workload +seed=N``. Station counts came
from a probe copy of the bench, kept outside the repository, that counted each station's reserving,
pending, injecting and transit cycles over the 5,000 measured cycles.

Client limit
------------

The first bench runs found clients with up to 20 requests outstanding, against the interface's limit of
16::

    client0: 17 requests outstanding, limit 16 (cycle 310, workload)

The slice counts a request from its own port to its response, and the two boundary skid buffers of the top
hold four more that it never sees. The top now counts each client's requests from the transfer at its port
to the response taken there, and holds the request buffer's ready at 0 at 16. Holding clients to 16 cost
throughput, which showed the second fault.

Reservation threshold
---------------------

With the 16-cycle wait of the first RTL and resp_ready held at 1, the rate fell below the specification's
1,800 requests per 1,000 cycles on two of ten seeds::

    seed 2: FIGURE requests_per_kcycle 1775  FIGURE slowest_client_requests_per_kcycle 206  BENCH FAIL
    seed 8: FIGURE requests_per_kcycle 1772  FIGURE slowest_client_requests_per_kcycle 207  BENCH FAIL

The probe showed every request-ring station reserving about a tenth of the time (499 to 704 of 5,000
cycles) and pending injection three quarters of the time. A station held by another's marks waits longer
and reserves in turn, and the marks of a served station stay on the ring for a revolution. The request
ring ran near 82% occupancy. With reservation switched off in the probe copy it ran near 98% and the rate
was 2,180 to 2,224, so the marks, not the links, set the limit. QUEUE_DEPTH 8 alone gave 1,854 to 2,051.

The wait before reserving is now 32 cycles. No station reserves under uniform load, and under the hot
spot every request-ring station still reserves (1,429 to 2,022 of 4,000 cycles) and every client is
served.

============================== ============== ============== ====================
Figure                         16 cycles      32 cycles      32 cycles, depth 8
============================== ============== ============== ====================
requests_per_kcycle (3 seeds)  1,772 to 1,803 2,186 to 2,224 2,197 to 2,225
slowest client (3 seeds)       206 to 215     242 to 261     251 to 257
mean latency, cycles           52 to 56       48 to 50       49 to 52
hotspot slowest client         30             16 to 23       16 to 23
============================== ============== ============== ====================

Over ten seeds the released RTL (32 cycles, QUEUE_DEPTH 8) gives 2,155 to 2,230 requests and 247 to 266
for the slowest client. The hot-spot figure is responses per 500 cycles and has no limit of its own. The
run fails only when a client gets none.

Not checked: the probe counted only stations, not bank queues, and no seed beyond ten was run.
