Bank ECO on the routed database
===============================

The bank's sign-off misses (run 32) all sit on one net: repair had left a BUFx24 driving the write-back data select
to 111 loads at the slew limit, and once extracted its slew reached 0.374 ns and five outputs missed setup by up
to 9.6 ps. ``make eco-ccc_bank`` (``flow/lib/eco_repair.tcl``) repairs the final database in place, places only
the new and resized cells, reroutes the nets that changed and writes the ``eco`` variant, from which the stock
final stage writes the report, netlist, SPEF and GDS.

On the extracted parasitics the repair itself is small::

   [INFO RSZ-0034] Found 5 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
   [INFO RSZ-0094] Found 14 endpoints with setup violations.
   [INFO RSZ-0051] Resized 17 instances: 2 up, 0 up match, 0 down, 15 VT
       final ... WNS 5.385

Access points lost at a worker edge
-----------------------------------

The first three attempts stopped in the router's first iteration at the same pin, which none of the repairs had
touched::

   [ERROR DRT-1231] Pin u_replay/g_entry\[12\].request_q\[30\]$_DFF_P_/SE does not have access point

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets rerouted
     - Result
   * - Wires of the nets on new, resized and moved cells removed, every old cell locked
     - 424
     - DRT-1231 after 10 minutes
   * - Also the nets of every cell within 2 um of a changed one
     - 5,360
     - DRT-1231 after 7 minutes
   * - New and resized cells free to move, with a site of padding
     - 5,371
     - DRT-1231 after 7 minutes

The pin is the scan enable of an SDFHx1, whose M2 shape runs from x = 46.867 to 47.885 um. The base run's
router cut the scan enable's M2 wire at x = 47.880 um, which is a gcell line and the edge of its workers, and
left both pieces with truncated ends::

   NEW M2 ( 47853 95535 0 ) ( 47880 * )
   NEW M2 ( 47880 95535 0 ) ( 48105 * )

The ECO router keeps that wire and, in its first iteration, gives each worker the pins that the kept wires touch
inside it. The worker east of the line gets this pin through the end at 47.880 um, but the pin reaches only 5 nm
into it and none of its access points lie there, so the router stops. Pin access itself was clean
(``#stdCellPinNoAp = 0``), and the pin keeps the same access points in a fresh pin access analysis of the
routed database. This is why rerouting more neighbours did not help: the net at fault was never one of them.

The script now looks for such nets before routing. Every kept wire with a point on a gcell line inside the box of
one of its own pins is removed and the net is routed again whole. In this database that gives 103 nets, most of
them scan enable, scan input, SRAM pin and clock leaf nets, and the SE net above is among them. The 2 um window of
the second attempt is dropped. Should the router still stop at DRT-1231, the script removes that pin's net, routes
again up to three times and then stops with an error. It also stops if the router ends with any violation, an
unrouted net or an antenna violation.

Run with the fix
----------------

The fixed stage was run with ``make eco-ccc_bank NUM_CORES=4``. The repair was the same as above (4 buffers
added, 17 cells resized, 19 cells moved by at most 1.2 um), and 527 nets were rerouted: 424 on changed cells and
103 split over a pin. The split nets include clock nets (SRAM clock leaves and register leaf nets, 17 of the 105
that the same test finds in the base database), whose wires are therefore new. Detailed routing took 97 minutes
at 4 threads, 29 of them for the first iteration::

   [INFO DRT-0199]   Number of violations = 1402.
   [INFO DRT-0199]   Number of violations = 284.
   [INFO DRT-0199]   Number of violations = 255.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 3.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The script then stopped on a stray line after writing ``6_1_fill.odb`` and its SDC, because it had been edited
while the run was reading it. The last step of the target (``do-6_report do-gds`` of the eco variant) was run by
hand on those files.

Sign-off of the eco variant (``-D variant=eco``, groups timing, electrical, placement, routing, antenna, DRC
and LVS) ended in FAIL only on the stale pending row below, with the slew open:

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Base (run 32)
     - ECO
   * - Setup, func, SS / FF
     - -9.6 ps / +119.1 ps
     - +3.1 ps (xlate_rsp_data[35] to writeback_used[0]) / +132.3 ps
   * - Hold, func, SS / FF
     - +26.1 ps / +8.1 ps
     - +26.4 ps / +8.7 ps
   * - Setup and hold, shift
     - met
     - met (hold +8.7 ps at FF)
   * - Slew
     - 46 to 54 pins over 0.32 ns, worst 0.374 ns at FF
     - 51 to 63 pins over 0.32 ns, worst 0.378 ns at FF, same net
   * - Clocks, corners, parasitics, SDC, constraints, exceptions
     - pass
     - pass
   * - Placement, routing, LVS
     - pass
     - pass
   * - DRC
     - pass (12,311 markers not judged)
     - pass (36 of 132 windows; 12,335 markers in the 14 rules that stock blocks break too, not judged)

Setup now passes, so the pending row for the outputs' setup has nothing left under it and sign-off asks for its
removal. The flow's own report of the eco variant reads +5.2 ps of setup and +9.0 ps of hold.

Still open
----------

The slew miss was not repaired. ``repair_design`` in this session has no parasitics of its own (EST-0027, wire
load models), and it buffered 5 nets but not this one. In a separate session with the global-route estimate, the
write-back select net also reads under the limit and no pin violates, while the extracted slew at its far loads
is 0.340 ns at SS (56 to 87 fF, 111 loads, all in ``u_writeback``). The ECO therefore has to split that net by
name, or judge it on the extracted parasitics. The TLB's scan enable net misses in the same way, so the TLB was
not run until that is settled.
