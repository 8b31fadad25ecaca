# Release 1.2 ECO of the core: spare cells of the 1.1 core rewired
#
# The 1.1 results under $(ECO1)/ncc_core are read, never built here, as the
# 1.1 stages read those of 1.0: they are checksummed, and eco2-base stops the
# run when one is missing.

ECO2_CORE := $(ECO2)/ncc_core
ECO2_REPORTS := $(ECO2_CORE)/reports
ECO2_NETLIST := $(ECO2_CORE)/synth/ncc_core.v
ECO2_BASE := $(ECO1)/ncc_core
ECO2_BASE_FILES := $(ECO2_BASE)/synth/ncc_core.v $(ECO2_BASE)/final.odb $(ECO2_BASE)/final.def $(ECO2_BASE)/final.v \
    $(ECO2_BASE)/final.spef $(ECO2_BASE)/views/ncc_core.lef
ECO2_RTL_FILES = $(sort $(shell find $(ECO2_RTL) -name '*.v' 2> /dev/null))

.PHONY: eco2-base eco2-synth eco2-plan eco2-rewire eco2-hold

eco2-base:
	@for file in $(ECO2_BASE_FILES); do \
	    test -f $$file || { echo "missing 1.1 result $$file"; exit 1; }; \
	done

# synthesis of the 1.2 sources, with the 1.0 script and settings
$(ECO2_CORE)/synth/inputs.sha256: eco2-sources FORCE
	$(call checksum,$@,$(ECO2_RTL_FILES) $(CORE_SDC) tools/synth.tcl,$(TOOL_VERSIONS))

$(ECO2_NETLIST): $(ECO2_CORE)/synth/inputs.sha256
	export RTL_ROOT=$(abspath $(ECO2_RTL)); $(call synthesize,ncc_core,$(ECO2_CORE)/synth,$(CORE_SDC))

eco2-synth: $(ECO2_NETLIST)

# $(call eco2_inputs,FILES): fails on a missing input, then checksums
define eco2_inputs
@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
$(call checksum,$@,$(1),$(TOOL_VERSIONS))
endef

# The patch: registers whose next state differs, and the spare gates and
# 1.1 nets that rebuild them
ECO2_PLAN := $(ECO2_CORE)/plan
ECO2_PLAN_INPUTS := $(ECO2_NETLIST) $(ECO2_BASE)/synth/ncc_core.v $(ECO2_BASE)/final.v $(ECO2_BASE)/final.def \
    flow/eco2/patch.py flow/eco1/cones.py flow/eco1/simulate.py

$(ECO2_PLAN)/inputs.sha256: $(ECO2_NETLIST) FORCE
	$(call eco2_inputs,$(ECO2_PLAN_INPUTS))

$(ECO2_PLAN)/edits.txt: $(ECO2_PLAN)/inputs.sha256
	@mkdir -p $(ECO2_REPORTS)
	python3 -B flow/eco2/patch.py --old $(ECO2_BASE)/synth/ncc_core.v --new $(ECO2_NETLIST) \
	    --layout $(ECO2_BASE)/final.v --def $(ECO2_BASE)/final.def $(foreach lef,$(ECO1_LEFS),--lef '$(lef)') \
	    --liberty $(ECO1_LIBERTY) --expect 'u_regs.sat_accumulate*' --expect 'u_regs.sat_sweep*' \
	    --edits $@ --nets $(ECO2_PLAN)/nets.txt --report $(ECO2_REPORTS)/plan.rpt

$(ECO2_PLAN)/nets.txt: $(ECO2_PLAN)/edits.txt

eco2-plan: $(ECO2_PLAN)/edits.txt

# Layout sessions read their files from the environment.
ECO2_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO2_SETTINGS := flow/core/config.tcl

# Rewiring on the 1.1 database: the spares used lose dont_touch, the pins
# take their new nets, and every net whose connections change loses its
# wiring
$(ECO2_CORE)/rewire.sha256: $(ECO2_PLAN)/edits.txt FORCE
	$(call eco2_inputs,$(ECO2_BASE)/final.odb $(ECO2_PLAN)/edits.txt $(ECO2_PLAN)/nets.txt flow/eco2/rewire.tcl $(ECO2_SETTINGS))

