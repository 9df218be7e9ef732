======================
Gelada-VOQ interface
======================

The quad has four receive ports on the west edge, eight east channels with
their credit returns on the east edge, and a register port on the north edge.
Cells enter as two beats under per-VC credit, leave on the channel of their
destination port, and are counted against per-destination east credit. The
register port runs on its own clock and reaches the route table, the limits,
the thresholds, the ECC injection and the error counters. How the design works
inside is in Gelada-VOQ specification. This document gives what can be seen
at the pins, enough to verify from.

Ports
=====

West, for each port p from 0 to 3:

=======================  ===  =====  ==========================================================
port                     dir  width  meaning
=======================  ===  =====  ==========================================================
``rx{p}_valid``          in   1      a beat is on the port
``rx{p}_sop``            in   1      first beat of a cell
``rx{p}_vc[1:0]``        in   2      VC of the beat (0 and 1 requests, 2 and 3 responses)
``rx{p}_data[319:0]``    in   320    the beat (cell format in the specification)
``rx{p}_credit[3:0]``    out  4      one-cycle pulse on bit v: one cell's credit on VC v
=======================  ===  =====  ==========================================================

East, for each channel c from 0 to 7:

===========================  ===  =====  ======================================================
port                         dir  width  meaning
===========================  ===  =====  ======================================================
``tx{c}_valid``              out  1      a beat is on the channel
``tx{c}_sop``                out  1      first beat of a cell
``tx{c}_vc[1:0]``            out  2      VC of the cell
``tx{c}_port[2:0]``          out  3      destination port 8c + ``tx{c}_port``
``tx{c}_poison``             out  1      this beat had an uncorrectable ECC error
``tx{c}_data[319:0]``        out  320    the beat, as it arrived (single-bit errors corrected)
``tx{c}_credit_valid``       in   1      one credit returned
``tx{c}_credit_vc[1:0]``     in   2      VC of the returned credit
``tx{c}_credit_port[2:0]``   in   3      destination port 8c + ``tx{c}_credit_port``
===========================  ===  =====  ======================================================

North:

=======================  ===  =====  ==========================================================
port                     dir  width  meaning
=======================  ===  =====  ==========================================================
``reg_req``              in   1      one-cycle pulse that starts an access
``reg_write``            in   1      1 for a write, with ``reg_req``
``reg_addr[15:0]``       in   16     word address, with ``reg_req``
``reg_wdata[31:0]``      in   32     write data, with ``reg_req``
``reg_ack``              out  1      one-cycle pulse that ends the access
``reg_err``              out  1      with ``reg_ack``: the access was refused
``reg_rdata[31:0]``      out  32     with ``reg_ack``: read data, 0 on writes and errors
``clk_core``             in   1      core clock, 711.1 ps (10 ns in shift)
``clk_reg``              in   1      register clock, 5.0 ns (10 ns in shift)
``rst_core_n``           in   1      asynchronous active-low core reset
``rst_reg_n``            in   1      asynchronous active-low register-port reset
``scan_en``              in   1      shift mode, also the clock gates' test enable
``scan_in[20:0]``        in   21     chains 0 to 15 in the partitions, 16 to 19 the top's core logic, 20 its ``clk_reg`` logic
``scan_out[20:0]``       out  21     chain outputs
=======================  ===  =====  ==========================================================

Boundary timing
===============

All budgets count from the mean clock arrival at the registers of the level,
and every port register lies within 30 ps of that mean at every corner.
Every data port is registered inside the quad except ``rx*``, which goes
straight to the partition's input register, and ``rx{p}_credit``, which comes
straight from the partition's credit register. Minimum delays are 0 for every
budget.

=================================  =========  =============  ==============
pins                               clock      input delay    output delay
=================================  =========  =============  ==============
``rx{p}_*`` beats                  clk_core   250 ps
``rx{p}_credit``                   clk_core                  285 ps
``tx{c}_*`` beats                  clk_core                  355 ps
``tx{c}_credit_*``                 clk_core   355 ps
``reg_*``                          clk_reg    2.0 ns         2.0 ns
=================================  =========  =============  ==============

