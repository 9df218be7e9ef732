# Global route, with repair on its wires

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_corner_libraries {SS FF}
load_stage 5_cts
stage_settings
read_constraints_after_tree
run_hook groute_begin

# Routing
# M2 loses half its tracks to pin access under the standard cells, and M3 a
# third; the upper layers keep most of theirs.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-$max_routing_layer 0.15
global_route -congestion_report_file [file join $reports groute_congestion.rpt]

# Repair on routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
# One top net came out 0.5 ps over the slew limit after extraction, so slew and
# capacitance are repaired here with 10% to spare.
repair_design -slew_margin 10 -cap_margin 10

# scan_en is a constant in both modes, so repair saw no slew on its tree, but
# sign-off checks it all the same and found 23 pins of the partition's tree at
# 0.37 ns against 0.32 ns. The tree is repaired once more without the constant.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
read_constraints_after_tree

repair_timing -setup -setup_margin $setup_margin(groute)
repair_timing -hold -hold_margin $hold_margin($level)
detailed_placement
global_route -end_incremental -congestion_report_file [file join $reports groute_congestion_after_repair.rpt]
check_placement -verbose

# Antennas
# The kit's technology LEF states no antenna rules, so this check can find
# nothing; it runs to show that.
check_antennas -report_file [file join $reports groute_antennas.rpt]
run_hook groute_end

# Reports
estimate_parasitics -global_routing
source [file join $flow_dir report stage_reports.tcl]
stage_reports groute

save_stage 6_groute
