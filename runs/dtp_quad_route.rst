.. ------------------------------------------------------------------
.. dtp_quad_route.rst   Partition clock tree, routing and sign-off
.. ------------------------------------------------------------------

===================================================
dtp_quad clock tree, routing and sign-off, Q4 to Q7
===================================================

1. Design as routed
===================

The placed partition is taken to GDS with ``make quad-final``, and its views
for the top with ``make quad-abstract``. The stages are the clock tree
(``flow/cts.tcl``), global route (``flow/groute.tcl``), fill and detailed
route (``flow/route.tcl``) and the final database, netlist, SPEF and GDS
(``flow/final.tcl``, ``flow/stream.py``). The figures of run Q7 are given
in the following table. Utilization is the cell area without fill over the
rows, which is the core less the SRAMs and their halos.

==================================  =============================
Item                                Q7
==================================  =============================
Die                                 913.92 x 1,081.08 um
Core                                893.76 x 1,058.40 um
Cells without fill                  8,178 (7,319 without buffers)
Cell area, utilization              157,619 um2, 51.8%
Flops                               1,425
Hold delay cells                    529 sg13g2_dlygate4sd3_1
Output buffers                      33
Wire length                         455,552 um, 49,768 vias
Detailed route violations           0
==================================  =============================

.. image:: dtp_quad_routed.png

2. Clock tree (Q4)
==================

The tree is built with leaf clusters of at most 8 sinks, since Liberty's
fanout limit of 8 holds on clock nets too. The first tree, with clusters
of 60 um, had 0.41 ns of skew at the slow corner against the 0.3 ns of the
partition's budget (plan section 9.5). The report showed::

    clock arrival core_clk slow    1425 registers  min 1.303  mean 1.485  max 1.715 ns  skew 0.412 ns

Skew here is the spread of the register arrivals, each taken midway
between its early and late arrival, so that the 5% derates are not counted
as skew. Four settings were tried on the placed partition of the RTL before
the last divider change, with the SRAM clock pins left off, as given in the
following table.

=================  ==================  ==============  ==============  ===============
Cluster diameter   Buffer distance     Skew, slow      Skew, fast      Insertion, slow
=================  ==================  ==============  ==============  ===============
100 um             100 um              0.201 ns        0.127 ns        1.640 ns
150 um             100 um              0.266 ns        0.169 ns        1.655 ns
100 um             tool default        0.257 ns        0.235 ns        1.346 ns
80 um              80 um               0.228 ns        0.148 ns        1.656 ns
=================  ==================  ==============  ==============  ===============

The flow uses 100 um and 100 um. The tree builder gives macros a tree of
their own, balanced apart from the registers, so the SRAM clock pins are
taken off before the tree is built. Each is then joined to the leaf net,
within 300 um and with room under the fanout limit, whose arrival lies
nearest the mean arrival of the registers on that SRAM port. Joining the
nearest leaf had left one pin 0.145 ns early, and a buffer of its own
beside the registers' leaf buffer left two pins 0.21 ns late. After
extraction every SRAM clock pin of Q7 is within 0.07 ns of its
registers at both corners, against 0.1 ns allowed.

3. Hold at global route (Q4)
============================

With a hold margin of 0.05 ns after the tree, global route stopped the
flow, as it must on a hold miss::

    global route: setup 1.103 ns, hold -0.129 ns

The routed wires slow the clock tree more than the short paths from the
write registers into the SRAM inputs. The margin after the tree is now
0.15 ns, and global route repairs hold again with a margin of 0.03 ns. SRAM
input hold takes delay cells (``sg13g2_dlygate4sd3_1``), about 500 of them.

4. Ports and load (Q4 to Q7)
============================

The first sign-off run (Q4) failed in electrical, structure, gatesim and
record::

    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_bank0.read_word[14]$_DFF_P_/Q 369.6 fF (at most 300)
    fail port_buffers: 8 ports meet logic with no buffer or pad between: res_data[11], res_data[12], ...
    fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode

Every output now leaves through a buffer of its own (``buffer_ports``
before the tree). ``test_mode`` is unread in the partition by design, since
the partition has no reset synchronizer or clock mux, and it is listed
with that reason. Both passed in Q5.

