# Floorplan, power grid and placement

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PLACE_DENSITY ?= 0.62
PIN_TABLE := flow/pins.csv

FLOW_COMMON := flow/libraries.tcl flow/scan.tcl flow/groups.tcl
FLOORPLAN_INPUTS := $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(PIN_TABLE)
PDN_INPUTS := $(FLOW_COMMON) flow/pdn.tcl
PLACE_INPUTS := $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl flow/place_report.tcl $(SDC_FUNC)
REPORT_INPUTS := flow/libraries.tcl flow/stage_report.tcl flow/clock_slew.tcl $(SDC_FUNC)
CTS_INPUTS := $(REPORT_INPUTS) flow/cts.tcl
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
export PLACE_DENSITY

.PHONY: pins floorplan pdn place cts ir-drop layout-image floorplan-check

# Pin table, from the base netlist's area; the narrow variant reads the same one
pins:
	python3 scripts/pin_table.py --netlist build/bwm-base/synth.v --output $(PIN_TABLE)

# Run one stage of the router into its log
define run_stage
mkdir -p $(BUILD)/logs $(BUILD)/reports
$(PNR) flow/$(1).tcl 2>&1 | tee $(BUILD)/logs/$(2).log
endef

# Slew at every clock pin of a stage at the typical corner
define clock_slew
FLOW_STAGE=$(1) $(PNR) flow/clock_slew.tcl 2>&1 | tee $(BUILD)/logs/$(1)_clock_slew.log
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
