// Lookup pipeline from the key port to the decision, shared with engine operations.
module ttd_lookup
  import ttd_pkg::*;
#(
  parameter int TIER1_SLOTS = 4
) (
  input  logic clk,
  input  logic rst_early,
  input  logic rst_pipe,
  input  logic lookups_open,
  input  logic test_mode,
  input  logic [NUM_TYPES-1:0] type_disable,

  // KEY PORT
  input  logic key_valid,
  output logic key_ready,
  input  logic [DST_WIDTH-1:0] key_dst,
  input  logic [SRC_WIDTH-1:0] key_src,
  input  logic [TYPE_WIDTH-1:0] key_type,
  input  logic [VNI_WIDTH-1:0] key_vni,
  input  logic [TAG_WIDTH-1:0] key_tag,

  // DECISION PORT
  output logic dec_valid,
  output logic [TAG_WIDTH-1:0] dec_tag,
  output logic [ACTION_WIDTH-1:0] dec_action,
  output logic [VRF_WIDTH-1:0] dec_vrf,
  output logic [1:0] dec_tier,

  // ENGINE REQUEST
  input  logic eng_req,
  input  logic [1:0] eng_kind,
  input  logic [1:0] eng_tier,
  input  logic [DST_WIDTH-1:0] eng_dst,
  input  logic [SRC_WIDTH-1:0] eng_src,
  input  logic [TYPE_WIDTH-1:0] eng_type,
  input  logic [VNI_WIDTH-1:0] eng_vni,
  input  logic eng_table,
  input  logic [BUCKET_WIDTH-1:0] eng_bucket,
  input  logic [SLOT_WIDTH-1:0] eng_slot,
  input  logic [WORD_WIDTH-1:0] eng_word,
  output logic eng_grant,

  // ENGINE READ RESULTS
  output logic m_eng_read,
  output logic [BUCKET_WIDTH-1:0] m_bucket0,
  output logic [BUCKET_WIDTH-1:0] m_bucket1,
  input  logic cap_table,
  input  logic [SLOT_WIDTH-1:0] cap_slot,
  output logic res_valid,
  output logic [BUCKET_WIDTH-1:0] res_bucket0,
  output logic [BUCKET_WIDTH-1:0] res_bucket1,
  output logic [RESULT_SLOTS-1:0] res_valid_vec,
  output logic [RESULT_SLOTS-1:0] res_hit_vec,
  output logic [WORD_WIDTH-1:0] res_word
);

  localparam int S1 = TIER1_SLOTS;
  localparam int S2 = TIER2_SLOTS;
  localparam int S3 = TIER3_SLOTS;
  localparam int W1 = TIER1_WORD_WIDTH;
  localparam int W2 = TIER2_WORD_WIDTH;
  localparam int W3 = TIER3_WORD_WIDTH;

  // ARBITRATION
  // Each group of K registers forms its own key_accept from a copy of the
  // key_ready flop placed beside it: the three key fields and the K controls.
  localparam int KEY_GROUPS = 4;
  localparam int GROUP_DST = 0;
  localparam int GROUP_SRC = 1;
  localparam int GROUP_VNI = 2;       // type and VNI
  localparam int GROUP_CONTROL = 3;   // K gate, lookup flag and the engine's grant

  logic ready_next;
  logic [KEY_GROUPS-1:0] k_ready_copy;
  logic [KEY_GROUPS-1:0] key_accept;
  logic engine_wait;
  logic wait_full;
  logic [2:0] wait_count;

  assign key_accept = {KEY_GROUPS{key_valid}} & k_ready_copy;
  assign eng_grant = eng_req & ~key_accept[GROUP_CONTROL] & ~rst_pipe;
  assign engine_wait = eng_req & ~eng_grant;
  assign wait_full = engine_wait & (wait_count == 3'd6);

  always_ff @(posedge clk) begin
    if (rst_pipe) begin
      wait_count <= 3'd0;
    end else if (engine_wait) begin
      wait_count <= wait_count + 3'd1;
    end else begin
      wait_count <= 3'd0;
    end
  end

  // The engine takes the slot after it has waited 7 cycles in a row.
  assign ready_next = lookups_open & ~wait_full;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      key_ready <= 1'b0;
      k_ready_copy <= '0;
    end else begin
      key_ready <= ready_next;
      k_ready_copy <= {KEY_GROUPS{ready_next}};
    end
  end

  // K STAGE
  logic k_lookup;
  logic [1:0] k_op;
  logic k_load;
  logic k_clk;
  logic [KEY_WIDTH-1:0] k_key;
  logic [TAG_WIDTH-1:0] k_tag;
  logic [1:0] k_tier;
  logic k_table;
  logic [BUCKET_WIDTH-1:0] k_bucket;
  logic [SLOT_WIDTH-1:0] k_slot;
  logic [WORD_WIDTH-1:0] k_word;

  always_ff @(posedge clk) begin
    if (rst_pipe) begin
      k_lookup <= 1'b0;
      k_op <= OP_NONE;
    end else begin
      k_lookup <= key_accept[GROUP_CONTROL];
      k_op <= eng_grant ? eng_kind : OP_NONE;
    end
  end

  assign k_load = key_accept[GROUP_CONTROL] | eng_grant;

  ttd_clock_gate u_k_gate (
    .clk(clk),
    .enable(k_load),
    .test_mode(test_mode),
    .gated_clk(k_clk)
  );

  always_ff @(posedge k_clk) begin
    k_key[97:66] <= key_accept[GROUP_DST] ? key_dst : eng_dst;
    k_key[65:34] <= key_accept[GROUP_SRC] ? key_src : eng_src;
    k_key[33:0] <= key_accept[GROUP_VNI] ? {key_type, key_vni} : {eng_type, eng_vni};
    k_tag <= key_tag;
    k_tier <= eng_tier;
    k_table <= eng_table;
    k_bucket <= eng_bucket;
    k_slot <= eng_slot;
    k_word <= eng_word;
  end

  // HASHES
  logic [TIER1_KEY_WIDTH-1:0] k_key1;
  logic [TIER2_KEY_WIDTH-1:0] k_key2;
  logic [TIER3_KEY_WIDTH-1:0] k_key3;
  logic [2:0][1:0][BUCKET_WIDTH-1:0] hash;

  assign k_key1 = k_key;
  assign k_key2 = {k_key[97:66], k_key[33:0]};
  assign k_key3 = {k_key[97:66], k_key[33:32]};

  ttd_hash #(.WIDTH(TIER1_KEY_WIDTH), .POLY(TIER1_POLY0), .INIT(TIER1_INIT0)) u_hash10 (
    .key(k_key1),
    .bucket(hash[0][0])
  );

  ttd_hash #(.WIDTH(TIER1_KEY_WIDTH), .POLY(TIER1_POLY1), .INIT(TIER1_INIT1)) u_hash11 (
    .key(k_key1),
    .bucket(hash[0][1])
  );

  ttd_hash #(.WIDTH(TIER2_KEY_WIDTH), .POLY(TIER2_POLY0), .INIT(TIER2_INIT0)) u_hash20 (
    .key(k_key2),
    .bucket(hash[1][0])
  );

  ttd_hash #(.WIDTH(TIER2_KEY_WIDTH), .POLY(TIER2_POLY1), .INIT(TIER2_INIT1)) u_hash21 (
    .key(k_key2),
    .bucket(hash[1][1])
  );

  ttd_hash #(.WIDTH(TIER3_KEY_WIDTH), .POLY(TIER3_POLY0), .INIT(TIER3_INIT0)) u_hash30 (
    .key(k_key3),
    .bucket(hash[2][0])
  );

  ttd_hash #(.WIDTH(TIER3_KEY_WIDTH), .POLY(TIER3_POLY1), .INIT(TIER3_INIT1)) u_hash31 (
    .key(k_key3),
    .bucket(hash[2][1])
  );

  // MACRO ENABLES
  logic op_read;
  logic op_write;
  logic op_clear;
  logic [2:0] tier_match;
  logic [1:0][S1-1:0] ce1_next;
  logic [1:0][S1-1:0] we1_next;
  logic [1:0][S2-1:0] ce2_next;
  logic [1:0][S2-1:0] we2_next;
  logic [1:0][S3-1:0] ce3_next;
  logic [1:0][S3-1:0] we3_next;

  assign op_read = (k_op == OP_READ);
  assign op_write = (k_op == OP_WRITE);
  assign op_clear = (k_op == OP_CLEAR);
  assign tier_match[0] = (k_tier == 2'd1);
  assign tier_match[1] = (k_tier == 2'd2);
  assign tier_match[2] = (k_tier == 2'd3);

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      for (int s = 0; s < S1; s++) begin
        we1_next[t][s] = op_clear | (op_write & tier_match[0] & (k_table == t[0]) & (k_slot == s[2:0]));
        ce1_next[t][s] = k_lookup | (op_read & tier_match[0]) | we1_next[t][s];
      end
      for (int s = 0; s < S2; s++) begin
        we2_next[t][s] = op_clear | (op_write & tier_match[1] & (k_table == t[0]) & (k_slot == s[2:0]));
        ce2_next[t][s] = k_lookup | (op_read & tier_match[1]) | we2_next[t][s];
      end
      for (int s = 0; s < S3; s++) begin
        we3_next[t][s] = op_clear | (op_write & tier_match[2] & (k_table == t[0]) & (k_slot == s[2:0]));
        ce3_next[t][s] = k_lookup | (op_read & tier_match[2]) | we3_next[t][s];
      end
    end
  end

  // H STAGE
  logic h_lookup;
  logic [1:0] h_op;
  logic [1:0][S1-1:0] h_ce1;
  logic [1:0][S1-1:0] h_we1;
  logic [1:0][S2-1:0] h_ce2;
  logic [1:0][S2-1:0] h_we2;
  logic [1:0][S3-1:0] h_ce3;
  logic [1:0][S3-1:0] h_we3;
  logic h_load;
  logic h_clk;
  logic h_word_clk;
  logic [KEY_WIDTH-1:0] h_key;
  logic [TAG_WIDTH-1:0] h_tag;
  logic [1:0] h_tier;
  logic [2:0][1:0][BUCKET_WIDTH-1:0] h_bucket;
  logic [WORD_WIDTH-1:0] h_word;

  always_ff @(posedge clk) begin
    if (rst_pipe) begin
      h_lookup <= 1'b0;
      h_op <= OP_NONE;
      h_ce1 <= '0;
      h_we1 <= '0;
      h_ce2 <= '0;
      h_we2 <= '0;
      h_ce3 <= '0;
      h_we3 <= '0;
    end else begin
      h_lookup <= k_lookup;
      h_op <= k_op;
      h_ce1 <= ce1_next;
      h_we1 <= we1_next;
      h_ce2 <= ce2_next;
      h_we2 <= we2_next;
      h_ce3 <= ce3_next;
      h_we3 <= we3_next;
    end
  end

  assign h_load = k_lookup | (k_op != OP_NONE);

  ttd_clock_gate u_h_gate (
    .clk(clk),
    .enable(h_load),
    .test_mode(test_mode),
    .gated_clk(h_clk)
  );

  always_ff @(posedge h_clk) begin
    h_key <= k_key;
    h_tag <= k_tag;
    h_tier <= k_tier;
    for (int i = 0; i < 3; i++) begin
      for (int t = 0; t < 2; t++) begin
        if (op_write | op_clear) begin
          h_bucket[i][t] <= k_bucket;
        end else begin
          h_bucket[i][t] <= hash[i][t];
        end
      end
    end
  end

  // Write data change only for writes, to keep the macro inputs quiet.
  ttd_clock_gate u_h_word_gate (
    .clk(clk),
    .enable(op_write | op_clear),
    .test_mode(test_mode),
    .gated_clk(h_word_clk)
  );

  always_ff @(posedge h_word_clk) begin
    if (op_clear) begin
      h_word <= '0;
    end else begin
      h_word <= k_word;
    end
  end

  // M STAGE
  logic m_lookup;
  logic m_load;
  logic m_clk;
  logic [KEY_WIDTH-1:0] m_key;
  logic [TAG_WIDTH-1:0] m_tag;
  logic [1:0] m_tier;

  always_ff @(posedge clk) begin
    if (rst_pipe) begin
      m_lookup <= 1'b0;
      m_eng_read <= 1'b0;
    end else begin
      m_lookup <= h_lookup;
      m_eng_read <= (h_op == OP_READ);
    end
  end

  assign m_load = h_lookup | (h_op == OP_READ);

  ttd_clock_gate u_m_gate (
    .clk(clk),
    .enable(m_load),
    .test_mode(test_mode),
    .gated_clk(m_clk)
  );

  always_ff @(posedge m_clk) begin
    m_key <= h_key;
    m_tag <= h_tag;
    m_tier <= h_tier;
    case (h_tier)
      2'd2: begin
        m_bucket0 <= h_bucket[1][0];
        m_bucket1 <= h_bucket[1][1];
      end
      2'd3: begin
        m_bucket0 <= h_bucket[2][0];
        m_bucket1 <= h_bucket[2][1];
      end
      default: begin
        m_bucket0 <= h_bucket[0][0];
        m_bucket1 <= h_bucket[0][1];
      end
    endcase
  end

  // R STAGE
  logic r_lookup;
  logic r_read;
  logic r_load;
  logic r_clk;
  logic [TAG_WIDTH-1:0] r_tag;
  logic [1:0] r_tier;
  logic [BUCKET_WIDTH-1:0] r_bucket0;
  logic [BUCKET_WIDTH-1:0] r_bucket1;
  logic [2:0] r_cap_table;                  // one copy for each tier, beside its read registers
  logic [2:0][SLOT_WIDTH-1:0] r_cap_slot;

  always_ff @(posedge clk) begin
    if (rst_pipe) begin
      r_lookup <= 1'b0;
      r_read <= 1'b0;
    end else begin
      r_lookup <= m_lookup;
      r_read <= m_eng_read;
    end
  end

  assign r_load = m_lookup | m_eng_read;

  ttd_clock_gate u_r_gate (
    .clk(clk),
    .enable(r_load),
    .test_mode(test_mode),
    .gated_clk(r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_tag <= m_tag;
    r_tier <= m_tier;
    r_bucket0 <= m_bucket0;
    r_bucket1 <= m_bucket1;
    r_cap_table <= {3{cap_table}};
    r_cap_slot <= {3{cap_slot}};
  end

  // TIERS
  logic [2*S1-1:0] valid_vec1;
  logic [2*S1-1:0] hit_vec1;
  logic [2*S2-1:0] valid_vec2;
  logic [2*S2-1:0] hit_vec2;
  logic [2*S3-1:0] valid_vec3;
  logic [2*S3-1:0] hit_vec3;
  logic [2:0] tier_hit;
  logic [2:0][DECISION_WIDTH-1:0] tier_data;
  logic [W1-1:0] cap_word1;
  logic [W2-1:0] cap_word2;
  logic [W3-1:0] cap_word3;
  logic [TYPE_WIDTH-1:0] r_type;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TYPE_WIDTH-1:0] r_type2;
  logic [TYPE_WIDTH-1:0] r_type3;
  /* verilator lint_on UNUSEDSIGNAL */

  ttd_tier #(
    .SLOTS(S1),
    .KEY_WIDTH(TIER1_KEY_WIDTH),
    .MACRO_BITS(WIDE_MACRO_BITS),
    .TABLE_KEYS(1'b1)
  ) u_tier1 (
    .clk(clk),
    .rst(rst_pipe),
    .test_mode(test_mode),
    .bucket(h_bucket[0]),
    .chip_enable(h_ce1),
    .write_enable(h_we1),
    .write_word(h_word[W1-1:0]),
    .key_load(m_lookup | (m_eng_read & (m_tier == 2'd1))),
    .key_next(m_key),
    .key_type(r_type),
    .cap_table(r_cap_table[0]),
    .cap_slot(r_cap_slot[0]),
    .valid_vec(valid_vec1),
    .hit_vec(hit_vec1),
    .hit(tier_hit[0]),
    .data(tier_data[0]),
    .cap_word(cap_word1)
  );

  ttd_tier #(
    .SLOTS(S2),
    .KEY_WIDTH(TIER2_KEY_WIDTH),
    .MACRO_BITS(WIDE_MACRO_BITS)
  ) u_tier2 (
    .clk(clk),
    .rst(rst_pipe),
    .test_mode(test_mode),
    .bucket(h_bucket[1]),
    .chip_enable(h_ce2),
    .write_enable(h_we2),
    .write_word(h_word[W2-1:0]),
    .key_load(m_lookup | (m_eng_read & (m_tier == 2'd2))),
    .key_next({m_key[97:66], m_key[33:0]}),
    .key_type(r_type2),
    .cap_table(r_cap_table[1]),
    .cap_slot(r_cap_slot[1]),
    .valid_vec(valid_vec2),
    .hit_vec(hit_vec2),
    .hit(tier_hit[1]),
    .data(tier_data[1]),
    .cap_word(cap_word2)
  );

  ttd_tier #(
    .SLOTS(S3),
    .KEY_WIDTH(TIER3_KEY_WIDTH),
    .MACRO_BITS(NARROW_MACRO_BITS),
    .TYPE_OFFSET(0)
  ) u_tier3 (
    .clk(clk),
    .rst(rst_pipe),
    .test_mode(test_mode),
    .bucket(h_bucket[2]),
    .chip_enable(h_ce3),
    .write_enable(h_we3),
    .write_word(h_word[W3-1:0]),
    .key_load(m_lookup | (m_eng_read & (m_tier == 2'd3))),
    .key_next({m_key[97:66], m_key[33:32]}),
    .key_type(r_type3),
    .cap_table(r_cap_table[2]),
    .cap_slot(r_cap_slot[2]),
    .valid_vec(valid_vec3),
    .hit_vec(hit_vec3),
    .hit(tier_hit[2]),
    .data(tier_data[2]),
    .cap_word(cap_word3)
  );

  // TIER RESOLUTION
  logic [ACTION_WIDTH-1:0] action;
  logic [VRF_WIDTH-1:0] vrf;
  logic [1:0] tier;

  ttd_resolve u_resolve (
    .tier_hit(tier_hit),
    .tier_data(tier_data),
    .action(action),
    .vrf(vrf),
    .tier(tier)
  );

  // TYPE DISABLE
  // The type comes from the tier 1 key copy, the one nearest the decision registers.
  logic [NUM_TYPES-1:0] type_disabled;
  logic disabled;

  ttd_sync #(
    .WIDTH(NUM_TYPES)
  ) u_type_sync (
    .clk(clk),
    .d(type_disable),
    .q(type_disabled)
  );

  assign disabled = type_disabled[r_type];

  // D STAGE
  // The decision enable is settled early in the cycle, so it meets the
  // resolved fields in the last gate before the registers.
  logic dec_enable;

  assign dec_enable = r_lookup & ~disabled;

  always_ff @(posedge clk) begin
    if (rst_early) begin
      dec_valid <= 1'b0;
      dec_tag <= '0;
      dec_action <= '0;
      dec_vrf <= '0;
      dec_tier <= '0;
      res_valid <= 1'b0;
    end else begin
      dec_valid <= r_lookup;
      dec_tag <= r_tag & {TAG_WIDTH{r_lookup}};
      dec_action <= action & {ACTION_WIDTH{dec_enable}};
      dec_vrf <= vrf & {VRF_WIDTH{dec_enable}};
      dec_tier <= tier & {2{dec_enable}};
      res_valid <= r_read;
    end
  end

  // ENGINE RESULTS
  logic res_clk;
  logic [2*S1-1:0] valid_held;
  logic [2*S1-1:0] hit_held;

  ttd_clock_gate u_res_gate (
    .clk(clk),
    .enable(r_read),
    .test_mode(test_mode),
    .gated_clk(res_clk)
  );

  always_ff @(posedge res_clk) begin
    res_bucket0 <= r_bucket0;
    res_bucket1 <= r_bucket1;
    case (r_tier)
      2'd2: begin
        valid_held <= (2*S1)'(valid_vec2);
        hit_held <= (2*S1)'(hit_vec2);
        res_word <= WORD_WIDTH'(cap_word2);
      end
      2'd3: begin
        valid_held <= (2*S1)'(valid_vec3);
        hit_held <= (2*S1)'(hit_vec3);
        res_word <= WORD_WIDTH'(cap_word3);
      end
      default: begin
        valid_held <= valid_vec1;
        hit_held <= hit_vec1;
        res_word <= WORD_WIDTH'(cap_word1);
      end
    endcase
  end

  // Tier 1 has the most slots, so higher bits are always 0.
  assign res_valid_vec = RESULT_SLOTS'(valid_held);
  assign res_hit_vec = RESULT_SLOTS'(hit_held);

  // ASSERTIONS
  // They are off until the resets are a known 0, so they stay quiet before the first reset.
  // With lookups open, key_ready is low exactly in the cycles in which the
  // engine has waited 7 in a row.
  a_arbitration: assert property (
    @(posedge clk) disable iff (rst_pipe !== 1'b0 || rst_early !== 1'b0)
    ($past(lookups_open) && !$past(rst_early) && !$past(rst_pipe)) |-> (key_ready == (wait_count != 3'd7))
  );

  // A copy matches its register bit for bit, unknowns included: the engine's
  // capture select is unknown until its first read, and the copies load it
  // with every lookup.
  a_capture_copies: assert property (
    @(posedge clk) disable iff (rst_pipe !== 1'b0)
    r_load |=> (r_cap_table === {3{$past(cap_table)}} && r_cap_slot === {3{$past(cap_slot)}})
  );

  a_ready_copies: assert property (
    @(posedge clk) disable iff (rst_early !== 1'b0)
    k_ready_copy === {KEY_GROUPS{key_ready}}
  );

  // The engine waits for each read result before it reads again.
  a_one_read: assert property (
    @(posedge clk) disable iff (rst_pipe !== 1'b0)
    $onehot0({k_op == OP_READ, h_op == OP_READ, m_eng_read, r_read})
  );

  // Each SRAM is clocked only while its chip enable is high. The chip enables
  // are therefore loaded on the free clock in every cycle and are 0 in every
  // cycle after one in which nothing was issued; held through idle cycles,
  // they would keep the macros clocked.
  a_idle_chip_enables: assert property (
    @(posedge clk) disable iff (rst_pipe !== 1'b0)
    (!k_lookup && k_op == OP_NONE) |=> (h_ce1 == '0 && h_ce2 == '0 && h_ce3 == '0)
  );

endmodule
