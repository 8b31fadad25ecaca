# Release 1.1: the saturation flags, as an ECO on the released 1.0 layouts
#
# The 1.0 sources and flow stay as they are. The RTL and bench changes are
# patches, applied here to a copy of rtl/ and tb/ under $(ECO1)/src, and
# the layout changes are scripted stages on the 1.0 databases.

ECO1 := $(BUILD)/eco1
ECO1_SOURCES := $(ECO1)/src
ECO1_PATCHES := eco/ncc_core_sat_rtl.patch eco/ncc_core_sat_bench.patch
ECO1_RTL := $(ECO1_SOURCES)/rtl

.PHONY: eco1-sources

# patched copy of the sources, remade when the sources or patches change
$(ECO1)/sources.sha256: FORCE
	$(call checksum,$@,$(sort $(wildcard rtl/*.v rtl/*/*.v tb/*.sv tb/*/*.sv)) $(ECO1_PATCHES),eco1)

$(ECO1_SOURCES)/stamp: $(ECO1)/sources.sha256
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb $(ECO1_SOURCES)/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SOURCES) < $$patch || exit 1; done
	touch $@

eco1-sources: $(ECO1_SOURCES)/stamp

# The cluster's spares take the 1.1 core's views and GDS, whose pins and
# outline are those of 1.0.
ECO1_CLUSTER_CORE_VIEWS := $(ECO1)/ncc_core/views
ECO1_CLUSTER_CORE_GDS := $(ECO1)/ncc_core/final.gds

include flow/eco1/core.mk
include flow/eco1/cluster.mk

# The core's ECO stages run on 8 threads; routing repeats exactly only at a
# fixed count.
$(ECO1)/ncc_core/%: LAYOUT_THREADS := 8

$(ECO1)/ncc_cluster/spares.sha256: $(ECO1)/ncc_core/views/ncc_core.lef $(ECO1)/ncc_core/final.gds

# sources and bench of 1.1 beside those of 1.0, for CI
design-core-eco1: eco1-sources
	signoff run signoff/ncc_core_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_core_eco1.design

design-cluster-eco1: eco1-sources
	signoff run signoff/ncc_cluster_eco1.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_cluster_eco1.design

