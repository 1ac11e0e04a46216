# Benches of the 2K-pattern derivative

BENCH_2K_DIR := build/bench_2k
BENCH_2K_MACROS := $(BENCH_2K_DIR)/macros/fakeram7_256x256.v $(BENCH_2K_DIR)/macros/fakeram_256x64.v

.PHONY: bench-2k bench-2k-1250 bench-2k-broken check-mbist-faults-2k check-mbist-faults-2k-broken \
    bench-2k-release2 bench-2k-release2-broken

# The kit's models of both table macros OR each write into the stored word,
# so every simulation of the derivative reads copies that write it, made by
# the block's rule for its own table macros
$(BENCH_2K_DIR)/macros/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	grep -q "(wd_in) | (mem\[addr_in\])" $<
	sed "s/(wd_in) | (mem\[addr_in\])/(wd_in)/" $< > $@

# Every run of a design description's bench at its core period, as sign-off
# runs them, each into a log of its own, with the figures of all runs in
# figures.txt. A run passes with exit status 0, BENCH PASS and no BENCH FAIL.
define bench_2k_runs
	rm -rf $(2); mkdir -p $(2)
	python3 -c "import json; d = json.load(open('$(1)')); print(d['clocks'][0]['period_ns']); print('\n'.join(d['bench']['plusargs'])); print('+test=both_fit +lanes=4'); print('+test=staging_reset +lanes=4')" > $(2)/runs.txt
	failed=0; period=$$(head -1 $(2)/runs.txt); \
	while read -r args; do \
	    name=$$(echo "$$args" | sed 's/^+test=\([a-z0-9_]*\).*/\1/'); \
	    if CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros $(SIM) -f tools/bench_2k.f $$args +period_ns=$$period > $(2)/$$name.log 2>&1 \
	        && grep -q "^BENCH PASS" $(2)/$$name.log && ! grep -q "BENCH FAIL" $(2)/$$name.log; then \
	        echo "PASS $$name"; \
	    else \
	        echo "FAIL $$name"; grep -m 5 "ERROR" $(2)/$$name.log || true; failed=1; \
	    fi; \
	    (grep "^FIGURE" $(2)/$$name.log || true) | sed "s/^/$$name /" >> $(2)/figures.txt; \
	done < <(tail -n +2 $(2)/runs.txt); \
	cat $(2)/figures.txt; \
	exit $$failed
endef

# The derivative's bench at 1.125 GHz, and at 1.25 GHz with the 38.4 GB/s
# workload
bench-2k: $(BENCH_2K_MACROS)
	$(call bench_2k_runs,design_2k.json,$(BENCH_2K_DIR)/rtl)

bench-2k-1250: $(BENCH_2K_MACROS)
	$(call bench_2k_runs,design_2k_1250.json,$(BENCH_2K_DIR)/rtl_1250)

# Each case patches a copy of the RTL, and the run given for it must fail
# with the line given: the corrected log's entry index cut to 10 bits, a
# commit that clears the other half of its row, a commit that lands one
# cycle later, and a table index that resets to 256
BENCH_2K_CASES := bench_2k_index_ten_bits bench_2k_merge_loses_half bench_2k_commit_late table_index_reset_256
BENCH_2K_RUN_bench_2k_index_ten_bits := search
BENCH_2K_RUN_bench_2k_merge_loses_half := tables
BENCH_2K_RUN_bench_2k_commit_late := tables
BENCH_2K_RUN_table_index_reset_256 := staging_reset
BENCH_2K_FAIL_bench_2k_index_ten_bits := hit in a high half, entry 1024: log entry [0-9a-f]+, expected info 1024
BENCH_2K_FAIL_bench_2k_merge_loses_half := both halves of a row: no corrected-log entry for tag [0-9]+, a hit in entry 149
BENCH_2K_FAIL_bench_2k_commit_late := table write lands 8 cycles before the searched line's last beat, not 9
BENCH_2K_FAIL_table_index_reset_256 := staging after power-on: register 0100 reads 00000100, expected 00000000
BENCH_2K_BROKEN := $(addprefix bench-2k-broken-,$(BENCH_2K_CASES))

