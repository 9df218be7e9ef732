# Slack margins by stage, in ps

# Setup
# Placement runs on ideal clocks and before hold repair. In the partition the
# port inputs whose hold at FF on ideal clocks is under 46 ps get hold buffers
# behind the tree, and each ps of hold they add at FF costs the input about
# 3.2 ps of setup at SS (correlation record, fourth measurement). Placement
# charges that cost to each such register as an earlier capture clock.
set hold_allowance(voq_port) {46 3.2}

# Placement's repair sizes the whole design for slack and area, so most paths
# end well over its margin, while sign-off's worst paths lose their slack at
# global route. With margins of 0 and 20 ps the placed WNS stood 24.7 ps
# (partition) and 26.0 ps (top) above sign-off's. At 30 ps the partition's
# repair still ended 8 ps over its margin and read 3.6 ps optimistic, so the
# partition takes 40 ps (correlation record, seventh measurement). The top's
# placement read 4.2 ps optimistic at 30 ps on the reservation netlist, and
# 9.3 ps pessimistic at 35 ps (tenth measurement).
set setup_margin(place,voq_port) 40
set setup_margin(place,voq_quad) 35

# Each stage repairs to its own margin, so that the slack left after the wires
# of the next stage are known stays positive. The values come from the slack of
# the 500 worst endpoints at each stage against extraction (correlation record).
# Global route reads pessimistic at both levels, the top's by 17 to 30 ps at
# the median, so with a margin of 9 ps the top fell outside 35 ps of sign-off
# (tenth measurement) and global route takes none.
set setup_margin(cts) 15
set setup_margin(groute) 0
# The sign-off timer read a port path of the partition 9 ps worse than the flow
# did after routing (first whole sign-off run), so the routed repair keeps 10 ps.
set setup_margin(route) 10

# Hold
# The partition keeps a few ps more than it needs, because hold inside it reads
# worse in flat timing across the levels than in its own views.
set hold_margin(voq_port) 8
set hold_margin(voq_quad) 4

# Hold buffer trim after routing
# Taking a hold buffer off costs a path more hold than the buffer's own delay,
# since its driver then sees the longer wire. A first trim that kept 2 ps over
# the margin by that estimate left rx_data[313] 5.8 ps under it, so the trim
# keeps this reserve, in ps, on top of the hold margin.
set hold_trim_reserve 10

# Threshold voltage recovery after routing
# Repair before routing moved many of the top's cells to SLVT on paths that
# routing then left with far more slack than they need, 40% of its cells
# against the 32% allowed. Every SLVT cell whose output keeps more setup slack
# than this, in ps, goes back to its LVT twin. The partition stays near 18%
# without it.
set vt_recovery_slack(voq_quad) 100
# Recovery that took paths down to the route stage's 10 ps margin spent 69 to
# 79 ps on half of the top's 500 worst endpoints, which left every earlier
# stage looking optimistic against sign-off (correlation record, fifth
# measurement). Paths keep at least this much, in ps.
set vt_recovery_floor(voq_quad) 50
