First full synthesis at 16 tracks
=================================

The first synthesis of the whole block ran the flow's synthesis step (``make flow-synth``, settings of
``flow/config.mk``) on the RTL of commit ff5a255 with the association unit that commit 8ccfd17 later added, at
``TRACKS`` = 16. The plan expected about 50,000 cells and 5,500 to 7,000 um2 of cell area.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Area, um2 (with macros)
   * - chest_fft
     - 33,052
     - 4,642
   * - chest_fit
     - 35,525
     - 16,666
   * - chest_detect
     - 18,012
     - 2,482
   * - chest_recon
     - 10,888
     - 1,635
   * - chest_assoc
     - 8,764
     - 1,124
   * - chest_intake
     - 5,183
     - 657
   * - chest_reorder
     - 3,462
     - 1,151
   * - chest_regs
     - 797
     - 102
   * - chest
     - 115,712
     - 28,461

Of the 115,712 cells, 8,187 are buffers and ties, 17,599 flops and 14,453 inverters. The inverters come mostly from the
QN-only flops of the kit, which the scan flops share. Cell area without macros is 14,452 um2.

The count is over twice the estimate, and over the ceiling of 100,000 synthesized logic cells. ``TRACKS`` was set to
12, the smallest accepted value, which is the nearest to the estimate (``run synth_tracks12``). The transform and the
fitter had already been cut in their unit synthesis (transform 35,959 to 21,770 cells with a 20-bit datapath, 14-bit
twiddles and a shift-and-add third multiplier; fitter 30,320 to 25,851 with three-multiplication products, a table
rotation and one shared scaling multiplier), and no function was removed.
