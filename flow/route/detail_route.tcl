# Detailed route and filler cells

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_corner_libraries {SS FF}
load_stage 6_groute
stage_settings
read_constraints_after_tree
run_hook droute_begin

# Routing
set_thread_count $::env(FLOW_THREADS)
detailed_route -output_drc [file join $reports droute_drc.rpt] -droute_end_iter 64 -verbose 1
run_hook droute_end

# Filler cells
filler_placement $fill_cells
check_placement -verbose
global_connect

save_stage 7_route
