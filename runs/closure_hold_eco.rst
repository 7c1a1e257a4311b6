Hold closure of revision A by Vt swap
=====================================

The clean run of :doc:`closure_tracks12` failed only hold: -3.5 ps at FF on 5 scan inputs and -2.1 ps at TT on one,
each fed straight from the previous flop's output. Three attempts to route delay cells on the routed database failed
in the router (that record). This pass closes hold without routing: each flop that launches a path with too little
hold slack takes its RVT twin, which has the same layout, pin shapes and size and a slower clock-to-output. No cell
moves and no wire changes. RTL is unchanged (95df7d2).

Cause and stage
---------------

The flow repairs hold with 10 ps of margin on estimated parasitics at global route. On a few dozen paths, mostly a
flop's output wired a few microns to the next flop's scan input across two clock leaves, the extracted slack came out
more than 10 ps lower. ``make flow-hold-eco`` now:

#. extracts the routed database in a session of its own (``flow/eco_extract.tcl``). Extraction reorders the wires of
   the database it runs in and drops their patches (a first version that extracted in the ECO's own session wrote a
   DEF with no RECT patches at all, 81 MB against 146), so that session writes only the SPEF;
#. times the database at the flow's slow and fast corners in mode func, each corner with that SPEF, and with a
   run-time copy of the sequential libraries without the ICG arcs' enable condition (``flow/timing_setup.tcl``), as
   the sign-off command times gated registers;
#. for every register input within 5 ps of a hold miss at the fast corner, swaps the flop that launches its worst
   path to the RVT twin, and keeps the swap only if the flop still has 50 ps of setup slack at the slow corner on
   every path it launches or captures (``flow/eco_hold.tcl``);
#. writes ``6_1_fill.odb`` of the flow variant ``closure`` and runs the flow's final report and GDS on it.

The stage fails if a register-to-register hold miss remains at the fast corner. Paths from input ports are listed but
do not stop it: the flow's SDC puts the port clocks' arrival at zero, and the sign-off modes judge these inputs
against their budgets with the real arrival.

The project's Vt rule (flops and clock cells LVT) now lets a flop be RVT only where the hold ECO's report names it
(``scripts/check_vt.py``). Without the report, the check fails on the swapped database::

    check_vt: FAIL u_assoc/before_q\[30\]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R) is a flop or clock cell but not LVT
    ...
    check_vt: FAIL

Development runs
----------------

