.. ------------------------------------------------------------------
.. release_1_3.rst   Release 1.3 runs and hand-off set
.. ------------------------------------------------------------------

===========
Release 1.3
===========

1. Release run R10
==================

Release 1.3 adds the read-and-clear aliases of the statistics counters as
a functional ECO on the routed top of release 1.2 (Carmel-DTP depth
tracker specification, section 14). The RTL, testbench, model, flow
scripts and constraints of release 1.2 are unchanged, and the ECO's
sources are the patches in ``eco/``.

Run R10 is one ``make signoff`` on a fresh clone of commit 29675d9, with
``build/`` linked to an empty folder under /var/cache and the thread
counts of the Makefile (4 for every stage, 8 for the detailed routing of
both levels, for the top's ECO stage and for the counter clear edit and its
repair). The design, bench, flow and sign-off files of 29675d9 are those
of 379ceb0, which mends the missing prerequisite of run R8 (section 4.1);
the commits between them change records and documents only. R10 rebuilt
both levels from synthesis to GDS and the counter clear ECO on the routed
top, ran ``signoff`` on the partition, the top and the ECO, and then ran
the project's checks on the release and on the ECO, each followed by the
bad case that it must catch. From 20:28 to 21:37 the kit's density rules
ran beside it on T16's and T17's GDS in another build folder, 3 threads
at a time (ECO run record, section 6.2), and from 23:00 on, once each
level's sign-off in R10 had passed, that level's release sign-off run and
then ``make handoff`` ran beside it (section 3). It started at 20:27 and ended at 01:14, 4 h 47 min in all.

=====================================  ==========
Part                                   Minutes
=====================================  ==========
Partition, synthesis to timing views   11
Top, synthesis to global route         14
Top, detailed route                    31
Top, ECO stage and final stage         16
Counter clear edit                     17
Counter clear repair and final stage   17
Counter clear patch and synthesis      1
Sign-off of the partition              8
Sign-off of the top                    40
Sign-off of the ECO                    44
Release checks and bad cases           37
ECO checks and bad cases               51
=====================================  ==========

The verdicts and the last line are given below::

    SIGNOFF PASS dtp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtp_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dtp_top_counter_clear: 32 passed; not applicable: rebuilt, faults
    signoff: 35 passed, 0 failed

The ECO's sign-off passed its record check against T17's row of
``runs/signoff.csv``, its ``[frozen]`` check with 902 cells added, none
removed, resized or moved and 2,278 nets rerouted, and its goals. Its
figures equal T17's: setup +0.249 ns, hold +0.075 ns, 15,256 synthesized
cells, 554,058 um2 of cells, 2,216,916 um of wire and 115.28 mW. The
partition's and the top's figures equal R7's (partition setup +0.700 ns,
hold +0.086 ns; top setup +0.260 ns, hold +0.075 ns). The mutants caught
at the normal draw are given in Surviving mutants of releases 1.0 to 1.3,
section 7.

The project's checks on the release gave R8's and R7's lines (section
4.1). Those on the ECO gave the following lines, with each of their bad
cases caught; the bad cases of four-state and queue gates ran once, with
the release's checks::

    PASS flat parasitics slow, typ, fast: every driver with loads annotated in full
    PASS flat timing func slow: setup +0.397 ns, hold +0.131 ns, recovery +3.283 ns, removal +0.804 ns
    PASS flat timing func typ: setup +2.453 ns, hold +0.100 ns, recovery +5.201 ns, removal +0.471 ns
    PASS flat timing func fast: setup +3.588 ns, hold +0.049 ns, recovery +6.339 ns, removal +0.289 ns
    PASS flat timing shift slow: setup +20.656 ns, hold +0.131 ns, recovery +23.339 ns, removal +0.392 ns
    PASS flat timing shift typ: setup +23.845 ns, hold +0.098 ns, recovery +25.339 ns, removal +0.224 ns
    PASS flat timing shift fast: setup +25.567 ns, hold +0.039 ns, recovery +26.544 ns, removal +0.129 ns
    late SRAM read caught
    PASS clock insertion slow: 3.024 ns latest of 10378 core_clk sinks, at most 5.1 ns
    PASS clock skew slow: 0.370 ns block-wide, at most 0.8 ns
    PASS entry clocks slow: +0.075 ns, 2688 entry flops at 2.952 ns (2.893 to 3.024 ns) against 1922 other top flops at 2.877 ns, within 0.1 ns
    PASS clock insertion fast: 1.305 ns latest of 10378 core_clk sinks, at most 5.1 ns
    PASS clock skew fast: 0.138 ns block-wide, at most 0.8 ns
    slow quadrant gate caught
    late entry branch caught
    PASS four-state: 0 of 16087 control output samples unknown from reset on (439 window cycles, 2345 stream words)
    PASS scan shift: 16 chains, 10767 flops, 256 pattern bits each
    held scan enable caught
    PASS stops on netlists: 41174 core cycles, core_reset 20125, hclk_reset 51743, link_reset 14533, every stream word as the model gives it
    partition without sweeps caught
    PASS queue gates: 128 gates, 2688 entry flops, no hold mux
    PASS release bench on ECO netlists: 11 runs of the release 1.2 bench
    late counter restart caught

