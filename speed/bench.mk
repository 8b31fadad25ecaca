# Release 2.0: the 1.2 function at a clk period of 1.0 ns
#
# The RTL is rtl_1ghz/. The bench is the 1.2 bench with one more patch,
# which moves the window case's frames to the clk cycles that they took at
# 1.176 ns. Both are copied under $(SPEED_SOURCES).

SPEED := $(BUILD)/1ghz
SPEED_SOURCES := $(SPEED)/src
SPEED_BENCH_PATCHES := eco/ncc_core_sat_bench.patch eco/ncc_core_sat_w1c_bench.patch speed/bench_1ghz.patch
SPEED_BENCH_FILES = $(SPEED_SOURCES)/tb/model/ncc_core_model.sv $(SPEED_SOURCES)/tb/ncc_core_tb.sv

.PHONY: speed-sources speed-window-selftest speed-bench-850 speed-bench-1ghz

# patched copy of the sources, remade when the sources or patches change
$(SPEED)/sources.sha256: FORCE
	$(call checksum,$@,$(sort $(wildcard rtl_1ghz/*.v rtl_1ghz/*/*.v tb/*.sv tb/*/*.sv)) $(SPEED_BENCH_PATCHES),speed)

$(SPEED_SOURCES)/stamp: $(SPEED)/sources.sha256
	rm -rf $(SPEED_SOURCES)
	mkdir -p $(SPEED_SOURCES)
	cp -r rtl_1ghz $(SPEED_SOURCES)/rtl
	cp -r tb $(SPEED_SOURCES)/tb
	for patch in $(SPEED_BENCH_PATCHES); do patch -s -p1 -d $(SPEED_SOURCES) < $$patch || exit 1; done
	touch $@

speed-sources: $(SPEED_SOURCES)/stamp

# $(call speed_bench_runs,FOLDER,RTL,DESIGN,PERIOD[,PATTERN]) runs the bench
# runs of DESIGN, or those whose plusargs match PATTERN, one folder each. A
# run passes on BENCH PASS and exit 0 together, because the simulator ends
# with 0 after BENCH FAIL too.
define speed_bench_runs
	rm -rf $(1)
	mkdir -p $(1)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(3) \
	    $(if $(5),| grep -E -- '$(5)') > $(1)/runs.txt
	@test -s $(1)/runs.txt || { echo "no run of $(3)$(if $(5), matches $(5))"; exit 1; }
	@failed=0; run=0; \
	while read -r plusargs; do \
	    run=$$((run + 1)); \
	    folder=$(1)/run$$run; \
	    mkdir -p $$folder; \
	    printf '%s\n' $(SRAM_MODELS) $(2)/common/*.v $(2)/mem/*.v $(2)/core/*.v $(SPEED_BENCH_FILES) \
	        $$plusargs +period_ns=$(4) > $$folder/bench.f; \
	    $(call simulate,$$folder/bench.f,ncc_core_tb,1) < /dev/null > $$folder/bench.log 2>&1; \
	    status=$$?; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$folder/bench.log | tail -1); \
	    echo "$$plusargs +period_ns=$(4): $${verdict:-no verdict}, exit $$status"; \
	    grep -E '^(window case|ERROR)' $$folder/bench.log; \
	    if [ "$$verdict" != "BENCH PASS" ] || [ $$status -ne 0 ]; then \
	        failed=$$((failed + 1)); \
	        tail -5 $$folder/bench.log; \
	    fi; \
	done < $(1)/runs.txt; \
	echo "$$run runs, $$failed failed"; \
	test $$failed -eq 0
endef

# the window case at 1.0 ns on a copy of the 2.0 RTL whose window after a clk
# reset is 32 cycles long
SPEED_WINDOW32 := $(SPEED)/window32

speed-window-selftest: speed-sources
	rm -rf $(SPEED_WINDOW32)
	mkdir -p $(SPEED_WINDOW32)
	cp -r rtl_1ghz $(SPEED_WINDOW32)/rtl
	patch -s -p1 -d $(SPEED_WINDOW32) < tests/cases/eco2_sat_window32.patch || \
	    { echo "tests/cases/eco2_sat_window32.patch does not apply to rtl_1ghz"; exit 1; }
	@printf '%s\n' $(SRAM_MODELS) $(SPEED_WINDOW32)/rtl/common/*.v $(SPEED_WINDOW32)/rtl/mem/*.v \
	    $(SPEED_WINDOW32)/rtl/core/*.v $(SPEED_BENCH_FILES) +test=sat_window +period_ns=1.0 > $(SPEED_WINDOW32)/bench.f
	checks/expect_failure.sh 'after a clk reset changed SAT from' \
	    sh -c '$(call simulate,$(SPEED_WINDOW32)/bench.f,ncc_core_tb,1) > $(SPEED_WINDOW32)/bench.log 2>&1; \
	        cat $(SPEED_WINDOW32)/bench.log; grep -q "^BENCH PASS" $(SPEED_WINDOW32)/bench.log'

# The 2.0 bench on the 1.2 RTL: every core run of 1.2 at 1.176 ns, where the
# patch must leave the window case as it was, and the run with the window
# case at 1.0 ns. The patch changes only the core bench.
speed-bench-850: speed-sources eco2-sources
	$(call speed_bench_runs,$(SPEED)/bench_850,$(ECO2_RTL),designs/ncc_core_eco2.json,1.176)

speed-bench-1ghz: speed-sources eco2-sources
	$(call speed_bench_runs,$(SPEED)/bench_1ghz,$(ECO2_RTL),designs/ncc_core_eco2.json,1.0,sat_window)

speed-window-selftest speed-bench-850 speed-bench-1ghz: SIMULATION_LIMIT := 600

# sources and bench of 2.0 beside those of 1.x, for CI
design-core-1ghz: speed-sources
	signoff run signoff/ncc_core_1ghz.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_core_1ghz.design

design-cluster-1ghz: speed-sources
	signoff run signoff/ncc_cluster_1ghz.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_cluster_1ghz.design

.PHONY: design-core-1ghz design-cluster-1ghz
