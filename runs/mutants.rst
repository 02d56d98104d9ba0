.. ------------------------------------------------------------------
.. mutants.rst   Surviving mutants of releases 1.0 to 1.3
.. ------------------------------------------------------------------

========================================
Surviving mutants of releases 1.0 to 1.3
========================================

1. Result
=========

The ``mutants`` check of the sign-off command draws 30 mutants over all
modules and 20 more in control logic at each level, and the testbench must
catch 26 and 14 of them. On commit 72378a0 (release run R4, and again in a
separate ``signoff run --only bench,gatesim,coverage,mutants`` of each level)
the counts are given in the following table.

========  ===========  ==============  =========
Level     All modules  Control logic   Survivors
========  ===========  ==============  =========
dtp_quad  29 of 30     18 of 20        3
dtp_top   28 of 30     19 of 20        3
========  ===========  ==============  =========

Both levels pass the bars. The six survivors are weaknesses of the testbench.
A bench of the partition's own ports, added after the release, catches
dtp_quad 13 (section 3). The other five stay open, for the reasons below.

2. Survivors
============

The survivors and the reason that no bench run sees them are given in the
following table.

===============================================  ==================================================
Survivor                                         Why no bench run sees it
===============================================  ==================================================
dtp_quad 13: ``u_ctrl.last_init`` inverted       The partition's ``stat_busy`` then falls early in
(rtl/dtp_quad_ctrl.sv:102)                       the init pass. The top reads ``stat_busy`` only in
                                                 the sequencer's first-window condition, which is
                                                 taken after the init pass has ended, so no top port
                                                 changes.
dtp_quad 93: ``write_valid_q`` stuck at 0 in     An event that meets a write of the same word is
the collision term of ``u_bank0``                served by the third forwarding register, so only
(rtl/dtp_bank.sv:55)                             an init or sweep write-back could differ, and no
                                                 event meets one of those.
dtp_quad 99: ``&gap_count`` stuck at 0           ``gap_count`` is read only on the sweep's last
(rtl/dtp_quad_ctrl.sv:114)                       write-back, which comes 1,073 cycles after
                                                 ``seq_gap``, far below the saturation at 2,047.
dtp_top 6: ``u_quad3.u_ctrl.gap_count[9]``       The netlist places this bit on the hold-at-2,047
stuck at 0 (rtl/dtp_quad_ctrl.sv:115)            path, which no run reaches for the reason above.
dtp_top 13: test enable of quadrant 2's clock    Quadrant 2's clock then keeps running while it is
gate inverted (rtl/dtp_clock_gate.sv:12)         stopped. A stopped quadrant receives no events,
                                                 ``seq_gap`` or ``seq_sweep``, so only its clock pin
                                                 shows the fault.
dtp_top 99: ``u_quad2.u_tracker.fetched_valid``  The register copies ``fetch_valid`` on every edge,
never reset (rtl/dtp_tracker.sv:40)              and a core reset opens every quadrant gate for at
                                                 least two edges before the next stage leaves
                                                 reset, so the stale value is gone. Only a reset
                                                 with the clock stopped, which needs test mode with
                                                 scan_clk running, could show it.
===============================================  ==================================================

3. What was tried
=================

A check in the testbench that counted ``stat_busy`` cycles at each
partition caught dtp_quad 13 (6,746 busy cycles per quadrant in the workload
run, 7 with the mutant). It reads the partition's pin inside the design,
and sign-off rejects any reference from the bench into the design
(``bench/inside``). The top-level mutant runs also simulate a flattened copy
with generated net names, where the partition instances no longer exist. The
check was therefore not kept. A check on quadrant 2's clock pin, for
dtp_top 13, would meet the same two limits, and was not written.

For dtp_quad 93, traffic that sent events for one pixel per queue 1 to about
12 cycles apart was added. It made an event meet a pending write of the same
word 56 times in ``u_quad0.u_bank0``, and every run still passed with the
mutant. The change was not kept, since it caught nothing.

dtp_quad 99, dtp_top 6 and dtp_top 99 were studied on the RTL and the
netlist only. No stimulus within the bench's time limit was found to reach
them.

