# ============================================================================
# Makefile : synthesis, layout stages, block views and pictures
# ============================================================================

include tools/flow.mk

BUILD    ?= build
PYTHON   ?= $(or $(PYTHON_EXE),python3)
PLATFORM ?= $(FLOW_HOME)/platforms/asap7
SYNTHDIR := $(BUILD)/synth
SLICE    := $(BUILD)/subid_slice
TOP      := $(BUILD)/subid_top

SLICE_NETLIST ?= $(SYNTHDIR)/subid_slice/synth.v
TOP_NETLIST   ?= $(SYNTHDIR)/subid_top/synth.v
SLICE_SDC     := constraints/subid_slice/func.sdc
TOP_SDC       := constraints/subid_top/func.sdc

CORNERS     := slow fast typical
SLICE_VIEWS := $(SLICE)/subid_slice.lef $(foreach corner,$(CORNERS),$(SLICE)/subid_slice_$(corner).lib)

COMMON_FLOW := $(sort $(wildcard flow/common/*.tcl)) tools/flow.mk
SLICE_FLOW  := $(COMMON_FLOW) flow/subid_slice/setup.tcl $(wildcard constraints/subid_slice/*.sdc)
TOP_FLOW    := $(COMMON_FLOW) flow/subid_top/setup.tcl $(wildcard constraints/subid_top/*.sdc)

export FLOW_PLATFORM := $(PLATFORM)

.PHONY: all synth slice-floorplan slice-place slice-views top-floorplan top-place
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

# One session a corner, since a session with several corners loaded writes
# the slow corner's delays into the fast view.
$(SLICE)/views.key: $(SLICE)/place.odb FORCE
	$(call write_key,$(SLICE)/place.odb $(SLICE_FLOW) flow/subid_slice/abstract.tcl)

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
	$(call write_key,$(TOP)/floorplan.odb $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/place.tcl)

$(TOP)/place.odb: $(TOP)/place.key
	$(call run_layout,subid_top,place)

top-cts: $(TOP)/cts.odb

$(TOP)/cts.key: $(TOP)/place.odb FORCE
	$(call write_key,$(TOP)/place.odb $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/cts.tcl)

$(TOP)/cts.odb: $(TOP)/cts.key
	$(call run_layout,subid_top,cts)

top-route: $(TOP)/route.odb

$(TOP)/route.key: $(TOP)/cts.odb FORCE
	$(call write_key,$(TOP)/cts.odb $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/route.tcl)

$(TOP)/route.odb: $(TOP)/route.key
	$(call run_layout,subid_top,route)

top-final: $(TOP)/final.odb

$(TOP)/final.key: $(TOP)/route.odb FORCE
	$(call write_key,$(TOP)/route.odb $(SLICE_VIEWS) $(TOP_FLOW) flow/subid_top/final.tcl)

$(TOP)/final.odb: $(TOP)/final.key
	$(call run_layout,subid_top,final)

$(TOP)/final.v $(TOP)/final.def $(TOP)/final_slow.spef $(TOP)/final_fast.spef: $(TOP)/final.odb

# ----------------------------------------------------------------------------
# Top GDS
# ----------------------------------------------------------------------------
# The slices take their drawing from the slice's GDS. Until that exists they
# stay empty cells and the merge says so. The kit has no layout for the
# table SRAM inside them.
SLICE_GDS := $(wildcard $(SLICE)/final.gds)

top-gds: $(TOP)/final.gds

$(TOP)/final.gds: $(TOP)/final.def $(SLICE_GDS) flow/common/gds.py
	@echo "gds: subid_top$(if $(SLICE_GDS),, without the slice's GDS)"
	@$(PYTHON) flow/common/gds.py \
	  --def $(TOP)/final.def \
	  --tech $(PLATFORM)/KLayout/asap7.lyt \
	  --lef $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach flavour,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(abspath $(SLICE)/subid_slice.lef) \
	  --gds $(foreach flavour,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(SLICE_GDS) \
	  --allow-empty fakeram_256x128 $(if $(SLICE_GDS),,subid_slice) \
	  --out $@ > $(TOP)/gds.log 2>&1 || (tail -n 20 $(TOP)/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
PICTURES := $(SLICE)/floorplan.png $(SLICE)/place.png $(TOP)/floorplan.png $(TOP)/place.png

pictures: $(PICTURES)

$(BUILD)/%/floorplan.png: export FLOW_VIEW := grid
$(BUILD)/%/place.png:     export FLOW_VIEW := cells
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
SLICE_CHECKS := slvt utilization pin_sides routing_layers
TOP_CHECKS   := slvt channels pin_sides routing_layers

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
# Reference model and integration checks
# ----------------------------------------------------------------------------
fill-test:
	@mkdir -p $(BUILD)/model
	$(SIM) model/subid_model_pkg.sv model/subid_fill_test.sv --top subid_fill_test \
	  > $(BUILD)/model/fill_test.log 2>&1 || (tail -n 20 $(BUILD)/model/fill_test.log; exit 1)
	@grep -E "^FIGURE|FILL TEST" $(BUILD)/model/fill_test.log

ci:
	bash tests/ci.sh

clean:
	rm -rf $(SLICE) $(TOP)

FORCE:
