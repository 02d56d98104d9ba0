.. ------------------------------------------------------------------
.. dtp_quad_place.rst   Partition placement, outline and scan enable
.. ------------------------------------------------------------------

====================================
dtp_quad placement, runs Q1 to Q3
====================================

1. Design as placed
===================

The partition is synthesized from the RTL with the four SRAMs as black boxes
and placed with ``make quad-place``. Synthesis gives 4,477 cells without the
SRAMs: 4,329 logic and register cells, 146 buffers that ABC adds for its
fixed load model and two tie cells. There are 1,425 flops, all
``sg13g2_dfrbpq_1``, and the cell area is 100,367 um2. The floorplan removes
the ABC buffers, gives every constant load its own tie cell (2,360 of them,
most on the SRAMs' unused BIST and mask pins and on the reset pins of flops
that have no reset), and the scan stage turns every flop into
``sg13g2_sdfrbpq_1``. The placed partition holds 7,224 cells, of which 537
are repair buffers.

The outline is given in the following table.

==================================  =====================
Item                                Value
==================================  =====================
Die                                 913.92 x 1,081.08 um
Core                                893.76 x 1,058.40 um
SRAM column (4 x 685.49 x 219.77)   west edge, R0/MX/R0/MX
Bank channels                       82.63 um each
Gap between the banks               10.81 um, no rows
Logic region east of the SRAMs      198 um wide
Scan chains                         712 and 713 flops
==================================  =====================

.. image:: dtp_quad_placed.png

2. Scan enable left unbuffered (Q1)
===================================

The functional constraints hold ``scan_en`` at 0, and repair skips a net
under case analysis, so the scan enable reached all 1,425 flops from the
port with no buffer. The placement report showed, among others::

    u_tracker.u_divider.side[26]$_DFF_P_/SCE    2.51   14.25  -11.75 (VIOLATED)
    scan_en                                     2.51   14.25  -11.74 (VIOLATED)

The placement stage now lifts the case analysis on ``scan_en`` before
``repair_design``, and the report is read with the constraints as written.
No slew, capacitance or fanout limit is broken after the change (Q2).

3. Outline too small (Q2)
=========================

The first outline was sized from the synthesized cell area, with scan flops
at their own size and 15% for the clock tree and repairs, at 52% of the
free core. The placed partition then filled 55.8% of the rows, and the
floorplan check failed::

    FAIL  utilization            55.8% of 253152 um2 free core, 40 to 52% wanted

The estimate of 119,897 um2 had left out the tie cells, which the floorplan
adds one per constant load, and the repair buffers of placement. Together
they added 21,400 um2, 18% more than the estimate. The floorplan now counts
the loads of every tie net before it sizes the core, and allows 20% for the
tree, the repairs and the SRAM hold buffers that follow. The routed
partition is expected near the 52% of the plan.

4. Result (Q3)
==============

The figures of the three runs are compared in the following table. The
RTL changed slightly between Q2 and Q3.

===========================  ==============  ==============  ==============
Figure                       Q1              Q2              Q3
===========================  ==============  ==============  ==============
Core width                   845.28 um       845.28 um       893.76 um
Utilization of free core     not measured    55.8%           46.4%
Worst setup slack            +0.809 ns       +0.761 ns       +1.133 ns
Slew on the scan enable      14.25 ns        within limit    within limit
Floorplan check              not written     1 failed        0 failed
===========================  ==============  ==============  ==============

The worst setup paths are the bank's forward-compare-and-increment (E2 to
E3, +1.133 ns) and the SRAM read into the read-data register, which lies in
the bank channel at the data pins::

    Startpoint: u_bank1.u_sram_low.u_macro
    Endpoint: u_bank1.read_word[25]$_DFF_P_
       6.916    6.916 ^ u_bank1.u_sram_low.u_macro/A_DOUT[25]
                              1.176   slack (MET)

5. Open and unchecked
=====================

Hold is not repaired before the clock tree. The worst hold slack is
-0.559 ns at the slow corner on 127 SRAM inputs (``B_DIN`` hold of 0.90 ns),
which the delay cells of the plan are meant to cover. No clock tree, global
route, extraction or design rule deck has been run. The early sign-off run
(``make quad-early``) stops because ``signoff/dtp_quad.toml`` has no
``[[mode]]`` entries yet. The same checks (sdc, constrained and exceptions)
passed in both modes on a configuration kept outside the repository.
