--- a/rtl/pgu_egress.sv
+++ b/rtl/pgu_egress.sv
@@ -47,6 +47,7 @@
   logic         pop;
   logic         head_valid;
   logic [124:0] head_data;
+  logic         product_start;
 
   // Register the region's reset and enable copies at the east end
   // This copy takes both stall flags itself, so the ingress flag crosses the whole strip in one cycle and the
@@ -150,9 +151,20 @@
     .full_next ()
   );
 
+  // Mark the first result of each product
+  // The flag follows the beats as they leave, so it runs on the free clock like the FIFO and changes only
+  // on a transfer. A total leaving sets it, and a result leaving clears it.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      product_start <= 1'b1;
+    end else if (pop) begin
+      product_start <= head_data[124];
+    end
+  end
+
   // Drive the port
   assign egress_tvalid = head_valid;
-  assign egress_tuser = head_valid && head_data[124];
+  assign egress_tuser = head_valid && product_start;
   assign egress_tlast = head_valid && head_data[124];
 
   always_comb begin
@@ -177,6 +189,8 @@
     else $error("pgu_egress: result and total in the same cycle");
   no_overtaking: assert property (@(posedge clk) disable iff (reset) (result_valid && result_real) |-> !(capture_valid && capture_hold != 3'd0))
     else $error("pgu_egress: result arrived while the previous one was still held");
+  start_before_total: assert property (@(posedge clk) disable iff (reset) (head_valid && head_data[124]) |-> !product_start)
+    else $error("pgu_egress: product total at the head with no result of its product sent");
   total_present: assert property (@(posedge clk) disable iff (reset) (run && total_pending) |-> total_ready)
     else $error("pgu_egress: product total not queued two run cycles before its last result left");
 
--- a/tb/pgu_ref_pkg.sv
+++ b/tb/pgu_ref_pkg.sv
@@ -168,7 +168,8 @@
         default: ;
       endcase
 
-      // Open a product on its first tuple
+      // Open a product on its first tuple, whose result carries TUSER
+      beat.user = !open;
       if (!open) begin
         open = 1;
         beta = next_beta;
@@ -179,7 +180,6 @@
 
       // Queue the exclusive running product
       beat.data = running;
-      beat.user = 0;
       beat.last = 0;
       beat.product = product;
       beat.index = index;
@@ -195,7 +195,7 @@
       // Close with the total beat
       if (last) begin
         beat.data = running;
-        beat.user = 1;
+        beat.user = 0;
         beat.last = 1;
         beat.index = index;
         expected.push_back(beat);
--- a/tb/pgu_tb.sv
+++ b/tb/pgu_tb.sv
@@ -142,6 +142,18 @@
   } item_t;
 
   item_t stimulus [$];
+
+  // Kinds of egress beat that a run can hold
+  typedef enum int {
+    OTHER_RESULT,
+    FIRST_RESULT,
+    TOTAL
+  } kind_t;
+
+  bit hold_beats = 0;
+  int hold_cycles [3] = '{0, 0, 0};
+  int hold_count = 0;
+  int holds_done [3] = '{0, 0, 0};
   int gap_left = 0;
   int reset_request = 0;
   int reset_left = 0;
@@ -189,6 +201,8 @@
   int           grid_results = 0;
   bit [7:0]     result_phases = '0;
   int           grid_pops = 0;
+  longint       held_checks = 0;
+  int           first_results = 0;
 
   always @(posedge clk) begin
     bit quiet;
@@ -217,12 +231,13 @@
         if (egress_tdata !== expect_beat.data || egress_tuser !== expect_beat.user ||
             egress_tlast !== expect_beat.last) begin
           string label;
-          label = expect_beat.user ? $sformatf("total of %0d tuples", expect_beat.index) :
+          label = expect_beat.last ? $sformatf("total of %0d tuples", expect_beat.index) :
                                      $sformatf("result %0d", expect_beat.index);
           fail($sformatf("egress beat %0d (product %0d, %s): expected %s user %0d last %0d, got %s user %0d last %0d",
                          egress_beats, expect_beat.product, label, show(expect_beat.data), expect_beat.user,
                          expect_beat.last, show(egress_tdata), egress_tuser, egress_tlast));
-        end else if (!expect_beat.user) begin
+        end else if (!expect_beat.last) begin
+          if (expect_beat.user) first_results++;
           if (!first_result_cycle.exists(expect_beat.product)) begin
             first_result_cycle[expect_beat.product] = cycle;
             result_count[expect_beat.product] = 0;
@@ -240,8 +255,12 @@
     if (held_valid && rst_n) begin
       if (egress_tvalid !== 1)
         fail("egress_tvalid fell before its beat was accepted");
-      else if (egress_tdata !== held_data || egress_tuser !== held_user || egress_tlast !== held_last)
+      else if (egress_tuser !== held_user)
+        fail($sformatf("egress_tuser changed from %0d to %0d before its beat was accepted", held_user, egress_tuser));
+      else if (egress_tdata !== held_data || egress_tlast !== held_last)
         fail("egress beat changed before it was accepted");
+      else
+        held_checks++;
     end
     held_valid <= egress_tvalid && !egress_tready && rst_n;
     held_data <= egress_tdata;
@@ -300,7 +319,7 @@
                              cycle - ready_origin));
           end
         end
-        if (egress_tvalid && egress_tready && egress_tuser === 0) begin
+        if (egress_tvalid && egress_tready && egress_tlast === 0) begin
           if (result_origin < 0) begin
             result_origin = cycle;
             result_phases = 8'((1 << LANES) - 1);
@@ -367,6 +386,7 @@
         rst_n <= 1;
         started = 1;
         model.clear();
+        hold_count = 0;
         first_result_cycle.delete();
         last_result_cycle.delete();
         result_count.delete();
@@ -405,7 +425,24 @@
     end
 
     // Drive egress_tready, low until the first reset has acted
