# Top placement

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_libraries SS
load_stage 2_scan_swap
stage_settings
read_constraints
run_hook place_begin

# Global placement
# The strip is set by its wires and is under a fifth full, so a low target density
# spreads the crossbar and leaves room for the trunk repeaters. scan_en is left
# alone until its tree is built by location.
set_dont_touch [get_nets scan_en]

# The column of rows west of the partitions is kept for the port buffers. Cells
# that global placement spreads into it are walled off from the strip by the
# partitions, so a blockage covers it until the buffers go in.
set block [ord::get_db_block]
set partition_west [[[$block findInst u_port0] getBBox] xMin]
set keep_out [[[$block findInst u_port0] getHalo] xMin]
set column [odb::dbBlockage_create $block 0 0 [expr {$partition_west - $keep_out}] [[$block getDieArea] yMax]]
global_placement -timing_driven -density 0.35

# Guidance regions served global placement only
source [file join $flow_dir guidance.tcl]
lift_guidance

# Scan chains by location
# The partitions' chains pass through on scan_in[15:0] and scan_out[15:0]. The
# top's own flops take four chains on clk_core and one on clk_reg.
unset_dont_touch [get_nets scan_en]
# scan_en is timed only in shift, at 10 ns, so the top's tree takes twice the
# partition's loads a buffer and saves about 270 buffers.
set scan_enable_fanout 48
set scan_chains {{clk_core 16} {clk_core 17} {clk_core 18} {clk_core 19} {clk_reg 20}}
source [file join $flow_dir scan stitch.tcl]
save_stage 3_global_place

# Port buffers
# Every port that switches gets a buffer of its own, the receive and credit pins
# too, whose buffers sit in the column of rows west of the partitions.
odb::dbBlockage_destroy $column
buffer_ports -inputs -outputs

# Output buffers behind a driver of their own
# Nearly every east output leaves its flop through the inverter that synthesis
# adds for the flop's inverted output, and that inverter drives nothing but
# the port. A port buffer behind it adds a cell and a stage and isolates
# nothing more, so it comes off again, 2,656 cells of the top's ceiling. Ports
# fed by a partition's pin keep theirs.
set repeated {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match output* [$buffer getName]]} continue
    set feed [[$buffer findITerm A] getNet]
    if {[llength [$feed getBTerms]] || [llength [$feed getITerms]] != 2} continue
    foreach iterm [$feed getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
            lappend repeated [$buffer getName]
        }
    }
}
remove_buffers {*}$repeated
puts "port buffers: [llength $repeated] output buffers behind a driver of their own taken out"

# Repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin(place,$level)
detailed_placement
improve_placement

# Improvement moves cells after the repair, which left the partition's read mux
# 179 ps short at this stage, so the repair runs once more on the final spots.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin(place,$level)
detailed_placement
check_placement -verbose
source [file join $flow_dir check placed_checks.tcl]
run_hook place_end

# Reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} \
    > [file join $reports place_setup.rpt]
report_tns > [file join $reports place_summary.rpt]
report_wns >> [file join $reports place_summary.rpt]
report_design_area >> [file join $reports place_summary.rpt]
source [file join $flow_dir report cell_counts.tcl]

save_stage 4_place
