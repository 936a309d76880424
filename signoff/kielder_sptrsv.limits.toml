kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power for static drop
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_128x64 = 2.0, fakeram7_256x32 = 1.0 }

# core clock
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# fabric clock
[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# matrix stream
[[timing.port]]
name = "mat_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# solution stream
[[timing.port]]
name = "sol_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# ahb-lite
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# sustained update rate on the workload tile
[[goal]]
figure = "bench_updates_per_kcycle"
min = 2600

# outline at RTL freeze: 4:3 at 52% of the synthesized cells and macros, 196.20 x 147.15 um
[[goal]]
figure = "die_area_um2"
max = 28871
