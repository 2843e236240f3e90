# Floorplan, power grid and placement

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_DENSITY ?= 0.62
PIN_TABLE := flow/pins.csv

FLOW_COMMON := flow/libraries.tcl flow/scan.tcl flow/groups.tcl flow/constraints.tcl
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(PIN_TABLE)
PDN_INPUTS := $(FLOW_COMMON) flow/pdn.tcl
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/place_report.tcl $(SDC_FUNC)
REPORT_INPUTS := flow/libraries.tcl flow/backend.tcl flow/stage_report.tcl checks/clock_tree_slew.tcl \
    checks/clock_tree_slew.py $(SDC_FUNC)
CTS_INPUTS := $(REPORT_INPUTS) flow/cts.tcl
ROUTE_INPUTS := $(REPORT_INPUTS) flow/route.tcl
ECO_INPUTS := $(REPORT_INPUTS) flow/eco.tcl $(SDC_SHIFT)
GDS_INPUTS := flow/gds.py scripts/layout_image.tcl
HANDOFF_INPUTS := flow/libraries.tcl flow/handoff.tcl $(SDC_FUNC) $(SDC_SHIFT)
HANDOFF_CORNERS := slow fast typical
PYTHON_EXE ?= python3
FLOW_SETTINGS = $(PNR_VERSION) variant=$(VARIANT) threads=$(PNR_THREADS) density=$(PLACE_DENSITY)

export PLATFORM_DIR
export FLOW_MACROS := fakeregfile_64x64 fakeram_256x64
export FLOW_VT := L SL
export FLOW_THREADS = $(PNR_THREADS)
export FLOW_VARIANT = $(VARIANT)
export SYNTH_NETLIST = $(BUILD)/synth.v
export RESULTS_DIR = $(BUILD)
export REPORTS_DIR = $(BUILD)/reports
export PIN_TABLE
export SDC_FILE = $(SDC_FUNC)
export SHIFT_SDC_FILE = $(SDC_SHIFT)
export PLACE_DENSITY

.PHONY: pins floorplan pdn place cts route eco final gds handoff ir-drop layout-image floorplan-check

# Pin table, from the base netlist's area; the narrow variant reads the same one
pins:
	python3 scripts/pin_table.py --netlist build/bwm-base/synth.v --output $(PIN_TABLE)

# Run one stage of the router into its log
define run_stage
mkdir -p $(BUILD)/logs $(BUILD)/reports
$(PNR) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log
endef

# Slew at every pin of the clock trees of a stage, at the slow corner in the functional mode, as a report; the
# own check judges the final layout at every corner and mode
define clock_slew
$(call clock_slew_tables,$(BUILD)/$(1).odb,$(BUILD)/$(1).spef,$(BUILD)/reports/$(1)_clock_slew,slow,func)
$(call CLOCK_SLEW_JUDGE,,,$(BUILD)/reports/$(1)_clock_slew,slow,func) --report | tee $(BUILD)/reports/$(1)_clock_slew.rpt
endef

floorplan: $(BUILD)/1_floorplan.odb

$(BUILD)/floorplan.stamp: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.v $(FLOORPLAN_INPUTS) --setting "$(FLOW_SETTINGS)"

$(BUILD)/1_floorplan.odb: $(BUILD)/floorplan.stamp
	$(call run_stage,floorplan,1_floorplan)

pdn: $(BUILD)/2_pdn.odb

$(BUILD)/pdn.stamp: $(BUILD)/1_floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/1_floorplan.odb $(PDN_INPUTS) --setting "$(FLOW_SETTINGS)"

$(BUILD)/2_pdn.odb: $(BUILD)/pdn.stamp
	$(call run_stage,pdn,2_pdn)

place: $(BUILD)/3_place.odb

$(BUILD)/place.stamp: $(BUILD)/2_pdn.odb FORCE
	@$(STAMP) $@ $(BUILD)/2_pdn.odb $(PLACE_INPUTS) --setting "$(FLOW_SETTINGS)"

$(BUILD)/3_place.odb: $(BUILD)/place.stamp
	$(call run_stage,place,3_place)

cts: $(BUILD)/4_cts.odb

