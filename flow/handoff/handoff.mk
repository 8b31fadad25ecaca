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
# The build folder that the sign-off runs' build/ paths stand for. A make of
# another level's hand-off from a folder of links names the real one.
SIGNOFF_BUILD ?= $(BUILD)

IR_CORE ?= $(SIGNOFF_CORE)
IR_CLUSTER ?= $(SIGNOFF_CLUSTER)

.PHONY: handoff handoff-build handoff-selftest handoff-sdc-check risks

# Sign-off results are read, never made, here.
$(BUILD)/signoff/%/report.json $(BUILD)/signoff/%/final.v $(BUILD)/signoff/%.spef:
	@echo "handoff: $@ is missing; the hand-off reads the last whole sign-off run of each level (make signoff)"; exit 1

# Each level's sign-off run must have judged the layout that is handed off.
# The stamp holds the run's inputs and changes only with them.
$(HANDOFF_WORK)/ncc_core.signoff: $(CORE)/final.gds $(SIGNOFF_CORE)/report.json FORCE
	@python3 $(HANDOFF_SCRIPT) signoff ncc_core $(SIGNOFF_CORE) --stamp $@ --build $(SIGNOFF_BUILD)

$(HANDOFF_WORK)/ncc_cluster.signoff: $(CLUSTER)/final.gds $(CORE_VIEWS)/ncc_core.lef $(CORE_VIEWS)/ncc_core_slow.lib \
        $(CORE_VIEWS)/ncc_core_typical.lib $(CORE_VIEWS)/ncc_core_fast.lib $(SIGNOFF_CLUSTER)/report.json FORCE
	@python3 $(HANDOFF_SCRIPT) signoff ncc_cluster $(SIGNOFF_CLUSTER) --stamp $@ --build $(SIGNOFF_BUILD)

# The folders that the reports read, so that naming others remakes them.
HANDOFF_SOURCES := $(FLAT) $(SIGNOFF_CORE) $(SIGNOFF_CLUSTER) $(IR_CORE) $(IR_CLUSTER)

$(HANDOFF_WORK)/sources: FORCE
	@mkdir -p $(@D)
	@echo '$(HANDOFF_SOURCES)' | cmp -s - $@ || echo '$(HANDOFF_SOURCES)' > $@

# The H-tree script that the cluster's layout ran, as its stage checksum names it
HANDOFF_HTREE_SCRIPT ?= flow/cluster/htree.tcl

# copies, as TARGET=SOURCE
HANDOFF_COPIES := \
    $(HANDOFF_CORE)/ncc_core.gds=$(CORE)/final.gds \
    $(foreach view,slow typical fast,$(HANDOFF_CORE)/ncc_core_$(view).lib=$(CORE_VIEWS)/ncc_core_$(view).lib) \
    $(HANDOFF_CORE)/ncc_core.v=$(SIGNOFF_CORE)/layout/final.v \
    $(foreach corner,SS TT FF,$(HANDOFF_CORE)/ncc_core_$(corner).spef=$(SIGNOFF_CORE)/parasitics/$(corner).spef) \
    $(HANDOFF_CLUSTER)/ncc_cluster.gds=$(CLUSTER)/final.gds \
    $(HANDOFF_CLUSTER)/ncc_cluster.v=$(SIGNOFF_CLUSTER)/layout/final.v \
    $(foreach corner,SS TT FF,$(HANDOFF_CLUSTER)/ncc_cluster_$(corner).spef=$(SIGNOFF_CLUSTER)/parasitics/$(corner).spef) \
    $(HANDOFF_CLUSTER)/htree.tcl=$(HANDOFF_HTREE_SCRIPT)

# An ECO's hand-off also carries the spare maps (LEVEL_RELEASE.spares) and
# mask lists (LEVEL.masks) of its release, each in its level's folder. The
# make of the release names them and the targets that write them.
HANDOFF_SPARE_MAPS ?=
HANDOFF_MASK_LISTS ?=
HANDOFF_SPARE_MAPS_TARGET ?=
HANDOFF_MASK_LISTS_TARGET ?=
handoff_level = $(if $(filter ncc_cluster%,$(notdir $(1))),ncc_cluster,ncc_core)
handoff_eco_name = $(call handoff_level,$(1))/$(notdir $(1))
HANDOFF_ECO_FILES := $(foreach file,$(HANDOFF_SPARE_MAPS) $(HANDOFF_MASK_LISTS),$(HANDOFF)/$(call handoff_eco_name,$(file)))
HANDOFF_COPIES += $(foreach file,$(HANDOFF_SPARE_MAPS) $(HANDOFF_MASK_LISTS),$(HANDOFF)/$(call handoff_eco_name,$(file))=$(file))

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