The three flat parasitics lines are joined in one above, and the SRAM
clock and fast entry clock lines, which passed, are left out. The release
1.2 bench on the patched RTL printed ``BENCH PASS`` for each of its 11
runs, and the scan shift run covers 10,767 flops, the release's 10,765 and
the two alias flops. Every figure equals T17's (ECO run record, section
4, and the targets table of the README).

2. Layouts rebuilt
==================

R10 rebuilt run T17 exactly, as R8 had. Its final databases, netlists,
LEF and Liberty views of the partition and the top, the top's
synthesized netlist, and the ECO's edit database, final database,
netlist, DEF and resynthesized netlist are byte-identical to R8's and
R8a's. The SPEF files differ only in their date lines, and the GDS files
of both levels and of the ECO only in the time stamps of their library
and structure records (a comparison of every other record). R8's own
files had been compared with those of the build folder in which T17 was
made in the same way, and the routed picture that ``flow/image.tcl`` draws from that folder's top database is
byte-identical to ``runs/dtp_top_routed.png``, the picture of T16 that R6
and R7 reproduced, so release 1.2's layout is unchanged. The figures of
the ECO are therefore those of the ECO run T17 (ECO run record, sections
4 and 5).

3. Release sign-off and hand-off
================================

``signoff run --release`` was run on R10's build for each level, with its
own output folder and 4 cores, beside the rest of R10, and gave::

    SIGNOFF PASS dtp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtp_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dtp_top_counter_clear: 32 passed; not applicable: rebuilt, faults

At the release bars only the design's own bench counts. The partition
caught 29 of 30 and 18 of 20, the top 28 of 30 and 18 of 20, and the ECO
28 of 30 and 19 of 20, against bars of 26 and 14. The survivors are listed in
Surviving mutants of releases 1.0 to 1.3, sections 5 to 7.

``make handoff`` in R10's clone found the partition and the ECO up to
date, rebuilt nothing, and packed the set in 78 s: 19 files, 155 MB, with
the top's files from the ECO. Its manifest names commit 29675d9 and a
clean tree, and its checks gave::

    PASS pins dtp_top.lef against dtp_top.v: 294 pins
    PASS pins dtp_quad.lef against dtp_quad.v: 107 pins
    PASS pins dtp_quad_slow.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_typ.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_fast.lib against dtp_quad.lef: 109 pins
    PASS layout dtp_quad in dtp_top.gds against dtp_quad.gds: 81385 instances, 60829 shapes
    PASS interface: 2447 rows match dtp_top_interface_1.0.txt

Its files are byte-identical to those of the set that R8a's clone packed
at commit 379ceb0 (section 4.3), except the top's GDS, whose time stamps
differ, and the SPEF files of both levels, whose date lines differ. The
interface, ports and pins of the ECO equal release 1.0's, as in releases
1.1 and 1.2.

4. Earlier runs R8 and R8a
==========================

4.1 Run R8
----------

Run R8 is one ``make signoff`` on a fresh clone of commit 7df6ddf, with
``build/`` linked to an empty folder under /var/cache and the thread
counts of the Makefile (4 for every stage, 8 for the detailed routing of
both levels, for the top's ECO stage and for the counter clear edit and its
repair). It rebuilt both levels from synthesis to GDS and the counter
clear ECO on the routed top, ran ``signoff`` on the partition, the top and
the ECO, and then ran the project's checks on the release and on the ECO.
For most of its time it shared the machine with two CI runs, the stricter
antenna deck on T17's GDS and, from 17:00 to 18:29, with run R9 (section
5), so its part times below are longer than R7's.

