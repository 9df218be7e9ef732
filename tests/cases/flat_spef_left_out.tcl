# Flat timing with the parasitics of u_port3 left out: the nets of that copy are
# then unannotated, and the script must fail.

rename read_spef read_spef_all
proc read_spef {args} {
    if {[lsearch -exact $args u_port3] >= 0} {
        puts "leaving out the SPEF of u_port3"
        return
    }
    read_spef_all {*}$args
}

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "flat timing passed with the SPEF of u_port3 left out"
    exit 1
}
puts "flat timing failed as it should: $message"
