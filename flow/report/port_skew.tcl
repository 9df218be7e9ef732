# Clock arrival of the port registers against the level's mean, at each corner

set clock_name clk_core
set skew_limit 30.0

# Rising-edge arrival at a clock pin, midway between early and late
proc clock_pin_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text match early late]} {
        error "no rising clk_core arrival at [get_full_name $pin] in corner $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

# Registers of the clock, and those on port paths
set clock_pins {}
foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
        lappend clock_pins $pin
    }
}
set port_cells {}
foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    dict set port_cells [get_full_name [get_cells -of_objects $pin]] 1
}

set report [open [file join $reports port_skew.rpt] w]
puts $report [format "%-8s %10s %10s %10s %8s %8s" corner mean earliest latest registers over]
set failures 0
foreach scene [sta::scenes] {
    set corner [$scene name]
    set arrivals {}
    foreach pin $clock_pins {
        dict set arrivals [get_full_name $pin] [clock_pin_arrival $pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
    set earliest 1e9
    set latest -1e9
    set count 0
    set over {}
    dict for {name arrival} $arrivals {
        set cell [file dirname $name]
        if {![dict exists $port_cells $cell]} continue
        incr count
        set earliest [expr {min($earliest, $arrival - $mean)}]
        set latest [expr {max($latest, $arrival - $mean)}]
        if {abs($arrival - $mean) > $skew_limit} {
            lappend over [format "%s %+.1f" $name [expr {$arrival - $mean}]]
        }
    }
    puts $report [format "%-8s %10.1f %+10.1f %+10.1f %8d %8d" $corner $mean $earliest $latest $count [llength $over]]
    foreach line [lrange $over 0 19] {
        puts $report "    $line"
    }
    incr failures [llength $over]
}
close $report
puts "port registers more than $skew_limit ps from the mean arrival: $failures"
