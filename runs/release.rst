.. ------------------------------------------------------------------
.. release.rst   Release 1.0 run and hand-off set
.. ------------------------------------------------------------------

===========
Release 1.0
===========

1. Release run
==============

Release 1.0 is built from commit 72378a0. Run R4 is one ``make signoff`` on
a fresh clone of that commit, with ``build/`` linked to an empty folder under
/var/cache and the thread counts of the Makefile (4 for every stage, 8 for
the partition's detailed routing and 4 for the top's). It rebuilt both
levels from synthesis to GDS, the ECO stage included, ran ``signoff`` on the
partition and then on the top, and then ran the project's checks, each
followed by the bad case that it must catch. The command ended with status
0 after 2 h 5 min (7,498 s), at a peak of 5.5 GB.

The time of each part of the run, taken from the build files' times, is
given in the following table.

=====================================  ==========
Part                                   Minutes
=====================================  ==========
Partition, synthesis to timing views   6
Top, synthesis to global route         11
Top, detailed route                    37
Top, ECO stage and final stage         21
Sign-off of the partition              5
Sign-off of the top                    21
Project checks and bad cases           24
=====================================  ==========

The verdicts of the run are given in the following table.

========  ==============  =============  =================
Level     Verdict         Checks passed  Checks not passed
========  ==============  =============  =================
dtp_quad  SIGNOFF PASS    30             none
dtp_top   SIGNOFF PASS    31             none
========  ==============  =============  =================

The record check of both levels passed against ``runs/signoff.csv`` as
committed, with no renewal during the run. The project's checks gave the
following lines::

    PASS flat parasitics slow: every driver with loads annotated in full
    PASS flat parasitics fast: every driver with loads annotated in full
    PASS flat timing func slow: setup +0.482 ns, hold +0.151 ns, recovery +3.534 ns, removal +0.790 ns
    PASS flat timing func fast: setup +3.597 ns, hold +0.078 ns, recovery +6.429 ns, removal +0.283 ns
    PASS flat timing shift slow: setup +20.448 ns, hold +0.151 ns, recovery +23.494 ns, removal +0.296 ns
    PASS flat timing shift fast: setup +25.447 ns, hold +0.061 ns, recovery +26.589 ns, removal +0.097 ns
    PASS clock insertion slow: 2.919 ns latest of 10378 core_clk sinks, at most 5.1 ns
    PASS clock skew slow: 0.252 ns block-wide, at most 0.8 ns
    PASS sram clocks slow: 36 of 36 pins, worst -0.068 ns at u_quad3/u_bank0.u_sram_high.u_macro/B_CLK, within 0.1 ns
    PASS clock insertion fast: 1.292 ns latest of 10378 core_clk sinks, at most 5.1 ns
    PASS clock skew fast: 0.107 ns block-wide, at most 0.8 ns
    PASS sram clocks fast: 36 of 36 pins, worst -0.032 ns at u_quad0/u_bank0.u_sram_high.u_macro/B_CLK, within 0.1 ns
    PASS utilization: 52.2% (157735 um2 of cells over 302403 um2 of core less 4 SRAMs and halos, 52 +- 2% wanted)
    PASS four-state: 0 of 16087 control output samples unknown from reset on (439 window cycles, 2345 stream words)
    PASS scan shift: 16 chains, 10765 flops, 256 pattern bits each
    PASS stops on netlists: 41174 core cycles, core_reset 20125, hclk_reset 51743, link_reset 14533, every stream word as the model gives it
    signoff: 16 passed, 0 failed

The seven bad cases were caught as follows::

    missing partition side caught
    late SRAM read caught
    slow quadrant gate caught
    oversized core caught
    unknown outputs caught
    held scan enable caught
    partition without sweeps caught

2. Same layout as run R3
========================

R4 rebuilt the partition of run Q10 and the top of run T11 exactly. Their
databases, netlists, LEF and Liberty views are byte-identical to those of
R3, and so are the SPEF files apart from their date line. The GDS files
differ only in the time stamps of their library and structure records (250
records of the top). The sign-off figures of R4 are therefore those of R3
(Sign-off runs made by make signoff, section 7), digit for digit.

The main figures are given in the following table.

