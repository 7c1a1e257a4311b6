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

FIGURES_TABLE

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
