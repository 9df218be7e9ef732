# Slack margins by stage, in ps

# Setup
# Each stage repairs to its own margin, so that the slack left after the wires
# of the next stage are known stays positive. The values come from the slack of
# the 500 worst endpoints at each stage against extraction (correlation record).
set setup_margin(cts) 23
set setup_margin(groute) 9
# The sign-off timer read a port path of the partition 9 ps worse than the flow
# did after routing (first whole sign-off run), so the routed repair keeps 10 ps.
set setup_margin(route) 10

# Hold
# The partition keeps a few ps more than it needs, because hold inside it reads
# worse in flat timing across the levels than in its own views.
set hold_margin(voq_port) 8
set hold_margin(voq_quad) 4
