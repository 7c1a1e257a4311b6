Floorplan
=========

The block is a rectangle of 1.4 to 1 with its long side west to east. The data enters on the west, crosses the
middle band of the block from west to east and leaves on the east. The sixteen profile macros form two rows along
the north and south edges, and the fitter's read mux collects their words in the channels between them.

Outline
-------

The core is sized from the synthesized area of cells and macros at 56% utilization. ``flow/size_core.py`` reads
the area report of the synthesis and prints the die and core boxes, which we copy into ``flow/config.mk`` and
freeze with the RTL. The core keeps 1.08 um (four rows) from the die on every side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells and macros, synthesis at 12 tracks
     - 28,419 um2 (macros 14,009 um2)
   * - Die
     - 269.136 x 192.240 um
   * - Core
     - 266.976 x 190.080 um
   * - Utilization at the floorplan
     - 56.0%

Macros
------

Each row runs west to east as a transform regfile, four pairs of profile macros and a reorder buffer. The pins of
every macro are on one edge, so the two macros of a pair face each other across one channel (MY on the west, R0 on
the east), and neighbouring pairs meet back to back. The read mux takes a pair's word in its channel, which then
holds both pin walls of that pair, the hold buffers and the first register level. This differs from a row of
back-to-back pairs with pins facing outward, which would split every pair over two channels while the RTL selects
within a pair first.

The six channels of a row have equal width, 19.4 um at the current size: one per pair, one east of the regfile and
one west of the reorder buffer. Macro bottom edges sit on the 0.048 um M4 track grid, so that every macro pin lies on
a track.

.. list-table::
   :header-rows: 1

   * - Macro
     - Place
     - Orientation
   * - profile, half 0, slots 0 to 7
     - north row, flush with the north edge
     - MY for even slots, R0 for odd slots
   * - profile, half 1, slots 0 to 7
     - south row, flush with the south edge
     - MY for even slots, R0 for odd slots
   * - fakeregfile_128x64
     - north-west corner
     - MY, pins east
   * - fakeregfile_64x64
     - south-west corner
     - MY, pins east
   * - reorder buffer 0
     - north-east corner
     - R0, pins west
   * - reorder buffer 1
     - south-east corner
     - R0, pins west
   * - track store
     - centre of the block
     - R0, pins west toward the fitter

The middle band between the rows holds, west to east, the intake and transform, the detector, the fitter around the
track store, the association region, reconstruction and reorder. The register block and the descriptor intake sit at
the south centre, above the south row and close to their pins.

Association region
------------------

The association unit keeps its hierarchy in synthesis and is placed in an exclusive region east of the track store.
``flow/regions.tcl`` sizes the region so that the unit's synthesized cells fill 55% of it. The buffers of the
placer and the repairs then fit under the density cap of 60% (55.6% after detailed placement), and the free space
takes the revision B change. The region keeps 2.16 um from the macros and spans the middle band.

Buffers that the timing-driven global placer and the repairs insert under ``u_assoc`` belong to no group, and the
placer leaves them where the top level put them. ``flow/assoc_members.tcl`` adds each of them to the region's group
and moves it to the nearest point of the region, after global placement and before every legalization. Adding them
to the group alone is not enough. The detailed placer searches for a site only within its displacement limit of a
cell's location, so it stops with DPL-0017 on a member that lies farther than that from the region. Global route
legalizes its own repairs, so ``flow/post_global_route.tcl`` runs the same step after it, legalizes again and routes
the moved cells' nets again.

Pins
----

Pins are placed on fixed slots in ordered groups by ``flow/floorplan.tcl``. South pins use M5, which passes over the
south row, on slots clear of the M5 straps.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Placement
   * - west
     - M4
     - est_*
     - centred on the middle band, 0.48 um apart
   * - east
     - M4
     - rec_*
     - centred on the middle band, 0.48 um apart
   * - south
     - M5
     - desc_*, rst_core_n, clk_core, clk_reg, rst_reg_n, scan_en, test_mode, reg_*
     - one group west to east, clk_core at the centre, 0.24 um slots
   * - south
     - M5
     - scan_in[i], scan_out[i]
     - at the foot of chain i's strip; chain 15 east of the register port

