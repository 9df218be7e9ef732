# Abstract and timing view of the routed top, one corner a session

source [file join [file dirname [info script]] .. setup.tcl]

set corner $::env(VIEW_CORNER)
set views [file join $results views]
file mkdir $views

# The partitions are timed through their own views of the same corner.
read_libraries $corner
load_stage final
stage_settings

# The view's arcs must not count the clock port's driving cell, which the chip
# replaces by its own tree, so the constraints are read without set_driving_cell.
set source [open $::env(FLOW_SDC) r]
set constraints [file join $views ${level}_views_$corner.sdc]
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

if {$corner eq "SS"} {
    # Abstract
    # Every layer up to M9 is closed over the whole outline, so that the chip
    # routes nothing over the top. The M8 and M9 straps are its supply pins.
    set abstract [file join $views $level.lef]
    write_abstract_lef -bloat_occupied_layers $abstract
    set die [[ord::get_db_block] getDieArea]
    set width [format %.3f [microns [$die xMax]]]
    set height [format %.3f [microns [$die yMax]]]
    set channel [open $abstract r]
    set text [read $channel]
    close $channel

    # Supply pins
    # The abstract gives a supply pin only where a strap meets the outline. The
    # chip's grid drops onto the M8 and M9 straps anywhere over the top, so each
    # supply pin is written again with every strap of those layers.
    set supply_pins ""
    foreach net {VDD VSS} {
        append supply_pins "  PIN $net\n    DIRECTION INOUT ;\n    USE [expr {$net eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n"
        foreach layer $supply_only_layers {
            append supply_pins "      LAYER $layer ;\n"
            foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                    append supply_pins [format "        RECT  %.3f %.3f %.3f %.3f ;\n" \
                        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
                }
            }
        }
        append supply_pins "    END\n  END $net\n"
    }
    regsub -all {\n  PIN (VDD|VSS)\n.*?\n  END \1(?=\n)} $text "" text
    if {![regsub {\n  OBS\n} $text "\n$supply_pins  OBS\n" text]} {
        error "views: the abstract has no obstructions"
    }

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
