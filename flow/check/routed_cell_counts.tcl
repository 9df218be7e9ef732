# Routed cells by kind at a level, against the level's cell ceiling and macro count

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(CHECK_DB)
}
set level [[ord::get_db_block] getName]
set reports [file normalize $::env(CHECK_OUTPUT)]
file mkdir $reports
source [file join [file dirname [info script]] .. report cell_counts.tcl]

# Macros of each level: 12 data SRAMs and 4 register files in a partition, and
# 8 route SRAMs and 4 partitions in the top
set expected_macros [dict get {voq_port 16 voq_quad 12} $level]

set channel [open signoff/$level.limits.toml r]
set limits [read $channel]
close $channel
if {![regexp -line {^cells\s*=\s*(\d+)} $limits -> ceiling]} {
    error "cell counts $level: no cells ceiling in signoff/$level.limits.toml"
}

set channel [open [file join $reports cell_counts.rpt] r]
set text [read $channel]
close $channel
foreach kind {logic buffers clock taps fill macros total} {
    if {![regexp -line "^$kind\\s+(\\d+)\$" $text -> count($kind)]} {
        error "cell counts $level: no $kind line in [file join $reports cell_counts.rpt]"
    }
    puts [format "cell counts %s: %-8s %8d" $level $kind $count($kind)]
}

# A count over the ceiling fails unless signoff/pending has a row keyed
# cells_LEVEL whose first number is at least the count, and such a row fails
# once the count is back under the ceiling.
set pending_count ""
set channel [open signoff/pending r]
while {[gets $channel row] >= 0} {
    if {[regexp "^cells_$level\\s+(\\d+)" $row -> listed]} {
        set pending_count $listed
        set pending_row $row
    }
}
close $channel

set failures {}
set placed [expr {$count(logic) + $count(buffers) + $count(clock) + $count(taps)}]
if {$placed > $ceiling} {
    if {$pending_count ne "" && $placed <= $pending_count} {
        puts "cell counts $level: pending $pending_row"
        set ceiling "$ceiling, over it as pending lists"
    } else {
        lappend failures "$placed cells other than fill, over the ceiling of $ceiling"
    }
} elseif {$pending_count ne ""} {
    lappend failures "nothing fails under the pending row cells_$level: remove the row"
}
if {$count(macros) != $expected_macros} {
    lappend failures "$count(macros) macros, not $expected_macros"
}
if {$placed + $count(fill) + $count(macros) != $count(total)} {
    lappend failures "the kinds add up to [expr {$placed + $count(fill) + $count(macros)}], not $count(total)"
}

set line "$placed cells other than fill (ceiling $ceiling), $count(macros) macros"
if {[llength $failures]} {
    foreach failure $failures {
        puts "cell counts $level: FAIL $failure"
    }
    error "cell counts $level: FAIL $line"
}
puts "cell counts $level: PASS $line"
