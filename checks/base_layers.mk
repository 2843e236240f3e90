# Base layers of the metal-only change

BASE_BEFORE ?= build/bwm-fast-narrow-spares/final.gds
BASE_AFTER ?= build/bwm-fast-narrow-metal/final.gds
BASE_DIR ?= build/bwm-fast-narrow-metal/reports/base_layers
BASE_BAD_DIR ?= build/checks/base_layers_bad
BASE_TOP ?=
BASE_THREADS ?= 4
BASE_LAYERS = $(PYTHON_EXE) checks/base_layers.py --threads $(BASE_THREADS) $(if $(BASE_TOP),--top $(BASE_TOP))

.PHONY: base-layers base-layers-test base-layers-bad

base-layers-test:
	$(PYTHON_EXE) checks/base_layers_test.py

# Compare the layout before the change with the one after it
base-layers:
	$(BASE_LAYERS) --before $(BASE_BEFORE) --after $(BASE_AFTER) --output $(BASE_DIR)

# Move one instance of the top cell by a site in a copy of the layout before the change, and require the check
# to fail on a base layer. Exit status 2 means that the check could not compare, which must not count as the
# expected failure.
base-layers-bad:
	rm -rf $(BASE_BAD_DIR)
	mkdir -p $(BASE_BAD_DIR)
	$(BASE_LAYERS) --before $(BASE_BEFORE) --plant $(BASE_BAD_DIR)/moved.gds 2>&1 | tee $(BASE_BAD_DIR)/plant.log
	status=0; \
	$(BASE_LAYERS) --before $(BASE_BEFORE) --after $(BASE_BAD_DIR)/moved.gds --output $(BASE_BAD_DIR)/report \
	    > $(BASE_BAD_DIR)/check.log 2>&1 || status=$$?; \
	grep -E "^base-layers: (PASS|FAIL)" $(BASE_BAD_DIR)/check.log || true; \
	test $$status -ne 0 || { echo "base-layers-bad: FAIL, the moved instance passed"; exit 1; }; \
	test $$status -eq 1 || { echo "base-layers-bad: FAIL, the check could not compare (exit $$status)"; exit 1; }; \
	grep -qE "^base-layers: FAIL, [0-9]+ base layers differ: " $(BASE_BAD_DIR)/check.log \
	    || { echo "base-layers-bad: FAIL, the check failed without naming a base layer"; exit 1; }; \
	echo "base-layers-bad: the copy with one instance moved by a site failed as it should"
