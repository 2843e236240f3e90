# Release 2.1: the 1.2 GHz speed grade of release 2.0 in the narrow outline of release 1.1

# The narrow speed grade's tree is a copy of the speed grade's tree (fast/), patched again by the hunks in
# fast-narrow/. It lays out the 2.0 netlist unchanged: the netlist and its stamp are copied from the speed
# grade's build, and the copy's synthesis stamp must find them current. Its stages land in
# build/bwm-fast-narrow.
FNARROW_DIR := build/fast-narrow
FNARROW_SOURCE := $(FNARROW_DIR)/src
FNARROW_PATCHES := fast-narrow/flow.patch fast-narrow/checks.patch
FNARROW_TREE_FILES = $(shell find fast-narrow -type f -not -path '*/__pycache__/*')
FNARROW_DENSITY := 0.58
FNARROW_MAKE = $(MAKE) -C $(FNARROW_SOURCE) VARIANT=fast-narrow PLACE_DENSITY=$(FNARROW_DENSITY)
FNARROW_BUILD := build/bwm-fast-narrow
FNARROW_NETLIST_FILES := synth.v synth.stamp

.PHONY: fast-narrow-source fast-narrow-netlist fast-narrow-stage fast-narrow-place fast-narrow-layout \
    fast-narrow-signoff fast-narrow-ci fast-narrow-pin-compare fast-narrow-floorplan-check fast-narrow-early-check

# Copy the speed grade's tree and apply the narrow speed grade's patches. The copy's build link points at the
# project's build folder.
fast-narrow-source: $(FNARROW_DIR)/design.json

$(FNARROW_DIR)/source.stamp: $(FAST_DIR)/design.json FORCE
	@$(STAMP) $@ $(FNARROW_PATCHES) $(FNARROW_TREE_FILES) $(FAST_DIR)/source.stamp

$(FNARROW_DIR)/design.json: $(FNARROW_DIR)/source.stamp
	rm -rf $(FNARROW_SOURCE)
	mkdir -p $(FNARROW_SOURCE)
	cp -R $(FAST_SOURCE)/. $(FNARROW_SOURCE)/
	test "$$(readlink $(FNARROW_SOURCE)/build)" = ../..
	for patch in $(FNARROW_PATCHES); do \
	    test -s $$patch || { echo "fast-narrow: $$patch is empty"; continue; }; \
	    echo "fast-narrow: applying $$patch"; \
	    patch -d $(FNARROW_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	python3 fast/design_json.py --source $(FNARROW_SOURCE) --design $(FAST_DIR)/design_eco.json --output $@

# The 2.0 netlist, unchanged: synthesized once by the speed grade's build, copied with its stamp, and then
# required current by the copy's own synthesis stamp, so that a change to any synthesis input stops here
# rather than resynthesizing
fast-narrow-netlist: fast-narrow-source
	$(MAKE) fast-synth
	mkdir -p $(FNARROW_BUILD)
	for file in $(FNARROW_NETLIST_FILES); do \
	    cmp -s $(FAST_BUILD)/$$file $(FNARROW_BUILD)/$$file || cp -p $(FAST_BUILD)/$$file $(FNARROW_BUILD)/$$file; \
	done
	$(FNARROW_MAKE) $(FNARROW_BUILD)/synth.stamp
	cmp $(FAST_BUILD)/synth.stamp $(FNARROW_BUILD)/synth.stamp \
	    || { echo "fast-narrow: FAIL, the copy's synthesis inputs differ from the speed grade's"; exit 1; }
	cmp $(FAST_BUILD)/synth.v $(FNARROW_BUILD)/synth.v
	@echo "fast-narrow: the 2.0 netlist, $$(sha256sum < $(FNARROW_BUILD)/synth.v | cut -c1-16)"

# One stage of the flow in the copy: make fast-narrow-stage STAGE=place
fast-narrow-stage: fast-narrow-netlist
	$(FNARROW_MAKE) $(STAGE)

fast-narrow-place: fast-narrow-netlist
	$(FNARROW_MAKE) place

fast-narrow-layout: fast-narrow-netlist
	$(FNARROW_MAKE) gds handoff

# Floorplan and scan targets on the narrow speed grade's layout, against the narrow outline
FNARROW_CHECK_DEF ?= $(FNARROW_BUILD)/final.def
fast-narrow-floorplan-check:
	python3 $(FNARROW_SOURCE)/checks/floorplan_check.py --def $(FNARROW_CHECK_DEF) --netlist $(FNARROW_BUILD)/synth.v \
	    --pins $(FNARROW_SOURCE)/$(PIN_TABLE) --variant fast-narrow --flow-dir $(FNARROW_SOURCE)/flow

# Every pin where the 1.1 narrow layout has it, shape for shape; and against the 2.0 base layout with the
# narrow rules: north, south and west pins in place, east pins in order
fast-narrow-pin-compare:
	status=0; \
	python3 scripts/pin_compare.py --same --labels 1.1-narrow,2.1 --base build/bwm-narrow-eco/final.def \
	    --narrow $(FNARROW_BUILD)/final.def --output $(COMPARE_DIR)/fast-narrow || status=1; \
	python3 scripts/pin_compare.py --labels 2.0,2.1 --base $(FAST_BUILD)/final.def \
	    --narrow $(FNARROW_BUILD)/final.def --output $(COMPARE_DIR)/fast-narrow-vs-fast || status=1; \
	exit $$status

# Whole sign-off of the narrow speed grade: its layout and views, equivalence of the final netlist with its
# RTL, the own checks on its final layout, the sign-off command beside two more DRC draws, the excerpts, and
# the pins against the 1.1 narrow and 2.0 layouts (which eco-signoff-variant and fast-signoff build)
FNARROW_SDC_FUNC := $(FNARROW_SOURCE)/constraints/bwm_func.sdc
fast-narrow-signoff: fast-narrow-netlist
	$(FNARROW_MAKE) gds handoff
	status=0; \
	$(FNARROW_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final || status=1; \
	$(MAKE) -k fast-narrow-floorplan-check || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-narrow SIGNOFF_CONFIG=signoff/bwm-fast-narrow.toml \
	    SIGNOFF_VARIANT=fast-narrow || status=1; \
	PORT_SDC=$(FNARROW_SDC_FUNC) $(MAKE) signoff-excerpts VARIANT=fast-narrow || status=1; \
	$(MAKE) fast-narrow-pin-compare || status=1; \
	exit $$status

# Continuous integration of the narrow speed grade: lock and design checks of its configuration, then its
# flow through placement with the placement checks
fast-narrow-ci: fast-narrow-netlist
	signoff run signoff/bwm-fast-narrow.toml -D variant=fast-narrow --only lock,design \
	    --out build/signoff/ci-fast-narrow
	$(FNARROW_MAKE) place
	$(FNARROW_MAKE) place-check
	$(FNARROW_MAKE) equivalence-place
	$(MAKE) fast-narrow-early-check
	$(MAKE) fast-narrow-floorplan-check FNARROW_CHECK_DEF=$(FNARROW_BUILD)/3_place.def

# Constraints and taps of the placed layout, by the sign-off command
fast-narrow-early-check:
	signoff run signoff/bwm-fast-narrow.toml -D variant=fast-narrow --early $(FNARROW_BUILD)/3_place.def \
	    --out build/signoff/early-fast-narrow