Power grid
----------

The grid is one pattern over cells and macros. The SRAMs' supply pins run on M4, and the M5 straps above them take
them with V4 vias. The two regfiles are only 8.4 um wide, so they get M5 straps of their own every 1.08 um, joined to
their M4 pins and to the core's M6. No pin slot lies over them.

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
     - 5.4 (1.08 over the regfiles)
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

Above M4 every metal of the kit has about 0.4 ohm a square, so the upper straps carry the current to the bumps only
if they are wide. M8 and M9 are as wide as the rules allow (2.0 um) and reach the die edge. V6 cuts are placed
0.078 um apart, as the rule deck requires.

The rails meet at a V1 cut every 0.54 um, and the V7 and V8 arrays at strap crossings hold 14 and 36 cuts (pitches
of 0.312 and 0.342 um). pdngen's default is a dense array wherever two shapes of a net overlap, which gave each row
of rails 7,416 V1 cuts and each M8 and M9 crossing 306 V8 cuts, 5.5 million cuts in all. The detailed router's memory
follows that count, and with the dense arrays it passed the build machine's 47 GiB (run record "Detailed-router memory").
The current through one of these cuts is small, so the sparser arrays add little drop beside the rails' own.

The SoC feeds the block through 16 um bumps with each rail on a 50 um grid, VSS offset by half a pitch in both
directions and the array centred on the block. ``flow/bump_sources.tcl`` writes the feed points for static IR drop:
every M9 strap of a pad's net under the pad gets points at the pad's centre and 6 um to either side, where the strap
reaches.

The first routed database had M7 straps of 0.544 um and M8 and M9 straps of 1.6 um every 12 um, which stopped 8 um
short of the die edge. It dropped 5.8% on VDD and 5.2% on VSS against 3%, most at the regfile in the south-west
corner, which is 17 um from the nearest VDD bump and 45 um from the nearest VSS bump. The grid above was chosen by
trials on a copy of that database (``runs/route_signoff_tracks12.rst``), where it dropped 1.6% on VDD and 2.0% on
VSS. Routed again (``runs/grid_rebuild_tracks12.rst``) it dropped 1.57% and 2.00%, but its M7 straps of 1.9 um broke
the deck's maximum M7 width of 0.64 um (rule M7.W.2), which the technology LEF does not give.

We read the deck's width and spacing rules for every grid layer before the next grid. M5 may be at most 0.48 um
wide, M6 and M7 at most 0.64 um, and M8 and M9 at most 2.0 um (the deck flags only wider than 4 um there). On M5 to
M7 a width up to the maximum must not be an even multiple of the minimum width (48, 64 and 64 nm steps banned). The
spacing rules are minimums only, and V6 and V7 cuts need 45 nm. M7 now has straps of 0.608 um (19 times 32 nm)
every 3.6 um, three times as many as before for about the same metal and the same share of M7's tracks (34%).

Signals route on M2 to M7. M8 and M9 carry only the grid.

Scan
----

After the floorplan, every DFFHQN becomes the SDFH of the same drive and Vt under the same name, with SE on scan_en.
A register whose D input comes from a register of the other clock is a synchronizer's first stage and stays a plain
flop, so that its output feeds only the second stage. The two reset synchronizers use flops with asynchronous reset,
which have no scan version.

After global placement the scan flops of clk_core are cut into 15 strips of equal count from west to east and those
of clk_reg into one. Each chain climbs the west half of its strip and returns down the east half, so both of its ends
are at the south edge near its ports. SDFH has only QN, so the data inverts at every stage. The RTL ties scan_out
low, so the flow puts no buffer at these ports, and the last flop of a chain also feeds the datapath. Stitching
therefore puts a BUFx4 beside each scan_out pin that has none and drives the port from it.

