# Placed cells by kind, and the SLVT share

set block [ord::get_db_block]

# Nets that reach a register's or a clock gate's clock pin
proc reaches_clock_pin {net} {
    foreach iterm [$net getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK" || [regexp {^(clk|rclk|wclk)$} $pin] || [$net getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

set counts [dict create logic 0 buffers 0 clock 0 taps 0 fill 0 macros 0]
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock]} {
        set kind macros
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
        set kind taps
    } elseif {$type eq "CORE_SPACER" || [string match DECAP* $name] || [string match FILLER* $name]} {
        set kind fill
    } elseif {[string match ICG* $name]} {
        set kind clock
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $name]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL" && [reaches_clock_pin [$output getNet]]} {
            set kind clock
        } else {
            set kind buffers
        }
    } else {
        set kind logic
    }
    dict incr counts $kind
    if {$kind in {logic buffers clock} && [string match *_SL $name]} {
        incr slvt
    }
}

set counted [expr {[dict get $counts logic] + [dict get $counts buffers] + [dict get $counts clock]}]
set channel [open [file join $reports cell_counts.rpt] w]
foreach kind {logic buffers clock taps fill macros} {
    puts $channel [format "%-8s %8d" $kind [dict get $counts $kind]]
}
puts $channel [format "%-8s %8d" total [llength [$block getInsts]]]
puts $channel [format "SLVT     %8d of %d standard cells other than taps, endcaps and fill, %.1f%%" \
    $slvt $counted [expr {100.0 * $slvt / max(1, $counted)}]]
close $channel
