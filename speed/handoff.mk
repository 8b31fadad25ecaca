# Release 2.0: hand-off of the 1 GHz speed grade

SPEED_HANDOFF := $(BUILD)/handoff_2_0
SPEED_HANDOFF_WORK := $(SPEED)/handoff_work
SPEED_MAPS := $(SPEED_HANDOFF_WORK)/maps
SPEED_SPARE_MAPS := $(SPEED_MAPS)/ncc_core_2_0.spares $(SPEED_MAPS)/ncc_cluster_2_0.spares

SPEED_HANDOFF_TAKEN := $(addprefix -o $(SPEED_ROOT)/,ncc_core/final.odb ncc_core/final.gds ncc_cluster/final.odb \
    ncc_cluster/final.gds $(foreach view,slow typical fast,ncc_core/views/ncc_core_$(view).lib)) \
    -o signoff/ncc_cluster_bumps.toml

# copies of the files taken with -o, as COPY=SOURCE
SPEED_HANDOFF_TAKEN_COPIES := ncc_core/ncc_core.gds=$(SPEED_CORE)/final.gds \
    $(foreach view,slow typical fast,ncc_core/ncc_core_$(view).lib=$(SPEED_VIEWS)/ncc_core_$(view).lib) \
    ncc_cluster/ncc_cluster.gds=$(SPEED_CLUSTER)/final.gds

SPEED_HANDOFF_PARAGRAPH := Release 2.0 is a new layout of both levels at a clk period of 1000 ps, so every GDS \
    layer differs from 1.2 and the hand-off carries no mask list. Its outline, pins and bumps are those of 1.2 \
    (INTEGRATION.rst). Power and IR drop rest on typical-only SRAM views and are estimates (reports/power.rpt).

.PHONY: handoff-1ghz spare-maps-1ghz speed-handoff-selftest

# spare maps
# The final DEFs are checksummed and are no prerequisites, so that no
# layout stage runs from here.
# $(call speed_spare_map,LEVEL,NOTE_VARIABLE)
define speed_spare_map
$(SPEED_MAPS)/$(1)_2_0.sha256: FORCE
	@test -f $(SPEED)/$(1)/final.def || { echo "FAIL missing $(SPEED)/$(1)/final.def"; exit 1; }
	$$(call checksum,$$@,$(SPEED)/$(1)/final.def flow/eco2/spare_map.py,maps)

$(SPEED_MAPS)/$(1)_2_0.spares: $(SPEED_MAPS)/$(1)_2_0.sha256
	python3 -B flow/eco2/spare_map.py $(SPEED)/$(1)/final.def --liberty $(MAPS_LIBERTY) --title '$(1) 2.0' \
	    --note "$$($(2))" --out $$@
endef

$(eval $(call speed_spare_map,ncc_core,MAPS_CORE_NOTE))
$(eval $(call speed_spare_map,ncc_cluster,MAPS_CLUSTER_NOTE))

spare-maps-1ghz: $(SPEED_SPARE_MAPS)

# hand-off
# The rules of 1.x run in a make of their own on the root folder of the own
# checks, as for 1.1 and 1.2, with layouts and views taken as they are (-o).
# The flat sessions and the clock paths rerun the flat check's script, so
# they get the files that own-checks-1ghz gives it. The bump list is the
# committed one, which the 2.0 sign-off reads. SPEED_HANDOFF_GOALS may name
# single files of the hand-off instead of the whole.
SPEED_HANDOFF_GOALS ?= handoff-build

# A file taken with -o counts as older than its copy, so a copy that no
# longer equals its source after a layout run is removed here to be copied
# again.
handoff-1ghz: $(SPEED_ROOT)/stamp speed-sources spare-maps-1ghz
	@for pair in $(SPEED_HANDOFF_TAKEN_COPIES); do \
	    copy=$(SPEED_HANDOFF)/$${pair%%=*}; \
	    if test -f $$copy && ! cmp -s $$copy $${pair#*=}; then echo "handoff: $$copy is stale"; rm $$copy; fi; \
	done
	$(MAKE) --no-print-directory BUILD=$(SPEED_ROOT) $(SPEED_HANDOFF_TAKEN) SIGNOFF_BUILD=$(BUILD) $(SPEED_CHECK_FILES) \
	    HANDOFF=$(abspath $(SPEED_HANDOFF)) HANDOFF_WORK=$(abspath $(SPEED_HANDOFF_WORK)) \
	    HANDOFF_CORE_GDS_TARGET=gds-core-1ghz HANDOFF_CORE_VIEWS_TARGET=views-core-1ghz \
	    HANDOFF_CLUSTER_GDS_TARGET=gds-cluster-1ghz HANDOFF_CLUSTER_GDS_STAMP=$(SPEED_ROOT)/ncc_cluster/gds.sha256 \
	    HANDOFF_HTREE_SCRIPT=flow/cluster_1ghz/htree.tcl \
	    HANDOFF_SPARE_MAPS="$(abspath $(SPEED_SPARE_MAPS))" HANDOFF_SPARE_MAPS_TARGET=spare-maps-1ghz \
	    HANDOFF_POWER_LIMITS=signoff/ncc_core_1ghz.limits.toml HANDOFF_NOTE=doc/integration_1ghz.rst \
	    HANDOFF_TARGET=handoff-1ghz HANDOFF_TITLE='Hand-off of ncc_cluster and ncc_core, release 2.0 (1 GHz)' \
	    HANDOFF_PARAGRAPH='$(SPEED_HANDOFF_PARAGRAPH)' $(SPEED_HANDOFF_GOALS)

handoff: handoff-1ghz

# The power report must fail on a cluster run that counted the cores with
# nothing, on one that counted them at another run's total, and on a core
# whose total is not its instances and the estimates of the limits given.
SPEED_HANDOFF_CASES := tests/cases/speed_handoff_power

speed-handoff-selftest:
	@mkdir -p $(SPEED_HANDOFF_WORK)/selftest
	python3 -B flow/handoff/handoff.py power --core $(SPEED_HANDOFF_CASES)/ncc_core --cluster $(SPEED_HANDOFF_CASES)/ncc_cluster \
	    --limits signoff/ncc_core_1ghz.limits.toml --report $(SPEED_HANDOFF_WORK)/selftest/power.rpt
	checks/expect_failure.sh 'counts no power of the cores' \
	    python3 -B flow/handoff/handoff.py power --core $(SPEED_HANDOFF_CASES)/ncc_core \
	    --cluster $(SPEED_HANDOFF_CASES)/ncc_cluster_cores_left_out --limits signoff/ncc_core_1ghz.limits.toml \
	    --report $(SPEED_HANDOFF_WORK)/selftest/power_left_out.rpt
	checks/expect_failure.sh 'counts each core at 54.29 mW' \
	    python3 -B flow/handoff/handoff.py power --core $(SPEED_HANDOFF_CASES)/ncc_core \
	    --cluster $(SPEED_HANDOFF_CASES)/ncc_cluster_other_core --limits signoff/ncc_core_1ghz.limits.toml \
	    --report $(SPEED_HANDOFF_WORK)/selftest/power_other_core.rpt
	checks/expect_failure.sh 'would not add up' \
	    python3 -B flow/handoff/handoff.py power --core $(SPEED_HANDOFF_CASES)/ncc_core \
	    --cluster $(SPEED_HANDOFF_CASES)/ncc_cluster --limits signoff/ncc_core.limits.toml \
	    --report $(SPEED_HANDOFF_WORK)/selftest/power_limits.rpt
