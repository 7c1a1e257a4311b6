Releases
========

Release 1.0.1
-------------

Release 1.0.1 of ``chest`` contains the same two revisions as release 1.0: revision A, routed to GDS at 12 tracks and
closed by a hold ECO, and revision B, the narrow gate enable, as an ECO on revision A's routed database. Both are
signed off: one ``make signoff`` from a clean checkout of commit f2e30ca built both and ended in SIGNOFF PASS for
each, with both revisions' own checks passing.

What changed, and why:

- Release 1.0 could not be rebuilt on a machine without swap. Detailed routing grew from 3.8 GB after pin access to
  49 GB and was killed for memory. Measured one factor at a time on a copy of the global-routed database, the
  router's memory followed the grid's via cuts, not the thread count, the allocator or pin access (run record
  "Detailed-router memory").
- The power grid's dense via arrays are thinned (``flow/pdn.tcl``). The rails meet at a V1 cut every 0.54 um instead
  of every 36 nm, and the V7 and V8 arrays at strap crossings hold 14 and 36 cuts instead of 208 and 306, 7% of the
  5.5 million cuts. The outline, pins, straps and bump feed points are unchanged.
- Detailed routing then peaked at 30.8 GB in 1 h 31 min (45.9 GB and 1 h 54 min before). It routed every signal
  net as before, so revision A's timing and power are unchanged. Static IR drop rose to 2.35% on VSS and 1.70% on VDD
  (1.98% and 1.38% before), within 3%.
- Both revisions' sign-off figures are recorded from the release run (``runs/signoff.csv``). Revision A's rows had
  still come from the first routed run.

Build machine: 15 cores and 47 GiB, no swap needed, ``NUM_CORES`` = 8. No stage of the release run passed
30.8 GB resident, traced with ``scripts/memory_trace.py`` over the whole process tree.

Revision A
~~~~~~~~~~

- RTL frozen at commit 95df7d2, outline and pin order as frozen with it.
- ``make signoff-a`` as part of the release run, from 23:22 to 02:23 (3 h 0 min): SIGNOFF PASS (27 passed, the rest
  not applicable) and ``make signoff-own`` passed (6 of 6). Setup +12.7 ps at SS, hold +3.4 ps at SS and +4.9 ps at
  FF, as in release 1.0.
- The hold ECO swaps the same 58 flops that launch the tightest hold paths to their RVT twins, with no cell moved and
  no wire changed.
- DRC: 0 markers in the 108 of the die's 540 windows that the sign-off deck checks, and 0 markers from the router's
  own check over the whole die.
- Hand-off views: ``make handoff`` into ``build/handoff/revision_a`` in the same checkout, from that database.

Revision B
~~~~~~~~~~

- The narrow gate enable ASSOC_CTRL[4], specified in the interface specification (Registers, and Where requests
  meet), as the patch ``eco/chest_revb.patch`` to a copy of the frozen RTL, with its reference model option, unit and
  bench cases, faults and a claim trace equal to revision A's with the bit clear.
- ``make signoff-b`` as part of the release run, from 02:23 to 03:41 (1 h 18 min). The ECO added the same 156 cells
  and removed the same 11 on revision A's new database, 0 moved and 0 resized, routed the same 291 and 318 nets in
  two rounds, and two rounds of spacing mends (81 patches on 66 nets) left no marker between its wiring and another
  net. Its sign-off run: SIGNOFF PASS (29 passed, the rest not applicable), among them equivalence with revision B's
  RTL, frozen (V7 to M9 unchanged from revision A), routing (0 violations), drc (0 markers in the deck's 108
  windows), LVS, slack (setup +13.0 ps at SS, hold +1.8 ps at SS and +2.6 ps at FF, as in release 1.0), IR drop
  (1.70% on VDD, 2.35% on VSS) and the ECO size goals (156 of 250). ``make revb-own`` passed (6 of 6).
- Hand-off views: ``make handoff-revb`` into ``build/handoff/revision_b`` in the same checkout, from that database.

Both revisions
~~~~~~~~~~~~~~

- The association forms are proved equal at 12 tracks (``make proof``), and the claim trace of the sustained
  workload equals the model's in both forms (``make ci-claim-trace``).
- The integration note is :doc:`integration`, and the association loop's closure note is
  :doc:`association_closure`.
- Open: the estimator limitations listed in ``signoff/pending`` with their figures. The association forms' proof
  covers revision A only.

Release 1.0
-----------

Release 1.0 (commit eb8214c) signed off the same two revisions. Revision A came from ``make signoff-a`` at commit
78ab52d (3 h 34 min) and revision B from ``make signoff-b`` at commits 2ebb58a and 8ddf83e, in one clean checkout moved
forward, on a machine with 24 GB of swap. Detailed routing peaked at 45.9 GB there, and on a machine without swap it
was killed at 49 GB, which release 1.0.1 corrects. The run records "Hold closure of revision A by Vt swap" (fourth
release run) and "Revision B ECO on revision A's routed database" (release run of the spacing mends) hold its
figures.
