# Abstract against layout

ABSTRACT_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ABSTRACT_CLOCKS := clk_core_i clk_axi_i clk_sys_i
ABSTRACT_COVERED_LAYERS := M1 M2 M3 M4 M5 M6 M7
ABSTRACT_STRAP_LAYERS := M8 M9
ABSTRACT_SCRIPTS := handoff/abstract_check.py handoff/abstract_read.tcl handoff/abstract_check.mk
ABSTRACT_SETTINGS = $(PNR_VERSION) clocks=$(ABSTRACT_CLOCKS) covered=$(ABSTRACT_COVERED_LAYERS) straps=$(ABSTRACT_STRAP_LAYERS)

# Views of one layout; the older views in build/D/handoff can be checked by setting these on the command line
ABSTRACT_VIEWS ?= build/views/$(D)
ABSTRACT_LEF ?= $(ABSTRACT_VIEWS)/bwm.lef
ABSTRACT_NETLIST ?= $(ABSTRACT_VIEWS)/bwm.v
ABSTRACT_LIBERTY ?= $(foreach mode,func shift,$(foreach corner,slow typical fast,$(ABSTRACT_VIEWS)/bwm_$(mode)_$(corner).lib))
ABSTRACT_DEF ?= build/$(D)/final.def
ABSTRACT_OUT ?= build/abstract_check/$(D)
ABSTRACT_INPUTS = $(ABSTRACT_LEF) $(ABSTRACT_DEF) $(ABSTRACT_NETLIST) $(ABSTRACT_LIBERTY) $(ABSTRACT_TECH_LEF) $(ABSTRACT_SCRIPTS)

# Read one LEF back in the router and compare it with the layout: $(1) name, $(2) output folder, $(3) LEF,
# $(4) DEF, $(5) netlist, $(6) Liberty models, $(7) macro, $(8) clock ports. The session's status goes to the
# check, which fails on it, so that a failed read still leaves a summary.
define abstract_check
mkdir -p $(2); read_status=0; ABSTRACT_TECH_LEF=$(ABSTRACT_TECH_LEF) ABSTRACT_LEF=$(3) ABSTRACT_MACRO=$(7) \
    ABSTRACT_READ_REPORT=$(2)/read.txt $(PNR) handoff/abstract_read.tcl > $(2)/read.log 2>&1 || read_status=$$?; \
    python3 handoff/abstract_check.py --name $(1) --lef $(3) --def $(4) --netlist $(5) --liberty $(6) \
    --macro $(7) $(addprefix --clock ,$(8)) --covered-layer $(ABSTRACT_COVERED_LAYERS) \
    --strap-layer $(ABSTRACT_STRAP_LAYERS) --read-log $(2)/read.log --read-status $$read_status \
    --read-report $(2)/read.txt --summary $(2)/summary.txt
endef

# Require the check to fail on a bad input with the given finding: $(1) as for abstract_check, $(9) the rule
# that must fail, $(10) a text that one of its findings must hold
define abstract_check_bad
status=0; { $(call abstract_check,$(1),$(2),$(3),$(4),$(5),$(6),$(7),$(8)); } || status=$$?; \
    if [ $$status -ne 1 ]; then echo "abstract-bad: $(1) ended with status $$status, not a failed check"; exit 1; fi
grep -q "^handoff-check: abstract $(1) $(9) FAIL" $(2)/summary.txt \
    || { echo "abstract-bad: $(1) did not fail the $(9) rule"; exit 1; }
grep -F -- "abstract: $(9): " $(2)/summary.txt | grep -cF -- "$(10)" > /dev/null \
    || { echo "abstract-bad: $(1) failed, but not on '$(10)'"; exit 1; }
@echo "abstract-bad: $(1) failed the $(9) rule as it should"
endef

.PHONY: handoff-abstract-check handoff-abstract-check-bad handoff-abstract-check-ci
handoff-abstract-check handoff-abstract-check-bad: PNR_THREADS = 1
handoff-abstract-check-ci: PNR_THREADS = 1

# Check one layout's abstract
handoff-abstract-check: $(ABSTRACT_OUT)/abstract.pass

$(ABSTRACT_OUT)/abstract.stamp: FORCE
	$(if $(D),,$(error handoff-abstract-check: name the layout with D=))
	@$(STAMP) $@ $(ABSTRACT_INPUTS) --setting "$(ABSTRACT_SETTINGS)"

$(ABSTRACT_OUT)/abstract.pass: $(ABSTRACT_OUT)/abstract.stamp
	rm -f $@
	$(call abstract_check,$(D),$(ABSTRACT_OUT),$(ABSTRACT_LEF),$(ABSTRACT_DEF),$(ABSTRACT_NETLIST),$(ABSTRACT_LIBERTY),bwm,$(ABSTRACT_CLOCKS))
	tail -1 $(ABSTRACT_OUT)/summary.txt > $@

# Require two bad copies of the layout's abstract to fail: irq_o one M5 track east, and a gap in the M5
# obstructions at the centre of the block
ABSTRACT_BAD := $(ABSTRACT_OUT)/bad
ABSTRACT_MOVED_PIN := irq_o
ABSTRACT_TRACK := 0.048

handoff-abstract-check-bad: $(ABSTRACT_BAD)/bad.pass

$(ABSTRACT_BAD)/bad.stamp: FORCE
	$(if $(D),,$(error handoff-abstract-check-bad: name the layout with D=))
	@$(STAMP) $@ $(ABSTRACT_INPUTS) handoff/abstract_bad.py --setting "$(ABSTRACT_SETTINGS) $(ABSTRACT_MOVED_PIN) $(ABSTRACT_TRACK)"

