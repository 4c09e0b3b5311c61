--- a/rtl/fdb_cfg_unit.sv
+++ b/rtl/fdb_cfg_unit.sv
@@ -350,22 +350,35 @@
   assign inject_valid = flit_valid;
   assign inject_flit = {flit_op, flit_home, 3'd0, flit_bank, flit_set, flit_tag, flit_port, flit_key};
 
-  // Load the response header, then the read data beats
+  // Mark the response header and the last beat
+  // Reset loads the marks that IDLE loads, so they are known from the state's reset on.
   always_ff @(posedge clk) begin
-    if (state == IDLE) begin
+    if (!rst_n) begin
+      out_first <= 1'b1;
+      out_last <= 1'b1;
+    end else if (state == IDLE) begin
       out_first <= 1'b1;
       out_last <= 1'b1;
-      out_data <= {cut_held ? cut_command : command, STATUS_ERROR, 56'd0};
     end else if (state == WAIT) begin
       out_first <= 1'b1;
       out_last <= (command != COMMAND_READ);
-      out_data <= {command, reply_status, 55'd0, reply_found};
     end else if (out_taken && out_first) begin
       out_first <= 1'b0;
       out_last <= 1'b0;
-      out_data <= entry[63:0];
     end else if (out_taken) begin
       out_last <= 1'b1;
+    end
+  end
+
+  // Load the response header, then the read data beats
+  always_ff @(posedge clk) begin
+    if (state == IDLE) begin
+      out_data <= {cut_held ? cut_command : command, STATUS_ERROR, 56'd0};
+    end else if (state == WAIT) begin
+      out_data <= {command, reply_status, 55'd0, reply_found};
+    end else if (out_taken && out_first) begin
+      out_data <= entry[63:0];
+    end else if (out_taken) begin
       out_data <= {52'd0, entry[75:64]};
     end
   end
