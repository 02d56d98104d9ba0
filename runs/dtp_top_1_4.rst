.. ------------------------------------------------------------------
.. dtp_top_1_4.rst   Top run T18, release 1.4 repairs as an ECO
.. ------------------------------------------------------------------

=====================================
dtp_top release 1.4 repairs, run T18
=====================================

1. Starting point
=================

Release 1.4 mends three faults of the top's RTL (Carmel-DTP depth tracker
specification, section 15.1). A read accepted in the first hclk cycle after
a short core or link reset, or at the restart of a stopped hclk after a
longer one, went to the remote state before the synchronized reset request
rose, and the late request then sent it to ERROR. A COMMIT loaded just
before a window start overwrote the pending copy and cleared its valid bit
three core cycles before the load was done, so the window start took no
copy and the earlier one was lost. A sweep that started while the link
domain was in reset had every word replaced, and the collector then padded
the empty sub-frame with 1,024 null words, which dropped the next sweep too.

The RTL, testbench and model of release 1.2 are locked, so the repairs are
patches in ``eco/`` that ``make`` applies after the counter clear patches,
and the layout is a functional ECO on the routed top of release 1.3. Run
T18 is that ECO, built by ``make e14-final`` in a build folder that make
had filled from an empty one (``make eco-final``), at the Makefile's thread
counts. The start database, the counter clear ECO, was rebuilt in the same
session and its sign-off run there passed with the record check against
T17's row (32 checks).

The patched RTL synthesized to 15,344 cells (release 1.3: 15,256). Yosys
encoded the transfer state one-hot with the same bit for each state as in
release 1.3, so the state registers keep their names and meaning.

2. The patch
============

``flow/eco_cones.py`` compared the new netlist with the netlist of the start
database at the endpoints that ``eco/release_1_4_endpoints.json`` names::

    eco cones: 484 endpoints chosen, 107 equal in the start netlist, 109 rebuilt, 54 registers and 412 gates added

The 107 equal endpoints are reset and enable pins whose cones match the
start netlist's. ABC restructures logic that the RTL did not change, so the
structure of a rebuilt cone rarely matches the start netlist's beyond its
registers and ports, and most of each rebuilt cone is new. The 54
registers are the 53 load registers and bit 10 of the collector's word
position, which release 1.3's synthesis had left out.

3. The edit
===========

The first edit added the cones at drive 1 and unbuffered, as synthesis
gave them. Its func setup slack on the extracted edit was -2.924 ns, on
the path from ``u_depth_fifo.core_state[0]`` through a start ``sg13g2_nand4_1``
that now drove new loads 280 um away (slew 3.09 ns, 174 fF) to
``write_gray[9]``, and the release's repair stage brought it only to
-0.436 ns. The edit was therefore given the repairs that placement and the
clock tree stage give the rest of the top, with the start cells' masters
kept. ``flow/dtp_top_1_4.tcl`` as committed then printed the following
lines::

    eco: 54 registers, 412 gates, 109 endpoints rebuilt
    eco: 13 clock leaf buffers added
    eco: 78 fanout buffers added
    eco: 304 dead cells removed
    eco: 610 cells added
    eco: before repair, setup slow -0.776 ns at placement
    eco: after repair, setup slow +0.615 ns at placement
    eco: 4 start cells given back their masters, setup slow +0.468 ns at placement
    eco: 626 cells added with the repair
    eco: 993 nets changed

The 304 removed cells are 300 gates and buffers of the old cones and 4
antenna diodes on their nets. The detailed placer moved only new cells, by
141 um at most, and the incremental detailed route ended with no
violation. The edit took 13 minutes.

An earlier build of the same edit, before the averaging that places each
new buffer by the cells it serves was tidied to skip cells not yet placed,
added 625 cells and signed off at +0.119 ns. Its repair stage sized up and
moved the start buffer ``place8051`` where T18's moves ``place8053``, so
the ``[frozen]`` exception names the buffer of T18, the build that the
committed scripts make.

4. Repair and sign-off
======================

