diff -ruN a/tb/tb_lehigh_ttd.sv b/tb/tb_lehigh_ttd.sv
--- a/tb/tb_lehigh_ttd.sv
+++ b/tb/tb_lehigh_ttd.sv
@@ -13,6 +13,7 @@
   localparam bit [11:0] IRQ_STATUS = 12'h01C;
   localparam bit [11:0] INFO = 12'h020;
   localparam bit [11:0] TYPE_DISABLE = 12'h024;
+  localparam bit [11:0] MISS_TRAP = 12'h028;
   localparam bit [31:0] FIELDS_MASK = 32'h0FFF_0333;
   localparam bit [31:0] INFO_VALUE = {20'd0, 4'd8, 4'd0, 4'(TIER1_SLOTS)};
 
@@ -23,6 +24,8 @@
   localparam int ACCESS_NONE = 0;
   localparam int ACCESS_READ = 1;
   localparam int ACCESS_WRITE = 2;
+  localparam int ACCESS_TRAP_READ = 3;    // MISS_TRAP in place of TYPE_DISABLE
+  localparam int ACCESS_TRAP_WRITE = 4;
 
   localparam int QUEUE_DEPTH = 8;
   localparam int CLEAR_CYCLES = 256;
@@ -274,6 +277,21 @@
   int          disabled_checked = 0;
   int          last_key_cycle = 0;
 
