Placement at 12 tracks
======================

We ran the flow from synthesis through detailed placement (``make flow-place``, then ``make flow-ci``) on the RTL at
``TRACKS`` = 12, with the fitter's re-pipelined RTL as it stood during the run. The outline was recomputed from this
synthesis and frozen in ``flow/config.mk``.

Outline
-------

Synthesis gave 115,008 cells and 28,419 um2 of cells and macros (macros 14,009 um2). ``flow/size_core.py`` put the
die at 269.136 x 192.240 um and the core at 266.976 x 190.080 um, 56.0% at the floorplan and 1.4 to 1. The earlier
outline, 286.524 x 204.660 um, came from a partial RTL. The profile rows' channels shrink from 22.3 to 19.4 um.

Association region
------------------

The earlier run on the larger RTL stopped in detailed placement::

    assoc_members: 540 cells joined assoc_group
    [ERROR DPL-0017] cannot place instance u_assoc/before_q\[34\]$_DFFE_PP_.

The 540 cells were buffers that the timing-driven global placer had inserted under ``u_assoc`` and kept
(367 BUFx2, 75 BUFx6f, 66 BUFx3, 28 BUFx5, 4 BUFx10). They belonged to no group, so the placer had spread them with the
top level, outside the exclusive region. Adding them to the group before legalization did not help, because the
detailed placer searches for a site only within its displacement limit (500 sites, 100 rows) of a cell's location.

``flow/assoc_members.tcl`` now moves each new member to the nearest point of the region as it joins the group. It
runs after global placement and before every legalization. On the earlier database, detailed placement then passed
with no member outside the region. The region is now sized for 55% of the unit's synthesized cells, so that the
buffers fit under the 60% cap.

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier run (147,579 cells)
     - This run
   * - Members that joined late
     - 540 after global placement
     - 143 after global placement, 0 after repair
   * - Region fill
     - 67% (placer's figure)
     - 54.9% at the floorplan, 55.6% placed
   * - Members outside the region
     - 540, detailed placement failed
     - 0
   * - ``scripts/check_floorplan.py`` on detailed placement
     - FAIL
     - pass

Placed timing
-------------

Timing comes from ``make flow-timing`` on ``3_5_place_dp.odb`` (detailed placement after repair_design), with
placement parasitics, ideal clocks and the SDC in mode flow. No setup repair runs before the tree.

.. list-table::
   :header-rows: 1

   * - Check
     - Corner
     - clk_core worst, ps
     - clk_core TNS, ps
     - clk_reg worst, ps
   * - setup
     - SS
     - 18.1
     - 0
     - 467.1
   * - setup
     - FF
     - 317.3
     - 0
     - 597.9
   * - hold
     - FF
     - -14.4 (380 endpoints)
     - -2,775
     - -10.6
   * - hold
     - SS
     - -10.7 (4 endpoints)
     - -21
     - -9.5

The worst setup paths run in the intake, from the estimate queue's head pointer to the occasion records' history
fields, and in the transform's second butterfly. The association's worst path, the claim loop from ``tap_q`` to
``tap_track_q``, has 160.6 ps of slack. Hold is repaired after the tree.

Utilization as placed is 58.6% (15,712 um2 of cells and 14,009 um2 of macros), with 110,984 cells, 6,748 taps and
21 macros. SLVT is on 10.7% of the cells.

Clock tree and global route
---------------------------

We tried the tree (``make flow-cts``) and global route (``make flow-do-5_1_grt``) with the hooks as they stand.
``flow/post_cts.tcl`` first stopped on a method that odb boxes lack, and ran once that was fixed. The tree has
1,577 clock nets. After it, the flow's repair closed setup (0.1 ps) and left hold::

    [INFO RSZ-0046] Found 13866 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 5183 hold buffers.

Hold stayed at -104.7 ps, worst at the transform's regfile inputs. Read with propagated clocks and the platform's clock wire figure, the tree spreads its
insertion delay from 201 ps at the transform's clock gates to 497 ps at its registers (325.7 ps of setup skew), and
one leaf buffer alone takes 134.5 ps. The worst hold path, from scan_in[6] to a profile-store register in the fitter,
misses by 196 ps at FF for that reason.

Global routing left no overflow after three extra iterations, with 18.7% of the resources used (M2 41.9%, M3 29.7%)
and 853,311 um of wire. Its setup repair took the worst slack from -51.2 ps (246 endpoints, -4,374 ps) to -0.1 ps.
Its hold repair began at -114.4 ps on 5,150 endpoints and had inserted 188 buffers in its first five minutes, so we
stopped it before it wrote a database.

Not checked here
----------------

``signoff run --early`` on ``3_3_place_gp.odb`` passed lock, placement, exceptions and constrained, and failed sdc::

    fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 12 more: no [[timing.port]] gives input_ns
    fail input_delay/shift: desc_data[0], desc_data[10], desc_data[1] and 9 more: no [[timing.port]] gives input_ns

The limits give no port budget for the scan ports in mode func, nor for any port in mode shift. With budgets for
those ports added to a scratch copy of the limits, the same run gave SIGNOFF PARTIAL. Detailed routing was not run,
and the hold misses after the tree are open.
