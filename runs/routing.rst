First clock trees and routes of both levels
===========================================

Both levels went from their placed databases through the clock tree, global
route, detailed route, extraction and the GDS merge, at full size, with
``make layout`` (partition first, then its abstract and one timing view per
corner from the routed partition, then the top). Slack is the flow's own
after each stage, at SS for setup and FF for hold, with the functional
constraints (5% derates, 10% on the SRAMs, 21 ps setup and 8 ps hold
uncertainty). The final figures are on the layout tool's extraction with the
kit's rules. Area is cells and macros.

Runs
----

====  ==========================================  ========  =======  ==========  =========  =========  ==========  ==========  ==========
run   change                                      level     stage    WNS (ps)    TNS (ps)   hold (ps)  overflow    router DRC  area (um2)
====  ==========================================  ========  =======  ==========  =========  =========  ==========  ==========  ==========
R1    first tree and route (0212082)              voq_port  route    n/a         n/a        n/a        none        493         28,676
R2    register files in one row, pins midway      voq_port  final    -22.2       -348       +5.7       none        0           28,684
      between M5 tracks (0212082)
R2    top on R2's views, partitions placed as     voq_quad  route    n/a         n/a        n/a        none        stopped     192,984
      before
R3    top's partitions on shared track grid       voq_quad  final    -68.1       -8,524     -25.1      none        0           n/a
R4    port buffers at both levels (not kept at    voq_quad  groute   n/a         n/a        n/a        GRT-0116    n/a         n/a
      the top: receive buffers overflowed the
      west edge)
R5    port buffers, receive hold in the           voq_port  final    -80.7       n/a        +5.1       none        0           n/a
      partition, top buffers on own ports
      (debc91e)
R5    as R5                                       voq_quad  final    -41.6       n/a        +1.0       none        0           n/a
R6    crossbar source register unguided, fitted   voq_port  final    +1.6        0          +8.3       none        0           28,746
      RC, measured stage margins, repair on
      extracted wires (037c27e)
R6    as R6                                       voq_quad  final    +1.1        0          +8.1       none        0           193,418
R7    west column for top port buffers, no        voq_quad  final    -797.4      -137,131   +7.1       none        0           192,823
      blockage during global placement (not
      kept)
R8    column kept clear until the buffers go in,  voq_port  final    +14.3       0          +11.2      none        0           28,751
      second placement repair, shift hold at
      the top (31add87)
R8    as R8                                       voq_quad  final    +10.0       0          +9.2       none        0           193,480
R9    hand-placed trunk and spine, column rows    voq_quad  final    +10.6       0          +7.1       none        0           193,322
      at the receive pins only, Vt recovery
      (8527e01)
R10   via resistance in extraction (29f9922)      voq_port  final    +16.2       0          +8.1       not read    0           28,775
R10   as R10                                      voq_quad  final    +9.1        0          +7.1       not read    0           193,365
R11   partition M5 straps at 2.7 um               voq_port  final    +1.0        0          +0.3       not read    0           28,797
R11   as R11, top on R11's views                  voq_quad  final    +0.7        0          +8.8       not read    0           193,277
R12   top M8 and M9 at 2 um on 6 um (not kept as  voq_quad  final    -12.4       -2,035     +8.1       not read    0           193,457
      such)
R13   fit of the third correlation measurement,   voq_port  final    -15.9       -45        +3.1       not read    0           28,883
      partition pins in pieces (not kept)
R13   as R13                                      voq_quad  final    -9.8        -294       +8.3       not read    0           193,456
R14   R13 with the route response's 60 ps         voq_port  final    -10.7       -108       +12.5      not read    0           28,901
      minimum (not kept; top not run)
R15   R14 on the second measurement's fit, pin    voq_port  final    +12.0       0          +11.6      not read    0           28,810
      pieces between the top's M7 straps
      (d2c5191)
R15   as R15                                      voq_quad  final    -6.4        -36        +9.1       not read    0           193,217
R16   hold buffer trim after routing at both      voq_port  final    +12.1       0          +11.6      not read    0           28,809
      levels (254d377)
R16   as R16                                      voq_quad  final    +2.4        0          +7.1       not read    0           193,338
R17   fourth measurement's fit with via R, hold   voq_port  final    +11.9       0          +6.7       not read    0           28,748
      trim in two runs, tree margin 15 ps,
      scan_en slew repair (4c066a6)
R17   as R17                                      voq_quad  final    +4.4        0          +7.8       not read    0           193,278
R18   hold allowance at placement, top            voq_port  final    +11.6       0          +9.8       not read    0           28,705
      placement margin 20 ps, trim one buffer a
      chain, repair after the trim (26c52a4)
R18   as R18                                      voq_quad  final    +11.6       0          +8.3       not read    0           193,282
R19   port buffers kept at their pins from        voq_port  final    -4.6        n/a        +12.5      not read    0           n/a
      placement (not kept; top not run)
R20   R18 with a buffer at the pin of each port   voq_port  final    +11.6       0          +9.8       not read    0           n/a
      net over 50 um (349316c, not kept)
R20   as R20                                      voq_quad  final    -12.6       -20        +1.4       not read    0           n/a
R21   R18 with a buffer at the pin of each long   voq_port  final    +11.6       0          +9.8       not read    0           28,706
      input before the trim, recovery floor of
      50 ps at the top (ae0983d)
R21   as R21                                      voq_quad  final    +10.9       0          +7.1       not read    0           193,218
R22   R21 with the partition's core M5 straps     voq_port  final    +12.5       0          +11.4      none        0           28,706
      at an offset of 0.7 um (b8ceaba)
