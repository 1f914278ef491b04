module discriminator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        ch_valid,
    input  logic [4:0]  ch_index,
    input  logic [15:0] ch_i,
    input  logic [15:0] ch_q,
    input  logic [7:0]  ch_tag,
    input  logic [31:0] block_count,
    input  logic [31:0] hold_offset,
    output logic        chstate_req,
    output logic        chstate_we,
    output logic [5:0]  chstate_addr,
    output logic [63:0] chstate_wdata,
    input  logic [63:0] chstate_rdata,
    output logic        sc_valid,
    output logic [4:0]  sc_channel,
    output logic [1:0]  sc_phase,
    output logic [3:0]  sc_tc,
    output logic        sc_s_step,
    output logic [1:0]  sc_s_phase,
    output logic [3:0]  sc_s,
    output logic [7:0]  sc_rssi,
    output logic [7:0]  sc_tag
);

    // stage n is high in cycle n after ch_valid
    logic [10:1] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[9:1], ch_valid};
        end
    end

    assign sc_valid = stage[10];

    // input register
    logic signed [15:0] in_i;
    logic signed [15:0] in_q;
    logic        [4:0]  in_channel;
    logic        [1:0]  in_phase;
    logic        [7:0]  in_tag;
    logic               input_clock;

    clock_gate u_gate_input (
        .clk(clk),
        .enable(ch_valid),
        .test_mode(test_mode),
        .gclk(input_clock)
    );

    always_ff @(posedge input_clock) begin
        in_i <= ch_i;
        in_q <= ch_q;
        in_channel <= ch_index;
        in_phase <= block_count[1:0];
        in_tag <= ch_tag;
    end

    // offset hold mask of the block
    logic        block_start;
    logic [31:0] hold_mask;
    logic        in_hold;
    logic        mask_clock;

    assign block_start = ch_valid && ch_index == 5'd0;

    // open in reset too, since a simulation that starts with the reset low
    // sees no reset edge and loads reset values only on a clock edge
    clock_gate u_gate_hold_mask (
        .clk(clk),
        .enable(block_start || !rst_n),
        .test_mode(test_mode),
        .gclk(mask_clock)
    );

    always_ff @(posedge mask_clock or negedge rst_n) begin
        if (!rst_n) begin
            hold_mask <= '0;
        end else begin
            hold_mask <= hold_offset;
        end
    end

    always_ff @(posedge clk) begin
        if (stage[1]) begin
            in_hold <= hold_mask[in_channel];
        end
    end

    // Check that the latched mask has settled. Decoder events of the previous block
    // end about 70 cycles before channel 0, and those of this block begin 23 cycles after it.
    always_ff @(posedge clk) begin
        if (|stage[8:1] && in_channel == 5'd0) begin
            assert (hold_offset == hold_mask);
        end
    end

    // s step of the block
    logic       block_s_step;
    logic [1:0] block_s_phase;

    disc_s_timing u_s_timing (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .block_start(block_start),
        .block_count(block_count),
        .s_step(block_s_step),
        .s_phase(block_s_phase)
    );

    // phase and magnitude
    logic [11:0] cordic_phase;
    logic [16:0] cordic_magnitude;

    disc_cordic u_cordic (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .start(stage[1]),
        .in_i(in_i),
        .in_q(in_q),
        .phase(cordic_phase),
        .magnitude(cordic_magnitude)
    );

    // rssi
    logic [16:0] level;
    logic [4:0]  exponent;
    logic [2:0]  fraction;
    logic [7:0]  rssi;

    assign level = cordic_magnitude;

    always_comb begin
        exponent = 5'd0;
        for (int bit_index = 1; bit_index < 17; bit_index++) begin
            if (level[bit_index]) begin
                exponent = 5'(bit_index);
            end
        end
    end

    assign fraction = 3'({level, 3'b000} >> exponent);
    assign rssi = (level == 17'd0) ? 8'd0 : {exponent, fraction};

    // word 0 fields
    logic        [11:0] word0_phase;
    logic signed [17:0] word0_offset;
    logic signed [13:0] word0_quarter;
    logic signed [13:0] word0_q1;

    assign word0_phase = chstate_rdata[11:0];
    assign word0_offset = chstate_rdata[29:12];
    assign word0_quarter = chstate_rdata[43:30];
    assign word0_q1 = chstate_rdata[57:44];

    // word 1 fields
    logic signed [11:0] word1_g1;
    logic signed [11:0] word1_g2;
    logic signed [11:0] word1_g3;
    logic signed [13:0] word1_q2;
    logic signed [13:0] word1_q3;

    assign word1_g1 = chstate_rdata[11:0];
    assign word1_g2 = chstate_rdata[23:12];
    assign word1_g3 = chstate_rdata[35:24];
    assign word1_q2 = chstate_rdata[49:36];
    assign word1_q3 = chstate_rdata[63:50];

    // cycle 7, word 0
    logic        [11:0] reference;
    logic signed [17:0] offset;
    logic signed [13:0] quarter;
    logic signed [13:0] q1;
    logic signed [16:0] s_partial;
    logic        [5:0]  track;
    logic               word0_clock;

    clock_gate u_gate_word0 (
        .clk(clk),
        .enable(stage[7]),
        .test_mode(test_mode),
        .gclk(word0_clock)
    );

    always_ff @(posedge word0_clock) begin
        reference <= word0_phase + 12'(word0_offset >>> 6);
        offset <= word0_offset;
        quarter <= word0_quarter;
        q1 <= word0_q1;
        s_partial <= 17'(word0_quarter) + 17'(word0_q1) + 17'sd256;
        track <= chstate_rdata[63:58];
    end

    // cycle 8, word 1 and cordic result
    logic signed [11:0] frequency;
    logic        [11:0] new_phase;
    logic signed [14:0] tc_partial;
    logic signed [16:0] s_sum;
    logic        [4:0]  out_channel;
    logic        [1:0]  out_phase;
    logic        [7:0]  out_tag;
    logic               out_s_step;
    logic        [1:0]  out_s_phase;
    logic        [7:0]  out_rssi;
    logic               out_hold;
    logic               word1_clock;

    clock_gate u_gate_word1 (
        .clk(clk),
        .enable(stage[8]),
        .test_mode(test_mode),
        .gclk(word1_clock)
    );

    always_ff @(posedge word1_clock) begin
        frequency <= cordic_phase - reference;
        new_phase <= cordic_phase;
        tc_partial <= 15'(word1_g1) + 15'(word1_g2) + 15'(word1_g3) + 15'sd128;
        s_sum <= s_partial + 17'(word1_q2) + 17'(word1_q3);
        out_channel <= in_channel;
        out_phase <= in_phase;
        out_tag <= in_tag;
        out_s_step <= block_s_step;
        out_s_phase <= block_s_phase;
        out_rssi <= rssi;
        out_hold <= in_hold;
    end

    assign sc_channel = out_channel;
    assign sc_phase = out_phase;
    assign sc_tag = out_tag;
    assign sc_s_step = out_s_step;
    assign sc_s_phase = out_s_phase;
    assign sc_rssi = out_rssi;

    // cycle 9, soft chips
    logic signed [14:0] tc_total;
    logic signed [14:0] tc_gain;
    logic signed [16:0] s_total;
    logic signed [6:0]  tc_scaled;
    logic signed [7:0]  s_scaled;
    logic signed [3:0]  tc_chip;
    logic signed [3:0]  s_chip;

    assign tc_total = tc_partial + 15'(frequency);
    // gain of 5/4, so that a mode C chip cut short by half a sample still reads 7
    assign tc_gain = tc_total + (tc_total >>> 2);
    assign s_total = s_sum + 17'(frequency);
    assign tc_scaled = 7'(tc_gain >>> 8);
    assign s_scaled = 8'(s_total >>> 9);

    always_comb begin
        if (tc_scaled > 7'sd7) begin
            tc_chip = 4'sd7;
        end else if (tc_scaled < -7'sd7) begin
            tc_chip = -4'sd7;
        end else begin
            tc_chip = tc_scaled[3:0];
        end
        if (!out_s_step) begin
            s_chip = 4'sd0;
        end else if (s_scaled > 8'sd7) begin
            s_chip = 4'sd7;
        end else if (s_scaled < -8'sd7) begin
            s_chip = -4'sd7;
        end else begin
            s_chip = s_scaled[3:0];
        end
    end

    // soft chips and write data
    logic write_clock;

    clock_gate u_gate_write (
        .clk(clk),
        .enable(stage[9] || stage[10]),
        .test_mode(test_mode),
        .gclk(write_clock)
    );

    always_ff @(posedge write_clock) begin
        if (stage[9]) begin
            sc_tc <= tc_chip;
            sc_s <= s_chip;
        end
    end

    // level track and onset: a rise of 15 dB or more drops the offset estimate,
    // which an idle channel may have taken from a neighbour or the noise
    logic [5:0] sample_level;
    logic       onset;
    logic [5:0] new_track;
    assign sample_level = out_rssi[7:2];
    assign onset = {1'b0, sample_level} >= {1'b0, track} + 7'd5;
    always_comb begin
        if (sample_level > track) begin
            new_track = track + 6'd1;
        end else if (sample_level < track) begin
            new_track = track - 6'd1;
        end else begin
            new_track = track;
        end
    end

    // offset estimate at twice the frequency, kept within 50 kHz of the channel centre
    logic signed [18:0] offset_sum;
    logic signed [17:0] offset_bounded;

    assign offset_sum = 19'(offset) + 19'(frequency) + 19'(frequency);

    always_comb begin
        if (offset_sum > 19'sd32767) begin
            offset_bounded = 18'sd32767;
        end else if (offset_sum < -19'sd32768) begin
            offset_bounded = -18'sd32768;
        end else begin
            offset_bounded = 18'(offset_sum);
        end
    end

    // new state
    logic signed [13:0] quarter_sum;
    logic signed [17:0] new_offset;
    logic [63:0] new_word0;
    logic [63:0] new_word1;

    assign quarter_sum = quarter + 14'(frequency);
    assign new_word0[11:0] = new_phase;
    always_comb begin
        if (out_hold) begin
            new_offset = offset;
        end else if (onset) begin
            new_offset = 18'sd0;
        end else begin
            new_offset = offset_bounded;
        end
    end
    assign new_word0[29:12] = new_offset;
    assign new_word0[43:30] = out_s_step ? 14'd0 : quarter_sum;
    assign new_word0[57:44] = out_s_step ? quarter_sum : q1;
    assign new_word0[63:58] = new_track;
    assign new_word1[11:0] = frequency;
    assign new_word1[23:12] = word1_g1;
    assign new_word1[35:24] = word1_g2;
    assign new_word1[49:36] = out_s_step ? q1 : word1_q2;
    assign new_word1[63:50] = out_s_step ? word1_q2 : word1_q3;

    // channel state port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chstate_req <= 1'b0;
            chstate_we <= 1'b0;
            chstate_addr <= 6'd0;
        end else begin
            chstate_req <= stage[4] || stage[5] || stage[9] || stage[10];
            chstate_we <= stage[9] || stage[10];
            if (stage[4] || stage[5]) begin
                chstate_addr <= {in_channel, stage[5]};
            end else if (stage[9] || stage[10]) begin
                chstate_addr <= {out_channel, stage[10]};
            end
        end
    end

    always_ff @(posedge write_clock) begin
        if (stage[9]) begin
            chstate_wdata <= new_word0;
        end else begin
            chstate_wdata <= new_word1;
        end
    end

endmodule
