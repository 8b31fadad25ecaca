# Release 3.0 cluster: eight six-engine cores around the spine, at 850 MHz
#
# The spine is that of 2.0 with the 1.0 constraints, and the stages are those
# of 2.0 with the settings of flow/cluster_6e, whose outline follows the
# wider core.

SIX ?= $(BUILD)/6e
SIX_CLUSTER ?= $(SIX)/ncc_cluster
SIX_CLUSTER_CORE ?= $(SIX)/ncc_core
SIX_CLUSTER_CORE_VIEWS ?= $(SIX_CLUSTER_CORE)/views
SIX_CLUSTER_CORE_GDS ?= $(SIX_CLUSTER_CORE)/final.gds
SIX_CLUSTER_SDC ?= sdc/ncc_cluster.sdc
SIX_CLUSTER_CORE_SDC ?= sdc/ncc_core.sdc
SIX_CLUSTER_RTL_SOURCES := rtl_1ghz
SIX_CLUSTER_NETLIST := $(SIX_CLUSTER)/synth/ncc_cluster.v
SIX_CLUSTER_CORE_LEF := $(SIX_CLUSTER_CORE_VIEWS)/ncc_core.lef

.PHONY: synth-cluster-6e floorplan-cluster-6e place-cluster-6e stitch-cluster-6e htree-cluster-6e \
        spares-cluster-6e ports-cluster-6e cts-cluster-6e route-cluster-6e finish-cluster-6e gds-cluster-6e \
        bumps-cluster-6e picture-cluster-6e reports-cluster-6e

# $(call six_cluster_inputs,FILES): fails on a missing input, then checksums
define six_cluster_inputs
@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
$(call checksum,$@,$(1),$(TOOL_VERSIONS))
endef

