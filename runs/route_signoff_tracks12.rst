Detailed route and first whole sign-off at 12 tracks
====================================================

We routed the globally routed database of :doc:`clock_tree_tracks12` (RTL 95df7d2, flow fc4e8c3) to GDS and ran the
sign-off command on it, every check in both modes. The flow files did not change between the global route and this
run, so the database is the one that the committed flow builds, except that detailed routing now runs at 12 threads
(``NUM_CORES`` in ``flow/flow.mk``), the count at which its result repeats.

Detailed route
--------------

``make flow-do-5_2_route NUM_CORES=12``, then fill, ``flow-do-finish`` and ``flow-do-gds``. The router converged in
seven passes, with no antenna violation and no unrouted net::

    [INFO DRT-0199]   Number of violations = 36672.
    [INFO DRT-0199]   Number of violations = 4126.
    [INFO DRT-0199]   Number of violations = 2319.
    [INFO DRT-0199]   Number of violations = 62.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    Elapsed time: 55:54.33[h:]min:sec. ... Peak memory: 43835808KB.

The earlier attempt at 10 threads was stopped in its second pass, since the router needs about 40 GB and nothing
else fits beside it. A swap file of 24 GB on the build disk guarded this run and was not touched. Wire length is
637,159 um, 29% of it on M2, 36% on M3 and 21% on M4. M7 carries 588 um of signal and M8 and M9 none.

First whole sign-off run
------------------------

``make signoff-run NUM_CORES=8`` on the routed database (configuration of commit 7e20d1d). 20 checks passed, among
them bench, gate simulation of the synthesized and routed netlists, coverage (99.8% of lines, 99.3% of branches),
mutants, equivalence of the two netlists, crossings, placement, routing (0 router markers), grid, DRC (0 markers
outside the 16 rules that stock blocks break) and LVS. The misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
     - What followed
   * - ir
     - error: a feed point on no wire
     - ``flow/bump_sources.tcl`` put points 6 um either side of each pad's centre, and the M9 straps stop 8 um short
       of the die edge, so points of the outer pad rows fell off them
     - points now lie only where the strap reaches; rerun below
   * - structure
     - 45 unread inputs
     - desc_data[31:11] and reg_wdata[31:8] are reserved bits in the interface specification
     - listed under ``[[allow]]`` with that reason
   * - slack, removal in shift
     - -68.7 ps at SS, 4 endpoints
     - the reset pins were timed as data in shift, and reach the reset synchronizers' asynchronous pins 70 ps before
       their clock
     - the SDC holds both reset pins released in shift, as the scan protocol does; the synchronizers are bypassed
       there
   * - electrical, port buffers
     - 14 scan_out ports
     - the RTL ties scan_out low, so the flow buffers no scan_out, and stitching joins the port to a chain's last flop
     - open, see below
   * - clocks, slew at TT
     - 65.5 ps against 60, 7 pins
     - the leaf buffer of the stage 1 regfile's write registers sits 70 um south of them
     - open, see below
   * - sdc
     - 4 items
     - the locked limits give port budgets in mode func only, and none for scan ports
     - listed in ``signoff/pending``; a change of the limits is needed
   * - rtl
     - 282 registers, 1 macro pin
     - registers that synthesis merged, recoded or renamed have no partner in the RTL
     - see below
   * - record
     - no row
     - first run
     - the rerun below records

Setup was met in every mode and corner (+12.2 ps in func at SS, on ``u_recon/match_frame[1]`` to
``u_recon/fwd_data[11]``), and hold in func (+0.5 ps at FF, ``u_fft/u_forward_feed.entry[0][21]`` to
``u_recon/g_entry[7].entry_gains[76]``). The port registers lie within 26.1 ps of their mean clock arrival at SS and
28.7 ps at FF, inside the 50.9 ps of the clocks check. The 74.2 ps that ``scripts/check_targets.py`` read after the
tree came from estimated clock wires and is gone with extracted ones.

Second whole run
----------------