$(ECO2_CORE)/rewire.odb: $(ECO2_CORE)/rewire.sha256
	@mkdir -p $(ECO2_CORE)/logs $(ECO2_REPORTS)
	IN_DB=$(ECO2_BASE)/final.odb EDITS=$(ECO2_PLAN)/edits.txt NETS=$(ECO2_PLAN)/nets.txt REPORTS=$(ECO2_REPORTS) \
	    OUT_DB=$@ OUT_DEF=$(ECO2_CORE)/rewire.def $(call layout,flow/eco2/rewire.tcl,$(ECO2_CORE)/logs/rewire.log)

$(ECO2_CORE)/rewire.def: $(ECO2_CORE)/rewire.odb

# $(call eco2_shapes,NAME): every signal shape of NAME.def, sorted
eco2_shapes = IN_DEF=$(ECO2_CORE)/$(1).def OUT_SHAPES=$(ECO2_CORE)/$(1)_shapes.txt \
	$(call layout,flow/eco2/shapes.tcl,$(ECO2_CORE)/logs/$(1)_shapes.log)

# Scratch layout in which every routed net is special wiring with the same
# shapes, so that the router moves none of them
$(ECO2_CORE)/hold.sha256: $(ECO2_CORE)/rewire.def FORCE
	$(call eco2_inputs,$(ECO2_CORE)/rewire.def flow/eco1/cluster_hold.py flow/eco1/cluster_def.py flow/eco2/shapes.tcl $(ECO2_SETTINGS))

$(ECO2_CORE)/scratch.def: $(ECO2_CORE)/hold.sha256
	python3 -B flow/eco1/cluster_hold.py $(ECO2_CORE)/rewire.def $@ --tech-lef $(ECO2_TECH_LEF) --report $(ECO2_REPORTS)/held.rpt
	$(call eco2_shapes,rewire)
	$(call eco2_shapes,scratch)
	cmp -s $(ECO2_CORE)/rewire_shapes.txt $(ECO2_CORE)/scratch_shapes.txt || \
	    { echo "the scratch layout's shapes differ from the rewired layout's"; rm -f $@; exit 1; }

eco2-rewire: $(ECO2_CORE)/rewire.odb
eco2-hold: $(ECO2_CORE)/scratch.def

# The changed nets routed whole in the scratch layout; a neighbour in the
# way is released and routed whole too, up to 30
$(ECO2_CORE)/route.sha256: $(ECO2_CORE)/scratch.def FORCE
	$(call eco2_inputs,$(ECO2_CORE)/scratch.def $(ECO2_PLAN)/nets.txt $(ECO2_REPORTS)/ndr_spacing.txt flow/eco2/route.tcl $(ECO2_SETTINGS))

$(ECO2_CORE)/routed.def: $(ECO2_CORE)/route.sha256
	IN_DEF=$(ECO2_CORE)/scratch.def NETS=$(ECO2_PLAN)/nets.txt NDR_SPACING=$(ECO2_REPORTS)/ndr_spacing.txt REPORTS=$(ECO2_REPORTS) OUT_DEF=$@ \
	    OUT_RELEASED=$(ECO2_CORE)/released.txt $(call layout,flow/eco2/route.tcl,$(ECO2_CORE)/logs/route.log)

$(ECO2_CORE)/released.txt: $(ECO2_CORE)/routed.def

# Final layout: the routed wiring spliced into the rewired DEF, and put into
# the rewired database, whose DEF must then be the spliced one; checked over
# the whole core and extracted
$(ECO2_CORE)/final.sha256: $(ECO2_CORE)/routed.def FORCE
	$(call eco2_inputs,$(ECO2_CORE)/rewire.odb $(ECO2_CORE)/rewire.def $(ECO2_CORE)/routed.def $(ECO2_CORE)/released.txt \
	    flow/eco2/splice.py flow/eco1/cluster_def.py flow/eco2/finish.tcl $(CORE_SDC) $(CORE_SHIFT_SDC) $(LAYOUT_SETTINGS))

