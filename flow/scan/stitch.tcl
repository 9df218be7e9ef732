# Scan chains stitched by location, and the scan_en buffer tree
# The place stage sets scan_chains to pairs of clock port and index, and chain k
# runs from scan_in[k] to scan_out[k].

set block [ord::get_db_block]

source [file join [file dirname [info script]] trace.tcl]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order over one band: stripes about 5.4 um tall, an even number of them,
# west to east and back, so that a chain starts and ends at the east side of its band.
proc serpentine {flops} {
    set points {}
    foreach inst $flops {
        lappend points [concat [centre $inst] [list $inst]]
    }
    set points [lsort -integer -index 1 $points]
    set low [lindex $points 0 1]
    set high [lindex $points end 1]
    set stripes [expr {max(2, 2 * round(($high - $low) / [dbu 10.8]))}]
    set height [expr {max(1, ($high - $low + 1) / double($stripes))}]
    set ordered {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set members {}
        foreach point $points {
            if {min($stripes - 1, int(([lindex $point 1] - $low) / $height)) == $stripe} {
                lappend members $point
            }
        }
        set direction [expr {$stripe % 2 ? "-increasing" : "-decreasing"}]
        foreach point [lsort -integer $direction -index 0 $members] {
            lappend ordered [lindex $point 2]
        }
    }
    return $ordered
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties scan_out low. The tie cell goes once its net has no other load.
proc free_output {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return
    }
    $bterm disconnect
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [driver_of $net]
        if {$driver ne "" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $net
        }
    }
}

# Scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock eq ""} {
        error "scan stitch: [$inst getName] has a clock that reaches no clock port"
    }
    dict lappend domains $clock $inst
}
foreach clock [dict keys $domains] {
    if {[lsearch -index 0 $scan_chains $clock] < 0} {
        error "scan stitch: [llength [dict get $domains $clock]] flops on $clock, which has no chain"
    }
}

# Chains
# Each domain is cut into bands of equal flop count from south to north, one chain
# a band. A chain never ends on the first flop of a synchronizer, whose output may be
# metastable in capture; such a flop trades places with its predecessor.
set chain_report {}
foreach clock [dict keys $domains] {
    set indices {}
    foreach entry $scan_chains {
        if {[lindex $entry 0] eq $clock} {
            lappend indices [lindex $entry 1]
        }
    }
    set points {}
    foreach inst [dict get $domains $clock] {
        lappend points [list [lindex [centre $inst] 1] $inst]
    }
    set flops {}
    foreach point [lsort -integer -index 0 $points] {
        lappend flops [lindex $point 1]
    }
    set count [llength $indices]
    set total [llength $flops]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set chain [serpentine [lrange $flops $first $last]]
        set tail [lindex $chain end]
        if {[regexp {(^|\.)meta(\$|$)} [string map {\\ {}} [$tail getName]]]} {
            set chain [lreplace $chain end-1 end $tail [lindex $chain end-1]]
        }

        set index [lindex $indices $band]
        set net [port_net "scan_in\[$index\]"]
        set wire 0
        set previous ""
        foreach inst $chain {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_scan"]
                [$inst findITerm QN] connect $net
            }
            if {$previous ne ""} {
                lassign [centre $previous] x0 y0
                lassign [centre $inst] x1 y1
                set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set previous $inst
        }
        free_output "scan_out\[$index\]"
        [$block findBTerm "scan_out\[$index\]"] connect $net
        lappend chain_report [list $index $clock [llength $chain] [format %.0f [microns $wire]]]
    }
}

# scan_en tree
# Loads are split by location into groups of at most scan_enable_fanout, each
# driven by a buffer at its centre, and the buffers are grouped the same way until
# that many or fewer remain on the port. Repair may size the buffers later.
proc split_by_location {items limit} {
    if {[llength $items] <= $limit} {
        return [list $items]
    }
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 0]
        lappend ys [lindex $item 1]
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_by_location [lrange $sorted $half end] $limit]]
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$enable_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set point [centre $inst]
    }
    lappend loads [concat $point [list $iterm]]
}
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffers 0
set level_of_tree 0
while {[llength $loads] > $scan_enable_fanout} {
    incr level_of_tree
    set drivers {}
    foreach group [split_by_location $loads $scan_enable_fanout] {
        set name "scan_en_tree_${level_of_tree}_$buffers"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        # The net takes another name than its buffer, since a Verilog netlist cannot
        # give a wire and an instance the same name.
        set net [odb::dbNet_create $block ${name}_out]
        [$buffer findITerm Y] connect $net
        set x 0
        set y 0
        foreach load $group {
            [lindex $load 2] connect $net
            set x [expr {$x + [lindex $load 0]}]
            set y [expr {$y + [lindex $load 1]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend drivers [list $x $y [$buffer findITerm A]]
        incr buffers
    }
    set loads $drivers
}
foreach load $loads {
    [lindex $load 2] connect $enable_net
}
global_connect

set channel [open [file join $reports scan_chains.rpt] w]
puts $channel [format "%-6s %-10s %8s %12s" chain clock flops wire_um]
foreach entry [lsort -integer -index 0 $chain_report] {
    puts $channel [format "%-6s %-10s %8s %12s" {*}$entry]
}
puts $channel "scan_en tree: $buffers buffers in $level_of_tree levels"
close $channel
