# ------------------------------------------------------------------
# handoff_check_bad.sed   One pin taken out of a LEF abstract
# ------------------------------------------------------------------

/^  PIN tdc_window$/,/^  END tdc_window$/d
/^  PIN res_valid$/,/^  END res_valid$/d
