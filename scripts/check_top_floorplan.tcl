# ------------------------------------------------------------------
# check_top_floorplan.tcl   Top floorplan against its outline and pins
# ------------------------------------------------------------------

source scripts/check_common.tcl

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

# A plain channel is at most 40 um wide
set row_gap_max    40.0

# Each FIFO SRAM is rounded to the 0.48 um grid on its own, which moves the
# channel by up to 0.48 um and its middle by up to 0.24 um.
set fifo_master    RM_IHPSG13_2P_512x32_c2_bm_bist
set fifo_channel   90.0
set channel_slack  0.48
set centre_slack   0.24

# The die width is snapped up to 0.48 um after scaling the height by 1.2.
set aspect         1.2
set width_snap     0.48

set signal_bottom  Metal2
set quad_master    dtp_quad
set quad_places {
    u_quad0 R0   north-west
    u_quad1 MY   north-east
    u_quad2 MX   south-west
    u_quad3 R180 south-east
}
set pin_groups {
    north {tdc_* core_clk core_rst_n scan_in*}
    south {depth_* link_clk link_rst_n scan_out*}
    west  {hclk hresetn hsel haddr* htrans* hwrite hsize* hready hwdata* hreadyout hresp hrdata* scan_clk test_mode scan_en}
}
set pin_layers {north Metal2 south Metal2 west Metal3}

# Die area goal and top signal layer from the locked limits
set read_limits {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    limits = tomllib.load(file)
areas = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
top = limits.get("routing", {}).get("top_layer")
if len(areas) != 1 or top is None:
    sys.exit("wants one die_area_um2 goal and a routing top_layer")
print(areas[0], top)
}
if {[catch {exec python3 -c $read_limits $::env(LIMITS)} said]} {
    judge "limits" 0 "$::env(LIMITS): [lindex [split $said \n] end]"
    finish
}
lassign $said area_max signal_top

# ------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------

set width  [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set excess [expr {$width - $aspect * $height}]
judge "die aspect" [expr {$excess > -0.005 && $excess < $width_snap}] \
    [format "%.2f x %.2f um is %.5f:1, wants %.1f:1 and at most %.2f um wider" \
        $width $height [expr {$width / $height}] $aspect $width_snap]
set area [expr {$width * $height}]
judge "die area" [expr {$area <= $area_max}] [format "%.0f um2, limit %.0f um2" $area $area_max]

set macros_loose {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend macros_loose "[$inst getName] [$inst getPlacementStatus]"
    }
}
judge "macros fixed" [expr {[llength $macros_loose] == 0}] \
    [expr {[llength $macros_loose] ? [join $macros_loose ", "] : "every macro FIRM or LOCKED"}]

# ------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------

set quads {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $quad_master} {
        dict set quads [$inst getName] [box_um [$inst getBBox]]
    }
}
judge "partition count" [expr {[dict size $quads] == 4}] "[dict size $quads] $quad_master instances"

# Each copy in its corner of the core, mirrored toward the spine
foreach {name orient corner} $quad_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $quad_master} {
        judge "partition corner" 0 "$name is not a $quad_master"
        continue
    }
    set actual [$inst getOrient]
    judge "partition orientation" [expr {$actual eq $orient}] "$name is $actual, wants $orient"
    lassign [dict get $quads $name] x0 y0 x1 y1
    set x_ok [expr {[string match *west $corner] ? [near $x0 $core_x0] : [near $x1 $core_x1]}]
    set y_ok [expr {[string match north* $corner] ? [near $y1 $core_y1] : [near $y0 $core_y0]}]
    judge "partition corner" [expr {$x_ok && $y_ok}] \
        [format "%s at (%.2f, %.2f) to (%.2f, %.2f), wants the core's %s corner" $name $x0 $y0 $x1 $y1 $corner]
}

# Channel between the rows and the spine between the columns
set spine [list $core_x0 $core_x1]
if {[llength [dict filter $quads key u_quad0 u_quad1 u_quad2 u_quad3]] == 8} {
    foreach {column north south} {west u_quad0 u_quad2 east u_quad1 u_quad3} {
        set gap [expr {[lindex [dict get $quads $north] 1] - [lindex [dict get $quads $south] 3]}]
        judge "row gap" [expr {$gap <= $row_gap_max + 0.005}] \
            [format "%s column %.2f um, at most %.2f um wanted" $column $gap $row_gap_max]
    }
    set spine [list [lindex [dict get $quads u_quad0] 2] [lindex [dict get $quads u_quad1] 0]]
}
lassign $spine spine_x0 spine_x1
judge "spine" [expr {$spine_x1 > $spine_x0}] [format "%.2f um wide, %.2f to %.2f" \
    [expr {$spine_x1 - $spine_x0}] $spine_x0 $spine_x1]

