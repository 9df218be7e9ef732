Review cases
============

Six cases of the design review (Gelada-VOQ design review, DR-10 to DR-15)
each name a run of ``voq_quad_tb`` that must show their fault. Each fault was
put back by hand into a copy of ``rtl/`` under ``$FAULTS/caseN/rtl``, where
``$FAULTS`` is a scratch folder outside the checkout, and the named runs were made on
that copy and on the unmodified RTL. Case 5 has two faults, one for each half
of its fix.

All runs are at commit 9b35742 (testbench and RTL; the RTL has not changed
since). The testbench has since changed in 06374cf, where the channels judge
the east edge only once the first core reset has acted, which these runs do
not include. The fault runs used::

    BENCH_RTL=$FAULTS/caseN/rtl \
    BENCH_OUT=$FAULTS/caseN/bench \
    BENCH_RUNS="..." tests/run_bench.sh

and the clean runs ``BENCH_OUT=$FAULTS/clean
tests/run_bench.sh`` (all eleven runs, 11 passed, 0 failed).
``tests/run_dests.sh`` takes its RTL from ``rtl/`` and builds in
``build/dests``, so case 2 and its clean runs at ``DESTS`` = 32 were built by
hand with that script's ``sed`` of the top, its verilator options and its
verdict, from the faulted tree into ``case2/bench`` and from ``rtl/`` into
``clean/dests32``, with ``+group=2``. A run stops at its first mismatch, so
each faulted log has one error line.

========  =======================  =====================================================================
case      file                     edit
========  =======================  =====================================================================
1         ``quad/quad_resets.v``   ``fair_ahead`` is always 0, so no slot is ever fair
2         ``port/port_select.v``   a shared queue is busy only for its two younger requests, so a
                                   granted one is released at the grant edge (cycle 10), not cycle 11
3a        ``quad/quad_regs.v``     ``up_limit`` resets to 24 on every port and VC instead of 0
3b        ``port/port_rx.v``       ``cell_accept`` is ``cell_start`` without ``credit_ok``, so a cell
                                   without credit is stored, looked up and linked (still counted)
4         ``quad/quad_regs.v``     the ``ROUTE`` state no longer goes back to idle when the
                                   synchronized request falls, so a waiting route access is not cancelled
5a        ``port/port_credits.v``  a VC pulses while ``room > 0``, without the pulses of lower VCs
                                   in the same cycle
5b        ``port/port_credits.v``  ``arrive_ok`` is always 1, so a cell without credit is stored
6         ``port/port_select.v``   an unshared queue with both younger requests in flight is not
                                   eligible, so two requests are in flight, not three
========  =======================  =====================================================================

Results
-------

Case 1, DR-10, ``test=fairness``.
  Faulted: ``fairness FAIL``, ``the response cell of port 2 did not leave
  within 16384 cycles``.
  Clean: ``fairness pass``, ``2913 cells checked, 20219 core cycles``.

Case 2, DR-11, ``test=protocol`` and ``test=dests`` at ``DESTS`` = 32.
  Faulted: ``DESTS=32 protocol: FAIL``, ``channel 1: cell 0.53 for id 9 left
  on destination 8, allowed 0000000000000200``, and ``DESTS=32 dests: FAIL``,
  ``channel 3: cell 2.28 for id 277 left on destination 24, allowed
  0000000002000000``.
  Clean: ``DESTS=32 protocol: pass`` (1988 cells, 9524 cycles) and
  ``DESTS=32 dests: pass`` (5811 cells, 65887 cycles). ``link_dequeue`` and
  ``errors`` pass on both. ``DESTS`` = 16 was not run here.

  The test was strengthened. Before 9b35742 the shared-queue pairs ran at an
  east limit of 1 only. There the first cell's grant has taken its
  destination's only credit by cycle 11, when ``select`` asks again, so the
  early request, which still names that destination, is held back by the
  credit check and the fault never shows in that part. A build of the
  earlier testbench (at ``-O0``, for a quick look) failed ``protocol`` only
  in the drain of its last part: ``channel 7: cell 3.56 for id 813 left on
  destination 56``. The pairs now also run at an east limit of 2, and cell
  0.53 above is the first cell of those pairs.

