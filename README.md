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

Release 1.0.1 hands over revision A and revision B, and both are **signed off** by the sign-off command (SIGNOFF PASS).

One `make signoff` from a clean checkout of commit f2e30ca, with `build/` empty and `NUM_CORES` = 8, on a machine of
15 cores and 47 GiB with swap turned off, built both revisions to GDS and signed them off. Revision A's sign-off run
ended in SIGNOFF PASS (27 passed, the rest not applicable) and `make signoff-own` passed (6 of 6). Revision B's
ended in SIGNOFF PASS (29 passed, the rest not applicable) and `make revb-own` passed (6 of 6). The whole make
took 4 h 18 min, and its largest stage, detailed routing, peaked at 30.8 GB resident. Both revisions' figures in
`runs/signoff.csv` come from this run. `make handoff` and `make handoff-revb` built the views of both revisions in the same checkout, from these
databases (run record *Detailed-router memory*, release run of 1.0.1).

Release 1.0.1 changes only the power grid's via arrays. Release 1.0 could not be rebuilt on a machine without swap,
since detailed routing grew to 49 GB. Measured one factor at a time, the router's memory followed the grid's 5.5
million via cuts, not the thread count or the allocator. The rails now meet at a V1 cut every 0.54 um instead of
every 36 nm, and the V7 and V8 arrays at strap crossings hold 14 and 36 cuts instead of 208 and 306. Detailed routing
then peaked at 30.8 GB in 1 h 31 min, against 45.9 GB in 1 h 54 min, and routed every signal net exactly as before.
Static IR drop rose from 1.98% to 2.35% on VSS and from 1.38% to 1.70% on VDD, within the 3% limit.

RTL freeze: the RTL is frozen at commit 95df7d2 with 12 tracks. The die is 0 0 269.136 192.240 um and the core
1.080 1.080 268.056 191.160 um, and the pin order is `doc/pin_order.txt`.

Open, in `signoff/pending`: the estimator limitations (half-bin error, moved-bin fit, uneven spacing), with their
figures.

## Targets and measured results

Both revisions' figures come from the release run of 1.0.1, one `make signoff` from a clean checkout of commit
f2e30ca (run record *Detailed-router memory*, release run of 1.0.1): the sign-off rows from its two sign-off runs,
recorded in `runs/signoff.csv`, and the own-check rows from `make signoff-own` and `make revb-own` in it. The routed
association loop is from `make paths` on the second release run of revision A and `make revb-paths` on revision B's
release run of 1.0. Revision A's signal routing has not changed since: the routed DEF's nets and components in the
release run of 1.0.1 are the same bytes as in the fourth release run of 1.0.

