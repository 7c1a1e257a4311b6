Verification
============

The top-level testbench (``chest_tb`` in tb/chest_tb.sv) drives the block only through its ports and checks every output
against the reference model. It was written from :doc:`../interface` and the model, not from the RTL. The stimulus and the
expected outputs of each run are files in tests/cases, which scripts/make_cases.py writes with the model
(``model/chest_model``). The bench itself holds no data and no model.

Testbench
---------

The bench is built by Verilator with ``--binary --timing`` and selects its run with ``+test=NAME``. It reads two files,
tests/cases/NAME_commands.hex and tests/cases/NAME_expected.hex, with ``$readmemh``. clk_core runs at ``+period_ns`` (1.01725
ns) and clk_reg at 8.138 ns. The register clock starts at a phase set by ``+seed``, so its edges drift across the core
clock during a run. Every run begins with both resets falling together and held for their minimum length.

The command file is a list of 64-bit words, opcode in [63:56], which a sequencer carries out in order. Estimates and
descriptors go into queues that two drivers empty on their own. The sequencer only waits where a command says so.

.. list-table:: Commands
   :header-rows: 1
   :widths: 20 80

   * - Command
     - Action
   * - EST, DESC
     - Queue an estimate (data, antenna, context, last, and flags that mark an occasion's first and last estimate for the
       figures) or a descriptor
   * - WAIT_IDLE
     - Wait until every queued estimate is taken and every output of the segment has arrived, then check that the outputs
       equal the accepted estimates in number
   * - WAIT_CYCLES, WAIT_EST, WAIT_OUT
     - Wait for a number of cycles, of accepted estimates or of outputs
   * - REG_WRITE, REG_READ
     - One four-phase access. A read is compared exactly, or polled until it matches.
   * - CORE_RESET, CORE_RELEASE, REG_RESET, REG_RELEASE
     - Assert a reset at no particular clock phase, and release it at its minimum length, with an optional read in the first
       register cycle after the release
   * - REC_MODE, EST_MODE
     - Percentage of cycles with rec_ready high, and with est_valid offered when an estimate is queued
   * - SWEEP
     - Resets at every core-clock offset of a register write (below)
   * - FIGURE
     - Print a figure line

The expected file lists the outputs in order as {last, context, antenna, data}. A core reset splits a run into segments,
each modelled from a cleared state, and a marker ends each segment.

Checks
------

- Every output is compared, in order, with the next expected one: data, antenna, context and last. Timing is not
  compared, since the model is transaction-level.
- At every idle point, and at the end of the run, the number of outputs equals the number of accepted estimates, and no
  output comes beyond the expected stream.
- rec_valid and the output payload hold while rec_ready is low.
- While rst_core_n is low, from the second clk_core edge after it falls, est_ready, desc_ready and rec_valid are low.
  Transfers at the first edge are ignored.
- While rst_reg_n is low, from the second clk_reg edge after it falls, reg_ack and reg_rdata are 0.
- reg_ack rises only with reg_req high, falls only after reg_req falls (unless a reset intervenes), and rises no later than
  200 clk_reg cycles after the request. It never rises while rst_core_n is low, except within three clk_reg cycles of its
  fall. The acknowledge of a write returns reg_rdata = 0.
- Register reads are compared with the reset values, the written values, or the model's counters and track store words.
- A watchdog ends the run with BENCH FAIL after 40,000 core cycles with no accepted estimate, output or acknowledge, or
  after 400,000 cycles in all.

A run ends with ``BENCH PASS`` as its last line, or with ``BENCH FAIL`` and the reason, for example the first mismatching
output with its expected value.

Resets in the bench
~~~~~~~~~~~~~~~~~~~

A core reset discards whatever is in flight. The outputs seen before it must be a prefix of the segment's expected
outputs, and checking resumes at the next segment, whose estimates are offered during the reset so that est_valid is high
in the first cycle after it. A register reset alone leaves the traffic and its expected outputs unchanged, and the bench's
own requester, which shares that reset, drops its request.

The sweep writes ASSOC_CTRL and asserts the reset at 72 offsets one clk_core period apart from the request, which spans the
whole four-phase transfer, and reads ASSOC_CTRL in the first register cycle after the release. The expected value follows
the interface rules.

