# Release 2.0 cluster at a clk period of 1.0 ns, on the 2.0 core
#
# The core's views, GDS and constraints are variables, so that the flow can
# also run on a trial core and draft constraints.

SPEED ?= $(BUILD)/1ghz
SPEED_CLUSTER ?= $(SPEED)/ncc_cluster
SPEED_CLUSTER_CORE ?= $(SPEED)/ncc_core
SPEED_CLUSTER_CORE_VIEWS ?= $(SPEED_CLUSTER_CORE)/views
SPEED_CLUSTER_CORE_GDS ?= $(SPEED_CLUSTER_CORE)/final.gds
SPEED_CLUSTER_SDC ?= sdc/ncc_cluster_1ghz.sdc
SPEED_CLUSTER_CORE_SDC ?= sdc/ncc_core_1ghz.sdc
SPEED_CLUSTER_RTL := rtl_1ghz
SPEED_CLUSTER_NETLIST := $(SPEED_CLUSTER)/synth/ncc_cluster.v
SPEED_CLUSTER_CORE_LEF := $(SPEED_CLUSTER_CORE_VIEWS)/ncc_core.lef

# The released cluster whose abstract 2.0 must keep
SPEED_CLUSTER_RELEASED ?= $(CLUSTER)
SPEED_CLUSTER_RELEASED_BUMPS ?= signoff/ncc_cluster_bumps.toml

.PHONY: synth-cluster-1ghz floorplan-cluster-1ghz place-cluster-1ghz stitch-cluster-1ghz htree-cluster-1ghz \
        spares-cluster-1ghz ports-cluster-1ghz cts-cluster-1ghz route-cluster-1ghz finish-cluster-1ghz gds-cluster-1ghz \
        bumps-cluster-1ghz picture-cluster-1ghz reports-cluster-1ghz check-abstract-cluster-1ghz \
        check-abstract-cluster-1ghz-selftest

# $(call speed_cluster_inputs,FILES): fails on a missing input, then checksums
define speed_cluster_inputs
@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
$(call checksum,$@,$(1),$(TOOL_VERSIONS))
endef

