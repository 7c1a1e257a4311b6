Releases
========

Release 1.0.2
-------------

Release 1.0.2 of ``chest`` contains revision A, routed to GDS at 12 tracks and closed by a hold ECO, and revision B,
the narrow gate enable, as an ECO on revision A's routed database. Revision A is signed off. Revision B is not, since
its ECO stops in the spacing mends on the new layout.

What changed, and why:

- The intake mishandled a frame that reached 256 estimates and was not its occasion's last. Only mismatched
  occasions and fragments that keep an invalid descriptor reach that limit. The next frame was decided from the
  estimate being taken, so the occasion ended after the frame (rec_last on its last output, both counters one too
  high) or gained an empty frame under the old tag. The intake now judges the next frame from the queue entry
  behind the head, or the capture flop, so the next frame still starts in the cycle after the 256th sample
  (commit 626159b). The intake specification states the rule.
- The bench run frame_limit covers such frames in nine groups, with input gaps and output backpressure. It fails on
  release 1.0.1's RTL and passes on this one. The intake unit test now also checks that no cycle is lost at a frame
  boundary when the next estimate was there in time.
- Revision A was laid out again from synthesis with the same flow, grid and outline. Its hold ECO swapped 14 flops
  to RVT.
- The revision B ECO takes a cell of another unit out of the association region by the shortest way that has room
  (commit 75578e0). On the new database the shortest way for one cell led against the track store, where
  legalization found no site.
- The documents now say when the gate width and threshold are copied (when the occasion starts), that the sustained
  rate is an average over a run of occasions, which two inputs steer logic within the cycle (rec_ready and reg_req),
  and that the record's narrow_missed field is reserved.

Build machine: 15 cores and 47 GiB, no swap needed, ``NUM_CORES`` = 8. No stage passed 30.2 GB resident.

Revision A
~~~~~~~~~~

- RTL frozen at commit 95df7d2 and mended at 626159b. Outline and pin order as frozen.
- ``make signoff`` from a clean checkout of commit 626159b, 11:47 to 14:48 for revision A (3 h 1 min): SIGNOFF PASS
  (27 passed, the rest not applicable), ``make signoff-own`` 6 of 6. The sign-off run again in a clean checkout of
  the final tree (commit 15f2667), with frame_limit, on the same database: SIGNOFF PASS (27 passed), ``make
  signoff-own`` 6 of 6.
- Setup +16.0 ps at SS, hold +8.4 ps at SS, +5.2 at TT and +3.6 at FF. IR drop 1.68% on VDD and 2.37% on VSS. Power
  162.7 mW in the workload.
- DRC: 0 markers in the 108 of the die's 540 windows that the sign-off deck checks, and 0 markers from the router's
  own check over the whole die.
- Hand-off views: ``make handoff`` into ``build/handoff/revision_a`` in the final tree's checkout. Their
  ``chest_source.txt`` names commit 15f2667 and the database's SHA-256.

Revision B
~~~~~~~~~~

- The narrow gate enable ASSOC_CTRL[4], specified in the interface specification (Registers, and Where requests
  meet), as the patch ``eco/chest_revb.patch`` to a copy of the RTL, with its reference model option, unit and bench
  cases, faults and a claim trace equal to revision A's with the bit clear.
- **Not signed off in this release.** ``make signoff-b`` at commit 75578e0 on revision A's new database added 108
  cells and removed 19, and routed them in two rounds of 231 and 242 nets with the other nets held. Its spacing check
  then found 69 markers between the ECO's wiring and other nets, and the mending script stopped on an M4 corner
  marker that it cannot pair (``signoff/pending``, revb_spacing_mend).
- The routed database without the mends was taken to its final report and GDS with the flow's own steps and run
  through revision B's sign-off at commit 04a8249: SIGNOFF FAIL, 25 passed, with four checks failed. Routing has 68
  spacing markers and the DRC deck 26, all at the ECO's wiring. Electrical has 15 pins over the 320 ps slew limit at
  SS (372 ps worst, at the ECO's cells). The frozen check fails because its exception list names the 11 gates that
  the ECO removed on the earlier layout, not the 19 it removed on this one. Setup +16.0 ps, hold +3.8 ps at FF, IR
  drop 1.68% and 2.37%, ECO size 108 of 250, equivalence with revision B's RTL, bench, mutants and faults pass.
- ``make revb-check`` passed (the new flop on the gate width's leaf, in chain 7) and ``make revb-own`` passed (6 of 6).
- Hand-off views: ``make handoff-revb`` into ``build/handoff/revision_b`` from that unmended database. Their
  ``chest_source.txt`` names commit 04a8249. Release 1.0.1's revision B was signed off, but it is built on the
  intake before the mend.

Both revisions
~~~~~~~~~~~~~~

- The association forms are proved equal at 12 tracks (``make proof`` at commit 626159b), and the claim trace of the
  sustained workload equals the model's in both forms (``make ci-claim-trace``).
- The integration note is :doc:`integration`, and the association loop's closure note is
  :doc:`association_closure`.
- Open: the estimator limitations listed in ``signoff/pending`` with their figures. The association forms' proof
  covers revision A only. The reference model's scratch choice is coarser than the specified rule (intake
  specification, Reference model).

Release 1.0.1
-------------

Release 1.0.1 (commit 40b707e) signed off the same two revisions as release 1.0 from one ``make signoff`` at commit
f2e30ca on a machine without swap. It thinned the power grid's V1, V7 and V8 arrays, which brought detailed routing
from 45.9 to 30.8 GB (run record "Detailed-router memory").

Release 1.0
-----------

Release 1.0 (commit eb8214c) signed off the same two revisions. Revision A came from ``make signoff-a`` at commit
78ab52d (3 h 34 min) and revision B from ``make signoff-b`` at commits 2ebb58a and 8ddf83e, in one clean checkout moved
forward, on a machine with 24 GB of swap. Detailed routing peaked at 45.9 GB there, and on a machine without swap it
was killed at 49 GB, which release 1.0.1 corrects. The run records "Hold closure of revision A by Vt swap" (fourth
release run) and "Revision B ECO on revision A's routed database" (release run of the spacing mends) hold its
figures.
