# Partition utilization of the routed database, within 2 points of the specification's 63%

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set level [$block getName]
set target 63.0
set tolerance 2.0

# Cells, taps and macros, without fill and decaps
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [regexp {^(DECAP|FILLER)} [$master getName]]} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $area / $core_area}]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "utilization %s: cells and macros %.1f um2 in a core of %.1f um2" $level \
    [expr {$area / $units / $units}] [expr {$core_area / $units / $units}]]

# Verdict
# A miss passes only while signoff/pending has a row keyed utilization_LEVEL,
# and such a row with nothing missed fails, as in the routed checks. The
# bad-input case names another list, so that its miss is never a listed one.
set pending {}
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set channel [open $pending_file r]
while {[gets $channel row] >= 0} {
    if {[regexp {^(\S+)\s} $row -> key]} {
        lappend pending $key
    }
}
close $channel

set key utilization_$level
set listed [expr {$key in $pending}]
set line [format "%.1f%% against %.1f%% +- %.1f points" $utilization $target $tolerance]
set missed [expr {abs($utilization - $target) > $tolerance}]
if {$missed && $listed} {
    puts "utilization $level: pending $key: $line"
} elseif {$missed} {
    puts "utilization $level: FAIL $line"
    error "utilization $level: FAIL $line"
} elseif {$listed} {
    puts "utilization $level: FAIL nothing fails under the pending row $key: remove the row"
    error "utilization $level: stale pending row $key"
} else {
    puts "utilization $level: PASS $line"
}