R22   as R22                                      voq_quad  final    +11.3       0          +8.6       none        0           193,333
w23   R22 with a 12 ps placement margin in the    voq_port  final    +11.5       0          +11.6      none        0           28,718
      partition (test build, not kept)
w23   as w23                                      voq_quad  final    -3.5        -21        +5.6       none        0           193,297
w24   R22 with placement margins of 30 ps at      voq_port  final    +13.4       0          +11.8      none        0           28,711
      both levels (test build, not kept)
w24   as w24                                      voq_quad  final    +11.9       0          +8.8       none        0           193,329
R25   R22 with placement margins of 40 ps in      voq_port  final    +14.2       0          +12.6      none        0           28,721
      the partition and 30 ps at the top
      (3416575)
R25   as R25                                      voq_quad  final    +13.1       0          +8.5       none        0           193,207
w26   R25 with the fair windows in select and     voq_port  final    +12.1       0          +11.9      none        0           29,091
      the allocator, shift-mode hold repair on
      the shift constraints alone (test build,
      not kept: die over the outline limit)
w26   as w26                                      voq_quad  final    +8.4        0          +7.2       none        0           195,107
w27   w26 with a 50 ps placement margin at the    voq_quad  final    +2.0        0          +7.4       none        0           n/a
      top (test build, not kept)
R26   w26 with the partition's outline held at    voq_port  final    +11.6       0          +8.1       none        0           28,977
      the frozen one (538b823)
R26   as R26                                      voq_quad  final    +17.1       0          +8.4       none        0           193,202
R27   R26 with last-credit requests ranked by     voq_port  final    +11.6       0          +8.1       none        0           28,977
      the window order in the allocator
      (partition as R26)
R27   as R27                                      voq_quad  final    +20.7       0          +6.9       none        0           193,377
w28a  R27 with the last-credit reservation in     voq_quad  final    -0.61       -0.61      +8.0       none        0           193,606
      place of the ranking (not kept)
w28b  w28a, global placement keeps no buffers of  voq_quad  final    +11.3       0          +8.2       none        0           n/a
      its own repair (not kept)
w28c  w28a, output buffers off behind their own   voq_quad  final    +13.1       0          +8.4       none        0           193,532
      drivers (947423b)
w28d  w28b and w28c together (not kept)           voq_quad  final    +7.3        0          +5.0       none        0           n/a
R28   w28c with global route margin 0 ps and top  voq_port  final    +15.6       0          +8.1       none        0           28,966
      placement margin 35 ps (f4b04fc)
R28   as R28                                      voq_quad  final    +14.2       0          +7.5       none        0           193,452
x1    alloc-hold's reservation, one tap a strip   voq_quad  final    -9.99       -89.3      +4.5       n/a         n/a         193,553
      row, scan enable tree of 48 (not kept)
x2    x1 with iteration 2's pointer sets          voq_quad  final    +11.4       0          +7.2       n/a         n/a         193,772
      registered (not kept)
x3    x2, routed repair adds no buffers at the    voq_quad  final    +10.8       0          +7.2       n/a         n/a         193,541
      top (not kept)
x4    x2, routed repair a few cells at a time at  voq_quad  final    +11.1       0          +7.2       n/a         n/a         193,543
      the top (not kept)
R29   R28's reservation with x4's flow and        voq_port  final    +15.6       0          +8.1       none        0           28,966
      registered pointer sets (a464d85); the
      partition's DEF is R28's
R29   as R29                                      voq_quad  final    +12.8       0          +8.9       none        0           193,256
R30   R29, each top tap's last delay stage sized  voq_port  final    +15.6       0          +8.1       none        0           28,966
      to its target (7640273); the partition's
      DEF is R29's
R30   as R30                                      voq_quad  final    +16.5       0          +8.4       none        0           193,436
====  ==========================================  ========  =======  ==========  =========  =========  ==========  ==========  ==========

"None" for overflow means that no gcell edge lacks a free track at the end of
global route. In R6 the partition has 111 and the top 445 gcell edges over
their adjusted capacity, all with free tracks left.

R6 and R8 by stage:

=========  ==========  ==========  ==========  ==========  ==========
run        placement   tree        global      final       final hold
=========  ==========  ==========  ==========  ==========  ==========
R6 port    -179.0      +2.6        +8.1        +1.6        +8.3
R6 top     0.0         -5.4        -48.0       +1.1        +8.1
R8 port    0.0         +12.2       +1.1        +14.3       +11.2
R8 top     0.0         -4.0        -25.6       +10.0       +9.2
R9 top     0.0         -51.4       -41.6       +10.6       +7.1
=========  ==========  ==========  ==========  ==========  ==========

Register file pins (R1 to R2)
-----------------------------

The first detailed route of the partition ended with 493 violations that no
further round reduced (DRT-9910), 480 of them within 0.1 um of two x
positions::

    violation type: Corner Spacing
        srcs: net:_013039_ net:VDD
        bbox = (226.8160, 135.0960) - (226.8370, 135.1200) on Layer M4

These were the pin edges of ``bank[1]`` and ``bank[2]``'s descriptor register
files, where the file's M4 supply bars end 48 nm from 24 nm pins at a pitch of
0.144 um. The four files stood as two mirrored pairs with two pin columns in
each shared channel. Turning them all to R0, each facing a channel of its
own, moved the violations (544) to three of the four files. The clean file
in both layouts was the one whose pins stood midway between two M5 tracks
(pin centre 16 to 24 nm past a track), and every file whose pins stood on or
within 8 nm of a track was dirty. With each west edge placed 24 nm past an M5
track, the route ended with no violation.

