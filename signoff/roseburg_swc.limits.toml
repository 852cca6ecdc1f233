# Roseburg-SWC: the specification's limits for the one level, roseburg_swc.
# Modes are func and shift. Clocks are named as their ports, clk and reg_clk.

kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 82,000 cells.
cells = 164000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power of the memory release, added to each instance.
[power.macro_mw]
fakeram_256x128 = 3.5
fakeram7_256x32 = 1.2

# Clocks. Core clock 1.11 GHz at SS; register clock 100 MHz; scan shift 100 MHz.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in functional mode, by interface.
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["be_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["flush_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["release_*"]
modes = ["func"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.32]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Test ports, and every port in shift mode: 40% of the clock that times them.
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Throughput and latency, from the bench's workload run.
[[goal]]
figure = "bench_lookup_cycles"
max = 6

[[goal]]
figure = "bench_dual_issue_ops_per_cycle"
min = 2.0

[[goal]]
figure = "bench_same_set_ops_per_cycle"
min = 1.0

# Outline set at RTL freeze from the 62% starting utilization: 240 x 354 um bounding box
[[goal]]
figure = "die_area_um2"
max = 84960