$(ECO2_CORE)/final.odb: $(ECO2_CORE)/final.sha256
	python3 -B flow/eco2/splice.py $(ECO2_CORE)/rewire.def $(ECO2_CORE)/routed.def $(ECO2_CORE)/patched.def \
	    --nets $(ECO2_PLAN)/nets.txt --released $(ECO2_CORE)/released.txt --wiring $(ECO2_CORE)/wiring.txt \
	    --report $(ECO2_REPORTS)/splice.rpt
	CORE_SDC=$(CORE_SDC) IN_DB=$(ECO2_CORE)/rewire.odb WIRING=$(ECO2_CORE)/wiring.txt \
	    DRC_REPORT=$(ECO2_REPORTS)/final_drc.rpt OUT_DB=$@.new OUT_DEF=$(ECO2_CORE)/final.def \
	    OUT_NETLIST=$(ECO2_CORE)/final.v OUT_SPEF=$(ECO2_CORE)/final.spef \
	    $(call layout,flow/eco2/finish.tcl,$(ECO2_CORE)/logs/finish.log)
	cmp -s $(ECO2_CORE)/final.def $(ECO2_CORE)/patched.def || \
	    { echo "the final DEF is not the spliced one"; rm -f $@.new; exit 1; }
	mv $@.new $@

$(ECO2_CORE)/final.def $(ECO2_CORE)/final.v $(ECO2_CORE)/final.spef: $(ECO2_CORE)/final.odb

$(ECO2_CORE)/gds.sha256: $(ECO2_CORE)/final.odb FORCE
	$(call eco2_inputs,$(ECO2_CORE)/final.def $(CORE_GDS_LEFS) flow/core/gds.py)

$(ECO2_CORE)/final.gds: $(ECO2_CORE)/gds.sha256
	DEF=$(ECO2_CORE)/final.def GDS=$@ klayout -zz -r flow/core/gds.py > $(ECO2_CORE)/logs/gds.log 2>&1 || \
	    { tail -20 $(ECO2_CORE)/logs/gds.log; rm -f $@; exit 1; }

# views, one corner a session, with the 1.0 script
ECO2_VIEWS := $(ECO2_CORE)/views
ECO2_LAYOUT := CORE_NETLIST=$(ECO2_NETLIST) CORE_SDC=$(CORE_SDC) CORE_RESULTS=$(ECO2_CORE)

# $(call eco2_view,CORNER,ROLE[,NAME=VALUE])
define eco2_view
$(ECO2_VIEWS)/ncc_core_$(2).sha256: $(ECO2_CORE)/final.odb FORCE
	$$(call checksum,$$@,$(ECO2_CORE)/final.odb $(ECO2_CORE)/final.spef $(CORE_SDC) flow/core/abstract.tcl $(LAYOUT_SETTINGS),$$(TOOL_VERSIONS))

$(ECO2_VIEWS)/ncc_core_$(2).lib: $(ECO2_VIEWS)/ncc_core_$(2).sha256
	@mkdir -p $(ECO2_CORE)/logs
	$(ECO2_LAYOUT) IN_DB=$(ECO2_CORE)/final.odb SPEF=$(ECO2_CORE)/final.spef VIEW_CORNER=$(1) OUT_LIB=$$@ $(3) \
	$$(call layout,flow/core/abstract.tcl,$(ECO2_CORE)/logs/views_$(2).log)
endef

$(eval $(call eco2_view,SS,slow,OUT_LEF=$(ECO2_VIEWS)/ncc_core.lef))
$(eval $(call eco2_view,TT,typical))
$(eval $(call eco2_view,FF,fast))

# The abstract must match 1.1's in pins, pin order and outline.
$(ECO2_VIEWS)/ncc_core.lef: $(ECO2_VIEWS)/ncc_core_slow.lib
	python3 flow/eco1/compare_lef.py $(ECO2_BASE)/views/ncc_core.lef $@

