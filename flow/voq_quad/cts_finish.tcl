# Top clock trees, functional timing after the shift hold repair

source [file join [file dirname [info script]] .. setup.tcl]

read_corner_libraries {SS FF}
load_stage 5_cts_shift
stage_settings
set_wire_rc -clock -layer M5
read_constraints_after_tree
check_placement -verbose
run_hook cts_end

# Reports
estimate_parasitics -placement
source [file join $flow_dir report stage_reports.tcl]
stage_reports cts
source [file join $flow_dir report port_skew.tcl]

# Scan ports in the functional mode, where their false paths hold again
set report [file join $reports cts_shift_hold.rpt]
set channel [open $report a]
puts $channel "functional mode, after the shift repair"
puts $channel [format "worst slack min %.2f" [worst_slack -min]]
puts $channel [format "tns min %.2f" [total_negative_slack -min]]
puts $channel [format "timed hold paths from scan_in %d, to scan_out %d" \
    [llength [find_timing_paths -path_delay min -from [get_ports scan_in*]]] \
    [llength [find_timing_paths -path_delay min -to [get_ports scan_out*]]]]
close $channel

save_stage 5_cts
