Association loop, plain and restructured
========================================

The association unit was written first in its plain form, a masked minimum over the distances of the free tracks
within the gate, and then in the restructured form, where the distances, gate flags and pairwise order bits are
registered a cycle ahead and the loop is a one-hot select and a mask update. Both forms ran the association unit test
(``python3 tests/unit/assoc/run.py``, RTL of commit 8ccfd17 at 12 tracks)::

    plain        random        3000 associations  17092 claim events: pass
    plain        realistic      252 associations   1192 claim events: pass
    restructured random        3000 associations  17092 claim events: pass
    restructured realistic      252 associations   1192 claim events: pass
    4 passed, 0 failed

Each claim event (cycle, tap, track, kind) matched the model cycle for cycle in both forms.

Each form was then synthesized alone (Yosys, LVT at SS, ``abc -D 1017``) and placed alone in OpenROAD with
``repair_design`` and an ideal clock. The figures are arrival times from the taken mask back to the taken mask,
clock-to-output included. These runs used scripts outside the repository, so they are estimates for the choice of form.

.. list-table::
   :header-rows: 1

   * - Form
     - Tracks
     - Cells (flops)
     - Loop arrival, slack
     - Order bits, slack
   * - plain
     - 12
     - 5,053 (1,158)
     - 1,136 ps, -169 ps
     - none
   * - restructured
     - 12
     - 5,638 (1,236)
     - 632 ps, +339 ps
     - 784 ps, +196 ps
   * - plain
     - 20
     - 8,403 (1,945)
     - 1,432 ps, -461 ps
     - none
   * - restructured
     - 20
     - 10,334 (2,155)
     - 691 ps, +280 ps
     - 929 ps, +38 ps

The two forms are proved equal by k-induction (``formal/run_proof.sh N prove``) at 4 tracks (7 s) and 8 tracks
(293 s). At 12 and 16 tracks the induction had not finished after 28 and 20 minutes, and a bounded check at 12 tracks
passed cycles 0 to 22 from reset before it was stopped. ABC's PDR engine (``formal/run_proof.sh 12 pdr``) ran
for 90 minutes at 12 tracks without a result. The full-size proof is open. At 20 tracks the second-pass
append reached -67 ps before timing repair, which stays to be checked if ``TRACKS`` rises above 12.
