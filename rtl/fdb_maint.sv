// Maintenance and configuration commands

module fdb_maint (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          cfg_valid,
  output logic          cfg_ready,
  input  logic [95:0]   cfg_flit,

  output logic [1:0]    maint_valid,
  input  logic [1:0]    maint_ready,
  output logic [2:0]    maint_op,
  output logic [7:0]    maint_set,
  output logic [59:0]   maint_key,
  output logic [11:0]   maint_port,
  output logic          maint_static,
  output logic [1:0]    maint_way,
  input  logic [1:0]    maint_done,
  input  logic [3:0]    maint_status,
  input  logic [1:0]    maint_found,
  input  logic [151:0]  maint_entry,

  output logic          resp_valid,
  output logic [39:0]   resp_flit,
  input  logic          resp_ready,

  output logic          init_done
);

  localparam logic [2:0] MAINT_CLEAR = 3'd0;
  localparam logic [2:0] MAINT_SWEEP = 3'd1;
  localparam logic [2:0] MAINT_FLUSH_PORT = 3'd2;
  localparam logic [2:0] MAINT_FLUSH_VLAN = 3'd3;
  localparam logic [2:0] MAINT_WRITE = 3'd4;
  localparam logic [2:0] MAINT_DELETE = 3'd5;
  localparam logic [2:0] MAINT_READ = 3'd6;

  localparam logic [2:0] FLIT_WRITE = 3'd4;
  localparam logic [2:0] FLIT_DELETE = 3'd5;
  localparam logic [2:0] FLIT_READ = 3'd6;
  localparam logic [2:0] FLIT_OTHER = 3'd7;

  localparam logic [1:0] STATUS_ERROR = 2'd3;

  logic [9:0] unused_flit_fields;

  assign unused_flit_fields = {cfg_flit[92:87], cfg_flit[77:74]};

  // Decode the configuration flit
  logic [2:0]  flit_op;
  logic        flit_bank;
  logic [7:0]  flit_set;
  logic [1:0]  flit_tag;
  logic [11:0] flit_port;
  logic [59:0] flit_key;

  assign flit_op = cfg_flit[95:93];
  assign flit_bank = cfg_flit[86];
  assign flit_set = cfg_flit[85:78];
  assign flit_tag = cfg_flit[73:72];
  assign flit_port = cfg_flit[71:60];
  assign flit_key = cfg_flit[59:0];

  // Declare the unit state
  logic [1:0]  slot_valid;
  logic [2:0]  slot_op;
  logic [7:0]  slot_set;
  logic [2:0]  command_op;
  logic        command_bank;
  logic [7:0]  command_set;
  logic [59:0] command_key;
  logic [11:0] command_port;
  logic        command_static;
  logic [1:0]  command_way;
  logic        command_pending;
  logic        command_waiting;
  logic        walk_active;
  logic        walk_draining;
  logic [7:0]  walk_set;
  logic [15:0] sweep_interval;
  logic [15:0] sweep_timer;
  logic        sweep_pending;
  logic [7:0]  sweep_set;
  logic        last_sweep;
  logic [1:0]  in_flight [2];
  logic        answer_valid;
  logic [1:0]  answer_beat;
  logic [1:0]  answer_last;
  logic [1:0]  answer_op;
  logic [1:0]  answer_status;
  logic        answer_found;
  logic [75:0] answer_entry;

  // Drive the maintenance request
  // Key, port, static bit and way stay in the command registers, which a walk or sweep leaves alone.
  assign maint_valid = slot_valid;
  assign maint_op = slot_op;
  assign maint_set = slot_set;
  assign maint_key = command_key;
  assign maint_port = command_port;
  assign maint_static = command_static;
  assign maint_way = command_way;

  // Take a flit only when idle
  // The configuration unit has one command in flight, so a flit never waits here in practice.
  logic busy;

  assign busy = command_pending | command_waiting | walk_active | walk_draining | answer_valid;
  assign cfg_ready = ~busy;

  // Track the slot and the ops in flight in each bank
  logic [1:0] taken;
  logic       slot_free;
  logic       load_command;
  logic       load_sweep;
  logic       load_walk;

  assign taken = slot_valid & maint_ready;
  assign slot_free = (slot_valid & ~maint_ready) == 2'b00;
  assign load_command = slot_free & command_pending;
  assign load_sweep = slot_free & ~command_pending & ~command_waiting & ~walk_draining & sweep_pending & (~walk_active | ~last_sweep);
  assign load_walk = slot_free & ~command_pending & ~command_waiting & walk_active & ~load_sweep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (taken[bank] & ~maint_done[bank]) begin
          in_flight[bank] <= in_flight[bank] + 1'b1;
        end else if (maint_done[bank] & ~taken[bank]) begin
          in_flight[bank] <= in_flight[bank] - 1'b1;
        end
      end
    end
  end

  // Detect the end of a walk and of a single command
  // Nothing else is issued while a single command waits, so the done that empties its bank is its own.
  // Sweep steps are held while a walk drains, because at short intervals they would keep the slot busy.
  logic walk_finished;
  logic command_finished;

  assign walk_finished = walk_draining & (slot_valid == 2'b00) & (in_flight[0] == '0) & (in_flight[1] == '0);
  assign command_finished = command_waiting & (slot_valid == 2'b00) & maint_done[command_bank] & (in_flight[command_bank] == 2'd1);

  // Time the sweep
  // A step that is still waiting for the slot when the next one falls due absorbs it.
  logic sweep_tick;

  assign sweep_tick = (sweep_interval != '0) & ((sweep_timer + 1'b1) == sweep_interval);

  // Run the slot, the walk and the sweep
  // After reset the walk clears every set of both banks before anything else runs.
  logic flit_sweep_command;

  assign flit_sweep_command = cfg_valid & (flit_op == FLIT_OTHER) & (flit_tag[1:0] == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      command_op <= MAINT_CLEAR;
      command_pending <= 1'b0;
      command_waiting <= 1'b0;
      walk_active <= 1'b1;
      walk_draining <= 1'b0;
      walk_set <= '0;
      sweep_interval <= '0;
      sweep_timer <= '0;
      sweep_pending <= 1'b0;
      sweep_set <= '0;
      last_sweep <= 1'b0;
      init_done <= 1'b0;
    end else begin
      slot_valid <= slot_valid & ~maint_ready;

      if (load_command) begin
        slot_valid <= command_bank ? 2'b10 : 2'b01;
        command_pending <= 1'b0;
        command_waiting <= 1'b1;
      end

      if (load_sweep) begin
        slot_valid <= 2'b11;
        sweep_pending <= 1'b0;
        sweep_set <= sweep_set + 1'b1;
        last_sweep <= 1'b1;
      end

      if (load_walk) begin
        slot_valid <= 2'b11;
        walk_set <= walk_set + 1'b1;
        last_sweep <= 1'b0;
        if (walk_set == 8'd255) begin
          walk_active <= 1'b0;
          walk_draining <= 1'b1;
        end
      end

      if (walk_finished) begin
        walk_draining <= 1'b0;
        if (command_op == MAINT_CLEAR) begin
          init_done <= 1'b1;
        end
      end

      if (command_finished) begin
        command_waiting <= 1'b0;
      end

      if (sweep_interval == '0) begin
        sweep_timer <= '0;
      end else if (sweep_tick) begin
        sweep_timer <= '0;
        sweep_pending <= 1'b1;
      end else begin
        sweep_timer <= sweep_timer + 1'b1;
      end

      if (cfg_valid) begin
        case (flit_op)
          FLIT_WRITE: begin
            command_op <= MAINT_WRITE;
            command_pending <= 1'b1;
          end
          FLIT_DELETE: begin
            command_op <= MAINT_DELETE;
            command_pending <= 1'b1;
          end
          FLIT_READ: begin
            command_op <= MAINT_READ;
            command_pending <= 1'b1;
          end
          FLIT_OTHER: begin
            if (flit_tag[1:0] == 2'd0) begin
              command_op <= MAINT_FLUSH_PORT;
              walk_active <= 1'b1;
              walk_set <= '0;
            end else if (flit_tag[1:0] == 2'd1) begin
              command_op <= MAINT_FLUSH_VLAN;
              walk_active <= 1'b1;
              walk_set <= '0;
            end
          end
          default: begin
          end
        endcase
      end

      // Restart the timer on a new interval and drop a step still due under the old one
      if (flit_sweep_command) begin
        sweep_interval <= flit_key[15:0];
        sweep_timer <= '0;
        sweep_pending <= 1'b0;
      end
    end
  end

  // Hold the slot's op and set
  always_ff @(posedge clk) begin
    if (load_command) begin
      slot_op <= command_op;
      slot_set <= command_set;
    end else if (load_sweep) begin
      slot_op <= MAINT_SWEEP;
      slot_set <= sweep_set;
    end else if (load_walk) begin
      slot_op <= command_op;
      slot_set <= walk_set;
    end
  end

  // Hold the command's fields
  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      command_bank <= flit_bank;
      command_set <= flit_set;
      command_key <= flit_key;
      command_port <= flit_port;
      command_static <= flit_tag[0];
      command_way <= flit_tag[1:0];
    end
  end

  // Send the answer
  // A read answers with four beats of {dest, age, static, valid, key}, every other command with one.
  // A walk answers when its last set has left both pipelines.
  logic answer_start;
  logic answer_now;

  assign answer_now = cfg_valid & ((flit_op == FLIT_OTHER) ? (flit_tag[1] == 1'b1) : (flit_op[2] == 1'b0));
  assign answer_start = answer_now | command_finished | (walk_finished & (command_op != MAINT_CLEAR));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
      answer_beat <= '0;
    end else begin
      if (answer_start) begin
        answer_valid <= 1'b1;
        answer_beat <= '0;
      end else if (answer_valid & resp_ready) begin
        if (answer_beat == answer_last) begin
          answer_valid <= 1'b0;
        end else begin
          answer_beat <= answer_beat + 1'b1;
        end
      end
    end
  end

  // Capture the answer's contents
  // A flit op other than a configuration op cannot reach this unit, and is answered as an error.
  always_ff @(posedge clk) begin
    if (answer_now) begin
      answer_op <= flit_op[1:0];
      answer_last <= '0;
      answer_status <= flit_op[2] ? 2'd0 : STATUS_ERROR;
      answer_found <= 1'b0;
    end else if (command_finished) begin
      answer_op <= command_op[1:0];
      answer_last <= (command_op == MAINT_READ) ? 2'd3 : 2'd0;
      answer_status <= maint_status[2 * command_bank +: 2];
      answer_found <= maint_found[command_bank];
      answer_entry <= maint_entry[76 * command_bank +: 76];
    end else if (walk_finished) begin
      answer_op <= 2'd3;
      answer_last <= '0;
      answer_status <= 2'd0;
      answer_found <= 1'b0;
    end
  end

  // Format the answer flit
  logic [99:0] answer_padded;
  logic [24:0] answer_data;
  logic        answer_is_last;

  assign answer_padded = {24'd0, answer_entry};
  assign answer_data = (answer_last != '0) ? answer_padded[25 * answer_beat +: 25] : 25'd0;
  assign answer_is_last = answer_beat == answer_last;

  assign resp_valid = answer_valid;
  assign resp_flit = {3'd0, 1'b1, 3'd0, answer_is_last, answer_beat, answer_found, answer_status, answer_op, answer_data};

endmodule
