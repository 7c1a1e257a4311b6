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

Release 1.0 hands over revision A as routed by the clean run below. The block is **not signed off**. The whole
sign-off run on that database passed 27 checks and failed only hold, by 3.5 ps at FF on 5 scan inputs and 2.1 ps at
TT on one, in both modes. The hold ECO for them (`make flow-hold-eco`) did not complete at release: its first two
routing schemes failed in the router, and the third had not finished. Revision B's patch (151 cells) passed the
equivalence and frozen checks when placed, but it is not routed, signed off or handed off. Every open item is in
`signoff/pending` with its figure.

The figures below come from `make signoff` started from a clean checkout with `build/` empty, at commit 4b29996
(flow), RTL 95df7d2, in 2 h 30 min to the verdict (`runs/closure_tracks12.rst`).

RTL freeze: the RTL is frozen at commit 95df7d2 with 12 tracks. The die is 0 0 269.136 192.240 um and the core
1.080 1.080 268.056 191.160 um, and the pin order is `doc/pin_order.txt`.

## Targets and measured results

| Target | Limit | Measured | Commit, run |
| --- | --- | --- | --- |
| Sustained rate, worst cycles per occasion | 4,352 | 4,288 | 4b29996, sign-off bench `+test=workload` |
| Latency, last input to last output | 5,120 at 12 tracks | 3,851 | 4b29996, sign-off bench `+test=latency` |
| Back-to-back bundled occasions of one context | stated only | 5,356 cycles each | 4b29996, sign-off bench `+test=same_context` |
| Tracks per context | 12 to 20 | 12 | 95df7d2 |
| Setup, clk_core 1,017.25 ps at SS | slack >= 0 | +12.7 ps in func, +567 ps in shift | 4b29996, clean sign-off run |
| Hold at FF and TT | slack >= 0 | -3.5 ps at FF on 5 scan inputs, -2.1 ps at TT on 1 (open) | 4b29996, clean sign-off run |
| Port registers within 5% of the period of their mean arrival | 50.9 ps | 38.7 ps at SS | 4b29996, sign-off clocks check |
| Clock slew at the sinks | 60 ps at TT | 42.7 ps | 4b29996, sign-off clocks check |
| Slew on data nets | 320 ps at SS | 270 ps | 4b29996, sign-off electrical check |
| Outline | 1.4:1, long side west-east | 269.136 x 192.240 um die (1.400) | sign-off goals, frozen |
| Starting utilization | 56% | 56.0% at the floorplan; 62.5% routed | `runs/clock_tree_tracks12.rst`; 4b29996 sign-off run |
| SLVT share of cells | at most 25% | 11.1% on the previous routed database | 99f88ef, `scripts/check_vt.py` (not rerun on the clean run's database) |
| Flops and clock cells LVT | floorplan rule | the tree builder gets only LVT cells since 4b29996 | not measured on the clean run's database |
| Pin sides and order | estimates west, output east, the rest south | met on the previous routed database | 99f88ef, `make own-pins`, `scripts/check_floorplan.py` |
| Synthesized cells | about 117,000 planned, ceiling 234,000 (first estimate 50,000) | 115,808, 107,598 without buffers and ties | 4b29996, sign-off size check |
| Cells as placed | corrected estimate 117,000 | 124,825 (1.07 times; 2.5 times the first estimate) | 4b29996, sign-off placement figures |
| Scan shift, 16 chains | every chain shifts | pass on the previous routed database | 99f88ef, `scripts/scan_shift.py` |
| Four-state reset | no control output unknown | pass on the previous routed database | 99f88ef, `scripts/reset_sim.py` |
| Signal routing M2 to M7, M8/M9 power | layers | met, 0 router markers, 347 um on M7 | 4b29996, sign-off routing check |
| DRC, LVS, antennas | `signoff` | DRC 0 markers, LVS pass; the kit has no antenna rules | 4b29996, sign-off run |
| Static IR drop per rail | 3% | VDD 1.38%, VSS 1.98% | 4b29996, sign-off ir check |
| Power in the workload | stated only | 162.3 mW | 4b29996, sign-off power check |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | 4b29996, sign-off coverage check |
| Association forms equal | proved | proved at 12 tracks, three lemmas, 1 min 38 s | `make proof`, `doc/association_closure.rst` |
| Claim trace against the model | identical, cycle for cycle | identical on the workload, plain and restructured forms | `make ci-claim-trace`, `runs/assoc_claim_trace.rst` |

The own checks (`make signoff-own`) were not run on the clean run's database, because the sign-off run failed
first and `make signoff` stops there. Revision B has no layout figures yet.

## Building and testing

The test command is `make ci`. In two groups side by side it runs the sign-off command's function checks (lock,
design, bench, coverage, mutants) for revision A and (bench, mutants, faults) for revision B, the claim trace
comparison, the unit tests, the flow through global placement with its constraint, macro, supply, floorplan and scan
checks, and the sign-off command's early checks on the placed database. It prints `N passed, N failed` last.

| Target | Does |
| --- | --- |
| `make bench` | bench runs through the sign-off command |
| `make cases` | regenerates `tests/cases/` from the reference model (needed after any model change) |
| `make units` | unit tests of each unit against the model |
| `make flow-synth`, `flow-floorplan`, `flow-place` | flow stages, databases under `build/flow/results/asap7/chest/base/` |
| `make flow-ci` | flow through global placement with its checks |
| `make flow-cts`, `flow-route`, `flow-finish` | clock tree, routing, fill, final report and GDS |
| `make signoff` | `signoff-a`: revision A to GDS, its hold ECO, `make signoff-run` (the sign-off command, every check) and `make signoff-own` (the project's own checks); then `signoff-b`: the revision B ECO (`make revb`) and its sign-off run |
| `make revb-rtl`, `revb`, `revb-signoff` | revision B's RTL copy with `eco/chest_revb.patch`, its ECO on revision A's database, its sign-off run |
| `make paths` | ten worst setup and hold endpoints per mode of a sign-off run and the routed association loop, into `runs/chest_paths.txt` |
| `make proof` | the association forms' equivalence proof at 12 tracks |
| `make handoff`, `handoff-revb` | hand-off views of each revision in `build/handoff/revision_a` or `revision_b`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of each mode, pin order (not run on the clean run's database) |
| `make pin-order` | writes `doc/pin_order.txt` from the routed database; `make own-pins` compares them |

Detailed routing needs about 45 GB of memory at 8 threads (81 minutes) and peaked at 47.8 GB at 12, so the build
machine needs 48 GiB and some swap. Its result repeats at a fixed thread count, pinned at 8 in `flow/flow.mk`.
`build/` may be a link to a folder elsewhere. Tools needed, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with its
SystemVerilog reader, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3 with numpy.
