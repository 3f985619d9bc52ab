Cacoxenite-ISP prediction rules
===============================

Every strip of a candidate is predicted from one prediction block and two reference arrays, following ITU-T H.266 clause 8.4.5.2 as it applies to luma with intra sub-partitions. Only what the standard allows with ISP occurs here: reference line 0, no matrix-based prediction, no BDPCM, no reference smoothing, and 10-bit samples. The rules below are numbered P1 to P22 so that the model, the RTL and the testbench can refer to them. Constant tables are held in the package ``isp_tables_pkg`` and are named here rather than repeated.

In the formulas, ``>>`` is an arithmetic shift (it rounds towards minus infinity), ``&`` is taken on the two's complement value, ``log2`` is exact because every size is a power of two, and ``Clip1(v)`` limits ``v`` to 0..1023. ``W`` and ``H`` are the width and height of the whole block, ``(x0, y0)`` its top-left sample in the region, and ``Ws`` and ``Hs`` the strip size.

Prediction block
----------------

**P1.** Strip ``k`` is predicted as a block of ``nTbW = max(4, Ws)`` by ``nTbH = Hs`` samples, with its top-left sample at ``(xp, yp)``:

* horizontal split: ``(x0, y0 + k * Hs)``,
* vertical split with ``Ws >= 4``: ``(x0 + k * Ws, y0)``,
* vertical split with ``Ws = 2``: ``(x0 + 4 * (k >> 1), y0)``.

**P2.** Strips of width 2 are predicted in pairs. Strips ``2p`` and ``2p + 1`` share one 4 x ``Hs`` block, predicted once from the references that hold before strip ``2p``. Strip ``2p`` takes columns 0 and 1 of it and strip ``2p + 1`` columns 2 and 3. The reconstruction of strip ``2p`` is therefore never used as a reference.

Prediction sample ``pred[x][y]`` has ``x`` = 0..nTbW-1 across and ``y`` = 0..nTbH-1 down. The beats of a strip carry its own columns in raster order (16 samples a beat), as for every strip beat in the lane.

.. list-table:: Prediction blocks and reference lengths
   :header-rows: 1

   * - Block
     - Split
     - nTbW x nTbH
     - refW
     - refH
     - Wide angles
   * - 4x8
     - horizontal
     - 4x4
     - 8
     - 12
     - 61..66
   * - 4x8
     - vertical (one pair)
     - 4x8
     - 8
     - 16
     - 61..66
   * - 8x4
     - horizontal
     - 8x2
     - 16
     - 6
     - 2..7
   * - 8x4
     - vertical
     - 4x4
     - 12
     - 8
     - 2..7
   * - 8x8
     - horizontal
     - 8x2
     - 16
     - 10
     - none
   * - 8x8
     - vertical (pairs)
     - 4x8
     - 12
     - 16
     - none
   * - 8x16
     - horizontal
     - 8x4
     - 16
     - 20
     - 61..66
   * - 8x16
     - vertical (pairs)
     - 4x16
     - 12
     - 32
     - 61..66
   * - 16x8
     - horizontal
     - 16x2
     - 32
     - 10
     - 2..7
   * - 16x8
     - vertical
     - 4x8
     - 20
     - 16
     - 2..7
   * - 16x16
     - horizontal
     - 16x4
     - 32
     - 20
     - none
   * - 16x16
     - vertical
     - 4x16
     - 20
     - 32
     - none

Reference arrays
----------------

**P3.** The references of a prediction block are ``top[i]`` for ``i`` = -1..refW-1 and ``left[j]`` for ``j`` = 0..refH-1, with ``refW = W + nTbW`` and ``refH = H + nTbH``. ``top[i]`` stands for the sample at ``(xp + i, yp - 1)`` and ``left[j]`` for the sample at ``(xp - 1, yp + j)``, so ``top[-1]`` is the corner. In the standard's notation ``p[x][-1]`` is ``top[x]``, ``p[-1][y]`` is ``left[y]`` and ``p[-1][-1]`` is ``top[-1]``. The lengths use the whole block, as the standard does for ISP, and they are at most 32 in this design.