.. list-table:: Sweep outcomes
   :header-rows: 1

   * - Reset
     - Write acknowledged before the reset (or, for the core reset, within three clk_reg cycles after it falls)
     - Otherwise
   * - rst_core_n alone
     - reset value 2
     - the written value, and the pending request completes after the reset
   * - rst_reg_n alone
     - the written value
     - the old or the written value
   * - both together
     - reset value 2
     - reset value 2

Stimulus
--------

Estimates come from channel.py in the model. Each context has its own multipath channel with paths at stated delays, in
transform bins of 130.2 ns, and powers, a fixed random phase per path and antenna, and a phase step per occasion. Comb-2
estimates (6 per PRB) get complex Gaussian noise at the stated SNR (25 dB unless said otherwise) and are rounded to Q1.15.

.. list-table:: Channels of the four contexts
   :header-rows: 1

   * - Context
     - Channel
     - Paths (delay in bins, power in dB)
   * - 0
     - three-path
     - (0, 0), (3, -3), (9, -6)
   * - 1
     - spread
     - (0, 0), (2, -1), (5, -3), (9, -5), (14, -7), (20, -9)
   * - 2
     - two-close
     - (2, 0), (4, -2)
   * - 3
     - dense
     - 16 paths of nearly equal power at bins 0, 2, ..., 30, enough to take every track

Other runs add a full-scale channel (paths at bins 0 and 5, the estimates clipping) and single paths.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 14 50 16 20

   * - Run
     - Stimulus and checks
     - Figures
     - Review finding
   * - workload
     - 18 occasions of the four contexts in turn at 40 PRB (one non-bundled at 8 PRB), with three non-bundled occasions,
       two of them right after a bundled one of the same context. Input offered back to back, rec_ready always high. Gives
       the activity for power.
     - occasion_cycles, tracks
     - 1
   * - latency
     - Seven occasions, each sent only after every output of the previous one has left: bundled at 40 PRB on the dense
       channel (the longest fit), non-bundled at 40 PRB, bundled at 1 and 8 PRB.
     - latency_cycles
     - 3
   * - same_context
     - Five bundled occasions of context 1 on the dense channel, back to back
     - same_context_cycles
     - 10
   * - backpressure
     - Nine occasions, mixed contexts and bundling, with rec_ready high 70% of the time and est_valid offered 90% of the
       time. After 3,000 outputs rec_ready stays low for 14,000 cycles, more than two occasion periods, and is then released.
     -
     - 3, 4
   * - prb
     - Bundled occasions at 1, 4, 8 and 40 PRB, each context at its own allocation, non-bundled ones at 2, 3, 5, 10, 16, 20,
       25 and 32 PRB, and two occasions whose estimates clip at full scale
     -
     - 2
   * - malformed
     - A fragment before any descriptor, an antenna one estimate short, one estimate long, antennas out of order, a wrong
       context tag, a missing est_last after eight antennas and after six (ended by an end-of-occasion frame), an early
       est_last, two fragments that must keep the last descriptor taken, descriptors with 0 and 250 subcarriers, then
       well-formed occasions of the same contexts. One output per accepted estimate, and MISMATCH_COUNT and OCCASION_COUNT
       against the model.
     -
     - 6, 15
   * - counts
     - Every frame length from 1 to 256, eight lengths to a non-bundled occasion, so that each length's scaling of the
       gains is used once
     -
     -
   * - frame_limit
     - Non-bundled occasions whose frames reach the limit of 256 estimates and are not the last: antenna 0 at 256
       followed by antenna 1, 100 estimates then seven antennas at 256, eight antennas at 256 under 0 and 250
       subcarriers (each from a core reset), a fragment that keeps the 250 and splits an antenna of 257, antenna 0 of
       the next occasion behind a frame at 256 without est_last, frames of 1, 2 and 255 between full ones, an end at
       the eighth frame, and tags that change behind a frame at a limit. The same groups again with est_valid offered
       45% to 90% of the time, and with rec_ready high 35% of the time. The model's records are checked against the
       framing rules, rec_last falls only on each occasion's last output, and MISMATCH_COUNT and OCCASION_COUNT are
       read after each group.
     -
     - 6
   * - tracks
     - Gate set to 0. Context 0 gets two occasions of a weak turning path and then one on a dense channel at the odd
       bins, and context 1 one occasion of two clipped paths, all described below. Eight bundled occasions of context 2
       on the dense channel take every track and fill the fit's window, then the whole profile moves by one bin (beyond
       the gate) for four more, which wraps the context's ring of eight slots. Context 3 runs eight times on another
       dense channel between them, so that its tracks fill every presence bit. Context 0 then returns with paths at the
       twelve bins that its tracks hold, and context 1 retires a track and opens it again, both described below.
     -
     - 7, 13
   * - settings
     - Two thresholds with complementary bits (0xB5 and 0x4A), each with one occasion holding a tap just below it and one
       holding a tap just above it, so that any threshold bit in error changes the taps. Then gates 5 and 10, each with a
       path that moves by exactly the gate (claimed) and one that moves one bin further (a new track).
     -
     -
   * - registers
     - From a random start state (``+verilator+rand+reset+2``): reset values of every register and of the track window,
       unmapped and misaligned addresses, writes to read-only registers, write and read-back of every writable field. Traffic
       with a written gate and threshold, counters and track words against the model, then a context reset while idle. A
       core reset in mid-occasion, then bundled occasions of contexts with history and a read in the first cycle after.
       A register reset in mid-traffic with a read in the first cycle after, traffic unchanged. A context reset (requested
       twice) while an occasion of that context is in flight. Resets alone and together at their minimum length at every
       cycle of a register transfer. A last occasion after the sweeps.
     -
     - 5, 6, 16

