# Release 3.0 core: the 2.0 function with six engines, laid out at 850 MHz
#
# Synthesis of the patched copy of rtl_1ghz/ with the 1.0 script and the
# 1.0 constraints, then the core stages of 2.0 with the settings of
# flow/core_6e, which are those of 2.0 in a wider outline. The stages that
# serve unchanged are links to those of flow/core_1ghz.

SIX ?= $(BUILD)/6e
SIX_CORE := $(SIX)/ncc_core
SIX_VIEWS := $(SIX_CORE)/views
SIX_FLOW := flow/core_6e
SIX_CORE_RTL = $(sort $(wildcard rtl_1ghz/common/*.v rtl_1ghz/mem/*.v rtl_1ghz/core/*.v)) $(SIX_RTL_PATCHES)
SIX_CORE_NETLIST := $(SIX_CORE)/synth/ncc_core.v

SIX_CORE_SDC ?= sdc/ncc_core.sdc

SIX_SETTINGS := $(wildcard flow/core/config.tcl flow/core/figures.tcl flow/common/*.tcl flow/core_1ghz/config.tcl \
    flow/core_1ghz/figures.tcl flow/core_1ghz/spares.tcl $(SIX_FLOW)/config.tcl $(SIX_FLOW)/figures.tcl)
SIX_SLVT_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef

.PHONY: synth-core-6e floorplan-core-6e place-core-6e stitch-core-6e cts-core-6e \
        route-core-6e eco-core-6e finish-core-6e gds-core-6e views-core-6e picture-core-6e \
        early-core-6e equiv-core-6e check-floorplan-6e check-shares-6e check-clock-share-6e \
        check-clock-share-6e-selftest

# synthesis
$(SIX_CORE)/synth/inputs.sha256: FORCE
	$(call checksum,$@,$(SIX_CORE_RTL) $(SIX_CORE_SDC) tools/synth.tcl,$(TOOL_VERSIONS))

$(SIX_CORE_NETLIST): $(SIX_CORE)/synth/inputs.sha256 $(SIX_SOURCES)/stamp
	export RTL_ROOT=$(abspath $(SIX_RTL)); $(call synthesize,ncc_core,$(SIX_CORE)/synth,$(SIX_CORE_SDC))

synth-core-6e: $(SIX_CORE_NETLIST)

# layout, one script a stage, as the 1.0 core's
SIX_LAYOUT := CORE_NETLIST=$(SIX_CORE_NETLIST) CORE_SDC=$(SIX_CORE_SDC) CORE_RESULTS=$(SIX_CORE)

# $(call six_stage,STAGE,INPUT_DB[,RESULT])
define six_stage
$(SIX_CORE)/$(or $(3),$(1)).sha256: $(2) FORCE
	$$(call checksum,$$@,$(2) $(SIX_CORE_SDC) $(CORE_SHIFT_SDC) $(SIX_FLOW)/$(1).tcl $(SIX_SETTINGS),$$(TOOL_VERSIONS))

$(SIX_CORE)/$(or $(3),$(1)).odb: $(SIX_CORE)/$(or $(3),$(1)).sha256
	@mkdir -p $(SIX_CORE)/logs
	$(SIX_LAYOUT) IN_DB=$(2) OUT_DB=$(SIX_CORE)/$(or $(3),$(1)).odb OUT_DEF=$(SIX_CORE)/$(or $(3),$(1)).def \
	    OUT_NETLIST=$(SIX_CORE)/$(or $(3),$(1)).v $$(call layout,$(SIX_FLOW)/$(1).tcl,$(SIX_CORE)/logs/$(1).log)
endef

$(eval $(call six_stage,floorplan,$(SIX_CORE_NETLIST)))
$(eval $(call six_stage,pdn,$(SIX_CORE)/floorplan.odb))
$(eval $(call six_stage,scan_swap,$(SIX_CORE)/pdn.odb))
$(eval $(call six_stage,place,$(SIX_CORE)/scan_swap.odb))
$(eval $(call six_stage,stitch,$(SIX_CORE)/place.odb))
$(eval $(call six_stage,cts,$(SIX_CORE)/stitch.odb))
$(eval $(call six_stage,route,$(SIX_CORE)/cts.odb))
$(eval $(call six_stage,eco,$(SIX_CORE)/route.odb))
$(eval $(call six_stage,finish,$(SIX_CORE)/eco.odb,final))

# The latest clock pin against the core's share, at the trial tree and on
# the routed core. Routing waits for the first, the views and GDS for the
# second.
# $(call six_clock_share,NAME,INPUT_DB[,SPEF])
define six_clock_share
$(SIX_CORE)/clock_share_$(1).sha256: $(2) $(3) FORCE
	$$(call checksum,$$@,$(2) $(3) $(SIX_CORE_SDC) $(SIX_FLOW)/clock_share.tcl $(SIX_SETTINGS),$$(TOOL_VERSIONS))

$(SIX_CORE)/clock_share_$(1).log: $(SIX_CORE)/clock_share_$(1).sha256
	@mkdir -p $(SIX_CORE)/logs
	@rm -f $$@
	$(SIX_LAYOUT) IN_DB=$(2) $(if $(3),SPEF=$(3)) $$(call layout,$(SIX_FLOW)/clock_share.tcl,$$@.part)
	@grep "^Latest clk pin" $$@.part
	@mv $$@.part $$@
endef

$(eval $(call six_clock_share,cts,$(SIX_CORE)/cts.odb))
$(eval $(call six_clock_share,final,$(SIX_CORE)/final.odb,$(SIX_CORE)/final.spef))

$(SIX_CORE)/route.sha256: $(SIX_CORE)/clock_share_cts.log
$(SIX_CORE)/gds.sha256 $(foreach view,slow typical fast,$(SIX_VIEWS)/ncc_core_$(view).sha256): $(SIX_CORE)/clock_share_final.log

check-clock-share-6e: $(SIX_CORE)/clock_share_cts.log $(SIX_CORE)/clock_share_final.log

# A share between the mean arrival and the latest pin of the trial tree
# must fail the check, with the mean inside it.
SIX_SHARE_SELFTEST ?= 290
check-clock-share-6e-selftest: $(SIX_CORE)/cts.odb
	@mkdir -p $(SIX_CORE)/logs
	@if ( $(SIX_LAYOUT) IN_DB=$(SIX_CORE)/cts.odb CLOCK_SHARE=$(SIX_SHARE_SELFTEST) \
	    $(call layout,$(SIX_FLOW)/clock_share.tcl,$(SIX_CORE)/logs/clock_share_selftest.log) ) > /dev/null 2>&1; then \
	    echo "selftest: the clock share check passed a share of $(SIX_SHARE_SELFTEST) ps"; exit 1; fi
	@grep "^Mean clk arrival\|^Latest clk pin\|^CHECK FAILED" $(SIX_CORE)/logs/clock_share_selftest.log
	@grep -q "^CHECK FAILED: latest clk pin .* over the core's share of $(SIX_SHARE_SELFTEST)" \
	    $(SIX_CORE)/logs/clock_share_selftest.log || { echo "selftest: no failure of the latest pin"; exit 1; }
	@! grep -q "^CHECK FAILED: mean clk arrival" $(SIX_CORE)/logs/clock_share_selftest.log || \
	    { echo "selftest: the mean is over the share too, so the case shows nothing"; exit 1; }
	@echo "selftest: failed as expected (latest pin over a share of $(SIX_SHARE_SELFTEST) ps, mean within it)"

$(SIX_CORE)/spares.txt: $(SIX_CORE)/place.odb
$(SIX_CORE)/stitch.def: $(SIX_CORE)/stitch.odb
$(SIX_CORE)/final.def $(SIX_CORE)/final.spef: $(SIX_CORE)/final.odb

floorplan-core-6e: $(SIX_CORE)/floorplan.odb
place-core-6e: $(SIX_CORE)/place.odb
stitch-core-6e: $(SIX_CORE)/stitch.odb
cts-core-6e: $(SIX_CORE)/cts.odb
route-core-6e: $(SIX_CORE)/route.odb
eco-core-6e: $(SIX_CORE)/eco.odb
finish-core-6e: $(SIX_CORE)/final.odb

# GDS, with the SLVT cells' layouts beside those of RVT and LVT
$(SIX_CORE)/gds.sha256: $(SIX_CORE)/final.odb FORCE
	$(call gds_inputs,$(SIX_CORE)/final.def $(CORE_GDS_LEFS) $(SIX_SLVT_LEF) $(SIX_FLOW)/gds.py)

$(SIX_CORE)/final.gds: $(SIX_CORE)/gds.sha256
	DEF=$(SIX_CORE)/final.def GDS=$@ klayout -zz -r $(SIX_FLOW)/gds.py > $(SIX_CORE)/logs/gds.log 2>&1 || \
	    { tail -20 $(SIX_CORE)/logs/gds.log; exit 1; }

gds-core-6e: $(SIX_CORE)/final.gds

# views for the cluster, one corner a session
# $(call six_view,CORNER,ROLE[,NAME=VALUE])
define six_view
$(SIX_VIEWS)/ncc_core_$(2).sha256: $(SIX_CORE)/final.odb FORCE
	$$(call checksum,$$@,$(SIX_CORE)/final.odb $(SIX_CORE)/final.spef $(SIX_CORE_SDC) $(SIX_FLOW)/abstract.tcl $(SIX_SETTINGS),$$(TOOL_VERSIONS))

$(SIX_VIEWS)/ncc_core_$(2).lib: $(SIX_VIEWS)/ncc_core_$(2).sha256
	@mkdir -p $(SIX_CORE)/logs
	$(SIX_LAYOUT) IN_DB=$(SIX_CORE)/final.odb SPEF=$(SIX_CORE)/final.spef VIEW_CORNER=$(1) OUT_LIB=$$@ $(3) \
	$$(call layout,$(SIX_FLOW)/abstract.tcl,$(SIX_CORE)/logs/views_$(2).log)
endef

$(eval $(call six_view,SS,slow,OUT_LEF=$(SIX_VIEWS)/ncc_core.lef))
$(eval $(call six_view,TT,typical))
$(eval $(call six_view,FF,fast))

$(SIX_VIEWS)/ncc_core.lef: $(SIX_VIEWS)/ncc_core_slow.lib

views-core-6e: $(SIX_VIEWS)/ncc_core.lef $(SIX_VIEWS)/ncc_core_slow.lib $(SIX_VIEWS)/ncc_core_typical.lib \
    $(SIX_VIEWS)/ncc_core_fast.lib

# The routed core before the fillers, which would hide the cells
runs/ncc_core_6e_routed.png: $(SIX_CORE)/eco.odb flow/pictures/picture.tcl flow/pictures/palette.py
	LEFS=$(SIX_SLVT_LEF) DEF=$(abspath $(SIX_CORE)/eco.def) PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/pictures/picture.tcl > $(SIX_CORE)/logs/picture.log 2>&1 || \
	    { tail -20 $(SIX_CORE)/logs/picture.log; exit 1; }
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

picture-core-6e: runs/ncc_core_6e_routed.png

# sign-off's constraint and tap checks on the stitched core, from its DEF
early-core-6e: $(SIX_CORE)/stitch.odb
	@test -f signoff/ncc_core_6e.toml || { echo "no sign-off configuration signoff/ncc_core_6e.toml"; exit 1; }
	signoff run signoff/ncc_core_6e.toml --early $(SIX_CORE)/stitch.def --out $(BUILD)/signoff/ncc_core_6e.early

# equivalence of the stitched netlist, scan included, with the 3.0 RTL
equiv-core-6e: $(SIX_CORE)/stitch.odb
	export RTL_ROOT=$(abspath $(SIX_RTL)); $(call equivalence,ncc_core,$(SIX_CORE)/stitch.v,$(SIX_CORE)/synth/hints,$(SIX_CORE)/equiv/stitch,scan)

# own checks, with the 3.0 settings, whose cell views include SLVT
check-floorplan-6e: $(SIX_CORE)/stitch.odb
	CORE_FLOW_SETTINGS=$(SIX_FLOW)/config.tcl python3 checks/floorplan_check.py $(SIX_CORE)/stitch.def

# hold cells, SLVT and the floorplan targets of the routed core
check-shares-6e: $(SIX_CORE)/final.odb
	CORE_FLOW_SETTINGS=$(SIX_FLOW)/config.tcl CORE_VIEWS=$(SIX_VIEWS) python3 checks/shares.py --core $(SIX_CORE)/final.def
