# Hand-off views and reports of both levels, from the layouts, their last sign-off runs and the flat sessions

ifeq ($(FLAT),)
$(error flow/handoff/handoff.mk reads the flat sessions of the own checks, so it must be included after them)
endif

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_CORE := $(HANDOFF)/ncc_core
HANDOFF_CLUSTER := $(HANDOFF)/ncc_cluster
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_SCRIPT := flow/handoff/handoff.py
SIGNOFF_CORE := $(BUILD)/signoff/ncc_core
SIGNOFF_CLUSTER := $(BUILD)/signoff/ncc_cluster

# A run of the power and IR checks alone (signoff run ... --only power,ir
# --out FOLDER) can stand in for the IR of the last whole run, for example
# after the bumps were sized again: make handoff IR_CLUSTER=FOLDER.
IR_CORE ?= $(SIGNOFF_CORE)
IR_CLUSTER ?= $(SIGNOFF_CLUSTER)

.PHONY: handoff handoff-selftest risks

# Sign-off results are read, never made, here.
$(BUILD)/signoff/%/report.json $(BUILD)/signoff/%/final.v $(BUILD)/signoff/%.spef:
	@echo "handoff: $@ is missing; the hand-off reads the last whole sign-off run of each level (make signoff)"; exit 1

# Each level's sign-off run must have judged the layout that is handed off.
# The stamp holds the run's inputs and changes only with them.
$(HANDOFF_WORK)/ncc_core.signoff: $(CORE)/final.gds $(SIGNOFF_CORE)/report.json FORCE
	@python3 $(HANDOFF_SCRIPT) signoff ncc_core $(SIGNOFF_CORE) --stamp $@

$(HANDOFF_WORK)/ncc_cluster.signoff: $(CLUSTER)/final.gds $(CORE_VIEWS)/ncc_core.lef $(CORE_VIEWS)/ncc_core_slow.lib \
        $(CORE_VIEWS)/ncc_core_typical.lib $(CORE_VIEWS)/ncc_core_fast.lib $(SIGNOFF_CLUSTER)/report.json FORCE
	@python3 $(HANDOFF_SCRIPT) signoff ncc_cluster $(SIGNOFF_CLUSTER) --stamp $@

# The folders that the reports read, so that naming others remakes them.
HANDOFF_SOURCES := $(FLAT) $(SIGNOFF_CORE) $(SIGNOFF_CLUSTER) $(IR_CORE) $(IR_CLUSTER)

$(HANDOFF_WORK)/sources: FORCE
	@mkdir -p $(@D)
	@echo '$(HANDOFF_SOURCES)' | cmp -s - $@ || echo '$(HANDOFF_SOURCES)' > $@

# copies, as TARGET=SOURCE
HANDOFF_COPIES := \
    $(HANDOFF_CORE)/ncc_core.gds=$(CORE)/final.gds \
    $(foreach view,slow typical fast,$(HANDOFF_CORE)/ncc_core_$(view).lib=$(CORE_VIEWS)/ncc_core_$(view).lib) \
    $(HANDOFF_CORE)/ncc_core.v=$(SIGNOFF_CORE)/layout/final.v \
    $(foreach corner,SS TT FF,$(HANDOFF_CORE)/ncc_core_$(corner).spef=$(SIGNOFF_CORE)/parasitics/$(corner).spef) \
    $(HANDOFF_CORE)/ncc_core.sdc=$(CORE_SDC) \
    $(HANDOFF_CORE)/ncc_core_shift.sdc=$(CORE_SHIFT_SDC) \
    $(HANDOFF_CLUSTER)/ncc_cluster.gds=$(CLUSTER)/final.gds \
    $(HANDOFF_CLUSTER)/ncc_cluster.v=$(SIGNOFF_CLUSTER)/layout/final.v \
    $(foreach corner,SS TT FF,$(HANDOFF_CLUSTER)/ncc_cluster_$(corner).spef=$(SIGNOFF_CLUSTER)/parasitics/$(corner).spef) \
    $(HANDOFF_CLUSTER)/ncc_cluster.sdc=$(CLUSTER_SDC) \
    $(HANDOFF_CLUSTER)/ncc_cluster_shift.sdc=sdc/ncc_cluster_shift.sdc \
    $(HANDOFF_CLUSTER)/htree.tcl=flow/cluster/htree.tcl

