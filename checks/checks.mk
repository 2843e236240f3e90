# Project checks beside sign-off

CHECK_DIR = build/checks/$(VARIANT)
CHECK_STAGES := 6_final 5_route 4_cts 3_place
CHECK_STAGE ?= $(or $(basename $(notdir $(firstword $(wildcard $(CHECK_STAGES:%=$(BUILD)/%.odb))))),3_place)
CHECK_DATABASE = $(BUILD)/$(CHECK_STAGE).odb
CHECK_LAYOUT = $(BUILD)/$(CHECK_STAGE).def
CHECK_NETLIST = $(CHECK_DIR)/$(CHECK_STAGE).v
CELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := sim/fakeregfile_64x64.v sim/fakeram_256x64.v
RTL_MODELS := sim/ICGx1_ASAP7_75t_L.v $(MACRO_MODELS)

.PHONY: own-checks check-scan check-four-state check-vt check-clock-slew check-bad-inputs

own-checks: check-scan check-four-state check-vt

# Write the netlist of the latest layout. The layout stages are not prerequisites, so that a check never
# starts the router on a stale stamp.
$(CHECK_NETLIST): FORCE
	@mkdir -p $(CHECK_DIR)
	@test -f $(CHECK_DATABASE) || { echo "checks: FAIL, no layout database $(CHECK_DATABASE)"; exit 1; }
	@echo "checks: writing $@ from $(CHECK_DATABASE)"
	NETLIST_DATABASE=$(CHECK_DATABASE) NETLIST_FILE=$@ $(PNR) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { cat $(@:.v=.log); echo "checks: FAIL, the router wrote no netlist"; exit 1; }

# Trace the chains, then shift through them
check-scan: $(CHECK_NETLIST)
	status=0; \
	python3 checks/chains.py --netlist $(CHECK_NETLIST) || status=1; \
	python3 checks/scan_shift.py --netlist $(CHECK_NETLIST) --cell-models $(CELL_MODELS) \
	    --macro-models $(MACRO_MODELS) --simulator "$(SIM_CHECK_GATES)" --work $(CHECK_DIR)/scan_shift || status=1; \
	exit $$status

# Run the RTL from unknown state through its resets
check-four-state:
	python3 checks/four_state.py --sources $(RTL) $(RTL_MODELS) --simulator "$(SIM_CHECK_RTL)" \
	    --work $(CHECK_DIR)/four_state

# Count the threshold flavours of the placed cells
check-vt:
	python3 checks/vt_share.py $(CHECK_LAYOUT)

# Slew at every pin of the clock trees of the final layout, at each corner in each mode, one session each:
# $(call clock_slew_tables,DATABASE,SPEF,FOLDER,CORNERS,MODES). Old tables are removed first, so that none
# can stand in for a session that failed.
CLOCK_SLEW_CORNERS := slow typical fast
CLOCK_SLEW_MODES := func shift
CLOCK_SLEW_DIR = $(CHECK_DIR)/clock_slew
CLOCK_SLEW_JUDGE = python3 checks/clock_tree_slew.py $(foreach mode,$(5),--sdc $(mode)=constraints/bwm_$(mode).sdc) \
    --corners $(subst $(space),$(comma),$(strip $(4))) \
    $(foreach corner,$(4),$(foreach mode,$(5),--table $(corner):$(mode)=$(3)/$(corner)_$(mode).csv))

define clock_slew_tables
rm -rf $(3)
mkdir -p $(3)
for corner in $(4); do for mode in $(5); do \
    SLEW_DATABASE=$(1) SLEW_SPEF=$(2) SLEW_CORNER=$$corner SLEW_SDC=constraints/bwm_$$mode.sdc \
    SLEW_TABLE=$(3)/$${corner}_$$mode.csv $(PNR) checks/clock_tree_slew.tcl > $(3)/$${corner}_$$mode.log 2>&1 \
    || { tail -20 $(3)/$${corner}_$$mode.log; echo "checks: FAIL, no clock tree slew at $$corner in $$mode"; exit 1; }; \
done; done
endef

