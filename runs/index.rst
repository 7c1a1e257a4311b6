Runs
====

Each row is one flow run that decided something. Slacks are at SS for setup and FF for hold, in ps, from the flow's
own timing at that stage (ideal clocks before the tree, estimated parasitics before extraction). Area is cells and
macros. The record of each run names its RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, um2
   * - :doc:`synth_tracks16`
     - synthesis
     - none
     - none
     - none
     - none
     - none
     - 28,461
   * - :doc:`place_tracks12`, placement
     - detailed placement
     - +18.1
     - 0
     - -14.4
     - none
     - none
     - 29,917
   * - :doc:`place_tracks12`, tree and global route
     - global route (hold repair stopped)
     - -0.1
     - not recorded
     - -114.4
     - 0
     - none
     - not recorded

   * - :doc:`clock_tree_tracks12`, placement
     - detailed placement
     - +50.9
     - 0
     - -14.9
     - none
     - none
     - 30,009
   * - :doc:`clock_tree_tracks12`, tree
     - clock tree
     - -13.8
     - -19.0
     - +9.8
     - none
     - none
     - 31,458
   * - :doc:`clock_tree_tracks12`, global route
     - global route; detailed route stopped in its second pass
     - -19.0 (scan_en path of mode flow only; -0.5 otherwise)
     - -19.5
     - +10.0
     - 0
     - 25,996 router markers, pass 2 unfinished
     - 31,520

   * - :doc:`route_signoff_tracks12`
     - GDS, whole sign-off run in both modes
     - +12.2 (func, sign-off at SS)
     - 0
     - +0.5 (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers judged
     - 31,521

   * - :doc:`grid_rebuild_tracks12`
     - GDS, whole sign-off run in both modes
     - +16.5 (func, sign-off at SS)
     - 0
     - -1.6 (func, sign-off at FF, 4 endpoints)
     - 0
     - 0 router markers, 49 DRC markers (M7.W.2)
     - 31,539

   * - :doc:`closure_tracks12`
     - GDS from a clean checkout, whole sign-off run in both modes; hold ECO not completed
     - +12.7 (func, sign-off at SS)
     - 0
     - -3.5 (func, sign-off at FF, 5 scan inputs)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,529

   * - :doc:`closure_hold_eco`
     - GDS from a clean checkout with the hold ECO (Vt swap), whole sign-off run in both modes
     - +12.7 (func, sign-off at SS)
     - 0
     - +4.9; +3.4 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,529

   * - :doc:`closure_hold_eco`, second release run
     - GDS from a clean checkout with the hold ECO, whole sign-off run in both modes (SIGNOFF PASS)
     - +12.7 (func, sign-off at SS)
     - 0
     - +4.9; +3.4 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,529

   * - :doc:`closure_hold_eco`, third release run
     - GDS from a clean checkout with the hold ECO, whole sign-off run in both modes (SIGNOFF PASS)
     - +12.7 (func, sign-off at SS)
     - 0
     - +4.9; +3.4 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,529

   * - :doc:`closure_hold_eco`, fourth release run
     - GDS from a clean checkout with the hold ECO, whole sign-off run in both modes (SIGNOFF PASS)
     - +12.7 (func, sign-off at SS)
     - 0
     - +4.9; +3.4 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,529

   * - :doc:`revb_eco`, release run
     - revision B ECO to GDS on the signed-off database, whole sign-off run in both modes (SIGNOFF FAIL)
     - +13.0 (func, sign-off at SS)
     - 0
     - +2.6; +1.8 at SS (func, sign-off at FF)
     - 0
     - 83 router markers, 58 DRC markers (corner spacing)
     - 31,542
   * - :doc:`revb_eco`, routing rounds with a check against held nets (reverted)
     - revision B ECO to GDS on revision A's closed database, five rounds, whole sign-off run (SIGNOFF FAIL, lvs)
     - +12.9 (func, sign-off at SS)
     - 0
     - +3.4; +2.7 at SS (func, sign-off at FF)
     - 0
     - 37 router markers, 20 DRC markers, 1 short
     - 31,542
   * - :doc:`revb_eco`, release run of the spacing mends
     - revision B ECO to GDS on the signed-off database with the spacing mends, whole sign-off run in both modes
       (SIGNOFF PASS)
     - +13.0 (func, sign-off at SS)
     - 0
     - +2.6; +1.8 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,542
   * - :doc:`router_memory`, first pass of detailed routing on a copy of the global-routed database, one factor at a
       time (eleven runs)
     - 10% to 30% of the first pass, then stopped
     - none
     - none
     - none
     - none
     - none (6,625 markers at 30%, as before)
     - 31,529
   * - :doc:`router_memory`, release run of 1.0.1, revision A
     - GDS from a clean checkout with the thinned grid vias and the hold ECO, whole sign-off run in both modes
       (SIGNOFF PASS)
     - +12.7 (func, sign-off at SS)
     - 0
     - +4.9; +3.4 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,529
   * - :doc:`router_memory`, release run of 1.0.1, revision B
     - revision B ECO to GDS on the release run's closed database, with the spacing mends, whole sign-off run in
       both modes (SIGNOFF PASS)
     - +13.0 (func, sign-off at SS)
     - 0
     - +2.6; +1.8 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,542
   * - :doc:`intake_frame_limit`, release run of 1.0.2, revision A
     - GDS from a clean checkout of the mended RTL, laid out again from synthesis, with the hold ECO, whole sign-off
       run in both modes (SIGNOFF PASS, also in the final tree)
     - +16.0 (func, sign-off at SS)
     - 0
     - +3.6; +8.4 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,632
   * - :doc:`intake_frame_limit`, release run of 1.0.2, revision B
     - revision B ECO on the new database, stopped in legalization (DPL-0036, one cell against the track store)
     - none
     - none
     - none
     - none
     - none
     - none
   * - :doc:`intake_frame_limit`, revision B with the ECO's exit rule mended
     - revision B ECO on the new database, routed in two rounds; spacing mends stopped on an M4 corner marker, GDS
       from the unmended database, whole sign-off run (SIGNOFF FAIL: frozen, routing, drc, electrical)
     - +16.0 (func, sign-off at SS)
     - 0
     - +3.8; +8.8 at SS (func, sign-off at FF)
     - 0
     - 68 router markers, 26 DRC markers
     - 31,640
   * - :doc:`revb_relayout`, release run attempt from a clean checkout of 6d23d23
     - detailed routing of revision A, killed for memory after 70 min beside revision B's sign-off run
     - none
     - none
     - none
     - 0
     - none
     - none
   * - :doc:`revb_relayout`, revision B with the drive buffer (beb310f)
     - revision B ECO routed in two rounds; spacing mends stopped on a second M4 corner marker
     - none
     - none
     - none
     - 0
     - 65 spacing markers (ECO's check)
     - none
   * - :doc:`revb_relayout`, revision B mended (7feec93, then whole at 5dd250d)
     - spacing mends in three rounds, GDS, whole sign-off run (SIGNOFF PASS)
     - +16.0 (func, sign-off at SS)
     - 0
     - +3.9; +8.8 at SS (func, sign-off at FF)
     - 0
     - 0 router markers, 0 DRC markers
     - 31,640

Other records: :doc:`assoc_claim_trace`, :doc:`revb_eco`, :doc:`workload_throughput`, :doc:`detector_threshold`, :doc:`assoc_forms`.
