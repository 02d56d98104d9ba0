# ------------------------------------------------------------------
# checks.mk   The project's own sign-off checks
# ------------------------------------------------------------------

CHECKS ?= $(BUILD)/checks
ECO_CHECKS := $(BUILD)/checks_counter_clear
E14_CHECKS := $(BUILD)/checks_1_4
CHECK_THREADS := 3
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

KIT_MODELS := $(SRAM_MODEL)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(CELL_MODEL)/sg13g2_stdcell.v $(CELL_MODEL)/sg13g2_udp.v

.PHONY: four-state four-state-bad quad-utilization quad-utilization-bad
.PHONY: flat-timing flat-timing-bad clock-insertion clock-insertion-bad clock-insertion-gated-bad scan-shift scan-shift-bad
.PHONY: stops-netlist stops-netlist-bad queue-gates queue-gates-bad
.PHONY: queue-writes queue-writes-bad

# ------------------------------------------------------------------
# Four-state simulation of the top RTL
# ------------------------------------------------------------------

FOUR_STATE_RTL ?= $(dtp_top_RTL)
FOUR_STATE_OUT ?= $(CHECKS)/four_state

four-state:
	mkdir -p $(FOUR_STATE_OUT)
	iverilog -g2012 -o $(FOUR_STATE_OUT)/bench.vvp -s four_state_tb \
	    $(FOUR_STATE_RTL) $(KIT_MODELS) scripts/four_state_tb.sv > $(FOUR_STATE_OUT)/build.log 2>&1
	timeout 600 vvp -n $(FOUR_STATE_OUT)/bench.vvp | tee $(FOUR_STATE_OUT)/run.log
	grep -q "^PASS four-state" $(FOUR_STATE_OUT)/run.log

# A reset synchronizer without its reset leaves the core and link domains unknown
four-state-bad:
	rm -rf $(CHECKS)/four_state_bad
	mkdir -p $(CHECKS)/four_state_bad
	cp --parents $(dtp_top_RTL) $(CHECKS)/four_state_bad
	patch -s -d $(CHECKS)/four_state_bad -p1 < tests/cases/four_state_bad.patch
	! $(MAKE) --no-print-directory four-state FOUR_STATE_OUT=$(CHECKS)/four_state_bad \
	    FOUR_STATE_RTL="$(addprefix $(CHECKS)/four_state_bad/,$(dtp_top_RTL))" > $(CHECKS)/four_state_bad.log 2>&1
	grep -q "^FAIL four-state: [1-9][0-9]* of" $(CHECKS)/four_state_bad/run.log
	@echo "unknown outputs caught"

# ------------------------------------------------------------------
# Bank queue writes of the distributor alone
# ------------------------------------------------------------------

QUEUE_WRITES_FILES := rtl/dtp_pkg.sv rtl/dtp_clock_gate.sv rtl/dtp_counter.sv rtl/dtp_distributor.sv
QUEUE_WRITES_RTL   ?= $(QUEUE_WRITES_FILES)
QUEUE_WRITES_OUT   ?= $(CHECKS)/queue_writes

queue-writes:
	mkdir -p $(QUEUE_WRITES_OUT)
	iverilog -g2012 -o $(QUEUE_WRITES_OUT)/bench.vvp -s queue_write_tb $(QUEUE_WRITES_RTL) \
	    $(CELL_MODEL)/sg13g2_stdcell.v $(CELL_MODEL)/sg13g2_udp.v scripts/queue_write_tb.sv > $(QUEUE_WRITES_OUT)/build.log 2>&1
	timeout 300 vvp -n $(QUEUE_WRITES_OUT)/bench.vvp | tee $(QUEUE_WRITES_OUT)/run.log
	grep -q "^PASS queue writes" $(QUEUE_WRITES_OUT)/run.log

# Entry slots summed in three bits, so writes past entry 15 open no gate
queue-writes-bad:
	rm -rf $(CHECKS)/queue_writes_bad
	mkdir -p $(CHECKS)/queue_writes_bad
	cp --parents $(QUEUE_WRITES_FILES) $(CHECKS)/queue_writes_bad
	patch -s -d $(CHECKS)/queue_writes_bad -p1 < tests/cases/queue_writes_bad.patch
	! $(MAKE) --no-print-directory queue-writes QUEUE_WRITES_OUT=$(CHECKS)/queue_writes_bad \
	    QUEUE_WRITES_RTL="$(addprefix $(CHECKS)/queue_writes_bad/,$(QUEUE_WRITES_FILES))" > $(CHECKS)/queue_writes_bad.log 2>&1
	grep "^FAIL queue writes: [1-9][0-9]* gate" $(CHECKS)/queue_writes_bad/run.log
	@echo "unwrapped entry slot caught"

