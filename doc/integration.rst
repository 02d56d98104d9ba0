.. ------------------------------------------------------------------
.. integration.rst   Hand-off views and chip integration rules
.. ------------------------------------------------------------------

==========================================
Carmel-DTP depth tracker integration notes
==========================================

1. The block and its views
==========================

The depth tracker goes to the chip as one hard block, ``dtp_top``. It
contains the four quadrant partitions ``dtp_quad``, the 18 SRAMs and the
top-level logic, and it is placed from its LEF abstract and streamed from its
GDS. Its function and floorplan are given in the Carmel-DTP depth
tracker specification, and its ports and registers in the Carmel-DTP depth
tracker interface.

``make handoff`` brings both levels up to date and packs the set into
``build/handoff/`` (``$(BUILD)/handoff`` for another build folder). It writes
the top's LEF and the SDC of each level and mode from the routed databases,
and it fails when a file is missing or empty or when the pin names of the
LEFs, the netlists and the partition's Liberty views differ. ``MANIFEST``
holds the commit of the checkout, whether the tree was clean, and the size
and SHA-256 of every file. ``make handoff-set`` packs what the build folder
holds without rebuilding, so its manifest names the right commit only when
that build was made from it.

Release 1.1 is a drop-in replacement for release 1.0. Its function, ports,
outline, pin positions, clocks, port budgets, drivers and loads are those
of 1.0, and ``make handoff`` compares the top's LEF and both mode SDC
files with release 1.0's (``make handoff-interface``). Inside the top,
each of the distributor's 128 queue entries is clocked through a clock
gate of its own, so the top has fewer cells and less power, as given in
the following sections. Release 1.2 changes only the testbench and the
reference model. Its set is built from the same databases as release
1.1's, and its files differ only in the date line of each SPEF file and
the time stamps of the GDS files.

Release 1.3 adds a read-and-clear alias of each statistics counter, at the
counter's own address plus 0x200 (Carmel-DTP depth tracker interface,
section 3.2). It is built as a functional ECO on the routed top database of
release 1.2 (Carmel-DTP depth tracker specification, section 14): the
partition, its views, the top's outline, ports, pin positions, placement
and clock tree are those of release 1.2, and ``make handoff`` packs the top
files from the ECO database and compares its LEF and SDC files with
release 1.0's, as before. Every address of release 1.2 behaves as before.
The one new requirement on the chip is that hresetn is held low for at
least one hclk cycle (20 ns), given in section 4.

The files of the set are given in the following table.

=======================================  =========  ==============================================
File                                     Level      Use
=======================================  =========  ==============================================
dtp_top.gds                              top        chip stream, with the four partitions merged
                                                    and the kit's cell and SRAM layouts in place
dtp_top.lef                              top        chip placement and routing
dtp_top.v                                top        final netlist with scan, fill cells left
                                                    out, partitions as ``dtp_quad`` instances
dtp_top_slow/typ/fast.spef               top        parasitics of the top-level nets
dtp_top_func.sdc, dtp_top_shift.sdc      top        constraints of each mode
dtp_quad.lef                             partition  partition abstract, for tools that read the
                                                    top with its layout
dtp_quad_slow/typ/fast.lib               partition  partition timing model, for timing the top
                                                    netlist by hierarchy
dtp_quad.v                               partition  final netlist with scan, for flat timing and
                                                    simulation
dtp_quad_slow/typ/fast.spef              partition  parasitics of one partition, for each of the
                                                    four instances
dtp_quad_func.sdc, dtp_quad_shift.sdc    partition  constraints of the partition alone
=======================================  =========  ==============================================

No timing model of the whole block is handed off. The chip times the block
from ``dtp_top.v`` and its SPEF, with the partition's Liberty views in place
of its instances, or flat with the partition's netlist and SPEF, joined to
the top's at the partition pins as ``make flat-parasitics`` does. The kit
has one set of extraction rules, so the three SPEF files of a level carry
the same nominal parasitics and only the cell views change with the corner.
The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The fast corner uses the SRAM's -55 C view, which is the
only fast SRAM view in the kit.

The SDC files of the set are written from a session with the clock tree
built. They hold propagated clocks and port delays against a fixed reference
pin (section 3.1), and they read without any other file. The repository's
constraint files measure the tree as they are read, with procedures of the
sign-off installation, and are not meant for the chip's tools.

