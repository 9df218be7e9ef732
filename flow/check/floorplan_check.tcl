# Floorplan and scan targets of a placed level, checked on its DEF

set check_dir [file normalize [file dirname [info script]]]
set level $::env(CHECK_LEVEL)
source [file join $::env(CHECK_TECH) tech.tcl]
source [file join $check_dir .. scan trace.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(CHECK_LEFS)]} {
    foreach lef $::env(CHECK_LEFS) {
        read_lef $lef
    }
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}
set notes {}

proc fail {text} {
    lappend ::failures $text
}

proc note {text} {
    lappend ::notes $text
}

proc um {dbu} {
    return [expr {double($dbu) / $::units}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
set core [$block getCoreArea]

# Targets
# Keep-outs are the halos around each kind of macro, in um: west, south, east, north.
if {$level eq "voq_port"} {
    set utilization_target 63.0
    set utilization_tolerance 3.0
    set keep_outs {fakeram_256x128 {2.16 2.16 2.16 2.16} fakeregfile_128x64 {2.16 2.16 2.16 2.16}}
    set routing_range {M2 M6}
    set chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core}
} else {
    set keep_outs {fakeram7_256x32 {2.16 2.16 2.16 2.16} voq_port {4.32 6.0 4.32 6.0}}
    set routing_range {M2 M7}
    set chains {16 clk_core 17 clk_core 18 clk_core 19 clk_core 20 clk_reg}
}
set edge_tolerance 0.1

# Routing layers of the flow's settings
if {[list $min_routing_layer $max_routing_layer] ne $routing_range} {
    fail "routing layers are $min_routing_layer to $max_routing_layer, not [join $routing_range { to }]"
}
set top_index [[[ord::get_db_tech] findLayer [lindex $routing_range 1]] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_index} {
                fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above [lindex $routing_range 1]"
            }
        }
    }
}

# Instances by kind
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } else {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        fail "[plain [$inst getName]] is not placed"
    }
}