A bench of the partition's own ports, ``tb/dtp_quad_tb.sv``, was then added
to the partition's sign-off configuration as an extra bench. It runs an init
pass and two sweeps through the partition's ports. It checks that
``stat_busy`` stays high for the 512 cycles in which both banks write their
1,024 words and falls within ``INIT_CYCLES`` (544), and that a sweep gives
1,024 results of 0x0000 at ``RES_LATENCY`` + p cycles after ``seq_sweep``,
keeps ``stat_busy`` high meanwhile and reports a sweep length of the drain
plus 1,024 plus ``RES_LATENCY`` (1,073 for the drain of 32). With
``last_init`` inverted by hand in a copy of the RTL, the bench failed from
the third cycle of the init pass on (``stat_busy low 3 cycles into the init
pass``). ``signoff run signoff/dtp_quad.toml --only bench,coverage,mutants``
then gave the following counts.

========  ===========  ==============  ===========================
Bench     All modules  Control logic   Survivors
========  ===========  ==============  ===========================
Both      30 of 30     18 of 20        dtp_quad 93, dtp_quad 99
========  ===========  ==============  ===========================

Sign-off counts an extra bench in every run but a release, where the
design's own bench binds (29 of 30 and 18 of 20 there, as in release 1.0).
The partition bench is not part of release 1.0, whose sign-off ran before
it was added.

The bench's ten runs took 1.96 s of simulation on the RTL. ``bench``,
``gatesim`` and ``coverage`` passed at both levels, and ``make
stops-netlist`` and ``make four-state`` passed, on the unchanged bench.

4. Release 1.1
==============

The queue entry gates change the RTL of the distributor, so the draw of the
top moves there. ``signoff run signoff/dtp_top.toml --only
lock,design,bench,mutants,coverage`` on commit 4d526a4, whose RTL release
1.1 keeps, gave 27 of 30 and 19 of 20, against bars of 26 and 14. The
partition's RTL is unchanged, and so is its draw. The survivors of the top
are given in the following table.

===============================================  ==================================================
Survivor                                         Why no bench run sees it
===============================================  ==================================================
dtp_top 0: bit 3 of entry 81's stored word       Bit 3 of the word is bit 3 of the time of each
inverted at the flop's output                    event stored in entry 1 of queue 5 (quadrant 2,
(rtl/dtp_distributor.sv:171)                     bank 1). An event counts into bin (t - gate) >>
                                                 BIN_SHIFT, so the bit can move an event to the
                                                 next bin only at BIN_SHIFT 3. Only the commit
                                                 run's random configurations set 3, and no run
                                                 showed the fault. The cause was not traced
                                                 further.
dtp_top 6: ``u_quad3.u_ctrl.gap_count[9]``       As in release 1.0.
stuck at 0 (rtl/dtp_quad_ctrl.sv:115)
dtp_top 12: clock of entry 95's gate inverted    The entry is then written on the falling edge
at its ``CLK`` pin (rtl/dtp_clock_gate.sv:12)    with the enable and data of the same cycle, half a
                                                 cycle before the designed edge. The read register
                                                 can then take the new value one edge early, but
                                                 only where the queue was empty, so that its valid
                                                 flag is low and the partition ignores the word.
                                                 Without cell delays no port changes.
dtp_top 99: ``u_quad2.u_tracker.fetched_valid``  As in release 1.0.
never reset (rtl/dtp_tracker.sv:40)
===============================================  ==================================================

Release 1.0's dtp_top 13, the test enable of a quadrant gate, is no longer
drawn. The bench is locked in this release, so dtp_top 0 and 12 are listed
here for a later change of the bench. A run with BIN_SHIFT 3 and traffic
on every queue is the first test to try for dtp_top 0.

5. Release 1.2
==============

Release 1.2 changes the testbench and the model, not the design. The RTL
is that of release 1.1, so the draw of both levels is the same. Three
changes were made, one for each survivor that a legal stimulus can reach
or that needed a check.

- The model follows each queue's write pointer (specification, section
  3.2), so it knows the entry that every accepted event passes through and
  the number of events ahead of it. It counts, for each entry, the events
  that land in a bin.
