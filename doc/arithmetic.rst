Number formats and arithmetic
-----------------------------

Every result of the engine is defined here bit for bit. The reference model
(``wkv_model_pkg``) follows this section, and the RTL must give the
same bits. Fixed-point formats are written Qi.f for a signed number with i
integer bits (sign included) and f fraction bits, and UQi.f for an unsigned
one. A right shift of a signed number (``>>>``) rounds toward minus
infinity. "Saturate to N bits" clamps to the range of an N-bit signed
number, or of an unsigned one where the format is unsigned.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Quantity
     - Format
     - Note
   * - token-shift inputs x/s, x_prev/s
     - Q10.10 (20 bits)
     - saturated to +-(2^19 - 1)
   * - mix factors
     - UQ1.16 (17 bits)
     - clamped to [0, 1]
   * - r, k, v inputs to the projection
     - INT8
     - [-127, 127]
   * - weights
     - INT8
     - [-128, 127]
   * - lane accumulator
     - 32 bits
     - a pass sums 2,048 products, at most 2^25 in size
   * - r, k, v after the dequantizer, w, u, pp
     - Q8.8 (16 bits)
     - natural-log units for k, w, u and pp
   * - exponent arguments
     - Q10.8 (18 bits)
     - never wrap, see below
   * - exp, sigmoid results
     - UQ1.16 (17 bits)
     - 1.0 is 65,536
   * - numerator aa
     - Q12.12 (24 bits)
     - saturated on update
   * - denominator bb
     - UQ4.20 (24 bits)
     - kept below 16 by halving
   * - e1 x bb + e2
     - UQ5.20 (25 bits)
     -
   * - reciprocal
     - UQ2.22 (24 bits)
     - 8-bit table precision
   * - result before BF16
     - Q8.8 (16 bits)
     -

The error against floating point is set by the INT8 quantization of the
inputs (half a step of s, that is s/2 on every input, and the weights'
own rounding), by the 8-bit tables and the truncating shifts in front of them (relative
error up to 0.24% for exp and 2^-9 for the reciprocal), by the piecewise-linear sigmoid (absolute
error below 0.02), by the 1.4375 approximation of log2(e) (relative
error of 0.36% in the exponent argument) and by the 2^-8 step of Q8.8,
which limits small results. The BF16 output adds a relative error below
2^-7 from rounding toward zero.

BF16 decoding
~~~~~~~~~~~~~

A BF16 value has sign ``s``, exponent ``e`` (8 bits) and fraction ``f``
(7 bits). An exponent of 0 decodes as zero. An exponent of 255 decodes as
exponent 254 with fraction 127. Otherwise the significand is ``m = 128 + f``
and the value is ``(-1)^s x m x 2^(e - 134)``.

``to_q88(b)``, used for w and u, gives the Q8.8 value
``m x 2^(e - 126)``: with ``n = e - 126``, the magnitude is ``m << n`` for
n >= 0 and ``m >> -n`` otherwise (truncated), saturated to 32,767 and
then signed. So -128.0 reads as -32,767.

``to_mix(b)`` gives the UQ1.16 mix factor. Zero if the sign is set or
e = 0, 65,536 if e >= 127, else ``m << (e - 118)`` for e >= 118 and
``m >> (118 - e)`` below.

Token shift
~~~~~~~~~~~

For each channel beat, with ``(mi, ei)`` the significand and exponent of
``inv_scale``:

1. ``X = scaled(x)`` and ``P = scaled(x_prev)``, where ``scaled(a)`` is zero
   if a or inv_scale decodes as zero, and otherwise takes the 16-bit
   product ``t = m_a x mi`` and the shift ``n = e_a + ei - 258``. The
   magnitude is ``t << n`` for n >= 0 and ``t >> -n`` otherwise, saturated
   to 2^19 - 1. The sign is the XOR of the two signs.
2. ``D = X - P`` (21 bits).
3. For each of r, k and v: ``Y = P + ((D x to_mix(mix)) >>> 16)``, then
   ``q = (Y + 512) >>> 10`` saturated to [-127, 127].

Example: x = 1.5, x_prev = 0.5, inv_scale = 16, mix_r = 0.25. Then
X = 24,576, P = 8,192, D = 16,384, to_mix = 16,384, Y = 12,288 and
q = 12, that is 16 x (0.5 + 0.25 x 1.0).

Projection
~~~~~~~~~~

For row i of matrix m in group g, the accumulator is the exact sum
``acc = sum over c of W[m][8g+i][c] x q_m[c]``, for c = 0 to 2,047.

Dequantizer
~~~~~~~~~~~

``deq(acc, sw, s)``, with sw the row's weight scale and s the token scale:
zero if either decodes as zero. Otherwise ``M = m_sw x m_s`` (16 bits),
``E = e_sw + e_s - 254``, the 48-bit product ``P = acc x M`` (49 bits once
the rounding term is added), negated if
exactly one scale is negative, and ``n = 6 - E``. For n > 0 the result is
``(P + 2^(n-1)) >>> n`` (zero for n > 47). For n <= 0 it is ``P << -n``.
Either way it is saturated to Q8.8. That is ``acc x sw x s`` in Q8.8,
rounded half up.

