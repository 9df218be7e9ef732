Flat timing of the routed quad
==============================

The quad was timed flat on the routed snapshot snap1 (RTL and flow at commit
0212082), with the scripts of commit 7d70329. Both levels' routed netlists were
read, the top was linked with each of u_port0 to u_port3 as the partition's own
netlist, the top's SPEF was read once and the partition's SPEF once for each
copy with ``read_spef -path``. The constraints were the top's functional SDC,
read after the parasitics with the tree marked as built and the clocks
propagated. Each corner ran in a session of its own::

    make -f Makefile -f flow/checks.mk flat-timing FLAT_TOP_NETLIST=build/snap1/voq_quad/final.v ...

with every ``FLAT_*`` input pointed at snap1 and ``FLAT_DIR=build/flat``.
Each corner took about 11 s and 2 GB through the layout tool on four threads.

Results
-------

Slack is in ps. The top's and the partition's own figures come from their
``final_summary.rpt``, which takes the worst over SS, TT and FF. The top's are
timed on the partition's views.

=====================================  =========  =========  ========  ========
timing                                 setup WNS  setup TNS  hold WNS  hold TNS
=====================================  =========  =========  ========  ========
flat, SS                               -66.70     -9,771.75  -7.98     -32.12
flat, FF                               127.04     0.00       -17.42    -233.52
voq_quad on the views, all corners     -68.05     -8,523.90  -25.05    -4,593.68
voq_port alone, all corners            -22.18     -348.23    5.66      0.00
=====================================  =========  =========  ========  ========

All 1,042,388 leaf instances were linked, and every net with a load had
parasitics. The 3,300 drivers without parasitics drive no load (unused SRAM
outputs and adder carries).

Across the partition edge
-------------------------

The worst setup path at SS is the top's own, from
``u_alloc.channel_grant_dest[2]`` to ``u_alloc.held_eligible[30]`` at
-66.70 ps, and it reads the same on the views. The worst path across an edge
runs from ``u_port3/u_pending.rt_req_dest[8]`` to the enables of route copy B::

     -65.97  u_port3  top      u_port3/u_pending.rt_req_dest[8]$_SDFFE_PP0P_/QN -> u_route.u_copy_b.g_bank[2].u_ram.u_ram/ce_in
     -41.84  u_port1  top      u_port1/u_select.gen_channel[7].recent_vc[1]$_DFFE_PP_/QN -> u_alloc.request_two[15]$_DFFE_PP_/D

On the views the same path is the top's worst, at -68.05 ps, so the views are
2.1 ps pessimistic there.

The worst hold at FF is the receive valid and start of each port, from the
west pins into ``u_rx``::

     -17.42  top      u_port0  rx0_valid -> u_port0/u_rx.beat_valid$_SDFF_PP0_/D
     -15.83  top      u_port1  rx1_valid -> u_port1/u_rx.beat_valid$_SDFF_PP0_/D

The views give -25.05 ps on that path, so they overstate this miss by 7.6 ps,
and the top's hold TNS of -4,594 ps shrinks to -234 ps flat. The miss stays in flat
timing, so it is not an artefact of the views. At SS the same paths miss by up
to 8 ps.

What was not checked
--------------------

TT was not run. The same script in the static timer alone stopped after about
4 minutes (7.6 GB) with 2,572 nets partly without parasitics, and in OpenROAD
after about 4 minutes (8.3 GB) with those and 1,640 more. The 2,572 are the
scan enable tree, whose buffers carry the name of the net they drive
(``scan_en_tree_1_71``), so both readers take the SPEF's internal nodes such
as ``scan_en_tree_1_71:27`` for pins. The script fails there, as it should, and
these figures rest on the layout tool's run alone. The 1,640 more in OpenROAD
were not traced.

On the layout with the top's spine
----------------------------------

``make flat-timing`` was run again on the layout of commit 8527e01 (routing
record R8, with the hand-placed trunk and spine and the west buffer column),
on the default build folder. All 1,054,085 leaf instances were linked and
every net with a load had parasitics.