- A new run, fine_bins, uses ``BIN_SHIFT`` 3, where bit 3 of a time stamp
  is the low bit of the bin index and every higher bit also moves the
  event. It sends four events per cycle to 512 pixels for five sub-frames
  of 1,000 window cycles, and fails unless every one of the 128 entries
  takes 50 or more events in a bin. In the release run R7 every entry took
  73 or more.
- Every run checks that each accepted event's count is written before the
  first write-back of the sweep that follows, with the bound of the
  specification's section 9.4, and prints the smallest margin. The bad
  case ``make write-back-bad`` builds the bench with a scoreboard whose
  sweep has no drain and runs hot_bank, which must fail with the check's
  message. It runs in CI.

The counts of both levels before and after are given in the following
table. The normal draw is that of ``make signoff``, where the partition's
own bench counts as an extra bench. At the release bars of
``signoff run --release`` only the design's own bench counts. A mutant
that sign-off sets aside as changing only an SRAM's pins or unused reads is
redrawn; in R6's and R7's release runs the top's mutant 110 was not set
aside and counted as a survivor (section 7).

========  ========================  ==============  ==============
Level     Figure                    Release 1.1     Release 1.2
========  ========================  ==============  ==============
dtp_quad  Lines covered             236 of 236      236 of 236
dtp_quad  Branches covered          67 of 67        67 of 67
dtp_quad  All modules, normal       30 of 30        30 of 30
dtp_quad  Control logic, normal     18 of 20        18 of 20
dtp_quad  All modules, release      29 of 30        29 of 30
dtp_quad  Control logic, release    18 of 20        18 of 20
dtp_top   Lines covered             839 of 841      839 of 841
dtp_top   Branches covered          305 of 306      305 of 306
dtp_top   All modules, normal       27 of 30        28 of 30
dtp_top   Control logic, normal     19 of 20        19 of 20
dtp_top   All modules, release      27 of 30        28 of 30
dtp_top   Control logic, release    18 of 20        18 of 20
========  ========================  ==============  ==============

The bars are 26 of 30 and 14 of 20 at both levels. Release 1.1's figures
come from its release run R6 and ``signoff run --release`` on R6's build,
and run R6a, a repeat of R6 on a later commit with the same design and
bench, gave the same normal draw. Release 1.2's come from its release run
R7 and ``signoff run --release`` on R7's build.

The seven survivors of release 1.1 are given in the following table, with
what became of each.

===============================================  ==================================================
Survivor                                         Release 1.2
===============================================  ==================================================
dtp_top 0: bit 3 of entry 81's time inverted     Caught by fine_bins. Word 219 of the first
(rtl/dtp_distributor.sv:171)                     sub-frame differs from the model in quadrant 2's
                                                 field. Entry 81 is entry 1 of queue 5 (quadrant
                                                 2, bank 1).
dtp_top 6: ``u_quad3.u_ctrl.gap_count[9]``       Listed. The bit is stuck on the path that holds
stuck at 0 (rtl/dtp_quad_ctrl.sv:115)            the count at 2,047. No legal operation makes a
                                                 sweep last past 1,073 cycles (specification,
                                                 sections 4.6 and 9.3): the sweep never waits for
                                                 the link, stops act only at window and gap
                                                 starts, a longer gap only adds idle cycles after
                                                 the sweep, and every sweep is counted from its
                                                 own ``seq_gap``.
dtp_quad 99: ``&gap_count`` stuck at 0           Listed, for the same reason. ``stat_sweep_len``
(rtl/dtp_quad_ctrl.sv:114)                       takes the count only at the last write-back.
dtp_quad 93: ``write_valid_q`` stuck at 0 in     Listed, with a check that its condition never
the collision term of ``u_bank0``                occurs. Only an event that meets an init or sweep
(rtl/dtp_bank.sv:55)                             write-back of its word would differ, and the
                                                 drain keeps the two apart (specification, section
                                                 9.4). Every run checks the margin, whose smallest
                                                 value in R7 was 25 cycles, in hot_bank.
dtp_top 12: clock of entry 95's gate inverted    Listed. The entry is written half a cycle early
at its ``CLK`` pin (rtl/dtp_clock_gate.sv:12)    with the same data. A write goes only to a free
                                                 entry, and a queue reads an entry that is being
                                                 written only while it is empty, with
                                                 ``evt_valid`` low. The partition takes nothing
                                                 from an invalid event, so no port changes in
                                                 zero-delay simulation.
