Revision B ECO on revision A's routed database
===============================================

Revision B adds the narrow gate enable ASSOC_CTRL[4] and narrows the association gate of tracks that missed the
latest occasion. The change is a script on revision A's routed database, ``make revb`` in ``eco/revb.mk``:

#. ``revb-synth`` synthesizes the patched copy of the RTL (``make revb-rtl``) with revision A's settings,
   ``DESIGN_CONFIG=flow/config.mk``, under ``build/revb/flow``.
#. ``revb-patch`` runs ``flow/eco_cones.py``. It pairs the registers of the routed database and of the new netlist
   by name, simulates both on 8,192 random vectors with registers, ports and macro outputs free, and takes as changed
   every register whose next state differs or whose new cone reads a register that only revision B has. For each
   changed register it looks for the new next state as a small function of nets that the database already has: the
   register's old next state, the registers of its support and the nets of its old cone. The random vectors choose
   the nets, and every assignment of the cone's free variables (at most 24) then decides the function exactly, or
   sends the assignments that the chosen nets cannot tell apart back to the choice. Where that fails, the new
   netlist's cone is copied, cut where a database net has the same signature.
#. ``revb-route`` runs ``flow/eco_revb.tcl`` on ``REVB_START`` (revision A's closed database,
   ``build/flow/results/asap7/chest/closure/6_final.odb``): it adds the cells, stitches the new flop, sweeps dead
   gates, puts delay buffers on the new flop's scan link until it holds 10 ps at FF, and legalizes the new cells with
   every start cell locked. ``flow/eco_route_held.tcl`` then routes the
   touched nets in a scratch database with every other net held, in rounds, and ``flow/eco_revb_wires.tcl`` copies
   their wiring back, fills, and writes ``6_1_fill.odb`` of the flow variant ``eco``. ``flow/eco_spacing_check.tcl``
   then runs the router's check around the routed nets on that database, and ``flow/eco_spacing_patch.tcl`` mends
   the spacing markers between them and other nets, in up to four rounds, after which the check must find none
   (section "Spacing mends").
#. ``revb-finish`` runs the flow's ``do-6_report do-gds`` on that variant, and ``revb-check`` runs
   ``scripts/check_revb_flop.py``.

Start databases
---------------

Development started on a copy of revision A's routed database before the narrower M7 grid (``build/revb_eco/start``,
the database of the second whole sign-off run in :doc:`route_signoff_tracks12`). That database was synthesized before
``flow/synth_canonicalize.tcl`` joined the settings, so its register names match revision B only when revision B is
synthesized without it: the development runs used ``REVB_FLOW_ARGS="SYNTH_CANONICALIZE_TCL="``. The figures below
marked *final* come from revision A's run on the narrower M7 grid (flow commit 4b29996), copied to
``build/revb_eco/final_start`` and given as ``REVB_START``, with revision B synthesized by ``make revb-synth`` with
the committed settings. The release run (below) starts from the database that ``make signoff-a`` signs off in the
same checkout, with no ``REVB_START``.

Patch
-----

Both start databases give the same changes: the twelve gate flags ``u_assoc/candidate_q[*]`` and the read data bit
``u_regs/u_core.done_rdata[4]`` change, ``u_regs/u_core.cfg_narrow_missed`` is added, and nothing else. On the old
start database four registers with generated names pair in order, and 40 registers of revision B's synthesis
(``record_subcarriers``, ``record_mismatch``, ``occasion_complete``) reach no output and are left out, as the flow
had removed them from revision A.

A copy of the new netlist's cones, cut at nets of the same signature, took 343 cells on the old start database,
about 27 a gate flag, because revision B's comparator against the narrowed gate has no counterpart in revision A.
Resubstitution brought that down. From ``make revb-patch``, final::

    eco_cones: 13 registers changed, 1 added, 0 removed, 0 outputs and 0 macro pins changed
    eco_cones: u_regs/u_core.done_rdata[4] = (s[0]) | (s[1] & ~s[2] & ~s[3] & s[4] & s[5]) over u_regs/_0270_, ... 4 cells
    eco_cones: u_assoc/candidate_q[3] is no function of the nets that the vectors chose
    eco_cones: 151 cells in the patch, 145 under u_assoc, 6 under u_regs

