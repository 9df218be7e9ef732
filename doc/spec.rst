==========================
Gelada-VOQ specification
==========================

Gelada-VOQ is the ingress buffer quad of our 64-port switch. Four identical
ports each take one 320-bit beat a cycle on the west edge, check and store the
cells in a shared, ECC-protected buffer, and keep them in virtual output
queues per destination port and VC. The top level looks up each cell's
destination, matches the four ports to eight east channels once per two-cycle
slot, and drives the granted cells through a 4x8 crossbar to the east edge.
Credits flow upstream per VC on the west edge and come back per destination
and VC on the east edge.

The design has two levels. ``voq_port`` is the hardened partition, placed four
times as ``u_port0`` to ``u_port3`` from north to south. ``voq_quad`` is the
top, and its own logic and SRAMs fill the east strip. Both levels are built in
ASAP7 and close at 1.40625 GHz (711.1 ps) at SS, 0.63 V, 100 C with 5% OCV,
with hold also checked at FF. The chip places sixteen quads.

The ports, their timing and the registers are specified in Gelada-VOQ
interface.

Main figures
============

==================  ==========================  ===========================================================
figure              value                       derivation
==================  ==========================  ===========================================================
core clock          1.40625 GHz, 711.1 ps       400 Gb/s over 320-bit beats is 1.25 GHz, plus 12.5% speedup
beat rate per port  450 Gb/s                    320 bits x 1.40625 GHz
line rate per port  8 beats in 9 cycles         400 Gb/s of 450 Gb/s
slot                2 cycles, 1.422 ns          one cell (two beats) per port per slot
cells per port      512, at most 383 committed  4 banks x 128
queues per port     4 x ``DESTS`` (256 at 64)   one per destination group and VC
SRAMs               72                          4 x (12 + 4) in the partitions, 8 in the top
cell latency        15 to 17 cycles, bound 19   see `Pipeline and latency`_
credit latency      2 cycles, bound 4           see `Pipeline and latency`_
==================  ==========================  ===========================================================

The latencies here are the design's planned values. What the testbench
measures is recorded with the run that measured it.

Clocks and modes
================

``clk_core`` (711.1 ps) clocks both partitions and the top. ``clk_reg``
(5.0 ns, 200 MHz) clocks only the register port front end and is asynchronous
to ``clk_core``. In the ``shift`` mode (``scan_en`` = 1) both clocks run at
10 ns. The ``func`` mode has ``scan_en`` = 0. Setup uncertainty is 21 ps and
hold uncertainty 8 ps in both modes.

The register port is the only clock-domain crossing. It is a four-phase
request and acknowledge handshake with two-flop synchronizers (``sync_2ff``)
on the request level into ``clk_core`` and on the done level and the core
ready level into ``clk_reg``. Address, write data and read data are held
stable by the handshake and cross as qualified data. The constraints bound
those data paths to one ``clk_core`` period instead of cutting them, so the
data is settled long before the synchronized level arrives two or three cycles
later.

Every flop is clocked on the rising edge and has a synchronous reset or none,
because the ASAP7 scan flops have no asynchronous reset. Control flops take
the reset. Wide data registers carry none, and their contents are qualified by
a valid bit that does.

A slot is two core cycles. The slot phase is made once in the top and passed
to every partition as a port (``al_phase``), so the partitions, the allocator
and the crossbar agree on it. The partitions get a phase signal, not a divided
clock.

Cell format
===========

A cell is two consecutive beats on one VC. The first beat has ``rx_sop`` set
and carries the header in bits 127 to 0 and payload bytes 0 to 23 above it.
The second beat carries payload bytes 24 to 63. VC0 and VC1 carry requests,
VC2 and VC3 responses.

==============  ==========================================================================
bits            field
==============  ==========================================================================
beat0[9:0]      destination ID (0 to 1023)
beat0[16:10]    payload length in bytes, 1 to 64 (other values are forwarded, not checked)
beat0[95:17]    opaque, forwarded unchanged
beat0[127:96]   CRC-32
beat0[319:128]  payload bytes 0 to 23, byte k at bits 128+8k+7 to 128+8k
beat1[319:0]    payload bytes 24 to 63, byte k at bits 8(k-24)+7 to 8(k-24)
==============  ==========================================================================

The CRC-32 uses the IEEE 802.3 polynomial 0x04C11DB7 over the 608 other bits
of the cell. The register starts at 0xFFFFFFFF and takes one message bit at a
time in this order: beat0 bits 0 to 95 in increasing index, then beat0 bits
128 to 319, then beat1 bits 0 to 319. For each bit b, the feedback is
``reg[31] ^ b``, the register shifts left by one with a 0 in bit 0, and it is
XORed with 0x04C11DB7 when the feedback is 1. The result is the complement of
the register, stored with result bit i in beat0[96+i]. A cell is good when the
recomputed value equals the field.

The cell leaves the east edge exactly as it arrived, all 640 bits. Bubbles come
only between cells, and a port accepts a beat every cycle.

Partition ``voq_port``
======================

========================  =================================================================================================================
unit                      function
========================  =================================================================================================================
``rx``                    input register, framing check, header fields
``crc``                   CRC-32 over both beats, result one cycle after the second beat
``ecc_enc``, ``ecc_dec``  SEC-DED (72,64) Hsiao code on each 64-bit word
``writer``                holds arriving beats, picks the bank, writes both rows of a cell in one slot
``freelist``              a free bitmap per bank (4 x 128 cells), lowest free cell first
``pending``               in-order FIFO of cells waiting for their route result
``queues``                the VOQ table in flops, with head, tail and count of each queue
``select``                one request per channel per slot from the eligible queues
``dequeue``               turns a grant into two data reads and one descriptor read and moves the head
``credits``               per-VC credit pulses upstream and the credit checks
``buffer``                4 banks, each three ``fakeram_256x128`` (cell data) and one ``fakeregfile_128x64`` (descriptors), behind wrappers
========================  =================================================================================================================

Receive and check
-----------------

A cell is a beat with ``rx_sop`` = 1 followed in the next cycle by a beat with
``rx_valid`` = 1, ``rx_sop`` = 0 and the same VC. Any other sequence is a
framing error. The partial cell is dropped, the framing event is counted, and
if its first beat had taken a credit the credit is returned. A second beat
that follows no first beat is dropped and counted the same way. A first beat
followed at once by a second beat on another VC is one framing event, and
that second beat is dropped with the partial cell.

The first beat of a cell takes one credit of its VC. A first beat on a VC with
no outstanding credit is a protocol error. It is counted and the cell is
always dropped, never stored, so cells sent without credit can never crowd out
credited ones. If such a cell also breaks the framing, fails its CRC or names
an invalid route entry, only the credit violation is counted, because its
route entry is never looked up.

The CRC is linear, so ``crc`` splits it into one share per beat. In cycle 1,
while the first beat is in the ``rx`` register, it computes that beat's share
of the final value (with the second beat taken as zeros) and folds it with
the received field into the value that the second beat's share must equal.
In cycle 2 it compares the second beat's share with that value, and the
result is registered for cycle 3 of the latency table. A cell whose CRC
fails, or whose route entry is invalid, is not linked. It is freed, its event
is counted, and its credit is returned. When both apply, only the CRC error is
counted.

Route lookup and link
---------------------

The header's destination ID is in the ``rx`` register in cycle 1. The
partition loads its route request (``rt_req_valid``, ``rt_req_dest``) so that
it holds in the next cycle that is its turn on the route copy, cycle 2 or 3,
and registers the result (``rt_rsp_port``, ``rt_rsp_valid``) at the end of the
cycle after the turn. Meanwhile ``pending`` keeps the cell in arrival order.
The route result register is also the link register, so the cell is linked in
the cycle after the result arrives, cycle 4 or 5, into the queue of its
destination port and VC, once its CRC result (cycle 3) and its write are
settled. When the writer reports the cell later than that (an even port whose
turn came first), the result is held for one cycle and the link follows a
cycle later, still in time for the same ``select`` evaluation. Links stay at
least two cycles apart. Cells arrive at most one per slot and each finds a
turn within two cycles, so ``pending`` holds at most two cells.

Buffer and ECC
--------------

A cell address is {bank, slot}, 2 + 7 bits, so a port holds 512 cells. Each of
the four banks has three 256x128 SRAMs for data and one 128x64 register file
for descriptors. A cell takes two rows of its bank, one per beat. A beat is
five 64-bit words, each encoded to 72 bits, so 360 bits fill one 384-bit row
of the three SRAMs, and bits 383 to 360 are written as zero. The first beat
goes to row 0 in the first cycle of a partition slot and the second beat to
row 1 in the second cycle.

On the read side a single-bit error is corrected and counted. A double-bit
error sets the poison bit of that beat on the east edge and is counted. A beat
gives at most one ECC event.

For testing, an ECC injection can be armed per port through the register
port. Row 0 (the first beat) of the next cell written to that port's buffer
then has codeword bit 0 of word 0 flipped (single) or bits 0 and 1 (double),
and the armed flag clears.
Arming while the flag is already armed has no further effect, and when both
kinds are armed the double error is injected and both flags clear. The
injection is used by the next cell written even if that cell is later
dropped.

The descriptor of a cell holds its own length, VC and destination port, and a
next field with its successor's cell address and destination port.

=======  ============================
bits     field
=======  ============================
[6:0]    length
[8:7]    VC
[14:9]   destination port
[23:15]  next cell
[29:24]  next cell's destination port
[63:30]  zero
=======  ============================

Writes use the register file's write mask. The predecessor's next field is
written in the cycle after a link and the new cell's own fields in the cycle
after that, so there is one write a cycle and links come at least two cycles
apart. The register file wrapper returns the old data for a read of a row
written at the same edge, and the queue table never depends on such a read.

Banks and the 383-cell cap
--------------------------

Each data bank is single-ported. A slot has at most one read (one cell, two
rows, one bank) and one write (one cell, two rows, another bank). Reads have a
fixed latency, because the crossbar select is timed from the grant, so reads
never wait. The read bank of a slot is known in the slot's first cycle (cycle
10), from the partition's grant register and the queue table, and the writer
picks its bank for the same slot in that cycle. It picks a bank that has a
free cell and is not read in that slot, preferring the bank with the most free
cells, and takes the lowest free cell in it.

The port never commits more than 383 cells, counting the cells it holds and
the credits outstanding over all VCs. 383 is three banks less one cell. If
only one bank had a free cell, the other three would be full and 384 cells
would be held, so at least two banks always have a free cell and every write
finds one other than the read bank. The 129 cells beyond the cap are the price
of single-ported banks with a fixed read latency.

The writer holds at most two cells, for slot alignment only. A cell is written
by cycle 5 at the latest, long before its earliest possible read, which is
clocked at the end of cycle 10. A cell that finds no bank is dropped and
counted (no free cell), and its credit is returned. With the cap in place this
never happens, so the testbench treats any such count as a failure.

Queues
------

``DESTS`` (64 planned, also 32 or 16) sets the queues per channel to
``DESTS``/8 per VC. At 64 each destination port and VC has its own queue,
``q = d*4 + vc``, where ``d = 8*channel + port_in_channel``. Below 64 the
destination ports of one channel share queues in groups of G = 64/``DESTS``
(2 or 4), with ``q = (d/G)*4 + vc``, and such a queue is called shared.
Taken per channel c, the same number is ``q = c*(DESTS/2) + j`` with
``j = (port_in_channel/G)*4 + vc``, so each channel's ``DESTS``/2 queues sit
side by side and ``select`` and ``dequeue`` work on one slice of the table.
For example, at ``DESTS`` = 32 destination 13 on VC2 is port 5 of channel 1
and uses queue 1*16 + 2*4 + 2 = 26.

