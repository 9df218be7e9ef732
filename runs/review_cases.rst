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
of a cell without credit and a bad CRC or invalid entry is still not tested.
