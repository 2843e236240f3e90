# Accumulator bank bench: the release 2.3 bank beside the release 2.2 bank

# Both banks are named bwm_bank, so the 2.2 bank and its memory wrapper are compiled from renamed copies that
# are made here from the 2.2 tree. The bench and its file lists run from the project's root.
BANK_BENCH_DIR := build/lowpower/bank_bench
BANK_BENCH_REFERENCE := $(BANK_BENCH_DIR)/bwm_bank_ref.sv $(BANK_BENCH_DIR)/bwm_ram_2p_ref.sv
BANK_BENCH_RUNS := "1 +memory=same" "2 +buckets=short" "3 +counts=arbitrary" "4 +buckets=short +counts=arbitrary"

.PHONY: lowpower-bank-bench-source lowpower-bank-bench lowpower-bank-bench-bad lowpower-bank-bench-enable
.PHONY: lowpower-bank-bench-valid lowpower-bank-bench-merge lowpower-bank-bench-first lowpower-bank-bench-reset
.PHONY: lowpower-records-bench lowpower-records-bench-enable

# Write a file list around one copy of the 2.3 bank
define bank_bench_list
printf '%s\n' '--timescale 1ns/1ps' $(LP_SOURCE)/rtl/bwm_clock_gate.sv $(LP_SOURCE)/rtl/bwm_ram_2p.sv $(1) $(BANK_BENCH_REFERENCE) \
    $(LP_SOURCE)/sim/fakeregfile_64x64.v $(LP_SOURCE)/sim/ICGx1_ASAP7_75t_L.v lowpower/bwm_bank_tb.sv > $(2)
endef

# Write a file list around one copy of the record writer
define records_bench_list
printf '%s\n' '--timescale 1ns/1ps' $(LP_SOURCE)/rtl/bwm_clock_gate.sv $(LP_SOURCE)/rtl/bwm_ram_1p.sv $(1) \
    $(LP_SOURCE)/sim/fakeram_256x64.v $(LP_SOURCE)/sim/ICGx1_ASAP7_75t_L.v lowpower/bwm_records_tb.sv > $(2)
endef

# Run a bench once on a planted fault, which passes only if the bench fails
define bench_must_fail
$(SIM) -f $(1) --top $(2) --seed 2 +seed=2 > $(3)/run.log 2>&1 || true
if grep -q "BENCH PASS" $(3)/run.log || ! grep -q "BENCH FAIL" $(3)/run.log; then \
    tail -3 $(3)/run.log; echo "lowpower: FAIL, $(2) did not fail on $(4)"; exit 1; fi
grep -m 2 "^ERROR\|BENCH FAIL" $(3)/run.log
@echo "lowpower: $(2) failed on $(4), as it should"
endef

define bank_bench_fault
$(call bank_bench_list,$(1)/bwm_bank.sv,$(1)/bank_bench.f)
$(call bench_must_fail,$(1)/bank_bench.f,bwm_bank_tb,$(1),$(2))
endef

# Plant a fault with one sed, which must change the file
define bank_bench_plant
sed $(1) $(2) > $(3)
if cmp -s $(2) $(3); then echo "lowpower: FAIL, the planted sed changed nothing in $(2)"; exit 1; fi
endef

# Run a bench from each seed of a list, which must end in BENCH PASS
define bench_runs
for run in $(1); do \
    set -- $$run; seed=$$1; shift; \
    $(SIM) -f $(2) --top $(3) --seed $$seed +seed=$$seed "$$@" 2>&1 | tee $(BANK_BENCH_DIR)/$(4)_$$seed.log; \
    if ! grep -q "BENCH PASS" $(BANK_BENCH_DIR)/$(4)_$$seed.log || grep -q "BENCH FAIL" $(BANK_BENCH_DIR)/$(4)_$$seed.log; \
    then echo "lowpower: FAIL, $(3), seed $$seed"; exit 1; fi; \
done
endef

# Rename the 2.2 bank and its memory wrapper, and list the files around the 2.3 bank
lowpower-bank-bench-source: $(BANK_BENCH_REFERENCE) $(BANK_BENCH_DIR)/bank_bench.f

$(BANK_BENCH_DIR)/%_ref.sv: $(METAL_DIR)/design.json lowpower/bank_bench.mk
	mkdir -p $(@D)
	sed -e 's/\bbwm_bank\b/bwm_bank_ref/g' -e 's/\bbwm_ram_2p\b/bwm_ram_2p_ref/g' $(METAL_SOURCE)/rtl/$*.sv > $@
	if cmp -s $(METAL_SOURCE)/rtl/$*.sv $@; then echo "lowpower: FAIL, nothing renamed in $*.sv"; exit 1; fi

$(BANK_BENCH_DIR)/bank_bench.f: $(LP_DIR)/design.json lowpower/bank_bench.mk
	mkdir -p $(@D)
	$(call bank_bench_list,$(LP_SOURCE)/rtl/bwm_bank.sv,$@)

# The bench from four seeds: the first with the same memory contents in both banks, two with buckets of 17 to 40
# cycles, and two with any counts
lowpower-bank-bench: lowpower-bank-bench-source
	$(call bench_runs,$(BANK_BENCH_RUNS),$(BANK_BENCH_DIR)/bank_bench.f,bwm_bank_tb,run)