The queue table is the authority for every queue's state. For each of the
4 x ``DESTS`` queues it holds head, tail and count, 27 flops, so the table
has 256 x 27 = 6,912 flops at ``DESTS`` = 64, plus one class bit per queue
(see `Select`_). The head cell's destination port
is implied by an unshared queue. A shared queue also keeps the low bits of
its head cell's port in channel (1 bit at 32, 2 at 16), loaded from the link
or from the descriptor's next field. The in-flight counts are not stored in
the table (see `Select`_). Links and dequeues update the
table every cycle, and ``select`` reads only its registered state.

The rules for links and dequeues meeting on one queue are these.

* A grant decrements the count and releases the in-flight entry of an
  unshared queue at the end of cycle 10. The descriptor read of the old head
  is clocked at the same edge.
* The descriptor output writes the new head and head destination straight
  into the table at the end of cycle 11, so grants to one queue in
  consecutive slots read successive cells.
* A link can meet the dequeue of the queue's last cell in two ways. If the
  link lands at the edge that dequeues that cell, the queue starts afresh
  with the linked cell as its head. If it lands one cycle earlier, the
  predecessor's next field is written at the same edge at which the
  descriptor read of the old head is clocked, and the register file returns
  the old data. The table then takes the new head from its own link register
  and not from the descriptor.
* A link writes the old tail's next field only when the queue holds another
  cell after the link, because the tail of an empty queue names a freed cell
  that may already sit in another queue. A link that meets the dequeue of
  the last cell therefore writes no next field.
* A cell linked at the end of cycle 4 can be requested from cycle 5.

Select
------

For each of the 8 channels, ``select`` picks at most one queue a slot and
loads the request register ``al_req`` (valid, class, VC and port in channel),
which holds for the two cycles of the partition slot. A queue is eligible when
all of these hold:

* its count exceeds the requests in flight for it,
* the east credit for its head destination and VC is available (the
  partition's registered copy of ``credit_ok``),
* for a shared queue, no request of it is in flight.

An unshared queue may have up to three requests in flight, a shared queue one.
A request counts as in flight from the edge that loads it until the edge that
answers it. A request that is not granted, and a granted request of an
unshared queue, is released at the end of cycle 10. A granted request of a
shared queue is released only at the end of cycle 11, when the new head and
its destination are in the table, so the next request names the right
destination. Requests that the allocator did not grant are dropped, and
``select`` asks again in the next slot.

The in-flight counts are not stored per queue. Each channel keeps the queues
of its last three requests, one-hot over its slice of the table. The oldest
is the one that a grant in the current partition slot answers, and the two
younger ones are in flight. For a shared queue the oldest also counts while
its grant has not yet written the new head.

Three in flight are needed at ``DESTS`` = 64 because ``select`` evaluates every
second cycle (cycles 5, 7, 9, 11 and so on for one stream) and a request made
in cycle 5 is answered only at the end of cycle 10. With two allowed, a deep
queue requests in cycles 5 and 7, is blocked in cycle 9, requests in 11 and 13
and is blocked in 15. A single flow would then get two slots in three, 0.67
beats a cycle or 300 Gb/s, short of the 400 Gb/s line rate. With three it
requests in every slot. A shared queue, with one request in flight from cycle 5
to the end of cycle 11, can request once in four slots, so at ``DESTS`` below 64
a single flow reaches a quarter of the line rate. Uniform traffic, which
spreads over many queues, is not affected.

A queue is high class while its count exceeds its VC's threshold. The queue
table registers that compare as one class bit per queue, so ``select`` reads a
flop and the compare stays off the picker's path. The bit follows the count
one cycle late, so a queue that crosses its threshold changes class one cycle
after its count does, and a new ``THRESHOLD`` acts one cycle later too. In a
normal slot ``select`` takes high-class queues first, with one round-robin
pointer per class per channel.

In the slots of a fair window (see `Slot phase and fair windows`_) each
channel keeps two queues of its own, its turn and its window target. It asks
for its turn whenever the turn is eligible, for its target otherwise, whenever
no request of the target itself blocks it (the first and third conditions
above), and makes the normal pick when it asks for neither. The turn serves
the queues whose credit is there, and the target holds the place of a queue
whose credit other ports take, so that its port's wish can be made (see
`Allocator`_). In the window in which its port and the channel rank each
other first, the turn goes first only until it has been asked for once, and
after that the target goes first whenever no request of its own blocks it, so
that the target gets a slot of that window too.

A queue that is both the turn and the target is asked for as both. Its
request carries the target's mark, so that a refusal can make its port's
wish, and its grant, or its refusal in the first window, counts for the turn
as well. Without that, a lone cell whose credit shows only now and then would
be asked for only as the turn, and its port would never wish for the credit
that another port's wish holds. A turn that a window evaluation drops is no
longer the turn at that evaluation.

At an evaluation for a normal slot at which the channel has no turn, it
records as its turn the first queue after its turn pointer that has cells and
east credit, in a VC whose east limit is not 0. The turn stands until a
request made for it as the turn is granted, until a window evaluation finds
it without cells or credit, or until its request is refused in the window in
which its port and the channel rank each other first. Only a want of credit,
as the allocator counts it, can refuse that request, because the channel then
ranks the port first. In
each case the turn pointer moves to it and the turn is dropped for the rest of
the window. The partition learns which channel that is from ``al_first``,
which names the channel that the port ranks first in the window that
``al_fair`` announces, and tags each request that goes out in that window to
that channel. A refusal drops the turn only when the refused request named
the queue that is the turn, so a request still in flight for an earlier turn
never drops a new one. A grant of such a request does, as for the target, and
the next normal evaluation records a turn again from the moved pointer.

The target is asked for with or without east credit. At an
evaluation for a normal slot at which the channel has no target, it records
as its target the first queue after its fair pointer that has cells, whether
or not requests for it are in flight and whether or not its credit is there.
The target then stands, through as many windows as it takes, until a request
made for it as the target is granted, or until a window evaluation finds it
without cells or of a VC whose east limit is 0 (``cfg_east_closed``, which such
a target could never use). In each case the fair pointer moves to it and the
target is dropped, for the rest of the window too, and the next normal
evaluation records a new one. A target is recorded from a closed VC like any
other and skipped at the next window evaluation. A normal grant of the
target's queue moves only the class pointer. A
queue blocked by its own unanswered requests, or whose credit other ports
take, therefore keeps its place, and a queue that fills up between the pointer
and the target does not pass it. A grant of a target request that arrives
after a new target was recorded drops that one as well, and it is recorded
again from the moved pointer.

In a normal slot the request's class bit is the class of the picked queue. In
a window slot the allocator ignores the class, and the bit is 1 for the
target's request and 0 for the turn's request, unless the turn is the target,
and for a normal pick, so that the
allocator can tell the target's request from the others (see `Allocator`_).
The fair pointer moves when a target's request is granted, the turn pointer
when a turn's request is granted and the class pointers when a normal request
is granted, each to the granted queue, so that the next search starts one past
it. A grant of the target's or the turn's queue by another kind of request
moves only that kind's pointer.

Because the grant comes five cycles after the pick, a backlogged queue is
picked again in the next two slots with its pointer still in place. A channel
with several deep queues therefore serves them in runs of up to three cells in
normal slots, round-robin among the queues. A window asks for a deep turn in
its first three slots, since the grant of the first drops the turn before the
fourth evaluation, so a run that ends at a window on its turn can reach six
cells. The fourth slot goes to the target, or to the normal pick. In the
window in which the port and the channel rank each other first, a standing
target takes the slots after the turn's first request.

Dequeue
-------

``dequeue`` turns the grant in the partition's grant register (cycle 10) into
the read of the head cell. Row 0 is read at the end of cycle 10 and row 1 at
the end of cycle 11, from the cell's bank. The read data register after the
bank mux holds the 320 data bits of row 0 in cycle 12, the ECC decoder
corrects them, and the output register ``xb_*`` holds beat 0 in cycle 13 and
beat 1 in cycle 14. The syndrome is computed from the bank mux output already
in cycle 11, as an 8-bit part per word and slice registered beside the read
data, and ``ecc_dec`` only combines the parts and corrects in cycle 12. The
read path then never crosses the SRAM row with the whole decode in one cycle.
The bank select of the read mux is one-hot, with a copy for every 64 bits of
the row. ``xb_port``
is the destination port modulo 8. The cell is freed at the row-1 read, in
cycle 12, to the free list and to the credit counters.

To keep the read address short, ``dequeue`` registers for each channel the
head of the queue that the channel's next grant will take, one cycle ahead.
The read cell in cycle 10 is then an 8:1 selection by the grant register.
When that queue's head is written at the same edge, because it was also
granted in the slot before, the register takes the new head directly.

Credits upstream
----------------

For each VC v the partition keeps out(v), the credits sent and not yet used by
an arriving cell, and held(v), the cells accepted and not yet freed. It pulses
``rx_credit[v]`` in a cycle when both of these hold:

* held(v) + out(v) is below the VC's limit,
* the total of held + out over all VCs, plus the pulses given to
  lower-numbered VCs in the same cycle, is below 383.

The per-VC limits only share out the total, so a limit can be changed in
traffic, and the total can never pass 383 even when four VCs pass their own
test in one cycle. Software must keep a port's four limits summing to at most
383, and then the total test never binds. Limits reset to 0, so nothing is
advertised after a reset until software writes them. A VC gets at most one
pulse a cycle.

Frees come from the row-1 read and from drops (CRC, route, framing and no free
cell). Several frees of one VC in one cycle all count, and their pulses then
follow one a cycle.

Top ``voq_quad``
================

==============  ===============================================================================================
unit            function
==============  ===============================================================================================
``route``       two copies of four ``fakeram7_256x32``, time-shared by slot phase
``alloc``       two-iteration round-robin (iSLIP) matching of 4 ports to 8 channels per slot
``eastcredit``  in-flight counter per destination port and VC (64 x 4 x 6 bits) and ``credit_ok``
``xbar``        source register per port, per channel a 4:1 mux and the output register
``regs``        register port front end (``clk_reg``), synchronizers, decoder, configuration and error counters
``resets``      reset synchronizers, reset pipelines, slot phase and the slot counter of the fair windows
==============  ===============================================================================================

Route table
-----------

The route table has 1,024 entries (destination port, 6 bits, and a valid
bit). There are two copies of four 256x32 SRAMs. Copy A serves ports 0 and 1,
copy B ports 2 and 3. Destination ID bits 9 and 8 pick the SRAM in a copy and
bits 7 to 0 the row. Bits 31 to 7 of a word are written as zero.

Each copy is time-shared by slot phase. The even port of the pair owns the
cycles in which ``slot_first`` is high and the odd port the others, and the
quad tells each partition its turn on ``rt_turn``. A partition loads its route
request so that it holds in its turn, so lookups never collide and wait at
most one cycle. The SRAM is clocked at the end of the turn, and its output
goes through the copy's 4:1 bank mux straight to the partitions' ``rt_rsp``
pins in the next cycle, where they register it.

