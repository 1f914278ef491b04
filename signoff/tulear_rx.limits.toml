# Tulear-RX sign-off limits, from the specification's targets.
kind = "block"
kit = "ihp-sg13g2"
# about 31,000 cells planned; the bar is twice that, since synthesis settings alone move the count by half
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# setup at slow with maximum RC, hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# clocks: 140 MHz core, 51.2 MHz ADC, 12.5 MHz SPI; setup uncertainty 3% of each period, rounded up, hold 50 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "bist"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = ["clk_adc", "adc_clk"]
modes = ["func", "bist"]
period_ns = 19.531
uncertainty_ns = [0.05, 0.586]

[[timing.clock]]
name = ["clk_spi", "spi_sclk"]
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 2.4]

# scan shift at 25 MHz on all three clock pads
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC bus against the forwarded clock at its pad
[[timing.port]]
name = ["adc_data*", "adc_ovr"]
modes = ["func", "bist"]
input_ns = [1.0, 12.7]
against = "pin"

# SPI, host on the same board: 35% of the SCLK period
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 28.0]
against = "pin"

# scan pins: 40% of the shift period
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
against = "pin"

# board: drivers of moderate strength, loads up to 10 pF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# one block of 32 channel samples every 350 core cycles, as a mean over the workload
[[goal]]
figure = "bench_block_cycles"
min = 349.5
max = 350.5

# channelizer output to sync flag: constant, at most 20 core cycles
[[goal]]
figure = "bench_sync_latency_cycles"
max = 20

[[goal]]
figure = "bench_sync_latency_spread_cycles"
max = 0

# outline fixed at RTL freeze: a die of 2,310 um square around the core at 52% utilization
[[goal]]
figure = "die_area_um2"
min = 5336000
max = 5336200