Every run except workload, latency, same_context and counts ends by reading every word of the track window and comparing
it with the model's track store.

The plusargs entries are, in order: ``+test=workload``, ``+test=latency``, ``+test=same_context``,
``+test=backpressure +seed=2``, ``+test=prb``, ``+test=malformed``, ``+test=counts``, ``+test=tracks``, ``+test=settings``
and ``+test=registers +seed=7 +verilator+rand+reset+2 +verilator+seed+7``. Together they take about 15 s of Verilator time
on the RTL.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Figure
     - Definition
   * - occasion_cycles
     - In the workload run, the largest number of clk_core cycles between the first accepted estimates of two consecutive
       occasions, over occasions 4 to 17 (the first four fill the pipeline). The run also prints every interval and the mean.
   * - same_context_cycles
     - The same measure over the five occasions of the same_context run
   * - latency_cycles
     - In the latency run, the largest number of cycles from an occasion's last accepted estimate to its last output
       (rec_last). No other run prints it.
   * - tracks
     - ID[15:8] as read at the start of the workload run

Regenerating the cases
----------------------

``python3 scripts/make_cases.py`` rewrites every file in tests/cases from the model, for the ``TRACKS`` value in
rtl/chest_pkg.sv, in about a minute. Each run reads ID first and fails if the block's tracks differ from those the files
were made for. The files must be regenerated whenever any part of the model changes, since the outputs are compared bit
for bit.

The tap just below or above a threshold is found by search. The occasion carries a far echo at bin 100, which lies among
the noise floor's bins, and a bisection on the echo's power stops where the model's tap list changes at the threshold.
The script then checks that the tap is kept one step lower, or dropped one step higher.

The tracks run also holds occasions that reach values which ordinary channels never produce.

- A weak noise-free path at bin 7, on antenna 0 alone, turns by -10 degrees between two occasions. The lag-one
  correlation of the second fit then has a small negative imaginary part. Its two's complement fills the middle
  segment of the correlation adder with ones, so the carry out of that segment rests on the carry into it.
- The next occasion of the same context, on a dense channel at the odd bins, opens all eleven tracks that are still
  invalid, so a track that wrongly stayed valid changes where its taps go.
- Two clipped paths, at bins 12 and 20 and far beyond full scale, drive the window power sums to their top bits. The sum
  at bin 12 lies just above 2^33, and the one at bin 20 lies between that sum less 2^33 and the sum itself. The tap
  order, and with it the order in which the fresh context opens its tracks, therefore rests on bit 33 of a sum that
  has passed through the upper snapshot positions, and the track window shows it.

- Context 0 returns with one path at each of the twelve bins that its tracks hold, so that every track is claimed at
  distance 0 under the gate of 0. A delay that reads one bin off sends its tap to the second pass.
- Context 1, after a context reset, opens tracks 0 to 10 with eleven paths. Its strongest path then misses eight
  occasions, so track 0 retires while tracks 1 to 10 stay, and a new path 2 bins away opens track 0 again while track
  11 is invalid too. Both eleven-tap occasions are odd in length, and tap 4 opens track 4 in the first and claims it
  in the last. The tracks of context 1 are read back after the first occasion and after the last.