2. Clocks
=========

The block has four clock ports, with the frequencies and edges of the
Carmel-DTP depth tracker specification, section 7.1. core_clk, hclk and
link_clk each pass a root multiplexer (``sg13g2_mux2_1``) that selects
scan_clk in test mode, and core_clk reaches each partition through its
quadrant clock gate (``sg13g2_slgcp_1``). Inside the top, core_clk also
reaches each of the 128 queue entries of the distributor through a gate of
its own, balanced to the top's other registers.

The insertion delay of each clock is given in the following table, from its
block port to every register and SRAM clock pin of both levels. Each sink's
arrival is taken midway between early and late, so that the derates cancel.
The figures come from ``make clock-summary``, which times the netlists of
both levels flat with the joined parasitics.

==========  ======  =====================  =====================
Clock       Mode    Slow, min to max (ns)  Fast, min to max (ns)
==========  ======  =====================  =====================
core_clk    func    2.644 to 3.017         1.164 to 1.302
hclk        func    1.089 to 1.134         0.480 to 0.511
link_clk    func    1.046 to 1.234         0.462 to 0.577
scan_clk    shift   2.565 to 3.062         1.177 to 1.368
==========  ======  =====================  =====================

The figures are those of run T16 on partition Q10, which the release run R6
rebuilt. The summary is taken at the slow and fast corners only. The
core_clk figures count 10,344 register and SRAM clock pins, 34 of them
SRAM pins.

The TDC array and the output serializer are balanced to the block's core_clk
insertion. Each must see its clock edge at the core_clk mean insertion of the
following table, and the block's sinks lie within the spread around it.
The limits on both are those of the Carmel-DTP depth tracker specification,
section 9.5. The depth stream is timed against link_clk's mean arrival
(section 3.1), so the serializer's registers must also see link_clk at the
link_clk insertion of the table above.

=====================================  ============  ============
Figure                                 Slow (ns)     Fast (ns)
=====================================  ============  ============
core_clk mean insertion                2.831         1.239
core_clk spread, latest less earliest  0.373         0.138
link_clk mean insertion                1.184         0.531
=====================================  ============  ============

The figures are those of run T16. The core_clk spread is wider than release
1.0's (0.252 ns at the slow corner), because the queue entry flops arrive
up to 0.13 ns apart and 0.077 ns after the top's other flops on average.

3. Ports and timing
===================

3.1 Reference arrival
---------------------

Every port delay counts from the arrival of its clock at a reference
register, not from the block port. The reference is the clock pin of the
register whose arrival is nearest the clock's mean arrival at every corner,
among the registers of that level (partitions and SRAMs are not counted). The
SDC of the set names that pin with ``-reference_pin``, so the chip's timing
tool measures the clock to it through the block's clock tree. Seen from the
chip, each port budget begins at the block's mean insertion of section 2.

3.2 Budgets
-----------

The budgets of func mode, at the slow corner, are given in the following
table. The minimum delay is 0.0 ns for each port, so an input must hold until
the reference arrival and an output changes no earlier than it.

============================================================  ===  ========  ========  =========
Ports                                                         Dir  Clock     Max (ns)  Of period
============================================================  ===  ========  ========  =========
tdc_valid, tdc_pixel, tdc_time                                in   core_clk  3.9       45%
tdc_window                                                    out  core_clk  3.9       45%
depth_ready                                                   in   link_clk  4.0       40%
depth_valid, depth_data                                       out  link_clk  4.0       40%
hresetn, hsel, haddr, htrans, hwrite, hsize, hwdata, hready   in   hclk      9.0       45%
hreadyout, hresp, hrdata                                      out  hclk      9.0       45%
scan_in                                                       in   core_clk  2.174     25%
scan_out                                                      out  core_clk  2.174     25%
============================================================  ===  ========  ========  =========

core_rst_n and link_rst_n are asynchronous. Only their wire to the first
register is bounded, at 8.0 ns, and they have no hold check. test_mode and
scan_en are held at 0, and scan_in and scan_out carry no data in func mode.

In shift mode every data port, the reset pins included, has 10.0 ns in both
directions (25% of the 40 ns period) against scan_clk's reference arrival.
test_mode and scan_en are then held at 1, and the functional clock ports
carry no delay, because the root multiplexers have switched them away.

