# ============================================================================
# gusto_dpi.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/gusto_dpi.limits.toml"
design = "designs/gusto_dpi.json"

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]
