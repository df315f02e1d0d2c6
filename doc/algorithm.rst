Frame processing and arithmetic
===============================

Crozon-CPR stores each frame, estimates its carrier phase in four passes and
rotates it in a fifth. This page defines every result bit-exactly. The
reference model (``model/crozon_model.py``) follows it line by line, and the
testbench compares the RTL's output with the model's. Cycle timing is not part
of this definition, because each pass starts only when the previous pass's
track is complete.

Notation
--------

All values are integers. ``>>`` is an arithmetic shift (floor division by a
power of two), ``sat12(x)`` clamps to -2048..2047, ``wrap16(x)`` is ``x mod
65536`` and ``s16(x)`` is ``wrap16(x)`` read as a signed 16-bit number.
Phases are in units of 2^-16 turn.

Frame format
------------

A frame is a sequence of entries. Entry 0 is the PL header (90 symbols: 26 SOF
symbols, then 64 PLS-code symbols). Data slots of 90 symbols follow. When the
frame's pilot flag is set, a pilot block of 36 symbols follows every 16th data
slot, provided that more symbols follow. The frame ends at the beat that
carries ``tlast``, so the last entry can be short.

.. table:: Entry kinds

   ====== ======= ============ ======================= ================
   kind   length  centre c_rel weight in passes 1 to 4 output flag
   ====== ======= ============ ======================= ================
   header 90      13           SOF (0 to 25) known,    known
                               PLS (26 to 89) zero
   data   90      45           pass 1 zero, passes     none
                               2 to 4 soft
   pilot  36      18           known                   known
   ====== ======= ============ ======================= ================

The PLS code is pi/2-BPSK but its bits are not known to the block, so its 64
symbols carry weight zero in every pass, and the header's estimate rests on
the 26 SOF symbols alone.

A frame holds at most 128 entries. Symbols of a 129th entry are accepted,
dropped and counted as a format error. The longest DVB-S2X frame, 64APSK
normal with pilots, has 11,142 symbols in 128 entries (header, 120 data slots
and 7 pilot blocks).

Known symbols
-------------

Pilot symbols are all (xI, xQ) = (1, 1). SOF symbol i (0 to 25) takes bit
b = bit (25 - i) of 0x18D2E82, and s = 1 - 2b. Even i gives (s, s), odd i
gives (-s, s).

Buffer layout
-------------

A buffer word holds ten symbols. Symbol j of a word lies in bits
``24j+11:24j`` (I) and ``24j+23:24j+12`` (Q). Bits 255 to 240 are zero. Every
entry starts on a word boundary: the header and data slots take 9 words and a
pilot block takes 4, whose last word holds six symbols and four pad positions
written as zero. Word w of a buffer lies in macro ``w mod 5`` of that buffer,
at row ``w div 5``.

A pass takes each word as two groups of five symbols (positions 0 to 4, then
5 to 9). A group never holds symbols of two entries. A group of pad positions
alone (only at the end of a frame) is skipped. Lane i takes position
``5g + i`` of group g.

Passes
------

Each symbol n of entry e (index o within the entry) is derotated by

``theta = wrap16(P[e] + ((S[e] * (o - c_rel) + 128) >> 8))``

where P[e] (phase at the entry's centre) and S[e] (slope, signed, 2^-24 turn
per symbol) are the track entry. Pass 1 uses P = S = 0. Passes 2 to 5 read the
track that the previous pass completed, except that pass 5 of a frame whose
descriptor copy has the bypass bit set also uses P = S = 0 (release 1.1).

Sine and cosine
~~~~~~~~~~~~~~~

``t = ((theta + 32) >> 6) mod 1024``, ``q = t >> 8``, ``i = t mod 256``, and
``T[k] = round(2047 * sin(pi * k / 512))`` for k = 0 to 256.

======= ========== ==========
q       sin        cos
======= ========== ==========
0       T[i]       T[256-i]
1       T[256-i]   -T[i]
2       -T[i]      -T[256-i]
3       -T[256-i]  T[i]
======= ========== ==========

Rotation
~~~~~~~~

``y'I = sat12((yI*cos + yQ*sin + 1024) >> 11)``

``y'Q = sat12((yQ*cos - yI*sin + 1024) >> 11)``

Pass 5 outputs (y'I, y'Q). Passes 1 to 4 pass it to the demapper and phase
detector.

Vectoring CORDIC
~~~~~~~~~~~~~~~~