A register write to entry e goes to SRAM e[9:8] of each copy in a cycle in
which the port whose turn it is has no request for that SRAM. The two copies
are written independently, and the access is done when both are written, so
a write never delays a lookup. A register read uses copy A in the same way.
With destinations spread over the four SRAMs a write rarely waits. When all
used IDs sit in one SRAM, a write waits for a turn that its port leaves idle,
which comes within about nine cycles at 8 beats in 9 cycles. During a longer
burst at one beat a cycle the write waits until the burst ends.

Once one copy of a write has been written, the other copy is always
completed, even if the register port withdraws the access (after a
register-port reset), so a withdrawn write never leaves the copies
different. ``route`` answers with a one-cycle done only while the request is
still raised, so a withdrawn access is never answered, and it takes no new
access until the write in progress has finished. A core reset between the
two copy writes can still leave the copies holding different entries,
because the SRAMs keep their contents through the reset. Software writes all
1,024 entries after every core reset, which covers it.

Slot phase and fair windows
---------------------------

``u_resets`` holds ``slot_first``, which toggles every cycle and is high in the
first cycle of each quad slot. It drives ``al_phase`` of every partition. The
partition registers it, so its copy marks the first cycle of each partition
slot, one cycle after the quad slot starts. ``select`` evaluates in the second
cycle of a partition slot, the request holds for the next partition slot and
the allocator samples it at the end of that slot's first cycle.

A slot counter counts quad slots modulo 16, and slots 0 to 3 of every sixteen
form a fair window. ``al_fair`` is high when the quad slot two after the
current one is in a window, so the partition's registered copy is right in the
cycle in which ``select`` evaluates the request for that slot. The allocator
numbers the windows modulo 8. ``u_resets`` also drives ``al_first`` of port p
with (p + m) mod 8, the channel that port p and the allocator rank first in
the window m that ``al_fair`` announces, and steps it on as ``al_fair`` falls.
The phase, the counter, the window number and ``al_first`` start from the
synchronized reset, so they are the same after every reset and agree with
the allocator's count.
The first window after a reset is one and a half slots long, because the
allocator's copy of the window starts in the second cycle of slot 2. No cell
can be queued that early.

Allocator
---------

``alloc`` matches the four ports to the eight channels once per quad slot.
The request register loads the partitions' requests at the end of the cycle
before the slot and holds them through both iterations. With each request it
registers two bits of ``eastcredit`` for the request's destination and VC,
``credit_ok`` (room for one more cell) and ``credit_two`` (room for two), and
a request takes part only when the bit that applies is set (see
`East credits`_). Iteration 1 is computed in
the slot's first cycle and iteration 2 in its second, and the grant register
pulses ``al_grant_valid`` and ``al_grant_chan`` to each matched port in the
first cycle of the next quad slot.

In each iteration every unmatched channel grants one requesting unmatched
port, high class first and round-robin by the channel's grant pointer within a
class. Every port that received grants accepts one, round-robin by its accept
pointer. Iteration 2 matches only the ports and channels still free after
iteration 1. Pointers move only on iteration-1 accepts, to one past the
accepted port (grant pointer) or channel (accept pointer). They are updated at
the end of the slot's second cycle from the registered iteration-1 result.
Iteration 2 still sees the old pointers, which gives the same match, because
it involves only ports and channels whose pointers do not move.

In the slots of a fair window the class is ignored and the pointers give way
to a fixed order set by the window number m. Channel c ranks port
(c - m) mod 4 first and port p ranks channel (p + m) mod 8 first, each
followed by the others in increasing order, wrapping. Port p and channel
(p + m) mod 8 thus rank each other first in window m, and every port and
channel do so in one window of eight. The pointers do not move in a window.

A window target that is not granted for want of east credit becomes a wish of
its port. That is a target request (class bit 1 in a fair slot) that is not
granted while fewer than two credits of its destination and VC are free,
counting the grant that the channel's grant register holds as taken. Such a
request was refused or lost a contest for the last credit. The two requests that a port sends after a
granted target request of a channel are left out, because they were picked
before the grant reached the partition and name the target that the grant
dropped. Each port keeps one wish per channel, the
destination and VC of that request, and a later such request of the port on
the channel overwrites it. A wish ends in the slot in which its port is granted
its destination and VC on that channel, or is granted any target request on
that channel. In the second case the port's target has moved on, and the wish
is made again if the queue comes back as a target without credit. No wish is
kept for a VC whose ``EAST_LIMIT`` is 0, and one that stands is dropped when
that limit is written to 0.

Each channel reserves the last credit of one wish. While a reservation stands,
the channel treats another port's request for the reserved destination and VC
as ineligible when it would take the last credit (fewer than two free, counted
as above), and eligible as before when more are free. The reserving port's own
requests are unaffected. While the channel's grant register holds a grant of
the same destination and VC, the allocator cannot tell from ``credit_two``
whether a second credit is free beyond the one granted, so it then counts the
credit as the last, for wishes and refusals alike. With ample credit this can
refuse another port for one slot, while the holder of the reservation takes
the credit. The reservation passes when its wish ends or is
overwritten with another destination or VC. The channel then takes the first
wish at or after its reservation pointer, in port order, and the pointer moves
one past that port, so a wish that has just passed the reservation on comes
last. A new wish can take a free reservation in the slot in which it is made.
For
example, with ``EAST_LIMIT[0]`` = 1, port 0 streaming to destination 0 takes
every returned credit in normal slots. Port 1's target for channel 0, its one
cell for destination 0, is asked for in a window and refused, and becomes a
wish, which takes the channel's reservation. The next returned credit of
destination 0 is then refused to port 0 and waits for port 1.

Each channel grants one port per slot and destination port d belongs to
channel d/8, so a destination gets at most one grant per slot.

Waiting bound for a low-class request
-------------------------------------

Without fair windows a low-class request can wait as long as high-class load
lasts. Take a threshold of 16, ports 0 and 1 sending at line rate on VC0 to
destinations 0 and 1 (both on channel 0, offered 1.78 times its rate), and
port 2 holding one response cell for destination 2. The VC0 queues stay above
threshold, so channel 0 sees high-class requests in every slot and port 2's
low-class request never wins. A response cell in port 0 for channel 0 is not
even requested. Fair windows bound both waits, as long as the queue's east
credit is there whenever it is asked for in a window. We count in windows, one
every 16 quad slots (32 cycles).

*In the allocator.* Suppose port i asks for channel j in at least one slot of
every window, with east credit for the request that the channel lets it take.
In the window m with (i + m) mod 8 = j, port i and channel j rank each other
first and the class does not count, so in the slot in which i asks for j,
channel j grants i in iteration 1 and i accepts. Port i is granted j within 8
windows, which is 128 quad slots or 256 cycles (182 ns), whatever the other
ports ask for.

*In select.* Suppose queue q of channel j in port i has cells, and that its
east credit is there for port i whenever it is asked for, that is, its
destination and VC have a free credit and no other port holds a wish for
them. The credit of the other queues does not matter. We follow the cell at
the head of q. The channel has K = ``DESTS``/2
queues (32 at 64). The turn is recorded when none stands as the first queue
after the turn pointer with cells and credit, so it is q or lies between the
pointer and q. Its own requests in flight block a turn for at most three
evaluations in a row (two for an unanswered request, three for a granted
request of a shared queue), and a window has four. A turn that has lost its
credit or cells at a window evaluation is dropped there, so a standing turn is
asked for in at least one slot of every window. In the window in which port i
and channel j rank each other first, a request of i for j is refused only
when no credit is free or another port's wish holds the one that would be
taken, counted as described under `Allocator`_. The turn's request is
therefore granted there, or the turn is dropped on its refusal, and either way
the turn pointer reaches it. Neither can happen to q short of its grant, so
the pointer never passes q, and q is granted within K such windows, that is
K x 256 cycles: 8,192 cycles (5.8 us) at ``DESTS`` = 64, 4,096 at 32 and
2,048 at 16.

With the wait for the first recorded turn and the pipeline added, the cell at
the head of a queue that keeps its credit leaves the east edge within
(K + 1) x 256 cycles of its first beat, however long the other queues of its
port and channel wait for theirs. A turn serves at least one cell of its
queue, so a cell with n cells ahead of it in its queue leaves within
(n + 1) x K x 256 + 256 cycles. When its queue is the only one of its channel
in its port with cells and credit, it is the first turn, and the head cell
leaves within 512 cycles.

Another port's wish for the same destination and VC breaks the premise even
when the credit is ample, because the allocator counts the credit as the last
in the slot after a grant of that destination. A refusal of that kind in the
window in which the port and channel rank each other first drops the turn,
and the queue then waits for the turn to come round again, up to K x 256
cycles more each time the two line up. An exact count needs a third credit
bit for the granted destination, which costs a 6-bit counter multiplexer per
channel. In a trial layout that took about 2,200 of the top's cells and
missed timing by 51 ps on the allocator's first iteration.

The windows cost no throughput, since a window slot matches as many cells as a
normal slot, but in a quarter of the slots the class does not count.

*Scarce east credit.* Where ports share the last credit of a destination and
VC, the credit goes to one of them in the first slot in which it is seen, so a
port that wins it by class or by the grant pointer can take every returned
credit before the window. Take an ``EAST_LIMIT`` of 1, port 0 streaming
high-class VC0 cells to destination 0 and port 1 holding one low-class VC0
cell for it, with every credit returned after a fixed delay that makes a
32-cycle loop (design review, case FW-1). Ranked by class alone, port 0 took
every credit, and port 1's cell waited without bound in 10 of 16 phases of the
loop. The wishes and the reservation bound that wait, for any mix of traffic,
any ``EAST_LIMIT`` other than 0 and any number of contending ports, as long as
the central stage returns every east credit within R cycles of its grant.

First, a reservation held by a wish of port x for destination d and VC v ends
within H = R + 320 cycles. The wish was made by x's target on the channel,
which stands until it is granted, so the target is that queue. If no credit
of d and v is free, all of them were granted before the reservation and one
returns within R cycles. A free credit is then held for x, since the channel
refuses every other port the last one. From then on x's target is eligible,
and in the window in which x and the channel rank each other first, within 10
windows (320 cycles), it is asked for and granted, which ends the wish. The
target gets at least one slot of that window, because the turn goes first
there only until its first request. A normal request of the target's queue
made before the window is answered by the window's third evaluation, or its
fourth for a shared queue, so the target is asked for by then.

Next, take any target T of port i on channel j. Within 9 windows comes the
window in which i and j rank each other first, and T is asked for in it. If
T's credit is there for i, T is granted. Otherwise T is not granted while
fewer than two credits are free, so it becomes a wish. The wish stands until T
is granted. The reservation pointer passes over at most three other wishes
before it comes to i's, so i holds the reservation after at most 3H cycles,
and T is granted within H more. Every target is therefore granted, or skipped
for want of cells, within P = 288 + 4H = 4R + 1,568 cycles.

Last, the fair pointer passes at most K - 1 other targets before q, so a
lone cell in a queue with scarce credit leaves within K x P cycles plus the
19 of the pipeline: 128R + 50,195 cycles at ``DESTS`` = 64, 64R + 25,107 at 32
and 32R + 12,563 at 16. With a 32-cycle loop (R about 32) that is 54,291
cycles (38.6 us) at 64. The bound is far above what the testbench measures, because
it assumes that every earlier target and every other wish waits its longest.