-    egress_tready <= started && !egress_hold && egress_throttle.step();
+    // To hold beats by kind, show each beat with tready low and keep it low for the cycles given for its kind.
+    // The kind is taken from the model, so that a wrong TUSER cannot steer the hold.
+    if (!hold_beats) begin
+      egress_tready <= started && !egress_hold && egress_throttle.step();
+    end else if (started && !egress_hold && egress_tvalid && !egress_tready && model.expected.size() != 0) begin
+      kind_t kind;
+      kind = beat_kind(model.expected[0]);
+      if (hold_count < hold_cycles[kind]) begin
+        hold_count++;
+        egress_tready <= 0;
+      end else begin
+        if (hold_count != 0) holds_done[kind]++;
+        hold_count = 0;
+        egress_tready <= 1;
+      end
+    end else begin
+      egress_tready <= 0;
+    end
 
     // Watchdog
     if (cycle >= watchdog_cycles && !done) begin
@@ -422,6 +459,12 @@
 
   // Stimulus helpers
 
+  function automatic kind_t beat_kind(beat_t beat);
+    if (beat.last) return TOTAL;
+    if (beat.index == 0) return FIRST_RESULT;
+    return OTHER_RESULT;
+  endfunction
+
   function automatic logic [31:0] random_word();
     case ($urandom_range(15))
       0: return 32'h0;
@@ -702,6 +745,9 @@
     end
     wait_drain();
     $display("[%0d] 32 short products drained back to back", cycle);
+
+    // Hold the beats around product edges, and reset in them
+    run_product_edges();
   endtask
 
   task automatic run_back_to_back();
@@ -809,6 +855,72 @@
     wait_drain();
   endtask
 
+  // Reset while the egress holds a beat of the given kind, after the first result of its product has left
+  task automatic reset_in_hold(kind_t kind, int length);
+    hold_cycles = '{0, 0, 0};
+    hold_cycles[kind] = 1 << 30;
+    hold_beats = 1;
+    push_parameters();
+    push_product(length);
+    push_product(5);
+    while (!done && hold_count < 20) @(negedge clk);
+    $display("[%0d] %s held for %0d cycles after %0d results of its product, reset", cycle, kind.name(), hold_count,
+             model.expected.size() != 0 ? model.expected[0].index : -1);
+    start_reset();
+    finish_reset();
+    hold_beats = 0;
+  endtask
+
+  task automatic run_product_edges();
+    int freezes;
+    watchdog_cycles = cycle + ticks(8000);
+    freezes = ingress_freezes;
+
+    // One-tuple products back to back with the egress always ready, then a product that starves the ingress
+    push_parameters();
+    repeat (3) push_product(1);
+    push_parameters();
+    push_product(1);
+    push_product(2);
+    push_product(1);
+    push_tuples(20, 0);
+    push_gap(ticks(30));
+    push_tuples(44, 1);
+    push_product(1);
+    wait_drain();
+    if (ingress_freezes == freezes)
+      fail("no ingress freeze in a product");
+
+    // Hold totals and first results long enough to freeze the block, with the next product queued behind,
+    // other results briefly, and the ingress throttled
+    ingress_throttle.set(60, 30);
+    hold_cycles = '{6, 40, 40};
+    hold_beats = 1;
+    push_parameters();
+    push_product(1);
+    push_product(1);
+    push_product(3);
+    push_parameters();
+    push_tuples(30, 0);
+    push_gap(ticks(30));
+    push_tuples(34, 1);
+    push_product(1);
+    wait_drain();
+    hold_beats = 0;
+    ingress_throttle.set(100, 1);
+    $display("[%0d] beats held: %0d totals, %0d first results, %0d other results", cycle, holds_done[TOTAL],
+             holds_done[FIRST_RESULT], holds_done[OTHER_RESULT]);
+    if (holds_done[TOTAL] < 5 || holds_done[FIRST_RESULT] < 5 || holds_done[OTHER_RESULT] < 60)
+      fail("fewer beats held than planned");
+
+    // Reset with a total held, then with a result held, each followed by a new product
+    reset_in_hold(TOTAL, 2);
+    reset_in_hold(OTHER_RESULT, 3);
+    push_parameters();
+    push_product(3);
+    wait_drain();
+  endtask
+
   // Read a beat file, skipping comments and blank lines
   function automatic int read_beats(string path, ref item_t beats [$]);
     int file;
@@ -844,6 +956,7 @@
     string line;
     string name;
     string index;
+    string case_dir;
     string names [$];
     watchdog_cycles = ticks(9000);
     ingress_throttle.set(70, 20);
@@ -851,7 +964,8 @@
     replay = 1;
 
     // List the cases
-    if (!$value$plusargs("case_index=%s", index)) index = "tests/cases/index";
+    if (!$value$plusargs("case_dir=%s", case_dir)) case_dir = "tests/cases";
+    if (!$value$plusargs("case_index=%s", index)) index = {case_dir, "/index"};
     file = $fopen(index, "r");
     if (file == 0) begin
       fail({"cases: no case list in ", index});
@@ -871,8 +985,8 @@
       item_t outputs [$];
       stream_model reference;
       reference = new();
-      if (read_beats({"tests/cases/", names[k], ".in"}, inputs) <= 0 ||
-          read_beats({"tests/cases/", names[k], ".out"}, outputs) <= 0) begin
+      if (read_beats({case_dir, "/", names[k], ".in"}, inputs) <= 0 ||
+          read_beats({case_dir, "/", names[k], ".out"}, outputs) <= 0) begin
         fail($sformatf("cases: %s has no beats", names[k]));
         return;
       end
@@ -922,6 +1036,7 @@
       "zero_d": run_zero_d();
       "param_bursts": run_param_bursts();
       "cases": run_cases();
+      "product_edges": run_product_edges();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
@@ -932,6 +1047,10 @@
     $display("[%0d] %0d beats in, %0d beats out, %0d egress stalls of 3 cycles or more, %0d ingress freezes",
              cycle, accepted_beats, egress_beats, egress_freezes, ingress_freezes);
     $display("[%0d] tick grid held for %0d pop slots and %0d results", cycle, grid_pops, grid_results);
+    $display("[%0d] %0d first results flagged, beats held stable in %0d stalled cycles", cycle, first_results,
+             held_checks);
+    if (egress_beats != 0 && first_results == 0)
+      fail("no first result of a product checked");
     done = 1;
   end
 
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -97,6 +97,16 @@
     return found
 
 
+# Check the first-result flags in the written egress, apart from the model's own product tracking
+def first_flags_hold(egress):
+    first = True
+    for tuser, tlast, _ in egress:
+        if tuser != int(first and not tlast):
+            return False
+        first = bool(tlast)
+    return True
+
+
 def lengths():
     stream = Stream(1)
     for length in (1, 63, 64, 65, 100):
