Whole sign-off runs
===================

R25 run, from a clean clone at 3416575
--------------------------------------

``make -k -j2 signoff SIGNOFF_JOBS=6`` was run in a fresh clone of commit
3416575, beside the locked limits, with its build folder linked from the
clone to a cache folder. It built routing record R25, the flow's final slack being +14.17 and
+12.57 ps in the partition and +13.14 and +8.45 ps at the top. Its layout is
the same, DEF for DEF, as that of the test build on which the seventh
correlation measurement was first taken. The own checks all passed, and each
bad-input case failed as it should:

==========================  ==============================================================
own check                   result
==========================  ==============================================================
``check-floorplan``         pass at both levels, bump map as committed
``check-routed``            0 unrouted nets and 0 router violations at both levels
``flat-timing``             SS setup +1.87 ps, hold +29.18 ps; FF setup +136.78 ps, hold
                            +8.50 ps; TNS 0 everywhere
``check-targets``           utilization 64.1%, channels 11.97 um, SLVT 16.3% and 21.2%,
                            82,640 and 71,815 cells other than fill
``equiv``                   EQUIVALENT at both levels
``scan-shift``              4 chains in the partition and 21 at the top, no mismatch
``four-state``              every control output known after reset at both levels
``check-handoff``           every LEF and Liberty read back; port slack on the views within
                            1.39 ps of the routed level at SS, TT and FF (limit 5 ps)
==========================  ==============================================================

The flat worst path at SS is the top's own, ``tx1_credit_vc[1]`` into
``u_eastcredit.return_vc_in[3]``, at +1.87 ps, while the flow reads +13.14 ps
for the top alone on the partition views. Flat timing refers each port's budget to the
register whose clock arrival lies nearest the mean of the whole quad's
registers, partitions included, while the top's sign-off takes the mean of
the top's own. We have not traced this path further. The worst flat path
across a partition edge is ``rx3_data[144]`` into ``u_port3``, at +6.78 ps.

Partition ``voq_port``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    6 of 6 items passed, 60 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  parasitics   3 of 3 items passed, 524 s
    PASS  electrical   13 of 13 items passed, 524 s
    PASS  slack        36 of 36 items passed, 526 s
    PASS  corners      11 of 11 items passed, 526 s
    PASS  equiv        6 of 6 items passed, 1263 s
    PASS  crossings    2 of 2 items passed, 1265 s
    PASS  exceptions   3 of 3 items passed, 2075 s
    PASS  constrained  19 of 19 items passed, 2075 s
    PASS  clocks       10 of 10 items passed, 2076 s
    PASS  sdc          20 of 20 items passed, 2076 s
    PASS  macros       11 of 11 items passed, 2141 s
    PASS  coverage     3 of 3 items passed, 4022 s
    PASS  power        3 of 3 items passed, 4056 s
    PASS  bench        14 of 14 items passed, 4059 s
    PASS  routing      6 of 6 items passed, 4178 s
    PASS  rtl          7 of 7 items passed, 4296 s
    PASS  gatesim      22 of 22 items passed, 4405 s
    PASS  ir           2 of 2 items passed, 4526 s
    PASS  drc          3 of 3 items passed, 4745 s
    PASS  mutants      2 of 2 items passed, 4973 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 3063 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS voq_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup at SS was +14.5 ps, on the ``al_grant_valid`` input into
``u_dequeue.grant_now[0]`` (its input budget), and hold at FF +11.8 ps, on
``rx_data[26]`` into the receive register. The drop was 0.35% on VDD, at
``rebuffer5639`` (190.566, 161.73), and 0.40% on VSS, at
``clkbuf_leaf_356_clk_core`` (242.406, 165.24), against 0.5%. The VSS figure
rose from 0.28% on R22. It stands at the west end of the row segments east
of the easternmost register file, where R21's VSS drop failed. The mutant check caught 27 of
30 and 18 of the 20 in control logic (16 of 20 by the quad's testbench
alone, which is what a release counts), the five faults were caught, and
power at the workload was 163.0 mW.

The top's run on the same build had not ended when this was written.

R22 run, from a clean clone at b8ceaba
--------------------------------------

``make -k -j2 signoff SIGNOFF_JOBS=6`` was run in a fresh clone of commit
b8ceaba, beside the locked limits, with its build folder inside the clone.
It built routing record R22, the flow's final slack being +12.46 and +11.38 ps
in the partition and +11.25 and +8.62 ps at the top. The own checks all
passed, and each bad-input case failed as it should:

==========================  ==============================================================
own check                   result
==========================  ==============================================================
``check-floorplan``         pass at both levels, bump map as committed
``check-routed``            0 unrouted nets and 0 router violations at both levels
``flat-timing``             SS setup +6.83 ps, hold +31.52 ps; FF setup +135.99 ps, hold
                            +8.62 ps; TNS 0 everywhere
``check-targets``           utilization 64.0%, channels 11.97 um, SLVT 17.3% and 17.7%,
                            82,495 and 71,255 cells other than fill
``equiv``                   EQUIVALENT at both levels
``scan-shift``              4 chains in the partition and 21 at the top, no mismatch
``four-state``              every control output known after reset at both levels
``check-handoff``           every LEF and Liberty read back; port slack on the views within
                            1.34 ps of the routed level at SS, TT and FF (limit 5 ps)
