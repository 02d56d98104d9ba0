# ------------------------------------------------------------------
# stitch.tcl   Scan chains by clock domain, in placement order
# ------------------------------------------------------------------

# SCAN_PLAN holds clock and chain count pairs, and the chains take the scan
# ports in order from SCAN_FIRST on.
set block      [ord::get_db_block]
set scan_en    [[$block findBTerm scan_en] getNet]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port       $::env(SCAN_FIRST)

foreach {clock count} $::env(SCAN_PLAN) {
    # Scan flops of the domain, row by row from the south, snaking so
    # that each link of a chain is short
    set flops {}
    foreach register [all_registers -clock $clock -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $register]
        if {[$inst findITerm SCD] eq "NULL"} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $row_height}]
        lappend flops [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    set flops [lsort -integer -index 1 $flops]
    set flops [lmap flop [lsort -integer -index 0 $flops] {lindex $flop 2}]

    # Flops behind one clock gate follow each other, branch by branch in
    # the order met, since a link between two gated branches needs hold
    # buffers for their skew
    set branches {}
    foreach flop $flops {
        set driver [[[$flop findITerm CLK] getNet] getFirstOutput]
        set branch [expr {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]
                          ? [[$driver getInst] getName] : ""}]
        dict lappend branches $branch $flop
    }
    set flops [concat {*}[dict values $branches]]
    set total [llength $flops]
    if {$total == 0} {
        error "no scan flops clocked by $clock"
    }

    for {set chain 0} {$chain < $count} {incr chain} {
        set members [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]

        # A chain must not end on a synchronizer's first stage, whose
        # output would then reach the scan port unsynchronized
        for {set turn 0} {$turn < [llength $members]} {incr turn} {
            if {![regexp {(meta|seen)(\[|\$|$)} [[lindex $members end] getName]]} break
            set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
        }

        set in  [$block findBTerm "scan_in\[$port\]"]
        set out [$block findBTerm "scan_out\[$port\]"]
        if {$in eq "NULL" || $out eq "NULL"} {
            error "no scan port pair $port for the chains of $clock"
        }
        set net [$in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$port\]"]
            $in connect $net
        }
        foreach flop $members {
            [$flop findITerm SCD] connect $net
            [$flop findITerm SCE] connect $scan_en
            set q [$flop findITerm Q]
            set net [$q getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $q connect $net
            }
        }

        # The scan output was tied low until now
        set tied [$out getNet]
        $out disconnect
        $out connect $net
        if {$tied ne "NULL"} {
            foreach iterm [$tied getITerms] {
                if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        puts [format "chain %2d  %-9s %4d flops" $port $clock [llength $members]]
        incr port
    }
}
