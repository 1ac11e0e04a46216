# Benches of the 2K-pattern derivative

BENCH_2K_DIR := build/bench_2k
BENCH_2K_MACROS := $(BENCH_2K_DIR)/macros/fakeram7_256x256.v $(BENCH_2K_DIR)/macros/fakeram_256x64.v

.PHONY: bench-2k bench-2k-1250 bench-2k-broken check-mbist-faults-2k check-mbist-faults-2k-broken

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
	python3 -c "import json; d = json.load(open('$(1)')); print(d['clocks'][0]['period_ns']); print('\n'.join(d['bench']['plusargs']))" > $(2)/runs.txt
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
# commit that clears the other half of its row, and a commit that lands one
# cycle later
BENCH_2K_CASES := bench_2k_index_ten_bits bench_2k_merge_loses_half bench_2k_commit_late
BENCH_2K_RUN_bench_2k_index_ten_bits := search
BENCH_2K_RUN_bench_2k_merge_loses_half := tables
BENCH_2K_RUN_bench_2k_commit_late := tables
BENCH_2K_FAIL_bench_2k_index_ten_bits := hit in a high half, entry 1024: log entry [0-9a-f]+, expected info 1024
BENCH_2K_FAIL_bench_2k_merge_loses_half := both halves of a row: no corrected-log entry for tag [0-9]+, a hit in entry 149
BENCH_2K_FAIL_bench_2k_commit_late := table write lands 8 cycles before the searched line's last beat, not 9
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

# MBIST with each of the 2,048 read data bits stuck in turn
check-mbist-faults-2k: $(BENCH_2K_MACROS)
	@mkdir -p $(BENCH_2K_DIR)/mbist
	CHECK_MACROS=$(abspath $(BENCH_2K_DIR))/macros $(SIM) -f tools/check_mbist_faults_2k.f +bit_step=1 2>&1 \
	    | tee $(BENCH_2K_DIR)/mbist/rtl.log
	grep -q "^PASS mbist faults: 11 memories, 2048 of 2048 read data bits" $(BENCH_2K_DIR)/mbist/rtl.log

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
