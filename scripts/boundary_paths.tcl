# ------------------------------------------------------------------
# boundary_paths.tcl   Partition edge paths, timing view against flat
# ------------------------------------------------------------------

source scripts/flat_open.tcl
set sta_recovery_removal_checks_enabled 1
set count 10

# Partition pins, and the registers and ports of the top
set partition_names [lmap partition $partitions {get_full_name $partition}]
proc in_partition {name} {
    return [expr {[lsearch -exact $::partition_names [lindex [split $name /] 0]] >= 0}]
}
set inputs  [get_pins -of_objects $partitions -filter "direction == input"]
set outputs [get_pins -of_objects $partitions -filter "direction == output"]

proc pin_of {name} {
    set pin [get_pins -quiet $name]
    return [expr {$pin eq "" ? [get_ports $name] : $pin}]
}

# Worst path of a search as {slack startpoint endpoint}, slack in ns
proc worst {args} {
    set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
}

# Partition pin that a path crosses
proc crossing {end pins} {
    foreach point [get_property $end points] {
        set name [get_full_name [get_property $point pin]]
        if {[lsearch -exact $pins $name] >= 0} {
            return $name
        }
    }
    error "path to [get_full_name [get_property $end endpoint]] crosses no partition pin"
}

# Timing view: the worst paths at partition pins
# Each row names the top register or port that the flat session starts
# or ends the path at, and the partition pin it crosses.
if {[info exists ::env(QUAD_VIEW)]} {
    set top_starts {}
    foreach pin [concat [all_registers -clock_pins] [all_inputs]] {
        if {![in_partition [get_full_name $pin]]} {
            lappend top_starts $pin
        }
    }
    set top_ends {}
    foreach pin [all_registers -data_pins] {
        if {![in_partition [get_full_name $pin]]} {
            lappend top_ends $pin
        }
    }
    set output_names [lmap pin $outputs {get_full_name $pin}]
    set rows {}
    foreach delay {max min} {
        set ends [find_timing_paths -path_delay $delay -from $top_starts -to $inputs \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        foreach end [lrange $ends 0 [expr {$count - 1}]] {
            lappend rows [list $delay into [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]] [get_property $end slack]]
        }
        set ends [find_timing_paths -path_delay $delay -through $outputs -to $top_ends \
            -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
        foreach end [lrange $ends 0 [expr {$count - 1}]] {
            lappend rows [list $delay out [get_full_name [get_property $end endpoint]] \
                [crossing $end $output_names] [get_property $end slack]]
        }
    }
    set file [open $::env(VIEW_PATHS) w]
    foreach row $rows {
        puts $file [join $row "\t"]
    }
    close $file
    if {[llength $rows] == 0} {
        puts "FAIL boundary view $corner: no path crosses a partition pin"
        exit 1
    }
    puts "PASS boundary view $corner: [llength $rows] paths in $::env(VIEW_PATHS)"
    exit 0
}

# Flat: the worst path through the same partition pin from or to the
# same top register
set file [open $::env(VIEW_PATHS)]
set rows [split [string trim [read $file]] "\n"]
close $file
set table [open $::env(BOUNDARY_PATHS) w]
puts $table [join {corner delay direction top partition_pin partition_register view_slack flat_slack} "\t"]
set missing 0
foreach row $rows {
    lassign [split $row "\t"] delay direction top pin view
    if {$direction eq "into"} {
        set found [worst -path_delay $delay -from [pin_of $top] -through [get_pins $pin]]
        set register [lindex $found 2]
    } else {
        set found [worst -path_delay $delay -through [get_pins $pin] -to [pin_of $top]]
        set register [lindex $found 1]
    }
    if {$found eq ""} {
        puts "no flat path for $delay $direction $top $pin"
        incr missing
        continue
    }
    puts $table [join [list $corner $delay $direction $top $pin $register $view [lindex $found 0]] "\t"]
}
close $table

if {[llength $rows] == 0 || $missing > 0} {
    puts "FAIL boundary paths $corner: $missing of [llength $rows] view paths have no flat path"
    exit 1
}
puts "PASS boundary paths $corner: [llength $rows] paths in $::env(BOUNDARY_PATHS)"
