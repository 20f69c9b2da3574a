# ============================================================================
# shift.sdc : scan shift mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Scan shift holds both test pins high, which selects the scan input of
# every flop, opens every clock gate, drives every asynchronous reset from
# rst_n and turns pat_data[5:0] into the scan outputs.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

set shift_period 40.0

create_clock -name clk_core   -period $shift_period [get_ports clk_core]
create_clock -name clk_sample -period $shift_period [get_ports clk_sample]
create_clock -name spi_sclk   -period $shift_period [get_ports spi_sclk]

create_generated_clock -name dac_a_clk -source [get_ports clk_sample] -divide_by 1 -invert [get_ports dac_a_clk]
create_generated_clock -name dac_b_clk -source [get_ports clk_sample] -divide_by 1 -invert [get_ports dac_b_clk]
create_generated_clock -name pat_clk   -source [get_ports clk_sample] -divide_by 1 -invert [get_ports pat_clk]

set_clock_uncertainty -setup 1.2  [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Scan inputs and outputs
# ----------------------------------------------------------------------------

# The tester changes a scan input from 5 ns to 20 ns after the rising edge
# of its chain clock at the pins, and strobes a scan output 10 ns before the
# next edge.
set_input_delay  -clock clk_core   -max 20.0 [get_ports {trig[*]}]
set_input_delay  -clock clk_core   -min  5.0 [get_ports {trig[*]}]
set_input_delay  -clock clk_sample -max 20.0 [get_ports spi_mosi]
set_input_delay  -clock clk_sample -min  5.0 [get_ports spi_mosi]
set_input_delay  -clock spi_sclk   -max 20.0 [get_ports spi_cs_n]
set_input_delay  -clock spi_sclk   -min  5.0 [get_ports spi_cs_n]

set_output_delay -clock clk_core   -max 10.0 [get_ports {pat_data[0] pat_data[1] pat_data[2] pat_data[3]}]
set_output_delay -clock clk_core   -min  0.0 [get_ports {pat_data[0] pat_data[1] pat_data[2] pat_data[3]}]
set_output_delay -clock clk_sample -max 10.0 [get_ports {pat_data[4]}]
set_output_delay -clock clk_sample -min  0.0 [get_ports {pat_data[4]}]
set_output_delay -clock spi_sclk   -max 10.0 [get_ports {pat_data[5]}]
set_output_delay -clock spi_sclk   -min  0.0 [get_ports {pat_data[5]}]

# ----------------------------------------------------------------------------
# Other outputs
# ----------------------------------------------------------------------------

# The functional outputs still switch while the chains shift, and are
# strobed as the scan outputs are, against their own clocks.
set dac_a_pins   [get_ports {dac_a_data[*] dac_a_marker}]
set dac_b_pins   [get_ports {dac_b_data[*] dac_b_marker}]
set pattern_pins [get_ports {pat_data[6] pat_data[7] pat_data[8] pat_data[9] pat_data[10] pat_data[11]
                             pat_data[12] pat_data[13] pat_data[14] pat_data[15]}]
set_output_delay -clock dac_a_clk -max 10.0 $dac_a_pins
set_output_delay -clock dac_a_clk -min  0.0 $dac_a_pins
set_output_delay -clock dac_b_clk -max 10.0 $dac_b_pins
set_output_delay -clock dac_b_clk -min  0.0 $dac_b_pins
set_output_delay -clock pat_clk   -max 10.0 $pattern_pins
set_output_delay -clock pat_clk   -min  0.0 $pattern_pins
set_output_delay -clock spi_sclk  -max 10.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk  -min  0.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

# run and rst_n are not clocked by the tester's chain clocks. rst_n clears
# every flop through the test mode bypass, so one shift period bounds both
# and hold is not checked.
set asynchronous_inputs [get_ports {run rst_n}]
set_max_delay -ignore_clock_latency $shift_period -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# error is a status level that no tester strobe relates to a clock
set_max_delay -ignore_clock_latency $shift_period -to [get_ports error]
set_false_path -hold -to [get_ports error]

# spi_mosi is the scan input of the clk_sample chain and also the data input
# of the SPI shift register, which is a crossing into spi_sclk in this mode
# alone. One shift period bounds it.
set_max_delay -ignore_clock_latency $shift_period -from [get_clocks clk_sample] -to [get_clocks spi_sclk]
set_false_path -hold -from [get_clocks clk_sample] -to [get_clocks spi_sclk]

source [file join [file dirname [info script]] common.sdc]