@@ -146,6 +156,21 @@
     return stream
 
 
+def single_tuples():
+    stream = Stream(5)
+    stream.parameters()
+    stream.product(1)
+    stream.product(1)
+    stream.parameters()
+    stream.product(1)
+    stream.product(2)
+    stream.burst(4)
+    stream.product(1)
+    stream.product(64)
+    stream.product(1)
+    return stream
+
+
 def main():
     cases = [
         ("gen_lengths", lengths, "products of 1, 63, 64, 65 and 100 tuples, non-canonical words", []),
@@ -153,6 +178,7 @@
         ("gen_parameter_bursts", parameter_bursts, "bursts of parameter and dropped beats, TLAST on them", []),
         ("gen_zero_d", zero_denominators, "zero d at chunk positions 0, 31, 63 and 0 of a second chunk",
          [0, 31, 63, 64]),
+        ("gen_single_tuples", single_tuples, "products of one tuple back to back, next to products of 2 and 64", []),
     ]
     for name, build, purpose, zeros in cases:
         stream = build()
@@ -165,6 +191,8 @@
             raise SystemExit(f"{name}: zero d at {found}, expected {zeros}")
         if zeros:
             header.append(f"zero d at product positions {found}")
+        if not first_flags_hold(egress):
+            raise SystemExit(f"{name}: TUSER is not 1 on exactly the first result of each product")
         model.write_beats(os.path.join(CASES, name + ".in"), ingress, header)
         model.write_beats(os.path.join(CASES, name + ".out"), egress,
                           [HEADER, f"expected egress beats of {name}.in, {len(egress)} beats"])
--- a/model/pgu_model.py
+++ b/model/pgu_model.py
@@ -118,14 +118,15 @@
             return []
 
         # Open a product with the parameters written so far
-        if not self.product_open:
+        first = not self.product_open
+        if first:
             self.product_open = True
             self.beta = self.next_beta
             self.gamma = self.next_gamma
             self.running = ONE
 
-        # Send the exclusive product, then fold in this tuple
-        egress = [(0, 0, tdata_from_element(self.running))]
+        # Send the exclusive product, flagged on the first result, then fold in this tuple
+        egress = [(int(first), 0, tdata_from_element(self.running))]
         w, identity, sigma, _ = unpack(tdata)
         n = add(add(element(reduce_word(w)), multiply(self.beta, element(reduce_word(identity)))), self.gamma)
         d = add(add(element(reduce_word(w)), multiply(self.beta, element(reduce_word(sigma)))), self.gamma)
@@ -133,7 +134,7 @@
 
         # Close the product with its total
         if tlast:
-            egress.append((1, 1, tdata_from_element(self.running)))
+            egress.append((0, 1, tdata_from_element(self.running)))
             self.product_open = False
         return egress
 
--- a/tests/cases/gen_lengths.out
+++ b/tests/cases/gen_lengths.out
@@ -1,8 +1,8 @@
 # Generated by model/make_cases.py, do not edit
 # expected egress beats of gen_lengths.in, 298 beats
-0 0 00000000000000000000000000000001
-1 1 30a434ec63ac0f36319c644c04452c25
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
+0 1 30a434ec63ac0f36319c644c04452c25
+1 0 00000000000000000000000000000001
 0 0 11b2574462ec146d1b154dad15cd77a1
 0 0 5df584f200a58b6c05bb95e94d621d03
 0 0 074794ad6868d7ed5bc4b3ff68f5bd00
@@ -65,8 +65,8 @@
 0 0 299cc2c92693b2a33afe95206ba5b689
 0 0 55d82a18627104773264ea06038d155d
 0 0 50bc9a2d1afb3a5533ea22485097bfce
-1 1 348c1417460ba223754ab57e27e26de0
-0 0 00000000000000000000000000000001
+0 1 348c1417460ba223754ab57e27e26de0
+1 0 00000000000000000000000000000001
 0 0 17c31a6244d4562315c1f0b76f904f62
 0 0 1edb61442c3c595c3363ace603ab40fe
 0 0 1d95397c75c7d529361a096267b84c9d
@@ -130,8 +130,8 @@
 0 0 005edc9d52ba77e86ce47490179f963f
 0 0 24e381d82eab38e33cf3ed6c77c464ad
 0 0 4fbf976a6c8655b5759ddfab1146ccaf
-1 1 2254d94f09162e8e14dbd6454d820645
-0 0 00000000000000000000000000000001
+0 1 2254d94f09162e8e14dbd6454d820645
+1 0 00000000000000000000000000000001
 0 0 30024115320901c171d3c10544706872
 0 0 6d3285aa6167ae9218d844dd7006cdb3
 0 0 102b33d4518305504493d12e3ee60f01
@@ -196,8 +196,8 @@
 0 0 4ac31f246a54c7d8633841382ecbdd90
 0 0 60f575c471d532831290564861cd675b
 0 0 0fde3bcb0f63911f4e55edd447980b34
-1 1 5db0797d30287a182ab28df974932d9f
-0 0 00000000000000000000000000000001
+0 1 5db0797d30287a182ab28df974932d9f
+1 0 00000000000000000000000000000001
 0 0 109b5b2d0cf259b2408ecb5751b90af1
 0 0 66dae74614d4e67d0996c67c7087f47d
 0 0 2780283900d028ea46cf87d71fee1e2c
@@ -297,4 +297,4 @@
 0 0 59985b7d178d73dc005951fa2d3677e8
 0 0 43935805652594c2263526b927235897
 0 0 74784e0b516d68bf055b8cb607243bec
-1 1 6105079223df1f644180bac32c54d920
+0 1 6105079223df1f644180bac32c54d920
--- a/tests/cases/gen_long.out
+++ b/tests/cases/gen_long.out
@@ -1,6 +1,6 @@
 # Generated by model/make_cases.py, do not edit
 # expected egress beats of gen_long.in, 194 beats
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 3fb7584611b4e965203352a6008d4da0
 0 0 2c3fb74b4e2401ca4e5bbdc66fb1fe2a
 0 0 58e3e84266d4ad375cc921804b8a89f3
@@ -128,8 +128,8 @@
 0 0 3e2dff67715671f2745e80e935933a5f
 0 0 71edbacb5ef548da59fd9e302863546e
 0 0 46cd6c1d2df582984bcfaa384832a6fd
