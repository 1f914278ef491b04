module spi_host (
    output logic sclk,
    output logic cs_n,
    output logic mosi,
    input  logic miso
);

    timeunit 1ns;
    timeprecision 1ps;

    localparam real HALF_PERIOD = 40.0;
    localparam real GAP = 200.0;
    localparam int BUFFER_BYTES = 1024;

    localparam logic [7:0] COMMAND_WRITE = 8'h01;
    localparam logic [7:0] COMMAND_READ = 8'h02;

    logic [7:0] tx_buffer [BUFFER_BYTES];
    logic [7:0] rx_buffer [BUFFER_BYTES];

    // spi_sclk stays low for pause_ns after bit pause_bit of the next transaction
    int pause_bit;
    real pause_ns;

    initial begin
        sclk = 1'b0;
        cs_n = 1'b1;
        mosi = 1'b0;
        pause_bit = -1;
        pause_ns = 0.0;
    end

    // the hold exception on spi_cs_n rests on this: spi_cs_n falls only with
    // spi_sclk idle, at least half a period after its last falling edge
    realtime last_fall;

    initial begin
        last_fall = -1000.0;
    end

    always @(negedge sclk) begin
        last_fall = $realtime;
    end

    always @(negedge cs_n) begin
        if ($realtime - last_fall < HALF_PERIOD) begin
            $error("spi_cs_n fell %0.1f ns after a falling spi_sclk edge", $realtime - last_fall);
        end
    end

    int request_bytes;
    int request_bits;
    logic request;

    initial begin
        request = 1'b0;
        forever begin
            wait (request === 1'b1);
            shift(request_bytes, request_bits);
            request = 1'b0;
        end
    end

    // one process shifts every transaction, so that callers stay small
    task automatic shift(input int byte_count, input int bit_limit);
        int bits_sent;
        bits_sent = 0;
        cs_n = 1'b0;
        #(HALF_PERIOD);
        for (int index = 0; index < byte_count; index++) begin
            rx_buffer[index] = 8'h00;
            for (int position = 7; position >= 0; position--) begin
                if (bits_sent == bit_limit) begin
                    break;
                end
                mosi = tx_buffer[index][position];
                #(HALF_PERIOD);
                sclk = 1'b1;
                rx_buffer[index][position] = miso;
                #(HALF_PERIOD);
                sclk = 1'b0;
                if (bits_sent == pause_bit) begin
                    #(pause_ns);
                end
                bits_sent++;
            end
        end
        mosi = 1'b0;
        #(HALF_PERIOD);
        cs_n = 1'b1;
        pause_bit = -1;
        #(GAP);
    endtask

    // one transaction, cut after bit_limit bits when that is smaller
    task automatic transfer(input int byte_count, input int bit_limit);
        request_bytes = byte_count;
        request_bits = bit_limit;
        request = 1'b1;
        wait (request === 1'b0);
    endtask

    task automatic write_burst(input logic [7:0] address, input logic [15:0] values [$]);
        tx_buffer[0] = COMMAND_WRITE;
        tx_buffer[1] = address;
        foreach (values[index]) begin
            tx_buffer[2 + 2 * index] = values[index][15:8];
            tx_buffer[3 + 2 * index] = values[index][7:0];
        end
        transfer(2 + 2 * values.size(), 8 * BUFFER_BYTES);
    endtask

    task automatic write(input logic [7:0] address, input logic [15:0] value);
        write_burst(address, '{value});
    endtask

    // write whose data halfword is cut after data_bits bits
    task automatic write_cut(input logic [7:0] address, input logic [15:0] value, input int data_bits);
        tx_buffer[0] = COMMAND_WRITE;
        tx_buffer[1] = address;
        tx_buffer[2] = value[15:8];
        tx_buffer[3] = value[7:0];
        transfer(4, 16 + data_bits);
    endtask

    task automatic read_burst(input logic [7:0] address, input int count, output logic [15:0] values [$]);
        tx_buffer[0] = COMMAND_READ;
        tx_buffer[1] = address;
        for (int index = 2; index < 3 + 2 * count; index++) begin
            tx_buffer[index] = 8'h00;
        end
        transfer(3 + 2 * count, 8 * BUFFER_BYTES);
        values = {};
        for (int index = 0; index < count; index++) begin
            values.push_back({rx_buffer[3 + 2 * index], rx_buffer[4 + 2 * index]});
        end
    endtask

    task automatic read(input logic [7:0] address, output logic [15:0] value);
        logic [15:0] values [$];
        read_burst(address, 1, values);
        value = values[0];
    endtask

    // received bytes that are not zero
    function automatic int nonzero_bytes(input int count);
        int found;
        found = 0;
        for (int index = 0; index < count; index++) begin
            if (rx_buffer[index] != 8'h00) begin
                found++;
            end
        end
        return found;
    endfunction

endmodule
