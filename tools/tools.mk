# ============================================================================
# tools.mk
# Tool calls for synthesis, layout, simulation and equivalence
# ============================================================================

# Every run takes eight threads, so results repeat from run to run.
THREADS := 8

# ============================================================================
# Versions
# ============================================================================

SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)
PNR_VERSION   := $(shell laypnr --version 2>/dev/null)
SIM_VERSION   := $(shell poppy --version 2>/dev/null)
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
TOOL_VERSIONS := $(SYNTH_VERSION) / $(PNR_VERSION) / $(SIM_VERSION) / $(EQUIV_VERSION)

# ============================================================================
# Synthesis
# ============================================================================

# run_synth SCRIPT LOG: the environment gives sources, constraints and folders.
SYNTH_SCRIPT := tools/synth.tcl
run_synth = gatesyn $(1) > $(2) 2>&1

# reference_netlist OUT REMOVED_PORTS SOURCES: the RTL as word-level cells for
# the equivalence check, with the macros as boxes.
run_reference = gatesyn ref --top $(TOP) --threads $(THREADS) \
  $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
  -G DEMAP_CHANNELS=$(DEMAP_CHANNELS) \
  $(foreach port,$(2),--remove-port $(port)) -o $(1) $(3)

# ============================================================================
# Layout
# ============================================================================

# run_pnr SCRIPT LOG: OpenROAD commands, one stage a call.
run_pnr = laypnr -exit -no_splash -no_init -threads $(THREADS) -log $(2) $(1) > /dev/null

# ============================================================================
# Simulation
# ============================================================================

run_sim = poppy sim --seed $(2) -f $(1)

# run_compiled TOP FOLDER SOURCES: a compiled two-state model of the bench.
run_compiled = poppy verilate --binary --timing -j $(THREADS) --top-module $(1) \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Mdir $(2) -o simulation $(3)

# ============================================================================
# Equivalence
# ============================================================================

EQUIV_TEMPLATE := tools/equiv.yaml.in

# run_equiv FOLDER: the job file lies in FOLDER and its inputs one folder below.
run_equiv = cd $(1) && eqcheck --config job.yaml > equiv.log 2>&1