Case 3a, DR-12, ``test=resets``.
  Faulted: ``resets FAIL``, ``port 0 VC 0 holds 1 credits against a limit of
  0``, in cycle 371, just after the first reset.
  Clean: ``resets pass``, ``5530 cells checked, 35353 core cycles``.

Case 3b, DR-12, ``test=resets`` with the new part.
  Faulted: ``resets FAIL``, ``channel 0: cell 1.0 should have been dropped
  (shape 0, bad CRC 0, credit 0)``. That first error comes from the older
  part with a cell at the edge where the core leaves reset. The same binary
  run with ``+verilator+error+limit+10000`` goes on to the new part
  (``case3b/bench/resets_all_errors.log``): ``cycle 11982: beat on channel 0
  while only cells without credit were sent``, ``channel 0: cell 0.223
  should have been dropped``, and after ``UP_LIMIT`` ``port 0 VC 0
  advertised 0 credits, limit 24``, 59 mismatches in all.
  Clean: as for case 3a.

Case 4, DR-13, ``test=resets``.
  Faulted: ``resets FAIL``, ``route entry 189 read after a cut write: acked
  1, reg_err 0, data 00, expected 7f``. The read was acknowledged by the old
  write's done.
  Clean: as for case 3a.

Case 5, DR-14, ``test=protocol``, ``test=fill`` and ``test=errors``.
  Faulted 5a: ``protocol FAIL``, ``port 3 commits 388 cells and credits,
  above the cap of 383``. ``fill`` and ``errors`` pass, as they should:
  their limits sum to at most 383, so the total test never binds there.
  Faulted 5b: ``fill FAIL``, ``channel 4: cell 2.419 should have been
  dropped``, and ``errors FAIL``, ``channel 6: cell 3.11 should have been
  dropped``. ``protocol`` passes, since it sends no cell without credit.
  Clean: ``protocol pass`` (1988 cells, 9124 cycles), ``fill pass``
  (6935 cells, 24236 cycles), ``errors pass`` (175 cells, 13829 cycles).

Case 6, DR-15, ``test=line_rate``.
  Faulted: ``line_rate FAIL``, ``port 0 accepted 600 beats in 900 cycles of a
  single flow at line rate``, two slots in three as the review predicts.
  Clean: ``line_rate pass``, ``4800 cells checked, 5493 core cycles``.

The new part of ``resets``
--------------------------

After its mid-traffic core reset, ``test=resets`` reads ``STATUS`` and then,
before any route entry is written, has each port send a cell without credit
(VC p), reads ``ERR[p][2]``, sends a second one (VC p + 2) and reads every
error counter and ``ERR_EAST``. The entries the cells name still hold valid
routes written before the reset, the worst a random entry can hold. Each
``ERR[p][2]`` must read 1 and then 2, every other counter 0, no ``rx_credit``
pulse and no ``tx_valid`` may appear until ``UP_LIMIT`` is written, and
bring-up then continues: every VC must receive exactly its limit, the traffic
that follows to the same entries must pass, and the credits must all come
home. This adds about 2,200 cycles to ``resets`` (33,183 to 35,353), and the
pairs at an east limit of 2 about 1,000 to ``protocol`` (8,113 to 9,124).

The bench times on this machine varied widely with the load of other builds.
The eleven runs took 50.2 s of CPU time in total against 49.0 s for the
testbench before these changes, run back to back on the same machine, and
the clean bench printed above took 62.8 s while fault builds ran beside it.
The 40 s budget was already not met here before the change.

Points settled in the specification
-----------------------------------

Two points that the runs touched were open in the specification and are now
settled there (Gelada-VOQ specification, sections Receive and check and
Bring-up order), as the RTL and the reference model already behaved. A cell
without credit counts only as a credit violation even when it also has a bad
CRC or names an invalid route entry, since its route entry is never looked
up. The error counters can be read at any point of bring-up. The combination
of a cell without credit and a bad CRC or invalid entry is tested since, in
``test=errors`` (below).

