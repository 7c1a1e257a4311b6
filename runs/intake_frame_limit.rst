Intake frames at the limit of 256
=================================

A frame ends when its count reaches the limit, which is the descriptor's subcarriers when that is 1 to 240 and 256
otherwise, so only mismatched occasions and fragments that keep an invalid descriptor reach 256. Such a frame takes
its last estimate from the queue head in the same cycle as its 256th sample, and the intake decided the next frame
from that same head. With antenna 0 it issued an end-of-occasion frame and ended the occasion after its first frame.
With another antenna it opened a frame under the current tag, which the real next estimate's tag change then closed at
count 0, so the frame index ran ahead and the occasion ended early. Every shorter limit ends the frame before sample
255, and the next frame is then judged during the padding from the right estimate.

Bench run before the mend
-------------------------

The bench run frame_limit (verification specification, "Runs") was written from the interface specification
for this case. On the RTL before the mend (commit 40b707e) its first group, subcarriers 0 with 256 estimates of
antenna 0 and 10 of antenna 1, already fails::

    BENCH FAIL 11 output mismatches, first output 255: data 038cf204 antenna 0 context 1 last 1, expected 038cf204 0 1 0 (test frame_limit, cycle 2482, 2527185)

rec_last came on the 256th output as well as the 266th, and the ten outputs of antenna 1 came from a fit of antenna 1
alone. Each of the run's nine groups, run alone from reset in a scratch copy, fails there too. The 100 estimates of
antenna 0 then seven antennas of 256 fail first at output 1,123 (counted from 0), the last of antenna 4.

Mend
----

The estimate queue gives the entry behind its head (``behind_valid``, ``behind_data``), which is the capture flop when
one entry is stored. In the cycle of the 256th sample the intake judges the next frame from that entry when the head
is being taken, and from the head otherwise (commit 626159b). When the entry has not arrived, the intake waits in its
NEXT state. The next frame's first estimate therefore still follows the 256th sample directly, and well-formed
traffic, which never reaches 256, takes the same path as before.

Checks on the mended RTL
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Before the mend (40b707e)
     - After (626159b to 5611263)
   * - Bench, eleven runs (``signoff run --only lock,design,bench``)
     - frame_limit fails at output 255, the other ten pass
     - all pass; occasion 4,288, latency 3,851, same context 5,356 cycles, as before
   * - Unit tests (``make units``)
     - the intake's new boundary check was not run on it
     - 6 passed, 0 failed; the intake's frame-limit runs check 37 to 52 boundaries each
   * - Claim trace (``make ci-claim-trace``)
     - not run
     - plain, restructured and revision B pass; frame_limit has 32 associations and no claims, since every occasion
       in it is non-bundled
   * - Coverage and mutants (``signoff run --only lock,design,bench,coverage,mutants``)
     - not run
     - lines 99.834%, branches 99.311%; 29 of 30 mutants caught, the same three survivors as before

The mutants check drew no mutant on the mended lines, so 13 were made by hand in scratch copies of the RTL. The bench
catches 11. The other two, the capture-flop term of ``behind_valid`` removed and ``behind_valid`` only from three
stored entries, change no output. They only make the intake wait a cycle at the boundary, which costs the transform a
bubble frame. The intake unit test now checks that no cycle is lost at a frame boundary when the next estimate was
there in time, and both fail it::

    ERROR gap after frame 0 of occasion 0 (256 estimates): 256th sample taken at 385, estimate 256 accepted at 383, no sample at 386
    ERROR gap after frame 0 of occasion 0 (256 estimates): 256th sample taken at 302, estimate 256 accepted at 299, no sample at 303

One edge stricter, the same check fails on the mended RTL, for frames of 256 and for padded frames alike, so its
timing is exact.

Found on the way
----------------

With ``--seed 2`` and ``--seed 6`` the intake unit test fails in its admission runs, on the RTL before the mend and
after it. The reference model's scratch choice ranks candidates only by whether a bundled descriptor is queued, where
the intake specification ranks them by queue position. With the specification's rule in a scratch copy of the model,
all 120 intake runs of seeds 1 to 10 passed and the bench's expected and trace files came out byte-identical, so no
port output depends on it. The model is unchanged, and the intake specification lists the fault.

Release run of 1.0.2
--------------------

