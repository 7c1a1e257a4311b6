Revision B on the layout of release 1.0.2
=========================================

Release 1.0.2 laid revision A out again from synthesis after the intake mend, and revision B's ECO on that database
stopped in its spacing mends. The unmended database failed four sign-off checks: frozen, routing, drc and electrical
(run record *Intake frames at the limit of 256*). Every run below starts from the same revision A database, the one
that ``make signoff`` built and signed off from a clean checkout of commit 626159b, linked in as ``build/flow``. The
RTL, the revision B patch and revision A's flow are unchanged.

Causes and fixes
----------------

All 15 slew misses lay on one net, ``u_assoc/eco_revb_net_10``. It is the output of the new enable flop, an SDFHx1,
and it reached 13 gate-flag cells in the association region, the read-back gate of the register unit and the scan
link, in a box of 27 by 71 um::

    u_assoc/eco_revb_cell_9/A               0.320000    0.371789   -0.051789 (VIOLATED)
    u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_/QN    0.320000    0.354747   -0.034747 (VIOLATED)

The ECO now puts a BUFx4f (``u_regs/u_core.cfg_narrow_missed_drive``) beside the flop, which drives every load but
the scan link (commit beb310f). The scan link stays on the flop, and with the lighter load it became faster, so it
now needs three delay buffers instead of one::

    eco_revb: u_regs/u_core.cfg_narrow_missed_drive (BUFx4f_ASAP7_75t_L) drives 13 loads of u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_
    eco_revb: scan link u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_ to u_intake/history\[1\]$_SDFF_PN0_/SI holds -20.0 ps at the fast corner, 10.2 ps after 3 BUFx2_ASAP7_75t_L

The mending script stopped on an M4 corner marker because it looks for the two wire ends within 50 nm of the
marker's box. There the box (166421 to 166460 along the track) lay inside a gap of 68 nm between the VIA34 enclosure
of ``u_assoc/_04069_`` and the wire of ``u_assoc/net13122`` on the track below. The pair is now accepted when its
ends lie as far apart as the box is long plus the reach at each end. The first fix (box length plus one reach,
commit beb310f) was still too short for a second M4 marker in the next run, whose box was 16 nm long in the same
68 nm gap, and commit 7feec93 allows the reach at both ends.

The frozen check's exception list named the 11 gates that the ECO swept on the earlier layout. It now names the 19
that it sweeps on this one (``removed`` lines of ``eco_revb_cells.txt``), and the new buffer falls under the
existing pattern ``u_regs/u_core.cfg_narrow_missed*``.

Runs
----

#. ``make signoff-b NUM_CORES=8`` at commit beb310f, in a clean checkout of the final tree of release 1.0.2 moved
   forward. It added 111 cells (the patch's 107, the drive buffer and three delay buffers, against one before) and
   removed 19, and routed them in two rounds with the other nets held::

       eco_route_held: 234 nets to route (4 of them over the 111 new cells), 126484 held
       eco_route_held: 11 violations, 11 held nets among them
       eco_route_held: 245 nets to route (4 of them over the 111 new cells), 126473 held
       eco_route_held: 0 violations, 0 held nets among them

   The spacing check found 65 markers between the ECO's wiring and other nets (17 corner on M2, 44 on M3, 1 on M4,
   and end-of-line keep-out on M4 at one place), and the mends stopped on the second M4 marker::

       Error: eco_spacing_patch.tcl, 356 eco_spacing_patch: on M4 at (162508 96600 162524 96624), u_assoc/_03880_ and u_assoc/_00103_ have no wires on neighbouring tracks with a gap between their ends

#. At commit 7feec93, the spacing rounds of ``revb-route`` and the steps of ``revb-finish`` were run by their own
   recipe lines on that routed database, in a make file outside the tree that includes the project's Makefile. The
   checks found 65, 2, 4 and 0 markers. The plan ended with 63 places and 65 patches on 50 nets, and two M3 places
   went on to their third way. ``make revb-check``, ``make revb-signoff NUM_CORES=6 SIGNOFF_ARGS=--record`` and
   ``make revb-own`` followed::

       check_revb_flop: scan chain 7, flop 1116 of 1178, after u_regs/u_core.cfg_gate[1]$_SDFF_PN1_; gate width registers on it: 4
       SIGNOFF PASS chest-revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
       own checks: 6 passed, 0 failed

