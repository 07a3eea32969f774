# ============================================================================
# Makefile
# ptr_analyzer from RTL to detailed placement
# ============================================================================

include tools/tools.mk

TOP            := ptr_analyzer
DEMAP_CHANNELS ?= 32
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
MACROS         := fakeram_256x64 fakeram7_2048x39 fakeregfile_64x64 fakeram7_64x28
MACRO_LIBS     := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CELL_LIBS      := $(foreach vt,LVT RVT SLVT,\
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                    $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

RTL_DIR  ?= rtl
RTL      := $(RTL_DIR)/ptr_pkg.sv $(filter-out $(RTL_DIR)/ptr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
FUNC_SDC := constraints/func.sdc

BUILD    := build
SYNTH    := $(BUILD)/synth
LAYOUT   := $(BUILD)/layout
PICTURES := $(BUILD)/pictures
EQUIV    := $(shell mkdir -p $(BUILD)/ && cd $(BUILD)/ && pwd -P)/equiv

# ============================================================================
# Hand-off
# ============================================================================

# The hand-off stage: the final layout, which the GDS, the views and the own
# checks take unless a make variable names another stage.
HANDOFF_STAGE := final

export HANDOFF_STAGE

export PLATFORM_DIR MACROS THREADS DEMAP_CHANNELS

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place dplace pictures equiv check check-floorplan latency xcheck ci clean

all: dplace pictures

# ============================================================================
# Content stamps
# ============================================================================

# stamp NAME, WORDS, FILES: $(BUILD)/NAME.sha is rewritten only when WORDS or
# the content of FILES change. Stages depend on stamps, not on source dates,
# so a fresh checkout with an old build folder redoes nothing that is current.
stamp = $(shell mkdir -p $(dir $(BUILD)/$(1)) && \
  { echo '$(2)'; cat $(3); } | sha256sum > $(BUILD)/$(1).sha.new && \
  if cmp -s $(BUILD)/$(1).sha.new $(BUILD)/$(1).sha; then rm $(BUILD)/$(1).sha.new; \
  else mv $(BUILD)/$(1).sha.new $(BUILD)/$(1).sha; fi)

# ============================================================================
# Synthesis
# ============================================================================

$(call stamp,synth/inputs,$(DEMAP_CHANNELS) $(THREADS) $(TOOL_VERSIONS),\
  $(RTL) $(FUNC_SDC) $(SYNTH_SCRIPT) flow/settings.tcl flow/units.tcl)

synth: $(SYNTH)/$(TOP).v

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha
	rm -rf $(SYNTH)/stages
	SYNTH_OUT=$(SYNTH) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) \
	  $(call run_synth,$(SYNTH_SCRIPT),$(SYNTH)/synth.log)
	SYNTH_OUT=$(SYNTH) SYNTH_TOP=$(TOP) SYNTH_RTL="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_BY_UNIT=1 \
	  $(call run_synth,$(SYNTH_SCRIPT),$(SYNTH)/by_unit.log)
	NETLIST=$(SYNTH)/by_unit.v UNITS_REPORT=$(SYNTH)/units.rpt \
	  $(call run_pnr,flow/units.tcl,$(SYNTH)/units.log)
	cat $(SYNTH)/units.rpt

# ============================================================================
# Layout stages
# ============================================================================

# layout_stage NAME, PREVIOUS STAMP, INPUT, EXTRA FILES: one script of flow/
# reads INPUT and writes $(LAYOUT)/NAME.odb and .def.
define layout_stage
$$(call stamp,layout/$(1),$$(THREADS) $$(PNR_VERSION),$(2) flow/settings.tcl flow/$(1).tcl $(4))

$(LAYOUT)/$(1).odb: $(LAYOUT)/$(1).sha | $(3)
	STAGE_INPUT=$(3) STAGE_OUTPUT=$(LAYOUT)/$(1) NETLIST=$(3) \
	  $$(call run_pnr,flow/$(1).tcl,$(LAYOUT)/$(1).log)
endef

$(eval $(call layout_stage,floorplan,$(SYNTH)/inputs.sha,$(SYNTH)/$(TOP).v))
$(eval $(call layout_stage,macros,$(LAYOUT)/floorplan.sha,$(LAYOUT)/floorplan.odb))
$(eval $(call layout_stage,pins,$(LAYOUT)/macros.sha,$(LAYOUT)/macros.odb))
$(eval $(call layout_stage,grid,$(LAYOUT)/pins.sha,$(LAYOUT)/pins.odb))
$(eval $(call layout_stage,scan_swap,$(LAYOUT)/grid.sha,$(LAYOUT)/grid.odb))
$(eval $(call layout_stage,global_place,$(LAYOUT)/scan_swap.sha,$(LAYOUT)/scan_swap.odb,$(FUNC_SDC)))
$(eval $(call layout_stage,scan_stitch,$(LAYOUT)/global_place.sha,$(LAYOUT)/global_place.odb,tools/pnr_options.tcl))
$(eval $(call layout_stage,detail_place,$(LAYOUT)/scan_stitch.sha,$(LAYOUT)/scan_stitch.odb,$(FUNC_SDC)))

floorplan: $(LAYOUT)/scan_swap.odb
place:     $(LAYOUT)/scan_stitch.odb
dplace:    $(LAYOUT)/detail_place.odb

# ============================================================================
# Clock trees, repair and routing
# ============================================================================

CLOSING := $(FUNC_SDC) flow/closing.tcl tools/pnr_options.tcl

$(eval $(call layout_stage,clock_tree,$(LAYOUT)/detail_place.sha,$(LAYOUT)/detail_place.odb,$(CLOSING)))
$(eval $(call layout_stage,repair,$(LAYOUT)/clock_tree.sha,$(LAYOUT)/clock_tree.odb,$(CLOSING)))
$(eval $(call layout_stage,global_route,$(LAYOUT)/repair.sha,$(LAYOUT)/repair.odb,$(CLOSING)))
$(eval $(call layout_stage,detail_route,$(LAYOUT)/global_route.sha,$(LAYOUT)/global_route.odb,$(CLOSING)))
$(eval $(call layout_stage,eco,$(LAYOUT)/detail_route.sha,$(LAYOUT)/detail_route.odb,$(CLOSING)))
$(eval $(call layout_stage,final,$(LAYOUT)/eco.sha,$(LAYOUT)/eco.odb,$(CLOSING)))

.PHONY: cts repair groute droute eco final clock_check route_pictures

cts:    $(LAYOUT)/clock_tree.odb
repair: $(LAYOUT)/repair.odb
groute: $(LAYOUT)/global_route.odb
droute: $(LAYOUT)/detail_route.odb
eco:    $(LAYOUT)/eco.odb
final:  $(LAYOUT)/final.odb

# Insertion delay and skew per clock, SRAM clock pins included, as the
# hand-off stage measured them at the slow corner. The limits can be given on the
# command line.
CLOCK_STAGE        ?= $(HANDOFF_STAGE)
MAX_INSERTION_PS   ?= 350
MAX_SKEW_PS        ?= 80

clock_check: | $(LAYOUT)/$(CLOCK_STAGE).odb
	python3 scripts/check_clock_tree.py $(LAYOUT)/$(CLOCK_STAGE).clock.rpt \
	  --max-insertion $(MAX_INSERTION_PS) --max-skew $(MAX_SKEW_PS)

# ============================================================================
# Gray pointer buses
# ============================================================================

# Every bit of the eight Gray pointer buses, from its source flop to the
# first synchronizer stage, on a routed stage's extracted parasitics at the
# slow corner. The report gives verdicts at the limits it was written with,
# and the check judges its figures again at the limits of the command line,
# so a new limit needs no new session. MAX_GRAY_PS=1 shows the check failing.
GRAY_STAGE         ?= $(HANDOFF_STAGE)
GRAY               := $(BUILD)/gray
MAX_GRAY_PS        ?= 200
MAX_GRAY_DELAY_PS  ?= 1000

$(call stamp,gray/$(GRAY_STAGE),$(THREADS) $(PNR_VERSION),$(LAYOUT)/$(GRAY_STAGE).sha \
  flow/settings.tcl flow/gray_report.tcl $(CLOSING))

.PHONY: gray

gray: $(GRAY)/$(GRAY_STAGE).gray.rpt
	python3 scripts/check_gray.py $< --max-spread $(MAX_GRAY_PS) --max-delay $(MAX_GRAY_DELAY_PS)

$(GRAY)/$(GRAY_STAGE).gray.rpt: $(GRAY)/$(GRAY_STAGE).sha | $(LAYOUT)/$(GRAY_STAGE).odb
	STAGE_INPUT=$(LAYOUT)/$(GRAY_STAGE).odb STAGE_OUTPUT=$(GRAY)/$(GRAY_STAGE) \
	  GRAY_MAX_SPREAD_PS=$(MAX_GRAY_PS) GRAY_MAX_DELAY_PS=$(MAX_GRAY_DELAY_PS) \
	  $(call run_pnr,flow/gray_report.tcl,$(GRAY)/$(GRAY_STAGE).log)

# ============================================================================
# Hand-off views
# ============================================================================

# The routed block as a top level reads it. One session writes the abstract,
# both netlists and the func SDC, one the shift SDC, and one session a corner
# (slow, typical, fast) writes that corner's SPEF and Liberty model, since
# with several corners loaded a faster model would take the slow
# clock-to-output delays.
VIEWS      := $(BUILD)/views
VIEW_STAGE ?= $(HANDOFF_STAGE)

$(call stamp,views/abstract,$(THREADS) $(PNR_VERSION),$(LAYOUT)/$(VIEW_STAGE).sha \
  flow/settings.tcl flow/abstract.tcl $(CLOSING))
$(call stamp,views/timing,$(THREADS) $(PNR_VERSION),$(LAYOUT)/$(VIEW_STAGE).sha \
  flow/settings.tcl flow/timing_view.tcl $(CLOSING))
$(call stamp,views/shift,$(THREADS) $(PNR_VERSION),$(LAYOUT)/$(VIEW_STAGE).sha \
  flow/settings.tcl flow/shift_view.tcl constraints/shift.sdc $(CLOSING))

.PHONY: views

views: $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP)_slow.lib $(VIEWS)/$(TOP)_typical.lib $(VIEWS)/$(TOP)_fast.lib \
  $(VIEWS)/$(TOP)_shift.sdc

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_physical.v $(VIEWS)/$(TOP)_func.sdc &: \
    $(VIEWS)/abstract.sha | $(LAYOUT)/$(VIEW_STAGE).odb
	STAGE_INPUT=$(LAYOUT)/$(VIEW_STAGE).odb VIEW_OUTPUT=$(VIEWS) \
	  $(call run_pnr,flow/abstract.tcl,$(VIEWS)/abstract.log)

