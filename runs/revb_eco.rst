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
   gates and legalizes the new cells with every start cell locked. ``flow/eco_route_held.tcl`` then routes the
   touched nets in a scratch database with every other net held, in rounds, and ``flow/eco_revb_wires.tcl`` copies
   their wiring back, fills, and writes ``6_1_fill.odb`` of the flow variant ``eco``.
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
the committed settings. Once that database is the one in ``build/flow``, ``make revb`` needs no ``REVB_START``.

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

Final run
---------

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

Sign-off
--------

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

Open
----

- Hold on the new flop's scan link, -14.6 ps at FF. The patch makes that scan net itself, so a delay cell on it in
  ``flow/eco_revb.tcl``, placed beside the next flop and routed with the other touched nets, is the fix; it was not
  made in time for release.
- The rest of revision B's sign-off run (drc, routing, gatesim, rtl, mutants, faults, goals) and ``make signoff-own``
  on revision B did not run to the end.
- Revision B's hand-off views (``make handoff-revb``) are not built, and its routed association loop slack is not
  measured.
- ``make signoff-b`` has not run from a clean checkout; the run above used the commands of ``make revb`` from commit
  5a5cf24 (``make -n``), on a start database of the same content as the signed-off one.
