# How each step is run: synthesis, layout, equivalence and simulation

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

SYNTH_THREADS ?= 8
LAYOUT_THREADS ?= 4
EQUIVALENCE_THREADS ?= 4
EQUIVALENCE_SECONDS ?= 1800

# versions, part of every stage checksum
TOOL_VERSIONS := $(shell $(GATESYN) --version 2>/dev/null | head -1; $(LAYPNR) -version 2>/dev/null | head -1; $(EQCHECK) --version 2>/dev/null | head -1)

# $(call synthesize,TOP,OUT,SDC[,NAME=VALUE ..])
synthesize = mkdir -p $(2) && SYNTH_THREADS=$(SYNTH_THREADS) $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }

# A target may set LAYOUT_LIMIT or SIMULATION_LIMIT (seconds), after which
# the run counts as failed.
time_limit = $(if $(1),timeout $(1) )

# $(call layout,SCRIPT,LOG), with the stage's files in the environment
layout = $(call time_limit,$(LAYOUT_LIMIT))$(LAYPNR) -exit -no_init -no_splash -threads $(LAYOUT_THREADS) -log $(2) $(1) > /dev/null || { tail -20 $(2); exit 1; }

# $(call equivalence,TOP,NETLIST,HINTS,WORK[,scan])
equivalence = EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) THREADS=$(EQUIVALENCE_THREADS) BUDGET=$(EQUIVALENCE_SECONDS) tools/eqcheck.sh $(1) $(2) $(3) $(4) $(5)

# $(call simulate,FILELIST,TOP,SEED)
simulate = $(call time_limit,$(SIMULATION_LIMIT))$(POPPY) sim -f $(1) --top $(2) --seed $(3)

# every tool that the flow calls must be on the path
tools-present:
	@for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY) signoff verilator; do \
	    command -v $$tool > /dev/null || { echo "missing $$tool"; exit 1; }; \
	done