Partition pins at the top (R2 to R3)
------------------------------------

The top's first detailed route stopped at once with DRT-0073: 2,536 partition
pins had no access point, since ``place_macro -exact`` had put the partitions
off the top's tracks. The partition's pins lie on its own M4 (48 nm) and M6
(64 nm) tracks, so each origin now sits on a multiple of 0.192 um in y and
0.048 um in x, rounded so that no channel grows past 12 um. The route then
ended with no violation.

Receive hold at the top (R3 to R5)
----------------------------------

R3 missed hold at FF by 25 ps on the receive inputs of every partition::

    Startpoint: rx0_valid (input port clocked by clk_core)
    Endpoint: u_port0 (rising edge-triggered flip-flop clocked by clk_core)
                          253.15 ^ u_port0/clk_core (voq_port)
                          119.97  381.12   library hold time
                                  -25.05   slack (VIOLATED)

The top's tree balances the partitions against its own registers at SS, but
the branch to the partition pins is mostly wire and scales less than the
top's cell-heavy leaves, so at FF the partitions' registers come about 40 ps
late against the top's mean. The receive wires run from the west edge
straight into the partitions, across a 4.3 um gap without rows, so the top has
nowhere to pad them. Buffering every top port (R4) put the receive buffers in
the east strip and overflowed the west edge (GRT-0116, 2,624 nets across
1,666 tracks). The fix has two parts: the partition takes a minimum input
delay of -40 ps on its receive inputs and pads them itself, and the top
buffers only ports that reach its own logic. Top hold went to +1.0 ps (R5)
and +8.1 ps (R6).

Partition setup (R5 to R6)
--------------------------

Every failing partition path in R5 ran from an SRAM's read data into an ECC
syndrome register, or from there to the crossbar source register ``xb_data``,
which placement guidance held in a column along the east edge. Five RTL
restructurings of the read path (not kept) gave -131 to -343 ps at placement,
against -49 ps for the committed RTL, because the last sizing and
legalization of the placement stage moved cells up to 90 um and undid the
repair. Three flow changes together reached positive slack:

- ``xb_*`` was taken out of the east column, so the placer puts the register
  between the decoder and the pins, where the output budget (450 ps out of
  711 ps) leaves room.
- Per-layer RC fitted against extraction replaced the platform's values,
  which put up to 150% too much resistance on M2, and the setup margins at
  the tree and global route were set from the measured drift (23 and 9 ps,
  correlation record).
- After detailed routing, one round of repair on extracted wires closed the
  last 0.6 ps at the top and kept the partition's slack.

=========  ==========  ==========
run        R5 (ps)     R6 (ps)
=========  ==========  ==========
voq_port   -80.7       +1.6
voq_quad   -41.6       +1.1
=========  ==========  ==========

Port buffers at the top (R6 to R8)
----------------------------------

The first whole sign-off run on R6 failed the top's electrical check on 1,327
ports that meet a partition or the top's own logic with no buffer of the
top's, among them every receive and receive-credit pin. The buffers that R5
put on the own-logic ports had been removed by later repair. The partitions
now start 17.28 um further east, and the column of rows west of them holds a
buffer for each port from ``buffer_ports``. In R7 global placement spread
3,000 of the strip's cells into that column, where the partitions wall them
off from the rest of their logic, and a route table path crossed the die four
times::

    load_slew32808/Y (BUFx12f_ASAP7_75t_SL)   51.86 fF   178.46 ps
    ...
    u_route.u_copy_b.g_bank[1].u_ram.u_ram/ce_in       -1346.36   slack (VIOLATED)

In R8 a placement blockage covers the column during global placement and is
removed before the buffers go in. The same run repairs once more after
``improve_placement``, which had left the partition's read mux at -179 ps at
placement (one AO32x1 driving 25 fF at 322 ps of slew), and now reports 0 at
both levels. The top's clock tree stage also runs a hold repair meant for the
shift mode, after the first run found ``scan_in[20]`` 0.6 to 5 ps short of
hold at the register port's first scan flop, and slew and capacitance are
repaired at global route with 10% to spare, after one top net came out at
320.5 ps against 320. That repair read the shift constraints over the
functional ones, whose false paths from ``scan_in`` and to ``scan_out`` stayed
in force, so it never timed the scan ports (section Shift hold at the top).

Trunk, spine and threshold voltage (R8 to R9)
---------------------------------------------

R9 builds the top's clock as planned, with a trunk and an H spine of fixed
cells to the four partition pins and a tap for each quarter's registers and
each clock gate, every tap delayed to the partitions' insertion (Gelada-VOQ
specification, section Clock tree). At FF the partitions' registers now stand
within 11 ps of the top's, where the tree builder alone left them about 40 ps
late. The tree and global route stages read worse on estimates (-51.4 and
-41.6 ps), and the routed top ends at +10.6 ps.

The routed top of R8 had 40.3% of its cells in SLVT against 32%, most of them
swapped by repair at global route on paths that the routed wires then left
with plenty of slack. The finish stage now returns every SLVT cell whose
output keeps over 100 ps of setup slack to its LVT twin, which has the same
footprint, and gives SLVT back to cells on any path that this leaves under
the routed margin. In R9 that returned 15,170 cells and left 11.6%, with
setup unchanged. The column's rows now stand only at the heights of the
receive pins, which took 3,780 tap cells out and brought the top's own
placed cells to 70,039 against its ceiling of 72,000.

