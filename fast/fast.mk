# Release 2.0: the 1.2 GHz speed grade of release 1.1 in the base outline

# The speed grade's tree is a copy of the project with the 1.1 sources patched by eco/, then patched again by
# the hunks in fast/. Its own Makefile builds it there; its build folder is the project's, so that its stages
# land in build/bwm-fast.
FAST_DIR := build/fast
FAST_SOURCE := $(FAST_DIR)/src
FAST_PATCHES := fast/rtl.patch fast/constraints.patch fast/flow.patch fast/checks.patch fast/design.patch
FAST_TREE := Makefile flow tools checks scripts constraints signoff eco
FAST_TREE_FILES = $(shell find $(FAST_TREE) -type f -not -path '*/__pycache__/*')
# At the flow's placement density of 0.62 the tap broadcast and its repair buffers crowded the middle of the
# tiles (runs/14); 0.58 spreads them.
FAST_DENSITY := 0.58
FAST_MAKE = $(MAKE) -C $(FAST_SOURCE) VARIANT=fast PLACE_DENSITY=$(FAST_DENSITY)
FAST_BUILD := build/bwm-fast

.PHONY: fast-source fast-synth fast-place fast-layout fast-ci fast-ci-layout fast-signoff fast-pin-compare fast-stage

# Copy the project and the patched 1.1 sources, then apply the speed grade's patches. The copy's build link
# points at the project's build folder.
fast-source: $(FAST_DIR)/design.json

$(FAST_DIR)/source.stamp: $(ECO_DIR)/design.json FORCE
	@$(STAMP) $@ $(FAST_PATCHES) $(FAST_TREE_FILES) $(ECO_DIR)/source.stamp fast/design_json.py eco/design_json.py

$(FAST_DIR)/design.json: $(FAST_DIR)/source.stamp
	rm -rf $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	cp -r $(ECO_SOURCE)/. $(FAST_SOURCE)/
	cp -r $(FAST_TREE) $(FAST_SOURCE)/
	ln -s ../.. $(FAST_SOURCE)/build
	for patch in $(FAST_PATCHES); do \
	    test -s $$patch || { echo "fast: $$patch is empty"; continue; }; \
	    echo "fast: applying $$patch"; \
	    patch -d $(FAST_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	python3 eco/design_json.py --source $(FAST_SOURCE) --output $(FAST_DIR)/design_eco.json
	python3 fast/design_json.py --source $(FAST_SOURCE) --design $(FAST_DIR)/design_eco.json --output $@

# One stage of the speed grade's flow in the copy: make fast-stage STAGE=place
STAGE ?= place
fast-stage: fast-source
	$(FAST_MAKE) $(STAGE)

fast-synth: fast-source
	$(FAST_MAKE) synth

fast-place: fast-source
	$(FAST_MAKE) place

fast-layout: fast-source
	$(FAST_MAKE) gds handoff

# Floorplan and scan targets on the speed grade's final layout, against the base outline
.PHONY: fast-floorplan-check
FAST_CHECK_DEF ?= $(FAST_BUILD)/final.def
fast-floorplan-check:
	python3 $(FAST_SOURCE)/checks/floorplan_check.py --def $(FAST_CHECK_DEF) --netlist $(FAST_BUILD)/synth.v \
	    --pins $(FAST_SOURCE)/$(PIN_TABLE) --variant fast --flow-dir $(FAST_SOURCE)/flow

# Every pin where the 1.1 base layout has it, shape for shape
fast-pin-compare:
	python3 scripts/pin_compare.py --same --labels 1.1,2.0 --base build/bwm-base-eco/final.def \
	    --narrow $(FAST_BUILD)/final.def --output $(COMPARE_DIR)/fast

# Whole sign-off of the speed grade: its layout and views, equivalence of the final netlist with its RTL, the
# own checks on its final layout, the sign-off command beside two more DRC draws, the excerpts, and the pins
# against the 1.1 base layout (which eco-signoff-variant builds)
FAST_SDC_FUNC := $(FAST_SOURCE)/constraints/bwm_func.sdc
fast-signoff: fast-source
	$(FAST_MAKE) gds handoff
	status=0; \
	$(FAST_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final || status=1; \
	$(MAKE) -k fast-floorplan-check || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast SIGNOFF_CONFIG=signoff/bwm-fast.toml SIGNOFF_VARIANT=fast || status=1; \
	PORT_SDC=$(FAST_SDC_FUNC) $(MAKE) signoff-excerpts VARIANT=fast || status=1; \
	$(MAKE) fast-pin-compare || status=1; \
	exit $$status

# Continuous integration of the speed grade: lock and design of its RTL, then its
# flow through placement with the placement checks
fast-ci: fast-source
	signoff run signoff/bwm-fast.toml -D variant=fast --only lock,design --out build/signoff/ci-fast
	$(FAST_MAKE) place
	$(FAST_MAKE) place-check
	$(FAST_MAKE) equivalence-place
	$(MAKE) fast-early-check
	$(MAKE) fast-floorplan-check FAST_CHECK_DEF=$(FAST_BUILD)/3_place.def

# Constraints and taps of the speed grade's placed layout, by the sign-off command
.PHONY: fast-early-check
fast-early-check:
	signoff run signoff/bwm-fast.toml -D variant=fast --early $(FAST_BUILD)/3_place.def --out build/signoff/early-fast
