#!/usr/bin/env tclsh
# Expands the cell lists against the slow-corner Liberty and writes them out by name

if {[llength $argv] != 2} {
    puts stderr "usage: check_cells.tcl TECH_TCL OUT_DIR"
    exit 2
}
lassign $argv tech_file out_dir
set here [file dirname [info script]]
source $tech_file
source [file join $here dont_use.tcl]
source [file join $here clock_cells.tcl]

proc fail {text} {
    puts stderr "check_cells: $text"
    exit 1
}

# cell names of the libraries
set cells {}
foreach path $liberty_cells(SS) {
    set channel [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel
    lappend cells {*}[regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}
set names {}
foreach {whole name} $cells {
    lappend names $name
}
set names [lsort -unique $names]

# every pattern must bar something, so that a mistyped one is seen
set barred {}
foreach pattern $dont_use_cells {
    set found [lsearch -all -inline -glob $names $pattern]
    if {![llength $found]} { fail "the don't-use pattern $pattern matches no cell" }
    lappend barred {*}$found
}
set barred [lsort -unique $barred]

# cells the flow depends on must stay usable
set clock_cells [concat $clock_buffer_cells [list $clock_root_buffer] $clock_gate_cells]
set needed $clock_cells
lappend needed DFFHQNx1_ASAP7_75t_L DFFHQNx2_ASAP7_75t_L DFFHQNx3_ASAP7_75t_L
lappend needed HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
lappend needed BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L
foreach cell $needed {
    if {$cell ni $names} { fail "$cell is in no Liberty file" }
    if {$cell in $barred} { fail "$cell is needed but barred" }
}

# the only usable flops are DFFHQN in LVT
foreach cell $names {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $cell] && $cell ni $barred && ![string match DFFHQNx*_ASAP7_75t_L $cell]} {
        fail "$cell is a sequential cell that the scan swap cannot handle, and it is not barred"
    }
}

file mkdir $out_dir
set channel [open [file join $out_dir dont_use.txt] w]
puts $channel [join $barred "\n"]
close $channel
set channel [open [file join $out_dir clock_cells.txt] w]
puts $channel [join $clock_cells "\n"]
close $channel
puts "check_cells: [llength $barred] of [llength $names] cells barred, clock and flop cells usable"
