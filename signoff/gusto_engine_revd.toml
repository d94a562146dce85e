# ============================================================================
# gusto_engine_revd.toml
# Sign-off configuration of the engine, revision D
# ============================================================================

include = "signoff/gusto_engine.limits.toml"
name    = "gusto_engine-revd"
design  = "designs/gusto_engine_revd.json"

# Revision D is an all-layer stepping with revision C's function, so its
# layout is built afresh and proved against its own synthesis.

[files]
synth = "build/flow/gusto_engine/results/asap7/gusto_engine/revd/1_2_yosys.v"
odb   = "build/flow/gusto_engine/results/asap7/gusto_engine/revd/6_final.odb"
gds   = "build/flow/gusto_engine/results/asap7/gusto_engine/revd/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gusto_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gusto_engine/shift.sdc"]

# The engine's port budgets are the top's share: inputs leave top registers
# and cross the band, outputs reach top registers (see its func.sdc).
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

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

# The engine field of an event (bits 59:58) is filled in by the top's merge,
# and the type codes 1 to 3 leave bits 63:62 at zero.
[[allow]]
what = "constant_output"
names = ["ev_data[58]", "ev_data[59]", "ev_data[62]", "ev_data[63]"]
reason = "event bits that the engine leaves at zero: the top writes the engine number, and every type code is below 4"

# Register accesses are whole words, so the byte offset is not decoded
[[allow]]
what = "unread_input"
names = ["cfg_addr[0]", "cfg_addr[1]"]
reason = "configuration accesses are 32-bit words, so the two byte-offset bits are not decoded"

# Power on the workload at TT. Release 1.1 drew 20.96 mW, of which the
# specification's 3 mW per 256x256 macro and 1 mW per 128x64 macro (10.0 mW)
# cannot move. The rest, 10.96 mW, is to fall by at least 27%:
#   10.96 x 0.73 + 10.0 = 18.0 mW
[[goal]]
figure = "power_mw"
max    = 18.0
