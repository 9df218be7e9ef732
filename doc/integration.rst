=============================
Gelada-VOQ integration notes
=============================

The quad ``voq_quad`` is a hard block of 414.072 um by 706.860 um, placed
sixteen times on the switch chip. Cells enter on the west edge, leave on the
east edge, and the register port, clocks, resets and scan pins sit on the
north edge above the east strip. Inside, four ``voq_port`` partitions stack
on the west side and the top's own logic fills a 115 um strip on the east
side. How the design works is in Gelada-VOQ specification, and the behaviour
at the pins in Gelada-VOQ interface. These notes give what the chip's
floorplan, clock tree, power grid and test need from the block.

Unless a figure names another run, it comes from run R16 of the routing
record (First clock trees and routes of both levels), the layout of the
flow at commit 254d377, read from that build's reports. Sign-off figures
come from Whole sign-off runs, which ran on R15 and, for the partition, again
on R16.

Pins
====

Every signal pin lies on the die edge. The west pins take the height and
layer of the partition pin each one feeds, so the four receive ports form four
groups, one level with each partition. The east pins take eight equal bands
of the edge, channel 0 at the north.

=====  ================================================  ===========  ============================
edge   pins                                              layers       extent (um from the origin)
=====  ================================================  ===========  ============================
west   ``rx{p}_*``, 4 x 328 = 1,312                      M4 (804),    port 0 y 624.1 to 662.7,
                                                         M6 (508)     port 3 y 88.4 to 127.0
east   ``tx{c}_*``, 8 x 334 = 2,672                      M4 (1,555),  channel 0 y 619.5 to 666.5,
                                                         M6 (1,117)   channel 7 y 33.2 to 87.3
north  ``reg_*``, ``clk_*``, ``rst_*``, ``scan_*``, 131  M5 (80),     x 301.1 to 412.0
                                                         M7 (51)
=====  ================================================  ===========  ============================

The south edge has no signal pin. ``clk_core`` is fixed on the north edge at
x = 356.556 um on M5, in the middle of the strip, where the clock trunk
starts. ``clk_reg`` is at x = 333.840 um on M7. The supply pins are the M9
straps, described under Power.

Clocks
======

``clk_core`` runs at 711.1 ps (1.40625 GHz) and ``clk_reg`` at 5.0 ns. Both
run at 10 ns in the shift mode. The constraints take the edge at each clock
pin as ideal, and every port budget counts from the mean clock arrival at the
quad's registers, so the insertion delay below is what the chip's tree must
balance the quad against. The top's registers and the partitions' registers
are balanced to within 8 ps of each other, and every port register lies
within 30 ps of the mean at every corner.

The arrivals of ``clk_core`` after the clock pin are:

======  ======================  ==================  =====================  =================
corner  top registers, mean     partition pins,     partitions' registers  top port registers
        (insertion delay)       early to late       (pin mean + own mean)  against the mean
======  ======================  ==================  =====================  =================
SS      537.7 ps                273.5 to 312.7 ps   293.1 + 243.9 = 537.0  -15.3 to +21.1
TT      414.0 ps                218.5 to 250.3 ps   234.4 + 183.5 = 417.9  -10.7 to +15.1
FF      342.5 ps                186.7 to 213.9 ps   200.3 + 149.5 = 349.8  -8.0 to +12.0
======  ======================  ==================  =====================  =================

The top's mean and the port registers come from the port-register report of
each level (R16). A partition's own mean, from its pin, is from the same
report of the routed partition. The arrivals at the partition pins were not in
any report, so we measured them with OpenROAD on the routed top of R16 (its
DEF, SPEF and written SDC, with the partition's views at each corner),
writing nothing into the build. The same session gave the top's mean within
0.1 ps of the report. For comparison, the partition's whole sign-off run on
R16 gives its own clock arrival as 249.1, 188.3 and 153.9 ps at SS, TT and
FF.

``clk_reg`` drives 52 registers through one BUFx24. Measured in the same
session, they are clocked 43.7 to 45.8 ps after the pin at SS, 32.8 to
35.0 ps at TT and 26.7 to 29.0 ps at FF.

Port budgets
============

Every budget counts from the mean arrival of the port's clock at the quad's
registers. An input budget is the time the chip may take from that edge to the
quad's pin, and an output budget the time the chip needs from the quad's pin
to its own register, setup included. The minimum of every budget is 0. An
input must therefore not change before the quad's mean clock edge, and an
output may change right after that edge, so the chip's path from an output
must meet its register's hold by itself. Setup uncertainty is 21 ps and hold
uncertainty 8 ps, with 5% derates (10% on the route SRAMs).

====================  ========  ====================  ===================================
pins                  clock     chip's share (max)    register in the quad
====================  ========  ====================  ===================================
``rx{p}_*`` inputs    clk_core  250 ps to the pin     the partition's input register
``rx{p}_credit``      clk_core  285 ps from the pin   the partition's credit register
``tx{c}_*`` outputs   clk_core  355 ps from the pin   the top's channel output register
``tx{c}_credit_*``    clk_core  355 ps to the pin     the top's input register
``reg_*``             clk_reg   2.0 ns either way     the register front end
``scan_*``, shift     both      2.0 ns either way     the first or last flop of a chain
====================  ========  ====================  ===================================

The quad is timed with a BUFx4 (LVT) driving each input and 4 fF on each
output, so the chip must drive each input at least as strongly and load each
output with no more. In the shift mode every pin has
2.0 ns of a 10 ns period. ``rst_core_n`` and ``rst_reg_n`` are asynchronous
and carry no budget. Inside the quad the wire from each to its synchronizer is
bounded to one core period.

At sign-off on R16 the top met setup at SS by 5.0 ps and hold by 5.6 ps
(``--only slack,electrical``). No whole sign-off run of the top on R16 is
recorded yet, and flat timing across the levels misses by 9.2 ps at SS on one
channel output of port 3, which meets on the partition's views (routing record,
R16).

