--- a/tests/reset_xsim_tb.sv
+++ b/tests/reset_xsim_tb.sv
@@ -110,8 +110,6 @@
   integer checked_cycles = 0;
   integer zero_from = -1;
   integer zero_until = -1;
-  integer reset_notes = 0;
-  logic   in_reset = 1'b1;
   integer sent [8];
   integer target [8];
   integer received [8];
@@ -159,21 +157,9 @@
     return {op, 6'(index), 12'(client * 16 + round), key};
   endfunction
 
-  // Note an unknown qualifier while reset is still asserted
-  task automatic known_or_note(input string name, input logic value);
-    if (!in_reset) begin
-      known(name, value);
-    end else if (value !== 1'b0 && value !== 1'b1) begin
-      reset_notes = reset_notes + 1;
-      if (reset_notes <= 10)
-        $display("reset_xsim_tb: note cycle %0d: %s is %b while rst_n is low, cfg_out_valid %b", cycle, name,
-                 value, cfg_out_valid);
-    end
-  endtask
-
   // Check every control output in the middle of each cycle
-  // Valids, readies and scan_out are checked from the third edge of the first reset, cfg_out_first and
-  // cfg_out_last from the first cycle after rst_n rises, and data whenever its valid is 1.
+  // Valids, readies, cfg_out_first, cfg_out_last and scan_out are checked from the third edge of the first
+  // reset, and data whenever its valid is 1.
   always @(negedge clk) begin
     if (checking_from >= 0 && cycle >= checking_from) begin
       for (int n = 0; n < 8; n++) begin
@@ -184,8 +170,8 @@
       end
       known("cfg_in_ready", cfg_in_ready);
       known("cfg_out_valid", cfg_out_valid);
-      known_or_note("cfg_out_first", cfg_out_first);
-      known_or_note("cfg_out_last", cfg_out_last);
+      known("cfg_out_first", cfg_out_first);
+      known("cfg_out_last", cfg_out_last);
       if (cfg_out_valid === 1'b1)
         known_data("cfg_out_data", cfg_out_data);
       for (int n = 0; n < 36; n++)
@@ -239,7 +225,6 @@
   // The configuration packet stops, because its sender is reset too.
   task automatic apply_reset(input string label);
     rst_n = 1'b0;
-    in_reset = 1'b1;
     cfg_beats_target = cfg_beats_sent;
     low_edge = -1;
     high_edge = -1;
@@ -253,7 +238,6 @@
     rst_n = 1'b1;
     @(posedge clk);
     @(negedge clk);
-    in_reset = 1'b0;
     zero_until = high_edge + RESET_DEPTH - 1;
     $display("reset_xsim_tb: %s: rst_n sampled low from edge %0d, high at edge %0d (%0d cycles low)",
              label, low_edge, high_edge, high_edge - low_edge);
@@ -360,8 +344,6 @@
     repeat (20) @(negedge clk);
     $display("reset_xsim_tb: checked the control outputs in %0d cycles, edges %0d to %0d: %0d unknown values",
              checked_cycles, checking_from, cycle, unknown_reports);
-    if (reset_notes)
-      $display("reset_xsim_tb: %0d unknown qualifier values while rst_n was low, noted and not counted", reset_notes);
     if (errors == 0)
       $display("reset_xsim_tb: PASS");
     else
