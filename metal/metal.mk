# Release 2.2, part two: set on the rising edge of an over-limit bit, as a metal-only change of the spare-cell
# layout

# The change's tree is a copy of the speed grade's tree (fast/) with the patches of metal/ on its sources,
# model, bench and cases. Its synthesis is the reference for the equivalence checks; its layout is the
# spare-cell layout with the change mapped onto spares by metal/over_limit_rise.tcl.
METAL_DIR := build/metal
METAL_SOURCE := $(METAL_DIR)/src
METAL_PATCHES := metal/rtl.patch metal/model.patch metal/bench.patch metal/cases.patch
METAL_TREE_FILES = $(METAL_PATCHES)
METAL_MAKE = $(MAKE) -C $(METAL_SOURCE) VARIANT=fast-narrow-metal PLACE_DENSITY=$(FNARROW_DENSITY)
METAL_BUILD := build/bwm-fast-narrow-metal

.PHONY: metal-source metal-synth

# Copy the speed grade's tree and apply the change's patches
metal-source: $(METAL_DIR)/design.json

$(METAL_DIR)/source.stamp: $(FAST_DIR)/design.json FORCE
	@$(STAMP) $@ $(METAL_PATCHES) $(METAL_TREE_FILES) $(FAST_DIR)/source.stamp

