Layout of the repaired RTL (run 93)
===================================

Three RTL repairs change the netlists of ``ccc_top`` and ``ccc_tlb`` in both revisions (commit e830d35):

* The register block takes no access after a core reset until it has seen the request level low, and a new
  ready level tells the register port so. The port withdraws an access still waiting when the ready level falls
  and asks for it again once the core is ready. The read-data register has no reset. Before the repair the
  bench's new test ``csr_at_core_reset`` failed 60 times on the old RTL, for example::

    register 010c reads 00000118, expected 00000000 (SURF_SIZE(0) write, ... acknowledge seen at edge 4, held 8 cycles)
    read returned 00000000, expected 0000011a (SURF_SIZE(0) read, ... acknowledge seen at edge 4, held 4 cycles)

* The second-level TLB counts a way that an outstanding walk on the searched set will fill as taken. The new
  test ``tlb_set_walks`` failed on the old TLB with ``page A walked 1 times and page B 0 times again``.
* The TLB's three assertions are off while ``scan_en`` is high. No netlist changes.

The bank's RTL is unchanged, so its stage keys are those of the delivered bank.

The run
-------

Run 93 is ``make signoff``'s physical stages from an empty build folder, on a new machine (15 cores, 47 GB and a
16 GB swap file), at commit 63b1c2a. The top's flat-timing fix list was written on run 92's netlist, whose gate and
buffer names the new synthesis does not keep. Its setup entries are now mapped to the netlist by the worst path
from their launching register into their partition (``flow/ccc_top/flat_fix.tcl``), which was tried on the bank's
placed database before the run. The top's stages did not get that far.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - ``ccc_tlb.cts``
     - 9.1
     - 20,667 cells; setup +83.5 ps, hold +14.8 ps with placement parasitics (run 65: +52.4 ps, +14.4 ps)
   * - ``ccc_bank.cts``
     - 10.8
     -
   * - ``ccc_top.groute``
     - 46.7
     - 59,900 cells, no overflow; setup +1.5 ps at SS, hold +14.5 ps at FF
   * - ``ccc_bank.routed``
     - 99.5
     - the delivered bank again (SLVT 19.8%, 4,899 of 24,786 cells)
   * - ``ccc_tlb.routed``
     - 141.9
     -
   * - ``ccc_tlb.eco``
     - 87.1
     - SLVT 11.8% (2,476 of 20,962 cells)
   * - ``ccc_bank.rev_eco``
     - 110.5
     -
   * - ``ccc_top.droute``
     - stopped after 187
     - 115 violations after 19 passes, see below

The times are longer than run 89's (TLB route 112, TLB ECO stage 71, bank ECO 108 minutes) because three
detailed routes ran side by side with the bench's mutant runs beside them.

The top's detailed route
------------------------

The top's router came down from 26,452 violations to 3,011 in its first three passes. Then it stalled between
148 and 197 for fourteen passes of about 12 minutes each, each spending about ten minutes on one region. Most of
what was left were shorts on M6, present from the second pass on::

    Viol/Layer          M2     M3     M4     V4     M5     M6     V6     M7
    CutSpcTbl            0      0      0      2      0      0     13      0
    Short               14     10      6      0      0     77      0      1

The stage was stopped at 3 h 7 min, in the 20th pass at 115 violations, so that the partitions' sign-off runs
had the cores.

The router's marker file of the 15th pass (``5_route_drc.rpt-15.rpt``, written every five passes) places its 178
violations in two spots:

.. list-table::
   :header-rows: 1

   * - Where
     - Violations
     - What
   * - Over the TLB, y from 250 to 257 um
     - 78
     - M6 shorts and V6 spacing on 60 MMU nets, against the TLB's M6 supply pins and obstruction
   * - Bank 3's north-east corner, x from 296 to 297.5 um, y from 103.7 to 105.4 um
     - 100
     - M2, M3 and M4 shorts and end-of-line faults between memory-engine nets and the bank's last pins
       (``wb_valid``, ``wb_ready``, ``wb_data``)

