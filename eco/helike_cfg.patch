--- a/rtl/helike_cfg.sv
+++ b/rtl/helike_cfg.sv
@@ -184,7 +184,8 @@
 
       WAIT_IDLE: begin
         if (core_idle && packet_kind == PACKET_STATE) begin
-          state_write = 1'b1;
+          // Indices 4 to 63 reach no register, so they write nothing. The expansion still follows.
+          state_write = packet_index[5:2] == 4'd0;
           state_alone = START_EXPAND;
         end else if (core_idle) begin
           state_alone = WRITE_CONST;
