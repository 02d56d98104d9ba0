.. ------------------------------------------------------------------
.. signoff_runs.rst   Sign-off runs made by make signoff
.. ------------------------------------------------------------------

==================================
Sign-off runs made by make signoff
==================================

1. Runs
=======

Each run below is one ``make signoff`` on a fresh clone, with ``build/``
linked to an empty folder under /var/cache and the thread counts of the
Makefile (4 for every stage, 8 for the partition's detailed routing, 4 for
the top's). The command rebuilds both levels to GDS, the ECO stage
included, runs ``signoff`` on the partition and then on the top, and then
the project's own checks, each followed by the bad case that it must catch.
The runs are given in the following table.

====  =======  ================  ==========  ================  ================  =====================
Run   Commit   Levels            Wall time   dtp_quad          dtp_top           dtp_top_counter_clear
====  =======  ================  ==========  ================  ================  =====================
R1    13ec8eb  Q10, T9           2 h 10 min  SIGNOFF PASS, 30  SIGNOFF PASS, 31  -
R2    53efcd6  Q10, T10          2 h 8 min   SIGNOFF PASS, 30  SIGNOFF FAIL,     -
                                                               electrical
R3    969850b  Q10, T11          1 h 21 min  SIGNOFF PASS, 30  SIGNOFF PASS, 31  -
R4    72378a0  Q10, T11          2 h 5 min   SIGNOFF PASS, 30  SIGNOFF PASS, 31  -
R5    421246c  Q10, T11          53 min      SIGNOFF PASS, 30  SIGNOFF PASS, 31  -
R6    a02c322  Q10, T16          1 h 36 min  SIGNOFF PASS, 30  SIGNOFF PASS, 31  -
R6a   fa93db7  Q10, T16          not taken   SIGNOFF PASS, 30  SIGNOFF PASS, 31  -
R7    293fd4e  Q10, T16          1 h 39 min  SIGNOFF PASS, 30  SIGNOFF PASS, 31  -
R8    7df6ddf  Q10, T16, T17     not taken   SIGNOFF PASS, 30  SIGNOFF PASS, 31  SIGNOFF FAIL, 18
R9    379ceb0  Q10, T16          stopped     no verdict        no verdict        no verdict
R10   29675d9  Q10, T16, T17     4 h 47 min  SIGNOFF PASS, 30  SIGNOFF PASS, 31  SIGNOFF PASS, 32
R11   d4fed82  Q10, T16, T17,    not ended   SIGNOFF PASS, 30  SIGNOFF PASS, 31  SIGNOFF PASS, 32
               T18
====  =======  ================  ==========  ================  ================  =====================

R6 is the release run of release 1.1, with 8 threads for the top's detailed
routing and ECO stage as well (Release 1.1, section 1).

R6a repeated release 1.1's design before the bench of release 1.2 was
written, to confirm that it still builds and signs off as recorded. Commit
fa93db7 adds records to a02c322 and changes no design, bench or flow file.
The partition's timing views are already written in a session of their own
for each corner, as the sign-off command's notes on closing now ask.
R6a rebuilt R6's databases byte for byte, passed sign-off at both levels,
and ended with "signoff: 19 passed, 0 failed" and the same check lines as
R6. Its timer was stopped by mistake while the flow ran, so its wall time
was not taken, and it ran beside other work. R7 is the release run of
release 1.2 (Release 1.2, section 1).

R8 and R9 also build and sign off the counter clear ECO of release 1.3,
``dtp_top_counter_clear``, on T16's routed database. In R8 that third
level failed, because ``make signoff`` did not build the ECO's patched
sources and resynthesized netlist, which commit 379ceb0 mends; the ECO
then passed on R8's build in R8a (Release 1.3, sections 4.1 and 4.2). R8's
checks on the release all passed, and its checks on the ECO had not ended
when the session closed, so its wall time was not taken. R9 ran
commit 379ceb0 at a low priority beside R8, rebuilt Q10 and T16 byte for
byte, and was stopped in the counter clear edit before any sign-off,
since it could not end within the session.

R10 is the release run of release 1.3 (Release 1.3, section 1). It ran
commit 29675d9, whose design, bench, flow and sign-off files are those of
379ceb0 (the later commits change records and documents only), on a fresh
clone with an empty build folder. The kit's density rules ran beside its
first stages, and the release sign-off runs and ``make handoff`` of that
record's section 3 beside its later part, each once its level's sign-off
in R10 had passed; nothing else ran. It is the first run in which one
``make signoff`` gave SIGNOFF PASS at all three levels and every project
check passed (``signoff: 35 passed, 0 failed``).

R3 started from a copy of R2's build (``dtp_quad/`` and ``dtp_top/``), so
make ran again only what the changed ECO script feeds: the ECO stage of
both levels, the final stage, the partition's views, and everything after.
The partition's ECO changed nothing, and its database, netlist and views
are byte-identical to those of R2. The top T11 is T10 with the new ECO.

The partition is the same in both runs (Q10): no partition script changed
between the two commits, and the flow repeats exactly at fixed thread
counts. Its database, netlist, LEF and Liberty views are byte-identical in
the two runs. The two GDS files differ in their bytes, which was not traced
further.

2. The recorded figures
=======================

``signoff`` compares a run's main figures with ``runs/signoff.csv`` and fails
its ``record`` check when one moves by more than 2% (a slack by more than 2%
of the period). The file held the figures of run T6, and T9 and T10 moved
setup slack, hold slack and wire length beyond that. In each run, once the
top was built and before its sign-off reached the record check, the figures
of its slack and routing checks were written into the clone's
``runs/signoff.csv`` with
``signoff run signoff/dtp_top.toml --only slack,routing --record``, which
is the tool's own way to renew them. No other file of either clone changed
during its run. The file of T10 is committed.

3. Run R1
=========

R1 signed off both levels. Its top, T9, has no buffer at the partitions'
clock pins and no diodes at the FIFO SRAM inputs, and the project's checks
of commit 13ec8eb failed flat timing::

    FAIL flat timing func slow: setup +0.498 ns, hold -0.009 ns, recovery +3.535 ns, removal +0.800 ns
    FAIL flat timing func fast: setup +3.658 ns, hold -0.041 ns, recovery +6.429 ns, removal +0.286 ns
    PASS flat timing shift slow: setup +20.145 ns, hold +0.000 ns, recovery +23.648 ns, removal +0.192 ns
    FAIL flat timing shift fast: setup +25.269 ns, hold -0.042 ns, recovery +26.707 ns, removal -0.024 ns

The worst is ``scan_in[11]`` into ``u_distributor.entry[2573]``. Flat, the
partitions' registers see core_clk about 0.29 ns before the top's tap at
the fast corner, and the port delays count from the mean arrival of both
levels together, so the top's input paths lose that much hold. The
partitions' views are written with an ideal clock edge, while the
quadrant clock gate drove each partition's clock pin with a 0.6 ns edge,
and the top's tree was matched to the views. That is the cause that T10's
buffer at each partition clock pin removes. The check of that commit also
read each level's SPEF apart. Every other check of R1 passed.

4. Run R2
=========

R2 is the first run with every change of the closure work: the buffer at
each partition's clock pin, diodes at the FIFO SRAM inputs, the ECO in both
modes, the joined parasitics of the flat checks, and the stop run with each
domain reset alone. Its top missed one electrical item::

    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_depth_fifo.g_sram[1].u_sram.u_macro/B_DIN[26] 0.7453 ns (at most 0.5952)

The pin is driven by a ``sg13g2_buf_1`` that placement's repair put on the
east side of the SRAM, away from the channel that holds the pin, and the
ECO stage does not repair slew. Commit e143a7a sizes up such drivers in the
ECO stage. On T10's final database it takes four drivers, and the pin falls
to 0.235 ns at nominal capacitance.

R2's ``make signoff`` was stopped 2 h 8 min in, at the start of its
``stops-netlist`` step, by a command that was meant to end two other runs'
make processes. The two checks left, ``stops-netlist`` and
``stops-netlist-bad``, were then run in the same clone with the same make
targets, on the same build. The project's checks of R2 are given in the
following table.

=====================  ====================================================  =======
Check                  Result                                                Verdict
=====================  ====================================================  =======
flat-parasitics        every driver with loads annotated in full, slow and   pass
                       fast
flat-parasitics-bad    the partition's res_valid net left out is caught      pass
flat-timing            func slow: setup +0.508, hold +0.151 ns; func fast:   pass
                       hold +0.078 ns; shift fast: hold +0.062, removal
                       +0.097 ns; recovery and removal met everywhere
flat-timing-bad        a late SRAM read is caught (setup -1.955 ns)          pass
clock-insertion        2.919 ns slow and 1.292 ns fast at the latest of      pass
                       10,378 core_clk sinks, skew 0.252 and 0.107 ns, SRAM
                       clock pins within 0.068 ns of their registers
clock-insertion-bad    a slow quadrant gate is caught                        pass
quad-utilization       52.2%                                                 pass
quad-utilization-bad   an oversized core is caught                           pass
four-state             0 of 16,087 control output samples unknown            pass
four-state-bad         a reset synchronizer without its reset is caught      pass
scan-shift             16 chains, 10,765 flops, 256 bits each                pass
scan-shift-bad         a held scan enable is caught (2 of 16 chains)         pass
stops-netlist          41,174 core cycles for the stop run, then              pass
                       core_reset 20,125, hclk_reset 51,743, link_reset
                       14,533, every stream word as the model gives it
stops-netlist-bad      a partition never told to sweep is caught             pass
=====================  ====================================================  =======

5. Figures of run R2
====================

The figures below are written by ``scripts/signoff_summary.py`` from the
reports of R2 and copied here unchanged.

The verdict of each level is given in the following table.

========  =======  =============  =================
Level     Verdict  Checks passed  Checks not passed
========  =======  =============  =================
dtp_quad  PASS     30             none
dtp_top   FAIL     30             electrical
========  =======  =============  =================

The worst slack and the total negative slack of each check, mode and corner
are given in the following table, in ns.

========  =====  =====  ======  =======  =====
Level     Check  Mode   Corner  WNS      TNS
========  =====  =====  ======  =======  =====
dtp_quad  setup  func   slow    +0.700   0.000
dtp_quad  setup  func   typ     +3.188   0.000
dtp_quad  setup  func   fast    +3.510   0.000
dtp_quad  setup  shift  slow    +27.292  0.000
dtp_quad  setup  shift  typ     +27.890  0.000
dtp_quad  setup  shift  fast    +28.217  0.000
dtp_quad  hold   func   slow    +0.297   0.000
dtp_quad  hold   func   typ     +0.163   0.000
dtp_quad  hold   func   fast    +0.086   0.000
dtp_quad  hold   shift  slow    +0.297   0.000
dtp_quad  hold   shift  typ     +0.163   0.000
dtp_quad  hold   shift  fast    +0.086   0.000
dtp_top   setup  func   slow    +0.243   0.000
dtp_top   setup  func   typ     +2.547   0.000
dtp_top   setup  func   fast    +3.658   0.000
dtp_top   setup  shift  slow    +23.170  0.000
dtp_top   setup  shift  typ     +25.555  0.000
dtp_top   setup  shift  fast    +26.863  0.000
dtp_top   hold   func   slow    +0.264   0.000
dtp_top   hold   func   typ     +0.165   0.000
dtp_top   hold   func   fast    +0.070   0.000
dtp_top   hold   shift  slow    +0.264   0.000
dtp_top   hold   shift  typ     +0.165   0.000
dtp_top   hold   shift  fast    +0.071   0.000
========  =====  =====  ======  =======  =====

The clock, power and layout figures of each level are given in the following table.

=======================  ====================  ======================
Item                     dtp_quad              dtp_top
=======================  ====================  ======================
Die area                 974,529 um2           6,070,411 um2
Die                      901.44 x 1,081.08 um  2,699.04 x 2,249.10 um
Placed cells             8,181                 26,209
Synthesized cells        4,461                 17,364
Cell area                157,735 um2           601,127 um2
Utilization of the rows  81.5%                 81.9%
Clock latency            1.376 ns              2.913 ns
Clock skew               0.223 ns              0.454 ns
Port skew                0.079 ns              0.302 ns
Power on the workload    20.0 mW               127.4 mW
Static IR drop           0.08%                 0.07%
Wire                     456,726 um            2,000,477 um
DRC violations           0                     0
Router violations        0                     0
LVS                      pass                  pass
Antenna                  pass                  pass
=======================  ====================  ======================

6. Stopped runs and what was not run
====================================

The typical corner was not timed flat. The kit's stricter antenna deck and
its density rules are not part of ``make signoff``. They ran once on the
final GDS of R2 (Kit's stricter antenna deck and density rules).

Two runs of commit e143a7a were stopped. One started from a copy of R2's
build, so that only the ECO stage and what follows it ran again. Its func
session read fast-corner hold at -0.007 ns after the sizing, because the
stronger drivers shortened the hold-critical SRAM data paths after hold
repair. The other was a clean run, stopped before its top's ECO stage,
since it would have met the same fault. Commit 2cf1037 sizes the drivers
before hold repair, and R3 is its run.

Until run R4, no ``make signoff`` of the final flow had run from an empty
build folder.

7. Run R3
=========

R3 signed off both levels, and every project check passed. Its ECO sized
up five drivers of FIFO SRAM inputs before hold repair, two of them::

    eco: place9612 sized up for u_depth_fifo.g_sram[1].u_sram.u_macro/B_DIN[25] at 0.538 ns
    eco: place9614 sized up for u_depth_fifo.g_sram[1].u_sram.u_macro/B_DIN[26] at 0.751 ns
    eco: after  func  setup slow +0.117 ns, hold slow +0.185 ns, hold fast +0.050 ns

The record check passed against the figures of T10, with no renewal during
the run. The project's checks of R3 gave the following lines::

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

Each of the seven bad cases was caught.

``signoff run --release``, the release bars with nothing open, was run on
R3's build for each level afterwards, and gave::

    SIGNOFF PASS dtp_quad: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dtp_top: 31 passed; not applicable: frozen, rebuilt, faults

``make handoff-set`` then packed the hand-off set of R3 in 36 s, 19 files
and 163 MB, with a manifest that names commit 969850b and a clean tree. Its
pin and layout checks passed. The kit's stricter antenna deck on T11's GDS
found no gate over 220 (worst 214.9, inside the partition).

The figures of R3, written by ``scripts/signoff_summary.py`` from its
reports, are given below.

The verdict of each level is given in the following table.

========  =======  =============  =================
Level     Verdict  Checks passed  Checks not passed
========  =======  =============  =================
dtp_quad  PASS     30             none
dtp_top   PASS     31             none
========  =======  =============  =================

The worst slack and the total negative slack of each check, mode and corner
are given in the following table, in ns.

========  =====  =====  ======  =======  =====
Level     Check  Mode   Corner  WNS      TNS
========  =====  =====  ======  =======  =====
dtp_quad  setup  func   slow    +0.700   0.000
dtp_quad  setup  func   typ     +3.188   0.000
dtp_quad  setup  func   fast    +3.510   0.000
dtp_quad  setup  shift  slow    +27.292  0.000
dtp_quad  setup  shift  typ     +27.890  0.000
dtp_quad  setup  shift  fast    +28.217  0.000
dtp_quad  hold   func   slow    +0.297   0.000
dtp_quad  hold   func   typ     +0.163   0.000
dtp_quad  hold   func   fast    +0.086   0.000
dtp_quad  hold   shift  slow    +0.297   0.000
dtp_quad  hold   shift  typ     +0.163   0.000
dtp_quad  hold   shift  fast    +0.086   0.000
dtp_top   setup  func   slow    +0.211   0.000
dtp_top   setup  func   typ     +2.532   0.000
dtp_top   setup  func   fast    +3.658   0.000
dtp_top   setup  shift  slow    +23.138  0.000
dtp_top   setup  shift  typ     +25.540  0.000
dtp_top   setup  shift  fast    +26.857  0.000
dtp_top   hold   func   slow    +0.264   0.000
dtp_top   hold   func   typ     +0.156   0.000
dtp_top   hold   func   fast    +0.070   0.000
dtp_top   hold   shift  slow    +0.264   0.000
dtp_top   hold   shift  typ     +0.156   0.000
dtp_top   hold   shift  fast    +0.070   0.000
========  =====  =====  ======  =======  =====

The clock, power and layout figures of each level are given in the following table.

=======================  ====================  ======================
Item                     dtp_quad              dtp_top
=======================  ====================  ======================
Die area                 974,529 um2           6,070,411 um2
Die                      901.44 x 1,081.08 um  2,699.04 x 2,249.10 um
Placed cells             8,181                 26,213
Synthesized cells        4,461                 17,364
Cell area                157,735 um2           601,191 um2
Utilization of the rows  81.5%                 81.9%
Clock latency            1.376 ns              2.913 ns
Clock skew               0.223 ns              0.454 ns
Port skew                0.079 ns              0.302 ns
Power on the workload    20.0 mW               127.4 mW
Static IR drop           0.08%                 0.07%
Wire                     456,726 um            2,000,476 um
DRC violations           0                     0
Router violations        0                     0
LVS                      pass                  pass
Antenna                  pass                  pass
=======================  ====================  ======================

8. Run R4
=========

R4 is the release run of release 1.0. It ran from an empty build folder on
commit 72378a0, which after R3's commit adds records, documents and the
script that writes their tables, and empties the pending list of its last
row (flat timing, met since R2). It rebuilt the partition Q10 and the top
T11 byte for byte. Both levels passed sign-off, every project check and bad
case passed, and the record check passed with no renewal. Its record, with
the release sign-off and the hand-off set, is Release 1.0.

9. Run R5
=========

R5 is a ``make signoff`` of commit 421246c, which adds the partition's own
bench to its sign-off configuration after the release. Its clone's build
folder was a copy of R4's ``dtp_quad/`` and ``dtp_top/``. No flow input
changed, so make rebuilt nothing and ran only the two sign-off runs and the
project's checks, in 53 min. Both levels passed sign-off, and the
partition's mutant check, with the extra bench counted, caught 30 of 30 and
18 of 20 (29 of 30 by the top's bench alone). Every project check and bad
case passed, with the same lines as R4.

R11 is the release run of release 1.4, which also builds and signs off
the release 1.4 ECO, ``dtp_top_1_4``, on the counter clear top. It was
started at 19:18 and built all four databases to GDS by 20:13. Its final
DEF, netlist and database of ``dtp_top_1_4``, the final DEF of the other
three levels and the resynthesized netlist are byte-identical to those of
T18. The sign-off command then passed every level: ``dtp_quad`` (30
checks), ``dtp_top`` (31), ``dtp_top_counter_clear`` (32) and
``dtp_top_1_4`` (32, with setup +0.227 ns, hold +0.073 ns, 28 of 30 and 19
of 20 mutants and the record check against T18's row), the last at 21:14.
The table's ECO column gives the counter clear level. The project's checks
of ``make signoff`` were still running when this was written, so the run's
last line and wall time are not recorded.
