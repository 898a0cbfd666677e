# core clock, 115 MHz
create_clock -name core_clk -period 8.6956 [get_ports core_clk]
set_clock_uncertainty -setup 0.261 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# pixel clock, forwarded by the sensor
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]
set_clock_uncertainty -setup 0.30 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.05 [get_clocks pix_clk]

# spi clock
create_clock -name spi_sclk -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2 [get_clocks spi_sclk]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sclk]

# output clock, the core clock divided by two and forwarded on its own pad
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 2 [get_ports out_clk]
set_clock_uncertainty -setup 0.522 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# pixel fifo, core side to pixel side
# The read pointer is Gray coded and synchronized in two stages, so its bits must land within one core period of each other.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk] 8.6956
# Hold is meaningless between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# pixel fifo, pixel side to core side
# The write pointer is Gray coded and the words it qualifies are held, so one core period bounds the skew.
set_max_delay -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk] 8.6956
# Hold is meaningless between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]

# spi write into the core
# The held write word and its synchronized flag must settle within one core period of the destination.
set_max_delay -ignore_clock_latency -from [get_clocks spi_sclk] -to [get_clocks core_clk] 8.6956
# Hold is meaningless between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks spi_sclk] -to [get_clocks core_clk]

# register read data and acknowledge into the spi shift logic
# The core holds the read word until it is shifted out, so one spi period bounds it.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sclk] 40.0
# Hold is meaningless between asynchronous clocks, and the bound above stays in force.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sclk]

# asynchronous reset
# rst_n has no clock. Its release must reach every register that it clears directly within the shortest period, 8.6956 ns.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 8.6956
# Removal has no meaning for an asynchronous release. The synchronizers resolve it, the pixel input registers' first
# sample is not used, and spi_sclk is idle while rst_n rises.
set_false_path -hold -from [get_ports rst_n]
