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
comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk
include tools/eco.mk
-include flow/flow.mk
include checks/checks.mk
include checks/drc_standin.mk
include checks/base_layers.mk
include eco/eco.mk
-include fast/fast.mk
-include fast-narrow/fast-narrow.mk
-include spares/spares.mk
-include metal/metal.mk
-include lowpower/lowpower.mk
-include lowpower/bank_bench.mk
-include lowpower/power.mk
-include lowpower-base/lowpower-base.mk
-include eco/ready.mk
include scripts/reports.mk
-include handoff/views.mk
-include handoff/model_check.mk
-include handoff/abstract_check.mk

.PHONY: synth equivalence-synth FORCE
FORCE:

# Synthesis
synth: $(BUILD)/synth.v

$(BUILD)/synth.stamp: FORCE
	@$(STAMP) $@ $(RTL) $(SDC_FUNC) $(SYNTH_INPUTS) --setting "$(SYNTH_SETTINGS)"

$(BUILD)/synth.v: $(BUILD)/synth.stamp
	$(run_synthesis)

# Equivalence of the synthesized netlist with the RTL
equivalence-synth: $(BUILD)/equivalence_synth.pass

$(BUILD)/equivalence_synth.stamp: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(RTL) $(BUILD)/synth.v $(EQUIV_SYNTH_INPUTS) --setting "$(EQUIV_SETTINGS)"

$(BUILD)/equivalence_synth.pass: $(BUILD)/equivalence_synth.stamp
	$(run_equivalence_synth)

# Netlist of the placed layout
$(BUILD)/3_place.v: $(BUILD)/3_place.odb flow/write_netlist.tcl
	NETLIST_DATABASE=$(BUILD)/3_place.odb NETLIST_FILE=$@ $(PNR) flow/write_netlist.tcl > $(BUILD)/logs/3_place_netlist.log 2>&1

# Equivalence of the placed netlist with the RTL
.PHONY: equivalence-place place-check early-check ci
equivalence-place: $(BUILD)/equivalence_place.pass

$(BUILD)/equivalence_place.stamp: $(BUILD)/3_place.v FORCE
	@$(STAMP) $@ $(RTL) $(BUILD)/3_place.v $(EQUIV_PLACE_INPUTS) --setting "$(EQUIV_SETTINGS)"

$(BUILD)/equivalence_place.pass: $(BUILD)/equivalence_place.stamp
	$(run_equivalence_place)

# Unconstrained endpoints, unmatched constraints, illegal macros and loose supplies of the placed layout
place-check: $(BUILD)/3_place.odb
	$(PNR) flow/place_check.tcl 2>&1 | tee $(BUILD)/logs/place_check.log

# Constraints and taps of the placed layout, by the sign-off command
early-check: $(BUILD)/3_place.odb
	signoff run signoff/bwm.toml -D variant=$(VARIANT) --early $(BUILD)/3_place.def --out build/signoff/early-$(VARIANT)

# Continuous integration: the model's tests, the lock and design checks of releases 1.0 and 1.1, the lock,
# design and placement of the 2.0 speed grade and of the narrow speed grade, the 2.2 status register's bench and
# its bad input, the lock, design and placement of release 2.3 with its bank and record benches, the lock,
# design, netlist digest and placement of release 2.4, the bench, coverage and mutants of the repaired RTL of
# release 2.7 with the unrepaired bench's failure, the hand-off checks' shell generator and bad inputs on small
# inputs of their own, both 1.0 variants through placement with their checks, the pins of the two placed
# layouts side by side, and the own checks on the base's placed layout
.PHONY: ci-layout
ci:
	python3 -m pytest -q -p no:cacheprovider model/tests
	signoff run signoff/bwm.toml --only lock,design --out build/signoff/ci
	$(MAKE) eco-ci
	$(MAKE) fast-ci
	$(MAKE) fast-narrow-ci
	$(MAKE) metal-regs-bench metal-regs-bench-bad
	$(MAKE) lowpower-ci
	$(MAKE) lowpower-base-ci
	$(MAKE) ready-ci
	$(MAKE) handoff-check-ci
	$(MAKE) ci-layout VARIANT=base
	$(MAKE) ci-layout VARIANT=narrow
	$(MAKE) pin-compare-placed
	$(MAKE) own-checks CHECK_STAGE=3_place

ci-layout:
	$(MAKE) place
	$(MAKE) place-check
	$(MAKE) equivalence-place
	$(MAKE) early-check
	$(MAKE) floorplan-check

