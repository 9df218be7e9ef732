# Flat timing of the quad at one corner, with every partition copy linked as its netlist

set corner $::env(FLAT_CORNER)
set output [file normalize $::env(FLAT_OUTPUT)]
set top voq_quad
set partition voq_port
set openroad [expr {[info commands ::ord::get_db] ne ""}]
file mkdir $output

# Inputs
set inputs {
    FLAT_TOP_TECH FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_TOP_SUMMARY
    FLAT_PARTITION_TECH FLAT_PARTITION_NETLIST FLAT_PARTITION_SPEF FLAT_PARTITION_SUMMARY
    FLAT_SDC FLAT_PORT_BUDGETS
}
foreach name $inputs {
    if {![info exists ::env($name)] || ![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        error "flat timing: $name names no file or an empty one"
    }
}

# Libraries of both levels
# The partition's timing views are left out on purpose: each copy is timed
# through its own cells and wires.
source $::env(FLAT_PARTITION_TECH)
set partition_macro_lefs $macro_lefs
set partition_macro_liberty $macro_liberty
source $::env(FLAT_TOP_TECH)
if {$openroad} {
    read_lef $tech_lef
    foreach lef [lsort -unique [concat $cell_lefs $macro_lefs $partition_macro_lefs]] {
        read_lef $lef
    }
}
foreach lib [concat $liberty_cells($corner) [lsort -unique [concat $macro_liberty $partition_macro_liberty]]] {
    read_liberty $lib
}

# Netlists
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
# OpenROAD flattens modules unless told otherwise, and read_spef -path needs the
# partition's instance to stay a module.
if {$openroad} {
    link_design -hier $top
} else {
    link_design $top
}

# With the hierarchy kept, every copy after the first may get a module name of
# its own (voq_port_u_port1), so the copies are found by the name's start.
set copies {}
foreach cell [get_cells -quiet -filter "ref_name =~ ${partition}*" *] {
    if {![get_property $cell is_hierarchical]} {
        error "flat timing: [get_full_name $cell] is linked as a cell, not as the partition's netlist"
    }
    lappend copies [get_full_name $cell]
}
if {![llength $copies]} {
    error "flat timing: $top holds no instance of $partition"
}

# Leaf instances without a library cell
# Taps, endcaps and fill have no Liberty and no signal pins, so only an
# instance with a connected pin counts as unlinked.
set leaves 0
set unlinked {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
    set inst [$iterator next]
    incr leaves
    if {[$inst liberty_cell] ne "NULL"} continue
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] net] ne "NULL"} {
            lappend unlinked [get_full_name $inst]
            break
        }
    }
    $pins finish
}
$iterator finish

# Parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PARTITION_SPEF)
}

# Constraints
# The port budgets count from the mean clock arrival, which the constraints take
# from the extracted tree, so they are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# Port budgets as the top is timed on the views
# Read flat, the mean clock arrival takes in the partitions' registers, which
# outnumber the top's six to one and are clocked about 10 ps earlier, so the
# budgets count from a pin in a partition's tree. That pin shares only the
# trunk with the top's registers and forfeits some 10 ps of reconvergence
# credit. Each budget is set again from the pin that the top has on its views,
# where sign-off measures it, with the same value and clock.
proc port_delays {file} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel
    set delays [dict create]
    foreach line $lines {
        if {![string match "set_*put_delay *" $line]} continue
        if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]*)\}\] -(min|max)(?: -add_delay)?(?: -reference_pin \[get_pins \{([^\}]*)\}\])? \[get_ports \{([^\}]*)\}\]$} \
                $line -> direction value clock side reference port]} {
            error "flat timing: $file has a port delay that this script cannot read: $line"
        }
        set key [list $direction $port $side]
        if {[dict exists $delays $key]} {
            error "flat timing: $file gives the $side $direction delay of $port twice"
        }
        dict set delays $key [list $value $clock $reference]
    }
    return $delays
}

