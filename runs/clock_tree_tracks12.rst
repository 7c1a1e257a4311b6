Clock tree at 12 tracks
=======================

The first tree on the 12-track netlist (``runs/place_tracks12.rst``) left hold at -104.7 ps after 5,183 hold
buffers, with 13,866 endpoints failing at the start, and global route's hold repair did not finish. We looked for the
cause of the tree's spread on that database, changed the flow, and ran the RTL of commit 458a874 (12 tracks, with
the detector's sidelobe stage) again from synthesis (``make flow-synth flow-floorplan flow-place``, then
``make flow-cts``, ``make flow-do-5_1_grt`` and ``make flow-route``).

Diagnosis
---------

``make flow-clock`` (``flow/clock_report.tcl``) prints the insertion delay of every clock group. On the earlier
``4_cts.odb``, read with clock wires at the M5 figure as the tree was built, it gave::

    source                 kind       pins   SS min  SS mean   SS max   FF min   FF max
    clk_core               register   6357    408.1    430.8    494.0    214.3    276.8
    clk_core               gate         50    209.7    278.2    335.4    105.4    173.0
    clk_core               sram         23    431.1    474.0    534.6    232.2    316.7
    u_fft/g_gate\[1\]...   register    120    362.9    367.2    380.9    187.7    201.4
    u_intake/g_record\[0\] register    140    432.4    439.7    445.9    220.6    230.6

The 201 to 497 ps of the earlier report mixed two things. Its low end is the clock pins of the clock gates, which the
tree builder clocks early on purpose, since their own branches follow. Its high end was read at the platform's clock
figure of 51 ohm/um, while the tree was built and repaired at 19. At one figure, the registers spread from 363 to
494 ps and the SRAMs reached 535 ps. Three causes remained:

- SRAM clock pins were hung on the leaf net of the nearest register. A pin loads 25 fF, as much as fifty flops.
  The reorder buffer's pin sat at the end of a 73 fF leaf net, 67 ps of wire after its leaf buffer, with a 155 ps
  slew, and was clocked at 535 ps, 100 ps after the registers' mean. The worst hold misses were on the regfile and
  reorder inputs.
- The tree used BUFx24 alone, about 30 ps a level and six levels deep, and the latency balancer added two more
  BUFx24 at the root of the register tree to meet the clock gates' branches.
- Global routing was free to put clock nets on M2 and M3, about twice the resistance that the repair after the tree
  had assumed. Its hold repair therefore started at -114.4 ps on 5,150 endpoints.

Fix
---

- ``CTS_ARGS``: BUFx12 and BUFx16f below a BUFx24 root, clusters of 20 flops within 40 um, a buffer every 80 um.
- ``flow/macro_clocks.tcl``: each SRAM clock pin gets a buffer of its own beside the macro, of the nearest leaf
  buffer's master and fed from that leaf buffer's input.
- ``flow/pre_global_route.tcl``: clock nets on M4 to M7, and clock wires at the M5 figure, as in ``pre_cts.tcl``,
  ``post_cts.tcl``, ``placed_timing.tcl`` and ``clock_report.tcl``.
- The HB delay cells are freed for hold repair after the tree and in global route (the platform bars every ``*xp*``
  cell). The hold margin is 10 ps on top of the SDC's 10 ps of hold uncertainty.

We tried three tree settings on the new placement, each without repair, before the full run:

.. list-table::
   :header-rows: 1

   * - Tree, SRAM pins on their own buffers
     - Registers at SS, ps
     - SRAMs at SS, ps
     - Hold misses before repair
   * - stock (BUFx24 only)
     - 369 to 442
     - 402 to 439
     - 4,720, worst -86.6 ps
   * - BUFx12/16f, 20 flops in 40 um, 80 um
     - 357 to 430
     - 397 to 430
     - 4,636, worst -87.8 ps
   * - BUFx8/12/16f, 16 flops in 30 um, 60 um
     - 341 to 437
     - 401 to 437
     - 5,032, worst -89.3 ps

The second setting is the one in ``flow/config.mk``.

Results
-------

The new RTL synthesized to 117,091 cells and 28,712 um2 (115,008 and 28,419 before). Placement meets setup at SS by
50.9 ps with ideal clocks, at 59.1% utilization. The tree step (``4_1_cts.log``)::

    [INFO CTS-0036]  inserted 22 delay buffers
    final |       2 |      17 |       10 |      0 |     6 |    +0.0% |    0.389 |  -119289.2 |        0.0 |      0 | u_detect/u_ring_gate.u_icg/SE
    [INFO RSZ-0046] Found 8192 endpoints with hold violations.
    final |       4 |    2805 |            0 |    +2.8% |  10.002 |   0.000 | u_reorder/capture[36]$_DFFE_PP_/SI
    [INFO RSZ-0032] Inserted 2805 hold buffers.