scan_en reaches every scan flop and clock gate, about 17,800 pins. After stitching, ``flow/scan_enable.tcl`` removes
the buffers that the placer's timing repair put on it and gives each unit one BUFx16f at the centre of its loads.
Repair then builds the tree under each unit's buffer, so no branch crosses the block. Before this, one branch of 52
scan enable pins behind a BUFx6f in the association region broke the slew limit after extraction.

Clock tree
----------

The clock enters at the south centre. The tree builder makes one H-tree for the registers on clk_core itself, one
for the 51 clock gates, and a tree below each gate, and its latency balancer then delays the register tree to meet
the gated branches. We give it BUFx12 and BUFx16f below a BUFx24 root, clusters of 20 flops within 40 um and a
buffer every 80 um. Flops and clock buffers are LVT. The builder balances its branches with unloaded inverters,
which it takes from any Vt, so during the tree every RVT and SLVT cell is barred and the dummy loads come out LVT.

The builder places a leaf buffer where it formed the cluster, and for a small gated branch that can be the clock
gate's place. One such buffer sat 75 um from its 11 registers and broke the 60 ps clock-pin slew limit at TT. After
the tree, ``flow/post_cts.tcl`` moves every leaf buffer that lies more than 25 um from the centre of its sinks to that
centre, unless the centre is over a macro, and legalizes it.

Clock wires are estimated at the M5 figure (19 ohm/um) in every stage that times or repairs, and global routing puts
clock nets on M4 to M7, so the tree is built, repaired and routed for the same wires. The platform's own clock figure
is 51 ohm/um.

The SRAM clock pins leave the net before the tree and come back after it (``flow/pre_cts.tcl`` and
``flow/macro_clocks.tcl``). Each pin gets a buffer of its own beside the macro, of the same master as the nearest leaf
buffer of its old net and fed from that leaf buffer's input. An SRAM is then clocked with its registers, where the
tree builder's macro tree would clock it with the clock gates, 70 to 190 ps ahead of the registers at SS. The pin
loads 25 fF, as much as fifty flops, so it is not hung on a leaf net directly. Hung at the end of a leaf net, one was
clocked 100 ps after the registers.

After global routing the registers are clocked 368 to 457 ps after the clock port at SS and 188 to 255 ps at FF, and
the SRAMs 422 to 458 ps at SS.

Hold repair after the tree may use the HB delay cells, which the platform's pattern for barred cells would otherwise
take, and works to a margin of 10 ps on top of the SDC's hold uncertainty.

Repair works on estimated wires, and the routed block's extraction came out longer. On the rebuilt grid four
register-to-SRAM paths that repair had left at +10 ps fell to -1.6 ps at FF, and two nets that met 320 ps of slew on
the estimate reached 337 ps. In mode flow the SDC therefore asks repair for 20 ps of hold uncertainty at every SRAM
clock pin (sign-off uses 10 ps), 280 ps of slew and a fanout of 24. These bounds are not in the sign-off modes. ``make flow-clock`` prints the insertion
delay of every clock group of a database after the tree, at SS and FF.

Checks
------

``scripts/check_floorplan.py`` holds a placed database and ``flow/config.mk`` to the outline, utilization, macro
places and orientations, keep-outs, the association region, pin sides and layers, the chains and the routing layers.
It judges the starting utilization at global placement (50 to 62%). On the routed database (``final``) it prints the
utilization without judging it, since repair and hold buffers raise it and the specification sets only the starting
figure.
``scripts/check_vt.py`` holds the cells to at most 25% SLVT, with flops and clock cells in LVT.
``make flow-timing`` writes each corner's worst and failing paths of a placed database, and
``scripts/triage_timing.py`` sums them by clock, unit and register. ``make flow-picture`` draws the cells of the routed
database by unit, the macros and the association region.
