# ------------------------------------------------------------------
# handoff.mk   Hand-off set for the chip integrator
# ------------------------------------------------------------------

HANDOFF      ?= $(BUILD)/handoff
HANDOFF_LOGS ?= $(HANDOFF)_logs
HANDOFF_OPENROAD = openroad -exit -no_init -threads 2

.PHONY: handoff handoff-set handoff-check-bad handoff-interface handoff-interface-bad handoff-interface-fixture

# The top of the set is the release 1.4 ECO of the routed counter clear top
HANDOFF_FROM ?= $(E14)

# Files of the set, by level
HANDOFF_QUAD  := $(notdir $(QUAD_VIEWS) $(QUAD)/dtp_quad.v $(QUAD_SPEF)) dtp_quad_func.sdc dtp_quad_shift.sdc
HANDOFF_TOP   := dtp_top.gds dtp_top.lef $(notdir $(TOP)/dtp_top.v $(TOP_SPEF)) dtp_top_func.sdc dtp_top_shift.sdc
HANDOFF_FILES := $(HANDOFF_TOP) $(HANDOFF_QUAD)

# Pin names of both LEFs against the netlists and the partition's Liberty,
# with the folder that holds the LEFs
handoff_pins = python3 scripts/check_handoff.py $(1)/dtp_top.lef $(HANDOFF)/dtp_top.v $(1)/dtp_quad.lef \
               $(HANDOFF)/dtp_quad.v $(addprefix $(HANDOFF)/,$(filter %.lib,$(HANDOFF_QUAD)))

# Packing
# The commit in the manifest is that of the checkout, which matches the
# build only when the flow has just been brought up to date from it.
define pack_handoff
	rm -rf $(HANDOFF) $(HANDOFF_LOGS)
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	cp $(QUAD_VIEWS) $(QUAD)/dtp_quad.v $(QUAD_SPEF) $(addprefix $(HANDOFF_FROM)/,dtp_top.gds dtp_top.v $(notdir $(TOP_SPEF))) $(HANDOFF)

	# Constraints of each level and mode
	for mode in func shift; do \
	    $(call level_env,dtp_quad) CLOCK_TREE=1 FROM=$(QUAD)/final.odb SDC=constraints/dtp_quad_$$mode.sdc OUT=$(HANDOFF) \
	        $(HANDOFF_OPENROAD) flow/write_constraints.tcl 2>&1 | tee $(HANDOFF_LOGS)/dtp_quad_$$mode.log; \
	    $(call level_env,dtp_top) CLOCK_TREE=1 FROM=$(HANDOFF_FROM)/final.odb SDC=constraints/dtp_top_$$mode.sdc OUT=$(HANDOFF) \
	        $(HANDOFF_OPENROAD) flow/write_constraints.tcl 2>&1 | tee $(HANDOFF_LOGS)/dtp_top_$$mode.log; \
	done

	# Top abstract
	FROM=$(HANDOFF_FROM)/final.odb OUT=$(HANDOFF) $(HANDOFF_OPENROAD) flow/dtp_top_abstract.tcl 2>&1 | tee $(HANDOFF_LOGS)/dtp_top_abstract.log

	# Completeness and pins
	for file in $(HANDOFF_FILES); do \
	    test -s $(HANDOFF)/$$file || { echo "FAIL handoff: $$file is missing or empty"; exit 1; }; \
	done
	$(call handoff_pins,$(HANDOFF)) | tee $(HANDOFF_LOGS)/pins.log

	# Partition layout in the top
	# The top's GDS merges the partition layout that its own run found, so a
	# set packed from a build in progress can pair it with a newer partition.
	$(PYTHON_EXE) scripts/check_handoff_layout.py $(HANDOFF)/dtp_top.gds $(QUAD)/dtp_quad.gds dtp_quad | tee $(HANDOFF_LOGS)/layout.log

	# Manifest
	{ echo "Carmel-DTP hand-off set"; \
	  echo; \
	  echo "commit  $$(git rev-parse HEAD)"; \
	  changes=$$(git status --porcelain); \
	  if [ -n "$$changes" ]; then echo "tree    dirty"; echo "$$changes" | sed 's/^/        /'; else echo "tree    clean"; fi; \
	  echo; \
	  printf "%-20s %12s  %s\n" file bytes sha256; \
	  for file in $(HANDOFF_FILES); do \
	      printf "%-20s %12d  %s\n" $$file $$(stat -c %s $(HANDOFF)/$$file) $$(sha256sum < $(HANDOFF)/$$file | cut -d' ' -f1); \
	  done; } > $(HANDOFF)/MANIFEST
	cat $(HANDOFF)/MANIFEST
endef

# Both levels and the ECO brought up to date, then packed, and the top's
# interface held to release 1.0's
handoff: quad-final quad-abstract e14-final
	$(pack_handoff)
	$(MAKE) --no-print-directory handoff-interface

# What BUILD holds, packed as it is
handoff-set:
	$(pack_handoff)