# standalone constraints
# The SDCs of sdc/ source sign-off's helper, whose at_mean_arrival counts the
# port budgets from the register clock pin nearest the mean arrival. Sign-off
# times one corner a session, so it picks a pin a corner. A session of each
# corner alone, in the open timer that sign-off uses, finds that pin on
# sign-off's netlist and extraction, and the functional SDCs name it, one
# file a corner.
HANDOFF_SDC := $(HANDOFF_WORK)/sdc
HANDOFF_CORE_LIBS := $(foreach view,slow typical fast,$(HANDOFF_CORE)/ncc_core_$(view).lib)

# The shift SDC of each level is one file with the pins of the functional
# session at FF, because shift runs at a slow clock and only its hold checks
# are tight. A shift session would pick other pins: with the kit's Liberty the
# rising clock stops at the clock gates whose SE is high, while sign-off reads
# the gates without their when conditions and finds the same pins in both
# modes. The writer holds the pins against sign-off's own shift timing at FF.
SHIFT_CORNER := FF
SHIFT_NOTE := The shift mode holds the pins of $(SHIFT_CORNER), where its hold checks are tight. They come \
    from the functional constraints, as the clock reaches the same registers in both modes at sign-off. At \
    SS and TT sign-off counted from the pins that the functional SDCs of those corners name.

# $(call resolve_sdc,LEVEL,SDC,CORNER)
define resolve_sdc
$(HANDOFF_SDC)/$(1)_func_$(3).txt: $(2) flow/handoff/sdc_resolve.tcl $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_$(3).spef \
        $(if $(filter ncc_cluster,$(1)),$(HANDOFF_CORE_LIBS) $(HANDOFF_CORE)/ncc_core.lef)
	@mkdir -p $$(@D)
	@rm -f $$@
	LEVEL=$(1) CORNER=$(3) SDC=$(2) NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$(3).spef \
	CORE_VIEWS=$(HANDOFF_CORE) OUT=$$@ $$(call open_timing,openroad,flow/handoff/sdc_resolve.tcl,$$(@:.txt=.log))

$(HANDOFF)/$(1)/$(1)_$(3).sdc: $(2) $(HANDOFF_SDC)/$(1)_func_$(3).txt $(HANDOFF_SCRIPT) $(HANDOFF_WORK)/$(1).signoff
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPT) sdc $(1) $(2) --mode func --resolved $(HANDOFF_SDC)/$(1)_func_$(3).txt \
	    --signoff $(BUILD)/signoff/$(1) --out $$@
endef

# $(call shift_sdc,LEVEL,FUNC_SDC,SHIFT_SDC)
define shift_sdc
$(HANDOFF)/$(1)/$(1)_shift.sdc: $(3) $(HANDOFF_SDC)/$(1)_func_$(SHIFT_CORNER).txt $(HANDOFF_SCRIPT) $(HANDOFF_WORK)/$(1).signoff
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPT) sdc $(1) $(3) --mode shift --resolved $(HANDOFF_SDC)/$(1)_func_$(SHIFT_CORNER).txt \
	    --resolved-sdc $(2) --signoff $(BUILD)/signoff/$(1) --out $$@ --note '$(SHIFT_NOTE)'
endef

$(foreach corner,SS TT FF,$(eval $(call resolve_sdc,ncc_core,$(CORE_SDC),$(corner))))
$(foreach corner,SS TT FF,$(eval $(call resolve_sdc,ncc_cluster,$(CLUSTER_SDC),$(corner))))
$(eval $(call shift_sdc,ncc_core,$(CORE_SDC),$(CORE_SHIFT_SDC)))
$(eval $(call shift_sdc,ncc_cluster,$(CLUSTER_SDC),sdc/ncc_cluster_shift.sdc))

