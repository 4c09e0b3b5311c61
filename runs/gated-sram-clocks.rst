Gated SRAM clocks (runs 34 to 37)
=================================

Release 1.1 (runs 32 and 33) signed off at 55.4 mW for a slice and 461.4 mW for the whole block, and
45.0 mW of the slice's figure was its ten SRAMs. The SRAM's Liberty charges 1.345 pJ on each rising and
falling clock edge whether or not ``ce_in`` is high, and every SRAM clock pin was driven straight from the
tree, so each macro took 2.86 mW of clock power in every cycle. Release 1.2 puts a clock gate in each SRAM
wrapper, enabled by the macro's own ``ce_in`` and with ``scan_enable`` as its test enable.

Access count
------------

``make sram-count`` runs the bench's workload with a counter bound into every SRAM wrapper. Slice 0 makes
1.955 accesses a cycle over its ten macros (7,060 reads and 3,547 writes in 5,426 cycles, 2,560 of the writes
in the initialisation), and every macro was clocked in exactly the cycles that accessed it::

    slice   cycles   reads  writes  accesses a cycle  SRAM mW
    0         5426    7060    3547            1.9548    20.59
    ...
    count_sram_accesses: PASS, every macro was clocked exactly in the cycles that accessed it

On a copy of the RTL whose gates drop the write cycles (``tests/cases/sram_gate_drops_writes.sed``) the
count fails, as it must::

    ERROR fdb_tb.dut.u_slice0.u_bank0.u_result_sram.u_access_count: the access of cycle 18 found its clock gate closed
    check_sram_count_fails: the count rejected the clock gate that drops writes, as it must

From the count the specification derives about 32.6 mW for a slice and 279 mW for the whole block (section
SRAM clock gating).

Clock tree (run 34)
-------------------

Run 34 is the development build at commit efdea61 and later, taken to the clock tree and, in its last form,
to detailed route. The gate's enable is the arbiter's output, which keeps 434 ps of setup slack at
synthesis with ideal clocks, so it is not registered. After the tree it is timed at the gate's enable pin,
against the gate's clock pin, which leads the SRAM clock pin by the gate's delay and the pin channel's
wire.

With each gate in the place of 1.1's SRAM buffer and driven straight from its bank's branch, the far gate
saw a clock slew of 166 ps over 110 um of row. Its enable setup time rose to 127.5 ps and its enable slack
fell to -21.8 ps::

    205.8    5.5  907.5 ^ u_bank0.g_key_sram[3].u_sram.u_clock_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_L)
    166.3   49.3 1043.2 ^ u_bank0.g_key_sram[3].u_sram.u_clock_gate.u_icg/CLK (ICGx8DC_ASAP7_75t_L)
                -127.5  885.7   library setup time
                         -21.8   slack (VIOLATED)

Repeaters along each macro row sharpen the gates' clock. The tree script was run on the same placement
with each arrangement:

========================================= ======================= ===================== ====================
SRAM branch of each bank                  SRAM clock pins before  Outside 20 to 30 ps   Worst enable slack
                                          the earliest register                         after the tree
========================================= ======================= ===================== ====================
Branch to the gates                       16.7 to 30.4 ps         4                     -21.8 ps
One BUFx12f repeater, row middle          18.7 to 29.4 ps         3                     +11.8 ps
The same, branch up to BUFx16f            16.4 to 27.0 ps         6                     +13.3 ps
One BUFx16f repeater                      19.1 to 29.7 ps         2                     +13.5 ps
One BUFx24 repeater                       16.3 to 27.2 ps         6                     +17.4 ps
Two BUFx8 repeaters                       8.9 to 13.3 ps          10                    +29.4 ps
Two BUFx12f repeaters (release 1.2)       22.5 to 26.9 ps         0                     +22.1 ps
========================================= ======================= ===================== ====================

Every arrangement sized every gate to ICGx8DC. With one repeater the end gates of the row stay late,
because the repeater's net spans the row. Two repeaters, one over the three western macros and one over the
two eastern ones, put every SRAM clock pin inside the window. The SRAM branches leave the tree at the clock
pin as in 1.1, so the read path's launch and capture clocks still share only the port.

At global route the development build read setup -2.0 ps at SS (estimate) after its repair, on the
response ring station's gate enable from ``respring_in_valid``, the same class of path as in 1.1, with no
overflow, and went on to detailed route.
