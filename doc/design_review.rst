.. ------------------------------------------------------------------
.. design_review.rst   Plan review findings and their coverage
.. ------------------------------------------------------------------

====================
Design review record
====================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported faults that they could show with
a failing case. A second reading of the plan against the requirements added
findings S1 to S4. Each row gives the failing case, its severity, the fix
that the specification now carries and the test or run that covers it. A run
named here is a run of the top-level testbench (tb/) unless another check is
named.

The result column of sections 2 to 5 is that of the release 1.0 run, one
``make signoff`` on a clean checkout of commit 72378a0 from an empty build
folder, which built the partition Q10 and the top T11. Section 6 gives the
results of release 1.1 (top T16). The bench runs of both levels ran there
inside sign-off, with the project's own checks after it, and the floorplan
checks ran in CI on the same commit. R11 rests on the grid, LVS and IR checks of
both levels, R12 on the flat clock insertion check (SRAM clock pins within
0.068 ns of their registers), R13 on the top's hold at both corners on
the tdc_* inputs, and S1 on the crossing check of both levels. R14's
estimate was corrected, not met: the top synthesizes to 17,364 cells in
runs T6 and T11 against 12,000, and to 14,552 with the queue entry gates of
release 1.1 (run T16), mostly for the queue storage and the event counters
(Cell counts at the first synthesis, sections 3 and 4). The specification's
planned size of the top is now that count (section 9.9), with that reason,
and the locked limit of 24,000 cells stays. R15 rests on
the top floorplan check of CI (``make top-check`` with
``scripts/check_top_floorplan.tcl``, and its bad case
``make top-check-bad``), which holds the two FIFO SRAMs upright at the south
end of the spine with their pins facing a 90 um channel, and on the top's
clock tree stage, which places the FIFO's read-data logic and registers in
that channel.

Section 7 gives the review of the counter read and clear of release 1.3,
whose results are pending until its runs are made.

2. Ordinary operation
=====================

The findings on ordinary operation are listed in the following table.

====  ==============================================  ========  ===========================================  =====================  ========
Item  Failing case                                    Severity  Fix                                          Test or run            Result
====  ==============================================  ========  ===========================================  =====================  ========
R1    The window was tied to nothing outside the      serious   The block is the timing master and shows     link_stall             pass
      block. An 8 us link stall let a sweep overrun             the window on tdc_window. The timeline
      the gap, and every later window opened late.              never waits. Events are judged by their
                                                                port cycle (specification 2.1).
R2    COMMIT followed by a configuration write 20 ns  serious   Writes after COMMIT wait for the core's      commit                 pass
      later could be taken half old and half new.               load. The pending copy becomes active at
      A COMMIT in mid-sweep changed the gain                    the next window start (specification 6.1).
      between pixels.
R3    The accept rule of a nearly full queue was not  serious   The accept rule is fixed (specification      hot_bank, stops        pass
      fixed, and a stop reached the core at an                  3.2) and the model keeps the queues cycle
      unknown cycle, so model and design could                  by cycle. Stops apply only at window and
      count different events.                                   gap starts and are recorded in QSTAT.
R4    With five bins the middle bin had no half.      minor     The middle bin counts in neither half        workload with BINS=5   pass
                                                                (specification 4.5).                         (make bench-bins5)
R5    Counting bin increments would report far        minor     events_per_cycle counts events accepted      workload               pass
      below 4.0 with nothing lost.                              into the queues, from EVENTS.
====  ==============================================  ========  ===========================================  =====================  ========

3. Limits, errors and mode changes
==================================

The findings on limits, errors and mode changes are listed in the following
table.

====  ==============================================  ========  ===========================================  =====================  ========
Item  Failing case                                    Severity  Fix                                          Test or run            Result
====  ==============================================  ========  ===========================================  =====================  ========
R6    A link reset with 500 words stored cleared the  serious   A reset of either side flushes both sides,   link_reset             pass
      read pointer while the synchronized write                 and neither side runs until it has seen
      pointer still read 600, so stale words were               the other out of reset with its pointer at
      sent again.                                               zero (specification 7.4).
R7    An hclk reset after an odd number of commits    serious   A reset of either domain resets both ends    hclk_reset,            pass
      made the core see a toggle. A core reset                  of every crossing. A read waiting on a       ahb_errors
      during a read returned stale data with OKAY.              domain in reset ends with ERROR.
