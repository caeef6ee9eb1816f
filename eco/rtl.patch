diff -ru a/rtl/lehigh_ttd.sv b/rtl/lehigh_ttd.sv
--- a/rtl/lehigh_ttd.sv
+++ b/rtl/lehigh_ttd.sv
@@ -56,6 +56,7 @@
   logic [SLOT_WIDTH-1:0] eng_slot;
   logic [WORD_WIDTH-1:0] eng_word;
   logic eng_grant;
+  logic [NUM_TYPES-1:0] type_disable;
 
   // ENGINE READ PATH
   logic m_eng_read;
@@ -87,6 +88,7 @@
     .apb_ready(apb_ready),
     .apb_slverr(apb_slverr),
     .irq(irq),
+    .type_disable(type_disable),
     .rst_early(rst_early),
     .rst_pipe(rst_pipe),
     .lookups_open(lookups_open),
@@ -123,6 +125,7 @@
     .rst_pipe(rst_pipe),
     .lookups_open(lookups_open),
     .test_mode(test_mode),
+    .type_disable(type_disable),
     .key_valid(key_valid),
     .key_ready(key_ready),
     .key_dst(key_dst),
diff -ru a/rtl/ttd_apb.sv b/rtl/ttd_apb.sv
--- a/rtl/ttd_apb.sv
+++ b/rtl/ttd_apb.sv
@@ -21,6 +21,9 @@
   output logic apb_slverr,
   output logic irq,
 
+  // LOOKUP CONTROL
+  output logic [NUM_TYPES-1:0] type_disable,
+
   // COMMAND QUEUE
   output logic command_push,
   output logic command_op,
@@ -56,6 +59,7 @@
   localparam logic [3:0] STATUS = 4'd6;
   localparam logic [3:0] IRQ_STATUS = 4'd7;
   localparam logic [3:0] INFO = 4'd8;
+  localparam logic [3:0] TYPE_DISABLE = 4'd9;
 
   logic ready;
   logic prepare;
@@ -67,7 +71,7 @@
   assign ready = ~reset;
   assign prepare = apb_sel & ~(apb_enable & ready);
   assign access = apb_sel & apb_enable & ready;
-  assign address_ok = (apb_addr[1:0] == 2'b00) & (apb_addr[11:2] <= 10'd8);
+  assign address_ok = (apb_addr[1:0] == 2'b00) & (apb_addr[11:2] <= 10'd9);
   assign index = apb_addr[5:2];
 
   // STAGING REGISTERS
@@ -80,6 +84,7 @@
   logic [VRF_WIDTH-1:0] vrf_q;
   logic irq_full_q;
   logic irq_core_q;
+  logic [NUM_TYPES-1:0] type_disable_q;
 
   // READ DATA AND ERRORS
   logic error;
@@ -93,6 +98,7 @@
     end else if (apb_write) begin
       case (index)
         CMD_PUSH: error = queue_blocked | command_full;
+        TYPE_DISABLE: error = queue_blocked;
         RESULT, STATUS, INFO: error = 1'b1;
         default: error = 1'b0;
       endcase
