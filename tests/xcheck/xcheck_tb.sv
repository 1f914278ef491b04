module xcheck_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam real CORE_PERIOD = 7.142;
    localparam real ADC_PERIOD = 19.531;
    localparam real SPI_HALF_PERIOD = 40.0;
    localparam int CLEAR_LIMIT = 2000;
    localparam int RUN_CYCLES = 6000;
    localparam int RERUN_CYCLES = 4000;

    logic [11:0] adc_data;
    logic adc_clk;
    logic adc_ovr;
    logic clk_core;
    logic rst_n;
    logic bist_en;
    logic bist_done;
    logic bist_fail;
    logic spi_sclk;
    logic spi_cs_n;
    logic spi_mosi;
    logic spi_miso;
    logic host_irq;
    logic test_mode;
    logic scan_en;
    logic [3:0] scan_in;
    logic [3:0] scan_out;

    tulear_rx dut (
        .adc_data(adc_data),
        .adc_clk(adc_clk),
        .adc_ovr(adc_ovr),
        .clk_core(clk_core),
        .rst_n(rst_n),
        .bist_en(bist_en),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .host_irq(host_irq),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks at unrelated phases
    initial begin
        clk_core = 1'b0;
        forever #(CORE_PERIOD / 2.0) clk_core = ~clk_core;
    end

    initial begin
        adc_clk = 1'b0;
        #3.3;
        forever #(ADC_PERIOD / 2.0) adc_clk = ~adc_clk;
    end

    // quiet pins
    initial begin
        adc_data = '0;
        adc_ovr = 1'b0;
        bist_en = 1'b0;
        spi_sclk = 1'b0;
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = '0;
    end

    int failures;
    int checked_cycles;
    logic pins_armed;
    logic core_armed;
    int records;
    int chips;
    int unknown_cycles[string];
    realtime first_unknown[string];

    // each signal is reported once, with its first time and its count
    task automatic expect_known(input string name, input logic [63:0] value);
        if ($isunknown(value)) begin
            failures++;
            if (!unknown_cycles.exists(name)) begin
                unknown_cycles[name] = 0;
                first_unknown[name] = $realtime;
                $display("XCHECK FAIL %s is unknown at %0.3f ns", name, $realtime);
            end
            unknown_cycles[name]++;
        end
    endtask

    // chip outputs
    always @(negedge clk_core) begin
        if (pins_armed) begin
            expect_known("host_irq", host_irq);
            expect_known("bist_done", bist_done);
            expect_known("bist_fail", bist_fail);
            expect_known("spi_miso", spi_miso);
            expect_known("scan_out", scan_out);
        end
    end

    // control outputs of the units
    always @(negedge clk_core) begin
        if (core_armed) begin
            checked_cycles++;
            records += int'(dut.u_core.sc_valid === 1'b1);
            chips += int'(dut.u_core.chip_valid === 1'b1);

            expect_known("core_rst_n", dut.u_core.core_rst_n);
            expect_known("adc_rst_n", dut.u_core.adc_rst_n);
            expect_known("cfg_rst_n", dut.u_core.cfg_rst_n);
            expect_known("dsp_rst_n", dut.u_core.dsp_rst_n);
            expect_known("dsp_hold", dut.u_core.dsp_hold);
            expect_known("soft_reset_adc", dut.u_core.soft_reset_adc);
            expect_known("soft_reset_dsp", dut.u_core.soft_reset_dsp);
            expect_known("bist_en_sync", dut.u_core.bist_en_sync);
            expect_known("adc_ovr_sync", dut.u_core.adc_ovr_sync);
            expect_known("adc_running_sync", dut.u_core.adc_running_sync);

            expect_known("adc_frontend.sample_toggle", dut.u_core.sample_toggle);
            expect_known("adc_frontend.ovr_level", dut.u_core.adc_ovr_level);
            expect_known("adc_frontend.running", dut.u_core.adc_running);

            expect_known("channelizer.coef_ack", dut.u_core.coef_ack);
            expect_known("channelizer.dline_req", dut.u_core.dline_req);
            expect_known("channelizer.dline_we", dut.u_core.dline_we);
            expect_known("channelizer.coefmem_req", dut.u_core.coefmem_req);
            expect_known("channelizer.coefmem_we", dut.u_core.coefmem_we);
            expect_known("channelizer.fftbuf_req", dut.u_core.fftbuf_req);
            expect_known("channelizer.fftbuf_we", dut.u_core.fftbuf_we);
            expect_known("channelizer.ch_valid", dut.u_core.ch_valid);
            expect_known("channelizer.block_strobe", dut.u_core.block_strobe);
            expect_known("channelizer.block_count", dut.u_core.block_count);

            expect_known("discriminator.chstate_req", dut.u_core.chstate_req);
            expect_known("discriminator.chstate_we", dut.u_core.chstate_we);
            expect_known("discriminator.sc_valid", dut.u_core.sc_valid);
            if (dut.u_core.sc_valid === 1'b1) begin
                expect_known("discriminator.sc_s_step", dut.u_core.sc_s_step);
            end

            expect_known("sync_correlator.hist_req", dut.u_core.hist_req);
            expect_known("sync_correlator.hist_we", dut.u_core.hist_we);
            expect_known("sync_correlator.chip_valid", dut.u_core.chip_valid);
            if (dut.u_core.chip_valid === 1'b1) begin
                expect_known("sync_correlator.chip_s_step", dut.u_core.chip_s_step);
            end
            expect_known("sync_correlator.flag_valid", dut.u_core.flag_valid);
            expect_known("sync_correlator.lat_min", dut.u_core.lat_min);
            expect_known("sync_correlator.lat_max", dut.u_core.lat_max);

            expect_known("decoder_pool.busy", dut.u_core.busy);
            expect_known("decoder_pool.rx_channels", dut.u_core.rx_channels);
            expect_known("decoder_pool.flag_drops", dut.u_core.flag_drops);
            expect_known("decoder_pool.store_drops", dut.u_core.store_drops);
            expect_known("decoder_pool.crc_errors", dut.u_core.crc_errors);
            expect_known("decoder_pool.slot_reserve", dut.u_core.slot_reserve);
            expect_known("decoder_pool.slot_release", dut.u_core.slot_release);
            expect_known("decoder_pool.store_valid", dut.u_core.store_valid);
            expect_known("decoder_pool.store_commit", dut.u_core.store_commit);

            expect_known("frame_store.slot_free_any", dut.u_core.slot_free_any);
            expect_known("frame_store.frame_count", dut.u_core.frame_count);
            expect_known("frame_store.rd_valid", dut.u_core.rd_valid);
            expect_known("frame_store.fstore0_req", dut.u_core.fstore0_req);
            expect_known("frame_store.fstore0_we", dut.u_core.fstore0_we);
            expect_known("frame_store.fstore1_req", dut.u_core.fstore1_req);
            expect_known("frame_store.fstore1_we", dut.u_core.fstore1_we);
            expect_known("frame_store.fstore2_req", dut.u_core.fstore2_req);
            expect_known("frame_store.fstore2_we", dut.u_core.fstore2_we);
            expect_known("frame_store.fstore3_req", dut.u_core.fstore3_req);
            expect_known("frame_store.fstore3_we", dut.u_core.fstore3_we);

            expect_known("spi_slave.req_toggle", dut.u_core.req_toggle);
            expect_known("host_regs.spi_armed", dut.u_core.spi_armed);
            expect_known("host_regs.ret_toggle", dut.u_core.ret_toggle);
            expect_known("host_regs.coef_valid", dut.u_core.coef_valid);
            expect_known("host_regs.cfg_toggle", dut.u_core.cfg_toggle);
            expect_known("host_regs.coef_wr", dut.u_core.coef_wr);
            expect_known("host_regs.counters_clear", dut.u_core.counters_clear);
            expect_known("host_regs.lat_clear", dut.u_core.lat_clear);
            expect_known("host_regs.rd_req", dut.u_core.rd_req);
            expect_known("host_regs.pop", dut.u_core.pop);

            expect_known("mbist.hold_dsp", dut.u_core.hold_dsp);
            expect_known("mbist.bist_active", dut.u_core.bist_active);
            expect_known("mbist.bist_dline", {dut.u_core.bist_dline_sel, dut.u_core.bist_dline_req, dut.u_core.bist_dline_we});
            expect_known("mbist.bist_coef", {dut.u_core.bist_coef_sel, dut.u_core.bist_coef_req, dut.u_core.bist_coef_we});
            expect_known("mbist.bist_fftbuf", {dut.u_core.bist_fftbuf_sel, dut.u_core.bist_fftbuf_req, dut.u_core.bist_fftbuf_we});
            expect_known("mbist.bist_chstate", {dut.u_core.bist_chstate_sel, dut.u_core.bist_chstate_req, dut.u_core.bist_chstate_we});
            expect_known("mbist.bist_hist_lo", {dut.u_core.bist_hist_lo_sel, dut.u_core.bist_hist_lo_req, dut.u_core.bist_hist_lo_we});
            expect_known("mbist.bist_hist_hi", {dut.u_core.bist_hist_hi_sel, dut.u_core.bist_hist_hi_req, dut.u_core.bist_hist_hi_we});
            expect_known("mbist.bist_fstore0", {dut.u_core.bist_fstore0_sel, dut.u_core.bist_fstore0_req, dut.u_core.bist_fstore0_we});
            expect_known("mbist.bist_fstore1", {dut.u_core.bist_fstore1_sel, dut.u_core.bist_fstore1_req, dut.u_core.bist_fstore1_we});
            expect_known("mbist.bist_fstore2", {dut.u_core.bist_fstore2_sel, dut.u_core.bist_fstore2_req, dut.u_core.bist_fstore2_we});
            expect_known("mbist.bist_fstore3", {dut.u_core.bist_fstore3_sel, dut.u_core.bist_fstore3_req, dut.u_core.bist_fstore3_we});

            expect_known("u_dline enable", {dut.u_core.u_dline.men, dut.u_core.u_dline.wen});
            expect_known("u_coef enable", {dut.u_core.u_coef.men, dut.u_core.u_coef.wen});
            expect_known("u_fftbuf enable", {dut.u_core.u_fftbuf.men, dut.u_core.u_fftbuf.wen});
            expect_known("u_chstate enable", {dut.u_core.u_chstate.men, dut.u_core.u_chstate.wen});
            expect_known("u_hist_lo enable", {dut.u_core.u_hist_lo.men, dut.u_core.u_hist_lo.wen});
            expect_known("u_hist_hi enable", {dut.u_core.u_hist_hi.men, dut.u_core.u_hist_hi.wen});
            expect_known("u_fstore0 enable", {dut.u_core.u_fstore0.men, dut.u_core.u_fstore0.wen});
            expect_known("u_fstore1 enable", {dut.u_core.u_fstore1.men, dut.u_core.u_fstore1.wen});
            expect_known("u_fstore2 enable", {dut.u_core.u_fstore2.men, dut.u_core.u_fstore2.wen});
            expect_known("u_fstore3 enable", {dut.u_core.u_fstore3.men, dut.u_core.u_fstore3.wen});
        end
    end

    task automatic spi_write(input logic [7:0] address, input logic [15:0] value);
        logic [31:0] bits;
        bits = {8'h01, address, value};
        spi_cs_n = 1'b0;
        #(SPI_HALF_PERIOD);
        for (int index = 31; index >= 0; index--) begin
            spi_mosi = bits[index];
            #(SPI_HALF_PERIOD);
            spi_sclk = 1'b1;
            #(SPI_HALF_PERIOD);
            spi_sclk = 1'b0;
        end
        #(SPI_HALF_PERIOD);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #200.0;
    endtask

    task automatic wait_clear(input string after);
        int cycles;
        cycles = 0;
        while (dut.u_core.dsp_rst_n !== 1'b1 && cycles < CLEAR_LIMIT) begin
            @(posedge clk_core);
            cycles++;
        end
        if (dut.u_core.dsp_rst_n !== 1'b1) begin
            $display("XCHECK FAIL the datapath is still in reset %0d core cycles after %s", CLEAR_LIMIT, after);
            failures++;
        end else begin
            $display("- datapath out of reset %0d core cycles after %s", cycles, after);
        end
    endtask

    // every memory and register starts unknown
    initial begin
        failures = 0;
        checked_cycles = 0;
        records = 0;
        chips = 0;
        pins_armed = 1'b0;
        core_armed = 1'b0;

        rst_n = 1'b0;
        #1.0;
        pins_armed = 1'b1;
        #100.0;
        rst_n = 1'b1;

        wait_clear("rst_n");
        core_armed = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk_core);

        // CONTROL.soft_reset_dsp set and cleared
        spi_write(8'h01, 16'h0004);
        repeat (20) @(posedge clk_core);
        if (dut.u_core.dsp_rst_n !== 1'b0) begin
            $display("XCHECK FAIL soft_reset_dsp did not reset the datapath");
            failures++;
        end
        spi_write(8'h01, 16'h0000);
        wait_clear("soft_reset_dsp");
        repeat (RERUN_CYCLES) @(posedge clk_core);

        $display("- %0d core cycles checked, %0d soft-chip records, %0d history updates", checked_cycles, records, chips);
        foreach (unknown_cycles[name]) begin
            $display("- %s unknown in %0d checks from %0.3f ns", name, unknown_cycles[name], first_unknown[name]);
        end
        if (failures > 0) begin
            $error("XCHECK FAIL %0d unknown values", failures);
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
