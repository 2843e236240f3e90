# Release 2.2, part one: the narrow speed grade's layout with spare cells for metal-only changes

# The spare-cell tree is a copy of the narrow speed grade's tree (fast-narrow/), patched again by the hunks in
# spares/ and given the spare rule's script. It lays out the 2.0 netlist unchanged, as release 2.1 does, and
# creates the spares after the 2.1 global placement; the rest of the flow runs again. Its stages land in
# build/bwm-fast-narrow-spares.
SPARES_DIR := build/spares
SPARES_SOURCE := $(SPARES_DIR)/src
SPARES_PATCHES := spares/flow.patch
SPARES_TREE_FILES = $(shell find spares -type f -not -path '*/__pycache__/*')
SPARES_MAKE = $(MAKE) -C $(SPARES_SOURCE) VARIANT=fast-narrow-spares PLACE_DENSITY=$(FNARROW_DENSITY)
SPARES_BUILD := build/bwm-fast-narrow-spares

.PHONY: spares-source spares-netlist spares-stage spares-place spares-layout spares-signoff spares-ci \
    spares-pin-compare spares-check spares-check-bad spares-floorplan-check

# Copy the narrow speed grade's tree, apply the patches and add the spare rule's script
spares-source: $(SPARES_DIR)/design.json

$(SPARES_DIR)/source.stamp: $(FNARROW_DIR)/design.json FORCE
	@$(STAMP) $@ $(SPARES_PATCHES) $(SPARES_TREE_FILES) $(FNARROW_DIR)/source.stamp

$(SPARES_DIR)/design.json: $(SPARES_DIR)/source.stamp
	rm -rf $(SPARES_SOURCE)
	mkdir -p $(SPARES_SOURCE)
	cp -R $(FNARROW_SOURCE)/. $(SPARES_SOURCE)/
	test "$$(readlink $(SPARES_SOURCE)/build)" = ../..
	for patch in $(SPARES_PATCHES); do \
	    echo "spares: applying $$patch"; \
	    patch -d $(SPARES_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	cp spares/spare_cells.tcl $(SPARES_SOURCE)/flow/
	python3 fast/design_json.py --source $(SPARES_SOURCE) --design $(FAST_DIR)/design_eco.json --output $@

# The 2.0 netlist, unchanged, as for release 2.1
spares-netlist: spares-source fast-narrow-netlist
	mkdir -p $(SPARES_BUILD)
	for file in $(FNARROW_NETLIST_FILES); do \
	    cmp -s $(FAST_BUILD)/$$file $(SPARES_BUILD)/$$file || cp -p $(FAST_BUILD)/$$file $(SPARES_BUILD)/$$file; \
	done
	$(SPARES_MAKE) $(SPARES_BUILD)/synth.stamp
	cmp $(FAST_BUILD)/synth.stamp $(SPARES_BUILD)/synth.stamp \
	    || { echo "spares: FAIL, the copy's synthesis inputs differ from the speed grade's"; exit 1; }
	cmp $(FAST_BUILD)/synth.v $(SPARES_BUILD)/synth.v

# One stage of the flow in the copy: make spares-stage STAGE=place
spares-stage: spares-netlist
	$(SPARES_MAKE) $(STAGE)

spares-place: spares-netlist
	$(SPARES_MAKE) place

spares-layout: spares-netlist
	$(SPARES_MAKE) gds handoff

# The spare rule on a layout: every kind in every cluster, the clusters' reach, the flip-flops' clocks and
# chain links, by kind and region
SPARES_CHECK_DEF ?= $(SPARES_BUILD)/final.def
SPARES_CHECK_DIR ?= $(SPARES_BUILD)/reports/spares
spares-check:
	python3 spares/spare_check.py --def $(SPARES_CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef --output $(SPARES_CHECK_DIR)

# The check on a copy of the final layout with one cluster's XOR gate taken out, which must fail
spares-check-bad:
	mkdir -p $(SPARES_BUILD)/reports/spares-bad
	python3 spares/spare_check.py --def $(SPARES_CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	    --output $(SPARES_BUILD)/reports/spares-bad --drop spare_c00_xor2_0 > $(SPARES_BUILD)/reports/spares-bad/log.txt 2>&1 \
	    && { cat $(SPARES_BUILD)/reports/spares-bad/log.txt; echo "spares-check: FAIL, the dropped gate passed"; exit 1; } || true
	cat $(SPARES_BUILD)/reports/spares-bad/log.txt
	grep -q "^spares: FAIL" $(SPARES_BUILD)/reports/spares-bad/log.txt
	@echo "spares-check: the layout without one cluster's XOR gate failed as it should"

spares-floorplan-check:
	python3 $(SPARES_SOURCE)/checks/floorplan_check.py --def $(SPARES_CHECK_DEF) --netlist $(SPARES_BUILD)/synth.v \
	    --pins $(SPARES_SOURCE)/$(PIN_TABLE) --variant fast-narrow --flow-dir $(SPARES_SOURCE)/flow

# Every pin where the 2.1 layout has it, shape for shape
spares-pin-compare:
	python3 scripts/pin_compare.py --same --labels 2.1,2.2-spares --base $(FNARROW_BUILD)/final.def \
	    --narrow $(SPARES_BUILD)/final.def --output $(COMPARE_DIR)/spares

# Whole sign-off of the spare-cell layout: its layout and views, equivalence of the final netlist with the
# 2.0 synthesis, the own checks and the spare check on its final layout, the sign-off command beside two more
# DRC draws, the excerpts, and the pins against the 2.1 layout
SPARES_SDC_FUNC := $(SPARES_SOURCE)/constraints/bwm_func.sdc
spares-signoff: spares-netlist
	$(SPARES_MAKE) gds handoff
	status=0; \
	$(SPARES_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final || status=1; \
	$(MAKE) -k spares-floorplan-check spares-check spares-check-bad || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-narrow-spares SIGNOFF_CONFIG=signoff/bwm-fast-narrow-spares.toml \
	    SIGNOFF_VARIANT=fast-narrow-spares || status=1; \
	PORT_SDC=$(SPARES_SDC_FUNC) $(MAKE) signoff-excerpts VARIANT=fast-narrow-spares || status=1; \
	$(MAKE) spares-pin-compare || status=1; \
	exit $$status

# Continuous integration: lock and design checks of the configuration, the flow through placement with the
# placement checks, and the spare check on the placed layout
spares-ci: spares-netlist
	signoff run signoff/bwm-fast-narrow-spares.toml --only lock,design --out build/signoff/ci-spares
	$(SPARES_MAKE) place
	$(SPARES_MAKE) place-check
	$(MAKE) spares-check SPARES_CHECK_DEF=$(SPARES_BUILD)/3_place.def SPARES_CHECK_DIR=$(SPARES_BUILD)/reports/spares-placed