The read-data registers in the bank channel drive the tracker lane on the
far side of the partition and the next flop of their scan chain. Repair at
global route found nothing on them because the technology LEF gives the
routing layers no capacitance, so the estimates left the wires out. The
kit's layer correlation is now set for every stage (``flow/open.tcl``). In
Q6 the misses fell to the slow corner alone::

    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_bank0.read_word[42]$_DFF_P_/Q 331.8 fF (at most 300)

Extraction read those nets at 1.6 times the global-route estimate (296 fF
against 187 fF for ``read_word0[42]``), and sign-off's slow corner adds 12%
to the capacitance. Global route therefore repairs with a capacitance
margin of 45% (Q7). Q6 also left two nets over the antenna limit after
detailed routing (ratios 228 and 256 against 200, on Metal4), and antenna
repair at global route now works with a ratio margin of 30%.

5. Result
=========

The figures of the sign-off runs are compared in the following table.
Slack is the worst over func and shift at the named corner. Q5 was stopped
after its timing checks, once the capacitance miss was seen, and its slack
figures were not kept.

===========================  ==============  ==============  ==============  ==============
Figure                       Q4              Q5              Q6              Q7
===========================  ==============  ==============  ==============  ==============
Setup, slow                  +0.768 ns       not kept        +0.695 ns       +0.619 ns
Hold, fast                   +0.094 ns       not kept        +0.083 ns       +0.087 ns
Hold, slow                   +0.278 ns       not kept        +0.256 ns       +0.251 ns
Clock skew (sign-off)        0.118 ns        not kept        0.231 ns        0.224 ns
Capacitance misses, slow     7               9               8               0
Port buffer misses           8               0               0               0
Antenna misses               0               0               2               0
DRC markers                  0               not run         0               0
LVS                          pass            not run         pass            pass
Verdict                      FAIL            stopped         FAIL            OPEN
===========================  ==============  ==============  ==============  ==============

In Q7 every check passes but gatesim, which is listed in ``signoff/pending``
(section 6), so the verdict is open::

    SIGNOFF OPEN dtp_quad (not signed off): 28 passed; open: gatesim; not applicable: frozen, rebuilt, levels, goals, faults

Setup and hold are met in both modes at all three corners. The clock tree
figures of Q7 are given in the following table. Arrivals are the
register means from the port, and skew is their spread, at the slow corner
(slow_1p08V_125C) and the fast corner (fast_1p32V_m40C with the SRAM's
fast_1p32V_m55C view).

=====================================  ==============  ==============
Figure                                 Slow            Fast
=====================================  ==============  ==============
Mean insertion, extracted              1.283 ns        0.565 ns
Latest register, extracted             1.423 ns        0.648 ns
Skew, extracted                        0.202 ns        0.118 ns
Skew, after the tree (estimated)       0.278 ns        0.217 ns
SRAM clock pins against registers      -0.067 ns       -0.028 ns
=====================================  ==============  ==============

Sign-off's own figures are 1.317 ns of clock latency and 0.224 ns of skew,
against the 2.4 ns and 0.3 ns of the partition's budget. In the flow's own
extracted report the worst setup path is the SRAM read into the read-data
register (+0.646 ns at the slow corner, +0.619 ns at sign-off), and the
worst hold slack (+0.087 ns) is at the fast corner. The power on the bench
workload is 20.0 mW.

6. Open and unchecked
=====================

The gate-level run ``hclk_reset`` of the bench fails on the synthesized
netlist from every start (``MISMATCH epoch 0 quadrant 2 request not applied
at sub-frame 5``). It failed on the final netlist too in the first sign-off
run of Q7 and passed there in the second, so the cause lies ahead of the
layout, in the RTL, synthesis or the bench. It is listed in
``signoff/pending`` and has not been diagnosed.

The static IR drop (0.14%, 1.6 mV) is computed with each supply fed over
all twelve of its TopMetal1 pin shapes, so it leaves out the top's grid.
The kit's extraction rules are nominal only, so the three SPEF files of the
views carry the same parasitics. The DRC run left out the density rules,
and the SRAMs are black boxes to DRC and LVS. The partition has not been
timed flat inside the top.
