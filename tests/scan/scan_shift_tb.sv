`timescale 1ns/1ps

module scan_shift_tb;

    localparam int MAX_CHAINS = 4;
    localparam int PATTERNS = 5;
    localparam int SHOWN_ERRORS = 5;
    localparam int SEARCH = 8;

    logic tester_clock = 1'b0;
    logic rst_n = 1'b1;
    logic test_mode = 1'b1;
    logic scan_en = 1'b1;
    logic [MAX_CHAINS-1:0] scan_in = '0;
    wire [MAX_CHAINS-1:0] scan_out;
    wire spi_miso;
    wire host_irq;
    wire bist_done;
    wire bist_fail;

    // functional inputs stand still while the tester shifts
    tulear_rx dut (
        .clk_core(tester_clock),
        .adc_clk(tester_clock),
        .spi_sclk(tester_clock),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .adc_data(12'd0),
        .adc_ovr(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .host_irq(host_irq),
        .bist_en(1'b0),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    real period_ns;
    real drive_ns;
    real strobe_ns;
    int chains;
    int seed;
    int latency [MAX_CHAINS];
    int fill;
    int cycles;
    bit stream [MAX_CHAINS][$];
    logic seen [MAX_CHAINS][$];
    int checked [MAX_CHAINS];
    int wrong [MAX_CHAINS];
    bit failed;

    function automatic bit expected(int chain, int cycle);
        return stream[chain][cycle - latency[chain]];
    endfunction

    // zeros, ones, 0011, a seeded random stream, then zeros to flush
    task automatic build_streams();
        int unsigned state;
        for (int chain = 0; chain < chains; chain++) begin
            state = seed * 4 + chain + 1;
            stream[chain] = {};
            for (int index = 0; index < PATTERNS * fill; index++) begin
                case (index / fill)
                    0: stream[chain].push_back(1'b0);
                    1: stream[chain].push_back(1'b1);
                    2: stream[chain].push_back(((index % fill) / 2) % 2 == 1);
                    3: begin
                        state = state ^ (state << 13);
                        state = state ^ (state >> 17);
                        state = state ^ (state << 5);
                        stream[chain].push_back(state[31]);
                    end
                    default: stream[chain].push_back(1'b0);
                endcase
            end
        end
    endtask

    // on a failure, the lag at which the random stream does come out
    task automatic report_lag(int chain);
        int first;
        int last;
        bit match;
        first = 3 * fill + latency[chain];
        last = 4 * fill + latency[chain] - 1;
        for (int lag = latency[chain] - SEARCH; lag <= latency[chain] + SEARCH; lag++) begin
            match = 1'b1;
            for (int cycle = first; cycle <= last && match; cycle++) begin
                if (seen[chain][cycle] !== stream[chain][cycle - lag]) begin
                    match = 1'b0;
                end
            end
            if (match) begin
                $display("chain %0d: the random stream comes out after %0d cycles (offset %0d)", chain, lag, lag - latency[chain]);
                return;
            end
        end
        $display("chain %0d: the random stream comes out at no lag within %0d cycles of %0d", chain, SEARCH, latency[chain]);
    endtask

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns) || !$value$plusargs("drive_ns=%f", drive_ns)
                || !$value$plusargs("strobe_ns=%f", strobe_ns) || !$value$plusargs("chains=%d", chains)
                || !$value$plusargs("seed=%d", seed)) begin
            $fatal(1, "SCAN FAIL: +period_ns, +drive_ns, +strobe_ns, +chains and +seed are required");
        end
        if (chains < 1 || chains > MAX_CHAINS) begin
            $fatal(1, "SCAN FAIL: %0d chains", chains);
        end
        if (!(drive_ns > 0.0 && drive_ns < strobe_ns && strobe_ns < period_ns)) begin
            $fatal(1, "SCAN FAIL: drive at %f ns and strobe at %f ns do not fit a %f ns period", drive_ns, strobe_ns, period_ns);
        end
        fill = 0;
        for (int chain = 0; chain < chains; chain++) begin
            if (!$value$plusargs($sformatf("latency%0d=%%d", chain), latency[chain]) || latency[chain] < 1) begin
                $fatal(1, "SCAN FAIL: no latency for chain %0d", chain);
            end
            fill = latency[chain] > fill ? latency[chain] : fill;
        end
        cycles = PATTERNS * fill;
        build_streams();

        // clock low first, so that every clock gate loads its test enable
        fork
            forever begin
                #(period_ns / 2.0);
                tester_clock = ~tester_clock;
            end
        join_none

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(posedge tester_clock);
            #(drive_ns);
            for (int chain = 0; chain < chains; chain++) begin
                scan_in[chain] = stream[chain][cycle];
            end
            #(strobe_ns - drive_ns);
            for (int chain = 0; chain < chains; chain++) begin
                seen[chain].push_back(scan_out[chain]);
                if (cycle >= latency[chain]) begin
                    checked[chain]++;
                    if (scan_out[chain] !== expected(chain, cycle)) begin
                        wrong[chain]++;
                        if (wrong[chain] <= SHOWN_ERRORS) begin
                            $display("chain %0d: cycle %0d gives %b, expected %b (bit %0d)", chain, cycle,
                                     scan_out[chain], expected(chain, cycle), cycle - latency[chain]);
                        end
                    end
                end
            end
        end

        failed = 1'b0;
        for (int chain = 0; chain < chains; chain++) begin
            $display("chain %0d: latency %0d cycles, %0d bits checked, %0d wrong", chain, latency[chain],
                     checked[chain], wrong[chain]);
            if (wrong[chain] > 0 || checked[chain] == 0) begin
                failed = 1'b1;
                report_lag(chain);
            end
        end
        if (failed) begin
            $error("SCAN FAIL");
        end else begin
            $display("SCAN PASS");
        end
        $finish;
    end

endmodule
