module rx_core #(
    parameter int NUM_DECODERS = 4
) (
    input  logic [11:0] adc_data,
    input  logic adc_clk,
    input  logic adc_ovr,
    input  logic clk_core,
    input  logic rst_n,
    input  logic bist_en,
    output logic bist_done,
    output logic bist_fail,
    input  logic spi_sclk,
    input  logic spi_cs_n,
    input  logic spi_mosi,
    output logic spi_miso,
    output logic host_irq,
    input  logic test_mode,
    input  logic scan_en,
    input  logic [3:0] scan_in,
    output logic [3:0] scan_out
);

    // resets
    logic core_rst_n;
    logic adc_rst_n;
    logic cfg_rst_n;
    logic dsp_rst_n;
    logic soft_reset_adc;
    logic soft_reset_adc_sync;
    logic soft_reset_dsp;
    logic hold_dsp;
    logic dsp_hold;
    logic adc_rst_request_n;
    logic dsp_rst_request_n;

    reset_sync u_rst_core (
        .clk(clk_core),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(core_rst_n)
    );

    // soft_reset_adc stops the front end but not its configuration copies.
    // It is taken into clk_adc first, so that the front end's clear starts
    // just after a clk_adc edge and never meets the hold register's load edge;
    // rst_n, which clears the hold register too, asserts at once.
    // In test mode the soft resets are scan flops and must not reach a reset.
    sync_2ff u_sync_soft_reset_adc (
        .clk(adc_clk),
        .rst_n(cfg_rst_n),
        .d(soft_reset_adc),
        .q(soft_reset_adc_sync)
    );

    assign adc_rst_request_n = rst_n & (~soft_reset_adc_sync | test_mode);

    reset_sync u_rst_adc (
        .clk(adc_clk),
        .rst_in_n(adc_rst_request_n),
        .test_mode(test_mode),
        .rst_out_n(adc_rst_n)
    );

    reset_sync u_rst_cfg (
        .clk(adc_clk),
        .rst_in_n(rst_n),
        .test_mode(test_mode),
        .rst_out_n(cfg_rst_n)
    );

    // datapath held while the memories belong to mbist
    always_ff @(posedge clk_core or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dsp_hold <= 1'b1;
        end else begin
            dsp_hold <= soft_reset_dsp | hold_dsp;
        end
    end

    assign dsp_rst_request_n = core_rst_n & (~dsp_hold | test_mode);

    reset_sync u_rst_dsp (
        .clk(clk_core),
        .rst_in_n(dsp_rst_request_n),
        .test_mode(test_mode),
        .rst_out_n(dsp_rst_n)
    );

    // crossings into clk_core
    logic bist_en_sync;
    logic adc_ovr_level;
    logic adc_ovr_sync;
    logic adc_running;
    logic adc_running_sync;

    sync_2ff u_sync_bist_en (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .d(bist_en),
        .q(bist_en_sync)
    );

    sync_2ff u_sync_adc_ovr (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .d(adc_ovr_level),
        .q(adc_ovr_sync)
    );

    sync_2ff u_sync_adc_running (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .d(adc_running),
        .q(adc_running_sync)
    );

    // adc front end
    logic [36:0] cfg_data;
    logic cfg_toggle;
    logic [31:0] sample_data;
    logic [34:0] sample_count;
    logic sample_toggle;

    adc_frontend u_adc_frontend (
        .clk(adc_clk),
        .rst_n(adc_rst_n),
        .test_mode(test_mode),
        .cfg_rst_n(cfg_rst_n),
        .adc_data(adc_data),
        .adc_ovr(adc_ovr),
        .cfg_data(cfg_data),
        .cfg_toggle(cfg_toggle),
        .sample_data(sample_data),
        .sample_count(sample_count),
        .sample_toggle(sample_toggle),
        .ovr_level(adc_ovr_level),
        .running(adc_running)
    );

    // channelizer and its memories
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
    logic coef_wr;
    logic [7:0] coef_addr;
    logic [15:0] coef_data;
    logic coef_ack;
    logic coef_valid;
    logic ch_valid;
    logic [4:0] ch_index;
    logic [15:0] ch_i;
    logic [15:0] ch_q;
    logic [7:0] ch_tag;
    logic [31:0] block_count;
    logic block_strobe;

    channelizer u_channelizer (
        .clk(clk_core),
        .rst_n(dsp_rst_n),
        .test_mode(test_mode),
        .sample_data(sample_data),
        .sample_count(sample_count),
        .sample_toggle(sample_toggle),
        .adc_running(adc_running_sync),
        .taps_valid(coef_valid),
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

    // discriminator
    logic chstate_req;
    logic chstate_we;
    logic [5:0] chstate_addr;
    logic [63:0] chstate_wdata;
    logic [63:0] chstate_rdata;
    logic sc_valid;
    logic [4:0] sc_channel;
    logic [1:0] sc_phase;
    logic [3:0] sc_tc;
    logic sc_s_step;
    logic [1:0] sc_s_phase;
    logic [3:0] sc_s;
    logic [7:0] sc_rssi;
    logic [7:0] sc_tag;
    logic [31:0] rx_channels;

    discriminator u_discriminator (
        .clk(clk_core),
        .rst_n(dsp_rst_n),
        .test_mode(test_mode),
        .ch_valid(ch_valid),
        .ch_index(ch_index),
        .ch_i(ch_i),
        .ch_q(ch_q),
        .ch_tag(ch_tag),
        .block_count(block_count),
        .hold_offset(rx_channels),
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

    // sync correlator
    logic hist_req;
    logic hist_we;
    logic [7:0] hist_addr;
    logic [127:0] hist_wdata;
    logic [127:0] hist_rdata;
    logic flag_enable;
    logic [9:0] thresh_s;
    logic [9:0] thresh_t;
    logic [9:0] thresh_c;
    logic chip_valid;
    logic [4:0] chip_channel;
    logic [1:0] chip_phase;
    logic [3:0] chip_tc;
    logic chip_s_step;
    logic [1:0] chip_s_phase;
    logic [3:0] chip_s;
    logic flag_valid;
    logic [4:0] flag_channel;
    logic [1:0] flag_phase;
    logic [1:0] flag_mode;
    logic [9:0] flag_score;
    logic [7:0] flag_rssi;
    logic [31:0] flag_time;
    logic [4:0] lat_min;
    logic [4:0] lat_max;
    logic lat_clear;

    sync_correlator u_sync_correlator (
        .clk(clk_core),
        .rst_n(dsp_rst_n),
        .test_mode(test_mode),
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

    // decoders and frame store
    logic [NUM_DECODERS-1:0] busy;
    logic [15:0] flag_drops;
    logic [15:0] store_drops;
    logic [15:0] crc_errors;
    logic counters_clear;
    logic [3:0] frame_count;
    logic rd_req;
    logic [15:0] rd_data;
    logic rd_valid;
    logic pop;
    logic slot_free_any;
    logic [3:0] slot_free_index;
    logic slot_reserve;
    logic [3:0] slot_reserve_index;
    logic [14:0] slot_release;
    logic store_valid;
    logic store_commit;
    logic [3:0] store_slot;
    logic [6:0] store_offset;
    logic [31:0] store_data;

    decoder_pool #(
        .NUM_DECODERS(NUM_DECODERS)
    ) u_decoder_pool (
        .clk(clk_core),
        .rst_n(dsp_rst_n),
        .test_mode(test_mode),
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
        .counters_clear(counters_clear),
        .busy(busy),
        .rx_channels(rx_channels),
        .flag_drops(flag_drops),
        .store_drops(store_drops),
        .crc_errors(crc_errors),
        .slot_free_any(slot_free_any),
        .slot_free_index(slot_free_index),
        .slot_reserve(slot_reserve),
        .slot_reserve_index(slot_reserve_index),
        .slot_release(slot_release),
        .store_valid(store_valid),
        .store_commit(store_commit),
        .store_slot(store_slot),
        .store_offset(store_offset),
        .store_data(store_data)
    );

    logic fstore0_req;
    logic fstore0_we;
    logic [7:0] fstore0_addr;
    logic [31:0] fstore0_wdata;
    logic [31:0] fstore0_rdata;
    logic fstore1_req;
    logic fstore1_we;
    logic [7:0] fstore1_addr;
    logic [31:0] fstore1_wdata;
    logic [31:0] fstore1_rdata;
    logic fstore2_req;
    logic fstore2_we;
    logic [7:0] fstore2_addr;
    logic [31:0] fstore2_wdata;
    logic [31:0] fstore2_rdata;
    logic fstore3_req;
    logic fstore3_we;
    logic [7:0] fstore3_addr;
    logic [31:0] fstore3_wdata;
    logic [31:0] fstore3_rdata;

    frame_store u_frame_store (
        .clk(clk_core),
        .rst_n(dsp_rst_n),
        .test_mode(test_mode),
        .slot_free_any(slot_free_any),
        .slot_free_index(slot_free_index),
        .slot_reserve(slot_reserve),
        .slot_reserve_index(slot_reserve_index),
        .slot_release(slot_release),
        .store_valid(store_valid),
        .store_commit(store_commit),
        .store_slot(store_slot),
        .store_offset(store_offset),
        .store_data(store_data),
        .frame_count(frame_count),
        .rd_req(rd_req),
        .rd_data(rd_data),
        .rd_valid(rd_valid),
        .pop(pop),
        .fstore0_req(fstore0_req),
        .fstore0_we(fstore0_we),
        .fstore0_addr(fstore0_addr),
        .fstore0_wdata(fstore0_wdata),
        .fstore0_rdata(fstore0_rdata),
        .fstore1_req(fstore1_req),
        .fstore1_we(fstore1_we),
        .fstore1_addr(fstore1_addr),
        .fstore1_wdata(fstore1_wdata),
        .fstore1_rdata(fstore1_rdata),
        .fstore2_req(fstore2_req),
        .fstore2_we(fstore2_we),
        .fstore2_addr(fstore2_addr),
        .fstore2_wdata(fstore2_wdata),
        .fstore2_rdata(fstore2_rdata),
        .fstore3_req(fstore3_req),
        .fstore3_we(fstore3_we),
        .fstore3_addr(fstore3_addr),
        .fstore3_wdata(fstore3_wdata),
        .fstore3_rdata(fstore3_rdata)
    );

    // host interface
    logic spi_armed;
    logic req_toggle;
    logic req_write;
    logic req_first;
    logic [7:0] req_addr;
    logic [15:0] req_wdata;
    logic ret_toggle;
    logic [15:0] ret_data;
    logic dsp_in_reset;
    logic bist_active;

    spi_slave u_spi_slave (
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

    assign dsp_in_reset = ~dsp_rst_n;
    assign flag_enable = coef_valid;

    host_regs #(
        .NUM_DECODERS(NUM_DECODERS)
    ) u_host_regs (
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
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
        .adc_ovr(adc_ovr_sync),
        .adc_running(adc_running_sync),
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

    // memory bist and clear sequence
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
        .clk(clk_core),
        .rst_n(core_rst_n),
        .test_mode(test_mode),
        .bist_en(bist_en_sync),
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
        .coef_rdata(coefmem_rdata),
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
        .hist_lo_rdata(hist_rdata[63:0]),
        .bist_hist_hi_sel(bist_hist_hi_sel),
        .bist_hist_hi_req(bist_hist_hi_req),
        .bist_hist_hi_we(bist_hist_hi_we),
        .bist_hist_hi_addr(bist_hist_hi_addr),
        .bist_hist_hi_wdata(bist_hist_hi_wdata),
        .hist_hi_rdata(hist_rdata[127:64]),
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

    // memories
    sram_256x32 u_dline (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(dline_req),
        .we(dline_we),
        .addr(dline_addr),
        .wdata(dline_wdata),
        .rdata(dline_rdata),
        .bist_sel(bist_dline_sel),
        .bist_req(bist_dline_req),
        .bist_we(bist_dline_we),
        .bist_addr(bist_dline_addr),
        .bist_wdata(bist_dline_wdata)
    );

    sram_256x16 u_coef (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(coefmem_req),
        .we(coefmem_we),
        .addr(coefmem_addr),
        .wdata(coefmem_wdata),
        .rdata(coefmem_rdata),
        .bist_sel(bist_coef_sel),
        .bist_req(bist_coef_req),
        .bist_we(bist_coef_we),
        .bist_addr(bist_coef_addr),
        .bist_wdata(bist_coef_wdata)
    );

    sram_64x64 u_fftbuf (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(fftbuf_req),
        .we(fftbuf_we),
        .addr(fftbuf_addr),
        .wdata(fftbuf_wdata),
        .rdata(fftbuf_rdata),
        .bist_sel(bist_fftbuf_sel),
        .bist_req(bist_fftbuf_req),
        .bist_we(bist_fftbuf_we),
        .bist_addr(bist_fftbuf_addr),
        .bist_wdata(bist_fftbuf_wdata)
    );

    sram_64x64 u_chstate (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(chstate_req),
        .we(chstate_we),
        .addr(chstate_addr),
        .wdata(chstate_wdata),
        .rdata(chstate_rdata),
        .bist_sel(bist_chstate_sel),
        .bist_req(bist_chstate_req),
        .bist_we(bist_chstate_we),
        .bist_addr(bist_chstate_addr),
        .bist_wdata(bist_chstate_wdata)
    );

    sram_256x64 u_hist_lo (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(hist_req),
        .we(hist_we),
        .addr(hist_addr),
        .wdata(hist_wdata[63:0]),
        .rdata(hist_rdata[63:0]),
        .bist_sel(bist_hist_lo_sel),
        .bist_req(bist_hist_lo_req),
        .bist_we(bist_hist_lo_we),
        .bist_addr(bist_hist_lo_addr),
        .bist_wdata(bist_hist_lo_wdata)
    );

    sram_256x64 u_hist_hi (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(hist_req),
        .we(hist_we),
        .addr(hist_addr),
        .wdata(hist_wdata[127:64]),
        .rdata(hist_rdata[127:64]),
        .bist_sel(bist_hist_hi_sel),
        .bist_req(bist_hist_hi_req),
        .bist_we(bist_hist_hi_we),
        .bist_addr(bist_hist_hi_addr),
        .bist_wdata(bist_hist_hi_wdata)
    );

    sram_256x32 u_fstore0 (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(fstore0_req),
        .we(fstore0_we),
        .addr(fstore0_addr),
        .wdata(fstore0_wdata),
        .rdata(fstore0_rdata),
        .bist_sel(bist_fstore0_sel),
        .bist_req(bist_fstore0_req),
        .bist_we(bist_fstore0_we),
        .bist_addr(bist_fstore0_addr),
        .bist_wdata(bist_fstore0_wdata)
    );

    sram_256x32 u_fstore1 (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(fstore1_req),
        .we(fstore1_we),
        .addr(fstore1_addr),
        .wdata(fstore1_wdata),
        .rdata(fstore1_rdata),
        .bist_sel(bist_fstore1_sel),
        .bist_req(bist_fstore1_req),
        .bist_we(bist_fstore1_we),
        .bist_addr(bist_fstore1_addr),
        .bist_wdata(bist_fstore1_wdata)
    );

    sram_256x32 u_fstore2 (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(fstore2_req),
        .we(fstore2_we),
        .addr(fstore2_addr),
        .wdata(fstore2_wdata),
        .rdata(fstore2_rdata),
        .bist_sel(bist_fstore2_sel),
        .bist_req(bist_fstore2_req),
        .bist_we(bist_fstore2_we),
        .bist_addr(bist_fstore2_addr),
        .bist_wdata(bist_fstore2_wdata)
    );

    sram_256x32 u_fstore3 (
        .clk(clk_core),
        .test_mode(test_mode),
        .req(fstore3_req),
        .we(fstore3_we),
        .addr(fstore3_addr),
        .wdata(fstore3_wdata),
        .rdata(fstore3_rdata),
        .bist_sel(bist_fstore3_sel),
        .bist_req(bist_fstore3_req),
        .bist_we(bist_fstore3_we),
        .bist_addr(bist_fstore3_addr),
        .bist_wdata(bist_fstore3_wdata)
    );

    // scan chains are stitched in the layout
    assign scan_out = 4'b0000;

endmodule