# ------------------------------------------------------------------
# Partition utilization
# ------------------------------------------------------------------

QUAD_DB ?= $(QUAD)/final.odb

# Halos as the partition floorplan draws them
UTILIZATION_SETTINGS := HALO_EAST=10 HALO_PINS=4 UTILIZATION=52 TOLERANCE=2

quad-utilization:
	mkdir -p $(CHECKS)
	DB=$(QUAD_DB) $(UTILIZATION_SETTINGS) $(CHECK_OPENROAD) scripts/quad_utilization.tcl 2>&1 | tee $(CHECKS)/quad_utilization.log

# A core 200 um wider than the cells need
quad-utilization-bad:
	mkdir -p $(CHECKS)
	DB=$(QUAD_DB) BAD=$(CHECKS)/quad_utilization_bad.odb $(CHECK_OPENROAD) tests/cases/quad_utilization_bad.tcl > $(CHECKS)/quad_utilization_bad.log 2>&1
	! DB=$(CHECKS)/quad_utilization_bad.odb $(UTILIZATION_SETTINGS) $(CHECK_OPENROAD) scripts/quad_utilization.tcl >> $(CHECKS)/quad_utilization_bad.log 2>&1
	grep -q "^FAIL utilization: [0-9.]*% " $(CHECKS)/quad_utilization_bad.log
	@echo "oversized core caught"

# ------------------------------------------------------------------
# Flat timing and clocks of both levels
# ------------------------------------------------------------------

TOP_NETLIST     ?= $(TOP)/dtp_top.v
QUAD_NETLIST    ?= $(QUAD)/dtp_quad.v
TOP_PARASITICS  ?= $(TOP)/dtp_top
QUAD_PARASITICS ?= $(QUAD)/dtp_quad
QUAD_LIBS       ?= $(QUAD)/dtp_quad
FLAT            := $(CHECKS)/flat
FLAT_CASE       := tests/cases/flat_join
FLAT_STA         = timeout 3600 sta -no_init -threads $(CHECK_THREADS) -exit

.PHONY: flat-parasitics flat-parasitics-bad flat-parasitics-case clock-summary boundary-paths

# Environment of a session of one mode and corner
flat_env = MODE=$(1) CORNER=$(2) TOP_NETLIST=$(TOP_NETLIST) QUAD_NETLIST=$(QUAD_NETLIST) \
           PARASITICS=$(FLAT)/parasitics_$(2).spef \
           SDC=constraints/dtp_top_$(1).sdc UNCERTAINTY=$(FLAT)/uncertainty_$(1).tcl

# A session's script, log and check, with its verdicts, and the first error
# of a session that stopped without a FAIL line
flat_session = $(FLAT_STA) scripts/$(1).tcl > $(2) 2>&1 || { failed=1; grep -q "^FAIL" $(2) || \
                   echo "FAIL $(3): stopped, $$(grep -m1 "^Error" $(2) || echo "no error") in $(2)"; }; \
               grep "^PASS\|^FAIL" $(2) || { echo "FAIL $(3): no verdict in $(2)"; failed=1; }

CLOCK_LIMITS := INSERTION_NS=5.1 SKEW_NS=0.8 SRAM_NS=0.1 GATED_NS=0.1

$(FLAT)/uncertainty_%.tcl: signoff/dtp_top.limits.toml scripts/locked_uncertainty.py FORCE
	mkdir -p $(@D)
	python3 scripts/locked_uncertainty.py $< $* > $@

# Parasitics of both levels in one file per corner, joined at the partition
# pins. The SPEFs are read without being prerequisites, since make would
# otherwise check the flow stages that write them.
$(FLAT)/parasitics_%.spef: scripts/join_spef.py FORCE
	mkdir -p $(@D)
	python3 scripts/join_spef.py $(TOP_PARASITICS)_$*.spef $(QUAD_PARASITICS)_$*.spef $@ | tee $(FLAT)/join_$*.log

