`timescale 1ns/1ps

module bist_fault_tb;

    // two edges of the core reset synchronizer, two of bist_en's and 5,125 of the test
    localparam int RELEASE_TO_BIST_DONE = 5129;
    localparam int HOLD_CYCLES = 50;

    logic clk_core = 1'b0;
    logic rst_n = 1'b0;
    logic bist_en = 1'b0;
    wire [3:0] scan_out;
    wire spi_miso;
    wire host_irq;
    wire bist_done;
    wire bist_fail;

    // the test runs on clk_core alone
    tulear_rx dut (
        .clk_core(clk_core),
        .adc_clk(1'b0),
        .spi_sclk(1'b0),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .scan_en(1'b0),
        .scan_in(4'h0),
        .scan_out(scan_out),
        .adc_data(12'd0),
        .adc_ovr(1'b0),
        .spi_cs_n(1'b1),
        .spi_mosi(1'b0),
        .spi_miso(spi_miso),
        .host_irq(host_irq),
        .bist_en(bist_en),
        .bist_done(bist_done),
        .bist_fail(bist_fail)
    );

    real period_ns = 7.142;
    string fault = "none";
    string memory_name = "none";
    int fault_address;
    int fault_bit;
    int fault_value;
    bit planted = 1'b0;
    int errors = 0;

    task automatic fail(string text);
        $display("BIST FAULT FAIL: %s", text);
        errors++;
    endtask

    // the stuck bit is written back at every falling edge, so that every read finds it,
    // and a netlist names each macro instance with one escaped name
    `define STUCK(name, memory) \
        always @(negedge clk_core) begin \
            if (planted && memory_name == name) begin \
                memory[fault_address][fault_bit] = fault_value[0]; \
            end \
        end

`ifdef NETLIST
    `STUCK("dline", dut.\u_core.u_dline.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("coef", dut.\u_core.u_coef.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fftbuf", dut.\u_core.u_fftbuf.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("chstate", dut.\u_core.u_chstate.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("hist_lo", dut.\u_core.u_hist_lo.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("hist_hi", dut.\u_core.u_hist_hi.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore0", dut.\u_core.u_fstore0.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore1", dut.\u_core.u_fstore1.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore2", dut.\u_core.u_fstore2.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore3", dut.\u_core.u_fstore3.u_sram .i_SRAM_1P_behavioral_bm_bist.memory)
`else
    `STUCK("dline", dut.u_core.u_dline.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("coef", dut.u_core.u_coef.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fftbuf", dut.u_core.u_fftbuf.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("chstate", dut.u_core.u_chstate.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("hist_lo", dut.u_core.u_hist_lo.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("hist_hi", dut.u_core.u_hist_hi.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore0", dut.u_core.u_fstore0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore1", dut.u_core.u_fstore1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore2", dut.u_core.u_fstore2.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
    `STUCK("fstore3", dut.u_core.u_fstore3.u_sram.i_SRAM_1P_behavioral_bm_bist.memory)
`endif

    function automatic bit known_memory(string name, output int words, output int width);
        case (name)
            "dline", "fstore0", "fstore1", "fstore2", "fstore3": begin
                words = 256;
                width = 32;
            end
            "coef": begin
                words = 256;
                width = 16;
            end
            "fftbuf", "chstate": begin
                words = 64;
                width = 64;
            end
            "hist_lo", "hist_hi": begin
                words = 256;
                width = 64;
            end
            default: return 1'b0;
        endcase
        return 1'b1;
    endfunction

    task automatic read_fault();
        int words;
        int width;
        int colons [$];
        if (fault == "none") begin
            return;
        end
        for (int i = 0; i < fault.len(); i++) begin
            if (fault[i] == ":") begin
                colons.push_back(i);
            end
        end
        if (colons.size() != 3) begin
            $fatal(1, "BIST FAULT FAIL: +fault=%s is not MEMORY:ADDRESS:BIT:VALUE", fault);
        end
        memory_name = fault.substr(0, colons[0] - 1);
        fault_address = fault.substr(colons[0] + 1, colons[1] - 1).atoi();
        fault_bit = fault.substr(colons[1] + 1, colons[2] - 1).atoi();
        fault_value = fault.substr(colons[2] + 1, fault.len() - 1).atoi();
        if (!known_memory(memory_name, words, width)) begin
            $fatal(1, "BIST FAULT FAIL: no memory %s", memory_name);
        end
        if (fault_address < 0 || fault_address >= words || fault_bit < 0 || fault_bit >= width
                || fault_value < 0 || fault_value > 1) begin
            $fatal(1, "BIST FAULT FAIL: %s has %0d words of %0d bits, and a bit sticks at 0 or 1", memory_name,
                   words, width);
        end
    endtask

    initial begin
        int edges;
        int fail_edge;
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("fault=%s", fault));
        read_fault();
        if (fault == "none") begin
            $display("fault: none");
        end else begin
            $display("fault: %s word %0d bit %0d stuck at %0d", memory_name, fault_address, fault_bit, fault_value);
        end

        fork
            forever begin
                #(period_ns / 2.0);
                clk_core = ~clk_core;
            end
        join_none

        // bist_en high through the reset, rst_n released at a falling edge
        bist_en = 1'b1;
        repeat (4) @(posedge clk_core);
        @(negedge clk_core);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            fail($sformatf("bist_done %b and bist_fail %b in reset", bist_done, bist_fail));
        end
        planted = fault != "none";
        rst_n = 1'b1;

        edges = 0;
        fail_edge = 0;
        while (bist_done !== 1'b1 && edges <= RELEASE_TO_BIST_DONE) begin
            @(posedge clk_core);
            @(negedge clk_core);
            edges++;
            if (fail_edge == 0 && bist_fail === 1'b1) begin
                fail_edge = edges;
            end else if (fail_edge != 0 && bist_fail !== 1'b1) begin
                fail($sformatf("bist_fail fell at rising edge %0d while bist_en is high", edges));
            end
            if ($isunknown({bist_done, bist_fail})) begin
                fail($sformatf("bist_done %b and bist_fail %b at rising edge %0d", bist_done, bist_fail, edges));
                break;
            end
        end
        $display("bist_done at rising edge %0d of clk_core after rst_n", edges);
        if (edges != RELEASE_TO_BIST_DONE) begin
            fail($sformatf("bist_done at rising edge %0d, expected %0d", edges, RELEASE_TO_BIST_DONE));
        end
        if (planted) begin
            if (fail_edge == 0) begin
                fail("bist_fail stayed low on a faulty memory");
            end else begin
                $display("bist_fail at rising edge %0d of clk_core after rst_n", fail_edge);
            end
        end else if (fail_edge != 0) begin
            fail($sformatf("bist_fail at rising edge %0d on good memories", fail_edge));
        end

        // both held while bist_en is high, both low once it falls
        repeat (HOLD_CYCLES) @(negedge clk_core);
        if (bist_done !== 1'b1 || bist_fail !== planted) begin
            fail($sformatf("bist_done %b and bist_fail %b with bist_en held high", bist_done, bist_fail));
        end
        bist_en = 1'b0;
        repeat (20) @(negedge clk_core);
        if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
            fail($sformatf("bist_done %b and bist_fail %b after bist_en fell", bist_done, bist_fail));
        end

        if (errors == 0) begin
            $display("BIST FAULT PASS");
        end else begin
            $error("BIST FAULT FAIL");
        end
        $finish;
    end

endmodule
