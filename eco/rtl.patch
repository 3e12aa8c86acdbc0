--- a/rtl/sf_cfg_regs.sv
+++ b/rtl/sf_cfg_regs.sv
@@ -21,10 +21,11 @@
 
   // COUNTER CONTROL TO THE SPINE
   output logic                 counters_enabled,
-  output logic                 counters_clear
+  output logic                 counters_clear,
+  output logic                 ingress_hold
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5346_0100;     // revision in [7:0]
+  localparam logic [31:0] ID_VALUE = 32'h5346_0101;     // revision in [7:0]
 
   localparam logic [7:0] ADDR_ID      = 8'h00;
   localparam logic [7:0] ADDR_CONTROL = 8'h04;
@@ -37,6 +38,7 @@
 
   logic                     enabled_q;
   logic                     clear_q;
+  logic                     hold_q;
   logic [31:0]              scratch_q;
   logic                     scratch_clk;
   logic                     write_control;
@@ -55,9 +57,11 @@
     if (!rst_n) begin
       enabled_q <= 1'b1;
       clear_q   <= 1'b0;
+      hold_q    <= 1'b0;
     end else begin
       if (write_control) begin
         enabled_q <= access_write_data[0];
+        hold_q    <= access_write_data[2];
       end
       clear_q <= write_control & access_write_data[1];
     end
@@ -65,6 +69,7 @@
 
   assign counters_enabled = enabled_q;
   assign counters_clear   = clear_q;
+  assign ingress_hold     = hold_q;
 
   // SCRATCH
   sf_clock_gate u_scratch_gate (
@@ -123,7 +128,7 @@
       read_data     = {ID_VALUE[31:8], revision};
       address_valid = 1'b1;
     end else if (access_address == ADDR_CONTROL) begin
-      read_data     = {31'd0, enabled_q};
+      read_data     = {29'd0, hold_q, 1'b0, enabled_q};
       address_valid = 1'b1;
     end else if (access_address == ADDR_SCRATCH) begin
       read_data     = scratch_q;
--- a/rtl/sf_reset.sv
+++ b/rtl/sf_reset.sv
@@ -12,6 +12,9 @@
   // BANK STATUS
   input  logic [NUM_BANKS-1:0] bank_clear_done,
 
+  // INGRESS HOLD FROM CONTROL
+  input  logic                 ingress_hold,
+
   // PORT GATING
   input  logic [NUM_PORTS-1:0] skid_ready_q,
   input  logic [NUM_PORTS-1:0] rsp_valid_q,
@@ -57,7 +60,7 @@
 
   // PORT GATING
   // The raw reset enters req_ready directly, a 270 ps port-to-port path, so that no request is taken at a reset edge.
-  assign req_ready  = skid_ready_q & {NUM_PORTS{ports_open_q & rst_n}};
+  assign req_ready  = skid_ready_q & {NUM_PORTS{ports_open_q & ~ingress_hold & rst_n}};
   assign rsp_valid  = rsp_valid_q & {NUM_PORTS{ports_open_q}};
   assign binv_valid = binv_valid_q & ports_open_q;
 
--- a/rtl/snoop_filter.sv
+++ b/rtl/snoop_filter.sv
@@ -96,6 +96,7 @@
   logic       [NUM_BANKS-1:0]                bank_rsp_pending;
   logic       [NUM_BANKS-1:0]                buffer_full;
   logic                                      counters_enabled;
+  logic                                      ingress_hold;
   logic                                      counters_clear;
 
   // BANK BOUNDARY
@@ -119,6 +120,7 @@
     .core_rst_n      (core_rst_n),
     .bank_rst_n      (bank_rst_n),
     .bank_clear_done (bank_clear_done),
+    .ingress_hold    (ingress_hold),
     .skid_ready_q    (skid_ready_q),
     .rsp_valid_q     (rsp_valid_q),
     .binv_valid_q    (binv_valid_q),
@@ -397,7 +399,8 @@
     .request_accepted  (req_valid & req_ready),
     .binv_sent         (binv_accept),
     .counters_enabled  (counters_enabled),
-    .counters_clear    (counters_clear)
+    .counters_clear    (counters_clear),
+    .ingress_hold      (ingress_hold)
   );
 
   // Node n serves banks 2n-2 and 2n-1
@@ -456,6 +459,8 @@
     req_ready == '0);
   no_response_while_closed: assert property (@(posedge clk) ports_open !== 1'b0 ||
     (rsp_valid == '0 && !binv_valid));
+  no_request_while_held: assert property (@(posedge clk) ingress_hold !== 1'b1 ||
+    req_ready == '0);
 `endif
 
 endmodule
