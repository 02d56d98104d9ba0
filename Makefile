# ------------------------------------------------------------------
# Makefile   Depth tracker flow, by level and stage
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

export TMPDIR := /tmp
THREADS := 4
BUILD   ?= build

# RTL in the order of the design file, else the package first
ifneq ($(wildcard design.json),)
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
else
RTL ?= rtl/dtp_pkg.sv $(filter-out rtl/dtp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
endif

# Stage stamp
# Holds a hash of the stage's inputs and settings and is rewritten only when
# that changes, so a stage reruns on new content and never on a new date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

OPENROAD = openroad -exit -no_init -threads $(THREADS)

# ------------------------------------------------------------------
# Quadrant partition
# ------------------------------------------------------------------

QUAD         := $(BUILD)/dtp_quad
QUAD_SDC     := constraints/dtp_quad_func.sdc
QUAD_DENSITY := 0.60
QUAD_LAYERS  := Metal2-Metal5
QUAD_CHAINS  := 2
QUAD_ENV      = TOP=dtp_quad OUT=$(QUAD) SDC=$(QUAD_SDC) ROUTING_LAYERS=$(QUAD_LAYERS)
QUAD_FLOW    := flow/open.tcl $(QUAD_SDC) constraints/dtp_quad_ports.sdc

.PHONY: quad-synth quad-floorplan quad-scan quad-pdn quad-place quad-image quad-check quad-check-bad quad-early
quad-synth:     $(QUAD)/synth.v
quad-floorplan: $(QUAD)/floorplan.odb
quad-scan:      $(QUAD)/scan.odb
quad-pdn:       $(QUAD)/pdn.odb
quad-place:     $(QUAD)/placed.odb

$(QUAD)/synth.stamp: $(RTL) flow/synth.tcl FORCE
	$(call stamp,$(RTL))
$(QUAD)/synth.v: $(QUAD)/synth.stamp
	TOP=dtp_quad OUT=$(QUAD) RTL="$(RTL)" BLACK_BOXES="" PERIOD_PS=8695 \
	    yosys -q -l $(QUAD)/synth.log -c flow/synth.tcl

$(QUAD)/floorplan.stamp: $(QUAD)/synth.v flow/quad_floorplan.tcl $(QUAD_FLOW) FORCE
	$(call stamp)
$(QUAD)/floorplan.odb: $(QUAD)/floorplan.stamp
	$(QUAD_ENV) NETLIST=$(QUAD)/synth.v $(OPENROAD) flow/quad_floorplan.tcl 2>&1 | tee $(QUAD)/floorplan.log

$(QUAD)/scan.stamp: $(QUAD)/floorplan.odb flow/scan.tcl $(QUAD_FLOW) FORCE
	$(call stamp)
$(QUAD)/scan.odb: $(QUAD)/scan.stamp
	$(QUAD_ENV) FROM=$(QUAD)/floorplan.odb $(OPENROAD) flow/scan.tcl 2>&1 | tee $(QUAD)/scan.log

$(QUAD)/pdn.stamp: $(QUAD)/scan.odb flow/quad_pdn.tcl $(QUAD_FLOW) FORCE
	$(call stamp)
$(QUAD)/pdn.odb: $(QUAD)/pdn.stamp
	$(QUAD_ENV) FROM=$(QUAD)/scan.odb $(OPENROAD) flow/quad_pdn.tcl 2>&1 | tee $(QUAD)/pdn.log

$(QUAD)/placed.stamp: $(QUAD)/pdn.odb flow/place.tcl flow/report.tcl $(QUAD_FLOW) FORCE
	$(call stamp,$(QUAD_DENSITY) $(QUAD_LAYERS) $(QUAD_CHAINS))
$(QUAD)/placed.odb: $(QUAD)/placed.stamp
	$(QUAD_ENV) FROM=$(QUAD)/pdn.odb PLACE_DENSITY=$(QUAD_DENSITY) SCAN_CHAINS=$(QUAD_CHAINS) \
	    $(OPENROAD) flow/place.tcl 2>&1 | tee $(QUAD)/place.log
	$(QUAD_ENV) FROM=$(QUAD)/placed.odb STAGE=place $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(QUAD)/place.log

# Layout picture for the run records
quad-image: $(QUAD)/placed.odb
	FROM=$< IMAGE=runs/dtp_quad_placed.png QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# Floorplan and scan targets of the placed partition
quad-check: $(QUAD)/placed.odb
	DB=$< ROUTING_LAYERS=$(QUAD_LAYERS) $(OPENROAD) scripts/check_quad_floorplan.tcl 2>&1 | tee $(QUAD)/check.log

# The check must catch the faults of the bad case
quad-check-bad: $(QUAD)/placed.odb
	DB=$< BAD=$(QUAD)/bad.odb $(OPENROAD) tests/cases/quad_floorplan_bad.tcl > $(QUAD)/bad.log 2>&1
	! DB=$(QUAD)/bad.odb ROUTING_LAYERS=$(QUAD_LAYERS) $(OPENROAD) scripts/check_quad_floorplan.tcl > $(QUAD)/check_bad.log 2>&1
	grep -q "^FAIL  sram orientation .*u_bank0.u_sram_low" $(QUAD)/check_bad.log
	grep -q "^FAIL  cells in keep-outs  *1 cells" $(QUAD)/check_bad.log
	grep -q "^FAIL  pin side  *res_valid" $(QUAD)/check_bad.log
	@echo "bad floorplan caught"

# Constraints and taps of the placed partition
quad-early: $(QUAD)/placed.odb
	signoff run signoff/dtp_quad.toml --early $<

# ------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------

.PHONY: ci
ci: quad-place quad-check quad-check-bad quad-early
