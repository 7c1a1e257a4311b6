Transform
=========

The transform (``chest_fft``) is the block's one 256-point FFT. It takes one complex sample per
cycle in natural order and returns one per cycle in bit-reversed order, so output position ``p``
holds bin ``bitreverse8(p)``. Inverse frames from the intake take the estimates into the delay
domain, and forward frames from reconstruction take the fitted taps back to subcarriers.

Structure
---------

We use a radix-2\ :sup:`2` single-path delay feedback pipeline of 8 butterfly stages. Stage ``s``
(1 to 8) has a feedback delay of ``256 >> s`` samples. Stages 2, 4, 6 and 8 close a radix-2\ :sup:`2`
pair and rotate the last quarter of each block by -j, which costs no multiplier. After stages 2, 4
and 6 a twiddle multiplier applies W256\ :sup:`k`.

.. list-table::
   :header-rows: 1

   * - Part
     - Implementation
     - Pipeline registers
   * - Feed queues
     - two entries per feed, ready depends on the queue count only
     - none in the data path
   * - Input register
     - feed select, scaling, conjugation of inverse frames
     - 1
   * - Stage 1, delay 128
     - ``fakeregfile_128x64`` behind ``chest_sram_rf128x64``, write register and read register
     - 1 (output) plus the delay
   * - Stage 2, delay 64
     - ``fakeregfile_64x64`` behind ``chest_sram_rf64x64``, write register and read register
     - 1 plus the delay
   * - Stages 3 to 8, delays 32 to 1
     - shift registers in flops
     - 1 plus the delay
   * - Twiddle multipliers after stages 2 and 4
     - three real products: data sum, then Booth partial products and carry-save trees, then the
       final adder
     - 3
   * - Twiddle multiplier after stage 6
     - W16 powers as constant shifts and adds: operand select, then shifted rows and carry-save
       trees, then the final adder
     - 3
   * - Output
     - rounding or scaling, then saturation
     - 2

A macro delay line is written one advance after its butterfly computes the value and is read two
advances before the value is needed, so each word lives for ``D - 3`` advances and no address is
read and written on the same edge. Both macros' read data go straight to a register. Each butterfly
registers its controls (first or second half, rotation, direction) with the advance that brings the
sample, so no decode sits in front of the adders. Every data register sits behind one of 13 clock
gates, all enabled by the stall enable. Counters and other registers that need a reset stay on the
ungated clock and use the same enable.

Twiddle multipliers
-------------------

The multipliers after stages 2 and 4 form ``k1 = w_re (x_re + x_im)``, ``k2 = x_re (w_im - w_re)``
and ``k3 = x_im (-w_re - w_im)``, and return ``k1 + k3`` and ``k1 + k2``. The three coefficients
come from a table of the first octant (33 entries of cosine and sine) by exchange and negation, and
are registered with the sum ``x_re + x_im`` in the first stage. In the second stage each product
is a set of radix-4 Booth rows, and the rows of ``k1`` and ``k3`` (or ``k1`` and ``k2``) go through one
carry-save tree with a correction row that holds the sign constants and the rounding half. The
low 12 bits of the two resulting rows are added in the same stage, so only their carry is
registered. The third stage adds the upper 20 bits.

After stage 6 every exponent is ``16 m`` with ``m`` in {0, 1, 2, 3, 4, 6, 9}, so the multiplier
needs only W16 powers. With ``C``, ``S`` and ``R`` the 14-bit cosine and sine of pi/8 and cosine
of pi/4 from the same table, we compute

.. list-table::
   :header-rows: 1

   * - ``m``
     - Real part
     - Imaginary part
   * - 0
     - ``x_re``
     - ``x_im``
   * - 1
     - ``x_re C + x_im S``
     - ``x_im C - x_re S``
   * - 2
     - ``(x_re + x_im) R``
     - ``(x_im - x_re) R``
   * - 3
     - ``x_im C + x_re S``
     - ``x_im S - x_re C``
   * - 4
     - ``x_im``
     - ``-x_re``
   * - 6
     - ``(x_im - x_re) R``
     - ``-(x_re + x_im) R``
   * - 9
     - ``-(x_re C + x_im S)``
     - ``x_re S - x_im C``

The first stage selects the operands and forms ``x_re + x_im`` and ``x_im - x_re``. The second
stage places them, inverted where a term is negative, at the shifts of the signed-digit forms
``C = 3784 = 2^12 - 2^8 - 2^6 + 2^3``, ``S = 1567 = 2^10 + 2^9 + 2^5 - 1`` and
``R = 2896 = 2^11 + 2^10 - 2^8 + 2^6 + 2^4`` (units of 2\ :sup:`-12`), and reduces them in a
carry-save tree. The products are exact, so the result equals the table multiplier's bit for bit.

Number formats
--------------

