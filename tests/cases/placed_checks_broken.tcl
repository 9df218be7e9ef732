# Placed checks on a partition with two SRAMs moved onto each other and one
# cell's ground pin taken off its net: the checks must fail on both.

read_db $::env(CASE_SOURCE)
set block [ord::get_db_block]

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set first [lindex $srams 0]
set second [lindex $srams 1]
$second setPlacementStatus PLACED
$second setOrient [$first getOrient]
$second setOrigin {*}[$first getOrigin]
$second setPlacementStatus FIRM

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "GROUND"} {
            $iterm disconnect
            set loose [$inst getName]
            break
        }
    }
    if {[info exists loose]} {
        break
    }
}

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "placed checks passed a broken layout"
    exit 1
}
puts "placed checks failed as they should: $message"