define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	cp $(2) $$@
endef

$(foreach copy,$(HANDOFF_COPIES),$(eval $(call handoff_copy,$(firstword $(subst =, ,$(copy))),$(lastword $(subst =, ,$(copy))))))

# A copy of sign-off's files waits for the check of its run.
$(HANDOFF_CORE)/ncc_core.v $(HANDOFF_CORE)/ncc_core_SS.spef $(HANDOFF_CORE)/ncc_core_TT.spef \
    $(HANDOFF_CORE)/ncc_core_FF.spef: $(HANDOFF_WORK)/ncc_core.signoff
$(HANDOFF_CLUSTER)/ncc_cluster.v $(HANDOFF_CLUSTER)/ncc_cluster_SS.spef $(HANDOFF_CLUSTER)/ncc_cluster_TT.spef \
    $(HANDOFF_CLUSTER)/ncc_cluster_FF.spef: $(HANDOFF_WORK)/ncc_cluster.signoff

# core abstract, with its pin sides and supply layer checked
$(HANDOFF_CORE)/ncc_core.lef $(HANDOFF_REPORTS)/ncc_core_abstract.rpt &: $(CORE_VIEWS)/ncc_core.lef $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_CORE) $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) lef $< --report $(HANDOFF_REPORTS)/ncc_core_abstract.rpt
	cp $< $(HANDOFF_CORE)/ncc_core.lef

# core port budgets, as SDC and as a table
$(HANDOFF_CORE)/ncc_core_port_budgets.sdc $(HANDOFF_CORE)/ncc_core_port_budgets.rst &: $(CORE_SDC) $(HANDOFF_SCRIPT) \
        $(HANDOFF_WORK)/ncc_core.signoff
	python3 $(HANDOFF_SCRIPT) budgets --sdc $(CORE_SDC) --signoff $(SIGNOFF_CORE) \
	    --sdc-out $(HANDOFF_CORE)/ncc_core_port_budgets.sdc --table-out $(HANDOFF_CORE)/ncc_core_port_budgets.rst

$(HANDOFF_CLUSTER)/ncc_cluster_bumps.csv: signoff/ncc_cluster_bumps.toml $(HANDOFF_SCRIPT)
	python3 $(HANDOFF_SCRIPT) bumps $< --csv $@

# Clock paths of the flat sessions' boundary pairs, one mode and corner a session
HANDOFF_CLOCK_PATHS := $(foreach mode,func shift,$(foreach corner,SS FF,$(HANDOFF_WORK)/clock_paths/$(mode)_$(corner).txt))

$(HANDOFF_CLOCK_PATHS): $(HANDOFF_WORK)/clock_paths/%.txt: $(FLAT)/%.txt flow/handoff/clock_paths.tcl checks/flat_timing.tcl \
        $(HANDOFF_WORK)/ncc_core.signoff $(HANDOFF_WORK)/ncc_cluster.signoff
	@test "$(CORE_SOURCE) $(CLUSTER_SOURCE)" = "signoff signoff" || \
	    { echo "handoff: the flat sessions time $(CORE_SOURCE) and $(CLUSTER_SOURCE) data, and need sign-off's of both levels"; exit 1; }
	@mkdir -p $(@D)
	@rm -f $@
	MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*)) SESSION=$< OUT=$@ \
	CORE_SOURCE=$(CORE_SOURCE) CLUSTER_SOURCE=$(CLUSTER_SOURCE) \
	CORE_NETLIST=$(FLAT_CORE_NETLIST) CLUSTER_NETLIST=$(FLAT_CLUSTER_NETLIST) \
	CORE_SPEF=$(call flat_spef,ncc_core,$(lastword $(subst _, ,$*))) \
	CLUSTER_SPEF=$(call flat_spef,ncc_cluster,$(lastword $(subst _, ,$*))) \
	$(call layout,flow/handoff/clock_paths.tcl,$(@D)/$*.log)

