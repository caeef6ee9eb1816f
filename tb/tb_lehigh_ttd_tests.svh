// Test sequences of the Lehigh-TTD testbench, included in its top module.

  // MODEL CHECK
  // check values of the hash table and the LFSR sequence in the design plan
  // A hash's initial value only renames the buckets of its table, and no port shows a
  // bucket number, so the check values are checked on the reference here. The design's
  // buckets are held to the reference by the SRAM write check.
  function automatic void expect_pairs(key_t key, bit [47:0] pairs);
    bit [47:0] seen;
    seen = {table_model::pair_of(1, key), table_model::pair_of(2, key), table_model::pair_of(3, key)};
    if (seen != pairs)
      fail($sformatf("reference hashes %h, the design plan gives %h", seen, pairs));
  endfunction

  function automatic void check_model();
    key_t key;
    key = '0;
    expect_pairs(key, 48'h00E4_D642_AC99);
    key.dst = 32'h0A00_0001;
    key.src = 32'hC0A8_0001;
    key.tunnel = 2'd1;
    key.vni = 32'h0000_1234;
    expect_pairs(key, 48'h0E31_F6C8_E86C);
    key = '1;
    expect_pairs(key, 48'hCA74_5193_0AB7);
    if (lfsr_step(16'hACE1) != 16'h59C3 || lfsr_step(16'h59C3) != 16'hB387 || lfsr_step(16'hB387) != 16'h670F)
      fail("reference LFSR does not follow the design plan");
  endfunction

  // SHARED STEPS
  task automatic populate(int count);
    command_t command;
    int roll;
    int tier;
    for (int i = 0; i < count; i++) begin
      roll = software_below(100);
      tier = roll < 45 ? 1 : roll < 75 ? 2 : 3;
      command = random_insert(tier, staged_key(tier, random_key()));
      submit(command);
    end
  endtask

  task automatic fill_region_to(region_t region, int count);
    command_t command;
    for (int i = 0; i < count; i++)
      if (find_walk(region, 0, MAX_MOVES, 50, command))
        submit(command);
  endtask

  task automatic poll_status(int low_nibble, int high_nibble, int limit);
    bit [31:0] data;
    int polls;
    polls = 0;
    forever begin
      read_register(STATUS, data);
      if ((low_nibble < 0 || data[3:0] == low_nibble) && (high_nibble < 0 || data[7:4] == high_nibble))
        return;
      polls++;
      if (polls == limit) begin
        fail($sformatf("STATUS still %h after %0d reads, waiting for %0d queued and %0d waiting",
                       data, limit, low_nibble, high_nibble));
        return;
      end
    end
  endtask

  task automatic check_full_irq();
    pclk_wait(6);
    if (irq !== 1'b1)
      fail("irq low after a command ended full");
    expect_irq_status(2'b01);
    write_register(IRQ_STATUS, 32'h1);
    pclk_wait(3);
    expect_irq_status(2'b00);
  endtask

  function automatic key_t any_lookup(int tier, key_t key);
    return lookup_key(tier, tier_key(tier, key), random_key());
  endfunction

  // TYPE DISABLE STEPS
  // The bits above [3:0] are written at random, because the register ignores them.
  task automatic write_types(bit [3:0] value, int expect_error = EXPECT_OK);
    write_register(TYPE_DISABLE, (software_random() & 32'hFFFF_FFF0) | 32'(value), expect_error);
  endtask

  // edges after the last write's P at which a decision of the type told the old bit from the new
  function automatic bit [7:0] window_edges(bit [1:0] tunnel);
    bit [7:0] edges;
    for (int k = 0; k < 8; k++)
      edges[k] = window_use(tunnel, k) != 2'b00;
    return edges;
  endfunction

  function automatic string window_text(bit [1:0] tunnel);
    string text;
    text = "";
    for (int k = 0; k < 6; k++)
      case (window_use(tunnel, k))
        2'b01: text = {text, $sformatf(" c%0d old", k)};
        2'b10: text = {text, $sformatf(" c%0d new", k)};
        default: text = {text, $sformatf(" c%0d -", k)};
      endcase
    return text;
  endfunction

  // every edge from c1 to c4 must have been seen for the type
  function automatic void expect_window(bit [1:0] tunnel);
    bit [7:0] edges;
    edges = window_edges(tunnel);
    if (edges[4:1] != 4'hF)
      fail($sformatf("type %0d change-over not seen at every edge from c1 to c4:%s", tunnel, window_text(tunnel)));
  endfunction

  function automatic int masked_count(bit [1:0] tunnel);
    return masked[tunnel][1] + masked[tunnel][2] + masked[tunnel][3];
  endfunction

  // the type that most of the keys have
  function automatic bit [1:0] common_type(key_t keys [$]);
    int count [4];
    bit [1:0] best;
    count = '{0, 0, 0, 0};
    foreach (keys[i])
      count[keys[i].tunnel]++;
    best = 2'd0;
    for (int t = 1; t < 4; t++)
      if (count[t] > count[best])
        best = 2'(t);
    return best;
  endfunction

  // WORKLOAD
  // Insertions with known walks in tier 2, built on empty buckets. Table-0 bucket a is
  // filled with keys on (a, d), and table-1 bucket c with keys on (blocker, c), where the
  // blocker is a full table-0 bucket. A key on (a, c) then moves a victim to d: one move.
  // When d is made full the same way through a second full table-0 bucket y, whose own
  // keys lead to empty table-1 buckets, the walk takes three moves.
  bit [7:0] used [2][$];

  function automatic bit [7:0] empty_bucket(int side);
    bit [7:0] bucket;
    bit       taken;
    forever begin
      bucket = software_random();
      taken = 1'b0;
      foreach (used[side][i])
        if (used[side][i] == bucket)
          taken = 1'b1;
      for (int slot = 0; slot < 2; slot++)
        if (model.slots[2][side][bucket][slot].valid)
          taken = 1'b1;
      if (!taken) begin
        used[side].push_back(bucket);
        return bucket;
      end
    end
  endfunction

  function automatic key_t tier2_key(bit [7:0] bucket0, bit [7:0] bucket1);
    key_t placed;
    void'(table_model::place_key(2, staged_key(2, random_key()), bucket0, bucket1, software_random(), placed));
    return placed;
  endfunction

  task automatic build_walk(bit [7:0] blocker, bit three, output command_t command);
    bit [7:0] a;
    bit [7:0] c;
    bit [7:0] d;
    bit [7:0] y;
    a = empty_bucket(0);
    c = empty_bucket(1);
    d = empty_bucket(1);
    if (three) begin
      y = empty_bucket(0);
      submit_quiet(random_insert(2, tier2_key(y, empty_bucket(1))));
      submit_quiet(random_insert(2, tier2_key(y, empty_bucket(1))));
      submit_quiet(random_insert(2, tier2_key(y, d)));
      submit_quiet(random_insert(2, tier2_key(y, d)));
    end
    submit_quiet(random_insert(2, tier2_key(a, d)));
    submit_quiet(random_insert(2, tier2_key(a, d)));
    submit_quiet(random_insert(2, tier2_key(blocker, c)));
    submit_quiet(random_insert(2, tier2_key(blocker, c)));
    command = random_insert(2, tier2_key(a, c));
  endtask

  task automatic moving_window();
    command_t commands [$];
    command_t command;
    bit [7:0] blocker;
    bit       accepted;
    int       accepted_keys;
    int       cycles;
    int       moves;

    blocker = empty_bucket(0);
    submit_quiet(random_insert(2, tier2_key(blocker, empty_bucket(1))));
    submit_quiet(random_insert(2, tier2_key(blocker, empty_bucket(1))));
    for (int i = 0; i < 2 * QUEUE_DEPTH; i++) begin
      build_walk(blocker, i % 2 == 1, command);
      commands.push_back(command);
    end
    drain();
    moves = 0;
    foreach (commands[i]) begin
      command = commands[i];
      push(command, EXPECT_OK, accepted);
      if (last_plan.outcome != INSERTED || last_plan.moves != (i % 2 == 1 ? 3 : 1))
        fail($sformatf("window insertion %0d planned with outcome %0d and %0d moves", i, last_plan.outcome, last_plan.moves));
      moves += last_plan.moves;
    end
    poll_status(-1, QUEUE_DEPTH, 200);
    clk_wait(40);
    steal_count = 0;
    window_armed = 1'b1;
    moving_keys.start(offer_row);
    drain();
    window_armed = 1'b0;
    moving_keys.open = 1'b0;
    moving_keys_check();

    // at a lower rate the engine takes free cycles and key_ready stays high
    if (!every_cycle())
      return;
    if (steal_count < 2) begin
      fail("no engine slot seen in the moving window");
      return;
    end
    accepted_keys = last_steal_accepted - first_steal_accepted;
    cycles = last_steal_cycle - first_steal_cycle;
    $display("moving window: %0d keys in %0d cycles, %0d engine slots, %0d moves", accepted_keys, cycles, steal_count, moves);
    $display("FIGURE lookup_mps_moving %0d", per_microsecond(accepted_keys, cycles));
  endtask

  task automatic run_workload();
    region_t  region;
    command_t command;
    key_t     key;
    int       roll;
    int       tier;

    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 65;

    // POPULATE
    populate(100);
    region = make_region(2, 16, 16);
    fill_region_to(region, 44);
    drain();

    // NOTHING PENDING
    clk_wait(20);
    idle_window(1000);

    // MOVES PENDING
    moving_window();

    // MIXED COMMANDS
    traffic = TRAFFIC_SPARSE;
    traffic_percent = 70;
    for (int i = 0; i < 60; i++) begin
      roll = software_below(100);
      tier = 1 + software_below(3);
      key = staged_key(tier, random_key());
      if (roll < 70 && tier == 1 && pool1.size() > 0)
        key = pool1[software_below(pool1.size())];
      if (roll < 70 && tier == 2 && pool2.size() > 0)
        key = pool2[software_below(pool2.size())];
      if (roll < 70 && tier == 3 && pool3.size() > 0)
        key = pool3[software_below(pool3.size())];
      if (roll < 20 && find_walk(region, 0, MAX_MOVES, 50, command))
        ;
      else if (roll < 40)
        command = random_insert(tier, key);
      else if (roll < 70)
        command = delete_command(tier, key);
      else if (roll < 90)
        command = random_insert(tier, key);
      else
        command = delete_command(tier, key);
      submit(command);
    end
    drain();

    // FINAL SWEEP
    traffic = TRAFFIC_FULL;
    sweep_pools();
    offered_share();
  endtask

  // FILL TO FAILURE
  task automatic fill_region(region_t region);
    command_t command;
    plan_t    result;
    key_t     inserted [$];
    int       fulls;
    fulls = 0;
    focus.delete();
    focus_percent = 50;
    for (int i = 0; i < 200 && fulls == 0; i++) begin
      command = random_insert(region.tier, region_key(region));
      result = model.plan(command);
      if (result.outcome == FULL)
        fulls++;
      submit(command);
      if (result.outcome == INSERTED) begin
        inserted.push_back(command.key);
        focus.push_back(any_lookup(region.tier, command.key));
      end
    end
    if (fulls == 0)
      fail($sformatf("tier %0d region never reached a full outcome", region.tier));
    drain();
    $display("tier %0d region full after %0d entries, %0d in the tier", region.tier, inserted.size(), model.occupancy(region.tier));
    check_full_irq();

    // every inserted key still hits
    focus_percent = 0;
    foreach (inserted[i])
      if (model.decide(any_lookup(region.tier, inserted[i])).tier != region.tier)
        fail("reference lost an inserted key");
    sweep_keys(focus);
  endtask

  task automatic run_fill();
    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 70;
    fill_region(make_region(1, 3, 3));
    fill_region(make_region(3, 3, 3));
    fill_region(make_region(2, 4, 4));
  endtask

  // MOVING KEYS
  task automatic long_walk(int tier, int size, traffic_t mode);
    region_t  region;
    command_t command;
    bit       found;
    bit       accepted;
    traffic = TRAFFIC_FULL;
    focus_percent = 0;
    found = 1'b0;
    for (int attempt = 0; attempt < 3 && !found; attempt++) begin
      region = make_region(tier, size, size);
      load_region(region, MAX_MOVES, 200, command, found);
    end
    if (!found) begin
      fail($sformatf("no insertion with 8 moves found in three tier %0d regions", tier));
      return;
    end
    focus_on_walk(model.plan(command), command);
    focus_percent = 95;
    traffic = mode;
    traffic_percent = 50;
    clk_wait(10);
    push(command, EXPECT_OK, accepted);
    if (last_plan.moves != MAX_MOVES)
      fail("walk of the long insertion is not 8 moves");
    await_record();
    clk_wait(20);
    focus_percent = 0;
  endtask

  task automatic run_moving();
    power_up();
    hit_percent = 70;
    long_walk(2, 5, TRAFFIC_FULL);
    long_walk(1, 3, TRAFFIC_FULL);
    long_walk(3, 6, TRAFFIC_SPARSE);
    long_walk(2, 4, TRAFFIC_SPARSE);
    traffic = TRAFFIC_FULL;
    sweep_pools();
  endtask

  // COMMANDS
  task automatic run_commands();
    key_t     base;
    key_t     keys [$];
    key_t     moved [$];
    command_t command;
    region_t  region;
    bit       found;
    bit       accepted;

    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 50;
    populate(24);
    drain();

    // one key in every tier
    base = random_key();
    keys.push_back(base);
    keys.push_back(any_lookup(2, base));
    keys.push_back(any_lookup(3, base));
    keys.push_back(random_key());
    focus = keys;
    focus_percent = 80;

    // TWO COMMANDS ON ONE KEY
    submit_quiet(insert_command(1, base, 2'd1, 12'h111));
    submit_quiet(insert_command(1, base, 2'd2, 12'h222));
    submit_quiet(insert_command(2, base, 2'd0, 12'h333));
    submit_quiet(insert_command(3, base, 2'd1, 12'h444));
    submit_quiet(delete_command(1, base));
    submit_quiet(delete_command(1, base));
    submit_quiet(insert_command(1, base, 2'd2, 12'hFFF));
    drain();
    sweep_keys(keys);

    // UPDATE AND DELETE IN EACH TIER
    submit_quiet(insert_command(2, base, 2'd2, 12'h800));
    drain();
    sweep_keys(keys);
    submit_quiet(delete_command(1, base));
    drain();
    sweep_keys(keys);
    command = insert_command(2, base, 2'd3, 12'h555);
    command.deletion = 1'b1;
    submit(command);
    drain();
    sweep_keys(keys);
    submit_quiet(delete_command(3, base));
    submit_quiet(insert_command(3, base, 2'd0, 12'h001));
    submit_quiet(insert_command(3, base, 2'd2, 12'h002));
    drain();
    sweep_keys(keys);

    // NOT FOUND
    for (int tier = 1; tier <= 3; tier++)
      submit_quiet(delete_command(tier, staged_key(tier, random_key())));
    drain();

    // BAD COMMANDS
    submit_quiet(insert_command(0, base, 2'd1, 12'h010));
    submit_quiet(delete_command(0, base));
    for (int tier = 1; tier <= 3; tier++)
      submit_quiet(insert_command(tier, any_lookup(tier, base), 2'd3, 12'h020));
    drain();
    sweep_keys(keys);

    // MOVED ENTRIES
    load_regions(2, 4, 3, 60, region, command, found);
    if (!found) begin
      fail("no insertion with 3 moves found");
      return;
    end
    focus_on_walk(model.plan(command), command);
    moved = focus;
    submit(command);
    drain();
    submit_quiet(insert_command(2, moved[1], 2'd2, 12'hABC));
    submit_quiet(delete_command(2, moved[2]));
    submit_quiet(delete_command(2, moved[3]));
    submit_quiet(insert_command(2, moved[3], 2'd1, 12'hDEF));
    drain();
    sweep_keys(moved);

    // a not-found delete whose buckets are both full
    for (int i = 0; i < 20; i++) begin
      command = delete_command(2, region_key(region));
      if (model.plan(command).outcome == NOT_FOUND) begin
        submit(command);
        i = 20;
      end
    end
    drain();

    // walks after all of the above
    region = make_region(3, 3, 3);
    fill_region_to(region, 14);
    drain();
    traffic = TRAFFIC_FULL;
    sweep_pools();

    type_disable();
  endtask

  // TYPE DISABLE
  // One entry of each type in each tier, so that every lookup below hits while its type is enabled.
  task automatic type_entries(ref key_t typed [$]);
    key_t key;
    for (int tunnel = 0; tunnel < 4; tunnel++)
      for (int tier = 1; tier <= 3; tier++) begin
        key = random_key();
        key.tunnel = 2'(tunnel);
        key = staged_key(tier, key);
        submit_quiet(insert_command(tier, key, 2'(software_below(3)), software_random()));
        typed.push_back(any_lookup(tier, key));
      end
    drain();
  endtask

  task automatic each_type_in_turn(key_t typed [$]);
    traffic = TRAFFIC_FULL;
    for (int tunnel = 0; tunnel < 4; tunnel++) begin
      focus.delete();
      foreach (typed[i])
        if (typed[i].tunnel == tunnel)
          focus.push_back(typed[i]);
      focus_percent = 100;
      clk_wait(12);
      write_types(4'(1 << tunnel));
      clk_wait(10);
      expect_window(2'(tunnel));
      $display("type %0d disabled:%s", tunnel, window_text(2'(tunnel)));

      // other types and engine-free traffic go on around it
      focus_percent = 50;
      clk_wait(300);
      focus_percent = 100;
      write_types(4'd0);
      clk_wait(10);
      expect_window(2'(tunnel));
      $display("type %0d enabled:%s", tunnel, window_text(2'(tunnel)));
      focus_percent = 0;
      sweep_keys(focus);
    end
    for (int tunnel = 0; tunnel < 4; tunnel++)
      for (int tier = 1; tier <= 3; tier++)
        if (masked[tunnel][tier] == 0)
          fail($sformatf("no tier %0d hit of type %0d was seen masked", tier, tunnel));
  endtask

  // Writes that change two or more bits, until each type has been seen changing over at every
  // edge of the window. The bits cross independently, so each type is checked on its own.
  task automatic several_bits(key_t typed [$]);
    bit [3:0] covered [4];
    bit [3:0] value;
    bit [3:0] change;
    bit [7:0] edges;
    bit       done;
    int       writes;
    covered = '{4'h0, 4'h0, 4'h0, 4'h0};
    value = type_register;
    focus = typed;
    focus_percent = 100;
    traffic = TRAFFIC_FULL;
    done = 1'b0;
    writes = 0;
    while (!done && writes < 60) begin
      change = software_random();
      while ($countones(change) < 2)
        change = software_random();
      value = value ^ change;
      write_types(value);
      writes++;
      clk_wait(10);
      done = 1'b1;
      for (int tunnel = 0; tunnel < 4; tunnel++) begin
        edges = window_edges(2'(tunnel));
        if (change[tunnel])
          covered[tunnel] = covered[tunnel] | edges[4:1];
        if (covered[tunnel] != 4'hF)
          done = 1'b0;
      end
      clk_wait(software_below(6));
    end
    if (!done)
      fail($sformatf("after %0d writes of several bits, edges c1 to c4 seen per type: %b %b %b %b",
                     writes, covered[0], covered[1], covered[2], covered[3]));
    $display("several bits: every type seen at c1 to c4 after %0d writes", writes);
    write_types(4'd0);
    focus_percent = 0;
    sweep_keys(typed);
  endtask

  // The first lookup after at least 1 us without lookups or engine work, decided at c0 to c5 in
  // turn. The APB driver starts a request at the next falling pclk edge, so a write requested
  // at a rising edge completes two pclk cycles later.
  // A P that falls on a clk edge is skipped, because which of the two the simulator takes
  // first is not defined.
  task automatic after_idle(key_t typed [$]);
    key_t     key;
    bit [1:0] tunnel;
    longint   written_ps;
    int       planned;
    int       quiet;
    for (int offset = 0; offset <= 5; offset++) begin
      key = typed[(offset % 4) * 3 + offset % 3];
      tunnel = key.tunnel;
      traffic = TRAFFIC_OFF;
      focus_percent = 0;
      clk_wait(cycles_for(1100.0));
      if (engine_busy())
        fail("commands outstanding in the idle time");
      do begin
        @(posedge pclk);
        written_ps = now_ps() + 2 * pclk_tick_ps;
      end while (on_clk_edge(written_ps));
      planned = edges_by(written_ps);
      traffic_start = planned + offset - latency - 1;
      quiet = traffic_start + 1 - last_key_cycle;
      if (longint'(quiet) * clk_tick_ps < 64'd1_000_000)
        fail($sformatf("only %0d cycles (%0d ps) without lookups before the first key",
                       quiet, longint'(quiet) * clk_tick_ps));
      sweep.push_back(key);
      traffic = TRAFFIC_FULL;
      write_types(type_register ^ (4'd1 << tunnel));
      if (window_edge != planned)
        fail($sformatf("TYPE_DISABLE write completed after clk edge %0d, planned after %0d", window_edge, planned));
      clk_wait(12);
      if (window_use(tunnel, offset) == 2'b00)
        fail($sformatf("first lookup after %0d idle cycles not decided at c%0d", quiet, offset));
      $display("after %0d idle cycles, type %0d set to %0d, first decision at c%0d:%s", quiet, tunnel,
               type_register[tunnel], offset, window_text(tunnel));
      traffic_start = 0;
    end
    write_types(4'd0);
    sweep_keys(typed);
  endtask

  // Engine commands, moves included, with every type disabled; afterwards the entries hit again.
  task automatic engine_while_disabled(key_t typed [$]);
    region_t  region;
    command_t command;
    key_t     moved [$];
    bit       found;
    int       checked;
    traffic = TRAFFIC_FULL;
    focus = typed;
    focus_percent = 30;
    write_types(4'hF);
    checked = disabled_checked;
    load_regions(2, 4, 3, 60, region, command, found);
    if (!found) begin
      fail("no insertion with 3 moves found");
      return;
    end
    focus_on_walk(model.plan(command), command);
    moved = focus;
    focus_percent = 80;
    submit(command);
    if (last_plan.moves != 3)
      fail("walk with every type disabled is not 3 moves");
    drain();
    submit_quiet(insert_command(2, moved[1], 2'd2, 12'h5A5));
    submit_quiet(delete_command(2, moved[2]));
    submit_quiet(delete_command(1, typed[3]));
    submit_quiet(insert_command(1, typed[3], 2'd1, 12'h0C3));
    submit_quiet(insert_command(3, typed[8], 2'd2, 12'h3C0));
    submit_quiet(delete_command(3, typed[11]));
    drain();
    focus_percent = 0;
    sweep_keys(moved);
    sweep_keys(typed);
    if (disabled_checked == checked)
      fail("no decision checked with every type disabled");
    write_types(4'd0);
    clk_wait(8);
    sweep_keys(moved);
    sweep_keys(typed);
  endtask

  task automatic type_disable();
    key_t typed [$];
    type_entries(typed);
    each_type_in_turn(typed);
    several_bits(typed);
    after_idle(typed);
    engine_while_disabled(typed);
    $display("type disable: %0d decisions of disabled types checked", disabled_checked);
  endtask

  // COLLIDING KEYS
  // Keys sharing both buckets of a tier: the walk runs out of eligible slots.
  task automatic collide(int tier, int count, int extra = 0);
    key_t     keys [$];
    key_t     lookups [$];
    key_t     placed;
    bit [7:0] bucket0;
    bit [7:0] bucket1;
    bit       solved;
    solved = 1'b0;
    while (!solved) begin
      bucket0 = software_random();
      bucket1 = software_random();
      solved = table_model::place_key(tier, staged_key(tier, random_key()), bucket0, bucket1, software_random(), placed);
    end
    for (int i = 0; i < count; i++) begin
      if (!table_model::place_key(tier, staged_key(tier, random_key()), bucket0, bucket1, software_random(), placed))
        fail("colliding key not found");
      keys.push_back(placed);
      lookups.push_back(any_lookup(tier, placed));
    end
    focus = lookups;
    focus_percent = 90;
    for (int i = 0; i < count; i++)
      submit_quiet(random_insert(tier, keys[i]));
    if (last_plan.outcome != FULL)
      fail("reference did not end the colliding insertion full");
    $display("tier %0d: %0d keys in buckets %h and %h, last walk chose %0d victims", tier, count, bucket0, bucket1, last_plan.moves);

    // more full outcomes queued before software reads any of them
    for (int i = 0; i < extra; i++)
      if (table_model::place_key(tier, staged_key(tier, random_key()), bucket0, bucket1, software_random(), placed))
        submit_quiet(random_insert(tier, placed));
    pclk_wait(40);
    drain();
    check_full_irq();

    // back-to-back lookups of different keys in the same buckets
    focus_percent = 0;
    for (int round = 0; round < 4; round++)
      foreach (lookups[i])
        sweep.push_back(lookups[(i + round) % lookups.size()]);
    sweep_keys(lookups);

    // update and delete in every slot of the full pair, then fill the holes again
    focus_percent = 90;
    for (int i = 0; i < count - 1; i++)
      submit_quiet(random_insert(tier, keys[i]));
    for (int i = 0; i < count - 1; i += 2)
      submit_quiet(delete_command(tier, keys[i]));
    for (int i = count - 1; i >= 0; i -= 2)
      submit_quiet(random_insert(tier, keys[i]));
    drain();
    focus_percent = 0;
    sweep_keys(lookups);
  endtask

  // a tier-1 key on a bucket pair, or 0 when the pair cannot be reached
  function automatic bit pair_key(bit [7:0] bucket0, bit [7:0] bucket1, output key_t placed);
    return table_model::place_key(1, random_key(), bucket0, bucket1, software_random(), placed);
  endfunction

  // A walk of one move that ends in the last slot of a tier-1 bucket: table-0 bucket x is
  // filled first, so that keys on (x, b) land in table-1 bucket b.
  task automatic last_slot_walk();
    bit [7:0] x;
    bit [7:0] a;
    bit [7:0] c;
    bit [7:0] b [TIER1_SLOTS];
    key_t     placed;
    key_t     keys [$];
    bit       solved;
    solved = 1'b0;
    while (!solved) begin
      x = software_random();
      a = software_random();
      c = software_random();
      solved = x != a && pair_key(x, c, placed) && pair_key(a, c, placed);
      for (int i = 0; i < TIER1_SLOTS; i++) begin
        b[i] = software_random();
        if (!(b[i] != c && pair_key(x, b[i], placed) && pair_key(a, b[i], placed)))
          solved = 1'b0;
      end
    end
    while (keys.size() < TIER1_SLOTS)
      if (pair_key(x, software_random(), placed)) begin
        submit_quiet(random_insert(1, placed));
        keys.push_back(placed);
      end
    for (int i = 0; i < TIER1_SLOTS; i++)
      for (int j = 0; j < TIER1_SLOTS - 1; j++) begin
        void'(pair_key(x, b[i], placed));
        submit_quiet(random_insert(1, placed));
        keys.push_back(placed);
      end
    for (int i = 0; i < TIER1_SLOTS; i++) begin
      void'(pair_key(a, b[i], placed));
      submit_quiet(random_insert(1, placed));
      keys.push_back(placed);
    end
    for (int i = 0; i < TIER1_SLOTS; i++) begin
      void'(pair_key(x, c, placed));
      submit_quiet(random_insert(1, placed));
      keys.push_back(placed);
    end
    drain();
    void'(pair_key(a, c, placed));
    keys.push_back(placed);
    focus = keys;
    focus_percent = 80;
    submit_quiet(random_insert(1, placed));
    if (last_plan.outcome != INSERTED || last_plan.moves != 1 || last_plan.target.slot != 3'(TIER1_SLOTS - 1))
      fail("reference walk does not end in the last slot");
    drain();
    focus_percent = 0;
    sweep_keys(keys);
  endtask

  task automatic run_collide();
    region_t region;
    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 60;
    collide(2, 5, 3);
    collide(1, 2 * TIER1_SLOTS + 1);
    collide(3, 5);
    collide(3, 5, 1);
    collide(2, 5);
    collide(3, 5);
    last_slot_walk();

    // the walks above stepped the LFSR; later walks show whether it agrees
    region = make_region(3, 3, 3);
    fill_region_to(region, 14);
    region = make_region(1, 2, 2);
    fill_region_to(region, 18);
    drain();
    sweep_pools();
  endtask

  // CORE RESET
  // Reads prepared at pclk edges base + offset, base + offset + 2 and so on, back to back
  task automatic reads_from(int base, int offset, bit [11:0] addresses [$]);
    bit [31:0] data;
    wait (pclk_edges >= base + offset - 1);
    if (pclk_edges != base + offset - 1)
      fail($sformatf("reads planned from pclk edge %0d start after %0d", base + offset, pclk_edges + 1));
    foreach (addresses[i])
      read_register(addresses[i], data);
  endtask

  // A core reset whose rst_n falls 2 ns into the pclk cycle after base, so at the same
  // point as every other reset made here. The reads start at base + offset.
  task automatic reset_at_edge(int offset, bit [11:0] addresses [$]);
    int base;
    base = pclk_edges;
    wait (pclk_edges > base);
    base = pclk_edges + 1;
    fork
      reads_from(base, offset, addresses);
      core_reset_pulse(40.3, 1'b0, ACCESS_NONE, 2.0);
    join
    if (clear_base != base)
      fail($sformatf("rst_n fell after pclk edge %0d, planned after %0d", clear_base, base));
    await_core_run();
  endtask

  // The clear of TYPE_DISABLE at the edge S at which STATUS[8] is set. Resets that fall at
  // the same point of the pclk cycle set it at the same edge, so STATUS reads in two of them
  // find S, and the next two read the register on each side of S and end a write at S.
  task automatic reset_edge();
    bit [11:0] addresses [$];
    bit [31:0] data;
    int        edge_offset;
    int        base;

    write_types(4'b0110);
    addresses = '{STATUS, STATUS, STATUS, STATUS};
    reset_at_edge(0, addresses);
    next_first = clear_first - clear_base;
    next_last = clear_last - clear_base;
    write_types(4'b0110);
    addresses = '{STATUS, STATUS, STATUS};
    reset_at_edge(1, addresses);
    if (clear_first != clear_last) begin
      fail($sformatf("STATUS[8] set at pclk edge %0d to %0d after the fall of rst_n, not found exactly",
                     clear_first - clear_base, clear_last - clear_base));
      return;
    end
    edge_offset = clear_first - clear_base;
    $display("STATUS[8] set at pclk edge %0d after the fall of rst_n", edge_offset);

    // the register holds its value up to S
    write_types(4'b1100);
    next_first = edge_offset;
    next_last = edge_offset;
    addresses = '{TYPE_DISABLE, STATUS};
    reset_at_edge(edge_offset, addresses);

    // a write whose access phase ends at S ends OKAY and is lost in the clear
    write_types(4'b0011);
    next_first = edge_offset;
    next_last = edge_offset;
    base = pclk_edges;
    wait (pclk_edges > base);
    base = pclk_edges + 1;
    fork
      begin
        wait (pclk_edges >= base + edge_offset - 2);
        write_types(4'b1001);
        if (apb_prepared != base + edge_offset - 1)
          fail($sformatf("TYPE_DISABLE write ended at pclk edge %0d after the fall of rst_n, planned at %0d",
                         apb_prepared + 1 - base, edge_offset));
        read_register(TYPE_DISABLE, data);
        if (data !== 32'd0)
          fail($sformatf("TYPE_DISABLE reads %h after a write that ended as STATUS[8] was set", data));
        read_register(STATUS, data);
      end
      core_reset_pulse(40.3, 1'b0, ACCESS_NONE, 2.0);
    join
    await_core_run();
    read_register(TYPE_DISABLE, data);
    expect_status(0, 0);
    write_register(IRQ_STATUS, 32'h2);
    pclk_wait(3);
    expect_irq_status(2'b00);
  endtask

  // A push and a TYPE_DISABLE write between two STATUS reads, judged as software would judge
  // them from STATUS. Blocked in both reads, both must end in apb_slverr, and open in the
  // first, both must complete and the push must return its record. The error of each is
  // decided at the end of its setup phase, after the first read and before the second.
  task automatic status_accesses(bit [3:0] value, output bit push_refused, output bit write_refused);
    command_t  command;
    bit [31:0] earlier;
    bit [31:0] later;
    bit        accepted;
    bit        written;
    command = random_insert(3, staged_key(3, random_key()));
    port.stage(command);
    read_register(STATUS, earlier);
    push(command, EXPECT_EITHER, accepted);
    write_types(value, EXPECT_EITHER);
    written = !apb_refused;
    read_register(STATUS, later);
    if (!earlier[8] && !accepted)
      fail($sformatf("push of id %0d ended in apb_slverr after STATUS showed queue accesses open", command.id));
    if (!earlier[8] && !written)
      fail("TYPE_DISABLE write ended in apb_slverr after STATUS showed queue accesses open");
    if (later[8] && accepted)
      fail($sformatf("push of id %0d accepted between two STATUS reads that show queue accesses blocked", command.id));
    if (later[8] && written)
      fail("TYPE_DISABLE write accepted between two STATUS reads that show queue accesses blocked");
    if (accepted && !written)
      fail("TYPE_DISABLE write ended in apb_slverr after a push that was accepted");
    push_refused = later[8] && !accepted;
    write_refused = later[8] && !written;
  endtask

  task automatic run_core_reset();
    region_t   region;
    command_t  command;
    bit        found;
    bit        accepted;
    bit [31:0] data;
    bit        error;
    bit        push_refused;
    bit        write_refused;

    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 70;
    populate(30);
    load_regions(2, 5, MAX_MOVES, 100, region, command, found);
    if (!found) begin
      fail("no insertion with 8 moves found");
      return;
    end
    focus_on_walk(model.plan(command), command);
    focus_percent = 70;
    write_types(4'b1010);
    push(command, EXPECT_OK, accepted);
    clk_wait(60);

    // Reset with the walk under way, and queue accesses once the reset is seen. The reset
    // outlasts those accesses, so that the ones after it come early in the clear.
    fork
      core_reset_pulse(240.3, 1'b1);
      begin
        pclk_wait(5);
        write_types(4'b0101, EXPECT_ERROR);
        read_register(TYPE_DISABLE, data);
        if (data !== 32'd0)
          fail($sformatf("TYPE_DISABLE reads %h during the core reset, expected 0", data));
        command = random_insert(3, staged_key(3, random_key()));
        push(command, EXPECT_ERROR, accepted);
        apb_access(1'b0, RESULT, 32'd0, data, error);
        if (error !== 1'b1)
          fail("RESULT read during a core reset completed without apb_slverr");
        read_register(STATUS, data);
      end
    join

    // QUEUE ACCESSES IN THE CLEAR
    // Made at once, so that they fall inside the clear at 0.8 ns too (256 cycles, 205 ns).
    status_accesses(4'b0101, push_refused, write_refused);
    if (!push_refused || !write_refused)
      fail($sformatf("in the clear, %0s ended in apb_slverr while STATUS showed queue accesses blocked",
                     push_refused ? "no TYPE_DISABLE write" : write_refused ? "no push" : "neither a push nor a TYPE_DISABLE write"));
    read_register(TYPE_DISABLE, data);

    // and once STATUS shows the clear over
    data[8] = 1'b1;
    for (int polls = 0; polls < 100 && data[8]; polls++)
      read_register(STATUS, data);
    if (data[8])
      fail("STATUS[8] still set after 100 reads in the clear");
    status_accesses(4'b0110, push_refused, write_refused);
    read_register(TYPE_DISABLE, data);
    drain();
    await_core_run();

    // after the clear
    expect_status(0, 0);
    expect_irq_status(2'b10);
    write_register(IRQ_STATUS, 32'h2);
    pclk_wait(3);
    expect_irq_status(2'b00);
    read_register(TYPE_DISABLE, data);
    read_register(CMD_DST, data);
    read_register(CMD_SRC, data);
    read_register(CMD_VNI, data);
    read_register(CMD_FIELDS, data);
    focus_percent = 40;
    sweep_pools();

    // walks start again from the LFSR seed
    pool1.delete();
    pool2.delete();
    pool3.delete();
    populate(12);
    region = make_region(3, 3, 3);
    fill_region_to(region, 14);
    drain();
    sweep_pools();

    reset_edge();
    pool1.delete();
    pool2.delete();
    pool3.delete();
    populate(8);
    drain();
    sweep_pools();
  endtask

  // APB RESET
  task automatic run_apb_reset();
    region_t   region;
    command_t  command;
    command_t  first;
    command_t  second;
    bit        found;
    bit        accepted;
    bit [31:0] data;
    bit        error;
    bit [1:0]  tunnel;
    int        keep;
    int        steals_at_push;
    int        masked_before;

    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 70;
    populate(20);
    load_regions(2, 5, MAX_MOVES, 100, region, command, found);
    if (!found) begin
      fail("no insertion with 8 moves found");
      return;
    end

    // a record left unread
    first = random_insert(3, staged_key(3, random_key()));
    push(first, EXPECT_OK, accepted);
    poll_status(-1, 1, 50);

    // the long insertion, then a delete of its key queued behind it
    focus_on_walk(model.plan(command), command);
    focus_percent = 70;
    tunnel = common_type(focus);
    write_types(4'd1 << tunnel);
    steals_at_push = steals;
    push(command, EXPECT_OK, accepted);
    keep = last_seq;
    poll_status(0, -1, 20);
    second = command;
    second.deletion = 1'b1;
    push(second, EXPECT_OK, accepted);
    if (steals - steals_at_push > 12)
      fail($sformatf("the long insertion took %0d slots before the APB reset and may be over; the test needs it in flight",
                     steals - steals_at_push));
    masked_before = masked_count(tunnel);
    apb_reset_pulse(keep, 50.3);
    if (masked_count(tunnel) == masked_before)
      fail($sformatf("no hit of disabled type %0d was seen masked during the APB reset", tunnel));

    // a write and its read-back in the first cycle after presetn rises
    write_register(CMD_DST, 32'h5A5A_0FF0);
    read_register(CMD_DST, data);
    read_register(CMD_SRC, data);
    read_register(CMD_VNI, data);
    read_register(CMD_FIELDS, data);
    expect_irq_status(2'b00);
    expect_status(0, 0);
    apb_access(1'b0, RESULT, 32'd0, data, error);
    if (error !== 1'b1)
      fail($sformatf("RESULT read after the APB reset gave %h; both queues should be empty", data));

    // the next record is the next command's, and the long insertion is complete
    command = random_insert(3, staged_key(3, random_key()));
    submit(command);
    drain();
    sweep_keys(focus);
    focus_percent = 0;
    sweep_pools();

    // the shortest APB reset, then TYPE_DISABLE read in the first cycle after presetn rises
    apb_reset_pulse(last_seq, 30.3);
    read_register(TYPE_DISABLE, data);
    sweep_pools();
    write_types(4'd0);
    sweep_pools();
  endtask

  // APB ERRORS
  task automatic run_apb_errors();
    bit [11:0] unmapped [$];
    bit [11:0] misaligned [$];
    command_t  command;
    bit [31:0] data;
    bit        accepted;
    bit        error;
    bit        taken;
    int        pushed;

    power_up();
    traffic = TRAFFIC_SPARSE;
    traffic_percent = 50;
    hit_percent = 50;

    // READ-WRITE REGISTERS
    write_register(CMD_DST, software_random());
    write_register(CMD_SRC, software_random());
    write_register(CMD_VNI, software_random());
    write_register(CMD_FIELDS, 32'hFFFF_FFFF);
    write_register(TYPE_DISABLE, 32'hFFFF_FFF6);
    for (bit [11:0] address = CMD_DST; address <= TYPE_DISABLE; address += 4)
      read_register(address, data, address == RESULT ? EXPECT_ERROR : EXPECT_OK);
    write_register(TYPE_DISABLE, 32'h5A5A_5A50);
    read_register(TYPE_DISABLE, data);
    write_register(TYPE_DISABLE, 32'h8000_0009);
    write_register(CMD_FIELDS, software_random());
    read_register(CMD_FIELDS, data);
    write_register(IRQ_STATUS, 32'hFFFF_FFFF);
    expect_irq_status(2'b00);

    // UNMAPPED AND MISALIGNED
    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h400, 12'h410, 12'h414, 12'h41C, 12'h424, 12'h800, 12'h810, 12'h824, 12'hFFC};
    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h011, 12'h013, 12'h015, 12'h01A, 12'h01D, 12'h021,
                   12'h025, 12'h026, 12'h027};
    foreach (unmapped[i]) begin
      read_register(unmapped[i], data, EXPECT_ERROR);
      write_register(unmapped[i], {20'd0, 8'h5A, 4'h1} | software_random(), EXPECT_ERROR);
    end
    foreach (misaligned[i]) begin
      read_register(misaligned[i], data, EXPECT_ERROR);
      write_register(misaligned[i], 32'hFFFF_FFFF, EXPECT_ERROR);
    end
    for (bit [11:0] address = CMD_DST; address <= TYPE_DISABLE; address += 4)
      if (address != RESULT)
        read_register(address, data);
    pclk_wait(4);
    expect_status(0, 0);

    // READ-ONLY REGISTERS
    command = random_insert(3, staged_key(3, random_key()));
    push(command, EXPECT_OK, accepted);
    poll_status(0, 1, 50);
    write_register(RESULT, 32'hFFFF_FFFF, EXPECT_ERROR);
    write_register(STATUS, 32'hFFFF_FFFF, EXPECT_ERROR);
    write_register(INFO, 32'hFFFF_FFFF, EXPECT_ERROR);
    expect_status(0, 1);
    read_register(INFO, data);
    drain();

    // EMPTY RESULT QUEUE
    apb_access(1'b0, RESULT, 32'd0, data, error);
    if (error !== 1'b1)
      fail($sformatf("read of an empty result queue gave %h without apb_slverr", data));

    // FULL QUEUES
    // 8 records fill the result queue, the next command waits in the engine or the queue,
    // and pushes go on until the insertion queue is full
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      command = random_insert(3, staged_key(3, random_key()));
      push(command, EXPECT_OK, accepted);
    end
    poll_status(0, QUEUE_DEPTH, 100);
    command = random_insert(3, staged_key(3, random_key()));
    push(command, EXPECT_OK, accepted);
    taken = 1'b0;
    for (int i = 0; i < 40 && !taken; i++) begin
      read_register(STATUS, data);
      taken = data[3:0] == 0;
    end
    $display("with the result queue full the engine %s the ninth command", taken ? "took" : "left");
    pushed = 0;
    for (int i = 0; i < (taken ? QUEUE_DEPTH : QUEUE_DEPTH - 1); i++) begin
      command = random_insert(3, staged_key(3, random_key()));
      push(command, EXPECT_OK, accepted);
      pushed++;
    end
    command = random_insert(3, staged_key(3, random_key()));
    push(command, EXPECT_ERROR, accepted);
    pclk_wait(6);
    expect_status(QUEUE_DEPTH, QUEUE_DEPTH);
    drain();
    apb_access(1'b0, RESULT, 32'd0, data, error);
    if (error !== 1'b1)
      fail($sformatf("result read after all records gave %h without apb_slverr", data));
    pclk_wait(6);
    expect_status(0, 0);
    traffic = TRAFFIC_FULL;
    sweep_pools();
    write_register(TYPE_DISABLE, 32'h0);
    sweep_pools();
  endtask

  // QUEUE LEVELS
  // Both fill levels in STATUS, checked at rest after every step, while the pointers wrap.
  task automatic queue_levels();
    command_t command;
    bit [31:0] data;
    bit        accepted;
    bit        got;
    bit        taken;
    int        total;
    int        completed;
    int        queued;
    traffic = TRAFFIC_SPARSE;
    traffic_percent = 60;
    hit_percent = 50;

    // results waiting, 1 to 8 at a time
    for (int count = 1; count <= QUEUE_DEPTH; count++) begin
      for (int i = 0; i < count; i++) begin
        command = random_insert(3, staged_key(3, random_key()));
        push(command, EXPECT_OK, accepted);
      end
      poll_status(0, count, 100);
      pclk_wait(4);
      expect_status(0, count);
      drain();
      pclk_wait(4);
      expect_status(0, 0);
    end

    // commands queued behind a full result queue, then drained one record at a time
    for (int i = 0; i < QUEUE_DEPTH + 1; i++) begin
      command = random_insert(3, staged_key(3, random_key()));
      push(command, EXPECT_OK, accepted);
    end
    poll_status(-1, QUEUE_DEPTH, 100);
    taken = 1'b0;
    for (int i = 0; i < 40 && !taken; i++) begin
      read_register(STATUS, data);
      taken = data[3:0] == 0;
    end
    total = QUEUE_DEPTH + 1;
    for (int i = 0; i < (taken ? QUEUE_DEPTH : QUEUE_DEPTH - 1); i++) begin
      command = random_insert(3, staged_key(3, random_key()));
      push(command, EXPECT_OK, accepted);
      total++;
      pclk_wait(6);
      expect_status(taken ? i + 1 : i + 2, QUEUE_DEPTH);
    end
    for (int read = 1; read <= total; read++) begin
      read_result(got);
      if (!got)
        fail("result read from a full result queue ended in apb_slverr");
      completed = read + QUEUE_DEPTH < total ? read + QUEUE_DEPTH : total;
      queued = total - completed;
      if (taken && queued > 0)
        queued--;
      clk_wait(120);
      pclk_wait(6);
      expect_status(queued, completed - read);
    end
    traffic = TRAFFIC_FULL;
    sweep_pools();
  endtask

  // SPARSE KEYS
  // Keys in some cycles only, so engine operations fall next to lookups in every pattern.
  task automatic run_sparse();
    region_t  regions [3];
    command_t command;
    int       rates [4];
    power_up();
    traffic = TRAFFIC_SPARSE;
    hit_percent = 80;
    rates = '{35, 50, 10, 90};
    populate(30);
    drain();
    regions[0] = make_region(1, 3, 3);
    regions[1] = make_region(2, 4, 4);
    regions[2] = make_region(3, 3, 3);
    for (int i = 0; i < 36; i++) begin
      traffic_percent = rates[i % 4];
      if (find_walk(regions[i % 3], 1, MAX_MOVES, 100, command)) begin
        focus_on_walk(model.plan(command), command);
        focus_percent = 80;
      end else begin
        command = random_insert(regions[i % 3].tier, region_key(regions[i % 3]));
        focus_percent = 0;
      end
      submit(command);
      await_record();
    end
    focus_percent = 0;
    traffic = TRAFFIC_FULL;
    sweep_pools();
  endtask

  // BOTH RESETS
  // An APB reset inside a core reset: presetn rises first, so the pclk side sees the core reset.
  task automatic run_both_resets();
    region_t  region;
    command_t  command;
    bit        found;
    bit        accepted;
    bit [31:0] data;
    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 60;
    populate(16);
    load_regions(2, 5, 4, 60, region, command, found);
    if (!found) begin
      fail("no insertion with 4 moves found");
      return;
    end
    write_types(4'b1100);
    push(command, EXPECT_OK, accepted);
    clk_wait(30);
    fork
      core_reset_pulse(300.3, 1'b0);
      begin
        pclk_wait(8);
        apb_reset_pulse(last_seq, 60.3);
        irq_may[1] = 1'b1;
        pclk_wait(5);
        irq_must[1] = 1'b1;
      end
    join
    await_core_run();
    expect_status(0, 0);
    expect_irq_status(2'b10);
    write_register(IRQ_STATUS, 32'h2);
    pclk_wait(3);
    expect_irq_status(2'b00);
    read_register(CMD_DST, data);
    read_register(TYPE_DISABLE, data);
    sweep_pools();

    // a second core reset during the clear, both of the shortest length
    core_reset_pulse(30.3, 1'b0);
    clk_wait(100);
    if (core_phase != CORE_CLEAR)
      fail("the clear was over 100 cycles after rst_n rose");
    core_reset_pulse(30.3, 1'b0);
    await_core_run();
    expect_status(0, 0);
    expect_irq_status(2'b10);
    write_register(IRQ_STATUS, 32'h2);
    pclk_wait(3);
    expect_irq_status(2'b00);

    // the shortest APB reset with a record waiting
    pool1.delete();
    pool2.delete();
    pool3.delete();
    populate(6);
    drain();
    command = random_insert(3, staged_key(3, random_key()));
    push(command, EXPECT_OK, accepted);
    poll_status(0, 1, 50);
    apb_reset_pulse(last_seq, 30.3);

    // a TYPE_DISABLE write in the first cycle after presetn rises takes effect
    write_types(4'b0101);
    expect_status(0, 0);
    populate(12);
    drain();
    pclk_wait(4);
    expect_status(0, 0);
    sweep_pools();
    read_register(TYPE_DISABLE, data);
    write_types(4'd0);
    sweep_pools();

    // a core reset inside an APB reset still clears TYPE_DISABLE
    write_types(4'b1011);
    drain();
    fork
      apb_reset_pulse(last_seq, 200.3);
      begin
        pclk_wait(4);
        core_reset_pulse(40.3, 1'b0);
      end
    join
    await_core_run();
    read_register(TYPE_DISABLE, data);
    if (data !== 32'd0)
      fail($sformatf("TYPE_DISABLE reads %h after a core reset inside an APB reset, expected 0", data));
    read_register(IRQ_STATUS, data);
    write_register(IRQ_STATUS, 32'h3);
    pclk_wait(3);
    expect_irq_status(2'b00);
    pool1.delete();
    pool2.delete();
    pool3.delete();
    populate(8);
    drain();
    sweep_pools();
  endtask

  // CLEAR OF EVERY BUCKET
  // One tier-2 entry in every bucket of both tables, then a core reset and a second one
  // during the clear. Table 1 is reached through table-0 bucket full_bucket, which is made
  // full first, so that keys on it are placed in table 1 without a walk. Only dst differs
  // between the keys, to keep the staging writes short.
  task automatic place_in_bucket(key_t base, int side, bit [7:0] bucket0, bit [7:0] bucket1, ref key_t lookups [$]);
    key_t placed;
    if (!table_model::place_key(2, base, bucket0, bucket1, software_random(), placed))
      fail($sformatf("no tier-2 key on buckets %h and %h", bucket0, bucket1));
    submit_quiet(random_insert(2, placed));
    if (last_plan.outcome != INSERTED || last_plan.moves != 0 || last_plan.target.table_id != side[0])
      fail($sformatf("reference placed the key on buckets %h and %h with outcome %0d and %0d moves in table %0d",
                     bucket0, bucket1, last_plan.outcome, last_plan.moves, last_plan.target.table_id));
    lookups.push_back(any_lookup(2, placed));
  endtask

  task automatic place_every_bucket(key_t base, bit [7:0] full_bucket, ref key_t lookups [$]);
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      place_in_bucket(base, 0, 8'(bucket), software_random(), lookups);
    place_in_bucket(base, 0, full_bucket, software_random(), lookups);
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      place_in_bucket(base, 1, full_bucket, 8'(bucket), lookups);
    drain();
  endtask

  task automatic run_clear();
    key_t      lookups [$];
    bit [31:0] data;
    int        empty;

    power_up();
    traffic = TRAFFIC_FULL;
    hit_percent = 60;
    place_every_bucket(staged_key(2, random_key()), software_random(), lookups);
    empty = 0;
    for (int side = 0; side < 2; side++)
      for (int bucket = 0; bucket < BUCKETS; bucket++)
        if (!model.slots[2][side][bucket][0].valid)
          empty++;
    if (empty != 0)
      fail($sformatf("%0d tier-2 buckets left empty by the fill", empty));
    sweep_keys(lookups);
    write_types(4'b0110);
    sweep_keys(lookups);

    // core reset, and another during the clear, each followed at once by a TYPE_DISABLE access
    core_reset_pulse(40.3, 1'b0, ACCESS_WRITE);
    clk_wait(100);
    if (core_phase != CORE_CLEAR)
      fail("the clear was over 100 cycles after rst_n rose");
    write_types(4'b1001, EXPECT_ERROR);
    read_register(TYPE_DISABLE, data);
    if (data !== 32'd0)
      fail($sformatf("TYPE_DISABLE reads %h during the clear, expected 0", data));
    if (core_phase != CORE_CLEAR)
      fail("the clear was over before the second core reset");
    core_reset_pulse(30.3, 1'b0, ACCESS_READ);
    await_core_run();
    read_register(TYPE_DISABLE, data);
    expect_status(0, 0);
    expect_irq_status(2'b10);
    write_register(IRQ_STATUS, 32'h2);
    pclk_wait(3);
    expect_irq_status(2'b00);
    read_register(CMD_FIELDS, data);

    // every entry is gone, and the table fills again
    sweep_keys(lookups);
    populate(16);
    drain();
    sweep_pools();
  endtask
