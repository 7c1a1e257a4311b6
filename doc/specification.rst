Uplink channel estimator (chest)
================================

``chest`` cleans up least-squares DMRS channel estimates for up to four tracked UE contexts of a 5G base-station receiver.
Each occasion brings 8 antennas of comb-2 estimates, at most 240 an antenna. We take every antenna into the delay domain
with a 256-point inverse transform, find the taps that stand above the noise floor, associate them with the tracks that the
context carried from earlier occasions, fit each track's phase slope and per-antenna gain over the last eight occasions,
and rebuild the frequency response from the fitted taps with the forward transform. One reconstructed estimate leaves for
every estimate that enters, in subcarrier order.

The block runs on one core clock of 983.04 MHz (32 times the 30.72 MHz sample rate). A register port on its own 122.88 MHz
clock sets gate widths and thresholds and resets contexts. The ports, registers and handshakes are specified in
:doc:`interface`.

.. toctree::
   :maxdepth: 1

   interface
   spec/intake
   spec/transform
   spec/detector
   spec/association
   spec/fitter
   spec/output
   spec/floorplan
   spec/verification
   design_review
   integration
   association_closure
   release

Sizing
------

``TRACKS`` in ``chest_pkg`` sets the tracks per context. It may be 12 to 20 and is 12 in this build, the setting nearest the cell estimate. It sets the association
registers, the sorter depth and the tap table, and above 16 it adds a second track-store macro. Every other size follows from
the requirements:

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - From
   * - Contexts
     - 4
     - four cells, one tracked UE context each
   * - Antennas
     - 8
     - 8-antenna radios
   * - Estimates per antenna
     - 1 to 240
     - comb-2 over at most 40 PRB of 12 subcarriers
   * - Transform
     - 256 points
     - next power of two above 240
   * - Delay window
     - 32 bins of 130 ns
     - 4.2 us, covering the normal cyclic prefix
   * - Occasions kept
     - 8 per context
     - the fit's window

Pipeline
--------

An occasion passes the units in this order. Each has its own section.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Work
   * - Intake
     - ``chest_intake``
     - descriptor queue, framing from the stream's tags, zero padding to 256, admission, profile region, context resets
   * - Transform
     - ``chest_fft``
     - radix-2\ :sup:`2` single-path delay feedback, inverse frames for detection and forward frames for reconstruction
   * - Detector
     - ``chest_detect``
     - profile writes, power summed over antennas, noise floor, local maxima, sorter, threshold, tap list
   * - Association
     - ``chest_assoc``
     - claims of tracks by taps, one tap a cycle, then replacement and presence update
   * - Fitter
     - ``chest_fit``
     - phase slope and per-antenna gain of each present track over the context's history
   * - Reconstruction
     - ``chest_recon``
     - tap table and forward frames
   * - Reorder
     - ``chest_reorder``
     - bit-reversed to natural order, exactly the frame's count of outputs
   * - Registers
     - ``chest_regs``
     - register port, crossings to the core clock, configuration and status

Occasion schedule
-----------------

The transform is the shared resource. An occasion needs 8 inverse and 8 forward frames of 256 cycles, 4,096 of the 4,352
cycles that the sustained rate allows. While the fitter works on occasion n, the transform runs the inverse frames of
occasion n+1. Once the fit of n ends, its forward frames take the transform at the next frame boundary, ahead of any
inverse frame. The dependencies that keep this free of deadlock are these.

* Association of occasion k waits for the fit of k-1, and the fit of k waits for the tap table, which the last forward frame
  of k-1 releases.
* The intake starts the inverse frames of occasion k only after the forward frames of occasion k-2 have all been issued. The
  detector's tap list then always empties without help from the transform, so no stall waits on a forward frame.
* The intake holds an occasion whose profile slot is still in the window of a fit that has not ended.

The latency budget from an occasion's last input to its last output, at 16 tracks and with no contention, is derived below.
The bench measures the real figure (``latency_cycles``).

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles, estimate
   * - last inverse frame leaves the transform
     - 280
   * - sorter and threshold
     - 40
   * - association, 16 taps
     - 30
   * - fit, at most 64 a track plus 64
     - 1,088
   * - wait for a frame boundary
     - 256
   * - 8 forward frames
     - 2,048
   * - last forward frame leaves the transform
     - 280
   * - natural-order read of the last antenna
     - 240
   * - total (limit 5,120)
     - 4,262

Each track above 16 adds at most 64 cycles of fit against the 128 that the requirement allows.