``rst_core_n`` and ``rst_reg_n`` are asynchronous and go straight into a
two-flop synchronizer, with only a bound on their wire. The ``scan_*`` pins
are timed in the ``shift`` mode only.

Cells on the west edge
======================

A cell is two beats in consecutive cycles on one port: the first with
``rx{p}_valid`` = 1 and ``rx{p}_sop`` = 1, the second with ``rx{p}_valid`` = 1,
``rx{p}_sop`` = 0 and the same VC. Bubbles may come only between cells. A port
accepts a beat in every cycle and has no back pressure other than credit.

Each pulse on ``rx{p}_credit[v]`` is the credit for one cell on VC v. A VC gets
at most one pulse a cycle. At a cycle t, the credits outstanding on a VC are
the pulses on it before cycle t less the first beats on it before cycle t,
counted from the end of the last core reset. A first beat is legal when at
least one credit is outstanding. A pulse in the same cycle as a first beat, or
in the cycle after it, may or may not cover that beat (the order is free), so
upstream must only use pulses seen in earlier cycles.

The partition sends a pulse on VC v while the cells held on v plus the
credits outstanding on v are below ``UP_LIMIT[p][v]``, and the total over all
VCs, including the pulses given to lower-numbered VCs in that cycle, is below
383. After a reset the limits are 0, so no pulse appears until software writes
them.

A cell that is not linked (CRC error, invalid route, framing error, no
credit, no free cell) does not appear on the east edge and is counted in its
error counter. Its credit comes back except for a cell that had none.

Cells on the east edge
======================

A cell leaves as two beats in consecutive cycles on the channel of its
destination port, the first with ``tx{c}_sop`` = 1. ``tx{c}_port`` and
``tx{c}_vc`` are the same on both beats. ``tx{c}_data`` and the header bits
equal the beats that arrived, except for corrected single-bit errors, and
``tx{c}_poison`` marks a beat with an uncorrectable error. On such a beat the
64-bit words with the uncorrectable error are not specified, and the other
words are as they arrived. A channel carries at most one cell per slot, so
cells on one channel are at least two cycles apart. When ``tx{c}_valid`` is 0
the other outputs of the channel are not specified. The central stage must
accept every beat, since the east edge has no back pressure.

Cells of one queue leave in the order they arrived. A queue is one
destination port and VC of one source port at ``DESTS`` = 64, and a group of
2 or 4 destination ports of one channel at 32 or 16. Cells of different
queues may leave in any order.

For each destination port d and VC v the quad counts the cells granted and
not yet returned. It grants a cell only while that count is below
``EAST_LIMIT[v]``. A pulse on ``tx{c}_credit_valid`` returns one credit for
destination port 8c + ``tx{c}_credit_port`` and VC ``tx{c}_credit_vc``. It is
registered at the input. A return on the pins in cycle t counts for a cell
whose beat 0 is on ``tx`` in cycle t + 11 or later. A cell that was held back
for want of that credit leaves in cycle t + 13 or t + 14, depending on the
slot phase, when it is requested once the partitions see the return. In a
fair window it is asked for without credit, so there it can leave from cycle
t + 11, and as late as t + 16 while its refused request from the window is
still in flight. A return to a count of zero is a protocol error, leaves the
count at zero and adds one to ``ERR_EAST``.

Latency
=======

With the cell's queue empty, its channel idle, its east credit available and
no other cell of its port waiting to leave, beat 0 is on ``tx`` 15 to 17
cycles after it is on ``rx``. The odd ports (1 and 3) take 15 or 16 cycles and
the even ports (0 and 2) 16 or 17, depending on the arrival phase. The bound
is 19.

