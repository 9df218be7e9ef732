# Plain channels between the partitions of the routed top, at most the specification's 12 um

if {[ord::get_db_block] eq "NULL"} {
    read_db $::env(CHECK_DB)
}
set block [ord::get_db_block]
set level [$block getName]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set partition voq_port
set limit 12.0
set failures {}

# Partitions from south to north, and the other macros
set partitions {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq $partition} {
        lappend partitions $inst
    } else {
        lappend macros $inst
    }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $partitions]
if {[llength $partitions] < 2} {
    lappend failures "[llength $partitions] partitions, so no channel between them"
}

# Each channel spans the x range that both neighbours share, and holds no macro.
set widest 0.0
foreach lower [lrange $partitions 0 end-1] upper [lrange $partitions 1 end] {
    set below [$lower getBBox]
    set above [$upper getBBox]
    set name "[$lower getName] to [$upper getName]"
    set width [expr {double([$above yMin] - [$below yMax]) / $units}]
    set left [expr {max([$below xMin], [$above xMin])}]
    set right [expr {min([$below xMax], [$above xMax])}]
    puts [format "channel %s: %.2f um" $name $width]
    set widest [expr {max($widest, $width)}]
    if {$width < 0} {
        lappend failures [format "%s overlap by %.2f um" $name [expr {-$width}]]
    } elseif {$width > $limit + 1e-6} {
        lappend failures [format "channel %s is %.2f um wide" $name $width]
    }
    if {$right <= $left} {
        lappend failures "$name do not stand above each other"
    }
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > [$below yMax] && [$box yMin] < [$above yMin]} {
            lappend failures "macro [$macro getName] lies in the channel $name"
        }
    }
}

set line [format "widest of %d channels %.2f um, limit %.1f um" [expr {max(0, [llength $partitions] - 1)}] $widest $limit]
if {[llength $failures]} {
    foreach failure $failures {
        puts "channels $level: FAIL $failure"
    }
    error "channels $level: FAIL $line"
}
puts "channels $level: PASS $line"