Two bundled occasions of one context cannot overlap, because the second overwrites the oldest slot that the first one's fit
still reads, and the sixteen profile macros hold exactly eight slots per context. The second is held, so back-to-back
bundled occasions of one context run at roughly 5,400 to 5,900 cycles each (12 to 20 tracks; the bench measures
``same_context_cycles``). In service one UE's occasions are at least one OFDM symbol (70,144 cycles) apart, so bundled
occasions of one context must be spaced at least 5,900 cycles apart for the sustained rate to hold.

The fit assumes that the bundled occasions of a context are evenly spaced in time. No occasion time is carried, so an
unscheduled or rejected occasion between two bundled ones bends the fitted slope.

Resolution and reconstruction error
-----------------------------------

The delay-domain resolution is 256/n_sc bins, so at 1 PRB (6 estimates an antenna) one path spreads over about 43 bins
and paths closer than that merge into one tap. Candidates are local maxima of the power summed over antennas, the noise
floor leaves out a guard of 256/n_sc bins on each side of the window, a candidate below the leakage envelope of a
stronger tap is dropped, and each gain is scaled by 256/n_sc. Taps sit on whole bins, so a path between two bins is
rebuilt from one bin only.

The reference model reports the reconstruction error (output against the true channel, relative to the channel's
power) of one bundled context over occasions 7 to 9, on the channels listed under the table. This is the output of
``python3 model/chest_model/channel.py`` at commit 95df7d2. The error is worse than the LS input for paths that
lie between bins (about -2.7 dB at 40 PRB) and for multipath channels below the resolution limit, at 1 to 8 PRB.

.. code-block:: text

   channel      PRBs   SNR dB bins/res      LS dB  output dB
   one-path        1     10.0     42.7      -10.6      -23.8
   one-path        1     20.0     42.7      -20.3      -33.7
   one-path        4     10.0     10.7      -10.2      -31.1
   one-path        4     20.0     10.7      -20.5      -42.6
   one-path        8     10.0      5.3      -10.0      -33.1
   one-path        8     20.0      5.3      -20.0      -47.0
   one-path       40     10.0      1.1      -10.0      -42.7
   one-path       40     20.0      1.1      -20.0      -50.1
   half-bin        1     10.0     42.7      -10.6      -24.6
   half-bin        1     20.0     42.7      -20.3      -20.9
   half-bin        4     10.0     10.7      -10.2      -21.1
   half-bin        4     20.0     10.7      -20.5      -21.4
   half-bin        8     10.0      5.3      -10.0      -15.4
   half-bin        8     20.0      5.3      -20.0      -15.4
   half-bin       40     10.0      1.1      -10.0       -2.6
   half-bin       40     20.0      1.1      -20.0       -2.7
   three-path      1     10.0     42.7      -10.6       -8.8
   three-path      1     20.0     42.7      -20.3       -6.1
   three-path      4     10.0     10.7      -10.2       -7.2
   three-path      4     20.0     10.7      -20.5       -7.2
   three-path      8     10.0      5.3      -10.0       -5.8
   three-path      8     20.0      5.3      -20.0       -5.9
   three-path     40     10.0      1.1      -10.0      -22.6
   three-path     40     20.0      1.1      -20.0      -22.9
   two-close       1     10.0     42.7      -10.6      -12.1
   two-close       1     20.0     42.7      -20.3      -14.9
   two-close       4     10.0     10.7      -10.2      -10.4
   two-close       4     20.0     10.7      -20.5      -10.4
   two-close       8     10.0      5.3      -10.0       -6.5
   two-close       8     20.0      5.3      -20.0       -6.5
   two-close      40     10.0      1.1      -10.0      -22.9
   two-close      40     20.0      1.1      -20.0      -24.3
   spread          1     10.0     42.7      -10.6      -10.9
   spread          1     20.0     42.7      -20.3      -11.0
   spread          4     10.0     10.7      -10.2       -5.3
   spread          4     20.0     10.7      -20.5       -5.3
   spread          8     10.0      5.3      -10.0       -4.2
   spread          8     20.0      5.3      -20.0       -4.3
   spread         40     10.0      1.1      -10.0      -21.1
   spread         40     20.0      1.1      -20.0      -21.7
   
   Channels (delay in bins of 130.2 ns, power dB, phase step per occasion in degrees):
     one-path: (4, 0, 5)
     half-bin: (10.5, 0, 5)
     three-path: (0, 0, 4), (3, -3, -6), (9, -6, 9)
     two-close: (2, 0, 3), (4, -2, -5)
     spread: (0, 0, 2), (2, -1, 5), (5, -3, -3), (9, -5, 7), (14, -7, -8), (20, -9, 4)