$(VIEWS)/$(TOP)_shift.sdc: $(VIEWS)/shift.sha | $(LAYOUT)/$(VIEW_STAGE).odb
	STAGE_INPUT=$(LAYOUT)/$(VIEW_STAGE).odb VIEW_OUTPUT=$(VIEWS) \
	  $(call run_pnr,flow/shift_view.tcl,$(VIEWS)/shift.log)

$(VIEWS)/$(TOP)_%.lib $(VIEWS)/$(TOP)_%.spef: $(VIEWS)/timing.sha $(VIEWS)/$(TOP)_func.sdc | $(LAYOUT)/$(VIEW_STAGE).odb
	STAGE_INPUT=$(LAYOUT)/$(VIEW_STAGE).odb VIEW_OUTPUT=$(VIEWS) VIEW_CORNER=$* \
	  $(call run_pnr,flow/timing_view.tcl,$(VIEWS)/timing_$*.log)

# The SLVT share of the hand-off stage's cells. MAX_SLVT_PCT=1 shows it failing.
MAX_SLVT_PCT ?= 32

.PHONY: cell_check

cell_check: | $(LAYOUT)/$(CLOCK_STAGE).odb
	python3 scripts/check_cells.py $(LAYOUT)/$(CLOCK_STAGE).timing.rpt --max-slvt $(MAX_SLVT_PCT)

# The layout of a routed stage, and the density of the global router's
# guides against the tracks of each gcell.
ROUTE_STAGE ?= detail_route

