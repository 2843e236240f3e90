# Release 2.3: the narrow speed grade with every memory clock gated by its accesses

# The revision's tree is a copy of the narrow speed grade's tree (fast-narrow/) with the 2.2 change's patches of
# metal/ (RTL, model, bench and cases) and the patches of lowpower/ (RTL and flow). Its synthesis of the changed
# RTL is laid out by the narrow speed grade's floorplan and flow into build/bwm-fast-narrow-lowpower-route; the
# spares then go into that routed layout as in release 2.2, and the final layout lands in
# build/bwm-fast-narrow-lowpower.
LP_DIR := build/lowpower
LP_SOURCE := $(LP_DIR)/src
LP_PATCHES := metal/rtl.patch metal/model.patch metal/bench.patch metal/cases.patch lowpower/rtl.patch lowpower/flow.patch \
    lowpower/model.patch lowpower/cases.patch
LP_TREE_FILES = $(LP_PATCHES)
# At the narrow speed grade's density of 0.58, three gcell edges over the tile middles (y = 50 to 53 um) went
# past the 20 % reserve at global route on the revision's netlist; 0.56 spreads them (runs/20).
LP_DENSITY := 0.56
LP_ROUTE_VARIANT := fast-narrow-lowpower-route
LP_ROUTE_MAKE = $(MAKE) -C $(LP_SOURCE) VARIANT=$(LP_ROUTE_VARIANT) PLACE_DENSITY=$(LP_DENSITY)
LP_MAKE = $(MAKE) -C $(LP_SOURCE) VARIANT=fast-narrow-lowpower PLACE_DENSITY=$(LP_DENSITY)
LP_ROUTE := build/bwm-$(LP_ROUTE_VARIANT)
LP_BUILD := build/bwm-fast-narrow-lowpower
LP_SDC_FUNC := $(LP_SOURCE)/constraints/bwm_func.sdc
LP_SDC_SHIFT := $(LP_SOURCE)/constraints/bwm_shift.sdc

.PHONY: lowpower-source lowpower-synth lowpower-stage lowpower-route

# Copy the narrow speed grade's tree and apply the revision's patches
lowpower-source: $(LP_DIR)/design.json

$(LP_DIR)/source.stamp: $(FNARROW_DIR)/design.json FORCE
	@$(STAMP) $@ $(LP_PATCHES) $(LP_TREE_FILES) $(FNARROW_DIR)/source.stamp

