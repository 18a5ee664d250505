# ============================================================================
# Makefile : synthesis, layout stages, block views and pictures
# ============================================================================

include tools/flow.mk

BUILD     ?= build
PLATFORM  ?= $(FLOW_HOME)/platforms/asap7
PYTHON    ?= $(or $(PYTHON_EXE),python3)
SYNTHDIR  := $(BUILD)/synth
SLICE     := $(BUILD)/subid_slice
TOP       := $(BUILD)/subid_top
SLICE_ECO := $(BUILD)/subid_slice_eco

SLICE_NETLIST     ?= $(SYNTHDIR)/subid_slice/synth.v
TOP_NETLIST       ?= $(SYNTHDIR)/subid_top/synth.v
SLICE_ECO_NETLIST := $(SYNTHDIR)/subid_slice_eco/synth.v
SLICE_SDC         := constraints/subid_slice/func.sdc
TOP_SDC           := constraints/subid_top/func.sdc

CORNERS     := slow fast typical
SLICE_VIEWS := $(SLICE)/subid_slice.lef $(foreach corner,$(CORNERS),$(SLICE)/subid_slice_$(corner).lib)

COMMON_FLOW := $(sort $(wildcard flow/common/*.tcl)) tools/flow.mk $(FLOW_HOOKS)
SLICE_FLOW  := $(COMMON_FLOW) flow/subid_slice/setup.tcl $(wildcard constraints/subid_slice/*.sdc)
TOP_FLOW    := $(COMMON_FLOW) flow/subid_top/setup.tcl flow/subid_top/ports.tcl $(wildcard constraints/subid_top/*.sdc)

export FLOW_PLATFORM := $(PLATFORM)

.PHONY: all synth slice-floorplan slice-place slice-cts slice-route slice-final slice-gds slice-views top-floorplan top-place
.PHONY: top-cts top-route top-final top-gds
.PHONY: pictures check clean fill-test ci FORCE

all: slice-views top-place pictures check

# ----------------------------------------------------------------------------
# Stage keys
# ----------------------------------------------------------------------------
# A key holds the checksums of all that a stage reads and the tool versions.
# It is rewritten only when one of them changes, so a stage is redone on a
# change of content and never on a file date alone.
define write_key
	@mkdir -p $(dir $@)
	@sha256sum $(1) > $@.new
	@echo "$(TOOL_VERSIONS)" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "changed: $@"; fi
endef

# A stage runs in one layout session, with its log beside its results.
define run_layout
	@echo "layout: $(1) $(2)"
	@$(LAYOUT) -log $(BUILD)/$(1)/$(2).log flow/$(1)/$(2).tcl > /dev/null 2>&1 || \
	  (tail -n 30 $(BUILD)/$(1)/$(2).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(SLICE_NETLIST) $(TOP_NETLIST)

$(SYNTHDIR)/subid_slice/synth.key: FORCE
	$(call write_key,tools/synth.tcl designs/subid_slice.json $(wildcard rtl/*.sv) $(wildcard constraints/subid_slice/*.sdc))

$(SYNTHDIR)/subid_slice/synth.v: $(SYNTHDIR)/subid_slice/synth.key
	@echo "synthesis: subid_slice"
	@$(SYNTH) subid_slice > $(SYNTHDIR)/subid_slice/synth.log 2>&1 || \
	  (tail -n 30 $(SYNTHDIR)/subid_slice/synth.log; exit 1)

$(SYNTHDIR)/subid_top/synth.key: $(SLICE)/subid_slice_slow.lib FORCE
	$(call write_key,tools/synth.tcl designs/subid_top.json $(wildcard rtl/*.sv) $(wildcard constraints/subid_top/*.sdc) $(SLICE)/subid_slice_slow.lib)

$(SYNTHDIR)/subid_top/synth.v: $(SYNTHDIR)/subid_top/synth.key
	@echo "synthesis: subid_top"
	@$(SYNTH) subid_top $(SLICE)/subid_slice_slow.lib > $(SYNTHDIR)/subid_top/synth.log 2>&1 || \
	  (tail -n 30 $(SYNTHDIR)/subid_top/synth.log; exit 1)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
slice-floorplan: $(SLICE)/floorplan.odb
slice-place:     $(SLICE)/place.odb
slice-cts:       $(SLICE)/cts.odb
slice-route:     $(SLICE)/route.odb
slice-final:     $(SLICE)/final.odb
slice-gds:       $(SLICE)/final.gds
slice-views:     $(SLICE_VIEWS)

$(SLICE)/%: export FLOW_RESULTS := $(SLICE)
$(SLICE)/%: export FLOW_NETLIST := $(SLICE_NETLIST)
$(SLICE)/%: export FLOW_SDC     := $(SLICE_SDC)

$(SLICE)/floorplan.key: $(SLICE_NETLIST) FORCE
	$(call write_key,$(SLICE_NETLIST) $(SLICE_FLOW) flow/subid_slice/floorplan.tcl)

$(SLICE)/floorplan.odb: $(SLICE)/floorplan.key
	$(call run_layout,subid_slice,floorplan)

$(SLICE)/place.key: $(SLICE)/floorplan.odb FORCE
	$(call write_key,$(SLICE)/floorplan.odb $(SLICE_FLOW) flow/subid_slice/place.tcl)

$(SLICE)/place.odb: $(SLICE)/place.key
	$(call run_layout,subid_slice,place)

$(SLICE)/cts.key: $(SLICE)/place.odb FORCE
	$(call write_key,$(SLICE)/place.odb $(SLICE_FLOW) flow/subid_slice/cts.tcl)

$(SLICE)/cts.odb: $(SLICE)/cts.key
	$(call run_layout,subid_slice,cts)

$(SLICE)/route.key: $(SLICE)/cts.odb FORCE
	$(call write_key,$(SLICE)/cts.odb $(SLICE_FLOW) flow/subid_slice/route.tcl)

$(SLICE)/route.odb: $(SLICE)/route.key
	$(call run_layout,subid_slice,route)

$(SLICE)/final.key: $(SLICE)/route.odb FORCE
	$(call write_key,$(SLICE)/route.odb $(SLICE_FLOW) flow/subid_slice/final.tcl)

$(SLICE)/final.odb: $(SLICE)/final.key
	$(call run_layout,subid_slice,final)

# The empty recipe makes make read the files' dates again once the database
# is rebuilt, so that the GDS and views that follow are redone.
$(SLICE)/final.def $(SLICE)/final.v $(SLICE)/final.sdc $(foreach corner,$(CORNERS),$(SLICE)/final_$(corner).spef): $(SLICE)/final.odb ;

# The kit has no layout for the table SRAM, which stays an empty cell. The
# merge fails on any other cell without a layout.
$(SLICE)/final.gds: $(SLICE)/final.def flow/common/gds.py
	@echo "gds: subid_slice"
	@$(PYTHON) flow/common/gds.py \
	  --def $(SLICE)/final.def \
	  --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PLATFORM)/lef/fakeram_256x128.lef \
	  --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty fakeram_256x128 \
	  --out $@ > $(SLICE)/gds.log 2>&1 || (tail -n 20 $(SLICE)/gds.log; exit 1)

# Views of the routed slice with its extracted parasitics, one session a
# corner, since a session with several corners loaded writes the slow
# corner's delays into the fast view.
$(SLICE)/views.key: $(SLICE)/final.odb FORCE
	$(call write_key,$(SLICE)/final.odb $(foreach corner,$(CORNERS),$(SLICE)/final_$(corner).spef) $(SLICE_FLOW) flow/subid_slice/abstract.tcl)

$(SLICE)/subid_slice_%.lib: $(SLICE)/views.key
	@echo "layout: subid_slice abstract $*"
	@FLOW_CORNER=$* $(LAYOUT) -log $(SLICE)/abstract_$*.log flow/subid_slice/abstract.tcl > /dev/null 2>&1 || \
	  (tail -n 30 $(SLICE)/abstract_$*.log; exit 1)

$(SLICE)/subid_slice.lef: $(SLICE)/subid_slice_slow.lib

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-floorplan: $(TOP)/floorplan.odb
top-place:     $(TOP)/place.odb

$(TOP)/%: export FLOW_RESULTS := $(TOP)
$(TOP)/%: export FLOW_NETLIST := $(TOP_NETLIST)
$(TOP)/%: export FLOW_SDC     := $(TOP_SDC)
$(TOP)/%: export FLOW_BLOCKS  := $(SLICE)

$(TOP)/floorplan.key: $(TOP_NETLIST) $(SLICE_VIEWS) FORCE
	$(call write_key,$(TOP_NETLIST) $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/floorplan.tcl)

$(TOP)/floorplan.odb: $(TOP)/floorplan.key
	$(call run_layout,subid_top,floorplan)

$(TOP)/place.key: $(TOP)/floorplan.odb FORCE
	$(call write_key,$(TOP)/floorplan.odb $(SLICE_VIEWS) $(SLICE)/chains.txt $(TOP_FLOW) flow/subid_top/place.tcl)

$(TOP)/place.odb: $(TOP)/place.key
	$(call run_layout,subid_top,place)

top-cts: $(TOP)/cts.odb

$(TOP)/cts.key: $(TOP)/place.odb FORCE
	$(call write_key,$(TOP)/place.odb $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/block_clocks.tcl flow/subid_top/cts.tcl)

$(TOP)/cts.odb: $(TOP)/cts.key
	$(call run_layout,subid_top,cts)

top-route: $(TOP)/route.odb

$(TOP)/route.key: $(TOP)/cts.odb FORCE
	$(call write_key,$(TOP)/cts.odb $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/block_clocks.tcl flow/subid_top/route.tcl)

$(TOP)/route.odb: $(TOP)/route.key
	$(call run_layout,subid_top,route)

top-final: $(TOP)/final.odb

$(TOP)/final.key: $(TOP)/route.odb FORCE
	$(call write_key,$(TOP)/route.odb $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/final.tcl)

$(TOP)/final.odb: $(TOP)/final.key
	$(call run_layout,subid_top,final)

$(TOP)/final.v $(TOP)/final.def $(TOP)/final_slow.spef $(TOP)/final_fast.spef: $(TOP)/final.odb ;

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------
# The slices take their drawing from the slice's GDS, which is built first.
# The kit has no layout for the table SRAM inside them.
top-gds: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(SLICE)/final.gds $(SLICE)/subid_slice.lef flow/common/gds.py
	@echo "gds: subid_top"
	@$(PYTHON) flow/common/gds.py \
	  --def $(TOP)/final.def \
	  --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(abspath $(SLICE)/subid_slice.lef) \
	  --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(SLICE)/final.gds \
	  --allow-empty fakeram_256x128 \
	  --out $@ > $(TOP)/gds.log 2>&1 || (tail -n 20 $(TOP)/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURES := $(SLICE)/floorplan.png $(SLICE)/place.png $(SLICE)/final.png \
            $(TOP)/floorplan.png $(TOP)/place.png $(TOP)/final.png

pictures: $(PICTURES)

$(BUILD)/%/floorplan.png: export FLOW_VIEW := grid
$(BUILD)/%/place.png:     export FLOW_VIEW := cells
$(BUILD)/%/final.png:     export FLOW_VIEW := routed
$(TOP)/%.png:             export FLOW_BLOCK_LEFS := $(SLICE)/subid_slice.lef

$(BUILD)/%.png: $(BUILD)/%.odb
	@echo "picture: $@"
	@FLOW_DEF=$(BUILD)/$*.def FLOW_IMAGE=$@ $(PICTURE) flow/common/picture.tcl > $(BUILD)/$*.picture.log 2>&1 || \
	  (tail -n 20 $(BUILD)/$*.picture.log; exit 1)

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
check: $(SLICE)/place.check $(TOP)/place.check

$(BUILD)/%/place.check: $(BUILD)/%/place.odb tests/check_floorplan.tcl
	@echo "check: $*"
	@FLOW_RESULTS=$(BUILD)/$* FLOW_LEVEL=$* FLOW_BLOCKS=$(SLICE) \
	  $(LAYOUT) -log $@.log tests/check_floorplan.tcl > /dev/null 2>&1 || \
	  (grep -E "^(FAIL|PASS)" $@.log; exit 1)
	@grep -E "^(FAIL|PASS)" $@.log | tee $@

# ----------------------------------------------------------------------------
# Target checks on each level's last database
# ----------------------------------------------------------------------------
# final.odb where it exists, else the stage that CHECK_STAGE names.
CHECK_STAGE ?= place
CHECKS      := $(BUILD)/checks
SLICE_CHECKS := slvt utilization pin_sides routing_layers routed
TOP_CHECKS   := slvt channels pin_sides routing_layers routed

.PHONY: checks targets flat-timing clock-skew

checks: targets flat-timing clock-skew

targets: $(foreach name,$(SLICE_CHECKS),$(CHECKS)/subid_slice/$(name).result) \
         $(foreach name,$(TOP_CHECKS),$(CHECKS)/subid_top/$(name).result)

$(CHECKS)/%.result: FORCE
	@mkdir -p $(dir $@)
	@echo "check: $*"
	@FLOW_LEVEL=$(patsubst %/,%,$(dir $*)) FLOW_RESULTS=$(BUILD)/$(patsubst %/,%,$(dir $*)) FLOW_STAGE=$(CHECK_STAGE) \
	  $(LAYOUT) -log $(CHECKS)/$*.log tests/check_$(notdir $*).tcl > /dev/null 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS)/$*.log | tee $@; exit $$status

# ----------------------------------------------------------------------------
# Flat timing and clock arrival across both levels
# ----------------------------------------------------------------------------
# Routed netlists and extracted parasitics of both levels, one SPEF a corner.
FLAT_SLICE_NETLIST ?= $(SLICE)/final.v
FLAT_TOP_NETLIST   ?= $(TOP)/final.v
FLAT_SLICE_SPEF    ?= $(SLICE)/final_%.spef
FLAT_TOP_SPEF      ?= $(TOP)/final_%.spef

flat-timing: $(CHECKS)/flat/timing_slow.figures $(CHECKS)/flat/timing_fast.figures
clock-skew:  $(CHECKS)/flat/skew_slow.figures $(CHECKS)/flat/skew_fast.figures

$(CHECKS)/flat/timing_%.figures: FORCE
	$(call run_flat,timing,$*,flat_timing)

$(CHECKS)/flat/skew_%.figures: FORCE
	$(call run_flat,skew,$*,clock_skew)

define run_flat
	@mkdir -p $(CHECKS)/flat
	@echo "flat: $(1) $(2)"
	@FLAT_CORNER=$(2) FLAT_OUT=$@ FLAT_SDC=$(TOP_SDC) \
	  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_SLICE_SPEF=$(subst %,$(2),$(FLAT_SLICE_SPEF)) FLAT_TOP_SPEF=$(subst %,$(2),$(FLAT_TOP_SPEF)) \
	  $(LAYOUT) -log $(CHECKS)/flat/$(1)_$(2).log tests/$(3).tcl > /dev/null 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(CHECKS)/flat/$(1)_$(2).log; exit $$status
endef

# ----------------------------------------------------------------------------
# Equivalence to the RTL
# ----------------------------------------------------------------------------
# The logical netlist of a placed database, for a level that has no routed
# final.v yet.
$(BUILD)/%/place.v: $(BUILD)/%/place.odb tests/write_netlist.tcl
	@echo "netlist: $@"
	@FLOW_DATABASE=$< FLOW_NETLIST_OUT=$@ $(LAYOUT) -log $@.log tests/write_netlist.tcl > /dev/null 2>&1 || \
	  (tail -n 20 $@.log; exit 1)

include tools/equivalence.mk

# ----------------------------------------------------------------------------
# Scan shift through every chain
# ----------------------------------------------------------------------------
# Each level's last netlist is final.v where it exists, else a netlist
# written from the placed database. The top runs with the slice's netlist,
# so that every chain through a slice is shifted from port to port.
SCAN        := $(BUILD)/scan_shift
SCAN_CELLS  := $(PLATFORM)/verilog/stdcell
SCAN_MODELS := tb/models/fakeram_256x128.sv

scan_netlist = $(if $(wildcard $(BUILD)/$(1)/final.v),$(BUILD)/$(1)/final.v,$(SCAN)/$(1)/place.v)

.PHONY: scan-shift scan-shift-bad

scan-shift: $(SCAN)/subid_slice/result $(SCAN)/subid_top/result

$(SCAN)/%/place.v: $(BUILD)/%/place.odb tests/scan_shift/write_netlist.tcl
	@mkdir -p $(dir $@)
	@echo "netlist: $@"
	@FLOW_DATABASE=$< FLOW_NETLIST=$@ $(LAYOUT) -log $(SCAN)/$*/netlist.log tests/scan_shift/write_netlist.tcl > /dev/null 2>&1 || \
	  (tail -n 20 $(SCAN)/$*/netlist.log; exit 1)

$(SCAN)/subid_slice/result: $(call scan_netlist,subid_slice) $(SLICE)/chains.txt FORCE
	$(call run_scan_shift,subid_slice,$(call scan_netlist,subid_slice),$(SLICE)/chains.txt,$(@D))

$(SCAN)/subid_top/result: $(call scan_netlist,subid_top) $(call scan_netlist,subid_slice) $(TOP)/chains.txt FORCE
	$(call run_scan_shift,subid_top,$(call scan_netlist,subid_top) $(call scan_netlist,subid_slice),$(TOP)/chains.txt,$(@D))

# The ECO revision's slice keeps the base's chains, with the generation
# register on one of them as a spare flip-flop.
.PHONY: scan-shift-eco

scan-shift-eco: $(SCAN)/subid_slice_eco/result

$(SCAN)/subid_slice_eco/result: $(SLICE_ECO)/final.v $(SLICE_ECO)/chains.txt FORCE
	$(call run_scan_shift,subid_slice,$(SLICE_ECO)/final.v,$(SLICE_ECO)/chains.txt,$(@D))

# A copy of the slice's netlist with one chain broken must fail.
scan-shift-bad: $(call scan_netlist,subid_slice) $(SLICE)/chains.txt
	@mkdir -p $(SCAN)/bad
	@python3 tests/cases/break_scan_chain.py --netlist $< --port "scan_in[2]" --out $(SCAN)/bad/subid_slice.v
	$(call run_scan_shift,subid_slice,$(SCAN)/bad/subid_slice.v,$(SLICE)/chains.txt,$(SCAN)/bad)

# Level, netlists, chain list, output folder. The run passes only with a
# zero exit and the final PASS line of the testbench.
define run_scan_shift
	@mkdir -p $(4)
	@echo "scan shift: $(1)"
	@python3 tests/scan_shift/generate.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
	  --chains $(3) --cells $(SCAN_CELLS) --models $(SCAN_MODELS) --out $(4) > $(4)/generate.log 2>&1 || \
	  (tail -n 20 $(4)/generate.log; grep -E "^FAIL" $(4)/generate.log > $(4)/result; exit 1)
	@$(call SIM_GATES,scan_shift_tb,$$(cat $(4)/sources)) > $(4)/simulation.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(4)/simulation.log | tee $(4)/result; \
	  [ $$status -eq 0 ] && grep -q "^PASS scan shift" $(4)/result
endef

# ----------------------------------------------------------------------------
# ECO counts
# ----------------------------------------------------------------------------
# Cells that the ECO revision adds and moves, from the base's and the ECO's
# routed DEFs; the top keeps its base layout and adds none. The bad input is
# the ECO DEF with 60 cells more and 300 moved, which must fail.
ECO_COUNTS := $(BUILD)/eco_counts

.PHONY: eco-counts eco-counts-bad

eco-counts: $(ECO_COUNTS)/result

$(ECO_COUNTS)/result: $(SLICE)/final.def $(SLICE_ECO)/final.def tests/eco_counts.py
	@mkdir -p $(@D)
	@python3 tests/eco_counts.py --slice-base $(SLICE)/final.def --slice-eco $(SLICE_ECO)/final.def > $(@D)/log; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(@D)/log | tee $@; exit $$status

eco-counts-bad: $(SLICE)/final.def $(SLICE_ECO)/final.def
	@mkdir -p $(ECO_COUNTS)
	@python3 tests/cases/eco_spoil_def.py $(SLICE_ECO)/final.def $(ECO_COUNTS)/spoiled.def 60 300
	@python3 tests/eco_counts.py --slice-base $(SLICE)/final.def --slice-eco $(ECO_COUNTS)/spoiled.def > $(ECO_COUNTS)/bad.log; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(ECO_COUNTS)/bad.log; exit $$status

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level to GDS and its views, then the sign-off command on the slice
# and the top of both revisions, each in full and in both modes, and the
# project's own checks. One inner make runs them side by side, SIGNOFF_JOBS
# at a time, each sign-off run on SIGNOFF_THREADS threads and each layout
# stage on its own four: a level's sign-off starts as soon as its layout and
# views are built, the slice's beside the top's layout. Every part runs, the
# target fails if any of them fails, and it prints its wall time.
SIGNOFF_OUT := $(BUILD)/signoff
SIGNOFF_LEVELS := subid_slice subid_top subid_slice_eco subid_top_eco
SIGNOFF_JOBS ?= 4
SIGNOFF_THREADS ?= 4
SIGNOFF_RUNS := $(addprefix signoff-,$(SIGNOFF_LEVELS))
OWN_CHECKS := targets flat-timing clock-skew equivalence scan-shift fourstate eco-counts

.PHONY: signoff signoff-checks power-sources signoff-sources $(SIGNOFF_RUNS)

# The top's feed points, where the chip's M8 straps cross its M7 straps, are
# a committed include of its sign-off configuration. power-sources writes
# them again, and signoff-sources fails if the committed copy differs from
# the DEF.
power-sources: $(TOP)/final.def
	python3 flow/subid_top/power_sources.py --def $< --out signoff/subid_top.sources.toml

signoff-sources: $(TOP)/final.def
	@mkdir -p $(SIGNOFF_OUT)
	@python3 flow/subid_top/power_sources.py --def $(TOP)/final.def --out $(SIGNOFF_OUT)/subid_top.sources.toml
	@cmp -s $(SIGNOFF_OUT)/subid_top.sources.toml signoff/subid_top.sources.toml || \
	  (echo "signoff: signoff/subid_top.sources.toml differs from the top's DEF; run make power-sources"; exit 1)

# The ECO revision's design files are the patched sources in build/eco, which
# its synthesis writes, and its size and equivalence checks read that
# synthesis. The top counts each slice's power from the slice's own run
# under build/signoff, so a top runs after its slice.
signoff-subid_slice:     slice-gds slice-views
signoff-subid_top:       top-gds signoff-sources signoff-subid_slice
signoff-subid_slice_eco: slice-eco-gds slice-eco-views slice-eco-synth
signoff-subid_top_eco:   top-eco-gds slice-eco-views slice-eco-synth signoff-subid_slice_eco

$(SIGNOFF_RUNS):
	@mkdir -p $(SIGNOFF_OUT)
	@echo "signoff: $(@:signoff-%=%) started $$(date -u +%H:%M)"
	@signoff run signoff/$(@:signoff-%=%).toml --out $(SIGNOFF_OUT)/$(@:signoff-%=%) -j $(SIGNOFF_THREADS) \
	  > $(SIGNOFF_OUT)/$(@:signoff-%=%).log 2>&1; \
	  status=$$?; echo "signoff: $(@:signoff-%=%) ended $$(date -u +%H:%M): $$(tail -n 1 $(SIGNOFF_OUT)/$(@:signoff-%=%).log)"; \
	  exit $$status

# The own checks take each level's last netlist, the routed one where it
# exists as make starts, so they run in a make of their own once every
# layout, view and hand-off file is built.
signoff-checks: handoff $(SLICE_VIEWS) $(SLICE_ECO_VIEWS)
	@$(MAKE) --no-print-directory -k $(OWN_CHECKS)

signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) $(SIGNOFF_RUNS) signoff-checks; \
	status=$$?; \
	echo "signoff: $$(( ($$(date +%s) - start + 59) / 60 )) minutes of wall time"; \
	exit $$status

# ----------------------------------------------------------------------------
# Reference model and integration checks
# ----------------------------------------------------------------------------
fill-test:
	@mkdir -p $(BUILD)/model
	$(SIM) model/subid_model_pkg.sv model/subid_fill_test.sv --top subid_fill_test \
	  > $(BUILD)/model/fill_test.log 2>&1 || (tail -n 20 $(BUILD)/model/fill_test.log; exit 1)
	@grep -E "^FIGURE|FILL TEST" $(BUILD)/model/fill_test.log

# ----------------------------------------------------------------------------
# Four-state simulation after reset
# ----------------------------------------------------------------------------
# Each level starts with every register unknown, and its control outputs must
# stay known from shortly after the reset pins fall. fourstate-bad runs the
# slice with a credit count that has no reset, and must fail.
FOURSTATE := $(BUILD)/fourstate

.PHONY: fourstate fourstate-bad

fourstate: $(FOURSTATE)/subid_slice.result $(FOURSTATE)/subid_top.result

$(FOURSTATE)/subid_slice.result: FORCE
	$(call run_fourstate,subid_slice,tests/fourstate/slice.f,fourstate_slice_tb)

$(FOURSTATE)/subid_top.result: FORCE
	$(call run_fourstate,subid_top,tests/fourstate/top.f,fourstate_top_tb)

fourstate-bad:
	@mkdir -p $(FOURSTATE)
	@sed 's|^rtl/subid_slice_merge.sv$$|tests/cases/fourstate_unreset_credits.sv|' tests/fourstate/slice.f \
	  > $(FOURSTATE)/unreset_credits.f
	$(call run_fourstate,unreset_credits,$(FOURSTATE)/unreset_credits.f,fourstate_slice_tb)

# A run passes only on a clean exit with its closing PASS line.
define run_fourstate
	@mkdir -p $(FOURSTATE)
	@echo "fourstate: $(1)"
	@$(call FOURSTATE_RUN,$(2),$(3)) > $(FOURSTATE)/$(1).log 2>&1; \
	  status=$$?; grep -E "(PASS|FAIL)" $(FOURSTATE)/$(1).log | tee $(FOURSTATE)/$(1).result; \
	  [ $$status -eq 0 ] && grep -q "^FOURSTATE PASS" $(FOURSTATE)/$(1).log
endef

# ----------------------------------------------------------------------------
# Testbench run outside the landing subset
# ----------------------------------------------------------------------------
# fill-bank fills one bank to its share of the usable capacity through the
# ring and looks every entry up, about 128,000 core cycles, too long for the
# landing subset. fill-bank-bad changes the expected subscriber index of one
# entry, and must fail.
BENCH_OUT := $(BUILD)/bench

.PHONY: fill-bank fill-bank-bad

fill-bank:
	$(call run_bench,fill_bank,+test=fill_bank)

fill-bank-bad:
	$(call run_bench,fill_bank_bad,+test=fill_bank +fill_corrupt=1000)

# bench-engines builds both levels and the testbench with one and with two
# engines a slice (SUBID_ENGINES_PER_SLICE, which sets subid_pkg's
# SLICE_ENGINES), and runs four-lookup traffic at full rate on each. Every result is checked
# against the model, and a run fails below the testbench's minimum rate.
ENGINES_RUNS := bench-engines-1 bench-engines-2

.PHONY: bench-engines $(ENGINES_RUNS)

bench-engines: $(ENGINES_RUNS)

$(ENGINES_RUNS): bench-engines-%:
	@mkdir -p $(BENCH_OUT)
	@python3 -c "import json; d = json.load(open('designs/subid_top.json')); \
	  print('\n'.join(['+define+SUBID_ENGINES_PER_SLICE=$*', 'tb/models/ICGx1_ASAP7_75t_R.sv', \
	  'tb/models/fakeram_256x128.sv'] + d['files'] + d['bench']['files']))" > $(BENCH_OUT)/engines_$*.f
	@echo "bench: engines_$*"
	@$(call FOURSTATE_RUN,$(BENCH_OUT)/engines_$*.f,subid_tb) +test=engines +period_ns=0.709 \
	  > $(BENCH_OUT)/engines_$*.log 2>&1; \
	  status=$$?; grep -E "^(engines|FIGURE|run |BENCH)" $(BENCH_OUT)/engines_$*.log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_OUT)/engines_$*.log)" = "BENCH PASS" ]

