# Macros legal and every supply pin on its net, after placement

set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set failures {}

# Macros inside the die, on the grid, placed and apart
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name lies outside the die"
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set count [llength $macros]
for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $macros $i] name_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $macros $j] name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend failures "macros $name_a and $name_b overlap"
        }
    }
}

# Every instance placed, every supply pin on a supply net
set unplaced 0
set unconnected 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unplaced > 0} {
    lappend failures "$unplaced instances are not placed"
}
if {$unconnected > 10} {
    lappend failures "[expr {$unconnected - 10}] more supply pins are not on a supply net"
}

# Each supply net in one piece down to the cell rails
foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
        lappend failures "check_power_grid on $net_name: $message"
    }
}

puts "placed checks: $count macros, $unplaced unplaced instances, $unconnected loose supply pins"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "placed checks: [llength $failures] failures"
}
