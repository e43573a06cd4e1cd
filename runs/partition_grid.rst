Partition power grids for the 0.5% static drop
==============================================

Sign-off measured the routed bank at 1.44% (VDD) and 1.58% (VSS), and the TLB at 0.518% (VDD), against the
0.5% that each partition may drop. We reproduced these figures in our own OpenROAD session with
``scripts/ir_estimate.tcl``. It takes sign-off's instance powers, supply voltage and layer resistances from the
script that sign-off wrote for the net, and it feeds the net over its M6 pins in the same way. On the routed bank
it gives 10.06 mV (1.437%) on VDD and 11.07 mV (1.58%) on VSS, and on the TLB 3.62 mV (0.518%), which matches
sign-off to the last digit. To try a grid, the script removes the special wires and pins of VDD and VSS from a
copy of the routed database and runs pdngen from another ``pdn.tcl``. The unchanged grid rebuilt this way gives
the same figures.

Every figure below is an estimate on the routed database with its grid replaced, and none of them is a
sign-off result. The signal routing was left in place, so new straps can short to it, and that has not been
checked. The bank carries 134.7 mW at 0.7 V, of which the 20 SRAMs take 124 mW (6.85 mW for each 64x64 and
3.49 mW for each tag macro). The TLB carries 20.7 mW.

Where the drop accumulates
--------------------------

We set the resistance of one layer at a time to almost zero and measured the drop at three kinds of spot. The
drop that goes away is the share of that layer. The figures are for the bank's original grid on VDD.

