# ------------------------------------------------------------------
# flat_open.tcl   Both levels linked flat, with parasitics and constraints
# ------------------------------------------------------------------

set corner $::env(CORNER)
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Cells and SRAMs of the corner
set liberty {
    slow {sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C}
    typ  {sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C}
}
lassign [dict get $liberty $corner] cells sram
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_sram/lib/$sram.lib

# Netlists
# The partition comes in as its netlist, so that its own registers and tree
# are timed. With QUAD_VIEW it comes in as its timing view instead, as the
# top's own flow reads it, to compare the two.
if {[info exists ::env(QUAD_VIEW)]} {
    read_liberty $::env(QUAD_VIEW)
} else {
    read_verilog $::env(QUAD_NETLIST)
}
read_verilog $::env(TOP_NETLIST)
link_design dtp_top

set partitions [get_cells -filter "ref_name == dtp_quad" *]
if {[llength $partitions] != 4} {
    error "[llength $partitions] partition instances linked, 4 expected"
}

# Parasitics, of both levels joined at the partition pins, or the top's own
# with the timing view
# A net or pin that the file names and the netlist lacks means that the two
# come from different runs, so it stops the check.
sta::redirect_string_begin
set failed [catch {read_spef $::env(PARASITICS)} message]
set said [sta::redirect_string_end]
puts -nonewline $said
if {$failed} {
    error $message
}
if {[regexp -line {^.*(not found|not connected).*$} $said line]} {
    error "$::env(PARASITICS): $line"
}

# Annotation
# A driver without parasitics is allowed only when nothing loads it, as on
# an SRAM's unused B_DOUT or a tree's dummy load, since its net has no wire
# to extract.
proc load_count {pin} {
    set count 0
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr count
            }
        }
        $edges finish
    }
    return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set said [sta::redirect_string_end]
set list ""
set found {}
foreach line [split $said "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count list]} {
        dict set found $list $count
        dict set found "$list pins" {}
    } elseif {[regexp {^ (\S.*)$} $line -> pin] && $list ne ""} {
        dict lappend found "$list pins" $pin
    } elseif {[regexp {^  \S} $line] && $list eq "partially unannotated"} {
        continue
    } elseif {[string trim $line] ne ""} {
        error "unread line of the annotation report: $line"
    }
}
if {![dict exists $found unannotated] || ![dict exists $found "partially unannotated"]} {
    error "no annotation counts in the report:\n$said"
}
if {[dict get $found unannotated] != [llength [dict get $found "unannotated pins"]]} {
    error "the annotation report counts [dict get $found unannotated] unannotated drivers and lists [llength [dict get $found "unannotated pins"]]"
}
set partial [dict get $found "partially unannotated pins"]
set loaded {}
set open {}
foreach name [dict get $found "unannotated pins"] {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq "" || [load_count $pin] > 0} {
        lappend loaded $name
    } else {
        dict incr open [regsub {\[\d+\]$} [regsub {^.*/} $name ""] ""]
    }
}
set unloaded [expr {[dict get $found unannotated] - [llength $loaded]}]
set tally [lsort -integer -decreasing -stride 2 -index 1 $open]
puts "unannotated drivers without loads: $unloaded ([join [lmap {name count} $tally {string cat $count " " $name}] ", "])"
foreach name [concat $loaded $partial] {
    puts "not fully annotated: $name"
}
if {[llength $partial] > 0 || [llength $loaded] > 0} {
    puts "FAIL flat parasitics $corner: [llength $partial] drivers partially annotated, [llength $loaded] unannotated with loads, first [lindex [concat $partial $loaded] 0]"
    exit 1
}
puts "PASS flat parasitics $corner: every driver with loads annotated in full"

# Constraints of the top, with the tree built, then the locked derates and
# uncertainties
set ::clock_tree_built 1
sta::redirect_string_begin
read_sdc $::env(SDC)
set said [sta::redirect_string_end]
puts -nonewline $said
if {[regexp -line {^.*not found.*$} $said line]} {
    error "$::env(SDC): $line"
}
set_timing_derate -early 0.95
set_timing_derate -late  1.05
source $::env(UNCERTAINTY)
