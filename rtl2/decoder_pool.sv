module decoder_pool #(
    parameter int NUM_DECODERS = 4
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_mode,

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
    output logic [NUM_DECODERS-1:0] busy,
    output logic [31:0]             rx_channels,
    output logic [15:0]             flag_drops,
    output logic [15:0]             store_drops,
    output logic [15:0]             crc_errors,

    input  logic                    slot_free_any,
    input  logic [3:0]              slot_free_index,
    output logic                    slot_reserve,
    output logic [3:0]              slot_reserve_index,
    output logic [14:0]             slot_release,

    output logic                    store_valid,
    output logic                    store_commit,
    output logic [3:0]              store_slot,
    output logic [6:0]              store_offset,
    output logic [31:0]             store_data
);

    localparam int N = NUM_DECODERS;
    localparam logic [1:0] MODE_S = 2'd0;
    localparam logic [1:0] MODE_T = 2'd1;

    // input register
    logic        record_valid;
    logic [4:0]  record_channel;
    logic [1:0]  record_phase;
    logic [3:0]  record_tc;
    logic        record_s_step;
    logic [1:0]  record_s_phase;
    logic [3:0]  record_s;
    logic [4:0]  sync_channel;
    logic [1:0]  sync_phase;
    logic [1:0]  sync_mode;
    logic [9:0]  sync_score;
    logic [7:0]  sync_rssi;
    logic [31:0] sync_time;
    logic [4:0]  sync_stage;
    logic        epoch;
    logic        record_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_valid <= 1'b0;
            sync_stage <= '0;
        end else begin
            record_valid <= chip_valid;
            sync_stage <= {sync_stage[3:0], chip_valid && flag_valid};
        end
    end

    // open in reset too, since a simulation that starts with the reset low
    // sees no reset edge and loads reset values only on a clock edge
    clock_gate u_gate_record (
        .clk(clk),
        .enable(chip_valid || !rst_n),
        .test_mode(test_mode),
        .gclk(record_clock)
    );

    always_ff @(posedge record_clock or negedge rst_n) begin
        if (!rst_n) begin
            record_channel <= '0;
            record_phase <= '0;
            record_tc <= '0;
            record_s_step <= 1'b0;
            record_s_phase <= '0;
            record_s <= '0;
            sync_channel <= '0;
            sync_phase <= '0;
            sync_mode <= '0;
            sync_score <= '0;
            sync_rssi <= '0;
            sync_time <= '0;
            epoch <= 1'b0;
        end else begin
            epoch <= ~epoch;
            record_channel <= chip_channel;
            record_phase <= chip_phase;
            record_tc <= chip_tc;
            record_s_step <= chip_s_step;
            record_s_phase <= chip_s_phase;
            record_s <= chip_s;
            sync_channel <= flag_channel;
            sync_phase <= flag_phase;
            sync_mode <= flag_mode;
            sync_score <= flag_score;
            sync_rssi <= flag_rssi;
            sync_time <= flag_time;
        end
    end

    // decoders
    logic [N-1:0] decoder_hold;
    logic [1:0]   decoder_mode [N];
    logic [4:0]   decoder_channel [N];
    logic [4:0]   decoder_home [N];
    logic [9:0]   decoder_score [N];
    logic [3:0]   decoder_slot [N];
    logic [N-1:0] decoder_window;
    logic [N-1:0] decoder_fail;
    logic [N-1:0] write_request;
    logic [N-1:0] write_request_epoch;
    logic [N-1:0] write_commit;
    logic [3:0]   write_slot [N];
    logic [6:0]   write_offset [N];
    logic [31:0]  write_data [N];
    logic [N:0]   grant;

    logic [N-1:0] take;
    logic         take_move;
    logic [3:0]   take_slot;
    logic         take_chip;
    logic [N-1:0] decoder_active;
    logic [N-1:0] decoder_enable;

    assign take_chip = sync_mode == MODE_S ? ~record_s[3] : ~record_tc[3];

    for (genvar index = 0; index < N; index++) begin : g_decoder
        logic decoder_clock;

        // idle decoders get no clock edges
        assign decoder_enable[index] = take[index] || decoder_active[index];

        clock_gate u_gate (
            .clk(clk),
            .enable(decoder_enable[index]),
            .test_mode(test_mode),
            .gclk(decoder_clock)
        );

        frame_decoder u_decoder (
            .clk(decoder_clock),
            .rst_n(rst_n),
            .epoch(epoch),
            .record_valid(record_valid),
            .record_channel(record_channel),
            .record_phase(record_phase),
            .record_tc(record_tc),
            .record_s_step(record_s_step),
            .record_s_phase(record_s_phase),
            .record_s(record_s),
            .take(take[index]),
            .take_move(take_move),
            .take_channel(sync_channel),
            .take_phase(sync_phase),
            .take_mode(sync_mode),
            .take_score(sync_score),
            .take_rssi(sync_rssi),
            .take_slot(take_slot),
            .take_chip(take_chip),
            .busy(busy[index]),
            .hold(decoder_hold[index]),
            .mode(decoder_mode[index]),
            .channel(decoder_channel[index]),
            .home(decoder_home[index]),
            .score(decoder_score[index]),
            .slot(decoder_slot[index]),
            .window_open(decoder_window[index]),
            .write_valid(write_request[index]),
            .write_epoch(write_request_epoch[index]),
            .write_commit(write_commit[index]),
            .write_slot(write_slot[index]),
            .write_offset(write_offset[index]),
            .write_data(write_data[index]),
            .write_grant(grant[index + 1]),
            .fail(decoder_fail[index]),
            .active(decoder_active[index])
        );
    end

    // claims of busy decoders. a decoder that claims within its ownership
    // period owns the flag, a copy of its frame, and decides it before any
    // takeover; the lowest number decides among claims of one kind
    logic [N-1:0] own;
    logic [N-1:0] claim;
    logic [N-1:0] moves;
    logic [N-1:0] takeover;
    logic [N-1:0] claim_q;
    logic [N-1:0] moves_q;
    logic [N-1:0] takeover_q;

    for (genvar index = 0; index < N; index++) begin : g_claim
        logic group;
        logic near;
        logic flag_t_on_c;

        assign group = (sync_mode == MODE_S) == (decoder_mode[index] == MODE_S);
        assign near = {1'b0, sync_channel} == {1'b0, decoder_channel[index]}
                      || {1'b0, sync_channel} == {1'b0, decoder_channel[index]} + 6'd1
                      || {1'b0, sync_channel} + 6'd1 == {1'b0, decoder_channel[index]}
                      || {1'b0, sync_channel} == {1'b0, decoder_home[index]}
                      || {1'b0, sync_channel} == {1'b0, decoder_home[index]} + 6'd1
                      || {1'b0, sync_channel} + 6'd1 == {1'b0, decoder_home[index]};
        assign takeover[index] = sync_mode[1] && decoder_mode[index] == MODE_T && decoder_hold[index];
        assign flag_t_on_c = sync_mode == MODE_T && decoder_mode[index][1];
        assign own[index] = busy[index] && group && near && decoder_window[index];
        assign claim[index] = own[index] || (busy[index] && group && near && takeover[index]);
        assign moves[index] = takeover[index] || (!flag_t_on_c && sync_score > decoder_score[index]);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claim_q <= '0;
            moves_q <= '0;
            takeover_q <= '0;
        end else if (sync_stage[3]) begin
            claim_q <= (|own) ? own : claim;
            moves_q <= moves;
            takeover_q <= takeover;
        end
    end

    // decision
    logic [N-1:0] claim_first;
    logic [N-1:0] free;
    logic [N-1:0] free_first;
    logic [3:0]   claim_slot;
    logic         decide;
    logic         claimed;
    logic         claim_moves;
    logic         claim_takeover;
    logic         allocate;
    logic         flag_drop;
    logic         store_drop;

    assign decide = sync_stage[4];
    assign claim_first = claim_q & (~claim_q + {{(N-1){1'b0}}, 1'b1});
    assign free = ~busy;
    assign free_first = free & (~free + {{(N-1){1'b0}}, 1'b1});
    assign claimed = |claim_q;
    assign claim_moves = |(claim_first & moves_q);
    assign claim_takeover = |(claim_first & takeover_q);
    assign allocate = decide && !claimed && (|free) && slot_free_any;
    assign flag_drop = decide && !claimed && !(|free);
    assign store_drop = decide && !claimed && (|free) && !slot_free_any;

    always_comb begin
        claim_slot = '0;
        for (int index = 0; index < N; index++) begin
            if (claim_first[index]) begin
                claim_slot = claim_slot | decoder_slot[index];
            end
        end
    end

    logic        time_request;
    logic        time_epoch;
    logic [3:0]  time_slot;
    logic [31:0] time_data;
    logic        take_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take <= '0;
            slot_reserve <= 1'b0;
            time_request <= 1'b0;
        end else begin
            take <= '0;
            slot_reserve <= 1'b0;
            if (grant[0]) begin
                time_request <= 1'b0;
            end
            if (decide && claimed && claim_moves) begin
                take <= claim_first;
                time_request <= 1'b1;
            end
            if (allocate) begin
                take <= free_first;
                slot_reserve <= 1'b1;
                time_request <= 1'b1;
            end
        end
    end

    clock_gate u_gate_take (
        .clk(clk),
        .enable(decide || !rst_n),
        .test_mode(test_mode),
        .gclk(take_clock)
    );

    always_ff @(posedge take_clock or negedge rst_n) begin
        if (!rst_n) begin
            take_move <= 1'b0;
            take_slot <= '0;
            slot_reserve_index <= '0;
            time_epoch <= 1'b0;
            time_slot <= '0;
            time_data <= '0;
        end else begin
            if (decide && claimed && claim_moves) begin
                take_move <= !claim_takeover;
                take_slot <= claim_slot;
                time_epoch <= epoch;
                time_slot <= claim_slot;
                time_data <= sync_time;
            end
            if (allocate) begin
                take_move <= 1'b0;
                take_slot <= slot_free_index;
                slot_reserve_index <= slot_free_index;
                time_epoch <= epoch;
                time_slot <= slot_free_index;
                time_data <= sync_time;
            end
        end
    end

    // channels being received
    logic [31:0] receiving;

    always_comb begin
        receiving = '0;
        for (int index = 0; index < N; index++) begin
            if (busy[index]) begin
                receiving[decoder_channel[index]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rx_channels <= '0;
        end else begin
            rx_channels <= receiving;
        end
    end

    // counters
    logic [3:0]  fail_count;
    logic [16:0] crc_errors_sum;

    always_comb begin
        fail_count = '0;
        slot_release = '0;
        for (int index = 0; index < N; index++) begin
            fail_count = fail_count + {3'd0, decoder_fail[index]};
            if (decoder_fail[index]) begin
                slot_release[decoder_slot[index]] = 1'b1;
            end
        end
    end

    assign crc_errors_sum = {1'b0, crc_errors} + {13'd0, fail_count};

    // crc_errors is written every cycle but keeps its value while no decoder fails
    logic counter_clock;

    clock_gate u_gate_counters (
        .clk(clk),
        .enable(counters_clear || decide || (|decoder_fail) || !rst_n),
        .test_mode(test_mode),
        .gclk(counter_clock)
    );

    always_ff @(posedge counter_clock or negedge rst_n) begin
        if (!rst_n) begin
            flag_drops <= '0;
            store_drops <= '0;
            crc_errors <= '0;
        end else if (counters_clear) begin
            flag_drops <= '0;
            store_drops <= '0;
            crc_errors <= '0;
        end else begin
            if (flag_drop && flag_drops != 16'hFFFF) begin
                flag_drops <= flag_drops + 16'd1;
            end
            if (store_drop && store_drops != 16'hFFFF) begin
                store_drops <= store_drops + 16'd1;
            end
            crc_errors <= crc_errors_sum[16] ? 16'hFFFF : crc_errors_sum[15:0];
        end
    end

    // write requests to the store
    logic [N:0] request;
    logic [N:0] request_epoch;

    assign request = {write_request, time_request};
    assign request_epoch = {write_request_epoch, time_epoch};

    decoder_arbiter #(
        .WIDTH(N + 1)
    ) u_arbiter (
        .request(request),
        .request_epoch(request_epoch),
        .epoch(epoch),
        .grant(grant)
    );

    logic        selected_commit;
    logic [3:0]  selected_slot;
    logic [6:0]  selected_offset;
    logic [31:0] selected_data;
    logic        store_clock;

    always_comb begin
        selected_commit = 1'b0;
        selected_slot = grant[0] ? time_slot : 4'd0;
        selected_offset = grant[0] ? 7'd1 : 7'd0;
        selected_data = grant[0] ? time_data : 32'd0;
        for (int index = 0; index < N; index++) begin
            if (grant[index + 1]) begin
                selected_commit = selected_commit | write_commit[index];
                selected_slot = selected_slot | write_slot[index];
                selected_offset = selected_offset | write_offset[index];
                selected_data = selected_data | write_data[index];
            end
        end
    end

    // without a grant every store register is loaded with zero, which it
    // already holds unless store_valid shows a grant in the previous cycle
    clock_gate u_gate_store (
        .clk(clk),
        .enable(store_valid || (|request) || !rst_n),
        .test_mode(test_mode),
        .gclk(store_clock)
    );

    always_ff @(posedge store_clock or negedge rst_n) begin
        if (!rst_n) begin
            store_valid <= 1'b0;
            store_commit <= 1'b0;
            store_slot <= '0;
            store_offset <= '0;
            store_data <= '0;
        end else begin
            store_valid <= |grant;
            store_commit <= selected_commit;
            store_slot <= selected_slot;
            store_offset <= selected_offset;
            store_data <= selected_data;
        end
    end

endmodule
