# Flat timing on constraints with clk_core 50 ps shorter and 40 ps more hold
# uncertainty: setup and hold both miss at SS, and the script must fail on that.

set source_file $::env(FLAT_SDC)
set tightened [file join $::env(FLAT_OUTPUT) voq_quad_tightened.sdc]
file mkdir $::env(FLAT_OUTPUT)
set channel [open $source_file r]
set text [read $channel]
close $channel

if {![regexp -line {^set core_period ([0-9.]+)$} $text -> period]} {
    error "$source_file sets no core_period"
}
set shorter [expr {$period - 50}]
if {![regsub -line {^set core_period [0-9.]+$} $text "set core_period $shorter" text]} {
    error "$source_file: core_period was not replaced"
}
if {![regsub -line {^(\s*set_clock_uncertainty -hold) 8 } $text {\1 48 } text]} {
    error "$source_file: the hold uncertainty was not replaced"
}
set channel [open $tightened w]
puts -nonewline $channel $text
close $channel
set ::env(FLAT_SDC) $tightened
puts "clk_core at $shorter ps instead of $period, hold uncertainty 48 ps"

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "flat timing passed with the tightened constraints"
    exit 1
}
puts "flat timing failed as it should: $message"
