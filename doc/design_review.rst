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

Findings on release 1.0
-----------------------

A clean rebuild of release 1.0 and a trace of its hold cells gave the findings below. Release 1.1 (runs
32 and 33) carries each fix, and the README names the run that measures it. The first 1.1 build (runs 29
and 30) added the last finding of the table, which release 1.1 mends.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - Hold cells took 8.9% of the total cell area, three quarters of the slice's on scan chain links
       between flops of different clock leaves, and all were ``BUFx2`` because the flow's list of cells
       not to use leaves out the kit's delay cells.
     - Moderate
     - Chains are walked leaf by leaf after the tree (``flow/scan_reorder.tcl``), and the hold repair
       takes the LVT delay cells ``HB1xp67`` to ``HB4xp67``.
     - ``make hold-classes`` (tables in ``runs/hold-closure.rst``), the flat clock report's hold share
       against 5%, ``make scan-shift`` on the reordered chains
   * - Fast-corner hold was +0.76 ps in the slice and +2.5 ps at the top and flat, under the 1.3 ps by
       which a placement's registers can differ from the slice's latency figure.
     - Moderate
     - The top's repair at global route holds 10 ps. Flat timing judges hold against 3 ps.
     - Sign-off of each level (slice +7.8 ps, top +7.6 ps), ``make flat-timing`` (+6.7 ps)
   * - Two clean builds differed by up to 1.7 ps of slack and 26 cells.
     - Minor
     - The stages are compared by DEF (``scripts/compare_builds.sh``). The README and the specification,
       section Repeatability, state what repeats and what does not.
     - The comparison of the release build with the development build, recorded in
       ``runs/hold-closure.rst``
   * - The placed slice utilisation passed only by rounding (53.04% against at most 53.0).
     - Minor
     - The specification's 53% is held within one point, 52.0% to 54.0%, and the unrounded figure is
       judged.
     - ``make figures``
   * - A clean ``make signoff`` took over six hours, longer than a working session.
     - Minor
     - The README gives the run time of the release build on the current machine.
     - The release build's log
   * - The integration notes quoted run 20 for a release built in runs 22 and 24.
     - Moderate
     - The notes are generated from a template by ``scripts/integration_notes.py`` from the release
       build's databases and reports.
     - ``make integration-notes``
   * - The notes said that each SRAM counts 1.5 mW, where the sign-off adds that to what the SRAM's
       Liberty states and each SRAM counts about 4.5 mW.
     - Moderate
     - The README, the specification's section Power and the integration notes give the sign-off's power
       by group and say that the static drop is judged at the higher SRAM current.
     - Sign-off power figures of both levels
   * - The release was named by a tag that is not in the repository.
     - Minor
     - The README keeps a release table with the commit, date, runs and verdicts of each release.
     - README, section Releases
   * - The first 1.1 build missed flat setup by 7.7 ps on five endpoints from ``cfg_in_valid``: the top's
       flow constraints asked 40 ps more hold on the configuration inputs than sign-off, the repair met it
       with a delay cell four times slower at SS than at FF, and flat timing counts the input budget from
       a mean 16.9 ps later than the top's own.
     - Serious
     - The hold guard band on those inputs is 20 ps, from the measured error of the global route's
       estimate there (9 to 29 ps), and the configuration inputs get a 20 ps setup guard band in the
       repairs (``constraints/fdb_top_flow.sdc``).
     - ``make flat-timing`` (setup +8.1 ps, run 33), the top's sign-off (hold +7.6 ps), the probe tables
       in ``runs/hold-closure.rst``

Review of the gated SRAM clocks
-------------------------------

