// Four-state reset testbench
`timescale 1ns/1ps

module reset_xsim_tb;
  localparam real PERIOD_NS = 0.941;
  localparam int RESET_CYCLES = 8;
  localparam int RESET_DEPTH = 3;
  localparam int CLEAR_LIMIT = 300;
  localparam int WATCHDOG_CYCLES = 3000;
  localparam int ROUND_REQUESTS = 4;

  // Ports
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [7:0]        req_valid = '0;
  logic [7:0]        req_ready;
  logic [7:0][79:0]  req_data = '0;
  logic [7:0]        resp_valid;
  logic [7:0]        resp_ready = '1;
  logic [7:0][23:0]  resp_data;
  logic              cfg_in_valid = 1'b0;
  logic              cfg_in_ready;
  logic [63:0]       cfg_in_data = '0;
  logic              cfg_in_first = 1'b0;
  logic              cfg_in_last = 1'b0;
  logic              cfg_out_valid;
  logic              cfg_out_ready = 1'b1;
  logic [63:0]       cfg_out_data;
  logic              cfg_out_first;
  logic              cfg_out_last;
  logic              scan_enable = 1'b0;
  logic [35:0]       scan_in = '0;
  logic [35:0]       scan_out;

  fdb_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .client0_req_valid  (req_valid[0]),
    .client0_req_ready  (req_ready[0]),
    .client0_req_data   (req_data[0]),
    .client0_resp_valid (resp_valid[0]),
    .client0_resp_ready (resp_ready[0]),
    .client0_resp_data  (resp_data[0]),
    .client1_req_valid  (req_valid[1]),
    .client1_req_ready  (req_ready[1]),
    .client1_req_data   (req_data[1]),
    .client1_resp_valid (resp_valid[1]),
    .client1_resp_ready (resp_ready[1]),
    .client1_resp_data  (resp_data[1]),
    .client2_req_valid  (req_valid[2]),
    .client2_req_ready  (req_ready[2]),
    .client2_req_data   (req_data[2]),
    .client2_resp_valid (resp_valid[2]),
    .client2_resp_ready (resp_ready[2]),
    .client2_resp_data  (resp_data[2]),
    .client3_req_valid  (req_valid[3]),
    .client3_req_ready  (req_ready[3]),
    .client3_req_data   (req_data[3]),
    .client3_resp_valid (resp_valid[3]),
    .client3_resp_ready (resp_ready[3]),
    .client3_resp_data  (resp_data[3]),
    .client4_req_valid  (req_valid[4]),
    .client4_req_ready  (req_ready[4]),
    .client4_req_data   (req_data[4]),
    .client4_resp_valid (resp_valid[4]),
    .client4_resp_ready (resp_ready[4]),
    .client4_resp_data  (resp_data[4]),
    .client5_req_valid  (req_valid[5]),
    .client5_req_ready  (req_ready[5]),
    .client5_req_data   (req_data[5]),
    .client5_resp_valid (resp_valid[5]),
    .client5_resp_ready (resp_ready[5]),
    .client5_resp_data  (resp_data[5]),
    .client6_req_valid  (req_valid[6]),
    .client6_req_ready  (req_ready[6]),
    .client6_req_data   (req_data[6]),
    .client6_resp_valid (resp_valid[6]),
    .client6_resp_ready (resp_ready[6]),
    .client6_resp_data  (resp_data[6]),
    .client7_req_valid  (req_valid[7]),
    .client7_req_ready  (req_ready[7]),
    .client7_req_data   (req_data[7]),
    .client7_resp_valid (resp_valid[7]),
    .client7_resp_ready (resp_ready[7]),
    .client7_resp_data  (resp_data[7]),
    .cfg_in_valid       (cfg_in_valid),
    .cfg_in_ready       (cfg_in_ready),
    .cfg_in_data        (cfg_in_data),
    .cfg_in_first       (cfg_in_first),
    .cfg_in_last        (cfg_in_last),
    .cfg_out_valid      (cfg_out_valid),
    .cfg_out_ready      (cfg_out_ready),
    .cfg_out_data       (cfg_out_data),
    .cfg_out_first      (cfg_out_first),
    .cfg_out_last       (cfg_out_last),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // Bench state
  integer cycle = 0;
  integer errors = 0;
  integer unknown_reports = 0;
  integer low_edge = -1;
  integer high_edge = -1;
  integer checking_from = -1;
  integer checked_cycles = 0;
  integer zero_from = -1;
  integer zero_until = -1;
  integer reset_notes = 0;
  logic   in_reset = 1'b1;
  integer sent [8];
  integer target [8];
  integer received [8];
  integer cfg_beats_sent = 0;
  integer cfg_beats_target = 0;
  integer cfg_answers = 0;
  logic [63:0] cfg_beat [4];
  logic [1:0]  cfg_marks [4];
  integer round = 0;

  // Report an unknown control output
  task automatic known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      errors = errors + 1;
      unknown_reports = unknown_reports + 1;
      if (unknown_reports <= 20)
        $display("reset_xsim_tb: ERROR cycle %0d: %s is %b", cycle, name, value);
    end
  endtask

  // Report a control output that must be 0 in reset
  task automatic zero(input string name, input logic value);
    if (value !== 1'b0) begin
      errors = errors + 1;
      if (errors <= 40)
        $display("reset_xsim_tb: ERROR cycle %0d: %s is %b in reset, not 0", cycle, name, value);
    end
  endtask

  // Report unknown data under a valid
  task automatic known_data(input string name, input logic [63:0] value);
    if ((^value) === 1'bx) begin
      errors = errors + 1;
      if (errors <= 40)
        $display("reset_xsim_tb: ERROR cycle %0d: %s is %h while its valid is 1", cycle, name, value);
    end
  endtask

  // Build a client request, a learn then a lookup of each key, with keys that differ by client and round
  function automatic logic [79:0] request(input integer client, input integer index);
    logic [1:0]  op;
    logic [59:0] key;
    op = (index % 2 == 0) ? 2'd1 : 2'd0;
    key = {12'(client + 1), 16'h5a00 + 16'(round), 32'(index / 2) * 32'h9e3779b9 + 32'(client)};
    return {op, 6'(index), 12'(client * 16 + round), key};
  endfunction

  // Note an unknown qualifier while reset is still asserted
  task automatic known_or_note(input string name, input logic value);
    if (!in_reset) begin
      known(name, value);
    end else if (value !== 1'b0 && value !== 1'b1) begin
      reset_notes = reset_notes + 1;
      if (reset_notes <= 10)
        $display("reset_xsim_tb: note cycle %0d: %s is %b while rst_n is low, cfg_out_valid %b", cycle, name,
                 value, cfg_out_valid);
    end
  endtask

  // Check every control output in the middle of each cycle
  // Valids, readies and scan_out are checked from the third edge of the first reset, cfg_out_first and
  // cfg_out_last from the first cycle after rst_n rises, and data whenever its valid is 1.
  always @(negedge clk) begin
    if (checking_from >= 0 && cycle >= checking_from) begin
      for (int n = 0; n < 8; n++) begin
        known($sformatf("client%0d_req_ready", n), req_ready[n]);
        known($sformatf("client%0d_resp_valid", n), resp_valid[n]);
        if (resp_valid[n] === 1'b1)
          known_data($sformatf("client%0d_resp_data", n), {40'd0, resp_data[n]});
      end
      known("cfg_in_ready", cfg_in_ready);
      known("cfg_out_valid", cfg_out_valid);
      known_or_note("cfg_out_first", cfg_out_first);
      known_or_note("cfg_out_last", cfg_out_last);
      if (cfg_out_valid === 1'b1)
        known_data("cfg_out_data", cfg_out_data);
      for (int n = 0; n < 36; n++)
        known($sformatf("scan_out[%0d]", n), scan_out[n]);
      checked_cycles = checked_cycles + 1;
    end
    if (zero_from >= 0 && cycle >= zero_from && cycle <= zero_until) begin
      for (int n = 0; n < 8; n++) begin
        zero($sformatf("client%0d_req_ready", n), req_ready[n]);
        zero($sformatf("client%0d_resp_valid", n), resp_valid[n]);
      end
      zero("cfg_in_ready", cfg_in_ready);
      zero("cfg_out_valid", cfg_out_valid);
    end
  end

  // Count transfers and reset edges on each rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n === 1'b0 && low_edge < 0)
      low_edge <= cycle + 1;
    if (rst_n === 1'b1 && low_edge >= 0 && high_edge < 0)
      high_edge <= cycle + 1;
    for (int n = 0; n < 8; n++) begin
      if (req_valid[n] === 1'b1 && req_ready[n] === 1'b1)
        sent[n] <= sent[n] + 1;
      if (resp_valid[n] === 1'b1 && resp_ready[n] === 1'b1)
        received[n] <= received[n] + 1;
    end
    if (cfg_in_valid === 1'b1 && cfg_in_ready === 1'b1)
      cfg_beats_sent <= cfg_beats_sent + 1;
    if (cfg_out_valid === 1'b1 && cfg_out_ready === 1'b1 && cfg_out_last === 1'b1)
      cfg_answers <= cfg_answers + 1;
  end

  // Offer the pending requests and configuration beats a quarter cycle after each rising edge
  // The main sequence acts on falling edges, so it never races the transfer counts.
  always @(posedge clk) begin
    #(PERIOD_NS / 4);
    for (int n = 0; n < 8; n++) begin
      req_valid[n] = sent[n] < target[n];
      req_data[n] = request(n, sent[n]);
    end
    cfg_in_valid = cfg_beats_sent < cfg_beats_target;
    cfg_in_data = cfg_beat[cfg_beats_sent % 4];
    {cfg_in_first, cfg_in_last} = cfg_marks[cfg_beats_sent % 4];
  end

  // Hold reset low, note its edges and check the clear
  // Clients keep offering their requests through reset, so one is offered in the first cycle after it.
  // The configuration packet stops, because its sender is reset too.
  task automatic apply_reset(input string label);
    rst_n = 1'b0;
    in_reset = 1'b1;
    cfg_beats_target = cfg_beats_sent;
    low_edge = -1;
    high_edge = -1;
    @(posedge clk);
    @(negedge clk);
    zero_from = low_edge + RESET_DEPTH;
    zero_until = 32'h7fff_ffff;
    if (checking_from < 0)
      checking_from = zero_from;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(posedge clk);
    @(negedge clk);
    in_reset = 1'b0;
    zero_until = high_edge + RESET_DEPTH - 1;
    $display("reset_xsim_tb: %s: rst_n sampled low from edge %0d, high at edge %0d (%0d cycles low)",
             label, low_edge, high_edge, high_edge - low_edge);
    $display("reset_xsim_tb: %s: valids and readies must be 0 from edge %0d through edge %0d", label,
             zero_from, zero_until);

    // Wait for the clear, then check that every ready rose in the same cycle
    while (!(req_ready === 8'hff && cfg_in_ready === 1'b1) && cycle - high_edge <= CLEAR_LIMIT + 4) begin
      @(negedge clk);
      if ((req_ready !== 8'h00 || cfg_in_ready !== 1'b0) && !(req_ready === 8'hff && cfg_in_ready === 1'b1)) begin
        errors = errors + 1;
        $display("reset_xsim_tb: ERROR cycle %0d: readies rose apart (clients %b, configuration %b)", cycle,
                 req_ready, cfg_in_ready);
      end
    end
    if (req_ready === 8'hff && cfg_in_ready === 1'b1) begin
      $display("reset_xsim_tb: %s: every ready rose together at edge %0d, %0d cycles after rst_n was sampled high",
               label, cycle, cycle - high_edge);
      if (cycle - high_edge > CLEAR_LIMIT) begin
        errors = errors + 1;
        $display("reset_xsim_tb: ERROR the clear took more than %0d cycles", CLEAR_LIMIT);
      end
    end else begin
      errors = errors + 1;
      $display("reset_xsim_tb: ERROR %s: readies did not rise within %0d cycles (clients %b, configuration %b)",
               label, CLEAR_LIMIT, req_ready, cfg_in_ready);
    end
  endtask

  // Queue a round of client requests and two configuration packets
  task automatic offer_round();
    round = round + 1;
    for (int n = 0; n < 8; n++) begin
      sent[n] = 0;
      received[n] = 0;
      target[n] = ROUND_REQUESTS;
    end
    cfg_beat[0] = {4'd3, 44'd0, 3'd1, 1'b0, 8'(round), 2'd0, 2'd0};
    cfg_marks[0] = 2'b11;
    cfg_beat[1] = {4'd1, 47'd0, 1'b0, 12'h0a5};
    cfg_marks[1] = 2'b10;
    cfg_beat[2] = {4'd0, 12'h00b, 48'h0000_0000_c0de + 48'(round)};
    cfg_marks[2] = 2'b01;
    cfg_beat[3] = '0;
    cfg_marks[3] = 2'b00;
    cfg_beats_sent = 0;
    cfg_answers = 0;
    cfg_beats_target = 3;
  endtask

  // Wait for every answer of the round
  task automatic collect_round(input string label);
    integer start;
    integer missing;
    start = cycle;
    missing = 1;
    while (missing && cycle - start < WATCHDOG_CYCLES) begin
      @(negedge clk);
      missing = cfg_answers < 2;
      for (int n = 0; n < 8; n++)
        if (received[n] < ROUND_REQUESTS)
          missing = 1;
    end
    if (missing) begin
      errors = errors + 1;
      $display("reset_xsim_tb: ERROR %s: answers missing after %0d cycles (configuration %0d of 2)", label,
               WATCHDOG_CYCLES, cfg_answers);
      for (int n = 0; n < 8; n++)
        $display("reset_xsim_tb:   client %0d: %0d of %0d requests taken, %0d answered", n, sent[n], target[n],
                 received[n]);
    end else begin
      $display("reset_xsim_tb: %s: %0d client requests and 2 configuration packets answered in %0d cycles",
               label, 8 * ROUND_REQUESTS, cycle - start);
    end
  endtask

  initial begin
    for (int n = 0; n < 8; n++) begin
      sent[n] = 0;
      target[n] = 0;
      received[n] = 0;
    end
    for (int n = 0; n < 4; n++) begin
      cfg_beat[n] = '0;
      cfg_marks[n] = 2'b00;
    end
    $display("reset_xsim_tb: rst_n low from time 0 for %0d cycles, every other input defined, scan_enable 0",
             RESET_CYCLES + 1);

    // Reset from power-up and the first clear
    apply_reset("power-up reset");

    // Serve a round of requests
    offer_round();
    collect_round("first round");

    // Reset again while a round is in flight, then serve one more round
    offer_round();
    repeat (12) @(negedge clk);
    apply_reset("reset in traffic");
    offer_round();
    collect_round("round after the second reset");

    repeat (20) @(negedge clk);
    $display("reset_xsim_tb: checked the control outputs in %0d cycles, edges %0d to %0d: %0d unknown values",
             checked_cycles, checking_from, cycle, unknown_reports);
    if (reset_notes)
      $display("reset_xsim_tb: %0d unknown qualifier values while rst_n was low, noted and not counted", reset_notes);
    if (errors == 0)
      $display("reset_xsim_tb: PASS");
    else
      $display("reset_xsim_tb: FAIL with %0d errors", errors);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #(PERIOD_NS * 20000);
    $display("reset_xsim_tb: FAIL, watchdog expired at cycle %0d", cycle);
    $finish;
  end

endmodule
