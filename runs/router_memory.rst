Detailed-router memory
======================

The release build of 1.0 (commit eb8214c) did not finish on a machine of 15 cores and 47 GiB without swap. Detailed
routing was killed for memory after 2 h 23 min, at 49.0 GB resident and 8 threads, at 90% of its second pass. The
earlier release runs had recorded 45.4 to 45.9 GB on a machine with 24 GB of swap, where the resident figure leaves
out what was swapped. No other stage passed 4 GB. The router's own lines from the fourth release run (commit 78ab52d)
show where the memory goes::

    [INFO DRT-0267] cpu time = 00:01:38, elapsed time = 00:00:25, memory = 3935.14 (MB), peak = 3984.08 (MB)
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:01, memory = 16351.54 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:04:09, memory = 28042.69 (MB).
        Completing 30% with 6625 violations.
        elapsed time = 00:06:44, memory = 34153.71 (MB).
    ...
        Completing 100% with 21726 violations.
        elapsed time = 00:30:04, memory = 42478.96 (MB).

The memory grows by 12 GB in the first tenth of the first pass, while there is not yet a single marker, so markers do
not explain it. The marker count changes only at 25%, 50%, 75% and 100% of each pass, which shows that a pass runs
as four batches of workers, a quarter of the die each.

Measurements
------------