The reserved credit is idle while its port serves other queues, for at most H
cycles, and other ports can still take every credit but the last. A VC whose
limit is written to 0 has no wishes and no targets, and its cells wait until
it is raised. A destination that keeps its credits longer than R holds the
reservation of its channel for as long. As a target it also holds back the
queues of its port on the channel that come after it among the targets, so
the scarce-credit bounds of those queues grow by as much. A queue whose credit
is there keeps the bound above, because the turn serves it. The testbench
measures the waits under hotspot traffic at every relative phase of the
sources, and the FW-1 case at every phase of loops of
32, 64, 66 and 128 cycles, with the waiting port's own traffic on the channel
in either class, at east limits of 1 to 8, and with two more ports streaming
to other destinations of the channel.

East credits
------------

``eastcredit`` keeps one 6-bit counter per destination port and VC, 256 in
all. A grant increments the counter of its destination and VC, and a credit
return on the east edge decrements it. A return to a counter that is zero
before the cycle's updates is a protocol error. It leaves the counter as the
grant alone would, and it is counted in ``ERR_EAST``. ``credit_ok`` for a
destination and VC is the counter after this cycle's updates compared below
the VC's east limit, registered and broadcast to all partitions, 256 bits.
A second bit, ``credit_two``, is set while the counter plus one is below the
limit, and only the allocator uses it.

The allocator registers both bits with the requests at the end of the cycle
before the slot, so they do not yet count the grant that the grant register
holds in the slot's first cycle, which is the grant of the slot before. A
request whose channel's grant register holds a grant for the same
destination and VC therefore uses ``credit_two``, and every other request
uses ``credit_ok``. For example, destination 5 on VC0 has an east limit of 2
and a count of 1, and it is granted in slot s. The requests of slot s+1 still
see a count of 1, so ``credit_ok`` alone would let a third cell through, but
``credit_two`` (1 + 1 < 2 is false) holds it back. A destination is never
granted while its counter is at or above the limit, and the counter never
passes the limit unless the limit is lowered in traffic.

``eastcredit`` registers each VC's east limit, and the limit less one for
``credit_two``, so a new ``EAST_LIMIT`` takes effect one cycle after the
register is written.

A destination port gets at most one grant per slot and a return comes on the
channel of its destination, so a counter sees at most one increment and one
decrement in a cycle.

Crossbar
--------

Each port's 328-bit source register (valid, sop, VC, port in channel, poison
and data) sits next to its partition and holds a beat in cycle 14. Per
channel, a 4:1 mux and the output register sit at the channel's pins and hold
the beat in cycle 15. The mux select is the granted port for the channel,
delayed from the grant register (cycle 9) by five cycles and held for both
beats. ``tx_valid`` is set only for a selected valid beat. The four source
buses run the full height of the strip, so this one stage carries about
700 um of wire (450 to 510 ps with repeaters, estimated), leaving about
180 ps of the 690 ps after uncertainty.

Registers
---------

``u_regs`` holds the register front end in the ``clk_reg`` domain and the
register block in the ``clk_core`` domain: the upstream credit limits, the
east limits, the thresholds, the ECC injection and the error counters. The
route table lives in the route SRAMs. The map and the handshake are in the
interface document (Gelada-VOQ interface, sections Register port and Register
map). Every configuration register lives in the core domain and feeds the
partitions on ``cfg_*`` pins, so a change takes effect at the next comparison
and changing one in traffic is safe. The unit that compares against a value
registers it first (``credits`` the upstream limits, ``select`` the
thresholds, ``eastcredit`` the east limits), so a new value acts one cycle
after the register is written. ``u_regs`` also registers, per VC, whether
its east limit is 0 (``cfg_east_closed``, 1 after reset). The allocator reads
that flag directly, two cycles after the limit is written, and ``select``
through its own input register, one cycle later still.

Error counters are 16 bits and saturate. A write clears a counter and a read
never does. The event pulses of the partitions and of ``eastcredit`` are
registered once in ``u_regs`` before they are counted, so a counter takes an
event two cycles after its pulse. When an event and a clearing write reach a
counter in the same cycle, the write wins and the counter becomes 0.

No register is wider than 16 bits, so ``reg_rdata[31:16]`` is always 0, and
the front end drives ``reg_rdata`` to 0 outside the cycle of ``reg_ack``. The
front end holds one request, so the next access may start in the cycle after
``reg_ack`` (Gelada-VOQ interface, section Register port).

Pipeline and latency
====================

Beat 0 is on the west pins in cycle 0. The cell's queue is empty, its
channel idle and its east credit available, and no other cell of its port
waits to leave. Each row is the cycle in which a register holds the cell or an
SRAM is read, in the best case (odd port, good phase). P marks the partition
and T the top.

=====  =====  ============================================================================
cycle  level  register or access
=====  =====  ============================================================================
1      P      ``rx`` input register (beat 0)
2      P      route request register, in the port's turn
3      T      route SRAM output through the bank mux on ``rt_rsp``, CRC result
4      P      route result register, link
5      P      queue table holds the cell, ``select`` evaluates
6      P      request register ``al_req`` (cycles 6 and 7)
7      T      allocator request register, iteration 1
8      T      iteration 1 result, iteration 2
9      T      grant register (``al_grant_valid``)
10     P      partition grant register, row 0 read clocked
11     P      row 0 SRAM output, row 1 read clocked
12     P      read data register after the bank mux (row 0), row 1 SRAM output, cell freed
13     P      ECC corrected, output register ``xb_*`` (beat 0)
14     T      crossbar source register (beat 0)
15     T      channel output register, beat 0 on the east pins
=====  =====  ============================================================================

The second beat follows one cycle behind, so it is on the east pins in cycle
16. Partition slots are the cycle pairs {6, 7}, {8, 9}, {10, 11} in this table
and quad slots are {7, 8}, {9, 10}.

The route turn and the slot phase both come from ``slot_first``, so each port
has only two arrival phases. A route turn starts at cycle 2 or 3, the link is
one cycle after the result, and ``select`` must then wait for the second cycle
of a partition slot, which falls on a ``slot_first`` cycle. The even port's
turns are ``slot_first`` cycles, so after its link it always waits one more
cycle. The odd port's turns are the other cycles, so it never does.

===========  ===================  =======================
port         cycle 2 is its turn  cycle 2 is not its turn
===========  ===================  =======================
odd (1, 3)   15                   16
even (0, 2)  16                   17
===========  ===================  =======================

The worst case is 17 cycles (12.1 ns) against the bound of 19 (13.5 ns), a
margin of two cycles. A stage added later needs a reason and a recount.

The cell is freed at the row-1 read in cycle 12, and its credit pulse is on
the west pins by cycle 14, two cycles after the read against a bound of four.
A VC gives one pulse a cycle, so frees that meet on a VC wait in turn. While
upstream keeps to the cell framing, a VC has at most two frees in any two
consecutive cycles, because reads come at most every second cycle and drops
for CRC or route at least two cycles apart. No pulse then waits more than one
cycle for others. A read's pulse comes at most 3 cycles after the read, and a
cell dropped for its CRC or route, which is freed in cycle 4 or 5, gets its
pulse at most 8 cycles after its first beat. Framing errors break this. A
partial cell frees its credit in cycle 3 and first beats in a row free one a
cycle, so on a VC that is also being read the pulses fall behind for as long
as such a run lasts.

Both figures are measured at the pins. Cell latency is the cycle of beat 0 on
``tx`` minus the cycle of beat 0 on ``rx``. Credit latency is the cycle of the
``rx_credit`` pulse minus the cycle of the cell's last-beat read, which the
testbench infers as the cycle of beat 1 on ``tx`` minus 4. The offset is fixed
because nothing after the row-1 read can wait: reads are never held back, the
crossbar select is timed from the grant, and the read data register, the ECC
output register, the source register and the channel output register follow
one a cycle.

Throughput and its measurement
==============================

At line rate each port offers 4 cells in 9 cycles, 0.89 cells per slot,
against a read capacity of one cell per slot. The quad offers 32 beats in 9
cycles, 3.56 beats a cycle, and each channel carries 0.44 cells per slot under
uniform destinations. A slot has one read and one write per port, which
covers it.

The workload run defines the figure ``throughput_beats_per_9_cycles``. Each
port's source offers exactly 8 beats in 9 cycles (four cells, then one idle
cycle) whenever it holds a credit, on a VC chosen at random among those it
holds a credit for, with uniform random destinations. The figure is 9 times
the beats accepted per cycle, summed over the four ports, over a window after
warm-up. The run uses 2,250 cycles of warm-up and a 4,500-cycle window, both
multiples of 9, so a quad that accepts everything gives exactly 32.

The upstream limits in this run are small, 24 cells per VC per port, so that a
shortfall on the east side runs the west out of credit inside the window.
Each port's pool is 4 x 24 = 96 cells. If the east side drains s beats in 9
cycles fewer than a port offers, that port's held cells grow by s/2 cells
every 9 cycles, and the pool is used up within 96 x 2 x 9 / s = 1,728/s cycles.
After that the port accepts only what drains. A shortfall of 1 beat in 9 per
port is thus fully inside the window and gives about 28 instead of 32, and
any shortfall above 0.26 beats in 9 uses up the pool within the run's 6,750
cycles and lowers the figure. With the full 383 cells the same 1-in-9
shortfall would need about 6,900 cycles to show. The pool of 96 cells is still
far above the credit loop, about 14 cycles plus the source's turnaround, or
under 10 cells at one cell per slot.

East limits in this run are 63, and the testbench's central stage returns
each credit a short fixed time after the cell's last beat, so east credit
never binds. The scoreboard checks that every accepted cell leaves intact and
in order within its queue, and the run provides the switching activity for
the power check. It prints no latency figure.

Resets
======

``rst_core_n`` and ``rst_reg_n`` are asynchronous, active-low pins. Each goes
through a two-flop synchronizer in its own clock domain, whose first flop
samples the pin. The synchronized core reset then passes a two-flop pipeline,
one copy for each partition's ``rst_n`` and one for the top's own core logic.
The register block and the slot phase take the top's copy directly. Every
partition, and every other unit of the top (``route``, ``alloc``, and
``eastcredit`` and ``xbar`` per channel and per source port), registers the
reset once more next to its load, because a single net from the pipeline could
not reach its thousands of control flops within one cycle. All of that logic
therefore enters and leaves reset at one edge, one cycle after the register
block and the slot phase. Clocks must run during reset.

The register block and the slot phase leave reset at the fourth ``clk_core``
rising edge after the first edge that samples ``rst_core_n`` high, and the
rest of the core logic at the fifth (one edge later in both cases if the pin
rises close to an edge). A beat on ``rx`` or a credit return on ``tx`` is
taken from that fifth edge on. The slot phase starts in the same state after
every reset, so the partitions, the allocator and the crossbar find the same
alignment every time. The register front end runs from the second ``clk_reg``
rising edge after the first one that samples ``rst_reg_n`` high (the third if
the pin rises close to an edge), and takes a ``reg_req`` sampled at that edge
or later.

A core reset alone
------------------

A core reset clears every queue, the free lists, the upstream credit state
(held and out), the east counters, the configuration registers (limits to 0,
thresholds to 0x1FF), the error counters, the ECC injection flags, the slot
phase and the slot counter of the fair windows. The route SRAMs and the buffer keep their
contents, which nothing refers to any more. The route table must be written
again after every core reset, since after power-up it holds random data,
valid bits included. A core reset that falls between the two copy writes of
a route write leaves that entry different in the two copies, and the rewrite
covers that too.

