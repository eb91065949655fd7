Filter arithmetic
=================

This section defines every output bit. The reference model and the RTL
follow it exactly. Integer division rounds toward minus infinity, written
``//``; ``>>`` is an arithmetic shift; clamp(v, lo, hi) is min(max(v, lo),
hi).

Pixels and chroma siting
------------------------

A line of width W holds W/2 pairs. Pair q takes five bytes at byte 5q of the
line, as the 40-bit little-endian word ``{Y1, Cr, Y0, Cb}`` (Cb in bits
9:0, Y0 in 19:10, Cr in 29:20, Y1 in 39:30). Pixel x has luma ``Y0`` of pair
x/2 for even x and ``Y1`` for odd x.

For a past frame every pixel carries both chroma components:

* even x: Cb and Cr of pair x/2;
* odd x: (a + b + 1) // 2 for each component, where a is the value of pair
  (x - 1)/2 and b that of pair min((x + 1)/2, W/2 - 1).

For the current frame pixel x carries one chroma sample C: Cb of its pair at
even x, Cr at odd x.

Reference block
---------------

Block (bx, by) covers pixels x = 16 bx + j and lines y = 16 by + i, i and j
from 0 to 15. Partition K uses vector vK = (vx, vy) in half pels and past
frame t-1-K of width W and height H:

* x0 = 16 bx + (vx >> 1), fx = vx & 1; y0 = 16 by + (vy >> 1), fy = vy & 1
* R(i, j) = pixel (clamp(x0 + j, 0, W - 1), clamp(y0 + i, 0, H - 1)) for i
  and j from 0 to 16, with Y, Cb and Cr as above

Interpolation
-------------

For each component V of R, with a = V(i, j), b = V(i, j+1), c = V(i+1, j)
and d = V(i+1, j+1):

    I(i, j) = (a (2-fx)(2-fy) + b fx (2-fy) + c (2-fx) fy + d fx fy + 2) // 4

This gives IY, ICb and ICr for i and j from 0 to 15.

Residual window
---------------

With the current block's luma Y(i, j), the residual is D(i, j) = min(abs(IY(i, j)
- Y(i, j)), CLIP_LEVEL). Let L be the last block row inside the picture,
min(15, H - 1 - 16 by). The window sum at (i, j) is

    S(i, j) = sum of D(clamp(i + di, 0, L), clamp(j + dj, 0, 15))

over di from -(WINDOW_HEIGHT - 1)/2 to (WINDOW_HEIGHT - 1)/2 and dj from
-(WINDOW_WIDTH - 1)/2 to (WINDOW_WIDTH - 1)/2. Rows of the block below L use
the same rule.

Weight
------

    u = min((S x NOISE_SCALE) // 256, 4095)
    k = u // 128, f = u mod 128
    w = P(k) + ((P(k+1) - P(k)) f + 64) // 128

P(0) to P(32) are the curve points, so w lies between 0 and 255.

Partition results
-----------------

For pixel (i, j) of partition K:

* w_K = w
* y_K = w x IY(i, j)
* c_K = w x ICb(i, j) at even j, and w x ICr(i, j - 1) at odd j: both
  chroma components of an output pair come from its even pixel's position.

Sum and normalization
---------------------

With w0 = OWN_WEIGHT, e_K = bit K of ``REFERENCE_ENABLE`` in the frame's
working set, and the current pixel's Y and C:

    n_Y = w0 Y + e_0 y_0 + e_1 y_1 + e_2 y_2 + e_3 y_3
    n_C = w0 C + e_0 c_0 + e_1 c_1 + e_2 c_2 + e_3 c_3
    d = w0 + e_0 w_0 + e_1 w_1 + e_2 w_2 + e_3 w_3

A disabled past frame (e_K = 0) therefore adds nothing to either sum, and
the rule for d = 0 below reads the masked weights.

If d = 0 the output pixel is the current pixel unchanged. Otherwise the
denominator is normalized and its reciprocal taken:

    s = the shift from 0 to 10 that puts d << s between 1024 and 2047
    r = 2^22 // (d << s)
    out_Y = min((n_Y x r + 2^(21-s)) >> (22 - s), 1023)

and out_C alike. The output pair of pixels 2q and 2q + 1 of a row is
written as ``{out_Y(2q+1), out_C(2q+1), out_Y(2q), out_C(2q)}`` in the pair
format, so that its Cb comes from the even pixel and its Cr from the odd
one.

With every past frame disabled the output equals the current pixel, bit
for bit. For w0 > 0, d = w0 and n_Y = w0 Y, and the rounding term never
carries into the result, since Y x (2^22 mod (w0 << s)) < 2^21 for every
w0 from 1 to 255 and every 10-bit Y. For w0 = 0 the rule for d = 0 applies.
