# Layout picture from a DEF, for the runs folder

source [file join $::env(FLOW_TECH) tech.tcl]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}

# The supply wires and pins would cover the cells, so a copy of the DEF without them
# is drawn. save_image takes one display option in a session without a window.
set source [open $::env(PICTURE_DEF) r]
set copy_path [file rootname $::env(PICTURE_FILE)].def
set copy [open $copy_path w]
set section ""
set entry ""
while {[gets $source line] >= 0} {
    if {[regexp {^(SPECIALNETS|PINS) } $line -> section]} {
        if {$section eq "PINS"} {
            puts $copy $line
        }
        continue
    }
    if {[regexp {^END (SPECIALNETS|PINS)} $line]} {
        if {$section eq "PINS"} {
            puts $copy $line
        }
        set section ""
        continue
    }
    if {$section eq "SPECIALNETS"} continue
    if {$section eq "PINS"} {
        append entry $line "\n"
        if {[string match "*;" [string trim $line]]} {
            if {![regexp {USE (POWER|GROUND)} $entry]} {
                puts -nonewline $copy $entry
            }
            set entry ""
        }
        continue
    }
    puts $copy $line
}
close $source
close $copy
read_def $copy_path
file delete $copy_path

# Standard cells are drawn only at about 0.15 um a pixel, so the image is drawn at that
# scale and averaged down to a small palette PNG.
set raw [file rootname $::env(PICTURE_FILE)].ppm
save_image -resolution 0.15 -display_option {Misc/Instances/Names false} $raw
exec python3 [file join [file dirname [info script]] shrink_picture.py] $raw $::env(PICTURE_FILE) $::env(PICTURE_SHRINK)
file delete $raw
