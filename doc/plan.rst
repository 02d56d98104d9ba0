.. ------------------------------------------------------------------
.. plan.rst   Depth tracker specification
.. ------------------------------------------------------------------

======================================
Carmel-DTP depth tracker specification
======================================

1. Design
=========

The depth tracker takes photon events from the TDC array of a 64x64 SPAD
flash lidar receiver and counts each event into a small histogram that sits
on its pixel's range gate. Once per sub-frame every pixel's gate is moved
toward the centroid of its returns, and one 16-bit result per pixel leaves on
a 64-bit stream. The block is built in IHP SG13G2 at 115 MHz as the top level
``dtp_top`` and four copies of the hardened quadrant partition ``dtp_quad``.
It contains 18 two-port 512x32 SRAMs (``RM_IHPSG13_2P_512x32_c2_bm_bist``),
four in each partition and two in the depth FIFO at the top.

A pixel number is {row[5:0], col[5:0]}, with row 0 at the north. The
quadrant is q = {row[5], col[5]}: q0 is north-west, q1 north-east, q2
south-west and q3 south-east, held by the instances ``u_quad0`` to
``u_quad3``. Inside a quadrant the local pixel number is
p = {row[4:0], col[4:0]}, the bank is col[0] and the word address is
{row[4:0], col[4:1]}.

The number of histogram bins per pixel is the package parameter ``BINS``
(4 to 6). The macro ``DTP_BINS`` sets it at compile time, and 6 is the
default. Every figure in this document is for six bins unless stated.

2. Sub-frame timeline
=====================

2.1 Window and gap
------------------

The block is the sub-frame timing master. A sub-frame is a window of
``SF_ACCUM`` core cycles, in which events are counted, followed by a gap of
``SF_GAP`` core cycles, in which the laser is off and every running
quadrant is swept. The window is shown on the registered output
``tdc_window``, which the TDC array and the laser controller follow. The
timeline is set by the active configuration alone and never waits for the
link, the registers or the TDC array.

The lengths that the sequencer uses are given in the following table.

============  =========================  ====================
Interval      Length (core cycles)       Note
============  =========================  ====================
Window        max(SF_ACCUM, 16)          tdc_window high
Gap           max(SF_GAP, 1100)          tdc_window low
Drain         32                         gap cycles 0 to 31
Init pass     544                        after a core reset
============  =========================  ====================

The sweep is the sub-frame boundary, and it is the only time at which a gate
moves. An event is judged by the cycle in which it was at the port: it
belongs to the window when ``tdc_window`` was high in that cycle. The input
register takes the current value of the ``tdc_window`` register together
with the four lanes.

Sub-frames are numbered from 1 after a core reset. The number increments at
every window start and wraps at 16 bits. ``SUBFRAME`` reads the number of the
current window, or of the last window during a gap.

2.2 Gap sequence
----------------

The gap begins with the drain. Gap cycle 0 is the first cycle in which
``tdc_window`` is low. Events that were accepted in the window can still be
in the input pipeline, the bank queues and the bank pipelines for up to 25
cycles, so the sweep starts at gap cycle 32. The sequencer drives the
partition ports ``seq_gap`` in gap cycle 0 and ``seq_sweep`` in gap cycle
32, each for one cycle, from its own registers. Both pass the top's boundary
register and the partition's input register on their way.

The sweep of a quadrant reads all 1,024 pixel words and writes them back,
one per cycle, and ends with the last write-back. The sweep length is counted
inside the partition from ``seq_gap`` to the last write-back and must not
exceed 1,100 cycles. It is 1,024 cycles of reads plus the drain and the
tracker latency (section 4.5), and it is shown per quadrant in
``SWEEP_LEN``.

2.3 Start after reset
---------------------

After a core reset the sequencer drives ``seq_init`` for one cycle, and every
partition writes its 1,024 pixel words with the initial word (bins zero,
gate 0, state acquire with a miss count of 0). The init pass lasts 544 cycles,
with ``tdc_window`` low. The first window starts when the init pass has ended
and the committed configuration has been reloaded from the register file
(section 6.3). When the reload has ended by then, the first cycle with
``tdc_window`` high comes exactly 550 core cycles after the first core_clk
edge at which ``core_rst_n`` is high and ``CTRL.CORE_RESET`` is clear. No
event is accepted and none is counted before the first window.

3. Event path
=============

3.1 Input
---------

Each core cycle up to four events arrive on the lanes of the TDC port. Lane
k is valid when ``tdc_valid[k]`` is high and carries the pixel
``tdc_pixel[12k+11:12k]`` and the timestamp ``tdc_time[12k+11:12k]``.
``dtp_event_in`` registers the lanes and the window flag at the north edge
and carries them down the spine in two more register stages.

3.2 Bank queues
---------------

``dtp_distributor`` sorts every event by quadrant and bank into one of eight
bank queues, queue 2q+b for quadrant q and bank b. A queue holds 16 entries
of {word address[8:0], time[11:0]}. It is built as four single-write banks of
four entries, and the k-th event for a queue in one cycle goes to bank
(write pointer + k) mod 4. A queue is read once per cycle while it is not
empty, and its event goes to the partition port ``evt0_`` (bank 0) or
``evt1_`` (bank 1) of its quadrant.

Each of the 128 queue entries is 21 plain flops behind a clock gate of its
own (``dtp_clock_gate``). The gate is enabled only in the cycle in which
its bank writes an event into that entry, so an entry holds its value
without a hold mux and is clocked only when written. The write pointer is
4 bits wide and wraps from 15 to 0, and the event of rank k in a cycle is
written to entry (write pointer + k) mod 16. The enable of entry i of
queue q is therefore the write of bank i mod 4 of that queue with slot
i / 4, where the slot of bank b is the write pointer divided by 4, plus
one where b lies below the write pointer mod 4, taken mod 4. The test enable of every entry gate is
``scan_en``, so the gates are open in shift mode and the functional enables
decide in capture. Entries hold no reset. An entry is read only after it has
been written, and the read register takes whatever the read pointer selects
while the queue is empty, as before.

Each lane is judged in lane order, 0 first. The first rule that applies
decides its fate, and the decision is made in the cycle in which the event is
written to its queue.

====  =====================================================  ===============
Rule  Condition                                              Counted in
====  =====================================================  ===============
1     the window flag taken with the event is low (gap)      LOST_GAP
2     its quadrant is stopped for this window                LOST_STOP
3     its queue has no free entry left for it                LOST_FULL
4     otherwise the event is accepted                        EVENTS
====  =====================================================  ===============

The free entries of a queue are counted at the start of the cycle, as 16
less the occupancy, so an entry that is read in the same cycle is not free
until the next one. With n events for one queue in a cycle and F free
entries, the first min(n, F) in lane order are accepted and the others are
lost. The occupancy after the cycle is the occupancy before, plus the
accepted events, less one when the queue was not empty. A queue therefore
drains within 16 cycles.

With four events per cycle spread uniformly over the pixels, each queue
receives half an event per cycle on average against one read, so the queues
sustain four events per cycle. A hot bank that receives more than one event
per cycle fills its queue and loses the excess as LOST_FULL.

3.3 Counters
------------

Each quadrant has the counters ``EVENTS``, ``LOST_GAP``, ``LOST_STOP``,
``LOST_FULL`` and ``LOST_SAT``. They are 32 bits wide, saturate at
0xFFFFFFFF, count up to four events in one cycle and are cleared by a core
reset. A read at a counter's alias address also restarts it (section 14).
``LOST_SAT`` counts events that found their bin at 255 in the bank (section
4.3).

4. Quadrant partition
=====================

4.1 Pixel word
--------------

Each partition holds two bin-update banks (``dtp_bank``, bank 0 for even
columns, bank 1 for odd), one gate-tracker lane (``dtp_tracker`` with the
pipelined divider ``dtp_divider``) and the quadrant control
(``dtp_quad_ctrl``). A bank's 512 pixel words are 64 bits wide over two
SRAMs, laid out as follows.

