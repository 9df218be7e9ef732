# Synthesis of one level with gatesyn
# gatesyn tools/synth.tcl top=NAME files=LIST tech=TECH_TCL sdc=SDC out=DIR [blackbox=MODULE] [block_lib=LIB] [parameter=NAME=VALUE]

foreach word $argv {
    if {![regexp {^(\w+)=(.*)$} $word -> key value]} {
        error "synth.tcl: expected key=value, got '$word'"
    }
    dict lappend options $key $value
}
foreach key {top files tech sdc out} {
    if {![dict exists $options $key]} { error "synth.tcl: $key= is missing" }
    set $key [lindex [dict get $options $key] 0]
}
set blackboxes [expr {[dict exists $options blackbox] ? [dict get $options blackbox] : {}}]
set block_libs [expr {[dict exists $options block_lib] ? [dict get $options block_lib] : {}}]
set parameters [expr {[dict exists $options parameter] ? [dict get $options parameter] : {}}]
set repository [file normalize [file join [file dirname [info script]] ..]]
file mkdir $out

set_thread_count 4

# Libraries
source $tech
source [file join $repository flow cells dont_use.tcl]
source [file join $repository flow cells clock_cells.tcl]
read_liberty {*}$liberty_cells(SS)
read_liberty {*}$macro_liberty
foreach lib $block_libs {
    read_liberty $lib
}
set_dont_use $dont_use_cells
read_lef $tech_lef {*}$cell_lefs {*}$macro_lefs
flow_source [file join [file dirname $tech] rc.tcl]

# Buffers that layout will add
# The HB delay cells are the smallest buffers of the library and stay usable for
# hold repair, so the estimate is told which buffers the ports and repair take.
set_layout_estimate -port_buffer BUFx4_ASAP7_75t_L -figures {input_buffer BUFx2_ASAP7_75t_L repair_buffer BUFx2_ASAP7_75t_L}
set_port_buffer BUFx2_ASAP7_75t_L
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers keep their names, sense and number, so that the RTL check pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# RTL
set channel [open $files r]
set rtl_files {}
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend rtl_files $line }
}
close $channel
set read_options [list -top $top]
foreach module $blackboxes {
    lappend read_options -blackbox $module
}
foreach parameter $parameters {
    lappend read_options -parameter $parameter
}
read_rtl {*}$read_options {*}$rtl_files
link_design $top

# Instantiated clock gates stay, also those whose enable is constant
set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# Constraints of the functional mode
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, which the SDC
# states only once the tree is built. A zero latency keeps the estimate from
# taking the tree's depth off the outputs and giving it to the inputs.
set_clock_latency 0 [all_clocks]

# The inner stages guide the equivalence check and leave the netlist as it is
synthesize -effort medium -stages [file join $out stages]

# Results
write_netlist [file join $out $top.v]
file copy -force $sdc [file join $out $top.sdc]
report_results > [file join $out results.rpt]
report_cell_usage -flat > [file join $out cells.rpt]
report_checks -path_count 20 -group_path_count 20 > [file join $out timing.rpt]
report_estimate -path_count 4 > [file join $out estimate.rpt]
report_check_types > [file join $out electrical.rpt]
write_register_record -flat [file join $out registers.tsv]
report_self_check > [file join $out self_check.rpt]
