--- a/rtl/scg_apb.sv
+++ b/rtl/scg_apb.sv
@@ -26,7 +26,7 @@
   input  logic        main_rst_n
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'h5C47_0001;
+  localparam logic [31:0] IDENTIFIER = 32'h5C47_0002;
 
   // Every write writes all 32 bits.
   logic unused_strobe;
--- a/rtl/scg_regs.sv
+++ b/rtl/scg_regs.sv
@@ -111,6 +111,7 @@
   logic        busy;
   logic [4:0]  tiles_open;
   logic [2:0]  sticky;
+  logic        done;
   logic [15:0] errors;
 
   assign busy = tiles_open != 5'd0;
@@ -121,6 +122,7 @@
       lat_clear <= 1'b0;
       tiles_open <= 5'd0;
       sticky <= 3'd0;
+      done <= 1'b0;
       errors <= 16'd0;
     end else begin
       if (write_ctrl) begin
@@ -130,8 +132,10 @@
       tiles_open <= tiles_open + {4'd0, tile_start} - {4'd0, e_tile_moved};
       if (clear_errors) begin
         sticky <= 3'd0;
+        done <= 1'b0;
       end else begin
         sticky <= sticky | {fault_late, fault_early, fault_type};
+        done <= done || e_tile_moved;
       end
       if (counts_clear) begin
         errors <= 16'd0;
@@ -266,7 +270,7 @@
   always_comb begin
     case (request_index)
       INDEX_CTRL: read_value = {31'd0, hold};
-      INDEX_STATUS: read_value = {25'd0, sticky, 2'd0, held, busy};
+      INDEX_STATUS: read_value = {25'd0, sticky, 1'b0, done, held, busy};
       INDEX_TILES: read_value = tiles;
       INDEX_ROWS: read_value = rows;
       INDEX_ERRORS: read_value = {16'd0, errors};
