=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and got only the requirements and
the plan. They worked concrete cases through it and reported the faults they could show, each with its failing
case. A second review of the plan added four cases (S1 to S4), and rows W1 to W5 are weaknesses found since,
while the RTL, the protocol models and the testbench were written. The table keeps the result. Severity is high
where the design would fail a requirement, lose data or hang, medium where it would cost a target or a rework,
and low where it costs only effort.

The covers named below are real unless marked planned. Every one of the testbench's 12 runs passes in the
sign-off bench check, and ``make model`` passes both protocol models. Each bench run also compares L2's image
with the reference model after its final flush, and a read and write in one cycle of a tag SRAM is an assertion
failure that fails any run.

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
     - test=misses, dirty evictions right behind a hit in the same set in every bank, then every line read back.
       make model, pipeline model (its victims are written back with their newest data)
   * - 2
     - An allocation's tag write at the end of M fell on the read edge of the op issued two cycles later, in a
       single-port tag SRAM, so the write was lost or the read returned another set's tag
     - high
     - Stage I leaves that slot empty. A FILL and an allocate op reserve it when they issue
     - The tag SRAM wrapper's assertion, in every run. test=clear_line, back-to-back CLEAR_LINE misses and fills
       into one bank under a full stream of hits from two ports. make model, pipeline model (fails with the
       empty slot removed)
   * - 3
     - WRITE L tile 0, two requests to other lines, then READ L tile 0 returned the old state, because the write
       reached the macro on the read edge of the third request behind it, which nothing forwarded
     - high
     - Write data and mask are formed at C and written at the end of M, so forwarding from M (n-1) and W (n-2)
       covers every write that the read missed
     - test=hits, a WRITE and a later access of its tile at distances 1 to 4 in one bank, from one port and
       from different ports. make model, pipeline model (fails without forwarding from W)
   * - 4
     - A dirty victim still waited in the bank behind a full write-back queue when its line missed again, and
       the fill reached L2 first and returned the stale line
     - high
     - A fill waits until any write-back of its line pending in the bank has entered the engine's queue, and
       the engine's fill head also checks a write-back entering in the same cycle
     - test=misses, re-misses behind their own write-backs while L2 holds its credits and the queues fill,
       which fails unless one re-miss waited. make model, both models (fail without the rule)
   * - 5
     - Five misses to five lines in one bank left the fifth with a replay slot, no MSHR and nothing to wake it
     - high
     - It waits in its replay entry for an MSHR, and new issue stops until it has one. Every younger request
       that reaches C meanwhile goes back into the replay queue behind it, whatever its line
     - test=misses, 24 missing lines per bank from every port with slow fills, and every tag answered exactly
       once. make model, pipeline model (covers a miss with no free MSHR and a younger request sent back). The
       wider rule for other lines is not needed for order (W1)
   * - 6
     - A new request issued right after a FILL hit ahead of an older request to the same tile that was still
       joining the replay queue, so the tile ended at 4:1 instead of 8:1
     - high
     - After a FILL issues, stage I issues only fills and replays until every request waiting on that MSHR has
       issued, including those that reach M up to the FILL's M stage
     - test=misses, three writes to one tile around a miss, the third swept across the fill, with each old state
       checked. make model, pipeline model (fails without the issue rule)
   * - 7
     - A core reset with fills, credits and walks outstanding restarted at 16 credits while L2 returned 6 old
       ones, a stale fill was installed under a reused id, and an old PTE answered the first new walk
     - high
     - A core reset is also a reset of both links. L2 and the MMU drop this block's outstanding requests while
       ``rst_n`` is low, as the integration notes require
     - test=core_reset, with fills, walks and credits outstanding and requests held over the reset, against L2
       and MMU models that follow the rule. test=reg_reset, before and during an acknowledge and between
       accesses, each followed by an access in the first cycle after it
   * - 8
     - The flush swept the sets while MSHRs, accepted requests and walks were in flight, so a line came back
       dirty after busy cleared, and a surface entry was torn across five register writes
     - high
     - The flush drains everything, sweeps, waits for every write-back, invalidates the TLB and only then clears
       busy. Entry fields can be written only while the entry is disabled
     - test=flush, a flush under traffic with fills outstanding, then a surface rewritten behind a flush and
       checked for old lines and translations. test=registers, writes to an enabled entry ignored and flagged.
       test=errors, a flush with a faulting write-back
   * - 9
     - In the ECO revision, with only WB(L) queued and fill(L) held at the head of the fill queue, fill priority
       chose the fill side every cycle and nothing was sent. The message model shows the base arbiter stopping
       the same way on its alternation flop
     - high (both revisions)
     - The fill head asks only when it is eligible, a held fill never counts as waiting, and the alternation
       flop points at the other side after every send, in both revisions. The base provides these signals
     - test=misses, the re-miss behind its own write-back, and the order sent with 0 to 4 write-backs and four
       fills queued. test=random, a backlog of at least three of each kind at the end of each contended phase,
       sent one credit at a time and held to the arbiter's order, fills held behind their lines' write-backs
       among them. Both tests in both revisions. make model, message model, both revisions (fails when a held
       fill counts as waiting)
   * - 10
     - The C, M and W line registers, pin registers and muxes needed about 217 um2 per column, about 97% of the
       band beside the data SRAMs with the stock 2 um halo
     - medium
     - Only the pin registers, the way select and the C register stay beside the macros, behind a 1 um keep-out.
       The rest moves to the strip by the pin edge
     - make check-floorplan, which measures that region on the placed bank against its 48% start (at most 60%
       once placed). The bank's first placement has been run (run record "Bank placement: setup repair on the
       legal placement")
   * - 11
     - About 970 long nets crossed the middle of a 40 um spine, two thirds of its M4 and M6 tracks before straps
     - medium
     - The lanes between the engine and the banks are 128 bits and carry a line in two beats, and the spine is
       44 um, which leaves about 710 nets against about 1,600 tracks
     - The first global route of the top, with its congestion map (planned, the flow stops at placement)
   * - 12
     - With the SRAMs' power (about 1.45 W/mm2 in a bank) and a 50 um bump pitch, the top alone drops 1.3% to
       2.7%, while a partition drops a few tenths, so an even split puts the margin in the wrong level
     - medium
     - 0.5% in each partition and 2.5% at the top, with each bump given as points across its pad
     - The signoff runs' IR analysis at every level, and the project's check that the levels' drops add to at
       most 3% (both planned, no routed database exists yet and the check is not written)
   * - 13
     - The bottom row summed to 304 um on a 302 um die, and a mirrored bank whose height is not a multiple of
       8.64 um falls off the routing tracks
     - low
     - Both rows are fitted to the die width with plain channels of 4 to 8 um, and the bank is 103.68 um
       (12 x 8.64 um) tall
     - make check-floorplan, which checks the outline and every bank's height against the 8.64 um step
   * - 14
     - A 60 ps SRAM clock advance set at SS shrinks to about 31 ps at FF, which leaves about 5 ps against the
       macros' 50 ps hold
     - medium
     - The advance is set at the fast corner with 10 ps of hold margin at every macro input. The SRAMs get a tree
       of their own after the register tree, fed from the tap that puts them 80 ps ahead at SS
     - The clock-tree run reports the advance at both corners (runs/sram_clock_advance.rst): the TLB has 42 ps
       at FF, and the bank 26 to 52 ps, so its latest macros rely on hold buffers. The bank's sign-off run holds
       at FF with +8.1 ps. Not met for the bank
   * - S1
     - A dirty line A waited in write-back slot 1 for a walk. CLEAR_LINE A allocated without a fill, and a later
       eviction put the new A into slot 0. If slot 0 went first, L2 kept the old line and the clear was lost
     - high
     - A write-back waits while an older write-back of the same line is pending in the bank, until the older one
       enters the engine's queue or is dropped
     - test=clear_line, two write-backs of one line after a CLEAR_LINE while the older waits for a slow walk,
       which fails unless L2 ends with the cleared copy. make model, both models (fail without the hold)
   * - S2
     - CLEAR_LINE A missed and replayed as an allocate op. A WRITE to A issued behind it also missed, and a READ
       of the same tile, issued new after the allocate op, hit ahead of the WRITE's replay and returned clear
     - high
     - A missing CLEAR_LINE takes an MSHR without a fill request, so later requests to its line queue behind
       it, and its allocate op follows the FILL's issue rule
     - test=clear_line, a WRITE and READs right behind a missing CLEAR_LINE, from one port and from two, which
       fails if the line is fetched. make model, pipeline model (fails without either rule)
   * - S3
     - Four fills of one bank returned in consecutive cycles at 256 bits, while the 128-bit lane drains one line
       every two cycles, and the port has no ready, so about two lines had nowhere to go
     - high
     - The memory engine holds a return buffer of one 256-bit line for each of the 16 fills that can be
       outstanding, counted in the top's cells and area
     - test=misses, 16 fills gathered by L2 and returned in random order in consecutive cycles, which fails
       unless at least 8 came back to back and some out of order. test=random,seed=1 and test=random,seed=2,
       with fill bursts in some phases. make model, message model (a return into a full buffer is an error)
   * - S4
     - The base kept 40 ps on the M loop and on the write enable separately, but the ECO puts them in series into
       an SRAM clocked about 80 ps early with 55 ps of setup, so the enable must arrive by about 778 ps and could
       miss by over 90 ps after the macros and clock tree are frozen
     - high (ECO revision)
     - Before RTL freeze the patched bank RTL is placed on the base floorplan and timed, and the whole path from
       the M-stage line registers to the farthest macro's write enable, with setup and clock advance, must keep
       40 ps of slack at SS. The patch tests every field for clear and picks the tile's field with the columns'
       registered write masks, so no field decode sits on the path (W3)
     - Two placement trials of the patched bank on the base floorplan, synthesized, placed and clock-tree built
       from scratch and timed at the clock tree with placement parasitics (run record "Bank ECO trial:
       conditional update on the base floorplan"). They are not the ECO on the routed base. With the first patch
       the series path kept 1.1 ps at SS. With the present one it keeps 137.9 ps at the worst macro and 203.2 ps
       at the farthest, against the 40 ps required. On the routed base, the ECO of run 72 keeps 252.7 ps on the
       series path and 223.4 ps into every write enable at SS on extracted parasitics (the stage's own report,
       runs/bank_eco_stage.rst), and its sign-off run passes the slack check; that run fails on routing and LVS
       for a cause in the stage's extraction (W3)
   * - W1
     - While a request waits for an MSHR, the bank sends every younger request that reaches C back into the
       replay queue behind it, whatever its line, to keep arrival order when a line is evicted twice while the
       older request waits. No bench run fails with that rule removed
     - low
     - None needed for order. The pipeline model now holds the wider rule as the RTL has it, with the wake-up of
       one waiting request at a time and the MSHR freed at its install op's M. At six READs on four lines with
       two MSHRs, the smallest size at which a line is evicted twice while a request to it waits, order holds
       with the rule (967,505 states), with no divert (908,515) and with a divert only for the waiting request's
       own line (908,515). Without the wider rule the case is never reached at that size. A request then waits
       only after it missed its line with no MSHR for it, new issue stops, and the line can come back only through
       an older request, woken first. The wider rule is what lets a request wait while its line is present, and
       so lets that line be evicted twice while it waits. The rule stays in the RTL, since the frozen netlist has
       it. An RTL copy without it passes test=misses and test=random with seed 1
     - make model, pipeline model at both sizes. make model-cases, both variants at both sizes (pass), and the
       order size with the rule stopped at the second eviction (fails there as expected, 612,550 states). The
       bench cases of test=misses stay as they are
   * - W2
     - The top's own logic synthesizes to 52,516 ASAP7 cells (51,117 with the pin registers of W4) against the
       plan's 13,000, mainly the return buffer
       of S3 with its fill lanes (8,291 cells), the four front ends with their 64 range comparators (3,230 each),
       the write-back queue (3,893) and the surface match table (3,439)
     - medium
     - None in the RTL yet. The top still places (7,617 um2 of cells in about 24,100 um2 outside the
       partitions), but sign-off's size check will fail at the top
     - Synthesis and placement of the top (runs/first_synthesis.rst, runs/current_rtl_tree.rst)
   * - W3
     - The series path of S4, from the M-stage line registers through decode and the compare with clear to the
       farthest macro's write enable, has not been placed or timed. The base forms each write enable as the AND,
       in M, of terms registered at C, and the ECO adds one term
     - high (ECO revision)
     - The kept test is made without the field decode. Every field of the forwarded line is compared with clear,
       the column's write mask registered at C picks the tile's field, and each column gets its own kept flag
       for its four macros. The M loop is now the tighter path, since the kept term still feeds the insert and
       the dirty update
     - The placement trials of S4 (run record "Bank ECO trial: conditional update on the base floorplan"), which
       timed every data macro's write enable at the clock tree. With the first patch the series path kept 1.1 to
       23.7 ps at SS. With the present one it keeps 137.9 to 288.3 ps, 203.2 ps at the macro farthest from the
       decode, and every path into a write enable keeps 107.5 ps or more. Before setup repair the M loop misses
       by 16.2 ps into the dirty flops. The ECO on the routed base (runs 60 and 63, runs/bank_eco_stage.rst) adds
       or changes 484 cells of the 496 allowed and misses setup at SS: -77.5 ps in sign-off (run 60) and -62.9 ps
       on the flow's final report once its own gates are sized (runs 63 and 68). Run 68 shows where it goes: the
       ECO's seven loads on each forward-select register's output add 62 ps to a base path, and the bank's
       placement estimate reads 66 to 84 ps better than extraction. The margin was then found without changing the
       base bank (runs 69 to 72): the write-hit and reserved-op terms of the patch are each one op-code bit on an
       early input of one base gate, so the ECO moves that input instead of adding gates after the base logic,
       the forward-select and hit registers drive the ECO's gates through one buffer each, placed at the register,
       and the stage times itself on extracted parasitics and sizes again. Run 72 adds 373 cells and changes 22
       base cells of the 496 allowed, and keeps +2.1 ps at SS on extraction; in its sign-off run the slack check
       passes (36 of 36 items). That run fails on routing and LVS, because the stage's own extraction had dropped
       the router's patch wires from the database it wrote; the stage now extracts a copy in a process of its
       own, and has not been run again
   * - W4
     - Three partition interfaces were not registered on the top's side: the write-back lanes through the west
       merge into the queue's tail logic, the responses through the return crossbar's arbiter, and the requests
       through the crossbar's select. The TLB's results also reached the banks with no flop of the top between.
       The partitions' budgets give the top 470 ps, and an earlier top placement took 640 to 730 ps there, so
       flat timing across the hierarchy would fail although each level meets its own budgets
     - high
     - Every partition input is now driven straight from a flop of the top, and every partition output reaches
       a flop through at most one gate for data, or three small gates for a valid or ready with the synchronous
       reset's gate counted. The crossbar arbitrates in the line subtract's cycle into a 2-entry register slice
       per bank, so the request side keeps its cycles. Responses enter a 2-entry buffer at the bank's pins,
       which takes the spare cycle (hit latency 10 cycles, the limit). Write-back lanes end in pin registers,
       with one bank's ready high at a time. The TLB's results are registered, a fill lane sends only beats
       that the bank's ready, seen a cycle late, shows that it takes, and the done levels are registered
     - Synthesis of the top's own logic with the partitions as black boxes, whose netlist was traced from every
       partition pin to its flops. All 11 bench runs, with test=workload measuring 10 cycles and 1.0 lookups per
       bank per cycle. Flat timing of the hierarchy (``make flat-timing``): run on the first routed top, where it
       misses by 154.2 ps of setup and 120.2 ps of hold, from the top's clock tree and its skipped hold repair
       (runs/top_routed.rst). On the delivered top of run 81 (sign-off run 82) it meets in every session, setup
       +0.2 ps at SS and hold +2.0 ps at FF, and on the ECO revision's top (run 83, sign-off run 84) setup +0.0 ps
       and hold +1.9 ps (runs/flat_fix.rst)
   * - W5
     - Two parts of the base RTL cannot be seen at any port, so a mutant in them survives every test. The flush
       controller's drain step waits for every miss address unit to be idle, but it is entered only after every
       bank reports its flush done. A bank is done only when its MSHRs and write-back buffers are empty, and each
       of them is freed only after its translation has come back through the unit, so that term never decides
       anything. In the bank's line update, the insert term of the tile select matters only for a line that is
       later forwarded, and in the base only an insert, a clear or a fill sets the forwarding flag
     - low
     - None in the RTL (the frozen design keeps both). In the ECO revision the second one is a real fault, since a
       kept conditional update forwards its line without an insert
     - The mutant holds the insert term at 1 for one tile of one bank (tile 63 of ``u_bank3`` in the top's draw),
       and the back-to-back sequence of test=cond_update uses only tiles 0 to 10. That run now also keeps a
       COND_UPDATE on every tile of a line in every bank and reads the tile right behind it through the forwarding
       path. With the mutant in every bank of the ECO revision's RTL it fails in all four banks, and the top's
       mutant check of the ECO revision (``-D rev=eco --only mutants``) catches it in test=cond_update, where it
       had survived before. On the base RTL both mutants are equivalent, as the reasoning above shows, and the
       top's mutant check (``--only mutants``) lists exactly these two as survivors. With the present bench the
       top's mutant check catches 28 of the 30 drawn mutants on the base RTL and 29 of 30 on the ECO revision,
       where only the idle term survives, and 20 of 20 control mutants in both
   * - W6
     - The bank's sign-off left five mutant survivors in both revisions. With the lookup term of the divert class
       stuck at 0 (``ccc_bank.sv:443``), a hit that reaches C while an older request waits for an MSHR is answered
       at once. Bit 2 of the sweep compare stuck at 1 (``ccc_bank.sv:334``) and way 0's tag chip enable held on
       (``ccc_sram_tag.sv:11``) only add SRAM reads whose data nothing uses. With entry 4 left out of entry 13's
       age mask for the wake (``ccc_bank_replay.sv:109``), both are woken when one MSHR frees, and entry 13 can be
       answered while no MSHR is left for it. Bit 13 of the issued flags stuck at 0 (``ccc_bank_replay.sv:142``)
       could answer entry 13 twice if its MSHR were freed, taken and installed within its four cycles in flight
     - medium
     - None in the RTL
     - test=misses holds all four fills and sends a miss with two hits behind it, and fails if a hit is answered
       before a fill returns, which catches the first mutant. It then puts two requests in replay entries 4 and 13
       to wait for an MSHR while all four are held, frees one, and fails if the younger one, a hit, is answered
       before another fill returns. Eleven waiters of the freed line return with fills of the other three banks
       for the same port, so the bank's response queue fills and the younger one reaches C after the older one
       has left M. This catches the age-mask mutant. The sweep-compare and chip-enable mutants make a tag or data
       read for a faulted replay or in an idle cycle. No op uses a read that it did not make, because its way
       select is zero and a tag read reaches only the miss flag, which an entry takes at its first lookup, so both
       are equivalent at every port. The rule that they break (an SRAM is enabled only for an op that uses its
       data) cannot be checked by the bench, since the bench may not reach inside the design and the mutant check
       leaves out the RTL's assertions. The issued-flag mutant's trigger needs a ready replay older than entry 13
       that misses a line with no MSHR between an install and entry 13's issue, so that its allocate op installs
       the same MSHR again while entry 13 is in flight. The divert rule and oldest-first issue leave only a line
       evicted while its waiter is held back, and test=misses now ends with nine trials that arrange this in
       bank 0. Ways 0 and 1 of an empty set are filled, reads of four more lines of the set, V, L (a WRITE), W1 and
       W2, take MSHRs 0 to 3, and behind them wait more requests for L, W1 and W2, a CLEAR_LINE of L in replay
       entry 12 and a read of V in entry 13. The other three banks answer twelve held reads each and bank 0 sixteen
       refused requests, all for the same port, so bank 0's replays issue only as its response queue drains while
       its fills issue at once, and L2 returns L, W1, W2 and V seven cycles apart. L goes into way 2, W1 into way 3
       and W2 into way 0 or 1, and V evicts L while the CLEAR_LINE, ready since L's fill, is held back. The
       CLEAR_LINE then misses, takes MSHR 0, which V's fill has just freed, and its allocate op issues while the
       read of V is in flight. L's release is swept over nine offsets from the other banks' fills, and the case
       fails unless some trial both wrote L back, which only its eviction before the CLEAR_LINE looked it up can
       do, and answered the read of V before the CLEAR_LINE. On the present RTL L is evicted in 8 of 9 trials in
       the base revision and 9 of 9 in the ECO revision, and the read of V is answered first in 6 trials in each. A
       monitor in a scratch copy of the bench sees an issued entry woken again in exactly those 6 trials, always
       entry 13, and in no other run of either revision. In copies of the RTL of both revisions with bit 13 of the
       issued flags held at 0, test=misses fails in the second trial with a response whose tag no request waits
       for, entry 13 answered twice, and the other 11 runs pass. These runs were Verilator builds of the bench, as
       sign-off makes them, since Icarus 13.0 reads neither the bench's unpacked structs nor two constructs of the
       bank RTL. With this case the bank's bench and design checks pass in both revisions (15 of 15 and 14 of 14
       items), and its 12 runs take 19 s in the base revision's check, 3.6 s of it in test=misses. Before this case
       the bank's mutant check caught 27 of 30 drawn and 20 of 20 control mutants in both revisions. With it (run
       90, ``signoff run signoff/ccc_bank.toml --only mutants``, base and ``-D rev=eco``), sign-off drew the
       issued-flag mutant again in both revisions and test=misses caught it, so the check now catches 28 of 30
       drawn and 20 of 20 control mutants in each. The sweep-compare and chip-enable mutants are the only
       survivors.

Second review
=============

Each of the four cases held for the plan as it stood. The plan ordered fills against write-backs but never two
write-backs of one line, and only an allocation without a fill can produce that pair (S1). Its issue rule started
only after a FILL, so a CLEAR_LINE miss, which holds the line without any fill, left a window in which a new
request could pass an older one (S2). It promised that fill data is always accepted but put no storage between
the 256-bit port and the half-width lanes (S3). Its two 40 ps slack targets each covered half of the path that the
bank ECO creates, and neither counted the SRAM's early clock (S4).
