create_clock -name clk_core -period 7.142 [get_ports clk_core]
create_clock -name clk_adc -period 19.531 [get_ports adc_clk]
create_clock -name clk_spi -period 80.0 [get_ports spi_sclk]
set_input_delay -clock clk_core 0.0 [get_ports {data rst_n}]
