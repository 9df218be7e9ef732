First placement of both levels
==============================

Both levels were placed at full size from the netlists of the first synthesis
(record First synthesis of both levels), with ``make port-place port-views
quad-place`` on eight threads. The partition was placed first, its abstract
and its SS, TT and FF timing views were written from the placed database, and
the top was placed with the four partitions as blocks. Timing is at SS with the
functional constraints, which carry the 5% derates (10% on the SRAMs) and the
21 ps setup uncertainty, on estimated wires and ideal clocks.

Runs
----

Each run went through global placement, scan stitching, repair and detailed
placement. Hold, routing overflow and DRC come only with the clock tree and the
router, so they are not given. The area is that of cells and macros.

====  ===========================================  =========  ==========  ==========  ==========
run   netlist and change                           level      WNS (ps)    TNS (ps)    area (um2)
====  ===========================================  =========  ==========  ==========  ==========
1     first synthesis, first floorplan             voq_port   -1,240.0    -373,908    28,595
2     as 1, boundary registers guided              voq_port   -219.6      -12,934     28,685
3     as 2, denser straps over register files      voq_port   -264.6      -17,467     28,778
3     as 2, on the views of run 3                  voq_quad   -19.3       -139        194,952
4     synthesis of the RTL at commit 3268ea4       voq_port   -603.3      -184,706    28,196
4     synthesis of the RTL at commit 3268ea4       voq_quad   -20.4       -77         192,222
5     RTL at 59e8bd1, flow as at run 4             voq_port   -308.4      -23,447     28,658
6     RTL at ab68d99, flow as at run 4             voq_port   -546.6      -147,427    28,225
7     bank select copied per 64 bits (87af594)     voq_port   -171.5      -473        28,574
8     as 7, syndrome parts alone (not kept)        voq_port   -382.5      -1,490      28,501
9     as 7, class bit in the table (b87cb84)       voq_port   -167.0      -8,377      28,274
10    as 9, syndrome parts per slice (1e687a0)     voq_port   -48.9       -421        28,350
10    as 9, on the views of run 10                 voq_quad   -25.3       -396        192,333
11    as 10, read registers held by slice (no)     voq_port   -182.5      -629        28,329
12    as 10, syndrome parts held by slice (no)     voq_port   -205.6      -1,407      28,335
13    run 10 again at e4980ae                      voq_port   -48.9       -421        28,350
====  ===========================================  =========  ==========  ==========  ==========

The figures below are those of run 3. Run 4 has its own section, runs 5
to 10 are in the section Timing repairs in the RTL, and runs 11 to 13 in the
section Holding the read registers by slice.

Partition outline
-----------------

The floorplan stage takes the outline from the synthesized netlist. The cell
area is counted from the LEF sizes, and each DFFHQN grows to the SDFH of the
same drive (0.0729 um2 more each) in the scan swap.

====================================  =============
item                                  value
====================================  =============
macros (12 x 1,404.5 + 4 x 280.9)     17,977.3 um2
netlist cells                         9,176.1 um2
scan swap, 11,343 flops x 0.0729      826.9 um2
placed cells, x 1.06 for repair       10,603.2 um2
core at 63%, (17,977.3 + 10,603.2)    45,365.9 um2
core, aspect 165 / 270, snapped       272.592 x 166.590 um
die, with 1.08 and 0.54 um margins    274.752 x 167.670 um
====================================  =============

The top follows from it. The die is 4.32 + 274.752 + 4.32 + 115.02 = 398.4 um
wide, snapped to 398.52, and 4 x 167.67 + 3 x 12 + 2 x 2.16 = 711.0 um tall,
snapped to 711.18. That is an aspect of 1.78. The partitions take 65% of the
die, and the east strip starts at x = 283.5 um.

Results
-------

