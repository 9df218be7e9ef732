Wire RC and stage margins against extraction
============================================

Both levels were routed once with the platform's wire RC (snapshot snap1, RTL
at commit 0212082), and we used that run to see how far the estimates before
routing stand from OpenRCX. ``make correlation`` extracts each level's final
DEF with OpenRCX and the platform's extraction rules, fits per-layer R and C to
that extraction into ``flow/tech/rc_fitted_voq_port.tcl`` and
``flow/tech/rc_fitted_voq_quad.tcl``, and compares the setup slack of every
stage with the extracted slack at SS. All figures below are from that run.

Wire R and C
------------

Each routed net gives its length on every layer and its via count per cut
layer (from the DEF), and its total R and C (from the SPEF). R is fitted over
lengths and via counts, C over lengths alone, because the estimate has no
capacitance per via. Every coefficient is kept positive and each net is
weighted by one over the square root of its length, since the coupling part
of C spreads more on long nets. Nets under 1 um are left out, being mostly pin
access. Clock nets are fitted apart into the ``set_wire_rc -clock`` value, as
are all signal nets into ``set_wire_rc -signal``. Layers above the routing
range (M8 and M9 at the top) keep the platform's values.

The values in Ohm/um and fF/um, with the platform's error against the fitted
value:

========  ===========  ==========  ========  =========  ==========  ========  =========
level     layer        R platform  R fitted  R error %  C platform  C fitted  C error %
========  ===========  ==========  ========  =========  ==========  ========  =========
voq_port  M2           46.23       29.72     +55.5      0.1845      0.1740    +6.1
voq_port  M3           36.33       31.28     +16.1      0.1540      0.1493    +3.1
voq_port  M4           20.31       18.03     +12.7      0.1894      0.1784    +6.2
voq_port  M5           19.30       18.99     +1.7       0.1716      0.1563    +9.8
voq_port  M6           11.86       11.88     -0.1       0.1761      0.1887    -6.6
voq_port  signal wire  32.32       21.69     +49.0      0.1733      0.1698    +2.1
voq_port  clock wire   51.40       25.33     +102.9     0.1445      0.1374    +5.2
voq_quad  M2           46.23       29.72     +55.5      0.1845      0.1593    +15.8
voq_quad  M3           36.33       31.29     +16.1      0.1540      0.1638    -6.0
voq_quad  M4           20.31       18.04     +12.6      0.1894      0.1392    +36.1
voq_quad  M5           19.30       18.99     +1.6       0.1716      0.1994    -13.9
voq_quad  M6           11.86       11.88     -0.1       0.1761      0.1487    +18.4
voq_quad  M7           12.53       12.50     +0.2       0.1470      0.2184    -32.7
voq_quad  signal wire  32.32       20.79     +55.4      0.1733      0.1795    -3.5
voq_quad  clock wire   51.40       21.86     +135.1     0.1445      0.1415    +2.2
========  ===========  ==========  ========  =========  ==========  ========  =========

A fitted value is only as good as the nets it has to serve, so each layer is
also judged on the signal nets that run at least half their length on it. For
those nets the table gives the extracted total and the error of the estimate
made with each set of values, vias included:

========  ===========  =====  ==================  ============  ==========  ================  ============  ==========
level     nets on      nets   R extracted (kOhm)  R platform %  R fitted %  C extracted (pF)  C platform %  C fitted %
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========
voq_port  M2           10674  1379                +149.8        +0.1        7.4               +7.0          +1.4
voq_port  M3           21657  4267                +107.8        +0.0        21.2              +4.1          +0.2
voq_port  M4           5951   2344                +73.2         +0.0        19.6              +5.4          -0.3
voq_port  M5           2950   2138                +35.3         +0.0        18.7              +4.7          -1.1
voq_port  M6           2698   2781                +28.0         +0.0        35.2              -3.0          +0.2
voq_port  signal nets  49147  16220               +79.0         -0.0        126.9             +2.6          +0.0
voq_port  clock nets   311    409                 +145.4        -0.4        2.2               +26.1         +21.1
voq_quad  M2           8908   2002                +98.9         +0.0        10.4              +14.2         +1.4
voq_quad  M3           14348  11898               +48.9         +0.0        65.2              -2.2          -0.0
voq_quad  M4           6237   2471                +46.2         +0.0        17.3              +31.2         +3.4
voq_quad  M5           4076   5978                +27.0         +0.0        59.7              -10.3         +2.5
voq_quad  M6           2323   1170                +29.9         +0.0        12.3              +20.4         +9.8
voq_quad  M7           3981   4545                +26.4         -0.0        65.5              -23.5         +1.4
voq_quad  signal nets  45639  35965               +43.1         +0.0        310.5             -7.9          +0.0
voq_quad  clock nets   381    375                 +120.2        -0.3        2.4               +19.5         +21.0
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========

With the fitted values every layer from M2 up agrees with extraction within
10% at both levels. The closest is the top's M6 at +9.8%. With the platform's
values C misses by up to 31% and R by up to 150%.

Most of the R error is in the vias. The platform charges 17.2 Ohm for each of
V1 to V3 and 11.8 Ohm for V4 and V5, but the technology LEF gives its cut
layers no resistance, so OpenRCX puts none on a via and the fit finds about
1 Ohm each, probably the short wire pieces of the via landings that the
lengths leave out. The sign-off extraction does set the platform's via
values on the cut layers before it extracts, so this fit was optimistic on
every via (see the third measurement below). The wire itself is also 56% lower on M2 and 16% lower on M3
than the platform says.

