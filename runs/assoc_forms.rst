Association loop, plain and restructured
========================================

The association unit was written first in its plain form, a masked minimum over the distances of the free tracks
within the gate, and then in the restructured form, where the distances, gate flags and pairwise order bits are
registered a cycle ahead and the loop is a one-hot select and a mask update. This record holds the claim traces of
both forms, their size, and the proof that they are equal at 12 tracks.

Claim traces
------------

Both forms ran the association unit test (``python3 tests/unit/assoc/run.py``) at commit 11d1e27 with 12 tracks::

    plain        random        3000 associations  16976 claim events: pass
    plain        realistic      252 associations   1197 claim events: pass
    plain        narrow         138 associations    544 claim events: pass
    restructured random        3000 associations  16976 claim events: pass
    restructured realistic      252 associations   1197 claim events: pass
    restructured narrow         138 associations    544 claim events: pass
    6 passed, 0 failed

Each claim event (cycle, tap, track, kind) matched the model cycle for cycle in both forms. The first record of this
test, on the RTL of commit 8ccfd17, had four runs with 17,092 and 1,192 events. The test has since changed its random
draws and gained the narrow sequence, so the counts differ.

Size of each form
-----------------

``python3 scripts/assoc_forms.py`` synthesizes each form alone with Yosys (LVT cells at SS, ``abc -D 1017``, the kit's
don't-use list) at 12 and 20 tracks and counts its cells and flops. It took 17 s at commit 11d1e27::

    form          tracks  cells  flops
    plain             12   5053   1158
    restructured      12   5638   1236
    plain             20   8403   1945
    restructured      20  10295   2155

The figures at 12 tracks and the plain form's at 20 are those of the first record. The restructured form at 20
tracks had 10,334 cells there, from an earlier RTL.

Loop timing of the isolated forms
---------------------------------

The first record also placed each form alone in OpenROAD, with ``repair_design`` and an ideal clock, and gave the
arrival times below, clock-to-output included. **No committed script rebuilds these figures.** The placement
scripts were never part of the repository, and we did not run placement again for this record. They are estimates
that decided the choice of form and nothing else.

.. list-table::
   :header-rows: 1

   * - Form
     - Tracks
     - Loop, taken mask to taken mask (not rebuilt)
     - Order bits (not rebuilt)
   * - plain
     - 12
     - 1,136 ps, slack -169 ps
     - none
   * - restructured
     - 12
     - 632 ps, slack +339 ps
     - 784 ps, slack +196 ps
   * - plain
     - 20
     - 1,432 ps, slack -461 ps
     - none
   * - restructured
     - 20
     - 691 ps, slack +280 ps
     - 929 ps, slack +38 ps

The first record also noted that the second-pass append reached -67 ps at 20 tracks before timing repair, in the
same isolated placement. That figure is not rebuilt either.

Proof at 12 tracks
------------------

The first record proved the forms equal with one k-induction over a miter of both forms (``formal/run_proof.sh N
prove``) at 4 tracks (7 s) and 8 tracks (293 s). It gives the same induction as unfinished after 28 and 20 minutes at
12 and 16 tracks, ABC's PDR as running 90 minutes at 12 tracks without a result, and a bounded check as passing
cycles 0 to 22 from reset.

Note that the miter's script deletes the plain form's minimum tree and puts the pairwise select in its place, but the
SystemVerilog reader flattens the hierarchy, so the deletion matches no module (``Warning: Selection
"chest_assoc_plain_minimum" did not match any module`` in its log). The proofs at 4 and 8 tracks therefore compared
the restructured form with the plain form and its own tree, which is the stronger result.

We first tried the same miter with the order registers' agreement taken as an assumption. That took 174 s at 8 tracks,
where the first miter's induction had taken 283 s by its log, and at 12 tracks it had not finished after 9 minutes,
when we stopped it. Checking all claim events of both forms in one run had not finished after 11 minutes at 12
tracks either, and ABC's PDR on the same check had not finished its first frame after 3 minutes. One bit of the
claim vector takes about 15 s, so the proof that closed splits the work as follows.

.. list-table::
   :header-rows: 1

   * - Lemma
     - Files
     - What is proved
   * - order registers
     - ``assoc_order.sby``
     - On the restructured form alone, from reset under any inputs, by induction of depth 2: in the claim loop each
       gate flag and order bit equals the comparison of the current tap's distances, and in the second pass of a
       bundled occasion every gate flag is set and each order bit equals the comparison of the presence counts.
       Each track's gate flag and its order bits against the tracks above it are a run of their own, and each such
       part is inductive alone.
   * - claim events
     - ``assoc_equiv_events.sby``
     - With every register of both forms left free, so for every state: where both forms agree in state and the
       order registers agree, their claim, open and replace events and the select index are equal. Each claim bit and
       ``claim_hit`` is a run of its own. The select index run takes the other events as given.
   * - state and outputs
     - ``assoc_equiv_state.sby``
     - Both forms from reset, by induction of depth 1: the outputs, the control state, the track registers, the
       working copy and the occasion results agree in every cycle, given the order registers in that cycle and equal
       events in the cycle before.

The state terms are the invariants of the first miter without its order terms, written as one signal in
``assoc_equiv_terms.sv`` so that the second and third lemma read the same list. The argument is as follows. Suppose a
cycle after reset in which the state terms fail, and take the first. In every cycle the order registers agree by the
first lemma. In every earlier cycle the state terms hold, so the events are equal there by the second. The run up to
that cycle then meets every assumption of the third lemma, which proves the state terms in it, so there is no such
cycle. Equal outputs and equal events follow in every cycle.

``make proof`` runs the three lemmas at the package's ``TRACKS`` (``formal/run_proof_full.sh``, three runs at a time,
each under a time-out of 30 minutes). The order registers in one run took 208 s at 12 tracks and had not finished
after 15 minutes at 20, so they too are split, one track a run. The figures at 12 tracks are from that command, and
the others from ``formal/run_proof_full.sh N``, on the RTL of commit 11d1e27 (the association unit and both forms are
as at commit 8a89289). The largest process took 69 MB at 12 tracks.