``cordic(X, Y)`` returns (Xn, Z). Start with Z = 0. If X < 0, negate X and Y
and set Z = 32768. Then for i = 0 to 11, with the table
A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5:

- if Y >= 0: X, Y, Z = X + (Y >> i), Y - (X >> i), Z + A[i]
- else: X, Y, Z = X - (Y >> i), Y + (X >> i), Z - A[i]

using the values from before the step on the right-hand side. Z is taken
modulo 65536 at the end. The internal width is 18 bits signed, which no input
below can overflow.

Contribution of a symbol
~~~~~~~~~~~~~~~~~~~~~~~~

Each symbol gives a pair (cI, cQ) to its entry's sum.

- Weight zero (PLS symbols, pad positions, data symbols in pass 1): (0, 0).
- Known symbol with reference (xI, xQ):
  ``cI = y'I*xI + y'Q*xQ``, ``cQ = y'Q*xI - y'I*xQ``.
- Data symbol in passes 2 to 4: the soft demapper below gives (A, B).

Soft demapper
~~~~~~~~~~~~~

The frame's descriptor gives the ring count R (0 is read as 1, above 8 as 8),
the weight shift s (0 to 31) and for each ring k its radius r[k], point count
n[k] (1 to 32) and phase offset phi[k]. Point m of ring k lies at radius r[k]
and phase ``phi[k] + m * 65536 / n[k]``. Software programs the radii in
ascending order. When the descriptor is copied, each ring also gets its point
spacing as an arc, ``L[k] = min((r[k] * SPACING[n[k]] + 2048) >> 12, 4095)``
with ``SPACING[n] = round(2 * pi * 4096 / n)``.

1. Polar form: ``(X, alpha) = cordic(4*y'I, 4*y'Q)``,
   ``rho = (X * 1244 + 4096) >> 13``.
2. The two nearest rings: j is the number of rings k < R with r[k] <= rho.
   j = 0 gives rings (0, min(1, R-1)); j = R gives (max(R-2, 0), R-1);
   otherwise (j-1, j).
3. The nearest point on each ring k, as a signed arc from the symbol:
   ``u = wrap16(alpha - phi[k]) * n[k]``, ``f = u mod 65536``,
   ``ea = (f * L[k] + 32768) >> 16``, and ``e0[k] = ea`` when f < 32768,
   ``e0[k] = ea - L[k]`` otherwise. With ``dr[k] = clamp(rho - r[k], -2047,
   2047)``, its distance is ``dr[k]^2 + clamp(e0[k], -2047, 2047)^2``. The
   nearer ring kn is the one whose point has the smaller distance, the
   even-numbered ring of the pair on a tie, and ko is the other one.
4. The candidates are the point of ring kn and both its neighbours,
   (kn, e0[kn]), (kn, e0[kn] - L[kn]) and (kn, e0[kn] + L[kn]), and the
   point of ring ko, (ko, e0[ko]). Where the pair is one ring (R = 1), the
   fourth candidate is left out. The distance of a candidate (k, e) is
   ``d2 = dr[k]^2 + e'^2`` with ``e' = clamp(e, -2047, 2047)``.
5. Weight: with ``dmin`` the least of the distances, the one of (kn,
   e0[kn]), ``t = min((d2 - dmin) >> s, 255)`` and
   ``w = (255 - 8 * (t mod 16)) >> (t >> 4)``. The nearest candidate has
   weight 255, so the weights never all vanish, and a gain error of the input
   moves every distance alike.