At the top, C per length depends on how long a net is as much as on its
layer. Nets of 100 um and more that run mostly on M5 or M7 see 0.20 to 0.21
fF/um, where those of 5 to 20 um on the same layers see 0.14 to 0.16. The
weighting by length keeps the short nets in the fit. Unweighted, the long nets
set every value and the top's M6 nets came out 14% high.

The per-layer values put 21% too much C on the clock nets at both levels,
because the tree is routed with double spacing (``CTS_NDR_0`` in the DEF). The
separate ``set_wire_rc -clock`` value holds the clock nets' own mean, but an
estimate that prices clock wires by their layers, as global routing does, will
still make the clock wires 21% heavy.

The flow still reads the platform's values. It takes the fitted ones once
``stage_settings`` in ``flow/setup.tcl`` sources
``flow/tech/rc_fitted_$::level.tcl`` in place of ``rc.tcl`` under
``FLOW_TECH``.

Slack at each stage
-------------------

Each stage's database was timed again at SS with the functional constraints,
as the stage saw it: placement on ideal clocks and placement estimates, the
clock tree on propagated clocks and placement estimates, global route on its
routing estimates. The reference is the routed database with the OpenRCX
SPEF. The 500 worst endpoints by extracted slack were taken at each level, and
every one of them exists at every stage. The difference is the stage's slack
less the extracted slack, so a positive difference means the stage was
optimistic.

A stage's setup margin is taken from its own slack, so the margin must bring
the median difference within 35 ps and leave the stage's WNS no higher than
the extracted WNS. We take the least margin that does both, and none below
zero while zero still fits. The last column counts the endpoints of the 500
still optimistic after the margin.

========  ============  =========  ============  ===========  ========  ======  ============  =========  ================
level     stage         stage WNS  sign-off WNS  median diff  WNS diff  margin  median after  WNS after  optimistic after
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================
voq_port  placement     -273.8     -24.3         +120.2       -249.5    86      +34.2         -335.5     273
voq_port  clock tree    -1.8       -24.3         +22.4        +22.6     23      -0.6          -0.4       227
voq_port  global route  -71.1      -24.3         -11.4        -46.8     0       -11.4         -46.8      2
voq_quad  placement     -61.1      -77.3         +33.5        +16.2     17      +16.5         -0.8       404
voq_quad  clock tree    -60.3      -77.3         -7.0         +17.1     18      -25.0         -0.9       52
voq_quad  global route  -69.0      -77.3         -18.3        +8.3      9       -27.3         -0.7       12
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================

Where the two levels' ranges meet, one margin serves both:

============  ============  ===========  ======
stage         least margin  most margin  margin
============  ============  ===========  ======
placement     85.2          68.5         none
clock tree    22.6          28.0         23
global route  8.3           16.7         9
============  ============  ===========  ======

We therefore propose a setup margin of 23 ps at the clock tree and 9 ps at
global route for both levels, against 10 and 5 ps today. Placement repairs
with no margin today and needs one per level, 86 ps in the partition and 17 ps
at the top. The partition's placement is 120 ps optimistic at the median
because its clock is still ideal, and most of that goes once the tree exists.

The drift measured here is that of the whole flow, repair included. The
placement WNS of -273.8 ps in the partition, for example, belongs to endpoints
that the clock tree stage then repaired. The margins were measured with the
platform's RC, so they must be measured again once the flow runs on the fitted
values.

Second measurement, on the fitted flow
--------------------------------------

