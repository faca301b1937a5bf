Mode decision algorithm
=======================

This chapter defines the outputs of Dvina-IMD exactly, as a function of the input pictures and the register settings. The reference model in ``model/`` implements it, and the RTL must give the same coefficient and side-information streams bit for bit. Where a step is the standard's, the clause of ITU-T Rec. H.264 (Advanced video coding for generic audiovisual services) is cited and its equations apply unchanged with BitDepth = 10. The block-size and candidate rules follow the reference thesis "Fast intra prediction algorithm and design for H.264/MPEG-4 AVC scalable extension", sections 4.3 and 4.4.

Pictures and plane-macroblocks
------------------------------

A picture is ``WIDTH_MB`` by ``HEIGHT_MB`` macroblocks, sent in raster order. The three colour planes are coded separately (``separate_colour_plane_flag`` = 1), so each plane of a macroblock is coded as a macroblock of its own, called a plane-macroblock. Every rule below applies to one plane-macroblock, with neighbours taken from the same plane only. ``O[y][x]`` (0 to 15) is the original 16x16 block of samples and ``QP'`` the value of the ``QP`` register, which is QP'Y = QPY + 12 for 10-bit video, 1 to 63 (a register value of 0 is used as 1). The final revision gives each plane-macroblock's transform option a QP' of its own, as the last section states.

Blocks are numbered in the standard's coding order (``blkIdx``, clause 6.4.3), in which the 4x4 block at column ``bx`` and row ``by`` has index::

    blkIdx = 8*(by/2) + 4*(bx/2) + 2*(by%2) + (bx%2)

The four 8x8 blocks are numbered 0 to 3 in raster order. The input carries the 4x4 blocks in raster order, and every output is in coding order.

Neighbours
----------

The macroblock to the left, above, above-left and above-right is available when it lies inside the picture. There is one slice per picture, and ``constrained_intra_pred_flag`` is 0.

Three sets of neighbour samples are used, and they differ only inside the macroblock and in the left column:

.. list-table::
   :header-rows: 1

   * - use
     - inside the plane-macroblock
     - column to the left (x = -1)
     - row above (y = -1), with above-left and above-right
   * - candidate costing (open loop)
     - original samples
     - original samples of the left plane-macroblock
     - line buffer (reconstruction of the row above)
   * - transform option (loop)
     - reconstructed samples of earlier blocks
     - final reconstruction of the left plane-macroblock
     - line buffer
   * - lossless option
     - original samples
     - final reconstruction of the left plane-macroblock
     - line buffer

The final reconstruction of a plane-macroblock is that of the option chosen for it, which for the lossless option equals the original samples. The line buffer holds, for every macroblock column and plane, the bottom row of the final reconstruction of the macroblock above. The above-left sample is the last sample of the above-left macroblock's bottom row, and the above-right samples are the first eight of the above-right macroblock's bottom row.

Availability of neighbouring samples inside the macroblock follows the coding order (clause 6.4.11.4). A 4x4 block's above-right samples are not available for ``blkIdx`` 3, 7, 11, 13 and 15, and for ``blkIdx`` 5 they come from the above-right macroblock. An 8x8 block's above-right samples are not available for block 3, and for block 1 they come from the above-right macroblock. Samples that are not available are substituted as clauses 8.3.1.2 and 8.3.2.2 state.

Analysis
--------

Analysis works on the original samples only. For each 4x4 block ``X`` the forward core transform is::

    F = C X C^T,   C = [[1, 1, 1, 1], [2, 1, -1, -2], [1, -1, -1, 1], [1, -2, 2, -1]]

with ``F[u][v]``, ``u`` the vertical and ``v`` the horizontal frequency.

Block size
~~~~~~~~~~

``D[by][bx]`` is the DC term ``F[0][0]`` of the 4x4 block at (``bx``, ``by``). ``G = H D H`` with the Hadamard matrix ``H = [[1, 1, 1, 1], [1, 1, -1, -1], [1, -1, -1, 1], [1, -1, 1, -1]]``. Then (thesis Eq. 4-1 and 4-4)::

    AC1 = sum over i, j of |G[i][j]| * max(0, (i + j - 1) >> 1)
    AC2 = sum over the 16 blocks of |F[0][1]| + |F[1][0]| + |F[2][0]|

``F[0][1]``, ``F[1][0]`` and ``F[2][0]`` are the first three AC terms in zig-zag order. The block size is 4x4 when ``AC1 >= TH1``, else 8x8 when ``AC2 >= TH2``, else 16x16 (thesis Eq. 4-2 and 4-5). ``TH1`` and ``TH2`` are registers.

