# ============================================================================
# equivalence.mk : equivalence of each level's netlists to the RTL
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
EQCHECK_THREADS := 4
EQCHECK_WALL    := 3600
EQCHECK         := python3 tools/eqcheck_job.py --threads $(EQCHECK_THREADS) --wall $(EQCHECK_WALL)
EQUIVALENCE     := $(BUILD)/equivalence
EQCHECK_INPUTS  := tools/eqcheck_job.py $(wildcard rtl/*.sv designs/*.json)

# The routed netlist where the route has written one, else the placed one.
SLICE_LAYOUT_NETLIST = $(if $(wildcard $(SLICE)/final.v),$(SLICE)/final.v,$(SLICE)/place.v)
TOP_LAYOUT_NETLIST   = $(if $(wildcard $(TOP)/final.v),$(TOP)/final.v,$(TOP)/place.v)

.PHONY: equivalence equivalence-bad

equivalence: $(EQUIVALENCE)/subid_slice/synth.pass $(EQUIVALENCE)/subid_slice/layout.pass \
         $(EQUIVALENCE)/subid_top/synth.pass $(EQUIVALENCE)/subid_top/layout.pass
	@cat $^

# A pass is recorded only on exit 0, so a failed or unanswered proof runs
# again on the next call.
define prove
	@echo "equivalence: $(1) $(2)"
	@$(EQCHECK) --level $(1) --netlist $(3) --stages $(SYNTHDIR)/$(1)/stages --out $(EQUIVALENCE)/$(1)/$(2) $(4)
	@cp $(EQUIVALENCE)/$(1)/$(2)/result $@
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
$(EQUIVALENCE)/subid_slice/synth.pass: $(SLICE_NETLIST) $(EQCHECK_INPUTS)
	$(call prove,subid_slice,synth,$<,)

$(EQUIVALENCE)/subid_slice/layout.pass: $(SLICE_LAYOUT_NETLIST) $(EQCHECK_INPUTS)
	$(call prove,subid_slice,layout,$<,--scan-chains)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# Each slice is a box of the slice's slow view, compared at its pins.
$(EQUIVALENCE)/subid_top/synth.pass: $(TOP_NETLIST) $(SLICE)/subid_slice_slow.lib $(EQCHECK_INPUTS)
	$(call prove,subid_top,synth,$<,--block-lib $(SLICE)/subid_slice_slow.lib)

# The placed netlist is proven equal to the RTL, and the routed netlist equal
# to the placed one, whose registers it keeps by name. Proven against the
# RTL directly, the netlist after the tree gave no answer in 900 s.
$(EQUIVALENCE)/subid_top/place.pass: $(TOP)/place.v $(SLICE)/subid_slice_slow.lib $(EQCHECK_INPUTS)
	$(call prove,subid_top,place,$<,--block-lib $(SLICE)/subid_slice_slow.lib --scan-chains)

ifeq ($(TOP_LAYOUT_NETLIST),$(TOP)/final.v)
$(EQUIVALENCE)/subid_top/layout.pass: $(TOP)/final.v $(EQUIVALENCE)/subid_top/place.pass
	$(call prove,subid_top,layout,$<,--block-lib $(SLICE)/subid_slice_slow.lib --scan-chains --golden-netlist $(TOP)/place.v)
else
$(EQUIVALENCE)/subid_top/layout.pass: $(EQUIVALENCE)/subid_top/place.pass
	@cp $< $@
endif

# ----------------------------------------------------------------------------
# Bad input
# ----------------------------------------------------------------------------
# A copy of the slice's layout netlist with two inputs of one gate swapped.
# The proof must end in "not equivalent" (exit 1), so this target fails.
equivalence-bad: $(SLICE_LAYOUT_NETLIST)
	@mkdir -p $(EQUIVALENCE)/bad
	@python3 tests/cases/swap_gate_inputs.py $< $(EQUIVALENCE)/bad/swapped.v
	@$(EQCHECK) --level subid_slice --netlist $(EQUIVALENCE)/bad/swapped.v --stages $(SYNTHDIR)/subid_slice/stages \
	  --out $(EQUIVALENCE)/bad/subid_slice --scan-chains

# ----------------------------------------------------------------------------
# ECO revision of the slice
# ----------------------------------------------------------------------------
# The ECO RTL's own synthesis is proven equal to the patched RTL, and the
# ECO layout's netlist equal to that synthesis. The layout's gates come from
# the base's synthesis, whose hints do not fit the patched RTL, and the
# direct proof had no answer after 444 s. The layout's step starts both
# netlists from rst_n low: from any power-up state it found no relation
# between the registers and ended without an answer in about 60 s.
.PHONY: equivalence-eco equivalence-eco-bad

equivalence-eco: $(EQUIVALENCE)/subid_slice_eco/synth.pass $(EQUIVALENCE)/subid_slice_eco/layout.pass
	@cat $^

ECO_EQCHECK := $(EQCHECK) --level subid_slice --design designs/subid_slice_eco.json --stages $(SYNTHDIR)/subid_slice_eco/stages
ECO_RESET   := --reset rst_n=0 --reset-cycles 2

$(EQUIVALENCE)/subid_slice_eco/synth.pass: $(SLICE_ECO_NETLIST) $(EQCHECK_INPUTS) designs/subid_slice_eco.json
	@echo "equivalence: subid_slice_eco synth"
	@$(ECO_EQCHECK) --netlist $< --out $(EQUIVALENCE)/subid_slice_eco/synth
	@cp $(EQUIVALENCE)/subid_slice_eco/synth/result $@

$(EQUIVALENCE)/subid_slice_eco/layout.pass: $(SLICE_ECO)/final.v $(EQUIVALENCE)/subid_slice_eco/synth.pass
	@echo "equivalence: subid_slice_eco layout"
	@$(ECO_EQCHECK) --netlist $< --golden-netlist $(SLICE_ECO_NETLIST) --out $(EQUIVALENCE)/subid_slice_eco/layout --scan-chains $(ECO_RESET)
	@cp $(EQUIVALENCE)/subid_slice_eco/layout/result $@

# The ECO layout against the base's synthesis must end in "not equivalent"
# (exit 1), so this target fails.
equivalence-eco-bad: $(SLICE_ECO)/final.v
	@$(ECO_EQCHECK) --netlist $< --golden-netlist $(SLICE_NETLIST) --out $(EQUIVALENCE)/subid_slice_eco/bad --scan-chains $(ECO_RESET)
