.. ------------------------------------------------------------------
.. dtp_top_place.rst   Top placement and the hresetn crossing
.. ------------------------------------------------------------------

===============================
dtp_top placement, runs T1, T2
===============================

1. Design as placed
===================

The top is synthesized with ``dtp_quad`` as a black box and placed with
``make top-place``, on the abstract of the placed partition (run Q3).
Synthesis gives 17,476 cells besides the four partitions and two SRAMs:
16,155 logic and register cells, 1,319 ABC buffers and two tie cells. There
are 5,066 flops and the cell area is 434,425 um2. The placed top holds
23,269 cells, 3,140 of them buffers, after the floorplan has given each
constant load its own tie cell (3,982) and placement has repaired slew and
fanout.

The outline is given in the following table.

====================================  ============================================
Item                                  Value
====================================  ============================================
Die                                   2,699.04 x 2,249.10 um
Partitions                            913.92 x 1,081.08 um, mirrored 2x2
Gap between partition rows            41.58 um
Spine                                 830.88 um wide
FIFO SRAMs                            R90 and R270, 89.83 um apart
Utilization of free core              37.1% (551,750 um2)
Scan chains                           6 x 768 to 769 core_clk, 181 hclk, 273 link_clk
====================================  ============================================

The spine is set by the aspect ratio of 1.2 and the partition rows, not by
the top's logic, which is why its utilization is low.

.. image:: dtp_top_placed.png

2. hresetn crossing (T1)
========================

Both violating paths start at ``hresetn``, which the AHB budget times as an
hclk input at 9.0 ns, and end at the first stage of the reset-request
synchronizers of the core and link domains::

    Startpoint: hresetn (input port clocked by hclk)
    Endpoint: u_regs.u_hclk_request_core.seen$_DFF_PN1_
                                9.000    9.000 ^ input external delay
                                9.469   data arrival time
                                8.000    8.000   max_delay
                               -1.729   slack (VIOLATED)

The bound of a crossing counts from the port, so the external delay alone
is longer than the 8.0 ns that the limits allow for any set_max_delay. No
constraint within the locked budgets closes it. The fix lies in the RTL:
the request now leaves from an hclk register (``u_regs.hresetn_held``) that
``hresetn`` clears asynchronously and releases on the next hclk edge, so
the crossing starts at a register and the port keeps only its hclk paths.
Assertion still reaches the other domains at once. Run T2 is the same flow
on the RTL with that change and with the fixes of the collector and the
FIFO flush that the testbench called for.

The figures of the run are given in the following table.

===========================  ===================  ===================
Figure                       T1                   T2
===========================  ===================  ===================
Synthesized cells            17,476               17,619
Placed cells                 23,269               23,461
Worst setup slack            -1.729 ns (hresetn)  +0.701 ns
Total negative slack         -3.458 ns            0.000 ns
Worst register path          +0.451 ns            +0.701 ns
Worst hold slack             -0.028 ns            -0.071 ns
===========================  ===================  ===================

In T1 the worst register path ran from the TDC input pipeline into the
event counters of the distributor. In T2 the counters register their step
first, and the worst path is the saturating add of one counter::

    Startpoint: u_distributor.g_cause[4].g_quadrant[1].u_count.step_held[0]$_DFF_PN0_
    Endpoint: u_distributor.g_cause[4].g_quadrant[1].u_count.count[5]$_DFF_PN0_
                                         7.367   data arrival time
                                         0.701   slack (MET)

The worst hold miss of T2 is an address pin of a FIFO SRAM (library hold
0.606 ns against an ideal clock), which the delay cells after the clock
tree are meant to cover.

3. Open and unchecked
=====================

The partition's timing views come from the placed partition before its
clock tree, so the paths across its pins are estimates. The top has no
clock tree, global route, extraction or design rule run yet, and no
antenna cells at the partition pins. The floorplan check of the CI covers
the partition only. The early sign-off checks (sdc, constrained and
exceptions) passed in both modes on a configuration kept outside the
repository. ``make top-early`` stops until ``signoff/dtp_top.toml`` has
its ``[[mode]]`` entries and the partition's views.
