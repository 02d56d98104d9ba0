# ------------------------------------------------------------------
# report.tcl   Timing and area of a checkpoint
# ------------------------------------------------------------------

source flow/open.tcl
set stage $::env(STAGE)
set out   $::env(OUT)

estimate_parasitics -placement
check_constraints $out/${stage}_check.rpt

utl::redirectFileBegin $out/${stage}_timing.rpt

# Setup at the slow corner
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3
report_checks -corner slow -path_delay max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3

# Hold, still with ideal clocks
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3

# Electrical limits
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Area
report_design_area

utl::redirectFileEnd