$(LP_DIR)/design.json: $(LP_DIR)/source.stamp
	rm -rf $(LP_SOURCE)
	mkdir -p $(LP_SOURCE)
	cp -R $(FNARROW_SOURCE)/. $(LP_SOURCE)/
	test "$$(readlink $(LP_SOURCE)/build)" = ../..
	for patch in $(LP_PATCHES); do \
	    test -s $$patch || { echo "lowpower: $$patch is empty"; exit 1; }; \
	    echo "lowpower: applying $$patch"; \
	    patch -d $(LP_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	python3 eco/design_json.py --source $(LP_SOURCE) --output $(LP_DIR)/design_eco.json
	python3 fast/design_json.py --source $(LP_SOURCE) --design $(LP_DIR)/design_eco.json --output $@

# Synthesis of the changed RTL with the speed grade's settings, for the routed layout; the final layout's build
# takes the same netlist and stamp
lowpower-synth: lowpower-source
	$(LP_ROUTE_MAKE) synth

# One stage of the revision's flow: make lowpower-stage STAGE=place
lowpower-stage: lowpower-synth
	$(LP_ROUTE_MAKE) $(STAGE)

# The routed layout without spares, through the flow's final stage
lowpower-route: lowpower-synth
	$(LP_ROUTE_MAKE) final

# The spares in the routed layout, by the spare rule and the insertion of release 2.2, then the route of the
# touched nets alone, and the final layout spliced from the edit and the new wires. The spares go in after
# routing because the flow's placement and routing are then those measured without them.
LP_ENV = FLOW_DIR=$(LP_SOURCE)/flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(FLOW_MACROS)" FLOW_VT="$(FLOW_VT)" \
    FLOW_THREADS=$(PNR_THREADS) RESULTS_DIR=$(LP_BUILD) REPORTS_DIR=$(LP_BUILD)/reports \
    SDC_FILE=$(LP_SDC_FUNC) SHIFT_SDC_FILE=$(LP_SDC_SHIFT) \
    ROUTE_EDIT_DEF=$(LP_BUILD)/spares_edit.def ROUTE_TOUCHED=$(LP_BUILD)/reports/spares_touched_nets.txt \
    ROUTE_OUTPUT_DEF=$(LP_BUILD)/spares_route.def ROUTE_DRC_REPORT=$(LP_BUILD)/reports/spares_route_drc.rpt

.PHONY: lowpower-layout lowpower-views lowpower-spares-check lowpower-spares-check-bad lowpower-floorplan-check \
    lowpower-pin-compare lowpower-signoff lowpower-ci lowpower-memory-timing lowpower-capture-timing

lowpower-layout: $(LP_BUILD)/6_final.odb

$(LP_BUILD)/lowpower_layout.stamp: lowpower-route FORCE
	@mkdir -p $(LP_BUILD)
	@$(STAMP) $@ $(LP_ROUTE)/6_final.odb $(SPARES_INPUTS) $(LP_SOURCE)/flow/libraries.tcl $(LP_SOURCE)/flow/backend.tcl \
	    $(LP_SOURCE)/flow/stage_report.tcl $(LP_SDC_FUNC) $(LP_SDC_SHIFT) --setting "$(PNR_VERSION) threads=$(PNR_THREADS)"

$(LP_BUILD)/6_final.odb: $(LP_BUILD)/lowpower_layout.stamp
	mkdir -p $(LP_BUILD)/logs $(LP_BUILD)/reports
	rm -f $(LP_BUILD)/6_final.v $(LP_BUILD)/6_final.def $(LP_BUILD)/final.def $(LP_BUILD)/6_final.spef
	cp -p $(LP_ROUTE)/synth.v $(LP_ROUTE)/synth.stamp $(LP_BUILD)/
	$(LP_ENV) SPARES_START=$(LP_ROUTE) SPARES_RULE=spares/spare_cells.tcl \
	    $(PNR) spares/insert_spares.tcl 2>&1 | tee $(LP_BUILD)/logs/spares_edit.log
	$(LP_ENV) $(PNR) scripts/route_changed.tcl 2>&1 | tee $(LP_BUILD)/logs/spares_route.log
	python3 scripts/splice_def.py --edit $(LP_BUILD)/spares_edit.def --routed $(LP_BUILD)/spares_route.def \
	    --touched $(LP_BUILD)/reports/spares_touched_nets.txt --output $(LP_BUILD)/final.def \
	    | tee $(LP_BUILD)/logs/splice.log
	$(LP_ENV) $(PNR) scripts/eco_final.tcl 2>&1 | tee $(LP_BUILD)/logs/6_final.log

$(LP_BUILD)/final.def $(LP_BUILD)/6_final.spef: $(LP_BUILD)/6_final.odb
	@test -f $@

# Netlist of the final layout, written from the final database alone
$(LP_BUILD)/6_final.v: $(LP_BUILD)/6_final.odb
	$(LP_MAKE) $@ -o $(LP_BUILD)/6_final.odb

# GDS and views of the final layout, from the flow's own stages
lowpower-views: lowpower-layout
	$(LP_MAKE) gds handoff -o $(LP_BUILD)/6_final.odb

# The spare rule on the final layout, and on a copy without one cluster's XOR gate, which must fail
lowpower-spares-check:
	python3 spares/spare_check.py --def $(LP_BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --output $(LP_BUILD)/reports/spares

lowpower-spares-check-bad:
	mkdir -p $(LP_BUILD)/reports/spares-bad
	python3 spares/spare_check.py --def $(LP_BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef \
	    --output $(LP_BUILD)/reports/spares-bad --drop spare_c00_xor2_0 > $(LP_BUILD)/reports/spares-bad/log.txt 2>&1 \
	    && { cat $(LP_BUILD)/reports/spares-bad/log.txt; echo "spares-check: FAIL, the dropped gate passed"; exit 1; } || true
	cat $(LP_BUILD)/reports/spares-bad/log.txt
	grep -q "^spares: FAIL" $(LP_BUILD)/reports/spares-bad/log.txt
	@echo "spares-check: the layout without one cluster's XOR gate failed as it should"

lowpower-floorplan-check:
	python3 $(LP_SOURCE)/checks/floorplan_check.py --def $(LP_BUILD)/final.def --netlist $(LP_BUILD)/synth.v \
	    --pins $(LP_SOURCE)/$(PIN_TABLE) --variant fast-narrow --flow-dir $(LP_SOURCE)/flow

# Every pin where the 2.1 layout has it, shape for shape
lowpower-pin-compare:
	python3 scripts/pin_compare.py --same --labels 2.1,2.3 --base $(FNARROW_BUILD)/final.def \
	    --narrow $(LP_BUILD)/final.def --output $(COMPARE_DIR)/lowpower

# Memory clocks, paths and hold buffers of the final layout, and the capture stage's, beside those of 2.1
lowpower-memory-timing:
	$(LP_MAKE) memory-timing capture-timing PATH_STAGE=6_final -o $(LP_BUILD)/6_final.odb
	$(MAKE) -C $(FNARROW_SOURCE) VARIANT=fast-narrow memory-timing PATH_STAGE=6_final -o $(FNARROW_BUILD)/6_final.odb
	paste -d '\n' $(FNARROW_BUILD)/reports/paths/memory_timing.rpt $(LP_BUILD)/reports/paths/memory_timing.rpt \
	    | sed 's/^memory timing/&/' > $(LP_BUILD)/reports/paths/memory_timing_against_2_1.rpt
	cat $(LP_BUILD)/reports/paths/memory_timing_against_2_1.rpt

# Whole sign-off of the low-power revision: its layout and views, equivalence of the final netlist with its
# RTL, the own checks, the spare rule and its bad input on the final layout, the memory and capture timing
# against 2.1, the bank bench and its bad inputs, the sign-off command beside two more DRC draws, the excerpts,
# and the pins against the 2.1 layout
lowpower-signoff: lowpower-source lowpower-synth
	$(MAKE) lowpower-views lowpower-bank-bench-source
	status=0; \
	$(LP_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final -o $(LP_BUILD)/6_final.odb \
	    || status=1; \
	$(MAKE) -k lowpower-floorplan-check lowpower-spares-check lowpower-spares-check-bad lowpower-memory-timing \
	    lowpower-bank-bench lowpower-bank-bench-bad lowpower-bank-bench-enable lowpower-bank-bench-valid \
	    lowpower-bank-bench-merge lowpower-bank-bench-first lowpower-bank-bench-reset lowpower-records-bench lowpower-records-bench-enable \
	    || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-narrow-lowpower SIGNOFF_CONFIG=signoff/bwm-fast-narrow-lowpower.toml \
	    SIGNOFF_VARIANT=fast-narrow-lowpower || status=1; \
	PORT_SDC=$(LP_SDC_FUNC) $(MAKE) signoff-excerpts VARIANT=fast-narrow-lowpower || status=1; \
	$(MAKE) -k lowpower-pin-compare lowpower-memory-use lowpower-clock-share lowpower-power-window || status=1; \
	exit $$status

# Continuous integration: lock and design of the revision's RTL and the revision's own benches, then its flow through placement with the placement checks, equivalence of the placed netlist,
# and the sign-off command's early check
lowpower-ci: lowpower-source
	$(MAKE) lowpower-bank-bench-source
	signoff run signoff/bwm-fast-narrow-lowpower.toml --only lock,design --out build/signoff/ci-lowpower
	$(MAKE) lowpower-bank-bench lowpower-bank-bench-bad lowpower-bank-bench-enable lowpower-bank-bench-valid \
	    lowpower-bank-bench-merge lowpower-bank-bench-first lowpower-bank-bench-reset lowpower-records-bench lowpower-records-bench-enable
	$(MAKE) lowpower-synth
	$(LP_ROUTE_MAKE) place place-check equivalence-place
	signoff run signoff/bwm-fast-narrow-lowpower.toml --early $(LP_ROUTE)/3_place.def --out build/signoff/early-lowpower