======  ===========================================  ===========
Bits    Field                                        SRAM
======  ===========================================  ===========
47:0    bins 0 to 5, bin i in bits 8i+7:8i           low (31:0),
                                                     high (47:32)
59:48   gate, the start of the bin window (TDC       high
        counts)
62:60   miss count                                   high
63      mode (0 acquire, 1 track)                    high
======  ===========================================  ===========

Bins are 8 bits wide and saturate at 255. Bins at and above ``BINS`` are
written as zero.

4.2 Bin of an event
-------------------

An event with timestamp t falls into bin
i = ((t - gate) mod 4096) >> ``BIN_SHIFT``. An event with i >= ``BINS``
lies outside the window. It leaves the word unchanged and is not a loss.
An event that finds bin i at 255 leaves the word unchanged and is counted in
``LOST_SAT``. Every other event adds one to bin i.

4.3 Bank pipeline
-----------------

The bank takes one event per cycle and never stalls. Port A of each SRAM
reads and port B writes. Event n passes the following stages, each on one
core_clk edge.

=====  ====  ==========================================================
Stage  Edge  Action
=====  ====  ==========================================================
E0     1     partition input register (the boundary register)
E1     2     SRAM read address taken on port A
E2     3     read-data register, placed at the SRAM data pins
E3     4     forward-compare-and-increment into the write register
E4     5     SRAM write on port B, count written
=====  ====  ==========================================================

The read of event n misses the writes of events n-1, n-2 and n-3. The write
of n-3 lands on the edge of the read of n. E3 therefore takes the newest of
the words of n-1, n-2 and n-3 whose address equals that of n, and the read
word only when none does. The address compares are made in E2 and
registered, so E3 starts from registered select lines. A read whose address
equals the write on the same edge is not issued, so no SRAM entry is ever
read and written in one cycle. The increment needs only the gate of the
word, which no event changes, so the bin index is computed in parallel with
the selection of the bins.

When an event increments a bin at 255, the bank pulses ``stat_sat[b]`` for
one cycle and the top counts the event in ``LOST_SAT``. An event outside the
window writes its word back unchanged.

4.4 Sweep
---------

During a sweep the tracker lane owns both ports of both banks. It reads one
pixel per cycle in local pixel order p = 0 to 1,023, which alternates the
banks, and writes each word back a fixed number of cycles later with its
bins cleared, its new gate and its new state. A read and a write of one bank
in the same cycle always address different words.

``seq_sweep`` is at the partition port one cycle after the sequencer drives
it, and the first read address is presented to port A in the next cycle,
from the partition input register. A quadrant whose clock is stopped at the gap start is not swept,
and its words keep their bins until the next sweep that it takes part in.

4.5 Tracker arithmetic
----------------------

For each pixel the tracker computes, from the bins b[i], the gate g, the mode
and the miss count m of the word read:

- early sum E, the sum of bins 0 to BINS/2 - 1,
- late sum L, the sum of bins BINS - BINS/2 to BINS - 1,
- total T, the sum of all bins (with five bins, bin 2 counts only in T),
- hit, which is true when T >= ``LOCK_THRESH``.

BINS/2 is an integer division. With a hit the pixel tracks:

- S = E + L. When S > 0, Q = floor(abs(L - E) * GAIN * 16 / S), which lies
  in 0 to 240, and the step is d = floor(Q * 2^BIN_SHIFT / 16). The new gate
  is g + d when L >= E, else g - d, modulo 4096. When S = 0 the gate stays.
- The new mode is track and the new miss count is 0.

A return that lies in any one bin stays in the window only with GAIN at most
(BINS + 1) / 2. The reset value 8 is above that, so software sets GAIN
before its first ``COMMIT``.

Without a hit:

- in track mode, the miss count becomes m' = min(m + 1, 7) and the gate
  stays. When m' >= ``LOSS_COUNT`` the pixel has lost lock: the mode becomes
  acquire and the miss count 0. Otherwise the mode stays track with m'.
- in acquire mode, the gate moves on by one window,
  g' = (g + BINS * 2^BIN_SHIFT) mod 4096, and the miss count stays 0.