# Flat timing covers every corner, the clock checks and the boundary table
# the slow and fast ones
FLAT_CORNERS         := slow typ fast
FLAT_PARASITICS      := $(FLAT_CORNERS:%=$(FLAT)/parasitics_%.spef)
SLOW_FAST_PARASITICS := $(FLAT)/parasitics_slow.spef $(FLAT)/parasitics_fast.spef

flat-parasitics: $(FLAT_PARASITICS) $(FLAT)/uncertainty_func.tcl
	failed=0; \
	for corner in $(FLAT_CORNERS); do \
	    $(call flat_env,func,$$corner) $(call flat_session,flat_open,$(FLAT)/annotation_$$corner.log,flat parasitics $$corner); \
	    grep "^unannotated" $(FLAT)/annotation_$$corner.log || true; \
	done; \
	test $$failed -eq 0

# The partition's net on res_valid left out of its file
flat-parasitics-bad:
	mkdir -p $(FLAT)
	awk -f tests/cases/flat_parasitics_bad.awk $(QUAD_PARASITICS)_slow.spef > $(FLAT)/dtp_quad_bad_slow.spef
	! python3 scripts/join_spef.py $(TOP_PARASITICS)_slow.spef $(FLAT)/dtp_quad_bad_slow.spef $(FLAT)/parasitics_bad.spef \
	    > $(FLAT)/parasitics_bad.log 2>&1
	grep "^FAIL flat parasitics: u_quad0:res_valid: " $(FLAT)/parasitics_bad.log
	@echo "missing partition side caught"

# A small top with four copies of a small partition, joined and annotated
flat-parasitics-case:
	mkdir -p $(FLAT)/case
	python3 scripts/join_spef.py $(FLAT_CASE)/dtp_top.spef $(FLAT_CASE)/dtp_quad.spef $(FLAT)/case/parasitics.spef
	CORNER=slow TOP_NETLIST=$(FLAT_CASE)/dtp_top.v QUAD_NETLIST=$(FLAT_CASE)/dtp_quad.v \
	    PARASITICS=$(FLAT)/case/parasitics.spef SDC=$(FLAT_CASE)/dtp_top.sdc UNCERTAINTY=/dev/null \
	    $(FLAT_STA) scripts/flat_open.tcl > $(FLAT)/case/annotation.log 2>&1
	grep "^PASS flat parasitics slow" $(FLAT)/case/annotation.log

# One session for each mode and corner, since several corners in one
# session mix their clock latencies
flat-timing: $(FLAT_PARASITICS) $(FLAT)/uncertainty_func.tcl $(FLAT)/uncertainty_shift.tcl
	failed=0; \
	for mode in func shift; do \
	    for corner in $(FLAT_CORNERS); do \
	        $(call flat_env,$$mode,$$corner) $(call flat_session,flat_timing,$(FLAT)/timing_$${mode}_$$corner.log,flat timing $$mode $$corner); \
	    done; \
	done; \
	test $$failed -eq 0

clock-insertion: $(SLOW_FAST_PARASITICS) $(FLAT)/uncertainty_func.tcl
	failed=0; \
	for corner in slow fast; do \
	    $(call flat_env,func,$$corner) $(CLOCK_LIMITS) $(call flat_session,clock_insertion,$(FLAT)/clock_$$corner.log,clock insertion $$corner); \
	done; \
	test $$failed -eq 0

# One SRAM of partition 0 half again slower than its view
flat-timing-bad: $(FLAT)/parasitics_slow.spef $(FLAT)/uncertainty_func.tcl
	! $(call flat_env,func,slow) SDC=tests/cases/flat_timing_bad.sdc $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/timing_bad.log 2>&1
	grep "^FAIL flat timing func slow: setup -" $(FLAT)/timing_bad.log
	@echo "late SRAM read caught"

# Quadrant 0's clock gate eight times slower than its cell
clock-insertion-bad: $(FLAT)/parasitics_slow.spef $(FLAT)/uncertainty_func.tcl
	! $(call flat_env,func,slow) SDC=tests/cases/clock_insertion_bad.sdc $(CLOCK_LIMITS) $(FLAT_STA) scripts/clock_insertion.tcl > $(FLAT)/clock_bad.log 2>&1
	grep "^FAIL clock skew slow" $(FLAT)/clock_bad.log
	@echo "slow quadrant gate caught"

