--- a/tb/tulear_rx_tb.sv
+++ b/tb/tulear_rx_tb.sv
@@ -35,6 +35,7 @@
     localparam logic [15:0] SOFT_RESET_DSP = 16'h0004;
     localparam logic [15:0] COEF_VALID = 16'h0008;
     localparam logic [15:0] OVR_IRQ_ENABLE = 16'h0010;
+    localparam logic [15:0] IRQ_ACTIVE_LOW = 16'h0020;
 
     localparam logic [15:0] FRAME_READY = 16'h0001;
     localparam logic [15:0] STORE_FULL = 16'h0002;
@@ -676,11 +677,16 @@
         end
         write_reg(ADC_CONFIG, RESET_ADC_CONFIG);
         expect_status("STATUS with the front end enabled again", ADC_RUNNING, ADC_RUNNING);
-        write_reg(CONTROL, 16'hFFF1);
+        write_reg(CONTROL, 16'hFFD1);
         expect_reg("CONTROL", CONTROL, 16'h0011);
         if (host_irq !== 1'b0) begin
             fail("host_irq high with no frame");
         end
+        write_reg(CONTROL, 16'hFFF1);
+        expect_reg("CONTROL with irq_active_low", CONTROL, 16'h0031);
+        if (host_irq !== 1'b1) begin
+            fail("host_irq low with no frame and irq_active_low set");
+        end
         write_reg(CONTROL, 16'h0000);
 
         // bursts
@@ -1411,25 +1417,32 @@
     endtask
 
     // STATUS.adc_ovr sets at the third or fourth rising edge of clk_core after the adc_clk edge that
-    // captures the pin, and host_irq follows at the next one.
-    task automatic overrange_to_irq(input string what);
+    // captures the pin, and host_irq follows at the next one. With irq_active_low set it falls there.
+    task automatic overrange_to_level(input string what, input logic level);
         int edges;
+        if (host_irq !== ~level) begin
+            fail($sformatf("host_irq already %b before %s", host_irq, what));
+        end
         set_overrange(1'b1);
         @(posedge adc_clk);
         edges = 0;
-        while (host_irq !== 1'b1 && edges < 8) begin
+        while (host_irq !== level && edges < 8) begin
             @(posedge clk_core);
             @(negedge clk_core);
             edges++;
         end
         set_overrange(1'b0);
         if (edges < 4 || edges > 5) begin
-            fail($sformatf("host_irq not raised at the 4th or 5th rising edge of clk_core after %s, found %0d", what,
-                           edges));
+            fail($sformatf("host_irq not %b at the 4th or 5th rising edge of clk_core after %s, found %0d", level,
+                           what, edges));
         end
         wait_core(20);
     endtask
 
+    task automatic overrange_to_irq(input string what);
+        overrange_to_level(what, 1'b1);
+    endtask
+
     // An overrange placed lead_ns before the end of the address byte of a STATUS read. A read that
     // misses adc_ovr bounds the rise of host_irq from below, and one that sees it bounds it from
     // above, taking the read to sample STATUS no later than a write would land.
@@ -1488,9 +1501,13 @@
 
         // Leave coef_valid clear until the taps are loaded, since flags from unloaded taps would hold the
         // decoders unknown in a four-state simulation.
-        write_reg(CONTROL, 16'hFFF1);
+        write_reg(CONTROL, 16'hFFD1);
         expect_reg("CONTROL with every enable", CONTROL, OVR_IRQ_ENABLE | IRQ_ENABLE);
-        write_reg(CONTROL, IRQ_ENABLE);
+        end_hold("with every enable and nothing pending");
+        write_irq("writing ones to CONTROL but coef_valid", CONTROL, 16'hFFF1, 1'b1);
+        expect_reg("CONTROL with irq_active_low", CONTROL, IRQ_ACTIVE_LOW | OVR_IRQ_ENABLE | IRQ_ENABLE);
+        write_irq("writing irq_enable alone", CONTROL, IRQ_ENABLE, 1'b0);
+        hold_irq(1'b0);
         expect_reg("CONTROL with irq_enable alone", CONTROL, IRQ_ENABLE);
         write_reg(CONTROL, 16'h0000);
         expect_reg("CONTROL cleared", CONTROL, 16'h0000);
@@ -1723,6 +1740,220 @@
         write_irq("the last W1C of adc_ovr", STATUS, ADC_OVERRANGE, 1'b0);
     endtask
 
+    // A fork that waits on a task argument ends the run in Verilator with a null pointer, so this task
+    // polls at every falling edge of clk_core instead.
+    task automatic wait_irq_level(input logic level, input real timeout_us, output bit seen);
+        real limit_ns;
+        limit_ns = $realtime + timeout_us * 1000.0;
+        while (host_irq !== level && $realtime < limit_ns) begin
+            @(negedge clk_core);
+        end
+        seen = host_irq === level;
+    endtask
+
+    // both sources with the first frame queued, at one setting of irq_active_low
+    task automatic both_sources(input logic active_low);
+        logic [15:0] base;
+        string setting;
+        base = active_low ? COEF_VALID | IRQ_ACTIVE_LOW : COEF_VALID;
+        setting = active_low ? "with irq_active_low set" : "with irq_active_low clear";
+
+        hold_irq(~active_low);
+        pulse_overrange();
+        write_reg(STATUS, ADC_OVERRANGE);
+        expect_status({"STATUS after an overrange and its W1C ", setting}, FRAME_READY | ADC_OVERRANGE, FRAME_READY);
+        end_hold({"with the frame queued through an overrange ", setting});
+        write_irq({"clearing irq_enable with the frame queued ", setting}, CONTROL, base | OVR_IRQ_ENABLE, active_low);
+        overrange_to_level({"an overrange with the frame masked ", setting}, ~active_low);
+
+        hold_irq(~active_low);
+        write_reg(CONTROL, base | IRQ_ENABLE | OVR_IRQ_ENABLE);
+        write_reg(CONTROL, base | IRQ_ENABLE);
+        end_hold({"with both sources set and either enabled ", setting});
+        write_irq({"clearing irq_enable with adc_ovr masked ", setting}, CONTROL, base, active_low);
+        write_irq({"setting ovr_irq_enable with adc_ovr set ", setting}, CONTROL, base | OVR_IRQ_ENABLE, ~active_low);
+        write_irq({"a W1C of adc_ovr with the frame masked ", setting}, STATUS, ADC_OVERRANGE, active_low);
+        write_irq({"setting irq_enable with the frame queued ", setting}, CONTROL, base | IRQ_ENABLE | OVR_IRQ_ENABLE,
+                  ~active_low);
+    endtask
+
+    // host_irq inverted by CONTROL.irq_active_low of release 1.3
+    task automatic run_irq_polarity();
+        localparam logic [15:0] ENABLES = COEF_VALID | IRQ_ENABLE | OVR_IRQ_ENABLE;
+        logic [15:0] values [$];
+        bit seen;
+
+        load_case("reset");
+        expect_gap_frames();
+        irq_watch = 1'b1;
+        release_reset();
+
+        // reset value and read-back
+        hold_irq(1'b0);
+        #200;
+        expect_reg("CONTROL first after rst_n", CONTROL, 16'h0000);
+        wait_dsp_ready();
+        expect_reset_values("after reset");
+        end_hold("after rst_n with irq_active_low clear");
+        write_irq("setting irq_active_low alone", CONTROL, IRQ_ACTIVE_LOW, 1'b1);
+        expect_reg("CONTROL with irq_active_low", CONTROL, IRQ_ACTIVE_LOW);
+        hold_irq(1'b1);
+        write_reg(CONTROL, 16'hFFF1);
+        expect_reg("CONTROL after writing ones but coef_valid", CONTROL, IRQ_ACTIVE_LOW | OVR_IRQ_ENABLE | IRQ_ENABLE);
+        end_hold("with irq_active_low set and nothing pending");
+        write_irq("writing ones but irq_active_low and coef_valid", CONTROL, 16'hFFD1, 1'b0);
+        expect_reg("CONTROL with irq_active_low written as zero", CONTROL, OVR_IRQ_ENABLE | IRQ_ENABLE);
+        write_reg(CONTROL, 16'h0000);
+
+        // overranges at each setting while the first meter is on the air
+        start_reception();
+        write_irq("setting irq_active_low before the first frame", CONTROL, ENABLES | IRQ_ACTIVE_LOW, 1'b1);
+        wait_block(frame_block(0) + 8);
+        overrange_to_level("an overrange with irq_active_low set", 1'b0);
+        write_irq("clearing irq_active_low with adc_ovr set", CONTROL, ENABLES, 1'b1);
+        write_irq("setting irq_active_low with adc_ovr set", CONTROL, ENABLES | IRQ_ACTIVE_LOW, 1'b0);
+        write_irq("a W1C of adc_ovr with irq_active_low set", STATUS, ADC_OVERRANGE, 1'b1);
+        write_irq("clearing irq_active_low with nothing pending", CONTROL, ENABLES, 1'b0);
+        overrange_to_level("an overrange with irq_active_low clear", 1'b1);
+        write_irq("a W1C of adc_ovr with irq_active_low clear", STATUS, ADC_OVERRANGE, 1'b0);
+        write_irq("setting irq_active_low again", CONTROL, ENABLES | IRQ_ACTIVE_LOW, 1'b1);
+
+        // the first frame pulls host_irq low, and stays queued
+        wait_irq_level(1'b0, real'(gap_start()) * ADC_PERIOD / 1000.0, seen);
+        if (!seen) begin
+            fail("no frame before the gap");
+        end
+        expect_reg("FRAME_COUNT with the first frame", FRAME_COUNT, 16'h0001);
+        host.read_burst(FRAME_DATA, frame_halfwords(expected[frame_offset[0] + 1]), values);
+        if (!frame_matches(values, 0)) begin
+            fail({"first frame of case reset differs, ", describe(values)});
+        end
+
+        // both sources at each setting, the second as a host of release 1.2 sees them
+        both_sources(1'b1);
+        write_irq("clearing irq_active_low with the frame source set", CONTROL, ENABLES, 1'b1);
+        both_sources(1'b0);
+
+        // soft_reset_adc with both sources pending
+        write_irq("setting irq_active_low with the frame source set", CONTROL, ENABLES | IRQ_ACTIVE_LOW, 1'b0);
+        pulse_overrange();
+        hold_irq(1'b0);
+        write_reg(CONTROL, ENABLES | IRQ_ACTIVE_LOW | SOFT_RESET_ADC);
+        expect_reg("CONTROL during soft_reset_adc", CONTROL, ENABLES | IRQ_ACTIVE_LOW | SOFT_RESET_ADC);
+        expect_status("STATUS during soft_reset_adc", ADC_OVERRANGE | ADC_RUNNING | FRAME_READY,
+                      ADC_OVERRANGE | FRAME_READY);
+        write_reg(CONTROL, ENABLES | IRQ_ACTIVE_LOW);
+        expect_reg("CONTROL first after soft_reset_adc", CONTROL, ENABLES | IRQ_ACTIVE_LOW);
+        write_reg(STATUS, ADC_OVERRANGE);
+        end_hold("through soft_reset_adc with both sources pending");
+
+        // soft_reset_adc with nothing pending and an overrange at the pad
+        write_irq("clearing irq_enable with the frame queued", CONTROL, COEF_VALID | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW,
+                  1'b1);
+        hold_irq(1'b1);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW | SOFT_RESET_ADC);
+        set_overrange(1'b1);
+        wait_core(20);
+        expect_status("STATUS after an overrange during soft_reset_adc", ADC_OVERRANGE, 16'h0000);
+        set_overrange(1'b0);
+        write_reg(CONTROL, COEF_VALID | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW);
+        expect_reg("CONTROL first after the second soft_reset_adc", CONTROL,
+                   COEF_VALID | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW);
+        end_hold("through soft_reset_adc with an overrange at the pad");
+        overrange_to_level("an overrange after soft_reset_adc", 1'b0);
+        write_irq("a W1C of adc_ovr after soft_reset_adc", STATUS, ADC_OVERRANGE, 1'b1);
+
+        // soft_reset_dsp drops the frame source
+        write_irq("setting irq_enable with the frame queued", CONTROL, ENABLES | IRQ_ACTIVE_LOW, 1'b0);
+        write_irq("setting soft_reset_dsp with the frame queued", CONTROL, ENABLES | IRQ_ACTIVE_LOW | SOFT_RESET_DSP,
+                  1'b1);
+        expect_reg("CONTROL during soft_reset_dsp", CONTROL, ENABLES | IRQ_ACTIVE_LOW | SOFT_RESET_DSP);
+        expect_status("STATUS during soft_reset_dsp", FRAME_READY | DSP_READY, 16'h0000);
+        overrange_to_level("an overrange during soft_reset_dsp", 1'b0);
+        hold_irq(1'b0);
+        write_reg(CONTROL, ENABLES | IRQ_ACTIVE_LOW);
+        expect_reg("CONTROL first after soft_reset_dsp", CONTROL, ENABLES | IRQ_ACTIVE_LOW);
+        expect_status("STATUS after soft_reset_dsp", ADC_OVERRANGE | FRAME_READY, ADC_OVERRANGE);
+        end_hold("out of soft_reset_dsp with adc_ovr set");
+        write_irq("a W1C of adc_ovr after soft_reset_dsp", STATUS, ADC_OVERRANGE, 1'b1);
+        wait_dsp_ready();
+        expect_reg("FRAME_COUNT after soft_reset_dsp", FRAME_COUNT, 16'h0000);
+
+        // memory BIST with the overrange source pending
+        pulse_overrange();
+        hold_irq(1'b0);
+        @(posedge clk_core);
+        #1;
+        bist_en = 1'b1;
+        expect_status("STATUS during BIST", FRAME_READY | ADC_OVERRANGE | DSP_READY | BIST_DONE, ADC_OVERRANGE);
+        expect_reg("CONTROL during BIST", CONTROL, IRQ_ENABLE | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW);
+        end_hold("into BIST with adc_ovr set");
+        write_irq("a W1C of adc_ovr during BIST", STATUS, ADC_OVERRANGE, 1'b1);
+        overrange_to_level("an overrange during BIST", 1'b0);
+        write_irq("a second W1C of adc_ovr during BIST", STATUS, ADC_OVERRANGE, 1'b1);
+        hold_irq(1'b1);
+        fork
+            wait (bist_done === 1'b1);
+            #(100.0e3);
+        join_any
+        disable fork;
+        if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
+            fail("BIST did not pass within 100 us");
+        end
+        bist_en = 1'b0;
+        expect_reg("CONTROL first after bist_en falls", CONTROL, IRQ_ENABLE | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW);
+        wait_dsp_ready();
+        expect_status("STATUS after BIST", FRAME_READY | ADC_OVERRANGE | BIST_DONE, 16'h0000);
+        end_hold("through BIST with nothing pending");
+
+        // rst_n inside a write burst that keeps irq_active_low
+        fork
+            host.write_burst(CONTROL, '{OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW, IRQ_ENABLE | OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW,
+                                        IRQ_ACTIVE_LOW});
+            begin
+                #3000;
+                @(posedge clk_core);
+                #1;
+                if (host_irq !== 1'b1) begin
+                    fail("host_irq low before rst_n with irq_active_low set and nothing pending");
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
+        end_hold("while rst_n is low and after it");
+
+        // a second rst_n, then irq_active_low written first
+        write_irq("setting irq_active_low after rst_n", CONTROL, IRQ_ACTIVE_LOW, 1'b1);
+        @(posedge clk_core);
+        #1;
+        rst_n = 1'b0;
+        #1;
+        if (host_irq !== 1'b0) begin
+            fail("host_irq not low at once with the second rst_n");
+        end
+        hold_irq(1'b0);
+        #99;
+        @(posedge adc_clk);
+        #1;
+        rst_n = 1'b1;
+        #200;
+        end_hold("while the second rst_n is low and after it");
+        write_irq("writing irq_active_low first after rst_n", CONTROL, IRQ_ACTIVE_LOW, 1'b1);
+        expect_reg("CONTROL written first after rst_n", CONTROL, IRQ_ACTIVE_LOW);
+        wait_dsp_ready();
+        write_reg(CONTROL, OVR_IRQ_ENABLE | IRQ_ACTIVE_LOW);
+        overrange_to_level("an overrange after rst_n", 1'b0);
+        write_irq("the last W1C of adc_ovr", STATUS, ADC_OVERRANGE, 1'b1);
+    endtask
+
     // run selection
     initial begin
         rst_n = 1'b0;
@@ -1745,6 +1976,7 @@
             "bist": run_bist();
             "workload": run_workload();
             "ovr_irq": run_ovr_irq();
+            "irq_polarity": run_irq_polarity();
             default: fail("unknown test");
         endcase
         finish_run();
--- a/design.json
+++ b/design.json
@@ -47,7 +47,7 @@
     "data": ["tests/cases"],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=registers", "+test=reset_core", "+test=reset_adc", "+test=reset_dsp", "+test=phases", "+test=limits", "+test=bist", "+test=ovr_irq"]
+    "plusargs": ["+test=workload", "+test=registers", "+test=reset_core", "+test=reset_adc", "+test=reset_dsp", "+test=phases", "+test=limits", "+test=bist", "+test=ovr_irq", "+test=irq_polarity"]
   },
   "spec": "doc/spec.rst",
   "model": "model/top.py",