Candidates
~~~~~~~~~~

For each 4x4 block the directional sums are::

    SV = |F[0][1]| + |F[0][2]| + |F[0][3]|
    SH = |F[1][0]| + |F[2][0]| + |F[3][0]|

A large ``SV`` means that samples change along a row, which vertical prediction follows. The five candidates of a 4x4 block, in list order, are:

.. list-table::
   :header-rows: 1

   * - condition, tested in this order
     - candidates
   * - ``SV >= 2*SH``
     - 2, 0, 5, 7, 3
   * - ``SH >= 2*SV``
     - 2, 1, 8, 6, 4
   * - otherwise
     - 2, 0, 1, 4, 3

The candidates of an 8x8 block are merged from those of its four 4x4 blocks (thesis section 4.4.2, Eq. 4-7). ``S[n]`` counts the 4x4 blocks that list mode ``n``. Mode ``n`` is a candidate when ``n < 2`` and ``S[n] > 0``, when ``n > 2`` and ``S[n] > 1``, or when ``n = 2``. The list is in ascending mode order and is cut to its first four entries.

The candidates of the 16x16 size are modes 0, 1, 2 and 3 (vertical, horizontal, DC, plane) in that order.

A candidate whose neighbours are not available (for example vertical in the top macroblock row) is skipped. DC is always available.

Candidate cost and mode choice
------------------------------

Each candidate is predicted from the open-loop neighbours by the standard's equations: clause 8.3.1.2 for 4x4, clause 8.3.2.2 with the reference sample filtering of clause 8.3.2.2.1 for 8x8, and clause 8.3.3 for 16x16. The residual ``R = O - P`` of each 4x4 block is costed by its Hadamard sum::

    SATD = (sum of |H R H| + 1) >> 1

An 8x8 candidate costs the sum of its four 4x4 SATDs, and a 16x16 candidate the sum of all sixteen.

For 4x4 and 8x8 the cost adds the mode bits::

    cost = SATD + ((LAMBDA_MODE * bits) >> 4),   bits = 1 if the mode is the most probable mode, else 4

The most probable mode is derived as in clauses 8.3.1.1 and 8.3.2.1, from the modes already chosen for earlier blocks of this plane-macroblock, the transform option's modes of the left plane-macroblock and the final modes of the plane-macroblock above. The left plane-macroblock's final choice is not known yet when its right neighbour is costed, so its transform option stands in. When the left or the above plane-macroblock is not available, the most probable mode is 2, and a neighbour coded as 16x16 counts as mode 2. Because the choice of one block changes the most probable mode of the next, blocks are decided in coding order. A 16x16 candidate costs its SATD alone.

The candidate of least cost is chosen, and a tie goes to the earlier candidate in the list.

Transform option
----------------

The transform option takes the chosen size and modes and codes each block in coding order. Each block is predicted again, now from the loop's neighbours, and its residual is transformed, quantized, dequantized, inverse transformed and added back. The reconstruction of one block is the neighbour of the next.

Quantization
~~~~~~~~~~~~

