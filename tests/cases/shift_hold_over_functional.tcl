# Shift hold with the functional constraints read first, as the clock tree stage
# once did: their false paths leave the scan ports untimed, and it must stop.

rename read_sdc read_sdc_alone
proc read_sdc {args} {
    puts "reading $::env(FLOW_SDC) ahead of [lindex $args end]"
    read_sdc_alone $::env(FLOW_SDC)
    read_sdc_alone {*}$args
}

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "shift hold passed with the functional constraints read first"
    exit 1
}
puts "shift hold failed as it should: $message"
