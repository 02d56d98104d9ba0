.. ------------------------------------------------------------------
.. dtp_top_signoff.rst   Top sign-off on the partition of run Q8
.. ------------------------------------------------------------------

===========================
dtp_top sign-off, run T6
===========================

1. Design as signed off
=======================

Run T6 is the top built by make (``make BUILD=build/q52 top-final``) on the
partition of run Q8, with the flow that became commit 6362687. It differs
from run T5 (``runs/dtp_top_route.rst``) in the partition, whose outline is
12.48 um narrower, so the spine is 24.96 um wider. The files of Q8 and T6
were then copied into ``build/``, the partition was signed off again there,
and the top was judged with ``signoff run signoff/dtp_top.toml --record``.
The figures are given in the following table.

====================================  =====================================
Item                                  T6
====================================  =====================================
Die                                   2,699.04 x 2,249.10 um
Core                                  2,658.72 x 2,203.74 um
Synthesized cells                     17,364 (16,047 logic cells)
Placed cells without fill             25,767, 4,346 of them buffers
Cell area, utilization of the rows    597,966 um2, 38.8%
Cells on both levels                  33,295 counted by sign-off, with
                                      the four partitions' 8,193 each
Wire                                  1,905,500 um, 0 route violations
Power on the workload                 127.0 mW (81.8 mW in the SRAMs)
Static IR drop                        0.07%
====================================  =====================================

.. image:: dtp_top_routed.png

2. Sign-off
===========

The worst slack of each mode and corner is given in the following table.

============  ===========  ===========  ===========
Slack (ns)    Slow         Typical      Fast
============  ===========  ===========  ===========
func setup    +0.267       +3.019       +3.682
func hold     +0.105       +0.039       -0.002
shift setup   +22.200      +25.171      +26.616
shift hold    -1.342       -0.873       -0.611
============  ===========  ===========  ===========

The checks that failed, in the tool's own lines::

    fail hold/func/fast_1p32V_m40C: -0.001605 ns (at least 0), scan_in[10] to sweep_len[9]$_DFF_PN0_/SCD; 1 of 10479 endpoints miss
    fail hold/shift/slow_1p08V_125C: -1.3422 ns (at least 0), u_regs.u_core_request_end.request$_DFFE_PN0P_/Q to u_regs.u_core_reply.u_request_sync.meta$_DFF_PN0_/D; 80 of 10516 endpoints miss
    fail output_hold/shift/slow_1p08V_125C: -0.8909 ns (at least 0), u_regs.state[3]$_DFF_PN0_/Q to hresp; 95 of 116 endpoints miss
    fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.5405 ns (at most 1.2), u_regs.remote_data[26]$_DFFE_PN0P_/CLK at 1.467, mean 3.008; 423 of 1842 port registers over
    fail slew/func/slow_1p08V_125C: 6 pins over; worst u_depth_fifo.g_sram[1].u_sram.u_macro/B_DIN[24] 0.7709 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_depth_fifo.g_sram[1].u_sram.u_macro/A_DOUT[27] 84.95 fF (at most 64)
    fail port_buffers: 106 ports meet logic with no buffer or pad between: core_rst_n, depth_data[19], ...

The shift-mode hold, output hold and port skew share one cause. In shift
mode every domain runs on scan_clk, and the core tree, delayed so that the
top's registers meet the partitions' 3.0 ns insertion, arrives about 1.5 ns
after the hclk and link_clk trees. Paths from hclk and link_clk registers
into core synchronizer stages then miss hold, and the AHB outputs leave
1.5 ns ahead of the scan clock's mean arrival. The fix is to give the hclk
and link_clk roots the core tree's insertion, which costs nothing in func
mode, where those clocks are asynchronous to core_clk. The FIFO SRAM pins
need a buffer behind their hold delay cells (B_DIN) and ahead of their long
read-data wires (A_DOUT), and the top's flow needs a port buffer step. The
func hold miss of 0.002 ns is one scan input, which hold repair on the
extracted parasitics will take. Each miss stands in ``signoff/pending``.

The first sign-off run of T6 also failed ``rtl``, because the design file
called hresetn a synchronous reset, and ``structure``, on 17 unread AHB
inputs (``htrans[0]`` and ``hwdata[31:16]``, which no register uses). The
design file now says that hresetn is asserted asynchronously, and the
unread inputs are listed with their reason. Both checks pass in the
recorded run, which ended::

    SIGNOFF OPEN dtp_top (not signed off): 27 passed; open: slack, clocks, electrical; not applicable: frozen, rebuilt, faults, record

Its figures are in ``runs/signoff.csv``, which ``signoff run --record``
writes.

3. Unchecked
============

The kit's stricter antenna deck was not run on the diodes at the partition
pins. The flat timing of both levels is the project's own check
(``runs/own_checks.rst``), where the partitions' result paths miss hold by
up to 0.099 ns.
