.. ------------------------------------------------------------------
.. release_1_1.rst   Release 1.1 run and hand-off set
.. ------------------------------------------------------------------

===========
Release 1.1
===========

1. Release run
==============

Release 1.1 is built from commit a02c322. Run R6 is one ``make signoff`` on
a fresh clone of that commit, with ``build/`` linked to an empty folder
under /var/cache and the thread counts of the Makefile (4 for every stage,
8 for the detailed routing of both levels and for the top's ECO stage). It
rebuilt both levels from synthesis to GDS, the ECO stage included, ran
``signoff`` on the partition and then on the top, and then ran the
project's checks, each followed by the bad case that it must catch. The
command ended with status 0 after 1 h 36 min (5,734 s), at a peak of
5.4 GB.

The time of each part of the run, taken from the build files' times, is
given in the following table.

=====================================  ==========
Part                                   Minutes
=====================================  ==========
Partition, synthesis to timing views   6
Top, synthesis to global route         9
Top, detailed route                    15
Top, ECO stage and final stage         9
Sign-off of the partition              5
Sign-off of the top                    22
Project checks and bad cases           31
=====================================  ==========

The verdicts of the run are given in the following table.

========  ==============  =============  =================
Level     Verdict         Checks passed  Checks not passed
========  ==============  =============  =================
dtp_quad  SIGNOFF PASS    30             none
dtp_top   SIGNOFF PASS    31             none
========  ==============  =============  =================

The record check of both levels passed against ``runs/signoff.csv`` as
committed (the figures of run T16), with no renewal during the run. The
project's checks gave the following lines::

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

R6 rebuilt the partition of release 1.0 (run Q10) and the top of run T16
exactly. The partition's final database, netlist, LEF and Liberty views
are byte-identical to those of release 1.0's run R4, so its RTL and
database are unchanged, although the scan stitching and the ECO stage of
the flow changed in this release. The top's final database and netlist are
byte-identical to T16's, and so is its SPEF apart from the date line. The
GDS files differ only in their time stamps, as in release 1.0.

3. Before and after
===================

The figures of the top in release 1.0 (R4, top T11) and release 1.1 (R6,
top T16) are given in the following table. The partition's are unchanged
(Release 1.0, section 2). Slack is sign-off's worst
slack of each mode and corner, with the partition timed through its views.

=====================================  ============  ============
Figure                                 Release 1.0   Release 1.1
=====================================  ============  ============
Synthesized cells                      17,364        14,552
Cells after routing                    26,213        22,729
Cell area after routing (um2)          601,191       545,089
Die (um2)                              6,070,411     6,070,411
Power on the workload (mW)             127.39        115.26
Internal power (mW)                    36.09         27.17
Switching power (mW)                   11.27         8.05
Clock power (mW)                       17.50         10.69
Sequential power (mW)                  23.01         18.12
Combinational power (mW)               5.03          4.60
Partitions and SRAMs (mW)              81.85         81.85
Setup WNS, func, slow (ns)             +0.211        +0.260
Setup WNS, func, typ (ns)              +2.532        +2.548
Setup WNS, func, fast (ns)             +3.658        +3.633
Setup WNS, shift, slow (ns)            +19.987       +20.573
Setup WNS, shift, typ (ns)             +23.806       +24.098
Setup WNS, shift, fast (ns)            +25.782       +25.921
Hold WNS, func, slow (ns)              +0.264        +0.229
Hold WNS, func, typ (ns)               +0.156        +0.149
Hold WNS, func, fast (ns)              +0.070        +0.075
Hold WNS, shift, slow (ns)             +0.264        +0.198
Hold WNS, shift, typ (ns)              +0.156        +0.129
Hold WNS, shift, fast (ns)             +0.070        +0.075
Clock latency, sign-off (ns)           2.913         2.985
Clock skew, sign-off (ns)              0.454         0.499
core_clk insertion, flat, slow (ns)    2.919         3.017
core_clk insertion, flat, fast (ns)    1.292         1.302
core_clk skew, flat, slow (ns)         0.252         0.373
core_clk skew, flat, fast (ns)         0.107         0.138
Static IR drop                         0.07%         0.085%
Wire length (um)                       2,000,476     2,167,619
Vias                                   204,070       182,752
=====================================  ============  ============

Power falls by 12.1 mW (9.5%), all of it in the top's own logic and clock
(45.5 to 33.4 mW). The wire is 8% longer, mostly scan links between queue
entries (dtp_top with queue entry gates, section 6).

4. Release sign-off and hand-off
================================

``signoff run --release`` was run on R6's build for each level, each with
its own output folder, and gave::

    SIGNOFF PASS dtp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtp_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 348 s and the top's 743 s. The figures of both
levels were then written into ``runs/signoff.csv`` by a full ``signoff run
--record`` of each level on the same build, each with its own output folder
(SIGNOFF PASS at both levels, the record check not applicable). The file
they wrote is byte-identical to the one committed in a02c322 from run T16,
so it stands as committed.

``make handoff`` in R6's clone brought both levels up to date, which
rebuilt nothing, and packed the set in 36 s: 19 files, 151 MB. Its
manifest names commit a02c322 and a clean tree. Its checks gave::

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

The interface check compares the top's outline, pins and pin shapes and,
for each mode's SDC, the clocks, port delays, drivers, loads and case
analysis with release 1.0's hand-off set. The notes name the register
whose clock pin each port budget counts from. The constraints choose the
register nearest the mean clock arrival, and with the new tree that is
another register, so only its name differs. The top's LEF is
byte-identical to release 1.0's.

5. Decks on the release GDS
===========================

``make antenna-strict density`` ran on R6's GDS and gave::

    PASS antenna strict dtp_quad: no gate over 220, 6 between 200 and 220, worst ratio 214.9
    PASS antenna strict dtp_top: no gate over 220, 10 between 200 and 220, worst ratio 214.9
    FAIL density dtp_quad as handed off: 8 rules miss: M1.j 31.36% (min 35.00%, 3.64 points short); ...
    FAIL density dtp_top as handed off: 13 rules miss: AFil.g 33.33% (min 35.00%, 1.67 points short); ...

Four of the top's ten gates between 200 and 220 lie outside the
partitions, two at 202.1 and two at 200.5. Release 1.0 had none there. The
antenna deck took 202 s on the partition and 606 s on the top, and the
density rules 122 s and 1,105 s. The partition's density figures equal
release 1.0's. The top's move by less than 0.7 point from release 1.0's
(Activ 33.33% against 33.49%, Metal5 10.58% against 9.94%, limit 35%). The
density misses are those of metal fill, which the block leaves to the
chip.

6. Not run and open
===================

The ``mutants`` check passes its bars at both levels. In R6 the partition
caught 30 of 30 and 18 of 20, and the top 27 of 30 and 19 of 20. At the
release bars the partition's own bench does not count, so the partition
gives 29 of 30 and 18 of 20, and the top 27 of 30 and 18 of 20, because a
mutant that R6 set aside as changing only an SRAM's pins or reads that no
output uses (dtp_top 110) counts as a survivor there. The survivors are::

    dtp_quad survivor 13 (all, release bars only): rtl/dtp_quad_ctrl.sv:102: u_ctrl.last_init inverted
    dtp_quad survivor 93 (control): rtl/dtp_bank.sv:55: u_bank0.write_valid_q stuck at 0
    dtp_quad survivor 99 (control): rtl/dtp_quad_ctrl.sv:114: '&gap_count' stuck at 0
    dtp_top  survivor 0 (all): rtl/dtp_distributor.sv:171: u_distributor.entry[1704] inverted
    dtp_top  survivor 6 (all): rtl/dtp_quad_ctrl.sv:115: u_quad3.u_ctrl.gap_count[9] stuck at 0
    dtp_top  survivor 12 (all): rtl/dtp_clock_gate.sv:12: clock inverted at pin CLK of u_distributor.g_entry[95].u_gate.u_cell
    dtp_top  survivor 99 (control): rtl/dtp_tracker.sv:40: u_quad2.u_tracker.fetched_valid is never reset
    dtp_top  survivor 110 (control, release bars only): rtl/dtp_bank.sv:56: 'event_valid && !collide' stuck at 1

Each is a weakness of the locked testbench, listed in Surviving mutants of
releases 1.0 and 1.1. The kit's density rules are not met without metal
fill. Review row R14 is still missed (14,552 cells against 12,000). The
clock summary and boundary path tables of the integration notes were taken
on run T16's build, which R6 rebuilt byte for byte, and not again on R6's.
The rebuild of release 1.0 from its commit was not run again.