``make correlation`` was run again on the layout of commit 8527e01 (routing
record R8 with the top's hand-placed spine), whose stages all used the fitted
values above and the margins of 23 ps at the clock tree and 9 ps at global
route. The fit made on this layout:

========  ===========  ==========  ========  =========  ==========  ========  =========
level     layer        R platform  R fitted  R error %  C platform  C fitted  C error %
========  ===========  ==========  ========  =========  ==========  ========  =========
voq_port  M2           46.23       29.72     +55.6      0.1845      0.1688    +9.3
voq_port  M3           36.33       31.28     +16.1      0.1540      0.1474    +4.4
voq_port  M4           20.31       18.02     +12.7      0.1894      0.1756    +7.9
voq_port  M5           19.30       18.99     +1.6       0.1716      0.1510    +13.6
voq_port  M6           11.86       11.88     -0.2       0.1761      0.1837    -4.1
voq_port  signal wire  32.32       21.57     +49.8      0.1733      0.1660    +4.4
voq_port  clock wire   51.40       24.21     +112.3     0.1445      0.1384    +4.5
voq_quad  M2           46.23       29.72     +55.5      0.1845      0.1510    +22.2
voq_quad  M3           36.33       31.29     +16.1      0.1540      0.1537    +0.1
voq_quad  M4           20.31       18.03     +12.6      0.1894      0.1303    +45.4
voq_quad  M5           19.30       18.99     +1.6       0.1716      0.2042    -16.0
voq_quad  M6           11.86       11.88     -0.1       0.1761      0.1554    +13.4
voq_quad  M7           12.53       12.51     +0.2       0.1470      0.2226    -34.0
voq_quad  signal wire  32.32       20.55     +57.3      0.1733      0.1791    -3.2
voq_quad  clock wire   51.40       21.66     +137.3     0.1445      0.1390    +4.0
========  ===========  ==========  ========  =========  ==========  ========  =========

The committed values differ from this fit by at most 6.8% (C of M4 at the
top) and mostly by under 4%, and R by under 0.1%. On the nets that run at
least half their length on a layer, the new fit's estimate lies within 3% of
extraction on every layer from M2 up, except the top's M6, whose capacitance
is 10.3% high on 1,624 nets, and the clock nets, whose capacitance is 18 to
21% high:

========  ===========  =====  ==================  ============  ==========  ================  ============  ==========
level     nets on      nets   R extracted (kOhm)  R platform %  R fitted %  C extracted (pF)  C platform %  C fitted %
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========
voq_port  M2           10718  1108                +164.2        +0.1        5.6               +10.9         +2.6
voq_port  M3           21137  3764                +115.9        +0.0        18.2              +6.5          +0.7
voq_port  M4           6588   2281                +75.0         +0.0        18.7              +7.4          -0.0
voq_port  M5           2459   2062                +31.5         +0.0        17.2              +8.3          -1.2
voq_port  M6           2456   2718                +28.4         +0.0        33.1              -0.1          +0.4
voq_port  signal nets  49361  15826               +80.5         +0.0        121.8             +5.0          +0.0
voq_port  clock nets   295    377                 +166.3        -0.3        2.2               +26.1         +17.9
voq_quad  M2           9650   1893                +105.8        +0.0        9.3               +19.7         +0.4
voq_quad  M3           14726  10948               +47.5         +0.0        55.8              +4.9          +0.7
voq_quad  M4           7696   2884                +46.2         +0.0        19.7              +34.9         -0.2
voq_quad  M5           3953   6682                +27.2         +0.0        67.9              -11.9         +1.7
voq_quad  M6           1624   864                 +30.1         +0.0        9.3               +16.0         +10.3
voq_quad  M7           3178   4749                +24.1         -0.0        70.6              -25.0         +2.0
voq_quad  signal nets  45781  34777               +42.5         -0.0        303.1             -7.5          +0.0
voq_quad  clock nets   395    368                 +127.2        -0.3        2.4               +21.7         +21.0
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========

Slack at each stage against extracted slack at SS, on the 500 worst
endpoints of each level:

========  ============  =========  ============  ===========  ========  ======  ============  =========  ================
level     stage         stage WNS  sign-off WNS  median diff  WNS diff  margin  median after  WNS after  optimistic after
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================
voq_port  placement     22.9       9.9           +106.4       +13.1     72      +34.4         -58.9      400
voq_port  clock tree    12.2       9.9           +18.0        +2.3      3       +15.0         -0.7       395
voq_port  global route  0.8        9.9           -6.6         -9.1      0       -6.6          -9.1       133
voq_quad  placement     23.4       -0.7          +76.3        +24.1     42      +34.3         -17.9      500
voq_quad  clock tree    -61.3      -0.7          +13.0        -60.5     0       +13.0         -60.5      451
voq_quad  global route  -72.6      -0.7          -27.9        -71.8     0       -27.9         -71.8      5
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================

============  ============  ===========  ======
stage         least margin  most margin  margin
============  ============  ===========  ======
placement     71.4          111.3        72
clock tree    2.3           48.0         3
global route  -9.1          7.1          0
============  ============  ===========  ======

The flow's margins do not yet follow this measurement. The clock tree's
23 ps lies inside the range that both levels allow (2.3 to 48.0 ps).
Placement repairs with no margin, and its median stays 106 ps optimistic in
the partition and 76 ps at the top, because the clocks are still ideal there.
At global route the top's median is already 27.9 ps pessimistic, so the 9 ps
margin takes it to 36.8 ps, just past the 35 ps that the stage margins are
held to. The proposed margins are 72 ps at placement, 3 ps at the clock tree
and 0 at global route, which would meet both conditions at both levels. They
have not been applied, because they change every layout from placement on,
and this layout is the one the sign-off runs were made on.

Third measurement, with via resistance
--------------------------------------

The first whole sign-off run of the top read its crossbar path from the
source register of port 3 to channel 0 at -21.9 ps, where the flow read the
same layout at +35.8 ps. The clock paths agreed within 2 ps, and the data path
lost 54 ps in sign-off, most of it on the 140 um net into the channel's
multiplexer. Both extractions gave that net 40 to 42 fF, but sign-off gave it
4.73 kOhm against the flow's 2.89 kOhm. Sign-off sets the platform's via
resistances (17.2 Ohm a cut on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
6.3 on V8) on the cut layers before it extracts, and the flow did not. The
generated technology file now carries these values as ``cut_resistance``,
every stage sets them on the cut layers (``apply_cut_resistance`` in
``flow/setup.tcl``), and ``make correlation`` passes them to its own
extraction. With them the flow read the top at +9.1 ps and sign-off at
+12.9 ps (``--only slack`` on the layout of commit 29f9922).

``make correlation`` was then run on that layout, whose stages still used the
fit of the second measurement. The via values now come out at the platform's
(17.5 to 17.7 Ohm for V1 to V3, 12.2 to 12.3 for V4 and V5, 8.6 for V6), and the
clock wire's R doubles, since its nets are short and rich in vias:

========  ===========  ==========  ========  =========  ==========  ========  =========
level     layer        R platform  R fitted  R error %  C platform  C fitted  C error %
========  ===========  ==========  ========  =========  ==========  ========  =========
voq_port  M2           46.23       29.72     +55.6      0.1845      0.1699    +8.6
voq_port  M3           36.33       31.28     +16.1      0.1540      0.1502    +2.5
voq_port  M4           20.31       18.02     +12.7      0.1894      0.1791    +5.8
voq_port  M5           19.30       18.99     +1.6       0.1716      0.1508    +13.8
voq_port  M6           11.86       11.88     -0.2       0.1761      0.1832    -3.8
voq_port  signal wire  32.32       35.77     -9.7       0.1733      0.1673    +3.6
voq_port  clock wire   51.40       58.44     -12.0      0.1445      0.1384    +4.5
voq_quad  M2           46.23       29.72     +55.5      0.1845      0.1470    +25.6
voq_quad  M3           36.33       31.29     +16.1      0.1540      0.1586    -2.9
voq_quad  M4           20.31       18.03     +12.6      0.1894      0.1282    +47.7
voq_quad  M5           19.30       18.99     +1.6       0.1716      0.1993    -13.9
voq_quad  M6           11.86       11.88     -0.1       0.1761      0.1510    +16.6
voq_quad  M7           12.53       12.51     +0.2       0.1470      0.2349    -37.4
voq_quad  signal wire  32.32       27.05     +19.5      0.1733      0.1798    -3.6
voq_quad  clock wire   51.40       45.39     +13.2      0.1445      0.1398    +3.4
========  ===========  ==========  ========  =========  ==========  ========  =========

========  ===========  =====  ==================  ============  ==========  ================  ============  ==========
level     nets on      nets   R extracted (kOhm)  R platform %  R fitted %  C extracted (pF)  C platform %  C fitted %
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========
voq_port  M2           10882  2634                +16.5         +0.0        6.0               +9.1          +1.9
voq_port  M3           21128  7349                +9.3          +0.0        18.3              +5.0          +0.9
voq_port  M4           6790   3895                +9.3          +0.0        20.6              +5.5          -0.1
voq_port  M5           2408   2612                +3.8          +0.0        17.3              +8.5          -0.8
voq_port  M6           2292   3198                +2.4          +0.0        31.8              -0.2          +0.3
voq_port  signal nets  49394  26365               +8.4          +0.0        123.3             +4.3          -0.0
voq_port  clock nets   295    936                 +8.4          -0.2        2.2               +25.3         +18.5
voq_quad  M2           11014  3527                +29.2         +0.0        11.3              +22.9         +0.8
voq_quad  M3           14438  14712               +13.6         +0.0        60.0              +2.5          +0.5
voq_quad  M4           6674   3305                +11.4         +0.0        16.6              +38.4         +1.7
voq_quad  M5           4522   8980                +3.2          +0.0        73.9              -11.5         +0.7
voq_quad  M6           1768   1085                +2.6          +0.0        8.9               +18.8         +10.2
voq_quad  M7           2909   5373                +0.6          +0.0        67.7              -27.7         +1.5
voq_quad  signal nets  46156  45575               +9.5          -0.0        302.9             -7.7          -0.0
voq_quad  clock nets   380    790                 +8.2          -0.2        2.4               +21.3         +19.2
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========

========  ============  =========  ============  ===========  ========  ======  ============  =========  ================
level     stage         stage WNS  sign-off WNS  median diff  WNS diff  margin  median after  WNS after  optimistic after
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================
voq_port  placement     22.9       10.1          +104.8       +12.9     70      +34.8         -57.1      377
voq_port  clock tree    3.9        10.1          +14.6        -6.2      0       +14.6         -6.2       409
voq_port  global route  -11.6      10.1          -6.5         -21.7     0       -6.5          -21.7      128
voq_quad  placement     25.6       8.4           +59.7        +17.1     25      +34.7         -7.9       478
voq_quad  clock tree    -14.2      8.4           -5.0         -22.6     0       -5.0          -22.6      141
voq_quad  global route  -27.7      8.4           -6.3         -36.2     0       -6.3          -36.2      37
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================

============  ============  ===========  ======
stage         least margin  most margin  margin
============  ============  ===========  ======
placement     69.8          94.7         70
clock tree    -6.2          30.1         0
global route  -21.7         28.5         0
============  ============  ===========  ======

The new fit was tried on two layouts, both with the partition's M5 straps at
2.7 um. The partition ended at -15.9 and -10.7 ps after routing, where the
same grid with the old fit ended at +1.0 ps, and the top at -9.8 ps against
+0.7 ps. With the heavier clock wires and vias the stages before routing
buffered and balanced differently (a clock tree stage read -313 ps on a path
that slew repair had strung with delay cells), and the stage margins had been
set with the old fit. So the flow keeps the fit of the second measurement in
``flow/tech/``, and the new one stays in the output of ``make correlation``.
Its top M6 capacitance is 10.2% high on 1,768 nets. The margins it proposes
(70 ps at placement, none at the clock tree or global route) were not
applied.

Fourth measurement, with via resistance in the flow
---------------------------------------------------

Why the third fit made the layouts worse
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R14 and R15 differ in little but the fit, so we compared their partitions
stage by stage. The third fit took the value per length for placement as the
mean over all signal nets, 35.8 Ohm/um against 21.7 before. That mean is set
by the vias of the many short nets: on R16 a net of 1 to 5 um carries
81 Ohm/um with its vias and one of 100 to 200 um only 20.5 Ohm/um. Placement
and the clock tree stage, which estimate wires by length alone, therefore saw
the long nets with 70% too much resistance. R14's placement repair found 496
failing endpoints where R15's found 287, and resized 63,386 cells. Its clock
tree stage then found 31 slew violations that R15's did not and strung a
crossbar output (``u_buffer.read_data[103]`` to ``xb_data[103]``) with slew
buffers, HB1 cells driving 15 fF each, which it read at -313 ps. Global route
and the routed repair were left with more to do, and the partition ended at
-10.7 ps on an ECC syndrome path from an SRAM.

Changes to the fit
~~~~~~~~~~~~~~~~~~

The per-length values are now fitted through the origin over the nets'
lengths, so that the long nets set them (24.0 Ohm/um in the partition and
24.3 at the top on R16). Each layer's capacitance is held to the extracted
total of the nets that run mostly on it, the nets it is judged on, which
took the top's M6 from +8.6% to 0 on R16. Via resistance is fitted per cut
layer as before and now comes out at the platform's values (17.5 to
17.8 Ohm for V1 to V3, 12.2 for V4 and V5, 8.6 for V6). ``make correlation``
also judges the values that the measured layout's stages read (columns "R
flow" and "C flow") and the margins that they applied (columns "flow
margin" on), where the earlier tables judged only the fit made afterwards.

