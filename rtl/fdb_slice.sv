// Table slice

module fdb_slice #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  slice_id,

  // client
  input  logic        client_req_valid,
  output logic        client_req_ready,
  input  logic [79:0] client_req_data,
  output logic        client_resp_valid,
  input  logic        client_resp_ready,
  output logic [23:0] client_resp_data,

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
  input  logic        respring_out_credit,

  // scan
  input  logic        scan_enable,
  // Scan insertion connects the chains after synthesis.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]  scan_out
);

  import fdb_pkg::*;

  logic        local_rst_n;
  logic [2:0]  slice_number;
  logic [3:0]  station_code;

  // Hash register
  logic        request_valid;
  logic        request_ready;
  logic        request_local;
  logic [2:0]  request_home;
  logic        request_bank;
  logic [7:0]  request_set;
  logic [1:0]  request_op;
  logic [5:0]  request_tag;
  logic [11:0] request_port;
  logic [59:0] request_key;
  logic [95:0] request_flit;

  // Request ring station
  logic [95:0] reqring_head_flit;
  logic        reqring_head_local;
  logic        reqring_head_config;
  logic        reqring_head_bank;
  logic        reqring_eject_ready;
  logic        reqring_eject_valid;
  logic        reqring_inject_valid;
  logic        reqring_inject_ready;

  // Response ring station
  logic [39:0] respring_head_flit;
  logic        respring_head_local;
  logic        respring_eject_valid;
  logic        respring_inject_valid;
  logic [39:0] respring_inject_flit;
  logic        respring_inject_ready;

  // Head valid of both stations, which each ejection strobe already includes
  // verilator lint_off UNUSEDSIGNAL
  logic        reqring_head_valid;
  logic        respring_head_valid;
  // verilator lint_on UNUSEDSIGNAL

  // Banks
  logic [1:0]  local_valid;
  logic [1:0]  local_ready;
  logic [1:0]  transit_valid;
  logic [1:0]  transit_ready;
  logic [1:0]  local_resp_valid;
  logic [1:0][23:0] local_resp_data;
  logic [1:0]  remote_resp_valid;
  logic [1:0][39:0] remote_resp_flit;
  logic [1:0]  remote_resp_ready;

  // Maintenance
  logic        cfg_valid;
  logic        cfg_ready;
  logic [1:0]  maint_valid;
  logic [1:0]  maint_ready;
  logic [2:0]  maint_op;
  logic [7:0]  maint_set;
  logic [59:0] maint_key;
  logic [11:0] maint_port;
  logic        maint_static;
  logic [1:0]  maint_way;
  logic [1:0]  maint_done;
  logic [1:0][1:0] maint_status;
  logic [1:0]  maint_found;
  logic [1:0][75:0] maint_entry;
  logic        maint_resp_valid;
  logic [39:0] maint_resp_flit;
  logic        maint_resp_ready;
  logic        init_done;

  // Response ring round robin
  logic [2:0]  source_valid;
  logic [2:0]  grant;
  logic [2:0]  turn;

  // Take the third reset stage
  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Capture the slice number
  // The port is tied at the top but has an ordinary input budget, so every decode uses this copy.
  always_ff @(posedge clk) begin
    slice_number <= slice_id;
    station_code <= {1'b0, slice_id} + 4'd1;
  end

  // Leave the chains open until scan insertion
  assign scan_out = 4'd0;

  // Client port and hash register
  fdb_client_port u_client_port (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_enable       (scan_enable),
    .slice_id          (slice_number),
    .init_done         (init_done),
    .client_req_valid  (client_req_valid),
    .client_req_ready  (client_req_ready),
    .client_req_data   (client_req_data),
    .client_resp_valid (client_resp_valid),
    .client_resp_ready (client_resp_ready),
    .client_resp_data  (client_resp_data),
    .request_valid     (request_valid),
    .request_ready     (request_ready),
    .request_local     (request_local),
    .request_home      (request_home),
    .request_bank      (request_bank),
    .request_set       (request_set),
    .request_op        (request_op),
    .request_tag       (request_tag),
    .request_port      (request_port),
    .request_key       (request_key),
    .bank0_resp_valid  (local_resp_valid[0]),
    .bank0_resp_data   (local_resp_data[0]),
    .bank1_resp_valid  (local_resp_valid[1]),
    .bank1_resp_data   (local_resp_data[1]),
    .ring_resp_valid   (respring_eject_valid),
    .ring_resp_flit    (respring_head_flit)
  );

  // Route the hash register to the local bank queue or the request ring
  assign local_valid[0] = request_valid & request_local & ~request_bank;
  assign local_valid[1] = request_valid & request_local & request_bank;
  assign reqring_inject_valid = request_valid & ~request_local;
  assign request_ready = request_local ? local_ready[request_bank] : reqring_inject_ready;

  assign request_flit[REQUEST_OP_LSB +: 3] = {1'b0, request_op};
  assign request_flit[REQUEST_HOME_LSB +: SLICE_WIDTH] = request_home;
  assign request_flit[REQUEST_SOURCE_LSB +: SLICE_WIDTH] = slice_number;
  assign request_flit[REQUEST_BANK] = request_bank;
  assign request_flit[REQUEST_SET_LSB +: SET_WIDTH] = request_set;
  assign request_flit[REQUEST_TAG_LSB +: TAG_WIDTH] = request_tag;
  assign request_flit[REQUEST_PORT_LSB +: PORT_WIDTH] = request_port;
  assign request_flit[REQUEST_KEY_LSB +: KEY_WIDTH] = request_key;

  // Request ring station
  fdb_ring_station #(
    .WIDTH (REQUEST_FLIT_WIDTH),
    .DEPTH (8)
  ) u_reqring_station (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_enable  (scan_enable),
    .station_code (station_code),
    .in_flit      (reqring_in_flit),
    .in_valid     (reqring_in_valid),
    .in_reserve   (reqring_in_reserve),
    .in_credit    (reqring_in_credit),
    .out_flit     (reqring_out_flit),
    .out_valid    (reqring_out_valid),
    .out_reserve  (reqring_out_reserve),
    .out_credit   (reqring_out_credit),
    .head_flit    (reqring_head_flit),
    .head_valid   (reqring_head_valid),
    .head_local   (reqring_head_local),
    .eject_ready  (reqring_eject_ready),
    .eject_valid  (reqring_eject_valid),
    .inject_valid (reqring_inject_valid),
    .inject_flit  (request_flit),
    .inject_ready (reqring_inject_ready)
  );

  // Eject client ops to the home bank and configuration ops to maintenance
  assign reqring_head_local = reqring_head_flit[REQUEST_HOME_LSB +: SLICE_WIDTH] == slice_number;
  assign reqring_head_config = reqring_head_flit[REQUEST_OP_LSB + 2];
  assign reqring_head_bank = reqring_head_flit[REQUEST_BANK];
  assign reqring_eject_ready = reqring_head_config ? cfg_ready : transit_ready[reqring_head_bank];

  assign transit_valid[0] = reqring_eject_valid & ~reqring_head_config & ~reqring_head_bank;
  assign transit_valid[1] = reqring_eject_valid & ~reqring_head_config & reqring_head_bank;
  assign cfg_valid = reqring_eject_valid & reqring_head_config;

  // Response ring station
  fdb_ring_station #(
    .WIDTH (RESPONSE_FLIT_WIDTH),
    .DEPTH (8)
  ) u_respring_station (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .scan_enable  (scan_enable),
    .station_code (station_code),
    .in_flit      (respring_in_flit),
    .in_valid     (respring_in_valid),
    .in_reserve   (respring_in_reserve),
    .in_credit    (respring_in_credit),
    .out_flit     (respring_out_flit),
    .out_valid    (respring_out_valid),
    .out_reserve  (respring_out_reserve),
    .out_credit   (respring_out_credit),
    .head_flit    (respring_head_flit),
    .head_valid   (respring_head_valid),
    .head_local   (respring_head_local),
    .eject_ready  (1'b1),
    .eject_valid  (respring_eject_valid),
    .inject_valid (respring_inject_valid),
    .inject_flit  (respring_inject_flit),
    .inject_ready (respring_inject_ready)
  );

  // Eject answers for this slice into the response queue
  // The outstanding limit keeps a queue place for every answer, so ejection is never refused.
  assign respring_head_local = ~respring_head_flit[RESPONSE_TO_CONFIG] & (respring_head_flit[RESPONSE_DEST_LSB +: SLICE_WIDTH] == slice_number);

  // Inject remote results and maintenance answers in turn
  assign source_valid = {maint_resp_valid, remote_resp_valid[1], remote_resp_valid[0]};

  for (genvar i = 0; i < 3; i++) begin : g_grant
    localparam int NEXT = (i + 1) % 3;
    localparam int LAST = (i + 2) % 3;
    assign grant[i] = source_valid[i] & (turn[i] | (turn[NEXT] & ~source_valid[NEXT] & ~source_valid[LAST]) | (turn[LAST] & ~source_valid[LAST]));
  end

  assign respring_inject_valid = |source_valid;
  assign respring_inject_flit = ({40{grant[0]}} & remote_resp_flit[0]) | ({40{grant[1]}} & remote_resp_flit[1]) | ({40{grant[2]}} & maint_resp_flit);
  assign remote_resp_ready[0] = respring_inject_ready & grant[0];
  assign remote_resp_ready[1] = respring_inject_ready & grant[1];
  assign maint_resp_ready = respring_inject_ready & grant[2];

  // Pass the turn to the source after the one served
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      turn <= 3'b001;
    end else if (respring_inject_valid & respring_inject_ready) begin
      turn <= {grant[1], grant[0], grant[2]};
    end
  end

  // Banks
  fdb_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank0 (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_enable       (scan_enable),
    .local_valid       (local_valid[0]),
    .local_ready       (local_ready[0]),
    .local_op          ({1'b0, request_op}),
    .local_tag         (request_tag),
    .local_port        (request_port),
    .local_key         (request_key),
    .local_set         (request_set),
    .transit_valid     (transit_valid[0]),
    .transit_ready     (transit_ready[0]),
    .transit_flit      (reqring_head_flit),
    .maint_valid       (maint_valid[0]),
    .maint_ready       (maint_ready[0]),
    .maint_op          (maint_op),
    .maint_set         (maint_set),
    .maint_key         (maint_key),
    .maint_port        (maint_port),
    .maint_static      (maint_static),
    .maint_way         (maint_way),
    .maint_done        (maint_done[0]),
    .maint_status      (maint_status[0]),
    .maint_found       (maint_found[0]),
    .maint_entry       (maint_entry[0]),
    .local_resp_valid  (local_resp_valid[0]),
    .local_resp_data   (local_resp_data[0]),
    .remote_resp_valid (remote_resp_valid[0]),
    .remote_resp_flit  (remote_resp_flit[0]),
    .remote_resp_ready (remote_resp_ready[0])
  );

  fdb_bank #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_bank1 (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .scan_enable       (scan_enable),
    .local_valid       (local_valid[1]),
    .local_ready       (local_ready[1]),
    .local_op          ({1'b0, request_op}),
    .local_tag         (request_tag),
    .local_port        (request_port),
    .local_key         (request_key),
    .local_set         (request_set),
    .transit_valid     (transit_valid[1]),
    .transit_ready     (transit_ready[1]),
    .transit_flit      (reqring_head_flit),
    .maint_valid       (maint_valid[1]),
    .maint_ready       (maint_ready[1]),
    .maint_op          (maint_op),
    .maint_set         (maint_set),
    .maint_key         (maint_key),
    .maint_port        (maint_port),
    .maint_static      (maint_static),
    .maint_way         (maint_way),
    .maint_done        (maint_done[1]),
    .maint_status      (maint_status[1]),
    .maint_found       (maint_found[1]),
    .maint_entry       (maint_entry[1]),
    .local_resp_valid  (local_resp_valid[1]),
    .local_resp_data   (local_resp_data[1]),
    .remote_resp_valid (remote_resp_valid[1]),
    .remote_resp_flit  (remote_resp_flit[1]),
    .remote_resp_ready (remote_resp_ready[1])
  );

  // Maintenance and configuration
  fdb_maint u_maint (
    .clk          (clk),
    .rst_n        (local_rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_ready    (cfg_ready),
    .cfg_flit     (reqring_head_flit),
    .maint_valid  (maint_valid),
    .maint_ready  (maint_ready),
    .maint_op     (maint_op),
    .maint_set    (maint_set),
    .maint_key    (maint_key),
    .maint_port   (maint_port),
    .maint_static (maint_static),
    .maint_way    (maint_way),
    .maint_done   (maint_done),
    .maint_status (maint_status),
    .maint_found  (maint_found),
    .maint_entry  (maint_entry),
    .resp_valid   (maint_resp_valid),
    .resp_flit    (maint_resp_flit),
    .resp_ready   (maint_resp_ready),
    .init_done    (init_done)
  );

endmodule
