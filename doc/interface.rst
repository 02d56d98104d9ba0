.. ------------------------------------------------------------------
.. interface.rst   Ports, registers and ordering rules
.. ------------------------------------------------------------------

==================================
Carmel-DTP depth tracker interface
==================================

1. Top-level ports
==================

Every port name starts with its interface's prefix. The top-level ports are
listed in the following table. Port delays count from the mean clock arrival
at the registers that the port meets.

====================  ===  =====  ========  =========================================
Port                  Dir  Width  Clock     Function
====================  ===  =====  ========  =========================================
core_clk              in   1      -         core clock, 115 MHz, north edge
core_rst_n            in   1      async     core reset, active low
hclk                  in   1      -         AHB clock, 50 MHz, west edge
hresetn               in   1      hclk      AHB reset, active low, released with hclk
link_clk              in   1      -         stream clock, 100 MHz, south edge
link_rst_n            in   1      async     link reset, active low
tdc_valid             in   4      core_clk  lane k holds an event
tdc_pixel             in   48     core_clk  lane k pixel in bits 12k+11:12k
tdc_time              in   48     core_clk  lane k timestamp in bits 12k+11:12k
tdc_window            out  1      core_clk  accumulate window, registered
depth_valid           out  1      link_clk  stream word valid, registered
depth_ready           in   1      link_clk  stream word taken
depth_data            out  64     link_clk  quadrant q result in bits 16q+15:16q
hsel                  in   1      hclk      AHB-Lite slave select
haddr                 in   12     hclk      byte address
htrans                in   2      hclk      transfer type
hwrite                in   1      hclk      write
hsize                 in   3      hclk      transfer size, 3'b010 only
hwdata                in   32     hclk      write data
hready                in   1      hclk      previous transfer done
hreadyout             out  1      hclk      slave ready
hresp                 out  1      hclk      ERROR response
hrdata                out  32     hclk      read data
scan_clk              in   1      -         scan shift clock, 25 MHz, west edge
test_mode             in   1      static    selects scan_clk and bypasses reset synchronizers
scan_en               in   1      scan_clk  scan shift enable
scan_in               in   16     scan_clk  chain inputs, north edge
scan_out              out  16     scan_clk  chain outputs, south edge
====================  ===  =====  ========  =========================================

The chains are assigned as follows: chains 2q and 2q+1 run through
partition q, chains 8 to 13 through the top's core domain, chain 14 through
the hclk domain and chain 15 through the link domain. In shift mode scan_clk
reaches the registers of all three domains at one mean arrival, against
which every data port is then timed.

Every port that the logic reads or drives meets a buffer of its own
(``sg13g2_buf_2``) at its pin. hclk, link_clk and scan_clk enter through a
``sg13g2_buf_8`` ahead of their root multiplexer, and core_clk through the
first ``sg13g2_buf_8`` of its trunk. The unread inputs ``htrans[0]`` and
``hwdata[31:16]`` meet only an antenna diode.

2. Partition ports
==================

Every event, sequencer, configuration, result and status port is registered
on both sides of the boundary, and every output leaves the partition through
a buffer of its own. The partition's ports are listed in the following
table.

==================  ===  =====  =================================================
Port                Dir  Width  Function
==================  ===  =====  =================================================
core_clk            in   1      gated core clock (scan_clk in shift mode)
core_rst_n          in   1      core reset, asserted asynchronously
test_mode           in   1      static test mode
scan_en             in   1      scan shift enable
scan_in             in   2      chain inputs
scan_out            out  2      chain outputs
evt0_valid          in   1      bank 0 event valid
evt0_addr           in   9      bank 0 word address {row[4:0], col[4:1]}
evt0_time           in   12     bank 0 timestamp
evt1_valid          in   1      bank 1 event valid
evt1_addr           in   9      bank 1 word address
evt1_time           in   12     bank 1 timestamp
seq_init            in   1      init pass start, one cycle
seq_gap             in   1      gap start, one cycle
seq_sweep           in   1      sweep start, one cycle
cfg_bin_shift       in   3      active BIN_SHIFT
cfg_gain            in   4      active GAIN
cfg_lock_thresh     in   11     active LOCK_THRESH
cfg_loss_count      in   3      active LOSS_COUNT
res_valid           out  1      result valid, one per swept pixel
res_data            out  16     result {range[11:0], confidence[3:0]}
stat_busy           out  1      init pass or sweep in progress
stat_sweep_len      out  11     last sweep length, from seq_gap to last write-back
stat_sat            out  2      saturated increment in bank b, one cycle
==================  ===  =====  =================================================

The sweep never waits for the link, so the result port has no ready signal.

3. Register map
===============

3.1 Access rules
----------------

