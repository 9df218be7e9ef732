# The routed top with u_port1 moved 13 um south, which widens the channel above
# it to about 25 um: the channel check must fail on it.

read_db $::env(CASE_SOURCE)
set inst [[ord::get_db_block] findInst u_port1]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 13 * $units}]

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "[file tail $::env(CHECK_SCRIPT)] passed a top with a widened channel"
    exit 1
}
puts "[file tail $::env(CHECK_SCRIPT)] failed as it should: $message"