# core port budgets, as SDC a corner and as a table
HANDOFF_BUDGETS := $(foreach corner,SS TT FF,$(HANDOFF_CORE)/ncc_core_port_budgets_$(corner).sdc)

$(HANDOFF_BUDGETS) $(HANDOFF_CORE)/ncc_core_port_budgets.rst &: $(CORE_SDC) $(HANDOFF_SCRIPT) \
        $(foreach corner,SS TT FF,$(HANDOFF_SDC)/ncc_core_func_$(corner).txt) $(HANDOFF_WORK)/ncc_core.signoff
	python3 $(HANDOFF_SCRIPT) budgets --sdc $(CORE_SDC) --signoff $(SIGNOFF_CORE) \
	    --resolved $(foreach corner,SS TT FF,$(HANDOFF_SDC)/ncc_core_func_$(corner).txt) \
	    --sdc-out '$(HANDOFF_CORE)/ncc_core_port_budgets_{corner}.sdc' --table-out $(HANDOFF_CORE)/ncc_core_port_budgets.rst

# Port slacks under the hand-off's SDCs against sign-off's, at SS and FF
# The handed-off file of each corner is read alone, on the kit and SRAM Liberty and the
# hand-off's netlist and SPEF. The reference reads sdc/ with the helper as
# sign-off does, in openroad with the LEF views, so that the helper leaves
# out the macros as it does there. Both sessions run in the open timer that
# sign-off uses. The layout tool takes an output delay's reference pin at
# its early arrival for setup and credits the common clock path, so its
# output slacks are tens of picoseconds below sign-off's.
SDC_CHECK := $(HANDOFF_WORK)/sdc_check
SDC_CHECK_LIMIT ?= 900
HANDOFF_SDCS := $(foreach corner,SS TT FF,$(HANDOFF_CORE)/ncc_core_$(corner).sdc) $(HANDOFF_CORE)/ncc_core_shift.sdc \
    $(HANDOFF_BUDGETS) $(foreach corner,SS TT FF,$(HANDOFF_CLUSTER)/ncc_cluster_$(corner).sdc) \
    $(HANDOFF_CLUSTER)/ncc_cluster_shift.sdc

# $(call open_timing,TIMER,SCRIPT,LOG)
open_timing = timeout $(SDC_CHECK_LIMIT) $(1) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) $(2) > $(3) 2>&1 || { tail -20 $(3); exit 1; }

# Every handed-off SDC is read for the helper and for budgets without a
# reference pin before any session.
$(SDC_CHECK)/scan.txt: $(HANDOFF_SDCS) $(HANDOFF_SCRIPT)
	@mkdir -p $(@D)
	python3 $(HANDOFF_SCRIPT) sdc-scan $(HANDOFF_SDCS) > $@.part || { cat $@.part; exit 1; }
	@mv $@.part $@

# $(call sdc_sessions,LEVEL,SDC)
define sdc_sessions
$(SDC_CHECK)/$(1)_groups.txt: $(2) $(HANDOFF_SCRIPT)
	@mkdir -p $$(@D)
	python3 $(HANDOFF_SCRIPT) sdc-groups $(2) --out $$@

$(SDC_CHECK)/$(1)_handoff_%.txt $(SDC_CHECK)/$(1)_reference_%.txt: LEVEL_INPUTS = LEVEL=$(1) CORNER=$$* \
    NETLIST=$(HANDOFF)/$(1)/$(1).v SPEF=$(HANDOFF)/$(1)/$(1)_$$*.spef CORE_VIEWS=$(HANDOFF_CORE) \
    PORT_GROUPS=$(SDC_CHECK)/$(1)_groups.txt OUT=$$@

$(SDC_CHECK)/$(1)_handoff_%.txt: $(HANDOFF)/$(1)/$(1)_%.sdc $(SDC_CHECK)/scan.txt $(SDC_CHECK)/$(1)_groups.txt \
        flow/handoff/sdc_check.tcl $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%.spef $(if $(filter ncc_cluster,$(1)),$(HANDOFF_CORE_LIBS))
	@rm -f $$@
	$$(LEVEL_INPUTS) KIND=handoff SDC=$(HANDOFF)/$(1)/$(1)_$$*.sdc $$(call open_timing,sta,flow/handoff/sdc_check.tcl,$$(@:.txt=.log))

