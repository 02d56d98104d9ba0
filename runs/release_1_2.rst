.. ------------------------------------------------------------------
.. release_1_2.rst   Release 1.2 run and hand-off set
.. ------------------------------------------------------------------

===========
Release 1.2
===========

1. Release run
==============

Release 1.2 is built from commit 293fd4e. It changes the testbench and the
model only, so the RTL, constraints and flow are those of release 1.1. Run
R7 is one ``make signoff`` on a fresh clone of that commit, with
``build/`` linked to an empty folder under /var/cache and the thread counts
of the Makefile (4 for every stage, 8 for the detailed routing of both
levels and for the top's ECO stage). It rebuilt both levels from synthesis
to GDS, ran ``signoff`` on the partition and then on the top, and then ran
the project's checks, each followed by the bad case that it must catch.
The command ended with status 0 after 1 h 39 min (5,934 s), at a peak of
5.1 GB. For part of the time the run shared the machine with a CI run and
with run R6a.

The time of each part of the run, taken from the build files' times, is
given in the following table.

=====================================  ==========
Part                                   Minutes
=====================================  ==========
Partition, synthesis to timing views   6
Top, synthesis to global route         10
Top, detailed route                    17
Top, ECO stage and final stage         10
Sign-off of the partition              6
Sign-off of the top                    24
Project checks and bad cases           26
=====================================  ==========

The verdicts of the run are given in the following table.

========  ==============  =============  =================
Level     Verdict         Checks passed  Checks not passed
========  ==============  =============  =================
dtp_quad  SIGNOFF PASS    30             none
dtp_top   SIGNOFF PASS    31             none
========  ==============  =============  =================

The record check of both levels passed against ``runs/signoff.csv`` as
committed, with no renewal during the run, and no file of the clone
changed. The project's checks gave the following lines::

    PASS flat parasitics slow: every driver with loads annotated in full
    PASS flat parasitics typ: every driver with loads annotated in full
    PASS flat parasitics fast: every driver with loads annotated in full
    PASS flat timing func slow: setup +0.482 ns, hold +0.129 ns, recovery +3.286 ns, removal +0.804 ns
    PASS flat timing func typ: setup +2.459 ns, hold +0.099 ns, recovery +5.203 ns, removal +0.471 ns
    PASS flat timing func fast: setup +3.593 ns, hold +0.048 ns, recovery +6.341 ns, removal +0.289 ns
    PASS flat timing shift slow: setup +20.877 ns, hold +0.129 ns, recovery +23.339 ns, removal +0.396 ns
    PASS flat timing shift typ: setup +23.972 ns, hold +0.083 ns, recovery +25.339 ns, removal +0.226 ns
    PASS flat timing shift fast: setup +25.648 ns, hold +0.042 ns, recovery +26.544 ns, removal +0.116 ns
    PASS clock insertion slow: 3.017 ns latest of 10378 core_clk sinks, at most 5.1 ns
    PASS clock skew slow: 0.373 ns block-wide, at most 0.8 ns
    PASS sram clocks slow: 36 of 36 pins, worst -0.068 ns at u_quad3/u_bank0.u_sram_high.u_macro/B_CLK, within 0.1 ns
    PASS entry clocks slow: +0.077 ns, 2688 entry flops at 2.946 ns (2.886 to 3.017 ns) against 1922 other top flops at 2.869 ns, within 0.1 ns
    PASS clock insertion fast: 1.302 ns latest of 10378 core_clk sinks, at most 5.1 ns
    PASS clock skew fast: 0.138 ns block-wide, at most 0.8 ns
    PASS sram clocks fast: 36 of 36 pins, worst -0.032 ns at u_quad0/u_bank0.u_sram_high.u_macro/B_CLK, within 0.1 ns
    PASS entry clocks fast: +0.036 ns, 2688 entry flops at 1.270 ns (1.241 to 1.302 ns) against 1922 other top flops at 1.234 ns, within 0.1 ns
    PASS utilization: 52.2% (157735 um2 of cells over 302403 um2 of core less 4 SRAMs and halos, 52 +- 2% wanted)
    PASS four-state: 0 of 16087 control output samples unknown from reset on (439 window cycles, 2345 stream words)
    PASS scan shift: 16 chains, 10765 flops, 256 pattern bits each
    PASS stops on netlists: 41174 core cycles, core_reset 20125, hclk_reset 51743, link_reset 14533, every stream word as the model gives it
    PASS queue gates: 128 gates, 2688 entry flops, no hold mux
    signoff: 19 passed, 0 failed

The nine bad cases were caught as follows::

    missing partition side caught
    late SRAM read caught
    slow quadrant gate caught
    late entry branch caught
    oversized core caught
    unknown outputs caught
    held scan enable caught
    partition without sweeps caught
    missing gate and hold mux caught

2. Layout rebuilt
=================

R7 rebuilt release 1.1's layout exactly. The final databases, netlists,
LEF and Liberty views of both levels are byte-identical to those of R6.
The SPEF files differ only in their date lines. The GDS files have the
same records, and only the time stamps of the BGNLIB and BGNSTR records
differ (251 records in the top, 230 in the partition). The routed picture
that ``flow/image.tcl`` draws from R7's top database is byte-identical to
``runs/dtp_top_routed.png``.

Every figure of the two sign-off reports equals R6's, but for two. The
top's ``mutants_percent`` rose from 90.0 to 93.3, and the bench's RTL
simulation time (``rtl_simulation_s``) went from 5.16 s to 5.44 s at the
top and from 5.92 s to 5.84 s in the partition. The figures of both levels
are therefore those of Release 1.1, section 3.

3. Testbench
============

The bench has eleven runs. Each prints the smallest margin between an
accepted event's count and the first write-back of the sweep that follows
(specification, section 9.4). In R7 the margin was 25 cycles in hot_bank,
whose queues fill, and 37 or 38 cycles in every other run. The new run
fine_bins gave every queue entry 73 or more events in a bin, against the 50
that it needs. The eleven runs took 5.4 s of simulation on the RTL, and
``gatesim`` passed every run on the synthesized and final netlists of both
levels. The stop and restart run on the netlists gave the same cycle counts
as in releases 1.0 and 1.1.

The mutant counts of R7 are given in the following table, beside R6's.
The survivors and the reason for each are in Surviving mutants of releases
1.0 to 1.2, section 5.

========  ============  ==============  ==============
Level     Draw          R6              R7
========  ============  ==============  ==============
dtp_quad  All modules   30 of 30        30 of 30
dtp_quad  Control       18 of 20        18 of 20
dtp_top   All modules   27 of 30        28 of 30
dtp_top   Control       19 of 20        19 of 20
========  ============  ==============  ==============

4. Release sign-off and hand-off
================================

``signoff run --release`` was run on R7's build for each level, each with
its own output folder, and gave::

    SIGNOFF PASS dtp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtp_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 406 s and the top's 815 s, side by side. At the
release bars only the design's own bench counts, and a mutant set aside
counts as a survivor. The partition then caught 29 of 30 and 18 of 20, and
the top 28 of 30 and 18 of 20, against bars of 26 and 14. The survivors
are::

    dtp_quad survivor 13 (all): rtl/dtp_quad_ctrl.sv:102: u_ctrl.last_init inverted
    dtp_quad survivor 93 (control): rtl/dtp_bank.sv:55: u_bank0.write_valid_q stuck at 0 in 'event_valid && write_valid_q'
    dtp_quad survivor 99 (control): rtl/dtp_quad_ctrl.sv:114: '&gap_count' stuck at 0
    dtp_top  survivor 6 (all): rtl/dtp_quad_ctrl.sv:115: u_quad3.u_ctrl.gap_count[9] stuck at 0 in 'gap_count <= gap_count + 1'b1;'
    dtp_top  survivor 12 (all): rtl/dtp_clock_gate.sv:12: clock inverted at pin CLK of u_distributor.g_entry[95].u_gate.u_cell
    dtp_top  survivor 99 (control): rtl/dtp_tracker.sv:40: u_quad2.u_tracker.fetched_valid is never reset
    dtp_top  survivor 110 (control): rtl/dtp_bank.sv:56: 'event_valid && !collide' stuck at 1

``make handoff`` in R7's clone brought both levels up to date, which
rebuilt nothing, and packed the set in 59 s: 19 files, 151 MB. Its
manifest names commit 293fd4e and a clean tree. Its checks gave::

    PASS pins dtp_top.lef against dtp_top.v: 294 pins
    PASS pins dtp_quad.lef against dtp_quad.v: 107 pins
    PASS pins dtp_quad_slow.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_typ.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_fast.lib against dtp_quad.lef: 109 pins
    PASS layout dtp_quad in dtp_top.gds against dtp_quad.gds: 81385 instances, 60829 shapes
    PASS interface: 2447 rows match dtp_top_interface_1.0.txt
    NOTE interface: func core_clk delays refer to u_distributor.entry[0]$_DFF_P_/CLK (u_collector.position[0]$_DFF_PN0_/CLK in dtp_top_interface_1.0.txt)
    NOTE interface: func link_clk delays refer to u_depth_fifo.depth_data[16]$_DFFE_PP_/CLK (u_depth_fifo.depth_data[24]$_DFFE_PP_/CLK in dtp_top_interface_1.0.txt)
    NOTE interface: shift scan_clk delays refer to u_distributor.entry[0]$_DFF_P_/CLK (cfg_lock_thresh_boundary[0]$_DFF_PN0_/CLK in dtp_top_interface_1.0.txt)

The interface equals release 1.0's, as in release 1.1. Against R6's set,
the manifest differs only in the commit and in the hashes of the top's GDS
and of the six SPEF files, whose sizes are unchanged, for the time stamps
and date lines of section 2.

5. Not run and open
===================

The decks of the kit's stricter antenna rules and of density were not run
on R7's GDS, which differs from R6's only in its time stamps (Release 1.1,
section 5). The clock summary and boundary path tables of the integration
notes were taken on run T16's build, which R6 and R7 rebuilt byte for byte,
and not again. The rebuild of releases 1.0 and 1.1 from their commits was
not run again, apart from R6a, which built release 1.1's design from a
later commit. The kit's density rules are not met without metal fill, as
in the earlier releases.