The slave takes word accesses only. A transfer with ``hsize`` other than
3'b010, with ``haddr[1:0]`` not zero, to an address not in the map, or in a
direction that the map does not give, ends with a two-cycle ERROR response
and has no effect. Bits not listed read as zero and are ignored on write.

Registers in the hclk domain answer without wait states, except where a
configuration write waits on a commit offer (section 4). Registers in the
core and link domains are read through a request and acknowledge handshake,
with wait states until the value returns. Such a read ends with ERROR when
its domain is in reset at the request or enters reset before the value
returns.

3.2 Registers
-------------

The registers are listed in the following table.

=======  =============  ======  ====  ===========  =========================================
Address  Name           Domain  Dir   Reset        Fields
=======  =============  ======  ====  ===========  =========================================
0x000    ID             hclk    R     0x44545031   constant
0x004    CTRL           hclk    RW    0x00000000   [0] CORE_RESET, [1] LINK_RESET
0x008    COMMIT         hclk    W     -            any write commits the configuration
0x00C    QUAD_STOP      hclk    RW    0x00000000   [3:0] stop request of quadrant q
0x010    SF_ACCUM       hclk    RW    0x000007D0   [15:0] window length in core cycles
0x014    SF_GAP         hclk    RW    0x000004B0   [15:0] gap length in core cycles
0x018    TRACK          hclk    RW    0x00000484   [2:0] BIN_SHIFT, [7:4] GAIN,
                                                   [10:8] LOSS_COUNT
0x01C    LOCK_THRESH    hclk    RW    0x00000008   [10:0] hit threshold on the total count
0x040    STATUS         core    R     0x00000000   [15:0] sub-frame that took the last
                                                   commit, [16] pending copy valid,
                                                   [17] init pass or reload in progress
0x044    SUBFRAME       core    R     0x00000000   [15:0] current sub-frame number
0x050    QSTAT0         core    R     0x00000000   [0] STOPPED, [1] BOUNDARY (0 window
0x054    QSTAT1                                    start, 1 gap start) and [31:16]
0x058    QSTAT2                                    sub-frame of the last change
0x05C    QSTAT3
0x100    EVENTS0        core    R     0x00000000   events accepted, quadrant 0
0x104    LOST_GAP0      core    R     0x00000000   events lost in the gap
0x108    LOST_STOP0     core    R     0x00000000   events lost to a stopped quadrant
0x10C    LOST_FULL0     core    R     0x00000000   events lost to a full queue
0x110    LOST_SAT0      core    R     0x00000000   events that found their bin at 255
0x114    SWEEP_LEN0     core    R     0x00000000   [10:0] last sweep length
0x120    ...            core    R                  quadrant 1, then 0x140 and 0x160
0x180    DROPPED_WORDS  core    R     0x00000000   result words replaced by null words
0x184    DISCARD_WORDS  core    R     0x00000000   result words discarded after a link reset
0x1C0    PAD_WORDS      link    R     0x00000000   null words padded after a core reset
=======  =============  ======  ====  ===========  =========================================

Quadrant q's counters lie at 0x100 + 0x20q. All counters are 32 bits wide,
saturate and are cleared by their domain's reset only. The reset values of
the configuration give a window of 2,000 cycles, a gap of 1,200 cycles,
BIN_SHIFT 4, GAIN 8, LOSS_COUNT 4 and LOCK_THRESH 8.

4. Requests that meet
=====================

Where two requests can meet on one address or resource, the outcome is as
given in the following table.

=================================================  ===============================================
Case                                               Outcome
=================================================  ===============================================
two events for one pixel in consecutive cycles,    both are counted, as if applied one after the
or up to four apart                                other in arrival order (forwarding)
two events for one pixel in one cycle (two         both are counted, in lane order
lanes)
four events for one queue in one cycle             accepted in lane order up to the free entries
                                                   counted at the start of the cycle
event in the last window cycle                     judged by its port cycle, so it is counted
COMMIT followed at once by a configuration write   the write waits until the core has loaded the
                                                   committed copy, then completes
COMMIT while an offer is outstanding               waits as above, then commits the new values
COMMIT in mid-sweep                                the copy becomes active at the next window start
QUAD_STOP change against a window or gap start     applied at the first boundary at which the
                                                   synchronized request differs from the applied
                                                   state, and recorded in QSTATq; which boundary
                                                   is free within the synchronizer delay
counter read while it counts                       returns its value in one core cycle between
                                                   the request and the reply
access during a core reset                         core-domain reads and waiting transfers end
                                                   with ERROR, hclk-domain registers answer
access in the first hclk cycle after hresetn       taken
rises
access in the first cycle after a core reset ends  core-domain reads return reset values or later
                                                   ones, hclk registers answer as usual
access during a link reset                         PAD_WORDS reads end with ERROR, all others
                                                   answer as usual
=================================================  ===============================================
