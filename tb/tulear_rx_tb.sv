module tulear_rx_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // the design's NUM_DECODERS, which sets the BUSY bits
    localparam int DECODERS = 4;
    localparam logic [15:0] ALL_BUSY = 16'((1 << DECODERS) - 1);

    // register map
    localparam logic [7:0] ID = 8'h00;
    localparam logic [7:0] CONTROL = 8'h01;
    localparam logic [7:0] STATUS = 8'h02;
    localparam logic [7:0] FRAME_COUNT = 8'h03;
    localparam logic [7:0] FLAG_DROPS = 8'h04;
    localparam logic [7:0] STORE_DROPS = 8'h05;
    localparam logic [7:0] CRC_ERRORS = 8'h06;
    localparam logic [7:0] BUSY = 8'h07;
    localparam logic [7:0] NCO_LO = 8'h08;
    localparam logic [7:0] NCO_HI = 8'h09;
    localparam logic [7:0] ADC_CONFIG = 8'h0A;
    localparam logic [7:0] THRESH_S = 8'h0B;
    localparam logic [7:0] THRESH_T = 8'h0C;
    localparam logic [7:0] THRESH_C = 8'h0D;
    localparam logic [7:0] COEF_ADDR = 8'h0E;
    localparam logic [7:0] COEF_DATA = 8'h0F;
    localparam logic [7:0] TIME_HI = 8'h10;
    localparam logic [7:0] TIME_LO = 8'h11;
    localparam logic [7:0] SYNC_LATENCY = 8'h12;
    localparam logic [7:0] FRAME_DATA = 8'h20;
    localparam logic [7:0] FRAME_POP = 8'h21;

    localparam logic [15:0] IRQ_ENABLE = 16'h0001;
    localparam logic [15:0] SOFT_RESET_ADC = 16'h0002;
    localparam logic [15:0] SOFT_RESET_DSP = 16'h0004;
    localparam logic [15:0] COEF_VALID = 16'h0008;

    localparam logic [15:0] FRAME_READY = 16'h0001;
    localparam logic [15:0] STORE_FULL = 16'h0002;
    localparam logic [15:0] ADC_OVERRANGE = 16'h0004;
    localparam logic [15:0] BIST_DONE = 16'h0008;
    localparam logic [15:0] BIST_FAIL = 16'h0010;
    localparam logic [15:0] DSP_READY = 16'h0020;
    localparam logic [15:0] ADC_RUNNING = 16'h0040;

    localparam real ADC_PERIOD = 19.531;
    localparam logic [4:0] SYNC_CYCLES = 5'd18;
    localparam int FRAME_SLOTS = 15;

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

    // clocks
    real core_period;
    longint core_cycles;

    initial begin
        real half_period;
        core_period = 7.142;
        void'($value$plusargs("period_ns=%f", core_period));
        half_period = core_period / 2.0;
        core_cycles = 0;
        clk_core = 1'b0;
        #1.3;
        forever begin
            #(half_period);
            clk_core = ~clk_core;
            if (clk_core) begin
                core_cycles++;
            end
        end
    end

    // edges from absolute time, so that the mean period stays exact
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

    // checks
    int failures;
    string test_name;

    initial begin
        failures = 0;
    end

    task automatic fail(input string reason);
        failures++;
        if (failures <= 12) begin
            $display("BENCH FAIL %s: %s", test_name, reason);
        end
    endtask

    task automatic expect_equal(input string what, input logic [15:0] seen, input logic [15:0] expected);
        if (seen !== expected) begin
            fail($sformatf("%s is 0x%04h, expected 0x%04h", what, seen, expected));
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

    // output checks
    task automatic check_outputs();
        if ($isunknown({bist_done, bist_fail, spi_miso, host_irq, scan_out})) begin
            fail("an output is unknown after reset");
        end
        if (spi_cs_n === 1'b1 && spi_miso !== 1'b0) begin
            fail("spi_miso not low with spi_cs_n high");
        end
    endtask

    // One process makes every access, so that the simulator's code for the many callers stays small.
    logic access_request;
    logic access_write;
    logic access_check;
    logic [7:0] access_address;
    logic [15:0] access_value;
    logic [15:0] access_mask;
    logic [15:0] access_expected;
    string access_what;

    initial begin
        access_request = 1'b0;
        forever begin
            wait (access_request === 1'b1);
            if (access_write) begin
                host.write(access_address, access_value);
            end else begin
                host.read(access_address, access_value);
            end
            if (access_check) begin
                expect_equal(access_what, access_value & access_mask, access_expected & access_mask);
            end
            check_outputs();
            access_request = 1'b0;
        end
    end

    task automatic read_reg(input logic [7:0] address, output logic [15:0] value);
        access_address = address;
        access_write = 1'b0;
        access_check = 1'b0;
        access_request = 1'b1;
        wait (access_request === 1'b0);
        value = access_value;
    endtask

    task automatic write_reg(input logic [7:0] address, input logic [15:0] value);
        access_address = address;
        access_value = value;
        access_write = 1'b1;
        access_check = 1'b0;
        access_request = 1'b1;
        wait (access_request === 1'b0);
    endtask

    task automatic expect_masked(input string what, input logic [7:0] address, input logic [15:0] mask,
                                 input logic [15:0] expected);
        access_address = address;
        access_write = 1'b0;
        access_check = 1'b1;
        access_what = what;
        access_mask = mask;
        access_expected = expected;
        access_request = 1'b1;
        wait (access_request === 1'b0);
    endtask

    task automatic expect_reg(input string what, input logic [7:0] address, input logic [15:0] expected);
        expect_masked(what, address, 16'hFFFF, expected);
    endtask

    task automatic expect_status(input string what, input logic [15:0] mask, input logic [15:0] expected);
        expect_masked(what, STATUS, mask, expected);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk_core);
    endtask

    // watchdog
    real deadline_ns;

    initial begin
        deadline_ns = 3.0e6;
        forever begin
            #(50.0e3);
            if ($realtime > deadline_ns) begin
                fail("watchdog expired");
                finish_run();
            end
        end
    end

    // resets
    localparam logic [15:0] RESET_ADC_CONFIG = 16'h001E;
    localparam logic [15:0] RESET_THRESHOLD = 16'h00C0;

    real release_ns;

    task automatic release_reset();
        @(posedge adc_clk);
        #1;
        rst_n = 1'b1;
        release_ns = $realtime;
        adc.start();
    endtask

    task automatic wait_dsp_ready();
        logic [15:0] status;
        for (int attempt = 0; attempt < 100; attempt++) begin
            read_reg(STATUS, status);
            if (status & DSP_READY) begin
                return;
            end
        end
        fail("STATUS.dsp_ready never set");
    endtask

    task automatic expect_reset_values(input string when);
        expect_reg({"ID ", when}, ID, 16'h7152);
        expect_reg({"CONTROL ", when}, CONTROL, 16'h0000);
        expect_status({"STATUS ", when}, 16'hFFFF, DSP_READY | ADC_RUNNING);
        expect_reg({"FRAME_COUNT ", when}, FRAME_COUNT, 16'h0000);
        expect_reg({"FLAG_DROPS ", when}, FLAG_DROPS, 16'h0000);
        expect_reg({"STORE_DROPS ", when}, STORE_DROPS, 16'h0000);
        expect_reg({"CRC_ERRORS ", when}, CRC_ERRORS, 16'h0000);
        expect_reg({"BUSY ", when}, BUSY, 16'h0000);
        expect_reg({"NCO_LO ", when}, NCO_LO, 16'h0000);
        expect_reg({"NCO_HI ", when}, NCO_HI, 16'h3580);
        expect_reg({"ADC_CONFIG ", when}, ADC_CONFIG, RESET_ADC_CONFIG);
        expect_reg({"THRESH_S ", when}, THRESH_S, RESET_THRESHOLD);
        expect_reg({"THRESH_T ", when}, THRESH_T, RESET_THRESHOLD);
        expect_reg({"THRESH_C ", when}, THRESH_C, RESET_THRESHOLD);
        expect_reg({"COEF_ADDR ", when}, COEF_ADDR, 16'h0000);
        expect_reg({"SYNC_LATENCY ", when}, SYNC_LATENCY, 16'h0000);
        expect_reg({"FRAME_DATA ", when}, FRAME_DATA, 16'h0000);
        if (host_irq !== 1'b0) begin
            fail({"host_irq high ", when});
        end
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            fail({"BIST outputs high ", when});
        end
    endtask

    task automatic read_time(output logic [31:0] value);
        logic [15:0] high;
        logic [15:0] low;
        read_reg(TIME_HI, high);
        read_reg(TIME_LO, low);
        value = {high, low};
    endtask

    // time base lag in blocks
    task automatic read_time_lag(output longint lag);
        logic [31:0] value;
        longint played;
        played = adc.position;
        read_time(value);
        lag = played / 128 - longint'(value);
    endtask

    // test cases
    localparam int HALFWORD_CAPACITY = 1 << 14;
    localparam int AFTER_BASE = 1 << 13;
    localparam int FRAME_CAPACITY = 128;
    localparam int SETTING_COUNT = 13;

    logic [31:0] settings [SETTING_COUNT];
    logic [15:0] config_words [32];
    logic [15:0] taps [256];
    logic [15:0] expected [HALFWORD_CAPACITY];
    string case_name;
    int main_frames;
    int all_frames;
    int frame_offset [FRAME_CAPACITY];
    bit frame_taken [FRAME_CAPACITY];
    int next_frame;
    int frames_received;

    // frame comparison after a reset
    longint time_shift;
    int channel_offset;
    bit loose_main;
    bit loose_after;
    bit any_order;
    bit main_allowed;

    function automatic int frame_halfwords(input logic [15:0] byte_count);
        return 4 + (int'(byte_count) + 1) / 2;
    endfunction

    task automatic parse_frames(input int base, input int halfwords, input int count);
        int position;
        position = base;
        for (int index = 0; index < count; index++) begin
            if (all_frames == FRAME_CAPACITY || position >= base + halfwords) begin
                fail({"frame list of case ", case_name, " is shorter than its count"});
                return;
            end
            frame_offset[all_frames] = position;
            frame_taken[all_frames] = 1'b0;
            all_frames++;
            position += frame_halfwords(expected[position + 1]);
        end
        if (position != base + halfwords) begin
            fail({"frame list of case ", case_name, " does not add up"});
        end
    endtask

    task automatic load_case(input string name);
        string folder;
        case_name = name;
        folder = {"tests/cases/", name, "/"};
        foreach (settings[index]) begin
            settings[index] = 32'hFFFFFFFF;
        end
        $readmemh({folder, "settings.hex"}, settings);
        if (settings[SETTING_COUNT - 1] == 32'hFFFFFFFF) begin
            fail({"settings of case ", name, " missing or short"});
            finish_run();
        end
        adc.load({folder, "adc.hex"}, settings[0], settings[1]);
        $readmemh({folder, "config.hex"}, config_words, 0, 2 * int'(settings[7]) - 1);
        all_frames = 0;
        if (settings[3] != 0) begin
            $readmemh({folder, "frames.hex"}, expected, 0, int'(settings[3]) - 1);
        end
        parse_frames(0, settings[3], settings[2]);
        main_frames = all_frames;
        if (settings[12] != 0) begin
            $readmemh({folder, "frames_after.hex"}, expected, AFTER_BASE, AFTER_BASE + int'(settings[12]) - 1);
            parse_frames(AFTER_BASE, settings[12], settings[11]);
        end
        next_frame = 0;
        frames_received = 0;
        time_shift = 0;
        channel_offset = 0;
        loose_main = 1'b0;
        loose_after = 1'b0;
        any_order = 1'b0;
        main_allowed = 1'b1;
        deadline_ns = $realtime + real'(settings[0] + settings[1]) * ADC_PERIOD + 4.0e6;
    endtask

    function automatic longint gap_start();
        return settings[9];
    endfunction

    function automatic longint gap_end();
        return settings[10];
    endfunction

    function automatic logic [1:0] frame_mode(input int index);
        return expected[frame_offset[index]][15:14];
    endfunction

    function automatic longint frame_block(input int index);
        return {expected[frame_offset[index] + 2], expected[frame_offset[index] + 3]};
    endfunction

    // blocks from flag to last CRC
    function automatic longint frame_blocks(input int index);
        longint air_bytes;
        air_bytes = expected[frame_offset[index] + 1] + 2 * (expected[frame_offset[index] + 1] / 16 + 1);
        case (frame_mode(index))
            2'd0: return 196 * air_bytes;
            2'd1: return 48 * air_bytes;
            default: return 32 * air_bytes;
        endcase
    endfunction

    // block m ends with sample 128 m + 127
    task automatic wait_block(input longint block);
        wait (adc.position >= 128 * block);
    endtask

    task automatic load_taps();
        logic [15:0] values [$];
        logic [15:0] address;
        $readmemh("tests/cases/taps.hex", taps);
        for (int index = 0; index < 256; index++) begin
            values.push_back(taps[index]);
        end
        write_reg(COEF_ADDR, 16'h0000);
        host.write_burst(COEF_DATA, values);
        read_reg(COEF_ADDR, address);
        expect_equal("COEF_ADDR after 256 taps", address, 16'h0000);
    endtask

    task automatic apply_config();
        for (int index = 0; index < int'(settings[7]); index++) begin
            write_reg(config_words[2 * index][7:0], config_words[2 * index + 1]);
        end
    endtask

    function automatic logic [15:0] config_value(input logic [7:0] address);
        for (int index = 0; index < int'(settings[7]); index++) begin
            if (config_words[2 * index][7:0] == address) begin
                return config_words[2 * index + 1];
            end
        end
        return 16'h0000;
    endfunction

    // taps first, since the case's last write sets coef_valid
    task automatic start_reception();
        load_taps();
        write_reg(SYNC_LATENCY, 16'h0000);
        apply_config();
    endtask

    task automatic receive_frame(output logic [15:0] frame [$]);
        logic [15:0] head [$];
        logic [15:0] rest [$];
        host.read_burst(FRAME_DATA, 4, head);
        frame = head;
        if (head[1] == 16'h0000 || head[1] > 16'd256) begin
            fail($sformatf("frame with byte count %0d", head[1]));
        end else begin
            host.read_burst(FRAME_DATA, frame_halfwords(head[1]) - 4, rest);
            frame = {head, rest};
        end
        write_reg(FRAME_POP, 16'h0001);
        frames_received++;
    endtask

    // a loose match allows one RSSI step and one block
    function automatic bit frame_matches(input logic [15:0] frame [$], input int index);
        int offset;
        int rssi_error;
        longint time_error;
        int tolerance;
        offset = frame_offset[index];
        tolerance = (index < main_frames ? loose_main : loose_after) ? 1 : 0;
        if (frame.size() != frame_halfwords(expected[offset + 1]) || frame[0][15:13] !== expected[offset][15:13]
            || int'(frame[0][12:8]) != int'(expected[offset][12:8]) + channel_offset) begin
            return 1'b0;
        end
        rssi_error = int'(frame[0][7:0]) - int'(expected[offset][7:0]);
        time_error = longint'({frame[2], frame[3]}) - (longint'({expected[offset + 2], expected[offset + 3]}) - time_shift);
        if (rssi_error > tolerance || -rssi_error > tolerance || time_error > tolerance || -time_error > tolerance) begin
            return 1'b0;
        end
        for (int position = 4; position < frame.size(); position++) begin
            if (frame[position] !== expected[offset + position]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    function automatic string describe(input logic [15:0] frame [$]);
        return $sformatf("mode %0d channel %0d rssi %0d bytes %0d time %0d", frame[0][15:14], frame[0][12:8],
                         frame[0][7:0], frame[1], frame.size() >= 4 ? {frame[2], frame[3]} : 32'd0);
    endfunction

    task automatic check_frame(input logic [15:0] frame [$]);
        if (!any_order) begin
            if (next_frame >= main_frames) begin
                fail({"unexpected frame, ", describe(frame)});
            end else begin
                if (!frame_matches(frame, next_frame)) begin
                    fail($sformatf("frame %0d of case %s differs, %s", next_frame, case_name, describe(frame)));
                end
                frame_taken[next_frame] = 1'b1;
            end
            next_frame++;
            return;
        end

        // A frame that a reset cut may be lost, but every frame that arrives must be right.
        for (int index = main_frames; index < all_frames; index++) begin
            if (!frame_taken[index] && frame_matches(frame, index)) begin
                frame_taken[index] = 1'b1;
                return;
            end
        end
        if (main_allowed) begin
            for (int index = 0; index < main_frames; index++) begin
                if (!frame_taken[index] && frame_matches(frame, index)) begin
                    frame_taken[index] = 1'b1;
                    return;
                end
            end
        end
        fail({"frame matches no expected frame, ", describe(frame)});
    endtask

    task automatic wait_irq(input real timeout_us, output bit seen);
        fork
            wait (host_irq === 1'b1);
            #(timeout_us * 1000.0);
        join_any
        disable fork;
        seen = host_irq === 1'b1;
    endtask

    // frame reader
    logic drain_request;

    initial begin
        logic [15:0] count;
        logic [15:0] frame [$];
        drain_request = 1'b0;
        forever begin
            wait (drain_request === 1'b1);
            read_reg(FRAME_COUNT, count);
            while (count != 16'h0000) begin
                receive_frame(frame);
                check_frame(frame);
                read_reg(FRAME_COUNT, count);
            end
            drain_request = 1'b0;
        end
    end

    task automatic drain_frames();
        drain_request = 1'b1;
        wait (drain_request === 1'b0);
    endtask

    function automatic bit after_frames_taken();
        if (main_frames == all_frames) begin
            return 1'b0;
        end
        for (int index = main_frames; index < all_frames; index++) begin
            if (!frame_taken[index]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // frames on the interrupt until the samples end
    task automatic receive_until_done();
        bit seen;
        while (!adc.done() && !(any_order && after_frames_taken())) begin
            wait_irq(50.0, seen);
            if (seen) begin
                drain_frames();
            end
        end
        wait_irq(20.0, seen);
        drain_frames();
    endtask

    task automatic expect_frames(input int first, input int last);
        for (int index = first; index < last; index++) begin
            if (!frame_taken[index]) begin
                fail($sformatf("frame %0d of case %s not received, channel %0d time %0d", index, case_name,
                               expected[frame_offset[index]][12:8], frame_block(index)));
            end
        end
    endtask

    task automatic expect_counters();
        expect_reg({"FLAG_DROPS in case ", case_name}, FLAG_DROPS, settings[4][15:0]);
        expect_reg({"STORE_DROPS in case ", case_name}, STORE_DROPS, settings[5][15:0]);
        expect_reg({"CRC_ERRORS in case ", case_name}, CRC_ERRORS, settings[6][15:0]);
    endtask

    function automatic int ones(input logic [15:0] value);
        int count;
        count = 0;
        for (int position = 0; position < 16; position++) begin
            count += value[position];
        end
        return count;
    endfunction

    // registers alone
    task automatic run_registers();
        logic [15:0] values [$];
        logic [31:0] time_first;
        logic [31:0] time_second;
        logic [31:0] time_third;
        real start_ns;

        deadline_ns = 2.0e6;
        release_reset();

        // status before the memory clear ends
        #200;
        expect_status("STATUS before the memories are cleared", DSP_READY | ADC_RUNNING, ADC_RUNNING);
        wait_dsp_ready();
        expect_reset_values("after reset");
        read_time(time_first);
        start_ns = $realtime;

        // read and write
        write_reg(NCO_LO, 16'hA5C3);
        write_reg(NCO_HI, 16'h5A3C);
        expect_reg("NCO_LO", NCO_LO, 16'hA5C3);
        expect_reg("NCO_HI", NCO_HI, 16'h5A3C);
        write_reg(NCO_LO, 16'h0000);
        write_reg(NCO_HI, 16'h3580);
        write_reg(THRESH_S, 16'hFFFF);
        write_reg(THRESH_T, 16'hFD55);
        write_reg(THRESH_C, 16'h02AA);
        expect_reg("THRESH_S", THRESH_S, 16'h03FF);
        expect_reg("THRESH_T", THRESH_T, 16'h0155);
        expect_reg("THRESH_C", THRESH_C, 16'h02AA);
        write_reg(ADC_CONFIG, 16'hFFE3);
        expect_reg("ADC_CONFIG", ADC_CONFIG, 16'h0003);

        // front end disabled
        expect_status("STATUS with the front end disabled", ADC_RUNNING, 16'h0000);
        read_time(time_second);
        #(4.0 * 128.0 * ADC_PERIOD);
        read_time(time_third);
        if (time_third != time_second) begin
            fail("TIME advanced with the front end disabled");
        end
        write_reg(ADC_CONFIG, RESET_ADC_CONFIG);
        expect_status("STATUS with the front end enabled again", ADC_RUNNING, ADC_RUNNING);
        write_reg(CONTROL, 16'hFFF1);
        expect_reg("CONTROL", CONTROL, 16'h0001);
        if (host_irq !== 1'b0) begin
            fail("host_irq high with no frame");
        end
        write_reg(CONTROL, 16'h0000);

        // bursts
        host.write_burst(THRESH_T, '{16'h0011, 16'h0022, 16'h0133});
        if (host.nonzero_bytes(8) != 0) begin
            fail("spi_miso not low during a write");
        end
        expect_reg("THRESH_T after a burst", THRESH_T, 16'h0133);
        host.read_burst(ID, 3, values);
        if (host.nonzero_bytes(3) != 0) begin
            fail("spi_miso not low before the data of a read");
        end
        foreach (values[index]) begin
            expect_equal("ID in a burst", values[index], 16'h7152);
        end

        // tap address steps and wraps
        write_reg(COEF_ADDR, 16'hFF37);
        expect_reg("COEF_ADDR", COEF_ADDR, 16'h0037);
        write_reg(COEF_DATA, 16'h1234);
        expect_reg("COEF_ADDR after a tap", COEF_ADDR, 16'h0038);
        write_reg(COEF_ADDR, 16'h00FF);
        host.write_burst(COEF_DATA, '{16'h0001, 16'h0002});
        expect_reg("COEF_ADDR after wrapping", COEF_ADDR, 16'h0001);

        // clearing writes
        write_reg(FLAG_DROPS, 16'hFFFF);
        write_reg(STORE_DROPS, 16'h1234);
        write_reg(CRC_ERRORS, 16'h8000);
        write_reg(SYNC_LATENCY, 16'hFFFF);
        expect_reg("FLAG_DROPS after a write", FLAG_DROPS, 16'h0000);
        expect_reg("STORE_DROPS after a write", STORE_DROPS, 16'h0000);
        expect_reg("CRC_ERRORS after a write", CRC_ERRORS, 16'h0000);
        expect_reg("SYNC_LATENCY after a write", SYNC_LATENCY, 16'h0000);

        // pauses of spi_sclk
        host.pause_bit = 11;
        host.pause_ns = 2000.0;
        write_reg(THRESH_C, 16'h0321);
        expect_reg("THRESH_C written with a pause in the address", THRESH_C, 16'h0321);
        host.pause_bit = 21;
        write_reg(THRESH_C, 16'h0123);
        host.pause_bit = 19;
        expect_reg("THRESH_C read with a pause in the dummy byte", THRESH_C, 16'h0123);
        host.pause_bit = 28;
        expect_reg("THRESH_C read with a pause in the halfword", THRESH_C, 16'h0123);
        write_reg(THRESH_C, RESET_THRESHOLD);

        // read-only registers and an empty queue
        write_reg(ID, 16'h0000);
        write_reg(FRAME_COUNT, 16'h000F);
        write_reg(BUSY, 16'h00FF);
        write_reg(FRAME_POP, 16'h0001);
        write_reg(STATUS, 16'hFFFF);
        expect_reg("ID after a write", ID, 16'h7152);
        expect_reg("FRAME_COUNT after a write", FRAME_COUNT, 16'h0000);
        expect_reg("BUSY after a write", BUSY, 16'h0000);
        expect_reg("FRAME_DATA with no frame", FRAME_DATA, 16'h0000);
        expect_status("STATUS after writing ones", 16'hFFFF, DSP_READY | ADC_RUNNING);

        // addresses outside the map
        write_reg(8'h13, 16'hFFFF);
        write_reg(8'h7F, 16'hFFFF);
        expect_reg("address 0x13", 8'h13, 16'h0000);
        expect_reg("address 0x7F", 8'h7F, 16'h0000);
        expect_reg("CONTROL after writes outside the map", CONTROL, 16'h0000);
        expect_reg("NCO_HI after writes outside the map", NCO_HI, 16'h3580);

        // other commands
        host.tx_buffer[0] = 8'h03;
        host.tx_buffer[1] = ID;
        host.tx_buffer[2] = 8'h00;
        host.tx_buffer[3] = 8'h00;
        host.tx_buffer[4] = 8'h00;
        host.transfer(5, 40);
        if (host.nonzero_bytes(5) != 0) begin
            fail("spi_miso not low in an unknown command");
        end
        host.tx_buffer[0] = 8'h81;
        host.tx_buffer[1] = THRESH_S;
        host.tx_buffer[2] = 8'h00;
        host.tx_buffer[3] = 8'h00;
        host.transfer(4, 32);
        expect_reg("THRESH_S after an unknown command", THRESH_S, 16'h03FF);

        // sticky overrange
        @(posedge adc_clk);
        adc_ovr = 1'b1;
        repeat (3) @(posedge adc_clk);
        adc_ovr = 1'b0;
        wait_core(20);
        expect_status("STATUS after an overrange", 16'hFFFF, ADC_OVERRANGE | DSP_READY | ADC_RUNNING);
        write_reg(STATUS, ~ADC_OVERRANGE);
        expect_status("STATUS after writing zero to adc_ovr", 16'hFFFF, ADC_OVERRANGE | DSP_READY | ADC_RUNNING);
        write_reg(STATUS, ADC_OVERRANGE);
        expect_status("STATUS after clearing adc_ovr", 16'hFFFF, DSP_READY | ADC_RUNNING);

        // clear against a lasting overrange
        adc_ovr = 1'b1;
        wait_core(20);
        write_reg(STATUS, ADC_OVERRANGE);
        expect_status("STATUS while the overrange lasts", ADC_OVERRANGE, ADC_OVERRANGE);
        adc_ovr = 1'b0;
        wait_core(20);
        write_reg(STATUS, ADC_OVERRANGE);
        expect_status("STATUS after the overrange", ADC_OVERRANGE, 16'h0000);

        // time base
        read_time(time_second);
        if (time_second <= time_first) begin
            fail($sformatf("TIME did not advance, %0d then %0d", time_first, time_second));
        end else if (real'(time_second - time_first) * 350.0 * core_period > $realtime - start_ns + 700.0 * core_period
                     || real'(time_second - time_first) * 350.0 * core_period + 700.0 * core_period < $realtime - start_ns) begin
            fail($sformatf("TIME advanced %0d blocks in %0.0f ns", time_second - time_first, $realtime - start_ns));
        end
    endtask

    // a reset run needs a frame before the gap and one after it
    task automatic expect_gap_frames();
        if (main_frames < 2 || all_frames == main_frames || frame_block(0) >= gap_start() / 128) begin
            fail({"case ", case_name, " has no frame before its gap or none after it"});
        end
    endtask

    // rst_n in mid-traffic
    task automatic run_reset_core();
        logic [31:0] time_before;
        logic [31:0] time_after;
        logic [15:0] values [$];
        longint restart;
        bit seen;

        load_case("reset");
        expect_gap_frames();
        release_reset();
        wait_dsp_ready();
        expect_reset_values("after reset");
        start_reception();

        // the first frame is read but left queued, so that host_irq is high at the reset
        wait_irq(real'(gap_start()) * ADC_PERIOD / 1000.0, seen);
        if (!seen) begin
            fail("no frame before the gap");
        end else begin
            host.read_burst(FRAME_DATA, frame_halfwords(expected[frame_offset[0] + 1]), values);
            if (!frame_matches(values, 0)) begin
                fail({"first frame of case reset differs, ", describe(values)});
            end
        end
        wait_block(gap_start() / 128 + 1);
        expect_reg("FRAME_COUNT before rst_n", FRAME_COUNT, 16'h0001);

        // registers changed in the gap
        write_reg(NCO_LO, 16'h1111);
        write_reg(THRESH_S, 16'h0321);
        write_reg(COEF_ADDR, 16'h0042);
        read_time(time_before);

        // rst_n inside a write burst
        fork
            host.write_burst(THRESH_T, '{16'h0101, 16'h0202, 16'h0303});
            begin
                #1000;
                @(posedge clk_core);
                #1;
                if (host_irq !== 1'b1) begin
                    fail("host_irq low with a frame queued");
                end

                // the reset acts asynchronously, so the outputs are low before the next clock edge
                rst_n = 1'b0;
                #1;
                if ({spi_miso, host_irq, bist_done, bist_fail} !== 4'b0000) begin
                    fail("an output not low at once with rst_n");
                end
                #98;
                rst_n = 1'b1;
            end
        join
        expect_reg("THRESH_T after rst_n inside a write", THRESH_T, RESET_THRESHOLD);
        wait_dsp_ready();
        expect_reset_values("after rst_n inside a write");
        read_time(time_after);
        if (time_after >= time_before) begin
            fail("TIME not restarted by rst_n");
        end

        // restart the time base on a multiple of 512 samples, which keeps NCO phase, decimation and
        // block grid, so the frames after the gap come bit for bit with timestamps less restart / 128
        restart = (adc.position / 512 + 2) * 512;
        if (restart + 20000 > gap_end()) begin
            fail("no time left in the gap to load the taps after rst_n");
        end
        wait (adc.position == restart - 64);
        rst_n = 1'b0;
        wait (adc.position == restart - 3);
        @(posedge adc_clk);
        #1;
        rst_n = 1'b1;
        time_shift = restart / 128;

        // first transaction 200 ns after the reset
        #200;
        host.write(THRESH_C, config_value(THRESH_C));
        expect_reg("THRESH_C written first after rst_n", THRESH_C, config_value(THRESH_C));
        wait_dsp_ready();
        start_reception();
        any_order = 1'b1;
        main_allowed = 1'b0;
        receive_until_done();
        expect_frames(main_frames, all_frames);
    endtask

    // soft_reset_adc mid-frame after two configuration writes
    task automatic run_reset_adc();
        longint lag_before;
        longint lag_after;
        logic [31:0] time_first;
        logic [31:0] time_second;

        load_case("reset");
        expect_gap_frames();
        release_reset();
        wait_dsp_ready();

        // the NCO 100 kHz up, so every meter lands one channel lower
        write_reg(NCO_LO, 16'h0000);
        write_reg(NCO_HI, 16'h3600);
        start_reception();
        read_time_lag(lag_before);

        wait_block(frame_block(0) + frame_blocks(0) / 2);
        write_reg(CONTROL, config_value(CONTROL) | SOFT_RESET_ADC);
        expect_status("STATUS during soft_reset_adc", DSP_READY | ADC_RUNNING, DSP_READY);
        read_time(time_first);
        #(10.0 * 128.0 * ADC_PERIOD);
        read_time(time_second);
        if (time_second != time_first) begin
            fail("TIME advanced during soft_reset_adc");
        end
        write_reg(CONTROL, config_value(CONTROL));
        expect_reg("NCO_HI after soft_reset_adc", NCO_HI, 16'h3600);
        expect_reg("ADC_CONFIG after soft_reset_adc", ADC_CONFIG, config_value(ADC_CONFIG));
        expect_status("STATUS after soft_reset_adc", DSP_READY | ADC_RUNNING, DSP_READY | ADC_RUNNING);
        read_time_lag(lag_after);
        if (lag_after > lag_before + 1 || lag_after + 1 < lag_before) begin
            fail($sformatf("time base moved by %0d blocks across soft_reset_adc", lag_after - lag_before));
        end

        // the NCO restarts at phase 0 on release, which turns the baseband by a constant angle, and
        // the meter sits 100 kHz nearer the NCO on the CIC's droop, so RSSI may round to the next
        // step and the flag to the next block
        channel_offset = -1;
        loose_main = 1'b1;
        loose_after = 1'b1;
        any_order = 1'b1;
        receive_until_done();
        expect_frames(main_frames, all_frames);
    endtask

    // soft_reset_dsp mid-preamble
    task automatic run_reset_dsp();
        longint lag_before;
        longint lag_after;

        load_case("reset");
        expect_gap_frames();
        release_reset();
        wait_dsp_ready();
        start_reception();
        read_time_lag(lag_before);

        // middle of the first preamble
        wait_block(frame_block(0) - 192);
        write_reg(CONTROL, config_value(CONTROL) | SOFT_RESET_DSP);
        expect_status("STATUS during soft_reset_dsp", 16'hFFFF, ADC_RUNNING);
        expect_reg("FRAME_COUNT during soft_reset_dsp", FRAME_COUNT, 16'h0000);
        expect_reg("FRAME_DATA during soft_reset_dsp", FRAME_DATA, 16'h0000);
        expect_reg("BUSY during soft_reset_dsp", BUSY, 16'h0000);
        expect_reg("FLAG_DROPS during soft_reset_dsp", FLAG_DROPS, 16'h0000);
        write_reg(COEF_DATA, 16'h7FFF);
        expect_reg("COEF_ADDR after a tap write during soft_reset_dsp", COEF_ADDR, 16'h0000);
        write_reg(CONTROL, config_value(CONTROL));
        expect_reg("CONTROL after soft_reset_dsp", CONTROL, config_value(CONTROL));
        expect_reg("THRESH_C after soft_reset_dsp", THRESH_C, config_value(THRESH_C));
        wait_dsp_ready();
        read_time_lag(lag_after);
        if (lag_after > lag_before + 1 || lag_after + 1 < lag_before) begin
            fail($sformatf("time base moved by %0d blocks across soft_reset_dsp", lag_after - lag_before));
        end

        // the cut frame may come, but right
        loose_main = 1'b1;
        any_order = 1'b1;
        receive_until_done();
        expect_frames(main_frames, all_frames);
    endtask

    // strong meters at four timing phases and at 50 kHz offset
    task automatic run_phases();
        logic [15:0] busy;
        logic [31:0] now;
        int in_flight;
        bit seen;

        load_case("r2");
        release_reset();
        wait_dsp_ready();
        start_reception();

        // never more decoders busy than frames on the air
        while (!adc.done()) begin
            read_time(now);
            read_reg(BUSY, busy);
            in_flight = 0;
            for (int index = 0; index < main_frames; index++) begin
                if (now + 2 >= frame_block(index) && now <= frame_block(index) + frame_blocks(index) + 64) begin
                    in_flight++;
                end
            end
            if (ones(busy) > in_flight) begin
                fail($sformatf("BUSY 0x%04h in block %0d with %0d frames on the air", busy, now, in_flight));
            end
            if (host_irq === 1'b1) begin
                drain_frames();
            end
        end
        wait_irq(20.0, seen);
        drain_frames();
        expect_frames(0, main_frames);
        expect_counters();
        expect_reg("SYNC_LATENCY", SYNC_LATENCY, {3'b000, SYNC_CYCLES, 3'b000, SYNC_CYCLES});
    endtask

    // spi_cs_n raised inside register transactions
    task automatic cut_register_transactions();
        write_reg(THRESH_S, 16'h0123);
        for (int bits = 1; bits < 16; bits += 7) begin
            host.write_cut(THRESH_S, 16'h0255, bits);
            expect_reg($sformatf("THRESH_S after a write cut at bit %0d", bits), THRESH_S, 16'h0123);
        end
        host.write_cut(THRESH_S, 16'h0255, 16);
        expect_reg("THRESH_S after a whole halfword", THRESH_S, 16'h0255);
        write_reg(THRESH_S, config_value(THRESH_S));

        // cut in the command, the address and the dummy byte
        host.tx_buffer[0] = 8'h01;
        host.tx_buffer[1] = THRESH_S;
        host.tx_buffer[2] = 8'h03;
        host.tx_buffer[3] = 8'h33;
        host.transfer(4, 5);
        expect_reg("ID after a cut command", ID, 16'h7152);
        host.transfer(4, 12);
        expect_reg("THRESH_S after a cut address", THRESH_S, config_value(THRESH_S));
        host.tx_buffer[0] = 8'h02;
        host.tx_buffer[1] = ID;
        host.tx_buffer[2] = 8'h00;
        host.transfer(3, 20);
        expect_reg("ID after a cut dummy byte", ID, 16'h7152);

        // a burst whose second halfword is cut
        host.tx_buffer[0] = 8'h01;
        host.tx_buffer[1] = THRESH_T;
        host.tx_buffer[2] = 8'h01;
        host.tx_buffer[3] = 8'h11;
        host.tx_buffer[4] = 8'h02;
        host.tx_buffer[5] = 8'h22;
        host.transfer(6, 41);
        expect_reg("THRESH_T after a cut burst", THRESH_T, 16'h0111);
        write_reg(THRESH_T, config_value(THRESH_T));
    endtask

    // frame reads cut short
    task automatic cut_frame_reads();
        logic [15:0] values [$];
        logic [15:0] value;
        int offset;
        int halfwords;
        offset = frame_offset[0];
        halfwords = frame_halfwords(expected[offset + 1]);
        host.read_burst(FRAME_DATA, 2, values);
        expect_equal("h0 of the head frame", values[0], expected[offset]);
        expect_equal("h1 of the head frame", values[1], expected[offset + 1]);
        host.tx_buffer[0] = 8'h02;
        host.tx_buffer[1] = FRAME_DATA;
        host.tx_buffer[2] = 8'h00;
        host.transfer(5, 24);
        read_reg(FRAME_DATA, value);
        expect_equal("h2 after a read cut before its first bit", value, expected[offset + 2]);
        host.transfer(5, 25);
        host.read_burst(FRAME_DATA, halfwords - 3, values);
        foreach (values[index]) begin
            expect_equal($sformatf("halfword %0d after a read cut after its first bit", index + 4), values[index],
                         index + 4 < halfwords ? expected[offset + 4 + index] : 16'h0000);
        end
        host.write_cut(FRAME_POP, 16'h0001, 15);
        expect_reg("FRAME_COUNT after a cut FRAME_POP", FRAME_COUNT, settings[2][15:0]);
        write_reg(FRAME_POP, 16'h0001);
        expect_reg("FRAME_COUNT after FRAME_POP", FRAME_COUNT, settings[2][15:0] - 16'd1);
        frame_taken[0] = 1'b1;
        next_frame = 1;
        frames_received = 1;
    endtask

    // decoders busy, CRC error, store drops
    task automatic run_limits();
        logic [15:0] busy;
        bit all_busy;
        bit cut;

        load_case("limits");
        release_reset();
        wait_dsp_ready();
        start_reception();

        all_busy = 1'b0;
        cut = 1'b0;
        while (!adc.done()) begin
            read_reg(BUSY, busy);
            if (busy == ALL_BUSY) begin
                all_busy = 1'b1;
            end
            if (all_busy && !cut) begin
                cut_register_transactions();
                cut = 1'b1;
            end
        end
        if (!all_busy) begin
            fail("BUSY never showed every decoder busy");
        end
        expect_reg("FRAME_COUNT after the case", FRAME_COUNT, settings[2][15:0]);
        expect_status("STATUS after the case", FRAME_READY | STORE_FULL,
                      settings[2] == FRAME_SLOTS ? FRAME_READY | STORE_FULL : FRAME_READY);
        if (host_irq !== 1'b1) begin
            fail("host_irq low with frames queued");
        end
        write_reg(CONTROL, config_value(CONTROL) & ~IRQ_ENABLE);
        if (host_irq !== 1'b0) begin
            fail("host_irq high with irq_enable clear");
        end
        write_reg(CONTROL, config_value(CONTROL));
        if (host_irq !== 1'b1) begin
            fail("host_irq low with irq_enable set again");
        end
        expect_counters();

        if (main_frames > 1) begin
            cut_frame_reads();
        end
        drain_frames();
        expect_frames(0, main_frames);
        expect_status("STATUS with the store empty", FRAME_READY | STORE_FULL, 16'h0000);
        if (host_irq !== 1'b0) begin
            fail("host_irq high with the store empty");
        end
        write_reg(STORE_DROPS, 16'h0000);
        expect_reg("FLAG_DROPS after clearing", FLAG_DROPS, 16'h0000);
        expect_reg("STORE_DROPS after clearing", STORE_DROPS, 16'h0000);
        expect_reg("CRC_ERRORS after clearing", CRC_ERRORS, 16'h0000);
    endtask

    // The core leaves reset at the second rising edge of clk_core after rst_n, and bist_en takes two
    // more in its synchronizer, so with bist_en high through the reset bist_done rises at the 5,129th
    // edge. rst_n rises at a falling edge, half a period from either rising edge.
    localparam int SYNC_TO_BIST_DONE = 5125;
    localparam int RELEASE_TO_BIST_DONE = 2 + 2 + SYNC_TO_BIST_DONE;

    task automatic check_release_count();
        int edges;
        rst_n = 1'b0;
        bist_en = 1'b1;
        wait_core(4);
        @(negedge clk_core);
        rst_n = 1'b1;
        edges = 0;
        while (bist_done !== 1'b1 && edges <= RELEASE_TO_BIST_DONE) begin
            @(posedge clk_core);
            @(negedge clk_core);
            edges++;
        end
        if (edges != RELEASE_TO_BIST_DONE) begin
            fail($sformatf("bist_done at rising edge %0d of clk_core after rst_n, expected %0d", edges,
                           RELEASE_TO_BIST_DONE));
        end
        if (bist_fail !== 1'b0) begin
            fail("bist_fail raised by the test from rst_n");
        end
        bist_en = 1'b0;
        rst_n = 1'b0;
        wait_core(4);
    endtask

    // memory BIST at the core clock, then reception with the taps loaded again
    task automatic run_bist();
        longint start_cycle;
        longint edges;

        check_release_count();
        load_case("bist");
        release_reset();
        wait_dsp_ready();
        write_reg(CONTROL, IRQ_ENABLE | COEF_VALID);

        // BIST stopped early
        @(posedge clk_core);
        #1;
        bist_en = 1'b1;
        #(10.0e3);
        bist_en = 1'b0;
        wait_core(20);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            fail("BIST outputs raised by a stopped test");
        end
        wait_dsp_ready();

        // whole test, counted from the edge before bist_en
        @(posedge clk_core);
        #1;
        bist_en = 1'b1;
        start_cycle = core_cycles;
        expect_status("STATUS during BIST", DSP_READY | BIST_DONE | BIST_FAIL, 16'h0000);
        expect_reg("CONTROL after the start of BIST", CONTROL, IRQ_ENABLE);
        write_reg(CONTROL, IRQ_ENABLE | COEF_VALID);
        expect_reg("CONTROL after setting coef_valid during BIST", CONTROL, IRQ_ENABLE);
        fork
            wait (bist_done === 1'b1);
            #(500.0e3);
        join_any
        disable fork;
        edges = core_cycles - start_cycle;
        if (bist_done !== 1'b1) begin
            fail("bist_done not raised within 500 us");
        end else if (edges != 2 + SYNC_TO_BIST_DONE) begin
            fail($sformatf("bist_done at core cycle %0d after bist_en, expected %0d", edges, 2 + SYNC_TO_BIST_DONE));
        end
        if (bist_fail !== 1'b0) begin
            fail("bist_fail raised");
        end
        expect_status("STATUS after BIST", BIST_DONE | BIST_FAIL | DSP_READY, BIST_DONE);
        if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
            fail("BIST outputs not held while bist_en is high");
        end
        bist_en = 1'b0;
        wait_core(20);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            fail("BIST outputs not cleared with bist_en");
        end
        wait_dsp_ready();
        expect_status("STATUS after bist_en falls", BIST_DONE | BIST_FAIL, 16'h0000);

        start_reception();
        receive_until_done();
        expect_frames(0, main_frames);
        expect_counters();
        expect_reg("SYNC_LATENCY", SYNC_LATENCY, {3'b000, SYNC_CYCLES, 3'b000, SYNC_CYCLES});
    endtask

    // sustained workload
    task automatic run_workload();
        logic [31:0] time_first;
        logic [31:0] time_last;
        longint first_cycle;
        longint last_cycle;
        logic [15:0] latency;

        load_case("workload");
        release_reset();
        wait_dsp_ready();
        start_reception();

        first_cycle = core_cycles;
        read_time(time_first);
        receive_until_done();
        last_cycle = core_cycles;
        read_time(time_last);

        // power window
        $display("FIGURE traffic_start_ns %0.0f", release_ns + real'(settings[0] + 3) * ADC_PERIOD);
        $display("FIGURE traffic_end_ns %0.0f", release_ns + real'(settings[0] + settings[1] + 3) * ADC_PERIOD);
        expect_frames(0, main_frames);
        expect_counters();

        if (time_last > time_first) begin
            $display("FIGURE block_cycles %0.2f", real'(last_cycle - first_cycle) / real'(time_last - time_first));
        end else begin
            fail("TIME did not advance");
        end
        read_reg(SYNC_LATENCY, latency);
        $display("FIGURE sync_latency_cycles %0d", latency[12:8]);
        $display("FIGURE sync_latency_spread_cycles %0d", int'(latency[12:8]) - int'(latency[4:0]));
        if (latency[12:8] != SYNC_CYCLES || latency[4:0] != SYNC_CYCLES) begin
            fail($sformatf("sync latency from %0d to %0d core cycles", latency[4:0], latency[12:8]));
        end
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
            test_name = "workload";
        end
        wait_core(10);
        case (test_name)
            "registers": run_registers();
            "reset_core": run_reset_core();
            "reset_adc": run_reset_adc();
            "reset_dsp": run_reset_dsp();
            "phases": run_phases();
            "limits": run_limits();
            "bist": run_bist();
            "workload": run_workload();
            default: fail("unknown test");
        endcase
        finish_run();
    end

endmodule
