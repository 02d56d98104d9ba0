.. ------------------------------------------------------------------
.. decks.rst   Kit's stricter antenna deck and density rules
.. ------------------------------------------------------------------

===============================================
Kit's stricter antenna deck and density rules
===============================================

1. Stricter antenna deck
========================

``make antenna-strict`` builds, at run time, a copy of the kit's
``antenna.drc`` that counts a driver's diffusion only where a lower metal
joins it, and runs it on the GDS of each level. A ratio up to 220 against
the limit of 200 may stand. The results are given in the following table.

==============================  ====================================  ========
GDS                             Result                                Time
==============================  ====================================  ========
Partition, Q9 and Q10           no gate over 220, 6 gates (2 nets)    169 s
                                from 201.8 to 214.9
Top, T7                         2 gates at 234.9, 2 at 210.1          615 s
Top, T8                         2 gates at 227.7                      not kept
Top, T10                        no gate over 220, 6 gates from 201.8  596 s
                                to 214.9, all inside the partitions
Partition Q10, release run R4   no gate over 220, 6 gates from 201.8  124 s
                                to 214.9
Top T11, release run R4         no gate over 220, 6 gates from 201.8  481 s
                                to 214.9, all inside the partitions
==============================  ====================================  ========

In T7 and T8 the gates over 220 belong to the FIFO SRAMs' ``B_ADDR[2]``
inputs. The net reaches its driver through a short TopMetal1 jog over the
SRAM, where Metal1 to Metal4 are blocked, so OpenROAD counts the gate as
protected (214.3 at Metal5) and neither its check nor its repair sees it.
Since run T10 the top's diode stage puts a diode beside each FIFO SRAM input
that a wire reaches (108 diodes), and T10 passes. The six gates between 200
and 220 are two partition nets into SRAM address pins, where the SRAM's own
Metal2 behind the pin (in its LEF) is counted by KLayout and not by
OpenROAD. They stand under the 220 that the deck allows.

2. Density
==========

``make density`` runs the kit's density rules (``run_drc.py
--density_only``) on the GDS of each level. The block is handed off without
metal fill, so the minimum densities are not met, and metal fill is left to
the chip. The figures of Q10 and T10 are given in the following table. The
maximum densities, the gate poly density and the Activ window rules are met
at both levels. The Activ minimum is met in the partition and missed at the
top (33.49% against 35%). The top's run took 1,001 s, the partition's 129 s.

==========  =======  =============  ==============
Rule        Limit    dtp_quad, Q10  dtp_top, T10
==========  =======  =============  ==============
AFil.g      >= 35%   35.51%         33.49%
GFil.g      >= 15%   19.20%         20.31%
M1.j        >= 35%   31.36%         27.94%
M2.j        >= 35%   27.64%         22.34%
M3.j        >= 35%   31.89%         25.78%
M4.j        >= 35%   31.52%         23.51%
M5.j        >= 35%   13.80%         9.94%
TM1.c       >= 25%   10.00%         11.36%
TM2.c       >= 25%   0.00%          19.18%
==========  =======  =============  ==============

The release run R4 (Q10 and T11) gave the same densities, to the hundredth
of a point, in 109 s and 803 s.

The window rules of Metal1 to Metal5 (800 um windows, at least 25%) miss in
some windows of both levels, which the chip's fill also covers. Filling the
block here would change its wire capacitance after sign-off, so the fill
and its timing check are left to the chip's flow.
