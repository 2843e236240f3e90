# Model against flat timing of the hand-off views

MODEL_CHECK_MODES := func shift
MODEL_CHECK_CORNERS := slow typical fast
MODEL_CHECK_HEAVY_LOAD := 46.0
MODEL_CHECK_DERATE := 0.95 1.05
MODEL_CHECK_THREADS ?= 2
MODEL_CHECK_TIMEOUT := 900
MODEL_CHECK_SCRIPTS := handoff/shell.py handoff/shell_spef.py handoff/port_constraints.py handoff/model_check.tcl \
    handoff/model_compare.py handoff/model_notes.csv handoff/model_check.mk
MODEL_CHECK_SETTINGS = $(PNR_VERSION) derate=$(MODEL_CHECK_DERATE) load=$(MODEL_CHECK_HEAVY_LOAD) \
    modes=$(MODEL_CHECK_MODES) corners=$(MODEL_CHECK_CORNERS)
MODEL_CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) FLOW_MACROS="$(FLOW_MACROS)" FLOW_VT="$(FLOW_VT)" \
    CHECK_MODEL_DERATE="$(MODEL_CHECK_DERATE)"

MODEL_CHECK_OUT = build/handoff_check/$(D)
MODEL_CHECK_VIEWS = build/views/$(D)
MODEL_CHECK_SIGNOFF = $(VIEWS_SDC_$(D))
MODEL_CHECK_INPUTS = $(MODEL_CHECK_VIEWS)/bwm.v $(MODEL_CHECK_VIEWS)/bwm.spef $(MODEL_CHECK_VIEWS)/reference_arrivals.csv \
    $(foreach mode,$(MODEL_CHECK_MODES),$(MODEL_CHECK_SIGNOFF)/bwm_$(mode).sdc $(foreach corner,$(MODEL_CHECK_CORNERS),\
    $(MODEL_CHECK_VIEWS)/bwm_$(mode)_$(corner).lib $(MODEL_CHECK_VIEWS)/bwm_$(mode)_$(corner).sdc))

.PHONY: handoff-model-check handoff-model-check-bad handoff-model-check-ci

# One router session: run, corner, values file, then the variables that the run reads
define model_check_session
{ echo "model-check: $(1) run into $(3)"; \
$(MODEL_CHECK_ENV) CHECK_RUN=$(1) CHECK_CORNER=$(2) CHECK_OUT=$(3) $(4) CHECK_PORTS=$(MODEL_CHECK_OUT)/ports.csv \
    timeout $(MODEL_CHECK_TIMEOUT) /usr/bin/time -f "model-check: %e s, %M kB" \
    $(PNR) handoff/model_check.tcl > $(MODEL_CHECK_OUT)/logs/$(notdir $(basename $(3))).log 2>&1 || \
    { tail -20 $(MODEL_CHECK_OUT)/logs/$(notdir $(basename $(3))).log; echo "handoff-check: $(D): $(1) run failed: 0 checked, 0 passed, 1 failed, 0 not checked FAIL"; exit 1; }; }
endef

# Numeric constraints of one mode and context from the stand-alone SDC of its corner
define model_check_constraints
python3 handoff/port_constraints.py --sdc $(MODEL_CHECK_VIEWS)/bwm_$(1)_$(3).sdc --arrivals $(MODEL_CHECK_VIEWS)/reference_arrivals.csv \
    --mode $(1) --corner $(3) --output $(MODEL_CHECK_OUT)/constraints/$(1)_$(2).sdc \
    --derates $(MODEL_CHECK_OUT)/constraints/$(1)_$(2)_derates.sdc $(4)
endef

# The flat shell and the model in one mode and context
define model_check_flat
$(call model_check_session,flat,$(3),$(MODEL_CHECK_OUT)/$(1)_$(2)_flat.csv,CHECK_SDC=$(MODEL_CHECK_OUT)/constraints/$(1)_$(2).sdc \
    CHECK_DERATES=$(MODEL_CHECK_OUT)/constraints/$(1)_$(2)_derates.sdc CHECK_SHELL=$(MODEL_CHECK_OUT)/shell.v \
    CHECK_NETLIST=$(MODEL_CHECK_VIEWS)/bwm.v CHECK_SHELL_SPEF=$(if $(MODEL_CHECK_SPEF),$(MODEL_CHECK_OUT)/shell.spef))
