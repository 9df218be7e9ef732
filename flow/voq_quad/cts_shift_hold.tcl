# Top hold in the shift mode, behind the clock trees

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_corner_libraries {SS FF}
load_stage 5_cts_tree
stage_settings
set_wire_rc -clock -layer M5

# Shift constraints alone
# Reading a constraint file removes no exception. Read over the functional
# constraints, the shift ones left the false paths from scan_in and to scan_out
# in force, and the repair never timed those ports. This session reads the
# shift constraints and nothing else.
set ::clock_tree_built 1
read_sdc [string map {.func.sdc .shift.sdc} $::env(FLOW_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every scan port must have a hold path
set untimed {}
foreach port [get_ports {scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -path_delay min -from $port]
    } else {
        set paths [find_timing_paths -path_delay min -to $port]
    }
    if {![llength $paths]} {
        lappend untimed [get_full_name $port]
    }
}
if {[llength $untimed]} {
    error "shift hold: no hold path at [join $untimed {, }]"
}

proc worst_port_slack {direction ports} {
    set paths [find_timing_paths -path_delay min $direction $ports -sort_by_slack -group_path_count 1]
    return [get_property [lindex $paths 0] slack]
}

proc shift_hold_report {title} {
    set report [file join $::reports cts_shift_hold.rpt]
    set channel [open $report a]
    puts $channel "$title"
    puts $channel [format "worst slack min %.2f" [worst_slack -min]]
    puts $channel [format "tns min %.2f" [total_negative_slack -min]]
    foreach scene {SS FF} {
        puts $channel [format "worst slack min %s %.2f" $scene [worst_slack -min -scene $scene]]
    }
    puts $channel [format "worst slack min from scan_in %.2f" [worst_port_slack -from [get_ports scan_in*]]]
    puts $channel [format "worst slack min to scan_out %.2f" [worst_port_slack -to [get_ports scan_out*]]]
    puts $channel ""
    close $channel
    report_checks -path_delay min -from [get_ports scan_in*] -group_path_count 21 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay min -to [get_ports scan_out*] -group_path_count 21 -endpoint_path_count 1 \
        -format end >> $report
    report_checks -path_delay min -from [get_ports scan_in*] -format full_clock_expanded \
        -fields {slew cap fanout} >> $report
}

# Repair
file delete [file join $reports cts_shift_hold.rpt]
shift_hold_report "shift mode, before the repair"
repair_timing -hold -hold_margin $hold_margin($level)
detailed_placement
estimate_parasitics -placement
shift_hold_report "shift mode, after the repair"

write_db [file join $results 5_cts_shift.odb]
