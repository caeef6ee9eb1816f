// Self-checking testbench of the Lehigh-TTD lookup block.
module tb_lehigh_ttd;
  import ttd_reference::*;

  // REGISTER MAP
  localparam bit [11:0] CMD_DST = 12'h000;
  localparam bit [11:0] CMD_SRC = 12'h004;
  localparam bit [11:0] CMD_VNI = 12'h008;
  localparam bit [11:0] CMD_FIELDS = 12'h00C;
  localparam bit [11:0] CMD_PUSH = 12'h010;
  localparam bit [11:0] RESULT = 12'h014;
  localparam bit [11:0] STATUS = 12'h018;
  localparam bit [11:0] IRQ_STATUS = 12'h01C;
  localparam bit [11:0] INFO = 12'h020;
  localparam bit [11:0] TYPE_DISABLE = 12'h024;
  localparam bit [31:0] FIELDS_MASK = 32'h0FFF_0333;
  localparam bit [31:0] INFO_VALUE = {20'd0, 4'd8, 4'd0, 4'(TIER1_SLOTS)};

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;   // judged afterwards from STATUS

  localparam int ACCESS_NONE = 0;
  localparam int ACCESS_READ = 1;
  localparam int ACCESS_WRITE = 2;

  localparam int QUEUE_DEPTH = 8;
  localparam int CLEAR_CYCLES = 256;
  localparam int READY_LIMIT = 400;

  // CLOCKS AND PORTS
  real         clk_period;
  real         pclk_period;
  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  logic        key_valid;
  logic [31:0] key_dst;
  logic [31:0] key_src;
  logic [1:0]  key_type;
  logic [31:0] key_vni;
  logic [15:0] key_tag;
  wire         key_ready;

  wire         dec_valid;
  wire  [15:0] dec_tag;
  wire  [1:0]  dec_action;
  wire  [11:0] dec_vrf;
  wire  [1:0]  dec_tier;

  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  wire  [31:0] apb_rdata;
  wire         apb_ready;
  wire         apb_slverr;
  wire         irq;

  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

  lehigh_ttd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .pclk       (pclk),
    .presetn    (presetn),
    .key_valid  (key_valid),
    .key_ready  (key_ready),
    .key_dst    (key_dst),
    .key_src    (key_src),
    .key_type   (key_type),
    .key_vni    (key_vni),
    .key_tag    (key_tag),
    .dec_valid  (dec_valid),
    .dec_tag    (dec_tag),
    .dec_action (dec_action),
    .dec_vrf    (dec_vrf),
    .dec_tier   (dec_tier),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .irq        (irq),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RUN STATE
  bit        started = 1'b0;
  string     test_name = "";
  int        errors = 0;
  int        cycle = 0;        // clk rising edges so far
  int        pclk_edges = 0;   // pclk rising edges so far
  longint    clk_rise_ps = 0;  // time of the latest clk rising edge
  longint    clk_tick_ps = 0;  // clk period as simulated, between the last two rising edges
  longint    pclk_tick_ps = 0;
  longint    pclk_rise_ps = 0;
  bit [63:0] traffic_state = 64'h0;
  bit [63:0] software_state = 64'h0;
  table_model model;

  // $realtime is copied first, because Verilator 5.046 takes it as whole ns inside a product
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // The simulator rounds each half period to 1 ps, so the clocks are timed from their
  // edges and not from +period_ns (0.833 ns runs at 834 ps).
  always @(posedge clk) begin
    if (cycle > 0)
      clk_tick_ps = now_ps() - clk_rise_ps;
    clk_rise_ps = now_ps();
    cycle = cycle + 1;
  end

  always @(posedge pclk) begin
    if (pclk_edges > 0)
      pclk_tick_ps = now_ps() - pclk_rise_ps;
    pclk_rise_ps = now_ps();
    pclk_edges = pclk_edges + 1;
  end

  // clk cycles that last at least the given time
  function automatic int cycles_for(real span_ns);
    longint span;
    span = longint'(span_ns * 1000.0);
    return int'((span + clk_tick_ps - 1) / clk_tick_ps);
  endfunction

  // clk rising edges counted by a later time, from the simulated clock
  function automatic int edges_by(longint time_ps);
    return cycle + int'((time_ps - clk_rise_ps) / clk_tick_ps);
  endfunction

  function automatic bit on_clk_edge(longint time_ps);
    return (time_ps - clk_rise_ps) % clk_tick_ps == 0;
  endfunction

  initial begin
    clk_period = 1.0;
    if ($test$plusargs("period_ns="))
      void'($value$plusargs("period_ns=%f", clk_period));
    clk = 1'b0;
    #(clk_period);
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // pclk is free-running with an odd offset to clk
  initial begin
    pclk_period = 10.0;
    if ($test$plusargs("pclk_ns="))
      void'($value$plusargs("pclk_ns=%f", pclk_period));
    pclk = 1'b0;
    #(3.37);
    forever begin
      #(pclk_period / 2.0);
      pclk = ~pclk;
    end
  end

  // ERRORS
  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s: %0t ps, clk cycle %0d, pclk cycle %0d: %s", test_name, $time, cycle, pclk_edges, message);
    if (errors == 40)
      $display("BENCH FAIL %s: further failures not shown", test_name);
  endfunction

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  endtask

  // RANDOM NUMBERS
  // own generators, so that every simulator and every start state sees the same sequence
  function automatic bit [31:0] traffic_random();
    traffic_state = traffic_state ^ (traffic_state << 13);
    traffic_state = traffic_state ^ (traffic_state >> 7);
    traffic_state = traffic_state ^ (traffic_state << 17);
    return traffic_state[31:0] ^ traffic_state[63:32];
  endfunction

  // RESET STATE
  typedef enum int {CORE_RUN, CORE_RESET, CORE_CLEAR} core_phase_t;
  typedef enum int {BLOCK_NONE, BLOCK_MAYBE, BLOCK_MUST} block_t;
  typedef enum int {APB_RUN, APB_RESET, APB_RELEASE} apb_phase_t;

  core_phase_t core_phase = CORE_RESET;
  int          core_fall_cycle = 0;
  int          core_rise_cycle = 0;
  block_t      block = BLOCK_MAYBE;     // queue accesses blocked by a core reset or the clear
  apb_phase_t  apb_phase = APB_RESET;
  int          preset_fall_edge = 0;
  int          preset_rise_edge = 0;
  bit          apb_checks_on = 1'b0;

  // IRQ MODEL
  bit [1:0] irq_may = 2'b11;    // IRQ_STATUS bits that can be set
  bit [1:0] irq_must = 2'b00;   // IRQ_STATUS bits that must be set
  int       irq_settle = 0;     // pclk cycles left without irq checks
  int       full_outstanding = 0;

  // SOFTWARE BOOKKEEPING
  typedef struct packed {
    bit [31:0] seq;
    bit [31:0] word;
    bit [2:0]  outcome;
    bit        cleared;    // IRQ_STATUS.full cleared since the push
  } record_expect_t;

  typedef struct packed {
    bit [31:0] seq;
    bit [1:0]  tier;
    tier_key_t key;
    value_t    prior;
    value_t    later;
  } pending_t;

  typedef struct packed {
    bit [31:0] seq;
    command_t  command;
  } logged_t;

  record_expect_t records [$];   // records still to be read, in order
  pending_t       pending [$];   // commands whose effect a lookup may or may not see
  logged_t        command_log [$];
  bit             orphan = 1'b0; // a command may still run after its record was dropped
  int             next_seq = 0;
  bit [7:0]       next_id = 8'd0;
  bit [31:0]      shadow [4];    // staging registers as written
  plan_t          last_plan;
  int             last_seq = 0;

  key_t pool1 [$];
  key_t pool2 [$];
  key_t pool3 [$];

  // TYPE DISABLE STATE
  type_setting types;                   // the bits as the lookups see them
  bit [3:0]    type_register = 4'd0;    // what a read must return
  bit [3:0]    type_held = 4'd0;        // what a read shows until the core reset clears it
  int          clear_base = 0;          // pclk edges up to the last fall of rst_n
  int          clear_first = 0;         // pclk edges at which that reset can have set STATUS[8]
  int          clear_last = 0;          // and cleared the register, narrowed by every access
  bit          clear_fresh = 1'b0;      // STATUS[8] was clear at that fall
  int          next_first = 1;          // the same span for the next fall, from its base
  int          next_last = 4;
  int          window_edge = -100;      // clk edges up to the last write's P
  bit [3:0]    window_after = 4'd0;
  int          shown_edge [4][16];      // recent decisions that showed their type's bit, by edge modulo 16
  bit          shown_set [4][16];
  int          masked [4][4];           // hits shown as misses, by type and tier
  int          disabled_checked = 0;
  int          last_key_cycle = 0;

  function automatic void add_to_pool(int tier, key_t key);
    if (tier == 1)
      pool1.push_back(key);
    else if (tier == 2)
      pool2.push_back(key);
    else
      pool3.push_back(key);
  endfunction

  function automatic bit engine_busy();
    return records.size() > 0 || orphan;
  endfunction

  // STIMULUS
  // Keys and commands for software; a class, so that each helper is compiled once.
  class stimulus;

    function automatic bit [31:0] software_random();
      software_state = software_state ^ (software_state << 13);
      software_state = software_state ^ (software_state >> 7);
      software_state = software_state ^ (software_state << 17);
      return software_state[31:0] ^ software_state[63:32];
    endfunction

    function automatic int software_below(int limit);
      return int'(software_random() % limit);
    endfunction

    function automatic key_t random_key();
      key_t key;
      key.dst = software_random();
      key.src = software_random();
      key.tunnel = software_random() % 4;
      key.vni = software_random();
      return key;
    endfunction

    function automatic command_t insert_command(int tier, key_t key, bit [1:0] action, bit [11:0] vrf);
      command_t command;
      command = '0;
      command.tier = tier[1:0];
      command.key = key;
      command.action = action;
      command.vrf = vrf;
      return command;
    endfunction

    function automatic command_t delete_command(int tier, key_t key);
      command_t command;
      command = '0;
      command.deletion = 1'b1;
      command.tier = tier[1:0];
      command.key = key;
      command.action = shadow[3][9:8];
      command.vrf = shadow[3][27:16];
      return command;
    endfunction

    function automatic command_t random_insert(int tier, key_t key);
      return insert_command(tier, key, software_random() % 3, software_random());
    endfunction

    // fields outside the tier key keep their staged value, to save APB writes
    function automatic key_t staged_key(int tier, key_t key);
      key_t result;
      result = key;
      if (tier >= 2)
        result.src = shadow[1];
      if (tier == 3)
        result.vni = shadow[2];
      return result;
    endfunction

  endclass

  stimulus source;

  function automatic bit [31:0] software_random();
    return source.software_random();
  endfunction

  function automatic int software_below(int limit);
    return source.software_below(limit);
  endfunction

  function automatic key_t random_key();
    return source.random_key();
  endfunction

  function automatic command_t insert_command(int tier, key_t key, bit [1:0] action, bit [11:0] vrf);
    return source.insert_command(tier, key, action, vrf);
  endfunction

  function automatic command_t delete_command(int tier, key_t key);
    return source.delete_command(tier, key);
  endfunction

  function automatic command_t random_insert(int tier, key_t key);
    return source.random_insert(tier, key);
  endfunction

  function automatic key_t staged_key(int tier, key_t key);
    return source.staged_key(tier, key);
  endfunction

  // KEY TRAFFIC STATE
  typedef enum int {TRAFFIC_OFF, TRAFFIC_FULL, TRAFFIC_SPARSE} traffic_t;

  typedef struct packed {
    bit [31:0]        taken;   // the clk edge that took the key
    bit [15:0]        tag;
    bit [1:0]         tunnel;
    bit [4:0]         count;
    decision_t [15:0] options;
  } expected_t;

  traffic_t  traffic = TRAFFIC_OFF;
  int        traffic_start = 0;   // no key is offered before this edge count
  int        traffic_percent = 50;
  int        hit_percent = 60;
  int        focus_percent = 0;
  key_t      focus [$];
  key_t      sweep [$];
  expected_t expected [$];

  // LATENCY
  // The first decision of a run sets the latency, from the edge that took its key to the
  // edge that registered it, and every later decision must keep it. The interface gives
  // four cycles, and the requirement allows up to six.
  localparam int LATENCY_MIN = 4;
  localparam int LATENCY_MAX = 6;

  int        latency = 0;          // 0 until the first decision
  int        held_edge = -1;       // D edge at which a core reset can leave a dropped decision's fields
  bit        key_taken = 1'b0;
  bit        clk_checks_on = 1'b0;
  bit [15:0] tag_counter = 16'd0;
  int        streak = 0;
  int        accepted_total = 0;
  int        lookups_checked = 0;
  int        steals = 0;
  key_t      offered;

  // LINE RATE
  // With +key_mpps=N a key is offered in cycle k when floor((k+1)R) > floor(kR), where R is
  // N keys per microsecond taken as keys per clk cycle, which spreads the keys evenly.
  // A refused key is withdrawn, as the interface allows, so key_valid follows the rate
  // whatever key_ready does.
  localparam int PORT_MPPS = 595;   // a 400 Gb/s port at minimum frames

  int        key_mpps = 0;          // 0: a key in every cycle of traffic
  longint    rate_step = 1_000_000; // N times the clk period in ps
  longint    rate_phase = 0;
  bit        rate_slot = 1'b0;
  int        key_cycles = 0;        // clk cycles since the run started
  int        offered_total = 0;     // of them with key_valid high
  int        offer_row = 0;         // of them in a row

  // Keys offered and accepted over a span of cycles, with the refusals that arbitration
  // allows: one after every 7 keys accepted in a row while the engine waits for a slot.
  // Evenly spread keys give every stretch of L cycles floor(LR) or ceil(LR) of them, so
  // each stretch from the start is held to that.
  class key_count;
    bit open;
    int cycles;
    int offered;
    int accepted;
    int allowed;
    int row;
    int uneven_cycles;    // first stretch off the rate, 0 if none
    int uneven_offered;

    function void start(int row_before);
      open = 1'b1;
      cycles = 0;
      offered = 0;
      accepted = 0;
      allowed = 0;
      row = row_before < 7 ? row_before : 7;
      uneven_cycles = 0;
      uneven_offered = 0;
    endfunction

    function longint fewest(int span);
      return rate_step * span / 64'd1_000_000;
    endfunction

    function longint most(int span);
      return (rate_step * span + 64'd999_999) / 64'd1_000_000;
    endfunction

    function void note(bit valid, bit taken);
      if (!open)
        return;
      cycles++;
      if (valid) begin
        offered++;
        if (taken)
          accepted++;
        row++;
        if (row == 8) begin
          allowed++;
          row = 0;
        end
      end else
        row = 0;
      if (uneven_cycles == 0 && (offered < fewest(cycles) || offered > most(cycles))) begin
        uneven_cycles = cycles;
        uneven_offered = offered;
      end
    endfunction
  endclass

  key_count idle_keys;
  key_count moving_keys;

  // moving window: engine steals while armed
  bit        window_armed = 1'b0;
  int        steal_count = 0;
  int        first_steal_cycle = 0;
  int        first_steal_accepted = 0;
  int        last_steal_cycle = 0;
  int        last_steal_accepted = 0;

  // DECISION OPTIONS
  // A lookup may see a command whose record is unread either before or after it runs,
  // so each tier contributes every value its key can hold until that record is read.
  function automatic void add_option(ref expected_t entry, input decision_t option);
    for (int i = 0; i < entry.count; i++)
      if (entry.options[i] == option)
        return;
    if (entry.count < 16) begin
      entry.options[entry.count] = option;
      entry.count++;
    end
  endfunction

  function automatic expected_t expect_lookup(key_t key, bit [15:0] tag, int taken);
    expected_t entry;
    value_t    values [3][8];
    int        sizes [3];
    bit        misses [3];
    tier_key_t tkey;
    decision_t option;
    bit        known;

    entry = '0;
    entry.taken = taken;
    entry.tag = tag;
    entry.tunnel = key.tunnel;
    for (int t = 0; t < 3; t++) begin
      tkey = tier_key(t + 1, key);
      values[t][0] = model.value(t + 1, tkey);
      sizes[t] = 1;
      foreach (pending[i])
        if (pending[i].tier == t + 1 && pending[i].key == tkey) begin
          known = 1'b0;
          for (int j = 0; j < sizes[t]; j++)
            if (values[t][j] == pending[i].prior)
              known = 1'b1;
          if (!known && sizes[t] < 8) begin
            values[t][sizes[t]] = pending[i].prior;
            sizes[t]++;
          end
          known = 1'b0;
          for (int j = 0; j < sizes[t]; j++)
            if (values[t][j] == pending[i].later)
              known = 1'b1;
          if (!known && sizes[t] < 8) begin
            values[t][sizes[t]] = pending[i].later;
            sizes[t]++;
          end
        end
      misses[t] = 1'b0;
      for (int j = 0; j < sizes[t]; j++)
        if (!values[t][j].hit)
          misses[t] = 1'b1;
    end

    // resolution, tier 1 first
    for (int t = 0; t < 3; t++) begin
      for (int j = 0; j < sizes[t]; j++)
        if (values[t][j].hit) begin
          option.action = values[t][j].action;
          option.vrf = values[t][j].vrf;
          option.tier = 2'(t + 1);
          add_option(entry, option);
        end
      if (!misses[t])
        return entry;
    end
    add_option(entry, '0);
    return entry;
  endfunction

  function automatic string show_options(expected_t entry);
    string text;
    text = "";
    for (int i = 0; i < entry.count; i++)
      text = {text, $sformatf(" (tier %0d action %0d vrf %h)", entry.options[i].tier, entry.options[i].action, entry.options[i].vrf)};
    return text;
  endfunction

  // DECISION CHECK
  function automatic void check_decision();
    expected_t entry;
    decision_t seen;
    bit        allowed;
    bit        exempt;
    bit        may_miss;
    bit [1:0]  disable_bit;
    string     expectation;

    if ($isunknown({dec_valid, dec_tag, dec_action, dec_vrf, dec_tier})) begin
      fail($sformatf("decision outputs unknown: valid %b tag %h action %b vrf %h tier %b",
                     dec_valid, dec_tag, dec_action, dec_vrf, dec_tier));
      return;
    end
    types.settle(cycle);

    // the first decision sets the latency, and is then checked like every other
    if (latency == 0 && expected.size() > 0) begin
      if (dec_valid === 1'b1) begin
        latency = cycle - int'(expected[0].taken);
        if (latency < LATENCY_MIN)
          fail($sformatf("first decision %0d cycles after the key of tag %h was taken, the least allowed is %0d",
                         latency, expected[0].tag, LATENCY_MIN));
      end else if (cycle - int'(expected[0].taken) >= LATENCY_MAX) begin
        fail($sformatf("no decision for tag %h within %0d cycles of its key", expected[0].tag, LATENCY_MAX));
        void'(expected.pop_front());
      end
    end

    while (latency > 0 && expected.size() > 0 && int'(expected[0].taken) + latency < cycle) begin
      fail($sformatf("decision for tag %h due in cycle %0d never came", expected[0].tag, int'(expected[0].taken) + latency));
      void'(expected.pop_front());
    end
    if (latency > 0 && expected.size() > 0 && int'(expected[0].taken) + latency == cycle) begin
      entry = expected.pop_front();
      if (dec_valid !== 1'b1) begin
        fail($sformatf("no decision for tag %h %0d cycles after its key was taken", entry.tag, latency));
        return;
      end
      if (dec_tag !== entry.tag)
        fail($sformatf("decision tag %h, expected %h", dec_tag, entry.tag));
      seen.action = dec_action;
      seen.vrf = dec_vrf;
      seen.tier = dec_tier;

      // a type whose bit is set gets the decision of a miss
      disable_bit = types.seen_by(entry.tunnel, cycle);
      allowed = 1'b0;
      may_miss = 1'b0;
      for (int i = 0; i < entry.count; i++) begin
        if (disable_bit[0] && entry.options[i] == seen)
          allowed = 1'b1;
        if (entry.options[i] == '0)
          may_miss = 1'b1;
      end
      if (disable_bit[1] && seen == '0)
        allowed = 1'b1;
      if (!allowed) begin
        expectation = show_options(entry);
        if (disable_bit == 2'b10)
          expectation = " a miss, its type being disabled";
        else if (disable_bit == 2'b11)
          expectation = {expectation, " or a miss, its type's bit changing over"};
        fail($sformatf("tag %h of type %0d decided tier %0d action %0d vrf %h, expected%s",
                       entry.tag, entry.tunnel, dec_tier, dec_action, dec_vrf, expectation));
      end
      if (disable_bit == 2'b10)
        disabled_checked++;

      // a decision that can only hit shows which value of its type's bit it used
      if (!may_miss && allowed) begin
        if (seen == '0)
          masked[entry.tunnel][entry.options[0].tier]++;
        shown_edge[entry.tunnel][cycle % 16] = cycle;
        shown_set[entry.tunnel][cycle % 16] = seen == '0;
      end
      lookups_checked++;
    end else begin
      // the fields of D may take one more edge than dec_valid to reset
      exempt = core_phase == CORE_RESET && cycle == held_edge;
      if (dec_valid !== 1'b0)
        fail($sformatf("dec_valid high with no lookup due (tag %h)", dec_tag));
      else if (!exempt && {dec_tag, dec_action, dec_vrf, dec_tier} !== '0)
        fail($sformatf("decision fields not 0 while dec_valid is low: tag %h action %0d vrf %h tier %0d",
                       dec_tag, dec_action, dec_vrf, dec_tier));
    end
  endfunction

  // KEY READY CHECK
  function automatic void check_key_ready();
    if ($isunknown(key_ready)) begin
      fail("key_ready unknown");
      return;
    end
    case (core_phase)
      CORE_RESET:
        if (cycle >= core_fall_cycle + 3 && key_ready !== 1'b0)
          fail($sformatf("key_ready high %0d edges after rst_n fell", cycle - core_fall_cycle));
      CORE_CLEAR:
        if (key_ready === 1'b1) begin
          if (cycle - core_rise_cycle < CLEAR_CYCLES)
            fail($sformatf("key_ready rose %0d cycles after rst_n, too early for the clear", cycle - core_rise_cycle));
          core_phase = CORE_RUN;
          streak = 0;
        end else if (cycle - core_rise_cycle == READY_LIMIT)
          fail($sformatf("key_ready still low %0d cycles after rst_n rose", READY_LIMIT));
      default:
        if (key_ready !== 1'b1) begin
          if (!engine_busy())
            fail("key_ready low with no command outstanding");
          else if (streak < 7)
            fail($sformatf("key_ready low after only %0d keys in a row; the engine may take a slot after 7", streak));
        end
    endcase
  endfunction

  // SRAM WRITE CHECK
  // Every valid slot word that an SRAM model stores must sit in the bucket that the
  // reference hash gives for its key. Tier and table come from the macro's path, which
  // reads u_tier1.g_table[0] in the RTL and inside one escaped name in a netlist.
  // Writes before the first release of rst_n are dropped, because a netlist started
  // from random flops can write anything until reset has acted.
  bit writes_checked = 1'b0;
  int slot_writes = 0;

  always @(posedge rst_n)
    writes_checked = 1'b1;

  function automatic int digit_after(string path, string label);
    int last;
    last = path.len() - label.len() - 1;
    for (int i = 0; i <= last; i++)
      if (path.substr(i, i + label.len() - 1) == label && path[i + label.len()] inside {["0":"9"]})
        return path[i + label.len()] - "0";
    return -1;
  endfunction

  function automatic void check_write(ttd_macro_writes::write_t entry);
    int        tier;
    int        side;
    int        width;
    tier_key_t tkey;
    bit [7:0]  bucket;
    if (entry.word === '0)
      return;
    if ($isunknown(entry.word)) begin
      fail($sformatf("%s: word %h with unknown bits written to %h", entry.path, entry.word, entry.address));
      return;
    end
    tier = digit_after(entry.path, "u_tier");
    side = digit_after(entry.path, "g_table[");
    if (!(tier inside {[1:3]}) || !(side inside {[0:1]})) begin
      fail($sformatf("no tier and table in the SRAM path %s", entry.path));
      return;
    end
    width = key_width(tier);
    if (entry.word >> (width + 15) != '0)
      fail($sformatf("%s: spare bits set in word %h at %h", entry.path, entry.word, entry.address));
    if (!entry.word[width + 14])
      return;
    tkey = tier_key_t'(entry.word) & ((tier_key_t'(1) << width) - 1);
    bucket = bucket_of(tier, side, tkey);
    slot_writes++;
    if (entry.address != bucket)
      fail($sformatf("tier %0d table %0d: key %h written to bucket %h, its hash gives %h (%s)",
                     tier, side, tkey, entry.address, bucket, entry.path));
  endfunction

  always @(negedge clk)
    while (ttd_macro_writes::writes.size() > 0) begin
      if (writes_checked)
        check_write(ttd_macro_writes::writes[0]);
      void'(ttd_macro_writes::writes.pop_front());
    end

  // NEXT KEY
  function automatic key_t pick_lookup();
    key_t key;
    int   roll;
    int   tier;
    key.dst = traffic_random();
    key.src = traffic_random();
    key.tunnel = traffic_random() % 4;
    key.vni = traffic_random();
    roll = int'(traffic_random() % 100);
    if (focus.size() > 0 && roll < focus_percent)
      return focus[traffic_random() % focus.size()];
    roll = int'(traffic_random() % 100);
    if (roll < hit_percent) begin
      tier = 1 + int'(traffic_random() % 3);
      if (tier == 1 && pool1.size() > 0)
        key = pool1[traffic_random() % pool1.size()];
      else if (tier == 2 && pool2.size() > 0)
        key = lookup_key(2, tier_key(2, pool2[traffic_random() % pool2.size()]), key);
      else if (tier == 3 && pool3.size() > 0)
        key = lookup_key(3, tier_key(3, pool3[traffic_random() % pool3.size()]), key);
    end
    return key;
  endfunction

  function automatic void drive_key();
    bit offer;
    case (traffic)
      TRAFFIC_FULL:
        offer = 1'b1;
      TRAFFIC_SPARSE:
        offer = (traffic_random() % 100) < traffic_percent;
      default:
        offer = 1'b0;
    endcase
    if (key_mpps > 0 && traffic != TRAFFIC_OFF)
      offer = rate_slot;
    if (cycle < traffic_start)
      offer = 1'b0;
    if (offer && sweep.size() > 0)
      offered = sweep[0];
    else if (!(offer && key_valid === 1'b1 && !key_taken && traffic_random() % 2 == 0))
      offered = pick_lookup();
    key_valid = offer;
    key_dst = offered.dst;
    key_src = offered.src;
    key_type = offered.tunnel;
    key_vni = offered.vni;
    tag_counter = tag_counter + 16'd1;
    key_tag = tag_counter;
    if (!offer) begin
      key_dst = traffic_random();
      key_src = traffic_random();
      key_vni = traffic_random();
      key_tag = traffic_random();
    end
  endfunction

  // KEY PORT, ONE CLK CYCLE
  // Inputs are driven and outputs sampled at the falling edge; every key-side output comes from a flop.
  function automatic void clock_step();
    bit ready;
    if (!started)
      return;
    if (cycle >= 4)
      clk_checks_on = 1'b1;
    ready = key_ready === 1'b1;
    if (clk_checks_on) begin
      check_decision();
      check_key_ready();
    end

    // engine slots taken from a full key stream
    if (traffic == TRAFFIC_FULL && core_phase == CORE_RUN && !ready)
      steals++;
    if (window_armed && traffic == TRAFFIC_FULL && core_phase == CORE_RUN && !ready) begin
      if (steal_count == 0) begin
        first_steal_cycle = cycle + 1;
        first_steal_accepted = accepted_total;
      end
      last_steal_cycle = cycle + 1;
      last_steal_accepted = accepted_total;
      steal_count++;
    end

    key_cycles++;
    rate_phase += rate_step;
    rate_slot = rate_phase >= 64'd1_000_000;
    if (rate_slot)
      rate_phase -= 64'd1_000_000;

    drive_key();
    key_taken = key_valid === 1'b1 && ready;
    idle_keys.note(key_valid === 1'b1, key_taken);
    moving_keys.note(key_valid === 1'b1, key_taken);
    if (key_valid === 1'b1) begin
      offered_total++;
      offer_row++;
    end else
      offer_row = 0;
    if (key_taken) begin
      accepted_total++;
      last_key_cycle = cycle + 1;
      streak++;
      if (sweep.size() > 0 && offered == sweep[0])
        void'(sweep.pop_front());
      if (core_phase == CORE_RUN)
        expected.push_back(expect_lookup(offered, key_tag, cycle + 1));
    end else
      streak = 0;
  endfunction

  always @(negedge clk)
    clock_step();

  // APB DRIVER
  typedef struct packed {
    bit        write;
    bit [11:0] address;
    bit [31:0] data;
  } apb_request_t;

  apb_request_t apb_requests [$];
  bit [31:0]    apb_result_data [16];
  bit           apb_result_error [16];
  int           apb_result_edge [16];   // the pclk edge that prepared the response
  int           apb_prepared = 0;       // that edge for the access that just ended
  bit           apb_refused = 1'b0;     // and its apb_slverr
  int           apb_issued = 0;
  int           apb_completed = 0;

  always begin
    apb_request_t request;
    int waits;
    @(negedge pclk);
    if (!started || apb_requests.size() == 0) begin
      apb_sel = 1'b0;
      apb_enable = 1'b0;
      apb_write = software_state[0];
      apb_addr = software_state[13:2];
      apb_wdata = software_state[63:32];
    end else begin
      request = apb_requests.pop_front();
      apb_sel = 1'b1;
      apb_enable = 1'b0;
      apb_write = request.write;
      apb_addr = request.address;
      apb_wdata = request.write ? request.data : software_state[63:32];
      @(negedge pclk);
      apb_enable = 1'b1;
      waits = 0;
      forever begin
        #(pclk_period / 2.0 - 1.0);
        if (apb_ready === 1'b1)
          break;
        waits++;
        if (waits == 200) begin
          fail($sformatf("APB transfer to %h not completed after 200 cycles", request.address));
          finish_run();
        end
        @(negedge pclk);
      end
      apb_result_data[apb_completed % 16] = apb_rdata;
      apb_result_error[apb_completed % 16] = apb_slverr;
      apb_result_edge[apb_completed % 16] = pclk_edges;
      @(posedge pclk);
      if (request.write && request.address == TYPE_DISABLE && apb_result_error[apb_completed % 16] === 1'b0)
        type_written(request.data[3:0], apb_result_edge[apb_completed % 16]);
      apb_completed++;
    end
  end


  // The write completes at this pclk edge, P, one edge after the one that prepared it.
  // Around a core reset it holds only until the clear, and has no effect from the edge
  // of the clear on.
  function automatic void type_written(bit [3:0] value, int prepared);
    window_edge = cycle;
    window_after = value;
    types.change(cycle, value);
    if (prepared + 1 <= clear_last)
      type_held = value;
    else if (prepared > clear_last)
      type_register = value;
  endfunction

  // An access prepared at pclk edge prepared saw the core reset's clear if it came at
  // prepared - 1 or earlier. Every such sighting must fit those before it.
  function automatic void clear_seen(int prepared, bit cleared, string source);
    if (prepared > clear_last + 1)
      return;
    if (cleared && prepared - 1 < clear_last)
      clear_last = prepared - 1;
    if (!cleared && prepared > clear_first)
      clear_first = prepared;
    if (clear_first > clear_last)
      fail($sformatf("%s prepared at pclk edge %0d after the fall of rst_n shows the clear %s, against earlier accesses",
                     source, prepared - clear_base, cleared ? "done" : "not yet done"));
  endfunction

  function automatic void check_type_read(bit [31:0] data, int prepared);
    bit [31:0] held;
    held = {28'd0, type_held};
    if (prepared - 1 >= clear_last) begin
      if (data !== {28'd0, type_register})
        fail($sformatf("TYPE_DISABLE reads %h, expected %h", data, type_register));
    end else if (prepared - 1 < clear_first) begin
      if (data !== held)
        fail($sformatf("TYPE_DISABLE reads %h before the core reset can have cleared it, expected %h", data, held));
    end else if (held == 32'd0 || (data !== held && data !== 32'd0)) begin
      if (data !== 32'd0)
        fail($sformatf("TYPE_DISABLE reads %h as the core reset clears it, expected %h or 0", data, held));
    end else begin
      clear_seen(prepared, data === 32'd0, "TYPE_DISABLE read");
    end
  endfunction

  // the bit used by the decision of a type registered at c<offset> of the last write: 2'b01 old, 2'b10 new
  function automatic bit [1:0] window_use(bit [1:0] tunnel, int offset);
    int edge_count;
    edge_count = window_edge + offset;
    if (offset < 0 || offset > 11 || shown_edge[tunnel][edge_count % 16] != edge_count)
      return 2'b00;
    return shown_set[tunnel][edge_count % 16] == window_after[tunnel] ? 2'b10 : 2'b01;
  endfunction

  // APB MONITOR
  function automatic void apb_monitor();
    bit access;
    if (!started)
      return;
    if (!apb_checks_on) begin
      if (pclk_edges >= 3)
        apb_checks_on = 1'b1;
      return;
    end
    access = apb_sel === 1'b1 && apb_enable === 1'b1;
    if (apb_phase == APB_RELEASE && pclk_edges - preset_rise_edge >= 3)
      apb_phase = APB_RUN;
    if ($isunknown({apb_ready, irq}))
      fail($sformatf("apb_ready %b or irq %b unknown", apb_ready, irq));
    case (apb_phase)
      APB_RESET:
        if (pclk_edges - preset_fall_edge >= 2 && apb_ready !== 1'b0)
          fail($sformatf("apb_ready high %0d pclk edges after presetn fell", pclk_edges - preset_fall_edge));
      APB_RELEASE:
        if (pclk_edges - preset_rise_edge <= 1 && apb_ready !== 1'b0)
          fail("apb_ready high in the first pclk cycle after presetn rose");
      default:
        if (access && apb_ready !== 1'b1)
          fail($sformatf("apb_ready low in the access phase to %h", apb_addr));
    endcase
    if (!(access && apb_write === 1'b0 && apb_ready === 1'b1) && apb_rdata !== 32'd0)
      fail($sformatf("apb_rdata %h outside a read's completing access phase", apb_rdata));
    if (access && apb_ready === 1'b1 && $isunknown({apb_slverr, apb_rdata}))
      fail("apb_slverr or apb_rdata unknown in a completing access phase");
    if (irq_settle > 0)
      irq_settle--;
    else if (irq === 1'b1 && irq_may == 2'b00)
      fail("irq high while no IRQ_STATUS bit can be set");
    else if (irq !== 1'b1 && irq_must != 2'b00)
      fail($sformatf("irq low while IRQ_STATUS bits %b must be set", irq_must));
  endfunction

  always @(negedge pclk) begin
    #(pclk_period / 2.0 - 1.0);
    apb_monitor();
  end

  task automatic pclk_wait(int count);
    repeat (count)
      @(posedge pclk);
  endtask

  task automatic clk_wait(int count);
    repeat (count)
      @(posedge clk);
  endtask

  // cycles after a key is taken until its decision has been checked
  function automatic int decision_wait();
    return (latency > 0 ? latency : LATENCY_MAX) + 2;
  endfunction

  // SOFTWARE PORT
  // Register and queue steps live in a class so that each is compiled once; copied into
  // every test they made the simulation model too large to build. No method here calls
  // another method inside a loop, because Verilator 5.046 then folds variables written
  // in the loop to their value before it. Loops stay in module tasks, which it handles.
  class software_port;

    // REGISTER ACCESS
    task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data,
                              output bit [31:0] read_data, output bit error);
      int ticket;
      apb_request_t request;
      ticket = apb_issued;
      apb_issued++;
      request.write = write;
      request.address = address;
      request.data = data;
      apb_requests.push_back(request);
      wait (apb_completed > ticket);
      read_data = apb_result_data[ticket % 16];
      error = apb_result_error[ticket % 16];
      apb_prepared = apb_result_edge[ticket % 16];
      apb_refused = error === 1'b1;
      if (error === 1'b1 && read_data !== 32'd0)
        fail($sformatf("access to %h ended in apb_slverr with apb_rdata %h, not 0", address, read_data));
    endtask

    task automatic write_register(bit [11:0] address, bit [31:0] data, int expect_error = EXPECT_OK);
      bit [31:0] read_data;
      bit        error;
      apb_access(1'b1, address, data, read_data, error);
      if (expect_error == EXPECT_OK && error !== 1'b0)
        fail($sformatf("write of %h to %h ended in apb_slverr", data, address));
      if (expect_error == EXPECT_ERROR && error !== 1'b1)
        fail($sformatf("write of %h to %h completed without apb_slverr", data, address));
      if (address == TYPE_DISABLE && block == BLOCK_MUST && apb_prepared - 1 >= clear_last && error !== 1'b1)
        fail($sformatf("write of %h to TYPE_DISABLE accepted while queue accesses are blocked", data));
      if (address == TYPE_DISABLE && clear_fresh && error !== 1'bx)
        clear_seen(apb_prepared, error, "TYPE_DISABLE write");
      if (error === 1'b0 && address <= CMD_FIELDS && address[1:0] == 2'b00)
        shadow[address[3:2]] = address == CMD_FIELDS ? data & FIELDS_MASK : data;
      if (error === 1'b0 && address == IRQ_STATUS)
        irq_cleared(data[1:0]);
    endtask

    task automatic read_register(bit [11:0] address, output bit [31:0] data, input int expect_error = EXPECT_OK);
      bit error;
      apb_access(1'b0, address, 32'd0, data, error);
      if (expect_error == EXPECT_OK && error !== 1'b0)
        fail($sformatf("read of %h ended in apb_slverr", address));
      if (expect_error == EXPECT_ERROR && error !== 1'b1)
        fail($sformatf("read of %h completed without apb_slverr (data %h)", address, data));
      if (error === 1'b0)
        check_read(address, data, apb_prepared);
    endtask

    function automatic void check_read(bit [11:0] address, bit [31:0] data, int prepared);
      case (address)
        CMD_DST, CMD_SRC, CMD_VNI, CMD_FIELDS:
          if (data !== shadow[address[3:2]])
            fail($sformatf("register %h reads %h, expected %h", address, data, shadow[address[3:2]]));
        CMD_PUSH:
          if (data !== 32'd0)
            fail($sformatf("CMD_PUSH reads %h, expected 0", data));
        INFO:
          if (data !== INFO_VALUE)
            fail($sformatf("INFO reads %h, expected %h", data, INFO_VALUE));
        TYPE_DISABLE:
          check_type_read(data, prepared);
        STATUS: begin
          if (data[31:9] !== '0)
            fail($sformatf("STATUS reads %h with unused bits set", data));
          if (data[3:0] > QUEUE_DEPTH || data[7:4] > QUEUE_DEPTH)
            fail($sformatf("STATUS reads %h, a queue level above 8", data));
          if (block == BLOCK_MUST && prepared - 1 >= clear_last && data[8] !== 1'b1)
            fail("STATUS[8] clear while queue accesses must be blocked");
          if (block == BLOCK_NONE && data[8] !== 1'b0)
            fail("STATUS[8] set with no core reset or clear");
          if (clear_fresh && data[8] !== 1'bx)
            clear_seen(prepared, data[8], "STATUS read");
        end
        IRQ_STATUS: begin
          if (data[31:2] !== '0)
            fail($sformatf("IRQ_STATUS reads %h with unused bits set", data));
          if (irq_settle == 0) begin
            if ((data[1:0] & ~irq_may) != 2'b00)
              fail($sformatf("IRQ_STATUS reads %b, only %b can be set", data[1:0], irq_may));
            if ((irq_must & ~data[1:0]) != 2'b00)
              fail($sformatf("IRQ_STATUS reads %b, %b must be set", data[1:0], irq_must));
            if (irq !== (data[1:0] != 2'b00))
              fail($sformatf("irq %b while IRQ_STATUS reads %b", irq, data[1:0]));
          end
        end
        default:
          ;
      endcase
    endfunction

    function automatic void irq_cleared(bit [1:0] bits);
      if (bits[0]) begin
        irq_must[0] = 1'b0;
        if (full_outstanding == 0)
          irq_may[0] = 1'b0;
        foreach (records[i])
          records[i].cleared = 1'b1;
      end
      if (bits[1] && core_phase == CORE_RUN && block == BLOCK_NONE) begin
        irq_must[1] = 1'b0;
        irq_may[1] = 1'b0;
      end
      irq_settle = 3;
    endfunction

    task automatic expect_status(int queued, int waiting);
      bit [31:0] data;
      read_register(STATUS, data);
      if (data[3:0] != queued || data[7:4] != waiting)
        fail($sformatf("STATUS reads %0d queued and %0d waiting, expected %0d and %0d",
                       data[3:0], data[7:4], queued, waiting));
    endtask

    task automatic expect_irq_status(bit [1:0] bits);
      bit [31:0] data;
      read_register(IRQ_STATUS, data);
      if (data[1:0] !== bits)
        fail($sformatf("IRQ_STATUS reads %b, expected %b", data[1:0], bits));
      if (irq !== (bits != 2'b00))
        fail($sformatf("irq %b with IRQ_STATUS %b", irq, bits));
    endtask

    function automatic void note_push(command_t command);
      record_expect_t expect_record;
      pending_t       entry;
      logged_t        logged;
      tier_key_t      tkey;
      value_t         prior;
      plan_t          result;
      int             tier;

      tier = command.tier;
      if (tier != 0) begin
        tkey = tier_key(tier, command.key);
        prior = model.value(tier, tkey);
      end
      expect_record.seq = next_seq;
      expect_record.word = model.execute(command, result);
      expect_record.outcome = result.outcome;
      expect_record.cleared = 1'b0;
      records.push_back(expect_record);
      logged.seq = next_seq;
      logged.command = command;
      command_log.push_back(logged);
      if (result.outcome == INSERTED || result.outcome == UPDATED || result.outcome == DELETED) begin
        entry.seq = next_seq;
        entry.tier = tier[1:0];
        entry.key = tkey;
        entry.prior = prior;
        entry.later = model.value(tier, tkey);
        pending.push_back(entry);
      end
      if (result.outcome == FULL) begin
        full_outstanding++;
        irq_may[0] = 1'b1;
      end
      if (result.outcome == INSERTED || result.outcome == UPDATED)
        add_to_pool(tier, command.key);
      last_plan = result;
        last_seq = next_seq;
      next_seq++;
    endfunction

    task automatic stage(command_t command);
      bit [31:0] fields;
      fields = {4'd0, command.vrf, 6'd0, command.action, 2'd0, command.tier, 2'd0, command.key.tunnel};
      if (shadow[0] != command.key.dst)
        write_register(CMD_DST, command.key.dst);
      if (shadow[1] != command.key.src)
        write_register(CMD_SRC, command.key.src);
      if (shadow[2] != command.key.vni)
        write_register(CMD_VNI, command.key.vni);
      if (shadow[3] != fields)
        write_register(CMD_FIELDS, fields);
    endtask

    // A push completing with OKAY during a core reset is ended without a record, so it is not
    // modelled. One accepted once the clear is over runs like any other.
    task automatic push(inout command_t command, input int expect_error, output bit accepted);
      bit [31:0] read_data;
      bit        error;
      stage(command);
      command.id = next_id;
      next_id++;
      apb_access(1'b1, CMD_PUSH, {16'd0, command.id, 7'd0, command.deletion}, read_data, error);
      if (block == BLOCK_MUST && error !== 1'b1)
        fail($sformatf("push of id %0d accepted while queue accesses are blocked", command.id));
      else if (expect_error == EXPECT_OK && error !== 1'b0)
        fail($sformatf("push of id %0d ended in apb_slverr", command.id));
      else if (expect_error == EXPECT_ERROR && error !== 1'b1)
        fail($sformatf("push of id %0d accepted, expected apb_slverr", command.id));
      accepted = error === 1'b0;
      if (accepted && core_phase == CORE_RUN && block != BLOCK_MUST)
        note_push(command);
    endtask

    function automatic void collapse(int seq);
      pending_t kept [$];
      foreach (pending[i])
        if (pending[i].seq > seq)
          kept.push_back(pending[i]);
      pending = kept;
    endfunction

    task automatic read_result(output bit got);
      bit [31:0]      data;
      bit             error;
      record_expect_t expect_record;
      apb_access(1'b0, RESULT, 32'd0, data, error);
      got = 1'b0;
      if (block == BLOCK_MUST && error !== 1'b1)
        fail($sformatf("RESULT read completed (%h) while queue accesses are blocked", data));
      if (error === 1'b1)
        return;
      got = 1'b1;
      if (records.size() == 0) begin
        fail($sformatf("record %h read with no command outstanding", data));
        return;
      end
      expect_record = records.pop_front();
      if (data !== expect_record.word)
        fail($sformatf("record %h (id %0d outcome %0d moves %0d), expected %h (id %0d outcome %0d moves %0d)",
                       data, data[7:0], data[10:8], data[15:12], expect_record.word,
                       expect_record.word[7:0], expect_record.word[10:8], expect_record.word[15:12]));
      collapse(expect_record.seq);
      orphan = 1'b0;
      if (expect_record.outcome == FULL) begin
        full_outstanding--;
        if (!expect_record.cleared)
          irq_must[0] = 1'b1;
        irq_settle = 4;
      end
    endtask

  endclass

  software_port port;

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    port.apb_access(write, address, data, read_data, error);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data, int expect_error = EXPECT_OK);
    port.write_register(address, data, expect_error);
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data, input int expect_error = EXPECT_OK);
    port.read_register(address, data, expect_error);
  endtask

  task automatic expect_status(int queued, int waiting);
    port.expect_status(queued, waiting);
  endtask

  task automatic expect_irq_status(bit [1:0] bits);
    port.expect_irq_status(bits);
  endtask

  task automatic push(inout command_t command, input int expect_error, output bit accepted);
    port.push(command, expect_error, accepted);
  endtask

  task automatic read_result(output bit got);
    port.read_result(got);
  endtask

  task automatic await_record();
    bit got;
    int polls;
    polls = 0;
    forever begin
      read_result(got);
      if (got)
        return;
      polls++;
      if (polls == 400) begin
        fail($sformatf("no record after 400 polls, %0d outstanding", records.size()));
        finish_run();
      end
      pclk_wait(2);
    end
  endtask

  task automatic drain();
    while (records.size() > 0)
      await_record();
  endtask

  // keeps at most 8 commands outstanding, so a push never meets a full queue
  task automatic submit(inout command_t command);
    bit accepted;
    while (records.size() >= QUEUE_DEPTH)
      await_record();
    push(command, EXPECT_OK, accepted);
  endtask

  task automatic submit_quiet(command_t command);
    command_t copy;
    copy = command;
    submit(copy);
  endtask

  // LOOKUP SWEEPS
  task automatic sweep_keys(key_t keys [$]);
    foreach (keys[i])
      sweep.push_back(keys[i]);
    wait (sweep.size() == 0);
    clk_wait(decision_wait());
  endtask

  task automatic sweep_pools();
    key_t keys [$];
    key_t fill;
    foreach (pool1[i])
      keys.push_back(pool1[i]);
    foreach (pool2[i]) begin
      fill = random_key();
      keys.push_back(lookup_key(2, tier_key(2, pool2[i]), fill));
    end
    foreach (pool3[i]) begin
      fill = random_key();
      keys.push_back(lookup_key(3, tier_key(3, pool3[i]), fill));
    end
    sweep_keys(keys);
  endtask

  // REGIONS
  // keys whose two buckets lie in a small window of each table, to load those buckets heavily
  typedef struct {
    int       tier;
    bit [7:0] first0;
    int       count0;
    bit [7:0] first1;
    int       count1;
  } region_t;

  function automatic region_t make_region(int tier, int count0, int count1);
    region_t region;
    region.tier = tier;
    region.first0 = software_random();
    region.count0 = count0;
    region.first1 = software_random();
    region.count1 = count1;
    return region;
  endfunction

  function automatic key_t region_key(region_t region);
    key_t base;
    key_t placed;
    bit [7:0] bucket0;
    bit [7:0] bucket1;
    for (int i = 0; i < 64; i++) begin
      base = staged_key(region.tier, random_key());
      bucket0 = region.first0 + 8'(software_below(region.count0));
      bucket1 = region.first1 + 8'(software_below(region.count1));
      if (table_model::place_key(region.tier, base, bucket0, bucket1, software_random(), placed))
        return placed;
    end
    fail("no key found for a region");
    return base;
  endfunction

  // an insertion into the region whose walk has between low and high moves
  function automatic bit find_walk(region_t region, int low, int high, int tries, output command_t command);
    plan_t result;
    place_t place;
    for (int i = 0; i < tries; i++) begin
      command = random_insert(region.tier, region_key(region));
      if (!model.find(region.tier, tier_key(region.tier, command.key), place)) begin
        result = model.plan(command);
        if (result.outcome == INSERTED && result.moves >= low && result.moves <= high)
          return 1;
      end
    end
    return 0;
  endfunction

  // a delete of an entry in one table of the region
  function automatic command_t region_delete(region_t region, int side = 0);
    word_t    word;
    key_t     fill;
    bit [7:0] bucket;
    fill = staged_key(region.tier, random_key());
    for (int i = 0; i < 200; i++) begin
      if (side == 0)
        bucket = region.first0 + 8'(software_below(region.count0));
      else
        bucket = region.first1 + 8'(software_below(region.count1));
      word = model.slots[region.tier][side][bucket][software_below(slot_count(region.tier))];
      if (word.valid)
        return delete_command(region.tier, lookup_key(region.tier, word.key, fill));
    end
    return delete_command(region.tier, region_key(region));
  endfunction

  // Loads the region until an insertion with the given moves is found. Entries only leave
  // table 0 by moving to table 1, so without deletes every walk ends in table 1 after an
  // odd number of moves; a delete in table 0 now and then lets walks of any length occur.
  task automatic load_region(region_t region, int moves, int limit, output command_t command, output bit found);
    command_t other;
    found = 1'b0;
    for (int i = 0; i < limit && !found; i++) begin
      if (find_walk(region, moves, moves, 200, command))
        found = 1'b1;
      else if (find_walk(region, 0, MAX_MOVES, 30, other))
        submit(other);
      else
        submit_quiet(region_delete(region));
    end
    drain();
  endtask

  // A region can fill up before such an insertion turns up, and the random sequence that
  // picks it depends on the clk period, so up to three regions of the shape are tried.
  task automatic load_regions(int tier, int size, int moves, int limit, output region_t region,
                              output command_t command, output bit found);
    found = 1'b0;
    for (int attempt = 0; attempt < 3 && !found; attempt++) begin
      region = make_region(tier, size, size);
      load_region(region, moves, limit, command, found);
    end
  endtask

  // lookup keys of the entries a walk will move, and of the new key
  function automatic void focus_on_walk(plan_t result, command_t command);
    key_t fill;
    focus.delete();
    fill = random_key();
    focus.push_back(lookup_key(command.tier, tier_key(command.tier, command.key), fill));
    for (int i = 0; i < result.moves; i++) begin
      fill = random_key();
      focus.push_back(lookup_key(command.tier, result.victims[i].key, fill));
    end
  endfunction

  // RESETS
  // Core reset alone: the table is cleared afterwards, so the model starts again empty.
  // A pclk_delay of 0 or more lets rst_n fall at a fixed point of the pclk cycle.
  task automatic core_reset_pulse(real low_ns, bit access_after, int type_access = ACCESS_NONE,
                                  real pclk_delay = -1.0);
    bit [31:0] data;
    bit        error;
    if (pclk_delay >= 0.0) begin
      @(posedge pclk);
      #(pclk_delay);
    end
    @(posedge clk);
    #(clk_period * 0.31);
    rst_n = 1'b0;
    clear_base = pclk_edges;
    clear_first = clear_base + next_first;
    clear_last = clear_base + next_last;
    clear_fresh = block == BLOCK_NONE;
    next_first = 1;
    next_last = 4;
    core_fall_cycle = cycle;
    core_phase = CORE_RESET;
    if (latency == 0 && expected.size() > 0)
      fail("core reset with lookups in flight before the first decision gave the latency");
    held_edge = -1;
    while (expected.size() > 0 && int'(expected[$].taken) + latency >= core_fall_cycle + 3) begin
      if (int'(expected[$].taken) + latency == core_fall_cycle + 3)
        held_edge = core_fall_cycle + 3;
      void'(expected.pop_back());
    end
    irq_may[1] = 1'b1;
    block = BLOCK_MAYBE;
    type_held = type_register;
    type_register = 4'd0;
    fork
      begin
        pclk_wait(4);
        block = BLOCK_MUST;
        types.change(cycle, 4'd0);
        if (presetn === 1'b1) begin
          irq_must[1] = 1'b1;
          irq_settle = 2;
        end
        records.delete();
        pending.delete();
        command_log.delete();
        orphan = 1'b0;
        full_outstanding = 0;
      end
    join_none
    #(low_ns);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_phase = CORE_CLEAR;
    model.reset();
    records.delete();
    pending.delete();
    command_log.delete();
    fork
      begin
        clk_wait(CLEAR_CYCLES);
        if (block == BLOCK_MUST)
          block = BLOCK_MAYBE;
      end
    join_none
    if (type_access == ACCESS_WRITE) begin
      // TYPE_DISABLE in the first pclk cycle after the reset ends: still blocked by the clear
      write_register(TYPE_DISABLE, 32'h0000_000F, EXPECT_ERROR);
      read_register(TYPE_DISABLE, data);
      if (data !== 32'd0)
        fail($sformatf("TYPE_DISABLE reads %h after a write during the clear, expected 0", data));
    end else if (type_access == ACCESS_READ) begin
      read_register(TYPE_DISABLE, data);
      if (data !== 32'd0)
        fail($sformatf("TYPE_DISABLE reads %h in the first pclk cycle after rst_n rose, expected 0", data));
    end
    if (access_after) begin
      // register access and a queue access in the first pclk cycle after the reset ends
      write_register(CMD_VNI, 32'h0BAD_F00D);
      read_register(CMD_VNI, data);
      apb_access(1'b0, RESULT, 32'd0, data, error);
      if (error !== 1'b1)
        fail("RESULT read during the clear completed without apb_slverr");
    end
  endtask

  task automatic await_core_run();
    int waited;
    waited = 0;
    while (core_phase != CORE_RUN && waited < 2 * READY_LIMIT) begin
      clk_wait(1);
      waited++;
    end
    if (core_phase != CORE_RUN) begin
      fail("key_ready never rose after the core reset");
      finish_run();
    end
    pclk_wait(8);
    block = BLOCK_NONE;
  endtask

  // commands after keep_seq are flushed unrun; the one in flight finishes without a record
  function automatic void rollback(int keep_seq);
    logged_t  kept [$];
    plan_t    result;
    bit       dropped;
    bit [31:0] word;
    dropped = 1'b0;
    foreach (command_log[i])
      if (command_log[i].seq <= keep_seq)
        kept.push_back(command_log[i]);
      else
        dropped = 1'b1;
    if (dropped) begin
      command_log = kept;
      model.reset();
      foreach (command_log[i])
        word = model.execute(command_log[i].command, result);
      collapse_above(keep_seq);
    end
    foreach (records[i])
      if (records[i].seq <= keep_seq)
        orphan = 1'b1;
    records.delete();
    full_outstanding = 0;
  endfunction

  function automatic void collapse_above(int seq);
    pending_t kept [$];
    foreach (pending[i])
      if (pending[i].seq <= seq)
        kept.push_back(pending[i]);
    pending = kept;
  endfunction

  task automatic apb_reset_pulse(int keep_seq, real low_ns);
    @(posedge pclk);
    #(2.9);
    presetn = 1'b0;
    preset_fall_edge = pclk_edges;
    apb_phase = APB_RESET;
    irq_must = 2'b00;
    irq_may = 2'b00;
    irq_settle = 5;
    rollback(keep_seq);
    for (int i = 0; i < 4; i++)
      shadow[i] = 32'd0;
    #(low_ns);
    @(posedge pclk);
    #(pclk_period / 2.0 - 0.4);
    presetn = 1'b1;
    preset_rise_edge = pclk_edges;
    apb_phase = APB_RELEASE;
  endtask

  // both resets together for 100 ns, more than the 80 ns that power-up needs
  task automatic power_up();
    bit [31:0] data;
    rst_n = 1'b0;
    presetn = 1'b0;
    #(100.3);
    rst_n = 1'b1;
    core_rise_cycle = cycle;
    core_phase = CORE_CLEAR;
    #(10.4);
    presetn = 1'b1;
    preset_rise_edge = pclk_edges;
    apb_phase = APB_RELEASE;
    await_core_run();
    pclk_wait(4);
    expect_status(0, 0);
    write_register(IRQ_STATUS, 32'h3);
    irq_may = 2'b00;
    irq_must = 2'b00;
    expect_irq_status(2'b00);
    read_register(INFO, data);
    read_register(TYPE_DISABLE, data);
  endtask

  // FIGURES
  function automatic int per_microsecond(int count, int cycles);
    real rate;
    rate = 1000.0 * count / (cycles * clk_period);
    return int'($floor(rate + 1.0e-9));
  endfunction

  function automatic bit every_cycle();
    return rate_step == 64'd1_000_000;
  endfunction

  // key_valid must be high in as many cycles as the rate gives, to within one key, over
  // the span and over every stretch of it from its start
  function automatic void check_offered(key_count count, string span);
    $display("%s: %0d keys offered and %0d accepted in %0d cycles", span, count.offered, count.accepted, count.cycles);
    if (count.offered < count.fewest(count.cycles) || count.offered > count.most(count.cycles))
      fail($sformatf("keys offered in %0d of %0d cycles %s, %0d Mkeys/s; the rate gives %0d to %0d",
                     count.offered, count.cycles, span, per_microsecond(count.offered, count.cycles),
                     count.fewest(count.cycles), count.most(count.cycles)));
    else if (count.uneven_cycles > 0)
      fail($sformatf("keys offered in %0d of the first %0d cycles %s; evenly spread keys give %0d to %0d",
                     count.uneven_offered, count.uneven_cycles, span,
                     count.fewest(count.uneven_cycles), count.most(count.uneven_cycles)));
  endfunction

  task automatic idle_window(int cycles);
    if (engine_busy())
      fail("idle window with commands outstanding");
    @(negedge clk);
    idle_keys.start(offer_row);
    clk_wait(cycles);
    @(negedge clk);
    idle_keys.open = 1'b0;
    check_offered(idle_keys, "with nothing pending");
    if (every_cycle())
      $display("FIGURE lookup_mps %0d", per_microsecond(idle_keys.accepted, idle_keys.cycles));
    if (key_mpps > 0) begin
      $display("FIGURE key_mpps_offered %0d", per_microsecond(idle_keys.offered, idle_keys.cycles));
      $display("FIGURE key_mpps_accepted %0d", per_microsecond(idle_keys.accepted, idle_keys.cycles));
    end
    if (idle_keys.accepted != idle_keys.offered)
      fail($sformatf("%0d of %0d keys accepted with nothing pending", idle_keys.accepted, idle_keys.offered));
  endtask

  // Only the refusals that arbitration allows, none at 7 keys in 8 cycles or fewer.
  task automatic moving_keys_check();
    check_offered(moving_keys, "with moves pending");
    if (key_mpps > 0) begin
      $display("FIGURE key_mpps_offered_moving %0d", per_microsecond(moving_keys.offered, moving_keys.cycles));
      $display("FIGURE key_mpps_accepted_moving %0d", per_microsecond(moving_keys.accepted, moving_keys.cycles));
    end
    if (moving_keys.accepted < moving_keys.offered - moving_keys.allowed)
      fail($sformatf("%0d of %0d keys accepted with moves pending, at least %0d expected: a key can be refused only after 7 accepted in a row",
                     moving_keys.accepted, moving_keys.offered, moving_keys.offered - moving_keys.allowed));
  endtask

  // whole run, from the start of the bench
  task automatic offered_share();
    longint slots;
    $display("%s: keys offered in %0d of %0d clk cycles (%0d.%0d%%)", test_name, offered_total, key_cycles,
             offered_total * 100 / key_cycles, offered_total * 1000 / key_cycles % 10);
    if (key_mpps == 0)
      return;
    $display("FIGURE key_offered_permille %0d", offered_total * 1000 / key_cycles);
    slots = idle_keys.fewest(key_cycles);
    if (offered_total > slots)
      fail($sformatf("keys offered in %0d cycles of the run, more than the %0d that the rate gives", offered_total, slots));
  endtask

  // TESTS
  `include "tb_lehigh_ttd_tests.svh"


  // MAIN
  initial begin
    string name;
    bit [63:0] seed;
    real period;
    model = new();
    port = new();
    idle_keys = new();
    moving_keys = new();
    source = new();
    types = new();
    foreach (shown_edge[i, j])
      shown_edge[i][j] = -1;
    foreach (masked[i, j])
      masked[i][j] = 0;
    for (int i = 0; i < 4; i++)
      shadow[i] = 32'd0;
    key_valid = 1'b0;
    key_dst = '0;
    key_src = '0;
    key_type = '0;
    key_vni = '0;
    key_tag = '0;
    offered = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    last_plan = '0;
    name = "workload";
    void'($value$plusargs("test=%s", name));
    test_name = name;
    if (name == "line_rate")
      key_mpps = PORT_MPPS;
    if ($value$plusargs("key_mpps=%d", key_mpps) && !(name inside {"workload", "line_rate"}))
      fail("+key_mpps applies to the workload and line_rate runs only");
    if (key_mpps != 0) begin
      period = 1.0;
      void'($value$plusargs("period_ns=%f", period));
      rate_step = longint'(key_mpps) * longint'($rtoi(period * 1000.0 + 0.5));
      if (key_mpps < 1 || rate_step > 64'd1_000_000)
        fail($sformatf("+key_mpps=%0d is not between one key per microsecond and one per clk cycle", key_mpps));
    end
    seed = 64'd1;
    void'($value$plusargs("seed=%d", seed));
    traffic_state = 64'h9E37_79B9_7F4A_7C15 ^ (seed * 64'hD134_2543_DE82_EF95);
    software_state = 64'hC2B2_AE3D_27D4_EB4F ^ (seed * 64'h1656_67B1_9E37_79F9);
    for (int i = 0; i < 8; i++) begin
      void'(traffic_random());
      void'(software_random());
    end
    if (!(name inside {"workload", "line_rate", "fill", "moving", "commands", "collide", "core_reset",
                       "apb_reset", "apb_errors", "sparse", "both_resets", "clear"}))
      fail($sformatf("unknown test %s", name));
    check_model();
    started = 1'b1;
  end

  task automatic end_test();
    traffic = TRAFFIC_OFF;
    repeat (decision_wait() + 2)
      @(posedge clk);
    if (expected.size() != 0)
      fail($sformatf("%0d decisions still due at the end", expected.size()));
    if (latency == 0)
      fail("no decision in the run, so no latency");
    else
      $display("FIGURE latency_cycles %0d", latency);
    $display("%s: %0d lookups checked, %0d clk cycles", test_name, lookups_checked, cycle);
    $display("%s: %0d valid slot writes checked against the hash", test_name, slot_writes);
    finish_run();
  endtask

  // one process for each test keeps each compiled function small
  initial begin
    wait (started);
    if (errors > 0 || !(test_name inside {"workload", "line_rate", "fill", "moving", "commands", "collide", "core_reset",
                                          "apb_reset", "apb_errors", "sparse", "both_resets", "clear"}))
      finish_run();
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "line_rate") begin
      run_workload();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "fill") begin
      run_fill();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "moving") begin
      run_moving();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "commands") begin
      run_commands();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "collide") begin
      run_collide();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_errors") begin
      run_apb_errors();
      queue_levels();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "sparse") begin
      run_sparse();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "both_resets") begin
      run_both_resets();
      end_test();
    end
  end

  initial begin
    wait (started);
    if (test_name == "clear") begin
      run_clear();
      end_test();
    end
  end

  // WATCHDOG
  initial begin
    #(400_000.0);
    fail("watchdog: run longer than 400 us");
    finish_run();
  end

endmodule