6. Normalization: ``W = sum(w)``, ``N = sum(w * e')``, l is the bit length of
   W less one (7 to 9), ``A = (rho * W) >> l`` and ``B = N >> l``.

B / A is the weighted mean arc over rho, the linearized angle between the
symbol and its soft expectation. Both are scaled by the same power of two,
so the ratio is exact, and each symbol counts with a weight between rho and
twice rho.

For a symbol that lies on a point, the point's two neighbours are equally
far, weigh the same and cancel in N, so its own ring pulls it nowhere at any
s. The other ring's point adds a term that depends on where that point lies.
The term is zero where the rings' points are aligned, and it cancels over
the points of a constellation in which every ring's offset, less one angle
common to all rings, is a multiple of half its spacing, since every point
then has a mirror image. On such a constellation a noise-free frame whose
pilots give its phase exactly comes out on its points at every s within the
bound of Limits of the method. Beyond it, a point that lies midway between
two points of the other ring turns the detector's gain on its ring negative.
Such a symbol keeps only the nearer of those two points as its fourth
candidate, and a small turn either way moves that point to the far side of
the symbol, so its term opposes the turn. The mirror images then balance
only at the exact phase, and that balance is unstable. With the radii of the
model channel's 64APSK and ring 1 turned so that ring 0's points lie midway
between its points, a noise-free frame ends 0.08 of the outer ring's half
spacing off at s = 13, against a bound of s <= 10.
On other constellations the term can move a track off its points at large s
(Limits of the method).

Entry sums
~~~~~~~~~~

The phase detector adds the contributions of an entry's symbols into 32-bit
sums (SI, SQ). The sums of one pass go to the slot-sum memory, one word per
entry, ``{SQ, SI}``.

Arctangent
~~~~~~~~~~

``atan(SI, SQ)``: a sum of (0, 0) is no estimate and never reaches the
arctangent. Otherwise with ``m = max(abs(SI), abs(SQ))`` and b its bit length, both are
shifted right by b - 13 when b > 13 and left by 13 - b when b < 13, then
``(_, theta) = cordic(SI', SQ')``.

Track, pass 1
~~~~~~~~~~~~~

The anchors are the header and, in frames with pilots, each pilot block. An
anchor whose sum is (0, 0) takes the estimate 0. Let
their estimates be th[0], th[1], ... and their absolute centres (symbol index
in the frame) a[0] = 13 and a[j] = start + 18. Consecutive anchors are 1,535
symbols apart (header to first pilot) or 1,476 (pilot to pilot). For each pair
(j-1, j):

- ``d = s16(th[j] - th[j-1])`` (this unwraps the phase),
- ``S = (d * REC + 32768) >> 16`` with REC = 10930 for 1,535 and 11367 for
  1,476,
- every entry e from anchor j-1 up to but not including anchor j gets
  ``S[e] = S`` and ``P[e] = wrap16(th[j-1] + ((S * (c[e] - a[j-1]) + 128) >> 8))``,
  where c[e] is the entry's absolute centre (start + c_rel).

From the last anchor to the end of the frame, the same holds with the last
pair's S, or S = 0 when the header is the only anchor. A frame without pilots
therefore gets P = th[0] and S = 0 throughout.

Track, passes 2 to 4
~~~~~~~~~~~~~~~~~~~~

Each entry with a nonzero sum gets ``P[e] = wrap16(P[e] + atan(SI, SQ))``.
Slopes are kept. An entry whose sum is (0, 0) keeps its track.

Limits of the method
--------------------

A frame without pilots has the header as its only anchor, so its data slots
are refined from decisions alone. That holds only while the phase drift over
the frame stays under half a point spacing of the outer ring, which for
256APSK with 32 points on the outer ring at 500 Mbaud bounds the frequency
offset at about 950 Hz without noise. With noise the detector's gain falls
near that bound, and at an Es/N0 of 24 dB a 256APSK frame without pilots
holds to about 775 Hz (no slip in 20 frames) and slips in most frames at
950 Hz (14 of 20). Such frames are marked in the output sideband and in the
status register. The model's convergence check records these figures.

The detector's gain, the change of B / A with a small turn of every symbol,
stays near one while ``L[k]^2 >> s`` is at least 64 on every ring. At larger
s the neighbours' weights change as the symbol moves along its ring, and the
gain falls to about a tenth where ``L[k]^2 >> s`` is near 30, so passes 2 to
4 then correct a track only slowly and frames without pilots follow a
frequency offset badly. Choose s within that bound: s <= 10 for the 64APSK
and s <= 7 for the 256APSK of the model's channel, which use 9 and 7. A
constellation whose rings' offsets are not multiples of half their spacing,
or one in which a ring's points lie midway between those of the next ring
(as rings 0 and 1 of 64APSK 8+16+20+20), can also end off its points beyond
the bound. In the reference model, 256APSK with eight rings of 32 points
(radii 350 to 1540), offset by 0 and half a spacing in turn, ended 0.4 of
the outer ring's half spacing off at s = 12 and within 0.03 of it at s <= 9,
against a bound of s <= 6. A 4+8 constellation with a noise of 10 per
component ended 0.02 turn off at s = 14, and on its points at s <= 9.

The tail after the last pilot block follows the last segment's slope, so
strong phase noise can slip it: at 24 dB and 5 kHz, 1 of 100 frames slipped
with a 50 Hz Wiener linewidth and 6 of 100 with 100 Hz.

