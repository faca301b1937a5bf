diff --git a/tests/unit/dvina_imd/dvina_imd_tb.sv b/tests/unit/dvina_imd/dvina_imd_tb.sv
index f088044..c635a8e 100644
--- a/tests/unit/dvina_imd/dvina_imd_tb.sv
+++ b/tests/unit/dvina_imd/dvina_imd_tb.sv
@@ -54,7 +54,7 @@ module dvina_imd_tb;
   logic s_axil_rready = 1'b0;
   logic [15:0] scan_out;
 
-  dvina_imd dut (
+  dvina_imd_final dut (
     .*,
     .scan_en(1'b0),
     .scan_in(16'd0)
@@ -72,7 +72,7 @@ module dvina_imd_tb;
   int errors = 0;
   longint cycle = 0;
 
-  string name = "flat";
+  string name = "final_map";
   string folder;
   int pictures_out = 0;
 
@@ -196,7 +196,7 @@ module dvina_imd_tb;
     repeat (8) @(posedge clk);
 
     read_register(12'h000, value);
-    if (value != 32'h494D_0100) begin
+    if (value != 32'h494D_0200) begin
       $error("dvina_imd_tb: ID reads %h", value);
       errors++;
     end
diff --git a/tests/unit/dvina_imd/files.f b/tests/unit/dvina_imd/files.f
index a94870b..9e114d6 100644
--- a/tests/unit/dvina_imd/files.f
+++ b/tests/unit/dvina_imd/files.f
@@ -1,7 +1,7 @@
 ../../../rtl/imd_pkg.sv
 ../../../rtl/imd_tables_pkg.sv
 ../../../rtl/imd_bits_pkg.sv
-../../../rtl/dvina_imd.sv
+../../../rtl/dvina_imd_final.sv
 ../../../rtl/imd_analysis.sv
 ../../../rtl/imd_bits.sv
 ../../../rtl/imd_bits_commit.sv
diff --git a/tests/unit/imd_bits/gen_vectors.py b/tests/unit/imd_bits/gen_vectors.py
index 05c0ef5..9f0cd9b 100644
--- a/tests/unit/imd_bits/gen_vectors.py
+++ b/tests/unit/imd_bits/gen_vectors.py
@@ -10,7 +10,7 @@ from model import entropy, streams  # noqa: E402
 from model import tables as t  # noqa: E402
 
 DEFAULT_CASES = ["alternating", "dense", "edges", "flat", "gradients", "noise", "texture4x4", "two_pictures",
-                 "workload"]
+                 "workload", "final_rate_knife", "final_map", "final_clamps"]
 
 RIGHT_BLOCKS = ([5, 7, 13, 15], [1, 1, 3, 3])
 BOTTOM_BLOCKS = ([10, 11, 14, 15], [2, 2, 3, 3])
@@ -73,6 +73,7 @@ def main():
                 left = finals.get((plane, x - 1, y))
                 above = finals.get((plane, x, y - 1))
                 jobs.append(pack([
+                    (int(trace["qp_delta"] != 0), 1), (trace["qp"], 6),
                     (int(trace["lossless"]), 1), (trace["rate_lossless"], 24), (trace["rate_transform"], 24),
                     (edge(left[0], left[1], RIGHT_BLOCKS) if left else 0, 18),
                     (edge(above[0], above[1], BOTTOM_BLOCKS) if above else 0, 18),
@@ -87,7 +88,7 @@ def main():
 
     streams.write_hex(out / "pictures.hex", pictures, 6)
     streams.write_hex(out / "init.hex", init, 16)
-    streams.write_hex(out / "jobs.hex", jobs, 62)
+    streams.write_hex(out / "jobs.hex", jobs, 64)
     streams.write_hex(out / "levels.hex", levels, 64)
     streams.write_hex(out / "commit.hex", commits, 16)
     streams.write_hex(out / "counts.hex", [len(pictures), len(jobs)], 8)
diff --git a/tests/unit/imd_bits/imd_bits_tb.sv b/tests/unit/imd_bits/imd_bits_tb.sv
index d47c8e8..f2202e4 100644
--- a/tests/unit/imd_bits/imd_bits_tb.sv
+++ b/tests/unit/imd_bits/imd_bits_tb.sv
@@ -73,7 +73,7 @@ module imd_bits_tb;
   logic [31:0] counts [2];
   logic [22:0] pictures [MAX_PICTURES];
   logic [63:0] init_words [MAX_PICTURES * 22];
-  logic [247:0] jobs [MAX_JOBS];
+  logic [252:0] jobs [MAX_JOBS];
   logic [255:0] levels [MAX_JOBS * 32];
   logic [63:0] commit_words [MAX_JOBS * 22];
   int picture_count;
@@ -185,6 +185,7 @@ module imd_bits_tb;
     end
     record = '0;
     record.stage2.front.in.job = job;
+    record.stage2.front.qp = jobs[index][251:246];
     record.stage2.front.in.above = jobs[index][178:161];
     record.stage2.front.size = size_of(index);
     record.stage2.front.tmodes = jobs[index][96:33];
@@ -296,6 +297,7 @@ module imd_bits_tb;
         index = costed;
         commit.job = job_of(index);
         commit.lossless = jobs[index][245];
+        commit.qp_delta_nonzero = jobs[index][252];
         commit.size = size_of(index);
         commit.modes = jobs[index][245] ? jobs[index][160:97] : jobs[index][96:33];
         commit.above = jobs[index][178:161];
@@ -307,6 +309,7 @@ module imd_bits_tb;
         end
         if (cost_out.rate_transform !== jobs[index][220:197] || cost_out.rate_lossless !== jobs[index][244:221] ||
             cost_out.transform.stage2.front.in.job !== job_of(index) ||
+            cost_out.transform.stage2.front.qp !== jobs[index][251:246] || cost_out.qp_delta_nonzero !== jobs[index][252] ||
             cost_out.transform.stage2.front.size !== size_of(index)) begin
           errors++;
           $display("%t: job %0d (plane %0d, %0d, %0d, size %0d) rates %0d %0d, expected %0d %0d", $time, index,
diff --git a/tests/unit/imd_ctrl/imd_ctrl_tb.sv b/tests/unit/imd_ctrl/imd_ctrl_tb.sv
index ec52223..5d294c5 100644
--- a/tests/unit/imd_ctrl/imd_ctrl_tb.sv
+++ b/tests/unit/imd_ctrl/imd_ctrl_tb.sv
@@ -19,6 +19,10 @@ module imd_ctrl_tb;
   logic hold_out;
   settings_t live_settings = '0;
   settings_t settings;
+  logic live_hold = 1'b1;
+  aq_settings_t live_aq_settings = '1;
+  aq_settings_t aq_settings;
+  logic [7:0] aq_loads;
   logic busy;
   logic mb_valid = 1'b0;
   logic mb_ready;
@@ -129,6 +133,10 @@ module imd_ctrl_tb;
     mb_picture_start = mbs_taken == 0;
   end
 
+  // a core reset clears the shadows, and the first picture starts under HOLD
+  aq_settings_t aq_expected = '0;
+  int loads_expected = 0;
+
   // settings for the next picture once the current one has loaded its shadows
   always @(posedge clk) begin
     if (cabac_init) begin
@@ -140,6 +148,21 @@ module imd_ctrl_tb;
       if (issued != dispatched || dispatched != finals) begin
         fail("shadows loaded with jobs in flight");
       end
+      // the adaptive quantization shadows follow only where HOLD was clear at the load, and count it
+      if (!live_hold) begin
+        aq_expected = live_aq_settings;
+        loads_expected++;
+      end
+      if (aq_settings !== aq_expected || aq_loads !== 8'(loads_expected)) begin
+        fail($sformatf("picture %0d: adaptive quantization shadows %h and %0d loads, expected %h and %0d", picture,
+                       aq_settings, aq_loads, aq_expected, loads_expected));
+      end
+      begin
+        logic [191:0] noise;
+        noise = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
+        live_aq_settings <= aq_settings_t'(noise[$bits(aq_settings_t)-1:0]);
+        live_hold <= $urandom_range(2) == 0;
+      end
       if (picture + 1 < int'(counts[0])) begin
         live_settings <= settings_t'(pictures[picture + 1]);
       end
diff --git a/tests/unit/imd_front/gen_vectors.py b/tests/unit/imd_front/gen_vectors.py
index b276f7f..49e661f 100755
--- a/tests/unit/imd_front/gen_vectors.py
+++ b/tests/unit/imd_front/gen_vectors.py
@@ -13,8 +13,8 @@ import jobs  # noqa: E402
 def main():
     out = Path(sys.argv[1] if len(sys.argv) > 1 else jobs.ROOT / "build/unit/imd_front")
     records = list(jobs.jobs(jobs.standard_sources()))
-    jobs.write(out, records, {"settings.hex": "settings", "front_in.hex": "front_in", "front_out.hex": "front_out",
-                              "sums.hex": "sums", "tiles.hex": "tiles"})
+    jobs.write(out, records, {"settings.hex": "settings", "aq.hex": "aq", "front_in.hex": "front_in",
+                              "front_out.hex": "front_out", "sums.hex": "sums", "tiles.hex": "tiles"})
     sizes = Counter(r["trace"]["size"] for r in records)
     print("imd_front vectors: %d jobs (4x4 %d, 8x8 %d, 16x16 %d) in %s" % (
         len(records), sizes[0], sizes[1], sizes[2], out))
diff --git a/tests/unit/imd_front/imd_front_tb.sv b/tests/unit/imd_front/imd_front_tb.sv
index 49621ee..95478d8 100644
--- a/tests/unit/imd_front/imd_front_tb.sv
+++ b/tests/unit/imd_front/imd_front_tb.sv
@@ -7,6 +7,7 @@ module imd_front_tb;
   logic clk = 1'b0;
   logic reset = 1'b1;
   settings_t settings_list [MAX_JOBS];
+  aq_settings_t aq_list [MAX_JOBS];
   front_in_t front_in_list [MAX_JOBS];
   front_out_t front_out_list [MAX_JOBS];
   logic [47:0] sums_list [MAX_JOBS];
@@ -25,6 +26,7 @@ module imd_front_tb;
     counts[0] = '0;
     $readmemh({DIR, "counts.hex"}, counts);
     $readmemh({DIR, "settings.hex"}, settings_list);
+    $readmemh({DIR, "aq.hex"}, aq_list);
     $readmemh({DIR, "front_in.hex"}, front_in_list);
     $readmemh({DIR, "front_out.hex"}, front_out_list);
     $readmemh({DIR, "sums.hex"}, sums_list);
@@ -42,6 +44,7 @@ module imd_front_tb;
     localparam int LANES = 8 << i;
 
     settings_t settings;
+    aq_settings_t aq_settings;
     logic in_valid = 1'b0;
     logic in_ready;
     front_in_t in_data;
@@ -66,6 +69,7 @@ module imd_front_tb;
       .reset(reset),
       .scan_en(1'b0),
       .settings(settings),
+      .aq_settings(aq_settings),
       .in_valid(in_valid),
       .in_ready(in_ready),
       .in_data(in_data),
@@ -104,11 +108,12 @@ module imd_front_tb;
     initial begin
       @(negedge reset);
       for (int j = 0; j < job_count; j++) begin
-        if (j == 0 || settings_list[j] != settings_list[j - 1]) begin
+        if (j == 0 || settings_list[j] != settings_list[j - 1] || aq_list[j] != aq_list[j - 1]) begin
           while (received < j) begin
             @(posedge clk);
           end
           settings <= settings_list[j];
+          aq_settings <= aq_list[j];
           @(posedge clk);
         end
         for (int r = 0; r < 16; r++) begin
@@ -154,13 +159,14 @@ module imd_front_tb;
         end else begin
           front_out_t expected;
           expected = front_out_list[received];
-          if (out_data.size !== expected.size || out_data.tmodes !== expected.tmodes
+          if (out_data.qp !== expected.qp || out_data.size !== expected.size || out_data.tmodes !== expected.tmodes
               || out_data.lmodes !== expected.lmodes || out_data.cands !== expected.cands
               || out_data.in !== expected.in) begin
             if (errors < 10) begin
-              $error("LANES %0d job %0d (plane %0d, mb %0d,%0d): size %0d tmodes %h lmodes %h, expected size %0d tmodes %h lmodes %h",
-                     LANES, received, expected.in.job.plane, expected.in.job.mb_x, expected.in.job.mb_y,
-                     out_data.size, out_data.tmodes, out_data.lmodes, expected.size, expected.tmodes, expected.lmodes);
+              $error("LANES %0d job %0d (plane %0d, mb %0d,%0d): QP' %0d size %0d tmodes %h lmodes %h, expected QP' %0d size %0d tmodes %h lmodes %h",
+                     LANES, received, expected.in.job.plane, expected.in.job.mb_x, expected.in.job.mb_y, out_data.qp,
+                     out_data.size, out_data.tmodes, out_data.lmodes, expected.qp, expected.size, expected.tmodes,
+                     expected.lmodes);
             end
             errors++;
           end
diff --git a/tests/unit/imd_front/jobs.py b/tests/unit/imd_front/jobs.py
index c493d0d..37c67f4 100644
--- a/tests/unit/imd_front/jobs.py
+++ b/tests/unit/imd_front/jobs.py
@@ -95,6 +95,14 @@ def settings_word(s):
     return p
 
 
+def aq_word(s):
+    """aq_settings_t with the class base, the sixteen offsets (entry 15 first) and the four threshold steps."""
+    p = Packer().add(s.aq_base, 6)
+    for offset in reversed(s.aq_map):
+        p.add(offset, 6)
+    return p.add(s.th1_up, 16).add(s.th1_down, 16).add(s.th2_up, 16).add(s.th2_down, 16)
+
+
 def edge_word(size, modes16, bottom):
     """edge_t of a neighbour: columns of its bottom row (bottom) or rows of its right column."""
     if bottom:
@@ -147,7 +155,8 @@ def jobs(sources):
                             cands.add(sum(1 << i for i in range(len(modes))), 5)
                             cands.nibbles(list(modes) + [0] * (5 - len(modes)))
                         lmodes = open_lmodes(record.original[plane], recon, s, mb_x, mb_y, trace)
-                        front_out = Packer().nibbles(lmodes).packer(front_in).add(trace["size"], 2)
+                        front_out = Packer().add(trace["qp"], 6).nibbles(lmodes).packer(front_in)
+                        front_out.add(trace["size"], 2)
                         front_out.nibbles(trace["tmodes"])
                         front_out.packer(cands)
 
@@ -179,7 +188,8 @@ def jobs(sources):
 
                         sums = Packer().add(trace["ac1"], 24).add(trace["ac2"], 24)
 
-                        yield dict(trace=trace, settings=settings_word(s).hex(), front_in=front_in.hex(), sums=sums.hex(),
+                        yield dict(trace=trace, settings=settings_word(s).hex(), aq=aq_word(s).hex(),
+                                   front_in=front_in.hex(), sums=sums.hex(),
                                    front_out=front_out.hex(), stage2=stage2.hex(), lossless_out=lossless_out.hex(),
                                    tiles=tiles, beats=trace["levels_lossless"])
                         index += 1
@@ -218,7 +228,8 @@ def standard_sources():
     sources.append(synthetic(3, 4, 2, th1=0x20000, th2=0x800, mode_weight=0x10))
     sources.append(synthetic(4, 2, 2, th1=0x100000, th2=0x100000, mode_weight=0x80))
     sources.append(synthetic(5, 5, 2, th1=0x0, th2=0x0, mode_weight=0xFFFF))
-    for name in ("texture4x4", "edges", "two_pictures", "alternating", "workload"):
+    for name in ("texture4x4", "edges", "two_pictures", "alternating", "workload", "final_map", "final_knife",
+                 "final_clamps"):
         if (ROOT / "tests" / "cases" / name / "input.hex").exists():
             sources.append(case(name))
     return sources
diff --git a/tests/unit/imd_out/gen_vectors.py b/tests/unit/imd_out/gen_vectors.py
index fbc54b5..e2c618a 100644
--- a/tests/unit/imd_out/gen_vectors.py
+++ b/tests/unit/imd_out/gen_vectors.py
@@ -9,7 +9,7 @@ sys.path.insert(0, str(ROOT))
 from model import streams  # noqa: E402
 from model import tables as t  # noqa: E402
 
-DEFAULT_CASES = ["alternating", "dense", "flat", "gradients", "noise", "two_pictures"]
+DEFAULT_CASES = ["alternating", "dense", "flat", "gradients", "noise", "two_pictures", "final_map", "final_clamps"]
 
 RIGHT_BLOCKS = ([5, 7, 13, 15], [1, 1, 3, 3])
 BOTTOM_BLOCKS = ([10, 11, 14, 15], [2, 2, 3, 3])
@@ -86,6 +86,7 @@ def main():
                 transform_flags, transform_count = beat_flags(trace["levels_transform"])
                 lossless_flags, lossless_count = beat_flags(trace["levels_lossless"])
                 jobs.append(pack([
+                    (int(trace["qp_delta"] != 0), 1), (trace["qp"], 6),
                     (int(trace["lossless"]), 1), (lossless_count, 9), (lossless_flags, 16), (transform_count, 9),
                     (transform_flags, 16), (trace["rate_lossless"], 24), (trace["rate_transform"], 24),
                     (trace["distortion"], 32),
@@ -101,7 +102,7 @@ def main():
             mb_number += s.width_mb * s.height_mb
 
     streams.write_hex(out / "pictures.hex", pictures, 10)
-    streams.write_hex(out / "jobs.hex", jobs, 80)
+    streams.write_hex(out / "jobs.hex", jobs, 82)
     streams.write_hex(out / "samples.hex", samples, 40)
     streams.write_hex(out / "levels.hex", levels, 64)
     streams.write_hex(out / "coef.hex", coef, 65)
diff --git a/tests/unit/imd_out/imd_out_tb.sv b/tests/unit/imd_out/imd_out_tb.sv
index a942c72..7ce56f7 100644
--- a/tests/unit/imd_out/imd_out_tb.sv
+++ b/tests/unit/imd_out/imd_out_tb.sv
@@ -102,7 +102,7 @@ module imd_out_tb;
   // vectors
   logic [31:0] counts [4];
   logic [39:0] pictures [MAX_PICTURES];
-  logic [319:0] jobs [MAX_JOBS];
+  logic [326:0] jobs [MAX_JOBS];
   logic [159:0] samples [2 * MAX_JOBS];
   logic [255:0] levels [32 * MAX_JOBS];
   logic [259:0] coef_expected [16 * MAX_JOBS];
@@ -186,6 +186,8 @@ module imd_out_tb;
     record.transform.stage2.front.in.job = job_of(index);
     record.transform.stage2.front.in.above = jobs[index][170:153];
     record.transform.stage2.front.size = jobs[index][24:23];
+    record.transform.stage2.front.qp = jobs[index][325:320];
+    record.qp_delta_nonzero = jobs[index][326];
     record.transform.stage2.front.tmodes = jobs[index][88:25];
     record.transform.stage2.left.info = jobs[index][188:171];
     record.transform.distortion = jobs[index][220:189];
@@ -297,6 +299,7 @@ module imd_out_tb;
       automatic int index = commits;
       automatic logic chosen = chosen_of(index);
       if (commit.job !== job_of(index) || commit.lossless !== chosen || commit.size !== jobs[index][24:23] ||
+          commit.qp_delta_nonzero !== jobs[index][326] ||
           commit.modes !== (chosen ? jobs[index][152:89] : jobs[index][88:25]) ||
           commit.above !== jobs[index][170:153] || commit.left !== jobs[index][188:171]) begin
         fail($sformatf("commit %0d differs", index));
diff --git a/tests/unit/imd_qrl/gen_vectors.py b/tests/unit/imd_qrl/gen_vectors.py
index 58c5b36..90d8164 100755
--- a/tests/unit/imd_qrl/gen_vectors.py
+++ b/tests/unit/imd_qrl/gen_vectors.py
@@ -16,10 +16,13 @@ from model import intra, streams  # noqa: E402
 from model import tables as t  # noqa: E402
 from model.engine import PictureEncoder, Settings  # noqa: E402
 
-CASES = ["dense", "gradients", "flat", "edges", "texture4x4", "two_pictures", "alternating"]
+CASES = ["dense", "gradients", "flat", "edges", "texture4x4", "two_pictures", "alternating", "final_interleave",
+         "final_clamps", "final_map"]
 RANDOM_JOBS = 240
-# a register value of 0 is taken as QP' 1, as the model reads it
+# a register value of 0 is taken as QP' 1, as the model reads it. In each group of 20 random jobs two QP's
+# alternate, so the loop's two slots hold different scale sets.
 QPS = [0, 1, 6, 12, 17, 23, 28, 35, 40, 47, 51, 57, 63]
+GROUP = 20
 
 
 class Fields:
@@ -53,8 +56,10 @@ def front_has_lmodes():
     return "lmodes;" in body.group(1)
 
 
-def stage2_fields(job, size, tmodes):
+def stage2_fields(job, size, tmodes, qp):
     f = Fields()
+    # adapted QP' of the transform option
+    f.add(qp, 6)
     if front_has_lmodes():
         f.array([0] * 16, 4)
     # job_t
@@ -122,7 +127,7 @@ class Recorder(PictureEncoder):
                    topright=[int(v) for v in grid[0, 17:25]], topleft=int(grid[0, 0]))
         modes = list(tmodes) + [0] * (16 - len(tmodes)) if size != t.SIZE_16X16 else [mode16] + [0] * 15
         option = super().transform_option(original, reference, size, tmodes, mode16, qp)
-        self.records.append(dict(qp=qp, job=job, size=size, modes=modes,
+        self.records.append(dict(qp=qp, picture_qp=self.settings.qp, job=job, size=size, modes=modes,
                                  original=original.copy(), option=option))
         return option
 
@@ -164,7 +169,8 @@ def random_block(rng, kind):
 def random_records(rng):
     records = []
     for number in range(RANDOM_JOBS):
-        qp = QPS[(number // 20) % len(QPS)]
+        group = number // GROUP
+        qp = max(1, QPS[(group + 5 * (number % 2)) % len(QPS)])
         width = rng.choice((1, 2, 5))
         mb_x = rng.randrange(width)
         mb_y = rng.randrange(3)
@@ -197,9 +203,9 @@ def random_records(rng):
                     block_flags = reference.block8(block % 2, block // 2)[3]
                 tmodes.append(rng.choice([m for m in range(9) if intra.mode_available(size, m, block_flags)]))
             modes = tmodes + [0] * (16 - count)
-        option = transform(max(qp, 1), original, job, size, tmodes, mode16)
-        records.append(dict(qp=qp, job=job, size=size, modes=modes, original=original, option=option,
-                            stall=False))
+        option = transform(qp, original, job, size, tmodes, mode16)
+        records.append(dict(qp=qp, picture_qp=-1 - group, job=job, size=size, modes=modes, original=original,
+                            option=option, stall=False))
     return records
 
 
@@ -219,8 +225,11 @@ def main():
         job["tile_slot"] = number % 4
         job["coef_slot"] = number % 2
         stall = 1 if record.get("stall", True) else 0
-        fields = Fields().add(stall, 1).add(record["qp"], 6)
-        record_fields = stage2_fields(job, record["size"], record["modes"])
+        # the bench lets the loop drain where a picture or a group of random jobs starts, so that the
+        # throughput figures count the same runs as in the base
+        drain = 1 if number > 0 and record["picture_qp"] != records[number - 1]["picture_qp"] else 0
+        fields = Fields().add(stall, 1).add(drain, 1).add(record["qp"], 6)
+        record_fields = stage2_fields(job, record["size"], record["modes"], record["qp"])
         width = record_fields.width
         jobs.append(fields.add(record_fields.value, width).hex())
         for raster in range(16):
diff --git a/tests/unit/imd_qrl/imd_qrl_tb.sv b/tests/unit/imd_qrl/imd_qrl_tb.sv
index 0c1502d..377ccc3 100644
--- a/tests/unit/imd_qrl/imd_qrl_tb.sv
+++ b/tests/unit/imd_qrl/imd_qrl_tb.sv
@@ -8,6 +8,7 @@ module imd_qrl_tb;
 
   typedef struct packed {
     logic stall;
+    logic drain;
     logic [5:0] qp;
     stage2_t stage2;
   } job_vector_t;
@@ -39,7 +40,6 @@ module imd_qrl_tb;
     cycle <= cycle + 1;
   end
 
-  settings_t settings = '0;
   logic in_valid = 1'b0;
   logic in_ready;
   stage2_t in_data = '0;
@@ -60,7 +60,6 @@ module imd_qrl_tb;
     .clk(clk),
     .reset(reset),
     .scan_en(1'b0),
-    .settings(settings),
     .in_valid(in_valid),
     .in_ready(in_ready),
     .in_data(in_data),
@@ -104,13 +103,14 @@ module imd_qrl_tb;
     end
   end
 
-  // jobs in order; a QP' change waits until the loop is empty
+  // jobs in order, each with its own QP' in the record; a drain waits until the loop is empty
   int offered = 0;
   int accepted = 0;
   int delivered = 0;
   int accept_cycle [MAX_JOBS];
   int last_output_cycle = 0;
   logic [1:0] last_size = 2'd3;
+  logic last_stall = 1'b1;
   longint interval_sum [3] = '{0, 0, 0};
   int interval_count [3] = '{0, 0, 0};
 
@@ -132,7 +132,6 @@ module imd_qrl_tb;
     if (corrupt >= 0 && corrupt < job_count) begin
       expects[corrupt].beats[5][7:0] = expects[corrupt].beats[5][7:0] ^ 8'h01;
     end
-    settings.qp = jobs[0].qp;
     repeat (4) @(posedge clk);
     reset <= 1'b0;
 
@@ -155,11 +154,9 @@ module imd_qrl_tb;
     reset <= 1'b0;
     cycle_base = cycle;
     while (offered < job_count) begin
-      if (jobs[offered].qp != settings.qp) begin
+      if (jobs[offered].drain) begin
         wait (delivered == offered);
-        @(posedge clk);
-        settings.qp <= jobs[offered].qp;
-        repeat (3) @(posedge clk);
+        repeat (4) @(posedge clk);
       end
       for (int r = 0; r < 16; r++) begin
         tile_memory[jobs[offered].stage2.front.in.job.plane][jobs[offered].stage2.front.in.job.tile_slot][r]
@@ -204,6 +201,7 @@ module imd_qrl_tb;
       slot = int'(job.stage2.front.in.job.coef_slot);
       // the loop keeps only the record fields that the bit estimate reads, the rest is zero
       kept = '0;
+      kept.front.qp = job.stage2.front.qp;
       kept.front.in.job = job.stage2.front.in.job;
       kept.front.in.above = job.stage2.front.in.above;
       kept.front.size = job.stage2.front.size;
@@ -235,11 +233,13 @@ module imd_qrl_tb;
                  coef_memory[slot][16 * plane + k], expected.beats[k]);
         end
       end
-      if (job.stage2.front.size == last_size) begin
+      // only the random jobs, which run at full speed, give the figures
+      if (job.stage2.front.size == last_size && !job.stall && !last_stall) begin
         interval_sum[last_size] += cycle - last_output_cycle;
         interval_count[last_size]++;
       end
       last_size <= job.stage2.front.size;
+      last_stall <= job.stall;
       last_output_cycle <= cycle;
       delivered <= delivered + 1;
     end
diff --git a/tests/unit/imd_regs/gen_vectors.py b/tests/unit/imd_regs/gen_vectors.py
index bf1ca4d..764ad44 100644
--- a/tests/unit/imd_regs/gen_vectors.py
+++ b/tests/unit/imd_regs/gen_vectors.py
@@ -4,11 +4,15 @@ import random
 import sys
 from pathlib import Path
 
-WRITE, READ, BOTH, ERROR, BUSY, COUNT, RESET = 1, 2, 3, 4, 5, 6, 7
+WRITE, READ, BOTH, ERROR, BUSY, COUNT, RESET, LOADS = 1, 2, 3, 4, 5, 6, 7, 8
 OKAY, SLVERR = 0, 2
+ID = 0x494D_0200
 
-RESET_VALUES = {1: 0, 3: 0x0087_00F0, 4: 0x28, 5: 0x4000, 6: 0x1000, 7: 0x100, 8: 0x40}
-FIELDS = {1: 0x7, 3: 0x00FF_00FF, 4: 0x3F, 5: 0xFF_FFFF, 6: 0xFF_FFFF, 7: 0xFFFF, 8: 0xFFFF}
+# words 16 to 26 are AQ_CTRL, AQ_MAP0 to AQ_MAP5 and the four threshold steps, word 27 is AQ_LOADS
+RESET_VALUES = {1: 0, 3: 0x0087_00F0, 4: 0x28, 5: 0x4000, 6: 0x1000, 7: 0x100, 8: 0x40, 16: 0x14,
+                **{word: 0 for word in range(17, 27)}}
+FIELDS = {1: 0x7, 3: 0x00FF_00FF, 4: 0x3F, 5: 0xFF_FFFF, 6: 0xFF_FFFF, 7: 0xFFFF, 8: 0xFFFF, 16: 0x13F,
+          **{word: 0x3F_3F3F for word in range(17, 22)}, 22: 0x3F, **{word: 0xFFFF for word in range(23, 27)}}
 
 
 class Registers:
@@ -17,6 +21,7 @@ class Registers:
         self.error = 0
         self.busy = 0
         self.count = 0
+        self.loads = 0
 
     def reset(self):
         self.values = dict(RESET_VALUES)
@@ -44,11 +49,13 @@ class Registers:
         if not self.decoded(address):
             return 0, SLVERR
         if word == 0:
-            return 0x494D_0100, OKAY
+            return ID, OKAY
         if word == 2:
             return self.busy << 1 | self.error, OKAY
         if word == 9:
             return self.count, OKAY
+        if word == 27:
+            return self.loads, OKAY
         return self.values.get(word, 0), OKAY
 
     def settings(self):
@@ -74,6 +81,17 @@ class Registers:
             value = value << bits | field
         return value
 
+    def aq_settings(self):
+        """HOLD followed by aq_settings_t, whose offsets run from entry 15 down to entry 0."""
+        offsets = [self.values[17 + k // 3] >> (8 * (k % 3)) & 0x3F for k in range(16)]
+        value = self.values[16] >> 8 & 1
+        value = value << 6 | self.values[16] & 0x3F
+        for offset in reversed(offsets):
+            value = value << 6 | offset
+        for word in range(23, 27):
+            value = value << 16 | self.values[word]
+        return value
+
 
 def address(rng):
     kind = rng.random()
@@ -100,7 +118,7 @@ def main():
     def emit(kind, waddr=0, wdata=0, strobe=0, bresp=0, raddr=0, rdata=0, rresp=0):
         line = kind << 124 | waddr << 112 | wdata << 80 | strobe << 76 | bresp << 74 | rresp << 72
         line |= raddr << 60 | rdata << 28
-        lines.append((line, model.settings()))
+        lines.append((line, model.settings(), model.aq_settings()))
 
     # clamping of the picture size, and a QP of 0 used as 1 but read back as written
     for value in (0x0000_0000, 0x00FF_00F1, 0x0001_00F0, 0x0087_0001):
@@ -114,7 +132,7 @@ def main():
         choice = rng.random()
         if number in (150, 300):
             model.reset()
-            emit(RESET, raddr=0, rdata=0x494D_0100)
+            emit(RESET, raddr=0, rdata=ID)
         elif choice < 0.4:
             a = address(rng)
             d = data(rng, a)
@@ -135,19 +153,25 @@ def main():
         elif choice < 0.92:
             model.error = 1
             emit(ERROR)
-        elif choice < 0.96:
+        elif choice < 0.95:
             model.busy = rng.randrange(2)
             emit(BUSY, rdata=model.busy)
-        else:
+        elif choice < 0.98:
             model.count = rng.getrandbits(32)
             emit(COUNT, rdata=model.count)
+        else:
+            model.loads = rng.getrandbits(8)
+            emit(LOADS, rdata=model.loads)
 
     with open(out / "operations.hex", "w") as f:
-        for line, _ in lines:
+        for line, _, _ in lines:
             f.write(f"{line:032x}\n")
     with open(out / "settings.hex", "w") as f:
-        for _, settings in lines:
+        for _, settings, _ in lines:
             f.write(f"{settings:027x}\n")
+    with open(out / "aq.hex", "w") as f:
+        for _, _, aq in lines:
+            f.write(f"{aq:042x}\n")
     with open(out / "counts.hex", "w") as f:
         f.write(f"{len(lines):08x}\n")
 
diff --git a/tests/unit/imd_regs/imd_regs_tb.sv b/tests/unit/imd_regs/imd_regs_tb.sv
index 03137ce..bc8d95a 100644
--- a/tests/unit/imd_regs/imd_regs_tb.sv
+++ b/tests/unit/imd_regs/imd_regs_tb.sv
@@ -9,6 +9,7 @@ module imd_regs_tb;
   localparam int BUSY = 5;
   localparam int COUNT = 6;
   localparam int RESET = 7;
+  localparam int LOADS = 8;
 
   // clk at 1 ns, axil_clk rising with every other clk edge
   logic clk = 1'b0;
@@ -43,8 +44,11 @@ module imd_regs_tb;
   logic format_error = 1'b0;
   logic busy = 1'b0;
   logic [31:0] mb_count = '0;
+  logic [7:0] aq_loads = '0;
   logic enable;
   settings_t settings;
+  logic aq_hold;
+  aq_settings_t aq_settings;
 
   imd_regs dut (
     .axil_clk(axil_clk),
@@ -69,12 +73,16 @@ module imd_regs_tb;
     .format_error(format_error),
     .busy(busy),
     .mb_count(mb_count),
+    .aq_loads(aq_loads),
     .enable(enable),
-    .settings(settings)
+    .settings(settings),
+    .aq_hold(aq_hold),
+    .aq_settings(aq_settings)
   );
 
   logic [127:0] operations [1024];
   logic [107:0] expected_settings [1024];
+  logic [167:0] expected_aq [1024];
   logic [31:0] counts [1];
   int errors = 0;
   int checks = 0;
@@ -84,6 +92,7 @@ module imd_regs_tb;
     counts[0] = 'x;
     $readmemh({VECTORS, "operations.hex"}, operations);
     $readmemh({VECTORS, "settings.hex"}, expected_settings);
+    $readmemh({VECTORS, "aq.hex"}, expected_aq);
     $readmemh({VECTORS, "counts.hex"}, counts);
     if ($isunknown(counts[0]) || counts[0] == 0) begin
       $fatal(1, "imd_regs_tb: no vectors in %s", VECTORS);
@@ -238,6 +247,11 @@ module imd_regs_tb;
           mb_count <= op[59:28];
           repeat (2) @(posedge clk);
         end
+        LOADS: begin
+          @(posedge clk);
+          aq_loads <= op[35:28];
+          repeat (2) @(posedge clk);
+        end
         RESET: begin
           axil_rst_n <= 1'b0;
           arvalid <= 1'b0;
@@ -266,6 +280,11 @@ module imd_regs_tb;
         $error("imd_regs_tb: settings after operation %0d are %h, expected %h", n, {enable, settings}, expected_settings[n][104:0]);
         errors++;
       end
+      if ({aq_hold, aq_settings} !== expected_aq[n][166:0]) begin
+        $error("imd_regs_tb: adaptive quantization settings after operation %0d are %h, expected %h", n,
+               {aq_hold, aq_settings}, expected_aq[n][166:0]);
+        errors++;
+      end
     end
     $display("imd_regs_tb: %0d checks, %0d errors", checks, errors);
     if (errors == 0) begin