#. ``make signoff-b NUM_CORES=8 SIGNOFF_ARGS=--record`` whole, at commit 5dd250d in the same checkout, from 19:44,
   then ``make revb-paths`` and ``make handoff-revb``. It gave the same cells, routing rounds and spacing rounds as
   runs 1 and 2, and a database whose ``.odb`` and DEF equal run 2's byte for byte (SHA-256 ``2f44f168...`` and
   ``1c243ccc...``). The ECO was at GDS after 37 min, the sign-off run took 31 min and the own checks 5 min (73.4 min
   in all)::

       SIGNOFF PASS chest-revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
       own checks: 6 passed, 0 failed
       memory trace: 73.4 min, peak total 26.0 GB, peak single 12.2 GB (python3 ... signoff), exit 0

   The peak of 26.0 GB is the sign-off run with its checks side by side. The held routing rounds took 9.1 GB and
   the spacing checks 4.7 GB. Record is not applicable in a run with ``--record``, which wrote the run's figures
   into ``runs/signoff.csv``.

#. ``make signoff-run NUM_CORES=6 SIGNOFF_ARGS=--record`` and ``make signoff-own`` for revision A in the same
   checkout at commit 5dd250d, on revision A's database, beside ``make handoff-revb``::

       SIGNOFF PASS chest: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
       memory trace: 36.5 min, peak total 22.1 GB, peak single 10.0 GB (python3 ... signoff), exit 0
       own checks: 6 passed, 0 failed

   Its recorded figures equal revision A's rows in ``runs/signoff.csv``.

``make handoff-revb`` in run 3 wrote revision B's views while the run's records were still uncommitted in the
checkout, so ``chest_source.txt`` said "with uncommitted changes". With those files restored, it was removed and
written again by ``make handoff-revb``. It names commit 5dd250d and the database's SHA-256 ``2f44f168...``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Unmended, release 1.0.2 (04a8249)
     - Mended
   * - Cells added, removed, moved
     - 108, 19, 0
     - 111, 19, 0
   * - Spacing markers after the mends (ECO's check)
     - 69, not mended
     - 0
   * - Router markers, sign-off routing check
     - 68
     - 0
   * - DRC markers in the deck's 108 windows
     - 26
     - 0
   * - Slew misses at SS (limit 320 ps)
     - 15, worst 372 ps
     - 0, worst 253 ps (``u_fit/_44310_/A2``, a revision A cell)
   * - Frozen check
     - failed (exception list of the earlier layout)
     - passed, 268 nets rerouted
   * - Setup at SS, func and shift
     - +16.0 ps, +462 ps
     - +16.0 ps, +508 ps
   * - Hold at SS, TT and FF
     - +8.8, +5.5, +3.8 ps
     - +8.8, +5.6, +3.9 ps
   * - Verdict
     - SIGNOFF FAIL, 25 passed
     - SIGNOFF PASS, 29 passed

Release run that ran out of memory
----------------------------------

A ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of commit 6d23d23 started at 17:57 beside the
runs above, and its checkout was moved forward to commit 7feec93 during detailed routing, which changes only
revision B's ECO scripts and sign-off configuration. After 70 min the kernel killed the detailed router::

    Out of memory: Killed process 17748 (openroad.bin) total-vm:27035276kB, anon-rss:26331188kB, file-rss:16kB, shmem-rss:0kB, UID:0 pgtables:52120kB oom_score_adj:0
    Command terminated by signal 9

At that moment revision B's sign-off run (run 2) held about 26 GB: 15.7 GB in the sign-off command's own process and
8.0 and 2.6 GB in two OpenROAD sessions that it had started, by the kernel's task list. The memory trace of that
run had shown only 11 to 12 GB. ``scripts/memory_trace.py`` followed only the processes listed under a process's
main thread, and the sign-off command starts its checks from worker threads. On a running sign-off run the old rule
found 3 of its 9 processes (9.8 of 10.7 GB at that moment), and the trace now reads the children of every thread
(commit 5dd250d). The sign-off figures of earlier traces (10.5 and 12.2 GB in release 1.0.2) are therefore too low.
The release run was not started again, since it takes about four and a half hours.

Open
----

- No single ``make signoff`` from one clean checkout has built and signed off both revisions of this release.
  Revision A's database comes from ``make signoff`` at commit 626159b, and both sign-off runs and revision B's ECO
  ran at commit 5dd250d in a checkout of the final tree. The commits between change the testbench, the documents and
  revision B's ECO scripts, none of which revision A's flow reads.
- The spacing check still looks only at windows around the ECO's nets, and markers inside a single net's own wiring
  (8 here) are logged and not mended. The sign-off routing check over the whole die and the deck on its 108 windows
  found none.