# A copy of the 2.3 bank whose skipped drains still load the forward word, which must fail. The valid bits, the
# forward compare and the write enable are left as they are, so the memory clocks keep to their rule and only
# the comparison of the outputs can find the fault.
BANK_BAD_DIR := $(BANK_BENCH_DIR)/bad
lowpower-bank-bench-bad: lowpower-bank-bench-source
	rm -rf $(BANK_BAD_DIR)
	mkdir -p $(BANK_BAD_DIR)
	$(call bank_bench_plant,'s/^\( *\)end else if (update_performed) begin$$/\1end else begin/',$(LP_SOURCE)/rtl/bwm_bank.sv,$(BANK_BAD_DIR)/bwm_bank.sv)
	$(call bank_bench_fault,$(BANK_BAD_DIR),a forward word loaded by skipped drains)

# A copy of the 2.3 bank whose read clock is never gated, which must fail
BANK_ENABLE_DIR := $(BANK_BENCH_DIR)/enable
lowpower-bank-bench-enable: lowpower-bank-bench-source
	rm -rf $(BANK_ENABLE_DIR)
	mkdir -p $(BANK_ENABLE_DIR)
	$(call bank_bench_plant,"s/(read_used || reset_core_i)/(1'b1)/",$(LP_SOURCE)/rtl/bwm_bank.sv,$(BANK_ENABLE_DIR)/bwm_bank.sv)
	$(call bank_bench_fault,$(BANK_ENABLE_DIR),a read clock enable held at 1)

# A copy of the 2.3 bank that marks a word valid at every drain instead of at a memory write, which must fail.
# Marking it at every performed update instead cannot fail: a performed update that is not written is followed
# by a performed update of its word, and the run's last update is written before any read of the word.
BANK_VALID_DIR := $(BANK_BENCH_DIR)/valid
lowpower-bank-bench-valid: lowpower-bank-bench-source
	rm -rf $(BANK_VALID_DIR)
	mkdir -p $(BANK_VALID_DIR)
	$(call bank_bench_plant,'s/end else if (write_used) begin/end else begin/',$(LP_SOURCE)/rtl/bwm_bank.sv,$(BANK_VALID_DIR)/bwm_bank.sv)
	$(call bank_bench_fault,$(BANK_VALID_DIR),a word marked valid at every drain)

# A copy of the 2.3 bank whose next drain of the same word takes a write over even when it is skipped, which
# must fail
BANK_MERGE_DIR := $(BANK_BENCH_DIR)/merge
lowpower-bank-bench-merge: lowpower-bank-bench-source
	rm -rf $(BANK_MERGE_DIR)
	mkdir -p $(BANK_MERGE_DIR)
	$(call bank_bench_plant,'s/!(perform && forward_hit)/!forward_hit/',$(LP_SOURCE)/rtl/bwm_bank.sv,$(BANK_MERGE_DIR)/bwm_bank.sv)
	$(call bank_bench_fault,$(BANK_MERGE_DIR),a write taken over by a skipped drain)

# A copy of the 2.3 bank that skips an empty first update, which must fail
BANK_FIRST_DIR := $(BANK_BENCH_DIR)/first
lowpower-bank-bench-first: lowpower-bank-bench-source
	rm -rf $(BANK_FIRST_DIR)
	mkdir -p $(BANK_FIRST_DIR)
	$(call bank_bench_plant,'s/= first_update || !drain_empty;/= !drain_empty;/',$(LP_SOURCE)/rtl/bwm_bank.sv,$(BANK_FIRST_DIR)/bwm_bank.sv)
	$(call bank_bench_fault,$(BANK_FIRST_DIR),an empty first update skipped)

# A copy of the 2.3 bank whose forward word keeps its value through a core reset, which must fail. After a
# reset the first drain of word 0 forwards it, since the previous performed update then reads as word 0.
BANK_RESET_DIR := $(BANK_BENCH_DIR)/reset
lowpower-bank-bench-reset: lowpower-bank-bench-source
	rm -rf $(BANK_RESET_DIR)
	mkdir -p $(BANK_RESET_DIR)
	$(call bank_bench_plant,"s/^      written_word <= '0;$$/      written_word <= written_word;/",$(LP_SOURCE)/rtl/bwm_bank.sv,$(BANK_RESET_DIR)/bwm_bank.sv)
	$(call bank_bench_fault,$(BANK_RESET_DIR),a forward word kept through a core reset)

# Record writer bench: each record memory's clock against its own enable
$(BANK_BENCH_DIR)/records_bench.f: $(LP_DIR)/design.json lowpower/bank_bench.mk
	mkdir -p $(@D)
	$(call records_bench_list,$(LP_SOURCE)/rtl/bwm_records.sv,$@)

lowpower-records-bench: $(BANK_BENCH_DIR)/records_bench.f
	$(call bench_runs,1 2,$(BANK_BENCH_DIR)/records_bench.f,bwm_records_tb,records)

# A copy of the record writer whose memory clocks are never gated, which must fail
RECORDS_ENABLE_DIR := $(BANK_BENCH_DIR)/records_enable
lowpower-records-bench-enable: $(BANK_BENCH_DIR)/records_bench.f
	rm -rf $(RECORDS_ENABLE_DIR)
	mkdir -p $(RECORDS_ENABLE_DIR)
	$(call bank_bench_plant,"s/(ram_enable | reset_core_i)/(1'b1)/g",$(LP_SOURCE)/rtl/bwm_records.sv,$(RECORDS_ENABLE_DIR)/bwm_records.sv)
	$(call records_bench_list,$(RECORDS_ENABLE_DIR)/bwm_records.sv,$(RECORDS_ENABLE_DIR)/records_bench.f)
	$(call bench_must_fail,$(RECORDS_ENABLE_DIR)/records_bench.f,bwm_records_tb,$(RECORDS_ENABLE_DIR),record memory clock enables held at 1)