$(SDC_CHECK)/$(1)_reference_%.txt: $(2) $(SDC_CHECK)/scan.txt $(SDC_CHECK)/$(1)_groups.txt \
        flow/handoff/sdc_check.tcl $(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1)_%.spef $(if $(filter ncc_cluster,$(1)),$(HANDOFF_CORE_LIBS) $(HANDOFF_CORE)/ncc_core.lef)
	@rm -f $$@
	$$(LEVEL_INPUTS) KIND=reference SDC=$(2) $$(call open_timing,openroad,flow/handoff/sdc_check.tcl,$$(@:.txt=.log))

$(SDC_CHECK)/$(1).rpt: $(foreach kind,handoff reference,$(foreach corner,SS FF,$(SDC_CHECK)/$(1)_$(kind)_$(corner).txt)) \
        $(SDC_CHECK)/$(1)_groups.txt $(BUILD)/signoff/$(1)/report.json $(HANDOFF_SCRIPT)
	python3 $(HANDOFF_SCRIPT) sdc-check $(1) --groups $(SDC_CHECK)/$(1)_groups.txt --sessions $(SDC_CHECK) --sdc $(2) \
	    --handoff-sdc '$(HANDOFF)/$(1)/$(1)_{corner}.sdc' --signoff $(BUILD)/signoff/$(1) --report $$@.part || \
	    { mv -f $$@.part $$@.failed 2> /dev/null; exit 1; }
	@mv $$@.part $$@
endef

$(eval $(call sdc_sessions,ncc_core,$(CORE_SDC)))
$(eval $(call sdc_sessions,ncc_cluster,$(CLUSTER_SDC)))

$(HANDOFF_REPORTS)/%_sdc.rpt: $(SDC_CHECK)/%.rpt
	@mkdir -p $(@D)
	cp $< $@

handoff-sdc-check: $(HANDOFF_REPORTS)/ncc_core_sdc.rpt $(HANDOFF_REPORTS)/ncc_cluster_sdc.rpt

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
        $(CORE_VIEWS)/ncc_core.lef $(HANDOFF_HTREE_SCRIPT) $(HANDOFF_WORK)/ncc_cluster.signoff $(HANDOFF_WORK)/sources \
        $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) taps --flat $(FLAT) --def $(CLUSTER)/final.def --lef $(CORE_VIEWS)/ncc_core.lef \
	    --log $(CLUSTER)/logs/htree.log --stamp $(CLUSTER)/htree.sha256 --script $(HANDOFF_HTREE_SCRIPT) --report $@

$(HANDOFF_REPORTS)/ir.rpt: $(IR_CORE)/report.json $(IR_CLUSTER)/report.json signoff/ncc_cluster_bumps.toml \
        $(HANDOFF_WORK)/sources $(HANDOFF_WORK)/ncc_core.signoff $(HANDOFF_WORK)/ncc_cluster.signoff $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) ir --core $(IR_CORE) --cluster $(IR_CLUSTER) --bumps signoff/ncc_cluster_bumps.toml \
	    --build $(SIGNOFF_BUILD) --report $@ || test $$? -eq 1

# Power of each level by its basis, and the integration note of a release
# with the figures of its hand-off after it, where the release's make names
# the core's limits with the SRAM estimates and the note's source. The 1.x
# hand-offs carry neither.
HANDOFF_POWER_LIMITS ?=
HANDOFF_NOTE ?=
HANDOFF_TARGET ?= handoff
HANDOFF_MORE := $(if $(HANDOFF_POWER_LIMITS),$(HANDOFF_REPORTS)/power.rpt) $(if $(HANDOFF_NOTE),$(HANDOFF)/INTEGRATION.rst)

ifneq ($(HANDOFF_POWER_LIMITS),)
$(HANDOFF_REPORTS)/power.rpt: $(IR_CORE)/report.json $(IR_CLUSTER)/report.json $(HANDOFF_POWER_LIMITS) \
        $(HANDOFF_WORK)/sources $(HANDOFF_WORK)/ncc_core.signoff $(HANDOFF_WORK)/ncc_cluster.signoff $(HANDOFF_SCRIPT)
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(HANDOFF_SCRIPT) power --core $(IR_CORE) --cluster $(IR_CLUSTER) --limits $(HANDOFF_POWER_LIMITS) \
	    --build $(SIGNOFF_BUILD) --report $@ || test $$? -eq 1
