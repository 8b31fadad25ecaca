# ncc_cluster release 1.1: spare sets in the spine of the released routed cluster

# The released cluster is read, never rebuilt from here: its files are
# checksummed as inputs but are no prerequisites, so that no 1.0 rule runs.
# The core's views and GDS are the released ones until the 1.1 core's are
# passed in, with the same pins and outline.
ECO1_CLUSTER := $(BUILD)/eco1/ncc_cluster
ECO1_CLUSTER_START := $(BUILD)/ncc_cluster
ECO1_CLUSTER_CORE_VIEWS ?= $(BUILD)/ncc_core/views
ECO1_CLUSTER_CORE_LEF ?= $(ECO1_CLUSTER_CORE_VIEWS)/ncc_core.lef
ECO1_CLUSTER_CORE_GDS ?= $(BUILD)/ncc_core/final.gds
ECO1_CLUSTER_REPORTS := $(ECO1_CLUSTER)/reports
ECO1_CLUSTER_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO1_CLUSTER_SETTINGS := flow/eco1/cluster_config.tcl flow/cluster/config.tcl flow/cluster/cores.tcl
ECO1_CLUSTER_LAYOUT := CORE_VIEWS=$(ECO1_CLUSTER_CORE_VIEWS) ECO_REPORTS=$(ECO1_CLUSTER_REPORTS)

# $(call eco1_cluster_inputs,FILES): fails on a missing input, then checksums
define eco1_cluster_inputs
@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
$(call checksum,$@,$(1),$(TOOL_VERSIONS))
endef

# Spares on the released database
$(ECO1_CLUSTER)/spares.sha256: FORCE
	$(call eco1_cluster_inputs,$(ECO1_CLUSTER_START)/final.odb flow/eco1/cluster_spares.tcl $(ECO1_CLUSTER_SETTINGS))

$(ECO1_CLUSTER)/spares.odb: $(ECO1_CLUSTER)/spares.sha256
	@mkdir -p $(ECO1_CLUSTER)/logs
	$(ECO1_CLUSTER_LAYOUT) IN_DB=$(ECO1_CLUSTER_START)/final.odb OUT_DB=$@ OUT_DEF=$(ECO1_CLUSTER)/spares.def \
	$(call layout,flow/eco1/cluster_spares.tcl,$(ECO1_CLUSTER)/logs/spares.log)

$(ECO1_CLUSTER)/spares.def: $(ECO1_CLUSTER)/spares.odb

# $(call eco1_cluster_shapes,NAME): every signal shape of NAME.def, sorted
eco1_cluster_shapes = $(ECO1_CLUSTER_LAYOUT) IN_DEF=$(ECO1_CLUSTER)/$(1).def OUT_SHAPES=$(ECO1_CLUSTER)/$(1)_shapes.txt \
	$(call layout,flow/eco1/cluster_shapes.tcl,$(ECO1_CLUSTER)/logs/$(1)_shapes.log)

# Tie nets routed with every released wire held
# The scratch DEF has every routed net as a special net, which the router
# neither moves nor reroutes; only the wiring of the new nets is kept.
$(ECO1_CLUSTER)/ties.sha256: $(ECO1_CLUSTER)/spares.def FORCE
	$(call eco1_cluster_inputs,$(ECO1_CLUSTER)/spares.def $(ECO1_CLUSTER_CORE_LEF) flow/eco1/cluster_def.py flow/eco1/cluster_hold.py flow/eco1/cluster_shapes.tcl flow/eco1/cluster_route.tcl $(ECO1_CLUSTER_SETTINGS))

$(ECO1_CLUSTER)/ties.def: $(ECO1_CLUSTER)/ties.sha256
	@mkdir -p $(ECO1_CLUSTER)/logs $(ECO1_CLUSTER_REPORTS)
	python3 -B flow/eco1/cluster_hold.py $(ECO1_CLUSTER)/spares.def $(ECO1_CLUSTER)/scratch.def \
	    --tech-lef $(ECO1_CLUSTER_TECH_LEF) --report $(ECO1_CLUSTER_REPORTS)/held.rpt
	$(call eco1_cluster_shapes,spares)
	$(call eco1_cluster_shapes,scratch)
	cmp -s $(ECO1_CLUSTER)/spares_shapes.txt $(ECO1_CLUSTER)/scratch_shapes.txt || \
	    { echo "the scratch layout's shapes differ from the spares' layout"; exit 1; }
	$(ECO1_CLUSTER_LAYOUT) IN_DEF=$(ECO1_CLUSTER)/scratch.def OUT_DEF=$@ \
	$(call layout,flow/eco1/cluster_route.tcl,$(ECO1_CLUSTER)/logs/route.log)

