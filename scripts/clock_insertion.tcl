# ------------------------------------------------------------------
# clock_insertion.tcl   Flat core_clk insertion, skew and SRAM clocks
# ------------------------------------------------------------------

source scripts/flat_open.tcl
set insertion_limit $::env(INSERTION_NS)
set skew_limit      $::env(SKEW_NS)
set sram_limit      $::env(SRAM_NS)
set gated_limit     $::env(GATED_NS)
set sram            RM_IHPSG13_2P_512x32_c2_bm_bist

# Arrival of a clock at a pin in ns, midway between early and late so that
# the derates do not count as skew; empty where the clock does not reach
proc arrival {pin clock} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
        return ""
    }
    return [expr {[lindex [dict values [dict get $times $clock]] 0] * 1e9}]
}

# Arrivals exist only once the timing has been updated
report_worst_slack -max

# Every flop and SRAM clock pin on core_clk, partitions included, with the
# queue entry flops and the top's other flops set apart as well
set srams [get_cells -hierarchical -filter "ref_name == $sram"]
set sram_pins [concat [get_pins -of_objects $srams -filter "name == A_CLK"] [get_pins -of_objects $srams -filter "name == B_CLK"]]
set partition_names [lmap partition $partitions {get_full_name $partition}]
set sinks {}
set entry_sinks {}
set top_times {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $sram_pins] {
    set time [arrival $pin core_clk]
    if {$time eq ""} {
        continue
    }
    set name [get_full_name $pin]
    set instance [$pin instance]
    lappend sinks [list $name $time]
    if {[string match u_distributor.entry* [get_full_name $instance]]} {
        lappend entry_sinks [list $name $time]
    } elseif {[get_property $instance ref_name] ne $sram
              && [lindex [split [get_full_name $instance] /] 0] ni $partition_names} {
        lappend top_times $time
    }
}
if {[llength $sinks] == 0} {
    error "core_clk reaches no register at corner $corner"
}
set sinks [lsort -real -index 1 $sinks]
lassign [lindex $sinks 0] first_pin first
lassign [lindex $sinks end] last_pin last
puts "earliest $first_pin [format %.3f $first] ns"
puts "latest   $last_pin [format %.3f $last] ns"

# SRAM clock pins against the registers of the same port, on whichever
# clock reaches the pin
set worst_lead 0.0
set worst_pin  ""
set compared   0
foreach pin $sram_pins {
    set name [get_full_name $pin]
    set instance [get_full_name [$pin instance]]
    set port [string index [get_name $pin] 0]
    set cells [get_fanin -to [get_pins $instance/${port}_ADDR*] -startpoints_only -only_cells -flat]
    if {$port eq "A"} {
        lappend cells {*}[get_fanout -from [get_pins $instance/A_DOUT*] -endpoints_only -only_cells -flat]
    } else {
        lappend cells {*}[get_fanin -to [get_pins $instance/B_DIN*] -startpoints_only -only_cells -flat]
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict size $times] != 1} {
        error "$name is reached by [dict size $times] clocks"
    }
    set clock [lindex [dict keys $times] 0]
    set pin_time [arrival $pin $clock]
    set register_times {}
    foreach register [get_pins -quiet -of_objects $cells -filter "is_clock"] {
        set time [arrival $register $clock]
        if {$time ne ""} {
            lappend register_times $time
        }
    }
    if {[llength $register_times] == 0} {
        error "$name has no register on $clock"
    }
    set lead [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times] - $pin_time}]
    puts [format "sram clock %-48s %-8s %3d registers  pin %.3f ns  lead %+.3f ns" $name $clock [llength $register_times] $pin_time $lead]
    if {abs($lead) >= abs($worst_lead)} {
        set worst_lead $lead
        set worst_pin  $name
    }
    incr compared
}

# Queue entry flops against the top's other flops
proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
if {[llength $entry_sinks] == 0 || [llength $top_times] == 0} {
    set entry_passed 0
    set entry_text [format "entry clocks %s: %d entry flops and %d other top flops on core_clk, both needed" \
        $corner [llength $entry_sinks] [llength $top_times]]
} else {
    set entry_sinks [lsort -real -index 1 $entry_sinks]
    lassign [lindex $entry_sinks 0] entry_first_pin entry_first
    lassign [lindex $entry_sinks end] entry_last_pin entry_last
    set entry_mean [mean [lmap sink $entry_sinks {lindex $sink 1}]]
    set top_mean [mean $top_times]
    set entry_lag [expr {$entry_mean - $top_mean}]
    puts "earliest entry flop $entry_first_pin [format %.3f $entry_first] ns"
    puts "latest entry flop   $entry_last_pin [format %.3f $entry_last] ns"
    set entry_passed [expr {abs($entry_lag) <= $gated_limit}]
    set entry_text [format "entry clocks %s: %+.3f ns, %d entry flops at %.3f ns (%.3f to %.3f ns) against %d other top flops at %.3f ns, within %g ns" \
        $corner $entry_lag [llength $entry_sinks] $entry_mean $entry_first $entry_last [llength $top_times] $top_mean $gated_limit]
}

# Verdicts
set skew [expr {$last - $first}]
set verdicts [list \
    [expr {$last <= $insertion_limit}] [format "clock insertion %s: %.3f ns latest of %d core_clk sinks, at most %.1f ns" $corner $last [llength $sinks] $insertion_limit] \
    [expr {$skew <= $skew_limit}] [format "clock skew %s: %.3f ns block-wide, at most %.1f ns" $corner $skew $skew_limit] \
    [expr {$compared == 36 && abs($worst_lead) <= $sram_limit}] [format "sram clocks %s: %d of 36 pins, worst %+.3f ns at %s, within %.1f ns" $corner $compared $worst_lead $worst_pin $sram_limit] \
    $entry_passed $entry_text]
set failed 0
foreach {passed text} $verdicts {
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
    incr failed [expr {!$passed}]
}
exit [expr {$failed > 0}]
