.. ------------------------------------------------------------------
.. dtp_top_route.rst   Top clock tree, routing and sign-off
.. ------------------------------------------------------------------

==================================================
dtp_top clock tree, routing and sign-off, T3 to T5
==================================================

1. Design as routed
===================

The top is taken from placement to GDS on the views of the routed
partition (run Q7) with ``make top-cts``, ``top-diodes``, ``top-groute``,
``top-route`` and ``top-final``. The clock tree and the antenna diodes at
the partition pins have scripts of their own (``flow/dtp_top_cts.tcl``,
``flow/dtp_top_diodes.tcl``), and the later stages are the partition's.
The GDS holds the partition's GDS and the kit's SRAM layout. The figures of
run T5 are given in the following table.

====================================  ============================================
Item                                  T5
====================================  ============================================
Die                                   2,699.04 x 2,249.10 um
Core                                  2,658.72 x 2,203.74 um
Cells without fill                    25,887, 4,319 of them buffers
Cell area, utilization of free core   596,098 um2, 40.1%
Flops                                 5,065
Clock cells                           1,001 from the tree builder, 10 placed
Delay cells                           644
Antenna diodes                        647, 424 of them at the partition pins
Wire length, vias                     1,893,231 um, 201,675
Detailed route violations             0
====================================  ============================================

.. image:: dtp_top_routed.png

2. Clock tree
=============

core_clk enters at the centre of the north edge. Four ``sg13g2_buf_8``
about 280 um apart carry it down the spine to the core clock mux, which is
placed at the die centre. Behind the mux a centre buffer drives two arm
buffers and the tap of the top's own tree. Each arm buffer stands between a
pair of quadrant clock gates, and each gate is placed 12 um from its
partition's ``core_clk`` pin. The tree builder is given only the tap,
``hclk_root`` and ``link_clk_root``, so the trunk and the H stay as placed.
Leaf clusters stop at 7 sinks, one under IHP's fanout limit of 8, so that
each FIFO SRAM clock pin can join the leaf whose arrival lies nearest the
mean of the registers on its port.

The top's registers are matched to the partitions' insertion, which is the
arrival at the partition pin plus the ``max_clock_tree_path`` of the
partition's slow view (1.256 ns). Delay cells are added at the tap until
the two lie within 0.05 ns. The tree came out 0.39 ns early, and one
``sg13g2_dlygate4sd1_1`` and one ``sg13g2_buf_2`` closed it::

    match: partitions 3.068 ns, top registers 2.670 ns
    match: partitions 3.060 ns, top registers 3.011 ns

The insertion of T5 after the tree is given in the following table, with
placement parasitics. Arrivals are taken midway between early and late, so
that the 5% derates do not count as skew.

=========================================  ==========  ==========  ==========
Point                                      Slow        Fast        Budget
=========================================  ==========  ==========  ==========
Core clock mux output (trunk)              0.873 ns    0.409 ns
Quadrant gate clock pins                   1.264 to    0.603 to
                                           1.265 ns    0.604 ns
Partition ``core_clk`` pins                1.797 to    0.830 to    2.3 ns
                                           1.807 ns    0.835 ns
Partition registers (view)                 3.060 ns    1.428 ns    4.7 ns
Top core_clk registers, mean               3.013 ns    1.365 ns
Top core_clk registers, min to max         2.897 to    1.313 to
                                           3.173 ns    1.507 ns
Skew among the top's core_clk registers    0.276 ns    0.194 ns    0.3 ns
Match, partitions less top mean            +0.047 ns   +0.063 ns   0.2 ns
FIFO SRAM clock pins against registers     -0.032 to   -0.035 to   0.1 ns
                                           +0.018 ns   +0.019 ns
link_clk skew                              0.310 ns    0.202 ns
hclk skew                                  0.108 ns    0.094 ns
=========================================  ==========  ==========  ==========

The quadrant gate takes 0.54 ns, against 0.3 ns in the budget, since
``sg13g2_slgcp_1`` drives the partition's clock pin (88 fF in its view).
The sum stays at 3.06 ns against the 5.1 ns limit. Taken at the midpoint
of the view's ``min_clock_tree_path`` and ``max_clock_tree_path``, the
partitions' registers lie 0.066 ns below the top's mean at the slow corner
and 0.002 ns at the fast.

3. Global route (T3 to T5)
==========================

The global route of T3 overflowed on 49 edges, all within 60 um of the
east FIFO SRAM's pin edge and in the margin below it::

    Metal4          397005         88694           22.34%             0 /  1 / 21
    Metal5          543977         70236           12.91%             1 /  1 / 28

The FIFO channel between the SRAMs is 90 um wide, and its wires spilled
over the SRAMs' pin bands, where the SRAM grid's vias leave Metal5 no room.
The south pins also reached under both SRAMs. For T4 the south pins stand
at 0.96 um, inside the channel's width, and the top's global route holds
Metal2 and Metal3 back by 0.3 and 0.25 instead of the partition's 0.65 and
0.5 (``LAYER_ADJUSTMENTS`` in the Makefile). The overflow fell to 0, but
the slack gate of global route then stopped the flow::

    global route: setup -0.314 ns, hold -0.152 ns