- A non-bundled occasion of one antenna follows the first occasion of context 1 at once. Its tap list is ready while
  the association still waits for the fit of that occasion, so the detector must hold it until the list is released.

The script checks the power bounds, the sign and size of the correlation, and the claims and opens of these
occasions, and stops if a model change moves them.

Reconstruction error
~~~~~~~~~~~~~~~~~~~~

``python3 model/chest_model/channel.py`` runs one bundled context through the model for ten occasions on each stated
channel, at 1, 4, 8 and 40 PRB and 10 and 20 dB SNR, and prints the error of the LS input and of the output against the
noise-free response, averaged over the last three occasions.

Surviving mutants
-----------------

The mutants check (``signoff run signoff/chest.toml --only mutants``, with its default draw and with ``--seed 2``)
leaves the survivors below. A survivor is answered with a test wherever stimulus at the ports can make it change an
output. For these we found none, and the check's proof does not finish on a design of this size.

We also drew mutants in the association unit alone, with every other unit under ``[[mutants.keep]]`` in a scratch copy
of the revision B configuration. Its survivors that the ports can show are now caught by the last occasions of the
tracks run and by the present-track occasions of the revision B settings run. The association entries below are the
rest of that draw. The register core entry on ``track_read_valid`` survived an earlier draw of that kind in which
the register unit was not kept. Its reason rests on the RTL and was not simulated.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no stimulus shows it
   * - Transform, ``forward_tag_write`` without ``fwd_valid && fwd_ready``
     - Reconstruction raises fwd_frame_end only with fwd_valid, and holds both and the tag while fwd_ready is low. The
       last sample of a frame can wait only while the two-entry feed holds samples 253 and 254 of the same frame, so
       the transform is in that frame's record. The early write stores the tag that the accepted write stores a few
       cycles later, and the tag is read only when the frame reaches the output, after both.
   * - Transform, ``boundary_next`` at position 0 stuck at 0 while stalled
     - A transform that stops at a frame boundary keeps its last choice, and runs a bubble frame when that choice was
       none. Frames start up to one frame time later, with the same data in the same order. The bench does not check
       cycle timing, and the figures stay within the stated bounds (latency 3,874 against 3,851 cycles, occasion
       period unchanged).
   * - Transform, Booth digit 6 of ``coefficient_imag`` in the second twiddle multiplier, term for the bits 011
     - The coefficient is -(w_re + w_im), at most 5,793 in magnitude, so its bits 13 to 11 are never 011 (6,144 and
       above).
   * - Fitter, ``cordic_start`` without ``!cordic_busy``
     - The start differs only when a correlation arrives while the CORDIC is busy. Passes run in the order A0, A1, B0,
       A2, B1 and so on, at least 32 cycles each, so correlations come at least 42 cycles apart. A CORDIC run takes 17
       cycles, and it waits only for the previous slope to be taken, which happens at the start of the B pass that
       comes before the next A pass.
   * - Fitter, bit 34 of the carry vector stuck at 0 in the upper sum of the gain scaler's adder
     - The bit and a carry into bit 34 meet only in products far outside the 12-bit gain range, where the gain
       saturates to the same value either way. A random search over 40 million operand pairs, drawn from the
       reachable reciprocals with products near the gain range, found none. This is a search, not a proof.
   * - Intake, ``kept_subcarriers`` and ``kept_context`` written in every cycle (their write condition stuck at 1)
     - Both are read only when a fragment is admitted, and they are then loaded from the registers of the last
       admission. Those hold the descriptor that the last non-fragment occasion took, or, after a fragment, the kept
       values themselves, so the load changes nothing.
   * - Intake, ``record_start`` stuck at 1 for a record's region context
     - The region context comes from a register loaded at admission, and the next occasion is admitted only after the
       one in progress has ended. Every later update of the record therefore loads the value it was started with.
   * - Association, bit 1 of the tap index stuck at 0 in the track of a non-bundled fit list entry
     - The fitter uses the track of an entry only as the track store address, and writes the track store only for
       a bundled occasion. The track of a non-bundled entry reaches no register and no output.
   * - Association, ``~bundled_q`` stuck at 1 in ``append``
     - The change adds a fit list entry in the second pass for a tap of a bundled occasion that ended with no
       track. No tap ends so. A tap list holds at most ``TRACKS`` taps, so fewer than ``TRACKS`` tracks are taken
       when a tap comes up. A tap that claims nothing and opens nothing in the loop found no invalid track free,
       so every track still free in the second pass is valid and the tap replaces one.
   * - Association, the working copy of the valid bits loaded in every cycle (``start`` stuck at 1)
     - The copy is read only from the claim loop to the write-back. Until the release the tap list, and with it
       the occasion record that selects the bank, stay as they were at the start. The bank is written only at the
       write-back, and a reset of its context waits until the occasion's fit has ended, so every load brings the
       value of the start cycle.
   * - Register core, ``track_read_valid`` without reset
     - A track window read in flight at a core reset, or the flop starting at 1 at power-up, is finished after the
       reset. The request level is 0 in the first cycle after the reset, so that read ends without a completion, and
       a request waiting behind it is performed up to four clk_core cycles later, with the same data. Its
       acknowledge can move by one clk_reg cycle. The bench checks an acknowledge only against its 200-cycle
       limit, so no run shows this.
   * - Register core, ``request_dropped`` never set
     - It matters only when the request falls during a track window read and rises again before the read ends. The
       request falls only through a register reset, which lasts at least 24 clk_core cycles, while the read ends
       within a few cycles, one more if a fit writes the track store.

