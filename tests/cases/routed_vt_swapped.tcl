# A routed level with every LVT and RVT cell swapped for its SLVT twin: the SLVT
# check must fail on it.

read_db $::env(CASE_SOURCE)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_(L|R)$} $name -> stem] || [regexp {^(TAPCELL|DECAP|FILLER)} $name]} continue
    set twin [$db findMaster ${stem}_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"

if {![catch {source $::env(CHECK_SCRIPT)} message]} {
    puts "[file tail $::env(CHECK_SCRIPT)] passed a level swapped to SLVT"
    exit 1
}
puts "[file tail $::env(CHECK_SCRIPT)] failed as it should: $message"
