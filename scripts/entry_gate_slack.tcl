# ------------------------------------------------------------------
# entry_gate_slack.tcl   Slack of the queue entry gates' enables
# ------------------------------------------------------------------

source flow/open.tcl

# Parasitics with sign-off's capacitance of the corner
set corner $::env(CORNERS)
set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
set spef $::env(OUT)/entry_gate_slack_$corner.spef
exec python3 flow/corner_spef.py $::env(SPEF)_$corner.spef $spef $factor
read_spef -corner $corner $spef

# Worst setup and hold at the 128 GATE pins
set pins [get_pins u_distributor.g_entry*.u_gate.u_cell/GATE]
if {[llength $pins] != 128} {
    error "[llength $pins] entry gate enables found, 128 wanted"
}
foreach {check side} {setup max hold min} {
    set worst ""
    foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "entry gate enables %s %s: %+.3f ns at %s" $corner $check $worst $worst_pin]
}
report_checks -path_delay max -to [get_pins u_distributor.g_entry*.u_gate.u_cell/GATE] -digits 3 \
    -format full_clock_expanded > $::env(OUT)/entry_gate_setup_$corner.rpt
