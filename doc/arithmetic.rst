Pipeline arithmetic
===================

Every tile computes one interaction per cycle in a fixed sequence of integer, BF16 and FP32 operations. The
sequence and each of its rounding points are fixed, so the RTL, the reference model (``model/fpa_arith.py``) and
the testbench vectors agree bit for bit. Use this section when you write or check a pipeline stage, and use the
model when you need an exact value.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Format
     - Fields (sign, exponent, mantissa)
     - Significant bits
     - Used for
   * - Coordinate
     - unsigned 32-bit fixed point
     - 32
     - target and list entry positions in the periodic box
   * - BF16
     - 1, 8, 7
     - 8
     - differences, mass, squared distance, reciprocal square root, products
   * - FP32
     - 1, 8, 23
     - 24
     - list entry mass at the link, accumulators and results

Both floating-point formats use a bias of 127. The block keeps no subnormals, never raises an exception flag
and produces a single NaN pattern per format (0x7FC0 in BF16, 0x7FC00000 in FP32).

Rules for every operation
-------------------------

Every BF16 multiply and add, every FP32 add and every conversion follows the same rules:

1. An input whose exponent field is 0 is taken as a zero of its sign. Subnormals are flushed on input.
2. A NaN input gives the canonical NaN, and so do Inf x 0 and Inf + (-Inf).
3. The exact result is rounded to 8 (BF16) or 24 (FP32) significant bits, to nearest with ties to even, with an
   unbounded exponent. A biased exponent of 255 or more then gives Inf of the result's sign, and a biased
   exponent of 0 or less gives zero of the result's sign.
4. A product that is zero takes the XOR of the operand signs. A sum x + (-x) of nonzero x is +0. Two zeros add
   to -0 only when both are -0, and x + (±0) returns x.
5. Inf follows IEEE 754: Inf x (finite nonzero) is Inf with the XOR of the signs, and Inf plus a finite value or
   an Inf of the same sign is that Inf.

Note that rule 3 flushes after rounding. A product just below 2^-126 that rounds up to 2^-126 is kept, and one
that stays below is flushed even though IEEE 754 would return a subnormal.

Interaction steps
-----------------

For list entry j (position x_j, y_j, z_j and FP32 mass m_j) acting on target i (x_i, y_i, z_i), with the
softening value eps2 from ``cfg_eps2``, the pipeline computes the following. The last column lists the points at
which a value is rounded.

.. list-table::
   :header-rows: 1

   * - Step
     - Operation
     - Rounding points
   * - 1
     - dx = (x_j - x_i) mod 2^32, read as a signed 32-bit integer, likewise dy and dz
     - none (the nearest image is exact)
   * - 2
     - bdx, bdy, bdz = BF16 of dx, dy, dz; bm = BF16 of m_j
     - one per value
   * - 3
     - e = eps2 with bit 15 cleared; r2 = (bdx·bdx + bdy·bdy) + (bdz·bdz + e)
     - each of the three squares and each of the three sums
   * - 4
     - y0 = seed of r2
     - none (the table entry is scaled by a power of two)
   * - 5
     - y1 = y0 · (1.5 - (r2 · 0.5) · (y0 · y0))
     - h = r2 · 0.5, g = y0 · y0, t = h · g, u = 1.5 - t, y1 = y0 · u
   * - 6
     - s = bm · (y1 · y1 · y1); fx = s · bdx, fy = s · bdy, fz = s · bdz; p = bm · y1
     - y2 = y1 · y1, y3 = y2 · y1, then s, fx, fy, fz and p
   * - 7
     - ax += fx, ay += fy, az += fz, pot += (-p)
     - each FP32 add (widening BF16 to FP32 is exact)

The products of step 6 are evaluated in the order shown, so y3 is (y1 · y1) · y1 and s is bm · y3. The
integer to BF16 conversion of step 2 maps 0 to +0 and rounds the magnitude to 8 significant bits. It cannot
overflow, because the largest magnitude is 2^31. The mass conversion flushes an FP32 subnormal to zero of its
sign, returns the canonical NaN for any NaN and keeps Inf. A mass above 0x7F7F7FFF rounds up into Inf.

A target's accumulators start at +0 when the target is loaded, and the entries of its group are added in list
order. Accumulation order is part of the result, because FP32 addition is not associative.

Reciprocal square root seed
---------------------------

For a positive normal r2 with biased exponent field f and mantissa field m, let E = f - 127, the parity
p = E mod 2 (0 or 1, also for negative E) and the index i = m[6:3]. The seed is

   y0 = SEED[p][i] · 2^(-(E - p) / 2)

Each entry is SEED[p][i] = 1 / sqrt((1 + (i + 0.5) / 16) · 2^p), evaluated in double precision and rounded to
BF16 to nearest even. Every entry lies in [0.5, 1), so the scaled exponent field stays within 63 to 189 and the
scaling is exact. The RTL holds the table as the following constants.