A cell that contends for its channel waits longer, but not without bound. A
cell at the head of its queue leaves within (K + 1) x 256 cycles of its
beat 0 on ``rx``, with K = ``DESTS``/2 (8,448 cycles at 64), however long the
credits of other destinations stay out, while its destination and VC have a
free east credit and no cell of another port waits for their last one. A cell that contends for the last east credit of its
destination leaves within 128R + 50,195 cycles at ``DESTS`` = 64,
64R + 25,107 at 32 and 32R + 12,563 at 16, while the central stage returns
every east credit within R cycles of its grant. The specification (Waiting
bound for a low-class request) derives both. A cell of a VC whose
``EAST_LIMIT`` is 0 waits until the limit is raised.

The row-1 read of a cell is 4 cycles before its beat 1 is on ``tx``. The
credit pulse for the cell is on ``rx{p}_credit`` 2 cycles after that read when
it is the only free on its VC in that cycle, and at most 3 cycles after it
while upstream keeps to the cell framing. The bound is 4.

The credit pulse of a cell dropped for its CRC or its route is on
``rx{p}_credit`` 6 or 7 cycles after its first beat when the drop is the only
free on its VC in that cycle, and at most 8 cycles after it while upstream
keeps to the cell framing. A partial cell (framing error) alone gets its pulse
5 cycles after its first beat. With framing errors neither bound holds. First
beats in a row without second beats free a credit every cycle, and a VC gives
one pulse a cycle, so with reads on the same VC the pulses fall further behind
for as long as such a run lasts.

Register port
=============

An access starts with a one-cycle pulse on ``reg_req``, with ``reg_write``,
``reg_addr`` and ``reg_wdata`` valid in that cycle. It ends with a one-cycle
pulse on ``reg_ack``, with ``reg_err`` and ``reg_rdata`` valid in that cycle.
Only one access is open at a time, and a ``reg_req`` while one is open is
ignored. ``reg_rdata`` is 0 in every cycle other than that of ``reg_ack``, and
its bits 31 to 16 are always 0, since no register is wider than 16 bits.

Inside, the front end captures the request and raises a request level, which
crosses into ``clk_core`` through a two-flop synchronizer. On the rising edge
of the synchronized level the core copies the address, write flag and data
into its own registers and performs the access. Route accesses wait for a
free SRAM cycle. The core then raises a done level, with the read data and
error held stable, which crosses back into ``clk_reg``. The front end pulses
``reg_ack`` and drops the request level, and the core drops done when it sees
the request low.

An access that the core performs, to any register other than ``ROUTE``, is
acknowledged 5 ``clk_reg`` cycles after ``reg_req`` at the rated clocks
(``reg_req`` in cycle k, ``reg_ack`` in cycle k + 5). An access refused during
a core reset is acknowledged in cycle k + 2, and one open when ``rst_core_n``
falls in cycle j, or requested in cycle j + 1, by cycle j + 4. A ``ROUTE``
access takes up to one cycle more when its SRAMs are free, and can wait
longer, without bound during a burst at one beat a cycle on both ports of a
route copy (see the cases below). There is no timeout.

The front end holds one request. The next ``reg_req`` may come in any cycle
after the one that carries ``reg_ack``. The front end latches it at once and
raises its request level only when the done level of the previous access has
fallen through its synchronizer (the core drops done within 4 ``clk_core``
cycles of seeing the request low, and the fall takes up to 3 ``clk_reg``
cycles to cross). A ``reg_req`` in the same cycle as ``reg_ack`` is ignored,
because the access is still open in that cycle.

These ``clk_reg`` cycle counts, and those of the register-port cases below,
hold at the rated clocks (711.1 ps and 5.0 ns). With a slower ``clk_core`` the
core side takes more ``clk_reg`` cycles.

Register map
============

Registers are 32 bits wide at word addresses on ``reg_addr``. Bits outside a
field are ignored on a write and read as 0.

