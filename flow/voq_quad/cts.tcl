# Top clock trees

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_corner_libraries {SS FF}
load_stage 4_place
stage_settings
read_constraints
run_hook cts_begin

# Trunk and spine
source [file join [file dirname [info script]] clock_spine.tcl]

# Trees below the taps
# The tree is routed on M5 and M6, so its wires are estimated at M5's RC. A skew
# bound of 25 ps keeps every port register inside the 30 ps that the boundary
# budgets allow around the mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_root_buffer -buf_list $clock_buffer_cells -max_skew 25

# Tap delays, then repair against the tree
read_constraints_after_tree
estimate_parasitics -placement
balance_taps
repair_design
repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -hold -hold_margin $hold_margin($level)

# Shift hold and the stage's reports follow in sessions of their own
write_db [file join $results 5_cts_tree.odb]
