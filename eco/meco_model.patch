--- a/model/README.rst
+++ b/model/README.rst
@@ -84,6 +84,8 @@
 
 A line of ``regs.hex`` is ``picture << 48 | address << 32 | data``. The address 0xFFFF is not a register. It marks where the bench pulses ``axil_rst_n``, and the model returns every register to its reset value before the writes that follow it in the list.
 
+``meco_wrap`` is a case of release 1.3, read by the testbenches of both revisions. Its targets at QP' 33, 40 and 63 take the lossless option by the least margin under the wrapped ``mb_qp_delta`` and would keep the transform option under release 1.2's ``-QP'``, and its ``README`` lists every choice that differs between the two rules, which the generator finds by running the case again with release 1.2's rule. The knife-edge cases (``knife_edge``, ``mpm16``, ``knife_window``, ``knife_reset`` and ``final_rate_knife``) were searched again under the wrapped delta, so their targets keep margins of 0 and -1.
+
 Folders named ``final_*`` are cases of the final revision. Their ``case.json`` has ``"revision": "final"`` and the settings ``aq_base``, ``aq_map``, ``th1_up``, ``th1_down``, ``th2_up`` and ``th2_down``, their ``regs.hex`` also writes ``AQ_CTRL``, ``AQ_MAP0`` to ``AQ_MAP5``, ``TH1_UP``, ``TH1_DOWN``, ``TH2_UP`` and ``TH2_DOWN`` for every picture (except where ``final_hold`` and ``final_resets`` say otherwise), and their ``README`` lists the map entries used, the clamps reached and the QP' of each plane-macroblock. The base design ignores those writes and gives other streams, except in ``final_neutral``, which writes no offset. ``final_knife`` finds its tiles by a seeded search for exact activities, so a rerun gives the same files. The other cases write none of the new registers, so their files are those of the base.
 
 .. list-table::
@@ -119,10 +121,10 @@
 * Both CABAC estimates of a plane-macroblock use the lagged context snapshot as it is, with no adaptation between the bins of one estimate.
 * In CAVLC pictures the contexts are neither used nor committed.
 * The four coded-block-pattern bins are coded for every quadrant, each 1 when its quadrant has a nonzero value. The 16x16 AC flag is 1 when any AC value is nonzero.
-* The ``mb_qp_delta`` difference is the plane-macroblock's QP' less the register's, so a lossless plane-macroblock has ``d = -QP'``. It is costed at every size, whatever the coded-block pattern.
+* The ``mb_qp_delta`` difference is the plane-macroblock's QP' less the register's. For a lossless plane-macroblock, at QP'Y 0, that is ``-QP'`` taken into -32 to 31 modulo 64, since H.264 derives QP'Y modulo 64 (clause 7.4.5): ``d = -QP'`` for a register QP' up to 32 and ``d = 64 - QP'`` above 32 (``engine.lossless_qp_delta``, from release 1.3; releases up to 1.2 took ``-QP'`` at every QP'). It is costed at every size, whatever the coded-block pattern, in CAVLC as se(v) and in CABAC by the estimate of its mapped value.
 * In a lossless 16x16 plane-macroblock the DC value of each block is its residual sample (0, 0), so each beat holds the block's residual in raster order.
 * The lossless option is evaluated even when ``CTRL.LOSSLESS_EN`` is 0, and appears in the trace, but is never chosen.
 * Rate table entries are rounded half up (no entry lies on a half).
-* In the final revision the transform option's ``mb_qp_delta`` difference is its adapted QP' less the register's, and the lossless option's stays ``-QP'`` of the register. The CABAC contexts still initialize from the register's QP'.
+* In the final revision the transform option's ``mb_qp_delta`` difference is its adapted QP' less the register's, and the lossless option's stays that of the base, ``-QP'`` of the register taken into -32 to 31. The CABAC contexts still initialize from the register's QP'.
 * The model applies a picture's register writes before the picture starts, as the shadows do, so a write listed for picture ``n`` never reaches picture ``n - 1``.
 * A picture that starts with ``AQ_CTRL.HOLD`` set takes the base settings from the registers and the final revision's settings (``BASE``, the map and the four steps) of the picture before it. Before the first picture those shadows are cleared, which gives no offset.
--- a/model/engine.py
+++ b/model/engine.py
@@ -23,6 +23,8 @@
 AQ_OFFSET_MAX = 31
 QP_MIN_TRANSFORM = 1
 QP_MAX = 63
+# QP'Y is derived modulo 64 for 10-bit video, so mb_qp_delta lies in -32 to 31
+QP_DELTA_WRAP = 64
 THRESHOLD_MAX = (1 << 24) - 1
 STEP_MAX = (1 << 16) - 1
 
