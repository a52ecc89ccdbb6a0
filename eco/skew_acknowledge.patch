diff --git a/rtl/slice_config_sync.sv b/rtl/slice_config_sync.sv
--- a/rtl/slice_config_sync.sv
+++ b/rtl/slice_config_sync.sv
@@ -24,8 +24,7 @@ module slice_config_sync
   logic                 running_q;
 
   // Leave the synchronizer out of reset, so that nothing but the request
-  // reaches its first stage. A request held through a reset is taken as
-  // soon as the reset ends.
+  // reaches its first stage
   sync_2ff u_request_sync (
     .clk (clk),
     .rst (1'b0),
@@ -34,10 +33,14 @@ module slice_config_sync
   );
 
   // Take the held value once per request. The bypass flag is kept as a
-  // register of its own, because it selects the whole beat.
+  // register of its own, because it selects the whole beat. The acknowledge
+  // leaves reset high, so that a request is taken only once it has been seen
+  // low: the synchronizer holds power-up contents until the divider first
+  // runs, and the ring side sends SKEW again whenever the datapath leaves
+  // reset.
   always_ff @(posedge clk) begin
     if (rst) begin
-      acknowledge_q <= 1'b0;
+      acknowledge_q <= 1'b1;
       delay_q <= '0;
       bypass_q <= 1'b1;
     end else begin
