# Top clock trees

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_corner_libraries {SS FF}
load_stage 4_place
stage_settings
read_constraints
run_hook cts_begin

# Tree
# The tree is routed on M5 and M6, so its wires are estimated at M5's RC. A skew
# bound of 25 ps keeps every port register inside the 30 ps that the boundary
# budgets allow around the mean arrival.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffer_cells -max_skew 25

# Repair against the tree
read_constraints_after_tree
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin(cts)
repair_timing -hold -hold_margin $hold_margin($level)
detailed_placement
check_placement -verbose
run_hook cts_end

# Reports
estimate_parasitics -placement
source [file join $flow_dir report stage_reports.tcl]
stage_reports cts
source [file join $flow_dir report port_skew.tcl]

save_stage 5_cts
