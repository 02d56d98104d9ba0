.. ------------------------------------------------------------------
.. dtp_top_gates.rst   Top runs T12 to T15, queue entry gates
.. ------------------------------------------------------------------

==========================================
dtp_top with queue entry gates, T12 to T15
==========================================

1. Starting point
=================

Release 1.0 (top T11) clocks the 2,688 storage flops of the distributor's
eight queues every cycle, each through a hold mux. Release 1.1 gives each
of the 128 queue entries a clock gate of its own, enabled only in the
cycle in which the entry is written (Carmel-DTP depth tracker
specification, sections 3.2, 9.8 and 11.1). Synthesis of the new RTL gave
14,552 cells against 17,364, with 332 ``sg13g2_mux2_1`` against 3,018 and
132 clock gates against 4 (Cell counts at the first synthesis, section 4).
The bench passed its ten runs on the new RTL, and coverage and mutants
passed their bars.

Runs T12 to T15 were built by make on the partition of run Q10, which none
of them changed, T12 to T14 in ``build/`` and T15 in a second checkout.
Placement is the same in all four apart from the scan stitching of T14 and
T15: 20,204 cells, 504,048 um2, and a worst
setup slack of +1.005 ns with ideal clocks.

2. T12 and T13, branches built by the tree builder
==================================================

The top's clock tree stage put each gate at the centre of its 21 flops and
hung the 128 gates on a gate tap of their own beside the tap, and the tree
builder was given the gate tap and each gate's output net. Delay cells at
the earlier tap then brought the entry flops to the other registers, and
both taps took the match to the partitions. The stage printed the
following lines (T13)::

    gates: 2688 entry flops at 2.343 ns, 1922 other registers at 2.504 ns
    gates: lead 0.161 ns
    gates: lead 0.021 ns
    match: lead 0.469 ns
    match: lead 0.005 ns
    gates: lead 0.045 ns
    match: lead -0.018 ns at the end

T12 stopped at the slack gate of global route::

    Error: groute.tcl, 91 slack at global route too low (setup -0.159 ns, hold 0.037 ns)

The path ran from ``depth_ready`` through a chain of three ``sg13g2_buf_1``
(0.75 ns each) to the stream registers ``u_depth_fifo.depth_data``, with
+0.344 ns in the clock tree stage's estimate, so the stage's setup repair,
working to a margin of 0.3 ns, had left it. T13 raised that margin to
0.6 ns and reached global route with setup +0.091 ns, hold +0.051 ns and
no overflow.

T13's cells after the tree stage showed two faults of the structure. The
tree builder gave each of the 128 gated nets a ``sg13g2_buf_16`` root, a
second level and three dummy loads, 614 more ``sg13g2_buf_16`` than T11.
The scan chains took the flops in placement order, so a chain went from one
gated branch to another at almost every link, and hold repair put 2,032
``sg13g2_dlygate4sd3_1`` in front of entry flops. T13 was stopped during
detailed routing.

3. T14, branches of three buffers and chains by branch
======================================================

Each gate now drives its entry's flops through three ``sg13g2_buf_4``, each
at the centre of a third of the flops taken along x, and only the two taps,
hclk and link_clk are given to the tree builder. The stitching keeps the
flops behind one gate together, branch by branch in the order met. A
domain without gated flops keeps its order, and the partition's placed
database was rebuilt byte for byte. The tree stage printed the following
lines::

    entry gates: 384 branch buffers
    gates: 2688 entry flops at 2.998 ns, 1922 other registers at 2.990 ns
    gates: lead -0.009 ns
    match: lead -0.048 ns at the end

The figures after the tree stage and at global route are given in the
following table, beside T11's.

=======================================  ===========  ===========  ===========
Figure                                   T11          T13          T14
=======================================  ===========  ===========  ===========
Cells after the tree stage               25,244       24,689       21,815
Cell area after the tree stage (um2)     594,717      596,901      534,941
``sg13g2_dlygate4sd3_1`` after the tree  634          2,510        291
``sg13g2_buf_16`` after the tree         181          795          155
Setup, tree stage estimate (ns)          +0.657       +0.786       +0.792
Setup at global route (ns)               -0.011       +0.091       +0.112
Hold at global route (ns)                +0.059       +0.051       +0.030
Overflow at global route                 0            0            0
Wire length at global route (um)         2,557,108    2,453,587    2,665,908
=======================================  ===========  ===========  ===========

T14's global-route wire is 4% longer than T11's, because a chain now joins
the entries one after another and an entry's bits lie up to 380 um apart.
The worst setup path at global route is inside the LOST_SAT counter of
quadrant 3, from ``count[1]`` to ``count[7]``, whose two flops hang on tap
leaves 0.40 ns apart (3.410 and 3.006 ns).

T14 was routed and signed off. The sign-off command gave SIGNOFF PASS
(30 checks), setup +0.523 ns and hold +0.070 ns, 22,763 cells after
routing, 541,691 um2 and 115.2 mW on the workload. The project's flat
clock check then failed on the entry flops::

    FAIL entry clocks slow: +0.166 ns, 2688 entry flops at 3.036 ns (2.909 to 3.151 ns) against 1922 other top flops at 2.870 ns, within 0.1 ns
    PASS entry clocks fast: +0.058 ns, 2688 entry flops at 1.292 ns (1.238 to 1.336 ns) against 1922 other top flops at 1.234 ns, within 0.1 ns

