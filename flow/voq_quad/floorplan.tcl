# Top floorplan

source [file join [file dirname [info script]] .. setup.tcl]

read_libraries SS
load_netlist
read_constraints
run_hook floorplan_begin

set block [ord::get_db_block]

# Partitions
set partitions {}
for {set port 0} {$port < 4} {incr port} {
    set inst [$block findInst u_port$port]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "floorplan: u_port$port is missing or is not a hardened block"
    }
    lappend partitions $inst
}
set partition_width [microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [microns [[[lindex $partitions 0] getMaster] getHeight]]

# Outline
# The four partitions stack on the west side with plain 12 um channels between them.
# The east strip beside them holds the top's own logic. Its width is set by the
# vertical wires of the crossbar trunks, not by area. A column of rows west of the
# partitions holds a buffer for every receive and credit pin, and is 16.2 um wide
# because rows narrower than about 14 um beside a macro get no taps.
set west_gap 21.6
set seam 4.32
set strip_width 115.02
set channel_height 12.0
set edge_gap 2.16
set die_width [snap [expr {$west_gap + $partition_width + $seam + $strip_width}] 0.216]
set die_height [snap [expr {4 * $partition_height + 3 * $channel_height + 2 * $edge_gap}] 0.27]
set margin_x 1.08
set margin_y 0.54
initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]]
source [file join $::env(FLOW_TECH) tracks.tcl]
stage_settings

set strip_west [expr {$die_width - $strip_width}]
# Each partition's origin sits on a multiple of 0.192 um in y and 0.048 um in x,
# where the M4, M5 and M6 tracks of both levels coincide, so that every partition
# pin lies on a track of the top. Rounding keeps each channel at most 12 um.
set partition_south {}
set y [expr {floor(($die_height - $edge_gap - $partition_height) / 0.192) * 0.192}]
set x [expr {ceil($west_gap / 0.048) * 0.048}]
for {set port 0} {$port < 4} {incr port} {
    if {$port > 0} {
        set y [expr {ceil(($y - $partition_height - $channel_height) / 0.192 - 1e-9) * 0.192}]
    }
    lappend partition_south $y
    place_macro -macro_name u_port$port -location [list $x $y] -orientation R0 -exact
    [lindex $partitions $port] setPlacementStatus FIRM
}

# Partition keep-outs
# Rows end at the partitions, so no cell lands in a channel.
foreach inst $partitions {
    odb::dbBox_create $inst [dbu $seam] [dbu [expr {$channel_height / 2}]] \
        [dbu $seam] [dbu [expr {$channel_height / 2}]]
}

set channel [open [file join $reports floorplan.rpt] w]
puts $channel "partition         [format %.3f $partition_width] x [format %.3f $partition_height] um"
puts $channel "die               [format %.3f $die_width] x [format %.3f $die_height] um, aspect [format %.2f [expr {$die_height / $die_width}]]"
puts $channel "east strip        x from [format %.3f $strip_west], [format %.3f $strip_width] um wide"
puts $channel "channels          [format %.1f $channel_height] um"
close $channel

# Route table copies
# Copy A stands at the height of the boundary between ports 0 and 1, which share it,
# and copy B at the boundary between ports 2 and 3. Each copy is a row of four SRAMs
# at the strip's west side, in mirrored pairs whose pins (left edge, M4) face a
# shared channel.
set sram_channel 4.32
set halo 2.16
foreach copy {a b} upper {0 2} {
    set srams {}
    foreach inst [find_instances fakeram7_256x32 "^u_route\\.u_copy_$copy\\..*\\\[(\\d)\\\]"] {
        regexp {\[(\d)\]} [string map {\\ {}} [$inst getName]] -> bank
        lappend srams [list $bank $inst]
    }
    if {[llength $srams] != 4} {
        error "floorplan: expected 4 SRAMs in route copy [string toupper $copy], found [llength $srams]"
    }
    set sram_width [microns [[[lindex $srams 0 1] getMaster] getWidth]]
    set sram_height [microns [[[lindex $srams 0 1] getMaster] getHeight]]
    set boundary [expr {([lindex $partition_south $upper] + [lindex $partition_south [expr {$upper + 1}]] + $partition_height) / 2}]
    set south [expr {round(($boundary - $sram_height / 2) / 0.048) * 0.048}]
    set west [expr {$strip_west + $halo + 2.16}]
    foreach entry [lsort -integer -index 0 $srams] {
        lassign $entry position inst
        set pair [expr {$position / 2}]
        set x [expr {$west + $pair * (2 * $sram_width + $sram_channel) + ($position % 2) * ($sram_width + $sram_channel)}]
        set orientation [expr {$position % 2 ? "R0" : "MY"}]
        place_macro -macro_name [$inst getName] -location [list $x $south] -orientation $orientation
        $inst setPlacementStatus FIRM
        odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
    }
}

