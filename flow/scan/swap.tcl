# Scan flops in place of the plain flops, after the floorplan

source [file join [file dirname [info script]] .. setup.tcl]

read_libraries SS
load_stage 1_floorplan
stage_settings
read_constraints
run_hook scan_swap_begin

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Every DFFHQN becomes the SDFH of the same drive. SDFH has only QN, like the flop it
# replaces, so the data path keeps its sense and the chains invert at each stage.
# SE goes to scan_en now, and SI stays open until the chains are stitched by location.
# The new flop joins the placement guidance group of the old one.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx(\d)_(ASAP7_75t_L)$} [$master getName] -> drive flavour]} continue
    set scan_master [[ord::get_db] findMaster SDFHx${drive}_$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    set group [$inst getGroup]
    $inst rename "${name}_swapped"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    if {$group ne "NULL"} {
        $group addInst $scan_inst
    }
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    if {[$master isSequential] && ![string match SDFH* [$master getName]]} {
        incr remaining
    }
}
set channel [open [file join $reports scan_swap.rpt] w]
puts $channel "swapped $swapped"
puts $channel "other sequential cells $remaining"
close $channel
if {$remaining} {
    error "scan swap: $remaining sequential cells have no scan twin"
}

run_hook scan_swap_end
save_stage 2_scan_swap
