# dfe_top: limits from the specification

kind = "block"
kit = "asap7"

# Twice the top estimate of 20,000 cells
cells = 40000

# Core clock, functional mode
[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 1.2047
uncertainty_ns = [0.008, 0.036]

# AXI4-Lite clock, core divided by two
[[timing.clock]]
name = "axi"
modes = ["func"]
period_ns = 2.4094
uncertainty_ns = [0.008, 0.036]

# Scan shift at 100 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# Samples from the ADC deserializer
[[timing.port]]
name = "sample_data*"
modes = ["func"]
input_ns = [0.0, 0.540]

# Decisions to the FEC/PCS receive path
[[timing.port]]
name = "decision_*"
modes = ["func"]
output_ns = [0.0, 0.480]

# AXI4-Lite, against the axi clock
[[timing.port]]
name = "s_axi_aresetn"
modes = ["func"]
input_ns = [0.0, 1.2]

[[timing.port]]
name = "s_axi_aw*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "s_axi_w*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "s_axi_b*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "s_axi_ar*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

[[timing.port]]
name = "s_axi_r*"
modes = ["func"]
input_ns = [0.0, 1.2]
output_ns = [0.0, 1.2]

# Top share of the 3% static drop per rail
[limits]
ir_drop_pct = 2.0

# Top signals up to M7, M8 and M9 carry power
[routing]
top_layer = "M7"

# SRAM power for IR analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram_256x64 = 3.0

# One 64-symbol vector per cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

# Input-to-decision latency
[[goal]]
figure = "bench_latency_cycles"
max = 9