The mend changes the synthesized netlist, so revision A was laid out again from synthesis rather than patched.
``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran from a clean clone of commit 626159b with ``build/`` empty, on a
machine of 15 cores and 47 GiB without swap, under ``scripts/memory_trace.py`` (10 s samples). It started at 11:47.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Peak resident, GB
   * - synthesis to global route
     - 46 min
     - 3.7 (global route)
   * - detailed route
     - 1 h 25 min (router's own line: 1 h 15 min 37 s)
     - 30.2
   * - fill, final report, GDS, hold ECO and its final report
     - 14 min
     - 3.6
   * - sign-off run of revision A (``-j 8``)
     - 31 min
     - 10.5, all checks together
   * - own checks of revision A
     - 6 min
     - 1.8
   * - revision B: patched RTL, synthesis, cones, ECO cells
     - 9 min, then stopped
     - 2.7

The sign-off figure is too low, since the trace then missed the processes that the sign-off command starts from
its worker threads (run record *Revision B on the layout of release 1.0.2*, where the same run took 22.1 GB at
``-j 6``).

Global routing ended with no overflow, and the flow's repair after it left setup at -0.010 ps and hold at +10.0 ps
(its margin) on estimated parasitics. The router's marker counts after its seven passes were 34,353, 3,527, 2,057, 34,
3, 3 and 0. The hold ECO swapped 14 flops to RVT (58 on the earlier layout)::

    eco_hold: 17 register inputs within 5 ps of a hold miss at the fast corner
    eco_hold: 14 flops swapped to RVT, 1 kept, 1 inputs within the margin after, 0 from registers below zero
    SIGNOFF PASS chest: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    own checks: 6 passed, 0 failed

Revision B's ECO then stopped in legalization, 3 h 10 min into the make, which ended with exit status 2::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_regs/eco_revb_cell_105
    [ERROR DPL-0036] Detailed placement failed.

The NOR2 belongs to the register unit, and its connections averaged inside the association region, so the ECO pushed
it out across the region's nearest side, the west one, at (153.04, 81.54) um. There the track store abuts the region,
and the strip between them is full of cells with no fill to clear. The ECO now tries the four exits shortest first
and takes the first whose clearing frees a run of fill as wide as the cell (commit 75578e0). Every other cell's first
exit has room, so only this cell moves. On a copy of the database all 108 new cells then legalized, at most 4.59 um
from their targets.

Sign-off of the final tree
--------------------------

The bench run frame_limit and the intake unit test's boundary check were committed after the release clone was
made, so both sign-off runs were run again in a clean clone of the final tree, on the release run's databases, with
``build/flow`` and ``build/revb`` linked to the release clone's. The RTL and the flow scripts that build revision A
are the same bytes in both commits. Revision A's run was at commit 15f2667 (``make signoff-run NUM_CORES=6
SIGNOFF_ARGS=--record``, 37 min beside the release run's own, 14:15 to 14:52). It ran the eleven bench runs on RTL
and both netlists, frame_limit among them, and ended as the release run's did::

    SIGNOFF PASS chest: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff-own`` then passed (6 of 6, 6 min), and ``make handoff`` built revision A's views in 11.5 min at 2.9 GB.

Revision B on the new layout
----------------------------

``make signoff-b NUM_CORES=8 SIGNOFF_ARGS=--record`` ran in the same clone, moved to commit 75578e0, from 15:16. It
built revision B's RTL and netlist and its cones in 8 min. The ECO added 108 cells and removed 19 (156 and 11 on the
earlier layout), and its new flop's scan link needed one delay buffer::

    eco_revb: scan link u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_ to u_intake/history\[1\]$_SDFF_PN0_/SI holds -3.4 ps at the fast corner, 12.2 ps after 1 BUFx2_ASAP7_75t_L
    eco_revb: u_regs/eco_revb_cell_105 has no room at (153036, 81792) beside the region
    eco_revb: 108 new cells legalized, at most 4.59 um from their targets; 2211 fill cells cleared

The two routing rounds with the other nets held took 28 min at 13.1 GB::

    eco_route_held: 231 nets to route (4 of them over the 108 new cells), 126484 held
    eco_route_held: 11 violations, 11 held nets among them
    eco_route_held: 242 nets to route (4 of them over the 108 new cells), 126473 held
    eco_route_held: 0 violations, 0 held nets among them

The router's check around the copied wiring then found 69 markers between the ECO's wiring and other nets, against
84 on the earlier layout: 28 corner spacing on M2, 32 on M3 and 1 on M4, and 8 end-of-line markers at two places on
M4. The mending script stopped on the first round, at the M4 corner marker::

    eco_spacing_check: 69 markers between the ECO's wiring and another net, 3 within one net's own wiring (not mended)
    Error: eco_spacing_patch.tcl, 353 eco_spacing_patch: on M4 at (166421 107592 166460 107616), u_assoc/_04069_ and u_assoc/net13122 have no wires on neighbouring tracks with a gap between their ends

