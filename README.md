# chest: uplink channel estimator

`chest` is the multi-slot joint channel estimator of a 5G base-station uplink receiver. It takes least-squares DMRS
estimates of 8 antennas, moves each antenna into the delay domain with a 256-point inverse transform, detects the taps
above the noise floor, associates them with the tracks of up to four UE contexts, fits each track's phase slope and
per-antenna gain over the last eight occasions, and rebuilds the frequency response with the forward transform. It
runs at 983.04 MHz in ASAP7 with 21 SRAM macros. The specification is `doc/specification.rst`, and the ports and
registers are in `doc/interface.rst`.

![Placed layout](runs/chest_place.png)

## Status

The block is **not signed off**. The RTL, model and bench are complete at 12 tracks, and the flow runs through
placement. Clock tree, routing, GDS and the whole sign-off run have not been made yet. Open items are listed in
`signoff/pending` and below.

## Targets and measured results

| Target (requirements section 6 and 3) | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Sustained rate, worst cycles per occasion | 4,352 | 4,288 | 95df7d2, bench `+test=workload` |
| Latency, last input to last output | 5,120 at 12 tracks | 3,851 | 95df7d2, bench `+test=latency` |
| Back-to-back bundled occasions of one context | stated only | 5,356 cycles each | 95df7d2, bench `+test=same_context` |
| Tracks per context | 12 to 20 | 12 | 95df7d2 |
| Setup at SS, clk_core 1,017.25 ps | slack >= 0 | +18.1 ps after placement (ideal clocks); not yet routed | working tree after ff5a255, `runs/place_tracks12.rst` |
| Hold at FF | slack >= 0 | -104.7 ps after the clock tree (open) | same run |
| Outline | 1.4:1, west-east | 269.136 x 192.240 um die (1.400) | 458a874, `flow/config.mk` |
| Starting utilization | 56% | 56.0% at the floorplan, 58.6% placed | `runs/place_tracks12.rst` |
| SLVT share of cells | at most 25% | 10.7% | `runs/place_tracks12.rst` |
| Pins: estimates west, output east, descriptors, registers south | sides | met (`scripts/check_floorplan.py`) | `runs/place_tracks12.rst` |
| Signal layers M2 to M7, M8/M9 power | layers | set in `flow/config.mk`; not routed yet | 458a874 |
| Synthesized cells | 100,000 (locked), about 50,000 estimated | 115,008 | `runs/place_tracks12.rst` |
| Static IR drop per rail | 3% | not run | |
| Scan shift 100 MHz, 16 chains | all chains shift | 16 chains pass `scripts/scan_shift.py` on the placed netlist | working tree after ff5a255 |
| DRC, LVS, antennas, sign-off timing with extraction | `signoff` | not run | |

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
