===============
Protocol models
===============

Requests meet on one line in two places in Regulus-CCC: in a bank, where misses, replays, fills, allocations and
victims share the pipeline and its tables, and between the bank and L2, where fills and write-backs pass through
the miss-address unit, the TLB, the MMU and the memory engine. Both are checked by explicit-state Murphi models
at the smallest size at which requests collide:

* ``model/ccc_messages.m`` holds the messages between a bank, its miss-address unit, the TLB, the MMU, the memory
  engine and L2. A message that its receiver's state does not expect is an error.
* ``model/ccc_pipeline.m`` holds one bank cycle by cycle, stages I, R, C, M and W with their tables, and only the
  stalls and bypasses that the specification states.

``make model`` generates each verifier with rumur (Debian package ``rumur``, version 2025.02.02), compiles it
with ``cc -O2 -mcx16 -pthread``, runs it on 4 threads and fails unless it reports no error. Logs go to
``build/model/``. The run takes about five minutes and is not part of CI.

Both models check the same four properties.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Property
     - Message model
     - Pipeline model
   * - Ownership
     - One MSHR per line. A line with an MSHR is missing, and a fill is installed only in a missing line
     - One valid way per line, one MSHR per line, a line waiting for its fill or allocation is absent, no line
       is allocated while present, and two allocations are never pending on one way
   * - Data
     - A fill brings the newest line. L2 holds the newest line of every line that the bank holds clean or not at
       all, and a flush leaves the newest line in L2
     - A read sees the last write. The SRAM holds the newest line, a victim is written back with its newest
       data, a fill brings the newest line, and L2 holds the newest line of every line the bank no longer holds
   * - Order
     - A fill never passes the write-back of its line, and write-backs of one line reach L2 in eviction order
     - Requests to one line complete in arrival order
   * - Deadlock
     - From every state the model can reach a state with nothing in flight, and no state is stuck
     - From every state the model can reach a state in which every request is answered and every MSHR and
       write-back buffer is free

The data checks use a reference that each model carries: the newest version of each line in the message model,
and the state of each line after the requests answered so far in the pipeline model. Each model also has cover
points for the collisions it is meant to reach (a second write-back of one line, a fill held behind a write-back,
forwarding from W, a miss with no free MSHR, and so on), and a cover point that is never hit fails the run.

Message model
=============

The bank is seen through its lines, MSHRs and write-back buffers. A line is absent, missing or present, and a
present line is clean or dirty with a version. A miss takes an MSHR, a write or a CLEAR_LINE makes a new version,
and a CLEAR_LINE of an absent line installs it dirty without a fill. Any present line may be evicted at any time,
which covers every order that the replacement policy allows. Translation requests leave the bank one at a time
through the miss-address unit's register to the TLB, which answers by slot in any order. A lookup hits, joins
its page's walk or starts one, and the MMU answers walks in request order, with a valid or a faulting PTE. The
engine holds the fill FIFO, the write-back queue, the eligibility check of the fill head, the arbiter with its
alternation flop and the credit count, and a return buffer for each MSHR. L2 serves any request that has no older
request to its line, stores a write-back, answers a fill with its current version and returns a credit.

Every receiver checks what arrives. A lookup for a slot that is already translating, a PTE with no walk
outstanding, a translation or fill data for an MSHR or buffer that expects none, fill data for a full return
buffer and a credit returned with every credit in hand are each an error.

.. list-table:: Message model sizes
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Model
     - Design
   * - Banks
     - 1
     - 4
   * - Lines (each in its own page)
     - 2
     - any
   * - MSHRs, write-back buffers
     - 2, 2
     - 4, 2 per bank
   * - Fill FIFO, write-back queue
     - 2, 2
     - not fixed, 4
   * - Credits, walks outstanding
     - 2, 2
     - 16, 4
   * - ECO arbiter threshold
     - 2 entries
     - 3 entries
   * - Bank operations (miss, write, CLEAR_LINE)
     - 4
     - unbounded
   * - Translation faults, flushes
     - 1, 1
     - unbounded
   * - Arbiter revisions
     - base and ECO
     - base and ECO

Each step of the model is atomic, so two events of one cycle appear in both orders, and a line crosses a lane in
one step. We left out the following:

* A second bank. The engine treats all banks alike and a line belongs to one bank, so two lines in one bank give
  the engine the same mix of fills and write-backs of different lines.
* The core reset. The link reset rule empties every channel at once, which in the model is the start state.
* The surface table, the response path and the request data.
* Fairness. The deadlock check asks that completion stays reachable, not that it is reached under every
  schedule, so a write-back that the ECO arbiter keeps waiting behind a stream of fills is not reported.

Pipeline model
==============

The model holds one set of a bank and advances all stages in one step per clock cycle. Stage I issues, in
order of priority, nothing in the slot after an allocating op, a fill, a faulted fill, the oldest ready replay,
or the request in the input register. A request waiting for an MSHR is woken as in the RTL, one at a time and
oldest first while an MSHR is free, and C sends lookups back behind it by the RTL's wider rule. R reads both ways of the tag and data SRAMs on the edge that ends the cycle, and
a data word that M writes on the same edge is marked unknown. C compares tags with the allocation or eviction of
the op at M applied over the tags it read, reads the valid, dirty and LRU flops with the op at M's update
applied, and chooses the victim. M forwards from its own output register, then from W, then takes the C
register, answers the request and updates the tables. Using an unknown word at M, or reading the tag SRAM
while the op at M writes it, is an error.