On R16, whose stages read the second measurement's fit, the flow's values
read layer R 17 to 57% low (vias at 1 Ohm), with C within 9.5%.

Layouts
~~~~~~~

Each layout started from R16's scanned partition and went to GDS at both
levels. The partition's placement was the same from b14e939 on, except in
bee0166.

========  ======================================  =========  =========  ==========  ==========  =========
commit    change                                  port WNS   port hold  top WNS     top hold    top cells
========  ======================================  =========  =========  ==========  ==========  =========
254d377   R16, second measurement's fit           +12.1      +11.6      +2.4        +7.1        70,773
b14e939   new fit                                 +18.7      +12.8      +11.1       +7.6        73,034
bee0166   hold repair at placement (dropped)      +11.1      +11.8      +16.0       +8.8        not read
7918180   trim on every path, tree margin 15 ps   +12.9      +12.5      +10.6       +2.4        72,250
f3d64f8   trim in two runs                        +15.1      +12.5      +13.6       +6.3        71,504
4c066a6   scan_en tree repaired at global route   +11.9      +6.7       +4.4        +7.8        71,431
========  ======================================  =========  =========  ==========  ==========  =========

Slack is the flow's own after the finish stage, setup at SS and hold at FF
(ps). Every layout routed with no router violation.

The new fit closed both levels at once, but the top came out 1,034 cells
over its ceiling of 72,000. Its global route put 2,949 hold buffers in,
against 1,014 on R16. Global route alone, run again on the same clock tree
database, shows where they came from:

