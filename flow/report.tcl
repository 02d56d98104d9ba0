# ------------------------------------------------------------------
# report.tcl   Timing and area of a checkpoint
# ------------------------------------------------------------------

source flow/open.tcl
set stage $::env(STAGE)
set out   $::env(OUT)

# Parasitics
# Extracted for a routed checkpoint, one file a corner, else estimated.
if {[info exists ::env(SPEF)]} {
    foreach corner $corners {
        read_spef -corner $corner $::env(SPEF)_$corner.spef
    }
} else {
    estimate_parasitics -placement
}
check_constraints $out/${stage}_check.rpt

utl::redirectFileBegin $out/${stage}_timing.rpt

# Setup at the slow corner
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Hold at each corner
foreach corner $corners {
    puts "hold at $corner"
    report_checks -path_delay min -scenes $corner -format slack_only -digits 3
}
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3

# Clock tree at each corner
if {[info exists ::clock_tree_built]} {
    foreach corner $corners {
        report_clock_latency -scenes $corner -digits 3
        report_clock_skew -setup -scenes $corner -digits 3
    }

    # Register arrivals at each corner, each midway between early and late,
    # so that the derates do not count as skew
    set arrivals {}
    dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend arrivals "$clock $corner" [expr {$time * 1e9}]
            }
        }
    }
    dict for {key values} $arrivals {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts [format "clock arrival %-16s %4d registers  min %.3f  mean %.3f  max %.3f ns  skew %.3f ns" \
            $key [llength $values] $low $mean $high [expr {$high - $low}]]
    }

    # SRAM clock pins against the registers of the same port
    foreach inst [get_cells -filter "ref_name == $sram" *] {
        set name [get_full_name $inst]
        foreach port {A B} {
            set cells [get_fanin -to [get_pins $name/${port}_ADDR*] -startpoints_only -only_cells -flat]
            if {$port eq "A"} {
                set cells [concat $cells [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -only_cells -flat]]
            } else {
                set cells [concat $cells [get_fanin -to [get_pins $name/B_DIN*] -startpoints_only -only_cells -flat]]
            }
            set registers {}
            foreach cell $cells {
                set pin [get_pins -quiet [get_full_name $cell]/CLK]
                if {[llength $pin]} {
                    lappend registers $pin
                }
            }
            set sram_arrival [::clock_arrival::at_vertex [lindex [[get_pins $name/${port}_CLK] vertices] 0] rise 1]
            set sums {}
            foreach pin [lsort -unique $registers] {
                dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
                    dict for {corner time} $times {
                        dict lappend sums $corner $time
                    }
                }
            }
            dict for {clock times} $sram_arrival {
                dict for {corner time} $times {
                    set values [dict get $sums $corner]
                    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
                    puts [format "sram clock %-40s %-5s %3d registers  pin %.3f ns  registers %.3f ns  lead %+.3f ns" \
                        $name/${port}_CLK $corner [llength $values] [expr {$time * 1e9}] [expr {$mean * 1e9}] [expr {($mean - $time) * 1e9}]]
                }
            }
        }
    }
}

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Area
# Utilization is the cells' area without fill over the rows, which is the
# core less the macros and their halos.
report_design_area
set block  [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set buffers 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    incr buffers [string match sg13g2_buf_* [$master getName]]
    incr flops [expr {[$master findMTerm SCD] ne "NULL" || [string match sg13g2_df* [$master getName]]}]
    set cell_area [expr {$cell_area + [$master getArea] / ($micron * $micron)}]
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [$box dx] * [$box dy] / ($micron * $micron)}]
}
set die  [$block getDieArea]
set core [$block getCoreArea]
puts [format "cells %d (%d without buffers), flops %d" $cells [expr {$cells - $buffers}] $flops]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}] [expr {[$core dx] / $micron}] [expr {[$core dy] / $micron}]]
puts [format "cell area %.0f um2 over %.0f um2 of rows, utilization %.1f%%" $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]

utl::redirectFileEnd
