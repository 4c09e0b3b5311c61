// SRAM access count

module fdb_sram_access_count (
  input logic clk,
  input logic macro_clk,
  input logic enable,
  input logic write_enable
);

  longint unsigned cycles;
  longint unsigned reads;
  longint unsigned writes;
  longint unsigned edges;
  longint unsigned missed;
  longint unsigned extra;
  logic            accessed;
  logic            clocked;

  initial begin
    cycles = 0;
    reads = 0;
    writes = 0;
    edges = 0;
    missed = 0;
    extra = 0;
    accessed = 1'b0;
    clocked = 1'b0;
  end

  // Count accesses at the clock and edges at the macro
  always @(posedge clk) begin
    cycles <= cycles + 1;
    accessed <= enable === 1'b1;
    if (enable === 1'b1 && write_enable === 1'b1) begin
      writes <= writes + 1;
    end
    if (enable === 1'b1 && write_enable !== 1'b1) begin
      reads <= reads + 1;
    end
  end

  always @(posedge macro_clk) begin
    edges <= edges + 1;
    clocked <= 1'b1;
  end

  // Check each cycle that the macro was clocked exactly when it was accessed
  // The check runs at the falling edge, after both counts of the rising edge.
  always @(negedge clk) begin
    if (accessed && !clocked) begin
      if (missed == 0) begin
        $display("ERROR %m: the access of cycle %0d found its clock gate closed", cycles);
      end
      missed <= missed + 1;
    end
    if (!accessed && clocked) begin
      extra <= extra + 1;
    end
    clocked <= 1'b0;
  end

  final begin
    $display("SRAM_ACCESS %m cycles %0d reads %0d writes %0d edges %0d missed %0d extra %0d", cycles, reads, writes, edges, missed, extra);
  end

endmodule

bind fdb_sram_256x64 fdb_sram_access_count u_access_count (
  .clk          (clk),
  .macro_clk    (macro_clk),
  .enable       (enable),
  .write_enable (write_enable)
);
