// Table bank

module fdb_bank #(
  parameter int QUEUE_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_enable,

  input  logic         local_valid,
  output logic         local_ready,
  input  logic [2:0]   local_op,
  input  logic [5:0]   local_tag,
  input  logic [11:0]  local_port,
  input  logic [59:0]  local_key,
  input  logic [7:0]   local_set,

  input  logic         transit_valid,
  output logic         transit_ready,
  input  logic [95:0]  transit_flit,

  input  logic         maint_valid,
  output logic         maint_ready,
  input  logic [2:0]   maint_op,
  input  logic [7:0]   maint_set,
  input  logic [59:0]  maint_key,
  input  logic [11:0]  maint_port,
  input  logic         maint_static,
  input  logic [1:0]   maint_way,
  output logic         maint_done,
  output logic [1:0]   maint_status,
  output logic         maint_found,
  output logic [75:0]  maint_entry,

  output logic         local_resp_valid,
  output logic [23:0]  local_resp_data,

  output logic         remote_resp_valid,
  output logic [39:0]  remote_resp_flit,
  input  logic         remote_resp_ready
);

  localparam int WAYS = 4;
  localparam int LOCAL_WIDTH = 89;
  localparam int TRANSIT_WIDTH = 92;
  localparam int RESULT_WIDTH = 26;
  localparam int OUTPUT_PLACES = 4;
  localparam int QUEUE_COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);
  localparam int OUTPUT_COUNT_WIDTH = $clog2(OUTPUT_PLACES + 1);

  localparam logic [2:0] MAINT_CLEAR = 3'd0;
  localparam logic [2:0] MAINT_SWEEP = 3'd1;
  localparam logic [2:0] MAINT_FLUSH_PORT = 3'd2;
  localparam logic [2:0] MAINT_FLUSH_VLAN = 3'd3;
  localparam logic [2:0] MAINT_WRITE = 3'd4;
  localparam logic [2:0] MAINT_DELETE = 3'd5;

  localparam logic [1:0] STATUS_STATIC = 2'd1;
  localparam logic [1:0] STATUS_FULL = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // Queue local requests
  logic [QUEUE_COUNT_WIDTH-1:0] local_count;
  logic [LOCAL_WIDTH-1:0]       local_head;
  logic                         local_pop;
  logic                         local_head_valid;
  logic [2:0]                   local_head_op;
  logic [5:0]                   local_head_tag;
  logic [11:0]                  local_head_port;
  logic [7:0]                   local_head_set;
  logic [59:0]                  local_head_key;

  fdb_bank_queue #(
    .WIDTH (LOCAL_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_local_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push_valid  (local_valid),
    .push_data   ({local_op, local_tag, local_port, local_set, local_key}),
    .ready       (local_ready),
    .pop         (local_pop),
    .count       (local_count),
    .head_data   (local_head)
  );

  assign local_head_valid = local_count != '0;
  assign local_head_op = local_head[88:86];
  assign local_head_tag = local_head[85:80];
  assign local_head_port = local_head[79:68];
  assign local_head_set = local_head[67:60];
  assign local_head_key = local_head[59:0];

  // Queue transit requests
  logic [QUEUE_COUNT_WIDTH-1:0] transit_count;
  logic [TRANSIT_WIDTH-1:0]     transit_head;
  logic                         transit_pop;
  logic                         transit_head_valid;
  logic [2:0]                   transit_head_source;
  logic [2:0]                   transit_head_op;
  logic [5:0]                   transit_head_tag;
  logic [11:0]                  transit_head_port;
  logic [7:0]                   transit_head_set;
  logic [59:0]                  transit_head_key;
  logic [3:0]                   unused_transit_route;

  // Home and bank were used by the ring station to route the flit here.
  assign unused_transit_route = {transit_flit[92:90], transit_flit[86]};

  fdb_bank_queue #(
    .WIDTH (TRANSIT_WIDTH),
    .DEPTH (QUEUE_DEPTH)
  ) u_transit_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push_valid  (transit_valid),
    .push_data   ({transit_flit[89:87], transit_flit[95:93], transit_flit[77:72], transit_flit[71:60], transit_flit[85:78], transit_flit[59:0]}),
    .ready       (transit_ready),
    .pop         (transit_pop),
    .count       (transit_count),
    .head_data   (transit_head)
  );

  assign transit_head_valid = transit_count != '0;
  assign transit_head_source = transit_head[91:89];
  assign transit_head_op = transit_head[88:86];
  assign transit_head_tag = transit_head[85:80];
  assign transit_head_port = transit_head[79:68];
  assign transit_head_set = transit_head[67:60];
  assign transit_head_key = transit_head[59:0];

  // Declare the pipeline state that the arbiter reads
  logic        compare_remote;
  logic        compare_may_write;
  logic [7:0]  compare_set;
  logic        result_local;
  logic        result_remote;
  logic        result_maint;
  logic [3:0]  result_key_write;
  logic        result_dest_write;
  logic [7:0]  result_set;
  logic [OUTPUT_COUNT_WIDTH-1:0] output_count;

  // Block reads in the write cycle
  // The write of the result stage owns the single SRAM port in this cycle, so no source reads.
  logic write_cycle;

  assign write_cycle = |{result_key_write, result_dest_write};

  // Hold reads of a set that is about to be written
  // An op in the compare stage that may write its set does so one cycle after a read issued now would
  // sample it, so that read would see stale data. The op one stage further on needs no check, because
  // it either writes in this cycle, which blocks every read, or never writes.
  logic transit_conflict;
  logic local_conflict;
  logic maint_conflict;

  assign transit_conflict = compare_may_write & (compare_set == transit_head_set);
  assign local_conflict = compare_may_write & (compare_set == local_head_set);
  assign maint_conflict = compare_may_write & (compare_set == maint_set);

  // Reserve output places for transit reads
  // The SRAM pipeline cannot stall, so every remote result in the compare stage, in the result
  // register and in the output buffer holds a place, and a transit read needs a free one.
  logic [OUTPUT_COUNT_WIDTH:0] remote_places_used;
  logic                        remote_place_free;

  assign remote_places_used = (OUTPUT_COUNT_WIDTH + 1)'(output_count) + (OUTPUT_COUNT_WIDTH + 1)'(result_remote) + (OUTPUT_COUNT_WIDTH + 1)'(compare_remote);
  assign remote_place_free = remote_places_used < (OUTPUT_COUNT_WIDTH + 1)'(OUTPUT_PLACES);

  // Find eligible sources
  // A clear reads nothing, so neither the write cycle nor the interlock holds it back. Its write
  // still lands after that of any earlier op on the set, because the pipeline keeps issue order.
  logic transit_eligible;
  logic local_eligible;
  logic maint_clear;
  logic maint_eligible;

  assign transit_eligible = transit_head_valid & ~write_cycle & ~transit_conflict & remote_place_free;
  assign local_eligible = local_head_valid & ~write_cycle & ~local_conflict;
  assign maint_clear = maint_op == MAINT_CLEAR;
  assign maint_eligible = maint_valid & (maint_clear | (~write_cycle & ~maint_conflict));

  // Arbitrate
  // Maintenance takes idle cycles, and after seven cycles of waiting it holds both queues back until
  // it has issued, so it gets at least one cycle in eight. Transit and local requests take turns.
  logic [2:0] maint_wait;
  logic       maint_urgent;
  logic       prefer_transit;
  logic       grant_transit;
  logic       grant_local;
  logic       grant_maint;
  logic       grant_read;

  assign maint_urgent = maint_valid & (maint_wait == 3'd7);
  assign grant_maint = maint_eligible & (maint_urgent | (~transit_eligible & ~local_eligible));
  assign grant_transit = transit_eligible & ~maint_urgent & (~local_eligible | prefer_transit);
  assign grant_local = local_eligible & ~maint_urgent & (~transit_eligible | ~prefer_transit);
  assign grant_read = grant_transit | grant_local | (grant_maint & ~maint_clear);

  assign maint_ready = grant_maint;
  assign transit_pop = grant_transit;
  assign local_pop = grant_local;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_wait <= '0;
      prefer_transit <= 1'b0;
    end else begin
      if (grant_maint | ~maint_valid) begin
        maint_wait <= '0;
      end else if (maint_wait != 3'd7) begin
        maint_wait <= maint_wait + 1'b1;
      end
      if (grant_transit) begin
        prefer_transit <= 1'b0;
      end else if (grant_local) begin
        prefer_transit <= 1'b1;
      end
    end
  end

  // Select the issued request
  // A clear stores key and port as zero, and a VLAN flush puts its VLAN where the key's VLAN is
  // so that the compare stage can use the key comparators for it.
  logic [7:0]  issue_set;
  logic [59:0] issue_key;
  logic [11:0] issue_port;
  logic [2:0]  issue_op;
  logic [5:0]  issue_tag;
  logic [59:0] maint_issue_key;
  logic [11:0] maint_issue_port;

  assign maint_issue_key = (maint_op == MAINT_CLEAR) ? 60'd0 : ((maint_op == MAINT_FLUSH_VLAN) ? {maint_key[11:0], 48'd0} : maint_key);
  assign maint_issue_port = (maint_op == MAINT_CLEAR) ? 12'd0 : ((maint_op == MAINT_FLUSH_PORT) ? maint_key[11:0] : maint_port);

  always_comb begin
    if (grant_maint) begin
      issue_set = maint_set;
      issue_key = maint_issue_key;
      issue_port = maint_issue_port;
    end else if (grant_transit) begin
      issue_set = transit_head_set;
      issue_key = transit_head_key;
      issue_port = transit_head_port;
    end else begin
      issue_set = local_head_set;
      issue_key = local_head_key;
      issue_port = local_head_port;
    end
  end

  assign issue_op = grant_transit ? transit_head_op : local_head_op;
  assign issue_tag = grant_transit ? transit_head_tag : local_head_tag;

  // Register the issued op for the compare stage
  logic        compare_local;
  logic        compare_maint;
  logic        compare_lookup;
  logic        compare_learn;
  logic        compare_reserved;
  logic        compare_clear;
  logic        compare_sweep;
  logic        compare_flush_port;
  logic        compare_flush_vlan;
  logic        compare_write;
  logic        compare_delete;
  logic [59:0] compare_key;
  logic [11:0] compare_port;
  logic        compare_static;
  logic [1:0]  compare_way;
  logic [5:0]  compare_tag;
  logic [1:0]  compare_op;
  logic [2:0]  compare_source;
  logic        grant_client;
  logic        issue_lookup;
  logic        issue_learn;
  logic        issue_may_write;

  assign grant_client = grant_transit | grant_local;
  assign issue_lookup = grant_client & (issue_op == 3'd0);
  assign issue_learn = grant_client & (issue_op == 3'd1);
  assign issue_may_write = issue_learn | (grant_maint & (maint_op <= MAINT_DELETE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_local <= 1'b0;
      compare_remote <= 1'b0;
      compare_maint <= 1'b0;
      compare_may_write <= 1'b0;
      compare_lookup <= 1'b0;
      compare_learn <= 1'b0;
      compare_reserved <= 1'b0;
      compare_clear <= 1'b0;
      compare_sweep <= 1'b0;
      compare_flush_port <= 1'b0;
      compare_flush_vlan <= 1'b0;
      compare_write <= 1'b0;
      compare_delete <= 1'b0;
    end else begin
      compare_local <= grant_local;
      compare_remote <= grant_transit;
      compare_maint <= grant_maint;
      compare_may_write <= issue_may_write;
      compare_lookup <= issue_lookup;
      compare_learn <= issue_learn;
      compare_reserved <= grant_client & (issue_op > 3'd1);
      compare_clear <= grant_maint & (maint_op == MAINT_CLEAR);
      compare_sweep <= grant_maint & (maint_op == MAINT_SWEEP);
      compare_flush_port <= grant_maint & (maint_op == MAINT_FLUSH_PORT);
      compare_flush_vlan <= grant_maint & (maint_op == MAINT_FLUSH_VLAN);
      compare_write <= grant_maint & (maint_op == MAINT_WRITE);
      compare_delete <= grant_maint & (maint_op == MAINT_DELETE);
    end
  end

  always_ff @(posedge clk) begin
    compare_set <= issue_set;
    compare_key <= issue_key;
    compare_port <= issue_port;
    compare_static <= maint_static;
    compare_way <= maint_way;
    compare_tag <= issue_tag;
    compare_op <= issue_op[1:0];
    compare_source <= transit_head_source;
  end

  // Read and write the macros
  // A read enables all five macros. A write enables only the macros that change, and it never
  // meets a read because the arbiter holds every read in the write cycle.
  logic [63:0] key_word [WAYS];
  logic [63:0] key_write_word [WAYS];
  logic [63:0] result_word;
  logic [11:0] result_dest_word [WAYS];
  logic [7:0]  sram_address;

  assign sram_address = write_cycle ? result_set : issue_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_key_sram
    fdb_sram_256x64 u_sram (
      .clk          (clk),
      .scan_enable  (scan_enable),
      .enable       (result_key_write[way] | grant_read),
      .write_enable (result_key_write[way]),
      .address      (sram_address),
      .write_data   (key_write_word[way]),
      .read_data    (key_word[way])
    );
  end

  fdb_sram_256x64 u_result_sram (
    .clk          (clk),
    .scan_enable  (scan_enable),
    .enable       (result_dest_write | grant_read),
    .write_enable (result_dest_write),
    .address      (sram_address),
    .write_data   ({16'd0, result_dest_word[3], result_dest_word[2], result_dest_word[1], result_dest_word[0]}),
    .read_data    (result_word)
  );

  // Split the read words
  logic [59:0] entry_key [WAYS];
  logic [11:0] entry_dest [WAYS];
  logic [1:0]  entry_age [WAYS];
  logic [3:0]  entry_valid;
  logic [3:0]  entry_static;
  logic [15:0] unused_result_upper;

  for (genvar way = 0; way < WAYS; way++) begin : g_entry
    assign entry_key[way] = key_word[way][59:0];
    assign entry_valid[way] = key_word[way][60];
    assign entry_static[way] = key_word[way][61];
    assign entry_age[way] = key_word[way][63:62];
    assign entry_dest[way] = result_word[12 * way +: 12];
  end

  assign unused_result_upper = result_word[63:48];

  // Compare the ways
  // This is the slowest path of the slice: SRAM read data, key compare, hit and victim select, then
  // the result and write registers. Everything that does not depend on read data is registered
  // at issue so that nothing else sits on it.
  logic       compare_enabled;
  logic [3:0] match;
  logic [3:0] hit_way;
  logic       hit;
  logic [3:0] dynamic;
  logic [3:0] dest_equal;
  logic [3:0] vlan_equal;
  logic [3:0] entry_same;
  logic       compare_store;
  logic       compare_take_key;
  logic       compare_invalidate;
  logic       new_static;

  assign compare_enabled = compare_lookup | compare_learn | compare_write | compare_delete;
  assign compare_store = compare_learn | compare_write;
  assign compare_take_key = compare_store | compare_clear;
  assign compare_invalidate = compare_delete | compare_flush_port | compare_flush_vlan;
  assign new_static = compare_write & compare_static;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign match[way] = compare_enabled & entry_valid[way] & (entry_key[way] == compare_key);
    assign dynamic[way] = entry_valid[way] & ~entry_static[way];
    assign dest_equal[way] = entry_dest[way] == compare_port;
    assign vlan_equal[way] = entry_key[way][59:48] == compare_key[59:48];
    assign entry_same[way] = (entry_age[way] == 2'd0) & (entry_static[way] == new_static);
  end

  // Take the lowest matching way
  assign hit_way[0] = match[0];
  assign hit_way[1] = match[1] & ~match[0];
  assign hit_way[2] = match[2] & ~|match[1:0];
  assign hit_way[3] = match[3] & ~|match[2:0];
  assign hit = |match;

  logic        hit_static;
  logic        hit_dest_same;
  logic        hit_entry_same;
  logic [11:0] hit_dest;

  always_comb begin
    hit_dest = '0;
    for (int way = 0; way < WAYS; way++) begin
      hit_dest = hit_dest | ({12{hit_way[way]}} & entry_dest[way]);
    end
  end

  assign hit_static = |(hit_way & entry_static);
  assign hit_dest_same = |(hit_way & dest_equal);
  assign hit_entry_same = |(hit_way & entry_same);

  // Choose the victim
  logic [3:0] free_way;
  logic [3:0] oldest_way;
  logic [3:0] victim_way;
  logic       any_free;
  logic       full;

  assign free_way[0] = ~entry_valid[0];
  assign free_way[1] = ~entry_valid[1] & entry_valid[0];
  assign free_way[2] = ~entry_valid[2] & &entry_valid[1:0];
  assign free_way[3] = ~entry_valid[3] & &entry_valid[2:0];
  assign any_free = ~&entry_valid;
  assign full = ~any_free & ~|dynamic;

  for (genvar way = 0; way < WAYS; way++) begin : g_oldest
    logic [3:0] beaten;

    for (genvar other = 0; other < WAYS; other++) begin : g_other
      if (other < way) begin : g_lower
        assign beaten[other] = dynamic[other] & (entry_age[other] >= entry_age[way]);
      end else if (other > way) begin : g_higher
        assign beaten[other] = dynamic[other] & (entry_age[other] > entry_age[way]);
      end else begin : g_self
        assign beaten[other] = 1'b0;
      end
    end

    assign oldest_way[way] = dynamic[way] & ~|beaten;
  end

  assign victim_way = any_free ? free_way : oldest_way;

  // Decide the store
  // A learn leaves a static hit alone. A store that misses in a set of four static ways is full.
  logic       store_active;
  logic [3:0] store_way;

  assign store_active = compare_store & ~(compare_learn & hit_static) & (hit | ~full);
  assign store_way = hit ? hit_way : victim_way;

  // Build the write enables
  logic [3:0] key_write;
  logic       dest_write;

  for (genvar way = 0; way < WAYS; way++) begin : g_key_write
    assign key_write[way] = compare_clear
                          | (store_active & store_way[way] & (~hit | ~hit_entry_same))
                          | (compare_delete & hit_way[way])
                          | (compare_sweep & dynamic[way])
                          | (compare_flush_port & dynamic[way] & dest_equal[way])
                          | (compare_flush_vlan & dynamic[way] & vlan_equal[way]);
  end

  assign dest_write = compare_clear | (store_active & (~hit | ~hit_dest_same));

  // Build the write words
  // A way that is not written keeps its read word here, which is also what a configuration read returns.
  // An invalidated entry keeps its key, age and static bit.
  logic [63:0] next_key_word [WAYS];
  logic [11:0] next_dest [WAYS];
  logic [1:0]  next_age [WAYS];
  logic [3:0]  next_valid;

  for (genvar way = 0; way < WAYS; way++) begin : g_write_word
    assign next_age[way] = (compare_sweep & (entry_age[way] != 2'd3)) ? entry_age[way] + 2'd1 : entry_age[way];
    assign next_valid[way] = entry_valid[way] & ~(compare_sweep & (entry_age[way] == 2'd3)) & ~compare_invalidate;
    assign next_key_word[way] = compare_take_key ? {2'd0, new_static, ~compare_clear, compare_key} : {next_age[way], entry_static[way], next_valid[way], entry_key[way]};
    assign next_dest[way] = (compare_clear | (compare_store & store_way[way])) ? compare_port : entry_dest[way];
  end

  // Build the answer
  logic [1:0]  next_status;
  logic [11:0] next_dest_answer;

  always_comb begin
    next_status = '0;
    if (compare_reserved) begin
      next_status = STATUS_ERROR;
    end else if (compare_learn & hit_static) begin
      next_status = STATUS_STATIC;
    end else if (compare_store & ~hit & full) begin
      next_status = STATUS_FULL;
    end else if (compare_delete & ~hit) begin
      next_status = STATUS_ERROR;
    end
  end

  always_comb begin
    next_dest_answer = '0;
    if (hit) begin
      next_dest_answer = (compare_learn & ~hit_static) ? compare_port : hit_dest;
    end else if (compare_learn & ~full) begin
      next_dest_answer = compare_port;
    end
  end

  // Register the result
  logic [5:0]  result_tag;
  logic [1:0]  result_op;
  logic [2:0]  result_source;
  logic        result_hit;
  logic [1:0]  result_status;
  logic [11:0] result_dest;
  logic [1:0]  result_way;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_local <= 1'b0;
      result_remote <= 1'b0;
      result_maint <= 1'b0;
      result_key_write <= '0;
      result_dest_write <= 1'b0;
    end else begin
      result_local <= compare_local;
      result_remote <= compare_remote;
      result_maint <= compare_maint;
      result_key_write <= key_write;
      result_dest_write <= dest_write;
    end
  end

  always_ff @(posedge clk) begin
    result_set <= compare_set;
    result_way <= compare_way;
    result_tag <= compare_tag;
    result_op <= compare_op;
    result_source <= compare_source;
    result_hit <= hit;
    result_status <= next_status;
    result_dest <= next_dest_answer;
    for (int way = 0; way < WAYS; way++) begin
      key_write_word[way] <= next_key_word[way];
      result_dest_word[way] <= next_dest[way];
    end
  end

  // Answer local requests and maintenance from the result register
  assign local_resp_valid = result_local;
  assign local_resp_data = {result_tag, result_hit, result_status, result_op, 1'b0, result_dest};

  assign maint_done = result_maint;
  assign maint_status = result_status;
  assign maint_found = result_hit;
  assign maint_entry = {result_dest_word[result_way], key_write_word[result_way]};

  // Buffer remote results
  // The result register counts as the first of the four places, but it loads every cycle, so a
  // remote result that the ring does not take at once moves into the queue behind it. That queue
  // has four entries because the result register cannot hold.
  logic [RESULT_WIDTH-1:0] result_answer;
  logic [RESULT_WIDTH-1:0] output_head;
  logic [RESULT_WIDTH-1:0] remote_answer;
  logic                    output_waiting;
  logic                    output_push;
  logic                    output_pop;
  logic                    unused_output_ready;

  assign result_answer = {result_source, result_tag, result_hit, result_status, result_op, result_dest};
  assign output_waiting = output_count != '0;
  assign output_pop = remote_resp_ready & output_waiting;
  assign output_push = result_remote & ~(remote_resp_ready & ~output_waiting);

  fdb_bank_queue #(
    .WIDTH (RESULT_WIDTH),
    .DEPTH (OUTPUT_PLACES)
  ) u_output_buffer (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_enable (scan_enable),
    .push_valid  (output_push),
    .push_data   (result_answer),
    .ready       (unused_output_ready),
    .pop         (output_pop),
    .count       (output_count),
    .head_data   (output_head)
  );

  assign remote_answer = output_waiting ? output_head : result_answer;
  assign remote_resp_valid = output_waiting | result_remote;
  assign remote_resp_flit = {remote_answer[25:23], 1'b0, remote_answer[22:12], 13'd0, remote_answer[11:0]};

endmodule
