Design review
=============

The plan was reviewed before design work against the requirements alone. Each finding below was worked as a concrete case
through the plan, and the plan was changed as the third column says. A second round of cases, read from the plan and the
requirements without running anything, came later and is listed after the first. The last column names the bench run, unit
test or flow run that covers the case. Bench runs are those of the top-level testbench (``+test=NAME``).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A non-bundled occasion tagged with a tracked context restarted that context's tracks and history. Following a bundled
       occasion of the same context, it also wrote a profile slot that the bundled occasion's fit was still reading.
     - serious
     - Non-bundled occasions borrow a scratch region (the next slot to be overwritten of a context with no fit pending) and
       touch no ring pointer, history or track. An occasion whose slot lies in a pending fit's window is held.
     - ``workload`` (non-bundled occasions right after a bundled one of the same context)
   * - 2
     - At 1 PRB a single noise-free path spread over 43 bins. Half its energy was counted as noise, 25 bins passed the
       threshold and all 16 taps went to the one path (reconstruction error -3.6 dB).
     - serious
     - Candidates are local maxima of the summed power, the noise floor leaves out a guard of 256/n_sc bins on each side of
       the window, and gains are scaled by 256/n_sc. The resolution limit is stated in the specification.
     - ``prb``; the model's reconstruction-error table at 1, 4, 8 and 40 PRB
   * - 3
     - The transform could not stall while both of its ends use valid/ready. With rec_ready low for about 40 cycles a forward
       frame overwrote reorder bins not yet read. Waiting for a free buffer instead put the latency near 6,050 cycles.
     - serious
     - One stall enable covers the whole transform. It is raised when a reorder write would land on an unread bin or an
       inverse frame lacks its next estimate.
     - ``backpressure``; ``latency``
   * - 4
     - Long output backpressure stopped forward frames, so the next occasion's taps waited in the sorter while a third
       occasion's inverse frames were summed over them. Stalling the transform instead would deadlock, because the forward
       frames that release association pass through it.
     - serious
     - Taps move to a tap list that holds one occasion. The intake starts an occasion's inverse frames only after the forward
       frames of the occasion two earlier have been issued, so no stall waits on a forward frame.
     - ``backpressure`` (rec_ready low for more than two occasion periods)
   * - 5
     - After a core reset alone, or at power-up, stale or unknown track-store words were read as valid tracks, and control
       outputs went unknown in four-state simulation.
     - serious
     - Ring pointers, history counts and track valid bits are kept in flops and cleared by reset and by a context reset.
       Macro contents are never read as state before they are written.
     - ``registers`` (core reset in mid-traffic, then a bundled occasion); four-state reset simulation of the netlist
   * - 6
     - An antenna one estimate short shifted every later frame under count-based framing, or gave 240 outputs for 239 inputs.
       A core reset in mid-occasion paired the rest of the occasion with the next descriptor.
     - serious
     - Frames follow the stream's antenna, context and last tags. Each frame's tag carries its sample count and the reorder
       emits exactly that count. A mismatching occasion passes as non-bundled, leaves its context untouched and is counted.
     - ``malformed``; ``registers`` (reset in mid-occasion)
   * - 7
     - With all 16 tracks valid, a 4-bin shift of every path left no track to claim and none free, so every tap was dropped
       for up to 8 occasions.
     - moderate
     - A second pass outside the loop lets taps that are still unclaimed replace tracks that missed this occasion, fewest
       presence bits first.
     - ``tracks``; association unit test
   * - 8
     - The association loop written as a masked minimum tree took about 865 ps at 16 tracks and 1,045 ps at 20 at SS, against
       about 825 ps available.
     - serious
     - Distances, gate flags and pairwise order bits are computed a cycle ahead. The loop is a one-hot select and a mask
       update. The plain form was written first, and the claim traces of both forms are compared and the forms proved equal.
     - association unit test on both forms; equivalence proof; placed timing
   * - 9
     - The logic budget of 870 ps left out flop setup and the derate on the clock path. With a scan flop about 825 ps remain.
     - moderate
     - The budget is 820 ps of logic and wire per stage, and stage counts were checked against it.
     - placed timing at SS with scan flops, clock gates, derate and uncertainty
   * - 10
     - Back-to-back bundled occasions of one context run at 5,376 to 5,888 cycles each, because the second overwrites the
       oldest slot that the first one's fit reads and there is no ninth slot.
     - moderate
     - None within sixteen profile macros. The occasion is held, not corrupted, and in service one UE's occasions are at least
       70,144 cycles apart. The specification states the spacing.
     - ``same_context`` (figure same_context_cycles)
   * - 11
     - SRAM power was weighted by duty (about 15 mW), while every macro is accessed in every occasion and so counts as active
       (63 mW).
     - moderate
     - Every macro counts 3 mW for IR drop.
     - sign-off IR drop with the bump feed points

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 12
     - A path between two delay bins (40 PRB, delay near 10.5 bins) is kept at one bin only. Its rebuilt amplitude is 0.68 with
       a phase error up to 84 degrees at the band edges, about -2.7 dB of error.
     - serious
     - Open. Fractional-delay estimation and interpolation in reconstruction are not built. The model's error table states
       the figure at a half-bin delay.
     - model reconstruction-error table (half-bin channel)
   * - 13
     - The fit averaged occasions in which the track was absent, so a new path came out at about 1/8 of its gain.
     - serious
     - The fit uses only occasions whose presence bit is set. A path that moved by a bin inside the gate is still read at its
       latest bin in older occasions, which stays open.
     - fitter unit test (presence masks); ``tracks``
   * - 14
     - Sidelobes of one path at 8 PRB (peaks at -13.5 dB, about 17 dB over the noise floor) pass as local maxima and are
       rebuilt as further paths.
     - moderate
     - A candidate is dropped when it lies below the leakage envelope of a stronger kept tap, from a table of shifts by
       distance and allocation size. A single path at 8 PRB and 20 dB now rebuilds at -47 dB of error.
     - detector unit test (single paths at 1, 4, 8 and 40 PRB); model reconstruction-error table
   * - 15
     - One early est_last paired every later occasion with the wrong descriptor until a core reset.
     - serious
     - A descriptor is taken only when an occasion starts at antenna 0. A fragment that starts elsewhere keeps the current
       descriptor and is mismatched, and a return to antenna 0 starts a new occasion without est_last.
     - ``malformed`` (early and missing last, then well-formed occasions that must be fitted as bundled)
   * - 16
     - A context reset during an occasion of that context mixed two UEs in one ring, and one during its fit let the fit restore
       the old tracks after the reset was acknowledged.
     - serious
     - A context reset waits until the context has no occasion between intake and the end of its fit, and is applied before
       the next occasion of that context is admitted. The reset is acknowledged (its pending bit clears) only then.
     - ``registers`` (context reset during traffic on that context)
   * - 17
     - The phase fit assumes evenly spaced occasions, so a rejected or unscheduled occasion between two bundled ones bends the
       slope and the de-rotation (up to 52 degrees, gain off by -13 dB).
     - serious
     - Open. No occasion time is carried or stored. The specification states that bundled occasions of a context must be
       evenly spaced.
     - none yet

