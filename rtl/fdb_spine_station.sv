// Spine station of both rings

module fdb_spine_station (
  input  logic        clk,
  input  logic        rst_n,

  // request ring
  input  logic [95:0] reqring_in_flit,
  input  logic        reqring_in_valid,
  input  logic [3:0]  reqring_in_reserve,
  output logic        reqring_in_credit,
  output logic [95:0] reqring_out_flit,
  output logic        reqring_out_valid,
  output logic [3:0]  reqring_out_reserve,
  input  logic        reqring_out_credit,

  // response ring
  input  logic [39:0] respring_in_flit,
  input  logic        respring_in_valid,
  input  logic [3:0]  respring_in_reserve,
  output logic        respring_in_credit,
  output logic [39:0] respring_out_flit,
  output logic        respring_out_valid,
  output logic [3:0]  respring_out_reserve,
  input  logic        respring_out_credit
);

  // Register the slot and credit controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reqring_out_valid <= 1'b0;
      reqring_out_reserve <= 4'd0;
      reqring_in_credit <= 1'b0;
      respring_out_valid <= 1'b0;
      respring_out_reserve <= 4'd0;
      respring_in_credit <= 1'b0;
    end else begin
      reqring_out_valid <= reqring_in_valid;
      reqring_out_reserve <= reqring_in_reserve;
      reqring_in_credit <= reqring_out_credit;
      respring_out_valid <= respring_in_valid;
      respring_out_reserve <= respring_in_reserve;
      respring_in_credit <= respring_out_credit;
    end
  end

  // Register the flits
  always_ff @(posedge clk) begin
    reqring_out_flit <= reqring_in_flit;
    respring_out_flit <= respring_in_flit;
  end

endmodule
