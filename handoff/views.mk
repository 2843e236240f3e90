# Hand-off views of the delivered layouts, and of the layouts that they replace

VIEWS_DELIVERED := bwm-base-ready bwm-narrow-ready bwm-fast-lowpower-ready bwm-fast-narrow-lowpower-ready
VIEWS_EARLIER := bwm-base-eco bwm-narrow-eco bwm-fast-lowpower bwm-fast-narrow-lowpower
VIEWS_DESIGNS := $(VIEWS_DELIVERED) $(VIEWS_EARLIER)
VIEWS_MODES := func shift
VIEWS_CORNERS := slow typical fast
VIEWS_THREADS ?= 2
VIEWS_SCRIPTS := handoff/views.tcl handoff/finish_views.py flow/libraries.tcl handoff/views.mk scripts/pin_compare.py
VIEWS_DIGESTS := runs/release_layouts.sha256

# Release, constraints and pin-comparison partner of each layout
VIEWS_RELEASE_bwm-base-ready := 2.7-1.1-base
VIEWS_RELEASE_bwm-narrow-ready := 2.7-1.1-narrow
VIEWS_RELEASE_bwm-fast-lowpower-ready := 2.7-2.4
VIEWS_RELEASE_bwm-fast-narrow-lowpower-ready := 2.7-2.3
VIEWS_RELEASE_bwm-base-eco := 1.1-base
VIEWS_RELEASE_bwm-narrow-eco := 1.1-narrow
VIEWS_RELEASE_bwm-fast-lowpower := 2.4
VIEWS_RELEASE_bwm-fast-narrow-lowpower := 2.3
VIEWS_SDC_bwm-base-ready := constraints
VIEWS_SDC_bwm-narrow-ready := constraints
VIEWS_SDC_bwm-fast-lowpower-ready := build/ready-lowpower/src/constraints
VIEWS_SDC_bwm-fast-narrow-lowpower-ready := build/ready-lowpower/src/constraints
VIEWS_SDC_bwm-base-eco := constraints
VIEWS_SDC_bwm-narrow-eco := constraints
VIEWS_SDC_bwm-fast-lowpower := build/lowpower/src/constraints
VIEWS_SDC_bwm-fast-narrow-lowpower := build/lowpower/src/constraints
VIEWS_PAIR_bwm-base-ready := bwm-base-ready bwm-narrow-ready
VIEWS_PAIR_bwm-narrow-ready := bwm-base-ready bwm-narrow-ready
VIEWS_PAIR_bwm-fast-lowpower-ready := bwm-fast-lowpower-ready bwm-fast-narrow-lowpower-ready
VIEWS_PAIR_bwm-fast-narrow-lowpower-ready := bwm-fast-lowpower-ready bwm-fast-narrow-lowpower-ready
VIEWS_PAIR_bwm-base-eco := bwm-base-eco bwm-narrow-eco
VIEWS_PAIR_bwm-narrow-eco := bwm-base-eco bwm-narrow-eco
VIEWS_PAIR_bwm-fast-lowpower := bwm-fast-lowpower bwm-fast-narrow-lowpower
VIEWS_PAIR_bwm-fast-narrow-lowpower := bwm-fast-lowpower bwm-fast-narrow-lowpower

# Committed views: the text views, digests and pin comparison, never the netlist, GDS or parasitics
VIEWS_COMMITTED := bwm.lef $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),bwm_$(mode)_$(corner).lib \
    bwm_$(mode)_$(corner).sdc)) reference_arrivals.csv input_transitions.csv bwm.gds.sha256 bwm.v.sha256 \
    bwm.spef.sha256 pin_compare/pins.csv pin_compare/summary.txt

.PHONY: views views-earlier views-commit $(addprefix views-,$(VIEWS_DESIGNS))
views: $(addprefix views-,$(VIEWS_DELIVERED))
views-earlier: $(addprefix views-,$(VIEWS_EARLIER))

