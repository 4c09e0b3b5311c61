// FDB top-level testbench
module fdb_tb;
  import fdb_ref_model::*;

  localparam int CLIENTS = 8;
  localparam int MODE_CHECK = 0;
  localparam int MODE_RECORD = 1;
  localparam int CONFIG_STREAM = 8;

  typedef struct {
    int          client;
    logic [1:0]  op;
    logic [5:0]  tag;
    logic [11:0] port;
    logic [59:0] key;
    int          mode;
    int          forced_tag;
    longint      offer_cycle;
    longint      start_cycle;
    longint      answer_cycle;
    logic [23:0] response;
    bit          answered;
  } request_t;

  typedef int set_list_t[$];

  typedef struct {
    logic [63:0] data;
    logic        first;
    logic        last;
    int          mode;
  } beat_t;

  typedef struct {
    config_command_t command;
    int              mode;
    longint          start_cycle;
    longint          answer_cycle;
    logic [63:0]     beats[3];
    int              count;
    bit              answered;
  } config_record_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        request_valid[CLIENTS];
  logic        request_ready[CLIENTS];
  logic [79:0] request_data[CLIENTS];
  logic        response_valid[CLIENTS];
  logic        response_ready[CLIENTS];
  logic [23:0] response_data[CLIENTS];
  logic        cfg_in_valid = 1'b0;
  logic        cfg_in_ready;
  logic [63:0] cfg_in_data = '0;
  logic        cfg_in_first = 1'b0;
  logic        cfg_in_last = 1'b0;
  logic        cfg_out_valid;
  logic        cfg_out_ready = 1'b0;
  logic [63:0] cfg_out_data;
  logic        cfg_out_first;
  logic        cfg_out_last;
  logic        scan_enable = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  fdb_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .client0_req_valid(request_valid[0]),
    .client0_req_ready(request_ready[0]),
    .client0_req_data(request_data[0]),
    .client0_resp_valid(response_valid[0]),
    .client0_resp_ready(response_ready[0]),
    .client0_resp_data(response_data[0]),
    .client1_req_valid(request_valid[1]),
    .client1_req_ready(request_ready[1]),
    .client1_req_data(request_data[1]),
    .client1_resp_valid(response_valid[1]),
    .client1_resp_ready(response_ready[1]),
    .client1_resp_data(response_data[1]),
    .client2_req_valid(request_valid[2]),
    .client2_req_ready(request_ready[2]),
    .client2_req_data(request_data[2]),
    .client2_resp_valid(response_valid[2]),
    .client2_resp_ready(response_ready[2]),
    .client2_resp_data(response_data[2]),
    .client3_req_valid(request_valid[3]),
    .client3_req_ready(request_ready[3]),
    .client3_req_data(request_data[3]),
    .client3_resp_valid(response_valid[3]),
    .client3_resp_ready(response_ready[3]),
    .client3_resp_data(response_data[3]),
    .client4_req_valid(request_valid[4]),
    .client4_req_ready(request_ready[4]),
    .client4_req_data(request_data[4]),
    .client4_resp_valid(response_valid[4]),
    .client4_resp_ready(response_ready[4]),
    .client4_resp_data(response_data[4]),
    .client5_req_valid(request_valid[5]),
    .client5_req_ready(request_ready[5]),
    .client5_req_data(request_data[5]),
    .client5_resp_valid(response_valid[5]),
    .client5_resp_ready(response_ready[5]),
    .client5_resp_data(response_data[5]),
    .client6_req_valid(request_valid[6]),
    .client6_req_ready(request_ready[6]),
    .client6_req_data(request_data[6]),
    .client6_resp_valid(response_valid[6]),
    .client6_resp_ready(response_ready[6]),
    .client6_resp_data(response_data[6]),
    .client7_req_valid(request_valid[7]),
    .client7_req_ready(request_ready[7]),
    .client7_req_data(request_data[7]),
    .client7_resp_valid(response_valid[7]),
    .client7_resp_ready(response_ready[7]),
    .client7_resp_data(response_data[7]),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_ready(cfg_in_ready),
    .cfg_in_data(cfg_in_data),
    .cfg_in_first(cfg_in_first),
    .cfg_in_last(cfg_in_last),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_ready(cfg_out_ready),
    .cfg_out_data(cfg_out_data),
    .cfg_out_first(cfg_out_first),
    .cfg_out_last(cfg_out_last),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string            test_name = "directed_table";
  int               seed = 1;
  real              period_ns = 0.941;
  longint           cycle = 0;
  longint           cycle_limit = 60000;
  int               errors = 0;
  bit               finished = 0;
  fdb_table         model;
  fdb_config_framer framer;
  fdb_entry_history history;
  fdb_random        random;
  bit               history_on = 0;

  // Client side
  request_t    requests[$];
  int          send_queue[CLIENTS][$];
  int          outstanding[CLIENTS][$];
  bit          holding[CLIENTS];
  int          held_id[CLIENTS];
  int          tag_next[CLIENTS];
  longint      hold_until[CLIENTS];
  int          ready_percent[CLIENTS];
  bit          offer_open[CLIENTS];
  logic [23:0] offer_data[CLIENTS];
  int          accepted[CLIENTS];
  int          answered[CLIENTS];
  int          ready_at_limit[CLIENTS];
  int          most_outstanding[CLIENTS];

  // Configuration side
  beat_t          config_send[$];
  bit             config_holding = 0;
  beat_t          config_held;
  longint         config_hold_until = 0;
  int             config_out_percent = 100;
  config_record_t config_records[$];
  int             config_pending[$];
  logic [63:0]    config_collect[$];
  int             config_waiting = -1;
  bit             config_offer_open = 0;
  logic [65:0]    config_offer_data = '0;
  int             config_answers = 0;

  // Reset control
  int     reset_request = 10;
  int     reset_remaining = 0;
  longint reset_low_cycle = -100;
  longint reset_high_cycle = -100;
  bit     judged = 0;
  bit     quiet = 0;

  // Traffic generator
  bit          traffic_on = 0;
  int          traffic_learn_percent = 50;
  int          traffic_mode = MODE_CHECK;
  int          traffic_port_percent = 0;
  logic [11:0] traffic_port = 12'h0;
  logic [11:0] traffic_port_mask = 12'hFFF;
  logic [59:0] client_keys[CLIENTS][$];
  int          hot_percent = 0;
  int          hot_lookup_percent = 0;
  logic [59:0] hot_key = '0;
  int          hot_requests[$];

  // Bound on a flush answer. Each maintenance operation of a bank is granted
  // within 8 cycles of being raised, however busy the bank is (one cycle in
  // eight). The next walk step is raised within 2 cycles of a grant, and at most
  // one sweep step takes the slot between two walk steps, so the walk of 256
  // sets ends within 256 x 2 x (8 + 2) = 5120 cycles. Another 400 cycles cover
  // the packet's flits and the eight answers on the rings.
  localparam int FLUSH_BOUND = 5520;

  // Most sweep steps any set took in the last window, and the steps of each set
  int most_steps = 0;
  int set_steps[int];

  // Key placement
  int set_load[SETS];
  bit set_reserved[SETS];

  initial begin
    foreach (request_valid[c]) begin
      request_valid[c] = 1'b0;
      request_data[c] = '0;
      response_ready[c] = 1'b0;
      holding[c] = 0;
      held_id[c] = 0;
      tag_next[c] = 0;
      hold_until[c] = 0;
      ready_percent[c] = 100;
      offer_open[c] = 0;
      offer_data[c] = '0;
      accepted[c] = 0;
      answered[c] = 0;
      ready_at_limit[c] = 0;
      most_outstanding[c] = 0;
    end
    foreach (set_load[s]) begin
      set_load[s] = 0;
      set_reserved[s] = 0;
    end
  end

  `include "tb/fdb_tb_helpers.svh"

  // Report clients whose ready stayed up at the outstanding limit
  function automatic void report_ready_limits();
    for (int c = 0; c < CLIENTS; c++)
      if (ready_at_limit[c] > 0)
        $display("ERROR: client%0d_req_ready was 1 with 16 or more outstanding in %0d cycles, %0d at most",
                 c, ready_at_limit[c], most_outstanding[c]);
  endfunction

  function automatic string request_text(int id);
    return $sformatf("client %0d op %0d tag %0d key %h port %h taken at %0d", requests[id].client, requests[id].op,
                     requests[id].tag, requests[id].key, requests[id].port, requests[id].start_cycle);
  endfunction

  function automatic string response_text(logic [23:0] word);
    return $sformatf("tag %0d hit %0d status %0d op %0d bit12 %0d dest %h", word[23:18], word[17], word[16:15],
                     word[14:13], word[12], word[11:0]);
  endfunction

  // Engine: every input is driven and every output sampled at the falling edge
  always @(negedge clk) begin
    if (!finished) begin
      cycle = cycle + 1;
      step_reset();
      for (int c = 0; c < CLIENTS; c++)
        step_client(c);
      step_config();
      check_watchdog();
    end
  end

  // Drive rst_n and follow the reset pipeline
  function automatic void step_reset();
    if (reset_request > 0) begin
      reset_remaining = reset_request;
      reset_request = 0;
      reset_low_cycle = cycle;
    end
    drive_reset();

    // The block is in reset from 3 cycles after rst_n is sampled low
    if (cycle == reset_low_cycle + 4) begin
      judged = 1;
      quiet = 1;
      for (int c = 0; c < CLIENTS; c++) begin
        outstanding[c].delete();
        offer_open[c] = 0;
      end
      model.clear();
      framer.reset();
      config_pending.delete();
      config_collect.delete();
      config_waiting = -1;
      config_offer_open = 0;
    end

    // Every ready and valid output is 0 during reset and the clear
    if (quiet) begin
      bit any_ready;
      bit all_ready;
      any_ready = 0;
      all_ready = 1;
      for (int c = 0; c < CLIENTS; c++) begin
        any_ready |= request_ready[c];
        all_ready &= request_ready[c];
        if (response_valid[c])
          fail($sformatf("client%0d_resp_valid is 1 during reset or the clear", c));
      end
      if (cfg_out_valid)
        fail("cfg_out_valid is 1 during reset or the clear");
      if (cfg_in_ready && reset_remaining == 0 && cycle < reset_high_cycle + 259)
        fail("cfg_in_ready is 1 before the clear can have ended");
      if (cfg_in_ready && reset_remaining > 0)
        fail("cfg_in_ready is 1 during reset");
      if (any_ready) begin
        if (!all_ready)
          fail("client ready outputs do not rise in the same cycle after the clear");
        if (reset_remaining > 0 || cycle < reset_high_cycle + 259)
          fail($sformatf("client ready rose %0d cycles after rst_n rose, before the clear can have ended",
                         cycle - reset_high_cycle));
        quiet = 0;
        $display("cycle %0d: ready rose %0d cycles after rst_n rose", cycle, cycle - reset_high_cycle);
      end else if (reset_remaining == 0 && cycle > reset_high_cycle + 1000) begin
        fail("client ready still 0 1000 cycles after rst_n rose");
        finish_run();
      end
    end
  endfunction

  function automatic int free_tag(int c);
    bit held[64];
    int tag;
    foreach (outstanding[c][i])
      held[requests[outstanding[c][i]].tag] = 1;
    tag = first_free_tag(tag_next[c], held);
    tag_next[c] = (tag + 1) % 64;
    return tag;
  endfunction

  function automatic int find_outstanding(int c, logic [5:0] tag);
    foreach (outstanding[c][i])
      if (requests[outstanding[c][i]].tag == tag)
        return i;
    return -1;
  endfunction

  // One client: response side, then request side
  function automatic void step_client(int c);
    int  earlier;
    bit  take;
    earlier = outstanding[c].size();

    // Take responses at the client's rate
    take = random.chance(ready_percent[c]);
    response_ready[c] = take;
    if (judged && !quiet) begin
      if (offer_open[c] && (!response_valid[c] || response_data[c] != offer_data[c]))
        fail($sformatf("client%0d_resp changed or dropped before it was taken (was %s)", c,
                       response_text(offer_data[c])));
      if (response_valid[c]) begin
        if (!offer_open[c]) begin
          int i;
          i = find_outstanding(c, response_data[c][23:18]);
          if (i >= 0)
            requests[outstanding[c][i]].answer_cycle = cycle;
        end
        if (take)
          take_response(c, response_data[c]);
      end
      offer_open[c] = response_valid[c] && !take;
      offer_data[c] = response_data[c];
    end

    // Offer the next request; a raised valid stays until taken
    if (!holding[c] && send_queue[c].size() > 0 && cycle >= hold_until[c] && rst_n && reset_remaining == 0) begin
      int id;
      id = send_queue[c].pop_front();
      requests[id].tag = requests[id].forced_tag >= 0 ? 6'(requests[id].forced_tag) : 6'(free_tag(c));
      requests[id].offer_cycle = cycle;
      holding[c] = 1;
      held_id[c] = id;
    end
    request_valid[c] = holding[c];
    if (holding[c])
      request_data[c] = {requests[held_id[c]].op, requests[held_id[c]].tag, requests[held_id[c]].port,
                         requests[held_id[c]].key};
    else
      request_data[c] = {random.next(), random.next()};
    if (judged && !quiet && request_ready[c] && earlier >= 16) begin
      if (ready_at_limit[c] == 0)
        fail($sformatf("client%0d_req_ready is 1 with %0d requests outstanding", c, earlier));
      ready_at_limit[c]++;
    end
    if (judged && holding[c] && request_ready[c]) begin
      int id;
      id = held_id[c];
      if (earlier >= 16 && !quiet) begin
        if (most_outstanding[c] < earlier + 1)
          $display("cycle %0d: client %0d has %0d requests outstanding", cycle, c, earlier + 1);
        most_outstanding[c] = earlier + 1 > most_outstanding[c] ? earlier + 1 : most_outstanding[c];
      end
      requests[id].start_cycle = cycle;
      outstanding[c].push_back(id);
      holding[c] = 0;
      accepted[c]++;
    end
  endfunction

  // Requests in check mode are served by the model when their response is
  // taken. Runs that use it give each key to one client and never fill a set,
  // and one client's requests on one key are answered in order, so the model's
  // answer is exact whatever the order among clients. Where clients share a
  // key the answers are recorded instead, and the order search checks only
  // what the interface fixes: each client and the configuration port keep
  // their own order, a request answered before another was taken is served
  // first, and a key is stored once.
  function automatic void take_response(int c, logic [23:0] word);
    int i;
    int id;
    logic [23:0] expected;
    i = find_outstanding(c, word[23:18]);
    if (i < 0) begin
      fail($sformatf("client %0d: response with no outstanding request: %s", c, response_text(word)));
      return;
    end
    id = outstanding[c][i];
    for (int j = 0; j < i; j++)
      if (requests[outstanding[c][j]].key == requests[id].key)
        fail($sformatf("client %0d: response to %s overtakes the earlier request on the same key (%s)", c,
                       request_text(id), request_text(outstanding[c][j])));
    outstanding[c].delete(i);
    requests[id].response = word;
    requests[id].answered = 1;
    answered[c]++;
    if (word[14:13] != requests[id].op || word[12] != 1'b0)
      fail($sformatf("response %s does not echo op or has bit 12 set, for %s", response_text(word), request_text(id)));
    if (requests[id].mode == MODE_CHECK) begin
      expected = model.client_request(requests[id].op, requests[id].tag, requests[id].port, requests[id].key);
      if (word != expected)
        fail($sformatf("response %s, expected %s, for %s", response_text(word), response_text(expected),
                       request_text(id)));
      if (history_on && model.changed_index >= 0)
        history.record(model.changed_index, model.entries[model.changed_index][75:0], requests[id].start_cycle,
                       requests[id].answer_cycle);
    end
  endfunction

  // Configuration port: response side, then beats in
  function automatic void step_config();
    bit take;
    take = random.chance(config_out_percent);
    cfg_out_ready = take;
    if (judged && !quiet) begin
      if (config_offer_open && (!cfg_out_valid || {cfg_out_first, cfg_out_last, cfg_out_data} != config_offer_data))
        fail("cfg_out beat changed or dropped before it was taken");
      if (cfg_out_valid) begin
        if (!config_offer_open && cfg_out_first && config_pending.size() > 0)
          config_records[config_pending[0]].answer_cycle = cycle;
        if (take)
          take_config_beat(cfg_out_data, cfg_out_first, cfg_out_last);
      end
      config_offer_open = cfg_out_valid && !take;
      config_offer_data = {cfg_out_first, cfg_out_last, cfg_out_data};
    end

    if (!config_holding && config_send.size() > 0 && cycle >= config_hold_until) begin
      config_held = config_send.pop_front();
      config_holding = 1;
    end
    cfg_in_valid = config_holding;
    cfg_in_data = config_holding ? config_held.data : random.next();
    cfg_in_first = config_holding ? config_held.first : 1'b0;
    cfg_in_last = config_holding ? config_held.last : 1'b0;
    if (judged && !quiet && cfg_in_ready && config_waiting >= 0)
      fail("cfg_in_ready is 1 while the last packet's response header has not been taken");
    if (judged && config_holding && cfg_in_ready) begin
      framer.feed(config_held.data, config_held.first, config_held.last);
      while (framer.completed.size() > 0) begin
        config_record_t record;
        record.command = framer.completed.pop_front();
        record.mode = config_held.mode;
        record.start_cycle = cycle;
        record.answer_cycle = -1;
        record.count = 0;
        record.answered = 0;
        config_pending.push_back(config_records.size());
        if (config_held.last && framer.completed.size() == 0)
          config_waiting = config_records.size();
        config_records.push_back(record);
      end
      config_holding = 0;
    end
  endfunction

  function automatic string beats_text(int id);
    string text;
    text = "";
    for (int b = 0; b < config_records[id].count && b < 3; b++)
      text = {text, $sformatf(" %h", config_records[id].beats[b])};
    return text;
  endfunction

  // Collect one response beat; a finished packet answers the oldest command
  function automatic void take_config_beat(logic [63:0] data, logic first, logic last);
    int id;
    if (first) begin
      if (config_collect.size() > 0)
        fail("cfg_out_first inside an open response packet");
      config_collect.delete();
      if (config_pending.size() > 0 && config_waiting == config_pending[0])
        config_waiting = -1;
    end else if (config_collect.size() == 0) begin
      fail("cfg_out beat without cfg_out_first at the start of a packet");
    end
    config_collect.push_back(data);
    if (!last) begin
      if (config_collect.size() > 3)
        fail("cfg_out packet longer than 3 beats");
      return;
    end
    if (config_pending.size() == 0) begin
      fail($sformatf("cfg_out packet with no configuration packet to answer (header %h)", config_collect[0]));
      config_collect.delete();
      return;
    end
    id = config_pending.pop_front();
    config_records[id].count = config_collect.size();
    for (int b = 0; b < config_collect.size() && b < 3; b++)
      config_records[id].beats[b] = config_collect[b];
    config_records[id].answered = 1;
    config_collect.delete();
    config_answers++;
    check_config_shape(id);
    if (config_records[id].mode == MODE_CHECK)
      check_config_answer(id);
  endfunction

  // Beat count and command echo, whatever the outcome
  function automatic void check_config_shape(int id);
    logic [3:0] command;
    logic [3:0] status;
    int         expected;
    command = config_records[id].command.header[63:60];
    status = config_records[id].beats[0][59:56];
    expected = (!config_records[id].command.malformed && command == COMMAND_READ) ? 3 : 1;
    if (config_records[id].count != expected || config_records[id].beats[0][63:60] != command)
      fail($sformatf("answer to configuration header %h has %0d beats:%s", config_records[id].command.header,
                     config_records[id].count, beats_text(id)));
    if (config_records[id].command.malformed && status != CONFIG_ERROR)
      fail($sformatf("malformed packet (header %h, %0d beats) answered with status %0d", config_records[id].command.header,
                     config_records[id].command.beats, status));
    if (!config_records[id].command.malformed && status == CONFIG_ERROR)
      fail($sformatf("well-formed packet (header %h) answered with ERROR", config_records[id].command.header));
  endfunction

  // Full answer against the model
  function automatic void check_config_answer(int id);
    logic [63:0] beats[$];
    logic [63:0] masks[$];
    model.execute(config_records[id].command, beats, masks);
    if (beats.size() != config_records[id].count) begin
      fail($sformatf("configuration header %h: %0d answer beats, expected %0d", config_records[id].command.header,
                     config_records[id].count, beats.size()));
      return;
    end
    foreach (beats[b])
      if (((config_records[id].beats[b] ^ beats[b]) & masks[b]) != 64'd0)
        fail($sformatf("configuration header %h: answer beat %0d is %h, expected %h (mask %h)",
                       config_records[id].command.header, b, config_records[id].beats[b], beats[b], masks[b]));
  endfunction

  // Traffic generator: keeps two requests queued for each busy client
  always @(posedge clk) begin
    if (traffic_on && !finished)
      for (int c = 0; c < CLIENTS; c++)
        while (send_queue[c].size() < 2 && client_keys[c].size() > 0) begin
          int id;
          if (hot_percent > 0 && random.chance(hot_percent)) begin
            id = issue(c, random.chance(hot_lookup_percent) ? OP_LOOKUP : OP_LEARN, hot_key, 12'h100 + 12'(c),
                       MODE_RECORD);
            hot_requests.push_back(id);
          end else begin
            id = issue(c, random.chance(traffic_learn_percent) ? OP_LEARN : OP_LOOKUP,
                       client_keys[c][random.below(client_keys[c].size())],
                       random.chance(traffic_port_percent) ? traffic_port : 12'(random.next()) & traffic_port_mask,
                       traffic_mode);
          end
        end
  end

  // Queue one client request
  function automatic int issue(int c, logic [1:0] op, logic [59:0] key, logic [11:0] port, int mode);
    request_t request;
    request.client = c;
    request.op = op;
    request.tag = '0;
    request.port = port;
    request.key = key;
    request.mode = mode;
    request.forced_tag = -1;
    request.offer_cycle = -1;
    request.start_cycle = -1;
    request.answer_cycle = -1;
    request.response = '0;
    request.answered = 0;
    requests.push_back(request);
    send_queue[c].push_back(requests.size() - 1);
    return requests.size() - 1;
  endfunction

  task automatic wait_answer(int id);
    longint limit;
    limit = cycle + 5000;
    while (!requests[id].answered) begin
      if (cycle > limit) begin
        fail($sformatf("no response within 5000 cycles for %s", request_text(id)));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // Serve one request alone and check it against the model
  task automatic client_do(int c, logic [1:0] op, logic [59:0] key, logic [11:0] port);
    int id;
    id = issue(c, op, key, port, MODE_CHECK);
    wait_answer(id);
  endtask

  function automatic bit clients_idle();
    for (int c = 0; c < CLIENTS; c++)
      if (send_queue[c].size() > 0 || holding[c] || outstanding[c].size() > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit config_idle();
    return config_send.size() == 0 && !config_holding && config_pending.size() == 0;
  endfunction

  task automatic wait_idle(int budget);
    longint limit;
    limit = cycle + budget;
    while (!clients_idle() || !config_idle()) begin
      if (cycle > limit) begin
        for (int c = 0; c < CLIENTS; c++)
          foreach (outstanding[c][i])
            if (i < 4)
              $display("  unanswered: %s", request_text(outstanding[c][i]));
        foreach (config_pending[i])
          $display("  unanswered configuration header %h", config_records[config_pending[i]].command.header);
        fail($sformatf("traffic not drained within %0d cycles", budget));
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic idle_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // Configuration packets, with the unnamed bits filled at random
  function automatic void send_beat(logic [63:0] data, logic first, logic last, int mode);
    beat_t beat;
    beat.data = data;
    beat.first = first;
    beat.last = last;
    beat.mode = mode;
    config_send.push_back(beat);
  endfunction

  function automatic void send_write(logic [59:0] key, logic [11:0] dest, logic is_static, int mode);
    logic [63:0] junk;
    junk = random.next();
    send_beat({COMMAND_WRITE, junk[59:13], is_static, dest}, 1, 0, mode);
    send_beat({junk[63:60], key}, 0, 1, mode);
  endfunction

  function automatic void send_delete(logic [59:0] key, int mode);
    logic [63:0] junk;
    junk = random.next();
    send_beat({COMMAND_DELETE, junk[59:0]}, 1, 0, mode);
    send_beat({junk[3:0], key}, 0, 1, mode);
  endfunction

  function automatic logic [63:0] read_header(int set, int way);
    logic [63:0] junk;
    logic [11:0] place;
    junk = random.next();
    place = 12'(set);
    return {COMMAND_READ, junk[59:16], place[11:9], place[8], place[7:0], junk[3:2], 2'(way)};
  endfunction

  function automatic void send_read(int set, int way, int mode);
    send_beat(read_header(set, way), 1, 1, mode);
  endfunction

  function automatic void send_simple(logic [3:0] command, logic [15:0] value, int mode);
    logic [63:0] junk;
    junk = random.next();
    if (command == COMMAND_SWEEP)
      send_beat({command, junk[59:16], value}, 1, 1, mode);
    else
      send_beat({command, junk[59:12], value[11:0]}, 1, 1, mode);
  endfunction

  task automatic config_wait();
    longint limit;
    limit = cycle + 8000;
    while (!config_idle()) begin
      if (cycle > limit) begin
        fail("configuration packet not answered within 8000 cycles");
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  task automatic config_wait_sent();
    longint limit;
    limit = cycle + 8000;
    while (config_send.size() > 0 || config_holding) begin
      if (cycle > limit) begin
        fail("configuration beat not taken within 8000 cycles");
        finish_run();
      end
      @(posedge clk);
    end
  endtask

  // Read one entry and return it
  task automatic config_read(int set, int way, output logic [75:0] value);
    int id;
    send_read(set, way, MODE_RECORD);
    config_wait();
    id = config_records.size() - 1;
    value = {config_records[id].beats[2][11:0], config_records[id].beats[1]};
    if (config_records[id].beats[0][59:56] != CONFIG_OK || config_records[id].beats[2][63:12] != 52'd0)
      fail($sformatf("READ of set %0d way %0d answered%s", set, way, beats_text(id)));
  endtask

  // Check the four ways of a set against the model
  task automatic check_set(int set);
    for (int way = 0; way < 4; way++)
      send_read(set, way, MODE_CHECK);
    config_wait();
  endtask

  // Sweep every cycle for a while. A set is visited once in 256 cycles, so a
  // window of 300 cycles and two configuration answers gives 1 or 2 steps.
  task automatic sweep_window(int cycles);
    send_simple(COMMAND_SWEEP, 16'd1, MODE_CHECK);
    config_wait();
    idle_cycles(cycles);
    send_simple(COMMAND_SWEEP, 16'd0, MODE_CHECK);
    config_wait();
  endtask

  task automatic check_sweep_rate(int limit);
    if (most_steps > limit)
      fail($sformatf("a set took %0d sweep steps in one window, at most %0d expected", most_steps, limit));
  endtask

  // Find how many sweep steps each set with dynamic entries has taken, and
  // bring the model along. Steps of one set must agree over all its ways.
  task automatic sweep_sync(int watched_set, output int watched_steps);
    int sets[$];
    watched_steps = -1;
    most_steps = 0;
    set_steps.delete();
    for (int s = 0; s < SETS; s++)
      for (int way = 0; way < 4; way++)
        if (model.entries[s * 4 + way].valid && !model.entries[s * 4 + way].is_static) begin
          sets.push_back(s);
          break;
        end
    foreach (sets[i]) begin
      logic [75:0] observed[4];
      entry_t      saved[4];
      int          steps;
      for (int way = 0; way < 4; way++)
        config_read(sets[i], way, observed[way]);
      for (int way = 0; way < 4; way++)
        saved[way] = model.entries[sets[i] * 4 + way];
      steps = -1;
      for (int n = 0; n <= 5 && steps < 0; n++) begin
        bit agree;
        for (int way = 0; way < 4; way++)
          model.entries[sets[i] * 4 + way] = saved[way];
        for (int k = 0; k < n; k++)
          model.sweep_step(sets[i]);
        agree = 1;
        for (int way = 0; way < 4; way++)
          agree &= entry_agrees(model.entries[sets[i] * 4 + way], observed[way]);
        if (agree)
          steps = n;
      end
      if (steps < 0) begin
        fail($sformatf("set %0d after a sweep matches no number of sweep steps", sets[i]));
        for (int way = 0; way < 4; way++) begin
          $display("  way %0d read %h, before the sweep %h", way, observed[way], saved[way][75:0]);
          model.entries[sets[i] * 4 + way] = saved[way];
        end
      end
      if (sets[i] == watched_set)
        watched_steps = steps;
      set_steps[sets[i]] = steps;
      most_steps = steps > most_steps ? steps : most_steps;
    end
  endtask

  // Keys
  function automatic logic [59:0] random_key();
    return 60'(random.next());
  endfunction

  // A random key whose set number is set
  function automatic logic [59:0] key_at(int set);
    logic [59:0] key;
    key = placed_key(set, -1);
    set_load[set]++;
    return key;
  endfunction

  // A random key with a given VLAN whose set number is set
  function automatic logic [59:0] vlan_key_at(int set, logic [11:0] vlan);
    logic [59:0] key;
    key = placed_key(set, int'(vlan));
    set_load[set]++;
    return key;
  endfunction

  // A key alone in its set, with a given VLAN
  function automatic logic [59:0] lone_vlan_key(logic [11:0] vlan);
    logic [59:0] key;
    int          set;
    if (!tails_ready)
      build_tails();
    do begin
      logic [15:0] crc;
      key = random_key();
      key[59:48] = vlan;
      key[15:0] = 16'd0;
      crc = key_crc(key);
      key[15:0] = 16'(tail_of[crc ^ 16'(random.next())]);
      set = set_number(key);
    end while (set_load[set] > 0 || set_reserved[set]);
    set_load[set]++;
    set_reserved[set] = 1;
    return key;
  endfunction

  // A set that no key of this run uses yet, in one slice or any (-1)
  function automatic int empty_set(int slice);
    int set;
    do
      set = slice < 0 ? random.below(SETS) : slice * 512 + random.below(512);
    while (set_load[set] > 0 || set_reserved[set]);
    set_reserved[set] = 1;
    return set;
  endfunction

  // A key alone in its set
  function automatic logic [59:0] lone_key(int slice);
    return key_at(empty_set(slice));
  endfunction

  // A key in a set with fewer than limit keys, so that no learn needs a victim
  function automatic logic [59:0] spread_key(int limit);
    logic [59:0] key;
    int set;
    do begin
      key = random_key();
      set = set_number(key);
    end while (set_reserved[set] || set_load[set] >= limit);
    set_load[set]++;
    return key;
  endfunction

  function automatic void give_keys(int per_client, int limit);
    for (int c = 0; c < CLIENTS; c++) begin
      client_keys[c].delete();
      for (int k = 0; k < per_client; k++)
        client_keys[c].push_back(spread_key(limit));
    end
  endfunction

  // A key in one bank of one slice, in a set with fewer than limit keys
  function automatic logic [59:0] bank_key(int slice, int bank, int limit);
    int set;
    do
      set = slice * 512 + bank * 256 + random.below(256);
    while (set_reserved[set] || set_load[set] >= limit);
    return key_at(set);
  endfunction

  // One unused set in each sixteenth of a bank
  function automatic set_list_t pick_watched(int slice, int bank);
    set_list_t sets;
    int        offset;
    offset = random.below(16);
    for (int k = 0; k < 16; k++)
      for (int j = 0; j < 16; j++) begin
        int set;
        set = slice * 512 + bank * 256 + k * 16 + (offset + j) % 16;
        if (!set_reserved[set] && set_load[set] == 0) begin
          set_reserved[set] = 1;
          sets.push_back(set);
          break;
        end
      end
    return sets;
  endfunction

  // Read the lone dynamic key of each watched set and count its sweep steps.
  // A removed key counts as 4 steps.
  task automatic watched_steps(int sets[$], ref int steps[$]);
    steps.delete();
    foreach (sets[i]) begin
      logic [75:0] observed;
      entry_t      expected;
      int          count;
      expected = model.entries[sets[i] * 4];
      config_read(sets[i], 0, observed);
      count = observed[60] ? int'(observed[63:62]) - int'(expected.age) : 4 - int'(expected.age);
      if (!expected.valid || expected.is_static || observed[59:0] != expected.key || observed[61]
          || observed[75:64] != expected.dest || count < 0)
        fail($sformatf("watched set %0d way 0 read %h, expected the dynamic entry %h", sets[i], observed,
                       expected[75:0]));
      count = count < 0 ? 0 : count;
      steps.push_back(count);
      for (int k = 0; k < count; k++)
        model.sweep_step(sets[i]);
    end
  endtask

  // The sweep goes through the sets of a bank in rising order. Some start set
  // and some step count from fewest to most must give each watched set the
  // steps it took; 4 stands for 4 or more.
  function automatic void check_sweep_pace(string where, int sets[$], int steps[$], int fewest, int most);
    int    fitting[$];
    string pattern;
    pattern = "";
    foreach (sets[i])
      pattern = {pattern, $sformatf(" %0d:%0d", sets[i] % 256, steps[i])};
    for (int total = fewest < 0 ? 0 : fewest; total <= most; total++)
      for (int start = 0; start < 256; start++) begin
        bit agree;
        agree = 1;
        foreach (sets[i]) begin
          int distance;
          int count;
          distance = (sets[i] - start) & 255;
          count = total > distance ? (total - distance - 1) / 256 + 1 : 0;
          if ((count > 4 ? 4 : count) != steps[i])
            agree = 0;
        end
        if (agree) begin
          fitting.push_back(total);
          break;
        end
      end
    if (fitting.size() == 0)
      fail($sformatf("%s: sweep steps per set (set:steps)%s fit no sweep of %0d to %0d steps", where, pattern,
                     fewest, most));
    else
      $display("%s: sweep steps per set (set:steps)%s fit %0d to %0d steps, %0d to %0d allowed", where, pattern,
               fitting[0], fitting[$], fewest, most);
  endfunction

  // Wait for the answer header of a configuration packet, at most bound cycles
  // after its last beat was taken
  task automatic wait_config_answer(int id, int bound, string what);
    while (config_records[id].answer_cycle < 0 && cycle <= config_records[id].start_cycle + bound)
      @(posedge clk);
    if (config_records[id].answer_cycle < 0)
      fail($sformatf("%s not answered within %0d cycles", what, bound));
    else
      $display("cycle %0d: %s answered after %0d cycles, bound %0d", cycle, what,
               config_records[id].answer_cycle - config_records[id].start_cycle, bound);
  endtask

  task automatic wait_ready();
    while (quiet || !judged || reset_remaining > 0 || reset_request > 0)
      @(posedge clk);
  endtask

  task automatic reset_pulse(int cycles);
    reset_request = cycles;
    @(posedge clk);
    @(posedge clk);
  endtask

  // Runs
  // Age the keys of one set by at least one sweep step
  task automatic age_set(int set);
    int steps;
    for (int attempt = 0; attempt < 4; attempt++) begin
      sweep_window(300);
      sweep_sync(set, steps);
      check_sweep_rate(2);
      if (steps > 0)
        return;
    end
    fail($sformatf("four sweep windows left set %0d unaged", set));
  endtask

  // A key with a given VLAN in a set with room
  function automatic logic [59:0] vlan_key(logic [11:0] vlan);
    logic [59:0] key;
    int set;
    do begin
      key = {vlan, random.next()};
      key = {vlan, key[47:0]};
      set = set_number(key);
    end while (set_reserved[set] || set_load[set] >= 2);
    set_load[set]++;
    return key;
  endfunction

  task automatic run_directed_table();
    logic [59:0] keys[8];
    logic [59:0] key;
    logic [59:0] key_a;
    logic [59:0] key_b;
    logic [59:0] flush_keys[8];
    int          set;
    int          steps;
    int          removed;
    cycle_limit = 60000;

    // Keep the first and last set of every bank for the last phase
    for (int slice = 0; slice < CLIENTS; slice++)
      for (int bank = 0; bank < 2; bank++) begin
        set_reserved[slice * 512 + bank * 256] = 1;
        set_reserved[slice * 512 + bank * 256 + 255] = 1;
      end

    $display("directed_table: sweep ageing and removal at age 3");
    set = empty_set(-1);
    for (int k = 0; k < 3; k++)
      keys[k] = key_at(set);
    send_write(keys[0], 12'h200, 1'b1, MODE_CHECK);
    config_wait();
    client_do(0, OP_LEARN, keys[1], 12'h201);
    age_set(set);
    client_do(1, OP_LEARN, keys[2], 12'h202);
    check_set(set);
    removed = 0;
    for (int window = 0; window < 6 && !removed; window++) begin
      sweep_window(300);
      sweep_sync(set, steps);
      check_sweep_rate(2);
      $display("cycle %0d: sweep window %0d gave %0d steps, entries %h and %h", cycle, window, steps,
               model.entries[set * 4 + 1][75:60], model.entries[set * 4 + 2][75:60]);
      removed = !model.entries[set * 4 + 1].valid;
    end
    if (!removed)
      fail("dynamic entry not removed after six sweep windows");
    client_do(2, OP_LOOKUP, keys[1], 12'h0);
    client_do(3, OP_LOOKUP, keys[2], 12'h0);
    client_do(4, OP_LOOKUP, keys[0], 12'h0);
    client_do(set >> 9, OP_LEARN, keys[0], 12'h203);
    send_delete(keys[2], MODE_CHECK);
    config_wait();

    $display("directed_table: victim choice");
    set = empty_set(-1);
    for (int k = 0; k < 7; k++)
      keys[k] = key_at(set);
    client_do(0, OP_LEARN, keys[0], 12'h100);
    client_do(1, OP_LEARN, keys[1], 12'h101);
    age_set(set);
    client_do(2, OP_LEARN, keys[2], 12'h102);
    client_do(3, OP_LEARN, keys[1], 12'h103);
    client_do(4, OP_LEARN, keys[3], 12'h104);
    check_set(set);
    client_do(5, OP_LEARN, keys[4], 12'h105);
    check_set(set);
    client_do(6, OP_LEARN, keys[5], 12'h106);
    check_set(set);
    age_set(set);
    client_do(7, OP_LEARN, keys[5], 12'h107);
    client_do(0, OP_LEARN, keys[3], 12'h108);
    client_do(1, OP_LEARN, keys[6], 12'h109);
    check_set(set);
    send_delete(keys[5], MODE_CHECK);
    send_write(keys[4], 12'h10A, 1'b1, MODE_CHECK);
    config_wait();
    for (int k = 0; k < 7; k++)
      if (model.find_way(set, keys[k]) > 0)
        client_do(k, OP_LEARN, keys[k], 12'h110 + 12'(k));
    client_do(2, OP_LEARN, keys[0], 12'h10B);
    check_set(set);
    client_do(3, OP_LOOKUP, keys[4], 12'h0);

    $display("directed_table: lookup and learn, local and remote");
    key_a = lone_key(3);
    client_do(0, OP_LOOKUP, key_a, 12'h0);
    client_do(3, OP_LOOKUP, key_a, 12'h0);
    client_do(0, OP_LEARN, key_a, 12'h005);
    client_do(3, OP_LOOKUP, key_a, 12'hFFF);
    client_do(5, OP_LEARN, key_a, 12'h009);
    client_do(0, OP_LOOKUP, key_a, 12'hABC);
    client_do(5, OP_LEARN, key_a, 12'h009);
    client_do(3, OP_LEARN, key_a, 12'h00A);
    client_do(7, OP_LOOKUP, key_a, 12'h0);

    $display("directed_table: one tag on several requests of one key");
    begin
      int ids[4];
      key = lone_key(1);
      for (int k = 0; k < 4; k++) begin
        ids[k] = issue(4, k % 2 == 0 ? OP_LEARN : OP_LOOKUP, key, 12'h020 + 12'(k), MODE_CHECK);
        requests[ids[k]].forced_tag = 33;
      end
      for (int k = 0; k < 4; k++)
        wait_answer(ids[k]);
    end

    $display("directed_table: reserved ops");
    client_do(1, 2'd2, key_a, 12'h077);
    client_do(2, 2'd3, random_key(), 12'h078);
    client_do(3, 2'd3, key_a, 12'h079);
    client_do(3, 2'd2, lone_key(3), 12'h07A);
    client_do(6, OP_LOOKUP, key_a, 12'h0);

    $display("directed_table: learn of a static entry");
    key_b = lone_key(6);
    send_write(key_b, 12'h0C7, 1'b1, MODE_CHECK);
    config_wait();
    client_do(1, OP_LEARN, key_b, 12'h003);
    client_do(6, OP_LEARN, key_b, 12'h004);
    client_do(6, OP_LOOKUP, key_b, 12'h0);
    check_set(set_number(key_b));

    $display("directed_table: learn on a set of four static entries");
    set = empty_set(-1);
    for (int k = 0; k < 5; k++)
      keys[k] = key_at(set);
    for (int k = 0; k < 4; k++)
      send_write(keys[k], 12'h0F0 + 12'(k), 1'b1, MODE_CHECK);
    config_wait();
    client_do(2, OP_LEARN, keys[4], 12'h012);
    client_do(set >> 9, OP_LEARN, keys[4], 12'h013);
    client_do(4, OP_LOOKUP, keys[4], 12'h0);
    client_do(7, OP_LEARN, keys[2], 12'h014);
    check_set(set);
    send_delete(keys[1], MODE_CHECK);
    config_wait();
    client_do(2, OP_LEARN, keys[4], 12'h015);
    client_do(5, OP_LOOKUP, keys[4], 12'h0);
    check_set(set);

    $display("directed_table: flush by port");
    for (int k = 0; k < 4; k++)
      flush_keys[k] = spread_key(2);
    client_do(0, OP_LEARN, flush_keys[0], 12'h0AA);
    client_do(4, OP_LEARN, flush_keys[1], 12'h0AA);
    client_do(2, OP_LEARN, flush_keys[2], 12'h0BB);
    send_write(flush_keys[3], 12'h0AA, 1'b1, MODE_CHECK);
    client_do(1, OP_LEARN, key_a, 12'h0AA);
    config_wait();
    send_simple(COMMAND_FLUSH_PORT, 16'h00AA, MODE_CHECK);
    config_wait();
    for (int k = 0; k < 4; k++)
      client_do(k + 3, OP_LOOKUP, flush_keys[k], 12'h0);
    client_do(0, OP_LOOKUP, key_a, 12'h0);
    client_do(1, OP_LOOKUP, key_b, 12'h0);

    $display("directed_table: flush by VLAN");
    flush_keys[4] = vlan_key(12'h123);
    flush_keys[5] = vlan_key(12'h123);
    flush_keys[6] = vlan_key(12'h123);
    flush_keys[7] = {12'h124, flush_keys[4][47:0]};
    set_load[set_number(flush_keys[7])]++;
    client_do(5, OP_LEARN, flush_keys[4], 12'h0C1);
    client_do(6, OP_LEARN, flush_keys[5], 12'h0C2);
    send_write(flush_keys[6], 12'h0C3, 1'b1, MODE_CHECK);
    client_do(7, OP_LEARN, flush_keys[7], 12'h0C4);
    config_wait();
    send_simple(COMMAND_FLUSH_VLAN, 16'h0123, MODE_CHECK);
    config_wait();
    for (int k = 4; k < 8; k++)
      client_do(k - 4, OP_LOOKUP, flush_keys[k], 12'h0);
    for (int k = 4; k < 8; k++)
      check_set(set_number(flush_keys[k]));

    // Fill the first and last set of every bank with static and dynamic entries, take a victim in each,
    // send reserved ops to stored keys, then flush by VLAN and port. A walk that skipped an edge set, or a
    // flush or victim choice that treated a static way as dynamic, leaves a wrong entry behind.
    $display("directed_table: full first and last sets of every bank, victims, reserved ops and flushes");
    begin
      logic [11:0] vlan;
      logic [11:0] other_vlan;
      logic [11:0] port;
      logic [11:0] other_port;
      logic [59:0] stored[$];
      int          edges[$];
      vlan = 12'h3A5;
      other_vlan = 12'h3A6;
      port = 12'h5A3;
      other_port = 12'h5AC;
      for (int slice = 0; slice < CLIENTS; slice++)
        for (int bank = 0; bank < 2; bank++)
          for (int last = 0; last < 2; last++)
            if (set_load[slice * 512 + bank * 256 + last * 255] == 0)
              edges.push_back(slice * 512 + bank * 256 + last * 255);
      $display("directed_table: %0d of the 32 edge sets are free", edges.size());

      // Fill one way of every set at a time, so that each key's way is known
      for (int way = 0; way < 4; way++) begin
        foreach (edges[i]) begin
          logic [59:0] fill;
          bit          fixed;
          fixed = (edges[i] % 256 == 0) ? (way % 2 == 1) : (way % 2 == 0);
          if (fixed) begin
            fill = vlan_key_at(edges[i], vlan);
            send_write(fill, port, 1'b1, MODE_CHECK);
          end else begin
            case ((i + way) % 4)
              0: fill = vlan_key_at(edges[i], vlan);
              1: fill = vlan_key_at(edges[i], other_vlan);
              2: fill = vlan_key_at(edges[i], other_vlan);
              default: fill = vlan_key_at(edges[i], vlan);
            endcase
            void'(issue(i % CLIENTS, OP_LEARN, fill, ((i + way) % 4 == 1 || (i + way) % 4 == 3) ? port : other_port,
                        MODE_CHECK));
          end
          stored.push_back(fill);
        end
        wait_idle(6000);
      end

      // Learn a fifth key into each full set, then send reserved ops to stored keys
      foreach (edges[i]) begin
        key = vlan_key_at(edges[i], other_vlan);
        void'(issue((i + 1) % CLIENTS, OP_LEARN, key, other_port, MODE_CHECK));
        stored.push_back(key);
      end
      wait_idle(4000);
      foreach (edges[i]) begin
        void'(issue((i + 2) % CLIENTS, 2'd2, stored[i], 12'h0, MODE_CHECK));
        void'(issue((i + 3) % CLIENTS, 2'd3, stored[edges.size() + i], 12'h0, MODE_CHECK));
      end
      wait_idle(4000);

      send_simple(COMMAND_FLUSH_VLAN, {4'h0, vlan}, MODE_CHECK);
      config_wait();
      foreach (stored[i])
        void'(issue((i + 4) % CLIENTS, OP_LOOKUP, stored[i], 12'h0, MODE_CHECK));
      wait_idle(4000);
      send_simple(COMMAND_FLUSH_PORT, {4'h0, port}, MODE_CHECK);
      config_wait();
      foreach (stored[i])
        void'(issue((i + 5) % CLIENTS, OP_LOOKUP, stored[i], 12'h0, MODE_CHECK));
      wait_idle(4000);
      check_set(edges[0]);
      check_set(edges[edges.size() - 1]);
    end
  endtask

  task automatic run_directed_config();
    logic [59:0] key;
    logic [59:0] keys[8];
    int          set;
    int          steps;
    logic [63:0] junk;
    int          watched[$];
    int          watched_counts[$];
    int          sweep_on;
    int          sweep_off;
    cycle_limit = 60000;
    config_out_percent = 40;

    $display("directed_config: WRITE new, overwrite and static");
    key = lone_key(-1);
    send_write(key, 12'h011, 1'b0, MODE_CHECK);
    config_wait();
    client_do(2, OP_LOOKUP, key, 12'h0);
    check_set(set_number(key));
    send_write(key, 12'h022, 1'b0, MODE_CHECK);
    config_wait();
    client_do(5, OP_LOOKUP, key, 12'h0);
    send_write(key, 12'h033, 1'b1, MODE_CHECK);
    config_wait();
    client_do(home_slice(key), OP_LEARN, key, 12'h044);
    client_do(0, OP_LEARN, key, 12'h045);
    check_set(set_number(key));
    send_write(key, 12'h055, 1'b0, MODE_CHECK);
    config_wait();
    client_do(1, OP_LEARN, key, 12'h066);
    check_set(set_number(key));

    $display("directed_config: DELETE");
    send_delete(key, MODE_CHECK);
    config_wait();
    client_do(3, OP_LOOKUP, key, 12'h0);
    send_delete(key, MODE_CHECK);
    config_wait();
    check_set(set_number(key));
    client_do(4, OP_LEARN, key, 12'h067);
    check_set(set_number(key));

    $display("directed_config: WRITE and DELETE on a set of four static entries");
    set = empty_set(-1);
    for (int k = 0; k < 5; k++)
      keys[k] = key_at(set);
    for (int k = 0; k < 4; k++)
      send_write(keys[k], 12'h0A0 + 12'(k), 1'b1, MODE_CHECK);
    config_wait();
    check_set(set);
    send_write(keys[4], 12'h0A4, 1'b0, MODE_CHECK);
    send_write(keys[4], 12'h0A5, 1'b1, MODE_CHECK);
    send_delete(keys[4], MODE_CHECK);
    config_wait();
    check_set(set);
    client_do(6, OP_LEARN, keys[4], 12'h0A6);
    send_write(keys[2], 12'h0B2, 1'b1, MODE_CHECK);
    send_write(keys[3], 12'h0B3, 1'b0, MODE_CHECK);
    send_write(keys[4], 12'h0B4, 1'b1, MODE_CHECK);
    config_wait();
    check_set(set);
    send_delete(keys[2], MODE_CHECK);
    config_wait();
    client_do(7, OP_LEARN, keys[3], 12'h0B5);
    check_set(set);

    $display("directed_config: READ of empty sets");
    for (int k = 0; k < 4; k++)
      check_set(empty_set(-1));

    $display("directed_config: SWEEP");
    send_simple(COMMAND_SWEEP, 16'h1234, MODE_CHECK);
    config_wait();
    send_simple(COMMAND_SWEEP, 16'h0000, MODE_CHECK);
    config_wait();
    sweep_sync(-1, steps);
    check_sweep_rate(1);

    $display("directed_config: FLUSH_PORT and FLUSH_VLAN");
    for (int k = 0; k < 3; k++)
      keys[k] = spread_key(2);
    client_do(0, OP_LEARN, keys[0], 12'h0DD);
    client_do(1, OP_LEARN, keys[1], 12'h0DE);
    send_write(keys[2], 12'h0DD, 1'b1, MODE_CHECK);
    config_wait();
    send_simple(COMMAND_FLUSH_PORT, 16'hF0DD, MODE_CHECK);
    config_wait();
    for (int k = 0; k < 3; k++)
      client_do(k + 2, OP_LOOKUP, keys[k], 12'h0);
    keys[3] = vlan_key(12'h0EE);
    keys[4] = vlan_key(12'h0EE);
    keys[5] = vlan_key(12'h0EF);
    client_do(5, OP_LEARN, keys[3], 12'h0F1);
    send_write(keys[4], 12'h0F2, 1'b1, MODE_CHECK);
    client_do(6, OP_LEARN, keys[5], 12'h0F3);
    config_wait();
    send_simple(COMMAND_FLUSH_VLAN, 16'h50EE, MODE_CHECK);
    config_wait();
    for (int k = 3; k < 6; k++)
      client_do(k, OP_LOOKUP, keys[k], 12'h0);

    $display("directed_config: unknown commands");
    junk = random.next();
    send_beat({4'h0, junk[59:0]}, 1, 1, MODE_CHECK);
    send_beat({4'h7, junk[59:0]}, 1, 1, MODE_CHECK);
    send_beat({4'hF, junk[59:0]}, 1, 1, MODE_CHECK);
    send_beat({4'h9, junk[59:0]}, 1, 0, MODE_CHECK);
    send_beat({4'h1, junk[59:0]}, 0, 1, MODE_CHECK);
    config_wait();

    $display("directed_config: early last");
    key = lone_key(-1);
    send_beat({COMMAND_WRITE, junk[59:13], 1'b1, 12'h0C1}, 1, 1, MODE_CHECK);
    send_beat({COMMAND_DELETE, junk[59:0]}, 1, 1, MODE_CHECK);
    config_wait();

    $display("directed_config: late last");
    send_beat(read_header(set_number(key), 0), 1, 0, MODE_CHECK);
    send_beat(junk, 0, 1, MODE_CHECK);
    send_beat({COMMAND_WRITE, junk[59:13], 1'b0, 12'h0C2}, 1, 0, MODE_CHECK);
    send_beat({4'h0, key}, 0, 0, MODE_CHECK);
    send_beat({4'h0, key}, 0, 1, MODE_CHECK);
    config_wait();
    client_do(0, OP_LOOKUP, key, 12'h0);
    client_do(1, OP_LEARN, keys[0], 12'h0CC);
    send_beat({COMMAND_FLUSH_PORT, 44'd0, 16'h00CC}, 1, 0, MODE_CHECK);
    send_beat({COMMAND_FLUSH_PORT, 44'd0, 16'h00CC}, 0, 1, MODE_CHECK);
    send_beat({COMMAND_SWEEP, 44'd0, 16'd1}, 1, 0, MODE_CHECK);
    send_beat({COMMAND_SWEEP, 44'd0, 16'd1}, 0, 1, MODE_CHECK);
    config_wait();
    client_do(2, OP_LOOKUP, keys[0], 12'h0);

    $display("directed_config: header inside an open packet");
    send_beat({COMMAND_WRITE, junk[59:13], 1'b1, 12'h0C3}, 1, 0, MODE_CHECK);
    send_read(set_number(key), 0, MODE_CHECK);
    config_wait();
    send_write(keys[1], 12'h0C4, 1'b0, MODE_CHECK);
    config_wait();
    send_beat({COMMAND_WRITE, junk[59:13], 1'b1, 12'h0C5}, 1, 0, MODE_CHECK);
    send_beat({COMMAND_DELETE, junk[59:0]}, 1, 0, MODE_CHECK);
    send_beat({4'h0, keys[1]}, 0, 1, MODE_CHECK);
    send_beat({COMMAND_DELETE, junk[59:0]}, 1, 0, MODE_CHECK);
    send_beat({COMMAND_WRITE, junk[59:13], 1'b1, 12'h0C6}, 1, 0, MODE_CHECK);
    send_beat({4'h0, key}, 0, 1, MODE_CHECK);
    config_wait();
    client_do(3, OP_LOOKUP, keys[1], 12'h0);
    client_do(4, OP_LOOKUP, key, 12'h0);
    check_set(set_number(key));

    $display("directed_config: long stall on cfg_out");
    config_out_percent = 0;
    send_read(set_number(key), 0, MODE_CHECK);
    idle_cycles(150);
    config_out_percent = 100;
    config_wait();
    send_read(set_number(keys[1]), 0, MODE_CHECK);
    config_wait();
    config_out_percent = 40;
    sweep_sync(-1, steps);
    check_sweep_rate(0);

    $display("directed_config: SWEEP pace on an idle block");
    watched = pick_watched(2, 0);
    foreach (watched[i])
      send_write(key_at(watched[i]), 12'h0E0 + 12'(i), 1'b0, MODE_CHECK);
    config_wait();
    send_simple(COMMAND_SWEEP, 16'd8, MODE_CHECK);
    config_wait();
    sweep_on = config_records.size() - 1;
    idle_cycles(3000);
    send_simple(COMMAND_SWEEP, 16'd0, MODE_CHECK);
    config_wait();
    sweep_off = config_records.size() - 1;
    // Expect a step exactly every 8 cycles while the interval holds
    sweep_sync(-1, steps);
    watched_counts.delete();
    foreach (watched[i])
      watched_counts.push_back(set_steps[watched[i]]);
    check_sweep_pace("directed_config", watched, watched_counts,
                     int'(config_records[sweep_off].start_cycle - config_records[sweep_on].answer_cycle) / 8,
                     int'(config_records[sweep_off].answer_cycle - config_records[sweep_on].start_cycle) / 8 + 1);

    $display("directed_config: FLUSH_PORT while the sweep runs at interval 1");
    for (int k = 0; k < 4; k++)
      keys[k] = spread_key(2);
    client_do(0, OP_LEARN, keys[0], 12'h0D7);
    client_do(5, OP_LEARN, keys[1], 12'h0D7);
    client_do(6, OP_LEARN, keys[2], 12'h0D8);
    send_write(keys[3], 12'h0D7, 1'b1, MODE_CHECK);
    config_wait();
    send_simple(COMMAND_SWEEP, 16'd1, MODE_CHECK);
    config_wait();
    send_simple(COMMAND_FLUSH_PORT, 16'h00D7, MODE_CHECK);
    config_wait_sent();
    wait_config_answer(config_records.size() - 1, FLUSH_BOUND, "FLUSH_PORT during the fastest sweep");
    config_wait();
    send_simple(COMMAND_SWEEP, 16'd0, MODE_CHECK);
    config_wait();
    for (int k = 0; k < 4; k++)
      client_do(k + 1, OP_LOOKUP, keys[k], 12'h0);
  endtask

  task automatic run_latency();
    int          remote_min;
    int          remote_max;
    int          local_min;
    int          local_max;
    logic [59:0] key;
    cycle_limit = 20000;
    remote_min = 1000;
    remote_max = 0;
    local_min = 1000;
    local_max = 0;

    // Keep Verilator from unrolling this loop. Unrolled, it copies the run once
    // for each client and home, and the build takes several times longer.
    /* verilator unroll_disable */
    for (int c = 0; c < CLIENTS; c++)
      for (int home = 0; home < CLIENTS; home++) begin
        key = lone_key(home);
        for (int op = 1; op >= 0; op--) begin
          int id;
          int latency;
          int expected;
          id = issue(c, 2'(op), key, 12'h300 + 12'(c * 8 + home), MODE_CHECK);
          wait_answer(id);
          idle_cycles(3);
          latency = int'(requests[id].answer_cycle - requests[id].start_cycle);
          expected = home == c ? 8 : 33;
          if (home == c) begin
            local_min = latency < local_min ? latency : local_min;
            local_max = latency > local_max ? latency : local_max;
          end else begin
            remote_min = latency < remote_min ? latency : remote_min;
            remote_max = latency > remote_max ? latency : remote_max;
          end
          if (latency != expected)
            fail($sformatf("client %0d, home slice %0d, op %0d: latency %0d cycles, expected %0d", c, home, op,
                           latency, expected));
        end
      end
    $display("latency: remote %0d to %0d cycles, local %0d to %0d cycles", remote_min, remote_max, local_min,
             local_max);
    $display("FIGURE idle_remote_latency_cycles %0d", remote_max);
    $display("FIGURE idle_local_latency_cycles %0d", local_max);
    bank_bursts();
  endtask

  // Offer learns that change nothing between lookups, back to back from the
  // local client of each bank. Such a learn writes nothing, so it takes no read
  // cycle from the requests behind it and every answer leaves one cycle after
  // the one before. The first answer takes the idle 8 cycles and the others 9,
  // because the response queue bypasses its places only while its output
  // register is empty. Each request is in a set of its own, so the set
  // interlock holds nothing back.
  task automatic bank_bursts();
    for (int slice = 0; slice < CLIENTS; slice++)
      for (int bank = 0; bank < 2; bank++) begin
        logic [59:0] stored[2];
        int          first;
        for (int k = 0; k < 2; k++) begin
          stored[k] = bank_key(slice, bank, 1);
          client_do(slice, OP_LEARN, stored[k], 12'h310 + 12'(k));
        end
        idle_cycles(4);
        first = requests.size();
        for (int k = 0; k < 8; k++) begin
          void'(issue(slice, OP_LEARN, stored[k % 2], 12'h310 + 12'(k % 2), MODE_CHECK));
          void'(issue(slice, OP_LOOKUP, bank_key(slice, bank, 1), 12'h0, MODE_CHECK));
        end
        for (int id = first; id < requests.size(); id++) begin
          int latency;
          int expected;
          wait_answer(id);
          latency = int'(requests[id].answer_cycle - requests[id].start_cycle);
          expected = id == first ? 8 : 9;
          if (latency != expected)
            fail($sformatf("burst on bank %0d of slice %0d: %s answered after %0d cycles, expected %0d", bank, slice,
                           request_text(id), latency, expected));
        end
        idle_cycles(3);
      end
    $display("latency: bursts of unchanged learns and lookups on all 16 banks answered in 8 and then 9 cycles");
  endtask

  // Sustained traffic of all clients; returns the window's rates
  task automatic measure(int warm, int window, output int total, output int slowest);
    int earlier[CLIENTS];
    idle_cycles(warm);
    for (int c = 0; c < CLIENTS; c++)
      earlier[c] = accepted[c];
    idle_cycles(window);
    total = 0;
    slowest = 1 << 30;
    for (int c = 0; c < CLIENTS; c++) begin
      int rate;
      rate = (accepted[c] - earlier[c]) * 1000 / window;
      total += accepted[c] - earlier[c];
      slowest = rate < slowest ? rate : slowest;
      $display("client %0d: %0d requests per 1000 cycles", c, rate);
    end
    total = total * 1000 / window;
  endtask

  task automatic run_workload();
    int total;
    int slowest;
    cycle_limit = 30000;
    foreach (ready_percent[c])
      ready_percent[c] = 100;
    give_keys(256, 4);
    traffic_on = 1;
    $display("workload: 1000 cycles of warm-up, then 4000 measured");
    measure(1000, 4000, total, slowest);
    traffic_on = 0;
    $display("FIGURE requests_per_kcycle %0d", total);
    $display("FIGURE slowest_client_requests_per_kcycle %0d", slowest);
    if (total < 1800)
      fail($sformatf("sustained rate %0d requests per 1000 cycles, below 1800", total));
    if (slowest < 200)
      fail($sformatf("slowest client %0d requests per 1000 cycles, below 200", slowest));
  endtask

  // Check the hot key's answers against every order the interface allows
  task automatic check_hot_key(int set);
    int          first;
    int          misses;
    int          stored;
    int          way;
    logic [75:0] observed[4];
    logic [11:0] dest;
    bit          possible;
    first = -1;
    misses = 0;
    foreach (hot_requests[i]) begin
      int id;
      id = hot_requests[i];
      if (requests[id].op == OP_LEARN) begin
        if (requests[id].response[16:15] != STATUS_OK || requests[id].response[11:0] != requests[id].port)
          fail($sformatf("hot learn answered %s for %s", response_text(requests[id].response), request_text(id)));
        if (!requests[id].response[17]) begin
          misses++;
          first = id;
        end
      end
    end
    if (misses != 1) begin
      fail($sformatf("%0d learns of the hot key answered as misses, expected exactly one", misses));
      return;
    end

    // Nothing sees the key before its first learn
    foreach (hot_requests[i]) begin
      int id;
      id = hot_requests[i];
      if (id == first)
        continue;
      if (requests[id].response[17] && (requests[id].answer_cycle < requests[first].start_cycle
          || (requests[id].client == requests[first].client && requests[id].start_cycle < requests[first].start_cycle)))
        fail($sformatf("%s saw the hot key before the learn that stored it (%s)", request_text(id), request_text(first)));
      if (requests[id].op == OP_LOOKUP && !requests[id].response[17] && (requests[id].start_cycle > requests[first].answer_cycle
          || (requests[id].client == requests[first].client && requests[id].start_cycle > requests[first].start_cycle)))
        fail($sformatf("%s missed the hot key after it was stored", request_text(id)));
    end

    // A lookup hit names a learn that can be the latest before it: none of
    // another port was surely served between them.
    foreach (hot_requests[i]) begin
      int     id;
      int     previous;
      longint latest_other;
      id = hot_requests[i];
      if (requests[id].op != OP_LOOKUP || !requests[id].response[17])
        continue;
      previous = -1;
      latest_other = -1;
      foreach (hot_requests[j]) begin
        int learn;
        learn = hot_requests[j];
        if (requests[learn].op != OP_LEARN)
          continue;
        if (requests[learn].client == requests[id].client && requests[learn].start_cycle < requests[id].start_cycle)
          previous = learn;
        if (requests[learn].port != requests[id].response[11:0] && requests[learn].answer_cycle < requests[id].start_cycle
            && requests[learn].start_cycle > latest_other)
          latest_other = requests[learn].start_cycle;
      end
      possible = 0;
      foreach (hot_requests[j]) begin
        int learn;
        bit ok;
        learn = hot_requests[j];
        if (requests[learn].op != OP_LEARN || requests[learn].port != requests[id].response[11:0])
          continue;
        ok = requests[learn].start_cycle <= requests[id].answer_cycle && requests[learn].answer_cycle >= latest_other;
        if (requests[learn].client == requests[id].client && requests[learn].start_cycle > requests[id].start_cycle)
          ok = 0;
        if (previous >= 0 && requests[previous].port != requests[learn].port
            && requests[learn].answer_cycle < requests[previous].start_cycle)
          ok = 0;
        possible |= ok;
      end
      if (!possible)
        fail($sformatf("%s answered %s, which no order of the learns explains", request_text(id),
                       response_text(requests[id].response)));
    end

    // The key is stored once, by the last learn served
    stored = 0;
    way = -1;
    for (int w = 0; w < 4; w++) begin
      config_read(set, w, observed[w]);
      if (observed[w][60] && observed[w][59:0] == hot_key) begin
        stored++;
        way = w;
      end else if (observed[w] != 76'd0) begin
        fail($sformatf("hot set way %0d holds %h", w, observed[w]));
      end
    end
    if (stored != 1) begin
      fail($sformatf("hot key stored %0d times", stored));
      return;
    end
    dest = observed[way][75:64];
    if (observed[way][63:61] != 3'b000)
      fail($sformatf("hot key entry %h is not dynamic with age 0", observed[way]));
    begin
      longint latest_other;
      latest_other = -1;
      foreach (hot_requests[k])
        if (requests[hot_requests[k]].op == OP_LEARN && requests[hot_requests[k]].port != dest
            && requests[hot_requests[k]].start_cycle > latest_other)
          latest_other = requests[hot_requests[k]].start_cycle;
      possible = 0;
      foreach (hot_requests[j])
        if (requests[hot_requests[j]].op == OP_LEARN && requests[hot_requests[j]].port == dest
            && requests[hot_requests[j]].answer_cycle >= latest_other)
          possible = 1;
    end
    if (!possible)
      fail($sformatf("hot key ends on port %h, which cannot be the last learn served", dest));
    model.store(set * 4 + way, hot_key, dest, 1'b0);
    for (int c = 0; c < CLIENTS; c++)
      client_do(c, OP_LOOKUP, hot_key, 12'h0);
  endtask

  task automatic run_hotspot();
    int set;
    int slowest;
    int earlier[CLIENTS];
    cycle_limit = 30000;
    foreach (ready_percent[c])
      ready_percent[c] = 90;
    set = empty_set(5);
    hot_key = key_at(set);
    give_keys(64, 4);
    hot_percent = 45;
    hot_lookup_percent = 20;
    traffic_on = 1;
    slowest = 1 << 30;
    $display("hotspot: eight clients learn key %h in slice 5, with background traffic", hot_key);
    for (int window = 0; window < 8; window++) begin
      for (int c = 0; c < CLIENTS; c++)
        earlier[c] = answered[c];
      idle_cycles(500);
      for (int c = 0; c < CLIENTS; c++) begin
        int count;
        count = answered[c] - earlier[c];
        slowest = count < slowest ? count : slowest;
        if (count == 0)
          fail($sformatf("client %0d got no response in window %0d of 500 cycles", c, window));
      end
    end
    traffic_on = 0;
    hot_percent = 0;
    wait_idle(10000);
    $display("hotspot: %0d requests on the hot key", hot_requests.size());
    $display("FIGURE hotspot_slowest_client_responses_per_500_cycles %0d", slowest);
    check_hot_key(set);
    starve_ring();
  endtask

  // Slices in the order in which both rings pass them
  localparam int RING_ORDER[CLIENTS] = '{0, 2, 4, 6, 7, 5, 3, 1};

  // A key whose home is a given slice
  function automatic logic [59:0] home_key(int slice);
    return key_at(slice * 512 + random.below(512));
  endfunction

  // Offer one remote lookup from each client with the block idle, and expect the
  // idle latency exactly. A reservation mark left on the ring holds injections.
  task automatic idle_probe(string where);
    for (int position = 0; position < CLIENTS; position++) begin
      int c;
      int id;
      int latency;
      c = RING_ORDER[position];
      idle_cycles(1 + random.below(24));
      id = issue(c, OP_LOOKUP, home_key(RING_ORDER[(position + 1) % CLIENTS]), 12'h0, MODE_CHECK);
      wait_answer(id);
      latency = int'(requests[id].answer_cycle - requests[id].start_cycle);
      if (latency != 33)
        fail($sformatf("%s: idle remote lookup of client %0d took %0d cycles, expected 33", where, c, latency));
    end
  endtask

  // Starve each slice in turn. Every client but the home's learns keys of one
  // bank of the next slice on the ring with random ports, so nearly every learn
  // writes and the bank takes one request every two cycles. The ring backs up
  // through the slice just before the home, which then sees transit in every
  // cycle and injects only into the slots that its reservation empties. Shared
  // fairly, the 112 requests that seven clients can hold take about 224 cycles,
  // and the bound of 500 leaves room for the reservation itself. A slice that
  // never reserves waits for the whole phase.
  localparam int STARVE_CYCLES = 900;
  localparam int STARVE_BOUND = 500;

  task automatic starve_ring();
    foreach (ready_percent[c])
      ready_percent[c] = 100;
    traffic_learn_percent = 100;
    traffic_port_percent = 0;
    traffic_mode = MODE_CHECK;
    for (int position = 0; position < CLIENTS; position++) begin
      int starved;
      int home;
      int first;
      int late;
      int longest[CLIENTS];
      starved = RING_ORDER[position];
      home = RING_ORDER[(position + 1) % CLIENTS];
      for (int c = 0; c < CLIENTS; c++) begin
        client_keys[c].delete();
        longest[c] = 0;
        if (c != home)
          for (int k = 0; k < 16; k++)
            client_keys[c].push_back(bank_key(home, position % 2, 3));
      end

      // Saturate the bank, then drain
      first = requests.size();
      traffic_on = 1;
      idle_cycles(STARVE_CYCLES);
      traffic_on = 0;
      wait_idle(10000);

      // Check that every client was served
      late = 0;
      for (int id = first; id < requests.size(); id++) begin
        int c;
        int latency;
        c = requests[id].client;
        latency = int'(requests[id].answer_cycle - requests[id].start_cycle);
        longest[c] = latency > longest[c] ? latency : longest[c];
        if (latency > STARVE_BOUND) begin
          late++;
          if (late <= 3)
            fail($sformatf("hotspot: %s answered after %0d cycles with bank %0d of slice %0d saturated, at most %0d expected",
                           request_text(id), latency, position % 2, home, STARVE_BOUND));
        end
      end
      $display("hotspot: bank %0d of slice %0d saturated, longest wait of slice %0d %0d cycles, of all %0d", position % 2,
               home, starved, longest[starved], longest.max()[0]);
      idle_probe($sformatf("after saturating bank %0d of slice %0d", position % 2, home));
    end
  endtask

  function automatic int first_learner(int ids[$]);
    foreach (ids[i])
      if (requests[ids[i]].op == OP_LEARN && !requests[ids[i]].response[17])
        return requests[ids[i]].client;
    return -1;
  endfunction

  function automatic string config_summary(int config_ids[$]);
    string text;
    text = "";
    foreach (config_ids[i])
      text = {text, $sformatf(" %s found %0d", config_records[config_ids[i]].command.header[63:60] == COMMAND_WRITE
                                               ? "WRITE" : "DELETE", config_records[config_ids[i]].beats[0][0])};
    return text;
  endfunction

  // Serialization check of one key's round
  task automatic check_round(logic [59:0] key, int ids[$], int config_ids[$]);
    fdb_key_checker order_check;
    key_op_t        op;
    logic [75:0]    observed[4];
    int             stored;
    int             misses;
    int             learns;
    int             set;
    order_check = new();
    misses = 0;
    learns = 0;
    foreach (ids[i]) begin
      int id;
      id = ids[i];
      op.stream = requests[id].client;
      op.kind = requests[id].op == OP_LEARN ? KIND_LEARN : KIND_LOOKUP;
      op.port = requests[id].port;
      op.is_static = 1'b0;
      op.vlan_match = 1'b0;
      op.start_cycle = requests[id].start_cycle;
      op.end_cycle = requests[id].answer_cycle;
      op.hit = requests[id].response[17];
      op.status = 4'(requests[id].response[16:15]);
      op.dest = requests[id].response[11:0];
      op.found = 1'b0;
      order_check.add(op);
      if (requests[id].op == OP_LEARN && !requests[id].response[17] && requests[id].response[16:15] == STATUS_OK)
        misses++;
      if (requests[id].op == OP_LEARN)
        learns++;
    end
    foreach (config_ids[i]) begin
      int id;
      id = config_ids[i];
      op.stream = CONFIG_STREAM;
      op.kind = config_records[id].command.header[63:60] == COMMAND_WRITE ? KIND_WRITE : KIND_DELETE;
      op.port = config_records[id].command.header[11:0];
      op.is_static = config_records[id].command.header[12];
      op.vlan_match = 1'b0;
      op.start_cycle = config_records[id].start_cycle;
      op.end_cycle = config_records[id].answer_cycle;
      op.hit = 1'b0;
      op.status = config_records[id].beats[0][59:56];
      op.dest = 12'd0;
      op.found = config_records[id].beats[0][0];
      order_check.add(op);
    end
    if (config_ids.size() == 0 && misses != (learns > 0 ? 1 : 0))
      fail($sformatf("key %h: %0d of %0d learns answered as misses", key, misses, learns));

    // Final entry from the four ways of the set
    set = set_number(key);
    stored = 0;
    for (int way = 0; way < 4; way++) begin
      config_read(set, way, observed[way]);
      if (observed[way][60] && observed[way][59:0] == key) begin
        stored++;
        if (observed[way][63:62] != 2'd0)
          fail($sformatf("key %h stored with age %0d", key, observed[way][63:62]));
        order_check.set_final(1'b1, observed[way][61], observed[way][75:64]);
        model.entries[set * 4 + way] = {1'b0, observed[way]};
      end else if (observed[way][60]) begin
        fail($sformatf("set of key %h holds another key at way %0d: %h", key, way, observed[way]));
      end
    end
    if (stored == 0)
      order_check.set_final(1'b0, 1'b0, 12'd0);
    $display("key %h: %0d requests, %0d configuration packets, first learn from client %0d, answers%s, final %s",
             key, ids.size(), config_ids.size(), first_learner(ids), config_summary(config_ids),
             stored == 1 ? $sformatf("stored on port %h static %0d", order_check.final_dest, order_check.final_static)
                         : "absent");
    if (stored > 1)
      fail($sformatf("key %h stored %0d times", key, stored));
    else if (!order_check.check()) begin
      fail($sformatf("key %h: %s", key, order_check.reason));
      foreach (order_check.ops[i])
        $display("  stream %0d kind %0d port %h static %0d taken %0d answered %0d: hit %0d status %0d dest %h found %0d",
                 order_check.ops[i].stream, order_check.ops[i].kind, order_check.ops[i].port, order_check.ops[i].is_static,
                 order_check.ops[i].start_cycle, order_check.ops[i].end_cycle, order_check.ops[i].hit, order_check.ops[i].status,
                 order_check.ops[i].dest, order_check.ops[i].found);
      if (stored == 1)
        $display("  final entry %h", order_check.final_dest);
    end
  endtask

  // Pick count distinct clients
  function automatic void pick_clients(int count, ref int chosen[$]);
    int order[CLIENTS];
    foreach (order[c])
      order[c] = c;
    for (int c = CLIENTS - 1; c > 0; c--) begin
      int other;
      int swap;
      other = random.below(c + 1);
      swap = order[c];
      order[c] = order[other];
      order[other] = swap;
    end
    chosen.delete();
    for (int c = 0; c < count; c++)
      chosen.push_back(order[c]);
  endfunction

  task automatic run_collide();
    logic [59:0] keys[$];
    int          round_ids[$][$];
    int          none[$];
    cycle_limit = 30000;
    for (int round = 0; round < 16; round++) begin
      logic [59:0] key;
      int          chosen[$];
      int          ids[$];
      key = lone_key(-1);
      keys.push_back(key);
      pick_clients(3 + random.below(6), chosen);
      foreach (chosen[i]) begin
        int c;
        int count;
        c = chosen[i];
        ready_percent[c] = 60 + random.below(41);
        hold_until[c] = cycle + 1 + random.below(8);
        count = 1 + random.below(3);
        for (int k = 0; k < count; k++)
          ids.push_back(issue(c, random.chance(60) ? OP_LEARN : OP_LOOKUP, key, 12'h400 + 12'(c * 4 + k),
                              MODE_RECORD));
      end
      wait_idle(5000);
      round_ids.push_back(ids);
      $display("cycle %0d: collide round %0d, %0d clients, %0d requests", cycle, round, chosen.size(), ids.size());
    end
    foreach (ready_percent[c])
      ready_percent[c] = 100;
    foreach (keys[round])
      check_round(keys[round], round_ids[round], none);
  endtask

  task automatic run_config_race();
    logic [59:0] keys[$];
    int          round_ids[$][$];
    int          round_config[$][$];
    cycle_limit = 40000;
    for (int round = 0; round < 12; round++) begin
      logic [59:0] key;
      int          ids[$];
      int          config_ids[$];
      key = lone_key(-1);
      keys.push_back(key);
      for (int phase = 0; phase < 2; phase++) begin
        int chosen[$];
        int spread;
        spread = 10 + random.below(30);
        pick_clients(3, chosen);
        foreach (chosen[i]) begin
          int c;
          c = chosen[i];
          hold_until[c] = cycle + 1 + random.below(spread) + (phase == 0 ? random.below(40) : 0);
          ids.push_back(issue(c, OP_LEARN, key, 12'h500 + 12'(c * 16 + round), MODE_RECORD));
          if (random.chance(50))
            ids.push_back(issue(c, OP_LOOKUP, key, 12'h0, MODE_RECORD));
        end
        config_hold_until = cycle + 1 + random.below(spread);
        if (phase == 0)
          send_write(key, 12'h600 + 12'(round), random.below(4) != 0, MODE_RECORD);
        else
          send_delete(key, MODE_RECORD);
        wait_idle(5000);
        config_ids.push_back(config_records.size() - 1);
      end
      round_ids.push_back(ids);
      round_config.push_back(config_ids);
      $display("cycle %0d: config race round %0d, %0d client requests", cycle, round, ids.size());
    end
    foreach (keys[round])
      check_round(keys[round], round_ids[round], round_config[round]);
  endtask

  // Read entries while the traffic runs, then check each answer against the
  // versions that its entry went through. The reads go to the sets of the keys
  // of the first readers clients, and now and then anywhere.
  task automatic reads_during_traffic(int cycles, int readers = CLIENTS);
    int reads;
    int bad;
    int first;
    first = config_records.size();
    history_on = 1;
    traffic_on = 1;
    reads = 0;
    for (int t = 0; t < cycles; t++) begin
      if (config_send.size() == 0 && !config_holding) begin
        int          choice;
        logic [59:0] key;
        choice = random.below(100);
        key = client_keys[random.below(readers)][random.below(client_keys[0].size())];
        if (choice < 70)
          send_read(set_number(key), 0, MODE_RECORD);
        else if (choice < 85)
          send_read(set_number(key), 1 + random.below(3), MODE_RECORD);
        else
          send_read(random.below(SETS), random.below(4), MODE_RECORD);
        reads++;
      end
      @(posedge clk);
    end
    traffic_on = 0;
    wait_idle(10000);
    if (config_records.size() - first != reads)
      fail($sformatf("%0d reads sent, %0d answered", reads, config_records.size() - first));
    bad = 0;
    for (int id = first; id < config_records.size(); id++) begin
      logic [63:0] header;
      int          set;
      int          way;
      logic [75:0] value;
      header = config_records[id].command.header;
      set = int'({header[15:13], header[12], header[11:4]});
      way = int'(header[1:0]);
      value = {config_records[id].beats[2][11:0], config_records[id].beats[1]};
      if (config_records[id].beats[0][59:56] != CONFIG_OK || config_records[id].beats[2][63:12] != 52'd0
          || !history.agrees(set * 4 + way, value, config_records[id].start_cycle, config_records[id].answer_cycle)) begin
        bad++;
        if (bad <= 5)
          fail($sformatf("READ of set %0d way %0d taken at %0d, answered at %0d, returned %h, never the entry's state then",
                         set, way, config_records[id].start_cycle, config_records[id].answer_cycle, value));
      end
    end
    if (readers == CLIENTS)
      $display("FIGURE config_reads_answered %0d", config_records.size() - first);
    else
      $display("%0d reads of the sets of the first %0d clients answered", config_records.size() - first, readers);
  endtask

  task automatic run_config_read_load();
    cycle_limit = 30000;
    foreach (ready_percent[c])
      ready_percent[c] = 95;
    config_out_percent = 80;
    for (int c = 0; c < CLIENTS; c++)
      for (int k = 0; k < 96; k++)
        client_keys[c].push_back(lone_key(-1));
    $display("config_read_load: reads of entries during 8000 cycles of traffic");
    reads_during_traffic(8000);
  endtask

  // Slow takers on every port, so that clients sit at 16 outstanding and the
  // response queues and rings stay full
  task automatic run_backpressure();
    int at_limit[CLIENTS];
    cycle_limit = 40000;
    foreach (at_limit[c])
      at_limit[c] = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      ready_percent[c] = 10 + 10 * c;
      for (int k = 0; k < 64; k++)
        client_keys[c].push_back(lone_key(-1));
    end
    config_out_percent = 20;
    $display("backpressure: response ready 10 to 80 percent, cfg_out ready 20 percent, 4000 cycles");
    fork
      reads_during_traffic(4000);
      for (int t = 0; t < 4000; t++) begin
        @(posedge clk);
        for (int c = 0; c < CLIENTS; c++)
          at_limit[c] += outstanding[c].size() == 16;
      end
    join
    for (int c = 0; c < CLIENTS; c++) begin
      $display("client %0d: %0d requests answered, 16 outstanding in %0d cycles", c, answered[c], at_limit[c]);
      if (at_limit[c] == 0)
        fail($sformatf("client %0d never reached 16 outstanding", c));
    end
    home_backup();
  endtask

  // Slice 1 answers clients 2 to 7 through slice 0 at the full rate of the
  // response ring, while clients 0 and 1 keep bank 1 of slice 0 busy and
  // configuration reads go to that bank. Slice 0 then injects only in reserved
  // slots, and the results and read answers of that bank wait.
  task automatic home_backup();
    int first;
    int longest;
    foreach (ready_percent[c])
      ready_percent[c] = 100;
    config_out_percent = 100;
    traffic_learn_percent = 30;
    for (int c = 0; c < CLIENTS; c++) begin
      client_keys[c].delete();
      for (int k = 0; k < 32; k++)
        client_keys[c].push_back(c < 2 ? bank_key(0, 1, 3) : bank_key(1, random.below(2), 3));
    end
    first = requests.size();
    $display("backpressure: clients 0 and 1 on bank 1 of slice 0, clients 2 to 7 on slice 1, reads of bank 1");
    reads_during_traffic(3000, 2);
    longest = 0;
    for (int id = first; id < requests.size(); id++)
      if (requests[id].client == 1 && requests[id].answer_cycle - requests[id].start_cycle > longest)
        longest = int'(requests[id].answer_cycle - requests[id].start_cycle);
    for (int c = 0; c < CLIENTS; c++)
      $display("client %0d: %0d requests answered in all", c, answered[c]);
    $display("backpressure: client 1 waited at most %0d cycles for an answer from slice 0", longest);
  endtask

  // Flushes and a slow sweep during traffic. Each key is alone in its set and
  // used by one client, and a flush reaches each entry once at some moment
  // between its packet and its answer. The sweep's interval keeps every set
  // below four steps, so it never removes an entry here.
  task automatic run_flush_race();
    logic [11:0] port;
    logic [11:0] vlan;
    int          flushes[$];
    int          key_ops[logic [59:0]][$];
    int          restored;
    cycle_limit = 40000;
    port = 12'h3C3;
    vlan = 12'h5A5;
    foreach (ready_percent[c])
      ready_percent[c] = 90;
    for (int c = 0; c < CLIENTS; c++)
      for (int k = 0; k < 12; k++)
        client_keys[c].push_back(k % 2 == 0 ? lone_key(-1) : lone_vlan_key(vlan));
    traffic_mode = MODE_RECORD;
    traffic_port = port;
    traffic_port_percent = 50;
    traffic_learn_percent = 40;
    send_simple(COMMAND_SWEEP, 16'd4, MODE_CHECK);
    config_wait();
    traffic_on = 1;
    $display("flush_race: FLUSH_PORT %h and FLUSH_VLAN %h during traffic", port, vlan);
    idle_cycles(300);
    send_simple(COMMAND_FLUSH_PORT, 16'(port), MODE_RECORD);
    config_wait();
    flushes.push_back(config_records.size() - 1);
    idle_cycles(150);
    send_simple(COMMAND_FLUSH_VLAN, 16'(vlan), MODE_RECORD);
    config_wait();
    flushes.push_back(config_records.size() - 1);
    idle_cycles(150);
    send_simple(COMMAND_FLUSH_PORT, 16'(port), MODE_RECORD);
    config_wait();
    flushes.push_back(config_records.size() - 1);
    traffic_on = 0;
    wait_idle(10000);
    send_simple(COMMAND_SWEEP, 16'd0, MODE_CHECK);
    config_wait();
    for (int c = 0; c < CLIENTS; c++)
      foreach (client_keys[c][k])
        void'(issue(c, OP_LOOKUP, client_keys[c][k], 12'h0, MODE_RECORD));
    wait_idle(5000);
    foreach (flushes[i])
      $display("flush %0d: taken at %0d, answered at %0d", i, config_records[flushes[i]].start_cycle,
               config_records[flushes[i]].answer_cycle);

    // Check each key against every placement of the flushes
    foreach (requests[id])
      key_ops[requests[id].key].push_back(id);
    restored = 0;
    foreach (key_ops[key]) begin
      fdb_key_checker order_check;
      key_op_t        op;
      int             ids[$];
      order_check = new();
      ids = key_ops[key];
      foreach (ids[i]) begin
        int id;
        id = ids[i];
        op.stream = requests[id].client;
        op.kind = requests[id].op == OP_LEARN ? KIND_LEARN : KIND_LOOKUP;
        op.port = requests[id].port;
        op.is_static = 1'b0;
        op.vlan_match = 1'b0;
        op.start_cycle = requests[id].start_cycle;
        op.end_cycle = requests[id].answer_cycle;
        op.hit = requests[id].response[17];
        op.status = 4'(requests[id].response[16:15]);
        op.dest = requests[id].response[11:0];
        op.found = 1'b0;
        order_check.add(op);
        if (i > 0 && requests[id].op == OP_LEARN && !requests[id].response[17])
          restored++;
      end
      foreach (flushes[i]) begin
        int id;
        id = flushes[i];
        op.stream = CONFIG_STREAM;
        op.kind = config_records[id].command.header[63:60] == COMMAND_FLUSH_PORT ? KIND_FLUSH_PORT : KIND_FLUSH_VLAN;
        op.port = config_records[id].command.header[11:0];
        op.is_static = 1'b0;
        op.vlan_match = key[59:48] == config_records[id].command.header[11:0];
        op.start_cycle = config_records[id].start_cycle;
        op.end_cycle = config_records[id].answer_cycle;
        op.hit = 1'b0;
        op.status = CONFIG_OK;
        op.dest = 12'd0;
        op.found = 1'b0;
        order_check.add(op);
      end
      if (!order_check.check()) begin
        fail($sformatf("key %h: %s", key, order_check.reason));
        foreach (ids[i])
          $display("  %s answered at %0d: %s", request_text(ids[i]), requests[ids[i]].answer_cycle,
                   response_text(requests[ids[i]].response));
      end
    end
    $display("flush_race: %0d keys checked, %0d learns stored a key again after it was removed", key_ops.num(),
             restored);
    if (restored == 0)
      fail("no flush removed an entry that was learned again");
    saturated_flush();
  endtask

  // Flush and sweep while each client keeps one bank of its own slice busy, so
  // that its local queue stays full and maintenance gets only its guaranteed
  // cycles. Traffic ports never match the flushed port, so every answer is exact.
  task automatic saturated_flush();
    logic [11:0] port;
    logic [59:0] victims[$];
    set_list_t   watched[2];
    int          steps[$];
    int          sweep_on;
    int          sweep_off;
    int          flush;
    int          fewest;
    int          most;
    int          earlier[CLIENTS];
    port = 12'hE3C;
    foreach (ready_percent[c])
      ready_percent[c] = 100;
    config_out_percent = 100;
    traffic_mode = MODE_CHECK;
    traffic_port_percent = 0;
    traffic_port_mask = 12'h7FF;
    traffic_learn_percent = 50;

    // Place watched sets, flush victims and each client's keys
    watched[0] = pick_watched(0, 0);
    watched[1] = pick_watched(1, 1);
    for (int b = 0; b < 2; b++)
      foreach (watched[b][i])
        send_write(key_at(watched[b][i]), 12'h0F0 + 12'(i), 1'b0, MODE_CHECK);
    for (int c = 0; c < CLIENTS; c++) begin
      victims.push_back(bank_key(c, c % 2, 3));
      void'(issue(c, OP_LEARN, victims[c], port, MODE_CHECK));
      client_keys[c].delete();
      for (int k = 0; k < 40; k++)
        client_keys[c].push_back(bank_key(c, c % 2, 3));
    end
    victims.push_back(bank_key(3, 0, 3));
    send_write(victims[CLIENTS], port, 1'b1, MODE_CHECK);
    config_wait();
    wait_idle(5000);

    // Saturate, then sweep for as long as the flush runs
    $display("flush_race: each client keeps bank (client %% 2) of its own slice busy, sweep at interval 16");
    traffic_on = 1;
    idle_cycles(200);
    send_simple(COMMAND_SWEEP, 16'd16, MODE_CHECK);
    config_wait();
    sweep_on = config_records.size() - 1;
    foreach (earlier[c])
      earlier[c] = accepted[c];
    send_simple(COMMAND_FLUSH_PORT, 16'(port), MODE_CHECK);
    config_wait_sent();
    flush = config_records.size() - 1;
    wait_config_answer(flush, FLUSH_BOUND, "FLUSH_PORT on busy banks");
    if (config_records[flush].answer_cycle < 0)
      traffic_on = 0;
    config_wait();
    send_simple(COMMAND_SWEEP, 16'd0, MODE_CHECK);
    config_wait();
    sweep_off = config_records.size() - 1;
    traffic_on = 0;
    for (int c = 0; c < CLIENTS; c++)
      $display("client %0d: %0d requests per 1000 cycles during the sweep", c, (accepted[c] - earlier[c]) * 1000
               / int'(config_records[sweep_off].start_cycle - config_records[sweep_on].answer_cycle));
    wait_idle(10000);

    // Check the sweep pace. A sweep step holds the slot until its grant, within
    // 8 cycles, and leaves it within 2 more. One walk step can then hold the
    // slot as long again, and a step that falls due waits only for the
    // operation in the slot, so steps come every 16 to 20 cycles.
    fewest = int'(config_records[sweep_off].start_cycle - config_records[sweep_on].answer_cycle) / 20;
    most = int'(config_records[sweep_off].answer_cycle - config_records[sweep_on].start_cycle) / 16 + 1;
    for (int b = 0; b < 2; b++) begin
      watched_steps(watched[b], steps);
      check_sweep_pace($sformatf("flush_race slice %0d bank %0d", b, b), watched[b], steps, fewest, most);
    end

    // Check the flush
    foreach (victims[i])
      client_do(i % CLIENTS, OP_LOOKUP, victims[i], 12'h0);
  endtask

  task automatic run_reset_traffic();
    int          stored[$];
    int          first_ids[$];
    bit          was_holding[CLIENTS];
    logic [59:0] learned[$];
    cycle_limit = 20000;
    foreach (ready_percent[c])
      ready_percent[c] = 90;
    give_keys(32, 4);
    traffic_on = 1;
    idle_cycles(700);
    send_read(set_number(client_keys[0][0]), 0, MODE_RECORD);
    idle_cycles(8);
    traffic_on = 0;
    for (int c = 0; c < CLIENTS; c++)
      send_queue[c].delete();
    foreach (model.entries[i])
      if (model.entries[i].valid) begin
        stored.push_back(i);
        learned.push_back(model.entries[i].key);
      end
    $display("reset_traffic: rst_n low for 8 cycles at cycle %0d with %0d entries stored", cycle + 1, stored.size());
    reset_request = 8;
    @(posedge clk);
    @(posedge clk);
    for (int c = 0; c < CLIENTS; c++) begin
        was_holding[c] = holding[c];
        first_ids.push_back(issue(c, OP_LEARN, lone_key(-1), 12'h700 + 12'(c), MODE_CHECK));
    end
    wait_ready();
    foreach (first_ids[i])
      if (!was_holding[i] && requests[first_ids[i]].offer_cycle != reset_high_cycle)
        fail($sformatf("request of client %0d first offered at %0d, not in the first cycle after rst_n rose (%0d)", i,
                       requests[first_ids[i]].offer_cycle, reset_high_cycle));
    wait_idle(5000);
    foreach (first_ids[i])
      if (!requests[first_ids[i]].answered)
        fail($sformatf("first request of client %0d after reset not answered", i));

    $display("reset_traffic: table must be empty of the %0d entries stored before reset", stored.size());
    foreach (stored[i])
      if (i < 24)
        send_read(stored[i] / 4, stored[i] % 4, MODE_CHECK);
    config_wait();
    foreach (learned[i])
      if (i < 64)
        void'(issue(i % CLIENTS, OP_LOOKUP, learned[i], 12'h0, MODE_CHECK));
    wait_idle(5000);
  endtask

  task automatic run_reset_config();
    logic [59:0] key;
    logic [59:0] other;
    logic [63:0] junk;
    int          answers;
    cycle_limit = 20000;
    config_out_percent = 70;
    key = lone_key(-1);
    other = lone_key(-1);
    junk = random.next();

    $display("reset_config: sweep running at reset");
    send_simple(COMMAND_SWEEP, 16'd1, MODE_CHECK);
    config_wait();

    $display("reset_config: reset between a WRITE header and its key beat");
    answers = config_answers;
    send_beat({COMMAND_WRITE, junk[59:13], 1'b1, 12'h0AB}, 1, 0, MODE_CHECK);
    config_wait_sent();
    config_hold_until = cycle + 1000000;
    send_beat({COMMAND_READ, key}, 0, 1, MODE_CHECK);
    reset_request = 8;
    idle_cycles(3);
    config_hold_until = 0;
    wait_ready();
    config_wait_sent();
    idle_cycles(200);
    if (config_answers != answers)
      fail("a beat continued after reset was answered");
    check_set(set_number(key));
    client_do(0, OP_LOOKUP, key, 12'h0);

    $display("reset_config: reset with an answer pending");
    send_write(other, 12'h0AC, 1'b0, MODE_CHECK);
    config_wait_sent();
    reset_request = 8;
    idle_cycles(3);
    wait_ready();
    idle_cycles(100);
    send_simple(COMMAND_SWEEP, 16'd0, MODE_CHECK);
    config_wait();
    client_do(1, OP_LOOKUP, other, 12'h0);

    $display("reset_config: reset inside a packet that continues with two beats");
    send_beat({COMMAND_WRITE, junk[59:13], 1'b0, 12'h0AD}, 1, 0, MODE_CHECK);
    config_wait_sent();
    config_hold_until = cycle + 1000000;
    send_beat({COMMAND_FLUSH_PORT, other}, 0, 0, MODE_CHECK);
    send_beat({COMMAND_SWEEP, 44'd0, 16'd1}, 0, 1, MODE_CHECK);
    reset_request = 8;
    idle_cycles(3);
    config_hold_until = 0;
    wait_ready();
    config_wait_sent();
    idle_cycles(200);
    send_write(other, 12'h0AE, 1'b1, MODE_CHECK);
    config_wait();
    check_set(set_number(other));
    client_do(2, OP_LEARN, other, 12'h0AF);

    $display("reset_config: no sweep after reset");
    client_do(3, OP_LEARN, key, 12'h0B0);
    idle_cycles(600);
    check_set(set_number(key));
  endtask

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()));
    model = new();
    framer = new();
    history = new();
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    wait_ready();
    $display("cycle %0d: clear done, starting %s", cycle, test_name);
    case (test_name)
      "directed_table": run_directed_table();
      "directed_config": run_directed_config();
      "latency": run_latency();
      "workload": run_workload();
      "hotspot": run_hotspot();
      "collide": run_collide();
      "config_race": run_config_race();
      "config_read_load": run_config_read_load();
      "reset_traffic": run_reset_traffic();
      "reset_config": run_reset_config();
      "flush_race": run_flush_race();
      "backpressure": run_backpressure();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(10000);
    idle_cycles(64);
    report_ready_limits();
    finish_run();
  end

endmodule
