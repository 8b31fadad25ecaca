# ncc_cluster release 1.2: the 1.1 layout as it is, streamed with the 1.2 core

# The 1.1 layout is read, never rebuilt from here: its files are checksummed
# as inputs but are no prerequisites, so that no 1.1 rule runs. The core's
# pins and outline are those of 1.1, so only the GDS is made anew.
ECO2_CLUSTER := $(ECO2)/ncc_cluster
ECO2_CLUSTER_START := $(ECO1)/ncc_cluster
ECO2_CLUSTER_CORE_VIEWS ?= $(ECO2)/ncc_core/views
ECO2_CLUSTER_CORE_LEF ?= $(ECO2_CLUSTER_CORE_VIEWS)/ncc_core.lef
ECO2_CLUSTER_CORE_GDS ?= $(ECO2)/ncc_core/final.gds
ECO2_CLUSTER_LAYOUT := final.def final.odb final.v

# $(call eco2_cluster_inputs,FILES): fails on a missing input, then checksums
define eco2_cluster_inputs
@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
$(call checksum,$@,$(1),$(TOOL_VERSIONS))
endef

# $(call same_file,COPY,ORIGINAL)
same_file = cmp -s $(2) $(1) || { echo "FAIL $(1) differs from $(2)"; false; }

# layout of 1.1, copied and compared
$(ECO2_CLUSTER)/final.sha256: FORCE
	$(call eco2_cluster_inputs,$(addprefix $(ECO2_CLUSTER_START)/,$(ECO2_CLUSTER_LAYOUT)))

$(ECO2_CLUSTER)/final.odb: $(ECO2_CLUSTER)/final.sha256
	@mkdir -p $(ECO2_CLUSTER)/logs
	@for file in $(ECO2_CLUSTER_LAYOUT); do \
	    echo "cp $(ECO2_CLUSTER_START)/$$file $(ECO2_CLUSTER)/$$file"; \
	    if ! cp $(ECO2_CLUSTER_START)/$$file $(ECO2_CLUSTER)/$$file || ! { $(call same_file,$(ECO2_CLUSTER)/$$file,$(ECO2_CLUSTER_START)/$$file); }; then \
	        rm -f $(addprefix $(ECO2_CLUSTER)/,$(ECO2_CLUSTER_LAYOUT)); exit 1; \
	    fi; \
	done
	@echo "$(ECO2_CLUSTER): $(ECO2_CLUSTER_LAYOUT) equal those of $(ECO2_CLUSTER_START) byte for byte"

$(ECO2_CLUSTER)/final.def $(ECO2_CLUSTER)/final.v: $(ECO2_CLUSTER)/final.odb

# The chains and the H-tree stage's stamp and log are those of 1.0, which
# 1.1 carried, read in the same way.
ECO2_CLUSTER_KEPT_FILES := scan_chains.txt htree.sha256 logs/htree.log
ECO2_CLUSTER_KEPT := $(addprefix $(ECO2_CLUSTER)/,$(ECO2_CLUSTER_KEPT_FILES))

$(ECO2_CLUSTER)/kept.sha256: FORCE
	$(call eco2_cluster_inputs,$(addprefix $(CLUSTER)/,$(ECO2_CLUSTER_KEPT_FILES)))

$(ECO2_CLUSTER_KEPT) &: $(ECO2_CLUSTER)/kept.sha256
	@mkdir -p $(ECO2_CLUSTER)/logs
	for file in $(ECO2_CLUSTER_KEPT_FILES); do cp $(CLUSTER)/$$file $(ECO2_CLUSTER)/$$file || exit 1; done

# GDS, by the released merge with the 1.2 core's own layout
$(ECO2_CLUSTER)/gds.sha256: $(ECO2_CLUSTER)/final.odb $(ECO2_CLUSTER_CORE_LEF) $(ECO2_CLUSTER_CORE_GDS) FORCE
	$(call eco2_cluster_inputs,$(ECO2_CLUSTER)/final.def $(ECO2_CLUSTER_CORE_LEF) $(ECO2_CLUSTER_CORE_GDS) flow/cluster/gds_merge.py)

$(ECO2_CLUSTER)/final.gds: $(ECO2_CLUSTER)/gds.sha256
	DEF=$(ECO2_CLUSTER)/final.def GDS=$@ CORE_LEF=$(ECO2_CLUSTER_CORE_LEF) CORE_GDS=$(ECO2_CLUSTER_CORE_GDS) \
	    klayout -zz -r flow/cluster/gds_merge.py > $(ECO2_CLUSTER)/logs/gds.log 2>&1 || { tail -20 $(ECO2_CLUSTER)/logs/gds.log; exit 1; }

.PHONY: eco2-copy-cluster eco2-gds-cluster eco2-cluster eco2-cluster-selftest
eco2-copy-cluster: $(ECO2_CLUSTER)/final.odb
eco2-gds-cluster: $(ECO2_CLUSTER)/final.gds
eco2-cluster: eco2-copy-cluster eco2-gds-cluster $(ECO2_CLUSTER_KEPT)

# the comparison of the copies, on two layouts whose H-tree differs
eco2-cluster-selftest:
	checks/expect_failure.sh 'moved_htree.def differs from tests/cases/eco1_cluster/released.def' \
	    sh -c '$(call same_file,tests/cases/eco1_cluster/moved_htree.def,tests/cases/eco1_cluster/released.def)'
