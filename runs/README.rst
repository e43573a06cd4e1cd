Run records
===========

Every flow run that decided something is listed here, failed ones too, with
a record of its own where the cause and fix need more than a line. Timing is
read by ``flow/lib/report_timing.tcl`` on the placed database, with the
placer's parasitic estimate and ideal clocks, so hold before the clock tree is
only indicative. Setup is at the slow corner and hold at the fast one. The
overflow column is the global placer's final overflow; no level has been
routed yet, so there is no DRC count. Cells exclude taps and fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - Cell area (um2)
     - Cells
     - Record
   * - 1
     - ``ccc_bank``
     - synthesis
     -
     -
     -
     -
     - 3,050
     - 21,962
     - first_synthesis.rst
   * - 2
     - ``ccc_tlb``
     - synthesis
     -
     -
     -
     -
     - 3,160
     - 22,285
     - first_synthesis.rst
   * - 3
     - ``ccc_bank``
     - placement
     - -51.5
     - -22,892.7
     - -9.7
     - 0.100
     - 3,447.8
     - 22,306
     - bank_place_repair.rst
   * - 4
     - ``ccc_bank``
     - placement, setup repaired
     - 1.2
     - 0
     - -9.7
     - 0.100
     - 3,448.3
     - 22,310
     - bank_place_repair.rst
   * - 5
     - ``ccc_tlb``, 76 um tile
     - floorplan (MPL-0065)
     -
     -
     -
     -
     -
     -
     - tlb_outline.rst
   * - 6
     - ``ccc_tlb``, 88 um tile
     - detailed placement (DPL-0036)
     -
     -
     -
     -
     -
     -
     - tlb_first_level_region.rst
   * - 7
     - ``ccc_tlb``
     - detailed placement (DPL-0036)
     -
     -
     -
     -
     -
     -
     - tlb_first_level_region.rst
   * - 8
     - ``ccc_tlb``
     - global placement (GPL-0301)
     -
     -
     -
     -
     -
     -
     - tlb_first_level_region.rst
   * - 9
     - ``ccc_tlb``
     - placement
     - 82.7
     - 0
     - -7.8
     - 0.100
     - 3,502.4
     - 22,148
     - tlb_first_level_region.rst
   * - 10
     - ``ccc_top``
     - synthesis
     -
     -
     -
     -
     - 6,796
     - 52,401
     - first_synthesis.rst