=====================================  =========  =========  ========  ========
timing                                 setup WNS  setup TNS  hold WNS  hold TNS
=====================================  =========  =========  ========  ========
flat, SS                               -7.82      -43.66     30.43     0.00
flat, FF                               135.14     0.00       7.37      0.00
voq_quad on the views, all corners     10.56      0.00       7.05      0.00
voq_port alone, all corners            14.25      0.00       11.23     0.00
=====================================  =========  =========  ========  ========

The receive hold miss of the first run is gone: the worst hold across a
partition edge is now +41.8 ps at FF (``u_port1/xb_data`` into the crossbar
source register), and the receive inputs meet setup at SS with 19.8 ps or
more. The worst flat setup path at SS is the top's own, a channel output::

     -7.82  top      top      u_xbar.g_channel[3].beat[125]$_DFF_P_/QN -> tx3_data[125]

It meets on the views. The output budget counts from the mean clock arrival,
and flat timing takes that mean over the partitions' registers as well as the
top's, so we expect the reference edge to move. That explanation was not
confirmed, and the miss stands in flat timing as a listed weakness. TT was not
run.

On the layout of the second sign-off runs
----------------------------------------

``make flat-timing`` was run on routing record R15 (flow at commit d2c5191,
with via resistance in both levels' extraction). All 1,061,416 leaf instances
were linked and every net with a load had parasitics.

=====================================  =========  =========  ========  ========
timing                                 setup WNS  setup TNS  hold WNS  hold TNS
=====================================  =========  =========  ========  ========
flat, SS                               -10.19     -39.69     24.12     0.00
flat, FF                               131.91     0.00       9.43      0.00
voq_quad on the views, all corners     -6.44      -35.54     9.12      0.00
voq_port alone, all corners            11.99      0.00       11.56     0.00
=====================================  =========  =========  ========  ========

The worst flat path is again a channel output of port 3 (``beat[114]`` to
``tx3_data[114]``), which misses on the views too (-6.44 ps). The receive
inputs, which miss on the views and in sign-off, meet flat by 0.81 ps or more.
Flat timing follows the partition's receive path and its clock to the very
register, where the view gives one setup time for the pin; which part of the
difference comes from that was not confirmed. The worst hold across a
partition edge is +40.6 ps at FF (``u_port2/xb_data[172]`` into the crossbar
source register). TT was not run.

The reference of the port budgets, on R16
-----------------------------------------

On R16 (flow at commit 254d377) flat timing read -9.24 ps at SS on
``tx3_data[149]``, where the top on the partition's views met. The two
analyses were compared piece by piece on that path. The derates, the output
delay and the data path agree within 0.9 ps, and the path does not cross a
partition. The difference is the reference of the output budget. The
constraints set every ``clk_core`` budget from the mean clock arrival, and
in flat timing that mean runs over all 53,700 registers, of which 46,000 are
the partitions'. Their clock arrives about 10 ps earlier, so the reference
became a clock pin inside ``u_port3``'s tree, which shares only the trunk
with the launch register. The budget then lost 10.4 ps of reconvergence
credit and its reference moved 8.7 ps earlier. On the views, in the flow and
in sign-off alike, the reference is one of the top's own registers, as the
specification counts port budgets.

==========================================  ============  ===================  =========================
``tx3_data[149]`` at SS, ps                 flat before   flat, top's own pin  views, the flow's SPEF
==========================================  ============  ===================  =========================
launch clock at ``beat[149]/CLK``           593.81        593.81               594.68
clock to Q and data to the port             261.59        261.59               261.59
reference pin, early latency                489.73        498.45               499.18
reconvergence credit                        21.33         31.70                31.70
slack (21 ps uncertainty, 355 ps budget)    -9.24         +9.85                +9.71
==========================================  ============  ===================  =========================

``flow/flat/port_budgets.tcl`` now times the top on the partition's views at
each corner and writes its port delays, and ``flat_timing.tcl`` sets every
budget again with the same value and clock against the top's reference pin.
It stops if a port, value or clock differs, or if a delay was left unset
(case ``tests/cases/flat_budget_left_out.tcl``, which fails as it should).

=====================================  ===========  ==========
R16, ps                                before       after
=====================================  ===========  ==========
flat, SS setup WNS                     -9.24        +8.45
flat, SS setup TNS                     -55.18       0.00
flat, FF setup WNS                     +146.89      +140.42
flat, FF hold WNS                      +7.79        +7.79
``rx2_data[285]``, SS setup            +19.37       +8.45
=====================================  ===========  ==========

The receive inputs read stricter, as they should, and the worst flat path is
now ``rx2_data[285]``, 2.2 ps better than sign-off's +6.3 ps on it. That
difference is the flow's extraction against sign-off's own, which makes the
top's trunk and spines slower by about 7 ps at the launch registers; it was
not traced further. The worst flat hold at FF is ``reg_wdata[4]`` into the
register front end (+7.79 ps), which reads the same on the views. The top's
reference pin is chosen among its registers by the mean arrival of the
session, so it differs between the flow, sign-off and the flat run (up to
about 10 ps on one path). TT was not run.

A verdict on slack
------------------

Until now ``flat_timing.tcl`` only wrote its slack to the report, and
``make flat-timing`` passed whatever the slack was. It now fails at a corner
whose setup or hold WNS is negative, unless ``signoff/pending`` has a row for
that miss, keyed ``flat_setup_SS``, ``flat_hold_SS``, ``flat_setup_FF`` or
``flat_hold_FF``. Rows are read as the routed checks read them, and a row
under which nothing fails is itself a failure.

The bad input is ``tests/cases/flat_clock_tightened.tcl``. It copies the
top's functional SDC with ``clk_core`` 50 ps shorter (661.1 ps) and a hold
uncertainty of 48 ps instead of 8, and runs the SS corner on it. On the
layout built from commit d879ebe (the same figures as
R25) it gives::

    flat timing SS: setup WNS -48.13 ps, TNS -55943.39 ps, hold WNS -10.82 ps, TNS -5315.82 ps, in .../case_clock_tightened/flat_SS.rpt
    flat timing SS: FAIL setup WNS -48.13 ps
    flat timing SS: FAIL hold WNS -10.82 ps
    flat timing failed as it should: flat timing SS: 2 failures

The make rule greps both ``FAIL`` lines, so a run that stops for another
reason does not count as the case. The script of d879ebe passes the same
input. With trial rows for both misses in ``signoff/pending`` the case
passed with two ``pending`` lines, and a trial row ``flat_hold_FF`` on the
real layout failed with ``nothing fails under the pending row``. The real
layout still passes:

==========  =========  =========  ========  ========
corner      setup WNS  setup TNS  hold WNS  hold TNS
==========  =========  =========  ========  ========
SS          +1.87      0.00       +29.18    0.00
FF          +136.78    0.00       +8.50     0.00
==========  =========  =========  ========  ========

Routed targets
--------------

The routed targets were judged on the same snapshot with ``make check-targets``
(``ROUTED_PORT_DB`` and ``ROUTED_QUAD_DB`` at snap1's final databases). Each
check also failed on its bad input.

=====================================  ====================  ===============  ======
target                                 measured              limit            result
=====================================  ====================  ===============  ======
partition utilization                  64.0%                 63% +- 2 points  pass
widest channel between partitions      11.97 um (3 of them)  12 um            pass
SLVT share, voq_port                   17.3% (13,608)        32%              pass
SLVT share, voq_quad                   31.7% (18,381)        32%              pass
cells other than fill, voq_port        82,121, 16 macros     140,000          pass
cells other than fill, voq_quad        68,774, 12 macros     72,000           pass
=====================================  ====================  ===============  ======

Utilization counts cells, taps and macros, without fill and decaps, over the
core. The cell counts take taps and endcaps in, and the ceiling is the one in
each level's limits file. The top's SLVT share rose from 23.8% at placement to 31.7% after routing,
and its cell count lies within 3,300 of its ceiling, so the top has little room
left on either.

========  ======  =======  =====  ======  =======
level     logic   buffers  clock  taps    fill
========  ======  =======  =====  ======  =======
voq_port  52,738  25,592   313    3,478   93,293
voq_quad  28,241  29,321   398    10,814  271,886
========  ======  =======  =====  ======  =======
