Two-entry allocation ECO for Vulpecula-TAGE

On a mispredict each slot allocates up to two entries in different tables
above its provider. The choice stays in tage_alloc, so the update engine,
the U4 allocation mask register and the tiles' U5 apply are unchanged.
Apply with patch -p1 from the repository root.

diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -221,11 +221,12 @@
    decrements otherwise (saturating at 0 and 3).
 #. When the slot's mispredict bit is set and ``P`` is lower than
    ``NUM_TABLES`` (or missing), the candidates are the enabled tables above
-   ``P`` whose entry has a useful count of 0. With two or more candidates,
-   the second lowest is taken when bit ``s`` of the allocation LFSR is 1, and
-   the lowest otherwise. With one, it is taken. The new entry has the table's
-   tag, a counter of 4 when the branch was taken and 3 when not, and a useful
-   count of 0.
+   ``P`` whose entry has a useful count of 0. Up to two of them are
+   allocated, each in its own table. With three or more candidates, the
+   second and third lowest are taken when bit ``s`` of the allocation LFSR
+   is 1, and the two lowest otherwise. With two, both are taken, and with
+   one, it is taken. Each new entry has its table's tag, a counter of 4 when
+   the branch was taken and 3 when not, and a useful count of 0.
 #. With no candidate, the allocation fails. A slot whose provider is table
    ``NUM_TABLES`` does not allocate, and this is not a failure.
 
diff -ruN a/model/tage_model.sv b/model/tage_model.sv
--- a/model/tage_model.sv
+++ b/model/tage_model.sv
@@ -466,7 +466,8 @@
         logic        taken;
         int          first;
         int          second;
-        int          chosen;
+        int          third;
+        int          chosen [2];
 
         for (int t = 0; t < N; t++)
           decision_word[t] = u4_word[t];
@@ -511,17 +512,22 @@
             if (u4_data[52 + 4*s] && provider < N - 1) begin
               first = -1;
               second = -1;
+              third = -1;
               for (int t = 0; t < N; t++)
                 if (t > provider && enable[t] && entry_useful(u4_word[t], s) == 2'd0) begin
                   if (first < 0)
                     first = t;
                   else if (second < 0)
                     second = t;
+                  else if (third < 0)
+                    third = t;
                 end
-              chosen = (second >= 0 && lfsr[s]) ? second : first;
-              if (chosen >= 0)
-                decision_word[chosen][16*s +: 16] = {2'd0, taken ? 3'd4 : 3'd3, u4_tag[chosen]};
-              else
+              chosen[0] = (third >= 0 && lfsr[s]) ? second : first;
+              chosen[1] = (third >= 0 && lfsr[s]) ? third : second;
+              for (int k = 0; k < 2; k++)
+                if (chosen[k] >= 0)
+                  decision_word[chosen[k]][16*s +: 16] = {2'd0, taken ? 3'd4 : 3'd3, u4_tag[chosen[k]]};
+              if (first < 0)
                 failed[s] = 1'b1;
             end
           end
diff -ruN a/rtl/tage_alloc.sv b/rtl/tage_alloc.sv
--- a/rtl/tage_alloc.sv
+++ b/rtl/tage_alloc.sv
@@ -10,13 +10,17 @@
   logic [NUM_TABLES-1:0] lowest;
   logic [NUM_TABLES-1:0] remaining;
   logic [NUM_TABLES-1:0] second;
+  logic [NUM_TABLES-1:0] upper;
+  logic [NUM_TABLES-1:0] third;
 
-  // Isolate the two lowest candidates
+  // Isolate the three lowest candidates
   assign lowest = candidate & (~candidate + NUM_TABLES'(1));
   assign remaining = candidate & ~lowest;
   assign second = remaining & (~remaining + NUM_TABLES'(1));
+  assign upper = remaining & ~second;
+  assign third = upper & (~upper + NUM_TABLES'(1));
 
-  // Take the second lowest only when there is one
-  assign allocate = (choose_second & (|remaining)) ? second : lowest;
+  // Move the pair up by one only when there is a third
+  assign allocate = (choose_second & (|upper)) ? (second | third) : (lowest | second);
 
 endmodule