=============================  ======================  ======================
figure                         ``voq_port``            ``voq_quad``
=============================  ======================  ======================
outline                        274.75 x 167.67 um      398.52 x 711.18 um
utilization (cells, macros)    63.2%                   strip only
WNS at SS                      -264.6 ps               -19.3 ps
TNS at SS                      -17,467 ps              -139 ps
logic cells                    57,252                  31,070
buffers and inverters          21,910                  26,450
clock cells (gates)            4                       12
taps and endcaps               3,506                   10,876
macros                         16                      12 (8 SRAMs, 4 blocks)
SLVT share                     18.1%                   21.4%
scan flops                     11,343                  7,725
chains                         4 x 2,835 or 2,836      4 x 1,918 or 1,919, 52
=============================  ======================  ======================

The SLVT share is counted over placed standard cells other than taps, endcaps
and fill. The partition places 82,688 cells for 69,483 synthesized, a ratio of
1.19, of which the taps and endcaps are 3,506 and the ``scan_en`` tree 546.
The top places 57,532 cells other than taps, well above the estimate of
45,000. Repair added about 15,000 buffers to it, most of them repeaters on the
1,312 crossbar source nets, each of which runs about 700 um to eight channel
muxes. The estimate had 3,300.

The chain lengths are these:

=======  =========  =====  =================
chain    clock      flops  wire (by hops)
=======  =========  =====  =================
0        clk_core   2,835  7.6 mm
1        clk_core   2,836  9.9 mm
2        clk_core   2,836  9.6 mm
3        clk_core   2,836  6.9 mm
16       clk_core   1,918  5.8 mm
17       clk_core   1,918  4.8 mm
18       clk_core   1,918  5.4 mm
19       clk_core   1,919  5.4 mm
20       clk_reg    52     0.2 mm
=======  =========  =====  =================

The floorplan check passes at both levels, and fails as it should on the
partition with ``rx_data[0]`` moved to the east edge. The early sign-off run
on the partition's placed DEF passes (taps, constraints, exceptions). On the
top's it fails one item::

    fail crossings/func: clk_core to clk_reg: no bound on the paths to u_regs.u_front.u_done_sync.meta$_DFF_P_/SI

The ``clk_reg`` chain starts at that flop, and the functional constraints give
``scan_in[20]`` a ``clk_core`` input delay. That port and ``scan_out[20]``
belong on ``clk_reg``.

Boundary registers of the partition
-----------------------------------

The first placement of the partition missed by 1,240 ps. Beside the bank
select (below), the output registers ``xb_data`` had landed next to the data
they take, for slice 0 in the south-west corner, about 260 um from their pins
on the east edge::

    xb_data   xb_data[51]   output_delay  slack -251.4  buffer 165.6  wire 258.5  distance 258.5

The floorplan now finds the boundary registers by their ports and holds them,
during global placement only, to a 16.2 um column at their edge: the 324
receive registers on the west, beside the SRAM row, and 740 registers of the
east ports on the east.

===================  ===========  ===========
figure               before       after
===================  ===========  ===========
WNS at SS            -1,240.0 ps  -219.6 ps
TNS at SS            -373,908 ps  -12,934 ps
buffers              19,786       20,299
SLVT share           5.7%         15.8%
===================  ===========  ===========

The register files were then given denser M5 straps (below), which moved the
pins and the placement a little: the partition ended at -264.6 ps and
-17,467 ps. The top, on the new views and with denser straps over its route
SRAMs, ended at -19.3 ps.

The guidance regions of both levels are lifted after global placement. The
legalizer keeps every cell that is not in a region's group out of the region,
so repair buffers on the nets inside were pushed out, in the top by up to
492 um. The scan swap also replaces each flop by a new instance, and the new
flop now joins the group of the old one.

What still misses
-----------------

The partition's misses lie mostly in the RTL's structure. Two
paths cross the SRAM row in one cycle. The ECC decode takes the read data
registers, which stand by their slices, to the flags and the output registers
on the east edge, with about 340 ps of logic and 330 ps of wire::

    ev_ecc_corr         slack -264.6  logic 355.5  buffer 184.4  wire 327.5  gates 16  distance 168.7  length 480.3
    xb_data             slack -222.2  logic 295.9  buffer 221.8  wire 308.3  gates 11  distance 221.9  length 445.7

