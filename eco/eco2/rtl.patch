diff -ruN a/rtl/icic_config_crossing.sv b/rtl/icic_config_crossing.sv
--- a/rtl/icic_config_crossing.sv
+++ b/rtl/icic_config_crossing.sv
@@ -21,8 +21,10 @@
   input  logic        symbol_done
 );
 
-  // Every synchronizer of a handshake line is left out of its domain's reset. It then always shows
-  // the far side's true level, so a reset of one side can neither lose nor repeat a transfer.
+  // Every synchronizer of a handshake line is left out of its domain's reset, so it always shows the
+  // far side's true level. A status request is cut only when both resets are asserted, so a reset of
+  // one side neither loses nor repeats a status transfer. An hclk reset can cut a configuration
+  // request, which the core then takes whole or not at all.
 
   // CONFIGURATION, HCLK SIDE
   logic    config_pending;
@@ -34,6 +36,7 @@
   logic    config_request_synced;
   logic    config_ack;
   logic    config_take;
+  logic    config_pending_synced;
   logic    fetch;
 
   icic_sync #(.WIDTH(2)) u_config_to_hclk (
@@ -74,6 +77,16 @@
     .q(config_request_synced)
   );
 
+  // The core starts only on a word with no write waiting behind it, and fetches again until it has
+  // one. The pending flag crosses apart from the request and can show a write that the word already
+  // holds for a cycle longer, so it is judged while the acknowledge is up, from a cycle after the take.
+  icic_sync #(.WIDTH(1)) u_pending_to_core (
+    .clk(clk),
+    .rst_n(1'b1),
+    .d(config_pending),
+    .q(config_pending_synced)
+  );
+
   assign config_take = config_request_synced & ~config_ack;
 
   always_ff @(posedge clk) begin
@@ -83,7 +96,7 @@
       fetch <= 1'b1;
     end else begin
       config_ack <= config_request_synced;
-      if (config_take) begin
+      if (config_ack && !config_pending_synced) begin
         config_valid <= 1'b1;
         fetch <= 1'b0;
       end
@@ -106,6 +119,23 @@
   logic [7:0] symbols_holding;
   logic       status_ack;
   logic       status_request_synced;
+  logic       host_running;
+  logic       host_running_synced;
+
+  // The gather answers to hresetn, brought into clk_core, and not to the core reset, so that a count
+  // or an error event taken before a core reset still reaches the registers. hresetn clears what has
+  // not been sent and holds back new transfers, but leaves a request in flight to finish, because the
+  // slower hclk side can see a cut request late and pair it with the next one.
+  always_ff @(posedge hclk) begin
+    host_running <= hresetn;
+  end
+
+  icic_sync #(.WIDTH(1)) u_host_to_core (
+    .clk(clk),
+    .rst_n(1'b1),
+    .d(host_running),
+    .q(host_running_synced)
+  );
 
   icic_sync #(.WIDTH(1)) u_status_to_core (
     .clk(clk),
@@ -114,25 +144,29 @@
     .q(status_ack_synced)
   );
 
-  assign status_start = ((errors_pending != '0) | (symbols_pending != '0)) & ~status_request & ~status_ack_synced;
+  assign status_start = host_running_synced & ((errors_pending != '0) | (symbols_pending != '0)) & ~status_request
+                        & ~status_ack_synced;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!host_running_synced) begin
       errors_pending <= '0;
       symbols_pending <= '0;
-      status_request <= 1'b0;
+    end else if (status_start) begin
+      errors_pending <= core_errors;
+      symbols_pending <= 8'(symbol_done);
     end else begin
-      if (status_start) begin
-        errors_pending <= core_errors;
-        symbols_pending <= 8'(symbol_done);
-        status_request <= 1'b1;
-      end else begin
-        errors_pending <= errors_pending | core_errors;
-        symbols_pending <= symbols_pending + 8'(symbol_done);
-        if (status_ack_synced) begin
-          status_request <= 1'b0;
-        end
-      end
+      errors_pending <= errors_pending | core_errors;
+      symbols_pending <= symbols_pending + 8'(symbol_done);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n && !host_running_synced) begin
+      status_request <= 1'b0;
+    end else if (status_start) begin
+      status_request <= 1'b1;
+    end else if (status_ack_synced) begin
+      status_request <= 1'b0;
     end
   end
 