``make signoff-run NUM_CORES=8 SIGNOFF_ARGS=--record`` on the same routed database, with the feed points, the
``[[allow]]`` entry and the reset case analysis in shift. 22 checks passed. Slack now passes in all 39 items of both
modes and three corners; the worst figures stay as above. The ir check ran and reads 5.80% on VDD and 5.16% on VSS.
Left failing: rtl, clocks (slew at TT), electrical (scan output buffers); open on the pending list: size, ir, sdc.
``runs/signoff.csv`` holds the figures of this run::

    SIGNOFF FAIL chest (not signed off): 22 passed; failed: rtl, clocks, electrical; open: size, ir, sdc;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Routed ECO, tried and not kept
------------------------------

We tried to mend the port buffers and the clock slew on the routed database: a BUFx4 at each of the 14 scan_out
pins, and the leaf buffer moved halfway toward its registers, every other cell locked, then an incremental global
route and a detailed route. The detailed route took 14 minutes for its first pass (588 markers) and its second
(500), and then stopped::

    [ERROR DRT-1231] Pin u_fft/g_stage\[3\].g_flops.u_delay.line\[11\]\[37\]$_DFF_P_/D does not have access point

That flop lies beside the leaf buffer's old site, on a net that the ECO did not touch. With the markers barely
falling and a full pass costing as much as the first route, we dropped the ECO. Both faults go into the flow for the
next pass instead: a buffer at each scan output when the chains are stitched, and the tree's leaves held to the
slew limit at TT.

IR drop
-------

With the feed points on the straps, the drop is 5.80% on VDD and 5.16% on VSS against 3%, both at the stage 2
regfile in the south-west corner. The middle band drops 4 to 9 mV, the two macro rows 15 to 25 mV and that regfile
41 mV. All metals of the kit have about 0.4 ohm a square above M4, so the M8 and M9 straps of 1.6 um carry the
current to the bumps at 0.25 ohm/um. On a copy of the routed database, with the solver's own script:

.. list-table::
   :header-rows: 1

   * - Grid on the copy
     - Worst VDD drop
   * - as built: M7 0.544 um, M8 and M9 1.6 um
     - 5.80%, 40.6 mV
   * - M8 and M9 VDD straps 4.0 um
     - 3.96%, 27.7 mV
   * - and M7 1.9 um, M9 down to the core edge
     - 3.58%, 25.1 mV, the rest of the block at most 14 mV

Wider straps alone leave the corner regfile over the limit, so its own connection to the grid must be stronger too.
The grid is rebuilt in the next pass. These copies were experiments and are not kept.

Synthesis against the RTL
-------------------------

The equivalence of the synthesized and routed netlists passed. The rtl check compares the routed netlist with the
RTL by register names, and 155 registers of the RTL had no partner. We replayed the flow's synthesis script on its
canonical RTLIL, which gave the same register names, and followed each group:

- The association state is one-hot after Yosys's fsm pass, and the pass keeps a binary copy under generated names
  because the tap read-ahead also reads the next state. ``bin_ahead_q`` is decoded from that copy.
- The stage 5 delay line becomes two 160-bit rows in the memory pass, so RTL word 4r+k, bit b is named
  ``line[r][40k+b]``.
- ``fill_count`` and the gain scaler's ``pass_count`` are folded into the read ports of their reciprocal tables,
  whose outputs are registered instead, as the RTL intends.
- Fourteen flops that are only ever loaded with 1 and have no reset become tie cells: a tag's forward flag, the
  current-occasion bit of each fit list entry, and the valid bit of a track word (the macro pin ``wd_in[0]``).

No functional difference was found. These registers are listed under ``[[retimed]]`` with those reasons. With them,
``signoff run --only rtl`` passed every register and macro input and failed only its random runs::

    fail random: 4 differences from the RTL in 64 random runs of 20000 cycles:
    u_fft.g_stage[1].g_macro.u_delay.write_data[38] in cycle 8, ... u_fft.g_stage[1].u_butterfly.y_re[19] in cycle 8

Synthesis made a copy of the forward feed's read pointer that has no RTL partner, so the check starts it from
another random value than the original. At the first edge, before the synchronous reset has acted, stage 1 loads a
different stale sample in each netlist. Power-up state is outside what the check judges, so this stands as a
``tool:`` row in ``signoff/pending``. Marking the association state ``fsm_encoding "none"`` and mapping the feed's
memory in a canonicalization hook would remove the copy and both name changes at the next synthesis.
