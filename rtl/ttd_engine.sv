// Insertion engine that probes, walks and moves entries through the lookup pipeline.
module ttd_engine
  import ttd_pkg::*;
#(
  parameter int TIER1_SLOTS = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,

  // COMMAND QUEUE
  input  logic command_empty,
  output logic command_pop,
  input  logic command_op,
  input  logic [ID_WIDTH-1:0] command_id,
  input  logic [1:0] command_tier,
  input  logic [ACTION_WIDTH-1:0] command_action,
  input  logic [VRF_WIDTH-1:0] command_vrf,
  input  logic [DST_WIDTH-1:0] command_dst,
  input  logic [SRC_WIDTH-1:0] command_src,
  input  logic [TYPE_WIDTH-1:0] command_type,
  input  logic [VNI_WIDTH-1:0] command_vni,

  // RESULT QUEUE
  input  logic queue_reset,
  input  logic record_full,
  output logic record_push,
  output logic [ID_WIDTH-1:0] record_id,
  output logic [2:0] record_outcome,
  output logic [3:0] record_moves,

  // STATUS
  output logic clearing,
  output logic lookups_open,

  // PIPELINE REQUEST
  output logic eng_req,
  output logic [1:0] eng_kind,
  output logic [1:0] eng_tier,
  output logic [DST_WIDTH-1:0] eng_dst,
  output logic [SRC_WIDTH-1:0] eng_src,
  output logic [TYPE_WIDTH-1:0] eng_type,
  output logic [VNI_WIDTH-1:0] eng_vni,
  output logic eng_table,
  output logic [BUCKET_WIDTH-1:0] eng_bucket,
  output logic [SLOT_WIDTH-1:0] eng_slot,
  output logic [WORD_WIDTH-1:0] eng_word,
  input  logic eng_grant,

  // READ RESULTS
  input  logic m_eng_read,
  input  logic [BUCKET_WIDTH-1:0] m_bucket0,
  input  logic [BUCKET_WIDTH-1:0] m_bucket1,
  output logic cap_table,
  output logic [SLOT_WIDTH-1:0] cap_slot,
  input  logic res_valid,
  input  logic [BUCKET_WIDTH-1:0] res_bucket0,
  input  logic [BUCKET_WIDTH-1:0] res_bucket1,
  input  logic [RESULT_SLOTS-1:0] res_valid_vec,
  input  logic [RESULT_SLOTS-1:0] res_hit_vec,
  input  logic [WORD_WIDTH-1:0] res_word
);

  // One flop for each state.
  localparam int CLEAR = 0;
  localparam int IDLE = 1;
  localparam int START = 2;
  localparam int READ = 3;
  localparam int WAIT = 4;
  localparam int WRITE = 5;
  localparam int RECORD = 6;
  localparam int STATES = 7;

  logic [STATES-1:0] state_q;
  logic clearing_q;
  logic [BUCKET_WIDTH-1:0] clear_bucket_q;
  logic [15:0] lfsr_q;
  logic [3:0] moves_q;
  logic [3:0] cursor_q;
  logic drop_q;
  logic [2:0] outcome_q;
  logic target_table_q;
  logic [BUCKET_WIDTH-1:0] target_bucket_q;
  logic [SLOT_WIDTH-1:0] target_slot_q;
  logic [SLOT_WIDTH-1:0] victim_slot_q;
  logic victim_none_q;

  // COMMAND REGISTERS
  logic op_q;
  logic [ID_WIDTH-1:0] id_q;
  logic [1:0] tier_q;
  logic [ACTION_WIDTH-1:0] action_q;
  logic [VRF_WIDTH-1:0] vrf_q;
  logic [DST_WIDTH-1:0] dst_q;
  logic [SRC_WIDTH-1:0] src_q;
  logic [TYPE_WIDTH-1:0] type_q;
  logic [VNI_WIDTH-1:0] vni_q;

  assign command_pop = state_q[IDLE] & ~command_empty;

  always_ff @(posedge clk) begin
    if (command_pop) begin
      op_q <= command_op;
      id_q <= command_id;
      tier_q <= command_tier;
      action_q <= command_action;
      vrf_q <= command_vrf;
      dst_q <= command_dst;
      src_q <= command_src;
      type_q <= command_type;
      vni_q <= command_vni;
    end
  end

  // TIER GEOMETRY
  logic [2:0] slots;
  logic probe;
  logic current_table;
  logic bad_command;

  assign slots = (tier_q == 2'd1) ? 3'(TIER1_SLOTS) : 3'(TIER2_SLOTS);
  assign probe = (moves_q == 4'd0);
  assign current_table = moves_q[0];
  assign bad_command = (tier_q == 2'd0) | ((op_q == COMMAND_INSERT) & (action_q == ACTION_RESERVED));

  // NEW SLOT WORD
  logic [DATA_WIDTH-1:0] new_data;
  logic [WORD_WIDTH-1:0] new_word;

  assign new_data = {1'b1, action_q, vrf_q};

  always_comb begin
    if (op_q == COMMAND_DELETE) begin
      new_word = '0;
    end else begin
      case (tier_q)
        2'd2: new_word = WORD_WIDTH'({new_data, dst_q, type_q, vni_q});
        2'd3: new_word = WORD_WIDTH'({new_data, dst_q, type_q});
        default: new_word = {new_data, dst_q, src_q, type_q, vni_q};
      endcase
    end
  end

  // PATH STORE
  logic victim_push;
  logic [BUCKET_WIDTH-1:0] victim_bucket;
  logic [MAX_MOVES-1:0][BUCKET_WIDTH-1:0] path_bucket;
  logic [MAX_MOVES-1:0][SLOT_WIDTH-1:0] path_slot;
  logic [MAX_MOVES-1:0][WORD_WIDTH-1:0] path_word;

  assign victim_bucket = current_table ? res_bucket1 : res_bucket0;

  for (genvar i = 0; i < MAX_MOVES; i++) begin : g_path
    logic path_clk;
    logic [BUCKET_WIDTH-1:0] bucket_q;
    logic [SLOT_WIDTH-1:0] slot_q;
    logic [WORD_WIDTH-1:0] word_q;

    ttd_clock_gate u_path_gate (
      .clk(clk),
      .enable(victim_push & (moves_q == 4'(i))),
      .test_mode(test_mode),
      .gated_clk(path_clk)
    );

    always_ff @(posedge path_clk) begin
      bucket_q <= victim_bucket;
      slot_q <= victim_slot_q;
      word_q <= res_word;
    end

    assign path_bucket[i] = bucket_q;
    assign path_slot[i] = slot_q;
    assign path_word[i] = word_q;
  end

  // VICTIM CHOICE
  // Entry i of the path lies in table i mod 2, so only entries of the current table's parity are compared.
  logic [BUCKET_WIDTH-1:0] current_bucket;
  logic [MAX_SLOTS-1:0] on_path;
  logic [MAX_SLOTS-1:0] eligible;
  logic [2:0] eligible_count;
  logic [2:0] pick;
  logic [2:0] rank;
  logic [SLOT_WIDTH-1:0] victim_slot;

  assign current_bucket = current_table ? m_bucket1 : m_bucket0;

  always_comb begin
    on_path = '0;
    for (int i = 0; i < MAX_MOVES; i++) begin
      for (int s = 0; s < MAX_SLOTS; s++) begin
        if ((4'(i) < moves_q) && (i[0] == current_table) && (path_bucket[i] == current_bucket) && (path_slot[i] == 3'(s))) begin
          on_path[s] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    eligible_count = 3'd0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      eligible[s] = (3'(s) < slots) & ~on_path[s];
      eligible_count = eligible_count + {2'b00, eligible[s]};
    end
  end

  // Number r mod m of the eligible slots, with r = lfsr[2:0].
  always_comb begin
    case (eligible_count)
      3'd2: pick = {2'b00, lfsr_q[0]};
      3'd3: begin
        case (lfsr_q[2:0])
          3'd1, 3'd4, 3'd7: pick = 3'd1;
          3'd2, 3'd5: pick = 3'd2;
          default: pick = 3'd0;
        endcase
      end
      3'd4: pick = {1'b0, lfsr_q[1:0]};
      3'd5: pick = (lfsr_q[2:0] >= 3'd5) ? lfsr_q[2:0] - 3'd5 : lfsr_q[2:0];
      default: pick = 3'd0;
    endcase
  end

  always_comb begin
    victim_slot = '0;
    rank = 3'd0;
    for (int s = 0; s < MAX_SLOTS; s++) begin
      if (eligible[s] && (rank == pick)) begin
        victim_slot = 3'(s);
      end
      rank = rank + {2'b00, eligible[s]};
    end
  end

  assign cap_table = current_table;
  assign cap_slot = victim_slot;

  // Held from the M cycle to the result, while the path and LFSR stand still.
  always_ff @(posedge clk) begin
    if (m_eng_read) begin
      victim_slot_q <= victim_slot;
      victim_none_q <= (eligible_count == 3'd0);
    end
  end

  // RESULT SCAN
  logic [1:0][MAX_SLOTS-1:0] slot_valid;
  logic [1:0][MAX_SLOTS-1:0] slot_hit;
  logic hit_found;
  logic hit_table;
  logic [SLOT_WIDTH-1:0] hit_slot;
  logic free_found;
  logic free_table;
  logic [SLOT_WIDTH-1:0] free_slot;

  // Slots beyond the tier's count read as occupied and never hit.
  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < MAX_SLOTS; s++) begin
        slot_valid[t][s] = 1'b1;
        slot_hit[t][s] = 1'b0;
        if (tier_q == 2'd1) begin
          if (s < TIER1_SLOTS) begin
            slot_valid[t][s] = res_valid_vec[t*TIER1_SLOTS+s];
            slot_hit[t][s] = res_hit_vec[t*TIER1_SLOTS+s];
          end
        end else begin
          if (s < TIER2_SLOTS) begin
            slot_valid[t][s] = res_valid_vec[t*TIER2_SLOTS+s];
            slot_hit[t][s] = res_hit_vec[t*TIER2_SLOTS+s];
          end
        end
      end
    end
  end

  // The probe scans table 0 then table 1, and a walk read only the current table.
  always_comb begin
    hit_found = 1'b0;
    hit_table = 1'b0;
    hit_slot = '0;
    free_found = 1'b0;
    free_table = 1'b0;
    free_slot = '0;
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < MAX_SLOTS; s++) begin
        if (!hit_found && slot_hit[t][s]) begin
          hit_found = 1'b1;
          hit_table = t[0];
          hit_slot = 3'(s);
        end
        if (!free_found && !slot_valid[t][s] && (probe || (t[0] == current_table))) begin
          free_found = 1'b1;
          free_table = t[0];
          free_slot = 3'(s);
        end
      end
    end
  end

  // RESULT DECISION
  logic result;
  logic take_hit;
  logic not_found;
  logic take_free;
  logic walk_full;

  assign result = state_q[WAIT] & res_valid;
  assign take_hit = result & probe & hit_found;
  assign not_found = result & probe & ~hit_found & (op_q == COMMAND_DELETE);
  assign take_free = result & ~take_hit & ~not_found & free_found;
  assign walk_full = result & ~take_hit & ~not_found & ~free_found & ((moves_q == 4'(MAX_MOVES)) | victim_none_q);
  assign victim_push = result & ~take_hit & ~not_found & ~free_found & ~walk_full;

  // WRITE SELECT
  // Writes run backwards along the path, so each entry lands before its old slot is reused.
  logic [2:0] word_index;
  logic [WORD_WIDTH-1:0] path_out;
  logic [DST_WIDTH-1:0] victim_dst;
  logic [SRC_WIDTH-1:0] victim_src;
  logic [TYPE_WIDTH-1:0] victim_type;
  logic [VNI_WIDTH-1:0] victim_vni;
  logic write_table;
  logic [BUCKET_WIDTH-1:0] write_bucket;
  logic [SLOT_WIDTH-1:0] write_slot;

  assign word_index = 3'((state_q[WRITE] ? cursor_q : moves_q) - 4'd1);
  assign path_out = path_word[word_index];

  always_comb begin
    victim_src = '0;
    victim_vni = '0;
    case (tier_q)
      2'd2: begin
        victim_dst = path_out[65:34];
        victim_type = path_out[33:32];
        victim_vni = path_out[31:0];
      end
      2'd3: begin
        victim_dst = path_out[33:2];
        victim_type = path_out[1:0];
      end
      default: begin
        victim_dst = path_out[97:66];
        victim_src = path_out[65:34];
        victim_type = path_out[33:32];
        victim_vni = path_out[31:0];
      end
    endcase
  end

  always_comb begin
    if (cursor_q == moves_q) begin
      write_table = target_table_q;
      write_bucket = target_bucket_q;
      write_slot = target_slot_q;
    end else begin
      write_table = cursor_q[0];
      write_bucket = path_bucket[cursor_q[2:0]];
      write_slot = path_slot[cursor_q[2:0]];
    end
  end

  // PIPELINE REQUEST
  assign eng_kind = ({2{state_q[CLEAR]}} & OP_CLEAR) | ({2{state_q[READ]}} & OP_READ) | ({2{state_q[WRITE]}} & OP_WRITE);
  assign eng_req = state_q[CLEAR] | state_q[READ] | state_q[WRITE];
  assign eng_tier = tier_q;
  assign eng_dst = probe ? dst_q : victim_dst;
  assign eng_src = probe ? src_q : victim_src;
  assign eng_type = probe ? type_q : victim_type;
  assign eng_vni = probe ? vni_q : victim_vni;
  assign eng_table = write_table;
  assign eng_bucket = state_q[CLEAR] ? clear_bucket_q : write_bucket;
  assign eng_slot = write_slot;
  assign eng_word = (cursor_q == 4'd0) ? new_word : path_out;

  // RECORD
  logic record_drop;

  assign record_drop = drop_q | queue_reset;
  assign record_push = state_q[RECORD] & ~record_drop & ~record_full;
  assign record_id = id_q;
  assign record_outcome = outcome_q;
  assign record_moves = (outcome_q == OUTCOME_INSERTED) ? moves_q : 4'd0;

  // STATE
  // The states that ask for the pipeline slot (CLEAR, READ, WRITE) form their
  // next state and counters for both outcomes of the request, and eng_grant,
  // which arrives late from the key port, picks one at the flops.
  logic clear_last;
  logic write_last;
  logic record_done;
  logic [STATES-1:0] state_free;
  logic [STATES-1:0] state_granted;
  logic [STATES-1:0] state_refused;
  logic [BUCKET_WIDTH-1:0] clear_bucket_granted;
  logic clearing_granted;
  logic [3:0] cursor_free;
  logic [3:0] cursor_granted;

  assign clear_last = (clear_bucket_q == 8'hFF);
  assign write_last = (cursor_q == 4'd0);
  assign record_done = record_drop | ~record_full;

  always_comb begin
    state_free = '0;
    state_free[IDLE] = (state_q[IDLE] & ~command_pop) | (state_q[RECORD] & record_done);
    state_free[START] = command_pop;
    state_free[READ] = (state_q[START] & ~bad_command) | victim_push;
    state_free[WAIT] = state_q[WAIT] & ~result;
    state_free[WRITE] = take_hit | take_free;
    state_free[RECORD] = (state_q[START] & bad_command) | not_found | walk_full | (state_q[RECORD] & ~record_done);
  end

  always_comb begin
    state_granted = '0;
    state_granted[CLEAR] = state_q[CLEAR] & ~clear_last;
    state_granted[IDLE] = state_q[CLEAR] & clear_last;
    state_granted[WAIT] = state_q[READ];
    state_granted[WRITE] = state_q[WRITE] & ~write_last;
    state_granted[RECORD] = state_q[WRITE] & write_last;
  end

  always_comb begin
    state_refused = '0;
    state_refused[CLEAR] = state_q[CLEAR];
    state_refused[READ] = state_q[READ];
    state_refused[WRITE] = state_q[WRITE];
  end

  assign clear_bucket_granted = clear_bucket_q + {7'd0, state_q[CLEAR]};
  assign clearing_granted = clearing_q & ~(state_q[CLEAR] & clear_last);
  assign cursor_granted = cursor_q - {3'd0, state_q[WRITE] & ~write_last};

  always_comb begin
    cursor_free = cursor_q;
    if (command_pop | take_hit) begin
      cursor_free = '0;
    end
    if (take_free) begin
      cursor_free = moves_q;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= STATES'(1) << CLEAR;
      clearing_q <= 1'b1;
      clear_bucket_q <= '0;
      cursor_q <= '0;
    end else if (eng_grant) begin
      state_q <= state_free | state_granted;
      clearing_q <= clearing_granted;
      clear_bucket_q <= clear_bucket_granted;
      cursor_q <= cursor_granted;
    end else begin
      state_q <= state_free | state_refused;
      cursor_q <= cursor_free;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      moves_q <= '0;
      drop_q <= 1'b0;
      outcome_q <= '0;
      target_table_q <= 1'b0;
      target_bucket_q <= '0;
      target_slot_q <= '0;
    end else begin
      drop_q <= (drop_q | queue_reset) & ~command_pop;
      if (command_pop) begin
        moves_q <= '0;
      end
      if (state_q[START] & bad_command) begin
        outcome_q <= OUTCOME_BAD_COMMAND;
      end
      if (take_hit) begin
        outcome_q <= (op_q == COMMAND_DELETE) ? OUTCOME_DELETED : OUTCOME_UPDATED;
        target_table_q <= hit_table;
        target_bucket_q <= hit_table ? res_bucket1 : res_bucket0;
        target_slot_q <= hit_slot;
      end
      if (not_found) begin
        outcome_q <= OUTCOME_NOT_FOUND;
      end
      if (take_free) begin
        outcome_q <= OUTCOME_INSERTED;
        target_table_q <= free_table;
        target_bucket_q <= free_table ? res_bucket1 : res_bucket0;
        target_slot_q <= free_slot;
      end
      if (walk_full) begin
        outcome_q <= OUTCOME_FULL;
      end
      if (victim_push) begin
        moves_q <= moves_q + 4'd1;
      end
    end
  end

  // LFSR
  always_ff @(posedge clk) begin
    if (reset) begin
      lfsr_q <= LFSR_SEED;
    end else if (victim_push) begin
      lfsr_q <= {lfsr_q[14:0], lfsr_q[15] ^ lfsr_q[13] ^ lfsr_q[12] ^ lfsr_q[10]};
    end
  end

  assign clearing = clearing_q;
  assign lookups_open = ~clearing_q;

  // ASSERTIONS
  a_one_read: assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid |-> state_q[WAIT]);

  a_no_request_waiting: assert property (@(posedge clk) disable iff (reset !== 1'b0) state_q[WAIT] |-> !eng_req);

  a_request_held: assert property (@(posedge clk) disable iff (reset !== 1'b0) (eng_req && !eng_grant) |=> (eng_req && $stable(eng_kind) && $stable(eng_bucket) && $stable(eng_slot) && $stable(eng_table) && $stable(eng_word) && $stable(eng_dst) && $stable(eng_src) && $stable(eng_vni)));

  a_lfsr_steps_on_victim: assert property (@(posedge clk) disable iff (reset !== 1'b0) !victim_push |=> $stable(lfsr_q));

  a_victim_eligible: assert property (@(posedge clk) disable iff (reset !== 1'b0) victim_push |-> !victim_none_q);

  a_record_space: assert property (@(posedge clk) disable iff (reset !== 1'b0) record_push |-> !record_full);

  // The state is one-hot from the first cycle after reset on: one-hot after
  // each reset cycle, and one-hot after each one-hot cycle.
  a_state_one_hot_after_reset: assert property (@(posedge clk) reset |=> (reset || $onehot(state_q)));

  a_state_stays_one_hot: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot(state_q) |=> $onehot(state_q));

  a_moves_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0) moves_q <= 4'(MAX_MOVES));

endmodule