The memory side is reduced to what the bank sees: a translation for each MSHR and buffer that returns, or faults,
at any later cycle, a fill that returns at any later cycle into the one staging line, and a write-back lane that
accepts a ready buffer at any cycle. A write-back updates L2's image when it enters the engine's queue, and a fill
takes L2's image when its request leaves the bank. The message model checks the engine and L2 against this
order, since there a fill must bring the newest line and the write-backs of one line must reach L2 in eviction
order. At most one of these events happens in a cycle.

.. list-table:: Pipeline model sizes
   :header-rows: 1
   :widths: 40 15 45

   * - Item
     - Model
     - Design
   * - Sets, ways
     - 1, 2
     - 64, 4
   * - Lines in the set
     - 3
     - any
   * - Tiles per line, bits per state
     - 1, 1
     - 64, 4
   * - MSHRs, replay entries, write-back buffers
     - 2, 4, 2
     - 4, 16, 2
   * - Requests (READ, WRITE of 1, CLEAR_LINE)
     - 4
     - unbounded
   * - Translation faults
     - 1
     - unbounded
   * - Start states
     - any two lines, clean or dirty, or empty ways
     - empty

We left out the following:

* More tiles and wider states. Every write is masked and forwarding carries whole lines, so one tile of one
  bit shows every wrong forwarding source.
* More sets. A second set shares only the MSHRs, replay queue and buffers, and one set gives the most conflicts
  for the ways.
* The flush sweep, reserved ops and states, and the conditional update of the bank ECO.
* Back-pressure on the response queue and a full replay queue. The 4 entries hold every request of a run.
* A line evicted twice while a request to it waits for an MSHR. It needs six requests, so ``make model`` also
  runs the order size below.

The order size has 2 MSHRs, 6 replay entries, 6 READs, 4 lines and no faults, and leaves out the covers and
the liveness pass. It is the smallest size at which a line is evicted twice while a request to it waits, found
with READs alone. With all three ops, 5 requests on 4 lines reached 42 million states in 420 s without the case
and without an error, and were stopped. ``make model-cases`` runs the divert variants, with no divert and with a
divert only for the waiting request's own line, at both sizes, and the order size with a stop at the second
eviction.

.. list-table:: Divert variants (make model and make model-cases)
   :header-rows: 1
   :widths: 30 20 20 30

   * - Divert rule
     - Base size
     - Order size
     - Second eviction while waiting
   * - Every younger lookup (RTL)
     - 2,223,037 states, no error
     - 967,505 states, no error
     - reached (612,550 states)
   * - None
     - 2,212,473 states, no error
     - 908,515 states, no error
     - never
   * - The waiting request's line
     - 2,212,473 states, no error
     - 908,515 states, no error
     - never

Order holds in every variant. Without the wider rule a request waits only after it missed its line with no MSHR
of that line, new requests are held, and the line can come back only through an older request, which is woken
first. The wider rule lets a request wait while its line is present, and only then is the line evicted twice
while it waits.

Results
=======

.. list-table:: Runs of make model (4 threads of a 15-core machine)
   :header-rows: 1
   :widths: 22 20 20 14 24

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ccc_messages
     - 3,119,556
     - 13,214,464
     - 83 s
     - no error, 8 covers hit
   * - ccc_pipeline
     - 2,223,037
     - 5,093,544
     - 95 s
     - no error, 13 covers hit
   * - ccc_pipeline_order
     - 967,505
     - 2,773,657
     - 11 s
     - no error

About four fifths of each run is the final liveness pass, which rumur runs on one thread. An earlier pipeline
model in which a WRITE could also store 0 reached 4.7 million states and took 261 s, so a WRITE now stores 1 and
the clear state comes from CLEAR_LINE.

Each rule that the plan and its reviews added is a constant at the top of its model. Switched off one at a time,
each gives the counterexample below. These are the failures that the rules prevent, and each becomes a bench
case.

