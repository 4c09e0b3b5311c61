Slice clock tree and routing
============================

These runs took ``fdb_slice`` from its placement (run 4 of the slice placement record) through the
clock tree, repair, routing and the hand-off files. Every stage ran at eight threads. Timing is at both
corners, slow (SS, 0.63 V, 100 C) and fast (FF, 0.77 V, 25 C), with the SRAMs on their typical view and
10% derates, and with port budgets read against the registers' mean clock arrival on the built tree.
Clock arrivals are midway between the early and late latency, as the port budgets count them.

Clock tree
----------

The first tree was the stock build with the SRAM clock pins taken off before it and hung afterwards
straight on the register tree, on the net whose arrival came nearest 25 ps before the earliest register::

    Clock after clock tree: registers=6261 first_ps=234.2 last_ps=513.4 skew_ps=279.2
                            macros=10 macro_early_ps=-427.9..-5.9

Read with the SRAMs taken off again, the tree itself was sound (registers 252 to 281 ps, 28 ps apart). Each
SRAM clock pin is 25 fF at the far corner of its macro, 42 um up the pin channel from the nearest row, and
hanging that load on upper tree nets slowed every register below them. The root was also at fault: the
builder put its two root buffers 48 um from the clock pin, so the port's BUFx2 driver charged that wire,
and the root buffer's output came at 95 ps.

The script now moves the root buffers to the clock pin, which brought the earliest register from 252 to
216 ps. Each SRAM gets a buffer of its own at the mouth of its channel. Hung on tree nets near the mouths,
these buffers took 65 to 72 ps to the pin even as BUFx12f, and no tree net near a channel was early enough.
Each bank now has a branch of its own, a buffer beside the root buffers on the clock pin, that feeds its
five SRAM buffers. The branches are sized first (while every SRAM of the bank is more than 15 ps too early
or any is late), then each SRAM buffer a step at a time, keeping the size that came nearest 25 ps. A
branch that started as BUFx12f delayed the registers by 8 ps through its input load on the port's driver,
so the branches start as BUFx4 (they ended as BUFx6f).

============================== ============ ============ ============ ========== ===========
Slow corner, after clock tree  First reg ps Last reg ps  Mean ps      Skew ps    SRAMs early
============================== ============ ============ ============ ========== ===========
Stock tree, SRAMs on the tree  234.2        513.4        318.4        279.2      -428 to -6
Root at pin, SRAMs on branches 209.1        235.0        223.7        25.8       23.8 to 30.3
============================== ============ ============ ============ ========== ===========

The port registers lie within 10.1 ps of the mean at the slow corner and 6.2 ps at the fast one, and the
69 clock gates take their test enable from ``scan_enable`` alone. At the fast corner the SRAMs are only
-2 to 8 ps early, because their branch is mostly wire, which does not speed up with the cells. Their 50 ps
hold is met there by hold buffers.

Repair and global route
-----------------------

The first repair left setup at -8.2 ps on a clock gate enable, from ``reqring_in_valid`` to
``u_reqring_station.g_place[0].u_gate.u_icg/ENA``. The gate's clock comes about 100 ps before the
registers' mean, from which the 612 ps input budget counts, and the port's driver took 44 ps into a
fanout of eight. Every port then got a buffer of its own (``buffer_ports``, 239 inputs and 177 outputs),
which sign-off also asks for, and the same repair closed setup.

=================================== ====== ====== ========= ========= ======= ======= ====== ========
Stage                               WNS ps TNS ps Hold slow Hold fast Hold    SLVT    Cells  Cell um2
                                                  ps        ps        buffers
=================================== ====== ====== ========= ========= ======= ======= ====== ========
Clock tree, before repair           -66.2  -235.5 -41.7     -33.9     0       4.8%    24,614 4,258
Repair, no port buffers             -8.2   -20.8  15.8      2.2       3,569   4.3%    28,187 4,519
Repair, port buffers                +8.2   0      15.8      2.2       3,331   4.2%    28,366 4,532
Global route, before repair         -2.9   -4.2   15.2      -7.7      3,331   4.2%    28,366 4,532
Global route, after repair          +1.5   0      16.2      4.8       3,651   4.2%    28,688 4,556
=================================== ====== ====== ========= ========= ======= ======= ====== ========

Setup is at the slow corner, where it is worst. The fast corner kept over 100 ps. The hold buffers take
5.8% of the cell area at global route, and utilisation is 55.7%. Global routing needed two extra
iterations to clear its overflow and ended with none (M2 29%, M3 36%, M4 22%, M5 8%, M6 3% of the
derated tracks). At its parasitics the registers lie between 216.9 and 245.5 ps (mean 232.9) and the
SRAMs 19.0 to 35.8 ps before the earliest register.

