Mutant survivors
================

The sign-off command's ``mutants`` check plants one small change at a time in
the RTL and runs the testbench on it. The last whole runs left ten survivors
in the partition (four of the 30 drawn over all modules, six of the 20 in
control logic) and six in the top (three and three). A partition mutant sits
in the module, so all four ``u_port`` instances carry it, while a top mutant
sits in one instance.

Each survivor was read against the RTL. Four change something at the quad's
pins and have a test that fails on them. Four more change nothing at the
quad's pins but break a rule of the specification that a testbench can still
see: two ECC decoder compares, which only a real SRAM bit error reaches, and
the class bit of a fair request on the partition's ``al_req`` pins. They now
have tests too. The other eight change nothing that the quad's pins can show,
for the reasons given below, and are recorded here instead of being tested.

Killed survivors
----------------

Each change was put by hand into a scratch copy of ``rtl/`` outside the
checkout and the named run was made on it and on the unmodified RTL. The
scratch builds use the sign-off command's simulator options
(``--x-initial unique``) and its mutant runs' plusargs
(``+verilator+rand+reset+1 +verilator+seed+1``), so every flop and memory
starts at all ones as in those runs. The start value matters for partition
mutant 110: with zeros the stuck entry never reports a cell as stored and the
older runs would catch it, with ones it always does. The quad testbench was
built with ``BENCH_UPSETS`` and its package, as the bench scripts and the
sign-off bench build it, and ``requests`` is the run of the partition's
testbench ``voq_port_tb``. A top mutant in one instance was put in by giving
that instance a copy of the partition and of ``ecc_dec`` under other names.
The changes of partition 13, 93 and 103 were read from the sign-off
command's draw, repeated with its own code for the partition's configuration,
and top 12 follows this record's earlier description of it.

=========  ======  ==========================================  ================  ======================================================================
level      number  change                                      run               first failure on the scratch copy
=========  ======  ==========================================  ================  ======================================================================
partition  13      ``ecc_dec`` of word 4 compares the column   ``errors``        ``channel 0: cell 0.148 poison 00, expected 01``, the beat with
                   0x98 with its syndrome's bit 3 held at 1                       single errors in words 0 to 3 and syndrome 0x90 in word 4
partition  93      channel 6's class bit in a fair slot         ``requests``      ``cycle 344 channel 6 (fair slot): request for queue 5 (port 1 VC 1)
                   stuck at 1 (``|(pick_fair & high)``)                           has class bit 1, its queue's class is low``
partition  102     channel 7's ``older_fair`` loads in the      ``fairness``      ``high-class queues of destination 57 from port 1: channel 7 does
                   first cycle of the slot, not the second                        not rotate``
partition  103     channel 3's class bit in a fair slot         ``requests``      ``cycle 344 channel 3 (fair slot): request for queue 7 (port 1 VC 3)
                   inverted                                                       has class bit 0, its queue's class is high``
partition  110     pending entry 2 never takes the writer's     ``errors``        ``channel 2: unknown or repeated cell (source 1, serial 61, ...)``,
                   outcome (``entry_stored``)                                     the good cell after the first lone first beat of the new part
top        12      ``u_port1``'s word 0 compares the column     ``errors``        ``channel 2: cell 1.143 data differs: beat 0 xor 0...080000000000000,
                   0xE0 (data bit 55) as 0xF0                                     beat 1 xor 0...0``, the single error at SRAM bit 55 of the first beat
top        91      ``u_port2`` channel 3 ``oldest_fair`` at 0   ``fairness``      ``high-class queues of destination 26 from port 2: channel 3 does
                                                                                  not rotate``
top        101     ``u_port3`` channel 7 ``recent_high`` at 1   ``fairness``      ``low-class queues of destination 59 from port 3: channel 7 does
                                                                                  not rotate``
=========  ======  ==========================================  ================  ======================================================================

The unmodified RTL passes every run named. The tests that kill them:

* ``fairness`` runs the select rotation on every port. The first pass sends
  high-class queues from port 0 to channel 1, port 1 to channel 7, port 2 to
  channel 3 and port 3 to channel 6, the second keeps the earlier pair
  (channels 3 and 6), and a third pass sends low-class queues from the four
  ports to channels 0, 2, 5 and 7 (threshold 0x1FF), which moves the low-class
  pointers. Before, only channels 1, 3 and 6 of ports 0 and 3 were checked,
  and always in the high class.
