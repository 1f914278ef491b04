`timescale 1ps / 1ps

module tb_channelizer;

    localparam int CORE_PERIOD = 7142;
    localparam int ADC_PERIOD = 19531;
    localparam int MAX_SAMPLES = 1 << 20;

    logic clk_core = 1'b0;
    logic clk_adc = 1'b0;
    logic core_rst_n = 1'b0;
    logic adc_rst_n = 1'b0;

    always #(CORE_PERIOD / 2) clk_core = ~clk_core;
    always #(ADC_PERIOD / 2) clk_adc = ~clk_adc;

    // front end
    logic [11:0] adc_data = '0;
    logic [36:0] cfg_data = '0;
    logic cfg_toggle = 1'b0;
    logic [31:0] fe_data;
    logic [34:0] fe_count;
    logic fe_toggle;
    logic fe_ovr;
    logic fe_running;

    adc_frontend u_frontend (
        .clk(clk_adc),
        .rst_n(adc_rst_n),
        .cfg_rst_n(adc_rst_n),
        .adc_data(adc_data),
        .adc_ovr(1'b0),
        .cfg_data(cfg_data),
        .cfg_toggle(cfg_toggle),
        .sample_data(fe_data),
        .sample_count(fe_count),
        .sample_toggle(fe_toggle),
        .ovr_level(fe_ovr),
        .running(fe_running)
    );

    // direct samples from the testbench, same hold register and toggle
    logic [31:0] direct_data = '0;
    logic [34:0] direct_count = '0;
    logic direct_toggle = 1'b0;
    logic direct_mode;

    logic [31:0] sample_data;
    logic [34:0] sample_count;
    logic sample_toggle;
    logic running_sync;
    logic capture_enable = 1'b0;

    assign sample_data = direct_mode ? direct_data : fe_data;
    assign sample_count = direct_mode ? direct_count : fe_count;
    assign sample_toggle = direct_mode ? direct_toggle : fe_toggle;

    sync_2ff #(.WIDTH(1)) u_running_sync (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .d(direct_mode ? 1'b1 : fe_running),
        .q(running_sync)
    );

    // channelizer and its memories
    logic coef_wr = 1'b0;
    logic [7:0] coef_addr = '0;
    logic [15:0] coef_data = '0;
    logic coef_ack;
    logic dline_req;
    logic dline_we;
    logic [7:0] dline_addr;
    logic [31:0] dline_wdata;
    logic [31:0] dline_rdata;
    logic coefmem_req;
    logic coefmem_we;
    logic [7:0] coefmem_addr;
    logic [15:0] coefmem_wdata;
    logic [15:0] coefmem_rdata;
    logic fftbuf_req;
    logic fftbuf_we;
    logic [5:0] fftbuf_addr;
    logic [63:0] fftbuf_wdata;
    logic [63:0] fftbuf_rdata;
    logic ch_valid;
    logic [4:0] ch_index;
    logic [15:0] ch_i;
    logic [15:0] ch_q;
    logic [7:0] ch_tag;
    logic [31:0] block_count;
    logic block_strobe;

    channelizer u_channelizer (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .sample_data(sample_data),
        .sample_count(sample_count),
        .sample_toggle(sample_toggle),
        .adc_running(running_sync && capture_enable),
        .taps_valid(1'b1),
        .coef_wr(coef_wr),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_ack(coef_ack),
        .dline_req(dline_req),
        .dline_we(dline_we),
        .dline_addr(dline_addr),
        .dline_wdata(dline_wdata),
        .dline_rdata(dline_rdata),
        .coefmem_req(coefmem_req),
        .coefmem_we(coefmem_we),
        .coefmem_addr(coefmem_addr),
        .coefmem_wdata(coefmem_wdata),
        .coefmem_rdata(coefmem_rdata),
        .fftbuf_req(fftbuf_req),
        .fftbuf_we(fftbuf_we),
        .fftbuf_addr(fftbuf_addr),
        .fftbuf_wdata(fftbuf_wdata),
        .fftbuf_rdata(fftbuf_rdata),
        .ch_valid(ch_valid),
        .ch_index(ch_index),
        .ch_i(ch_i),
        .ch_q(ch_q),
        .ch_tag(ch_tag),
        .block_count(block_count),
        .block_strobe(block_strobe)
    );

    sram_256x32 u_dline (
        .clk(clk_core),
        .req(dline_req),
        .we(dline_we),
        .addr(dline_addr),
        .wdata(dline_wdata),
        .rdata(dline_rdata),
        .bist_sel(1'b0),
        .bist_req(1'b0),
        .bist_we(1'b0),
        .bist_addr('0),
        .bist_wdata('0)
    );

    sram_256x16 u_coef (
        .clk(clk_core),
        .req(coefmem_req),
        .we(coefmem_we),
        .addr(coefmem_addr),
        .wdata(coefmem_wdata),
        .rdata(coefmem_rdata),
        .bist_sel(1'b0),
        .bist_req(1'b0),
        .bist_we(1'b0),
        .bist_addr('0),
        .bist_wdata('0)
    );

    sram_64x64 u_fftbuf (
        .clk(clk_core),
        .req(fftbuf_req),
        .we(fftbuf_we),
        .addr(fftbuf_addr),
        .wdata(fftbuf_wdata),
        .rdata(fftbuf_rdata),
        .bist_sel(1'b0),
        .bist_req(1'b0),
        .bist_we(1'b0),
        .bist_addr('0),
        .bist_wdata('0)
    );

    // stimulus
    logic [15:0] taps [256];
    logic [31:0] stimulus [MAX_SAMPLES];
    int sample_total;
    int block_target;
    int gap_start;
    int gap_length;
    int log_file;
    string path;

    int config_ok = 0;

    task automatic send_config(input logic enable, input logic [3:0] shift, input logic [31:0] word);
        @(posedge clk_core);
        cfg_data <= {enable, shift, word};
        repeat (2) @(posedge clk_core);
        cfg_toggle <= ~cfg_toggle;
    endtask

    task automatic load_taps();
        for (int index = 0; index < 256; index++) begin
            @(posedge clk_core);
            coef_wr <= 1'b1;
            coef_addr <= 8'(index);
            coef_data <= taps[index];
            @(posedge clk_core);
            coef_wr <= 1'b0;
            while (!coef_ack) @(posedge clk_core);
        end
    endtask

    // figures of the schedule
    longint cycle = 0;
    longint start_cycle [$];
    longint release_cycle [$];
    int blocks_started = 0;
    int blocks_output = 0;
    int collisions = 0;
    int host_writes_in_block = 0;
    int ack_wait = 0;
    int ack_wait_worst = 0;
    longint event_cycle [string][$];

    task automatic note(string name);
        event_cycle[name].push_back(cycle);
    endtask

    always @(posedge clk_core) begin
        cycle <= cycle + 1;
        if (block_strobe) begin
            start_cycle.push_back(cycle);
            blocks_started <= blocks_started + 1;
        end
        if (u_channelizer.u_output.release_half) begin
            release_cycle.push_back(cycle);
            note("release");
        end
        if (block_strobe) note("start");
        if (u_channelizer.result_write && u_channelizer.result_final) note("mac_end");
        if (u_channelizer.pass_start) note("pass_start");
        if (u_channelizer.pass_done) note("pass_done");
        if (u_channelizer.output_start) note("output_start");
        if (ch_valid && ch_index == 5'd0) note("first_channel");
        if (ch_valid && ch_index == 5'd31) note("last_channel");
        if (u_channelizer.captured && u_channelizer.mac_busy) begin
            collisions <= collisions + 1;
        end
        if (coefmem_req && coefmem_we && u_channelizer.mac_busy) begin
            host_writes_in_block <= host_writes_in_block + 1;
        end
        if (coef_wr || u_channelizer.coef_pending) begin
            ack_wait <= ack_wait + 1;
        end else begin
            ack_wait <= 0;
        end
        if (ack_wait > ack_wait_worst) begin
            ack_wait_worst <= ack_wait;
        end
        if (u_channelizer.captured) begin
            $fdisplay(log_file, "K %0d %0d %0d", u_channelizer.captured_count,
                $signed(u_channelizer.captured_data[31:16]), $signed(u_channelizer.captured_data[15:0]));
        end
        if (ch_valid) begin
            $fdisplay(log_file, "C %0d %0d %0d %0d %0d", block_count, ch_index, $signed(ch_i), $signed(ch_q),
                ch_tag);
            if (ch_index == 5'd31) begin
                blocks_output <= blocks_output + 1;
            end
        end
    end

    logic fe_toggle_seen = 1'b0;
    int adc_edge = 0;
    int first_toggle_edge = -1;

    // edge 0 is the first clk_adc edge after the reset release
    always @(posedge clk_adc) begin
        if (adc_rst_n) adc_edge <= adc_edge + 1;
        if (adc_rst_n && fe_toggle && first_toggle_edge < 0) first_toggle_edge <= adc_edge - 1;
        fe_toggle_seen <= fe_toggle;
        if (!direct_mode && capture_enable && fe_toggle != fe_toggle_seen) begin
            $fdisplay(log_file, "S %0d %0d %0d", fe_count, $signed(fe_data[31:16]), $signed(fe_data[15:0]));
        end
    end

    initial begin
        direct_mode = $test$plusargs("direct");
        if (!$value$plusargs("taps=%s", path)) $fatal(1, "no taps");
        $readmemh(path, taps);
        if (!$value$plusargs("stimulus=%s", path)) $fatal(1, "no stimulus");
        $readmemh(path, stimulus);
        if (!$value$plusargs("samples=%d", sample_total)) $fatal(1, "no sample count");
        if (!$value$plusargs("blocks=%d", block_target)) block_target = 0;
        if (!$value$plusargs("gap_start=%d", gap_start)) gap_start = -1;
        if (!$value$plusargs("gap_length=%d", gap_length)) gap_length = 0;
        if (!$value$plusargs("log=%s", path)) $fatal(1, "no log");
        log_file = $fopen(path, "w");

        // resets, the core first; the front end's first edge after reset is the first sample
        repeat (4) @(posedge clk_core);
        core_rst_n <= 1'b1;
        load_taps();
        capture_enable <= 1'b1;
        @(posedge clk_adc);
        #1;
        adc_rst_n = 1'b1;
        if (!direct_mode) begin
            adc_data = stimulus[0][11:0];
        end

        fork
            begin
                if (direct_mode) begin
                    for (int index = 0; index < sample_total; index++) begin
                        repeat (16) @(posedge clk_adc);
                        #1;
                        if (index == gap_start) capture_enable = 1'b0;
                        if (index == gap_start + gap_length) capture_enable = 1'b1;
                        direct_data = stimulus[index];
                        direct_count = 35'(index);
                        direct_toggle = ~direct_toggle;
                    end
                end else begin
                    for (int index = 1; index < sample_total; index++) begin
                        @(posedge clk_adc);
                        #1;
                        adc_data = stimulus[index][11:0];
                    end
                end
            end
            begin
                // rewrite the same taps while blocks run, to land host writes between mac reads
                repeat (20000) @(posedge clk_core);
                load_taps();
            end
        join
        capture_enable = 1'b0;
        repeat (2000) @(posedge clk_core);

        // configuration: new scaling, then disable and enable; the count keeps its time base
        if (!direct_mode) begin
            longint count_before;
            config_ok = 1;
            send_config(1'b1, 4'd13, 32'h1234_5678);
            repeat (8) @(posedge clk_adc);
            if (u_frontend.cic_shift != 4'd13 || u_frontend.nco_word != 32'h1234_5678) config_ok = 0;
            send_config(1'b0, 4'd13, 32'h1234_5678);
            repeat (8) @(posedge clk_adc);
            if (fe_running) config_ok = 0;
            count_before = fe_count;
            repeat (160) @(posedge clk_adc);
            if (fe_count != count_before) config_ok = 0;
            send_config(1'b1, 4'd14, 32'h3580_0000);
            repeat (64) @(posedge clk_adc);
            if (!fe_running || fe_count < count_before + 10 || fe_count > count_before + 15) config_ok = 0;
            $fdisplay(log_file, "F config_ok %0d", config_ok);
        end

        begin
            longint slack;
            longint slack_worst;
            slack_worst = 1 << 30;
            for (int index = 0; index + 2 < start_cycle.size() && index < release_cycle.size(); index++) begin
                slack = start_cycle[index + 2] - release_cycle[index];
                if (slack < slack_worst) slack_worst = slack;
            end
            $fdisplay(log_file, "F blocks_started %0d", blocks_started);
            $fdisplay(log_file, "F blocks_output %0d", blocks_output);
            $fdisplay(log_file, "F collisions %0d", collisions);
            $fdisplay(log_file, "F host_writes_in_block %0d", host_writes_in_block);
            $fdisplay(log_file, "F ack_wait_worst %0d", ack_wait_worst);
            $fdisplay(log_file, "F half_slack_worst %0d", slack_worst);
            if (!direct_mode) $fdisplay(log_file, "F first_toggle_edge %0d", first_toggle_edge);
            foreach (event_cycle[name]) begin
                longint low;
                longint high;
                low = 1 << 30;
                high = -(1 << 30);
                for (int index = 0; index < event_cycle[name].size() && index < start_cycle.size(); index++) begin
                    if (event_cycle[name][index] - start_cycle[index] < low) low = event_cycle[name][index] - start_cycle[index];
                    if (event_cycle[name][index] - start_cycle[index] > high) high = event_cycle[name][index] - start_cycle[index];
                end
                $fdisplay(log_file, "T %s %0d %0d", name, low, high);
            end
            begin
                longint low;
                longint high;
                low = 1 << 30;
                high = 0;
                for (int index = 1; index < start_cycle.size(); index++) begin
                    if (start_cycle[index] - start_cycle[index - 1] < low) low = start_cycle[index] - start_cycle[index - 1];
                    if (start_cycle[index] - start_cycle[index - 1] > high) high = start_cycle[index] - start_cycle[index - 1];
                end
                $fdisplay(log_file, "T period %0d %0d", low, high);
            end
        end
        $fclose(log_file);
        $finish;
    end

endmodule
