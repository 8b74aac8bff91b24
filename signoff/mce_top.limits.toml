# Magdalena-MCE engine top level: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 12,000 cells of the top's own logic
cells = 24000

[limits]
# The 3% static drop of each rail is shared: 2% in the top grid, 1% inside each lane
ir_drop_pct = 2.0

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "core_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "reg_clk"
modes          = ["func", "shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.300]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# NoC adapter side: 560 ps into the engine, 500 ps out of it, on both streams
[[timing.port]]
name      = ["job_*", "result_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Register port on reg_clk
[[timing.port]]
name      = ["csr_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Every other timed port in functional mode, held to the NoC figures
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.50]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# Tester side of scan shift at 100 MHz
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Throughput
# ----------------------------------------------------------------------------

# Eight lanes at one path step every 12 cycles: 2 steps every 3 cycles
[[goal]]
figure = "bench_path_steps_per_kcycle"
min    = 666

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen with the RTL: two rows of four lanes with 11.9 um channels and the
# south strip, 437.346 x 434.700 um
[[goal]]
figure = "die_area_um2"
max    = 190200
