.. ------------------------------------------------------------------
.. dtp_quad_signoff.rst   Partition sign-off, runs Q7 and Q8
.. ------------------------------------------------------------------

==================================
dtp_quad sign-off, runs Q7 and Q8
==================================

1. Run Q7
=========

The first whole run of ``signoff run signoff/dtp_quad.toml`` on the routed
partition of run Q7 (``runs/dtp_quad_route.rst``) ended with one failing
check, the gate simulation of the bench run hclk_reset::

    fail synth/test=hclk_reset,seed=4: fails from seed1, seed2, seed3, ones:
    BENCH FAIL 9 mismatches, after: MISMATCH epoch 0 quadrant 2 request not
    applied at sub-frame 5    gap

The same run failed on RTL with ``+verilator+rand+reset+2``, so the cause
lay ahead of the layout. The testbench kept its tally of QSTAT changes in an
array without a start value, and a random start made the first QSTAT2 read
look like a change. With the tally starting at zero, every run passes from
random and all-ones starts, and the repeated whole run gave::

    SIGNOFF PASS dtp_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

The project's utilization check then read 49.9% against the 52% of the
plan, with the plan's own measure (cell area without fill over the core
less the SRAMs and their halos)::

    FAIL utilization: 49.9% (157619 um2 of cells over 315870 um2 ...)

The floorplan had allowed 20% for the clock tree, the SRAM hold cells, the
port buffers and the repairs. They added 15% in run Q7.

2. Run Q8
=========

The floorplan now allows 15%, which takes the core 12.48 um narrower. The
clock tree then found no leaf net with room under the fanout limit within
300 um of one SRAM clock pin::

    Error: cts.tcl, 96 no leaf net with room near u_bank1.u_sram_low.u_macro/A_CLK

The search now reaches 600 um. The SRAM clock pins still arrive within
0.1 ns of their registers. Run Q8 passed sign-off whole::

    SIGNOFF PASS dtp_quad: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    PASS utilization: 52.2% (157804 um2 of cells over 302403 um2 of core less 4 SRAMs and halos, 52 +- 2% wanted)

The figures of both runs are given in the following table. Slack and clock
figures are those of the sign-off runs, with extracted parasitics.

==================================  ====================  ====================
Figure                              Q7                    Q8
==================================  ====================  ====================
Die                                 913.92 x 1,081.08     901.44 x 1,081.08
Utilization, plan's measure         49.9%                 52.2%
Setup slack func slow / typ / fast  +0.619/+2.237/+2.925  +0.678/+2.154/+2.870
Hold slack func slow / typ / fast   +0.251/+0.145/+0.087  +0.325/+0.189/+0.111
Setup slack shift slow              +25.740               +25.616
Hold slack shift fast               +0.087                +0.111
Clock latency (sign-off)            1.317 ns              1.374 ns
Clock skew (sign-off)               0.224 ns              0.187 ns
Port skew                           0.059 ns              0.082 ns
Static IR drop                      0.14%                 0.08%
DRC markers, LVS                    0, pass               0, pass
Power on the workload               20.0 mW               20.0 mW
Verdict                             SIGNOFF PASS          SIGNOFF PASS
==================================  ====================  ====================

3. Unchecked
============

The IR drop feeds each supply over the partition's own TopMetal1 pins, so
the top's grid is left out. It is judged at the top. The SRAMs are black
boxes to DRC and LVS. The kit's density rules were not run.
