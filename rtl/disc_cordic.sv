module disc_cordic (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               start,
    input  logic signed [15:0] in_i,
    input  logic signed [15:0] in_q,
    output logic        [11:0] phase,
    output logic        [16:0] magnitude
);

    logic        [2:0]  iteration;
    logic signed [19:0] x;
    logic signed [19:0] y;
    logic        [11:0] z;

    // half-plane fold
    logic               left;
    logic signed [19:0] fold_x;
    logic signed [19:0] fold_y;

    assign left = in_i[15];
    assign fold_x = {{2{in_i[15]}}, in_i, 2'b00} ^ {20{left}};
    assign fold_y = {{2{in_q[15]}}, in_q, 2'b00} ^ {20{left}};

    // iteration 0
    logic signed [19:0] first_x;
    logic signed [19:0] first_y;
    logic        [11:0] first_z;

    always_comb begin
        if (!fold_y[19]) begin
            first_x = fold_x + fold_y;
            first_y = fold_y - fold_x;
            first_z = left ? 12'd2560 : 12'd512;
        end else begin
            first_x = fold_x - fold_y;
            first_y = fold_y + fold_x;
            first_z = left ? 12'd1536 : 12'd3584;
        end
    end

    // iterations 1 to 6
    logic signed [19:0] shifted_x;
    logic signed [19:0] shifted_y;
    logic        [11:0] angle;
    logic signed [19:0] next_x;
    logic signed [19:0] next_y;
    logic        [11:0] next_z;

    assign shifted_x = x >>> iteration;
    assign shifted_y = y >>> iteration;

    always_comb begin
        case (iteration)
            3'd1: angle = 12'd302;
            3'd2: angle = 12'd160;
            3'd3: angle = 12'd81;
            3'd4: angle = 12'd41;
            3'd5: angle = 12'd20;
            default: angle = 12'd10;
        endcase
    end

    always_comb begin
        if (!y[19]) begin
            next_x = x + shifted_y;
            next_y = y - shifted_x;
            next_z = z + angle;
        end else begin
            next_x = x - shifted_y;
            next_y = y + shifted_x;
            next_z = z - angle;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            iteration <= 3'd7;
        end else if (start) begin
            iteration <= 3'd1;
        end else if (iteration != 3'd7) begin
            iteration <= iteration + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (start) begin
            x <= first_x;
            y <= first_y;
            z <= first_z;
        end else if (iteration != 3'd7) begin
            x <= next_x;
            y <= next_y;
            z <= next_z;
        end
    end

    assign phase = z;
    assign magnitude = x[18:2];

endmodule