@@ -109,6 +115,7 @@
         STATUS: read_value = {23'b0, queue_blocked, result_level, command_level};
         IRQ_STATUS: read_value = {30'b0, irq_core_q, irq_full_q};
         INFO: read_value = {20'b0, 4'(QUEUE_DEPTH), 4'b0, 4'(TIER1_SLOTS)};
+        TYPE_DISABLE: read_value = 32'(type_disable_q);
         default: read_value = '0;
       endcase
     end
@@ -166,6 +173,18 @@
     end
   end
 
+  // TYPE DISABLE
+  // Reset with the tables by the core reset, so an APB reset alone never re-enables a type.
+  always_ff @(posedge pclk) begin
+    if (core_seen) begin
+      type_disable_q <= '0;
+    end else if (write_done && index == TYPE_DISABLE) begin
+      type_disable_q <= apb_wdata[NUM_TYPES-1:0];
+    end
+  end
+
+  assign type_disable = type_disable_q;
+
   // QUEUE ACCESS
   assign command_push = write_done & (index == CMD_PUSH);
   assign command_op = apb_wdata[0];
diff -ru a/rtl/ttd_control.sv b/rtl/ttd_control.sv
--- a/rtl/ttd_control.sv
+++ b/rtl/ttd_control.sv
@@ -20,6 +20,7 @@
   output logic apb_ready,
   output logic apb_slverr,
   output logic irq,
+  output logic [NUM_TYPES-1:0] type_disable,
 
   // PIPELINE RESETS
   output logic rst_early,
@@ -201,6 +202,7 @@
     .apb_ready(apb_ready),
     .apb_slverr(apb_slverr),
     .irq(irq),
+    .type_disable(type_disable),
     .command_push(apb_push),
     .command_op(apb_op),
     .command_id(apb_id),
diff -ru a/rtl/ttd_lookup.sv b/rtl/ttd_lookup.sv
--- a/rtl/ttd_lookup.sv
+++ b/rtl/ttd_lookup.sv
@@ -9,6 +9,7 @@
   input  logic rst_pipe,
   input  logic lookups_open,
   input  logic test_mode,
+  input  logic [NUM_TYPES-1:0] type_disable,
 
   // KEY PORT
   input  logic key_valid,
@@ -392,6 +393,11 @@
   logic [W1-1:0] cap_word1;
   logic [W2-1:0] cap_word2;
   logic [W3-1:0] cap_word3;
+  logic [TYPE_WIDTH-1:0] r_type;
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [TYPE_WIDTH-1:0] r_type2;
+  logic [TYPE_WIDTH-1:0] r_type3;
+  /* verilator lint_on UNUSEDSIGNAL */
 
   ttd_tier #(
     .SLOTS(S1),
@@ -407,6 +413,7 @@
     .write_word(h_word[W1-1:0]),
     .key_load(m_lookup | (m_eng_read & (m_tier == 2'd1))),
     .key_next(m_key),
+    .key_type(r_type),
     .cap_table(r_cap_table),
     .cap_slot(r_cap_slot),
     .valid_vec(valid_vec1),
@@ -430,6 +437,7 @@
     .write_word(h_word[W2-1:0]),
     .key_load(m_lookup | (m_eng_read & (m_tier == 2'd2))),
     .key_next({m_key[97:66], m_key[33:0]}),
+    .key_type(r_type2),
     .cap_table(r_cap_table),
     .cap_slot(r_cap_slot),
     .valid_vec(valid_vec2),
@@ -442,7 +450,8 @@
   ttd_tier #(
     .SLOTS(S3),
     .KEY_WIDTH(TIER3_KEY_WIDTH),
-    .MACRO_BITS(NARROW_MACRO_BITS)
+    .MACRO_BITS(NARROW_MACRO_BITS),
+    .TYPE_OFFSET(0)
   ) u_tier3 (
     .clk(clk),
     .rst(rst_pipe),
@@ -453,6 +462,7 @@
     .write_word(h_word[W3-1:0]),
     .key_load(m_lookup | (m_eng_read & (m_tier == 2'd3))),
     .key_next({m_key[97:66], m_key[33:32]}),
+    .key_type(r_type3),
     .cap_table(r_cap_table),
     .cap_slot(r_cap_slot),
     .valid_vec(valid_vec3),
@@ -475,6 +485,21 @@
     .tier(tier)
   );
 
+  // TYPE DISABLE
+  // The type comes from the tier 1 key copy, the one nearest the decision registers.
+  logic [NUM_TYPES-1:0] type_disabled;
+  logic disabled;
+
+  ttd_sync #(
+    .WIDTH(NUM_TYPES)
+  ) u_type_sync (
+    .clk(clk),
+    .d(type_disable),
+    .q(type_disabled)
+  );
+
+  assign disabled = type_disabled[r_type];
+
   // D STAGE
   always_ff @(posedge clk) begin
     if (rst_early) begin
@@ -486,13 +511,12 @@
       res_valid <= 1'b0;
     end else begin
       dec_valid <= r_lookup;
-      if (r_lookup) begin
-        dec_tag <= r_tag;
+      dec_tag <= r_lookup ? r_tag : '0;
+      if (r_lookup && !disabled) begin
         dec_action <= action;
         dec_vrf <= vrf;
         dec_tier <= tier;
       end else begin
-        dec_tag <= '0;
         dec_action <= '0;
         dec_vrf <= '0;
         dec_tier <= '0;
diff -ru a/rtl/ttd_pkg.sv b/rtl/ttd_pkg.sv
--- a/rtl/ttd_pkg.sv
+++ b/rtl/ttd_pkg.sv
@@ -5,6 +5,7 @@
   localparam int DST_WIDTH = 32;
   localparam int SRC_WIDTH = 32;
   localparam int TYPE_WIDTH = 2;
+  localparam int NUM_TYPES = 1 << TYPE_WIDTH;
   localparam int VNI_WIDTH = 32;
   localparam int TAG_WIDTH = 16;
   localparam int VRF_WIDTH = 12;
diff -ru a/rtl/ttd_tier.sv b/rtl/ttd_tier.sv
--- a/rtl/ttd_tier.sv
+++ b/rtl/ttd_tier.sv
@@ -3,6 +3,7 @@
   parameter int SLOTS = 4,
   parameter int KEY_WIDTH = 98,
   parameter int MACRO_BITS = 128,
+  parameter int TYPE_OFFSET = 32,
   localparam int WORD_WIDTH = KEY_WIDTH + ttd_pkg::DATA_WIDTH,
   localparam int DECISION_WIDTH = ttd_pkg::DECISION_WIDTH
 ) (
@@ -19,6 +20,7 @@
   // KEY COPY
   input  logic key_load,
   input  logic [KEY_WIDTH-1:0] key_next,
+  output logic [ttd_pkg::TYPE_WIDTH-1:0] key_type,
 
   // CAPTURE SELECT
   input  logic cap_table,
@@ -54,6 +56,8 @@
     key <= key_next;
   end
 
+  assign key_type = key[TYPE_OFFSET+:ttd_pkg::TYPE_WIDTH];
+
   // MACROS AND READ REGISTERS
   for (genvar t = 0; t < 2; t++) begin : g_table
     for (genvar s = 0; s < SLOTS; s++) begin : g_slot