# One pin taken out of each LEF, and one instance out of the partition layout
handoff-check-bad:
	mkdir -p $(HANDOFF_LOGS)/bad
	sed -f tests/cases/handoff_check_bad.sed $(HANDOFF)/dtp_top.lef > $(HANDOFF_LOGS)/bad/dtp_top.lef
	sed -f tests/cases/handoff_check_bad.sed $(HANDOFF)/dtp_quad.lef > $(HANDOFF_LOGS)/bad/dtp_quad.lef
	! $(call handoff_pins,$(HANDOFF_LOGS)/bad) > $(HANDOFF_LOGS)/bad.log 2>&1
	grep "^FAIL pins dtp_top.lef against dtp_top.v: 1 missing (tdc_window)$$" $(HANDOFF_LOGS)/bad.log
	grep "^FAIL pins dtp_quad_slow.lib against dtp_quad.lef: 1 not in dtp_quad.lef (res_valid)$$" $(HANDOFF_LOGS)/bad.log
	$(PYTHON_EXE) tests/cases/handoff_layout_bad.py $(QUAD)/dtp_quad.gds $(HANDOFF_LOGS)/bad/dtp_quad_bad.gds
	! $(PYTHON_EXE) scripts/check_handoff_layout.py $(HANDOFF_LOGS)/bad/dtp_quad_bad.gds $(QUAD)/dtp_quad.gds dtp_quad \
	    > $(HANDOFF_LOGS)/bad_layout.log 2>&1
	grep "^FAIL layout dtp_quad in dtp_quad_bad.gds against dtp_quad.gds: 1 of its instances and 0 of its shapes differ$$" \
	    $(HANDOFF_LOGS)/bad_layout.log
	@echo "missing LEF pins and partition instance caught"

# Interface of the top against release 1.0
INTERFACE_FIXTURE := tests/fixtures/dtp_top_interface_1.0.txt
INTERFACE_COMMIT  := 72378a0
interface_table = python3 scripts/interface_table.py $(1)/dtp_top.lef $(1)/dtp_top_func.sdc $(1)/dtp_top_shift.sdc

handoff-interface:
	mkdir -p $(HANDOFF_LOGS)
	$(call interface_table,$(HANDOFF)) > $(HANDOFF_LOGS)/dtp_top_interface.txt
	$(call interface_table,$(HANDOFF)) --against $(INTERFACE_FIXTURE) | tee $(HANDOFF_LOGS)/interface.log

# One pin moved and two budgets changed, with the scan_clk reference
# register renamed as a new clock tree may do
handoff-interface-bad:
	rm -rf $(HANDOFF_LOGS)/interface_bad
	mkdir -p $(HANDOFF_LOGS)/interface_bad
	for file in dtp_top.lef dtp_top_func.sdc dtp_top_shift.sdc; do \
	    sed -f tests/cases/handoff_interface_bad.sed $(HANDOFF)/$$file > $(HANDOFF_LOGS)/interface_bad/$$file; \
	done
	! $(call interface_table,$(HANDOFF_LOGS)/interface_bad) --against $(INTERFACE_FIXTURE) > $(HANDOFF_LOGS)/interface_bad.log 2>&1
	grep "^FAIL interface: 3 differences " $(HANDOFF_LOGS)/interface_bad.log
	grep "^  + lef rect tdc_window Metal2 1257.5 2248.1 1257.7 2249.1$$" $(HANDOFF_LOGS)/interface_bad.log
	grep "^  + func input_delay hwrite hclk max 8 " $(HANDOFF_LOGS)/interface_bad.log
	grep "^  + func output_delay depth_valid link_clk max 4 -add_delay$$" $(HANDOFF_LOGS)/interface_bad.log
	grep "^NOTE interface: shift scan_clk delays refer to u_regs.bin_shift" $(HANDOFF_LOGS)/interface_bad.log
	@echo "moved pin and changed budgets caught, renamed reference register let through"

# The fixture comes from the release set alone, so the set's manifest must
# name the release commit and a clean tree
handoff-interface-fixture:
	grep -q "^commit  $(INTERFACE_COMMIT)" $(HANDOFF)/MANIFEST && grep -q "^tree    clean$$" $(HANDOFF)/MANIFEST \
	    || { echo "FAIL interface: $(HANDOFF) is not a clean set of commit $(INTERFACE_COMMIT)"; exit 1; }
	mkdir -p $(dir $(INTERFACE_FIXTURE))
	{ echo "# ------------------------------------------------------------------"; \
	  echo "# $(notdir $(INTERFACE_FIXTURE))   dtp_top interface of release 1.0"; \
	  echo "# ------------------------------------------------------------------"; \
	  echo; \
	  echo "# Generated by scripts/interface_table.py from the release 1.0 hand-off set (commit $(INTERFACE_COMMIT));" \
	       "regenerate with make handoff-interface-fixture HANDOFF=<folder of that set>"; \
	  $(call interface_table,$(HANDOFF)); } > $(INTERFACE_FIXTURE).new
	mv $(INTERFACE_FIXTURE).new $(INTERFACE_FIXTURE)