While the core is in reset no port takes a transfer. ``rx_credit`` stays low,
``tx_valid`` stays low, beats on ``rx`` and credit returns on ``tx`` are
ignored without a count, and the register port answers every access with
``reg_err`` = 1 and does not perform it. The core drives a core ready level,
low in reset, that crosses into ``clk_reg``. While the front end sees it low
it answers every access, new or already waiting, with an error and drops its
request level. The core's edge detector on the request level starts as if the
level had already been seen high, so a request left high across a core reset
is never taken. An access that was already waiting when the reset started is
still answered normally if its done level crossed before core ready fell, and
its effect may or may not remain (Gelada-VOQ interface, section Where
requests meet).

A core reset voids the credit state of the neighbours too. The upstream link
layers must reset their credit state for this quad with the core and send no
beat from the assertion of ``rst_core_n`` until they receive a credit after
it. The central stage must reset with the core and return no credit after the
reset for a cell sent before it. A return that still arrives finds its
counter at zero, leaves it there and is counted. Because the upstream limits
reset to 0, no credit goes out until software raises them, so the order in
which the neighbours leave reset does not matter.

A register-port reset alone
---------------------------

A register-port reset clears the front end and its request level. The
configuration lives in the core domain and is untouched. The core sees the
synchronized request fall. If the access has not been performed (a route
access waiting for a free SRAM cycle, for example), it is cancelled. The core
copies address, write flag and data into its own registers when it accepts a
request, so a cancelled or completed access can never act on a later access's
address. A route write that has already written one copy still writes the
other, and ``route`` drops its done for a withdrawn access, so that done can
never be taken as the acknowledge of a later access. An access still open
when the front end enters reset is never acknowledged, and software must
treat the outcome of an access open at the reset as unknown.
While the front end is in reset ``reg_ack`` stays low and ``reg_req`` is
ignored.

Minimum lengths
---------------

``rst_core_n`` must be low for at least 64 ``clk_core`` cycles and at least 8
``clk_reg`` cycles. ``rst_reg_n`` must be low for at least 8 ``clk_reg``
cycles.

The ``clk_reg`` part of the core reset covers the register handshake. The
front end must see core ready fall, or an access already forwarded would wait
for a done that never comes. Core ready reaches the front end within 3
``clk_reg`` cycles (two flops and up to one cycle of phase). The front end then
closes the access and drops its request level (1 cycle). The request level
falls through the core's synchronizer in under one ``clk_reg`` cycle (3
``clk_core`` cycles, 2.1 ns). The done level, cleared by the reset, takes up
to 3 ``clk_reg`` cycles to fall through its synchronizer. That is 3 + 1 + 1 +
3 = 8 cycles, after which both sides of the handshake are idle when the core
leaves reset.

The ``clk_core`` part covers the reset path and the same handshake measured in
core cycles. The synchronizer, the pipeline and the local reset register take
up to 6 cycles to put the last flop in reset. At nominal clocks the 8
``clk_reg`` cycles are 56.3 ``clk_core`` cycles, and 6 + 56.3 = 62.3, which 64
covers. The deepest pipeline of the design, 17 cycles, needs less, because
every valid bit clears in the first cycle of reset. Both conditions are given
because they differ when the clocks run at other rates (in the ``shift`` mode
both run at 10 ns and 64 core cycles are then 64 ``clk_reg`` cycles).

The register-port reset must last as long as the round trip it clears. The
synchronizer takes 3 ``clk_reg`` cycles, the falling request reaches the core
and the core drops done within one more, and the done level takes 3 cycles to
fall through its synchronizer. 3 + 1 + 3 = 7, and we ask for 8 so that the
front end takes a request from the first cycle in which it is out of reset.

Bring-up order
--------------

Software brings the quad up in the order given in Gelada-VOQ interface,
section Bring-up order. The error counters can be read at any point of it.
It reads ``STATUS`` until the read succeeds, writes
all 1,024 route entries, then the east limits and thresholds, and raises the
upstream limits last, once the neighbours are out of reset. An access to a
register other than a route entry is acknowledged 5 ``clk_reg`` cycles after
``reg_req`` at the rated clocks (``reg_req`` in cycle k, ``reg_ack`` in cycle
k + 5), and a route write to idle SRAMs up to one cycle later. The next
``reg_req`` may come in the cycle after ``reg_ack``, and the front end raises
it once the previous done level has fallen, so route writes in a row take 6
or 7 ``clk_reg`` cycles each and writing the route table takes at most
1,024 x 7 x 5 ns = 36 us.

Scan and clock gating
=====================

Scan is full. It is inserted after synthesis, with the scan flops swapped in
after the floorplan and the chains stitched by location after the first global
placement. Chains never mix the two clock domains, and none ends on a
synchronizer's first stage. ``scan_en`` reaches the flops through a buffer
tree. Shift runs at 100 MHz.

========================  ===============  ==========================================
level                     chains           ports
========================  ===============  ==========================================
``voq_port``              4, ``clk_core``  ``scan_in[3:0]``, ``scan_out[3:0]``
``voq_quad``, partitions  16               ``scan_in[4p+k]`` to ``u_port{p}`` chain k
``voq_quad``, own logic   4, ``clk_core``  ``scan_in[19:16]``
``voq_quad``, own logic   1, ``clk_reg``   ``scan_in[20]``
========================  ===============  ==========================================

After stitching, a partition holds 11,484 scan flops in four chains of 2,871,
so one load takes 28.7 us at 100 MHz. The top's own core flops form chains of
1,918, 1,918, 1,918 and 1,919, and the ``clk_reg`` chain has 52. Chain 4p + k
of the top runs through chain k of ``u_port{p}``, so the longest top-level
chain has 2,871 flops. The scan flop has only an inverted output, so a chain of
odd length inverts. ``scan_en`` reaches the flops through a tree of
buffers placed by location, 372 in three levels in the partition with at most
24 loads a buffer, and 264 in two levels in the top, where it is timed only in
shift and a buffer drives at most 48.
The scan outputs are tied low in the RTL until stitching.

Clock gates are the kit's LVT integrated clock gate (``ICGx1_ASAP7_75t_L``)
behind the ``clock_gate`` wrapper, with the test enable on ``scan_en`` so
that every gated flop shifts. They gate the wide data registers, which load
only with a valid beat: the writer's two beat registers, the read data
register and the ``xb_*`` register in each partition, and the four source
and eight output registers of the crossbar. The cell's latch is transparent
while the clock is low, so every enable comes from a rising-edge flop. The
kit has simulation models for its RVT cells only, so the project keeps its
own model of this cell beside the memory models, and every simulation that
contains a clock gate reads it.

Size estimate
=============

The first estimate counted flops and logic only:

================  ===========================================  ============  ============  ============
level             flops                                        other cells   synthesized   placed
================  ===========================================  ============  ============  ============
``voq_port``      about 11,000 (queue table 6,900)             about 44,000  about 55,000  about 70,000
``voq_quad`` own  about 7,000 (crossbar 3,900, credits 2,000)  about 20,000  about 27,000  about 45,000
================  ===========================================  ============  ============  ============

The crossbar has 4 x 328 source and 8 x 328 output flops (3,936), and the east
credits 64 x 4 x 6 counter bits and 256 flops each for ``credit_ok`` and
``credit_two`` (2,048). The flop and logic figures hold, but the estimate
left out three kinds of cells. The only flop that can take a scan swap has an
inverted output alone (QN), and every register keeps its sense, so many flops
drive an inverter. Scan adds a buffer tree for ``scan_en``. The partition
needs taps and endcaps along its rows as well.

The routed layout of run R16 (routing record) places these cells, counted by
the flow's cell count report on each level's final database (``make
check-targets``). Fill and decap cells are not counted.

=====================================  ============  ================
kind                                   ``voq_port``  ``voq_quad`` own
=====================================  ============  ================
scan flops                             11,484        7,725
other logic                            41,196        20,755
buffers and inverters                  27,395        29,573
clock gates and clock tree cells       284           458
taps and endcaps                       3,478         12,262
placed cells                           83,837        70,773
synthesized cells, without macros      66,279        37,677
=====================================  ============  ================

Among the buffers and inverters are the inverters driven straight from a
flop's QN output (6,929 in the partition and 4,820 in the top, as we counted
them on the routed netlists of R16) and the buffers of each level's ``scan_en``
tree.
The rest are repair, port and hold buffers and, in the top, the repeaters on
the crossbar trunks, each of which runs about 700 um to eight channel muxes.
The top's taps and endcaps follow from its rows: the east strip is 700 um of
270 nm rows, and the column west of the partitions keeps rows only at the
heights of the receive pins. Since R29 each row takes the fewest taps that
keep every cell within 28.5 um of a tap in its own row, against the kit's
30 um, which is one tap in the middle of each 114 um row of the strip and
9,982 taps and endcaps in all. The clock cells are the 4 and 12 clock gates and
the buffers of each tree, in the top with the trunk, the spine and the delay
chains in front of its taps.

The synthesized counts are those of the same build's synthesis reports, less
the macros, as the sign-off runs on R15 also read them. The design was neither
padded nor cut to reach these counts. The partition places about 14,000 cells
more than the 70,000 planned, and the top stays under its ceiling of 72,000
(twice the 36,000 of its logic estimate). The quad places
4 x 83,837 + 70,773 = 406,121 cells. The SLVT share is counted over placed cells other than taps,
endcaps and fill.

``DESTS`` is set to the value (16, 32 or 64) that comes nearest 70,000 placed
partition cells. At 64 the first placement gave 82,688 cells, and the same
growth on a synthesis at 32 gives about 52,300, so 64 stays (runs, First
synthesis of both levels, section DESTS against the placed size).

Memories
--------

===========  ======================  ============  ==========  ========  ===  =====
use          macro                   size (um)     area (um2)  per port  top  total
===========  ======================  ============  ==========  ========  ===  =====
cell data    ``fakeram_256x128``     16.72 x 84.0  1,404       12        0    48
descriptors  ``fakeregfile_128x64``  8.36 x 33.6   281         4         0    16
route table  ``fakeram7_256x32``     8.36 x 42.0   351         0         8    8
===========  ======================  ============  ==========  ========  ===  =====

All macro pins are on the left edge, on M4. The shipped model of the register
file has wrong ports, so the project has its own behavioural models for all
three. Timing that rests on these abstract SRAM views is an estimate.

Floorplan
=========

The die is about 390 um wide and 700 um tall, 1.8 times as tall as wide, or
0.273 mm2. The four partitions stack on the west side, ``u_port0`` at the
north, each 270 um by 165 um with 12 um channels between them, which takes
4 x 165 + 3 x 12 = 696 um of the height. The east strip is about 115 um wide,
and 270 + 115 = 385 um leaves about 5 um for the seam.

As laid out, the die is 414.072 um by 706.860 um (aspect 1.71) and each
partition 273.024 um by 166.590 um. The partitions start at x = 21.6 um. West
of them a column of rows 16.2 um wide holds one buffer for each ``rx*`` pin,
so that every top port meets a cell of the top before it reaches a partition.
The column is that wide because narrower rows beside a macro get no tap cells.
The east strip starts at x = 299.052 um and is 115.02 um wide, and the
channels between partitions are 12.0 um or just under. Each partition's
origin sits on a multiple of 0.192 um in y and 0.048 um in x, where the M4, M5
and M6 tracks of both levels coincide, so every partition pin lies on a track
of the top.

Partition
---------

