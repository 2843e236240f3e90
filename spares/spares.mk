# Release 2.2, part one: the narrow speed grade's layout with spare cells for metal-only changes

# The spares go into the routed 2.1 layout, with no 2.1 cell moved or removed: the clusters of the spare rule
# (spares/spare_cells.tcl) take free sites, their flip-flops hang on ungated leaf nets of the 2.1 tree and join
# the chains, and only the new and touched nets are routed, every other 2.1 wire held. The views come from the
# narrow speed grade's copy; its stages land in build/bwm-fast-narrow-spares.
SPARES_BUILD := build/bwm-fast-narrow-spares
SPARES_MAKE = $(MAKE) -C $(FNARROW_SOURCE) VARIANT=fast-narrow-spares PLACE_DENSITY=$(FNARROW_DENSITY)
SPARES_ENV = FLOW_DIR=$(FNARROW_SOURCE)/flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(FLOW_MACROS)" \
    FLOW_VT="$(FLOW_VT)" FLOW_THREADS=$(PNR_THREADS) RESULTS_DIR=$(SPARES_BUILD) REPORTS_DIR=$(SPARES_BUILD)/reports \
    SDC_FILE=$(FNARROW_SOURCE)/constraints/bwm_func.sdc SHIFT_SDC_FILE=$(FNARROW_SOURCE)/constraints/bwm_shift.sdc \
    ROUTE_EDIT_DEF=$(SPARES_BUILD)/spares_edit.def ROUTE_TOUCHED=$(SPARES_BUILD)/reports/spares_touched_nets.txt \
    ROUTE_OUTPUT_DEF=$(SPARES_BUILD)/spares_route.def ROUTE_DRC_REPORT=$(SPARES_BUILD)/reports/spares_route_drc.rpt
SPARES_INPUTS := spares/insert_spares.tcl spares/spare_cells.tcl scripts/route_changed.tcl scripts/splice_def.py \
    scripts/eco_final.tcl

.PHONY: spares-layout spares-views spares-signoff spares-ci spares-pin-compare spares-check spares-check-bad \
    spares-floorplan-check

# The spares in the routed 2.1 layout, then the route of the touched nets, and the final layout spliced from
# the edit and the new wires
spares-layout: $(SPARES_BUILD)/6_final.odb