The script lengthens one of two wire ends that face each other on neighbouring tracks, and at this place it finds no
such pair of wires within 50 nm of the marker. Why the two wires do not match that form was not examined. The make
ended with exit status 2 after 39.7 min. No other mend was tried within this release, so revision B is not signed
off and stands in ``signoff/pending``.

The routed database without the mends (``6_1_fill.odb``, which the spacing loop had not yet replaced) was taken to
its final report and GDS with the flow's own steps, as ``make revb-finish`` does, by the same command line (``make -C
$FLOW_HOME ... FLOW_VARIANT=eco do-6_report do-gds``, 6.3 min, 3.5 GB). On that database, at commit 04a8249,
``make revb-signoff NUM_CORES=8 SIGNOFF_ARGS=--record``, ``make revb-check``, ``make revb-own`` and ``make
handoff-revb`` were run.

::

    SIGNOFF FAIL chest-revb (not signed off): 25 passed; failed: frozen, routing, drc, electrical; not applicable: lock, antenna, rebuilt, levels, record
    fail rules/Corner_Spacing/M2: 28 in build/signoff/revb/routing/violations.txt
    fail rules/Corner_Spacing/M3: 31 in build/signoff/revb/routing/violations.txt
    fail rule/M3.S.6: 16 of 'Min. corner-to-corner spacing between two M3 : 20nm' ... stock blocks have none
    fail slew/func/SS: 15 pins over; worst u_assoc/eco_revb_cell_9/A 0.3718 ns (at most 0.32)
    fail listed: 11 frozen.except names that match no change: u_assoc._09686_, ...

The routing and DRC markers are the unmended spacing places. The slew misses sit on the ECO's new cells, which the
earlier layout did not have. The frozen check's exception list names the 11 gates that the ECO removed on the
earlier layout, so the 19 it removed here count as changes. Everything else passed, among it equivalence with
revision B's RTL, slack (setup +16.0 ps at SS, hold +3.8 ps at FF), IR drop (1.68% and 2.37%), the ECO size goal
(108 of 250, 0 moved), bench, gate-level runs, mutants (29 of 30) and faults (3 of 3). ``make revb-check`` found
the new flop on the gate width's leaf and in chain 7, ``make revb-own`` passed (6 of 6), and ``make handoff-revb``
built views from this database in 13.5 min. Their ``chest_source.txt`` names commit 04a8249.

What revision B still needs on this layout, none of it tried here: a mend for the M4 corner marker's form (or
another routing round for the nets that the markers name), the frozen check's exception list written from this
ECO's removed cells, and buffering of the 15 slew misses. These followed in the run record *Revision B on the layout of release 1.0.2*.

.. list-table::
   :header-rows: 1

   * - Revision A
     - Release 1.0.1 (f2e30ca)
     - Release 1.0.2 (15f2667, database of 626159b)
   * - Setup at SS, mode func
     - +12.7 ps
     - +16.0 ps (``u_recon/match_frame[1]`` to ``u_recon/fwd_data[27]``)
   * - Setup at SS, mode shift
     - +567 ps
     - +565 ps
   * - Hold at SS, TT and FF
     - +3.4, +5.4, +4.9 ps
     - +8.4, +5.2, +3.6 ps
   * - Setup from rec_ready at SS
     - +24.0 ps (to ``u_reorder/spare_count[1]``, path excerpt of release 1.0, the same routing)
     - +45.9 ps (to ``u_reorder/spare[82]``)
   * - Association loop at SS (``make paths``)
     - +376.2 ps
     - +233.0 ps (``taken_q[3]`` to ``taken_q[11]``, through a hold buffer)
   * - Port skew at SS, clock slew at TT
     - 38.7 ps, 42.7 ps
     - 44.5 ps (limit 50.9), 42.7 ps
   * - Static IR drop, VDD and VSS
     - 1.70%, 2.35%
     - 1.68%, 2.37%
   * - Power in the workload
     - 162.3 mW
     - 162.7 mW
   * - Cells synthesized, as placed
     - 115,808, 124,825
     - 116,627, 125,609
   * - SLVT share of cells (own checks)
     - 9.9%
     - 9.8%
   * - Flops swapped to RVT by the hold ECO
     - 58
     - 14
   * - DRC, router markers
     - 0 in 108 windows, 0
     - 0 in 108 windows, 0
