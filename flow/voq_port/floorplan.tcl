# Partition floorplan

source [file join [file dirname [info script]] .. setup.tcl]

read_libraries SS
load_netlist
read_constraints
run_hook floorplan_begin

# Area of the netlist
set block [ord::get_db_block]
set macro_area 0.0
set cell_area 0.0
set flops 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_L$} [$master getName] -> drive]} {
        set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_L]
        set scan_growth [expr {$scan_growth + [microns [expr {[$scan_master getWidth] - [$master getWidth]}]] * [microns [$master getHeight]]}]
        incr flops
    }
}

# Outline
# The outline keeps the aspect of the stack in the top (270 by 165). Placed cells are
# taken as the scan netlist plus 6% for repair buffers, taps and endcaps.
set utilization 0.63
set aspect [expr {165.0 / 270.0}]
set placed_allowance 1.06
set placed_area [expr {($cell_area + $scan_growth) * $placed_allowance}]
set core_area [expr {($macro_area + $placed_area) / $utilization}]
set row_height 0.27
set site_width 0.054
set core_width [snap [expr {sqrt($core_area / $aspect)}] [expr {4 * $site_width}]]
set core_height [snap [expr {$core_area / $core_width}] $row_height]

# The outline was frozen with the RTL, at 63% of that netlist (core 270.864 by
# 165.510 um). A later netlist that would need more keeps the frozen outline
# and places denser, since the top's floorplan and the outline limit rest on it.
set frozen_width 270.864
set frozen_height 165.510
if {$core_width * $core_height > $frozen_width * $frozen_height} {
    set core_width $frozen_width
    set core_height $frozen_height
}
set margin_x 1.08
set margin_y 0.54
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set channel [open [file join $reports floorplan.rpt] w]
puts $channel "macro area        [format %.1f $macro_area] um2"
puts $channel "netlist cells     [format %.1f $cell_area] um2"
puts $channel "scan swap growth  [format %.1f $scan_growth] um2 ($flops flops)"
puts $channel "placed estimate   [format %.1f $placed_area] um2 (x $placed_allowance)"
puts $channel "core target       [format %.1f $core_area] um2 at [expr {100 * $utilization}]%"
puts $channel "core              [format %.3f $core_width] x [format %.3f $core_height] um, [format %.1f [expr {100 * ($macro_area + $placed_area) / ($core_width * $core_height)}]]% of it"
puts $channel "die               [format %.3f $die_width] x [format %.3f $die_height] um"
close $channel

initialize_floorplan -site $place_site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [file join $::env(FLOW_TECH) tracks.tcl]
stage_settings