.. list-table::
   :header-rows: 1

   * - Index i (m[6:3])
     - Parity 0
     - Parity 1
   * - 0
     - 0x3F7C
     - 0x3F32
   * - 1
     - 0x3F75
     - 0x3F2D
   * - 2
     - 0x3F6E
     - 0x3F28
   * - 3
     - 0x3F68
     - 0x3F24
   * - 4
     - 0x3F62
     - 0x3F20
   * - 5
     - 0x3F5D
     - 0x3F1C
   * - 6
     - 0x3F58
     - 0x3F19
   * - 7
     - 0x3F53
     - 0x3F15
   * - 8
     - 0x3F4F
     - 0x3F12
   * - 9
     - 0x3F4B
     - 0x3F0F
   * - 10
     - 0x3F47
     - 0x3F0D
   * - 11
     - 0x3F43
     - 0x3F0A
   * - 12
     - 0x3F40
     - 0x3F08
   * - 13
     - 0x3F3D
     - 0x3F05
   * - 14
     - 0x3F39
     - 0x3F03
   * - 15
     - 0x3F36
     - 0x3F01

For example, r2 = 1.0 (0x3F80) gives y0 = 0x3F7C (0.984375), and one Newton step returns y1 = 1.0 exactly. For
every r2 from 2^-125 up to but not including 2^126 (exponent fields 2 to 252), y1 is within a relative 2^-7 of
1/sqrt(r2). At the two ends of the range the Newton step loses a term to the flush after rounding. Below 2^-125
h flushes to zero, and from 2^126 up g flushes to zero. In both cases t = 0 and u = 1.5, so y1 is 1.5 · y0
rounded, up to 52% above 1/sqrt(r2).

Special cases
-------------

The squared distance r2 is never negative, because it is a sum of squares and a softening value without its
sign bit. Three values of r2 bypass the seed and the Newton step.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - r2 = +0 (coincident pair and a zero or subnormal softening)
     - fx = fy = fz = p = +0, whatever the mass, so the adders add +0 to ax, ay and az and -0 to pot. Every
       accumulator keeps its value, except that -0 in ax, ay or az becomes +0.
   * - r2 = +Inf (softening of +Inf or -Inf)
     - y1 = +0. A finite mass gives zeros signed as the products dictate. An Inf mass gives NaN (Inf x 0).
   * - r2 is NaN (softening is a NaN of either sign)
     - y1 = 0x7FC0, so all four terms and all four accumulators become the canonical NaN.

For r2 = +0 the pipeline forces y1 to +0 and zeroes bm, bdx, bdy and bdz in the same stage. Every later product
is then +0, so an Inf or NaN mass of a coincident pair still gives four zero terms.

The other special cases follow from the operation rules.

.. list-table::
   :header-rows: 1

   * - Condition
     - Outcome
   * - Softening with bit 15 set
     - The sign is ignored. 0xBF80 acts as 1.0 and 0xFF80 as +Inf.
   * - Subnormal softening (0x0001 to 0x007F, either sign)
     - Taken as zero.
   * - r2 below about 2^-85 (a small softening and a coincident pair)
     - y3 overflows to +Inf and s is Inf. A coincident pair then gives fx = fy = fz = NaN (Inf x 0), while p stays
       finite.
   * - Large mass with r2 below 1
     - s or p overflows to Inf. For example, a mass of 2^127 with r2 = 0.25 gives p = +Inf.
   * - Mass is NaN
     - All four terms are the canonical NaN.
   * - Mass is Inf
     - s and p are Inf (NaN if y3 or y1 is zero). A force term is then Inf where its difference is nonzero and
       NaN where it is zero (fy = Inf x 0 when dy = 0).
   * - Subnormal or zero mass
     - All four terms are zeros, signed as the products dictate, unless y3 has overflowed (then NaN).
   * - Accumulator overflow
     - The FP32 sum becomes Inf of its sign. Later finite terms leave it, and an Inf of the other sign turns it
       into NaN.
   * - Sum below 2^-126 in magnitude
     - Flushed to zero of the sign of the exact sum.
   * - Opposite terms of equal size
     - Cancel to +0.

A result field whose exponent is all ones (Inf or NaN) leaves the block unchanged and is also flagged in
STATUS.NONFINITE.

Checking the model
------------------

You can run the model's own tests with ``python3 -m pytest model/test_model.py``. They compare the FP32 add with
NumPy's float32 addition wherever no subnormal occurs, and the BF16 multiply and add with an exact rational
reference. They also check the conversions, the seed table and the special cases above, and they confirm that a
truncating or ties-away rounding fails the same comparisons. The testbench vectors are written by
``python3 model/gen_cases.py`` (option ``--targets-per-tile``, default 6) into ``tests/cases``.