# Final database, DEF and netlist from the released DEF with the new wiring
$(ECO1_CLUSTER)/final.sha256: $(ECO1_CLUSTER)/ties.def FORCE
	$(call eco1_cluster_inputs,$(ECO1_CLUSTER)/spares.def $(ECO1_CLUSTER)/ties.def $(ECO1_CLUSTER_CORE_LEF) flow/eco1/cluster_def.py flow/eco1/cluster_splice.py flow/eco1/cluster_finish.tcl $(ECO1_CLUSTER_SETTINGS))

$(ECO1_CLUSTER)/final.odb: $(ECO1_CLUSTER)/final.sha256
	@mkdir -p $(ECO1_CLUSTER)/logs
	python3 -B flow/eco1/cluster_splice.py $(ECO1_CLUSTER)/spares.def $(ECO1_CLUSTER)/ties.def $(ECO1_CLUSTER)/patched.def \
	    --report $(ECO1_CLUSTER_REPORTS)/splice.rpt
	$(ECO1_CLUSTER_LAYOUT) IN_DEF=$(ECO1_CLUSTER)/patched.def OUT_DB=$@ OUT_DEF=$(ECO1_CLUSTER)/final.def \
	    OUT_NETLIST=$(ECO1_CLUSTER)/final.v \
	$(call layout,flow/eco1/cluster_finish.tcl,$(ECO1_CLUSTER)/logs/finish.log)

$(ECO1_CLUSTER)/final.def $(ECO1_CLUSTER)/final.v: $(ECO1_CLUSTER)/final.odb

# GDS, by the released merge with the core's own layout
$(ECO1_CLUSTER)/gds.sha256: $(ECO1_CLUSTER)/final.odb FORCE
	$(call eco1_cluster_inputs,$(ECO1_CLUSTER)/final.def $(ECO1_CLUSTER_CORE_LEF) $(ECO1_CLUSTER_CORE_GDS) flow/cluster/gds_merge.py)

$(ECO1_CLUSTER)/final.gds: $(ECO1_CLUSTER)/gds.sha256
	DEF=$(ECO1_CLUSTER)/final.def GDS=$@ CORE_LEF=$(ECO1_CLUSTER_CORE_LEF) CORE_GDS=$(ECO1_CLUSTER_CORE_GDS) \
	    klayout -zz -r flow/cluster/gds_merge.py > $(ECO1_CLUSTER)/logs/gds.log 2>&1 || { tail -20 $(ECO1_CLUSTER)/logs/gds.log; exit 1; }

# What stayed: the released and the new DEF compared
$(ECO1_CLUSTER)/frozen.sha256: $(ECO1_CLUSTER)/final.odb FORCE
	$(call eco1_cluster_inputs,$(ECO1_CLUSTER_START)/final.def $(ECO1_CLUSTER)/final.def $(ECO1_CLUSTER_REPORTS)/removed_fillers.txt flow/eco1/cluster_def.py flow/eco1/cluster_compare.py)

$(ECO1_CLUSTER_REPORTS)/frozen.rpt: $(ECO1_CLUSTER)/frozen.sha256
	python3 -B flow/eco1/cluster_compare.py $(ECO1_CLUSTER_START)/final.def $(ECO1_CLUSTER)/final.def \
	    --removed $(ECO1_CLUSTER_REPORTS)/removed_fillers.txt --report $@

.PHONY: eco1-spares-cluster eco1-route-cluster eco1-finish-cluster eco1-gds-cluster eco1-compare-cluster eco1-cluster
eco1-spares-cluster: $(ECO1_CLUSTER)/spares.odb
eco1-route-cluster: $(ECO1_CLUSTER)/ties.def
eco1-finish-cluster: $(ECO1_CLUSTER)/final.odb
eco1-gds-cluster: $(ECO1_CLUSTER)/final.gds
eco1-compare-cluster: $(ECO1_CLUSTER_REPORTS)/frozen.rpt
eco1-cluster: eco1-gds-cluster eco1-compare-cluster
