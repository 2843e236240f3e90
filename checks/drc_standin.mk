# DRC on the windows that no sign-off draw took

DRC_STANDIN_DIR = build/checks/$(VARIANT)/drc_standin
DRC_STANDIN_JOBS ?= 4
DRC_STANDIN_DRAWS = --draw main=build/signoff/bwm-$(VARIANT) \
    $(foreach seed,$(DRC_SEEDS),--draw seed$(seed)=build/signoff/bwm-$(VARIANT)-drc-seed$(seed))
DRC_STANDIN_RUN = $(PYTHON_EXE) checks/drc_standin.py $(DRC_STANDIN_DRAWS) --jobs $(DRC_STANDIN_JOBS)
DRC_STANDIN_BAD_DIR = $(DRC_STANDIN_DIR)/bad

.PHONY: drc-standin drc-standin-bad

# Run the deck on every undrawn window of the final layout
drc-standin:
	@mkdir -p $(DRC_STANDIN_DIR) build/signoff
	$(DRC_STANDIN_RUN) --gds build/bwm-$(VARIANT)/final.gds --work $(DRC_STANDIN_DIR) 2>&1 \
	    | tee build/signoff/drc-standin-$(VARIANT).txt

# Plant an M2 spacing error in an undrawn window of the east column of a copy, and require the check to fail
# on it. Only that window is checked, so that the run takes minutes.
drc-standin-bad:
	@rm -rf $(DRC_STANDIN_BAD_DIR)
	@mkdir -p $(DRC_STANDIN_BAD_DIR)
	$(DRC_STANDIN_RUN) --gds build/bwm-$(VARIANT)/final.gds --work $(DRC_STANDIN_BAD_DIR) \
	    --plant $(DRC_STANDIN_BAD_DIR)/planted.gds 2>&1 | tee $(DRC_STANDIN_BAD_DIR)/plant.log
	window=$$(sed -n 's/.* in window \([0-9]*,[0-9]*\) of .*/\1/p' $(DRC_STANDIN_BAD_DIR)/plant.log); \
	test -n "$$window" || { echo "drc standin: FAIL, no planted window"; exit 1; }; \
	if $(DRC_STANDIN_RUN) --gds $(DRC_STANDIN_BAD_DIR)/planted.gds --work $(DRC_STANDIN_BAD_DIR)/run --window $$window \
	    2>&1 | tee $(DRC_STANDIN_BAD_DIR)/check.log; then \
	    echo "drc standin: FAIL, the planted M2 spacing error passed"; exit 1; fi; \
	grep -qE "^drc standin: FAIL, markers of .* M2\.S\.1( |$$)" $(DRC_STANDIN_BAD_DIR)/check.log \
	    || { echo "drc standin: FAIL, the check failed without naming M2.S.1"; exit 1; }; \
	echo "drc standin: the planted M2 spacing error failed as it should, naming M2.S.1"
