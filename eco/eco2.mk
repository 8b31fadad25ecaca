# Release 1.2: SAT write one to clear, as a metal-only ECO on the 1.1 core
#
# The 1.0 and 1.1 sources, patches and flows stay as they are. The 1.2 RTL
# and bench changes are a second set of patches, applied after those of 1.1
# to a copy of rtl/ and tb/ under $(ECO2)/src. The layout change rewires
# 1.1 spare cells on the 1.1 core database; no cell is added, removed, moved
# or resized.

ECO2 := $(BUILD)/eco2
ECO2_SOURCES := $(ECO2)/src
ECO2_PATCHES := $(ECO1_PATCHES) eco/ncc_core_sat_w1c_rtl.patch eco/ncc_core_sat_w1c_bench.patch
ECO2_RTL := $(ECO2_SOURCES)/rtl

.PHONY: eco2-sources

# patched copy of the sources, remade when the sources or patches change
$(ECO2)/sources.sha256: FORCE
	$(call checksum,$@,$(sort $(wildcard rtl/*.v rtl/*/*.v tb/*.sv tb/*/*.sv)) $(ECO2_PATCHES),eco2)

$(ECO2_SOURCES)/stamp: $(ECO2)/sources.sha256
	rm -rf $(ECO2_SOURCES)
	mkdir -p $(ECO2_SOURCES)
	cp -r rtl tb $(ECO2_SOURCES)/
	for patch in $(ECO2_PATCHES); do patch -s -p1 -d $(ECO2_SOURCES) < $$patch || exit 1; done
	touch $@

eco2-sources: $(ECO2_SOURCES)/stamp

# sources and bench of 1.2 beside those of 1.0 and 1.1, for CI
design-core-eco2: eco2-sources
	signoff run signoff/ncc_core_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_core_eco2.design

design-cluster-eco2: eco2-sources
	signoff run signoff/ncc_cluster_eco2.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_cluster_eco2.design

.PHONY: design-core-eco2 design-cluster-eco2
include eco/eco2_bench.mk

include flow/eco2/core.mk
$(ECO2)/ncc_core/%: LAYOUT_THREADS := 8
include flow/eco2/maps.mk
