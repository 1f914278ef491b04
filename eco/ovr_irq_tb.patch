--- a/tb/tulear_rx_tb.sv
+++ b/tb/tulear_rx_tb.sv
@@ -34,6 +34,7 @@
     localparam logic [15:0] SOFT_RESET_ADC = 16'h0002;
     localparam logic [15:0] SOFT_RESET_DSP = 16'h0004;
     localparam logic [15:0] COEF_VALID = 16'h0008;
+    localparam logic [15:0] OVR_IRQ_ENABLE = 16'h0010;
 
     localparam logic [15:0] FRAME_READY = 16'h0001;
     localparam logic [15:0] STORE_FULL = 16'h0002;
@@ -254,6 +255,7 @@
 
     // resets
     localparam logic [15:0] RESET_ADC_CONFIG = 16'h001E;
+    localparam logic [15:0] ADC_ENABLE = 16'h0010;
     localparam logic [15:0] RESET_THRESHOLD = 16'h00C0;
 
     real release_ns;
@@ -675,7 +677,7 @@
         write_reg(ADC_CONFIG, RESET_ADC_CONFIG);
         expect_status("STATUS with the front end enabled again", ADC_RUNNING, ADC_RUNNING);
         write_reg(CONTROL, 16'hFFF1);
-        expect_reg("CONTROL", CONTROL, 16'h0001);
+        expect_reg("CONTROL", CONTROL, 16'h0011);
         if (host_irq !== 1'b0) begin
             fail("host_irq high with no frame");
         end
@@ -1274,6 +1276,453 @@
         end
     endtask
 
+    // host_irq against the SPI edges
+    localparam int WRITE_CYCLES = 5;
+    localparam int IRQ_CYCLES = 2;
+    localparam real STATUS_OUTPUT_NS = 10.642;
+
+    // 16th rising edge of spi_sclk after spi_cs_n falls
+    localparam real ADDRESS_END_NS = 1280.0;
+
+    real irq_change_ns;
+    real irq_rise_ns;
+    real sclk_rise_ns;
+    real address_end_ns;
+    int sclk_rises;
+
+    initial begin
+        irq_change_ns = 0.0;
+        irq_rise_ns = 0.0;
+        sclk_rise_ns = 0.0;
+        address_end_ns = 0.0;
+        sclk_rises = 0;
+    end
+
+    // host_irq changes only after a rising edge of clk_core, so that edge times it
+    logic irq_watch;
+    real core_rise_ns;
+
+    initial begin
+        logic last_irq;
+        irq_watch = 1'b0;
+        core_rise_ns = 0.0;
+        wait (irq_watch === 1'b1);
+        last_irq = host_irq;
+        forever begin
+            @(posedge clk_core);
+            core_rise_ns = $realtime;
+            @(negedge clk_core);
+            if (host_irq !== last_irq) begin
+                irq_change_ns = core_rise_ns;
+                if (host_irq === 1'b1) begin
+                    irq_rise_ns = core_rise_ns;
+                end
+            end
+            last_irq = host_irq;
+        end
+    end
+
+    always @(negedge spi_cs_n) begin
+        sclk_rises = 0;
+    end
+
+    always @(posedge spi_sclk) begin
+        sclk_rise_ns = $realtime;
+        sclk_rises++;
+        if (sclk_rises == 16) begin
+            address_end_ns = $realtime;
+        end
+    end
+
+    // A register bit changes at most WRITE_CYCLES after the last rising edge of spi_sclk, plus one
+    // cycle for the phase of that edge against clk_core, and host_irq follows within IRQ_CYCLES.
+    function automatic real irq_bound_ns();
+        return real'(WRITE_CYCLES + 1 + IRQ_CYCLES) * core_period + STATUS_OUTPUT_NS;
+    endfunction
+
+    // host_irq held at one level, checked at every falling edge of clk_core
+    logic irq_hold;
+    logic irq_level;
+    int irq_hold_cycles;
+    int irq_hold_misses;
+
+    initial begin
+        irq_hold = 1'b0;
+        irq_level = 1'b0;
+        irq_hold_cycles = 0;
+        irq_hold_misses = 0;
+        forever begin
+            wait (irq_hold === 1'b1);
+            @(negedge clk_core);
+            if (irq_hold === 1'b1) begin
+                irq_hold_cycles++;
+                if (host_irq !== irq_level) begin
+                    irq_hold_misses++;
+                end
+            end
+        end
+    end
+
+    task automatic hold_irq(input logic level);
+        if (host_irq !== level) begin
+            fail($sformatf("host_irq %b at the start of a stretch that must hold %b", host_irq, level));
+        end
+        irq_level = level;
+        irq_hold_cycles = 0;
+        irq_hold_misses = 0;
+        irq_hold = 1'b1;
+    endtask
+
+    task automatic end_hold(input string what);
+        irq_hold = 1'b0;
+        if (irq_hold_misses != 0) begin
+            fail($sformatf("host_irq not %b in %0d of %0d core cycles %s", irq_level, irq_hold_misses,
+                           irq_hold_cycles, what));
+        end
+    endtask
+
+    // a write that must move host_irq to level within the bound
+    task automatic write_irq(input string what, input logic [7:0] address, input logic [15:0] value, input logic level);
+        if (host_irq !== ~level) begin
+            fail($sformatf("host_irq already %b before %s", host_irq, what));
+            write_reg(address, value);
+            return;
+        end
+        write_reg(address, value);
+        if (host_irq !== level) begin
+            fail($sformatf("host_irq %b after %s", host_irq, what));
+        end else if (irq_change_ns <= sclk_rise_ns || irq_change_ns > sclk_rise_ns + irq_bound_ns()) begin
+            fail($sformatf("host_irq changed %0.1f ns after the last rising edge of spi_sclk in %s, expected within %0.1f ns",
+                           irq_change_ns - sclk_rise_ns, what, irq_bound_ns()));
+        end
+    endtask
+
+    // the pin changes at a falling edge of adc_clk, inside its setup and hold window
+    task automatic set_overrange(input logic level);
+        @(negedge adc_clk);
+        adc_ovr = level;
+    endtask
+
+    task automatic pulse_overrange();
+        set_overrange(1'b1);
+        repeat (3) @(negedge adc_clk);
+        adc_ovr = 1'b0;
+        wait_core(20);
+    endtask
+
+    // STATUS.adc_ovr sets at the third or fourth rising edge of clk_core after the adc_clk edge that
+    // captures the pin, and host_irq follows at the next one.
+    task automatic overrange_to_irq(input string what);
+        int edges;
+        set_overrange(1'b1);
+        @(posedge adc_clk);
+        edges = 0;
+        while (host_irq !== 1'b1 && edges < 8) begin
+            @(posedge clk_core);
+            @(negedge clk_core);
+            edges++;
+        end
+        set_overrange(1'b0);
+        if (edges < 4 || edges > 5) begin
+            fail($sformatf("host_irq not raised at the 4th or 5th rising edge of clk_core after %s, found %0d", what,
+                           edges));
+        end
+        wait_core(20);
+    endtask
+
+    // An overrange placed lead_ns before the end of the address byte of a STATUS read. A read that
+    // misses adc_ovr bounds the rise of host_irq from below, and one that sees it bounds it from
+    // above, taking the read to sample STATUS no later than a write would land.
+    task automatic overrange_against_read(input real lead_ns, output bit seen);
+        logic [15:0] status;
+        real pin_ns;
+        fork
+            read_reg(STATUS, status);
+            begin
+                @(negedge spi_cs_n);
+                #(ADDRESS_END_NS - lead_ns);
+                set_overrange(1'b1);
+                pin_ns = $realtime;
+                repeat (3) @(negedge adc_clk);
+                adc_ovr = 1'b0;
+            end
+        join
+        seen = status[2];
+        if (host_irq !== 1'b1 || irq_rise_ns < pin_ns) begin
+            fail($sformatf("host_irq not raised by an overrange %0.1f ns from the end of a STATUS address byte",
+                           pin_ns - address_end_ns));
+        end else if (!seen && irq_rise_ns <= address_end_ns) begin
+            fail($sformatf("host_irq rose %0.1f ns before the end of the address byte of a STATUS read without adc_ovr",
+                           address_end_ns - irq_rise_ns));
+        end else if (seen && irq_rise_ns > address_end_ns + irq_bound_ns()) begin
+            fail($sformatf("host_irq rose %0.1f ns after the end of the address byte of a STATUS read with adc_ovr, expected within %0.1f ns",
+                           irq_rise_ns - address_end_ns, irq_bound_ns()));
+        end
+        if (host_irq === 1'b1) begin
+            write_irq("a W1C of adc_ovr after a short overrange", STATUS, ADC_OVERRANGE, 1'b0);
+        end else begin
+            write_reg(STATUS, ADC_OVERRANGE);
+        end
+    endtask
+
+    // overrange interrupt against traffic and each reset
+    task automatic run_ovr_irq();
+        bit seen;
+        bit seen_clear;
+        bit seen_set;
+
+        load_case("reset");
+        expect_gap_frames();
+        irq_watch = 1'b1;
+        release_reset();
+
+        // reset value, read and write
+        if (host_irq !== 1'b0) begin
+            fail("host_irq high after rst_n");
+        end
+        wait_dsp_ready();
+        expect_reset_values("after reset");
+        write_reg(CONTROL, OVR_IRQ_ENABLE);
+        expect_reg("CONTROL with ovr_irq_enable", CONTROL, OVR_IRQ_ENABLE);
+        hold_irq(1'b0);
+
+        // Leave coef_valid clear until the taps are loaded, since flags from unloaded taps would hold the
+        // decoders unknown in a four-state simulation.
+        write_reg(CONTROL, 16'hFFF1);
+        expect_reg("CONTROL with every enable", CONTROL, OVR_IRQ_ENABLE | IRQ_ENABLE);
+        write_reg(CONTROL, IRQ_ENABLE);
+        expect_reg("CONTROL with irq_enable alone", CONTROL, IRQ_ENABLE);
+        write_reg(CONTROL, 16'h0000);
+        expect_reg("CONTROL cleared", CONTROL, 16'h0000);
+        end_hold("with nothing pending");
+
+        // while the first meter is on the air, with the frame source masked
+        start_reception();
+        wait_block(frame_block(0) + 8);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE);
+        seen_clear = 1'b0;
+        seen_set = 1'b0;
+        for (int lead = -40; lead <= 80; lead += 10) begin
+            overrange_against_read(real'(lead), seen);
+            seen_clear |= !seen;
+            seen_set |= seen;
+        end
+        if (!seen_clear || !seen_set) begin
+            fail("no STATUS read found the setting of adc_ovr between its overrange and the end of its address byte");
+        end
+
+        // enable clear, then set and cleared again
+        write_reg(CONTROL, COEF_VALID);
+        hold_irq(1'b0);
+        pulse_overrange();
+        expect_status("STATUS after an overrange with ovr_irq_enable clear", ADC_OVERRANGE, ADC_OVERRANGE);
+        end_hold("with adc_ovr set and ovr_irq_enable clear");
+        write_irq("setting ovr_irq_enable with adc_ovr set", CONTROL, COEF_VALID | OVR_IRQ_ENABLE, 1'b1);
+        write_irq("clearing ovr_irq_enable", CONTROL, COEF_VALID, 1'b0);
+        write_irq("setting ovr_irq_enable again", CONTROL, COEF_VALID | OVR_IRQ_ENABLE, 1'b1);
+        hold_irq(1'b1);
+        write_reg(STATUS, ~ADC_OVERRANGE);
+        end_hold("across a write of zero to adc_ovr");
+        write_irq("a W1C of adc_ovr", STATUS, ADC_OVERRANGE, 1'b0);
+        expect_status("STATUS after the W1C", ADC_OVERRANGE, 16'h0000);
+
+        // W1C against a lasting overrange
+        set_overrange(1'b1);
+        wait_core(20);
+        if (host_irq !== 1'b1) begin
+            fail("host_irq low during a lasting overrange");
+        end
+        hold_irq(1'b1);
+        write_reg(STATUS, ADC_OVERRANGE);
+        expect_status("STATUS after a W1C during a lasting overrange", ADC_OVERRANGE, ADC_OVERRANGE);
+        end_hold("around a W1C of adc_ovr during a lasting overrange");
+        write_irq("clearing ovr_irq_enable during a lasting overrange", CONTROL, COEF_VALID, 1'b0);
+        set_overrange(1'b0);
+        wait_core(20);
+        write_reg(STATUS, ADC_OVERRANGE);
+        expect_status("STATUS after the lasting overrange and a W1C", ADC_OVERRANGE, 16'h0000);
+        hold_irq(1'b0);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE);
+        end_hold("after setting ovr_irq_enable with adc_ovr clear");
+
+        // both sources
+        write_reg(CONTROL, COEF_VALID | IRQ_ENABLE);
+        wait_irq(real'(gap_start()) * ADC_PERIOD / 1000.0, seen);
+        if (!seen) begin
+            fail("no frame before the gap");
+        end
+        expect_reg("FRAME_COUNT with the first frame", FRAME_COUNT, 16'h0001);
+        pulse_overrange();
+        hold_irq(1'b1);
+        write_reg(CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE);
+        write_reg(STATUS, ADC_OVERRANGE);
+        expect_status("STATUS after clearing the overrange source", FRAME_READY | ADC_OVERRANGE, FRAME_READY);
+        end_hold("with a frame queued and the overrange source cleared");
+        pulse_overrange();
+        hold_irq(1'b1);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE);
+        end_hold("with adc_ovr set and the frame source cleared");
+        write_irq("clearing ovr_irq_enable after irq_enable", CONTROL, COEF_VALID, 1'b0);
+        write_irq("setting both enables", CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE, 1'b1);
+        write_irq("clearing both enables", CONTROL, COEF_VALID, 1'b0);
+        write_irq("setting ovr_irq_enable alone", CONTROL, COEF_VALID | OVR_IRQ_ENABLE, 1'b1);
+
+        // soft_reset_adc with the overrange source pending and the frame source masked
+        hold_irq(1'b1);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE | SOFT_RESET_ADC);
+        expect_reg("CONTROL during soft_reset_adc", CONTROL, COEF_VALID | OVR_IRQ_ENABLE | SOFT_RESET_ADC);
+        expect_status("STATUS during soft_reset_adc", ADC_OVERRANGE | ADC_RUNNING | FRAME_READY | DSP_READY,
+                      ADC_OVERRANGE | FRAME_READY | DSP_READY);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE);
+        expect_reg("CONTROL first after soft_reset_adc", CONTROL, COEF_VALID | OVR_IRQ_ENABLE);
+        expect_status("STATUS after soft_reset_adc", ADC_OVERRANGE | ADC_RUNNING | FRAME_READY,
+                      ADC_OVERRANGE | ADC_RUNNING | FRAME_READY);
+        end_hold("through soft_reset_adc");
+        write_irq("a W1C of adc_ovr after soft_reset_adc", STATUS, ADC_OVERRANGE, 1'b0);
+
+        // no overrange reaches STATUS from the front end in reset, and the first write after it lands
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE | SOFT_RESET_ADC);
+        hold_irq(1'b0);
+        set_overrange(1'b1);
+        wait_core(20);
+        write_reg(STATUS, ADC_OVERRANGE);
+        expect_status("STATUS after a lasting overrange during soft_reset_adc", ADC_OVERRANGE, 16'h0000);
+        set_overrange(1'b0);
+        write_reg(CONTROL, COEF_VALID);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE);
+        expect_reg("CONTROL after a write first after soft_reset_adc", CONTROL, COEF_VALID | OVR_IRQ_ENABLE);
+        end_hold("with an overrange during soft_reset_adc");
+        pulse_overrange();
+        if (host_irq !== 1'b1) begin
+            fail("host_irq not raised by an overrange after soft_reset_adc");
+        end
+
+        // soft_reset_dsp with both sources pending
+        write_reg(CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE);
+        hold_irq(1'b1);
+        write_reg(CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE | SOFT_RESET_DSP);
+        expect_reg("CONTROL during soft_reset_dsp", CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE | SOFT_RESET_DSP);
+        expect_status("STATUS during soft_reset_dsp", ADC_OVERRANGE | FRAME_READY | DSP_READY, ADC_OVERRANGE);
+        end_hold("into soft_reset_dsp with adc_ovr set");
+        write_irq("clearing ovr_irq_enable during soft_reset_dsp", CONTROL, COEF_VALID | IRQ_ENABLE | SOFT_RESET_DSP,
+                  1'b0);
+        write_irq("setting ovr_irq_enable during soft_reset_dsp", CONTROL,
+                  COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE | SOFT_RESET_DSP, 1'b1);
+        hold_irq(1'b1);
+        write_reg(CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE);
+        expect_reg("CONTROL first after soft_reset_dsp", CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE);
+        expect_status("STATUS after soft_reset_dsp", ADC_OVERRANGE | FRAME_READY, ADC_OVERRANGE);
+        end_hold("out of soft_reset_dsp");
+        write_irq("clearing ovr_irq_enable after soft_reset_dsp", CONTROL, COEF_VALID | IRQ_ENABLE, 1'b0);
+        write_irq("setting ovr_irq_enable after soft_reset_dsp", CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE,
+                  1'b1);
+        wait_dsp_ready();
+
+        // memory BIST with the frame after the gap queued and adc_ovr set
+        write_reg(CONTROL, COEF_VALID | IRQ_ENABLE);
+        wait_irq(real'(settings[0] + settings[1]) * ADC_PERIOD / 1000.0, seen);
+        if (!seen) begin
+            fail("no frame after the gap");
+        end
+        expect_reg("FRAME_COUNT with the frame after the gap", FRAME_COUNT, 16'h0001);
+        pulse_overrange();
+        write_reg(CONTROL, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE);
+        hold_irq(1'b1);
+        @(posedge clk_core);
+        #1;
+        bist_en = 1'b1;
+        expect_status("STATUS during BIST", FRAME_READY | ADC_OVERRANGE | DSP_READY | BIST_DONE, ADC_OVERRANGE);
+        expect_reg("CONTROL during BIST", CONTROL, IRQ_ENABLE | OVR_IRQ_ENABLE);
+        end_hold("into BIST with both sources pending");
+        write_irq("clearing ovr_irq_enable during BIST", CONTROL, IRQ_ENABLE, 1'b0);
+        write_irq("setting ovr_irq_enable during BIST", CONTROL, IRQ_ENABLE | OVR_IRQ_ENABLE, 1'b1);
+        write_irq("a W1C of adc_ovr during BIST", STATUS, ADC_OVERRANGE, 1'b0);
+
+        // bist_done, which is no source
+        hold_irq(1'b0);
+        fork
+            wait (bist_done === 1'b1);
+            #(100.0e3);
+        join_any
+        disable fork;
+        if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
+            fail("BIST did not pass within 100 us");
+        end
+        expect_status("STATUS after BIST", FRAME_READY | ADC_OVERRANGE | BIST_DONE | BIST_FAIL, BIST_DONE);
+        end_hold("through the end of BIST with adc_ovr clear");
+        overrange_to_irq("an overrange during BIST");
+
+        // bist_en falls with adc_ovr set, and the frame is gone
+        hold_irq(1'b1);
+        bist_en = 1'b0;
+        wait_dsp_ready();
+        expect_status("STATUS after bist_en falls", FRAME_READY | ADC_OVERRANGE | BIST_DONE, ADC_OVERRANGE);
+        expect_reg("FRAME_COUNT after BIST", FRAME_COUNT, 16'h0000);
+        expect_reg("CONTROL after BIST", CONTROL, IRQ_ENABLE | OVR_IRQ_ENABLE);
+        end_hold("out of BIST with adc_ovr set");
+        write_irq("clearing ovr_irq_enable after BIST", CONTROL, IRQ_ENABLE, 1'b0);
+        write_irq("setting ovr_irq_enable after BIST", CONTROL, IRQ_ENABLE | OVR_IRQ_ENABLE, 1'b1);
+
+        // rst_n inside a write burst that sets ovr_irq_enable
+        fork
+            host.write_burst(CONTROL, '{COEF_VALID | OVR_IRQ_ENABLE, COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE,
+                                        COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE});
+            begin
+                #3000;
+                @(posedge clk_core);
+                #1;
+                if (host_irq !== 1'b1) begin
+                    fail("host_irq low with adc_ovr set before rst_n");
+                end
+                rst_n = 1'b0;
+                #1;
+                if (host_irq !== 1'b0) begin
+                    fail("host_irq not low at once with rst_n");
+                end
+                hold_irq(1'b0);
+                #98;
+                rst_n = 1'b1;
+            end
+        join
+        expect_reg("CONTROL after rst_n inside a write", CONTROL, 16'h0000);
+        expect_status("STATUS after rst_n inside a write", ADC_OVERRANGE | FRAME_READY, 16'h0000);
+
+        // a second rst_n, then ovr_irq_enable written first
+        set_overrange(1'b1);
+        wait_core(20);
+        rst_n = 1'b0;
+        #100;
+        set_overrange(1'b0);
+        @(posedge adc_clk);
+        #1;
+        rst_n = 1'b1;
+        #200;
+        write_reg(CONTROL, OVR_IRQ_ENABLE);
+        expect_reg("CONTROL written first after rst_n", CONTROL, OVR_IRQ_ENABLE);
+        expect_status("STATUS after rst_n with an overrange", ADC_OVERRANGE | FRAME_READY, 16'h0000);
+        end_hold("while rst_n is low and after it");
+        pulse_overrange();
+        if (host_irq !== 1'b1) begin
+            fail("host_irq not raised by an overrange after rst_n");
+        end
+        write_irq("a W1C of adc_ovr after rst_n", STATUS, ADC_OVERRANGE, 1'b0);
+
+        // overranges with adc_enable clear, then set again
+        write_reg(ADC_CONFIG, RESET_ADC_CONFIG & ~ADC_ENABLE);
+        expect_status("STATUS with adc_enable clear", ADC_RUNNING | ADC_OVERRANGE, 16'h0000);
+        overrange_to_irq("an overrange with adc_enable clear");
+        expect_status("STATUS after an overrange with adc_enable clear", ADC_RUNNING | ADC_OVERRANGE, ADC_OVERRANGE);
+        write_irq("a W1C of adc_ovr with adc_enable clear", STATUS, ADC_OVERRANGE, 1'b0);
+        overrange_to_irq("a second overrange with adc_enable clear");
+        hold_irq(1'b1);
+        write_reg(ADC_CONFIG, RESET_ADC_CONFIG);
+        expect_status("STATUS with adc_enable set again", ADC_RUNNING | ADC_OVERRANGE, ADC_RUNNING | ADC_OVERRANGE);
+        end_hold("while adc_enable is set again with adc_ovr set");
+        write_irq("a W1C of adc_ovr with adc_enable set again", STATUS, ADC_OVERRANGE, 1'b0);
+        overrange_to_irq("an overrange with adc_enable set again");
+        write_irq("the last W1C of adc_ovr", STATUS, ADC_OVERRANGE, 1'b0);
+    endtask
+
     // run selection
     initial begin
         rst_n = 1'b0;
@@ -1295,6 +1744,7 @@
             "limits": run_limits();
             "bist": run_bist();
             "workload": run_workload();
+            "ovr_irq": run_ovr_irq();
             default: fail("unknown test");
         endcase
         finish_run();
--- a/design.json
+++ b/design.json
@@ -47,7 +47,7 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=registers", "+test=reset_core", "+test=reset_adc", "+test=reset_dsp", "+test=phases", "+test=limits", "+test=bist"]
+    "plusargs": ["+test=workload", "+test=registers", "+test=reset_core", "+test=reset_adc", "+test=reset_dsp", "+test=phases", "+test=limits", "+test=bist", "+test=ovr_irq"]
   },
   "spec": "doc/spec.rst",
   "model": "model/top.py",