@@ -153,6 +155,13 @@
     return min(QP_MAX, max(QP_MIN_TRANSFORM, qp + offset))
 
 
+def lossless_qp_delta(qp):
+    """mb_qp_delta of the lossless option, whose QP'Y is 0: -QP' of the register taken into -32 to 31 modulo 64,
+    since H.264 derives QP'Y modulo 64 (clause 7.4.5) and its range for 10-bit video is -32 to 31. QP' up to 32
+    gives -QP', and QP' above 32 gives 64 - QP' (release 1.3; releases up to 1.2 cost -QP')."""
+    return -qp if qp <= QP_DELTA_WRAP // 2 else QP_DELTA_WRAP - qp
+
+
 def adapted_threshold(threshold, delta, up, down):
     """The threshold moved by one step for each step of QP' from the register's, with a step of its own above and
     below it, and saturated to 24 bits."""
@@ -583,4 +592,5 @@
                     beats[k] = residual[r, c].reshape(16)
         mode16 = modes[0] if size == t.SIZE_16X16 else 0
         block_modes = [] if size == t.SIZE_16X16 else modes
-        return Option(size, block_modes, mode16, beats, original.copy(), 0, -self.settings.qp, 0), sads
+        delta = lossless_qp_delta(self.settings.qp)
+        return Option(size, block_modes, mode16, beats, original.copy(), 0, delta, 0), sads
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -1,6 +1,7 @@
 """Generate every test case into tests/cases/NAME (python3 -m model.make_cases)."""
 
 import argparse
+import contextlib
 import copy
 import dataclasses
 import json
