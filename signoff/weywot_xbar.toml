# ----------------------------------------------------------------------------
# weywot_xbar.toml : sign-off configuration of the flat block
# ----------------------------------------------------------------------------
include = "signoff/weywot_xbar.limits.toml"
design  = "design.json"
patience = 4

# ============================================================================
# Layout
# ============================================================================
[files]
synth = "build/flow/synth.v"
odb   = "build/flow/trim.odb"
gds   = "build/flow/final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Memories
# ============================================================================
[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram_32x46"

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched after global placement, and the RTL ties scan_out low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches carry shift data from one clock tree to the next"

[[allow]]
what   = "unread_input"
names  = ["s_axi_arprot", "s_axi_awprot"]
reason = "the register file ignores the AXI protection attributes (Weywot-XBAR interface, 2.3)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so the low response bit is always 0 (Weywot-XBAR interface, 2.3)"

# ============================================================================
# Crossings
# ============================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "chip reset, asserted asynchronously and released through the synchronizer in xbar_reset"
