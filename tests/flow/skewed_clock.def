VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skewed_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 16 ;
    - chain0 sg13g2_buf_1 + PLACED ( 20000 20000 ) N ;
    - chain1 sg13g2_buf_1 + PLACED ( 24800 20000 ) N ;
    - chain2 sg13g2_buf_1 + PLACED ( 29600 20000 ) N ;
    - chain3 sg13g2_buf_1 + PLACED ( 34400 20000 ) N ;
    - chain4 sg13g2_buf_1 + PLACED ( 39200 20000 ) N ;
    - chain5 sg13g2_buf_1 + PLACED ( 44000 20000 ) N ;
    - chain6 sg13g2_buf_1 + PLACED ( 48800 20000 ) N ;
    - chain7 sg13g2_buf_1 + PLACED ( 53600 20000 ) N ;
    - chain8 sg13g2_buf_1 + PLACED ( 58400 20000 ) N ;
    - chain9 sg13g2_buf_1 + PLACED ( 63200 20000 ) N ;
    - late_flop sg13g2_dfrbpq_1 + PLACED ( 80000 20000 ) N ;
    - early_flop sg13g2_dfrbpq_1 + PLACED ( 20000 40000 ) N ;
    - hold1 sg13g2_dlygate4sd3_1 + PLACED ( 60000 40000 ) N ;
    - adc_flop sg13g2_dfrbpq_1 + PLACED ( 20000 60000 ) N ;
    - spi_flop sg13g2_dfrbpq_1 + PLACED ( 60000 60000 ) N ;
    - hold2 sg13g2_dlygate4sd3_1 + PLACED ( 40000 60000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 10000 0 ) N ;
    - adc_clk + NET adc_clk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 30000 0 ) N ;
    - spi_sclk + NET spi_sclk + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 50000 0 ) N ;
    - data + NET data + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 70000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER Metal2 ( -100 -100 ) ( 100 100 ) + PLACED ( 90000 0 ) N ;
END PINS
NETS 17 ;
    - clk_core ( PIN clk_core ) ( chain0 A ) ( early_flop CLK ) ;
    - chain_net0 ( chain0 X ) ( chain1 A ) ;
    - chain_net1 ( chain1 X ) ( chain2 A ) ;
    - chain_net2 ( chain2 X ) ( chain3 A ) ;
    - chain_net3 ( chain3 X ) ( chain4 A ) ;
    - chain_net4 ( chain4 X ) ( chain5 A ) ;
    - chain_net5 ( chain5 X ) ( chain6 A ) ;
    - chain_net6 ( chain6 X ) ( chain7 A ) ;
    - chain_net7 ( chain7 X ) ( chain8 A ) ;
    - chain_net8 ( chain8 X ) ( chain9 A ) ;
    - chain_net9 ( chain9 X ) ( late_flop CLK ) ;
    - data ( PIN data ) ( hold1 A ) ( early_flop D ) ( hold2 A ) ( spi_flop D ) ;
    - data_adc ( hold2 X ) ( adc_flop D ) ;
    - data_late ( hold1 X ) ( late_flop D ) ;
    - adc_clk ( PIN adc_clk ) ( adc_flop CLK ) ;
    - spi_sclk ( PIN spi_sclk ) ( spi_flop CLK ) ;
    - rst_n ( PIN rst_n ) ( late_flop RESET_B ) ( early_flop RESET_B ) ( adc_flop RESET_B ) ( spi_flop RESET_B ) ;
END NETS
END DESIGN
