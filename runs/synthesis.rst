First synthesis of both levels
==============================

Both levels were synthesized at full size from commit 59e8bd1, with
``make synth-port`` and ``make synth-quad``, at the slow corner (SS, 0.63 V,
100 C) against the functional constraints. ``voq_port`` is built at its RTL's
own ``DESTS`` = 64. ``voq_quad`` holds the four partitions as black boxes,
since their timing views do not exist yet, so its count is the top's own
logic only. The don't-use list of ``flow/cells`` applies, so every register
maps to an LVT DFFHQN.

Cell counts
-----------

=====================  ==========  ==========
kind                   voq_port    voq_quad
=====================  ==========  ==========
flops (DFFHQN, LVT)    11,371      7,725
clock gates (ICG)      4           12
inverters              12,212      9,424
buffers                255         21
other logic            46,061      20,142
tie cells              1           1
macros                 16          12
total                  69,920      37,337
SLVT share             19.5%       8.8%
=====================  ==========  ==========

The macros of ``voq_quad`` are its 8 route SRAMs and the 4 partitions. The
SLVT share is counted over all cells but macros, against the limit of 32%.

Every flop of the library that can take a scan swap has only an inverted
output (QN), and the registers keep their sense for the equivalence check, so
nearly every flop drives an inverter. That is about 11,000 inverters in the
partition and 9,000 in the top, which the size estimate of Gelada-VOQ
specification, section Size estimate, does not count. Less those, the
partition's other logic (46,000 against about 44,000) and the top's (20,000
against about 20,000) match that estimate.

The flops split by unit as follows.

=============  ======  =================  ======
voq_port unit  flops   voq_quad unit      flops
=============  ======  =================  ======
queues         7,242   xbar               4,100
select         1,338   eastcredit         2,160
writer         756     regs               813
freelist       672     alloc              597
buffer         375     route              36
boundary       352     resets             19
rx             330
pending        138
credits        121
crc            35
dequeue        12
=============  ======  =================  ======

Timing
------

Synthesis estimates the layout (wires, clock tree, port buffers) and times
the worst path against 711.1 ps less the 21 ps setup uncertainty and the 5%
derate. Its plain report, with ideal clocks, wire loads by fan-out and no
repair, is more pessimistic.

========================  ==============  ==============
figure                    voq_port        voq_quad
========================  ==============  ==============
slack, layout estimate    +11 ps          +5 ps
WNS, plain report         -75 ps          -19 ps
TNS, plain report         -16,045 ps      -156 ps
========================  ==============  ==============

The latest paths by the estimate:

=========  ===============================================================  ======
level      path                                                             slack
=========  ===============================================================  ======
voq_port   ``u_buffer.read_data[165]`` to ``ev_ecc_corr`` (ECC decode)       +11 ps
voq_port   ``u_rx.beat_data[156]`` to ``u_crc.crc_good`` (CRC compare)       +17 ps
voq_port   ``u_queues.gen_queue[71].count[6]`` to ``u_select`` record        +18 ps
voq_quad   ``u_alloc.channel_grant_dest[22]`` to ``u_alloc.held_eligible``   +5 ps
=========  ===============================================================  ======

The plain report's worst endpoints in the partition are the queue class bits
(``u_queues.gen_queue[*].high``, -75 ps) and the head fields of the queue
table. In the top they are the east credit compare (``u_eastcredit.credit_two``,
-19 ps) and the allocator's held eligibility (-12 ps).

Two settings of the synthesis script were fixed on the way, on the partition's
RTL of the time. The first run missed the clock by 23 ps on outputs such as
``al_req``. The HB delay cells are the smallest buffers of the library and stay
usable for hold repair, so the estimate had taken them for the port buffers.
Naming BUFx4 for the outputs and BUFx2 for the inputs mended that, but the
outputs still missed, because the port budgets count from the mean clock
arrival and the estimate took the tree's 153 ps off every output. The
constraints state the mean arrival only once the tree is built, so synthesis
now sets a zero clock latency.

=======================  ==============  =============================================
setting                  estimate slack  latest path
=======================  ==============  =============================================
first run                -23 ps          ``u_select`` record to ``al_req[48]``
port buffers named       -26 ps          ``u_select`` record to ``al_req[13]``
zero clock latency       +12 ps          ``u_buffer.read_data`` to ``ev_ecc_corr``
=======================  ==============  =============================================

DESTS against the placed size
-----------------------------

The requirement sets ``DESTS`` to 16, 32 or 64, whichever brings the
partition nearest 70,000 placed cells. The partition was also synthesized at
32 and 16 from the same commit, with the synthesis script's
``parameter=DESTS=N`` word, to give the arithmetic. These trials are not part
of the flow.

The specification's size estimate expects 55,000 synthesized cells to place
as 70,000, a ratio of 1.27. A second estimate of ours takes a fixed 9,500 cells for the taps and
endcaps of the partition's area and the hold buffers at its 16 macros, plus
1.1 times the synthesized count for the tree and repair, which also turns
55,000 into 70,000.

=======  ===========  ======  =============  =============  ==============
DESTS    synthesized  flops   placed, ratio  placed, fixed  SLVT at synth
=======  ===========  ======  =============  =============  ==============
64       69,920       11,371  89,000         86,400         19.5%
32       42,770       7,515   54,400         56,500         11.0%
16       29,747       5,507   37,900         42,200         8.0%
=======  ===========  ======  =============  =============  ==============

At 64 the partition would place about 16,400 to 19,000 above 70,000, and at
32 about 13,500 to 15,600 below it. So 32 is nearest by both estimates, but
only by 2,900 to 3,400 cells, which is well inside the error of either. The
first placement at 64 measures the real growth. Its placed count, and the
same growth applied to the 32 trial, should settle the choice. Both counts
are well inside the specification's ceiling of 140,000 cells.

The first placement at 64 (record First placement of both levels, run 3)
placed 82,688 cells for 69,483 synthesized. Less the 3,506 taps and endcaps,
which depend on the outline and not on ``DESTS``, the netlist grew by a factor
of 1.14. The same growth on the 32 trial gives 42,770 x 1.14 + 3,506, about
52,300 placed cells.

=======  ==============  ===================
DESTS    placed cells    distance to 70,000
=======  ==============  ===================
64       82,688          12,688
32       about 52,300    about 17,700
=======  ==============  ===================

So 64 comes nearest and stays the value of the RTL. It also keeps the
single-destination flow at line rate, which a shared queue cannot reach.

Not checked
-----------

The early sign-off check of the constraints (``make signoff-early``) gave
SIGNOFF PARTIAL, its best verdict, on both netlists: sdc, constrained and
exceptions passed, and no taps were judged on a netlist. The netlists were not
proved against the RTL. The top's count leaves out the partitions, whose views
come from their layout. Timing is the synthesis estimate alone, and no
placement has run yet.