The outer references of the block are ``outer_top[i]``, the original sample at ``(x0 + i, y0 - 1)`` for ``i`` = -1..38, and ``outer_left[j]``, the original sample at ``(x0 - 1, y0 + j)`` for ``j`` = 0..31. An outer reference is available when it lies in the 64 x 64 region: ``outer_top[i]`` when ``y0 >= 1`` and ``0 <= x0 + i <= 63``, and ``outer_left[j]`` when ``x0 >= 1`` and ``y0 + j <= 63``.

**P4.** The sources and availability of each reference are as follows, where "boundary line" is the last row (horizontal split) or last column (vertical split) of the reconstruction of the strip just before, and ``xo = xp - x0``.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Strip
     - Reference
     - Value
     - Available
   * - 0 (or pair 0)
     - ``top[i]``, all ``i``
     - ``outer_top[i]``
     - as ``outer_top[i]``
   * - 0 (or pair 0)
     - ``left[j]``, all ``j``
     - ``outer_left[j]``
     - as ``outer_left[j]``
   * - horizontal, ``k >= 1``
     - ``top[-1]``
     - ``outer_left[k * Hs - 1]``
     - as ``outer_left`` (``x0 >= 1``)
   * - horizontal, ``k >= 1``
     - ``top[i]``, ``0 <= i < W``
     - boundary line sample ``i``
     - yes
   * - horizontal, ``k >= 1``
     - ``top[i]``, ``i >= W``
     -
     - no
   * - horizontal, ``k >= 1``
     - ``left[j]``
     - ``outer_left[k * Hs + j]``
     - as ``outer_left``
   * - vertical, ``k >= 1``
     - ``top[i]``, all ``i``
     - ``outer_top[xo + i]``
     - as ``outer_top``
   * - vertical, ``k >= 1``
     - ``left[j]``, ``0 <= j < H``
     - boundary line sample ``j``
     - yes
   * - vertical, ``k >= 1``
     - ``left[j]``, ``j >= H``
     -
     - no

For a vertical split in pairs, the rows "vertical, ``k >= 1``" apply to pair 1 and later, and the boundary line is column 3 of the pair before.

**P5.** Unavailable references are substituted as in clause 8.4.5.2.8 of the standard. Take the references in the order ``left[refH-1]``, ``left[refH-2]``, ..., ``left[0]``, ``top[-1]``, ``top[0]``, ..., ``top[refW-1]``. When none is available, every reference is 512. Otherwise, when the first one in that order is unavailable it takes the value of the first available one, and every later unavailable reference then takes the value of the one before it in that order.

For example, at ``x0 = 0`` every ``left[j]`` and the corner take the value of ``top[0]``. In strip 2 of a horizontal split, ``top[W]`` to ``top[refW-1]`` all repeat ``top[W-1]``, the last sample of the boundary line.

**P6.** The references are never smoothed. The standard's [1 2 1] filter of the references is disabled for ISP blocks, whatever the mode and size.

Mode mapping
------------

**P7.** The candidate mode ``m`` (0 planar, 1 DC, 2..66 angular) is mapped to ``predModeIntra`` by the wide-angle rule of clause 8.4.5.2.7, applied with the whole block's ``W`` and ``H``, not the prediction block's, because ISP is in use. With ``whRatio = abs(log2(W) - log2(H))``:

* when ``W > H`` and ``2 <= m < (whRatio > 1 ? 8 + 2 * whRatio : 8)``, ``predModeIntra = m + 65``,
* when ``H > W`` and ``(whRatio > 1 ? 60 - 2 * whRatio : 60) < m <= 66``, ``predModeIntra = m - 67``,
* otherwise ``predModeIntra = m``.

