Association loop closure
========================

The association unit (``chest_assoc``) takes the taps of a bundled occasion one a cycle, strongest first. Each tap
claims the nearest valid track of its context that no earlier tap of the occasion has taken, provided the distance is
within the gate. The claim loop runs from the taken mask (``taken_q``) through the choice of the next track back to
the taken mask, in one cycle of clk_core (1,017.25 ps). This note gives chip integration the loop's structure, its
placement region, the evidence that the restructured loop claims exactly as the reference model does, and its routed
slack. The rules of association are in the specification, section Association.

Why the loop stays one cycle
----------------------------

The loop stays in one cycle for two reasons.

- Each claim must mark its track as taken before the next tap chooses. The nearest free track of a tap depends on
  every claim before it, so the choice cannot start before the previous one has ended.
- The unit takes one tap a cycle (the specification, section Association), and an association of 12 taps takes 27
  cycles from the start to the fit list (section Association, Handshake and cycle timing). The model's claim trace
  has the same cycles, and the unit test holds the unit to them.

Written as a masked minimum, the loop is a tree of compare-select levels over the distances of the free tracks in the
gate. By the estimates of an isolated placement that form misses the cycle at 12 and 20 tracks (the run record
"Association loop, plain and restructured"), so the unit was restructured before the first placement of the block.

Structure
---------

The restructured unit takes everything that does not depend on the taken mask out of the loop and computes it a cycle
ahead, from registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - Logic
   * - Start of the occasion
     - working copy of the context's tracks (``track_valid``, ``track_delay``, ``track_presence``)
     - one read of the context's bank, so no context multiplexer lies in the loop
   * - One cycle ahead
     - bin of the next tap (``bin_ahead_q``), gate flags (``candidate_q``), order bits (``before_q``)
     - the distance of every track from the next tap's bin, its gate flag, and one comparator for each pair of
       tracks (66 at 12 tracks). In the last cycle of the loop the order bits are loaded with the presence order of
       the second pass instead.
   * - Loop
     - taken mask (``taken_q``)
     - a one-hot select, ``claim_i = c_i`` and, for every ``j`` other than ``i``, ``(not c_j or before(i, j))``,
       where ``c_i`` is the gate flag of a valid track not yet taken; a priority select of the lowest free invalid
       track for an open; the mask update

The loop then holds only the select and the mask update, against the 820 ps that the timing budget leaves for logic
and wire between flops (the specification, section Timing budget). After placement of the block the unit's worst
path ran from the tap counter (``tap_q``) to the track index kept for each tap (``tap_track_q``) with 160.6 ps of
slack, the least of any path into the unit (the run record "Placement at 12 tracks", section Placed timing).

Revision B changes only the gate flag of a track that missed the latest occasion. That term sits in the logic a cycle
ahead, in front of ``candidate_q``, so the loop itself is the same in both revisions.

Placement region
----------------

The unit keeps its hierarchy in synthesis and is placed in an exclusive region east of the track store, across the
middle band (the specification, section Floorplan, Association region). The region is sized so that the unit's
synthesized cells fill 55% of it, it keeps 2.16 um from the macros, and it carries a density cap of 60%. Buffers
that the placer and the repairs insert under the unit join the region's group after global placement, before each
legalization and after global route.

The figures below come from the flow logs of the run in the record "Rebuilt grid and scan output buffers at 12 tracks".

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Region
     - 17.23 x 101.52 um, lower left corner at (153.36, 45.36) um
   * - Synthesized cells in the region
     - 6,616 cells, 960 um2, 54.9% of the region
   * - Fill after global placement
     - 55.5%, with 126 buffers joined late
   * - Fill after the clock tree and its repair
     - 55.8%, with 33 more buffers joined late
   * - Fill after global route
     - 55.8%, with 1 more buffer joined late

About 770 um2 of the region stays free, and the revision B change goes there. Every cell of the unit, including the
buffers added after the tree, must stay in the region, and the floorplan check holds the placed database to that.

Claim trace
-----------

The association unit test (``python3 tests/unit/assoc/run.py``) plays tap lists through both forms of the unit and
compares, cycle for cycle, the claim trace (cycle, tap, track, kind), the fit list, the release and start cycles and
the track registers with the reference model. The tap lists are random, a realistic sequence of four contexts whose
paths drift, appear and vanish, and a sequence for the narrow gate enable. It was run at commit 11d1e27 with 12
tracks.