endif

ifneq ($(HANDOFF_NOTE),)
$(HANDOFF)/INTEGRATION.rst: $(HANDOFF_NOTE) $(HANDOFF_REPORTS)/power.rpt $(HANDOFF_REPORTS)/ir.rpt $(HANDOFF_REPORTS)/timing.rpt \
        $(HANDOFF_REPORTS)/clocks.rpt $(HANDOFF_SCRIPT)
	python3 $(HANDOFF_SCRIPT) note $(HANDOFF_NOTE) --out $@ --flat $(FLAT) --core-signoff $(SIGNOFF_CORE) \
	    --cluster-signoff $(SIGNOFF_CLUSTER) --ir-core $(IR_CORE) --ir-cluster $(IR_CLUSTER) \
	    --limits $(HANDOFF_POWER_LIMITS) --target $(HANDOFF_TARGET) --build $(SIGNOFF_BUILD)
endif

# manifest
# Each line: file|what it is|origin, where the origin is layout:FILE:STAGE_CHECKSUM:TARGET,
# signoff:FOLDER[:FILE], repo:FILE, made:INPUTS or file:FILE:TARGET (a copy of FILE, which TARGET writes).
# An ECO's make names the targets and the stamp of its own layout stages.
HANDOFF_CORE_GDS_TARGET ?= gds-core
HANDOFF_CORE_VIEWS_TARGET ?= views-core
HANDOFF_CLUSTER_GDS_TARGET ?= gds-cluster
HANDOFF_CLUSTER_GDS_STAMP ?= $(CLUSTER)/final.sha256
HANDOFF_VIEWS := $(addprefix $(HANDOFF_CORE)/,ncc_core.gds ncc_core.lef ncc_core_slow.lib ncc_core_typical.lib \
        ncc_core_fast.lib ncc_core.v ncc_core_SS.spef ncc_core_TT.spef ncc_core_FF.spef ncc_core_SS.sdc ncc_core_TT.sdc \
        ncc_core_FF.sdc ncc_core_shift.sdc ncc_core_port_budgets.rst) $(HANDOFF_BUDGETS) \
    $(addprefix $(HANDOFF_CLUSTER)/,ncc_cluster.gds ncc_cluster.v ncc_cluster_SS.spef ncc_cluster_TT.spef \
        ncc_cluster_FF.spef ncc_cluster_SS.sdc ncc_cluster_TT.sdc ncc_cluster_FF.sdc ncc_cluster_shift.sdc \
        ncc_cluster_bumps.csv htree.tcl) \
    $(addprefix $(HANDOFF_REPORTS)/,ncc_core_abstract.rpt ncc_core_sdc.rpt ncc_cluster_sdc.rpt timing.rpt timing_pairs.csv clocks.rpt \
        clock_pins.csv htree_taps.rpt ir.rpt risks/core_SS.rpt risks/core_SS_congestion.rpt risks/flat_FF.rpt) \
    $(HANDOFF_ECO_FILES) $(HANDOFF_MORE)

# A release's make may give the manifest a title of its own and one more
# paragraph, without single quotes.
HANDOFF_TITLE ?=
HANDOFF_PARAGRAPH ?=

HANDOFF_POWER_ENTRY = 'reports/power.rpt|power of the workload at TT of each level by part, on the basis that sign-off sums and on the specification'"'"'s; typical-only SRAM views, so every figure is an estimate|made:$(IR_CORE):$(IR_CLUSTER):$(HANDOFF_POWER_LIMITS)'
HANDOFF_NOTE_ENTRY = 'INTEGRATION.rst|integration notes of this release, with the figures of this hand-off after them|made:$(HANDOFF_NOTE):$(SIGNOFF_CORE):$(SIGNOFF_CLUSTER):$(FLAT)'

HANDOFF_ECO_WHAT_ncc_core := the core, which holds for all eight copies
HANDOFF_ECO_WHAT_ncc_cluster := the spine

