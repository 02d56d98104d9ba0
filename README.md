# Carmel-DTP depth tracker

Carmel-DTP is the per-pixel depth tracker of a 64x64 SPAD flash lidar
receiver, built in IHP SG13G2 at 115 MHz. It takes up to four photon events
per cycle from the TDC array, counts each into a six-bin histogram on its
pixel's range gate, moves every pixel's gate toward the centroid of its
returns once per sub-frame, and sends one 16-bit result per pixel on a 64-bit
valid/ready stream. The block is one top level, `dtp_top`, and four copies of
the hardened quadrant partition `dtp_quad`, with 18 two-port 512x32 SRAMs.
The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the chip integrator's notes
are in [doc/integration.rst](doc/integration.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/dtp_top_routed.png" width="420" alt="dtp_top routed, run T16, rebuilt by release runs R6 and R7">

*dtp_top routed (run T16, which the release runs R6 and R7 rebuilt byte
for byte): the four partitions around the spine, the FIFO SRAMs at its
south end.*

## Releases

Each release is named by its commit. The repository holds no tags.

| Release | Commit | What changed |
|---|---|---|
| 1.0 | `72378a0` | first release, both levels signed off (run R4) |
| 1.1 | `a02c322` | each of the top's 128 queue entries clocked through its own gate, in place of 2,688 hold muxes; fewer cells and less power, same function, ports and interface (run R6) |
| 1.2 | `293fd4e` | the testbench and model only: a run at bin shift 3 through every queue entry, and a check in every run that no count meets a sweep write-back; one more mutant of the top caught, the design and its layout unchanged (run R7) |
| 1.3 | `29675d9` | a read-and-clear alias of each of the 23 statistics counters, at its address plus 0x200, built as a functional ECO on the routed top of release 1.2; partition, ports, pins, outline, placement and clock tree unchanged (runs T17 and R10) |
| 1.4 | `d4fed82` | three faults of the top mended (reads that a short reset meets, a COMMIT loaded just before a window start, a sweep in a link reset), built as a functional ECO on the routed top of release 1.3; partition, ports, pins, outline and clock tree unchanged (run T18) |

Release 1.0 stays buildable from its commit: check out `72378a0` into a
fresh folder, link `build/` to an empty folder, and run `make signoff`, then
`make handoff`, as run R4 did (Release 1.0, section 1). Its testbench,
model and limits equal the locked ones, but the partition's bench
`tb/dtp_quad_tb.sv`, which the lock now also holds, came after that commit,
so `signoff lock` on a fresh checkout of it fails on that one file. The
rebuild of release 1.0 was not run again for this release.

## Status of release 1.4

Release 1.4 is built from commit `d4fed82`, whose design, bench, flow and
sign-off files later commits leave as they are. It mends three faults of the top's RTL. A core-domain or
link-domain read that its domain's reset request meets now waits and is
sent again, and ends with ERROR only when the request stays up for six
hclk cycles (interface, section 3.1). A load replaces the pending copy only
once it is marked valid, so a COMMIT loaded just before a window start no
longer discards an earlier valid copy (specification, section 6.2). A
sub-frame none of whose words entered the FIFO gets no null words, so a
sweep in a link reset no longer crowds out the next one (sections 5.2 and
7.3). The documents also take the corrections of their wording that came
with these repairs.

The change is a functional ECO on the routed top of release 1.3. `eco/`
holds the patches of the RTL and of the testbench, which `make` applies
after the counter clear patches to copies under `build/dtp_top_1_4/src`.
The patched RTL is resynthesized, `flow/eco_cones.py` rebuilds the changed
register and SRAM-pin cones on the netlist of the routed counter clear top,
and `flow/dtp_top_1_4.tcl` makes the edit, repairs the new cells with the
start cells' masters and places kept, and routes the changed nets. The
release's repair and final stages follow (specification, section 15.2).
The edit adds 625 cells, among them 53 load registers and one more position
bit, and removes 300 cells of the old cones. The partition, its views, the
top's outline, ports, pins and clock tree are those of release 1.3, with
the new registers on 13 new leaf buffers.

Run T18 built the ECO in one build folder, on the counter clear top
rebuilt there from an empty folder. `signoff run signoff/dtp_top_1_4.toml`
gave SIGNOFF PASS with 32 checks, among them equivalence with the
resynthesized RTL, `[frozen]` against the counter clear top, DRC and LVS,
with setup +0.227 ns and hold +0.073 ns. Flat timing on the ECO netlists
gave +0.372 ns setup and +0.039 ns hold, and `make e14-checks` passed all
15 of its checks and bad cases. The partition, the top of release 1.2 and
the counter clear level passed sign-off again in the same build folder
(30, 31 and 32 checks). The testbench extends the core_reset, commit and
link_reset runs, each of which fails on the release 1.3 RTL (`make
repairs-bad`), and every run of the release 1.3 testbench passes on the
repaired RTL and on the ECO netlists. The record of the ECO is
[runs/dtp_top_1_4.rst](runs/dtp_top_1_4.rst). No release run from a clean
checkout has ended for release 1.4. The release run R11 of `d4fed82`
rebuilt all four levels to GDS in 55 minutes, byte for byte as T18, and
gave SIGNOFF PASS for `dtp_quad` (30 checks), `dtp_top` (31),
`dtp_top_counter_clear` (32) and `dtp_top_1_4` (32). Its project checks
were still running when this was written, so its last line is not recorded
(Sign-off runs made by make signoff). The kit's stricter antenna deck passes on T18's GDS (worst
214.9), and its density rules miss the same 13 rules as on T17.

The channel between the partition rows is 41.58 um wide, 1.58 um over the
requirements' limit of 40 um for a plain channel, because the floorplan of
release 1.2 rounds the core height up to whole 3.78 um rows. The top's
floorplan check now bounds the gap from above, and the miss is listed in
`signoff/pending` under `top-check:row_gap`. An ECO keeps the outline, so
the miss stands until a new top layout.

## Status of release 1.3

Release 1.3 is built from commit `29675d9`. It gives each of the 23
statistics counters a read-and-clear alias at its own address plus 0x200:
a read of the alias returns the counter's value and restarts the counter
from the step that it holds in that cycle, so that every counted event or
word appears in exactly one read (specification, section 14; interface,
sections 3.2 and 4). Every address of release 1.2 behaves as before, and
no port changes. The change is a functional ECO on the routed top of
release 1.2: `eco/` holds the patch of the RTL and the patch of the
testbench and model, `make` applies them to copies under
`build/dtp_top_counter_clear/src`, resynthesizes the patched RTL with the
release's script, and `flow/dtp_top_counter_clear.tcl` edits the routed
top database that make rebuilds from the frozen scripts of release 1.2.
The edit keeps every counter cell and adds one gate at each count bit's D
pin, the restart decodes, buffer trees of fanout 8 or less, two alias scan
flops on the hclk chain and their tie cells, 901 cells in all; the
release's repair stage then runs on the extracted result. The partition,
its views, the top's outline, ports, pins, placement and clock tree are
those of release 1.2.

Run T17, the ECO built by make on a rebuild of T16 in one build folder,
gave SIGNOFF PASS for `dtp_top_counter_clear` (31 checks) and passed every
project check on the ECO netlists with its bad case (`eco checks: 15
passed, 0 failed`). It added 902 cells and 18 antenna diodes, with no start
cell moved, removed or resized, and the sign-off setup slack went from
+0.260 ns to +0.249 ns, with hold at +0.075 ns.

The release run R10, one `make signoff` of commit `29675d9` on a clean
checkout with `build/` linked to an empty folder, rebuilt both levels and
the ECO from synthesis to GDS, byte for byte as T17, and gave SIGNOFF PASS
for `dtp_quad` (30 checks), `dtp_top` (31 checks) and
`dtp_top_counter_clear` (32 checks, its record check against T17's row
included). Every project check on the release and on the ECO passed, and
each bad case was caught (`signoff: 35 passed, 0 failed`, in 4 h 47 min).
`signoff run --release` passed at all three levels on R10's build, and
`make handoff` packed the set from the ECO with the interface equal to
release 1.0's (2,447 rows). The design, bench, flow and sign-off files of
`29675d9` are those of `379ceb0`, which mended a missing make prerequisite
that had failed the ECO level of the earlier release run R8 (Release 1.3,
section 4). The figures of release 1.3 in this README come from T17, which
R10 rebuilt.

The ECO's own record is [runs/dtp_top_counter_clear.rst](runs/dtp_top_counter_clear.rst)
(run T17, which R8 and R10 rebuilt), and the release's is
[runs/release_1_3.rst](runs/release_1_3.rst).

## Status of release 1.2

Release 1.2 is built from commit `293fd4e`. It changes the testbench and the
model only. The RTL, constraints and flow are those of release 1.1, and so
are the layout and the hand-off set. Run R7, one `make signoff` on a clean
checkout of that commit with `build/` linked to an empty folder, rebuilt
both levels from synthesis to GDS in 1 h 39 min and gave SIGNOFF PASS for
`dtp_quad` (30 checks) and `dtp_top` (31 checks). Every project check and
every bad case passed (`signoff: 19 passed, 0 failed`, nine bad cases
caught), and `signoff/pending` is empty.
`signoff run --release` then passed at both levels, and `make handoff`
packed the hand-off set with its interface equal to release 1.0's. R7's
final databases, netlists, LEF and Liberty views are byte-identical to
R6's, its SPEF files differ only in their date lines and its GDS files only
in their time stamps, and every sign-off figure but the mutant count and
the bench's run time equals R6's. The release is recorded in
[runs/release_1_2.rst](runs/release_1_2.rst), its mutants in
[runs/mutants.rst](runs/mutants.rst), release 1.1 in
[runs/release_1_1.rst](runs/release_1_1.rst) and release 1.0 in
[runs/release.rst](runs/release.rst). The mutant counts below come from
R7 on commit `293fd4e`, and the figures of the targets table from R6 on
commit `a02c322`, which R7 reproduced. Later commits than `293fd4e` add
release 1.3's ECO beside release 1.2, whose RTL, bench, model, flow
scripts and constraints they leave as they are.

The mutants that the testbench catches are given in the following table.
The normal draw is that of `make signoff`, where the partition's own bench
counts as an extra bench. At the release bars of `signoff run --release`
only the design's own bench counts. A mutant that sign-off sets aside as
changing only an SRAM's pins or unused reads is redrawn, but the top's
control mutant 110 was set aside in some runs and not in others
(Surviving mutants of releases 1.0 to 1.3, section 7).

| Level and draw | Bars | Release 1.1 (R6) | Release 1.2 (R7) | Release 1.3 (R10) | Release 1.4 (T18 build) |
|---|---|---|---|---|---|
| dtp_quad, normal | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 | 30 of 30, 18 of 20 |
| dtp_quad, release bars | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | 29 of 30, 18 of 20 | not run |
| dtp_top, normal | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 |
| dtp_top, release bars | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 28 of 30, 18 of 20 | 28 of 30, 18 of 20 | not run |
| dtp_top_counter_clear, normal | 26 of 30, 14 of 20 | - | - | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| dtp_top_counter_clear, release bars | 26 of 30, 14 of 20 | - | - | 28 of 30, 19 of 20 | not run |
| dtp_top_1_4, normal | 26 of 30, 14 of 20 | - | - | - | 28 of 30, 19 of 20 |
| dtp_top_1_4, release bars | 26 of 30, 14 of 20 | - | - | - | not run |

The release 1.4 column comes from the sign-off runs of this build folder
(T18), and for `dtp_top_1_4` from the run with the bench of commit
`d4fed82` (Surviving mutants, section 8). There the top's normal draw set
mutant 110 aside again.

In R8 and R10 the top's normal draw counted control mutant 110 (the
bank's read enable stuck at 1) as a survivor, where R6 and R7 had set it
aside and redrawn it, so the top shows 18 of 20 there. R7, R8 and R10 ran
byte-identical RTL, bench and layout, and the cause was not traced
further; sign-off's notes say that its analysis for setting such a
mutant aside may not finish on a large design. The ECO level set it
aside in T17, R8a and R10.

The new run fine_bins catches dtp_top 0, bit 3 of a queue entry's time.
The other six survivors stay listed, each with the reason from the
specification or the RTL that no legal stimulus at a block port reaches it
(Surviving mutants of releases 1.0 to 1.2, section 5). Coverage is
unchanged: 100% of lines and branches in the partition, and 839 of 841
lines and 305 of 306 branches at the top.

## Targets and results

The figures below come from the release run R6 on commit `a02c322`
(partition run Q10, top run T16), beside those of release 1.0 (run R4,
partition Q10, top T11). Release 1.2's run R7 rebuilt R6's layout byte for
byte and gave the same figures, so the release 1.1 column also stands for
release 1.2. The release 1.3 column comes from the ECO run T17 on T16's
database, with its sign-off run and the project's checks on the ECO
netlists, and the release runs R8 and R10 rebuilt it (Release 1.3, section 2).
The release 1.4 column comes from the ECO run T18 on the counter clear top,
rebuilt in the same build folder, with its sign-off run and the project's
checks on its netlists, at commit `d4fed82`.
Slack and clock figures are sign-off's, on extracted parasitics, unless a
project check is named.

| Target | Specification | Release 1.0 (R4) | Release 1.1 (R6) | Release 1.3 (T17, R10) | Release 1.4 (T18) | Run |
|---|---|---|---|---| --- |---|
| Throughput | 4.0 events per cycle sustained | 4.0 | 4.0 | 4.0 | 4.0 | bench workload, both levels |
| Sweep of a quadrant | at most 1,100 cycles | 1,073 | 1,073 | 1,073 | 1,073 | bench workload |
| Setup, func, slow corner | no negative slack | partition +0.700 ns, top +0.211 ns, flat +0.482 ns | partition +0.700 ns, top +0.260 ns, flat +0.482 ns | partition +0.700 ns, top +0.249 ns, flat +0.397 ns | partition +0.700 ns, top +0.227 ns, flat +0.372 ns | Q10, T16 and T17, flat-timing |
| Hold, func and shift, all corners | no negative slack | partition +0.086 ns, top +0.070 ns, flat +0.061 ns | partition +0.086 ns, top +0.075 ns, flat +0.042 ns | partition +0.086 ns, top +0.075 ns, flat +0.039 ns | partition +0.086 ns, top +0.073 ns, flat +0.039 ns | Q10, T16 and T17, flat-timing |
| Recovery and removal | met at every corner | met, flat removal +0.097 ns at worst | met, flat removal +0.116 ns at worst | met, flat removal +0.129 ns at worst | met, flat removal +0.127 ns at worst | T16 and T17, flat-timing |
| Queue entry gate enables | no negative slack, every corner | none | setup +1.578 ns, hold +0.305 ns | setup +1.546 ns, hold +0.305 ns | setup +1.544 ns, hold +0.305 ns | T16, T17 and T18, entry-gate-slack, eco-entry-gate-slack and e14-entry-gate-slack |
| core_clk insertion, flat | at most 5.1 ns | 2.919 ns slow, 1.292 ns fast | 3.017 ns slow, 1.302 ns fast | 3.024 ns slow, 1.305 ns fast | 3.026 ns slow, 1.306 ns fast | T16 and T17, clock-insertion |
| core_clk skew, flat | at most 0.8 ns | 0.252 ns slow, 0.107 ns fast | 0.373 ns slow, 0.138 ns fast | 0.370 ns slow, 0.138 ns fast | 0.370 ns slow, 0.138 ns fast | T16 and T17, clock-insertion |
| Entry flops against the top's other flops, flat | within 0.1 ns | -0.012 ns slow (no gates) | +0.077 ns slow, +0.036 ns fast | +0.075 ns slow, +0.034 ns fast | +0.072 ns slow, +0.033 ns fast | T16 and T17, clock-insertion |
| Static IR drop | at most 3% (2.0% partition, 1.0% top) | 0.08% partition, 0.07% top | 0.08% partition, 0.085% top | 0.08% partition, 0.085% top | 0.08% partition, 0.085% top | Q10, T16 and T17 |
| Slew, load and fanout | within Liberty's and the SDC's limits | met at both levels | met at both levels | met at both levels | met at both levels | Q10, T16 and T17 |
| Partition utilization | 52% | 52.2% | 52.2% | 52.2% | 52.2% | Q10, quad-utilization |
| Channel between the partition rows | at most 40 um, as every plain channel | 41.58 um, over the limit | 41.58 um, over the limit | 41.58 um, over the limit | 41.58 um, over the limit, listed in signoff/pending | T11, T16 and T18, top-check |
| Die area | partition at most 975,000 um2, top at most 6,071,000 um2 | 974,529 um2 and 6,070,411 um2 | 974,529 um2 and 6,070,411 um2 | 974,529 um2 and 6,070,411 um2 | 974,529 um2 and 6,070,411 um2 | Q10, T16 and T17 |
| DRC, LVS, antenna | clean | 0 markers, LVS pass, no antenna fault | 0 markers, LVS pass, no antenna fault | 0 markers, LVS pass, no antenna fault | 0 markers, LVS pass, no antenna fault | Q10, T16 and T17 |
| Kit's stricter antenna deck | ratio 200, up to 220 may stand | worst 214.9, no gate over 220, 6 over 200 | worst 214.9, no gate over 220, 10 over 200 | worst 214.9, no gate over 220, the same 10 gates over 200 as T16 | worst 214.9, no gate over 220, 10 over 200 | R4, R6, T17 and T18, antenna-strict |
| Stop and restart run on netlists | under 50,000 cycles, bit for bit | 41,174 cycles, every word matches | 41,174 cycles, every word matches | 41,174 cycles, every word matches | 41,174 cycles, every word matches | T16 and T17, stops-netlist |
| Top cells, synthesized | at least 2,000 fewer than 17,364 | 17,364 | 14,552 | 15,256 | 15,344 | T16 and T17 |
| Top cells after routing | fewer than 26,213 | 26,213 | 22,729 | 23,649 | 23,993 | T16 and T17 |
| Top cell area after routing | none | 601,191 um2 | 545,089 um2 | 554,058 um2 | 560,728 um2 | T16 and T17 |
| Power on the workload | below 127.4 mW | 127.4 mW | 115.3 mW | 115.3 mW | 115.8 mW | T16 and T17, sign-off power |
| Top logic and clock power | none | 45.5 mW, clock 17.5 mW | 33.4 mW, clock 10.7 mW | 33.4 mW, clock 10.7 mW | 34.0 mW, clock 10.9 mW | T16 and T17, sign-off power |
| Top wire length | none | 2,000,476 um | 2,167,619 um | 2,216,916 um | 2,271,295 um | T16 and T17 |
| Placed cells of both levels | about 64,000 | 58,937 | 55,453 | 56,373 | 56,717 | Q10, T16 and T17 |
| Partition cells | about 13,000 | 4,461 synthesized, 8,181 after routing | 4,461 synthesized, 8,181 after routing | 4,461 synthesized, 8,181 after routing | 4,461 synthesized, 8,181 after routing | Q10 |
| Top cells | about 12,000, planned size corrected to 14,552 | 17,364 synthesized | 14,552 synthesized | 15,256 synthesized | 15,344 synthesized | T16 and T17 |
| Hand-off interface | equal to release 1.0 | - | equal, 2,447 rows | equal, 2,447 rows (R10, commit 29675d9) | equal, 2,447 rows (T18, handoff-set) | R6, R7, R10 and T18, handoff-interface |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels | PASS at both levels | PASS at all three levels in one `make signoff` (R10) and at the release bars | PASS at all four levels in one build folder (T18) and in the release run R11 of `d4fed82`, whose project checks had not ended | Q10, T16 and T17, release runs R4, R6, R7 and R10 |

Power is taken at the typical corner on the workload run's activity, with
each partition counted at the 20.0 mW of its own run. The top's own logic
and clock power is sign-off's total less the partitions and SRAMs
(81.85 mW in all three releases).

## Status

RTL freeze was declared at commit `9a4dc9b`. Since then one change was made
to the RTL itself, the queue entry gates of release 1.1, with its reason
from the cell count record (Cell counts at the first synthesis, section 3)
and review row R14, and with the specification and its review first
(review rows G1 to G5). Releases 1.3 and 1.4 change the locked RTL only by
the patches in `eco/`. The reason for release 1.4's patch is the three
testbench runs that fail on the release 1.3 RTL (`make repairs-bad`).

Closed: specification, interface and integration notes, reference model and
testbench (eleven runs, all passing on RTL and on the netlists of both levels),
mutant and coverage checks of both levels in CI, the RTL of every unit,
constraints of both levels and modes, the flow of both levels from synthesis
to GDS with its ECO stage, the floorplan checks of both levels in CI,
sign-off of both levels from an empty build folder (R4, R6 and R7) and of
all three levels of release 1.3 (R10), the
shift-mode clock balance, port buffers, the FIFO SRAM pins, hold on
extracted parasitics, flat timing on joined parasitics at the slow, typical
and fast corners, the kit's stricter antenna deck, the hand-off set (`make
handoff`) with its interface held to release 1.0's, and releases 1.0,
1.1, 1.2 and 1.3. Release 1.4's three repairs are specified (specification,
sections 5.2, 6.2, 7.3 and 15; interface, sections 3.1 and 4), tested by
three extended runs that fail on the release 1.3 RTL and pass on the
repaired RTL and the ECO netlists, built as a scripted ECO on the routed
counter clear top and signed off as the level `dtp_top_1_4` (T18), with
every project check passing on its netlists. Release 1.3's counter read and clear is specified
(specification, section 14; interface, sections 3.2 and 4; integration
notes, section 4), reviewed (Design review record, section 7, rows C0 to
C10 and E1 to E5), built as a scripted ECO on the routed top and signed
off as the level `dtp_top_counter_clear` (T17 and R10, with the release
bars), with every project check passing on T17's netlists and on R10's,
which rebuilt them byte for byte, and the release 1.2 bench passing on the
patched RTL and on the ECO netlists. Release 1.1's own targets are met: 2,812 fewer synthesized top
cells, 3,484 fewer after routing, and 12.1 mW less power on the workload.
Release 1.2 gives each survivor of release 1.1 a test or a reason: the
fine_bins run catches dtp_top 0, every run checks the margin that keeps an
event from meeting a write-back (dtp_quad 93), and the specification states
why no sweep reaches the sweep counter's limit (dtp_top 6, dtp_quad 99).
The top's planned size is corrected to its synthesized count of 14,552
cells (specification, section 9.9; review row R14).

Open: the channel between the partition rows is 41.58 um, over the 40 um
limit for a plain channel, and stays so until a new top layout (listed in
`signoff/pending`). Release 1.4 has no release run from a clean checkout
yet (Status of release 1.4). In R10, four mutants of the top (three where sign-off sets control
mutant 110 aside), three of the ECO level and two of the partition survive
at the normal draw, and four, three and three at the release bars,
although the `mutants` check passes its bars at every level. None is
reached by a legal stimulus at a block port in zero-delay simulation, and
each is listed with its reason in
[runs/mutants.rst](runs/mutants.rst). The kit's density rules are not met
without metal fill, which the block leaves to the chip
([runs/decks.rst](runs/decks.rst)); on the ECO's GDS they miss the same
rules as on T16's, each within 0.08 point (ECO run record, section 6.2).
The decks were not run again on R7's or R10's GDS, which differ from R6's
and T17's only in their time stamps. The top's wire is 8%
longer than in release 1.0, since the scan chains keep each queue entry's
flops together. The SPEF files of each level carry one nominal extraction,
which sign-off and the ECO stage scale by corner, and so flat timing reads
the files as written. The counter_clear run does not cut a `PAD_WORDS` alias
read with an hclk reset, nor stop link_clk around one, and the races that
the reset-less held bits and the minimum hresetn pulse close cannot be
shown by its zero-delay simulation (Design review record, section 7). Each run record in [runs/](runs/) lists what it left
unchecked.

## Build and test

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with
the IHP SG13G2 PDK in `$PDK_ROOT`. The test command is

    make ci

which runs the bench, mutants and coverage of both levels through
`signoff`, the five-bin workload against the model, the bad case of the
bench's write-back check (a sweep without the drain), the four-state
simulation and its bad case, the simulation of the distributor's queue
entry writes and its bad case, the partition flow through placement with
its floorplan and scan check and the bad case that the check must catch,
the early sign-off checks of both levels, the check of the synthesized
top's 128 queue entry gates and its bad case, the top's floorplan check
with its bad case, and for the counter clear ECO the bench, mutants and
coverage on the patched sources, the bad case of a counter that restarts
one cycle late, and the early check of the resynthesized patched RTL, and
the same for the release 1.4 ECO, whose bad case runs the extended
testbench on the release 1.3 RTL (`make repairs-bad`). The top's floorplan
check passes a failed item only where `signoff/pending` lists it as a miss
under `top-check`, and its bad case also runs the miss list without that
row. `.ci/run` calls it. Each stage of the flow is a make target
(`make quad-final`, `make top-final`), with its database under
`build/<level>/`. `make signoff` rebuilds both levels to GDS, the ECO stage
included, the counter clear ECO on the routed top (`make eco-final`, under
`build/dtp_top_counter_clear/`) and the release 1.4 ECO on the counter clear
top (`make e14-final`, under `build/dtp_top_1_4/`), runs `signoff` on the
partition, the top and both ECO levels, and then the project's own checks
on the release and on each ECO, each with the bad case that it must catch.
`make eco-checks` and `make e14-checks` run one ECO's checks alone. `make
handoff` packs the hand-off set, with the top from the release 1.4 ECO,
into `build/handoff/` and compares the top's interface with release 1.0's,
`make entry-gate-slack` and `make eco-entry-gate-slack` report the
slack of the queue entry gates' enables at each corner, and `make antenna-strict density` runs the kit's
stricter antenna deck and its density rules on both GDS files.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | reference model and self-checking top-level testbench |
| eco/ | the patches of the RTL and of the testbench and model of the counter clear ECO and of the release 1.4 ECO, their design files, and the endpoints of the release 1.4 patch |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage, the counter clear edit, and the cone patch and edit of release 1.4 |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and review record |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the checks must reject |
| tests/fixtures/ | release 1.0's interface table, which the hand-off check compares against |