The read bank select ``u_buffer.out_bank`` is one register that drives the
bank muxes of all 384 read bits along the 225 um row, and repair strings its
net as a chain of buffers (52 of them in the first placement, 3 now)::

    u_buffer.read_data  slack -127.5  logic 67.5   buffer 193.7  wire 238.9  gates 2   distance 172.1  length 484.2

One copy of the select register per slice would keep each net within about
75 um, and the ECC decode needs either a register stage where the words meet
or its flags taken one cycle later. ``u_select`` misses by up to 89 ps with
470 to 490 ps of logic from the queue counts.

The top misses by 19 ps on the allocator's request registers, 208 um from the
request pins of ``u_port1`` and 300 um from those of ``u_port0``. The crossbar
trunks, up to 580 um from a source register to a channel, meet with about 8
repeaters each.

The RTL at commit 3268ea4
-------------------------

Run 4 took the RTL as committed at 3268ea4 through synthesis and the same
stages. The partition synthesizes to 66,675 cells, so its outline shrinks to
272.81 x 166.59 um, and it places 77,559 cells at an SLVT share of 4.8%. It
misses by 603 ps, on the same two paths across the SRAM row::

    ev_ecc_corr         slack -603.3  logic 531.5  buffer 80.3   wire 591.2  gates 17  distance 281.2  length 769.2
    u_buffer.read_data  slack -552.9  logic 46.4   buffer 1022.6 wire 89.6   buffers 64  distance 164.3  length 250.3

The bank select is strung through 64 buffers again, so how far repair gets
with that net depends on where placement leaves its loads. The top places
53,820 cells other than taps and misses by 20 ps on the allocator's request
registers.

Timing repairs in the RTL
-------------------------

We bisected the jump from run 3 to run 4 by placing the partition's RTL of
two commits with the flow of run 4. The RTL of the first synthesis (59e8bd1)
misses by 308 ps, with the bank select through 14 buffers. The RTL at
ab68d99 misses by 547 ps, with the select through 62 buffers and 1,016 ps of
them. So the change is 8594481, which ab68d99 wires into the partition. It
moved the compare of queue counts against the thresholds back into
``u_select``, in front of the round-robin pickers, and in run 6 that path
reached -314 ps::

    u_select.gen_channel[1].recent_vc  slack -314.5  logic 592.1  buffer 219.2  gates 15  from u_select.threshold

The two together start repair at about -1,000 ps, which the repair takes as
out of reach. It then stops early and sizes the rest for area, so the SLVT
share falls to under 5% and every path slows, which is how the CRC compare and
the queue table's link paths came to miss in run 4 as well.

Three fixes followed, each placed on its own.

=================================================  ==========  ==========
fix                                                WNS (ps)    TNS (ps)
=================================================  ==========  ==========
RTL at 3268ea4 (run 4)                             -603.3      -184,706
bank select one-hot, a copy per 64 bits (run 7)    -171.5      -473
class bit registered in the table (run 9)          -167.0      -8,377
syndrome parts registered per slice (run 10)       -48.9       -421
=================================================  ==========  ==========

The bank select copies end the buffer chain, and the repair reaches every
other path again (SLVT back at 23.6%). The worst path of run 7 is then an
SRAM output to a read data register 231 um away, because the register is
drawn toward the ECC logic at the east edge.

The queue table now registers each queue's class from its count, so
selection reads a flop. The class lags the count by one cycle, which delays a
change of priority by one cycle and changes nothing else. No ``u_select``
path fails after it. The miss of run 9 is the row crossing again, this time
on the ECC flags (-158 ps), and its TNS is that of the 320 ``xb_data`` bits.

