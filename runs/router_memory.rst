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