Both ran on the routed database of the clean run of commit 4b29996, copied to ``build/hold_test``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run 4b29996
     - First version (7ab9702)
     - Final version (71341db)
   * - Inputs within 5 ps at the fast corner (flow's timing)
     - 71
     - 71
     - 71
   * - Flops swapped to RVT
     - 0
     - 59
     - 58
   * - Inputs within 5 ps after, from registers
     -
     - none
     - 1, a scan input at +4.9 ps fed by the flop kept LVT
   * - Least setup slack of a swapped flop, slow corner (flow's timing)
     -
     - 213.0 ps on its launched paths; its captured paths were not checked
     - 85.8 ps on every path
   * - Stage time, with the final report and GDS
     -
     - 8 min 23 s at 8 threads
     - 8 min 47 s at 4 threads

The flow's own timing agreed with sign-off to 0.1 ps on the worst input (-3.5 ps in both). The stage repeated
exactly: a second run of the first version wrote the same report and a byte-identical database.

A whole sign-off run on the first version's database (``make flow-hold-eco && make signoff-run`` in a checkout of
7ab9702, 41 min) passed every check but slack, and slack failed only on the four hold rows of ``signoff/pending``,
which no longer had anything under them::

    fail pending/hold/func/FF: nothing fails under the pending row chest:slack:hold/func/FF: remove the row
    SIGNOFF FAIL chest (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its hold slack was +3.4 ps at SS, +5.2 ps at FF and +5.4 ps at TT, in both modes. Setup in func at SS fell from
+12.7 to +9.7 ps, into ``u_recon/fwd_data[23]``, a flop that version had swapped: the RVT twin asks for more setup
time at its own inputs, which that version did not check. The final version keeps that flop LVT (its captured
paths had 9.7 ps with the twin), and leaves its one scan input at +4.9 ps of hold in the flow's timing.

Release run
-----------

``make signoff`` from a clean clone of commit 71341db with ``build/`` empty, at ``NUM_CORES`` = 8, started 16:41 and
reached the sign-off verdict at 19:51 (3 h 10 min; detailed routing took 1 h 43 min, 45.6 GB peak, slowed by
revision B's runs beside it). Its routed database holds the same cells, places, connections and wire lengths as the
4b29996 run, and its hold ECO wrote the same report of 58 swaps. ``make signoff-own`` then passed, 6 of 6. The make
was stopped there, before ``signoff-b``, whose routing scheme that commit did not yet have::

    SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Clean run 4b29996
     - Release run 71341db
   * - Setup in func at SS
     - +12.7 ps
     - +12.7 ps
   * - Hold at SS, TT and FF (both modes)
     - -3.5 ps at FF (5 endpoints), -2.1 ps at TT
     - +3.4, +5.4 and +4.9 ps
   * - DRC markers, LVS
     - 0, pass
     - 0, pass
   * - IR drop, VDD and VSS
     - 1.38%, 1.98%
     - 1.38%, 1.98%
   * - Data-net slew at SS, clock-pin slew at TT
     - 270 ps, 42.7 ps
     - 270 ps, 42.7 ps
   * - Port register skew at SS
     - 38.7 ps
     - 38.7 ps
   * - Power in the workload
     - 162.3 mW
     - 162.3 mW
   * - SLVT share, RVT flops
     - not run
     - 9.9%, 58 (own checks)
   * - clk_core insertion delay at SS
     - not run
     - mean 353.7 ps, 311.9 to 404.2 (own checks)

The lock check is not applicable in a checkout outside the project's own folder. ``runs/chest_paths.txt`` and
``runs/chest_layout.png`` come from this run (``make paths``, ``make flow-picture`` on the closed database).

Second release run
------------------

The build machine was replaced after the first release run, so nothing of it was left. ``make signoff-a`` from a
clean clone of commit ee476ce with ``build/`` empty, at ``NUM_CORES`` = 8, started 20:46 and ended with the own
checks at 23:54 (3 h 07 min). Detailed routing took 1 h 34 min at 45.6 GB peak, with nothing else running. Every
sign-off figure and own-check figure equals the first release run's, in the table above::

    eco_hold: 58 flops swapped to RVT, 12 kept, 12 inputs within the margin after, 0 from registers below zero
    SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 6 passed, 0 failed

The same checkout then ran revision B (:doc:`revb_eco`) and ``make handoff`` on this database (10 min), which wrote
revision A's views with ``chest_source.txt`` naming commit 2f90eb4, a clean tree, and the SHA-256 of this run's
``6_final.odb`` and ``6_final.gds``. ``make paths`` on this run wrote the same worst paths and association loop as
``runs/chest_paths.txt``.

Third release run
-----------------

``make signoff`` from a clean clone of commit 7578877 with ``build/`` empty, at ``NUM_CORES`` = 8, on the same
machine as the second, started 03:09. While revision A ran, the checkout was moved forward five times, to commit
83f095f, by fast-forward pulls that changed only revision B's routing rounds (``eco/revb.mk`` and
``flow/eco_route_*.tcl``, ``flow/eco_held_check.tcl``, ``flow/eco_revb_wires.tcl``, since reverted), none of which
revision A's stages read. Revision B's routing rounds ran beside it in the development tree, so detailed routing took
1 h 57 min (peak 43.7 GB, in part in swap). Revision A's part ended with the own checks at 06:53 (3 h 44 min); every
sign-off and own-check figure equals the first two release runs', and its closed database's DEF equals the second
run's byte for byte (the ``.odb`` files differ in their bytes)::

    eco_hold: 58 flops swapped to RVT, 12 kept, 12 inputs within the margin after, 0 from registers below zero
    SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 6 passed, 0 failed

The run was then stopped as ``make`` went on to ``signoff-b``, since revision B's rounds would have run for hours
more; revision B's record is in :doc:`revb_eco`. ``make handoff`` then built revision A's views in
the same checkout, at commit 83f095f.

Fourth release run
------------------

``make signoff-a`` from a clean clone of commit 78ab52d with ``build/`` empty, at ``NUM_CORES`` = 8, on the same
machine, started 09:23 and ended with the own checks at 12:57 (3 h 34 min; detailed routing 1 h 54 min, peak 45.9 GB,
with nothing beside it). Every sign-off and own-check figure equals the first three release runs', and the closed
database's DEF equals the third run's byte for byte (SHA-256 ``eb4678fb...``)::

    eco_hold: 58 flops swapped to RVT, 12 kept, 12 inputs within the margin after, 0 from registers below zero
    SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 6 passed, 0 failed

Revision B was then built and signed off on this database in the same checkout (:doc:`revb_eco`, "Release run of the
spacing mends"), and ``make handoff`` built revision A's views there at commit 8ddf83e, from this database.

Not checked
-----------

- The lock check is not applicable in a checkout outside the project's own folder, in all four release runs.
- The layout picture ``runs/chest_layout.png`` is from the first release run's database, which has the same cells and
  places. It was not drawn again.