===============  ==================  ======  ========  ===================================================================
address          name                access  reset     meaning
===============  ==================  ======  ========  ===================================================================
0x0000-0x03FF    ``ROUTE[e]``        RW      random    [5:0] destination port, [6] valid
0x0400 + 4p + v  ``UP_LIMIT[p][v]``  RW      0         [8:0] upstream credit limit of port p, VC v, 0 to 383
0x0410 + v       ``EAST_LIMIT[v]``   RW      0         [5:0] east credit limit per destination port for VC v, 0 to 63
0x0414 + v       ``THRESHOLD[v]``    RW      0x1FF     [8:0] a queue of VC v is high class while its count exceeds this
0x0418           ``ECC_INJECT``      W       0         [1:0] port, [2] arm a single error, [3] arm a double error, reads 0
0x0419           ``STATUS``          R       1         [0] 1, the core is out of reset
0x0420 + 8p + k  ``ERR[p][k]``       R, W    0         [15:0] saturating error count of port p, event k below, cleared by any write
0x0440           ``ERR_EAST``        R, W    0         [15:0] saturating count of east credit returns to a count of zero, cleared by any write
===============  ==================  ======  ========  ===================================================================

=  ======================  =====================================================================
k  event                   counted when
=  ======================  =====================================================================
0  CRC                     a cell's CRC does not match (also when its route is invalid)
1  route invalid           a cell's route entry has the valid bit 0
2  credit violation        a first beat arrives on a VC with no credit outstanding
3  no free cell            a cell finds no bank to write (never expected, see below)
4  ECC corrected           a beat read with a single-bit error
5  ECC uncorrectable       a beat read with a double-bit error (sent with poison)
6  framing                 a beat sequence that is not a cell, unless its first beat had no credit
=  ======================  =====================================================================

These rules complete the map:

* An unmapped address (for example 0x041A to 0x041F, 0x0427, 0x0441 and up)
  gives ``reg_err`` = 1 and has no effect.
* A write to ``STATUS`` has no effect and no error. A read of ``ECC_INJECT``
  returns 0 without error.
* Every access during a core reset, ``STATUS`` included, gives ``reg_err`` = 1.
  A successful read of ``STATUS`` therefore tells software that the core is
  running.
* ``UP_LIMIT`` values above 383 act as 383, because the total cap binds.
* ``ROUTE`` bits 31 to 7 are stored as 0. After power-up the entries, valid
  bits included, are random.
* A port's ``ERR[p][3]`` stays 0 while the per-port limits sum to at most 383
  and upstream keeps to its credit, and the testbench fails on any count there.