Detailed route
--------------

Detailed routing ended clean after twelve iterations (8,710 markers after the first, then 1,246, 835,
129 and down to 61, where it held for two iterations before the stubborn-tile passes cleared it). Every
marker from the fifth iteration on lay within 2 um of the spine edge, where the M4 pins leave the die
beside the first M5 straps::

    violation type: Short
        srcs: net:VSS net:respring_out_reserve[2]
        bbox = (0.2480, 59.9510) - (0.2810, 59.9530) on Layer M4

Each such pin sits at the height of a VSS rail, whose via stack up to the strap at x = 0.3 um lands an M4
pad across the pin's exit. The router found a way round in the end, at the cost of about 25 minutes.
The antenna check found nothing, as the kit has no antenna rules.

Extracted, the slice kept setup at both corners but missed hold at the fast corner by 0.5 ps, on a scan
path that sign-off times in both modes::

    fail hold/func/FF: -0.000479 ns, u_bank0.u_local_queue.g_entry[2].entry_data[69]$_DFF_P_/QN
                                     to u_client_port.request_key[40]$_DFFE_PP_/SI

Hold at the fast corner fell by 5 ps between global route and extraction, which used up the 6 ps margin
of the global-route repair.

Hold on the routed slice
------------------------

Two hold repairs on the extracted slice were tried and stopped. Both inserted 58 buffers at a margin of
5 ps and routed the changed nets again on the routed database. The first let the legaliser move
neighbours (504 nets to route again), the second locked every placed cell (116 nets). Each rerouted the
whole die tile by tile, about 22 minutes an iteration on a busy machine, and each stopped in its third
iteration on pins that the repair had not touched::

    [ERROR DRT-1231] Pin u_maint.maint_key\[44\]$_DFFE_PP_/SE does not have access point
    [ERROR DRT-1231] Pin u_bank0.u_local_queue.g_entry\[4\].entry_data\[72\]$_DFF_P_/SI does not have access point

The routed slice is now trimmed instead (``hold_trim.tcl``, stage 5_3_trim). For each register that
misses hold at either corner, the leaf buffer that clocks it is swapped for its SLVT twin, which has the
same layout but for the implant, so that no wire changes. The swap is undone if it costs setup anywhere
or worsens hold. One buffer was swapped (``clkbuf_leaf_142_clk_regs``, nine registers of the client
port), and hold at the fast corner went from -0.5 to +0.3 ps. This meets sign-off but leaves nothing of
the 4 to 6 ps that flat timing needs. That margin must come from the global-route repair, whose hold
margin should rise from 6 to about 11 ps in the next routing run.

Result
------

================================== ============= =============
Figure (extracted, after the trim) Slow          Fast
================================== ============= =============
Setup WNS, TNS                     +10.1 ps, 0   +90.2 ps, 0
Hold WNS                           +16.6 ps      +0.3 ps
Registers, first to last           200.6-225.7   116.7-134.3
Mean register arrival              213.2 ps      125.7 ps
Register skew                      25.1 ps       17.5 ps
Port registers from the mean       7.7 ps        6.9 ps
SRAMs before the earliest register 26.9-39.6 ps  -0.1-14.1 ps
================================== ============= =============

The slice has 28,688 cells in 4,556 um2 (55.7% utilisation with the macros), 4.2% of them SLVT, and 3,651
hold buffers (266 um2, 5.8% of the cell area). Global routing ended with no overflow, detailed routing
with no marker. The register insertion meets the 220 ps budget on its mean and exceeds it by 5.7 ps at
the last register. The SRAM branches were tuned on placement estimates, and extracted they come 27 to
40 ps early at the slow corner, up to 10 ps beyond the 30 ps aimed at. Their clock pins see 63 to
109 ps of slew at the typical corner in sign-off's timing, through the 42 um wire up each pin channel.
Sign-off does not hold macro clock pins to its 60 ps limit, but the next clock tree should keep the last
SRAM buffer at BUFx12f and add the delay ahead of it.

Runtimes: clock tree 2 min 30 s, repair 2 min 30 s, global route 8 min 50 s, detailed route 1 h 43 min
(beside a four-thread route of the top and sign-off runs on the same machine), finish 1 min 40 s, views
1 min 50 s, extraction and trim 2 min 30 s. The two stopped hold repairs took 56 and 47 minutes.

Not checked here: flat timing with the top, IR drop of the slice beyond sign-off's own run, and
whether the trimmed clock buffer changes the timing views by more than their rounding.
