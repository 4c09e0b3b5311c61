// Slice ring testbench
module fdb_slice_ring_tb;
  import fdb_ref_model::*;

  localparam int CREDITS = 8;
  localparam int REQUEST_RING = 0;
  localparam int RESPONSE_RING = 1;

  // Return each reservation field after 21 cycles, about its trip through the
  // seven other slices and the spine stations between them.
  localparam int FIELD_DELAY = 21;

  localparam int MODE_OPEN = 0;
  localparam int MODE_HOLD = 1;
  localparam int MODE_TRICKLE = 2;

  localparam int KIND_TRANSIT = 0;
  localparam int KIND_HOME = 1;
  localparam int KIND_CONFIG = 2;
  localparam int KIND_ANSWER = 3;

  localparam int CONFIG_KIND_WRITE = 0;
  localparam int CONFIG_KIND_DELETE = 1;
  localparam int CONFIG_KIND_READ = 2;
  localparam int CONFIG_KIND_FLUSH_PORT = 3;
  localparam int CONFIG_KIND_FLUSH_VLAN = 4;

  localparam logic [2:0] OP_CONFIG_WRITE = 3'd4;
  localparam logic [2:0] OP_CONFIG_DELETE = 3'd5;
  localparam logic [2:0] OP_CONFIG_READ = 3'd6;
  localparam logic [2:0] OP_CONFIG_OTHER = 3'd7;

  typedef struct {
    logic [1:0]  op;
    logic [5:0]  tag;
    logic [11:0] port;
    logic [59:0] key;
    bit          remote;
    bit          served;
    bit          answered;
    logic [23:0] answer;
  } client_request_t;

  typedef struct {
    logic [2:0]  op;
    logic [2:0]  source;
    logic [5:0]  tag;
    logic [11:0] port;
    logic [59:0] key;
    bit          answered;
  } ring_request_t;

  typedef struct {
    logic [95:0] flit;
    int          kind;
  } send_t;

  typedef struct {
    longint due;
    int     id;
  } answer_t;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [2:0]  slice_id = 3'd0;
  logic        client_req_valid = 1'b0;
  logic        client_req_ready;
  logic [79:0] client_req_data = '0;
  logic        client_resp_valid;
  logic        client_resp_ready = 1'b0;
  logic [23:0] client_resp_data;
  logic [95:0] reqring_out_flit;
  logic        reqring_out_valid;
  logic [3:0]  reqring_out_reserve;
  logic        reqring_in_credit;
  logic [39:0] respring_out_flit;
  logic        respring_out_valid;
  logic [3:0]  respring_out_reserve;
  logic        respring_in_credit;
  logic [3:0]  scan_out;

  // Ring inputs, one entry a ring
  logic [95:0] in_flit[2];
  logic        in_valid[2];
  logic [3:0]  in_reserve[2];
  logic        out_credit[2];
  logic [95:0] out_flit[2];
  logic        out_valid[2];
  logic [3:0]  out_reserve[2];
  logic        in_credit[2];

  assign out_flit[REQUEST_RING] = reqring_out_flit;
  assign out_flit[RESPONSE_RING] = {56'd0, respring_out_flit};
  assign out_valid[REQUEST_RING] = reqring_out_valid;
  assign out_valid[RESPONSE_RING] = respring_out_valid;
  assign out_reserve[REQUEST_RING] = reqring_out_reserve;
  assign out_reserve[RESPONSE_RING] = respring_out_reserve;
  assign in_credit[REQUEST_RING] = reqring_in_credit;
  assign in_credit[RESPONSE_RING] = respring_in_credit;

  fdb_slice dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .slice_id             (slice_id),
    .client_req_valid     (client_req_valid),
    .client_req_ready     (client_req_ready),
    .client_req_data      (client_req_data),
    .client_resp_valid    (client_resp_valid),
    .client_resp_ready    (client_resp_ready),
    .client_resp_data     (client_resp_data),
    .reqring_in_flit      (in_flit[REQUEST_RING]),
    .reqring_in_valid     (in_valid[REQUEST_RING]),
    .reqring_in_reserve   (in_reserve[REQUEST_RING]),
    .reqring_in_credit    (reqring_in_credit),
    .reqring_out_flit     (reqring_out_flit),
    .reqring_out_valid    (reqring_out_valid),
    .reqring_out_reserve  (reqring_out_reserve),
    .reqring_out_credit   (out_credit[REQUEST_RING]),
    .respring_in_flit     (in_flit[RESPONSE_RING][39:0]),
    .respring_in_valid    (in_valid[RESPONSE_RING]),
    .respring_in_reserve  (in_reserve[RESPONSE_RING]),
    .respring_in_credit   (respring_in_credit),
    .respring_out_flit    (respring_out_flit),
    .respring_out_valid   (respring_out_valid),
    .respring_out_reserve (respring_out_reserve),
    .respring_out_credit  (out_credit[RESPONSE_RING]),
    .scan_enable          (1'b0),
    .scan_in              (4'd0),
    .scan_out             (scan_out)
  );

  // Run state
  string       test_name = "respring_fill";
  int          seed = 1;
  int          slice = 3;
  int          focus = RESPONSE_RING;
  real         period_ns = 0.941;
  longint      cycle = 0;
  longint      cycle_limit = 40000;
  int          errors = 0;
  bit          finished = 0;
  bit          live = 0;
  bit          traffic_on = 0;
  bit          home_on = 0;
  bit          config_on = 0;
  bit          draining = 0;
  logic [3:0]  own_code;
  fdb_table    model;
  fdb_random   random;

  // Reset
  int          reset_remaining = 10;
  longint      reset_high_cycle = -1;

  // Keys, one a set
  bit          set_used[SETS];
  bit          key_busy[logic [59:0]];
  logic [59:0] local_keys[$];
  logic [59:0] ring_keys[$];
  logic [59:0] remote_keys[$];
  int          sources[$];
  int          transit_dests[$];

  // Client
  client_request_t client_requests[$];
  int          client_send[$];
  int          client_outstanding[$];
  bit          holding = 0;
  int          held_id = 0;
  int          tag_next = 0;
  int          response_percent = 70;
  bit          offer_open = 0;
  logic [23:0] offer_data = '0;
  answer_t     answer_queue[$];

  // Requests from other slices homed here
  ring_request_t ring_requests[$];
  int          ring_pending[$];
  int          ring_tag_next[8];

  // Configuration command in flight
  bit          config_active = 0;
  int          config_kind = 0;
  logic [59:0] config_key = '0;
  logic [11:0] config_value = '0;
  logic        config_static = 1'b0;
  int          config_set = 0;
  int          config_way = 0;
  int          config_beat = 0;
  logic [99:0] config_data = '0;
  int          config_answers = 0;

  // Links
  int          send_credits[2];
  send_t       send_queue[2][$];
  logic [95:0] transit_expect[2][$];
  int          owed[2];
  int          credit_mode[2];
  longint      mode_until[2];
  int          trickle_gap[2];
  int          send_percent[2];
  logic [3:0]  field_line[2][$];
  logic [3:0]  field_sent[2][$];
  logic [3:0]  foreign_code[2];
  bit          foreign_reserving[2];
  longint      foreign_until[2];
  int          foreign_marks[2];
  int          full_cycles[2];
  int          hold_periods[2];
  int          marks_made[2];
  int          transits[2];
  int          injections[2];
  int          foreign_passed[2];

  `include "tb/fdb_tb_helpers.svh"

  function automatic string ring_name(int r);
    return r == REQUEST_RING ? "reqring" : "respring";
  endfunction

  // A random key in a given set, with a given VLAN when vlan is not negative
  function automatic logic [59:0] key_at(int set, int vlan);
    logic [59:0] key;
    key = placed_key(set, vlan);
    set_used[set] = 1;
    key_busy[key] = 0;
    return key;
  endfunction

  // A key alone in a free set of one slice
  function automatic logic [59:0] lone_key(int home, int vlan);
    int set;
    do
      set = home * 512 + random.below(512);
    while (set_used[set]);
    return key_at(set, vlan);
  endfunction

  function automatic logic [95:0] request_flit(logic [2:0] op, int home, int source, int set, logic [5:0] tag,
                                               logic [11:0] port, logic [59:0] key);
    logic [11:0] place;
    place = 12'(set);
    return {op, 3'(home), 3'(source), place[8], place[7:0], tag, port, key};
  endfunction

  function automatic logic [39:0] response_flit(int dest, logic to_cfg, logic [5:0] tag, logic [23:0] word,
                                                logic [12:0] spare);
    return {3'(dest), to_cfg, tag, word[17], word[16:15], word[14:13], spare, word[11:0]};
  endfunction

  function automatic string flit_text(int r, logic [95:0] flit);
    if (r == REQUEST_RING)
      return $sformatf("op %0d home %0d source %0d bank %0d set %0d tag %0d port %h key %h", flit[95:93],
                       flit[92:90], flit[89:87], flit[86], flit[85:78], flit[77:72], flit[71:60], flit[59:0]);
    return $sformatf("dest %0d to_cfg %0d tag %0d hit %0d status %0d op %0d data %h", flit[39:37], flit[36],
                     flit[35:30], flit[29], flit[28:27], flit[26:25], flit[24:0]);
  endfunction

  // Engine: every input is driven and every output sampled at the falling edge
  always @(negedge clk) begin
    if (!finished) begin
      cycle = cycle + 1;
      step_reset();
      if (live) begin
        for (int r = 0; r < 2; r++)
          sample_link(r);
        step_client();
        step_answers();
        step_traffic();
        for (int r = 0; r < 2; r++) begin
          step_mode(r);
          drive_link(r);
        end
      end
      check_watchdog();
    end
  end

  // Hold rst_n low, then wait for the clear with every valid and ready at 0
  function automatic void step_reset();
    drive_reset();
    if (live || cycle < 4)
      return;
    if (client_resp_valid || reqring_out_valid || respring_out_valid || reqring_in_credit || respring_in_credit)
      fail("a valid or credit output is 1 during reset or the clear");
    if (client_req_ready) begin
      if (reset_high_cycle < 0 || cycle < reset_high_cycle + 258)
        fail("client_req_ready rose before the clear can have ended");
      $display("cycle %0d: client_req_ready rose %0d cycles after rst_n rose", cycle, cycle - reset_high_cycle);
      live = 1;
    end else if (reset_high_cycle >= 0 && cycle > reset_high_cycle + 300) begin
      fail("client_req_ready still 0 300 cycles after rst_n rose");
      finish_run();
    end
  endfunction

  // Take credits, check the reservation field and classify the flit that leaves
  function automatic void sample_link(int r);
    logic [3:0] arrived;
    if (in_credit[r]) begin
      send_credits[r]++;
      if (send_credits[r] > CREDITS)
        fail($sformatf("%s_in_credit returned more credits than flits were sent", ring_name(r)));
    end
    if (send_credits[r] == 0)
      full_cycles[r]++;

    // A field passes unchanged, unless the slice marks an empty one or clears its own
    arrived = field_sent[r][field_sent[r].size() - 2];
    if (out_reserve[r] != arrived && !(arrived == 4'd0 && out_reserve[r] == own_code)
        && !(arrived == own_code && out_reserve[r] == 4'd0))
      fail($sformatf("%s_out_reserve is %0d for a field that arrived as %0d", ring_name(r), out_reserve[r],
                     arrived));
    if (arrived == 4'd0 && out_reserve[r] == own_code)
      marks_made[r]++;
    if (arrived != 4'd0 && arrived != own_code && out_reserve[r] == arrived)
      foreign_passed[r]++;
    field_line[r].push_back(out_reserve[r]);

    if (out_valid[r]) begin
      int available;
      available = CREDITS - owed[r];
      owed[r]++;
      if (available < 1)
        fail($sformatf("%s_out_valid without a credit: %s", ring_name(r), flit_text(r, out_flit[r])));
      if (transit_expect[r].size() > 0 && out_flit[r] == transit_expect[r][0]) begin
        void'(transit_expect[r].pop_front());
        transits[r]++;
      end else begin
        injections[r]++;
        if (available < 2)
          fail($sformatf("%s injection with one credit left: %s", ring_name(r), flit_text(r, out_flit[r])));
        if (arrived != 4'd0 && arrived != own_code)
          fail($sformatf("%s injection into a slot reserved by station code %0d: %s", ring_name(r), arrived,
                         flit_text(r, out_flit[r])));
        if (r == REQUEST_RING)
          take_request(out_flit[r]);
        else
          take_response(out_flit[r][39:0]);
      end
    end
  endfunction

  // A request injected by the slice must be a remote request of its client
  function automatic void take_request(logic [95:0] flit);
    foreach (client_outstanding[i]) begin
      int id;
      int set;
      id = client_outstanding[i];
      set = set_number(client_requests[id].key);
      if (client_requests[id].remote && !client_requests[id].served
          && flit == request_flit({1'b0, client_requests[id].op}, set >> 9, slice, set, client_requests[id].tag,
                                  client_requests[id].port, client_requests[id].key)) begin
        foreach (answer_queue[j])
          if (answer_queue[j].id == id) begin
            fail($sformatf("reqring_out carries a remote request twice: %s", flit_text(REQUEST_RING, flit)));
            return;
          end
        answer_queue.push_back('{due: cycle + 4 + random.below(40), id: id});
        return;
      end
    end
    fail($sformatf("reqring_out carries a flit that is neither transit nor a remote request of the client: %s",
                   flit_text(REQUEST_RING, flit)));
  endfunction

  // A response injected by the slice answers a request homed here or a configuration command
  function automatic void take_response(logic [39:0] flit);
    if (flit[36]) begin
      take_config_answer(flit);
      return;
    end
    foreach (ring_pending[i]) begin
      int id;
      id = ring_pending[i];
      if (ring_requests[id].source == flit[39:37] && ring_requests[id].tag == flit[35:30]) begin
        logic [23:0] expected;
        expected = model.client_request(ring_requests[id].op[1:0], ring_requests[id].tag, ring_requests[id].port,
                                        ring_requests[id].key);
        if (flit[29] != expected[17] || flit[28:27] != expected[16:15] || flit[26:25] != expected[14:13]
            || flit[11:0] != expected[11:0])
          fail($sformatf("respring_out answer %s, expected hit %0d status %0d op %0d dest %h, for op %0d key %h",
                         flit_text(RESPONSE_RING, {56'd0, flit}), expected[17], expected[16:15], expected[14:13],
                         expected[11:0], ring_requests[id].op, ring_requests[id].key));
        ring_requests[id].answered = 1;
        key_busy[ring_requests[id].key] = 0;
        ring_pending.delete(i);
        return;
      end
    end
    fail($sformatf("respring_out carries a flit that is neither transit nor an answer: %s",
                   flit_text(RESPONSE_RING, {56'd0, flit})));
  endfunction

  // Invalidate this slice's dynamic entries of one port or VLAN
  function automatic void flush_slice(bit by_vlan, logic [11:0] value);
    for (int i = slice * 2048; i < (slice + 1) * 2048; i++)
      if (model.entries[i].valid && !model.entries[i].is_static
          && (by_vlan ? model.entries[i].key[59:48] == value : model.entries[i].dest == value))
        model.entries[i].valid = 1'b0;
  endfunction

  // Check one answer flit of the configuration command in flight
  function automatic void take_config_answer(logic [39:0] flit);
    logic [3:0] status;
    logic       found;
    int         beat;
    bit         last;
    beat = int'(flit[31:30]);
    last = flit[32];
    if (!config_active) begin
      fail($sformatf("configuration answer with no command in flight: %s", flit_text(RESPONSE_RING, {56'd0, flit})));
      return;
    end
    if (beat != config_beat)
      fail($sformatf("configuration answer beat %0d, expected %0d", beat, config_beat));
    config_beat++;
    case (config_kind)
      CONFIG_KIND_WRITE: begin
        model.write_key(config_key, config_value, config_static, status, found);
        if (flit[28:27] != status[1:0] || flit[29] != found || !last)
          fail($sformatf("WRITE of key %h answered %s, expected status %0d found %0d", config_key,
                         flit_text(RESPONSE_RING, {56'd0, flit}), status, found));
      end
      CONFIG_KIND_DELETE: begin
        model.delete_key(config_key, status, found);
        if (flit[28:27] != status[1:0] || flit[29] != found || !last)
          fail($sformatf("DELETE of key %h answered %s, expected status %0d found %0d", config_key,
                         flit_text(RESPONSE_RING, {56'd0, flit}), status, found));
      end
      CONFIG_KIND_READ: begin
        config_data[25 * beat +: 25] = flit[24:0];
        if (last != (beat == 3))
          fail($sformatf("READ answer beat %0d has last %0d", beat, last));
        if (last && !entry_agrees(model.entries[config_set * 4 + config_way], config_data[75:0]))
          fail($sformatf("READ of set %0d way %0d gave %h, expected %h", config_set, config_way, config_data[75:0],
                         model.entries[config_set * 4 + config_way][75:0]));
      end
      default: begin
        flush_slice(config_kind == CONFIG_KIND_FLUSH_VLAN, config_value);
        if (flit[28:27] != 2'd0 || !last)
          fail($sformatf("flush answered %s", flit_text(RESPONSE_RING, {56'd0, flit})));
      end
    endcase
    if (last) begin
      config_active = 0;
      config_answers++;
      key_busy[config_key] = 0;
    end
  endfunction

  function automatic int free_tag();
    bit held[64];
    int tag;
    foreach (client_outstanding[i])
      held[client_requests[client_outstanding[i]].tag] = 1;
    tag = first_free_tag(tag_next, held);
    tag_next = (tag + 1) % 64;
    return tag;
  endfunction

  // Client: response side, then request side
  function automatic void step_client();
    int earlier;
    bit take;
    earlier = client_outstanding.size();
    take = random.chance(response_percent);
    client_resp_ready = take;
    if (offer_open && (!client_resp_valid || client_resp_data != offer_data))
      fail("client_resp changed or dropped before it was taken");
    if (client_resp_valid && take)
      take_client_response(client_resp_data);
    offer_open = client_resp_valid && !take;
    offer_data = client_resp_data;

    if (!holding && client_send.size() > 0) begin
      held_id = client_send.pop_front();
      client_requests[held_id].tag = 6'(free_tag());
      holding = 1;
    end
    client_req_valid = holding;
    if (holding)
      client_req_data = {client_requests[held_id].op, client_requests[held_id].tag, client_requests[held_id].port,
                         client_requests[held_id].key};
    else
      client_req_data = {random.next(), random.next()};
    if (client_req_ready && earlier >= 16)
      fail($sformatf("client_req_ready is 1 with %0d requests outstanding", earlier));
    if (holding && client_req_ready) begin
      client_outstanding.push_back(held_id);
      holding = 0;
    end
  endfunction

  function automatic void take_client_response(logic [23:0] word);
    foreach (client_outstanding[i]) begin
      int id;
      id = client_outstanding[i];
      if (client_requests[id].tag == word[23:18]) begin
        logic [23:0] expected;
        if (client_requests[id].remote) begin
          if (!client_requests[id].served)
            fail($sformatf("response tag %0d for a remote request that was never answered", word[23:18]));
          expected = client_requests[id].answer;
        end else begin
          expected = model.client_request(client_requests[id].op, client_requests[id].tag, client_requests[id].port,
                                          client_requests[id].key);
        end
        if (word != expected)
          fail($sformatf("client response %h, expected %h, for op %0d key %h port %h %s", word, expected,
                         client_requests[id].op, client_requests[id].key, client_requests[id].port,
                         client_requests[id].remote ? "remote" : "local"));
        client_requests[id].answered = 1;
        key_busy[client_requests[id].key] = 0;
        client_outstanding.delete(i);
        return;
      end
    end
    fail($sformatf("client response %h with no outstanding request of its tag", word));
  endfunction

  // Serve the client's remote requests as their home would, after a delay
  function automatic void step_answers();
    for (int i = 0; i < answer_queue.size(); i++)
      if (answer_queue[i].due <= cycle) begin
        int          id;
        logic [23:0] word;
        id = answer_queue[i].id;
        word = model.client_request(client_requests[id].op, client_requests[id].tag, client_requests[id].port,
                                    client_requests[id].key);
        client_requests[id].answer = word;
        client_requests[id].served = 1;
        send_queue[RESPONSE_RING].push_back('{flit: {56'd0, response_flit(slice, 1'b0, word[23:18], word,
                                                                          13'(random.next()))},
                                              kind: KIND_ANSWER});
        answer_queue.delete(i);
        return;
      end
  endfunction

  // Queue one client request
  function automatic int client_issue(logic [1:0] op, logic [59:0] key, logic [11:0] port);
    client_request_t request;
    request.op = op;
    request.tag = '0;
    request.port = port;
    request.key = key;
    request.remote = home_slice(key) != slice;
    request.served = 0;
    request.answered = 0;
    request.answer = '0;
    key_busy[key] = 1;
    client_requests.push_back(request);
    client_send.push_back(client_requests.size() - 1);
    return client_requests.size() - 1;
  endfunction

  // Queue one request of another slice homed here
  function automatic int ring_issue(logic [2:0] op, logic [59:0] key, logic [11:0] port);
    ring_request_t request;
    int            set;
    logic [5:0]    tag;
    bit            used;
    request.source = 3'(sources[random.below(sources.size())]);
    do begin
      tag = 6'(ring_tag_next[request.source]);
      ring_tag_next[request.source] = (ring_tag_next[request.source] + 1) % 64;
      used = 0;
      foreach (ring_pending[i])
        if (ring_requests[ring_pending[i]].source == request.source && ring_requests[ring_pending[i]].tag == tag)
          used = 1;
    end while (used);
    request.op = op;
    request.tag = tag;
    request.port = port;
    request.key = key;
    request.answered = 0;
    key_busy[key] = 1;
    ring_requests.push_back(request);
    ring_pending.push_back(ring_requests.size() - 1);
    set = set_number(key);
    send_queue[REQUEST_RING].push_back('{flit: request_flit(op, slice, request.source, set, tag, port, key),
                                         kind: KIND_HOME});
    return ring_requests.size() - 1;
  endfunction

  // Send one configuration flit; the unit has one command in flight
  function automatic void config_issue(int kind, logic [59:0] key, logic [11:0] value, logic is_static, int set,
                                       int way);
    logic [2:0] op;
    logic [5:0] tag;
    config_active = 1;
    config_kind = kind;
    config_key = key;
    config_value = value;
    config_static = is_static;
    config_set = set;
    config_way = way;
    config_beat = 0;
    config_data = '0;
    key_busy[key] = 1;
    tag = 6'(random.next());
    case (kind)
      CONFIG_KIND_WRITE: begin
        op = OP_CONFIG_WRITE;
        tag[0] = is_static;
      end
      CONFIG_KIND_DELETE: op = OP_CONFIG_DELETE;
      CONFIG_KIND_READ: begin
        op = OP_CONFIG_READ;
        tag[1:0] = 2'(way);
      end
      default: begin
        op = OP_CONFIG_OTHER;
        tag[1:0] = kind == CONFIG_KIND_FLUSH_VLAN ? 2'd1 : 2'd0;
        key = {48'(random.next()), value};
      end
    endcase
    send_queue[REQUEST_RING].push_back('{flit: request_flit(op, slice, 0, set, tag,
                                                            kind == CONFIG_KIND_WRITE ? value : 12'(random.next()),
                                                            key),
                                         kind: KIND_CONFIG});
  endfunction

  function automatic int free_key(ref logic [59:0] pool[$]);
    for (int attempt = 0; attempt < 8; attempt++) begin
      int i;
      i = random.below(pool.size());
      if (!key_busy[pool[i]])
        return i;
    end
    return -1;
  endfunction

  function automatic logic [1:0] random_op();
    int pick;
    pick = random.below(100);
    return pick < 50 ? OP_LEARN : (pick < 95 ? OP_LOOKUP : 2'(2 + random.below(2)));
  endfunction

  // Random traffic: client requests, requests homed here, transit flits and configuration
  function automatic void step_traffic();
    if (!traffic_on)
      return;

    if (client_send.size() < 2 && random.chance(60)) begin
      int i;
      if (random.chance(60)) begin
        i = free_key(remote_keys);
        if (i >= 0)
          void'(client_issue(random_op(), remote_keys[i], 12'(random.next())));
      end else if (home_on) begin
        i = free_key(local_keys);
        if (i >= 0)
          void'(client_issue(random_op(), local_keys[i], 12'(random.next())));
      end
    end

    if (home_on && ring_pending.size() < 24 && send_queue[REQUEST_RING].size() < 8 && random.chance(30)) begin
      int i;
      i = free_key(ring_keys);
      if (i >= 0)
        void'(ring_issue({1'b0, random_op()}, ring_keys[i], 12'(random.next())));
    end

    if (send_queue[REQUEST_RING].size() < 8 && random.chance(focus == REQUEST_RING ? 45 : 25)) begin
      int          home;
      logic [95:0] flit;
      do
        home = random.below(8);
      while (home == slice);
      flit = {random.next(), random.next()};
      flit[92:90] = 3'(home);
      flit[89:87] = 3'(sources[random.below(sources.size())]);
      send_queue[REQUEST_RING].push_back('{flit: flit, kind: KIND_TRANSIT});
    end

    if (send_queue[RESPONSE_RING].size() < 8 && random.chance(focus == RESPONSE_RING ? 45 : 25)) begin
      logic [39:0] flit;
      flit = 40'(random.next());
      if (random.chance(25)) begin
        // Answers to the configuration unit pass every slice, whatever their dest field
        flit[36] = 1'b1;
        if (flit[35:33] == 3'd0)
          flit[35:33] = 3'd4;
        if (random.chance(50))
          flit[39:37] = 3'(slice);
      end else begin
        flit[36] = 1'b0;
        flit[39:37] = 3'(transit_dests[random.below(transit_dests.size())]);
      end
      send_queue[RESPONSE_RING].push_back('{flit: {56'd0, flit}, kind: KIND_TRANSIT});
    end

    if (config_on && home_on && !config_active && random.chance(3)) begin
      int          i;
      bit          use_local;
      logic [59:0] key;
      use_local = random.chance(50);
      i = use_local ? free_key(local_keys) : free_key(ring_keys);
      if (i >= 0) begin
        key = use_local ? local_keys[i] : ring_keys[i];
        config_issue(random.below(3), key, 12'(random.next()), random.chance(30), set_number(key), random.below(2));
      end
    end
  endfunction

  // Pick the credit policy of each outgoing link
  function automatic void step_mode(int r);
    if (cycle < mode_until[r])
      return;
    if (draining) begin
      credit_mode[r] = MODE_OPEN;
      mode_until[r] = cycle + 100;
    end else if (r == focus) begin
      int pick;
      pick = random.below(10);
      if (pick < 4) begin
        credit_mode[r] = MODE_HOLD;
        mode_until[r] = cycle + 100 + random.below(300);
        hold_periods[r]++;
      end else if (pick < 7) begin
        credit_mode[r] = MODE_TRICKLE;
        trickle_gap[r] = 2 + random.below(8);
        mode_until[r] = cycle + 200 + random.below(300);
      end else begin
        credit_mode[r] = MODE_OPEN;
        mode_until[r] = cycle + 100 + random.below(200);
      end
      send_percent[r] = 70 + random.below(31);
    end else begin
      credit_mode[r] = random.chance(80) ? MODE_OPEN : MODE_TRICKLE;
      trickle_gap[r] = 2 + random.below(3);
      mode_until[r] = cycle + 100 + random.below(300);
      send_percent[r] = 50 + random.below(51);
    end
    if (!foreign_reserving[r] && foreign_marks[r] == 0 && cycle >= foreign_until[r] && !draining
        && random.chance(30)) begin
      do
        foreign_code[r] = 4'(1 + random.below(9));
      while (foreign_code[r] == own_code);
      foreign_reserving[r] = 1;
      foreign_until[r] = cycle + 20 + random.below(80);
    end
  endfunction

  // Return credits, pass the field round the rest of the ring and send a flit
  function automatic void drive_link(int r);
    bit         give;
    logic [3:0] field;
    case (credit_mode[r])
      MODE_OPEN: give = owed[r] > 0 && random.chance(75);
      MODE_TRICKLE: give = owed[r] > 0 && (cycle % trickle_gap[r]) == 0;
      default: give = 0;
    endcase
    out_credit[r] = give;
    if (give)
      owed[r]--;

    // Let another station mark empty fields for a while, then clear its marks as they come round
    if (foreign_reserving[r] && cycle >= foreign_until[r])
      foreign_reserving[r] = 0;
    field = field_line[r].pop_front();
    if (foreign_reserving[r] && field == 4'd0 && random.chance(50)) begin
      field = foreign_code[r];
      foreign_marks[r]++;
    end else if (!foreign_reserving[r] && foreign_marks[r] > 0 && field == foreign_code[r]) begin
      field = 4'd0;
      foreign_marks[r]--;
    end
    in_reserve[r] = field;
    field_sent[r].push_back(field);
    if (field_sent[r].size() > 3)
      void'(field_sent[r].pop_front());

    if (send_credits[r] > 0 && send_queue[r].size() > 0 && random.chance(send_percent[r])) begin
      send_t item;
      item = send_queue[r].pop_front();
      in_valid[r] = 1'b1;
      in_flit[r] = item.flit;
      send_credits[r]--;
      if (item.kind == KIND_TRANSIT)
        transit_expect[r].push_back(item.flit);
    end else begin
      in_valid[r] = 1'b0;
      in_flit[r] = {random.next(), random.next()};
      if (r == RESPONSE_RING)
        in_flit[r][95:40] = '0;
    end
  endfunction

  // Directed steps, each waiting for its answer
  task automatic client_do(logic [1:0] op, logic [59:0] key, logic [11:0] port);
    int     id;
    longint limit;
    id = client_issue(op, key, port);
    limit = cycle + 6000;
    while (!client_requests[id].answered && cycle < limit)
      @(posedge clk);
    if (!client_requests[id].answered) begin
      fail($sformatf("no client response within 6000 cycles for key %h", key));
      finish_run();
    end
  endtask

  task automatic ring_do(logic [1:0] op, logic [59:0] key, logic [11:0] port);
    int     id;
    longint limit;
    id = ring_issue({1'b0, op}, key, port);
    limit = cycle + 6000;
    while (!ring_requests[id].answered && cycle < limit)
      @(posedge clk);
    if (!ring_requests[id].answered) begin
      fail($sformatf("no answer on respring_out within 6000 cycles for key %h", key));
      finish_run();
    end
  endtask

  task automatic config_do(int kind, logic [59:0] key, logic [11:0] value, logic is_static);
    longint limit;
    config_issue(kind, key, value, is_static, set_number(key), 0);
    limit = cycle + 8000;
    while (config_active && cycle < limit)
      @(posedge clk);
    if (config_active) begin
      fail($sformatf("configuration command %0d not answered within 8000 cycles", kind));
      finish_run();
    end
  endtask

  task automatic wait_home_idle();
    longint limit;
    limit = cycle + 8000;
    while (cycle < limit) begin
      bit busy;
      busy = config_active || ring_pending.size() > 0;
      foreach (client_outstanding[i])
        busy |= !client_requests[client_outstanding[i]].remote;
      foreach (client_send[i])
        busy |= !client_requests[client_send[i]].remote;
      if (holding)
        busy |= !client_requests[held_id].remote;
      if (!busy)
        return;
      @(posedge clk);
    end
    fail("requests homed here not drained within 8000 cycles");
    finish_run();
  endtask

  task automatic wait_all_idle();
    longint limit;
    limit = cycle + 8000;
    while (cycle < limit) begin
      if (!config_active && ring_pending.size() == 0 && client_outstanding.size() == 0 && client_send.size() == 0
          && !holding && answer_queue.size() == 0 && send_queue[0].size() == 0 && send_queue[1].size() == 0
          && transit_expect[0].size() == 0 && transit_expect[1].size() == 0)
        return;
      @(posedge clk);
    end
    $display("  left: %0d client, %0d ring, %0d answers, %0d and %0d to send, %0d and %0d transit, config %0d",
             client_outstanding.size(), ring_pending.size(), answer_queue.size(), send_queue[0].size(),
             send_queue[1].size(), transit_expect[0].size(), transit_expect[1].size(), config_active);
    fail("traffic not drained within 8000 cycles");
    finish_run();
  endtask

  // Flush by VLAN and by port with matching entries in the first and last set of both banks
  task automatic flush_walks();
    logic [59:0] keys[6];
    logic [11:0] vlan;
    logic [11:0] port;
    int          edge_sets[4];
    home_on = 0;
    wait_home_idle();
    edge_sets[0] = slice * 512;
    edge_sets[1] = slice * 512 + 255;
    edge_sets[2] = slice * 512 + 256;
    edge_sets[3] = slice * 512 + 511;

    vlan = 12'(random.next());
    $display("cycle %0d: %s: FLUSH_VLAN %h with entries in the first and last sets", cycle, test_name, vlan);
    for (int k = 0; k < 4; k++)
      keys[k] = key_at(edge_sets[k], int'(vlan));
    keys[4] = lone_key(slice, int'(vlan));
    keys[5] = lone_key(slice, int'(vlan ^ 12'h001));
    client_do(OP_LEARN, keys[0], 12'h101);
    ring_do(OP_LEARN, keys[1], 12'h102);
    ring_do(OP_LEARN, keys[2], 12'h103);
    client_do(OP_LEARN, keys[3], 12'h104);
    config_do(CONFIG_KIND_WRITE, keys[4], 12'h105, 1'b1);
    client_do(OP_LEARN, keys[5], 12'h106);
    config_do(CONFIG_KIND_FLUSH_VLAN, '0, vlan, 1'b0);
    for (int k = 0; k < 6; k++)
      if (k % 2 == 0)
        client_do(OP_LOOKUP, keys[k], 12'h0);
      else
        ring_do(OP_LOOKUP, keys[k], 12'h0);

    port = 12'(random.next());
    $display("cycle %0d: %s: FLUSH_PORT %h with entries in the first and last sets", cycle, test_name, port);
    for (int k = 0; k < 4; k++)
      keys[k] = key_at(edge_sets[k], -1);
    keys[4] = lone_key(slice, -1);
    client_do(OP_LEARN, keys[0], port);
    ring_do(OP_LEARN, keys[1], port);
    client_do(OP_LEARN, keys[2], port);
    ring_do(OP_LEARN, keys[3], port ^ 12'h010);
    config_do(CONFIG_KIND_WRITE, keys[4], port, 1'b1);
    config_do(CONFIG_KIND_FLUSH_PORT, '0, port, 1'b0);
    for (int k = 0; k < 5; k++)
      if (k % 2 == 0)
        ring_do(OP_LOOKUP, keys[k], 12'h0);
      else
        client_do(OP_LOOKUP, keys[k], 12'h0);
    for (int k = 0; k < 4; k++) begin
      config_issue(CONFIG_KIND_READ, '0, '0, 1'b0, edge_sets[k], k % 2);
      while (config_active)
        @(posedge clk);
    end
    home_on = 1;
  endtask

  task automatic traffic(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Print what the run did on each link
  function automatic void report_links();
    for (int r = 0; r < 2; r++)
      $display("%s: %0d transit and %0d injected flits out, %0d hold periods, %0d cycles without a credit toward the slice, %0d own marks, %0d foreign marks passed",
               ring_name(r), transits[r], injections[r], hold_periods[r], full_cycles[r], marks_made[r],
               foreign_passed[r]);
  endfunction

  initial begin
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("slice=%d", slice))
      ;
    case (test_name)
      "respring_fill": focus = RESPONSE_RING;
      "reqring_fill": focus = REQUEST_RING;
      default: begin
        $display("ERROR: unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase
    slice_id = 3'(slice);
    own_code = 4'(slice + 1);
    random = new(64'(seed) * 64'd1000003 + 64'(test_name.len()) * 64'd17 + 64'(slice));
    model = new();
    $display("test %s seed %0d slice %0d period %0.3f ns", test_name, seed, slice, period_ns);

    // Split the other slices into request sources and transit destinations
    for (int s = 1; s < 8; s++)
      if (s % 2 == 1)
        sources.push_back((slice + s) % 8);
      else
        transit_dests.push_back((slice + s) % 8);

    // Keep the first and last sets of both banks for the flush walks
    set_used[slice * 512] = 1;
    set_used[slice * 512 + 255] = 1;
    set_used[slice * 512 + 256] = 1;
    set_used[slice * 512 + 511] = 1;
    for (int k = 0; k < 40; k++) begin
      int home;
      local_keys.push_back(lone_key(slice, -1));
      ring_keys.push_back(lone_key(slice, -1));
      do
        home = random.below(8);
      while (home == slice);
      remote_keys.push_back(lone_key(home, -1));
    end

    for (int r = 0; r < 2; r++) begin
      in_valid[r] = 1'b0;
      in_flit[r] = '0;
      in_reserve[r] = 4'd0;
      out_credit[r] = 1'b0;
      send_credits[r] = CREDITS;
      owed[r] = 0;
      credit_mode[r] = MODE_OPEN;
      mode_until[r] = 0;
      trickle_gap[r] = 2;
      send_percent[r] = 100;
      foreign_code[r] = 4'd9;
      foreign_reserving[r] = 0;
      foreign_until[r] = 0;
      foreign_marks[r] = 0;
      full_cycles[r] = 0;
      hold_periods[r] = 0;
      marks_made[r] = 0;
      transits[r] = 0;
      injections[r] = 0;
      foreign_passed[r] = 0;
      for (int i = 0; i < FIELD_DELAY; i++)
        field_line[r].push_back(4'd0);
      for (int i = 0; i < 3; i++)
        field_sent[r].push_back(4'd0);
    end

    while (!live)
      @(posedge clk);

    $display("cycle %0d: %s: traffic with %s_out credits held back at times", cycle, test_name, ring_name(focus));
    traffic_on = 1;
    home_on = 1;
    config_on = 1;
    traffic(5000);
    flush_walks();
    $display("cycle %0d: %s: traffic again", cycle, test_name);
    traffic(4000);

    $display("cycle %0d: %s: draining with every credit returned", cycle, test_name);
    traffic_on = 0;
    draining = 1;
    for (int r = 0; r < 2; r++)
      mode_until[r] = cycle;
    wait_all_idle();
    repeat (4 * FIELD_DELAY) @(posedge clk);

    // Check the links are empty and no mark is left on the rings
    for (int r = 0; r < 2; r++) begin
      if (send_credits[r] != CREDITS)
        fail($sformatf("%s_in: %0d of %0d credits back after the drain", ring_name(r), send_credits[r], CREDITS));
      if (owed[r] != 0)
        fail($sformatf("%s_out: %0d flits not credited after the drain", ring_name(r), owed[r]));
      foreach (field_line[r][i])
        if (field_line[r][i] == own_code)
          fail($sformatf("%s: the slice's mark is still on the ring after the drain", ring_name(r)));
      if (foreign_marks[r] != 0)
        fail($sformatf("%s: %0d foreign marks not cleared", ring_name(r), foreign_marks[r]));
    end
    report_links();
    if (full_cycles[focus] == 0)
      fail($sformatf("the %s receive buffer never filled", ring_name(focus)));
    if (marks_made[focus] == 0)
      fail($sformatf("the slice never reserved on %s", ring_name(focus)));
    if (foreign_passed[focus] == 0)
      fail($sformatf("no foreign mark passed the slice on %s", ring_name(focus)));
    $display("%0d client requests, %0d requests homed here, %0d configuration commands", client_requests.size(),
             ring_requests.size(), config_answers);
    $display("FIGURE %s_full_cycles %0d", ring_name(focus), full_cycles[focus]);
    finish_run();
  end

endmodule
