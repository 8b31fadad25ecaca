# Release 2.0: the own checks on the 1 GHz build
#
# The checks of 1.x run in a make of their own on a folder of links to the
# 2.0 layouts and their sign-off runs, as for 1.1 and 1.2, with the 2.0
# constraints, limits and layout settings in the environment of their
# scripts. Layouts and views are taken as they are (-o), so that no check
# starts a layout run.

SPEED_ROOT := $(SPEED)/root
SPEED_CHECKS := $(SPEED)/checks
SPEED_CHECK_CLUSTER_RTL = $(SPEED_CLUSTER_RTL_FILES) $(SPEED_RTL)/core/ncc_core.v

# A run of the power and IR checks alone can stand in for either level's
# sign-off run, as for the hand-off. A cluster run made while the core had
# no sign-off run of its own charges the cores no power and reads far too
# low a drop, so the sum refuses a cluster run whose cores drew nothing.
SPEED_IR_CORE ?= $(BUILD)/signoff/ncc_core_1ghz
SPEED_IR_CLUSTER ?= $(BUILD)/signoff/ncc_cluster_1ghz

.PHONY: own-checks-1ghz own-checks-1ghz-selftest own-checks-1ghz-inputs own-checks-1ghz-levels \
        check-latency-netlist-1ghz check-cluster-floorplan-1ghz check-ir-1ghz

# root folder
# The links are relative and made on every run. Its checks folder is the
# 2.0 one, so that the reports of the 1.x checks land beside the others.
$(SPEED_ROOT)/stamp: FORCE
	mkdir -p $(SPEED_ROOT)/signoff $(SPEED_CHECKS)
	ln -sfn ../ncc_core $(SPEED_ROOT)/ncc_core
	ln -sfn ../ncc_cluster $(SPEED_ROOT)/ncc_cluster
	ln -sfn ../checks $(SPEED_ROOT)/checks
	ln -sfn ../../../signoff/ncc_core_1ghz $(SPEED_ROOT)/signoff/ncc_core
	ln -sfn ../../../signoff/ncc_cluster_1ghz $(SPEED_ROOT)/signoff/ncc_cluster
	touch $@

# files of 2.0 for the scripts of 1.x
SPEED_CHECK_FILES := CORE_SDC=$(SPEED_CORE_SDC) CLUSTER_SDC=$(SPEED_CLUSTER_SDC) CORE_BUDGETS=$(SPEED_CORE_SDC) \
    CORE_LIMITS=signoff/ncc_core_1ghz.limits.toml CORE_FLOW_SETTINGS=$(SPEED_FLOW)/config.tcl \
    CLUSTER_FLOW_SETTINGS=flow/cluster_1ghz/config.tcl CORE_VIEWS=$(SPEED_ROOT)/ncc_core/views

SPEED_ROOT_TAKEN := $(addprefix -o $(SPEED_ROOT)/,ncc_core/final.odb ncc_core/final.gds ncc_cluster/final.odb \
    ncc_cluster/final.gds $(foreach view,slow typical fast,ncc_core/views/ncc_core_$(view).lib))
SPEED_TAKEN := $(addprefix -o ,$(SPEED_CORE)/final.odb $(SPEED_VIEWS)/ncc_core_slow.lib $(SPEED_CLUSTER)/final.odb \
    $(SPEED_CLUSTER)/bumps.toml $(SPEED_BASE_LEF))

SPEED_CHECK_INPUTS = $(addprefix $(SPEED_CORE)/,final.def final.v final.spef scan_chains.txt) \
    $(addprefix $(SPEED_VIEWS)/,ncc_core.lef ncc_core_slow.lib ncc_core_fast.lib) \
    $(addprefix $(SPEED_CLUSTER)/,stitch.def final.def final.v final.spef scan_chains.txt bumps.toml) $(SPEED_BASE_LEF)

