# Routed level against its targets: every net routed, no router violation and no
# negative slack after extraction, unless signoff/pending lists that miss

set level $::env(CHECK_LEVEL)
set results $::env(CHECK_RESULTS)
set reports [file join $results reports]
read_db [file join $results final.odb]
set block [ord::get_db_block]
set failures {}

# Pending misses, by key
set pending {}
set channel [open signoff/pending r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s} $line -> key]} {
        lappend pending $key
    }
}
close $channel

proc judge {key failed text} {
    set listed [expr {$key in $::pending}]
    if {$failed && !$listed} {
        lappend ::failures $text
    } elseif {$failed} {
        puts "pending $key: $text"
    } elseif {$listed} {
        lappend ::failures "nothing fails under the pending row $key: remove the row"
    }
}

# Signal nets without wires
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            lappend failures "net [$net getName] has no wire"
        }
    }
}
if {$unrouted > 10} {
    lappend failures "[expr {$unrouted - 10}] more nets have no wire"
}

# Router violations left by detailed routing
set drc_report [file join $reports droute_drc.rpt]
if {![file exists $drc_report]} {
    error "routed checks: $drc_report is missing"
}
set channel [open $drc_report r]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
judge router_drc_$level [expr {$violations > 0}] "$violations router violations in $drc_report"

# Slack after extraction, from the final stage's summary
set summary [file join $reports final_summary.rpt]
set channel [open $summary r]
set text [read $channel]
close $channel
foreach {side key} {max routed_setup min routed_hold} {
    if {![regexp "worst slack $side (\\S+)" $text -> slack] || ![string is double -strict $slack]} {
        error "routed checks: no worst $side slack in $summary"
    }
    judge ${key}_$level [expr {$slack < 0}] "worst $side slack $slack ps"
}

puts "routed checks: $unrouted unrouted nets, $violations router violations"
if {[llength $failures] > 0} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    error "routed checks: [llength $failures] failures"
}
