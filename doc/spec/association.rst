Association
===========

The association unit (``chest_assoc``) matches the taps that the detector found in a bundled occasion with the tracks
that the occasion's context carried from earlier occasions. It takes one tap a cycle, strongest first, and hands the
fitter a list of the tracks present in this occasion. The track registers of all four contexts are flops in the unit,
so a track store word is never read as state.

Track registers
---------------

Every context has ``TRACKS`` tracks. Each bank sits behind two clock gates, one for the valid bits and one for delay and
presence, and is written once per association.

.. list-table::
   :header-rows: 1

   * - Field
     - Width
     - Reset
     - Meaning
   * - valid
     - 1
     - 0
     - the track holds a path
   * - delay
     - 5
     - none
     - delay bin of the path, read only while valid
   * - presence
     - 8
     - none
     - bit 0 is the latest occasion, bit 7 the oldest; read only while valid

Reset and ``track_clear_valid`` clear the valid bits of a context. Delay and presence keep their values and are not
read again until the track is written.

Rules of a bundled occasion
---------------------------

The unit copies the context's tracks into working registers when it takes the tap list. The rules below work on that
copy, and the copy is written back to the context's bank at the end.

#. **Claim loop.** Taps are taken in list order, one a cycle. A tap claims the valid track, not yet taken in this
   occasion, whose delay is nearest to the tap's bin, provided the distance is at most the gate (``occasion_t.gate``).
   Equal distances go to the lower track index.
#. **Open.** A tap that finds no such track opens the lowest-index invalid track not yet taken in this occasion. If
   there is none, the tap stays unclaimed.
#. **Second pass.** After the loop, the unclaimed taps are taken again in list order. Each replaces the valid track,
   not taken in this occasion, with the fewest ones in ``presence[6:0]``, that is in the history the track would keep
   after this occasion's update. Ties go to the lower index. When no such track is left, the tap is dropped.
#. **Update.** A claimed track gets ``presence = {presence[6:0], 1}``. An opened or replaced track gets
   ``presence = 1``. In all three cases the delay becomes the tap's bin and the track is valid. A valid track that was
   not taken gets ``presence = {presence[6:0], 0}`` and retires (valid cleared) when that is zero.

The fit list holds one entry for every tap that ended with a track, in list order: the track index, the tap's bin and
the presence after the update. ``fit_list_count`` gives the number of entries, which is at most ``taps_count``.

A non-bundled occasion, including a mismatched one, leaves every track untouched. Its fit list is the tap list itself,
with the tap index as track and a presence of 1.

The gate of each track is computed in one place (the function ``track_gate``). Revision B narrows it to the smaller
of one bin and the programmed gate for a track that missed the latest occasion (``presence[0] = 0``) while the
register bit ASSOC_CTRL[4] is set. The unit reads that bit from the register unit directly, each cycle in which it
prepares the gate flags for the next tap, so the bit is not part of the occasion record. Tap t therefore uses the value
of cycle 1 + t (see the timing below). The change is confined to that function and the one new input. In revision A
the function returns the programmed gate.

Handshake and cycle timing
--------------------------

The unit is idle while ``fit_list_valid`` is low. It takes the tap list in the first idle cycle in which ``taps_valid``
is high, called cycle 0 below. It reads the occasion record ``occasion_table[taps_occasion]`` in that cycle only, and
reads ``taps_count`` in that cycle too, and ``taps_bin`` until it releases the list. ``fit_list_valid`` rises together with a one-cycle
``taps_release`` pulse and falls in the cycle after ``fit_done``. The unit takes the next tap list from the cycle after
that, so a list waiting in the detector starts one cycle after ``fit_done``.

For a tap list of ``n`` taps, the claim trace is as follows. The trace is the per-cycle record (cycle, tap, track,
kind) that the reference model emits and the unit test compares.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bundled occasion
     - Non-bundled occasion
   * - 0
     - take the tap list, copy the context's tracks
     - take the tap list
   * - 1
     - order bits of tap 0
     - fit list entry of tap 0
   * - 2 + t, t < n
     - claim or open of tap t
     - fit list entry of tap 1 + t, up to tap n - 1
   * - 2 + n + t, t < n
     - replace of tap t, fit list entry of tap t
     -
   * - 2n + 2
     - write back the context's tracks
     -
   * - 2n + 3 (bundled), n + 1 (non-bundled)
     - ``fit_list_valid`` high, ``taps_release`` pulse
     - same

A claim or an open therefore appears at cycle 2 + t, and a replace at cycle 2 + n + t. An association of 12 taps takes
27 cycles and one of 20 taps 43. The model gives these cycles in ``loop_cycle``, ``replace_cycle`` and
``fit_list_cycle``.

