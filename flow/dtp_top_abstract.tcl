# ------------------------------------------------------------------
# dtp_top_abstract.tcl   Top LEF abstract for placement in the chip
# ------------------------------------------------------------------

read_db $::env(FROM)
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set lef    $::env(OUT)/dtp_top.lef
set closed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# Abstract
# Every occupied layer is closed over the whole block. TopMetal2 holds the
# chip power stripes alone, and they are the block's supply pins, so its
# obstruction is taken out again to leave the chip's grid free to land on them.
write_abstract_lef -bloat_occupied_layers $lef

set file [open $lef]
set lines [split [read $file] "\n"]
close $file
set kept {}
set section {}
set layer {}
foreach line $lines {
    if {[regexp {^  (OBS|END)$} $line -> word]} {
        set section $word
    } elseif {$section eq "OBS" && [regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$layer eq "TopMetal2"} continue
    } elseif {$section eq "OBS" && $layer eq "TopMetal2"} {
        continue
    }
    lappend kept $line
}
set file [open $lef w]
puts -nonewline $file [join $kept "\n"]
close $file

# Obstructions and supply pins as written
set obstructed {}
set pins {}
set section {}
foreach line $kept {
    if {[regexp {^  PIN (\S+)$} $line -> pin]} {
        set section $pin
    } elseif {[regexp {^  OBS$} $line]} {
        set section OBS
    } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer] && $section eq "OBS"} {
        lappend obstructed $layer
    } elseif {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $section in {VDD VSS}} {
        dict lappend pins $section "$layer $x0 $y0 $x1 $y1"
    }
}
if {$obstructed ne $closed} {
    error "[file tail $lef]: obstructions on {$obstructed}, wanted on {$closed}"
}

# Supply pins against the stripes that the top's grid draws on TopMetal2
foreach net {VDD VSS} {
    set stripes {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                lappend stripes [format "TopMetal2 %g %g %g %g" \
                    [expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}] \
                    [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
            }
        }
    }
    set drawn [expr {[dict exists $pins $net] ? [dict get $pins $net] : {}}]
    if {[llength $stripes] == 0 || [lsort $drawn] ne [lsort $stripes]} {
        error "[file tail $lef]: $net pin has [llength $drawn] shapes, the grid draws [llength $stripes] TopMetal2 stripes"
    }
    puts "[file tail $lef]: $net pin on [llength $stripes] TopMetal2 stripes"
}
puts "[file tail $lef]: [llength [$block getBTerms]] ports, obstructions on $obstructed"
