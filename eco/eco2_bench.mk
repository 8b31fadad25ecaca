# Fail-once cases of the 1.2 bench, one short simulator run each

ECO2_BENCH_FILES = $(ECO2_SOURCES)/tb/model/ncc_core_model.sv $(ECO2_SOURCES)/tb/ncc_core_tb.sv

# $(call eco2_bench_fails,FOLDER,RTL,TEST,MESSAGES) runs TEST of the 1.2 bench
# on the RTL folder RTL, and passes only if the bench fails with every one of
# MESSAGES (separated by ';'). The simulator ends with 0 after BENCH FAIL, so
# the run counts as passed only on BENCH PASS.
define eco2_bench_fails
	@printf '%s\n' $(SRAM_MODELS) $(2)/common/*.v $(2)/mem/*.v $(2)/core/*.v $(ECO2_BENCH_FILES) \
	    +test=$(3) +period_ns=1.176 > $(1)/bench.f
	checks/expect_failure.sh '$(4)' \
	    sh -c '$(call simulate,$(1)/bench.f,ncc_core_tb,1) > $(1)/bench.log 2>&1; \
	        cat $(1)/bench.log; grep -q "^BENCH PASS" $(1)/bench.log'
endef

ECO2_WRITEBACK := $(ECO2)/writeback
ECO2_WRITE_WINS := $(ECO2)/write_wins
ECO2_WINDOW32 := $(ECO2)/window32

# the host's write-back on the 1.1 RTL, where a write of any value clears every bit
eco2-writeback-selftest: eco1-sources eco2-sources
	rm -rf $(ECO2_WRITEBACK)
	mkdir -p $(ECO2_WRITEBACK)
	$(call eco2_bench_fails,$(ECO2_WRITEBACK),$(ECO1_RTL),sat_writeback,write-back of 0001 cleared a clamp made after the read)

# the priority case on a copy of the 1.2 RTL in which a write wins over a clamp
# in its own cycle, in the bits that it clears
eco2-priority-selftest: eco2-sources
	rm -rf $(ECO2_WRITE_WINS)
	mkdir -p $(ECO2_WRITE_WINS)
	cp -r $(ECO2_RTL) $(ECO2_WRITE_WINS)/
	patch -s -p1 -d $(ECO2_WRITE_WINS) < tests/cases/eco2_sat_write_wins.patch
	$(call eco2_bench_fails,$(ECO2_WRITE_WINS),$(ECO2_WRITE_WINS)/rtl,sat_priority,bit 0 at clamp edge;bit 8 at clamp edge;clamp neither shown by the read nor kept by the write of ones)

# the window case on a copy of the 1.2 RTL whose window after a clk reset is
# 32 cycles long
eco2-window-selftest: eco2-sources
	rm -rf $(ECO2_WINDOW32)
	mkdir -p $(ECO2_WINDOW32)
	cp -r $(ECO2_RTL) $(ECO2_WINDOW32)/
	patch -s -p1 -d $(ECO2_WINDOW32) < tests/cases/eco2_sat_window32.patch
	$(call eco2_bench_fails,$(ECO2_WINDOW32),$(ECO2_WINDOW32)/rtl,sat_window,after a clk reset changed SAT from)

eco2-writeback-selftest eco2-priority-selftest eco2-window-selftest: SIMULATION_LIMIT := 600

.PHONY: eco2-writeback-selftest eco2-priority-selftest eco2-window-selftest
