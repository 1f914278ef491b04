module tulear_rx_extra_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // register map
    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] CONTROL = 8'h01;
    localparam logic [7:0] STATUS = 8'h02;
    localparam logic [7:0] FRAME_COUNT = 8'h03;
    localparam logic [7:0] FLAG_DROPS = 8'h04;
    localparam logic [7:0] STORE_DROPS = 8'h05;
    localparam logic [7:0] CRC_ERRORS = 8'h06;
    localparam logic [7:0] BUSY = 8'h07;
    localparam logic [7:0] COEF_ADDR = 8'h0E;
    localparam logic [7:0] COEF_DATA = 8'h0F;
    localparam logic [7:0] FRAME_DATA = 8'h20;
    localparam logic [7:0] FRAME_POP = 8'h21;

    localparam logic [15:0] FRAME_READY = 16'h0001;
    localparam logic [15:0] DSP_READY = 16'h0020;
    localparam logic [15:0] ADC_RUNNING = 16'h0040;

    localparam real ADC_PERIOD = 19.531;
    localparam int SETTING_COUNT = 13;
    localparam int HALFWORD_CAPACITY = 4096;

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

    spi_host host (
        .sclk(spi_sclk),
        .cs_n(spi_cs_n),
        .mosi(spi_mosi),
        .miso(spi_miso)
    );

    adc_source adc (
        .data(adc_data)
    );

    // clocks at phases that share no edge
    initial begin
        real core_period;
        core_period = 7.142;
        void'($value$plusargs("period_ns=%f", core_period));
        clk_core = 1'b0;
        #1.3;
        forever begin
            #(core_period / 2.0);
            clk_core = ~clk_core;
        end
    end

    // adc_clk edges from absolute time, and the word changed at the falling edge
    initial begin
        adc_clk = 1'b0;
        for (longint half = 1; ; half++) begin
            #(4.7 + half * ADC_PERIOD / 2.0 - $realtime);
            adc_clk = ~adc_clk;
            if (!adc_clk) begin
                adc.advance();
            end
        end
    end

    // results
    string test_name;
    int failures;

    initial begin
        failures = 0;
    end

    task automatic fail(input string reason);
        failures++;
        if (failures <= 12) begin
            $display("BENCH FAIL %s: %s", test_name, reason);
        end
    endtask

    task automatic finish_run();
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %s: %0d checks failed", test_name, failures);
        end
        $finish;
    endtask

    // watchdog
    real deadline_ns;

    initial begin
        deadline_ns = 1.0e6;
        forever begin
            #(20.0e3);
            if ($realtime > deadline_ns) begin
                fail("watchdog expired");
                finish_run();
            end
        end
    end

    // register access
    task automatic read_reg(input logic [7:0] address, output logic [15:0] value);
        host.read(address, value);
    endtask

    task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
        host.write(address, value);
    endtask

    task automatic expect_reg(input string what, input logic [7:0] address, input logic [15:0] mask,
                              input logic [15:0] expected);
        logic [15:0] value;
        host.read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s is 0x%04h, expected 0x%04h", what, value & mask, expected & mask));
        end
    endtask

    // case files
    logic [31:0] settings [SETTING_COUNT];
    logic [15:0] config_words [32];
    logic [15:0] taps [256];
    logic [15:0] expected [HALFWORD_CAPACITY];
    string case_name;

    function automatic int frame_halfwords(input logic [15:0] byte_count);
        return 4 + (int'(byte_count) + 1) / 2;
    endfunction

    task automatic load_case(input string name);
        string folder;
        case_name = name;
        folder = {"tests/cases/", name, "/"};
        foreach (settings[index]) begin
            settings[index] = 32'hFFFFFFFF;
        end
        $readmemh({folder, "settings.hex"}, settings);
        if (settings[SETTING_COUNT - 1] == 32'hFFFFFFFF || settings[3] > HALFWORD_CAPACITY) begin
            fail({"settings of case ", name, " missing, short or too large"});
            finish_run();
        end
        adc.load({folder, "adc.hex"}, settings[0], settings[1]);
        $readmemh({folder, "config.hex"}, config_words, 0, 2 * int'(settings[7]) - 1);
        if (settings[3] != 0) begin
            $readmemh({folder, "frames.hex"}, expected, 0, int'(settings[3]) - 1);
        end
        $readmemh("tests/cases/taps.hex", taps);
        deadline_ns = real'(settings[0] + settings[1]) * ADC_PERIOD + 0.5e6;
    endtask

    // start-up
    task automatic release_reset();
        @(posedge adc_clk);
        #1;
        rst_n = 1'b1;
        adc.start();
        #200;
    endtask

    task automatic wait_dsp_ready();
        logic [15:0] status;
        for (int attempt = 0; attempt < 50; attempt++) begin
            read_reg(STATUS, status);
            if (status & DSP_READY) begin
                return;
            end
        end
        fail("STATUS.dsp_ready never set");
    endtask

    task automatic load_taps();
        logic [15:0] values [$];
        for (int index = 0; index < 256; index++) begin
            values.push_back(taps[index]);
        end
        write_reg(COEF_ADDR, 16'h0000);
        host.write_burst(COEF_DATA, values);
        expect_reg("COEF_ADDR after 256 taps", COEF_ADDR, 16'hFFFF, 16'h0000);
    endtask

    task automatic apply_config();
        for (int index = 0; index < int'(settings[7]); index++) begin
            write_reg(config_words[2 * index][7:0], config_words[2 * index + 1]);
        end
        for (int index = 0; index < int'(settings[7]); index++) begin
            expect_reg($sformatf("register 0x%02h after the set-up", config_words[2 * index][7:0]),
                       config_words[2 * index][7:0], 16'hFFFF, config_words[2 * index + 1]);
        end
    endtask

    // frames
    function automatic string describe(input logic [15:0] head, input logic [15:0] count,
                                       input logic [15:0] time_high, input logic [15:0] time_low);
        return $sformatf("mode %0d channel %0d rssi %0d bytes %0d time %0d", head[15:14], head[12:8], head[7:0],
                         count, {time_high, time_low});
    endfunction

    task automatic read_frame(output logic [15:0] frame [$]);
        logic [15:0] rest [$];
        host.read_burst(FRAME_DATA, 4, frame);
        if (frame[1] == 16'h0000 || frame[1] > 16'd256) begin
            fail($sformatf("frame with a byte count of %0d", frame[1]));
            return;
        end
        host.read_burst(FRAME_DATA, frame_halfwords(frame[1]) - 4, rest);
        frame = {frame, rest};
    endtask

    task automatic check_frames();
        logic [15:0] frame [$];
        int offset;
        offset = 0;
        for (int index = 0; index < int'(settings[2]); index++) begin
            expect_reg($sformatf("FRAME_COUNT before frame %0d", index), FRAME_COUNT, 16'hFFFF,
                       16'(int'(settings[2]) - index));
            if (host_irq !== 1'b1) begin
                fail($sformatf("host_irq low with frame %0d queued", index));
            end
            read_frame(frame);
            if (frame.size() != frame_halfwords(expected[offset + 1])) begin
                fail($sformatf("frame %0d of case %s is %s, expected %s", index, case_name,
                               describe(frame[0], frame[1], frame[2], frame[3]),
                               describe(expected[offset], expected[offset + 1], expected[offset + 2],
                                        expected[offset + 3])));
            end else begin
                foreach (frame[position]) begin
                    if (frame[position] !== expected[offset + position]) begin
                        fail($sformatf("frame %0d of case %s: h%0d is 0x%04h, expected 0x%04h", index, case_name,
                                       position, frame[position], expected[offset + position]));
                    end
                end
            end
            expect_reg($sformatf("FRAME_DATA after frame %0d", index), FRAME_DATA, 16'hFFFF, 16'h0000);
            write_reg(FRAME_POP, 16'h0001);
            offset += frame_halfwords(expected[offset + 1]);
        end
        if (offset != int'(settings[3])) begin
            fail({"frame list of case ", case_name, " does not add up"});
        end
        expect_reg("FRAME_COUNT after the frames", FRAME_COUNT, 16'hFFFF, 16'h0000);
        expect_reg("FRAME_DATA with no frame", FRAME_DATA, 16'hFFFF, 16'h0000);
        if (host_irq !== 1'b0) begin
            fail("host_irq high with no frame queued");
        end
    endtask

    // a case read once every sample has been played
    task automatic run_case(input string name);
        load_case(name);
        release_reset();
        wait_dsp_ready();
        load_taps();
        apply_config();

        // nothing but zeros may reach the datapath before coef_valid and the front-end gain are in place
        if (adc.position + 1024 > longint'(settings[0])) begin
            fail($sformatf("set-up ended at sample %0d, too close to the first meter at %0d", adc.position,
                           settings[0]));
        end

        // polled, since a wait on a function call failed to compile in Verilator with split functions
        while (!adc.done()) begin
            #(1.0e3);
        end
        #(20.0e3);
        expect_reg("STATUS after the case", STATUS, 16'hFFFF,
                   (settings[2] != 0 ? FRAME_READY : 16'h0000) | DSP_READY | ADC_RUNNING);
        check_frames();
        expect_reg("FLAG_DROPS", FLAG_DROPS, 16'hFFFF, settings[4][15:0]);
        expect_reg("STORE_DROPS", STORE_DROPS, 16'hFFFF, settings[5][15:0]);
        expect_reg("CRC_ERRORS", CRC_ERRORS, 16'hFFFF, settings[6][15:0]);
        expect_reg("BUSY", BUSY, 16'hFFFF, 16'h0000);
        expect_reg("ID", ID, 16'hFFFF, 16'h7152);
    endtask

    // run selection
    initial begin
        rst_n = 1'b0;
        adc_ovr = 1'b0;
        bist_en = 1'b0;
        test_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 4'h0;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "weak";
        end
        #100;
        case (test_name)
            "weak", "neighbour", "mirror", "overlap", "edge": run_case(test_name);
            default: fail("unknown test");
        endcase
        finish_run();
    end

endmodule
