# Release 2.0: proofs of the SRAM clock gates and the latency check
#
# Each SRAM wrapper of the 2.0 RTL is proved equal, output by output and in
# every cycle, to the ungated wrapper of rtl/ around the same SRAM model.
# The latency check runs a testbench of its own on the 2.0 RTL, and on a
# netlist given as NETLIST=FILE.

ifndef SPEED_PROOFS
SPEED_PROOFS := speed/proofs.mk

PROOFS := $(BUILD)/1ghz/proofs
PROOF_JOBS := 4
PROOF_LIMIT := 1800

# The self-tests run one proof or simulation in a make of their own.
PROOF_MAKE = $(MAKE) --no-print-directory

.PHONY: proof-sram-gating proof-sram-gating-selftest check-latency-1ghz check-latency-1ghz-selftest

# wrapper:macro:macro clock pins
SRAM_GATES := ncc_sram_256x64:fakeram_256x64:clk ncc_sram_256x32:fakeram7_256x32:clk \
    ncc_sram_128x64:fakeram7_128x64:clk ncc_regfile_64x64:fakeregfile_64x64:rclk,wclk

# $(call gating_proof,FOLDER,RTL,WRAPPER,MACRO,CLOCK_PINS) proves WRAPPER of
# the RTL folder RTL equal to the one of rtl/. Both are made single-clock
# designs first, so that the latch of the gate and the gated clock are logic
# like any other. The macro's clock pins differ by design and are not
# matched. Only an equivalence that every partition has proved passes.
define gating_proof
	@rm -rf $(1)/$(3)
	@mkdir -p $(1)/$(3)
	@printf '%s\n' '[gold]' \
	    'read_slang $(abspath rtl/mem/$(3).v models/$(4).v) --top $(3)' \
	    'prep -top $(3)' flatten memory_map clk2fflogic '' \
	    '[gate]' \
	    'read_slang $(abspath $(2)/mem/$(3).v $(2)/common/ncc_clock_gate.v $(2)/common/ICGx1_ASAP7_75t_R.v models/$(4).v) --top $(3)' \
	    'prep -top $(3)' flatten memory_map clk2fflogic '' \
	    '[match $(3)]' $(foreach pin,$(subst $(comma), ,$(5)),'gold-nomatch u_macro.$(pin)' 'gate-nomatch u_macro.$(pin)') '' \
	    '[strategy induction]' 'use sat' 'depth 4' > $(1)/$(3)/proof.eqy
	@cd $(1)/$(3) && timeout $(PROOF_LIMIT) eqy -f -j $(PROOF_JOBS) -d work proof.eqy > eqy.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q 'Successfully proved designs equivalent' eqy.log; then \
	    echo "proof $(3): equal to the ungated wrapper in every cycle, $$(ls work/partitions/*.il | wc -l) partitions proved"; \
	else \
	    echo "FAIL proof $(3): not proved (status $$status), see $(1)/$(3)/eqy.log"; \
	    grep -E 'Failed to prove|ERROR' eqy.log | head -5; \
	    exit 1; \
	fi
endef

comma := ,
gate_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(SRAM_GATES))))
SRAM_GATE_TARGETS := $(foreach gate,$(SRAM_GATES),proof-sram-gate-$(firstword $(subst :, ,$(gate))))

proof-sram-gating: $(SRAM_GATE_TARGETS)

# one wrapper; PROOF_RTL names another copy of the 2.0 RTL
PROOF_FOLDER = $(PROOFS)/gating
PROOF_RTL = rtl_1ghz

$(SRAM_GATE_TARGETS): proof-sram-gate-%:
	$(call gating_proof,$(PROOF_FOLDER),$(PROOF_RTL),$*,$(call gate_field,$*,2),$(call gate_field,$*,3))

# the state memory's wrapper on a copy of the 2.0 RTL whose gate misses the
# write enable
PROOF_BAD := $(PROOFS)/gate_misses_write

proof-sram-gating-selftest:
	rm -rf $(PROOF_BAD)
	mkdir -p $(PROOF_BAD)
	cp -r rtl_1ghz $(PROOF_BAD)/rtl
	patch -s -p1 -d $(PROOF_BAD) < tests/cases/speed_gate_misses_write.patch
	checks/expect_failure.sh 'FAIL proof ncc_regfile_64x64: not proved;Failed to prove equivalence of partition' \
	    $(PROOF_MAKE) proof-sram-gate-ncc_regfile_64x64 PROOF_FOLDER=$(PROOF_BAD) PROOF_RTL=$(PROOF_BAD)/rtl

# latency from ev_in to the first state memory write, at the period of
# LATENCY_PERIOD (ns)
LATENCY := $(PROOFS)/latency
LATENCY_PERIOD ?= 1.0

# $(call latency_run,FOLDER,FILES) runs the latency testbench on FILES and
# passes only on LATENCY PASS.
define latency_run
	@mkdir -p $(1)
	@printf '%s\n' $(2) checks/latency_tb.sv +period_ns=$(LATENCY_PERIOD) > $(1)/latency.f
	@$(call simulate,$(1)/latency.f,latency_tb,1) > $(1)/latency.log 2>&1; \
	status=$$?; \
	grep -E '^(latency|LATENCY)' $(1)/latency.log; \
	test $$status -eq 0 && grep -q '^LATENCY PASS' $(1)/latency.log
endef

LATENCY_RTL = $(SRAM_MODELS) $(sort $(wildcard $(1)/common/*.v)) $(sort $(wildcard $(1)/mem/*.v)) $(sort $(wildcard $(1)/core/*.v))

$(LATENCY)/asap7_cells.v: checks/sim_cells.sh
	checks/sim_cells.sh $@

check-latency-1ghz: $(if $(NETLIST),$(LATENCY)/asap7_cells.v)
	$(call latency_run,$(LATENCY)/rtl,$(call LATENCY_RTL,rtl_1ghz))
	$(if $(NETLIST),$(call latency_run,$(LATENCY)/netlist,$(LATENCY)/asap7_cells.v $(SRAM_MODELS) $(NETLIST) +define+NETLIST))

# a copy of the 2.0 RTL with one more stage before the state write
LATENCY_BAD := $(LATENCY)/late_write

check-latency-1ghz-selftest:
	rm -rf $(LATENCY_BAD)
	mkdir -p $(LATENCY_BAD)
	cp -r rtl_1ghz $(LATENCY_BAD)/rtl
	patch -s -p1 -d $(LATENCY_BAD) < tests/cases/speed_latency_late_write.patch
	checks/expect_failure.sh "first state write 9 cycles after ev_in, plan's budget 8" \
	    $(PROOF_MAKE) latency-run LATENCY_FOLDER=$(LATENCY_BAD) LATENCY_SOURCE=$(LATENCY_BAD)/rtl

latency-run:
	$(call latency_run,$(LATENCY_FOLDER),$(call LATENCY_RTL,$(LATENCY_SOURCE)))

check-latency-1ghz check-latency-1ghz-selftest latency-run: SIMULATION_LIMIT := 600

.PHONY: $(SRAM_GATE_TARGETS) latency-run

endif
