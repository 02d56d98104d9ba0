# ------------------------------------------------------------------
# flat_timing.tcl   Flat slack of both levels, one mode and corner
# ------------------------------------------------------------------

source scripts/flat_open.tcl
set mode $::env(MODE)
set sta_recovery_removal_checks_enabled 1

# Worst slack of each check
# report_check_types gives one line per path group. Any other line, or no
# group at all, stops the check rather than pass unread.
set slacks {}
foreach {check flag} {setup -max_delay hold -min_delay recovery -recovery removal -removal} {
    sta::redirect_string_begin
    report_check_types $flag -format slack_only -digits 3
    set said [sta::redirect_string_end]
    set worst ""
    foreach line [split $said "\n"] {
        if {[string trim $line] eq "" || [regexp {^(Group\s+Slack|-+)$} [string trim $line]]} continue
        if {[string match "Warning *" $line]} {
            puts $line
            continue
        }
        if {![regexp {^(.*\S)\s+(-?[0-9.]+)$} $line -> group slack]} {
            error "unread line of the $check report: $line"
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        error "no $check check found in mode $mode at corner $corner"
    }
    dict set slacks $check $worst
}

# Worst paths for the record
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 3
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 3

# Verdict
set figures [join [lmap {check slack} $slacks {format "%s %+.3f ns" $check $slack}] ", "]
set passed [expr {[tcl::mathfunc::min {*}[dict values $slacks]] >= 0.0}]
puts "[expr {$passed ? "PASS" : "FAIL"}] flat timing $mode $corner: $figures"
exit [expr {!$passed}]