The confidence is c = min(15, 1 + (T >> 5)) when the new mode is track, and 0
otherwise. The range is the centre of the new window,
r = (g' + (BINS * 2^BIN_SHIFT >> 1)) mod 4096, and the result is
{r, c}, or 0x0000 when c = 0. A running pixel therefore never reports the
null result 0xFFF0 (range 4095, confidence 0).

The division is done by ``dtp_divider`` as an 8-bit restoring division with
one quotient bit per pipeline stage. The tracker latency from the read
address to the write-back and the result is fixed. The result of pixel p
is at the ports ``res_valid``/``res_data`` ``RES_LATENCY`` + p cycles after
the cycle in which ``seq_sweep`` is at the partition port (``RES_LATENCY`` is
a constant of ``dtp_pkg``).

4.6 Quadrant control and status
-------------------------------

``dtp_quad_ctrl`` holds the sweep and init address counters, drives
``stat_busy`` while an init pass or a sweep is in progress, and counts the
sweep length from ``seq_gap`` to the last write-back into
``stat_sweep_len``, which holds its value until the next sweep's last
write-back. The count is 11 bits wide and stops at 2,047. Between sweeps it
runs on, and it stops there whenever a gap and the next window last longer
than that together, but ``stat_sweep_len`` takes it only at the last
write-back, which no sweep delays past 1,073 cycles (section 9.3).

5. Result path
==============

5.1 Result words
----------------

``dtp_collector`` builds one 64-bit word per swept pixel number p from the
results of the four quadrants. Quadrant q's result for local pixel p sits in
bits 16q+15:16q. A quadrant that is not swept in this gap contributes the
null result 0xFFF0. Word p is formed in the cycle in which the results of
pixel p arrive, and when no quadrant is swept at all the collector forms the
1,024 null words on the same schedule. Every sub-frame therefore gives
exactly 1,024 words, in pixel order, unless the FIFO is full for a long time
(section 5.2).

5.2 Words that do not fit
-------------------------

The sweep never waits for the link. When the depth FIFO is full, the
collector replaces each word that does not fit by a null word
(0xFFF0FFF0FFF0FFF0) in its place, written as soon as there is room, and
counts the replaced word in ``DROPPED_WORDS``. A sub-frame none of whose
words entered the FIFO gets no null words. Once a word has been replaced,
the rest of that sub-frame goes out as null words, to keep the order.

The collector keeps the number of words of the current stream sub-frame
that it has written (pos) and the number that the sweep has produced. At
every sweep start:

- when pos is 0 or 1,024, a new stream sub-frame begins at word 0. A
  sub-frame with no word in the FIFO is dropped whole, and all its words
  have been counted.
- otherwise the old sub-frame is still being padded. The words of this
  sweep are counted in ``DROPPED_WORDS``, none is written, and padding goes
  on.

The backlog of null words is therefore never more than 1,023, and the stream
keeps its word alignment after a link stop of any length.

5.3 Depth FIFO
--------------

``dtp_depth_fifo`` holds 512 words of 64 bits in two SRAMs. Port B is
written on core_clk and port A is read on link_clk, as in the partitions. The pointers cross as
Gray codes through two-flop synchronizers. The writer uses an entry only
after the reader's pointer has passed it through the synchronizer, and the
reader uses an entry only after the writer's pointer has passed it, so the
write and the read of one entry are always two or more cycles of the other
clock apart.

The stream output ``depth_valid``, ``depth_data`` is registered on
link_clk and follows valid/ready rules: a word is transferred on a link_clk
edge at which both ``depth_valid`` and ``depth_ready`` are high, and
``depth_data`` holds while ``depth_valid`` is high and the word has not been
taken. The read side sends one word in every link cycle in which the FIFO
holds one and ``depth_ready`` is high. The FIFO holds 512 words, so a link
stop of up to 370 link cycles (3.7 us) anywhere in a sweep loses nothing.

The stream carries every word only when the window and gap together last
at least 1,178 core cycles. Shorter sub-frames have words replaced as in
section 5.2.

The link side counts the transferred words modulo 1,024. This count is 0 at
the start of every stream sub-frame.

6. Configuration
================

6.1 Registers and commit
------------------------

The configuration is written over AHB-Lite into the register file in the
hclk domain (Carmel-DTP depth tracker interface, section 3). It takes effect
only through a commit. A write to ``COMMIT`` copies the configuration
registers into the committed copy, which is also held in the hclk domain,
and offers the committed copy to the core. The core loads it into its
pending copy, and the pending copy becomes active at the next window start,
never during a sweep. ``STATUS`` records the number of the sub-frame whose
window start took the last commit. A copy loaded during the init pass
becomes active at once, as the reload does, and ``STATUS`` then shows 0.

While an offer is outstanding, a write to a configuration register or to
``COMMIT`` waits (``hreadyout`` low) until the core has acknowledged the
load, so the committed copy never changes while the core takes it. Reads do
not wait.

6.2 Load check
--------------

The core takes the committed copy in one cycle and then waits three core
cycles. When an hclk reset has been seen in that time, through the
reset-request synchronizer of section 7.4, the load is dropped. Otherwise
the load is marked valid and acknowledged. A load replaces the pending copy
only once it is marked valid, so a dropped load leaves an earlier valid copy
pending. A pending copy that was marked valid survives a later hclk reset.

6.3 Reload after a core reset
-----------------------------

The active and pending copies are core logic and are reset with the core.
After every core reset the core asks for the committed copy, and the hclk
side offers it as for a commit. The core makes it active before the first
window, and ``STATUS`` then shows 0 as the commit sub-frame. The core
therefore runs on the last committed configuration, never on an uncommitted
register value. A commit that was written before the reset is part of the
committed copy and is not lost. After an hclk reset the committed copy holds
the reset values, and a later core reset loads those.

A transfer that waits on an offer while the core is in reset ends with an
ERROR response and has no effect. The core reloads the committed copy when
it leaves reset.

7. Clocks, modes and resets
===========================

7.1 Clocks
----------

The block has four clocks, each entering at its interface's edge.

==========  =========  ===========  =====  ==========================================
Clock       Frequency  Period (ns)  Edge   Drives
==========  =========  ===========  =====  ==========================================
core_clk    115 MHz    8.695        north  top core logic, the partitions through one
                                           clock gate each, FIFO write port
hclk        50 MHz     20           west   AHB-Lite slave and register file
link_clk    100 MHz    10           south  FIFO read port and stream output
scan_clk    25 MHz     40           west   every register, in shift mode only
==========  =========  ===========  =====  ==========================================

Inside the top, core_clk also reaches the 128 queue entries of the
distributor through one clock gate each (section 3.2).

The functional clocks are asynchronous to each other. There are two modes:
``func`` (test_mode = 0, scan_en = 0) and ``shift`` (test_mode = 1,
scan_en = 1). In shift mode a clock mux at each domain's root selects
scan_clk, every quadrant clock gate is held open by ``test_mode`` and every
queue entry gate by ``scan_en``. At
the partition the clock port is ``core_clk``, and in shift mode the clock on
it is named ``scan_clk``.

7.2 Resets
----------

The resets ``core_rst_n``, ``hresetn`` and ``link_rst_n`` are active low and
asserted asynchronously. ``core_rst_n`` and ``link_rst_n`` are released
through a two-stage synchronizer in their own domain. ``hresetn`` is released
by the fabric in step with hclk, so it is used as it arrives, and a transfer
in the first hclk cycle after its release is taken. ``CTRL.CORE_RESET`` and
``CTRL.LINK_RESET`` hold the core or the link domain in reset while they are
set, as the reset pins do. In test mode the synchronizers are bypassed and
the resets follow the pins.

The core reset reaches the four partitions from one synchronizer through two
register stages, the same for each. The quadrant clock gates are held open
while the core reset is asserted and until the init pass ends, so all four
quadrants leave reset on the same core_clk edge and take part in the init
pass whatever ``QUAD_STOP`` says.

7.3 Reset of one domain
-----------------------

Each domain can be reset alone while the others run, with the following
effect.

======  ==========================================  ==================================  =========================================
Reset   What resets                                 What carries on                     Ports meanwhile
======  ==========================================  ==================================  =========================================
core    top core logic and all four quadrants.      register file and committed copy.   tdc_window is low and no event is
        The pixel words are rewritten by the init   The link side keeps the word on     accepted. AHB reads of core-domain
        pass, with every quadrant clock on, and     its output until it is taken, then  registers end as in the Carmel-DTP depth
        the committed configuration is reloaded     pads the rest of that sub-frame     tracker interface, section 3.1, and
        before the first window. The depth FIFO     with null words (PAD_WORDS) from    transfers waiting on the core end with
        is emptied on both sides.                   its own word count.                 ERROR.
hclk    register file and committed copy to         the core keeps its active and       AHB transfers are not taken.
        their reset values.                         valid pending copies, and the
                                                    counters keep counting.
link    FIFO read side and stream output. The       sweeps, counting, registers.        depth_valid is low. The stream resumes
        write side empties the FIFO and discards                                        with word 0 of a sub-frame.
        results up to the next sweep start
        (DISCARD_WORDS). The words of a sweep that
        starts while the link domain is in reset
        are counted in DROPPED_WORDS, and none is
        sent.
======  ==========================================  ==================================  =========================================

Words that are in the FIFO or in the output register when a reset empties
it are lost with that reset and are not counted.

7.4 Crossings
-------------

Every crossing is a pair of ends, one in each domain, and a reset of either
domain resets both ends. Each end's reset is its own domain's reset together
with the other domain's reset request, brought in through a reset-request
synchronizer. That synchronizer has a first stage that the other domain's
reset sets asynchronously and two plain stages behind it, so a reset of any
length is seen even while the receiving clock is stopped, and the receiving
end acts on it only on its own clock edge. A reset request therefore never
clears a register of a running domain in the middle of a load. The held
read address and the alias bits of section 14.1 are the exception. They
have no reset, because a far end can still take a value until its reset
request arrives.

The depth FIFO is flushed on both sides by a reset of either side, and
neither side reads or writes until it has seen the other side out of reset
with its pointer at zero. A toggle handshake therefore never sees a change
that a reset made.

The crossings are listed in the following table.

==============  ==============================  =========================================
From, to        Signal                          Scheme
==============  ==============================  =========================================
hclk, core      QUAD_STOP[3:0]                  two-flop synchronizer per bit (levels)
hclk, core      offer, read request             level handshake behind a two-flop
                                                synchronizer, data held while it is up
core, hclk      acknowledge, data               as above, in the other direction
core, link      write pointer                   Gray code, two-flop synchronizer
link, core      read pointer                    Gray code, two-flop synchronizer
hclk, link      read request                    level handshake
hclk, core      held read address and           held data, qualified by the core reply's
                data_clear, to the core         take
                counters
hclk, link      link_clear, to PAD_WORDS        held data, qualified by the link reply's
                                                take
any, any        reset request                   reset-request synchronizer
==============  ==============================  =========================================

The held read address and the alias bits are held while the request is up,
and a counter reads them only on its reply's take, the first edge with the
synchronized request high and no acknowledge (section 14.1). Every path
between two functional clocks is held to 8.0 ns with no hold check, set by
clock pair in the top's functional constraints, so the paths from the held
bits to the counters take that bound with no exception of their own.

8. Stops
========

8.1 Quadrant stop
-----------------

A quadrant's clock stops when software sets its bit in ``QUAD_STOP`` and
restarts when the bit is cleared. The request can come at any time. Each bit
is synchronized into the core, and the sequencer compares it with the
applied state at every window start and every gap start. Where they differ,
the change is applied at that boundary and recorded in the quadrant's
``QSTAT`` register with the sub-frame number and the boundary. Software and
the testbench read there exactly which windows and sweeps the quadrant took
part in.

A quadrant stopped at a window start takes no part in that window, and its
events are counted in ``LOST_STOP``. A quadrant stopped at a gap start is
not swept. It holds events of the window that is ending, so its clock runs
through the drain and stops at the sweep start. Its 16 bits in every word of
that sub-frame carry the null result. A quadrant restarted at a gap start is
swept in that gap. A quadrant restarted at a window start counts that
window's events.

8.2 hclk and link_clk stops
---------------------------

hclk and link_clk can stop and restart at any phase. Every crossing is a
handshake or a Gray-coded pointer behind a two-flop synchronizer, so a
stopped clock only delays a transfer. A link stop longer than the FIFO can
cover makes the collector replace words by null words (section 5.2).

9. Sizes and margins
====================

9.1 Event loop
--------------

The bank's event loop is five edges from the partition input register to the
count written (section 4.3). The SRAM read takes one cycle, so the
forward-compare-and-increment sits in the one cycle between the read-data
register and the write register. Its select lines come from registers, and
the bin index needs only the gate, so the stage holds a 4:1 word select, a
12-bit subtraction and shift, and an 8-bit saturating increment side by side.

9.2 SRAM read path
------------------

The SRAM's access time in its slow Liberty view is 6.56 ns. Of the 8.695 ns
period, 0.26 ns of setup uncertainty, about 0.33 ns of late derate on the
access and the read-data register's setup leave about 1.2 ns for the wire
from the data pins. The read-data register therefore takes ``A_DOUT``
directly and is placed in the bank channel at the SRAM's data pins.

9.3 Sweep length
----------------

The sweep of a quadrant is counted from ``seq_gap`` at the partition. It
takes 32 cycles of drain, one cycle from ``seq_sweep`` to the first read,
1,024 reads and the fixed tracker latency to the last write-back. With the
tracker latency of ``RES_LATENCY`` cycles the sweep is 33 + 1,023 +
``RES_LATENCY`` cycles, which must stay at or below 1,100, so the tracker
latency must not exceed 44 cycles. The gap is never shorter than 1,100
cycles, so every sweep ends before the next window.

No operation lengthens a sweep, so ``SWEEP_LEN`` reads 1,073 after every
sweep and never reaches the count's limit of 2,047. The sweep never waits
for the link, because the collector replaces the words that do not fit
(section 5.2). A stop takes effect only at a window or gap start (section
8.1), and the sweep runs inside the gap, so no quadrant is stopped or
restarted in mid-sweep. A quadrant stopped at a gap start takes neither
``seq_gap`` nor ``seq_sweep``, and one restarted there takes both, so
every sweep is counted from its own ``seq_gap``. A longer gap
only adds idle cycles after the last write-back, and a core reset clears
the count with the rest of the partition.

9.4 Queue depth and drain
-------------------------

A queue of 16 entries drains in 16 cycles. An event at the port in the last
window cycle passes three input stages, waits at most 15 cycles behind the
queue's other entries, leaves through the boundary registers and is written
five cycles after the partition input register. Its count is therefore
written by gap cycle 25, inside the 32-cycle drain. At four events per
cycle spread uniformly, a queue receives half an event per cycle, and it
fills only when one bank receives more than one event per cycle for several
cycles.

An event therefore never meets a write-back of the sweep or of the init
pass in its bank. An event at the port in cycle c, with w events ahead of
it in its queue, has its count written by cycle c + 11 + w. The sweep's
first write-back comes with pixel 0's result in gap cycle 50
(``DRAIN`` + 1 + ``RES_LATENCY``), 25 cycles after the last count of a
full queue, and its last comes before the next window. The init pass ends
before the first window (section 2.3). The bank's collision term and its
forwarding registers only ever meet event writes, which leave the gate of
the word unchanged, so the bin of an event never depends on a word that
a write-back is changing. The testbench checks this margin for every
accepted event (section 13).

9.5 Clock insertion and skew
----------------------------

core_clk must reach every flop and SRAM clock pin, partitions included,
within 5.1 ns of the block port, with at most 0.8 ns of skew block-wide. The
insertion budget is 2.0 ns from the port to the partition pin, 0.3 ns for
the quadrant clock gate and 2.4 ns inside the partition, 4.7 ns in all. The
skew budget is 0.3 ns inside the partition, 0.3 ns among the top's own
registers and 0.2 ns for the match between the top's leaves and the
partition's timing view. The SRAM clock pins arrive within 0.1 ns of their
registers, and the SRAM inputs' hold times (1.03 ns for data in the SRAM's
slow Liberty view) are met by delay cells.

