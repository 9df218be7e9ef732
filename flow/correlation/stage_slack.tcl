# Setup slack at SS of every endpoint of one stage, on that stage's own parasitics

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]
source [file join $flow_dir hold_allowance.tcl]

set stage $::env(CORRELATION_STAGE)
set output $::env(CORRELATION_OUT)

# Placement charged its hold allowance from the fast corner too
if {$stage eq "4_place" && [info exists hold_allowance($level)]} {
    read_corner_libraries {SS FF}
} else {
    read_libraries SS
}
load_stage $stage
stage_settings

# Parasitics as the stage saw them
switch $stage {
    4_place {
        read_constraints
        estimate_parasitics -placement
        if {[info exists hold_allowance($level)]} {
            apply_hold_allowance {*}$hold_allowance($level)
        }
    }
    5_cts {
        read_constraints_after_tree
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
    }
    6_groute {
        read_constraints_after_tree
        estimate_parasitics -global_routing
    }
    final {
        read_constraints_after_tree
        read_spef $::env(CORRELATION_SPEF)
    }
    default {
        puts stderr "stage_slack: no stage $stage"
        exit 1
    }
}

# Endpoint slacks
set channel [open $output w]
puts $channel "endpoint\tslack_ps"
set count 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {$slack eq "" || abs($slack) > 1e20} continue
    puts $channel "[get_full_name $pin]\t[format %.2f $slack]"
    incr count
}
close $channel
if {$count == 0} {
    puts stderr "stage_slack: $stage has no constrained endpoint"
    exit 1
}
report_worst_slack -max
puts "stage_slack: $stage, $count endpoints written to $output"
