# Release 3.0: the six-engine derivative at 850 MHz
#
# The RTL is that of 2.0 (rtl_1ghz/) with one patch, which sets the core's
# engine count to six, and the bench is the 1.2 bench, since the clock is
# that of 1.x again. Both are copied under $(SIX_SOURCES).

SIX := $(BUILD)/6e
SIX_SOURCES := $(SIX)/src
SIX_RTL := $(SIX_SOURCES)/rtl
SIX_RTL_PATCHES := derivative/engines_6.patch
SIX_BENCH_PATCHES := eco/ncc_core_sat_bench.patch eco/ncc_core_sat_w1c_bench.patch

.PHONY: six-sources design-core-6e design-cluster-6e

# patched copy of the sources, remade when the sources or patches change
$(SIX)/sources.sha256: FORCE
	$(call checksum,$@,$(sort $(wildcard rtl_1ghz/*.v rtl_1ghz/*/*.v tb/*.sv tb/*/*.sv)) $(SIX_RTL_PATCHES) $(SIX_BENCH_PATCHES),six)

$(SIX_SOURCES)/stamp: $(SIX)/sources.sha256
	rm -rf $(SIX_SOURCES)
	mkdir -p $(SIX_SOURCES)
	cp -r rtl_1ghz $(SIX_RTL)
	cp -r tb $(SIX_SOURCES)/tb
	for patch in $(SIX_RTL_PATCHES) $(SIX_BENCH_PATCHES); do patch -s -p1 -d $(SIX_SOURCES) < $$patch || exit 1; done
	touch $@

six-sources: $(SIX_SOURCES)/stamp

# sources, bench, coverage and mutants of 3.0, for CI
design-core-6e: six-sources
	signoff run signoff/ncc_core_6e.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_core_6e.design

design-cluster-6e: six-sources
	signoff run signoff/ncc_cluster_6e.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_cluster_6e.design