==================  ================  ================
tree database of    second fit        new fit
==================  ================  ================
R16                 1,014             1,541
b14e939             2,526             2,949
==================  ================  ================

The new fit itself adds 420 to 530 hold buffers at global route, and the
rest came with the layout that it placed. About 800 of the 2,932 in the routed top
sat on the channel outputs (``tx*_data``), whose register is clocked about
50 ps before the reference register of the output budgets at FF. After
routing those outputs kept at least 31 ps of hold at FF, with medians of 45
to 53 ps per channel. The hold buffer trim now takes a surplus buffer
off any path that keeps the hold margin and its reserve without it, and runs
twice, so that a chain can lose two. In f3d64f8 it took 520 buffers off the
partition and 1,326 off the top, which ended 496 cells under the ceiling.

Placement with hold repair on ideal clocks (bee0166) put 361 hold buffers
into the partition at placement, against 1,320 that its clock tree stage
still added. The partition's placement then read 93.0 ps optimistic at the
median, against 104.5 ps without it, because most of the later hold need
comes from the tree's skew and derates against the mean arrival, which ideal
clocks do not have. It was dropped.

Wire R and C on f3d64f8
~~~~~~~~~~~~~~~~~~~~~~~

The flow's values ("R flow" and "C flow") agree with extraction within 0.0%
in R and 4.8% in C on every layer from M2 up at both levels. The worst are
the top's M2 (-4.8%) and M5 (+4.7%) and the partition's M6 (+2.5%).

========  ===========  =====  ==================  ============  ==========  ================  ============  ==========  ========  ========
level     nets on      nets   R extracted (kOhm)  R platform %  R fitted %  C extracted (pF)  C platform %  C fitted %  R flow %  C flow %
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========  ========  ========
voq_port  M2           10766  2685                +16.9         +0.0        6.2               +9.7          -0.0        +0.0      +2.1
voq_port  M3           20662  7455                +9.4          +0.0        18.8              +4.9          -0.0        -0.0      +1.4
voq_port  M4           6358   3542                +9.6          +0.0        18.3              +7.5          -0.0        +0.0      +1.8
voq_port  M5           2660   2787                +3.6          +0.0        18.4              +7.8          -0.0        +0.0      +0.3
voq_port  M6           2499   3423                +2.4          +0.0        32.8              +1.1          -0.0        +0.0      +2.5
voq_port  signal nets  49202  26825               +8.5          +0.0        124.3             +4.6          -0.6        -0.0      +1.0
voq_port  clock nets   491    957                 +10.1         -0.2        2.3               +22.6         +14.6       -0.2      +16.4
voq_quad  M2           10044  3149                +26.6         +0.0        10.1              +14.0         -0.0        +0.0      -4.8
voq_quad  M3           15282  16343               +13.7         +0.0        68.9              -0.6          +0.0        +0.0      -4.2
voq_quad  M4           8149   3976                +11.1         +0.0        20.4              +34.0         -0.0        +0.0      -4.0
voq_quad  M5           4313   8378                +3.4          +0.0        66.3              -7.6          +0.0        +0.0      +4.7
voq_quad  M6           1804   1170                +2.0          +0.0        9.6               +19.1         +0.0        -0.0      +1.2
voq_quad  M7           3074   5602                +0.6          -0.0        68.2              -25.5         +0.0        +0.0      +4.5
voq_quad  signal nets  47746  47155               +9.4          -0.0        305.8             -6.4          -1.4        -0.0      -0.3
voq_quad  clock nets   453    771                 +7.7          -0.2        2.4               +19.8         +17.2       -0.2      +16.4
========  ===========  =====  ==================  ============  ==========  ================  ============  ==========  ========  ========

