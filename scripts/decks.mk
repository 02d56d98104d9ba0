# ------------------------------------------------------------------
# decks.mk   Kit antenna and density decks on both levels' GDS
# ------------------------------------------------------------------

CHECKS       ?= $(BUILD)/checks
DECKS        := $(abspath $(CHECKS)/decks)
DECK_THREADS := 4
DECK_TIMEOUT := 7200
KIT_DRC      := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc

# The decks read drawing shapes only (datatype 0, and 22 and 24 for
# density). Pins need no copy, since the stream map writes every pin shape
# on datatype 0 as well as on its pin datatype 2.
DECK_LEVELS      ?= dtp_quad dtp_top
DECK_GDS_dtp_quad = $(QUAD)/dtp_quad.gds
DECK_GDS_dtp_top  = $(TOP)/dtp_top.gds

.PHONY: antenna-strict antenna-strict-bad density

# ------------------------------------------------------------------
# Stricter antenna deck
# ------------------------------------------------------------------

# The kit's antenna.drc takes a gate as protected once a diode joins its net
# on any layer, so a long lower wire that reaches its diode only through a
# higher metal passes. The copy counts a layer's area only while no diode is
# joined up to that layer, and then judges every gate against Ant.b (200).
# It is made from the kit's deck at run time and checked, because the edit
# silently does nothing on another version of that deck.
$(DECKS)/antenna_strict.drc: $(KIT_DRC)/rule_decks/antenna.drc
	mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new
	grep -q '"d" => diode, var =>' $@.new
	grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $@.new
	grep -q "^script_dir = '$(KIT_DRC)/rule_decks'" $@.new
	mv $@.new $@

# One level: name (its top cell) and GDS. Run in a subshell of its own.
# KLayout resolves a relative report path against the GDS's folder, so the
# deck folder is given as an absolute path.
antenna_strict = test -s $(2) || { echo "FAIL antenna strict $(1): no GDS $(2)"; exit 1; }; \
	rm -f $(DECKS)/antenna_$(1).*; \
	/usr/bin/time -o $(DECKS)/antenna_$(1).time -f "%e s, %M kB" \
	    timeout $(DECK_TIMEOUT) klayout -b -r $(DECKS)/antenna_strict.drc -rd input=$(2) -rd topcell=$(1) \
	    -rd report=$(DECKS)/antenna_$(1).lyrdb -rd log=$(DECKS)/antenna_$(1).log -rd threads=$(DECK_THREADS) \
	    > $(DECKS)/antenna_$(1).out 2>&1 || { tail -3 $(DECKS)/antenna_$(1).out; echo "FAIL antenna strict $(1): deck stopped"; exit 1; }; \
	echo "antenna strict $(1): $$(tail -1 $(DECKS)/antenna_$(1).time)"; \
	python3 scripts/deck_summary.py antenna $(1) $(DECKS)/antenna_$(1).lyrdb | tee $(DECKS)/antenna_$(1).txt

antenna-strict: $(DECKS)/antenna_strict.drc
	failed=0; \
	$(foreach level,$(DECK_LEVELS),( $(call antenna_strict,$(level),$(DECK_GDS_$(level))) ) || failed=1;) \
	test $$failed -eq 0

# Three gates on long Metal2 wires: one open, one with a diode on Metal1 and
# one whose diode joins only on Metal3. The kit's deck flags the first alone.
# An empty report must fail too.
antenna-strict-bad: $(DECKS)/antenna_strict.drc
	! ( $(call antenna_strict,antenna_bad,tests/cases/antenna_bad.gds) ) > $(DECKS)/antenna_bad_run.log 2>&1
	grep "^FAIL antenna strict antenna_bad: 2 gates over 220, 0 other markers" $(DECKS)/antenna_antenna_bad.txt
	: > $(DECKS)/antenna_empty.lyrdb
	! python3 scripts/deck_summary.py antenna empty $(DECKS)/antenna_empty.lyrdb > $(DECKS)/antenna_empty.txt
	grep "^FAIL antenna strict empty: report .* unreadable" $(DECKS)/antenna_empty.txt
	@echo "unprotected gates and empty report caught"

# ------------------------------------------------------------------
# Density
# ------------------------------------------------------------------

# run_drc.py exits 1 on any marker and on a crash alike, so the summary
# judges from the deck's own log and report whether the deck finished.
# Density misses are reported and do not fail the target, since fill can be
# left to the chip. Only a report that cannot be read fails it.
density_report = $(DECKS)/density_$(1)/$(basename $(notdir $(2)))_$(1)_density

density_check = test -s $(2) || { echo "FAIL density $(1): no GDS $(2)"; exit 1; }; \
	rm -rf $(DECKS)/density_$(1) $(DECKS)/density_$(1).*; \
	/usr/bin/time -o $(DECKS)/density_$(1).time -f "%e s, %M kB" \
	    timeout $(DECK_TIMEOUT) $(PYTHON_EXE) $(KIT_DRC)/run_drc.py --path=$(2) --topcell=$(1) --run_dir=$(DECKS)/density_$(1) \
	    --density_only --density_thr=$(DECK_THREADS) --mp=$(DECK_THREADS) > $(DECKS)/density_$(1).out 2>&1 \
	    || [ $$? -eq 1 ] || { tail -3 $(DECKS)/density_$(1).out; echo "FAIL density $(1): deck stopped"; exit 1; }; \
	echo "density $(1): $$(tail -1 $(DECKS)/density_$(1).time)"; \
	{ python3 scripts/deck_summary.py density $(1) $(density_report).lyrdb $(density_report).log || test $$? -eq 3; } \
	    | tee $(DECKS)/density_$(1).txt

density:
	mkdir -p $(DECKS)
	failed=0; \
	$(foreach level,$(DECK_LEVELS),( $(call density_check,$(level),$(DECK_GDS_$(level))) ) || failed=1;) \
	test $$failed -eq 0