* ``errors`` puts a lone first beat that took a credit into each of the four
  entries of the pending FIFO, at both arrival phases, on every port (three
  cells a round, four rounds a phase). An even port whose route turn comes
  second resolves such a cell from the entry, where the writer's outcome
  (not stored) must stop the link.
* ``errors`` also flips bits in the buffer's SRAM models (Gelada-VOQ
  specification, section Verification) while one cell per port waits behind
  a held east credit. A mask flips its bits in all three 128-bit SRAMs of a
  row. Sixty-four masks of one bit each cover the 128 SRAM bits, bits 0 to 63
  in the first beat and 64 to 127 in the second, so every codeword bit of
  every word takes a single error on every port. Eight pairs within one
  codeword give double errors, and the last mask gives single errors in
  words 0 to 3 with a double error in word 4 whose syndrome 0x90 is the only
  one in its beat. Each beat must come out corrected, or poisoned where a
  double error sits, and the counters must add one event per beat (either
  kind for the mixed beat). Top 12 leaves data bit 55 uncorrected. Partition
  13 takes syndrome 0x90 for column 0x98 and reports the mixed beat without
  poison. The pair of bits 100 and 103 gives word 4 the same syndrome, but
  its copies in words 1 and 3 poison that beat anyway, so only the mixed
  beat shows the change.
* ``requests`` drives one partition alone and checks ``al_req`` of every
  channel in every slot against the select rules (Gelada-VOQ specification,
  section Select). A request must be valid while a queue is eligible, name a
  queue of the class and pointer that apply, and carry the class bit of the
  named queue in a fair slot.
  Every channel must make fair requests of both classes. The first fair slot
  of the run shows both mutants.

Survivors that change nothing at the quad's pins
------------------------------------------------

The quad's pins are the ports of Gelada-VOQ interface, in the ``func`` mode
and in the ``shift`` mode, where the RTL ties ``scan_out`` low.

Test enable of a clock gate (partition 15, top 26).
  Inverting the test enable of the gate of ``xb_data`` (partition) or of
  port 1's crossbar source register (top) makes the register load in every
  cycle instead of only after a valid beat, with ``scan_en`` low, and only
  after a valid beat with ``scan_en`` high, where the clean gate is always
  open. The register that follows takes the data only in the cycle after a
  valid beat: the source register is gated by ``xb_valid``, and a channel's
  output mux passes a source only while the allocator's select names it,
  which is exactly the cell's two beats. The extra or missing loads never
  reach ``tx``. On the stitched netlist the inverted gate would stop the scan
  chain, which the scan shift run on the routed netlist shows and the RTL,
  with ``scan_out`` tied low, cannot.

Descriptor fields (partition 16, top 29).
  The descriptor read uses bits 23 to 15 (next cell), and below ``DESTS`` = 64
  also bit 24 (and 25 at 16), the next cell's low port bits. Partition 16
  clears the length bit 3, and top 29 bit 5 of the destination port, which is
  written to bits 14 and 29. None of these bits is ever read.

Queue table (partition 18).
  ``several`` with ``!empty`` stuck at 1 is read only through ``linked_hit``,
  in the cycle after a link into that queue. The link has raised the count to
  at least 1 at that edge, or left it at its old count of at least 1 when it
  met a dequeue, so ``!empty`` is 1 there anyway.

Request valid bits (partition 97, 104).
  ``oldest_valid`` is read only together with the partition's grant register
  (the read start, the pointer update and the head write), and a grant
  answers only a request that the allocator saw valid, which is then the
  oldest. Partition 97 holds channel 1's ``older_valid`` at 1, so
  ``oldest_valid`` is 1 whenever it is read with a grant, as it is in the
  clean design. Partition 104 loads channel 0's ``oldest_valid`` at the end of
  the first cycle of each partition slot instead of the second. A request
  picked in cycle 5 is then in ``oldest_valid`` from the end of cycle 8
  instead of 9, and replaced at the end of cycle 10 instead of 11. In cycle
  10, the only cycle in which its grant is in the grant register, both hold
  the same value.

Stored CRC result (top 109).
  ``u_port2``'s pending entry 3 takes ``crc_valid & crc_good`` in every cycle
  instead of only in its cell's CRC cycle (cycle 3). A cell is resolved in
  cycle 3 with the CRC result taken directly, or in cycle 4 from the entry,
  written at the end of cycle 3 in both designs. Cycle 4 is the latest: the
  route response comes in cycle 3 or 4, and it is held for the writer only
  when the turn came in cycle 2, which puts the writer's outcome and the
  resolve in cycle 4. From cycle 5 the entry reads 0 in the mutant, but
  nothing reads it before the next cell's CRC result rewrites it.