R8    A quadrant stopped across a core reset missed   serious   Every quadrant clock stays on from reset     stops                  pass
      most of the init pass.                                    until the init pass ends (specification
                                                                7.2).
R9    A core reset in mid-sweep left a short          serious   The link side pads the sub-frame with        core_reset             pass
      sub-frame with no marker, and every later                 counted null words from its own word count
      sub-frame was out of step.                                (specification 7.3).
R10   The hresetn synchronizer lost the first AHB     serious   hresetn is used as it arrives and timed at   hclk_reset             pass
      transfer after reset.                                     the port with the AHB budget.
====  ==============================================  ========  ===========================================  =====================  ========

4. Budgets
==========

The findings on budgets are listed in the following table.

====  ==============================================  ========  ===========================================  =====================  =========
Item  Failing case                                    Severity  Fix                                          Test or run            Result
====  ==============================================  ========  ===========================================  =====================  =========
R11   VDDARRAY! of every partition SRAM had no        serious   Metal5 straps cross every partition SRAM     flow supply check,     pass
      strap, because only the pin band was strapped.            over both bands, and the FIFO SRAMs get      signoff grid, lvs, ir
                                                                TopMetal1 stripes over both bands.
R12   A 0.5 ns SRAM clock lead used most of the       serious   SRAM clock pins within 0.1 ns of their       flat insertion and     pass
      skew limit.                                               registers, SRAM input hold met by delay      skew script
                                                                cells, skew shared 0.3/0.3/0.2 ns.
R13   TDC input hold depended on an unstated clock    minor     Port delays count from the mean clock        signoff timing on      pass
      reference and failed by 1.1 ns.                           arrival at the port registers.               tdc_* at both corners
R14   A plain four-write queue took the top to about  minor     Each queue is four single-write banks of     dtp_top cell count at  estimate
      13,150 cells against 12,000.                              four entries. The planned size is corrected  first synthesis        corrected
                                                                to 14,552 (specification 9.9).
R15   The 90 um FIFO channel could be a plain         minor     The FIFO's pointers, synchronizers and       floorplan check in CI  pass
      channel, over the 40 um limit.                            registers are placed in it.
====  ==============================================  ========  ===========================================  =====================  =========

5. Second reading
=================

The findings of the second reading are listed in the following table.

====  ==============================================  ========  ===========================================  =====================  ========
Item  Failing case                                    Severity  Fix                                          Test or run            Result
====  ==============================================  ========  ===========================================  =====================  ========
S1    A reset of one domain, asserted                 serious   The other domain's reset enters each         link_reset,            pass
      asynchronously in the other, cleared a                    crossing end through a reset-request         hclk_reset,
      crossing end inside the setup window of data              synchronizer and acts on its clock edge. A   signoff crossings
      registers that it does not reset, so a mixed              pending copy is used only when no hclk
      word could leave. An hclk reset during the                reset was seen during its load
      core's load of the configuration gave a                   (specification 6.2, 7.4).
      mixed pending copy.
S2    Events that met a saturated bin were lost       serious   The bank reports a saturated increment on    hot_bank               pass
      without a count, while EVENTS counted them.               stat_sat and the top counts it in
                                                                LOST_SAT (specification 4.2).
S3    A link stop of many sub-frames built an         serious   Only the sub-frame already begun is padded.  link_stop              pass
      unbounded backlog of null words and lost the              Later sweeps are skipped and counted while
      stream's word alignment.                                  the padding lasts (specification 5.2).
S4    The configuration after a core reset alone was  serious   The committed copy is kept in the hclk       core_reset             pass
      not defined, and an uncommitted register value            domain and reloaded after every core reset
      could become active.                                      before the first window (specification
                                                                6.3).
====  ==============================================  ========  ===========================================  =====================  ========

6. Queue entry clock gates
==========================

The change that puts each of the 128 queue entries behind a clock gate of
its own (specification, sections 3.2, 9.8, 11.1 and 12) was reviewed before
the RTL by a reviewer who had only the requirements, the specification and
the change. The cases worked were a write to every entry position at each
write pointer, four events to one queue in one cycle, a full queue, a
quadrant stop and each reset in mid-traffic, scan shift and capture, and
the enable path at the slow corner. The findings are listed in the following
table.

