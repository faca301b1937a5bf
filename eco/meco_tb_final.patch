--- a/tb/dvina_imd_tb.sv
+++ b/tb/dvina_imd_tb.sv
@@ -166,6 +166,8 @@
 
   // run state
   string test_name = "workload";
+  // folder of the cases, "tests/cases/" from the project's root unless +cases= gives another
+  string cases_folder = "tests/cases/";
   int errors = 0;
   longint cycle = 0;
   longint axil_cycle = 0;
@@ -226,7 +228,7 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {cases_folder, name, "/"};
     case_name = name;
 
     // $readmemh only warns about a missing or short file
@@ -1146,6 +1148,39 @@
     end
   endtask
 
+  // release 1.3: the lossless option's mb_qp_delta is -QP' taken into -32 to 31 modulo 64, so above QP' 32 it costs
+  // less than the -QP' of release 1.2, and the targets of meco_wrap at QP' 33, 40 and 63 take the lossless option by
+  // the least margin, which the old cost reverses; its pictures at QP' 32 are decided as before
+  task automatic test_meco_wrap();
+    int wrapped [2];
+    int kept;
+    load_case("meco_wrap");
+    wrapped[0] = 0;
+    wrapped[1] = 0;
+    kept = 0;
+    for (int p = 0; p < picture_count; p++) begin
+      int qp;
+      qp = -1;
+      for (int i = 0; i < write_count; i++) begin
+        if (int'(reg_writes[i][63:48]) == p && reg_writes[i][43:32] == REG_QP) qp = int'(reg_writes[i][5:0]);
+      end
+      for (int k = 6 * picture_first_mb[p]; k < 6 * picture_end_mb(p); k += 2) begin
+        if (qp > 32 && side_expected[k][6]) wrapped[side_expected[k][28]]++;
+        if (qp >= 0 && qp <= 32) kept++;
+      end
+    end
+    $display("meco_wrap: %0d CAVLC and %0d CABAC lossless plane-macroblocks above QP' 32, %0d plane-macroblocks at QP' 32 or less",
+             wrapped[0], wrapped[1], kept);
+    if (wrapped[0] == 0 || wrapped[1] == 0 || kept == 0) begin
+      fail("meco_wrap lacks lossless plane-macroblocks above QP' 32 in an entropy mode, or pictures at QP' 32 or less");
+    end
+    coef_mode = READY_RANDOM;
+    side_mode = READY_RANDOM;
+    run_case();
+    coef_mode = READY_HIGH;
+    side_mode = READY_HIGH;
+  endtask
+
   task automatic test_backpressure();
     int earlier;
     load_case("edges");
@@ -1967,6 +2002,7 @@
       "final_cases": return 300_000;
       "final_regs": return 120_000;
       "final_workload", "final_resets": return 80_000;
+      "meco_wrap": return 80_000;
       default: return 40_000;
     endcase
   endfunction
@@ -1988,6 +2024,7 @@
       "final_regs": test_final_regs();
       "final_workload": test_final_workload();
       "final_resets": test_final_resets();
+      "meco_wrap": test_meco_wrap();
       default: fail({"unknown test ", name});
     endcase
   endtask
@@ -1996,7 +2033,12 @@
   initial begin
     string tests [$];
     string part;
+    string cases_given;
     void'($value$plusargs("test=%s", test_name));
+    if ($value$plusargs("cases=%s", cases_given) && cases_given.len() > 0) begin
+      cases_folder = cases_given.getc(cases_given.len() - 1) == "/" ? cases_given : {cases_given, "/"};
+    end
+    $display("cases from %s", cases_folder);
     void'($value$plusargs("seed=%d", random_state));
     if (random_state == 0) random_state = 32'h1;
 
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -1,14 +1,14 @@
 Testbench
 =========
 
-``dvina_imd_tb`` drives one instance of ``dvina_imd_final`` at its ports and checks both output streams beat for beat against the expected files of the cases in ``tests/cases``. Each run is selected by a ``+test=`` plusarg, which takes one test or several separated by commas, and ends with ``BENCH PASS`` or with one ``BENCH FAIL`` line per fault found. The tests of a run follow each other in the order given, and every test after the first starts from a pulse of both resets, so it meets the design as it would at the start of a run of its own. ``+period_ns=`` sets the ``clk`` period (1.176 ns by default), and ``axil_clk`` runs at twice that period with its rising edges on every other ``clk`` rising edge. ``+seed=`` changes the random gaps and ready patterns.
+``dvina_imd_tb`` drives one instance of ``dvina_imd_final`` at its ports and checks both output streams beat for beat against the expected files of the cases in ``tests/cases``, or in the folder that a ``+cases=`` plusarg gives (a path from the project's root, such as ``+cases=build/final/meco/src/tests/cases/`` for the cases of release 1.3). Each run is selected by a ``+test=`` plusarg, which takes one test or several separated by commas, and ends with ``BENCH PASS`` or with one ``BENCH FAIL`` line per fault found. The tests of a run follow each other in the order given, and every test after the first starts from a pulse of both resets, so it meets the design as it would at the start of a run of its own. ``+period_ns=`` sets the ``clk`` period (1.176 ns by default), and ``axil_clk`` runs at twice that period with its rising edges on every other ``clk`` rising edge. ``+seed=`` changes the random gaps and ready patterns.
 
 Inputs change on the falling edge of ``clk`` and outputs are sampled on the rising edge. Both resets are asserted from time zero, and no output is judged until they have been low for 16 cycles.
 
 Runs
 ----
 
-The base's eleven tests keep their names and checks. The sign-off command allows twelve runs, so the base's tests are grouped into eight runs and the final revision's four tests into three more.
+The base's eleven tests keep their names and checks. The sign-off command allows twelve runs, so the base's tests are grouped into eight runs and the final revision's four tests into three more. Release 1.3's test ``meco_wrap`` follows ``qp_zero`` in its run, which keeps the twelfth run free.
 
 .. list-table::
    :header-rows: 1
@@ -37,9 +37,9 @@
    * - ``+test=stalls``
      - knife_edge, mpm16, knife_reset
      - the 25 CABAC pictures one at a time, with random ready patterns and input gaps, the second macroblock of each after a random pause of up to 700 cycles, and every later one held back until the macroblock before has left and then for 320 to 699 cycles more
-   * - ``+test=qp_zero``
-     - qp_zero
-     - ``QP`` written as 0 in two pictures with both options chosen, and the same picture at ``QP`` 1, with random ready patterns
+   * - ``+test=qp_zero,meco_wrap``
+     - qp_zero, meco_wrap
+     - ``QP`` written as 0 in two pictures with both options chosen, and the same picture at ``QP`` 1, with random ready patterns, then release 1.3's knife-edge targets at QP' 33, 40 and 63 that take the lossless option by the least margin only with its ``mb_qp_delta`` taken into -32 to 31 modulo 64 (``64 - QP'``), two more at QP' 63 that keep the transform option on a tie, and targets at QP' 32 decided as before, in both entropy modes, with random ready patterns
    * - ``+test=final_cases``
      - final_neutral, final_map, final_clamps, final_interleave, final_knife, final_rate_knife
      - streams with random ready patterns: the map at entries 0 and 15, activities on both sides of three class steps, thresholds adapted exactly onto AC1 and AC2, offsets clamped at QP' 63 and 1, neighbouring plane-macroblocks of different QP' in the loop, and knife-edge targets with a nonzero ``mb_qp_delta``
@@ -60,7 +60,7 @@
 Knife edges
 -----------
 
-A rate reaches the outputs only through the compare of the two options' costs, so the rate estimate is tested by pictures in which that compare is as close as the integer ``LAMBDA`` allows. The target of each picture in ``knife_edge``, ``mpm16``, ``knife_window``, ``knife_reset`` and ``final_rate_knife`` has ``J_L - J_T`` of 0 (transform kept on the tie) or -1 (lossless taken by one) in all three planes, which carry the same samples. A rate error of one or two sixteenths of a bit that favours the option not chosen reverses the choice, and the case's ``README`` gives the exact step for each target. Each layout is used twice, once for each margin, so errors in either direction of either rate are caught. Every CABAC target is the third plane-macroblock of its plane or later, so it is costed from committed contexts and also tests the commit. In ``final_rate_knife`` the transform option carries ``mb_qp_delta`` +3 (CAVLC) or -2 (CABAC), so a rate that costs the difference as 0 or against another QP' reverses the choice.
+A rate reaches the outputs only through the compare of the two options' costs, so the rate estimate is tested by pictures in which that compare is as close as the integer ``LAMBDA`` allows. The target of each picture in ``knife_edge``, ``mpm16``, ``knife_window``, ``knife_reset`` and ``final_rate_knife`` has ``J_L - J_T`` of 0 (transform kept on the tie) or -1 (lossless taken by one) in all three planes, which carry the same samples. A rate error of one or two sixteenths of a bit that favours the option not chosen reverses the choice, and the case's ``README`` gives the exact step for each target. Each layout is used twice, once for each margin, so errors in either direction of either rate are caught. Every CABAC target is the third plane-macroblock of its plane or later, so it is costed from committed contexts and also tests the commit. The targets of ``meco_wrap`` (release 1.3) are knife edges of the same kind at QP' 32, 33, 40 and 63: those above 32 that take the lossless option by -1 do so only because its ``mb_qp_delta`` is taken into -32 to 31 modulo 64, so release 1.2's cost of ``-QP'`` reverses them, and those at QP' 63 decided by 0 are reversed by a delta costed too low. In ``final_rate_knife`` the transform option carries ``mb_qp_delta`` +3 (CAVLC) or -2 (CABAC), so a rate that costs the difference as 0 or against another QP' reverses the choice.
 
 A commit reads and writes back the contexts of a category as six whole words of the context store, so the last word also holds the first contexts of the next category, which must come back unchanged. The targets of ``knife_window`` are costed from commits with many levels above one whose last word holds contexts that the target uses. A lossless 16x16 plane-macroblock comes before a 16x16 target, and the last word of its DC contexts holds the AC coded-block flag. A 4x4 plane-macroblock comes before an 8x8 target, and the last word of its contexts holds the first 8x8 significance contexts.
 
