#!/usr/bin/env tclsh
# Technology set-up of each level, generated from the installed ASAP7 platform

if {[llength $argv] != 1} {
    puts stderr "usage: make_tech.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]

if {![info exists env(FLOW_HOME)]} {
    puts stderr "make_tech: FLOW_HOME is not set"
    exit 1
}
set platform [file join $env(FLOW_HOME) platforms asap7]

# Level settings
# Each may only narrow what the platform allows. Pins on the west and east edges
# take a horizontal layer, those on the north and south edges a vertical one.
set levels {
    voq_port {
        signal_layers {M2 M6}
        supply_top    M6
        pin_edges     {west M4 east M4}
        macros        {fakeram_256x128 fakeregfile_128x64}
    }
    voq_quad {
        signal_layers {M2 M7}
        supply_top    M9
        pin_edges     {north M5 west M4 east M4}
        macros        {fakeram7_256x32}
    }
}
set vt_flavours {LVT RVT SLVT}
set corners {SS WC TT TC FF BC}

proc fail {text} {
    puts stderr "make_tech: $text"
    exit 1
}

proc read_file {path} {
    if {![file readable $path]} { fail "cannot read $path" }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Platform make settings
set config_text [string map [list "\\\n" " "] [read_file [file join $platform config.mk]]]
set config [dict create]
foreach line [split $config_text "\n"] {
    if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*)$} $line -> name value]} {
        dict set config $name [string trim $value]
    }
}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER IO_PLACER_H IO_PLACER_V PLACE_SITE
              WC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T} {
    if {![dict exists $config $name]} { fail "config.mk has no $name" }
}

# Routing layers of the technology LEF
set tech_lef [file join $platform lef asap7_tech_1x_201209.lef]
set layer_order {}
set layer_text ""
set layer_name ""
foreach line [split [read_file $tech_lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer_name $name
        set layer_text ""
        continue
    }
    if {$layer_name ne "" && [regexp "^END\\s+$layer_name\\s*$" $line]} {
        if {[regexp {TYPE\s+ROUTING} $layer_text]} {
            regexp {DIRECTION\s+(\w+)} $layer_text -> direction
            regexp {\n\s*PITCH\s+([\d.]+)(?:\s+([\d.]+))?\s*;} $layer_text -> pitch_first pitch_second
            if {$pitch_second eq ""} { set pitch_second $pitch_first }
            set pitch [expr {$direction eq "HORIZONTAL" ? $pitch_second : $pitch_first}]
            dict set routing $layer_name [dict create direction $direction pitch $pitch]
            lappend layer_order $layer_name
        }
        set layer_name ""
        continue
    }
    if {$layer_name ne ""} { append layer_text "\n" $line }
}
if {[llength $layer_order] < 9} { fail "found only [llength $layer_order] routing layers in $tech_lef" }

proc layer_index {name} {
    set at [lsearch -exact $::layer_order $name]
    if {$at < 0} { fail "$name is no routing layer of the technology LEF" }
    return $at
}

proc layers_between {first last} {
    return [lrange $::layer_order [layer_index $first] [layer_index $last]]
}

# Platform tracks
set tracks [dict create]
foreach line [split [read_file [file join $platform openRoad make_tracks.tcl]] "\n"] {
    if {[regexp {^\s*make_tracks\s+(\S+)\s+(.*)$} $line -> name options]} {
        dict lappend tracks $name [string trim $options]
    }
}

# Platform wire RC, with the upper metals that it leaves out taken from the extraction rules
set rc_layers [dict create]
set rc_wire {}
foreach line [split [read_file [file join $platform setRC.tcl]] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+(.*)$} $line -> name options]} {
        dict set rc_layers $name [string trim $options]
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+} $line] || [regexp {^\s*set_wire_rc\s} $line]} {
        lappend rc_wire [string trim $line]
    }
}
set rules_text [read_file [file join $platform rcx_patterns.rules]]
foreach name $layer_order {
    if {[dict exists $rc_layers $name] || ![regexp {^M(\d+)$} $name -> number]} continue
    if {![regexp "Metal $number RESOVER 0\\s*\\nDIST count \\d+ width \[\\d.\]+\\s*\\n\\S+ \\S+ \\S+ (\[\\d.eE+-\]+)" $rules_text -> resistance]} {
        fail "no resistance for $name in the extraction rules"
    }
    dict set rc_layers $name "-resistance $resistance"
}