.PHONY: $(BENCH_2K_BROKEN)

bench-2k-broken: $(BENCH_2K_BROKEN)

$(BENCH_2K_BROKEN): bench-2k-broken-%: $(BENCH_2K_MACROS)
	rm -rf $(BENCH_2K_DIR)/$*; mkdir -p $(BENCH_2K_DIR)/$*/tools
	cp -r rtl tb tests $(BENCH_2K_DIR)/$*/; cp tools/bench_2k.f tools/rtl.f $(BENCH_2K_DIR)/$*/tools/
	patch -s -p1 -d $(BENCH_2K_DIR)/$* < tests/cases/$*.patch
	if (cd $(BENCH_2K_DIR)/$* && CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros $(SIM) -f tools/bench_2k.f \
	    +test=$(BENCH_2K_RUN_$*) +lanes=4 +period_ns=0.889) > $(BENCH_2K_DIR)/$*/run.log 2>&1; then \
	    echo "derivative's bench passed $*"; exit 1; fi
	grep -m 1 -E "$(BENCH_2K_FAIL_$*)" $(BENCH_2K_DIR)/$*/run.log

# The block's release 2.0 runs of a freed entry raced by two lines and of
# trial corrections at every pattern-bit place, on the derivative at both
# grades' periods
BENCH_2K_RELEASE2_RUNS := entry_race trial_mask
BENCH_2K_RELEASE2_PERIODS := 0.889 0.8

bench-2k-release2: $(BENCH_2K_MACROS)
	rm -rf $(BENCH_2K_DIR)/release2; mkdir -p $(BENCH_2K_DIR)/release2
	failed=0; \
	for period in $(BENCH_2K_RELEASE2_PERIODS); do \
	    for run in $(BENCH_2K_RELEASE2_RUNS); do \
	        log=$(BENCH_2K_DIR)/release2/$${run}_$$period.log; \
	        if CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros $(SIM) -f tools/bench_2k_release2.f \
	            +test=$$run +lanes=4 +period_ns=$$period > $$log 2>&1 \
	            && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	            echo "PASS $$run $$period"; \
	        else \
	            echo "FAIL $$run $$period"; grep -m 5 "ERROR" $$log || true; failed=1; \
	        fi; \
	    done; \
	done; \
	exit $$failed

# The block's broken line buffers of its release 2.0 runs, each of which
# must fail the derivative's run given with the line given: a freed entry
# not offered to the line decided in the next cycle, an entry offered
# twice, and one bit of the trial correction mask stuck at 1 (entry 4 of
# the list, symbol 10, beat 1)
BENCH_2K_RELEASE2_CASES := race_entry_not_offered race_entry_offered_twice mutant_mask_stuck
BENCH_2K_RELEASE2_RUN_race_entry_not_offered := entry_race
BENCH_2K_RELEASE2_RUN_race_entry_offered_twice := entry_race
BENCH_2K_RELEASE2_RUN_mutant_mask_stuck := trial_mask
BENCH_2K_RELEASE2_FAIL_race_entry_not_offered := A needs the buffer and was decided 1 cycles after one entry of a full buffer was freed
BENCH_2K_RELEASE2_FAIL_race_entry_offered_twice := beat for tag [0-9]+, which is not outstanding
BENCH_2K_RELEASE2_FAIL_mutant_mask_stuck := tag [0-9]+ beat [01] status 2: data [0-9a-f]+, expected [0-9a-f]+
BENCH_2K_RELEASE2_BROKEN := $(addprefix bench-2k-release2-broken-,$(BENCH_2K_RELEASE2_CASES))

.PHONY: $(BENCH_2K_RELEASE2_BROKEN)

bench-2k-release2-broken: $(BENCH_2K_RELEASE2_BROKEN)

