# ============================================================================
# atikokan_cat.toml    Sign-off configuration of the flat block
# ============================================================================

include  = ["signoff/atikokan_cat.limits.toml", "signoff/power_sources.toml"]
design   = "design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# The signed-off layout is the second timing round's. The ECO stage reads the
# parasitics of a run on the finished block (-D layout=final), and the round
# those of a run on the ECO stage's layout (-D layout=eco).
[vars]
layout = "round"

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/$layout.odb"
gds   = "build/flow/$layout.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement; functional mode holds scan_en low"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot"]
reason = "registers are word aligned, so address bits 1 and 0 are ignored, and the protection attributes are accepted and ignored (interface specification, section 4.1)"

[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (00) or SLVERR (10), so bit 0 of each response is always 0 (interface specification, section 4.1)"