+  // MISS TRAP STATE
+  localparam decision_t TRAPPED = {2'd2, 12'd0, 2'd0};
+
+  type_setting traps;                   // the bits as the lookups see them
+  bit [3:0]    trap_register = 4'd0;    // what a read must return
+  bit [3:0]    trap_held = 4'd0;        // what a read shows until the core reset clears it
+  int          trap_edge = -100;        // clk edges up to the last write's P
+  bit [3:0]    trap_after = 4'd0;
+  int          miss_edge [4][16];       // recent misses of an enabled type, by edge modulo 16
+  bit          miss_trapped [4][16];
+  int          trapped [4];             // misses trapped, by type
+  int          trap_hits = 0;           // hits of an enabled type with its trap bit set
+  int          both_hits = 0;           // lookups of a type disabled and trapped
+  int          both_misses = 0;
+
   function automatic void add_to_pool(int tier, key_t key);
     if (tier == 1)
       pool1.push_back(key);
@@ -585,6 +603,7 @@
     bit        exempt;
     bit        may_miss;
     bit [1:0]  disable_bit;
+    bit [1:0]  trap_bit;
     string     expectation;
 
     if ($isunknown({dec_valid, dec_tag, dec_action, dec_vrf, dec_tier})) begin
@@ -593,6 +612,7 @@
       return;
     end
     types.settle(cycle);
+    traps.settle(cycle);
 
     // the first decision sets the latency, and is then checked like every other
     if (latency == 0 && expected.size() > 0) begin
@@ -623,12 +643,16 @@
       seen.vrf = dec_vrf;
       seen.tier = dec_tier;
 
-      // a type whose bit is set gets the decision of a miss
+      // a type whose bit is set gets the decision of a miss, and a miss of an enabled
+      // type whose trap bit is set gets action 2
       disable_bit = types.seen_by(entry.tunnel, cycle);
+      trap_bit = traps.seen_by(entry.tunnel, cycle);
       allowed = 1'b0;
       may_miss = 1'b0;
       for (int i = 0; i < entry.count; i++) begin
-        if (disable_bit[0] && entry.options[i] == seen)
+        if (disable_bit[0] && entry.options[i] == seen && (seen != '0 || trap_bit[0]))
+          allowed = 1'b1;
+        if (disable_bit[0] && trap_bit[1] && entry.options[i] == '0 && seen == TRAPPED)
           allowed = 1'b1;
         if (entry.options[i] == '0)
           may_miss = 1'b1;
@@ -637,6 +661,10 @@
         allowed = 1'b1;
       if (!allowed) begin
         expectation = show_options(entry);
+        if (may_miss && trap_bit == 2'b10)
+          expectation = {expectation, " with a miss trapped"};
+        else if (may_miss && trap_bit == 2'b11)
+          expectation = {expectation, " with a miss trapped or not, its type's trap bit changing over"};
         if (disable_bit == 2'b10)
           expectation = " a miss, its type being disabled";
         else if (disable_bit == 2'b11)
@@ -646,6 +674,22 @@
       end
       if (disable_bit == 2'b10)
         disabled_checked++;
+      if (allowed && disable_bit == 2'b10 && trap_bit == 2'b10) begin
+        if (!may_miss)
+          both_hits++;
+        else if (entry.count == 1)
+          both_misses++;
+      end
+      if (allowed && !may_miss && disable_bit == 2'b01 && trap_bit == 2'b10)
+        trap_hits++;
+
+      // a decision that can only miss, of an enabled type, shows which trap bit it used
+      if (allowed && may_miss && entry.count == 1 && disable_bit == 2'b01) begin
+        if (seen == TRAPPED)
+          trapped[entry.tunnel]++;
+        miss_edge[entry.tunnel][cycle % 16] = cycle;
+        miss_trapped[entry.tunnel][cycle % 16] = seen == TRAPPED;
+      end
 
       // a decision that can only hit shows which value of its type's bit it used
       if (!may_miss && allowed) begin
@@ -921,6 +965,8 @@
       @(posedge pclk);
       if (request.write && request.address == TYPE_DISABLE && apb_result_error[apb_completed % 16] === 1'b0)
         type_written(request.data[3:0], apb_result_edge[apb_completed % 16]);
+      if (request.write && request.address == MISS_TRAP && apb_result_error[apb_completed % 16] === 1'b0)
+        trap_written(request.data[3:0], apb_result_edge[apb_completed % 16]);
       apb_completed++;
     end
   end
@@ -939,6 +985,16 @@
       type_register = value;
   endfunction
 
+  function automatic void trap_written(bit [3:0] value, int prepared);
+    trap_edge = cycle;
+    trap_after = value;
+    traps.change(cycle, value);
+    if (prepared + 1 <= clear_last)
+      trap_held = value;
+    else if (prepared > clear_last)
+      trap_register = value;
+  endfunction
+
   // An access prepared at pclk edge prepared saw the core reset's clear if it came at
   // prepared - 1 or earlier. Every such sighting must fit those before it.
   function automatic void clear_seen(int prepared, bit cleared, string source);
@@ -953,28 +1009,38 @@
                      source, prepared - clear_base, cleared ? "done" : "not yet done"));
   endfunction
 
-  function automatic void check_type_read(bit [31:0] data, int prepared);
+  // TYPE_DISABLE and MISS_TRAP, each with its value now and before the core reset
+  function automatic void check_setting_read(string name, bit [3:0] value, bit [3:0] earlier,
+                                             bit [31:0] data, int prepared);
     bit [31:0] held;
-    held = {28'd0, type_held};
+    held = {28'd0, earlier};
     if (prepared - 1 >= clear_last) begin
-      if (data !== {28'd0, type_register})
-        fail($sformatf("TYPE_DISABLE reads %h, expected %h", data, type_register));
+      if (data !== {28'd0, value})
+        fail($sformatf("%s reads %h, expected %h", name, data, value));
     end else if (prepared - 1 < clear_first) begin
       if (data !== held)
-        fail($sformatf("TYPE_DISABLE reads %h before the core reset can have cleared it, expected %h", data, held));
+        fail($sformatf("%s reads %h before the core reset can have cleared it, expected %h", name, data, held));
     end else if (held == 32'd0 || (data !== held && data !== 32'd0)) begin
       if (data !== 32'd0)
-        fail($sformatf("TYPE_DISABLE reads %h as the core reset clears it, expected %h or 0", data, held));
+        fail($sformatf("%s reads %h as the core reset clears it, expected %h or 0", name, data, held));
     end else begin
-      clear_seen(prepared, data === 32'd0, "TYPE_DISABLE read");
+      clear_seen(prepared, data === 32'd0, {name, " read"});
     end
   endfunction
 
-  // the bit used by the decision of a type registered at c<offset> of the last write: 2'b01 old, 2'b10 new
-  function automatic bit [1:0] window_use(bit [1:0] tunnel, int offset);
+  // the bit used by the decision of a type registered at c<offset> of the last write to
+  // TYPE_DISABLE, or to MISS_TRAP with trap set: 2'b01 old, 2'b10 new
+  function automatic bit [1:0] window_use(bit [1:0] tunnel, int offset, bit trap = 1'b0);
     int edge_count;
-    edge_count = window_edge + offset;
-    if (offset < 0 || offset > 11 || shown_edge[tunnel][edge_count % 16] != edge_count)
+    edge_count = (trap ? trap_edge : window_edge) + offset;
+    if (offset < 0 || offset > 11)
+      return 2'b00;
+    if (trap) begin
+      if (miss_edge[tunnel][edge_count % 16] != edge_count)
+        return 2'b00;
+      return miss_trapped[tunnel][edge_count % 16] == trap_after[tunnel] ? 2'b10 : 2'b01;
+    end
+    if (shown_edge[tunnel][edge_count % 16] != edge_count)
       return 2'b00;
     return shown_set[tunnel][edge_count % 16] == window_after[tunnel] ? 2'b10 : 2'b01;
   endfunction
@@ -1076,6 +1142,10 @@
         fail($sformatf("write of %h to TYPE_DISABLE accepted while queue accesses are blocked", data));
       if (address == TYPE_DISABLE && clear_fresh && error !== 1'bx)
         clear_seen(apb_prepared, error, "TYPE_DISABLE write");
+      if (address == MISS_TRAP && block == BLOCK_MUST && apb_prepared - 1 >= clear_last && error !== 1'b1)
+        fail($sformatf("write of %h to MISS_TRAP accepted while queue accesses are blocked", data));
+      if (address == MISS_TRAP && clear_fresh && error !== 1'bx)
+        clear_seen(apb_prepared, error, "MISS_TRAP write");
       if (error === 1'b0 && address <= CMD_FIELDS && address[1:0] == 2'b00)
         shadow[address[3:2]] = address == CMD_FIELDS ? data & FIELDS_MASK : data;
       if (error === 1'b0 && address == IRQ_STATUS)
@@ -1105,7 +1175,9 @@
           if (data !== INFO_VALUE)
             fail($sformatf("INFO reads %h, expected %h", data, INFO_VALUE));
         TYPE_DISABLE:
-          check_type_read(data, prepared);
+          check_setting_read("TYPE_DISABLE", type_register, type_held, data, prepared);
+        MISS_TRAP:
+          check_setting_read("MISS_TRAP", trap_register, trap_held, data, prepared);
         STATUS: begin
           if (data[31:9] !== '0)
             fail($sformatf("STATUS reads %h with unused bits set", data));
@@ -1515,11 +1587,14 @@
     block = BLOCK_MAYBE;
     type_held = type_register;
     type_register = 4'd0;
+    trap_held = trap_register;
+    trap_register = 4'd0;
     fork
       begin
         pclk_wait(4);
         block = BLOCK_MUST;
         types.change(cycle, 4'd0);
+        traps.change(cycle, 4'd0);
         if (presetn === 1'b1) begin
           irq_must[1] = 1'b1;
           irq_settle = 2;
@@ -1556,6 +1631,18 @@
       read_register(TYPE_DISABLE, data);
       if (data !== 32'd0)
         fail($sformatf("TYPE_DISABLE reads %h in the first pclk cycle after rst_n rose, expected 0", data));
+    end else if (type_access == ACCESS_TRAP_WRITE) begin
+      // MISS_TRAP in the first pclk cycle after the reset ends: still blocked by the clear
+      write_register(MISS_TRAP, 32'h0000_000F, EXPECT_ERROR);
+      if (!apb_refused)
+        fail("MISS_TRAP write accepted in the first pclk cycle after rst_n rose");
+      read_register(MISS_TRAP, data);
+      if (data !== 32'd0)
+        fail($sformatf("MISS_TRAP reads %h after a write in the first pclk cycle after rst_n rose, expected 0", data));
+    end else if (type_access == ACCESS_TRAP_READ) begin
+      read_register(MISS_TRAP, data);
+      if (data !== 32'd0)
+        fail($sformatf("MISS_TRAP reads %h in the first pclk cycle after rst_n rose, expected 0", data));
     end
     if (access_after) begin
       // register access and a queue access in the first pclk cycle after the reset ends
@@ -1744,8 +1831,13 @@
     moving_keys = new();
     source = new();
     types = new();
+    traps = new();
     foreach (shown_edge[i, j])
       shown_edge[i][j] = -1;
+    foreach (miss_edge[i, j])
+      miss_edge[i][j] = -1;
+    foreach (trapped[i])
+      trapped[i] = 0;
     foreach (masked[i, j])
       masked[i][j] = 0;
     for (int i = 0; i < 4; i++)
diff -ruN a/tb/tb_lehigh_ttd_tests.svh b/tb/tb_lehigh_ttd_tests.svh
--- a/tb/tb_lehigh_ttd_tests.svh
+++ b/tb/tb_lehigh_ttd_tests.svh
@@ -85,18 +85,18 @@
   endtask
 
   // edges after the last write's P at which a decision of the type told the old bit from the new
-  function automatic bit [7:0] window_edges(bit [1:0] tunnel);
+  function automatic bit [7:0] window_edges(bit [1:0] tunnel, bit trap = 1'b0);
     bit [7:0] edges;
     for (int k = 0; k < 8; k++)
-      edges[k] = window_use(tunnel, k) != 2'b00;
+      edges[k] = window_use(tunnel, k, trap) != 2'b00;
     return edges;
   endfunction
 
-  function automatic string window_text(bit [1:0] tunnel);
+  function automatic string window_text(bit [1:0] tunnel, bit trap = 1'b0);
     string text;
     text = "";
     for (int k = 0; k < 6; k++)
-      case (window_use(tunnel, k))
+      case (window_use(tunnel, k, trap))
         2'b01: text = {text, $sformatf(" c%0d old", k)};
         2'b10: text = {text, $sformatf(" c%0d new", k)};
         default: text = {text, $sformatf(" c%0d -", k)};
@@ -105,11 +105,58 @@
   endfunction
 
   // every edge from c1 to c4 must have been seen for the type
-  function automatic void expect_window(bit [1:0] tunnel);
+  function automatic void expect_window(bit [1:0] tunnel, bit trap = 1'b0);
     bit [7:0] edges;
-    edges = window_edges(tunnel);
+    edges = window_edges(tunnel, trap);
     if (edges[4:1] != 4'hF)
-      fail($sformatf("type %0d change-over not seen at every edge from c1 to c4:%s", tunnel, window_text(tunnel)));
+      fail($sformatf("type %0d %schange-over not seen at every edge from c1 to c4:%s", tunnel,
+                     trap_word(trap), window_text(tunnel, trap)));
+  endfunction
+
+  // Message words go through a string variable, because a ternary of two literals pads the
+  // shorter one with spaces.
+  function automatic string trap_word(bit trap);
+    string word;
+    word = "";
+    if (trap)
+      word = "trap ";
+    return word;
+  endfunction
+
+  function automatic string setting_name(bit trap);
+    string name;
+    name = "TYPE_DISABLE";
+    if (trap)
+      name = "MISS_TRAP";
+    return name;
+  endfunction
+
+  // MISS TRAP STEPS
+  task automatic write_traps(bit [3:0] value, int expect_error = EXPECT_OK);
+    write_register(MISS_TRAP, (software_random() & 32'hFFFF_FFF0) | 32'(value), expect_error);
+  endtask
+
+  task automatic write_setting(bit trap, bit [3:0] value);
+    if (trap)
+      write_traps(value);
+    else
+      write_types(value);
+  endtask
+
+  // three keys of each type that no tier holds, in type order
+  function automatic void miss_keys(ref key_t missing [$]);
+    key_t key;
+    missing.delete();
+    for (int tunnel = 0; tunnel < 4; tunnel++)
+      for (int i = 0; i < 3; i++) begin
+        key = random_key();
+        key.tunnel = 2'(tunnel);
+        while (model.decide(key) != '0) begin
+          key = random_key();
+          key.tunnel = 2'(tunnel);
+        end
+        missing.push_back(key);
+      end
   endfunction
 
   function automatic int masked_count(bit [1:0] tunnel);
@@ -476,6 +523,7 @@
     sweep_pools();
 
     type_disable();
+    miss_trap();
   endtask
 
   // TYPE DISABLE
@@ -526,7 +574,7 @@
 
   // Writes that change two or more bits, until each type has been seen changing over at every
   // edge of the window. The bits cross independently, so each type is checked on its own.
-  task automatic several_bits(key_t typed [$]);
+  task automatic several_bits(key_t typed [$], bit trap = 1'b0);
     bit [3:0] covered [4];
     bit [3:0] value;
     bit [3:0] change;
@@ -534,7 +582,7 @@
     bit       done;
     int       writes;
     covered = '{4'h0, 4'h0, 4'h0, 4'h0};
-    value = type_register;
+    value = trap ? trap_register : type_register;
     focus = typed;
     focus_percent = 100;
     traffic = TRAFFIC_FULL;
@@ -545,12 +593,12 @@
       while ($countones(change) < 2)
         change = software_random();
       value = value ^ change;
-      write_types(value);
+      write_setting(trap, value);
       writes++;
       clk_wait(10);
       done = 1'b1;
       for (int tunnel = 0; tunnel < 4; tunnel++) begin
-        edges = window_edges(2'(tunnel));
+        edges = window_edges(2'(tunnel), trap);
         if (change[tunnel])
           covered[tunnel] = covered[tunnel] | edges[4:1];
         if (covered[tunnel] != 4'hF)
@@ -559,10 +607,10 @@
       clk_wait(software_below(6));
     end
     if (!done)
-      fail($sformatf("after %0d writes of several bits, edges c1 to c4 seen per type: %b %b %b %b",
-                     writes, covered[0], covered[1], covered[2], covered[3]));
-    $display("several bits: every type seen at c1 to c4 after %0d writes", writes);
-    write_types(4'd0);
+      fail($sformatf("after %0d writes of several %sbits, edges c1 to c4 seen per type: %b %b %b %b",
+                     writes, trap_word(trap), covered[0], covered[1], covered[2], covered[3]));
+    $display("several %sbits: every type seen at c1 to c4 after %0d writes", trap_word(trap), writes);
+    write_setting(trap, 4'd0);
     focus_percent = 0;
     sweep_keys(typed);
   endtask
@@ -572,7 +620,7 @@
   // at a rising edge completes two pclk cycles later.
   // A P that falls on a clk edge is skipped, because which of the two the simulator takes
   // first is not defined.
-  task automatic after_idle(key_t typed [$]);
+  task automatic after_idle(key_t typed [$], bit trap = 1'b0);
     key_t     key;
     bit [1:0] tunnel;
     longint   written_ps;
@@ -598,17 +646,19 @@
                        quiet, longint'(quiet) * clk_tick_ps));
       sweep.push_back(key);
       traffic = TRAFFIC_FULL;
-      write_types(type_register ^ (4'd1 << tunnel));
-      if (window_edge != planned)
-        fail($sformatf("TYPE_DISABLE write completed after clk edge %0d, planned after %0d", window_edge, planned));
+      write_setting(trap, (trap ? trap_register : type_register) ^ (4'd1 << tunnel));
+      if ((trap ? trap_edge : window_edge) != planned)
+        fail($sformatf("%s write completed after clk edge %0d, planned after %0d", setting_name(trap),
+                       trap ? trap_edge : window_edge, planned));
       clk_wait(12);
-      if (window_use(tunnel, offset) == 2'b00)
+      if (window_use(tunnel, offset, trap) == 2'b00)
         fail($sformatf("first lookup after %0d idle cycles not decided at c%0d", quiet, offset));
-      $display("after %0d idle cycles, type %0d set to %0d, first decision at c%0d:%s", quiet, tunnel,
-               type_register[tunnel], offset, window_text(tunnel));
+      $display("after %0d idle cycles, %stype %0d set to %0d, first decision at c%0d:%s", quiet,
+               trap_word(trap), tunnel, trap ? trap_register[tunnel] : type_register[tunnel],
+               offset, window_text(tunnel, trap));
       traffic_start = 0;
     end
-    write_types(4'd0);
+    write_setting(trap, 4'd0);
     sweep_keys(typed);
   endtask
 
@@ -664,6 +714,142 @@
     $display("type disable: %0d decisions of disabled types checked", disabled_checked);
   endtask
 
+  // MISS TRAP
+  // Misses of one type trapped at a time, the window seen on misses alone, then the
+  // type's hits beside them, which must keep their decisions.
+  task automatic traps_in_turn(key_t typed [$], key_t missing [$]);
+    key_t misses [$];
+    key_t keys [$];
+    int   hits_before;
+    int   trapped_before;
+    traffic = TRAFFIC_FULL;
+    for (int tunnel = 0; tunnel < 4; tunnel++) begin
+      misses.delete();
+      keys.delete();
+      foreach (missing[i])
+        if (missing[i].tunnel == tunnel) begin
+          misses.push_back(missing[i]);
+          keys.push_back(missing[i]);
+        end
+      foreach (typed[i])
+        if (typed[i].tunnel == tunnel)
+          keys.push_back(typed[i]);
+      focus = misses;
+      focus_percent = 100;
+      clk_wait(12);
+      write_traps(4'(1 << tunnel));
+      clk_wait(10);
+      expect_window(2'(tunnel), 1'b1);
+      $display("type %0d misses trapped:%s", tunnel, window_text(2'(tunnel), 1'b1));
+
+      hits_before = trap_hits;
+      trapped_before = trapped[tunnel];
+      focus = keys;
+      focus_percent = 60;
+      clk_wait(300);
+      if (trap_hits == hits_before)
+        fail($sformatf("no hit of type %0d checked while its misses were trapped", tunnel));
+      if (trapped[tunnel] == trapped_before)
+        fail($sformatf("no miss of type %0d trapped beside its hits", tunnel));
+
+      focus = misses;
+      focus_percent = 100;
+      write_traps(4'd0);
+      clk_wait(10);
+      expect_window(2'(tunnel), 1'b1);
+      $display("type %0d misses in transit:%s", tunnel, window_text(2'(tunnel), 1'b1));
+      focus_percent = 0;
+      sweep_keys(keys);
+    end
+  endtask
+
+  // A type disabled and trapped gets transit, for keys the tiers hold and for keys they
+  // don't, while its entries are rewritten. Once enabled, its deleted keys are trapped misses.
+  task automatic both_registers(key_t typed [$], key_t missing [$]);
+    key_t keys [$];
+    int   hits_before;
+    int   misses_before;
+    int   trapped_before;
+    keys = typed;
+    foreach (missing[i])
+      keys.push_back(missing[i]);
+    traffic = TRAFFIC_FULL;
+    write_traps(4'hF);
+    write_types(4'b0101);
+    clk_wait(8);
+    hits_before = both_hits;
+    misses_before = both_misses;
+    trapped_before = trapped[1] + trapped[3];
+    sweep_keys(keys);
+    if (both_hits == hits_before || both_misses == misses_before)
+      fail($sformatf("%0d hits and %0d misses of types both disabled and trapped checked, expected some of each",
+                     both_hits - hits_before, both_misses - misses_before));
+    if (trapped[1] + trapped[3] == trapped_before)
+      fail("no miss of types 1 and 3 trapped beside the disabled types");
+
+    // entries of types 0 and 2 rewritten under TYPE_DISABLE
+    focus = keys;
+    focus_percent = 80;
+    submit_quiet(delete_command(1, typed[0]));
+    submit_quiet(insert_command(2, typed[1], 2'd1, 12'h5C5));
+    submit_quiet(insert_command(1, typed[6], 2'd2, 12'hA3A));
+    submit_quiet(delete_command(3, typed[8]));
+    drain();
+    focus_percent = 0;
+    sweep_keys(keys);
+    write_types(4'd0);
+    clk_wait(8);
+    trapped_before = trapped[0] + trapped[2];
+    sweep_keys(keys);
+    if (trapped[0] + trapped[2] == trapped_before)
+      fail("no miss of types 0 and 2 trapped once they were enabled again");
+    write_traps(4'd0);
+    clk_wait(8);
+    sweep_keys(keys);
+  endtask
+
+  // Writes to both registers one after the other. Each crosses on its own, and every
+  // decision is held to what its edge allows for each register.
+  task automatic close_writes(key_t typed [$], key_t missing [$]);
+    traffic = TRAFFIC_FULL;
+    focus = typed;
+    foreach (missing[i])
+      focus.push_back(missing[i]);
+    focus_percent = 100;
+    for (int i = 0; i < 12; i++) begin
+      if (i % 2 == 0) begin
+        write_types(software_random());
+        write_traps(software_random());
+      end else begin
+        write_traps(software_random());
+        write_types(software_random());
+      end
+      clk_wait(software_below(12));
+    end
+    write_types(4'd0);
+    write_traps(4'd0);
+    focus_percent = 0;
+    clk_wait(8);
+    sweep_keys(typed);
+    sweep_keys(missing);
+  endtask
+
+  task automatic miss_trap();
+    key_t      typed [$];
+    key_t      missing [$];
+    bit [31:0] data;
+    read_register(MISS_TRAP, data);
+    type_entries(typed);
+    miss_keys(missing);
+    traps_in_turn(typed, missing);
+    several_bits(missing, 1'b1);
+    after_idle(missing, 1'b1);
+    both_registers(typed, missing);
+    close_writes(typed, missing);
+    $display("miss trap: misses trapped by type %0d %0d %0d %0d, %0d hits checked with their trap bit set, %0d hits and %0d misses disabled and trapped",
+             trapped[0], trapped[1], trapped[2], trapped[3], trap_hits, both_hits, both_misses);
+  endtask
+
   // COLLIDING KEYS
   // Keys sharing both buckets of a tier: the walk runs out of eligible slots.
   task automatic collide(int tier, int count, int extra = 0);
@@ -923,6 +1109,203 @@
     write_refused = later[8] && !written;
   endtask
 
+  // MISS_TRAP is cleared at S with TYPE_DISABLE: a read prepared at S returns the value
+  // held, one prepared at S + 1 returns 0, a read whose access phase ends at S returns the
+  // value held, and a write whose access phase ends at S ends without apb_slverr and is lost.
+  // S is found again from STATUS, as reset_edge finds it.
+  task automatic trap_reset_edge();
+    bit [11:0] addresses [$];
+    bit [31:0] data;
+    int        edge_offset;
+    int        base;
+
+    addresses = '{STATUS, STATUS, STATUS, STATUS};
+    reset_at_edge(0, addresses);
+    next_first = clear_first - clear_base;
+    next_last = clear_last - clear_base;
+    addresses = '{STATUS, STATUS, STATUS};
+    reset_at_edge(1, addresses);
+    if (clear_first != clear_last) begin
+      fail($sformatf("STATUS[8] set at pclk edge %0d to %0d after the fall of rst_n, not found exactly",
+                     clear_first - clear_base, clear_last - clear_base));
+      return;
+    end
+    edge_offset = clear_first - clear_base;
+
+    write_traps(4'b1101);
+    write_types(4'b0010);
+    next_first = edge_offset;
+    next_last = edge_offset;
+    addresses = '{MISS_TRAP, TYPE_DISABLE};
+    reset_at_edge(edge_offset, addresses);
+
+    write_traps(4'b0110);
+    write_types(4'b0011);
+    next_first = edge_offset;
+    next_last = edge_offset;
+    addresses = '{MISS_TRAP, TYPE_DISABLE};
+    reset_at_edge(edge_offset + 1, addresses);
+
+    // a read whose access phase ends at S returns the value held
+    write_traps(4'b1010);
+    next_first = edge_offset;
+    next_last = edge_offset;
+    base = pclk_edges;
+    wait (pclk_edges > base);
+    base = pclk_edges + 1;
+    fork
+      begin
+        wait (pclk_edges >= base + edge_offset - 2);
+        read_register(MISS_TRAP, data);
+        if (apb_prepared != base + edge_offset - 1)
+          fail($sformatf("MISS_TRAP read ended at pclk edge %0d after the fall of rst_n, planned at %0d",
+                         apb_prepared + 1 - base, edge_offset));
+        else if (data !== 32'h0000_000A)
+          fail($sformatf("MISS_TRAP reads %h in a read that ended as STATUS[8] was set, expected 0000000a", data));
+        read_register(STATUS, data);
+      end
+      core_reset_pulse(40.3, 1'b0, ACCESS_NONE, 2.0);
+    join
+    await_core_run();
+    read_register(MISS_TRAP, data);
+    write_register(IRQ_STATUS, 32'h2);
+    pclk_wait(3);
+    expect_irq_status(2'b00);
+
+    // a write whose access phase ends at S ends without apb_slverr and has no effect
+    write_traps(4'b0011);
+    next_first = edge_offset;
+    next_last = edge_offset;
+    base = pclk_edges;
+    wait (pclk_edges > base);
+    base = pclk_edges + 1;
+    fork
+      begin
+        wait (pclk_edges >= base + edge_offset - 2);
+        write_traps(4'b1001);
+        if (apb_prepared != base + edge_offset - 1)
+          fail($sformatf("MISS_TRAP write ended at pclk edge %0d after the fall of rst_n, planned at %0d",
+                         apb_prepared + 1 - base, edge_offset));
+        read_register(MISS_TRAP, data);
+        if (data !== 32'd0)
+          fail($sformatf("MISS_TRAP reads %h after a write that ended as STATUS[8] was set", data));
+        read_register(STATUS, data);
+      end
+      core_reset_pulse(40.3, 1'b0, ACCESS_NONE, 2.0);
+    join
+    await_core_run();
+    read_register(MISS_TRAP, data);
+    expect_status(0, 0);
+    write_register(IRQ_STATUS, 32'h2);
+    pclk_wait(3);
+    expect_irq_status(2'b00);
+    $display("MISS_TRAP cleared at pclk edge %0d after the fall of rst_n, with TYPE_DISABLE", edge_offset);
+  endtask
+
+  // An access to MISS_TRAP in the first pclk cycle after rst_n rises: queue accesses are
+  // still blocked by the clear, so a read returns 0 whatever the register held before the
+  // reset, and a write ends in apb_slverr with no effect, so misses stay in transit.
+  task automatic trap_reset_rise();
+    key_t      missing [$];
+    bit [31:0] data;
+
+    drain();
+    miss_keys(missing);
+    write_traps(4'b1011);
+    clk_wait(8);
+    sweep_keys(missing);
+    core_reset_pulse(40.3, 1'b0, ACCESS_TRAP_READ);
+    await_core_run();
+    read_register(MISS_TRAP, data);
+    expect_irq_status(2'b10);
+    write_register(IRQ_STATUS, 32'h2);
+    pclk_wait(3);
+    expect_irq_status(2'b00);
+    clk_wait(8);
+    sweep_keys(missing);
+
+    write_traps(4'b0110);
+    clk_wait(8);
+    sweep_keys(missing);
+    core_reset_pulse(40.3, 1'b0, ACCESS_TRAP_WRITE);
+    await_core_run();
+    read_register(MISS_TRAP, data);
+    if (data !== 32'd0)
+      fail($sformatf("MISS_TRAP reads %h after the clear that followed a write in its first pclk cycle, expected 0", data));
+    expect_irq_status(2'b10);
+    write_register(IRQ_STATUS, 32'h2);
+    pclk_wait(3);
+    expect_irq_status(2'b00);
+    clk_wait(8);
+    sweep_keys(missing);
+    if (trapped[1] + trapped[2] == 0)
+      fail("no miss of type 1 or 2 trapped before the core resets");
+  endtask
+
+  // MISS_TRAP writes during a core reset, and in the clear while STATUS shows queue
+  // accesses blocked, end in apb_slverr with no effect. Reads complete and return 0.
+  task automatic trap_in_reset();
+    bit [31:0] data;
+    bit [31:0] earlier;
+    bit [31:0] later;
+    bit        written;
+
+    pool1.delete();
+    pool2.delete();
+    pool3.delete();
+    populate(8);
+    drain();
+    write_traps(4'b1011);
+    write_types(4'b0001);
+    clk_wait(8);
+    sweep_pools();
+    fork
+      core_reset_pulse(240.3, 1'b0);
+      begin
+        pclk_wait(5);
+        write_traps(4'b0100, EXPECT_ERROR);
+        read_register(MISS_TRAP, data);
+        if (data !== 32'd0)
+          fail($sformatf("MISS_TRAP reads %h during the core reset, expected 0", data));
+        read_register(TYPE_DISABLE, data);
+      end
+    join
+
+    // at once in the clear, as the core_reset run's queue accesses
+    read_register(STATUS, earlier);
+    write_traps(4'b0110, EXPECT_EITHER);
+    written = !apb_refused;
+    read_register(STATUS, later);
+    if (!earlier[8] && !written)
+      fail("MISS_TRAP write ended in apb_slverr after STATUS showed queue accesses open");
+    if (later[8] && written)
+      fail("MISS_TRAP write accepted between two STATUS reads that show queue accesses blocked");
+    if (!later[8])
+      fail("STATUS[8] clear at once after the core reset, so no MISS_TRAP write was made in the clear");
+    read_register(MISS_TRAP, data);
+    if (data !== 32'd0)
+      fail($sformatf("MISS_TRAP reads %h after a write in the clear, expected 0", data));
+    await_core_run();
+    expect_irq_status(2'b10);
+    write_register(IRQ_STATUS, 32'h2);
+    pclk_wait(3);
+    expect_irq_status(2'b00);
+    read_register(MISS_TRAP, data);
+
+    // misses are in transit again, until a write once the clear is over
+    pool1.delete();
+    pool2.delete();
+    pool3.delete();
+    populate(8);
+    drain();
+    sweep_pools();
+    write_traps(4'b0110);
+    read_register(MISS_TRAP, data);
+    clk_wait(8);
+    sweep_pools();
+    write_traps(4'd0);
+  endtask
+
   task automatic run_core_reset();
     region_t   region;
     command_t  command;
@@ -1017,6 +1400,10 @@
     populate(8);
     drain();
     sweep_pools();
+
+    trap_reset_rise();
+    trap_reset_edge();
+    trap_in_reset();
   endtask
 
   // APB RESET
@@ -1095,6 +1482,58 @@
     sweep_pools();
     write_types(4'd0);
     sweep_pools();
+
+    trap_apb_reset();
+  endtask
+
+  // MISS_TRAP keeps its value through an APB reset, and misses of a trapped type are trapped
+  // while presetn is low. A read in the first cycle after presetn rises returns the value
+  // held, and a write there takes effect.
+  task automatic trap_apb_reset();
+    key_t      missing [$];
+    bit [31:0] data;
+    int        count;
+    drain();
+    miss_keys(missing);
+    write_types(4'b0001);
+    write_traps(4'b1011);
+    focus = missing;
+    focus_percent = 100;
+    traffic = TRAFFIC_FULL;
+    clk_wait(8);
+    count = 0;
+    fork
+      apb_reset_pulse(last_seq, 50.3);
+      begin
+        wait (presetn === 1'b0);
+        count = trapped[1] + trapped[3];
+        wait (presetn === 1'b1);
+        if (trapped[1] + trapped[3] == count)
+          fail("no miss of a trapped type seen trapped during the APB reset");
+      end
+    join
+    // a read in the first cycle after presetn rises returns the value held through the reset
+    read_register(MISS_TRAP, data);
+    if (data !== 32'h0000_000B)
+      fail($sformatf("MISS_TRAP reads %h in the first pclk cycle after presetn rose, expected 0000000b", data));
+    read_register(TYPE_DISABLE, data);
+    focus_percent = 0;
+    sweep_keys(missing);
+
+    // a write in the first cycle after presetn rises takes effect
+    apb_reset_pulse(last_seq, 30.3);
+    write_traps(4'b0100);
+    if (apb_refused)
+      fail("MISS_TRAP write in the first pclk cycle after presetn rose ended in apb_slverr");
+    read_register(MISS_TRAP, data);
+    if (data !== 32'h0000_0004)
+      fail($sformatf("MISS_TRAP reads %h after a write in the first pclk cycle after presetn rose, expected 00000004", data));
+    clk_wait(8);
+    sweep_keys(missing);
+    write_traps(4'd0);
+    write_types(4'd0);
+    clk_wait(8);
+    sweep_keys(missing);
   endtask
 
   // APB ERRORS
@@ -1124,15 +1563,20 @@
     write_register(TYPE_DISABLE, 32'h5A5A_5A50);
     read_register(TYPE_DISABLE, data);
     write_register(TYPE_DISABLE, 32'h8000_0009);
+    write_register(MISS_TRAP, 32'hFFFF_FFF5);
+    read_register(MISS_TRAP, data);
+    write_register(MISS_TRAP, 32'hA5A5_A5A0);
+    read_register(MISS_TRAP, data);
+    write_register(MISS_TRAP, 32'h4000_000A);
     write_register(CMD_FIELDS, software_random());
     read_register(CMD_FIELDS, data);
     write_register(IRQ_STATUS, 32'hFFFF_FFFF);
     expect_irq_status(2'b00);
 
     // UNMAPPED AND MISALIGNED
-    unmapped = '{12'h028, 12'h02C, 12'h03C, 12'h100, 12'h400, 12'h410, 12'h414, 12'h41C, 12'h424, 12'h800, 12'h810, 12'h824, 12'hFFC};
+    unmapped = '{12'h02C, 12'h03C, 12'h100, 12'h400, 12'h410, 12'h414, 12'h41C, 12'h424, 12'h800, 12'h810, 12'h824, 12'hFFC};
     misaligned = '{12'h001, 12'h002, 12'h003, 12'h005, 12'h00E, 12'h011, 12'h013, 12'h015, 12'h01A, 12'h01D, 12'h021,
-                   12'h025, 12'h026, 12'h027};
+                   12'h025, 12'h026, 12'h027, 12'h029, 12'h02A, 12'h02B};
     foreach (unmapped[i]) begin
       read_register(unmapped[i], data, EXPECT_ERROR);
       write_register(unmapped[i], {20'd0, 8'h5A, 4'h1} | software_random(), EXPECT_ERROR);
@@ -1144,6 +1588,7 @@
     for (bit [11:0] address = CMD_DST; address <= TYPE_DISABLE; address += 4)
       if (address != RESULT)
         read_register(address, data);
+    read_register(MISS_TRAP, data);
     pclk_wait(4);
     expect_status(0, 0);
 
@@ -1199,6 +1644,8 @@
     sweep_pools();
     write_register(TYPE_DISABLE, 32'h0);
     sweep_pools();
+    write_register(MISS_TRAP, 32'h0);
+    sweep_pools();
   endtask
 
   // QUEUE LEVELS
@@ -1373,8 +1820,9 @@
     write_types(4'd0);
     sweep_pools();
 
-    // a core reset inside an APB reset still clears TYPE_DISABLE
+    // a core reset inside an APB reset still clears TYPE_DISABLE, and MISS_TRAP
     write_types(4'b1011);
+    write_traps(4'b0111);
     drain();
     fork
       apb_reset_pulse(last_seq, 200.3);
@@ -1387,6 +1835,9 @@
     read_register(TYPE_DISABLE, data);
     if (data !== 32'd0)
       fail($sformatf("TYPE_DISABLE reads %h after a core reset inside an APB reset, expected 0", data));
+    read_register(MISS_TRAP, data);
+    if (data !== 32'd0)
+      fail($sformatf("MISS_TRAP reads %h after a core reset inside an APB reset, expected 0", data));
     read_register(IRQ_STATUS, data);
     write_register(IRQ_STATUS, 32'h3);
     pclk_wait(3);
diff -ruN a/tb/ttd_reference.sv b/tb/ttd_reference.sv
--- a/tb/ttd_reference.sv
+++ b/tb/ttd_reference.sv
@@ -467,11 +467,12 @@
     endfunction
   endclass
 
-  // TYPE DISABLE
+  // TYPE DISABLE AND MISS TRAP
   // Edges count clk rising edges, and a write that completes at pclk edge P is dated by
-  // the count at P, so c1 is that count plus 1. A decision registered at c2 or earlier
-  // uses the old bit of its type, at c4 or later the new one, and at c3 either.
-  localparam int OLD_UNTIL = 2;
+  // the count at P, so c1 is that count plus 1. A decision registered at c1 or earlier
+  // uses the old bit of its type, at c4 or later the new one, and at c2 or c3 either.
+  // Each register keeps its own setting, since the two cross independently.
+  localparam int OLD_UNTIL = 1;
   localparam int NEW_FROM = 4;
 
   typedef struct packed {
