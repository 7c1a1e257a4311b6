Fitter
======

The fitter (``chest_fit``) turns each entry of the association's fit list into a tap for reconstruction. For a track
at bin ``d`` it reads the bin's value for every antenna frame from up to eight occasions of its context's profile
history, estimates the phase advance per occasion (the slope) from the lag-one correlation, and takes each frame's gain
as the mean of the samples de-rotated to the latest occasion, scaled back to a per-subcarrier amplitude. It owns the
sixteen profile macros (``chest_profile_store``) and the track store (``chest_track_store``).

Operation
---------

A fit starts in the first cycle in which ``fit_list_valid`` and ``tap_table_free`` are both high and the offered list
is not the one just fitted (same ``fit_list_occasion`` without ``fit_list_valid`` having dropped since ``fit_done``).
The fitter then reads the occasion's record from ``occasion_table[fit_list_occasion]`` and works through the list in
order. For list position ``i`` it writes one tap table entry (``tap_write`` with ``tap_write_entry = i``, the bin and
eight gains). For a bundled occasion it also writes the track's word to the track store in the same cycle. After the
last entry it sets ``tap_count`` to the list length and pulses ``fit_done`` with ``fit_done_occasion`` in the same
cycle. ``tap_count`` holds until the next ``fit_done``. An empty list gives no tap write.

Each track is read twice from the profile store. Pass A sums the lag-one correlation, and pass B sums the de-rotated
samples once the slope of pass A is known. A pass is 32 read slots of two lanes. Lane 0 reads frames 0 to 3 from the
north macros (antenna half 0) and lane 1 reads frames 4 to 7 from the south macros. Slot ``s`` reads frame ``s / 8``
of the lane's half at ``k = s mod 8`` occasions back, so the eight occasions of one frame follow each other. The passes
of consecutive tracks interleave as A0, A1, B0, A2, B1, ..., A(N-1), B(N-2), B(N-1), which hides the 28 cycles that the slope takes
after the end of its pass A.

Window
~~~~~~

Occasion ``k`` back (``k`` = 0 is the occasion being fitted) is used when ``k < history`` and bit ``k`` of the entry's
presence is set. Its profile sits in ring slot ``(region_slot - k) mod 8`` of ``region_context``. For a non-bundled
occasion (``record.bundled = 0``) we use occasion 0 alone, whatever the record's history and the list's presence say,
so the slope is 0 and the gain is the bin's value times 256/count. A slot that is not used is not read.

A sample is the 32-bit profile value of frame ``f`` at bin ``d``: word address ``{region_context, f[1:0], d[3:0]}`` of
macro ``2 * slot + f[2]``, bits [63:32] when ``d >= 16`` and [31:0] otherwise. I is in [31:16] and Q in [15:0], both
Q1.15.

Arithmetic
----------

Every step below is exact integer arithmetic, and ``model/chest_model/fit.py`` follows it bit for bit. A right shift
``>>`` is arithmetic and rounds toward minus infinity. ``x[k][f]`` is the sample of frame ``f`` at ``k`` occasions back,
``u[k]`` says whether occasion ``k`` is used, and ``n`` is the number of used occasions.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Format
   * - Correlation ``C``
     - sum over the 8 frames and over ``k`` = 1..7 with ``u[k-1]`` and ``u[k]`` of ``x[k-1][f] * conj(x[k][f])``
     - 38-bit signed I and Q, exact
   * - Normalized ``(X, Y)``
     - ``m = (Cr XOR sign(Cr)) OR (Ci XOR sign(Ci))``, ``p`` = index of the top set bit of ``m``,
       ``s = max(0, p - 17)``, ``X = Cr >> s``, ``Y = Ci >> s``
     - 19-bit signed
   * - Slope
     - 0 when ``X = Y = 0``, else the CORDIC angle of ``(X, Y)`` below
     - 16 bits, full turn = 2\ :sup:`16`
   * - Phase of occasion ``k``
     - ``theta[k] = k * slope mod 2^16``, accumulated slot by slot
     - 16 bits
   * - Unit phasor ``U[k]``
     - table look-up of ``theta[k]`` below
     - Q2.14, -16384 to 16384
   * - Gain sum ``G[f]``
     - sum over used ``k`` of ``x[k][f] * U[k]``
     - exact, within 34-bit signed
   * - Mean reciprocal ``M``
     - ``(16384 + n / 2) / n`` truncated, 0 for ``n = 0``
     - 15-bit unsigned
   * - Count reciprocal ``R[f]``
     - ``(65536 + c / 2) / c`` truncated for the frame's count ``c`` = 1..256, 0 for ``c = 0`` and for
       ``f >= record.frames``
     - 17-bit unsigned
   * - Combined reciprocal ``S[f]``
     - ``(R[f] * M + 128) >> 8``
     - 23-bit unsigned, 0 or 2048 to 2\ :sup:`22`
   * - Gain
     - ``((G >> 8) * S + 2^23) >> 24``, saturated to -2048..2047
     - Q1.11 I and Q