Both misses were link_clk paths in the FIFO. The setup miss was the SRAM
read into ``u_depth_fifo.depth_data[33]``, on which repair had put three
wire buffers (0.6 ns) behind ``A_DOUT[1]``. The hold misses were scan links
to ``spare_data`` registers east of the east SRAM, whose leaves arrived
0.57 ns after their neighbours' at the fast corner. The cause was the SRAMs'
tie cells. The placer had pushed them out of the crowded channel, up to
330 um east of their pins, and their nets crossed the channel and the
SRAM, with up to 2.4 ns of slew at the SRAM inputs against 0.38 ns. T4 was
taken past the gate by hand, with the same script less its last check. Its
detailed route ended with 0 violations after 18 iterations and 34 nets
over the antenna limit, and it was stopped during antenna repair once T5
had passed the gate.

In T5 the clock tree script makes each tie cell again beside its load
(``repair_tie_fanout`` after placement), and it also repairs the
``test_mode`` net, whose slew (2.78 ns at the quadrant gates against
2.51 ns) repair had passed over because case analysis holds it constant.
The figures at global route are given in the following table.

================================  ==============  ==============
Figure at global route            T4              T5
================================  ==============  ==============
Overflowed edges                  0               0
Metal2, Metal3 usage              32.9%, 29.6%    29.2%, 27.1%
Setup, slow                       -0.314 ns       +0.101 ns
Hold, fast                        -0.152 ns       +0.054 ns
link_clk setup, slow              -0.314 ns       +0.988 ns
Antenna diodes added              71              7
================================  ==============  ==============

4. Sign-off (T5)
================

T5 is judged with ``signoff run signoff/dtp_top.toml``, the partitions by
their views of Q7 and by Q7's own sign-off run, which is open on one
gate-level run. The first sign-off run failed LVS on the cells::

    fail gds/cells: 6 cells differ between the GDS and the database: u_quad1 (dtp_quad) is not at (2221.92, 1685.88) in the GDS, ...

KLayout looks for a relative LEF path beside the DEF, so the stream did
not find the partition's LEF and placed the mirrored copies without their
size. The stream now names the block LEFs by absolute path. The same run
found the hclk and link_clk chains ending on other registers than in the
draft crossing list, and the entry for ``scan_out`` now names its
destination only. In the second run crossings, routing, antenna, grid,
placement, equivalence, the bench, gate simulation, coverage, the
constraint checks and LVS pass, and the static IR drop is
0.09% (1.0 mV) against 1.0%, with the supplies fed over their TopMetal2
pins. The failures are in slack, clocks and electrical.

The worst slack of each mode and corner is given in the following table,
from the sign-off run on extracted parasitics.

=================  ==============  ==============  ==============
Mode               Slow            Typical         Fast
=================  ==============  ==============  ==============
func, setup        +0.577 ns       +2.842 ns       +3.675 ns
func, hold         +0.064 ns       +0.005 ns       -0.016 ns
shift, setup       +21.920 ns      +24.729 ns      +26.240 ns
shift, hold        -1.264 ns       -0.804 ns       -0.556 ns
=================  ==============  ==============  ==============

The func hold miss is three SRAM data inputs, whose 0.9 ns hold was
repaired with 0.03 ns of margin at global route::

    fail hold/func/fast_1p32V_m40C: -0.015716 ns (at least 0), u_collector.result_data[49]$_DFF_P_/Q to u_depth_fifo.g_sram[1].u_sram.u_macro/B_DIN[17]; 3 of 10479 endpoints miss

The shift misses come from the clock match. In shift mode every domain
runs on scan_clk, and the core tree, delayed to the partitions' 3.0 ns,
arrives 1.9 ns after the hclk and link_clk trees. Paths from hclk registers
into the core synchronizers, and the hclk outputs timed against scan_clk's
mean arrival, miss hold by up to 1.26 ns::

    fail hold/shift/slow_1p08V_125C: -1.2644 ns (at least 0), u_regs.quad_stop[3]$_DFFE_PN0P_/Q to u_regs.u_stop_sync.meta[3]$_DFF_PN0_/D; 76 of 10516 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.86437 ns (at least 0), u_regs.remote_data[27]$_DFFE_PN0P_/Q to hrdata[27]; 97 of 116 endpoints miss

The same offset fails the port skew of shift mode (1.515 ns against
1.2 ns). The hclk and link_clk roots need the same delay as the core tap,
so that all three trees arrive together. Electrical fails on nine SRAM data inputs
driven by hold delay cells (0.747 ns of slew against 0.595 ns), on three
SRAM read-data outputs (87.8 fF against 64 fF) and on 95 ports without a
buffer, since the top's flow has no ``buffer_ports`` step. Each miss has a
row in ``signoff/pending``.

5. Open and unchecked
=====================

The design rule decks (main and extra rules) were still running when this
record was written, and so were rtl, mutants, levels, goals and record. The
partition's own run for ``levels`` (``build/h8/so_quad/report.json``, Q7)
says OPEN, which leaves the top open at best. The partition has since moved
to a narrower outline (Q8), and the top has not been rebuilt on it.

The quadrant gate takes 0.54 ns against its 0.3 ns budget. The stricter
antenna deck of the kit has not been run on the top's GDS, so the diodes
at the partition pins are unchecked. The top has not been timed flat with
the partitions' netlists and SPEF. The clock tree and global-route figures
of sections 2 and 3 are estimates before extraction.
