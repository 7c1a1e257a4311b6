Association claim trace on the sustained workload
=================================================

The association unit decides one tap a cycle, and the requirements ask that its claim trace on the sustained
workload equals the reference model's, cycle for cycle, in the plain form and in the restructured form. The unit test
already compared traces at unit level. We now compare them in the top-level bench, where the tap lists come from the
detector and the fit releases each list.

The model gives each association's trace as (cycle, tap, track, kind), counted from the cycle in which the unit takes
the tap list. ``scripts/make_cases.py`` writes it beside each case as ``tests/cases/NAME_trace.hex``, with a header per
association that holds the tap count. Built with ``CHEST_CLAIM_TRACE``, the bench reads the unit's ``start``,
``taps_count``, ``tap_q`` and the one-hot ``claim``, ``open`` and ``replace`` vectors, and fails on the first event
that differs, on a missing or extra event and on a missing or extra association. ``tb/claim_trace.py`` builds that
bench with Verilator and runs it. For the plain form it builds the block with ``tb/chest_assoc_plain_unit.sv`` in
place of ``rtl/chest_assoc.sv``, a module of the same name and ports that holds ``chest_assoc_plain`` and its minimum
tree. The sign-off bench is built without the define, so its netlist runs have no hierarchical reference.

Runs
----

Revision A is the RTL of commit 95df7d2 with the plain form of the same commit. Revision B is that RTL with
``eco/chest_revb.patch`` of commit 0aac189 applied by ``make revb-rtl``, with ASSOC_CTRL[4] clear in every run below.
The commands are those of ``make ci-claim-trace``::

    python3 tb/claim_trace.py --form restructured --tests TESTS --out build/bench_revb/trace-a
    python3 tb/claim_trace.py --form plain --tests TESTS --out build/bench_revb/trace-plain --against build/bench_revb/trace-a
    python3 tb/claim_trace.py --design eco/design_revb.json --tests TESTS --out build/bench_revb/trace-b --against build/bench_revb/trace-a

The workload run printed, for each form::

    design.json restructured workload: pass, claim trace: 18 associations, 90 claim, open and replace events compared with the model
    design.json plain workload: pass, claim trace: 18 associations, 90 claim, open and replace events compared with the model
      90 events equal to /work/main/build/bench_revb/trace-a/workload.trace, cycle for cycle
    eco/design_revb.json restructured workload: pass, claim trace: 18 associations, 90 claim, open and replace events compared with the model
      90 events equal to /work/main/build/bench_revb/trace-a/workload.trace, cycle for cycle

.. list-table::
   :header-rows: 1

   * - Form
     - Workload associations
     - Events compared with the model (claim, open, replace)
     - All ten bench runs
     - Result
   * - restructured, revision A
     - 18
     - 90 (67, 23, 0)
     - 637 events (419, 200, 18)
     - pass
   * - plain, revision A
     - 18
     - 90 (67, 23, 0)
     - 637 events, equal to the restructured form's
     - pass
   * - restructured, revision B, enable clear
     - 18
     - 90 (67, 23, 0)
     - 538 events in eight runs, equal to revision A's
     - pass

Revision B's ``registers`` and ``settings`` runs take their own case files from ``tests/cases/revb``, where the
enable is set, so they are not compared with revision A. Its ``registers`` run passed against the model's trace
(83 events).

The check was seen to fail once. With one track index changed in a copy of the workload's trace, the run stopped
with::

    BENCH FAIL claim trace: association 8, claim of track 5 by tap 5 at cycle 7; the model has kind 1, track 4, tap 5, cycle 7

Not checked
-----------

- The workload has no replace event. The 18 replaces above come from the ``tracks`` run.
- The trace comparison runs outside the sign-off command, so mutants and the netlist runs do not see it.
- Revision B's ``settings`` run has no trace file, since a write of the enable inside an association leaves several
  traces allowed. Its outputs are checked against every allowed outcome instead.
