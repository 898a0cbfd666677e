# Clownfish-SLP: the specification's limits for the chip level (flat core, pad ring, seal ring, fill).
kind = "block"
kit = "ihp-sg13g2"

# Planned size: about 32,000 placed cells at 16 peaks per column; the bar is twice that.
cells = 64000

[limits]
# 2% static drop per rail at 1.25 times the workload's power is 1.6% at the power that the run measures.
ir_drop_pct = 1.6

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# Functional and memory BIST modes: core 115 MHz, pixel 100 MHz, SPI 25 MHz, output clock 57.5 MHz.
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.6956
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = ["pix_clk"]
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = ["out_clk"]
modes = ["func", "bist"]
period_ns = 17.3912
uncertainty_ns = [0.05, 0.522]

# Any further clock of the functional modes (a generated clock on a gate, say) takes its master's period and this uncertainty.
[[timing.clock]]
name = ["*"]
modes = ["func", "bist"]
uncertainty_ns = [0.05, 0.261]

# Scan shift and capture: one tester clock at 50 MHz on the core clock pin.
[[timing.clock]]
name = ["out_clk"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Functional ports; every port is on a pad, so budgets count from the clock's edge at its pin.
[[timing.port]]
name = ["pix_data*", "pix_fval", "pix_lval"]
modes = ["func", "bist"]
input_ns = [0.8, 4.0]

[[timing.port]]
name = ["out_data*", "out_valid"]
modes = ["func", "bist"]
output_ns = [0.0, 7.0]

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 18.0]

# Test modes: the tester times every pin, scan-in, scan-out and scan enable included.
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 8.0]

# Board load on every output, in every mode.
[[timing.port]]
name = ["*"]
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Full-rate workload (eight lines, 16 peaks in every column): a column's link and merge within 512 core cycles.
[[goal]]
figure = "bench_column_cycles"
max = 512

# Outline fixed at RTL freeze: a square die of 2,409 um, from 52% utilization of the L-shaped core by the
# frozen netlist's cells and macros, widened to the northern macro row.
[[goal]]
figure = "die_area_um2"
max = 5803281
