Rebuilt grid and scan output buffers at 12 tracks
=================================================

The first routed database (:doc:`route_signoff_tracks12`) missed static IR drop (5.80% on VDD, 5.16% on VSS against
3%) and the electrical check's port buffers on 14 scan outputs. We changed the grid and the scan stitching (commit
38d3a99) and ran the flow again from the floorplan on the same synthesis (RTL 95df7d2), with
``make flow-do-floorplan`` through ``make flow-do-gds`` at ``NUM_CORES`` = 12.

Changes
-------

- M7 straps of 1.9 um (were 0.544), M8 and M9 straps of 2.0 um every 6 um (were 1.6 um every 12 um) that reach the
  die edge, and M5 straps every 1.08 um over the two regfiles. The widths and pitches were chosen on a copy of the
  first database, rebuilt with ``flow/pdn.tcl`` and solved with the sign-off command's own drop script, where they
  gave 1.61% on VDD and 2.01% on VSS.
- Stitching puts a BUFx4 beside each scan_out pin that has no buffer. After global placement all 16 ports are
  driven by ``scan_out_buffer_N``.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - floorplan, grid
     - 1 min
     - the regfiles' grid is inserted on both regfiles
   * - placement
     - 9 min
     - 16 scan output buffers, chains of 1,179 or 1,180 flops and one of 60
   * - clock tree and repair
     - 4 min
     - hold +10.0 ps (flow's view, margin 10 ps) after 1,300 hold buffers
   * - global route and repair
     - 11 min
     - no overflow, setup +6 ps, hold +10.0 ps after 548 more hold buffers
   * - detailed route
     - 63 min, 47.8 GB peak
     - 37,164, 4,151, 2,328, 41, 1, 1 and 0 markers; no antenna violation
   * - fill, final report, GDS
     - 7 min
     -

Whole sign-off run
------------------

``make signoff-run NUM_CORES=10 SIGNOFF_ARGS=--record`` on the new routed database, with feed points written from
its grid (commit 99f88ef). ``runs/signoff.csv`` now holds its figures::

    SIGNOFF FAIL chest (not signed off): 20 passed; failed: ir, drc, slack, electrical; open: size, rtl, clocks, sdc

The ir check failed only because the pending rows for drop no longer had anything under them. They are removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed database
     - Rebuilt grid
   * - IR drop, VDD and VSS
     - 5.80%, 5.16%
     - 1.57%, 2.00% (limit 3%)
   * - Setup in func at SS
     - +12.2 ps
     - +16.5 ps
   * - Hold in func at FF
     - +0.5 ps
     - -1.6 ps on 4 endpoints
   * - Scan outputs without a buffer
     - 14
     - 0
   * - Data-net slew over 320 ps at SS
     - none
     - 31 pins, worst 337 ps
   * - Clock slew over 60 ps at TT
     - 7 pins, 65.5 ps
     - 11 pins, 74.2 ps
   * - DRC markers judged
     - 0
     - 49, rule M7.W.2
   * - Router markers, wire length
     - 0, 637,159 um
     - 0, 642,356 um
   * - Cells, utilization
     - 123,575, 62.5%
     - 123,789, 62.5%
   * - Power in the workload
     - 162.9 mW
     - 162.9 mW

New misses and their causes:

- DRC rule M7.W.2 (maximum M7 width 0.64 um, 49 markers at the M7 straps). The technology LEF gives M7 no maximum
  width, so the grid builder accepted 1.9 um. The copy's trials show that M8, M9 and the regfiles' straps give most
  of the gain, so the next grid keeps M7 at 0.64 um or less.
- Hold at FF, -1.6 ps on 4 endpoints from the profile row 1 write registers into macro 3's ``wd_in``. The flow's
  repair left +10 ps on estimated wires.
- Slew at SS on two nets: a 61-pin net of the reorder unit behind a repair BUFx10 and a 52-pin scan_en branch behind
  a BUFx6f in the association region. Swapping the two drivers to SLVT needs no new routing.
- The clock leaf of the stage 1 regfile's registers is the same as before and now reads 74.2 ps: the tree builder
  puts the leaf buffer 75 um south of its nine registers.

These are fixed on the routed database or in the next pass. Setup, routing, LVS, crossings, equivalence, the gate
level runs, coverage, mutants and power pass, and rtl fails only on the power-up difference of the ``tool:`` row.

Own checks on this database (``make signoff-own``): floorplan and pin order pass (supply pins, which the grid now
has on the north edge where M9 meets it, are left out of the pin order), scan shift through all 16 chains passes,
the four-state reset run passes, the SLVT share is 11.1%, port registers lie within 20.2 ps of their mean arrival at
SS and 23.1 ps at FF, and the cell count (123,789) and the 365 dummy loads of the tree that are not LVT fail as
listed.
