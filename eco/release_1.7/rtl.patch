diff -ruN a/rtl/ttd_async_fifo.sv b/rtl/ttd_async_fifo.sv
--- a/rtl/ttd_async_fifo.sv
+++ b/rtl/ttd_async_fifo.sv
@@ -69,8 +69,9 @@
   );
 
   assign write_fill = write_binary_q - to_binary(read_gray_seen);
-  // Full has no reset term, so an APB access waiting through a reset is decided as after it.
-  assign write_full = write_fill[3];
+  // Full is held low while the write side is in reset, because the copy of the
+  // read pointer can then be cleared ahead of the write pointer.
+  assign write_full = write_fill[3] & ~write_reset;
   assign write_level = write_reset ? 4'd0 : write_fill;
 
   // WORDS