.. list-table::
   :header-rows: 1

   * - Tracks
     - Order registers
     - Claim events
     - State and outputs
     - Whole run, three at a time
   * - 4
     - proved
     - proved
     - proved
     - 7 s (two at a time)
   * - 8
     - proved
     - proved
     - proved
     - 34 s (two at a time)
   * - 12
     - proved, 12 runs of 1 to 8 s
     - proved, 17 runs of 2 to 23 s
     - proved, 12 s
     - 1 min 38 s
   * - 20
     - proved, 20 runs of 1 to 25 s
     - proved, 24 runs of 4 to 149 s
     - not finished, the induction step stopped at the 30 minute time-out
     - 39 min 5 s, fail

At 20 tracks the state lemma's base case passed and its induction step did not finish, so the proof at 20 is not
complete and the run fails. The state lemma took 12 s at 12 tracks, and we did not try to split it further.

Each lemma was seen to fail on a mutant of ``rtl/chest_assoc.sv`` at 12 tracks. The two inductions fail their
induction step, and their bounded tasks give the counterexample.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Run
     - Result
   * - order bit ``<=`` made ``<``
     - order registers, bounded
     - fail
   * - one-hot select takes ``before(j, i)`` for ``not before(j, i)``
     - claim bit 3
     - fail
   * - open's priority select inverted
     - opens
     - fail
   * - replace turn inverted
     - replaces
     - fail
   * - select index of track ``i`` made ``i xor 1``
     - select index
     - fail
   * - opened track's presence made 3
     - state and outputs, bounded
     - fail

What the proof leaves out:

- Scan shift. The scan enable is held low, as in the first miter.
- Tap counts above ``TRACKS``, which the detector never sends.
- The bank's clock gates, which both forms share and which the proof models as write enables.
- Revision B. Its patch changes the restructured form's gate term, and the plain form has no revision B counterpart.
- Settings of ``TRACKS`` other than 4, 8 and 12. At 20 the state lemma did not finish, and 16 was not run.
