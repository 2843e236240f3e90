# Release 2.4: the base revision of release 2.3, the same netlist in the base outline with the base pins of 2.0

# The revision's tree is a copy of the release 2.3 tree (lowpower/), patched again by the hunks in lowpower-base/.
# It lays out the 2.3 netlist unchanged: the netlist and its stamp are copied from the 2.3 build, the copy's
# synthesis stamp must find them current, and the two netlist files must have one digest. The floorplan takes the
# base outline, since the variant's name holds no "narrow". The routed layout without spares lands in
# build/bwm-fast-lowpower-route; the spares of the derived spare rule then go into it as in release 2.3, and the
# final layout lands in build/bwm-fast-lowpower.
LPB_DIR := build/lowpower-base
LPB_SOURCE := $(LPB_DIR)/src
LPB_PATCHES := lowpower-base/flow.patch lowpower-base/checks.patch
# Placement density of release 2.3's netlist (runs/20). At the speed grade's 0.58 in this outline, the global
# route ended one gcell edge over the reserve in the middle of tile 5, as release 2.3 did at 0.58 (runs/22).
LPB_DENSITY := 0.56
LPB_ROUTE_VARIANT := fast-lowpower-route
LPB_ROUTE_MAKE = $(MAKE) -C $(LPB_SOURCE) VARIANT=$(LPB_ROUTE_VARIANT) PLACE_DENSITY=$(LPB_DENSITY)
LPB_MAKE = $(MAKE) -C $(LPB_SOURCE) VARIANT=fast-lowpower PLACE_DENSITY=$(LPB_DENSITY)
LPB_ROUTE := build/bwm-$(LPB_ROUTE_VARIANT)
LPB_BUILD := build/bwm-fast-lowpower
LPB_SDC_FUNC := $(LPB_SOURCE)/constraints/bwm_func.sdc
LPB_SDC_SHIFT := $(LPB_SOURCE)/constraints/bwm_shift.sdc
LPB_NETLIST_FILES := synth.v synth.stamp

.PHONY: lowpower-base-source lowpower-base-netlist lowpower-base-stage lowpower-base-route

# Copy the 2.3 tree and apply the base revision's patches. The copy's build link points at the project's build
# folder.
lowpower-base-source: $(LPB_DIR)/source.done

$(LPB_DIR)/source.stamp: $(LP_DIR)/design.json FORCE
	@$(STAMP) $@ $(LPB_PATCHES) $(LP_DIR)/source.stamp

$(LPB_DIR)/source.done: $(LPB_DIR)/source.stamp
	rm -rf $(LPB_SOURCE)
	mkdir -p $(LPB_SOURCE)
	cp -R $(LP_SOURCE)/. $(LPB_SOURCE)/
	test "$$(readlink $(LPB_SOURCE)/build)" = ../..
	for patch in $(LPB_PATCHES); do \
	    test -s $$patch || { echo "lowpower-base: $$patch is empty"; exit 1; }; \
	    echo "lowpower-base: applying $$patch"; \
	    patch -d $(LPB_SOURCE) -p1 --forward --no-backup-if-mismatch --reject-file=- < $$patch; \
	done
	cp $< $@

# The 2.3 netlist, unchanged: synthesized once by the 2.3 build, copied with its stamp, required current by the
# copy's own synthesis stamp, and then required equal to the 2.3 netlist by digest
lowpower-base-netlist: lowpower-base-source
	$(MAKE) lowpower-synth
	mkdir -p $(LPB_ROUTE)
	for file in $(LPB_NETLIST_FILES); do \
	    cmp -s $(LP_ROUTE)/$$file $(LPB_ROUTE)/$$file || cp -p $(LP_ROUTE)/$$file $(LPB_ROUTE)/$$file; \
	done
	$(LPB_ROUTE_MAKE) $(LPB_ROUTE)/synth.stamp
	cmp $(LP_ROUTE)/synth.stamp $(LPB_ROUTE)/synth.stamp \
	    || { echo "lowpower-base: FAIL, the copy's synthesis inputs differ from release 2.3's"; exit 1; }
	$(MAKE) lowpower-base-netlist-digest

# The 2.4 and 2.3 netlist files by digest, which must be equal
.PHONY: lowpower-base-netlist-digest lowpower-base-netlist-digest-bad
define same_digest
first=$$(sha256sum < $(1) | cut -c1-64); second=$$(sha256sum < $(2) | cut -c1-64); \
if [ "$$first" = "$$second" ]; then echo "netlist digest: PASS, $(2) equals $(1), $$first"; \
else echo "netlist digest: FAIL, $(2) ($$second) differs from $(1) ($$first)"; exit 1; fi
endef

