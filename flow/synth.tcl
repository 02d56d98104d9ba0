# ------------------------------------------------------------------
# synth.tcl   Yosys synthesis to sg13g2 cells
# ------------------------------------------------------------------

yosys -import

set top   $::env(TOP)
set out   $::env(OUT)
set kit   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Cells, macros and hardened blocks as black boxes
read_liberty -lib $cells
set sram  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram
set boxes {}
foreach block $::env(BLACK_BOXES) {
    lappend boxes --blackboxed-module $block
}

# Elaborate
# DEFINES sets macros such as DTP_BINS for a sizing build.
set defines {}
if {[info exists ::env(DEFINES)]} {
    foreach define $::env(DEFINES) {
        lappend defines -D $define
    }
}
read_slang --top $top {*}$boxes {*}$defines {*}$::env(RTL)
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast

# Register names
# Flops take the name of the wire they drive, so that equivalence and the
# scan reports can find them by their RTL names.
splitnets
yosys rename -wire t:*DFF*

# Cells the mapper must not use
# The clock gates and the sense-hold cell come in through wrappers only,
# dfrbp_2 is barred by the kit, and delay, tristate and physical cells are
# left to the back end.
set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8
    sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8
    sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}
set barred {}
foreach cell $dont_use {
    lappend barred -dont_use $cell
}

# Flops
dfflibmap -liberty $cells {*}$barred
opt -fast

# Logic, mapped against the slow corner
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 0.006"
close $file
abc -liberty $cells -constr $constr -D $::env(PERIOD_PS) {*}$barred
setundef -zero
splitnets
opt_clean -purge

# Ties and port buffers
# One tie of each kind; the floorplan gives every load its own.
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
check -assert

# Counts, with and without the mapper's buffers
tee -o $out/synth_cells.rpt stat -liberty $cells -liberty $sram
tee -a $out/synth_cells.rpt stat -liberty $cells -liberty $sram t:* t:sg13g2_buf_* %d

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
