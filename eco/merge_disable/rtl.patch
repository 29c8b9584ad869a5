--- a/rtl/hoopoe_ptw.sv
+++ b/rtl/hoopoe_ptw.sv
@@ -62,6 +62,7 @@
   // intake
   logic        enable;
   logic        cache_enable;
+  logic        merge_disable;
   logic        init_done;
   logic        miss_valid;
   logic        miss_ready;
@@ -136,6 +137,7 @@
     .rsp_flit1           (rsp_flit1),
     .rsp_marked          (rsp_marked),
     .cache_enable        (cache_enable),
+    .merge_disable       (merge_disable),
     .init_done           (init_done),
     .command_valid       (command_valid),
     .command_ready       (command_ready),
@@ -225,6 +227,7 @@
     .cross_acknowledge   (cross_acknowledge),
     .enable              (enable),
     .cache_enable        (cache_enable),
+    .merge_disable       (merge_disable),
     .command_valid       (command_valid),
     .command_ready       (command_ready),
     .command_op          (command_op),
--- a/rtl/ptw_command_sync.sv
+++ b/rtl/ptw_command_sync.sv
@@ -10,6 +10,7 @@
 
   output logic             enable,
   output logic             cache_enable,
+  output logic             merge_disable,
 
   output logic             command_valid,
   input  logic             command_ready,
@@ -141,11 +142,13 @@
   // enables
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      enable       <= 1'b0;
-      cache_enable <= 1'b0;
+      enable        <= 1'b0;
+      cache_enable  <= 1'b0;
+      merge_disable <= 1'b0;
     end else if (state == Captured && op == OpControl) begin
-      enable       <= data[0];
-      cache_enable <= data[1];
+      enable        <= data[0];
+      cache_enable  <= data[1];
+      merge_disable <= data[2];
     end
   end
 
--- a/rtl/ptw_core.sv
+++ b/rtl/ptw_core.sv
@@ -33,6 +33,7 @@
   output logic [1:0]               rsp_marked,
 
   input  logic                     cache_enable,
+  input  logic                     merge_disable,
   output logic                     init_done,
 
   input  logic                     command_valid,
@@ -390,6 +391,7 @@
   // start level and pointer, the deeper of the key's own and the caches'
   logic                  cmp_key;
   logic                  cmp_continuation;
+  logic                  cmp_merge_blocked;
   logic                  mrg_marked;
   logic [1:0]            start_level;
   logic [PA_WIDTH-1:0]   start_pointer;
@@ -403,6 +405,7 @@
 
   assign cmp_key = (cmp_op == OP_MISS) || (cmp_op == OP_CONTINUATION);
   assign cmp_continuation = (cmp_op == OP_CONTINUATION);
+  assign cmp_merge_blocked = merge_disable && (cmp_op == OP_MISS);
   assign mrg_marked = cmp_marked || (mark_valid && (cmp_context == command_context));
 
   always_comb begin
@@ -457,6 +460,7 @@
     .cmp_tag              (cmp_tag),
     .cmp_start_level      (start_level),
     .cmp_marked           (mrg_marked),
+    .cmp_merge_blocked    (cmp_merge_blocked),
     .slot_candidate_valid (slot_candidate_valid),
     .slot_candidate       (slot_candidate),
     .mrg_join             (mrg_join),
--- a/rtl/ptw_registers.sv
+++ b/rtl/ptw_registers.sv
@@ -111,7 +111,7 @@
   assign crossing = write_control || write_command || write_snapshot || read_counter;
 
   // registers
-  logic [1:0]  control;
+  logic [2:0]  control;
   logic [7:0]  inv_context;
   logic [31:0] inv_va_low;
   logic [3:0]  inv_va_high;
@@ -119,13 +119,13 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      control     <= 2'd0;
+      control     <= 3'd0;
       inv_context <= 8'd0;
       inv_va_low  <= 32'd0;
       inv_va_high <= 4'd0;
     end else begin
       if (write_control) begin
-        control <= reg_wdata[1:0];
+        control <= reg_wdata[2:0];
       end
       if (write_context) begin
         inv_context <= reg_wdata[7:0];
@@ -200,7 +200,7 @@
       cross_data <= '0;
     end else if (write_control) begin
       cross_op   <= OpControl;
-      cross_data <= {44'd0, reg_wdata[1:0]};
+      cross_data <= {43'd0, reg_wdata[2:0]};
     end else if (write_command) begin
       cross_op   <= OpInvalidate;
       cross_data <= {reg_wdata[1:0], inv_context, inv_va_high, inv_va_low};
@@ -237,7 +237,7 @@
 
   always_comb begin
     case (reg_addr)
-      AddressControl: local_word = {30'd0, control};
+      AddressControl: local_word = {29'd0, control};
       AddressStatus: local_word = {28'd0, status_synced[3:2], status_synced[1] || inv_pending, status_synced[0]};
       AddressContext: local_word = {24'd0, inv_context};
       AddressVaLow: local_word = inv_va_low;
--- a/rtl/ptw_walk_table.sv
+++ b/rtl/ptw_walk_table.sv
@@ -17,6 +17,7 @@
   input  logic [TAG_WIDTH-1:0]     cmp_tag,
   input  logic [1:0]               cmp_start_level,
   input  logic                     cmp_marked,
+  input  logic                     cmp_merge_blocked,
 
   input  logic [1:0]               slot_candidate_valid,
   input  logic [SLOT_WIDTH-1:0]    slot_candidate [2],
@@ -200,12 +201,15 @@
     end
   end
 
-  // join or allocate
+  // join or allocate, where a miss kept from joining allocates its walk marked so
+  // that no later key finds two usable walks at one depth
   logic [1:0] mrg_depth;
+  logic       mrg_match;
 
-  assign mrg_join = cmp_key && (|found) && (deepest >= cmp_start_level);
+  assign mrg_match = cmp_key && (|found) && (deepest >= cmp_start_level);
+  assign mrg_join = mrg_match && !cmp_merge_blocked;
   assign mrg_allocate = cmp_key && !mrg_join;
-  assign mrg_join_page = cmp_key && found[3];
+  assign mrg_join_page = cmp_key && found[3] && !cmp_merge_blocked;
   assign mrg_depth = mrg_join ? deepest : 2'd3;
   assign mrg_bank = mrg_join ? chosen_bank : allocate_bank;
   assign mrg_slot = bank_slot[mrg_bank];
@@ -316,7 +320,7 @@
       if (!rst_n) begin
         marked[e] <= 1'b0;
       end else if (allocated) begin
-        marked[e] <= cmp_marked;
+        marked[e] <= cmp_marked || mrg_match;
       end else if (marking) begin
         marked[e] <= 1'b1;
       end