The syndrome of each word is now computed from the bank mux output before the
read data register, as one 8-bit part per slice and word (words 1 and 3 span
two slices), and the parts are XORed in the decoder one cycle later. The
crossing cycle keeps only the decode and the correction. Run 8 tried this
alone, before the class bit, and ended at -382 ps on a read data bit whose
correction cell the legalizer had moved to the south-west corner of the
partition, 230 um from both its ends. It was not kept as a result, but it
shows how far detailed placement can throw a cell from the narrow channels
between the SRAMs. Run 10, with both changes, misses by 49 ps on three paths,
all at the SRAM row::

    syndrome_word[2].syndrome_slice[1]  slack -48.9  logic 251.6  wire 189.4  distance 212.0  from bank[0].u_slice1 rd_out
    syndrome_word[1].syndrome_slice[0]  slack -47.8  logic 222.6  wire 265.6  distance 92.5   from u_buffer.out_select
    xb_data                             slack -37.6  logic 173.8  wire 279.4  distance 242.3  from syndrome_word[0].syndrome_slice[0]

A syndrome register still lands up to 212 um east of its SRAM, so the mux and
check tree and the crossing share one cycle again. Holding the read data and
syndrome registers by their slices during global placement, as is done for
the boundary registers, is the next step, and needs no change of latency.
Run 10 was placed twice with the same result. The top on its views misses by
25 ps on the route SRAM enables from ``u_port3`` and the allocator's held
eligibility, as before.

The latency table is unchanged. The testbench reports a worst cell latency
of 17 cycles and a credit latency of 2 after each fix, and passes every run
after the last two. On the bank select copies it failed only the resets run,
exactly as on the RTL before them, and that run was fixed in the testbench
afterwards.

Supply drop, an estimate
------------------------

OpenROAD's static analysis of the placed partition, at 20% activity on every
net and fed along its M6 straps, gave a worst drop of 8.7 mV, at three clock
gates that still drive their whole gated nets before the tree. Elsewhere 99.9%
of the supply pins lie within 2.4 mV, and the register files reached 9.4 mV
with the SRAMs' strap pitch of 2.7 um. A register file draws about 8 mW from
its view there, twice an SRAM's on a tenth of the area, so its M5 straps went
to a pitch of 1.08 um, which brought it to 3.4 mV. The partition's share is
3.2 mV, and sign-off adds 2.0 and 3.0 mW to each register file and SRAM on
top of its own activity, so this is not settled.

The top, fed at the bump map's feed points, drew 75 mW of its own at the same
activity, with the partitions drawing nothing. The route SRAMs reached 10.8 mV
with M5 straps at 2.7 um and 7.1 mV at 1.08 um, and the worst pins are again
clock gates before the tree (10.2 mV). 99% of the pins lie within 3.9 mV,
against the top's share of 9.5 mV. The partitions' own current, about four
times the top's, still has to pass the M7 to M9 straps.

Not run or not checked
----------------------

The clock tree, routing, hold, the sign-off drop analysis and extraction were
not run. The top's timing rests on views of the placed partition with ideal clocks, and every
figure that involves an SRAM rests on its typical-only view, so these are
estimates. The power grids pass OpenROAD's connectivity check at both levels. The bump map (209 bumps on a 36 um
checkerboard, two M9 feed points under each pad) is written for the sign-off
configuration and has not been used by it yet.

Holding the read registers by slice
-----------------------------------

After run 10 the worst ends were the syndrome parts, which global placement
had pulled up to 212 um east of the slices that feed them, and ``xb_data`` at
the east edge. Run 11 held the bank select copies, the read data bits and the
syndrome parts of each slice in a 13 um band north of that slice during global
placement, as the boundary registers are held. The select copies then drove
their 64 mux bits from the band, and ``out_select[5]`` to the syndrome part of
word 1 in slice 0 missed by 182 ps. Run 12 held only the syndrome parts, and
the data then crossed the row in cycle 12 instead: ``xb_data`` missed by
206 ps. Neither was kept. Run 13 repeated run 10 on the committed flow and
gave the same figures, so the partition stays at -48.9 ps, 13 ps short of the
5% aim of -36 ps::

    register                                                  slack (ps)
    u_buffer.syndrome_word[2].syndrome_slice[1].part.syndrome  -48.9
    u_buffer.syndrome_word[1].syndrome_slice[0].part.syndrome  -47.8
    xb_data                                                    -37.6

The remaining misses are all on the two read cycles across the SRAM row. The
next step is to take them up with the clock tree, where a little useful skew
on the syndrome registers is cheaper than another register stage.

