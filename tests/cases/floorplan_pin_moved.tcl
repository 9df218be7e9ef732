# A bad input for the floorplan check: the placed partition with rx_data[0] moved
# from the west edge to the east edge. The check must fail on it.

source [file join $::env(CHECK_TECH) tech.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(CASE_SOURCE)

set block [ord::get_db_block]
set die_width [[$block getDieArea] xMax]
set bpin [lindex [[$block findBTerm {rx_data[0]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set y1 [$box yMin]
set y2 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {$die_width - $width}] $y1 $die_width $y2
write_def $::env(CASE_OUTPUT)
