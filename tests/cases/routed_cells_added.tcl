# A routed level with CASE_COUNT more CASE_MASTER cells, as after a repair that
# went too far: the check in CHECK_SCRIPT must fail on it.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(CASE_MASTER)]
set core [$block getCoreArea]
for {set index 0} {$index < $::env(CASE_COUNT)} {incr index} {
    set inst [odb::dbInst_create $block $master case_added_$index]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
}
puts "added $::env(CASE_COUNT) cells of $::env(CASE_MASTER)"

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "[file tail $::env(CHECK_SCRIPT)] passed a level with added cells"
    exit 1
}
puts "[file tail $::env(CHECK_SCRIPT)] failed as it should: $message"