# Whole sign-off of release 2.7: every earlier layout rebuilt, the four delivered layouts repaired by the ECO,
# and each final DEF compared with the digest of its release, then the hand-off views of the repaired layouts.
# The four configurations are then signed off two at a time, each with its own checks, the sign-off command and
# two further DRC draws, beside the views' model and abstract checks in the first pair and their bad inputs in
# the second. The DRC stand-ins of each pair run in the background beside the next step. The sign-off runs
# apply the release bars; SIGNOFF_FLAGS=--record writes the figures instead. make signoff-earlier signs off the
# earlier releases in full, as their own make signoff did.
.PHONY: signoff signoff-earlier signoff-variant signoff-checks signoff-run release-layouts release-compare
.PHONY: $(addprefix signoff-release-,1.1-base 1.1-narrow 2.4 2.3)
SIGNOFF_JOBS ?= 7
SIGNOFF_FLAGS ?= --release
SIGNOFF_CONFIG ?= signoff/bwm.toml
SIGNOFF_VARIANT ?= $(VARIANT)
DRC_SEEDS := 2 3
DRC_JOBS ?= 3
SIGNOFF_PAIR := SIGNOFF_JOBS=5 DRC_JOBS=2
READY_STANDINS := base-ready fast-lowpower-ready narrow-ready fast-narrow-lowpower-ready
signoff: DRC_STANDIN_JOBS = 2
signoff:
	status=0; standins=""; \
	$(MAKE) -k release-layouts || status=1; \
	$(MAKE) -k lowpower-base-layout || status=1; \
	$(MAKE) -k ready-source ready-synth ready-layouts || status=1; \
	$(MAKE) release-compare || status=1; \
	$(MAKE) -k ready-views || status=1; \
	$(MAKE) -j 2 views || status=1; \
	$(MAKE) -k -j 3 --output-sync=target signoff-release-1.1-base signoff-release-2.4 handoff-check \
	    $(SIGNOFF_PAIR) || status=1; \
	$(drc_standin_background) base-ready; \
	$(drc_standin_background) fast-lowpower-ready; \
	$(MAKE) -k -j 3 --output-sync=target signoff-release-1.1-narrow signoff-release-2.3 handoff-check-bad \
	    $(SIGNOFF_PAIR) || status=1; \
	$(drc_standin_background) narrow-ready; \
	$(drc_standin_background) fast-narrow-lowpower-ready; \
	$(MAKE) drc-standin-bad VARIANT=fast-lowpower-ready DRC_STANDIN_JOBS=3 || status=1; \
	for pid in $$standins; do wait $$pid || status=1; done; \
	cat $(foreach variant,$(READY_STANDINS),build/signoff/drc-standin-$(variant).log); \
	exit $$status

# One delivered configuration signed off in full
signoff-release-1.1-base signoff-release-1.1-narrow: signoff-release-1.1-%:
	$(MAKE) -k ready-signoff-variant VARIANT=$*

signoff-release-2.4:
	$(MAKE) -k ready-signoff-2.4

signoff-release-2.3:
	$(MAKE) -k ready-signoff-2.3

# The final layouts of releases 1.0 (both outlines), 1.1 (both outlines), 2.0, 2.1 and 2.3, rebuilt from this
# tree. The 2.2 spare-cell layout and metal-only change, which no delivered layout starts from, are left out:
# their scripts stay in spares/ and metal/ and run at the 2.2 release commit.
release-layouts:
	status=0; \
	$(MAKE) -k final VARIANT=base || status=1; \
	$(MAKE) -k final VARIANT=narrow || status=1; \
	$(MAKE) -k eco-source eco-synth || status=1; \
	$(MAKE) -k eco-layout VARIANT=base || status=1; \
	$(MAKE) -k eco-layout VARIANT=narrow || status=1; \
	$(MAKE) -k fast-stage STAGE=final || status=1; \
	$(MAKE) -k fast-narrow-stage STAGE=final || status=1; \
	$(MAKE) -k lowpower-layout || status=1; \
	exit $$status

# Each rebuilt final DEF against the digest of its release's final DEF
RELEASE_DIGESTS := runs/release_layouts.sha256
release-compare:
	status=0; \
	while read -r digest path release; do \
	    case "$$digest" in '#'*|'') continue ;; esac; \
	    if [ ! -f "$$path" ]; then echo "release-compare: FAIL, $$path ($$release) is missing"; status=1; continue; fi; \
	    actual=$$(sha256sum < "$$path" | cut -c1-64); \
	    if [ "$$actual" = "$$digest" ]; then echo "release-compare: PASS, $$path is the layout of release $$release"; \
	    else echo "release-compare: FAIL, $$path differs from release $$release ($$actual)"; status=1; fi; \
	done < $(RELEASE_DIGESTS); \
	grep -c '^[0-9a-f]' $(RELEASE_DIGESTS) | grep -qx 12 || { echo "release-compare: FAIL, expected 12 digests"; status=1; }; \
	exit $$status

