// Haslemere-FDB top level

module fdb_top (
  input  logic        clk,
  input  logic        rst_n,

  // client 0
  input  logic        client0_req_valid,
  output logic        client0_req_ready,
  input  logic [79:0] client0_req_data,
  output logic        client0_resp_valid,
  input  logic        client0_resp_ready,
  output logic [23:0] client0_resp_data,

  // client 1
  input  logic        client1_req_valid,
  output logic        client1_req_ready,
  input  logic [79:0] client1_req_data,
  output logic        client1_resp_valid,
  input  logic        client1_resp_ready,
  output logic [23:0] client1_resp_data,

  // client 2
  input  logic        client2_req_valid,
  output logic        client2_req_ready,
  input  logic [79:0] client2_req_data,
  output logic        client2_resp_valid,
  input  logic        client2_resp_ready,
  output logic [23:0] client2_resp_data,

  // client 3
  input  logic        client3_req_valid,
  output logic        client3_req_ready,
  input  logic [79:0] client3_req_data,
  output logic        client3_resp_valid,
  input  logic        client3_resp_ready,
  output logic [23:0] client3_resp_data,

  // client 4
  input  logic        client4_req_valid,
  output logic        client4_req_ready,
  input  logic [79:0] client4_req_data,
  output logic        client4_resp_valid,
  input  logic        client4_resp_ready,
  output logic [23:0] client4_resp_data,

  // client 5
  input  logic        client5_req_valid,
  output logic        client5_req_ready,
  input  logic [79:0] client5_req_data,
  output logic        client5_resp_valid,
  input  logic        client5_resp_ready,
  output logic [23:0] client5_resp_data,

  // client 6
  input  logic        client6_req_valid,
  output logic        client6_req_ready,
  input  logic [79:0] client6_req_data,
  output logic        client6_resp_valid,
  input  logic        client6_resp_ready,
  output logic [23:0] client6_resp_data,

  // client 7
  input  logic        client7_req_valid,
  output logic        client7_req_ready,
  input  logic [79:0] client7_req_data,
  output logic        client7_resp_valid,
  input  logic        client7_resp_ready,
  output logic [23:0] client7_resp_data,

  // configuration stream
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_first,
  input  logic        cfg_in_last,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_first,
  output logic        cfg_out_last,

  // scan
  input  logic        scan_enable,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out
);

  // reset
  logic slice_rst_n;
  logic top_rst_n;
  logic cleared;

  // client boundary
  logic [7:0]       client_req_valid;
  logic [7:0]       client_req_ready;
  logic [7:0][79:0] client_req_data;
  logic [7:0]       client_resp_valid;
  logic [7:0]       client_resp_ready;
  logic [7:0][23:0] client_resp_data;
  logic [7:0]       slice_req_valid;
  logic [7:0]       slice_req_ready;
  logic [7:0][79:0] slice_req_data;
  logic [7:0]       slice_resp_valid;
  logic [7:0]       slice_resp_ready;
  logic [7:0][23:0] slice_resp_data;

  // slice ring ports
  logic [7:0][95:0] reqring_in_flit;
  logic [7:0]       reqring_in_valid;
  logic [7:0][3:0]  reqring_in_reserve;
  logic [7:0]       reqring_in_credit;
  logic [7:0][95:0] reqring_out_flit;
  logic [7:0]       reqring_out_valid;
  logic [7:0][3:0]  reqring_out_reserve;
  logic [7:0]       reqring_out_credit;
  logic [7:0][39:0] respring_in_flit;
  logic [7:0]       respring_in_valid;
  logic [7:0][3:0]  respring_in_reserve;
  logic [7:0]       respring_in_credit;
  logic [7:0][39:0] respring_out_flit;
  logic [7:0]       respring_out_valid;
  logic [7:0][3:0]  respring_out_reserve;
  logic [7:0]       respring_out_credit;

  // configuration station
  logic        cfg_inject_valid;
  logic [95:0] cfg_inject_flit;
  logic        cfg_inject_ready;
  logic        cfg_answer_valid;
  logic [39:0] cfg_answer_flit;

  // unused station outputs and top scan inputs
  logic [95:0] unused_reqring_head_flit;
  logic        unused_reqring_head_valid;
  logic        unused_reqring_eject_valid;
  logic        unused_respring_head_valid;
  logic        unused_respring_inject_ready;
  logic [3:0]  unused_scan_in;

  // Pipeline the reset
  fdb_reset_pipe u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .slice_rst_n (slice_rst_n),
    .top_rst_n   (top_rst_n)
  );

  // Note the end of the clear
  // Every slice finishes its clear in the same cycle, so slice 0's client ready, first seen high after reset,
  // releases every client and the configuration input together. The flag is sticky because that ready later
  // follows the slice's own load.
  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      cleared <= 1'b0;
    end else if (slice_req_ready[0]) begin
      cleared <= 1'b1;
    end
  end

  // Map the client ports
  assign client_req_valid[0] = client0_req_valid;
  assign client0_req_ready = client_req_ready[0];
  assign client_req_data[0] = client0_req_data;
  assign client0_resp_valid = client_resp_valid[0];
  assign client_resp_ready[0] = client0_resp_ready;
  assign client0_resp_data = client_resp_data[0];

  assign client_req_valid[1] = client1_req_valid;
  assign client1_req_ready = client_req_ready[1];
  assign client_req_data[1] = client1_req_data;
  assign client1_resp_valid = client_resp_valid[1];
  assign client_resp_ready[1] = client1_resp_ready;
  assign client1_resp_data = client_resp_data[1];

  assign client_req_valid[2] = client2_req_valid;
  assign client2_req_ready = client_req_ready[2];
  assign client_req_data[2] = client2_req_data;
  assign client2_resp_valid = client_resp_valid[2];
  assign client_resp_ready[2] = client2_resp_ready;
  assign client2_resp_data = client_resp_data[2];

  assign client_req_valid[3] = client3_req_valid;
  assign client3_req_ready = client_req_ready[3];
  assign client_req_data[3] = client3_req_data;
  assign client3_resp_valid = client_resp_valid[3];
  assign client_resp_ready[3] = client3_resp_ready;
  assign client3_resp_data = client_resp_data[3];

  assign client_req_valid[4] = client4_req_valid;
  assign client4_req_ready = client_req_ready[4];
  assign client_req_data[4] = client4_req_data;
  assign client4_resp_valid = client_resp_valid[4];
  assign client_resp_ready[4] = client4_resp_ready;
  assign client4_resp_data = client_resp_data[4];

  assign client_req_valid[5] = client5_req_valid;
  assign client5_req_ready = client_req_ready[5];
  assign client_req_data[5] = client5_req_data;
  assign client5_resp_valid = client_resp_valid[5];
  assign client_resp_ready[5] = client5_resp_ready;
  assign client5_resp_data = client_resp_data[5];

  assign client_req_valid[6] = client6_req_valid;
  assign client6_req_ready = client_req_ready[6];
  assign client_req_data[6] = client6_req_data;
  assign client6_resp_valid = client_resp_valid[6];
  assign client_resp_ready[6] = client6_resp_ready;
  assign client6_resp_data = client_resp_data[6];

  assign client_req_valid[7] = client7_req_valid;
  assign client7_req_ready = client_req_ready[7];
  assign client_req_data[7] = client7_req_data;
  assign client7_resp_valid = client_resp_valid[7];
  assign client_resp_ready[7] = client7_resp_ready;
  assign client7_resp_data = client_resp_data[7];

  // Register each client both ways
  for (genvar n = 0; n < 8; n++) begin : gen_client
    logic [4:0] outstanding;
    logic [4:0] outstanding_next;
    logic       accept;

    // Count the client's requests from its transfer to its response
    // The slice counts only what passes its own port, and the two boundary buffers can hold four more, so the
    // limit of 16 a client is kept here.
    assign outstanding_next = outstanding + 5'(client_req_valid[n] & client_req_ready[n]) - 5'(client_resp_valid[n] & client_resp_ready[n]);
    assign accept = cleared & (outstanding_next < 5'd16);

    always_ff @(posedge clk) begin
      if (!top_rst_n) begin
        outstanding <= 5'd0;
      end else begin
        outstanding <= outstanding_next;
      end
    end

    fdb_skid_buffer #(
      .WIDTH (80)
    ) u_request (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .enable    (accept),
      .in_valid  (client_req_valid[n]),
      .in_ready  (client_req_ready[n]),
      .in_data   (client_req_data[n]),
      .out_valid (slice_req_valid[n]),
      .out_ready (slice_req_ready[n]),
      .out_data  (slice_req_data[n])
    );

    fdb_skid_buffer #(
      .WIDTH (24)
    ) u_response (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .enable    (1'b1),
      .in_valid  (slice_resp_valid[n]),
      .in_ready  (slice_resp_ready[n]),
      .in_data   (slice_resp_data[n]),
      .out_valid (client_resp_valid[n]),
      .out_ready (client_resp_ready[n]),
      .out_data  (client_resp_data[n])
    );
  end

  // Place the slices
  fdb_slice u_slice0 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd0),
    .client_req_valid     (slice_req_valid[0]),
    .client_req_ready     (slice_req_ready[0]),
    .client_req_data      (slice_req_data[0]),
    .client_resp_valid    (slice_resp_valid[0]),
    .client_resp_ready    (slice_resp_ready[0]),
    .client_resp_data     (slice_resp_data[0]),
    .reqring_in_flit      (reqring_in_flit[0]),
    .reqring_in_valid     (reqring_in_valid[0]),
    .reqring_in_reserve   (reqring_in_reserve[0]),
    .reqring_in_credit    (reqring_in_credit[0]),
    .reqring_out_flit     (reqring_out_flit[0]),
    .reqring_out_valid    (reqring_out_valid[0]),
    .reqring_out_reserve  (reqring_out_reserve[0]),
    .reqring_out_credit   (reqring_out_credit[0]),
    .respring_in_flit     (respring_in_flit[0]),
    .respring_in_valid    (respring_in_valid[0]),
    .respring_in_reserve  (respring_in_reserve[0]),
    .respring_in_credit   (respring_in_credit[0]),
    .respring_out_flit    (respring_out_flit[0]),
    .respring_out_valid   (respring_out_valid[0]),
    .respring_out_reserve (respring_out_reserve[0]),
    .respring_out_credit  (respring_out_credit[0]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0])
  );

  fdb_slice u_slice1 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd1),
    .client_req_valid     (slice_req_valid[1]),
    .client_req_ready     (slice_req_ready[1]),
    .client_req_data      (slice_req_data[1]),
    .client_resp_valid    (slice_resp_valid[1]),
    .client_resp_ready    (slice_resp_ready[1]),
    .client_resp_data     (slice_resp_data[1]),
    .reqring_in_flit      (reqring_in_flit[1]),
    .reqring_in_valid     (reqring_in_valid[1]),
    .reqring_in_reserve   (reqring_in_reserve[1]),
    .reqring_in_credit    (reqring_in_credit[1]),
    .reqring_out_flit     (reqring_out_flit[1]),
    .reqring_out_valid    (reqring_out_valid[1]),
    .reqring_out_reserve  (reqring_out_reserve[1]),
    .reqring_out_credit   (reqring_out_credit[1]),
    .respring_in_flit     (respring_in_flit[1]),
    .respring_in_valid    (respring_in_valid[1]),
    .respring_in_reserve  (respring_in_reserve[1]),
    .respring_in_credit   (respring_in_credit[1]),
    .respring_out_flit    (respring_out_flit[1]),
    .respring_out_valid   (respring_out_valid[1]),
    .respring_out_reserve (respring_out_reserve[1]),
    .respring_out_credit  (respring_out_credit[1]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4])
  );

  fdb_slice u_slice2 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd2),
    .client_req_valid     (slice_req_valid[2]),
    .client_req_ready     (slice_req_ready[2]),
    .client_req_data      (slice_req_data[2]),
    .client_resp_valid    (slice_resp_valid[2]),
    .client_resp_ready    (slice_resp_ready[2]),
    .client_resp_data     (slice_resp_data[2]),
    .reqring_in_flit      (reqring_in_flit[2]),
    .reqring_in_valid     (reqring_in_valid[2]),
    .reqring_in_reserve   (reqring_in_reserve[2]),
    .reqring_in_credit    (reqring_in_credit[2]),
    .reqring_out_flit     (reqring_out_flit[2]),
    .reqring_out_valid    (reqring_out_valid[2]),
    .reqring_out_reserve  (reqring_out_reserve[2]),
    .reqring_out_credit   (reqring_out_credit[2]),
    .respring_in_flit     (respring_in_flit[2]),
    .respring_in_valid    (respring_in_valid[2]),
    .respring_in_reserve  (respring_in_reserve[2]),
    .respring_in_credit   (respring_in_credit[2]),
    .respring_out_flit    (respring_out_flit[2]),
    .respring_out_valid   (respring_out_valid[2]),
    .respring_out_reserve (respring_out_reserve[2]),
    .respring_out_credit  (respring_out_credit[2]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8])
  );

  fdb_slice u_slice3 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd3),
    .client_req_valid     (slice_req_valid[3]),
    .client_req_ready     (slice_req_ready[3]),
    .client_req_data      (slice_req_data[3]),
    .client_resp_valid    (slice_resp_valid[3]),
    .client_resp_ready    (slice_resp_ready[3]),
    .client_resp_data     (slice_resp_data[3]),
    .reqring_in_flit      (reqring_in_flit[3]),
    .reqring_in_valid     (reqring_in_valid[3]),
    .reqring_in_reserve   (reqring_in_reserve[3]),
    .reqring_in_credit    (reqring_in_credit[3]),
    .reqring_out_flit     (reqring_out_flit[3]),
    .reqring_out_valid    (reqring_out_valid[3]),
    .reqring_out_reserve  (reqring_out_reserve[3]),
    .reqring_out_credit   (reqring_out_credit[3]),
    .respring_in_flit     (respring_in_flit[3]),
    .respring_in_valid    (respring_in_valid[3]),
    .respring_in_reserve  (respring_in_reserve[3]),
    .respring_in_credit   (respring_in_credit[3]),
    .respring_out_flit    (respring_out_flit[3]),
    .respring_out_valid   (respring_out_valid[3]),
    .respring_out_reserve (respring_out_reserve[3]),
    .respring_out_credit  (respring_out_credit[3]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12])
  );

  fdb_slice u_slice4 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd4),
    .client_req_valid     (slice_req_valid[4]),
    .client_req_ready     (slice_req_ready[4]),
    .client_req_data      (slice_req_data[4]),
    .client_resp_valid    (slice_resp_valid[4]),
    .client_resp_ready    (slice_resp_ready[4]),
    .client_resp_data     (slice_resp_data[4]),
    .reqring_in_flit      (reqring_in_flit[4]),
    .reqring_in_valid     (reqring_in_valid[4]),
    .reqring_in_reserve   (reqring_in_reserve[4]),
    .reqring_in_credit    (reqring_in_credit[4]),
    .reqring_out_flit     (reqring_out_flit[4]),
    .reqring_out_valid    (reqring_out_valid[4]),
    .reqring_out_reserve  (reqring_out_reserve[4]),
    .reqring_out_credit   (reqring_out_credit[4]),
    .respring_in_flit     (respring_in_flit[4]),
    .respring_in_valid    (respring_in_valid[4]),
    .respring_in_reserve  (respring_in_reserve[4]),
    .respring_in_credit   (respring_in_credit[4]),
    .respring_out_flit    (respring_out_flit[4]),
    .respring_out_valid   (respring_out_valid[4]),
    .respring_out_reserve (respring_out_reserve[4]),
    .respring_out_credit  (respring_out_credit[4]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[19:16]),
    .scan_out             (scan_out[19:16])
  );

  fdb_slice u_slice5 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd5),
    .client_req_valid     (slice_req_valid[5]),
    .client_req_ready     (slice_req_ready[5]),
    .client_req_data      (slice_req_data[5]),
    .client_resp_valid    (slice_resp_valid[5]),
    .client_resp_ready    (slice_resp_ready[5]),
    .client_resp_data     (slice_resp_data[5]),
    .reqring_in_flit      (reqring_in_flit[5]),
    .reqring_in_valid     (reqring_in_valid[5]),
    .reqring_in_reserve   (reqring_in_reserve[5]),
    .reqring_in_credit    (reqring_in_credit[5]),
    .reqring_out_flit     (reqring_out_flit[5]),
    .reqring_out_valid    (reqring_out_valid[5]),
    .reqring_out_reserve  (reqring_out_reserve[5]),
    .reqring_out_credit   (reqring_out_credit[5]),
    .respring_in_flit     (respring_in_flit[5]),
    .respring_in_valid    (respring_in_valid[5]),
    .respring_in_reserve  (respring_in_reserve[5]),
    .respring_in_credit   (respring_in_credit[5]),
    .respring_out_flit    (respring_out_flit[5]),
    .respring_out_valid   (respring_out_valid[5]),
    .respring_out_reserve (respring_out_reserve[5]),
    .respring_out_credit  (respring_out_credit[5]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[23:20]),
    .scan_out             (scan_out[23:20])
  );

  fdb_slice u_slice6 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd6),
    .client_req_valid     (slice_req_valid[6]),
    .client_req_ready     (slice_req_ready[6]),
    .client_req_data      (slice_req_data[6]),
    .client_resp_valid    (slice_resp_valid[6]),
    .client_resp_ready    (slice_resp_ready[6]),
    .client_resp_data     (slice_resp_data[6]),
    .reqring_in_flit      (reqring_in_flit[6]),
    .reqring_in_valid     (reqring_in_valid[6]),
    .reqring_in_reserve   (reqring_in_reserve[6]),
    .reqring_in_credit    (reqring_in_credit[6]),
    .reqring_out_flit     (reqring_out_flit[6]),
    .reqring_out_valid    (reqring_out_valid[6]),
    .reqring_out_reserve  (reqring_out_reserve[6]),
    .reqring_out_credit   (reqring_out_credit[6]),
    .respring_in_flit     (respring_in_flit[6]),
    .respring_in_valid    (respring_in_valid[6]),
    .respring_in_reserve  (respring_in_reserve[6]),
    .respring_in_credit   (respring_in_credit[6]),
    .respring_out_flit    (respring_out_flit[6]),
    .respring_out_valid   (respring_out_valid[6]),
    .respring_out_reserve (respring_out_reserve[6]),
    .respring_out_credit  (respring_out_credit[6]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[27:24]),
    .scan_out             (scan_out[27:24])
  );

  fdb_slice u_slice7 (
    .clk                  (clk),
    .rst_n                (slice_rst_n),
    .slice_id             (3'd7),
    .client_req_valid     (slice_req_valid[7]),
    .client_req_ready     (slice_req_ready[7]),
    .client_req_data      (slice_req_data[7]),
    .client_resp_valid    (slice_resp_valid[7]),
    .client_resp_ready    (slice_resp_ready[7]),
    .client_resp_data     (slice_resp_data[7]),
    .reqring_in_flit      (reqring_in_flit[7]),
    .reqring_in_valid     (reqring_in_valid[7]),
    .reqring_in_reserve   (reqring_in_reserve[7]),
    .reqring_in_credit    (reqring_in_credit[7]),
    .reqring_out_flit     (reqring_out_flit[7]),
    .reqring_out_valid    (reqring_out_valid[7]),
    .reqring_out_reserve  (reqring_out_reserve[7]),
    .reqring_out_credit   (reqring_out_credit[7]),
    .respring_in_flit     (respring_in_flit[7]),
    .respring_in_valid    (respring_in_valid[7]),
    .respring_in_reserve  (respring_in_reserve[7]),
    .respring_in_credit   (respring_in_credit[7]),
    .respring_out_flit    (respring_out_flit[7]),
    .respring_out_valid   (respring_out_valid[7]),
    .respring_out_reserve (respring_out_reserve[7]),
    .respring_out_credit  (respring_out_credit[7]),
    .scan_enable          (scan_enable),
    .scan_in              (scan_in[31:28]),
    .scan_out             (scan_out[31:28])
  );

  // Join neighbours on both rings through plain stations
  // Ring position p holds slice 2p down the west column and slice 15 - 2p up the east column,
  // which gives the order 0, 2, 4, 6, 7, 5, 3, 1.
  for (genvar p = 0; p < 7; p++) begin : gen_link
    localparam int UPSTREAM = (p < 4) ? 2 * p : 15 - 2 * p;
    localparam int DOWNSTREAM = (p < 3) ? 2 * p + 2 : 13 - 2 * p;

    fdb_spine_station u_station (
      .clk                  (clk),
      .rst_n                (top_rst_n),
      .reqring_in_flit      (reqring_out_flit[UPSTREAM]),
      .reqring_in_valid     (reqring_out_valid[UPSTREAM]),
      .reqring_in_reserve   (reqring_out_reserve[UPSTREAM]),
      .reqring_in_credit    (reqring_out_credit[UPSTREAM]),
      .reqring_out_flit     (reqring_in_flit[DOWNSTREAM]),
      .reqring_out_valid    (reqring_in_valid[DOWNSTREAM]),
      .reqring_out_reserve  (reqring_in_reserve[DOWNSTREAM]),
      .reqring_out_credit   (reqring_in_credit[DOWNSTREAM]),
      .respring_in_flit     (respring_out_flit[UPSTREAM]),
      .respring_in_valid    (respring_out_valid[UPSTREAM]),
      .respring_in_reserve  (respring_out_reserve[UPSTREAM]),
      .respring_in_credit   (respring_out_credit[UPSTREAM]),
      .respring_out_flit    (respring_in_flit[DOWNSTREAM]),
      .respring_out_valid   (respring_in_valid[DOWNSTREAM]),
      .respring_out_reserve (respring_in_reserve[DOWNSTREAM]),
      .respring_out_credit  (respring_in_credit[DOWNSTREAM])
    );
  end

  // Close both rings from slice 1 to slice 0 through the configuration station
  // The request ring station only injects and the response ring station only ejects.
  fdb_ring_station #(
    .WIDTH (96),
    .DEPTH (8)
  ) u_cfg_reqring (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_enable  (scan_enable),
    .station_code (fdb_pkg::CONFIG_STATION_CODE),
    .in_flit      (reqring_out_flit[1]),
    .in_valid     (reqring_out_valid[1]),
    .in_reserve   (reqring_out_reserve[1]),
    .in_credit    (reqring_out_credit[1]),
    .out_flit     (reqring_in_flit[0]),
    .out_valid    (reqring_in_valid[0]),
    .out_reserve  (reqring_in_reserve[0]),
    .out_credit   (reqring_in_credit[0]),
    .head_flit    (unused_reqring_head_flit),
    .head_valid   (unused_reqring_head_valid),
    .head_local   (1'b0),
    .eject_ready  (1'b0),
    .eject_valid  (unused_reqring_eject_valid),
    .inject_valid (cfg_inject_valid),
    .inject_flit  (cfg_inject_flit),
    .inject_ready (cfg_inject_ready)
  );

  fdb_ring_station #(
    .WIDTH (40),
    .DEPTH (8)
  ) u_cfg_respring (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_enable  (scan_enable),
    .station_code (fdb_pkg::CONFIG_STATION_CODE),
    .in_flit      (respring_out_flit[1]),
    .in_valid     (respring_out_valid[1]),
    .in_reserve   (respring_out_reserve[1]),
    .in_credit    (respring_out_credit[1]),
    .out_flit     (respring_in_flit[0]),
    .out_valid    (respring_in_valid[0]),
    .out_reserve  (respring_in_reserve[0]),
    .out_credit   (respring_in_credit[0]),
    .head_flit    (cfg_answer_flit),
    .head_valid   (unused_respring_head_valid),
    .head_local   (cfg_answer_flit[36]),
    .eject_ready  (1'b1),
    .eject_valid  (cfg_answer_valid),
    .inject_valid (1'b0),
    .inject_flit  (40'd0),
    .inject_ready (unused_respring_inject_ready)
  );

  // Serve configuration packets
  fdb_cfg_unit u_cfg_unit (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .enable        (cleared),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_first  (cfg_in_first),
    .cfg_in_last   (cfg_in_last),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_first (cfg_out_first),
    .cfg_out_last  (cfg_out_last),
    .inject_valid  (cfg_inject_valid),
    .inject_flit   (cfg_inject_flit),
    .inject_ready  (cfg_inject_ready),
    .answer_valid  (cfg_answer_valid),
    .answer_flit   (cfg_answer_flit)
  );

  // Leave the top's own chains open until scan insertion
  assign scan_out[35:32] = 4'd0;
  assign unused_scan_in = scan_in[35:32];

endmodule