# Data SRAM row
# Ordered by slice, so that the four banks of one 128-bit slice stand together and
# each slice's read mux stays local. Even positions are mirrored so that every pair
# turns its pins (left edge, M4) into the channel between them. The row leaves a
# column at the west edge for the receive registers.
set sram_channel 4.32
set halo 2.16
set row_west [expr {$margin_x + 18.9}]
set row_south [snap $margin_y 0.048]
set srams {}
foreach inst [find_instances fakeram_256x128 {^u_buffer\.bank\[\d\]\.u_slice\d\.}] {
    regexp {bank\[(\d)\]\.u_slice(\d)} [string map {\\ {}} [$inst getName]] -> bank slice
    lappend srams [list [expr {4 * $slice + $bank}] $inst]
}
if {[llength $srams] != 12} {
    error "floorplan: expected 12 data SRAMs under u_buffer, found [llength $srams]"
}
set sram_width [microns [[[lindex $srams 0 1] getMaster] getWidth]]
set sram_height [microns [[[lindex $srams 0 1] getMaster] getHeight]]
foreach entry [lsort -integer -index 0 $srams] {
    lassign $entry position inst
    set pair [expr {$position / 2}]
    set x [expr {$row_west + $pair * (2 * $sram_width + $sram_channel) + ($position % 2) * ($sram_width + $sram_channel)}]
    set orientation [expr {$position % 2 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list $x $row_south] -orientation $orientation
    $inst setPlacementStatus FIRM
}
set row_north [expr {$row_south + $sram_height}]

# Descriptor register files
# They stand against the north edge near its east end, beside the queue table, in
# one row with every pin edge facing west into a channel of its own. Two pin
# columns in one channel left the router about 480 violations at their pins.
# Each west edge lies 24 nm past an M5 track, which puts the pins midway between
# two tracks. A file whose pins stood on a track got about 150 violations where
# its supply bars end next to the pins, and the files midway got none.
set regfiles {}
foreach inst [find_instances fakeregfile_128x64 {^u_buffer\.bank\[\d\]\.u_desc\.}] {
    regexp {bank\[(\d)\]} [string map {\\ {}} [$inst getName]] -> bank
    lappend regfiles [list $bank $inst]
}
if {[llength $regfiles] != 4} {
    error "floorplan: expected 4 descriptor register files under u_buffer, found [llength $regfiles]"
}
set regfile_width [microns [[[lindex $regfiles 0 1] getMaster] getWidth]]
set regfile_height [microns [[[lindex $regfiles 0 1] getMaster] getHeight]]
set regfile_east [expr {$margin_x + $core_width - 32.4}]
set regfile_west [expr {$regfile_east - 4 * $regfile_width - 3 * $sram_channel}]
set regfile_south [expr {floor(($margin_y + $core_height - $regfile_height) / 0.048) * 0.048}]
foreach entry [lsort -integer -index 0 $regfiles] {
    lassign $entry position inst
    set x [expr {$regfile_west + $position * ($regfile_width + $sram_channel)}]
    set x [expr {floor(($x - 0.024) / 0.048) * 0.048 + 0.024}]
    place_macro -macro_name [$inst getName] -location [list $x $regfile_south] -orientation R0
    $inst setPlacementStatus FIRM
}

# Keep-outs
# Rows stop a halo short of every macro. The mouths of the SRAM pin channels get a
# soft blockage, so that global placement leaves room for the wires that leave them.
foreach inst [concat [find_instances fakeram_256x128 {.}] [find_instances fakeregfile_128x64 {.}]] {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
}
for {set pair 0} {$pair < 6} {incr pair} {
    set channel_west [expr {$row_west + $pair * (2 * $sram_width + $sram_channel) + $sram_width}]
    create_blockage -region [list [expr {$channel_west - $halo}] [expr {$row_north + $halo}] \
        [expr {$channel_west + $sram_channel + $halo}] [expr {$row_north + $halo + 6.48}]] -soft
}

# Pin groups
set west_pins [get_ports {rx_*}]
set east_pins {}
foreach port [get_ports *] {
    if {![string match rx_* [get_name $port]] && [get_name $port] ne "clk_core"} {
        lappend east_pins $port
    }
}

# Placement guidance
# The boundary registers, found by their ports, start next to their edge: the west
# column beside the SRAM row for the receive side, a column along the east edge for
# all others. Clock, reset and scan ports are left out, and so is the crossbar
# source register (xb_*). It sits between the ECC decoder and the east pins, and in
# the east column it left the decoder's cycle about 60 ps short after routing, while
# its own output budget has about 100 ps to spare wherever the placer puts it.
source [file join $flow_dir guidance.tcl]
set boundary_width 16.2
set west_registers [port_registers $west_pins]
set east_registers [port_registers [get_ports {rt_* al_* credit_ok* cfg_* ev_*}]]
guide west_boundary $west_registers 0 \
    [list $margin_x $margin_y [expr {$margin_x + $boundary_width}] [expr {$margin_y + $core_height}]]
guide east_boundary $east_registers 0 \
    [list [expr {$margin_x + $core_width - $boundary_width}] $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
make_regions [file join $reports guidance.rpt]

# Taps and endcaps
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $halo -halo_width_y $halo

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

# Pins
# Receive pins face the link layer on the west edge and all others face the top's
# strip on the east edge. The clock pin sits mid-height on the east edge, where the
# top's spine arrives. Pins go in after the grid, so that none lands on a strap.
place_pin -pin_name clk_core -layer $pin_layer(east) -location [list $die_width [expr {$die_height / 2}]] -force_to_die_boundary
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $east_pins -region right:*
place_pins -hor_layers [list $pin_layer(west) M6] -ver_layers M5 -corner_avoidance 2.0 -min_distance 4 -min_distance_in_tracks

run_hook floorplan_end
report_design_area
save_stage 1_floorplan
