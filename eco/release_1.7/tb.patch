diff -ruN a/tb/tb_lehigh_ttd_tests.svh b/tb/tb_lehigh_ttd_tests.svh
--- a/tb/tb_lehigh_ttd_tests.svh
+++ b/tb/tb_lehigh_ttd_tests.svh
@@ -1484,6 +1484,7 @@
     sweep_pools();
 
     trap_apb_reset();
+    push_across_apb_reset();
   endtask
 
   // MISS_TRAP keeps its value through an APB reset, and misses of a trapped type are trapped
@@ -1536,6 +1537,157 @@
     sweep_keys(missing);
   endtask
 
+  // PUSH ACROSS AN APB RESET
+  // DELETEs of absent tier 1 keys, each ending as not found, with their records read back
+  task automatic pass_deletes(int count);
+    key_t   key;
+    value_t held;
+    for (int i = 0; i < count; i++) begin
+      key = staged_key(1, random_key());
+      held = model.value(1, tier_key(1, key));
+      while (held.hit) begin
+        key = staged_key(1, random_key());
+        held = model.value(1, tier_key(1, key));
+      end
+      submit_quiet(delete_command(1, key));
+    end
+    drain();
+    pclk_wait(4);
+    expect_status(0, 0);
+  endtask
+
+  // The rising pclk edge that ends the setup phase of the next CMD_PUSH write, and presetn
+  // there. The driver sets the bus at falling edges and presetn moves only after rising
+  // edges, so both are sampled 1 ns after the falling edge.
+  task automatic push_setup(output int setup_edge, output logic level);
+    forever begin
+      @(negedge pclk);
+      #(1.0);
+      if (apb_sel === 1'b1 && apb_enable === 1'b0 && apb_write === 1'b1 && apb_addr == CMD_PUSH) begin
+        setup_edge = pclk_edges + 1;
+        level = presetn;
+        return;
+      end
+    end
+  endtask
+
+  // apb_reset_pulse, with the time presetn was low
+  task automatic timed_apb_reset(real low_ns, output real held_ns);
+    longint fall_ps;
+    fall_ps = 0;
+    fork
+      apb_reset_pulse(last_seq, low_ns);
+      begin
+        wait (presetn === 1'b0);
+        fall_ps = now_ps();
+      end
+    join
+    held_ns = (now_ps() - fall_ps) / 1000.0;
+  endtask
+
+  function automatic void expect_passed(int passed);
+    if (passed % 16 < 8)
+      fail($sformatf("%0d commands passed the insertion queue since its last flush, the test needs 8 to 15 mod 16", passed));
+  endfunction
+
+  function automatic void expect_short_reset(real held_ns);
+    if (held_ns < 30.0 || held_ns > 40.0)
+      fail($sformatf("presetn low for %.1f ns, the test needs an APB reset of 30 to 40 ns", held_ns));
+  endfunction
+
+  // A push with the staging registers at their reset values is a bad command (tier 0), so
+  // its record carries its id and outcome 5.
+  function automatic void expect_bad_record(bit [7:0] id);
+    if (records.size() != 1 || records[0].word != record_word(id, BAD_COMMAND, 4'd0))
+      fail($sformatf("reference model expects %0d records, the first %h, for the push of id %0d, not one bad command record",
+                     records.size(), records.size() > 0 ? records[0].word : 32'd0, id));
+  endfunction
+
+  // A push that waits through a short APB reset, and one in the first pclk cycle after
+  // presetn rises, complete with OKAY. The commands passed since the queue's last flush are
+  // kept at 8 to 15 mod 16, the counts at which release 1.6 refused such a push.
+  task automatic push_across_apb_reset();
+    command_t command;
+    bit       accepted;
+    int       flushed;
+    int       passed;
+    int       setup_edge;
+    logic     level;
+    real      held_ns;
+
+    // A flush, then 8 commands through the queue. apb_reset_pulse holds presetn low for
+    // low_ns, then to the next rising pclk edge and 4.6 ns on, so 20.3 gives 31.7 ns, the
+    // shortest pulse it makes that meets the 30 ns minimum.
+    drain();
+    timed_apb_reset(20.3, held_ns);
+    flushed = next_seq;
+    pass_deletes(8);
+
+    // a push whose setup phase lies inside the reset
+    command = '0;
+    passed = 0;
+    setup_edge = 0;
+    level = 1'bx;
+    fork
+      timed_apb_reset(20.3, held_ns);
+      begin
+        wait (presetn === 1'b0);
+        passed = next_seq - flushed;
+        flushed = next_seq;
+        @(posedge pclk);
+        fork
+          push_setup(setup_edge, level);
+          push(command, EXPECT_EITHER, accepted);
+        join
+      end
+    join
+    expect_passed(passed);
+    expect_short_reset(held_ns);
+    if (level !== 1'b0)
+      fail($sformatf("CMD_PUSH setup phase ended at pclk edge %0d after presetn fell, with presetn %b, not inside the APB reset",
+                     setup_edge - preset_fall_edge, level));
+    else if (apb_prepared < preset_rise_edge)
+      fail($sformatf("CMD_PUSH set up in the APB reset completed at pclk edge %0d after presetn fell, before presetn rose",
+                     apb_prepared + 1 - preset_fall_edge));
+    if (!accepted)
+      fail($sformatf("CMD_PUSH waiting through a %.1f ns APB reset after %0d commands ended in apb_slverr", held_ns, passed));
+    else
+      expect_bad_record(command.id);
+    $display("CMD_PUSH set up at pclk edge %0d of a %.1f ns APB reset after %0d commands, completed at edge %0d after presetn rose",
+             setup_edge - preset_fall_edge, held_ns, passed, apb_prepared + 1 - preset_rise_edge);
+    drain();
+    pclk_wait(4);
+    expect_status(0, 0);
+
+    // 12 commands since that flush, then a push in the first pclk cycle after presetn rises
+    pass_deletes(12 - (next_seq - flushed));
+    passed = next_seq - flushed;
+    expect_passed(passed);
+    timed_apb_reset(20.3, held_ns);
+    command = '0;
+    fork
+      push_setup(setup_edge, level);
+      push(command, EXPECT_EITHER, accepted);
+    join
+    expect_short_reset(held_ns);
+    if (setup_edge != preset_rise_edge + 1 || level !== 1'b1)
+      fail($sformatf("CMD_PUSH setup phase ended at pclk edge %0d after presetn rose, planned at the first",
+                     setup_edge - preset_rise_edge));
+    else if (apb_prepared < preset_rise_edge + 2)
+      fail($sformatf("CMD_PUSH in the first pclk cycle after presetn rose completed at pclk edge %0d after the rise, without waiting",
+                     apb_prepared + 1 - preset_rise_edge));
+    if (!accepted)
+      fail($sformatf("CMD_PUSH in the first pclk cycle after a %.1f ns APB reset, %0d commands after the last flush, ended in apb_slverr",
+                     held_ns, passed));
+    else
+      expect_bad_record(command.id);
+    $display("CMD_PUSH set up at pclk edge %0d after a %.1f ns APB reset, %0d commands after the flush, completed at edge %0d",
+             setup_edge - preset_rise_edge, held_ns, passed, apb_prepared + 1 - preset_rise_edge);
+    drain();
+    pclk_wait(4);
+    expect_status(0, 0);
+  endtask
+
   // APB ERRORS
   task automatic run_apb_errors();
     bit [11:0] unmapped [$];
