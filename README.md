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

Release 1.0.3 hands over revision A and revision B. Both have SIGNOFF PASS from the sign-off command, run on each
revision's database at commit 5dd250d, but no single `make signoff` from a clean checkout has yet built both (see
below).

Release 1.0.2 mended the intake. A frame that reached 256 estimates and was not its occasion's last (only mismatched
occasions and fragments reach that limit) decided the next frame from the estimate it was taking, so the occasion
ended early or gained an empty frame, with rec_last set too soon and both counters one too high. The intake now
judges the next frame from the queue entry behind the head, with no cycle lost at the boundary. The bench run
frame_limit fails on the earlier RTL and passes on this one, and the intake unit test checks the boundary's timing.

Revision A was then laid out again from synthesis. One `make signoff` from a clean checkout of commit 626159b, with
`build/` empty and `NUM_CORES` = 8, on a machine of 15 cores and 47 GiB without swap, built revision A to GDS and
signed it off (SIGNOFF PASS, 27 passed, the rest not applicable; `make signoff-own` 6 of 6). Release 1.0.3 finishes
revision B's ECO on that database. A buffer beside the new enable flop now drives the flop's loads, the spacing
mends pair a corner marker whose box lies inside a wider gap, and the frozen check's exception list names the gates
that this ECO sweeps. `make signoff-b` at commit 5dd250d then built revision B on revision A's database and signed
it off (SIGNOFF PASS, 29 passed; `make revb-own` 6 of 6). In the same checkout revision A's sign-off run was
repeated on its database (SIGNOFF PASS, 27 passed; `make signoff-own` 6 of 6), and revision B's views were built
(run record *Revision B on the layout of release 1.0.2*).

No single `make signoff` from one clean checkout has built both revisions of this release. One was started and its
detailed router was killed for memory beside revision B's sign-off run, whose memory the trace had undercounted.

RTL freeze: the RTL was frozen at commit 95df7d2 with 12 tracks, and the only change since is the intake mend of
commit 626159b. The die is 0 0 269.136 192.240 um and the core 1.080 1.080 268.056 191.160 um, as frozen, and the
pin order is `doc/pin_order.txt`. The new layout uses every ECO script of the earlier one: the hold ECO swapped 14
flops, and revision B's ECO runs with the mends above.

Open, in `signoff/pending`: the single release run of both revisions, and the estimator limitations (half-bin error,
moved-bin fit, uneven spacing), with their figures. The reference model's choice of scratch region is coarser than
the specified rule, which no port output shows, and the intake unit test fails on it with two seeds other than its
default (intake specification, Reference model).

## Targets and measured results

Revision A's figures come from its database of `make signoff` at commit 626159b, with the sign-off rows from its
sign-off run in a clean checkout of the final tree of release 1.0.2 at commit 15f2667 (run record *Intake frames at
the limit of 256*). Revision B's come from `make signoff-b` at commit 5dd250d on that database (run record *Revision
B on the layout of release 1.0.2*). Both are recorded in `runs/signoff.csv`, the own-check rows are from `make
signoff-own` and `make revb-own` in the same checkouts, and the routed association loop is from `make paths` and
`make revb-paths` on those runs.