$(HANDOFF)/MANIFEST.rst: $(HANDOFF_VIEWS)
	@printf '%s\n' \
	    'ncc_core/ncc_core.gds|core layout, the kit cells merged under the final DEF|layout:$(CORE)/final.gds:$(CORE)/final.sha256:$(HANDOFF_CORE_GDS_TARGET)' \
	    'ncc_core/ncc_core.lef|core abstract: signal pins on the west edge, supplies on M5 (reports/ncc_core_abstract.rpt)|layout:$(CORE_VIEWS)/ncc_core.lef:$(CORE_VIEWS)/ncc_core_slow.sha256:$(HANDOFF_CORE_VIEWS_TARGET)' \
	    'ncc_core/ncc_core_slow.lib|core timing view at SS|layout:$(CORE_VIEWS)/ncc_core_slow.lib:$(CORE_VIEWS)/ncc_core_slow.sha256:$(HANDOFF_CORE_VIEWS_TARGET)' \
	    'ncc_core/ncc_core_typical.lib|core timing view at TT|layout:$(CORE_VIEWS)/ncc_core_typical.lib:$(CORE_VIEWS)/ncc_core_typical.sha256:$(HANDOFF_CORE_VIEWS_TARGET)' \
	    'ncc_core/ncc_core_fast.lib|core timing view at FF|layout:$(CORE_VIEWS)/ncc_core_fast.lib:$(CORE_VIEWS)/ncc_core_fast.sha256:$(HANDOFF_CORE_VIEWS_TARGET)' \
	    'ncc_core/ncc_core.v|core final netlist, as sign-off wrote it from the final DEF|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/layout/final.v' \
	    'ncc_core/ncc_core_SS.spef|core parasitics for SS, sign-off extraction|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/parasitics/SS.spef' \
	    'ncc_core/ncc_core_TT.spef|core parasitics for TT, sign-off extraction|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/parasitics/TT.spef' \
	    'ncc_core/ncc_core_FF.spef|core parasitics for FF, sign-off extraction|signoff:$(SIGNOFF_CORE):$(SIGNOFF_CORE)/parasitics/FF.spef' \
	    $(foreach corner,SS TT FF,'ncc_core/ncc_core_$(corner).sdc|core constraints, functional mode at $(corner), counting the port budgets from the sign-off reference pins at $(corner) (no helper)|made:$(CORE_SDC):$(SIGNOFF_CORE)') \
	    'ncc_core/ncc_core_shift.sdc|core constraints, scan shift mode, counting the port budgets from the sign-off reference pins at $(SHIFT_CORNER) (no helper)|made:$(CORE_SHIFT_SDC):$(SIGNOFF_CORE)' \
	    $(foreach corner,SS TT FF,'ncc_core/ncc_core_port_budgets_$(corner).sdc|core port budgets that the cluster must keep to, functional mode at $(corner)|made:$(CORE_SDC):$(SIGNOFF_CORE)') \
	    'ncc_core/ncc_core_port_budgets.rst|the same budgets as a table, with the mean clock arrival at sign-off|made:$(CORE_SDC):$(SIGNOFF_CORE)/report.json' \
	    'ncc_cluster/ncc_cluster.gds|cluster layout with the eight cores merged|layout:$(CLUSTER)/final.gds:$(HANDOFF_CLUSTER_GDS_STAMP):$(HANDOFF_CLUSTER_GDS_TARGET)' \
	    'ncc_cluster/ncc_cluster.v|cluster final netlist, as sign-off wrote it from the final DEF|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/layout/final.v' \
	    'ncc_cluster/ncc_cluster_SS.spef|cluster parasitics for SS, sign-off extraction|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/parasitics/SS.spef' \
	    'ncc_cluster/ncc_cluster_TT.spef|cluster parasitics for TT, sign-off extraction|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/parasitics/TT.spef' \
	    'ncc_cluster/ncc_cluster_FF.spef|cluster parasitics for FF, sign-off extraction|signoff:$(SIGNOFF_CLUSTER):$(SIGNOFF_CLUSTER)/parasitics/FF.spef' \
	    $(foreach corner,SS TT FF,'ncc_cluster/ncc_cluster_$(corner).sdc|cluster constraints, functional mode at $(corner), counting the port budgets from the sign-off reference pins at $(corner) (no helper)|made:$(CLUSTER_SDC):$(SIGNOFF_CLUSTER)') \
	    'ncc_cluster/ncc_cluster_shift.sdc|cluster constraints, scan shift mode, counting the port budgets from the sign-off reference pins at $(SHIFT_CORNER) (no helper)|made:sdc/ncc_cluster_shift.sdc:$(SIGNOFF_CLUSTER)' \
	    'ncc_cluster/ncc_cluster_bumps.csv|bump feed points on M9 (net, bump, layer, x, y, pad size)|made:signoff/ncc_cluster_bumps.toml' \
	    'ncc_cluster/htree.tcl|the H-tree script as delivered (reports/htree_taps.rpt)|repo:$(HANDOFF_HTREE_SCRIPT)' \
	    'reports/ncc_core_abstract.rpt|pin sides and supply layers of the core abstract|made:$(CORE_VIEWS)/ncc_core.lef' \
	    'reports/ncc_core_sdc.rpt|port slacks at SS and FF under the handed-off core SDC of each corner, without the helper, against sign-off|made:$(CORE_SDC):$(SIGNOFF_CORE)' \
	    'reports/ncc_cluster_sdc.rpt|port slacks at SS and FF under the handed-off cluster SDC of each corner, without the helper, against sign-off|made:$(CLUSTER_SDC):$(SIGNOFF_CLUSTER)' \
	    'reports/timing.rpt|slack of each level and flat, with SRAM paths marked as estimates, and the clock paths of the boundary pairs|made:$(FLAT):$(SIGNOFF_CORE):$(SIGNOFF_CLUSTER)' \
	    'reports/timing_pairs.csv|every boundary pair with its branch point and CRPR|made:$(FLAT)' \
	    'reports/clocks.rpt|tap spread, latency and skew, flat|made:$(FLAT)' \
	    'reports/clock_pins.csv|clock latency of every flop and SRAM clock pin at SS and FF, flat|made:$(FLAT)' \
	    'reports/htree_taps.rpt|H-tree taps with their places and arrivals at SS and FF, and the tree buffers|made:$(CLUSTER)/final.def:$(FLAT)' \
	    'reports/ir.rpt|static IR drop of each rail at each level, and the sum against 2.5%|made:$(IR_CORE):$(IR_CLUSTER)' \
	    'reports/risks/core_SS.rpt|known risks: the core'"'"'s worst setup paths and the routing use at the SRAM pin faces, SS|made:$(CORE)/final.odb:$(SIGNOFF_CORE)' \
	    'reports/risks/core_SS_congestion.rpt|known risks: routing use of the core'"'"'s SRAM pin faces by layer|made:$(CORE)/final.odb' \
	    'reports/risks/flat_FF.rpt|known risks: the tightest boundary hold pairs of the flat design, FF|made:$(FLAT)' \
	    $(foreach map,$(HANDOFF_SPARE_MAPS),'$(call handoff_eco_name,$(map))|spare map of $(HANDOFF_ECO_WHAT_$(call handoff_level,$(map))): every spare set with its place, and each spare free or used and for what|file:$(map):$(HANDOFF_SPARE_MAPS_TARGET)') \
	    $(foreach list,$(HANDOFF_MASK_LISTS),'$(call handoff_eco_name,$(list))|GDS layers of $(call handoff_level,$(list)) that differ from the release before, layer by layer; metal and via layers only|file:$(list):$(HANDOFF_MASK_LISTS_TARGET)') \
	    $(if $(HANDOFF_POWER_LIMITS),$(HANDOFF_POWER_ENTRY)) $(if $(HANDOFF_NOTE),$(HANDOFF_NOTE_ENTRY)) \
	    > $(HANDOFF_WORK)/manifest.txt
	python3 $(HANDOFF_SCRIPT) manifest $(HANDOFF) --entries $(HANDOFF_WORK)/manifest.txt --out $@ \
	    $(if $(HANDOFF_MASK_LISTS),--masks $(addprefix $(HANDOFF)/,$(foreach list,$(HANDOFF_MASK_LISTS),$(call handoff_eco_name,$(list))))) \
	    $(if $(HANDOFF_TITLE),--title '$(HANDOFF_TITLE)') $(if $(HANDOFF_PARAGRAPH),--paragraph '$(HANDOFF_PARAGRAPH)')