* ``ECC_INJECT`` arms the injection for the first beat (row 0) of the next
  cell written to that port's buffer: codeword bit 0 of word 0 flipped for a
  single error, bits 0 and 1 for a double. A partial cell (framing error) or a
  cell without credit is never written and leaves the injection armed.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - case
     - outcome
   * - A link and a dequeue on one queue, at any offset, including a link that
       lands while the queue's last cell is being read
     - The queue's cells leave in link order, each exactly once.
   * - Grants to one queue in consecutive slots
     - They take successive cells of the queue.
   * - A cell linked into an empty queue
     - The queue can be requested in the cycle after the link.
   * - Requests on one channel from several ports
     - One port is granted per channel per slot, and each port gets at most
       one channel.
   * - A request whose east credit runs out before the allocator sees it,
       including by the grant of the slot just before
     - It is not granted, and ``select`` asks again later. The count of a
       destination and VC never passes ``EAST_LIMIT`` unless the limit is
       lowered in traffic.
   * - A route write and a lookup on one SRAM in one cycle
     - The lookup goes first. The write waits for a cycle in which the port
       whose turn it is does not read that SRAM, so no lookup is ever delayed.
   * - A route write and lookups on the two copies
     - The copies are written independently. Until both are written, ports 0
       and 1 and ports 2 and 3 may see different entries (the order between
       copies is free). Each lookup sees the old or the new entry, never a mix.
   * - A register read of a route entry and a lookup
     - The read uses copy A and waits like a write. It returns the entry as
       stored at that cycle.
   * - A route entry written while a cell for it is in flight
     - A cell whose lookup was clocked before the write uses the old entry and
       one clocked after it the new entry. Cells already queued stay in their
       queues and leave on the old port.
   * - ``UP_LIMIT`` lowered in traffic
     - No credit is recalled. Pulses on that VC stop until held plus outstanding
       falls below the new limit. No cell is dropped.
   * - ``UP_LIMIT`` raised in traffic
     - Pulses resume from the next comparison, within the total of 383.
   * - One VC lowered and another raised, in either order
     - No cell is dropped and the total never exceeds 383. Raising first can
       hold the raised VC's extra credits back until the total falls below
       383.
   * - ``EAST_LIMIT`` lowered below a count in traffic
     - Cells already granted still leave. No new grant goes to that destination
       and VC until returns bring the count below the new limit.
   * - ``EAST_LIMIT`` or ``THRESHOLD`` raised or lowered in traffic
     - It takes effect at the next comparison, a few cycles after the access.
   * - ``EAST_LIMIT`` written to 0 while cells of that VC wait
     - They wait until the limit is raised, and meanwhile they delay no cell
       of another VC.
   * - A credit return to a count of zero
     - The count stays at zero and ``ERR_EAST`` counts one.
   * - A grant and a return on one count in one cycle
     - Both apply. If the count was zero before the cycle, the return is an
       error, the count becomes 1 and ``ERR_EAST`` counts one.
   * - Two or three frees on one VC in one cycle (a read and drops)
     - All count. Their pulses go out one a cycle.
   * - Several VCs of one port due a pulse at the 383 total
     - Lower-numbered VCs go first, and the total is never passed.
   * - A counter event and a clearing write in one cycle
     - The write wins and the counter becomes 0. A counter takes an event two
       ``clk_core`` cycles after the unit that sees it, so an error caused
       shortly before the write may still be counted after it (the order is
       free there).
   * - A counter at 0xFFFF and another event
     - It stays at 0xFFFF.
   * - An ECC injection armed while one of the same kind is armed
     - No further effect. One beat is injected.
   * - Single and double injection both armed
     - Row 0 of the next cell written gets the double error and both are
       cleared.
   * - A cell on a VC with no outstanding credit
     - It is dropped, never stored, ``ERR[p][2]`` counts one, and no credit is
       returned for it.
   * - A framing error after a first beat that took a credit
     - The partial cell is dropped, ``ERR[p][6]`` counts one, and the credit is
       returned.
   * - A framing error after a first beat that had no credit
     - The cell is dropped and only ``ERR[p][2]`` counts.
   * - A first beat followed at once by a second beat on another VC
     - One framing event. The partial cell and that beat are dropped, and the
       credit is returned.
   * - A first beat followed at once by another first beat
     - One framing event for the partial cell, whose credit is returned. The
       second first beat starts a new cell and takes a credit of its own.
   * - A cell with a CRC error and an invalid route
     - Only ``ERR[p][0]`` counts. The credit is returned.
   * - A ``reg_req`` while an access is open
     - It is ignored and never acknowledged.
   * - A register access during a core reset
     - ``reg_ack`` with ``reg_err`` = 1, and the access is not performed.
   * - An access already waiting when a core reset starts
     - ``reg_ack`` with ``reg_err`` = 1, or with ``reg_err`` = 0 when its done
       level had crossed before the reset reached the front end. Either way it
       may or may not have been performed.
       Everything it could change is cleared by the reset, except a route
       entry, which bring-up writes again. A route write cut between its two
       copies leaves them different until then.
   * - An access within 5 ``clk_reg`` cycles after ``rst_core_n`` rises
     - It is either refused with ``reg_err`` = 1 and no effect, or performed
       (the order is free). Later accesses are performed.
   * - A register-port reset during a waiting route write
     - The write is cancelled, or done if its SRAM cycle had already come. Once
       one copy is written the other is written too, so the copies agree. It
       is not acknowledged once the front end is in reset, and no other entry
       is changed. An access that follows waits until that write has finished.
   * - A register-port reset during any other open access
     - The access is done or not, and not acknowledged once the front end is
       in reset. The configuration is untouched otherwise.
   * - An access in the first cycle after a register-port reset
     - A ``reg_req`` sampled at the second ``clk_reg`` edge after the first one
       that samples ``rst_reg_n`` high, or later, is taken. One sampled
       earlier is ignored.
   * - Beats on ``rx`` or returns on ``tx`` during a core reset
     - Ignored and not counted.