Buffer checks and cells without credit
--------------------------------------

Case DR-4 asks for three checks inside every partition, which the RTL does
not carry and the sign-off bench may not reach. ``tb/voq_port_checks.sv``
holds them in a checker that the bench scripts (``make bench`` and the
``DESTS`` runs of ``make ci-dests``) bind into ``voq_port``, so all four
partitions are checked in every run. The sign-off bench leaves the checker
out, because its mutant and gate-level builds replace the partition's
modules and nets. The checker starts with the first reset that lasts 16
cycles or more and checks, in every cycle:

==============================  ============================================================
check                           fails when
==============================  ============================================================
bank read and write             a bank has a row 0 or row 1 read and a write in one cycle
read before write               a read starts on a cell whose two rows were not both written
                                since the cell's last read or drop
writer occupancy                the writer holds more than two cells, counted from the
                                accepted first beat to the row 1 write, the framing drop
                                or the no-free-cell drop
==============================  ============================================================

``test=errors`` also sends three cells without credit on port 3 VC 3, which
never had a limit: one with a bad CRC, one naming an invalid route entry and
one with both. Afterwards ``ERR[3][2]`` must read 3 and every other counter
of port 3 must read 0.

Each check was seen to fail on a scratch copy of ``rtl/`` outside the
checkout, built and run as the sign-off command runs its mutants (flops
starting at all ones, seed 1), and to pass on the unmodified RTL, where all
eleven runs pass with the checker bound.

=====================  ===============================  ================  =====================================================
check                  fault in the scratch copy        run               first failure
=====================  ===============================  ================  =====================================================
bank read and write    ``port_writer.v``: ``conflict``  ``fill``          ``bank 0 written and read in one cycle`` (port 1)
                       held at 0, so the writer may
                       pick the read bank
read before write      ``port_dequeue.v``: the read     ``line_rate``     ``cell 0 read before its write (rows written 0 0)``
                       takes the head registered a                        (port 1)
                       cycle ahead even when that head
                       moves at the same edge
writer occupancy       ``port_writer.v``: ``have``      ``errors``        ``the writer holds 3 cells`` (port 1)
                       only for delayed cells, so a
                       cell aligned with the slot is
                       never written
credit and CRC         ``voq_port.v``: a failed CRC of  ``errors``        ``ERR[3][0] reads 2 after three cells without
                       a cell without credit is also                      credit, with a bad CRC, an invalid route or both``
                       counted as a CRC error
=====================  ===============================  ================  =====================================================


Faults in sign-off
------------------

The faults of cases DR-10 to DR-15 are now kept as patches in
``tests/faults/``, with five broken reset rules of the specification
(Gelada-VOQ specification, section Resets) beside them. Both sign-off
configurations list them as faults, so every whole ``signoff run`` plants each
one in a copy of the project, runs the bench on it and requires the named run
to fail. The partition's configuration lists the four that change the
partition's RTL, since its bench is the quad's testbench around it, and the
top's lists all eleven. Shared queues exist only below 64 destinations, which
the sign-off bench does not build, so the DR-11 fault is judged by
``tests/run_dests.sh 32``, which must print ``DESTS=32 protocol: FAIL``.

======================================  =======  =================  ==============================================
patch                                   case     run that fails     first error
======================================  =======  =================  ==============================================
``dr10_no_fair_slot``                   DR-10    ``fairness``       the response cell of port 2 did not leave
                                                                    within 16384 cycles
``dr11_shared_release_early``           DR-11    ``protocol`` at    channel 1: cell 0.53 for id 9 left on
                                                 ``DESTS`` = 32     destination 8
``dr12_limits_not_reset``               DR-12    ``resets``         port 0 VC 0 holds 1 credits against a limit
                                                                    of 0
``dr13_waiting_access_kept``            DR-13    ``resets``         route entry 189 read after a cut write:
                                                                    acked 1, reg_err 0, data 00, expected 7f