Closure of the loop
-------------------

Each claim must mark its track as taken before the next tap chooses, and one tap a cycle is what the occasion schedule
allows, so the loop from the taken mask back to itself is one cycle by construction. Written as a masked minimum, it is
a tree of compare-select levels over the distances of the free tracks in the gate, and it does not fit in a cycle.

We keep that form as ``formal/chest_assoc_plain.sv``, the model's twin, and restructure the unit as follows.

* A cycle ahead, and independent of the mask, the unit computes each track's gate flag for the next tap and the
  pairwise order bits, ``before(i, j)`` for ``i < j`` meaning that distance ``i`` is at most distance ``j``. This is
  ``TRACKS(TRACKS-1)/2`` comparators, 66 at 12 tracks.
* The loop is then a one-hot select, ``claim_i = c_i`` and, for every ``j`` other than ``i``, ``(not c_j or
  before(i, j))``, where ``c_i`` is the gate flag of a valid free track. The open choice is a priority select over the
  free invalid tracks. Both end in the mask update.
* In the last cycle of the loop the same registers are loaded with the presence order of the second pass, so the
  replace step uses the same select.
* The bin of the next tap is read a cycle ahead of the order bits, and the context's tracks are copied at the start, so
  the order bits start from local flops and no context or tap multiplexer lies in the loop.

We measured both forms after synthesis (Yosys with ``abc -D 1017``, ASAP7 LVT cells, the kit's don't-use list) and a
global placement of the unit alone with buffering by ``repair_design``. The figures are data arrival times at the slow
corner (SS, 0.63 V, 100 C), with an ideal clock, 30 ps of uncertainty and no timing repair. They include the
clock-to-output of the launching flop.

.. list-table::
   :header-rows: 1

   * - Form
     - ``TRACKS``
     - Loop, taken mask to taken mask
     - Order bits, into the registers
     - Cells
   * - masked minimum
     - 12
     - 1,136 ps (slack -169 ps)
     -
     - 5,053
   * - one-hot select
     - 12
     - 632 ps (slack +339 ps)
     - 784 ps (slack +196 ps)
     - 5,638
   * - masked minimum
     - 20
     - 1,432 ps (slack -461 ps)
     -
     - 8,403
   * - one-hot select
     - 20
     - 691 ps (slack +280 ps)
     - 929 ps (slack +38 ps)
     - 10,334

These are estimates from an isolated placement. The unit's own placement region in the block decides the final
figures.

Verification
------------

The unit test in ``tests/unit/assoc`` plays random tap lists and a realistic sequence through both forms and compares
the claim trace, the fit list, the release cycle, the start cycle and the track registers with the model, cycle for
cycle. The realistic sequence has four contexts whose paths drift by a bin, appear and vanish, a context reset, full
tracks, non-bundled occasions and a jump of the whole profile beyond the gate. The test also reads tap-list files with
lines ``occasion CONTEXT BUNDLED GATE BIN...``, ``clear CONTEXT`` and ``narrow ENABLE``.

With ``--revision B`` the test builds the patched copy of the unit that ``make revb-rtl`` writes and drives the enable
on its own port. The same scripts then set and clear the enable, and some invert it in a chosen cycle of an
association, so that the model applies the new value from the tap that reads it first. A third script puts missed
tracks at distances 0 to 3 under gates 0 to 3, with the enable set and clear, and inverts it before each tap of one
association in turn.

The equivalence of the two forms is proved in ``formal/`` at the design's 12 tracks (``make proof``, which runs
``formal/run_proof_full.sh``). A single induction over both forms did not finish at 12 tracks, so the proof is made of
three lemmas.

* The restructured form's registered gate flags and pairwise order bits equal what they were computed from, the tap
  and track registers. This is an induction on that form alone, one run per track.
* In every state in which both forms agree and the first lemma holds, their claim, open and replace events and the
  selected index are equal. Each claim bit is its own run.
* From reset, both forms agree in state and outputs, assuming the first lemma in the current cycle and the second in
  the cycle before, so the argument is not circular.

The proof models the bank's clock gates as write enables (``formal/assoc_bank_enable.sv``), which both forms share.
It covers functional mode and tap counts up to ``TRACKS``. Revision B is not in it, because the plain form has no
revision B twin. Run times and the results at 4, 8 and 20 tracks are in :doc:`../association_closure`. The earlier
single induction (``assoc_equiv.sby``, ``formal/run_proof.sh``) still passes at 4 and 8 tracks.
