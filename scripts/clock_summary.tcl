# ------------------------------------------------------------------
# clock_summary.tcl   Flat insertion delay of each clock, one corner
# ------------------------------------------------------------------

source scripts/flat_open.tcl
set mode $::env(MODE)
set sram RM_IHPSG13_2P_512x32_c2_bm_bist

# Latency of each register's active edge, midway between early and late so
# that the derates cancel. The SRAMs count among the registers by their
# timing checks, and the table shows how many of their clock pins it holds.
set sinks {}
dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
        dict set sinks $clock [get_full_name $pin] [lindex [dict values $corners] 0]
    }
}
set sram_pins {}
foreach instance [get_cells -hierarchical -filter "ref_name == $sram"] {
    lappend sram_pins {*}[lmap pin [get_pins -of_objects $instance -filter "is_clock"] {get_full_name $pin}]
}

# Table
set lines [list \
    "Clock insertion delay, $mode mode, $corner corner, joined parasitics of both levels" \
    "" \
    [format "%-10s %6s %6s %8s %8s %8s  %-s" clock sinks srams "min ns" "max ns" "mean ns" "earliest and latest sink"]]
set empty {}
foreach clock $::env(CLOCKS) {
    if {![dict exists $sinks $clock]} {
        lappend empty $clock
        lappend lines [format "%-10s %6d %6d" $clock 0 0]
        continue
    }
    set times [lsort -real -stride 2 -index 1 [dict get $sinks $clock]]
    set values [lmap {pin time} $times {expr {$time * 1e9}}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set srams 0
    foreach pin $sram_pins {
        incr srams [dict exists $times $pin]
    }
    lappend lines [format "%-10s %6d %6d %8.3f %8.3f %8.3f  %s" $clock [llength $values] $srams \
        [lindex $values 0] [lindex $values end] $mean [lindex $times 0]]
    lappend lines [format "%-10s %6s %6s %8s %8s %8s  %s" "" "" "" "" "" "" [lindex $times end-1]]
}
set file [open $::env(SUMMARY) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Verdict
if {[llength $empty] > 0} {
    puts "FAIL clock summary $mode $corner: no sinks on [join $empty {, }]"
    exit 1
}
puts "PASS clock summary $mode $corner: $::env(SUMMARY)"
