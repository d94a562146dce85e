kind = "block"
kit = "asap7"
cells = 14000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "fabric_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ev_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_literal_bytes_per_kcycle"
min = 950

[[goal]]
figure = "bench_short_copy_bytes_per_kcycle"
min = 950

[[goal]]
figure = "bench_skip_bytes_per_kcycle"
min = 6000

# Outline at the starting utilization of 52%: the frozen netlists' cells and
# macros of both levels (2 x (5,253 + 8,740) + about 650 um2) over a core of
# about 55,070 um2, at 1.5 to 1 with 2.16 um margins
[[goal]]
figure = "die_area_um2"
max = 57200