-1 1 03cb38b426cf2557054567ce6ef003eb
-0 0 00000000000000000000000000000001
+0 1 03cb38b426cf2557054567ce6ef003eb
+1 0 00000000000000000000000000000001
 0 0 47d748e75650a9a95a31ba9914d449d4
 0 0 691440743fb2091a73c41826706693ef
 0 0 59b3c08333efbf345e993b4a6e787803
@@ -193,4 +193,4 @@
 0 0 5ce179d70b74c390136d01fb010687cc
 0 0 58f71186204e0d4320f9fafd05b47815
 0 0 118b3e3a6ee13e5825baba8b0842bc21
-1 1 4236515e214cf9ce2bb047e5001433ab
+0 1 4236515e214cf9ce2bb047e5001433ab
--- a/tests/cases/gen_parameter_bursts.out
+++ b/tests/cases/gen_parameter_bursts.out
@@ -1,6 +1,6 @@
 # Generated by model/make_cases.py, do not edit
 # expected egress beats of gen_parameter_bursts.in, 161 beats
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 1f8edb9d066963421c7925755f0824ac
 0 0 564cc8ff0140e5ec6f2bffa93cd96385
 0 0 2257778f315aa43d209173fe365d0777
@@ -64,8 +64,8 @@
 0 0 1984df62422f31d1720805a558e2fdba
 0 0 053f705d6716860643c84c2c45f3dad2
 0 0 0fdd6b4224b9ea297642bae546961846
-1 1 77baf3ce2efc838d2456192924875687
-0 0 00000000000000000000000000000001
+0 1 77baf3ce2efc838d2456192924875687
+1 0 00000000000000000000000000000001
 0 0 190ae75a7060bfcb709acce95cd73eb5
 0 0 604a3e476c9ff0b6166336d610f2e516
 0 0 4b09cf2a38d5aa4a171fafe26f27aaa5
@@ -95,8 +95,8 @@
 0 0 38278b600fffe6c57037953717c800b8
 0 0 650c80946832db3d0c57787139de69c1
 0 0 113e8f7a05ae3c2b696be93a7096f54b
-1 1 6989bc65583702ab7136db057379188f
-0 0 00000000000000000000000000000001
+0 1 6989bc65583702ab7136db057379188f
+1 0 00000000000000000000000000000001
 0 0 16d7a0c37350172456ba8baf085cac09
 0 0 73f5b1303cc106a2538d303a6ac4c641
 0 0 3c4accd83435b0032b147dd92f268172
@@ -160,4 +160,4 @@
 0 0 3be1911b6766a74435beb81642a7069d
 0 0 1478fb6f23d1fb5f3ed0dc74314f0b5d
 0 0 40194451340847fd4a06b18e5eb6d6ac