The release's repair stage printed the following lines::

    eco: before shift setup slow +19.998 ns, hold slow +0.148 ns, hold fast +0.041 ns
    eco: after  shift setup slow +19.998 ns, hold slow +0.148 ns, hold fast +0.051 ns
    eco: before func  setup slow +0.037 ns, hold slow +0.148 ns, hold fast +0.051 ns
    eco: after  func  setup slow +0.094 ns, hold slow +0.148 ns, hold fast +0.051 ns

The shift session added one hold buffer. The func session sized up the
start buffer ``place8053`` (``sg13g2_buf_1`` to ``sg13g2_buf_2``), which
the repair stage's placer then moved by one site, 0.48 um. ``[frozen]``
names that buffer as an exception, with its reason.

``signoff run signoff/dtp_top_1_4.toml`` on T18 gave::

    SIGNOFF PASS dtp_top_1_4: 32 passed; not applicable: rebuilt, faults
    goals    cells_added: 627 (at most 638)
    goals    cells_moved: 1 (at most 1)
    goals    cells_removed: 300 (at most 300)

Among the 32 checks are ``equiv`` (every register, output and macro input
proved equal to the resynthesized netlist), ``frozen``, ``crossings``,
``structure``, ``drc``, ``lvs`` and ``record``, the last against the row
that the earlier build wrote with ``--record``. The row was then renewed
from T18 with ``--record --only slack,routing,power``. ``cells_resized`` is 1 and
``nets_rerouted`` 1,565. The partition, the top of release 1.2 and the
counter clear level passed sign-off in the same build folder (30, 31 and
32 checks). ``make e14-checks`` passed every project check on T18's
netlists and parasitics with its bad cases.

5. Before and after
===================

The figures of release 1.3 (T17, which the start database of this session
reproduced) and of the ECO (T18) are given in the following table. Slack is
sign-off's unless a project check is named.

===============================  ======================  ======================  ===================
Figure                           T17 (release 1.3)       T18 (release 1.4)       Source
===============================  ======================  ======================  ===================
Setup, worst, sign-off           +0.249 ns               +0.227 ns               slack
Hold, worst, sign-off            +0.075 ns               +0.073 ns               slack
Setup, func slow, flat           +0.397 ns               +0.372 ns               flat-timing
Hold, flat, worst                +0.039 ns (shift fast)  +0.039 ns (shift fast)  flat-timing
Removal, flat, worst             +0.129 ns               +0.127 ns               flat-timing
core_clk insertion, flat, slow   3.024 ns                3.026 ns                clock-insertion
core_clk skew, flat, slow        0.370 ns                0.370 ns                clock-insertion
Synthesized cells                15,256                  15,344                  size
Cells after routing, no fill     23,649                  23,993                  final database
Cell area                        554,058 um2             560,728 um2             size
Wire length                      2,216,916 um            2,271,295 um            routing
Power on the workload            115.3 mW                115.8 mW                power
Scan flops, all chains           10,767                  10,821                  scan-shift
===============================  ======================  ======================  ===================

6. Decks and what was left open
===============================

``make antenna-strict`` with ``DECK_LEVELS=dtp_top``, the ECO's GDS
(``DECK_GDS_dtp_top=build/dtp_top_1_4/dtp_top.gds``) and
``CHECKS=build/checks_1_4`` gave::

    PASS antenna strict dtp_top: no gate over 220, 10 between 200 and 220, worst ratio 214.9

as on T17. ``make density`` with the same settings (4 threads, 651 s) ends
as on T17, with the same 13 minimum-density rules missed and none moved
by more than 0.07 point (AFil.g 33.37%, M1.j 27.74%, M2.j 22.18%, M3.j
25.93%, M4.j 23.68%, M5.j 10.66%, TM1.c 11.39%, TM2.c 19.18%). Metal fill
is left to the chip. The edit's structural matching reuses little start logic, because
ABC restructures logic that the RTL did not change, so the release carries
412 new gates where a hand edit of the changed terms would have added
tens, and 300 start cells go. The floorplan is that of release 1.2, so the
channel between the partition rows stays 41.58 um wide, 1.58 um over the
40 um limit for a plain channel, and is listed in ``signoff/pending``
under the top's floorplan check.