==========================  ==============================================================

Partition ``voq_port``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 44 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 243 s
    PASS  equiv        6 of 6 items passed, 327 s
    PASS  electrical   13 of 13 items passed, 593 s
    PASS  parasitics   3 of 3 items passed, 595 s
    PASS  slack        36 of 36 items passed, 597 s
    PASS  corners      11 of 11 items passed, 597 s
    PASS  crossings    2 of 2 items passed, 862 s
    PASS  rtl          7 of 7 items passed, 1848 s
    PASS  exceptions   3 of 3 items passed, 2103 s
    PASS  constrained  19 of 19 items passed, 2104 s
    PASS  clocks       10 of 10 items passed, 2104 s
    PASS  sdc          20 of 20 items passed, 2105 s
    PASS  power        3 of 3 items passed, 2242 s
    PASS  routing      6 of 6 items passed, 2727 s
    PASS  macros       11 of 11 items passed, 2742 s
    PASS  bench        14 of 14 items passed, 2781 s
    PASS  coverage     3 of 3 items passed, 2812 s
    PASS  gatesim      22 of 22 items passed, 2923 s
    PASS  ir           2 of 2 items passed, 3019 s
    PASS  drc          3 of 3 items passed, 3247 s
    PASS  mutants      2 of 2 items passed, 3435 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 1879 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS voq_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Setup at SS was +7.1 ps, from the data SRAM of bank 0, slice 1, into a
syndrome register of word 2, and hold at FF +11.2 ps, on a scan path in the
queue table. The drop was 0.33% on VDD, at ``clkbuf_leaf_214`` (242.406,
164.97), and 0.28% on VSS, against 0.5%. VDD's worst stands where R21's VSS
read 0.55% (routing record, R22). The mutant check caught 26 of 30 and 16 of the
20 in control logic (2 more proved equivalent by the command), the five
faults were caught, and power at the workload was 162.6 mW.

Top ``voq_quad``, after the partition's run and on the same build::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    7 of 7 items passed, 56 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 165 s
    PASS  crossings    8 of 8 items passed, 880 s
    PASS  parasitics   3 of 3 items passed, 989 s
    PASS  electrical   13 of 13 items passed, 989 s
    PASS  slack        36 of 36 items passed, 992 s
    PASS  corners      11 of 11 items passed, 994 s
    PASS  grid         7 of 7 items passed, 1033 s
    PASS  lvs          7 of 7 items passed, 1076 s
    PASS  bench        15 of 15 items passed, 1089 s
    PASS  rtl          6 of 6 items passed, 1512 s
    PASS  coverage     3 of 3 items passed, 1621 s
    PASS  power        4 of 4 items passed, 2277 s
    PASS  macros       11 of 11 items passed, 2636 s
    PASS  ir           2 of 2 items passed, 3173 s
    PASS  exceptions   3 of 3 items passed, 3448 s
    PASS  clocks       16 of 16 items passed, 3449 s
    PASS  constrained  19 of 19 items passed, 3449 s
    PASS  sdc          21 of 21 items passed, 3458 s
    PASS  gatesim      22 of 22 items passed, 3470 s
    PASS  routing      6 of 6 items passed, 4065 s
    PASS  mutants      2 of 2 items passed, 5786 s
    PASS  drc          3 of 3 items passed, 6635 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 2094 s
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 1.7319e+06, recorded as 1.6967e+06 (within 3.39e+04)
    SIGNOFF FAIL voq_quad (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, rebuilt

(Lines of checks that passed are shown without their notes.) Setup at SS was
+12.0 ps, on ``rx2_data[226]`` into ``u_port2``, and hold at FF +7.8 ps, on a
scan path into the east credit counters. TNS was 0 at every corner in both
modes. The drop was 0.66% and 0.76% against 1.5%, the mutant check caught 27
of 30 and 19 of the 20 in control logic, all eleven faults were caught, and
power at the workload was 743.8 mW. The ``levels`` check matched the
partition's run of the same build.

Failure classes
~~~~~~~~~~~~~~~

==========  =====  ======================  ================================================
class       count  worst                   cause and fix
==========  =====  ======================  ================================================
record      1      wire length 1.7319e+06  ``runs/signoff.csv`` still held the release's
            item   um against 1.6967e+06   figures, and the top's wire length had moved
                   recorded (2.1%, limit   2.1%. The figures of both R22 runs are now
                   2%)                     recorded (``make record-figures``). No whole
                                           run has been made since.
==========  =====  ======================  ================================================

Every other check passed at both levels, and R21's class (the partition's
VSS drop) is closed at 0.28%. Five worst setup paths at SS of each level:

========  =========  ========================================================================
level     slack ps   path, and what limits it
========  =========  ========================================================================
voq_port  +7.1       data SRAM of bank 0 to a syndrome register of word 2, through a read net
                     that global route leaves 70 um longer than placement estimates
voq_port  +8.4       ``rt_turn`` to ``u_pending.waiting``, the route turn input in its budget
voq_port  +10.4      data SRAM of bank 0 to a syndrome register of word 3, as the first
voq_port  +11.6      ``cfg_inject_single`` to ``u_writer.inject_single_armed``, input budget
voq_port  +13.7      ``rt_turn`` to ``u_pending.rt_req_valid``, input budget
voq_quad  +12.0      ``rx2_data[226]`` into ``u_port2``, the top's 250 ps input budget
                     against the partition's receive setup