3.3 Drive, load and margins
---------------------------

Both modes were signed off with the driver, load and margins of the
following table.

==================================  ==================================================
Item                                Value
==================================  ==================================================
Driver on every input               ``sg13g2_buf_4``, pin X, clock ports included
Load on every output                10 fF
Derates                             0.95 early, 1.05 late
Setup uncertainty                   0.261 ns core_clk, 0.600 ns hclk, 0.300 ns
                                    link_clk, 1.200 ns scan_clk (3% of each period)
Hold uncertainty                    0.050 ns on each clock
==================================  ==================================================

Every functional port has a ``sg13g2_buf_2`` of its own at its pin, and
hclk, link_clk and scan_clk have a ``sg13g2_buf_8`` ahead of their root mux.
The chip must still drive each input at least as strongly as this driver
placed at the pin. Each output must see no more than 10 fF, and a longer
wire needs a chip buffer at the pin.

4. Resets
=========

Each of the three domains can be reset alone, at any time and in any order,
while the other two run (Carmel-DTP depth tracker specification, sections
7.3 and 7.4). No order is required at power-up either. The first window after
a core reset waits for the committed configuration from the hclk domain, so
the timeline starts only once hresetn is released and hclk runs.

The reset inputs of each domain are given in the following table.

======  ===========================  ============  =================================  ======================
Domain  Sources                      Assertion     Release                            Timing at the port
======  ===========================  ============  =================================  ======================
core    core_rst_n, CTRL.CORE_RESET  asynchronous  two core_clk stages in the block   8.0 ns wire, no hold
hclk    hresetn                      asynchronous  in step with hclk by the fabric,   AHB input, 9.0 ns
                                                   used as it arrives
link    link_rst_n, CTRL.LINK_RESET  asynchronous  two link_clk stages in the block   8.0 ns wire, no hold
======  ===========================  ============  =================================  ======================

A core or link reset takes effect at once and ends on the second edge of its
own clock after the pin rises, so that clock must run for the release. A reset
of any length is seen by the other domains' crossing ends, even while their
clocks are stopped, and they act on it on edges of their own clock. In test
mode the synchronizers are bypassed and the CTRL bits are masked, so each
domain follows its pin.

From release 1.3, hresetn must stay low for at least one hclk cycle
(20 ns). The read address and the two alias bits of a counter read have no
reset, and a core or link end may still take a counter value for up to two
of its own cycles after hresetn falls. A pulse of one hclk cycle outlasts
the core end's two cycles (17.4 ns), so that no transfer after the release
changes those bits under a late take (Carmel-DTP depth tracker
specification, section 14.1). Software should read ``PAD_WORDS`` and its
alias only while link_clk runs, and not within two link cycles after a
stopped link_clk restarts.

What each port does while the logic behind it is in reset is given in the
following table. No port takes a transfer in that time.

======  ===========================  =========================================================
Reset   Ports                        Behaviour
======  ===========================  =========================================================
core    tdc_window                   low, and low through the init pass until the first
                                     window, 550 core cycles after the release at the earliest
core    tdc_valid, tdc_pixel,        ignored, and no event is counted
        tdc_time
core    AHB                          reads of core-domain registers end as in the Carmel-DTP
                                     depth tracker interface, section 3.1. Transfers that wait
                                     on the core end with ERROR, and hclk-domain registers
                                     answer.
core    depth_valid, depth_data      the word on the output stays until it is taken, then the
                                     link side pads its sub-frame with null words
hclk    hreadyout, hresp             high and low (OKAY), and no transfer is taken
link    depth_valid                  low
link    depth_data                   not reset, keeps its last value
link    depth_ready                  ignored
link    AHB                          reads of PAD_WORDS and of its alias end as in the
                                     Carmel-DTP depth tracker interface, section 3.1
======  ===========================  =========================================================

5. Clock stops
==============

The clocks that can stop are given in the following table, with what
software and the chip must do around a stop.

============  ==================  ===============  ================================================
Clock         Stopped by          Phase            Around a stop
============  ==================  ===============  ================================================
quadrant q    software, bit q of  next window or   Software writes the bit and reads QSTATq for the
              QUAD_STOP           gap start        boundary and sub-frame at which it applied.