Figures
-------

The sign-off command counts a survivor until it proves it equivalent, and its
proof treats the SRAM outputs and the partition's inputs as free, so the
eight survivors above still count against the bars. The runs below are
``signoff run CONFIG --only lock,design,bench,mutants`` in a clean clone of
commit a38bfbe, which adds the tests above, with two jobs each and both
levels side by side. They drew the same mutants as the whole runs on R22.

=============  ===================  ===================  ==========================
level          all modules          control logic        run time of ``mutants``
=============  ===================  ===================  ==========================
``voq_port``   27 of 30 (was 26)    18 of 20 (was 16)    2,264 s
``voq_quad``   28 of 30 (was 27)    19 of 20 (was 19)    3,456 s
=============  ===================  ===================  ==========================

The "was" figures are those of the whole runs on R22, on the testbench of
commit b8ceaba. The bars are 26 of 30 and 14 of 20. The survivors left are
exactly the eight argued above: partition 15, 16, 18, 97 and 104, and top
26, 29 and 109. In the top's control logic the command proved three
mutants equivalent, and set mutant 90 aside by its own rule and drew another
in its place, because it changes only a RAM's idle pins, unused reads, order
of words or scan mode. The bench checks of the same runs
passed, with 20.9 s of runs in the partition's.

Earlier runs at commit 6ccd5d2 gave 26 of 30 and 16 of 20 (partition) and
27 of 30 and 19 of 20 (top), and the same on the testbench of commit fb38b19,
which adds reset cases.

Draw on the fair windows
------------------------

The sign-off run of commit 538b823, the first on the RTL with fair windows,
drew new partition mutants. It caught 25 of 30 over all modules, one short of
the bar of 26, and 17 of 20 in control logic. Eight survived. Three are new
and now fail a run, and five are changes argued above.

======  =======  ==============================================  ============  ===================================================================
number  draw     change                                          now           first failure on the scratch copy, or the argument
======  =======  ==============================================  ============  ===================================================================
1       all      channel 5's target picker, ``prefix[87]``       ``requests``  ``cycle 3534 channel 5 (window, target 26 in flight): request names
                 stuck at 1                                                    queue 25 (port 6 VC 1), which is not among the eligible high-class
                                                                               queues 40444444``
15      all      test enable of the ``xb_data`` gate inverted    argued        Test enable of a clock gate
16      all      ``linked_len[3]`` at 0 into bank 0's            argued        Descriptor fields
                 descriptors
18      all      ``several`` with ``!empty`` stuck at 1          argued        Queue table
28      all      ``taken_group[39]`` stuck at 1 in ``taken``     ``fill``      ``channel 0: cell 0.2497 for id 768 left on destination 3, allowed
                                                                               0000000000001000``
98      control  channel 1's ``older_valid`` stuck at 1          argued        Request valid bits (97 there)
104     control  channel 0's ``oldest_valid`` loads in the       argued        Request valid bits
                 first cycle of the slot
111     control  channel 4's ``last_high`` also moves on a       ``requests``  ``cycle 2702 channel 4 (window, target 0 in flight): request names
                 fair grant (``!oldest_fair`` stuck at 1)                      queue 4 (port 1 VC 0), the pointer at 16 gives queue 20 (port 5 VC 0)``
======  =======  ==============================================  ============  ===================================================================

The scratch copies were made and run as for the survivors above, through the
bench script with ``BENCH_RTL``, which gave the lines in the table. With the
sign-off command's simulator options, ``requests`` fails on 1 and 111 at
seeds 1 to 20 of the run, from start values of all zeros and of all ones.
``fill``, built as the sign-off bench builds it without the buffer checks
and started from all ones, stops on 28 at the same line. The unmodified RTL
passes both runs, and ``requests`` passes at all 40 combinations of seed
and start value. Before the change, 6 of those 40 failed the run's own
coverage check on the unmodified RTL.

Window target picker (partition 1).
  The sign-off command's netlist flattens the picker's prefix array with the
  last level first, so ``prefix[87]`` is bit 23 of the level that ORs in a
  shift of 16. Held at 1, it clears span positions 24 and 56 of the first
  request, and channel 5 then records no target whenever its target should be
  queue 24, whether above the fair pointer or wrapped round. The four random
  rounds of ``requests`` seldom made that queue the target while the normal
  pick named another. From all-ones start values, as in the mutant runs, one
  seed in twenty caught it, and from zeros none did.

