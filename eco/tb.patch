diff --git a/tb/dowitcher_tb.sv b/tb/dowitcher_tb.sv
index f01c000..3093745 100644
--- a/tb/dowitcher_tb.sv
+++ b/tb/dowitcher_tb.sv
@@ -651,6 +651,17 @@ module dowitcher_tb;
 
   localparam bit [63:0] IDENTITY = 64'h0000_0000_0003_FFFF;
 
+  // Exponents of the own records checked, for the report
+  int exponent_low;
+  int exponent_high;
+
+  function automatic void exponent_seen(int exponent);
+    if (exponent < exponent_low)
+      exponent_low = exponent;
+    if (exponent > exponent_high)
+      exponent_high = exponent;
+  endfunction
+
   function automatic void expect_slot(int index);
     record_t records [4][2][22];
     own_record_t item;
@@ -661,8 +672,8 @@ module dowitcher_tb;
         symbol = (f == 0) ? 21 - q : q;
         for (int c = 0; c < CELLS; c++)
           if (slots[index].cfg.cells[c].enable) begin
-            record_beats(records[c][f][symbol], record_header(c, f, symbol, slots[index].number, slots[index].carrier),
-                         item.beats);
+            record_beats(records[c][f][symbol], record_header(c, f, symbol, slots[index].number, slots[index].carrier,
+                                                              records[c][f][symbol].ep), item.beats);
             item.slot = index;
             item.last = 0;
             own_expected.push_back(item);
@@ -683,7 +694,7 @@ module dowitcher_tb;
     int expected_pages;
     own_record_t item;
     own_last_cycle = cycle;
-    if (beats[0][63:40] != 0 || beats[0][23:18] != 0)
+    if (beats[0][63:48] != 0 || beats[0][23:18] != 0)
       fail($sformatf("own record header %016h has bits set in its zero fields", beats[0]));
     if (own_capture) begin
       item.beats = beats;
@@ -713,6 +724,10 @@ module dowitcher_tb;
         slot_ended(item.slot, cycle);
     end
     item = own_expected.pop_front();
+    if (beats[0][47:40] !== item.beats[0][47:40])
+      fail($sformatf("record %s carries exponent %0d, expected %0d", identity_text(beats[0]), header_exponent(beats[0]),
+                     header_exponent(item.beats[0])));
+    exponent_seen(header_exponent(beats[0]));
     for (int b = 1; b < 9; b++)
       if (beats[b] !== item.beats[b]) begin
         fail($sformatf("record %s beat %0d is %016h, expected %016h", identity_text(beats[0]), b, beats[b],
@@ -1240,11 +1255,12 @@ module dowitcher_tb;
       if (!cfg.cells[c].enable || symbol > 21)
         return -1;
       record_beats(records[c][field][symbol], record_header(c, field, symbol, slots[slot_index].number,
-                   slots[slot_index].carrier), beats);
+                   slots[slot_index].carrier, records[c][field][symbol].ep), beats);
       for (int b = 1; b < 9; b++)
         if (beats[b] != own_captured[i].beats[b])
           return -1;
-      if ((beats[0] & IDENTITY) != (own_captured[i].beats[0] & IDENTITY))
+      if ((beats[0] & IDENTITY) != (own_captured[i].beats[0] & IDENTITY)
+          || beats[0][47:40] != own_captured[i].beats[0][47:40])
         return -1;
       count++;
     end
@@ -2005,6 +2021,60 @@ module dowitcher_tb;
     end
   endtask
 
