.. ------------------------------------------------------------------
.. mutants.rst   Surviving mutants of releases 1.0 and 1.1
.. ------------------------------------------------------------------

==========================================
Surviving mutants of releases 1.0 and 1.1
==========================================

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