$(BUILD)/cts.stamp: $(BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/3_place.odb $(CTS_INPUTS) --setting "$(FLOW_SETTINGS)"

$(BUILD)/4_cts.odb: $(BUILD)/cts.stamp
	$(call run_stage,cts,4_cts)
	$(call clock_slew,4_cts)

route: $(BUILD)/5_route.odb

$(BUILD)/route.stamp: $(BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/4_cts.odb $(ROUTE_INPUTS) --setting "$(FLOW_SETTINGS)"

$(BUILD)/5_route.odb: $(BUILD)/route.stamp
	$(call run_stage,route,5_route)

# Repair of the routed layout, which writes the final database, DEF and parasitics
eco final: $(BUILD)/6_final.odb

$(BUILD)/eco.stamp: $(BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $(BUILD)/5_route.odb $(ECO_INPUTS) --setting "$(FLOW_SETTINGS)"

$(BUILD)/6_final.odb: $(BUILD)/eco.stamp
	$(call run_stage,eco,6_final)
	$(call clock_slew,6_final)

$(BUILD)/final.def $(BUILD)/6_final.spef: $(BUILD)/6_final.odb
	@test -f $@

# GDS of the final layout with the kit's cells, and its picture
gds: $(BUILD)/final.gds

$(BUILD)/gds.stamp: $(BUILD)/final.def FORCE
	@$(STAMP) $@ $(BUILD)/final.def $(GDS_INPUTS) --setting "$(FLOW_SETTINGS)"

$(BUILD)/final.gds: $(BUILD)/gds.stamp
	$(PYTHON_EXE) flow/gds.py --def $(BUILD)/final.def --gds $@ 2>&1 | tee $(BUILD)/logs/gds.log
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/final.def LAYOUT_ROUTED=1 IMAGE_FILE=$(BUILD)/reports/final.png \
	    IMAGE_WIDTH=1400 openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Netlist, parasitics, abstract, timing models and constraints for the level above, each corner's model in
# a session of its own
HANDOFF := $(BUILD)/handoff

handoff: $(HANDOFF)/handoff.done

$(BUILD)/handoff.stamp: $(BUILD)/6_final.odb $(BUILD)/6_final.spef FORCE
	@$(STAMP) $@ $(BUILD)/6_final.odb $(BUILD)/6_final.spef $(HANDOFF_INPUTS) --setting "$(FLOW_SETTINGS) $(HANDOFF_CORNERS)"

$(HANDOFF)/handoff.done: $(BUILD)/handoff.stamp
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF) $(BUILD)/logs
	cp $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF)/
	grep -v '^set_driving_cell' $(SDC_FUNC) > $(HANDOFF)/bwm_func_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF)/bwm_func_views.sdc $(PNR) flow/handoff.tcl 2>&1 \
	        | tee $(BUILD)/logs/handoff_$$corner.log; \
	done
	ls $(HANDOFF) > $@

# Static drop of the grid at the typical corner, on the placed cells and the memories' stated power
ir-drop: $(BUILD)/reports/ir_drop.rpt

$(BUILD)/reports/ir_drop.rpt: $(BUILD)/3_place.odb $(FLOW_COMMON) flow/ir_drop.tcl
	$(call run_stage,ir_drop,ir_drop)

# Picture of the placed layout
layout-image: $(BUILD)/reports/3_place.png

$(BUILD)/reports/3_place.png: $(BUILD)/3_place.odb scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/3_place.def IMAGE_FILE=$@ IMAGE_WIDTH=1200 \
	    openroad -no_init -no_splash -exit scripts/layout_image.tcl

# Floorplan and scan targets on the placed layout
floorplan-check: $(BUILD)/3_place.odb
	python3 checks/floorplan_check.py --def $(BUILD)/3_place.def --netlist $(BUILD)/synth.v --pins $(PIN_TABLE) \
	    --variant $(VARIANT) --flow-dir flow

# Pins of the two revisions side by side, for the level above. The layouts are not prerequisites, so that the
# comparison never starts the router for the other variant.
COMPARE_DIR := build/handoff_compare
PIN_COMPARE = python3 scripts/pin_compare.py --base build/bwm-base/final.def

.PHONY: pin-compare pin-compare-placed pin-compare-bad
pin-compare:
	$(PIN_COMPARE) --narrow build/bwm-narrow/final.def --output $(COMPARE_DIR)

# The same on the placed layouts, for continuous integration
pin-compare-placed:
	python3 scripts/pin_compare.py --base build/bwm-base/3_place.def --narrow build/bwm-narrow/3_place.def \
	    --output $(COMPARE_DIR)/placed

# Move one north pin by a track in a copy of the narrow layout, and require the comparison to fail on it
pin-compare-bad:
	mkdir -p $(COMPARE_DIR)/bad
	awk '$$1 == "-" && $$2 == "irq_o" { pin = 1 } pin && $$2 == "FIXED" { $$4 += 48; pin = 0 } { print }' \
	    build/bwm-narrow/final.def > $(COMPARE_DIR)/bad/final.def
	if $(PIN_COMPARE) --narrow $(COMPARE_DIR)/bad/final.def --output $(COMPARE_DIR)/bad \
	    | tee $(COMPARE_DIR)/bad/pin_compare.log; then \
	    echo "pin-compare: FAIL, the moved pin passed"; exit 1; fi
	grep -q "irq_o: moved" $(COMPARE_DIR)/bad/pin_compare.log || { echo "pin-compare: FAIL, not failed on irq_o"; exit 1; }
	@echo "pin-compare: the moved pin failed as it should"