-1 1 1004f0ab74a74947558881396616ccc9
+0 1 1004f0ab74a74947558881396616ccc9
--- a/tests/cases/gen_single_tuples.in
+++ b/tests/cases/gen_single_tuples.in
@@ -0,0 +1,82 @@
+# Generated by model/make_cases.py, do not edit
+# products of one tuple back to back, next to products of 2 and 64
+# 71 tuples, 79 ingress beats
+1 0 a5e47ddf5ef2e04c20b26c1c4fbb3e22
+2 0 7ea3209d5311992a1fe0f51bdb529c3c
+0 1 687c966c1bbdcd515d976d9001adb9cc
+0 1 126a1e486608e9ab6186c5bb146de92f
+1 0 1acf777d00ae19d96f8a30d5003a2898
+2 0 56c326227024aa474505464b19753494
+0 1 5c76f18a02c2d00e263eb6f8310d77ab
+0 0 9a656aaf68a092c22692ef592a7a3534
+0 1 d18a669a2d7c273527acb39308736c73
+2 0 20ca90fff74bce7b168b1a5ad232992a
+3 0 2e50bd4eb52fa53c0bf64ef773ec28d0
+3 0 edfde4163eff8b3fc177f1131e782196
+2 0 ea445b652d69dd19b999782e2c14b40c
+0 1 9c5f319e41a60db42b9d62cd1aaf957a
+0 0 4ffcbf420bc90f3645c747a759ef047c
+0 0 b06dbee05c4e272b130e1ba5503b2beb
+0 0 ec717f15444abc3f4ce212c50a5cd6da
+0 0 a6a5bc993a533be39806d80769c40d28
+0 0 216d27a21a80f0446b51a69f2ac6956d
+0 0 1b4c24c2acf8221064dd7f3172c061af
+0 0 ec08693c3a00fae71212ebad25bc6e1e
+0 0 bac0d757582be0b13e7bfe7b3a0d9926
+0 0 60831ef20e6860a812c0b87c737029fb
+0 0 56a68b416f14091e3fe9cc4c77f459da
+0 0 5c7fe058405c8d976f0687e2be282876
+0 0 8f2f39492e84ee94272125c9613bd799
+0 0 4b39e3365ba567fd586eda45628715cc
+0 0 8c07985b3cb5fd00017b799e6d0880d5
+0 0 a5be6d6b400b70a66888f59b24f8446a
+0 0 68916d086a02161b5e7120632c3c0685
+0 0 f4de438f2ea08d8639928630581b6cee
+0 0 eff83f04a656f6a16b165f92196d77cf
+0 0 efac6de663e337a94ef2a96e15fe6b43
+0 0 ddfc1c08db29866246cf83884fd69dfa
+0 0 a66e12774fe195da3874ee024b10bc3e
+0 0 fad18c6ab45ce9ec7d5bb96f5bf692ed
+0 0 0920da71462f5fc318c006103dc7dd39
+0 0 3ce3808e1a28ac6d4b8a81de09368ab4
+0 0 ddcc78de347c44376d8ca5c89ba6cec8
+0 0 8b93983c25cbc7570c231dc52693b33e
+0 0 6b4a439910884e8668c554332d01d309
+0 0 988f5e88141137ce1230bdfd3bd621af
+0 0 59e2be570ba05b574de6edd111059696
+0 0 9d7ba71e754f16f4486c872d29bbbff6
+0 0 6e82d42536f00e0c301bcc1d483acce4
+0 0 f60d362631235bac309ca6085aa986c7
+0 0 404602d03f86f0502680b3f45ed9f27d
+0 0 24aebf1624a8b382eefb50cd3ef1d18e
+0 0 d3a983301176df98640ef3bd051df331
+0 0 c82b12a63cb5245077b65fe2972a14f0
+0 0 9ba859ef3f0281642587315f2492c160
+0 0 1e40fa8c728f737f5f2a2186e8b975d0
+0 0 bb34e70725fe44c14e8982fa2b0608bf
+0 0 21ea2f044b9f7d0a68048543d75cb916
+0 0 8babefb157fd664c71a809630dc5db80
+0 0 b54b5d275831b85149aea1474c256c7d
+0 0 64514f423ce4624831572f286bac7463
+0 0 10e8eef3610c9720e23e36153b87e4ef
+0 0 e922098f3c793b1763eeeed352fe97f6
+0 0 89b6bf902a5597143fb40a8271c09842
+0 0 4467893c1d7145665dc6f5bf08c1f6c0
+0 0 6de8f9c15c7e1c472aa16f4e034554f8
+0 0 1f52c1486bc8b5600fcac0be06421f95
+0 0 fe7a436f113b6bc0728a54bd5b31581a
+0 0 cd5380daacfbdce117b7742e4e288838
+0 0 126ed9a6d76d65f5308998345481d12b
+0 0 028d52521131d1db4fd60cdc70714867
+0 0 5fcb740e53fce0d62d3c4e5d3eaa8cbe
+0 0 817effd856c6f8e450cff18d48c976dd
+0 0 8d3a97b508167bbf21b211921c3c5040
+0 0 dd0e82231e017c19676d7d1d111fbb19
+0 0 5773605b53d77d8f7a6479cad34d4b29
+0 0 e07e43d1a9e6ac8e1e89f4db3a0c54a3
+0 0 0dbc9bc1313b35c05ccd04a445638f7f
+0 0 1db745e75ff323d31c8e25feddaf20fb
+0 0 d5f81dbb2d59a534301c7c9f4ff95d13
+0 0 60cdb5d63160305e65e4b0152ca14689
+0 1 f6144e373779788e50cfc66966f9f5d9
+0 1 2e37975c5ebd9055938137544960887b
--- a/tests/cases/gen_single_tuples.out
+++ b/tests/cases/gen_single_tuples.out
@@ -0,0 +1,80 @@
+# Generated by model/make_cases.py, do not edit
+# expected egress beats of gen_single_tuples.in, 78 beats
+1 0 00000000000000000000000000000001
+0 1 6cfe16f81496e3f851a265f0158200c0
+1 0 00000000000000000000000000000001
+0 1 6bc757d3436d1e8c57047c29643ca202
+1 0 00000000000000000000000000000001
+0 1 1ac2ac8b52e7e5905c602b521eee3bba
+1 0 00000000000000000000000000000001
+0 0 02e4c884329007ce3bce87f9517f33a0
+0 1 1506057d5542b37423983c2722f8eebf
+1 0 00000000000000000000000000000001
+0 1 0bd1a1801c2f97af4728a31712163e36
+1 0 00000000000000000000000000000001
+0 0 1f0e1f53619c602d5a8cafe0510915ed
+0 0 770604d54d7b475d065b72a42fb7e797
+0 0 6f362a275ef9883c0c6147e60ea9d9c7
+0 0 116bd7f0319f1d182af047cf6a3b4595
+0 0 043002170cca81ea01d3a96a767eca10
+0 0 2c9378215dd180653f86970e26975bf4
+0 0 3a0b2268127c23de4fcea78c2dc15233
+0 0 30d9a2b864ac779c5497b8e534425dd2
+0 0 2a1b0af642174ee73e2f89533f689961
+0 0 1a93f1531af397de60bdf7f1685c795c
+0 0 3663222156d97e493836cfad06e663d8
+0 0 0dbb08d946ca14a00c6047490b30f480
+0 0 28f7a4f173cea35c49c701030fcf0b10
+0 0 1677ba4b466fe94507080c97081a299f
+0 0 0a8593f828ef93e94e51657c76d6b93c
+0 0 3a34067470201225009fd21a0e3c17b7
+0 0 654d5499286eabab272d3df10e3a7f8a
+0 0 5e18420c3fd1667f1da2e52b4cb2fd6f
+0 0 105eb28922804b5d137932de5b43a24a
+0 0 778380e84d9c30d75c3bc8d22f3cd1c6
+0 0 42b1f59a74d6b33e0a08a9d713ec3e20
+0 0 4030f1364dc90f5e0e3588a334978cb0
+0 0 1649d6cb0e4d990e228fd80a184deb89
+0 0 3a17132f65f73c446f5af32d62157088
+0 0 222eba2e25128dd8354500a51fd46b2a
+0 0 07cd05f6351c1bb662f6db7e056e6dfb
+0 0 6cbc99d52f09a20438c6271e11360cb6
+0 0 3f29367f444193aa33f2d05a22e9741f
+0 0 2ed5ca585408cbad5002d81d6c5cbc6d
+0 0 1fd5645b48a2f535445f772c59420cba
+0 0 3ba51cbd4f2aad75008353d87040df5b
+0 0 2228d5df32d5b273321fa7d161b178cf
+0 0 1b73c9281b1838d9402fbf1e76eb9447
+0 0 6a90e3731f3ceba46028ece837dc2f95
+0 0 70b5c8324d182d7b7521236301c78246
+0 0 2d10566c424c44fb1ea9afc43c4ebb10
+0 0 6e364465216a47b06cf56e777502f08f
+0 0 062ab7103abe4fe9748ca4e62d0dc933
+0 0 40e39e54372208323e81fa2c69ac88a4
+0 0 74af569c4786458365e0dec00a9e5196
+0 0 705081c11098dfd812b6a2705072091e
+0 0 0b23e761169bcafe59c0d98015243e79
+0 0 1426d2d54f17ca4363ead99536dec80c
+0 0 434854c32f813e165b34d99a70c67423
+0 0 4725971930f5e5412287e18e3f8f0c36
+0 0 06328a2e1bf4f2f8602469bc41838736
+0 0 40c667b20418b2915cc859920ec2e1e2
+0 0 3071dbf65e8ee428568b241044993c35
+0 0 6655d72b5151a3e42a5b01f605a3edf5
+0 0 486e1ca53628d3c73bcbf3c70c067dc0
+0 0 5cb5cecb351816b806b195e31001cff9
+0 0 0e523700276dff7e31ac39ea63b6ee9b
+0 0 3055560e04771a3c0ac231fa24cde7b5
+0 0 59d577256bcceb83674c3f3f3e0421cf
+0 0 5e8acd9c2a8e2f8008523206417ff999
+0 0 17722db34a72f461244ea36b2557703e
+0 0 1c5e8b9b68d6941608e3cfeb22089608
+0 0 1d2112a45022f9896e9683bf63c22554
+0 0 401facdb00e9ab4b359561344ea27627
+0 0 131ef23131167d534d78df254a4fcd58
+0 0 1c55c6293a9bf5b42ffcdc4b583dc575
+0 0 584fecc51cc9f93f6ccad2a477ddf3af
+0 0 368cd2ac4c90b5910f35e4bd2ed7a91a
+0 1 56a75621244a8d5e11e5f73e3d0a37cc
+1 0 00000000000000000000000000000001
+0 1 5398767171f1bdcd33d82a934fbb790e
--- a/tests/cases/gen_zero_d.out
+++ b/tests/cases/gen_zero_d.out
@@ -1,6 +1,6 @@
 # Generated by model/make_cases.py, do not edit
 # expected egress beats of gen_zero_d.in, 299 beats
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000000
 0 0 00000000000000000000000000000000
 0 0 00000000000000000000000000000000
