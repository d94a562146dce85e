# ============================================================================
# gusto_engine_reve.toml
# Sign-off configuration of the engine, revision E
# ============================================================================

include = "signoff/gusto_engine_reve.limits.toml"
name    = "gusto_engine-reve"
design  = "designs/gusto_engine_reve.json"

# Revision E is revision D's function at a core period of 1.000 ns, built
# afresh from its own RTL and proved against its own synthesis.

[files]
synth = "build/flow/gusto_engine/results/asap7/gusto_engine/reve/1_2_yosys.v"
odb   = "build/flow/gusto_engine/results/asap7/gusto_engine/reve/6_final.odb"
gds   = "build/flow/gusto_engine/results/asap7/gusto_engine/reve/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gusto_engine_reve/func.sdc"]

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
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.4]

# Budgets derived from the flat paths at 1.000 ns (Specification, section 11)
[[timing.port]]
name = "cfg_wdata*"
modes = ["func"]
input_ns = [0.0, 0.32]

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = "in_flow*"
modes = ["func"]
input_ns = [0.0, 0.34]

[[timing.port]]
name = "cfg_write"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "ev_ready"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "cfg_addr*"
modes = ["func"]
input_ns = [0.0, 0.52]

[[timing.port]]
name = "busy"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [0.0, 0.6]

[[timing.port]]
name = "ev_valid"
modes = ["func"]
output_ns = [0.0, 0.62]

[[timing.port]]
name = "cfg_ready"
modes = ["func"]
output_ns = [0.0, 0.57]

[[timing.port]]
name = "cfg_rdata*"
modes = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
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

# Power on the workload at TT and 1.0 GHz. The part runs within the board
# power of revisions A to C, so the bound is release 1.1's figure at
# 900 MHz. Revision D drew 17.16 mW, of which 10.0 mW (the specification's
# macro power) and 0.57 mW of leakage do not scale with the clock:
#   (17.16 - 10.0 - 0.57) x 1.111 + 10.57 = 17.9 mW expected
#   20.96 mW allowed, so about 3 mW for upsizing and faster cells
[[goal]]
figure = "power_mw"
max    = 20.96
