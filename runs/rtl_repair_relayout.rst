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

Coverage then failed on test=random seed 2 of the ECO revision, whose fill-run check counted 22 fills in a row
against 16, and the run was stopped. That check counted fills whether or not a write-back waited, which the
specification does not bound. The bench now judges the order in which a backlog of known content is sent
(commit fcb4f3c). It was seen to fail on scratch arbiters that always prefer one side.

Run 94's ``ccc_bank.rev_eco`` stage (the bench list in ``designs/`` had changed) and the sign-off runs of commit
2fd2353, under the release bars, with the new bench:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Drop
   * - ``ccc_bank``
     - SIGNOFF PASS
     - +0.2 ps
     - +11.4 ps
     - 0.473%
   * - ``ccc_tlb``
     - SIGNOFF PASS
     - +47.9 ps
     - +9.1 ps
     - 0.231%
   * - ``ccc_bank-eco``
     - SIGNOFF PASS
     - +1.3 ps
     - +11.2 ps
     - 0.475%

The bank's ECO, from its stage log (setup at SS by the flow's own timer) and sign-off's frozen figures::

    Base, setup at SS with placement parasitics     bank WNS: 13.3 ps
    ECO, placed, setup at SS                        bank WNS: -127.4 ps, TNS -18833.2 ps
    ECO, routed round 2, setup at SS (extracted)    bank WNS: 2.1 ps, TNS 0.0 ps
    cells_added=373 cells_removed=0 cells_resized=20 cells_moved=4 nets_rerouted=3228

The ECO bank's mutant check caught 93.3% of the drawn and 100% of the control mutants. Scan shift through its
four chains passed on the new ``rev_eco`` database (``make scan-shift-ccc_bank SCAN_REV=eco``), and its SLVT share
is 20.0% (5,034 of 25,159 cells).

Scan shift through every chain passed on the TLB's ``eco`` database (four chains of 899 and 900 flops), the
bank's ``base`` database (four chains of 1,219 and 1,220 flops) and the ECO bank's ``rev_eco`` database. The SLVT
share is 19.8% in the bank, 11.8% in the TLB and 20.0% in the ECO bank (``make check-targets``, which fails
overall while the top's databases are missing).

Runs 94 and 95: the top's corner
--------------------------------

Run 94 laid the top out again from synthesis with the rows cut at the lower banks' north corners (commit
2109f85; a first try with placement blockages over the rows had failed the detailed placer's row check on 73 tap
and end cells inside them). Placement left the cut areas empty and global routing had no overflow (setup +1.6 ps
at SS, 59,928 cells). The detailed route came down faster than run 93's, on a machine with one other route
beside it, and then stalled again:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 9
   * - Violations
     - 27,106
     - 4,220
     - 2,996
     - 306
     - 196
     - 195, 190, 190, 190, 190
   * - Minutes
     - 22.8
     - 28.6
     - 18.9
     - 10.0
     - 2.8
     - 1.3 to 1.5 each