voq_quad  +12.6      ``u_xbar.g_source[3].beat[204]`` to ``u_xbar.g_channel[0].beat[204]``,
                     the one-cycle crossbar trunk to the east edge
voq_quad  +12.6      ``u_xbar.g_source[3].beat[232]`` to ``u_xbar.g_channel[0].beat[232]``
voq_quad  +13.4      ``rx2_data[258]`` into ``u_port2``
voq_quad  +13.7      ``rx3_data[226]`` into ``u_port3``
========  =========  ========================================================================

The SRAM's clock-to-output in these paths comes from its typical-only view,
an estimate. The ``--release`` runs were not made on R22. The testbench has
since gained the tests of the mutant survivors record, whose ``--only`` runs
at a38bfbe are recorded there; the whole runs above used the testbench of
b8ceaba.

R21 run, from a clean clone at ae0983d
--------------------------------------

``make -k -j2 signoff SIGNOFF_JOBS=6`` was run in a fresh clone of commit
ae0983d with a build folder inside the clone. It built routing record R21:
the flow's final slack is +11.61 and +9.75 ps in the partition and +10.93
and +7.10 ps at the top, as on the test builds of that flow. The own checks
all passed, and each bad-input case failed as it should:

==========================  ==============================================================
own check                   result
==========================  ==============================================================
``check-floorplan``         pass at both levels
``check-routed``            0 unrouted nets and 0 router violations at both levels
``flat-timing``             SS setup +4.39 ps, hold +25.78 ps; FF setup +134.28 ps, hold
                            +3.51 ps; TNS 0 everywhere
``check-targets``           utilization 64.0%, channels 11.97 um, SLVT 17.3% and 20.3%,
                            82,522 and 71,177 cells other than fill
``equiv``                   EQUIVALENT at both levels
``scan-shift``              4 chains in the partition and 21 at the top, no mismatch
``four-state``              every control output known after reset at both levels
``check-handoff``           every LEF and Liberty read back; port slack on the views within
                            1.07 ps of the routed level at SS, TT and FF (limit 5 ps)
==========================  ==============================================================

Partition ``voq_port``::

    N/A   frozen       the configuration freezes nothing
    N/A   lock         (no lock beside the clean clone, so nothing was compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  crossings    2 of 2 items passed, 116 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  equiv        6 of 6 items passed, 613 s
    PASS  parasitics   3 of 3 items passed, 1182 s
    PASS  electrical   13 of 13 items passed, 1182 s
    PASS  slack        36 of 36 items passed, 1185 s
    PASS  corners      11 of 11 items passed, 1185 s
    PASS  rtl          7 of 7 items passed, 1316 s
    PASS  bench        14 of 14 items passed, 1930 s
    PASS  coverage     3 of 3 items passed, 2321 s
    PASS  macros       11 of 11 items passed, 2359 s
    PASS  power        3 of 3 items passed, 2567 s
    PASS  exceptions   3 of 3 items passed, 2755 s
    PASS  constrained  19 of 19 items passed, 2756 s
    PASS  clocks       10 of 10 items passed, 2756 s
    PASS  sdc          20 of 20 items passed, 2757 s
    PASS  routing      6 of 6 items passed, 2802 s
    PASS  gatesim      22 of 22 items passed, 3047 s
    FAIL  ir           1 of 2 items passed, 3070 s
            fail drop/VSS: 0.54586 % (at most 0.5), 3.82 mV at clkbuf_leaf_160_clk_core (242.406, 164.7)
    PASS  drc          3 of 3 items passed, 3329 s
    PASS  mutants      2 of 2 items passed, 3540 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       5 of 5 items passed, 1868 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL voq_port (not signed off): 28 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels

(Lines of checks that passed are shown without their notes.) Setup at SS was
+16.9 ps, on ``rt_rsp_port[2]`` into ``u_pending.link_dest[2]``, and hold at
FF +1.9 ps, on ``rx_data[245]`` into ``u_rx.beat_data[245]``, where the flow
read +9.75 ps as its worst hold. The mutant check caught 26 of 30 and 16 of
the 20 in control logic (2 more proved equivalent by the command), and all
five faults of the partition were caught, DR-4 among them. Power at the
workload was 162.5 mW. The drop was 0.28% on VDD and 0.55% on VSS, against
0.5%.

Top ``voq_quad``: the top's run was started by hand in the same clone, on
the same build folder and after the partition's report existed. It was cut
off by a stop of the machine before its verdict. Before the stop these
checks had reported PASS: design, crossings, equiv, grid, parasitics,
electrical, slack, corners, lvs, coverage, power, clocks, exceptions, sdc and
ir (2 of 2 items). The others had not reported, and the report was lost with
the machine, so R21 has no verdict at the top and no excerpt of its report
is kept.

Failure classes
~~~~~~~~~~~~~~~

==========  =====  ======================  ================================================
class       count  worst                   cause
==========  =====  ======================  ================================================
ir, VSS     1      0.546% (3.82 mV),       clock leaf buffers (BUFx16f) at the west end of
            item   ``clkbuf_leaf_160``     the row segments just east of the register
                                           files, at the partition's north edge
==========  =====  ======================  ================================================

The 13 instances over 2.5 mV all stand between x = 241.76 and 243.38 um on
the two rows at y = 163.62 and 164.70 um, the partition's northernmost, with
two leaf buffers of the clock tree (``clkbuf_leaf_159`` and ``160``, both
BUFx16f at x = 242.406 um) among them. Those rows begin at 241.76 um, where
the halo of the easternmost register file ends, so the buffers stand at the
west end of their rail segments. This is the kind of spot the partition's M5
pitch was set for (specification, section Power plan), and release 1.0's
partition read 0.45% on VSS. The placement allowance changed the
partition's placement, and with it where the tree's leaf buffers stand. We
did not check which M5 straps reach those two rail ends.

Two grid changes were tried on test builds of the partition with ``signoff
run --only ir``. M6 straps offset to 2.305 um, so that one runs 1 um from the
north edge, left 0.521% on VSS at ``clkbuf_leaf_155`` (242.406, 163.08): the
drop is in the rails and stacks, not in M6. The core grid's M5 straps at an
offset of 0.7 um in place of 0.3 um, which moves every strap 0.4 um east,
gave 0.33% on VDD and 0.28% on VSS, with the partition's setup at +7.1 ps
and hold at +11.2 ps in the same ``--only ir,slack`` run and no router
violation (test build corr18, flow not changed). The top has not been built
on that partition, and neither change has had a whole run.

The ``make signoff`` of the run stopped after the partition's run, because
``signoff-quad`` depended on ``signoff-port`` and ``make -k`` does not build
a target whose prerequisite failed. The top's run was then started by hand in
the same clone with the same command and build folder; ``make signoff`` now
lets the top's run follow the partition's whatever its verdict.

Release run, from a clean clone at f55ea6d
------------------------------------------

``make -k -j2 signoff SIGNOFF_JOBS=6`` was run in a fresh clone of commit
f55ea6d, outside the project's usual folders, with a build folder inside the
clone. It rebuilt both levels from the RTL and gave the same layout as R16:
the flow's final slack (+12.09 and +11.55 ps in the partition, +2.42 and
+7.12 ps at the top), the cell counts and the pictures are those of R16. The
sign-off command found no locked limits beside that clone, so its ``lock``
check was not applicable there; ``signoff lock`` in the project's own
checkout passed (2 of 2 files equal). The own checks all passed, and each bad-input case
failed as it should:

