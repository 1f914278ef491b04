`timescale 1ns / 1ps

module tb_host;

    localparam real CORE_HALF = 3.571;
    localparam real ADC_HALF = 9.7655;
    localparam real SCLK_HALF = 40.0;
    localparam int NUM_DECODERS = 8;
    localparam logic [9:0] THRESH_S_RESET = 10'd192;
    localparam logic [9:0] THRESH_T_RESET = 10'd192;
    localparam logic [9:0] THRESH_C_RESET = 10'd192;
    localparam logic [4:0] ADC_CONFIG_RESET = 5'h1E;

    localparam logic [7:0] ADDR_ID = 8'h00;
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [7:0] ADDR_STATUS = 8'h02;
    localparam logic [7:0] ADDR_FRAME_COUNT = 8'h03;
    localparam logic [7:0] ADDR_FLAG_DROPS = 8'h04;
    localparam logic [7:0] ADDR_STORE_DROPS = 8'h05;
    localparam logic [7:0] ADDR_CRC_ERRORS = 8'h06;
    localparam logic [7:0] ADDR_BUSY = 8'h07;
    localparam logic [7:0] ADDR_NCO_LO = 8'h08;
    localparam logic [7:0] ADDR_NCO_HI = 8'h09;
    localparam logic [7:0] ADDR_ADC_CONFIG = 8'h0A;
    localparam logic [7:0] ADDR_THRESH_S = 8'h0B;
    localparam logic [7:0] ADDR_THRESH_T = 8'h0C;
    localparam logic [7:0] ADDR_THRESH_C = 8'h0D;
    localparam logic [7:0] ADDR_COEF_ADDR = 8'h0E;
    localparam logic [7:0] ADDR_COEF_DATA = 8'h0F;
    localparam logic [7:0] ADDR_TIME_HI = 8'h10;
    localparam logic [7:0] ADDR_TIME_LO = 8'h11;
    localparam logic [7:0] ADDR_SYNC_LATENCY = 8'h12;
    localparam logic [7:0] ADDR_FRAME_DATA = 8'h20;
    localparam logic [7:0] ADDR_FRAME_POP = 8'h21;

    // clocks with no fixed phase between them
    logic clk = 1'b0;
    logic adc_clk = 1'b0;

    initial begin
        #1.3;
        forever #(CORE_HALF) clk = ~clk;
    end

    initial begin
        #4.1;
        forever #(ADC_HALF) adc_clk = ~adc_clk;
    end

    logic rst_n = 1'b1;
    logic test_mode = 1'b0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic core_rst_n;

    reset_sync u_rst_core (
        .clk(clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    // slave and registers
    logic spi_armed;
    logic req_toggle;
    logic req_write;
    logic req_first;
    logic [7:0] req_addr;
    logic [15:0] req_wdata;
    logic ret_toggle;
    logic [15:0] ret_data;

    spi_slave u_spi (
        .clk(spi_sclk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .armed(spi_armed),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_first(req_first),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ret_toggle(ret_toggle),
        .ret_data(ret_data)
    );

    logic soft_reset_adc;
    logic soft_reset_dsp;
    logic coef_valid;
    logic host_irq;
    logic dsp_in_reset;
    logic adc_ovr = 1'b0;
    logic adc_running = 1'b1;
    logic [36:0] cfg_data;
    logic cfg_toggle;
    logic coef_wr;
    logic [7:0] coef_addr;
    logic [15:0] coef_data;
    logic coef_ack;
    logic [9:0] thresh_s;
    logic [9:0] thresh_t;
    logic [9:0] thresh_c;
    logic [31:0] block_count;
    logic [4:0] lat_min = 5'd9;
    logic [4:0] lat_max = 5'd17;
    logic lat_clear;
    logic [NUM_DECODERS-1:0] busy = 8'hA5;
    logic [15:0] flag_drops;
    logic [15:0] store_drops;
    logic [15:0] crc_errors;
    logic counters_clear;
    logic [3:0] frame_count;
    logic rd_req;
    logic [15:0] rd_data;
    logic rd_valid;
    logic pop;
    logic bist_en = 1'b0;
    logic hold_dsp;
    logic bist_active;
    logic bist_done;
    logic bist_fail;

    host_regs #(
        .NUM_DECODERS(NUM_DECODERS),
        .ADC_CONFIG_RESET(ADC_CONFIG_RESET),
        .THRESH_S_RESET(THRESH_S_RESET),
        .THRESH_T_RESET(THRESH_T_RESET),
        .THRESH_C_RESET(THRESH_C_RESET)
    ) u_regs (
        .clk(clk),
        .rst_n(core_rst_n),
        .spi_cs_n(spi_cs_n),
        .spi_armed(spi_armed),
        .req_toggle(req_toggle),
        .req_write(req_write),
        .req_first(req_first),
        .req_addr(req_addr),
        .req_wdata(req_wdata),
        .ret_toggle(ret_toggle),
        .ret_data(ret_data),
        .soft_reset_adc(soft_reset_adc),
        .soft_reset_dsp(soft_reset_dsp),
        .coef_valid(coef_valid),
        .host_irq(host_irq),
        .dsp_in_reset(dsp_in_reset),
        .adc_ovr(adc_ovr),
        .adc_running(adc_running),
        .cfg_data(cfg_data),
        .cfg_toggle(cfg_toggle),
        .coef_wr(coef_wr),
        .coef_addr(coef_addr),
        .coef_data(coef_data),
        .coef_ack(coef_ack),
        .thresh_s(thresh_s),
        .thresh_t(thresh_t),
        .thresh_c(thresh_c),
        .block_count(block_count),
        .lat_min(lat_min),
        .lat_max(lat_max),
        .lat_clear(lat_clear),
        .busy(busy),
        .flag_drops(flag_drops),
        .store_drops(store_drops),
        .crc_errors(crc_errors),
        .counters_clear(counters_clear),
        .frame_count(frame_count),
        .rd_req(rd_req),
        .rd_data(rd_data),
        .rd_valid(rd_valid),
        .pop(pop),
        .bist_active(bist_active),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    // datapath reset as in the core
    logic dsp_hold;
    logic dsp_rst_n;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dsp_hold <= 1'b1;
        end else begin
            dsp_hold <= soft_reset_dsp | hold_dsp;
        end
    end

    reset_sync u_rst_dsp (
        .clk(clk),
        .rst_in_n(core_rst_n & ~dsp_hold),
        .test_mode(test_mode),
        .rst_out_n(dsp_rst_n)
    );

    assign dsp_in_reset = !dsp_rst_n;

    // memories and controller
    logic fault_enable = 1'b0;
    logic [4:0] probe_req = '0;
    logic [7:0] probe_addr = '0;
    logic [31:0] dline_rdata;
    logic [15:0] coef_rdata;
    logic [63:0] fftbuf_rdata;
    logic [63:0] chstate_rdata;
    logic [63:0] hist_lo_rdata;
    logic [63:0] hist_hi_rdata;
    logic [31:0] fstore0_rdata;
    logic [31:0] fstore1_rdata;
    logic [31:0] fstore2_rdata;
    logic [31:0] fstore3_rdata;
    logic bist_dline_sel;
    logic bist_dline_req;
    logic bist_dline_we;
    logic [7:0] bist_dline_addr;
    logic [31:0] bist_dline_wdata;
    logic bist_coef_sel;
    logic bist_coef_req;
    logic bist_coef_we;
    logic [7:0] bist_coef_addr;
    logic [15:0] bist_coef_wdata;
    logic bist_fftbuf_sel;
    logic bist_fftbuf_req;
    logic bist_fftbuf_we;
    logic [5:0] bist_fftbuf_addr;
    logic [63:0] bist_fftbuf_wdata;
    logic bist_chstate_sel;
    logic bist_chstate_req;
    logic bist_chstate_we;
    logic [5:0] bist_chstate_addr;
    logic [63:0] bist_chstate_wdata;
    logic bist_hist_lo_sel;
    logic bist_hist_lo_req;
    logic bist_hist_lo_we;
    logic [7:0] bist_hist_lo_addr;
    logic [63:0] bist_hist_lo_wdata;
    logic bist_hist_hi_sel;
    logic bist_hist_hi_req;
    logic bist_hist_hi_we;
    logic [7:0] bist_hist_hi_addr;
    logic [63:0] bist_hist_hi_wdata;
    logic bist_fstore0_sel;
    logic bist_fstore0_req;
    logic bist_fstore0_we;
    logic [7:0] bist_fstore0_addr;
    logic [31:0] bist_fstore0_wdata;
    logic bist_fstore1_sel;
    logic bist_fstore1_req;
    logic bist_fstore1_we;
    logic [7:0] bist_fstore1_addr;
    logic [31:0] bist_fstore1_wdata;
    logic bist_fstore2_sel;
    logic bist_fstore2_req;
    logic bist_fstore2_we;
    logic [7:0] bist_fstore2_addr;
    logic [31:0] bist_fstore2_wdata;
    logic bist_fstore3_sel;
    logic bist_fstore3_req;
    logic bist_fstore3_we;
    logic [7:0] bist_fstore3_addr;
    logic [31:0] bist_fstore3_wdata;

    mbist u_mbist (
        .clk(clk),
        .rst_n(core_rst_n),
        .bist_en(bist_en),
        .soft_reset_dsp(soft_reset_dsp),
        .hold_dsp(hold_dsp),
        .bist_active(bist_active),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .bist_dline_sel(bist_dline_sel),
        .bist_dline_req(bist_dline_req),
        .bist_dline_we(bist_dline_we),
        .bist_dline_addr(bist_dline_addr),
        .bist_dline_wdata(bist_dline_wdata),
        .dline_rdata(dline_rdata),
        .bist_coef_sel(bist_coef_sel),
        .bist_coef_req(bist_coef_req),
        .bist_coef_we(bist_coef_we),
        .bist_coef_addr(bist_coef_addr),
        .bist_coef_wdata(bist_coef_wdata),
        .coef_rdata(coef_rdata),
        .bist_fftbuf_sel(bist_fftbuf_sel),
        .bist_fftbuf_req(bist_fftbuf_req),
        .bist_fftbuf_we(bist_fftbuf_we),
        .bist_fftbuf_addr(bist_fftbuf_addr),
        .bist_fftbuf_wdata(bist_fftbuf_wdata),
        .fftbuf_rdata(fftbuf_rdata),
        .bist_chstate_sel(bist_chstate_sel),
        .bist_chstate_req(bist_chstate_req),
        .bist_chstate_we(bist_chstate_we),
        .bist_chstate_addr(bist_chstate_addr),
        .bist_chstate_wdata(bist_chstate_wdata),
        .chstate_rdata(chstate_rdata),
        .bist_hist_lo_sel(bist_hist_lo_sel),
        .bist_hist_lo_req(bist_hist_lo_req),
        .bist_hist_lo_we(bist_hist_lo_we),
        .bist_hist_lo_addr(bist_hist_lo_addr),
        .bist_hist_lo_wdata(bist_hist_lo_wdata),
        .hist_lo_rdata(hist_lo_rdata),
        .bist_hist_hi_sel(bist_hist_hi_sel),
        .bist_hist_hi_req(bist_hist_hi_req),
        .bist_hist_hi_we(bist_hist_hi_we),
        .bist_hist_hi_addr(bist_hist_hi_addr),
        .bist_hist_hi_wdata(bist_hist_hi_wdata),
        .hist_hi_rdata(hist_hi_rdata),
        .bist_fstore0_sel(bist_fstore0_sel),
        .bist_fstore0_req(bist_fstore0_req),
        .bist_fstore0_we(bist_fstore0_we),
        .bist_fstore0_addr(bist_fstore0_addr),
        .bist_fstore0_wdata(bist_fstore0_wdata),
        .fstore0_rdata(fstore0_rdata),
        .bist_fstore1_sel(bist_fstore1_sel),
        .bist_fstore1_req(bist_fstore1_req),
        .bist_fstore1_we(bist_fstore1_we),
        .bist_fstore1_addr(bist_fstore1_addr),
        .bist_fstore1_wdata(bist_fstore1_wdata),
        .fstore1_rdata(fstore1_rdata),
        .bist_fstore2_sel(bist_fstore2_sel),
        .bist_fstore2_req(bist_fstore2_req),
        .bist_fstore2_we(bist_fstore2_we),
        .bist_fstore2_addr(bist_fstore2_addr),
        .bist_fstore2_wdata(bist_fstore2_wdata),
        .fstore2_rdata(fstore2_rdata),
        .bist_fstore3_sel(bist_fstore3_sel),
        .bist_fstore3_req(bist_fstore3_req),
        .bist_fstore3_we(bist_fstore3_we),
        .bist_fstore3_addr(bist_fstore3_addr),
        .bist_fstore3_wdata(bist_fstore3_wdata),
        .fstore3_rdata(fstore3_rdata)
    );

    // the five cleared memories can be read back through their own ports
    sram_256x32 u_dline (
        .clk(clk), .req(probe_req[0]), .we(1'b0), .addr(probe_addr), .wdata('0), .rdata(dline_rdata),
        .bist_sel(bist_dline_sel), .bist_req(bist_dline_req), .bist_we(bist_dline_we),
        .bist_addr(bist_dline_addr), .bist_wdata(bist_dline_wdata)
    );

    sram_256x16 u_coef (
        .clk(clk), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(coef_rdata),
        .bist_sel(bist_coef_sel), .bist_req(bist_coef_req), .bist_we(bist_coef_we),
        .bist_addr(bist_coef_addr), .bist_wdata(bist_coef_wdata)
    );

    sram_64x64 u_fftbuf (
        .clk(clk), .req(probe_req[1]), .we(1'b0), .addr(probe_addr[5:0]), .wdata('0), .rdata(fftbuf_rdata),
        .bist_sel(bist_fftbuf_sel), .bist_req(bist_fftbuf_req), .bist_we(bist_fftbuf_we),
        .bist_addr(bist_fftbuf_addr), .bist_wdata(bist_fftbuf_wdata)
    );

    sram_64x64 u_chstate (
        .clk(clk), .req(probe_req[2]), .we(1'b0), .addr(probe_addr[5:0]), .wdata('0), .rdata(chstate_rdata),
        .bist_sel(bist_chstate_sel), .bist_req(bist_chstate_req), .bist_we(bist_chstate_we),
        .bist_addr(bist_chstate_addr), .bist_wdata(bist_chstate_wdata)
    );

    sram_256x64 u_hist_lo (
        .clk(clk), .req(probe_req[3]), .we(1'b0), .addr(probe_addr), .wdata('0), .rdata(hist_lo_rdata),
        .bist_sel(bist_hist_lo_sel), .bist_req(bist_hist_lo_req), .bist_we(bist_hist_lo_we),
        .bist_addr(bist_hist_lo_addr), .bist_wdata(bist_hist_lo_wdata)
    );

    sram_256x64 u_hist_hi (
        .clk(clk), .req(probe_req[4]), .we(1'b0), .addr(probe_addr), .wdata('0), .rdata(hist_hi_rdata),
        .bist_sel(bist_hist_hi_sel), .bist_req(bist_hist_hi_req), .bist_we(bist_hist_hi_we),
        .bist_addr(bist_hist_hi_addr), .bist_wdata(bist_hist_hi_wdata)
    );

    sram_256x32 u_fstore0 (
        .clk(clk), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(fstore0_rdata),
        .bist_sel(bist_fstore0_sel), .bist_req(bist_fstore0_req), .bist_we(bist_fstore0_we),
        .bist_addr(bist_fstore0_addr), .bist_wdata(bist_fstore0_wdata)
    );

    sram_256x32 u_fstore1 (
        .clk(clk), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(fstore1_rdata),
        .bist_sel(bist_fstore1_sel), .bist_req(bist_fstore1_req), .bist_we(bist_fstore1_we),
        .bist_addr(bist_fstore1_addr), .bist_wdata(bist_fstore1_wdata)
    );

    tb_faulty_sram_256x32 u_fstore2 (
        .clk(clk), .fault_enable(fault_enable), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(fstore2_rdata),
        .bist_sel(bist_fstore2_sel), .bist_req(bist_fstore2_req), .bist_we(bist_fstore2_we),
        .bist_addr(bist_fstore2_addr), .bist_wdata(bist_fstore2_wdata)
    );

    sram_256x32 u_fstore3 (
        .clk(clk), .req(1'b0), .we(1'b0), .addr('0), .wdata('0), .rdata(fstore3_rdata),
        .bist_sel(bist_fstore3_sel), .bist_req(bist_fstore3_req), .bist_we(bist_fstore3_we),
        .bist_addr(bist_fstore3_addr), .bist_wdata(bist_fstore3_wdata)
    );

    // front end configuration copy
    logic [2:0] cfg_sync;
    logic [36:0] cfg_copy;
    int cfg_loads = 0;

    always_ff @(posedge adc_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_sync <= '0;
            cfg_copy <= {ADC_CONFIG_RESET, 32'h3580_0000};
        end else begin
            cfg_sync <= {cfg_sync[1:0], cfg_toggle};
            if (cfg_sync[2] != cfg_sync[1]) begin
                cfg_copy <= cfg_data;
                cfg_loads <= cfg_loads + 1;
            end
        end
    end

    // channelizer tap port, a request is latched and served 1 to 99 cycles later
    logic [15:0] coef_model [256];
    logic coef_pending = 1'b0;
    logic [7:0] coef_pending_addr;
    logic [15:0] coef_pending_data;
    int coef_wait = 0;
    int coef_delay = 5;
    int coef_overlaps = 0;
    int coef_forced_delay = 0;

    always_ff @(posedge clk) begin
        coef_ack <= 1'b0;
        if (!dsp_rst_n) begin
            coef_pending <= 1'b0;
            coef_wait <= 0;
        end else if (coef_wr) begin
            if (coef_pending) begin
                coef_overlaps <= coef_overlaps + 1;
            end
            coef_pending <= 1'b1;
            coef_pending_addr <= coef_addr;
            coef_pending_data <= coef_data;
            coef_wait <= 0;
        end else if (coef_pending) begin
            if (coef_wait >= (coef_forced_delay != 0 ? coef_forced_delay : coef_delay)) begin
                coef_model[coef_pending_addr] <= coef_pending_data;
                coef_ack <= 1'b1;
                coef_pending <= 1'b0;
                coef_delay <= $urandom_range(99, 1);
            end else begin
                coef_wait <= coef_wait + 1;
            end
        end
    end

    // frame store, frame k halfword j reads {k, j}
    int frame_ids[$];
    int frame_read_position = 0;
    int rd_requests = 0;
    int pops = 0;
    logic [2:0] rd_pipe = '0;

    assign frame_count = 4'(frame_ids.size());

    always @(posedge clk) begin
        rd_pipe <= {rd_pipe[1:0], rd_req};
        rd_valid <= rd_pipe[2];
        if (rd_req && core_rst_n) begin
            rd_requests <= rd_requests + 1;
        end
        if (!dsp_rst_n) begin
            frame_ids.delete();
            frame_read_position <= 0;
        end else if (rd_pipe[2]) begin
            rd_data <= frame_ids.size() == 0 ? 16'd0 : {8'(frame_ids[0]), 8'(frame_read_position)};
            frame_read_position <= frame_read_position + 1;
        end else if (pop && core_rst_n) begin
            void'(frame_ids.pop_front());
            frame_read_position <= 0;
            pops <= pops + 1;
        end
    end

    // decoder counters
    int counter_clears = 0;
    int latency_clears = 0;

    always_ff @(posedge clk) begin
        if (!dsp_rst_n || counters_clear) begin
            flag_drops <= '0;
            store_drops <= '0;
            crc_errors <= '0;
        end else begin
            flag_drops <= 16'h0123;
            store_drops <= 16'h0456;
            crc_errors <= 16'h0789;
        end
        if (counters_clear && core_rst_n) begin
            counter_clears <= counter_clears + 1;
        end
        if (lat_clear && core_rst_n) begin
            latency_clears <= latency_clears + 1;
        end
    end

    // block counter, fast so that the high half moves during the test
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            block_count <= 32'h0001_FF00;
        end else begin
            block_count <= block_count + 32'd1;
        end
    end

    // checks
    int errors = 0;

    task automatic check(input string what, input logic [31:0] got, input logic [31:0] expected);
        if (got !== expected) begin
            $display("BENCH FAIL %s: got 0x%0h, expected 0x%0h at %0t", what, got, expected, $time);
            errors++;
        end
    endtask

    // spi host
    bit random_pauses = 1'b0;

    task automatic spi_bits(input logic [15:0] tx, input int count, output logic [15:0] rx);
        rx = '0;
        for (int i = count - 1; i >= 0; i--) begin
            spi_mosi = tx[i];
            #(SCLK_HALF);
            spi_sclk = 1'b1;
            rx[i] = spi_miso;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
        if (random_pauses && $urandom_range(3, 0) == 0) begin
            #($urandom_range(400, 1));
        end
    endtask

    task automatic spi_byte(input logic [7:0] tx);
        logic [15:0] rx;
        spi_bits({8'd0, tx}, 8, rx);
    endtask

    task automatic spi_select();
        spi_cs_n = 1'b0;
        #(SCLK_HALF);
    endtask

    task automatic spi_deselect();
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        #200;
    endtask

    task automatic spi_write(input logic [7:0] address, input logic [15:0] data [$]);
        logic [15:0] rx;
        spi_select();
        spi_byte(8'h01);
        spi_byte(address);
        foreach (data[i]) begin
            spi_bits(data[i], 8 * 2, rx);
        end
        spi_deselect();
    endtask

    task automatic spi_write1(input logic [7:0] address, input logic [15:0] value);
        logic [15:0] data [$];
        data.push_back(value);
        spi_write(address, data);
    endtask

    task automatic spi_read(input logic [7:0] address, input int count, output logic [15:0] data [$]);
        logic [15:0] rx;
        data.delete();
        spi_select();
        spi_byte(8'h02);
        spi_byte(address);
        spi_byte(8'h00);
        for (int i = 0; i < count; i++) begin
            spi_bits(16'h0000, 16, rx);
            data.push_back(rx);
        end
        spi_deselect();
    endtask

    task automatic spi_read1(input logic [7:0] address, output logic [15:0] value);
        logic [15:0] data [$];
        spi_read(address, 1, data);
        value = data[0];
    endtask

    task automatic expect_register(input logic [7:0] address, input logic [15:0] expected);
        logic [15:0] value;
        spi_read1(address, value);
        check($sformatf("register 0x%02h", address), value, expected);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    task automatic do_reset();
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #200;
    endtask

    // memory readback through the functional ports
    task automatic expect_cleared(input string when);
        int bad;
        bad = 0;
        @(negedge clk);
        for (int a = 0; a < 256; a++) begin
            probe_addr = 8'(a);
            probe_req = a < 64 ? 5'b11111 : 5'b11001;
            @(negedge clk);
            probe_req = '0;
            @(negedge clk);
            @(negedge clk);
            if (dline_rdata !== '0 || hist_lo_rdata !== '0 || hist_hi_rdata !== '0) begin
                bad++;
            end
            if (a < 64 && (fftbuf_rdata !== '0 || chstate_rdata !== '0)) begin
                bad++;
            end
        end
        check($sformatf("nonzero memory words %s", when), 32'(bad), 32'd0);
    endtask

    task automatic wait_clear_done(input string when);
        int cycles;
        cycles = 0;
        while (dsp_in_reset && cycles < 2000) begin
            @(posedge clk);
            cycles++;
        end
        check($sformatf("datapath out of reset %s", when), 32'(dsp_in_reset), 32'd0);
        $display("clear %s: datapath released after %0d cycles", when, cycles);
    endtask

    // register access
    task automatic test_registers();
        logic [15:0] value;
        logic [15:0] data [$];
        logic [15:0] burst [$];

        expect_register(ADDR_ID, 16'h7152);
        expect_register(ADDR_CONTROL, 16'h0000);
        expect_register(ADDR_NCO_LO, 16'h0000);
        expect_register(ADDR_NCO_HI, 16'h3580);
        expect_register(ADDR_ADC_CONFIG, 16'(ADC_CONFIG_RESET));
        expect_register(ADDR_THRESH_S, 16'(THRESH_S_RESET));
        expect_register(ADDR_THRESH_T, 16'(THRESH_T_RESET));
        expect_register(ADDR_THRESH_C, 16'(THRESH_C_RESET));
        expect_register(ADDR_COEF_ADDR, 16'h0000);
        expect_register(ADDR_BUSY, 16'h00A5);
        expect_register(ADDR_SYNC_LATENCY, 16'h1109);
        expect_register(ADDR_FRAME_COUNT, 16'h0000);
        expect_register(ADDR_STATUS, 16'h0060);
        expect_register(8'h13, 16'h0000);
        expect_register(8'hFF, 16'h0000);

        spi_write1(ADDR_THRESH_S, 16'hFFFF);
        spi_write1(ADDR_THRESH_T, 16'h0155);
        spi_write1(ADDR_THRESH_C, 16'h02AA);
        expect_register(ADDR_THRESH_S, 16'h03FF);
        expect_register(ADDR_THRESH_T, 16'h0155);
        expect_register(ADDR_THRESH_C, 16'h02AA);
        check("thresh_t port", 32'(thresh_t), 32'h155);
        spi_write1(ADDR_ID, 16'h0000);
        expect_register(ADDR_ID, 16'h7152);

        // write burst lands in order on one address
        burst = '{16'h0011, 16'h0022, 16'h0033};
        spi_write(ADDR_THRESH_S, burst);
        expect_register(ADDR_THRESH_S, 16'h0033);

        // configuration to the front end
        spi_write1(ADDR_NCO_LO, 16'h1234);
        wait_core(20);
        check("no load on NCO_LO", 32'(cfg_loads), 32'd0);
        spi_write1(ADDR_NCO_HI, 16'h3581);
        wait_core(20);
        check("load on NCO_HI", 32'(cfg_loads), 32'd1);
        check("configuration copy", cfg_copy[31:0], 32'h3581_1234);
        spi_write1(ADDR_ADC_CONFIG, 16'h0013);
        wait_core(20);
        check("load on ADC_CONFIG", 32'(cfg_loads), 32'd2);
        check("configuration copy", 32'(cfg_copy[36:32]), 32'h13);
        expect_register(ADDR_ADC_CONFIG, 16'h0013);

        // control bits and interrupt
        spi_write1(ADDR_CONTROL, 16'hFFF9);
        expect_register(ADDR_CONTROL, 16'h0009);
        check("coef_valid port", 32'(coef_valid), 32'd1);
        check("irq without frames", 32'(host_irq), 32'd0);

        // sticky overrange, set again by a new overrange in the cycle of the clear
        @(posedge clk);
        adc_ovr <= 1'b1;
        @(posedge clk);
        adc_ovr <= 1'b0;
        expect_register(ADDR_STATUS, 16'h0064);
        spi_write1(ADDR_STATUS, 16'hFFFB);
        expect_register(ADDR_STATUS, 16'h0064);
        spi_write1(ADDR_STATUS, 16'h0004);
        expect_register(ADDR_STATUS, 16'h0060);
        adc_ovr <= 1'b1;
        spi_write1(ADDR_STATUS, 16'h0004);
        adc_ovr <= 1'b0;
        expect_register(ADDR_STATUS, 16'h0064);
        spi_write1(ADDR_STATUS, 16'h0004);
        adc_running <= 1'b0;
        expect_register(ADDR_STATUS, 16'h0020);
        adc_running <= 1'b1;

        // counters and latency
        expect_register(ADDR_FLAG_DROPS, 16'h0123);
        expect_register(ADDR_STORE_DROPS, 16'h0456);
        expect_register(ADDR_CRC_ERRORS, 16'h0789);
        spi_write1(ADDR_STORE_DROPS, 16'h0000);
        check("counter clear pulses", 32'(counter_clears), 32'd1);
        spi_write1(ADDR_SYNC_LATENCY, 16'h0000);
        check("latency clear pulses", 32'(latency_clears), 32'd1);

        // timestamp stays consistent within a burst and after it
        spi_read(ADDR_TIME_HI, 3, data);
        check("TIME_HI burst 1", 32'(data[1]), 32'(data[0]));
        check("TIME_HI burst 2", 32'(data[2]), 32'(data[0]));
        spi_read1(ADDR_TIME_LO, value);
        wait_core(300);
        expect_register(ADDR_TIME_LO, value);
        spi_read1(ADDR_TIME_HI, value);
        spi_read(ADDR_TIME_LO, 2, data);
        check("timestamp near block count", 32'(block_count - {value, data[0]} < 32'd2000), 32'd1);

        // a command that is not known leaves miso low
        spi_select();
        spi_byte(8'h55);
        spi_byte(ADDR_ID);
        spi_byte(8'h00);
        spi_bits(16'h0000, 16, value);
        spi_deselect();
        check("miso after unknown command", 32'(value), 32'd0);
    endtask

    // taps through the one-tap buffer
    task automatic test_taps();
        logic [15:0] taps [$];
        logic [15:0] value;

        spi_write1(ADDR_COEF_ADDR, 16'h00F8);
        for (int i = 0; i < 24; i++) begin
            taps.push_back(16'(16'hA000 + i * 16'h0101));
        end
        spi_write(ADDR_COEF_DATA, taps);
        wait_core(120);
        for (int i = 0; i < 24; i++) begin
            check($sformatf("tap %0d", i), 32'(coef_model[8'(8'hF8 + i)]), 32'(taps[i]));
        end
        expect_register(ADDR_COEF_ADDR, 16'h0010);
        check("tap requests while one is pending", 32'(coef_overlaps), 32'd0);

        // a tap served later than allowed holds the next write back
        taps = '{16'h1111, 16'h2222};
        spi_write1(ADDR_COEF_ADDR, 16'h0040);
        coef_forced_delay = 250;
        spi_write(ADDR_COEF_DATA, taps);
        wait_core(600);
        coef_forced_delay = 0;
        check("slow tap 0", 32'(coef_model[8'h40]), 32'h1111);
        check("slow tap 1", 32'(coef_model[8'h41]), 32'h2222);
        check("tap requests while one is pending", 32'(coef_overlaps), 32'd0);
        expect_register(ADDR_COEF_ADDR, 16'h0042);
        spi_write1(ADDR_COEF_ADDR, 16'h0010);

        // taps are not accepted while the datapath is in reset
        spi_write1(ADDR_CONTROL, 16'h0004);
        check("dsp in reset", 32'(dsp_in_reset), 32'd1);
        expect_register(ADDR_STATUS, 16'h0040);
        value = 16'h5A5A;
        spi_write1(ADDR_COEF_DATA, value);
        wait_core(120);
        check("tap in reset", 32'(coef_model[8'h10] === value), 32'd0);
        expect_register(ADDR_COEF_ADDR, 16'h0010);
        spi_write1(ADDR_CONTROL, 16'h0000);
        wait_clear_done("after soft_reset_dsp");
        expect_register(ADDR_STATUS, 16'h0060);
    endtask

    // frames read across transactions
    task automatic test_frames();
        logic [15:0] data [$];
        logic [15:0] rx;
        int requests_before;

        spi_read(ADDR_FRAME_DATA, 2, data);
        check("empty frame data 0", 32'(data[0]), 32'd0);
        check("empty frame data 1", 32'(data[1]), 32'd0);
        check("no fetch when empty", 32'(rd_requests), 32'd0);

        frame_ids.push_back(8'h31);
        frame_ids.push_back(8'h32);
        wait_core(4);
        spi_write1(ADDR_CONTROL, 16'h0001);
        wait_core(4);
        check("irq with frames", 32'(host_irq), 32'd1);
        expect_register(ADDR_FRAME_COUNT, 16'h0002);
        expect_register(ADDR_STATUS, 16'h0061);

        spi_read(ADDR_FRAME_DATA, 4, data);
        for (int i = 0; i < 4; i++) begin
            check($sformatf("burst halfword %0d", i), 32'(data[i]), 32'(16'h3100 + i));
        end
        spi_read(ADDR_FRAME_DATA, 3, data);
        for (int i = 0; i < 3; i++) begin
            check($sformatf("second burst halfword %0d", i), 32'(data[i]), 32'(16'h3104 + i));
        end

        // ends after the dummy byte: the fetched halfword is kept
        spi_select();
        spi_byte(8'h02);
        spi_byte(ADDR_FRAME_DATA);
        spi_byte(8'h00);
        spi_deselect();
        spi_read(ADDR_FRAME_DATA, 1, data);
        check("kept halfword", 32'(data[0]), 32'h3107);

        // ends four bits into a halfword: that halfword is lost
        spi_select();
        spi_byte(8'h02);
        spi_byte(ADDR_FRAME_DATA);
        spi_byte(8'h00);
        spi_bits(16'h0000, 4, rx);
        spi_deselect();
        check("first bits of the cut halfword", 32'(rx[3:0]), 32'h3);
        spi_read(ADDR_FRAME_DATA, 1, data);
        check("after the cut halfword", 32'(data[0]), 32'h3109);

        requests_before = rd_requests;
        spi_write1(ADDR_FRAME_POP, 16'h0001);
        check("pop", 32'(pops), 32'd1);
        expect_register(ADDR_FRAME_COUNT, 16'h0001);
        random_pauses = 1'b1;
        spi_read(ADDR_FRAME_DATA, 6, data);
        random_pauses = 1'b0;
        for (int i = 0; i < 6; i++) begin
            check($sformatf("next frame halfword %0d", i), 32'(data[i]), 32'(16'h3200 + i));
        end
        check("fetches for the next frame", 32'(rd_requests - requests_before), 32'd7);
        spi_write1(ADDR_FRAME_POP, 16'h0000);
        check("pop ignores bit 0 clear", 32'(pops), 32'd1);
        spi_write1(ADDR_FRAME_POP, 16'h0001);
        spi_write1(ADDR_FRAME_POP, 16'h0001);
        check("pop ignored when empty", 32'(pops), 32'd2);
        expect_register(ADDR_FRAME_DATA, 16'h0000);
        expect_register(ADDR_STATUS, 16'h0060);
        check("irq after the last frame", 32'(host_irq), 32'd0);

        // frame reads while the datapath is in reset
        frame_ids.push_back(8'h33);
        wait_core(4);
        spi_write1(ADDR_CONTROL, 16'h0004);
        expect_register(ADDR_FRAME_COUNT, 16'h0000);
        expect_register(ADDR_FRAME_DATA, 16'h0000);
        spi_write1(ADDR_FRAME_POP, 16'h0001);
        check("pop in reset", 32'(pops), 32'd2);
        spi_write1(ADDR_CONTROL, 16'h0000);
        wait_clear_done("after soft_reset_dsp");
    endtask

    // transactions cut short and resets in mid-transaction
    task automatic test_cuts();
        logic [15:0] rx;

        // a write halfword cut short is discarded
        spi_select();
        spi_byte(8'h01);
        spi_byte(ADDR_THRESH_C);
        spi_bits(16'h0123, 12, rx);
        spi_deselect();
        expect_register(ADDR_THRESH_C, 16'h02AA);

        // a burst cut in its second halfword keeps the first
        spi_select();
        spi_byte(8'h01);
        spi_byte(ADDR_THRESH_C);
        spi_bits(16'h0111, 16, rx);
        spi_bits(16'h0222, 9, rx);
        spi_deselect();
        expect_register(ADDR_THRESH_C, 16'h0111);

        // cut inside the command byte
        spi_select();
        spi_bits(16'h0001, 5, rx);
        spi_deselect();
        expect_register(ADDR_ID, 16'h7152);
    endtask

    task automatic test_reset_in_transaction();
        logic [15:0] rx;

        // rst_n pulse while bits are clocked: the bits after it must not frame
        // a write of 0x0123 to THRESH_T
        spi_write1(ADDR_THRESH_T, 16'h0321);
        spi_select();
        spi_byte(8'h01);
        spi_bits(16'h0000, 3, rx);
        rst_n = 1'b0;
        spi_bits(16'h0000, 2, rx);
        rst_n = 1'b1;
        spi_byte(8'h01);
        spi_byte(ADDR_THRESH_T);
        spi_bits(16'h0123, 16, rx);
        spi_deselect();
        expect_register(ADDR_THRESH_T, 16'(THRESH_T_RESET));

        // reset ends with spi_cs_n low: a whole command is ignored
        rst_n = 1'b0;
        spi_cs_n = 1'b0;
        #100;
        rst_n = 1'b1;
        #300;
        spi_byte(8'h01);
        spi_byte(ADDR_THRESH_T);
        spi_bits(16'h0124, 16, rx);
        spi_deselect();
        expect_register(ADDR_THRESH_T, 16'(THRESH_T_RESET));

        // first transaction after reset, 200 ns after rst_n rises
        do_reset();
        spi_write1(ADDR_THRESH_T, 16'h0125);
        expect_register(ADDR_THRESH_T, 16'h0125);
    endtask

    // memory test
    int bist_cycles = 0;

    always_ff @(posedge clk) begin
        if (!bist_en) begin
            bist_cycles <= 0;
        end else if (!bist_done) begin
            bist_cycles <= bist_cycles + 1;
        end
    end

    task automatic test_bist(input bit faulty);
        fault_enable = faulty;
        spi_write1(ADDR_CONTROL, 16'h0008);
        expect_register(ADDR_CONTROL, 16'h0008);
        @(posedge clk);
        bist_en <= 1'b1;

        // registers keep working, and coef_valid stays clear while the test runs
        spi_write1(ADDR_CONTROL, 16'h0008);
        check("active mid-test", 32'(bist_active), 32'd1);
        expect_register(ADDR_CONTROL, 16'h0000);
        check("hold during bist", 32'(dsp_in_reset), 32'd1);

        while (!bist_done && bist_cycles < 20000) begin
            @(posedge clk);
        end
        $display("FIGURE bist_cycles %0d", bist_cycles);
        check("bist_done", 32'(bist_done), 32'd1);
        check("bist_fail", 32'(bist_fail), 32'(faulty));
        expect_register(ADDR_STATUS, faulty ? 16'h0058 : 16'h0048);
        wait_core(500);
        check("bist_done held", 32'(bist_done), 32'd1);
        check("hold after bist_done", 32'(dsp_in_reset), 32'd1);
        @(posedge clk);
        bist_en <= 1'b0;
        wait_core(8);
        check("bist_done after bist_en", 32'(bist_done), 32'd0);
        check("bist_fail after bist_en", 32'(bist_fail), 32'd0);
        wait_clear_done("after bist");
        expect_cleared("after bist");
        expect_register(ADDR_STATUS, 16'h0060);
        fault_enable = 1'b0;

        // stopped early
        @(posedge clk);
        bist_en <= 1'b1;
        wait_core(1000);
        check("active before the stop", 32'(bist_active), 32'd1);
        bist_en <= 1'b0;
        wait_core(8);
        check("no done after a stop", 32'(bist_done), 32'd0);
        wait_clear_done("after a stopped bist");
        expect_cleared("after a stopped bist");
    endtask

    initial begin
        string test;
        if (!$value$plusargs("test=%s", test)) begin
            test = "regs";
        end

        // the slave sees no clock in reset, so the reset must be an edge
        #1;
        rst_n = 1'b0;
        #300;
        rst_n = 1'b1;
        #200;
        wait_clear_done("after reset");
        check("unknown outputs after reset", 32'($isunknown({spi_miso, host_irq, bist_done, bist_fail, bist_active, hold_dsp,
            soft_reset_adc, soft_reset_dsp, coef_valid, coef_wr, rd_req, pop, counters_clear, lat_clear, cfg_toggle,
            ret_toggle, req_toggle, spi_armed})), 32'd0);

        if (test == "regs") begin
            test_registers();
            test_taps();
            test_frames();
            test_cuts();
            test_reset_in_transaction();
        end else if (test == "bist") begin
            expect_cleared("after reset");
            test_bist(1'b0);
        end else if (test == "fault") begin
            test_bist(1'b1);
        end else begin
            $display("BENCH FAIL unknown test %s", test);
            errors++;
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #5ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
