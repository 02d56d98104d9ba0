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
with wait states until the value returns. A core-domain or link-domain
read waits up to six hclk cycles whenever its domain's reset request is up.
It ends with ERROR when the request stays up that long, and otherwise
returns reset values or later ones.

Each statistics counter also answers at an alias, 0x200 above its own
address. An alias is read-only, and a write to it ends with ERROR, as a
write to the counter does. A read at an alias returns the counter's value
and restarts the counter on the edge of its domain's clock at which that
value is taken for the reply (Carmel-DTP depth tracker specification,
section 14.1). A read at the plain address restarts nothing. Software that
reads the plain address and subtracts its last reading therefore gets
wrong counts once any agent reads an alias. A dump of the map from 0x000
to 0x3FC reads every alias and restarts all 23 counters.

From release 1.3 the held read address has no reset, and hresetn must be
held low for at least one hclk cycle (20 ns). No transfer after the
release can then change the held address while the core end can still
take a value for a read that the reset cut (Carmel-DTP depth tracker
specification, section 14.1). Reads of PAD_WORDS after an hclk reset
with link_clk stopped follow the rule given in section 4.

3.2 Registers
-------------

The registers are listed in the following table.

=======  ===================  ======  ====  ===========  =========================================
Address  Name                 Domain  Dir   Reset        Fields
=======  ===================  ======  ====  ===========  =========================================
0x000    ID                   hclk    R     0x44545031   constant
0x004    CTRL                 hclk    RW    0x00000000   [0] CORE_RESET, [1] LINK_RESET
0x008    COMMIT               hclk    W     -            any write commits the configuration
0x00C    QUAD_STOP            hclk    RW    0x00000000   [3:0] stop request of quadrant q
0x010    SF_ACCUM             hclk    RW    0x000007D0   [15:0] window length in core cycles
0x014    SF_GAP               hclk    RW    0x000004B0   [15:0] gap length in core cycles
0x018    TRACK                hclk    RW    0x00000484   [2:0] BIN_SHIFT, [7:4] GAIN,
                                                         [10:8] LOSS_COUNT
0x01C    LOCK_THRESH          hclk    RW    0x00000008   [10:0] hit threshold on the total count
0x040    STATUS               core    R     0x00000000   [15:0] sub-frame that took the last
                                                         commit, [16] pending copy valid,
                                                         [17] init pass or reload in progress
0x044    SUBFRAME             core    R     0x00000000   [15:0] current sub-frame number
0x050    QSTAT0               core    R     0x00000000   [0] STOPPED, [1] BOUNDARY (0 window
0x054    QSTAT1                                          start, 1 gap start) and [31:16]
0x058    QSTAT2                                          sub-frame whose window or gap start
0x05C    QSTAT3                                          applied the last change
0x100    EVENTS0              core    R     0x00000000   events accepted, quadrant 0
0x104    LOST_GAP0            core    R     0x00000000   events lost in the gap
0x108    LOST_STOP0           core    R     0x00000000   events lost to a stopped quadrant
0x10C    LOST_FULL0           core    R     0x00000000   events lost to a full queue
0x110    LOST_SAT0            core    R     0x00000000   events that found their bin at 255
0x114    SWEEP_LEN0           core    R     0x00000000   [10:0] last sweep length
0x120    ...                  core    R                  quadrant 1, then 0x140 and 0x160
0x180    DROPPED_WORDS        core    R     0x00000000   result words replaced by null words or
                                                         dropped with their sub-frame
0x184    DISCARD_WORDS        core    R     0x00000000   result words discarded after a link reset
0x1C0    PAD_WORDS            link    R     0x00000000   null words padded after a core reset,
                                                         each counted as it is placed on the
                                                         output