=====================================  ==========
Part                                   Minutes
=====================================  ==========
Partition, synthesis to timing views   12
Top, synthesis to global route         15
Top, detailed route                    30
Top, ECO stage and final stage         19
Counter clear edit                     17
Counter clear repair and final stage   18
Sign-off of the partition              8
Sign-off of the top                    43
Sign-off of the ECO                    66
Release checks and bad cases           43
=====================================  ==========

The ECO's checks began at 19:51 and had not ended when the session
closed, so the run's wall time and last line were not taken.

The verdicts of the run are given in the following table.

=====================  ==============  =============  =====================================
Level                  Verdict         Checks passed  Checks not passed
=====================  ==============  =============  =====================================
dtp_quad               SIGNOFF PASS    30             none
dtp_top                SIGNOFF PASS    31             none
dtp_top_counter_clear  SIGNOFF FAIL    18             14, see below
=====================  ==============  =============  =====================================

The ECO level failed because ``make signoff`` did not build the ECO's
patched sources (``build/dtp_top_counter_clear/src``) nor its resynthesized
netlist (``build/dtp_top_counter_clear/synth.v``), which its sign-off
configuration reads as the design's files, the bench's files and
``files.synth``. The ECO's edit and final stages do not need them, and in
run T17 they had come from ``make eco-early``, so the omission showed only
in a clean build. The sign-off printed, for example::

    ERROR size         0 of 1 items passed, 0 s
            error run: files.synth: there is no file build/dtp_top_counter_clear/synth.v
    FAIL  design       2 of 4 items passed, 0 s
            fail files: 25 named files do not exist: build/dtp_top_counter_clear/src/rtl/dtp_pkg.sv, ...

Its last line was::

    SIGNOFF FAIL dtp_top_counter_clear (not signed off): 18 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, rtl, macros, power, ir, levels, goals, record; not applicable: rebuilt, faults

Each of the 14 failed or stopped for want of those files: ``goals`` and
``record`` only because the bench's and the synthesis's figures were not
measured. Every check that reads only the layout passed: lock, placement,
structure, grid, antenna, parasitics, electrical, corners, slack,
crossings, frozen, exceptions, clocks, constrained, sdc, routing, lvs and
drc, with the figures of T17 (setup +0.249 ns, hold +0.075 ns). Commit 379ceb0 makes the ``signoff`` target depend on
``eco-synth``, which builds both. The project's checks on the release
gave the following lines, each check with its bad case caught, with the
figures of R7::

    PASS flat parasitics slow, typ, fast: every driver with loads annotated in full
    missing partition side caught
    PASS flat timing func slow: setup +0.482 ns, hold +0.129 ns, recovery +3.286 ns, removal +0.804 ns
    PASS flat timing shift fast: setup +25.648 ns, hold +0.042 ns, recovery +26.544 ns, removal +0.116 ns
    late SRAM read caught
    PASS clock insertion slow: 3.017 ns latest of 10378 core_clk sinks, at most 5.1 ns
    PASS clock skew slow: 0.373 ns block-wide, at most 0.8 ns
    PASS entry clocks slow: +0.077 ns, 2688 entry flops at 2.946 ns (2.886 to 3.017 ns) against 1922 other top flops at 2.869 ns, within 0.1 ns
    slow quadrant gate caught
    late entry branch caught
    PASS utilization: 52.2% (157735 um2 of cells over 302403 um2 of core less 4 SRAMs and halos, 52 +- 2% wanted)
    oversized core caught
    PASS four-state: 0 of 16087 control output samples unknown from reset on (439 window cycles, 2345 stream words)
    unknown outputs caught
    PASS scan shift: 16 chains, 10765 flops, 256 pattern bits each
    held scan enable caught
    PASS stops on netlists: 41174 core cycles, core_reset 20125, hclk_reset 51743, link_reset 14533, every stream word as the model gives it
    partition without sweeps caught
    PASS queue gates: 128 gates, 2688 entry flops, no hold mux
    missing gate and hold mux caught