In shift mode scan_clk drives all three domains, and paths from hclk and
link_clk registers into core-domain synchronizers and to the ports are
timed. The hclk and link_clk trees must then reach their registers at the
core registers' mean arrival, within 0.05 ns at the clock tree estimate.
Func mode needs no such match, because there the three clocks are
asynchronous.

9.6 Static IR drop
------------------

The drops of the two levels add, so the 3% limit is shared as 2.0% inside
the partition and 1.0% at the top.

9.7 Repair margins
------------------

Each repair works to a margin above the sign-off limit, to cover what later
stages take away. The margins are given in the following table.

=====================  ============  =========  ================================
Stage                  Setup (ns)    Hold (ns)  Electrical
=====================  ============  =========  ================================
Clock tree, partition  0.1           0.15       slew 20%
Clock tree, top        0.6           0.15       slew 20%
Global route           none          0.03       slew 20%, capacitance 45%
ECO                    0.05 (func)   0.05       no margin; a driver over
                                                Liberty's capacitance limit,
                                                or of an SRAM input slower
                                                than 0.45 ns, is sized up
=====================  ============  =========  ================================

The clock tree's hold margin covers the routed wires, which slow the tree
more than the short paths into the SRAM inputs (-0.129 ns at global route
with 0.05 ns, run Q4). The top's setup margin is wider, because the FIFO's
stream controls fan out along both SRAMs on weak cells and their routed
wires took 0.25 ns more than the estimate (run T7), and up to 0.50 ns at
global route once the distributor shrank (run T12). The capacitance margin
covers the long read-data nets, which extraction read at 1.6 times the
estimate (run Q6), and sign-off's 12% at the slow corner. Slew is repaired
again behind the hold delay cells, whose edges are slow, so that none drives
an SRAM pin. Global route stops the flow below -0.1 ns of setup or -0.05 ns
of hold.

Both levels end with an ECO stage on the routed database. Extraction runs in
a session of its own, since it rewrites the wires that the router reads, and
each corner reads a copy with sign-off's capacitance (1.12 times the kit's
nominal rules at the slow corner, 0.88 times at the fast). Shift-mode hold
is repaired first, and func-mode setup and hold then on a new extraction, in
a session each, because a port delay counted from a reference pin cannot be
replaced by a second mode's constraints. Hold takes buffers only, since a
delay cell's slow edge could break an SRAM pin's slew limit. Only new and
resized cells move, and the changed nets are routed again.

The worst slack of the sign-off runs Q10 and T16, which the release run R6
rebuilt, on extracted parasitics, is given in the following table. Hold is
the worst over the corners timed.
The top is timed through the partition's timing views of Q10, and the flat
rows come from the project's own check (``make flat-timing``) on the
netlists of both levels.

=================================  ==============  ==============
Slack (ns)                         Q10             T16
=================================  ==============  ==============
Setup, func, slow corner           +0.700          +0.260
Hold, func                         +0.086          +0.075
Hold, shift                        +0.086          +0.075
Setup, func, slow, flat            -               +0.482
Hold, func, flat                   -               +0.048
=================================  ==============  ==============

9.8 Queue entry write enable
----------------------------

The enable of an entry gate is formed from the third lane register stage of
``dtp_event_in``. The ``tdc_*`` ports' 3.9 ns input delay ends at the first
stage, so it does not reach the enable path. The path runs through the
queue decode, the accept rule and the bank write and slot decode to the
gate's ``GATE`` pin. There it meets a clock that arrives earlier than at the
entry's flops by the gate's own delay and the leaf buffer behind it, since
the gate sits one level above its flops in the core_clk tree. The lane
registers hang on the tap and the gates on the gate tap, so the skew
between the two taps' registers and the derate on the two branches behind
the centre buffer also count. The budget at the slow corner is given in
the following table.

