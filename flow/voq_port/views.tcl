# Abstract and timing view of the routed partition, one corner a session

source [file join [file dirname [info script]] .. setup.tcl]

set corner $::env(VIEW_CORNER)
set views [file join $results views]
file mkdir $views

read_libraries $corner
load_stage final
stage_settings

# The view's arcs must not count the clock port's driving cell, which the top
# replaces by its own tree, so the constraints are read without set_driving_cell.
set source [open $::env(FLOW_SDC) r]
set constraints [file join $views ${level}_views.sdc]
set copy [open $constraints w]
set continued 0
while {[gets $source line] >= 0} {
    if {$continued || [regexp {^\s*set_driving_cell\s} $line]} {
        set continued [string match {*\\} $line]
        continue
    }
    puts $copy $line
}
close $source
close $copy
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef [file join $results final.spef]

write_timing_model -library_name ${level}_$corner -cell_name $level [file join $views ${level}_$corner.lib]

# Abstract
# Every layer up to the supply top is closed over the whole outline, so that the top
# routes nothing over the partition.
if {$corner eq "SS"} {
    set abstract [file join $views $level.lef]
    write_abstract_lef -bloat_occupied_layers $abstract
    set die [[ord::get_db_block] getDieArea]
    set width [format %.3f [microns [$die xMax]]]
    set height [format %.3f [microns [$die yMax]]]
    set channel [open $abstract r]
    set text [read $channel]
    close $channel
    set whole {}
    foreach {match layer right top} [regexp -all -inline {LAYER (\S+) ;\s*RECT\s+0\s+0\s+([\d.]+)\s+([\d.]+)} $text] {
        if {abs($right - $width) < 0.001 && abs($top - $height) < 0.001} {
            lappend whole $layer
        }
    }
    set closed ""
    foreach layer [concat M1 $signal_layers] {
        if {$layer ni $whole} {
            append closed "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
        }
    }
    if {$closed ne "" && ![regsub {(\n\s*OBS\s*\n)} $text "\\1$closed" text]} {
        regsub "(\nEND $level\\s*\n)" $text "\n  OBS\n$closed  END\\1" text
    }
    set channel [open $abstract w]
    puts -nonewline $channel $text
    close $channel
}
