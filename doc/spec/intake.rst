Intake
======

The intake (``chest_intake``) turns the estimate stream into antenna frames for the transform. It pairs each occasion with
its descriptor, pads every frame with zeros to 256 samples, chooses the profile region that the occasion's inverse frames
will write, and keeps the record of each occasion in flight for the units behind it. It also owns the per-context ring
pointer and history count, and it sequences context resets.

Ports and queues
----------------

Both input ports are registered at the block edge. A capture flop takes each accepted transfer, and a queue of four
entries behind it absorbs what arrives while the intake cannot take it. ``est_ready`` and ``desc_ready`` come straight from
flops. Ready is set for the next cycle only while the queue can hold its entries after this cycle, the transfer that this
cycle may bring and one more.

.. list-table::
   :header-rows: 1

   * - Queue
     - Entries
     - Entry
   * - Estimates
     - 4
     - data, antenna, context, last (38 bits)
   * - Descriptors
     - 4
     - subcarriers, context, bundled (11 bits)

While the intake pads a frame or holds an occasion, the estimate queue stops draining and ``est_ready`` falls within three
cycles. Both ready flops are cleared by the core reset, so no transfer is taken after the first clk_core edge of a reset.

The descriptor word is used as follows.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - subcarriers, the estimates per antenna, 1 to 240. Any other value marks the occasion as mismatched.
   * - [9:8]
     - context
   * - [10]
     - bundled
   * - [31:11]
     - reserved, ignored

Framing
-------

Frames are cut from the stream's own tags, not from the descriptor's count, so a short or long antenna never shifts the
frames after it. A frame is a run of estimates with one antenna tag and one context tag. It ends on the first of these:

* its count reaches the limit L, which is the descriptor's subcarriers when that is 1 to 240 and 256 otherwise;
* the next estimate carries another antenna or context tag;
* the estimate carries ``est_last``.

Each frame goes to the transform as 256 samples, its estimates first and then zeros. ``inv_frame_end`` marks the 256th
sample, and the frame's tag is valid there. The tag carries the occasion number, the frame index, the antenna and context
tags of its estimates, its count, the profile region and ``last_frame``.

An occasion ends on the first of these:

* an estimate with ``est_last`` (its frame is the last);
* the end of its 8th frame;
* a new frame that starts with antenna 0 after a frame that ended without ``est_last``.

In the last case ``est_last`` was missing, and the intake then issues an end-of-occasion frame: 256 zeros with count 0 and
``last_frame`` set, after the occasion's last frame. It produces no output. An occasion whose input simply stops stays open
until the next estimate arrives.

Occasions are numbered 0, 1, 2, 3, 0, ... in order of their first estimate, and the number indexes ``occasion_table``.

The transform takes a new frame only at a frame boundary, and when no sample waits there while frames are in flight it
starts a bubble frame of 256 cycles. The intake therefore issues samples on consecutive cycles across frame boundaries
whenever estimates are available. The first zero of the padding leaves in the cycle that detects a tag change, the next
frame's first estimate follows the 256th sample directly, and the next occasion is admitted while the last frame of the
previous one is still being padded. The next frame is judged in the cycle of the 256th sample. After a padded frame it
is judged from the queue head, so its first estimate follows directly when it was queued by then, and one that is still
in the capture flop starts a cycle later. A frame that reaches 256 estimates takes its last one in that cycle, so its
next frame is judged from the entry behind the queue head, which is the capture flop when the queue holds one entry.
When the estimate has not arrived, the intake waits for it at the frame boundary.

Descriptors
-----------

A descriptor is taken only when an occasion starts with an antenna-0 frame. The intake waits for one if the queue is empty.
An occasion that starts with any other antenna is a fragment. It keeps the descriptor of the previous occasion (for the
limit L and the descriptor context) and is always mismatched. A fragment before any descriptor has been taken since reset
uses 240 subcarriers, its own context tag and not bundled.

Mismatch
--------

An occasion is mismatched when any of these holds, and ``mismatch_event`` pulses once, when its end is known:

* it is a fragment, or its subcarriers are 0 or above 240;
* a frame's antenna tag differs from its frame index;
* a frame's count differs from the subcarriers;
* a frame's context tag differs from the descriptor context;
* it did not end with ``est_last`` on the last estimate of frame 7 (missing, early or an end-of-occasion frame).

Every estimate of a mismatched occasion still gets exactly one output. The occasion is fitted as a non-bundled one.

Profile region
--------------

The region is the pair (region context, ring slot) that the occasion's inverse frames write, chosen when the occasion
starts.