==========================================================  ==========
Item                                                        Time (ns)
==========================================================  ==========
Period                                                      8.695
Setup uncertainty                                           -0.261
Gate clock ahead of the entry flops (gate and leaf buffer)  -0.45
Lane register late against the entry flops' mean            -0.30
Derate of 5% on the two clock branches behind the centre    -0.15
Gate setup on ``GATE``, 0.5 ns data slew                    -0.25
Late derate of 5% on the data path                          -0.34
Left for clock-to-output and logic from the lane register   6.94
==========================================================  ==========

The same logic took 6.4 ns to the select of the hold muxes in run T11,
including a buffer tree to 21 mux selects per enable. An entry enable loads
one gate, so the path keeps about 0.5 ns at worst. In run T16 the worst
enable has +1.578 ns of setup slack at the slow corner and +0.305 ns of
hold slack at the fast corner (``make entry-gate-slack``). The gate is a latch that
is open while its clock is low, so the enable needs no hold margin beyond
the flops' (gate hold on ``GATE`` is below 0.1 ns at the fast corner, and
the gate clock still leads). Sign-off times these paths as the gate's setup
and hold checks in func mode at every corner. In shift mode ``scan_en``
holds every gate open and no enable path is timed.

9.9 Planned size
----------------

The planned cell counts of both levels are given in the following table,
as synthesized cells without the SRAMs and, at the top, without the
partitions.

==========  ==============  ==============  ============  =============
Level       First estimate  Planned         Synthesized   Locked limit
==========  ==============  ==============  ============  =============
dtp_quad    13,000          9,000           4,461 (Q10)   9,000
dtp_top     12,000          14,552          14,552 (T16)  24,000
==========  ==============  ==============  ============  =============

The top's plan is corrected to its synthesized count of release 1.1,
because its size follows from storage and counters that the function
fixes. The eight queues hold 2,688 flops behind 128 entry gates (section
3.2), each queue is read through a 16:1 select of 21 bits, and the 20
event counters of section 3.3 are 32 bits wide, step by up to four and
saturate. The first estimate of 12,000 did not allow for them, and no
logic is removed or added to meet an estimate. The partition's plan is its
locked size, twice its synthesized count. The locked limits stay as they
are.

10. Floorplan
=============

10.1 Partition
--------------

Each partition is drawn as the north-west copy. Its four SRAMs
(685.49 x 219.77 um in their LEF) stand in one column along the west edge.
From the north they are bank 0's high SRAM (R0, pins facing down), bank 0's
channel, bank 0's low SRAM (MX, pins facing up), a 10 um gap between the
backs, and bank 1 in the same order. Each bank channel is about 80 um tall
and holds that bank's read-data and write registers at the SRAM pins. It
opens east into the logic region, which holds the tracker lane and the
quadrant control. The ports sit on the east edge at the south end, the end
nearest the die centre, grouped by interface, and every output leaves
through a buffer of its own.

The core is sized from the synthesized netlist. Scan flops are counted at
their own size, every constant load gets its own tie cell, and the clock
tree, the SRAM hold cells, the port buffers and the repairs add 15%, the
share that they took in run Q7. The core less the SRAMs and their halos
(4 um at the pin edges, 10 um to the east) is then sized for 52%
utilization after routing. The SRAM column fixes the core height, with each
80 um channel snapped up to whole 3.78 um rows, so the width follows from
the cell area. The floorplan check of CI (``make quad-check``, with its bad
case) holds the placed partition to this section.

The outline and size of run Q10 are given in the following table, beside
what the floorplan derives.

=================================  ==========================  ==============
Item                               Derived                     Q10
=================================  ==========================  ==============
Die                                (cell area) x 1,081.08 um   901.44 x 1,081.08 um
Core                               (cell area) x 1,058.40 um   881.28 x 1,058.40 um
Bank channels                      82.63 um                    82.63 um
Logic region east of the SRAMs     core less 695.49 um         185.79 um
Synthesized cells                  -                           4,461
Cells after routing, without fill  -                           8,181
Utilization after routing          52%                         52.2%
=================================  ==========================  ==============

Utilization is the cell area without fill over the core less the SRAMs and
their halos, and the project's check (``make quad-utilization``) holds it at
52 +- 2%.

10.2 Top
--------

The four partitions sit in a mirrored 2x2 (u_quad0 R0, u_quad1 MY, u_quad2
MX, u_quad3 R180) on either side of a vertical spine. The two partition rows
fix the height with a 41.58 um channel between them, which carries the AHB
wires from the west edge to the spine. The core height is rounded up to
whole 3.78 um rows, which puts the channel 1.58 um over the 40 um limit for
a plain channel. The die is 1.2 times as wide as it is tall, and that sets
the width of the spine. The spine holds the TDC input at the north end, the
distributor, sequencer, clock control, registers and collector in the
middle, and the depth FIFO at the south end. TDC events and core_clk enter
at the north edge, the depth stream and link_clk leave at the south edge,
and AHB-Lite, hclk and the test controls enter at the west edge.

The FIFO's two SRAMs stand upright (R90 and R270) with their pins facing a
90 um channel, which holds the FIFO's pointers and synchronizers, so it is
not a plain channel. The read-data logic and the stream and spare registers
of each ``A_DOUT`` bit stand next to that pin, so that no SRAM output drives
a long wire. They are spread 3 um per logic level into the channel and 1 um
per cell along it, because the tree builder drops clock sinks that share one
spot.

Every port that the logic reads or drives has a buffer of its own
(``sg13g2_buf_2``) at its pin. hclk, link_clk and scan_clk enter through a
``sg13g2_buf_8`` ahead of their root mux, and core_clk through the first
buffer of its trunk. The partition's abstract carries no antenna figures, so
an antenna diode stands beside each partition input, beside each top gate
that a partition drives, and beside each input port.

The floorplan check of CI (``make top-check``, with its bad case) holds the
outline, the partitions, the FIFO SRAMs with their channel, and the pins to
this section. The outline and size of run T16 are given in the following
table, beside what the floorplan derives.

=================================  ==========================  ==============
Item                               Derived                     T16
=================================  ==========================  ==============
Die                                2,699.04 x 2,249.10 um      2,699.04 x 2,249.10 um
Gap between partition rows         41.58 um                    41.58 um
Spine                              core less two partitions    855.84 um
FIFO SRAM channel                  89.83 um                    89.83 um
Synthesized cells                  -                           14,552
Cells after routing, without fill  -                           22,729
Utilization of the free core       -                           35.4%
=================================  ==========================  ==============

11. Clock and power
===================

11.1 Clock tree
---------------

core_clk enters on the north edge, about 100 um west of the die's centre
line. Four ``sg13g2_buf_8`` about 280 um apart, the first 20 um from the
pin, carry it down the spine to the core clock mux beside the die centre.
Behind the mux a centre buffer drives two arm buffers and the tap of the
top's own tree. Each arm buffer stands between a pair of quadrant clock
gates, and each gate is placed 12 um from its partition's ``core_clk`` pin.
The tree builder is given only the two taps, hclk and link_clk, so the
trunk, the H and the gated branches stay as placed. Its leaf clusters stop at 7 sinks, one under
Liberty's fanout limit of 8, so that an SRAM clock pin can join a leaf. The
partition's tree has clusters of 8.

The 128 queue entry gates are placed at the centre of their own entry's 21
flops once the flops are placed. Their clock pins are taken off the tap net
and given a gate tap of their own, a ``sg13g2_buf_16`` beside the tap that
the centre buffer also drives. The tree builder is given the gate tap as
well. Each gate drives its entry's flops through three ``sg13g2_buf_8``
beside it, each for a third of the flops taken along x, where an entry's
bits lie apart. The gate's own net then stays short. The tree builder would give each gated net a root buffer
and dummy loads of its own. It does not balance a gated branch against the
free ones either, so delay cells at whichever tap arrives
first bring the entry flops' mean arrival to within 0.05 ns of the other
core_clk registers' mean, before the top is matched to the partitions. The
gated flops then count among the top's registers in every clock figure,
and the entry flops stay within the top's 0.3 ns share of the skew.