# Liberty files per corner and flavour, as the platform's templates name them
proc liberty_files {template_name vt} {
    set tag [string map {VT ""} $vt]
    set files {}
    foreach path [dict get $::config $template_name] {
        set path [string map [list {$(LIB_DIR)} [file join $::platform lib NLDM] PLACEHOLDER $tag] $path]
        if {![file readable $path]} { fail "missing Liberty file $path" }
        lappend files $path
    }
    return $files
}

set corner_templates {SS WC_NLDM_LIB_FILES_T TT TC_NLDM_LIB_FILES_T FF BC_NLDM_LIB_FILES_T}
set cell_lefs {}
foreach vt $vt_flavours {
    set tag [string map {VT ""} $vt]
    set path [file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef]
    if {![file readable $path]} { fail "missing cell LEF $path" }
    lappend cell_lefs $path
}

# Checks against the platform
set kit_low [layer_index [dict get $config MIN_ROUTING_LAYER]]
set kit_high [layer_index [dict get $config MAX_ROUTING_LAYER]]
set kit_clock_low [layer_index [dict get $config MIN_CLK_ROUTING_LAYER]]

proc write_file {path text} {
    file mkdir [file dirname $path]
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc tcl_list_line {name values} {
    return "set $name [list $values]\n"
}

dict for {level settings} $levels {
    lassign [dict get $settings signal_layers] low high
    set supply_top [dict get $settings supply_top]

    if {[layer_index $low] < $kit_low || [layer_index $high] > $kit_high} {
        fail "$level routes $low to $high, outside the platform's [dict get $config MIN_ROUTING_LAYER] to [dict get $config MAX_ROUTING_LAYER]"
    }
    if {[layer_index $supply_top] < [layer_index $high]} {
        fail "$level has its supply top $supply_top below its signal top $high"
    }
    set clock_low [lindex $layer_order [expr {max($kit_clock_low, [layer_index $low])}]]
    set supply_only [lrange $layer_order [expr {[layer_index $high] + 1}] [layer_index $supply_top]]

    set pin_text ""
    dict for {edge layer} [dict get $settings pin_edges] {
        set wanted [expr {$edge in {west east} ? "HORIZONTAL" : "VERTICAL"}]
        if {$wanted ne [dict get $routing $layer direction]} {
            fail "$level: $layer runs [dict get $routing $layer direction], which cannot hold pins on the $edge edge"
        }
        if {[layer_index $layer] < [layer_index $low] || [layer_index $layer] > [layer_index $high]} {
            fail "$level: pin layer $layer lies outside $low to $high"
        }
        append pin_text "set pin_layer($edge) $layer\n"
    }

    # tracks of every layer up to the supply top, checked against the LEF pitch
    set track_text "# Tracks of $level, as the platform lays them\n"
    foreach name [layers_between [lindex $layer_order 0] $supply_top] {
        if {![dict exists $tracks $name]} { fail "the platform lays no tracks on $name" }
        set pitch [dict get $routing $name pitch]
        set direction [dict get $routing $name direction]
        foreach options [dict get $tracks $name] {
            set axis [expr {$direction eq "HORIZONTAL" ? "-y_pitch" : "-x_pitch"}]
            set given [dict get $options $axis]
            if {$given + 1e-9 < $pitch} {
                fail "$name tracks at $given are finer than the LEF pitch $pitch"
            }
            append track_text "make_tracks $name $options\n"
        }
    }

    # wire RC
    set rc_text "# Wire RC of $level, from the platform (kOhm/um, fF/um)\n"
    foreach name [layers_between [lindex $layer_order 0] $supply_top] {
        if {![dict exists $rc_layers $name]} { fail "no RC for $name" }
        append rc_text "set_layer_rc -layer $name [dict get $rc_layers $name]\n"
    }
    foreach line $rc_wire {
        if {[regexp {^set_layer_rc\s+-via\s+V(\d+)} $line -> number] && "M[expr {$number + 1}]" ni [layers_between [lindex $layer_order 0] $supply_top]} continue
        append rc_text "$line\n"
    }

    # variables for the flow
    set tech_text "# Technology of $level, generated from $platform\n\n"
    append tech_text "set tech_lef [list $tech_lef]\n"
    append tech_text [tcl_list_line cell_lefs $cell_lefs]
    set macro_lefs {}
    set macro_libs {}
    foreach macro [dict get $settings macros] {
        set lef [file join $platform lef $macro.lef]
        set lib [file join $platform lib NLDM $macro.lib]
        foreach path [list $lef $lib] {
            if {![file readable $path]} { fail "missing macro view $path" }
        }
        lappend macro_lefs $lef
        lappend macro_libs $lib
    }
    append tech_text [tcl_list_line macro_lefs $macro_lefs]
    append tech_text "\n# Liberty, LVT first because it gives the flops and clock buffers; macros last\n"
    foreach {corner template} $corner_templates {
        set files {}
        foreach vt $vt_flavours {
            lappend files {*}[liberty_files $template $vt]
        }
        append tech_text "set liberty_cells($corner) [list $files]\n"
    }
    append tech_text [tcl_list_line macro_liberty $macro_libs]
    append tech_text "\n# Site and routing range\n"
    append tech_text "set place_site [dict get $config PLACE_SITE]\n"
    append tech_text [tcl_list_line signal_layers [layers_between $low $high]]
    append tech_text "set min_routing_layer $low\n"
    append tech_text "set max_routing_layer $high\n"
    append tech_text "set min_clock_routing_layer $clock_low\n"
    append tech_text "set max_clock_routing_layer $high\n"
    append tech_text [tcl_list_line supply_only_layers $supply_only]
    append tech_text "set supply_top_layer $supply_top\n"
    append tech_text "\n# Pin layers by edge\n"
    append tech_text $pin_text

    # filler cells, extraction rules and layouts
    set fill_cells {}
    foreach flavour {L R SL} {
        foreach family {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill_cells ${family}_ASAP7_75t_$flavour
        }
    }
    set rules [file join $platform rcx_patterns.rules]
    set layout_tech [file join $platform KLayout asap7.lyt]
    set cell_gds {}
    foreach flavour {L R SL} {
        lappend cell_gds [file join $platform gds asap7sc7p5t_28_${flavour}_220121a.gds]
    }
    foreach path [concat $rules $layout_tech $cell_gds] {
        if {![file readable $path]} { fail "missing $path" }
    }
    append tech_text "\n# Filler cells, widest first, in each flavour, since a row segment takes only its neighbours' flavour\n"
    append tech_text [tcl_list_line fill_cells $fill_cells]
    append tech_text "\n# Extraction rules and cell layouts\n"
    append tech_text "set extraction_rules [list $rules]\n"

    # cut resistances for extraction
    # The rules hold no via resistance and the technology LEF gives none, so
    # extraction without these values leaves every via at 0 ohm. They are the
    # platform's via values, in ohm a cut.
    set cuts {}
    foreach line $rc_wire {
        if {![regexp {^set_layer_rc\s+-via\s+(V\d+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} continue
        if {"M[expr {[string range $cut 1 end] + 1}]" ni [layers_between [lindex $layer_order 0] $supply_top]} continue
        lappend cuts $cut [format %.1f [expr {$kilohms * 1000.0}]]
    }
    if {![llength $cuts]} { fail "no via resistance in the platform's wire RC" }
    append tech_text "set cut_resistance [list $cuts]\n"
    append tech_text "set layout_tech [list $layout_tech]\n"
    append tech_text [tcl_list_line cell_gds $cell_gds]

    set make_text "# Technology of $level, generated from $platform\n"
    append make_text "TECH_LEF := $tech_lef\n"
    append make_text "CELL_LEFS := $cell_lefs\n"
    append make_text "MACRO_LEFS := $macro_lefs\n"
    append make_text "CELL_GDS := $cell_gds\n"
    append make_text "LAYOUT_TECH := $layout_tech\n"
    append make_text "PLACE_SITE := [dict get $config PLACE_SITE]\n"
    append make_text "MIN_ROUTING_LAYER := $low\n"
    append make_text "MAX_ROUTING_LAYER := $high\n"
    append make_text "MIN_CLK_ROUTING_LAYER := $clock_low\n"
    append make_text "SUPPLY_TOP_LAYER := $supply_top\n"
    append make_text "IO_PLACER_H := [dict get [dict get $settings pin_edges] [expr {[dict exists [dict get $settings pin_edges] west] ? "west" : "east"}]]\n"
    if {[dict exists [dict get $settings pin_edges] north]} {
        append make_text "IO_PLACER_V := [dict get [dict get $settings pin_edges] north]\n"
    }

    set base [file join $out_dir $level]
    write_file [file join $base tech.tcl] $tech_text
    write_file [file join $base tracks.tcl] $track_text
    write_file [file join $base rc.tcl] $rc_text
    write_file [file join $base tech.mk] $make_text
    puts "make_tech: $level routes $low to $high, supply to $supply_top, pins [dict get $settings pin_edges]"
}