The plan for gating the SRAM clocks was reviewed once before the work, from the requirements and the plan
alone. Release 1.2 carries each fix, and the last column names what covers it.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A gate of delay g added to an SRAM branch as one more level, with the SRAM clock pin's arrival kept,
       moves the branch point g up the tree. The launch clock of the read, compare and select path is then
       g longer and late-derated, and its capture clock g longer and early-derated, so the path loses
       0.1 g under the 5% derates, 2 to 3 ps at SS against 1.1's +2.5 ps.
     - Serious
     - The gate takes the place of the last buffer of its SRAM branch, at the mouth of the macro's pin
       channel. The SRAM branches leave the tree at the clock pin, as in 1.1, so the shared clock of the
       read path is unchanged. Two repeaters a bank keep the gates' clock slew low, and the tree puts every
       SRAM clock pin 22.5 to 26.9 ps before the earliest register at its estimate (17.9 to 34.7 ps
       extracted, against 26.2 to 41.5 ps in 1.1's slice rebuilt).
     - The slice's sign-off setup at SS (+8.0 ps, runs 37 and 42) and the worst setup endpoints with their launch
       and capture clock arrivals (``make worst-paths``, ``runs/gated-sram-clocks.rst``). The read path
       itself keeps +84.4 ps (1.1: +131.1 ps), and the slice's worst paths are clock gate enables
   * - A registered "queue head valid" enable is 0 in the cycle after a request enters an empty queue, when
       the head is read, and a reset value of 0 gates the first initialisation write, so set 0 of every
       macro is never cleared.
     - Minor
     - The enable is not registered. It is the macro's own ``ce_in``, taken from the arbiter, which keeps
       434 ps of slack at synthesis and 22 ps or more at the gate after the tree. A registered enable would
       have been built from next-state terms and been 1 in reset.
     - The locked bench's reset runs (``reset_traffic`` and ``reset_config``, with an access in the first
       cycle after reset), and ``make sram-count``, which fails if any access finds its gate closed and
       did fail on a gate that drops writes
   * - The power budget counted 0.4 writes a cycle in a slice, but a learn writes two macros or one, never
       both, so a slice writes at most 0.275 macros a cycle, and the block's figure did not follow from the
       slice's.
     - Minor
     - The budget is about 1.65 accesses a cycle in a slice outside the initialisation. The workload
       measures 1.30 reads and 0.18 writes a cycle, and 1.955 accesses a cycle with the initialisation,
       which the sign-off's power counts. The expected power is derived from the count before the build.
     - ``make sram-count`` and the sign-off's power at both levels (specification, section SRAM clock
       gating)

Findings on release 1.1
-----------------------

The review of release 1.1 gave these findings.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Finding
     - Severity
     - Fix
     - Covered by
   * - The slice's setup fell from +8.8 ps (1.0) to +7.4 ps (run 26) and +2.5 ps (run 28), and no record
       named the slice's worst setup path or what moved it.
     - Moderate
     - ``make worst-paths`` gives the five worst setup endpoints of each level at SS with start, end, launch
       and capture clock arrival and logic levels, and flat timing gives the same table. ``runs/`` records
       them for each build of 1.2 with what changed from 1.1.
     - ``runs/gated-sram-clocks.rst``
   * - The top's detailed route did not repeat at 12 threads, and its cause was not found.
     - Moderate
     - The top's detailed route of the 1.2 build was run twice from one global route database and compared
       iteration by iteration by ``scripts/compare_route_logs.py``, and by DEF. Both agreed in all seven
       iterations and gave the same DEF. Release 1.2's build from an empty folder (run 43) gave the same
       router log in all five iterations and the same final DEF as a rebuild of the top on the first 1.2
       build's stages (run 41). The cause of 1.1's difference is not known.
     - ``runs/gated-sram-clocks.rst``, sections Repeatability (run 39) and Release build of 1.2 (runs 42
       to 44)
   * - The top's input ports carry 1,421 of its 1,498 hold cells, because its port registers are clocked 26
       to 32 ps after the mean arrival from which the port budgets count.
     - Minor
     - Not mended in release 1.2. The README lists it as an open item.
     - README, section Open items

Findings on releases 1.3 and 1.4
--------------------------------

