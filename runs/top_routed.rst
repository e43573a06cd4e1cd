Top routed and through sign-off, first pass
===========================================

The top of run 35 (partitions advanced 255 ps, 62,511 cells after its tree) was routed from its global route of
run 37, which had skipped the incremental repair (SKIP_INCREMENTAL_REPAIR = 1), at 8 threads. Its partitions are
the routed bank of run 32 and TLB of run 36, and its RTL is that of commit 9cde811, before the request slices
lost their clock gates. The detailed router needed 27 iterations and 3 hours 22 minutes::

   [INFO DRT-0199]   Number of violations = 20477.
   [INFO DRT-0199]   Number of violations = 2627.
   [INFO DRT-0199]   Number of violations = 1672.
   [INFO DRT-0199]   Number of violations = 33.
   [INFO DRT-0199]   Number of violations = 11.    (iterations 7 to 26, all on M5)
   [INFO DRT-0199]   Number of violations = 0.

The final stage wrote the database, netlist and SPEF, and then stopped in the flow's own drop analysis::

   [WARNING PSM-0039] Unconnected instance input46/VSS at location (4.077um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The top's core was the whole die, so its first row's VSS rail lay on the die's south edge, where pdngen places no
via to the straps. The 118 cells of that row in the register and memory tiles (and 6 edge and tap cells) are cut
off from VSS. The GDS was streamed on its own (``do-gds``), and the five leaf nets of the partitions' clock tree
were renamed apart from their buffers (names only), as in the partitions, since sign-off's netlist reader takes a
net and an instance of one name as a clash. The flow now starts the top's rows two rows in from the south and
north edges.

Sign-off
--------

``signoff run signoff/ccc_top.toml`` on this database, with the partitions' views of runs 32 and 36, took about 77
minutes, most of it in DRC. The checks that read the RTL read that of the checkout (commit f41e0fb), which is
newer than this layout in the request slices only, and the RTL comparison proves the two equal.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup, func, SS
     - -134.7 ps, 351 of 22,864 endpoints, -20.3 ns in all
   * - Hold, func, SS / TT / FF
     - -62.6 ps (218 endpoints) / -56.7 ps (452) / -80.6 ps (908)
   * - Slew
     - 111 pins over 0.32 ns at SS, worst 0.625 ns in the write-back queue
   * - Size
     - 47,838 cells of the top's own, buffers and ties aside (sign-off's bar 39,000; specification's estimate 13,000)
   * - Grid
     - VSS cut off at 124 pins, the first row above
   * - Structure
     - 2 constant outputs and 34 unread inputs that the interface specification fixes or ignores, now listed
   * - Crossings
     - the TLB's two constant walk-slot bits, untimed in its view, now listed as static
   * - Macros
     - the partitions' LEFs differ from those that the layout was made with (obstructions), because the views were
       written again from the routed partitions after the top was placed
   * - LVS
     - VSS open at the first row, and one short from a top net (u_mem_engine/u_data_gate/net8363) into u_bank3:
       the top was routed against the bank's clock-tree abstract, whose obstructions leave room that the routed
       bank fills
   * - IR drop
     - VDD 14.0% (98.1 mV inside u_bank2) against 2.5%; VSS not analysed while in two pieces
   * - Port skew
     - 102 to 112 ps against 47 ps
   * - DRC
     - pass (172 of 858 windows; 93,140 markers in 18 rules that stock blocks break too, not judged)
   * - Equivalence, RTL comparison, placement, antennas, parasitics, corners, routing, power, SDC, exceptions,
       gate-level bench, bench, coverage (lines 99.4%, branches 98.3%), mutants (93.3% and 100%), design
     - pass

Timing
------

The worst setup paths are those of run 37, from the front ends through the crossbar's arbiters into the request
slices at the bank pins, but routed they lose 215 ps to clock skew against themselves::

   launch   g_front_end[2].u_front_end/_5874_/CLK             734 ps   (register tree, 12 levels)
   capture  u_crossbar/g_bank[0].u_slice/out_data[42]/CLK     519 ps   (through the slice's clock gate)
   data     front end -> arbiter -> 155-load BUFx24 -> select -> slice, 819 ps
   slack    -134.7 ps

The launch side's tree is poor once routed: the root net (net8359) runs 122 x 82 um from the clock pin's repeater
to the two tree roots, and its far branch costs 213 ps, and the front end's leaf net spans 122 um with 15 sinks for
160 ps. The global route's estimate of the same path was -18 to -35 ps. So the top needs a clock structure of its
own before anything else: a trunk along the spine with taps for the front ends, crossbar and memory engine, in
place of the stock tree over registers scattered in the spine and channels. The hold misses are on the
partitions' outputs (the bank's fill requests into the fill queue) and the ROP inputs. They had no hold repair on
routing parasitics, since the global-route repair was skipped; how much of them such a repair would have removed
was not measured.

Flat timing
-----------

``make flat-timing`` read the final netlists of all three levels (top of run 40, bank of run 32, TLB of run 36)
with the parasitics that their sign-off runs extracted, one corner and one mode to a session of sta.

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Across a partition edge, setup / hold (ps)
   * - SS, func
     - -154.2 (1,552 endpoints)
     - -77.5 (641)
     - -154.2 / -77.5
   * - SS, shift
     - +754.9
     - -77.5 (641)
     - +8,904.8 / -77.5
   * - FF, func
     - +183.3
     - -120.2 (1,505)
     - +206.3 / -92.2
   * - FF, shift
     - +844.8
     - -120.2 (1,505)
     - +9,265.3 / -92.2

The worst setup path crosses into a bank: the core reset's synchroniser, clocked 755 ps after the edge by the
top's tree, reaches u_bank0/u_mshr/fill_sent[1], which the bank clocks 486 ps after it. The worst hold paths are
the ROP inputs into the front ends and the banks' write-back addresses into the write-back queue's pin registers.
A first run of the script counted 2,135 drivers without parasitics, all of them clock-tree dummy loads and
unread inputs, which have no net; it now counts only drivers with loads.