# known risks on the final layout: the core's worst setup paths and the
# routing use at the SRAM pin faces at SS, and the tightest boundary hold
# pairs of the flat design at FF
RISKS := $(HANDOFF_REPORTS)/risks
RISKS_LOGS := $(HANDOFF_WORK)/risks

$(RISKS)/core_SS_congestion.rpt: $(RISKS)/core_SS.rpt

$(RISKS)/core_SS.rpt: $(CORE)/final.odb $(wildcard $(SIGNOFF_CORE)/parasitics/SS.spef) flow/handoff/risks.tcl
	@mkdir -p $(RISKS) $(RISKS_LOGS)
	PART=core OUT=$@ IN_DB=$(CORE)/final.odb $(if $(wildcard $(SIGNOFF_CORE)/parasitics/SS.spef),SPEF=$(SIGNOFF_CORE)/parasitics/SS.spef) \
	    $(call layout,flow/handoff/risks.tcl,$(RISKS_LOGS)/core_SS.log)

$(RISKS)/flat_FF.rpt: $(FLAT)/func_FF.txt flow/handoff/risks.tcl
	@mkdir -p $(RISKS) $(RISKS_LOGS)
	PART=flat OUT=$@ FLAT_TIMING=$(FLAT)/func_FF.txt $(call layout,flow/handoff/risks.tcl,$(RISKS_LOGS)/flat_FF.log)

