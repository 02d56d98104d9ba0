.. ------------------------------------------------------------------
.. dtp_top_closure.rst   Top closure runs T7 and T8
.. ------------------------------------------------------------------

==================================
dtp_top closure, runs T7 and T8
==================================

1. Starting point
=================

Run T6 (``runs/dtp_top_signoff.rst``) left seven rows of the top in
``signoff/pending``: hold, output hold and port skew in shift mode, one
func hold endpoint, slew at six FIFO SRAM ``B_DIN`` pins, load at two
``A_DOUT`` pins, and 106 ports without a buffer. Runs T7 and T8 were built
by make on the partition of run Q9, which is Q8's flow with the ECO stage
added and passes sign-off whole (30 checks, setup +0.700 ns, hold
+0.086 ns, die 974,529 um2). T7 was built in ``build/`` and T8 in a trial
folder, and both were signed off with ``-D build=``.

2. Shift-mode clock balance
===========================

In shift mode every domain runs on ``scan_clk``, and in T6 the hclk and
link_clk trees reached their registers about 1.5 ns before the core tree,
which is delayed to the partitions' insertion. The top's clock tree script
now measures each tree under ``scan_clk`` once the trees are built and
matched, and puts delay cells on the ``A1`` (scan) input of the hclk and
link_clk root muxes until each tree's mean arrival meets the core
registers'. Func mode is untouched, since there the three clocks are
asynchronous. The script printed the following leads at the slow corner
(T8)::

    shift hclk: lead 1.895 ns
    shift hclk: lead -0.037 ns
    shift link_clk: lead 1.461 ns
    shift link_clk: lead -0.023 ns

The shift rows of T6 pass in T7 and T8, as the following table shows.

========================================  ===================  ==================
Item                                      T6                   T7 (before ECO)
========================================  ===================  ==================
hold/shift, slow                          -1.342 ns            passes
output_hold/shift                         -0.891 ns            passes
port_skew/shift                           1.541 ns (max 1.2)   passes
========================================  ===================  ==================

3. Ports and FIFO SRAM pins
===========================

Every functional port now gets a ``sg13g2_buf_2`` of its own at the start
of the top's clock tree stage (148 inputs, 116 outputs), moved to its pin.
``test_mode`` and ``scan_en`` lose their case analysis for the step, since
``buffer_ports`` passes over inputs held constant. ``hclk``, ``link_clk``
and ``scan_clk`` get a ``sg13g2_buf_8`` ahead of their root mux, and
``core_clk``'s first trunk buffer already stands at its pin. ``hresetn``,
which repair had fanned out to several buffers at placement, gets one
buffer ahead of them.

The FIFO's read logic and its stream and spare registers are moved next to
their ``A_DOUT`` pin in the FIFO channel, 364 cells. Slew is repaired again
behind the hold delay cells at the clock tree and at global route, so that
no delay cell drives an SRAM pin. Electrical passes in T7 and T8, with no
port left without a buffer.

A first try that put all the cells of one pin on one spot lost 16 spare
registers from the clock tree: ``check_setup`` found their clock pins
unclocked after ``clock_tree_synthesis``. Each logic level now stands 3 um
further into the channel and each cell 1 um along it, and every sink kept
its clock.

4. Setup on the stream controls
===============================

T7 routed clean, and its sign-off (on the routed database, before the ECO
stage) missed setup at the slow corner::

    fail setup/func/slow_1p08V_125C: -0.44905 ns (at least 0), depth_ready to
         u_depth_fifo.depth_data[19]$_DFFE_PP_/D; 11 of 10521 endpoints miss

With the stream registers spread along both SRAMs, ``depth_ready`` reaches
64 registers through a ``sg13g2_nor2b_1`` with a 1.21 ns edge and a chain of
``sg13g2_buf_1``. The path had +0.135 ns after the clock tree, above the
0.1 ns setup margin, so nothing sized it up, and the routed wires took
0.25 ns more than the estimate at nominal capacitance and 0.58 ns at
sign-off's. The top's clock tree stage now repairs setup to a 0.3 ns margin,
and the ECO stage repairs setup on the extracted wires.

=========================================  ==============  ==============
Item                                       T7              T8
=========================================  ==============  ==============
Setup after the clock tree (estimate)      +0.135 ns       +0.657 ns
Setup at global route                      -0.011 ns       -0.011 ns
Setup on extraction, before ECO (x1.12)    -0.559 ns       +0.027 ns
Setup at sign-off, slow                    -0.449 ns       passes
=========================================  ==============  ==============

The global-route figure is a distributor path in both runs, which extraction
gives back (+0.47 ns).

5. ECO stage
============

The stage reads the routed database, repairs timing on extracted
parasitics, and routes the changed nets again. Its first versions failed in
ways that shaped it.

* ``repair_design`` after hold repair stopped with ``RSZ-0074`` (a net whose
  stored global route misses a pin). Before ``repair_timing`` it ran, but
  ``repair_timing -setup`` then found no path. The stage therefore leaves
  ``repair_design`` out, and hold takes buffers only, since a delay cell's
  slow edge could break an SRAM pin's slew limit.
* Extraction in the routing session left non-orthogonal wires, which the
  detailed router refused (``DRT-1010``). Extraction now runs in a session
  of its own (``flow/extract.tcl``).
* The kit's extraction rules are nominal. Sign-off takes 1.12 and 0.88 times
  their capacitance at the slow and fast corners, so the stage reads
  corner copies made by ``flow/corner_spef.py``. On T7's routed database
  the stage then read setup -0.559 ns where sign-off read -0.449 ns, and
  hold -0.035 ns where sign-off read -0.015 ns, so it errs on the safe side.
* Reading the shift constraints over the func constraints in one session
  stops, because a port delay counted from a reference pin cannot be
  replaced. The stage runs once in shift mode (hold) and once in func mode
  (setup, then hold), each on its own extraction.

T8's ECO (func mode only, before the last change) gave the following
figures on the corner copies::

    eco: before  setup slow +0.027 ns, hold slow +0.043 ns, hold fast -0.042 ns
    eco: after   setup slow +0.147 ns, hold slow +0.253 ns, hold fast +0.039 ns

It resized one cell and added five hold buffers.

6. T8 sign-off
==============

T8's sign-off passed every row that T6 had left pending, and missed one
item, shift hold at the fast corner, because no stage had repaired hold in
shift mode::

    fail hold/shift/fast_1p32V_m40C: -0.010498 ns (at least 0), haddr[8] to
         u_regs.data_addr[8]$_DFFE_PN0P_/D; 2 of 10516 endpoints miss

This led to the shift session of the ECO stage. Its LVS reported the
partition as not signed off, because a sign-off report written from a trial
folder outside the project records no hash of the partition's GDS. This is
a property of the trial folder, and the sign-off run of record builds in
``build/``.

7. Not run
==========

T7 and T8 were not taken through the project's own checks. T7's ECO session
ended with a script error after writing its database, because the script
was edited while it ran, and make removed the database.
