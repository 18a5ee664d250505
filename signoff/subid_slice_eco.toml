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
reason = "the ECO adds gates on free sites with every base cell locked, and takes a spare flip-flop, already a clock leaf, for its one new register"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/subid_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/subid_slice/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each data port is registered at the slice edge, so the slice keeps 30% of
# the period for its buffer and register and leaves 70% to the top.
[[timing.port]]
name      = ["tap_*", "lookup_*", "bank_*", "engine_result_*", "cfg_*", "credit_return*"]
input_ns  = [0.020, 0.496]
output_ns = [0.0, 0.496]

[[timing.port]]
name     = ["rst_n", "slice_id*"]
input_ns = [0.0, 0.354]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.354]
output_ns = [0.0, 0.354]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and chains stitched after placement"

# ----------------------------------------------------------------------------
# Inputs left unread
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["lookup_rsp_data[0]"]
reason = "the entry's spare bit, returned with every response and unused in the base design; the generation-bit ECO compares it"

[[allow]]
what   = "unread_input"
names  = ["tap_data[22]", "tap_data[23]", "tap_data[24]", "tap_data[26]", "tap_data[27]", "tap_data[28]", "tap_data[29]"]
reason = "descriptor flags that classification does not read: outer tag and inner tag present, DHCP, and the four reserved flags"
