diff --git a/model/nf_reference.py b/model/nf_reference.py
index 99a8bcb..899dbf7 100644
--- a/model/nf_reference.py
+++ b/model/nf_reference.py
@@ -107,14 +107,25 @@ def form_generations(transfers, run_length=32, idle_close=16, final_close=True,
     return generations
 
 
-def merge_generation(runs):
-    """Merge order of one generation: lowest address, ties to the lowest bank."""
-    keyed = []
-    for bank, rays in runs:
-        for position, ray in enumerate(rays):
-            keyed.append((ray_address(ray), bank, position, ray))
-    keyed.sort(key=lambda item: item[:3])
-    return [(item[3], item[1]) for item in keyed]
+def merge_generation(runs, tie_pointer=BANKS - 1):
+    """Merge order of one generation and the tie pointer after it.
+
+    The lowest head address is taken first. A tie goes to the first bank after
+    the pointer, and a take that leaves another run's head at the same address
+    moves the pointer to the bank taken.
+    """
+    heads = {bank: list(rays) for bank, rays in runs if rays}
+    order = []
+    while heads:
+        lowest = min(ray_address(rays[0]) for rays in heads.values())
+        tied = [bank for bank, rays in heads.items() if ray_address(rays[0]) == lowest]
+        taken = min(tied, key=lambda bank: (bank - tie_pointer - 1) % BANKS)
+        if len(tied) > 1:
+            tie_pointer = taken
+        order.append((heads[taken].pop(0), taken))
+        if not heads[taken]:
+            del heads[taken]
+    return order, tie_pointer
 
 
 # ----------------------------------------------------------------------------
@@ -165,8 +176,10 @@ def reference(transfers, run_length=32, idle_close=16, pair_cycles=None,
     pairs = []
     banks = []
     generation_of = []
+    tie_pointer = BANKS - 1
     for index, runs in enumerate(generations):
-        for ray, bank in merge_generation(runs):
+        order, tie_pointer = merge_generation(runs, tie_pointer)
+        for ray, bank in order:
             pairs.append(ray)
             banks.append(bank)
             generation_of.append(index)
diff --git a/model/nf_throughput.py b/model/nf_throughput.py
index 2679174..598284b 100644
--- a/model/nf_throughput.py
+++ b/model/nf_throughput.py
@@ -128,6 +128,7 @@ def simulate(config, workload, cycle_limit=None):
     bank_peak = [0] * BANKS
     drain_blocked = 0
     merge_generation = 0
+    tie_pointer = BANKS - 1
     merge_waiting = True
     start_at = None
     start_delay = config.delay()
@@ -412,6 +413,12 @@ def simulate(config, workload, cycle_limit=None):
                     break
                 if best is None or entry[0][0] < head[best][0][0]:
                     best = bank
+            # Ties go to the first bank after the tie pointer
+            if not missing:
+                tied = [bank for bank in generation.per_bank if head[bank][0][0] == head[best][0][0]]
+                best = min(tied, key=lambda bank: (bank - tie_pointer - 1) % BANKS)
+                if len(tied) > 1:
+                    tie_pointer = best
             if missing:
                 merge_idle["head missing"] += 1
                 merge_reason = "head missing"
diff --git a/rtl/nf_merge.sv b/rtl/nf_merge.sv
index 72a98e2..03ab943 100644
--- a/rtl/nf_merge.sv
+++ b/rtl/nf_merge.sv
@@ -49,6 +49,12 @@ module nf_merge #(
   (* keep *)
   logic [6:0][7:0]        equal;
   logic [7:0][7:0]        beats;
+  logic [2:0]             tie_pointer;
+  logic [6:0][7:0]        lower_first;
+  logic [6:0][7:0]        equal_first;
+  logic [7:0]             tie_partner;
+  logic                   tie_win;
+  logic [2:0]             pop_bank;
   logic [7:0]             win;
   logic [7:0]             pop;
   logic [7:0][63:0]       win_ray;
@@ -319,13 +325,26 @@ module nf_merge #(
   // Winner
   // ==========================================================================
 
-  // Ties go to the lower bank number
+  // Ties go to the first bank after the tie pointer. Of a pair i < j, bank i
+  // comes first unless the pointer stands at i or above and below j.
+  for (genvar i = 0; i < 7; i++) begin : g_order_row
+    for (genvar j = 0; j < 8; j++) begin : g_order_column
+      if (i < j) begin : g_pair
+        assign lower_first[i][j] = !((tie_pointer >= 3'(i)) && (tie_pointer < 3'(j)));
+        assign equal_first[i][j] = equal[i][j] & lower_first[i][j];
+      end else begin : g_none
+        assign lower_first[i][j] = 1'b0;
+        assign equal_first[i][j] = 1'b0;
+      end
+    end
+  end
+
   for (genvar i = 0; i < 8; i++) begin : g_beats_row
     for (genvar j = 0; j < 8; j++) begin : g_beats_column
       if (i < j) begin : g_lower
-        assign beats[i][j] = less[i][j] | equal[i][j];
+        assign beats[i][j] = less[i][j] | equal_first[i][j];
       end else if (i > j) begin : g_higher
-        assign beats[i][j] = !less[j][i] & !equal[j][i];
+        assign beats[i][j] = !less[j][i] & !equal_first[j][i];
       end else begin : g_self
         assign beats[i][j] = 1'b1;
       end
@@ -339,6 +358,46 @@ module nf_merge #(
     assign win_ray[i] = win[i] ? head_ray[i] : '0;
   end
 
+  // ==========================================================================
+  // Tie pointer
+  // ==========================================================================
+
+  // A bank ties when another bank of the generation holds the same address
+  for (genvar i = 0; i < 8; i++) begin : g_partner
+    logic [7:0] same;
+    for (genvar j = 0; j < 8; j++) begin : g_same
+      if (i < j) begin : g_lower
+        assign same[j] = equal[i][j] & mask[j];
+      end else if (i > j) begin : g_higher
+        assign same[j] = equal[j][i] & mask[j];
+      end else begin : g_self
+        assign same[j] = 1'b0;
+      end
+    end
+    assign tie_partner[i] = |same;
+  end
+
+  assign tie_win = |(pop & tie_partner);
+
+  always_comb begin
+    pop_bank = '0;
+    for (int i = 0; i < 8; i++) begin
+      if (pop[i]) begin
+        pop_bank = pop_bank | 3'(i);
+      end
+    end
+  end
+
+  // Bank 7 after reset, so that the first tie goes to the lowest bank as in
+  // the base stepping
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      tie_pointer <= 3'd7;
+    end else if (tie_win) begin
+      tie_pointer <= pop_bank;
+    end
+  end
+
   always_comb begin
     pick_ray = '0;
     for (int i = 0; i < 8; i++) begin