# The queue entry gates half again slower than their cells
clock-insertion-gated-bad: $(FLAT)/parasitics_slow.spef $(FLAT)/uncertainty_func.tcl
	! $(call flat_env,func,slow) SDC=tests/cases/clock_insertion_gated_bad.sdc $(CLOCK_LIMITS) $(FLAT_STA) scripts/clock_insertion.tcl > $(FLAT)/clock_gated_bad.log 2>&1
	grep "^FAIL entry clocks slow: +" $(FLAT)/clock_gated_bad.log
	@echo "late entry branch caught"

# Insertion delay of every clock for the integration notes, failing only on
# a clock that reaches no sink
SUMMARY_CLOCKS := func:core_clk,hclk,link_clk shift:scan_clk

clock-summary: $(SLOW_FAST_PARASITICS) $(FLAT)/uncertainty_func.tcl $(FLAT)/uncertainty_shift.tcl
	failed=0; \
	for entry in $(SUMMARY_CLOCKS); do \
	    mode=$${entry%%:*}; \
	    for corner in slow fast; do \
	        summary=$(FLAT)/clock_summary_$${mode}_$$corner; \
	        $(call flat_env,$$mode,$$corner) CLOCKS="$$(echo $${entry#*:} | tr , ' ')" SUMMARY=$$summary.txt \
	            $(call flat_session,clock_summary,$$summary.log,clock summary $$mode $$corner); \
	    done; \
	done; \
	test $$failed -eq 0

# Worst paths at the partition pins, first through the partition's timing
# view with the top's own parasitics, then flat through the same pins
boundary-paths: $(SLOW_FAST_PARASITICS) $(FLAT)/uncertainty_func.tcl
	failed=0; \
	for corner in slow fast; do \
	    view=$(FLAT)/boundary_view_$$corner; \
	    $(call flat_env,func,$$corner) QUAD_VIEW=$(QUAD_LIBS)_$$corner.lib PARASITICS=$(TOP_PARASITICS)_$$corner.spef \
	        VIEW_PATHS=$$view.tsv $(call flat_session,boundary_paths,$$view.log,boundary view $$corner); \
	    $(call flat_env,func,$$corner) VIEW_PATHS=$$view.tsv BOUNDARY_PATHS=$(FLAT)/boundary_paths_$$corner.tsv \
	        $(call flat_session,boundary_paths,$(FLAT)/boundary_flat_$$corner.log,boundary paths $$corner); \
	done; \
	test $$failed -eq 0
	python3 scripts/boundary_table.py text $(FLAT)/boundary_paths_slow.tsv $(FLAT)/boundary_paths_fast.tsv | tee $(FLAT)/boundary_paths.txt
	python3 scripts/boundary_table.py rst $(FLAT)/boundary_paths_slow.tsv $(FLAT)/boundary_paths_fast.tsv > $(FLAT)/boundary_paths.rst

# ------------------------------------------------------------------
# Scan shift through the netlists of both levels
# ------------------------------------------------------------------

SCAN_OUT ?= $(CHECKS)/scan
SCAN_TOP ?= $(TOP_NETLIST)

# Icarus loses bits behind a clock tree when a register's output changes
# in the time step of its clock edge, so every register gets 0.1 ns.
scan-shift:
	python3 scripts/register_delays.py $(CELL_MODEL)/sg13g2_stdcell.v $(SCAN_TOP) $(QUAD_NETLIST) 0.1 $(SCAN_OUT)
	iverilog -g2012 -gspecify -o $(SCAN_OUT)/bench.vvp -s scan_shift_tb $(SCAN_OUT)/dtp_top.v $(SCAN_OUT)/dtp_quad.v \
	    $(KIT_MODELS) scripts/scan_shift_tb.sv > $(SCAN_OUT)/build.log 2>&1
	timeout 3600 vvp -n $(SCAN_OUT)/bench.vvp +sdf=$(SCAN_OUT)/registers.sdf > $(SCAN_OUT)/run.log 2>&1
	grep "^chain\|^PASS\|^FAIL" $(SCAN_OUT)/run.log
	! grep -m5 "SDF ERROR" $(SCAN_OUT)/run.log
	grep -q "^PASS scan shift" $(SCAN_OUT)/run.log