hclk          the chip            any              A transfer in progress completes after the
                                                   restart. A commit offered before the stop is
                                                   loaded and taken at the next window start
                                                   during it, and only its acknowledge waits for
                                                   the restart.
link_clk      the chip            any              depth_valid and depth_data hold. A stop longer
                                                   than the depth FIFO covers replaces words by
                                                   null words, counted in DROPPED_WORDS.
scan_clk      the test            any              Used in shift mode only.
              controller
============  ==================  ===============  ================================================

core_clk is the timing master and is shared with the TDC array. The
specification gives it no stop, and it must run while the block is in use.

The chip must stop and restart hclk and link_clk without a pulse shorter than
half the clock's period, because each reaches the block's registers through
its root multiplexer alone, with no clock gate in the block. A stop may leave
the clock high or low. Every quadrant clock runs through a core reset and the
init pass whatever QUAD_STOP holds, and a stop that is still requested
applies again at the first window start. What a stopped quadrant counts and
sends, and how far the depth FIFO covers a link stop, are given in the
Carmel-DTP depth tracker specification, sections 5.3 and 8.

6. Power
========

6.1 Supplies and grid
---------------------

The block has one supply pair, VDD and VSS, at 1.2 V (1.08 V to 1.32 V over
the corners), and no power switch. The SRAMs' VDDARRAY! is joined to VDD
inside the block. The grid of both levels is given in the following table.
Spacing is the gap between the VDD and VSS stripes of a pair.

=========  =========  ==========  ===========  ==========  ============  ===================================
Level      Layer      Direction   Width (um)   Pitch (um)  Spacing (um)  Use
=========  =========  ==========  ===========  ==========  ============  ===================================
top        TopMetal2  horizontal  6.0          60.0        24.0          chip power, the block's supply pins
top        TopMetal1  vertical    4.0          75.6        33.8          spine grid
top        TopMetal1  vertical    4.0          20.0        6.0           over both supply bands of each
                                                                         upright FIFO SRAM
top        Metal1     horizontal  0.44         row         row           cell rails
partition  TopMetal1  vertical    4.0          75.6        33.8          partition supply pins, joined to
                                                                         TopMetal2 by vias
partition  Metal5     horizontal  2.0          20.0        8.0           straps over both supply bands of
                                                                         each SRAM
partition  Metal1     horizontal  0.44         row         row           cell rails
=========  =========  ==========  ===========  ==========  ============  ===================================

6.2 Chip grid
-------------

The chip's power enters the block on TopMetal2 only. The top LEF gives VDD
and VSS as the block's TopMetal2 stripes and leaves TopMetal2 otherwise
open, while Metal1 to TopMetal1 are obstructed over the whole block. The
chip's horizontal TopMetal2 grid must coincide with those stripes where it
crosses the block, at the positions of the LEF, and carry them on to the
chip's supply beyond the block's edges. No chip signal may use TopMetal2
over the block.

6.3 Current and IR drop
-----------------------

The rail currents on the workload activity and the static IR drop of each
level are given in the following table. Each level's drop is computed with its
supplies ideal at that level's pins, the partition's TopMetal1 pins and the
top's TopMetal2 pins.

=========================================  ============  ======
Figure                                     Value         Limit
=========================================  ============  ======
VDD current, average on the workload       96 mA         none
VSS current, average on the workload       96 mA         none
Static IR drop in the partition            0.08%         2.0%
Static IR drop in the top                  0.085%        1.0%
=========================================  ============  ======

The currents are estimates: sign-off's power check gave 115.3 mW for the
whole block on the workload activity (run T16, with each partition counted
at the 20.0 mW of its own run Q10), taken here at the nominal 1.2 V.
Release 1.0 gave 127.4 mW (106 mA), and the 12.1 mW saved are the top's own
logic and clock power, 33.4 mW against 45.5 mW, of which the clock takes
10.7 mW against 17.5 mW. The activity comes from a run without cell
delays, so glitch power is left out. The drops are those of runs Q10 and
T16.

The 3% limit of the specification is shared as 2.0% in the partition and
1.0% in the top (Carmel-DTP depth tracker specification, section 9.6),
counted from the block's TopMetal2 pins. Nothing of it is left to the chip.
The chip's drop from its supply to those pins adds to the block's and
must be budgeted by the chip.