| Target | Limit | Revision A | Revision B | Commit, run |
| --- | --- | --- | --- | --- |
| Sustained rate, worst interval between first estimates in the sign-off workload (18 occasions of four contexts, 40 PRBs, one non-bundled at 8 PRBs, back to back) | 4,352 | 4,288 | 4,288 | sign-off bench `+test=workload` |
| Latency, last input to last output, worst of the sign-off latency run (seven occasions of 1 to 40 PRBs, each sent when the block is empty) | 5,120 at 12 tracks | 3,851 | 3,851 | sign-off bench `+test=latency` |
| Back-to-back bundled occasions of one context | stated only | 5,356 cycles each | 5,356 cycles each | sign-off bench `+test=same_context` |
| Tracks per context | 12 to 20 | 12 | 12 | RTL 626159b |
| Setup, clk_core 1,017.25 ps at SS | slack >= 0 | +16.0 ps in func, +565 ps in shift | +16.0 ps in func, +508 ps in shift | sign-off slack check |
| Hold at SS, TT and FF | slack >= 0 | +8.4 ps at SS, +5.2 at TT, +3.6 at FF, both modes | +8.8 ps at SS, +5.6 at TT, +3.9 at FF, both modes | sign-off slack check |
| Port registers within 5% of the period of their mean arrival | 50.9 ps | 44.5 ps at SS | 44.7 ps at SS | sign-off clocks check |
| Clock slew at the sinks | 60 ps at TT | 42.7 ps | 42.7 ps | sign-off clocks check |
| Slew on data nets | 320 ps at SS | 253 ps | 253 ps | sign-off electrical check |
| Outline | 1.4:1, long side west-east | 269.136 x 192.240 um die (1.400) | the same (frozen) | sign-off goals; frozen check of revision B |
| Starting utilization | 56% | 56.4% of the frozen core by the synthesized area (56.0% at RTL freeze); 62.3% routed | placement check passed | `flow/size_core.py` on the release run's synthesis; own floorplan check; sign-off placement check |
| Synthesized cells | about 117,000 planned, ceiling 234,000 (first estimate 50,000) | 116,627 (108,288 without buffers and ties) | 116,706 (108,375) | sign-off size check |
| Cells as placed | corrected estimate 117,000 | 125,609 (1.07 times; 2.5 times the first estimate) | 125,701 | sign-off placement figures; own checks |
| ECO cells added and moved | 250 (revision B) | not applicable | 111 added (a drive buffer and 3 delay buffers for the new flop among them), 19 removed, 0 moved; frozen check passed | sign-off goals and frozen check of revision B |
| Signal routing M2 to M7, M8/M9 power | layers | met, 0 router markers | met, 0 router markers | sign-off routing check |
| DRC, LVS, antennas | `signoff` | DRC 0 markers in the 108 of the die's 540 windows that the deck checks, and 0 router markers over the whole die; LVS pass; the kit has no antenna rules | DRC 0 markers in the deck's 108 windows, 0 router markers over the whole die; LVS pass | sign-off drc, routing and lvs checks |
| Static IR drop per rail | 3% | VDD 1.68%, VSS 2.37% | VDD 1.68%, VSS 2.37% | sign-off ir check |
| Power in the workload | stated only | 162.7 mW | 162.7 mW | sign-off power check |
| Coverage | 90% of lines and branches | 99.8% and 99.3% | 99.8% and 99.3% | sign-off coverage check |
| Mutants caught | sign-off bar | 96.7% | 96.7%, faults 3 of 3 | sign-off mutants and faults checks |
| SLVT share of cells | at most 25% | 9.8% of 125,609 | 9.7% of 125,701 | own checks (`scripts/check_targets.py`, `scripts/check_vt.py`) |
| Flops and clock cells LVT | floorplan rule, RVT only where the hold ECO names a flop | met, 14 flops RVT by the hold ECO | met, the same 14 | own checks (`scripts/check_vt.py`) |
| Pin sides and order | estimates west, output east, the rest south | met, order as frozen | met, order as frozen | own checks (`own-pins`, `scripts/check_floorplan.py`) |
| Register clock insertion delay, clk_core | stated only | mean 381.0 ps at SS (329.7 to 436.7), 233.3 ps at FF | mean 381.2 ps at SS (329.7 to 436.7), 233.4 ps at FF | own checks (`scripts/check_targets.py`) |
| Scan shift, 16 chains | every chain shifts | pass, 16 chains | pass, 16 chains, the new flop in chain 7 | own checks (`scripts/scan_shift.py`), `scripts/check_revb_flop.py` |
| Four-state reset | no control output unknown | pass | pass | own checks (`scripts/reset_sim.py`) |
| Association forms equal | proved | proved at 12 tracks, three lemmas, 1 min 40 s (commit 626159b) | not proved for revision B | `make proof`, `doc/association_closure.rst` |
| Claim trace against the model | identical, cycle for cycle | identical on the workload, plain and restructured forms | equal to revision A with the bit clear | `make ci-claim-trace`, `runs/assoc_claim_trace.rst` |
| Routed association loop, setup at SS | slack >= 0 | +233.0 ps | +234.9 ps | `make paths`, `runs/chest_paths.txt`; `make revb-paths`, `runs/chest_revb_paths.txt` |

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
the routed result repeats only at a fixed thread count, detailed routing is the largest stage (30.2 GB, 1 h 25 min in
the release run of 1.0.2). The sign-off runs take 22.1 GB (revision A, `-j 6`) and 26.0 GB (revision B, `-j 8`)
with their checks side by side, revision B's held routing rounds 9.1 GB and its spacing checks 4.7 GB, and every
other stage stays under 4 GB. So detailed routing and a sign-off run must not run side by side.
`scripts/memory_trace.py` runs a command and records the resident memory of its process tree, as the release run did.
`build/` may be a link to a folder elsewhere. Tools needed, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform at `$FLOW_HOME`, Yosys with its
SystemVerilog reader, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with Yices, KLayout and Python 3 with numpy.
