Release 1.0
===========

Release 1.0 of ``chest`` contains revision A, routed to GDS at 12 tracks, and the revision B change as RTL, model,
bench and ECO scripts. Revision A is not signed off, and revision B has no layout yet.

Revision A
----------

- RTL frozen at commit 95df7d2, outline and pin order as frozen with it.
- Flow of commit 4b29996, run from a clean checkout by ``make signoff`` in 2 h 30 min: 0 router markers, 0 DRC
  markers, LVS, equivalence, rtl, gate-level runs, coverage, mutants, crossings, IR drop (1.38% on VDD, 1.98% on VSS),
  clocks, electrical and constraints pass. Setup is +12.7 ps at SS.
- Open: hold by 3.5 ps at FF on 5 scan inputs and 2.1 ps at TT on one, and the hold ECO that should close them
  (``make flow-hold-eco``), whose routing did not complete. The run record "Closure of revision A at 12 tracks" has
  the details.

Revision B
----------

- The narrow gate enable ASSOC_CTRL[4], specified in the interface specification (Registers, and Where requests
  meet), as the patch ``eco/chest_revb.patch`` to a copy of the frozen RTL, with its reference model option, unit and
  bench cases, faults and a claim trace equal to revision A's with the bit clear.
- The ECO scripts (``make revb``): the patch of 151 cells passed equivalence and the frozen check when placed on
  revision A's database. It is not routed, signed off or handed off.

Both revisions
--------------

- The association forms are proved equal at 12 tracks (``make proof``), and the claim trace of the sustained
  workload equals the model's in both forms (``make ci-claim-trace``).
- ``make handoff`` and ``make handoff-revb`` build the views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per
  corner, SDC per mode, pin order). They were run on an earlier routed database only. The integration note is
  :doc:`integration`.