@@ -64,8 +64,8 @@
 0 0 00000000000000000000000000000000
 0 0 00000000000000000000000000000000
 0 0 00000000000000000000000000000000
-1 1 00000000000000000000000000000000
-0 0 00000000000000000000000000000001
+0 1 00000000000000000000000000000000
+1 0 00000000000000000000000000000001
 0 0 013e692373e3535b4c38d9226a01ffcf
 0 0 54f056ef16c7e61c05096d891793a3ce
 0 0 0abe9daf5d5dadf41193e8c92409d352
@@ -165,8 +165,8 @@
 0 0 00000000000000000000000000000000
 0 0 00000000000000000000000000000000
 0 0 00000000000000000000000000000000
-1 1 00000000000000000000000000000000
-0 0 00000000000000000000000000000001
+0 1 00000000000000000000000000000000
+1 0 00000000000000000000000000000001
 0 0 1757cfa71f7d6d8f5c038b44392e49e5
 0 0 30b7cf893cd2af30133542fb23468efe
 0 0 2d7d877b1dd023272cc277cc4940ce9b
@@ -230,8 +230,8 @@
 0 0 36a6ee0644888c6203f21a570e959044
 0 0 01cebd594814f2946d0a53ab58c3417b
 0 0 61b42ab316f7bbf51a286d6567558278
-1 1 00000000000000000000000000000000
-0 0 00000000000000000000000000000001
+0 1 00000000000000000000000000000000
+1 0 00000000000000000000000000000001
 0 0 7225014361d1d903578528775812ecfc
 0 0 39ae7dbd64615c243653b5ec650e22d7
 0 0 2e74015c77cd24dc1dbf189067e9cde0
@@ -296,6 +296,6 @@
 0 0 3f97d70b41600f1274afd88160ca8f6f
 0 0 5bff310d6c9e11fe5f4ef47068f17ec8
 0 0 557de2581534401c717626752e976931
-1 1 00000000000000000000000000000000
-0 0 00000000000000000000000000000001
-1 1 475bcd1e5d8f60cf5f54d33b421e2fc9
+0 1 00000000000000000000000000000000
+1 0 00000000000000000000000000000001
+0 1 475bcd1e5d8f60cf5f54d33b421e2fc9
--- a/tests/cases/hand_extension.out
+++ b/tests/cases/hand_extension.out
@@ -1,10 +1,10 @@
 # (1 + 2x^3)(1 + 3x^3) = 1 + 5x^3 + 6x^6, and x^6 = 11x^2, so 1 + 66x^2 + 5x^3
 # (1 + 66x^2 + 5x^3)(1 + x^3) = 1 + 66x^2 + 6x^3 + 66x^5 + 5x^6 = 1 + 726x + 121x^2 + 6x^3
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000002000000000000000000000001
 0 0 00000005000000420000000000000001
-1 1 0000000600000079000002d600000001
+0 1 0000000600000079000002d600000001
 # Results 1 and x^3, total x^6 = 11x^2
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000001000000000000000000000000
-1 1 000000000000000b0000000000000000
+0 1 000000000000000b0000000000000000
--- a/tests/cases/hand_noncanonical.out
+++ b/tests/cases/hand_noncanonical.out
@@ -1,5 +1,5 @@
 # 1/5 = (4p + 1)/5 = 1610612737, so 6/5 = 1 + 1/5 = 1610612738 = 0x60000002
 # 1/7 = (3p + 1)/7 = 862828252, so total 6/5 * 5/7 = 6/7 = 1 - 1/7 = 1150437670 = 0x44924926
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000060000002
-1 1 00000000000000000000000044924926
+0 1 00000000000000000000000044924926
--- a/tests/cases/hand_parameters.out
+++ b/tests/cases/hand_parameters.out
@@ -1,8 +1,8 @@
 # Results 1, 2, total 4
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000002
-1 1 00000000000000000000000000000004
+0 1 00000000000000000000000000000004
 # Results 1, 2, total 2 * 2/4 = 1
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000002
-1 1 00000000000000000000000000000001
+0 1 00000000000000000000000000000001
--- a/tests/cases/hand_ratio_one.out
+++ b/tests/cases/hand_ratio_one.out
@@ -1,7 +1,7 @@
 # Every ratio is one, so every result and total is 1
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000001
+0 1 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000001
-1 1 00000000000000000000000000000001
-0 0 00000000000000000000000000000001
-0 0 00000000000000000000000000000001
-1 1 00000000000000000000000000000001
+0 1 00000000000000000000000000000001
--- a/tests/cases/hand_telescope.out
+++ b/tests/cases/hand_telescope.out
@@ -1,5 +1,5 @@
 # Results 1, 2, 2 * 3/2 = 3, then total 3 * 4/3 = 4
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000002
 0 0 00000000000000000000000000000003