$(ABSTRACT_BAD)/bad.pass: $(ABSTRACT_BAD)/bad.stamp
	rm -f $@
	python3 handoff/abstract_bad.py $(ABSTRACT_LEF) $(ABSTRACT_BAD)/moved_pin/bwm.lef move-pin \
	    --pin $(ABSTRACT_MOVED_PIN) --dx $(ABSTRACT_TRACK) | tee $(ABSTRACT_BAD)/moved_pin.txt
	$(call abstract_check_bad,$(D)-moved-pin,$(ABSTRACT_BAD)/moved_pin,$(ABSTRACT_BAD)/moved_pin/bwm.lef,$(ABSTRACT_DEF),$(ABSTRACT_NETLIST),$(ABSTRACT_LIBERTY),bwm,$(ABSTRACT_CLOCKS),pins,$(ABSTRACT_MOVED_PIN): LEF M5 $$(sed -n 's/.*to //p' $(ABSTRACT_BAD)/moved_pin.txt) is not in the DEF)
	python3 handoff/abstract_bad.py $(ABSTRACT_LEF) $(ABSTRACT_BAD)/obs_gap/bwm.lef obs-gap --layer M5 \
	    | tee $(ABSTRACT_BAD)/obs_gap.txt
	$(call abstract_check_bad,$(D)-obs-gap,$(ABSTRACT_BAD)/obs_gap,$(ABSTRACT_BAD)/obs_gap/bwm.lef,$(ABSTRACT_DEF),$(ABSTRACT_NETLIST),$(ABSTRACT_LIBERTY),bwm,$(ABSTRACT_CLOCKS),obstructions,M5: 1 uncovered rectangle$(comma))
	grep -qF "$$(sed -n 's/.*cut \((.*)\) out.*/\1/p' $(ABSTRACT_BAD)/obs_gap.txt)" $(ABSTRACT_BAD)/obs_gap/summary.txt \
	    || { echo "abstract-bad: the M5 gap is not where it was cut"; exit 1; }
	echo "handoff-abstract-check-bad: both bad abstracts of $(D) failed for their reason" | tee $@

# Check the small block in tests/abstract, whose abstract must pass and whose six bad inputs must fail
ABSTRACT_CI := build/abstract_check_ci
TINY := tests/abstract/tiny

handoff-abstract-check-ci:
	rm -rf $(ABSTRACT_CI)
	$(call abstract_check,tiny,$(ABSTRACT_CI)/good,$(TINY).lef,$(TINY).def,$(TINY).v,$(TINY).lib,tiny,clk_i)

	python3 handoff/abstract_bad.py $(TINY).lef $(ABSTRACT_CI)/moved_pin/tiny.lef move-pin --pin result_o --dx $(ABSTRACT_TRACK)
	$(call abstract_check_bad,tiny-moved-pin,$(ABSTRACT_CI)/moved_pin,$(ABSTRACT_CI)/moved_pin/tiny.lef,$(TINY).def,$(TINY).v,$(TINY).lib,tiny,clk_i,pins,result_o: LEF M5 (5.076 4.956 5.1 5.04) is not in the DEF)

	python3 handoff/abstract_bad.py $(TINY).lef $(ABSTRACT_CI)/obs_gap/tiny.lef obs-gap --layer M5
	$(call abstract_check_bad,tiny-obs-gap,$(ABSTRACT_CI)/obs_gap,$(ABSTRACT_CI)/obs_gap/tiny.lef,$(TINY).def,$(TINY).v,$(TINY).lib,tiny,clk_i,obstructions,M5: 1 uncovered rectangle$(comma) 0.2500 um2$(comma) largest at (4.79 2.27 5.29 2.77))

	python3 handoff/abstract_bad.py $(TINY).lef $(ABSTRACT_CI)/pin_statement/tiny.lef insert --pin clk_i \
	    --statement "ANTENNAGATEAREA 0.1 ;"
	$(call abstract_check_bad,tiny-pin-statement,$(ABSTRACT_CI)/pin_statement,$(ABSTRACT_CI)/pin_statement/tiny.lef,$(TINY).def,$(TINY).v,$(TINY).lib,tiny,clk_i,inputs,unknown statement ANTENNAGATEAREA in PIN clk_i)

	python3 handoff/abstract_bad.py $(TINY).lef $(ABSTRACT_CI)/obs_statement/tiny.lef insert --statement "POLYGON 0 0 1 0 1 1 ;"
	$(call abstract_check_bad,tiny-obs-statement,$(ABSTRACT_CI)/obs_statement,$(ABSTRACT_CI)/obs_statement/tiny.lef,$(TINY).def,$(TINY).v,$(TINY).lib,tiny,clk_i,inputs,unknown statement POLYGON in OBS)

	$(call abstract_check_bad,tiny-no-netlist,$(ABSTRACT_CI)/no_netlist,$(TINY).lef,$(TINY).def,$(ABSTRACT_CI)/no_netlist/tiny.v,$(TINY).lib,tiny,clk_i,inputs,No such file or directory)

	python3 handoff/abstract_bad.py $(TINY).def $(ABSTRACT_CI)/no_straps/tiny.def drop-section --section SPECIALNETS
	$(call abstract_check_bad,tiny-no-straps,$(ABSTRACT_CI)/no_straps,$(TINY).lef,$(ABSTRACT_CI)/no_straps/tiny.def,$(TINY).v,$(TINY).lib,tiny,clk_i,inputs,no SPECIALNETS section)
	@echo "handoff-abstract-check-ci: the small block passed and its six bad inputs failed for their reason"