lowpower-base-netlist-digest:
	@$(call same_digest,$(LP_ROUTE)/synth.v,$(LPB_ROUTE)/synth.v)

# The same check on a copy of the 2.4 netlist with one comment line added at its end, which must fail
lowpower-base-netlist-digest-bad:
	mkdir -p $(LPB_DIR)/digest-bad
	{ cat $(LPB_ROUTE)/synth.v; echo '// one line more'; } > $(LPB_DIR)/digest-bad/synth.v
	if ( $(call same_digest,$(LP_ROUTE)/synth.v,$(LPB_DIR)/digest-bad/synth.v) ) > $(LPB_DIR)/digest-bad/log.txt 2>&1; \
	then cat $(LPB_DIR)/digest-bad/log.txt; echo "lowpower-base: FAIL, the changed netlist passed"; exit 1; fi
	cat $(LPB_DIR)/digest-bad/log.txt
	grep -q "^netlist digest: FAIL" $(LPB_DIR)/digest-bad/log.txt
	@echo "lowpower-base: the changed netlist failed the digest check, as it should"

# One stage of the revision's flow: make lowpower-base-stage STAGE=place
lowpower-base-stage: lowpower-base-netlist
	$(LPB_ROUTE_MAKE) $(STAGE)

# The routed layout without spares, through the flow's final stage
lowpower-base-route: lowpower-base-netlist
	$(LPB_ROUTE_MAKE) final

# The spares in the routed layout, by the spare rule with its regions found in the layout itself, then the
# route of the touched nets alone, and the final layout spliced from the edit and the new wires, as in release 2.3
LPB_ENV = FLOW_DIR=$(LPB_SOURCE)/flow PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(FLOW_MACROS)" FLOW_VT="$(FLOW_VT)" \
    FLOW_THREADS=$(PNR_THREADS) RESULTS_DIR=$(LPB_BUILD) REPORTS_DIR=$(LPB_BUILD)/reports \
    SDC_FILE=$(LPB_SDC_FUNC) SHIFT_SDC_FILE=$(LPB_SDC_SHIFT) \
    ROUTE_EDIT_DEF=$(LPB_BUILD)/spares_edit.def ROUTE_TOUCHED=$(LPB_BUILD)/reports/spares_touched_nets.txt \
    ROUTE_OUTPUT_DEF=$(LPB_BUILD)/spares_route.def ROUTE_DRC_REPORT=$(LPB_BUILD)/reports/spares_route_drc.rpt
LPB_SPARES_REGIONS := derived

.PHONY: lowpower-base-layout lowpower-base-views lowpower-base-spares-check lowpower-base-spares-check-bad \
    lowpower-base-floorplan-check lowpower-base-pin-compare lowpower-base-memory-timing lowpower-base-signoff \
    lowpower-base-ci lowpower-base-early-check

lowpower-base-layout: $(LPB_BUILD)/6_final.odb

$(LPB_BUILD)/layout.stamp: lowpower-base-route FORCE
	@mkdir -p $(LPB_BUILD)
	@$(STAMP) $@ $(LPB_ROUTE)/6_final.odb $(SPARES_INPUTS) $(LPB_SOURCE)/flow/libraries.tcl $(LPB_SOURCE)/flow/backend.tcl \
	    $(LPB_SOURCE)/flow/stage_report.tcl $(LPB_SDC_FUNC) $(LPB_SDC_SHIFT) \
	    --setting "$(PNR_VERSION) threads=$(PNR_THREADS) regions=$(LPB_SPARES_REGIONS)"

