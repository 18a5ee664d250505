# ============================================================================
# subid_slice_eco.toml : sign-off of the ECO revision of the hardened slice
# ============================================================================

include = "signoff/subid_slice.limits.toml"
# The ECO revision's RTL and testbench are the patched copy that make
# eco-sources writes, and its layout is the ECO script's edit of the base's
# routed slice (make slice-eco slice-eco-gds). files.synth is the ECO RTL's
# own synthesis, to which the ECO layout is proven equal.
design  = "designs/subid_slice_eco.json"

[files]
synth = "build/synth/subid_slice_eco/synth.v"
def   = "build/subid_slice_eco/final.def"
gds   = "build/subid_slice_eco/final.gds"

# ----------------------------------------------------------------------------
# Frozen against the base
# ----------------------------------------------------------------------------
# The netlist and logic change by design. The ECO's own cells are new, and
# fill is taken out for them and put back, so no base cell is moved or
# removed and nothing needs an exception.
[frozen]
start  = "build/subid_slice/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO adds gates on free sites with every base cell locked, and adds no flip-flop"
