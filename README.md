# Carmel-DTP depth tracker

Carmel-DTP is the per-pixel depth tracker of a 64x64 SPAD flash lidar
receiver, built in IHP SG13G2 at 115 MHz. It takes up to four photon events
per cycle from the TDC array, counts each into a six-bin histogram on its
pixel's range gate, moves every pixel's gate toward the centroid of its
returns once per sub-frame, and sends one 16-bit result per pixel on a 64-bit
valid/ready stream. The block is one top level, `dtp_top`, and four copies of
the hardened quadrant partition `dtp_quad`, with 18 two-port 512x32 SRAMs.
The specification is [doc/plan.rst](doc/plan.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review record is
[doc/design_review.rst](doc/design_review.rst).

<img src="runs/dtp_top_routed.png" width="420" alt="dtp_top routed, run T6">

*dtp_top routed (run T6): the four partitions around the spine, the FIFO
SRAMs at its south end.*

## Targets and results

The design is **not signed off**. The partition passes sign-off whole (run
Q8); the top does not (run T6), and its misses are listed in
[signoff/pending](signoff/pending). The figures below come from the runs
named, on the RTL of commit `9a4dc9b` and the flow of commit `6362687`.
Slack and clock figures are those of the sign-off runs, with extracted
parasitics, unless the run is a placement run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 events per cycle sustained | 4.0 | bench workload |
| Sweep of a quadrant | at most 1,100 cycles | 1,073 | bench workload |
| core_clk insertion delay, flat | at most 5.1 ns | 3.009 ns slow, 1.303 ns fast | T6, clock-insertion |
| core_clk skew, flat | at most 0.8 ns | 0.479 ns slow, 0.188 ns fast | T6, clock-insertion |
| Static IR drop | at most 3% (2.0% partition, 1.0% top) | 0.08% partition, 0.07% top | Q8, T6 |
| Recovery and removal | met at slow and fast corners | met in func mode; shift removal -0.046 ns flat | T6, flat-timing |
| Setup, slow corner, func | no negative slack | partition +0.678 ns, top +0.267 ns, flat +0.346 ns | Q8, T6 |
| Hold, func | no negative slack | partition +0.111 ns, top -0.002 ns, flat -0.099 ns | Q8, T6 |
| Hold, shift | no negative slack | partition +0.111 ns, top -1.342 ns | Q8, T6 |
| Partition utilization | 52% | 52.2% | Q8, quad-utilization |
| DRC, LVS | clean | 0 markers and pass at both levels | Q8, T6 |
| Stop and restart run on netlists | under 50,000 cycles, bit for bit | 41,174 cycles, every word matches | T6, stops-netlist |
| Partition cells | about 13,000 | 4,477 synthesized, 8,193 routed | Q8 |
| Top cells | about 12,000 | 17,364 synthesized, 25,767 placed | T6 |
| Sign-off | SIGNOFF PASS at both levels | dtp_quad PASS; dtp_top OPEN, 27 checks pass and slack, clocks and electrical are pending | Q8, T6 |

## Status

RTL freeze is declared at commit `9a4dc9b`. A later RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Closed: specification and interface, reference model and testbench (ten
runs, all passing on RTL and on both netlists from random starts), mutants
and coverage of both levels in CI, the RTL of every unit, constraints of
both levels and modes, the flow of both levels from synthesis to GDS and
the partition's views, the partition's sign-off (SIGNOFF PASS, Q8), and the
project's own checks, of which five pass ([runs/own_checks.rst](runs/own_checks.rst)).

Open: the top's shift-mode hold and port skew (the hclk and link_clk trees
arrive 1.5 ns ahead of the core tree under scan_clk), its port buffers, the
slew and load at two FIFO SRAMs, a 0.002 ns func hold miss, and the flat
hold of the partitions' result paths. Each stands in
[signoff/pending](signoff/pending) with its figure and cause, and the run
records in [runs/](runs/) list what each run left unchecked.

## Build and test

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with
the IHP SG13G2 PDK in `$PDK_ROOT`. The test command is

    make ci

which runs the bench, mutants and coverage of both levels through
`signoff`, the five-bin workload against the model, the four-state
simulation and its bad case, the partition flow through placement with its
floorplan and scan check and the bad case that the check must catch, and the
early sign-off checks of both levels. `.ci/run` calls it. Each stage of the
flow is a make target (`make quad-final`, `make top-final`), with its
database under `build/<level>/`. `make signoff` rebuilds both levels to GDS
and runs `signoff` on each and then the project's own checks. It runs
outside CI, and it has not yet been run end to end as one command: the runs
recorded here ran its steps one by one.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | reference model and self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits and the pending list |
| doc/ | specification, interface and review record |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the checks must reject |
