Haslemere-FDB design review
===========================

The architecture in the Haslemere-FDB specification was reviewed before any design work by reviewers who
had no part in it, working concrete cases through it step by step and reporting only faults they could
show. The last three rows come from a second review, and the specification carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A credit passes six registers and can be spent again seven cycles later. A six-flit receive buffer
       caps a link at 6/7 of a flit a cycle, which leaves too little above the 0.79 that 1.8 requests a
       cycle need, because an injection needs two credits.
     - Serious
     - Eight-flit receive buffers, which allow 8/7 and let a slice inject into a single free slot. The
       credit loop is stated register by register, and a register added to it needs a larger buffer.
     - ``workload``, and the model run ``ring``, which checks the loop at the model's size (three
       registers and two to three places) rather than the eight places over seven cycles
   * - Reservation worked by withholding transit. With all slices reserving and holding one credit, or
       with one free place just downstream of a reserving slice that needs two, no slice forwards transit
       and no credit returns. The ring stops, then the banks, then all clients.
     - Serious
     - Transit is never held. A waiting slice writes its number into the reservation field that travels
       with the ring, and the others hold only their own injections.
     - Model run ``ring``, started from the filled rings, and ``hotspot``
   * - A configuration read answer takes four response flits, but the arbiter reserved one place in the
       bank output buffer. Under remote load a read granted to maintenance loses flits and the
       configuration unit waits for ever, and waiting for four free places starves the read instead.
     - Serious
     - The maintenance unit holds the entry and sends the answer flits one at a time straight to the
       response ring injection, in round robin with the two output buffers. A transit read is issued only
       when its result has a place, counting reads in flight.
     - ``config_read_load``
   * - Key K is installed as static on port 3. A learn of K from port 7 hits and writes destination 7, and
       neither flush nor sweep repairs it.
     - Serious
     - A learn that hits a static entry writes nothing and answers ``STATIC``.
     - ``directed_table``, model run ``bank``
   * - Software reads a set and writes static K into way 3 while a learn of K takes way 2. The set holds K
       twice, and a one-hot hit select returns the OR of two ports.
     - Serious
     - Writes and deletes name the key, and the home bank compares all four ways in the same
       read-modify-write as a learn. Hit select takes the lowest matching way.
     - ``config_race``, model run ``bank``
   * - Registers spread over 50 ps with the SRAMs 50 ps ahead of the earliest register give 100 ps of flat
       skew, and 110 ps with the mismatch between slice clock pins.
     - Serious
     - SRAMs arrive 20 to 30 ps early, and registers lie within 40 ps of each other across all levels,
       mismatch included, which gives 70 ps.
     - Flat clock report
   * - Each remote request crosses the link from slice 1 to slice 0, where the configuration station adds
       a register. The remote latency is 33 cycles, not the 32 first tabled.
     - Minor
     - The latency table counts the station, and the latency run expects 33 remote and 8 local.
     - ``latency``
   * - With ring inputs grouped above ring outputs, one pin order on MY and R0 slices makes southward
       half-hops about 77 um and northward ones about 107 um, and the buses of the east column overlap in
       the spine.
     - Minor
     - Input and output pins of each ring alternate bit by bit, centred at one height, which makes both
       directions about 92 um a half.
     - Floorplan check script
   * - The unit takes the header of a write and the block is reset. The sender, not reset, goes on with
       the data beats, and the unit decodes a key beat as a header, which can write an arbitrary entry.
     - Minor
     - ``cfg_in_first`` marks each header, and after reset the unit discards beats until one is marked
       first.
     - ``reset_config``
   * - All clients learn one key homed in slice 0, and one bank is busy. A reserving slice could inject
       over the marks of others, so the slices upstream took each freed credit and one slice starved for
       ever.
     - Serious
     - No exemption for a reserving slice. A slice injects only when the passing field is empty or holds
       its own number, and it reserves again only after all its earlier marks are cleared.
     - ``hotspot`` (every answer within 500 cycles), model run ``ring_hotspot``, and model run
       ``ring_exempt``, which must fail
   * - A reset shorter than the three-cycle reset pipeline leaves ready at 1 when ``rst_n`` rises. A
       request accepted in the first cycle after is then discarded by the reset still on its way.
     - Serious
     - A minimum ``rst_n`` low time of 8 cycles, longer than the pipeline, so that ready and valid are 0
       before reset ends.
     - ``reset_traffic``, at exactly 8 cycles with a request in the first cycle after
   * - A delete of an absent key went through the victim choice of a write and invalidated an unrelated
       entry of the set.
     - Serious
     - Victim choice and ``FULL`` apply only to learns and writes. A delete that finds no key changes nothing and
       answers ``NOT_FOUND``.
     - ``directed_config`` on a full set, model run ``bank``
