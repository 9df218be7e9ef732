# Port slack of the routed level at one corner, with its parasitics

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir handoff port_slack.tcl]

set corner $::env(HANDOFF_CORNER)
set output [file normalize $::env(HANDOFF_OUTPUT)]
file mkdir $output

read_libraries $corner
load_stage final
stage_settings

# Port budgets from the clock edge
# The views hold no register whose clock arrival the budgets could count from,
# so both sides of the comparison read the constraints as before the tree.
set ::clock_tree_built 0
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef [file join $results final.spef]

foreach table [split [expr {[info exists ::env(HANDOFF_BLOCK_TABLES)] ? $::env(HANDOFF_BLOCK_TABLES) : ""}]] {
    if {$table ne ""} {
        read_block_table $table
    }
}
write_port_slack [file join $output ${level}_${corner}_routed.txt]
