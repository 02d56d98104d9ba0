# ------------------------------------------------------------------
# checks.mk   The project's own sign-off checks
# ------------------------------------------------------------------

CHECKS ?= $(BUILD)/checks
CHECK_THREADS := 3
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

KIT_MODELS := $(SRAM_MODEL)/RM_IHPSG13_2P_512x32_c2_bm_bist.v $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(CELL_MODEL)/sg13g2_stdcell.v $(CELL_MODEL)/sg13g2_udp.v

.PHONY: four-state four-state-bad quad-utilization quad-utilization-bad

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
