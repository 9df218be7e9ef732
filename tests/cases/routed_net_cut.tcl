# A routed level with the wire of one data net removed, for the routed checks

set source $::env(CASE_SOURCE)
set output $::env(CASE_OUTPUT)
read_db [file join $source final.odb]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        puts "removing the wire of [$net getName]"
        odb::dbWire_destroy [$net getWire]
        break
    }
}
file mkdir [file join $output reports]
write_db [file join $output final.odb]
foreach report {droute_drc.rpt final_summary.rpt} {
    file copy -force [file join $source reports $report] [file join $output reports $report]
}