The marker file of the fifth pass still had 75 violations at bank 3's north-east corner, now between wires only
(``wb_addr``, ``wb_data`` and ``wb_valid`` of bank 3 and the memory engine's queue nets), and 120 on the MMU nets
over the TLB. The cells had gone from the corner, but the wires had not: the global route of run 94 gave 166 nets
guides in a 2.3 by 2.1 um box at the corner, of which only 16 have a bank 3 pin near it. The others pass the
corner between the spine and the memory tile. The top's global route takes no capacity off M2 to M7
(``flow/ccc_top/grt_layers.tcl``), so nothing kept them from crowding it.

Run 94's route was stopped in its tenth pass. Run 95 keeps 60% of M2 to M5 back at the global route in a 14 by 8
um box at each of the lower banks' north corners (commit 53cc76d, ``flow/ccc_top/pre_global_route.tcl``). That
file is read first by the global route, so run 95 started at the global route from run 94's clock-tree database
(``make groute-ccc_top``), and its stage key was written by hand for the new inputs. With it, 87 nets have guides
in the corner box (13 with a pin there), global routing has no overflow, and setup reads +0.4 ps at SS (TNS 0).

Run 95's detailed route ran its 64 passes in 93.8 minutes at 8 threads (peak 21.9 GB) and left 118 violations,
every one on the MMU nets over the TLB (51 nets, 94 M6 shorts and 24 V6 spacing faults), the class that the top's
ECO stage clears. Nothing was left at the banks' corners; the fifth pass's marker file had 12 faults elsewhere, in
the spine, and the later passes cleared them::

    Pass         0       1      2      3    4    5    6 to 64
    Violations   25,876  4,268  2,990  260  145  133  121 to 118

The finish took 5.9 minutes. Its report reads setup -22.1 ps at SS (TNS -92.6 ps), on the partitions' final views,
from ``g_front_end[0].u_front_end/matched[27]`` to ``queue[2][48]``, which the ECO stage's setup repair is meant to
take. Run 92's finish had read +1.7 ps.

The top's ECO stage then stopped seven minutes in, at the incremental global route that follows the repairs
(11 slew buffers, 6 hold buffers at partition-edge clock pins, 5 threshold swaps from the flat-timing fix list,
66 hold entries, and 54 MMU pins moved onto their trunks' tracks with 60 nets to reroute)::

    [INFO FLW-0995] 54 MMU pins moved onto their trunks' tracks, 60 MMU nets rerouted
    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
    Error: eco_repair.tcl, 323 GRT-0232

A second try of the stage with the MMU realignment left out (``make eco-ccc_top ECO_NETS_TCL=``) stopped at the
same point with the same error, so the MMU nets are not the cause. On the finished database, an incremental
global route with no net changed passes, with the session's default layers and with the top's range of M2 to M8
(``grt_layers.tcl``), so the overflow comes from the nets that the repairs leave to reroute (955 in the second try).
``flow/lib/eco_repair.tcl`` had not changed since run 92, whose ECO stage routed. The next section gives the cause.

The ECO stage's overflow (run 96)
---------------------------------

A copy of the ECO stage that stops after the incremental global route, with ``-allow_congestion -verbose``, read
the same overflow on every try: 82 tracks in all, at most one at any gcell edge, 54 of them on M2, for 170
rerouted nets whose demand was 0.1% of the capacity::

    Layer   Resource   Demand   Usage (%)   Max H / Max V / Total Overflow
    M2      600138     738      0.12%       1 / 0 / 54
    M6      587024     1145     0.20%       1 / 0 / 2
    Total   4178761    4197     0.10%       3 / 3 / 82

Run 96 is the whole ECO stage on run 95's database with the overflow allowed (commit e581de1, 8 threads). Its
detailed route took 85 minutes (peak 24.0 GB) and ended with 10 violations::

    Pass         0      1      2      3    4    5 to 35    36 to 44   45 to 50
    Violations   5,054  1,268  1,127  31   18   18 to 12   8          13 to 10

    [ERROR FLW-0974] Detailed routing ended with 10 violations

Every one of them is on ``mmu_req_ready``: shorts against the TLB on M2 to M6 at its west edge
(x 129.6 to 130.8 um, y 245.3 um) and against the M6 straps on the way there. That net runs from its pin on the
north edge 105 um down across the TLB on M7 to its port buffer below the TLB. The slew repair had resized that
buffer from BUFx2 to BUFx12f, and legalisation moved it 2.9 um, so its net was rerouted with the rest. The MMU nets
are routed alone in the main flow (``mmu_route.tcl``), because routed with the others they turn onto M6 over the
TLB, where it has no capacity. The incremental route did the same with this one.

The ECO's repairs now leave the MMU port nets and their port buffers alone (``ECO_KEEP_PORTS = mmu_*`` in
``flow/ccc_top/config.mk``, read by ``flow/lib/eco_repair.tcl``; commit 84729bd): 107 nets and 107 buffers are
dont-touch during the repairs. The same copy of the stage then ended its incremental route with no overflow (169
nets rerouted), so ``-allow_congestion`` was taken out again. The whole stage with this fix has not run on run 95's
database; run 97's top ECO stage is its first.

Second repair of the register port and the TLB (run 97)
-------------------------------------------------------

Two more faults of the repaired RTL showed at the ports, and both change the netlists of ``ccc_top`` and
``ccc_tlb`` again (commits 8e9fca9 and 4942bcd):

* A core reset of the minimum length can end before the register port has seen the ready level fall. The port
  then raised the request on its old view of ready, the core performed the access, and the port withdrew it and
  asked again, so the access was performed twice and ``csr_ack`` fell before ``csr_req``. The core now raises
  ready only after a four-phase restart handshake with the port, whose returned level shows that the port has
  seen ready low. Two new synchroniser crossings carry it (``flow.sdc`` and ``[[crossing]]``). The new test
  ``csr_min_core_reset`` failed on the old RTL in 22 of its 108 trials::

    BENCH FAIL cycle 17713: register port: csr_ack fell with csr_req never sampled low, edge 7 after rst_n fell

* A walk whose PTE faults kept the only free way of its set reserved, so a concurrent walk on the set evicted a
  valid page. A fill now reads its set itself (6 cycles, was 2) and takes the first invalid way that it reads,
  else the counter's way. The new test ``tlb_fault_way`` failed on the old RTL::

    BENCH FAIL cycle 34886: TLB fault way, D during the walk of X: 1 walks for new lines of A, B, C and D, none expected

Run 97 is ``make signoff``'s physical stages at commit e581de1 in a second checkout of its own, with the TLB
at 6 threads and the top at 8. The bank's RTL and flow did not change, so its stage keys were written again by
hand for ``eco_repair.tcl``, which only the ECO stages of the TLB and the top read. The files of commit 84729bd
(``eco_repair.tcl`` and the top's ``config.mk``) were copied into that checkout 56 minutes in, before any stage
that reads them had started.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - TLB synthesis to clock tree, early views
     - 6
     - 8.2
     -
   * - Top synthesis to global route
     - 8
     - 38.1
     - no overflow, worst setup +1.55 ps at global route
   * - TLB detailed route and finish
     - 6
     - 89.6
     - no violation (11,080, 2,533, 2,032, 77, 16, 16 and 0 in its passes), peak 16.7 GB, setup +22.6 ps at the
       finish
   * - Top detailed route
     - 8
     - 109.3
     - 128 violations left after 64 passes, all on 55 MMU nets (26,669, 3,894, 2,719, 225, 131, then 129 to 128),
       peak 21.5 GB
   * - TLB ECO stage
     - 6
     - 68.2
     - 1 clock leaf split, 27 slew buffers, 3 hold buffers, 1,328 nets rerouted, no violation; setup +21.5 ps
   * - TLB final views
     - 6
     - 0.9
     -
   * - Top finish
     - 8
     - 5.4
     - worst setup -8.1 ps on the final views (TNS -26.7 ps), which the ECO stage repairs
   * - Top ECO stage, first start
     - 8
     - 3
     - stopped in repair_design (RSZ-3006)
   * - Top ECO stage, second start (commit e168629)
     - 8
     - 79.0
     - no violation; worst setup +11.5 ps, hold +5.3 ps in the flow's report
   * - Top flat-timing ECO
     - 8
     - 6.4
     - 6 registers swapped for hold; worst setup +11.5 ps

The first start of the top's ECO stage stopped three minutes in, in the slew repair::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'output998/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net997

The resizer stops on a dont-touch load instead of passing over it. The MMU port buffers are therefore no longer
dont-touch: the port nets stay dont-touch, and a port buffer that the repairs resize gets its master back before
legalisation (commit e168629). That keeps its pins and its port net as routed. The trial on run 95's database had
not met this, since its slew repair buffered no net into an MMU output buffer. The stage keys of the stages that
had ended were written again by hand for the new ``eco_repair.tcl`` and ``config.mk``, which only the ECO stages
read (the TLB's with ``ECO_KEEP_PORTS`` unset), and the checkout was moved to that commit. The second start found
153 slew violations (66 cells resized, 22 buffers), restored no port buffer, moved 60 MMU pins onto their trunks'
tracks, and its incremental global route passed.

That second start ended in 79 minutes with no violation. After the slew repair it repaired 16 setup endpoints
(9 threshold swaps), gave 98 partition-edge capture clock pins 15 ps of hold margin, and inserted 152 hold buffers
for 110 endpoints. It rerouted 1,531 nets on the changed cells and 158 kept nets split over a pin, with 65 MMU nets
whose 60 pins moved onto their trunks' tracks. The router came down in six passes (peak 23.4 GB)::

    Pass         0      1      2      3    4    5
    Violations   6,248  1,280  1,146  15   1    0

The flow's report on the ECO database reads worst setup +11.5 ps over the corners (TNS 0) and worst hold +5.3 ps.
Run 95's stage had stopped before any of this.

Sign-off
--------

The TLB's first sign-off run under the release bars failed only its record check, since its setup slack had moved
from the recorded +47.9 ps to +21.7 ps with the fill-way repair::

    FAIL  record       16 of 17 items passed, 0 s
            fail setup_slack_ns: 0.021681, recorded as 0.047949 (within 0.0188)

A ``--record`` run of the slack check renewed the TLB's setup and hold slack in ``runs/signoff.csv``, and the
second run passed. The bank and the ECO bank, whose RTL and databases did not change, passed with the present
bench. Each was run by hand with its stage's command, and its stamp and key written afterwards.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Commit
   * - ``ccc_bank`` (run 93's database)
     - SIGNOFF PASS
     - +0.2
     - +11.4
     - 0.473%
     - 5843d8f
   * - ECO bank (run 94's ``rev_eco``)
     - SIGNOFF PASS
     - +1.3
     - +11.2
     - 0.475%
     - 5843d8f
   * - ``ccc_tlb`` (run 97, ``eco`` variant)
     - SIGNOFF PASS
     - +21.7
     - +8.5
     - 0.226%
     - 550cc63

The TLB's scan shift passed through its 4 chains (2,743 shift cycles) on run 97's ``eco`` database, and its SLVT
share there is 11.9% (2,532 of 21,224 cells), from ``make scan-shift-ccc_tlb`` and ``make check-targets``. The
latter fails, as it should, on the top's hand-off databases, which run 97 has not written yet.

Not run
-------

The top's flat-timing ECO then took 6.4 minutes. Of its committed fix list it mapped 6 hold endpoints to this
netlist and swapped their capturing registers to a faster threshold, and no setup entry. The flow's report on the
``flat`` database reads worst setup +11.5 ps (TNS 0). On that database, the top's delivered one in the base
revision, ``make scan-shift-ccc_top`` passed through all 24 chains (10,808 scan flops, 10,779 shift cycles), and
``make check-targets`` counts 19.7% SLVT cells in the top (11,878 of 60,276) and 18.8% over the base revision.

ECO b (``ccc_top.rev_eco``) had started when these records were written, so both top sign-offs, flat timing of
every combination, the ECO top's scan shift and SLVT count, the hand-off and the ECO top's frozen check were not
run. The top's delivered timing figures in the README are those of run 92, at RTL commit d8dd944, before the
repairs. The TLB's other recorded figures (cells, area, wire length, power) were not renewed, and lie within the
record check's 2%. The pending list's own rows (``checks:`` and ``release:``) changed after the partitions' sign-off
runs. Sign-off reads no such row for a level, so the three runs' stage keys were written again by hand.

Run 98: ECO b, the base top's first sign-off run and two faults that it found
-----------------------------------------------------------------------------

Run 98 began with ``make signoff``'s ECO b stage (``ccc_top.rev_eco``) on run 97's delivered top, in the second
checkout at commit f1fe0fa. The stage took 26.8 minutes. It added 6 cells and removed 7 of the 60,281 base cells
and macros, moved none, and rerouted 136 nets. Its report reads setup +104.8 ps on the ECO's paths at SS after the
route, with placement parasitics. The four-state check and the base revision's scan shift (24 chains) passed
beside it (``scan-xcheck``).

A sign-off run of the base top followed with ``--record`` and without the release bars, so that it would show every
check and the figures that had moved. It failed::

    SIGNOFF FAIL ccc_top (not signed off): 25 passed; failed: gatesim, power, ir, electrical

Setup read +11.5 ps and hold +5.8 ps, and DRC (182 of 910 windows), LVS, routing, crossings, equivalence and
the mutant check passed. The figures that it wrote to ``runs/signoff.csv`` were not committed, since the run
failed. Two of them had moved past the record check's 2%: the exceptions went from 14 to 20 with the register
port's three new crossings, and the excepted endpoints from 340 to 352.

**Gate simulation, power and drop.** Every run of the bench on the synthesized netlist failed from the second
random start, at the first register access::

    BENCH FAIL cycle 614: register port: no acknowledge for the write of 0104

Synthesis had recoded the register block's restart state one-hot (four registers named ``restart_state[0]``
to ``restart_state[3]``). That register has no reset, since the restart handshake goes on through a reset. A start
in a code that is no state, such as all zeros, leaves it there, and the register port never becomes ready. The
RTL's four two-bit codes are all states, so no RTL simulation can meet this. On the final netlist the same fault
showed after the scan-shift test from every start (test=reg_reset,csr_min_core_reset,scan_shift). The power and
drop checks failed with it, since their activity run of the workload on the final netlist met the same fault.
The restart state now keeps its two-bit code (``fsm_encoding`` none, commit 15930df). The top synthesized from
that commit (two registers) passed all 12 runs on the synthesized netlist from all four starts, in sign-off's
gate simulation run alone (``--only gatesim``).

That gate simulation also ran the final netlist of run 97, and three more runs failed there from every start
(test=random,scan_shift seeds 1 and 2, test=cond_update,scan_shift)::

    %Error: ccc_tlb_second_level.sv:443: Assertion failed in ccc_tb.dut.u_u_tlb.u_second_level:
    ccc_tlb_second_level: PTE with no walk outstanding

At the top the TLB runs as its RTL. The top's netlist shifts, and in the first cycles after ``scan_en`` falls its
reset synchroniser and MMU response register hold shifted values, so the TLB sees its reset released and a PTE
arrive. The TLB's assertions are now off from a shift until the next reset (commit 28dfa63). The flag they read
is sim-only, but the assertions shape the synthesized netlist: with the change the TLB synthesizes to 18,494
cells instead of 18,664, while the RTL before it gives run 97's netlist bit for bit. The TLB is therefore laid out
again.

**Slew.** Four loads of one net of the return buffer (``g_lane[3]``, driven by an INVx13 at SLVT, 82 loads)
read up to 322.2 ps at FF against the limit of 320, and 306.7 ps at SS. The flat-timing ECO checks slew at the
drivers' outputs only, which read 28 ps here. A trial of the flat-timing ECO that judged every pin of a net at both
corners stopped on another net of the return buffer that the flow's parasitics read at 370.9 ps and that sign-off
does not list over its limit, so that trial was not kept. The net is in the layout that run 98 replaces.

**The stage runner.** Before run 98 a ``make -n signoff`` was typed to see which stages would run. Its recipes
call make, so make ran them: it wrote stamps for seven stages that had not run, emptied run 97's stage logs, and
the TLB's clock-tree stage copied the early views over its final ECO views. The seven stamps and their lines in
``times.tsv`` were removed, and the final views were written again from the same database with the views stage's
command. The comment in ``scripts/signoff.mk`` names ``STAGE_DRY`` as the way to see the order.

Run 98 then laid out the TLB and the top again on commit 28dfa63, with ``make signoff``'s stages up to the top's
ECO stage (the TLB at 6 threads, the top at 8) and CI of commit 08b972b beside them at first.

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
     - Result
   * - TLB synthesis to clock tree, early views
     - 6
     - 7.7
     - 18,494 cells at synthesis
   * - Top synthesis to global route
     - 8
     - 33.8
     - no overflow, worst setup +1.29 ps at global route
   * - TLB detailed route and finish
     - 6
     - 72.3
     - no violation, setup +42.6 ps at the finish
   * - Top detailed route
     - 8
     - 90.2
     - 116 violations left after 65 passes (26,343, 4,064, 2,712, 249, 119, then 118 to 116), peak 22.0 GB
   * - TLB ECO stage
     - 6
     - 57.3
     - 1 clock leaf split, 36 slew buffers on 29 nets, 4 hold buffers, 1,549 nets rerouted, no violation; setup
       +41.1 ps
   * - TLB final views
     - 6
     - 0.8
     -
   * - Top finish
     - 8
     - 4.7
     - worst setup -4.59 ps on the final views (TNS -18.2 ps), which the ECO stage repairs
   * - Top ECO stage
     - 8
     - 71.3
     - 2 clock leaves split, 23 slew buffers on 100 nets, 54 setup endpoints repaired, 105 hold buffers for 76
       endpoints (63 partition-edge clock pins at 15 ps), 1,475 nets rerouted and 144 kept nets split over a pin;
       the router came down from 6,364 to 0 in five passes; worst setup +12.7 ps, hold +3.0 ps in the flow's report
   * - Top flat-timing ECO
     - 8
     - 5.8
     - 6 registers swapped for hold, 2 return-buffer drivers (INVx2) swapped to SLVT for slew (318.0 and 337.4 ps
       to 218.4 and 236.5 ps), no net rerouted; worst setup +12.7 ps, hold +3.0 ps in the flow's report

The TLB's slack check with ``--record`` then read setup +41.7 ps and hold +9.3 ps, and renewed those two figures
in ``runs/signoff.csv`` (commit 95f6efb), since the setup slack had moved by more than the record check's 2% of the
period.

The stages ``signoff.ccc_bank`` and ``signoff.ccc_tlb`` then ran under the release bars at commit 95f6efb, beside
the top's ECO stage, and both passed:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Minutes
   * - ``ccc_bank`` (run 93's database, present RTL and bench)
     - SIGNOFF PASS
     - +0.2
     - +11.4
     - 0.473%
     - 27.3
   * - ``ccc_tlb`` (run 98, ``eco`` variant)
     - SIGNOFF PASS
     - +41.7
     - +9.3
     - 0.203%
     - 24.7

The TLB's gate simulation passed on its synthesized and final netlists from every start, and its record check
passed with the renewed slack (18,494 cells at synthesis against the recorded 18,690, within 2%). On its ``eco``
database ``make scan-shift-ccc_tlb`` passed through its 4 chains (3,587 scan flops, 2,743 shift cycles), and
``make check-targets`` counts 11.2% SLVT cells (2,385 of 21,383). That target check's lines for the top still
read run 97's databases and are not quoted.

On the base revision's delivered databases of run 98 (bank ``base``, TLB ``eco``, top ``flat``) the stage
``scan-xcheck`` passed: scan shift through all 24 chains of the top (10,806 scan flops, 10,776 shift cycles), the
TLB's 4 and the bank's 4, and the four-state check (79 control outputs known after reset). ``make check-targets``
counts 20.1% SLVT cells in the top (12,085 of 60,150) and 18.9% over the base revision, against 32%.

ECO b (``ccc_top.rev_eco``) on this ``flat`` database then took 31.7 minutes: 6 cells added and 7 removed of
60,155 base cells and macros, none moved, 134 nets rerouted, and setup +94.3 ps on the ECO's paths after the
route, with placement parasitics. Neither top revision's sign-off, flat timing, the ECO top's scan shift and SLVT
count, the ECO bank's sign-off with the present bench and the hand-off have run on run 98's layout.

Run 99: the clean rebuild on a new machine
------------------------------------------

The build folder of run 98 did not survive a change of machine, so run 99 is ``make signoff`` from an empty build
folder at commit dd2d00b (the RTL of commit 28dfa63), with the bank at 4 threads, the TLB at 6 and the top at 8,
beside CI of that commit from its 12th to its 36th minute. Unlike run 98, whose top was placed while the bank's final views
stood in the bank's folder, this top was placed, clock-tree built and globally routed on the partitions' clock-tree
views, as the stages intend, so its layout is not run 98's. The bank and the TLB came out as in runs 93 and 98
(the TLB's ECO stage +41.1 ps, the bank's sign-off +0.2 ps and +11.4 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
     - Result
   * - ``ccc_top.groute`` (from synthesis)
     - 52.2
     - no overflow, worst setup +5.30 ps at global route
   * - ``ccc_top.droute``
     - 113.8
     - no violation after 7 passes (25,826, 3,743, 2,835, 157, 101, 100, 0)
   * - ``ccc_top.finish``
     - 5.4
     - worst setup +3.28 ps on the final views (TNS 0)
   * - ``ccc_top.eco``
     - 85.3
     - 3 clock leaves split, 11 slew buffers and 60 resizes on 101 nets, 7 cells to SLVT on 16 setup endpoints, 98
       hold buffers (73 partition-edge clock pins at 15 ps) and the flat-timing fix list (7 cells to SLVT, 68
       hold buffers), 1,211 nets rerouted, 138 kept nets split over a pin, 7 MMU pins moved onto their trunks'
       tracks; the router came down from 5,390 to 0 in 7 passes (5,390, 1,312, 1,154, 20, 3, 3, 0; the last 3 were M2 spacing
       faults);
       worst setup +10.73 ps in the flow's report
   * - ``ccc_top.flat``
     - 7.2
     - 6 registers swapped for hold, no driver over 310 ps of slew, no net rerouted

Before the top's sign-off, its record figures that the repairs move were renewed by sign-off's ``--record``
with ``--only`` on the routed base database (the flow's ``base`` variant, before the ECO stage): 20 exceptions and
352 excepted endpoints (14 and 340 before; the register port's new crossings), 46,686 timed endpoints, 51,613 cells
at synthesis, 8,759.2 um2 of cell area and 143.94 mW (commit 15bdfd7). Slack and wire length keep their recorded
figures, which the release run compares.

ECO b (``ccc_top.rev_eco``) on this ``flat`` database took 36.3 minutes: 6 cells added, 7 removed, none moved and
none resized, of 60,485 base cells and macros; 134 nets rerouted (120 of them kept nets cut over a pin), the router
from 900 to 0 in 6 passes. With placement parasitics the top's worst setup reads -8.8 ps before and after the ECO's
placement (the estimate, which sign-off's extraction replaces), and the ECO's own paths gain: through
``send_write_back`` from +54.7 ps before the ECO to +111.2 ps after its route, through ``send_fill`` from +110.0 to
+150.0 ps, into ``prefer_write_back`` from +224.3 to +294.4 ps.

Sign-off and checks of run 99
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The partitions' stages ran under the release bars, each at 4 threads, and all three passed with the figures of
the runs before:

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS (ps)
     - Hold at FF (ps)
     - IR drop
     - Minutes
   * - ``ccc_bank`` (``signoff.ccc_bank``)
     - SIGNOFF PASS
     - +0.2
     - +11.4
     - 0.473%
     - 32.9
   * - ``ccc_tlb`` (``signoff.ccc_tlb``, ``eco`` variant)
     - SIGNOFF PASS
     - +41.7
     - +9.3
     - 0.203%
     - 29.3
   * - ``ccc_bank-eco`` (``signoff.ccc_bank-eco``, present bench)
     - SIGNOFF PASS
     - +1.3
     - +11.2
     - 0.475%
     - 30.1

The stage ``scan-xcheck`` passed on the base revision's delivered databases (the top's 24 chains, 10,776 shift
cycles, the longest chain 3,568 flops; the TLB's 4 and the bank's 4; 79 control outputs known after reset), and
``scan-rev`` passed on the ECO revision's (the ECO top's 24 chains, the ECO bank's 4, the TLB's 4). ``make
check-targets``, run by hand before the tops' sign-off had ended, counts SLVT cells at 19.9% in the base top
(12,036 of 60,480) and in the ECO top (12,030 of 60,479), 18.8% over the base revision and 18.9% over the ECO
revision, against 32%; its drop lines failed then, for want of the top's sign-off report.

The base top's release run (``signoff.ccc_top``, 6 threads) started at 11:11. At 12:10 it had passed 25 checks:
placement, size, grid, structure, design, equiv, parasitics, electrical (13 of 13 items, the slew of every pin at
both corners among them), slack (30 of 30; the run's own reports read setup +15.4 ps at SS and hold +8.8 ps at FF
in both modes), corners, macros, crossings, LVS, coverage, power, routing, clocks, constrained, exceptions, sdc,
bench, drop (1.56% on VDD and 1.86% on VSS), gate simulation (24 of 24 runs), rtl and mutants. Lock, rebuilt,
frozen and antenna had nothing to judge. DRC (104 of 182 windows after 43 minutes), levels, goals, faults and the
record check had not ended when the session stopped, so the run gave no verdict. The ECO top's release run
(``signoff.ccc_top-eco``, 10 threads) started at 11:48 and had not ended either. Flat timing, the target check
over both revisions and the hand-off did not run.

Flat timing of the base revision (``make flat-timing FLAT_DIR=build/flat-s21 FLAT_JOBS=4``) then ran by hand on
the base top's delivered database with the parasitics that its unfinished sign-off run had extracted, and the
partitions' passing runs. It fails at FF:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Verdict
   * - slow, func
     - +0.2
     - +5.8
     - PASS
   * - slow, shift
     - +731.5
     - +5.8
     - PASS
   * - fast, func
     - +211.7
     - -1.8 (TNS -12.4 ps, 13 endpoints)
     - FAIL
   * - fast, shift
     - +838.1
     - -1.8 (the same 13)
     - FAIL

All 13 endpoints are registers of the fill queue's ``input_request``, fed by the banks (worst ``input_request[57]``
at -1.83 ps), where the top's own sign-off, which times the banks by their views, reads +8.8 ps. The top's
flat-timing ECO (``ccc_top.flat``) mends the endpoints of the committed fix list, which flat timing of an earlier
layout wrote, so on this new layout it swapped 6 other registers and left these. The fixes that this run's flat
timing lists (``build/flat-s21/fast-func/fixes.tsv``) must go through that ECO, by threshold-voltage swaps of the
13 registers or hold buffers, and both tops must then be signed off again. That has not been done.

Run 100: the ECO top's two sign-off failures, mended in the flow, and a rebuild on a slower machine
---------------------------------------------------------------------------------------------------

``make signoff`` of commit e9ca807, from a clean checkout, failed the ECO top's release run
(``signoff.ccc_top-eco``) on two items that the pending list did not cover:

- ``slack``, setup in the func mode at SS: -1.391 ps on 1 of 22,878 endpoints, from
  ``u_mem_engine/u_fill_queue/read_pointer[0]`` to ``u_mem_engine/u_data_gate/u_icg/ENA``. The path runs through
  the fill queue's head and the fill-eligibility compare into ECO b's ``send_write_back``, the enable of the write
  data's clock gate, whose clock arrives about 257 ps before the launching register's (runs/top_eco_stage.rst).
  ECO b repairs its paths to 25 ps with placement parasitics, and on run 99's layout those read the path through
  ``send_write_back`` at +54.7 ps before the ECO and +111.2 ps after its route, so the repair did not act.
- ``frozen``, listed exceptions: ``*place*`` matched no change. ECO b's legalization moves only the new cells
  (run 99: none of the base cells moved), so no placement buffer changes.

The mends:

- The ECO top's stage (``make eco-rev-ccc_top``) now writes a first final report after ECO b's route, which
  extracts the routed ECO, and runs ``flow/ccc_top/eco_timing.tcl`` on it with the ECO bank's views: while a path
  through the ECO's cells has less than 15 ps of setup at the slow corner (the margin of the base top's ECO
  stage), it swaps one cell of the worst such path to a faster threshold-voltage twin of its footprint, the swap
  that gains that endpoint most, as long as hold at the twin's outputs keeps 5 ps at the fast corner and the top's
  worst setup does not fall below the lesser of what it was and the margin. Registers, clock gates, partitions and cells on clock nets keep their
  masters. A swap keeps place, pins and wires, so nothing is rerouted and the frozen placement holds. The final
  report and GDS are then written again.
- ``signoff/ccc_top.rev_eco.toml`` lists ``*_`` alone, meant for the old arbiter's gates that the ECO removes.
  The check matches an exception against the whole hierarchical name, so ``*_`` excuses nearly every gate and
  register of the top (run 101 below replaces it with the seven gates' names).
- The base top's stages no longer read the ECO revision's scripts (``scripts/stage_key.py --exclude``), so a
  change to ``eco_arbiter.tcl``, ``eco_arbiter.v`` or ``eco_timing.tcl`` reruns ``ccc_top.rev_eco`` and the stages
  after it alone. In a dry run of the stages (``STAGE_DRY=1``, own build folder) after a first one, a line added
  to ``eco_timing.tcl`` ran ``ccc_top.rev_eco``, ``signoff.ccc_top-eco``, ``flat-rev``, ``scan-rev`` and
  ``own-checks`` alone, and a line added to ``flow/ccc_top/pdn.tcl`` ran every top stage from ``ccc_top.groute``.

Where the timing ECO has run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

It has not run on an ECO top. It ran on a netlist of five cells of our own (two swaps chosen by their gains, then none
that kept the hold floor) and on run 100's routed bank (``base/6_final`` with its SPEF), with the bank's ``u_replay/_52*_`` cells
standing in for the ECO's cells, a margin of 200 ps and at most three swaps: three ``OA21x2`` cells went from R to
SL, each gaining its endpoint 19.8 to 21.4 ps, with hold at their outputs 47.3 ps or more and the bank's worst
setup unchanged at +0.2 ps, in 1.3 minutes. With a hold floor of 60 ps the second swap (54.7 ps) was refused and
the step stopped with the path short of the margin, as intended. The first bank run found that
``sta::worst_slack`` read -1,070 ps after swaps with hold queries between them, where ``report_checks`` read
+0.2 ps; the script now takes the worst slacks from a path search (commit 0468813).

On run 100's globally routed base top (``base/5_1_grt``, placement parasitics in place of the SPEF, the base
arbiter's 8 cells ``u_mem_engine/u_arbiter/*`` standing in for the ECO's), the worst path through them was the one
that sign-off failed in the ECO top, from ``read_pointer[0]`` to ``u_mem_engine/u_data_gate/u_icg/ENA``, at
+61.1 ps, so at the 15 ps margin nothing was swapped (1.0 minute). Its cells include R and L gates of the fill
queue and the eligibility compare and an LVT ``BUFx10`` before the enable. With a margin of 100 ps and at most 6
swaps, the step swapped that buffer to SL (+22.9 ps) and three ``NAND2x1`` of the fill queue from R to L (+0.8,
+0.4 and +17.4 ps), with hold at their outputs 39.2 ps or more, and ended at +102.6 ps in 1.7 minutes.

Run 100
^^^^^^^

Run 100 is the stages of ``make signoff`` from an empty build folder on a new machine (Intel Xeon at 2.0 GHz, 15
cores, 48 GB and 16 GB of swap), with the tree of commit 5090719 and the same thread counts as run 99. It was
started as one ``make`` of every stage up to the base top's flat-timing ECO, the bank's ECO revision and their
sign-off runs, so that the ECO top's stage, which reads ``eco_timing.tcl``, would start in a second ``make`` once
that script was final. On this machine the stages ran 1.4 to 2 times as long as run 99's:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 100 (minutes)
     - Run 99 (minutes)
   * - ``ccc_tlb.cts``, ``ccc_bank.cts``
     - 15.6 and 18.7
     - 10.4 and 12.5
   * - ``ccc_top.groute``
     - 73.2
     - 52.2
   * - ``ccc_tlb.routed``
     - 200.5
     - 99.2
   * - ``ccc_bank.routed``, ``ccc_bank.views``
     - 202.1 and 2.1
     - 102.8 and 1.1

The top's detailed route had 25,826 violations after its first pass and 3,743 after its second, as in run 99. When the session stopped, the
top's detailed route, the TLB's ECO stage and the bank's ECO revision were still running, so neither top was
laid out again and the ECO top's stage did not run. Where the build folder survives, ``make signoff`` resumes
after the stages that ended.
