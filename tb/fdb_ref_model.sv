// FDB reference model
package fdb_ref_model;

  // client ops
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_LEARN = 2'd1;

  // client status
  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_STATIC = 2'd1;
  localparam logic [1:0] STATUS_FULL = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  // configuration commands
  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_DELETE = 4'd2;
  localparam logic [3:0] COMMAND_READ = 4'd3;
  localparam logic [3:0] COMMAND_FLUSH_PORT = 4'd4;
  localparam logic [3:0] COMMAND_FLUSH_VLAN = 4'd5;
  localparam logic [3:0] COMMAND_SWEEP = 4'd6;

  // configuration status
  localparam logic [3:0] CONFIG_OK = 4'd0;
  localparam logic [3:0] CONFIG_FULL = 4'd2;
  localparam logic [3:0] CONFIG_NOT_FOUND = 4'd3;
  localparam logic [3:0] CONFIG_ERROR = 4'd15;

  localparam int SETS = 4096;
  localparam int ENTRIES = 16384;

  // Bits [75:0] are the entry as a configuration read returns it. An entry that
  // nothing has written since the clear is pristine and reads as all zeros.
  typedef struct packed {
    logic        pristine;
    logic [11:0] dest;
    logic [1:0]  age;
    logic        is_static;
    logic        valid;
    logic [59:0] key;
  } entry_t;

  typedef struct {
    logic        malformed;
    logic [63:0] header;
    logic [63:0] data;
    int          beats;
  } config_command_t;

  // single-key operation kinds
  localparam int KIND_LOOKUP = 0;
  localparam int KIND_LEARN = 1;
  localparam int KIND_WRITE = 2;
  localparam int KIND_DELETE = 3;
  localparam int KIND_FLUSH_PORT = 4;
  localparam int KIND_FLUSH_VLAN = 5;

  typedef struct {
    int          stream;
    int          kind;
    logic [11:0] port;
    logic        is_static;
    logic        vlan_match;
    longint      start_cycle;
    longint      end_cycle;
    logic        hit;
    logic [3:0]  status;
    logic [11:0] dest;
    logic        found;
  } key_op_t;

  typedef struct {
    logic [75:0] value;
    longint      from_cycle;
    longint      until_cycle;
  } version_t;

  // CRC-16 step, polynomial 0x1021
  function automatic logic [15:0] crc_step(logic [15:0] crc, logic data);
    logic feedback;
    feedback = crc[15] ^ data;
    crc = {crc[14:0], 1'b0};
    if (feedback)
      crc = crc ^ 16'h1021;
    return crc;
  endfunction

  // CRC of a key, bit 59 first
  function automatic logic [15:0] key_crc(logic [59:0] key);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int i = 59; i >= 0; i--)
      crc = crc_step(crc, key[i]);
    return crc;
  endfunction

  // Set number {slice, bank, set}, 12 bits
  function automatic int set_number(logic [59:0] key);
    logic [15:0] crc;
    crc = key_crc(key);
    return int'({crc[2:0], crc[3], crc[11:4]});
  endfunction

  function automatic int home_slice(logic [59:0] key);
    return set_number(key) >> 9;
  endfunction

  // Client response word
  function automatic logic [23:0] client_word(logic [5:0] tag, logic hit, logic [1:0] status, logic [1:0] op,
                                              logic [11:0] dest);
    return {tag, hit, status, op, 1'b0, dest};
  endfunction

  function automatic int command_beats(logic [3:0] command);
    case (command)
      COMMAND_WRITE, COMMAND_DELETE: return 2;
      COMMAND_READ, COMMAND_FLUSH_PORT, COMMAND_FLUSH_VLAN, COMMAND_SWEEP: return 1;
      default: return 0;
    endcase
  endfunction

  // Compare an observed entry with the model. An invalid entry that has been
  // written is compared on its valid bit alone, because invalidation leaves its
  // other fields unspecified.
  function automatic bit entry_agrees(entry_t expected, logic [75:0] observed);
    if (expected.pristine)
      return observed == 76'd0;
    if (!expected.valid)
      return observed[60] == 1'b0;
    return observed == expected[75:0];
  endfunction

  class fdb_table;
    entry_t entries[ENTRIES];
    int     changed_index;

    function new();
      clear();
    endfunction

    // Empty every entry
    function void clear();
      entry_t zero;
      zero = '0;
      zero.pristine = 1'b1;
      foreach (entries[i])
        entries[i] = zero;
      changed_index = -1;
    endfunction

    function int find_way(int set, logic [59:0] key);
      for (int way = 0; way < 4; way++)
        if (entries[set * 4 + way].valid && entries[set * 4 + way].key == key)
          return way;
      return -1;
    endfunction

    // Lowest invalid way, else the oldest dynamic way, lowest way on a tie
    function int victim_way(int set);
      int chosen;
      chosen = -1;
      for (int way = 0; way < 4; way++)
        if (!entries[set * 4 + way].valid)
          return way;
      for (int way = 0; way < 4; way++)
        if (!entries[set * 4 + way].is_static)
          if (chosen < 0 || entries[set * 4 + way].age > entries[set * 4 + chosen].age)
            chosen = way;
      return chosen;
    endfunction

    function void store(int index, logic [59:0] key, logic [11:0] dest, logic is_static);
      entries[index].pristine = 1'b0;
      entries[index].key = key;
      entries[index].dest = dest;
      entries[index].is_static = is_static;
      entries[index].valid = 1'b1;
      entries[index].age = 2'd0;
      changed_index = index;
    endfunction

    // Serve one client request and give its response word
    function logic [23:0] client_request(logic [1:0] op, logic [5:0] tag, logic [11:0] port, logic [59:0] key);
      int set;
      int way;
      int index;
      changed_index = -1;
      set = set_number(key);
      way = find_way(set, key);
      index = set * 4 + way;
      if (op == OP_LOOKUP) begin
        if (way < 0)
          return client_word(tag, 1'b0, STATUS_OK, op, 12'd0);
        return client_word(tag, 1'b1, STATUS_OK, op, entries[index].dest);
      end
      if (op != OP_LEARN)
        return client_word(tag, 1'b0, STATUS_ERROR, op, 12'd0);
      if (way >= 0) begin
        if (entries[index].is_static)
          return client_word(tag, 1'b1, STATUS_STATIC, op, entries[index].dest);
        if (entries[index].dest != port || entries[index].age != 2'd0)
          changed_index = index;
        entries[index].dest = port;
        entries[index].age = 2'd0;
        return client_word(tag, 1'b1, STATUS_OK, op, port);
      end
      way = victim_way(set);
      if (way < 0)
        return client_word(tag, 1'b0, STATUS_FULL, op, 12'd0);
      store(set * 4 + way, key, port, 1'b0);
      return client_word(tag, 1'b0, STATUS_OK, op, port);
    endfunction

    // Age one set by one sweep step
    function void sweep_step(int set);
      for (int way = 0; way < 4; way++) begin
        int index;
        index = set * 4 + way;
        if (entries[index].valid && !entries[index].is_static) begin
          if (entries[index].age == 2'd3)
            entries[index].valid = 1'b0;
          else
            entries[index].age = entries[index].age + 2'd1;
        end
      end
    endfunction

    // Remove dynamic entries of one port
    function void flush_port(logic [11:0] port);
      foreach (entries[i])
        if (entries[i].valid && !entries[i].is_static && entries[i].dest == port)
          entries[i].valid = 1'b0;
    endfunction

    // Remove dynamic entries of one VLAN
    function void flush_vlan(logic [11:0] vlan);
      foreach (entries[i])
        if (entries[i].valid && !entries[i].is_static && entries[i].key[59:48] == vlan)
          entries[i].valid = 1'b0;
    endfunction

    // Configuration write by key
    function void write_key(logic [59:0] key, logic [11:0] dest, logic is_static, output logic [3:0] status,
                            output logic found);
      int set;
      int way;
      changed_index = -1;
      set = set_number(key);
      way = find_way(set, key);
      found = way >= 0;
      status = CONFIG_OK;
      if (way < 0)
        way = victim_way(set);
      if (way < 0) begin
        status = CONFIG_FULL;
        return;
      end
      store(set * 4 + way, key, dest, is_static);
    endfunction

    // Configuration delete by key
    function void delete_key(logic [59:0] key, output logic [3:0] status, output logic found);
      int set;
      int way;
      changed_index = -1;
      set = set_number(key);
      way = find_way(set, key);
      found = way >= 0;
      status = found ? CONFIG_OK : CONFIG_NOT_FOUND;
      if (found) begin
        entries[set * 4 + way].valid = 1'b0;
        changed_index = set * 4 + way;
      end
    endfunction

    function logic [75:0] read_entry(int set, int way);
      return entries[set * 4 + way][75:0];
    endfunction

    // Serve one configuration command. Every beat is returned with the mask of
    // the bits that the interface defines.
    function void execute(config_command_t command, ref logic [63:0] beats[$], ref logic [63:0] masks[$]);
      logic [3:0]  code;
      logic [3:0]  status;
      logic        found;
      logic [75:0] entry;
      int          set;
      beats.delete();
      masks.delete();
      code = command.header[63:60];
      if (command.malformed) begin
        beats.push_back({code, CONFIG_ERROR, 56'd0});
        masks.push_back({8'hFF, 56'd0});
        return;
      end
      case (code)
        COMMAND_WRITE: begin
          write_key(command.data[59:0], command.header[11:0], command.header[12], status, found);
          beats.push_back({code, status, 55'd0, found});
          masks.push_back({8'hFF, 55'd0, 1'b1});
        end
        COMMAND_DELETE: begin
          delete_key(command.data[59:0], status, found);
          beats.push_back({code, status, 55'd0, found});
          masks.push_back({8'hFF, 55'd0, 1'b1});
        end
        COMMAND_READ: begin
          set = int'({command.header[15:13], command.header[12], command.header[11:4]});
          entry = read_entry(set, int'(command.header[1:0]));
          beats.push_back({code, CONFIG_OK, 56'd0});
          masks.push_back({8'hFF, 56'd0});
          beats.push_back(entry[63:0]);
          masks.push_back({64{1'b1}});
          beats.push_back({52'd0, entry[75:64]});
          masks.push_back({64{1'b1}});
        end
        COMMAND_FLUSH_PORT: begin
          flush_port(command.header[11:0]);
          beats.push_back({code, CONFIG_OK, 56'd0});
          masks.push_back({8'hFF, 56'd0});
        end
        COMMAND_FLUSH_VLAN: begin
          flush_vlan(command.header[11:0]);
          beats.push_back({code, CONFIG_OK, 56'd0});
          masks.push_back({8'hFF, 56'd0});
        end
        default: begin
          beats.push_back({code, CONFIG_OK, 56'd0});
          masks.push_back({8'hFF, 56'd0});
        end
      endcase
    endfunction
  endclass

  // Packet framing of the configuration input
  class fdb_config_framer;
    bit              synced;
    bit              open;
    logic [63:0]     header;
    logic [63:0]     data;
    int              beats;
    config_command_t completed[$];

    function new();
      reset();
    endfunction

    // Discard beats until one is marked first
    function void reset();
      synced = 0;
      open = 0;
      beats = 0;
      header = '0;
      data = '0;
      completed.delete();
    endfunction

    function void close(bit cut);
      config_command_t command;
      int expected;
      expected = command_beats(header[63:60]);
      command.header = header;
      command.data = data;
      command.beats = beats;
      command.malformed = cut || expected == 0 || beats != expected;
      completed.push_back(command);
      open = 0;
    endfunction

    // Take one beat; commands it ends are appended to completed
    function void feed(logic [63:0] beat, logic first, logic last);
      if (first) begin
        if (open)
          close(1);
        synced = 1;
        open = 1;
        header = beat;
        data = '0;
        beats = 1;
      end else if (open) begin
        beats++;
        if (beats == 2)
          data = beat;
      end else begin
        return;
      end
      if (last)
        close(0);
    endfunction
  endclass

  // Search for an order of the operations on one key that explains every
  // answer. Streams keep their own order (one client, or the configuration
  // port), and an operation answered before another was taken must come first.
  // The key is alone in its set, so its state is valid, static and destination.
  class fdb_key_checker;
    key_op_t ops[$];
    bit      has_final;
    logic    final_valid;
    logic    final_static;
    logic [11:0] final_dest;
    string   reason;

    function new();
      has_final = 0;
      final_valid = 1'b0;
      final_static = 1'b0;
      final_dest = 12'd0;
      reason = "";
    endfunction

    function void add(key_op_t op);
      ops.push_back(op);
    endfunction

    function void set_final(logic valid, logic is_static, logic [11:0] dest);
      has_final = 1;
      final_valid = valid;
      final_static = valid ? is_static : 1'b0;
      final_dest = valid ? dest : 12'd0;
    endfunction

    // Apply one operation to the state {valid, static, dest}; 1 when it answers as observed
    function bit apply(key_op_t op, ref logic [13:0] state);
      logic        valid;
      logic        is_static;
      logic [11:0] dest;
      valid = state[13];
      is_static = state[12];
      dest = state[11:0];
      case (op.kind)
        KIND_LOOKUP: begin
          return op.hit == valid && op.status == 4'(STATUS_OK) && op.dest == (valid ? dest : 12'd0);
        end
        KIND_LEARN: begin
          if (valid && is_static)
            return op.hit && op.status == 4'(STATUS_STATIC) && op.dest == dest;
          if (op.hit != valid || op.status != 4'(STATUS_OK) || op.dest != op.port)
            return 0;
          state = {1'b1, 1'b0, op.port};
          return 1;
        end
        KIND_WRITE: begin
          if (op.found != valid || op.status != CONFIG_OK)
            return 0;
          state = {1'b1, op.is_static, op.port};
          return 1;
        end
        KIND_FLUSH_PORT: begin
          if (valid && !is_static && dest == op.port)
            state = 14'd0;
          return 1;
        end
        KIND_FLUSH_VLAN: begin
          if (valid && !is_static && op.vlan_match)
            state = 14'd0;
          return 1;
        end
        default: begin
          if (op.found != valid || op.status != (valid ? CONFIG_OK : CONFIG_NOT_FOUND))
            return 0;
          state = 14'd0;
          return 1;
        end
      endcase
    endfunction

    function bit check();
      int     stream_ids[12];
      int     members[$];
      int     base[12];
      int     counts[12];
      int     streams;
      int     width;
      longint field;
      longint stack_positions[$];
      logic [13:0] stack_states[$];
      bit     visited[longint];

      // Group the operations by stream, in issue order
      streams = 0;
      foreach (ops[i]) begin
        int s;
        s = -1;
        for (int t = 0; t < streams; t++)
          if (stream_ids[t] == ops[i].stream)
            s = t;
        if (s < 0) begin
          if (streams == 12) begin
            reason = "more than 12 streams on one key";
            return 0;
          end
          s = streams;
          stream_ids[s] = ops[i].stream;
          counts[s] = 0;
          streams++;
        end
        counts[s]++;
      end
      for (int s = 0; s < streams; s++) begin
        base[s] = members.size();
        foreach (ops[i])
          if (ops[i].stream == stream_ids[s])
            members.push_back(i);
      end

      // Pack one position a stream into 48 bits
      width = streams <= 3 ? 16 : streams <= 6 ? 8 : 4;
      field = (longint'(1) << width) - 1;
      for (int s = 0; s < streams; s++)
        if (counts[s] > field) begin
          reason = $sformatf("more than %0d operations of one stream on one key", field);
          return 0;
        end

      // Search depth first from the empty state
      stack_positions.push_back(0);
      stack_states.push_back(14'd0);
      while (stack_positions.size() > 0) begin
        longint positions;
        longint node;
        logic [13:0] state;
        bit finished;
        positions = stack_positions.pop_back();
        state = stack_states.pop_back();
        node = (positions << 14) | longint'(state);
        if (visited.exists(node))
          continue;
        visited[node] = 1;
        finished = 1;
        for (int s = 0; s < streams; s++)
          if (int'((positions >> (width * s)) & field) < counts[s])
            finished = 0;
        if (finished) begin
          if (!has_final || state == {final_valid, final_static, final_dest})
            return 1;
          continue;
        end
        for (int s = 0; s < streams; s++) begin
          int      position;
          key_op_t candidate;
          bit      allowed;
          logic [13:0] next_state;
          position = int'((positions >> (width * s)) & field);
          if (position >= counts[s])
            continue;
          candidate = ops[members[base[s] + position]];
          allowed = 1;
          for (int t = 0; t < streams; t++)
            for (int j = int'((positions >> (width * t)) & field); j < counts[t]; j++)
              if (!(t == s && j == position) && ops[members[base[t] + j]].end_cycle < candidate.start_cycle)
                allowed = 0;
          if (!allowed)
            continue;
          next_state = state;
          if (apply(candidate, next_state)) begin
            stack_positions.push_back(positions + (longint'(1) << (width * s)));
            stack_states.push_back(next_state);
          end
        end
      end
      reason = has_final ? "no order of the operations gives the answers and the final entry"
                         : "no order of the operations gives the answers";
      return 0;
    endfunction
  endclass

  // Versions of table entries over time, for reads made during traffic. A
  // version appeared no earlier than the request that made it was taken, and
  // was replaced no later than the next one was answered.
  class fdb_entry_history;
    version_t versions[int][$];

    function void record(int index, logic [75:0] value, longint start_cycle, longint end_cycle);
      version_t version;
      int       last;
      if (!versions.exists(index)) begin
        version.value = 76'd0;
        version.from_cycle = -1;
        version.until_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
        versions[index].push_back(version);
      end
      last = versions[index].size() - 1;
      version = versions[index][last];
      version.until_cycle = end_cycle;
      versions[index][last] = version;
      version.value = value;
      version.from_cycle = start_cycle;
      version.until_cycle = 64'h7FFF_FFFF_FFFF_FFFF;
      versions[index].push_back(version);
    endfunction

    // 1 when a read served between start and end can return value
    function bit agrees(int index, logic [75:0] value, longint start_cycle, longint end_cycle);
      version_t list[$];
      if (!versions.exists(index))
        return value == 76'd0;
      list = versions[index];
      foreach (list[i])
        if (list[i].value == value && list[i].from_cycle <= end_cycle && list[i].until_cycle >= start_cycle)
          return 1;
      return 0;
    endfunction
  endclass

  // Random numbers, xorshift64*
  class fdb_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0)
        state = 64'd1;
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Uniform in 0 to limit - 1
    function int below(int limit);
      return int'(next() >> 33) % limit;
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

endpackage