The plan for spare cells (release 1.3) and the first metal-only ECO (release 1.4) was reviewed once before
the work, from the requirements, the plan and the project's scripts and records, by a review that worked
cases across operation, mode changes and budgets. It gave these findings, and the specification carries
each fix.

.. list-table::
   :header-rows: 1
   :widths: 34 9 35 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A spare flop with its clock and scan pins tied reaches the scan swap, which stops on a sequential
       cell with no scan twin, or the stitch, which takes every SDFH flop into a chain. A chain then shifts a
       constant from its first spare on, and a stitch that skips spares leaves flops outside every chain.
     - Serious
     - The spare flop comes in as a plain flop with only its data input tied low. The scan swap makes it an
       SDFHx1 in its fixed place, with its scan enable on ``scan_enable``, and the stitch and the reorder
       take it like any other flop.
     - ``make scan-shift`` and the floorplan check on the 1.3 builds (runs 47, 48, 53 and 54), and scan
       shift on release 1.4's top (run 59)
   * - A spare flop with a tied clock stops the slice's clock tree script, which checks the test enable of
       each register clock driver, and the latency, budget and clock scripts, which need a clock arrival at
       every register. A dont_touch flop stops the tree builder, and a flop hung on a leaf later adds a
       sink that the ECO's frozen clock tree rejects.
     - Serious
     - The spare flop's clock pin joins the clock net at the floorplan, so the tree builder hangs it on the
       nearest leaf. The gates and tie cells are dont_touch, and the flop is not.
     - The 1.3 builds' clock tree stage, ``make clock-report`` and ``make budget`` (runs 53 and 54), and
       the ECO configuration's frozen clock tree (runs 58 and 59)
   * - A reset joined at the configuration unit's shared idle decode also loads ``answers``, ``out_data``
       and the flit fields, which have no reset. Reset in the middle of a reply then changes their next
       state, and equivalence with the patched RTL fails.
     - Serious
     - The ECO rewires only the load pins of ``out_first`` and ``out_last``, chosen from the slack of both
       inputs, and the sign-off's equivalence runs on the rewired netlist before routing.
     - ``make eco-equiv``, the ECO configuration's equivalence against the resynthesised patched RTL on
       the rewired database before its route: it fails on release 1.3's unedited top on the next states of
       the two registers alone, and passes on the rewired database (runs 55, 58 and 59)
   * - With clusters only in the spine, a client 0 register at the die edge is about 117 um from any
       cluster, and an ECO there adds about 230 um of wire to a path of the class of flat timing's second
       worst.
     - Serious
     - Twenty clusters at the top: four at the configuration unit, two in each row of plain ring stations
       and one inside each client boundary register fence.
     - ``make spare-figures``: the largest distance from a register to its nearest cluster at each level
       (release 1.3: 14.71 um in the slice, 29.73 um at the top)
   * - A one-net route ECO rerouted the whole slice (run 22), and the top's timing ECO did not finish (run
       16). Rerouting the top after rewiring two registers moves other nets, the clock trunk among them,
       and a metal-only change has no cell with which to mend the hold that this costs.
     - Serious
     - The ECO's route holds every other net's wiring, and the script checks before writing the GDS that
       every net but the changed ones has the wiring of release 1.3. The ECO's goal is rerouted nets equal
       to changed nets.
     - The ECO configuration's frozen figures and the wiring check, seen to fail on a route that moves
       another net (runs 50 and 51). On run 48's top the held route changed no other net but left three
       M3 corner-spacing markers against held wires, which the router did not report (run 55); the ECO
       route now runs the kit's DRC deck on a window round its nets, which fails on them, and release 1.4
       routed with none (runs 56, 58 and 59)
   * - Utilisation counts cells and macros over the 20,793 um² core, so 24 clusters of 1.50 um² cost 0.17
       points of the slice, not 0.54.
     - Minor
     - The plan gives about 53.4% placed for release 1.3.
     - The figure script's placed utilisation and ``make spare-figures`` (release 1.3: 53.42% placed,
       spares 0.173 points)
