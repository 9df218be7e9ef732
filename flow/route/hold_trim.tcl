# Surplus hold buffers off the routed level

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_corner_libraries {SS FF}
load_stage 7_route
stage_settings
read_constraints_after_tree

set block [ord::get_db_block]

# Long input nets
# Repair takes port buffers out where it finds a better spot for the first
# cell, which left some inputs on nets of up to 130 um. A timing view lumps
# such a net into its pin, and missed the routed port timing by 5 to 6 ps on
# them. Each input whose net reaches further than this from its pin gets a
# buffer at the pin, ahead of the trim so that the trim and the repair after
# it see its delay, and only those nets are routed again. Outputs keep their
# nets, since a buffer there cost the top's channel outputs 41 ps, and scan_en
# keeps the root of its own tree.
set port_net_reach 50
set port_buffer_cell BUFx8_ASAP7_75t_L
set long_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"
            || [$bterm getName] eq "scan_en"} continue
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set reach 0
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set reach [expr {max($reach, abs($x - $pin_x) + abs($y - $pin_y))}]
    }
    if {[microns $reach] > $port_net_reach} {
        lappend long_ports [list [$bterm getName] [microns $pin_x] [microns $pin_y]]
    }
}
if {[llength $long_ports]} {
    remove_fillers
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    global_route -start_incremental
    set touched {}
    foreach entry $long_ports {
        lassign $entry name x y
        set net [[$block findBTerm $name] getNet]
        set buffer [insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] \
            -location [list $x $y] -buffer_name port_buffer -net_name port_net]
        if {[catch {get_full_name $buffer} buffer_name]} {
            set buffer_name [$buffer getName]
        }
        set buffer [$block findInst $buffer_name]
        lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm Y] getNet]
    }

    # Only the new buffers move in legalization.
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    foreach net [lsort -unique $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    set_thread_count $::env(FLOW_THREADS)
    detailed_route -output_drc [file join $reports droute_drc.rpt] -droute_end_iter 64 -verbose 0
    filler_placement $fill_cells
    check_placement -verbose
    global_connect
}
puts "long input nets: [llength $long_ports] inputs buffered at their pins"

# Candidates
# Hold buffers go in before routing, against a clock that is still estimated,
# and stay after it. A hold buffer comes off if its path keeps the hold margin
# at FF and a reserve on top of it without the buffer's delay. Only one buffer
# leaves each path in a run, the one with the most delay that allows. Paths
# with setup to spare are trimmed too, because the top's channel outputs kept
# 30 to 50 ps of hold at FF behind hundreds of buffers that its cell count
# cannot carry.
proc worst_path {pin kind scene} {
    return [lindex [find_timing_paths -through $pin -path_delay $kind -scene $scene] 0]
}

proc rising_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-\d.]+):} $text -> early]} {
        error "no arrival at [get_full_name $pin]"
    }
    return $early
}

proc chain_root {group name} {
    while {[dict get $group $name] ne $name} {
        set name [dict get $group $name]
    }
    return $name
}

# Runs
# A second run takes off the next buffer of a chain, once the first is gone
# and the wires are extracted again.
define_process_corner -ext_model_index 0 X
foreach run {1 2} {
    # Extracted wires
    extract_parasitics -ext_model_file $extraction_rules
    set spef [file join $results 7_route.spef]
    write_spef $spef
    foreach scene [sta::scenes] {
        read_spef -corner [$scene name] $spef
    }

    # Buffers to take off
    set block [ord::get_db_block]
    set chosen [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name] || [llength [get_cells -quiet $name]] != 1} continue
        set output [get_pins $name/Y]
        set hold_path [worst_path $output min FF]
        if {$hold_path eq ""} continue
        set hold [get_property $hold_path slack]
        set endpoint [get_full_name [get_property $hold_path endpoint]]
        if {[catch {expr {[rising_arrival $output FF] - [rising_arrival [get_pins $name/A] FF]}} delay]} continue
        if {$hold - $delay < $hold_margin($level) + $hold_trim_reserve} continue
        if {![dict exists $chosen $endpoint] || [lindex [dict get $chosen $endpoint] 1] < $delay} {
            dict set chosen $endpoint [list $name $delay]
        }
    }

    # One buffer a chain
    # Two endpoints can choose two buffers of one chain where it branches, and
    # both would leave one path. A chained buffer drives another directly, so
    # the chains are grouped by those nets and each group gives up its buffer of
    # most delay only.
    set group [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match hold* $name]} {
            dict set group $name $name
        }
    }
    dict for {name unused} $group {
        set net [[[$block findInst $name] findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            set next [[$load getInst] getName]
            if {$next ne $name && [dict exists $group $next]} {
                set from [chain_root $group $name]
                set to [chain_root $group $next]
                if {$from ne $to} {
                    dict set group $to $from
                }
            }
        }
    }
    set by_chain [dict create]
    dict for {endpoint choice} $chosen {
        lassign $choice name delay
        set root [chain_root $group $name]
        if {![dict exists $by_chain $root] || [lindex [dict get $by_chain $root] 1] < $delay} {
            dict set by_chain $root $choice
        }
    }
    set removed {}
    dict for {root choice} $by_chain {
        lappend removed [lindex $choice 0]
    }
    set removed [lsort -unique $removed]
    puts "hold trim, run $run: [llength $removed] hold buffers come off"

    # Removal and routing
    # Each removed buffer joins its input and output nets, and the net that stays
    # is routed again.
    if {[llength $removed]} {
        set touched {}
        foreach name $removed {
            set inst [$block findInst $name]
            lappend touched [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
        }
        remove_fillers
        global_route -start_incremental
        remove_buffers {*}$removed
        foreach net_name [lsort -unique $touched] {
            set net [$block findNet $net_name]
            if {$net eq "NULL"} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
        set_thread_count $::env(FLOW_THREADS)
        detailed_route -output_drc [file join $reports droute_drc.rpt] -droute_end_iter 64 -verbose 0
        filler_placement $fill_cells
        check_placement -verbose
        global_connect
    }
    file delete $spef
    if {![llength $removed]} break
}

# Hold after the trim
# The trim judges each buffer alone, and a path it leaves can still end under
# the margin once its wires are extracted again (1.4 ps at FF on a scan path of
# the top, against 4 ps). The routed repair runs once more on the trimmed level.
remove_fillers
run_hook trim_end
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 7_trim