==========================  ==============================================================
own check                   result
==========================  ==============================================================
``check-floorplan``         pass at both levels
``check-routed``            0 unrouted nets and 0 router violations at both levels
``flat-timing``             SS setup +8.45 ps, hold +24.12 ps; FF setup +140.42 ps, hold
                            +7.79 ps; TNS 0 everywhere
``check-targets``           utilization 64.3%, channels 11.97 um, SLVT 18.6% and 20.0%,
                            83,837 and 70,773 cells other than fill
``equiv``                   EQUIVALENT at both levels
``scan-shift``              4 chains in the partition and 21 at the top, no mismatch
``four-state``              every control output known after reset at both levels
``check-handoff``           every LEF and Liberty read back; port slack on the views within
                            4.6 ps of the routed level at SS, TT and FF (limit 5 ps)
==========================  ==============================================================

Partition ``voq_port``::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 49 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  electrical   13 of 13 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 317 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  corners      11 of 11 items passed, 320 s
    PASS  crossings    2 of 2 items passed, 325 s
    PASS  rtl          7 of 7 items passed, 1949 s
    PASS  bench        14 of 14 items passed, 2187 s
    PASS  exceptions   3 of 3 items passed, 2581 s
    PASS  clocks       10 of 10 items passed, 2582 s
    PASS  constrained  19 of 19 items passed, 2582 s
    PASS  sdc          20 of 20 items passed, 2584 s
    PASS  coverage     3 of 3 items passed, 2784 s
    PASS  routing      6 of 6 items passed, 2838 s
    PASS  macros       11 of 11 items passed, 2879 s
    PASS  power        3 of 3 items passed, 3277 s
    PASS  gatesim      22 of 22 items passed, 3289 s
    PASS  drc          3 of 3 items passed, 3516 s
    PASS  ir           2 of 2 items passed, 3539 s
    PASS  mutants      2 of 2 items passed, 3750 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    PASS  faults       4 of 4 items passed, 2142 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS voq_port: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Setup at SS was +7.9 ps and hold +11.3 ps. The drop was 0.30% on VDD and
0.45% on VSS against 0.5%. The mutant check caught 26 of 30 and 16 of the 20
in control logic (2 more proved equivalent by the command), and all four
faults of the partition were caught. Power at the workload was 162.8 mW.

