diff --git a/model/dowitcher_model_pkg.sv b/model/dowitcher_model_pkg.sv
index 75ba3cb..711e0ff 100644
--- a/model/dowitcher_model_pkg.sv
+++ b/model/dowitcher_model_pkg.sv
@@ -29,7 +29,8 @@ package dowitcher_model_pkg;
     cplx_t pend0, pend1;
   } engine_t;
 
-  typedef struct { cplx_t taps [16]; } record_t;
+  // ep is the engine's exponent eP after the pass of the symbol's last update, which header bits 47:40 carry
+  typedef struct { cplx_t taps [16]; int ep; } record_t;
 
   // The larger functions are kept out of line with verilator no_inline_task, because Verilator 5.046
   // can split a long inlined procedure into several functions and reset its block-local variables.
@@ -552,9 +553,11 @@ package dowitcher_model_pkg;
       gp[c] = 0;
       pr[c] = cplx(0, 0);
       for (int f = 0; f < 2; f++)
-        for (int s = 0; s < 22; s++)
+        for (int s = 0; s < 22; s++) begin
           for (int m = 0; m < 16; m++)
             rec[c][f][s].taps[m] = cplx(0, 0);
+          rec[c][f][s].ep = 0;
+        end
     end
 
     // Seed every enabled cell
@@ -618,11 +621,13 @@ package dowitcher_model_pkg;
               engine_second_half(engine[c], n, gp[c], gj, err);
         end
 
-        // Record the taps after the last update
+        // Record the taps and the exponent after the last update
         symbol = field_symbol(f, q);
         for (int c = 0; c < 4; c++)
-          if (en[c])
+          if (en[c]) begin
             rec[c][f][symbol].taps = engine[c].h;
+            rec[c][f][symbol].ep = engine[c].ep;
+          end
       end
     end
   endfunction