Every run started from a copy of that run's ``5_1_grt.odb``. Pin access was computed once with ``pin_access`` (7
threads, 7 min 47 s, 0.9 GB) and saved, and each run then called ``detailed_route -droute_end_iter 1 -no_pin_access``
in a bare OpenROAD session (no Liberty or SDC, which is why its start is 1 GB below the flow's), with one factor
changed. Swap was off. A run was stopped at 30% of the first pass or at 20 GB. The figures are the router's own
``memory =`` lines, in GB, with the elapsed time of the pass at 10%.

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Grid cuts (V1, V7, V8)
     - 10%
     - 20%
     - 30%
     - Time to 10%
   * - flow's route stage, fourth release run
     - 8
     - 3,703,427, 969,696, 848,232
     - 16.4
     - 28.0
     - 34.2
     - 2 min 01 s
   * - pin access in the run
     - 7
     - as above
     - 14.8
     - stopped
     -
     - 2 min 34 s
   * - pin access saved (reference)
     - 7
     - as above
     - 14.8
     - stopped
     -
     - 2 min 32 s
   * - fewer threads
     - 4
     - as above
     - 14.3
     - stopped
     -
     - 4 min 11 s
   * - jemalloc in place of the C library's allocator
     - 7
     - as above
     - 14.1
     - stopped
     -
     - 1 min 53 s
   * - no V1 arrays
     - 7
     - 0, 969,696, 848,232
     - 10.4
     - stopped
     -
     - 2 min 17 s
   * - no V6, V7 or V8 arrays
     - 7
     - 3,703,427, 0, 0 (and no V6)
     - 12.6
     - stopped
     -
     - 2 min 09 s
   * - no V1, V6, V7 or V8 arrays
     - 7
     - 0, 0, 0
     - 8.2
     - 13.6
     - 16.5
     - 1 min 59 s
   * - V1 every 0.54 um
     - 7
     - 247,279, 969,696, 848,232
     - 10.6
     - 18.8
     - stopped
     - 2 min 09 s
   * - V1 every 0.54 um, V7 at 0.312 um, V8 at 0.342 um (the fix)
     - 7
     - 247,279, 65,268, 99,792
     - 8.7
     - 14.8
     - 18.2
     - 2 min 19 s

What the memory follows:

- Not the thread count. At 4 threads the first tenth took 14.3 GB, against 14.8 at 7 (and the review's 47.8 GB peak
  at 12 threads against 45.4 at 8).
- Not the allocator. With jemalloc the first tenth took 14.1 GB. The C library's per-thread arenas are not the
  cause, and no allocator setting would have brought the peak under 40 GB.
- Not pin access. Access points computed in the run or read from the database gave the same 14.8 GB.
- The grid's via cuts. The router's region query holds each cut of a special-net via array as a shape of its own
  (3,969,874 shapes on V1, 969,696 on V7, 848,232 on V8). Without the row-long V1 arrays the first tenth took 4.4 GB
  less, without the strap arrays 2.2 GB less, and without both 6.6 GB less, 60% of its growth.

A heap trace (heaptrack, 7 threads, stopped after 15 minutes early in the first batch, since the trace slows the
router greatly) had 4.2 GB of heap live when it was stopped. Of that, 1.18 GB were the routing grids of 46 workers,
against 7 workers running, and 1.1 GB the design-rule worker's polygons, edges, corners and rectangles of pins and
fixed shapes. The workers that had finished still held their data, so the memory grows with the number of workers in
a batch times what each holds, and what each holds grows with the fixed shapes in its window.
Guides were not varied: they follow placement and global routing, which these runs kept.

Fix
---

``flow/pdn.tcl`` gives the three dense connections a cut pitch. The rails meet at a V1 cut every 0.54 um (495 cuts a
row, against 7,416 at pdngen's 36 nm), M7 to M8 crossings take 14 V7 cuts at 0.312 um (against 208), and M8 to M9
crossings take 36 V8 cuts at 0.342 um (against 306 at the deck's minimum of 0.114 um). That leaves 412,339 of the
5,521,355 cuts. Every other via, strap and rail is unchanged, and so are the outline, the pins and the M8 and M9
straps that the bump feed points sit on. With the fix the first tenth of the pass took 8.7 GB and the first
30% 18.2 GB, where the unchanged grid had 14.8 and, in the flow's own run, 34.2.

The current through one V1 cut is that of the cells between two cuts of a rail, and a V7 or V8 array carries a
share of one bump's current, so the sparser arrays add little drop beside the rails' own. The release run's IR
figures below bear that out.

Release run of 1.0.1
--------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit f2e30ca with ``build/`` empty,
on a machine of 15 cores and 47 GiB with swap turned off (``swapoff -a``), under ``scripts/memory_trace.py``, which
sampled the resident memory of the whole process tree every 5 s. It started at 23:22. The flow's own time lines give
each flow step, and the trace gives the total of every process running at once.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak resident, GB
   * - synthesis to global route
     - 38 min
     - 3.7 (global route)
   * - detailed route
     - 1 h 31 min (1 h 54 min before)
     - 30.8 (45.9 before, with swap)
   * - fill, final report, GDS, hold ECO and its final report
     - 14 min
     - 3.7
   * - sign-off run of revision A (``-j 8``)
     - 31 min
     - 10.9, all checks together
   * - own checks of revision A
     - 6 min
     - 1.9
   * - revision B: patched RTL, synthesis, cones, ECO cells
     - 9 min
     - 3.4
   * - revision B: two routing rounds with the other nets held
     - 24 min
     - 9.4
   * - revision B: spacing checks and mends, final report, GDS
     - 8 min
     - 7.4
   * - sign-off run of revision B (``-j 8``)
     - 31 min
     - 13.2, all checks together
   * - own checks of revision B
     - 5 min
     - 1.9
   * - ``make signoff``, whole
     - 4 h 18 min, 23:22 to 03:41
     - 30.8

A GB here is a million of the kilobytes (1,024 bytes) that the flow's time lines and ``/proc`` give, as in the
earlier records. The two sign-off figures are too low. The trace then followed only the processes started from a
process's main thread, and the sign-off command starts its checks from worker threads. Traced with every thread's
children, the sign-off runs of release 1.0.3 took 22.1 GB (revision A, ``-j 6``) and 26.0 GB (revision B, ``-j 8``),
run record *Revision B on the layout of release 1.0.2*. The detailed router is one process, and its figure
stands. The make ended with exit status 0. ``make handoff``, run beside revision B's stages once revision A
was signed off, took 11.5 min at 3.1 GB, and ``make handoff-revb`` ran after the make (10.6 min, 3.1 GB).

The router's lines, against those quoted at the top::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:01:20, memory = 10046.01 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:02:41, memory = 16279.83 (MB).
        Completing 30% with 6625 violations.
        elapsed time = 00:04:12, memory = 19545.20 (MB).
    ...
        Completing 100% with 21726 violations.
        elapsed time = 00:24:19, memory = 27059.35 (MB).
    ...
    [INFO DRT-0267] cpu time = 10:40:15, elapsed time = 01:24:31, memory = 27298.63 (MB), peak = 30056.89 (MB)

Every marker count of every pass equals the fourth release run's, down to 0 after the last. The signal routing did
not change: the NETS and COMPONENTS sections of the routed DEF, before and after the hold ECO, are the same bytes as
in the fourth release run, and only the grid's special wiring differs. The hold ECO swapped the same 58 flops, and
revision A's sign-off run gave the same timing::

    eco_hold: 58 flops swapped to RVT, 12 kept, 12 inputs within the margin after, 0 from registers below zero
    SIGNOFF PASS chest: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: 6 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Revision A
     - Release 1.0 (fourth release run, 78ab52d)
     - Release 1.0.1 (f2e30ca)
   * - Setup at SS, mode func
     - +12.7 ps
     - +12.7 ps
   * - Hold at SS, TT and FF
     - +3.4, +5.4, +4.9 ps
     - +3.4, +5.4, +4.9 ps
   * - Static IR drop, VDD and VSS
     - 1.38%, 1.98%
     - 1.70%, 2.35%
   * - Power in the workload
     - 162.3 mW
     - 162.3 mW
   * - Router markers, DRC markers (108 of 540 windows)
     - 0, 0
     - 0, 0
   * - Vias in signal routing
     - 1,228,217
     - 1,228,217

The drop grew by 0.32 points on VDD and 0.37 on VSS, at the same two macros as before (the 64-word regfile in the
south-west corner for VSS and a reorder buffer for VDD), whose current comes down through the thinned V7 and V8
arrays. The same grid drawn on the fourth release run's closed database gave the same two figures before this run.

Revision B was rebuilt by its ECO script on this database with the same result as in release 1.0: 156 cells added
and 11 removed, routing rounds of 291 and 318 nets (27 held nets released), and spacing checks of 84, 3 and 0
markers between the ECO's wiring and another net::

    eco_revb: 156 cells added, 11 removed
    eco_spacing_check: 0 markers between the ECO's wiring and another net, 9 within one net's own wiring (not mended)
    SIGNOFF PASS chest-revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
    own checks: 6 passed, 0 failed

Its figures equal release 1.0's but for the grid: setup +13.0 ps at SS, hold +1.8 ps at SS, +5.3 at TT and +2.6 at
FF, port skew 38.9 ps, power 162.3 mW, 0 router and 0 DRC markers, and IR drop 1.70% on VDD and 2.35% on VSS. Both
sign-off runs recorded their figures in ``runs/signoff.csv`` (``--record``), which replaced revision A's rows from the
first routed run.

Not checked
-----------

- The lock check is not applicable in a checkout outside the project's own folder.
- The release checkout's only change during the run was ``runs/signoff.csv``, written by ``--record``, so the views'
  source files name commit f2e30ca "with uncommitted changes". The recorded file is committed after the run.
- The layout picture ``runs/chest_layout.png`` was not drawn again. The cells, their places and the signal routing are
  those of release 1.0, and only the grid's via cuts differ.
- Guides were not varied in the measurements, and the heap trace covers only the start of the first batch.
