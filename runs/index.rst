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

Other records: :doc:`workload_throughput`, :doc:`detector_threshold`, :doc:`assoc_forms`.