Memories
--------

.. list-table::
   :header-rows: 1

   * - Role
     - Macro
     - Count
     - Word
   * - Delay profiles
     - fakeram_256x64
     - 16
     - macro = (ring slot, antenna half); address = (context, antenna in half, bin modulo 16); word = bins b and b+16 of
       one antenna, I/Q 16 bits each
   * - Track store
     - fakeram7_64x256
     - 1 (2 above 16 tracks)
     - one track of one context: valid, delay, presence, slope, 8 gains of 12-bit I/Q
   * - Transform delay 128
     - fakeregfile_128x64
     - 1
     - one complex sample of 24-bit I/Q
   * - Transform delay 64
     - fakeregfile_64x64
     - 1
     - one complex sample of 24-bit I/Q
   * - Output reorder
     - fakeram7_256x32
     - 2
     - ping-pong, one antenna frame each

The profile word holds bins b and b+16 of one antenna, because in bit-reversed order they leave the transform eight cycles
apart. The detector then writes each word after holding one sample, without a read-modify-write, and the fitter reads one
useful sample from each macro it addresses. All 21 macros are accessed in every occasion of the sustained workload, so each
counts as active at 3 mW for the IR-drop analysis. Each sits behind a ``chest_sram_*`` wrapper with its own simulation model,
because the kit's models for the regfiles and the 64x256 are missing or have other ports.

Each context keeps, in flops, a ring pointer, the count of valid history occasions and a valid bit per track. Reset and a
context reset clear them, so stale or unknown macro contents are never read as state.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period in the SDC
   * - clk_core
     - clk_core
     - 983.04 MHz
     - 1,017.25 ps
   * - clk_reg
     - clk_reg
     - 122.88 MHz, asynchronous to clk_core
     - 8,138 ps
   * - shift
     - clk_core and clk_reg
     - 100 MHz
     - 10,000 ps

``rst_core_n`` and ``rst_reg_n`` are active low, asserted asynchronously and released through a synchronizer in their own
domain. ASAP7 scan flops have no asynchronous reset, so the logic resets synchronously to the synchronized reset. What a
reset of one domain alone does, and each reset's minimum length, are given in :doc:`interface`.

The modes are ``func`` (scan_en = 0, test_mode = 0) and ``shift`` (scan_en = 1, test_mode = 1). Clock gates
(``chest_clock_gate``, the kit's ICG cell) sit on register groups that load rarely, with their test enable on scan_en.
Full scan is inserted in the flow, with 15 chains in clk_core and one in clk_reg, stitched by placement.

Timing budget
-------------

At SS and 1,017.25 ps, we take off 30 ps of setup uncertainty, about 40 ps of scan-flop setup, 72 ps of derated
clock-to-output and about 10 ps of derate on the unshared clock path. About 820 ps remain for logic and wire between flops.
Paths that are long by construction are pipelined in the RTL.

* Multipliers take two or three stages, and the twiddle multipliers three.
* SRAM read data (218 ps at typical, derated by 10% as a typical-only view) goes to a flop beside the macro.
* The profile read mux has three register levels (channel, row half, fitter).
* The transform's output crosses the block to the reorder through two pipeline registers.
* The association loop is a one-hot select over order bits computed a cycle ahead (:doc:`spec/association`).

RTL freeze
----------

The RTL was frozen at commit 95df7d2, with ``TRACKS`` = 12, and the outline and the pins froze with it. Any later
change needs a reason from a report, a review or a failing test. One change has been made since: commit 626159b mends
the intake's choice of the next frame after a frame of 256 estimates, which the bench run frame_limit fails without.
The outline, the pins and the macros are unchanged.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Die
     - 0 0 to 269.136 x 192.240 um (1.4 to 1, long side west to east)
   * - Core
     - 1.080 1.080 to 268.056 x 191.160 um
   * - Pin order
     - ``doc/pin_order.txt``: 40 pins west on M4, 40 east on M4, 151 south on M5, none north
   * - Macros
     - 21, placed by ``flow/floorplan.tcl`` (:doc:`spec/floorplan`)

``make own-pins`` compares the pin order of the routed database with ``doc/pin_order.txt``, and
``scripts/check_floorplan.py`` compares the outline with ``flow/config.mk``.
