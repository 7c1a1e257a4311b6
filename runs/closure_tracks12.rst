Closure of revision A at 12 tracks
==================================

The rebuilt grid (:doc:`grid_rebuild_tracks12`) left five classes of miss: 49 DRC markers of the M7 maximum width,
hold at FF on four register-to-SRAM paths, data-net slew on two nets, clock-pin slew on one leaf, and the rtl
check's power-up difference. We fixed each at its cause in the flow (commit 4b29996) and ran ``make signoff`` from a
clean checkout with ``build/`` empty, at ``NUM_CORES`` = 8. RTL is unchanged (95df7d2).

Causes and fixes
----------------

- DRC M7.W.2. The deck caps M7 at 0.64 um and the technology LEF does not, so the grid builder took 1.9 um straps.
  We read the deck's width and spacing rules of every grid layer (M5 at most 0.48 um, M6 and M7 at most 0.64 um and
  no even multiple of their minimum width, M8 and M9 at most 2.0 um, minimum spacings only) and gave M7 straps of
  0.608 um every 3.6 um, the same metal as before.
- Hold into the SRAMs. Repair left +10 ps on estimated wires, and the extracted wires to the SRAM pins came out
  longer. In mode flow only, the SDC now asks for 20 ps of hold uncertainty at every SRAM clock pin, 10 more than
  sign-off.
- Data-net slew. Repair met 320 ps on estimated wires, and a 61-pin net behind a BUFx10 and a 52-pin scan_en branch
  came out at 337 ps. In mode flow the SDC now bounds slew at 280 ps and fanout at 24. scan_en is no longer left to
  the placer's timing repair, which had spread one tree over the block: ``flow/scan_enable.tcl`` gives each unit a
  BUFx16f at the centre of its loads, and repair builds the rest below it.
- Clock-pin slew. The tree builder placed a gated leaf's buffer at the clock gate, 75 um from its registers. After
  the tree, every leaf buffer more than 25 um from the centre of its sinks moves there (5 moved in this run).
  The builder is also given only LVT cells, so its dummy loads are LVT.
- rtl. Yosys's fsm pass recoded the association state, memory_share widened a delay line, and memory_dff folded
  the feed's read pointer and two counters into read ports, each under names the RTL lacks. A synthesis hook
  (``flow/synth_canonicalize.tcl``) switches fsm recoding off and maps those memories before synthesis proper, and
  only the registers removed as constants stay listed as moved.
- Router memory. Detailed routing peaked at 47.8 GB at 12 threads. At 8 threads it peaked at 45.4 GB, so its memory
  barely follows the thread count. The machine has 24 GB of swap beside its 48 GiB.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 4 min
     - 115,808 cells (117,070 before the hook)
   * - floorplan to detailed placement
     - 10 min
     - scan_en: 1,077 placement buffers removed, eight unit buffers, 922 buffers below them
   * - clock tree and repair
     - 5 min
     - 5 leaf buffers moved, 6,024 hold buffers; setup -24.5 ps on the flow's view
   * - global route and repair
     - 14 min
     - no overflow, setup -5.4 ps on 3 endpoints (flow's view), hold +10.0 ps after 685 more hold buffers
   * - detailed route
     - 81 min, 45.4 GB peak
     - 34,374, 3,490, 2,017, 24, 3, 2, 2 and 0 markers
   * - fill, final report, GDS
     - 15 min
     -

The whole ``make signoff`` took 2 h 30 min to its verdict. The flow's setup figure at the tree and at global route
is pessimistic on paths into gated branches, so the sign-off run was the judge.

Whole sign-off run
------------------

::

    SIGNOFF FAIL chest (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    fail hold/func/FF: -0.003511 ns (at least 0), u_assoc/track_presence[54]$_DFFE_PP_/QN to u_assoc/g_bank[2].u_bank.presence[49]$_DFF_P_/SI; 5 of 37084 endpoints miss
    fail hold/func/TT: -0.002086 ns (at least 0), u_intake/frame_index[0]$_SDFFE_PP0P_/QN to u_intake/g_record[3].record_region_context[1]$_DFFE_PP_/SI; 1 of 37084 endpoints miss

The lock check is not applicable in a checkout outside the project's own folder, where the lock is not found.

.. list-table::
   :header-rows: 1

   * - Figure
     - Rebuilt grid (commit 99f88ef)
     - Clean run (commit 4b29996)
   * - DRC markers
     - 49 (M7.W.2)
     - 0
   * - IR drop, VDD and VSS
     - 1.57%, 2.00%
     - 1.38%, 1.98% (limit 3%)
   * - Setup in func at SS
     - +16.5 ps
     - +12.7 ps
   * - Hold at FF
     - -1.6 ps on 4 SRAM inputs
     - -3.5 ps on 5 scan inputs, none into an SRAM
   * - Hold at TT
     - met
     - -2.1 ps on 1 scan input
   * - Data-net slew at SS
     - 337 ps on 31 pins
     - 270 ps worst (limit 320)
   * - Clock-pin slew at TT
     - 74.2 ps on 11 pins
     - 42.7 ps worst (limit 60)
   * - Port register skew at SS
     - 20.2 ps
     - 38.7 ps (limit 50.9)
   * - rtl check
     - 4 differences in random runs
     - pass
   * - Synthesized cells, placed cells
     - 117,070, 123,789
     - 115,808, 124,825
   * - Routed utilization
     - 62.5%
     - 62.5%

Hold ECO
--------

The remaining misses are scan inputs, each fed by the previous flop of its chain across two clock leaves, and a few
data inputs of the same kind, which repair had left at +10 ps on estimated wires. ``scripts/hold_endpoints.py``
listed the 62 register inputs under 5 ps of hold slack at any corner and mode of this run, each with at least 60 ps of
setup slack (``flow/hold_endpoints.txt``), and ``flow/eco_hold.tcl`` puts a BUFx2 in front of each on the routed
database, legalizes them with every other cell locked and routes the touched nets (``make flow-hold-eco``).

Two ways of routing the ECO failed. Holding every untouched net as a special net and routing only the 124 touched
nets finished with no violation, but the router then crashed while it wrote pin access points back, first with an
HB1xp67 (a master that the block did not use yet) and again with a BUFx2 (signal 11 in
``drt::io::Writer::updateDbAccessPoints``). The stage now routes on the whole routed block after an incremental
global route.
On the whole block the first attempt stopped 14 minutes into the router's first pass with DRT-1231 (no access point
on the scan enable pin of u_detect/window_by_bin[469], an untouched register far from every new cell), as the ECO
notes of the flow warn. The stage now gives such a net new guides and routes again, up to four times. That third
attempt stopped once more at the same pin, gave its net new guides, and was at 50% of the router's next first pass
with 6,961 markers at 45 GB when this record was written. It was not converging, so the hold misses stand in
``signoff/pending`` with their figures.

Not checked
-----------

- ``make signoff-own`` did not run on this database, since ``make signoff`` stops at the failed sign-off run. The
  floorplan, pin order, Vt, scan shift and reset figures in the README come from the previous routed database.
- The hand-off views were not rebuilt from this database.
- The flow's IR drop report (``6_report``, with its own feed assumptions) read 9.41% on VDD, against 18.7% for the
  previous grid. Sign-off, with the bump feed points, is the judge.