Resets at the ports
===================

``rst_core_n`` must be low for at least 64 ``clk_core`` cycles and at least 8
``clk_reg`` cycles, and ``rst_reg_n`` for at least 8 ``clk_reg`` cycles. Clocks
run during reset. The specification derives these lengths (Gelada-VOQ
specification, section Resets).

==================  ====================================================  ====================================
port                during and after a core reset                         during a register-port reset
==================  ====================================================  ====================================
``rx{p}_*``         ignored while in reset, checked against credit after  unaffected
``rx{p}_credit``    low, and low after until ``UP_LIMIT`` is written      unaffected
``tx{c}_*``         ``tx{c}_valid`` low                                   unaffected
``tx{c}_credit_*``  ignored while in reset, counts at zero after          unaffected
``reg_*``           every access refused with ``reg_err`` = 1             ``reg_req`` ignored, ``reg_ack`` low
==================  ====================================================  ====================================

Every unit that handles cells and credits runs from the fifth ``clk_core``
rising edge after the first edge that samples ``rst_core_n`` high, or the
sixth if the pin rises close to an edge. A beat on ``rx{p}_*`` or a return on
``tx{c}_credit_*`` sampled at that edge or later is taken. The register port's
core side runs one edge earlier. Each part enters reset the same number of
edges after the pin is sampled low, and runs normally until then.

The register front end enters reset at the second ``clk_reg`` edge after the
first one that samples ``rst_reg_n`` low, and can acknowledge an open access
until then.

Neighbours' obligations
=======================

==================  ==================================================================================
neighbour           must
==================  ==================================================================================
upstream link       send each cell as two consecutive beats on one VC, with bubbles only between cells
upstream link       send a cell only on a credit seen on ``rx{p}_credit`` in an earlier cycle
upstream link       reset its credit state for this quad with the core, and send no beat from the
                    assertion of ``rst_core_n`` until it receives a credit after the reset
central stage       accept a beat on every channel in every cycle
central stage       return exactly one credit for each cell, on the cell's channel with its port and VC
central stage       reset with the core, and return no credit after the reset for a cell sent before it
register master     open one access at a time and wait for its ``reg_ack`` before the next ``reg_req``
register master     treat the outcome of an access open at a register-port reset as unknown
software            keep each port's four ``UP_LIMIT`` values summing to at most 383
==================  ==================================================================================

Bring-up order
==============

After power-up or a core reset, software:

1. holds ``rst_core_n`` and ``rst_reg_n`` low for their minimum lengths,
   together with the neighbours' resets, and releases them,
2. reads ``STATUS`` until the read succeeds,
3. writes all 1,024 ``ROUTE`` entries,
4. writes ``EAST_LIMIT`` and ``THRESHOLD``,
5. confirms that the upstream link layers and the central stage are out of
   reset,
6. writes ``UP_LIMIT`` for every port and VC, which starts the credits.

The upstream limits are written last because nothing can arrive before them.
A cell sent before the route table is written would otherwise be routed by a
random entry, and a link layer still in reset would miss the pulses and lose
that space for good. After a register-port reset alone, software repeats the
access that was open and carries on.