Routed block
------------

The first routed block was read against the requirements and the plan. Nothing was run for this round itself. The
fixes and the runs that cover them are listed here.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 18
     - Revision B copied the enable into each of the intake's four per-occasion records, which adds five flops, four of them
       outside the association region on the record clock gates, where one new flop on an existing leaf is allowed.
     - serious
     - One flop on the gate width's clock gate and scan chain, read directly by the association unit. The interface
       states when a write takes effect and what an association in progress sees.
     - revision B bench cases with writes of the enable between and during associations; the frozen check and the
       project's own check of the new flop's leaf and chain on the revision B database
   * - 19
     - The planned size of 50,000 cells came from the plan alone. The first synthesis gave 115,712 cells at 16 tracks and
       117,070 at 12, with no function that could be cut.
     - moderate
     - The planned size is corrected to about 117,000 synthesized cells at 12 tracks, with a ceiling of twice that.
     - size check of every sign-off run; cell count of ``scripts/check_targets.py``
   * - 20
     - The port budgets bound only mode func and gave none for the scan ports, so the constraint check failed on every
       port in shift and on the scan ports in func.
     - moderate
     - Interface budgets in both modes, and a fifth of the chain's clock period at the scan ports, as the SDC sets them.
     - sdc check of every sign-off run
   * - 21
     - The rtl check's one difference came from a read-pointer copy that synthesis made without an RTL partner, so the
       project's synthesis settings caused it.
     - moderate
     - Synthesis keeps register names and encodings, and maps the transform's feed queues and delay lines and the
       fitter's count tables before memory_dff can fold registers into read ports. Only registers removed as constants
       stay listed as moved.
     - rtl check of the sign-off run
   * - 22
     - Detailed routing peaked at 47.8 GB on a machine of 48 GiB, so a route could be killed for memory and an hour lost.
     - serious
     - The flow runs at 8 threads, pinned in the flow settings, and each routed run records its peak memory and time.
     - route log and run record of each routed run
   * - 23
     - The hold ECO swaps flops to RVT, where the plan makes every flop LVT. Its first version also checked setup only
       on the paths that a swapped flop launches, and one swapped flop lost 3 ps of setup on the path that it captures.
     - minor
     - A flop may be RVT only where the hold ECO's report names it, and a swap stands only with 50 ps of setup left on
       every path that the flop launches or captures.
     - ``scripts/check_vt.py`` with the hold ECO's report (``make own-vt``); slack check of the sign-off run

Release 1.0
-----------

Release 1.0 (commit eb8214c) was built once with ``make signoff`` from a clean checkout on a machine of 15 cores and
47 GiB without swap, and its documents were read against the run records. These findings came from that.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 24
     - The release build did not finish without swap. Detailed routing was killed for memory after 2 h 23 min at 49.0 GB
       resident (8 threads), in its second pass. The router grew from 3.8 GB after pin access to 42 GB by the end of its
       first pass, and fewer threads (row 22) did not change that.
     - serious
     - Measured on a copy of the global-routed database, one factor at a time: the memory follows the grid's via cuts,
       not the thread count or the allocator. The grid's V1, V7 and V8 connections now use wider cut pitches, which
       leave 7% of their 5.5 million cuts, and every stage of the release build is traced for resident memory.
     - run record "Detailed-router memory"; the memory trace of the release run of 1.0.1
   * - 25
     - The records that a reader checks figures against disagreed or left things out. Revision A's sign-off record still
       held the first routed run's figures (power 162.9 mW, against 162.3 mW in the release runs), since the record
       check passes within 2%. The README gave DRC as 0 markers without saying that the deck checks a sample of the
       die's windows. The association closure note was written in the first person.
     - moderate
     - Both revisions' figures are recorded from the release run. The README and the release note give the deck's
       coverage beside the DRC figure and the router's whole-die check beside it. The closure note is worded as the
       other documents are.
     - reading of the README, the release note and the closure note against ``runs/signoff.csv`` and the run records