# Every earlier release signed off in full: its layouts to GDS and views, its own checks, the sign-off command,
# the DRC draws, the pin comparisons and the DRC stand-in, as release 2.1's make signoff ran them
signoff-earlier:
	status=0; standins=""; \
	$(MAKE) -k signoff-variant VARIANT=base || status=1; \
	$(drc_standin_background) base; \
	$(MAKE) -k signoff-variant VARIANT=narrow || status=1; \
	$(drc_standin_background) narrow; \
	$(MAKE) pin-compare || status=1; \
	$(MAKE) -k eco-signoff-variant VARIANT=base || status=1; \
	$(drc_standin_background) base-eco; \
	$(MAKE) -k eco-signoff-variant VARIANT=narrow || status=1; \
	$(drc_standin_background) narrow-eco; \
	$(MAKE) eco-pin-compare || status=1; \
	$(MAKE) -k fast-signoff || status=1; \
	$(drc_standin_background) fast; \
	$(MAKE) -k fast-narrow-signoff || status=1; \
	$(drc_standin_background) fast-narrow; \
	$(MAKE) drc-standin-bad VARIANT=fast-narrow || status=1; \
	$(MAKE) -k spares-signoff || status=1; \
	$(drc_standin_background) fast-narrow-spares; \
	$(MAKE) -k metal-signoff || status=1; \
	$(drc_standin_background) fast-narrow-metal; \
	$(MAKE) drc-standin-bad VARIANT=fast-narrow-metal || status=1; \
	$(MAKE) base-layers-bad || status=1; \
	$(MAKE) -k lowpower-signoff || status=1; \
	$(drc_standin_background) fast-narrow-lowpower; \
	$(MAKE) drc-standin-bad VARIANT=fast-narrow-lowpower || status=1; \
	$(MAKE) -k lowpower-base-signoff || status=1; \
	$(drc_standin_background) fast-lowpower; \
	$(MAKE) drc-standin-bad VARIANT=fast-lowpower || status=1; \
	for pid in $$standins; do wait $$pid || status=1; done; \
	cat $(foreach variant,$(DRC_STANDIN_VARIANTS),build/signoff/drc-standin-$(variant).log); \
	exit $$status

# Start the DRC stand-in of one final layout in the background, once its sign-off draws are done, so that it
# runs beside the next configuration's sign-off: $(drc_standin_background) VARIANT
DRC_STANDIN_VARIANTS := base narrow base-eco narrow-eco fast fast-narrow fast-narrow-spares fast-narrow-metal \
    fast-narrow-lowpower fast-lowpower
drc_standin_background = mkdir -p build/signoff; run_standin() { \
    { $(MAKE) drc-standin VARIANT=$$1 DRC_STANDIN_JOBS=$(DRC_STANDIN_JOBS) > build/signoff/drc-standin-$$1.log 2>&1; } & \
    standins="$$standins $$!"; }; run_standin

# The DRC stand-in on every final layout that make signoff builds, one after another
.PHONY: drc-standin-all
drc-standin-all:
	status=0; \
	for variant in $(DRC_STANDIN_VARIANTS); do \
	    $(MAKE) drc-standin VARIANT=$$variant || status=1; \
	done; \
	exit $$status

signoff-variant:
	$(MAKE) gds handoff
	status=0; \
	$(MAKE) -k own-checks check-clock-slew floorplan-check CHECK_STAGE=6_final || status=1; \
	$(MAKE) -k -j 3 signoff-checks || status=1; \
	$(MAKE) signoff-excerpts || status=1; \
	exit $$status

signoff-run:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/bwm-$(VARIANT) \
	    | tee build/signoff/bwm-$(VARIANT).log

# The sign-off run beside the DRC check on other windows of the die, one run for each seed; then the windows
# that each drew
signoff-checks: signoff-run $(foreach seed,$(DRC_SEEDS),drc-draw-$(seed))
	$(PYTHON_EXE) scripts/drc_windows.py --gds $(BUILD)/final.gds --draw main=build/signoff/bwm-$(VARIANT) \
	    $(foreach seed,$(DRC_SEEDS),--draw seed$(seed)=build/signoff/bwm-$(VARIANT)-drc-seed$(seed)) \
	    | tee build/signoff/drc-draws-$(VARIANT).txt

# Worst tap input and over-limit output paths of the sign-off layout, then the excerpts for reviewers. The
# sign-off database is written by another version of the database library than the router's, so the open
# timer reads it.
.PHONY: signoff-excerpts
SIGNOFF_COMMIT ?= $(shell git rev-parse --short HEAD 2>/dev/null)
signoff-excerpts:
	PORT_RUN=build/signoff/bwm-$(VARIANT) PORT_REPORT=build/signoff/port-paths-$(VARIANT).rpt \
	    openroad -exit -no_init -no_splash scripts/port_paths.tcl 2>&1 | tee build/signoff/port-paths-$(VARIANT).log
	python3 scripts/signoff_excerpts.py --run build/signoff/bwm-$(VARIANT) --log build/signoff/bwm-$(VARIANT).log \
	    --commit $(SIGNOFF_COMMIT) --port-paths build/signoff/port-paths-$(VARIANT).rpt

drc-draw-%:
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -D variant=$(SIGNOFF_VARIANT) -j $(DRC_JOBS) --only drc --seed $* \
	    --out build/signoff/bwm-$(VARIANT)-drc-seed$* | tee build/signoff/bwm-$(VARIANT)-drc-seed$*.log
