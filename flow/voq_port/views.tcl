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

    # Supply pins in pieces
    # The top's drop analysis draws a pin shape's current at the shape's centre,
    # so one shape for a whole M6 strap would feed the partition's current into
    # the top's grid at three points a strap. The straps are listed in pieces of
    # 5.4 um. The top's M7 straps stand on a 10.8 um pitch from x = 2 um and the
    # partitions at multiples of 10.8 um, so a piece ends midway between two of
    # them and no via of the top's grid spans two pieces.
    set piece_length 5.4
    set piece_phase 2.784
    set pieced {}
    set supply_pin ""
    set supply_layer ""
    foreach line [split $text "\n"] {
        if {[regexp {^(\s*)RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s*;} $line -> indent left bottom right top]
                && $supply_pin ne "" && $supply_layer eq "M6" && $right - $left > 10.8} {
            set from $left
            set cut [expr {$piece_phase + ceil(($left - $piece_phase) / $piece_length) * $piece_length}]
            while {$cut < $right} {
                if {$cut > $from} {
                    lappend pieced [format "%sRECT  %.3f %s %.3f %s ;" $indent $from $bottom $cut $top]
                    set from $cut
                }
                set cut [expr {$cut + $piece_length}]
            }
            lappend pieced [format "%sRECT  %.3f %s %.3f %s ;" $indent $from $bottom $right $top]
            continue
        }
        if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set supply_pin [expr {$name in {VDD VSS} ? $name : ""}]
        } elseif {[regexp {^\s*(END\s+\S+|OBS)\s*$} $line]} {
            set supply_pin ""
        }
        regexp {^\s*LAYER\s+(\S+)\s*;} $line -> supply_layer
        lappend pieced $line
    }
    set text [join $pieced "\n"]

    set channel [open $abstract w]
    puts -nonewline $channel $text
    close $channel
}
