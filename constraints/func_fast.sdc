# ============================================================================
# func_fast.sdc : speed grade functional mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Operation holds both test pins low, so every scan mux, reset bypass and
# clock gate test enable takes its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# clk_core
# ----------------------------------------------------------------------------

create_clock -name clk_core -period 7.7369 [get_ports clk_core]
set_clock_uncertainty -setup 0.2321 [get_clocks clk_core]
set_clock_uncertainty -hold  0.05   [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_sample and the forwarded clocks
# ----------------------------------------------------------------------------

create_clock -name clk_sample -period 9.0909 [get_ports clk_sample]

# Each forwarded clock is the sample clock inverted at its own edge
create_generated_clock -name dac_a_clk -source [get_ports clk_sample] -divide_by 1 -invert [get_ports dac_a_clk]
create_generated_clock -name dac_b_clk -source [get_ports clk_sample] -divide_by 1 -invert [get_ports dac_b_clk]
create_generated_clock -name pat_clk   -source [get_ports clk_sample] -divide_by 1 -invert [get_ports pat_clk]

set sample_clocks [get_clocks {clk_sample dac_a_clk dac_b_clk pat_clk}]
set_clock_uncertainty -setup 0.2727 $sample_clocks
set_clock_uncertainty -hold  0.05 $sample_clocks

# The forwarded edges come from the falling edge of clk_sample, so each data
# window moves with the high time at the pin. The interface specification
# bounds the duty cycle to 48 to 52 %, and the windows are timed with that
# 2 % of the period (0.1818 ns) added to the clk_sample uncertainty into
# each forwarded clock.
set duty_error 0.1818
foreach forwarded {dac_a_clk dac_b_clk pat_clk} {
  set_clock_uncertainty -setup [expr {0.2727 + $duty_error}] -from [get_clocks clk_sample] -to [get_clocks $forwarded]
  set_clock_uncertainty -hold  [expr {0.05 + $duty_error}]   -from [get_clocks clk_sample] -to [get_clocks $forwarded]
}

# DAC buses, valid 4.0 ns before to 1.0 ns after the forwarded edge at the pins
set dac_a_pins [get_ports {dac_a_data[*] dac_a_marker}]
set dac_b_pins [get_ports {dac_b_data[*] dac_b_marker}]
set_output_delay -clock dac_a_clk -max  4.0 $dac_a_pins
set_output_delay -clock dac_a_clk -min -1.0 $dac_a_pins
set_output_delay -clock dac_b_clk -max  4.0 $dac_b_pins
set_output_delay -clock dac_b_clk -min -1.0 $dac_b_pins

# Pattern bus, valid 4.5 ns before to 1.0 ns after the forwarded edge
set pattern_pins [get_ports {pat_data[*]}]
set_output_delay -clock pat_clk -max  4.5 $pattern_pins
set_output_delay -clock pat_clk -min -1.0 $pattern_pins

# ----------------------------------------------------------------------------
# spi_sclk
# ----------------------------------------------------------------------------

create_clock -name spi_sclk -period 50.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.5  [get_clocks spi_sclk]
set_clock_uncertainty -hold  0.05 [get_clocks spi_sclk]

# MOSI and chip select are valid from 20 ns before the rising edge until the
# edge, which is an input delay of 30 ns at most and 0 ns at least. This covers
# the input delay of 20 ns as well.
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sclk -max 30.0 $spi_inputs
set_input_delay -clock spi_sclk -min  0.0 $spi_inputs

# MISO meets 22 ns at the master and holds 1 ns after the launching edge
set_output_delay -clock spi_sclk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sclk -min -1.0 [get_ports spi_miso]

# ----------------------------------------------------------------------------
# Asynchronous pins
# ----------------------------------------------------------------------------

set fastest_period 7.7369

# trig, run and rst_n have no relation to any clock. Each reaches synchronizer
# first stages or asynchronous clears only, and one clk_core period bounds
# every such path below the fastest clock that captures it.
set asynchronous_inputs [get_ports {trig[*] run rst_n}]
set_max_delay -ignore_clock_latency $fastest_period -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs

# spi_cs_n also reaches the first stage of the clk_core synchronizer that
# tells the SPI bridge a frame has ended. Its input delay of 30 ns counts from
# spi_sclk, so the bound is that delay plus one clk_core period.
set_max_delay -ignore_clock_latency [expr {30.0 + $fastest_period}] -from [get_ports spi_cs_n] -to [get_clocks clk_core]
set_false_path -hold -from [get_ports spi_cs_n] -to [get_clocks clk_core]

# error is a status level that the board reads without a clock, so it gets a
# bound of one clk_core period from its register and no hold check.
set_max_delay -ignore_clock_latency $fastest_period -to [get_ports error]
set_false_path -hold -to [get_ports error]

source [file join [file dirname [info script]] common.sdc]
