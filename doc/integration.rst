Integration of the channel estimator
====================================

``chest`` is one flat hard block in ASAP7, a die of 269.136 x 192.240 um with 21 SRAM macros, its own clock trees and
its own power grid up to M9. It takes least-squares DMRS estimates on the west edge and returns reconstructed
estimates on the east edge, and takes occasion descriptors, register accesses, clocks, resets and scan on the south
edge. What is seen at the ports and registers is specified in
:doc:`Interface of the channel estimator <interface>`. This note gives the chip team what it needs to place, supply,
time and verify the block.

The block is handed over in two revisions with the same outline, pins, macros, clock tree and grid.

.. list-table::
   :header-rows: 1

   * - Revision
     - Content
     - Database
     - Views
   * - A
     - as frozen with the RTL, with ASSOC_CTRL[4] reading 0 and ignoring writes
     - ``files.odb`` of ``signoff/chest.toml``, the routed flow result
     - ``build/handoff/revision_a``
   * - B
     - revision A with the narrow gate enable in ASSOC_CTRL[4], an ECO on revision A's routed database
     - ``files.odb`` of ``signoff/chest_revb.toml``
     - ``build/handoff/revision_b``

The enable and what it changes are specified in the interface specification, sections Registers and Where requests
meet.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Source
     - Period in the SDC
   * - clk_core
     - clk_core
     - 983.04 MHz
     - the L1 fabric clock, 32 times the 30.72 MHz sample rate
     - 1,017.25 ps
   * - clk_reg
     - clk_reg
     - 122.88 MHz
     - the register port master, asynchronous to clk_core
     - 8,138 ps
   * - shift
     - clk_core and clk_reg
     - 100 MHz
     - the tester, in mode shift
     - 10,000 ps

Both clock pins are on the south edge, clk_core at its centre. Each clock has its own tree inside the block, so the
chip delivers the clock to the pin only. The Liberty models give the trees' insertion delay as clock tree path arcs.
The SDC sets 30 ps of setup and 10 ps of hold uncertainty on every clock, and derates of 5% on cells and nets and of
10% on the SRAMs, whose views exist only at typical.

clk_reg is treated as asynchronous even where the chip derives it from the same source as clk_core (122.88 MHz is an
eighth of 983.04 MHz). Every path between the two ends on a synchronizer or on data that the synchronized handshake
holds steady, as the interface specification describes under Request and acknowledge, so the block needs no phase
relation between them. The SDC bounds these paths to 1 ns inside the block.

In mode shift both clock ports run at 100 MHz with scan_en and test_mode at 1. The block has 16 chains, from
scan_in[i] to scan_out[i], 15 in clk_core and chain 15 in clk_reg.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum low
     - In clk_core cycles
     - In clk_reg cycles
   * - rst_core_n
     - clk_core
     - 24.4 ns
     - 24
     - 3
   * - rst_reg_n
     - clk_reg
     - 24.4 ns
     - 24
     - 3

Both resets are active low, asserted asynchronously and released through two flops of their own clock, so the logic
leaves reset at the second or third rising edge after the pin rises. They may be applied alone or together, in any
order. While the logic behind a port is in reset the port accepts no transfer: est_ready and desc_ready are low,
rec_valid is low, and reg_ack is 0 during the register reset. The minimum lengths, and what a reset of one domain
alone does, are derived in the interface specification, section Resets.

The chip needs no timing relation between a reset pin and either clock. Inside the block the wire from each reset pin
to its synchronizer is bounded to 1 ns, with no hold check. In test mode the reset pins drive the logic directly,
bypassing the synchronizers, and the tester must hold both high while it shifts.

Port budgets
------------

