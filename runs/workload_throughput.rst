Sustained workload throughput
=============================

The first bench run of the whole block (``signoff run signoff/chest.toml --only lock,design,bench``, RTL of commit
2345161 before its intake change) passed every test but measured ``occasion_cycles`` = 4,924 against the limit of
4,352. The bench prints the interval between the first accepted estimates of consecutive occasions::

    occasion 6: first estimate at cycle 22599, 4096 after the previous
    occasion 7: first estimate at cycle 27523, 4924 after the previous
    occasion_cycles: 13 intervals, mean 4159 cycles
    FIGURE occasion_cycles 4924

Every other interval was 4,096 cycles, the transform's own 16 frames. The one slow occasion was a bundled occasion of
context 1 that followed a non-bundled one. All four contexts had a bundled descriptor in the 4-deep queue, so the
scratch rule fell back to the least recently borrowed context, which was context 1. The bundled occasion then waited
for the borrower's fit to end, as the region rule requires.

The intake now borrows the context whose next bundled descriptor stands furthest back in the queue, and takes the least
recently borrowed only among equals. Region choice is not visible at the outputs, so the model did not change.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After (commit 54a14ce)
   * - occasion_cycles
     - 4,924
     - 4,288
   * - latency_cycles
     - 4,022
     - 4,022
   * - same_context_cycles
     - 5,527
     - 5,527

At 12 tracks (commit a07536f) the figures are 4,288, 3,761 and 5,266 cycles.
