# Bump map, written as the supply sources of the sign-off configuration

# Bumps stand on a 36 um grid over the whole die, VDD and VSS alternating like a
# checkerboard, so that each rail has a bump about 51 um away in every direction.
# A bump's 16 um pad covers two M9 straps of its rail, and the feed points are the
# straps' centres under the pad.
set bump_pitch 36.0
set pad_size 16.0
set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x_start [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y_start [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

proc strap_centres {net_name layer_name} {
    set centres {}
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    return [lsort -real -unique $centres]
}

set straps(VDD) [strap_centres VDD M9]
set straps(VSS) [strap_centres VSS M9]
set sources(VDD) {}
set sources(VSS) {}
set map [open [file join $reports bumps.rpt] w]
puts $map [format "%-6s %-4s %9s %9s %s" bump net x_um y_um feed_points]
set bump 0
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x_start + $column * $bump_pitch}]
        set y [expr {$y_start + $row * $bump_pitch}]
        set points 0
        foreach centre $straps($net) {
            if {abs($centre - $x) <= $pad_size / 2} {
                lappend sources($net) [format {["M9", %.3f, %.3f]} $centre $y]
                incr points
            }
        }
        if {!$points} {
            error "bumps: bump $bump ($net at $x $y) covers no M9 strap of its rail"
        }
        puts $map [format "%-6d %-4s %9.3f %9.3f %d" $bump $net $x $y $points]
        incr bump
    }
}
close $map

set channel [open [file join $results bumps.toml] w]
puts $channel "# Supply feed points of $level, one a M9 strap under each bump pad"
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \[\n    [join $sources($net) ",\n    "],\n\]"
}
close $channel
