# chest: uplink channel estimator

`chest` is the multi-slot joint channel estimator of a 5G base-station uplink receiver. It takes least-squares DMRS
estimates of 8 antennas, moves each antenna into the delay domain with a 256-point inverse transform, detects the taps
above the noise floor, associates them with the tracks of up to four UE contexts, fits each track's phase slope and
per-antenna gain over the last eight occasions, and rebuilds the frequency response with the forward transform. It
runs at 983.04 MHz in ASAP7 with 21 SRAM macros. The specification is `doc/specification.rst`, and the ports and
registers are in `doc/interface.rst`.

![Routed layout](runs/chest_layout.png)

The routed block of the latest run (269 x 192 um): profile macros in rows along the north and south edges, the track store in the
centre, transform regfiles in the west corners and reorder buffers in the east corners, all in grey. Cells are
coloured by unit: transform light blue, fitter dark blue, detector green, association orange-red in its fenced
region, intake orange, reconstruction pink, reorder yellow, registers purple.

## Status

The block is **not signed off**. Revision A is routed to GDS and has had whole sign-off runs in both modes. The
latest routed database (`runs/grid_rebuild_tracks12.rst`) meets setup everywhere and IR drop, and passes routing,
LVS, crossings, equivalence, the gate-level runs, coverage and mutants. Open are hold at FF by 1.6 ps on 4 endpoints,
slew on two data nets and one clock leaf, 49 DRC markers of the M7 maximum width, the port budgets that the locked
limits leave out, the rtl check's power-up difference (a `tool:` row) and the cell count. Every open item is listed in
`signoff/pending` with its figure. Revision B has not been started.

RTL freeze: the RTL is frozen at commit 95df7d2 with 12 tracks. The die is 0 0 269.136 192.240 um and the core
1.080 1.080 268.056 191.160 um, and the pin order is `doc/pin_order.txt`.

## Targets and measured results

Figures of the routed database come from the whole sign-off run of `runs/grid_rebuild_tracks12.rst` (RTL 95df7d2,
flow and configuration of commit 99f88ef), unless another run is named.

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Sustained rate, worst cycles per occasion | 4,352 | 4,288 | 95df7d2, bench `+test=workload` |
| Latency, last input to last output | 5,120 at 12 tracks | 3,851 | 95df7d2, bench `+test=latency` |
| Back-to-back bundled occasions of one context | stated only | 5,356 cycles each | 95df7d2, bench `+test=same_context` |
| Tracks per context | 12 to 20 | 12 | 95df7d2 |
| Setup, clk_core 1,017.25 ps at SS | slack >= 0 | +16.5 ps in func, +608 ps in shift | sign-off run |
| Hold at FF | slack >= 0 | -1.6 ps on 4 endpoints in both modes (open) | sign-off run |
| Port registers within 5% of the period of their mean arrival | 50.9 ps | 20.2 ps at SS, 23.1 ps at FF | `scripts/check_targets.py` on `6_final.odb`; the sign-off clocks check passes skew |
| Clock slew at the sinks | 60 ps at TT | 74.2 ps on 11 pins (open) | sign-off run |
| Slew on data nets | 320 ps at SS | 337 ps on 31 pins of two nets (open) | sign-off run |
| Outline | 1.4:1, long side west-east | 269.136 x 192.240 um die (1.400) | `flow/config.mk`, frozen |
| Starting utilization | 56% | 56.0% at the floorplan; 62.5% routed | `runs/clock_tree_tracks12.rst`; sign-off run |
| SLVT share of cells | at most 25% | 11.1% | `scripts/check_targets.py` on `6_final.odb` |
| Flops and clock cells LVT | floorplan rule | met but for 365 dummy loads of the tree (open) | `scripts/check_vt.py` on `6_final.odb` |
| Pin sides and order | estimates west, output east, the rest south | met, order as frozen | `scripts/check_floorplan.py`, `make own-pins` on `6_final.odb` |
| Synthesized cells | 100,000 ceiling, 50,000 estimated | 117,070, 108,695 without buffers and ties (open) | sign-off run |
| Cells as placed | 50,000 estimated | 123,789 (open) | `scripts/check_targets.py` on `6_final.odb` |
| Scan shift, 16 chains | every chain shifts | 15 x 1,179 to 1,180 flops and 60 flops, all pass | `scripts/scan_shift.py` on `6_final.odb` |
| Four-state reset | no control output unknown | pass | `scripts/reset_sim.py` on `6_final.odb` |
| Signal routing M2 to M7, M8/M9 power | layers | met, 0 router markers, 856 um on M7 | sign-off run |
| DRC, LVS, antennas | `signoff` | LVS passes; DRC has 49 markers of M7.W.2 (open); the kit has no antenna rules | sign-off run |
| Static IR drop per rail | 3% | VDD 1.57%, VSS 2.00% | sign-off run |
| Power in the workload | stated only | 162.9 mW, 126.5 mW of it in the macros (Liberty and 3 mW each) | sign-off run |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | sign-off run |

## Building and testing

The test command is `make ci`. It runs the sign-off command's function checks (lock, design, bench, coverage,
mutants), the unit tests, the flow through global placement with its constraint, macro, supply, floorplan and scan
checks, and the sign-off command's early checks on the placed database. It prints `N passed, N failed` last.

| Target | Does |
| --- | --- |
| `make bench` | bench runs through the sign-off command |
| `make cases` | regenerates `tests/cases/` from the reference model (needed after any model change) |
| `make units` | unit tests of each unit against the model |
| `make flow-synth`, `flow-floorplan`, `flow-place` | flow stages, databases under `build/flow/results/asap7/chest/base/` |
| `make flow-ci` | flow through global placement with its checks |
| `make flow-cts`, `flow-route`, `flow-finish` | clock tree, routing, fill, final report and GDS |
| `make signoff` | revision A to GDS, then `make signoff-run` (the sign-off command, every check) and `make signoff-own` (the project's own checks on the routed database) |
| `make handoff` | hand-off views in `build/handoff/`: GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC of each mode, pin order |
| `make pin-order` | writes `doc/pin_order.txt` from the routed database; `make own-pins` compares them |

Detailed routing needs about 43 GB of memory and took 56 minutes at 12 threads. Its result repeats at a fixed thread
count, and the routed figures come from `NUM_CORES` = 12, the default in `flow/flow.mk`. `build/` may be a link to a
folder elsewhere. Tools needed, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with its SystemVerilog
reader, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys, KLayout and Python 3 with numpy.