Top ``voq_quad``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 35 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 43 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 98 s
    PASS  crossings    8 of 8 items passed, 103 s
    PASS  placement    4 of 4 items passed, 109 s
    PASS  parasitics   3 of 3 items passed, 476 s
    PASS  electrical   13 of 13 items passed, 492 s
    PASS  slack        36 of 36 items passed, 494 s
    PASS  corners      11 of 11 items passed, 495 s
    PASS  grid         7 of 7 items passed, 699 s
    PASS  lvs          7 of 7 items passed, 890 s
    PASS  rtl          6 of 6 items passed, 1208 s
    PASS  coverage     3 of 3 items passed, 2641 s
    PASS  macros       11 of 11 items passed, 2643 s
    PASS  bench        15 of 15 items passed, 2669 s
    PASS  power        4 of 4 items passed, 2749 s
    PASS  gatesim      22 of 22 items passed, 3076 s
    PASS  clocks       16 of 16 items passed, 3152 s
    PASS  exceptions   3 of 3 items passed, 3152 s
    PASS  constrained  19 of 19 items passed, 3152 s
    PASS  sdc          21 of 21 items passed, 3161 s
    PASS  ir           2 of 2 items passed, 3349 s
    PASS  routing      6 of 6 items passed, 4188 s
    PASS  mutants      2 of 2 items passed, 5764 s
    PASS  drc          3 of 3 items passed, 6695 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 2098 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS voq_quad: 30 passed; not applicable: lock, frozen, antenna, rebuilt

Setup at SS was +5.0 ps and hold +5.6 ps, with every item met. The drop was 0.664 % on VDD and
0.76129 % on VSS against 1.5%. The mutant check caught 27 of 30, and 19 of 20 in control
logic. All 11 faults were caught, DR-11 within the doubled time limit. Power at the
workload was 745.1 mW. The ``levels`` check found the partition's run of the same
build and passed. The whole ``make signoff`` took 15,075 s.

Second runs, on routing record R15
----------------------------------

A whole ``signoff run`` was made at each level on the layout of routing
record R15 (flow at commit d2c5191, constraints and configuration at
8346904, RTL at 1e687a0, testbench at 06374cf)::

    signoff run signoff/voq_port.toml -j 4 --record --out build/signoff/voq_port
    signoff run signoff/voq_quad.toml -j 4 --record --out build/signoff/voq_quad

The two ran side by side. The top's configuration gives each partition
165 mW for the drop analysis (its own run read 162.8 mW), so that the top's
run does not wait for the partition's. Each line below is the check's own
verdict line, with the lines of the drop and DRC checks that carry figures.

Partition ``voq_port``, signed off::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 43 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 256 s
    PASS  equiv        6 of 6 items passed, 1119 s
    PASS  crossings    2 of 2 items passed, 1164 s
    PASS  rtl          7 of 7 items passed, 1607 s
    PASS  parasitics   3 of 3 items passed, 2639 s
    PASS  electrical   13 of 13 items passed, 2639 s
    PASS  slack        36 of 36 items passed, 2642 s
    PASS  corners      11 of 11 items passed, 2642 s
    PASS  bench        14 of 14 items passed, 3176 s
    PASS  macros       11 of 11 items passed, 3232 s
    PASS  coverage     3 of 3 items passed, 3262 s
    PASS  routing      6 of 6 items passed, 3415 s
    PASS  power        3 of 3 items passed, 3664 s
    PASS  exceptions   3 of 3 items passed, 4015 s
    PASS  constrained  19 of 19 items passed, 4016 s
    PASS  clocks       10 of 10 items passed, 4016 s
    PASS  sdc          20 of 20 items passed, 4017 s
    PASS  ir           2 of 2 items passed, 4188 s
    PASS  gatesim      22 of 22 items passed, 4330 s
    PASS  drc          3 of 3 items passed, 4832 s
            note: the deck ran on 96 of the die's 476 windows; --seed draws others
            note: 59871 markers lie in 12 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 5133 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS voq_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The partition's figures went to ``runs/signoff.csv``: setup slack +7.9 ps at
SS, hold +11.3 ps, 162.8 mW, 66,279 synthesized cells. The static drop was
0.30% on VDD and 0.45% on VSS against 0.5%, both at clock leaf buffers at the
north edge beside the register files. Its mutant check
caught 26 of 30 mutants, and 14 of the 20 in control logic against the 70%
bar, with the survivors named in its notes.

Top ``voq_quad``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    4 of 4 items passed, 50 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  crossings    8 of 8 items passed, 129 s
    PASS  lvs          7 of 7 items passed, 781 s
    PASS  equiv        6 of 6 items passed, 952 s
    PASS  parasitics   3 of 3 items passed, 1211 s
    PASS  electrical   13 of 13 items passed, 1211 s
    OPEN  slack        35 of 36 items passed, 1213 s
            fail setup/func/SS: -0.013521 ns (at least 0), rx2_data[313] to u_port2/rx_data[313]; 383 of 18269 endpoints miss, by 1.264 ns in all [open: -13.5 ps at SS in sign-off on the layout of d2c5191 (383 of 18,269 endpoints, -1.264 ns in all), receive inputs into the partitions: the top's own registers reach their mean clock arrival, from which the input budgets count, about 70 ps after the partitions' registers, and the taps are balanced on estimates before routing, not again after it]
    PASS  corners      11 of 11 items passed, 1213 s
    PASS  rtl          6 of 6 items passed, 1490 s
    PASS  grid         7 of 7 items passed, 2482 s
    PASS  bench        15 of 15 items passed, 2864 s
    PASS  coverage     3 of 3 items passed, 2957 s
    PASS  power        4 of 4 items passed, 2993 s
    PASS  macros       11 of 11 items passed, 3425 s
    PASS  ir           2 of 2 items passed, 3917 s
    PASS  clocks       16 of 16 items passed, 4106 s
    PASS  constrained  19 of 19 items passed, 4106 s
    PASS  exceptions   3 of 3 items passed, 4106 s
    PASS  sdc          21 of 21 items passed, 4109 s
    PASS  gatesim      22 of 22 items passed, 4305 s
    PASS  routing      6 of 6 items passed, 4804 s
    PASS  mutants      2 of 2 items passed, 7866 s
    PASS  drc          3 of 3 items passed, 9578 s
            note: the deck ran on 597 of the die's 2982 windows; --seed draws others
            note: 637587 markers lie in 14 rules that stock blocks break too, and are not judged
    FAIL  levels       0 of 1 items passed, 0 s
            fail voq_port: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL voq_quad (not signed off): 27 passed; failed: levels; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