dtp_top 99: ``u_quad2.u_tracker.fetched_valid``  Listed. The partition's reset is released two
never reset (rtl/dtp_tracker.sv:40)              synchronizer edges and two pipeline edges after
                                                 the pin, with the quadrant gates held open
                                                 (specification, section 7.2), and the register
                                                 takes the cleared ``fetch_valid`` on the first of
                                                 them. Only a reset asserted and released with no
                                                 core_clk edge, which needs test mode with its
                                                 reset bypass, could show it. That is outside the
                                                 two modes that the specification defines.
dtp_top 110: the bank's read enable stuck at 1   Listed, for the runs in which sign-off does not
(rtl/dtp_bank.sv:56)                             set it aside (section 7). It adds SRAM reads
                                                 whose data no output uses: an idle read is never
                                                 selected, and a read that meets a write of its
                                                 word is replaced by a forwarding register.
dtp_quad 13: ``u_ctrl.last_init`` inverted       Listed, at the release bars only. The partition
(rtl/dtp_quad_ctrl.sv:102)                       bench catches it, but sign-off counts only the
                                                 design's own bench at a release. At the top
                                                 ``stat_busy`` feeds only the first-window
                                                 condition, whose own count of the init pass
                                                 (544 cycles) already ends after every
                                                 partition's 512 init writes, so no top port
                                                 changes.
===============================================  ==================================================

Each listed survivor was also tried against a stimulus, and none changed a
port. dtp_top 12 survives fine_bins, which writes entry 95 many times, much
of it into an empty queue. For dtp_top 99, a copy of the core_reset run
stopped core_clk in mid-sweep, asserted and released the core reset while
it was stopped, and then restarted the clock. The mutant passed, and the
copy was not kept. dtp_quad 13 survives the core_reset run, which holds
hclk stopped through a core reset and the init pass, so that the first
window waits on the reload and not on the init count.

No new test found a design fault, so ``tb/pending`` holds nothing. In R7
the bench's eleven runs took 5.4 s of simulation on the RTL, against the
limit of 40 s.

6. Release 1.3
==============

Release 1.3 is a functional ECO at the top, checked as its own sign-off
level, ``dtp_top_counter_clear``, on the patched RTL and the patched
bench, which adds the counter_clear run. The partition is unchanged, and
so are its draw and its counts. Sign-off draws the ECO level's mutants
from the patched RTL, so its draw differs from that of ``dtp_top`` and its
mutants are numbered anew. The counts of the ECO level's sign-off run on
T17 (the ``--record`` run) are given in the following table, beside
``dtp_top`` of release 1.2.

=====================  ======================  =====================  ======================
Level                  Figure                  Release 1.2 (dtp_top)  Release 1.3 (T17)
=====================  ======================  =====================  ======================
dtp_top_counter_clear  Lines covered           839 of 841             849 of 851
dtp_top_counter_clear  Branches covered        305 of 306             310 of 311
dtp_top_counter_clear  All modules, normal     28 of 30               28 of 30
dtp_top_counter_clear  Control logic, normal   19 of 20               19 of 20
=====================  ======================  =====================  ======================

The uncovered line pair and branch are the default item of the transfer
state machine in ``dtp_regs``, which release 1.2 leaves uncovered too
(section 2). Of the new logic, the draw took the take of the core end's
reply (``request_seen && !acknowledge``, mutant 4), caught by ahb_errors,
and the restart value of a counter (a bit of ``{0, step_held}`` stuck at
1, mutant 9), caught by ahb_errors. A restart decoded for the wrong
quadrant is not in this draw. Such a fault can escape a run that reads the
aliases in one order only, when no count of the wrongly restarted counter
falls between the two reads, so counter_clear reads them in rising and
falling order by turns.

The three survivors are those of release 1.2 under new numbers, and each
keeps its reason from section 5:

- 7 (all): ``u_quad3.u_ctrl.gap_count[9]`` stuck at 0
  (rtl/dtp_quad_ctrl.sv:115), dtp_top 6 of release 1.2,
