Interface of the channel estimator
==================================

The block ``chest`` takes least-squares DMRS estimates on one valid/ready stream and occasion descriptors on a
second, and returns one reconstructed estimate per input estimate on a third. A request/acknowledge register port
in its own clock sets the association gate, the detection threshold and context resets, and reads status and the
track store. This note specifies what is seen at the ports and registers, fully enough to verify the block from
them. The intake's framing is specified in detail in :doc:`spec/intake`, and the output order in
:doc:`spec/output`.

Clocks and ports
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Port
     - Frequency
     - Period
   * - clk_core
     - clk_core
     - 983.04 MHz
     - 1.01725 ns
   * - clk_reg
     - clk_reg
     - 122.88 MHz, asynchronous to clk_core
     - 8.138 ns
   * - shift
     - clk_core and clk_reg
     - 100 MHz
     - 10 ns

Every output comes from a flop. Every input goes to a flop at the block edge except rec_ready and reg_req, which
steer logic within the cycle (the output queue, and the register port's handshake and held fields). Every port is
timed to the rising edge of its clock. The input and output budgets below are the delays outside the block, in both
directions, and the block was closed with them as the whole delay outside, 458 ps on rec_ready and 4.07 ns on
reg_req included.

.. list-table:: Ports
   :header-rows: 1
   :widths: 18 8 6 10 58

   * - Name
     - Direction
     - Width
     - Clock
     - Meaning
   * - clk_core
     - in
     - 1
     -
     - Core clock
   * - clk_reg
     - in
     - 1
     -
     - Register port clock
   * - rst_core_n
     - in
     - 1
     - async
     - Core reset, active low
   * - rst_reg_n
     - in
     - 1
     - async
     - Register port reset, active low
   * - est_valid
     - in
     - 1
     - clk_core
     - An estimate is offered
   * - est_ready
     - out
     - 1
     - clk_core
     - The block takes the estimate offered
   * - est_data
     - in
     - 32
     - clk_core
     - Estimate, I in [31:16] and Q in [15:0], two's complement Q1.15
   * - est_antenna
     - in
     - 3
     - clk_core
     - Antenna of the estimate
   * - est_context
     - in
     - 2
     - clk_core
     - UE context of the estimate
   * - est_last
     - in
     - 1
     - clk_core
     - Last estimate of the occasion
   * - desc_valid
     - in
     - 1
     - clk_core
     - A descriptor is offered
   * - desc_ready
     - out
     - 1
     - clk_core
     - The block takes the descriptor offered
   * - desc_data
     - in
     - 32
     - clk_core
     - Occasion descriptor, fields below
   * - rec_valid
     - out
     - 1
     - clk_core
     - A reconstructed estimate is offered
   * - rec_ready
     - in
     - 1
     - clk_core
     - The equalizer takes it
   * - rec_data
     - out
     - 32
     - clk_core
     - Reconstructed estimate, I in [31:16] and Q in [15:0], two's complement Q1.15
   * - rec_antenna
     - out
     - 3
     - clk_core
     - Antenna tag of the input estimate that it replaces
   * - rec_context
     - out
     - 2
     - clk_core
     - Context tag of the input estimate that it replaces
   * - rec_last
     - out
     - 1
     - clk_core
     - Last output of the occasion
   * - reg_req
     - in
     - 1
     - clk_reg
     - Register request, four-phase
   * - reg_write
     - in
     - 1
     - clk_reg
     - 1 for a write, 0 for a read
   * - reg_addr
     - in
     - 12
     - clk_reg
     - Byte address
   * - reg_wdata
     - in
     - 32
     - clk_reg
     - Write data
   * - reg_ack
     - out
     - 1
     - clk_reg
     - Register acknowledge, four-phase
   * - reg_rdata
     - out
     - 32
     - clk_reg
     - Read data, valid while reg_ack is high
   * - scan_en
     - in
     - 1
     - static
     - Scan shift enable, also the test enable of every clock gate
   * - test_mode
     - in
     - 1
     - static
     - Test mode: the reset pins drive the logic directly
   * - scan_in
     - in
     - 16
     - shift
     - Scan chain inputs
   * - scan_out
     - out
     - 16
     - shift
     - Scan chain outputs

.. list-table:: Port budgets (delay outside the block)
   :header-rows: 1

   * - Interface
     - Pin side
     - Input and output delay
   * - Estimates
     - west
     - 407 ps
   * - Descriptors
     - south
     - 509 ps
   * - Reconstructed estimates
     - east
     - 458 ps
   * - Register port
     - south
     - 4.07 ns

Streams
-------

The three streams use the usual valid/ready rule. A transfer happens at a rising clk_core edge at which valid and
ready are both high. Once valid is high, the sender holds it and the payload unchanged until the transfer. The
block obeys this rule on the output, and ready may rise and fall at any edge.

Estimates
~~~~~~~~~

An occasion brings up to 240 estimates for each of eight antennas, antenna by antenna, each with its antenna and
context tags. We frame it from the stream itself, because a count taken from the descriptor alone loses its place
after one missing estimate.

- A frame is a run of estimates with the same antenna and context tags. It ends when its count reaches the frame
  length limit (the current descriptor's subcarriers if 1 to 240, else 256), when a tag changes, or at est_last.
- An occasion ends at est_last, at its eighth frame, or when the next frame starts with antenna 0.
- A new descriptor is taken only when an occasion starts with an antenna-0 frame. The block waits for one if none is
  queued.
- An occasion that differs from its descriptor (not eight frames, frame f not antenna f, a count other than the
  subcarriers, a context tag other than the descriptor's, est_last elsewhere than on the last estimate of frame 7,
  a fragment that starts with another antenna, or invalid subcarriers) is mismatched. It passes with a
  one-occasion window, leaves every tracked context untouched and counts once in MISMATCH_COUNT.

Each frame occupies the transform for 256 cycles, so est_ready is low while the block pads a frame with zeros. It is
also low while admission holds an occasion: until the forward frames of the occasion two earlier have been issued,
while a context reset of its context is pending, and while its profile region is still read by a fit. The full
rules are in :doc:`spec/intake`.

Estimates of one antenna should come on consecutive cycles. A gap in the middle of a frame stalls the transform and
with it the output of frames in flight, though no data is lost.

Descriptors
~~~~~~~~~~~

.. list-table:: desc_data
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - Subcarriers, estimates per antenna, 1 to 240. Any other value makes the occasion mismatched, and its frames
       then end only at 256 estimates or on a tag change.
   * - [9:8]
     - Context
   * - [10]
     - Bundled: the occasion joins the context's eight-occasion history
   * - [31:11]
     - Reserved, ignored

The block queues four descriptors. desc_ready is low while the queue is full.

Reconstructed estimates
~~~~~~~~~~~~~~~~~~~~~~~

Every accepted estimate gives exactly one output, and an occasion with no estimates gives none. Occasions come out
in the order of their first estimates, frames in the order received, and each frame in subcarrier order from 0 to
its count less one. rec_antenna and rec_context repeat the tags of the frame's input estimates. rec_last marks the
last output of the occasion's last frame. The order and the reorder buffers are specified in :doc:`spec/output`.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With rec_ready high and est_valid high whenever est_ready is, the block sustains one eight-antenna occasion per 4,352
clk_core cycles on average over a run of occasions. A single interval can be longer, by up to about 750 cycles, where
occasions of very different sizes follow each other (for example occasions of 53 and of 1 estimates an antenna among
full-size ones). From an occasion's last input to its last output it takes at most 5,120 cycles, plus 128 for each
track per context above 16, when no other occasion contends for the transform. Two bundled occasions of one context
sent back to back run at about 5,400 to 5,900 cycles each, because the second is held until the first one's fit has
ended. In service one UE's occasions are at least 70,144 cycles apart.

Registers
---------

The register port carries 12-bit byte addresses and 32-bit data. The full address selects a register, so an
address with bits [1:0] other than 0 is an unmapped address. Unmapped addresses read 0 and ignore writes, as do the
read-only registers. The acknowledge of a write returns reg_rdata = 0.

.. list-table:: Register map
   :header-rows: 1
   :widths: 18 18 10 54

   * - Address
     - Name
     - Access
     - Fields and reset value
   * - 0x000
     - ID
     - read
     - [31:16] 0x4345, [15:8] tracks per context, [7:0] 0x01. With 16 tracks it reads 0x4345_1001.
   * - 0x004
     - ASSOC_CTRL
     - read, write
     - [3:0] association gate width in bins, reset 2. [4] narrow gate enable for tracks that missed the latest
       occasion, reset 0 in revision B, and reads 0 and ignores writes in revision A. Other bits read 0.
   * - 0x008
     - DETECT_CTRL
     - read, write
     - [7:0] detection threshold, an unsigned 4.4 power ratio, reset 0x40 (4.0). Other bits read 0.
   * - 0x00C
     - CONTEXT_RESET
     - read, write 1
     - [3:0] writing 1 to bit c requests a reset of context c, writing 0 has no effect. Reads the pending
       requests, reset 0.
   * - 0x010
     - MISMATCH_COUNT
     - read
     - [15:0] mismatched occasions since the core reset, saturating at 0xFFFF
   * - 0x014
     - OCCASION_COUNT
     - read
     - [15:0] occasions fitted since the core reset, wrapping
   * - 0x400 + 32w + 4j
     - TRACK window
     - read
     - Bits [32j+31:32j] of track store word w, for w below 4 times the tracks per context (64 with 16 tracks)
       and j from 0 to 7. Higher words read 0.

Track store word w holds track w mod T of context w div T, where T is the number of tracks per context. A word that
has not been written since the core reset or since its context's last reset reads 0.

.. list-table:: Track store word
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - Valid
   * - [5:1]
     - Delay bin
   * - [13:6]
     - Presence over the last eight occasions, bit 6 the latest
   * - [29:14]
     - Phase slope, the phase advance from one occasion to the next, a full turn is 2^16 (see :doc:`spec/fitter`)
   * - [30+24a+23:30+24a+12]
     - Gain I of antenna a, two's complement Q1.11
   * - [30+24a+11:30+24a]
     - Gain Q of antenna a, two's complement Q1.11
   * - [255:222]
     - Reserved

Request and acknowledge
~~~~~~~~~~~~~~~~~~~~~~~

The port is a four-phase handshake in clk_reg.

#. The master raises reg_req with reg_write, reg_addr and reg_wdata, and holds all four until it sees reg_ack high.
#. The block performs the access in clk_core and raises reg_ack. For a read, reg_rdata carries the data from the same
   edge and holds it until the next acknowledge.
#. The master lowers reg_req.
#. The block lowers reg_ack at the first clk_reg edge that samples reg_req low.

The master may raise the next request once it has seen reg_ack low. A register access is acknowledged by the
flop update at the fourth clk_reg edge after the edge that first samples reg_req high, so the master sees reg_ack
at the fifth (about 41 ns). A track window read adds the time that the fitter takes to fetch the word, which is
longer while a fit writes the track store. A request raised after reg_ack has fallen is taken at the first clk_reg
edge that samples it.

Inside the block the request crosses to clk_core as a level through a two-flop synchronizer, a completion level
returns through another, and the address, write data and read data are held on both sides while their level is
high. The address and data are captured one clk_reg cycle before the request level rises.

Where requests meet
-------------------

Configuration and the occasion in flight
   The intake copies the gate width and the threshold into an occasion's record when the occasion starts, that is
   when admission takes its first estimate from the queue, which can be long after the port accepted that estimate.
   A write takes effect for every occasion that starts after the write is acknowledged. An occasion that starts
   while the write is in progress may use the old or the new value.

Narrow gate enable and an association in progress (revision B)
   While ASSOC_CTRL[4] is set, a valid track that missed the latest occasion (presence bit 0 of the track, which is
   bit 6 of its track word, is 0 when the association starts) can be claimed in the claim loop only by a tap whose
   bin lies within the smaller of one bin and the programmed gate width of the track's delay. Every other track keeps
   the programmed gate, and the second pass, which replaces tracks by their presence count, does not use the gate.
   With the bit clear, revision B claims exactly as revision A does, cycle for cycle.

   The enable is not copied into the occasion's record. The association unit reads the register itself, once a
   cycle, when it prepares the gate flags for the next tap. A write of the bit therefore takes effect for every
   association that starts after the write is acknowledged, for all of its taps. In an association that is in
   progress while the write is performed, each tap of the claim loop uses either the old or the new value, and once
   one tap has used the new value, every later tap of that association uses it too. Which tap is the first to see
   the new value is free. At most one write can fall inside an association, because a write is acknowledged, and
   the acknowledge falls, before the next request starts, which takes longer than the claim loop of the largest
   association.

Context reset and an occasion of that context
   A requested reset of context c waits until no live occasion has c as its descriptor context or its profile
   region context. It is then applied before any new occasion of c is admitted: the context's ring pointer, history
   count and track valid bits are cleared, and its track words read 0. New occasions of c are held meanwhile, and
   occasions of other contexts go on. The pending bit reads 1 until the reset is applied. A second request for a
   pending context merges with it. A request written in the same cycle that the previous reset of that context is
   applied stays pending and gives a second reset.

Counters
   A read of MISMATCH_COUNT or OCCASION_COUNT returns the count in the clk_core cycle in which the core performs the
   read, which lies between the request and the acknowledge.

Track window reads during a fit
   A read of the track window waits for a free cycle of the track store and returns the word as it stands then. A
   word that the current fit updates reads either before or after the update, and since the eight parts of a word are
   separate reads, they can come from different occasions. A coherent word is read while no occasion of its context is
   in flight, or by reading the word twice and comparing.

A register write and a core reset
   The core reset wins. A write acknowledged in the first three clk_reg cycles after rst_core_n falls may have been
   performed before the reset and undone by it.

Resets
------

rst_core_n resets the clk_core logic and rst_reg_n the register port side in clk_reg. Each is asserted
asynchronously and released through two flops of its own clock, so the logic leaves reset at the second or third
rising edge after the pin rises. The two may be applied alone or together, in any order.

.. list-table:: Minimum reset lengths (pin low)
   :header-rows: 1

   * - Reset
     - Minimum
     - In clk_core cycles
     - In clk_reg cycles
   * - rst_core_n
     - 24.4 ns
     - 24
     - 3
   * - rst_reg_n
     - 24.4 ns
     - 24
     - 3

The core reset must keep the completion level low, and the held read data unchanged, until the register side has
either taken the data of an access completed just before the reset or seen the level fall. That takes two clk_reg
cycles for the synchronizer and one to capture. The register reset must hold the request level low until the core
has seen it fall through its synchronizer and dropped the completion level, which takes about four clk_core cycles,
and until every flop of the port side has been reset at least once. Three clk_reg cycles cover both with margin, and
the same length serves both pins.

Core reset alone
   Every clk_core register returns to its reset value: ASSOC_CTRL, DETECT_CTRL, the pending context resets and both
   counters. Tracks, histories and ring pointers are cleared, and every estimate, descriptor and output in flight is
   discarded. est_ready and desc_ready are low and rec_valid is low from the first clk_core edge after rst_core_n
   falls until the logic leaves reset. On the register port, an access completed before the reset may still be
   acknowledged up to three clk_reg cycles after rst_core_n falls. Otherwise no acknowledge rises while the core is in
   reset, and a request pending across the reset is performed after it and then acknowledged. A write may therefore
   be performed twice, which is harmless.

Register reset alone
   The port side returns to idle, and reg_ack and reg_rdata are 0 from the first clk_reg edge after rst_reg_n falls.
   The clk_core registers keep their values. An access in progress is abandoned, so a write in progress may or may not
   have been performed, and it is performed at most once. A request held high across the reset, or raised in the
   first cycle after it, is taken as a new request once the port side leaves reset.

Modes and scan
--------------

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - scan_en
     - test_mode
     - Clocks
   * - func
     - 0
     - 0
     - clk_core at 983.04 MHz, clk_reg at 122.88 MHz
   * - shift
     - 1
     - 1
     - clk_core and clk_reg at 100 MHz

In func mode scan_in is ignored and scan_out is not specified. The block has full scan: 16 chains from scan_in[i]
to scan_out[i], 15 of them in clk_core and one in clk_reg. scan_en selects the shift path of every scan flop and
opens every clock gate. test_mode connects rst_core_n and rst_reg_n directly to the logic, bypassing the reset
synchronizers, so the tester controls reset. The four flops of the two reset synchronizers have an asynchronous
reset, for which ASAP7 has no scan flop, so they are not in a chain. The tester holds both reset pins high during
shift.
