Scarce credit at long loops
===========================

The allocator of R27 ranked a request for a destination's last east credit
by the order of the coming fair window, and the window order repeats every
eight windows (256 cycles). With a credit loop of 32 cycles every contest
meets the next window, so port 1 reaches a window that ranks it first within
four windows. With a longer loop the contests alias against the windows. At
64 cycles they meet window numbers of one parity only, and at 128 cycles a
single window number modulo 4, so port 1 can lose every contest. At 66 cycles
the contests drift through the frame and the wait depends on where they
start. The specification gives no bound for loops longer than 32 cycles.

The run ``scarce_loops`` repeats the cases A, B and C of ``scarce`` at loops
of 64, 66 and 128 cycles. The return delay is found by measuring the loop,
as for 32 cycles. The streams start in 2-cycle steps, so that the returned
credit meets every slot of the loop against the frame:

======  =============  ======  ======================
loop    return delay   phases  phase span
======  =============  ======  ======================
64      49 cycles      32      64 cycles
66      51 cycles      128     the whole 256-cycle frame
128     113 cycles     64      128 cycles
======  =============  ======  ======================

A lone cell is late when it waits more than 512 cycles, as in ``scarce``, and
it is watched for up to 2048 cycles while the streams run. Late cells are
counted rather than stopping the run, and one mismatch at the end gives the
totals. The bench script runs it by default, and the script of the smaller
sizes only when named::

    env DESTS_RUNS=scarce_loops bash tests/run_dests.sh 16

Results
-------

These runs are at commit 87dda4a, on the ranking of R27. Each entry gives
the late cells out of the phases, and the longest wait of the cells that left
within 2048 cycles (late ones included):

=====  ====  ===============  ===============
case   loop  DESTS = 64       DESTS = 16
=====  ====  ===============  ===============
A      64    16 of 32, 80     16 of 32, 80
B      64    0 of 32, 112     14 of 32, 80
C      64    16 of 32, 84     14 of 32, 80
A      66    40 of 128, 1204  40 of 128, 1204
B      66    0 of 128, 136    0 of 128, 484
C      66    24 of 128, 956   26 of 128, 952
A      128   48 of 64, 16     48 of 64, 16
B      128   64 of 64, none   48 of 64, 28
C      128   48 of 64, 24     48 of 64, 28
=====  ====  ===============  ===============

Case A matches the aliasing argument. Half of the phases are lost at 64
cycles and three quarters at 128, and at both loops every late cell of every
case was still waiting after 2048 cycles. At 66 cycles every late cell left
while the streams ran, after 544 to 1204 cycles in case A and 556 to 956 in
case C. The first late cell and the
final mismatch at ``DESTS`` = 64 read::

    scarce_loops case A, 64-cycle loop, DESTS = 64, phase 0: loop 64 cycles, credit returned in slot 33, port 1's cell late, still waiting after 2048 cycles
    %Error: voq_model_pkg.sv:51: Assertion failed in voq_model_pkg.mismatch: scarce_loops at DESTS = 64: 256 lone cells waited past 512 cycles in 7 of 9 sweeps (case/loop: A/64: 16 of 32, C/64: 16 of 32, A/66: 40 of 128, C/66: 24 of 128, A/128: 48 of 64, B/128: 64 of 64, C/128: 48 of 64)

``scarce`` still passes with the same figures (48, 46 and 120 cycles at
``DESTS`` = 64, and 6979 cells in 54,019 cycles), since it now shares the
sweep with the new run.

Trial allocator
---------------

For comparison only, the same run was made at ``DESTS`` = 64 on a trial RTL
(branch alloc-last-pointer) that ranks last-credit requests by a pointer per
channel that also moves in windows. ``scarce`` passes there with 16, 76 and
24 cycles. ``scarce_loops`` fails with 132 late cells, all in case B and all
still waiting after 2048 cycles::

    scarce_loops case B, 64-cycle loop, DESTS = 64, phase 0: loop 128 cycles, credit returned in slot 15, port 1's cell late, still waiting after 2048 cycles
    %Error: voq_model_pkg.sv:51: Assertion failed in voq_model_pkg.mismatch: scarce_loops at DESTS = 64: 132 lone cells waited past 512 cycles in 2 of 9 sweeps (case/loop: B/64: 26 of 32, B/66: 106 of 128)

=====  ====  ================  ===============
case   loop  R27 RTL           trial RTL
=====  ====  ================  ===============
A      64    16 of 32, 80      0 of 32, 16
B      64    0 of 32, 112      26 of 32, 76
C      64    16 of 32, 84      0 of 32, 24
A      66    40 of 128, 1204   0 of 128, 16
B      66    0 of 128, 136     106 of 128, 76
C      66    24 of 128, 956    0 of 128, 90
A      128   48 of 64, 16      0 of 64, 16
B      128   64 of 64, none    0 of 64, 104
C      128   48 of 64, 24      0 of 64, 24
=====  ====  ================  ===============

