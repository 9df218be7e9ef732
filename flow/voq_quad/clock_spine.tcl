# Hand-placed trunk and spine of clk_core, ahead of the tree builder

set block [ord::get_db_block]
set clock_net [$block findNet clk_core]

# Repeaters
set spine_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set delay_sizes {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_R BUFx5_ASAP7_75t_L}
set spine_cells {}
set spine_nets {}

proc pin_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One buffer with its centre at x y (dbu), driven by the net input, driving a new net
proc spine_buffer {name master input x y} {
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $::block ${name}_clock]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    lappend ::spine_cells $inst
    lappend ::spine_nets $output
    return $output
}

# Repeaters spaced evenly from x y to the end point, the last one on it
proc spine_run {prefix count input from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    set net $input
    for {set step 1} {$step <= $count} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
        set net [spine_buffer ${prefix}_$step $::spine_master $net $x $y]
    }
    return $net
}

# Geometry
# The trunk runs down the centre line of the east strip, which the clock pin
# marks, to the die's middle. The partitions' clock pins, sorted north to south,
# pair up at the H nodes midway between them.
set clock_pin [lindex [[$block findBTerm clk_core] getBPins] 0]
lassign [pin_centre [$clock_pin getBBox]] centre_x pin_y
set die_middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
set partition_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_port* [$inst getName]]} continue
    set iterm [$inst findITerm clk_core]
    lassign [pin_centre [$iterm getBBox]] x y
    lappend partition_pins [list [$inst getName] $iterm $x $y]
}
set partition_pins [lsort -real -decreasing -index 3 $partition_pins]
if {[llength $partition_pins] != 4} {
    error "clock spine: expected 4 partition clock pins, found [llength $partition_pins]"
}

# Trunk
set root_y [expr {$pin_y - [dbu 2.0]}]
set trunk [spine_buffer clock_trunk_0 [[ord::get_db] findMaster $clock_root_buffer] $clock_net $centre_x $root_y]
set trunk [spine_run clock_trunk 3 $trunk [list $centre_x $root_y] [list $centre_x $die_middle]]

# H branches and the quarter nodes at the height of each partition pin
set quarter_nodes {}
foreach half {north south} pair [list [lrange $partition_pins 0 1] [lrange $partition_pins 2 3]] {
    set node_y [expr {([lindex $pair 0 3] + [lindex $pair 1 3]) / 2}]
    set branch [spine_run clock_spine_$half 2 $trunk [list $centre_x $die_middle] [list $centre_x $node_y]]
    foreach entry $pair {
        lassign $entry name iterm x y
        set port [string range $name 2 end]
        set node [spine_run clock_spine_$port 1 $branch [list $centre_x $node_y] [list $centre_x $y]]
        lappend quarter_nodes [list $port $node $iterm $x $y]
    }
}

# Partition legs
# Each quarter node drives its partition's clock pin straight west, so every
# partition sees the same length of spine.
foreach entry $quarter_nodes {
    lassign $entry port node iterm x y
    $iterm disconnect
    $iterm connect $node
}

# Taps
# Each quarter node drives one tap for the registers and route SRAMs of its
# quarter, and one tap for each clock gate there. The builder does not balance
# the trees behind the gates against the rest, so every tap is delayed on its
# own once the trees stand (balance_taps below).
proc tap_driver {name input x y} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    set master $::spine_master
    set driver [odb::dbInst_create $::block $master ${name}_driver]
    $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $driver setPlacementStatus PLACED
    [$driver findITerm A] connect $input
    [$driver findITerm Y] connect $net
    lappend ::spine_cells $driver
    return $net
}

proc nearest_node {y} {
    set nearest ""
    set distance 1e18
    foreach entry $::quarter_nodes {
        set node_y [lindex $entry 4]
        if {abs($y - $node_y) < $distance} {
            set distance [expr {abs($y - $node_y)}]
            set nearest $entry
        }
    }
    return $nearest
}

set taps {}
foreach entry $quarter_nodes {
    lassign $entry port node iterm x y
    dict set register_taps $port [tap_driver clock_tap_$port $node $centre_x [expr {$y - [dbu 2.16]}]]
    lappend taps [dict get $register_taps $port]
}

# Sinks to the nearest quarter by height
set gate_count 0
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match clock_trunk_* [$inst getName]]} continue
    lassign [pin_centre [$iterm getBBox]] x y
    lassign [nearest_node $y] port node
    $iterm disconnect
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set node_y [lindex [nearest_node $y] 4]
        set tap [tap_driver clock_gate_${port}_$gate_count $node $centre_x [expr {$node_y + [dbu 2.16]}]]
        incr gate_count
        $iterm connect $tap
        lappend taps $tap
    } else {
        $iterm connect [dict get $register_taps $port]
    }
}

# Legalize and hold
global_connect
detailed_placement
set spine_rule clock_spine
create_ndr -name $spine_rule -spacing *2
foreach inst $spine_cells {
    $inst setPlacementStatus FIRM
    set_dont_touch [$inst getName]
}
foreach net $spine_nets {
    assign_ndr -ndr $spine_rule -net [$net getName]
    set_dont_touch [$net getName]
}

# Nets for the tree builder: the register taps, the gated clocks, and clk_reg
set tree_nets {}
foreach tap $taps {
    if {[string match clock_tap_* [$tap getName]]} {
        lappend tree_nets [$tap getName]
        continue
    }
    foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal]} {
            lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
        }
    }
}
lappend tree_nets clk_reg
puts "clock spine: [llength $spine_cells] cells, [llength $taps] taps, [llength $tree_nets] nets for the tree builder"