The tree stage had put them 0.009 ns ahead. Routed, the path at the slow
corner took 0.53 ns from the gate tap to the gates, 0.41 ns through a gate
and 0.38 ns through the branch buffers. Each gate, a ``sg13g2_slgcp_1``,
drove three wires of about 100 um to its buffers, and the estimate missed
most of that load's effect on its slow output edge.

4. T15, buffers beside their gate
=================================

The three branch buffers, now ``sg13g2_buf_8``, stand beside their gate, so
the gate drives a short net and the buffers drive the long wires to their
flops. The tree stage printed the following lines::

    gates: 2688 entry flops at 2.535 ns, 1922 other registers at 2.496 ns
    gates: 2688 entry flops at 2.966 ns, 1922 other registers at 2.990 ns
    match: lead -0.029 ns at the end

Global route gave setup +0.108 ns, hold +0.032 ns and no overflow, with 300
delay cells and 21,829 cells after the tree stage. The ECO stage printed
the following lines::

    eco: before shift setup slow +20.496 ns, hold slow -0.013 ns, hold fast -0.024 ns
    eco: after  shift setup slow +20.492 ns, hold slow +0.140 ns, hold fast +0.045 ns
    eco: before func  setup slow -0.051 ns, hold slow +0.158 ns, hold fast +0.045 ns
    eco: after  func  setup slow +0.127 ns, hold slow +0.158 ns, hold fast +0.056 ns

The flat clock check on T15 passed at both corners::

    PASS clock skew slow: 0.373 ns block-wide, at most 0.8 ns
    PASS entry clocks slow: +0.077 ns, 2688 entry flops at 2.946 ns (2.886 to 3.017 ns) against 1922 other top flops at 2.869 ns, within 0.1 ns
    PASS clock skew fast: 0.137 ns block-wide, at most 0.8 ns
    PASS entry clocks fast: +0.036 ns, 2688 entry flops at 1.270 ns (1.241 to 1.301 ns) against 1922 other top flops at 1.234 ns, within 0.1 ns

T15's sign-off run passed every check but one::

    FAIL  electrical   17 of 19 items passed
        fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_distributor.evt_addr[55]$_DFF_P_/Q 306.2 fF (at most 300), u_distributor.evt_time[1]$_DFF_P_/Q 303.4 fF (at most 300)

Both are boundary flops of the distributor, which drive the long wires to
the partitions. Their routed load at the slow corner, with sign-off's
capacitance, lay over the flop's limit, and the ECO stage leaves
``repair_design`` out.

5. T16, drivers over their load limit
=====================================

The func session of the ECO stage now lists the pins over their
capacitance limit on the corner parasitics and gives each driver the next
strength of its cell, before hold repair. On T15's routed database it
printed the following lines::

    eco: u_distributor.evt_addr[55]$_DFF_P_ sized up to sg13g2_sdfrbpq_2 for a load of 0.31 at Q
    eco: u_distributor.evt_time[1]$_DFF_P_ sized up to sg13g2_sdfrbpq_2 for a load of 0.30 at Q
    eco: after  func  setup slow +0.127 ns, hold slow +0.158 ns, hold fast +0.056 ns

The partition has no pin over its limit, and its ECO database was rebuilt
byte for byte. T16's sign-off run gave SIGNOFF PASS (30 checks), setup
+0.260 ns and hold +0.075 ns. The project's flat checks passed, with flat
setup +0.482 ns at the slow corner, flat hold +0.042 ns at worst (shift,
fast), and the entry clock lines of T15. The queue entry gates' enables
(``make entry-gate-slack``) have the slack given in the following table.

======  ==========  ==========
Corner  Setup (ns)  Hold (ns)
======  ==========  ==========
slow    +1.578      +0.916
typ     +4.370      +0.514
fast    +5.915      +0.305
======  ==========  ==========

The top's figures against T11 are given in the following table.

=================================  ============  ============
Figure                             T11           T16
=================================  ============  ============
Synthesized cells                  17,364        14,552
Cells after routing                26,213        22,729
Cell area (um2)                    601,191       545,089
Wire length (um)                   2,000,476     2,167,619
Power on the workload (mW)         127.4         115.3
Clock power (mW)                   17.5          10.7
Sequential power (mW)              23.0          18.1
Setup, func, slow (ns)             +0.211        +0.260
Hold, worst (ns)                   +0.070        +0.075
core_clk insertion, flat (ns)      2.919         3.017
core_clk skew, flat (ns)           0.252         0.373
=================================  ============  ============

T16 is the flow of release 1.1 (Release 1.1, section 1).

6. Not checked
==============

T12 to T16 were judged on the sign-off command and the project's flat
clock and timing checks. The scan shift, stop and four-state checks ran on
T14's netlists and then in the release run. The wire is 8% longer than
T11's, mostly scan links between entries, and no chain order that keeps
both the gated branches and the wire short was tried. Flat block-wide skew
grew from 0.252 to 0.373 ns at the slow corner, within the 0.8 ns limit,
because the entry flops' spread (0.13 ns) and their 0.077 ns offset add to
the spread of the other registers. Sign-off's skew of the top's own
registers, which takes early and late arrivals apart, went from 0.454 to
0.499 ns.