Our blocks all have ``whRatio`` 0 or 1. So 8x4 and 16x8 blocks map modes 2..7 to 67..72, 4x8 and 8x16 blocks map 61..66 to -6..-1, and square blocks keep every mode. Planar and DC are never mapped. Note that a 16x2 strip of a 16x8 block and a 4x8 strip of the same block map the same way, although their prediction blocks have opposite shapes.

**P8.** For an angular ``predModeIntra``, ``intraPredAngle = INTRA_PRED_ANGLE[predModeIntra + MODE_OFFSET]`` and ``invAngle = INV_ANGLE[predModeIntra + MODE_OFFSET]``, where ``invAngle`` is ``Round(16384 / intraPredAngle)`` with the sign of the angle. A mode with ``predModeIntra >= 34`` is vertical (its main reference is the top row), and any other angular mode is horizontal (its main reference is the left column). ``invAngle`` is used by the extension of P12 for negative angles and by PDPC (P18, P21) for positive ones, and it is not defined for modes 18 and 50.

Planar and DC
-------------

**P9.** Planar:

| ``predV = ((nTbH - 1 - y) * top[x] + (y + 1) * left[nTbH]) << log2(nTbW)``
| ``predH = ((nTbW - 1 - x) * left[y] + (x + 1) * top[nTbW]) << log2(nTbH)``
| ``pred[x][y] = (predV + predH + nTbW * nTbH) >> (log2(nTbW) + log2(nTbH) + 1)``

``left[nTbH]`` and ``top[nTbW]`` lie inside the arrays, because ``refH > nTbH`` and ``refW > nTbW``.

**P10.** DC fills the block with one value, taken over the prediction block's own sides:

* ``nTbW = nTbH``: ``(sum of top[0..nTbW-1] + sum of left[0..nTbH-1] + nTbW) >> (log2(nTbW) + 1)``,
* ``nTbW > nTbH``: ``(sum of top[0..nTbW-1] + (nTbW >> 1)) >> log2(nTbW)``,
* ``nTbW < nTbH``: ``(sum of left[0..nTbH-1] + (nTbH >> 1)) >> log2(nTbH)``.

So a 16x2 strip averages only its 16 top references, and a 4x16 strip only its 16 left references.

Angular modes
-------------

The rules are written for a vertical mode. A horizontal mode uses the same rules with the roles swapped: ``top`` and ``left``, ``x`` and ``y``, ``nTbW`` and ``nTbH``, and ``refW`` and ``refH`` exchange places, while ``top[-1]`` stays the corner, and the result is written to ``pred[x][y]`` with the swap undone. Written out for a horizontal mode, P15 reads ``pred[x][y] = Clip1((sum of FILTER_FC[iFact][i] * ref[y + iIdx + i] + 32) >> 6)`` with ``iIdx`` and ``iFact`` computed from ``(x + 1) * intraPredAngle``.

**P11.** The main reference ``ref[n]`` has ``ref[0] = top[-1]`` and ``ref[n] = top[n - 1]`` for ``n`` = 1..refW.

**P12.** When ``intraPredAngle < 0``, the main reference is extended to the left from the side reference. For ``n`` = -nTbH..-1, ``ref[n] = left[min((n * invAngle + 256) >> 9, nTbH) - 1]``. Both ``n`` and ``invAngle`` are negative, so the product is positive, and since ``abs(invAngle) >= 512`` the index inside ``left`` is never below 0. For a horizontal mode the extension reads ``top`` and is capped at ``nTbW``.

**P13.** Past its end the main reference repeats its last sample: ``ref[refW + 1] = ref[refW + 2] = top[refW - 1]``. No prediction of this design reads beyond ``ref[refW + 2]``, although several reach it (mode 72 on a 4x8 strip of a 16x8 block, for one). Together, P11 and P13 read as ``ref[n] = top[min(n - 1, refW - 1)]`` for ``n >= 1``.

