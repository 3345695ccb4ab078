# ============================================================================
# atikokan_cat_eco.toml    Sign-off of release 1.1, the error-log ECO
# ============================================================================

include  = ["signoff/atikokan_cat.limits.toml", "signoff/power_sources.toml",
            "signoff/atikokan_cat_eco.frozen.toml"]
design   = "eco/design.json"
patience = 4

related_clocks = [["clk", "axi_clk"]]

# The patched layout is the timing round's. The round itself reads the
# parasitics of a run on the routed patch, made with -D layout=routed.
[vars]
layout = "final"

[files]
synth = "build/patch/flow/synth.v"
odb   = "build/patch/$layout.odb"
gds   = "build/patch/$layout.gds"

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
reason = "scan flops are swapped and chains stitched after placement, and the patch's flops are stitched into them; functional mode holds scan_en low"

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
