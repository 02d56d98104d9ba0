# ------------------------------------------------------------------
# dtp_top_diodes.tcl   Antenna diodes at the partition pins
# ------------------------------------------------------------------

source flow/open.tcl

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The partition's abstract carries no antenna figures, so check_antennas
# cannot see the gates behind its inputs or the wire that reaches the top's
# gates from its outputs. A diode goes beside each partition input, on the
# spine side of the halo, and beside each top gate that a partition drives.
proc add_diode {net name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

set count 0
foreach quad [$block getInsts] {
    if {[[$quad getMaster] getName] ne "dtp_quad"} continue
    set box [$quad getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set width  [[[ord::get_db] findMaster sg13g2_antennanp] getWidth]
    foreach iterm [$quad getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            set x [expr {$x > $middle ? $x + 12 * $micron : $x - 12 * $micron - $width}]
            add_diode $net diode_[incr count] $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net diode_[incr count] $x $y
                }
            }
        }
    }
}
puts "diodes: $count at the partition pins"

# FIFO SRAM inputs
# The kit's stricter antenna deck found a Metal5 wire to a FIFO SRAM input at
# a ratio of 235 against 200, which check_antennas passes because a higher
# metal joins the driver. A diode goes beside each input pin that a wire
# reaches, ties and clocks aside.
set before $count
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} continue
    set box [$inst getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [string match *_CLK [[$iterm getMTerm] getName]]} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] found x y
        set x [expr {$x > $middle ? $x + 12 * $micron : $x - 12 * $micron - $width}]
        add_diode $net diode_[incr count] $x $y
    }
}
puts "diodes: [expr {$count - $before}] at the FIFO SRAM inputs"

detailed_placement
check_placement -verbose
global_connect
check_supplies diodes

write_db $::env(OUT)/diodes.odb