Class pointers after a fair grant (partition 111).
  Channel 4 also moves its high pointer when a high-class target is granted
  in a window. The random rounds only showed this when a normal high-class
  request of channel 4 followed such a grant before a normal grant moved the
  pointer again, with an eligible queue lying between the two pointer
  positions. That happened for 2 seeds in 20 from all-ones start values.

``requests`` now ends with four sweeps, with one cell in every queue. A sweep
makes queue j of every channel the target of one window, for j from 0 to 31
and back, so each queue is a target once above the fair pointer and once
wrapped round. Before the window only j and the pointer's own queue have
credit, and in the window every queue has. The thresholds put j's VC in the
sweep's class and the other VCs in the other class. In the two low-class
sweeps the normal pick is then always some other high-class queue, and the
run fails unless every channel's target was asked for at all 63 span
positions in this way (position 0 is never a candidate). A bit held at 1 at
any level of any channel's target picker clears at least the position above
it, so the sweeps catch that whole kind of fault. Scratch copies with bit 23
held at each of the six levels of channel 5 all fail. In each window one
channel has its target request granted, and the normal slots after the
window give credit first to the target's VC and then to the others. The run
also fails unless, in every channel and for both classes, a normal request
came after a fair grant where the kept pointer and the granted queue give
different picks. The sweeps alone, with the random rounds removed in a
scratch copy, catch 1 and 111 at every seed tried.

Free list (partition 28).
  ``taken`` marks the cell handed out in the cycle before, until its bitmap
  bit clears. With the group term of cells 312 to 319 held at 1, every cell
  that bank 2 hands out also clears cell 312 + b, where b is the low three
  bits of the cell's index. The first eight writes into bank 2 therefore take
  cells 312 to 319 out of the bitmap for good, but not out of the bank's free
  count. No earlier run put 121 cells into bank 2, so the loss never
  showed. Once bank 2 holds 120 cells, its bitmap is empty while its count
  still shows 8 free cells. A write into bank 2 then goes to cell 256, the
  search's answer when nothing is free, over a cell that is still queued.
  The ``fill`` run now fills a port with one VC per bank, lowers VC3's limit
  to 0 and raises VC2's to 191, and drains VC3 while 95 more VC2 cells
  arrive. While VC3 leaves, every slot reads bank 3, so the arriving cells
  go to banks 0, 1 and 2, which reach 127, 126 and 126 cells. In the mutant
  the 121st cell of bank 2 overwrites the oldest VC2 cell, and the new cell
  then leaves through the old cell's queue, on the wrong destination.

The arguments for 15, 16, 18 and 104 still hold on the RTL with fair windows,
and 98 is the change argued as 97. With the windows, ``oldest_valid`` also
gates the fair pointer's move, again only together with a grant, and the
sweeps pass with 98 in place.

=============================  ======================  =======================
figure                         before                  after
=============================  ======================  =======================
``requests``, cycles           2,114                   7,952
``requests``, run time         0.09 s                  0.23 to 0.39 s
``fill``, core cycles          24,236                  31,771
``fill``, cells checked        6,935                   8,847
partition mutants, all         25 of 30                27 of 30, expected
partition mutants, control     17 of 20                18 of 20, expected
=============================  ======================  =======================

The build of the partition testbench stays at about 35 s. The mutant check
was not run again on these commits, because a sign-off run had the machine,
so the counts after the change come from the hand-made copies and still
need a sign-off run to confirm them. The run times are from bench script
builds on a shared machine.

R27 run
-------

The sign-off run on R27 (clean clone of commit fb224dc, which has the
partition testbench of 7fe75a4 and the fill stage of f98672c) drew the same
partition mutants and caught 26 of 30 and 18 of 20, which passes both bars.
1 and 111 failed ``requests`` as expected. By the quad's testbench alone the
count is 24 of 30 (80.0%), which is what binds at a release. The survivors
are 15, 16, 18 and 28 of the whole draw and 98 and 104 of the control draw,
and 100 and 107 were proved equivalent. All but 28 are argued above.
Mutant 28 survived although ``fill`` catches the hand-made copy of it:

.. code-block:: text

   28,all,survived,,"rtl/port/port_freelist.v:68: u_freelist.taken_group[39] stuck at 1
   in 'taken_bank[index / 128] & taken_group[index / 8]', in the logic of u_freelist.taken"

