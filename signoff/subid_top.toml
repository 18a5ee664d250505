# ============================================================================
# subid_top.toml : sign-off configuration of the top level
# ============================================================================

include = ["signoff/subid_top.limits.toml", "signoff/subid_top.sources.toml"]
design  = "designs/subid_top.json"

# The timing audit that the constraint, SDC, clock and exception checks
# share ran past its time-out of 60 minutes at patience 3 on the routed
# top, in func at SS and again in shift at SS (run 22); patience 8 gives it
# 160 minutes.
patience = 8

# The slice's abstract and timing views, as its layout writes them
[vars]
slice_views = "build/subid_slice"

[files]
synth = "build/synth/subid_top/synth.v"
def   = "build/subid_top/final.def"
gds   = "build/subid_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/subid_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/subid_top/shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets in shift and of the scan ports
# ----------------------------------------------------------------------------
# Shift keeps the functional budgets. In the functional mode the scan ports
# keep 10% of the period outside: scan enable is held low there, so they
# carry no data, and the budget bounds only the top's wires between a port
# and a slice's chain. With 30% outside these wires missed setup by up to
# 110 ps after the clock tree, because a slice's clock pin stands about
# 300 ps ahead of the top's registers (run 14). Shift keeps 3 ns.
[[timing.port]]
name      = ["desc_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.461]
output_ns = [0.0, 0.461]

[[timing.port]]
name      = ["result_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name      = ["punt_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.071]
output_ns = [0.0, 0.071]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "subid_slice"
lef  = "$slice_views/subid_slice.lef"
gds  = "build/subid_slice/final.gds"
lib  = { slow = "$slice_views/subid_slice_slow.lib", typical = "$slice_views/subid_slice_typical.lib", fast = "$slice_views/subid_slice_fast.lib" }

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "each reset pin enters a two-stage synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request"]
reason = "handshake request from the ring node into the core domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_file.acknowledge", "u_reg_file.table_ready_out"]
reason = "handshake acknowledge and table ready from the core domain into the ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset.core_reset", "u_reset.ring_reset"]
reason = "each domain's reset synchronized into the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_write", "u_ring_node.held_address", "u_ring_node.held_data"]
reason = "request payload held from the start of a request until its acknowledge is seen"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_file.response_payload"]
reason = "response payload held from before the acknowledge until the request falls"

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
names  = ["desc_data[562]", "desc_data[563]", "desc_data[564]", "desc_data[565]", "desc_data[566]", "desc_data[567]", "desc_data[568]", "desc_data[569]", "desc_data[570]", "desc_data[571]", "desc_data[572]", "desc_data[573]", "desc_data[574]", "desc_data[575]"]
reason = "the descriptor's 14 reserved bits, which the interface specification marks as ignored"