====  ==============================================  ========  ===========================================  =====================  ========
Item  Failing case                                    Severity  Fix                                          Test or run            Result
====  ==============================================  ========  ===========================================  =====================  ========
G1    The slot was stated as the write pointer        serious   The write pointer wraps from 15 to 0, the    queue-writes unit      pass
      divided by 4 plus a carry. At write pointer               event of rank k goes to entry (write         simulation, all 64
      13 with four events accepted, the fourth got              pointer + k) mod 16, and the slot is taken   pairs of write
      slot 4, which no entry has, so it was counted             mod 4 (specification 3.2).                   pointer and rank
      and never written.
G2    The enable budget table of section 9.8 did not  minor     The table is widened, and the specification  docutils build of the  pass
      parse, so the budget was lost from the built              is read with docutils without a warning.     specification
      document.
G3    The enable budget left out the skew between     minor     The table carries both clock-side rows and   sign-off func setup    pass
      the lane register and the gate clock and the              leaves about 0.5 ns at worst                 at every corner, the
      derate on the two clock branches, about 0.45              (specification 9.8).                         gates' GATE pins
      ns of the stated 1 ns margin.
G4    The match of the entry flops to the other       minor     The top's clock tree stage reports the       clock-insertion,       pass
      core_clk registers had no figure or check.                match, and the flat clock check gives the    entry flops as a
      A branch 0.2 ns early takes 0.2 ns more from              entry flops' mean against the others         group
      the enable path, and every clock row still                (specification 11.1).
      passes.
G5    Sections 7.1 and 9.8 disagreed with the         minor     Section 7.1 lists the entry gates and their  scan-shift on the      pass
      change on the entry gates' test enable and                test enable, and section 9.8 the lane        netlists of both
      on the number of input stages.                            register stage.                              levels
====  ==============================================  ========  ===========================================  =====================  ========

G1 rests on ``make queue-writes``, a simulation of the distributor alone
in CI, in which all 64 pairs of write pointer and rank are reached in each
of the eight queues and a copy whose slot does not wrap fails. G2 rests on
reading the specification with docutils, which reports no warning. G3
rests on sign-off's func setup and hold at every corner of run T16, and on
``make entry-gate-slack``, which gives the gates' enables +1.578 ns of
setup slack at the slow corner and +0.305 ns of hold slack at the fast
corner. G4 rests on the flat clock check, which puts the entry flops
+0.077 ns (slow) and +0.036 ns (fast) from the top's other flops, within
0.1 ns. G5 rests on ``make scan-shift``, which shifts every chain of both
levels' netlists with the entry flops on them.

The reviewer also noted that the rule that hangs an SRAM clock pin on a
leaf did not exclude the gated leaves. None lies within reach of the FIFO
SRAMs, and the top's clock tree stage now stops with an error if an SRAM
clock pin lands on one.

7. Counter read and clear
=========================

The counter read and clear of release 1.3 (specification, section 14,
and interface, sections 3 and 4) was reviewed before the patch, from the
requirements, the specification and the plan alone, and each finding was
to be shown by a failing case. The cases worked were alias reads against
count steps, saturation, commits and each other, a reset of each domain
around an alias read, an hclk reset with link_clk stopped and with a short
hresetn pulse, the first access after a reset, register dumps and software
that subtracts readings, and the ECO's crossings, fanout, cell counts,
setup budget, scan clocks and equivalence. Row C0 was found while the
specification was written, by a reading of the patch against section 7.4.
The findings are listed in the following table.

====  ==============================================  ========  ===========================================  =====================  ========
Item  Failing case                                    Severity  Fix                                          Test or run            Result
====  ==============================================  ========  ===========================================  =====================  ========
C0    hresetn cleared data_addr and data_clear        serious   The held address and the alias bits have no  signoff equiv,         passed
      asynchronously while the core end could still             reset, and hresetn must be held low for at   counter_clear. The
      take a value for two core cycles, so a restart            least one hclk cycle, 20 ns against the      race is not
      decoded from bits changing on that edge could             core end's 17.4 ns (specification 14.1,      simulated, since a
      load part of a counter.                                   interface 3.1).                              zero-delay simulation
                                                                                                             cannot show it.