The clock nets still read 16.4% high in C at both levels when priced by
their layers, as global route prices them, because the tree is routed with
double spacing. Their resistance is right. Global route reads hold at FF
within 0.1 ps of extraction at the median over all endpoints of the top
(b14e939), so we did not give the clock nets an estimate of their own. The
clock tree stage still estimates the tree at M5's values (19.0 Ohm/um, no
vias), against 43 Ohm/um in the partition and 34 at the top with vias.

Slack at each stage on f3d64f8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

========  ============  =========  ============  ===========  ========  ======  ============  =========  ================  ===========  =================  ==============
level     stage         stage WNS  sign-off WNS  median diff  WNS diff  margin  median after  WNS after  optimistic after  flow margin  median after flow  WNS after flow
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================  ===========  =================  ==============
voq_port  placement     22.5       13.9          +68.3        +8.6      34      +34.3         -25.4      281               0            +68.3              +8.6
voq_port  clock tree    17.1       13.9          +9.7         +3.2      4       +5.7          -0.8       289               15           -5.3               -11.8
voq_port  global route  7.1        13.9          -10.1        -6.9      0       -10.1         -6.9       64                9            -19.1              -15.9
voq_quad  placement     13.4       15.8          +38.7        -2.4      4       +34.7         -6.4       468               0            +38.7              -2.4
voq_quad  clock tree    -71.0      15.8          +9.1         -86.8     0       +9.1          -86.8      327               15           -5.9               -101.8
voq_quad  global route  -48.6      15.8          -24.4        -64.4     0       -24.4         -64.4      50                9            -33.4              -73.4
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================  ===========  =================  ==============

With the flow's margins (none at placement, 15 ps at the clock tree, 9 ps at
global route) the clock tree and global route meet both conditions at both
levels. The top's global route median stands 33.4 ps under sign-off, close
to the 35 ps bound. Placement does not meet them: it reads 68.3 ps
optimistic at the median in the partition and 38.7 ps at the top, and the
partition's placed WNS is 8.6 ps above sign-off's.

In the partition the optimism lies on the port inputs whose hold buffers
come at the clock tree stage, ``credit_ok`` into ``u_select.credit`` (185
endpoints, median +104 ps) and the configuration inputs (+107 to +110 ps),
while its internal paths agree within 20 ps. The trim took the receive
inputs out of the 500 worst, where they stood at +261 ps before. At the top
it lies on the paths to and from the partitions' pins (receive inputs +51 ps,
channel outputs +50 ps), whose clock latency ideal clocks do not know. A
placement margin of 34 ps would meet the figures but would make placement
repair internal paths that already agree, so none was applied.

Sign-off
~~~~~~~~

``signoff run ... --only slack,electrical`` on the layout of f3d64f8 passed
``slack`` at both levels and failed ``electrical``:

========  ===========  ==========  ==================================================
level     setup (ps)   hold (ps)   electrical
========  ===========  ==========  ==================================================
voq_port  +14.1        +7.1        23 pins over the 0.32 ns slew limit, at most 0.370
voq_quad  +14.6        +5.8        8 pins over the 0.32 ns slew limit, at most 0.373
========  ===========  ==========  ==================================================

Every pin over the limit is on the scan_en tree (``load_slew21972/A`` in
the partition, ``scan_en_tree_2_534/A`` at the top), in both modes.
scan_en is a constant in both modes, so the flow's repair and its own
electrical report never saw that tree's slew. R16's trees happened to stay
under the limit. Global route now repairs the tree once more with the
constant lifted (4c066a6).

Final layout, 4c066a6
~~~~~~~~~~~~~~~~~~~~~

The repair with scan_en's constant lifted found 7 slew violations in the
partition and 1 at the top, and added 4 and 2 buffers. Every stage from
global route on ran again. The flow's values agree with
extraction within 0.0% in R and 7.1% in C on every layer from M2 up (the
top's M5, +7.1%; the partition's worst is M2, +2.1%), and the clock nets
read 16.9% and 16.6% high in C. ``make check-targets`` passes: the top has
71,431 cells, SLVT is 18.8% in the partition and 17.2% at the top. Slack at
each stage:

========  ============  =========  ============  ===========  ========  ======  ============  =========  ================  ===========  =================  ==============
level     stage         stage WNS  sign-off WNS  median diff  WNS diff  margin  median after  WNS after  optimistic after  flow margin  median after flow  WNS after flow
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================  ===========  =================  ==============
voq_port  placement     22.5       10.8          +82.8        +11.8     48      +34.8         -36.2      293               0            +82.8              +11.8
voq_port  clock tree    17.1       10.8          +10.3        +6.4      7       +3.3          -0.6       287               15           -4.7               -8.6
voq_port  global route  -25.5      10.8          -11.8        -36.3     0       -11.8         -36.3      40                9            -20.8              -45.3
voq_quad  placement     9.0        5.0           +45.7        +4.0      11      +34.7         -7.0       429               0            +45.7              +4.0
voq_quad  clock tree    -81.2      5.0           -8.7         -86.2     0       -8.7          -86.2      125               15           -23.7              -101.2
voq_quad  global route  -64.6      5.0           -18.3        -69.6     0       -18.3         -69.6      21                9            -27.3              -78.6
========  ============  =========  ============  ===========  ========  ======  ============  =========  ================  ===========  =================  ==============

The clock tree and global route again meet both conditions at both levels
with the flow's margins, and placement again does not (+82.8 ps in the
partition, +45.7 ps at the top, and both placed WNS above sign-off's).

``signoff run ... --only slack,electrical`` passed both checks at both
levels (SIGNOFF PARTIAL, as ``--only`` leaves the rest out):

========  ===========  ==========  ==========
level     setup (ps)   hold (ps)   electrical
========  ===========  ==========  ==========
voq_port  +10.8        +5.3        pass
voq_quad  +11.6        +7.0        pass
========  ===========  ==========  ==========

Against R16 (+7.9 and +5.0 ps of setup, +11.3 and +5.6 ps of hold) the
setup of both levels is better, and the partition's hold is 6 ps lower,
since the trim now takes surplus buffers off every path.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

Only the SS corner and setup were correlated by ``make correlation``. The
whole sign-off, flat timing, equivalence and the gate-level runs were not
run on f3d64f8 or 4c066a6. The margin ranges come from one layout per
commit, and the tree stage's WNS at the top moved from +2.5 to -81.2 ps
between 7918180 and 4c066a6 with the same margins.

Fifth measurement, with a hold allowance at placement
-----------------------------------------------------

What placement leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~

On R17 the partition's placement was 82.8 ps optimistic at the median, and
the drift sat almost wholly on registers fed from input ports. We timed R17's
placed partition with both corners loaded and took, for every endpoint
reached from an input, its worst hold slack at FF on ideal clocks. Binned by
that hold slack, the drift from placement to sign-off is:

==================  =========  ============
hold at FF (ps)     endpoints  median drift
==================  =========  ============
-40 to -30          162        +249.0
-30 to -20          151        +239.8
0 to 10             73         +132.8
10 to 20            226        +102.0
20 to 30            34         +81.1
30 to 40            4          +61.8
60 to 70            6          +23.2
100 to 110          5          +3.5
==================  =========  ============

Endpoints not fed from an input drift +10.2 ps at the median (25,164 of
them). An input whose hold at FF on ideal clocks is short gets hold buffers at
the clock tree stage, and they cost its setup at SS. A straight-line fit over
the 660 input-fed endpoints under 46 ps gives 3.1 ps of setup at SS for each
ps of hold at FF under 47 ps, with a median residual of 6 ps. A first fit,
over the 528 endpoints with under 15 ps of hold on any path, gave 3.2 ps per
ps under 46 ps, and these are the values the flow uses. About 31 ps of the
46 can be accounted for from the tree: the hold margin of 8 ps, 10% of the
mean latency of 159 ps at FF between the late and early derates, and the
port registers' spread of 6.6 ps around the mean. We have not traced the rest.

Placement now charges each such register the setup that its later hold
buffers will cost, as extra setup uncertainty at its clock pin
(``flow/hold_allowance.tcl``), so hold checks are unchanged. A first version
moved the register's early clock latency instead, which also made its own
launches early for hold, and placement's repair then put 75 hold buffers
into the shift path behind ``u_rx.beat_data[210]``. On R17's placed
partition the allowance falls on 651 register clock pins and takes the
median drift from +82.8 to +6.4 ps.

At the top the drift has no such pattern. The partitions' receive pins
drift +50 ps (the clock of a partition's pin against the top's mean
arrival), the channel outputs +29 ps and the credit return inputs +90 to
+190 ps, and the top's internal registers with little hold on ideal clocks
drift only +2 ps. The top therefore takes a plain placement margin, 20 ps,
inside the 11 to 80 ps that R17 allows.

Layout R18
~~~~~~~~~~

The layout of commit 26c52a4 (routing record R18) has the allowance, the
top's margin, a hold trim that takes at most one buffer from each chain in a
run, and a second routed repair after the trim. ``make correlation`` on it
gave:

========  ============  =========  ============  ===========  ========  ===========  =================  ==============
level     stage         stage WNS  sign-off WNS  median diff  WNS diff  flow margin  median after flow  WNS after flow
========  ============  =========  ============  ===========  ========  ===========  =================  ==============
voq_port  placement     16.2       7.7           +19.3        +8.6      0            +19.3              +8.6
voq_port  clock tree    19.4       7.7           +15.3        +11.7     15           +0.3               -3.3
voq_port  global route  -21.8      7.7           -16.7        -29.4     9            -25.7              -38.5
voq_quad  placement     32.9       6.9           +41.5        +26.0     20           +21.5              +6.0
voq_quad  clock tree    -2.6       6.9           +63.9        -9.6      15           +48.9              -24.6
voq_quad  global route  -44.5      6.9           -12.0        -51.4     9            -21.0              -60.4
========  ============  =========  ============  ===========  ========  ===========  =================  ==============