Eleven gate flags became a function of their old next state and six to twelve existing nets, 5 to 12 cells each.
``candidate_q[3]`` fell back to a copy of its cone. On the old start database all thirteen were resubstituted, 93
cells in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Development start
     - Final start
   * - cells added
     - 93
     - 151
   * - cells removed (dead gates)
     - 0
     - 11
   * - cells moved (sign-off, placed patch)
     - not measured (route stopped)
     - 0
   * - cells resized (sign-off, placed patch)
     - not measured
     - 0
   * - nets rerouted
     - not measured
     - not measured on a routed database
   * - nets given to the router
     - 183
     - 281
   * - fill cells cleared for legalization
     - 1,806
     - 2,387

The enable flop hangs on ``clknet_1_0__leaf_u_regs/u_core.assoc_ctrl_clock``, the leaf of the gate width's clock gate
with two sinks, and joins the scan chain right after ``u_regs/u_core.cfg_gate[1]`` (final; ``cfg_gate[2]`` on the old
start database). Every other new cell lies in the association region, apart from the flop and the four cells of its
data and read-back logic beside the register unit.

Routing
-------

A plain ``detailed_route`` on the routed database reroutes the whole design. A trial at 4 threads passed 12.8 GB in
its first iteration and was stopped. On the clean run's database a whole-block route after an incremental global
route stopped twice with DRT-1231 on an untouched pin and then ran as a full reroute (22,166 markers after its first
pass, as many as the flow's own route), and was stopped.

Holding every untouched signal net as a special net, its wiring copied to special wires, lets the router route only
the touched nets. Done in the routed database itself, the router crashed writing pin access points back (signal 11,
three times). The stage now does it in a scratch database read from the placed patch's DEF
(``flow/eco_route_held.tcl``), and copies the routed nets' wiring back into the placed database through the scratch
database's DEF (``flow/eco_wires.tcl``, ``flow/eco_revb_wires.tcl``). The copy encodes each path as the DEF reader
would; on 1,409 nets of revision A, 114 of them with non-default rules, it gave wires whose ops equal the
originals'.

On the development start (revision A with the hold ECO's first version, ``build/hold_test``):

- One session, 20 router iterations: 281 nets, 48 violations left (35 shorts on M2 between new nets and held nets
  in the association region), 26 held nets named. A second global route in the same session left the released
  nets' guides unconnected (DRT-0218), so each round is now a session of its own from the same DEF.
- The next round, with those nets released (and, by a slip in seeding the list by hand, VSS, which made it stop on
  an unrouted special net), came to 1 violation and named one more held net. The round after routed 308 nets with
  0 violations after 10 iterations, in 9 min 16 s at 8 threads and 14.6 GB. The wiring of the 308 nets was copied,
  the gaps filled, and the final report and GDS written (15 min for the last round onwards).

The router does not check a held net against anything, since it takes it as fixed. A sign-off run on that patch
(``build/signoff/revb_dev``, stopped after equiv to leave memory to revision A's clean run) failed LVS on two
shorts: held wiring on M1 to M2 over the new flop and a new cell shorted into them. The stage now also routes every
held net whose wiring lies over a new cell on a layer that the cell draws on; on that patch these are 5 nets, the
four that LVS named among them. That run otherwise passed placement, size, structure, grid, design, frozen and
equiv.

Checks
------

``signoff run signoff/chest_revb.toml --only equiv,frozen,structure,goals -j 1 --out build/signoff/revb-placed``
on the placed patch before routing (``CHEST_ECO_PLACED``), final start::

    PASS  structure    7 of 7 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 100 s
    FAIL  frozen       9 of 10 items passed, 164 s
            fail placement: 11 changes: u_assoc._09686_ (removed), u_assoc._09688_ (removed), ... and 6 more
    figures: eco_cells=151

Equivalence with revision B's synthesized netlist holds in function mode. Frozen kept outline, pins, pin order,
clock tree (with the new flop excepted), and layers V7 to M9; the placement item failed only on the eleven swept
gates. Cleared fill is not counted. With the gates listed under ``[frozen] except``, ``--only frozen,equiv`` on the
same placed patch gave::

    PASS  equiv        6 of 6 items passed, 97 s
    PASS  frozen       10 of 10 items passed, 153 s
            note: placement: frozen.except allows 11 changes

The goals that need bench or placement figures were not run in that selection; ``eco_cells`` read 151 against 250.

``scripts/check_revb_flop.py`` on revision A's database fails, as it must::

    check_revb_flop: FAIL no register u_regs/u_core.cfg_narrow_missed in build/revb_eco/start/6_final.odb

First routed patch
------------------

On revision A's closed database, with the committed scripts of commit 5a5cf24. The start is the closed database of
the hold ECO's final version on the routed database of commit 4b29996 (``build/hold_test2``); the clean run of
revision A at commit 71341db rebuilt a database with the same cells, masters, places, connections and wire lengths on
every net, and its hold ECO swapped the same 58 flops (compared by a script of OpenDB reads, not committed). Revision B
was synthesized by ``make revb-patch`` (6 min 47 s, with the cone search), placed by ``flow/eco_revb.tcl`` and routed
in three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Violations left
     - Held nets named
     - Time
   * - 1
     - 286 (281 touched, 5 held nets over new cells)
     - 37
     - 23
     - 19 min, beside revision A's detailed route
   * - 2
     - 309
     - 1
     - 1
     - 13 min
   * - 3
     - 310
     - 0
     -
     - 11 min, 11.6 GB peak

.. list-table::
   :header-rows: 1

   * - Figure
     - Final
   * - cells added
     - 151 (145 under u_assoc, 6 under u_regs)
   * - cells removed (dead gates)
     - 11
   * - nets whose pins changed
     - 281
   * - nets rerouted
     - 310 (24 of them released from hold)
   * - fill cells cleared for legalization
     - 2,387, refilled after routing

``scripts/check_revb_flop.py`` on the result::

    check_revb_flop: u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) clocked by leaf clknet_1_0__leaf_u_regs/u_core.assoc_ctrl_clock, 3 sinks, gate u_regs/u_core.u_assoc_ctrl_gate.u_icg through 2 buffers
    check_revb_flop: the leaf had 2 sinks in the start database
    check_revb_flop: scan chain 7, flop 1100 of 1178, after u_regs/u_core.cfg_gate[1]$_SDFF_PN1_; gate width registers on it: 4
    check_revb_flop: PASS

``signoff run signoff/chest_revb.toml -j 6 --out build/signoff/revb`` with ``revb_flow``, ``revb_layout`` and
``revb_start`` naming this run, started 19:48. At release, 20:19, it had passed lock, placement, size, structure,
grid, bench, equiv, design, crossings, frozen, coverage, electrical, parasitics, corners, lvs, exceptions,
constrained, clocks, sdc, macros, power and ir, and failed slack; drc, routing, gatesim, rtl, mutants, faults and
goals had not reported, and the run was stopped at release. So revision B is not signed off. The slack failure::

    fail hold/func/FF: -0.014584 ns (at least 0), u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_/QN to u_regs/u_core.occasion_count[5]$_SDFFE_PN0P_/SI; 1 of 37086 endpoints miss
    fail hold/func/TT: -0.002068 ns (at least 0), the same path

and the same in mode shift. Setup passed at every corner in both modes. The new flop's output runs straight into the
scan input of the flop after it in the chain, over a short new wire, the same class as revision A's last hold misses,
but by more than one RVT swap gives (about 10 ps).

Scan link hold
--------------

``flow/eco_revb.tcl`` splices the new flop in after the scan input of the register that it follows, that is, after
the delay buffers that the flow had put on revision A's link from ``cfg_gate[1]`` to ``occasion_count[5]``. Those
buffers now hold the link between two flops of one leaf, and the new flop reaches ``occasion_count[5]``, on another
leaf, over a bare wire. The stage now times that link before placement, at the flow's fast corner on the start's
extracted parasitics (its ``6_final.spef``), and inserts ``BUFx2_ASAP7_75t_L`` cells ahead of the next scan input
until the link holds 10 ps, the flow's own hold margin. The new nets have no parasitics at that point, so their wire
delay counts as zero. That underestimates the data path, and the figure errs on the safe side for hold. The buffers
are named ``u_regs/u_core.cfg_narrow_missed_scan_delay0`` to ``4``, placed beside ``occasion_count[5]``, routed with
the other touched nets, and excepted in ``[frozen]`` with the flop::

    eco_revb: scan link u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_ to u_regs/u_core.occasion_count\[5\]$_SDFFE_PN0P_/SI holds -34.1 ps at the fast corner, 19.2 ps after 5 BUFx2_ASAP7_75t_L
    eco_revb: 156 cells added, 11 removed

Release run
-----------

``make signoff-b`` in the clean checkout in which ``make signoff-a`` had just signed off revision A, after that
checkout was moved on from commit ee476ce to commit 2f90eb4, which changes only revision B's ECO, its make targets
and its sign-off configuration. So revision B was synthesized, patched, routed and signed off from committed files
on the signed-off database, with ``REVB_START`` at its default. A development run of the same commands on the same
start database, 40 minutes earlier, gave the same cells, rounds and check output.

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Violations left
     - Held nets named
     - Time
   * - 1
     - 291 (286 touched, 5 held nets over new cells)
     - 36
     - 27
     - 16 min
   * - 2
     - 318
     - 0
     -
     - 12 min, 11.9 GB peak

.. list-table::
   :header-rows: 1

   * - Figure
     - First routed patch
     - Release run
   * - cells added
     - 151
     - 156 (145 under u_assoc, 6 under u_regs, 5 delay buffers)
   * - cells removed (dead gates)
     - 11
     - 11
   * - nets whose pins changed
     - 281
     - 286
   * - nets rerouted
     - 310
     - 318 (27 of them released from hold)
   * - fill cells cleared for legalization
     - 2,387
     - 2,428, refilled after routing
   * - hold on the new flop's scan link, FF
     - -14.6 ps
     - above +5.6 ps, not among the ten worst hold endpoints at FF (``runs/chest_revb_paths.txt``)
   * - time, synthesis to GDS
     - not recorded
     - 43 min

``scripts/check_revb_flop.py`` on the result::

    check_revb_flop: u_regs/u_core.cfg_narrow_missed$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L) clocked by leaf clknet_1_0__leaf_u_regs/u_core.assoc_ctrl_clock, 3 sinks, gate u_regs/u_core.u_assoc_ctrl_gate.u_icg through 2 buffers
    check_revb_flop: the leaf had 2 sinks in the start database
    check_revb_flop: scan chain 7, flop 1100 of 1178, after u_regs/u_core.cfg_gate[1]$_SDFF_PN1_; gate width registers on it: 4
    check_revb_flop: PASS

``make signoff-b`` then ran the sign-off command on the result (``build/signoff/revb``). It stopped the make,
since it failed, so ``make revb-own`` was run on its own afterwards and passed 6 of 6 (scan shift through all 16
chains, chain 7 now 1,178 flops; four-state reset; Vt mix with the same 58 RVT flops; pins; floorplan; SLVT 9.9% of
124,970 cells)::

    FAIL  drc          3 of 5 items passed, 2161 s
            fail rule/M2.S.6: 22 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (168.91, 70.30) in chest, (160.55, 67.83) in chest, (160.63, 69.02) in chest and 19 more; stock blocks have none
            fail rule/M3.S.6: 36 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (159.72, 71.89) in chest, (163.07, 76.65) in chest, (167.61, 72.76) in chest and 33 more; stock blocks have none
    FAIL  routing      5 of 9 items passed, 2239 s
            fail rules/Corner_Spacing/M2: 31 in .../routing/violations.txt: clknet_leaf_318_clk_core_regs and core_rst_n at 116.017 1.827 um, net14098 and u_assoc/net13207 at 168.906 70.299 um, u_assoc/_00114_ and u_assoc/_04321_ at 158.377 70.911 um and 28 more
            fail rules/Corner_Spacing/M3: 48 in ...
            fail rules/Corner_Spacing/M4: 1 in ...: u_assoc/_05255_ and u_assoc/eco_revb_net_50 at 165.433 66.132 um
            fail rules/Lef58EolKeepOut/M4: 3 in ...: u_assoc/_04072_ and u_assoc/_05064_ at 162.291 63.120 um, ...
    SIGNOFF FAIL chest-revb (not signed off): 27 passed; failed: routing, drc, record; not applicable: lock, antenna, rebuilt, levels

Every other check passed, among them equiv (revision B's RTL against its netlist and the routed database), frozen
(with the new flop, its five delay buffers and the 11 swept gates excepted), lvs, slack, clocks, electrical, ir, power, gatesim, rtl, mutants, faults and goals
(``eco_cells`` 156 of 250, ``cells_moved`` 0, ``cells_resized`` 0). The hold figures are +1.8 ps at SS, +5.3 ps at TT
and +2.6 ps at FF in both modes, and setup +13.0 ps in func at SS. Record failed because ``runs/signoff.csv`` had no
row for ``chest-revb``. A second run on the same database, ``make revb-signoff
REVB_SIGNOFF_OUT=build/signoff/revb-record SIGNOFF_ARGS=--record`` (37 min), wrote its 19 figures into
``runs/signoff.csv`` and ended ``SIGNOFF FAIL chest-revb (not signed off): 27 passed; failed: routing, drc``, with the
same routing and drc items.

Each of the 83 router markers lies between one net that the rounds routed and one net that they held, 43 and 40 of
each order (a script over ``violations.txt`` and ``eco_routed.txt``, not committed). 49 lie within 150 to 175 um
by 55 to 80 um, around the patch, and 34 elsewhere, along long nets that the patch touched, such as ``core_rst_n``
and ``net17839``. The DRC markers are the same corner spacings seen by the deck. The round router took the
held nets as fixed special wiring and reported no corner spacing or end-of-line keep-out against them, so the rounds
ended at 0 violations. The router's own check, ``drt::check_drc -box`` on a window of 28 x 60 um around the
association region of the routed database (the development run's, with the same patch), reported 128 markers of
these kinds in 40 s at 4 threads (10 GB). The two sign-off markers looked up there, at (158.377, 70.911) and
(150.471, 45.498), are among them. On the whole die it ran
out of memory at 42.7 GB and was killed. The same window of revision A's signed-off database reports 47 markers,
40 of them naming one net only, and revision A's sign-off run passed routing and drc with them. Of revision B's 128,
75 name two nets of which one was routed by the rounds (72 corner spacing, 3 end-of-line keep-out), against 7
two-net markers in all in revision A. So the check after each round has to judge against revision A's markers, or
take only the markers between a routed and a held net.

Spacing against held nets
-------------------------

The router takes a held net as fixed special wiring. It reports shorts and spacing against it, but neither corner
spacing nor end-of-line keep-out, so the rounds above ended at 0 violations while the sign-off run found 83 such
markers, each between a net that the rounds routed and a net that they held.

The check (``flow/eco_held_check.tcl`` in commits 7578877 to 2b12bc6, removed with the rounds that used it) runs the
router's own ``drt::check_drc -box`` with every net as regular wiring, in windows of 54 x 48 um cut from the die,
each window narrowed to the extent of the routed nets' shapes in it. On the first release run's database, in a
session of its own at 8 threads, the 318 routed nets gave 8 windows, 2 min 13 s and 10.6 GB, and the markers that
name a routed and a held net named the held net of every one of the 83 sign-off markers (compared by a script over
the sign-off run's ``violations.txt``, not committed). Run on the whole die at once, the check had run out of memory
at 42.7 GB.

Four ways of using it were tried on revision A's closed database of the release run of commit 2f90eb4, with the
placed patch of that run (the same SHA-256 as the development run's):

- In the routing session, after releasing the held nets (commit cf116c6): 0 markers. The held nets have no regular
  wiring left there; the round's DEF holds 320 routed nets.
- In a session of its own on the placed database with the round's wiring copied in, releasing every held net that
  shares a marker and routing all nets again from the placed patch (commit 7578877): 318, 393 and 468 nets routed
  in rounds 2 to 4, with 75 held nets named after rounds 2 and 3. Each round's new wiring meets as many held nets as
  the last, so this does not converge, and it was stopped.
- Carrying each round's wiring into the next, so that a later round routes only the nets that a marker names, and
  putting a routing obstruction on each marker's box so that the router does not take the same path again
  (commits 0911c2e to c183812): the nets to route fell 56, 25, 14, 11, 5, 3, then rose to 7 and 9 around one spot of
  the association region near (167.6, 66.3) um, where the obstructions piled up and the router could not keep clear
  of them (46 violations against obstructions in a round of 7 nets).
- Routing every net of the cells within 1 um of a marker that came back (commit 8dde809) sent 696 nets to the third
  round after 15 markers came back, and was stopped.

The last form (commits 83f095f and 2b12bc6, now reverted): after each round the check runs on the whole wiring as
the round left it; the next round routes the routed nets beside a marker, with a one-round obstruction at each new
marker, the nets on both sides of each of the router's own markers, and the nets of every marker that came back
within 100 nm of an earlier one, which are routed again in every later round, together. A router violation between
one net and obstructions only was not counted, since the obstructions exist only in the routing session. After five
rounds the remaining markers went on into the database.

Its run on the clean start (development tree, ``REVB_START`` at the closed database of the release run of commit
2f90eb4, whose DEF equals that of the third release run of revision A byte for byte). Rounds 1 and 2 ran with
commit 8dde809; the run was then resumed at round 2's check with commit 83f095f, which changes only what happens to
markers that come back, none of which round 1 had. Round times are with revision A's release run beside them, whose
detailed routing pushed both into swap in rounds 1 and 2:

.. list-table::
   :header-rows: 1

   * - Round
     - Nets routed
     - Router violations (against obstructions only)
     - Check markers (came back)
     - Nets routed in every later round
     - Time, routing and check
   * - 1
     - 291 (286 touched, 5 over new cells)
     - 36 (0)
     - 130 (0)
     - 0
     - 20 min, 3 min
   * - 2
     - 117
     - 33 (23)
     - 70 (15)
     - 29
     - 20 min, 3 min
   * - 3
     - 63
     - 4 (3)
     - 43 (13)
     - 51
     - 12 min, 2 min
   * - 4
     - 59
     - 0
     - 35 (13)
     - 66
     - 7 min, 2 min
   * - 5
     - 67
     - 4 (3)
     - 37 (15)
     - 77
     - 8 min, 2 min

352 nets were routed in all. The markers fell to about 35 and stayed there: the nets routed in every round meet new
held neighbours at the same places, so that set grows (29, 51, 66, 77) without closing. Among round 5's 37 markers
were 27 of corner spacing, 8 of end-of-line spacing or keep-out on M4 and M5, one of metal spacing on M4 and one
short on M2 between the rerouted ``u_assoc/_05817_`` and the held ``u_assoc/_00056_``. The router reported that
short itself, naming both nets, so a sixth round would have routed them again; with five rounds it stayed.
``scripts/check_revb_flop.py`` passed on the result (chain 7, the same leaf).

The result was finished (fill, final report, GDS) and signed off in the development tree at commit 2b12bc6
(``make revb-signoff`` with ``REVB_START`` as above, ``build/signoff/revb``, 38 min)::

    FAIL  lvs          6 of 7 items passed, 606 s
            fail shorts: 1 shorts: u_assoc/_00056_ to u_assoc/_05817_ on M2 at 163.314 67.887 um
    SIGNOFF FAIL chest-revb (not signed off): 28 passed; failed: lvs; open: routing, drc; not applicable: antenna, rebuilt, levels

Routing had 37 markers (against 83) and drc 20 (M2.S.6 3, M3.S.6 13, M4.S.2 2, M5.S.2 2, against 58). Frozen,
equiv, slack, electrical, clocks and the ECO goals passed (156 cells added, 0 moved, 0 resized, 362 nets rerouted);
setup +12.9 ps at SS, hold +2.7 ps at SS, +5.6 ps at TT and +3.4 ps at FF. ``make revb-own`` passed 6 of 6 on it,
with ``HOLD_ECO_CELLS`` pointed at the start run's hold report, which the development tree lacks. Fewer markers, but
a short that the delivered revision B does not have, and no way seen yet to close the rest: the
rounds were reverted (commit 7225d08), so that the committed ECO rebuilds the release run's revision B above.


Spacing mends
-------------

The markers of the release run above are all of one form: a wire end of one net on the track beside a wire end of
another, the two ends diagonal to each other, closer than the layer's corner spacing (the router measures it as a
square, under 20 nm along both axes on M2 and M3; the deck's M2.S.6 and M3.S.6 measure 20 nm corner to corner), and
one end-of-line keep-out on M4, where the held net ``u_assoc/_05064_`` ends in a minimum-area patch of the router
(a rectangle in its DEF wiring, which the database's path iterator does not return) 45 nm from the end of the
rerouted ``u_assoc/_04072_``, against 48 nm needed. Rerouting does not close them (section "Spacing against held
nets"), but each can be mended where it lies without moving any other wire:

- A corner marker: one of the two wire ends is lengthened along its own track, by a rectangle of the wire's width
  added to its net's wiring, until it passes the other end by 4 nm. The two wires then run side by side at the
  tracks' pitch, which the layer's parallel spacing allows, and no corner faces the other. The end of the net that
  the ECO routed grows first; if the check finds a marker again at that place or within 100 nm of the patch, the
  next round grows the other net's end instead, and then both ends by half the gap each.
- An end-of-line marker against an area patch: the patch moves to the other side of its point, at the same length,
  so that the net keeps its minimum area, and the net's wiring is written again from its DEF text with the moved
  rectangle.

``flow/eco_spacing_check.tcl`` finds the markers with the router's ``drt::check_drc -box`` on the filled database,
where every net is regular wiring, in windows of the die grid around the shapes of the routed and the patched nets
(the windows of the earlier check). It keeps every marker that names one of those nets and writes the ones between
two nets; a marker that names one net only lies within that net's own wiring and is logged, not mended (9 in each
round below, 4 of them end-of-line markers at one place of ``u_assoc/_00131_`` on M4, which the sign-off runs did not
count). ``flow/eco_spacing_patch.tcl`` keeps a plan of every place with the way tried and its rectangles, and each
round applies the whole plan to the routed database as it was before any patch, so a way given up leaves nothing
behind. After four rounds of patches, a fifth check that still finds a marker between two nets stops the make.

The check was seen to fail: run with ``CHEST_ECO_SPACING_FINAL=1`` on the unpatched database of the release run of
commit 2f90eb4 (development tree, 8 threads), it stopped with ``eco_spacing_check: 84 markers left between the ECO's
wiring and another net`` and exit status 2.

Release run of the spacing mends
--------------------------------

A clean clone of commit 78ab52d with ``build/`` empty, ``NUM_CORES`` = 8, on the machine of the second and third
release runs of revision A. ``make signoff-a`` there signed off revision A a fourth time, started 09:23 and ended with
the own checks at 12:57 (3 h 34 min, detailed routing 1 h 54 min with a peak of 45.9 GB)::

    eco_hold: 58 flops swapped to RVT, 12 kept, 12 inputs within the margin after, 0 from registers below zero
    SIGNOFF PASS chest: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    own checks: 6 passed, 0 failed

Every figure equals the earlier release runs', and the closed database's DEF equals the third run's byte for byte.
The make went on to ``signoff-b`` at commit 78ab52d, which rebuilt the delivered revision B (the same two routing
rounds, 318 nets) and whose sign-off run showed the same 58 drc markers before all runs on the machine were stopped
at 13:56, before its verdict.

The checkout was then moved on by fast-forward to commit 2ebb58a, which adds the spacing mends to ``revb-route`` and
changes nothing that revision A's stages read, and ``make signoff-b`` ran again in it from 14:36. The ECO gave the
same cells and routing rounds as the release run of commit 2f90eb4 (156 cells added, 11 removed, rounds of 291 and
318 nets, 27 held nets released), and then:

.. list-table::
   :header-rows: 1

   * - Round
     - Markers between two nets (check)
     - Places in the plan, patches, nets patched
     - Time, check and patch
   * - 1
     - 84: corner spacing 32 on M2, 48 on M3 and 1 on M4; end-of-line keep-out 3 on M4, at one place
     - 81 (80 corner, 1 end-of-line), 81 (80 rectangles, the M4 area patch moved), 66
     - 1 min 50 s, 9 s
   * - 2
     - 3 corner spacing (2 on M2, 1 on M3), each within 100 nm of a patch of round 1
     - 81, 81, 66; the 4 places beside them moved on to their second way
     - 2 min 5 s, 9 s
   * - 3
     - 0
     -
     - 1 min 55 s

The 66 patched nets include 4 held nets (``u_assoc/_04581_``, ``u_assoc/_04823_``, ``u_assoc/_04908_`` and
``u_assoc/_05064_``, the last for its moved area patch) and no clock net. A development run of the same scripts on
the revision B database of the release run of commit 2f90eb4 gave the same rounds of patches (81 places on 66 nets,
3 markers after the first round, none after the second).

Revision B's database was at GDS at 15:17 (41 min from the start of ``make signoff-b``). Its sign-off run ended at
16:00 in ``SIGNOFF FAIL chest-revb (not signed off): 28 passed; failed: routing, drc``, where each of the two fails
was its only item: ``pending/*: nothing fails under the pending row chest-revb:routing: remove the row`` and the same
for ``chest-revb:drc``. So the router's check and the deck found no marker. Commit 8ddf83e removed the two rows, the
checkout was moved on to it, and ``make revb-signoff SIGNOFF_ARGS=--record`` ran the sign-off command again on the
same database (``build/signoff/revb``, 16:06 to 16:41, 35 min)::

    PASS  frozen       10 of 10 items passed, 403 s
    PASS  lvs          7 of 7 items passed, 539 s
    PASS  routing      6 of 6 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 1801 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS chest-revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, record

Record is not applicable in a run with ``--record``, which wrote the run's 19 figures into ``runs/signoff.csv``; they
round to the row already there, so the file did not change. Routing found 0 violations, 0 shorts and 0 opens on
126,086 signal nets, and the deck 0 markers outside the rules that stock blocks break too. Every figure of the timing
equals the release run of commit 2f90eb4: setup +13.0 ps in func at SS (+557 ps in shift), hold +1.8 ps at SS, +5.3
ps at TT and +2.6 ps at FF in both modes, port register skew 38.9 ps at SS, clock slew 42.7 ps at TT, IR drop VSS
1.98% and VDD 1.38%, power 162.3 mW. The frozen check counted 156 cells added, 11 removed, 0 moved and 0 resized,
and 333 nets rerouted (its own count, ``nets_rerouted``; the routing rounds routed 318 nets and the mends lengthened 4
held nets, and the rest of the difference was not looked into).
The worst endpoints and the routed association loop are in ``runs/chest_revb_paths.txt`` (``make revb-paths`` on
this run), equal to the release run of commit 2f90eb4 but for the header.

``make revb-own`` then passed 6 of 6 in the same checkout (scan shift through all 16 chains, chain 7 of 1,178 flops
with the new flop; four-state reset; the same 58 RVT flops; pins; floorplan; SLVT 9.9% of 124,970 cells), and
``make handoff`` and ``make handoff-revb`` built the views of both revisions there at commit 8ddf83e (10 and 11 min;
revision B's ``chest_source.txt`` names the database's SHA-256 ``b33d1157...``).

``make signoff-b`` then ran once more, whole, in the same checkout at commit 8ddf83e, from 16:48 to 18:17 (1 h 29 min;
49 min to GDS, with the routing rounds taking 17 and 10 min). It rebuilt revision B from committed files on the same
revision A database: the same rounds of routing and of mends (84, 3 and 0 markers; 81 places, 81 patches on 66 nets),
and a database whose ``.odb`` and DEF are byte for byte those of the run above (SHA-256 ``b33d1157...`` and
``8fc538c7...``; the GDS bytes differ). Its sign-off run and own checks::

    check_revb_flop: scan chain 7, flop 1100 of 1178, after u_regs/u_core.cfg_gate[1]$_SDFF_PN1_; gate width registers on it: 4
    check_revb_flop: PASS
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS chest-revb: 30 passed; not applicable: lock, antenna, rebuilt, levels
    own checks: 6 passed, 0 failed

So ``make signoff-b`` of one commit ends in SIGNOFF PASS, with record now compared with the committed row and passed.
The hand-off views built before this run come from a database with the same bytes.

Open
----

- The mends change only wire ends next to the ECO's wiring; the check that finds the markers is the router's, in
  windows around the routed and patched nets, and does not look at the rest of the die, which the sign-off run's
  routing check and the deck (on 108 of 540 windows, as in every sign-off run) judge.
- 9 markers within single nets' own wiring (4 at one place of ``u_assoc/_00131_`` on M4, 4 of ``u_assoc/_03754_`` on
  M2, one of ``net20203`` on M1) are logged by the check and not mended; the sign-off run's routing check and deck
  found nothing there.
- ``make signoff-a`` at commit 78ab52d and ``make signoff-b`` at commit 8ddf83e ran in one checkout moved forward by
  fast-forward, not as one ``make signoff`` of one commit. The commits between them change only revision B's routing
  scripts and the pending list, which revision A's stages do not read.
