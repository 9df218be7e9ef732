# Extraction, final timing and the hand-off files of a level

source [file join [file dirname [info script]] .. setup.tcl]

read_corner_libraries {SS FF TT}
load_stage 7_route
stage_settings
read_constraints_after_tree

# Parasitics by the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
# The kit has one set of rules, so every corner reads the same parasitics.
write_spef [file join $results final.spef]
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] [file join $results final.spef]
}
run_hook finish_begin

# Reports
source [file join $flow_dir report stage_reports.tcl]
stage_reports final
source [file join $flow_dir report port_skew.tcl]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.rpt]

# Hand-off files
write_db [file join $results final.odb]
write_def [file join $results final.def]
write_verilog [file join $results final.v]
write_sdc [file join $results final.sdc]
