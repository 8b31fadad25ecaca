# Release 2.0 core: the 1.2 function at 1 GHz, laid out anew in the 1.0 outline
#
# Synthesis of rtl_1ghz/ with the 1.0 script, then the core stages of 1.0
# with the settings and scripts of flow/core_1ghz, where the stages that
# serve unchanged are links to those of flow/core. The spare sets are
# placed by the place stage, after global placement.

SPEED ?= $(BUILD)/1ghz
SPEED_CORE := $(SPEED)/ncc_core
SPEED_VIEWS := $(SPEED_CORE)/views
SPEED_FLOW := flow/core_1ghz
SPEED_RTL := rtl_1ghz
SPEED_CORE_RTL = $(sort $(wildcard $(SPEED_RTL)/common/*.v $(SPEED_RTL)/mem/*.v $(SPEED_RTL)/core/*.v))
SPEED_CORE_NETLIST := $(SPEED_CORE)/synth/ncc_core.v

SPEED_CORE_SDC ?= sdc/ncc_core_1ghz.sdc

SPEED_SETTINGS := $(wildcard flow/core/config.tcl flow/core/figures.tcl flow/common/*.tcl \
    $(SPEED_FLOW)/config.tcl $(SPEED_FLOW)/figures.tcl $(SPEED_FLOW)/spares.tcl)
SPEED_SLVT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# The released abstract that the 2.0 one must match
SPEED_BASE_LEF ?= $(CORE_VIEWS)/ncc_core.lef

.PHONY: synth-core-1ghz floorplan-core-1ghz place-core-1ghz stitch-core-1ghz cts-core-1ghz \
        route-core-1ghz eco-core-1ghz finish-core-1ghz gds-core-1ghz views-core-1ghz picture-core-1ghz \
        early-core-1ghz equiv-core-1ghz check-floorplan-1ghz check-shares-1ghz check-abstract-1ghz check-abstract-1ghz-selftest

# synthesis
$(SPEED_CORE)/synth/inputs.sha256: FORCE
	$(call checksum,$@,$(SPEED_CORE_RTL) $(SPEED_CORE_SDC) tools/synth.tcl,$(TOOL_VERSIONS))

$(SPEED_CORE_NETLIST): $(SPEED_CORE)/synth/inputs.sha256
	export RTL_ROOT=$(abspath $(SPEED_RTL)); $(call synthesize,ncc_core,$(SPEED_CORE)/synth,$(SPEED_CORE_SDC))

synth-core-1ghz: $(SPEED_CORE_NETLIST)

# layout, one script a stage, as the 1.0 core's
SPEED_LAYOUT := CORE_NETLIST=$(SPEED_CORE_NETLIST) CORE_SDC=$(SPEED_CORE_SDC) CORE_RESULTS=$(SPEED_CORE)

# $(call speed_stage,STAGE,INPUT_DB[,RESULT])
define speed_stage
$(SPEED_CORE)/$(or $(3),$(1)).sha256: $(2) FORCE
	$$(call checksum,$$@,$(2) $(SPEED_CORE_SDC) $(CORE_SHIFT_SDC) $(SPEED_FLOW)/$(1).tcl $(SPEED_SETTINGS),$$(TOOL_VERSIONS))

$(SPEED_CORE)/$(or $(3),$(1)).odb: $(SPEED_CORE)/$(or $(3),$(1)).sha256
	@mkdir -p $(SPEED_CORE)/logs
	$(SPEED_LAYOUT) IN_DB=$(2) OUT_DB=$(SPEED_CORE)/$(or $(3),$(1)).odb OUT_DEF=$(SPEED_CORE)/$(or $(3),$(1)).def \
	    OUT_NETLIST=$(SPEED_CORE)/$(or $(3),$(1)).v $$(call layout,$(SPEED_FLOW)/$(1).tcl,$(SPEED_CORE)/logs/$(1).log)
endef

$(eval $(call speed_stage,floorplan,$(SPEED_CORE_NETLIST)))
$(eval $(call speed_stage,pdn,$(SPEED_CORE)/floorplan.odb))
$(eval $(call speed_stage,scan_swap,$(SPEED_CORE)/pdn.odb))
$(eval $(call speed_stage,place,$(SPEED_CORE)/scan_swap.odb))
$(eval $(call speed_stage,stitch,$(SPEED_CORE)/place.odb))
$(eval $(call speed_stage,cts,$(SPEED_CORE)/stitch.odb))
$(eval $(call speed_stage,route,$(SPEED_CORE)/cts.odb))
$(eval $(call speed_stage,eco,$(SPEED_CORE)/route.odb))
$(eval $(call speed_stage,finish,$(SPEED_CORE)/eco.odb,final))

$(SPEED_CORE)/spares.txt: $(SPEED_CORE)/place.odb
$(SPEED_CORE)/stitch.def: $(SPEED_CORE)/stitch.odb
$(SPEED_CORE)/final.def $(SPEED_CORE)/final.spef: $(SPEED_CORE)/final.odb

floorplan-core-1ghz: $(SPEED_CORE)/floorplan.odb
place-core-1ghz: $(SPEED_CORE)/place.odb
stitch-core-1ghz: $(SPEED_CORE)/stitch.odb
cts-core-1ghz: $(SPEED_CORE)/cts.odb
route-core-1ghz: $(SPEED_CORE)/route.odb
eco-core-1ghz: $(SPEED_CORE)/eco.odb
finish-core-1ghz: $(SPEED_CORE)/final.odb

# GDS, with the SLVT cells' layouts beside those of RVT and LVT
$(SPEED_CORE)/gds.sha256: $(SPEED_CORE)/final.odb FORCE
	$(call gds_inputs,$(SPEED_CORE)/final.def $(CORE_GDS_LEFS) $(SPEED_SLVT_LEF) $(SPEED_FLOW)/gds.py)

$(SPEED_CORE)/final.gds: $(SPEED_CORE)/gds.sha256
	DEF=$(SPEED_CORE)/final.def GDS=$@ klayout -zz -r $(SPEED_FLOW)/gds.py > $(SPEED_CORE)/logs/gds.log 2>&1 || \
	    { tail -20 $(SPEED_CORE)/logs/gds.log; exit 1; }

gds-core-1ghz: $(SPEED_CORE)/final.gds

# views for the cluster, one corner a session
# $(call speed_view,CORNER,ROLE[,NAME=VALUE])
define speed_view
$(SPEED_VIEWS)/ncc_core_$(2).sha256: $(SPEED_CORE)/final.odb FORCE
	$$(call checksum,$$@,$(SPEED_CORE)/final.odb $(SPEED_CORE)/final.spef $(SPEED_CORE_SDC) $(SPEED_FLOW)/abstract.tcl $(SPEED_SETTINGS),$$(TOOL_VERSIONS))

$(SPEED_VIEWS)/ncc_core_$(2).lib: $(SPEED_VIEWS)/ncc_core_$(2).sha256
	@mkdir -p $(SPEED_CORE)/logs
	$(SPEED_LAYOUT) IN_DB=$(SPEED_CORE)/final.odb SPEF=$(SPEED_CORE)/final.spef VIEW_CORNER=$(1) OUT_LIB=$$@ $(3) \
	$$(call layout,$(SPEED_FLOW)/abstract.tcl,$(SPEED_CORE)/logs/views_$(2).log)
endef

$(eval $(call speed_view,SS,slow,OUT_LEF=$(SPEED_VIEWS)/ncc_core.lef))
$(eval $(call speed_view,TT,typical))
$(eval $(call speed_view,FF,fast))

$(SPEED_VIEWS)/ncc_core.lef: $(SPEED_VIEWS)/ncc_core_slow.lib

views-core-1ghz: $(SPEED_VIEWS)/ncc_core.lef $(SPEED_VIEWS)/ncc_core_slow.lib $(SPEED_VIEWS)/ncc_core_typical.lib \
    $(SPEED_VIEWS)/ncc_core_fast.lib

# The routed core before the fillers, which would hide the cells
runs/ncc_core_1ghz_routed.png: $(SPEED_CORE)/eco.odb flow/pictures/picture.tcl flow/pictures/palette.py
	LEFS=$(SPEED_SLVT_LEF) DEF=$(abspath $(SPEED_CORE)/eco.def) PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/pictures/picture.tcl > $(SPEED_CORE)/logs/picture.log 2>&1 || \
	    { tail -20 $(SPEED_CORE)/logs/picture.log; exit 1; }
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

picture-core-1ghz: runs/ncc_core_1ghz_routed.png

# sign-off's constraint and tap checks on the stitched core, from its DEF
early-core-1ghz: $(SPEED_CORE)/stitch.odb
	@test -f signoff/ncc_core_1ghz.toml || { echo "no sign-off configuration signoff/ncc_core_1ghz.toml"; exit 1; }
	signoff run signoff/ncc_core_1ghz.toml --early $(SPEED_CORE)/stitch.def --out $(BUILD)/signoff/ncc_core_1ghz.early

# equivalence of the stitched netlist, scan included, with the 2.0 RTL
equiv-core-1ghz: $(SPEED_CORE)/stitch.odb
	export RTL_ROOT=$(SPEED_RTL); $(call equivalence,ncc_core,$(SPEED_CORE)/stitch.v,$(SPEED_CORE)/synth/hints,$(SPEED_CORE)/equiv/stitch,scan)

# own checks, with the 2.0 settings, whose cell views include SLVT
check-floorplan-1ghz: $(SPEED_CORE)/stitch.odb
	CORE_FLOW_SETTINGS=$(SPEED_FLOW)/config.tcl python3 checks/floorplan_check.py $(SPEED_CORE)/stitch.def

# hold cells, SLVT and the floorplan targets of the routed core
check-shares-1ghz: $(SPEED_CORE)/final.odb
	CORE_FLOW_SETTINGS=$(SPEED_FLOW)/config.tcl CORE_VIEWS=$(SPEED_VIEWS) python3 checks/shares.py --core $(SPEED_CORE)/final.def

# The 2.0 abstract keeps the outline, signal pins and pin order of 1.0. The
# supply straps follow the SRAM places and are not compared.
check-abstract-1ghz: $(SPEED_VIEWS)/ncc_core.lef $(SPEED_BASE_LEF)
	python3 $(SPEED_FLOW)/compare_abstract.py $(SPEED_BASE_LEF) $(SPEED_VIEWS)/ncc_core.lef

check-abstract-1ghz-selftest:
	python3 $(SPEED_FLOW)/compare_abstract.py tests/cases/speed_core_abstract_base.lef tests/cases/speed_core_abstract_straps.lef
	checks/expect_failure.sh 'FAIL outline;FAIL signal pin order differs;FAIL signal pin clk has' \
	    python3 $(SPEED_FLOW)/compare_abstract.py tests/cases/speed_core_abstract_base.lef tests/cases/speed_core_abstract_bad.lef