$(METAL_DIR)/design.json: $(METAL_DIR)/source.stamp
	rm -rf $(METAL_SOURCE)
	mkdir -p $(METAL_SOURCE)
	cp -R $(FAST_SOURCE)/. $(METAL_SOURCE)/
	test "$$(readlink $(METAL_SOURCE)/build)" = ../..
	for patch in $(METAL_PATCHES); do \
	    test -s $$patch || { echo "metal: $$patch is empty"; continue; }; \
	    echo "metal: applying $$patch"; \
	    patch -d $(METAL_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	python3 eco/design_json.py --source $(METAL_SOURCE) --output $(METAL_DIR)/design_eco.json
	python3 fast/design_json.py --source $(METAL_SOURCE) --design $(METAL_DIR)/design_eco.json --output $@

# Synthesis of the changed RTL with the speed grade's settings
metal-synth: metal-source
	$(METAL_MAKE) synth

# The change on the routed spare-cell layout, in four steps: the read-select nets that the change needs, found
# by simulation of the spare-cell netlist; the edit onto spares, with every cell in place; the route of the
# touched nets alone, every other wire held; and the final layout, spliced from the edit and the new wires
METAL_START := $(SPARES_BUILD)
METAL_ENV = FLOW_DIR=$(FNARROW_SOURCE)/flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(FLOW_MACROS)" FLOW_VT="$(FLOW_VT)" \
    FLOW_THREADS=$(PNR_THREADS) RESULTS_DIR=$(METAL_BUILD) REPORTS_DIR=$(METAL_BUILD)/reports \
    SDC_FILE=$(METAL_SOURCE)/constraints/bwm_func.sdc SHIFT_SDC_FILE=$(METAL_SOURCE)/constraints/bwm_shift.sdc
METAL_ROUTE_ENV = ROUTE_EDIT_DEF=$(METAL_BUILD)/metal_edit.def ROUTE_TOUCHED=$(METAL_BUILD)/reports/metal_touched_nets.txt \
    ROUTE_OUTPUT_DEF=$(METAL_BUILD)/metal_route.def ROUTE_DRC_REPORT=$(METAL_BUILD)/reports/metal_route_drc.rpt
METAL_LAYOUT_INPUTS := metal/find_nets.py metal/over_limit_rise.tcl scripts/route_changed.tcl scripts/splice_def.py \
    scripts/eco_final.tcl

.PHONY: metal-layout metal-views metal-map

metal-map: $(METAL_BUILD)/metal_map.tcl

$(METAL_BUILD)/metal_layout.stamp: $(SPARES_BUILD)/6_final.odb metal-source FORCE
	@$(STAMP) $@ $(SPARES_BUILD)/6_final.odb $(METAL_LAYOUT_INPUTS) $(FNARROW_SOURCE)/flow/libraries.tcl \
	    $(FNARROW_SOURCE)/flow/backend.tcl $(FNARROW_SOURCE)/flow/stage_report.tcl $(METAL_SOURCE)/constraints/bwm_func.sdc \
	    $(METAL_SOURCE)/constraints/bwm_shift.sdc --setting "$(PNR_VERSION) threads=$(PNR_THREADS)"

$(METAL_BUILD)/metal_map.tcl: $(SPARES_BUILD)/6_final.v metal/find_nets.py
	mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	python3 metal/find_nets.py --netlist $(SPARES_BUILD)/6_final.v --lib-dir $(PLATFORM_DIR)/lib/NLDM --output $@ \
	    | tee $(METAL_BUILD)/logs/find_nets.log

metal-layout: $(METAL_BUILD)/6_final.odb

$(METAL_BUILD)/6_final.odb: $(METAL_BUILD)/metal_layout.stamp $(METAL_BUILD)/metal_map.tcl
	mkdir -p $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	rm -f $(METAL_BUILD)/6_final.v $(METAL_BUILD)/6_final.def $(METAL_BUILD)/final.def $(METAL_BUILD)/6_final.spef
	$(METAL_ENV) METAL_START=$(METAL_START) METAL_MAP=$(METAL_BUILD)/metal_map.tcl \
	    $(PNR) metal/over_limit_rise.tcl 2>&1 | tee $(METAL_BUILD)/logs/metal_edit.log
	$(METAL_ENV) $(METAL_ROUTE_ENV) $(PNR) scripts/route_changed.tcl 2>&1 | tee $(METAL_BUILD)/logs/metal_route.log
	python3 scripts/splice_def.py --edit $(METAL_BUILD)/metal_edit.def --routed $(METAL_BUILD)/metal_route.def \
	    --touched $(METAL_BUILD)/reports/metal_touched_nets.txt --output $(METAL_BUILD)/final.def \
	    | tee $(METAL_BUILD)/logs/splice.log
	$(METAL_ENV) $(METAL_ROUTE_ENV) $(PNR) scripts/eco_final.tcl 2>&1 | tee $(METAL_BUILD)/logs/6_final.log

$(METAL_BUILD)/final.def $(METAL_BUILD)/6_final.spef: $(METAL_BUILD)/6_final.odb
	@test -f $@

# GDS and views of the change's final layout, from the flow's own stages
metal-views: metal-layout
	$(METAL_MAKE) gds handoff -o $(METAL_BUILD)/6_final.odb

# The spare rule on the change's final layout, with the spares that the change used listed as used
metal-spares-check:
	python3 spares/spare_check.py --def $(METAL_BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --changed \
	    --output $(METAL_BUILD)/reports/spares

# Every pin where the spare-cell layout has it, shape for shape
metal-pin-compare:
	python3 scripts/pin_compare.py --same --labels 2.2-spares,2.2-metal --base $(SPARES_BUILD)/final.def \
	    --narrow $(METAL_BUILD)/final.def --output $(COMPARE_DIR)/metal

metal-floorplan-check:
	python3 $(FNARROW_SOURCE)/checks/floorplan_check.py --def $(METAL_BUILD)/final.def --netlist $(SPARES_BUILD)/synth.v \
	    --pins $(FNARROW_SOURCE)/$(PIN_TABLE) --variant fast-narrow --flow-dir $(FNARROW_SOURCE)/flow

# Whole sign-off of the change: its layout and views, equivalence of the final netlist with the changed RTL,
# the own checks, the spare rule and the base-layer comparison on its final layout, the sign-off command
# beside two more DRC draws, the excerpts, and the pins against the spare-cell layout
METAL_SDC_FUNC := $(METAL_SOURCE)/constraints/bwm_func.sdc
metal-signoff: metal-source metal-synth
	$(MAKE) metal-views
	status=0; \
	$(METAL_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final -o $(METAL_BUILD)/6_final.odb \
	    || status=1; \
	$(MAKE) -k metal-floorplan-check metal-spares-check base-layers metal-regs-bench metal-regs-bench-bad metal-spare-timing metal-spares-picture metal-rerouted \
	    metal-rerouted-bad || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-narrow-metal SIGNOFF_CONFIG=signoff/bwm-fast-narrow-metal.toml \
	    SIGNOFF_VARIANT=fast-narrow-metal || status=1; \
	PORT_SDC=$(METAL_SDC_FUNC) $(MAKE) signoff-excerpts VARIANT=fast-narrow-metal || status=1; \
	$(MAKE) metal-pin-compare || status=1; \
	exit $$status

# The status register's own bench, where a set and a clear meet at an exact edge, in the simulator
.PHONY: metal-regs-bench
metal-regs-bench: metal-source
	for seed in 1 2; do \
	    (cd $(METAL_SOURCE) && $(SIM) -f tb/bwm_regs_tb.f --top bwm_regs_tb --seed $$seed +seed=$$seed) \
	        | tee $(METAL_DIR)/regs_bench_$$seed.log; \
	    grep -q "BENCH PASS" $(METAL_DIR)/regs_bench_$$seed.log || { echo "metal: FAIL, the register bench, seed $$seed"; exit 1; }; \
	done

# The same bench on a copy of the status register in which a clear wins over a set at one edge, which must
# fail
.PHONY: metal-regs-bench-bad
METAL_BAD_DIR := $(METAL_DIR)/regs_bad
metal-regs-bench-bad: metal-source
	rm -rf $(METAL_BAD_DIR)
	mkdir -p $(METAL_BAD_DIR)/rtl $(METAL_BAD_DIR)/tb
	cp -r $(METAL_SOURCE)/sim $(METAL_BAD_DIR)/
	cp $(METAL_SOURCE)/rtl/bwm_clock_gate.sv $(METAL_BAD_DIR)/rtl/
	cp $(METAL_SOURCE)/tb/bwm_regs_tb.sv $(METAL_SOURCE)/tb/bwm_regs_tb.f $(METAL_BAD_DIR)/tb/
	sed 's/(over_limit_status_q & ~over_limit_clear) | (over_limit_i & ~over_limit_prev_q)/(over_limit_status_q | (over_limit_i \& ~over_limit_prev_q)) \& ~over_limit_clear/' \
	    $(METAL_SOURCE)/rtl/bwm_regs.sv > $(METAL_BAD_DIR)/rtl/bwm_regs.sv
	! cmp -s $(METAL_SOURCE)/rtl/bwm_regs.sv $(METAL_BAD_DIR)/rtl/bwm_regs.sv
	(cd $(METAL_BAD_DIR) && $(SIM) -f tb/bwm_regs_tb.f --top bwm_regs_tb --seed 1 +seed=1) > $(METAL_BAD_DIR)/run.log 2>&1 || true
	if grep -q "BENCH PASS" $(METAL_BAD_DIR)/run.log || ! grep -q "BENCH FAIL" $(METAL_BAD_DIR)/run.log; then \
	    tail -3 $(METAL_BAD_DIR)/run.log; echo "metal: FAIL, the register bench did not fail on a clear that wins"; exit 1; fi
	grep -m 3 "ERROR\|BENCH FAIL" $(METAL_BAD_DIR)/run.log
	@echo "metal: the register bench failed on a clear that wins, as it should"

# Continuous integration: lock and design of the changed RTL with its patched bench, the status
# register's own bench, and the base-layer comparison's own test
metal-ci: metal-source
	signoff run signoff/bwm-fast-narrow-metal.toml --only lock,design --out build/signoff/ci-metal
	$(MAKE) metal-regs-bench metal-regs-bench-bad
	$(MAKE) base-layers-test

# Setup and hold through every spare that the change uses, at the slow and the fast corner
.PHONY: metal-spare-timing
metal-spare-timing:
	for corner in slow fast; do \
	    SPARE_CORNER=$$corner SPARE_DATABASE=$(METAL_BUILD)/6_final.odb SPARE_SPEF=$(METAL_BUILD)/6_final.spef \
	    SPARE_SDC=$(METAL_SDC_FUNC) SPARE_LIST=$(METAL_BUILD)/reports/metal_spares.txt \
	    $(PNR) metal/spare_timing.tcl > $(METAL_BUILD)/reports/spare_timing_$$corner.log 2>&1 \
	        || { tail $(METAL_BUILD)/reports/spare_timing_$$corner.log; exit 1; }; \
	    grep "^spare timing" $(METAL_BUILD)/reports/spare_timing_$$corner.log; \
	done | tee $(METAL_BUILD)/reports/spare_timing.rpt

# Picture of the spare clusters, with the spares that the change used in red
.PHONY: metal-spares-picture
metal-spares-picture: metal-spares-check
	$(PYTHON_EXE) spares/spares_picture.py --def $(METAL_BUILD)/final.def --spares $(METAL_BUILD)/reports/spares/spares.csv \
	    --lef-dir $(PLATFORM_DIR)/lef --output $(METAL_BUILD)/reports/spares.png

# The nets whose wiring changed from the spare-cell layout, required to be the nets that the change touched;
# and the same with one touched net left off the list, which must fail
.PHONY: metal-rerouted metal-rerouted-bad
metal-rerouted:
	python3 scripts/rerouted_nets.py --before $(SPARES_BUILD)/6_final.def --after $(METAL_BUILD)/6_final.def \
	    --touched $(METAL_BUILD)/reports/metal_touched_nets.txt | tee $(METAL_BUILD)/reports/rerouted.txt

metal-rerouted-bad:
	tail -n +2 $(METAL_BUILD)/reports/metal_touched_nets.txt > $(METAL_BUILD)/reports/touched_short.txt
	if python3 scripts/rerouted_nets.py --before $(SPARES_BUILD)/6_final.def --after $(METAL_BUILD)/6_final.def \
	    --touched $(METAL_BUILD)/reports/touched_short.txt > $(METAL_BUILD)/reports/rerouted_bad.txt; then \
	    cat $(METAL_BUILD)/reports/rerouted_bad.txt; echo "rerouted: FAIL, a list short of one net passed"; exit 1; fi
	tail -2 $(METAL_BUILD)/reports/rerouted_bad.txt
	@echo "rerouted: the list short of one touched net failed as it should"
