Detector
========

The detector (``chest_detect``) takes the inverse frames of each occasion from the transform output. It writes the
32-bin delay window of every frame to the profile store, sums the window power across the occasion's frames, estimates
the noise floor outside the window, and at the end of the occasion offers the strongest local maxima that stand above
the threshold, less those that lie under the sidelobes of a stronger tap, as the tap list for association. It never
stalls the transform.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``in_valid``, ``in_index[7:0]``, ``in_data[31:0]``, ``in_tag``
     - in
     - transform output; position ``p`` carries bin ``bitreverse8(p)``, and the frame's tag is valid with every sample
   * - ``occasion_table``
     - in
     - the detector reads ``occasion_table[occasion].threshold`` at the end of each occasion
   * - ``occasion_complete``
     - in
     - not used
   * - ``profile_write_valid``, ``profile_write_slot[2:0]``, ``profile_write_half``, ``profile_write_address[7:0]``,
       ``profile_write_data[63:0]``
     - out
     - one profile store write per cycle at most; it cannot be refused
   * - ``taps_valid``, ``taps_occasion[1:0]``, ``taps_count``, ``taps_bin[TRACKS]``
     - out
     - tap list of one occasion, held from registers while ``taps_valid`` is high
   * - ``taps_release``
     - in
     - one-cycle pulse from association that frees the tap list

Every output comes from a register. Samples with ``in_tag.forward = 1`` are ignored, whatever ``in_valid`` says. The
detector takes every sample in the cycle that ``in_valid`` is high, and gaps may fall anywhere in a frame.

Frames and samples
------------------

A frame is the 256 samples with one tag, in position order 0 to 255. The occasion's frames are numbered by
``in_tag.frame`` and its last frame has ``in_tag.last_frame`` set. A frame with ``count = 0`` is an end-of-occasion
marker. It writes nothing to the profile store and adds nothing to any sum, but its last sample may end the occasion.

We classify each sample by its bin ``b``.

* Window: ``b < 32``. These arrive at positions ``p`` with ``p[2:0] = 0``, and bin ``b + 16`` comes eight positions
  after bin ``b``.
* Noise: ``32 + g <= b < 256 - g``, for frames with ``count > 0``. The guard ``g`` is ``min(ceil(256/n), 96)`` with
  ``n`` the count of frame 0, and 96 when ``n = 0``. The guard is fixed at the first sample of frame 0 and holds for
  the whole occasion, whatever the counts of the later frames.
* Other bins, the guard bands included, are not used.

Profile writes
--------------

For every frame with ``count > 0`` the detector writes 16 words, one when each bin ``b + 16`` (``b`` = 0..15) arrives.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``profile_write_slot``
     - ``in_tag.region_slot``
   * - ``profile_write_half``
     - ``in_tag.frame[2]``
   * - ``profile_write_address``
     - ``{in_tag.region_context, in_tag.frame[1:0], b[3:0]}``
   * - ``profile_write_data``
     - sample of bin ``b + 16`` in [63:32], sample of bin ``b`` in [31:0]

The words of a frame come in the order of their positions, so ``b`` runs 0, 8, 4, 12, 2, 10, 6, 14, 1, 9, 5, 13, 3,
11, 7, 15. ``profile_write_valid`` is high two cycles after the cycle in which bin ``b + 16`` is on ``in_data``, for
one cycle. Writes of one frame are at least 16 cycles apart.

Sums
----

The power of a sample is ``I^2 + Q^2`` of its two Q1.15 parts, an unsigned integer of at most 2^31. Every sum is
exact.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Rule
     - Width
   * - ``P[b]``, ``b`` = 0..31
     - sum of the power of bin ``b`` over the occasion's frames with ``count > 0``
     - 35 bits unsigned
   * - ``S``
     - sum of the power of the noise samples of those frames
     - 42 bits unsigned
   * - ``K``
     - number of noise bins in one frame, ``224 - 2g`` (counted in frame 0)
     - 11 bits unsigned
   * - threshold
     - ``occasion_table[occasion].threshold``, unsigned 4.4
     - 8 bits

Frame 0 of an occasion starts every sum afresh. The occasion ends with the last sample (position 255) of the frame
that carries ``last_frame``.

Taps
----

