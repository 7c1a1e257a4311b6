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

Release 1.0 hands over revision A and revision B. Revision A is **signed off**: `make signoff` from a clean checkout
of commit 71341db with `build/` empty ended in SIGNOFF PASS (28 passed, the rest not applicable) 3 h 10 min after it
started, and `make signoff-own` passed on the same database (6 of 6). Revision B is **not signed off**: its ECO is
routed with 0 router violations and its sign-off run passed LVS, equivalence, frozen, bench and every timing check
but hold, which misses by 14.6 ps at FF and 2.1 ps at TT on one path, from the new enable flop to the next flop's scan
input. Its hand-off views are not built. Revision A's views (`make handoff`) were built from the hold ECO's result on
the routed database of commit 4b29996, which holds the same cells, masters, places, connections and wire lengths as
the signed-off database and the same 58 swaps, but is not the same file; `make handoff` on the signed-off database
was not run.

RTL freeze: the RTL is frozen at commit 95df7d2 with 12 tracks. The die is 0 0 269.136 192.240 um and the core
1.080 1.080 268.056 191.160 um, and the pin order is `doc/pin_order.txt`.

Closed since the previous record: hold, by swapping the 58 flops that launch the tightest hold paths to their
RVT twins on the routed database (`make flow-hold-eco`, `runs/closure_hold_eco.rst`), and revision B's routing, by
routing the patch's nets in a scratch database with every other net held (`runs/revb_eco.rst`). Open, in
`signoff/pending`: the estimator limitations (half-bin error, moved-bin fit, uneven spacing), and revision B's hold miss on the new flop's scan link (`revb_routed`).

## Targets and measured results

Revision A figures come from `make signoff` started from a clean checkout with `build/` empty, at commit 71341db
(`runs/closure_hold_eco.rst`); the own-check rows come from `make signoff-own` in the same run. Revision B figures come from its sign-off run on the ECO of commit 5a5cf24 on that database (`runs/revb_eco.rst`);
that run was stopped at release after the checks named, so a blank is a figure it did not reach.

| Target | Limit | Revision A | Revision B | Commit, run |
| --- | --- | --- | --- | --- |
| Sustained rate, worst cycles per occasion | 4,352 | 4,288 | bench check passed | sign-off bench `+test=workload` |
| Latency, last input to last output | 5,120 at 12 tracks | 3,851 | bench check passed | sign-off bench `+test=latency` |
| Back-to-back bundled occasions of one context | stated only | 5,356 cycles each | bench check passed | sign-off bench `+test=same_context` |
| Tracks per context | 12 to 20 | 12 | 12 | RTL 95df7d2 |
| Setup, clk_core 1,017.25 ps at SS | slack >= 0 | +12.7 ps in func, +567 ps in shift | setup items of the slack check passed | sign-off slack check |
| Hold at SS, TT and FF | slack >= 0 | +3.4 ps at SS, +5.4 at TT, +4.9 at FF, both modes | **-14.6 ps at FF, -2.1 ps at TT** on 1 path (open) | sign-off slack check |
| Port registers within 5% of the period of their mean arrival | 50.9 ps | 38.7 ps at SS | clocks check passed | sign-off clocks check |
| Clock slew at the sinks | 60 ps at TT | 42.7 ps | clocks check passed | sign-off clocks check |
| Slew on data nets | 320 ps at SS | 270 ps | electrical check passed | sign-off electrical check |
| Outline | 1.4:1, long side west-east | 269.136 x 192.240 um die (1.400) | the same (frozen) | sign-off goals; frozen check of revision B |
| Starting utilization | 56% | 56.0% at the floorplan; 62.5% routed | size and placement checks passed; 151 cells added, 11 removed | `runs/clock_tree_tracks12.rst`; sign-off placement figures |
| Synthesized cells | about 117,000 planned, ceiling 234,000 (first estimate 50,000) | 115,808 (107,598 without buffers and ties) | size and placement checks passed; 151 cells added, 11 removed | sign-off size check |
| Cells as placed | corrected estimate 117,000 | 124,825 (1.07 times; 2.5 times the first estimate) | size and placement checks passed; 151 cells added, 11 removed | sign-off placement figures |
| Signal routing M2 to M7, M8/M9 power | layers | met, 0 router markers, 347 um on M7 | not reached | sign-off routing check |
| DRC, LVS, antennas | `signoff` | DRC 0 markers, LVS pass; the kit has no antenna rules | LVS pass; DRC not reached | sign-off drc and lvs checks |
| Static IR drop per rail | 3% | VDD 1.38%, VSS 1.98% | ir check passed | sign-off ir check |
| Power in the workload | stated only | 162.3 mW | power check passed | sign-off power check |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | coverage check passed | sign-off coverage check |
| Mutants caught | sign-off bar | 96.7% | not reached | sign-off mutants check |
| SLVT share of cells | at most 25% | 9.9% of 124,825 | not run | `make signoff-own` (`scripts/check_targets.py`, `scripts/check_vt.py`) |
| Flops and clock cells LVT | floorplan rule, RVT only where the hold ECO names a flop | met, 58 flops RVT by the hold ECO | not run | `make signoff-own` (`scripts/check_vt.py`) |
| Pin sides and order | estimates west, output east, the rest south | met, order as frozen | frozen check passed | `make signoff-own` (`own-pins`, `scripts/check_floorplan.py`) |
| Register clock insertion delay, clk_core | stated only | mean 353.7 ps at SS (311.9 to 404.2), 218.7 ps at FF | not run | `make signoff-own` (`scripts/check_targets.py`) |
| Scan shift, 16 chains | every chain shifts | pass, 16 chains | not run | `make signoff-own` (`scripts/scan_shift.py`) |
| Four-state reset | no control output unknown | pass | not run | `make signoff-own` (`scripts/reset_sim.py`) |
| Association forms equal | proved | proved at 12 tracks, three lemmas, 1 min 38 s | not proved for revision B | `make proof`, `doc/association_closure.rst` |
| Claim trace against the model | identical, cycle for cycle | identical on the workload, plain and restructured forms | equal to revision A with the bit clear | `make ci-claim-trace`, `runs/assoc_claim_trace.rst` |
| Routed association loop, setup at SS | slack >= 0 | +376.2 ps | not measured | `make paths`, `runs/chest_paths.txt` |

## Building and testing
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
| `make signoff` | `signoff-a`: revision A to GDS, its hold ECO (Vt swap, `make flow-hold-eco`), `make signoff-run` (the sign-off command, every check) and `make signoff-own` (the project's own checks); then `signoff-b`: the revision B ECO (`make revb`) and its sign-off run |
| `make revb-rtl`, `revb`, `revb-signoff` | revision B's RTL copy with `eco/chest_revb.patch`, its ECO on revision A's database, its sign-off run |
| `make paths` | ten worst setup and hold endpoints per mode of a sign-off run and the routed association loop, into `runs/chest_paths.txt` |
| `make proof` | the association forms' equivalence proof at 12 tracks |
| `make handoff`, `handoff-revb` | hand-off views of each revision in `build/handoff/revision_a` or `revision_b`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of each mode, pin order; `doc/integration.rst` is the integration note |
| `make pin-order` | writes `doc/pin_order.txt` from the routed database; `make own-pins` compares them |

Detailed routing needs about 45 GB of memory at 8 threads (81 minutes) and peaked at 47.8 GB at 12, so the build
machine needs 48 GiB and some swap. Its result repeats at a fixed thread count, pinned at 8 in `flow/flow.mk`.
`build/` may be a link to a folder elsewhere. Tools needed, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with its
SystemVerilog reader, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3 with numpy.
