# Release 2.3: memory clock use and power of the low-power revision

# The model's count of memory clock use on the workload run, in the revision's copy of the tree. The run's
# length comes from a whole-run sign-off report (workload_ns); the bench's timing is the same for 2.2 and 2.3.
LP_MEMORY_USE := $(LP_DIR)/memory_use.txt
LP_RUN_REPORT ?= build/signoff/bwm-fast-narrow-lowpower/report.json

# Measured shares of a sign-off run: SHARE_RUN=build/signoff/NAME, with SHARE_COLUMN=window for a window run
SHARE_RUN ?= build/signoff/bwm-fast-narrow-lowpower
SHARE_COLUMN ?= run

# Power on the traffic window alone, one run folder for each release
LP_WINDOW_METAL := build/signoff/power-window-metal
LP_WINDOW_LOWPOWER := build/signoff/power-window-lowpower
LP_POWER_FIGURES := power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw \
    sequential_power_mw combinational_power_mw macro_power_mw pad_power_mw workload_ns workload_energy_nj

.PHONY: lowpower-memory-use lowpower-clock-share lowpower-power-window lowpower-power-table

# Count the memory accesses of the workload run on the model. The tree is not rebuilt here, since other runs
# may be using it.
lowpower-memory-use:
	@test -f $(LP_SOURCE)/model/bwm_model.py || { echo "lowpower: no $(LP_SOURCE); make lowpower-source first"; exit 1; }
	python3 lowpower/memory_use.py --source $(LP_SOURCE) --report $(LP_RUN_REPORT) > $(LP_MEMORY_USE).tmp
	mv $(LP_MEMORY_USE).tmp $(LP_MEMORY_USE)
	cat $(LP_MEMORY_USE)

# Compare the memory clock shares of a sign-off run with the model's
lowpower-clock-share: lowpower-memory-use
	python3 lowpower/clock_share.py $(SHARE_RUN) --model $(LP_MEMORY_USE) --column $(SHARE_COLUMN)

# Run the power check of both releases on the traffic window and list their figures; the 2.2 change's GDS and
# views come first, since a release run rebuilds only its final DEF
lowpower-power-window:
	$(MAKE) metal-views
	signoff run signoff/bwm-fast-narrow-metal-window.toml --only power --out $(LP_WINDOW_METAL)
	signoff run signoff/bwm-fast-narrow-lowpower-window.toml --only power --out $(LP_WINDOW_LOWPOWER)
	$(lp_power_table)

# List the figures of the window runs that exist
lowpower-power-table:
	$(lp_power_table)

LP_POWER_LABELS ?= 2.2 2.3
define lp_power_table
@printf '%-24s %14s %14s\n' figure $(LP_POWER_LABELS)
@for figure in $(LP_POWER_FIGURES); do \
    line=$$(printf '%-24s' $$figure); \
    for run in $(LP_WINDOW_METAL) $(LP_WINDOW_LOWPOWER); do \
        if [ -f $$run/report.json ]; then \
            line="$$line $$(python3 -c 'import json, sys; print("%14.3f" % json.load(open(sys.argv[1]))["figures"].get(sys.argv[2], float("nan")))' $$run/report.json $$figure)"; \
        else \
            line="$$line $$(printf '%14s' -)"; \
        fi; \
    done; \
    echo "$$line"; \
done
endef
