# Partition placement

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]
source [file join $flow_dir hold_allowance.tcl]

# The fast corner gives the port inputs' hold, for their allowance below
read_corner_libraries {SS FF}
load_stage 2_scan_swap
stage_settings
read_constraints
run_hook place_begin

# Global placement
# The free area is about 40% full, so a target density of 0.6 keeps the logic in
# the band north of the SRAM row without packing it. scan_en is left alone here
# because its buffer tree is built by location once the chains are stitched.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.6

# Guidance regions served global placement only
source [file join $flow_dir guidance.tcl]
lift_guidance

# Scan chains by location
unset_dont_touch [get_nets scan_en]
set scan_enable_fanout 24
set scan_chains {{clk_core 0} {clk_core 1} {clk_core 2} {clk_core 3}}
source [file join $flow_dir scan stitch.tcl]
save_stage 3_global_place

# Port buffers
# Every port that switches gets a buffer of its own, so that the boundary sees one
# known cell and hold repair has a net to lengthen behind it.
buffer_ports -inputs -outputs

# Repair and legalization
estimate_parasitics -placement
apply_hold_allowance {*}$hold_allowance($level)
repair_design
repair_timing -setup -setup_margin $setup_margin(place,$level)
detailed_placement
improve_placement

# Improvement moves cells after the repair, which left the partition's read mux
# 179 ps short at this stage, so the repair runs once more on the final spots.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin(place,$level)
detailed_placement
check_placement -verbose
source [file join $flow_dir check placed_checks.tcl]
run_hook place_end

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $reports place_setup.rpt]
report_tns > [file join $reports place_summary.rpt]
report_wns >> [file join $reports place_summary.rpt]
report_design_area >> [file join $reports place_summary.rpt]
source [file join $flow_dir report cell_counts.tcl]

save_stage 4_place