At the end of the occasion the detector works on a copy of the sums, so the next occasion's frames may follow right
after the last one without a gap.

1. Candidates are the local maxima of ``P``: bin ``b`` is a candidate when ``b = 0`` or ``P[b] > P[b-1]``, and
   ``b = 31`` or ``P[b] >= P[b+1]``. Two candidates are never adjacent, so there are at most 16.
2. A candidate passes the threshold when ``P[b] * K * 16 > threshold * S``. With ``K = 0`` nothing passes.
3. The ``TRACKS`` strongest candidates that pass are put in order of falling ``P``. Equal powers keep the lower bin
   first.
4. These candidates are taken in that order. Each one is kept unless a tap kept before it drops it by the sidelobe
   rule below. The kept taps, in the order kept, form the tap list.

``taps_count`` is the list length, 0 to ``TRACKS``. ``taps_bin[0]`` is the strongest tap, and the entries from
``taps_count`` up are 0. The hardware applies the threshold in the form ``P[b] > floor(threshold * S / (16 * K))``,
which is the same test for integers. The quotient takes one division per occasion. It saturates at 36 bits, which
changes no result because no window power reaches 2^35.

Sidelobe rule
-------------

The delay response of one path of ``n`` estimates is a Dirichlet kernel. At ``m`` bins from the path its power is at
most ``1/(n sin(pi m/256))^2`` times the power at the path, and its sidelobes are local maxima that would pass the
threshold. We take a candidate that lies below this envelope of a stronger kept tap, less a margin, as a sidelobe, and
compare powers as levels on a logarithmic scale, so the test needs no multiplier.

* The level ``L(x)`` of an unsigned integer ``x`` counts eighths of an octave. It is ``8 * floor(log2 x)`` plus the
  three bits just below the leading one of ``x``, read with zeros below bit 0, and ``L(0) = 0``.
* ``n`` is the count of frame 0, and ``n = 0`` acts as ``n = 1``.
* The shift at distance ``m`` is ``k(m) = max(0, 2 * L(n) - 12 + E(m))``, where ``E(m)`` is
  ``16 * log2(sin(pi m/256))`` rounded to the nearest integer and listed below.
* Kept tap ``s`` drops candidate ``c`` when ``L(P[c]) + k(|c - s|) < L(P[s])``.

The sum ``2 * L(n) + E(m)`` is the envelope's attenuation in eighths of an octave, low by at most about 1.4 because
``L`` rounds down. The margin of 12 eighths (4.5 dB) covers a path between two bins, whose peak bin is up to 3.9 dB
below the path, and the noise. Within the main lobe the shift is 0, so a weaker candidate there is always dropped.

.. list-table:: Envelope table
   :header-rows: 1

   * - ``m``
     - ``E(m)``
     - ``m``
     - ``E(m)``
     - ``m``
     - ``E(m)``
     - ``m``
     - ``E(m)``
   * - 1
     - -102
     - 9
     - -51
     - 17
     - -36
     - 25
     - -28
   * - 2
     - -86
     - 10
     - -48
     - 18
     - -35
     - 26
     - -27
   * - 3
     - -76
     - 11
     - -46
     - 19
     - -34
     - 27
     - -26
   * - 4
     - -70
     - 12
     - -44
     - 20
     - -33
     - 28
     - -25
   * - 5
     - -64
     - 13
     - -42
     - 21
     - -32
     - 29
     - -24
   * - 6
     - -60
     - 14
     - -41
     - 22
     - -31
     - 30
     - -24
   * - 7
     - -57
     - 15
     - -39
     - 23
     - -30
     - 31
     - -23
   * - 8
     - -54
     - 16
     - -38
     - 24
     - -29
     -
     -

The sorter keeps ``TRACKS`` candidates, as the tap list does. A candidate beyond them is not taken up when sidelobes
are dropped, so the list can hold fewer than ``TRACKS`` taps although more candidates passed. This needs more than
``TRACKS`` local maxima above the threshold, and on the model's channels it changes no result. After the candidate
scan the detector walks the sorter from its head and compares the candidate with one kept tap a cycle.

Tap list handshake
------------------