@@ -407,36 +408,36 @@
          note="Pictures of 3 x 1 and 3 x 2 macroblocks, each with a target plane-macroblock whose two options differ "
               "in cost by the least margin that LAMBDA allows, at every block size and in both entropy modes.",
          pictures=[
-             knife(ROW_4X4, 100, (2, 0), 0, 179, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220),
-             knife(ROW_4X4, 101, (2, 0), -1, 26, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220),
-             knife(ROW_4X4, 102, (2, 0), 0, 110, entropy=1, lossless_en=1, qp=44, th1=0, th2=0, rate_weight=280),
-             knife(ROW_4X4, 103, (2, 0), -1, 1208, entropy=1, lossless_en=1, qp=44, th1=0, th2=0, rate_weight=290),
-             knife(ROW_8X8, 104, (2, 0), 0, 1004, entropy=0, lossless_en=1,
+             knife(ROW_4X4, 100, (2, 0), 0, 185, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220),
+             knife(ROW_4X4, 101, (2, 0), -1, 71, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220),
+             knife(ROW_4X4, 102, (2, 0), 0, 650, entropy=1, lossless_en=1, qp=44, th1=0, th2=0, rate_weight=280),
+             knife(ROW_4X4, 103, (2, 0), -1, 3305, entropy=1, lossless_en=1, qp=44, th1=0, th2=0, rate_weight=290),
+             knife(ROW_8X8, 104, (2, 0), 0, 1414, entropy=0, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0, rate_weight=620),
-             knife(ROW_8X8, 105, (2, 0), -1, 186, entropy=0, lossless_en=1,
+             knife(ROW_8X8, 105, (2, 0), -1, 196, entropy=0, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0, rate_weight=620),
-             knife(ROW_8X8, 166, (2, 0), 0, 429, entropy=1, lossless_en=1,
+             knife(ROW_8X8, 166, (2, 0), 0, 828, entropy=1, lossless_en=1,
                    qp=44, th1=THRESHOLD_MAX, th2=0, rate_weight=340),
-             knife(ROW_8X8, 107, (2, 0), -1, 1019, entropy=1, lossless_en=1,
+             knife(ROW_8X8, 107, (2, 0), -1, 1092, entropy=1, lossless_en=1,
                    qp=44, th1=THRESHOLD_MAX, th2=0, rate_weight=400),
-             knife(ROW_16X16, 108, (2, 0), 0, 32, entropy=0, lossless_en=1,
+             knife(ROW_16X16, 108, (2, 0), 0, 202, entropy=0, lossless_en=1,
                    qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1950),
-             knife(ROW_16X16, 109, (2, 0), -1, 170, entropy=0, lossless_en=1,
+             knife(ROW_16X16, 109, (2, 0), -1, 492, entropy=0, lossless_en=1,
                    qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1950),
-             knife(ROW_16X16, 110, (2, 0), 0, 14, entropy=1, lossless_en=1,
+             knife(ROW_16X16, 110, (2, 0), 0, 1497, entropy=1, lossless_en=1,
                    qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=650),
-             knife(ROW_16X16, 111, (2, 0), -1, 910, entropy=1, lossless_en=1,
+             knife(ROW_16X16, 111, (2, 0), -1, 1015, entropy=1, lossless_en=1,
                    qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=650),
-             knife(ROW_DIAGONAL, 112, (2, 0), 0, 57, entropy=1, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=800),
-             knife(ROW_DIAGONAL, 113, (2, 0), -1, 169, entropy=1, lossless_en=1,
+             knife(ROW_DIAGONAL, 112, (2, 0), 0, 88, entropy=1, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=800),
+             knife(ROW_DIAGONAL, 113, (2, 0), -1, 245, entropy=1, lossless_en=1,
                    qp=36, th1=0, th2=0, rate_weight=800),
-             knife(ROW_DIAGONAL, 114, (2, 0), 0, 0, entropy=0, lossless_en=1,
+             knife(ROW_DIAGONAL, 114, (2, 0), 0, 28, entropy=0, lossless_en=1,
                    qp=36, th1=THRESHOLD_MAX, th2=0, rate_weight=3000),
-             knife(ROW_DIAGONAL, 115, (2, 0), -1, 7, entropy=0, lossless_en=1,
+             knife(ROW_DIAGONAL, 115, (2, 0), -1, 15, entropy=0, lossless_en=1,
                    qp=36, th1=THRESHOLD_MAX, th2=0, rate_weight=3000),
-             knife(MIXED, 116, (2, 1), 0, 281, entropy=1, lossless_en=1,
+             knife(MIXED, 116, (2, 1), 0, 929, entropy=1, lossless_en=1,
                    qp=40, th1=0x8000, th2=0x800, rate_weight=150),
-             knife(MIXED, 117, (2, 1), -1, 367, entropy=1, lossless_en=1,
+             knife(MIXED, 117, (2, 1), -1, 3700, entropy=1, lossless_en=1,
                    qp=40, th1=0x8000, th2=0x800, rate_weight=150),
              knife(DENSE_LEFT, 118, (2, 0), 0, 104, entropy=1, lossless_en=1, qp=28, th1=0, th2=0, rate_weight=300),
              knife(DENSE_LEFT, 119, (2, 0), -1, 28, entropy=1, lossless_en=1, qp=28, th1=0, th2=0, rate_weight=300)]),
@@ -445,45 +446,45 @@
               "left, in both entropy modes. The CABAC targets at (1, 1) and (3, 1) are costed from the commit of a "
               "plane-macroblock that has a 16x16 neighbour.",
          pictures=[
-             knife(FLAT_4X4, 120, (2, 0), 0, 496, entropy=0, lossless_en=1,
+             knife(FLAT_4X4, 120, (2, 0), 0, 747, entropy=0, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
-             knife(FLAT_4X4, 121, (2, 0), -1, 6, entropy=0, lossless_en=1,
+             knife(FLAT_4X4, 121, (2, 0), -1, 503, entropy=0, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
-             knife(FLAT_8X8, 130, (2, 0), 0, 788, entropy=0, lossless_en=1,
+             knife(FLAT_8X8, 130, (2, 0), 0, 980, entropy=0, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
-             knife(FLAT_8X8, 131, (2, 0), -1, 74, entropy=0, lossless_en=1,
+             knife(FLAT_8X8, 131, (2, 0), -1, 100, entropy=0, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
-             knife(FLAT_4X4, 122, (1, 1), 0, 133, entropy=0, lossless_en=1,
+             knife(FLAT_4X4, 122, (1, 1), 0, 204, entropy=0, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
-             knife(FLAT_4X4, 123, (1, 1), -1, 281, entropy=0, lossless_en=1,
+             knife(FLAT_4X4, 123, (1, 1), -1, 415, entropy=0, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=360),
-             knife(FLAT_8X8, 132, (1, 1), 0, 449, entropy=0, lossless_en=1,
+             knife(FLAT_8X8, 132, (1, 1), 0, 697, entropy=0, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
-             knife(FLAT_8X8, 133, (1, 1), -1, 208, entropy=0, lossless_en=1,
+             knife(FLAT_8X8, 133, (1, 1), -1, 684, entropy=0, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=650),
-             knife(FLAT_4X4, 124, (2, 0), 0, 1292, entropy=1, lossless_en=1,
+             knife(FLAT_4X4, 124, (2, 0), 0, 1854, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
-             knife(FLAT_4X4, 125, (2, 0), -1, 399, entropy=1, lossless_en=1,
+             knife(FLAT_4X4, 125, (2, 0), -1, 854, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
-             knife(FLAT_8X8, 134, (2, 0), 0, 56, entropy=1, lossless_en=1,
+             knife(FLAT_8X8, 134, (2, 0), 0, 77, entropy=1, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=250),
-             knife(FLAT_8X8, 135, (2, 0), -1, 501, entropy=1, lossless_en=1,
+             knife(FLAT_8X8, 135, (2, 0), -1, 885, entropy=1, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=250),
-             knife(FLAT_4X4, 126, (1, 1), 0, 31, entropy=1, lossless_en=1,
+             knife(FLAT_4X4, 126, (1, 1), 0, 1342, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
-             knife(FLAT_4X4, 127, (1, 1), -1, 319, entropy=1, lossless_en=1,
+             knife(FLAT_4X4, 127, (1, 1), -1, 1567, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=140),
-             knife(FLAT_8X8, 136, (1, 1), 0, 128, entropy=1, lossless_en=1,
+             knife(FLAT_8X8, 136, (1, 1), 0, 300, entropy=1, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=250),
-             knife(FLAT_8X8, 139, (1, 1), -1, 743, entropy=1, lossless_en=1,
+             knife(FLAT_8X8, 139, (1, 1), -1, 1357, entropy=1, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=240),
-             knife(FLAT_4X4_LONG, 150, (3, 1), 0, 5, entropy=1, lossless_en=1,
+             knife(FLAT_4X4_LONG, 150, (3, 1), 0, 116, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=300),
-             knife(FLAT_4X4_LONG, 151, (3, 1), -1, 126, entropy=1, lossless_en=1,
+             knife(FLAT_4X4_LONG, 151, (3, 1), -1, 162, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=THRESHOLD_MAX, rate_weight=300),
-             knife(FLAT_8X8_LONG, 152, (3, 1), 0, 165, entropy=1, lossless_en=1,
+             knife(FLAT_8X8_LONG, 152, (3, 1), 0, 267, entropy=1, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=1000),
-             knife(FLAT_8X8_LONG, 153, (3, 1), -1, 113, entropy=1, lossless_en=1,
+             knife(FLAT_8X8_LONG, 153, (3, 1), -1, 118, entropy=1, lossless_en=1,
                    qp=40, th1=THRESHOLD_MAX, th2=0x800, rate_weight=1000)]),
     dict(name="wide_rows", width=20, height=2,
          note="Two rows of 20 macroblocks, so neighbour columns above 15 are stored. The upper row ends in vertical "
@@ -514,19 +515,44 @@
               "last committed word also holds the first contexts of the target's category, at 16x16 after 16x16 and at "
               "8x8 after 4x4.",
          pictures=[
-             knife(DENSE_16X16, 170, (2, 0), 0, 174, entropy=1, lossless_en=1,
+             knife(DENSE_16X16, 170, (2, 0), 0, 734, entropy=1, lossless_en=1,
                    qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1900),
-             knife(DENSE_16X16, 171, (2, 0), -1, 286, entropy=1, lossless_en=1,
+             knife(DENSE_16X16, 171, (2, 0), -1, 345, entropy=1, lossless_en=1,
                    qp=51, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=1900),
-             knife(DENSE_8X8, 172, (2, 0), 0, 446, entropy=1, lossless_en=1,
+             knife(DENSE_8X8, 172, (2, 0), 0, 818, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=0x800, rate_weight=300),
-             knife(DENSE_8X8, 173, (2, 0), -1, 239, entropy=1, lossless_en=1,
+             knife(DENSE_8X8, 173, (2, 0), -1, 594, entropy=1, lossless_en=1,
                    qp=40, th1=0x4000, th2=0x800, rate_weight=300)]),
     dict(name="knife_reset", width=3, height=1,
          note="One CABAC knife-edge picture whose target is costed from the contexts committed by the first "
               "plane-macroblock, for core resets at many points of a picture.",
-         pictures=[knife(ROW_4X4, 102, (2, 0), 0, 110, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
+         pictures=[knife(ROW_4X4, 102, (2, 0), 0, 650, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
                          rate_weight=280)]),
+    dict(name="meco_wrap", width=3, height=1, wrap_turns=True,
+         note="Release 1.3: knife-edge targets at QP' above 32, where the lossless option's mb_qp_delta is -QP' "
+              "taken into -32 to 31 modulo 64, 64 - QP' (+31 at QP' 33, +24 at 40, +1 at 63), and releases up to "
+              "1.2 cost -QP'. The targets at QP' 33, 40 and 63 take the lossless option by the least margin (-1) "
+              "at each block size and in both entropy modes, so each would keep the transform option under the "
+              "old cost; two more at QP' 63 keep the transform option on a tie (0), so a delta costed too low "
+              "reverses them. The last two pictures, at QP' 32, where both rules give -32, are decided by 0 and -1 "
+              "as before.",
+         pictures=[
+             knife(ROW_4X4, 300, (2, 0), -1, 139, entropy=0, lossless_en=1, qp=33, th1=0, th2=0, rate_weight=120),
+             knife(ROW_8X8, 301, (2, 0), -1, 525, entropy=1, lossless_en=1,
+                   qp=33, th1=THRESHOLD_MAX, th2=0, rate_weight=140),
+             knife(ROW_8X8, 302, (2, 0), -1, 186, entropy=0, lossless_en=1,
+                   qp=40, th1=THRESHOLD_MAX, th2=0, rate_weight=590),
+             knife(ROW_4X4, 303, (2, 0), -1, 3456, entropy=1, lossless_en=1, qp=40, th1=0, th2=0, rate_weight=130),
+             knife(ROW_16X16, 304, (2, 0), -1, 78, entropy=0, lossless_en=1,
+                   qp=63, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=2330),
+             knife(ROW_16X16, 305, (2, 0), -1, 718, entropy=1, lossless_en=1,
+                   qp=63, th1=THRESHOLD_MAX, th2=THRESHOLD_MAX, rate_weight=633),
+             knife(ROW_4X4, 306, (2, 0), 0, 10, entropy=0, lossless_en=1, qp=63, th1=0, th2=0, rate_weight=11100),
+             knife(ROW_8X8, 307, (2, 0), 0, 2222, entropy=1, lossless_en=1,
+                   qp=63, th1=THRESHOLD_MAX, th2=0, rate_weight=6600),
+             knife(ROW_8X8, 308, (2, 0), 0, 28, entropy=0, lossless_en=1,
+                   qp=32, th1=THRESHOLD_MAX, th2=0, rate_weight=130),
+             knife(ROW_4X4, 309, (2, 0), -1, 85, entropy=1, lossless_en=1, qp=32, th1=0, th2=0, rate_weight=75)]),
 ]
 
 
@@ -632,13 +658,13 @@
          note="Knife-edge targets as in knife_edge, at 4x4 with every plane-macroblock at an adapted QP', so the "
               "transform option's mb_qp_delta is not 0: d = +3 in the CAVLC pictures and -2 in the CABAC ones. A rate "
               "that costs the difference as 0, or against another QP', reverses the choice.",
-         pictures=[knife(ROW_4X4, 201, (2, 0), 0, 22, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220,
+         pictures=[knife(ROW_4X4, 201, (2, 0), 0, 59, entropy=0, lossless_en=1, qp=36, th1=0, th2=0, rate_weight=220,
                          aq_base=20, aq_map=RATE_UP),
-                   knife(ROW_4X4, 201, (2, 0), -1, 256, entropy=0, lossless_en=1, qp=36, th1=0, th2=0,
+                   knife(ROW_4X4, 201, (2, 0), -1, 361, entropy=0, lossless_en=1, qp=36, th1=0, th2=0,
                          rate_weight=220, aq_base=20, aq_map=RATE_UP),
-                   knife(ROW_4X4, 103, (2, 0), 0, 322, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
+                   knife(ROW_4X4, 103, (2, 0), 0, 1643, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
                          rate_weight=290, aq_base=20, aq_map=RATE_DOWN),
-                   knife(ROW_4X4, 103, (2, 0), -1, 438, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
+                   knife(ROW_4X4, 103, (2, 0), -1, 1105, entropy=1, lossless_en=1, qp=44, th1=0, th2=0,
                          rate_weight=290, aq_base=20, aq_map=RATE_DOWN)]),
     dict(name="final_workload", width=12, height=2, revision="final",
          note="The workload's content with offsets that give QP' 1, 6 and 12 by activity class, so neighbouring "
@@ -823,6 +849,12 @@
         text += ["", "Final revision only: the adaptive quantization registers are written %s, and a base design, "
                  "which ignores them, gives other streams." % written, ""]
         text += ["- " + line for line in adaptation_summary(out)]
+    if case.get("wrap_turns"):
+        with release_1_2_rule():
+            before = streams.simulate(beats, writes, keep_trace=True)
+        text += ["", "Choices that differ between release 1.2's cost of the lossless option's mb_qp_delta (-QP') and "
+                 "release 1.3's (-QP' taken into -32 to 31 modulo 64), on the same inputs and registers:", ""]
+        text += ["- " + line for line in wrap_turns(out, before)]
     margins = knife_margins(case, out)
     if margins:
         text += ["", "Knife edges (margin J_L - J_T of the target in each plane, and the smallest rate errors in "
@@ -880,6 +912,46 @@
     return lines
 
 
+@contextlib.contextmanager
+def release_1_2_rule():
+    """The engine with the lossless option's mb_qp_delta as releases up to 1.2 cost it, -QP' of the register
+    without the wrap, for the READMEs of cases that show what the wrap changes."""
+    wrapped = engine.lossless_qp_delta
+    engine.lossless_qp_delta = lambda qp: -qp
+    try:
+        yield
+    finally:
+        engine.lossless_qp_delta = wrapped
+
+
+def wrap_turns(out, before):
+    """Plane-macroblocks whose choice differs between the two rules, with both lossless costs, and the pictures in
+    which none differs."""
+    lines = []
+    for number, record in enumerate(out.pictures):
+        s = record.settings
+        turned = []
+        for now, then in zip([t for t in out.traces if t["picture"] == number],
+                             [t for t in before.traces if t["picture"] == number]):
+            if now["lossless"] == then["lossless"]:
+                continue
+            turned.append("p%d.%d (%d, %d) %s %s QP' %d LAMBDA %d: J_T %d; release 1.2: R_L %d, J_L %d, %s; "
+                          "release 1.3: R_L %d, J_L %d, %s" % (
+                              number, now["plane"], now["mb_x"], now["mb_y"], SIZE_NAMES[now["size"]],
+                              "CABAC" if s.entropy else "CAVLC", s.qp, s.rate_weight, now["j_transform"],
+                              then["rate_lossless"], then["j_lossless"],
+                              "lossless" if then["lossless"] else "transform", now["rate_lossless"],
+                              now["j_lossless"], "lossless" if now["lossless"] else "transform"))
+        if turned:
+            lines += turned
+        else:
+            same = all(a.side == b.side and a.coef == b.coef
+                       for a, b in zip(before.pictures[number].results, record.results))
+            lines.append("p%d %s QP' %d: no decision turned%s" % (
+                number, "CABAC" if s.entropy else "CAVLC", s.qp, ", the same streams" if same else ""))
+    return lines
+
+
 def lossless_pattern(out):
     rows = []
     for number, record in enumerate(out.pictures):
--- a/model/tests/test_final.py
+++ b/model/tests/test_final.py
@@ -134,8 +134,8 @@
 
 def test_mb_qp_delta_is_costed_against_the_register():
     """One plane-macroblock at QP' 35, once from the register and once as 30 + 5: the same levels, and rates that
-    differ by the mb_qp_delta codes alone (CAVLC: d = +5 costs 7 bits against 1; the lossless option's d = -QP'
-    of the register costs 13 bits at 35 and 11 at 30)."""
+    differ by the mb_qp_delta codes alone (CAVLC: d = +5 costs 7 bits against 1; the lossless option's d, -QP' of
+    the register taken into -32 to 31, is +29 at 35 and -30 at 30, 11 bits each)."""
     planes = planes_of("noise", "texture", "edges", width=1, height=1, seed=32)
     plain = run(planes, 1, 1, final=False, qp=35, lossless_en=1)
     shifted = run(planes, 1, 1, qp=30, lossless_en=1, aq_map=(5,) * AQ_ENTRIES)
@@ -143,7 +143,7 @@
         assert (a["qp"], a["qp_delta"], b["qp"], b["qp_delta"]) == (35, 0, 35, 5)
         assert a["levels_transform"] == b["levels_transform"] and a["distortion"] == b["distortion"]
         assert b["rate_transform"] - a["rate_transform"] == 16 * (7 - 1)
-        assert a["rate_lossless"] - b["rate_lossless"] == 16 * (13 - 11)
+        assert a["rate_lossless"] - b["rate_lossless"] == 16 * (11 - 11)
 
 
 # thresholds
--- a/model/tests/test_lossless_delta.py
+++ b/model/tests/test_lossless_delta.py
@@ -0,0 +1,192 @@
+"""The lossless option's mb_qp_delta from release 1.3: -QP' of the register taken into -32 to 31 modulo 64, since
+H.264 derives QP'Y modulo 64 (clause 7.4.5), costed as se(v) in CAVLC and by the bypass bins of its mapped value in
+CABAC (algorithm chapter, Bit estimate). Releases up to 1.2 cost -QP'."""
+
+import dataclasses
+
+import numpy as np
+import pytest
+
+from model import engine, entropy, make_cases, streams
+from model import tables as t
+from model.engine import AQ_ENTRIES, Settings
+
+# worked by hand: register QP, the QP' it is used as, the wrapped delta d, the se(v) codeNum of d (clause 9.1.1,
+# Table 9-3: 2d - 1 for d > 0, -2d otherwise) and the ue(v) codeword of that codeNum (clause 9.1: as many zeros as
+# the bits of codeNum + 1 after its leading one, then codeNum + 1 in binary)
+BY_HAND = [
+    (0, 1, -1, 2, "011"),
+    (1, 1, -1, 2, "011"),
+    (31, 31, -31, 62, "00000111111"),
+    (32, 32, -32, 64, "0000001000001"),
+    (33, 33, 31, 61, "00000111110"),
+    (40, 40, 24, 47, "00000110000"),
+    (63, 63, 1, 1, "010"),
+]
+
+# release 1.2's delta -QP' at the QP's above 32 that the wrap changes, worked the same way
+BY_HAND_RELEASE_1_2 = {
+    33: (-33, 66, "0000001000011"),
+    40: (-40, 80, "0000001010001"),
+    63: (-63, 126, "0000001111111"),
+}
+
+
+def release_1_2_delta(qp):
+    """The lossless option's mb_qp_delta as releases up to 1.2 cost it, a copy local to the tests."""
+    return -qp
+
+
+def se_code_num(d):
+    return 2 * d - 1 if d > 0 else -2 * d
+
+
+def ue_decode(codeword):
+    """codeNum of a ue(v) codeword, read as a decoder reads it: leading zeros, a one, then as many bits."""
+    zeros = codeword.index("1")
+    assert len(codeword) == 2 * zeros + 1
+    return int(codeword[zeros:], 2) - 1
+
+
+def bypass_bins(m):
+    """Bins after bin 0 of a mapped value m in the project's CABAC estimate: the 0th-order Exp-Golomb length of m,
+    counted from the bits of m + 1 (its leading one, the bits after it, and as many prefix zeros)."""
+    after_leading_one = len(format(m + 1, "b")) - 1
+    return after_leading_one + 1 + after_leading_one
+
+
+def test_the_worked_codes_are_consistent():
+    for register, qp, d, code_num, codeword in BY_HAND:
+        assert qp == max(1, register)
+        assert -32 <= d <= 31 and (d + qp) % 64 == 0
+        assert se_code_num(d) == code_num and ue_decode(codeword) == code_num
+    for qp, (d, code_num, codeword) in BY_HAND_RELEASE_1_2.items():
+        assert d == -qp and se_code_num(d) == code_num and ue_decode(codeword) == code_num
+
+
+def context_states(text):
+    data = bytes.fromhex(text)
+    return [(b & 0x3F, (b >> 6) & 1) for b in data]
+
+
+def lossless_options(monkeypatch, revision, entropy_mode, register):
+    """The lossless options of a one-macroblock picture as the engine builds them, with their traces."""
+    recorded = []
+    build = engine.PictureEncoder.lossless_option
+
+    def recording(self, *args):
+        option, sads = build(self, *args)
+        recorded.append(option)
+        return option, sads
+
+    monkeypatch.setattr(engine.PictureEncoder, "lossless_option", recording)
+    planes = make_cases.noise(1, 1, np.random.default_rng(90 + register))
+    final = revision == "final"
+    # the final revision codes the transform option at an adapted QP', which leaves the lossless option's delta
+    settings = Settings(width_mb=1, height_mb=1, qp=register, entropy=entropy_mode, lossless_en=1,
+                        aq_map=(2,) * AQ_ENTRIES if final else (0,) * AQ_ENTRIES)
+    out = streams.simulate(streams.picture_beats(planes, 1, 1), streams.picture_writes(0, settings, final=final),
+                           keep_trace=True, revision=revision)
+    assert len(recorded) == len(out.traces) == 3
+    return recorded, out.traces
+
+
+@pytest.mark.parametrize("register, qp, d, code_num, codeword", BY_HAND)
+@pytest.mark.parametrize("entropy_mode", [0, 1], ids=["CAVLC", "CABAC"])
+@pytest.mark.parametrize("revision", ["base", "final"])
+def test_lossless_delta_is_costed_as_worked_by_hand(monkeypatch, revision, entropy_mode, register, qp, d, code_num,
+                                                    codeword):
+    options, traces = lossless_options(monkeypatch, revision, entropy_mode, register)
+    for option, trace in zip(options, traces):
+        assert option.qp == 0 and option.qp_delta == d
+        if revision == "final":
+            assert trace["qp"] == min(63, qp + 2) and trace["qp_delta"] == trace["qp"] - qp
+        if entropy_mode == 0:
+            assert trace["rate_lossless"] == entropy.cavlc_rate(option)
+            # the same option with a delta of 0, whose ue(v) codeword is "1", differs in the delta's code alone
+            rest = entropy.cavlc_rate(dataclasses.replace(option, qp_delta=0)) - 16 * len("1")
+            assert trace["rate_lossless"] - rest == 16 * len(codeword)
+        else:
+            bins = entropy.cabac_bins(option)
+            assert trace["rate_lossless"] == entropy.cabac_rate(bins, context_states(trace["ctx_cost"]))
+            places = [i for i, (context, _) in enumerate(bins) if context == t.CTX_QP_DELTA]
+            assert len(places) == 1
+            bin0, after = bins[places[0]], bins[places[0] + 1]
+            assert bin0 == (t.CTX_QP_DELTA, 1)
+            # the mapped value of d is its se(v) codeNum (Table 9-3)
+            assert after == (entropy.BYPASS, bypass_bins(code_num))
+            assert after[1] == len(codeword)
+
+
+def case_streams(name, revision, old_rule=False, monkeypatch=None):
+    folder = make_cases.CASES_DIR / name
+    beats, writes = streams.read_hex(folder / "input.hex"), streams.read_hex(folder / "regs.hex")
+    if old_rule:
+        with monkeypatch.context() as patch:
+            patch.setattr(engine, "lossless_qp_delta", release_1_2_delta)
+            return streams.simulate(beats, writes, True, revision)
+    return streams.simulate(beats, writes, True, revision)
+
+
+@pytest.mark.parametrize("entropy_mode", [0, 1], ids=["CAVLC", "CABAC"])
+@pytest.mark.parametrize("revision", ["base", "final"])
+def test_the_wrap_turns_plane_macroblocks_to_lossless(monkeypatch, revision, entropy_mode):
+    """meco_wrap's targets at QP' 33, 40 and 63 take the lossless option under the wrapped delta and the transform
+    option under release 1.2's -QP', and the pictures at QP' 32 come out the same under both."""
+    folder = make_cases.CASES_DIR / "meco_wrap"
+    new = case_streams("meco_wrap", revision)
+    old = case_streams("meco_wrap", revision, old_rule=True, monkeypatch=monkeypatch)
+    assert new.coef == streams.read_hex(folder / "coef.hex") and new.side == streams.read_hex(folder / "side.hex")
+    turned = set()
+    for number, record in enumerate(new.pictures):
+        s = record.settings
+        if s.entropy != entropy_mode:
+            continue
+        pairs = [(a, b) for a, b in zip(old.traces, new.traces) if a["picture"] == number]
+        for then, now in pairs:
+            assert not (then["lossless"] and not now["lossless"])
+            same_option = all(then[k] == now[k] for k in ("levels_lossless", "lmodes", "mpm_lossless", "ctx_cost"))
+            if same_option:
+                # the same lossless option costed under both rules differs by the delta's codes alone
+                old_bits = len(BY_HAND_RELEASE_1_2[s.qp][2]) if s.qp in BY_HAND_RELEASE_1_2 else None
+                new_bits = next((len(w) for _, q, _, _, w in BY_HAND if q == s.qp), None)
+                if s.qp <= 32:
+                    assert then["rate_lossless"] == now["rate_lossless"]
+                elif old_bits is not None and new_bits is not None:
+                    assert then["rate_lossless"] - now["rate_lossless"] == 16 * (old_bits - new_bits)
+            if now["lossless"] and not then["lossless"]:
+                turned.add(s.qp)
+                assert now["j_lossless"] < now["j_transform"] <= then["j_lossless"]
+        if s.qp <= 32:
+            first = sum(3 * p.settings.width_mb * p.settings.height_mb for p in new.pictures[:number])
+            count = 3 * s.width_mb * s.height_mb
+            assert new.side[2 * first:2 * (first + count)] == old.side[2 * first:2 * (first + count)]
+            assert new.coef[16 * first:16 * (first + count)] == old.coef[16 * first:16 * (first + count)]
+    assert turned == {33, 40, 63}
+
+
+def ue_codeword(code_num):
+    """The ue(v) codeword of a codeNum, built bit by bit: the bits of codeNum + 1 after a prefix of as many zeros
+    as it has bits after its leading one."""
+    value = format(code_num + 1, "b")
+    return "0" * (len(value) - 1) + value
+
+
+@pytest.mark.parametrize("register", range(64))
+@pytest.mark.parametrize("entropy_mode", [0, 1], ids=["CAVLC", "CABAC"])
+@pytest.mark.parametrize("revision", ["base", "final"])
+def test_every_qp_costs_the_code_of_its_wrapped_delta(monkeypatch, revision, entropy_mode, register):
+    """Every register QP, so that every class of the count above QP' 32 (11, 9, 7, 5 and 3 bits) is reached."""
+    qp = max(1, register)
+    d = next(d for d in range(-32, 32) if (d + qp) % 64 == 0)
+    codeword = ue_codeword(2 * d - 1 if d > 0 else -2 * d)
+    options, traces = lossless_options(monkeypatch, revision, entropy_mode, register)
+    for option, trace in zip(options, traces):
+        assert option.qp_delta == d
+        if entropy_mode == 0:
+            rest = entropy.cavlc_rate(dataclasses.replace(option, qp_delta=0)) - 16 * len("1")
+            assert trace["rate_lossless"] - rest == 16 * len(codeword)
+        else:
+            bins = entropy.cabac_bins(option)
+            place = next(i for i, (context, _) in enumerate(bins) if context == t.CTX_QP_DELTA)
+            assert bins[place] == (t.CTX_QP_DELTA, 1) and bins[place + 1] == (entropy.BYPASS, len(codeword))