``dr14_pulses_in_one_cycle``            DR-14    ``protocol``       port 3 commits 388 cells and credits, above
                                                                    the cap of 383
``dr15_two_requests_in_flight``         DR-15    ``line_rate``      port 0 accepted 600 beats in 900 cycles of a
                                                                    single flow at line rate
``reset_core_sync_one_flop``            resets   ``resets``         ERR[0][6] reads 1, expected 0
``reset_reg_sync_one_flop``             resets   ``resets``         register cycle 1887: reg_ack with no access
                                                                    open
``reset_partition_register_skipped``    resets   ``resets``         ERR[0][6] reads 1, expected 0
``reset_access_taken_in_core_reset``    resets   ``resets``         no reg_ack 4001 register cycles after an
                                                                    access to 0x0419
``reset_zero_return_wraps``             resets   ``errors``         3 of 3 cells for destination 61 VC 1 still
                                                                    due at an east limit of 2, expected 1
======================================  =======  =================  ==============================================

The five reset faults are a core reset synchronizer of one flop, a
register-port reset synchronizer of one flop, a partition that takes the reset
pipeline without its own register, a register front end that does not refuse
accesses while the core is in reset, and an east counter that a return at zero
wraps. Each patch was first applied with ``patch -p1`` to a copy of the
repository and all eleven runs were made on it, built at ``-O0`` for speed.
Every fault failed its named run, most of the reset faults only that one, and
DR-12 every run, since every run checks each credit pulse against the limits.

Three more reset rules were written as patches and left out, since all
eleven runs passed on each and no input that keeps to the specification's
reset rules can show them:

* The core's edge detector starting low would take a request left high across
  a core reset, but within the minimum reset lengths the front end drops its
  request before the core leaves reset.
* A route unit that keeps its done for a withdrawn access raises it for one
  cycle while the core has already gone back to idle, and the next access is
  taken many cycles later.
* A route access that takes its address from the front end's held request
  instead of the core's copy starts only while the request is up, when the
  two are equal. It would break the register port's qualified crossing,
  which only the synthesized netlist shows, and that was not tried.

Both levels were then run with the faults check alone beside the checks it
needs, on three cores (configuration of commit ba52413)::

    signoff run signoff/voq_quad.toml --only lock,design,bench,faults -j 3 \
        --out $FAULTS/so_quad -D build=$FAULTS/build
    signoff run signoff/voq_port.toml --only lock,design,bench,faults -j 3 \
        --out $FAULTS/so_port -D build=$FAULTS/build

=============  ===========  ===============  ==============================
level          bench check  faults check     faults caught
=============  ===========  ===============  ==============================
``voq_port``   346 s        1,652 s          4 of 4
``voq_quad``   407 s        2,028 s          10 of 11, DR-11 timed out
=============  ===========  ===============  ==============================

Each bench fault rebuilds the testbench, about 7 minutes on one core. The
DR-11 fault builds the ``DESTS`` = 32 testbench twice, clean and faulted, and
takes most of the time. In the partition's run the clean build took 10
minutes and the faulted one 13.5, and it printed ``DESTS=32 protocol: FAIL``.
In the top's run the clean one took 12 minutes, and the faulted one, built
while two other faults shared the three cores, was stopped by sign-off's
time-out after about 18 minutes, so the top's faults check failed::

    fail dr11_shared_release_early: the command exited with -15 and did not print 'DESTS=32 protocol: FAIL'

Both configurations now set the command's patience to 2, which doubles
every time limit, so that the DR-11 builds can end beside the other faults'.

The partition's configuration also lists the DR-4 fault
``dr4_write_into_read_bank``, a writer that ignores the bank being read. Its
command is the project's bench script with only ``test=fill``, since the
buffer checks are bound in there and not in the sign-off bench. On a copy
with the patch applied that run failed with ``bank 0 written and read in one
cycle (read of cell 0)`` in ``u_port1``. It joined after the release run and
has not yet been planted by a whole run.