# Utilization
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
if {[info exists utilization_target]} {
    note [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
}
if {[info exists utilization_target] && abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is not within %.1f points of %.1f%%" $utilization $utilization_tolerance $utilization_target]
}

# Keep-outs
set zones {}
foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $keep_outs $master_name]} {
        fail "macro [plain [$inst getName]] ($master_name) has no keep-out target"
        continue
    }
    lassign [dict get $keep_outs $master_name] west south east north
    set box [$inst getBBox]
    lappend zones [list [plain [$inst getName]] \
        [expr {[$box xMin] - $west * $units}] [expr {[$box yMin] - $south * $units}] \
        [expr {[$box xMax] + $east * $units}] [expr {[$box yMax] + $north * $units}]]
}
set intruders 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach zone $zones {
        lassign $zone name x1 y1 x2 y2
        if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
            if {$intruders < 5} {
                fail "[plain [$inst getName]] lies in the keep-out of $name"
            }
            incr intruders
        }
    }
}
if {$intruders > 5} {
    fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# Pins by edge
proc pin_box {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "no port $name"
        return ""
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc on_edge {name edge {low ""} {high ""}} {
    set box [pin_box $name]
    if {$box eq ""} {
        return
    }
    lassign $box x1 y1 x2 y2
    switch $edge {
        west  { set touches [expr {$x1 <= $::edge_tolerance}]; set along [expr {($y1 + $y2) / 2}] }
        east  { set touches [expr {$x2 >= $::die_width - $::edge_tolerance}]; set along [expr {($y1 + $y2) / 2}] }
        north { set touches [expr {$y2 >= $::die_height - $::edge_tolerance}]; set along [expr {($x1 + $x2) / 2}] }
        south { set touches [expr {$y1 <= $::edge_tolerance}]; set along [expr {($x1 + $x2) / 2}] }
    }
    if {!$touches} {
        fail "pin $name is not on the $edge edge"
    } elseif {$low ne "" && ($along < $low || $along > $high)} {
        fail [format "pin %s at %.2f um lies outside %.2f to %.2f on the %s edge" $name $along $low $high $edge]
    }
}

set signal_ports {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
        lappend signal_ports [$bterm getName]
    }
}

if {$level eq "voq_port"} {
    foreach name $signal_ports {
        if {[string match rx_* $name]} {
            on_edge $name west
        } elseif {$name eq "clk_core"} {
            on_edge $name east [expr {$die_height / 2 - 2.0}] [expr {$die_height / 2 + 2.0}]
        } else {
            on_edge $name east
        }
    }
} else {
    set strip_west 0.0
    foreach inst $macros {
        if {[[$inst getMaster] getName] eq "voq_port"} {
            set strip_west [expr {max($strip_west, [um [[$inst getBBox] xMax]])}]
        }
    }
    foreach name $signal_ports {
        if {[regexp {^rx(\d)_} $name -> port]} {
            set partition [$block findInst u_port$port]
            if {$partition eq "NULL"} {
                fail "no partition u_port$port for pin $name"
                continue
            }
            set box [$partition getBBox]
            on_edge $name west [um [$box yMin]] [um [$box yMax]]
        } elseif {[regexp {^tx(\d)_} $name -> channel]} {
            on_edge $name east [expr {$die_height * (7 - $channel) / 8.0}] [expr {$die_height * (8 - $channel) / 8.0}]
        } else {
            on_edge $name north $strip_west $die_width
        }
    }
}

# Macro placement and orientation
proc macros_of {master_name} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# Mirrored pairs in order of x: even positions MY, odd R0, so each pair's pins face
# the channel between them.
proc check_pairs {insts what} {
    set position 0
    foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $insts] {
        set expected [expr {$position % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expected} {
            fail "$what [plain [$inst getName]] is [$inst getOrient], not $expected"
        }
        incr position
    }
}

if {$level eq "voq_port"} {
    set srams [macros_of fakeram_256x128]
    if {[llength $srams] != 12} {
        fail "[llength $srams] data SRAMs, not 12"
    } else {
        set row_y [[[lindex $srams 0] getBBox] yMin]
        set ordered [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams]
        set position 0
        foreach inst $ordered {
            if {[[$inst getBBox] yMin] != $row_y || [um [expr {$row_y - [$core yMin]}]] > 1.0} {
                fail "data SRAM [plain [$inst getName]] is not in the row along the south edge"
            }
            regexp {bank\[(\d)\]\.u_slice(\d)} [plain [$inst getName]] -> bank slice
            if {4 * $slice + $bank != $position} {
                fail "data SRAM [plain [$inst getName]] stands at position $position of the row, out of slice order"
            }
            incr position
        }
        check_pairs $srams "data SRAM"
    }
    set regfiles [macros_of fakeregfile_128x64]
    if {[llength $regfiles] != 4} {
        fail "[llength $regfiles] descriptor register files, not 4"
    } else {
        foreach inst $regfiles {
            if {[um [expr {[$core yMax] - [[$inst getBBox] yMax]}]] > 1.0} {
                fail "register file [plain [$inst getName]] is not against the north edge"
            }
            if {[um [[$inst getBBox] xMin]] < $die_width / 2} {
                fail "register file [plain [$inst getName]] is not in the east half"
            }
        }
        # Each faces west into a channel of its own, with no pins in the next channel east
        foreach inst $regfiles {
            if {[$inst getOrient] ne "R0"} {
                fail "register file [plain [$inst getName]] is [$inst getOrient], not R0"
            }
        }
    }
} else {
    set previous ""
    for {set port 0} {$port < 4} {incr port} {
        set inst [$block findInst u_port$port]
        if {$inst eq "NULL"} {
            fail "partition u_port$port is missing"
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            fail "partition u_port$port is [$inst getOrient], not R0"
        }
        # West of the partitions there is only the port buffer column, 16.2 um of
        # rows and its keep-out.
        if {[um [[$inst getBBox] xMin]] > 25.0} {
            fail "partition u_port$port does not stand on the west side"
        }
        if {$previous ne ""} {
            set channel [um [expr {[[$previous getBBox] yMin] - [[$inst getBBox] yMax]}]]
            if {$channel < 0 || $channel > 12.0 + 1e-6} {
                fail [format "channel above u_port%d is %.2f um, not within 0 to 12 um" $port $channel]
            }
        }
        set previous $inst
    }
    set aspect [expr {$die_height / $die_width}]
    note [format "die %.1f x %.1f um, aspect %.2f" $die_width $die_height $aspect]
    if {abs($aspect - 1.8) > 0.1} {
        fail [format "die aspect %.2f is not about 1.8" $aspect]
    }
    foreach copy {a b} boundary {1 3} {
        set upper [$block findInst u_port[expr {$boundary - 1}]]
        set lower [$block findInst u_port$boundary]
        set height [um [expr {([[$upper getBBox] yMin] + [[$lower getBBox] yMax]) / 2}]]
        set insts {}
        foreach inst [macros_of fakeram7_256x32] {
            if {[string match "u_route.u_copy_$copy.*" [plain [$inst getName]]]} {
                lappend insts $inst
                set middle [um [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}]]
                if {abs($middle - $height) > 5.0} {
                    fail "route SRAM [plain [$inst getName]] is not at the height of the boundary above u_port$boundary"
                }
                if {[um [[$inst getBBox] xMin]] < $strip_west} {
                    fail "route SRAM [plain [$inst getName]] is not in the east strip"
                }
            }
        }
        if {[llength $insts] != 4} {
            fail "route copy [string toupper $copy] has [llength $insts] SRAMs, not 4"
        }
        check_pairs $insts "route SRAM"
    }
}

