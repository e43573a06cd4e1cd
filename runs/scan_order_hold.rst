Scan chain order and hold after the clock tree
==============================================

The first clock tree of the bank (stock ``clock_tree_synthesis``, then setup
and hold repair with a 15 ps hold margin in ``flow/lib/post_cts.tcl``) met
setup and hold, but took most of its new cells for hold:

.. code-block:: text

   [INFO RSZ-0046] Found 5066 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -59.747 | -44217.645 | u_input/entry[0][6]$_DFFE_PP_/SI
   cells 30921 (flops 4864, buffers 10811), cell area 4251.3 um2, macro area 3992.1 um2

The worst endpoints were scan inputs. The stitcher had walked each stripe of
the bank in one serpentine, so a chain went from flop to flop across the
clock gates' branches at every step, and every such step is a QN-to-SI path
with the skew between two branches of the tree. The TLB's tree took 4,359
hold buffers on chains stitched the same way.

The stitcher now keeps the flops of one clock net (a clock gate's output, or
the clock itself) together within each stripe, in branches ordered by height,
each branch in its own serpentine (``chain_order`` in
``flow/lib/scan_stitch.tcl``). A chain then crosses between branches a few
dozen times instead of at almost every step. On the bank:

.. list-table::
   :header-rows: 1

   * - Figure after the tree
     - Serpentine chains
     - Chains by clock branch
   * - Hold endpoints before repair
     - 5,066
     - 3,778
   * - Cells
     - 30,921
     - 27,786
   * - Cell area (um2)
     - 4,251.3
     - 4,020.9
   * - Setup WNS, slow (ps)
     - 0.5
     - 0.1
   * - Hold WNS, fast (ps)
     - 14.3
     - -0.7

The TLB's tree went from 28,287 to 25,280 cells (4,167.7 to 3,946.3 um2)
with the same change, at 85.2 ps of setup slack and 14.8 ps of hold slack.

What is left in the bank is the SRAMs. The worst hold endpoint is now a data SRAM's write
data pin, and 4,779 hold buffers remain:

.. code-block:: text

   [INFO RSZ-0046] Found 3778 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -60.932 | -37897.043 | g_column[2].u_column/g_way[3].u_sram/u_macro/wdata_in[60]

The stock tree clocks the SRAMs late against their pin registers, and every
SRAM input needs 50 ps of hold. The plan's remedy, clocking the SRAMs ahead
of the bank's registers by an advance set at the fast corner, is the next
step of the clock tree scripts and has not been built. The single -0.7 ps
hold endpoint at the fast corner is left to that step.