What the mutant changes
~~~~~~~~~~~~~~~~~~~~~~~

The sign-off netlist unrolls the loop that builds ``taken`` into one AND
gate per cell, and each gate reads the shared group term. The mutant is put
into the gate of a single cell, not into the group term, so it holds the
term at 1 for cell 313 only. The bits are numbered as in the RTL, because the
group register is loaded as
``{1 << lowest[27:24], 1 << lowest[20:17], 1 << lowest[13:10], 1 << lowest[6:3]}``
and bit 39 is therefore group 7 of bank 2. The mutated netlist reads:

.. code-block:: verilog

   assign _13432_ = _09478_[39] | _13567_[28];
   assign _16464_ = _09476_[2] & _13432_;
   assign _16472_ = _16464_ & _09477_[17];
   assign _16480_ = ~ _16472_;
   assign _16488_ = _09471_[313] & _16480_;

=============  ==========================================================
net            RTL signal
=============  ==========================================================
``_09476_``    ``taken_bank``
``_09478_``    ``taken_group``
``_09477_``    ``taken_bit``, bit 17 is bit 1 of bank 2
``_09471_``    ``bitmap``
``_16488_``    ``available[313]``
``_13567_``    mutant select, bit 28 set by ``+signoff_mutant=28``
=============  ==========================================================

The other seven gates of the group (cells 312 and 314 to 319) read
``_09478_[39]`` directly. So the mutant takes cell 313 (cell 57 of bank 2)
out of the bitmap the first time bank 2 hands out a cell whose low three
bits are 1, which is cell 257 after a reset. The cell is never handed out
again and so never freed, while the free count still includes it. Bank 2
then has 127 usable cells.

Why no test can see it
~~~~~~~~~~~~~~~~~~~~~~

A lost cell shows only when the bank is written while it holds all its
usable cells. Bank 2 would have to take a write while it holds 127 cells,
and that never happens in the clean design either. The writer takes the bank
with the most free cells, ties going to the lower bank, or the runner-up
when the first is being read in that slot. The cell being read is freed two
cycles later, so it still counts as held when the writer decides, and the
port's cap of 383 counts the arriving cell too. For bank 2 to be chosen at
127 cells, banks 0 and 1 must have no free cell, or one of them none while
the other is read and bank 3 holds at least 127. Either case needs at least
384 cells once the arriving one is counted. Going through every combination
of free counts and read bank under the cap gives at most 128 cells in banks
0 and 1 and at most 127 in banks 2 and 3. Mutant 28 is therefore equivalent
at the quad's pins, and so is the same change on any single cell of banks 2
and 3. It is argued here like the eight survivors above.

The test
~~~~~~~~

``fill`` now runs its last stage twice. After VC3 is drained while VC2
takes over its credits, the core is reset, the port filled again with one VC per
bank, and VC0 is drained while VC3 takes over. Banks 0 to 2 pass 120 cells
in the first pass and banks 1 to 3 in the second, so a group term held at 1
for all eight cells, as in the hand-made copy, shows in any bank. A scratch
copy of the RTL that holds one group term or one cell's term at 1, chosen
by a plusarg, was built with the bench script and run through ``fill``:

================================  ======  =====================================================================================
held at 1                         fill    first failure
================================  ======  =====================================================================================
group terms 1 to 15 (bank 0)      fails   ``channel 0: cell 0.2498 left on VC 0, sent on 2``
group terms 17 to 31 (bank 1)     fails   ``channel 0: cell 0.2496 left on VC 1, sent on 2``
group terms 33 to 47 (bank 2)     fails   ``channel 0: cell 0.2497 for id 768 left on destination 3, allowed 0000000000001000``
group terms 49 to 63 (bank 3)     fails   buffer check ``cell 4 read before its write (rows written 0 0)``
group terms 0, 16, 32 and 48      passes
one cell, 8g + 1 for every group  passes  includes cell 313, as in mutant 28
================================  ======  =====================================================================================

Built as the sign-off bench builds it, without the buffer checks and
started from all ones, the scratch copy gives the same lines for banks 0 to
2, and for bank 3 (terms 49 and 63 tried) the testbench's own check fails
with ``channel 6: unknown or repeated cell (source 3, serial 2232,
destination 51, VC 3, id 807)``. Group term 0 and cell 313 pass there too.

