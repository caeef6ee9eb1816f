diff -ruN a/tb/tb_lehigh_ttd.sv b/tb/tb_lehigh_ttd.sv
--- a/tb/tb_lehigh_ttd.sv
+++ b/tb/tb_lehigh_ttd.sv
@@ -12,12 +12,17 @@
   localparam bit [11:0] STATUS = 12'h018;
   localparam bit [11:0] IRQ_STATUS = 12'h01C;
   localparam bit [11:0] INFO = 12'h020;
+  localparam bit [11:0] TYPE_DISABLE = 12'h024;
   localparam bit [31:0] FIELDS_MASK = 32'h0FFF_0333;
   localparam bit [31:0] INFO_VALUE = {20'd0, 4'd8, 4'd0, 4'(TIER1_SLOTS)};
 
   localparam int EXPECT_OK = 0;
   localparam int EXPECT_ERROR = 1;
 
+  localparam int ACCESS_NONE = 0;
+  localparam int ACCESS_READ = 1;
+  localparam int ACCESS_WRITE = 2;
+
   localparam int QUEUE_DEPTH = 8;
   localparam int CLEAR_CYCLES = 256;
   localparam int READY_LIMIT = 400;
@@ -213,6 +218,24 @@
   key_t pool2 [$];
   key_t pool3 [$];
 
+  // TYPE DISABLE STATE
+  type_setting types;                   // the bits as the lookups see them
+  bit [3:0]    type_register = 4'd0;    // what a read must return
+  bit [3:0]    type_held = 4'd0;        // what a read shows until the core reset clears it
+  int          clear_base = 0;          // pclk edges up to the last fall of rst_n
+  int          clear_first = 0;         // pclk edges at which that reset can have set STATUS[8]
+  int          clear_last = 0;          // and cleared the register, narrowed by every access
+  bit          clear_fresh = 1'b0;      // STATUS[8] was clear at that fall
+  int          next_first = 1;          // the same span for the next fall, from its base
+  int          next_last = 4;
+  int          window_edge = -100;      // clk edges up to the last write's P
+  bit [3:0]    window_after = 4'd0;
+  int          shown_edge [4][16];      // recent decisions that showed their type's bit, by edge modulo 16
+  bit          shown_set [4][16];
+  int          masked [4][4];           // hits shown as misses, by type and tier
+  int          disabled_checked = 0;
+  int          last_key_cycle = 0;
+
   function automatic void add_to_pool(int tier, key_t key);
     if (tier == 1)
       pool1.push_back(key);
@@ -324,11 +347,13 @@
   typedef struct packed {
     bit [31:0]        due;
     bit [15:0]        tag;
+    bit [1:0]         tunnel;
     bit [4:0]         count;
     decision_t [15:0] options;
   } expected_t;
 
   traffic_t  traffic = TRAFFIC_OFF;
+  int        traffic_start = 0;   // no key is offered before this edge count
   int        traffic_percent = 50;
   int        hit_percent = 60;
   int        focus_percent = 0;
@@ -377,6 +402,7 @@
     entry = '0;
     entry.due = due;
     entry.tag = tag;
+    entry.tunnel = key.tunnel;
     for (int t = 0; t < 3; t++) begin
       tkey = tier_key(t + 1, key);
       values[t][0] = model.value(t + 1, tkey);
@@ -436,12 +462,16 @@
     decision_t seen;
     bit        allowed;
     bit        exempt;
+    bit        may_miss;
+    bit [1:0]  disable_bit;
+    string     expectation;
 
     if ($isunknown({dec_valid, dec_tag, dec_action, dec_vrf, dec_tier})) begin
       fail($sformatf("decision outputs unknown: valid %b tag %h action %b vrf %h tier %b",
                      dec_valid, dec_tag, dec_action, dec_vrf, dec_tier));
       return;
     end
+    types.settle(cycle);
     while (expected.size() > 0 && expected[0].due < cycle) begin
       fail($sformatf("decision for tag %h due in cycle %0d never came", expected[0].tag, expected[0].due));
       void'(expected.pop_front());
@@ -457,13 +487,38 @@
       seen.action = dec_action;
       seen.vrf = dec_vrf;
       seen.tier = dec_tier;
+
+      // a type whose bit is set gets the decision of a miss
+      disable_bit = types.seen_by(entry.tunnel, cycle);
       allowed = 1'b0;
-      for (int i = 0; i < entry.count; i++)
-        if (entry.options[i] == seen)
+      may_miss = 1'b0;
+      for (int i = 0; i < entry.count; i++) begin
+        if (disable_bit[0] && entry.options[i] == seen)
           allowed = 1'b1;