proc references {delays} {
    set pins {}
    dict for {key delay} $delays {
        lappend pins [lindex $delay 2]
    }
    return [lsort -unique $pins]
}

set as_read [file join $output flat_${corner}_as_read.sdc]
write_sdc $as_read
set flat_delays [port_delays $as_read]
set top_delays [port_delays $::env(FLAT_PORT_BUDGETS)]
set flat_keys [lsort [dict keys $flat_delays]]
if {$flat_keys ne [lsort [dict keys $top_delays]]} {
    error "flat timing: the port delays in $::env(FLAT_PORT_BUDGETS) are not those of $::env(FLAT_SDC)"
}
foreach key $flat_keys {
    lassign [dict get $flat_delays $key] value clock
    lassign [dict get $top_delays $key] top_value top_clock reference
    if {$clock ne $top_clock || abs($value - $top_value) > 1e-3} {
        error "flat timing: [lindex $key 1] has $value ps on $clock flat and $top_value ps on $top_clock on the views"
    }
    lassign $key direction port side
    set pin {}
    if {$reference ne ""} {
        set pin [list -reference_pin [get_pins $reference]]
    }
    # Without -add_delay the delay replaces the port's own on the same side.
    set_${direction}_delay $value -clock [get_clocks $clock] -$side {*}$pin [get_ports $port]
}
set replaced [file join $output flat_${corner}_replaced.sdc]
write_sdc $replaced
set applied [port_delays $replaced]
dict for {key delay} $top_delays {
    lassign $delay value clock reference
    lassign [dict get $applied $key] applied_value applied_clock applied_reference
    if {$applied_clock ne $clock || $applied_reference ne $reference || abs($applied_value - $value) > 1e-3} {
        error "flat timing: the [lindex $key 2] [lindex $key 0] delay of [lindex $key 1] was not replaced"
    }
}

# Nets without parasitics
# A driver whose net reaches no load (an unused SRAM output or adder carry) has
# no wire in either SPEF and is only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set dangling 0
set unannotated {}
set partial 0
set section ""
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) partially unannotated} $line -> count]} {
        set section partial
        set partial $count
        continue
    }
    if {[regexp {^Found \d+ unannotated} $line]} {
        set section missing
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section ne "missing"} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        error "flat timing: unannotated driver $name is not found"
    }
    set loads 0
    set connected [[lindex $pin 0] connected_pin_iterator]
    while {[$connected has_next]} {
        set other [$connected next]
        if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
            incr loads
        }
    }
    $connected finish
    if {$loads} {
        lappend unannotated $name
    } else {
        incr dangling
    }
}

# Faults
# The slack of a run with an unlinked cell or a copy without wires means
# nothing, so such a run stops here.
foreach name [lrange $unlinked 0 9] {
    puts "flat timing: FAIL $name has no library cell"
}
foreach name [lrange $unannotated 0 9] {
    puts "flat timing: FAIL net of $name has no parasitics"
}
if {[llength $unlinked] || [llength $unannotated] || $partial} {
    error "flat timing $corner: [llength $unlinked] unlinked instances, [llength $unannotated] nets with loads and $partial partly without parasitics"
}

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]

