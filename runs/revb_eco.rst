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
#. ``revb-route`` runs ``flow/eco_revb.tcl`` on ``REVB_START`` (default revision A's
   ``build/flow/results/asap7/chest/base/6_final.odb``): it adds the cells, stitches the new flop, sweeps dead gates,
   legalizes the new cells with every start cell locked, routes the nets whose pins changed and fills, and writes
   ``6_1_fill.odb`` of the flow variant ``eco``.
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
its first iteration and was stopped. The stage therefore holds every untouched signal net as a special net with its
wiring copied to special wires, so only the touched nets are routed; a trial with 20 nets took 3.5 minutes and
5.7 GB with no violation. With the patch the router converges to about 50 violations by its seventh iteration,
and its stubborn-tile passes then passed 14 GB three times (343-cell patch, 93-cell patch and final), where a watchdog
of our own stopped them. The stage now stops the router after iteration 6, releases the held nets that the remaining
violations name, and routes again, for at most three rounds.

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

Open
----

- The final route (``make revb-route`` at 3 threads) reached the end of router iteration 6 with 53 violations, 29 of
  them shorts, nearly all between a new net and a held net in the association region, such as
  ``u_assoc/_04650_`` and ``u_assoc/eco_revb_net_98``. OpenROAD then stopped with signal 11 before the stage's
  report of the round, so the release of those held nets and the second round never ran. The 20-net trial, which
  added no cell, did not crash. The hold ECO on revision A met the same crash when the router wrote access points of
  a master that the block did not hold before, and the patch maps to LVT cells such as ``AO32x1_ASAP7_75t_L`` that
  may be new to it; mapping the patch only to masters already in the start database is the next thing to try.
- So the routed revision B database, its final report, GDS and the checks on it (placement, routing, timing,
  electrical, drc, lvs, ir) were not reached, and ``make revb`` does not yet complete.
- Slack before is revision A's sign-off on the old start database: setup +16.5 ps at SS and hold -1.6 ps at FF
  (func). Slack after was not measured.
- ``check_revb_flop.py`` has not yet run on a revision B database.
- The sign-off configuration gives no ``[power]`` feed points, so ir is not set up for revision B.