The other corners of flat timing and clock insertion passed too, with
R7's figures. On the ECO, flat parasitics passed at all three corners and
flat timing had passed func slow (setup +0.397 ns, hold +0.131 ns) and
func typical, T17's figures, when this record was written; the rest of
the ECO's checks had not run. They were run on T17's netlists and
parasitics, which R8 rebuilt byte for byte, and all 15 passed there
(``eco checks: 15 passed, 0 failed``; ECO run record, section 4, and the
targets table of the README). By a reading of the Makefile, R8's ECO
four-state check would have failed for the same missing sources, since it
reads the patched RTL and no step before it builds that.

4.2 Sign-off of the ECO on R8's build, R8a
------------------------------------------

R8a is the ECO's sign-off on a copy of R8's build folder (without R8's
ECO sign-off and check folders) in a fresh clone of commit 379ceb0. ``make
eco-synth`` there patched the sources and resynthesized the ECO in 29 s,
and rebuilt no layout stage. ``signoff run
signoff/dtp_top_counter_clear.toml`` then gave::

    SIGNOFF PASS dtp_top_counter_clear: 32 passed; not applicable: rebuilt, faults

Its record check passed against T17's row of ``runs/signoff.csv``, and
every figure that it printed equals T17's: setup +0.249 ns, hold
+0.075 ns, 15,256 synthesized cells, 554,058 um2 of cells, 2,216,916 um of
wire and 115.28 mW. The ``[frozen]`` figures are those of T17: 902 cells
added, none removed, resized or moved, and 2,278 nets rerouted. The
mutants caught were 28 of 30 and 19 of 20, with the survivors of T17.
The run took 71 minutes beside the release runs and R8's checks.

4.3 Release sign-off and hand-off on R8's and R8a's builds
----------------------------------------------------------

``signoff run --release`` was run on R8's build for the partition and the
top, and on R8a's for the ECO, each with its own output folder, and
gave::

    SIGNOFF PASS dtp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtp_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS dtp_top_counter_clear: 32 passed; not applicable: rebuilt, faults

The three ran side by side with R8 and R8a. At the release bars only the
design's own bench counts. The partition caught 29 of 30 and 18 of 20, the top 28 of 30 and 18 of 20,
and the ECO 28 of 30 and 19 of 20, against bars of 26 and 14. The
partition's and the top's survivors are those of release 1.2 (Surviving
mutants of releases 1.0 to 1.3, section 5). The ECO's are its mutants 7
and 14 and control mutant 99 of the normal draw (same section, 6), with
control mutant 110 set aside and redrawn.

``make handoff`` in R8a's clone brought the partition and the ECO up to
date, which rebuilt nothing, and packed the set in 2 min 21 s: 19 files,
155 MB, with the top's files from the ECO. Its manifest names commit
379ceb0 and a clean tree. Its checks gave::

    PASS pins dtp_top.lef against dtp_top.v: 294 pins
    PASS pins dtp_quad.lef against dtp_quad.v: 107 pins
    PASS pins dtp_quad_slow.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_typ.lib against dtp_quad.lef: 109 pins
    PASS pins dtp_quad_fast.lib against dtp_quad.lef: 109 pins
    PASS layout dtp_quad in dtp_top.gds against dtp_quad.gds: 81385 instances, 60829 shapes
    PASS interface: 2447 rows match dtp_top_interface_1.0.txt

The interface, ports and pins of the ECO equal release 1.0's, as in
releases 1.1 and 1.2.

5. Not run and open
===================

Run R9, a ``make signoff`` of commit 379ceb0 on a fresh clone and an
empty build folder, started at 17:00 at a low priority beside R8. It had
rebuilt the partition and the top, byte for byte as R8, and was in the
counter clear edit when it was stopped at 18:29, since its checks could
not end within that session; it gave no verdict.

The kit's stricter antenna deck ran on T17's GDS and found the same ten
gates over 200 as in T16, none over 220, and the kit's density rules on
T17's GDS miss the same minimum densities as on T16, each within 0.08
point of T16's, since the block leaves metal fill to the chip (ECO run
record, section 6). Both ran on T17's GDS, which R8 and R10 rebuilt with
other time stamps only, and not again on R10's. The clock summary and
boundary path tables of the integration notes were taken on run T16's
build and not again on the ECO. The counter_clear run does not cut a
``PAD_WORDS`` alias read with an hclk reset, nor stop link_clk around an
hclk reset during one (Design review record, section 7). The rebuild of
releases 1.0 to 1.2 from their commits was not run again.