.. list-table::
   :header-rows: 1

   * - Form
     - Tap lists
     - Associations
     - Claim events
     - Result
   * - plain
     - random
     - 3,000
     - 16,976
     - pass
   * - plain
     - realistic
     - 252
     - 1,197
     - pass
   * - plain
     - narrow
     - 138
     - 544
     - pass
   * - restructured
     - random
     - 3,000
     - 16,976
     - pass
   * - restructured
     - realistic
     - 252
     - 1,197
     - pass
   * - restructured
     - narrow
     - 138
     - 544
     - pass

The testbench can also be built to compare the claim trace of its runs, the sustained workload included, with the
model for either form. Its results are not part of this note.

Proof of the restructuring
--------------------------

The restructured form is proved equal to the plain masked-minimum form at 12 tracks, the design's setting, by
``make proof``. Both forms start from reset and take the same inputs, with the scan enable low, tap counts up to
``TRACKS`` and the bank's clock gates modelled as write enables. In every cycle after reset both give the same
outputs and the same claim, open and replace events, and the registers that the outputs depend on agree.

A single induction over both forms did not finish at 12 tracks, so the proof is made of three lemmas.

- The order registers of the restructured form agree with the tap and track registers that they were computed from,
  in every reachable state. This is proved on the restructured form alone, by induction, one track a run.
- Where both forms agree in state and the order registers agree, both forms take the same claim, open and replace
  events in that cycle. This is proved with every register left free, so it covers every state. The claim vector is
  checked one bit a run.
- Both forms agree in state and outputs in every cycle, given the first lemma in that cycle and equal events in the
  cycle before. This is proved by induction.

Equal events in a cycle follow from the first two lemmas and the state of that cycle, and the third lemma takes them
only for the cycle before, so the argument does not go round in a circle. The run record "Association loop, plain
and restructured" gives the argument in full and the run times.

.. list-table::
   :header-rows: 1

   * - Lemma
     - Result at 12 tracks
     - Run time
   * - order registers, one run a track
     - proved, 12 inductions of depth 2
     - 1 to 8 s each
   * - claim events, each claim bit, ``claim_hit``, open, replace and select index
     - proved, 17 runs
     - 2 to 23 s each
   * - state and outputs
     - proved, induction of depth 1
     - 12 s

``make proof`` takes 1 min 38 s on three cores. The same lemmas pass at 4 and 8 tracks. At 20 tracks, the top of
the accepted range, the order registers and the claim events pass, but the state lemma did not finish within its
30 minutes, so the proof is complete at 4, 8 and 12 tracks only. The proof covers revision A. The revision B patch
changes the restructured form's gate term, and the plain form has no revision B counterpart, so revision B's
association is not proved against it.

Routed slack
------------

The slacks below are the worst setup slack at SS with extracted parasitics, from the sign-off runs of the databases
that are handed over: revision A laid out by ``make signoff`` at commit 626159b and revision B by ``make signoff-b``
at commit 5dd250d on that database. The claim loop comes from ``make paths`` and ``make revb-paths``, and every other
figure from the endpoint slacks of each run's timing in mode func at SS.

.. list-table::
   :header-rows: 1

   * - Path
     - Revision A, routed slack at SS
     - Revision B, routed slack at SS
   * - Claim loop, ``taken_q`` to ``taken_q``
     - +233.0 ps (``taken_q[3]`` to ``taken_q[11]``)
     - +234.9 ps (``taken_q[3]`` to ``taken_q[11]``)
   * - Gate flags, into ``candidate_q``
     - +203.8 ps (``candidate_q[8]``, from ``bin_ahead_q[0]``)
     - +109.2 ps (``candidate_q[2]``, from ``state[2]``)
   * - Order bits, into ``before_q``
     - +123.9 ps (``before_q[60]``, from ``bin_ahead_q[0]``)
     - +120.8 ps (``before_q[60]``, from ``bin_ahead_q[0]``)
   * - Worst path ending in ``u_assoc``
     - +29.6 ps (``u_assoc/track_presence[60]``, from the detector)
     - +33.3 ps (``u_assoc/track_presence[60]``, from the detector)

In revision A the worst claim-loop path runs through a hold buffer (``hold23166``, 159 ps at SS) that the flow's hold
repair put after ``taken_q[3]``, and it still keeps 233 ps.

In revision B the gate flags' worst path starts at the association's state register. The gate flags lose 95 ps and
the order bits 3 ps against revision A, and both keep more than 100 ps. The claim loop gains 1.9 ps.