Netlist checks of our own
-------------------------

Two short simulations run on the routed netlist (``make signoff-own``), besides the sign-off command's gate-level
runs.

- ``scripts/reset_sim.py`` runs Icarus in four states from an all-X start. Both resets are held for their minimum
  length, then the inputs stay idle. est_ready, desc_ready and rec_valid must be 0 while their side is in reset and
  known after it, rec_last and reg_ack must be known, and reg_ack and reg_rdata must be 0 while clk_reg's side is in
  reset. Payloads are reported only, since they mean nothing while their valid is low. scan_out is reported and not
  judged, because the interface leaves it unspecified in mode func. Each chain ends on a data flop that has no reset,
  so 15 of the 16 scan outputs are X in the routed netlist. ``--inject-x`` drives rst_core_n X and must fail.
- ``scripts/scan_shift.py`` traces every chain in the netlist and shifts a pattern through it with scan_en and
  test_mode high, checking each bit at scan_out. ``--break link`` and ``--break enable`` cut chain 0 and must fail.

Revision B and the claim trace
------------------------------

With the define ``CHEST_REVB`` the bench runs on the revision B copy of the RTL and takes its case files from
``tests/cases/revb/`` where they exist (``make ci-function-revb``, through ``signoff/chest_revb.toml``). The registers
run reads ASSOC_CTRL[4] back. The settings run claims a track that missed the latest occasion within the programmed
gate with the bit clear and within one bin with it set, and writes the bit between two occasions and while the next
occasion streams in. With the bit set, track 11 of a full context, present in the latest occasion, must still claim
a path that moves by the programmed gate of 2 bins. The run then writes the bit eight times inside an association,
where every output must be one of the outcomes that the monotone rule of the interface allows and at least two must
be mixed. Three deliberate faults in the patch (every track narrowed, a gate of 0 bins, the enable loaded from bit
3) are listed as faults and must be caught.

Built with ``CHEST_CLAIM_TRACE``, the bench also records the association claim trace and compares it with the
model's, cycle for cycle (``make ci-claim-trace``, ``tb/claim_trace.py``). It runs the sustained workload and the other
runs once with the restructured form and once with the plain form in its place, and compares the two traces with each
other and, for revision B with the bit clear, with revision A's. The results are in ``runs/assoc_claim_trace.rst``.
This build has hierarchical references, so it stays out of the sign-off bench and the netlist runs.

Not covered
-----------

- Scan shift and test_mode are held at 0. Scan is checked by its own shift simulation.
- In revision A the enable reads 0 and ignores writes, and nothing more of it is exercised there.
- The model applies a write of ASSOC_CTRL[4] from the first occasion whose first estimate follows the write, while the
  interface gives the new value to every association that starts after the acknowledge. The revision B settings run
  names the occasion that must see the write, so the bench follows the interface, but the model's default does not.
- The write-inside-association sweep is timed to the RTL's association start (518 cycles after the last estimate at
  16 PRB). If that timing moves, the run fails on too few mixed outcomes rather than passing untested.
- MISMATCH_COUNT saturation and OCCASION_COUNT wrap-around are out of reach of a short run.
- Uneven spacing of bundled occasions is not exercised, since the fit assumes even spacing.
- The claim trace build runs outside the sign-off bench, so neither mutants nor the netlist runs see it.