Resets and bring-up
===================

Both resets are active low and asynchronous, and each enters a two-flop
synchronizer of its own clock. Clocks must run during reset. ``rst_core_n``
must stay low for at least 64 ``clk_core`` cycles and at least 8 ``clk_reg``
cycles, and ``rst_reg_n`` for at least 8 ``clk_reg`` cycles (Gelada-VOQ
specification, section Minimum lengths). The quad takes beats and credit
returns from the fifth ``clk_core`` edge after the first edge that samples
``rst_core_n`` high, and its register front end takes requests from the
second ``clk_reg`` edge after ``rst_reg_n`` is sampled high.

After a core reset every credit limit is 0, so the quad sends no credit
upstream and nothing can arrive. The route table is held in SRAMs, which keep
their contents, random after power-up. Software therefore brings each quad up
in this order (Gelada-VOQ interface, section Bring-up order):

1. hold both resets low for their minimum lengths, together with the
   neighbours' resets, and release them,
2. read ``STATUS`` until the read succeeds,
3. write all 1,024 ``ROUTE`` entries (about 41 us per quad, an estimate),
4. write ``EAST_LIMIT`` and ``THRESHOLD``,
5. confirm that the upstream link layers and the central stage are out of
   reset,
6. write ``UP_LIMIT`` for every port and VC, keeping each port's four values
   at a total of 383 or less. This starts the credits.

The upstream link layers and the central stage must reset their credit state
for the quad with its core reset, as Gelada-VOQ interface, section Neighbours'
obligations, lists.

Power
=====

The supply pins are the M9 straps, which cover the whole die. VDD and VSS each
take straps of 2 um at a 6 um pitch on M9 (vertical) and M8 (horizontal).
The chip's bumps land on the M9 straps. M7 straps of 0.544 um at 10.8 um
carry the supply down to the partitions' M6 straps and the strip's M5 and M6
grid.

The drop analysis fed the grid from the bump map in
``signoff/voq_quad.bumps.toml``, which the top's floorplan writes and ``make
check-bumps`` compares with the committed copy. It assumes 209 bumps of 16 um
pads on M9 on a 36 um checkerboard, 11 columns by 19 rows, with the first
bump centred at (27.036, 29.430) um and VDD where the column and row add up
to an even number. Each pad covers two VDD straps (105 bumps) or three VSS
straps (104 bumps), and the analysis feeds five points 3.5 um apart along
each covered strap. A chip bump plan that places the quad's bumps differently
must be analysed again.

The static drop is judged at 0.7 V. The two levels add, so the partition has
0.5% of the 2% rail budget and the top 1.5%.

=============  =====================  ==============  ==============  ==========================
level          share                  VDD             VSS             run
=============  =====================  ==============  ==============  ==========================
``voq_port``   0.5% (3.5 mV)          0.30%           0.45% (3.1 mV)  whole sign-off, R15 and R16
``voq_quad``   1.5% (10.5 mV)         0.64%           0.76%           whole sign-off, R15
together       2% (14 mV)             0.94%           1.21%
=============  =====================  ==============  ==============  ==========================

The partition's worst points are clock leaf buffers at its north edge beside
the register files, and the top's are at the route SRAMs. The top's drop has
not been analysed on R16.

At the activity of the testbench's workload run (every port at 8 beats in 9
cycles, uniform destinations) a partition draws 162.8 mW (R15 and R16), of
which 122.2 mW is in its 16 macros with the SRAM power that the sign-off
configuration adds (3.0 mW a data SRAM, 2.0 mW a register file). The top's
power check read 745.1 mW on R15, counting each partition at 165 mW and each
route SRAM at 1.2 mW more than its view. Sixteen quads therefore draw about
11.9 W at this activity.

Keep-outs and routing above the block
=====================================

The quad's rows and cells stay 1.08 um inside its west and east edges and
0.54 um inside its north and south edges, and its pins sit on the edge. The
project has set no halo around the block for the chip, so the channel between
quads is the chip's choice.

No routing layer is free above the quad. The top routes signals on M2 to M7
over the whole die, partitions included, and M8 and M9 carry its supply
straps everywhere. Chip signals must therefore go around the quad, and the
chip's supply reaches it only through the bumps on M9.

Scan
====

Scan is full and the shift mode is ``scan_en`` = 1 with both clocks at
10 ns (100 MHz). ``scan_en`` is also the test enable of every clock gate, so
every gated flop shifts. It reaches the flops through a buffer tree of 546
cells in each partition and in the top.

========  ==========================================  ========  ======
chain     flops                                       clock     length
========  ==========================================  ========  ======
0 to 15   chain k of ``u_port{p}``, for chain 4p + k  clk_core  2,871
16 to 18  the top's own logic                         clk_core  1,918
19        the top's own logic                         clk_core  1,919
20        the register port's ``clk_reg`` flops       clk_reg   52
========  ==========================================  ========  ======

A load takes 2,871 shifts, 28.7 us at 100 MHz. The scan flop has only an
inverted output, so a chain of odd length (0 to 15 and 19) gives out the
complement of what it takes in. Chains never mix the two clock domains, so no
lockup latch is needed between them. Shift through every chain runs on the
routed netlists in ``make ci``.

Views
=====

The views delivered to the chip team, their corners, and what each view
leaves out are described in Hand-off views, with the read-back figures.