The gain rule follows from the formats: ``G`` carries 2\ :sup:`29` per unit, the wanted gain is the mean times 256/c
in Q1.11, so it is ``G / (2^10 * n * c)``, and ``S`` carries 2\ :sup:`22`/(n c). Dropping 8 bits of ``G`` before the
product costs at most a quarter of a gain step (at ``n = c = 1``), and the rounding of ``S`` at most 0.03% of the
gain. A zero ``R`` or ``M`` gives ``S = 0`` and so a zero gain.

The scaler clamps ``G >> 8`` to 25 signed bits before the product. This never changes a gain, because any
nonzero ``S`` is at least 2048, so a clamped value saturates the gain in either case.

CORDIC
~~~~~~

The angle is found by vectoring on 21-bit signed ``x`` and ``y`` with a 16-bit angle ``z``.

* Start: if ``X < 0`` then ``x = -X``, ``y = -Y``, ``z = 32768`` (half a turn), else ``x = X``, ``y = Y``, ``z = 0``.
* Iterations ``i`` = 0 to 13: if ``y >= 0`` then ``x += y >> i``, ``y -= x >> i``, ``z += A[i]``, else
  ``x -= y >> i``, ``y += x >> i``, ``z -= A[i]``, all from the values before the iteration.
* ``A[i] = floor(65536 * atan(2^-i) / (2 pi) + 0.5)``: 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1.
* The slope is ``z mod 2^16``.

Only the angle is used, so the CORDIC gain (about 1.647) is not compensated. It stays inside the 21-bit range, since
the normalized input is below 2\ :sup:`18` in each part. The residual after 14 iterations and the table rounding keep
the angle within about 6 units of 65,536 (0.03 degrees) of the exact angle of ``(X, Y)``.

Sine table
~~~~~~~~~~

The phase is rounded to a 1024th of a turn: ``step = ((theta + 32) >> 6) mod 1024``, quadrant ``q = step[9:8]``,
index ``j = step[7:0]``. The table holds 129 entries of the first octant, ``T[m] = (floor(16384 cos(m pi / 512) + 0.5),
floor(16384 sin(m pi / 512) + 0.5))`` for ``m`` = 0..128. For ``j <= 128`` we take ``(c, s) = T[j]``, and for
``j > 128`` we take ``T[256 - j]`` with cosine and sine swapped. The quadrant then gives ``U = (c, s)``, ``(-s, c)``,
``(-c, -s)`` or ``(s, -c)`` for ``q`` = 0 to 3.

Both tables are case statements in the RTL (``chest_fit_sine_table`` and ``chest_fit_count_reciprocal``), written out
from ``fit.SINE_TABLE`` and ``fit.COUNT_RECIPROCAL``. The unit test compares every entry of the two RTL files with the
model.

A phase rounded to a 1024th of a turn is off by at most 0.18 degrees, which moves a de-rotated sample by about 0.3% of
its amplitude at most. The phasor at ``theta = 0`` is exactly 16384, so a one-occasion fit returns the bin value times
256/c with only the final rounding.

Pipeline and cycle budget
-------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Registers
   * - Read request, write priority, ring slot and address
     - 1 (row request, one per profile row)
   * - Macro read
     - macro output
   * - Channel level: macro of the pair, word half
     - 1 (one per pair of slots and row)
   * - Row half level: pair select
     - 1 (one per row)
   * - Fitter level
     - 1 (one per lane)
   * - Lane: operand select and pre-addition, partial products, term compression, lower accumulate, upper
       accumulate
     - 5
   * - Phasor: phase delay (2), octant fold, table, quadrant
     - 5, in step with the read
   * - Pass A end: lane sum, normalization shift, shifted value, start, 14 iterations
     - 18
   * - Pass B end, for each of the four gains of an antenna: scaler operands, partial products, carry save,
       product, saturation into the tap register
     - 5, one gain a cycle

A lane forms each complex product from three real products. With ``a`` the first operand and ``b`` the second,
``m1 = br (ar + ai)``, ``m2 = ar (br - bi)`` and ``m3 = ai (br + bi)`` give the de-rotated term as ``m1 - m3`` and
``m1 - m2``. The correlation takes ``a`` times the conjugate of ``b``, which only exchanges the two pre-sums of ``b``
between ``m2`` and ``m3``. Each 16 x 17 product is split into six partial products of at most 16 bits, the 16-bit
operand at bit 8 and the 17-bit operand at bits 6 and 12, and all of them are registered. The term stage reduces the
twelve partial products of ``m1 - m3``, and those of ``m1 - m2``, to a sum and a carry vector each. A subtracted
partial product enters inverted, with the missing ones added as a constant. The accumulator adds bits 17:0 of both
vectors in one cycle and bits 36:18, with the carry of the lower part, in the next. The lane sum is read once both
parts of a term are in. A slot that adds nothing has its multiplicands cleared, so its products are zero. A lane
keeps every bit, so the sums are exact.