check-clock-slew:
	@test -f $(BUILD)/6_final.odb || { echo "checks: FAIL, no final layout $(BUILD)/6_final.odb"; exit 1; }
	$(call clock_slew_tables,$(BUILD)/6_final.odb,$(BUILD)/6_final.spef,$(CLOCK_SLEW_DIR),$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_MODES))
	$(call CLOCK_SLEW_JUDGE,,,$(CLOCK_SLEW_DIR),$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_MODES))

# Run a check on a bad input and require its failing verdict: $(call expect_failure,NAME,VERDICT,COMMAND)
define expect_failure
@echo "checks: $(1) must fail"
if $(3) 2>&1 | tee $(CHECK_DIR)/bad_$(1).log; then echo "checks: FAIL, $(1) passed its bad input"; exit 1; fi
grep -qF "$(2)" $(CHECK_DIR)/bad_$(1).log || { echo "checks: FAIL, $(1) failed without '$(2)'"; exit 1; }
@echo "checks: $(1) failed as it should"
endef

BAD_RTL = $(CHECK_DIR)/bad_rtl

# Show every check failing once on a bad input
check-bad-inputs: $(CHECK_NETLIST)
	@mkdir -p $(BAD_RTL)
	$(call expect_failure,chains,4 of 8 rules missed,\
	    python3 checks/chains.py --netlist tests/cases/checks/chains_bad.v --chains 2)

	sed -e 's/(scan_in_i\[3\])/(scan_in_i[4])/' $(CHECK_NETLIST) > $(CHECK_DIR)/scan_misordered.v
	$(call expect_failure,scan_misordered,chains broken or misordered (3),\
	    python3 checks/scan_shift.py --netlist $(CHECK_DIR)/scan_misordered.v --cell-models $(CELL_MODELS) \
	    --macro-models $(MACRO_MODELS) --simulator "$(SIM_CHECK_GATES)" --work $(CHECK_DIR)/scan_misordered)

	sed -e "s/(scan_in_i\[5\])/(1'b0)/" $(CHECK_NETLIST) > $(CHECK_DIR)/scan_broken.v
	$(call expect_failure,scan_broken,chains broken or misordered (5),\
	    python3 checks/scan_shift.py --netlist $(CHECK_DIR)/scan_broken.v --cell-models $(CELL_MODELS) \
	    --macro-models $(MACRO_MODELS) --simulator "$(SIM_CHECK_GATES)" --work $(CHECK_DIR)/scan_broken)

# Drop the reset of the response code, which only a finished transfer sets
	cp $(RTL) $(BAD_RTL)/
	sed -i -e '/response_error_q <= 1.b0;/d' $(BAD_RTL)/bwm_axi.sv
	if cmp -s rtl/bwm_axi.sv $(BAD_RTL)/bwm_axi.sv; then echo "checks: FAIL, the reset edit no longer applies"; exit 1; fi
	$(call expect_failure,four_state,s_axi_bresp_o unknown in,\
	    python3 checks/four_state.py --sources $(addprefix $(BAD_RTL)/,$(notdir $(RTL))) $(RTL_MODELS) \
	    --simulator "$(SIM_CHECK_RTL)" --work $(CHECK_DIR)/four_state_bad)

	$(call expect_failure,vt,SLVT share 30.0 %,python3 checks/vt_share.py tests/cases/checks/slvt_heavy.v)

# Shrink the core clock's root buffer in a copy of the final layout, on the same parasitics
	@test -f $(BUILD)/6_final.odb || { echo "checks: FAIL, no final layout $(BUILD)/6_final.odb"; exit 1; }
	mkdir -p $(CHECK_DIR)/clock_slew_bad_layout
	SLEW_DATABASE=$(BUILD)/6_final.odb SLEW_BAD_DATABASE=$(CHECK_DIR)/clock_slew_bad_layout/6_final.odb \
	    $(PNR) checks/clock_slew_bad.tcl > $(CHECK_DIR)/clock_slew_bad_layout/bad.log 2>&1
	$(call clock_slew_tables,$(CHECK_DIR)/clock_slew_bad_layout/6_final.odb,$(BUILD)/6_final.spef,$(CHECK_DIR)/clock_slew_bad,slow,func)
	$(call expect_failure,clock_slew,OVER,\
	    $(call CLOCK_SLEW_JUDGE,,,$(CHECK_DIR)/clock_slew_bad,slow,func))
