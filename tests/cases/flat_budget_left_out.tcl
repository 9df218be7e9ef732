# Flat timing with the budget of tx3_data[149] left out of the top's port
# delays: the script must stop rather than keep the flat mean's pin there.

set source_file $::env(FLAT_PORT_BUDGETS)
set trimmed [file join $::env(FLAT_OUTPUT) port_budgets_trimmed.sdc]
file mkdir $::env(FLAT_OUTPUT)
set input [open $source_file r]
set output [open $trimmed w]
while {[gets $input line] >= 0} {
    if {[string first "\{tx3_data\[149\]\}" $line] < 0} {
        puts $output $line
    }
}
close $input
close $output
set ::env(FLAT_PORT_BUDGETS) $trimmed
puts "leaving out the budget of tx3_data\[149\]"

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "flat timing passed with the budget of tx3_data\[149\] left out"
    exit 1
}
puts "flat timing failed as it should: $message"