=============================  ==========  ==========
figure                         R8          R9
=============================  ==========  ==========
top setup, final (ps)          +10.0       +10.6
top hold, final (ps)           +9.2        +7.1
port registers at SS (ps)      -17/+10     -11/+17
SLVT share of the top          40.3%       11.6%
top's own placed cells         74,737      70,039
=============================  ==========  ==========

Extraction, power grids and the route response (R10 to R15)
-----------------------------------------------------------

The first whole sign-off run read the top's crossbar path from the source
register of port 3 to channel 0 at -21.9 ps, where the flow read +35.8 ps.
The clocks agreed within 2 ps, and the 140 um net into the channel's
multiplexer had 4.73 kOhm in sign-off's extraction against 2.89 kOhm in the
flow's. Sign-off sets the platform's via resistance on the cut layers before
it extracts; the flow now does the same at every stage, so the routed repair
sees it too. In R10 the flow read the top at +9.1 ps and sign-off at +12.9 ps
(correlation record, third measurement).

Both levels missed the drop limit in that run. In the partition the worst
cells were four clock leaf buffers of 30 uW each stacked at the west end of a
row segment beside a register file, 2.2 um of rail from the nearest M5 strap
of their rail, with a rail of about 28 Ohm/um and a via stack of about 20 Ohm.
R11 puts the partition's M5 straps at 2.7 um:

=====================  ===========  ==========================
drop, sign-off ``ir``  R10          R11
=====================  ===========  ==========================
partition, VDD         0.63%        0.32%
partition, VSS         0.60%        0.47%
=====================  ===========  ==========================

The top's run had used no bump map: its only supply pins were the M9
straps' ends at the north and south edges, 350 um from the middle. Fed at the
bumps instead, at five points along each M9 strap under a pad, and with the
partitions' 163 mW each counted, the top read 2.98% (VDD) and 1.95% (VSS) on
R11. Its worst points were the partitions' pins: the drop analysis draws a pin
shape's current at the shape's centre, and the partition's abstract gave
each M6 strap as one shape, so 233 mA entered the top's grid along one
vertical line in the middle of each partition. R13 lists the straps in
5.4 um pieces, and R15 lets the pieces end midway between the top's M7
straps, after R13's pieces had split 744 of the top's VDD vias from M6 to M7
in two. From R12 on, M8 and M9 are 2 um wide on a 6 um pitch. The top then
read 0.64% (VDD, R15, ``--only ir``).

R11 also showed the partition's route response inputs with 1 to 2 ps between
setup and hold: their 500 ps budget leaves 190 ps inside, and the hold
buffers for a minimum of 0 took the rest. The response comes from the route
SRAM, whose clock-to-output alone is 196 ps at the early derate, so its
minimum is now 60 ps in both modes (R14 on).

The fit of the third correlation measurement (R13, R14) made both levels
worse, and R15 goes back to the second measurement's fit. R15 is the layout of
the second whole sign-off runs. Its partition met setup and hold at sign-off
(+7.9 ps setup at SS in ``--only slack``). The top misses at SS by 6.4 ps in
the flow and by 13.5 ps in sign-off, on the receive inputs into the partitions
(383 endpoints) and the channel outputs of port 3. The partition passes each
receive input's setup time on to the top through its views, and its receive
paths carry far more hold buffers than they need. On ``rx_data[313]`` they add
327 ps at SS, while hold at FF is met by 44.8 ps against the 8 ps margin, so
one HB4 cell (34 ps at FF, 104 ps at SS) could go. All 324 receive inputs
keep 21.2 ps of hold or more at FF, at least 13 ps over the margin. The buffers went in for
hold before routing, where the clock was still an estimate, and they stay
after it. The top's own registers reach their mean arrival 12 ps after the
partitions' at SS. Balancing every tap 15 ps earlier before routing, as a
trial on R15, moved the miss instead of closing it: the top then ended at
-69.8 ps on the allocator's own paths, with the partition unchanged. A first trim on a copy
of R15's routed partition (not in the flow) extracted the routed partition,
took at most one hold buffer off each path whose setup at SS was under 30 ps
and whose hold at FF, less that buffer's delay, stayed 10 ps or more, and
routed the changed nets again: 120 buffers went, the worst receive input went
from +13.5 to +30.6 ps of setup at SS, and its hold at FF from +21.2 to
+2.2 ps, under the 8 ps margin, with 0 router violations. The trim
overestimated the hold it keeps: taking a buffer off also leaves its driver
with the longer wire.

Hold buffer trim (R16)
----------------------

The trim is now a stage of its own at both levels (``flow/route/hold_trim.tcl``,
between detailed routing and the finish stage), with a reserve of 10 ps of
hold at FF on top of the margin (``flow/margins.tcl``). It took 22 buffers off
the partition and 23 off the top. The partition's own figures did not move,
and its receive inputs gained about 17 ps of setup at SS, which its views pass
on to the top:

=============================  ==========  ==========
figure                         R15         R16
=============================  ==========  ==========
partition setup, final (ps)    +12.0       +12.1
partition hold, final (ps)     +11.6       +11.6
top setup, final (ps)          -6.4        +2.4
top hold, final (ps)           +9.1        +7.1
top setup, sign-off SS (ps)    -13.5       +5.0
top hold, sign-off (ps)        +9.0        +5.6
flat setup, SS (ps)            -10.2       -9.2
flat hold, FF (ps)             +9.4        +7.8
top port registers, SS (ps)    -8/+14      -15/+21
SLVT share of the top          23.0%       20.0%
top's own placed cells         70,580      70,773
=============================  ==========  ==========