-1 1 00000000000000000000000000000004
+0 1 00000000000000000000000000000004
--- a/tests/cases/hand_zero_d.out
+++ b/tests/cases/hand_zero_d.out
@@ -1,12 +1,12 @@
 # Results 1, 2, 2 * 0 = 0, total 0
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000002
 0 0 00000000000000000000000000000000
-1 1 00000000000000000000000000000000
+0 1 00000000000000000000000000000000
 # Result 1, total 2
-0 0 00000000000000000000000000000001
-1 1 00000000000000000000000000000002
+1 0 00000000000000000000000000000001
+0 1 00000000000000000000000000000002
 # Result 1, then 0 after the zero d, total 0
-0 0 00000000000000000000000000000001
+1 0 00000000000000000000000000000001
 0 0 00000000000000000000000000000000
-1 1 00000000000000000000000000000000
+0 1 00000000000000000000000000000000
--- a/tests/cases/index
+++ b/tests/cases/index
@@ -2,6 +2,7 @@
 gen_lengths
 gen_long
 gen_parameter_bursts
+gen_single_tuples
 gen_zero_d
 hand_extension
 hand_noncanonical
--- a/tests/model/test_model.py
+++ b/tests/model/test_model.py
@@ -59,6 +59,17 @@
     check("reduce 2^32 - 1 by two subtractions", model.reduce_word(0xFFFFFFFF) == 0xFFFFFFFF - 2 * model.P)
 
 
+# Beats whose TUSER breaks the rule: 1 on the first result of each product and 0 elsewhere
+def first_flags(beats):
+    wrong = []
+    first = True
+    for k, (tuser, tlast, _) in enumerate(beats):
+        if tuser != int(first and not tlast):
+            wrong.append(k)
+        first = bool(tlast)
+    return wrong
+
+
 # Expected beat files
 def case_checks(directory):
     inputs = sorted(glob.glob(os.path.join(directory, "*.in")))
@@ -91,9 +102,10 @@
 
         # Hold the port format on every egress beat
         well_formed = all(
-            (tuser, tlast) in ((0, 0), (1, 1)) and all(word < model.P for word in model.unpack(tdata))
+            (tuser, tlast) in ((0, 0), (1, 0), (0, 1)) and all(word < model.P for word in model.unpack(tdata))
             for tuser, tlast, tdata in expected)
         check(f"{name} egress format", well_formed)
+        check(f"{name} egress TUSER", first_flags(expected) == [], f"wrong at beats {first_flags(expected)[:5]}")
 
 
 # Command-line entry
@@ -109,6 +121,27 @@
     check(f"command line on {os.path.basename(source)}", same, result.stderr.strip())
 
 
+# First-result flag on products of one tuple, back to back, and after a reset
+def flag_checks():
+    tuple_beat = (model.TUPLE, 1, 0x00000000000000020000000300000001)
+    open_beat = (model.TUPLE, 0, 0x00000000000000020000000300000001)
+    unit = model.Unit()
+    egress = []
+    for beat in (tuple_beat, tuple_beat, (model.WRITE_BETA, 1, 5), tuple_beat):
+        egress.extend(unit.beat(*beat))
+    check("one-tuple products flag each result", [(u, l) for u, l, _ in egress] == [(1, 0), (0, 1)] * 3,
+          str(egress))
+
+    egress = unit.beat(*open_beat) + unit.beat(*open_beat)
+    unit.reset()
+    egress += unit.beat(*open_beat) + unit.beat(*tuple_beat)
+    check("first result after a reset is flagged", [(u, l) for u, l, _ in egress] == [(1, 0), (0, 0), (1, 0), (0, 0), (0, 1)],
+          str(egress))
+
+    check("flag check finds a flag on a total", first_flags([(1, 0, 1), (1, 1, 1)]) == [1])
+    check("flag check finds a missing flag after a total", first_flags([(1, 0, 1), (0, 1, 1), (0, 0, 1)]) == [2])
+
+
 def main(arguments):
     directories = arguments or [os.path.join(ROOT, "tests", "cases")]
     scratch = os.path.join(ROOT, "build", "spec")
@@ -116,6 +149,8 @@
 
     print("field identities")
     field_checks()
+    print("first-result flags")
+    flag_checks()
     for directory in directories:
         print(f"cases in {directory}")
         case_checks(directory)