As on the RTL of R27, case B did not run at its labelled loop on the trial.
Port 0's loop measured 128 cycles or irregular in every phase at 64 and 66.

Caveats
-------

In case B the high-class VC1 streams change port 0's loop. At ``DESTS`` = 64
the measured loop was 128 cycles or irregular in every phase of the 64- and
66-cycle sweeps, and at ``DESTS`` = 16 it was 72 cycles or irregular at 66,
so those rows measure another loop than their label. The slot is then
printed for each phase with the measured loop. Case C kept its loop at 64
and 128 cycles but was irregular in about a quarter of the 66-cycle phases.

The run took 273 s at ``DESTS`` = 64 and 116 s at 16 (about 2.0 million
core cycles, a third of its watchdog), and 261 s on the trial RTL, while
another long job and a second build shared the machine. Each testbench
build took 18 to 21 minutes. The trial was not run at ``DESTS`` = 16.

Reservation
-----------

The main line now replaces the ranking with a reservation per channel: a
request for a destination's last east credit that is eligible but not granted
holds that credit for its port until the port is granted it or asks the
channel for another destination or VC (Gelada-VOQ specification, section
Allocator). A first version on its branch kept the ranking as well. Its top
placed 72,811 cells against the ceiling of 72,000, and a review of it found
the credit held idle for up to 856 cycles while the holder's port served 24
other queues of the channel, and a lone cell that needed the fifth return
with three ports contending. The version on the main line drops the ranking,
which saves about 1,000 synthesized cells, and ends the hold when its port
asks for something else.

On its RTL (branch commit 56af013, the same RTL as the main line) every run
of the quad's testbench passed at ``DESTS`` = 64, and ``tests/run_dests.sh
16`` with ``scarce_loops`` added passed too. The main line's bench build
(commit edf4cd4) gave the same figures for ``scarce`` and ``scarce_loops``
at ``DESTS`` = 64, with ``scarce_loops`` in 219.8 s. No lone cell of
``scarce`` or ``scarce_loops`` is late:

=====================  ==============  ==============
figure                 DESTS = 64      DESTS = 16
=====================  ==============  ==============
scarce A, B, C         48, 64, 62      48, 48, 48
scarce_loops, late     0 of 672        0 of 672
scarce_loops, longest  176             156
=====================  ==============  ==============

The longest waits at ``DESTS`` = 64 by case and loop, in cycles:

=====  =====  =====  =====
case   64     66     128
=====  =====  =====  =====
A      80     82     144
B      108    176    160
C      94     156    162
=====  =====  =====  =====

Throughput (32 beats in 9 cycles), the latencies (17 and 2 cycles) and the
starvation figures (123, 248 and 89 cycles) are unchanged. With the
reservation taken out by the fault patch ``fw1_no_reservation``, ``scarce``
fails in case A at phase 2, where port 1's cell left only after the streams
stopped, 784 cycles after it arrived.

The same bench build showed that the last-credit contests of
``window_order``, which checked the ranking by window order, no longer fit
any frame alignment on this RTL, as expected, while every target round of
that run passed. The contests were taken out of the run.

Hold trial (review cases R1, R2 and R4)
---------------------------------------

Branch ``alloc-hold`` changes the reservation in three ways: a request that
loses to a grant of its own destination and VC also reserves (R2), a hold
ends on other requests of its port only after three slots of them in a row
while the reserved credit is in the quad (R1), and a reservation refuses only
other ports' requests for the last credit (R4). The comparison of the
channel's requests with the one granted is made from the request register,
so that only an AND-OR follows the match.

The quad's testbench was built without optimisation (``OPT_FAST=-O0``). On
the first form of the RTL every default run passed with the main line's
figures, and ``scarce_mixed``, which fails on the main line with 462 late
cells, passed on the form with the request-register comparison:

======================  ==========  ==========
sweep                   main line   branch
======================  ==========  ==========
E, 32-cycle loop        96 of 128   0, 50
E, 64-cycle loop        28 of 32    0, 82
E, 66-cycle loop        86 of 128   0, 86
E, 128-cycle loop       60 of 64    0, 146
F, limit 2              96 of 128   0, 22
F, limit 3              96 of 128   0, 22
G, refused slots        514         0
======================  ==========  ==========

Each branch entry gives the late cells and the longest wait in cycles.
``scarce`` keeps its figures (48, 64 and 62 cycles, case D 3, 833 and 46).

Trial layouts of the branch, with the main line's flow:

=====================================  ==========  ==========  ========  =======
RTL                                    top synth   top routed  setup     hold
=====================================  ==========  ==========  ========  =======
first form, winner's target muxed      40,159      73,787      -15.2 ps  +8.6 ps
request-register comparison            39,814      72,391      +12.2 ps  +9.4 ps
pairs written out once                 39,803      73,844      +15.6 ps  +8.2 ps
=====================================  ==========  ==========  ========  =======