C1    With link_clk stopped at an hclk reset, the     serious   PAD_WORDS has an alias bit of its own,       counter_clear (alias   passed
      link end kept the request and took it when the            link_clear, loaded only on PAD_WORDS         reads around an hclk
      clock restarted. With a single alias bit, a               transfers, and hresetn has the minimum of    reset, PAD_WORDS
      later alias read of a core counter, or a                  C0. With link_clk stopped two hazards        reads), sums against
      transfer after a short hresetn pulse, set the             remain, a PAD_WORDS transfer in the same     the model. The race
      bit under that take, and PAD_WORDS restarted              instant as the late take and a PAD_WORDS     is not simulated,
      with no read of it, or in part.                           alias read accepted before the restart, and  since a zero-delay
                                                                the specification states them with the       simulation cannot
                                                                software rule that avoids them               show it.
                                                                (specification 14.1, interface 4).
C2    An alias read in the first cycle after its      minor     Release 1.2 already waits up to six hclk     ahb_errors,            passed
      domain's reset was taken to meet the reset                cycles (SETTLE_CYCLES) for a domain's reset  core_reset,
      request and end with ERROR, since the row gave            request to clear, so the read is taken. The  hclk_reset,
      no rule in hclk cycles.                                   case did not count that wait. The rows now   link_reset
                                                                give the rule in hclk cycles from the
                                                                release (interface 4).
C3    A read whose acknowledge was sampled before     minor     The reply registers have no reset, so the    core_reset,            passed
      its domain's reset had no row, and it was not             read returns the value taken or ends with    link_reset
      clear whether a count could be reported twice.            ERROR, which is free. The reset clears the
                                                                counter, so no count is reported twice
                                                                (interface 4).
C4    Interface 4 had no row for PAD_WORDS or its     minor     PAD_WORDS answers as usual during a core     counter_clear          passed
      alias during a core reset, gave one core cycle            reset, since the link domain counts on. A
      for a PAD_WORDS read, and gave a fixed outcome            read takes one cycle of its own domain's
      for an hclk reset during an alias read.                   clock. After an hclk reset the restart is
                                                                free, within two far-clock cycles of the
                                                                fall of hresetn, or for PAD_WORDS when a
                                                                stopped link_clk restarts (interface 4).
C5    The crossing table did not list the held        minor     Section 7.4 lists them as held data          signoff crossings and  passed
      address and alias bits reaching the counters,             qualified by the reply's take. The 8.0 ns    exceptions of the ECO
      and no constraint was named for the new                   bound with no hold check is set by clock
      endpoints.                                                pair in the top's functional constraints,
                                                                so it covers the new endpoints.
C6    The plan gave no electrical limits for the new  minor     The repair stage is the release's, which     signoff electrical of  passed
      nets and no decode fanout, and its cell counts            sizes drivers over Liberty's capacitance     the ECO
      missed the constant step bit of LOST_SAT.                 limit and repairs setup and hold. Every new
                                                                net drives at most 8 loads. Four nets of
                                                                release 1.2 that the decode takes to 9 to
                                                                12 loads get a fanout buffer each. The ECO
                                                                adds 901 cells, with 59 sg13g2_mux2 and
                                                                677 sg13g2_nor2b (specification 14.2).
C7    The plan took the added gate's delay from the   minor     The nor2b at count[7] lies on the LOST_SAT   signoff setup slack    passed
      counters' setup slack without a budget.                   path of quadrant 3, the top's worst at       of the ECO
                                                                global route, and its delay comes out of
                                                                that path's slack, no less than the +0.260
                                                                ns of run T16. The ECO's sign-off run gives
                                                                the result (specification 14.2).
C8    The clock of the new scan flops was not         minor     Each alias flop is hung on the nearest hclk  scan-shift on the ECO  passed
      planned, nor their shift-mode hold or their               leaf with fewer than 8 sinks and is named    netlists (hclk chain
      match to the hclk tree.                                   in the frozen clock-tree exception. The      of 184 flops),
                                                                repair stage's shift session repairs         clock-insertion,
                                                                shift-mode hold, and the flat clock check    signoff shift-mode
                                                                measures the match (specification 14.2,      hold
                                                                14.3).
