# Worst setup and hold slack at each signal port, on paths launched and captured
# by the same clock

# The kit's SRAM views are typical only, and a partition's pin counts when its
# own worst path at that pin passes one.
proc typical_only {pin} {
    if {[get_property $pin is_port]} {
        return 0
    }
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
        return 1
    }
    if {![get_property $cell is_macro]} {
        return 0
    }
    set key [regsub {^.*/} [get_full_name $pin] {}],$::port_side
    return [expr {[info exists ::block_typical_only($key)] && $::block_typical_only($key)}]
}

proc write_port_slack {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set channel [open $file w]
    puts $channel "# port side slack typical_only"
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        foreach side {max min} {
            set ::port_side $side
            if {[get_property $port direction] eq "input"} {
                set paths [find_timing_paths -from $port -path_delay $side -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
            } else {
                set paths [find_timing_paths -to $port -path_delay $side -group_path_count 20 -endpoint_path_count 20 -sort_by_slack]
            }
            set slack none
            set estimate 0
            foreach path $paths {
                set launch [get_property $path startpoint_clock]
                set capture [get_property $path endpoint_clock]
                if {$launch in {"" NULL} || $capture in {"" NULL} || [get_name $launch] ne [get_name $capture]} continue
                set slack [format %.2f [get_property $path slack]]
                foreach point [get_property $path points] {
                    if {[typical_only [get_property $point pin]]} {
                        set estimate 1
                        break
                    }
                }
                break
            }
            puts $channel "$name $side $slack $estimate"
        }
    }
    close $channel
}

# Ports of a block whose worst path passes an SRAM, from the block's own table
proc read_block_table {file} {
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line]} continue
        lassign $line port side slack estimate
        set ::block_typical_only($port,$side) $estimate
    }
    close $channel
}
