# ------------------------------------------------------------------
# eco.tcl   Timing repair on extracted parasitics, then reroute
# ------------------------------------------------------------------

source flow/open.tcl
source flow/route_steps.tcl

set block [ord::get_db_block]
set out   $::env(OUT)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Parasitics
# Extracted in a session of their own, since extraction rewrites the wires
# that the router reads here. The kit's rules are nominal, so each corner
# reads a copy with sign-off's capacitance of that corner.
define_process_corner -ext_model_index 0 nominal
proc read_parasitics {file} {
    foreach corner $::corners {
        set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
        exec python3 flow/corner_spef.py $file.spef ${file}_$corner.spef $factor
        read_spef -corner $corner ${file}_$corner.spef
    }
}

# One mode a session, since the constraints' port delays count from a
# reference pin that a second mode's constraints cannot replace
set mode $::env(MODE)
proc slack_line {label} {
    set line [format "%-6s %-5s setup slow %+.3f ns" $label $::mode [sta::worst_slack -max -scene slow]]
    foreach corner $::corners {
        append line [format ", hold %s %+.3f ns" $corner [sta::worst_slack -min -scene $corner]]
    }
    puts "eco: $line"
}

# Timing on the routed wires
read_parasitics $::env(PARASITICS)
slack_line before

# Cells and connections before repair
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}
set connections {}
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

# Setup and hold repair
# Setup in func mode only, since shift mode runs at 40 ns. The margins
# cover the detours of the reroute. Hold takes buffers only,
# since a delay cell's slow edge could break the slew limit at an SRAM pin.
# repair_design is left out: after repair_timing it stops with RSZ-0074 on a
# net whose stored global route misses a pin, and before it repair_timing
# finds no path. Electrical limits are met before this stage.
remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
    repair_timing -setup -setup_margin 0.05
}

# SRAM input slew
# With repair_design left out, a weak buffer that gives an SRAM input an
# edge over 0.45 ns at the slow corner, three quarters of the pin's limit,
# is sized up. Run T10 signed off with one such pin at 0.745 ns. Hold is
# repaired after it, since the stronger drivers shorten the SRAM data paths,
# which are hold-critical.
if {$mode eq "func"} {
    set strong [[ord::get_db] findMaster sg13g2_buf_4]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"} continue
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] < 0.45} continue
            set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match {sg13g2_buf_[12]} [[[$driver getInst] getMaster] getName]]} continue
            puts [format "eco: %s sized up for %s at %.3f ns" [[$driver getInst] getName] [get_full_name $pin] [get_property $pin slew_max]]
            [$driver getInst] swapMaster $strong
        }
    }
}

# Loads over Liberty's limit
# Extracted wires can load a driver past its limit at the slow corner, and
# repair_design is left out, so each such driver takes the next drive
# strength of its cell. Run T15 signed off with two of the distributor's
# boundary flops at 306 and 303 fF against 300.
if {$mode eq "func"} {
    utl::redirectStringBegin
    report_check_types -max_capacitance -violators
    set report [utl::redirectStringEnd]
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)/(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name pin load]} continue
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        if {$inst eq "NULL" || ![regexp {^(.*_)([0-9]+)$} [[$inst getMaster] getName] -> stem drive]} continue
        foreach stronger {2 4 8 16} {
            set master [[ord::get_db] findMaster $stem$stronger]
            if {$stronger > $drive && $master ne "NULL"} {
                puts "eco: $name sized up to $stem$stronger for a load of $load at $pin"
                $inst swapMaster $master
                break
            }
        }
    }
}

set_dont_use {sg13g2_dlygate*}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed lose their wires. Incremental global routing
# may have taken some already.
set changed 0
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set moved [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
            set moved 1
        }
    }
    if {!$moved} continue
    incr changed
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $changed nets changed, $touched of them lose their wires"
global_route -end_incremental -congestion_report_file $out/eco_${mode}_congestion.rpt

# Detailed route of the changed nets, with antenna repair and fill. With
# nothing changed, the routed wires stand and only the fill goes back.
if {$changed} {
    route_and_fill eco_$mode
} else {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    check_supplies eco_$mode
}

write_db $::env(ECO_OUT)

# Timing on the new wires
set after [file rootname $::env(ECO_OUT)]
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $after.spef
read_parasitics $after
slack_line after