# Partition 0 with its scan enable tied low
scan-shift-bad:
	mkdir -p $(CHECKS)/scan_bad
	sed -f tests/cases/scan_shift_bad.sed $(TOP_NETLIST) > $(CHECKS)/scan_bad/dtp_top_bad.v
	! $(MAKE) --no-print-directory scan-shift SCAN_OUT=$(CHECKS)/scan_bad SCAN_TOP=$(CHECKS)/scan_bad/dtp_top_bad.v \
	    > $(CHECKS)/scan_bad.log 2>&1
	grep "^FAIL scan shift: 2 of 16 chains" $(CHECKS)/scan_bad/run.log
	@echo "held scan enable caught"

# ------------------------------------------------------------------
# Stop and restart run on the netlists of both levels
# ------------------------------------------------------------------

STOPS_OUT     ?= $(CHECKS)/stops
STOPS_TOP     ?= $(TOP_NETLIST)
STOPS_RUN     := +test=stops +seed=2 +period_ns=8.695
STOPS_RESETS  := core_reset hclk_reset link_reset
TYPICAL_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# The stop run, under 50,000 core cycles, and then each domain reset alone
# while the others run, on the same netlists.
# Verilator does not run the kit's sequential primitives, so the cells come
# from Liberty, and the clock gate, which Liberty leaves without a
# function, from its own model.
stops-netlist:
	mkdir -p $(STOPS_OUT)
	yosys -q -p "read_liberty -ignore_miss_func $(TYPICAL_CELLS); write_verilog -noattr $(STOPS_OUT)/cells.v"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(CHECK_THREADS) \
	    --top-module dtp_top_tb --Mdir $(STOPS_OUT)/obj -o bench \
	    rtl/dtp_pkg.sv $(STOPS_OUT)/cells.v scripts/clock_gate_model.sv $(STOPS_TOP) $(QUAD_NETLIST) \
	    $(SRAM_MODEL)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv > $(STOPS_OUT)/build.log 2>&1
	timeout 3600 $(STOPS_OUT)/obj/bench $(STOPS_RUN) > $(STOPS_OUT)/run.log 2>&1 || true
	tail -3 $(STOPS_OUT)/run.log
	for test in $(STOPS_RESETS); do \
	    timeout 3600 $(STOPS_OUT)/obj/bench +test=$$test +seed=2 +period_ns=8.695 > $(STOPS_OUT)/$$test.log 2>&1 || true; \
	    tail -2 $(STOPS_OUT)/$$test.log; \
	done
	cycles=$$(sed -n 's/^run stops: .*, \([0-9]*\) cycles$$/\1/p' $(STOPS_OUT)/run.log); \
	verdict=$$(grep -m1 "^BENCH " $(STOPS_OUT)/run.log || echo "no verdict"); \
	if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $(STOPS_OUT)/run.log || [ -z "$$cycles" ] || [ $$cycles -ge 50000 ]; then \
	    echo "FAIL stops on netlists: $$verdict in $${cycles:-unknown} core cycles, under 50000 wanted"; \
	    exit 1; \
	fi; \
	resets=""; \
	for test in $(STOPS_RESETS); do \
	    log=$(STOPS_OUT)/$$test.log; \
	    count=$$(sed -n "s/^run $$test: .*, \([0-9]*\) cycles$$/\1/p" $$log); \
	    if [ "$$(grep -m1 '^BENCH ' $$log)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log || [ -z "$$count" ]; then \
	        echo "FAIL stops on netlists: $$test without a pass in $$log"; \
	        exit 1; \
	    fi; \
	    resets="$$resets, $$test $$count"; \
	done; \
	echo "PASS stops on netlists: $$cycles core cycles$$resets, every stream word as the model gives it"

# Partition 2 never told to sweep
stops-netlist-bad:
	mkdir -p $(CHECKS)/stops_bad
	sed -f tests/cases/stops_netlist_bad.sed $(TOP_NETLIST) > $(CHECKS)/stops_bad/dtp_top_bad.v
	! $(MAKE) --no-print-directory stops-netlist STOPS_OUT=$(CHECKS)/stops_bad STOPS_TOP=$(CHECKS)/stops_bad/dtp_top_bad.v \
	    > $(CHECKS)/stops_bad.log 2>&1
	grep "^FAIL stops on netlists: BENCH FAIL" $(CHECKS)/stops_bad.log
	@echo "partition without sweeps caught"

# ------------------------------------------------------------------
# Release 1.2 bench on the ECO netlists
# ------------------------------------------------------------------

# Every run of the frozen bench on the netlists of the counter clear ECO,
# built as for the stop run, so that software written for release 1.2
# sees no change
RELEASE_BENCH_OUT  := $(ECO_CHECKS)/release_bench
RELEASE_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: release-bench-eco-netlist

release-bench-eco-netlist:
	mkdir -p $(RELEASE_BENCH_OUT)
	yosys -q -p "read_liberty -ignore_miss_func $(TYPICAL_CELLS); write_verilog -noattr $(RELEASE_BENCH_OUT)/cells.v"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j $(CHECK_THREADS) \
	    --top-module dtp_top_tb --Mdir $(RELEASE_BENCH_OUT)/obj -o bench \
	    rtl/dtp_pkg.sv $(RELEASE_BENCH_OUT)/cells.v scripts/clock_gate_model.sv $(ECO)/dtp_top.v $(QUAD_NETLIST) \
	    $(SRAM_MODEL)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	    model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv > $(RELEASE_BENCH_OUT)/build.log 2>&1
	failed=0; \
	for run in $(RELEASE_BENCH_RUNS); do \
	    log=$(RELEASE_BENCH_OUT)/$$run.log; \
	    timeout 1800 $(RELEASE_BENCH_OUT)/obj/bench $$(echo $$run | tr , ' ') +period_ns=8.695 > $$log 2>&1 || true; \
	    verdict=$$(grep -m1 "^BENCH " $$log || echo "no verdict"); \
	    if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	        echo "FAIL release bench on ECO netlists: $$run, $$verdict"; failed=$$((failed + 1)); \
	    fi; \
	done; \
	if [ $$failed -ne 0 ]; then exit 1; fi; \
	echo "PASS release bench on ECO netlists: $(words $(RELEASE_BENCH_RUNS)) runs of the release 1.2 bench"

# ------------------------------------------------------------------
# Queue entry gates of the top netlist
# ------------------------------------------------------------------

# The synthesized netlist by default. Sign-off runs the check on the final
# netlist, where clock buffers sit between each gate and its flops.
GATES_NETLIST ?= $(TOP)/synth.v
GATES_BAD     := $(CHECKS)/queue_gates_bad

queue-gates:
	mkdir -p $(CHECKS)
	python3 scripts/check_queue_gates.py $(GATES_NETLIST) | tee $(CHECKS)/queue_gates.log

# Entry 37 on the root clock and a hold mux on the first bit of entry 5
queue-gates-bad:
	mkdir -p $(GATES_BAD)
	python3 tests/cases/queue_gates_bad.py $(GATES_NETLIST) $(GATES_BAD)/dtp_top_bad.v > $(GATES_BAD)/check.log
	! python3 scripts/check_queue_gates.py $(GATES_BAD)/dtp_top_bad.v >> $(GATES_BAD)/check.log 2>&1
	grep "^FAIL queue gates: 127 of 128 entry gates, missing g_entry\[37\]$$" $(GATES_BAD)/check.log
	grep "^FAIL queue gates: 21 entry flops clocked from no entry gate: u_distributor.entry\[777\]" $(GATES_BAD)/check.log
	grep "^FAIL queue gates: hold mux on 1 entry flop: u_distributor.entry\[105\].*queue_hold_mux" $(GATES_BAD)/check.log
	@echo "missing gate and hold mux caught"

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# Each check, then the bad case that it must fail on
SIGNOFF_CHECKS := flat-parasitics flat-parasitics-bad flat-timing flat-timing-bad clock-insertion clock-insertion-bad \
                  clock-insertion-gated-bad quad-utilization quad-utilization-bad four-state four-state-bad \
                  scan-shift scan-shift-bad stops-netlist stops-netlist-bad queue-gates queue-gates-bad

.PHONY: signoff

# The same checks on the counter clear ECO, each in a folder of its own,
# with the release 1.2 bench and the bad cases of the ECO after them
ECO_CHECKS_ENV := CHECKS=$(ECO_CHECKS) TOP_NETLIST=$(ECO)/dtp_top.v TOP_PARASITICS=$(ECO)/dtp_top \
                  FOUR_STATE_RTL="$(ECO_RTL)" GATES_NETLIST=$(ECO)/dtp_top.v
ECO_SIGNOFF_CHECKS := flat-parasitics flat-timing flat-timing-bad clock-insertion clock-insertion-bad \
                      clock-insertion-gated-bad four-state scan-shift scan-shift-bad \
                      stops-netlist stops-netlist-bad queue-gates
ECO_OWN_CHECKS     := release-bench-eco-rtl release-bench-eco-netlist counter-clear-late-bad

# The same checks again on the release 1.4 ECO, with the release 1.3 bench
# and the bad case of the repairs after them
E14_CHECKS_ENV := CHECKS=$(E14_CHECKS) TOP_NETLIST=$(E14)/dtp_top.v TOP_PARASITICS=$(E14)/dtp_top \
                  FOUR_STATE_RTL="$(E14_RTL)" GATES_NETLIST=$(E14)/dtp_top.v
E14_OWN_CHECKS := release-bench-e14-rtl release-bench-e14-netlist repairs-bad

# A shell loop that runs each check or step of $(1) with the settings $(2), counts
# it in passed or failed, and names it with the suffix $(3)
comma := ,
run_checks = for check in $(1); do \
	    echo "=== $$check$(3)"; \
	    if $(MAKE) --no-print-directory $(2) $$check; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: $$check$(3)"; fi; \
	done;

.PHONY: signoff eco-checks

signoff: export GATES_NETLIST = $(TOP_NETLIST)

# Both levels and the ECO to GDS, with the ECO's resynthesized netlist that
# its sign-off compares against, the sign-off command on each, then the
# project's own checks. Every step runs, and the last line counts them.
signoff: quad-final quad-abstract top-final eco-final eco-synth e14-final e14-synth
	@passed=0; failed=0; \
	for level in dtp_quad dtp_top dtp_top_counter_clear dtp_top_1_4; do \
	    echo "=== signoff run signoff/$$level.toml"; \
	    if signoff run signoff/$$level.toml; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "FAILED: signoff $$level"; fi; \
	done; \
	$(call run_checks,$(SIGNOFF_CHECKS)) \
	$(call run_checks,$(ECO_SIGNOFF_CHECKS),$(ECO_CHECKS_ENV),$(comma) counter clear ECO) \
	$(call run_checks,$(ECO_OWN_CHECKS)) \
	$(call run_checks,$(ECO_SIGNOFF_CHECKS),$(E14_CHECKS_ENV),$(comma) release 1.4 ECO) \
	$(call run_checks,$(E14_OWN_CHECKS)) \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The release 1.4 ECO's checks alone, on what BUILD holds
.PHONY: e14-checks
e14-checks:
	@passed=0; failed=0; \
	$(call run_checks,$(ECO_SIGNOFF_CHECKS),$(E14_CHECKS_ENV),$(comma) release 1.4 ECO) \
	$(call run_checks,$(E14_OWN_CHECKS)) \
	echo "e14 checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The ECO's own checks alone, on what BUILD holds
eco-checks:
	@passed=0; failed=0; \
	$(call run_checks,$(ECO_SIGNOFF_CHECKS),$(ECO_CHECKS_ENV),$(comma) counter clear ECO) \
	$(call run_checks,$(ECO_OWN_CHECKS)) \
	echo "eco checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ------------------------------------------------------------------
# Queue entry gate enables, a report for the run records
# ------------------------------------------------------------------

.PHONY: entry-gate-slack

ENTRY_GATE_DB ?= $(TOP)/final.odb

entry-gate-slack:
	mkdir -p $(CHECKS)/entry_gates
	for corner in slow typ fast; do \
	    $(call level_env,dtp_top) CLOCK_TREE=1 FROM=$(ENTRY_GATE_DB) SPEF=$(TOP_PARASITICS) CORNERS=$$corner \
	        OUT=$(CHECKS)/entry_gates $(CHECK_OPENROAD) scripts/entry_gate_slack.tcl 2>&1 | grep "^entry gate\|rror"; \
	done | tee $(CHECKS)/entry_gates/slack.txt
	test $$(grep -c "^entry gate enables" $(CHECKS)/entry_gates/slack.txt) -eq 6

# The same report on the counter clear ECO
.PHONY: eco-entry-gate-slack
eco-entry-gate-slack:
	$(MAKE) --no-print-directory entry-gate-slack ENTRY_GATE_DB=$(ECO)/final.odb CHECKS=$(ECO_CHECKS) TOP_PARASITICS=$(ECO)/dtp_top

# And on the release 1.4 ECO
.PHONY: e14-entry-gate-slack
e14-entry-gate-slack:
	$(MAKE) --no-print-directory entry-gate-slack ENTRY_GATE_DB=$(E14)/final.odb CHECKS=$(E14_CHECKS) TOP_PARASITICS=$(E14)/dtp_top
