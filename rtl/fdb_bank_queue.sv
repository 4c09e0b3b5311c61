// Bank queue

module fdb_bank_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_enable,
  input  logic                   push_valid,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   ready,
  input  logic                   pop,
  output logic [COUNT_WIDTH-1:0] count,
  output logic [WIDTH-1:0]       head_data
);

  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  logic                   push;
  logic [COUNT_WIDTH-1:0] write_position;
  logic [COUNT_WIDTH-1:0] next_count;
  logic [WIDTH-1:0]       entry [DEPTH];

  assign push = push_valid & ready;
  assign write_position = pop ? count - 1'b1 : count;

  // Shift entries toward the head
  // The head is always entry 0, so the arbiter behind it sees a register and no read multiplexer.
  // Each entry has its own gated clock, enabled when it shifts or takes the pushed data.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             shift;
    logic             load;
    logic             entry_clock;
    logic [WIDTH-1:0] next_data;
    logic [WIDTH-1:0] entry_data;

    if (i == DEPTH - 1) begin : g_last
      assign shift = 1'b0;
      assign next_data = push_data;
    end else begin : g_inner
      assign shift = pop & (count > COUNT_WIDTH'(i + 1));
      assign next_data = shift ? entry[i + 1] : push_data;
    end

    assign load = shift | (push & (write_position == COUNT_WIDTH'(i)));

    fdb_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_enable),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= next_data;
    end

    assign entry[i] = entry_data;
  end

  assign head_data = entry[0];

  // Count entries
  always_comb begin
    next_count = count;
    if (push & ~pop) begin
      next_count = count + 1'b1;
    end else if (pop & ~push) begin
      next_count = count - 1'b1;
    end
  end

  // Ready is a register so that the writer sees no logic behind it, and it is 0 in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      ready <= 1'b0;
    end else begin
      count <= next_count;
      ready <= next_count != FULL_COUNT;
    end
  end

endmodule
