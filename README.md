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

<img src="runs/dtp_top_routed.png" width="420" alt="dtp_top routed, run T11">

*dtp_top routed (run T11): the four partitions around the spine, the FIFO
SRAMs at its south end.*

## Status of release 1.0

Release 1.0 is built from commit `72378a0`. Run R4, one `make signoff` on a
clean checkout of that commit with `build/` linked to an empty folder,
rebuilt both levels from synthesis to GDS in 2 h 5 min and gave SIGNOFF PASS
for `dtp_quad` (30 checks) and `dtp_top` (31 checks). Every project check
and every bad case passed, and `signoff/pending` is empty. `signoff run
--release` then passed at both levels, and `make handoff` packed the
hand-off set. Later commits add records and documents, fix the decks' report
path, and add a bench of the partition's own ports to its sign-off
configuration. Run R5, a `make signoff` of commit `421246c` on a copy of
R4's build (nothing was rebuilt), again gave SIGNOFF PASS at both levels and
passed every project check. Commit `72378a0` carries the tag `v1.0`. The
release is recorded in [runs/release.rst](runs/release.rst), and the earlier
sign-off runs in [runs/signoff_runs.rst](runs/signoff_runs.rst).

## Targets and results

The figures below come from the release run R4 on commit `72378a0`
(partition run Q10, top run T11). Slack and clock figures are sign-off's, on
extracted parasitics, unless a project check is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 events per cycle sustained | 4.0 | bench workload, both levels |
| Sweep of a quadrant | at most 1,100 cycles | 1,073 | bench workload |
| Setup, func, slow corner | no negative slack | partition +0.700 ns, top +0.211 ns, flat +0.482 ns | Q10, T11, flat-timing |
| Hold, func and shift, all corners | no negative slack | partition +0.086 ns, top +0.070 ns, flat +0.061 ns | Q10, T11, flat-timing |
| Recovery and removal | met at slow and fast corners | met, flat removal +0.097 ns at worst | T11, flat-timing |
| core_clk insertion delay, flat | at most 5.1 ns | 2.919 ns slow, 1.292 ns fast | T11, clock-insertion |
| core_clk skew, flat | at most 0.8 ns | 0.252 ns slow, 0.107 ns fast | T11, clock-insertion |
| Static IR drop | at most 3% (2.0% partition, 1.0% top) | 0.08% partition, 0.07% top | Q10, T11 |
| Slew, load and fanout | within Liberty's and the SDC's limits | met at both levels | Q10, T11 |
| Partition utilization | 52% | 52.2% | Q10, quad-utilization |
| Die area | partition at most 975,000 um2, top at most 6,071,000 um2 | 974,529 um2 and 6,070,411 um2 | Q10, T11 |
| DRC, LVS, antenna | clean | 0 markers, LVS pass, no antenna fault at both levels | Q10, T11 |
| Kit's stricter antenna deck | ratio 200, up to 220 may stand | worst 214.9, no gate over 220 at both levels | Q10, T11, antenna-strict |
| Stop and restart run on netlists | under 50,000 cycles, bit for bit | 41,174 cycles, every word matches; each domain reset alone passes too | T11, stops-netlist |
| Placed cells of both levels | about 64,000 | 58,937 (four partitions of 8,181 and the top's 26,213) | Q10, T11 |
| Partition cells | about 13,000 | 4,461 synthesized, 8,181 after routing | Q10 |
| Top cells | about 12,000 | 17,364 synthesized, 26,213 after routing | T11 |
| Sign-off | SIGNOFF PASS at both levels | PASS at both levels | Q10, T11 |

## Status

RTL freeze is declared at commit `9a4dc9b`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit. No
RTL has changed since.

Closed: specification, interface and integration notes, reference model and
testbench (ten runs, all passing on RTL and on the netlists of both levels),
mutant and coverage checks of both levels in CI, the RTL of every unit,
constraints of both levels and modes, the flow of both levels from synthesis
to GDS with its ECO stage, the floorplan checks of both levels in CI,
sign-off of both levels from an empty build folder (R4), the shift-mode
clock balance, port buffers, the FIFO SRAM pins, hold on extracted
parasitics, flat timing on joined parasitics with the partitions' views
within 0.03 ns of flat timing on the paths out of a partition, the kit's
stricter antenna deck, the hand-off set (`make handoff`), and release 1.0.

Open: in release 1.0 three mutants survive the testbench at each level,
although the `mutants` check passes its bars. Each is a weakness of the
testbench. Four change no port of the top in any state that the bench
reaches, and two show only at a partition pin, which the top's bench may not
read. A bench of the partition's own ports, added after the release, catches
one of those two in every sign-off run but a release, so five stay open
([runs/mutants.rst](runs/mutants.rst)). The kit's density rules are not met without
metal fill, which the block leaves to the chip
([runs/decks.rst](runs/decks.rst)). The typical corner is not timed flat.
The top synthesizes to 17,364 cells against the estimate of 12,000 (review
row R14, missed). Each run record in [runs/](runs/) lists what it left
unchecked.

## Build and test

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with
the IHP SG13G2 PDK in `$PDK_ROOT`. The test command is

    make ci

which runs the bench, mutants and coverage of both levels through
`signoff`, the five-bin workload against the model, the four-state
simulation and its bad case, the partition flow through placement with its
floorplan and scan check and the bad case that the check must catch, the
early sign-off checks of both levels, and the top's floorplan check with
its bad case. `.ci/run` calls it. Each stage of the flow is a make target
(`make quad-final`, `make top-final`), with its database under
`build/<level>/`. `make signoff` rebuilds both levels to GDS, the ECO stage
included, runs `signoff` on each and then the project's own checks, each
with the bad case that it must catch. `make handoff` packs the hand-off set
into `build/handoff/`, and `make antenna-strict density` runs the kit's
stricter antenna deck and its density rules on both GDS files.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | reference model and self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks and reports |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface, integration notes and review record |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the checks must reject |
