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

# Hold in the shift mode
# The scan inputs are timed only in the shift mode, where the path from scan_in
# to the first scan flop of the register port's chain was a few ps short of hold.
# The shift constraints are read over the functional ones, which they replace
# clock by clock and port by port, and the functional ones are read back after.
read_sdc [string map {.func.sdc .shift.sdc} $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $hold_margin($level)
read_constraints_after_tree
detailed_placement
check_placement -verbose
run_hook cts_end

# Reports
estimate_parasitics -placement
source [file join $flow_dir report stage_reports.tcl]
stage_reports cts
source [file join $flow_dir report port_skew.tcl]

save_stage 5_cts
