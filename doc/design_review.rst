========================
Gelada-VOQ design review
========================

The plan of Gelada-VOQ was worked through with concrete cases before design
work, and again after its first fixes. Each row below is a case that failed
on the plan as it then stood, with its severity, the fix now in Gelada-VOQ
specification, and the test or run that covers it. Runs named ``test=...``
belong to the testbench ``voq_quad_tb``. The three counterexamples of the
protocol models (Gelada-VOQ specification, section Protocol models) fall on
cases DR-1, DR-11 and DR-14 and are named in those rows.

The failing cases DR-10 to DR-15 are kept as faults of the sign-off
configurations. Every whole sign-off run puts each of them back into a copy
of the RTL and requires the run named in its row to fail (runs, Review cases,
section Faults in sign-off).

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Queue (5, VC0) holds only H. H's descriptor read is clocked at the same
       edge at which the link of N writes H's next field, so the read returns
       a stale pointer. H is sent twice, N never, and its VC loses a credit.
     - high
     - When a link lands while a queue's last cell is dequeued, the table
       takes the new head from the link. The table never relies on a read of a
       row written at the same edge.
     - ``test=link_dequeue``, a second and third cell linked at every offset
       from 2 to 20 cycles behind the first, in both slot phases. The
       pipeline model's counterexample "link meeting the last dequeue" is
       this case.
   * - DR-2
     - A queue holds H then N, and both requests are granted in consecutive
       slots. With the next pointer registered before the table, the head
       moves a cycle late and the second grant reads H again.
     - high
     - A grant decrements the count and releases its in-flight entry at one
       edge, and the descriptor output writes the new head into the table at
       the next.
     - ``test=line_rate``, every port streaming to one queue at one beat a
       cycle, and the pipeline model
   * - DR-3
     - At ``DESTS`` = 32 a shared queue holds X for destination 0 and then Y
       for destination 1. A second request still names destination 0, so Y
       leaves without credit and destination 1's counter is later driven below
       zero. Values such as 24 or 48 split a channel unevenly.
     - high
     - The next field carries the successor's destination, a shared queue has
       one request in flight, and ``DESTS`` is 16, 32 or 64.
     - ``test=dests`` at ``DESTS`` = 32 and 16 (``make ci-dests``), uniform
       traffic at an east limit of 2 and the two destinations of a group
       alternating in one queue, with the east credits checked per
       destination
   * - DR-4
     - One queue holds all 512 cells. When credit returns no bank has a free
       cell, the read bank is held back, and nothing is ever read. In a second
       case a new cell on an idle channel waits without bound behind stalled
       destinations.
     - high
     - No read is ever held back. The port commits at most 383 cells, so two
       banks always have a free cell and a write always finds one other than
       the read bank.
     - ``test=fill``, every port filled to exactly 383 cells and credits
       behind stalled destinations and then released, every bank filled
       past 120 cells while another is read, every cell checked on
       the east edge, and the buffer checks that the bench scripts bind into
       every partition in every run: a bank is never written and read in one
       cycle, no cell is read before both its rows are written, and the
       writer holds at most two cells (runs, Review cases).
   * - DR-5
     - Limits are 128 per VC. Software lowers VC1 to VC3 to 64 and raises VC0
       to 320. Credits already sent cannot be recalled, so upstream may hold
       704 and the last 192 cells find no room.
     - high
     - A credit goes out only while the total over all VCs is below 383. The
       per-VC limits share that total.
     - ``test=registers``, port 0 full behind stalled destinations while its
       limits are rewritten in both orders, with no drop and the total
       checked against 383, and the credit model, with limits changed at any
       time
   * - DR-6
     - 20 cells for destination 12 are in flight east when a core reset clears
       its counter, and their 20 returns wrap it to 44, which blocks the
       destination for good. On the west the port advertises again while
       upstream keeps its old credits. A core reset during a register transfer
       can repeat the access.
     - high
     - A return to a counter at zero leaves it at zero and is counted. The
       neighbours reset their credit state with the core. The register port
       refuses accesses during a core reset, and counters clear by a write,
       never by a read.
     - ``test=resets``, a core reset in mid-traffic with the neighbours reset
       alongside and stray returns just after the reset,
       ``test=reset_transfer``, a core reset in each core cycle of a register
       access, and ``test=errors``, returns to a count of zero
   * - DR-7
     - With 64 destinations in use, IDs 0 to 63 all sit in SRAM 0 of each
       route copy. At one beat a cycle that SRAM is never idle, so a write
       given priority delays every later lookup, and three writes push the
       latency to 20 cycles.
     - high
     - Each copy is time-shared by slot phase, and a write goes only in a
       cycle in which the port whose turn it is does not read that SRAM. The
       worst latency is 17 cycles.
     - ``test=latency``, with route writes running beside the measured
       cells, and ``test=registers``, a route write to the SRAM that a burst
       on both ports of copy A reads in every cycle, which must complete
       after the burst
   * - DR-8
     - The west and east output budgets were computed against the full
       insertion delay from a north clock pin and missed by 40 to 250 ps. The
       budgets count from the mean clock arrival, so that figure does not
       stand, but the skew does: the 2,624 channel output registers along the
       east edge and each partition's west and east registers must stay within
       30 ps of the mean.
     - medium
     - A trunk to the middle of the strip and an equal-length spine. The
       30 ps requirement on port registers is stated.
     - Sign-off's clock checks at both levels, and the report of port-register
       arrival against the mean at every corner after each clock tree run,
       which the routing record quotes. The trunk and spine are not built
       yet, and the tree builder's trees stand in for them.
   * - DR-9
     - The top's placed count was planned at 36,000. The 700 um strip has
       about 2,600 rows with taps and endcaps, about 11,000 cells, and the
       1,320 trunk nets need about 3,300 repeaters, so it places about 45,000.
       Taps would also dilute an SLVT share counted over all cells.
     - medium
     - The estimate is corrected, and the SLVT share is counted over placed
       cells other than taps, endcaps and fill.
     - The project's count of placed cells by kind, with the SLVT share,
       which the placement stage of each level runs
   * - DR-10
     - The threshold is 16, and ports 0 and 1 send at line rate on VC0 to
       destinations 0 and 1, both on channel 0. Their queues stay high class,
       so a single response cell in port 2 for channel 0 never wins the
       allocator, and one in port 0 is never even requested.
     - high
     - Four quad slots in sixteen form a fair window. ``select`` then asks
       for a target recorded before the window, and ``alloc`` ignores the
       class and ranks ports and channels by an order that turns each window.
       The specification derives the wait bounds (256 cycles in the
       allocator, and 8,192 cycles in ``select`` at ``DESTS`` = 64), which
       hold for any traffic while east credit does not run out.
     - ``test=fairness``, this traffic, and the starvation runs with three
       and four congesting ports at ``DESTS`` = 64 and two at 32 and 16, at
       every relative phase of the sources, each lone cell required to leave
       within its bound
   * - DR-11
     - At ``DESTS`` = 32 a shared queue holds A for destination 0 and then B
       for destination 1. A's grant releases the in-flight entry at the end of
       cycle 10, but B's destination reaches the table only at the end of
       cycle 11. ``select`` requests again in cycle 11 for destination 0, the
       grant takes B, and destination 0 is charged for good.
     - high
     - A granted request of a shared queue is released only at the edge that
       writes the new head and its destination.
     - ``test=protocol`` at ``DESTS`` = 32 and 16 (``make ci-dests``), the
       second cell of a shared queue linked before, in and after the grant
       cycle of the first at east limits of 1 and 2, and ``test=dests``
       there. At 1 the first grant uses up its destination's credit before
       ``select`` asks again, which holds back a request still naming it, so
       in that part only the pairs at 2 show the early release (runs, Review
       cases). The pipeline model's counterexample
       "shared queue release" is this case.
   * - DR-12
     - Credits went out as soon as reset ended. A link layer leaving reset 20
       cycles later misses 20 pulses per VC, which are then lost for good, and
       a VC whose limit is below that hangs. A cell sent before the route
       table is written is routed by a random entry without any count.
     - high
     - The upstream limits reset to 0. Software writes all 1,024 route
       entries, then the east limits and thresholds, and raises the upstream
       limits only once the neighbours are out of reset.
     - Every run checks each credit pulse against the limits written, so a
       pulse before ``UP_LIMIT`` fails it, and ``test=resets`` brings the
       quad up after several core resets. In one of them the link layers of
       ports 1 and 3 and the central stages of channels 2 and 6 leave reset
       after the core, the last ones only after the route table, east limits
       and thresholds are written, and a pulse to a link layer or a beat to
       a central stage still in reset fails the run. The credit model
       releases the neighbours in every order. After its mid-traffic core
       reset ``test=resets`` sends two cells per port before the route table
       is written, to entries that still hold valid routes. Each must add one
       to ``ERR[p][2]`` and nothing else, and no beat may appear on ``tx``
       and no credit pulse before ``UP_LIMIT`` is written (runs, Review
       cases).
   * - DR-13
     - A write to route entry 5 waits for a free SRAM cycle during a burst.
       A register-port reset of two cycles follows, and then a read of entry
       9 changes the shared address. The old write lands on entry 9, and its
       done is taken as the read's acknowledge.
     - high
     - The core copies address, write flag and data when it takes a request,
       and cancels a waiting access when the request falls. ``rst_reg_n`` must
       be low for at least 8 ``clk_reg`` cycles, which covers the round trip.
     - ``test=resets``, a register-port reset while a route write waits
       during a burst, then a read of another entry of that SRAM, and a
       register-port reset in each of the first ten register cycles of a
       route write held by a burst on copy A or copy B that ends in the
       sixth. The entry must then hold the old or the new value, the same in
       both copies, and the next access must return its own entry.
   * - DR-14
     - All four limits are 128 and the total stands at 382. Each VC passes its
       own test in one cycle, four pulses go out and the total reaches 386.
       The 386th cell finds free cells only in the bank being read. Cells sent
       without credit can also fill all 512 cells and crowd out credited ones.
     - high
     - Pulses in one cycle count those of lower-numbered VCs against 383, the
       limits of a port must sum to at most 383, and a cell without credit is
       always dropped.
     - ``test=protocol``, limits of 128 on all four VCs with no cell able to
       leave, where every port must stop at exactly 383,
       ``test=errors``, credit violations with the buffer nearly empty and
       cells without credit that also fail their CRC, name an invalid route
       entry or both, each counted only as a credit violation, and
       ``test=fill``, 24 cells without credit into every port at the cap and
       one cell in eight without credit while two drained banks are refilled
       to the cap, with the port at exactly 383 afterwards. The credit
       model's counterexample "pulses in one cycle" is this case.
   * - DR-15
     - At ``DESTS`` = 64 port 0 sends only to destination 0 on VC0. With two
       requests in flight the queue requests in cycles 5 and 7, misses 9,
       requests in 11 and 13 and misses 15, so it gets two slots in three,
       300 Gb/s on a 400 Gb/s port.
     - high
     - Up to three requests in flight per unshared queue. A shared queue below
       64 still requests once in four slots, which the specification states.
     - ``test=line_rate``, a single destination on every port at one beat a
       cycle, 900 beats taken in 900 cycles on each