# synthesis, against the 2.0 core's slow view
SPEED_CLUSTER_RTL_FILES := $(sort $(wildcard $(SPEED_CLUSTER_RTL)/common/*.v $(SPEED_CLUSTER_RTL)/spine/*.v)) \
    $(SPEED_CLUSTER_RTL)/ncc_cluster.v

$(SPEED_CLUSTER)/synth/inputs.sha256: $(SPEED_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib FORCE
	$(call speed_cluster_inputs,$(SPEED_CLUSTER_RTL_FILES) $(SPEED_CLUSTER_SDC) tools/synth.tcl $(SPEED_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib)

$(SPEED_CLUSTER_NETLIST): $(SPEED_CLUSTER)/synth/inputs.sha256
	export RTL_ROOT=$(SPEED_CLUSTER_RTL) CORE_VIEW=$(SPEED_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib; \
	    $(call synthesize,ncc_cluster,$(SPEED_CLUSTER)/synth,$(SPEED_CLUSTER_SDC))

synth-cluster-1ghz: $(SPEED_CLUSTER_NETLIST)

# layout, one script a stage in flow/cluster_1ghz, most of them the 850 MHz ones
SPEED_CLUSTER_LAYOUT = CLUSTER_NETLIST=$(SPEED_CLUSTER_NETLIST) CLUSTER_SDC=$(SPEED_CLUSTER_SDC) \
    CLUSTER_RESULTS=$(SPEED_CLUSTER) CORE_VIEWS=$(SPEED_CLUSTER_CORE_VIEWS) LAYOUT_THREADS=$(LAYOUT_THREADS)
SPEED_CLUSTER_SETTINGS := $(wildcard flow/cluster_1ghz/config.tcl flow/cluster/config.tcl flow/cluster/cores.tcl flow/common/*.tcl)
SPEED_CLUSTER_CLOCK := flow/cluster/clock.tcl flow/cluster/corners.tcl $(SPEED_CLUSTER_CORE_VIEWS)/ncc_core_fast.lib

# $(call speed_cluster_stage,STAGE,INPUT_DB[,MORE_INPUTS[,RESULT]])
define speed_cluster_stage
$(SPEED_CLUSTER)/$(or $(4),$(1)).sha256: $(2) $(SPEED_CLUSTER_CORE_LEF) $(SPEED_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib FORCE
	$$(call speed_cluster_inputs,$(2) $(SPEED_CLUSTER_SDC) $(SPEED_CLUSTER_CORE_LEF) $(SPEED_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib \
	    flow/cluster_1ghz/$(1).tcl $(SPEED_CLUSTER_SETTINGS) $(3))

$(SPEED_CLUSTER)/$(or $(4),$(1)).odb: $(SPEED_CLUSTER)/$(or $(4),$(1)).sha256
	@mkdir -p $(SPEED_CLUSTER)/logs
	$(SPEED_CLUSTER_LAYOUT) IN_DB=$(2) OUT_DB=$(SPEED_CLUSTER)/$(or $(4),$(1)).odb \
	    OUT_DEF=$(SPEED_CLUSTER)/$(or $(4),$(1)).def OUT_NETLIST=$(SPEED_CLUSTER)/$(or $(4),$(1)).v \
	$$(call layout,flow/cluster_1ghz/$(1).tcl,$(SPEED_CLUSTER)/logs/$(or $(4),$(1)).log)

$(SPEED_CLUSTER)/$(or $(4),$(1)).def: $(SPEED_CLUSTER)/$(or $(4),$(1)).odb
endef

$(eval $(call speed_cluster_stage,floorplan,$(SPEED_CLUSTER_NETLIST)))
$(eval $(call speed_cluster_stage,pdn,$(SPEED_CLUSTER)/floorplan.odb))
$(eval $(call speed_cluster_stage,scan_swap,$(SPEED_CLUSTER)/pdn.odb))
$(eval $(call speed_cluster_stage,place,$(SPEED_CLUSTER)/scan_swap.odb))
$(eval $(call speed_cluster_stage,stitch,$(SPEED_CLUSTER)/place.odb))
$(eval $(call speed_cluster_stage,htree,$(SPEED_CLUSTER)/stitch.odb,$(SPEED_CLUSTER_CLOCK)))
$(eval $(call speed_cluster_stage,spares,$(SPEED_CLUSTER)/htree.odb,flow/cluster/clock.tcl))
$(eval $(call speed_cluster_stage,ports,$(SPEED_CLUSTER)/spares.odb))
$(eval $(call speed_cluster_stage,cts,$(SPEED_CLUSTER)/ports.odb,$(SPEED_CLUSTER_CLOCK)))
$(eval $(call speed_cluster_stage,route,$(SPEED_CLUSTER)/cts.odb,$(SPEED_CLUSTER_CLOCK)))
$(eval $(call speed_cluster_stage,finish,$(SPEED_CLUSTER)/route.odb,$(SPEED_CLUSTER_CLOCK),final))

# GDS with the 2.0 core's own layout in all eight places
$(SPEED_CLUSTER)/gds.sha256: $(SPEED_CLUSTER)/final.odb $(SPEED_CLUSTER_CORE_GDS) FORCE
	$(call speed_cluster_inputs,$(SPEED_CLUSTER)/final.def $(SPEED_CLUSTER_CORE_LEF) $(SPEED_CLUSTER_CORE_GDS) flow/cluster_1ghz/gds_merge.py)

$(SPEED_CLUSTER)/final.gds: $(SPEED_CLUSTER)/gds.sha256
	DEF=$(SPEED_CLUSTER)/final.def GDS=$@ CORE_LEF=$(SPEED_CLUSTER_CORE_LEF) CORE_GDS=$(SPEED_CLUSTER_CORE_GDS) \
	    klayout -zz -r flow/cluster_1ghz/gds_merge.py > $(SPEED_CLUSTER)/logs/gds.log 2>&1 || { tail -20 $(SPEED_CLUSTER)/logs/gds.log; exit 1; }

floorplan-cluster-1ghz: $(SPEED_CLUSTER)/floorplan.odb
place-cluster-1ghz: $(SPEED_CLUSTER)/place.odb
stitch-cluster-1ghz: $(SPEED_CLUSTER)/stitch.odb
htree-cluster-1ghz: $(SPEED_CLUSTER)/htree.odb
spares-cluster-1ghz: $(SPEED_CLUSTER)/spares.odb
ports-cluster-1ghz: $(SPEED_CLUSTER)/ports.odb
cts-cluster-1ghz: $(SPEED_CLUSTER)/cts.odb
route-cluster-1ghz: $(SPEED_CLUSTER)/route.odb
finish-cluster-1ghz: $(SPEED_CLUSTER)/final.odb
gds-cluster-1ghz: $(SPEED_CLUSTER)/final.gds

# Bumps from the 2.0 power grid, into the build folder: sign-off of 2.0
# reads the committed 1.0 list, which these must equal.
$(SPEED_CLUSTER)/bumps.sha256: $(SPEED_CLUSTER)/pdn.odb FORCE
	$(call speed_cluster_inputs,$(SPEED_CLUSTER)/pdn.odb flow/cluster_1ghz/bumps.tcl $(SPEED_CLUSTER_SETTINGS))

$(SPEED_CLUSTER)/bumps.toml: $(SPEED_CLUSTER)/bumps.sha256
	@mkdir -p $(SPEED_CLUSTER)/logs
	$(SPEED_CLUSTER_LAYOUT) IN_DB=$(SPEED_CLUSTER)/pdn.odb BUMPS=$@ \
	    $(call layout,flow/cluster_1ghz/bumps.tcl,$(SPEED_CLUSTER)/logs/bumps.log)

bumps-cluster-1ghz: $(SPEED_CLUSTER)/bumps.toml

# Mesh paths, core port budgets and clock latency of a stage at SS and FF
$(SPEED_CLUSTER)/reports/%.rpt: $(SPEED_CLUSTER)/%.odb flow/cluster_1ghz/paths.tcl $(SPEED_CLUSTER_CORE_SDC)
	@mkdir -p $(SPEED_CLUSTER)/reports $(SPEED_CLUSTER)/logs
	$(SPEED_CLUSTER_LAYOUT) IN_DB=$< STAGE=$* CORE_SDC=$(SPEED_CLUSTER_CORE_SDC) REPORT=$@ \
	    $(call layout,flow/cluster_1ghz/paths.tcl,$(SPEED_CLUSTER)/logs/paths_$*.log)

reports-cluster-1ghz: $(foreach stage,stitch cts route final,$(SPEED_CLUSTER)/reports/$(stage).rpt)

runs/ncc_cluster_1ghz_routed.png: $(SPEED_CLUSTER)/final.odb flow/pictures/picture.tcl flow/pictures/palette.py
	LEFS="$(abspath $(SPEED_CLUSTER_CORE_LEF)) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	    DEF=$(abspath $(SPEED_CLUSTER)/final.def) PNG=$(abspath $@) WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/pictures/picture.tcl > $(SPEED_CLUSTER)/logs/picture.log 2>&1 || { tail -20 $(SPEED_CLUSTER)/logs/picture.log; exit 1; }
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

picture-cluster-1ghz: runs/ncc_cluster_1ghz_routed.png

# The 2.0 cluster's abstract against the released one: outline, every pin
# with its shapes and place, the supply pins, and the bumps
check-abstract-cluster-1ghz: $(SPEED_CLUSTER)/final.odb $(SPEED_CLUSTER)/bumps.toml
	@for file in $(SPEED_CLUSTER_RELEASED)/final.def $(SPEED_CLUSTER_RELEASED_BUMPS); do \
	    test -f $$file || { echo "missing $$file"; exit 1; }; \
	done
	@mkdir -p $(SPEED_CLUSTER)/reports
	python3 flow/cluster_1ghz/compare_abstract.py $(SPEED_CLUSTER_RELEASED)/final.def $(SPEED_CLUSTER)/final.def \
	    --bumps $(SPEED_CLUSTER_RELEASED_BUMPS) $(SPEED_CLUSTER)/bumps.toml --report $(SPEED_CLUSTER)/reports/abstract.rpt

check-abstract-cluster-1ghz-selftest:
	@mkdir -p $(SPEED_CLUSTER)/reports
	checks/expect_failure.sh 'die area;mesh_n_in_data[3] moved;clk on M6;scan_out[7] missing;VDD pins differ;VSS bump points differ' \
	    python3 flow/cluster_1ghz/compare_abstract.py tests/cases/speed_cluster_abstract/released.def \
	    tests/cases/speed_cluster_abstract/changed.def --bumps tests/cases/speed_cluster_abstract/released_bumps.toml \
	    tests/cases/speed_cluster_abstract/changed_bumps.toml --report $(SPEED_CLUSTER)/reports/abstract_selftest.rpt