The sign-off figures of R16 come from ``--only slack,electrical`` runs, which
also passed the partition (+7.9 ps setup, +11.3 ps hold). The whole sign-off
runs were made on R15 and have not been repeated on R16. Flat timing still
misses at SS on a channel output of port 3 (``beat[149]`` to
``tx3_data[149]``), which meets on the partition's views.

Not yet done or left open
-------------------------

Antenna rules are absent from the kit's technology LEF, so the antenna check
finds nothing by construction. Filler and decap cells are placed, but no
metal fill is added. The stage margins still follow the first correlation
measurement, not the second (correlation record).

R18 to R21
----------

R18 adds placement's hold allowance for the partition's port inputs and a
20 ps placement margin at the top (correlation record, fifth measurement).
Its first top, before the trim fix below, kept only +0.6 ps of hold at FF on
``u_xbar.g_channel[6].beat[64]/SI`` against the 4 ps margin:

.. code-block:: text

     hold46748/Y (HB1xp67_ASAP7_75t_R)       369.95 v
     u_xbar.g_channel[6].beat[64]$_DFF_P_/SI  370.02 v
                                     0.60   slack (MET)

Its chain was ``hold46748``, ``hold41246`` and ``hold46268``, and the trim
took the last two off in one run, because two endpoints behind the branch at
``hold41246`` chose one each. Hold buffers that drive one another now form a
group, and each group gives up at most one buffer a run (f33b3e1). The same
top then ended at +8.25 ps. On a later layout the trim still left a scan path
at +1.37 ps, with no chain at fault, so the trim stage ends with the routed
repair once more (26c52a4). On R18 itself that repair finds nothing to do.

R18 meets the flow's timing at both levels (setup +11.6 ps at SS, hold +9.8
and +8.3 ps at FF) with no router violation.

R19 and R20 tried to fix a miss of ``make check-handoff``. On R17 and R18 the
partition's views miss the routed port timing on ``rx_vc[1]`` by 5.06 ps at
SS and 5.07 ps at TT, against a limit of 5 ps (R17 also on ``rx_vc[0]`` and,
at the top, on ``tx0_credit_port[1]`` by up to 5.95 ps). Placement's repair
had taken those ports' buffers out, and their nets run 100 to 131 um from the
pin, which a timing view lumps into the pin. Keeping the port buffers at
their pins from placement on (R19) moved the partition's whole layout and
left an SRAM read path into the ECC syndrome registers at -4.6 ps. A buffer
at the pin of every port net over 50 um, put in by the finish stage (R20),
kept the partition as it was, but at the top it cost the channel outputs
41 ps (``tx3_data[124]`` at -12.6 ps). With inputs only, the top's credit
return input ``tx6_credit_port[0]`` ended at -1.0 ps, and moving the port's
first cell to the pin instead put a hold delay cell in front of a 130 um net
(-91.5 ps). R21 puts the buffers in at the start of the trim stage, inputs
only, so that the trim and the routed repair after it see their delay. The
partition takes 4 of them and keeps its timing (+11.6 ps, +9.8 ps), and the
top, built again on the partition's new views, takes 34 and closes at
+10.9 ps of setup and +7.1 ps of hold. ``make check-handoff`` then passes at
both levels, with every port's slack on the views within 1.07 ps of the
routed level at SS, TT and FF. A test build of the same trim step at four
layout threads, before the recovery floor below, gave the same figures.

R21 also keeps 50 ps on every path of the top in the threshold voltage
recovery (correlation record, fifth measurement). The recovery swapped 5,649
cells and gave none back, and the top's setup after the finish stage stayed
at +10.9 ps. R21 is the layout of the clean-clone sign-off run (sign-off
record, R21 run).

R22
---

R22 moves the partition's core M5 straps 0.4 um east (offset 0.7 um in place
of 0.3 um), to mend the VSS drop of R21 (sign-off record, R21 run). The
register file grid trims the core grid's straps inside its halo, and the rows
east of the easternmost register file begin at x = 241.76 um. At the old
offset that pair's VSS strap fell at 241.68 um, inside the halo, and was
trimmed, while its VDD strap at 241.87 um stayed (floorplan of 5085df9 made
again for this). The VSS rails of those row segments were then fed from
244.38 um, 2.0 um east of the two clock leaf buffers at their west end, which
is why VSS failed and VDD did not. At the new offset the pair stands at
242.08 (VSS) and 242.27 um (VDD), over the segments and beside the buffers.

R22 closes in the flow with setup +12.5 ps in the partition and +11.3 ps at
the top at SS, hold +11.4 and +8.6 ps at FF, and no router violation. Global
route ends with 68 (partition) and 346 (top) gcell edges over their
adjusted capacity, every one with a free track. The top, built on the new
partition views, took a different repair: its threshold voltage recovery
moved 14,382 cells back to LVT and gave 40 back (R21: 5,649 and none), which
left 17.7% of its routed cells SLVT against 32% (``make check-targets``). R22 is the layout of the clean-clone
sign-off run (sign-off record, R22 run).

Test build w23 adds a 12 ps placement margin in the partition to R22, the
change that met every stage condition in the partition on corr16. The
partition closed at +11.5 ps, but the top missed by 3.51 ps at SS, on
``rx3_data[62]`` into ``u_port3``:

.. code-block:: text

       863.17   data arrival time      (input delay 250 ps after the tap)
      -107.69   library setup time     (u_port3/rx_data[62], SS view)
        -3.51   slack (VIOLATED)

