# Extraction, final timing and the hand-off files of a level

source [file join [file dirname [info script]] .. setup.tcl]
source [file join $flow_dir margins.tcl]

read_corner_libraries {SS FF TT}
load_stage 7_trim
stage_settings
read_constraints_after_tree

# Dead drivers
# Synthesis drives each scan output from a tie cell through a buffer. Stitching
# moves the port onto the chain, which leaves the buffer driving a net that keeps
# the port's name and nothing else. The pair is removed here, on the routed
# database, and the freed sites are filled again.
set block [ord::get_db_block]
set dead {}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] > 0 || [$net isSpecial]} continue
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads == 0 && $driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        lappend dead [$net getName]
    }
}
set removed 0
foreach name $dead {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
        set driver $iterm
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
        set tie [[lindex [$input getITerms] 0] getInst]
        if {[regexp {^TIE} [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $input
            incr removed
        }
    }
}
puts "removed $removed dead driver cells"
if {$removed > 0} {
    filler_placement $fill_cells
    global_connect
}

# Parasitics by the kit's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
# The kit has one set of rules, so every corner reads the same parasitics.
write_spef [file join $results final.spef]
foreach scene [sta::scenes] {
    read_spef -corner [$scene name] [file join $results final.spef]
}
run_hook finish_begin

# Threshold voltage recovery
# An LVT twin has the footprint and pins of its SLVT cell, so no wire moves.
# Cells on the paths that a swap leaves under the recovery's floor, or under
# the slack before the swaps if that was less, get their SLVT back.
if {[info exists vt_recovery_slack($level)]} {
    set swapped [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regsub {_SL$} $master {_L} twin]} continue
        set cell [get_lib_cells -quiet */$twin]
        if {$cell eq ""} continue
        set worst ""
        foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
            set slack [get_property $pin slack_max]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst ne "" && $worst > $vt_recovery_slack($level)} {
            dict set swapped [$inst getName] $master
        }
    }
    set slack_before [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    set floor [expr {min($slack_before, $vt_recovery_floor($level))}]
    dict for {name master} $swapped {
        regsub {_SL$} $master {_L} twin
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    }
    set restored 0
    for {set round 0} {$round < 5} {incr round} {
        set back {}
        foreach path [find_timing_paths -path_delay max -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[get_property $pin is_port]} continue
                set name [get_full_name [get_cells -of_objects $pin]]
                if {[dict exists $swapped $name]} {
                    lappend back $name
                }
            }
        }
        if {[llength $back] == 0} break
        foreach name [lsort -unique $back] {
            replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $swapped $name]] 0]
            dict unset swapped $name
            incr restored
        }
    }
    set slack_after [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
    puts "threshold voltage recovery: [dict size $swapped] cells from SLVT to LVT, $restored given back, setup slack [format %.2f $slack_before] to [format %.2f $slack_after] ps"
}

# Threshold voltage repair
# The routed repair prices most nets by a quick extraction, and on the top it
# left an east credit input 0.6 ps short by the full one (two small buffers on
# a long net). A cell on a path under this floor, in ps, takes its SLVT twin,
# which has the same footprint and pins, so no wire moves. Twins on the
# don't-use list are left out.
set vt_repair_floor 3
set repaired {}
for {set round 0} {$round < 5} {incr round} {
    set faster {}
    foreach path [find_timing_paths -path_delay max -slack_max $vt_repair_floor -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set name [get_full_name [get_cells -of_objects $pin]]
            set master [[[$block findInst $name] getMaster] getName]
            if {![regsub {_(R|L)$} $master {_SL} twin]} continue
            set usable [expr {[get_lib_cells -quiet */$twin] ne ""}]
            foreach pattern $dont_use_cells {
                if {[string match $pattern $twin]} {
                    set usable 0
                }
            }
            if {$usable} {
                dict set faster $name $twin
            }
        }
    }
    if {[dict size $faster] == 0} break
    dict for {name twin} $faster {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
        lappend repaired $name
    }
}
set slack_now [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
puts "threshold voltage repair: [llength [lsort -unique $repaired]] cells to SLVT, setup slack [format %.2f $slack_now] ps"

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
