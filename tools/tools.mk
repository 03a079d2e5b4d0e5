# Tool commands for the Makefile

# Synthesis
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
SYNTH_RUN = gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl
UNIT_CENSUS_RUN = gatesyn tools/unit_census.tcl

# Layout
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_RUN = laypnr -exit
export PNR_HOOKS := tools/hooks

# Equivalence
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_RUN = $(EQUIV_SCRIPT)

# Simulation
SIM_VERSION := $(shell poppy --version 2>/dev/null)
SIM_THREADS := 4
SIM_GATE_OPTIONS := -nospecify
sim_run = poppy sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --top $(1) $(2)

# Assertion runs
# Assertions are compiled in unless --no-assert is given. An error ends the run with exit 1, and
# every failed immediate or concurrent assertion is reported on an ERROR line with this tag.
SIM_ASSERT_OPTIONS := --error-exit 1
SIM_ASSERT_FAILED := [ProcAssertFail]
SIM_ERROR_LINE := ERROR:

# Check that every tool is installed, so that no step passes without its tool
tools-present:
	@test -n "$(SYNTH_VERSION)" || { echo "synthesis tool missing"; exit 1; }
	@test -n "$(PNR_VERSION)" || { echo "layout tool missing"; exit 1; }
	@test -n "$(EQUIV_VERSION)" || { echo "equivalence tool missing"; exit 1; }

# Check that the simulator is installed, for the simulation checks alone
simulator-present:
	@test -n "$(SIM_VERSION)" || { echo "simulator missing"; exit 1; }

.PHONY: tools-present simulator-present
