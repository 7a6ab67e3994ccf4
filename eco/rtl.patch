diff -ru a/rtl/dowitcher.sv b/rtl/dowitcher.sv
--- a/rtl/dowitcher.sv	2026-12-26 00:19:21.027005674 +0000
+++ b/rtl/dowitcher.sv	2026-12-26 00:19:21.183806596 +0000
@@ -109,6 +109,7 @@
     logic [CELLS-1:0]    tap_valid;
     logic [3:0]          tap_index [CELLS];
     logic [31:0]         tap_data [CELLS];
+    logic [7:0]          tap_exponent [CELLS];
     logic [CELLS-1:0]    pr_valid;
     logic [CELLS*72-1:0] pr;
     logic [CELLS-1:0]    gp_valid;
@@ -123,6 +124,7 @@
     logic [1:0]  bus_cell;
     logic [3:0]  bus_index;
     logic [31:0] bus_data;
+    logic [7:0]  bus_exponent;
     logic        bus_record;
     logic        bus_field;
     logic [4:0]  bus_symbol;
@@ -360,6 +362,7 @@
             .tap_valid       (tap_valid[c]),
             .tap_index       (tap_index[c]),
             .tap_data        (tap_data[c]),
+            .tap_exponent    (tap_exponent[c]),
             .pr_valid        (pr_valid[c]),
             .pr              (pr[c*72 +: 72]),
             .gp_valid        (gp_valid[c]),
@@ -395,11 +398,13 @@
         bus_cell  = 2'd0;
         bus_index = 4'd0;
         bus_data  = 32'd0;
+        bus_exponent = 8'd0;
         for (int c = 0; c < CELLS; c++) begin
             bus_valid = bus_valid | tap_valid[c];
             bus_cell  = bus_cell | ({2{tap_valid[c]}} & 2'(c));
             bus_index = bus_index | ({4{tap_valid[c]}} & tap_index[c]);
             bus_data  = bus_data | ({32{tap_valid[c]}} & tap_data[c]);
+            bus_exponent = bus_exponent | ({8{tap_valid[c]}} & tap_exponent[c]);
         end
     end
 
@@ -412,6 +417,7 @@
         .bus_cell        (bus_cell),
         .bus_index       (bus_index),
         .bus_data        (bus_data),
+        .bus_exponent    (bus_exponent),
         .bus_record      (bus_record),
         .bus_field       (bus_field),
         .bus_symbol      (bus_symbol),
diff -ru a/rtl/record_merge.sv b/rtl/record_merge.sv
--- a/rtl/record_merge.sv	2026-12-26 00:19:21.027310977 +0000
+++ b/rtl/record_merge.sv	2026-12-26 00:19:21.184697978 +0000
@@ -8,6 +8,7 @@
     input  logic [1:0]  bus_cell,
     input  logic [3:0]  bus_index,
     input  logic [31:0] bus_data,
+    input  logic [7:0]  bus_exponent,
     input  logic        bus_record,
     input  logic        bus_field,
     input  logic [4:0]  bus_symbol,
@@ -32,6 +33,7 @@
     logic [1:0]  tap_cell;
     logic [3:0]  tap_index;
     logic [31:0] tap_data;
+    logic [7:0]  tap_exponent;
     logic        tap_record;
     logic        tap_field;
     logic [4:0]  tap_symbol;
@@ -106,6 +108,7 @@
         tap_cell         <= bus_cell;
         tap_index        <= bus_index;
         tap_data         <= bus_data;
+        tap_exponent     <= bus_exponent;
         tap_field        <= bus_field;
         tap_symbol       <= bus_symbol;
         tap_slot_seq     <= slot_seq;
@@ -118,7 +121,7 @@
     assign beat_end = tap_valid && tap_record && tap_index[0] && record_open;
     assign own_write = (header_start && record_fits) || beat_end;
 
-    assign header = {24'd0, page_drops, own_drops, 6'd0, tap_slot_carrier, tap_slot_seq, tap_symbol, tap_field, tap_cell};
+    assign header = {16'd0, tap_exponent, page_drops, own_drops, 6'd0, tap_slot_carrier, tap_slot_seq, tap_symbol, tap_field, tap_cell};
     assign own_wdata = header_start ? {1'b0, header} : {tap_index == 4'd15, tap_data, tap_even};
 
     always_ff @(posedge clk or negedge rst_n) begin
diff -ru a/rtl/rls_engine.sv b/rtl/rls_engine.sv
--- a/rtl/rls_engine.sv	2026-12-26 00:19:21.027541609 +0000
+++ b/rtl/rls_engine.sv	2026-12-26 00:48:39.027386980 +0000
@@ -32,6 +32,7 @@
     output logic        tap_valid,
     output logic [3:0]  tap_index,
     output logic [31:0] tap_data,
+    output logic [7:0]  tap_exponent,
     output logic        pr_valid,
     output logic [71:0] pr,
     output logic        gp_valid,
@@ -1109,6 +1110,8 @@
     end
 
     // Tap bus and valids
+    // The exponent register changes only at an update's exponent load, and no update runs between the symbol's last
+    // update, which writes the tap copy, and the copy's stream. The record merge reads it only on a tap copy's stream.
     logic stream_out;
 
     assign stream_out = in_stream && cycle >= 8'd3 && cycle <= 8'd18;
@@ -1118,12 +1121,14 @@
             tap_valid <= 1'b0;
             tap_index <= 4'd0;
             tap_data  <= 32'd0;
+            tap_exponent <= 8'd0;
             pr_valid  <= 1'b0;
             gp_valid  <= 1'b0;
         end else begin
             tap_valid <= stream_out;
             tap_index <= stream_out ? 4'(cycle - 8'd3) : 4'd0;
             tap_data  <= stream_out ? read_data : 32'd0;
+            tap_exponent <= stream_out ? exponent : 8'd0;
             pr_valid  <= in_update && cycle == PR_READY;
             gp_valid  <= in_update && cycle == GP_READY;
         end