Exponential
~~~~~~~~~~~

``exp(x)`` for an 18-bit argument x in Q10.8. If x >= 0 the result is
65,536. Otherwise ``y = x + (x >>> 1) - (x >>> 4)`` (x times 1.4375, an
approximation of log2(e)), ``n = y >>> 8`` and ``f = y & 255``. The result
is ``(2 x T[f]) >> -n``, and zero where -n > 16. The table is
``T[f] = round(32768 x 2^(f/256))``, so T[0] = 32,768 and T[255] = 65,359.

Reciprocal
~~~~~~~~~~

``recip(d)`` for a 25-bit d in UQ5.20 gives UQ2.22. If d = 0 the result is
2^24 - 1. Otherwise p is the position of the leading one, and ``i`` the
eight bits below it (``(d >> (p - 8)) & 255``, or ``(d << (8 - p)) & 255``
where p < 8). The table is ``R[i] = round(2^25 / (513 + 2i))``, the
reciprocal of the middle of the interval that i selects, so R[0] = 65,408
and R[255] = 32,800. The result is ``R[i] << (26 - p)``, saturated to 24 bits (p is at most
24, so the shift is never negative).

Sigmoid
~~~~~~~

``sig(r)`` for r in Q8.8 gives UQ1.16, by the piecewise-linear curve of
HFRWKV (section 4.4). With ``a = |r|`` (17 bits):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - a
     - f
   * - a >= 1,280 (5.0)
     - 65,536
   * - 608 <= a < 1,280
     - (a << 3) + 55,296, that is 0.03125 a + 0.84375
   * - 256 <= a < 608
     - (a << 5) + 40,960, that is 0.125 a + 0.625
   * - a < 256
     - (a << 6) + 32,768, that is 0.25 a + 0.5

The result is f for r >= 0 and 65,536 - f for r < 0. Every step is exact.
Note that the curve steps down by 224 at a = 608, where the two segments of
the published approximation do not meet. It is used as published.

Recurrence
~~~~~~~~~~

The state of a channel is aa (Q12.12), bb (UQ4.20) and pp (Q8.8). With r, k
and v from the dequantizer and w and u from ``to_q88``:

k-phase:

1. ``sr = sig(r)``.
2. If the state is empty (sequence start, or a bad layer index), then
   e1 = 0, e2 = 65,536, f1 = 0, f2 = 65,536 and p2 = k, and the stored
   words are not used.
3. Otherwise, in 18-bit arithmetic: ``uk = u + k``, ``q = max(pp, uk)``,
   ``e1 = exp(pp - q)``, ``e2 = exp(uk - q)``, ``pw = pp - w``,
   ``p2 = max(pw, k)``, ``f1 = exp(pw - p2)``, ``f2 = exp(k - p2)``. The
   arguments are differences of numbers of at most 17 bits, so they fit
   18 bits, and they are never positive.
4. ``d = ((e1 x bb) >> 16) + (e2 << 4)`` and ``rc = recip(d)``.
5. ``ea = (e1 x aa) >>> 16``.
6. ``b2 = ((f1 x bb) >> 16) + (f2 << 4)``. If b2 >= 2^24, f1 and f2 are halved
   (``>> 1``), b2 is formed again from them, and the new pp is
   ``p2 + 177`` (177 is ln 2 in Q8.8). Otherwise the new pp is p2. Either
   way the new pp is saturated to 16 bits, and the new bb is b2.
7. ``fa = (f1 x aa) >>> 16``, with f1 after step 6.

v-phase:

8. ``num = ea + ((e2 x v) >>> 12)``.
9. The new aa is ``fa + ((f2 x v) >>> 12)``, with f2 after step 6,
   saturated to 24 bits.
10. ``y = (num x rc) >>> 26``, saturated to 16 bits.
11. ``o = (y x sr) >>> 16``.

Halving keeps aa and bb in range in a long sequence with little decay,
where bb grows by up to 1 a token and would pass 16 after 16 tokens. Since
aa / bb is a weighted mean of the v values, the magnitude of aa stays below 16 x 128 and
needs no second test.

For an empty state the output is v x rc(1.0) x sig(r), and the new state is
{v, 1.0, k}.

BF16 encoding
~~~~~~~~~~~~~

``o`` (Q8.8) becomes BF16 as follows. Zero gives ``16'h0000``. Otherwise the
sign is that of o, ``a = |o|`` (at most 32,768), p is the position of its
leading one, the exponent is ``119 + p``, and the fraction is the seven bits
below the leading one, ``(a >> (p - 7)) & 127`` or ``(a << (7 - p)) & 127``
where p < 7. The value is rounded toward zero.