These were checked in the same way and hold: capacity at 8 beats
in 9 cycles (one read and one write per slot, 0.44 cells per slot per
channel), the stage table at 15 cycles best case, the credit pulse by cycle 14
against 16, partition area at 62.8% of 270 by 165 um, edge pin counts,
vertical tracks in the strip (about 1,900 wires against 3,500 usable on M5 and
M7), the one-cycle crossbar trunk (450 to 510 ps), and a register-port reset
alone.

Fair windows
------------

The fair windows replaced one fair slot in eight, after a lone low-class cell
was found waiting forever under hotspot traffic (three congesting ports at
``DESTS`` = 64, and a shared queue blocked by its own request at every fair
slot at ``DESTS`` = 16). The change was worked through with concrete cases in
the same way, against its RTL and the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - FW-1
     - ``EAST_LIMIT[0]`` is 1. Port 0 streams high-class VC0 cells to
       destination 0, port 1 holds one low-class VC0 cell for it, and every
       credit comes back after a fixed delay that makes a 32-cycle loop.
       When the returned credit is first seen in a normal slot, port 0 takes
       it by class, and in the window it is gone. Port 1's cell never leaves
       in 10 of 16 phases of the loop, at ``DESTS`` = 64 and at 16.
     - high
     - A window target refused for want of credit becomes its port's wish,
       and each channel reserves the last credit of one wish at a time (see
       Wishes below, which replaced the first two forms of the fix).
     - ``test=scarce`` at ``DESTS`` = 64, 32 and 16, every phase of the
       32-cycle loop, also with two more streams on the channel, and
       ``test=scarce_loops`` at loops of 64, 66 and 128 cycles
   * - FW-2
     - The partition's request checks and the quad's rotation checks still
       modelled one fair slot in eight, so both failed on the new RTL, and
       the runs with three and four congesting ports that DR-10 cites did
       not exist.
     - high
     - Both testbenches check the windows, and the starvation runs sweep
       every relative phase of the sources.
     - ``test=requests``, ``test=fairness``, ``test=starvation``
   * - FW-3
     - The first window after a reset is one and a half slots, because the
       allocator's copy starts in the second cycle of slot 2. The
       specification said two slots.
     - low
     - The specification now says so. No cell can be queued that early.
     - none needed