-      if (!allowed)
-        fail($sformatf("tag %h decided tier %0d action %0d vrf %h, expected%s",
-                       entry.tag, dec_tier, dec_action, dec_vrf, show_options(entry)));
+        if (entry.options[i] == '0)
+          may_miss = 1'b1;
+      end
+      if (disable_bit[1] && seen == '0)
+        allowed = 1'b1;
+      if (!allowed) begin
+        expectation = show_options(entry);
+        if (disable_bit == 2'b10)
+          expectation = " a miss, its type being disabled";
+        else if (disable_bit == 2'b11)
+          expectation = {expectation, " or a miss, its type's bit changing over"};
+        fail($sformatf("tag %h of type %0d decided tier %0d action %0d vrf %h, expected%s",
+                       entry.tag, entry.tunnel, dec_tier, dec_action, dec_vrf, expectation));
+      end
+      if (disable_bit == 2'b10)
+        disabled_checked++;
+
+      // a decision that can only hit shows which value of its type's bit it used
+      if (!may_miss && allowed) begin
+        if (seen == '0)
+          masked[entry.tunnel][entry.options[0].tier]++;
+        shown_edge[entry.tunnel][cycle % 16] = cycle;
+        shown_set[entry.tunnel][cycle % 16] = seen == '0;
+      end
       lookups_checked++;
     end else begin
       // the fields of D may take one more edge than dec_valid to reset
@@ -598,6 +653,8 @@
       default:
         offer = 1'b0;
     endcase
+    if (cycle < traffic_start)
+      offer = 1'b0;
     if (offer && sweep.size() > 0)
       offered = sweep[0];
     else if (!(offer && key_valid === 1'b1 && !key_taken && traffic_random() % 2 == 0))
@@ -648,6 +705,7 @@
     key_taken = key_valid === 1'b1 && ready;
     if (key_taken) begin
       accepted_total++;
+      last_key_cycle = cycle + 1;
       streak++;
       if (sweep.size() > 0 && offered == sweep[0])
         void'(sweep.pop_front());
@@ -670,6 +728,8 @@
   apb_request_t apb_requests [$];
   bit [31:0]    apb_result_data [16];
   bit           apb_result_error [16];
+  int           apb_result_edge [16];   // the pclk edge that prepared the response
+  int           apb_prepared = 0;       // that edge for the access that just ended
   int           apb_issued = 0;
   int           apb_completed = 0;
 
@@ -706,12 +766,68 @@
       end
       apb_result_data[apb_completed % 16] = apb_rdata;
       apb_result_error[apb_completed % 16] = apb_slverr;
+      apb_result_edge[apb_completed % 16] = pclk_edges;
       @(posedge pclk);
+      if (request.write && request.address == TYPE_DISABLE && apb_result_error[apb_completed % 16] === 1'b0)
+        type_written(request.data[3:0], apb_result_edge[apb_completed % 16]);
       apb_completed++;
     end
   end
 
 
+  // The write completes at this pclk edge, P, one edge after the one that prepared it.
+  // Around a core reset it holds only until the clear, and has no effect from the edge
+  // of the clear on.
+  function automatic void type_written(bit [3:0] value, int prepared);
+    window_edge = cycle;
+    window_after = value;
+    types.change(cycle, value);
+    if (prepared + 1 <= clear_last)
+      type_held = value;
+    else if (prepared > clear_last)
+      type_register = value;
+  endfunction
+
+  // An access prepared at pclk edge prepared saw the core reset's clear if it came at
+  // prepared - 1 or earlier. Every such sighting must fit those before it.
+  function automatic void clear_seen(int prepared, bit cleared, string source);
+    if (prepared > clear_last + 1)
+      return;
+    if (cleared && prepared - 1 < clear_last)
+      clear_last = prepared - 1;
+    if (!cleared && prepared > clear_first)
+      clear_first = prepared;
+    if (clear_first > clear_last)
+      fail($sformatf("%s prepared at pclk edge %0d after the fall of rst_n shows the clear %s, against earlier accesses",
+                     source, prepared - clear_base, cleared ? "done" : "not yet done"));
+  endfunction
+
+  function automatic void check_type_read(bit [31:0] data, int prepared);
+    bit [31:0] held;
+    held = {28'd0, type_held};
+    if (prepared - 1 >= clear_last) begin
+      if (data !== {28'd0, type_register})
+        fail($sformatf("TYPE_DISABLE reads %h, expected %h", data, type_register));
+    end else if (prepared - 1 < clear_first) begin
+      if (data !== held)
+        fail($sformatf("TYPE_DISABLE reads %h before the core reset can have cleared it, expected %h", data, held));
+    end else if (held == 32'd0 || (data !== held && data !== 32'd0)) begin
+      if (data !== 32'd0)
+        fail($sformatf("TYPE_DISABLE reads %h as the core reset clears it, expected %h or 0", data, held));
+    end else begin
+      clear_seen(prepared, data === 32'd0, "TYPE_DISABLE read");
+    end
+  endfunction
+
+  // the bit used by the decision of a type registered at c<offset> of the last write: 2'b01 old, 2'b10 new
+  function automatic bit [1:0] window_use(bit [1:0] tunnel, int offset);
+    int edge_count;
+    edge_count = window_edge + offset;
+    if (offset < 0 || offset > 11 || shown_edge[tunnel][edge_count % 16] != edge_count)
+      return 2'b00;
+    return shown_set[tunnel][edge_count % 16] == window_after[tunnel] ? 2'b10 : 2'b01;
+  endfunction
+
   // APB MONITOR
   function automatic void apb_monitor();
     bit access;
@@ -786,6 +902,7 @@
       wait (apb_completed > ticket);
       read_data = apb_result_data[ticket % 16];
       error = apb_result_error[ticket % 16];
+      apb_prepared = apb_result_edge[ticket % 16];
       if (error === 1'b1 && read_data !== 32'd0)
         fail($sformatf("access to %h ended in apb_slverr with apb_rdata %h, not 0", address, read_data));
     endtask
@@ -798,6 +915,10 @@
         fail($sformatf("write of %h to %h ended in apb_slverr", data, address));
       if (expect_error == EXPECT_ERROR && error !== 1'b1)
         fail($sformatf("write of %h to %h completed without apb_slverr", data, address));
+      if (address == TYPE_DISABLE && block == BLOCK_MUST && apb_prepared - 1 >= clear_last && error !== 1'b1)
+        fail($sformatf("write of %h to TYPE_DISABLE accepted while queue accesses are blocked", data));
+      if (address == TYPE_DISABLE && clear_fresh && error !== 1'bx)
+        clear_seen(apb_prepared, error, "TYPE_DISABLE write");
       if (error === 1'b0 && address <= CMD_FIELDS && address[1:0] == 2'b00)
         shadow[address[3:2]] = address == CMD_FIELDS ? data & FIELDS_MASK : data;
       if (error === 1'b0 && address == IRQ_STATUS)
@@ -812,10 +933,10 @@
       if (expect_error == EXPECT_ERROR && error !== 1'b1)
         fail($sformatf("read of %h completed without apb_slverr (data %h)", address, data));
       if (error === 1'b0)
-        check_read(address, data);
+        check_read(address, data, apb_prepared);
     endtask
 
-    function automatic void check_read(bit [11:0] address, bit [31:0] data);
+    function automatic void check_read(bit [11:0] address, bit [31:0] data, int prepared);
       case (address)
         CMD_DST, CMD_SRC, CMD_VNI, CMD_FIELDS:
           if (data !== shadow[address[3:2]])
@@ -826,15 +947,19 @@
         INFO:
           if (data !== INFO_VALUE)
             fail($sformatf("INFO reads %h, expected %h", data, INFO_VALUE));
+        TYPE_DISABLE:
+          check_type_read(data, prepared);
         STATUS: begin
           if (data[31:9] !== '0)
             fail($sformatf("STATUS reads %h with unused bits set", data));
           if (data[3:0] > QUEUE_DEPTH || data[7:4] > QUEUE_DEPTH)
             fail($sformatf("STATUS reads %h, a queue level above 8", data));
-          if (block == BLOCK_MUST && data[8] !== 1'b1)
+          if (block == BLOCK_MUST && prepared - 1 >= clear_last && data[8] !== 1'b1)
             fail("STATUS[8] clear while queue accesses must be blocked");
           if (block == BLOCK_NONE && data[8] !== 1'b0)
             fail("STATUS[8] set with no core reset or clear");
+          if (clear_fresh && data[8] !== 1'bx)
+            clear_seen(prepared, data[8], "STATUS read");
         end
         IRQ_STATUS: begin
           if (data[31:2] !== '0)
@@ -1189,22 +1314,37 @@
 
   // RESETS
   // Core reset alone: the table is cleared afterwards, so the model starts again empty.
-  task automatic core_reset_pulse(real low_ns, bit access_after);
+  // A pclk_delay of 0 or more lets rst_n fall at a fixed point of the pclk cycle.
+  task automatic core_reset_pulse(real low_ns, bit access_after, int type_access = ACCESS_NONE,
+                                  real pclk_delay = -1.0);
     bit [31:0] data;
     bit        error;
+    if (pclk_delay >= 0.0) begin
+      @(posedge pclk);
+      #(pclk_delay);
+    end
     @(posedge clk);
     #(clk_period * 0.31);
     rst_n = 1'b0;
+    clear_base = pclk_edges;
+    clear_first = clear_base + next_first;
+    clear_last = clear_base + next_last;
+    clear_fresh = block == BLOCK_NONE;
+    next_first = 1;
+    next_last = 4;
     core_fall_cycle = cycle;
     core_phase = CORE_RESET;
     while (expected.size() > 0 && expected[$].due >= core_fall_cycle + 3)
       void'(expected.pop_back());
     irq_may[1] = 1'b1;
     block = BLOCK_MAYBE;
+    type_held = type_register;
+    type_register = 4'd0;
     fork
       begin
         pclk_wait(4);
         block = BLOCK_MUST;
+        types.change(cycle, 4'd0);
         if (presetn === 1'b1) begin
           irq_must[1] = 1'b1;
           irq_settle = 2;
@@ -1231,6 +1371,17 @@
           block = BLOCK_MAYBE;
       end
     join_none
+    if (type_access == ACCESS_WRITE) begin
+      // TYPE_DISABLE in the first pclk cycle after the reset ends: still blocked by the clear
+      write_register(TYPE_DISABLE, 32'h0000_000F, EXPECT_ERROR);
+      read_register(TYPE_DISABLE, data);
+      if (data !== 32'd0)
+        fail($sformatf("TYPE_DISABLE reads %h after a write during the clear, expected 0", data));
+    end else if (type_access == ACCESS_READ) begin
+      read_register(TYPE_DISABLE, data);
+      if (data !== 32'd0)
+        fail($sformatf("TYPE_DISABLE reads %h in the first pclk cycle after rst_n rose, expected 0", data));
+    end
     if (access_after) begin
       // register access and a queue access in the first pclk cycle after the reset ends
       write_register(CMD_VNI, 32'h0BAD_F00D);
@@ -1331,6 +1482,7 @@
     irq_must = 2'b00;
     expect_irq_status(2'b00);
     read_register(INFO, data);
+    read_register(TYPE_DISABLE, data);
   endtask
 
   // FIGURES
@@ -1368,6 +1520,11 @@
     model = new();
     port = new();
     source = new();
+    types = new();
+    foreach (shown_edge[i, j])
+      shown_edge[i][j] = -1;
+    foreach (masked[i, j])
+      masked[i][j] = 0;
     for (int i = 0; i < 4; i++)
       shadow[i] = 32'd0;
     key_valid = 1'b0;
diff -ruN a/tb/tb_lehigh_ttd_tests.svh b/tb/tb_lehigh_ttd_tests.svh
--- a/tb/tb_lehigh_ttd_tests.svh
+++ b/tb/tb_lehigh_ttd_tests.svh
@@ -78,6 +78,58 @@
     return lookup_key(tier, tier_key(tier, key), random_key());
   endfunction
 
+  // TYPE DISABLE STEPS
+  // The bits above [3:0] are written at random, because the register ignores them.
+  task automatic write_types(bit [3:0] value, int expect_error = EXPECT_OK);
+    write_register(TYPE_DISABLE, (software_random() & 32'hFFFF_FFF0) | 32'(value), expect_error);
+  endtask
+
+  // edges after the last write's P at which a decision of the type told the old bit from the new
+  function automatic bit [7:0] window_edges(bit [1:0] tunnel);
+    bit [7:0] edges;
+    for (int k = 0; k < 8; k++)
+      edges[k] = window_use(tunnel, k) != 2'b00;
+    return edges;
+  endfunction
+
+  function automatic string window_text(bit [1:0] tunnel);
+    string text;
+    text = "";
+    for (int k = 0; k < 6; k++)
+      case (window_use(tunnel, k))
+        2'b01: text = {text, $sformatf(" c%0d old", k)};
+        2'b10: text = {text, $sformatf(" c%0d new", k)};
+        default: text = {text, $sformatf(" c%0d -", k)};
+      endcase
+    return text;
+  endfunction
+
+  // every edge from c1 to c4 must have been seen for the type
+  function automatic void expect_window(bit [1:0] tunnel);
+    bit [7:0] edges;
+    edges = window_edges(tunnel);
+    if (edges[4:1] != 4'hF)
+      fail($sformatf("type %0d change-over not seen at every edge from c1 to c4:%s", tunnel, window_text(tunnel)));
+  endfunction
+
+  function automatic int masked_count(bit [1:0] tunnel);
+    return masked[tunnel][1] + masked[tunnel][2] + masked[tunnel][3];
+  endfunction
+
+  // the type that most of the keys have
+  function automatic bit [1:0] common_type(key_t keys [$]);
+    int count [4];
+    bit [1:0] best;
+    count = '{0, 0, 0, 0};
+    foreach (keys[i])
+      count[keys[i].tunnel]++;
+    best = 2'd0;
+    for (int t = 1; t < 4; t++)
+      if (count[t] > count[best])
+        best = 2'(t);
+    return best;
+  endfunction
+
   // WORKLOAD
   // Insertions with known walks in tier 2, built on empty buckets. Table-0 bucket a is
   // filled with keys on (a, d), and table-1 bucket c with keys on (blocker, c), where the
@@ -415,6 +467,188 @@
     drain();
     traffic = TRAFFIC_FULL;
     sweep_pools();
+
+    type_disable();
+  endtask
+
+  // TYPE DISABLE
+  // One entry of each type in each tier, so that every lookup below hits while its type is enabled.
+  task automatic type_entries(ref key_t typed [$]);
+    key_t key;
+    for (int tunnel = 0; tunnel < 4; tunnel++)
+      for (int tier = 1; tier <= 3; tier++) begin
+        key = random_key();
+        key.tunnel = 2'(tunnel);
+        key = staged_key(tier, key);
+        submit_quiet(insert_command(tier, key, 2'(software_below(3)), software_random()));
+        typed.push_back(any_lookup(tier, key));
+      end
+    drain();
+  endtask
+
+  task automatic each_type_in_turn(key_t typed [$]);
+    traffic = TRAFFIC_FULL;
+    for (int tunnel = 0; tunnel < 4; tunnel++) begin
+      focus.delete();
+      foreach (typed[i])
+        if (typed[i].tunnel == tunnel)
+          focus.push_back(typed[i]);
+      focus_percent = 100;
+      clk_wait(12);
+      write_types(4'(1 << tunnel));
+      clk_wait(10);
+      expect_window(2'(tunnel));
+      $display("type %0d disabled:%s", tunnel, window_text(2'(tunnel)));
+
+      // other types and engine-free traffic go on around it
+      focus_percent = 50;
+      clk_wait(300);
+      focus_percent = 100;
+      write_types(4'd0);
+      clk_wait(10);
+      expect_window(2'(tunnel));
+      $display("type %0d enabled:%s", tunnel, window_text(2'(tunnel)));
+      focus_percent = 0;
+      sweep_keys(focus);
+    end
+    for (int tunnel = 0; tunnel < 4; tunnel++)
+      for (int tier = 1; tier <= 3; tier++)
+        if (masked[tunnel][tier] == 0)
+          fail($sformatf("no tier %0d hit of type %0d was seen masked", tier, tunnel));
+  endtask
+
+  // Writes that change two or more bits, until each type has been seen changing over at every
+  // edge of the window. The bits cross independently, so each type is checked on its own.
+  task automatic several_bits(key_t typed [$]);
+    bit [3:0] covered [4];
+    bit [3:0] value;
+    bit [3:0] change;
+    bit [7:0] edges;
+    bit       done;
+    int       writes;
+    covered = '{4'h0, 4'h0, 4'h0, 4'h0};
+    value = type_register;
+    focus = typed;
+    focus_percent = 100;
+    traffic = TRAFFIC_FULL;
+    done = 1'b0;
+    writes = 0;
+    while (!done && writes < 60) begin
+      change = software_random();
+      while ($countones(change) < 2)
+        change = software_random();
+      value = value ^ change;
+      write_types(value);
+      writes++;
+      clk_wait(10);
+      done = 1'b1;
+      for (int tunnel = 0; tunnel < 4; tunnel++) begin
+        edges = window_edges(2'(tunnel));
+        if (change[tunnel])
+          covered[tunnel] = covered[tunnel] | edges[4:1];
+        if (covered[tunnel] != 4'hF)
+          done = 1'b0;
+      end
+      clk_wait(software_below(6));
+    end
+    if (!done)
+      fail($sformatf("after %0d writes of several bits, edges c1 to c4 seen per type: %b %b %b %b",
+                     writes, covered[0], covered[1], covered[2], covered[3]));
+    $display("several bits: every type seen at c1 to c4 after %0d writes", writes);
+    write_types(4'd0);
+    focus_percent = 0;
+    sweep_keys(typed);
+  endtask
+
+  // The first lookup after at least 1 us without lookups or engine work, decided at c0 to c5 in
+  // turn. The APB driver starts a request at the next falling pclk edge, so a write requested
+  // at a rising edge completes two pclk cycles later.
+  task automatic after_idle(key_t typed [$]);
+    key_t     key;
+    bit [1:0] tunnel;
+    int       planned;
+    int       quiet;
+    for (int offset = 0; offset <= 5; offset++) begin
+      key = typed[(offset % 4) * 3 + offset % 3];
+      tunnel = key.tunnel;
+      traffic = TRAFFIC_OFF;
+      focus_percent = 0;
+      clk_wait(1100);
+      if (engine_busy())
+        fail("commands outstanding in the idle time");
+      @(posedge pclk);
+      planned = cycle + 2 * int'(pclk_period / clk_period);
+      traffic_start = planned + offset - 5;
+      quiet = traffic_start + 1 - last_key_cycle;
+      if (real'(quiet) * clk_period < 1000.0)
+        fail($sformatf("only %0d cycles without lookups before the first key", quiet));
+      sweep.push_back(key);
+      traffic = TRAFFIC_FULL;
+      write_types(type_register ^ (4'd1 << tunnel));
+      if (window_edge != planned)
+        fail($sformatf("TYPE_DISABLE write completed after clk edge %0d, planned after %0d", window_edge, planned));
+      clk_wait(12);
+      if (window_use(tunnel, offset) == 2'b00)
+        fail($sformatf("first lookup after %0d idle cycles not decided at c%0d", quiet, offset));
+      $display("after %0d idle cycles, type %0d set to %0d, first decision at c%0d:%s", quiet, tunnel,
+               type_register[tunnel], offset, window_text(tunnel));
+      traffic_start = 0;
+    end
+    write_types(4'd0);
+    sweep_keys(typed);
+  endtask
+
+  // Engine commands, moves included, with every type disabled; afterwards the entries hit again.
+  task automatic engine_while_disabled(key_t typed [$]);
+    region_t  region;
+    command_t command;
+    key_t     moved [$];
+    bit       found;
+    int       checked;
+    traffic = TRAFFIC_FULL;
+    focus = typed;
+    focus_percent = 30;
+    write_types(4'hF);
+    checked = disabled_checked;
+    region = make_region(2, 4, 4);
+    load_region(region, 3, 60, command, found);
+    if (!found) begin
+      fail("no insertion with 3 moves found");
+      return;
+    end
+    focus_on_walk(model.plan(command), command);
+    moved = focus;
+    focus_percent = 80;
+    submit(command);
+    if (last_plan.moves != 3)
+      fail("walk with every type disabled is not 3 moves");
+    drain();
+    submit_quiet(insert_command(2, moved[1], 2'd2, 12'h5A5));
+    submit_quiet(delete_command(2, moved[2]));
+    submit_quiet(delete_command(1, typed[3]));
+    submit_quiet(insert_command(1, typed[3], 2'd1, 12'h0C3));
+    submit_quiet(insert_command(3, typed[8], 2'd2, 12'h3C0));
+    submit_quiet(delete_command(3, typed[11]));
+    drain();
+    focus_percent = 0;
+    sweep_keys(moved);
+    sweep_keys(typed);
+    if (disabled_checked == checked)
+      fail("no decision checked with every type disabled");
+    write_types(4'd0);
+    clk_wait(8);
+    sweep_keys(moved);
+    sweep_keys(typed);
+  endtask
+
+  task automatic type_disable();
+    key_t typed [$];
+    type_entries(typed);
+    each_type_in_turn(typed);
+    several_bits(typed);
+    after_idle(typed);
+    engine_while_disabled(typed);
+    $display("type disable: %0d decisions of disabled types checked", disabled_checked);
   endtask
 
   // COLLIDING KEYS
@@ -558,6 +792,93 @@
   endtask
 
   // CORE RESET
+  // Reads prepared at pclk edges base + offset, base + offset + 2 and so on, back to back
+  task automatic reads_from(int base, int offset, bit [11:0] addresses [$]);
+    bit [31:0] data;
+    wait (pclk_edges >= base + offset - 1);
+    if (pclk_edges != base + offset - 1)
+      fail($sformatf("reads planned from pclk edge %0d start after %0d", base + offset, pclk_edges + 1));
+    foreach (addresses[i])
+      read_register(addresses[i], data);
+  endtask
+
+  // A core reset whose rst_n falls 2 ns into the pclk cycle after base, so at the same
+  // point as every other reset made here. The reads start at base + offset.
+  task automatic reset_at_edge(int offset, bit [11:0] addresses [$]);
+    int base;
+    base = pclk_edges;
+    wait (pclk_edges > base);
+    base = pclk_edges + 1;
+    fork
+      reads_from(base, offset, addresses);
+      core_reset_pulse(40.3, 1'b0, ACCESS_NONE, 2.0);
+    join
+    if (clear_base != base)
+      fail($sformatf("rst_n fell after pclk edge %0d, planned after %0d", clear_base, base));
+    await_core_run();
+  endtask
+
+  // The clear of TYPE_DISABLE at the edge S at which STATUS[8] is set. Resets that fall at
+  // the same point of the pclk cycle set it at the same edge, so STATUS reads in two of them
+  // find S, and the next two read the register on each side of S and end a write at S.
+  task automatic reset_edge();
+    bit [11:0] addresses [$];
+    bit [31:0] data;
+    int        edge_offset;
+    int        base;
+
+    write_types(4'b0110);
+    addresses = '{STATUS, STATUS, STATUS, STATUS};
+    reset_at_edge(0, addresses);
+    next_first = clear_first - clear_base;
+    next_last = clear_last - clear_base;
+    write_types(4'b0110);
+    addresses = '{STATUS, STATUS, STATUS};
+    reset_at_edge(1, addresses);
+    if (clear_first != clear_last) begin
+      fail($sformatf("STATUS[8] set at pclk edge %0d to %0d after the fall of rst_n, not found exactly",
+                     clear_first - clear_base, clear_last - clear_base));
+      return;
+    end
+    edge_offset = clear_first - clear_base;
+    $display("STATUS[8] set at pclk edge %0d after the fall of rst_n", edge_offset);
+
+    // the register holds its value up to S
+    write_types(4'b1100);
+    next_first = edge_offset;
+    next_last = edge_offset;
+    addresses = '{TYPE_DISABLE, STATUS};
+    reset_at_edge(edge_offset, addresses);
+
+    // a write whose access phase ends at S ends OKAY and is lost in the clear
+    write_types(4'b0011);
+    next_first = edge_offset;
+    next_last = edge_offset;
+    base = pclk_edges;
+    wait (pclk_edges > base);
+    base = pclk_edges + 1;
+    fork
+      begin
+        wait (pclk_edges >= base + edge_offset - 2);
+        write_types(4'b1001);
+        if (apb_prepared != base + edge_offset - 1)
+          fail($sformatf("TYPE_DISABLE write ended at pclk edge %0d after the fall of rst_n, planned at %0d",
+                         apb_prepared + 1 - base, edge_offset));
+        read_register(TYPE_DISABLE, data);
+        if (data !== 32'd0)
+          fail($sformatf("TYPE_DISABLE reads %h after a write that ended as STATUS[8] was set", data));
+        read_register(STATUS, data);
+      end
+      core_reset_pulse(40.3, 1'b0, ACCESS_NONE, 2.0);
+    join
+    await_core_run();
+    read_register(TYPE_DISABLE, data);
+    expect_status(0, 0);
+    write_register(IRQ_STATUS, 32'h2);
+    pclk_wait(3);
+    expect_irq_status(2'b00);
+  endtask
+
   task automatic run_core_reset();
     region_t   region;
     command_t  command;
@@ -578,6 +899,7 @@
     end
     focus_on_walk(model.plan(command), command);
     focus_percent = 70;
+    write_types(4'b1010);
     push(command, EXPECT_OK, accepted);
     clk_wait(60);
 
@@ -586,6 +908,10 @@
       core_reset_pulse(120.3, 1'b1);
       begin
         pclk_wait(5);
+        write_types(4'b0101, EXPECT_ERROR);
+        read_register(TYPE_DISABLE, data);
+        if (data !== 32'd0)
+          fail($sformatf("TYPE_DISABLE reads %h during the core reset, expected 0", data));
         command = random_insert(3, staged_key(3, random_key()));
         push(command, EXPECT_ERROR, accepted);
         apb_access(1'b0, RESULT, 32'd0, data, error);
@@ -606,6 +932,7 @@
     write_register(IRQ_STATUS, 32'h2);
     pclk_wait(3);
     expect_irq_status(2'b00);
+    read_register(TYPE_DISABLE, data);
     read_register(CMD_DST, data);
     read_register(CMD_SRC, data);
     read_register(CMD_VNI, data);
@@ -622,6 +949,14 @@
     fill_region_to(region, 14);
     drain();
     sweep_pools();
+
+    reset_edge();
+    pool1.delete();
+    pool2.delete();
+    pool3.delete();
+    populate(8);
+    drain();
+    sweep_pools();
   endtask
 
   // APB RESET
@@ -634,8 +969,10 @@
     bit        accepted;
     bit [31:0] data;
     bit        error;
+    bit [1:0]  tunnel;
     int        keep;
     int        steals_at_push;
+    int        masked_before;
 
     power_up();
     traffic = TRAFFIC_FULL;
@@ -656,6 +993,8 @@
     // the long insertion, then a delete of its key queued behind it
     focus_on_walk(model.plan(command), command);
     focus_percent = 70;
+    tunnel = common_type(focus);
+    write_types(4'd1 << tunnel);
     steals_at_push = steals;
     push(command, EXPECT_OK, accepted);
     keep = last_seq;
@@ -666,7 +1005,10 @@
     if (steals - steals_at_push > 12)
       fail($sformatf("the long insertion took %0d slots before the APB reset and may be over; the test needs it in flight",
                      steals - steals_at_push));
+    masked_before = masked_count(tunnel);
     apb_reset_pulse(keep, 50.3);
+    if (masked_count(tunnel) == masked_before)
+      fail($sformatf("no hit of disabled type %0d was seen masked during the APB reset", tunnel));
 
     // a write and its read-back in the first cycle after presetn rises
     write_register(CMD_DST, 32'h5A5A_0FF0);
@@ -687,6 +1029,13 @@
     sweep_keys(focus);
     focus_percent = 0;
     sweep_pools();
+
+    // the shortest APB reset, then TYPE_DISABLE read in the first cycle after presetn rises
+    apb_reset_pulse(last_seq, 30.3);
+    read_register(TYPE_DISABLE, data);
+    sweep_pools();
+    write_types(4'd0);
+    sweep_pools();
   endtask
 
   // APB ERRORS
@@ -710,16 +1059,21 @@
     write_register(CMD_SRC, software_random());
     write_register(CMD_VNI, software_random());
     write_register(CMD_FIELDS, 32'hFFFF_FFFF);
-    for (bit [11:0] address = CMD_DST; address <= INFO; address += 4)
+    write_register(TYPE_DISABLE, 32'hFFFF_FFF6);
+    for (bit [11:0] address = CMD_DST; address <= TYPE_DISABLE; address += 4)
       read_register(address, data, address == RESULT ? EXPECT_ERROR : EXPECT_OK);
+    write_register(TYPE_DISABLE, 32'h5A5A_5A50);
+    read_register(TYPE_DISABLE, data);
+    write_register(TYPE_DISABLE, 32'h8000_0009);
     write_register(CMD_FIELDS, software_random());
     read_register(CMD_FIELDS, data);
     write_register(IRQ_STATUS, 32'hFFFF_FFFF);
     expect_irq_status(2'b00);
 
     // UNMAPPED AND MISALIGNED
-    unmapped = '{12'h024, 12'h028, 12'h03C, 12'h100, 12'h400, 12'h410, 12'h414, 12'h41C, 12'h800, 12'h810, 12'hFFC};
-    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h011, 12'h013, 12'h015, 12'h01A, 12'h01D, 12'h021};
+    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h400, 12'h410, 12'h414, 12'h41C, 12'h424, 12'h800, 12'h810, 12'h824, 12'hFFC};
+    misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h011, 12'h013, 12'h015, 12'h01A, 12'h01D, 12'h021,
+                   12'h025, 12'h026, 12'h027};
     foreach (unmapped[i]) begin
       read_register(unmapped[i], data, EXPECT_ERROR);
       write_register(unmapped[i], {20'd0, 8'h5A, 4'h1} | software_random(), EXPECT_ERROR);
@@ -728,7 +1082,7 @@
       read_register(misaligned[i], data, EXPECT_ERROR);
       write_register(misaligned[i], 32'hFFFF_FFFF, EXPECT_ERROR);
     end
-    for (bit [11:0] address = CMD_DST; address <= INFO; address += 4)
+    for (bit [11:0] address = CMD_DST; address <= TYPE_DISABLE; address += 4)
       if (address != RESULT)
         read_register(address, data);
     pclk_wait(4);
@@ -784,6 +1138,8 @@
     expect_status(0, 0);
     traffic = TRAFFIC_FULL;
     sweep_pools();
+    write_register(TYPE_DISABLE, 32'h0);
+    sweep_pools();
   endtask
 
   // QUEUE LEVELS
@@ -897,6 +1253,7 @@
     populate(16);
     region = make_region(2, 5, 5);
     load_region(region, 4, 60, command, found);
+    write_types(4'b1100);
     push(command, EXPECT_OK, accepted);
     clk_wait(30);
     fork
@@ -916,6 +1273,7 @@
     pclk_wait(3);
     expect_irq_status(2'b00);
     read_register(CMD_DST, data);
+    read_register(TYPE_DISABLE, data);
     sweep_pools();
 
     // a second core reset during the clear, both of the shortest length
@@ -941,12 +1299,43 @@
     push(command, EXPECT_OK, accepted);
     poll_status(0, 1, 50);
     apb_reset_pulse(last_seq, 30.3);
+
+    // a TYPE_DISABLE write in the first cycle after presetn rises takes effect
+    write_types(4'b0101);
     expect_status(0, 0);
     populate(12);
     drain();
     pclk_wait(4);
     expect_status(0, 0);
     sweep_pools();
+    read_register(TYPE_DISABLE, data);
+    write_types(4'd0);
+    sweep_pools();
+
+    // a core reset inside an APB reset still clears TYPE_DISABLE
+    write_types(4'b1011);
+    drain();
+    fork
+      apb_reset_pulse(last_seq, 200.3);
+      begin
+        pclk_wait(4);
+        core_reset_pulse(40.3, 1'b0);
+      end
+    join
+    await_core_run();
+    read_register(TYPE_DISABLE, data);
+    if (data !== 32'd0)
+      fail($sformatf("TYPE_DISABLE reads %h after a core reset inside an APB reset, expected 0", data));
+    read_register(IRQ_STATUS, data);
+    write_register(IRQ_STATUS, 32'h3);
+    pclk_wait(3);
+    expect_irq_status(2'b00);
+    pool1.delete();
+    pool2.delete();
+    pool3.delete();
+    populate(8);
+    drain();
+    sweep_pools();
   endtask
 
   // CLEAR OF EVERY BUCKET
@@ -991,14 +1380,23 @@
     if (empty != 0)
       fail($sformatf("%0d tier-2 buckets left empty by the fill", empty));
     sweep_keys(lookups);
+    write_types(4'b0110);
+    sweep_keys(lookups);
 
-    // core reset, and another during the clear
-    core_reset_pulse(40.3, 1'b0);
+    // core reset, and another during the clear, each followed at once by a TYPE_DISABLE access
+    core_reset_pulse(40.3, 1'b0, ACCESS_WRITE);
     clk_wait(100);
     if (core_phase != CORE_CLEAR)
       fail("the clear was over 100 cycles after rst_n rose");
-    core_reset_pulse(30.3, 1'b0);
+    write_types(4'b1001, EXPECT_ERROR);
+    read_register(TYPE_DISABLE, data);
+    if (data !== 32'd0)
+      fail($sformatf("TYPE_DISABLE reads %h during the clear, expected 0", data));
+    if (core_phase != CORE_CLEAR)
+      fail("the clear was over before the second core reset");
+    core_reset_pulse(30.3, 1'b0, ACCESS_READ);
     await_core_run();
+    read_register(TYPE_DISABLE, data);
     expect_status(0, 0);
     expect_irq_status(2'b10);
     write_register(IRQ_STATUS, 32'h2);
diff -ruN a/tb/ttd_reference.sv b/tb/ttd_reference.sv
--- a/tb/ttd_reference.sv
+++ b/tb/ttd_reference.sv
@@ -467,4 +467,63 @@
     endfunction
   endclass
 
+  // TYPE DISABLE
+  // Edges count clk rising edges, and a write that completes at pclk edge P is dated by
+  // the count at P, so c1 is that count plus 1. A decision registered at c2 or earlier
+  // uses the old bit of its type, at c4 or later the new one, and at c3 either.
+  localparam int OLD_UNTIL = 2;
+  localparam int NEW_FROM = 4;
+
+  typedef struct packed {
+    int       written;   // clk edges up to P
+    bit [3:0] previous;
+    bit [3:0] value;
+  } type_change_t;
+
+  class type_setting;
+    bit [3:0]     settled;    // in force for every decision from now on
+    type_change_t changes [$];
+
+    function new();
+      settled = '0;
+    endfunction
+
+    function bit [3:0] latest();
+      if (changes.size() > 0)
+        return changes[changes.size() - 1].value;
+      return settled;
+    endfunction
+
+    function void change(int written, bit [3:0] value);
+      type_change_t entry;
+      entry.written = written;
+      entry.previous = latest();
+      entry.value = value;
+      changes.push_back(entry);
+    endfunction
+
+    // changes whose window is over for a decision registered at edge now
+    function void settle(int now);
+      while (changes.size() > 0 && now >= changes[0].written + NEW_FROM) begin
+        settled = changes[0].value;
+        void'(changes.pop_front());
+      end
+    endfunction
+
+    // values of one type's bit that a decision registered at edge due may use: [1] set, [0] clear
+    function bit [1:0] seen_by(bit [1:0] tunnel, int due);
+      bit       value;
+      bit [1:0] options;
+      value = settled[tunnel];
+      options = 2'b00;
+      foreach (changes[i])
+        if (due >= changes[i].written + NEW_FROM)
+          value = changes[i].value[tunnel];
+        else if (due > changes[i].written + OLD_UNTIL)
+          options[changes[i].value[tunnel]] = 1'b1;
+      options[value] = 1'b1;
+      return options;
+    endfunction
+  endclass
+
 endpackage
