# Setup cost of the hold buffers that port inputs get after placement

# Every register reached from an input with hold slack under the allowance, at
# any corner on ideal clocks, loses the slope times the hold still missing from
# its setup, as extra setup uncertainty at its clock pin. Hold checks stay as
# they are.
proc apply_hold_allowance {allowance slope} {
    set paths [find_timing_paths -from [all_inputs] -path_delay min -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max $allowance]
    if {$paths eq ""} {
        puts "hold allowance: no register within the allowance"
        return
    }
    set worst [dict create]
    foreach path $paths {
        set clock_pin [get_full_name [get_property $path endpoint_clock_pin]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock_pin] || $slack < [dict get $worst $clock_pin]} {
            dict set worst $clock_pin $slack
        }
    }

    # An uncertainty set on a pin replaces the clock's own, so the clock's is
    # read back first from one endpoint's setup slack with the pin's set to zero.
    set path [lindex $paths 0]
    set endpoint [get_property $path endpoint]
    set clock_pin [get_property $path endpoint_clock_pin]
    set slack_before [get_property $endpoint slack_max]
    set_clock_uncertainty -setup 0 $clock_pin
    set clock_uncertainty [expr {[get_property $endpoint slack_max] - $slack_before}]

    dict for {clock_pin slack} $worst {
        set cost [expr {$slope * ($allowance - $slack)}]
        set_clock_uncertainty -setup [expr {$clock_uncertainty + $cost}] [get_pins $clock_pin]
    }
    puts "hold allowance: [dict size $worst] register clock pins, setup uncertainty [format %.1f $clock_uncertainty] ps plus the allowance"
}
