# Port slack on a level's own views against the routed level, one corner
#   tclsh compare_ports.tcl ROUTED_TABLE VIEWS_TABLE LIMIT_PS REPORT

lassign $argv routed_table views_table limit report_file

# Reset inputs
# Each reset is bounded by a maximum delay that leaves out clock latency,
# which a view's setup arc holds, so these ports cannot agree and are listed
# apart.
set apart {rst_core_n rst_reg_n}

proc read_table {file} {
    if {![file isfile $file] || [file size $file] == 0} {
        error "compare ports: $file names no file or an empty one"
    }
    set channel [open $file r]
    set table [dict create]
    while {[gets $channel line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line port side slack estimate
        dict set table $port,$side [list $slack $estimate]
    }
    close $channel
    if {![dict size $table]} {
        error "compare ports: $file holds no port"
    }
    return $table
}

set routed [read_table $routed_table]
set views [read_table $views_table]

set failures {}
set compared 0
set untimed {}
set estimates 0
set worst(max) 0.0
set worst(min) 0.0
set worst_port(max) ""
set worst_port(min) ""
set lines {}
foreach key [lsort -dictionary [dict keys $routed]] {
    lassign [split $key ,] port side
    lassign [dict get $routed $key] routed_slack estimate
    if {![dict exists $views $key]} {
        lappend failures "$port $side: no such port on the views"
        continue
    }
    set views_slack [lindex [dict get $views $key] 0]
    if {$port in $apart} {
        lappend lines [format "%-28s %-4s %10s %10s %8s  %s" $port $side $routed_slack $views_slack - "not compared"]
        continue
    }
    if {$routed_slack eq "none" && $views_slack eq "none"} {
        lappend untimed $port
        continue
    }
    if {$routed_slack eq "none" || $views_slack eq "none"} {
        lappend failures "$port $side: timed on one side only (routed $routed_slack, views $views_slack)"
        continue
    }
    incr compared
    set difference [expr {$views_slack - $routed_slack}]
    if {abs($difference) > abs($worst($side))} {
        set worst($side) $difference
        set worst_port($side) $port
    }
    set note [expr {$estimate ? "estimate" : ""}]
    if {$estimate} {
        incr estimates
    }
    if {abs($difference) > $limit} {
        lappend failures [format "%s %s: views %.2f ps against routed %.2f ps, %+.2f ps" $port $side $views_slack $routed_slack $difference]
        set note [string trim "$note over the limit"]
    }
    if {abs($difference) > 1.0 || $estimate || $note ne ""} {
        lappend lines [format "%-28s %-4s %10.2f %10.2f %+8.2f  %s" $port $side $routed_slack $views_slack $difference $note]
    }
}
foreach key [dict keys $views] {
    if {![dict exists $routed $key]} {
        lappend failures "[string map {, { }} $key]: on the views only"
    }
}

set channel [open $report_file w]
puts $channel "routed      [file normalize $routed_table]"
puts $channel "views       [file normalize $views_table]"
puts $channel "limit       $limit ps"
puts $channel "compared    $compared port checks, $estimates of them resting on a typical-only SRAM view"
puts $channel "untimed     [llength [lsort -unique $untimed]] ports without a path in one clock on either side"
foreach side {max min} {
    puts $channel [format "worst %s   %+.2f ps at %s" $side $worst($side) $worst_port($side)]
}
puts $channel ""
puts $channel "Ports that differ by over 1 ps, rest on an SRAM or are not compared"
puts $channel [format "%-28s %-4s %10s %10s %8s" port side routed views views-routed]
puts $channel [join $lines \n]
puts $channel ""
puts $channel "[llength $failures] failures"
foreach failure $failures {
    puts $channel "FAIL $failure"
}
close $channel

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "port timing %s: %s, %d port checks, setup %+.2f ps (%s), hold %+.2f ps (%s), limit %s ps, %d estimates, in %s" \
    [file rootname [file tail $views_table]] $verdict $compared $worst(max) $worst_port(max) $worst(min) $worst_port(min) \
    $limit $estimates $report_file]
foreach failure [lrange $failures 0 9] {
    puts "FAIL $failure"
}
exit [expr {[llength $failures] ? 1 : 0}]
