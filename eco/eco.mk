# Release 1.1: the over-limit interrupt as an ECO on each revision's routed 1.0 layout

ECO_DIR := build/eco
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch eco/cases.patch
ECO_TREE := rtl tb model tests sim design.json
ECO_TREE_FILES = $(shell find $(filter-out design.json,$(ECO_TREE)) -type f -not -path '*/__pycache__/*') design.json
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
ECO_LAYOUT_INPUTS := eco/over_limit_irq.tcl flow/libraries.tcl flow/backend.tcl flow/stage_report.tcl $(SDC_FUNC) $(SDC_SHIFT)

.PHONY: eco-source eco-synth eco-layout eco-views eco-ci eco-signoff-variant eco-pin-compare equivalence-final

# Copy the sources and apply the patches, then point a design description at the copy. The bench reads its
# cases from the copy too.
eco-source: $(ECO_DIR)/design.json

$(ECO_DIR)/source.stamp: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_TREE_FILES) eco/design_json.py

$(ECO_DIR)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_TREE) $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do \
	    echo "eco: applying $$patch"; \
	    patch -d $(ECO_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	python3 eco/design_json.py --source $(ECO_SOURCE) --output $@

# Synthesis of the patched RTL, which the equivalence checks take as the reference netlist
eco-synth: eco-source
	$(MAKE) synth VARIANT=eco RTL="$(ECO_RTL)"

# The ECO on a revision's routed 1.0 layout, then its GDS and views from the flow's own stages
eco-layout: build/bwm-$(VARIANT)-eco/6_final.odb

.PRECIOUS: build/bwm-%-eco/eco_layout.stamp build/bwm-%-eco/6_final.odb

build/bwm-%-eco/eco_layout.stamp: build/bwm-%/6_final.odb FORCE
	@$(STAMP) $@ build/bwm-$*/6_final.odb $(ECO_LAYOUT_INPUTS) --setting "$(PNR_VERSION) threads=$(PNR_THREADS)"

build/bwm-%-eco/6_final.odb: build/bwm-%-eco/eco_layout.stamp
	mkdir -p build/bwm-$*-eco/logs build/bwm-$*-eco/reports
	ECO_START=build/bwm-$* RESULTS_DIR=build/bwm-$*-eco REPORTS_DIR=build/bwm-$*-eco/reports \
	    $(PNR) eco/over_limit_irq.tcl 2>&1 | tee build/bwm-$*-eco/logs/6_final.log

eco-views: eco-layout
	$(MAKE) gds handoff VARIANT=$(VARIANT)-eco -o build/bwm-$(VARIANT)-eco/6_final.odb

# Equivalence of a final netlist with the RTL, for the ECO revisions
$(BUILD)/6_final.v: $(BUILD)/6_final.odb flow/write_netlist.tcl
	NETLIST_DATABASE=$(BUILD)/6_final.odb NETLIST_FILE=$@ $(PNR) flow/write_netlist.tcl > $(BUILD)/logs/6_final_netlist.log 2>&1

equivalence-final: $(BUILD)/equivalence_final.pass

$(BUILD)/equivalence_final.stamp: $(BUILD)/6_final.v FORCE
	@$(STAMP) $@ $(RTL) $(BUILD)/6_final.v $(EQUIV_FINAL_INPUTS) --setting "$(EQUIV_SETTINGS)"

$(BUILD)/equivalence_final.pass: $(BUILD)/equivalence_final.stamp
	$(run_equivalence_final)

# Lock and design checks of the patched RTL in the ECO's configuration, for continuous integration. Its bench
# fails the locked bench's core reset run, which make ready-ci shows.
eco-ci: eco-source
	signoff run signoff/bwm-eco.toml --only lock,design --out build/signoff/ci-eco

# Whole sign-off of one ECO revision: its layout and views, equivalence with the patched RTL, the own checks
# on its final layout, the sign-off command beside two more DRC draws, and the pins against the revision's 1.0
# layout
eco-signoff-variant: eco-source eco-synth
	$(MAKE) eco-views
	status=0; \
	$(MAKE) -k equivalence-final own-checks check-clock-slew VARIANT=$(VARIANT)-eco RTL="$(ECO_RTL)" \
	    CHECK_STAGE=6_final -o build/bwm-$(VARIANT)-eco/6_final.odb || status=1; \
	$(MAKE) -k floorplan-check-eco || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=$(VARIANT)-eco SIGNOFF_CONFIG=signoff/bwm-eco.toml \
	    SIGNOFF_VARIANT=$(VARIANT) || status=1; \
	$(MAKE) signoff-excerpts VARIANT=$(VARIANT)-eco || status=1; \
	python3 scripts/pin_compare.py --same --labels 1.0,1.1 --base build/bwm-$(VARIANT)/final.def \
	    --narrow build/bwm-$(VARIANT)-eco/final.def --output $(COMPARE_DIR)/eco-$(VARIANT) || status=1; \
	exit $$status

# Floorplan and scan targets on the ECO's final layout, against the revision's outline
.PHONY: floorplan-check-eco
floorplan-check-eco:
	python3 checks/floorplan_check.py --def build/bwm-$(VARIANT)-eco/final.def --netlist build/bwm-eco/synth.v \
	    --pins $(PIN_TABLE) --variant $(VARIANT) --flow-dir flow

# Pins of the two ECO revisions side by side
eco-pin-compare:
	python3 scripts/pin_compare.py --base build/bwm-base-eco/final.def --narrow build/bwm-narrow-eco/final.def \
	    --output $(COMPARE_DIR)/eco

# Move one north pin by a track in a copy of the base ECO layout, and require the comparison with 1.0 to fail
.PHONY: eco-pin-compare-bad
eco-pin-compare-bad:
	mkdir -p $(COMPARE_DIR)/eco-bad
	awk '$$1 == "-" && $$2 == "irq_o" { pin = 1 } pin && $$2 == "FIXED" { $$4 += 48; pin = 0 } { print }' \
	    build/bwm-base-eco/final.def > $(COMPARE_DIR)/eco-bad/final.def
	if python3 scripts/pin_compare.py --same --labels 1.0,1.1 --base build/bwm-base/final.def \
	    --narrow $(COMPARE_DIR)/eco-bad/final.def --output $(COMPARE_DIR)/eco-bad | tee $(COMPARE_DIR)/eco-bad/pin_compare.log; then \
	    echo "pin-compare: FAIL, the moved pin passed"; exit 1; fi
	grep -q "irq_o: moved" $(COMPARE_DIR)/eco-bad/pin_compare.log || { echo "pin-compare: FAIL, not failed on irq_o"; exit 1; }
	@echo "pin-compare: the moved pin failed as it should"