.. list-table::
   :header-rows: 1

   * - After the tree
     - Earlier run
     - This run
   * - Registers, SS
     - 363 to 494 ps
     - 357 to 443 ps
   * - Registers, FF
     - 183 to 277 ps
     - 181 to 244 ps
   * - SRAM clock pins, SS
     - 431 to 535 ps
     - 408 to 446 ps
   * - Mean of each gated group against the free registers (407 ps)
     - -64 to +9 ps
     - -33 to +35 ps
   * - Hold misses before repair
     - 13,866 (margin 15 ps)
     - 8,192 (margin 10 ps)
   * - Hold cells in the database, worst hold after repair
     - 12,790 BUFx2, -104.7 ps
     - 7,349 HB4xp67, +9.8 ps
   * - Setup at SS after repair and legalization
     - -0.6 ps
     - -13.8 ps (6 endpoints, -19.0 ps in all)
   * - Repair time
     - 227 s
     - 136 s

Figures after the tree come from ``make flow-clock`` on ``4_cts.odb``, with placement parasitics. The earlier run's
column was read the same way. The worst setup path runs from scan_en to the test enable of a clock gate, which only
mode flow times, since func holds scan_en at 0 and shift runs at 10 ns. The next ones are rec_ready into the
reorder's output registers, at -2.4 ps. The gated groups are balanced to within a buffer or two. The latest are the
four 12-flop valid banks of the association unit and the earliest the transform's gate 4, and the tree builder's own
balancer does not refine further.

Global route
------------

Global routing (``make flow-do-5_1_grt``) left no overflow, with 18.2% of the resources used (M2 41.7%, M3 29.1%)
and 833,913 um of wire. Clock nets run on M4 and M5. Its repair started from far less than before::

    [INFO RSZ-0094] Found 94 endpoints with setup violations.
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -43.159 |  -120085.9 |    -1591.7 |     94 | u_fft/g_stage\[2\].u_butterfly.y_re\[19\]$_DFF_P_/D
        final |       4 |     102 |       33 |      1 |     8 |    +0.0% |    0.177 |  -119715.9 |        0.0 |      0 | u_fft/g_stage\[2\].g_macro.u_delay.write_data\[38\]$_DFF_P_/D
    [INFO RSZ-0046] Found 591 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% |  -9.054 | -27.080 | u_recon/g_entry[8].entry_gains[133]$_DFF_P_/SI
        final |       0 |     577 |            0 |    +0.2% |  10.003 |   0.000 | u_fft/g_stage[3].g_flops.u_delay.line[26][33]$_DFF_P_/SI

.. list-table::
   :header-rows: 1

   * - Global route
     - Earlier run
     - This run
   * - Overflow, usage
     - none, 18.7%
     - none, 18.2%
   * - Setup at the start of repair
     - -51.2 ps, 246 endpoints, -4,374 ps
     - -43.2 ps, 94 endpoints, -1,592 ps
   * - Hold at the start of repair
     - -114.4 ps, 5,150 endpoints
     - -9.1 ps, 591 endpoints within the margin
   * - After repair
     - stopped after five minutes of hold repair
     - setup +0.2 ps, hold +10.0 ps, 577 hold buffers in 268 s
   * - Stage time
     - not finished
     - 13.6 minutes, 6.6 of them in pin access

Read again with global-route parasitics (``make flow-timing`` and ``make flow-clock`` on ``5_1_grt.odb``), setup at
SS is -19.0 ps on the scan_en path to a clock gate's test enable, which only mode flow times, and -0.5 ps on the next
path. Hold is met by 10.0 ps at FF and 10.5 ps at SS. The registers are clocked from 368 to 457 ps at SS and from 188
to 255 ps at FF, so routing widened the spread by about 15 ps. The database holds 123,575 cells of 17,511 um2,
62.1% of the core with the macros, and 7,850 HB4xp67 hold cells.

``scripts/check_floorplan.py`` on this database first failed every chain, because its walk stopped at the hold
buffers in front of the scan inputs. It now follows them. It then found nine hold buffers under ``u_assoc`` that
global route's own legalization had left just outside the region::

    check_floorplan: FAIL 9 association cells are not in assoc_group
    check_floorplan: FAIL 9 association cells lie outside assoc_region

``flow/post_global_route.tcl`` now joins them to the region after global route, legalizes them and routes their
nets again. Tried on this database in a scratch session, it moved them by 0.5 um at most and left none outside. We
stopped the detailed routing that had started on the first global route, and ran global route again with the hook
before routing. The repair's figures came out the same, and the check now fails only its utilization window of 50 to
62%, which was set for placement, at 62.1%.

Detailed routing
----------------

``make flow-route`` with 10 threads started on the second ``5_1_grt.odb``. Its first pass took 20 minutes and left
the usual first-pass markers, most of them on M2::

    [INFO DRT-0199]   Number of violations = 36672.
    [INFO DRT-0267] cpu time = 03:00:10, elapsed time = 00:20:05, memory = 37175.61 (MB), peak = 39592.38 (MB)

The router peaks near 40 GB of the machine's 47 GB at this size, so nothing else large should run beside it.
The run was stopped in its second pass, at 40% with 25,996 violations, and ``make flow-finish`` never started. No
routed database or GDS exists from this run.

Not checked here
----------------

The repair's own count (RSZ-0032) is that of its insertions. The database holds 7,349 cells named ``hold*``, and
6,858 of them drive a scan input. The chains are stitched by location before the tree, so neighbours in a chain often
hang on different clock groups, and SDFH feeds the next SI straight from QN. Ordering each strip's flops by leaf
buffer after the tree should remove many of them, which we have not tried. Sign-off timing with extracted parasitics
was not run here, and detailed routing was still running when this record was written.
