# Tool commands of the release 1.1 ECO

# Equivalence of a final netlist with the RTL, for the ECO revisions. It runs as for the placed netlist, with the
# scan outputs left out on both sides.
EQCHECK_FINAL_DIR = $(BUILD)/eqcheck_final
EQUIV_FINAL_INPUTS = $(EQCHECK_PLACE_INPUTS) tools/eco.mk

define run_equivalence_final
rm -rf $(EQCHECK_FINAL_DIR)
mkdir -p $(EQCHECK_FINAL_DIR)/in
gatesyn ref --top $(TOP) $(addprefix --lib ,$(LIBERTY_PLACED)) --threads $(SYNTH_THREADS) --remove-port scan_out_o \
    --findings $(EQCHECK_FINAL_DIR)/in/findings.txt -o $(EQCHECK_FINAL_DIR)/in/ref.v $(RTL)
python3 scripts/drop_ports.py $(BUILD)/6_final.v $(EQCHECK_FINAL_DIR)/in/place.v --port scan_out_o
sed -e "s|@TOP@|$(TOP)|g" -e "s|@LIBERTY@|$(LIBERTY_PLACED_LIST)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" $(EQCHECK_PLACE_JOB) > $(EQCHECK_FINAL_DIR)/job.yaml
cd $$(realpath $(EQCHECK_FINAL_DIR)) && eqcheck --config job.yaml 2>&1 | tee eqcheck.out
grep Verdict $(EQCHECK_FINAL_DIR)/eqcheck.out > $@
endef