# What changed against the 1.1 layout: no cell, and only the wiring of the
# planned nets and the released neighbours
$(ECO2_REPORTS)/compare.rpt: $(ECO2_CORE)/final.odb flow/eco2/compare.py eco2-base
	python3 -B flow/eco2/compare.py $(ECO2_BASE)/final.def $(ECO2_CORE)/final.def \
	    --nets $(ECO2_PLAN)/nets.txt --released $(ECO2_CORE)/released.txt --report $@

eco2-compare-selftest:
	checks/expect_failure.sh 'FAIL cell _100_ moved or changed;FAIL net n2 has other wiring' \
	    python3 -B flow/eco2/compare.py tests/cases/eco2_core/released.def tests/cases/eco2_core/moved_cell.def \
	    --nets tests/cases/eco2_core/nets.txt --released tests/cases/eco2_core/released.txt \
	    --report $(ECO2)/selftest_compare.rpt

# Timing of the SAT paths before and after. The 1.1 files are checksummed,
# never prerequisites, so that no 1.1 stage runs from here.
# $(call eco2_timing,LABEL,ROLE,DB,SPEF,PREREQUISITES)
define eco2_timing
$(ECO2_REPORTS)/timing_$(2).sha256: $(5) $(ECO2_PLAN)/edits.txt $(ECO2_CORE)/released.txt FORCE
	$$(call eco2_inputs,$(3) $(4) $(ECO2_PLAN)/edits.txt $(ECO2_PLAN)/nets.txt $(ECO2_CORE)/released.txt flow/eco2/timing.tcl $(CORE_SDC) $(CORE_SHIFT_SDC) $(LAYOUT_SETTINGS))

$(ECO2_REPORTS)/timing_$(2).txt: $(ECO2_REPORTS)/timing_$(2).sha256
	@mkdir -p $(ECO2_CORE)/logs
	IN_DB=$(3) SPEF=$(4) LABEL=$(1) EDITS=$(ECO2_PLAN)/edits.txt NETS=$(ECO2_PLAN)/nets.txt RELEASED=$(ECO2_CORE)/released.txt \
	    OUT_FIGURES=$$@.new OUT_REPORT=$(ECO2_REPORTS)/timing_$(2)_paths.rpt \
	    $$(call layout,flow/eco2/timing.tcl,$(ECO2_CORE)/logs/timing_$(2).log)
	mv $$@.new $$@
endef

$(eval $(call eco2_timing,1.1,before,$(ECO2_BASE)/final.odb,$(ECO2_BASE)/final.spef,))
$(eval $(call eco2_timing,1.2,after,$(ECO2_CORE)/final.odb,$(ECO2_CORE)/final.spef,$(ECO2_CORE)/final.odb))

$(ECO2_REPORTS)/timing.rpt: $(ECO2_REPORTS)/timing_before.txt $(ECO2_REPORTS)/timing_after.txt flow/eco2/timing_table.py
	python3 flow/eco2/timing_table.py $(ECO2_REPORTS)/timing_before.txt $(ECO2_REPORTS)/timing_after.txt --report $@

eco2-route: $(ECO2_CORE)/routed.def
eco2-finish: $(ECO2_CORE)/final.odb
eco2-gds: $(ECO2_CORE)/final.gds
eco2-views: $(ECO2_VIEWS)/ncc_core.lef $(ECO2_VIEWS)/ncc_core_slow.lib $(ECO2_VIEWS)/ncc_core_typical.lib $(ECO2_VIEWS)/ncc_core_fast.lib
eco2-reports: $(ECO2_REPORTS)/compare.rpt $(ECO2_REPORTS)/timing.rpt
eco2: eco2-gds eco2-views eco2-reports

signoff-core-eco2: eco2
	signoff run signoff/ncc_core_eco2.toml $(SIGNOFF_OPTIONS)

.PHONY: eco2-route eco2-finish eco2-gds eco2-views eco2-reports eco2 eco2-compare-selftest signoff-core-eco2
