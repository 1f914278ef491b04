# one tester clock drives all three clock pads, so the three are timed together
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_adc -period 40.0 [get_ports adc_clk]
create_clock -name clk_spi -period 40.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_adc clk_spi}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_adc clk_spi}]

# test mode. scan_en is left free, so that its paths to the scan enables are
# timed against the tester's budget; the capture paths that this also opens
# are timed at the tester period too.
set_case_analysis 1 [get_ports test_mode]

source constraints2/board.sdc

# scan pins at 40% of the shift period. The interface manual has the tester
# drive scan_en and scan_in at most 16 ns after a rising edge of its 40 ns
# clock and change them no earlier than the edge (24 ns setup, 0 ns hold).
# scan_out is valid 40 - 16 = 24 ns after the edge and holds to the next one.
set_input_delay -clock clk_core -max 16.0 [get_ports {scan_en scan_in[*]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay -clock clk_core -max 16.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk_core -min 0.0 [get_ports {scan_out[*]}]

# the tester holds the functional inputs still while it shifts, so their
# paths, such as those to the asynchronous clears, are only bounded
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n spi_cs_n spi_mosi bist_en adc_data[*] adc_ovr}]
set_false_path -hold -from [get_ports {rst_n spi_cs_n spi_mosi bist_en adc_data[*] adc_ovr}]

# the tester does not strobe the functional outputs during shift
set_output_delay -clock clk_core 16.0 [get_ports {spi_miso host_irq bist_done bist_fail}]
set_false_path -to [get_ports {spi_miso host_irq bist_done bist_fail}]
