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

.PHONY: tools-present views-core all floorplan-cluster place-cluster stitch-cluster bumps-cluster check-cluster-floorplan synth-core synth-cluster floorplan-core place-core stitch-core \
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

# sources
COMMON_RTL := $(sort $(wildcard rtl/common/*.v))
CORE_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/mem/*.v rtl/core/*.v))
CLUSTER_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/spine/*.v)) rtl/ncc_cluster.v rtl/core/ncc_core.v

# synthesis
CORE_NETLIST := $(CORE)/synth/ncc_core.v
CORE_SDC := sdc/ncc_core.sdc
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
LAYOUT_SETTINGS := $(wildcard flow/core/config.tcl flow/common/*.tcl)

# $(call core_stage,STAGE,INPUT_DB)
define core_stage
$(CORE)/$(1).sha256: $(2) FORCE
	$$(call checksum,$$@,$(2) $(CORE_SDC) flow/core/$(1).tcl $(LAYOUT_SETTINGS),$$(TOOL_VERSIONS))

$(CORE)/$(1).odb: $(CORE)/$(1).sha256
	@mkdir -p $(CORE)/logs
	$(CORE_LAYOUT) IN_DB=$(2) OUT_DB=$(CORE)/$(1).odb OUT_DEF=$(CORE)/$(1).def OUT_NETLIST=$(CORE)/$(1).v \
	$$(call layout,flow/core/$(1).tcl,$(CORE)/logs/$(1).log)
endef

$(eval $(call core_stage,floorplan,$(CORE_NETLIST)))
$(eval $(call core_stage,pdn,$(CORE)/floorplan.odb))
$(eval $(call core_stage,scan_swap,$(CORE)/pdn.odb))
$(eval $(call core_stage,place,$(CORE)/scan_swap.odb))
$(eval $(call core_stage,stitch,$(CORE)/place.odb))

# core views for the cluster, one corner a session
# $(call core_view,CORNER,ROLE[,NAME=VALUE])
define core_view
$(CORE_VIEWS)/ncc_core_$(2).sha256: $(CORE)/stitch.odb FORCE
	$$(call checksum,$$@,$(CORE)/stitch.odb $(CORE_SDC) flow/core/abstract.tcl $(LAYOUT_SETTINGS),$$(TOOL_VERSIONS))

$(CORE_VIEWS)/ncc_core_$(2).lib: $(CORE_VIEWS)/ncc_core_$(2).sha256
	@mkdir -p $(CORE)/logs
	$(CORE_LAYOUT) IN_DB=$(CORE)/stitch.odb VIEW_CORNER=$(1) OUT_LIB=$$@ $(3) \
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

# $(call cluster_stage,STAGE,INPUT_DB)
define cluster_stage
$(CLUSTER)/$(1).sha256: $(2) FORCE
	$$(call checksum,$$@,$(2) $(CLUSTER_SDC) $(CORE_VIEWS)/ncc_core.lef $(CORE_VIEWS)/ncc_core_slow.lib flow/cluster/$(1).tcl $(CLUSTER_SETTINGS),$$(TOOL_VERSIONS))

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

bumps-cluster: $(CLUSTER)/pdn.odb
	IN_DB=$(CLUSTER)/pdn.odb $(call layout,flow/cluster/bumps.tcl,$(CLUSTER)/logs/bumps.log)

check-cluster-floorplan: $(CLUSTER)/stitch.odb
	python3 checks/cluster_floorplan_check.py $(CLUSTER)/stitch.def

floorplan-core: $(CORE)/floorplan.odb
place-core: $(CORE)/place.odb
stitch-core: $(CORE)/stitch.odb

# equivalence with the RTL
equiv-synth: $(CORE_NETLIST)
	$(call equivalence,ncc_core,$(CORE_NETLIST),$(CORE)/synth/hints,$(CORE)/equiv/synth)

equiv-core: $(CORE)/stitch.odb
	$(call equivalence,ncc_core,$(CORE)/stitch.v,$(CORE)/synth/hints,$(CORE)/equiv/stitch,scan)

# own checks
check-floorplan: $(CORE)/stitch.odb
	python3 checks/floorplan_check.py $(CORE)/stitch.def

check-slvt: $(CORE)/stitch.odb $(CLUSTER_NETLIST)
	python3 checks/vt_share.py $(CORE)/stitch.def
	python3 checks/vt_share.py $(CLUSTER_NETLIST)

# sign-off
design-core:
	signoff run signoff/ncc_core.toml --only lock,design,bench

design-cluster:
	signoff run signoff/ncc_cluster.toml --only lock,design,bench

early-core: $(CORE)/stitch.odb
	signoff run signoff/ncc_core.toml --early $(CORE)/stitch.def

early-cluster: $(CLUSTER_NETLIST)
	signoff run signoff/ncc_cluster.toml --early $(CLUSTER_NETLIST)

signoff-design: design-core design-cluster
signoff-early: early-core early-cluster

signoff:
	signoff run signoff/ncc_core.toml
	signoff run signoff/ncc_cluster.toml

# CI: every step runs, and the summary line counts them
TEST_STEPS := design-core design-cluster stitch-core equiv-core early-core early-cluster check-floorplan check-slvt

test:
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ifeq ($(wildcard model/model.mk),)
.PHONY: model
model:
	@echo "no protocol model yet"
endif

clean:
	rm -rf $(CORE) $(CLUSTER) $(BUILD)/signoff

FORCE:
