# ============================================================================
# bad_func.sdc : broken constraints that the CI flow check must refuse
# ============================================================================

# clk_sample is left out, so every sample-domain register is unclocked, and
# one input delay names a port that does not exist.
create_clock -name clk_core -period 8.5106 [get_ports clk_core]
create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_input_delay -clock spi_sclk 20.0 [get_ports spi_data_in]
