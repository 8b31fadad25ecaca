# Tests and a proof for the sign-off mutants that the locked testbench lets pass

ifndef SURVIVOR_TESTS
SURVIVOR_TESTS := checks/survivors.mk

SURVIVORS := $(BUILD)/survivors
SURVIVOR_JOBS := 4
SURVIVOR_PROOF_LIMIT := 300

# The self-tests run one check in a make of their own. It is given this file
# as well, which the guard above reads only once.
SURVIVOR_MAKE = $(MAKE) --no-print-directory -f Makefile -f $(SURVIVOR_TESTS)

.PHONY: survivor-tests survivor-tests-selftest \
        survivor-ring-node-up survivor-ring-node-up-selftest survivor-ring-node-up-run \
        survivor-sram-gates survivor-sram-gates-selftest \
        survivor-clk-up-proof survivor-clk-up-proof-selftest survivor-clk-up-proof-run

survivor-tests: survivor-ring-node-up survivor-sram-gates survivor-clk-up-proof
survivor-tests-selftest: survivor-ring-node-up-selftest survivor-sram-gates-selftest survivor-clk-up-proof-selftest

# ring node up after a clk reset
RING_NODE_UP := $(SURVIVORS)/ring_node_up
RING_NODE_PERIODS := 1.176 1.0

# $(call ring_node_up_run,FOLDER,RTL) runs the testbench on the ring node of
# the RTL folder RTL at the clk period of each grade, and passes only if every
# run ends on RING NODE PASS.
define ring_node_up_run
	@mkdir -p $(1)
	@status=0; \
	for period in $(RING_NODE_PERIODS); do \
	    printf '%s\n' $(2)/common/ncc_ring_node.v $(2)/common/ncc_sync_bit.v checks/ring_node_up_tb.sv \
	        +period_ns=$$period +source=$(2) > $(1)/$$period.f; \
	    $(call simulate,$(1)/$$period.f,ring_node_up_tb,1) > $(1)/$$period.log 2>&1; \
	    run=$$?; \
	    grep -E '^(FAIL )?ring node' $(1)/$$period.log \
	        || echo "FAIL ring node $(2) at $$period ns: no result (status $$run), see $(1)/$$period.log"; \
	    if [ $$run -ne 0 ] || ! grep -q '^RING NODE PASS' $(1)/$$period.log; then status=1; fi; \
	done; \
	exit $$status
endef

survivor-ring-node-up:
	$(call ring_node_up_run,$(RING_NODE_UP)/rtl,rtl)
	$(call ring_node_up_run,$(RING_NODE_UP)/rtl_1ghz,rtl_1ghz)

# a copy of the RTL whose node sees the clk domain up after 12 cycles
RING_NODE_EARLY := $(SURVIVORS)/ring_node_up_early

survivor-ring-node-up-selftest:
	rm -rf $(RING_NODE_EARLY)
	mkdir -p $(RING_NODE_EARLY)
	cp -r rtl $(RING_NODE_EARLY)/rtl
	patch -s -p1 -d $(RING_NODE_EARLY) < tests/cases/survivor_ring_node_up_early.patch
	checks/expect_failure.sh 'FAIL ring node $(RING_NODE_EARLY)/rtl at 1.176 ns: in_ready rose;FAIL ring node $(RING_NODE_EARLY)/rtl at 1.000 ns: in_ready rose' \
	    $(SURVIVOR_MAKE) survivor-ring-node-up-run RING_NODE_FOLDER=$(RING_NODE_EARLY)/run RING_NODE_SOURCE=$(RING_NODE_EARLY)/rtl

survivor-ring-node-up-run:
	$(call ring_node_up_run,$(RING_NODE_FOLDER),$(RING_NODE_SOURCE))

# clock edges at the SRAM macros of the 2.0 RTL
SRAM_ACTIVITY := $(SURVIVORS)/sram_gates
SRAM_WRAPPERS := $(foreach gate,$(SRAM_GATES),$(firstword $(subst :, ,$(gate))))
$(if $(SRAM_WRAPPERS),,$(error $(SURVIVOR_TESTS) takes the wrappers from SRAM_GATES, so it must be read after speed/proofs.mk))
SRAM_ACTIVITY_TARGETS := $(addprefix survivor-sram-gate-,$(SRAM_WRAPPERS))