=======================================  ===========================  ===========================
Figure                                   dtp_quad, Q10                dtp_top, T11
=======================================  ===========================  ===========================
Setup WNS, func, slow / typ / fast       +0.700 / +3.188 / +3.510 ns  +0.211 / +2.532 / +3.658 ns
Setup WNS, shift, slow / typ / fast      +27.29 / +27.89 / +28.22 ns  +23.14 / +25.54 / +26.86 ns
Hold WNS, both modes, slow / typ / fast  +0.297 / +0.163 / +0.086 ns  +0.264 / +0.156 / +0.070 ns
TNS, setup and hold                      0 in every mode and corner   0 in every mode and corner
Clock latency and skew                   1.376 ns and 0.223 ns        2.913 ns and 0.454 ns
Static IR drop                           0.08%                        0.07%
Power on the workload                    20.0 mW                      127.4 mW
Die                                      901.44 x 1,081.08 um         2,699.04 x 2,249.10 um
Cells after routing                      8,181                        26,213
Wire                                     456,726 um                   2,000,476 um
DRC, LVS, antenna                        0, pass, pass                0, pass, pass
=======================================  ===========================  ===========================

3. Release sign-off
===================

``signoff run --release``, the release bars with nothing open, was run on
R4's build for each level, each with its own output folder, and gave::

    SIGNOFF PASS dtp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtp_top: 31 passed; not applicable: frozen, rebuilt, faults

The partition's run took 425 s and the top's 851 s.

The figures of both levels were then written into ``runs/signoff.csv`` by a
full ``signoff run --record`` of each level on the same build. Until then the
file held the partition's figures of run Q7, and the top's slack and wire
length of T10 with its other figures of T6, each within the record check's
2% of R4.

4. Hand-off set
===============

``make handoff`` in R4's clone brought both levels up to date, which rebuilt
nothing, and packed the set in 66 s: 19 files, 163 MB. Its manifest names
commit 72378a0 and a clean tree. Its checks gave::

    PASS pins dtp_top.lef against dtp_top.v: 294 pins
    PASS pins dtp_quad.lef against dtp_quad.v: 107 pins
    PASS pins dtp_quad_slow.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_typ.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_fast.lib against dtp_quad.lef: 109 pins
    PASS layout dtp_quad in dtp_top.gds against dtp_quad.gds: 81385 instances, 60829 shapes

The top's LEF has its VDD pin on 36 TopMetal2 stripes, its VSS pin on 37,
296 ports, and obstructions on Metal1 to TopMetal1. The three SPEF files of
each level differ only in their date line, as the integration notes state.

``make clock-summary`` gave the insertion figures of the integration notes
(section 2) on R4's build, unchanged from T10.

5. Decks on the release GDS
===========================

``make antenna-strict density`` ran on the GDS of R4. Its first attempt
wrote no report: KLayout resolves a relative report path against the input
GDS's folder, so the deck finished and the target failed on the missing
report. The deck folder is now given as an absolute path. The run given here
used an absolute ``CHECKS`` folder on the release commit, which is
equivalent.

The results are the same as on T10 (Kit's stricter antenna deck and density
rules)::

    PASS antenna strict dtp_quad: no gate over 220, 6 between 200 and 220, worst ratio 214.9
    PASS antenna strict dtp_top: no gate over 220, 6 between 200 and 220, worst ratio 214.9
    FAIL density dtp_quad as handed off: 8 rules miss: M1.j 31.36% (min 35.00%, 3.64 points short); ...
    FAIL density dtp_top as handed off: 13 rules miss: AFil.g 33.49% (min 35.00%, 1.51 points short); ...

The antenna deck took 124 s on the partition and 481 s on the top, and the
density rules 109 s and 803 s. The density misses are those of metal fill,
which the block leaves to the chip.

6. Not run and open
===================

The typical corner was not timed flat. The kit's density rules are not met
without metal fill, which the block leaves to the chip. Review row R14 is
missed (the top synthesizes to 17,364 cells against 12,000).

The ``mutants`` check passes its bars at both levels, and three mutants
survive the testbench at each level::

    dtp_quad survivor 13 (all): rtl/dtp_quad_ctrl.sv:102: u_ctrl.last_init inverted
    dtp_quad survivor 93 (control): rtl/dtp_bank.sv:55: u_bank0.write_valid_q stuck at 0 in 'event_valid && write_valid_q', in the logic of u_bank0.collide
    dtp_quad survivor 99 (control): rtl/dtp_quad_ctrl.sv:114: '&gap_count' stuck at 0, in the logic of u_ctrl.gap_count
    dtp_top  survivor 6 (all): rtl/dtp_quad_ctrl.sv:115: u_quad3.u_ctrl.gap_count[9] stuck at 0 in 'gap_count <= gap_count + 1'b1;'
    dtp_top  survivor 13 (all): rtl/dtp_clock_gate.sv:12: u_clock_ctrl.g_gate[0].u_gate.test_enable inverted at pin SCE of u_clock_ctrl.g_gate[2].u_gate.u_cell
    dtp_top  survivor 99 (control): rtl/dtp_tracker.sv:40: u_quad2.u_tracker.fetched_valid is never reset

Each is a weakness of the release's testbench and is open until a test
catches it. Why no run sees them, and the tests tried, are recorded in
Surviving mutants of release 1.0.
