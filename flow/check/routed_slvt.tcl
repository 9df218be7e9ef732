# SLVT share of a routed level's cells other than taps, endcaps and fill, at most the specification's 32%

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(CHECK_DB)
}
set level [[ord::get_db_block] getName]
set limit 32.0
set reports [file normalize $::env(CHECK_OUTPUT)]
file mkdir $reports
source [file join [file dirname [info script]] .. report cell_counts.tcl]

set channel [open [file join $reports cell_counts.rpt] r]
set text [read $channel]
close $channel
if {![regexp {SLVT\s+(\d+) of (\d+) standard cells[^\n]*, ([\d.]+)%} $text -> slvt cells share]} {
    error "SLVT $level: no SLVT line in [file join $reports cell_counts.rpt]"
}

set line [format "%d of %d cells, %.1f%%, limit %.1f%%" $slvt $cells $share $limit]
if {!$cells || $share > $limit} {
    puts "SLVT $level: FAIL $line"
    error "SLVT $level: FAIL $line"
}
puts "SLVT $level: PASS $line"
