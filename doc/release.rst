Release 1.0
===========

Release 1.0 of ``chest`` contains revision A, routed to GDS at 12 tracks and closed by a hold ECO, and revision B,
the narrow gate enable, as an ECO on revision A's routed database. Both are signed off: their sign-off runs end in
SIGNOFF PASS, in one clean checkout on one machine.

Revision A
----------

- RTL frozen at commit 95df7d2, outline and pin order as frozen with it.
- ``make signoff-a`` from a clean checkout of commit 78ab52d with ``build/`` empty, at ``NUM_CORES`` = 8: SIGNOFF PASS
  (28 passed, the rest not applicable) in 3 h 34 min, and ``make signoff-own`` passed (6 of 6). Setup +12.7 ps at SS,
  hold +3.4 ps at SS and +4.9 ps at FF. Three earlier clean runs, of commits 71341db (on another machine), ee476ce and
  7578877, gave the same figures, and the closed database's DEF is the same byte for byte in the last three. Run
  record "Hold closure of revision A by Vt swap", fourth release run.
- The hold ECO swaps 58 flops that launch the tightest hold paths to their RVT twins, with no cell moved and no wire
  changed.
- Hand-off views: ``make handoff`` into ``build/handoff/revision_a``, from the signed-off database of that run, at
  commit 8ddf83e (10 min; ``chest_source.txt`` names the commit and the database's SHA-256).

Revision B
----------

- The narrow gate enable ASSOC_CTRL[4], specified in the interface specification (Registers, and Where requests
  meet), as the patch ``eco/chest_revb.patch`` to a copy of the frozen RTL, with its reference model option, unit and
  bench cases, faults and a claim trace equal to revision A's with the bit clear.
- The ECO (``make revb``): 156 cells added and 11 swept on revision A's signed-off database, 0 moved and 0 resized.
  The new flop sits on the gate width's clock-gate leaf and scan chain, with five delay buffers on its scan link to
  the next register. The touched nets are routed with every other net held, and the spacing markers between them and
  held nets that the router's check finds on the filled database are mended in place, by lengthening wire ends and
  moving one area patch (81 places, 66 nets, two rounds). Run record "Revision B ECO on revision A's routed
  database", release run of the spacing mends.
- ``make signoff-b`` in the same checkout, moved on to commit 2ebb58a, which changes only revision B's routing: 41 min
  to GDS, then a sign-off run that failed only on the two pending rows of the spacing markers that it no longer found.
  With the rows removed (commit 8ddf83e), ``make revb-signoff`` on the same database: SIGNOFF PASS (29 passed, the
  rest not applicable) in 35 min, among them equivalence with revision B's RTL, frozen, routing (0 violations), drc
  (0 markers), LVS, slack (setup +13.0 ps at SS, hold +1.8 ps at SS and +2.6 ps at FF) and the ECO size goals (156 of
  250). ``make revb-own`` passed (6 of 6).
- Hand-off views: ``make handoff-revb`` into ``build/handoff/revision_b`` (11 min) at commit 8ddf83e, from that
  database.
- ``make signoff-b`` once more, whole, at commit 8ddf83e in the same checkout: 1 h 29 min, a database with the same
  bytes as the one above (``.odb`` and DEF), SIGNOFF PASS (30 passed, record included) and ``make revb-own`` 6 of 6.

Both revisions
--------------

- The association forms are proved equal at 12 tracks (``make proof``), and the claim trace of the sustained
  workload equals the model's in both forms (``make ci-claim-trace``).
- The integration note is :doc:`integration`, and the association loop's closure note is
  :doc:`association_closure`.
- Open: the estimator limitations listed in ``signoff/pending`` with their figures. The association forms' proof
  covers revision A only.
