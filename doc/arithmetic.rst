Arithmetic
==========

Every tile computes in IEEE 754 binary64 with a reduced rule set, and sums its contributions in fixed point. The top sums the tiles' fixed-point values exactly and rounds each contracted element once. A result therefore does not depend on how the work was split across tiles, and the reference model reproduces it bit for bit.

Floating point
--------------

``MUL``, ``ADD`` and ``SUB`` round to nearest, ties to even. Subnormals are flushed to zero on input and on output.

- An input with a zero exponent field is taken as zero of its own sign.
- The exact result is rounded to 53 significant bits with an unbounded exponent. If the magnitude of that rounded value is below 2\ :sup:`-1022`, the result is zero with the sign of the exact result. If it is 2\ :sup:`1024` or more, the result is infinity of that sign.
- An exact zero sum is +0, except that the sum of two negative zeros (and ``-0 - +0``) is -0. The sign of a zero product is the exclusive OR of the input signs.
- Every NaN result is the canonical quiet NaN 0x7FF8000000000000. Inf - Inf and 0 x Inf give NaN, and a NaN input gives NaN.

``MAX`` returns the canonical NaN if either input is a NaN. Otherwise it compares the values as real numbers, with -0 equal to +0, and returns ``b`` if ``b > a``, else ``a`` unchanged.

``SEL`` returns one of its inputs unchanged. ``RSQ`` is a bit operation: the 64-bit pattern 0x5FE6EB50C7B537A9 minus the pattern of ``a`` shifted right by one bit, modulo 2\ :sup:`64`. For a positive normal ``a`` it lies within 3.5% of ``1/sqrt(a)``, and four Newton steps bring it to full precision.

``SPLIT`` takes ``T = a``. If ``T`` is a NaN or has its sign bit set, the grid index ``n`` is 0 and the select flag is cleared. Otherwise ``n = min(255, floor(8T + 1/2))``, computed exactly, and the select flag is set when ``8T + 1/2 >= 256``, which holds for ``T >= 31.9375`` and for +Inf. The result is ``T - n/8`` under the ``SUB`` rules.

Accumulators
------------

Each tile holds four accumulators. An accumulator is a 128-bit two's complement value ``acc``, a 14-bit two's complement wrap count ``wrap`` and a sticky overflow flag. Its value is ``wrap * 2^128 + acc``, in units of 2\ :sup:`W`, where ``W`` is the window exponent set by ``SETW``.

An ``ACC`` of ``a`` whose lane is enabled acts as follows.

- An ``a`` with a zero exponent field is taken as zero, as for ``MUL`` and ``ADD``.
- If ``a`` is a NaN or an infinity, or ``|a| * 2^-W >= 2^127``, the overflow flag is set and nothing is added.
- Otherwise the contribution ``c`` is ``a * 2^-W`` truncated toward zero to an integer. Bits below the window are lost, so each contribution errs toward zero by less than one unit.
- ``acc`` becomes ``acc + c`` modulo 2\ :sup:`128`. If the signed addition overflows, ``wrap`` is incremented for a positive overflow and decremented for a negative one, one cycle later.
- ``wrap`` saturates at -8192 and +8191. A step that would pass either bound sets the overflow flag instead.

A read-out delivers ``acc``, ``wrap`` and the flag, and clears all three.

Reduction
---------

For each contracted element the top forms ``S``, the exact sum over all tiles of ``wrap * 2^128 + acc``. The element's result is ``S * 2^W`` rounded once to binary64 under the ``MUL`` rules (nearest even, flushed to zero below 2\ :sup:`-1022`, infinity at 2\ :sup:`1024`), with +0 for ``S = 0``. The job's overflow status is set if any tile's flag for any element is set, or if any ``S`` lies outside [-2\ :sup:`127`, 2\ :sup:`127`). The results are delivered in either case.
