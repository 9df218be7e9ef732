# A level's abstract and its timing view at every corner, read into a clean session

set level $::env(HANDOFF_LEVEL)
set views $::env(HANDOFF_VIEWS)
source $::env(HANDOFF_TECH)

proc fail {message} {
    puts "read back $::level: FAIL $message"
    exit 1
}

read_lef $tech_lef
read_lef [file join $views $level.lef]

# Abstract
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    fail "[file join $views $level.lef] holds no $level"
}
if {[$master getType] ne "BLOCK"} {
    fail "$level is of class [$master getType], not BLOCK"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies [$mterm getName]
    } else {
        lappend lef_pins [$mterm getName]
    }
}
if {[lsort $supplies] ne {VDD VSS}} {
    fail "supply pins are [list $supplies], not VDD and VSS"
}

# The outline must be the routed level's die.
set channel [open $::env(HANDOFF_DEF) r]
set units 0
set die ""
while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $line -> right top]} {
        set die [list [expr {double($right) / $units}] [expr {double($top) / $units}]]
        break
    }
}
close $channel
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
if {$die eq "" || abs([lindex $die 0] - [lindex $size 0]) > 0.001 || abs([lindex $die 1] - [lindex $size 1]) > 0.001} {
    fail "outline $size um against the routed die [list $die]"
}

# Timing views
foreach corner {SS TT FF} {
    set file [file join $views ${level}_$corner.lib]
    read_liberty $file
    set library [sta::find_liberty ${level}_$corner]
    if {$library eq "NULL" || $library eq ""} {
        fail "$file holds no library ${level}_$corner"
    }
    set cell [$library find_liberty_cell $level]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "$file holds no cell $level"
    }
    set lib_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus] || [$port is_bundle]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                lappend lib_pins [[$members next] bus_name]
            }
            $members finish
        } elseif {![$port is_pwr_gnd]} {
            lappend lib_pins [$port bus_name]
        }
    }
    $iterator finish
    set missing {}
    foreach pin $lef_pins {
        if {$pin ni $lib_pins} {
            lappend missing $pin
        }
    }
    set extra {}
    foreach pin $lib_pins {
        if {$pin ni $lef_pins} {
            lappend extra $pin
        }
    }
    if {[llength $missing] || [llength $extra]} {
        fail "$file: [llength $missing] pins of the abstract missing ([lrange $missing 0 4]), [llength $extra] pins not in the abstract ([lrange $extra 0 4])"
    }
    puts "read back $level $corner: [llength $lib_pins] pins"
}
puts "read back $level: PASS, outline $size um, [llength $lef_pins] signal pins and VDD, VSS in the abstract and at SS, TT and FF"
