# ============================================================================
# flow.mk : tool names and command lines for synthesis and layout
# ============================================================================

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# gatesyn tools/synth.tcl LEVEL [BLOCK_LIB] writes build/synth/LEVEL/.
SYNTH_TOOL     := gatesyn
SYNTH          := $(SYNTH_TOOL) tools/synth.tcl

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# laypnr runs the OpenROAD scripts of flow/ in one session each.
LAYOUT_TOOL    := laypnr
LAYOUT_THREADS := 4
LAYOUT         := $(LAYOUT_TOOL) -no_splash -threads $(LAYOUT_THREADS) -exit

# Steps that need laypnr's own commands, sourced by each level's setup
export FLOW_HOOKS := tools/layout_hooks.tcl

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# laypnr draws no pictures: OpenROAD reads the DEF and draws it offscreen.
PICTURE_TOOL   := openroad
PICTURE        := QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -no_splash -threads 1 -exit

# ----------------------------------------------------------------------------
# Versions
# ----------------------------------------------------------------------------
# Part of every stage key, so that a new tool redoes the stages it runs.
TOOL_VERSIONS   = $(shell $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) --version)

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The reference model's fill test runs in the four-state simulator.
SIM_TOOL       := poppy
SIM            := $(SIM_TOOL) sim

# Netlists run with the kit's cell models, which carry no delays, so their
# timing paths and checks are turned off: $(call SIM_GATES,TOP,FILES).
SIM_GATES       = $(SIM_TOOL) sim -nospecify --top $(1) $(2)

# $(call FOURSTATE_RUN,FILE_LIST,TOP) runs a testbench in four states, with
# every register unknown at the start, on two threads and a fixed seed.
SIM_THREADS    := 2
FOURSTATE_RUN   = $(SIM) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1 -f $(1) --top $(2)