# A session that hangs counts as failed.
$(HANDOFF_CLOCK_PATHS): LAYOUT_LIMIT := 1800

# reports
# A report whose figures miss a limit says so and ends with 1, which is no
# reason to hold the hand-off back; 2 means that it could not be made.
$(HANDOFF_REPORTS)/timing.rpt $(HANDOFF_REPORTS)/timing_pairs.csv &: $(FLAT_SESSIONS) $(HANDOFF_CLOCK_PATHS) \
        $(HANDOFF_WORK)/sources $(HANDOFF_WORK)/ncc_core.signoff $(HANDOFF_WORK)/ncc_cluster.signoff $(HANDOFF_SCRIPT) checks/flat_check.py
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) timing --flat $(FLAT) --clock-paths $(HANDOFF_WORK)/clock_paths \
	    --core-signoff $(SIGNOFF_CORE) --cluster-signoff $(SIGNOFF_CLUSTER) \
	    --report $(HANDOFF_REPORTS)/timing.rpt --pairs $(HANDOFF_REPORTS)/timing_pairs.csv || test $$? -eq 1

$(HANDOFF_REPORTS)/clocks.rpt $(HANDOFF_REPORTS)/clock_pins.csv &: $(FLAT)/func_SS.txt $(FLAT)/func_FF.txt \
        $(HANDOFF_WORK)/sources $(HANDOFF_WORK)/ncc_core.signoff $(HANDOFF_WORK)/ncc_cluster.signoff $(HANDOFF_SCRIPT) checks/flat_check.py
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) clocks --flat $(FLAT) --report $(HANDOFF_REPORTS)/clocks.rpt \
	    --sinks $(HANDOFF_REPORTS)/clock_pins.csv || test $$? -eq 1

$(HANDOFF_REPORTS)/htree_taps.rpt: $(FLAT)/func_SS.txt $(FLAT)/func_FF.txt $(CLUSTER)/final.gds \
        $(CORE_VIEWS)/ncc_core.lef flow/cluster/htree.tcl $(HANDOFF_WORK)/ncc_cluster.signoff $(HANDOFF_WORK)/sources \
        $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) taps --flat $(FLAT) --def $(CLUSTER)/final.def --lef $(CORE_VIEWS)/ncc_core.lef \
	    --log $(CLUSTER)/logs/htree.log --stamp $(CLUSTER)/htree.sha256 --script flow/cluster/htree.tcl --report $@

$(HANDOFF_REPORTS)/ir.rpt: $(IR_CORE)/report.json $(IR_CLUSTER)/report.json signoff/ncc_cluster_bumps.toml \
        $(HANDOFF_WORK)/sources $(HANDOFF_WORK)/ncc_core.signoff $(HANDOFF_WORK)/ncc_cluster.signoff $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) ir --core $(IR_CORE) --cluster $(IR_CLUSTER) --bumps signoff/ncc_cluster_bumps.toml \
	    --report $@ || test $$? -eq 1

# manifest
# Each line: file|what it is|origin, where the origin is layout:FILE:STAGE_CHECKSUM:TARGET,
# signoff:FOLDER[:FILE], repo:FILE or made:INPUTS.
HANDOFF_VIEWS := $(addprefix $(HANDOFF_CORE)/,ncc_core.gds ncc_core.lef ncc_core_slow.lib ncc_core_typical.lib \
        ncc_core_fast.lib ncc_core.v ncc_core_SS.spef ncc_core_TT.spef ncc_core_FF.spef ncc_core.sdc ncc_core_shift.sdc \
        ncc_core_port_budgets.sdc ncc_core_port_budgets.rst) \
    $(addprefix $(HANDOFF_CLUSTER)/,ncc_cluster.gds ncc_cluster.v ncc_cluster_SS.spef ncc_cluster_TT.spef \
        ncc_cluster_FF.spef ncc_cluster.sdc ncc_cluster_shift.sdc ncc_cluster_bumps.csv htree.tcl) \
    $(addprefix $(HANDOFF_REPORTS)/,ncc_core_abstract.rpt timing.rpt timing_pairs.csv clocks.rpt clock_pins.csv \
        htree_taps.rpt ir.rpt)

$(HANDOFF)/MANIFEST.rst: $(HANDOFF_VIEWS)
	@printf '%s\n' \
	    'ncc_core/ncc_core.gds|core layout, the kit cells merged under the final DEF|layout:$(CORE)/final.gds:$(CORE)/final.sha256:gds-core' \
	    'ncc_core/ncc_core.lef|core abstract: signal pins on the west edge, supplies on M5 (reports/ncc_core_abstract.rpt)|layout:$(CORE_VIEWS)/ncc_core.lef:$(CORE_VIEWS)/ncc_core_slow.sha256:views-core' \
	    'ncc_core/ncc_core_slow.lib|core timing view at SS|layout:$(CORE_VIEWS)/ncc_core_slow.lib:$(CORE_VIEWS)/ncc_core_slow.sha256:views-core' \
	    'ncc_core/ncc_core_typical.lib|core timing view at TT|layout:$(CORE_VIEWS)/ncc_core_typical.lib:$(CORE_VIEWS)/ncc_core_typical.sha256:views-core' \
	    'ncc_core/ncc_core_fast.lib|core timing view at FF|layout:$(CORE_VIEWS)/ncc_core_fast.lib:$(CORE_VIEWS)/ncc_core_fast.sha256:views-core' \
	    'ncc_core/ncc_core.v|core final netlist, as sign-off wrote it from the final DEF|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/layout/final.v' \
	    'ncc_core/ncc_core_SS.spef|core parasitics for SS, sign-off extraction|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/parasitics/SS.spef' \
	    'ncc_core/ncc_core_TT.spef|core parasitics for TT, sign-off extraction|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/parasitics/TT.spef' \
	    'ncc_core/ncc_core_FF.spef|core parasitics for FF, sign-off extraction|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/parasitics/FF.spef' \
	    'ncc_core/ncc_core.sdc|core constraints, functional mode|repo:$(CORE_SDC)' \
	    'ncc_core/ncc_core_shift.sdc|core constraints, scan shift mode|repo:$(CORE_SHIFT_SDC)' \
	    'ncc_core/ncc_core_port_budgets.sdc|core port budgets that the cluster must keep to, functional mode|made:$(CORE_SDC)' \
	    'ncc_core/ncc_core_port_budgets.rst|the same budgets as a table, with the mean clock arrival at sign-off|made:$(CORE_SDC):$(SIGNOFF_CORE)/report.json' \
	    'ncc_cluster/ncc_cluster.gds|cluster layout with the eight cores merged|layout:$(CLUSTER)/final.gds:$(CLUSTER)/final.sha256:gds-cluster' \
	    'ncc_cluster/ncc_cluster.v|cluster final netlist, as sign-off wrote it from the final DEF|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/layout/final.v' \
	    'ncc_cluster/ncc_cluster_SS.spef|cluster parasitics for SS, sign-off extraction|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/parasitics/SS.spef' \
	    'ncc_cluster/ncc_cluster_TT.spef|cluster parasitics for TT, sign-off extraction|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/parasitics/TT.spef' \
	    'ncc_cluster/ncc_cluster_FF.spef|cluster parasitics for FF, sign-off extraction|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/parasitics/FF.spef' \
	    'ncc_cluster/ncc_cluster.sdc|cluster constraints, functional mode|repo:$(CLUSTER_SDC)' \
	    'ncc_cluster/ncc_cluster_shift.sdc|cluster constraints, scan shift mode|repo:sdc/ncc_cluster_shift.sdc' \
	    'ncc_cluster/ncc_cluster_bumps.csv|bump feed points on M9 (net, bump, layer, x, y, pad size)|made:signoff/ncc_cluster_bumps.toml' \
	    'ncc_cluster/htree.tcl|the H-tree script as delivered (reports/htree_taps.rpt)|repo:flow/cluster/htree.tcl' \
	    'reports/ncc_core_abstract.rpt|pin sides and supply layers of the core abstract|made:$(CORE_VIEWS)/ncc_core.lef' \
	    'reports/timing.rpt|slack of each level and flat, with the clock paths of the boundary pairs|made:$(FLAT):$(SIGNOFF_CORE):$(SIGNOFF_CLUSTER)' \
	    'reports/timing_pairs.csv|every boundary pair with its branch point and CRPR|made:$(FLAT)' \
	    'reports/clocks.rpt|tap spread, latency and skew, flat|made:$(FLAT)' \
	    'reports/clock_pins.csv|clock latency of every flop and SRAM clock pin at SS and FF, flat|made:$(FLAT)' \
	    'reports/htree_taps.rpt|H-tree taps with their places and arrivals at SS and FF, and the tree buffers|made:$(CLUSTER)/final.def:$(FLAT)' \
	    'reports/ir.rpt|static IR drop of each rail at each level, and the sum against 2.5%|made:$(IR_CORE):$(IR_CLUSTER)' \
	    > $(HANDOFF_WORK)/manifest.txt
	python3 $(HANDOFF_SCRIPT) manifest $(HANDOFF) --entries $(HANDOFF_WORK)/manifest.txt --out $@

