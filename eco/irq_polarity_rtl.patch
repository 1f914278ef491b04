--- a/rtl/host_regs.sv
+++ b/rtl/host_regs.sv
@@ -119,6 +119,7 @@
     // register state
     logic irq_enable;
     logic ovr_irq_enable;
+    logic irq_active_low;
     logic ovr_sticky;
     logic [31:0] nco_word;
     logic [4:0] adc_config;
@@ -197,7 +198,7 @@
     always_comb begin
         case (cmd_addr)
             ADDR_ID: read_value = DESIGN_ID;
-            ADDR_CONTROL: read_value = {11'd0, ovr_irq_enable, coef_valid, soft_reset_dsp, soft_reset_adc, irq_enable};
+            ADDR_CONTROL: read_value = {10'd0, irq_active_low, ovr_irq_enable, coef_valid, soft_reset_dsp, soft_reset_adc, irq_enable};
             ADDR_STATUS: read_value = {9'd0, adc_running, !dsp_in_reset, bist_fail, bist_done, ovr_sticky, store_full, frame_ready};
             ADDR_FRAME_COUNT: read_value = {12'd0, visible_count};
             ADDR_FLAG_DROPS: read_value = flag_drops;
@@ -308,6 +309,7 @@
         if (!rst_n) begin
             irq_enable <= 1'b0;
             ovr_irq_enable <= 1'b0;
+            irq_active_low <= 1'b0;
             soft_reset_adc <= 1'b0;
             soft_reset_dsp <= 1'b0;
             coef_valid <= 1'b0;
@@ -320,13 +322,16 @@
                 soft_reset_dsp <= cmd_wdata[2];
                 coef_valid <= cmd_wdata[3];
                 ovr_irq_enable <= cmd_wdata[4];
+                irq_active_low <= cmd_wdata[5];
             end
             if (bist_active) begin
                 coef_valid <= 1'b0;
             end
             // a new overrange wins over the host's clear
             ovr_sticky <= (ovr_sticky && !(write_status && cmd_wdata[2])) || adc_ovr;
-            host_irq <= (irq_enable && frame_ready) || (ovr_irq_enable && ovr_sticky);
+            // the pad's level is the request, inverted when the host has set
+            // irq_active_low; kept in the register so that the pad never glitches
+            host_irq <= ((irq_enable && frame_ready) || (ovr_irq_enable && ovr_sticky)) ^ irq_active_low;
         end
     end
 