Every output comes from a flop. Every input goes to a flop at the block edge except rec_ready and reg_req, which
steer logic within the cycle (the output queue, and the register port's handshake and held fields). The chip must
keep rec_ready's delay outside the block within its 458 ps, because the block's setup slack on paths from that
input is small (+45.9 ps at SS in revision A's sign-off run of release 1.0.2). The budgets are the delays outside the block that the block was closed
against, in both directions, and are the specification's. They count from the mean arrival of the clock at the
block's port registers, not from the clock pin, so the SDC views give each budget a ``-reference_pin`` on one of
those registers. The minimum delay outside is 0 on every port, so hold is met with no delay outside the block.

.. list-table:: Functional ports
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Side
     - Delay outside, input and output
   * - Estimates
     - est_valid, est_data[31:0], est_antenna[2:0], est_context[1:0], est_last
     - est_ready
     - clk_core
     - west
     - 407 ps
   * - Descriptors
     - desc_valid, desc_data[31:0]
     - desc_ready
     - clk_core
     - south
     - 509 ps
   * - Reconstructed estimates
     - rec_ready
     - rec_valid, rec_data[31:0], rec_antenna[2:0], rec_context[1:0], rec_last
     - clk_core
     - east
     - 458 ps
   * - Register port
     - reg_req, reg_write, reg_addr[11:0], reg_wdata[31:0]
     - reg_ack, reg_rdata[31:0]
     - clk_reg
     - south
     - 4.07 ns

.. list-table:: Test and control ports
   :header-rows: 1

   * - Ports
     - Clock
     - Constraint
   * - scan_in[14:0], scan_out[14:0]
     - clk_core
     - a fifth of the clock period outside the block, 2.0 ns in mode shift
   * - scan_in[15], scan_out[15]
     - clk_reg
     - a fifth of the clock period outside the block, 2.0 ns in mode shift
   * - scan_en, test_mode
     - static
     - held by case analysis: 0 in mode func, 1 in mode shift
   * - rst_core_n, rst_reg_n
     - asynchronous
     - 1 ns to the synchronizer inside the block, no hold check, and held at 1 in mode shift

The block was signed off with each input driven by a BUFx2_ASAP7_75t_R and each output loaded with 10 fF. The views
keep the load and leave out the driving cell, because the chip's own drivers take its place.

Pins
----

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Count
     - Placement
   * - west
     - M4
     - est_*
     - 40
     - centred on the middle band, 0.48 um apart
   * - east
     - M4
     - rec_*
     - 40
     - centred on the middle band, 0.48 um apart
   * - south
     - M5
     - desc_*, rst_core_n, clk_core, clk_reg, rst_reg_n, scan_en, test_mode, reg_*
     - 119
     - one group from west to east on 0.24 um slots, clk_core at the centre
   * - south
     - M5
     - scan_in[i], scan_out[i]
     - 32
     - at the foot of chain i's strip, chain 15 east of the register port
   * - north
     -
     - none
     - 0
     -

The pin order froze with the RTL and is kept in ``doc/pin_order.txt``. ``scripts/pin_order.py`` writes it from a
routed database (``make pin-order``). Each line gives the side, the order along it (south to north on the west and
east edges, west to east on the south edge), the pin, its direction, its layer and the centre of its shape in um.
Each hand-off folder holds ``chest_pins.txt``, written from that revision's own database, and ``make handoff`` fails
if it differs from the frozen order. Only the first line, which names the source database, may differ.

VDD and VSS are not in the pin order. Their pins are the M9 straps of the grid, described next.

Power grid and IR drop
----------------------

The grid is one pattern over cells and macros, from the M1 and M2 rails to an M8 and M9 mesh that reaches the die edge
(:doc:`Floorplan <spec/floorplan>`, section Power grid). The rails meet at a V1 cut every 0.54 um, and strap
crossings from M7 up take V7 and V8 arrays of 14 and 36 cuts.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails
     - 0.018
     - 0.54
   * - M5
     - vertical
     - 0.12
     - 5.4 (1.08 over the two regfiles)
   * - M6
     - horizontal
     - 0.288
     - 5.4
   * - M7
     - vertical
     - 0.608
     - 3.6
   * - M8
     - horizontal
     - 2.0
     - 6.0
   * - M9
     - vertical
     - 2.0
     - 6.0

The block has 44 M9 straps of each rail over its full height, and the LEF abstract gives every one of them as part of
its supply pin. The chip feeds the block through its bumps straight onto these straps, and runs none of its own
metal over the block, which the abstract obstructs on every layer.

The static drop was analysed with the bumps that the SoC is assumed to have over the block: 16 um pads, each rail on a
50 um grid, VSS offset from VDD by half a pitch in both directions, and the array centred on the block. That gives 20
pads on each rail.

.. list-table:: Assumed bump centres
   :header-rows: 1

   * - Rail
     - Pads
     - x (um)
     - y (um)
   * - VDD
     - 5 x 4
     - 22.068 + 50 i, i = 0 to 4
     - 8.620 + 50 j, j = 0 to 3
   * - VSS
     - 5 x 4
     - 47.068 + 50 i, i = 0 to 4
     - 33.620 + 50 j, j = 0 to 3

``flow/bump_sources.tcl`` turns the array into feed points on every M9 strap of the pad's rail that lies under the
pad, at the pad's centre and 6 um to either side, and ``make signoff-sources`` writes them for the sign-off
configuration's [power] table. If the chip's bumps land elsewhere over the block, the pitch, pad size and offset in
that script are changed to match and the drop is analysed again.

The requirement allows 3% of static drop on each rail for the chip as a whole, and the drops of the levels add. The
block's figure is counted from the bumps to the cells, so it is the block's share of the 3%. What remains is left
for the chip between its supply and the bumps. Every SRAM counts as active at 3 mW (63 mW for the 21 macros), and the
other cells take their power from the sustained workload, at the typical corner.

.. list-table:: Static IR drop
   :header-rows: 1

   * - Rail
     - Limit
     - Revision A
     - Revision B
     - Earlier run
   * - VDD
     - 3%
     - 1.68%
     - 1.68%
     - 1.57%
   * - VSS
     - 3%
     - 2.37%
     - 2.37%
     - 2.00%
   * - left for the chip, VDD and VSS
     -
     - 1.32%, 0.63%
     - 1.32%, 0.63%
     - 1.43%, 1.00%

The earlier figures come from the run record *Rebuilt grid and scan output buffers at 12 tracks* in ``runs/``. That
grid had M7 straps of 1.9 um, which broke the deck's maximum width. The grid above has M7 straps of 0.608 um at three
times the density instead. Release 1.0.1 thinned the V1, V7 and V8 arrays for the detailed router's memory, which
raised revision A's drop from 1.38% and 1.98% in release 1.0 to 1.70% and 2.35%. Release 1.0.2 keeps that grid on
its new layout. Revision B keeps revision A's grid.

Hand-off views
--------------

``make handoff`` writes the views of revision A from the database and GDS that its sign-off configuration names under
[files], and ``make handoff-revb`` those of revision B from its own. Every view is written from the routed database in
OpenROAD sessions that run one after another, and each timing corner has a session of its own, because with several
corners loaded the fast model takes the slow corner's clock-to-output.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - Layout
     - ``chest.gds``
     - the signed-off GDS of the flow, copied. The kit ships no layout for the SRAMs, so the five SRAM masters are
       empty cells in it
   * - Abstract
     - ``chest.lef``
     - ``write_abstract_lef`` with every occupied layer obstructed over the whole block (M1 to M9), signal pins as in
       the pin order, and the M9 straps as supply pins
   * - Netlist
     - ``chest.v``
     - flat, without supply pins, taps or fillers, with the names of the SPEF
   * - Parasitics
     - ``chest_slow.spef``, ``chest_fast.spef``, ``chest_typical.spef``
     - extracted in each corner's session with the platform's extraction rules. ASAP7 has one set of rules, so the
       three files hold the same resistances and capacitances
   * - Timing models
     - ``chest_slow.lib``, ``chest_fast.lib``, ``chest_typical.lib``
     - ``write_timing_model`` in mode func, one corner a session, on that session's SPEF
   * - Constraints
     - ``chest_func.sdc``, ``chest_shift.sdc``
     - ``write_sdc`` after the block's SDC is read in each mode, with the slow and fast corners loaded and each
       corner's SPEF read for it, so that the reference registers are chosen at both corners as in the flow
   * - Pin order
     - ``chest_pins.txt``
     - ``scripts/pin_order.py`` on the revision's database, checked against the frozen order
   * - Source
     - ``chest_source.txt``
     - the revision, the commit, and the SHA-256 of the database and GDS that the views come from

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAMs
     - Signed off
   * - slow
     - SS, 0.63 V, 100 C
     - typical view, 10% derate
     - setup and hold
   * - fast
     - FF, 0.77 V, 0 C
     - typical view, 10% derate
     - setup and hold
   * - typical
     - TT, 0.70 V, 25 C
     - typical view, 10% derate
     - clock-pin slew only. The model is written for a chip that also times at typical

Every figure that rests on an SRAM arc is an estimate, because the kit gives the SRAMs only a typical view.

The models time mode func, where case analysis holds scan_en and test_mode, so these two ports have no arcs. Shift
timing at the chip is run on the netlist and the SPEF with ``chest_shift.sdc``. No view is written with
``set_driving_cell``, because ``write_timing_model`` would count the driving cell into every arc. The models list
VDD and VSS as inputs without arcs, as ``write_timing_model`` writes them. The abstract gives them as supply pins.

Rebuilding the views
--------------------

Revision A's database and GDS come from ``make signoff``, which runs the flow to GDS and signs the block off.
Revision B's come from its ECO on that database. The views are then written by

.. code-block:: sh

   make handoff          # revision A into build/handoff/revision_a
   make handoff-revb     # revision B into build/handoff/revision_b, the same as make handoff HANDOFF_REVISION=b

``HANDOFF_DIR`` writes the views elsewhere, ``HANDOFF_DB`` and ``HANDOFF_GDS`` take another database and GDS, and
``NUM_CORES`` sets the threads of each session. ``make handoff-views`` writes every view but the GDS and the source
file, so it also serves a database from global routing, whose views then rest on estimated parasitics. Each output is
removed before its session and must exist afterwards. The targets fail when a view SDC holds ``set_driving_cell`` and
when the pin order differs from the frozen one.

Figures from the final runs
---------------------------

The revision A and B columns come from the sign-off runs of the databases that are handed over. Revision A's
database comes from ``make signoff`` in a clean checkout of commit 626159b, signed off again in a clean checkout of
commit 15f2667 (run record *Intake frames at the limit of 256*). Revision B's comes from ``make signoff-b`` at commit
5dd250d on that database (run record *Revision B on the layout of release 1.0.2*). The earlier figures are from the run record *Rebuilt grid and scan output buffers at 12
tracks*, except the insertion delays, which are from *Clock tree at 12 tracks* at global routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Earlier run
   * - Commit of the views (``chest_source.txt``)
     - 15f2667, from the database of ``make signoff`` at 626159b
     - 5dd250d, from the database of ``make signoff-b`` at 5dd250d
     -
   * - Sign-off verdict and run record
     - SIGNOFF PASS; Intake frames at the limit of 256
     - SIGNOFF PASS; Revision B on the layout of release 1.0.2
     -
   * - Setup slack, mode func, slow
     - +16.0 ps
     - +16.0 ps
     - +16.5 ps
   * - Hold slack, mode func, fast
     - +3.6 ps (+8.4 ps at slow)
     - +3.9 ps (+8.8 ps at slow)
     - -1.6 ps on 4 endpoints
   * - Setup slack, mode shift, slow
     - +565 ps
     - +508 ps
     - not recorded
   * - Hold slack, mode shift, fast
     - +3.6 ps
     - +3.9 ps
     - not recorded
   * - Static IR drop, VDD and VSS
     - 1.68%, 2.37%
     - 1.68%, 2.37%
     - 1.57%, 2.00%
   * - Power in the sustained workload
     - 162.7 mW
     - 162.7 mW
     - 162.9 mW
   * - Register clock insertion delay, slow and fast
     - 330 to 437 ps, 195 to 276 ps (own checks)
     - 330 to 437 ps, 195 to 276 ps (own checks)
     - 368 to 457 ps, 188 to 255 ps