# Placement guidance
# Registers are found by their RTL names, and the channel groups take the logic of
# their input cones (the 4:1 muxes) along.
source [file join $flow_dir guidance.tcl]
set strip_east [expr {$die_width - $margin_x}]
set source_width 30.24
set channel_width 36.72
set middle_west [expr {$strip_west + $source_width}]
set middle_east [expr {$strip_east - $channel_width}]
for {set port 0} {$port < 4} {incr port} {
    set y [lindex $partition_south $port]
    guide crossbar_source_$port [registers_named "^u_xbar\\.g_source\\\[$port\\\]\\."] 0 \
        [list $strip_west $y $middle_west [expr {$y + $partition_height}]]
}
set band_height [expr {($die_height - 2 * $margin_y) / 8.0}]
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    set top [expr {$die_height - $margin_y - $channel_index * $band_height}]
    guide channel_$channel_index [registers_named "^u_xbar\\.g_channel\\\[$channel_index\\\]\\."] 6 \
        [list $middle_east [expr {$top - $band_height}] $strip_east $top]
}
set middle [expr {$die_height / 2}]
# The configuration registers feed all four partitions, so they stand with the
# allocator in the middle of the strip, which halves their longest wire.
set configuration {(threshold|up_limit|east_limit|east_closed|inject_single|inject_double)\[}
guide allocator [concat [registers_named {^u_(alloc|eastcredit)\.}] [registers_named "^u_regs\\.$configuration"]] 6 \
    [list $middle_west [expr {$middle - 90.0}] $middle_east [expr {$middle + 90.0}]]
guide register_port [registers_named "^u_regs\\.(?!$configuration)"] 6 \
    [list $middle_west [expr {$die_height - $margin_y - 60.0}] $middle_east [expr {$die_height - $margin_y}]]
make_regions [file join $reports guidance.rpt]

# Taps and endcaps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# West column rows
# The port buffers need rows only at the heights of each partition's receive
# pins, so the column's other rows are taken out with their taps. That saves
# about 3,800 tap cells.
set column_east [expr {[[[lindex $partitions 0] getBBox] xMin] - [dbu $seam]}]
set band_margin [dbu 5.0]
set bands {}
foreach inst $partitions {
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {![string match rx_* [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        if {$low eq "" || [$box yMin] < $low} {
            set low [$box yMin]
        }
        if {$high eq "" || [$box yMax] > $high} {
            set high [$box yMax]
        }
    }
    lappend bands [list [expr {$low - $band_margin}] [expr {$high + $band_margin}]]
}
set removed_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $column_east} continue
    set needed 0
    foreach band $bands {
        if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
            set needed 1
        }
    }
    if {!$needed} {
        lappend removed_rows [list [$box yMin] [$box yMax]]
        odb::dbRow_destroy $row
    }
}
set removed_taps 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_master} continue
    set box [$inst getBBox]
    if {[$box xMax] > $column_east} continue
    foreach span $removed_rows {
        if {[$box yMin] >= [lindex $span 0] && [$box yMax] <= [lindex $span 1]} {
            odb::dbInst_destroy $inst
            incr removed_taps
            break
        }
    }
}
puts "west column: [llength $removed_rows] rows and $removed_taps taps taken out"

# Taps inside the rows
# The kit allows a cell 30 um from its tap. tapcell staggers its taps 25 um apart
# over pairs of rows, two inside each 114 um row of the strip, where one in the
# middle keeps every cell within 28.5 um of a tap in its own row. Each row keeps
# its endcaps and takes the fewest taps, evenly spaced, that stay within reach.
set tap_reach 28.5
set tap [[ord::get_db] findMaster $tap_master]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set inner_taps 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq $tap && [string match TAP_* [$inst getName]]} {
        odb::dbInst_destroy $inst
        incr inner_taps -1
    }
}
set row_index 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set span [expr {[$box xMax] - [$box xMin] - [$tap getWidth]}]
    set count [expr {int(ceil($span / (2.0 * [dbu $tap_reach]))) - 1}]
    for {set k 1} {$k <= $count} {incr k} {
        set x [expr {[$box xMin] + $site_width * round(double($k) * $span / ($count + 1) / $site_width)}]
        set inst [odb::dbInst_create $block $tap TAP_ROW_${row_index}_$k]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
        incr inner_taps
    }
    incr row_index
}
puts "taps inside the rows: $inner_taps more than tapcell placed"

# Power grid and bumps
source [file join [file dirname [info script]] pdn.tcl]
source [file join [file dirname [info script]] bumps.tcl]

# Pins
# Pins go in after the grid, so that none lands on a strap. Each partition's
# receive and credit pins face the die's west edge, so every top pin takes the
# height and layer of the partition pin it feeds and the wire runs straight across.
foreach inst $partitions {
    regexp {\d} [$inst getName] port
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^rx_(.*)$} $pin -> suffix]} continue
        set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        place_pin -pin_name "rx${port}_$suffix" -layer $layer -location [list 0 $y] -force_to_die_boundary
    }
}

# Channels take equal bands of the east edge from north to south. The register
# port, clocks, resets and scan pins sit on the north edge above the strip, with
# clk_core in the middle of it where the clock trunk starts.
set band_pins {}
for {set channel_index 0} {$channel_index < 8} {incr channel_index} {
    set top [expr {$die_height - $channel_index * $die_height / 8.0}]
    set_io_pin_constraint -pin_names [get_ports "tx${channel_index}_*"] \
        -region right:[format %.3f [expr {$top - $die_height / 8.0 + 1.0}]]-[format %.3f [expr {$top - 1.0}]]
}
place_pin -pin_name clk_core -layer $pin_layer(north) -location [list [expr {($strip_west + $die_width) / 2}] $die_height] -force_to_die_boundary
set north_pins [get_ports {reg_* clk_reg rst_core_n rst_reg_n scan_*}]
set_io_pin_constraint -pin_names $north_pins -region top:[format %.3f [expr {$strip_west + 2.0}]]-[format %.3f [expr {$die_width - 2.0}]]
place_pins -hor_layers [list $pin_layer(east) M6] -ver_layers [list $pin_layer(north) M7] \
    -corner_avoidance 2.0 -min_distance 2 -min_distance_in_tracks

run_hook floorplan_end
report_design_area
save_stage 1_floorplan
