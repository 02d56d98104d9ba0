# ------------------------------------------------------------------
# release_1_4.mk   Bench checks of the release 1.4 ECO
# ------------------------------------------------------------------

.PHONY: release-bench-e14-rtl release-bench-e14-netlist repairs-bad

E14_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
             +define+FUNCTIONAL --top-module dtp_top_tb

# Runs of the release 1.3 bench, and the three that the repairs extended
RELEASE_1_3_RUNS := $(shell python3 -c 'import json; print(" ".join(a.replace(" ", ",") for a in json.load(open("eco/design.json"))["bench"]["plusargs"]))')
REPAIR_RUNS      := +test=core_reset,+seed=3 +test=link_reset,+seed=5 +test=commit,+seed=7

# One bench build and every run of a list, each with its verdict
# $(1) folder, $(2) RTL or netlists, $(3) bench sources, $(4) runs, $(5) what must come out: PASS or FAIL
define bench_runs
	rm -rf $(1)
	mkdir -p $(1)
	$(E14_BENCH) --Mdir $(1)/obj -o bench $(2) $(3) > $(1)/build.log 2>&1
	failed=0; \
	for run in $(4); do \
	    log=$(1)/$$(echo $$run | tr -d + | tr =, _.).log; \
	    timeout 1800 $(1)/obj/bench $$(echo $$run | tr , ' ') +period_ns=8.695 > $$log 2>&1 || true; \
	    verdict=$$(grep -m1 "^BENCH \(PASS\|FAIL\)" $$log || echo "no verdict"); \
	    echo "$$(echo $$run | tr , ' '): $$verdict"; \
	    case "$(5)" in \
	        PASS) if [ "$$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then failed=1; fi ;; \
	        FAIL) if ! grep -q "^BENCH FAIL" $$log; then failed=1; fi ;; \
	    esac; \
	done; \
	test $$failed -eq 0
endef

# The release 1.3 bench and model on the repaired RTL: every run of
# release 1.3 must still pass
release-bench-e14-rtl: $(E14_SRC)/patched.stamp
	$(call bench_runs,$(E14_CHECKS)/release_bench_rtl,$(E14_RTL) $(KIT_MODELS),$(addprefix $(ECO_SRC)/,model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv),$(RELEASE_1_3_RUNS),PASS)

# The same on the netlists of the release 1.4 ECO, as for the stop run
release-bench-e14-netlist: $(ECO_SRC)/patched.stamp
	mkdir -p $(E14_CHECKS)
	yosys -q -p "read_liberty -ignore_miss_func $(TYPICAL_CELLS); write_verilog -noattr $(E14_CHECKS)/cells.v"
	$(call bench_runs,$(E14_CHECKS)/release_bench_netlist,rtl/dtp_pkg.sv $(E14_CHECKS)/cells.v scripts/clock_gate_model.sv \
	    $(E14)/dtp_top.v $(QUAD_NETLIST) $(SRAM_MODEL)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
	    $(SRAM_MODEL)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v,$(addprefix $(ECO_SRC)/,model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv),$(RELEASE_1_3_RUNS),PASS)

# The extended runs on the release 1.3 RTL: each must fail there, on a
# check that the repairs added
REPAIRS_BAD := $(E14_CHECKS)/repairs_bad

repairs-bad: $(E14_SRC)/patched.stamp $(ECO_SRC)/patched.stamp
	$(call bench_runs,$(REPAIRS_BAD),$(ECO_RTL) $(KIT_MODELS),$(addprefix $(E14_SRC)/,model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv),$(REPAIR_RUNS),FAIL)
	grep -q "read of 1c0 after a .* link reset ended with ERROR" $(REPAIRS_BAD)/test_core_reset.seed_3.log
	grep -q "DROPPED_WORDS grew by 2048 across a link reset" $(REPAIRS_BAD)/test_link_reset.seed_5.log
	grep -q "after the start of window .*, which took no copy" $(REPAIRS_BAD)/test_commit.seed_7.log
	@echo "every extended run fails on the release 1.3 RTL"