``taps_valid`` rises with a new list and stays high, with every tap output unchanged, until association pulses
``taps_release`` for one cycle. ``taps_valid`` then falls in the next cycle, and stays low for at least that one cycle
before a waiting list is shown. ``taps_release`` while ``taps_valid`` is low has no effect, and a release held high
for more than one cycle would also release the next list.

The detector keeps up to three occasions at different stages.

* The shown tap list.
* One finished result waiting behind it in the sorter. It is shown in the second cycle after the release.
* One copy of the sums waiting for the sorter. Its processing starts once the waiting result has moved on.

The admission rules start the inverse frames of occasion ``k`` only after the forward frames of occasion ``k - 2``
have been issued, and those follow the release of ``k - 2``'s tap list. At most the tap list of ``k - 1`` can then be
held when occasion ``k`` ends, so the copy of the sums is always free. If an occasion ended while the copy was still
taken, which the admission rules exclude, its sums would be dropped and it would produce no tap list.

Latency
-------

With the tap list free and no occasion in processing, ``taps_valid`` rises ``72 + W`` cycles after the cycle in which
the last sample of the occasion is on ``in_data``. The parts are seven cycles through the input register and the sum
pipeline, one to take the copy and start, 26 before the candidate scan, 32 for the scan, four for the last candidate
to settle in the sorter, the sidelobe walk of ``W`` cycles, and two to end the run and load the tap list. The division
takes the first 28 cycles after the start, so its quotient is ready when the first candidate is tested.

The walk takes ``j + 2`` cycles for each candidate that passes the threshold, with ``j`` the taps kept before it, and
two cycles when none passes. A single tap gives a latency of 74 cycles. The longest walk keeps all ``TRACKS``
candidates and takes ``TRACKS * (TRACKS + 3) / 2`` cycles, which is 90 at 12 tracks and a latency of 162 cycles.

A list held behind a shown one is shown in the second cycle after the release. A copy of the sums waiting behind both
is then processed, and its result is ready ``66 + W`` cycles after the release.

Resolution
----------

An occasion with ``n`` estimates per antenna resolves delays of about ``256/n`` bins. Paths closer than that merge into
one peak and give one tap. One path spreads over about ``256/n`` bins, about 43 bins at 1 PRB (``n`` = 6). The local
maximum rule keeps such a path from taking several taps, and the guard of ``ceil(256/n)`` bins, capped at 96, keeps its
lobe out of the noise floor.

The sidelobes of one strong path are local maxima too, about 13 dB down at ``1.5 * 256/n`` bins at 4 to 8 PRBs, and
about 24 dB down at every bin near an on-grid path at 40 PRBs. The sidelobe rule keeps them out of the tap list. In the
model's report, one on-grid path at 20 dB SNR is rebuilt with an error of -42.6, -47.0 and -50.1 dB at 4, 8 and 40
PRBs with the rule, against -11.8, -11.5 and -21.8 dB without it. On the channels with several paths the error grows
by 0.3 dB at most (three paths at 4 PRBs and 10 dB SNR) and falls by up to 2.7 dB.

Reset
-----

``rst_n`` clears the pipeline, the copy and sorter state and the tap list, whose outputs read 0. An occasion cut by a
reset gives no tap list. After reset the detector expects frame 0 of a new occasion, since the transform and intake
are reset with it.

Verification
------------

The unit test in ``tests/unit/detect`` runs the model on random occasions and compares every profile write and every
tap list with the RTL. Occasions mix inverse frames of multipath responses through the transform model with random,
small-valued, full-scale and all-zero frames, frames of 16 local maxima, and frames that put a peak exactly on the
threshold. A quarter of the occasions hold one strong path at 1, 4, 8 or 40 PRBs, on a bin or between bins and
sometimes with a weaker second path. The sidelobe rule changes the tap list in about 40% of all occasions. Counts
range from 1 to 256, frame counts within an occasion may differ, and some occasions end with a marker. The driver adds
forward frames, gaps within and between frames, back-to-back occasions and long holds of the tap list, and it starts
occasion ``k`` only after the release of ``k - 2`` as the admission rules do. A four-state run in Icarus checks that no
control output is unknown after reset and measures the 74-cycle latency of a single tap.

Frames of 16 local maxima overfill the sorter, and some of them keep all ``TRACKS`` candidates, the longest walk.
Reset in mid-traffic is left to the block testbench.
