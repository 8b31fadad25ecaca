# Release 1.1 ECO of the core on the released 1.0 layout
#
# The 1.0 results under $(CORE) are read, never built here: listing them as
# prerequisites would let make rebuild a released stage, so they appear only
# in the checksums, and eco1-base stops the run when one is missing.

ECO1 := $(BUILD)/eco1
ECO1_SRC := $(ECO1)/src
ECO1_CORE := $(ECO1)/ncc_core
ECO1_REPORTS := $(ECO1_CORE)/reports
ECO1_NETLIST := $(ECO1_CORE)/synth/ncc_core.v
ECO1_BASE_FILES := $(CORE)/synth/ncc_core.v $(CORE)/final.odb $(CORE)/final.v $(CORE)/final.def \
    $(CORE)/final.spef $(CORE)/route_congestion.rpt $(CORE)/scan_chains.txt $(CORE)/views/ncc_core.lef \
    $(CORE)/views/ncc_core_slow.lib $(CORE)/views/ncc_core_fast.lib
ECO1_SETTINGS = $(wildcard flow/core/config.tcl flow/core/figures.tcl flow/common/*.tcl flow/eco1/eco.tcl)
ECO1_RTL_FILES = $(sort $(shell find $(ECO1_SRC)/rtl -name '*.v' 2> /dev/null))

.PHONY: eco1-lef-selftest eco1-base eco1-synth eco1-cones eco1-place eco1-route eco1-finish eco1-gds eco1-views eco1-reports eco1

eco1-base:
	@for file in $(ECO1_BASE_FILES); do \
	    test -f $$file || { echo "missing 1.0 result $$file"; exit 1; }; \
	done

# synthesis of the patched copy, with the 1.0 script and settings
$(ECO1_CORE)/synth/inputs.sha256: eco1-sources FORCE
	$(call checksum,$@,$(ECO1_RTL_FILES) $(CORE_SDC) tools/synth.tcl,$(TOOL_VERSIONS))

$(ECO1_NETLIST): $(ECO1_CORE)/synth/inputs.sha256
	export RTL_ROOT=$(abspath $(ECO1_SRC))/rtl; $(call synthesize,ncc_core,$(ECO1_CORE)/synth,$(CORE_SDC))

eco1-synth: $(ECO1_NETLIST)

# Layout sessions read the 1.1 netlist and constraints and write into
# $(ECO1_CORE); the 1.0 files they read are named in the environment.
ECO1_LAYOUT := CORE_NETLIST=$(ECO1_NETLIST) CORE_SDC=$(CORE_SDC) CORE_RESULTS=$(ECO1_CORE)
ECO1_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fake*.lef

# $(call eco1_stage,STAGE,RESULT,ECO1_INPUTS,BASE_INPUTS,ENVIRONMENT)
define eco1_stage
$(ECO1_CORE)/$(1).sha256: $(3) eco1-base FORCE
	$$(call checksum,$$@,$(3) $(4) $(CORE_SDC) $(CORE_SHIFT_SDC) flow/eco1/$(1).tcl $(ECO1_SETTINGS),$$(TOOL_VERSIONS))

$(2): $(ECO1_CORE)/$(1).sha256
	@mkdir -p $(ECO1_CORE)/logs
	$(ECO1_LAYOUT) $(5) $$(call layout,flow/eco1/$(1).tcl,$(ECO1_CORE)/logs/$(1).log)
endef

# 1.0 figures, names and clock leaves
$(eval $(call eco1_stage,base,$(ECO1_REPORTS)/base_figures.txt,,$(CORE)/final.odb $(CORE)/final.spef,\
    IN_DB=$(CORE)/final.odb SPEF=$(CORE)/final.spef))

# registers with a new or changed next state, and the cells that rebuild them
ECO1_LIBERTY := '$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[RL]VT_SS_nldm_2*.lib*'

$(ECO1_CORE)/cones/edits.txt: $(ECO1_NETLIST) flow/eco1/cones.py flow/eco1/simulate.py eco1-base
	@mkdir -p $(dir $@) $(ECO1_REPORTS)
	python3 flow/eco1/cones.py --old $(CORE)/synth/ncc_core.v --new $(ECO1_NETLIST) --layout $(CORE)/final.v \
	    --def $(CORE)/final.def $(foreach lef,$(ECO1_LEFS),--lef '$(lef)') --liberty $(ECO1_LIBERTY) \
	    --edits $@.new --report $(ECO1_REPORTS)/cones.txt
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(eval $(call eco1_stage,cones,$(ECO1_CORE)/cones.odb,$(ECO1_CORE)/cones/edits.txt $(ECO1_REPORTS)/base_figures.txt,$(CORE)/final.odb,\
    IN_DB=$(CORE)/final.odb EDITS=$(ECO1_CORE)/cones/edits.txt OUT_DB=$(ECO1_CORE)/cones.odb))
$(eval $(call eco1_stage,place,$(ECO1_CORE)/place.odb,$(ECO1_CORE)/cones.odb,$(CORE)/scan_chains.txt,\
    IN_DB=$(ECO1_CORE)/cones.odb OUT_DB=$(ECO1_CORE)/place.odb OUT_DEF=$(ECO1_CORE)/place.def \
    BASE_CHAINS=$(CORE)/scan_chains.txt OUT_CHAINS=$(ECO1_CORE)/scan_chains.txt))
$(eval $(call eco1_stage,route,$(ECO1_CORE)/route.odb,$(ECO1_CORE)/place.odb,$(CORE)/route_congestion.rpt,\
    BASE_CONGESTION=$(CORE)/route_congestion.rpt IN_DB=$(ECO1_CORE)/place.odb OUT_DB=$(ECO1_CORE)/route.odb OUT_DEF=$(ECO1_CORE)/route.def OUT_NETLIST=$(ECO1_CORE)/route.v))

$(ECO1_CORE)/scan_chains.txt: $(ECO1_CORE)/place.odb

# finish, with the 1.0 script
$(ECO1_CORE)/final.sha256: $(ECO1_CORE)/route.odb FORCE
	$(call checksum,$@,$(ECO1_CORE)/route.odb $(CORE_SDC) $(CORE_SHIFT_SDC) flow/core/finish.tcl $(ECO1_SETTINGS),$(TOOL_VERSIONS))

$(ECO1_CORE)/final.odb: $(ECO1_CORE)/final.sha256
	@mkdir -p $(ECO1_CORE)/logs
	$(ECO1_LAYOUT) IN_DB=$(ECO1_CORE)/route.odb OUT_DB=$@ OUT_DEF=$(ECO1_CORE)/final.def OUT_NETLIST=$(ECO1_CORE)/final.v \
	$(call layout,flow/core/finish.tcl,$(ECO1_CORE)/logs/finish.log)

$(ECO1_CORE)/final.def $(ECO1_CORE)/final.v $(ECO1_CORE)/final.spef: $(ECO1_CORE)/final.odb

$(ECO1_CORE)/gds.sha256: $(ECO1_CORE)/final.odb FORCE
	$(call gds_inputs,$(ECO1_CORE)/final.def $(CORE_GDS_LEFS) flow/core/gds.py)

$(ECO1_CORE)/final.gds: $(ECO1_CORE)/gds.sha256
	DEF=$(ECO1_CORE)/final.def GDS=$@ klayout -zz -r flow/core/gds.py > $(ECO1_CORE)/logs/gds.log 2>&1 || { tail -20 $(ECO1_CORE)/logs/gds.log; exit 1; }

# views, one corner a session, with the 1.0 script
ECO1_VIEWS := $(ECO1_CORE)/views

# $(call eco1_view,CORNER,ROLE[,NAME=VALUE])
define eco1_view
$(ECO1_VIEWS)/ncc_core_$(2).sha256: $(ECO1_CORE)/final.odb FORCE
	$$(call checksum,$$@,$(ECO1_CORE)/final.odb $(ECO1_CORE)/final.spef $(CORE_SDC) flow/core/abstract.tcl $(LAYOUT_SETTINGS),$$(TOOL_VERSIONS))

$(ECO1_VIEWS)/ncc_core_$(2).lib: $(ECO1_VIEWS)/ncc_core_$(2).sha256
	@mkdir -p $(ECO1_CORE)/logs
	$(ECO1_LAYOUT) IN_DB=$(ECO1_CORE)/final.odb SPEF=$(ECO1_CORE)/final.spef VIEW_CORNER=$(1) OUT_LIB=$$@ $(3) \
	$$(call layout,flow/core/abstract.tcl,$(ECO1_CORE)/logs/views_$(2).log)
endef

$(eval $(call eco1_view,SS,slow,OUT_LEF=$(ECO1_VIEWS)/ncc_core.lef))
$(eval $(call eco1_view,TT,typical))
$(eval $(call eco1_view,FF,fast))

# The abstract must match 1.0 in pins, pin order and outline.
$(ECO1_VIEWS)/ncc_core.lef: $(ECO1_VIEWS)/ncc_core_slow.lib
	python3 flow/eco1/compare_lef.py $(CORE)/views/ncc_core.lef $@

eco1-lef-selftest:
	checks/expect_failure.sh 'FAIL pin clk has other shapes' \
	    python3 flow/eco1/compare_lef.py tests/cases/eco1_lef/released.lef tests/cases/eco1_lef/pin_moved.lef

# records
$(eval $(call eco1_stage,figures,$(ECO1_REPORTS)/final_figures.txt,$(ECO1_CORE)/final.odb,,\
    IN_DB=$(ECO1_CORE)/final.odb SPEF=$(ECO1_CORE)/final.spef))

$(ECO1_REPORTS)/cells_changed.txt: $(ECO1_CORE)/final.odb flow/eco1/compare_def.py eco1-base
	python3 flow/eco1/compare_def.py $(CORE)/final.def $(ECO1_CORE)/final.def --report $@

$(ECO1_REPORTS)/clock_views.txt: $(ECO1_VIEWS)/ncc_core_slow.lib $(ECO1_VIEWS)/ncc_core_fast.lib flow/eco1/clock_views.py eco1-base
	python3 flow/eco1/clock_views.py --report $@ \
	    --view SS $(CORE_VIEWS)/ncc_core_slow.lib $(ECO1_VIEWS)/ncc_core_slow.lib \
	    --view FF $(CORE_VIEWS)/ncc_core_fast.lib $(ECO1_VIEWS)/ncc_core_fast.lib

eco1-cones: $(ECO1_CORE)/cones.odb
eco1-place: $(ECO1_CORE)/place.odb
eco1-route: $(ECO1_CORE)/route.odb
eco1-finish: $(ECO1_CORE)/final.odb
eco1-gds: $(ECO1_CORE)/final.gds
eco1-views: $(ECO1_VIEWS)/ncc_core.lef $(ECO1_VIEWS)/ncc_core_slow.lib $(ECO1_VIEWS)/ncc_core_typical.lib $(ECO1_VIEWS)/ncc_core_fast.lib
eco1-reports: $(ECO1_REPORTS)/final_figures.txt $(ECO1_REPORTS)/cells_changed.txt $(ECO1_REPORTS)/clock_views.txt
eco1: eco1-gds eco1-views eco1-reports
