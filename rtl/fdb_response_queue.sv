// Client response queue

module fdb_response_queue #(
  parameter int ENTRIES = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,

  // responses arriving this cycle, never refused
  input  logic [2:0]  arrive_valid,
  input  logic [2:0][23:0] arrive_data,

  // output register
  output logic        out_valid,
  input  logic        out_ready,
  output logic [23:0] out_data
);

  localparam int PLACES = ENTRIES - 1;
  localparam int FILL_WIDTH = $clog2(PLACES + 1);
  localparam logic [FILL_WIDTH-1:0] FILL_ONE = 1;

  logic [PLACES-1:0][23:0] place_data;
  logic [PLACES-1:0]     write_select;
  logic [PLACES-1:0]     read_select;
  logic [FILL_WIDTH-1:0] fill;
  logic                  buffer_empty;
  logic [23:0]           buffer_head;

  logic                  bypass;
  logic [2:0]            to_output;
  logic [2:0]            to_buffer;
  logic [2:0][1:0]       offset;
  logic [2:0][PLACES-1:0] target;
  logic [PLACES-1:0]     place_write;
  logic [PLACES-1:0][23:0] place_next;
  logic [1:0]            writes;
  logic [23:0]           first_data;
  logic                  output_free;
  logic                  load_from_buffer;
  logic [FILL_WIDTH-1:0] fill_written;
  logic                  popped;
  logic                  load_bypass;

  // Rotate a one-hot place select by up to three places
  function automatic logic [PLACES-1:0] rotate(input logic [PLACES-1:0] select, input logic [1:0] count);
    case (count)
      2'd1: return {select[PLACES-2:0], select[PLACES-1]};
      2'd2: return {select[PLACES-3:0], select[PLACES-1:PLACES-2]};
      2'd3: return {select[PLACES-4:0], select[PLACES-1:PLACES-3]};
      default: return select;
    endcase
  endfunction

  assign fill = fill_written - (popped ? FILL_ONE : '0);
  assign buffer_empty = fill == '0;

  // Write straight into the output register when the queue is empty
  // The choice uses registered state only, so the port's ready stays off the place enables.
  assign bypass = ~out_valid & buffer_empty;

  // Rank the arrivals and give each one a place
  assign to_output[0] = bypass & arrive_valid[0];
  assign to_output[1] = bypass & arrive_valid[1] & ~arrive_valid[0];
  assign to_output[2] = bypass & arrive_valid[2] & ~arrive_valid[1] & ~arrive_valid[0];
  assign to_buffer = arrive_valid & ~to_output;

  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, to_buffer[0]};
  assign offset[2] = {1'b0, to_buffer[0]} + {1'b0, to_buffer[1]};
  assign writes = offset[2] + {1'b0, to_buffer[2]};

  for (genvar s = 0; s < 3; s++) begin : g_target
    assign target[s] = to_buffer[s] ? rotate(write_select, offset[s]) : '0;
  end

  // Select the first arrival for the output register
  assign first_data = arrive_valid[0] ? arrive_data[0] : (arrive_valid[1] ? arrive_data[1] : arrive_data[2]);

  // Fill the places, each behind its own clock gate
  for (genvar i = 0; i < PLACES; i++) begin : g_place
    logic        place_clock;
    logic [23:0] stored;

    assign place_write[i] = target[0][i] | target[1][i] | target[2][i];
    assign place_next[i] = ({24{target[0][i]}} & arrive_data[0]) | ({24{target[1][i]}} & arrive_data[1]) | ({24{target[2][i]}} & arrive_data[2]);

    fdb_clock_gate u_gate (
      .clk         (clk),
      .enable      (place_write[i]),
      .test_enable (scan_enable),
      .gated_clk   (place_clock)
    );

    always_ff @(posedge place_clock) begin
      stored <= place_next[i];
    end

    assign place_data[i] = stored;
  end

  // Read the oldest place
  always_comb begin
    buffer_head = '0;
    for (int i = 0; i < PLACES; i++) begin
      buffer_head = buffer_head | (read_select[i] ? place_data[i] : '0);
    end
  end

  // Refill the output register
  // The port's ready only enables the registers below, because the slice gives that input a short budget.
  assign output_free = ~out_valid | out_ready;
  assign load_from_buffer = output_free & ~buffer_empty;
  assign load_bypass = |to_output;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~out_ready) | load_from_buffer | load_bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & (~buffer_empty | (|arrive_valid))) begin
      out_data <= buffer_empty ? first_data : buffer_head;
    end
  end

  // Advance the pointers and the fill
  // The read is registered before it reaches the adder, so the port's ready stays off the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= PLACES'(1);
      read_select <= PLACES'(1);
      fill_written <= '0;
      popped <= 1'b0;
    end else begin
      write_select <= rotate(write_select, writes);
      if (load_from_buffer) begin
        read_select <= rotate(read_select, 2'd1);
      end
      fill_written <= fill + FILL_WIDTH'(writes);
      popped <= load_from_buffer;
    end
  end

endmodule
