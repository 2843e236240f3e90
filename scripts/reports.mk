# Timing reports beside the flow's own

# Setup paths of a stage by unit, with counts of failing endpoints, and the hold checks behind named hold
# buffers; for the speed grade: make fast-stage STAGE=path-units PATH_STAGE=4_cts
.PHONY: path-units hold-cause
PATH_STAGE ?= 3_place
PATH_SLACK_MAX ?= 60
PATH_DIR = $(BUILD)/reports/paths
path-units:
	mkdir -p $(PATH_DIR)
	PATH_DATABASE=$(BUILD)/$(PATH_STAGE).odb PATH_SPEF=$(wildcard $(BUILD)/$(PATH_STAGE).spef) PATH_SDC=$(SDC_FUNC) \
	    PATH_SLACK_MAX=$(PATH_SLACK_MAX) \
	    PATH_PROPAGATED=$(if $(filter 3_place,$(PATH_STAGE)),0,1) PATH_TABLE=$(PATH_DIR)/$(PATH_STAGE).tsv \
	    $(PNR) scripts/path_units.tcl > $(PATH_DIR)/$(PATH_STAGE).log 2>&1 || { tail $(PATH_DIR)/$(PATH_STAGE).log; exit 1; }
	python3 scripts/path_units.py $(PATH_DIR)/$(PATH_STAGE).tsv --period $(shell awk '/^set core_period/ {print $$3}' $(SDC_FUNC)) \
	    | tee $(PATH_DIR)/$(PATH_STAGE).rpt

HOLD_BUFFERS ?=
hold-cause:
	mkdir -p $(PATH_DIR)
	HOLD_DATABASE=$(BUILD)/$(PATH_STAGE).odb HOLD_SPEF=$(wildcard $(BUILD)/$(PATH_STAGE).spef) HOLD_SDC=$(SDC_FUNC) \
	    HOLD_BUFFERS="$(HOLD_BUFFERS)" $(PNR) scripts/hold_cause.tcl > $(PATH_DIR)/hold_cause_$(PATH_STAGE).rpt 2>&1
	grep -A3 "^hold cause\|^Startpoint\|slack" $(PATH_DIR)/hold_cause_$(PATH_STAGE).rpt | grep -v "^--" | head -60

# Memory clock offsets, the paths into and out of the memories and the hold buffers at them, for a stage
# with parasitics, at the slow and the fast corner
.PHONY: memory-timing
memory-timing:
	mkdir -p $(PATH_DIR)
	for corner in slow fast; do \
	    MEMORY_CORNER=$$corner MEMORY_DATABASE=$(BUILD)/$(PATH_STAGE).odb MEMORY_SPEF=$(BUILD)/$(PATH_STAGE).spef \
	    MEMORY_SDC=$(SDC_FUNC) $(PNR) scripts/memory_timing.tcl > $(PATH_DIR)/memory_timing_$$corner.log 2>&1 \
	        || { tail $(PATH_DIR)/memory_timing_$$corner.log; exit 1; }; \
	    grep "^memory timing" $(PATH_DIR)/memory_timing_$$corner.log; \
	done | tee $(PATH_DIR)/memory_timing.rpt

# Capture stage clocking, tap input slack and hold buffers by unit, for a stage with parasitics
.PHONY: capture-timing
capture-timing:
	mkdir -p $(PATH_DIR)
	for corner in slow fast; do \
	    CAPTURE_CORNER=$$corner CAPTURE_DATABASE=$(BUILD)/$(PATH_STAGE).odb CAPTURE_SPEF=$(BUILD)/$(PATH_STAGE).spef \
	    CAPTURE_SDC=$(SDC_FUNC) $(PNR) scripts/capture_timing.tcl > $(PATH_DIR)/capture_timing_$$corner.log 2>&1 \
	        || { tail $(PATH_DIR)/capture_timing_$$corner.log; exit 1; }; \
	    grep "^capture timing" $(PATH_DIR)/capture_timing_$$corner.log; \
	done | tee $(PATH_DIR)/capture_timing.rpt
