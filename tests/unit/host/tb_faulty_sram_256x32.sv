module tb_faulty_sram_256x32 #(
    parameter logic [7:0] FAULT_ADDR = 8'h5A,
    parameter int FAULT_BIT = 9
) (
    input  logic        clk,
    input  logic        fault_enable,
    input  logic        req,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    input  logic        bist_sel,
    input  logic        bist_req,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic [31:0] bist_wdata
);

    // one cell stuck at 1: every write to it stores a 1
    logic [31:0] stuck;
    logic [31:0] wdata_faulty;
    logic [31:0] bist_wdata_faulty;

    assign stuck = 32'd1 << FAULT_BIT;
    assign wdata_faulty = fault_enable && addr == FAULT_ADDR ? wdata | stuck : wdata;
    assign bist_wdata_faulty = fault_enable && bist_addr == FAULT_ADDR ? bist_wdata | stuck : bist_wdata;

    sram_256x32 u_sram (
        .clk(clk),
        .req(req),
        .we(we),
        .addr(addr),
        .wdata(wdata_faulty),
        .rdata(rdata),
        .bist_sel(bist_sel),
        .bist_req(bist_req),
        .bist_we(bist_we),
        .bist_addr(bist_addr),
        .bist_wdata(bist_wdata_faulty)
    );

endmodule