# $(call sram_activity_run,FOLDER,RTL,WRAPPER) runs the testbench of WRAPPER
# in the RTL folder RTL and passes only on GATE PASS.
define sram_activity_run
	@mkdir -p $(1)
	@printf '%s\n' $(SRAM_MODELS) $(2)/common/ncc_clock_gate.v $(2)/common/ICGx1_ASAP7_75t_R.v \
	    $(sort $(wildcard $(2)/mem/*.v)) checks/sram_gate_tb.sv > $(1)/$(3).f
	@$(call simulate,$(1)/$(3).f,$(3)_gate_tb,1) > $(1)/$(3).log 2>&1; \
	status=$$?; \
	grep -E '^(gate|FAIL)' $(1)/$(3).log || echo "FAIL gate $(3): no result (status $$status), see $(1)/$(3).log"; \
	test $$status -eq 0 && grep -q '^GATE PASS' $(1)/$(3).log
endef

survivor-sram-gates: $(SRAM_ACTIVITY_TARGETS)

# one wrapper; SRAM_ACTIVITY_RTL names another copy of the 2.0 RTL
SRAM_ACTIVITY_FOLDER = $(SRAM_ACTIVITY)/rtl_1ghz
SRAM_ACTIVITY_RTL = rtl_1ghz

$(SRAM_ACTIVITY_TARGETS): survivor-sram-gate-%:
	$(call sram_activity_run,$(SRAM_ACTIVITY_FOLDER),$(SRAM_ACTIVITY_RTL),$*)

# a copy of the 2.0 RTL whose state memory gate is open in every cycle
SRAM_ALWAYS_OPEN := $(SURVIVORS)/regfile_gate_always_open

survivor-sram-gates-selftest:
	rm -rf $(SRAM_ALWAYS_OPEN)
	mkdir -p $(SRAM_ALWAYS_OPEN)
	cp -r rtl_1ghz $(SRAM_ALWAYS_OPEN)/rtl
	patch -s -p1 -d $(SRAM_ALWAYS_OPEN) < tests/cases/survivor_regfile_gate_always_open.patch
	checks/expect_failure.sh 'FAIL gate ncc_regfile_64x64: rclk rose in;FAIL gate ncc_regfile_64x64: wclk rose in' \
	    $(SURVIVOR_MAKE) survivor-sram-gate-ncc_regfile_64x64 SRAM_ACTIVITY_FOLDER=$(SRAM_ALWAYS_OPEN)/run \
	    SRAM_ACTIVITY_RTL=$(SRAM_ALWAYS_OPEN)/rtl

# ring node with the clk_up synchronizer reset to 2'b10
#
# Its stage[1] differs only from a ring_clk edge in reset to the next edge.
# Then ack_taken is 1 and request and recent are 0, so clk_up is not used.
# That is a fact of the reachable states, which induction with both clocks
# free never learns, so the ring control is left unmatched as one block
# (the clk_up and acknowledge synchronizers, busy, request, silent, recent,
# ack_taken and the loads) and property-directed reachability proves the
# partitions that induction leaves open. A net is unmatched only under all
# its names.
CLK_UP_PROOF := $(SURVIVORS)/clk_up_proof
RING_CONTROL := u_sync_clk_up.* clk_up u_sync_ack.* ack_seen busy request u_sync_request.d silent recent \
    ack_taken response_load silent_done redo

# $(call ring_node_proof,FOLDER,GOLD,GATE) proves the ring node of the RTL
# folder GATE equal to the one of GOLD, port by port in every cycle.
define ring_node_proof
	@rm -rf $(1)
	@mkdir -p $(1)
	@printf '%s\n' '[gold]' \
	    'read_slang $(abspath $(2)/common/ncc_ring_node.v $(2)/common/ncc_sync_bit.v) --top ncc_ring_node' \
	    'prep -top ncc_ring_node' flatten clk2fflogic '' \
	    '[gate]' \
	    'read_slang $(abspath $(3)/common/ncc_ring_node.v $(3)/common/ncc_sync_bit.v) --top ncc_ring_node' \
	    'prep -top ncc_ring_node' flatten clk2fflogic '' \
	    '[match ncc_ring_node]' $(foreach name,$(RING_CONTROL),'gold-nomatch $(name)' 'gate-nomatch $(name)') '' \
	    '[strategy induction]' 'use sat' 'depth 4' '' \
	    '[strategy reachability]' 'use sby' 'engine abc pdr' > $(1)/proof.eqy
	@cd $(1) && timeout $(SURVIVOR_PROOF_LIMIT) eqy -f -j $(SURVIVOR_JOBS) -d work proof.eqy > eqy.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'Successfully proved designs equivalent' eqy.log; then \
	    echo "proof ring node $(3): equal to the node of $(2) at every port in every cycle, $$(ls work/partitions/*.il | wc -l) partitions proved, $$(grep -c "Proved equivalence of partition .* using strategy 'reachability'" eqy.log) of them by reachability"; \
	else \
	    echo "FAIL proof ring node $(3): not proved equal to the node of $(2) (status $$status), see $(1)/eqy.log"; \
	    grep -E 'Failed to prove equivalence of partition|ERROR' eqy.log | head -12; \
	    exit 1; \
	fi
endef

# copies of each RTL folder with the mutant
survivor-clk-up-proof:
	@for source in rtl rtl_1ghz; do \
	    rm -rf $(CLK_UP_PROOF)/$$source/rtl; \
	    mkdir -p $(CLK_UP_PROOF)/$$source; \
	    cp -r $$source $(CLK_UP_PROOF)/$$source/rtl; \
	    patch -s -p1 -d $(CLK_UP_PROOF)/$$source < tests/cases/survivor_sync_clk_up_reset.patch || exit 1; \
	done
	$(call ring_node_proof,$(CLK_UP_PROOF)/rtl/proof,rtl,$(CLK_UP_PROOF)/rtl/rtl)
	$(call ring_node_proof,$(CLK_UP_PROOF)/rtl_1ghz/proof,rtl_1ghz,$(CLK_UP_PROOF)/rtl_1ghz/rtl)

# Two copies that are not equal: one whose acknowledge synchronizer resets
# to 0, and one whose in_ready is high in the first cycle after a ring reset.
CLK_UP_UNEQUAL := $(SURVIVORS)/clk_up_unequal
CLK_UP_VARIANTS := survivor_sync_ack_reset_low survivor_ring_ready_after_reset

survivor-clk-up-proof-selftest:
	rm -rf $(CLK_UP_UNEQUAL)
	for variant in $(CLK_UP_VARIANTS); do \
	    mkdir -p $(CLK_UP_UNEQUAL)/$$variant && cp -r rtl $(CLK_UP_UNEQUAL)/$$variant/rtl \
	        && patch -s -p1 -d $(CLK_UP_UNEQUAL)/$$variant < tests/cases/$$variant.patch || exit 1; \
	done
	checks/expect_failure.sh \
	    'FAIL proof ring node $(CLK_UP_UNEQUAL)/survivor_sync_ack_reset_low/rtl: not proved;Failed to prove equivalence of partition ncc_ring_node.in_ready' \
	    $(SURVIVOR_MAKE) survivor-clk-up-proof-run CLK_UP_FOLDER=$(CLK_UP_UNEQUAL)/survivor_sync_ack_reset_low/proof \
	    CLK_UP_GATE=$(CLK_UP_UNEQUAL)/survivor_sync_ack_reset_low/rtl
	checks/expect_failure.sh \
	    'FAIL proof ring node $(CLK_UP_UNEQUAL)/survivor_ring_ready_after_reset/rtl: not proved;Failed to prove equivalence of partition ncc_ring_node.in_ready' \
	    $(SURVIVOR_MAKE) survivor-clk-up-proof-run CLK_UP_FOLDER=$(CLK_UP_UNEQUAL)/survivor_ring_ready_after_reset/proof \
	    CLK_UP_GATE=$(CLK_UP_UNEQUAL)/survivor_ring_ready_after_reset/rtl

survivor-clk-up-proof-run:
	$(call ring_node_proof,$(CLK_UP_FOLDER),rtl,$(CLK_UP_GATE))

survivor-tests survivor-tests-selftest survivor-ring-node-up survivor-ring-node-up-selftest \
survivor-ring-node-up-run survivor-sram-gates survivor-sram-gates-selftest $(SRAM_ACTIVITY_TARGETS): \
    SIMULATION_LIMIT := 120

.PHONY: $(SRAM_ACTIVITY_TARGETS)

endif
