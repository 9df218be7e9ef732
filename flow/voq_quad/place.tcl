# Top placement

source [file join [file dirname [info script]] .. setup.tcl]

read_libraries SS
load_stage 2_scan_swap
stage_settings
read_constraints
run_hook place_begin

# Global placement
# The strip is set by its wires and is under a fifth full, so a low target density
# spreads the crossbar and leaves room for the trunk repeaters. scan_en is left
# alone until its tree is built by location.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density 0.35

# Guidance regions served global placement only
source [file join $flow_dir guidance.tcl]
lift_guidance

# Scan chains by location
# The partitions' chains pass through on scan_in[15:0] and scan_out[15:0]. The
# top's own flops take four chains on clk_core and one on clk_reg.
unset_dont_touch [get_nets scan_en]
set scan_chains {{clk_core 16} {clk_core 17} {clk_core 18} {clk_core 19} {clk_reg 20}}
source [file join $flow_dir scan stitch.tcl]
save_stage 3_global_place

# Port buffers
# Each port that reaches the top's own logic gets a buffer of its own. The receive
# ports and credit outputs run straight to a partition, whose own port buffer
# serves them, because the west gap beside the partitions has no rows.
foreach port [get_ports *] {
    set name [get_name $port]
    if {$name in {clk_core clk_reg}} continue
    set net [get_nets -of_objects $port]
    set own_logic 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {![get_property [get_cells -of_objects $pin] is_macro]} {
            set own_logic 1
        }
    }
    if {$own_logic} {
        set plain [regsub -all {[\[\]]} $name _]
        insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L -buffer_name ${plain}_port -net_name ${plain}_port_net
    }
}

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
improve_placement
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