# Tap delays
# After the trees are built, each tap is delayed by a chain of small buffers
# until the mean arrival of its registers at SS meets the partitions' mean
# register arrival, which is the clock pin's arrival plus the midpoint of the
# view's shortest and longest clock tree path at that pin's slew.
proc view_insertion {slew} {
    set channel [open [file join $::env(FLOW_BLOCK_VIEWS) voq_port_SS.lib]]
    set text [read $channel]
    close $channel
    set pin [string first {pin("clk_core")} $text]
    set found {}
    foreach kind {min_clock_tree_path max_clock_tree_path} {
        set at [string first "timing_type : $kind" $text $pin]
        regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)} $text -> template values
        set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\("([^"]+)"\)}]
        regexp $pattern $text -> index
        set index [split $index ,]
        set values [split $values ,]
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $index]} {incr i} {
            if {$slew <= [lindex $index $i]} {
                set share [expr {($slew - [lindex $index $i-1]) / ([lindex $index $i] - [lindex $index $i-1])}]
                set delay [expr {[lindex $values $i-1] + $share * ([lindex $values $i] - [lindex $values $i-1])}]
                break
            }
        }
        lappend found $delay
    }
    return [expr {([lindex $found 0] + [lindex $found 1]) / 2.0}]
}

proc slow_arrival {pin} {
    with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
    if {![regexp {\(clk_core \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
        error "no rising clk_core arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins below a net, through the builder's buffers and clock gates
proc tap_registers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[string match ICG* [$master getName]]} {
            lappend found {*}[tap_registers [[$inst findITerm GCLK] getNet]]
        } elseif {[$inst findITerm Y] ne "NULL"} {
            lappend found {*}[tap_registers [[$inst findITerm Y] getNet]]
        } else {
            lappend found [sta::db_to_sta_pin $iterm]
        }
    }
    return $found
}

proc balance_taps {} {
    set pins {}
    set slew 0
    foreach entry $::quarter_nodes {
        set pin [sta::db_to_sta_pin [lindex $entry 2]]
        lappend pins [slow_arrival $pin]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set target [expr {[tcl::mathop::+ {*}$pins] / [llength $pins] + [view_insertion $slew]}]
    puts [format "tap target %.1f ps at SS" $target]
    set added {}
    foreach tap $::taps {
        set registers [tap_registers $tap]
        set sum 0.0
        foreach pin $registers {
            set sum [expr {$sum + [slow_arrival $pin]}]
        }
        set mean [expr {$sum / [llength $registers]}]
        set driver [[$tap getFirstOutput] getInst]
        set before [slow_arrival [sta::db_to_sta_pin [$driver findITerm A]]]
        set stage_delay 0.0
        set stages 0
        while {$target - $mean > $stage_delay / 2} {
            set input [[$driver findITerm A] getNet]
            lassign [$driver getLocation] x y
            incr stages
            set name [$driver getName]_delay_$stages
            set buffer [odb::dbInst_create $::block $::delay_master $name]
            $buffer setLocation [expr {$x + $stages * [dbu 1.08]}] $y
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $::block ${name}_clock]
            $net setSigType CLOCK
            # The spine's nets and cells are held, so the hold is lifted while the chain grows.
            set held [$input isDoNotTouch]
            $input setDoNotTouch 0
            $driver setDoNotTouch 0
            [$buffer findITerm A] connect $input
            [$buffer findITerm Y] connect $net
            [$driver findITerm A] disconnect
            [$driver findITerm A] connect $net
            $input setDoNotTouch $held
            $driver setDoNotTouch 1
            lappend added $buffer $net
            estimate_parasitics -placement
            set after [slow_arrival [sta::db_to_sta_pin [$driver findITerm A]]]
            set mean [expr {$mean + $after - $before}]
            set stage_delay [expr {$after - $before}]
            set before $after
        }

        # Last stage sized to the target
        # A whole stage moves the mean by 15 to 25 ps, which left one gated tap
        # 12 ps late and its port registers 33 ps after the mean arrival, so the
        # last stage takes whichever buffer brings the mean closest to the target.
        if {$stages > 0} {
            set last [[[$driver findITerm A] getNet] getFirstOutput]
            set last [$last getInst]
            set best [$last getMaster]
            set best_mean $mean
            foreach name $::delay_sizes {
                $last swapMaster [[ord::get_db] findMaster $name]
                estimate_parasitics -placement
                set trial [expr {$mean + [slow_arrival [sta::db_to_sta_pin [$driver findITerm A]]] - $before}]
                if {abs($trial - $target) < abs($best_mean - $target)} {
                    set best [$last getMaster]
                    set best_mean $trial
                }
            }
            $last swapMaster $best
            estimate_parasitics -placement
            set mean $best_mean
        }
        puts [format "tap %-28s %4d registers, %2d delay stages, last %s, mean %.1f ps at SS" [$tap getName] [llength $registers] $stages [expr {$stages > 0 ? [[$last getMaster] getName] : "none"}] $mean]
    }
    global_connect
    detailed_placement
    foreach {buffer net} $added {
        $buffer setPlacementStatus FIRM
        set_dont_touch [$buffer getName]
        set_dont_touch [$net getName]
    }
    estimate_parasitics -placement
}
