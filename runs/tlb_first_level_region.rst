TLB placement: the first-level region
=====================================

The first level (``u_first_level``, 16,748 cells and 2,566 um2 with its scan
flops) has a placement region of its own (``flow/ccc_tlb/region.tcl``). It
took four runs to find a region that the placer and the legaliser accept.

Exclusive fence with a partial blockage
---------------------------------------

The first region ran across the whole tile from the SRAMs up to the pin
edge, as an exclusive fence, with a partial blockage at 59% (3 points over
the first level's fill) to spread it. The global placer took the blockage as
lost area and raised the region's density on its own, and detailed placement
then failed:

.. code-block:: text

   [INFO GPL-0033] ---- Initialize Nesterov Region: first_level
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   Automatically adjusting to uniform density 0.9600.
   Rip-up and replace Failure:      588
   [ERROR DPL-0036] Detailed placement failed.

355 of the 588 cells were first-level cells in the middle of the region
(y = 77 to 98 um), and the rest were port buffers, scan-out drivers and
miss-table cells that the global placer had left inside the fence under the
pins. Making the region inclusive failed on the same 588 cells.

Region over the SRAM strip as well
----------------------------------

Without the partial blockage, we gave the region a second box between the two
SRAM stacks, so that the first level would fill it to 41%, below the tile's
own utilization. The global placer keeps every other cell out of a region,
inclusive or not, so the rest of the logic had 687 um2 left:

.. code-block:: text

   [INFO FLW-0915] first level: 16748 cells, 2566 um2, 41% of its 6284 um2 region
   [INFO GPL-0017] Fixed instances area:         7947.062 um^2
   [INFO GPL-0019] Utilization:                   143.317 %
   [ERROR GPL-0301] Utilization 143.317 % exceeds 100%.

Region above the SRAMs, clear of the pins
-----------------------------------------

The region that placed runs across the whole width above the SRAMs and stops
5.4 um under the pin edge, which keeps the port logic outside it. There is no
partial blockage, and the tile's placement density is 0.70.

.. code-block:: text

   [INFO FLW-0915] first level: 16748 cells, 2566 um2, 63% of its 4085 um2 region
   Diamond Move Success:           6782 (100.00%)
   cells 22148 (flops 3919, buffers 1575), cell area 3502.4 um2, macro area 1444.6 um2
   slow setup: wns 82.7 ps, tns 0.0 ps
   fast hold: wns -7.8 ps, tns -155.5 ps

.. list-table::
   :header-rows: 1

   * - Region
     - First-level fill
     - Result
   * - Fence to the pin edge, partial blockage
     - 56%
     - DPL-0036, 588 cells
   * - Inclusive, partial blockage
     - 56%
     - DPL-0036, 588 cells
   * - Two boxes, no blockage
     - 41%
     - GPL-0301, 143%
   * - Above the SRAMs, 5.4 um pin strip
     - 63%
     - placed, +82.7 ps

The first level now has a region of its own but sits denser than the rest of
the tile (about a third), which is the reverse of the plan. Since it holds three
quarters of the TLB's logic, it can be the sparser part only in a wider tile
or with fewer entries. We did not separate whether the partial blockage or the
fence under the pins broke the legaliser in the first two runs.