own-checks-1ghz-inputs:
	@missing=0; \
	for file in $(SPEED_CHECK_INPUTS); do \
	    test -f $$file || { echo "FAIL  missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0

own-checks-1ghz-levels: $(SPEED_ROOT)/stamp
	$(MAKE) --no-print-directory -k BUILD=$(SPEED_ROOT) $(SPEED_ROOT_TAKEN) $(SPEED_CHECK_FILES) \
	    CORE_RTL="$(SPEED_CORE_RTL)" CLUSTER_RTL="$(SPEED_CHECK_CLUSTER_RTL)" own-checks

check-latency-netlist-1ghz:
	$(MAKE) --no-print-directory check-latency-1ghz NETLIST=$(SPEED_CORE)/final.v

# the stitched cluster, as check-cluster-floorplan reads it; check-shares
# runs the same check on the routed one
check-cluster-floorplan-1ghz:
	CLUSTER_FLOW_SETTINGS=flow/cluster_1ghz/config.tcl CORE_VIEWS=$(SPEED_CLUSTER_CORE_VIEWS) \
	    python3 checks/cluster_floorplan_check.py $(SPEED_CLUSTER)/stitch.def

# Sign-off runs are read, never made, here.
$(SPEED_IR_CORE)/report.json $(SPEED_IR_CLUSTER)/report.json:
	@echo "FAIL  ir_sum: no sign-off run in $(@D); the IR sum of 2.0 reads the runs of signoff/ncc_core_1ghz.toml" \
	    "and signoff/ncc_cluster_1ghz.toml"; exit 1

check-ir-1ghz: $(SPEED_IR_CORE)/report.json $(SPEED_IR_CLUSTER)/report.json
	@mkdir -p $(SPEED_CHECKS)
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])).get("figures", {}); \
	    sys.exit(None if figures.get("macro_power_mw", 0) > 0 else "FAIL  ir_sum: the cluster run in " + sys.argv[2] + \
	    " charged its cores no power, so its IR drop leaves their current out")' \
	    $(SPEED_IR_CLUSTER)/report.json $(SPEED_IR_CLUSTER)
	python3 flow/handoff/handoff.py ir --core $(SPEED_IR_CORE) --cluster $(SPEED_IR_CLUSTER) \
	    --bumps signoff/ncc_cluster_bumps.toml --report $(SPEED_CHECKS)/ir.rpt

SPEED_CHECK_STEPS := own-checks-1ghz-inputs own-checks-1ghz-levels check-latency-netlist-1ghz proof-sram-gating \
    check-abstract-1ghz check-abstract-cluster-1ghz check-cluster-floorplan-1ghz check-ir-1ghz

# Every check runs, and any failure fails the whole. The proofs and the
# latency runs write into the 2.0 checks folder.
own-checks-1ghz:
	$(MAKE) --no-print-directory -k $(SPEED_TAKEN) PROOFS=$(SPEED_CHECKS)/proofs $(SPEED_CHECK_STEPS)

# Sessions whose ev_out_ready arrives 640 ps and ev_in_ready leaves 815 ps
# after the mean clock arrival must fail the 2.0 core's SDC budgets, a
# cluster run whose cores drew no power must fail the IR sum, and the
# floorplan check must still find every fault of its bad case under the
# 2.0 settings.
own-checks-1ghz-selftest:
	CORE_BUDGETS=$(SPEED_CORE_SDC) CORE_LIMITS=signoff/ncc_core_1ghz.limits.toml \
	    checks/expect_failure.sh 'ev_out_ready in max seen 640.0 ps against 630;ev_in_ready out max seen 815.0 ps against 800' \
	    python3 checks/flat_check.py timing tests/cases/speed_check_flat_budgets
	checks/expect_failure.sh 'charged its cores no power' $(MAKE) --no-print-directory check-ir-1ghz \
	    SPEED_IR_CORE=tests/cases/speed_check_ir/ncc_core SPEED_IR_CLUSTER=tests/cases/speed_check_ir/ncc_cluster
	CORE_FLOW_SETTINGS=$(SPEED_FLOW)/config.tcl python3 checks/floorplan_check.py --self-test
