# ------------------------------------------------------------------
# checks.mk   The project's own sign-off checks
# ------------------------------------------------------------------

CHECKS ?= $(BUILD)/checks
CHECK_THREADS := 3
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

KIT_MODELS := $(SRAM_MODEL)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(CELL_MODEL)/sg13g2_stdcell.v $(CELL_MODEL)/sg13g2_udp.v

.PHONY: four-state four-state-bad quad-utilization quad-utilization-bad
.PHONY: flat-timing flat-timing-bad clock-insertion clock-insertion-bad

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
FLAT            := $(CHECKS)/flat
FLAT_STA         = timeout 3600 sta -no_init -threads $(CHECK_THREADS) -exit

# Session of one mode and corner; a third argument adds partition SPEF files
flat_env = MODE=$(1) CORNER=$(2) TOP_NETLIST=$(TOP_NETLIST) QUAD_NETLIST=$(QUAD_NETLIST) \
           TOP_SPEF=$(TOP_PARASITICS)_$(2).spef QUAD_SPEF="$(QUAD_PARASITICS)_$(2).spef $(3)" \
           SDC=constraints/dtp_top_$(1).sdc UNCERTAINTY=$(FLAT)/uncertainty_$(1).tcl

CLOCK_LIMITS := INSERTION_NS=5.1 SKEW_NS=0.8 SRAM_NS=0.1

$(FLAT)/uncertainty_%.tcl: signoff/dtp_top.limits.toml scripts/locked_uncertainty.py FORCE
	mkdir -p $(@D)
	python3 scripts/locked_uncertainty.py $< $* > $@

# One session for each mode and corner, since several corners in one
# session mix their clock latencies
flat-timing: $(FLAT)/uncertainty_func.tcl $(FLAT)/uncertainty_shift.tcl
	failed=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        log=$(FLAT)/timing_$${mode}_$$corner.log; \
	        $(call flat_env,$$mode,$$corner) $(FLAT_STA) scripts/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep "^PASS\|^FAIL" $$log || { grep -m1 "^Error" $$log; echo "FAIL flat timing $$mode $$corner: no verdict in $$log"; failed=1; }; \
	    done; \
	done; \
	test $$failed -eq 0

clock-insertion: $(FLAT)/uncertainty_func.tcl
	failed=0; \
	for corner in slow fast; do \
	    log=$(FLAT)/clock_$$corner.log; \
	    $(call flat_env,func,$$corner) $(CLOCK_LIMITS) $(FLAT_STA) scripts/clock_insertion.tcl > $$log 2>&1 || failed=1; \
	    grep "^PASS\|^FAIL" $$log || { grep -m1 "^Error" $$log; echo "FAIL clock insertion $$corner: no verdict in $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# One SRAM of partition 0 half again slower than its view
flat-timing-bad: $(FLAT)/uncertainty_func.tcl
	! $(call flat_env,func,slow) SDC=tests/cases/flat_timing_bad.sdc $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT)/timing_bad.log 2>&1
	grep "^FAIL flat timing func slow: setup -" $(FLAT)/timing_bad.log
	@echo "late SRAM read caught"

# Quadrant 0's clock gate eight times slower than its cell
clock-insertion-bad: $(FLAT)/uncertainty_func.tcl
	! $(call flat_env,func,slow) SDC=tests/cases/clock_insertion_bad.sdc $(CLOCK_LIMITS) $(FLAT_STA) scripts/clock_insertion.tcl > $(FLAT)/clock_bad.log 2>&1
	grep "^FAIL clock skew slow" $(FLAT)/clock_bad.log
	@echo "slow quadrant gate caught"
