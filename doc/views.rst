Hand-off views
==============

The chip places the quad ``voq_quad`` sixteen times, and the quad places the
partition ``voq_port`` four times. ``make handoff`` writes the views of both
levels from the routed and extracted database of the flow into
``build/handoff/voq_port/`` and ``build/handoff/voq_quad/``. Each file is
named after its level:

========================================  =================================  ===============================
file                                      view                               corners
========================================  =================================  ===============================
``LEVEL.gds``                             layout                             none
``LEVEL.lef``                             abstract                           none
``LEVEL_SS.lib``                          timing view                        SS, 0.63 V, 100 C
``LEVEL_TT.lib``                          timing view                        TT, 0.70 V, 25 C
``LEVEL_FF.lib``                          timing view                        FF, 0.77 V, 0 C
``LEVEL.v``                               routed netlist                     none
``LEVEL.spef``                            parasitics                         every corner, see below
``LEVEL.def``                             routed layout                      none
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``   constraints, functional and shift  every corner
========================================  =================================  ===============================

``make check-handoff`` reads the views back and compares their timing with
the routed levels, as described at the end of this section.

Abstracts
---------

The signal pins lie where the routed level has them:

=============  ======================  ======================
level          edge                    layers
=============  ======================  ======================
``voq_port``   west, east              M4, M6
``voq_quad``   west, east              M4, M6
``voq_quad``   north                   M5, M7
=============  ======================  ======================

The partition's supply pins are its M6 straps, listed in pieces of 5.4 um so
that the top's drop analysis spreads their current. The quad's supply pins
are its M8 and M9 straps over the whole outline (2 um wide on a 6 um pitch),
which is where the chip's grid connects. Every routing layer up to the supply
top (M6 in the partition, M9 in the quad) is obstructed over the whole
outline, so nothing is routed over either level. The abstracts carry no
antenna data, since the kit states no antenna rules.

Timing views
------------

Each Liberty file is written in a session of its own, with only its corner
loaded, from the routed database with its SPEF and propagated clocks. The
clock tree of the level is therefore inside every arc. The views are written
from the functional constraints without their ``set_driving_cell`` line,
because the writer would otherwise count the driving cell of the clock port
into every arc.

The arcs are nominal. They hold neither the on-chip variation derates nor the
clock uncertainty of the level's constraints, so the chip must apply both to
the views as it does to its own cells (5% early and late, and 21 ps of setup
and 8 ps of hold uncertainty, at both levels). Read without the derates,
the quad's views gave up to 41 ps more port slack at SS than with them.

The views leave out the following:

* the shift mode. With ``scan_en`` low the ``scan_in`` pins have no arcs. The
  ``scan_out`` pins keep the clock-to-output arcs of the last flop of each
  chain, which the functional constraints cut, because the writer cannot
  leave out an exception that names a path's end. Shift timing across a
  level's edge is done on the netlist with the shift constraints;
* the maximum delays that ignore clock latency, on the resets of the quad
  and on the paths between ``clk_core`` and ``clk_reg``. The chip's
  constraints must bound these paths as the quad's constraints do;
* power and leakage.

The SRAM macros have a typical view only. The flow reads it at every corner
and gives the SRAMs' cell delays twice the derate of the standard cells (10%
against 5%). No port path of either level passes an SRAM at any corner, so
no arc of the views rests on the typical SRAM view. Figures of paths inside
the levels that pass an SRAM are estimates.

Parasitics
----------

The kit has one set of extraction rules, with a single model and no corners,
so each level has one SPEF and it serves SS, TT and FF alike. Extraction
counts the platform's via resistances, which the rules leave out.

The partitions inside the quad
------------------------------

The quad's timing views are written with each partition timed through the
partition's own timing view of the same corner, as the quad's layout stages
time it. An arc of the quad that ends in a partition ends at the partition's
setup or hold check, and one that starts in a partition starts with the
partition's clock-to-output arc. The quad's views therefore follow the
partition's views, and make writes them again whenever the partition's views
change.

The quad's abstract obstructs the partitions like the rest of its outline.
Its GDS holds the partitions' layout. Its netlist, DEF and SPEF hold each
partition as an instance of ``voq_port`` (``u_port0`` to ``u_port3``) and
contain none of their cells or wires. To time the quad flat, the partition's
netlist is linked under each instance and its SPEF is read once for each
copy (``read_spef -path u_port0`` and so on).

The constraints source the sign-off command's SDC procedures
(``at_mean_arrival``), which count port budgets from the mean clock arrival
at the level's registers. A session that reads them needs those procedures,
and must read the constraints after the parasitics.

Read-back check
---------------

``make check-handoff`` reads each abstract and the three timing views of each
level into a clean OpenROAD session. It fails on any error or warning, on an
outline that differs from the routed die, and on a pin of the abstract that
is missing in a timing view or the reverse. Both levels pass.

It then instantiates each level's views under a wrapper with the level's
ports, reads the functional constraints and compares the worst setup and hold
slack at every port with the routed level's, on its SPEF, at the same corner.
A port agrees when the two differ by 5 ps at most. Only paths launched and
captured by the same clock are compared. On both sides the port budgets are
counted from the clock edge, since the views hold no register whose arrival
they could count from, so the slacks in these reports are not the sign-off
slacks at the ports. They differ from them by the same clock arrival on both
sides.

=============  ======  ============  =========================  =========================
level          corner  port checks   worst setup difference     worst hold difference
=============  ======  ============  =========================  =========================
``voq_port``   SS      2166          -4.58 ps (``rx_vc[1]``)    +3.83 ps (``rx_vc[1]``)
``voq_port``   TT      2166          -4.37 ps                   +3.57 ps
``voq_port``   FF      2166          -2.97 ps                   -2.38 ps
``voq_quad``   SS      8058          -4.48 ps                   +4.29 ps
``voq_quad``   TT      8058          -4.36 ps                   +3.80 ps
``voq_quad``   FF      8058          -4.08 ps                   +3.58 ps
=============  ======  ============  =========================  =========================

A difference is the slack on the views less the routed slack. The largest
are on the quad's east credit inputs (``tx*_credit_*``) and on the
partition's ``rx_vc[1]``. The quad's 82 untimed ports are its scan pins,
``scan_en``, the resets, ``reg_wdata[31:9]``, which drive nothing, and
``reg_rdata[31:16]``, which are tied to 0 (its timing views say so in a
``same_signal`` attribute). The partition's one is ``scan_en``. A port's figure is marked as an estimate in
the reports when its worst path passes an SRAM, also inside a partition; no
port is marked.

Two bad inputs must fail the check, and do: the quad's SS Liberty cut short
in the middle of a group fails the read-back, and the same Liberty with every
delay to ``tx0_valid`` 50 ps longer fails the comparison at that port by
-53.3 ps in setup and +47.3 ps in hold.