7. Test
=======

7.1 Modes and controls
----------------------

The test controls in each mode are given in the following table.

===============================  ==============  ===============================================
Pins                             func            shift
===============================  ==============  ===============================================
test_mode                        0               1
scan_en                          0               1
scan_clk                         ignored         25 MHz, to every register and SRAM clock pin
core_clk, hclk, link_clk         running         ignored
core_rst_n, link_rst_n, hresetn  as in use       held high
===============================  ==============  ===============================================

test_mode selects scan_clk at the three root multiplexers, holds every
quadrant clock gate open, bypasses the reset synchronizers and masks the CTRL
reset bits. scan_en holds every queue entry gate of the top open, so in
capture those gates follow their functional enables. Each domain's reset then follows its pin, so the resets must be
held high for the chains to shift. The root multiplexers are plain cells, so
test_mode should change only while the clocks are stopped, to avoid a short
pulse. Only shift is constrained. Capture (test_mode high, scan_en low) was
not timed, and no test patterns are handed off.

7.2 Scan chains
---------------

The 16 chains are given in the following table. Each stays inside one clock
domain, so none needs a lockup latch, and none ends on a synchronizer's first
stage. The flops behind one queue entry gate follow each other in a chain. scan_in enters at the north edge, scan_out leaves at the south edge,
and scan_clk, test_mode and scan_en enter at the west edge.


========  ===========================================  ====================  ============
Chains    Ports                                        Domain                Flops
========  ===========================================  ====================  ============
0, 1      scan_in[1:0], scan_out[1:0]                  u_quad0, core_clk     712 and 713
2, 3      scan_in[3:2], scan_out[3:2]                  u_quad1, core_clk     712 and 713
4, 5      scan_in[5:4], scan_out[5:4]                  u_quad2, core_clk     712 and 713
6, 7      scan_in[7:6], scan_out[7:6]                  u_quad3, core_clk     712 and 713
8 to 13   scan_in[13:8], scan_out[13:8]                top, core_clk         768 to 769
14        scan_in[14], scan_out[14]                    top, hclk             182
15        scan_in[15], scan_out[15]                    top, link_clk         273
========  ===========================================  ====================  ============

The lengths are those of runs Q10 and T16 (10,765 flops in all).

A shift of the longest chain takes its length in scan_clk cycles of 40 ns.
``make scan-shift`` shifts 256 bits through each chain of the netlists of
both levels and compares them at scan_out.

7.3 SRAM BIST pins
------------------

The SRAM wrapper ties the macro's test and unused pins as given in the
following table, the same in all 18 SRAMs.

=======================================  ========  ==========================
Pins                                     Tied to   Reason
=======================================  ========  ==========================
A_BIST_EN, B_BIST_EN                     0         functional inputs selected
every other BIST pin of both ports       0         BIST unused
A_DLY, B_DLY                             1         as the macro requires
A_WEN, A_DIN, A_BM                       0         port A only reads
B_REN                                    0         port B only writes
B_BM                                     all ones  whole-word writes
=======================================  ========  ==========================

Each tie is a tie cell inside the block, so no chip memory BIST can reach
the SRAMs, and the scan chains do not test their arrays. In shift mode the
SRAMs are clocked by scan_clk with enables that come from flops that shift,
so their contents are lost in a scan test. A core reset afterwards rewrites
every pixel word, and a core or link reset flushes the depth FIFO.

8. Stop and restart run
=======================

The stop and restart run is the testbench run stops on the final netlists of
both levels. It runs from a checkout of the repository at the manifest's
commit, with the kit in ``$PDK_ROOT``, Yosys and Verilator, on the netlists
of the set::

    make stops-netlist BUILD=<own folder> TOP_NETLIST=<set>/dtp_top.v QUAD_NETLIST=<set>/dtp_quad.v

It ends with a line that starts with PASS or FAIL. ``make stops-netlist-bad``
with the same settings runs it on a copy of the top netlist in which
partition 2 is never told to sweep, and must end with FAIL.

What the run does is given in the following table.

===============  ================================================================
Item             In the run
===============  ================================================================
Quadrant stops   20 or more stops and 20 or more restarts of each quadrant clock,
                 at least five of each at window starts and five at gap starts