endef

define model_check_model
$(call model_check_session,model,$(3),$(MODEL_CHECK_OUT)/$(1)_$(2)_model.csv,CHECK_SDC=$(MODEL_CHECK_OUT)/constraints/$(1)_$(2).sdc \
    CHECK_DERATES= CHECK_SHELL=$(MODEL_CHECK_OUT)/shell.v CHECK_MODEL=$(4))
endef

# The block alone, with its constraints read as sign-off reads them and with the stand-alone SDC
define model_check_signoff
$(call model_check_session,signoff,$(2),$(MODEL_CHECK_OUT)/$(1)_$(2)_signoff.csv,CHECK_SDC=$(MODEL_CHECK_SIGNOFF)/bwm_$(1).sdc \
    CHECK_DERATES= CHECK_NETLIST=$(MODEL_CHECK_VIEWS)/bwm.v CHECK_SPEF=$(MODEL_CHECK_SPEF))
endef

define model_check_standalone
$(call model_check_session,standalone,$(2),$(MODEL_CHECK_OUT)/$(1)_$(2)_standalone.csv,CHECK_SDC=$(3) \
    CHECK_DERATES= CHECK_NETLIST=$(MODEL_CHECK_VIEWS)/bwm.v CHECK_SPEF=$(MODEL_CHECK_SPEF))
endef

# Every run of one mode and corner
define model_check_corner
$(call model_check_constraints,$(1),$(2),$(2)) && $(call model_check_signoff,$(1),$(2)) && \
$(call model_check_standalone,$(1),$(2),$(MODEL_CHECK_VIEWS)/bwm_$(1)_$(2).sdc) && $(call model_check_flat,$(1),$(2),$(2)) && \
$(call model_check_model,$(1),$(2),$(2),$(MODEL_CHECK_VIEWS)/bwm_$(1)_$(2).lib)
endef

# Shell, its parasitics and its port list
define model_check_shell
rm -rf $(MODEL_CHECK_OUT) && mkdir -p $(MODEL_CHECK_OUT)/logs $(MODEL_CHECK_OUT)/constraints && \
python3 handoff/shell.py --netlist $(MODEL_CHECK_VIEWS)/bwm.v --output $(MODEL_CHECK_OUT)/shell.v --ports $(MODEL_CHECK_OUT)/ports.csv && \
$(if $(MODEL_CHECK_SPEF),python3 handoff/shell_spef.py --spef $(MODEL_CHECK_SPEF) --output $(MODEL_CHECK_OUT)/shell.spef,true)
endef

MODEL_COMPARE = python3 handoff/model_compare.py --design $(D) --notes handoff/model_notes.csv

# Bad inputs at the slow corner in the functional mode: the clock-to-output arc of one output 20 ps later and 20 ps
# earlier, and the stand-alone SDC without its driving cells. Each must fail anew, beyond what the unchanged inputs
# fail, and for the right reason: the output alone, on the optimistic side, or the stand-alone SDC at its inputs.
define model_check_bad
$(call model_check_shell) && $(call model_check_corner,func,slow) && \
{ $(MODEL_COMPARE) --dir $(MODEL_CHECK_OUT) --modes func --corners slow --models '$(MODEL_CHECK_VIEWS)/bwm_{mode}_{corner}.lib' \
    --summary $(MODEL_CHECK_OUT)/good.txt || true; } && \
python3 handoff/bad_inputs.py arc --lib $(MODEL_CHECK_VIEWS)/bwm_func_slow.lib --pin '$(MODEL_CHECK_BAD_PIN)' --shift 20 \
    --output $(MODEL_CHECK_OUT)/later/bwm_func_slow.lib && \
python3 handoff/bad_inputs.py arc --lib $(MODEL_CHECK_VIEWS)/bwm_func_slow.lib --pin '$(MODEL_CHECK_BAD_PIN)' --shift -20 \
    --output $(MODEL_CHECK_OUT)/earlier/bwm_func_slow.lib && \