.. list-table:: Counterexamples with one rule removed
   :header-rows: 1
   :widths: 22 12 40 26

   * - Rule removed
     - Model
     - Failing case
     - Bench case
   * - Forwarding from W (``FORWARD_FROM_W``)
     - pipeline
     - A READ issued two slots after a WRITE of its line uses the word that the SRAM read on the WRITE's edge
     - test=hits, a WRITE and a READ of one tile at distance 2
   * - Empty slot after an allocation (``EMPTY_TAG_SLOT``)
     - pipeline
     - The op issued two cycles after a CLEAR_LINE's allocate op reads the tag SRAM on the edge the allocate op
       writes it
     - test=clear_line, back-to-back CLEAR_LINE misses and fills under a full lookup stream
   * - Issue rule after a FILL or allocate op (``DRAIN_AFTER_FILL``)
     - pipeline
     - CLEAR_LINE A misses, READ A follows it into the replay queue, and a second READ A issued after the
       allocate op is answered before the first
     - test=clear_line, a WRITE and a READ right behind a CLEAR_LINE miss
   * - An MSHR for a missing CLEAR_LINE (``CLEAR_LINE_TAKES_MSHR``)
     - pipeline
     - READ A right behind a missing CLEAR_LINE A takes a second MSHR for A and starts a fill of stale data
     - test=clear_line, a WRITE and a READ right behind a CLEAR_LINE miss
   * - Fill waits for the bank's write-back (``FILL_WAITS_FOR_WRITE_BACK``)
     - both
     - A dirty line is evicted and missed again, and its fill reaches L2 ahead of the write-back and returns
       old data
     - test=misses, a re-miss behind its own write-back with the write-back queue full
   * - Younger write-back held (``HOLD_YOUNGER_WRITE_BACK``)
     - both
     - A dirty line is evicted, allocated again by CLEAR_LINE and evicted again. The second write-back is
       translated first and L2 ends with the older line
     - test=clear_line, two write-backs of one line after a CLEAR_LINE
   * - Eligibility of the fill head (``FILL_HEAD_ELIGIBILITY``)
     - message
     - With the write-back of line A in the engine's queue, the arbiter sends the fill of A first
     - test=misses, a re-miss behind its own write-back with the write-back queue full
   * - A held fill is not waiting (``HELD_FILL_IS_NOT_WAITING``)
     - message
     - The fill of A is held behind the queued write-back of A while the arbiter picks the fill side, by its
       alternation flop in the base revision or by fill priority in the ECO revision. Nothing is sent, so the
       flop never toggles and the port stops
     - test=misses in both revisions, the same re-miss

To see one of these, set the constant false and run ``make model``. The trace is in the model's log.

Findings and decisions
======================

The models found no fault in the plan with the fixes of both reviews in place. Writing them took the following
decisions, each of which is a rule for the specification.

#. A request takes its replay entry when it issues and keeps it until its response. Entries are kept in arrival
   order, stage I replays the oldest entry that may issue, and a replay that misses again keeps its entry and
   its place. The arrival order of requests to one line rests on this.
#. An MSHR is freed at the M stage of its FILL, allocate op or faulted fill, as in the RTL. Its waiting requests
   are marked ready when that op issues, and those of a faulted fill keep the error flag in their entries, so
   none needs the MSHR afterwards.
#. A replay that misses at M because its line was installed and then evicted again takes an MSHR like any miss,
   or waits for one.
#. A fill whose translation faults is issued at I as a FILL that installs nothing and takes neither the tag slot
   nor a write-back buffer. The FILL's issue rule applies, and the waiting requests replay behind it and are
   answered with the error flag at M, in arrival order.
#. A write-back whose translation faults loses its data. The line then holds the data of the older write-back of
   it still pending, or else L2's copy, unless the bank holds a newer one, and later fills return that data. An
   early run of the pipeline model failed its data check in exactly this case, when a re-miss after the fault
   installed the older line, and the reference now follows the rule. STATUS.WB_FAULT is the only sign to
   software. The bench case is test=errors: a write-back fault, then a re-miss of the line that returns the
   older state.
#. The line-match at M compares the way that the op reads, its hit way or its victim's way, with the ways that
   the two ops ahead wrote, so a victim is forwarded like a hit. At 4 ways with true or tree LRU the victim is
   never the way of either op ahead, but at 2 ways it is (the cover is hit 600 times), and the way compare needs
   no case of its own.
#. A FILL issues only with a free write-back buffer, even if its victim turns out clean. The buffer is returned
   at M.
#. A CLEAR_LINE that misses with no free MSHR waits like any miss, and becomes the allocate op of the MSHR that it
   gets.
#. The arbiter's alternation flop points at the other side after every send, whether or not the other side was
   waiting. A held fill never counts as waiting, and this is needed in the base revision as much as in the ECO.
   With a held fill counted, the base arbiter stops on the fill side by its flop just as the ECO arbiter does by
   fill priority (the last counterexample above).
#. L2 returns a credit for every request that it serves, fill or write-back, so the engine never has more
   requests at L2 than credits.
#. A flush is complete when the banks and the engine's write-back queue are empty, even though a posted
   write-back may still be in L2. L2 serves one address in arrival order, so a later fill of that line returns
   the written data. The message model checks that at the end of a flush every line's newest data is in L2 or in
   a write-back that L2 holds.

Bugs fixed in the models
========================

* rumur runs a ``for`` loop downwards when its upper bound is below its lower bound, so the loops over the replay
  queue read undefined entries when the queue was empty. The loops now run over the fixed range and test the
  bound.
* The pipeline model's reference kept a write-back's data after the write-back was dropped by a fault, so a
  correct fill failed the data check. The reference now falls back to the older copy (decision 5).
* With the CLEAR_LINE rule switched off, the pipeline model read the allocate flag of a free MSHR. The flag is
  now read only for a busy MSHR.
