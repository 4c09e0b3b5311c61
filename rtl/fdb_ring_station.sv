// Ring station

module fdb_ring_station #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_enable,
  input  logic [3:0]       station_code,

  // upstream link
  input  logic [WIDTH-1:0] in_flit,
  input  logic             in_valid,
  input  logic [3:0]       in_reserve,
  output logic             in_credit,

  // downstream link
  output logic [WIDTH-1:0] out_flit,
  output logic             out_valid,
  output logic [3:0]       out_reserve,
  input  logic             out_credit,

  // head of the receive buffer
  output logic [WIDTH-1:0] head_flit,
  output logic             head_valid,
  input  logic             head_local,
  input  logic             eject_ready,
  output logic             eject_valid,

  // injection
  input  logic             inject_valid,
  input  logic [WIDTH-1:0] inject_flit,
  output logic             inject_ready
);

  localparam int PLACES = DEPTH - 1;
  localparam int CREDIT_WIDTH = $clog2(DEPTH + 1);
  localparam int MARK_WIDTH = 6;
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_ONE = 1;
  localparam logic [CREDIT_WIDTH-1:0] CREDIT_RESET = CREDIT_WIDTH'(DEPTH);
  localparam logic [MARK_WIDTH-1:0] MARK_ONE = 1;

  // Input register
  logic             input_valid;
  logic [WIDTH-1:0] input_flit;
  logic [3:0]       input_reserve;

  // Places behind the input register
  logic [PLACES-1:0][WIDTH-1:0] place_flit;
  logic [PLACES-1:0] write_select;
  logic [PLACES-1:0] read_select;
  logic             buffer_empty;
  logic             single_place;
  logic [WIDTH-1:0] buffer_head;

  // Flow control
  logic [CREDIT_WIDTH-1:0] credits;
  logic             credit_return;
  logic             transit;
  logic             leave;
  logic             input_leaves;
  logic             push;
  logic             pop;
  logic             inject_taken;

  // Reservation
  logic             field_empty;
  logic             field_own;
  logic             mark;
  logic             clear;
  logic [MARK_WIDTH-1:0] marks;
  logic [MARK_WIDTH-1:0] marks_next;
  logic [4:0]       wait_cycles;
  logic             reserving;
  logic             pending;

  // Select the oldest flit as the head
  // Places hold only flits older than the input register, so the input register is always full when
  // a place is.
  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < PLACES; i++) begin
      buffer_head = buffer_head | (read_select[i] ? place_flit[i] : '0);
    end
  end

  assign head_flit = buffer_empty ? input_flit : buffer_head;
  assign head_valid = input_valid;

  // Decide transit, ejection and injection
  assign transit = head_valid & ~head_local & (credits != '0);
  assign eject_valid = head_valid & head_local & eject_ready;
  assign leave = transit | eject_valid;
  assign input_leaves = leave & buffer_empty;
  assign pop = leave & ~buffer_empty;
  assign push = in_valid & input_valid & ~input_leaves;

  assign field_empty = input_reserve == 4'd0;
  assign field_own = input_reserve == station_code;
  assign inject_ready = ~transit & (credits >= CREDIT_WIDTH'(2)) & (field_empty | field_own);
  assign inject_taken = inject_valid & inject_ready;

  // Capture the incoming slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_reserve <= 4'd0;
    end else begin
      input_valid <= in_valid | (input_valid & ~input_leaves);
      input_reserve <= in_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      input_flit <= in_flit;
    end
  end

  // Move a blocked input flit into the next place when a new flit arrives
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic             place_clock;
    logic [WIDTH-1:0] stored;

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & write_select[i]),
      .test_enable (scan_enable),
      .gated_clk   (place_clock)
    );

    always_ff @(posedge place_clock) begin
      stored <= input_flit;
    end

    assign place_flit[i] = stored;
  end

  // Advance the buffer pointers
  // The empty flag is a register of its own because it selects the head for every bit. One place is
  // in use when the write select is just past the read select, so no fill count is kept.
  assign single_place = {read_select[PLACES-2:0], read_select[PLACES-1]} == write_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= PLACES'(1);
      read_select <= PLACES'(1);
      buffer_empty <= 1'b1;
    end else begin
      if (push) begin
        write_select <= {write_select[PLACES-2:0], write_select[PLACES-1]};
      end
      if (pop) begin
        read_select <= {read_select[PLACES-2:0], read_select[PLACES-1]};
      end
      if (push & ~pop) begin
        buffer_empty <= 1'b0;
      end else if (pop & ~push & single_place) begin
        buffer_empty <= 1'b1;
      end
    end
  end

  // Load the output register, transit first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= transit | inject_taken;
    end
  end

  always_ff @(posedge clk) begin
    out_flit <= transit ? head_flit : inject_flit;
  end

  // Spend and return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_RESET;
      credit_return <= 1'b0;
      in_credit <= 1'b0;
    end else begin
      if ((transit | inject_taken) & ~credit_return) begin
        credits <= credits - CREDIT_ONE;
      end else if (credit_return & ~(transit | inject_taken)) begin
        credits <= credits + CREDIT_ONE;
      end
      credit_return <= out_credit;
      in_credit <= leave;
    end
  end

  // Mark empty fields while reserving, and clear own marks once served
  assign mark = reserving & field_empty & ~inject_taken;
  assign clear = field_own & (inject_taken | ~reserving);

  always_comb begin
    marks_next = marks;
    if (mark) begin
      marks_next = marks + MARK_ONE;
    end else if (clear) begin
      marks_next = marks - MARK_ONE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_reserve <= 4'd0;
      marks <= '0;
    end else begin
      if (mark) begin
        out_reserve <= station_code;
      end else if (clear) begin
        out_reserve <= 4'd0;
      end else begin
        out_reserve <= input_reserve;
      end
      marks <= marks_next;
    end
  end

  // Count waiting cycles and start reserving after the thirty-second
  // At 16 cycles the uniform workload set off reservations that fed on each other (a held station waits
  // longer and reserves in turn), which held the request ring near 82% and the rate near 1.78 requests a
  // cycle. At 32 no station reserves under uniform load, and a starved station is still served.
  // A new reservation waits until every earlier mark has come back and been cleared.
  assign pending = inject_valid & ~inject_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_cycles <= 5'd0;
      reserving <= 1'b0;
    end else begin
      if (!pending) begin
        wait_cycles <= 5'd0;
      end else if (wait_cycles != 5'd31) begin
        wait_cycles <= wait_cycles + 5'd1;
      end
      reserving <= pending & (reserving | ((wait_cycles == 5'd31) & (marks_next == '0)));
    end
  end

endmodule