The tree builder gives macros a tree of their own, balanced apart from the
registers. At both levels the SRAM clock pins are therefore taken off before
the tree is built, and each is then hung on the leaf net of its port's clock
that has room under the fanout limit, lies within reach (300 um at the top,
600 um in the partition) and arrives nearest the mean of the registers on
that SRAM port.

The top's registers are matched to the partitions' insertion, which is the
arrival at the partition pin plus the ``max_clock_tree_path`` of the
partition's slow timing view. Delay cells at both taps, or at both arms when
the top is late, close the two to within 0.05 ns.

hclk and link_clk have small trees of their own at the register block and at
the FIFO channel, with link_clk's root mux at the south end of the channel.
For shift mode, delay cells on the scan_clk input (``A1``) of the hclk and
link_clk root muxes bring each tree's mean arrival under scan_clk to that of
the core registers (section 9.5). The functional input of each mux is left
as it is.

The clock figures of run T16 are given in the following table. The first
four rows are measured flat on the netlists and parasitics of T16 and Q10
(``make clock-insertion``), each sink's arrival taken midway between early
and late, so that the derates do not count as skew. The check reads one
SPEF for each corner, with both levels joined at the partition pins. The
last two rows are the clock tree stage's
estimates at the slow corner, on placement parasitics.

=========================================  ==========  ==========  ========
Figure                                     Slow        Fast        Limit
=========================================  ==========  ==========  ========
core_clk insertion, latest sink            3.017 ns    1.302 ns    5.1 ns
core_clk skew, block-wide                  0.373 ns    0.138 ns    0.8 ns
SRAM clock pins against their registers    0.068 ns    0.032 ns    0.1 ns
Entry flops against other top flops        +0.077 ns   +0.036 ns   0.1 ns
hclk tree's lead under scan_clk            -0.047 ns   not taken   0.05 ns
link_clk tree's lead under scan_clk        -0.006 ns   not taken   0.05 ns
=========================================  ==========  ==========  ========

11.2 Power grid
---------------

Inside a partition the grid is Metal1 rails and vertical TopMetal1 stripes,
which are also the partition's supply pins. Each SRAM has its supply pins
upright on Metal4 in two bands, VDD! in the pin band (0 to 47 um from the pin
edge) and VDDARRAY! in the array band (53 to 220 um), so horizontal Metal5
straps every 20 um cross every SRAM over both bands and join TopMetal1.
VDDARRAY! is connected to VDD. The top has Metal1 rails, TopMetal1 stripes
and horizontal TopMetal2 chip power, which joins each partition's TopMetal1
pins. Over the upright FIFO SRAMs the supply pins run horizontally, so
TopMetal1 stripes every 20 um cross both bands of each.

The power and static IR drop of runs Q10 and T16 are given in the following
table. Power is taken at the typical corner on the activity of the workload
run, with the SRAMs' power from their typical Liberty view, and the top's
figure counts each partition at the power of its own run. Each level's drop
is computed at that power with the supplies ideal at that level's pins. All
four figures are estimates.

=================================  ==============  ==============
Figure                             Partition, Q10  Top, T16
=================================  ==============  ==============
Power on the workload              20.0 mW         115.3 mW
Static IR drop                     0.08%           0.085%
Limit on the drop                  2.0%            1.0%
=================================  ==============  ==============

12. Scan
========

Scan flops replace every flop before the power grid is built, and the chains
are stitched after placement in placement order, row by row from the south,
with each domain's flops split evenly among its chains. The flops behind
one queue entry gate follow each other in a chain, so that few chain links
join two clock branches, whose skew would need hold buffers. Chains stay inside
one clock domain, so no chain needs a lockup latch, and no chain ends on a
synchronizer's first stage. Each partition has two chains, brought to
top-level ports directly. The top has six core_clk chains, one hclk chain
and one link_clk chain. The partition's floorplan check holds each of its
chains to 1,200 flops.

In shift mode every domain runs on scan_clk through its root mux, with the
trees balanced as in section 11.1. Every quadrant clock gate is open by
``test_mode`` and every queue entry gate by ``scan_en``, so the 2,688 entry
flops shift like any other core_clk flop and are stitched into the six
core_clk chains. In capture the entry gates follow their functional
enables.
``make scan-shift`` shifts 256 bits through each of the 16 chains of the
final netlists of both levels.

The chain lengths of runs Q10 and T16 are given in the following table.

====================  ================  ==============================
Chains                Domain            Flops
====================  ================  ==============================
2q and 2q+1           partition q       712 and 713
8 to 13               top core_clk      768 to 769
14                    top hclk          182
15                    top link_clk      273
====================  ================  ==============================

13. Verification
================

The testbench drives the top through its ports and compares every stream
word with the reference model bit for bit. The model works at the level of
events, sub-frames and results, keeps the eight bank queues cycle by cycle,
and learns the design's decision points from ``tdc_window``, ``STATUS`` and
``QSTAT`` only. The runs are listed in the following table.

===============  ================================================================
Run              What it shows
===============  ================================================================
workload         four events per cycle over uniform pixels, events_per_cycle and
                 sweep_cycles, activity for power
stops            20 or more stops of each quadrant at window and gap starts, 20 of
                 hclk and 20 of link_clk, a quadrant stopped across a core reset
core_reset       core reset in a window, in a sweep, with words stored, and the
                 reload of the committed configuration
hclk_reset       hclk reset after an odd number of commits, first-cycle accesses
link_reset       link reset with about 490 words stored, with the core clock
                 stopped through one
hot_bank         all lanes on one bank, queue overflow and saturated bins
commit           COMMIT followed at once by configuration writes, COMMIT in a
                 sweep
ahb_errors       every ERROR case, reads during and after a core reset
link_stall       depth_ready low for 8 us in a sweep, phase of the next windows
link_stop        link_clk stopped for several sub-frames, stream alignment
fine_bins        ``BIN_SHIFT`` 3, where bit 3 of a time stamp and every bit above
                 it move an event to another bin, with 50 or more events in a bin
                 through every entry of every queue
===============  ================================================================

The model also follows each queue's write pointer, so it knows the entry
that every accepted event passes through (section 3.2) and the number of
events ahead of it. Every run checks that each accepted event's count is
written before the first write-back of the sweep that follows, with the
bound of section 9.4, and prints the smallest margin. In the release run
R7 it was 37 cycles in the workload run and 25 in hot_bank, where the
queues fill.

A build with ``DTP_BINS`` set to 5 runs the workload against the model
outside sign-off (``make bench-bins5``).

A second bench drives one partition through its own ports
(``tb/dtp_quad_tb.sv``). It runs an init pass and two sweeps, and checks
``stat_busy``, the result timing of section 4.5 and ``stat_sweep_len``,
which the top reads only in part. It counts toward the partition's coverage
and mutant checks.

Both levels are signed off by ``make signoff`` on a clean checkout. It builds
both levels to GDS, runs the sign-off command on each, and then runs the
project's own checks on the final netlists and parasitics: flat timing, flat
clock insertion, partition utilization, four-state simulation of the RTL,
scan shift and the stops run, each with the bad case that it must reject.
The floorplan checks of both levels run in CI. ``make handoff`` brings both
levels up to date and packs the views for the chip (Carmel-DTP depth tracker
integration notes, section 1).

14. Counter read and clear
==========================

14.1 Function
-------------

The statistics counters saturate at 0xFFFFFFFF, and up to release 1.2 only
a reset of their domain clears them. A core reset also restarts the init
pass and drops the lock of every pixel, and at four events per cycle
``EVENTSq`` saturates after 2^32 / (4 x 115 MHz), about 9.3 s. Release 1.3
therefore gives each statistics counter a second address, 0x200 above its
own, at which a read returns the counter's value and restarts the counter.
The aliases belong to the five counters of each quadrant (section 3.3),
``DROPPED_WORDS`` and ``DISCARD_WORDS`` in the core domain and
``PAD_WORDS`` in the link domain, 23 counters in all. ``SWEEP_LEN`` holds a
last value rather than a count and has no alias. The addresses are listed
in the Carmel-DTP depth tracker interface, section 3.2. The change is made
at the top only, and the partition, its views and the block's ports stay
as they are.

