Reconstruction and output
=========================

Two units rebuild the output. The reconstruction unit (``chest_recon``) holds the fitted taps of one occasion and feeds the
transform one forward frame per antenna frame. The reorder unit (``chest_reorder``) takes the forward frames from the
transform in bit-reversed order and sends exactly each frame's count of outputs in subcarrier order, so every accepted
estimate gives one output.

Tap table
---------

The tap table has ``TRACKS`` entries in flops, each a delay bin and eight 24-bit gains, one a frame. Each entry has its own
clock gate, since it changes once an occasion. The fitter writes entries while ``tap_table_free`` is high, then presents
``tap_count`` and pulses ``fit_done``. The unit takes ``tap_count`` with ``fit_done``, and ``tap_table_free`` is low from the
next cycle until the last sample of the occasion's last forward frame has been accepted. Entries at or above ``tap_count``
are ignored.

Forward frames
--------------

After ``fit_done`` for occasion k, the unit issues one forward frame for each frame f below ``frames`` in the record of k.
Each frame has 256 samples in natural order. Sample n is built as follows.

.. list-table::
   :header-rows: 1

   * - Sample n
     - Value
   * - a tap below ``tap_count`` has bin n
     - ``{gain I, 4'b0, gain Q, 4'b0}`` of that tap's gain for frame f; the lowest entry wins if two share the bin
   * - otherwise
     - 0

``fwd_frame_end`` marks sample 255. The tag carries forward = 1, the occasion k, the frame index f, ``last_frame`` on the
last frame, and the antenna tag, context tag and count of frame f from the record. The next sample is always ready behind
the current one, so a frame follows the previous one without a gap, and the first sample of a frame waits at the feed before
the transform's frame boundary, where the forward feed wins. When the last sample of the last frame is accepted,
``forward_done`` pulses with ``forward_done_occasion`` = k, and ``tap_table_free`` rises in the same cycle.

The unit generates samples through two register levels (tap match, then gain select) under one enable, which is high when
the output register is empty or being accepted.

Reorder
-------

The transform's output crosses the block to the reorder through two register levels. Only forward samples are kept;
inverse samples pass by. Both levels load through clock gates, so they are quiet during inverse frames.

Two single-port fakeram7_256x32 macros (``chest_sram_sp256x32``) form a ping-pong pair, one antenna frame each. Frames are
written in turn to the two buffers, sample p at bin ``bitreverse8(p)``. A frame becomes readable once its 256th sample is
written. The buffers are read in turn, bins 0 to count-1 in natural order, and each read takes the frame's antenna and
context tags. ``rec_last`` is set on the last output of a frame whose tag has ``last_frame``, that is on the last output of
an occasion. A frame with count 0 is read as empty.

A write waits while it would land on a bin of its buffer that has not been read, which is a bin at or above the read
position and below the count of the frame being read out, or while that buffer holds a written frame whose read has not
started. A read and a write of one buffer in the same cycle are not possible on the single port, and the read goes first.

Hold
----

Waiting writes collect in a skid queue of eight entries, and ``hold`` is high while the queue holds two entries or more. Once the transform sees hold, its last samples are still on the way: the one it emits in that cycle, up to three
more that its pipeline may emit, and the two in the crossing registers. The queue holds two plus those six. The transform
stalls as a whole while hold is high, so no write ever lands on an unread bin.

Without output backpressure the reader finishes a frame of at most 240 outputs within the 256 cycles of the next frame,
and hold stays low. Hold appears only for frames of 256 samples (the mismatched limit) and under ``rec_ready`` backpressure.

Output port
-----------

``rec_valid``, ``rec_data``, ``rec_antenna``, ``rec_context`` and ``rec_last`` come from the output register. Behind it sit
three more entries, and a read is issued only when the register, the three entries and the reads in flight (two cycles of
macro access and capture) leave room for it. ``rec_ready`` therefore steers only the output queue. An output that is not
accepted stays unchanged. The core reset clears ``rec_valid`` and ``rec_last``, and everything in flight is lost.

Reference model
---------------

``chest_model.recon.forward_frames`` gives the forward frames of an occasion from its record and tap writes, and
``chest_model.reorder.frame_outputs`` gives the outputs of one transformed frame. ``chest_model.top.run`` chains every unit's
model from estimates and descriptors to outputs. It is transaction-level: it gives the outputs in order and the per-occasion
records and claim traces, and nothing about timing.