These hold as the RTL is written: a target is blocked by its own requests for
at most three evaluations (a shared queue granted just before the window) and
asked for in the fourth, the fair pointer moves only towards the waiting
queue, and in window m port p and channel (p + m) mod 8 rank each other first
in every slot of the window. Throughput (32 beats in 9 cycles), the line-rate
run and the latencies of 15 to 17 and 2 cycles are unchanged.

Last credit
-----------

The fix of FW-1 was reviewed in the same way, against its RTL, the
specification and the interface, with a small probe of the allocator (the
real slot counter, select, allocator and east credits, with queues and
returns modelled) and with the quad's testbench. The first fix ranked a
last-credit request between the classes in the order of the coming window,
and LC-1 showed that this holds only for short credit loops, so the
reservation replaced it. F1 and F2 were found on the first version of the
reservation, and R1 to R6 on its second version. The wishes described in the
next section replaced both, and the fix column says how each case stands
now.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LC-1
     - FW-1 with a 64-cycle credit loop, which any round trip from the
       central stage longer than about 18 cycles after beat 0 gives. Each
       contest then meets a window number of the same parity, and port 1
       ranked ahead of port 0 only when it was 3 modulo 4, so its cell was
       never granted in 16 of 32 phases. At 128 cycles it was 48 of 64, and
       at 66 cycles the wait reached 1,204 cycles.
     - high
     - The ranking was replaced by the reservation of the last credit for
       the port whose request for it lost.
     - ``test=scarce_loops`` at loops of 64, 66 and 128 cycles, at
       ``DESTS`` = 64 and 16
   * - LC-2
     - The review table and the specification named ``test=scarce`` before
       the run existed on the main line.
     - medium
     - The run landed with the scripts that run it and a fault patch that
       takes the reservation out.
     - ``test=scarce``, fault ``fw1_no_reservation``
   * - LC-3
     - The open case of paired returns was stated for an ``EAST_LIMIT`` of 2,
       but it applies whenever two credits of one destination and VC come
       free between two request registrations, at any limit of 2 or more.
     - low
     - With the wishes the waiting port's window target is refused once both
       credits are gone, so it makes a wish and the next credit is held.
     - ``test=scarce_mixed`` (limits 2 to 8)
   * - F1
     - A reservation stood while its port served other queues of the
       channel, because only a grant of the reserved destination and VC
       ended it. In the probe the credit was held idle for up to 856 cycles
       while the port served 24 other queues of the channel.
     - medium
     - A wish now ends only when it is served or its port's target moves on,
       so the credit can stay idle, but for at most H cycles (specification,
       Waiting bound for a low-class request). Ending it earlier was the
       cause of R1.
     - ``test=scarce`` case D
   * - F2
     - With three ports contending for one last credit, the waiting port can
       need a fifth return, not the third that the specification stated.
     - low
     - The wishes take the reservation in pointer order, so a wish waits for
       at most three others, and the specification's bound holds for any
       number of contenders.
     - ``test=scarce_mixed`` (three contenders)
   * - R1
     - FW-1 with port 1 also sending one low-class VC1 cell to destination 1
       every 8 cycles. Port 1 loses the credit and reserves it, its lost
       request is in flight for two evaluations, so select asks the channel
       for destination 1, and that ends the hold one slot after it was
       taken. In the probe the cell is late in 91 to 124 of 128 phases at
       loops of 32, 64, 66 and 128 cycles, at ``DESTS`` = 64 and 16, the
       same as with no reservation at all.
     - medium
     - The wish and its reservation stand until the wish is served, whatever
       else the port asks the channel for.
     - ``test=scarce_mixed`` case E
   * - R2
     - FW-1 with ``EAST_LIMIT[0]`` of 2 to 8. Port 0's two credits return
       one slot apart and the partitions see both at once, so neither
       request is for the last credit, port 1 loses to port 0 by class, and
       port 0 takes the second credit as a repeat of its grant. No
       reservation is ever taken, and the cell is late in 48 to 120 of 128
       phases.
     - medium
     - Port 1's window target is asked for without credit and refused, so it
       becomes a wish, whatever the limit.
     - ``test=scarce_mixed`` case F
   * - R3
     - The specification's example of the reservation has port 0 ask in
       every slot, so port 0 loses in slot s as well, and with the pointer
       at its reset value port 0 takes the reservation, not port 1.
     - low
     - The example now has port 0's stream start after slot s.
     - none needed
   * - R4
     - A reservation makes every other port's request for its destination
       and VC ineligible, also while several credits are free. At a limit of
       8 port 0 was refused in 35 slots with two or more credits free.
     - low
     - Only a request that would take the last credit is refused. With a
       grant of the same destination in the grant register the allocator
       counts the credit as the last (W-4 below).
     - ``test=scarce_mixed`` case G
   * - R5
     - The allocator's comments say a hold lasts until its port is granted
       it, and the README and this table still described the ranking.
     - low
     - The documents were corrected. The RTL comments change with the next
       RTL change.
     - none needed
   * - R6
     - R1 with port 1's own traffic high class (VC1 cells to destination 1
       every 2 cycles, threshold 4). Select asks for the low-class cell only
       as a fair-window target, and the credit is seldom free then, so the
       cell waits past the select bound of 8,448 cycles in 16 of 16 phases,
       on the main line and on ``alloc-hold`` alike.
     - medium
     - The window target is asked for without credit, so port 1's cell
       becomes a wish in a window even though select never asks for it in a
       normal slot, and the reserved credit waits for it.
     - ``test=scarce_mixed`` (own traffic high class)

