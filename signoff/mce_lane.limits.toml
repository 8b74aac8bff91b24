# Magdalena-MCE path lane partition: limits from the specification

kind = "block"
kit  = "asap7"

# Ceiling at twice the planned 27,000 cells of one lane
cells = 54000

[limits]
# The 3% static drop of each rail is shared: 1% inside the lane, 2% in the top grid
ir_drop_pct = 1.0

[routing]
top_layer        = "M5"
top_supply_layer = "M5"

[power]
# Fixed SRAM power for the drop analysis
macro_mw.fakeram_256x64 = 1.8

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

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Frozen with the RTL: 52% starting utilization, 100.116 x 197.100 um
[[goal]]
figure = "die_area_um2"
max    = 19740
