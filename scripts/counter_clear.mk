# ------------------------------------------------------------------
# counter_clear.mk   Bench checks of the counter clear ECO
# ------------------------------------------------------------------

.PHONY: counter-clear-late-bad release-bench-eco-rtl

ECO_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
             +define+FUNCTIONAL --top-module dtp_top_tb

# A counter that restarts one cycle after the take loses the step held in
# that cycle, which the alias check of the counter_clear run must catch
LATE_BAD := $(ECO)/late_bad

counter-clear-late-bad: $(ECO_SRC)/patched.stamp
	rm -rf $(LATE_BAD)
	mkdir -p $(LATE_BAD)/rtl
	cp $(ECO_RTL) $(LATE_BAD)/rtl
	patch -s -d $(LATE_BAD) -p1 < tests/cases/counter_clear_late.patch
	! cmp -s $(ECO_SRC)/rtl/dtp_counter.sv $(LATE_BAD)/rtl/dtp_counter.sv
	$(ECO_BENCH) --Mdir $(LATE_BAD) -o bench $(addprefix $(LATE_BAD)/,$(dtp_top_RTL)) $(KIT_MODELS) \
	    $(ECO_SRC)/model/dtp_model.sv $(ECO_SRC)/tb/dtp_scoreboard.sv $(ECO_SRC)/tb/dtp_top_tb.sv > $(LATE_BAD)/build.log 2>&1
	$(LATE_BAD)/bench +test=counter_clear +seed=12 +period_ns=8.695 > $(LATE_BAD)/run.log
	grep -q "^BENCH FAIL" $(LATE_BAD)/run.log
	grep -q "^MISMATCH epoch [0-9]* alias read of .* model gives" $(LATE_BAD)/run.log
	@echo "late counter restart caught"

# The release 1.2 bench and model, unpatched, on the patched RTL. Every run
# of the release must still pass, since no address of release 1.2 changes.
RELEASE_BENCH := $(ECO)/release_bench
RELEASE_RUNS  := $(shell python3 -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("design.json"))["bench"]["plusargs"]))')

release-bench-eco-rtl: $(ECO_SRC)/patched.stamp
	rm -rf $(RELEASE_BENCH)
	mkdir -p $(RELEASE_BENCH)
	$(ECO_BENCH) --Mdir $(RELEASE_BENCH) -o bench $(ECO_RTL) $(KIT_MODELS) \
	    model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv > $(RELEASE_BENCH)/build.log 2>&1
	failed=0; \
	for run in $(RELEASE_RUNS); do \
	    log=$(RELEASE_BENCH)/$$(echo $$run | tr -d + | tr =, _.).log; \
	    $(RELEASE_BENCH)/bench $${run//,/ } +period_ns=8.695 > $$log; \
	    if grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	        echo "$${run//,/ }: BENCH PASS"; \
	    else \
	        echo "$${run//,/ }: $$(grep -m 1 "^BENCH FAIL" $$log || echo no verdict)"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0