route_pictures: | $(LAYOUT)/$(ROUTE_STAGE).odb
	mkdir -p $(PICTURES)
	python3 scripts/congestion_map.py --def $(LAYOUT)/global_route.def \
	  --guides $(LAYOUT)/global_route.guides --out $(PICTURES)/congestion.png \
	  --lef $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
	PICTURE_DEF=$(LAYOUT)/$(ROUTE_STAGE).def PICTURE_LAYOUT=$(abspath $(PICTURES)/$(ROUTE_STAGE).png) \
	  PICTURE_DENSITY=$(abspath $(PICTURES)/$(ROUTE_STAGE)_density.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads $(THREADS) flow/picture.tcl > $(PICTURES)/$(ROUTE_STAGE).log 2>&1
	test -s $(PICTURES)/$(ROUTE_STAGE).png

# ============================================================================
# Hand-off views in the static timer
# ============================================================================

# Each corner of a views folder is read back in OpenSTA, in one session the
# netlist with that corner's SPEF and the func SDC, and in a second the
# corner's Liberty model inside a wrapper with the same ports. The netlist's
# worst setup and hold slack must match the layout tool's own figures in
# timing_CORNER.log, and the model's port-path slack that of the netlist. A
# missing or unparsed figure, an unreadable view, or an error or warning of
# a session fails the check as well. The folder is read as it stands and
# nothing is built.
#
# VIEWS_TOLERANCE_PS is 1 ps, five times the largest difference on the
# views of release 1.5 (0.2 ps). The timing views are made from the
# handed-off SDC, so the layout session and the timer take the same
# reference pins for the port budgets. views-check-broken passes only when
# the check fails over tolerance on the slow netlist setup figure of a copy
# of the folder whose slow SPEF has the capacitances of net VIEWS_BROKEN_NET
# scaled up. That input port starts the worst setup path of releases 1.2
# and 1.5 at the slow corner, and it is driven ideally, so only a large
# factor moves its slack.
.PHONY: views-check views-check-broken

VIEWS_DIR          ?= $(VIEWS)
VIEWS_CHECK        ?= $(BUILD)/views_check
VIEWS_CORNERS      ?= slow typical fast
VIEWS_TOLERANCE_PS ?= 1
VIEWS_THREADS      ?= 1
VIEWS_BROKEN       := $(BUILD)/views_check_broken
VIEWS_BROKEN_NET   ?= event_ready
VIEWS_BROKEN_SCALE ?= 1000

# views_timing CORNER PART: one timer session, its figures in its log
views_timing = VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$(1) VIEWS_PART=$(2) VIEWS_OUTPUT=$(VIEWS_CHECK)/$(1) \
  sta -no_splash -exit -threads $(VIEWS_THREADS) scripts/views_timing.tcl > $(VIEWS_CHECK)/$(1)_$(2).log 2>&1

# The corners run side by side, and the comparison runs whatever they ended
# with.
views-check:
	rm -rf $(VIEWS_CHECK)
	mkdir -p $(VIEWS_CHECK)
	-$(MAKE) --no-print-directory -j $(words $(VIEWS_CORNERS)) $(addprefix views-corner-,$(VIEWS_CORNERS))
	python3 scripts/check_views.py --views $(VIEWS_DIR) --sessions $(VIEWS_CHECK) --corners $(VIEWS_CORNERS) \
	  --tolerance $(VIEWS_TOLERANCE_PS) --report $(VIEWS_CHECK)/views_check.rpt

views-corner-%:
	$(call views_timing,$*,netlist)
	$(call views_timing,$*,model)

views-check-broken:
	rm -rf $(VIEWS_BROKEN)
	mkdir -p $(VIEWS_BROKEN)/views
	ln -s $(abspath $(wildcard $(VIEWS_DIR)/*)) $(VIEWS_BROKEN)/views/
	rm $(VIEWS_BROKEN)/views/$(TOP)_slow.spef
	awk -v net='$(VIEWS_BROKEN_NET)' -v scale=$(VIEWS_BROKEN_SCALE) ' \
	  $$1 == "*NAME_MAP" { in_map = 1 } \
	  in_map && $$2 == net { id = $$1 } \
	  $$1 == "*D_NET" { in_map = 0; inside = ($$2 == net || $$2 == id); if (inside) { $$3 *= scale; found++ } } \
	  inside && /^\*(CAP|RES|CONN|END)/ { section = $$1 } \
	  inside && section == "*CAP" && $$1 ~ /^[0-9]+$$/ { $$NF *= scale } \
	  { print } \
	  END { exit found != 1 }' $(VIEWS_DIR)/$(TOP)_slow.spef > $(VIEWS_BROKEN)/views/$(TOP)_slow.spef
	! $(MAKE) --no-print-directory views-check VIEWS_DIR=$(VIEWS_BROKEN)/views VIEWS_CHECK=$(VIEWS_BROKEN)/check \
	  VIEWS_CORNERS=slow
	grep -q -E "^slow +netlist setup .*FAIL \(over tolerance\)$$" $(VIEWS_BROKEN)/check/views_check.rpt
	! grep -q -E "FAIL \(missing\)|^FAIL " $(VIEWS_BROKEN)/check/views_check.rpt

# ============================================================================
# Checks
# ============================================================================

# Fails on an unconstrained endpoint, a constraint that matches nothing, a
# misplaced or overlapping macro, or an unconnected supply. It reads the
# legalized placement, since the grid reaches only cells on rows.
$(call stamp,check/inputs,$(PNR_VERSION),$(LAYOUT)/detail_place.sha flow/settings.tcl flow/checks.tcl $(FUNC_SDC))

check: $(BUILD)/check/checks.rpt

$(BUILD)/check/checks.rpt: $(BUILD)/check/inputs.sha | $(LAYOUT)/detail_place.odb
	STAGE_INPUT=$(LAYOUT)/detail_place.odb CHECK_REPORT=$@.new \
	  $(call run_pnr,flow/checks.tcl,$(BUILD)/check/checks.log) || { cat $@.new; exit 1; }
	mv $@.new $@

# ============================================================================
# Pictures
# ============================================================================

# OpenROAD draws from the DEF, as it cannot read the layout tool's database.
$(call stamp,pictures/inputs,,$(LAYOUT)/detail_place.sha flow/picture.tcl)

pictures: $(PICTURES)/layout.png

$(PICTURES)/layout.png: $(PICTURES)/inputs.sha | $(LAYOUT)/detail_place.odb
	rm -f $@ $(PICTURES)/density.png
	PICTURE_DEF=$(LAYOUT)/detail_place.def PICTURE_LAYOUT=$(abspath $@) \
	  PICTURE_DENSITY=$(abspath $(PICTURES)/density.png) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash -no_init -threads $(THREADS) flow/picture.tcl > $(PICTURES)/picture.log 2>&1
	test -s $@ && test -s $(PICTURES)/density.png

# ============================================================================
# Equivalence
# ============================================================================

# Two proofs that chain: the RTL against the synthesized netlist, matched
# through the synthesis stages, then that netlist against the stitched one,
# flop by flop with scan_en held 0. Both leave scan_out out. The RTL
# instantiates the kit's clock gate, so the reference reads the model of it
# that the RTL runs take.
EQUIV_MODELS := tests/models/clock_gate_cell.sv

$(call stamp,equiv/synth,$(TOOL_VERSIONS),$(SYNTH)/inputs.sha flow/settings.tcl \
  flow/equiv_netlist.tcl tools/equiv_synth.yaml.in $(EQUIV_MODELS))
$(call stamp,equiv/layout,$(TOOL_VERSIONS),$(LAYOUT)/scan_stitch.sha flow/settings.tcl \
  flow/equiv_netlist.tcl tools/equiv_layout.yaml.in)

equiv: $(EQUIV)/synth.pass $(EQUIV)/layout.pass

$(EQUIV)/synth.pass: $(EQUIV)/synth.sha | $(SYNTH)/$(TOP).v
	rm -rf $(EQUIV)/synth $@
	mkdir -p $(EQUIV)/synth/in
	$(call run_reference,$(EQUIV)/synth/in/reference.v,scan_out,$(RTL) $(EQUIV_MODELS)) > $(EQUIV)/synth/reference.log 2>&1
	cp -r $(SYNTH)/stages $(EQUIV)/synth/in/stages
	STAGE_INPUT=$(SYNTH)/$(TOP).v EQUIV_NETLIST=$(EQUIV)/synth/in/netlist.v \
	  $(call run_pnr,flow/equiv_netlist.tcl,$(EQUIV)/synth/netlist.log)
	$(call run_equiv,synth,$(EQUIV)/synth)
	touch $@

$(EQUIV)/layout.pass: $(EQUIV)/layout.sha | $(LAYOUT)/scan_stitch.odb
	rm -rf $(EQUIV)/layout $@
	mkdir -p $(EQUIV)/layout/in
	STAGE_INPUT=$(SYNTH)/$(TOP).v EQUIV_NETLIST=$(EQUIV)/layout/in/synth.v \
	  $(call run_pnr,flow/equiv_netlist.tcl,$(EQUIV)/layout/synth.log)
	STAGE_INPUT=$(LAYOUT)/scan_stitch.odb EQUIV_NETLIST=$(EQUIV)/layout/in/stitched.v \
	  $(call run_pnr,flow/equiv_netlist.tcl,$(EQUIV)/layout/stitched.log)
	$(call run_equiv,layout,$(EQUIV)/layout)
	touch $@

# ============================================================================
# Equivalence with release 1.0
# ============================================================================

# The gated RTL of GATED_COMMIT against the RTL of release 1.0, with scan_en
# held at 0. GATED_COMMIT is release 1.2, the last RTL whose function is that
# of release 1.0. The RTL since then differs in function by the exact TU-12
# context write and the repairs of release 1.4, so these proofs judge the
# clock gating as it stands in both, not the current RTL. Both RTLs are taken
# from git into the build folder. The checker takes only a gate netlist as
# its second design, so both are proved against one synthesis of the gated
# RTL: the gated RTL with the clock gates compared as cells, and the release
# RTL with each gate read as the enable of its flops after a reset of all six
# domains. equiv-release-broken passes only when the release proof fails, by
# a difference or without an answer, on a copy of the gated RTL that
# RELEASE_FAULT edits in RELEASE_FAULT_FILE, by default a gate enable without
# its word_valid term.
GATED_COMMIT := df409a6
GATED_SOURCE := $(BUILD)/gated_source
GATED_FILES  := $(shell git ls-tree --name-only $(GATED_COMMIT) rtl/ 2>/dev/null | grep '\.sv$$')
GATED_RTL    := $(GATED_SOURCE)/rtl/ptr_pkg.sv \
  $(patsubst rtl/%,$(GATED_SOURCE)/rtl/%,$(filter-out rtl/ptr_pkg.sv,$(GATED_FILES)))

$(call stamp,gated_source,$(GATED_COMMIT),/dev/null)

$(GATED_SOURCE)/extracted: $(BUILD)/gated_source.sha
	test -n "$(GATED_FILES)"
	rm -rf $(GATED_SOURCE)
	mkdir -p $(GATED_SOURCE)
	git archive $(GATED_COMMIT) rtl | tar -x -C $(GATED_SOURCE)
	touch $@

.PHONY: equiv-release equiv-release-broken

RELEASE_COMMIT     ?= e72e721
RELEASE_THREADS    ?= 4
RELEASE_FAULT_FILE ?= line_framer.sv
RELEASE_FAULT      ?= s/^( *\.enable *)\(word_accept\)/\1(enable)/

$(call stamp,equiv/release,$(RELEASE_COMMIT) $(GATED_COMMIT) $(DEMAP_CHANNELS) $(TOOL_VERSIONS),\
  $(FUNC_SDC) $(SYNTH_SCRIPT) tools/equiv_release.yaml.in tools/equiv_release_gated.yaml.in)

# release_designs FOLDER SOURCES: both references, and the netlist with its
# synthesis stages, below FOLDER/in; then the proof of the netlist against
# SOURCES.
define release_designs
	rm -rf $(1)
	mkdir -p $(1)/release $(1)/in/synth
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(1)/release
	$(call run_gated_reference,$(1)/in/release.v,$(1)/release/rtl/ptr_pkg.sv \
	  $$(ls $(1)/release/rtl/*.sv | grep -v /ptr_pkg.sv)) > $(1)/release_reference.log 2>&1
	$(call run_gated_reference,$(1)/in/current.v,$(2)) > $(1)/current_reference.log 2>&1

	SYNTH_OUT=$(1)/in/synth SYNTH_TOP=$(TOP) SYNTH_RTL="$(2)" SYNTH_SDC=$(FUNC_SDC) \
	  $(call run_synth,$(SYNTH_SCRIPT),$(1)/synth.log)

	$(call run_equiv,release_gated,$(1))
endef

$(EQUIV)/release.pass: THREADS := $(RELEASE_THREADS)
$(EQUIV)/release.pass: $(EQUIV)/release.sha $(GATED_SOURCE)/extracted
	rm -f $@
	$(call release_designs,$(EQUIV)/release,$(GATED_RTL))
	$(call run_equiv,release,$(EQUIV)/release)
	touch $@

equiv-release: $(EQUIV)/release.pass
	@$(call equiv_verdict,release_gated,$(EQUIV)/release)
	@$(call equiv_verdict,release,$(EQUIV)/release)

RELEASE_BROKEN := $(EQUIV)/release_broken

equiv-release-broken: THREADS := $(RELEASE_THREADS)
equiv-release-broken: $(GATED_SOURCE)/extracted
	rm -rf $(RELEASE_BROKEN)/rtl
	mkdir -p $(RELEASE_BROKEN)/rtl
	cp $(GATED_RTL) $(RELEASE_BROKEN)/rtl/
	sed -i -E '$(RELEASE_FAULT)' $(RELEASE_BROKEN)/rtl/$(RELEASE_FAULT_FILE)
	! cmp -s $(GATED_SOURCE)/rtl/$(RELEASE_FAULT_FILE) $(RELEASE_BROKEN)/rtl/$(RELEASE_FAULT_FILE)
	diff $(GATED_SOURCE)/rtl/$(RELEASE_FAULT_FILE) $(RELEASE_BROKEN)/rtl/$(RELEASE_FAULT_FILE) || true
	$(call release_designs,$(RELEASE_BROKEN)/proof,$(patsubst $(GATED_SOURCE)/rtl/%,$(RELEASE_BROKEN)/rtl/%,$(GATED_RTL)))
	! ( $(call run_equiv,release,$(RELEASE_BROKEN)/proof) )
	$(call equiv_unproved,release,$(RELEASE_BROKEN)/proof)

# ============================================================================
# Equivalence with release 1.0, unit by unit
# ============================================================================

# Each unit that holds clock gates, synthesized alone from the gated RTL,
# is proved against the same unit of release 1.0 (job release_unit) and
# against its own RTL (job unit_gated). The release unit gets an unused
# scan_en input, since the checker compares ports by name and holds scan_en
# at 0 in both designs. Every job must end equivalent. The top and the units
# without gates must equal release 1.0 but for the scan_en connections,
# which release-wiring checks as text. equiv-release-units-broken passes only
# when the unit that UNIT_FAULT edits ends not equivalent, by default the
# framer with its pair gate opened by the lane enable alone.
.PHONY: equiv-release-units equiv-release-units-broken release-wiring release-wiring-broken

RELEASE_UNITS := line_framer au4_interpreter tu12_interpreter counters \
                 event_queue deskew_control register_port

UNIT_PARAMETERS_counters      := CHANNELS=$(DEMAP_CHANNELS)
UNIT_PARAMETERS_register_port := OWNERS=7
UNIT_CLOCKS_register_port     := mgmt_clk, core_clk
UNIT_RESET_register_port      := mgmt_rst_n: 0, core_rst_n: 0

unit_clocks = $(or $(UNIT_CLOCKS_$(1)),clk)
unit_reset  = $(or $(UNIT_RESET_$(1)),rst_n: 0)

UNIT_FAULT_UNIT ?= line_framer
UNIT_FAULT      ?= $(RELEASE_FAULT)

$(call stamp,equiv/units,$(RELEASE_COMMIT) $(GATED_COMMIT) $(DEMAP_CHANNELS) $(TOOL_VERSIONS),\
  $(FUNC_SDC) $(SYNTH_SCRIPT) tools/equiv_release_unit.yaml.in tools/equiv_unit_gated.yaml.in)

# release_unit_inputs FOLDER UNIT SOURCES: the release unit with its scan_en
# input, the current unit's reference and synthesis, and the proof of that
# synthesis against the current unit.
define release_unit_inputs
	rm -rf $(1)
	mkdir -p $(1)/release $(1)/in/synth
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(1)/release
	sed -i -E '0,/^( *)input( +)logic( +)(rst_n|core_rst_n) *,/s//&\n\1input\2logic\3scan_en,/' \
	  $(1)/release/rtl/$(2).sv
	grep -q -E '^ *input +logic +scan_en,' $(1)/release/rtl/$(2).sv
	$(call run_unit_reference,$(1)/in/release.v,$(2),$(1)/release/rtl/ptr_pkg.sv \
	  $$(ls $(1)/release/rtl/*.sv | grep -v /ptr_pkg.sv)) > $(1)/release_reference.log 2>&1
	$(call run_unit_reference,$(1)/in/current.v,$(2),$(3)) > $(1)/current_reference.log 2>&1

	SYNTH_OUT=$(1)/in/synth SYNTH_TOP=$(2) SYNTH_PARAMETERS="$(UNIT_PARAMETERS_$(2))" \
	  SYNTH_RTL="$(3)" SYNTH_SDC=$(FUNC_SDC) $(call run_synth,$(SYNTH_SCRIPT),$(1)/synth.log)

	$(call run_unit_equiv,unit_gated,$(1),$(2))
endef

$(EQUIV)/units/%.pass: THREADS := $(RELEASE_THREADS)
$(EQUIV)/units/%.pass: $(EQUIV)/units.sha $(GATED_SOURCE)/extracted
	rm -f $@
	$(call release_unit_inputs,$(EQUIV)/units/$*,$*,$(GATED_RTL))
	$(call run_unit_equiv,release_unit,$(EQUIV)/units/$*,$*)
	touch $@

# Every unit is tried, whatever an earlier one ended with, and the target
# fails unless all of them passed.
UNIT_PASSES := $(foreach unit,$(RELEASE_UNITS),$(EQUIV)/units/$(unit).pass)

equiv-release-units: release-wiring
	-$(MAKE) --no-print-directory -k $(UNIT_PASSES)
	@$(foreach unit,$(RELEASE_UNITS),echo "$(unit)"; \
	  $(call equiv_verdict,unit_gated,$(EQUIV)/units/$(unit)) | cut -c 1-160; \
	  $(call equiv_verdict,release_unit,$(EQUIV)/units/$(unit)) | cut -c 1-160;) true
	ls $(UNIT_PASSES)

UNITS_BROKEN := $(EQUIV)/units_broken

equiv-release-units-broken: THREADS := $(RELEASE_THREADS)
equiv-release-units-broken: $(GATED_SOURCE)/extracted
	rm -rf $(UNITS_BROKEN)/rtl
	mkdir -p $(UNITS_BROKEN)/rtl
	cp $(GATED_RTL) $(UNITS_BROKEN)/rtl/
	sed -i -E '$(UNIT_FAULT)' $(UNITS_BROKEN)/rtl/$(UNIT_FAULT_UNIT).sv
	! cmp -s $(GATED_SOURCE)/rtl/$(UNIT_FAULT_UNIT).sv $(UNITS_BROKEN)/rtl/$(UNIT_FAULT_UNIT).sv
	diff $(GATED_SOURCE)/rtl/$(UNIT_FAULT_UNIT).sv $(UNITS_BROKEN)/rtl/$(UNIT_FAULT_UNIT).sv || true
	$(call release_unit_inputs,$(UNITS_BROKEN)/proof,$(UNIT_FAULT_UNIT),\
	  $(patsubst $(GATED_SOURCE)/rtl/%,$(UNITS_BROKEN)/rtl/%,$(GATED_RTL)))
	! ( $(call run_unit_equiv,release_unit,$(UNITS_BROKEN)/proof,$(UNIT_FAULT_UNIT)) )
	$(call equiv_different,release_unit,$(UNITS_BROKEN)/proof)

# The top and every file of the gated RTL other than the gated units and the
# gate itself, as in release 1.0 but for the scan_en connections. WIRING_FAULT edits a copy
# of the top for the failing case, by default the framers' reset taken from
# the management domain.
WIRING        := $(BUILD)/release_wiring
WIRING_BROKEN := $(BUILD)/release_wiring_broken
WIRING_FAULT  ?= 0,/\.rst_n( +)\(core_rst_sync_n\),/s//.rst_n\1(mgmt_rst_sync_n),/

release-wiring: $(GATED_SOURCE)/extracted
	rm -rf $(WIRING)
	mkdir -p $(WIRING)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(WIRING)
	python3 scripts/release_wiring.py $(WIRING)/rtl $(GATED_SOURCE)/rtl --changed $(RELEASE_UNITS) clock_gate

release-wiring-broken: $(GATED_SOURCE)/extracted
	rm -rf $(WIRING_BROKEN)
	mkdir -p $(WIRING_BROKEN)/current
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(WIRING_BROKEN)
	cp -r $(GATED_SOURCE)/rtl/. $(WIRING_BROKEN)/current
	sed -i -E '$(WIRING_FAULT)' $(WIRING_BROKEN)/current/$(TOP).sv
	! cmp -s $(GATED_SOURCE)/rtl/$(TOP).sv $(WIRING_BROKEN)/current/$(TOP).sv
	! python3 scripts/release_wiring.py $(WIRING_BROKEN)/rtl $(WIRING_BROKEN)/current \
	  --changed $(RELEASE_UNITS) clock_gate

# ============================================================================
# Continuous integration
# ============================================================================

LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# ============================================================================
# GDS
# ============================================================================

# The kit's cell layouts merged under the routed DEF, cells kept as
# instances. The SRAM macros have no layout in the kit and stay black boxes
# with their LEF pins. The merge fails on any other cell without a layout and
# on any difference in cells, vias, wires, pins or labels from the DEF.
GDS_STAGE ?= $(HANDOFF_STAGE)
CELL_GDS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: gds

gds: $(LAYOUT)/$(GDS_STAGE).gds

$(LAYOUT)/$(GDS_STAGE).gds: $(LAYOUT)/$(GDS_STAGE).odb scripts/gds_merge.py
	python3 scripts/gds_merge.py --def $(LAYOUT)/$(GDS_STAGE).def --out $@ --top $(TOP) \
	  --lef $(LEFS) --gds $(CELL_GDS) --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --black-box '$(subst $(eval) ,|,$(MACROS))' \
	  > $(LAYOUT)/$(GDS_STAGE).gds.log 2>&1 || { cat $(LAYOUT)/$(GDS_STAGE).gds.log; exit 1; }

# ============================================================================
# Pointer-to-event latency
# ============================================================================

# The bench's latency run with a probe on the deskew buffer reads, the issue
# register and the event port. LATENCY_LIMIT is held against the worst record
# without contention, counted from the cycle its word leaves the buffer. The
# latency, four-state and elastic buffer runs take the RTL of SIM_RTL_DIR and
# the bench of BENCH_DIR, which can name another copy of the sources.
# LATENCY_PLUSARGS adds options to the run, such as +latency_pace for records
# on the lane that sets the pace at the nominal line rate.
LATENCY_LIMIT    ?= 8
LATENCY_PLUSARGS ?=
SIM_RTL_DIR   ?= $(RTL_DIR)
SIM_RTL       := $(patsubst $(RTL_DIR)/%,$(SIM_RTL_DIR)/%,$(RTL))
BENCH_DIR     ?= tb
BENCH_FILES   := $(BENCH_DIR)/ptr_model_pkg.sv $(BENCH_DIR)/ptr_analyzer_tb.sv
MACRO_MODELS  := $(sort $(wildcard $(RTL_DIR)/macro_models/*.sv))
# The RTL instantiates the kit's clock gate, so runs of the RTL take a model
# of it; netlist runs take the kit's own cell models instead.
MODEL_FILES   := $(MACRO_MODELS) tests/models/clock_gate_cell.sv

$(call stamp,latency/inputs,$(SIM_VERSION),$(SIM_RTL) $(MODEL_FILES) $(BENCH_FILES) tests/latency/latency_probe.sv)

$(BUILD)/latency/simulation: $(BUILD)/latency/inputs.sha
	$(call run_compiled,latency_probe,$(BUILD)/latency,$(SIM_RTL) $(MODEL_FILES) $(BENCH_FILES) \
	  tests/latency/latency_probe.sv) > $(BUILD)/latency/build.log 2>&1

latency: $(BUILD)/latency/simulation
	$(BUILD)/latency/simulation +test=latency +limit=$(LATENCY_LIMIT) $(LATENCY_PLUSARGS) +period_ns=1.25 \
	  > $(BUILD)/latency/latency.log 2>&1 || true
	grep -E "^(PASS|FAIL) pointer_event_latency|^LATENCY|^FIGURE|^BENCH" $(BUILD)/latency/latency.log
	grep -q "^PASS pointer_event_latency" $(BUILD)/latency/latency.log

# ============================================================================
# Scan shift
# ============================================================================

# The netlist of a layout stage in shift mode, every chain checked at
# scan_out against its traced length. SCAN_STAGE names the stage, and each
# stage has a folder of its own. The tracer passes the buffers and inverters
# that later stages add between flops, and the netlist leaves out fillers,
# taps and decaps. SCAN_BREAK="CHAIN LINK" swaps the scan inputs of flops
# LINK and LINK+1 of one chain in the simulated copy, and make scan then
# fails on that chain. scan-broken passes only when the check catches the
# break of SCAN_BROKEN_LINK on exactly that chain. Before the shift, the
# kit's clock gate is run alone in each flavour of the cell models: closed,
# opened by SE and by ENA, and without a glitch when ENA moves while the
# clock is high. scan-gate-broken runs it on models whose LVT gate ignores
# SE and passes only when the check fails on that gate.
.PHONY: scan scan-broken scan-gate-broken

SCAN_STAGE       ?= scan_stitch
SCAN             := $(BUILD)/scan/$(SCAN_STAGE)
SCAN_BREAK       ?=
SCAN_BROKEN_LINK ?= 5 1000
SCAN_THREADS     ?= 4

# gate_model MODELS FOLDER: the clock gate test on a file of cell models.
define gate_model
	printf '%s\n' $(1) tests/scan/clock_gate_tb.sv > $(2)/gate.f
	$(call run_netlist_sim,clock_gate_tb,$(2)/gate.f,1) > $(2)/gate.log 2>&1 || true
	grep -E "^(PASS|FAIL) clock_gate" $(2)/gate.log
endef

# scan_shift FOLDER BREAK: netlist, chain table and run log in FOLDER. The
# stitching report gives the chains of every later stage too.
define scan_shift
	mkdir -p $(1)
	STAGE_INPUT=$(LAYOUT)/$(SCAN_STAGE).odb SCAN_CHAINS_REPORT=$(LAYOUT)/scan_stitch.chains.rpt \
	  SCAN_TABLE=$(1)/chains.txt SCAN_NETLIST=$(1)/netlist.v SCAN_BREAK="$(2)" \
	  $(call run_pnr,tests/scan/scan_netlist.tcl,$(1)/netlist.log) || { grep -h "Error" $(1)/netlist.log; exit 1; }
	python3 tests/scan/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(1)/cells.v
	$(call gate_model,$(1)/cells.v,$(1))
	grep -q "^PASS clock_gate" $(1)/gate.log
	printf '%s\n' $(1)/cells.v $(MACRO_MODELS) $(1)/netlist.v tests/scan/scan_shift_tb.sv > $(1)/files.f
	$(call run_netlist_sim,scan_shift_tb,$(1)/files.f,$(SCAN_THREADS)) +chains=$(1)/chains.txt \
	  > $(1)/shift.log 2>&1 || true
	grep -E "^Scan:|^(PASS|FAIL) chain|^SCAN|passed," $(1)/netlist.log $(1)/shift.log --no-filename
endef

scan: | $(LAYOUT)/$(SCAN_STAGE).odb
	$(call scan_shift,$(SCAN)/$(if $(strip $(SCAN_BREAK)),broken,intact),$(SCAN_BREAK))
	grep -q "^16 passed, 0 failed" $(SCAN)/$(if $(strip $(SCAN_BREAK)),broken,intact)/shift.log

scan-broken: | $(LAYOUT)/$(SCAN_STAGE).odb
	$(call scan_shift,$(SCAN)/broken,$(SCAN_BROKEN_LINK))
	grep -q "^15 passed, 1 failed" $(SCAN)/broken/shift.log
	grep -q "^FAIL chain $(word 1,$(SCAN_BROKEN_LINK)) " $(SCAN)/broken/shift.log

scan-gate-broken:
	mkdir -p $(BUILD)/scan/gate_broken
	python3 tests/scan/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $(BUILD)/scan/gate_broken/cells.v
	sed -i '/^module ICGx1_ASAP7_75t_L /,/^endmodule/ s/or (int_fwire_test, delayed_ENA, delayed_SE);/buf (int_fwire_test, delayed_ENA);/' \
	  $(BUILD)/scan/gate_broken/cells.v
	$(call gate_model,$(BUILD)/scan/gate_broken/cells.v,$(BUILD)/scan/gate_broken)
	! grep -q "^PASS clock_gate" $(BUILD)/scan/gate_broken/gate.log
	grep -q "^FAIL clock_gate test enable on ICGx1_ASAP7_75t_L:" $(BUILD)/scan/gate_broken/gate.log

# ============================================================================
# Control outputs after reset
# ============================================================================

# A four-state run with the line idle: demap_valid, event_valid, reg_ack and
# scan_out must be known from 64 core cycles after the resets end.
# XCHECK_ARGS=+skip_core_reset shows the check failing.
XCHECK_ARGS ?=

xcheck:
	mkdir -p $(BUILD)/xcheck
	printf '%s\n' $(SIM_RTL) $(MODEL_FILES) tests/xcheck/xcheck_tb.sv > $(BUILD)/xcheck/files.f
	$(call run_sim,$(BUILD)/xcheck/files.f,1) --top xcheck_tb $(XCHECK_ARGS) \
	  > $(BUILD)/xcheck/xcheck.log 2>&1 || true
	grep -E "^(PASS|FAIL) control_outputs_known|^X at" $(BUILD)/xcheck/xcheck.log | head -n 6
	grep -q "^PASS control_outputs_known" $(BUILD)/xcheck/xcheck.log

PLACED_DEF ?= $(LAYOUT)/detail_place.def

FLOORPLAN_REPORT ?= $(BUILD)/check/floorplan.rpt

check-floorplan: | $(LAYOUT)/detail_place.odb
	mkdir -p $(dir $(FLOORPLAN_REPORT))
	python3 scripts/check_floorplan.py --floorplan $(LAYOUT)/scan_swap.def \
	  --placed $(PLACED_DEF) --settings flow/settings.tcl --lef $(LEFS) \
	  > $(FLOORPLAN_REPORT); status=$$?; cat $(FLOORPLAN_REPORT); exit $$status

# The landing checks: the sign-off command's lock, design and bench checks,
# the flow through placement with its own checks, the equivalence proof, the
# early sign-off on the placed DEF, and the floorplan and scan check.
ci:
	bash scripts/ci.sh

# Every stage to GDS and the hand-off views, the whole sign-off run, and the
# own checks with their failing cases. It runs outside CI. SIGNOFF_ARGS
# passes options to the sign-off command, such as --record.
.PHONY: signoff

signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/check $(BUILD)/pictures $(EQUIV)

# ============================================================================
# Elastic buffer occupancy
# ============================================================================

# The bench's workload run, lanes at +100, +35, -45 and -100 ppm at full
# load, with a probe on each lane's buffer. The probe takes the write side at
# every rx_clkN edge and the read side at every core_clk edge, and the check
# holds both to ELASTIC_MAX words, each read to at least ELASTIC_MIN, and
# LANE_OCCUPANCY to the probe. ELASTIC_MIN=2 shows the check failing.
# ELASTIC_BENCH can name a copy of the bench files.
.PHONY: elastic

ELASTIC_MIN       ?= 1
ELASTIC_MAX       ?= 5
ELASTIC_WINDOW_US ?= 322
ELASTIC_THREADS   ?= 4
ELASTIC_BENCH     ?= $(BENCH_FILES)
ELASTIC_SOURCES   := $(SIM_RTL) $(MODEL_FILES) $(ELASTIC_BENCH) tests/elastic/elastic_probe.sv

$(call stamp,elastic/inputs,$(SIM_VERSION),$(ELASTIC_SOURCES))

$(BUILD)/elastic/simulation: THREADS := $(ELASTIC_THREADS)
$(BUILD)/elastic/simulation: $(BUILD)/elastic/inputs.sha
	$(call run_compiled,elastic_probe,$(BUILD)/elastic,$(ELASTIC_SOURCES)) \
	  > $(BUILD)/elastic/build.log 2>&1

elastic: $(BUILD)/elastic/simulation
	$(BUILD)/elastic/simulation +test=workload +period_ns=1.25 > $(BUILD)/elastic/workload.log 2>&1; \
	  python3 scripts/check_elastic.py $(BUILD)/elastic/workload.log --status $$? \
	  --min $(ELASTIC_MIN) --max $(ELASTIC_MAX) --window-us $(ELASTIC_WINDOW_US)

# ============================================================================
# Burst deskew depth
# ============================================================================

# The bench's offset-pointer burst at each offset of lanes 0 to 2 ahead of
# lane 3 in BURST_DELAYS (ns), tabled with the peak deskew depth of every
# lane and the verdict. BURST_RESOLUTION (words) above 0 narrows the step
# between the largest passing and the smallest failing offset down to that
# size. BURST_BENCH_DIR can point the build at a copy of the bench, and
# BURST_ARGS adds plusargs to every run: BURST_ARGS=+watchdog_us=100000 ends
# the runs before their figures and shows the probe failing.
.PHONY: burst_probe

BURST_BENCH_DIR  ?= tb
BURST_BENCH      := $(BURST_BENCH_DIR)/ptr_model_pkg.sv $(BURST_BENCH_DIR)/ptr_analyzer_tb.sv
BURST_PROBE      := $(BUILD)/burst_probe
BURST_DELAYS     ?= 3000 3500 4000 4500 5000 5500 5950
BURST_RESOLUTION ?= 0
BURST_ARGS       ?=
BURST_JOBS       := 4

$(call stamp,burst_probe/inputs,$(SIM_VERSION),$(RTL) $(MODEL_FILES) $(BURST_BENCH))

$(BURST_PROBE)/simulation: THREADS := $(BURST_JOBS)
$(BURST_PROBE)/simulation: $(BURST_PROBE)/inputs.sha
	$(call run_compiled,ptr_analyzer_tb,$(BURST_PROBE),$(RTL) $(MODEL_FILES) $(BURST_BENCH)) \
	  > $(BURST_PROBE)/build.log 2>&1

burst_probe: $(BURST_PROBE)/simulation
	python3 scripts/burst_probe.py $(BURST_PROBE)/simulation --out $(BURST_PROBE)/runs \
	  --delays $(BURST_DELAYS) --resolution $(BURST_RESOLUTION) --jobs $(BURST_JOBS) \
	  --period-ns 1.25 $(if $(strip $(BURST_ARGS)),--args="$(BURST_ARGS)")

# ============================================================================
# Shift mode power
# ============================================================================

# A vectorless estimate at the typical corner: every clock at the shift
# period, every gate open, and each flop's data toggling in half the cycles,
# as random scan data does.
SHIFT_POWER := $(BUILD)/power/shift.rpt

SHIFT_STAGE ?= $(HANDOFF_STAGE)

$(call stamp,power/shift,$(THREADS) $(PNR_VERSION),$(LAYOUT)/$(SHIFT_STAGE).sha flow/settings.tcl flow/shift_power.tcl)

.PHONY: shift_power

shift_power: $(SHIFT_POWER)
	cat $<

$(SHIFT_POWER): $(BUILD)/power/shift.sha | $(LAYOUT)/$(SHIFT_STAGE).odb
	STAGE_INPUT=$(LAYOUT)/$(SHIFT_STAGE).odb POWER_REPORT=$@.new \
	  $(call run_pnr,flow/shift_power.tcl,$(BUILD)/power/shift.log)
	mv $@.new $@

# ============================================================================
# Bench speed with the clock gates
# ============================================================================

# One window of the workload run on the bench built around the current RTL,
# around that of release 1.0, and around a copy of the current RTL in which
# every gated block runs on its unit clock and tests the gate's enable. The
# runs go one after the other, each with its wall time. The window ends at
# the bench's watchdog, whose plusarg is read in ns despite its name, so
# every run ends BENCH FAIL (watchdog) and passes here only when the watchdog
# was its one error. PROFILE_ARGS=+test=none shows the target failing.
.PHONY: sim_profile

PROFILE         := $(BUILD)/sim_profile
PROFILE_THREADS ?= 2
PROFILE_WINDOW  ?= 250000
PROFILE_ARGS    ?= +test=workload +watchdog_us=$(PROFILE_WINDOW)
PROFILE_RELEASE := $(PROFILE)/release

$(call stamp,sim_profile/gated,$(SIM_VERSION),$(RTL) $(MODEL_FILES) $(BENCH_FILES))
$(call stamp,sim_profile/release,$(SIM_VERSION) $(RELEASE_COMMIT),tests/models/clock_gate_cell.sv $(BENCH_FILES))

$(PROFILE)/gated/simulation: THREADS := $(PROFILE_THREADS)
$(PROFILE)/gated/simulation: $(PROFILE)/gated.sha
	mkdir -p $(PROFILE)/gated
	$(call run_compiled,ptr_analyzer_tb,$(PROFILE)/gated,$(RTL) $(MODEL_FILES) $(BENCH_FILES)) \
	  > $(PROFILE)/gated.build.log 2>&1

$(PROFILE_RELEASE)/simulation: THREADS := $(PROFILE_THREADS)
$(PROFILE_RELEASE)/simulation: $(PROFILE)/release.sha
	rm -rf $(PROFILE_RELEASE)
	mkdir -p $(PROFILE_RELEASE)
	git archive $(RELEASE_COMMIT) rtl | tar -x -C $(PROFILE_RELEASE)
	$(call run_compiled,ptr_analyzer_tb,$(PROFILE_RELEASE),$(PROFILE_RELEASE)/rtl/ptr_pkg.sv \
	  $$(ls $(PROFILE_RELEASE)/rtl/*.sv | grep -v /ptr_pkg.sv) $(PROFILE_RELEASE)/rtl/macro_models/*.sv \
	  tests/models/clock_gate_cell.sv $(BENCH_FILES)) > $(PROFILE)/release.build.log 2>&1

$(call stamp,sim_profile/enables,$(SIM_VERSION),$(RTL) $(MODEL_FILES) $(BENCH_FILES) scripts/gates_as_enables.py)

$(PROFILE)/enables/simulation: THREADS := $(PROFILE_THREADS)
$(PROFILE)/enables/simulation: $(PROFILE)/enables.sha
	rm -rf $(PROFILE)/enables
	python3 scripts/gates_as_enables.py $(RTL_DIR) $(PROFILE)/enables/rtl
	$(call run_compiled,ptr_analyzer_tb,$(PROFILE)/enables,$(patsubst $(RTL_DIR)/%,$(PROFILE)/enables/rtl/%,$(RTL)) \
	  $(MODEL_FILES) $(BENCH_FILES)) > $(PROFILE)/enables.build.log 2>&1

sim_profile: $(PROFILE_RELEASE)/simulation $(PROFILE)/gated/simulation $(PROFILE)/enables/simulation
	for design in release gated enables; do \
	  start=$$(date +%s.%N); \
	  $(PROFILE)/$$design/simulation $(PROFILE_ARGS) +period_ns=1.25 > $(PROFILE)/$$design.log 2>&1; \
	  end=$$(date +%s.%N); \
	  echo "$$design $$start $$end" | awk '{printf "%-8s %.2f s wall\n", $$1, $$3 - $$2}'; \
	  grep -E "^(ERROR|BENCH)" $(PROFILE)/$$design.log | head -n 4; \
	done
	for design in release gated enables; do \
	  test "$$(grep -c '^ERROR' $(PROFILE)/$$design.log)" = 1 && \
	    grep -q "^ERROR .*watchdog expired" $(PROFILE)/$$design.log || exit 1; \
	done

# ============================================================================
# Coverage and mutants over the passing bench runs
# ============================================================================

# The sign-off command's coverage and mutants checks need every bench run to
# pass, and the run at the specification's known limit fails. This target
# judges both over the other runs, from a copy of the sign-off configuration
# that leaves PASSING_LEAVE_OUT out of the bench. Leaving a run out can only
# lower both figures, so they are lower bounds of the whole bench's. It runs
# outside CI. PASSING_LEAVE_OUT=test=none shows the copy failing.
.PHONY: coverage-passing

PASSING           := $(BUILD)/coverage_passing
PASSING_LEAVE_OUT ?= test=burst_offset
PASSING_JOBS      ?= 8
PASSING_ARGS      ?=

PASSING_CONFIG    := ptr_analyzer

coverage-passing:
	rm -rf $(PASSING)/config
	python3 scripts/passing_config.py signoff/$(PASSING_CONFIG).toml --leave-out $(PASSING_LEAVE_OUT) \
	  --name $(PASSING_CONFIG)_passing --out $(PASSING)/config
	signoff run $(PASSING)/config/$(PASSING_CONFIG)_passing.toml --only coverage,mutants \
	  -j $(PASSING_JOBS) --out $(PASSING)/signoff $(PASSING_ARGS)