The top's run ended ``SIGNOFF FAIL`` with 27 checks passed. Its slack check
is open: setup at SS missed by 13.5 ps on 383 of 18,269 endpoints, the
receive inputs into the partitions, as listed in ``signoff/pending``. Every
other timing item passed, hold by +9.0 ps at FF. The ``levels`` check failed
because it judged the partition's run at the start of the top's run, when the
partition's run, started four minutes earlier, had emptied its folder and not
yet written its report. Run alone after both had ended, ``--only levels``
passed (1 of 1 items). The static drop was 0.64% on VDD and 0.76% on VSS
against 1.5%, at the route SRAMs, with each partition counted at 165 mW and
745 mW in all. The mutant check caught 27 of 30 mutants and 17 of the 20 in
control logic. The DRC deck ran on 597 of the top's 2,982 windows.

Failures by class
~~~~~~~~~~~~~~~~~

==========================  ========  ==================================================
class                       failures  figures
==========================  ========  ==================================================
setup, top, SS              1 item    -13.5 ps, 383 of 18,269 endpoints, -1.264 ns in
                                      all, receive inputs into the partitions (pending)
levels, top                 1 item    the partition's report was missing when judged;
                                      passed when run again alone
==========================  ========  ==================================================

The setup miss comes from surplus hold buffers in the partition's receive
paths, which its views pass on to the top as setup time (routing record,
R15). The flow's hold buffer trim, added after these runs, met setup at the
top by 5.0 ps in sign-off's slack check on its layout (R16). The whole runs
were not repeated on R16.

What did not run
~~~~~~~~~~~~~~~~

Antennas are not applicable, as the kit states no antenna rules, and no
``[[fault]]`` is listed. The DRC deck ran on a sample of windows at each
level, as the command draws them, and left the markers of the rules that
stock blocks break too unjudged (59,871 in the partition, 637,587 at the top).
The partition's ``record`` and the top's ``record`` wrote their figures to
``runs/signoff.csv`` and compared nothing.

Partition on routing record R16
-------------------------------

After the hold buffer trim joined the flow (commit 254d377, routing record
R16), the partition's whole run was repeated on its new layout, without
``--record``, so that its ``record`` check compared its figures with those of
the run on R15 (``$R16`` is the build folder of that layout)::

    signoff run signoff/voq_port.toml -D build=$R16 -j 4 --out $R16/signoff/voq_port

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 49 s
    PASS  size         2 of 2 items passed, 50 s
    PASS  structure    6 of 6 items passed, 62 s
    PASS  grid         7 of 7 items passed, 69 s
    PASS  design       14 of 14 items passed, 85 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  crossings    2 of 2 items passed, 749 s
    PASS  equiv        6 of 6 items passed, 755 s
    PASS  parasitics   3 of 3 items passed, 973 s
    PASS  electrical   13 of 13 items passed, 974 s
    PASS  slack        36 of 36 items passed, 975 s
    PASS  corners      11 of 11 items passed, 976 s
    PASS  rtl          7 of 7 items passed, 2746 s
    PASS  exceptions   3 of 3 items passed, 2952 s
    PASS  clocks       10 of 10 items passed, 2953 s
    PASS  constrained  19 of 19 items passed, 2953 s
    PASS  sdc          20 of 20 items passed, 2954 s
    PASS  macros       11 of 11 items passed, 3134 s
    PASS  routing      6 of 6 items passed, 3190 s
    PASS  coverage     3 of 3 items passed, 3316 s
    PASS  bench        14 of 14 items passed, 3348 s
    PASS  power        3 of 3 items passed, 3423 s
    PASS  gatesim      22 of 22 items passed, 3891 s
    PASS  ir           2 of 2 items passed, 3958 s
    PASS  drc          3 of 3 items passed, 4456 s
    PASS  mutants      2 of 2 items passed, 4764 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS voq_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup at SS was +7.9 ps, hold +11.3 ps, and the static drop 0.30% on VDD and
0.45% on VSS, as on R15. The top's ``--only slack,electrical`` run on R16
read +5.0 ps of setup at SS and +5.6 ps of hold, but its slack check ended
``fail`` on a single item, the pending row of R15's setup miss, which no
longer matched any failure and had to be removed (commit 1a41afa removed it).

Top on routing record R16
-------------------------

