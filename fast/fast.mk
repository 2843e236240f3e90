# Release 2.0: the 1.2 GHz speed grade of release 1.1 in the base outline

# The speed grade's tree is a copy of the project with the 1.1 sources patched by eco/, then patched again by
# the hunks in fast/. Its own Makefile builds it there; its build folder is the project's, so that its stages
# land in build/bwm-fast.
FAST_DIR := build/fast
FAST_SOURCE := $(FAST_DIR)/src
FAST_PATCHES := fast/rtl.patch fast/constraints.patch fast/flow.patch fast/design.patch
FAST_TREE := Makefile flow tools checks scripts constraints signoff eco fast
FAST_TREE_FILES = $(shell find $(FAST_TREE) -type f -not -path '*/__pycache__/*')
FAST_MAKE = $(MAKE) -C $(FAST_SOURCE) VARIANT=fast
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