**P14.** The standard selects between two 4-tap filters, ``fC`` (``FILTER_FC``, the cubic filter) and ``fG`` (``FILTER_FG``, the Gaussian filter), with ``filterFlag``. Outside ISP, ``filterFlag`` is 1 when ``min(abs(predModeIntra - 50), abs(predModeIntra - 18)) > intraHorVerDistThres[nTbS]`` (``HOR_VER_DIST_THRES``, with ``nTbS = (log2(nTbW) + log2(nTbH)) >> 1``) and the mode is not an integer-slope one. For an ISP block the standard sets ``filterFlag = 0`` before that test, so every angular prediction in this design uses ``FILTER_FC``. ``FILTER_FG`` and ``HOR_VER_DIST_THRES`` are kept in the package only for completeness.

**P15.** With ``iIdx = ((y + 1) * intraPredAngle) >> 5`` and ``iFact = ((y + 1) * intraPredAngle) & 31``:

``pred[x][y] = Clip1((sum over i = 0..3 of FILTER_FC[iFact][i] * ref[x + iIdx + i] + 32) >> 6)``

For example, ``(y + 1) * intraPredAngle = -60`` gives ``iIdx = -2`` and ``iFact = 4``. The clip is needed because ``FILTER_FC`` has negative taps.

**P16.** When ``intraPredAngle`` is a multiple of 32 (modes 2, 18, 34, 50 and 66, and the wide modes -6 and 72), ``iFact`` is always 0 and ``FILTER_FC[0]`` is {0, 64, 0, 0}, so ``pred[x][y] = ref[x + iIdx + 1]`` exactly. Mode 50 gives ``pred[x][y] = top[x]`` and mode 18 gives ``pred[x][y] = left[y]``.

Position-dependent filtering (PDPC)
-----------------------------------

PDPC adjusts the samples near the top and left edges with the unextended references of P3 to P5. It runs on the output of P9, P10, P15 or P16, which is already clipped.

**P17.** PDPC is applied when ``nTbW >= 4`` and ``nTbH >= 4``, and either ``predModeIntra`` is 0, 1, 18 or 50, or it is another angular mode below 18 or above 50 whose ``nScale`` (P18) is at least 0. It is never applied to modes 19..49, nor to a strip of height 2.

**P18.** The weight scale ``nScale`` is

* ``(log2(nTbW) + log2(nTbH) - 2) >> 2`` for modes 0, 1, 18 and 50,
* ``min(2, log2(nTbH) - floor(log2(3 * invAngle - 2)) + 8)`` for modes above 50,
* ``min(2, log2(nTbW) - floor(log2(3 * invAngle - 2)) + 8)`` for angular modes below 18 (2..17 and the wide modes -6..-1).

The sizes are those of the prediction block. For example, mode 66 (``invAngle`` 512, ``floor(log2(1534)) = 10``) on a 4x16 block gives ``min(2, 4 - 10 + 8) = 2``, and mode 58 (``invAngle`` 1365) on a 16x4 block gives ``2 - 11 + 8 = -1``, so that block gets no PDPC.

The weights are ``wL[x] = 32 >> ((2 * x) >> nScale)`` and ``wT[y] = 32 >> ((2 * y) >> nScale)``. A weight becomes 0 from ``x`` (or ``y``) = ``3 << nScale`` on, so PDPC only touches the first 3, 6 or 12 columns or rows.

**P19.** Planar and DC:

``pred'[x][y] = Clip1((left[y] * wL[x] + top[x] * wT[y] + (64 - wL[x] - wT[y]) * pred[x][y] + 32) >> 6)``

**P20.** Mode 18 corrects with the change along the top row, and mode 50 with the change along the left column:

* mode 18: ``pred'[x][y] = Clip1(pred[x][y] + ((wT[y] * (top[x] - top[-1]) + 32) >> 6))``,
* mode 50: ``pred'[x][y] = Clip1(pred[x][y] + ((wL[x] * (left[y] - top[-1]) + 32) >> 6))``.

**P21.** The other angular modes blend in the side reference at the point where the prediction direction, traced backwards, meets it:

* modes above 50: ``pred'[x][y] = Clip1(pred[x][y] + ((wL[x] * (left[y + (((x + 1) * invAngle + 256) >> 9)] - pred[x][y]) + 32) >> 6))``,
* modes below 18: ``pred'[x][y] = Clip1(pred[x][y] + ((wT[y] * (top[x + (((y + 1) * invAngle + 256) >> 9)] - pred[x][y]) + 32) >> 6))``.

Only samples with a non-zero weight are changed, and for those the index stays inside ``left[0..refH-1]`` (or ``top[0..refW-1]``) for every block of this design. A model that evaluates the formula where the weight is 0 must still not read outside the arrays.

**P22.** The prediction output is ``pred'`` where PDPC applies and ``pred`` otherwise, a 10-bit unsigned value in 0..1023.

Worked examples
---------------

DC of a 4x8 pair
~~~~~~~~~~~~~~~~

Take an 8x8 block with a vertical split, pair 0 (strips 0 and 1), with every reference available. The prediction block is 4x8 (P1), and let ``left[0..7]`` be 100, 104, ..., 128 and ``top[0..3]`` be 200. Since ``nTbW < nTbH``, DC uses only the left side (P10): ``(912 + 4) >> 3 = 114``. PDPC applies with ``nScale = (2 + 3 - 2) >> 2 = 0``, so ``wL`` and ``wT`` are 32, 8, 2 and 0 for positions 0 to 3 (P18).

.. list-table::
   :header-rows: 1

   * - Sample
     - wL, wT
     - Computation (P19)
     - Result
   * - (0, 0)
     - 32, 32
     - ``(100 * 32 + 200 * 32 + 0 * 114 + 32) >> 6``
     - 150
   * - (1, 0)
     - 8, 32
     - ``(100 * 8 + 200 * 32 + 24 * 114 + 32) >> 6``
     - 155
   * - (0, 1)
     - 32, 8
     - ``(104 * 32 + 200 * 8 + 24 * 114 + 32) >> 6``
     - 120
   * - (0, 5)
     - 32, 0
     - ``(120 * 32 + 32 * 114 + 32) >> 6``
     - 117
   * - (3, 3)
     - 0, 0
     - unchanged
     - 114

The whole block is, row by row: 150 155 157 157, 120 124 124 125, 114 116 117 117, 113 114 114 114, 115 114 114 114, 117 115 114 114, 119 115 114 114, 121 116 114 114. Strip 0 gets columns 0 and 1 of it (one beat: 150, 155, 120, 124, ...), and strip 1 columns 2 and 3 (157, 157, 124, 125, ...).

One angular sample
~~~~~~~~~~~~~~~~~~

Take strip 1 of a 16x16 block with a horizontal split and mode 30, at sample ``(2, 1)``. The block is square, so the mode is not mapped (P7). Mode 30 is horizontal, with ``intraPredAngle = -20`` and ``invAngle = -819``. The prediction block is 16x4, and by P4 ``top[-1] = outer_left[3]``, ``top[0..15]`` is the last row of strip 0's reconstruction and ``left[j] = outer_left[4 + j]``.

With the roles swapped, ``(x + 1) * intraPredAngle = -60`` gives ``iIdx = -2`` and ``iFact = 4``, and the taps read ``ref[y - 2 + i]`` for ``i`` = 0..3, which is ``ref[-1..2]``. ``ref[0]`` is the corner, ``ref[1]`` and ``ref[2]`` are ``left[0]`` and ``left[1]``, and ``ref[-1]`` comes from the extension (P12): ``min((-1 * -819 + 256) >> 9, 16) = 2``, so ``ref[-1] = top[1]``. ``FILTER_FC[4]`` is {-2, 58, 10, -2}. With ``top[1] = 300``, ``top[-1] = 280``, ``left[0] = 260`` and ``left[1] = 250``:

``(-2 * 300 + 58 * 280 + 10 * 260 - 2 * 250 + 32) >> 6 = 17772 >> 6 = 277``

Mode 30 lies between 19 and 49, so there is no PDPC and the sample is 277.