The partition's SS view asks 77.0 ps of setup at ``rx_data[62]`` for the
fastest input slew, against 40.5 ps on R22. With the margin the partition's
path behind that pin is about 37 ps longer, which the top cannot win back on
a path from its own input to the partition's pin. w23 is not kept.

R25
---

R25 sets placement's setup margin from the drift that the sixth correlation
measurement found on R22, 40 ps in the partition and 30 ps at the top in
place of 0 and 20 ps (correlation record, seventh measurement). Test build
w24, at 30 ps on both levels, closed at +13.4 ps (partition) and +11.9 ps
(top), but left the partition's placement 3.6 ps optimistic at WNS, so the
partition's margin went up to 40 ps.

R25 closes in the flow with setup +14.2 ps in the partition and +13.1 ps at
the top at SS, hold +12.6 and +8.5 ps at FF, and no router violation. Global
route ends with 34 (partition) and 594 (top) gcell edges over their adjusted
capacity, every one with a free track. The partition's utilization is 64.1%,
the SLVT share 16.3% (partition) and 21.2% (top) against 32%, and the top has
71,815 cells other than fill against its ceiling of 72,000 (``make
check-targets``). The partition's placement repair now works on 170
endpoints in its second pass, against 11 on R22. R25 is the layout of the
clean-clone sign-off run of commit 3416575.

Shift hold at the top
---------------------

Since R8 the top's clock tree stage read the shift constraints over the
functional ones and repaired hold once more. Reading a constraint file
removes no exception, so the functional ``set_false_path -from [get_ports
scan_in*]`` and ``-to [get_ports scan_out*]`` stayed in force, and that repair
never timed the scan ports. On the layout of d879ebe the repair found no hold
violation, while the same database timed with the shift constraints alone
had ``scan_in[3]`` into ``u_port0`` at +0.45 ps, under the top's 4 ps hold
margin.

The stage now runs in three sessions. ``cts.tcl`` builds the trees, repairs
against the functional constraints and writes ``5_cts_tree.odb``.
``cts_shift_hold.tcl`` reads the shift constraints alone, stops unless every
scan port has a hold path, repairs hold and writes ``5_cts_shift.odb``.
``cts_finish.tcl`` reads the functional constraints alone and writes the
stage's reports and ``5_cts``. ``reports/cts_shift_hold.rpt`` holds the shift
mode's hold before and after the repair, with every scan port's worst path,
and then the functional mode, in which no hold path starts at ``scan_in`` or
ends at ``scan_out``. The case ``tests/cases/shift_hold_over_functional.tcl``
reads the functional constraints first, as the stage did before, and the
stage stops on all 42 scan ports (``make check-shift-hold-case``).

The repair found 2 endpoints under the margin, resized 1 cell and inserted 4
hold buffers. Both layouts were built from the same synthesis and partition,
with the layout on 4 threads. Slack is in ps, shift mode at FF with the
stage's placement estimates, routed figures on the flow's SPEF.

====================================  ==========  ==========
top                                   before      after
====================================  ==========  ==========
CTS, shift hold WNS                   +0.45       +6.00
CTS, shift hold TNS                   0.00        0.00
CTS, worst hold from ``scan_in``      +0.45       +14.60
CTS, worst hold to ``scan_out``       +68.69      +68.69
routed, shift hold WNS                +8.45       +8.41
routed, worst hold from ``scan_in``   +9.44       +21.71
routed setup WNS, SS                  +13.14      +3.38
routed hold WNS, FF                   +8.45       +8.41
cells other than fill                 71,815      71,603
SLVT share                            21.2%       21.6%
====================================  ==========  ==========

The shift hold WNS after the repair, +6.00 ps, is the ``SI`` pin of a scan
flop in ``u_eastcredit``. The functional mode times hold at ``SI`` too and
reads the same endpoint at the same figure. The "before" CTS figures come from
the old ``5_cts.odb`` timed with the shift constraints alone, since the old
stage reported no shift figures.

The stage's old setup TNS at CTS, -1,360 ps, was timed in the session that
had read the functional constraints, then the shift ones, then the
functional ones again. The same database timed in a fresh session with the
functional constraints alone reads -979.94 ps, which is what the new stage
reports. WNS is -26.78 ps in all three.

The routed top lost 9.8 ps of setup. Its worst path is now
``u_alloc.channel_grant_dest[2]`` to ``u_alloc.held_eligible[14]`` (+3.38 ps),
which has nothing to do with scan. It was +15.49 ps on the old layout, where
the worst path was ``tx1_credit_vc[1]`` (+13.14 ps). Global route's repair
took the slightly changed placement elsewhere (WNS -71.02 ps against
-58.32 ps). The sign-off command's slack check passed on the new layout
(``signoff run signoff/voq_quad.toml --only slack -j 4``), with setup +4.14 ps
at SS on ``tx1_credit_vc[1]`` and hold +7.63 ps at FF in both modes, against
+4.7 and +8.0 ps on R25. Flat timing moved little:

==========  =========  =========  ========  ========
flat        setup WNS  setup WNS  hold WNS  hold WNS
            before     after      before    after
==========  =========  =========  ========  ========
SS          +1.87      +2.20      +29.18    +28.47
FF          +136.78    +134.77    +8.50     +8.51
==========  =========  =========  ========  ========