0x300    EVENTS0_CLEAR        core    R     0x00000000   EVENTS0, restarted by the read
0x304    LOST_GAP0_CLEAR      core    R     0x00000000   LOST_GAP0, restarted by the read
0x308    LOST_STOP0_CLEAR     core    R     0x00000000   LOST_STOP0, restarted by the read
0x30C    LOST_FULL0_CLEAR     core    R     0x00000000   LOST_FULL0, restarted by the read
0x310    LOST_SAT0_CLEAR      core    R     0x00000000   LOST_SAT0, restarted by the read
0x320    ...                  core    R                  quadrant 1, then 0x340 and 0x360
0x380    DROPPED_WORDS_CLEAR  core    R     0x00000000   DROPPED_WORDS, restarted by the read
0x384    DISCARD_WORDS_CLEAR  core    R     0x00000000   DISCARD_WORDS, restarted by the read
0x3C0    PAD_WORDS_CLEAR      link    R     0x00000000   PAD_WORDS, restarted by the read
=======  ===================  ======  ====  ===========  =========================================

Quadrant q's counters lie at 0x100 + 0x20q and their aliases at
0x300 + 0x20q. All counters are 32 bits wide and saturate. A counter is
cleared by its domain's reset and restarted by a read at its alias.
``SWEEP_LEN`` holds a last value and has no alias, so 0x314 + 0x20q is not
in the map. The reset values of the configuration give a window of 2,000
cycles, a gap of 1,200 cycles, BIN_SHIFT 4, GAIN 8, LOSS_COUNT 4 and
LOCK_THRESH 8.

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
counter read while it counts                       returns its value in one cycle of its own
                                                   domain's clock between the request and the
                                                   reply
access during a core reset                         core-domain reads wait, then end as in section
                                                   3.1, and waiting transfers end with ERROR.
                                                   hclk-domain registers answer, and so do
                                                   PAD_WORDS and its alias, since the link domain
                                                   counts on
access in the first hclk cycle after hresetn       taken
rises
access in the first hclk cycle after a core reset  taken. A core-domain read waits as in section
ends                                               3.1, and hclk registers answer as usual
access during a link reset                         PAD_WORDS reads wait, then end as in section
                                                   3.1, and all others answer as usual
read whose value its domain took before that       returns the value taken or ends as in section
domain's reset                                     3.1, which is free, since the reply registers
                                                   have no reset. The reset clears the counter, so
                                                   no count is reported twice
alias read against a count step in the same cycle  the value read leaves the step out and the
                                                   restarted counter holds it, so it appears in
                                                   the next read and none is lost
alias read of a saturated counter                  returns 0xFFFFFFFF and restarts from the held
                                                   step, so counts lost to the saturation stay
                                                   lost
alias read in the first hclk cycle after its       taken as at the plain address. It waits as in
domain's reset ends                                section 3.1, returns 0 or the counts since the
                                                   release and restarts the counter
alias read during its domain's reset               waits, then ends as in section 3.1. A read that
                                                   ends with ERROR clears nothing that the reset
                                                   does not clear
hclk reset during an alias read                    the reply is discarded, and whether the counter
                                                   restarts is free. It restarts when its far end
                                                   takes the request, up to two cycles of the far
                                                   end's clock after hresetn falls, or for
                                                   PAD_WORDS when a stopped link_clk restarts. The
                                                   value of a restarted counter is lost
PAD_WORDS read after an hclk reset that cut a      a PAD_WORDS transfer accepted at hclk in the
PAD_WORDS read while link_clk was stopped          same instant as the late take at the restarting
                                                   link_clk can leave PAD_WORDS partly restarted,
                                                   and an alias read accepted before link_clk
                                                   restarts is taken twice and loses the counts
                                                   between the takes. Software reads PAD_WORDS
                                                   only while link_clk runs, and not within two
                                                   link cycles after a stopped link_clk restarts
PAD_WORDS alias read around a link reset           waits during the reset, then ends as in section
                                                   3.1, and the reset clears the counter anyway.
                                                   The first read after it is taken as at the
                                                   plain address
alias and plain reads of one counter in turn       a plain read returns the counts since the last
                                                   alias read and restarts nothing, and the next
                                                   alias read returns those and any later ones
alias read while a write waits on the offer        taken when the write completes, as any transfer
                                                   behind it, and then answered without waiting on
                                                   the offer, since reads and the offer are
                                                   independent
two alias reads back to back                       the second returns only the counts since the
                                                   first was taken
=================================================  ===============================================
