Releases
========

Release 1.0.3
-------------

Release 1.0.3 of ``chest`` contains revision A, routed to GDS at 12 tracks and closed by a hold ECO, and revision B,
the narrow gate enable, as an ECO on revision A's routed database. Both are signed off. The RTL and revision A's
database are those of release 1.0.2. This release finishes revision B's ECO on that database.

What changed, and why:

- A BUFx4f beside the new enable flop drives every load of the flop but its scan link (commit beb310f). The flop
  alone drove 14 loads across the association region, and 15 pins read up to 372 ps of slew at SS against 320.
- The spacing mends accept a corner pair whose wire ends lie up to the marker's length plus 50 nm at each end apart
  (commits beb310f and 7feec93). On M4 the router's corner markers lay inside gaps of 68 nm, beyond the fixed 50 nm
  that the mends searched.
- The frozen check's exception list names the 19 gates that the ECO sweeps on this database, in place of the 11 it
  swept on the earlier one.
- ``scripts/memory_trace.py`` counts processes started from any thread (commit 5dd250d). It missed most of the
  sign-off command's checks, so its earlier sign-off figures were too low.

Build machine: 15 cores and 47 GiB, no swap needed, ``NUM_CORES`` = 8. Detailed routing peaks at 30.2 GB and a
sign-off run at 22 to 26 GB, so the two must not run side by side.

Revision A
~~~~~~~~~~

- RTL frozen at commit 95df7d2 and mended at 626159b. Outline and pin order as frozen.
- ``make signoff`` from a clean checkout of commit 626159b (release 1.0.2): SIGNOFF PASS (27 passed, the rest not
  applicable), ``make signoff-own`` 6 of 6. The sign-off run again in a clean checkout of commit 15f2667, with the
  bench run frame_limit, on the same database: SIGNOFF PASS (27 passed), ``make signoff-own`` 6 of 6. Once more at
  commit 5dd250d, beside revision B's: SIGNOFF PASS (27 passed), ``make signoff-own`` 6 of 6.
- Setup +16.0 ps at SS, hold +8.4 ps at SS, +5.2 at TT and +3.6 at FF. IR drop 1.68% on VDD and 2.37% on VSS. Power
  162.7 mW in the workload.
- DRC: 0 markers in the 108 of the die's 540 windows that the sign-off deck checks, and 0 markers from the router's
  own check over the whole die.
- Hand-off views: ``make handoff`` into ``build/handoff/revision_a``. Their ``chest_source.txt`` names commit
  15f2667 and the database's SHA-256.

Revision B
~~~~~~~~~~

- The narrow gate enable ASSOC_CTRL[4], specified in the interface specification (Registers, and Where requests
  meet), as the patch ``eco/chest_revb.patch`` to a copy of the RTL, with its reference model option, unit and bench
  cases, faults and a claim trace equal to revision A's with the bit clear.
- ``make signoff-b NUM_CORES=8 SIGNOFF_ARGS=--record`` at commit 5dd250d on revision A's database: 111 cells added
  and 19 removed, two held routing rounds of 234 and 245 nets, spacing checks of 65, 2, 4 and 0 markers, then
  SIGNOFF PASS (29 passed, the rest not applicable) and ``make revb-own`` 6 of 6. The frozen check counts 0 cells
  moved and 0 resized.
- Setup +16.0 ps at SS, hold +8.8 ps at SS, +5.6 at TT and +3.9 at FF. IR drop 1.68% and 2.37%. Worst data slew
  253 ps. DRC and router markers 0.
- Hand-off views: ``make handoff-revb`` into ``build/handoff/revision_b``. Their ``chest_source.txt`` names commit
  5dd250d and the database's SHA-256.

Both revisions
~~~~~~~~~~~~~~

- No single ``make signoff`` from one clean checkout built both revisions of this release. One was started, and its
  detailed router was killed for memory beside revision B's sign-off run (run record *Revision B on the layout of
  release 1.0.2*).
- The association forms are proved equal at 12 tracks (``make proof`` at commit 626159b), and the claim trace of the
  sustained workload equals the model's in both forms (``make ci-claim-trace``).
- The integration note is :doc:`integration`, and the association loop's closure note is
  :doc:`association_closure`.
- Open: the estimator limitations listed in ``signoff/pending`` with their figures. The association forms' proof
  covers revision A only. The reference model's scratch choice is coarser than the specified rule (intake
  specification, Reference model).

Release 1.0.2
-------------

Release 1.0.2 (commit 6d23d23) mended the intake's handling of a frame that reaches 256 estimates and is not its
occasion's last, added the bench run frame_limit, and laid revision A out again from synthesis, signed off by one
``make signoff`` at commit 626159b. Revision B's ECO on the new database stopped in its spacing mends, and revision B
was handed over unmended and not signed off (run record *Intake frames at the limit of 256*).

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