Group 0 of a bank holds the lowest cell for each value of the low three
bits, so the writer never hands out another cell with the same low bits
while one of them is free. Such a cell is lost only when a read frees it in
the same cycle as the writer takes a matching cell from that bank, chosen by
a search that did not yet see the free. ``fill`` never lines these up, so
the four group 0 terms are still not caught, and neither are they by the
other ten runs of the sign-off bench, which all pass on the scratch copy
with any of the four held, as they do with cell 313 held. A single cell of
bank 0 or 1 shows only once that bank takes its 128th cell, which ``fill``
does not reach either.

The quad testbench was then rebuilt against the sign-off's mutated netlist
with the sign-off bench's own build and compile commands, in a separate
build folder, and ``fill`` was run with its plusargs
(``+verilator+seed+1 +verilator+rand+reset+1 +period_ns=0.7111``). Mutant 28
passes, as the argument above predicts:

.. code-block:: text

   10763 cells checked, 39328 core cycles
   BENCH PASS

The same binary passes without ``+signoff_mutant`` and with
``+signoff_mutant=-1``.

======================================  =========  ============
figure                                  before     after
======================================  =========  ============
``fill``, core cycles (sign-off bench)  31,771     39,328
``fill``, cells checked                 8,847      10,763
``fill``, run time (bench script)       about 6 s  5.2 to 5.7 s
``fill``, run time (sign-off bench)     2.9 s      2.8 to 6.4 s
======================================  =========  ============

