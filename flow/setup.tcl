# Libraries, cell lists and stage files shared by the layout stages of both levels

set flow_dir [file normalize [file dirname [info script]]]
set level $::env(FLOW_LEVEL)
set results [file normalize $::env(FLOW_RESULTS)]
set reports [file join $results reports]
file mkdir $results $reports

set_thread_count $::env(FLOW_THREADS)

# Technology and cell lists
source [file join $::env(FLOW_TECH) tech.tcl]
source [file join $flow_dir cells dont_use.tcl]
source [file join $flow_dir cells clock_cells.tcl]

set tap_master TAPCELL_ASAP7_75t_L

# A partition placed in the top comes as an abstract and one timing view per corner
set block_lefs {}
set block_views {}
if {[info exists ::env(FLOW_BLOCK_VIEWS)] && $::env(FLOW_BLOCK_VIEWS) ne ""} {
    foreach block $::env(FLOW_BLOCKS) {
        lappend block_lefs [file join $::env(FLOW_BLOCK_VIEWS) $block.lef]
        lappend block_views $block
    }
}

proc read_libraries {corner} {
    foreach lib $::liberty_cells($corner) {
        read_liberty $lib
    }
    foreach lib $::macro_liberty {
        read_liberty $lib
    }
    foreach block $::block_views {
        read_liberty [file join $::env(FLOW_BLOCK_VIEWS) ${block}_$corner.lib]
    }
}

# Slow and fast corners together, for repair of setup and hold in one pass
proc read_corner_libraries {corners} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $::liberty_cells($corner) $::macro_liberty] {
            read_liberty -corner $corner $lib
        }
        foreach block $::block_views {
            read_liberty -corner $corner [file join $::env(FLOW_BLOCK_VIEWS) ${block}_$corner.lib]
        }
    }
}

proc read_physical {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::macro_lefs $::block_lefs] {
        read_lef $lef
    }
}

# Stage databases
proc load_netlist {} {
    read_physical
    read_verilog $::env(FLOW_NETLIST)
    link_design $::level
}

proc load_stage {name} {
    read_db [file join $::results $name.odb]
}

proc save_stage {name} {
    write_db [file join $::results $name.odb]
    write_def [file join $::results $name.def]
    write_verilog [file join $::results $name.v]
}

# Settings every stage repeats after loading
proc stage_settings {} {
    set_dont_use $::dont_use_cells
    source [file join $::flow_dir tech rc_fitted_$::level.tcl]
    apply_cut_resistance
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_clock_routing_layer-$::max_clock_routing_layer
}

# Via resistance for extraction
# Extraction takes a via's resistance from the technology's cut layer, which
# is 0 unless set. The sign-off extraction counts the platform's values, and a
# 700 um path across the top read 57 ps better without them.
proc apply_cut_resistance {} {
    set tech [ord::get_db_tech]
    foreach {cut ohms} $::cut_resistance {
        [$tech findLayer $cut] setResistance $ohms
    }
}

# Behind the tree the port budgets count from the mean clock arrival, which the
# constraints find only once the tree is marked as built.
proc read_constraints {} {
    read_sdc $::env(FLOW_SDC)
}

proc read_constraints_after_tree {} {
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
}

# Tool-specific additions, kept apart from the stage scripts
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
        return
    }
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        uplevel #0 [list source $path]
    }
}

# Instances found by master name and a pattern on the name without escapes
proc find_instances {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name]} {
            lappend found $inst
        }
    }
    return $found
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}