$(RISKS)/core_SS.rpt $(RISKS)/flat_FF.rpt: LAYOUT_LIMIT := 600

risks: $(RISKS)/core_SS.rpt $(RISKS)/flat_FF.rpt

handoff-build: $(HANDOFF)/MANIFEST.rst

handoff: handoff-build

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
	checks/expect_failure.sh 'calls at_mean_arrival;counts from the clock edge' \
	    python3 $(HANDOFF_SCRIPT) sdc-scan tests/cases/handoff/ncc_core_port_budgets_fallback.sdc
	checks/expect_failure.sh 'sources /opt/signoff/sdc.tcl;leaves its clocks ideal' \
	    python3 $(HANDOFF_SCRIPT) sdc-scan tests/cases/handoff/ncc_core_helper.sdc
	checks/expect_failure.sh 'SS/ev_in_valid ev_in_data[*] (in)/setup: 370.58 ps;FF/ev_in_ready (out)/hold: 166.74 ps;FF: the handoff session read tests/cases/handoff/sdc_edge/ncc_core.sdc, not' \
	    python3 $(HANDOFF_SCRIPT) sdc-check ncc_core --groups tests/cases/handoff/sdc_edge/ncc_core_groups.txt \
	    --sessions tests/cases/handoff/sdc_edge --sdc $(CORE_SDC) --handoff-sdc 'tests/cases/handoff/sdc_edge/ncc_core_{corner}.sdc' \
	    --signoff tests/cases/handoff/sdc_edge/signoff --report $(HANDOFF_WORK)/selftest_sdc.rpt
	checks/expect_failure.sh 'base layers differ (1)' \
	    python3 $(HANDOFF_SCRIPT) masks tests/cases/handoff/ncc_core_base_layer.masks
	checks/expect_failure.sh 'V0 is no metal or via layer' \
	    python3 $(HANDOFF_SCRIPT) masks tests/cases/handoff/ncc_core_named_base.masks
	checks/expect_failure.sh 'picked u_spine.u_router.u_out_west.spare[53]$$_DFFE_PP_/CLK for clk at SS' \
	    python3 $(HANDOFF_SCRIPT) sdc ncc_cluster $(CLUSTER_SDC) --mode func --resolved tests/cases/handoff/sdc_pick/ncc_cluster_func_SS.txt \
	    --signoff tests/cases/handoff/sdc_pick/signoff --out $(HANDOFF_WORK)/selftest_ncc_cluster_SS.sdc
	checks/expect_failure.sh 'least setup slack in sign-off'"'"'s list of path ends is 11.20 ps, but its figure is 20.00 ps' \
	    python3 $(HANDOFF_SCRIPT) slack-basis ncc_core tests/cases/handoff/sram_basis_bad
	python3 $(HANDOFF_SCRIPT) slack-basis ncc_core tests/cases/handoff/sram_basis | \
	    grep -q '^func   SS       +11.2 (estimate)              +12.7        +11.2        +22.7$$' || \
	    { echo "selftest: the SRAM path's slack is not marked as an estimate"; exit 1; }