The top's whole run on R16 was made with the locked limits that include the
outline goals, from commit f047d59, with the same absolute build folder::

    signoff run signoff/voq_quad.toml -D build=$R16 -j 6 --record --out $R16/signoff/voq_quad

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    4 of 4 items passed, 65 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  crossings    8 of 8 items passed, 100 s
    PASS  equiv        6 of 6 items passed, 461 s
    PASS  lvs          7 of 7 items passed, 921 s
    PASS  parasitics   3 of 3 items passed, 1099 s
    PASS  electrical   13 of 13 items passed, 1100 s
    PASS  slack        36 of 36 items passed, 1101 s
    PASS  corners      11 of 11 items passed, 1101 s
    PASS  rtl          6 of 6 items passed, 1608 s
    PASS  grid         7 of 7 items passed, 1845 s
    PASS  power        4 of 4 items passed, 2260 s
    PASS  coverage     3 of 3 items passed, 2270 s
    PASS  bench        15 of 15 items passed, 2347 s
    ERROR routing      5 of 6 items passed, 2470 s
            error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 291 STEP 2428 ;; see .../routing/tile17-4.log
    PASS  macros       11 of 11 items passed, 2517 s
    PASS  gatesim      22 of 22 items passed, 2713 s
    PASS  clocks       16 of 16 items passed, 3081 s
    PASS  exceptions   3 of 3 items passed, 3082 s
    PASS  constrained  19 of 19 items passed, 3082 s
    PASS  sdc          21 of 21 items passed, 3091 s
    PASS  ir           2 of 2 items passed, 3100 s
    PASS  mutants      2 of 2 items passed, 5249 s
    PASS  drc          3 of 3 items passed, 6036 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail voq_port: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF FAIL voq_quad (not signed off): 27 passed; failed: routing, levels

Every timing item passed: setup +5.0 ps at SS (the crossbar's source
register of port 0 to channel 6), hold +5.6 ps, and the outline goals. The
run failed on two classes, neither of them in the layout:

==========  ========  ==============================================================
class       failures  cause
==========  ========  ==============================================================
routing     1 item    The kernel's out-of-memory killer ended the router's rule check
                      on one tile (a 20 GB process), while a continuous integration
                      run and testbench builds ran beside it.
levels      1 item    The partition's run on R16 was given the build folder by its
                      absolute path, so its report holds no fingerprint of the files
                      under it, the GDS among them. The same check passes on R15,
                      whose partition run named the build folder by a relative path.
==========  ========  ==============================================================

Both are fixed by how the runs are made, as ``make signoff`` makes them: a
relative build folder, the partition first, and no other large job beside
the top's run. Five worst setup paths at SS in this run, and in the
partition's run on R16:

========  =========  ========================================================================
level     slack ps   path
========  =========  ========================================================================
voq_quad  +5.0       ``u_xbar.g_source[0].beat[161]`` to ``u_xbar.g_channel[6].beat[161]``
voq_quad  +6.3       ``rx2_data[285]`` into ``u_port2``
voq_quad  +6.9       ``rx3_data[285]`` into ``u_port3``
voq_quad  +7.4       ``rx2_data[259]`` into ``u_port2``
voq_quad  +7.4       ``rx2_data[204]`` into ``u_port2``
voq_port  +7.9       data SRAM of bank 1 to the ECC syndrome register of word 4
voq_port  +10.2      ``al_grant_chan[2]`` to ``u_dequeue.grant_now[5]``
voq_port  +10.3      ``credit_ok[17]`` to ``u_select.credit[17]``
voq_port  +10.5      ``credit_ok[221]`` to ``u_select.credit[221]``
voq_port  +10.7      ``credit_ok[206]`` to ``u_select.credit[206]``
========  =========  ========================================================================

The top's worst path is the one-cycle crossbar trunk from the source
register beside port 0 to channel 6's register on the east edge. The next
four are receive inputs, limited where the top's 250 ps input budget meets
the partition's input pins. In the partition the first path starts at a data
SRAM, whose clock-to-output comes from its typical-only view (an estimate),
and the others are inputs that arrive from the top within the partition's
input budget.

First runs, on the layout of commit 8527e01
--------------------------------------------

A whole ``signoff run`` was made at each level on the layout of commit
8527e01 (routing record, R8 for the partition and R9 for the top), with the
RTL at 1e687a0 and the testbench at 06374cf::

    signoff run signoff/voq_port.toml -j 4 --record --out build/signoff/voq_port
    signoff run signoff/voq_quad.toml -j 4 --record --out build/signoff/voq_quad

The two ran side by side on the same machine. An earlier attempt at the
partition's run was stopped by the machine's out-of-memory killer after its
first 42 minutes, while several testbench builds ran beside it, and was
started again. Each line below is the check's own verdict line.

