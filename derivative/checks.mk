# Release 3.0: the own checks on the six-engine build
#
# As for 2.0, the checks of 1.x run in a make of their own on a folder of
# links to the 3.0 layouts and their sign-off runs, with the 3.0
# constraints, limits and layout settings in the environment of their
# scripts. Layouts and views are taken as they are (-o), so that no check
# starts a layout run.

SIX_ROOT := $(SIX)/root
SIX_CHECKS := $(SIX)/checks
SIX_CHECK_CORE_RTL = $(sort $(wildcard $(SIX_RTL)/common/*.v $(SIX_RTL)/mem/*.v $(SIX_RTL)/core/*.v))
SIX_CHECK_CLUSTER_RTL = $(sort $(wildcard $(SIX_RTL)/common/*.v $(SIX_RTL)/spine/*.v)) $(SIX_RTL)/ncc_cluster.v \
    $(SIX_RTL)/core/ncc_core.v

# The IR sum reads both levels' sign-off runs, and refuses a cluster run
# whose cores drew no power.
SIX_IR_CORE ?= $(BUILD)/signoff/ncc_core_6e
SIX_IR_CLUSTER ?= $(BUILD)/signoff/ncc_cluster_6e

.PHONY: own-checks-6e own-checks-6e-inputs own-checks-6e-levels check-latency-6e check-cluster-floorplan-6e \
        check-ir-6e proof-sram-gating-6e

# The four-state runs take the build copy of the sources, whose core has six
# engines; its list is read when the checks run, after the copy is made.

# root folder, made on every run
$(SIX_ROOT)/stamp: FORCE
	mkdir -p $(SIX_ROOT)/signoff $(SIX_CHECKS)
	ln -sfn ../ncc_core $(SIX_ROOT)/ncc_core
	ln -sfn ../ncc_cluster $(SIX_ROOT)/ncc_cluster
	ln -sfn ../checks $(SIX_ROOT)/checks
	ln -sfn ../../../signoff/ncc_core_6e $(SIX_ROOT)/signoff/ncc_core
	ln -sfn ../../../signoff/ncc_cluster_6e $(SIX_ROOT)/signoff/ncc_cluster
	touch $@

# The taps' late arrival that the core's clock share assumes, as the core's
# flow settings give it
SIX_TAP_LATE := $(shell sed -n 's/^set cluster_tap_late \([0-9.]*\)$$/\1/p' $(SIX_FLOW)/config.tcl)
ifeq ($(SIX_TAP_LATE),)
$(error $(SIX_FLOW)/config.tcl sets no cluster_tap_late)
endif

# files of 3.0 for the scripts of 1.x
SIX_CHECK_FILES := CORE_SDC=$(SIX_CORE_SDC) CLUSTER_SDC=$(SIX_CLUSTER_SDC) CORE_BUDGETS=$(SIX_CORE_SDC) \
    CORE_LIMITS=signoff/ncc_core_6e.limits.toml CORE_FLOW_SETTINGS=$(SIX_FLOW)/config.tcl \
    CLUSTER_FLOW_SETTINGS=flow/cluster_6e/config.tcl CORE_VIEWS=$(SIX_ROOT)/ncc_core/views CLUSTER_SRAM_CLOCKS=176 \
    CLUSTER_TAP_LATE=$(SIX_TAP_LATE)

SIX_ROOT_TAKEN := $(addprefix -o $(SIX_ROOT)/,ncc_core/final.odb ncc_core/final.gds ncc_cluster/final.odb \
    ncc_cluster/final.gds $(foreach view,slow typical fast,ncc_core/views/ncc_core_$(view).lib))
SIX_TAKEN := $(addprefix -o ,$(SIX_CORE)/final.odb $(SIX_VIEWS)/ncc_core_slow.lib $(SIX_CLUSTER)/final.odb)

SIX_CHECK_INPUTS = $(addprefix $(SIX_CORE)/,final.def final.v final.spef scan_chains.txt) \
    $(addprefix $(SIX_VIEWS)/,ncc_core.lef ncc_core_slow.lib ncc_core_fast.lib) \
    $(addprefix $(SIX_CLUSTER)/,stitch.def final.def final.v final.spef scan_chains.txt) signoff/ncc_cluster_6e_bumps.toml

own-checks-6e-inputs:
	@missing=0; \
	for file in $(SIX_CHECK_INPUTS); do \
	    test -f $$file || { echo "FAIL  missing $$file"; missing=$$((missing + 1)); }; \
	done; \
	test $$missing -eq 0

own-checks-6e-levels: $(SIX_ROOT)/stamp
	$(MAKE) --no-print-directory -k BUILD=$(SIX_ROOT) $(SIX_ROOT_TAKEN) $(SIX_CHECK_FILES) \
	    CORE_RTL="$(SIX_CHECK_CORE_RTL)" CLUSTER_RTL="$(SIX_CHECK_CLUSTER_RTL)" own-checks

# latency from ev_in to the first state memory write, on the 3.0 RTL and
# the routed core, at 850 MHz
SIX_LATENCY := $(SIX_CHECKS)/latency

check-latency-6e: LATENCY_PERIOD := 1.176
check-latency-6e: SIMULATION_LIMIT := 600
check-latency-6e: six-sources $(LATENCY)/asap7_cells.v
	$(call latency_run,$(SIX_LATENCY)/rtl,$(call LATENCY_RTL,$(SIX_RTL)))
	$(call latency_run,$(SIX_LATENCY)/netlist,$(LATENCY)/asap7_cells.v $(SRAM_MODELS) $(SIX_CORE)/final.v +define+NETLIST)

# The SRAM wrappers of 3.0 are those of 2.0, proved again on the build copy.
proof-sram-gating-6e: six-sources
	$(MAKE) --no-print-directory PROOF_FOLDER=$(SIX_CHECKS)/proofs/gating PROOF_RTL=$(abspath $(SIX_RTL)) proof-sram-gating

check-cluster-floorplan-6e:
	CLUSTER_FLOW_SETTINGS=flow/cluster_6e/config.tcl CORE_VIEWS=$(SIX_CLUSTER_CORE_VIEWS) \
	    python3 checks/cluster_floorplan_check.py $(SIX_CLUSTER)/stitch.def

# Sign-off runs are read, never made, here.
$(SIX_IR_CORE)/report.json $(SIX_IR_CLUSTER)/report.json:
	@echo "FAIL  ir_sum: no sign-off run in $(@D); the IR sum of 3.0 reads the runs of signoff/ncc_core_6e.toml" \
	    "and signoff/ncc_cluster_6e.toml"; exit 1

check-ir-6e: $(SIX_IR_CORE)/report.json $(SIX_IR_CLUSTER)/report.json
	@mkdir -p $(SIX_CHECKS)
	@python3 -c 'import json, sys; figures = json.load(open(sys.argv[1])).get("figures", {}); \
	    sys.exit(None if figures.get("macro_power_mw", 0) > 0 else "FAIL  ir_sum: the cluster run in " + sys.argv[2] + \
	    " charged its cores no power, so its IR drop leaves their current out")' \
	    $(SIX_IR_CLUSTER)/report.json $(SIX_IR_CLUSTER)
	python3 flow/handoff/handoff.py ir --core $(SIX_IR_CORE) --cluster $(SIX_IR_CLUSTER) \
	    --bumps signoff/ncc_cluster_6e_bumps.toml --report $(SIX_CHECKS)/ir.rpt

SIX_CHECK_STEPS := own-checks-6e-inputs own-checks-6e-levels check-latency-6e proof-sram-gating-6e \
    check-cluster-floorplan-6e check-ir-6e check-clock-share-6e check-clock-share-6e-selftest

# Every check runs, and any failure fails the whole.
own-checks-6e:
	$(MAKE) --no-print-directory -k $(SIX_TAKEN) $(SIX_CHECK_STEPS)

# Sign-off's mutant run of the six-engine cluster leaves alive a mutant of
# engine 4's neuron update in one core, whose second stage then loads only
# in cycles without a valid input. The cluster bench never reads the state
# of a readout neuron back, so the core bench's neuron model run stands for
# it: it must pass on the 3.0 sources and fail on a copy with the mutant in
# engine 4 of every core.
SIX_SURVIVORS := $(SIX)/survivors
SIX_BENCH_FILES = $(SIX_SOURCES)/tb/model/ncc_core_model.sv $(SIX_SOURCES)/tb/ncc_core_tb.sv

# $(call six_bench_run,FOLDER,RTL,PLUSARGS) passes on BENCH PASS and exit 0
define six_bench_run
	@mkdir -p $(1)
	@printf '%s\n' $(SRAM_MODELS) $(2)/common/*.v $(2)/mem/*.v $(2)/core/*.v $(SIX_BENCH_FILES) $(3) \
	    +period_ns=1.176 > $(1)/bench.f
	@$(call simulate,$(1)/bench.f,ncc_core_tb,1) < /dev/null > $(1)/bench.log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(1)/bench.log | tail -1); \
	echo "$(2) $(3): $${verdict:-no verdict}, exit $$status"; \
	grep -E '^ERROR' $(1)/bench.log | head -3; \
	test "$$verdict" = "BENCH PASS" && test $$status -eq 0
endef

SIX_READOUT_MUTANT := $(SIX_SURVIVORS)/readout_update_load

.PHONY: survivor-readout-update survivor-readout-update-selftest survivor-readout-update-run

survivor-readout-update: six-sources
	$(call six_bench_run,$(SIX_SURVIVORS)/readout_update,$(SIX_RTL),+test=neuron_models)

survivor-readout-update-selftest: six-sources
	rm -rf $(SIX_READOUT_MUTANT)
	mkdir -p $(SIX_READOUT_MUTANT)
	cp -r $(SIX_RTL) $(SIX_READOUT_MUTANT)/rtl
	patch -s -p1 -d $(SIX_READOUT_MUTANT) < tests/cases/survivor_readout_update_load.patch
	checks/expect_failure.sh 'BENCH FAIL;ERROR at' \
	    $(MAKE) --no-print-directory survivor-readout-update-run SIX_READOUT_RUN=$(SIX_READOUT_MUTANT)/run \
	    SIX_READOUT_RTL=$(SIX_READOUT_MUTANT)/rtl

survivor-readout-update-run:
	$(call six_bench_run,$(SIX_READOUT_RUN),$(SIX_READOUT_RTL),+test=neuron_models)

survivor-readout-update survivor-readout-update-selftest survivor-readout-update-run: SIMULATION_LIMIT := 600
