# Slack margins by stage, in ps

# Setup
# Each stage repairs to its own margin, so that the slack left after the wires
# of the next stage are known stays positive. The values come from the slack of
# the 500 worst endpoints at each stage against extraction (correlation record).
set setup_margin(cts) 23
set setup_margin(groute) 9
set setup_margin(route) 0

# Hold
# The partition keeps a few ps more than it needs, because hold inside it reads
# worse in flat timing across the levels than in its own views.
set hold_margin(voq_port) 8
set hold_margin(voq_quad) 4