Inside the transform a sample is two 20-bit two's complement values. Frames enter as follows.

.. list-table::
   :header-rows: 1

   * - Frame
     - Real part
     - Imaginary part
     - Weight of the least significant bit
     - Range
   * - Forward
     - ``I >> 2`` (arithmetic)
     - ``Q >> 2``
     - 2\ :sup:`-13`
     - +-64
   * - Inverse
     - ``I`` times 2\ :sup:`3`
     - minus ``Q`` times 2\ :sup:`3`
     - 2\ :sup:`-18`
     - +-2

Reconstruction sends ``{gain, 4'b0}``, so the two bits dropped from a forward sample are zero.
Inverse frames are computed as the conjugate of the forward transform of the conjugated input,
scaled by 1/2 in every butterfly stage. Forward frames are not scaled.

Arithmetic
----------

Every rule below is exact, and ``model/chest_model/fft.py`` follows it bit for bit.

* Butterfly. With ``a`` the delayed sample and ``b`` the current one, each part gives ``a + b`` and
  ``a - b``. Inverse frames give ``floor((a + b + 1) / 2)`` and ``floor((a - b + 1) / 2)`` instead,
  which is rounding half up.
* Rotation. In stages 2, 4, 6 and 8, ``b`` is replaced by ``(b_im, -b_re)`` when its position
  modulo ``4D`` is at least ``3D``, with ``D`` the stage's delay. The negation is folded into the
  adders and is exact.
* Twiddle exponent. After stage ``2m + 2`` (m = 0, 1, 2), the sample at position ``p`` gets the
  exponent ``k = n3 * e * 4^m``, where ``n3 = p mod (64 >> 2m)``, ``q = (p div (64 >> 2m)) mod 4``
  and ``e`` is ``q`` with its two bits swapped. The largest exponent used is 189.
* Twiddle table. For t = 0 to 32 the octant table holds ``c(t) = floor(4096 cos(2 pi t / 256) + 1/2)``
  and ``s(t) = floor(4096 sin(2 pi t / 256) + 1/2)``, evaluated in IEEE double precision. For
  ``k = 32 r + o`` and ``t = o`` (r even) or ``t = 32 - o`` (r odd), W256\ :sup:`k` is
  ``(c, -s)``, ``(s, -c)``, ``(-s, -c)``, ``(-c, -s)``, ``(-c, s)`` and ``(-s, c)`` for r = 0 to 5.
  Each part is a 14-bit two's complement value in units of 2\ :sup:`-12`, so W256\ :sup:`0` = 1
  and W256\ :sup:`64` = -j are exact. The table equals direct rounding of every W256\ :sup:`k`.
* Twiddle product. The exact products ``P = x_re w_re - x_im w_im`` and ``x_re w_im + x_im w_re``
  are rounded half up to the data scale, ``floor((P + 2^11) / 2^12)``, and wrap to 20 bits.
* Output of inverse frames. The imaginary part is negated and both parts drop the 3 guard bits,
  rounding half up: ``floor((re + 4) / 8)`` and ``floor((4 - im) / 8)``, then saturation to 16 bits.
* Output of forward frames. Both parts are multiplied by 4 and saturate to 16 bits, so the two
  lowest output bits are zero.

Range and precision
-------------------

No internal value wraps for the frames that the block can send.

* Inverse frames. Every input part lies in [-1, 1], so a sample's magnitude is at most
  sqrt(2). A halving butterfly never raises the largest magnitude by more than its rounding, and a
  twiddle raises it by at most 2\ :sup:`-12` relative, so every part stays below 1.415, against a
  limit of 2. The sum ``x_re + x_im`` formed by the multipliers stays below 2.83, against 4 on its
  21 bits.
* Forward frames. Every value inside the transform is a partial sum of the nonzero input samples
  with weights of magnitude at most 1.0005. With at most 20 nonzero bins of 12-bit gains, each part
  stays below 20 sqrt(2) x 1.0005 = 28.3, against a limit of 64, and the sum ``x_re + x_im`` stays
  below 56.6, against 128. Up to 45 full-scale bins would still fit. Only a forward frame outside
  these rules can wrap, and the model wraps it the same way.

The model confirms both bounds on the worst cases we could build: inverse frames of full-scale
square waves at every 5th bin reach 1.414, and 20 full-scale gains aligned in phase at one output
reach 25.8.

The 14-bit twiddles differ from the exact W256\ :sup:`k` by 1.1e-4 rms and 1.6e-4 at most (about
-79 dB). Against a double-precision transform, inverse frames of 240 random estimates up to 0.7 of
full scale come out at 67.8 dB signal to noise, where 24-bit twiddles would give 68.4 dB, so the
output rounding dominates. Forward frames of 20 taps with gains up to 0.05 come out at 56.9 dB,
limited by the output step of 2\ :sup:`-13`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``inv_valid``, ``inv_ready``, ``inv_data[31:0]``
     - in, out, in
     - inverse feed from the intake, I in [31:16] and Q in [15:0]
   * - ``inv_frame_end``, ``inv_tag``
     - in
     - marks the 256th sample of a frame, with the frame's tag valid on that sample
   * - ``fwd_valid``, ``fwd_ready``, ``fwd_data[31:0]``, ``fwd_frame_end``, ``fwd_tag``
     - in, out, in, in, in
     - forward feed from reconstruction, the same rules
   * - ``out_valid``
     - out
     - high for exactly one cycle per output sample of a frame
   * - ``out_index[7:0]``
     - out
     - output position ``p``; the sample is bin ``bitreverse8(p)``
   * - ``out_data[31:0]``
     - out
     - I in [31:16], Q in [15:0], Q1.15
   * - ``out_tag``
     - out
     - the tag of the frame that the sample belongs to
   * - ``out_hold``
     - in
     - registered request from the reorder to stop the output

Every output is a register. A frame is exactly 256 samples, and its tag must be valid on the sample
that carries the frame end.

Feeds and frame order
---------------------

Each feed has a queue of two samples, and its ready depends only on the queue count. A feed may
therefore hand over the first two samples of a frame before the transform has chosen it.

At a frame boundary the transform takes a forward frame if a forward sample is queued, else an
inverse frame if an inverse sample is queued. If neither is queued while a frame is still in the
pipeline, it starts a bubble frame of 256 zeros, which produces no ``out_valid``. With no frame in the
pipeline and none queued, the transform waits at the boundary and starts the next frame in the
cycle after its first sample is accepted. A frame that arrives during a bubble waits for the end of
the bubble, at most 255 cycles.

Stalls
------

The transform stalls as a whole. One registered enable holds every stage, both macros, the twiddle
counters, the output and both queues' read side. Both reasons for a stall are decided a cycle ahead,
from the queue state after the current cycle, so that the enable comes straight from a flop.

* Feed gap. Within a frame, the transform stalls for every cycle in which the frame's feed has no
  queued sample. This applies to both feeds, so reconstruction should send a forward frame without
  gaps.
* Output hold. While ``out_hold`` is high the transform stalls. If ``out_hold`` rises in cycle ``t``,
  at most one more sample appears, in cycle ``t + 1``. The reorder may count on the limit of 3.

A stall never drops or repeats a sample, and ``out_valid`` is low in every cycle that follows a
stalled cycle.

Latency
-------

Without stalls, the first output of a frame (position 0) has ``out_valid`` high 276 cycles after
the cycle in which the frame's first sample was accepted at its feed. The same holds from the last
accepted sample to the last output. Each stall cycle within that span adds one cycle. The 276 cycles
are one for the queue, one for the input register, 255 for the delay lines, 8 for the butterfly
registers, 9 for the twiddle multipliers and 2 for the output.

Frame tags
----------

The transform keeps four frame records. A record is opened with a frame's first sample and takes
the frame's tag with the sample that carries the frame end. Every output sample of the frame shows
that tag on ``out_tag``. A record is closed after the frame's last output, and the transform runs
bubbles until no record is open.

Verification
------------

The unit test in ``tests/unit/fft`` drives random inverse and forward frames through both feeds,
with gaps within and between frames and random ``out_hold`` pulses, and compares every output with
the model. Forward frames carry up to 20 taps, and some carry 20 full-scale gains aligned in phase
at one output bin. It checks the index order, the tags, the forward-first rule, the limit after
``out_hold`` rises and the latency figure above.

Size and timing
---------------

We synthesize the unit alone with Yosys (Han-Carlson adders) and map it to ASAP7 LVT cells at SS,
then repair and time the unplaced netlist in OpenROAD with wire-load parasitics. The clock
uncertainty is raised to 118 ps in that run, so that a path passes only if its logic and wire fit
820 ps after a 72 ps clock-to-output. These are estimates for the first floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
   * - Cells
     - 21,770, of which 4,240 are flops (2,520 in the delay lines of stages 3 to 8)
   * - Cell area
     - 3,510 um\ :sup:`2` after mapping, 4,032 um\ :sup:`2` after repair
   * - Worst slack before repair
     - -244 ps

The worst slack of each register group after repair, against the 820 ps budget, is as follows.

.. list-table::
   :header-rows: 1

   * - Path ending at
     - Slack (ps)
   * - Butterfly output and delay-line input
     - +1.1
   * - Twiddle coefficient registers
     - +19.1
   * - Multiplier stage 1 (data sum, operand select)
     - +112.4
   * - Multiplier stage 2 (Booth rows, carry-save trees, low carry)
     - +47.0
   * - Multiplier stage 3 (final adder)
     - +131.6
   * - Output stage
     - +347.4