The partition's clock tree stage reads no shift constraints. Its functional
constraints time the scan ports with the shift mode's delays, and its
``5_cts.odb`` timed with the shift constraints alone met hold by +8.01 ps, by
+19.91 ps from ``scan_in`` and by +48.69 ps to ``scan_out``, so it was left as
it is.

R26
---

R26 carries the fair windows: ``select`` asks for a target recorded before
each window, and the allocator ranks ports and channels by an order that
turns each window. The partition gains 296 flops (a target and its index per
channel) and 1,722 cells at synthesis, 68,017 against 66,295, and the top
loses 645, 37,044 against 37,689, since its fair pointers are gone. The
synthesis estimate of the partition's slack rose from 9 to 18 ps and the
top's fell from 8 to 0 ps, on a path from the allocator's grant register to
``eastcredit``.

The first build of it, w26, sized the partition's outline at 63% of the new
netlist as before, and its die came to 274.320 by 167.400 um, 45,921 um2
against the locked limit of 45,500 um2 (``goals`` in a partition run of
w26). The partition's floorplan now keeps the outline frozen with the RTL,
273.024 by 166.590 um, whenever the netlist would need more, and R26 places
at 63.5% of that core. The top's floorplan rests on that outline, as on
R25.

The top's clock tree stage now repairs shift-mode hold with the shift
constraints alone, in a session of its own. On w26 and R26 it found no hold
violation at the scan ports (worst +10.50 ps from ``scan_in`` and +61.08 ps
to ``scan_out`` on w26) and inserted no buffer.

R26 closes in the flow with setup +11.6 ps in the partition and +17.1 ps at
the top at SS, hold +8.1 and +8.4 ps at FF, and no router violation. The
partition's worst setup path runs from ``u_rx.beat_data[22]`` into
``u_crc.expected[9]`` and the top's from the allocator's grant register into
``held_eligible``. Global route ends with 48 (partition) and 396 (top) gcell
edges over their adjusted capacity, every one with a free track. The
partition places 80,570 cells and the top 68,701, 3,299 under its ceiling of
72,000. The SLVT share is 19.1% (partition) and 27.3% (top).

Test build w27 raised the top's placement margin to 50 ps on w26, against the
optimistic placement of w26 in the eighth correlation measurement. Its top
closed at +2.0 ps with 30.0% SLVT and its placement stayed optimistic, so it
was not kept.

R27
---

R27 adds the allocator's ranking of last-credit requests to R26. The
partition's netlist and layout are R26's (the DEF is the same byte for byte),
and only the top was laid out again, with the same flow and margins. The
top's synthesized netlist has 38,375 cells, and synthesis estimated its slack
at 5 ps.

R27 closes in the flow at the top with setup +20.7 ps at SS and hold +6.9 ps
at FF, and no router violation. The worst setup path runs from the
allocator's ``held_eligible`` into its grant register, and the worst hold
path is inside the crossbar's channel 4. Global route ends with 499 gcell
edges over their adjusted capacity after repair. The routed top has 72,762
cells other than fill, 762 over its ceiling of 72,000 (``make
check-cell-counts``; R26 had 70,378), so the miss stands in the pending list.
Synthesis gave 1,331 more cells than on R26, most of them the last-credit
tier's second and third pickers in each channel of both iterations, and
repair added more buffers after them. The routed SLVT share is 20.0%. The
port registers lie within -8.7 and +14.2 ps of the mean arrival at SS.

Flat timing across the levels on R27 gives setup +3.10 ps and hold +23.97 ps
at SS, setup +124.43 ps and hold +5.91 ps at FF. The worst setup path is an
east output of channel 4 (``u_xbar.g_channel[4].beat[45]`` to
``tx4_data[45]``), which the top on its views reads with more slack, because
flat timing counts the port budgets from the mean clock arrival over every
register of both levels.

R28
---

R28 carries the last-credit reservation in place of R27's ranking. The top
synthesizes to 38,432 cells. Laid out with R27's flow (w28a), it routed
73,908 cells other than fill against the ceiling of 72,000, and an east credit
input (``tx0_credit_port[0]`` into ``u_eastcredit.return_dest_in[0]``) ended
0.61 ps short. The routed repair had judged that net by its quick extraction,
which the full one read worse: two small buffers drove a 15 fF net with a
155 ps slew. The finish stage now gives each cell on a path under 3 ps its
SLVT twin, which has the same footprint, and on w28a five cells took it to
+3.25 ps.

Where the cells went, in cells other than taps, after each stage of w28a:

=============  ======  ======  ======  ======  ======
stage          all     repair  slew    hold    ports
                       buffers buffers buffers buffers
=============  ======  ======  ======  ======  ======
global place   53,311  14,396  0       0       0
placement      58,407  12,156  2,693   0       4,037
clock tree     61,536  14,339  2,576   539     4,037
global route   63,161  14,308  2,582   2,091   4,037
hold trim      61,664  14,308  2,582   561     4,037
=============  ======  ======  ======  ======  ======

The top's taps and endcaps add 12,262. Two changes were tried on w28a, top
only, each judged on the routed count and slack:

=====  ==============================================  ======  ========  =======
run    change                                          cells   setup     hold
=====  ==============================================  ======  ========  =======
w28a   none                                            73,908  -0.61 ps  +8.0 ps
w28b   global placement keeps no buffers of its own    71,700  +11.3 ps  +8.2 ps
       repair
w28c   output port buffers off behind their own        71,448  +13.1 ps  +8.4 ps
       drivers
w28d   both                                            71,639  +7.3 ps   +5.0 ps
=====  ==============================================  ======  ========  =======

