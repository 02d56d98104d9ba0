.. ------------------------------------------------------------------
.. dtp_top_counter_clear.rst   Top run T17, counter read-and-clear ECO
.. ------------------------------------------------------------------

=================================================
dtp_top with counter read and clear, ECO run T17
=================================================

1. Starting point
=================

Release 1.3 adds a read-and-clear alias of each of the 23 statistics
counters (Carmel-DTP depth tracker specification, section 14). It is built
as a functional ECO on the routed top database of release 1.2, run T16,
which make rebuilds from the frozen flow scripts of release 1.2 on the
partition of run Q10. Run T17 is that ECO, built by ``make eco-final`` in a
build folder that make had filled from an empty one with ``make
top-final``, at the thread counts of the Makefile (8 for the edit and the
repair stage, 4 for the rest). The release runs R8 and R10 rebuilt it
from a clean checkout (Release 1.3, section 2).

The T16 database that T17 started from was rebuilt in the same session.
Its routed picture, drawn by ``flow/image.tcl``, is byte-identical to
``runs/dtp_top_routed.png``, the picture of T16 that release runs R6 and R7
reproduced, and the partition's sign-off run in that build folder passed
the record check against R7's row of ``runs/signoff.csv``.

The patched RTL synthesized with the release's script to 15,256 cells
(sign-off's count; release 1.2: 14,552). Synthesis gave the alias flops
the names ``u_regs.data_clear$_DFFE_PP_`` and ``u_regs.link_clear$_DFFE_PP_``,
which the edit keeps, so that the equivalence check pairs them.

2. The edit
===========

``flow/dtp_top_counter_clear.tcl`` ran in 14 minutes. It printed the
following lines::

    counter clear: u_distributor.g_cause[4].g_quadrant[0].u_count.step_held[2]$_DFF_PN0_ is constant, its count bit restarts from 0
    (the same for quadrants 1 to 3)
    counter clear: net14566 keeps 7 loads, counter_clear_fanout0 takes 2
    counter clear: u_regs.access_addr\[2\] keeps 7 loads, counter_clear_fanout1 takes 5
    counter clear: u_regs.access_addr\[3\] keeps 7 loads, counter_clear_fanout2 takes 3
    counter clear: net8200 keeps 7 loads, counter_clear_fanout3 takes 3
    counter clear: 901 cells added
    counter clear: 1725 nets changed

The 901 cells are those that the specification plans (section 14.2). The
detailed placer moved only the new cells, by 0.2 um on average and
34.6 um at most, and the placed wire length rose from 2,024,305 um to
2,030,074 um (HPWL). The incremental detailed route ended with no
violation.

3. Repair
=========

The release's repair stage then ran on the extracted edit, shift mode
first and func mode after, to the ECO margins of the specification
(section 9.7). It printed the following lines::

    eco: before shift setup slow +18.286 ns, hold slow +0.131 ns, hold fast +0.048 ns
    eco: 2 nets changed, 0 of them lose their wires
    eco: after  shift setup slow +18.289 ns, hold slow +0.161 ns, hold fast +0.054 ns
    eco: before func  setup slow -0.008 ns, hold slow +0.161 ns, hold fast +0.055 ns
    eco: 3 nets changed, 0 of them lose their wires
    eco: after  func  setup slow +0.117 ns, hold slow +0.161 ns, hold fast +0.055 ns

The shift session inserted one hold buffer, at
``u_depth_fifo.u_from_link.u_gray.meta[2]``, whose fast-corner hold of
+0.048 ns lay under the margin of 0.05 ns. The one setup miss in func
mode, -0.008 ns at ``u_regs.state[4]``, lay behind the gate that the edit
added to clear address bit 9 for the decode
(``counter_clear_plain_bit9_cell``), and the repair sized that gate from
``sg13g2_nor2b_1`` to ``sg13g2_nor2b_2``. A comparison of the two
sessions' databases found no other change of master but fill. The repair
took 16 minutes and the final stage with GDS and extraction one more.

4. Sign-off
===========

``signoff run signoff/dtp_top_counter_clear.toml`` on T17 passed every
check that does not read the partition's sign-off report before that
report was written (the partition's own run in the same folder had not yet
finished). A second run with ``--record``, after it, gave the verdict in
section 5 and the ECO's row of ``runs/signoff.csv``. Its last line and the
items of the ``frozen``, ``goals`` and ``equiv`` checks were, the first
five frozen items joined in one line::

    SIGNOFF PASS dtp_top_counter_clear: 31 passed; not applicable: rebuilt, faults, record
    frozen   ports, pins, pin_order, outline, placement: 0 changes each
    frozen   clock_tree: 0 changes (note: frozen.except allows 2 changes)
    frozen   listed: 0 frozen.except names that match no change
    goals    cells_added: 902 (at most 920)
    goals    cells_moved: 0 (at most 0)
    goals    cells_removed: 0 (at most 0)
    equiv    registers: 5071 of 5071 registers' next states proved equal to the synthesised netlist
    equiv    outputs: 100 of 100 outputs proved equal to the synthesised netlist
    equiv    macros: 928 of 928 macro inputs proved equal to the synthesised netlist

The record check was not applicable in that run, since it wrote the row.
The ``[frozen]`` check compared the final database with T16's and gave the
following figures.

=====================  =======  =======================================
Figure                 T17      Bound
=====================  =======  =======================================
cells_added            902      at most 920 (901 planned, 2% repair)
cells_removed          0        0
cells_resized          0        none
cells_moved            0        0
nets_rerouted          2,278    none
=====================  =======  =======================================

The 902 cells are the 901 of the edit and the shift session's hold
buffer. The figure leaves out antenna diodes: a count of the two final
databases by master, fill left out, gives 920 more cells in T17 than in
T16, the 902 and 18 ``sg13g2_antennanp`` of the ECO's antenna repair. The func session resized a cell that the edit added, so no start
cell counts as resized. The clock tree differs only by the two alias
flops, which ``[frozen]`` names as its exceptions, and ports, pins, pin
order, outline and placement are unchanged. ``nets_rerouted`` counts the
1,725 changed nets and the 553 nets whose wires the incremental detailed
route moved around them.

5. Before and after
===================

The figures of release 1.2 (T16, as R7 reproduced them) and of the ECO
(T17) are given in the following table. Slack, insertion and skew are
sign-off's unless a project check is named.

===============================  ======================  ======================  ===================
Figure                           T16 (release 1.2)       T17 (release 1.3)       Source
===============================  ======================  ======================  ===================
Setup, worst, sign-off           +0.260 ns               +0.249 ns               slack
Hold, worst, sign-off            +0.075 ns               +0.075 ns               slack
Setup, func slow, flat           +0.482 ns               +0.397 ns               flat-timing
Hold, flat, worst                +0.042 ns (shift fast)  +0.039 ns (shift fast)  flat-timing
core_clk insertion, flat, slow   3.017 ns                3.024 ns                clock-insertion
core_clk skew, flat, slow        0.373 ns                0.370 ns                clock-insertion
Synthesized cells                14,552                  15,256                  size
Cells after routing, no fill     22,729                  23,649                  final database
Cell area                        545,089 um2             554,058 um2             size
Wire length                      2,167,619 um            2,216,916 um            routing
Power on the workload            115.3 mW                115.3 mW                power
===============================  ======================  ======================  ===================

The flat setup slack fell by 0.085 ns, on the path from ``step_held[0]``
to ``count[16]`` of ``EVENTS3``, whose new ``sg13g2_nor2b`` at the D pin
adds 0.217 ns. The counters' paths stay the top's worst at the slow corner,
with +0.249 ns at sign-off against the ECO margin of 0.05 ns.

6. Kit's decks on T17's GDS
===========================

6.1 Stricter antenna deck
-------------------------

``make antenna-strict`` with ``DECK_LEVELS=dtp_top`` and the ECO's GDS
(``DECK_GDS_dtp_top=build/dtp_top_counter_clear/dtp_top.gds``,
``CHECKS=build/checks_counter_clear``, 2 threads) took 975 s and gave::

    PASS antenna strict dtp_top: no gate over 220, 10 between 200 and 220, worst ratio 214.9

The ten gates are those of T16 in release 1.1's run R6 (Release 1.1,
section 5): six inside the partitions, up to 214.9, and four outside them,
two at 202.1 and two at 200.5. The ECO's nets and its 18 diodes added none.