# Scan chains
# Each chain is followed from its scan_in port through SI and QN to its scan_out
# port. Repair may have put buffers or inverter pairs on the way, which are passed.
proc reached {net} {
    set pending [list $net]
    set seen {}
    set found {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst getFirstOutput] getNet]
            } else {
                lappend found [list $inst [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

proc scan_step {net index} {
    foreach load [reached $net] {
        lassign $load inst pin
        if {$inst eq "port" && $pin eq "scan_out\[$index\]"} {
            return end
        }
        if {$inst ne "port" && $pin eq "SI"} {
            return $inst
        }
    }
    return ""
}

set on_chain 0
foreach {index clock} $chains {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$length <= 100000} {
        set next [scan_step $net $index]
        if {$next eq "end"} {
            set ended 1
            break
        }
        if {$next eq ""} break
        incr length
        set last $next
        dict set clocks [clock_port [$next findITerm CLK]] 1
        set net [[$next findITerm QN] getNet]
    }
    set on_chain [expr {$on_chain + $length}]
    note "chain $index: $length flops on [join [dict keys $clocks] {, }]"
    if {!$ended} {
        fail "chain $index does not reach scan_out\[$index\]"
    }
    if {!$length} {
        fail "chain $index holds no flop"
    }
    if {[dict keys $clocks] ne [list $clock]} {
        fail "chain $index runs on [join [dict keys $clocks] {, }], not on $clock alone"
    }
    if {$last ne "" && [regexp {(^|\.)meta(\$|$)} [plain [$last getName]]]} {
        fail "chain $index ends on the synchronizer flop [plain [$last getName]]"
    }
}
set scan_flops 0
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
    } elseif {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        fail "[plain [$inst getName]] is a flop without scan"
    }
}
if {$on_chain != $scan_flops} {
    fail "$on_chain flops on chains, of $scan_flops scan flops"
}
if {$level eq "voq_quad"} {
    for {set port 0} {$port < 4} {incr port} {
        for {set chain 0} {$chain < 4} {incr chain} {
            set index [expr {4 * $port + $chain}]
            set partition [$block findInst u_port$port]
            if {[list $partition "scan_in\[$chain\]"] ni [reached [[$block findBTerm "scan_in\[$index\]"] getNet]]} {
                fail "scan_in\[$index\] does not reach u_port$port/scan_in\[$chain\]"
            }
            set output [[$partition findITerm "scan_out\[$chain\]"] getNet]
            if {[list port "scan_out\[$index\]"] ni [reached $output]} {
                fail "u_port$port/scan_out\[$chain\] does not reach scan_out\[$index\]"
            }
        }
    }
}

# Result
foreach line $notes {
    puts "floorplan check: $line"
}
foreach line $failures {
    puts "floorplan check: FAIL $line"
}
if {[llength $failures]} {
    puts "floorplan check: $level FAILED with [llength $failures] violations"
    exit 1
}
puts "floorplan check: $level passed"