Partition ``voq_port``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 69 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  structure    6 of 6 items passed, 98 s
    PASS  grid         7 of 7 items passed, 115 s
    PASS  design       14 of 14 items passed, 123 s
    PASS  lvs          7 of 7 items passed, 531 s
    PASS  crossings    2 of 2 items passed, 1007 s
    PASS  rtl          7 of 7 items passed, 1868 s
    PASS  electrical   13 of 13 items passed, 1882 s
    PASS  parasitics   3 of 3 items passed, 1884 s
    PASS  slack        36 of 36 items passed, 1890 s
    PASS  corners      11 of 11 items passed, 1892 s
    PASS  equiv        6 of 6 items passed, 3278 s
    PASS  exceptions   3 of 3 items passed, 4807 s
    PASS  constrained  19 of 19 items passed, 4808 s
    PASS  clocks       10 of 10 items passed, 4808 s
    PASS  sdc          20 of 20 items passed, 4810 s
    PASS  macros       11 of 11 items passed, 5498 s
    PASS  coverage     3 of 3 items passed, 5620 s
    PASS  routing      6 of 6 items passed, 5833 s
    PASS  power        3 of 3 items passed, 6075 s
    PASS  bench        14 of 14 items passed, 6126 s
    FAIL  ir           0 of 2 items passed, 6830 s
            fail drop/VDD: 0.62614 % (at most 0.5), 4.38 mV at clkbuf_leaf_194_clk_core (242.406, 164.97)
            fail drop/VSS: 0.60114 % (at most 0.5), 4.21 mV at clkbuf_leaf_195_clk_core (242.406, 165.24)
    PASS  gatesim      22 of 22 items passed, 6997 s
    PASS  drc          3 of 3 items passed, 7889 s
    PASS  mutants      2 of 2 items passed, 8258 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

Top ``voq_quad``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 84 s
    PASS  structure    7 of 7 items passed, 101 s
    PASS  design       14 of 14 items passed, 130 s
    PASS  placement    4 of 4 items passed, 203 s
    PASS  crossings    8 of 8 items passed, 461 s
    PASS  lvs          7 of 7 items passed, 2255 s
    PASS  rtl          6 of 6 items passed, 3626 s
    PASS  grid         7 of 7 items passed, 3640 s
    PASS  equiv        6 of 6 items passed, 3656 s
    PASS  bench        15 of 15 items passed, 4533 s
    PASS  power        4 of 4 items passed, 5598 s
    PASS  macros       11 of 11 items passed, 5771 s
    PASS  parasitics   3 of 3 items passed, 5846 s
    PASS  electrical   13 of 13 items passed, 5847 s
    FAIL  slack        35 of 36 items passed, 5850 s
            fail setup/func/SS: -0.021935 ns (at least 0), u_xbar.g_source[3].beat[105]$_DFF_P_/QN to u_xbar.g_channel[0].beat[105]$_DFF_P_/D; 15 of 18269 endpoints miss, by 0.121 ns in all
    PASS  corners      11 of 11 items passed, 5851 s
    PASS  coverage     3 of 3 items passed, 5852 s
    PASS  routing      6 of 6 items passed, 8407 s
    PASS  gatesim      22 of 22 items passed, 8778 s
    PASS  exceptions   3 of 3 items passed, 9060 s
    PASS  clocks       16 of 16 items passed, 9060 s
    PASS  constrained  19 of 19 items passed, 9061 s
    PASS  sdc          21 of 21 items passed, 9066 s
    FAIL  ir           0 of 2 items passed, 9246 s
            fail drop/VDD: 6.8244 % (at most 1.5), 47.8 mV at clkbuf_leaf_7_clock_tap_port1 (377.568, 366.39)
            fail drop/VSS: 5.4233 % (at most 1.5), 38 mV at clkbuf_leaf_27_clock_tap_port2 (377.19, 294.3)

The partition's run ended ``SIGNOFF FAIL voq_port (not signed off): 26
passed; failed: ir``, before its IR rows stood in ``signoff/pending``. Its
figures went to ``runs/signoff.csv``: setup slack +14.6 ps, hold +7.3 ps,
163.2 mW, 66,279 synthesized cells. The mutant check passed with ten
survivors named in its notes, four of them in control logic.

Failures by class, first runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========================  ========  ====================================================
class                      failures  figures
=========================  ========  ====================================================
static IR drop, partition  2         VDD 0.626%, VSS 0.601% against 0.5%, at clock leaf
                                     buffers near the north-east corner of the logic
static IR drop, top        2         VDD 6.82%, VSS 5.42% against 1.5%, at clock leaf
                                     buffers in the middle of the east strip
setup, top, SS             1 item    -21.9 ps, 15 of 18,269 endpoints, -121 ps in all,
                                     crossbar source register to channel register
=========================  ========  ====================================================

The setup miss is on the one-cycle crossbar trunk, from the source register
of port 3 at the south end of the strip to channel 0 at the north end. The
flow's own extraction read the same layout at +10.6 ps, so the two
extractions differ by about 32 ps on this 700 um path. Both IR misses sit at
clock leaf buffers, which the drop analysis loads with the clock's full
activity. The top's grid in the strip was sized for the estimate at
placement, which left out most of the crossbar's switching. Every failure
stands in ``signoff/pending`` with its figure.

What did not run, first runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's run had not finished its ``drc``, ``mutants``, ``levels``,
``goals``, ``faults`` and ``record`` checks when this record was written, so
its verdict line and its figures in ``runs/signoff.csv`` are missing. Its
``levels`` check needs the partition's whole run to pass, which it did not.
Antennas are not applicable (the kit states no antenna rules). The DRC deck
ran on 96 of the partition's 476 windows, as the command samples them, and
left 42,137 markers in 13 rules that stock blocks break too unjudged.
