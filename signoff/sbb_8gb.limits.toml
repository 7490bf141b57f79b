# seam bandwidth balancer, 8 GB window derivative at 1.25 GHz
# Clocks, modes, uncertainties and port budgets are those of the 1.25 GHz
# grade of the 4 GB block. The budgets stay in picoseconds, because the chip's
# wires and the neighbours' logic behind them do not shrink with the clock.
kind = "block"
kit = "asap7"

# ceiling at twice the planned 58,000 placed cells
cells = 116000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sram power taken for static ir drop, scaled from 1.0 GHz by the clock; the
# 256x256 takes the 1.0 GHz figures' 0.5 mW and 1.5 mW for each 64 bits
[power]
macro_mw.fakeram_256x128 = 4.375
macro_mw.fakeram7_256x256 = 8.125

# core clock, 1.25 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.030]

# axi clock, divided by two from clk, 625 MHz
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.030]

# scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# fabric requests, responses and completions
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# memory-controller occupancy
[[timing.port]]
name = "occ_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# seam throttle
[[timing.port]]
name = "seam_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# copy engine
[[timing.port]]
name = "cpy_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# axi4-lite, against axi_clk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# two lookups a cycle, from the workload run's FIGURE lookups_per_kcycle
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 2000

# outline fixed at rtl freeze: die 279.018 x 187.38 um (core 274.698 x 183.06
# um at 52% starting utilization, 3:2)
[[goal]]
figure = "die_area_um2"
min = 52282
max = 52283