# Copy the built views over the committed ones, after a change that is meant to move them
views-commit: views
	for design in $(VIEWS_DELIVERED); do \
	    mkdir -p views/$$design/pin_compare; \
	    for name in $(VIEWS_COMMITTED); do cp build/views/$$design/$$name views/$$design/$$name; done; \
	done

define views_rules
views-$(1): build/views/$(1)/views.done

build/views/$(1).stamp: FORCE
	@for file in build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/final.def build/$(1)/final.gds; do \
	    test -f $$$$file || { echo "views: $$$$file is missing; build the layout first"; exit 1; }; done
	@$(STAMP) $$@ build/$(1)/6_final.odb build/$(1)/6_final.spef build/$(1)/final.def build/$(1)/final.gds \
	    $(foreach design,$(VIEWS_PAIR_$(1)),build/$(design)/final.def) $(VIEWS_SDC_$(1))/bwm_func.sdc \
	    $(VIEWS_SDC_$(1))/bwm_shift.sdc $(VIEWS_SCRIPTS) $(VIEWS_DIGESTS) --setting "$(PNR_VERSION) threads=$(VIEWS_THREADS)"

# Write the constraints, then the model, of each mode and corner in a session of its own
build/views/$(1)/views.done: PNR_THREADS = $(VIEWS_THREADS)
build/views/$(1)/views.done: build/views/$(1).stamp
	rm -rf build/views/$(1)
	mkdir -p build/views/$(1)/work build/views/$(1)/logs
	$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(foreach step,constraints model,\
	    $(call views_session,$(1),$(mode),$(corner),$(step)) &&)))  true
	$(call views_session,$(1),func,slow,abstract)
	$(PYTHON_EXE) handoff/finish_views.py --design $(1) --release $(VIEWS_RELEASE_$(1)) --def build/$(1)/final.def \
	    --gds build/$(1)/final.gds --spef build/$(1)/6_final.spef --digests $(VIEWS_DIGESTS) \
	    --sdc $(VIEWS_SDC_$(1))/bwm_func.sdc $(VIEWS_SDC_$(1))/bwm_shift.sdc --views build/views/$(1)
	python3 scripts/pin_compare.py --base build/$(word 1,$(VIEWS_PAIR_$(1)))/final.def \
	    --narrow build/$(word 2,$(VIEWS_PAIR_$(1)))/final.def --output build/views/$(1)/pin_compare \
	    | tee build/views/$(1)/logs/pin_compare.log
	rm -rf build/views/$(1)/work
	ls build/views/$(1) > $$@
endef

define views_session
VIEWS_STEP=$(4) VIEWS_MODE=$(2) VIEWS_CORNER=$(3) VIEWS_DIR=build/views/$(1) VIEWS_ODB=build/$(1)/6_final.odb \
    VIEWS_SPEF=build/$(1)/6_final.spef VIEWS_SDC=$(VIEWS_SDC_$(1))/bwm_$(2).sdc FLOW_THREADS=$(VIEWS_THREADS) \
    $(PNR) handoff/views.tcl > build/views/$(1)/logs/$(2)_$(3)_$(4).log 2>&1 || \
    { tail -20 build/views/$(1)/logs/$(2)_$(3)_$(4).log; exit 1; }
endef

$(foreach design,$(VIEWS_DESIGNS),$(eval $(call views_rules,$(design))))

# The views against the layouts that they model: each model against flat timing, each abstract against its
# layout, as the project's own check
.PHONY: handoff-check handoff-check-bad handoff-check-ci
handoff-check:
	status=0; \
	for design in $(VIEWS_DELIVERED); do \
	    $(MAKE) handoff-model-check D=$$design || status=1; \
	    $(MAKE) handoff-abstract-check D=$$design || status=1; \
	done; \
	exit $$status

handoff-check-bad:
	status=0; \
	for design in $(VIEWS_DELIVERED); do \
	    $(MAKE) handoff-model-check-bad D=$$design || status=1; \
	    $(MAKE) handoff-abstract-check-bad D=$$design || status=1; \
	done; \
	exit $$status

handoff-check-ci:
	$(MAKE) -k handoff-model-check-ci handoff-abstract-check-ci
