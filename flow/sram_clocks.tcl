# ------------------------------------------------------------------
# sram_clocks.tcl   SRAM clock pins off the tree and onto leaves
# ------------------------------------------------------------------

# The tree builder gives macros a tree of their own, balanced apart from the
# registers. SRAM clock pins are taken off before the tree is built and hung
# on a leaf of the register tree afterwards, so that they arrive with their
# registers.
proc detach_sram_clocks {} {
    set clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] || [$inst findITerm A_CLK] eq "NULL"} continue
        foreach name {A_CLK B_CLK} {
            set iterm [$inst findITerm $name]
            lappend clocks $iterm
            $iterm disconnect
        }
    }
    return $clocks
}

# Slow-corner arrival of a clock pin and the clock that reaches it
proc sram_leaf_arrival {pin} {
    sta::worst_slack_cmd max
    dict for {clock times} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] {
        return [list [dict get $times slow] $clock]
    }
}

# Each pin joins the leaf net of its port's clock, within reach (um) and with
# room under Liberty's fanout limit of 8, whose arrival lies nearest the mean
# arrival of the registers on that port (address, data in and data out).
proc attach_sram_clocks {clocks reach} {
    set block  [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set leaves {}
    foreach pin [sta::all_registers -clock_pins] {
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL" && ![dict exists $leaves $net]} {
            dict set leaves $net $pin
        }
    }

    foreach iterm $clocks {
        set name [[$iterm getInst] getName]
        set side [string index [[$iterm getMTerm] getName] 0]
        set cells [get_fanin -to [get_pins $name/${side}_ADDR*] -startpoints_only -only_cells -flat]
        lappend cells {*}[get_fanin -to [get_pins -quiet $name/${side}_DIN*] -startpoints_only -only_cells -flat]
        lappend cells {*}[get_fanout -from [get_pins -quiet $name/${side}_DOUT*] -endpoints_only -only_cells -flat]
        set times {}
        foreach cell [lsort -unique $cells] {
            set clock [get_pins -quiet [get_full_name $cell]/CLK]
            if {[llength $clock] == 0} continue
            lassign [sram_leaf_arrival $clock] time domain
            if {$time eq ""} {
                puts "warning: no clock arrival at [get_full_name $clock], left out of the mean"
                continue
            }
            lappend times $time
        }
        if {[llength $times] == 0} {
            error "no registers on the $side port of $name"
        }
        set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

        lassign [$iterm getAvgXY] found x y
        set best ""
        dict for {net pin} $leaves {
            set loads 0
            foreach load [$net getITerms] {
                incr loads [$load isInputSignal]
            }
            if {$loads >= 8} continue
            lassign [[[$net getFirstOutput] getInst] getLocation] leaf_x leaf_y
            if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach * $micron} continue
            lassign [sram_leaf_arrival $pin] time clock
            if {$clock ne $domain} continue
            set off [expr {abs($time - $target)}]
            if {$best eq "" || $off < $best_off} {
                set best $net
                set best_off $off
            }
        }
        if {$best eq ""} {
            error "no leaf with room within $reach um of $name/${side}_CLK"
        }
        $iterm connect $best
        estimate_parasitics -placement
        puts [format "%s/%s_CLK joins %s, %.3f ns from the mean of its %d registers" \
            $name $side [$best getName] [expr {$best_off * 1e9}] [llength $times]]
    }
}