--- a/tests/reset/pgu_word_group_tb.sv
+++ b/tests/reset/pgu_word_group_tb.sv
@@ -280,17 +280,17 @@
         if (egress_tdata !== expect_beat.data || egress_tuser !== expect_beat.user ||
             egress_tlast !== expect_beat.last)
           fail($sformatf("egress beat of product %0d, %s %0d: expected %s user %0d last %0d, got %s user %0d last %0d",
-                         expect_beat.product, expect_beat.user ? "total of" : "result", expect_beat.index,
+                         expect_beat.product, expect_beat.last ? "total of" : "result", expect_beat.index,
                          show(expect_beat.data), expect_beat.user, expect_beat.last, show(egress_tdata),
                          egress_tuser, egress_tlast));
         if (expect_beat.product == 0) begin
           write_beat(egress_file, 2'(egress_tuser), egress_tlast, egress_tdata);
           checked_beats++;
-          if (expect_beat.user) checked_done = 1;
+          if (expect_beat.last) checked_done = 1;
         end
 
         // Measure where results show within their tick, from the checked product at chunk 1
-        if (expect_beat.product == 0 && !expect_beat.user) begin
+        if (expect_beat.product == 0 && !expect_beat.last) begin
           longint phase;
           phase = cycle - slot_cycle(CHUNK + DRAIN_TICKS + expect_beat.index);
           if (result_phase < 0) begin
@@ -303,7 +303,7 @@
         end
 
         // Hold the egress after the chosen result of the victim
-        if (expect_beat.product == hold_product && expect_beat.index == hold_after && !expect_beat.user) begin
+        if (expect_beat.product == hold_product && expect_beat.index == hold_after && !expect_beat.last) begin
           next_tready = 0;
           holding = 1;
           hold_start = edge_next;
--- a/tests/reset/word_groups.sh
+++ b/tests/reset/word_groups.sh
@@ -165,11 +165,12 @@
     echo "word groups:   egress differs from the model in $(grep -c '^[<>]' model_diff.txt) lines, see $work/model_diff.txt"
     failed=1
   else
-    products=$(grep -c '^1 1 ' word_groups_out.txt || true)
+    products=$(grep -c '^0 1 ' word_groups_out.txt || true)
+    firsts=$(grep -c '^1 0 ' word_groups_out.txt || true)
     resets=$(sed -nE 's/.* ([0-9]+) resets, [0-9]+ skipped,.*/\1/p' "$log")
     echo "word groups:   $(grep -c . word_groups_out.txt) egress beats match the model ($products products)"
-    if [ "$products" != "$((resets + 1))" ]; then
-      echo "word groups:   $products products checked after $resets resets"
+    if [ "$products" != "$((resets + 1))" ] || [ "$firsts" != "$products" ]; then
+      echo "word groups:   $products products and $firsts first results checked after $resets resets"
       failed=1
     fi
   fi
--- a/tests/unit/ports/ports_tb.sv
+++ b/tests/unit/ports/ports_tb.sv
@@ -29,6 +29,7 @@
 
   typedef struct {
     logic [127:0] data;
+    logic         first;
     logic         total;
   } output_t;
 
@@ -170,6 +171,15 @@
   int           egress_ready_percent = 100;
   logic         egress_hold = 1'b0;
   logic         ignore_output = 1'b0;
+  logic         hold_edges = 1'b0;
+  int           hold_count = 0;
+  int           edges_held = 0;
+  logic         held_valid = 1'b0;
+  logic [127:0] held_data;
+  logic         held_user;
+  logic         held_last;
+  int           held_checks = 0;
+  int           first_out = 0;
 
   beat_t        send_queue [$];
   beat_t        current;
@@ -308,10 +318,12 @@
         tuple.gamma = stream_gamma;
         tuple_expect.push_back(tuple);
         beat.data = widen({stream_beta[30:0], tuple.sigma, tuple.id, tuple.w});
+        beat.first = !stream_open;
         beat.total = 1'b0;
         output_expect.push_back(beat);
         if (last) begin
           beat.data = widen(total_value(stream_products));
+          beat.first = 1'b0;
           beat.total = 1'b1;
           output_expect.push_back(beat);
           stream_products++;
@@ -370,8 +382,25 @@
   end
 
   // Drive egress ready
+  // With hold_edges set, every beat is shown with tready low, and totals and first results are held for
+  // 30 cycles, so that the block freezes on them. The kind comes from the expected stream, not from TUSER.
   always @(posedge clk) begin
-    egress_tready <= !egress_hold && $urandom_range(1, 100) <= egress_ready_percent;
+    if (!hold_edges) begin
+      egress_tready <= !egress_hold && $urandom_range(1, 100) <= egress_ready_percent;
+    end else if (egress_tvalid && !egress_tready && output_expect.size() != 0) begin
+      if ((output_expect[0].total || output_expect[0].first) && hold_count < 30) begin
+        hold_count++;
+        egress_tready <= 1'b0;
+      end else begin
+        if (hold_count != 0) begin
+          edges_held++;
+        end
+        hold_count = 0;
+        egress_tready <= 1'b1;
+      end
+    end else begin
+      egress_tready <= 1'b0;
+    end
   end
 
   // Check the egress stream
@@ -382,17 +411,37 @@
         fail($sformatf("unexpected egress beat %h", egress_tdata));
       end else begin
         expected = output_expect.pop_front();
-        if (egress_tdata !== expected.data || egress_tuser !== expected.total || egress_tlast !== expected.total) begin
-          fail($sformatf("egress beat %h user %b last %b, expected %h total %b",
-                         egress_tdata, egress_tuser, egress_tlast, expected.data, expected.total));
+        if (egress_tdata !== expected.data || egress_tuser !== expected.first || egress_tlast !== expected.total) begin
+          fail($sformatf("egress beat %h user %b last %b, expected %h user %b last %b",
+                         egress_tdata, egress_tuser, egress_tlast, expected.data, expected.first, expected.total));
         end
         if (expected.total) begin
           totals_out++;
         end else begin
           tuples_out++;
         end
+        if (expected.first) begin
+          first_out++;
+        end
+      end
+    end
+
+    // Hold a beat that is not taken, TUSER included, until the reset clears it
+    if (held_valid && !u_egress.reset && !reset_ahead) begin
+      if (egress_tvalid !== 1'b1) begin
+        fail("egress_tvalid fell before its beat was taken");
+      end else if (egress_tuser !== held_user) begin
+        fail($sformatf("egress_tuser changed from %b to %b before its beat was taken", held_user, egress_tuser));
+      end else if (egress_tdata !== held_data || egress_tlast !== held_last) begin
+        fail("egress beat changed before it was taken");
+      end else begin
+        held_checks++;
       end
     end
+    held_valid <= egress_tvalid && !egress_tready;
+    held_data <= egress_tdata;
+    held_user <= egress_tuser;
+    held_last <= egress_tlast;
   end
 
   // Check reset behaviour at the ports
@@ -677,6 +726,21 @@
     end
     drain("random");
 
+    // Hold each total and first result, with one-tuple products back to back behind them
+    ingress_valid_percent = 100;
+    hold_edges = 1'b1;
+    send_parameter(2'd1, 1'b0);
+    send_product(1);
+    send_product(1);
+    send_product(2);
+    send_product(1);
+    send_product(3);
+    drain("held totals and first results");
+    hold_edges = 1'b0;
+    if (edges_held < 10) begin
+      fail($sformatf("only %0d totals and first results held", edges_held));
+    end
+
     // Reset in mid-traffic
     send_product(200, 30);
     repeat (1500) @(posedge clk);
@@ -692,7 +756,10 @@
     $display("ports unit test: %0d parameter beats taken in a freeze, FIFO peaks ingress %0d egress %0d",
              parameters_in_freeze, ingress_fifo_peak, egress_fifo_peak);
     $display("ports unit test: beta and gamma checked in the word groups of %0d chunks", groups_checked);
-    if (errors == 0 && null_chunks > 0 && neutral_after_last > 0 && groups_checked > 0) begin
+    $display("ports unit test: %0d first results flagged, beats held stable in %0d stalled cycles", first_out,
+             held_checks);
+    if (errors == 0 && null_chunks > 0 && neutral_after_last > 0 && groups_checked > 0 && first_out > 0 &&
+        held_checks > 0) begin
       $display("ports unit test: PASS");
     end else begin
       $fatal(1, "ports unit test: FAIL, %0d errors", errors);