$(LPB_BUILD)/6_final.odb: $(LPB_BUILD)/layout.stamp
	mkdir -p $(LPB_BUILD)/logs $(LPB_BUILD)/reports
	rm -f $(LPB_BUILD)/6_final.v $(LPB_BUILD)/6_final.def $(LPB_BUILD)/final.def $(LPB_BUILD)/6_final.spef
	cp -p $(LPB_ROUTE)/synth.v $(LPB_ROUTE)/synth.stamp $(LPB_BUILD)/
	$(LPB_ENV) SPARES_START=$(LPB_ROUTE) SPARES_RULE=spares/spare_cells.tcl SPARES_REGIONS=$(LPB_SPARES_REGIONS) \
	    $(PNR) spares/insert_spares.tcl 2>&1 | tee $(LPB_BUILD)/logs/spares_edit.log
	$(LPB_ENV) $(PNR) scripts/route_changed.tcl 2>&1 | tee $(LPB_BUILD)/logs/spares_route.log
	python3 scripts/splice_def.py --edit $(LPB_BUILD)/spares_edit.def --routed $(LPB_BUILD)/spares_route.def \
	    --touched $(LPB_BUILD)/reports/spares_touched_nets.txt --output $(LPB_BUILD)/final.def \
	    | tee $(LPB_BUILD)/logs/splice.log
	$(LPB_ENV) $(PNR) scripts/eco_final.tcl 2>&1 | tee $(LPB_BUILD)/logs/6_final.log

$(LPB_BUILD)/final.def $(LPB_BUILD)/6_final.spef: $(LPB_BUILD)/6_final.odb
	@test -f $@

# Netlist of the final layout, written from the final database alone
$(LPB_BUILD)/6_final.v: $(LPB_BUILD)/6_final.odb
	$(LPB_MAKE) $@ -o $(LPB_BUILD)/6_final.odb

# GDS and views of the final layout, from the flow's own stages
lowpower-base-views: lowpower-base-layout
	$(LPB_MAKE) gds handoff -o $(LPB_BUILD)/6_final.odb

