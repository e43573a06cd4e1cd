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

Leaving out the four 128x64 SRAMs, that is about 3,160 um2 of cells. In the
planned 76 x 103.68 um tile the free core (core less the SRAMs and their 1 um
keep-out) is 5,653 um2, so the starting utilization would have been 56%
against the 48% of the plan, and the first level alone filled its region to
66%. The floorplan stopped in the macro placement step:

.. code-block:: text

   [WARNING FLW-0914] first level (2566 um2) fills its region to 66%, above the 55% aimed at
   [ERROR MPL-0065] The movable cells do not fit in the macro placement area.

Two things were changed. The first-level region and its partial blockage are
drawn after the macro placement step, because the macro placer counts a
partial blockage as fully blocked when it checks that the cells fit
(``flow/ccc_tlb/region.tcl`` in ``POST_MACRO_PLACE_TCL``). The tile was widened
to 88.128 um (51 x 1.728 um), where the free core is 6,870 um2 and the
starting utilization 46%. The upper row of the top then needs 336.96 um
(two banks, the TLB and two 5.184 um channels), and the top is 336.96 x
250.56 um, 1.34:1.

.. list-table::
   :header-rows: 1

   * - Figure
     - 76.032 um tile
     - 88.128 um tile
   * - Free core (um2)
     - 5,653
     - 6,870
   * - Starting utilization
     - 56%
     - 46%
   * - First level in its region
     - 66%
     - 56%

With 24 entries the first level would shrink by about a quarter (about
640 um2), which would let the tile go back to about 80 um. The entry count is
not the flow's to change, so this stays open with the team.