The bench script, with its own simulator options and start values, counts
39,321 core cycles. The run times were taken on a shared machine while a
sign-off run was building. The mutant counts are unchanged (26 of 30 and 18
of 20 with both testbenches, 24 of 30 by the quad's alone), because the only
new catches are hand-made faults that the sign-off command does not draw. No sign-off run was made on this change.

Top draw of R27
---------------

The sign-off run on R27 caught 25 of the 30 mutants drawn over all modules in
the top's configuration, one short of the bar of 26. The survivors are these.

======  ========================================================  =====================================================
number  change                                                    what it breaks
======  ========================================================  =====================================================
2       ``has_cells[0]`` inverted in ``ready``, port 2 channel 2  window target picking on queue 0 of that channel
6       bit 24 of the target picker's mask inverted, port 3       queue 24 of channel 7 is never the target while the
        channel 7                                                 fair pointer sits below it
15      ``upper[0]`` stuck at 1 in iteration 1's last-credit      channel 4 grants no last-credit request in
        picker of channel 4                                       iteration 1 when every one sits below the first port
26      clock gate test enable inverted                           argued earlier, not visible in functional mode
29      ``linked_dest[5]`` stuck at 0 into a descriptor write of  nothing at the pins (see below)
        port 3
======  ========================================================  =====================================================

The partition's own testbench catches faults like 2 and 6 with its target
sweeps, but the top's configuration runs only the quad testbench. The new
quad run ``window_order`` covers both kinds and the last-credit ranking.

*Window targets.* In eight rounds every port gets every channel once, each
port on its own channel so that every request is granted and accepted. The
port holds a deep high-class queue (queue 29 of the channel, 150 cells,
threshold 4) and one low-class cell in each of queues 0, 13 and 24. Normal
slots always pick the deep queue, so a lone cell can leave only as a window
target, in the first slot of its window, and the targets must step through
queues 0, 13, 24 and 29 in that order. Mutant 2 never makes queue 0 a target
while it holds its cell, and mutant 6 finds no target at all once the fair
pointer has reached queue 13, so in both the lone cell leaves in a normal
slot after the deep queue has drained.

*Last-credit contests.* With ``EAST_LIMIT[0]`` = 1, ports 0 and 1 each hold a
VC0 cell for destination 8c while its credit is out, and both ask for it when
it comes back. Port 0 also streams to channel c + 4, so it is granted that
channel in every slot and its accept pointer makes it take channel c whenever
c grants it in a normal slot. The winner must then be the first of the two in
the order of the coming window m, port (c - m) mod 4 first, so port 1 wins
only when that first port is 1. Mutant 15 gives channel 4 no grant in
iteration 1 when the first port is 2 or 3, port 0 is matched to its stream
channel, and port 1 takes the credit in iteration 2. Each channel has six
contests at spread phases. Contests in window slots are left out, and since
the targets fix the windows only modulo 16 slots, the check takes the frame
alignment under which every contest fits.

Mutant 29 cannot show at the pins. At ``DESTS`` = 64 every queue is unshared
and the head's destination port is implied by the queue, so the destination
fields of a descriptor are never read back. Below 64 a shared queue reads
only the low bits of the port in channel from the next field, never bit 5.

The mutant bench was rebuilt with the sign-off command's own build and
compile commands for the R27 draw, with only the testbench files of this
change, and run with ``+verilator+seed+1 +period_ns=0.7111`` and
``+verilator+rand+reset+1`` or ``+2``. With no mutant ``window_order`` passes
in 18,422 core cycles (9,103 cells checked, 2.8 s). Mutants 2, 6 and 15 fail
at both start values, first with::

    mutant 2:  round 0, port 2: the lone cells did not leave as window targets in queue order: 29@3822 29@3824 29@3826 ...
    mutant 6:  channel 7: cell 3.764 for id 566 left on destination 63, allowed 4000000000000000
    mutant 15: last-credit contests fit the window order under no frame alignment (channel:winner@slot): c0:p1@38 c0:p1@103 ...

With 26 and 29 argued, that would make 28 of 30 for the top's draw. No
sign-off run has confirmed it, and the bench script's own build of the run
was stopped before it finished, so the run has only been seen through the
sign-off command's bench build.

Top draw of R28
---------------

The RTL of R28 (the reservation in place of the ranking) gives the top a new
draw. The sign-off run on R28 caught 27 of the 30 drawn over all modules,
which passes, and 13 of the 20 drawn from control logic, one short of 70%
(92 and 109 proved equivalent, 90 set aside by rule). The survivors:

======  =================================================================  ==============================================
number  change                                                             what it breaks
======  =================================================================  ==============================================
4       ``has_cells[0]`` inverted in ``ready``, port 2 channel 2           window target picking on queue 0 (as 2 of R27)
26      clock gate test enable inverted                                    not visible in functional mode
29      ``linked_dest[5]`` stuck at 0 into a descriptor write              nothing at the pins (Top draw of R27)
93      the load condition of ``reserve_port`` inverted                    the reservation's port is loaded in the wrong
                                                                           cycle of the slot
95      ``route_held`` stuck at 0 in ``resolve_ok``, port 1                a held route answer of port 1 is not used
97      ``!slot_first`` inverted in the load of ``reserve_dest``           the reservation's destination is loaded in the
                                                                           wrong cycle of the slot
98      ``load & fair`` stuck at 0 in ``skip``, port 1 channel 7           a window target is never skipped
100     ``holder_served`` stuck at 1 on channel 5                          channel 5 never holds a reservation
101     ``oldest_fair`` stuck at 1 in ``last_high``, port 1 channel 0      the oldest queue's class in windows
102     ``load && !fair`` inverted in ``target``, port 2 channel 3         the window target is recorded in other slots
======  =================================================================  ==============================================

The sign-off bench never made a credit scarce, so no run could reach 93,
97 and 100. The new run ``reserve_channels`` repeats the FW-1 case on every
channel at four phases of the window period and joined the top's sign-off
bench. A build of the quad's testbench without optimisation, with hand-made
copies of the three mutants, gave:

======  ============================================================================
copy    ``test=reserve_channels``
======  ============================================================================
none    pass, worst wait 48 cycles (20 s without optimisation)
93      pass
97      pass
100     ``reserve_channels: 2 of 32 lone cells waited past 512 cycles (channel/phase: c5/p5 c5/p10)``
======  ============================================================================

Mutant 100 is therefore expected to be caught, which gives 14 of 20, the
bar itself. 93 and 97 change the reservation only in the first cycle of a
slot, where in these cases the losers and the destination are the same as
in the second, and a case with several destinations contending on one
channel would be needed to catch them. No sign-off run has confirmed the
count. An ``--only bench,mutants`` run on the build of R28 was stopped
before it ended, to leave memory for the whole run's faults check.

R30 draws
---------

The sign-off runs on R30 drew again, since the command draws from the
design as built. The partition's run caught 26 of 30 and 18 of 20, and 26
of 30 and 17 of 20 by the quad's testbench alone, which is what binds at a
release. Its survivors are 15, 16, 18 and 28 of the whole draw and 98 and
104 of the control draw, the changes argued above (Why no test can see it,
for 28). On the sign-off's own mutant build ``test=fill`` passes with
mutant 28 (10,763 cells checked, 39,328 core cycles), as the argument
predicts. A probe outside the testbench, which bound a check of the cell
write order to the cell SRAM model, caught 28 there: after a reset with no
read or free, every bank must write its cells in turn from cell 0, and with
the mutant bank 2 writes cell 58 while cell 57 is the lowest free one. That
check is not in the testbench.

The top's run drew R28's mutants again and caught 27 of 30 and 15 of 20,
with 92, 95 and 109 proved equivalent and 90 set aside by rule. Mutant 100
(``holder_served`` stuck at 1 on channel 5) is now caught, by
``test=window_order,reserve_channels`` as predicted above. The survivors are
4, 26 and 29 of the whole draw and 93, 97, 98, 101 and 102 of the control
draw, as in R28's run less 95 (now proved) and 100. 93 and 97 still need a
case with several destinations contending on one channel, which the sign-off
bench does not have.

R31 draws
---------

The sign-off runs on R31 drew from the RTL of the wishes. The partition's run
caught 26 of 30 and 18 of 20, and 26 of 30 and 16 of 20 by the quad's
testbench alone, which is what binds at a release. Its survivors are 15, 16,
18 and 28 of the whole draw, the changes argued above, and 97 and 103 of the
control draw, which are the changes argued as 98 and 104 in the R30 draws
(channel 1's ``older_valid`` stuck at 1, and channel 0's ``oldest_valid``
loading on the inverted phase), renumbered by the new lines of select.

The top's run caught 28 of 30 and 17 of 20, with 92 and 107 proved
equivalent and 90 set aside by rule. The survivors are 26 and 29 of the
whole draw, as in the R30 draws, and three of the control draw:

======  ======================================================  ==================================
number  change                                                  standing
======  ======================================================  ==================================
94      port 1's ``route_held`` stuck at 0 as the condition     not argued; needs a better test
        of ``resolve_ok`` in ``pending``
100     port 1, channel 0: ``oldest_fair`` stuck at 1 in the    not argued; needs a better test
        class pointer's update, so a normal grant never moves
        ``last_high``
110     port 2, channel 3: the target's record condition        not argued; needs a better test
        ``load && !fair`` inverted
======  ======================================================  ==================================

100 and 110 lie in select's window logic, which changed with the wishes. The
quad's sign-off runs did not show either change at the pins. Whether the
partition's ``requests`` run sees them was not tried, and it is not part of
the top's draw in any case. 94 did not come up in earlier draws. No test was
added for the three in this run.

R36 draws
---------

The sign-off runs on R36 drew from the RTL of the turn. The partition's run
caught 26 of 30 and 18 of 20, and 24 of 30 and 12 of 20 by the quad's
testbench alone, which is what binds at a release. Its survivors are the
changes argued above, renumbered by the new lines of select: 15, 16, 18 and
29 of the whole draw (29 is the free list's ``taken_group[39]`` stuck at 1,
28 in the R31 draws), and 101 and 110 of the control draw. 101 holds channel
1's ``older_valid`` at 1, and 110 loads channel 0's ``oldest_valid`` on the
inverted phase. Every use of ``oldest_valid`` is qualified by a grant or by
the answer cycle of the slot, in which both values agree, and the new uses of
the turn (``refused``, the grant of a turn request) are too, so neither change
shows at a pin.

The top's run caught 28 of 30 and 16 of 20, with 92, 94 and
112 proved equivalent and 90 set aside by rule. The survivors are 26 and 29
of the whole draw, the changes of the R30 and R31 draws, and four of the
control draw, all in the window logic of select in one partition and channel:

======  ======================================================  ==================================
number  change                                                  standing
======  ======================================================  ==================================
95      port 0, channel 7: a request for the target that is     caught by the partition's
        also the turn not tagged as the turn's                  ``requests`` (below); the quad's
                                                                sign-off runs need a better test
101     port 3, channel 6: ``both`` held at 0, the case T-4     the same
102     port 1, channel 0: ``oldest_fair`` stuck at 1 in the    the same
        class pointer's update, so a normal grant never moves
        ``last_high`` (100 in the R31 draws)
109     port 2, channel 6: ``turn_asked_first`` inverted, the   the same
        case T-2
======  ======================================================  ==================================

Each change was made by hand in a copy of ``rtl/port/port_select.v``, for
every channel of the partition rather than one, and the partition's
``requests`` failed on each copy, for example "request for queue 21 (port 5
VC 1), both the turn and the window target, has class bit 0" for 101. The
partition's own draws include such changes and its extra bench catches
them. The quad's sign-off runs do not show the change of one channel at the
pins, and the scarce runs, which found case T-4 across the partition, use
other ports and channels. No test was added to the quad's sign-off bench for
them in this run.
