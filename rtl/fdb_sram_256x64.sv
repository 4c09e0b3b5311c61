// SRAM wrapper, 256 by 64

module fdb_sram_256x64 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Gate the macro clock
  // The macro takes its clock energy on every edge, enabled or not, so it is clocked only in the
  // cycles that access it. During scan shift the clock runs as it does ungated.
  logic macro_clk;

  fdb_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  // Read data is valid only in the cycle after a read, and a write replaces the whole word.
  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