For a coefficient ``c`` at a position of class ``k``::

    level = sign(c) * ((|c| * MF[QP' % 6][k] + f) >> qbits),   f = (1 << qbits) / 3

The level is then clipped to -32768 to 32767. With 4x4 blocks ``qbits = 15 + QP'/6`` and ``MF`` is the standard quantizer table (13107, 5243, 8066 at ``QP' % 6`` = 0 for the classes of even-even, odd-odd and mixed positions). With 8x8 blocks ``qbits = 16 + QP'/6`` and ``MF`` has six classes. The tables are listed in ``model/tables.py``.

The forward 8x8 transform is::

    F8 = (T X T^T + 32) >> 6

with ``T`` the integer matrix whose rows are ``8 8 8 8 8 8 8 8``, ``12 10 6 3 -3 -6 -10 -12``, ``8 4 -4 -8 -8 -4 4 8``, ``10 -3 -12 -6 6 12 3 -10``, ``8 -8 -8 8 8 -8 -8 8``, ``6 -12 3 10 -10 -3 12 -6``, ``4 -8 8 -4 -4 8 -8 4`` and ``3 -6 10 -12 12 -10 6 -3``. Shifts of negative values are arithmetic.

Reconstruction
~~~~~~~~~~~~~~

Levels are scaled as clause 8.5.12.1 states for 4x4 blocks and 8.5.13.1 for 8x8, with flat scaling matrices (weight 16). The inverse transforms are those of clauses 8.5.12.2 and 8.5.13.2, including the final ``(x + 32) >> 6``. The reconstruction is ``Clip1(P + r)``, 0 to 1023.

16x16
~~~~~

At the 16x16 size all sixteen 4x4 blocks are predicted from the macroblock's neighbours at once. Their DC terms form the matrix ``D``, and::

    Fdc = (H D H) >> 1
    level = sign(Fdc) * ((|Fdc| * MF[QP' % 6][0] + 2f) >> (qbits + 1))

with the 4x4 ``qbits`` and ``f``. The AC terms are quantized as in 4x4 blocks. The DC levels are scaled as clause 8.5.10 states and the AC levels as clause 8.5.12.1, and each block is then inverse transformed as a 4x4 block.

Distortion
~~~~~~~~~~

The distortion of the transform option is the sum of squared differences between the original and the reconstruction over the plane-macroblock.

Lossless option
---------------

The lossless option uses transform bypass (QP'Y = 0, ``qpprime_y_zero_transform_bypass_flag`` = 1) at the same block size as the transform option, with the same candidate lists. For each block, every candidate is predicted from the lossless neighbours, and its residual is:

* for vertical (mode 0): ``r[y][x] = O[y][x] - O[y-1][x]``, with row 0 taken against the prediction's top row (clause 8.3.5.1);
* for horizontal (mode 1): ``r[y][x] = O[y][x] - O[y][x-1]``, with column 0 taken against the prediction's left column;
* for every other mode: ``r = O - P``.

For 16x16 the vertical and horizontal residuals run over the whole 16x16 block. Each block takes the candidate whose residual has the least sum of absolute values, and a tie goes to the earlier candidate. The lossless option's distortion is 0, and its reconstruction is the original.

Bit estimate
------------

Each option's rate ``R`` is estimated in sixteenths of a bit, over the header and the coefficient groups that the output would carry. Here the most probable mode of each block comes from the option's own modes and the final modes of the left and above plane-macroblocks.

``mb_qp_delta`` carries the difference ``d`` of the option's QP' from the register's. H.264 derives QP'Y modulo 64 (semantics of ``mb_qp_delta``, clause 7.4.5), so for 10-bit video ``d`` lies in -32 to 31. The transform option's ``d`` is 0 in the base (its adapted QP' less the register's in the final revision, Adaptive quantization). The lossless option codes QP'Y 0, and its ``d`` is ``-QP'`` taken into -32 to 31 modulo 64: ``-QP'`` for a QP' up to 32 and ``64 - QP'`` above 32, for example -32 at QP' 32, +31 at 33, +24 at 40 and +1 at 63. In CAVLC the wrapped value takes 13 bits at QP' 32, 11 at QP' 33 and 40, and 3 at 63.

Coefficient groups
~~~~~~~~~~~~~~~~~~

A 4x4 block is one group of 16 values in zig-zag order. An 8x8 block is one group of 64 values in 8x8 zig-zag order (clause 8.5.7). At the 16x16 size there is one group of the 16 DC levels in zig-zag order of the DC matrix and one group of 15 AC levels for each 4x4 block (zig-zag positions 1 to 15). The lossless option's groups are the same, built from its residual values.

CAVLC estimate (CTRL.ENTROPY = 0)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A group with ``TC`` nonzero values costs 1 bit if ``TC = 0``, else ``2 + TC + sum of (2*floor(log2 |l|) + 1)`` over its nonzero values ``l``. The header costs:

.. list-table::
   :header-rows: 1

   * - item
     - bits
   * - ``mb_type``
     - 1 for 4x4 and 8x8, 5 for 16x16
   * - ``transform_size_8x8_flag``
     - 1 for 4x4 and 8x8
   * - each 4x4 or 8x8 mode
     - 1 if it is the most probable mode, else 4
   * - ``coded_block_pattern``
     - 4 for 4x4 and 8x8
   * - ``mb_qp_delta``
     - 1 if ``d`` is 0 (the option's QP' equals the register's), else ``2*floor(log2(2*|d|)) + 1``, the length of the se(v) code of ``d`` (clause 9.1.1). For the lossless option ``d`` is ``-QP'`` taken into -32 to 31 modulo 64, as above.

``R`` is 16 times the sum.

CABAC estimate (CTRL.ENTROPY = 1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has 171 contexts, held in its context store. A context is a 6-bit state ``s`` (0 to 62) and a most probable symbol ``m``. Context ``i`` lies in word ``i >> 3``, byte ``i & 7``, as ``{1'b0, m, s}``.

.. list-table::
   :header-rows: 1

   * - contexts
     - use
   * - ``41*c + 0``
     - coded-block flag of category ``c``
   * - ``41*c + 1 + k`` (k 0 to 14)
     - significance at scan position ``k``
   * - ``41*c + 16 + k`` (k 0 to 14)
     - last significant at scan position ``k``
   * - ``41*c + 31 + j`` (j 0 to 9)
     - level prefix
   * - 164 to 170
     - header: ``mb_type`` bin 0, transform size, most-probable-mode flag, remaining mode bins, coded-block pattern, 16x16 AC flag, ``mb_qp_delta`` bin 0

The categories ``c`` are 0 for 4x4 groups, 1 for 8x8, 2 for 16x16 DC and 3 for 16x16 AC. A group of ``N`` values ``v`` is coded in these bins:

1. The coded-block flag, 1 if any value is nonzero. A group of zeros ends here.
2. For each scan position ``i`` from 0 up to the last nonzero one, but at most ``N - 2``: a significance bin (``v[i] != 0``) and, where it is 1, a last bin (``i`` is the last nonzero position). The context index ``k`` is ``min(i, 14)``, and for 8x8 groups ``min(i >> 2, 14)``.
3. For each nonzero value in reverse scan order, with ``a = |v| - 1``: prefix bins of ``a`` in truncated unary with a maximum of 14, a suffix of ``a - 14`` in 0th-order Exp-Golomb bypass bins when ``a >= 14``, and one bypass sign bin. The first prefix bin uses level context ``(gt1 != 0) ? 0 : min(4, 1 + eq1)`` and the others ``5 + min(4, gt1)``, where ``eq1`` and ``gt1`` count the values already coded in this group with ``a = 0`` and ``a > 0``.

The header bins are coded first: ``mb_type`` bin 0 (1 for 16x16), then for 4x4 and 8x8 the transform-size bin (1 for 8x8) and for each block in coding order the most-probable-mode flag followed, when it is 0, by three bins of the remaining mode (``mode < mpm ? mode : mode - 1``, least significant bit first). 4x4 and 8x8 then code four coded-block-pattern bins, one for each 8x8 quadrant, 1 when the quadrant holds a nonzero value, and 16x16 codes two bypass bins of its mode and the AC flag, 1 when any AC value of the sixteen blocks is nonzero. Last comes the ``mb_qp_delta`` bin 0 (1 when ``d`` is not 0), followed for a nonzero difference ``d`` by ``2*floor(log2(m + 1)) + 1`` bypass bins, with the mapped value ``m = 2|d| - (d > 0)`` (clause 9.3.2.7, Table 9-3). For the lossless option ``d`` is ``-QP'`` taken into -32 to 31 modulo 64, as above, so its bin 0 is always 1 and ``m`` is the mapped value of the wrapped difference: 64 at QP' 32 (13 bins), 61 at 33 and 47 at 40 (11 bins), and 1 at 63 (3 bins).

A bin costs ``CM[s]`` when it equals ``m`` and ``CL[s]`` otherwise, and a bypass bin costs 16::

    pLPS(s) = 0.5 * (0.01875 / 0.5) ^ (s / 63)
    CL[s] = round(-16 * log2(pLPS(s)))
    CM[s] = round(-16 * log2(1 - pLPS(s)))

Both options of a plane-macroblock are costed from one set of context states: those left by the commit of the plane-macroblock two before it in the same plane and picture, or the initial states for the first two.

Commit
~~~~~~

After the compare, the chosen option's bins are committed in the order above, header first and then the groups in output order. Each context-coded bin updates its context as clause 9.3.3.2.1 states: towards ``s + 1`` (at most 62) when it equals ``m``, otherwise to ``transIdxLPS[s]``, with ``m`` inverted when ``s`` is 0.

Initialization
~~~~~~~~~~~~~~

At the start of each picture every context of every plane is set from the slice QP as clause 9.3.1.1 states, with ``SliceQPY = QP' - 12`` clipped to 0 to 51 and the project's own (m, n) pair for each context, listed in ``model/tables.py``.

Compare
-------

Each option's cost is::

    J = D + ((LAMBDA * R) >> 8)

The lossless option is chosen when ``CTRL.LOSSLESS_EN`` is 1 and its ``J`` is strictly less than the transform option's. The chosen option's coefficients, modes and reconstruction are final.

Outputs
-------

Each plane-macroblock gives sixteen coefficient beats and two side-information beats. Beat ``k`` carries sixteen signed 16-bit values, value ``p`` in bits ``16p+15`` to ``16p``:

.. list-table::
   :header-rows: 1

   * - size
     - beat k
   * - 4x4
     - block ``blkIdx = k``, levels in raster order (``p = 4u + v``)
   * - 8x8
     - 8x8 block ``k >> 2``, rows ``2(k & 3)`` and ``2(k & 3) + 1``, levels in raster order
   * - 16x16
     - block ``blkIdx = k``, AC levels at ``p = 1`` to 15 in raster order, and at ``p = 0`` the DC level at the block's place in the DC matrix
   * - lossless
     - the same layouts, with residual values in place of levels

The side information is given in the interface chapter.

Adaptive quantization (final revision)
--------------------------------------

In the final revision each plane-macroblock's transform option is coded at an adapted QP', ``QP'a``, derived from its analysis sums. The registers are ``AQ_CTRL.BASE``, the sixteen signed offsets ``AQ_MAP[0]`` to ``AQ_MAP[15]``, and the threshold steps ``TH1_UP``, ``TH1_DOWN``, ``TH2_UP`` and ``TH2_DOWN`` (interface chapter), read through the shadows like the others, so every plane-macroblock of a picture uses the same values. A picture that starts while ``AQ_CTRL.HOLD`` is 1 takes these values from the picture before it (after a core reset, values that give no offset) and the other registers as usual. ``QP'`` below is the register's, 0 used as 1::

    A    = AC1 + AC2
    C    = 0 when A < 2, else 2n + ((A >> (n - 1)) & 1) with n = floor(log2 A)
    K    = min(15, max(0, C - BASE))
    o    = AQ_MAP[K]
    QP'a = min(63, max(1, QP' + o))
    d    = QP'a - QP'
    TH1a = min(2^24 - 1, max(0, TH1 + d * TH1_UP))      when d >= 0
         = min(2^24 - 1, max(0, TH1 - |d| * TH1_DOWN))  when d < 0
    TH2a = the same with TH2, TH2_UP and TH2_DOWN

For 10-bit samples every Hadamard term of ``AC1`` but ``G[0][0]`` is eight DC terms less eight others, each at most 16 x 1,023, and the weights add up to 13, so ``AC1`` is at most 1,702,272 (21 bits). Each 4x4 block adds at most 32,736 to ``AC2``, which is at most 523,776 (19 bits). ``A`` is therefore at most 2,226,048 and fits 22 bits, and ``C`` runs from 0 to 42. ``C`` is ``2n`` for ``A`` from ``2^n`` to ``3 * 2^(n-1) - 1`` and ``2n + 1`` from ``3 * 2^(n-1)`` to ``2^(n+1) - 1``, two classes an octave. ``d`` lies between 0 and ``o``, so between -32 and 31, and it is the clamped difference: the thresholds move only as far as the QP' does. A step of its own above and below the register's QP' lets software follow a convex curve of threshold against QP', such as the quadratic fits of the reference thesis (section 4.3, Eq. 4-3 and 4-6), from both sides.

The adapted values replace the register values in these rules and in no others:

.. list-table::
   :header-rows: 1

   * - rule
     - in the final revision
   * - block size
     - 4x4 when ``AC1 >= TH1a``, else 8x8 when ``AC2 >= TH2a``, else 16x16
   * - transform option
     - quantization, dequantization and the 16x16 DC terms use ``QP'a``: ``qbits``, ``f``, ``MF[QP'a % 6]`` and the scaling of clauses 8.5.10, 8.5.12.1 and 8.5.13.1
   * - side beat 0, bits 5:0
     - ``QP'a`` when the transform option is chosen, 0 when the lossless option is
   * - ``mb_qp_delta`` of the transform option
     - the difference ``d`` in both estimates, CAVLC and CABAC, and in the committed bin 0 (1 when ``d`` is not 0)
   * - ``mb_qp_delta`` of the lossless option
     - ``-QP'`` of the register's QP' taken into -32 to 31 modulo 64 (``64 - QP'`` above 32), as in the base, in both estimates.

The candidate lists and costs, ``LAMBDA_MODE``, the lossless option, the compare with ``LAMBDA`` and the CABAC context initialization, which uses the register's QP', are those of the base. ``QP'a`` is never 0, so only the lossless option carries QP' 0. With the offsets at their reset value 0, ``QP'a`` is the register's QP', ``d`` is 0 and the thresholds are the registers', whatever ``BASE`` and the steps hold, so the final revision gives the base's outputs.

For example, a plane-macroblock with ``AC1`` = 9,000 and ``AC2`` = 3,288 has ``A`` = 12,288 = 3 x 2^12, so ``n`` = 13, ``C`` = 27 and, with ``BASE`` = 20, ``K`` = 7. With ``AQ_MAP[7]`` = -6 and a register QP' of 40 it is coded at QP' 34, ``d`` = -6, and with ``TH1`` = 16,384 and ``TH1_DOWN`` = 500 its 4x4 threshold is 13,384.