An alias read is decoded at hclk as its plain address, with address bit 9
cleared, and passes the request and acknowledge handshake of its domain as
a read of the plain address does (section 7.4). An alias is read-only, and
a write to it ends with ERROR, as a write to the counter does. No other
address from 0x200 to 0x3FF is in the map. Release 1.2 answers each alias
address with ERROR, so software written for release 1.2 is not affected,
and each address of release 1.2 behaves as before.

The read returns the value of the plain address. The counter restarts on
the edge of its domain's clock at which the reply register takes that
value, which is the first edge at which the synchronized request is high
and the acknowledge is still low. On that edge the counter loads the step
that it holds in that cycle, {0, step held}, in place of its count plus
that step. The held step is therefore the first count after the read, and
every counted event or word appears in exactly one alias read or in a later
read. A saturated counter returns 0xFFFFFFFF and restarts from the held
step, so counts lost to the saturation stay lost. The outcome of an alias
read that meets a reset or another request is given in the interface,
section 4.

Two alias bits are held beside the read address, one for each far end.
``data_clear`` is loaded on every accepted transfer, is set by an alias
read of any counter but ``PAD_WORDS`` and is read by the core end.
``link_clear`` is loaded only on an accepted transfer to ``PAD_WORDS`` or
its alias (word address 0x1C0 after the alias decode), is set by the alias
and is read by the link end. The link end has a bit of its own because its
request synchronizer holds a request through a link_clk stop and takes it
when the clock restarts. With a single bit, a later alias read of a core
counter could set the bit under that late take and restart ``PAD_WORDS``.

The held address and both alias bits have no reset. In release 1.2
hresetn cleared the address asynchronously. A far end can still take a
value after hresetn falls, the core end for up to two core cycles until its
reset request arrives (section 7.4), and a restart decoded from bits that
an asynchronous reset changes at that edge could load part of a counter. A
master holds HTRANS at IDLE while hresetn is low, so the held bits change
only on an accepted transfer. The old reset value of the address was never
visible, because HRDATA is defined only in a read's data phase. The
chip's reset must hold hresetn low for at least one hclk cycle (20 ns).
That is longer than the core end's window of two core cycles (17.4 ns), so
no transfer after the release changes the held bits while the core end can
still take.

A late take at the link end restarts ``PAD_WORDS`` only when the last
transfer to ``PAD_WORDS`` was an alias read. With link_clk running, the
late take comes within two link cycles of the fall of hresetn, and that
transfer is the read that the hclk reset cut, whose value is lost. When
link_clk is stopped at an hclk reset that cuts a ``PAD_WORDS`` read, two
hazards remain. A transfer to ``PAD_WORDS`` accepted at hclk in the same
instant as the late take at the restarting link_clk can change
``link_clear`` under the take and leave ``PAD_WORDS`` partly restarted. A
``PAD_WORDS`` alias read accepted while link_clk is still stopped is taken
twice, by the late take and again once the link end has left its reset,
and the counts between the two takes are lost. Software avoids both by
reading ``PAD_WORDS`` only while link_clk runs, and not within two link
cycles after a stopped link_clk restarts.

14.2 Implementation
-------------------

Release 1.3 is built as a functional ECO on the routed top database of
release 1.2. The counters hold the top's worst setup path, which lay in
the ``LOST_SAT`` count of quadrant 3, from ``count[1]`` to ``count[7]``,
at global route in run T14 (dtp_top with queue entry gates, T12 to T15,
section 3). The ECO therefore keeps every counter cell and adds one gate
per count bit at the flop's D pin. A bit within the step's width takes the
held step through an ``sg13g2_mux2``, and every other bit is forced to 0
by an ``sg13g2_nor2b``, a NOR with one inverted input. The step is 3 bits
wide in the 20 quadrant counters and 1 bit wide in the three word
counters. The step of ``LOST_SAT`` is at most 2, since ``stat_sat`` has two
bits, so synthesis gave its step bit 2 no register, and that count bit
restarts from 0 through an ``sg13g2_nor2b``.

A counter's restart is the take of its domain's reply together with that
end's alias bit and, at the core end, the held address. At the core end
the take and ``data_clear`` form one net, which drives the quadrant select
and the decodes of the two word counters. Five inverters give the held
address bits 2 to 6 in both senses. The quadrant select drives four
quadrant decodes, each quadrant decode the restarts of its five counters
and each of the five counter decodes the restarts of its four quadrants.
At the link end the take and ``link_clear`` give the restart of
``PAD_WORDS`` directly.

At hclk nine gates decode the aliases ahead of the existing decode and
clear address bit 9 for it. Four more decode ``PAD_WORDS`` and its alias,
one keeps the alias of ``PAD_WORDS`` out of ``data_clear``, and three load
the alias bits with the address register's own enable, ``link_clear`` only
on a transfer to ``PAD_WORDS``. The alias bits are scan flops on the hclk
chain, just ahead of the address register, so that chain grows from 182
to 184 flops. Each is clocked from the nearest hclk leaf with fewer than 8
sinks. The seven address flops of release 1.2 stay in
place, and each one's reset pin is moved from hresetn to a tie cell of its
own (``sg13g2_tiehi``). The two alias flops take a tie cell each, so the
ECO adds 9 tie cells.

No synchronizer is added. The held address and the alias bits gain new
endpoints at the counters of the core and link domains, which are listed
in section 7.4.

Every net that the ECO creates drives at most 8 loads. The take and
``data_clear`` net drives 3, the quadrant select 4, each quadrant decode 5
and each counter decode 4. Each of the 23 restarts drives four
``sg13g2_buf_2``, and each buffer drives the gates of eight count bits,
taken as strips across the counter. The decode also loads nets of release
1.2, and the repair stage does not split nets. Where the new loads take
such a net past Liberty's fanout limit of 8, the ECO puts an
``sg13g2_buf_2`` beside its driver, which takes the new loads and, if
needed, the farthest old ones, so that the net keeps 7 loads and the
buffer. In the netlist of release 1.2 this applies to four nets: held
address bits 2 and 3 (8 and 7 loads, 12 and 10 with the decode), the
address register's enable (8 and 10) and the buffered ``haddr[4]`` (6 and
9).

The ECO is a scripted stage that ``make`` runs on the routed top database,
and the flow scripts of release 1.2 are not changed. The new cells are
placed with every start cell fixed, and the changed nets are routed
incrementally, with antenna repair and fill. The release's repair stage
then runs on extracted parasitics (section 9.7). It repairs shift-mode
hold, and in func mode repairs setup, gives each driver over Liberty's
capacitance limit the next drive strength and repairs hold, to the ECO
margins of section 9.7. GDS and extraction are then run again.

The cells that the ECO adds before repair are planned as given in the
following table. Of the 23 counters, 16 take three muxes, the four
``LOST_SAT`` counters two and the word counters one. The core decode is 2
cells for the take, 5 inverters, the quadrant select with its four
decodes, the five counter decodes, the two word-counter decodes and 20
quadrant-counter restarts. No start cell is moved or removed, and 7 start
flops have their reset pin reconnected.

===================================  =====================  ==========================  ========
Group                                Cell                   Derivation                  Planned
===================================  =====================  ==========================  ========
D pin, count bits of the step        ``sg13g2_mux2``        16 x 3 + 4 x 2 + 3 x 1      59
D pin, other count bits              ``sg13g2_nor2b``       16 x 29 + 4 x 30 + 3 x 31   677
Restart buffers                      ``sg13g2_buf_2``       23 x 4                      92
Restart decode, core end             gates                  2 + 5 + 5 + 5 + 2 + 20      39
Restart decode, link end             gates                  -                           2
Alias and PAD_WORDS decode, hclk     gates                  9 + 4 + 1 + 3               17
Alias bits                           ``sg13g2_sdfrbpq_1``   -                           2
Reset ties                           ``sg13g2_tiehi``       7 + 2                       9
Fanout buffers                       ``sg13g2_buf_2``       -                           4
Total                                -                      -                           901
===================================  =====================  ==========================  ========

