# ------------------------------------------------------------------
# eco.tcl   Hold repair on extracted parasitics, then reroute
# ------------------------------------------------------------------

source flow/open.tcl
source flow/route_steps.tcl

set block [ord::get_db_block]
set out   $::env(OUT)
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# Parasitics
# Extracted in a session of their own, since extraction rewrites the wires
# that the router reads here. The kit has one set of extraction rules, so
# every corner reads the same nominal file. Sign-off's fast corner takes
# about 11% less capacitance, which the hold margin covers.
define_process_corner -ext_model_index 0 nominal
proc read_parasitics {file} {
    foreach corner $::corners {
        read_spef -corner $corner $file
    }
}

proc slack_line {label} {
    set line [format "%-7s setup slow %+.3f ns" $label [sta::worst_slack -max -scene slow]]
    foreach corner $::corners {
        append line [format ", hold %s %+.3f ns" $corner [sta::worst_slack -min -scene $corner]]
    }
    puts "eco: $line"
}

# Timing on the routed wires
read_parasitics $out/routed.spef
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

# Electrical and hold repair
# The margin covers the fast corner's lighter wires at sign-off and the
# detours of the reroute. Hold takes buffers only, since a delay cell's slow
# edge could break the slew limit at an SRAM pin, and slew cannot be
# repaired behind it here: repair_design stops with RSZ-0074 on a net that
# hold repair has changed before the global routes are updated.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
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

# Nets whose pins changed lose their wires
set touched 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set changed [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
    if {!$changed} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
                set changed 1
                break
            }
        }
    }
    if {$changed && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
    }
}
puts "eco: $touched nets to route again"
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt

# Detailed route of the changed nets, with antenna repair and fill
route_and_fill eco

write_db $out/eco.odb

# Timing on the new wires
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $out/eco.spef
read_parasitics $out/eco.spef
slack_line after
