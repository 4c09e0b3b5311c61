// Configuration unit

module fdb_cfg_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  // configuration stream in
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_first,
  input  logic        cfg_in_last,

  // configuration stream out
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_first,
  output logic        cfg_out_last,

  // request ring injection
  output logic        inject_valid,
  output logic [95:0] inject_flit,
  input  logic        inject_ready,

  // response ring ejection, never refused
  // The destination, to_cfg and op fields of an answer are not needed.
  input  logic        answer_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0] answer_flit
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam logic [3:0] COMMAND_WRITE = 4'd1;
  localparam logic [3:0] COMMAND_DELETE = 4'd2;
  localparam logic [3:0] COMMAND_READ = 4'd3;
  localparam logic [3:0] COMMAND_FLUSH_PORT = 4'd4;
  localparam logic [3:0] COMMAND_FLUSH_VLAN = 4'd5;
  localparam logic [3:0] COMMAND_SWEEP = 4'd6;
  localparam logic [3:0] STATUS_ERROR = 4'd15;

  localparam logic [5:0] TAG_FLUSH_PORT = 6'd0;
  localparam logic [5:0] TAG_FLUSH_VLAN = 6'd1;
  localparam logic [5:0] TAG_SWEEP = 6'd2;

  typedef enum logic [1:0] {
    IDLE,
    ISSUE,
    WAIT,
    REPLY
  } state_t;

  // packet intake
  logic        ready;
  logic        packet_open;
  logic [1:0]  packet_beats;
  logic [3:0]  command;
  logic [15:0] fields;
  logic [59:0] key;
  logic        packet_held;
  logic        cut_held;
  logic [3:0]  cut_command;
  logic        take;
  logic        start;
  logic        finish;
  logic        cut;
  logic        packet_held_next;
  logic        cut_held_next;

  // command execution
  state_t      state;
  logic        answering_cut;
  logic        broadcast;
  logic [3:0]  answers;
  logic        command_known;
  logic [1:0]  command_beats;
  logic        malformed;
  logic        keyed;
  logic        complete;
  logic [2:0]  hash_home;
  logic        hash_bank;
  logic [7:0]  hash_set;

  // injected flit fields
  logic        flit_valid;
  logic [2:0]  flit_op;
  logic [2:0]  flit_home;
  logic        flit_bank;
  logic [7:0]  flit_set;
  logic [5:0]  flit_tag;
  logic [11:0] flit_port;
  logic [59:0] flit_key;

  // answers
  logic        answer_held;
  logic        answer_last;
  logic [1:0]  answer_index;
  logic        answer_hit;
  logic [1:0]  answer_status;
  logic [24:0] answer_data;
  logic [75:0] entry;

  // response stream
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [63:0] out_data;
  logic        out_taken;
  logic        header_taken;
  logic [3:0]  reply_status;
  logic        reply_found;

  // Decode the input handshake
  assign take = cfg_in_valid & ready;
  assign start = take & cfg_in_first;
  assign finish = take & cfg_in_last & (cfg_in_first | packet_open);
  assign cut = start & packet_open;

  // Hold the input from a packet's end until its response header is taken
  // A first beat that cuts an open packet counts as that packet's end, so at most one ERROR and one
  // command wait at a time.
  assign out_taken = out_valid & cfg_out_ready;
  assign header_taken = out_taken & out_first;
  assign packet_held_next = finish | (packet_held & ~(header_taken & ~answering_cut));
  assign cut_held_next = cut | (cut_held & ~(header_taken & answering_cut));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      packet_held <= 1'b0;
      cut_held <= 1'b0;
    end else begin
      ready <= enable & ~packet_held_next & ~cut_held_next;
      packet_held <= packet_held_next;
      cut_held <= cut_held_next;
    end
  end

  // Track the open packet
  // Reset leaves no packet open, so beats are dropped until one is marked first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
    end else if (take) begin
      if (cfg_in_first) begin
        packet_open <= ~cfg_in_last;
      end else if (cfg_in_last) begin
        packet_open <= 1'b0;
      end
    end
  end

  // Count beats, saturating at three
  always_ff @(posedge clk) begin
    if (start) begin
      packet_beats <= 2'd1;
    end else if (take && packet_open && packet_beats != 2'd3) begin
      packet_beats <= packet_beats + 2'd1;
    end
  end

  // Capture header and key
  always_ff @(posedge clk) begin
    if (cut) begin
      cut_command <= command;
    end
    if (start) begin
      command <= cfg_in_data[63:60];
      fields <= cfg_in_data[15:0];
    end
    if (take && !cfg_in_first && packet_open && packet_beats == 2'd1) begin
      key <= cfg_in_data[59:0];
    end
  end

  // Check the held packet
  always_comb begin
    command_known = 1'b1;
    command_beats = 2'd1;
    case (command)
      COMMAND_WRITE: command_beats = 2'd2;
      COMMAND_DELETE: command_beats = 2'd2;
      COMMAND_READ: command_beats = 2'd1;
      COMMAND_FLUSH_PORT: command_beats = 2'd1;
      COMMAND_FLUSH_VLAN: command_beats = 2'd1;
      COMMAND_SWEEP: command_beats = 2'd1;
      default: command_known = 1'b0;
    endcase
  end

  assign malformed = ~command_known | (packet_beats != command_beats);
  assign keyed = (command == COMMAND_WRITE) | (command == COMMAND_DELETE);

  // Hash the key of a write or delete
  fdb_hash u_hash (
    .key  (key),
    .home (hash_home),
    .bank (hash_bank),
    .set  (hash_set)
  );

  // Register each answer as it leaves the ring
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_held <= 1'b0;
    end else begin
      answer_held <= answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_valid) begin
      answer_last <= answer_flit[32];
      answer_index <= answer_flit[31:30];
      answer_hit <= answer_flit[29];
      answer_status <= answer_flit[28:27];
      answer_data <= answer_flit[24:0];
    end
  end

  // Collect read data by beat index
  always_ff @(posedge clk) begin
    if (answer_held) begin
      case (answer_index)
        2'd0: entry[24:0] <= answer_data;
        2'd1: entry[49:25] <= answer_data;
        2'd2: entry[74:50] <= answer_data;
        default: entry[75] <= answer_data[0];
      endcase
    end
  end

  // Keep the outcome of a write or delete
  always_ff @(posedge clk) begin
    if (answer_held && answer_last) begin
      reply_status <= keyed ? {2'd0, answer_status} : 4'd0;
      reply_found <= keyed & answer_hit;
    end
  end

  // Count final answers of the command in flight
  assign complete = broadcast ? (answers == 4'd8) : (answers == 4'd1);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      answers <= 4'd0;
    end else if (answer_held && answer_last) begin
      answers <= answers + 4'd1;
    end
  end

  // Sequence commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      flit_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (cut_held || (packet_held && malformed)) begin
            out_valid <= 1'b1;
            state <= REPLY;
          end else if (packet_held) begin
            flit_valid <= 1'b1;
            state <= ISSUE;
          end
        end
        ISSUE: begin
          if (inject_ready && (!broadcast || flit_home == 3'd7)) begin
            flit_valid <= 1'b0;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (complete) begin
            out_valid <= 1'b1;
            state <= REPLY;
          end
        end
        default: begin
          if (out_taken && out_last) begin
            out_valid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Build the request flit
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      answering_cut <= cut_held;
      broadcast <= 1'b0;
      flit_home <= 3'd0;
      flit_bank <= 1'b0;
      flit_set <= 8'd0;
      flit_tag <= 6'd0;
      flit_port <= 12'd0;
      flit_key <= 60'd0;
      flit_op <= fdb_pkg::OP_CONFIG_OTHER;
      case (command)
        COMMAND_WRITE: begin
          flit_op <= fdb_pkg::OP_CONFIG_WRITE;
          flit_home <= hash_home;
          flit_bank <= hash_bank;
          flit_set <= hash_set;
          flit_tag <= {5'd0, fields[12]};
          flit_port <= fields[11:0];
          flit_key <= key;
        end
        COMMAND_DELETE: begin
          flit_op <= fdb_pkg::OP_CONFIG_DELETE;
          flit_home <= hash_home;
          flit_bank <= hash_bank;
          flit_set <= hash_set;
          flit_key <= key;
        end
        COMMAND_READ: begin
          flit_op <= fdb_pkg::OP_CONFIG_READ;
          flit_home <= fields[15:13];
          flit_bank <= fields[12];
          flit_set <= fields[11:4];
          flit_tag <= {4'd0, fields[1:0]};
        end
        COMMAND_FLUSH_PORT: begin
          broadcast <= 1'b1;
          flit_tag <= TAG_FLUSH_PORT;
          flit_key <= {48'd0, fields[11:0]};
        end
        COMMAND_FLUSH_VLAN: begin
          broadcast <= 1'b1;
          flit_tag <= TAG_FLUSH_VLAN;
          flit_key <= {48'd0, fields[11:0]};
        end
        default: begin
          broadcast <= 1'b1;
          flit_tag <= TAG_SWEEP;
          flit_key <= {44'd0, fields[15:0]};
        end
      endcase
    end else if (flit_valid && inject_ready) begin
      flit_home <= flit_home + 3'd1;
    end
  end

  // Send the source as slice 0
  assign inject_valid = flit_valid;
  assign inject_flit = {flit_op, flit_home, 3'd0, flit_bank, flit_set, flit_tag, flit_port, flit_key};

  // Load the response header, then the read data beats
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      out_first <= 1'b1;
      out_last <= 1'b1;
      out_data <= {cut_held ? cut_command : command, STATUS_ERROR, 56'd0};
    end else if (state == WAIT) begin
      out_first <= 1'b1;
      out_last <= (command != COMMAND_READ);
      out_data <= {command, reply_status, 55'd0, reply_found};
    end else if (out_taken && out_first) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_data <= entry[63:0];
    end else if (out_taken) begin
      out_last <= 1'b1;
      out_data <= {52'd0, entry[75:64]};
    end
  end

  assign cfg_in_ready = ready;
  assign cfg_out_valid = out_valid;
  assign cfg_out_data = out_data;
  assign cfg_out_first = out_first;
  assign cfg_out_last = out_last;

endmodule