- 14 (all): the clock of entry 95's gate inverted at its ``CLK`` pin
  (rtl/dtp_clock_gate.sv:12), dtp_top 12 of release 1.2,
- 99 (control): ``u_quad2.u_tracker.fetched_valid`` never reset
  (rtl/dtp_tracker.sv:40), dtp_top 99 of release 1.2.

Mutant 110 (control), the bank's read enable stuck at 1, was set aside by
rule and redrawn in T17's run, as in R7's normal draw of release 1.2
(section 7). The release bars of the ECO level are given in Release 1.3,
section 3.


7. Control mutant 110 across runs
=================================

Control mutant 110 of the top and of the ECO level is the same change,
``'event_valid && !collide'`` stuck at 1 in the read enable of
``u_quad3.u_bank0.u_sram_high`` (rtl/dtp_bank.sv:56, which the ECO does
not patch). It adds SRAM reads whose data no output uses. Sign-off sets
such a mutant aside, without proof, and draws another in its place, as
changing only a RAM's idle pins or unused reads. Its notes on the
``mutants`` check add that on a large design this analysis may not
finish, and the mutant then stays a survivor. The verdicts that each
run's ``mutants.csv`` gives are given in the following table.

=====================  =================  =====================  =====================
Level                  Run                Normal draw            Release bars
=====================  =================  =====================  =====================
dtp_top                R6                 set aside, 19 of 20    survivor, 18 of 20
dtp_top                R7                 set aside, 19 of 20    survivor, 18 of 20
dtp_top                R8                 survivor, 18 of 20     survivor, 18 of 20
dtp_top                R10                survivor, 18 of 20     survivor, 18 of 20
dtp_top_counter_clear  T17                set aside, 19 of 20    not run
dtp_top_counter_clear  R8a                set aside, 19 of 20    set aside, 19 of 20
dtp_top_counter_clear  R10                set aside, 19 of 20    set aside, 19 of 20
=====================  =================  =====================  =====================

The records of releases 1.1 and 1.2 read the difference between the two
draws of R6 and R7 as a rule, that a mutant set aside counts as a
survivor at the release bars. R8a's release run on the ECO sets it aside,
so that reading does not hold, and it is withdrawn here. The reports do
not say whether the analysis stopped unfinished in the runs that count
the mutant as a survivor, and the change between R7 and R8 at the top,
on byte-identical RTL, bench and layout, was not traced further. R10's
normal draw of the top ran with only the partition's release run beside
it. Either way the bars pass, and the mutant's reason stands (section 5).

8. Release 1.4
==============

Release 1.4 is a functional ECO on the counter clear top, checked as its
own sign-off level, ``dtp_top_1_4``, on the RTL and bench with both sets of
patches. Sign-off draws its mutants from that RTL, so they are numbered
anew. The counts on T18 are given in the following table, the first run
with the bench of commit ``8b54e38`` and the second with that of commit
``d4fed82``.

=========================  ==============  ==============
Draw                       Bench 8b54e38   Bench d4fed82
=========================  ==============  ==============
All modules, normal        28 of 30        28 of 30
Control logic, normal      18 of 20        19 of 20
=========================  ==============  ==============

The first run kept control mutant 105 alive, ``load_capture`` stuck at 1
in the logic of ``load_lock_thresh`` (rtl/dtp_regs.sv:601). The load
registers then sample the committed copy in every cycle. In zero-delay
simulation that differs from the design only when hresetn falls within the
core cycle before the load is done, since the committed copy is held while
the offer is up. The commit run now steps an hclk reset over the end of a
load in 48 rounds, with every field away from its reset value, and the
mutant ends it with a stream word that the committed lock threshold gives
and the reset value does not. The same stuck-at on every load register
ends it on the window length.

The three survivors are those of release 1.3 under new numbers, each with
its reason from section 5: 8 (all), ``u_quad3.u_ctrl.gap_count[9]`` stuck
at 0; 14 (all), the clock of entry 95's gate inverted; 99 (control),
``u_quad2.u_tracker.fetched_valid`` never reset. Lines covered are 99.8%
and branches 99.7%, with the transfer state machine's default item still
uncovered. The release bars of this level were not run.
