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

include flow/eco2/cluster.mk

# own checks on the 1.2 build
# The checks of 1.0 run again in a make of their own whose build folder
# holds the 1.2 layouts and their sign-off runs, as for 1.1: its layout
# files are taken as they are (-o), and the four-state runs read the 1.2
# sources.
ECO2_ROOT := $(ECO2)/root
ECO2_CORE_RTL = $(sort $(wildcard $(ECO2_RTL)/common/*.v $(ECO2_RTL)/mem/*.v $(ECO2_RTL)/core/*.v))
ECO2_CLUSTER_RTL = $(sort $(wildcard $(ECO2_RTL)/common/*.v $(ECO2_RTL)/spine/*.v)) $(ECO2_RTL)/ncc_cluster.v $(ECO2_RTL)/core/ncc_core.v
ECO2_TAKEN := $(addprefix -o $(ECO2_ROOT)/,ncc_core/final.odb ncc_core/final.gds ncc_cluster/final.odb ncc_cluster/final.gds \
    $(foreach view,slow typical fast,ncc_core/views/ncc_core_$(view).lib))

# The links are relative and made on every run, so that a build folder
# keeps working when the checkout moves.
$(ECO2_ROOT)/stamp: $(ECO2_SOURCES)/stamp FORCE
	mkdir -p $(ECO2_ROOT)/signoff
	ln -sfn ../ncc_core $(ECO2_ROOT)/ncc_core
	ln -sfn ../ncc_cluster $(ECO2_ROOT)/ncc_cluster
	ln -sfn ../../../signoff/ncc_core_eco2 $(ECO2_ROOT)/signoff/ncc_core
	ln -sfn ../../../signoff/ncc_cluster_eco2 $(ECO2_ROOT)/signoff/ncc_cluster
	touch $@

# The 1.2 core moves no cell, so its scan chains are those of 1.1.
ECO2_CORE_CHAINS := $(ECO2)/ncc_core/scan_chains.txt

$(ECO2_CORE_CHAINS): FORCE
	@mkdir -p $(@D)
	@cmp -s $(ECO1)/ncc_core/scan_chains.txt $@ || cp $(ECO1)/ncc_core/scan_chains.txt $@

own-checks-eco2: $(ECO2_ROOT)/stamp $(ECO2_CLUSTER_KEPT) $(ECO2_CORE_CHAINS)
	$(MAKE) --no-print-directory -k BUILD=$(ECO2_ROOT) $(ECO2_TAKEN) \
	    CORE_RTL="$(ECO2_CORE_RTL)" CLUSTER_RTL="$(ECO2_CLUSTER_RTL)" own-checks

# Release 1.2 from committed files: the 1.0 and 1.1 layouts, the core's ECO,
# the cluster around it, both 1.2 configurations and every own check on the
# 1.2 build. Every step runs, and any failure fails the whole.
SIGNOFF_ECO2_STEPS := gds-core views-core gds-cluster eco1 eco1-cluster eco2 eco2-cluster signoff-core-eco2 \
    signoff-cluster-eco2 own-checks-eco2

signoff-cluster-eco2: eco2-cluster
	signoff run signoff/ncc_cluster_eco2.toml $(SIGNOFF_OPTIONS)

signoff-eco2:
	@failed=""; \
	for step in $(SIGNOFF_ECO2_STEPS); do \
	    echo "== $$step $$(date -u +%H:%M:%S)"; \
	    $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	echo "== signoff-eco2 $$(date -u +%H:%M:%S): $${failed:-no step} failed"; \
	test -z "$$failed"

# hand-off of 1.2, by the rules of 1.0, with the spare maps of both levels
# and the masks that differ from 1.1
# The cluster's layout and its power grid are those of 1.0, so the committed
# bump list is taken as it is.
ECO2_MAPS := $(ECO2)/maps
ECO2_SPARE_MAPS := $(ECO2_MAPS)/ncc_core_1_2.spares $(ECO2_MAPS)/ncc_cluster_1_2.spares
ECO2_MASK_LISTS := $(ECO2_MAPS)/ncc_core.masks $(ECO2_MAPS)/ncc_cluster.masks

handoff-eco2: $(ECO2_ROOT)/stamp $(ECO2_CLUSTER_KEPT) eco2-spare-maps eco2-masks
	$(MAKE) --no-print-directory BUILD=$(ECO2_ROOT) $(ECO2_TAKEN) -o signoff/ncc_cluster_bumps.toml SIGNOFF_BUILD=$(BUILD) \
	    HANDOFF=$(abspath $(BUILD))/handoff_1_2 CORE_RTL="$(ECO2_CORE_RTL)" CLUSTER_RTL="$(ECO2_CLUSTER_RTL)" \
	    HANDOFF_CORE_GDS_TARGET=eco2 HANDOFF_CORE_VIEWS_TARGET=eco2 HANDOFF_CLUSTER_GDS_TARGET=eco2-cluster \
	    HANDOFF_CLUSTER_GDS_STAMP=$(ECO2_ROOT)/ncc_cluster/gds.sha256 \
	    HANDOFF_SPARE_MAPS="$(abspath $(ECO2_SPARE_MAPS))" HANDOFF_SPARE_MAPS_TARGET=eco2-spare-maps \
	    HANDOFF_MASK_LISTS="$(abspath $(ECO2_MASK_LISTS))" HANDOFF_MASK_LISTS_TARGET=eco2-masks handoff-build

handoff: handoff-eco2

.PHONY: own-checks-eco2 signoff-cluster-eco2 signoff-eco2 handoff-eco2