Placement now meets the median at both levels, +19.3 ps in the partition
and +21.5 ps at the top, against +82.8 and +45.7 ps on R17. It misses the
WNS condition at both, by 8.6 ps (partition) and 6.0 ps (top).

The top's clock tree stage missed the median by 13.9 ps (+48.9 against 35).
More than half of its 500 worst endpoints are the crossbar's channel
registers (``u_xbar.g_channel[].beat``, 165) and the credit counters
(``u_eastcredit.credit_two`` and ``credit_ok``, 110), which drift +90 ps at
the median from the tree stage. The cause is the threshold voltage recovery
of the finish stage, which put 6,983 SLVT cells back to LVT and let paths
fall to the route stage's 10 ps margin. We timed the trimmed database, from
before the recovery, on the same extraction: the recovery took 69 ps from
the channel registers and 77 to 79 ps from the credit counters at the median,
and nothing from the other endpoints. Against that database the tree stage
reads -3.2 ps at the median after its margin. The recovery spent slack that
no stage before it can see.

The recovery now keeps 50 ps on every path of the top. Run again on R18's
trimmed top with that floor, it swapped 10,096 cells and gave 3,306 back, and
every stage of the top met both conditions against the new final database
(placement +23.1 ps at the median and -5.4 ps at WNS, the tree -20.7 and
-36.0 ps, global route -24.3 and -71.8 ps).

Layout R21
~~~~~~~~~~

R21 (commit ae0983d) is R18 with the recovery floor and with a buffer at the
pin of each input net over 50 um, put in ahead of the trim (routing record,
R18 to R21). It is the layout of the clean-clone sign-off run, and ``make
correlation`` on that run's build gave:

========  ============  =========  ============  ===========  ========  ===========  =================  ==============
level     stage         stage WNS  sign-off WNS  median diff  WNS diff  flow margin  median after flow  WNS after flow
========  ============  =========  ============  ===========  ========  ===========  =================  ==============
voq_port  placement     16.2       4.3           +19.3        +11.9     0            +19.3              +11.9
voq_port  clock tree    19.4       4.3           +15.4        +15.0     15           +0.4               +0.0
voq_port  global route  -21.8      4.3           -16.7        -26.1     9            -25.7              -35.1
voq_quad  placement     28.3       11.3          +31.6        +16.9     20           +11.6              -3.1
voq_quad  clock tree    -16.9      11.3          -6.0         -28.2     15           -21.0              -43.2
voq_quad  global route  -43.6      11.3          -12.3        -54.9     9            -21.3              -63.9
========  ============  =========  ============  ===========  ========  ===========  =================  ==============

Every stage of the top meets both conditions, and so do the partition's
clock tree (WNS exactly at sign-off's) and global route. The partition's
placement meets the median (+19.3 ps) and misses the WNS condition by
11.9 ps. Its placed WNS of 16.2 ps lies on ``u_select.credit[69]``, an input
register whose allowance the repair left 16 ps to spare, while extraction's
WNS of 4.3 ps lies on ``u_writer.inject_single_armed``, behind the
``cfg_inject_single`` input that now has a buffer at its pin. A placement
margin of 12 ps in the partition was tried on a test build at four layout
threads (corr16, not in the flow). The partition then met both conditions at
every stage (placement +7.5 ps at the median and -15.4 ps at WNS after its
margin, the clock tree -10.3 and -15.8 ps, global route -18.0 and -28.9 ps)
and closed at +12.5 ps of setup and +11.6 ps of hold. The top, built again on
that partition's views, closed at +21.0 and +8.1 ps and passed
``check-handoff`` within 1.35 ps, but its placement read +42.5 ps at the
median after its margin, over the 35 ps, with its tree at -5.6 ps and global
route at -24.8 ps. That build has had no sign-off run.

Wire R and C
~~~~~~~~~~~~

On R21 the flow's values agree with extraction within 0.0% in R and 3.5% in C
on every layer from M2 up at both levels. The worst are the top's M4 (-3.5%)
and the partition's M6 (+3.1%). The clock nets read 17.9% (partition) and
18.3% (top) high in C, from the tree's double spacing.

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

The hold fit uses one layout (R17). The top's placement margin was set on
R17 and R18, and the test build above shows that the top's placement median
moves by 30 ps with the partition's views. Only the SS corner and setup were
correlated.

What was checked and what was not
---------------------------------

The stage slacks were checked against the stages' own reports. Placement and
the clock tree agree exactly (-273.79 and -1.75 ps in the partition, -61.12
and -60.27 ps at the top). Global route comes out 2.0 ps worse in the
partition (-71.10 against -69.14 ps) and 1.0 ps worse at the top, which we
have not explained.

The extracted slack was computed by the router's timing engine. OpenROAD's
own timer on the same DEF and SPEF agrees at the median of the 500 worst
within 0.1 ps. Its WNS is -24.13 ps in the partition and -72.20 ps at the top,
against -24.31 and -77.35 ps, so the margins above are on the safe side.
OpenROAD's timer also warned that it could not place 1,000 coupling nodes or
more, because the scan enable tree's buffers have the same names as their
nets.

Only the SS corner and setup were correlated. Hold, the TT and FF corners and
the router's own extraction were not compared. The figures of the first
measurement above were checked against the stage reports as described; those
of the second were not checked again by hand.
