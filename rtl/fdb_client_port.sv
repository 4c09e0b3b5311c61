// Client port

module fdb_client_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_enable,
  input  logic [2:0]  slice_id,
  input  logic        init_done,

  // client request
  input  logic        client_req_valid,
  output logic        client_req_ready,
  input  logic [79:0] client_req_data,

  // client response
  output logic        client_resp_valid,
  input  logic        client_resp_ready,
  output logic [23:0] client_resp_data,

  // hash register
  output logic        request_valid,
  input  logic        request_ready,
  output logic        request_local,
  output logic [2:0]  request_home,
  output logic        request_bank,
  output logic [7:0]  request_set,
  output logic [1:0]  request_op,
  output logic [5:0]  request_tag,
  output logic [11:0] request_port,
  output logic [59:0] request_key,

  // responses
  input  logic        bank0_resp_valid,
  input  logic [23:0] bank0_resp_data,
  input  logic        bank1_resp_valid,
  input  logic [23:0] bank1_resp_data,
  input  logic        ring_resp_valid,
  input  logic [39:0] ring_resp_flit
);

  import fdb_pkg::*;

  localparam logic [4:0] OUTSTANDING_LIMIT = 5'd16;

  // Input register and skid entry
  logic        main_valid;
  logic [79:0] main_data;
  logic        skid_valid;
  logic [79:0] skid_data;
  logic        main_free;
  logic        skid_valid_next;
  logic        accept;
  logic        move;

  // Hash stage
  logic [2:0]  hash_home;
  logic        hash_bank;
  logic [7:0]  hash_set;

  // Outstanding count
  logic [4:0]  counted;
  logic        accepted;
  logic        retired;
  logic [4:0]  outstanding;
  logic        at_limit;
  logic        near_limit;
  logic        limit_next;
  logic        retire;

  // Response queue inputs
  logic [2:0]  arrive_valid;
  logic [2:0][23:0] arrive_data;
  logic [23:0] ring_resp_data;

  // Hold a request in the skid entry when the input register cannot move on
  // Ready is a register, so one request can arrive after the stall is seen.
  assign accept = client_req_valid & client_req_ready;
  assign move = main_valid & (~request_valid | request_ready);
  assign main_free = ~main_valid | move;
  assign skid_valid_next = ~main_free & (skid_valid | accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : client_req_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= client_req_data;
    end
  end

  // Hash the key of the input register
  fdb_hash u_hash (
    .key  (main_data[CLIENT_REQUEST_KEY_LSB +: KEY_WIDTH]),
    .home (hash_home),
    .bank (hash_bank),
    .set  (hash_set)
  );

  // Load the hash register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= move | (request_valid & ~request_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      request_local <= hash_home == slice_id;
      request_home <= hash_home;
      request_bank <= hash_bank;
      request_set <= hash_set;
      request_op <= main_data[CLIENT_REQUEST_OP_LSB +: 2];
      request_tag <= main_data[CLIENT_REQUEST_TAG_LSB +: TAG_WIDTH];
      request_port <= main_data[CLIENT_REQUEST_PORT_LSB +: PORT_WIDTH];
      request_key <= main_data[CLIENT_REQUEST_KEY_LSB +: KEY_WIDTH];
    end
  end

  // Count requests from their transfer until their response is taken
  // Both handshakes come from ports with a short budget, so each is registered before it reaches the
  // adder and the count is rebuilt from the registered copies.
  assign retire = client_resp_valid & client_resp_ready;
  assign outstanding = counted + {4'd0, accepted} - {4'd0, retired};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counted <= 5'd0;
      accepted <= 1'b0;
      retired <= 1'b0;
    end else begin
      counted <= outstanding;
      accepted <= accept;
      retired <= retire;
    end
  end

  // Drop ready at 16 so the response queue always has a place for every answer in flight
  assign at_limit = outstanding == OUTSTANDING_LIMIT;
  assign near_limit = outstanding == OUTSTANDING_LIMIT - 5'd1;
  assign limit_next = ~retire & (at_limit | (accept & near_limit));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_req_ready <= 1'b0;
    end else begin
      client_req_ready <= init_done & ~skid_valid_next & ~limit_next;
    end
  end

  // Convert a response flit to the client format
  assign ring_resp_data[CLIENT_RESPONSE_TAG_LSB +: TAG_WIDTH] = ring_resp_flit[RESPONSE_TAG_LSB +: TAG_WIDTH];
  assign ring_resp_data[CLIENT_RESPONSE_HIT] = ring_resp_flit[RESPONSE_HIT];
  assign ring_resp_data[CLIENT_RESPONSE_STATUS_LSB +: 2] = ring_resp_flit[RESPONSE_STATUS_LSB +: 2];
  assign ring_resp_data[CLIENT_RESPONSE_OP_LSB +: 2] = ring_resp_flit[RESPONSE_OP_LSB +: 2];
  assign ring_resp_data[12] = 1'b0;
  assign ring_resp_data[CLIENT_RESPONSE_DEST_LSB +: PORT_WIDTH] = ring_resp_flit[RESPONSE_DATA_LSB +: PORT_WIDTH];

  // Queue the responses of both banks and the ring
  assign arrive_valid = {ring_resp_valid, bank1_resp_valid, bank0_resp_valid};
  assign arrive_data[0] = bank0_resp_data;
  assign arrive_data[1] = bank1_resp_data;
  assign arrive_data[2] = ring_resp_data;

  fdb_response_queue #(
    .ENTRIES (16)
  ) u_response_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_enable  (scan_enable),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .out_valid    (client_resp_valid),
    .out_ready    (client_resp_ready),
    .out_data     (client_resp_data)
  );

endmodule
