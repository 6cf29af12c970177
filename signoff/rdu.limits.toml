# Moorhen-RDU sign-off limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                  # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3.0               # static drop per rail

[routing]
top_layer = "M7"                # signals and clocks through M7
top_supply_layer = "M9"         # M8 and M9 carry power

[power]
macro_mw.fakeregfile_64x64 = 1.5

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111               # 900 MHz
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0                # 100 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "prod_*"
modes = ["func"]
input_ns = [0.0, 0.445]         # adjacent multipliers
output_ns = [0.0, 0.445]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.555]         # write-back block across the cluster
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# GOALS
[[goal]]
figure = "bench_accepted_per_kcycle"    # lowest channel, sustained workload
min = 1000

[[goal]]
figure = "bench_max_drain_cycles"       # last product of a burst to its last sum
max = 133

[[goal]]
figure = "die_area_um2"                 # outline at RTL freeze: 152.879 x 212.431 um, 54% starting utilization
max = 32477
