# Port delays of the quad as timed on the partition's views, one corner a session

set corner $::env(FLAT_CORNER)
set output [file normalize $::env(FLAT_PORT_BUDGETS)]
set top voq_quad
set partition voq_port
set openroad [expr {[info commands ::ord::get_db] ne ""}]

foreach name {FLAT_TOP_TECH FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_SDC} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        error "port budgets: $name names no file or an empty one"
    }
}
set views $::env(FLAT_PARTITION_VIEWS)
set partition_lef [file join $views $partition.lef]
set partition_lib [file join $views ${partition}_$corner.lib]
foreach file [list $partition_lef $partition_lib] {
    if {![file isfile $file]} {
        error "port budgets: $file is missing"
    }
}

# Libraries, netlist and parasitics
source $::env(FLAT_TOP_TECH)
if {$openroad} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs [list $partition_lef]] {
        read_lef $lef
    }
}
foreach lib [concat $liberty_cells($corner) $macro_liberty [list $partition_lib]] {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design $top
read_spef $::env(FLAT_TOP_SPEF)

# Constraints, after the tree, as the top's final stage reads them
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Port delays only
set written [file join [file dirname $output] port_budgets_${corner}_all.sdc]
write_sdc $written
set channel [open $written r]
set lines [split [read $channel] \n]
close $channel
file delete $written

set count 0
set channel [open $output w]
puts $channel "# Written by flow/flat/port_budgets.tcl: port delays of $top on the views of $partition at $corner"
foreach line $lines {
    if {[regexp {^set_(input|output)_delay } $line]} {
        puts $channel $line
        incr count
    }
}
close $channel
if {$count == 0} {
    error "port budgets: $top has no port delay at $corner"
}
puts "port budgets $corner: $count port delays in $output"