# synthesis of the build copy, against the six-engine core's slow view
SIX_CLUSTER_RTL_FILES := $(sort $(wildcard $(SIX_CLUSTER_RTL_SOURCES)/common/*.v $(SIX_CLUSTER_RTL_SOURCES)/spine/*.v)) \
    $(SIX_CLUSTER_RTL_SOURCES)/ncc_cluster.v

$(SIX_CLUSTER)/synth/inputs.sha256: $(SIX_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib FORCE
	$(call six_cluster_inputs,$(SIX_CLUSTER_RTL_FILES) $(SIX_CLUSTER_SDC) tools/synth.tcl $(SIX_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib)

$(SIX_CLUSTER_NETLIST): $(SIX_CLUSTER)/synth/inputs.sha256 $(SIX_SOURCES)/stamp
	export RTL_ROOT=$(abspath $(SIX_RTL)) CORE_VIEW=$(SIX_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib; \
	    $(call synthesize,ncc_cluster,$(SIX_CLUSTER)/synth,$(SIX_CLUSTER_SDC))

synth-cluster-6e: $(SIX_CLUSTER_NETLIST)

# layout, one script a stage in flow/cluster_6e, most of them those of 2.0
SIX_CLUSTER_LAYOUT = CLUSTER_NETLIST=$(SIX_CLUSTER_NETLIST) CLUSTER_SDC=$(SIX_CLUSTER_SDC) \
    CLUSTER_RESULTS=$(SIX_CLUSTER) CORE_VIEWS=$(SIX_CLUSTER_CORE_VIEWS) LAYOUT_THREADS=$(LAYOUT_THREADS)
SIX_CLUSTER_SETTINGS := $(wildcard flow/cluster_6e/config.tcl flow/cluster/config.tcl flow/cluster/cores.tcl flow/common/*.tcl)
SIX_CLUSTER_CLOCK := flow/cluster/clock.tcl flow/cluster/corners.tcl $(SIX_CLUSTER_CORE_VIEWS)/ncc_core_fast.lib

# $(call six_cluster_stage,STAGE,INPUT_DB[,MORE_INPUTS[,RESULT]])
define six_cluster_stage
$(SIX_CLUSTER)/$(or $(4),$(1)).sha256: $(2) $(SIX_CLUSTER_CORE_LEF) $(SIX_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib FORCE
	$$(call six_cluster_inputs,$(2) $(SIX_CLUSTER_SDC) $(SIX_CLUSTER_CORE_LEF) $(SIX_CLUSTER_CORE_VIEWS)/ncc_core_slow.lib \
	    flow/cluster_6e/$(1).tcl $(SIX_CLUSTER_SETTINGS) $(3))

$(SIX_CLUSTER)/$(or $(4),$(1)).odb: $(SIX_CLUSTER)/$(or $(4),$(1)).sha256
	@mkdir -p $(SIX_CLUSTER)/logs
	$(SIX_CLUSTER_LAYOUT) IN_DB=$(2) OUT_DB=$(SIX_CLUSTER)/$(or $(4),$(1)).odb \
	    OUT_DEF=$(SIX_CLUSTER)/$(or $(4),$(1)).def OUT_NETLIST=$(SIX_CLUSTER)/$(or $(4),$(1)).v \
	$$(call layout,flow/cluster_6e/$(1).tcl,$(SIX_CLUSTER)/logs/$(or $(4),$(1)).log)

$(SIX_CLUSTER)/$(or $(4),$(1)).def: $(SIX_CLUSTER)/$(or $(4),$(1)).odb
endef

$(eval $(call six_cluster_stage,floorplan,$(SIX_CLUSTER_NETLIST)))
$(eval $(call six_cluster_stage,pdn,$(SIX_CLUSTER)/floorplan.odb))
$(eval $(call six_cluster_stage,scan_swap,$(SIX_CLUSTER)/pdn.odb))
$(eval $(call six_cluster_stage,place,$(SIX_CLUSTER)/scan_swap.odb))
$(eval $(call six_cluster_stage,stitch,$(SIX_CLUSTER)/place.odb))
$(eval $(call six_cluster_stage,htree,$(SIX_CLUSTER)/stitch.odb,$(SIX_CLUSTER_CLOCK)))
$(eval $(call six_cluster_stage,spares,$(SIX_CLUSTER)/htree.odb,flow/cluster/clock.tcl))
$(eval $(call six_cluster_stage,ports,$(SIX_CLUSTER)/spares.odb))
$(eval $(call six_cluster_stage,cts,$(SIX_CLUSTER)/ports.odb,$(SIX_CLUSTER_CLOCK)))
$(eval $(call six_cluster_stage,route,$(SIX_CLUSTER)/cts.odb,$(SIX_CLUSTER_CLOCK)))
$(eval $(call six_cluster_stage,finish,$(SIX_CLUSTER)/route.odb,$(SIX_CLUSTER_CLOCK),final))

# GDS with the six-engine core's own layout in all eight places
$(SIX_CLUSTER)/gds.sha256: $(SIX_CLUSTER)/final.odb $(SIX_CLUSTER_CORE_GDS) FORCE
	$(call six_cluster_inputs,$(SIX_CLUSTER)/final.def $(SIX_CLUSTER_CORE_LEF) $(SIX_CLUSTER_CORE_GDS) flow/cluster_6e/gds_merge.py)

$(SIX_CLUSTER)/final.gds: $(SIX_CLUSTER)/gds.sha256
	DEF=$(SIX_CLUSTER)/final.def GDS=$@ CORE_LEF=$(SIX_CLUSTER_CORE_LEF) CORE_GDS=$(SIX_CLUSTER_CORE_GDS) \
	    klayout -zz -r flow/cluster_6e/gds_merge.py > $(SIX_CLUSTER)/logs/gds.log 2>&1 || { tail -20 $(SIX_CLUSTER)/logs/gds.log; exit 1; }

floorplan-cluster-6e: $(SIX_CLUSTER)/floorplan.odb
place-cluster-6e: $(SIX_CLUSTER)/place.odb
stitch-cluster-6e: $(SIX_CLUSTER)/stitch.odb
htree-cluster-6e: $(SIX_CLUSTER)/htree.odb
spares-cluster-6e: $(SIX_CLUSTER)/spares.odb
ports-cluster-6e: $(SIX_CLUSTER)/ports.odb
cts-cluster-6e: $(SIX_CLUSTER)/cts.odb
route-cluster-6e: $(SIX_CLUSTER)/route.odb
finish-cluster-6e: $(SIX_CLUSTER)/final.odb
gds-cluster-6e: $(SIX_CLUSTER)/final.gds

# Bumps from the power grid of the wider outline. Sign-off reads the
# committed list, which make writes from the pdn stage.
$(SIX_CLUSTER)/bumps.sha256: $(SIX_CLUSTER)/pdn.odb FORCE
	$(call six_cluster_inputs,$(SIX_CLUSTER)/pdn.odb flow/cluster_6e/bumps.tcl $(SIX_CLUSTER_SETTINGS))

signoff/ncc_cluster_6e_bumps.toml: $(SIX_CLUSTER)/bumps.sha256
	@mkdir -p $(SIX_CLUSTER)/logs
	$(SIX_CLUSTER_LAYOUT) IN_DB=$(SIX_CLUSTER)/pdn.odb BUMPS=$@ \
	    $(call layout,flow/cluster_6e/bumps.tcl,$(SIX_CLUSTER)/logs/bumps.log)

bumps-cluster-6e: signoff/ncc_cluster_6e_bumps.toml

# Mesh paths, core port budgets and clock latency of a stage at SS and FF
$(SIX_CLUSTER)/reports/%.rpt: $(SIX_CLUSTER)/%.odb flow/cluster_6e/paths.tcl $(SIX_CLUSTER_CORE_SDC)
	@mkdir -p $(SIX_CLUSTER)/reports $(SIX_CLUSTER)/logs
	$(SIX_CLUSTER_LAYOUT) IN_DB=$< STAGE=$* CORE_SDC=$(SIX_CLUSTER_CORE_SDC) REPORT=$@ RELEASE=3.0 \
	    $(call layout,flow/cluster_6e/paths.tcl,$(SIX_CLUSTER)/logs/paths_$*.log)

reports-cluster-6e: $(foreach stage,stitch cts route final,$(SIX_CLUSTER)/reports/$(stage).rpt)

runs/ncc_cluster_6e_routed.png: $(SIX_CLUSTER)/final.odb flow/pictures/picture.tcl flow/pictures/palette.py
	LEFS="$(abspath $(SIX_CLUSTER_CORE_LEF)) $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef" \
	    DEF=$(abspath $(SIX_CLUSTER)/final.def) PNG=$(abspath $@) WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/pictures/picture.tcl > $(SIX_CLUSTER)/logs/picture.log 2>&1 || { tail -20 $(SIX_CLUSTER)/logs/picture.log; exit 1; }
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

picture-cluster-6e: runs/ncc_cluster_6e_routed.png
