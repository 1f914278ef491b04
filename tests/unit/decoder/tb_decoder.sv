module tb_decoder #(
    parameter int NUM_DECODERS = 8
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    chip_valid,
    input  logic [4:0]              chip_channel,
    input  logic [1:0]              chip_phase,
    input  logic [3:0]              chip_tc,
    input  logic                    chip_s_step,
    input  logic [1:0]              chip_s_phase,
    input  logic [3:0]              chip_s,
    input  logic                    flag_valid,
    input  logic [4:0]              flag_channel,
    input  logic [1:0]              flag_phase,
    input  logic [1:0]              flag_mode,
    input  logic [9:0]              flag_score,
    input  logic [7:0]              flag_rssi,
    input  logic [31:0]             flag_time,
    input  logic                    counters_clear,
    input  logic                    rd_req,
    input  logic                    pop,
    output logic [NUM_DECODERS-1:0] busy,
    output logic [31:0]             rx_channels,
    output logic [15:0]             flag_drops,
    output logic [15:0]             store_drops,
    output logic [15:0]             crc_errors,
    output logic [3:0]              frame_count,
    output logic [15:0]             rd_data,
    output logic                    rd_valid,
    output logic                    bank_conflict,
    output logic                    write_next,
    output logic [1:0]              write_next_bank,
    output logic [NUM_DECODERS-1:0] clock_enable,
    output logic                    gate_mismatch
);

    logic        slot_free_any;
    logic [3:0]  slot_free_index;
    logic        slot_reserve;
    logic [3:0]  slot_reserve_index;
    logic [14:0] slot_release;
    logic        store_valid;
    logic        store_commit;
    logic [3:0]  store_slot;
    logic [6:0]  store_offset;
    logic [31:0] store_data;
    logic        bank_req [4];
    logic        bank_we [4];
    logic [7:0]  bank_addr [4];
    logic [31:0] bank_wdata [4];
    logic [31:0] bank_rdata [4];

    decoder_pool #(
        .NUM_DECODERS(NUM_DECODERS)
    ) u_pool (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b0),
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

    // the same pool with every clock gate open, run in lockstep
    logic [NUM_DECODERS-1:0] open_busy;
    logic [31:0] open_rx_channels;
    logic [15:0] open_flag_drops;
    logic [15:0] open_store_drops;
    logic [15:0] open_crc_errors;
    logic        open_slot_reserve;
    logic [3:0]  open_slot_reserve_index;
    logic [14:0] open_slot_release;
    logic        open_store_valid;
    logic        open_store_commit;
    logic [3:0]  open_store_slot;
    logic [6:0]  open_store_offset;
    logic [31:0] open_store_data;

    decoder_pool #(
        .NUM_DECODERS(NUM_DECODERS)
    ) u_open (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(1'b1),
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
        .busy(open_busy),
        .rx_channels(open_rx_channels),
        .flag_drops(open_flag_drops),
        .store_drops(open_store_drops),
        .crc_errors(open_crc_errors),
        .slot_free_any(slot_free_any),
        .slot_free_index(slot_free_index),
        .slot_reserve(open_slot_reserve),
        .slot_reserve_index(open_slot_reserve_index),
        .slot_release(open_slot_release),
        .store_valid(open_store_valid),
        .store_commit(open_store_commit),
        .store_slot(open_store_slot),
        .store_offset(open_store_offset),
        .store_data(open_store_data)
    );

    assign gate_mismatch = busy != open_busy
                           || rx_channels != open_rx_channels
                           || flag_drops != open_flag_drops
                           || store_drops != open_store_drops
                           || crc_errors != open_crc_errors
                           || slot_reserve != open_slot_reserve
                           || slot_reserve_index != open_slot_reserve_index
                           || slot_release != open_slot_release
                           || store_valid != open_store_valid
                           || store_commit != open_store_commit
                           || store_slot != open_store_slot
                           || store_offset != open_store_offset
                           || store_data != open_store_data;

    assign clock_enable = u_pool.decoder_enable;

    frame_store u_store (
        .clk(clk),
        .rst_n(rst_n),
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
        .fstore0_req(bank_req[0]),
        .fstore0_we(bank_we[0]),
        .fstore0_addr(bank_addr[0]),
        .fstore0_wdata(bank_wdata[0]),
        .fstore0_rdata(bank_rdata[0]),
        .fstore1_req(bank_req[1]),
        .fstore1_we(bank_we[1]),
        .fstore1_addr(bank_addr[1]),
        .fstore1_wdata(bank_wdata[1]),
        .fstore1_rdata(bank_rdata[1]),
        .fstore2_req(bank_req[2]),
        .fstore2_we(bank_we[2]),
        .fstore2_addr(bank_addr[2]),
        .fstore2_wdata(bank_wdata[2]),
        .fstore2_rdata(bank_rdata[2]),
        .fstore3_req(bank_req[3]),
        .fstore3_we(bank_we[3]),
        .fstore3_addr(bank_addr[3]),
        .fstore3_wdata(bank_wdata[3]),
        .fstore3_rdata(bank_rdata[3])
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        sram_256x32 u_fstore (
            .clk(clk),
            .req(bank_req[bank]),
            .we(bank_we[bank]),
            .addr(bank_addr[bank]),
            .wdata(bank_wdata[bank]),
            .rdata(bank_rdata[bank]),
            .bist_sel(1'b0),
            .bist_req(1'b0),
            .bist_we(1'b0),
            .bist_addr(8'd0),
            .bist_wdata(32'd0)
        );
    end

    // lets the harness aim host reads at the bank of the next write
    assign write_next = |u_pool.grant;
    assign write_next_bank = u_pool.selected_offset[1:0];

    // a host read held back by a write to its bank
    assign bank_conflict = u_store.read_pending && u_store.read_delay == 3'd0 && !u_store.read_zero
                           && store_valid && u_store.write_bank == u_store.read_bank;

endmodule