C9    It was not stated whether the held address      minor     It loses it (C0). The cell plan lists the 9  signoff equiv and      passed
      keeps its reset, on which the frozen cells and            tie cells and the 7 start flops whose reset  frozen of the ECO
      the equivalence depend.                                   pin is reconnected, and equivalence is
                                                                against the resynthesized patched RTL,
                                                                which has no reset on them (specification
                                                                14.2).
C10   Software that reads the plain address and       minor     Interface 3.1 states both.                   none                   no test
      subtracts its last reading is wrong once any
      agent reads an alias, and a register dump over
      0x000 to 0x3FC restarts all 23 counters.
====  ==============================================  ========  ===========================================  =====================  ========

The plan's own review of the change gave rows E1 to E5, which are listed in
the following table.

====  ==============================================  ========  ===========================================  =====================  ========
Item  Failing case                                    Severity  Fix                                          Test or run            Result
====  ==============================================  ========  ===========================================  =====================  ========
E1    With the clear riding COMMIT, which takes any   serious   COMMIT is unchanged. The clear uses new      every run of the       passed
      data and which the block's own bench writes on            addresses, which end with ERROR in release   release 1.2 bench on
      every commit, software written for release 1.2            1.2 (specification 14.1).                    the patched RTL and
      would clear the counters by accident.                                                                  the ECO netlist,
                                                                                                             ahb_errors on the
                                                                                                             unmapped addresses
                                                                                                             left
E2    With the clear riding the pending copy, a       serious   The clear does not ride the pending copy.    counter_clear, alias   passed
      later commit cancelled a clear already loaded.            Each alias read restarts its own counter on  reads against commits
      A COMMIT with the clear, then a TRACK write               the edge at which its value is taken         and configuration
      and a plain COMMIT 25 cycles later overwrote              (specification 14.1).                        writes
      it, so the window start took no clear while
      STATUS showed the commit.
E3    Counts between the last read and the clear      serious   The alias returns the value and restarts     counter_clear, alias   passed
      were erased unseen. At four events per cycle              the counter from the step held in that       reads of every
      22 core reads take 300 to 400 core cycles,                cycle. An hclk reset that discards an alias  counter in
      against a quiet span of 25 to 125 cycles                  reply loses its value, which the             mid-traffic with sums
      before a window start, so every order of reads            specification states (specification 14.1,    equal to the model's
      lost about 1,400 EVENTS and any losses counted            interface 4).                                totals, and an hclk
      in between.                                                                                            reset during an alias
                                                                                                             read
E4    Replacing the counters' fan-in cones would      serious   Every counter cell is kept, with one gate    signoff timing and     passed
      rebuild the top's tightest logic, about 2,000             per bit at the D pin and each restart        equiv of the ECO, its
      placed and repaired adder cells on the worst              through buffers of fanout 8 or less. Setup   cells moved and cells
      path, with a clear net of over 700 loads and              and hold are repaired after the edit, and    removed
      no repair step.                                           equivalence is checked register by register
                                                                against the resynthesized patched RTL
                                                                (specification 14.2).
E5    STATUS could not tell when the counters were    minor     With read-and-clear, software knows when it  none beyond E3         no test
      last cleared.                                             read each counter, so no record is needed.
====  ==============================================  ========  ===========================================  =====================  ========

Every result is from run T17, its sign-off run and the project's checks
on its netlists. The release run R10 rebuilt T17 byte for byte, and its
sign-off and its checks on the ECO passed again (Release 1.3, sections 1
to 3).
C10 and E5 need no test. The races behind C0 and C1 cannot be shown by the
zero-delay simulation of the testbench, so the runs named for those rows
show only that the function around them is right. The races are closed by
the design, through the reset-less held bits, the link end's own alias bit
and the minimum length of hresetn, apart from the two ``PAD_WORDS``
hazards that software avoids. No run stops link_clk around an hclk reset
that cuts a ``PAD_WORDS`` alias read, and no run cuts a ``PAD_WORDS`` alias
read with an hclk reset, since the testbench cannot tell how many pad
words the lost reply held: the hclk resets of counter_clear cut alias
reads of ``EVENTS1`` and ``LOST_GAP3``.
