# Port slack of a level on its own abstract and timing view at one corner, in
# an instance of the view under a wrapper with the level's ports

source [file join [file dirname [info script]] port_slack.tcl]

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set views $::env(HANDOFF_VIEWS)
set output [file normalize $::env(HANDOFF_OUTPUT)]
file mkdir $output
source $::env(HANDOFF_TECH)

# The boundary's driving cell comes from the kit's cells.
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef [file join $views $level.lef]
foreach lib $liberty_cells($corner) {
    read_liberty $lib
}
read_liberty [file join $views ${level}_$corner.lib]

# Wrapper
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
    error "view ports: [file join $views $level.lef] holds no $level"
}
set buses [dict create]
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
        set high [expr {[dict exists $buses $bus] ? max($bit, [lindex [dict get $buses $bus] 1]) : $bit}]
        dict set buses $bus [list $direction $high]
    } else {
        dict set buses $name [list $direction ""]
    }
}
set wrapper [file join $output ${level}_wrapper.v]
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper ([join [dict keys $buses] {, }]);"
set connections {}
dict for {name entry} $buses {
    lassign $entry direction high
    puts $channel "  $direction [expr {$high eq "" ? "" : "\[$high:0\] "}]$name;"
    lappend connections ".$name\($name\)"
}
puts $channel "  $level u_$level ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${level}_wrapper

set ::clock_tree_built 0
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_port_slack [file join $output ${level}_${corner}_views.txt]