.. list-table::
   :header-rows: 1

   * - Layer set to zero
     - Tag SRAM (mV)
     - 64x64 SRAM (mV)
     - Clock leaf row (mV)
   * - none
     - 10.06
     - 7.50
     - 10.05
   * - M1
     - 10.06
     - 7.50
     - 4.00
   * - M2
     - 10.05
     - 7.50
     - 3.82
   * - V1, V2, V3
     - 10.06
     - 7.50
     - 9.16, 9.29, 8.90
   * - M4 (the SRAMs' own supply bars)
     - 6.78
     - 3.67
     - 10.05
   * - V4
     - 7.68
     - 5.85
     - 9.26
   * - M5
     - 5.85
     - 5.72
     - 9.12
   * - V5
     - 8.62
     - 6.85
     - 9.92
   * - M6
     - 10.06
     - 7.50
     - 10.05

The SRAMs lose their drop between the M4 bars and M5. Only one or two core straps crossed each macro, and a
single VDD strap crossed each tag macro (at x = 60.9 um), so the current ran along the bars to a few 2-cut V4
vias and then along one 0.12 um strap. The standard cells lose theirs in the M1 and M2 rails, which are
0.018 um wide. The worst cells are the SRAM clock leaf buffers and the large register clock buffers (33 to
54 uW each) in the 6 um rows of the pin channels between facing SRAMs. With straps 5.4 um apart such a row is
fed from one strap, and in some channels the next strap falls into the macro's keep-out, where there are no
rails to connect to. M6 adds nothing, because its straps are the pins and so the feed points.

Variants
--------

Each variant keeps the M6 pins (0.288 um at 5.4 um). SRAM straps means M5 straps of 0.12 um at 1.08 um over
every SRAM, connected to its M4 bars and to M6. Tracks taken is the share of each layer's track length on which
a minimum-width wire would break spacing to a supply shape, both nets together. It covers the straps and the
via landing pads.

.. list-table:: Bank
   :header-rows: 1

   * - Grid
     - VDD (mV, %)
     - VSS (mV, %)
     - Worst spot
     - Tracks taken M3 / M4 / M5 / M6
   * - Routed, M5 0.12 um at 5.4 um
     - 10.06, 1.437
     - 11.07, 1.581
     - tag SRAM 0 (VDD), 64x64 column 0 way 3 (VSS)
     - 0.5 / 0.9 / 8.9 / 14.0%
   * - A: SRAM straps
     - 10.05, 1.436
     - 7.02, 1.003
     - clock leaf row at (74.3, 27.8)
     - 0.5 / 1.2 / 17.8 / 14.4%
   * - B: M5 at 2.7 um
     - 4.85, 0.693
     - 4.94, 0.706
     - 64x64 column 0 way 3
     - 1.0 / 1.6 / 16.2 / 14.2%
   * - C: M5 0.216 um at 5.4 um
     - 8.05, 1.150
     - 5.38, 0.769
     - clock leaf row
     - not measured
   * - D: A and M5 at 2.7 um
     - 3.75, 0.536
     - 4.45, 0.636
     - clock leaf rows at x = 79 and 106 um
     - not measured
   * - D with the M5 offset moved by half a pitch
     - 5.14, 0.734
     - 3.68, 0.526
     - clock leaf rows
     - not measured
   * - E: A and M5 at 1.8 um
     - 3.81, 0.544
     - 2.92, 0.417
     - clock leaf row at (74.3, 27.8)
     - not measured
   * - F: A and M5 0.216 um at 2.7 um
     - 3.09, 0.441
     - 3.60, 0.514
     - clock leaf row at (105.9, 27.5)
     - not measured
   * - **G: A and M5 at 2.16 um (chosen)**
     - **3.32, 0.474**
     - **2.93, 0.419**
     - clock leaf rows at (74.3, 27.8) and (15.8, 58.3)
     - 1.2 / 2.3 / 23.5 / 14.6%

In G the SRAMs drop 2.6 mV at most. We also tried SRAM grids with a wider keep-out on the channel side, to put
a strap at the end of each channel row. pdngen clips a macro grid's straps to the macro itself, and the wider
keep-out removed the core strap that was there, so that variant was dropped before analysis.

.. list-table:: TLB
   :header-rows: 1

   * - Grid
     - VDD (mV, %)
     - VSS (mV, %)
     - Worst spot
     - Tracks taken M3 / M4 / M5 / M6
   * - Routed, M5 0.12 um at 5.4 um
     - 3.62, 0.518
     - 3.28, 0.469
     - SRAM clock tree's first leaf at (19.4, 23.5)
     - 0.7 / 1.1 / 8.7 / 13.9%
   * - A: SRAM straps
     - 3.62, 0.518
     - 2.61, 0.373
     - the same leaf
     - 0.7 / 1.5 / 14.4 / 14.0%
   * - **D: A and M5 at 2.7 um (chosen)**
     - **1.99, 0.284**
     - **1.52, 0.217**
     - register clock tree cells at (49.0, 82.4)
     - 1.3 / 2.5 / 20.4 / 14.2%
   * - G: A and M5 at 2.16 um
     - 1.84, 0.263
     - 1.38, 0.197
     - the SRAM clock leaf
     - not measured

Cost in routing
---------------

The new M5 metal is cheap, because global routing used only 19.8% of the bank's M5 and 30.8% of the TLB's. The
cost is in the M2 to M5 via stacks, which follow the strap pitch. Their M3 and M4 pads cut the M3 tracks under
each strap pair at every rail, about 8 tracks per pair. That is 5% of the M3 tracks in the standard-cell rows at
5.4 um, 11% at 2.7 um and 13% at 2.16 um, while M3 is already the fullest layer (44.8% in the bank, 51.4% in
the TLB). For the bank we chose 2.16 um over F, which makes fewer stacks, because F misses on VSS. In the TLB
2.7 um leaves a wide margin, so we did not take its M3 tracks to 2.16 um. The SRAM straps make no stacks,
because there are no rails over the macros.

The bank with the new grid (run 41)
-----------------------------------

The bank was built again with this grid, at the freeze outline (124.416 um) and with the synthesis settings that
keep its flops' RTL names. Global routing had no overflow (29.7% of the resources), and detailed routing ended
with no violation after 8 iterations in 171 minutes at 4 threads, on a machine that was running the top's routing
beside it (12,403, 2,785 and 2,255 violations after the first three iterations). In its whole sign-off run every
item of every check passed, and the verdict was FAIL only because four rows of the pending list (slack, slew,
drop and the RTL comparison) had nothing left under them and the record was open. The drop is 0.473% (3.31 mV)
over its 20 M6 pin shapes on each rail, setup +0.2 ps at SS and hold +11.4 ps at FF. With those rows removed, a
second whole run with ``--record`` ended in SIGNOFF PASS and wrote ``runs/signoff.csv``. The TLB at the freeze outline with its grid has reached global route (no overflow, 34.8% of the
resources) and is not detailed-routed yet.

Open points
-----------

- The TLB with the new grid has not been detailed-routed. With the old grid it took 200 minutes.
- With the SRAM straps, pdngen adds an extra M6 piece to the bank's VDD (x = 50.1 to 66.4 um, y = 15.0 um). It
  becomes a 20th pin shape, and it also feeds the analysis. We have not yet found what makes pdngen add it.
- The bank's margin is small: 0.473% against 0.5% in run 41. The drop depends on where the straps fall in each
  pin channel (D and its shifted copy differ by 1.4 mV), so a change to the macro placement can take it over the
  limit.
