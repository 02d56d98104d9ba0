.. ------------------------------------------------------------------
.. cell_count.rst   First synthesis counts and the choice of BINS
.. ------------------------------------------------------------------

===================================
Cell counts at the first synthesis
===================================

1. What is counted
==================

Each level is synthesized flat by ``make quad-synth`` or ``make top-synth``
(flow/synth.tcl) and mapped to sg13g2 cells at the slow corner. A count is
the number of standard cells in the mapped netlist. It includes the flops
(plain ``sg13g2_dfrbpq_1``, before scan replacement), the mapper's
buffers and one tie cell of each kind, and it leaves out the SRAMs and, at
the top, the four partitions. The placed counts add scan flops, one tie cell
per constant load and the repair buffers of placement.

2. Partition and BINS
=====================

The partition was synthesized with each accepted number of bins, set by the
``DTP_BINS`` macro (``DEFINES="DTP_BINS=4"`` in the synthesis environment).
The counts are given in the following table.

====  ======  ===============  =====  ==============
BINS  Cells   Without buffers  Flops  Placed (run)
====  ======  ===============  =====  ==============
4     3,940   3,809            1,264  not placed
5     4,203   4,061            1,361  not placed
6     4,477   4,331            1,425  7,224 (Q3)
====  ======  ===============  =====  ==============

Every setting is far below the estimate of 13,000 cells, so BINS is 6, the
count nearest to it and the planned value. The function needs no more logic:
the two banks, the tracker lane with its eight-stage divider and the
quadrant control are all there is, and no logic is added to reach a size.
The locked planned size of the partition, 9,000 cells since RTL freeze
(twice its synthesized size), is met.

3. Top
======

The top synthesizes to 17,619 cells, 16,278 without the mapper's buffers,
with 5,065 flops (run T2, RTL of commit f80fcf0). That is 47% over the
estimate of 12,000 cells. The event distributor holds 3,673 of the flops,
and 2,688 of them are the storage of the eight 16-entry queues. The kit has
no flop with an enable, so each storage bit also needs a hold mux, and the
16:1 read select of each queue and the 20 saturating 32-bit event counters
add about 2,500 and 2,000 cells. The locked size limit of the top (24,000
cells) is met.

4. Top with a clock gate per queue entry
========================================

Release 1.1 clocks each of the 128 queue entries through a gate of its own,
so the entry flops hold their value without a hold mux. The counts of the
top before and after, from ``make top-synth`` on the RTL of commits 72378a0
and 4d526a4, are given in the following table.

===================================  ===========  ===========
Cells                                Release 1.0  Release 1.1
===================================  ===========  ===========
Synthesized cells                    17,364       14,552
Flops                                5,065        5,065
sg13g2_mux2_1                        3,018        332
sg13g2_mux4_1                        1,651        1,653
Clock gates (sg13g2_slgcp_1)         4            132
Mapper's buffers (sg13g2_buf_1)      1,315        1,063
Cell area without SRAMs (um2)        434,441      387,861
===================================  ===========  ===========

The rest of the distributor was read for area too. Each queue's 16:1 read
select of 21 bits is already mapped to ``sg13g2_mux4_1`` cells, five to a
bit, so it has no cheaper form in the kit. The 20 event counters are 32 bits
wide, step by up to four and saturate, as the specification requires, and
they were left as they are. Nothing was taken from the function and nothing
added to reach a size.