# The spare rule on the final layout, and on a copy without one cluster's XOR gate, which must fail
lowpower-base-spares-check:
	python3 spares/spare_check.py --def $(LPB_BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef --output $(LPB_BUILD)/reports/spares

lowpower-base-spares-check-bad:
	mkdir -p $(LPB_BUILD)/reports/spares-bad
	python3 spares/spare_check.py --def $(LPB_BUILD)/final.def --lef-dir $(PLATFORM_DIR)/lef \
	    --output $(LPB_BUILD)/reports/spares-bad --drop spare_c00_xor2_0 > $(LPB_BUILD)/reports/spares-bad/log.txt 2>&1 \
	    && { cat $(LPB_BUILD)/reports/spares-bad/log.txt; echo "spares-check: FAIL, the dropped gate passed"; exit 1; } || true
	cat $(LPB_BUILD)/reports/spares-bad/log.txt
	grep -q "^spares: FAIL" $(LPB_BUILD)/reports/spares-bad/log.txt
	@echo "spares-check: the layout without one cluster's XOR gate failed as it should"

# The outline against the freeze netlist, the 1.0 base synthesis, with the use of this netlist reported
LPB_FREEZE_NETLIST := build/bwm-base/synth.v
LPB_CHECK_DEF ?= $(LPB_BUILD)/final.def
lowpower-base-floorplan-check:
	$(MAKE) synth VARIANT=base
	python3 $(LPB_SOURCE)/checks/floorplan_check.py --def $(LPB_CHECK_DEF) --netlist $(LPB_ROUTE)/synth.v \
	    --freeze-netlist $(LPB_FREEZE_NETLIST) --pins $(LPB_SOURCE)/$(PIN_TABLE) --variant fast-lowpower \
	    --flow-dir $(LPB_SOURCE)/flow

# Every pin where the 2.0 layout has it, shape for shape; and against the 2.3 narrow layout by the rules for the
# two outlines: north, south and west pins in place, east pins in their order
lowpower-base-pin-compare:
	status=0; \
	python3 scripts/pin_compare.py --same --labels 2.0,2.4 --base $(FAST_BUILD)/final.def \
	    --narrow $(LPB_BUILD)/final.def --output $(COMPARE_DIR)/lowpower-base || status=1; \
	python3 scripts/pin_compare.py --labels 2.4,2.3 --base $(LPB_BUILD)/final.def \
	    --narrow $(LP_BUILD)/final.def --output $(COMPARE_DIR)/lowpower-base-vs-narrow || status=1; \
	exit $$status

# Memory clocks, paths and hold buffers of the final layout, and the capture stage's, beside those of 2.0
lowpower-base-memory-timing:
	$(LPB_MAKE) memory-timing capture-timing PATH_STAGE=6_final -o $(LPB_BUILD)/6_final.odb
	$(MAKE) -C $(FAST_SOURCE) VARIANT=fast memory-timing PATH_STAGE=6_final -o $(FAST_BUILD)/6_final.odb
	paste -d '\n' $(FAST_BUILD)/reports/paths/memory_timing.rpt $(LPB_BUILD)/reports/paths/memory_timing.rpt \
	    > $(LPB_BUILD)/reports/paths/memory_timing_against_2_0.rpt
	cat $(LPB_BUILD)/reports/paths/memory_timing_against_2_0.rpt

# Memory clock shares of the sign-off run and of the traffic window against the model's count, and the power
# check on the traffic window alone, in a run folder of its own
LPB_MEMORY_USE := $(LPB_DIR)/memory_use.txt
LPB_RUN := build/signoff/bwm-fast-lowpower
LPB_WINDOW := build/signoff/power-window-lowpower-base
.PHONY: lowpower-base-clock-share lowpower-base-power-window
lowpower-base-clock-share:
	$(MAKE) lowpower-clock-share LP_MEMORY_USE=$(LPB_MEMORY_USE) LP_RUN_REPORT=$(LPB_RUN)/report.json SHARE_RUN=$(LPB_RUN)

lowpower-base-power-window:
	signoff run signoff/bwm-fast-lowpower-window.toml --only power --out $(LPB_WINDOW)
	$(MAKE) lowpower-clock-share LP_MEMORY_USE=$(LPB_MEMORY_USE) LP_RUN_REPORT=$(LPB_RUN)/report.json SHARE_RUN=$(LPB_WINDOW) \
	    SHARE_COLUMN=window
	$(MAKE) lowpower-power-table LP_WINDOW_METAL=$(LP_WINDOW_LOWPOWER) LP_WINDOW_LOWPOWER=$(LPB_WINDOW) LP_POWER_LABELS="2.3 2.4"

# Whole sign-off of the base revision: its layout and views, the netlist digest and its bad input, equivalence of
# the final netlist with its RTL, the own checks, the floorplan check, the spare rule and its bad input, the memory
# and capture timing against 2.0, the bank and record benches with their bad inputs, the sign-off command beside
# two more DRC draws, the excerpts, both pin comparisons, the memory clock shares and the traffic window's power
LPB_BENCHES := lowpower-bank-bench lowpower-bank-bench-bad lowpower-bank-bench-enable lowpower-bank-bench-valid \
    lowpower-bank-bench-merge lowpower-bank-bench-first lowpower-bank-bench-reset lowpower-records-bench \
    lowpower-records-bench-enable
lowpower-base-signoff: lowpower-base-netlist
	$(MAKE) lowpower-base-views lowpower-bank-bench-source
	status=0; \
	$(MAKE) lowpower-base-netlist-digest-bad || status=1; \
	$(LPB_MAKE) -k equivalence-final own-checks check-clock-slew CHECK_STAGE=6_final -o $(LPB_BUILD)/6_final.odb \
	    || status=1; \
	$(MAKE) -k lowpower-base-floorplan-check lowpower-base-spares-check lowpower-base-spares-check-bad \
	    lowpower-base-memory-timing $(LPB_BENCHES) || status=1; \
	$(MAKE) -k -j 3 signoff-checks VARIANT=fast-lowpower SIGNOFF_CONFIG=signoff/bwm-fast-lowpower.toml \
	    SIGNOFF_VARIANT=fast-lowpower || status=1; \
	PORT_SDC=$(LPB_SDC_FUNC) $(MAKE) signoff-excerpts VARIANT=fast-lowpower || status=1; \
	$(MAKE) -k lowpower-base-pin-compare lowpower-base-clock-share lowpower-base-power-window || status=1; \
	exit $$status

# Continuous integration: the lock and design checks of the configuration, the netlist digest and its bad input,
# then the flow through placement with the placement checks, equivalence of the placed netlist, the sign-off
# command's early check and the floorplan check on the placed layout
lowpower-base-ci: lowpower-base-netlist
	signoff run signoff/bwm-fast-lowpower.toml --only lock,design --out build/signoff/ci-lowpower-base
	$(MAKE) lowpower-base-netlist-digest-bad
	$(LPB_ROUTE_MAKE) place place-check equivalence-place
	$(MAKE) lowpower-base-early-check
	$(MAKE) lowpower-base-floorplan-check LPB_CHECK_DEF=$(LPB_ROUTE)/3_place.def

lowpower-base-early-check:
	signoff run signoff/bwm-fast-lowpower.toml --early $(LPB_ROUTE)/3_place.def --out build/signoff/early-lowpower-base