hclk stops       20, each 30 to 800 ns long, 3 to 11 us apart, at random phase
link_clk stops   20, each 30 to 1,500 ns long, 8 to 18 us apart, at random phase
Reset            one core reset of 30 core cycles, with quadrant 1 stopped
                 across it and hclk and link_clk running
Clocks, seed     core_clk 8.695 ns, hclk 20 ns, link_clk 10 ns, seed 2
===============  ================================================================

After the stop run, the same build runs the testbench runs core_reset,
hclk_reset and link_reset on the netlists. Each resets one domain alone in
mid-traffic while the other two run, with an access in the first cycle after
the reset ends. The verdict line gives the core cycles of each run, and only
the stop run is held under 50,000 cycles.

The testbench compares every stream word with the reference model bit for bit
and in order, so a lost or repeated result fails the run. It also checks each
QSTAT change against the stop requests, the counter and SUBFRAME reads against
the model, the window and gap lengths, the first window after the core reset,
SWEEP_LEN, and the DROPPED_WORDS, PAD_WORDS and DISCARD_WORDS that the stream
implies. It fails when a quadrant clock, hclk or link_clk has fewer than 20
stops, and when the run takes 50,000 core cycles or more. On the netlists of
the release runs R6 and R7 (Q10 and T16) it passed as follows, with the
same cycle counts as in release 1.0::

    PASS stops on netlists: 41174 core cycles, core_reset 20125, hclk_reset 51743, link_reset 14533, every stream word as the model gives it

Verilator cannot run the kit's cell models, so the cells are made from the
typical Liberty by Yosys, which gives each cell its logic function. The clock
gate ``sg13g2_slgcp_1``, which Liberty leaves without a function, comes from
``scripts/clock_gate_model.sv``, a latch that takes the enable while CLK is
low. The SRAMs use the kit's behavioral model. The run therefore leaves out
the following:

- every cell and wire delay, so setup, hold, the clock tree and the clock
  gate's timing are left to static timing,
- unknown values, since Verilator has two states,
- metastability, since each synchronizer resolves in its first stage,
- cells without a function in Liberty, such as the antenna diodes, which are
  simulated as empty.

9. Left to the chip and open items
==================================

What the block leaves to the chip is given in the following table.

=================  ==================================================================
Item               Left to the chip
=================  ==================================================================
Power              the TopMetal2 grid on the block's supply pins, and the drop to
                   them (section 6)
Decoupling         all of it, because the block has no decap cells (the kit's decap
                   cells break rule M1.b)
Metal fill         all of it (below)
Clock alignment    TDC array and serializer at the insertion of section 2
Port drive, load   as in section 3.3
hresetn            released in step with hclk by the fabric, and held
                   low for at least one hclk cycle (20 ns)
Memory test        all SRAM testing, since the BIST pins are tied inside
Scan               capture timing and test patterns
=================  ==================================================================

The GDS holds standard-cell fill but no metal density fill.

The kit's density rules (``make density``) were run once on the GDS of runs
Q10 and T10, and the minimum metal densities are not met at either level,
for example Metal5 at 13.80% in the partition against 35%. The block is
handed off without metal fill, and metal fill, with its timing check, is
left to the chip. The figures of each rule are in the run records
(Kit's stricter antenna deck and density rules, section 2).

The pending list of the sign-off configuration is empty at the release. The
items below are open for the chip.

- The partition's timing views are written with an ideal clock edge. On the
  paths out of a partition they agree with flat timing within 0.03 ns
  (setup) and 0.014 ns (hold). On the paths into it, flat timing reads up
  to 0.14 ns less setup slack on ``scan_in`` and up to 0.45 ns less
  recovery slack on ``core_rst_n``, whose wires the views do not see, and
  up to 0.13 ns less hold slack on the inputs (``make boundary-paths`` on
  run T16; 0.22 and 0.09 ns in release 1.0). The recovery paths keep
  +3.3 ns flat. The chip should time the block flat, from the netlists and
  SPEF of both levels, or keep that margin on the views.
- The three SPEF files of each level carry the same nominal extraction.
  Sign-off scales the capacitance by 1.12 and 0.88 at the slow and fast
  corners, and so does the ECO stage.
