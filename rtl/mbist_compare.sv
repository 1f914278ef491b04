module mbist_compare #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] rdata,
    input  logic             expect_even,
    input  logic             expect_odd,
    output logic             mismatch
);

    logic [WIDTH-1:0] expected;

    assign expected = {(WIDTH / 2){expect_odd, expect_even}};
    assign mismatch = |(rdata ^ expected);

endmodule