$(BENCH_2K_RELEASE2_BROKEN): bench-2k-release2-broken-%: $(BENCH_2K_MACROS)
	rm -rf $(BENCH_2K_DIR)/release2_$*; mkdir -p $(BENCH_2K_DIR)/release2_$*/tools
	cp -r rtl tb tests $(BENCH_2K_DIR)/release2_$*/; cp tools/bench_2k_release2.f tools/rtl.f $(BENCH_2K_DIR)/release2_$*/tools/
	patch -s -p1 -d $(BENCH_2K_DIR)/release2_$* < tests/cases/$*.patch
	if (cd $(BENCH_2K_DIR)/release2_$* && CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros $(SIM) -f tools/bench_2k_release2.f \
	    +test=$(BENCH_2K_RELEASE2_RUN_$*) +lanes=4 +period_ns=0.889) > $(BENCH_2K_DIR)/release2_$*/run.log 2>&1; then \
	    echo "derivative's release 2.0 bench passed $*"; exit 1; fi
	grep -m 1 -E "$(BENCH_2K_RELEASE2_FAIL_$*)" $(BENCH_2K_DIR)/release2_$*/run.log

# MBIST with each of the 2,048 read data bits stuck in turn
check-mbist-faults-2k: $(BENCH_2K_MACROS)
	@mkdir -p $(BENCH_2K_DIR)/mbist
	CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros $(SIM) -f tools/check_mbist_faults_2k.f +bit_step=1 2>&1 \
	    | tee $(BENCH_2K_DIR)/mbist/rtl.log
	grep -q "^PASS mbist faults: 11 memories, 2048 of 2048 read data bits" $(BENCH_2K_DIR)/mbist/rtl.log

# The same on the 2K derivative's final netlist at 800 ps, every bit stuck
.PHONY: check-mbist-faults-2k-netlist

check-mbist-faults-2k-netlist: $(BENCH_2K_MACROS)
	@mkdir -p $(BENCH_2K_DIR)/mbist
	python3 scripts/check_scan.py --models-only --work $(BENCH_2K_DIR)/models
	CHECK_MODELS=$(BENCH_2K_DIR)/models CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros CHECK_NETLIST=build/layout_2k/final.v \
	    $(SIM) -f tools/check_mbist_faults_2k_netlist.f +bit_step=1 +period_ns=0.8 2>&1 | tee $(BENCH_2K_DIR)/mbist/netlist.log
	grep -q "^PASS mbist faults: 11 memories, 2048 of 2048 read data bits" $(BENCH_2K_DIR)/mbist/netlist.log

# A comparator that ignores the top bit of the 256-word memories (bit 255 of
# the syndrome tables, bit 63 of the position tables) must leave a stuck
# bit unreported
check-mbist-faults-2k-broken: $(BENCH_2K_MACROS)
	rm -rf $(BENCH_2K_DIR)/mbist_top_bit_ignored; mkdir -p $(BENCH_2K_DIR)/mbist_top_bit_ignored/tools
	cp -r rtl tb $(BENCH_2K_DIR)/mbist_top_bit_ignored/
	cp tools/check_mbist_faults_2k.f tools/rtl.f $(BENCH_2K_DIR)/mbist_top_bit_ignored/tools/
	patch -s -p1 -d $(BENCH_2K_DIR)/mbist_top_bit_ignored < tests/cases/mbist_2k_top_bit_ignored.patch
	if (cd $(BENCH_2K_DIR)/mbist_top_bit_ignored && CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros \
	    $(SIM) -f tools/check_mbist_faults_2k.f +bit_step=1) > $(BENCH_2K_DIR)/mbist_top_bit_ignored/run.log 2>&1; then \
	    echo "MBIST fault check of the derivative passed a comparator that ignores the top bit"; exit 1; fi
	grep "FAIL mbist faults: bit 63 stuck in memories 11110000000: MBIST status e009" $(BENCH_2K_DIR)/mbist_top_bit_ignored/run.log
