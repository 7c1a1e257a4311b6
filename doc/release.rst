Release 1.0
===========

Release 1.0 of ``chest`` contains revision A, routed to GDS at 12 tracks and closed by a hold ECO, and revision B,
the narrow gate enable, as an ECO on revision A's routed database. Revision A is signed off. Revision B is not: its
sign-off run fails routing and drc on corner and end-of-line spacing between rerouted and held nets, and nothing
else of the design.

Revision A
----------

- RTL frozen at commit 95df7d2, outline and pin order as frozen with it.
- ``make signoff-a`` from a clean checkout of commit ee476ce with ``build/`` empty: SIGNOFF PASS (28 passed, the rest
  not applicable) in 3 h 07 min, and ``make signoff-own`` passed (6 of 6). Setup +12.7 ps at SS, hold +3.4 ps at SS
  and +4.9 ps at FF. An earlier clean run of commit 71341db on another machine gave the same figures in 3 h 10 min,
  and a later one, ``make signoff`` from a clean checkout of commit 7578877 moved forward during the run to commit
  83f095f by changes to revision B's routing only, gave them again (3 h 44 min to the own checks, stopped before
  revision B). Run record "Hold closure of revision A by Vt swap".
- The hold ECO swaps 58 flops that launch the tightest hold paths to their RVT twins, with no cell moved and no wire
  changed.
- Hand-off views: ``make handoff`` into ``build/handoff/revision_a``, from the signed-off database of that run
  (10 min; ``chest_source.txt`` names commit 2f90eb4 and the database's SHA-256), and again from the later run's
  database at commit 83f095f.

Revision B
----------

- The narrow gate enable ASSOC_CTRL[4], specified in the interface specification (Registers, and Where requests
  meet), as the patch ``eco/chest_revb.patch`` to a copy of the frozen RTL, with its reference model option, unit and
  bench cases, faults and a claim trace equal to revision A's with the bit clear.
- The ECO (``make revb``): 156 cells added and 11 swept on revision A's signed-off database, 0 moved and 0 resized.
  The new flop sits on the gate width's clock-gate leaf and scan chain, with five delay buffers on its scan link to
  the next register. The touched nets are routed with every other net held (run record "Revision B ECO on revision
  A's routed database").
- ``make signoff-b`` in the same checkout at commit 2f90eb4: 43 min to GDS, then SIGNOFF FAIL with 27 passed, among
  them equivalence with revision B's RTL, frozen, LVS, slack (hold +2.6 ps at FF) and the ECO size goals. Failed:
  routing (83 markers) and drc (58 markers), both corner spacing between a rerouted and a held net, and record, for
  want of a recorded row. A second run with ``--record`` wrote that row and failed only routing and drc. ``make revb-own`` passed (6 of 6).
- Hand-off views: ``make handoff-revb`` into ``build/handoff/revision_b`` (12 min), from that database, which is not
  signed off.
- Routing rounds that check the rerouted nets against the held ones with the router's ``check_drc`` were tried and
  reverted: they did not close the spacing markers (run record "Revision B ECO on revision A's routed database",
  "Spacing against held nets").

Both revisions
--------------

- The association forms are proved equal at 12 tracks (``make proof``), and the claim trace of the sustained
  workload equals the model's in both forms (``make ci-claim-trace``).
- The integration note is :doc:`integration`, and the association loop's closure note is
  :doc:`association_closure`.
- Open: the estimator limitations listed in ``signoff/pending`` with their figures, and revision B's spacing markers
  (rows ``chest-revb:routing`` and ``chest-revb:drc``).