The branch ``alloc-hold`` (R1, R2 and R4 mended as in their rows) was
reviewed the same way and was not merged. With FW-1 at ``DESTS`` = 64 and two
more ports streaming high-class cells to one other destination of the channel,
each slot's loser of that stream took the hold on ample credit and moved the
reservation pointer, so port 1's cell waited past 2,048 cycles in 16 of 16
phases, where the main line's longest wait is 64. A hold whose VC limit was
written to 0 could also stand until the limit was raised, and with it every
other destination of the channel lost its hold. Both came from holds taken on
losses to the same destination while credit was ample.

Found sound: with ample east credit the reservation is never taken and the
allocator matches as before; a reservation only makes requests ineligible, so
no credit is granted twice or past its limit; no pipeline stage was added, so
throughput and the fixed latencies are unchanged. The probe of R1 to R5 also
found the two-contender bound at a limit of 1 sound, at loops of 32, 64, 66
and 128 cycles with returns in both cycles of a slot and in windows, at
``DESTS`` = 64 and 16 (longest wait 245 cycles, at most two returns), and
found no way for a reservation to stand without a holder. It did not look at
``DESTS`` = 32, three or more contenders, ``EAST_LIMIT`` written in traffic
or a core reset during a hold.

Wishes
------

The wishes replaced the reservation of the last credit. A window target is
asked for with or without credit and stands until it is granted, a target
refused for want of credit becomes its port's wish, and each channel reserves
the last credit of one wish at a time, in pointer order. The change was
reviewed against its RTL, the specification and the interface, with probes in
the quad's testbench at ``DESTS`` = 64.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W-1
     - ``EAST_LIMIT[2]`` is 0 and port 1 holds VC2 cells for destination 3,
       the first queue after its fair pointer. That queue becomes the window
       target and, never granted, stands for good, while port 1's low-class
       VC1 cell for destination 4 loses every normal slot to two high-class
       streams. It was still waiting after 60,000 cycles, and left 164
       cycles after the limit was raised.
     - high
     - Select skips a target whose VC has an east limit of 0, read from
       ``cfg_east_closed``, as it skips one without cells. A destination
       that keeps its credits past R still holds the window turns behind
       its queue, which the specification now states.
     - ``test=requests`` (closed VCs), ``test=scarce_mixed`` (a closed VC
       ahead of another VC's cell)
   * - W-2
     - A target granted in the first slot of a window was still asked for
       in the next two, before the grant reached select. One of those
       requests was refused and left a wish for a target that had moved on,
       which then held the channel's reservation for destination 0 with its
       credit free, and port 0's stream to destination 0 sent nothing for
       20,000 cycles.
     - high
     - The allocator makes no wish from the two target requests of a port
       and channel that follow a granted target request.
     - ``test=scarce_mixed``, and the allocator watch of the bench scripts,
       which checks every wish register in every slot
   * - W-3
     - On the first commit of the change, ``requests``, ``scarce`` and
       ``scarce_loops`` failed on checks of the old rules, and the fault
       patch ``fw1_no_reservation`` no longer applied.
     - medium
     - Both testbenches check the new rules, and the fault patches follow the
       new RTL.
     - every default run, sign-off faults
   * - W-4
     - With the same destination in the grant register, a target that loses
       the channel counts as fewer than two free, so it makes a wish, and a
       reservation then refused other ports in 224 slots with three or more
       of 63 credits free. No cell was late.
     - low
     - The specification states it. ``credit_two`` cannot tell whether a
       second credit is free beyond the one granted, and a third credit bit
       would cost 256 more compares. Since the turn this also bears on the
       select bound (T-1 below).
     - none (stated)
   * - W-5
     - The specification claimed runs that did not yet exist (own traffic in
       either class, limits 1 to 8), and said that any grant of the target's
       queue drops it, where only the grant of a target request does.
     - low
     - The runs were added and the text corrected.
     - ``test=scarce_mixed``

Found sound: with ample credit nothing changes (32 beats in 9 cycles, latencies
of 17 and 2 cycles), the FW-1 case leaves within 80 cycles in 16 phases, no
credit can be granted twice or past its limit since a wish only removes
eligibility, grants still name the requested queue, wishes and the reservation
reset with the core, and the reservation pointer passes over at most three
other wishes. The arithmetic of the bound checks out once its premises hold.
The review did not look at ``DESTS`` = 32 and 16, gate level, or a core reset
while a wish stands.

Turn
----

A window target whose destination's credit the central stage kept out took
every window slot of its port and channel, so a low-class queue whose own
credit was there waited as long as the other destination's credit stayed out
(case C-1 below). Each channel now also keeps a turn, a queue with cells and
credit that is asked for ahead of the target and dropped once it has no
credit or is refused in the window in which its port and the channel rank
each other first. The change was reviewed against the specification alone,
by hand, slot by slot.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C-1
     - Port 3 holds one VC1 cell for destination 9, whose only credit the
       central stage keeps, then high-class VC0 and VC3 streams for
       destinations 8 and 12 and one VC2 cell for destination 10 with its
       credit free. The VC2 cell was still waiting after 26,343 cycles at
       ``DESTS`` = 64 (14,055 at 32, 7,911 at 16), against 8,448.
     - high
     - The turn.
     - ``test=credit_held`` at ``DESTS`` = 64, 32 and 16
   * - T-1
     - Another port's wish holds the reservation of a destination whose
       credit is ample, and the grant register holds a grant of it. A turn
       for it is then refused in its port's first-ranked window, since the
       allocator counted the credit as the last (W-4), and the refusal
       drops the turn, which passes a queue whose credit is there.
     - high
     - None. The premise of the select bound excludes another port's wish
       for the queue's destination, and the specification states what such a
       wish costs. An exact count (a third credit bit for the granted
       destination, from a counter multiplexer per channel) took about 2,200
       of the top's cells in a trial layout, where the top's ceiling left
       about 4,000, and missed timing by 51 ps on the allocator's first
       iteration.
     - none (stated)
   * - T-2
     - The turn, blocked in the first slot of the window in which its port
       and channel rank each other first, takes the other three, so the
       target gets no slot there and the reservation bound H does not hold.
     - high
     - In that window the turn goes first only until its first request.
     - ``test=requests``
   * - T-4
     - Found by ``scarce_mixed`` (case F, ``EAST_LIMIT[0]`` of 2, 32-cycle
       loop, phase 12) on the first commit of the turn. Port 1's lone cell
       saw its credit before every window, so it was recorded as the turn and
       asked for only as the turn, with class bit 0. It never made a wish,
       port 0's wish held the last credit, and the cell was still waiting
       past the bound of 54,291 cycles.
     - high
     - A queue that is both the turn and the target is asked for as both,
       with the target's mark.
     - ``test=scarce_mixed``, ``test=requests``
   * - T-3
     - The select bound held for the head cell of a queue only, since a turn
       serves up to three cells and moves on.
     - medium
     - The specification states the bound for the head cell and for a cell
       with n cells ahead of it.
     - none (stated)

Found sound: the bound arithmetic, the timing of ``al_first`` against the
allocator's window count after reset, the turn pointer never passing a queue
with cells and credit, late refusals and grants of an earlier turn, closed
VCs, throughput and the fixed latencies.

Resets
------

The reset rules (Gelada-VOQ specification, section Resets) are covered by
these runs. The bench's flops start at the simulator's initial values, and
every run's power-on holds both resets from time zero. A random start is
made by driving every input at random with both resets high before the
first reset, and the sign-off command's gate-level runs add three random
starts and one of all ones.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - covered by
   * - both resets together at their minimum lengths, from a random start
     - ``test=resets``, 300 cycles of random pins, register requests
       included, then both resets at 64 core and 8 register cycles
   * - core reset alone at its minimum length in mid-traffic
     - ``test=resets``, after 500 cycles of traffic on every port, with the
       neighbours reset alongside and cells without credit sent before the
       route table is written (DR-12)
   * - an access in the first cycle after a core reset
     - ``test=resets``, a ``THRESHOLD`` write in the first register cycle
       after the release, refused or performed, and accesses during the
       reset refused
   * - beats and credit returns around the end of a core reset
     - ``test=resets``, beats and returns driven for the third, fourth and
       fifth edge after the first that samples the pin high, ignored before
       the fifth and taken at it
   * - a core reset in each cycle of a register transfer
     - ``test=reset_transfer``, 64 offsets from ``reg_req`` to the fall of
       done, writes, route writes and reads in turn (DR-6)
   * - register-port reset alone at its minimum length in mid-traffic
     - ``test=resets``, a route read cut while cells flow, and resets of 8
       register cycles between accesses
   * - an access in the first cycles after a register-port reset
     - ``test=resets``, ``reg_req`` at the first edge out of reset, ignored,
       and at the second, taken
   * - a register-port reset in each cycle of a transfer
     - ``test=resets``, each of the first ten register cycles of a route
       write held by a burst (DR-13), and each of the first ten register
       cycles of ``THRESHOLD`` writes and ``EAST_LIMIT`` reads
   * - both resets together in mid-traffic, with an access in the first
       cycle after
     - ``test=resets``, with a ``STATUS`` read open when they start, and a
       ``THRESHOLD`` write in the first register cycle after the core leaves
       reset, refused or performed
   * - the slot phase after resets of different lengths
     - ``test=resets``, the same latency after releases of either parity
   * - neighbours that leave reset after the core
     - ``test=resets`` (DR-12)

Cases from the mutant check
---------------------------

Surviving mutants of the sign-off command's mutant check pointed at cases
that no run covered. They did not fail on the plan, and are listed here with
the run that now covers each (runs, Mutant survivors).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - covered by
   * - a stored bit error in each codeword bit of each word of a cell
       waiting in the buffer, and two errors in one codeword
     - ``test=errors``, one cell a port held behind its east credit while
       bits are flipped in every stored row, with corrected data, poison
       per beat and both ECC counters checked, and one beat with single
       errors in words 0 to 3 and a double error in word 4
   * - the class bit of a request in a fair window, which the allocator
       ignores, sent as computed
     - ``test=requests`` of the partition's own testbench ``voq_port_tb``,
       valid, class, VC and port of every channel's request in every slot
