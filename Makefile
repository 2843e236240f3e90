# Loiblpass-BWM build

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

VARIANT ?= base
BUILD := build/bwm-$(VARIANT)
TOP := bwm
RTL := $(sort $(wildcard rtl/*.sv))
SDC_FUNC := constraints/bwm_func.sdc
SDC_SHIFT := constraints/bwm_shift.sdc
STAMP := python3 scripts/stamp.py

include tools/tools.mk
-include flow/flow.mk

.PHONY: synth eqcheck-synth FORCE
FORCE:

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(SDC_FUNC) $(SYNTH_INPUTS) --setting "$(SYNTH_SETTINGS)"

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(run_synthesis)

# Equivalence of the synthesized netlist with the RTL
eqcheck-synth: $(BUILD)/eqcheck_synth.pass

$(BUILD)/eqcheck_synth.stamp: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(RTL) $(BUILD)/synth.v $(EQCHECK_INPUTS) --setting "$(EQCHECK_SETTINGS)"

$(BUILD)/eqcheck_synth.pass: $(BUILD)/eqcheck_synth.stamp
	$(run_eqcheck_synth)
	grep Verdict $(EQCHECK_DIR)/eqcheck.out > $@
