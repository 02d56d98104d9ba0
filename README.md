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

<img src="runs/dtp_top_placed.png" width="420" alt="dtp_top placed, run T2">

*dtp_top after placement (run T2): the four partitions around the spine,
the FIFO SRAMs at its south end.*

## Targets and results

The design is **not signed off**. It has been taken through placement at
both levels; no clock tree, routing, extraction or sign-off run exists yet.
The figures below come from the runs named, on the RTL and flow of commit `06212be`; the bench figures from CI on the same RTL.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | 4.0 events per cycle sustained | 4.0 | bench workload |
| Sweep of a quadrant | at most 1,100 cycles | 1,073 | bench workload |
| Placed setup slack, slow corner, func | no worse than -0.43 ns | dtp_quad +1.133 ns, dtp_top +0.701 ns | Q3, T2 |
| Partition utilization | 52% after routing | 46.4% placed | Q3 |
| Partition cells | about 13,000 | 4,477 synthesized, 7,224 placed | Q3 |
| Top cells | about 12,000 | 17,476 synthesized, 23,461 placed | T1, T2 |
| core_clk insertion delay | at most 5.1 ns | not measured, no clock tree | - |
| core_clk skew | at most 0.8 ns | not measured, no clock tree | - |
| Static IR drop | at most 3% (2.0% partition, 1.0% top) | not measured | - |
| Recovery and removal | met at slow and fast corners | not measured | - |
| Sign-off | SIGNOFF PASS at both levels | lock, design, bench and mutants pass; the rest not run | CI |

## Status

Closed: specification and interface, reference model and testbench (ten
runs, all passing on RTL), the RTL of every unit, constraints of both levels
and modes, synthesis, floorplan, scan replacement and stitching, power grid
and placement of both levels, the floorplan and scan check of the placed
partition, and the early sign-off checks of both levels.

Open: clock trees, routing, GDS and the hand-off views of the routed
partition, the full sign-off runs and the project's own checks (flat timing,
insertion and skew, four-state simulation, scan shift, the stop run on
netlists), coverage, and RTL freeze. The run records in [runs/](runs/) list
what each run left unchecked.

## Build and test

The project needs these installed tools: `signoff` (the sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog and KLayout, with
the IHP SG13G2 PDK in `$PDK_ROOT`. The test command is

    make ci

which runs the bench and mutants of both levels through `signoff`, the
five-bin workload against the model, the partition flow through placement,
its floorplan and scan check with the bad case that the check must catch,
and the early sign-off checks of both levels. `.ci/run` calls it. Each stage
of the flow is a make target (`make quad-place`, `make top-place`), and its
database lands under `build/<level>/`.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| model/, tb/ | reference model and self-checking top-level testbench |
| constraints/ | SDC by level and mode |
| flow/ | Yosys and OpenROAD scripts, one per stage |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration and the locked limits |
| doc/ | specification, interface and review record |
| runs/ | run table, run records and layout pictures |
| tests/cases/ | inputs that the checks must reject |
