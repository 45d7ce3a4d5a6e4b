diff --git a/rtl/lcu.sv b/rtl/lcu.sv
index 87edc41..b4c136c 100644
--- a/rtl/lcu.sv
+++ b/rtl/lcu.sv
@@ -203,6 +203,7 @@ module lcu
   logic [1:0][ST_WIDTH-1:0]   head_store;
   logic [1:0][LD_WIDTH-1:0]   head_load;
   logic [1:0][9:0]            head_store_line;
+  logic [1:0]                 head_st_device;
 
   assign head_pc1          = head_data[PC1_LSB-PC_WIDTH +: PC_WIDTH];
   assign head_flags        = head_data[FLAGS_LSB-PC_WIDTH +: FLAGS_WIDTH];
@@ -216,6 +217,9 @@ module lcu
   assign head_store_line[0] = head_store[0][ST_ADDR+15:ST_ADDR+6];
   assign head_store_line[1] = head_store[1][ST_ADDR+15:ST_ADDR+6];
 
+  assign head_st_device[0] = head_store[0][ST_ATTR];
+  assign head_st_device[1] = head_store[1][ST_ATTR];
+
   // ----------------------------------------------------------------------------
   // Configuration, ring and recorder
   // ----------------------------------------------------------------------------
@@ -356,6 +360,7 @@ module lcu
     .head_valid           (head_valid),
     .head_wb_en           (head_wb_en),
     .head_st_en           (head_st_en),
+    .head_st_device       (head_st_device),
     .head_ld_en           (head_ld_en),
     .skid_busy_if_pop     (skid_busy_if_pop),
     .skid_busy_if_keep    (skid_busy_if_keep),
diff --git a/rtl/lcu_ctrl.sv b/rtl/lcu_ctrl.sv
index 5ed275a..1b6b698 100644
--- a/rtl/lcu_ctrl.sv
+++ b/rtl/lcu_ctrl.sv
@@ -19,6 +19,7 @@ module lcu_ctrl
   input  logic                   head_valid,
   input  logic [1:0]             head_wb_en,
   input  logic [1:0]             head_st_en,
+  input  logic [1:0]             head_st_device,
   input  logic [1:0]             head_ld_en,
   input  logic                   skid_busy_if_pop,
   input  logic                   skid_busy_if_keep,
@@ -111,11 +112,13 @@ module lcu_ctrl
   logic                 closing_valid;
   logic [4:0]           idle_count;
   logic                 second_flag;
+  logic                 device_close;
 
   logic open_empty;
   logic open_full;
   logic open_last;
   logic idle_full;
+  logic device_store;
   logic close_request;
 
   always_comb begin
@@ -130,7 +133,8 @@ module lcu_ctrl
   assign open_full     = open_count == interval_size;
   assign open_last     = open_count == interval_size - 6'd1;
   assign idle_full     = idle_count[4];
-  assign close_request = cfg_close | deferred_open | idle_full;
+  assign device_store  = |(head_st_en & head_st_device);
+  assign close_request = cfg_close | deferred_open | idle_full | device_close;
 
   assign fix = results_taken & ~closing_valid & ~open_empty & (open_full | close_request);
 
@@ -381,6 +385,7 @@ module lcu_ctrl
       period_count   <= 16'd0;
       armed          <= 1'b0;
       selftest_stall <= 1'b0;
+      device_close   <= 1'b0;
     end else begin
       state         <= next_state;
       init_index    <= init_index + {5'd0, state_init};
@@ -420,6 +425,7 @@ module lcu_ctrl
         period_count   <= 16'd0;
         armed          <= 1'b0;
         selftest_stall <= 1'b0;
+        device_close   <= 1'b0;
       end else begin
         pop_seq        <= pop_seq + {7'd0, pop};
         clean_seq      <= clean_seq + {7'd0, clean};
@@ -428,6 +434,10 @@ module lcu_ctrl
         armed          <= armed_next;
         selftest_stall <= selftest_stall_next;
 
+        // A device store popped in a fix cycle belongs to the new interval, so
+        // its set wins over the clear by that fix
+        device_close   <= (pop & device_store) | (device_close & ~fix);
+
         if (pop | open_empty) begin
           idle_count <= 5'd0;
         end else if (~idle_full) begin
