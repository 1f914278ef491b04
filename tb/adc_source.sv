module adc_source (
    output logic [11:0] data
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam int CAPACITY = 1 << 20;

    logic [11:0] samples [CAPACITY];
    longint lead;
    longint length;
    longint position;
    logic playing;

    initial begin
        data = 12'h000;
        lead = 0;
        length = 0;
        position = 0;
        playing = 1'b0;
    end

    // the file holds the samples after a lead of zeros
    task automatic load(input string path, input longint zeros, input longint count);
        lead = zeros;
        length = count > CAPACITY ? CAPACITY : count;
        $readmemh(path, samples, 0, int'(length) - 1);
    endtask

    // called just after a rising edge with rst_n rising: the front end's reset synchronizer
    // takes two edges, so sample 0 is on the bus for the third rising edge
    task automatic start();
        position = -3;
        playing = 1'b1;
    endtask

    task automatic stop();
        playing = 1'b0;
    endtask

    function automatic logic done();
        return position >= lead + length;
    endfunction

    // position is the sample on the bus, changed at the falling edge, inside the bus's 1.0 to
    // 12.7 ns window after the rising one
    function automatic void advance();
        if (playing) begin
            position = position + 1;
        end
        if (playing && position >= lead && position < lead + length) begin
            data = samples[position - lead];
        end else begin
            data = 12'h000;
        end
    endfunction

endmodule