The first form failed setup on the path from the window number through both
iterations into the reservation registers. The others meet timing but not
the top's cell ceiling of 72,000, since synthesis gives about 1,400 cells
more than the main line's 38,432, and the routed count moves by about 1,400
cells from one layout to the next.

The branch then took the main line's tap and routed-repair changes (routing
record, R29) and a register for iteration 2's pointer sets, after which the
top routed 70,560 cells at +11.1 ps setup and +7.2 ps hold (trial x4). At
``DESTS`` = 32 and 16 (``tests/run_dests.sh`` with ``scarce_mixed`` added,
without optimisation) every run passed, ``scarce_mixed`` with no late cell
and no refused slot at either size (longest waits 54, 86, 160 and 150 cycles
for case E, 24 for F and 36 for G).

Its review found a regression, and the branch was not merged (design review,
Last credit). The hold taken on a loss to the same destination and VC did
not look at how many credits were free. With FW-1 at ``DESTS`` = 64 and ports
2 and 3 streaming high-class VC1 cells to destination 2 of channel 0
(``EAST_LIMIT[1]`` = 63), the loser of each 2-against-3 slot took the hold
and moved the reservation pointer past itself, so when ports 0 and 1 lost the
last credit together the pointer ranked port 0 first, every time::

    port 1 asks in cycle 4197, port 0 takes the hold in 4199 and is granted in 4201,
    port 3 takes a hold for destination 2, VC1 in 4203; again at 4231, 4265, 4299

Port 1's cell was still waiting after 2,048 cycles in 16 of 16 phases, where
the main line's longest wait is 64 cycles. With ``EAST_LIMIT[1]`` written to 0
while such a hold stood (1 phase of 16), the hold could never be served or
released, and port 1's cell waited past 2,048 cycles too. A third probe, R1
with port 1's own traffic high class (design review, case R6), fails on the
branch and on the main line alike. The probes stand on branch
``review-hold``. A next form needs a hold from a same-destination loss only
when the grant leaves the last credit, last-credit losers ahead of such
holds, and a release for a hold whose VC limit is 0.

Wishes
------

The wishes replaced the reservation (Gelada-VOQ design review, section
Wishes). A window target is asked for with or without credit and stands until
it is granted, so a cell that select asks for only in windows still meets
the allocator, and a target refused for want of credit becomes its port's
wish, whose destination and VC keep the channel's last credit in turn. The
scarce runs now hold every lone cell to the specification's bound,
K x (4R + 1,568) + 19 cycles with R measured in each sweep, and every
reservation to H = R + 320. Every sweep covers every phase. The quad's
testbench was built by the bench scripts on the RTL laid out as R31:

=============================================  ===================  ==========  ==========
case                                           DESTS = 64           32          16
=============================================  ===================  ==========  ==========
FW-1 (A, B, C), 32-cycle loop                  94, 145, 103         77, 64, 64  77, 64, 64
                                               (bound 53,267)
the same at loops of 64, 66 and 128 cycles     at most 237, 224,    at most     at most
                                               338                  256         256
R1 (case E), loops of 32, 64, 66 and 128       126, 190, 196, 273   94 to 276   94 to 276
R2 (case F), limits 2 to 8                     85                   62          62
R4 (case G), limit 8, 128-cycle loop           218 (bound 65,555)   65          65
R6, the waiting port's own traffic high class  129                  98          98
F2, three ports contend                        126                  111         111
FW-1 with two streams to one other             170                  62          62
destination
``EAST_LIMIT`` written to 0 and raised         94                   94          94
W-1, a closed VC ahead of another VC's cell    105 (bound 8,448)    27          27
=============================================  ===================  ==========  ==========

Each entry is the longest wait in cycles. No cell was late. In case G, 215
requests went through with two credits free and 825 were refused for the
last credit, and 21,876 target requests that followed a granted one made no
wish. Case D holds the reserved credit idle for 8 cycles at most, against H =
375. Throughput (32 beats in 9 cycles), the latencies (17 and 2 cycles) and
the starvation sweeps (123, 248 and 101 cycles for three, four and two
streams) hold. The two-stream figure was 89 cycles on the reservation.

Below 64 destinations port 0's shared queue asks once in four slots, so case
F at limits 5 to 8 never makes the credit scarce and no reservation is taken
there. A window takes a returned credit one slot earlier than before, so a
steady FW-1 stream's returns never fall in 4 of the 16 slots, and a nominal
66-cycle loop settles at 64 cycles in 72 of 128 phases of case A. Each phase
therefore also runs a contest in which the lone cell follows the stream's
first cell, and the check that a returned credit met every slot of the frame
applies to those first contests.

Copies of the RTL with the reservation taken out, with no wish ever made, or
with the window target asked for only with credit fail the scarce runs and
``reserve_channels``, with the allocator watch bound (for example "1 wishes,
but the reservation went to no port that has one") and without it (a lone
cell still waiting past 54,291 cycles, and "return 2 of 5 in pointer order:
... went to port 0, the reservation holds it for port 1").
