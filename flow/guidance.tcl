# Placement guidance by query, for global placement

set guided [dict create]
set guidance {}

proc input_cone {inst depth} {
    set cone {}
    if {$depth == 0} {
        return $cone
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set source [$driver getInst]
            set master [$source getMaster]
            if {[$master isBlock] || [$master isSequential]} continue
            lappend cone $source
            lappend cone {*}[input_cone $source [expr {$depth - 1}]]
        }
    }
    return $cone
}

proc registers_named {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

# Registers that a port feeds or that drive a port, through buffers and inverters
proc port_registers {ports} {
    set found {}
    foreach port $ports {
        set pending [list [[[ord::get_db_block] findBTerm [get_name $port]] getNet]]
        set seen {}
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            if {$net eq "NULL" || [dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} continue
                if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                    if {[[$iterm getMTerm] getName] in {D QN Q}} {
                        lappend found $inst
                    }
                } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                    foreach other [$inst getITerms] {
                        if {$other ne $iterm && [$other isInputSignal] != [$iterm isInputSignal] && [$other getNet] ne "NULL"} {
                            lappend pending [$other getNet]
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $found]
}

# A group: its registers, the cells of their input cones to the given depth, and a
# box in um. A cell claimed by two groups stays free.
proc guide {name registers depth box} {
    if {![llength $registers]} {
        error "guidance: $name has no registers"
    }
    foreach inst $registers {
        dict set ::guided $inst $name
    }
    foreach inst $registers {
        foreach cell [input_cone $inst $depth] {
            if {![dict exists $::guided $cell]} {
                dict set ::guided $cell $name
            } elseif {[dict get $::guided $cell] ne $name} {
                dict set ::guided $cell ""
            }
        }
    }
    lappend ::guidance [list $name $box [llength $registers]]
}

proc make_regions {report} {
    set block [ord::get_db_block]
    set channel [open $report w]
    foreach entry $::guidance {
        lassign $entry name box registers
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        lassign $box x1 y1 x2 y2
        odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
        set group [odb::dbGroup_create $region $name]
        set members 0
        dict for {inst owner} $::guided {
            if {$owner eq $name} {
                $group addInst $inst
                incr members
            }
        }
        puts $channel [format "%-18s %6d registers %6d cells  %.2f %.2f %.2f %.2f" $name $registers $members {*}$box]
    }
    close $channel
}

# Repair and legalization would keep every cell outside a group out of its region,
# so the regions go once global placement is done.
proc lift_guidance {} {
    set block [ord::get_db_block]
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
}
