# ------------------------------------------------------------------
# write_constraints.tcl   One mode's constraints as STA holds them
# ------------------------------------------------------------------

# The project's constraints source the sign-off's port budget procedures
# (and the partition's its own port file) and measure the clock tree as
# they are read. The integrator's copy is therefore written back from a
# session with the tree built, so that it holds the propagated clocks and
# the port delays against the register nearest the mean arrival, and reads
# with no variable set and no other file.
source flow/open.tcl
if {![info exists ::clock_tree_built]} {
    error "set CLOCK_TREE: the copy must hold the propagated clocks of the routed level"
}

write_sdc -no_timestamp $::env(OUT)/[file tail $::env(SDC)]
