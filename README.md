# chest: uplink channel estimator

`chest` is the multi-slot joint channel estimator of a 5G base-station uplink receiver. It takes least-squares DMRS
estimates of 8 antennas, moves each antenna into the delay domain with a 256-point inverse transform, detects the taps
above the noise floor, associates them with the tracks of up to four UE contexts, fits each track's phase slope and
per-antenna gain over the last eight occasions, and rebuilds the frequency response with the forward transform. It
runs at 983.04 MHz in ASAP7 with 21 SRAM macros. The specification is `doc/specification.rst`, and the ports and
registers are in `doc/interface.rst`.

![Placed layout](runs/chest_place.png)

The block after global route (269 x 192 um): profile macros in rows along the north and south edges, the track store in
the centre, transform regfiles in the west corners and reorder buffers in the east corners, all in grey. Cells are
coloured by unit: transform light blue, fitter dark blue, detector green, association orange-red in its fenced
region, intake orange, reconstruction pink, reorder yellow, registers purple.

## Status

The block is **not signed off**. The RTL, model and bench are complete at 12 tracks, and the flow runs through the
clock tree and global route. Detailed routing, GDS and the whole sign-off run have not been made yet. Open items are
listed in `signoff/pending`.

## Targets and measured results

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Sustained rate, worst cycles per occasion | 4,352 | 4,288 | 95df7d2, bench `+test=workload` |
| Latency, last input to last output | 5,120 at 12 tracks | 3,851 | 95df7d2, bench `+test=latency` |
| Back-to-back bundled occasions of one context | stated only | 5,356 cycles each | 95df7d2, bench `+test=same_context` |
| Tracks per context | 12 to 20 | 12 | 95df7d2 |
| Setup at SS, clk_core 1,017.25 ps | slack >= 0 | +50.9 ps placed (ideal clocks); -0.5 ps at global route, -19.0 ps on the scan_en path that only the flow's own mode times | RTL 95df7d2, flow fc4e8c3, `runs/clock_tree_tracks12.rst` |
| Hold at FF | slack >= 0 | +10.0 ps at global route | same run |
| Port registers within 5% of the period (50.9 ps) of the mean arrival | 50.9 ps | 74.2 ps at SS, 43 of 214 over (open) | same run, `scripts/check_targets.py` on `4_cts.odb` |
| Outline | 1.4:1, long side west-east | 269.136 x 192.240 um die (1.400) | `flow/config.mk` at 458a874 |
| Starting utilization | 56% | 56.0% at the floorplan; 59.1% placed, 62.1% after global route | `runs/clock_tree_tracks12.rst` |
| SLVT share of cells | at most 25% | 11.2% | `scripts/check_targets.py` on `4_cts.odb` |
| Pin sides | estimates west, output east, the rest south | met (`scripts/check_floorplan.py`) | CI run of fc4e8c3 |
| Synthesized cells | 100,000 ceiling, 50,000 estimated | 117,091 (open) | `runs/clock_tree_tracks12.rst` |
| Scan shift, 16 chains | every chain shifts | 15 x 1,179 to 1,180 flops and 60 flops, all pass | `scripts/scan_shift.py` on `3_3_place_gp.odb` of the same run |
| Four-state reset | no control output unknown | pass | `scripts/reset_sim.py` on the synthesized netlist of the same run |
| Signal routing M2 to M7, M8/M9 power | layers | global route only; detailed route not finished | same run |
| Static IR drop per rail | 3% | not run | |
| Sign-off timing with extraction, DRC, LVS, antennas | `signoff` | not run | |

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

`build/` may be a link to a folder elsewhere. Tools needed, all installed on the build machine: the `signoff` command
(the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with its SystemVerilog
reader, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys, KLayout and Python 3 with numpy.