Scarce east credit (FW-1 and the wishes)
----------------------------------------

The top's configuration lists two faults of the wishes, both named for the
sign-off bench's run ``test=window_order,reserve_channels``, whose second test
checks the wish and reservation rules from the pins on every channel.
``fw1_no_reservation`` holds the allocator's ``reserved_away`` at 0, so no
last credit is ever held, and ``wish_never_made`` keeps every wish clear. On
copies of ``rtl/`` with each patch applied (commit fc135f8), a build of the
sign-off bench's files failed the run with::

    reserve_channels, channel 0, return 2 of 5 in pointer order: the return of
    destination 1 VC 0 went to port 0, the reservation holds it for port 1

The partition's configuration lists ``target_needs_credit``, which asks for a
window target only while its credit is seen. Its command runs the partition's
``requests``, which failed on the patched copy with ``cycle 142 channel 0
(window, target 2), target asked for: request valid 0, but 0 queues are
eligible``. The scarce runs catch all three as well (run record, Scarce credit
at long loops, section Wishes).

Case F1 is covered by case D of ``test=scarce``, which now holds the reserved
credit's idle time to H (375 cycles there), and the RTL gives 8 cycles. The
fault ``f1_reservation_kept_elsewhere`` went with the rule it broke. Cases R1,
R2, R4 and R6, F2, the two-stream case of the ``alloc-hold`` review and the
review findings W-1 and W-2 are covered by ``test=scarce_mixed``, which the
bench scripts now run by default at ``DESTS`` = 64 and ``tests/run_dests.sh``
runs at 32 and 16 when named. Every one passes on the RTL laid out as R31.

The turn
--------

Case C-1 of the review table (Gelada-VOQ design review, section Turn) is
``test=credit_held``. Port 3's VC2 cell for destination 10 waits behind a VC1
cell whose destination's credit the bench keeps, while VC0 and VC3 streams of
the same port keep four high-class queues of channel 1 full. Six cells arrive
at six points of the cycle of eight windows. The run holds each to the select
bound while destination 9's credit is still out, then returns it and needs
the VC1 cell to leave.

=========  ==========================  ========================  ======
``DESTS``  longest wait, before the    longest wait, turn        bound
           turn (04dc9c1)              (48171cb)
=========  ==========================  ========================  ======
64         8,505 (still waiting at     153                       8,448
           8,451, fail)
32         4,441 (fail)                153                       4,352
16         2,361 (fail)                145                       2,304
=========  ==========================  ========================  ======

Before the turn the run fails at each size, and the wait shown is the one
measured after the bench gave the credit back. The sign-off bench runs it in
its ``link_dequeue,credit_held`` entry, and the fault ``turn_never_asked``,
which asks for no turn, is named for that entry.

Case T-4 came from ``test=scarce_mixed`` (case F, ``EAST_LIMIT[0]`` of 2,
phase 12, and case E at ``DESTS`` = 32 and 16, phase 3), where the lone cell
was asked for only as the turn and never made a wish. It waited past 54,291
cycles at 64, 27,155 at 32 and 13,587 at 16 on the first commits of the turn,
and every case of the run passes on 48171cb at each size. Case T-2 is checked
by the partition's ``requests``, which fails on a copy of the RTL in which the
turn never gives way in its first window, and the fault
``turn_kept_on_refusal`` (partition) by the same run. The allocator watch of
the bench scripts checks every partition's ``al_first`` against the
allocator's window number in every fair slot, and failed on a copy whose
``al_first`` stepped as ``al_fair`` rose: "in the fair slot of window 0 the
allocator ranks channel 0 first for port 0, but the partition's registered
al_first named channel 1". The fault ``first_channel_frozen`` (top) runs it
through ``test=window_order``.

The rotation checks of ``fairness`` and ``window_order`` follow the turn. A
window gives its first three slots to the turn and the fourth to the target,
or a normal pick where one queue is both. Their check of a lone cell now
needs it to leave in a window slot within the select bound, not in a fixed
order of windows, and the partition's ``requests`` checks the exact slots.
