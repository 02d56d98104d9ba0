# ------------------------------------------------------------------
# floorplan.mk   Floorplan check of the top level
# ------------------------------------------------------------------

.PHONY: top-check top-check-bad

TOP_LIMITS := signoff/dtp_top.limits.toml
TOP_CHECK  := ROUTING_LAYERS=$(dtp_top_LAYERS) LIMITS=$(TOP_LIMITS) $(OPENROAD) scripts/check_top_floorplan.tcl

# Partitions, FIFO SRAMs, pins and outline of the top floorplan. A failed
# item passes only as a miss that signoff/pending lists under top-check.
top-check: $(TOP)/floorplan.odb
	DB=$< $(TOP_CHECK) > $(TOP)/check.log 2>&1 || true
	cat $(TOP)/check.log
	python3 scripts/listed_misses.py top-check $(TOP)/check.log signoff/pending

# The check must catch the faults of the bad case
top-check-bad: $(TOP)/floorplan.odb
	DB=$< BAD=$(TOP)/bad.odb $(OPENROAD) tests/cases/top_floorplan_bad.tcl > $(TOP)/bad.log 2>&1
	! DB=$(TOP)/bad.odb $(TOP_CHECK) > $(TOP)/check_bad.log 2>&1
	grep -q "^FAIL  partition orientation  u_quad1 is R0" $(TOP)/check_bad.log
	grep -q "^FAIL  fifo sram orientation  .*g_sram.\[1.\].* is R90, wants R270" $(TOP)/check_bad.log
	grep -q "^FAIL  fifo sram pins  .* on its west edge" $(TOP)/check_bad.log
	grep -q "^FAIL  fifo sram south end  .*g_sram.\[0.\]" $(TOP)/check_bad.log
	grep -q "^FAIL  pin side  *link_clk .* on the north edge, wants the south edge" $(TOP)/check_bad.log
	grep -q "^FAIL  pin layer  *hclk on Metal2, wants Metal3" $(TOP)/check_bad.log
	grep -q "^FAIL  row gap  *west column 41.58 um, at most 40.00 um wanted" $(TOP)/check_bad.log
	! python3 scripts/listed_misses.py top-check $(TOP)/check_bad.log /dev/null > $(TOP)/misses_bad.log
	grep -q "^unlisted     FAIL  row gap" $(TOP)/misses_bad.log
	@echo "bad top floorplan caught"