# A run passes only on a clean exit with the testbench's pass line last.
define run_bench
	@mkdir -p $(BENCH_OUT)
	@python3 -c "import json; d = json.load(open('designs/subid_top.json')); \
	  print('\n'.join(['tb/models/ICGx1_ASAP7_75t_R.sv', 'tb/models/fakeram_256x128.sv'] + d['files'] + d['bench']['files']))" \
	  > $(BENCH_OUT)/$(1).f
	@echo "bench: $(1)"
	@$(call FOURSTATE_RUN,$(BENCH_OUT)/$(1).f,subid_tb) $(2) +period_ns=0.709 > $(BENCH_OUT)/$(1).log 2>&1; \
	  status=$$?; grep -E "^(fill_bank|FIGURE|run |BENCH)" $(BENCH_OUT)/$(1).log; \
	  [ $$status -eq 0 ] && [ "$$(tail -n 1 $(BENCH_OUT)/$(1).log)" = "BENCH PASS" ]
endef

ci:
	bash tests/ci.sh

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:

# ----------------------------------------------------------------------------
# ECO revision sources
# ----------------------------------------------------------------------------
# The base RTL, testbench and model stay as they are. The ECO revision is a
# copy in build/eco with the patches of eco/ applied. A hunk that needs fuzz
# or is rejected stops the target.
ECO         := $(BUILD)/eco
ECO_PATCHES := eco/eco_a.patch eco/eco_b.patch eco/tb.patch