6.2 Density
-----------

``make density`` with the same settings and 3 threads ran the kit's
density rules on T17's GDS (1,724 s) and, for the comparison, on T16's GDS
in the same build folder (``DECK_LEVELS=dtp_top``, ``CHECKS=build/checks``,
1,872 s). Both end as release 1.1's run R6 did::

    FAIL density dtp_top as handed off: 13 rules miss: AFil.g 33.35% (min 35.00%, 1.65 points short); ...

The figures are given in the following table. The ECO moves no density by
more than 0.08 point. The maximum densities, the gate poly density and the
Activ window rules are met, as on T16, and the same number of 800 um
windows miss on each metal. The misses are those of metal fill, which the
block leaves to the chip (Kit's stricter antenna deck and density rules,
section 2).

==========  =======  ==========  ==========
Rule        Limit    T16         T17
==========  =======  ==========  ==========
AFil.g      >= 35%   33.33%      33.35%
GFil.g      >= 15%   20.52%      20.49%
M1.j        >= 35%   27.67%      27.71%
M2.j        >= 35%   22.16%      22.17%
M3.j        >= 35%   25.84%      25.89%
M4.j        >= 35%   23.53%      23.61%
M5.j        >= 35%   10.58%      10.61%
TM1.c       >= 25%   11.38%      11.38%
TM2.c       >= 25%   19.18%      19.18%
M1Fil.h     >= 25%   4 windows   4 windows
M2Fil.h     >= 25%   20 windows  20 windows
M3Fil.h     >= 25%   18 windows  18 windows
M4Fil.h     >= 25%   19 windows  19 windows
M5Fil.h     >= 25%   30 windows  30 windows
==========  =======  ==========  ==========