The first is the class that runs 61 and 88 also left (about 100 violations), which the top's ECO stage clears by
moving the MMU pins onto their trunks' tracks (``flow/ccc_top/mmu_realign.tcl``). The second is new. There the
top's M5 VDD and VSS straps run 0.02 to 0.34 um beside the bank's east edge, with via stacks down to every row,
the bank's last M5 pins stand 1.1 um from its corner, and the placement had put the fill and write-back queues'
logic and two BUFx24 clock buffers of their trees into the rows on both sides of the corner::

    clkbuf_2_2__f_u_mem_engine/u_fill_queue/g_entry[3].entry_clk   BUFx24  (298.350, 103.950)
    clkbuf_4_9__f_u_mem_engine/u_write_back_queue/g_pin[0].pin_clk BUFx24  (299.430, 103.410)

The router's workers at that corner took most of each later pass. The top's floorplan now has placement
blockages at the lower banks' four north corners (6 um along the pin edge, 4 um past the side, 3.24 um above
and below the edge), and run 94 lays the top out again from synthesis with them.

Sign-off
--------

The bank and the TLB were signed off on run 93's databases with the new bench. The bank's first run still took
its old list of bench runs (``designs/ccc_bank.json``), without the new tests; its second, at commit 4596a6b with
the new list, ended in SIGNOFF PASS under the release bars with the delivered figures. The TLB's first run, on the
bench of commit abbaff7, wrote its new figures to ``runs/signoff.csv`` (``--record``, which the release bars do not allow in the
same run), and a second run, started on the same bench, passed under the release bars with the same figures. While
it ran, the bench took two more cases in tlb_set_walks, which its later checks may have read. The TLB, a new layout, against
the delivered one of run 65:

.. list-table::
   :header-rows: 1

   * - ``ccc_tlb``
     - Run 65 (before the repair)
     - Run 93
   * - Cells at synthesis
     - 18,550
     - 18,690 (+140)
   * - Cell area (um2)
     - 3,385.1
     - 3,363.2
   * - Setup slack at SS (sign-off)
     - +50.6 ps
     - +47.9 ps
   * - Hold slack at FF (sign-off)
     - +8.4 ps
     - +9.1 ps
   * - SLVT share of the ``eco`` database
     - 10.5% (run 36)
     - 11.8%

The bank is the delivered bank again, with the same sign-off figures (setup +0.2 ps, hold +11.4 ps, drop 0.473%).

The ECO bank's sign-off run passed lock, placement, grid, size, structure, design, routing, LVS, equivalence,
crossings, parasitics, electrical, slack, corners, macros and the frozen check, whose new configuration holds
every base cell's place but those that the ECO moves (four: two placement buffers and two gates of ``u_state``),
the SRAMs among them. Its first try of that configuration had failed, because layer M1 changed in 713 places,
each a new VIA12 of a rerouted net, and eight except patterns matched no change::

    fail layer/M1: 713 changes: c_op[33] (VIA12 new at 66.339 83.043), ... and 708 more
    fail listed: 8 frozen.except names that match no change: *hold*, *rebuffer*, *wire*, *load_slew*, *clone* and 3 more

Coverage then failed on test=random seed 2 of the ECO revision, whose fill-run check counts 22 fills in a row
against 16 (``signoff/pending``), and the run was stopped, so the ECO bank is not signed off. That run read the
ECO revision's sources as ``make rev-eco`` had copied them at commit 63b1c2a, before the new tests.

Scan shift through every chain passed on the TLB's ``eco`` database (four chains of 899 and 900 flops), the
bank's ``base`` database (four chains of 1,219 and 1,220 flops) and the ECO bank's ``rev_eco`` database. The SLVT
share is 19.8% in the bank, 11.8% in the TLB and 20.0% in the ECO bank (``make check-targets``, which fails
overall while the top's databases are missing).

Not run
-------

The top of either revision, flat timing, the hand-off and the ECO top's frozen check need the top's route and
were not run. The top's delivered figures in the README are those of run 92, at RTL commit d8dd944, before the
repair.
