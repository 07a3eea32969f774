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

# run_netlist_sim TOP FILELIST THREADS: a four-state run of a gate netlist
# on the kit's cell models, with their timing paths and checks left out.
run_netlist_sim = poppy sim --top $(1) --seed 1 --threads $(3) -nospecify -f $(2)

# run_compiled TOP FOLDER SOURCES: a compiled two-state model of the bench.
run_compiled = poppy verilate --binary --timing -j $(THREADS) --top-module $(1) \
  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Mdir $(2) -o simulation $(3)

# ============================================================================
# Equivalence
# ============================================================================

# equiv_job NAME FOLDER: the job file FOLDER/NAME.yaml from its template.
equiv_job = sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' \
  -e "s|@LIBS@|$(foreach lib,$(CELL_LIBS) $(MACRO_LIBS),'$(lib)',)|" -e 's|,]|]|' \
  tools/equiv_$(1).yaml.in > $(2)/$(1).yaml

# run_equiv NAME FOLDER: the job lies in FOLDER and its inputs one folder
# below. Only exit 0 passes, since a fault can also end without an answer.
run_equiv = $(call equiv_job,$(1),$(2)) && \
  { cd $(2) && eqcheck --config $(1).yaml > $(1).log 2>&1; } || \
  { grep -h Verdict $(2)/$(1).log; exit 1; }

# ============================================================================
# Equivalence with release 1.0
# ============================================================================

# run_gated_reference OUT SOURCES: as run_reference, with the kit's clock gate
# read from its Liberty model, so that the gate stays a cell the checker can
# take for an enable. Both RTLs tie scan_out low, so no port is removed.
CLOCK_GATE_LIB = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

run_gated_reference = gatesyn ref --top $(TOP) --threads $(THREADS) \
  --lib $(CLOCK_GATE_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
  -G DEMAP_CHANNELS=$(DEMAP_CHANNELS) -o $(1) $(2)

# equiv_verdict NAME FOLDER: the verdict line of a finished job.
equiv_verdict = grep -h Verdict $(2)/$(1).log

# equiv_unproved NAME FOLDER: true when the job found a difference or ended
# without an answer, as a wrong enable in sequential logic often does. A job
# that refused its inputs or could not run does not count.
equiv_unproved = grep -E -q 'Verdict: (NOT-EQUIVALENT \(exit 1\)|INCONCLUSIVE \(exit 2\))' $(2)/$(1).log

# run_unit_reference OUT UNIT SOURCES: as run_gated_reference, for one unit
# with its own parameters.
run_unit_reference = gatesyn ref --top $(2) --threads $(THREADS) \
  --lib $(CLOCK_GATE_LIB) $(foreach lib,$(MACRO_LIBS),--lib $(lib)) \
  $(foreach parameter,$(UNIT_PARAMETERS_$(2)),-G $(parameter)) -o $(1) $(3)

# run_unit_equiv NAME FOLDER UNIT: as run_equiv, with the unit as top and
# its clocks and reset in the job.
run_unit_equiv = $(call equiv_job,$(1),$(2)) && \
  sed -i -e 's|@UNIT@|$(3)|' -e 's|@CLOCKS@|$(call unit_clocks,$(3))|' \
    -e 's|@RESET@|$(call unit_reset,$(3))|' $(2)/$(1).yaml && \
  { cd $(2) && eqcheck --config $(1).yaml > $(1).log 2>&1; } || \
  { grep -h Verdict $(2)/$(1).log; exit 1; }

# equiv_different NAME FOLDER: true when the job found a difference.
equiv_different = grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(2)/$(1).log

# ============================================================================
# Patched unit against the frozen RTL
# ============================================================================

# run_unit_equiv_kept NAME FOLDER UNIT: as run_unit_equiv, with the exit code
# kept in FOLDER/NAME.status instead of judged, since this job is meant to
# find differences.
run_unit_equiv_kept = $(call equiv_job,$(1),$(2)) && \
  sed -i -e 's|@UNIT@|$(3)|' -e 's|@CLOCKS@|$(call unit_clocks,$(3))|' \
    -e 's|@RESET@|$(call unit_reset,$(3))|' $(2)/$(1).yaml && \
  { cd $(2) && { eqcheck --config $(1).yaml > $(1).log 2>&1; echo $$? > $(1).status; }; }

# equiv_points NAME FOLDER EXPECTED: the points that differ, read from the
# job's report and named after the registers of the reference
# FOLDER/in/frozen.v, written to FOLDER/points.txt. It passes only on a
# difference found at exactly the register bits EXPECTED, and exits 3 when
# the list is complete but other points differ.
equiv_points = python3 tools/equiv_points.py --name $(1) --report $(2)/$(1).json \
  --status $(2)/$(1).status --reference $(2)/in/frozen.v --expect '$(3)' --out $(2)/points.txt

# equiv_extra_points NAME FOLDER EXPECTED: true only when equiv_points fails
# on points beyond EXPECTED, not on a missing answer.
equiv_extra_points = { $(call equiv_points,$(1),$(2),$(3)); test $$? -eq 3; } && \
  ! grep -q '^extra: *none' $(2)/points.txt
