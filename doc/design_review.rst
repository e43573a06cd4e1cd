=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and
the plan. They worked concrete cases through it and reported the faults they could show, each with its failing
case. A second review of the plan added four cases (S1 to S4). The table keeps the result. Severity is high
where the design would fail a requirement, lose data or hang, medium where it would cost a target or a rework,
and low where it costs only effort. A cover marked planned is not written or run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 33 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A FILL to a set whose way 2 is dirty and least recently used wrote way 0's data back under way 2's
       address, because C held the matched way and the victim was chosen later, at M
     - high
     - The victim is chosen at C with the pending update of the op at M applied, and its line is way-selected
       into the C register and forwarded at M
     - test=misses, a dirty eviction in a set just touched by a hit, checked against L2's image (planned).
       make model, pipeline model (planned)
   * - 2
     - An allocation's tag write at the end of M fell on the read edge of the op issued two cycles later, in a
       single-port tag SRAM, so the write was lost or the read returned another set's tag
     - high
     - Stage I leaves that slot empty. A FILL and an allocate op reserve it when they issue
     - Assertion in the tag SRAM wrapper, in every run (in place). test=clear_line, back-to-back CLEAR_LINE
       misses and fills under a full lookup stream (planned)
   * - 3
     - WRITE L tile 0, two requests to other lines, then READ L tile 0 returned the old state, because the write
       reached the macro on the read edge of the third request behind it, which nothing forwarded
     - high
     - Write data and mask are formed at C and written at the end of M, so forwarding from M (n-1) and W (n-2)
       covers every write that the read missed
     - test=hits, a WRITE and a READ of one tile at distances 1 to 4 (planned). make model, pipeline model
       (planned)
   * - 4
     - A dirty victim still waited in the bank behind a full write-back queue when its line missed again, and
       the fill reached L2 first and returned the stale line
     - high
     - A fill waits until any write-back of its line pending in the bank has entered the engine's queue, and
       the engine's fill head also checks a write-back entering in the same cycle
     - test=misses, a re-miss behind its own write-back with the write-back queue full (planned). make model,
       message model (planned)
   * - 5
     - Five misses to five lines in one bank left the fifth with a replay slot, no MSHR and nothing to wake it
     - high
     - It waits in its replay slot for an MSHR, new issue stops until it has one, and later requests to its line
       queue behind it
     - test=misses, more missing lines than MSHRs in every bank, with every tag answered exactly once (planned)
   * - 6
     - A new request issued right after a FILL hit ahead of an older request to the same tile that was still
       joining the replay queue, so the tile ended at 4:1 instead of 8:1
     - high
     - After a FILL issues, stage I issues only fills and replays until every request waiting on that MSHR has
       issued, including those that reach M up to the FILL's M stage
     - test=misses, three writes to one tile around a miss, with each old state checked (planned). make model,
       pipeline model (planned)
   * - 7
     - A core reset with fills, credits and walks outstanding restarted at 16 credits while L2 returned 6 old
       ones, a stale fill was installed under a reused id, and an old PTE answered the first new walk
     - high
     - A core reset is also a reset of both links. L2 and the MMU drop this block's outstanding requests while
       ``rst_n`` is low, as the integration notes require
     - test=core_reset and test=reg_reset, each reset alone in mid-traffic with an access in the first cycle
       after it, against L2 and MMU models that follow the rule (planned)
   * - 8
     - The flush swept the sets while MSHRs, accepted requests and walks were in flight, so a line came back
       dirty after busy cleared, and a surface entry was torn across five register writes
     - high
     - The flush drains everything, sweeps, waits for every write-back, invalidates the TLB and only then clears
       busy. Entry fields can be written only while the entry is disabled
     - test=flush, a flush under traffic with misses outstanding and then a surface reprogrammed. test=registers,
       a write to an enabled entry ignored and flagged (planned)
   * - 9
     - In the ECO revision, with only WB(L) queued and fill(L) held at the head of the fill queue, fill priority
       chose the fill side every cycle and nothing was sent
     - high (ECO revision)
     - The fill head asks only when it is eligible, a held fill does not count as waiting, and the alternation
       flop toggles only on a send. The base provides these signals
     - test=misses, the re-miss behind its own write-back, in both revisions (planned). make model, message model
       (planned)
   * - 10
     - The C, M and W line registers, pin registers and muxes needed about 217 um2 per column, about 97% of the
       band beside the data SRAMs with the stock 2 um halo
     - medium
     - Only the pin registers, the way select and the C register stay beside the macros, behind a 1 um keep-out.
       The rest moves to the strip by the pin edge
     - make check-floorplan, which holds that region to 48%, and the bank's first placement (planned)
   * - 11
     - About 970 long nets crossed the middle of a 40 um spine, two thirds of its M4 and M6 tracks before straps
     - medium
     - The lanes between the engine and the banks are 128 bits and carry a line in two beats, and the spine is
       44 um, which leaves about 710 nets against about 1,600 tracks
     - The first global route of the top, with its congestion map (planned)
   * - 12
     - With the SRAMs' power (about 1.45 W/mm2 in a bank) and a 50 um bump pitch, the top alone drops 1.3% to
       2.7%, while a partition drops a few tenths, so an even split puts the margin in the wrong level
     - medium
     - 0.5% in each partition and 2.5% at the top, with each bump given as points across its pad
     - The signoff runs' IR analysis at every level, and the project's check that the levels' drops add to at
       most 3% (planned)
   * - 13
     - The bottom row summed to 304 um on a 302 um die, and a mirrored bank whose height is not a multiple of
       8.64 um falls off the routing tracks
     - low
     - Both rows sum to the 324 um die width, and the bank is 103.68 um (12 x 8.64 um) tall
     - make check-floorplan (planned)
   * - 14
     - A 60 ps SRAM clock advance set at SS shrinks to about 31 ps at FF, which leaves about 5 ps against the
       macros' 50 ps hold
     - medium
     - The advance is set at the fast corner with 10 ps of hold margin at every macro input
     - Hold at the fast corner in the bank's and the TLB's signoff runs, with the advance reported at both
       corners by the clock-tree run (planned)
   * - S1
     - A dirty line A waited in write-back slot 1 for a walk. CLEAR_LINE A allocated without a fill, and a later
       eviction put the new A into slot 0. If slot 0 went first, L2 kept the old line and the clear was lost
     - high
     - A write-back waits while an older write-back of the same line is pending in the bank, until the older one
       enters the engine's queue or is dropped
     - test=clear_line, two write-backs of one line after a CLEAR_LINE, the newer reaching L2 last (planned).
       make model, pipeline model (planned)
   * - S2
     - CLEAR_LINE A missed and replayed as an allocate op. A WRITE to A issued behind it also missed, and a READ
       of the same tile, issued new after the allocate op, hit ahead of the WRITE's replay and returned clear
     - high
     - A missing CLEAR_LINE takes an MSHR without a fill request, so later requests to its line queue behind
       it, and its allocate op follows the FILL's issue rule
     - test=clear_line, a WRITE and a READ right behind a CLEAR_LINE miss (planned). make model, pipeline model
       (planned)
   * - S3
     - Four fills of one bank returned in consecutive cycles at 256 bits, while the 128-bit lane drains one line
       every two cycles, and the port has no ready, so about two lines had nowhere to go
     - high
     - The memory engine holds a return buffer of one 256-bit line for each of the 16 fills that can be
       outstanding, counted in the top's cells and area
     - test=misses, fills returned in any order and in consecutive cycles. test=random,seed=1 and
       test=random,seed=2 (planned)
   * - S4
     - The base kept 40 ps on the M loop and on the write enable separately, but the ECO puts them in series into
       an SRAM clocked about 80 ps early with 55 ps of setup, so the enable must arrive by about 778 ps and could
       miss by over 90 ps after the macros and clock tree are frozen
     - high (ECO revision)
     - Before RTL freeze the patched bank RTL is placed on the base floorplan and timed, and the whole path from
       the M-stage line registers to the farthest macro's write enable, with setup and clock advance, must keep
       40 ps of slack at SS
     - A placement of the patched bank before freeze, and the signoff run of the bank's ECO revision (planned)

Second review
=============

Each of the four cases held for the plan as it stood. The plan ordered fills against write-backs but never two
write-backs of one line, and only an allocation without a fill can produce that pair (S1). Its issue rule started
only after a FILL, so a CLEAR_LINE miss, which holds the line without any fill, left a window in which a new
request could pass an older one (S2). It promised that fill data is always accepted but put no storage between
the 256-bit port and the half-width lanes (S3). Its two 40 ps slack targets each covered half of the path that the
bank ECO creates, and neither counted the SRAM's early clock (S4).