In w28c 2,656 of the top's 2,679 output buffers come off. Each east output
leaves its flop through the inverter that synthesis adds for the flop's
inverted output, and that inverter drives nothing else, so the port buffer
behind it isolated nothing. w28b moves buffering from global placement to
the repair after it and saves about as many cells, but together the two
gave less slack and hold, so only w28c was kept.

The correlation of w28c (tenth measurement) put the top's global route 39.4
ps under sign-off at the median, outside the 35 ps condition, so global
route lost its 9 ps margin, and the top's placement, then 4.2 ps optimistic
at WNS, took 35 ps. That is R28. It closes in the flow with setup +15.6 ps
in the partition and +14.2 ps at the top, hold +8.1 and +7.5 ps, no router
violation, and 74 (partition) and 435 (top) gcell edges over their adjusted
capacity after repair. The top routes 71,134 cells other than fill and the
partition 84,083 (``make check-targets``), with 18.9% and 16.5% SLVT. The
top's global route reads -65.1 ps in the flow, on the allocator's request
and reservation registers, and the routed repair meets them.

R29
---

R29 keeps R28's reservation and changes the top's layout in four ways. The
changes were first tried with the reservation of branch ``alloc-hold``,
whose synthesis has about 1,400 cells more than R28's, to find room under
the top's ceiling of 72,000 cells; that reservation was then left out
(design review, Last credit).

tapcell staggers its taps 25 um apart over pairs of rows, two inside each
114 um row of the strip. One tap in the middle keeps every cell within
28.5 um of a tap in its own row, against the kit's 30 um, so the floorplan
now gives each row the fewest evenly spaced taps that stay within that reach.
That takes 2,280 tap cells out, and ``signoff run --early`` on x2's placed
DEF judged the tap rule over all 57,441 cells and passed it. The top's
``scan_en`` is timed only in shift, at 10 ns, so its tree takes 48 loads a
buffer in place of 24 (264 buffers in two levels, 546 before).

x1 then missed setup by 10 ps on the path from ``u_alloc.fair_delay[3]``
through the fair-slot select, both matches and the reservation pick into
``u_alloc.reserve_dest``. The pointer sets do not change within a slot, so
iteration 2 now takes them from a register loaded in the slot's first cycle
(64 flops), which leaves the select out of that path. x2 met timing, but
its routed repair added 2,600 buffers for 89 ends at most 17 ps short::

    Iter  | Removed | Resized | Inserted | ... |    WNS   |    TNS   | Viol | Worst
        0 |       0 |       0 |        0 | ... |  -16.753 |   -683.6 |  105 | u_eastcredit.return_dest_in[13]/D
    final |       0 |    3574 |     2600 | ... |    7.388 |      0.0 |    0 | u_eastcredit.return_vc_in[4]/D

and the top came to 73,161 cells. Restricted to sizing and threshold swaps
(x3) or to a few cells at a time (x4), the same repair met timing with 23
buffers or none and the top routed 70,538 and 70,560 cells. The top's routed
repair now works a few cells at a time. The partition's repair is unchanged.

=================================  ==========  ==========  ==========
figure                             R28         x4          R29
=================================  ==========  ==========  ==========
top synthesized cells              38,432      39,959      38,448
top routed cells other than fill   71,134      70,560      68,920
of them taps and endcaps           12,262      9,982       9,982
top setup, flow final              +14.2 ps    +11.1 ps    +12.8 ps
top hold, flow final               +7.5 ps     +7.2 ps     +8.9 ps
top SLVT share                     18.9%       23.1%       21.4%
=================================  ==========  ==========  ==========

R29 closes with no router violation. Its top reads -69.5 ps at global route,
on the allocator's reservation registers as in R28, and 429 gcell edges over
their adjusted capacity after repair, all with free tracks. The partition's
routed DEF is byte for byte R28's. The eleventh correlation measurement was
made on trial layout x5, which is R29 (correlation record).

R30
---

R29's port-register report put the output registers of channel 4, 327 of
the top's 2,674 port registers, up to 32.9 ps after the mean clock arrival
at SS, against 30 ps. Their clock gate's tap ended 11.7 ps past the target
of the tap balance. The balance adds whole BUFx4 stages of 15 to 25 ps
while a tap's mean is more than half a stage short, so a tap can end up to
half a stage either side of the target. The last stage of each tap now
takes the buffer, BUFx2 to BUFx5 in RVT or LVT, that brings its mean
closest to the target. The gated tap of channel 4 still ends 5.3 ps late,
since even the fastest last stage overshoots and one stage fewer would leave
it 15 ps early.

=================================  ==========  ==========
figure                             R29         R30
=================================  ==========  ==========
tap means against the target, SS   -11.5 to    -4.1 to
                                   +11.7 ps    +5.3 ps
top port registers against the     -12.3 to    -7.4 to
mean arrival, SS                   +32.9 ps    +21.5 ps
the same, FF                       -7.3 to     -4.8 to
                                   +14.7 ps    +9.8 ps
top setup, tree / global / final   -50.6 /     -41.1 /
                                   -69.5 /     -71.3 /
                                   +12.8 ps    +16.5 ps
top hold, flow final               +8.9 ps     +8.4 ps
top routed cells other than fill   68,920      69,131
top SLVT share                     21.4%       20.7%
flat setup WNS, SS                 +6.71 ps    +15.55 ps
=================================  ==========  ==========

R30 closes with no router violation, and 544 gcell edges stand over their
adjusted capacity after global route, all with free tracks. The partition's
layout is untouched, and its DEF is R29's.
