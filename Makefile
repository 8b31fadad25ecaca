# Neuron core cluster (ncc_cluster) and its hardened core (ncc_core), ASAP7

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD := build
CORE := $(BUILD)/ncc_core
CLUSTER := $(BUILD)/ncc_cluster

.DEFAULT_GOAL := all

include tools/tools.mk
-include model/model.mk

.PHONY: cts-core route-core eco-core finish-core gds-core picture-core picture-cluster signoff-core check-hold check-hold-selftest
.PHONY: tools-present views-core all floorplan-cluster place-cluster stitch-cluster htree-cluster cts-cluster \
        route-cluster finish-cluster gds-cluster signoff-cluster bumps-cluster check-cluster-floorplan synth-core synth-cluster floorplan-core place-core stitch-core \
        equiv-synth equiv-core check-floorplan check-slvt \
        design-core design-cluster early-core early-cluster \
        signoff-design signoff-early signoff test clean FORCE

all: place-core synth-cluster

# A stage reruns when the checksum of its inputs changes, not when a date
# does: the .sha256 file is rewritten only if the sum differs.
# $(call checksum,STAMP,FILES,WORDS)
define checksum
@mkdir -p $(dir $(1))
@{ sha256sum $(2); echo '$(3)'; } > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# $(call gds_inputs,FILES): fails on a missing input, then checksums
define gds_inputs
@for file in $(1); do test -f $$file || { echo "missing $$file"; exit 1; }; done
$(call checksum,$@,$(1),$(TOOL_VERSIONS))
endef

# sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
CORE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.v rtl/core/*.v))
CLUSTER_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/spine/*.v)) rtl/ncc_cluster.v rtl/core/ncc_core.v

# synthesis
CORE_NETLIST := $(CORE)/synth/ncc_core.v
CORE_SDC := sdc/ncc_core.sdc
CORE_SHIFT_SDC := sdc/ncc_core_shift.sdc
CLUSTER_NETLIST := $(CLUSTER)/synth/ncc_cluster.v
CLUSTER_SDC := sdc/ncc_cluster.sdc
CORE_VIEW := $(wildcard $(CORE)/views/ncc_core_slow.lib)

$(CORE)/synth/inputs.sha256: FORCE
	$(call checksum,$@,$(CORE_RTL) $(CORE_SDC) tools/synth.tcl,$(TOOL_VERSIONS))

$(CORE_NETLIST): $(CORE)/synth/inputs.sha256
	$(call synthesize,ncc_core,$(CORE)/synth,$(CORE_SDC))

$(CLUSTER)/synth/inputs.sha256: FORCE
	$(call checksum,$@,$(CLUSTER_RTL) $(CLUSTER_SDC) tools/synth.tcl $(CORE_VIEW),$(TOOL_VERSIONS))

$(CLUSTER_NETLIST): $(CLUSTER)/synth/inputs.sha256
	$(call synthesize,ncc_cluster,$(CLUSTER)/synth,$(CLUSTER_SDC))

synth-core: $(CORE_NETLIST)
synth-cluster: $(CLUSTER_NETLIST)

# core layout, one script a stage
# Every stage reads the netlist and constraints and the database of the
# stage before it, and writes its own database and DEF.
CORE_VIEWS := $(CORE)/views
CORE_LAYOUT := CORE_NETLIST=$(CORE_NETLIST) CORE_SDC=$(CORE_SDC) CORE_RESULTS=$(CORE)
LAYOUT_SETTINGS := $(wildcard flow/core/config.tcl flow/core/figures.tcl flow/common/*.tcl)

# A stage's results take its own name unless RESULT names them. The stages
# behind the clock tree time the shift mode too.
# $(call core_stage,STAGE,INPUT_DB[,RESULT])
define core_stage
$(CORE)/$(or $(3),$(1)).sha256: $(2) FORCE
	$$(call checksum,$$@,$(2) $(CORE_SDC) $(CORE_SHIFT_SDC) flow/core/$(1).tcl $(LAYOUT_SETTINGS),$$(TOOL_VERSIONS))

$(CORE)/$(or $(3),$(1)).odb: $(CORE)/$(or $(3),$(1)).sha256
	@mkdir -p $(CORE)/logs
	$(CORE_LAYOUT) IN_DB=$(2) OUT_DB=$(CORE)/$(or $(3),$(1)).odb OUT_DEF=$(CORE)/$(or $(3),$(1)).def OUT_NETLIST=$(CORE)/$(or $(3),$(1)).v \
	$$(call layout,flow/core/$(1).tcl,$(CORE)/logs/$(1).log)
endef

$(eval $(call core_stage,floorplan,$(CORE_NETLIST)))
$(eval $(call core_stage,pdn,$(CORE)/floorplan.odb))
$(eval $(call core_stage,scan_swap,$(CORE)/pdn.odb))
$(eval $(call core_stage,place,$(CORE)/scan_swap.odb))
$(eval $(call core_stage,stitch,$(CORE)/place.odb))
$(eval $(call core_stage,cts,$(CORE)/stitch.odb))
$(eval $(call core_stage,route,$(CORE)/cts.odb))
$(eval $(call core_stage,eco,$(CORE)/route.odb))
$(eval $(call core_stage,finish,$(CORE)/eco.odb,final))

# The finish stage extracts the final layout for the views.
$(CORE)/final.spef: $(CORE)/final.odb

# core GDS: the kit's cells merged under the final DEF
KIT_CELL_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef)
CORE_GDS_LEFS := $(KIT_CELL_LEFS) $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,fakeram7_256x32.lef fakeram_256x64.lef \
    fakeram7_128x64.lef fakeregfile_64x64.lef)

$(CORE)/gds.sha256: $(CORE)/final.odb FORCE
	$(call gds_inputs,$(CORE)/final.def $(CORE_GDS_LEFS) flow/core/gds.py)

$(CORE)/final.gds: $(CORE)/gds.sha256
	DEF=$(CORE)/final.def GDS=$@ klayout -zz -r flow/core/gds.py > $(CORE)/logs/gds.log 2>&1 || { tail -20 $(CORE)/logs/gds.log; exit 1; }

# The picture is of the routed core before the fillers, which would hide the cells.
runs/ncc_core_routed.png: $(CORE)/eco.odb flow/pictures/picture.tcl flow/pictures/palette.py
	DEF=$(abspath $(CORE)/eco.def) PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/pictures/picture.tcl > $(CORE)/logs/picture.log 2>&1 || { tail -20 $(CORE)/logs/picture.log; exit 1; }
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

runs/ncc_cluster_routed.png: $(CLUSTER)/final.odb $(CORE_VIEWS)/ncc_core.lef flow/pictures/picture.tcl flow/pictures/palette.py
	@mkdir -p $(CLUSTER)/logs
	LEFS=$(abspath $(CORE_VIEWS)/ncc_core.lef) DEF=$(abspath $(CLUSTER)/final.def) PNG=$(abspath $@) WIDTH=600 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -no_splash flow/pictures/picture.tcl > $(CLUSTER)/logs/picture.log 2>&1 || { tail -20 $(CLUSTER)/logs/picture.log; exit 1; }
	klayout -zz -rd png=$(abspath $@) -r flow/pictures/palette.py

# core views for the cluster, one corner a session, from the routed core
# $(call core_view,CORNER,ROLE[,NAME=VALUE])
define core_view
$(CORE_VIEWS)/ncc_core_$(2).sha256: $(CORE)/final.odb FORCE
	$$(call checksum,$$@,$(CORE)/final.odb $(CORE)/final.spef $(CORE_SDC) flow/core/abstract.tcl $(LAYOUT_SETTINGS),$$(TOOL_VERSIONS))

$(CORE_VIEWS)/ncc_core_$(2).lib: $(CORE_VIEWS)/ncc_core_$(2).sha256
	@mkdir -p $(CORE)/logs
	$(CORE_LAYOUT) IN_DB=$(CORE)/final.odb SPEF=$(CORE)/final.spef VIEW_CORNER=$(1) OUT_LIB=$$@ $(3) \
	$$(call layout,flow/core/abstract.tcl,$(CORE)/logs/views_$(2).log)
endef

$(eval $(call core_view,SS,slow,OUT_LEF=$(CORE_VIEWS)/ncc_core.lef))
$(eval $(call core_view,TT,typical))
$(eval $(call core_view,FF,fast))

$(CORE_VIEWS)/ncc_core.lef: $(CORE_VIEWS)/ncc_core_slow.lib

views-core: $(CORE_VIEWS)/ncc_core.lef $(CORE_VIEWS)/ncc_core_slow.lib $(CORE_VIEWS)/ncc_core_typical.lib $(CORE_VIEWS)/ncc_core_fast.lib

# cluster layout, on the core's abstract and timing views
CLUSTER_LAYOUT := CLUSTER_NETLIST=$(CLUSTER_NETLIST) CLUSTER_SDC=$(CLUSTER_SDC) CLUSTER_RESULTS=$(CLUSTER) CORE_VIEWS=$(CORE_VIEWS)
CLUSTER_SETTINGS := $(wildcard flow/cluster/config.tcl flow/cluster/cores.tcl flow/common/*.tcl)

# $(call cluster_stage,STAGE,INPUT_DB[,MORE_INPUTS])
define cluster_stage
$(CLUSTER)/$(1).sha256: $(2) FORCE
	$$(call checksum,$$@,$(2) $(CLUSTER_SDC) $(CORE_VIEWS)/ncc_core.lef $(CORE_VIEWS)/ncc_core_slow.lib flow/cluster/$(1).tcl $(CLUSTER_SETTINGS) $(3),$$(TOOL_VERSIONS))

$(CLUSTER)/$(1).odb: $(CLUSTER)/$(1).sha256
	@mkdir -p $(CLUSTER)/logs
	$(CLUSTER_LAYOUT) IN_DB=$(2) OUT_DB=$(CLUSTER)/$(1).odb OUT_DEF=$(CLUSTER)/$(1).def OUT_NETLIST=$(CLUSTER)/$(1).v \
	$$(call layout,flow/cluster/$(1).tcl,$(CLUSTER)/logs/$(1).log)
endef

$(eval $(call cluster_stage,floorplan,$(CLUSTER_NETLIST)))
$(eval $(call cluster_stage,pdn,$(CLUSTER)/floorplan.odb))
$(eval $(call cluster_stage,scan_swap,$(CLUSTER)/pdn.odb))
$(eval $(call cluster_stage,place,$(CLUSTER)/scan_swap.odb))
$(eval $(call cluster_stage,stitch,$(CLUSTER)/place.odb))

floorplan-cluster: $(CLUSTER)/floorplan.odb
place-cluster: $(CLUSTER)/place.odb
stitch-cluster: $(CLUSTER)/stitch.odb

# cluster clock tree, routing and finish, timed at SS and FF
CLUSTER_CLOCK := flow/cluster/clock.tcl flow/cluster/corners.tcl $(CORE_VIEWS)/ncc_core_fast.lib

$(eval $(call cluster_stage,htree,$(CLUSTER)/stitch.odb,$(CLUSTER_CLOCK)))
$(eval $(call cluster_stage,cts,$(CLUSTER)/htree.odb,$(CLUSTER_CLOCK)))
$(eval $(call cluster_stage,route,$(CLUSTER)/cts.odb,$(CLUSTER_CLOCK)))

# The finish stage writes the final database, DEF and netlist that sign-off
# reads. Its rule is expanded here, like the stages above, so that the
# settings are those of this section.
define cluster_finish
$(CLUSTER)/final.sha256: $(CLUSTER)/route.odb FORCE
	$$(call checksum,$$@,$(CLUSTER)/route.odb $(CLUSTER_SDC) $(CORE_VIEWS)/ncc_core.lef $(CORE_VIEWS)/ncc_core_slow.lib flow/cluster/finish.tcl $(CLUSTER_SETTINGS) $(CLUSTER_CLOCK),$$(TOOL_VERSIONS))

$(CLUSTER)/final.odb: $(CLUSTER)/final.sha256
	@mkdir -p $(CLUSTER)/logs
	$(CLUSTER_LAYOUT) IN_DB=$(CLUSTER)/route.odb OUT_DB=$(CLUSTER)/final.odb OUT_DEF=$(CLUSTER)/final.def OUT_NETLIST=$(CLUSTER)/final.v \
	$$(call layout,flow/cluster/finish.tcl,$(CLUSTER)/logs/finish.log)
endef

$(eval $(cluster_finish))

# The core's own GDS goes in once it exists; until then its cells are
# written from the abstract alone.
CORE_GDS := $(wildcard $(CORE)/final.gds)

$(CLUSTER)/gds.sha256: $(CLUSTER)/final.odb $(CORE_GDS) FORCE
	$(call gds_inputs,$(CLUSTER)/final.def $(KIT_CELL_LEFS) $(CORE_VIEWS)/ncc_core.lef $(CORE_GDS) flow/cluster/gds_merge.py)

$(CLUSTER)/final.gds: $(CLUSTER)/gds.sha256
	DEF=$(CLUSTER)/final.def GDS=$@ CORE_LEF=$(CORE_VIEWS)/ncc_core.lef CORE_GDS="$(CORE_GDS)" \
	    klayout -zz -r flow/cluster/gds_merge.py > $(CLUSTER)/logs/gds.log 2>&1 || { tail -20 $(CLUSTER)/logs/gds.log; exit 1; }

htree-cluster: $(CLUSTER)/htree.odb
cts-cluster: $(CLUSTER)/cts.odb
route-cluster: $(CLUSTER)/route.odb
finish-cluster: $(CLUSTER)/final.odb
gds-cluster: $(CLUSTER)/final.gds

signoff-cluster: $(CLUSTER)/final.gds signoff/ncc_cluster_bumps.toml
	signoff run signoff/ncc_cluster.toml $(SIGNOFF_OPTIONS)

# The bump list is generated from the power grid and committed, since
# sign-off's configuration includes it.
$(CLUSTER)/bumps.sha256: $(CLUSTER)/pdn.odb FORCE
	$(call checksum,$@,$(CLUSTER)/pdn.odb flow/cluster/bumps.tcl flow/cluster/config.tcl,$(TOOL_VERSIONS))

signoff/ncc_cluster_bumps.toml: $(CLUSTER)/bumps.sha256
	@mkdir -p $(CLUSTER)/logs
	IN_DB=$(CLUSTER)/pdn.odb BUMPS=$@ $(call layout,flow/cluster/bumps.tcl,$(CLUSTER)/logs/bumps.log)

bumps-cluster: signoff/ncc_cluster_bumps.toml

check-cluster-floorplan: $(CLUSTER)/stitch.odb
	python3 checks/cluster_floorplan_check.py $(CLUSTER)/stitch.def

floorplan-core: $(CORE)/floorplan.odb
place-core: $(CORE)/place.odb
stitch-core: $(CORE)/stitch.odb
cts-core: $(CORE)/cts.odb
route-core: $(CORE)/route.odb
eco-core: $(CORE)/eco.odb
finish-core: $(CORE)/final.odb
gds-core: $(CORE)/final.gds
picture-core: runs/ncc_core_routed.png
picture-cluster: runs/ncc_cluster_routed.png

signoff-core: $(CORE)/final.gds views-core
	signoff run signoff/ncc_core.toml $(SIGNOFF_OPTIONS)

check-hold: $(CORE)/final.odb
	python3 checks/hold_share.py $(CORE)/final.def

check-hold-selftest:
	python3 checks/hold_share.py --self-test

# equivalence with the RTL
equiv-synth: $(CORE_NETLIST)
	$(call equivalence,ncc_core,$(CORE_NETLIST),$(CORE)/synth/hints,$(CORE)/equiv/synth)

equiv-core: $(CORE)/stitch.odb
	$(call equivalence,ncc_core,$(CORE)/stitch.v,$(CORE)/synth/hints,$(CORE)/equiv/stitch,scan)

# own checks
check-floorplan: $(CORE)/stitch.odb
	python3 checks/floorplan_check.py $(CORE)/stitch.def

check-floorplan-selftest:
	python3 checks/floorplan_check.py --self-test

# the same targets on the finished core, with utilization held to its target
check-outline: $(CORE)/final.odb
	python3 checks/floorplan_check.py --routed $(CORE)/final.def

check-slvt: $(CORE)/stitch.odb $(CLUSTER_NETLIST)
	python3 checks/vt_share.py $(CORE)/stitch.def
	python3 checks/vt_share.py $(CLUSTER_NETLIST)

# sign-off
design-core:
	signoff run signoff/ncc_core.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_core.design

design-cluster:
	signoff run signoff/ncc_cluster.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ncc_cluster.design

early-core: $(CORE)/stitch.odb
	signoff run signoff/ncc_core.toml --early $(CORE)/stitch.def

early-cluster: $(CLUSTER_NETLIST)
	signoff run signoff/ncc_cluster.toml --early $(CLUSTER_NETLIST)

signoff-design: design-core design-cluster
signoff-early: early-core early-cluster

# Every level from committed files, then the own checks. Each step is a
# make of its own, so that later steps see the files that earlier ones made;
# all of them run, and any failure fails the whole. A release passes
# SIGNOFF_OPTIONS=--release, under which nothing may be open.
SIGNOFF_STEPS := signoff-core signoff-cluster own-checks

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "== $$step $$(date -u +%H:%M:%S)"; \
	    $(MAKE) --no-print-directory -k $$step || failed="$$failed $$step"; \
	done; \
	echo "== signoff $$(date -u +%H:%M:%S): $${failed:-no step} failed"; \
	test -z "$$failed"

# CI: every step runs, and the summary line counts them. Steps run side by
# side in one make, so that what several share is built once; each step's
# output is printed whole when it ends. The cluster design runs, whose
# mutants take longest, start first. The design runs of the 1.1 and 1.2
# clusters left CI to make room for release 3.0: their sources differ from
# 1.0's only by the core patches, which the core design runs of 1.1 and 1.2
# still check here, and make signoff-eco1 and signoff-eco2 run them whole.
TEST_STEPS := design-cluster design-cluster-1ghz design-cluster-6e \
    design-core design-core-eco1 design-core-eco2 design-core-1ghz design-core-6e \
    stitch-core equiv-core early-core early-cluster check-floorplan check-floorplan-selftest check-slvt \
    own-checks-selftest check-hold-selftest handoff-selftest eco1-lef-selftest eco1-compare-selftest eco1-priority-selftest \
    eco2-writeback-selftest eco2-priority-selftest eco2-window-selftest eco2-compare-selftest eco2-masks-selftest eco2-cluster-selftest \
    stitch-core-1ghz equiv-core-1ghz early-core-1ghz check-floorplan-1ghz \
    check-abstract-1ghz-selftest check-abstract-cluster-1ghz-selftest speed-window-selftest speed-bench-850 speed-bench-1ghz \
    proof-sram-gating proof-sram-gating-selftest check-latency-1ghz check-latency-1ghz-selftest own-checks-1ghz-selftest speed-handoff-selftest \
    survivor-tests survivor-tests-selftest \
    stitch-core-6e equiv-core-6e early-core-6e check-floorplan-6e \
    survivor-readout-update survivor-readout-update-selftest
TEST_JOBS := 5
TEST_RESULTS := $(BUILD)/test

test:
	@rm -rf $(TEST_RESULTS)
	@mkdir -p $(TEST_RESULTS)
	@echo "== test $$(date -u +%H:%M:%S), $(words $(TEST_STEPS)) steps, $(TEST_JOBS) at a time"
	@$(MAKE) --no-print-directory -k -j$(TEST_JOBS) --output-sync=target $(TEST_STEPS:%=$(TEST_RESULTS)/%.passed) || true
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    if test -f $(TEST_RESULTS)/$$step.passed; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "== test $$(date -u +%H:%M:%S): $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(TEST_RESULTS)/%.passed: %
	@echo "== $* passed $$(date -u +%H:%M:%S)"
	@touch $@

ifeq ($(wildcard model/model.mk),)
.PHONY: model
model:
	@echo "no protocol model yet"
endif

clean:
	rm -rf $(CORE) $(CLUSTER) $(BUILD)/signoff

FORCE:

# own checks
# Flat timing, the clock tree, the shares, scan shift and four-state runs.
# Each check's -selftest target passes only if the check fails on its bad
# input under tests/cases.
CHECKS := $(BUILD)/checks
FLAT := $(CHECKS)/flat
SCAN := $(CHECKS)/scan
XCHECK := $(CHECKS)/xcheck
SRAM_MODELS := models/fakeram_256x64.v models/fakeram7_256x32.v models/fakeram7_128x64.v models/fakeregfile_64x64.v

# Each level is taken from the best data that it has: sign-off's layout and
# extraction, else the flow's routed netlist and extraction, else the
# placed netlist with parasitics estimated from placement.
level_source = $(if $(wildcard $(BUILD)/signoff/$(1)/layout/final.v),signoff,$(if $(wildcard $(BUILD)/$(1)/final.v),routed,placed))
level_netlist = $(or $(wildcard $(BUILD)/signoff/$(1)/layout/final.v),$(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/stitch.v)
# $(call flat_spef,LEVEL,CORNER)
flat_spef = $(if $(filter signoff,$(call level_source,$(1))),$(BUILD)/signoff/$(1)/parasitics/$(2).spef,$(if $(filter routed,$(call level_source,$(1))),$(BUILD)/$(1)/final.spef,$(FLAT)/$(1)_placed.spef))

CORE_SOURCE := $(call level_source,ncc_core)
CLUSTER_SOURCE := $(call level_source,ncc_cluster)
FLAT_CORE_NETLIST := $(call level_netlist,ncc_core)
FLAT_CLUSTER_NETLIST := $(call level_netlist,ncc_cluster)
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(FLAT)/$(mode)_$(corner).txt))
FLAT_SPEFS := $(sort $(foreach corner,SS FF,$(call flat_spef,ncc_core,$(corner)) $(call flat_spef,ncc_cluster,$(corner))))

$(FLAT)/%_placed.spef: $(BUILD)/%/stitch.def checks/placed_parasitics.tcl
	@mkdir -p $(FLAT)
	LEVEL=$(subst ncc_,,$*) IN_DEF=$< OUT_SPEF=$@ $(call layout,checks/placed_parasitics.tcl,$(FLAT)/$*_placed.log)

$(FLAT_SESSIONS): $(FLAT)/%.txt: $(FLAT_CORE_NETLIST) $(FLAT_CLUSTER_NETLIST) $(FLAT_SPEFS) checks/flat_timing.tcl $(wildcard sdc/*.sdc)
	@mkdir -p $(FLAT)
	@rm -f $@
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) OUT=$@ \
	CORE_SOURCE=$(CORE_SOURCE) CLUSTER_SOURCE=$(CLUSTER_SOURCE) \
	CORE_NETLIST=$(FLAT_CORE_NETLIST) CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
	CORE_SPEF=$(call flat_spef,ncc_core,$(lastword $(subst _, ,$*))) \
	CLUSTER_SPEF=$(call flat_spef,ncc_cluster,$(lastword $(subst _, ,$*))) \
	$(call layout,checks/flat_timing.tcl,$(FLAT)/$*.log)

# A session that hangs counts as failed.
$(FLAT_SESSIONS) $(FLAT)/ncc_core_placed.spef $(FLAT)/ncc_cluster_placed.spef: LAYOUT_LIMIT := 1800

check-flat: $(FLAT_SESSIONS)
	python3 checks/flat_check.py timing $(FLAT) --report $(FLAT)/timing.rpt

check-clocks: $(FLAT)/func_SS.txt $(FLAT)/func_FF.txt
	python3 checks/flat_check.py clocks $(FLAT) --report $(FLAT)/clocks.rpt

check-flat-selftest:
	checks/expect_failure.sh 'flat_core_to_core_hold;port_budgets: ev_in_ready' python3 checks/flat_check.py timing tests/cases/flat_timing_bad

# The second-pin case is timed by the session script itself: each core's
# state memory has its write clock behind more delay cells than its read
# clock, and only the write clock is over 595 ps.
SECOND_PIN := $(CHECKS)/second_pin
SECOND_PIN_CASE := tests/cases/clock_second_pin
SECOND_PIN_SESSIONS := $(SECOND_PIN)/func_SS.txt $(SECOND_PIN)/func_FF.txt

$(SECOND_PIN_SESSIONS): $(SECOND_PIN)/func_%.txt: checks/flat_timing.tcl $(wildcard $(SECOND_PIN_CASE)/*)
	@mkdir -p $(SECOND_PIN)
	@rm -f $@
	MODE=func CORNER=$* OUT=$@ CORE_SOURCE=routed CLUSTER_SOURCE=routed \
	CORE_NETLIST=$(SECOND_PIN_CASE)/ncc_core.v CLUSTER_NETLIST=$(SECOND_PIN_CASE)/ncc_cluster.v \
	CORE_SPEF=$(SECOND_PIN_CASE)/ncc_core.spef CLUSTER_SPEF=$(SECOND_PIN_CASE)/ncc_cluster.spef \
	CORE_SDC=$(SECOND_PIN_CASE)/ncc_core.sdc CLUSTER_SDC=$(SECOND_PIN_CASE)/ncc_cluster.sdc \
	$(call layout,checks/flat_timing.tcl,$(SECOND_PIN)/func_$*.log)

$(SECOND_PIN_SESSIONS): LAYOUT_LIMIT := 300

check-clocks-selftest: $(SECOND_PIN_SESSIONS)
	CLUSTER_SRAM_CLOCKS=96 checks/expect_failure.sh 'clock_taps' python3 checks/flat_check.py clocks tests/cases/clock_skewed_tap
	checks/expect_failure.sh 'clock_sinks: 96 SRAM clock pins on the macros at SS, not 128' \
	    python3 checks/flat_check.py clocks tests/cases/clock_skewed_tap
	@rm -rf $(CHECKS)/untimed_pin && mkdir -p $(CHECKS)/untimed_pin
	for corner in SS FF; do \
	    sed 's/^macro_clocks 96$$/macro_clocks 97/' tests/cases/clock_skewed_tap/func_$$corner.txt \
	        > $(CHECKS)/untimed_pin/func_$$corner.txt; \
	done
	CLUSTER_SRAM_CLOCKS=97 checks/expect_failure.sh 'clock_sinks: 96 SRAM clock pins timed on clk at SS, of 97 on the macros' \
	    python3 checks/flat_check.py clocks $(CHECKS)/untimed_pin
	CLUSTER_SRAM_CLOCKS=96 CLUSTER_TAP_LATE=150 checks/expect_failure.sh 'clock_tap_budget: tap of u_core_l2' \
	    python3 checks/flat_check.py clocks tests/cases/clock_skewed_tap
	CLUSTER_SRAM_CLOCKS=16 checks/expect_failure.sh 'to u_core_l0/u_state/wclk at SS, limit 595' \
	    python3 checks/flat_check.py clocks $(SECOND_PIN)

# shares, on the routed layout where there is one
CORE_CHECKED_DEF := $(or $(wildcard $(CORE)/final.def),$(CORE)/stitch.def)
CLUSTER_CHECKED_DEF := $(or $(wildcard $(CLUSTER)/final.def),$(CLUSTER)/stitch.def)

check-shares: $(CORE_CHECKED_DEF) $(CLUSTER_CHECKED_DEF)
	python3 checks/shares.py --core $(CORE_CHECKED_DEF) --cluster $(CLUSTER_CHECKED_DEF)

check-shares-selftest:
	checks/expect_failure.sh 'hold_share;slvt_share' python3 checks/shares.py --core tests/cases/shares_hold_bad.def --parts hold,slvt

# scan shift through every chain of both levels
SCAN_CORE_NETLIST := $(FLAT_CORE_NETLIST)
SCAN_CLUSTER_NETLIST := $(FLAT_CLUSTER_NETLIST)

$(SCAN)/asap7_cells.v: checks/sim_cells.sh
	checks/sim_cells.sh $@

# $(call scan_run,NAME,FILES,PLUSARGS)
define scan_run
@mkdir -p $(SCAN)
@printf '%s\n' $(SCAN)/asap7_cells.v $(2) tb/scan/scan_shift.sv tb/scan/$(1)_scan_tb.sv $(3) > $(SCAN)/$(1).f
$(call simulate,$(SCAN)/$(1).f,$(1)_scan_tb,1) > $(SCAN)/$(1).log 2>&1 || { grep -E '^(FAIL|FATAL|scan shift)|error' $(SCAN)/$(1).log | head -20; exit 1; }
@grep -E '^(FAIL|scan shift)' $(SCAN)/$(1).log
@grep -q '^scan shift: [0-9]* passed, 0 failed' $(SCAN)/$(1).log
endef

scan-sim-core: $(SCAN)/asap7_cells.v $(SCAN_CORE_NETLIST) $(CORE)/scan_chains.txt
	$(call scan_run,ncc_core,$(SRAM_MODELS) $(SCAN_CORE_NETLIST),+core_chains=$(CORE)/scan_chains.txt)

scan-sim-cluster: $(SCAN)/asap7_cells.v $(SCAN_CORE_NETLIST) $(SCAN_CLUSTER_NETLIST) $(CORE)/scan_chains.txt $(CLUSTER)/scan_chains.txt
	$(call scan_run,ncc_cluster,$(SRAM_MODELS) $(SCAN_CORE_NETLIST) $(SCAN_CLUSTER_NETLIST),+core_chains=$(CORE)/scan_chains.txt +cluster_chains=$(CLUSTER)/scan_chains.txt)

scan-sim: scan-sim-core scan-sim-cluster

scan-sim-core scan-sim-cluster scan-sim-selftest xcheck-core xcheck-cluster xcheck-selftest: SIMULATION_LIMIT := 900

scan-sim-selftest: $(SCAN)/asap7_cells.v
	@printf '%s\n' $(SCAN)/asap7_cells.v tests/cases/scan_broken_link.v tb/scan/scan_shift.sv tb/scan/ncc_core_scan_tb.sv \
	    +core_chains=tests/cases/scan_broken_link_chains.txt > $(SCAN)/selftest.f
	checks/expect_failure.sh 'FAIL chain 2: 3 flops listed, scan_out follows scan_in after 2 shifts' \
	    $(call simulate,$(SCAN)/selftest.f,ncc_core_scan_tb,1)

# four-state runs of the RTL through reset
XCHECK_BENCH := tb/xcheck/xcheck_results.sv tb/xcheck/known_after_reset.sv

# $(call xcheck_run,NAME,FILES)
define xcheck_run
@mkdir -p $(XCHECK)
@printf '%s\n' $(2) $(XCHECK_BENCH) tb/xcheck/$(1)_xcheck_tb.sv > $(XCHECK)/$(1).f
$(call simulate,$(XCHECK)/$(1).f,$(1)_xcheck_tb,1) > $(XCHECK)/$(1).log 2>&1 || { grep -E '^(FAIL|FATAL|xcheck)|error' $(XCHECK)/$(1).log | head -20; exit 1; }
@grep -E '^(FAIL|xcheck)|known from' $(XCHECK)/$(1).log
@grep -q '^xcheck $(1): 1 passed, 0 failed' $(XCHECK)/$(1).log
endef

xcheck-core:
	$(call xcheck_run,ncc_core,$(CORE_RTL) $(SRAM_MODELS))

xcheck-cluster:
	$(call xcheck_run,ncc_cluster,$(sort $(CORE_RTL) $(CLUSTER_RTL)) $(SRAM_MODELS))

xcheck: xcheck-core xcheck-cluster

xcheck-selftest:
	@mkdir -p $(XCHECK)
	@printf '%s\n' tests/cases/xcheck_unreset_core.v $(XCHECK_BENCH) tb/xcheck/ncc_core_xcheck_tb.sv > $(XCHECK)/selftest.f
	checks/expect_failure.sh 'FAIL ev_out_valid' $(call simulate,$(XCHECK)/selftest.f,ncc_core_xcheck_tb,1)

own-checks: check-outline check-flat check-clocks check-shares scan-sim xcheck
own-checks-selftest: check-flat-selftest check-clocks-selftest check-shares-selftest scan-sim-selftest xcheck-selftest

.PHONY: check-outline check-flat check-clocks check-shares scan-sim scan-sim-core scan-sim-cluster xcheck xcheck-core xcheck-cluster \
        own-checks own-checks-selftest check-flat-selftest check-clocks-selftest check-shares-selftest \
        scan-sim-selftest xcheck-selftest

# hand-off views and reports
include flow/handoff/handoff.mk

# release 1.1, an ECO on the released layouts
include eco/eco1.mk
# release 1.2, a metal-only ECO on the 1.1 core
include eco/eco2.mk
# release 2.0, the 1.2 function at 1 GHz
include speed/bench.mk
include speed/proofs.mk
include speed/core.mk
include speed/cluster.mk
include speed/checks.mk
include speed/release.mk
include speed/handoff.mk
include checks/survivors.mk
include derivative/sources.mk
include derivative/core.mk
include derivative/cluster.mk
include derivative/checks.mk
include derivative/release.mk
