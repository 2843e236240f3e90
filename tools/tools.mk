# Tool commands

# Versions, which every stamp takes in
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null | head -1)
PNR_VERSION := $(shell laypnr -version 2>/dev/null | head -1)
SIM_VERSION := $(shell poppy --version 2>/dev/null | head -1)

# Router and simulator, for the layout and test stages
PNR_THREADS ?= 8
PNR = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS)
SIM = poppy sim
SIM_VERILATE = poppy verilate

# Simulator command lines of the project's own checks, which fill in {files} and {top}
SIM_CHECK_RTL = $(SIM) -f {files} --top {top} --seed 1
SIM_CHECK_GATES = $(SIM) -nospecify -f {files} --top {top} --seed 1

# Slow corner Liberty: LVT first, since the first file sets the units, then SLVT, then the macros
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_SS := $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LIBERTY_SS += $(foreach vt,LVT SLVT,$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib.gz)))
LIBERTY_SS += $(LIB_DIR)/fakeregfile_64x64.lib $(LIB_DIR)/fakeram_256x64.lib

# Synthesis
SYNTH_THREADS := 8
SYNTH_SLVT_LIMIT := 25
SYNTH_LEAK_PRICE := 0.04
SYNTH_EFFORT := high
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_SETTINGS = $(SYNTH_VERSION) top=$(TOP) threads=$(SYNTH_THREADS) slvt=$(SYNTH_SLVT_LIMIT) leak=$(SYNTH_LEAK_PRICE) effort=$(SYNTH_EFFORT) $(LIBERTY_SS)
SYNTH_INPUTS = $(SYNTH_SCRIPT) tools/tools.mk

define run_synthesis
rm -rf $(BUILD)/synth_stages
mkdir -p $(BUILD)/logs $(BUILD)/reports
SYNTH_TOP=$(TOP) \
SYNTH_SOURCES="$(RTL)" \
SYNTH_LIBERTY="$(LIBERTY_SS)" \
SYNTH_SDC=$(SDC_FUNC) \
SYNTH_NETLIST=$(BUILD)/synth.v \
SYNTH_REPORTS=$(BUILD)/reports \
SYNTH_STAGES=$(BUILD)/synth_stages \
SYNTH_THREADS=$(SYNTH_THREADS) \
SYNTH_SLVT_LIMIT=$(SYNTH_SLVT_LIMIT) \
SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
SYNTH_EFFORT=$(SYNTH_EFFORT) \
gatesyn $(SYNTH_SCRIPT) 2>&1 | tee $(BUILD)/logs/synth.log
endef

# Equivalence of the synthesized netlist. The checker refuses links and inputs in its own folder, so it runs in the real
# path of the build folder, with copies of its inputs one folder below.
EQCHECK_DIR = $(BUILD)/eqcheck_synth
EQCHECK_JOB := tools/eqcheck_synth.job
EQCHECK_SETTINGS = $(EQCHECK_VERSION) $(SYNTH_VERSION) top=$(TOP) threads=$(SYNTH_THREADS) $(LIBERTY_SS)
EQCHECK_INPUTS = $(EQCHECK_JOB) tools/tools.mk
comma := ,
empty :=
space := $(empty) $(empty)
LIBERTY_LIST = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(LIBERTY_SS))))]

define run_eqcheck_synth
rm -rf $(EQCHECK_DIR)
mkdir -p $(EQCHECK_DIR)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_SS)) --threads $(SYNTH_THREADS) \
    --findings $(EQCHECK_DIR)/in/findings.txt -o $(EQCHECK_DIR)/in/ref.v $(RTL)
cp $(BUILD)/synth.v $(EQCHECK_DIR)/in/synth.v
cp -r $(BUILD)/synth_stages $(EQCHECK_DIR)/in/stages
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(LIBERTY_LIST)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" $(EQCHECK_JOB) > $(EQCHECK_DIR)/job.yaml
cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
endef

# Equivalence of the placed netlist, whose scan outputs the RTL drives low: both sides leave them out
EQCHECK_PLACE_DIR = $(BUILD)/eqcheck_place
EQCHECK_PLACE_JOB := tools/eqcheck_place.job
EQCHECK_PLACE_INPUTS = $(EQCHECK_PLACE_JOB) tools/tools.mk scripts/drop_ports.py
LIBERTY_PLACED := $(LIBERTY_SS) $(LIB_DIR)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
LIBERTY_PLACED_LIST = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(strip $(LIBERTY_PLACED))))]

define run_eqcheck_place
rm -rf $(EQCHECK_PLACE_DIR)
mkdir -p $(EQCHECK_PLACE_DIR)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_PLACED)) --threads $(SYNTH_THREADS) --remove-port scan_out_o \
    --findings $(EQCHECK_PLACE_DIR)/in/findings.txt -o $(EQCHECK_PLACE_DIR)/in/ref.v $(RTL)
python3 scripts/drop_ports.py $(BUILD)/3_place.v $(EQCHECK_PLACE_DIR)/in/place.v --port scan_out_o
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(LIBERTY_PLACED_LIST)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" $(EQCHECK_PLACE_JOB) > $(EQCHECK_PLACE_DIR)/job.yaml
cd $$(realpath $(EQCHECK_PLACE_DIR)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
endef

# Names that the build uses for the equivalence steps; the verdict line is kept as the pass file
EQUIV_SYNTH_INPUTS = $(EQCHECK_INPUTS)
EQUIV_PLACE_INPUTS = $(EQCHECK_PLACE_INPUTS)
EQUIV_SETTINGS = $(EQCHECK_SETTINGS)

define run_equivalence_synth
$(run_eqcheck_synth)
grep Verdict $(EQCHECK_DIR)/eqcheck.out > $@
endef

define run_equivalence_place
$(run_eqcheck_place)
grep Verdict $(EQCHECK_PLACE_DIR)/eqcheck.out > $@
endef
