# ------------------------------------------------------------------
# Makefile   Depth tracker flow, by level and stage
# ------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: FORCE

export TMPDIR := /tmp
THREADS  := 4
BUILD    ?= build
OPENROAD  = openroad -exit -no_init -threads $(THREADS)

# RTL of a level in the order of its design file, else the package first
design_files = $(if $(wildcard $(1)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)),rtl/dtp_pkg.sv $(filter-out rtl/dtp_pkg.sv,$(sort $(wildcard rtl/*.sv))))

# ------------------------------------------------------------------
# Level settings
# ------------------------------------------------------------------

QUAD := $(BUILD)/dtp_quad
TOP  := $(BUILD)/dtp_top

dtp_quad_RTL     := $(call design_files,designs/dtp_quad.json)
dtp_quad_SDC     := constraints/dtp_quad_func.sdc
dtp_quad_BOXES   :=
dtp_quad_DENSITY := 0.60
dtp_quad_LAYERS  := Metal2-Metal5
dtp_quad_CHAINS  := core_clk 2
dtp_quad_FIRST   := 0
dtp_quad_UNTIMED :=
dtp_quad_VIEWS   :=

# The partitions come in as their abstract, and their chains take the first
# eight scan ports.
QUAD_VIEWS := $(QUAD)/dtp_quad.lef $(QUAD)/dtp_quad_slow.lib $(QUAD)/dtp_quad_typ.lib $(QUAD)/dtp_quad_fast.lib
dtp_top_RTL     := $(call design_files,design.json)
dtp_top_SDC     := constraints/dtp_top_func.sdc
dtp_top_BOXES   := dtp_quad
dtp_top_DENSITY := 0.60
dtp_top_LAYERS  := Metal2-TopMetal1
dtp_top_CHAINS  := core_clk 6 hclk 1 link_clk 1
dtp_top_FIRST   := 8
dtp_top_UNTIMED := core_rst_n link_rst_n scan_clk
dtp_top_VIEWS   := BLOCK_LEFS=$(QUAD)/dtp_quad.lef BLOCK_LIBS=$(QUAD)/dtp_quad

# Environment of every OpenROAD stage of a level
level_env = TOP=$(1) OUT=$(BUILD)/$(1) SDC=$($(1)_SDC) ROUTING_LAYERS=$($(1)_LAYERS) \
            UNTIMED_INPUTS="$($(1)_UNTIMED)" $($(1)_VIEWS)

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

# Stage stamp
# Holds a hash of the stage's inputs and settings and is rewritten only when
# that changes, so a stage reruns on new content and never on a new date.
%.stamp: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(SETTINGS)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	TOP=$* OUT=$(@D) RTL="$($*_RTL)" BLACK_BOXES="$($*_BOXES)" PERIOD_PS=8695 \
	    yosys -q -l $(@D)/synth.log -c flow/synth.tcl

$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	$(call level_env,$*) NETLIST=$(@D)/synth.v $(OPENROAD) flow/$*_floorplan.tcl 2>&1 | tee $(@D)/floorplan.log

$(BUILD)/%/scan.odb: $(BUILD)/%/scan.stamp
	$(call level_env,$*) FROM=$(@D)/floorplan.odb $(OPENROAD) flow/scan.tcl 2>&1 | tee $(@D)/scan.log

$(BUILD)/%/pdn.odb: $(BUILD)/%/pdn.stamp
	$(call level_env,$*) FROM=$(@D)/scan.odb $(OPENROAD) flow/$*_pdn.tcl 2>&1 | tee $(@D)/pdn.log

$(BUILD)/%/placed.odb: $(BUILD)/%/placed.stamp
	$(call level_env,$*) FROM=$(@D)/pdn.odb PLACE_DENSITY=$($*_DENSITY) \
	    SCAN_PLAN="$($*_CHAINS)" SCAN_FIRST=$($*_FIRST) \
	    $(OPENROAD) flow/place.tcl 2>&1 | tee $(@D)/place.log
	$(call level_env,$*) FROM=$@ STAGE=place $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(@D)/place.log

# Inputs of each stage
QUAD_FLOW := flow/open.tcl $(dtp_quad_SDC) constraints/dtp_quad_ports.sdc
TOP_FLOW  := flow/open.tcl $(dtp_top_SDC) $(QUAD_VIEWS)

$(QUAD)/synth.stamp: $(dtp_quad_RTL) flow/synth.tcl
$(QUAD)/synth.stamp: SETTINGS = $(dtp_quad_RTL)
$(TOP)/synth.stamp:  $(dtp_top_RTL) flow/synth.tcl
$(TOP)/synth.stamp:  SETTINGS = $(dtp_top_RTL)
$(QUAD)/floorplan.stamp: $(QUAD)/synth.v flow/dtp_quad_floorplan.tcl $(QUAD_FLOW)
$(QUAD)/scan.stamp:      $(QUAD)/floorplan.odb flow/scan.tcl $(QUAD_FLOW)
$(QUAD)/pdn.stamp:       $(QUAD)/scan.odb flow/dtp_quad_pdn.tcl $(QUAD_FLOW)
$(QUAD)/placed.stamp:    $(QUAD)/pdn.odb flow/place.tcl flow/stitch.tcl flow/report.tcl $(QUAD_FLOW)
$(TOP)/floorplan.stamp:  $(TOP)/synth.v flow/dtp_top_floorplan.tcl $(TOP_FLOW)
$(TOP)/scan.stamp:       $(TOP)/floorplan.odb flow/scan.tcl $(TOP_FLOW)
$(TOP)/pdn.stamp:        $(TOP)/scan.odb flow/dtp_top_pdn.tcl $(TOP_FLOW)
$(TOP)/placed.stamp:     $(TOP)/pdn.odb flow/place.tcl flow/stitch.tcl flow/report.tcl $(TOP_FLOW)
$(QUAD)/%.stamp: SETTINGS = $(call level_env,dtp_quad) $(dtp_quad_DENSITY) $(dtp_quad_CHAINS) $(dtp_quad_FIRST)
$(TOP)/%.stamp:  SETTINGS = $(call level_env,dtp_top) $(dtp_top_DENSITY) $(dtp_top_CHAINS) $(dtp_top_FIRST)

# ------------------------------------------------------------------
# Quadrant partition
# ------------------------------------------------------------------

QUAD_SPEF  := $(QUAD)/dtp_quad_slow.spef $(QUAD)/dtp_quad_typ.spef $(QUAD)/dtp_quad_fast.spef
QUAD_FINAL := $(QUAD)/final.odb $(QUAD)/final.def $(QUAD)/dtp_quad.v $(QUAD_SPEF) $(QUAD)/dtp_quad.gds

.PHONY: quad-synth quad-floorplan quad-scan quad-pdn quad-place quad-cts quad-groute quad-route quad-eco quad-final
.PHONY: quad-abstract quad-image quad-image-routed
quad-synth:     $(QUAD)/synth.v
quad-floorplan: $(QUAD)/floorplan.odb
quad-scan:      $(QUAD)/scan.odb
quad-pdn:       $(QUAD)/pdn.odb
quad-place:     $(QUAD)/placed.odb
quad-cts:       $(QUAD)/cts.odb
quad-groute:    $(QUAD)/groute.odb
quad-route:     $(QUAD)/routed.odb
quad-eco:       $(QUAD)/eco.odb
quad-final:     $(QUAD_FINAL)
quad-abstract:  $(QUAD_VIEWS)

# Clock tree
# Leaf clusters of at most 8 sinks within 100 um, buffers every 100 um
QUAD_CTS := CTS_DIAMETER=100 CTS_DISTANCE=100

$(QUAD)/cts.stamp: $(QUAD)/placed.odb flow/cts.tcl flow/sram_clocks.tcl flow/report.tcl $(QUAD_FLOW)
$(QUAD)/cts.stamp: SETTINGS = $(call level_env,dtp_quad) $(QUAD_CTS)
$(QUAD)/cts.odb: $(QUAD)/cts.stamp
	$(call level_env,dtp_quad) FROM=$(QUAD)/placed.odb $(QUAD_CTS) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(@D)/cts.log
	$(call level_env,dtp_quad) CLOCK_TREE=1 FROM=$@ STAGE=cts $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(@D)/cts.log

# Global route
# Stops before detailed routing on overflow or on slack too low to route.
$(QUAD)/groute.stamp: $(QUAD)/cts.odb flow/groute.tcl $(QUAD_FLOW)
$(QUAD)/groute.odb: $(QUAD)/groute.stamp
	$(call level_env,dtp_quad) CLOCK_TREE=1 FROM=$(QUAD)/cts.odb $(OPENROAD) flow/groute.tcl 2>&1 | tee $(@D)/groute.log

# Detailed route
ROUTE_THREADS := 8

$(QUAD)/route.stamp: $(QUAD)/groute.odb flow/route.tcl flow/route_steps.tcl $(QUAD_FLOW)
$(QUAD)/routed.odb: $(QUAD)/route.stamp
	$(call level_env,dtp_quad) CLOCK_TREE=1 FROM=$(QUAD)/groute.odb \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(@D)/route.log

# Timing repair on extracted parasitics, hold in shift mode and then setup
# and hold in func mode, each session routing the changed nets again
ECO_SETTINGS := HOLD_MARGIN=0.05

$(QUAD)/eco.stamp: $(QUAD)/routed.odb flow/extract.tcl flow/eco.tcl flow/corner_spef.py flow/route_steps.tcl $(QUAD_FLOW)
$(QUAD)/eco.stamp: SETTINGS = $(call level_env,dtp_quad) $(ECO_SETTINGS)
$(QUAD)/eco.odb: $(QUAD)/eco.stamp
	$(call level_env,dtp_quad) CLOCK_TREE=1 FROM=$(QUAD)/routed.odb SPEF_OUT=$(@D)/routed.spef \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(@D)/eco.log
	$(call level_env,dtp_quad) $(ECO_SETTINGS) CLOCK_TREE=1 MODE=shift SDC=$(subst _func,_shift,$(dtp_quad_SDC)) \
	    FROM=$(QUAD)/routed.odb PARASITICS=$(@D)/routed ECO_OUT=$(@D)/eco_shift.odb \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log
	$(call level_env,dtp_quad) $(ECO_SETTINGS) CLOCK_TREE=1 MODE=func \
	    FROM=$(@D)/eco_shift.odb PARASITICS=$(@D)/eco_shift ECO_OUT=$@ \
	    openroad -exit -no_init -threads $(ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log

# Final database, netlist, parasitics and GDS
$(QUAD)/final.stamp: $(QUAD)/eco.odb flow/final.tcl flow/stream.py flow/report.tcl $(QUAD_FLOW)
$(QUAD_FINAL) &: $(QUAD)/final.stamp
	$(call level_env,dtp_quad) CLOCK_TREE=1 FROM=$(QUAD)/eco.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(QUAD)/final.log
	TOP=dtp_quad OUT=$(QUAD) $(PYTHON_EXE) flow/stream.py 2>&1 | tee -a $(QUAD)/final.log
	$(call level_env,dtp_quad) $(QUAD_VIEW_final) FROM=$(QUAD)/final.odb STAGE=final \
	    $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(QUAD)/final.log

# LEF and one timing view per corner, each written in a session of its own
# and from constraints without a driver on the clock port. They come from the
# routed partition, and in CI, which stops after placement, from the placed one.
QUAD_ABSTRACT ?= final
ci: export QUAD_ABSTRACT = placed

QUAD_VIEW_placed :=
QUAD_VIEW_final  := CLOCK_TREE=1 SPEF=$(QUAD)/dtp_quad

$(QUAD)/abstract.stamp: $(QUAD)/$(QUAD_ABSTRACT).odb $(if $(filter final,$(QUAD_ABSTRACT)),$(QUAD_SPEF)) flow/abstract.tcl $(QUAD_FLOW)
$(QUAD)/abstract.stamp: SETTINGS = $(call level_env,dtp_quad) $(QUAD_ABSTRACT)
$(QUAD_VIEWS) &: $(QUAD)/abstract.stamp
	for corner in slow typ fast; do \
	    $(call level_env,dtp_quad) FROM=$(QUAD)/$(QUAD_ABSTRACT).odb $(QUAD_VIEW_$(QUAD_ABSTRACT)) CORNERS=$$corner TIMING_VIEW=1 \
	        $(OPENROAD) flow/abstract.tcl 2>&1 | tee $(QUAD)/abstract_$$corner.log; \
	done

# Layout pictures for the run records
quad-image: $(QUAD)/placed.odb
	FROM=$< IMAGE=runs/dtp_quad_placed.png WIDTH=640 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

quad-image-routed: $(QUAD)/final.odb
	FROM=$< IMAGE=runs/dtp_quad_routed.png WIDTH=640 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# ------------------------------------------------------------------
# Top level
# ------------------------------------------------------------------

TOP_SPEF  := $(TOP)/dtp_top_slow.spef $(TOP)/dtp_top_typ.spef $(TOP)/dtp_top_fast.spef
TOP_FINAL := $(TOP)/final.odb $(TOP)/final.def $(TOP)/dtp_top.v $(TOP_SPEF) $(TOP)/dtp_top.gds

.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-cts top-diodes top-groute top-route top-eco top-final
.PHONY: top-image top-image-routed
top-synth:     $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan:      $(TOP)/scan.odb
top-pdn:       $(TOP)/pdn.odb
top-place:     $(TOP)/placed.odb
top-cts:       $(TOP)/cts.odb
top-diodes:    $(TOP)/diodes.odb
top-groute:    $(TOP)/groute.odb
top-route:     $(TOP)/routed.odb
top-eco:       $(TOP)/eco.odb
top-final:     $(TOP_FINAL)

# Clock tree
# Leaf clusters within 100 um, buffers every 200 um across the spine
TOP_CTS := CTS_DIAMETER=100 CTS_DISTANCE=200

$(TOP)/cts.stamp: $(TOP)/placed.odb flow/dtp_top_cts.tcl flow/sram_clocks.tcl flow/report.tcl $(TOP_FLOW)
$(TOP)/cts.stamp: SETTINGS = $(call level_env,dtp_top) $(TOP_CTS)
$(TOP)/cts.odb: $(TOP)/cts.stamp
	$(call level_env,dtp_top) FROM=$(TOP)/placed.odb $(TOP_CTS) $(OPENROAD) flow/dtp_top_cts.tcl 2>&1 | tee $(@D)/cts.log
	$(call level_env,dtp_top) CLOCK_TREE=1 FROM=$@ STAGE=cts $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(@D)/cts.log

# Antenna diodes at the partition pins, then global route
$(TOP)/diodes.stamp: $(TOP)/cts.odb flow/dtp_top_diodes.tcl $(TOP_FLOW)
$(TOP)/diodes.odb: $(TOP)/diodes.stamp
	$(call level_env,dtp_top) CLOCK_TREE=1 FROM=$(TOP)/cts.odb $(OPENROAD) flow/dtp_top_diodes.tcl 2>&1 | tee $(@D)/diodes.log

# The top is sparse outside its FIFO channel, where Metal2 and Metal3 are
# held back less than in the partition to avoid overflow at the SRAM pins.
TOP_ADJUST := LAYER_ADJUSTMENTS="Metal2 0.3 Metal3 0.25 Metal4 0.15 Metal5 0.15"

$(TOP)/groute.stamp: $(TOP)/diodes.odb flow/groute.tcl $(TOP_FLOW)
$(TOP)/groute.stamp: SETTINGS = $(call level_env,dtp_top) $(TOP_ADJUST)
$(TOP)/groute.odb: $(TOP)/groute.stamp
	$(call level_env,dtp_top) $(TOP_ADJUST) CLOCK_TREE=1 FROM=$(TOP)/diodes.odb $(OPENROAD) flow/groute.tcl 2>&1 | tee $(@D)/groute.log

# Detailed route
# Eight threads, as for the partition, since the two levels are built one
# after the other. The thread count is pinned, because routing repeats
# exactly only at a fixed count.
TOP_ROUTE_THREADS := 8

$(TOP)/route.stamp: $(TOP)/groute.odb flow/route.tcl flow/route_steps.tcl $(TOP_FLOW)
$(TOP)/routed.odb: $(TOP)/route.stamp
	$(call level_env,dtp_top) CLOCK_TREE=1 FROM=$(TOP)/groute.odb \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(@D)/route.log

# Timing repair on extracted parasitics, as for the partition
$(TOP)/eco.stamp: $(TOP)/routed.odb flow/extract.tcl flow/eco.tcl flow/corner_spef.py flow/route_steps.tcl $(TOP_FLOW)
$(TOP)/eco.stamp: SETTINGS = $(call level_env,dtp_top) $(ECO_SETTINGS)
$(TOP)/eco.odb: $(TOP)/eco.stamp
	$(call level_env,dtp_top) CLOCK_TREE=1 FROM=$(TOP)/routed.odb SPEF_OUT=$(@D)/routed.spef \
	    $(OPENROAD) flow/extract.tcl 2>&1 | tee $(@D)/eco.log
	$(call level_env,dtp_top) $(ECO_SETTINGS) CLOCK_TREE=1 MODE=shift SDC=$(subst _func,_shift,$(dtp_top_SDC)) \
	    FROM=$(TOP)/routed.odb PARASITICS=$(@D)/routed ECO_OUT=$(@D)/eco_shift.odb \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log
	$(call level_env,dtp_top) $(ECO_SETTINGS) CLOCK_TREE=1 MODE=func \
	    FROM=$(@D)/eco_shift.odb PARASITICS=$(@D)/eco_shift ECO_OUT=$@ \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log

# Final database, netlist, parasitics and GDS with the partitions' layout
$(TOP)/final.stamp: $(TOP)/eco.odb flow/final.tcl flow/stream.py flow/report.tcl $(QUAD)/dtp_quad.gds $(TOP_FLOW)
$(TOP_FINAL) &: $(TOP)/final.stamp
	$(call level_env,dtp_top) CLOCK_TREE=1 FROM=$(TOP)/eco.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(TOP)/final.log
	TOP=dtp_top OUT=$(TOP) BLOCK_LEFS=$(QUAD)/dtp_quad.lef BLOCK_GDS=$(QUAD)/dtp_quad.gds \
	    $(PYTHON_EXE) flow/stream.py 2>&1 | tee -a $(TOP)/final.log
	$(call level_env,dtp_top) CLOCK_TREE=1 SPEF=$(TOP)/dtp_top FROM=$(TOP)/final.odb STAGE=final \
	    $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(TOP)/final.log

top-image: $(TOP)/placed.odb
	FROM=$< IMAGE=runs/dtp_top_placed.png WIDTH=1200 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

top-image-routed: $(TOP)/final.odb
	FROM=$< IMAGE=runs/dtp_top_routed.png WIDTH=1200 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# ------------------------------------------------------------------
# Counter clear ECO on the routed top
# ------------------------------------------------------------------

# The frozen RTL, testbench and model, copied and patched
ECO     := $(BUILD)/dtp_top_counter_clear
ECO_SRC := $(ECO)/src
ECO_RTL_PATCH   := eco/counter_clear_rtl.patch
ECO_BENCH_PATCH := eco/counter_clear_bench.patch
ECO_SOURCES     := $(dtp_top_RTL) model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv
ECO_RTL         := $(addprefix $(ECO_SRC)/,$(dtp_top_RTL))

.PHONY: eco-sources eco-synth

# The stamp lists the patched files' hashes, so later stages follow their
# content
$(ECO_SRC)/patched.stamp: $(ECO)/sources.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_SOURCES) $(ECO_SRC)
	patch -s -d $(ECO_SRC) -p1 < $(ECO_RTL_PATCH)
	patch -s -d $(ECO_SRC) -p1 < $(ECO_BENCH_PATCH)
	cd $(ECO_SRC) && sha256sum $(ECO_SOURCES) > patched.stamp

$(ECO)/sources.stamp: $(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH)

# Stamps without settings of their own say so, or they would take those of
# the first later stage that asks for them
$(ECO)/sources.stamp $(ECO)/synth.stamp $(ECO)/final.stamp: SETTINGS =

eco-sources: $(ECO_SRC)/patched.stamp

# Resynthesis of the patched RTL with the release's script and settings
$(ECO)/synth.stamp: $(ECO_SRC)/patched.stamp flow/synth.tcl
$(ECO)/synth.v: $(ECO)/synth.stamp
	TOP=dtp_top OUT=$(@D) RTL="$(ECO_RTL)" BLACK_BOXES="$(dtp_top_BOXES)" PERIOD_PS=8695 \
	    yosys -q -l $(@D)/synth.log -c flow/synth.tcl

eco-synth: $(ECO)/synth.v

# Edit of the routed release database: new cells placed beside their loads
# with every start cell fixed, the changed nets routed again, antennas
# repaired and fill put back
ECO_ENV = $(call level_env,dtp_top) OUT=$(ECO) CLOCK_TREE=1

$(ECO)/edit.stamp: $(TOP)/final.odb flow/dtp_top_counter_clear.tcl flow/route_steps.tcl $(TOP_FLOW)
$(ECO)/edit.stamp: SETTINGS = $(ECO_ENV)
$(ECO)/edit.odb: $(ECO)/edit.stamp
	$(ECO_ENV) FROM=$(TOP)/final.odb \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/dtp_top_counter_clear.tcl 2>&1 | tee $(@D)/edit.log

# Timing repair on extracted parasitics with the release's repair script,
# shift mode and then func mode
$(ECO)/eco.stamp: $(ECO)/edit.odb flow/extract.tcl flow/eco.tcl flow/corner_spef.py flow/route_steps.tcl $(TOP_FLOW)
$(ECO)/eco.stamp: SETTINGS = $(ECO_ENV) $(ECO_SETTINGS)
$(ECO)/eco.odb: $(ECO)/eco.stamp
	$(ECO_ENV) FROM=$(ECO)/edit.odb SPEF_OUT=$(@D)/edit.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(@D)/eco.log
	$(ECO_ENV) $(ECO_SETTINGS) MODE=shift SDC=$(subst _func,_shift,$(dtp_top_SDC)) \
	    FROM=$(ECO)/edit.odb PARASITICS=$(@D)/edit ECO_OUT=$(@D)/eco_shift.odb \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log
	$(ECO_ENV) $(ECO_SETTINGS) MODE=func \
	    FROM=$(@D)/eco_shift.odb PARASITICS=$(@D)/eco_shift ECO_OUT=$@ \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log

# Final database, netlist, parasitics and GDS, named as the release's
ECO_SPEF  := $(ECO)/dtp_top_slow.spef $(ECO)/dtp_top_typ.spef $(ECO)/dtp_top_fast.spef
ECO_FINAL := $(ECO)/final.odb $(ECO)/final.def $(ECO)/dtp_top.v $(ECO_SPEF) $(ECO)/dtp_top.gds

$(ECO)/final.stamp: $(ECO)/eco.odb flow/final.tcl flow/stream.py flow/report.tcl $(QUAD)/dtp_quad.gds $(TOP_FLOW)
$(ECO_FINAL) &: $(ECO)/final.stamp
	$(ECO_ENV) FROM=$(ECO)/eco.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(ECO)/final.log
	TOP=dtp_top OUT=$(ECO) BLOCK_LEFS=$(QUAD)/dtp_quad.lef BLOCK_GDS=$(QUAD)/dtp_quad.gds \
	    $(PYTHON_EXE) flow/stream.py 2>&1 | tee -a $(ECO)/final.log
	$(ECO_ENV) SPEF=$(ECO)/dtp_top FROM=$(ECO)/final.odb STAGE=final $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(ECO)/final.log

.PHONY: eco-edit eco-repair eco-final eco-image-routed
eco-edit:   $(ECO)/edit.odb
eco-repair: $(ECO)/eco.odb
eco-final:  $(ECO_FINAL)

eco-image-routed: $(ECO)/final.odb
	FROM=$< IMAGE=runs/dtp_top_counter_clear_routed.png WIDTH=1200 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# ------------------------------------------------------------------
# Release 1.4 ECO on the counter clear top
# ------------------------------------------------------------------

# The frozen sources with the counter clear patches and then this ECO's
E14      := $(BUILD)/dtp_top_1_4
E14_SRC  := $(E14)/src
E14_RTL_PATCH   := eco/release_1_4_rtl.patch
E14_BENCH_PATCH := eco/release_1_4_bench.patch
E14_RTL  := $(addprefix $(E14_SRC)/,$(dtp_top_RTL))

.PHONY: e14-sources e14-synth e14-patch e14-edit e14-repair e14-final e14-image-routed

$(E14_SRC)/patched.stamp: $(E14)/sources.stamp
	rm -rf $(E14_SRC)
	mkdir -p $(E14_SRC)
	cp --parents $(ECO_SOURCES) $(E14_SRC)
	patch -s -d $(E14_SRC) -p1 < $(ECO_RTL_PATCH)
	patch -s -d $(E14_SRC) -p1 < $(ECO_BENCH_PATCH)
	patch -s -d $(E14_SRC) -p1 < $(E14_RTL_PATCH)
	patch -s -d $(E14_SRC) -p1 < $(E14_BENCH_PATCH)
	cd $(E14_SRC) && sha256sum $(ECO_SOURCES) > patched.stamp

$(E14)/sources.stamp: $(ECO_SOURCES) $(ECO_RTL_PATCH) $(ECO_BENCH_PATCH) $(E14_RTL_PATCH) $(E14_BENCH_PATCH)
$(E14)/sources.stamp $(E14)/synth.stamp $(E14)/patch.stamp $(E14)/final.stamp: SETTINGS =

e14-sources: $(E14_SRC)/patched.stamp

$(E14)/synth.stamp: $(E14_SRC)/patched.stamp flow/synth.tcl
$(E14)/synth.v: $(E14)/synth.stamp
	TOP=dtp_top OUT=$(@D) RTL="$(E14_RTL)" BLACK_BOXES="$(dtp_top_BOXES)" PERIOD_PS=8695 \
	    yosys -q -l $(@D)/synth.log -c flow/synth.tcl

e14-synth: $(E14)/synth.v

# The changed cones, rebuilt on the netlist of the counter clear top. The
# endpoints file names every register and macro pin whose logic the RTL
# patch can reach, and cones equal to the start's are left alone.
E14_LIBS := --macro-lib $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
            --macro-lib $(QUAD)/dtp_quad_slow.lib

$(E14)/patch.stamp: $(ECO)/dtp_top.v $(E14)/synth.v eco/release_1_4_endpoints.json flow/eco_cones.py $(QUAD)/dtp_quad_slow.lib
$(E14)/patch.tcl: $(E14)/patch.stamp
	python3 flow/eco_cones.py --start $(ECO)/dtp_top.v --new $(E14)/synth.v $(E14_LIBS) \
	    --endpoints eco/release_1_4_endpoints.json --out $@ 2>&1 | tee $(@D)/patch.log

e14-patch: $(E14)/patch.tcl

# Edit, repair and final stages as for the counter clear ECO
E14_ENV = $(call level_env,dtp_top) OUT=$(E14) CLOCK_TREE=1

$(E14)/edit.stamp: $(ECO)/final.odb $(E14)/patch.tcl flow/dtp_top_1_4.tcl flow/route_steps.tcl $(TOP_FLOW)
$(E14)/edit.stamp: SETTINGS = $(E14_ENV)
$(E14)/edit.odb: $(E14)/edit.stamp
	$(E14_ENV) FROM=$(ECO)/final.odb PATCH=$(E14)/patch.tcl \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/dtp_top_1_4.tcl 2>&1 | tee $(@D)/edit.log

$(E14)/eco.stamp: $(E14)/edit.odb flow/extract.tcl flow/eco.tcl flow/corner_spef.py flow/route_steps.tcl $(TOP_FLOW)
$(E14)/eco.stamp: SETTINGS = $(E14_ENV) $(ECO_SETTINGS)
$(E14)/eco.odb: $(E14)/eco.stamp
	$(E14_ENV) FROM=$(E14)/edit.odb SPEF_OUT=$(@D)/edit.spef $(OPENROAD) flow/extract.tcl 2>&1 | tee $(@D)/eco.log
	$(E14_ENV) $(ECO_SETTINGS) MODE=shift SDC=$(subst _func,_shift,$(dtp_top_SDC)) \
	    FROM=$(E14)/edit.odb PARASITICS=$(@D)/edit ECO_OUT=$(@D)/eco_shift.odb \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log
	$(E14_ENV) $(ECO_SETTINGS) MODE=func \
	    FROM=$(@D)/eco_shift.odb PARASITICS=$(@D)/eco_shift ECO_OUT=$@ \
	    openroad -exit -no_init -threads $(TOP_ROUTE_THREADS) flow/eco.tcl 2>&1 | tee -a $(@D)/eco.log

E14_SPEF  := $(E14)/dtp_top_slow.spef $(E14)/dtp_top_typ.spef $(E14)/dtp_top_fast.spef
E14_FINAL := $(E14)/final.odb $(E14)/final.def $(E14)/dtp_top.v $(E14_SPEF) $(E14)/dtp_top.gds

$(E14)/final.stamp: $(E14)/eco.odb flow/final.tcl flow/stream.py flow/report.tcl $(QUAD)/dtp_quad.gds $(TOP_FLOW)
$(E14_FINAL) &: $(E14)/final.stamp
	$(E14_ENV) FROM=$(E14)/eco.odb $(OPENROAD) flow/final.tcl 2>&1 | tee $(E14)/final.log
	TOP=dtp_top OUT=$(E14) BLOCK_LEFS=$(QUAD)/dtp_quad.lef BLOCK_GDS=$(QUAD)/dtp_quad.gds \
	    $(PYTHON_EXE) flow/stream.py 2>&1 | tee -a $(E14)/final.log
	$(E14_ENV) SPEF=$(E14)/dtp_top FROM=$(E14)/final.odb STAGE=final $(OPENROAD) flow/report.tcl 2>&1 | tee -a $(E14)/final.log

e14-edit:   $(E14)/edit.odb
e14-repair: $(E14)/eco.odb
e14-final:  $(E14_FINAL)

e14-image-routed: $(E14)/final.odb
	FROM=$< IMAGE=runs/dtp_top_1_4_routed.png WIDTH=1200 QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/image.tcl

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

.PHONY: quad-check quad-check-bad quad-early top-early eco-early e14-early

# Floorplan and scan targets of the placed partition
quad-check: $(QUAD)/placed.odb
	DB=$< ROUTING_LAYERS=$(dtp_quad_LAYERS) $(OPENROAD) scripts/check_quad_floorplan.tcl 2>&1 | tee $(QUAD)/check.log

# The check must catch the faults of the bad case
quad-check-bad: $(QUAD)/placed.odb
	DB=$< BAD=$(QUAD)/bad.odb $(OPENROAD) tests/cases/quad_floorplan_bad.tcl > $(QUAD)/bad.log 2>&1
	! DB=$(QUAD)/bad.odb ROUTING_LAYERS=$(dtp_quad_LAYERS) $(OPENROAD) scripts/check_quad_floorplan.tcl > $(QUAD)/check_bad.log 2>&1
	grep -q "^FAIL  sram orientation .*u_bank0.u_sram_low" $(QUAD)/check_bad.log
	grep -q "^FAIL  cells in keep-outs  *1 cells" $(QUAD)/check_bad.log
	grep -q "^FAIL  pin side  *res_valid" $(QUAD)/check_bad.log
	@echo "bad floorplan caught"

# Constraints and taps of the placed partition
quad-early: $(QUAD)/placed.odb
	signoff run signoff/dtp_quad.toml --early $<

# Constraints of the top on its netlist, with the partition's views
top-early: $(TOP)/synth.v $(QUAD_VIEWS)
	signoff run signoff/dtp_top.toml --early $<

# The same on the resynthesized netlist of the counter clear ECO
eco-early: $(ECO)/synth.v $(QUAD_VIEWS)
	signoff run signoff/dtp_top_counter_clear.toml --early $<

# The same on the resynthesized netlist of the release 1.4 ECO
e14-early: $(E14)/synth.v $(QUAD_VIEWS)
	signoff run signoff/dtp_top_1_4.toml --early $< --out $(BUILD)/signoff/dtp_top_1_4.early

# ------------------------------------------------------------------
# Function and continuous integration
# ------------------------------------------------------------------

.PHONY: ci ci-steps quad-function top-function eco-function e14-function bench-bins5 write-back-bad

# Bench, design files and mutants of each level, each in a folder of its own
FUNCTION_CHECKS := lock,design,bench,mutants,coverage

quad-function:
	signoff run signoff/dtp_quad.toml --only $(FUNCTION_CHECKS) -j 6 --out $(BUILD)/signoff/dtp_quad.function

top-function:
	signoff run signoff/dtp_top.toml --only $(FUNCTION_CHECKS) -j 6 --out $(BUILD)/signoff/dtp_top.function

# The counter clear ECO, on its patched sources
eco-function: $(ECO_SRC)/patched.stamp
	signoff run signoff/dtp_top_counter_clear.toml --only $(FUNCTION_CHECKS) -j 6 \
	    --out $(BUILD)/signoff/dtp_top_counter_clear.function

# The release 1.4 ECO, on its patched sources
e14-function: $(E14_SRC)/patched.stamp
	signoff run signoff/dtp_top_1_4.toml --only $(FUNCTION_CHECKS) -j 6 \
	    --out $(BUILD)/signoff/dtp_top_1_4.function

# Workload with five bins against the model, outside sign-off
BINS5      := $(BUILD)/bins5
SRAM_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELL_MODEL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

bench-bins5:
	mkdir -p $(BINS5)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	    +define+DTP_BINS=5 +define+FUNCTIONAL --top-module dtp_top_tb --Mdir $(BINS5) -o bench \
	    $(dtp_top_RTL) $(KIT_MODELS) model/dtp_model.sv tb/dtp_scoreboard.sv tb/dtp_top_tb.sv > $(BINS5)/build.log 2>&1
	$(BINS5)/bench +test=workload +seed=1 +period_ns=8.695 | tee $(BINS5)/run.log
	grep -qx "BENCH PASS" $(BINS5)/run.log
	! grep -q "BENCH FAIL" $(BINS5)/run.log

# A sweep without the drain puts the last counts of a full queue among its
# write-backs, which the bench's write-back check must catch
WRITE_BACK_BAD := $(BUILD)/write_back_bad

write-back-bad:
	rm -rf $(WRITE_BACK_BAD)
	mkdir -p $(WRITE_BACK_BAD)
	sed -f tests/cases/write_back_bad.sed tb/dtp_scoreboard.sv > $(WRITE_BACK_BAD)/dtp_scoreboard.sv
	! cmp -s tb/dtp_scoreboard.sv $(WRITE_BACK_BAD)/dtp_scoreboard.sv
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -j 4 \
	    +define+FUNCTIONAL --top-module dtp_top_tb --Mdir $(WRITE_BACK_BAD) -o bench \
	    $(dtp_top_RTL) $(KIT_MODELS) model/dtp_model.sv $(WRITE_BACK_BAD)/dtp_scoreboard.sv tb/dtp_top_tb.sv \
	    > $(WRITE_BACK_BAD)/build.log 2>&1
	$(WRITE_BACK_BAD)/bench +test=hot_bank +seed=6 +period_ns=8.695 > $(WRITE_BACK_BAD)/run.log
	grep -q "^BENCH FAIL" $(WRITE_BACK_BAD)/run.log
	grep -q "cycles into the sweep's write-backs" $(WRITE_BACK_BAD)/run.log
	@echo "count among the write-backs caught"

# The steps that CI runs, in order
CI_STEPS := top-function quad-function bench-bins5 write-back-bad four-state four-state-bad queue-writes queue-writes-bad \
            quad-place quad-check quad-check-bad quad-early top-early \
            queue-gates queue-gates-bad top-check top-check-bad \
            eco-function counter-clear-late-bad eco-early e14-function repairs-bad e14-early

ci-steps:
	@echo $(CI_STEPS)

# Every step runs, and the last line counts them
ci:
	@passed=0; failed=0; \
	$(call run_checks,$(CI_STEPS)) \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The project's own sign-off checks
include scripts/checks.mk
include scripts/floorplan.mk
include scripts/handoff.mk
include scripts/decks.mk
include scripts/counter_clear.mk
include scripts/release_1_4.mk