$(SPARES_BUILD)/spares_layout.stamp: $(FNARROW_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $(FNARROW_BUILD)/6_final.odb $(SPARES_INPUTS) $(FNARROW_SOURCE)/flow/libraries.tcl \
	    $(FNARROW_SOURCE)/flow/backend.tcl $(FNARROW_SOURCE)/flow/stage_report.tcl \
	    $(FNARROW_SOURCE)/constraints/bwm_func.sdc $(FNARROW_SOURCE)/constraints/bwm_shift.sdc \
	    --setting "$(PNR_VERSION) threads=$(PNR_THREADS)"

$(SPARES_BUILD)/6_final.odb: $(SPARES_BUILD)/spares_layout.stamp
	mkdir -p $(SPARES_BUILD)/logs $(SPARES_BUILD)/reports
	rm -f $(SPARES_BUILD)/6_final.v $(SPARES_BUILD)/6_final.def $(SPARES_BUILD)/final.def $(SPARES_BUILD)/6_final.spef
	cp -p $(FNARROW_BUILD)/synth.v $(FNARROW_BUILD)/synth.stamp $(SPARES_BUILD)/
	$(SPARES_ENV) SPARES_START=$(FNARROW_BUILD) SPARES_RULE=spares/spare_cells.tcl \
	    $(PNR) spares/insert_spares.tcl 2>&1 | tee $(SPARES_BUILD)/logs/spares_edit.log
	$(SPARES_ENV) $(PNR) scripts/route_changed.tcl 2>&1 | tee $(SPARES_BUILD)/logs/spares_route.log
	python3 scripts/splice_def.py --edit $(SPARES_BUILD)/spares_edit.def --routed $(SPARES_BUILD)/spares_route.def \
	    --touched $(SPARES_BUILD)/reports/spares_touched_nets.txt --output $(SPARES_BUILD)/final.def \
	    | tee $(SPARES_BUILD)/logs/splice.log
	$(SPARES_ENV) $(PNR) scripts/eco_final.tcl 2>&1 | tee $(SPARES_BUILD)/logs/6_final.log

$(SPARES_BUILD)/final.def $(SPARES_BUILD)/6_final.spef: $(SPARES_BUILD)/6_final.odb
	@test -f $@

# Netlist of the final layout, written from the final database alone
$(SPARES_BUILD)/6_final.v: $(SPARES_BUILD)/6_final.odb
	$(SPARES_MAKE) $@ -o $(SPARES_BUILD)/6_final.odb

# GDS and views of the spare-cell layout, from the flow's own stages
spares-views: spares-layout
	$(SPARES_MAKE) gds handoff -o $(SPARES_BUILD)/6_final.odb

# The spare rule on a layout: every kind in every cluster, the clusters' reach, the flip-flops' clocks and
# chain links, by kind and region
SPARES_CHECK_DEF ?= $(SPARES_BUILD)/final.def
SPARES_CHECK_DIR ?= $(SPARES_BUILD)/reports/spares
spares-check:
	python3 spares/spare_check.py --def $(SPARES_CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef --output $(SPARES_CHECK_DIR)

# The check on a copy of the final layout with one cluster's XOR gate taken out, which must fail
spares-check-bad:
	mkdir -p $(SPARES_BUILD)/reports/spares-bad
	python3 spares/spare_check.py --def $(SPARES_CHECK_DEF) --lef-dir $(PLATFORM_DIR)/lef \
	    --output $(SPARES_BUILD)/reports/spares-bad --drop spare_c00_xor2_0 > $(SPARES_BUILD)/reports/spares-bad/log.txt 2>&1 \
	    && { cat $(SPARES_BUILD)/reports/spares-bad/log.txt; echo "spares-check: FAIL, the dropped gate passed"; exit 1; } || true
	cat $(SPARES_BUILD)/reports/spares-bad/log.txt
	grep -q "^spares: FAIL" $(SPARES_BUILD)/reports/spares-bad/log.txt
	@echo "spares-check: the layout without one cluster's XOR gate failed as it should"

spares-floorplan-check:
	python3 $(FNARROW_SOURCE)/checks/floorplan_check.py --def $(SPARES_CHECK_DEF) --netlist $(SPARES_BUILD)/synth.v \
	    --pins $(FNARROW_SOURCE)/$(PIN_TABLE) --variant fast-narrow --flow-dir $(FNARROW_SOURCE)/flow

# Every pin where the 2.1 layout has it, shape for shape
spares-pin-compare:
	python3 scripts/pin_compare.py --same --labels 2.1,2.2-spares --base $(FNARROW_BUILD)/final.def \
	    --narrow $(SPARES_BUILD)/final.def --output $(COMPARE_DIR)/spares

# Whole sign-off of the spare-cell layout: its layout and views, equivalence of the final netlist with the
# 2.0 synthesis, the own checks and the spare check on its final layout, the sign-off command beside two more
# DRC draws, the excerpts, and the pins against the 2.1 layout
SPARES_SDC_FUNC := $(FNARROW_SOURCE)/constraints/bwm_func.sdc
spares-signoff: fast-narrow-netlist
	$(MAKE) fast-narrow-stage STAGE=final
	$(MAKE) spares-views
	status=0; \
	$(SPARES_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final -o $(SPARES_BUILD)/6_final.odb \
	    || status=1; \
	$(MAKE) -k spares-floorplan-check spares-check spares-check-bad || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-narrow-spares SIGNOFF_CONFIG=signoff/bwm-fast-narrow-spares.toml \
	    SIGNOFF_VARIANT=fast-narrow-spares || status=1; \
	PORT_SDC=$(SPARES_SDC_FUNC) $(MAKE) signoff-excerpts VARIANT=fast-narrow-spares || status=1; \
	$(MAKE) spares-pin-compare || status=1; \
	exit $$status

# Continuous integration: lock and design checks of the configuration, and the spare check's bad input on
# the placed 2.1 layout, which holds no spares
spares-ci: fast-narrow-source
	signoff run signoff/bwm-fast-narrow-spares.toml --only lock,design --out build/signoff/ci-spares