A partition's macros take 12 x 1,404 + 4 x 281 = 17,980 um2, and its cells
were planned at about 10,000 um2 (70,000 placed cells at about 0.14 um2 each).
Together that is 27,980 um2 of 44,550 um2, 62.8%, against a target of 63%. As
routed in R16, cells and macros take 28,809 um2 of the 44,830.7 um2 core,
64.3%, so the 83,837 cells are smaller on average (0.13 um2) than planned.

The 12 data SRAMs stand in one row along the south edge, ordered by slice (the
four banks' SRAMs of one 128-bit slice side by side) so that each slice's read
mux is local. Pairs are mirrored so that their pins face a shared channel. The
row is 12 x 16.72 = 201 um of SRAM plus six pin channels, about 225 um of the
270 um width, and 84 um of the 165 um height. The wide write and read buses
run east and west over the row on M6. Ingress logic (``rx``, ``crc``,
``ecc_enc``, ``writer``) sits at the west end. The queue table, ``select``,
``dequeue``, the ECC decoder and the boundary registers fill the band north of
the row toward the east edge, and the descriptor register files sit next to
the queue table. The register files stand in one row against the north edge,
all unmirrored, so that each pin column faces a 4.3 um channel of its own. With
two pin columns in one channel, as for the data SRAMs, the router left about
480 violations at the register file pins, because each file brings about 150
pins at a pitch of 0.144 um.

The ``rx_*`` pins (328) are on the west edge and all others (about 757) on the
east edge facing the top. The east edge has 165 um, about 3,400 M4 tracks and
2,600 M6 tracks, so pins are spread over both layers at about one track in
eight.

East strip
----------

The register port, its synchronizers and the clock, reset and scan pins sit
at the north edge. Route copy A stands at the height of the port 0 and 1
boundary, the allocator and ``eastcredit`` in the middle, and copy B at the
port 2 and 3 boundary. The configuration registers of ``u_regs`` (limits,
thresholds, closed VCs and the injection pulses) stand with the allocator,
since they feed all four partitions and the middle halves their longest wire. Each port's crossbar source register sits next to its
partition. Channels 0 to 7 take equal bands of the east edge from north to
south, 87.5 um each, and each band holds its channel's muxes, output registers
and credit inputs. The four 328-bit source buses run the full height on M5 and
M7 in the middle of the strip.

The strip is set by wiring, not by area. Its cells and macros take about
8,000 um2 of 80,500 um2 (an estimate). About 1,900 wires run its height against
about 3,500 usable vertical tracks in 115 um (about 2,400 on M5 at 48 nm pitch
and 1,800 on M7 at 64 nm, less the power straps).

Pins and layers
---------------

======================  ==============================================  =========
edge                    pins                                            layers
======================  ==============================================  =========
west                    ``rx*``, 4 x 328 = 1,312                        M4 and M6
east                    ``tx*``, 8 x 334 = 2,672, one band per channel  M4 and M6
north, above the strip  ``reg_*``, clocks, resets, ``scan_*``           M5 and M7
======================  ==============================================  =========

Partitions route signals on M2 to M6 and the top on M2 to M7, with M1 for
cell pins only. M8 and M9 carry power.

Technology set-up and cell lists
================================

Both levels take their technology from the ASAP7 platform of the installed
OpenROAD flow scripts. ``make tech`` runs ``flow/tech/make_tech.tcl``, which
reads the platform's ``config.mk``, technology LEF,
``openRoad/make_tracks.tcl``, ``setRC.tcl`` and ``rcx_patterns.rules`` and
writes ``tech.tcl``, ``tracks.tcl``, ``rc.tcl`` and ``tech.mk`` for each level
into the build folder. A level's settings may only narrow what the platform
allows. The generator stops on a routing range outside the platform's, a pin
layer of the wrong direction or outside the range, tracks finer than the LEF
pitch, a supply layer below the top signal layer, and any file it cannot
read.

===================  ==============================  ======================  ======================  ===============================
setting              kit                             ``voq_port``            ``voq_quad``            change
===================  ==============================  ======================  ======================  ===============================
signal layers        M2 to M7                        M2 to M6                M2 to M7                narrower in the partition
clock layers         M4 to M7                        M4 to M6                M4 to M7                narrower in the partition
pin layers           M4 horizontal, M5 vertical      M4 west and east        M4 west and east,       none
                                                                             M5 north
tracks               ``make_tracks.tcl``             the kit's, to M6        the kit's, to M9        none, checked against the LEF
wire RC              ``setRC.tcl``, M1 to M7         the kit's, M1 to M6     the kit's, M1 to M7,    none, M8 and M9 added from the
                                                                             M8 and M9 resistance    kit's extraction rules
via resistance in    none in the rules               the kit's values from   the same                extraction sees more
extraction                                           ``setRC.tcl``, 17.2 to                          resistance, never less
                                                     6.3 ohm a cut
supply layers        default grid on M1, M2, M5, M6  M1 to M6                to M9, M8 and M9 for    none for signals
                                                                             supply only
Liberty              one flavour (RVT by default),   LVT, RVT and SLVT       the same                more corners checked
                     one corner                      at SS, TT and FF
filler cells         FILLER and DECAP, one flavour   the same in all three   the same                none
                                                     flavours
place site           ``asap7sc7p5t``                 the same                the same                none
===================  ==============================  ======================  ======================  ===============================

Every setting therefore narrows the kit's range or keeps the kit's value. Two
add what the platform's flow files leave out, both from the kit's own data:
the via resistance, which the extraction rules do not carry and which
sign-off's extraction counts, and the top's supply straps on M8 and M9, which
the technology LEF defines and the platform's default grid leaves unused. No
signal is routed on M8 or M9. Before extraction, the layout stages estimate
wires with the per-layer RC fitted against extraction
(``flow/tech/rc_fitted_voq_port.tcl`` and ``rc_fitted_voq_quad.tcl``,
correlation record), and only synthesis reads ``rc.tcl``. Final timing is on
extracted parasitics.

Don't-use and clock cells
-------------------------

Two lists fix the cells that the flow may use. ``flow/cells/dont_use.tcl``
bars cells, and ``flow/cells/clock_cells.tcl`` names the clock network's
cells. Each family in them carries its reason as a comment, and the table
gives them again. ``make cells`` runs ``flow/cells/check_cells.tcl``, which
expands both lists against the slow-corner Liberty, fails on a pattern that
matches no cell, on a needed cell that is barred, and on any usable flop other
than an LVT DFFHQN, and writes the expanded lists into the build folder.
Synthesis depends on its output. On the kit's libraries it bars 268 of 606
cells.

===========================================  =================================================================
family                                       reason
===========================================  =================================================================
``DFFHQx4``, barred                          a Q-output flop with no scan twin, which the scan swap cannot replace
falling-edge flops and latches, barred       every register is clocked on the rising edge, and no chain mixes
(``DFFLQN``, ``DFFLQx4``, ``DHLx``,          the clock domains, so no lockup latch is needed
``DLLx``)
``DFFASRHQNx1``, barred                      no scan flop has an asynchronous pin, and the design resets
                                             synchronously
scan flops ``SDFH``, ``SDFL``, barred        only the scan swap places ``SDFH``, and synthesis and repair must not
                                             bring in scan flops that the stitching would not expect
RVT and SLVT flops and clock gates, barred   LVT is the base flavour of every sequential cell, so clock-to-output
                                             and clock pin load stay alike and the tree is balanced once
``ICGx*DC`` clock gates, barred              the clock gate wrapper and the tree use the plain sizes only
fractional-drive logic (``xp``, ``x1p``),    weak drive, and their pins crowd the access from M1 to M2, while the
barred                                       partitions route only to M6 between 16 macros
HB delay cells ``HB1xp67`` to ``HB4xp67``,   every SRAM and register file input needs about 50 ps of hold, and
usable                                       delay cells take about half the buffers that plain buffers take
tree buffers ``BUFx4``, ``BUFx8``,           non-inverting, so both edges stay alike; BUFx2 and BUFx3 are left
``BUFx12``, ``BUFx16f`` (LVT)                out to keep the tree shallow
root buffer ``BUFx24`` (LVT)                 drives the trunk from the clock pin to the middle of the die
clock gates ``ICGx1`` to ``ICGx5`` (LVT)     the wrapper instantiates ICGx1, and repair may size it up for its
                                             fan-out
clock inverters ``CKINVDC``, not used        an inverting tree needs pairs and gives nothing the buffers do not
===========================================  =================================================================

The platform's own don't-use list bars every ``xp`` and ``x1p`` cell, every
scan flop and every clock gate. Ours bars 42 cells beyond it (the flops,
latches and flavours above) and keeps two families usable that the platform
bars, the HB delay cells and the LVT clock gates, each for the reason in the
table. ``SDFH`` stays barred, and the scan swap places it by name.

Every stage reads the same two files. The layout stages source them through
``flow/setup.tcl`` and apply the don't-use list in ``stage_settings``, which
each stage calls after loading its database, so repair at every stage,
including the router hook's repair inside the detailed route stage, sees it.

=============================  ====================================  ==================================================
stage                          file and line                         reads
=============================  ====================================  ==================================================
cell check                     ``flow/cells/check_cells.tcl`` 11-12  both lists
synthesis                      ``tools/synth.tcl`` 24-25, 31         both lists, ``set_dont_use``
every layout stage             ``flow/setup.tcl`` 13-14, 79          both lists, ``set_dont_use`` in ``stage_settings``
floorplan                      ``flow/voq_port/floorplan.tcl`` 62,   ``stage_settings``
                               ``flow/voq_quad/floorplan.tcl`` 43
scan swap                      ``flow/scan/swap.tcl`` 7              ``stage_settings``
placement                      ``flow/voq_port/place.tcl`` 7,        ``stage_settings``
                               ``flow/voq_quad/place.tcl`` 7
clock tree                     ``flow/voq_port/cts.tcl`` 8, 17,      ``stage_settings``, the tree buffers and root
                               ``flow/voq_quad/cts.tcl`` 8, 20       buffer
top's trunk and spine          ``flow/voq_quad/clock_spine.tcl`` 65  the root buffer
global route                   ``flow/route/global_route.tcl`` 8     ``stage_settings``
detailed route                 ``flow/route/detail_route.tcl`` 8     ``stage_settings``
hold buffer trim               ``flow/route/hold_trim.tcl`` 8        ``stage_settings``
extraction and final timing    ``flow/route/finish.tcl`` 8           ``stage_settings``
partition views                ``flow/voq_port/views.tcl`` 11        ``stage_settings``
correlation stage slack        ``flow/correlation/stage_slack.tcl``  ``stage_settings``
                               10
=============================  ====================================  ==================================================

The spine's repeaters (``BUFx16f``) and the delay chains in front of its taps
(``BUFx4``) are named in ``flow/voq_quad/clock_spine.tcl`` (lines 7 and 8),
not taken from the list. Both are tree buffers of the list, which the cell
check keeps usable.

Clock tree
==========

``clk_core`` enters at the north edge above the east strip. The plan is a
trunk to the middle of the strip, about 350 um, and an equal-length spine to
each partition's clock pin (mid-height on its east edge) and the top's
register groups. The top's leaves are balanced to the partitions' insertion
delay, which their timing views state. The top's SRAMs hang on the register
tree, not on a tree of their own. ``clk_reg`` has its own small tree at the
north edge.

In the partition the tree builder makes the whole tree, with a skew bound of
25 ps, and reaches the port registers 229 to 250 ps after the clock pin at SS.
The partition holds its receive inputs for data that arrives up to 20 ps
before its mean clock. The top's earlier tree from the builder clocked the
partitions about 40 ps after the top's registers at FF and needed 40 ps, and
on the hand-placed trunk flat timing at FF found 40 ps or more to spare on
these inputs at that allowance, so it was halved.

In the top the trunk and spine are placed by hand before the tree builder
runs. The trunk is a BUFx24 under the pin and three BUFx16f repeaters about
117 um apart on the strip's centre line, the last at the die's middle. From
there a branch of two repeaters runs 179 um north and another 179 um south to
the heights midway between the partition pairs. Each ends in an H node that
feeds two 89 um branches, one to the height of each partition's clock pin,
where a quarter node drives the pin 62 um to the west. Every partition
therefore hangs on 330 um of spine wire behind the same seven cells. The spine's
cells are fixed and kept from repair, and its nets have double spacing.

Each quarter node also feeds the taps of its quarter of the strip. One tap
takes the registers and route SRAMs nearest to it by height, and each of the
12 clock gates has a tap of its own, because the tree builder does not
balance the trees behind the gates against the rest. The builder makes a tree
below every tap and every gated clock. A chain of BUFx4 cells in front of each
tap then delays it until the mean arrival of its registers at SS meets the
partitions' mean register arrival. That is the pin's arrival plus the
midpoint of the shortest and longest clock tree path that the partition's SS
view gives at the pin's slew, about 230 ps. A whole stage moves the mean by
15 to 25 ps, so the last cell of each chain takes the size and threshold
voltage, from BUFx2 to BUFx5 in RVT or LVT, that brings the mean closest to
the target. In R30 the 16 taps took 63 cells, three to six each, and their
means lie within -4.1 and +5.3 ps of the target.

When the spine was first built, the arrivals after extraction were as
follows (ps after the clock pin; the partitions' registers are the pin plus
the midpoint of their view's paths). In R30 the top's port registers lie
within -7.4 and +21.5 ps of the mean at SS, -5.6 and +14.2 at TT and -4.8
and +9.8 at FF.

======  ==============  =====================  =================  ======================
corner  partition pins  partitions' registers  top registers,     top port registers
                                               mean               against the mean
======  ==============  =====================  =================  ======================
SS      277             504                    505                -11 to +21
TT      219             392                    385                -7 to +16
FF      186             328                    317                -8 to +14
======  ==============  =====================  =================  ======================

The spine is built of cells, as the top's leaves are, so the two sides scale
alike from SS to FF and the partitions' registers stay within 11 ps of the
top's at every corner. The top's SRAMs are clocked within the register tree's
spread, and ``clk_reg`` keeps a tree of its own from the builder.

Port budgets count from the mean clock arrival at the level's registers, so
insertion delay costs them nothing, but every port register must lie within
30 ps of that mean at every corner. That binds the 2,624 channel output
registers spread along the whole east edge, and each partition's west-edge
registers against its east-edge ones. A report of port-register arrival
against the mean at every corner follows every clock tree run.

The base flavour is LVT, for flops and clock buffers too. SLVT stays at or
below 32% of cells by the project's own count, and RVT may recover leakage.

Power plan
==========

Bumps for VDD and VSS stand on a 36 um checkerboard over the whole die, 209
in all, each with a 16 um pad on M9. M9 and M8 straps of 2 um at a 6 um pitch
take them, so every pad covers two or three straps of its rail. M7 straps
(0.544 um at 10.8 um) carry the supply down to the partitions' M6 power pins
and to the strip's own M5 and M6 grid. The static drop per rail is limited to
2% of the 0.7 V at which it is judged, and since the drops of the two levels
add, the partition takes 0.5% (3.5 mV) and the top 1.5% (10.5 mV). The
sign-off configuration takes its feed points from the bump map that the top's
floorplan writes: five points along each M9 strap under a pad.

In the partition, M6 straps of 0.288 um at a 5.4 um pitch run across the
whole outline and are its power pins, so the top's M7 straps drop onto them
anywhere. M5 straps of 0.12 um at 2.7 um join them to the rails. A rail
reaches M5 through a via stack of about 20 Ohm and has about 28 Ohm/um of its
own, so the drop gathers where clock leaf buffers stand at the end of a row
segment beside a macro, and the M5 pitch is set by those places, not by the
average load. The straps start 0.7 um from the core's edge. At 0.3 um, the
VSS strap of the pair beside the easternmost register file fell inside the
file's halo and was trimmed, and the row segments that start at that halo
were fed from about 2.6 um away (0.55% on VSS). The abstract lists each M6 strap in pieces of at most 5.4 um,
because the top's drop analysis feeds a pin shape's current at the shape's
centre.

The SRAM power assumptions are added to each macro in the power check. That is
12 x 3.0 + 4 x 2.0 = 44 mW per partition and 8 x 1.2 = 9.6 mW in the top, or
186 mW of SRAM power for the quad. The kit's SRAM views already state clock
pin energy of their own, so this over-estimates. The logic's power comes from
the workload run's activity.

Partition port budgets
======================

The partition is timed alone against budgets at its pins, derived from the
top's budgets and the stage table. All are counted from the mean clock
arrival. The internal share is what remains of the 711.1 ps period after the
budget and the 21 ps setup uncertainty.

====================  ======  ======  ===================================================================
pins                  budget  inside  derivation
====================  ======  ======  ===================================================================
``rx_*`` inputs       300 ps  390 ps  the top's 250 ps plus the short wire from the die's west edge
``rx_credit`` output  325 ps  365 ps  the top's 285 ps plus the wire to the die's west edge
``rt_rsp_*`` inputs   500 ps  190 ps  route SRAM output through the quad's bank mux, straight across
all other inputs      450 ps  240 ps  registered at both ends, a top flop plus up to about 400 um of wire
all other outputs     450 ps  240 ps  registered at both ends, up to about 400 um of wire to a top flop
====================  ======  ======  ===================================================================

The 400 um is the longest run from the middle of the strip (``alloc``,
``eastcredit``) to the far corner of ``u_port0`` or ``u_port3``. ``rt_rsp_*``
is the one input that is not registered in the top, because the route result
must reach the partition's register in the cycle after the SRAM read to keep
the latency table. The ``rx_*`` pins have no register in the top, only a
buffer in the west column, so the top's west budgets pass straight through to
the partition.

The minimum of an input is 0, except on the receive inputs, which the
partition holds for data that comes 20 ps early, and on the route response. The
response comes from the route SRAM, whose clock-to-output alone is 196 ps at the early derate, so its
minimum is 60 ps in both modes. With 0 the partition's hold buffers on these
inputs left only 1 to 2 ps of their setup budget.

Wire RC and stage margins
=========================

Before routing, the layout stages estimate each wire from a resistance and
capacitance per layer and a resistance per via on each cut layer. These are
fitted to the OpenRCX extraction of a routed layout of the same flow
(``make correlation``). Extraction, in the flow and in sign-off, puts the
platform's via resistance on the cut layers: 17.2 Ohm a cut on V1 to V3,
11.8 on V4 and V5, 8.2 on V6 and V7 and 6.3 on V8. The estimate must agree
with extraction within 10% in R and in C on every routing layer from M2 up
at both levels. A layer is judged on the nets that run at least half their
length on it, on the final layout of a flow that uses the fit.

Placement knows no layers and takes one resistance and capacitance per
length. Both are fitted through the origin over the nets' lengths, which lets
the long nets set them. A net of a few um carries about 80 Ohm/um with its
vias and one of 150 um about 21 Ohm/um, and the long net is the one whose
delay the wire decides.

Each stage repairs setup to a margin of its own. For the 500 worst endpoints
at SS by extracted slack, the stage's slack less its margin must lie within
35 ps of the extracted slack at the median, and the stage's WNS less the
margin must not be above the extracted WNS. The table gives each margin with
the figures after it, taken on layout R27 (routing record) in the correlation record (Wire RC
and stage margins against extraction, section Ninth measurement, on R27).
Each figure is the stage's slack less the margin less the extracted
slack, in ps, so a positive one is optimistic.

============  ================  ==============  ===========  ==============  ===========
stage         margin            port, median    port, WNS    top, median     top, WNS
============  ================  ==============  ===========  ==============  ===========
placement     40 port, 30 top   -21.0           -17.0        +10.3           -3.3
clock tree    15                -13.2           -24.3        -10.9           -50.4
global route  9                 -18.2           -16.2        -30.7           -100.6
============  ================  ==============  ===========  ==============  ===========

Placement runs on ideal clocks and before hold repair. In the partition the
inputs whose hold at FF on ideal clocks is short take hold buffers at the
tree stage, and these cost their setup at SS. On R17 the drift of such an
input fitted 3.2 ps of setup for each ps by which its hold falls under 46 ps
(528 endpoints, median residual 6 ps), so placement charges that allowance
to each such register as extra setup uncertainty at its clock pin. For
example, on R17 ``credit_ok[5]`` had 21.0 ps of hold at FF on ideal clocks,
and its register's setup uncertainty at placement is
21 + 3.2 x (46 - 21.0) = 101 ps. About 31 ps of the 46 comes from the hold
margin of 8 ps, the derates on the mean latency of 159 ps at FF and the port
registers' spread of 6.6 ps.

Placement's repair sizes the whole design for slack and area, so most paths
end well over a small margin, while the paths that end worst at sign-off
lose their slack later, at global route. With margins of 0 ps (partition) and
20 ps (top), placement's WNS stood 24.7 and 26.0 ps above the extracted WNS
on R22. At 30 ps the top met both conditions, and the partition's repair
ended 7.7 ps over its margin and read 3.6 ps optimistic. The partition's
40 ps covers the 33.6 ps measured then and the 13 ps by which that drift had
moved between two layouts (R21 and R22). At 40 ps the partition's repair
stops at about 37 ps, where a further step costs more area than it gains.

The clock tree's margin may lie between 3.2 and 44.1 ps on f3d64f8 and
between -2.8 and 22.2 ps on b14e939, so 15 ps serves both. Global route may
take -6.9 to 10.6 ps, and keeps 9 ps. After routing the repair keeps 10 ps,
because the first whole sign-off run read a port path of the partition 9 ps
worse than the flow did.

The finish stage's threshold voltage recovery at the top keeps 50 ps on
every path. With the route stage's 10 ps as its floor it spent 69 to 79 ps on
half of the top's 500 worst endpoints on R18, and the top's tree stage then
read 48.9 ps optimistic at the median.

On R27 every stage of both levels meets both conditions. On R26 the top's
placement read 0.8 ps optimistic at WNS with the same margin, so the top's
placement margin has only a few ps of headroom from one layout to the next.

Verification
============

The specification and a reference model in SystemVerilog come before the RTL.
The quad's self-checking testbench ``voq_quad_tb`` tests the partitions where
they stand. It does not use DPI and does not reach inside the design. The
project's bench scripts also bind a checker of the buffer into every
partition (Gelada-VOQ design review, case DR-4), which the sign-off bench
leaves out.

Two things that the specification requires show at no pin of the quad, so
the testbenches reach them another way.

* Bit errors in the buffer. The register port's injection flips only
  codeword bits 0 and 1 of word 0. The model of the 256x128 SRAM therefore
  takes bit flips from a testbench package when the bench is built with
  ``BENCH_UPSETS``. Each step of the package's count flips a mask of bits in
  every row of every such SRAM at one edge, one mask for the rows of first
  beats and one for second beats. Both the bench scripts and the sign-off
  bench define it.
* The class bit of a request in a fair window, which the allocator ignores.
  The partition's testbench ``voq_port_tb`` drives one ``voq_port`` alone,
  acting as the route table, the allocator and the east credits, and checks
  ``al_req`` of every channel in every slot against `Select`_. The check
  takes the pointers as unknown until their first grant, since their reset
  value is not specified. Its one run is ``requests``, four rounds of up to
  five queues per channel, filled with no east credit and then drained with
  random credit and random grants, at thresholds of 0, 0x1FF, 2 and 1 for
  VC0 to VC3. In half of the window slots of these rounds the bench favours
  target requests with its grants, so that grants also land after a new
  target was recorded. Sweeps follow, two periods of 16 slots for each queue
  j. In window A every channel's target is j, with every queue's credit in a
  full sweep and with none in a lone one, and in window B j is skipped. A
  lone sweep sends the next queue's cells as window A starts, so that they
  fill between the pointer and the standing target. In a full sweep one
  channel a step holds three cells in j and has two target requests granted,
  the second landing after the next target was recorded, and the cell left
  in j shows that the class pointer stayed where it was. In the rounds
  ``cfg_east_closed`` is mostly 0, and about once in 24 cycles some VCs close
  for about 8 cycles, changing in any cycle, inside a window or between
  windows. The check takes the flag and the credit driven in the cycle before
  each evaluation. It checks every request, the target asked for without
  credit, the standing target, the skip of a target without cells or of a
  closed VC, the fallback to the normal pick and the class bit in every
  window slot. Four deep rounds follow, with 3 to 8 cells a queue and credit
  15 times in 16, so that turns last until their channel's first window, and
  a directed step that gives every channel a turn and a standing target in
  its first window. The bench drives ``al_first`` as the quad does, grants
  half of the turn requests of a channel's first window and refuses the
  others, and sometimes takes a standing turn's credit away before a window
  evaluation. It checks every turn as recorded, asked ahead of the target,
  yielding to the target in its first window after its first request there,
  and dropped on a grant, for want of cells, credit or an open VC, and on a
  refusal in its first window but not in another or for an earlier turn. The
  run fails unless each of these was seen, unless every channel's target was
  asked for at each of the 63 places of its picker's doubled span, and
  unless normal requests showed both class pointers left in place by a fair
  grant. It is an extra bench of the partition's
  sign-off configuration, so it counts in the mutants check but not at a
  release.

The quad testbench's runs are:

* ``workload``, the throughput run above,
* ``latency``, one cell a port at a time with queues empty, channels idle and
  credit available, every arrival phase and both ports of a route copy active,
* ``errors``, with CRC errors, invalid routes, credit violations, framing
  errors and single and double ECC errors, both injected through the
  register port and flipped in the SRAMs while one cell per port waits
  behind a held east credit (every codeword bit of every word alone, eight
  pairs within a codeword, and a beat with single errors in words 0 to 3
  and a double error in word 4, which must carry poison and counts as one
  ECC event of either kind),
* ``registers``, register traffic during cell traffic, with route writes and
  limit changes in both orders,
* ``resets``, each reset alone and both together at the minimum length, from
  a random start state and in mid-traffic, with an access in the first cycle
  after each reset, a register-port reset in each register cycle of an
  access, and cells without credit sent after a core reset before the route
  table is written,
* ``reset_transfer``, a core reset in each core cycle of a register
  transfer,
* ``link_dequeue``, a link meeting the dequeue of a queue's last cell at
  every offset,
* ``line_rate``, every port streaming to a single queue at one beat a cycle,
* ``fill``, every port filled to its 383-cell cap behind stalled
  destinations and then released, and a port filled with one VC per bank
  whose VC3 is then drained while VC2 takes over its credits, and again
  with VC0 drained and VC3 taking over, which takes every bank past 120
  cells,
* ``fairness``, a response cell under saturating high-class load on its
  channel, which must leave within the select bound, the first phase of the
  starvation cases below, and the rotation of normal slots and windows,
* ``starvation``, a lone low-class cell behind VC0 streams that congest
  channel 0, at every relative phase of the sources: three streams with the
  cell from port 3 (512 cycles) and four with it from port 0 at ``DESTS`` =
  64, and two at 32 and 16, each held to (``DESTS``/2 + 1) x 256 cycles
  unless stated. It runs from the project's scripts and not in the sign-off
  bench,
* ``protocol``, the cases of the protocol models' findings: a shared queue
  whose next cell is linked before, in and after the grant cycle at east
  limits of 1 and 2, a link
  into an empty queue whose old tail has been reused, and four VCs due a
  pulse in one cycle at limits of 128 each,
* ``window_order``, the fixed ranking of ports and channels in each window
  number,
* ``reserve_channels``, on every channel from the pins: a refused window
  target becomes a wish, held returns go to the reservation's holder in
  pointer order as each wish is served, with two credits free a stream takes
  all but the last, and a limit written to 0 drops a wish so that the
  reservation passes on,
* ``scarce``, a lone cell that shares a destination's last east credit with
  a stream (case FW-1) at every phase of a 32-cycle credit loop, with other
  traffic on the channel (cases B and C) and with the waiting port holding
  cells in 24 other queues of the channel (case D), each cell held to the
  bound above with R measured in the sweep and each reservation to H,
* ``scarce_loops``, the same at loops of 64, 66 and 128 cycles,
* ``scarce_mixed``, the same with the waiting port's own traffic on the
  channel in either class, at limits of 2 to 8, with three ports contending,
  with two streams to another destination of the channel at ample credit,
  with the limit written to 0 and raised, and with a closed VC ahead of
  another VC's cell. It runs from the project's scripts, which also bind an
  allocator watch that checks every wish and reservation register and the
  eligibility of every request in every slot, and in every fair slot each
  partition's registered ``al_first`` against the allocator's window number,
* ``credit_held``, a low-class VC2 cell of port 3 behind a VC1 cell whose
  destination's credit the bench keeps, with VC0 and VC3 streams of the same
  port and channel: the VC2 cell must leave within the select bound while
  that credit is still out, and the VC1 cell after its return, at every
  accepted ``DESTS``. It shares the sign-off bench's ``link_dequeue`` entry,
* ``held_return``, one cell held at an east limit of 1 with the channel and
  port otherwise idle, its credit returned in every phase against the
  windows. It counts the cycles from the return to the cell's beat 0 (the
  interface gives their range) and fails on fewer than 9 or more than 48. It
  runs from the project's scripts,
* ``dests``, uniform traffic at an east limit of 2 and the two destinations
  of a group alternating in one queue, run only with shared queues.

The sign-off testbench cannot override the parameter, so ``make ci-dests``
builds the testbench a second and third time with the partitions at
``DESTS`` = 32 and 16 and runs ``dests``, ``protocol``, ``link_dequeue`` and
``errors`` there.

=================================  ============  ===========
figure                             printed by    target
=================================  ============  ===========
``throughput_beats_per_9_cycles``  workload run  at least 32
``cell_latency_max_cycles``        latency run   at most 19
``credit_latency_max_cycles``      latency run   at most 4
=================================  ============  ===========

Each measured figure is recorded in the runs table with the run that
produced it.

Protocol models
===============

Two small Murphi models check the credit protocol and the request, grant and
dequeue pipeline. ``make model`` runs them outside CI with rumur on four
threads, and it fails on any error and on a run longer than five minutes.
The notes kept with the models (Protocol models) give their rules and traces
in full.

The credit model holds one port with two VCs and two destinations, a cap of
2 cells (383 scaled down) and per-VC limits of 0 to 2, so the limits can sum
above the cap. Pulses, cells and returns travel as counts on the wires with
any delay, and software raises and lowers both kinds of limit at any time. A
core reset clears the port, the east counters, the upstream link layer, the
central stage and the wires, and each side then leaves reset on its own. A
message that its receiver does not expect is an error: a pulse or a cell
that reaches a side in reset, a cell without credit, or a return to an east
counter at zero. The model checks credit conservation on both edges and the
cap, and that from every state all cells can leave and every credit can come
home. It folds the read and free of a cell into its grant and the east wire
into the central stage, because both follow the grant after a fixed delay,
and it drops CRC and route errors in one rule at arrival.

The pipeline model is one partition, cycle by cycle, with four cells and two
queues: queue 0 holds destination 0 and may have three requests in flight,
and queue 1 is shared by destinations 1 and 2 and may have one. It has the
queue table, the descriptor next fields, the free list and a two-iteration
allocator over two ports and two channels. A link may land in any cycle that
does not follow a link, and the other port's requests and the credit bits
are free inputs, so every grant pattern is reached, grants to one queue in
consecutive slots included. A reference copy of each queue's order is kept
beside the tables. The model checks that every grant takes the oldest cell
of its queue, that a request names the destination of the cell that its
grant takes, that every cell is free, queued once or being read, and that
the in-flight counts match the request registers. It leaves out the data
rows, ECC, the bank choice, the classes, fair windows and the credit values,
and it checks no liveness, because rumur's liveness pass did not finish in
five minutes. An invariant covers deadlock instead: every request leaves the
request registers within three slots, and a queue that holds a cell with
nothing in flight can then request. The model writes a next field at the end
of the link's own cycle, one cycle earlier than the RTL, so its link in the
grant's cycle stands for a link one cycle before the grant in the RTL.

========  =========  ========  ===============================
model     states     run time  result
========  =========  ========  ===============================
credit    3,165,433  86 s      no error, liveness included
pipeline  805,058    79 s      no error, safety only
========  =========  ========  ===============================

These figures come from ``make model`` at the commit that added the models.
The checks found three counterexamples on rules that an earlier reading of
the plan allowed. Each is now a rule of this specification, and each passes
with it.

* Shared queue release (pipeline). If a shared queue's in-flight entry is
  released at the grant edge, ``select`` requests the queue again while the
  head destination still names the granted cell, and the next grant takes
  the following cell charged to the wrong destination. Releasing it at the
  edge that writes the new head, as `Select`_ states, passes. This is
  design review case DR-11.
* Link meeting the last dequeue (pipeline). If the table takes the new head
  from the descriptor regardless of links, the read returns a next field
  that was never written, and the cell would be sent twice and its successor
  lost. Taking the head from the link passes (DR-1).
* Pulses in one cycle (credit). If each VC is compared with the cap without
  the pulses given to lower VCs in the same cycle, two VCs pulse together
  against a total of 1 and reach 3 against a cap of 2. Counting the lower
  VCs' pulses passes (DR-14).

Writing the models also fixed one rule that the plan left open, the
condition on the old tail's next field in `Queues`_. The RTL follows it, and
no counterexample was run for it, but the ``protocol`` run of the testbench
covers the case. The model tests the count in the link's
own cycle, so in the cycle of a grant it still writes the next field of the
cell being read, which is harmless because that cell is not yet free.

The reset order gave no counterexample. With the limits reset to 0 and
raised only once every side is out of reset, no pulse, cell or return
reaches a side in reset in any release order, and no return reaches a
counter at zero. The floor on the east counters and ``ERR_EAST`` therefore
act only when a neighbour breaks the reset rules.

Known risks
===========

The crossbar trunks run 700 um, so each stage they need spends the latency
bound. They get two stages in the top, kept near their ends.

The queue table is updated every cycle and feeds ``select`` for eight
channels, inside a partition limited to M6 and crowded by 16 macros. It stays
in flops in the logic band next to the east edge, and ``select`` reads only
registered state. The descriptor output has about 415 ps of the cycle left to
write the new head into the table at the end of cycle 11.

The latency table keeps two cycles of margin at worst, so a stage added later
needs a reason and a recount.