# own checks on the 1.1 build
# The checks of 1.0 run again in a make of their own whose build folder
# holds the 1.1 layouts and their sign-off runs. Its layout files are taken
# as they are (-o), so that no 1.0 stage is run there, and the four-state
# runs read the patched RTL.
ECO1_ROOT := $(ECO1)/root
ECO1_CORE_RTL = $(sort $(wildcard $(ECO1_RTL)/common/*.v $(ECO1_RTL)/mem/*.v $(ECO1_RTL)/core/*.v))
ECO1_CLUSTER_RTL = $(sort $(wildcard $(ECO1_RTL)/common/*.v $(ECO1_RTL)/spine/*.v)) $(ECO1_RTL)/ncc_cluster.v $(ECO1_RTL)/core/ncc_core.v
ECO1_TAKEN := $(addprefix -o $(ECO1_ROOT)/,ncc_core/final.odb ncc_core/final.gds ncc_cluster/final.odb ncc_cluster/final.gds \
    $(foreach view,slow typical fast,ncc_core/views/ncc_core_$(view).lib))

# The links are relative and made on every run, so that a build folder
# keeps working when the checkout moves.
$(ECO1_ROOT)/stamp: $(ECO1_SOURCES)/stamp FORCE
	mkdir -p $(ECO1_ROOT)/signoff
	ln -sfn ../ncc_core $(ECO1_ROOT)/ncc_core
	ln -sfn ../ncc_cluster $(ECO1_ROOT)/ncc_cluster
	ln -sfn ../../../signoff/ncc_core_eco1 $(ECO1_ROOT)/signoff/ncc_core
	ln -sfn ../../../signoff/ncc_cluster_eco1 $(ECO1_ROOT)/signoff/ncc_cluster
	touch $@

# The spares join no chain and the H-tree is that of 1.0, so the cluster's
# chains and the H-tree stage's stamp and log are those of 1.0.
ECO1_CLUSTER_KEPT := $(ECO1)/ncc_cluster/scan_chains.txt $(ECO1)/ncc_cluster/htree.sha256 $(ECO1)/ncc_cluster/logs/htree.log

$(ECO1_CLUSTER_KEPT): $(ECO1)/ncc_cluster/%: $(CLUSTER)/%
	@mkdir -p $(@D)
	cp $< $@

own-checks-eco1: $(ECO1_ROOT)/stamp $(ECO1_CLUSTER_KEPT)
	$(MAKE) --no-print-directory -k BUILD=$(ECO1_ROOT) $(ECO1_TAKEN) \
	    CORE_RTL="$(ECO1_CORE_RTL)" CLUSTER_RTL="$(ECO1_CLUSTER_RTL)" own-checks

# Release 1.1 from committed files: the 1.0 layouts, both ECOs, both ECO
# configurations and every own check on the 1.1 build. Every step runs, and
# any failure fails the whole.
SIGNOFF_ECO1_STEPS := gds-core views-core gds-cluster eco1 eco1-cluster signoff-core-eco1 signoff-cluster-eco1 own-checks-eco1

signoff-core-eco1: eco1
	signoff run signoff/ncc_core_eco1.toml $(SIGNOFF_OPTIONS)

signoff-cluster-eco1: eco1-cluster
	signoff run signoff/ncc_cluster_eco1.toml $(SIGNOFF_OPTIONS)

signoff-eco1:
	@failed=""; \
	for step in $(SIGNOFF_ECO1_STEPS); do \
	    echo "== $$step $$(date -u +%H:%M:%S)"; \
	    $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	echo "== signoff-eco1 $$(date -u +%H:%M:%S): $${failed:-no step} failed"; \
	test -z "$$failed"

# hand-off of 1.1, in a folder of its own, by the rules of 1.0
handoff-eco1: $(ECO1_ROOT)/stamp $(ECO1_CLUSTER_KEPT)
	$(MAKE) --no-print-directory BUILD=$(ECO1_ROOT) $(ECO1_TAKEN) SIGNOFF_BUILD=$(BUILD) \
	    HANDOFF=$(abspath $(BUILD))/handoff_1_1 CORE_RTL="$(ECO1_CORE_RTL)" CLUSTER_RTL="$(ECO1_CLUSTER_RTL)" handoff-build

handoff: handoff-eco1

.PHONY: design-core-eco1 design-cluster-eco1 own-checks-eco1 handoff-eco1 signoff-core-eco1 signoff-cluster-eco1 signoff-eco1

# The cluster's comparison of the released and the new layout, on a small
# case whose H-tree node moved and whose M7 wire shifted
eco1-compare-selftest:
	checks/expect_failure.sh 'moved or changed, such as clk_node_1_0;2 shapes on M7 differ' \
	    python3 flow/eco1/cluster_compare.py tests/cases/eco1_cluster/released.def tests/cases/eco1_cluster/moved_htree.def \
	    --removed tests/cases/eco1_cluster/removed_fillers.txt --report $(ECO1)/selftest_compare.rpt

.PHONY: eco1-compare-selftest

# The bench's priority assertion on a copy of the 1.1 RTL in which the
# clearing write wins over a clamp in its own cycle. The simulator ends with
# 0 after BENCH FAIL, so the run passes only on BENCH PASS.
ECO1_WRITE_WINS := $(ECO1)/write_wins

eco1-priority-selftest: eco1-sources
	rm -rf $(ECO1_WRITE_WINS)
	mkdir -p $(ECO1_WRITE_WINS)
	cp -r $(ECO1_SOURCES)/rtl $(ECO1_WRITE_WINS)/
	patch -s -p1 -d $(ECO1_WRITE_WINS) < tests/cases/eco1_sat_write_wins.patch
	@printf '%s\n' $(SRAM_MODELS) $(ECO1_WRITE_WINS)/rtl/common/*.v $(ECO1_WRITE_WINS)/rtl/mem/*.v $(ECO1_WRITE_WINS)/rtl/core/*.v \
	    $(ECO1_SOURCES)/tb/model/ncc_core_model.sv $(ECO1_SOURCES)/tb/ncc_core_tb.sv +test=sat_priority +period_ns=1.176 > $(ECO1_WRITE_WINS)/bench.f
	checks/expect_failure.sh 'clamp neither shown by the read nor kept by the write' \
	    sh -c '$(call simulate,$(ECO1_WRITE_WINS)/bench.f,ncc_core_tb,1) > $(ECO1_WRITE_WINS)/bench.log 2>&1; \
	        cat $(ECO1_WRITE_WINS)/bench.log; grep -q "^BENCH PASS" $(ECO1_WRITE_WINS)/bench.log'

eco1-priority-selftest: SIMULATION_LIMIT := 600

.PHONY: eco1-priority-selftest
