# Release 2.7: the AXI ready latch as an ECO on each delivered layout

# The patch goes into copies of the 1.1 tree (build/eco/src), of the 2.3 tree (build/lowpower/src) and of the
# 2.4 tree (build/lowpower-base/src). The ECO script then edits each delivered routed layout into
# build/bwm-LAYOUT-ready.
READY_PATCH := eco/ready_latch.patch
READY_SCRIPT := eco/ready_latch.tcl
READY_ECO_DIR := build/ready-eco
READY_ECO_SOURCE := $(READY_ECO_DIR)/src
READY_ECO_RTL = $(addprefix $(READY_ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
READY_LP_DIR := build/ready-lowpower
READY_LP_SOURCE := $(READY_LP_DIR)/src
READY_LPB_DIR := build/ready-lowpower-base
READY_LPB_SOURCE := $(READY_LPB_DIR)/src
READY_LP_MAKE = $(MAKE) -C $(READY_LP_SOURCE) VARIANT=fast-narrow-lowpower-ready PLACE_DENSITY=$(LP_DENSITY)
READY_LPB_MAKE = $(MAKE) -C $(READY_LPB_SOURCE) VARIANT=fast-lowpower-ready PLACE_DENSITY=$(LPB_DENSITY)
READY_LP_NETLIST := build/bwm-fast-narrow-lowpower-ready/synth.v

# The four-state simulation of the repaired RTL needs a model of the latch cell, which the patch adds to each copy
READY_RTL_MODELS = $(READY_ECO_SOURCE)/sim/ICGx1_ASAP7_75t_L.v $(READY_ECO_SOURCE)/sim/DHLx1_ASAP7_75t_L.v $(MACRO_MODELS)
READY_COPY_MODELS := sim/ICGx1_ASAP7_75t_L.v sim/DHLx1_ASAP7_75t_L.v sim/fakeregfile_64x64.v sim/fakeram_256x64.v

.PHONY: ready-source ready-synth ready-layouts ready-views ready-ci

# Copy each tree and apply the patch
ready-source: $(READY_ECO_DIR)/design.json $(READY_LP_DIR)/design.json $(READY_LPB_DIR)/source.done

$(READY_ECO_DIR)/source.stamp: $(ECO_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(READY_PATCH) $(ECO_DIR)/source.stamp

$(READY_ECO_DIR)/design.json: $(READY_ECO_DIR)/source.stamp
	rm -rf $(READY_ECO_SOURCE)
	mkdir -p $(READY_ECO_SOURCE)
	cp -R $(ECO_SOURCE)/. $(READY_ECO_SOURCE)/
	patch -d $(READY_ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(READY_PATCH)
	python3 eco/design_json.py --source $(READY_ECO_SOURCE) --output $@

$(READY_LP_DIR)/source.stamp: $(LP_DIR)/design.json FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(READY_PATCH) $(LP_DIR)/source.stamp

$(READY_LP_DIR)/design.json: $(READY_LP_DIR)/source.stamp
	rm -rf $(READY_LP_SOURCE)
	mkdir -p $(READY_LP_SOURCE)
	cp -R $(LP_SOURCE)/. $(READY_LP_SOURCE)/
	test "$$(readlink $(READY_LP_SOURCE)/build)" = ../..
	patch -d $(READY_LP_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(READY_PATCH)
	python3 eco/design_json.py --source $(READY_LP_SOURCE) --output $(READY_LP_DIR)/design_eco.json
	python3 fast/design_json.py --source $(READY_LP_SOURCE) --design $(READY_LP_DIR)/design_eco.json --output $@

$(READY_LPB_DIR)/source.stamp: $(LPB_DIR)/source.done FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(READY_PATCH) $(LPB_DIR)/source.stamp

$(READY_LPB_DIR)/source.done: $(READY_LPB_DIR)/source.stamp
	rm -rf $(READY_LPB_SOURCE)
	mkdir -p $(READY_LPB_SOURCE)
	cp -R $(LPB_SOURCE)/. $(READY_LPB_SOURCE)/
	test "$$(readlink $(READY_LPB_SOURCE)/build)" = ../..
	patch -d $(READY_LPB_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $(READY_PATCH)
	cp $< $@

# Synthesis of the repaired RTL, which the equivalence checks take as the reference netlist: the 1.1 function
# with the 1.0 settings, and the 2.3 function with the speed grade's, for 2.3 and 2.4 alike
ready-synth: ready-source
	$(MAKE) synth VARIANT=ready-eco RTL="$(READY_ECO_RTL)"
	$(READY_LP_MAKE) synth

# The ECO on each delivered layout: VARIANT, start layout, flow scripts and constraints
define ready_layout
.PRECIOUS: build/bwm-$(1)-ready/ready_layout.stamp build/bwm-$(1)-ready/6_final.odb
build/bwm-$(1)-ready/ready_layout.stamp: $(2)/6_final.odb FORCE
	@mkdir -p $$(@D)
	@$$(STAMP) $$@ $(2)/6_final.odb $(READY_SCRIPT) $(3)/libraries.tcl $(3)/backend.tcl $(3)/stage_report.tcl \
	    $(4)/bwm_func.sdc $(4)/bwm_shift.sdc --setting "$$(PNR_VERSION) threads=$$(PNR_THREADS)"

build/bwm-$(1)-ready/6_final.odb: build/bwm-$(1)-ready/ready_layout.stamp
	mkdir -p build/bwm-$(1)-ready/logs build/bwm-$(1)-ready/reports
	rm -f build/bwm-$(1)-ready/6_final.v build/bwm-$(1)-ready/final.def build/bwm-$(1)-ready/6_final.spef
	FLOW_DIR=$(3) ECO_START=$(2) RESULTS_DIR=build/bwm-$(1)-ready REPORTS_DIR=build/bwm-$(1)-ready/reports \
	    SDC_FILE=$(4)/bwm_func.sdc SHIFT_SDC_FILE=$(4)/bwm_shift.sdc \
	    $$(PNR) $(READY_SCRIPT) 2>&1 | tee build/bwm-$(1)-ready/logs/6_final.log

ready-layout-$(1): build/bwm-$(1)-ready/6_final.odb
endef
$(eval $(call ready_layout,base,build/bwm-base-eco,flow,constraints))
$(eval $(call ready_layout,narrow,build/bwm-narrow-eco,flow,constraints))
$(eval $(call ready_layout,fast-lowpower,$(LPB_BUILD),$(LPB_SOURCE)/flow,$(LPB_SOURCE)/constraints))
$(eval $(call ready_layout,fast-narrow-lowpower,$(LP_BUILD),$(LP_SOURCE)/flow,$(LP_SOURCE)/constraints))

READY_LAYOUTS := base narrow fast-lowpower fast-narrow-lowpower
.PHONY: $(addprefix ready-layout-,$(READY_LAYOUTS))
ready-layouts: $(addprefix ready-layout-,$(READY_LAYOUTS))

# GDS and the flow's views of each repaired layout
ready-views: ready-layouts ready-source
	$(MAKE) gds handoff VARIANT=base-ready -o build/bwm-base-ready/6_final.odb
	$(MAKE) gds handoff VARIANT=narrow-ready -o build/bwm-narrow-ready/6_final.odb
	$(READY_LPB_MAKE) gds handoff -o build/bwm-fast-lowpower-ready/6_final.odb
	$(READY_LP_MAKE) gds handoff -o build/bwm-fast-narrow-lowpower-ready/6_final.odb

# Continuous integration: lock, design, bench, coverage and mutants of the repaired 1.1 RTL, lock, design and
# bench of the repaired 2.3 RTL with its extra benches, and the 1.1 RTL without the repair, whose bench must
# fail on a ready raised while the core is in reset
.PHONY: ready-bench-unrepaired
ready-ci: ready-source
	$(MAKE) lowpower-bank-bench-source
	signoff run signoff/bwm-ready.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-ready
	signoff run signoff/bwm-fast-narrow-lowpower-ready.toml --only lock,design,bench --out build/signoff/ci-lowpower-ready
	$(MAKE) ready-bench-unrepaired

ready-bench-unrepaired: eco-source
	if signoff run signoff/bwm-eco.toml --only bench --out build/signoff/ready-unrepaired \
	    > build/signoff/ready-unrepaired.log 2>&1; then \
	    cat build/signoff/ready-unrepaired.log; echo "ready: FAIL, the unrepaired slave passed the bench"; exit 1; fi
	grep -h -m 1 "ready output high while the core is in reset" build/signoff/ready-unrepaired/bench/run.test=reset_core*.log \
	    || { cat build/signoff/ready-unrepaired.log; echo "ready: FAIL, the bench failed for another reason"; exit 1; }
	@echo "ready: the unrepaired slave failed the bench as it should"

# Whole sign-off of one repaired 1.1 layout: its GDS and views, equivalence with the repaired RTL, the own checks,
# the floorplan check, the sign-off command beside two more DRC draws, the excerpts, and the pins against the 1.1
# layout
.PHONY: ready-signoff-variant ready-signoff-2.4 ready-signoff-2.3
ready-signoff-variant: ready-source ready-synth
	$(MAKE) gds handoff VARIANT=$(VARIANT)-ready -o build/bwm-$(VARIANT)-ready/6_final.odb
	status=0; \
	$(MAKE) -k equivalence-final own-checks check-clock-slew VARIANT=$(VARIANT)-ready RTL="$(READY_ECO_RTL)" \
	    RTL_MODELS="$(READY_RTL_MODELS)" CHECK_STAGE=6_final -o build/bwm-$(VARIANT)-ready/6_final.odb || status=1; \
	python3 checks/floorplan_check.py --def build/bwm-$(VARIANT)-ready/final.def --netlist build/bwm-ready-eco/synth.v \
	    --pins $(PIN_TABLE) --variant $(VARIANT) --flow-dir flow || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=$(VARIANT)-ready SIGNOFF_CONFIG=signoff/bwm-ready.toml \
	    SIGNOFF_VARIANT=$(VARIANT) || status=1; \
	$(MAKE) signoff-excerpts VARIANT=$(VARIANT)-ready || status=1; \
	python3 scripts/pin_compare.py --same --labels 1.1,2.7 --base build/bwm-$(VARIANT)-eco/final.def \
	    --narrow build/bwm-$(VARIANT)-ready/final.def --output $(COMPARE_DIR)/ready-$(VARIANT) || status=1; \
	exit $$status

# Whole sign-off of the repaired 2.4 and 2.3 layouts: GDS and views, equivalence with the repaired RTL, the own
# checks, the floorplan check, the spare rule, the sign-off command beside two more DRC draws, the excerpts, and
# the pins against the layout that each replaces
READY_LPB_BUILD := build/bwm-fast-lowpower-ready
READY_LP_BUILD := build/bwm-fast-narrow-lowpower-ready
ready-signoff-2.4: ready-source ready-synth
	$(READY_LPB_MAKE) gds handoff -o $(READY_LPB_BUILD)/6_final.odb
	$(MAKE) lowpower-bank-bench-source
	status=0; \
	$(READY_LPB_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final \
	    RTL_MODELS="$(READY_COPY_MODELS)" -o $(READY_LPB_BUILD)/6_final.odb || status=1; \
	python3 $(READY_LPB_SOURCE)/checks/floorplan_check.py --def $(READY_LPB_BUILD)/final.def \
	    --netlist $(READY_LP_NETLIST) --freeze-netlist $(LPB_FREEZE_NETLIST) --pins $(READY_LPB_SOURCE)/$(PIN_TABLE) \
	    --variant fast-lowpower --flow-dir $(READY_LPB_SOURCE)/flow || status=1; \
	$(MAKE) -k lowpower-base-spares-check LPB_BUILD=$(READY_LPB_BUILD) || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-lowpower-ready SIGNOFF_CONFIG=signoff/bwm-fast-lowpower-ready.toml \
	    SIGNOFF_VARIANT=fast-lowpower-ready || status=1; \
	PORT_SDC=$(READY_LPB_SOURCE)/constraints/bwm_func.sdc $(MAKE) signoff-excerpts VARIANT=fast-lowpower-ready \
	    || status=1; \
	python3 scripts/pin_compare.py --same --labels 2.4,2.7 --base $(LPB_BUILD)/final.def \
	    --narrow $(READY_LPB_BUILD)/final.def --output $(COMPARE_DIR)/ready-fast-lowpower || status=1; \
	exit $$status

ready-signoff-2.3: ready-source ready-synth
	$(READY_LP_MAKE) gds handoff -o $(READY_LP_BUILD)/6_final.odb
	$(MAKE) lowpower-bank-bench-source
	status=0; \
	$(READY_LP_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final \
	    RTL_MODELS="$(READY_COPY_MODELS)" -o $(READY_LP_BUILD)/6_final.odb || status=1; \
	python3 $(READY_LP_SOURCE)/checks/floorplan_check.py --def $(READY_LP_BUILD)/final.def \
	    --netlist $(READY_LP_NETLIST) --pins $(READY_LP_SOURCE)/$(PIN_TABLE) --variant fast-narrow \
	    --flow-dir $(READY_LP_SOURCE)/flow || status=1; \
	$(MAKE) -k lowpower-spares-check LP_BUILD=$(READY_LP_BUILD) || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-narrow-lowpower-ready \
	    SIGNOFF_CONFIG=signoff/bwm-fast-narrow-lowpower-ready.toml SIGNOFF_VARIANT=fast-narrow-lowpower-ready || status=1; \
	PORT_SDC=$(READY_LP_SOURCE)/constraints/bwm_func.sdc $(MAKE) signoff-excerpts \
	    VARIANT=fast-narrow-lowpower-ready || status=1; \
	python3 scripts/pin_compare.py --same --labels 2.3,2.7 --base $(LP_BUILD)/final.def \
	    --narrow $(READY_LP_BUILD)/final.def --output $(COMPARE_DIR)/ready-fast-narrow-lowpower || status=1; \
	exit $$status
