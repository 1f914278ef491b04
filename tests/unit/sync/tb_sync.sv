`timescale 1ns / 1ps

module tb_sync;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #3.571 clk = ~clk;

    // channel samples
    logic        ch_valid = 1'b0;
    logic [4:0]  ch_index = '0;
    logic [15:0] ch_i = '0;
    logic [15:0] ch_q = '0;
    logic [7:0]  ch_tag;
    logic [31:0] block_count = '0;
    logic [31:0] hold_offset = '0;
    logic        flag_enable = 1'b0;
    logic        lat_clear = 1'b0;
    logic [9:0]  thresh_s;
    logic [9:0]  thresh_t;
    logic [9:0]  thresh_c;

    // memory clear through the bist port, as after reset
    logic       bist_sel = 1'b1;
    logic       bist_req = 1'b0;
    logic [7:0] bist_addr = '0;

    // channel state
    logic        chstate_req;
    logic        chstate_we;
    logic [5:0]  chstate_addr;
    logic [63:0] chstate_wdata;
    logic [63:0] chstate_rdata;

    sram_64x64 u_chstate (
        .clk(clk),
        .req(chstate_req),
        .we(chstate_we),
        .addr(chstate_addr),
        .wdata(chstate_wdata),
        .rdata(chstate_rdata),
        .bist_sel(bist_sel),
        .bist_req(bist_req),
        .bist_we(1'b1),
        .bist_addr(bist_addr[5:0]),
        .bist_wdata(64'd0)
    );

    // history
    logic         hist_req;
    logic         hist_we;
    logic [7:0]   hist_addr;
    logic [127:0] hist_wdata;
    logic [127:0] hist_rdata;

    sram_256x64 u_hist_lo (
        .clk(clk),
        .req(hist_req),
        .we(hist_we),
        .addr(hist_addr),
        .wdata(hist_wdata[63:0]),
        .rdata(hist_rdata[63:0]),
        .bist_sel(bist_sel),
        .bist_req(bist_req),
        .bist_we(1'b1),
        .bist_addr(bist_addr),
        .bist_wdata(64'd0)
    );

    sram_256x64 u_hist_hi (
        .clk(clk),
        .req(hist_req),
        .we(hist_we),
        .addr(hist_addr),
        .wdata(hist_wdata[127:64]),
        .rdata(hist_rdata[127:64]),
        .bist_sel(bist_sel),
        .bist_req(bist_req),
        .bist_we(1'b1),
        .bist_addr(bist_addr),
        .bist_wdata(64'd0)
    );

    // units
    logic        sc_valid;
    logic [4:0]  sc_channel;
    logic [1:0]  sc_phase;
    logic [3:0]  sc_tc;
    logic        sc_s_step;
    logic [1:0]  sc_s_phase;
    logic [3:0]  sc_s;
    logic [7:0]  sc_rssi;
    logic [7:0]  sc_tag;

    discriminator u_discriminator (
        .clk(clk),
        .rst_n(rst_n),
        .ch_valid(ch_valid),
        .ch_index(ch_index),
        .ch_i(ch_i),
        .ch_q(ch_q),
        .ch_tag(ch_tag),
        .block_count(block_count),
        .hold_offset(hold_offset),
        .chstate_req(chstate_req),
        .chstate_we(chstate_we),
        .chstate_addr(chstate_addr),
        .chstate_wdata(chstate_wdata),
        .chstate_rdata(chstate_rdata),
        .sc_valid(sc_valid),
        .sc_channel(sc_channel),
        .sc_phase(sc_phase),
        .sc_tc(sc_tc),
        .sc_s_step(sc_s_step),
        .sc_s_phase(sc_s_phase),
        .sc_s(sc_s),
        .sc_rssi(sc_rssi),
        .sc_tag(sc_tag)
    );

    logic        chip_valid;
    logic [4:0]  chip_channel;
    logic [1:0]  chip_phase;
    logic [3:0]  chip_tc;
    logic        chip_s_step;
    logic [1:0]  chip_s_phase;
    logic [3:0]  chip_s;
    logic        flag_valid;
    logic [4:0]  flag_channel;
    logic [1:0]  flag_phase;
    logic [1:0]  flag_mode;
    logic [9:0]  flag_score;
    logic [7:0]  flag_rssi;
    logic [31:0] flag_time;
    logic [4:0]  lat_min;
    logic [4:0]  lat_max;

    sync_correlator u_sync_correlator (
        .clk(clk),
        .rst_n(rst_n),
        .sc_valid(sc_valid),
        .sc_channel(sc_channel),
        .sc_phase(sc_phase),
        .sc_tc(sc_tc),
        .sc_s_step(sc_s_step),
        .sc_s_phase(sc_s_phase),
        .sc_s(sc_s),
        .sc_rssi(sc_rssi),
        .sc_tag(sc_tag),
        .block_count(block_count),
        .flag_enable(flag_enable),
        .thresh_s(thresh_s),
        .thresh_t(thresh_t),
        .thresh_c(thresh_c),
        .hist_req(hist_req),
        .hist_we(hist_we),
        .hist_addr(hist_addr),
        .hist_wdata(hist_wdata),
        .hist_rdata(hist_rdata),
        .chip_valid(chip_valid),
        .chip_channel(chip_channel),
        .chip_phase(chip_phase),
        .chip_tc(chip_tc),
        .chip_s_step(chip_s_step),
        .chip_s_phase(chip_s_phase),
        .chip_s(chip_s),
        .flag_valid(flag_valid),
        .flag_channel(flag_channel),
        .flag_phase(flag_phase),
        .flag_mode(flag_mode),
        .flag_score(flag_score),
        .flag_rssi(flag_rssi),
        .flag_time(flag_time),
        .lat_min(lat_min),
        .lat_max(lat_max),
        .lat_clear(lat_clear)
    );

    // cycle counter, the source of ch_tag
    int cycle = 0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle <= 0;
        end else begin
            cycle <= cycle + 1;
        end
    end

    assign ch_tag = cycle[7:0];

    // output log
    int log_file;

    always @(posedge clk) begin
        if (rst_n && ch_valid) begin
            $fdisplay(log_file, "in %0d %0d", cycle, ch_index);
        end
        if (rst_n && sc_valid) begin
            $fdisplay(log_file, "sc %0d %0d %0d %0d %0d %0d %0d %0d", cycle, sc_channel, sc_phase,
                      $signed(sc_tc), sc_s_step, sc_s_phase, $signed(sc_s), sc_rssi);
        end
        if (rst_n && chip_valid) begin
            $fdisplay(log_file, "chip %0d %0d %0d %0d %0d %0d %0d", cycle, chip_channel, chip_phase,
                      $signed(chip_tc), chip_s_step, chip_s_phase, $signed(chip_s));
        end
        if (rst_n && flag_valid) begin
            $fdisplay(log_file, "flag %0d %0d %0d %0d %0d %0d %0d", cycle, flag_channel, flag_phase,
                      flag_mode, $signed(flag_score), flag_rssi, flag_time);
        end
    end

    // stimulus: gap, channel, i, q, block, flag enable, latency clear, hold mask
    int stimulus_file;
    int fields;
    int gap;
    int channel;
    int sample_i;
    int sample_q;
    longint block;
    int enable;
    int clear;
    longint hold;
    int move_block;
    int block_number;
    string stimulus_name;
    string log_name;
    int threshold;

    initial begin
        if (!$value$plusargs("stimulus=%s", stimulus_name)) begin
            $fatal(1, "no +stimulus");
        end
        if (!$value$plusargs("log=%s", log_name)) begin
            $fatal(1, "no +log");
        end
        thresh_s = 10'd192;
        thresh_t = 10'd192;
        thresh_c = 10'd192;
        if ($value$plusargs("thresh_s=%d", threshold)) begin
            thresh_s = 10'(threshold);
        end
        if ($value$plusargs("thresh_t=%d", threshold)) begin
            thresh_t = 10'(threshold);
        end
        if ($value$plusargs("thresh_c=%d", threshold)) begin
            thresh_c = 10'(threshold);
        end
        // +move_mask changes the mask 3 cycles after channel 0 of that block, which the unit must flag
        move_block = -1;
        void'($value$plusargs("move_mask=%d", move_block));
        block_number = 0;
        stimulus_file = $fopen(stimulus_name, "r");
        log_file = $fopen(log_name, "w");
        if (stimulus_file == 0 || log_file == 0) begin
            $fatal(1, "cannot open the stimulus or the log");
        end

        // stimulus changes on the falling edge, clear of the flops
        repeat (4) @(negedge clk);
        bist_req = 1'b1;
        for (int address = 0; address < 256; address++) begin
            bist_addr = 8'(address);
            @(negedge clk);
        end
        bist_req = 1'b0;
        @(negedge clk);
        bist_sel = 1'b0;
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        while (!$feof(stimulus_file)) begin
            fields = $fscanf(stimulus_file, "%d %d %d %d %d %d %d %d\n", gap, channel, sample_i, sample_q,
                             block, enable, clear, hold);
            if (fields != 8) begin
                break;
            end
            repeat (gap - 1) @(negedge clk);
            ch_valid = 1'b1;
            ch_index = 5'(channel);
            ch_i = 16'(sample_i);
            ch_q = 16'(sample_q);
            if (channel == 0) begin
                block_count = 32'(block);
                flag_enable = enable[0];
            end

            // the mask of the block is presented at channel 0, and other values
            // from channel 2 on, clear of the unit's check after channel 0
            if (channel == 0 || channel >= 2) begin
                hold_offset = 32'(hold);
            end
            lat_clear = clear[0];
            @(negedge clk);
            ch_valid = 1'b0;
            lat_clear = 1'b0;
            if (channel == 0 && block_number == move_block) begin
                repeat (2) @(negedge clk);
                hold_offset = ~hold_offset;
            end
            if (channel == 0) begin
                block_number++;
            end
        end
        repeat (40) @(negedge clk);
        $fdisplay(log_file, "latency %0d %0d", lat_min, lat_max);
        $fclose(log_file);
        $finish;
    end

endmodule
