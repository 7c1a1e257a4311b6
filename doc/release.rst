Release 1.0
===========

Release 1.0 of ``chest`` contains revision A, routed to GDS at 12 tracks and closed by a hold ECO, and revision B,
the narrow gate enable, as an ECO on revision A's routed database. Revision A is signed off; revision B is not, since one hold path of its new flop misses.

Revision A
----------

- RTL frozen at commit 95df7d2, outline and pin order as frozen with it.
- ``make signoff`` from a clean checkout of commit 71341db: SIGNOFF PASS (28 passed, the rest not applicable) in
  3 h 10 min to the verdict, and ``make signoff-own`` passed (6 of 6). Setup +12.7 ps at SS, hold +3.4 ps at SS,
  +4.9 ps at FF. Run record "Hold closure of revision A by Vt swap".
- The hold ECO swaps 58 flops that launch the tightest hold paths to their RVT twins, with no cell moved and no wire
  changed (run record "Hold closure of revision A by Vt swap").
- Hand-off views: ``make handoff`` into ``build/handoff/revision_a``. Built from a database of the same content as the signed-off one, not from that file itself.

Revision B
----------

- The narrow gate enable ASSOC_CTRL[4], specified in the interface specification (Registers, and Where requests
  meet), as the patch ``eco/chest_revb.patch`` to a copy of the frozen RTL, with its reference model option, unit and
  bench cases, faults and a claim trace equal to revision A's with the bit clear.
- The ECO (``make revb``): 151 cells added and 11 swept on revision A's closed database, the new flop on the gate
  width's clock-gate leaf and scan chain, the touched nets routed with every other net held (run record "Revision B
  ECO on revision A's routed database").
- Its sign-off run passed LVS, equivalence, frozen, bench and every timing item but hold, which misses by 14.6 ps at
  FF on the new flop's scan link; it was stopped at release before drc, routing, gatesim, rtl, mutants and faults.
- Hand-off views: ``make handoff-revb`` into ``build/handoff/revision_b``. Not built.

Both revisions
--------------

- The association forms are proved equal at 12 tracks (``make proof``), and the claim trace of the sustained
  workload equals the model's in both forms (``make ci-claim-trace``).
- The integration note is :doc:`integration`.
- Open: the estimator limitations listed in ``signoff/pending`` with their figures, and revision B's hold miss, sign-off and hand-off (row ``revb_routed``).