* A bundled descriptor, even if the occasion later turns out mismatched, writes (c, ring_pointer[c]) of its own context c.
* Any other occasion borrows a scratch region (c', ring_pointer[c']). The candidates are the contexts that no live occasion
  uses as its region context. Among them we take the one whose next bundled descriptor stands furthest back in the
  descriptor queue (a context with none waiting counts as furthest), and then the least recently borrowed. The order of
  borrowing starts as 0, 1, 2, 3 after reset. A bundled occasion then seldom waits behind the fit of an occasion that
  borrowed its region.

The scratch slot is the one that the context overwrites next, so borrowing it destroys nothing that a later fit reads. The
choice depends on which occasions are live and which descriptors have arrived when the occasion starts, so it depends on
timing. Outputs do not.

Admission
---------

An occasion starts, and its first estimate is taken, only when all of these hold. Until then ``est_ready`` falls once the
queue fills.

.. list-table::
   :header-rows: 1

   * - Rule
     - Why
   * - The forward frames of occasion k-2 have all been issued (``forward_done`` seen for it)
     - The detector's tap list then always empties without the transform, so no stall waits on a forward frame.
   * - No context reset of the descriptor context is pending
     - The reset is applied between two occasions of its context.
   * - No live occasion whose fit has not ended has the chosen region's context as its region context
     - The fit of that occasion may still read the slot about to be written.

The third rule holds back-to-back bundled occasions of one context, and a bundled occasion of a context that has just lent
its scratch slot.

Records
-------

``occasion_table[k]`` holds the record of occasion k. The region fields and the configuration shadows are valid from the
occasion's first frame on. The whole record is final once ``occasion_complete[k]`` is 1, which is set when the transform
accepts the 256th sample of the occasion's last frame or end-of-occasion frame. The entry is freed by ``forward_done`` for
k, and stays stable until then.

.. list-table::
   :header-rows: 1

   * - Field
     - Content
   * - bundled
     - bundled descriptor and no mismatch; only such an occasion updates ring pointer, history and tracks
   * - mismatch
     - the occasion is mismatched
   * - context_id, subcarriers
     - from the descriptor (or as kept for a fragment)
   * - frames, frame_info
     - frames with estimates (1 to 8), and each frame's antenna tag, context tag and count; the end-of-occasion frame is
       not counted
   * - region_context, region_slot
     - the profile region written
   * - history
     - valid ring occasions after this one, 1 to 8, for a bundled record; 1 otherwise
   * - gate, threshold
     - configuration copied when the occasion starts
   * - narrow_missed
     - reserved, always 0

At the end of a bundled record the intake advances ``ring_pointer[c]`` by one (modulo 8) and sets
``history[c] = min(history[c] + 1, 8)``.

Context reset
-------------

A pending reset of context c (``context_reset_pending[c]``) is applied when no live occasion whose fit has not ended has c
as its descriptor context or its region context. Applying it clears ``ring_pointer[c]`` and ``history[c]``, pulses
``track_clear_valid`` with ``track_clear_context`` = c for the association and the fitter, and pulses
``context_reset_done[c]``. The intake applies at most one reset a cycle, lowest context first, and ignores the pending bit
of a context for the one cycle after its done pulse, while the register block clears it. A new request written in that
cycle therefore gives a second reset. Occasions of c are held while its reset is pending, and occasions of other contexts
go on.

Core reset
----------

The core reset clears the queues, the framing state, every record's live and complete bit, the ring pointers, the history
counts and the order of borrowing. Estimates and descriptors held in the queues are lost. After the reset the next
estimate starts a new occasion: a fragment, unless its antenna tag is 0.

Reference model
---------------

``chest_model.intake.frame_occasions`` gives the frames and records of a stream. Register writes and context resets are
given with the index of the first estimate that they precede, and they take effect for occasions that start at or after
it. For the scratch choice the model assumes that the previous occasion is still live when the next one starts, and that
the descriptor queue holds the next four descriptors, as under sustained traffic.

The model's scratch choice is coarser than the rule above, which is a known fault of the model. It prefers a context
with no bundled descriptor queued and then takes the least recently borrowed, without ranking by queue position, so
where every candidate has one queued the two can pick different contexts. The intake unit test fails on it with
``--seed 2`` (admission, 30% gaps, 60% ready) and ``--seed 6`` (admission, no gaps), and passes with its default seed.
No output at the block's ports depends on the choice, since the borrowed slot is rewritten by its own context's next
bundled occasion before that reads it, so the bench's expected files are the same either way.
