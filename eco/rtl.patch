diff -ruN a/rtl/lehigh_ttd.sv b/rtl/lehigh_ttd.sv
--- a/rtl/lehigh_ttd.sv
+++ b/rtl/lehigh_ttd.sv
@@ -57,6 +57,7 @@
   logic [WORD_WIDTH-1:0] eng_word;
   logic eng_grant;
   logic [NUM_TYPES-1:0] type_disable;
+  logic [NUM_TYPES-1:0] miss_trap;
 
   // ENGINE READ PATH
   logic m_eng_read;
@@ -89,6 +90,7 @@
     .apb_slverr(apb_slverr),
     .irq(irq),
     .type_disable(type_disable),
+    .miss_trap(miss_trap),
     .rst_early(rst_early),
     .rst_pipe(rst_pipe),
     .lookups_open(lookups_open),
@@ -126,6 +128,7 @@
     .lookups_open(lookups_open),
     .test_mode(test_mode),
     .type_disable(type_disable),
+    .miss_trap(miss_trap),
     .key_valid(key_valid),
     .key_ready(key_ready),
     .key_dst(key_dst),
diff -ruN a/rtl/ttd_apb.sv b/rtl/ttd_apb.sv
--- a/rtl/ttd_apb.sv
+++ b/rtl/ttd_apb.sv
@@ -23,6 +23,7 @@
 
   // LOOKUP CONTROL
   output logic [NUM_TYPES-1:0] type_disable,
+  output logic [NUM_TYPES-1:0] miss_trap,
 
   // COMMAND QUEUE
   output logic command_push,
@@ -60,6 +61,7 @@
   localparam logic [3:0] IRQ_STATUS = 4'd7;
   localparam logic [3:0] INFO = 4'd8;
   localparam logic [3:0] TYPE_DISABLE = 4'd9;
+  localparam logic [3:0] MISS_TRAP = 4'd10;
 
   logic ready;
   logic prepare;
@@ -71,7 +73,7 @@
   assign ready = ~reset;
   assign prepare = apb_sel & ~(apb_enable & ready);
   assign access = apb_sel & apb_enable & ready;
-  assign address_ok = (apb_addr[1:0] == 2'b00) & (apb_addr[11:2] <= 10'd9);
+  assign address_ok = (apb_addr[1:0] == 2'b00) & (apb_addr[11:2] <= 10'd10);
   assign index = apb_addr[5:2];
 
   // STAGING REGISTERS
@@ -85,6 +87,7 @@
   logic irq_full_q;
   logic irq_core_q;
   logic [NUM_TYPES-1:0] type_disable_q;
+  logic [NUM_TYPES-1:0] miss_trap_q;
 
   // READ DATA AND ERRORS
   logic error;
@@ -99,6 +102,7 @@
       case (index)
         CMD_PUSH: error = queue_blocked | command_full;
         TYPE_DISABLE: error = queue_blocked;
+        MISS_TRAP: error = queue_blocked;
         RESULT, STATUS, INFO: error = 1'b1;
         default: error = 1'b0;
       endcase
@@ -116,6 +120,7 @@
         IRQ_STATUS: read_value = {30'b0, irq_core_q, irq_full_q};
         INFO: read_value = {20'b0, 4'(QUEUE_DEPTH), 4'b0, 4'(TIER1_SLOTS)};
         TYPE_DISABLE: read_value = 32'(type_disable_q);
+        MISS_TRAP: read_value = 32'(miss_trap_q);
         default: read_value = '0;
       endcase
     end
@@ -185,6 +190,18 @@
 
   assign type_disable = type_disable_q;
 
+  // MISS TRAP
+  // Reset and written exactly as the type disable, beside it.
+  always_ff @(posedge pclk) begin
+    if (core_seen) begin
+      miss_trap_q <= '0;
+    end else if (write_done && index == MISS_TRAP) begin
+      miss_trap_q <= apb_wdata[NUM_TYPES-1:0];
+    end
+  end
+
+  assign miss_trap = miss_trap_q;
+
   // QUEUE ACCESS
   assign command_push = write_done & (index == CMD_PUSH);
   assign command_op = apb_wdata[0];
diff -ruN a/rtl/ttd_control.sv b/rtl/ttd_control.sv
--- a/rtl/ttd_control.sv
+++ b/rtl/ttd_control.sv
@@ -21,6 +21,7 @@
   output logic apb_slverr,
   output logic irq,
   output logic [NUM_TYPES-1:0] type_disable,
+  output logic [NUM_TYPES-1:0] miss_trap,
 
   // PIPELINE RESETS
   output logic rst_early,
@@ -203,6 +204,7 @@
     .apb_slverr(apb_slverr),
     .irq(irq),
     .type_disable(type_disable),
+    .miss_trap(miss_trap),
     .command_push(apb_push),
     .command_op(apb_op),
     .command_id(apb_id),
diff -ruN a/rtl/ttd_lookup.sv b/rtl/ttd_lookup.sv
--- a/rtl/ttd_lookup.sv
+++ b/rtl/ttd_lookup.sv
@@ -10,6 +10,7 @@
   input  logic lookups_open,
   input  logic test_mode,
   input  logic [NUM_TYPES-1:0] type_disable,
+  input  logic [NUM_TYPES-1:0] miss_trap,
 
   // KEY PORT
   input  logic key_valid,
@@ -513,6 +514,24 @@
 
   assign disabled = type_disabled[r_type];
 
+  // MISS TRAP
+  // Selected by the same key copy as the type disable. A miss of an enabled
+  // type whose bit is set gets action 2; dec_enable already holds the disable.
+  logic [NUM_TYPES-1:0] type_trapped;
+  logic trap_sel;
+  logic hit;
+
+  ttd_sync #(
+    .WIDTH(NUM_TYPES)
+  ) u_trap_sync (
+    .clk(clk),
+    .d(miss_trap),
+    .q(type_trapped)
+  );
+
+  assign trap_sel = type_trapped[r_type];
+  assign hit = |tier_hit;
+
   // D STAGE
   // The decision enable is settled early in the cycle, so it meets the
   // resolved fields in the last gate before the registers.
@@ -531,7 +550,7 @@
     end else begin
       dec_valid <= r_lookup;
       dec_tag <= r_tag & {TAG_WIDTH{r_lookup}};
-      dec_action <= action & {ACTION_WIDTH{dec_enable}};
+      dec_action <= (action & {ACTION_WIDTH{dec_enable}}) | {dec_enable & trap_sel & ~hit, 1'b0};
       dec_vrf <= vrf & {VRF_WIDTH{dec_enable}};
       dec_tier <= tier & {2{dec_enable}};
       res_valid <= r_read;
