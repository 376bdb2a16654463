Vegreville-CDD plan
===================

Vegreville-CDD is the coherent dedispersion and folding engine of a pulsar
timing ASIC in ASAP7 at 1.125 GHz. It takes four beams of one 200 MHz
sub-band, channelized upstream into 512 channels and corner-turned into
channel-major segments. Each beam has its own lane (``cdd_lane``), which
dedisperses every channel by overlap-save convolution: a 256-point forward
FFT, a chirp multiply, an inverse FFT and requantization to 8+8 bits. The top
(``cdd_top``) forms the four Stokes parameters of each beam and folds them by a
first-order phase model into 256-bin profiles. The ports, registers and formats
are in doc/interface.rst.

Arithmetic
----------

This section fixes every rounding, so that the RTL and the reference model
(model/) agree bit for bit. The notation is:

* ``rnd(x, n)`` = floor((x + 2^(n-1)) / 2^n) for n >= 1, and x for n = 0
  (round half up).
* ``sat16(x)`` and ``sat8(x)`` clamp to the signed 16-bit and 8-bit ranges.
* ``q15(v)`` = v * 32767 rounded to the nearest integer, halves away from zero.
* Complex values are pairs (re, im), and each operation below applies to both
  parts.

Rotation
~~~~~~~~

A rotation of (a, b) by W_M^e, with t = 2 pi e / M, multiplies by exp(-i t)
in the forward and by exp(+i t) in the inverse direction. When 4e is a multiple of M the rotation is exact: by 1,
-j, -1 or +j, done by swapping and negating, where a negated -32768 saturates
to 32767. Any other rotation uses c = q15(cos t) and s = q15(sin t). In the forward
direction

* re = sat16(rnd(a c + b s, 15))
* im = sat16(rnd(b c - a s, 15))

and in the inverse direction

* re = sat16(rnd(a c - b s, 15))
* im = sat16(rnd(b c + a s, 15))

FFT
~~~

The engine is a radix-2^4 single-path delay feedback pipeline of eight radix-2
stages with delays 128, 64, ... 1. A frame is 256 samples in stream positions
p = 0 to 255, with bits p7 (most significant) to p0. Stage s (1 to 8, delay
D = 2^(8-s)) takes the pair u = x[g + i], v = x[g + i + D] of each group of 2D
positions and gives y[g + i] = h(u + v) and y[g + i + D] = h(u - v), where h
halves with rounding (``rnd(x, 1)``) when the stage scales and is ``sat16``
otherwise. Then position p is rotated by the stage's twiddle W_M^e:

.. list-table::
   :header-rows: 1

   * - After stage
     - M
     - e
   * - 1
     - 4
     - p7 p6
   * - 2
     - 8
     - p5 (p7 + 2 p6)
   * - 3
     - 16
     - p4 (p7 + 2 p6 + 4 p5)
   * - 4
     - 256
     - (p mod 16)(p7 + 2 p6 + 4 p5 + 8 p4)
   * - 5
     - 4
     - p3 p2
   * - 6
     - 8
     - p1 (p3 + 2 p2)
   * - 7
     - 16
     - p0 (p3 + 2 p2 + 4 p1)
   * - 8
     - 
     - none

e = 0 leaves the sample unchanged. The output at stream position p is
frequency bin bitrev8(p) of the input frame in natural order. Stage 1 always
halves. The scale bits of the direction (``FFT_SCALE``) select the other
stages: bit 0 stages 2 and 3, bit 1 stages 4 and 5, bit 2 stages 6 and 7,
bit 3 stage 8. Without rounding, the forward pass computes
X[k] = sum x[n] exp(-2 pi i n k / 256) divided by the product of its scale
factors, and the inverse pass the same with exp(+2 pi i n k / 256).

Forward input and spectrum order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A forward pass takes samples 192j to 192j + 255 of one polarization of a
segment, in time order. The reorder buffer returns the spectrum in ascending
frequency: spectrum position q (0 to 255) is bin q - 128, which is the forward
output at stream position bitrev8((q + 128) mod 256).

Chirp
~~~~~

The chirp generator runs a third-order recurrence in 48-bit turns (a register
value v means v / 2^48 turn, all sums mod 2^48). At the start of an inverse
pass it loads P = 0, D1 = d1, D2 = d2 and D3 = d3 from the block's seed word,
and for each spectrum position q it produces P and then updates
P = P + D1, D1 = D1 + D2, D2 = D2 + D3. The phase index is
p12 = rnd(P, 36) mod 4096, and the chirp value is (c, s) = (q15(cos(2 pi
p12 / 4096)), q15(sin(2 pi p12 / 4096))). The chirp multiplier gives

* re = sat16(rnd(a c - b s, 15))
* im = sat16(rnd(a s + b c, 15))

for the spectrum value (a, b) at position q, and the result is the inverse
pass's input at stream position q.

Seed word
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 15:0
     - fold offset
     - unsigned, turns x 2^16
   * - 39:16
     - d3
     - signed 24 bits, sign-extended to 48
   * - 79:40
     - d2
     - signed 40 bits, sign-extended to 48
   * - 127:80
     - d1
     - 48 bits

Inverse output and requantization
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The inverse output at stream position m is time n = bitrev8(m) of the block.
Because the inverse input starts at bin -128, time n carries a factor
(-1)^n, which is removed at 17 bits: v = (-1)^n y. The 8-bit sample is
sat8(rnd(v, r)), where r is ``REQUANT_SHIFT``. Times 0 to 63 are the overlap
and are dropped; time 64 + i is output sample i.

Stokes parameters
~~~~~~~~~~~~~~~~~

For X = (xr, xi) and Y = (yr, yi) of one output sample, the Stokes parameters
are computed exactly, following section 1.4 (Detection) of "ngVLA Pulsar
Engine: Requirements and Trade-offs" with Y conjugated:

* I = xr^2 + xi^2 + yr^2 + yi^2
* Q = xr^2 + xi^2 - yr^2 - yi^2
* U = 2 (xr yr + xi yi)
* V = 2 (xr yi - xi yr)

Fold
~~~~

The phase of output sample i of block j of a segment in span t, for a beam
whose configuration set took effect at span t0 with phase P0 and step F, is

  phase = (P0 + F (192 k (t - t0) + 192 j + i) + offset 2^32) mod 2^48

where k is the set's ``SEGMENT_BLOCKS`` and offset is the channel's fold
offset. The bin is phase[47:40]. Each of the four sums of the bin takes the
sample's Stokes value with signed 32-bit saturation. A set takes effect at
START (t0 = N) and at the first span of the integration where an APPLY takes
effect.
