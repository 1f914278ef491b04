// The ADC soft reset against the sample crossing: rx_core with a metastability
// model on the front end's hold register. See README.rst in this folder.
module tb_adc_reset;

    timeunit 1ps;
    timeprecision 1ps;

    localparam longint CORE_HALF = 3571;               // clk_core 7.142 ns
    localparam longint ADC_HIGH = 9766;                // adc_clk 19.531 ns
    localparam longint ADC_LOW = 9765;
    localparam longint ADC_PERIOD = ADC_HIGH + ADC_LOW;
    localparam longint LOAD_PERIOD = 16 * ADC_PERIOD;  // one hold-register load every 16 edges
    localparam longint SCLK_HALF = 40000;              // spi_sclk 12.5 MHz
    localparam logic [7:0] ADDR_CONTROL = 8'h01;
    localparam logic [15:0] SOFT_RESET_ADC = 16'h0002;

    // ------------------------------------------------------------------ options
    longint window = 1000;       // ps before a load edge in which a change makes the load metastable
    longint first_delta = -987;  // clear-to-load-edge distance of the first trial, ps
    longint step = 100;          // ps from trial to trial
    int trials = 206;            // -0.987 ns to +19.513 ns: one adc_clk period and one ns before it
    int verbose = 0;

    // ------------------------------------------------------------------ clocks and pins
    logic clk_core = 1'b0;
    logic adc_clk = 1'b0;
    logic rst_n = 1'b0;
    logic [11:0] adc_data = '0;
    logic spi_sclk = 1'b0;
    logic spi_cs_n = 1'b1;
    logic spi_mosi = 1'b0;
    logic spi_miso;
    logic host_irq;
    logic bist_done;
    logic bist_fail;
    logic [3:0] scan_out;

    initial begin
        #1300;
        forever begin
            #(CORE_HALF) clk_core = ~clk_core;
        end
    end

    // adc_clk with a pause that the trial may add to one low phase, so that a
    // load edge lands at a chosen distance after the clear
    longint adc_pause = 0;
    longint last_adc_rise = -1;

    initial begin
        #4100;
        forever begin
            pre_edge();
            adc_clk = 1'b1;
            last_adc_rise = $time;
            #(ADC_HIGH);
            adc_clk = 1'b0;
            adc_data = 12'($urandom);
            begin
                longint pause;
                pause = adc_pause;
                adc_pause = 0;
                #(ADC_LOW + pause);
            end
        end
    end

    rx_core dut (
        .adc_data(adc_data),
        .adc_clk(adc_clk),
        .adc_ovr(1'b0),
        .clk_core(clk_core),
        .rst_n(rst_n),
        .bist_en(1'b0),
        .bist_done(bist_done),
        .bist_fail(bist_fail),
        .spi_sclk(spi_sclk),
        .spi_cs_n(spi_cs_n),
        .spi_mosi(spi_mosi),
        .spi_miso(spi_miso),
        .host_irq(host_irq),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(4'd0),
        .scan_out(scan_out)
    );

    // ------------------------------------------------------------------ metastability model
    // The cleared inputs of the hold register. A change in the time step of an
    // adc_clk rise is launched by that edge; any other change is asynchronous.
    logic [32:0] inputs_now;
    logic [32:0] inputs_before_async;   // the inputs just before the last asynchronous change
    longint async_time = -1;            // time of the last asynchronous change

    assign inputs_now = {dut.u_adc_frontend.running, dut.u_adc_frontend.scaled_i,
                         dut.u_adc_frontend.scaled_q};

    logic [32:0] inputs_seen = '0;

    always @(inputs_now) begin
        if ($time != last_adc_rise && $time != async_time) begin
            inputs_before_async = inputs_seen;
            async_time = $time;
        end
        inputs_seen = inputs_now;
    end

    // whole pairs: the sample data the front end computed for each count
    logic [31:0] whole [longint];

    int pattern = 0;         // how the bits of a metastable load resolve, see resolve_mask()
    int injected = 0;        // loads made metastable in this trial
    int injected_all = 0;

    function automatic logic [67:0] resolve_mask(int which);
        // one bit for each hold-register bit: 1 takes the value of the old inputs
        // [67] toggle, [66:32] count, [31:0] data
        logic [67:0] mask;
        case (which)
            0: mask = {1'b1, {33{2'b01}}, 1'b1};     // toggle old, even bits old
            1: mask = {1'b1, {33{2'b10}}, 1'b0};     // toggle old, odd bits old
            2: mask = {1'b0, {33{2'b01}}, 1'b1};     // toggle new, even bits old: torn but announced by no edge
            default: begin
                mask = {$urandom, $urandom, $urandom};
                mask[67] = 1'b1;
            end
        endcase
        return mask;
    endfunction

    // values of the hold register's registers just before a load edge
    logic        pre_load;
    logic        pre_primed;
    logic [34:0] pre_counter;
    logic [31:0] pre_data;
    logic [34:0] pre_count;
    logic        pre_toggle;
    logic [32:0] pre_inputs;

    task automatic pre_edge();
        pre_load = dut.u_adc_frontend.divider == 4'd14;
        if (!pre_load) begin
            return;
        end
        pre_primed = dut.u_adc_frontend.primed;
        pre_counter = dut.u_adc_frontend.counter;
        pre_data = dut.u_adc_frontend.sample_data;
        pre_count = dut.u_adc_frontend.sample_count;
        pre_toggle = dut.u_adc_frontend.sample_toggle;
        pre_inputs = inputs_now;
        fork
            load_edge($time);
        join_none
    endtask

    task automatic load_edge(longint edge_time);
        bit metastable;
        logic [32:0] old_inputs;
        logic [67:0] old_value;
        logic [67:0] new_value;
        logic [67:0] mask;
        logic [67:0] mixed;

        metastable = async_time > edge_time - window && async_time < edge_time;
        old_inputs = metastable ? inputs_before_async : pre_inputs;
        // what a whole load computes from the inputs as they stood before the window
        if (pre_primed && old_inputs[32]) begin
            whole[longint'(pre_counter)] = old_inputs[31:0];
            old_value = {~pre_toggle, pre_counter, old_inputs[31:0]};
        end else begin
            old_value = {pre_toggle, pre_count, pre_data};
        end
        if (!metastable) begin
            return;
        end
        // the design, in zero delay, took the new inputs; each bit now settles on its own
        #1;
        new_value = {dut.u_adc_frontend.sample_toggle, dut.u_adc_frontend.sample_count,
                     dut.u_adc_frontend.sample_data};
        mask = resolve_mask(pattern);
        mixed = (old_value & mask) | (new_value & ~mask);
        injected++;
        injected_all++;
        if (verbose) begin
            $display("INJECT at %0d ps, input change at %0d ps: old %017h new %017h mixed %017h",
                     edge_time, async_time, old_value, new_value, mixed);
        end
        force dut.u_adc_frontend.sample_toggle = mixed[67];
        force dut.u_adc_frontend.sample_count = mixed[66:32];
        force dut.u_adc_frontend.sample_data = mixed[31:0];
        #1;
        release dut.u_adc_frontend.sample_toggle;
        release dut.u_adc_frontend.sample_count;
        release dut.u_adc_frontend.sample_data;
    endtask

    // ------------------------------------------------------------------ checks
    int torn = 0;
    int torn_trial = 0;
    int crossings = 0;
    int crossings_trial = 0;
    int captures = 0;
    int captures_torn = 0;
    longint last_crossed = -1;
    longint last_captured = -1;
    int trial = -1;
    longint trial_delta = 0;

    function automatic bit is_whole(logic [31:0] data, logic [34:0] count, longint last);
        return whole.exists(longint'(count)) && whole[longint'(count)] == data && longint'(count) > last;
    endfunction

    // a sample crosses when the toggle flips: the pair the hold register then presents must be whole
    always @(dut.u_adc_frontend.sample_toggle) begin
        logic [31:0] data;
        logic [34:0] count;
        #2;
        data = dut.u_adc_frontend.sample_data;
        count = dut.u_adc_frontend.sample_count;
        crossings++;
        crossings_trial++;
        if (!is_whole(data, count, last_crossed)) begin
            torn++;
            torn_trial++;
            $display("TORN trial %0d (soft_reset_adc rose %0d ps before the load edge): toggle flipped at %0d ps with count %0d data %08h; %s",
                     trial, trial_delta, $time - 2, count, data,
                     whole.exists(longint'(count)) ? $sformatf("the front end computed %08h for that count, last count crossed %0d",
                                                               whole[longint'(count)], last_crossed)
                                                   : "the front end computed no sample with that count");
        end
        last_crossed = longint'(count);
    end

    // what the channelizer captures
    always @(negedge clk_core) begin
        if (dut.u_channelizer.captured === 1'b1) begin
            captures++;
            if (!is_whole(dut.u_channelizer.captured_data, dut.u_channelizer.captured_count, last_captured)) begin
                captures_torn++;
                $display("TORN CAPTURE trial %0d: the channelizer took count %0d data %08h at %0d ps",
                         trial, dut.u_channelizer.captured_count, dut.u_channelizer.captured_data, $time);
            end
            last_captured = longint'(dut.u_channelizer.captured_count);
        end
    end

    // ------------------------------------------------------------------ host
    task automatic spi_bits(input logic [15:0] tx, input int count);
        for (int i = count - 1; i >= 0; i--) begin
            spi_mosi = tx[i];
            #(SCLK_HALF);
            spi_sclk = 1'b1;
            #(SCLK_HALF);
            spi_sclk = 1'b0;
        end
    endtask

    task automatic spi_write(input logic [7:0] address, input logic [15:0] value);
        spi_cs_n = 1'b0;
        #(SCLK_HALF);
        spi_bits(16'h0001, 8);
        spi_bits({8'd0, address}, 8);
        spi_bits(value, 16);
        #(SCLK_HALF);
        spi_cs_n = 1'b1;
        #200000;
    endtask

    task automatic wait_captures(int count);
        int start;
        start = captures;
        while (captures < start + count) begin
            @(negedge clk_core);
        end
    endtask

    // ------------------------------------------------------------------ trials
    longint soft_reset_rise = -1;

    always @(posedge dut.u_host_regs.soft_reset_adc) begin
        soft_reset_rise = $time;
    end

    longint lag = -1;   // from the start of the CONTROL write to the rise of soft_reset_adc

    // one soft reset, with the load edge placed delta ps after the clear when place is set
    task automatic soft_reset(bit place, longint delta);
        longint start;
        longint target;
        @(posedge clk_core);
        #500;
        start = $time;
        soft_reset_rise = -1;
        fork
            spi_write(ADDR_CONTROL, SOFT_RESET_ADC);
            if (place) begin
                longint base;
                int upcoming;
                target = start + lag + delta;
                #500000;
                @(posedge adc_clk);
                #1;
                // edges from the next one on take divider, divider + 1, ... before them
                upcoming = (14 - int'(dut.u_adc_frontend.divider)) & 15;
                base = last_adc_rise + ADC_PERIOD + upcoming * ADC_PERIOD;
                if (target < base) begin
                    $display("BENCH FAIL trial %0d: the load edge cannot be placed", trial);
                    $finish;
                end
                adc_pause = (target - base) % LOAD_PERIOD;
            end
        join
        if (soft_reset_rise < 0) begin
            $display("BENCH FAIL trial %0d: soft_reset_adc did not rise", trial);
            $finish;
        end
        if (!place) begin
            lag = soft_reset_rise - start;
        end else if (soft_reset_rise != start + lag) begin
            $display("BENCH FAIL trial %0d: soft_reset_adc rose %0d ps after the write, not %0d",
                     trial, soft_reset_rise - start, lag);
            $finish;
        end
        #1000000;
        spi_write(ADDR_CONTROL, 16'h0000);
        wait_captures(3);
    endtask

    initial begin
        int failed_trials;
        int window_trials;
        void'($value$plusargs("window_ps=%d", window));
        void'($value$plusargs("first_ps=%d", first_delta));
        void'($value$plusargs("step_ps=%d", step));
        void'($value$plusargs("trials=%d", trials));
        void'($value$plusargs("verbose=%d", verbose));
        failed_trials = 0;
        window_trials = 0;

        #100000;
        rst_n = 1'b1;
        wait (dut.u_channelizer.rst_n === 1'b1);
        wait_captures(3);

        // the time from the write to the clear, which no trial changes
        trial = -1;
        soft_reset(1'b0, 0);
        $display("calibration: soft_reset_adc rises %0d ps after the CONTROL write starts", lag);

        for (int index = 0; index < trials; index++) begin
            bit in_window;
            trial = index;
            trial_delta = first_delta + index * step;
            pattern = index % 4;
            injected = 0;
            torn_trial = 0;
            crossings_trial = 0;
            in_window = trial_delta > 0 && trial_delta < window;
            soft_reset(1'b1, trial_delta);
            window_trials += in_window;
            if (torn_trial) begin
                failed_trials++;
            end
            if (verbose || in_window || torn_trial || injected) begin
                $display("trial %0d: soft_reset_adc rose %0d ps before the load edge, %s, pattern %0d, %0d metastable load(s), %0d crossing(s), %0d torn",
                         index, trial_delta, in_window ? "in the window" : "outside the window", pattern,
                         injected, crossings_trial, torn_trial);
            end
        end

        $display("summary: %0d trials, %0d with soft_reset_adc rising in the %0d ps window, %0d metastable loads, %0d crossings, %0d torn crossings in %0d trials, %0d captures, %0d torn captures",
                 trials, window_trials, window, injected_all, crossings, torn, failed_trials, captures, captures_torn);
        if (window_trials == 0) begin
            $display("BENCH FAIL: no trial put the rise of soft_reset_adc in the window");
        end else if (torn || captures_torn) begin
            $display("BENCH FAIL: a torn sample crossed");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