| Target | Limit | Revision A | Revision B | Commit, run |
| --- | --- | --- | --- | --- |
| Sustained rate, worst interval between first estimates in the sign-off workload (18 occasions of four contexts, 40 PRBs, one non-bundled at 8 PRBs, back to back) | 4,352 | 4,288 | 4,288 | sign-off bench `+test=workload` |
| Latency, last input to last output, worst of the sign-off latency run (seven occasions of 1 to 40 PRBs, each sent when the block is empty) | 5,120 at 12 tracks | 3,851 | 3,851 | sign-off bench `+test=latency` |
| Back-to-back bundled occasions of one context | stated only | 5,356 cycles each | 5,356 cycles each | sign-off bench `+test=same_context` |
| Tracks per context | 12 to 20 | 12 | 12 | RTL 95df7d2 |
| Setup, clk_core 1,017.25 ps at SS | slack >= 0 | +12.7 ps in func, +567 ps in shift | +13.0 ps in func, +557 ps in shift | sign-off slack check |
| Hold at SS, TT and FF | slack >= 0 | +3.4 ps at SS, +5.4 at TT, +4.9 at FF, both modes | +1.8 ps at SS, +5.3 at TT, +2.6 at FF, both modes | sign-off slack check |
| Port registers within 5% of the period of their mean arrival | 50.9 ps | 38.7 ps at SS | 38.9 ps at SS | sign-off clocks check |
| Clock slew at the sinks | 60 ps at TT | 42.7 ps | 42.7 ps | sign-off clocks check |
| Slew on data nets | 320 ps at SS | 270 ps | electrical check passed | sign-off electrical check |
| Outline | 1.4:1, long side west-east | 269.136 x 192.240 um die (1.400) | the same (frozen) | sign-off goals; frozen check of revision B |
| Starting utilization | 56% | 56.0% at the floorplan; 62.5% routed | placement check passed | `runs/clock_tree_tracks12.rst`; sign-off placement check |
| Synthesized cells | about 117,000 planned, ceiling 234,000 (first estimate 50,000) | 115,808 (107,598 without buffers and ties) | 116,050 (107,768) | sign-off size check |
| Cells as placed | corrected estimate 117,000 | 124,825 (1.07 times; 2.5 times the first estimate) | 124,970 | sign-off placement figures; own checks |
| ECO cells added and moved | 250 (revision B) | not applicable | 156 added (5 of them delay buffers), 0 moved, 0 resized, 11 removed | sign-off goals and frozen check of revision B |
| Signal routing M2 to M7, M8/M9 power | layers | met, 0 router markers | met, 0 router markers | sign-off routing check |
| DRC, LVS, antennas | `signoff` | DRC 0 markers in the 108 of the die's 540 windows that the deck checks, and 0 router markers over the whole die; LVS pass; the kit has no antenna rules | DRC 0 markers in the deck's 108 windows, 0 router markers over the whole die; LVS pass | sign-off drc, routing and lvs checks |
| Static IR drop per rail | 3% | VDD 1.70%, VSS 2.35% | VDD 1.70%, VSS 2.35% | sign-off ir check |
| Power in the workload | stated only | 162.3 mW | 162.3 mW | sign-off power check |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | 99.8% and 99.3% | sign-off coverage check |
| Mutants caught | sign-off bar | 96.7% | 96.7%, faults 3 of 3 | sign-off mutants and faults checks |
| SLVT share of cells | at most 25% | 9.9% of 124,825 | 9.9% of 124,970 | own checks (`scripts/check_targets.py`, `scripts/check_vt.py`) |
| Flops and clock cells LVT | floorplan rule, RVT only where the hold ECO names a flop | met, 58 flops RVT by the hold ECO | met, the same 58 | own checks (`scripts/check_vt.py`) |
| Pin sides and order | estimates west, output east, the rest south | met, order as frozen | met, order as frozen | own checks (`own-pins`, `scripts/check_floorplan.py`) |
| Register clock insertion delay, clk_core | stated only | mean 353.7 ps at SS (311.9 to 404.2), 218.7 ps at FF | mean 354.0 ps at SS (312.0 to 404.6), 218.9 ps at FF | own checks (`scripts/check_targets.py`) |
| Scan shift, 16 chains | every chain shifts | pass, 16 chains | pass, 16 chains, the new flop in chain 7 | own checks (`scripts/scan_shift.py`), `scripts/check_revb_flop.py` |
| Four-state reset | no control output unknown | pass | pass | own checks (`scripts/reset_sim.py`) |
| Association forms equal | proved | proved at 12 tracks, three lemmas, 1 min 38 s | not proved for revision B | `make proof`, `doc/association_closure.rst` |
| Claim trace against the model | identical, cycle for cycle | identical on the workload, plain and restructured forms | equal to revision A with the bit clear | `make ci-claim-trace`, `runs/assoc_claim_trace.rst` |
| Routed association loop, setup at SS | slack >= 0 | +376.2 ps | +374.1 ps | `make paths`, `runs/chest_paths.txt`; `make revb-paths`, `runs/chest_revb_paths.txt` |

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
| `make signoff` | `signoff-a`: revision A to GDS, its hold ECO (Vt swap, `make flow-hold-eco`), `make signoff-run` (the sign-off command, every check) and `make signoff-own` (the project's own checks); then `signoff-b`: the revision B ECO (`make revb`), its sign-off run and `make revb-own` |
| `make revb-rtl`, `revb`, `revb-signoff`, `revb-own`, `revb-paths` | revision B's RTL copy with `eco/chest_revb.patch`, its ECO on revision A's database, its sign-off run, the own checks and the worst paths on its database |
| `make paths` | ten worst setup and hold endpoints per mode of a sign-off run and the routed association loop, into `runs/chest_paths.txt` |
| `make proof` | the association forms' equivalence proof at 12 tracks |
| `make handoff`, `handoff-revb` | hand-off views of each revision in `build/handoff/revision_a` or `revision_b`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF per corner, SDC of each mode, pin order; `doc/integration.rst` is the integration note |
| `make pin-order` | writes `doc/pin_order.txt` from the routed database; `make own-pins` compares them |

The build machine has 15 cores and 47 GiB and needs no swap. At `NUM_CORES` = 8, pinned in `flow/flow.mk` because
the routed result repeats only at a fixed thread count, detailed routing is the largest stage (30.8 GB, 1 h 31 min),
the sign-off runs take 10.9 and 13.2 GB with their checks side by side, and every other stage stays under 4 GB.
`scripts/memory_trace.py` runs a command and records the resident memory of its process tree, as the release run did.
`build/` may be a link to a folder elsewhere. Tools needed, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with its
SystemVerilog reader, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3 with numpy.