+  // Deepest exponent: every code 16QAM at the largest gain, n = 10 and faint random chips. The small taps keep the
+  // 16QAM threshold at 0, so every decision has magnitude 3, which gives each engine the most regressor energy and
+  // the least forgetting and drives eP to -17 (0xEF), the lowest that a search of the model over the port stimulus
+  // found. P stays positive definite, so eP never rises above EP0, and one field's regressor energy bounds its fall.
+  // With limit set the run also asks for eP at -128 or 127, which no port stimulus reaches: that run is a listed miss.
+  task automatic run_exponent(bit limit);
+    cfg_t cfg;
+    record_t records [4][2][22];
+    int low;
+    int high;
+    int symbol;
+    string where;
+    note("exponent: cells 0 and 1, 16 codes of 16QAM at gain 255, n = 10, random chips of amplitude 25");
+    cycle_limit = 130000;
+    cfg = random_cfg(4'b0011, 16'hFFFF, 16'hFFFF, 255, 255, 10);
+    write_config(cfg, 10, 1);
+    for (int n = 0; n < SLOT_CHIPS; n++)
+      page_a[n] = {16'(signal.range(-25, 25)), 16'(signal.range(-25, 25))};
+    push_page(0, page_a, 1, 1, 3'b000);
+    push_marker(0);
+    wait_handover(1, 5000, "the tracked slot");
+    wait_slot(0);
+
+    // The model's exponents of the slot's records, which the headers have been checked against
+    track_slot(slots[0].cfg, slots[0].y, CELLS, records);
+    low = 1000;
+    high = -1000;
+    where = "";
+    for (int c = 0; c < CELLS; c++)
+      if (slots[0].cfg.cells[c].enable)
+        for (int f = 0; f < 2; f++)
+          for (int q = 0; q < 22; q++) begin
+            symbol = (f == 0) ? 21 - q : q;
+            if (records[c][f][symbol].ep < low) begin
+              low = records[c][f][symbol].ep;
+              where = $sformatf("cell %0d field %0d symbol %0d", c, f + 1, symbol);
+            end
+            if (records[c][f][symbol].ep > high)
+              high = records[c][f][symbol].ep;
+          end
+    note($sformatf("model exponents of the records: %0d (first at %s) to %0d; headers checked: %0d to %0d", low, where,
+                   high, exponent_low, exponent_high));
+    if (slots[0].received != slots[0].expected)
+      fail($sformatf("the slot gave %0d of %0d records", slots[0].received, slots[0].expected));
+    if (exponent_low != low || exponent_high != high)
+      fail($sformatf("the headers checked reached exponents %0d to %0d, the model %0d to %0d", exponent_low,
+                     exponent_high, low, high));
+    if (low > -17)
+      fail($sformatf("the model's eP in the records stays above -17, at %0d to %0d", low, high));
+    if (limit && low > EP_MIN && high < EP_MAX)
+      fail($sformatf("exponent limit not reached: the model's eP in the records stays within %0d to %0d, not %0d or %0d",
+                     low, high, EP_MIN, EP_MAX));
+  endtask
+
   logic [31:0] page_a [864];
   logic [31:0] page_b [864];
   logic [31:0] page_c [864];
@@ -2023,6 +2093,8 @@ module dowitcher_tb;
       "fields": run_fields();
       "modes": run_modes();
       "convergence": run_convergence();
+      "exponent_deep": run_exponent(0);
+      "exponent_limit": run_exponent(1);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
@@ -2030,6 +2102,8 @@ module dowitcher_tb;
   function automatic void finish_run();
     note($sformatf("%0d own records and %0d records of the copy below checked, %0d chips, %0d ring bytes",
                    own_checked, south_checked, chips_checked, ring_bytes_checked));
+    if (own_checked > 0)
+      note($sformatf("exponents of the own records checked: %0d to %0d", exponent_low, exponent_high));
     if (fail_count > 0)
       $display("BENCH FAIL: %0d failures in run %s", fail_count, test_name);
     else
@@ -2137,6 +2211,8 @@ module dowitcher_tb;
     source_log = 0;
     south_run = 0;
     first_record_latency = 0;
+    exponent_low = 1000;
+    exponent_high = -1000;
   endfunction
 
   initial begin
diff --git a/tb/dowitcher_tb_pkg.sv b/tb/dowitcher_tb_pkg.sv
index abd2565..8c488d2 100644
--- a/tb/dowitcher_tb_pkg.sv
+++ b/tb/dowitcher_tb_pkg.sv
@@ -204,7 +204,9 @@ package dowitcher_tb_pkg;
 
   // Records
 
-  function automatic bit [63:0] record_header(int index, int field, int symbol, int slot_number, int carrier);
+  // The exponent is eP of the record's engine, which bits 47:40 carry in two's complement
+  function automatic bit [63:0] record_header(int index, int field, int symbol, int slot_number, int carrier,
+                                              int exponent = 0);
     bit [63:0] header;
     header = '0;
     header[1:0] = 2'(index);
@@ -212,9 +214,14 @@ package dowitcher_tb_pkg;
     header[7:3] = 5'(symbol);
     header[15:8] = 8'(slot_number);
     header[17:16] = 2'(carrier);
+    header[47:40] = 8'(exponent);
     return header;
   endfunction
 
+  function automatic int header_exponent(bit [63:0] header);
+    return int'($signed(header[47:40]));
+  endfunction
+
   function automatic bit [31:0] tap_word(cplx_t tap);
     return {16'(tap.q), 16'(tap.i)};
   endfunction
