TLB outline from its first synthesis
====================================

The plan sizes the TLB tile once the first-level entry count is known. With
the RTL's default of 32 entries the first synthesis of ``ccc_tlb`` gave
22,285 cells, 17% over the 19,000 of the estimate, of which the first level
(``u_first_level``) holds 16,716:

.. code-block:: text

   === design hierarchy ===
       22285 4.61E+03 ccc_tlb
       16716 2.38E+03 ccc_tlb_first_level$ccc_tlb.u_first_level
   Chip area for top module '\ccc_tlb': 4608.063560

Leaving out the four 128x64 SRAMs (344 um2 each in their Liberty), that is
about 3,230 um2 of cells. In the planned 76 x 103.68 um tile the free core
(core less the SRAMs and their 1 um keep-out) is 5,653 um2, so the starting
utilization would have been 57% against the 48% of the plan, and the first
level alone filled its region to 66%. The floorplan stopped in the macro
placement step:

.. code-block:: text

   [WARNING FLW-0914] first level (2566 um2) fills its region to 66%, above the 55% aimed at
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

Two things were changed. The first-level region is drawn after the macro
placement step (``flow/ccc_tlb/region.tcl`` in ``POST_MACRO_PLACE_TCL``),
because the macro placer's check that the cells fit failed with the region's
partial blockage in place. The tile was widened to 88.128 um (51 x 1.728 um),
where the free core is 6,870 um2 and the starting utilization 47%. The upper
row of the top then needs 336.96 um (two banks, the TLB and two 5.184 um
channels), and the top is 336.96 x 250.56 um, 1.34:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 76.032 um tile
     - 88.128 um tile
   * - Free core (um2)
     - 5,653
     - 6,870
   * - Starting utilization
     - 57%
     - 47%
   * - First level in its region
     - 66%
     - 56%

With 24 entries the first level would shrink by about a quarter, which would
let the tile go back to about the planned width.

Back to 76 um with 24 entries
-----------------------------

After the trial synthesis the team set the entry count to 24, the nearest to
the estimate. The TLB then synthesized to 18,554 cells (12,735 in the first
level), 4,107 um2 with the SRAMs, so about 2,730 um2 of cells:

.. code-block:: text

   18554 4.11E+03 ccc_tlb
   12735 1.83E+03 ccc_tlb_first_level$ccc_tlb.u_first_level
   [INFO FLW-0915] first level: 12759 cells, 1976 um2, 56% of its 3510 um2 region

In the planned 76.032 um tile that is 48% of the 5,653 um2 free core, so the
tile went back to 76.032 um. The upper row of the top is then 324.864 um
(two banks, the TLB and two 5.184 um channels), and the top is 324.864 x
250.56 um, 1.30:1.

On the 76.032 um tile the global placer stopped short of its overflow
target (0.121 overall and 0.250 in the first-level region, after it reverted
a diverging step), and legalisation then placed every cell. The TLB placed
with 93.8 ps of setup slack at the slow corner, and after its tree it has
52.4 ps of setup and 14.4 ps of hold slack (22,408 cells, 3,452.3 um2). The
high overflow in the region says that the first level is packed close to
what the placer can spread at 56%, which routing will have to confirm.
