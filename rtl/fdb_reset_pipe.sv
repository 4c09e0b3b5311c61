// Reset pipeline

module fdb_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic slice_rst_n,
  output logic top_rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;

  // Delay reset by two stages for the slices and three for the top
  // The slices add their own third stage, so every register leaves reset in the same cycle.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
  end

  assign slice_rst_n = second_stage;
  assign top_rst_n = third_stage;

endmodule
