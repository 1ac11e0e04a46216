# Benches of the 2K-pattern derivative

BENCH_2K_DIR := build/bench_2k
BENCH_2K_MACROS := $(BENCH_2K_DIR)/macros/fakeram7_256x256.v $(BENCH_2K_DIR)/macros/fakeram_256x64.v

.PHONY: check-mbist-faults-2k check-mbist-faults-2k-broken

# The kit's models of both table macros OR each write into the stored word,
# so every simulation of the derivative reads copies that write it, made by
# the block's rule for its own table macros
$(BENCH_2K_DIR)/macros/%.v: $(FLOW_HOME)/platforms/asap7/verilog/%.v
	@mkdir -p $(@D)
	grep -q "(wd_in) | (mem\[addr_in\])" $<
	sed "s/(wd_in) | (mem\[addr_in\])/(wd_in)/" $< > $@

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
