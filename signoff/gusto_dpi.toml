# ============================================================================
# gusto_dpi.toml
# Sign-off configuration of the top level
# ============================================================================

include = "signoff/gusto_dpi.limits.toml"
design = "designs/gusto_dpi.json"

[files]
synth = "build/flow/gusto_dpi/results/asap7/gusto_dpi/base/1_2_yosys.v"
odb   = "build/flow/gusto_dpi/results/asap7/gusto_dpi/base/6_final.odb"
gds   = "build/flow/gusto_dpi/results/asap7/gusto_dpi/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gusto_dpi/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gusto_dpi/shift.sdc"]

# scan ports carry no budget in the specification; the top gives them one
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[macro]]
name = "gusto_engine"
lef = "build/flow/gusto_engine/results/asap7/gusto_engine/base/gusto_engine.lef"
lib = { SS = "build/flow/gusto_engine/results/asap7/gusto_engine/base/gusto_engine_ss.lib", FF = "build/flow/gusto_engine/results/asap7/gusto_engine/base/gusto_engine_ff.lib", TT = "build/flow/gusto_engine/results/asap7/gusto_engine/base/gusto_engine_tt.lib" }

[[macro]]
name = "fakeram7_256x256"
model = ["tb/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"