# known risks on the final layout: the core's worst setup paths and the
# routing use at the SRAM pin faces at SS, and the tightest boundary hold
# pairs of the flat design at FF
RISKS := $(HANDOFF_REPORTS)/risks

$(RISKS)/core_SS.rpt: $(CORE)/final.odb $(wildcard $(SIGNOFF_CORE)/parasitics/SS.spef) flow/handoff/risks.tcl
	@mkdir -p $(RISKS)
	PART=core OUT=$@ $(call layout,flow/handoff/risks.tcl,$(RISKS)/core_SS.log)

$(RISKS)/flat_FF.rpt: $(FLAT)/func_FF.txt flow/handoff/risks.tcl
	@mkdir -p $(RISKS)
	PART=flat OUT=$@ $(call layout,flow/handoff/risks.tcl,$(RISKS)/flat_FF.log)

$(RISKS)/core_SS.rpt $(RISKS)/flat_FF.rpt: LAYOUT_LIMIT := 600

risks: $(RISKS)/core_SS.rpt $(RISKS)/flat_FF.rpt

handoff: $(HANDOFF)/MANIFEST.rst risks

# The gating checks of the hand-off, each on a bad input
handoff-selftest:
	checks/expect_failure.sh 'lef_pins: ring_out_valid;lef_supplies: VDD has shapes on M4' \
	    python3 $(HANDOFF_SCRIPT) lef tests/cases/handoff/ncc_core_bad.lef
	checks/expect_failure.sh 'changed since are sdc/ncc_core.sdc' \
	    python3 $(HANDOFF_SCRIPT) signoff ncc_core tests/cases/handoff/signoff_stale --stamp $(HANDOFF_WORK)/selftest.signoff
	checks/expect_failure.sh 'fed VDD at 640 points' \
	    python3 $(HANDOFF_SCRIPT) ir --core tests/cases/handoff/ir_core --cluster tests/cases/handoff/ir_cluster_old_bumps \
	    --bumps tests/cases/handoff/bumps.toml --report $(HANDOFF_WORK)/selftest_ir.rpt
	checks/expect_failure.sh 'ir_sum/VDD: 2.600%' \
	    python3 $(HANDOFF_SCRIPT) ir --core tests/cases/handoff/ir_core --cluster tests/cases/handoff/ir_cluster \
	    --bumps tests/cases/handoff/bumps.toml --report $(HANDOFF_WORK)/selftest_ir.rpt