No carry ripples through a whole wide sum in one cycle. The two-lane correlation, the scaler product and the CORDIC
steps use a carry-select adder (``chest_fit_adder``), the lane accumulators are split over two cycles, and sums of
many operands first pass carry-save levels (``chest_fit_compress``).

The scaler has one 25 x 24 multiplier, split into eighteen partial products of at most 14 bits: the first operand
at bits 9 and 18 and the second every 4 bits. The carry-save stage reduces them, with the rounding constant, to two
vectors, and the product stage adds these. At the start of each antenna of a pass B it forms the combined reciprocals
of the antenna's two frames (lane 0 and lane 1), and at the antenna's end it scales lane 0 I, lane 0 Q, lane 1 I and
lane 1 Q in four consecutive cycles. The end of an antenna always has the multiplier first, and a reciprocal product
waits for it. The next antenna's reciprocals can then never overwrite one that is still to be read. A combined
reciprocal is loaded from the product adder beside the product register, so it is ready four cycles after its
request, in time for the antenna's end. The count reciprocals of the eight frames are looked up from the occasion
record one a cycle after the start and kept for the whole fit, since the record stays stable until the forward
frames are done.

Macro read data pass one 4-to-1 select (macro of the pair and word half) before the channel
register. Both lanes read the same ring slot, so a detector write to that slot, in either half, holds the read for a
cycle and both lanes wait together. The detector's write is never delayed.

Counting from the cycle in which the fit starts, ``fit_done`` is high in the cycle given below, plus one cycle for each
cycle in which a detector write held a read.

.. list-table::
   :header-rows: 1

   * - List length N
     - Cycle of ``fit_done``
     - Limit (64 a track plus 64)
   * - 0
     - 6
     - 64
   * - 1
     - 117
     - 128
   * - 2 to 20
     - 64 N + 25
     - 64 N + 64

A single track waits for its own slope between its passes, which is why it takes 117 cycles rather than 89.
The fit time does not depend on history or presence, since every pass runs its 32 slots.

Track store and readout
-----------------------

Word ``context * TRACKS + track`` of the track store holds one track of one context, in the layout of ``chest_pkg``:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid, always 1 in a written word
   * - 5:1
     - delay (the list's bin)
   * - 13:6
     - presence from the fit list, bit 6 for the latest occasion
   * - 29:14
     - slope
   * - 30 + 24 f + 23 : 30 + 24 f
     - gain of frame ``f``, I in the upper 12 bits and Q in the lower 12
   * - 255:222
     - zero

The word is registered in the track store with the write request and reaches the macro in the next cycle, so the
macro's data pins are driven from flops beside it. With more than 64 words (``TRACKS`` above 16) words 64 and up go
to a second macro. A flop per word records whether the
word was written since reset or since its context's last ``track_clear_valid``. A readout of a word without that flag,
or of a word number at or above ``CONTEXTS * TRACKS``, returns 0.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``track_read_valid``
     - in
     - request, held until ``track_read_done``
   * - ``track_read_word``, ``track_read_chunk``
     - in
     - word and 32-bit part ``j`` (bits 32 j + 31 : 32 j), stable with the request
   * - ``track_read_done``
     - out
     - one-cycle pulse with the data, 3 cycles after the request is taken
   * - ``track_read_data``
     - out
     - the part, held until the next readout

A request is taken in a cycle without a fitter write, without a readout in progress and without ``track_read_done``, so a
request lowered in the cycle after ``track_read_done`` is never taken twice. A readout taken before a fitter write to
the same word returns the old word. A clear and a write to one word in the same cycle leave it cleared.

Open cases
----------

* The fit assumes that a context's bundled occasions are evenly spaced in time. No occasion time is stored, so an
  unscheduled or rejected occasion between two bundled ones bends the fitted slope.
* A track whose bin moved inside the gate is fitted at its latest bin in the older occasions too, so older samples of a
  moving path are read a bin or two away from its peak.
* The correlation sums all eight frames. Every bundled occasion has eight frames (a shorter one is a mismatch and so
  not bundled), and a non-bundled fit uses no pairs, so no unwritten frame enters a slope.
* A track that misses an occasion or retires keeps the word of its last fit, valid and with the presence of that fit,
  until its context is cleared.
