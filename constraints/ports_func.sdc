# board edges and loads
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# pixel bus, sampled on the rising edge of pix_clk
set pixel_inputs [get_ports {pix_data* pix_fval pix_lval}]
set_input_delay -clock pix_clk -max 4.0 $pixel_inputs
set_input_delay -clock pix_clk -min 0.8 $pixel_inputs

# output bus, against out_clk at its pin
set output_bus [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -max 7.0 $output_bus
set_output_delay -clock out_clk -min 0.0 $output_bus
# The bus changes only on the core edge that takes out_clk low, half an out_clk period from either rising edge.
# Hold is therefore checked against the core edge before, not the one that raises out_clk.
set_multicycle_path -hold 1 -from [get_clocks core_clk] -to [get_clocks out_clk]

# spi, mosi sampled and miso launched on the rising edge
set spi_inputs [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock spi_sclk -max 18.0 $spi_inputs
set_input_delay -clock spi_sclk -min 0.0 $spi_inputs
set_output_delay -clock spi_sclk -max 18.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min 0.0 [get_ports spi_miso]
