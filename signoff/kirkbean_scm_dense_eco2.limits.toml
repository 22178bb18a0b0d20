# kirkbean-scm ECO 2 on the dense derivative: the derivative's limits, unchanged by the ECO
# This file is complete, so the ECO configuration of the derivative includes it alone.
kind = "block"
kit = "asap7"
# Planned size is about 50,000 cells. The ceiling is twice that, because synthesis settings alone move the count by half.
cells = 100000

# Periods and uncertainty by mode; a divided clock has its own entry ahead of its master.
[timing]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.070]

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Port budgets in the functional mode; shift-mode budgets, drivers and loads are the project's.
[[timing.port]]
name = ["desc_*", "pld_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["flit_*", "credit_*", "stall*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.250]
output_ns = [0.0, 1.250]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis, from the requirements.
[power]
macro_mw = { fakeregfile_128x64 = 3.0, fakeram7_256x32 = 2.0 }

# Sustained throughput from the workload run (FIGURE throughput_gbps).
[[goal]]
figure = "bench_throughput_gbps"
min = 400.0

# Worst first-flit latency from the uncontended latency run (FIGURE first_flit_latency_cycles).
[[goal]]
figure = "bench_first_flit_latency_cycles"
max = 9

# Outline of the dense derivative: at most 19,000 um2 in the same 4:1 strip (about 275.7 x 68.9 um),
# a starting utilization of about 64% for the netlist of the block.
[[goal]]
figure = "die_area_um2"
max = 19000.0