# ------------------------------------------------------------------
# FIFO SRAMs
# ------------------------------------------------------------------

set fifo {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $fifo_master} {
        lappend fifo [list $inst [box_um [$inst getBBox]]]
    }
}
set fifo [lsort -real -index {1 0} $fifo]
judge "fifo sram count" [expr {[llength $fifo] == 2}] "[llength $fifo] $fifo_master"

# Upright at the south end of the spine, with every signal pin on the edge
# that faces the other SRAM
if {[llength $fifo] == 2} {
    foreach sram $fifo orient {R90 R270} facing {east west} {
        lassign $sram inst box
        lassign $box x0 y0 x1 y1
        set name   [$inst getName]
        set actual [$inst getOrient]
        judge "fifo sram orientation" [expr {$actual eq $orient}] "$name is $actual, wants $orient"
        judge "fifo sram south end" [expr {[near $y0 $core_y0] && $x0 >= $spine_x0 && $x1 <= $spine_x1}] \
            [format "%s at (%.2f, %.2f), wants the core's south edge inside the spine" $name $x0 $y0]
        set pins 0
        set facing_pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            incr pins
            set pin [box_um [$iterm getBBox]]
            if {$facing eq "east" ? [near [lindex $pin 2] $x1] : [near [lindex $pin 0] $x0]} {
                incr facing_pins
            }
        }
        judge "fifo sram pins" [expr {$pins > 0 && $facing_pins == $pins}] \
            "$facing_pins of $pins signal pins of $name on its $facing edge"
    }

    lassign [lindex $fifo 0 1] west_x0 - west_x1
    lassign [lindex $fifo 1 1] east_x0 - east_x1
    set channel [expr {$east_x0 - $west_x1}]
    judge "fifo channel" [expr {abs($channel - $fifo_channel) <= $channel_slack}] \
        [format "%.2f um between the SRAMs, %.0f +- %.2f um wanted" $channel $fifo_channel $channel_slack]
    set offset [expr {($west_x1 + $east_x0) / 2.0 - ($spine_x0 + $spine_x1) / 2.0}]
    judge "fifo centred" [expr {abs($offset) <= $centre_slack}] \
        [format "channel middle %.2f um off the spine's, %.2f um allowed" $offset $centre_slack]
}

# ------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------

# Every signal port on its interface's edge and layer, the north and south
# ones within the spine
set wanted {north 0 south 0 west 0}
set placed {north 0 south 0 west 0}
foreach pin [pin_boxes] {
    lassign $pin name supply layer box
    if {$supply} continue
    set group ""
    foreach {edge patterns} $pin_groups {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set group $edge
            }
        }
    }
    if {$group eq ""} {
        judge "pin side" 0 "$name belongs to no interface edge"
        continue
    }
    dict incr wanted $group
    if {$layer eq "none"} {
        judge "pin side" 0 "$name has no shape, wants the $group edge"
        continue
    }
    lassign $box x0 y0 x1 y1
    set edge [edge_of $box]
    set inside [expr {$group eq "west" || ($x0 >= $spine_x0 && $x1 <= $spine_x1)}]
    set want_layer [dict get $pin_layers $group]
    if {$edge ne $group || !$inside} {
        judge "pin side" 0 [format "%s at (%.2f, %.2f) on the %s edge, wants the %s edge%s" \
            $name $x0 $y0 $edge $group [expr {$group eq "west" ? "" : " within the spine"}]]
    } elseif {$layer ne $want_layer} {
        judge "pin layer" 0 "$name on $layer, wants $want_layer"
    } else {
        dict incr placed $group
    }
}
foreach edge {north south west} {
    judge "$edge pins" [expr {[dict get $wanted $edge] > 0 && [dict get $placed $edge] == [dict get $wanted $edge]}] \
        "[dict get $placed $edge] of [dict get $wanted $edge] on the $edge edge on [dict get $pin_layers $edge]"
}

judge_routing $signal_bottom $signal_top

finish