python3 handoff/bad_inputs.py no-drivers --sdc $(MODEL_CHECK_VIEWS)/bwm_func_slow.sdc --output $(MODEL_CHECK_OUT)/drivers/bwm_func_slow.sdc && \
for case in later earlier drivers; do cp $(MODEL_CHECK_OUT)/ports.csv $(MODEL_CHECK_OUT)/*_slow_*.csv $(MODEL_CHECK_OUT)/$$case/ || exit 1; done && \
$(call model_check_model,func,slow,slow,$(MODEL_CHECK_OUT)/later/bwm_func_slow.lib) && mv $(MODEL_CHECK_OUT)/func_slow_model.csv $(MODEL_CHECK_OUT)/later/ && \
$(call model_check_model,func,slow,slow,$(MODEL_CHECK_OUT)/earlier/bwm_func_slow.lib) && mv $(MODEL_CHECK_OUT)/func_slow_model.csv $(MODEL_CHECK_OUT)/earlier/ && \
$(call model_check_standalone,func,slow,$(MODEL_CHECK_OUT)/drivers/bwm_func_slow.sdc) && mv $(MODEL_CHECK_OUT)/func_slow_standalone.csv $(MODEL_CHECK_OUT)/drivers/ && \
for case in later earlier drivers; do \
    lib=$(MODEL_CHECK_OUT)/$$case/bwm_{mode}_{corner}.lib; test $$case = drivers && lib='$(MODEL_CHECK_VIEWS)/bwm_{mode}_{corner}.lib'; \
    $(MODEL_COMPARE) --dir $(MODEL_CHECK_OUT)/$$case --modes func --corners slow --models "$$lib" \
        --summary $(MODEL_CHECK_OUT)/$$case.txt > /dev/null || true; \
done && \
failed=0; \
python3 handoff/bad_inputs.py judge --name "arc 20 ps later" --good $(MODEL_CHECK_OUT)/good.txt --bad $(MODEL_CHECK_OUT)/later.txt \
    --kind model --port '$(MODEL_CHECK_BAD_PIN)' --word "hold optimistic" || failed=$$((failed + 1)); \
python3 handoff/bad_inputs.py judge --name "arc 20 ps earlier" --good $(MODEL_CHECK_OUT)/good.txt --bad $(MODEL_CHECK_OUT)/earlier.txt \
    --kind model --port '$(MODEL_CHECK_BAD_PIN)' --word "setup optimistic" || failed=$$((failed + 1)); \
python3 handoff/bad_inputs.py judge --name "stand-alone SDC without driving cells" --good $(MODEL_CHECK_OUT)/good.txt \
    --bad $(MODEL_CHECK_OUT)/drivers.txt --kind stand-alone --ports $(MODEL_CHECK_OUT)/ports.csv || failed=$$((failed + 1)); \
rm -f $(MODEL_CHECK_OUT)/shell.spef; verdict=PASS; test $$failed = 0 || verdict=FAIL; \
echo "handoff-check: $(D) bad inputs: 3 checked, $$((3 - failed)) passed, $$failed failed, 0 not checked $$verdict"; \
test $$failed = 0
endef

MODEL_CHECK_SPEF = $(MODEL_CHECK_VIEWS)/bwm.spef
MODEL_CHECK_BAD_PIN = over_limit_o[3]

# Every mode and corner of one layout, and the heavier load at the slow corner in the functional mode
handoff-model-check: $(MODEL_CHECK_OUT)/model_check.pass

$(MODEL_CHECK_OUT).stamp: FORCE
	$(if $(D),,$(error handoff-model-check: name the layout with D=))
	@test -n "$(MODEL_CHECK_SIGNOFF)" || { echo "handoff-check: $(D): no constraints folder for this layout: 0 checked, 0 passed, 1 failed, 0 not checked FAIL"; exit 1; }
	@for file in $(MODEL_CHECK_INPUTS); do test -f $$file || { echo "handoff-check: $(D): $$file is missing: 0 checked, 0 passed, 1 failed, 0 not checked FAIL"; exit 1; }; done
	@$(STAMP) $@ $(MODEL_CHECK_INPUTS) $(MODEL_CHECK_SCRIPTS) --setting "$(MODEL_CHECK_SETTINGS)"

$(MODEL_CHECK_OUT)/model_check.pass: PNR_THREADS = $(MODEL_CHECK_THREADS)
$(MODEL_CHECK_OUT)/model_check.pass: $(MODEL_CHECK_OUT).stamp
	@$(model_check_shell)
	@$(foreach mode,$(MODEL_CHECK_MODES),$(foreach corner,$(MODEL_CHECK_CORNERS),\
	    $(call model_check_corner,$(mode),$(corner)) &&)) true
	$(call model_check_constraints,func,slow_heavy,slow,--output-load $(MODEL_CHECK_HEAVY_LOAD))
	@$(call model_check_flat,func,slow_heavy,slow) && $(call model_check_model,func,slow_heavy,slow,$(MODEL_CHECK_VIEWS)/bwm_func_slow.lib)
	$(MODEL_COMPARE) --dir $(MODEL_CHECK_OUT) --modes $(MODEL_CHECK_MODES) --corners $(MODEL_CHECK_CORNERS) \
	    --extra func:slow_heavy:slow --models '$(MODEL_CHECK_VIEWS)/bwm_{mode}_{corner}.lib' --summary $(MODEL_CHECK_OUT)/summary.txt
	rm -f $(MODEL_CHECK_OUT)/shell.spef
	grep '^handoff-check:' $(MODEL_CHECK_OUT)/summary.txt > $@

# The bad inputs on one layout
handoff-model-check-bad: PNR_THREADS = $(MODEL_CHECK_THREADS)
handoff-model-check-bad: MODEL_CHECK_OUT = build/handoff_check/$(D)/bad
handoff-model-check-bad:
	$(if $(D),,$(error handoff-model-check-bad: name the layout with D=))
	@for file in $(MODEL_CHECK_INPUTS); do test -f $$file || { echo "handoff-check: $(D): $$file is missing: 0 checked, 0 passed, 1 failed, 0 not checked FAIL"; exit 1; }; done
	@$(model_check_bad)

# The generators and the bad inputs on a tiny block of its own, with its views written here, for continuous
# integration
MODEL_CHECK_CI := build/handoff_check_ci
handoff-model-check-ci: PNR_THREADS = 1
handoff-model-check-ci: D = tiny
handoff-model-check-ci: MODEL_CHECK_VIEWS = $(MODEL_CHECK_CI)/views
handoff-model-check-ci: MODEL_CHECK_OUT = $(MODEL_CHECK_CI)/check
handoff-model-check-ci: MODEL_CHECK_SIGNOFF = $(MODEL_CHECK_CI)/views
handoff-model-check-ci: MODEL_CHECK_SPEF =
handoff-model-check-ci: MODEL_CHECK_BAD_PIN = over_limit_o[0]
handoff-model-check-ci:
	rm -rf $(MODEL_CHECK_CI)
	mkdir -p $(MODEL_CHECK_CI)/views
	cp handoff/ci/tiny.v $(MODEL_CHECK_CI)/views/bwm.v
	cp handoff/ci/tiny.sdc $(MODEL_CHECK_CI)/views/bwm_func.sdc
	for step in constraints model; do \
	    CHECK_STEP=$$step CHECK_OUT=$(MODEL_CHECK_CI)/views PLATFORM_DIR=$(PLATFORM_DIR) $(PNR) handoff/ci/tiny_views.tcl \
	        > $(MODEL_CHECK_CI)/views_$$step.log 2>&1 || { tail -20 $(MODEL_CHECK_CI)/views_$$step.log; exit 1; }; \
	done
	@$(model_check_shell) && $(call model_check_corner,func,slow)
	$(MODEL_COMPARE) --dir $(MODEL_CHECK_OUT) --modes func --corners slow --models '$(MODEL_CHECK_VIEWS)/bwm_{mode}_{corner}.lib' \
	    --summary $(MODEL_CHECK_OUT)/summary.txt
	@$(model_check_bad)
