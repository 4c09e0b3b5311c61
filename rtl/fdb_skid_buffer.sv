// Two-entry skid buffer

module fdb_skid_buffer #(
  parameter int WIDTH = 80
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             ready;
  logic             take;
  logic             advance;
  logic             skid_valid_next;

  // Decode the handshakes
  assign take = in_valid & ready;
  assign advance = ~main_valid | out_ready;
  assign skid_valid_next = ~advance & (skid_valid | take);

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (advance) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      ready <= enable & ~skid_valid_next;
    end
  end

  // Refill the output register, from the skid entry first
  always_ff @(posedge clk) begin
    if (advance) begin
      main_data <= skid_valid ? skid_data : in_data;
    end
  end

  // Capture input while the skid entry is free
  always_ff @(posedge clk) begin
    if (ready) begin
      skid_data <= in_data;
    end
  end

  assign in_ready = ready;
  assign out_valid = main_valid;
  assign out_data = main_data;

endmodule