The patched RTL is resynthesized for the equivalence check with the
release's script and settings, and its size is planned as the 14,552 cells
of release 1.2 (section 9.9) plus the cells above. After routing the same
901 cells are added to the 22,729 of run T16, before repair. The
``sg13g2_nor2b`` added at ``count[7]`` lies on the ``LOST_SAT`` path, so
its delay comes out of that path's setup slack, which in run T16 was no
less than the top's worst, +0.260 ns at the slow corner. Setup repair
works to the ECO margin of 0.05 ns, and the ECO's sign-off run gives the
result. The die, the partitions and the floorplan of section 10.2 stay as
they are. The sign-off targets of the ECO are given in the following
table.

=================================  ==========  =====================  =======  ===========
Figure                             T16         Planned                Limit    Release 1.3
=================================  ==========  =====================  =======  ===========
Synthesized cells                  14,552      about 15,450           24,000   15,256
Cells after routing, without fill  22,729      23,630 before repair   -        23,649
Start cells moved or removed       -           0                      0        0
Flops on the hclk chain            182         184                    -        184
Setup, func, slow corner           +0.260 ns   +0.05 ns or more       0 ns     +0.249 ns
Hold, func                         +0.075 ns   +0.05 ns or more       0 ns     +0.075 ns
=================================  ==========  =====================  =======  ===========

The release 1.3 column comes from run T17 and its sign-off run, which the
release run R10 rebuilt. The cells after routing are the 901 of the edit,
one hold buffer of the repair stage and 18 antenna diodes; sign-off's
``[frozen]`` check counts 902 added, with no antenna diode, and none moved,
removed or resized. Setup and hold are sign-off's worst, hold over all
corners.

14.3 Verification
-----------------

The RTL, testbench and model of release 1.2 stay as they are. ``make``
copies them, applies the change to the copy as a patch and builds the ECO
from it. Each run of the release 1.2 testbench (section 13) must still
pass on the patched RTL and on the ECO netlist, and ahb_errors probes the
unmapped addresses that remain. The patched testbench adds one run,
counter_clear, which checks the following against the model:

- alias reads of every counter in mid-traffic, each value and the sum of
  the values over the run equal to the model's totals,
- alias reads against commits and configuration writes,
- alias reads around a reset of each domain, and an hclk reset during an
  alias read,
- plain and alias reads of ``PAD_WORDS`` around an hclk reset.

The runs are zero-delay simulations. They cannot show the race that the
reset-less held bits remove, nor the ``PAD_WORDS`` hazards of section
14.1, which software avoids.

The ECO netlist is checked for equivalence with the resynthesized patched
RTL, register by register. The held address and the alias bits have no
reset in either. The ECO database is then signed off against the top's
limits, as the top of release 1.2 is, and against the routed database of
release 1.2, from which no start cell may move or be removed and on whose
clock tree only the two alias flops are new. The project's own checks run
on the ECO's netlists and parasitics as well, among them scan shift with
184 flops on the hclk chain and the flat clock insertion, which measures
the new flops against the rest of the hclk tree.

15. Release 1.4 repairs
=======================

15.1 Function
-------------

Release 1.4 changes three rules of the top, each stated in its own
section: a core-domain or link-domain read that its domain's reset request
meets waits and is sent again (interface, section 3.1), a load replaces the
pending copy only once it is marked valid (section 6.2), and a sub-frame
none of whose words entered the FIFO gets no null words (sections 5.2 and
7.3). In ``dtp_regs`` a reset request that rises while a read is out takes
the transfer back to its settle state with the count restarted, and the
offered copy is captured into six load registers, 53 bits in all, which
move into the pending copy when the load is done. Only a window start's
take clears the pending copy's valid bit. In ``dtp_collector`` a pad word
is written only while the sub-frame's word position is not 0.

15.2 Implementation
-------------------

Release 1.4 is built as a functional ECO on the routed top database of
release 1.3. The patched RTL is synthesized with the release's script, and
``flow/eco_cones.py`` compares it with the netlist of the start database at
every register, macro input and output port that the RTL change can reach
(``eco/release_1_4_endpoints.json``): the transfer state and settle count,
the pending copy and its valid bit, the collector's position, owed count
and flags, the FIFO's write pointers and the write enables of both FIFO
SRAMs. Where an endpoint's cone differs, the cone of the new netlist is
built on the database, and each of its nets whose structure, down to the
registers and ports, equals a net of the start netlist is taken from the
database instead. Registers, ports and macro pins are matched by name.

``flow/dtp_top_1_4.tcl`` makes the edit. The new registers are scan flops,
each placed by the register that reads it and inserted on that register's
chain just ahead of it. Each is clocked from its partner's leaf where the
leaf has fewer than 8 sinks, and otherwise from a new leaf buffer, of the
partner leaf's master, on the same branch. A constant pin takes a tie cell
of its own, and every net that the edit takes past Liberty's fanout limit
of 8 keeps its start loads and takes the new ones through a tree of
``sg13g2_buf_2``. Start cells that lose every load with the old cones are
removed. The new cells are then placed with every start cell fixed and
repaired at the placement margins of the first build (slew margin 20%,
setup margin 0.6 ns). A start cell that the repair resizes gets its own
master back, so that only new cells and buffers carry the repair. The
changed nets are routed incrementally, with antenna repair and fill, and
the release's repair stage and final stage follow, as for release 1.3.

The cells of the edit are given in the following table.

=======================================  ==========================  =====
Group                                    Cell                        Cells
=======================================  ==========================  =====
Load registers and position bit 10       ``sg13g2_sdfrbpq_1``        54
Gates of the rebuilt cones               gates                       412
Clock leaf buffers                       leaf buffer master          13
Fanout buffers                           ``sg13g2_buf_2``            78
Tie cells                                ``sg13g2_tiehi``, ``tielo`` 53
Repair buffers                           buffers                     16
Total added                              -                           626
Removed, dead logic of the old cones     gates and buffers           300
=======================================  ==========================  =====

The die, the partitions, the outline, the pins and the floorplan of section
10.2 stay as they are, so the channel between the partition rows stays
41.58 um wide. The sign-off targets of the ECO are given in the following
table.

=================================  ===========  =======  ===========
Figure                             Release 1.3  Limit    Release 1.4
=================================  ===========  =======  ===========
Synthesized cells                  15,256       24,000   15,344
Cells added                        902          638      627
Start cells moved                  0            1        1
Start cells removed                0            300      300
Setup, func, slow corner           +0.249 ns    0 ns     +0.227 ns
Hold, func                         +0.075 ns    0 ns     +0.073 ns
=================================  ===========  =======  ===========

The release 1.4 column comes from run T18 and its sign-off run. The moved
start cell is the buffer ``place8053``, which the release's repair stage
sizes up for setup and moves by one site. Setup and hold are sign-off's
worst, hold over all corners.

15.3 Verification
-----------------

The RTL, testbench and model of release 1.2 stay as they are, and ``make``
applies the counter clear patches and then the patches of release 1.4 to a
copy. The patched testbench extends three runs. core_reset reads every
core-domain register kind and ``PAD_WORDS`` in the first hclk cycle after
core and link resets of 1 to 8 ns and of two core cycles, at the restart of
a stopped hclk after longer resets, and while a short reset meets the
read. commit offers a second copy 4 to 6 core cycles before a window start
with a valid copy pending, cuts such a load with an hclk reset, and steps
an hclk reset over the end of a load in 48 rounds, from 0 to 7.85 core
cycles after the offer reaches the core, where either the new copy or the
earlier one must become active and never the reset values.
link_reset lets a whole sweep pass in a link reset, released 1 to 8 us
before the next sweep start from ``CTRL.LINK_RESET`` or the pin, and
makes a core reset with ``link_clk`` stopped. Each of the three runs fails
on the release 1.3 RTL (``make repairs-bad``), and every run of the
release 1.3 testbench passes on the repaired RTL and on the ECO netlist.

The ECO netlist is checked for equivalence with the resynthesized patched
RTL, register by register, and signed off against the top's limits and
against the routed database of release 1.3, from which no start cell may
move and only the listed dead cells may be removed. The project's own
checks run on the ECO's netlists and parasitics as well.