proc path_end {pin} {
    set name [get_full_name $pin]
    foreach copy $::copies {
        if {[string match $copy/* $name]} {
            return $copy
        }
    }
    return top
}

proc path_lines {paths} {
    set lines {}
    foreach path $paths {
        set from [get_full_name [get_property $path startpoint]]
        set to [get_full_name [get_property $path endpoint]]
        lappend lines [format "%9.2f  %-8s %-8s %s -> %s" [get_property $path slack] \
            [path_end [get_property $path startpoint]] [path_end [get_property $path endpoint]] $from $to]
    }
    return $lines
}

# Paths across a partition's edge, through any pin of a copy
set boundary {}
foreach copy $copies {
    lappend boundary {*}[get_pins $copy/*]
}
set crossing(max) [find_timing_paths -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set crossing(min) [find_timing_paths -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
set worst(max) [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
set worst(min) [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
report_checks -path_delay max -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > [file join $output flat_${corner}_crossing_setup.rpt]
report_checks -path_delay min -through $boundary -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} > [file join $output flat_${corner}_crossing_hold.rpt]

# Each level's own figures, timed on the partition's views
proc summary_figures {file} {
    set channel [open $file r]
    set text [read $channel]
    close $channel
    set figures {}
    foreach {key pattern} {setup_wns {worst slack max (\S+)} setup_tns {tns max (\S+)}
                           hold_wns {worst slack min (\S+)} hold_tns {tns min (\S+)}} {
        if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
            error "flat timing: $file has no line for $key"
        }
        dict set figures $key $value
    }
    return $figures
}
set top_own [summary_figures $::env(FLAT_TOP_SUMMARY)]
set partition_own [summary_figures $::env(FLAT_PARTITION_SUMMARY)]

# Report
set report [open [file join $output flat_$corner.rpt] w]
puts $report "corner        $corner"
foreach name $inputs {
    puts $report [format "%-24s %s" [string tolower [string range $name 5 end]] [file normalize $::env($name)]]
}
puts $report "copies        [join $copies {, }]"
puts $report "port budgets  from [join [references $top_delays] {, }] (flat mean [join [references $flat_delays] {, }])"
puts $report "leaf cells    $leaves"
puts $report "unlinked      [llength $unlinked]"
puts $report "unannotated   [llength $unannotated] nets with loads, $partial partly, $dangling drivers without loads"
puts $report ""
puts $report [format "%-32s %10s %12s %10s %12s" timing "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts $report [format "%-32s %10.2f %12.2f %10.2f %12.2f" "flat, $corner" $setup_wns $setup_tns $hold_wns $hold_tns]
foreach {label figures} [list "$top on views, all corners" $top_own "$partition alone, all corners" $partition_own] {
    puts $report [format "%-32s %10.2f %12.2f %10.2f %12.2f" $label \
        [dict get $figures setup_wns] [dict get $figures setup_tns] [dict get $figures hold_wns] [dict get $figures hold_tns]]
}
foreach {side label} {max setup min hold} {
    puts $report ""
    puts $report "worst $label path"
    puts $report [format "%9s  %-8s %-8s %s" slack from to path]
    puts $report [join [path_lines [lrange $worst($side) 0 0]] \n]
    puts $report "worst $label paths across a partition edge, one per endpoint"
    puts $report [join [path_lines $crossing($side)] \n]
}
close $report

puts [format "flat timing %s: setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps, in %s" \
    $corner $setup_wns $setup_tns $hold_wns $hold_tns [file join $output flat_$corner.rpt]]

# Verdict
# Negative slack fails unless signoff/pending has a row keyed flat_setup_SS,
# flat_hold_FF and so on. A row under which nothing fails must go, as in the
# routed checks. The bad-input cases name another list, so that a miss they
# make is never one that the project lists.
set pending {}
set pending_file [expr {[info exists ::env(FLAT_PENDING)] ? $::env(FLAT_PENDING) : "signoff/pending"}]
set channel [open $pending_file r]
while {[gets $channel line] >= 0} {
    if {[regexp {^(\S+)\s} $line -> key]} {
        lappend pending $key
    }
}
close $channel

set failures {}
foreach {side wns} [list setup $setup_wns hold $hold_wns] {
    set key flat_${side}_$corner
    set failed [expr {$wns < 0}]
    set listed [expr {$key in $pending}]
    set text [format "%s WNS %.2f ps" $side $wns]
    if {$failed && !$listed} {
        lappend failures $text
    } elseif {$failed} {
        puts "flat timing $corner: pending $key: $text"
    } elseif {$listed} {
        lappend failures "nothing fails under the pending row $key: remove the row"
    }
}
foreach failure $failures {
    puts "flat timing $corner: FAIL $failure"
}
if {[llength $failures]} {
    error "flat timing $corner: [llength $failures] failures"
}
