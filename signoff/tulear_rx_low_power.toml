include = "signoff/tulear_rx_low_power.limits.toml"
design = "build/low_power/src/design.json"

# The rtl check's solver step runs out of its own time on this design, which
# left the sine table, accumulator and correlator points to random cycles;
# with three times the time it decides them (equiv-01).
patience = 3

# release 2.0, a new implementation of the function of 1.3 with clock gates
[files]
synth = "build/low_power/synth/tulear_rx.v"
def = "build/low_power/spares/spares.def"
gds = "build/low_power/spares/tulear_rx.gds"

[[mode]]
name = "func"
sdc = ["constraints2/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints2/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints2/bist.sdc"]

# pads by corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the flow's views, the pad ring's cells and bond pads included
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

# the 10 pF board load lies beyond the output pads' own capacitance limit,
# though inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_spi_miso/pad", "u_pad_host_irq/pad", "u_pad_bist_done/pad", "u_pad_bist_fail/pad", "u_pad_scan_out_*/pad"]
reason = "a 10 pF board load on every output, as the specification states; the pad Liberty's limit is below it"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the four scan chains are stitched in placement order after global placement"

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a sg13g2_dllrq_1 lockup latch stands wherever a scan chain changes clock domain"

# crossings, as the specification lists them
[[crossing]]
scheme = "synchroniser"
from = ["bist_en", "spi_cs_n", "u_core.u_adc_frontend.ovr_level", "u_core.u_adc_frontend.running", "u_core.u_adc_frontend.sample_toggle", "u_core.u_host_regs.cfg_toggle", "u_core.u_host_regs.ret_toggle", "u_core.u_spi_slave.req_toggle"]
reason = "outside pins, levels and toggles, each into a sync_2ff of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_frontend.sample_data", "u_core.u_adc_frontend.sample_count"]
reason = "hold registers that change every 16 clk_adc cycles, taken in clk_core on an edge of the synchronized sample_toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_regs.cfg_data"]
reason = "hold register of the NCO word and ADC_CONFIG, loaded in clk_adc on an edge of the synchronized cfg_toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.req_write", "u_core.u_spi_slave.req_first", "u_core.u_spi_slave.req_addr", "u_core.u_spi_slave.req_wdata"]
reason = "request hold registers, taken in clk_core on an edge of the synchronized req_toggle"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_regs.ret_data"]
reason = "read-data hold register, loaded into the shifter after the synchronized ret_toggle, one dummy byte after the command"

[[crossing]]
scheme = "static"
from = ["u_core.u_host_regs.spi_armed"]
to = ["u_core.u_spi_slave.state"]
reason = "set only after spi_cs_n has been high for 200 ns, while sclk is stopped, and cleared only with core_rst_n"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_regs.soft_reset_adc"]
to = ["u_core.u_sync_soft_reset_adc.stage1"]
reason = "CONTROL.soft_reset_adc into a sync_2ff of clk_adc, whose output alone takes part in the front end's reset request, so the clear starts at a clk_adc edge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_rst_core.stage*", "u_core.u_rst_adc.stage*", "u_core.u_rst_cfg.stage*"]
reason = "asserts at once and is released through the two-flop reset synchronizers"

# scan_en is free in the shift mode, so its capture paths open the functional
# pins to the flops behind them
[[crossing]]
scheme = "static"
modes = ["shift"]
from = ["rst_n", "spi_mosi", "adc_data", "adc_ovr", "u_core.u_spi_slave.miso_shift[15]"]
reason = "in test mode the tester holds rst_n high and the other functional inputs still through shift and capture, as the integration notes' Test access says, and does not strobe spi_miso"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi_slave.*"]
reason = "clk_spi has no reset synchronizer because sclk runs only inside a transaction. A release while sclk runs can only upset a transaction that the armed check then refuses, and the next rise of spi_cs_n clears the domain again."

# a weak meter whose RSSI rests on the lowest bits of the front end's output,
# T meters with the shortest preamble after a neighbour, and a strong meter's
# image with the offset hold on channel 29
[[extra_bench]]
top = "tulear_rx_extra_tb"
files = ["tb/spi_host.sv", "tb/adc_source.sv", "tests/extra/tulear_rx_extra_tb.sv"]
plusargs = ["+test=weak", "+test=neighbour", "+test=mirror", "+test=overlap", "+test=edge"]