.PHONY: eco-sources

eco-sources: $(ECO_PATCHES) FORCE
	@rm -rf $(ECO)
	@mkdir -p $(ECO)
	@cp -r rtl tb model $(ECO)/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: $$patch"; \
	  patch -d $(ECO) -p1 --forward --batch --no-backup-if-mismatch -F 0 < $$patch > $(ECO)/patch.log 2>&1 || \
	    { cat $(ECO)/patch.log; echo "eco: $$patch does not apply cleanly"; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# ECO revision of the slice
# ----------------------------------------------------------------------------
# The ECO script edits a copy of the base's routed database, and the base's
# final, GDS and view steps then run on it in build/subid_slice_eco. The ECO
# RTL is synthesized with the base's script only to prove the result equal
# to it. ECO_LAYOUT_PATCHES names the RTL patches that the layout carries.
ECO_LAYOUT_PATCHES ?= eco/eco_a.patch eco/eco_b.patch

.PHONY: slice-eco slice-eco-synth slice-eco-gds

slice-eco:       $(SLICE_ECO)/final.odb
slice-eco-synth: $(SLICE_ECO_NETLIST)
slice-eco-gds:   $(SLICE_ECO)/final.gds

# The key holds the base RTL and the patches that make the ECO sources, which
# the recipe writes again before it reads them.
$(SYNTHDIR)/subid_slice_eco/synth.key: $(ECO_LAYOUT_PATCHES) FORCE
	@$(MAKE) --no-print-directory eco-sources ECO_PATCHES="$(ECO_LAYOUT_PATCHES) eco/tb.patch"
	$(call write_key,tools/synth.tcl designs/subid_slice_eco.json $(wildcard rtl/*.sv) $(ECO_LAYOUT_PATCHES) $(wildcard constraints/subid_slice/*.sdc))

$(SLICE_ECO_NETLIST): $(SYNTHDIR)/subid_slice_eco/synth.key
	@echo "synthesis: subid_slice_eco"
	@$(SYNTH) subid_slice_eco > $(SYNTHDIR)/subid_slice_eco/synth.log 2>&1 || \
	  (tail -n 30 $(SYNTHDIR)/subid_slice_eco/synth.log; exit 1)

$(SLICE_ECO)/%: export FLOW_RESULTS := $(SLICE_ECO)
$(SLICE_ECO)/%: export FLOW_BASE    := $(SLICE)
$(SLICE_ECO)/%: export FLOW_SDC     := $(SLICE_SDC)

# The chains are the base's, since new flip-flops are spares that already
# stand in them.
$(SLICE_ECO)/eco.key: $(SLICE)/final.odb FORCE
	$(call write_key,$(SLICE)/final.odb $(ECO_LAYOUT_PATCHES) $(SLICE_FLOW) flow/subid_slice/eco.tcl)

define run_eco_layout
	@echo "layout: subid_slice_eco $(1)"
	@$(LAYOUT) -log $(SLICE_ECO)/$(1).log flow/subid_slice/$(1).tcl > /dev/null 2>&1 || \
	  (tail -n 30 $(SLICE_ECO)/$(1).log; exit 1)
endef

$(SLICE_ECO)/route.odb: $(SLICE_ECO)/eco.key
	@cp $(SLICE)/chains.txt $(SLICE_ECO)/chains.txt
	$(call run_eco_layout,eco)

$(SLICE_ECO)/final.odb: $(SLICE_ECO)/route.odb flow/subid_slice/final.tcl
	$(call run_eco_layout,final)

$(SLICE_ECO)/final.def $(SLICE_ECO)/final.v $(SLICE_ECO)/final.sdc $(foreach corner,$(CORNERS),$(SLICE_ECO)/final_$(corner).spef): $(SLICE_ECO)/final.odb ;

$(SLICE_ECO)/final.gds: $(SLICE_ECO)/final.def flow/common/gds.py
	@echo "gds: subid_slice_eco"
	@$(PYTHON) flow/common/gds.py \
	  --def $(SLICE_ECO)/final.def \
	  --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(PLATFORM)/lef/fakeram_256x128.lef \
	  --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) \
	  --allow-empty fakeram_256x128 \
	  --out $@ > $(SLICE_ECO)/gds.log 2>&1 || (tail -n 20 $(SLICE_ECO)/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# GDS, LEF, netlist, and Liberty, SPEF and SDC for each corner and mode, of
# both revisions at both levels, in build/handoff/REVISION/LEVEL. The top is
# extracted at the slow and fast corners alone, so those two are handed off.
HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := slow fast
MODES           := func shift
TOP_ECO         := $(BUILD)/subid_top_eco

SLICE_ECO_VIEWS := $(SLICE_ECO)/subid_slice.lef $(foreach corner,$(CORNERS),$(SLICE_ECO)/subid_slice_$(corner).lib)
TOP_VIEWS       := $(TOP)/subid_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/subid_top_$(corner).lib)
TOP_ECO_VIEWS   := $(TOP_ECO)/subid_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_ECO)/subid_top_$(corner).lib)
MODE_SDC        := $(foreach folder,$(SLICE) $(SLICE_ECO) $(TOP),$(foreach mode,$(MODES),$(folder)/final_$(mode).sdc))

.PHONY: handoff slice-eco-views top-views top-eco-views top-eco-gds mode-sdc

slice-eco-views: $(SLICE_ECO_VIEWS) $(SLICE_ECO)/lef.check
top-views:       $(TOP_VIEWS)
top-eco-views:   $(TOP_ECO_VIEWS)
top-eco-gds:     $(TOP_ECO)/final.gds $(TOP_ECO)/final.def
mode-sdc:        $(MODE_SDC)

# Level, folder of its results, corner. Each corner is written in a session
# of its own, since a session with several corners loaded writes the slow
# corner's delays into the fast view.
define run_abstract
	@mkdir -p $(2)
	@echo "layout: $(notdir $(2)) abstract $(3)"
	@FLOW_CORNER=$(3) FLOW_VIEWS=$(2) $(LAYOUT) -log $(2)/abstract_$(3).log flow/$(1)/abstract.tcl > /dev/null 2>&1 || \
	  (tail -n 30 $(2)/abstract_$(3).log; exit 1)
endef

# Level, folder of its results, mode. The constraints are written from the
# routed database, with the reference pins of its own clock tree.
define run_mode_sdc
	@echo "layout: $(notdir $(2)) constraints $(3)"
	@FLOW_SDC=constraints/$(1)/$(3).sdc $(LAYOUT) -log $(2)/sdc_$(3).log flow/$(1)/sdc.tcl > /dev/null 2>&1 || \
	  (tail -n 30 $(2)/sdc_$(3).log; exit 1)
endef

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------
$(SLICE)/sdc.key: $(SLICE)/final.odb FORCE
	$(call write_key,$(SLICE)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(SLICE)/final_$(corner).spef) $(SLICE_FLOW) flow/subid_slice/sdc.tcl)

$(SLICE)/final_%.sdc: $(SLICE)/sdc.key
	$(call run_mode_sdc,subid_slice,$(SLICE),$*)

$(SLICE_ECO)/sdc.key: $(SLICE_ECO)/final.odb FORCE
	$(call write_key,$(SLICE_ECO)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(SLICE_ECO)/final_$(corner).spef) $(SLICE_FLOW) flow/subid_slice/sdc.tcl)

$(SLICE_ECO)/final_%.sdc: $(SLICE_ECO)/sdc.key
	$(call run_mode_sdc,subid_slice,$(SLICE_ECO),$*)

$(TOP)/sdc.key: $(TOP)/final.odb FORCE
	$(call write_key,$(TOP)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final_$(corner).spef) $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/sdc.tcl)

$(TOP)/final_%.sdc: $(TOP)/sdc.key
	$(call run_mode_sdc,subid_top,$(TOP),$*)

# ----------------------------------------------------------------------------
# ECO slice views
# ----------------------------------------------------------------------------
# The ECO slice's views come from its routed database by the base's script.
$(SLICE_ECO)/views.key: $(SLICE_ECO)/final.odb FORCE
	$(call write_key,$(SLICE_ECO)/final.odb $(foreach corner,$(CORNERS),$(SLICE_ECO)/final_$(corner).spef) $(SLICE_FLOW) flow/subid_slice/abstract.tcl)

$(SLICE_ECO)/subid_slice_%.lib: $(SLICE_ECO)/views.key
	$(call run_abstract,subid_slice,$(SLICE_ECO),$*)

$(SLICE_ECO)/subid_slice.lef: $(SLICE_ECO)/subid_slice_slow.lib

# The ECO moves no pin, so its abstract must equal the base's line for line,
# the tool's comment at the head aside. The top's ECO revision rests on that.
$(SLICE_ECO)/lef.check: $(SLICE)/subid_slice.lef $(SLICE_ECO)/subid_slice.lef
	@echo "check: ECO slice LEF against the base's"
	@grep -v '^#' $(SLICE)/subid_slice.lef > $@.base
	@grep -v '^#' $(SLICE_ECO)/subid_slice.lef | diff $@.base - > $@.diff || \
	  (rm -f $@ $@.base; head -n 20 $@.diff; echo "FAIL the ECO slice's LEF differs from the base's, see $@.diff"; exit 1)
	@rm -f $@.base $@.diff
	@echo "PASS the ECO slice's LEF equals the base's" | tee $@

# ----------------------------------------------------------------------------
# Top views
# ----------------------------------------------------------------------------
$(TOP)/views.key: $(TOP)/final.odb FORCE
	$(call write_key,$(TOP)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final_$(corner).spef) $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/abstract.tcl)

$(TOP)/subid_top_%.lib: $(TOP)/views.key
	$(call run_abstract,subid_top,$(TOP),$*)

$(TOP)/subid_top.lef: $(TOP)/subid_top_slow.lib

# ----------------------------------------------------------------------------
# ECO revision of the top
# ----------------------------------------------------------------------------
# ECO B adds no top port and the top's RTL is the same in both revisions, so
# the top's ECO revision is the base top's routed database with the ECO
# slice inside. Its netlist, DEF, SPEF and SDC are the base top's. Its GDS
# merges the ECO slice's GDS, and its timing views are written with the ECO
# slice's views.
$(TOP_ECO)/%: export FLOW_RESULTS := $(TOP)
$(TOP_ECO)/%: export FLOW_BLOCKS  := $(SLICE_ECO)
$(TOP_ECO)/%: export FLOW_SDC     := $(TOP_SDC)

$(TOP_ECO)/views.key: $(TOP)/final.odb $(SLICE_ECO_VIEWS) FORCE
	$(call write_key,$(TOP)/final.odb $(foreach corner,$(HANDOFF_CORNERS),$(TOP)/final_$(corner).spef) $(SLICE_ECO_VIEWS) $(TOP_FLOW) flow/subid_top/abstract.tcl)

$(TOP_ECO)/subid_top_%.lib: $(TOP_ECO)/views.key | $(SLICE_ECO)/lef.check
	$(call run_abstract,subid_top,$(TOP_ECO),$*)

$(TOP_ECO)/subid_top.lef: $(TOP_ECO)/subid_top_slow.lib

$(TOP_ECO)/final.def: $(TOP)/final.def
	@mkdir -p $(@D) && cp $< $@

$(TOP_ECO)/final.gds: $(TOP)/final.def $(SLICE_ECO)/final.gds flow/common/gds.py | $(SLICE_ECO)/lef.check
	@mkdir -p $(TOP_ECO)
	@echo "gds: subid_top, ECO revision"
	@$(PYTHON) flow/common/gds.py \
	  --def $(TOP)/final.def \
	  --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(abspath $(SLICE_ECO)/subid_slice.lef) \
	  --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(SLICE_ECO)/final.gds \
	  --allow-empty fakeram_256x128 \
	  --out $@ > $(TOP_ECO)/gds.log 2>&1 || (tail -n 20 $(TOP_ECO)/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Collection
# ----------------------------------------------------------------------------
# Revision, level: the files handed off for that level
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(2)/$(2), .gds .lef .v \
                  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                  $(foreach mode,$(MODES),_$(mode).sdc))

# Revision, level, folder of its GDS and views, folder of its netlist, SPEF
# and constraints
define handoff_rules
$(HANDOFF)/$(1)/$(2)/$(2).gds:    $(3)/final.gds    ; $$(copy_gds)
$(HANDOFF)/$(1)/$(2)/$(2).lef:    $(3)/$(2).lef     ; $$(copy_view)
$(HANDOFF)/$(1)/$(2)/$(2)_%.lib:  $(3)/$(2)_%.lib   ; $$(copy_view)
$(HANDOFF)/$(1)/$(2)/$(2).v:      $(4)/final.v      ; $$(copy_view)
$(HANDOFF)/$(1)/$(2)/$(2)_%.spef: $(4)/final_%.spef ; $$(copy_view)
$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc:  $(4)/final_%.sdc  ; $$(copy_view)
endef

copy_view = @mkdir -p $(@D) && cp $< $@

# A top's GDS is handed off only where the slice has a drawing in it.
define copy_gds
	@mkdir -p $(@D) && cp $< $@
	@$(PYTHON) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  cell = layout.cell('subid_slice'); sys.exit(0 if cell and not cell.is_empty() else 1)" $@ || \
	  (rm -f $@; echo "FAIL $< holds no drawing of subid_slice; delete it and make top-gds"; exit 1)
endef

$(eval $(call handoff_rules,base,subid_slice,$(SLICE),$(SLICE)))
$(eval $(call handoff_rules,base,subid_top,$(TOP),$(TOP)))
$(eval $(call handoff_rules,eco,subid_slice,$(SLICE_ECO),$(SLICE_ECO)))
$(eval $(call handoff_rules,eco,subid_top,$(TOP_ECO),$(TOP)))

$(HANDOFF)/eco/subid_slice/subid_slice.lef: | $(SLICE_ECO)/lef.check

handoff: $(foreach revision,base eco,$(foreach level,subid_slice subid_top,$(call handoff_files,$(revision),$(level))))
	@cd $(HANDOFF) && find . -type f | sort | xargs ls -l | awk '{ printf "%12d  %s\n", $$5, $$9 }'
