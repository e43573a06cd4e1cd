=========================
Regulus-CCC specification
=========================

Regulus-CCC is the compression-control cache of one ROP slice. Every 256-byte framebuffer tile has a 4-bit
control state, and a 256-bit control line holds the states of 64 tiles. The block serves four ROP ports through
four banks, translates the addresses of missing lines in a shared TLB, fills and writes back lines over a
256-bit credit port to L2, and is programmed through a request/acknowledge register port. It is built in ASAP7
for 1.0625 GHz at the SS corner (0.63 V, 100 C).

What is seen at the ports and registers, including the outcome wherever requests meet, is given in the
Regulus-CCC interface specification. This document describes how the block produces it, and how it is clocked,
placed and powered.

Structure
=========

The block is one top level with five hardened partitions. A partition is instantiated with no parameter
override, and the four banks are identical, so a bank does not know its own index.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Level
     - Instances
     - Contents
   * - ``ccc_top``
     - the die
     - Port registers, four ROP front ends, the 4x4 crossbar and the return crossbar, the register block with
       the surface table, four miss-address units, the memory-port engine, reset synchronisers
   * - ``ccc_bank``
     - ``u_bank0`` to ``u_bank3``
     - One quarter of the lines: 4 ways of 64 sets in 16 data and 4 tag SRAMs, the lookup pipeline, 4 MSHRs,
       a 16-entry replay queue, 2 write-back buffers, an 8-entry response queue and one fill staging line
   * - ``ccc_tlb``
     - ``u_tlb``
     - A first level of 24 entries in flops, a second level of 512 entries in 4 SRAMs, and the walk port to
       the GPU MMU

Every functional top port is registered at its pin, with the flop placed beside the pin. The one exception is
``mmu_req_ready``, which goes straight into the hold logic of the MMU port's 2-entry request buffer, whose head
is the output register. A ready seen a cycle late would send the head twice. Between the top and a partition
every signal is registered on both sides, and a ready that crosses a boundary comes straight from a flop. On the
top's side a partition input is driven straight from a flop. A partition output reaches its first flop through
at most one gate when it is data, and through at most three small gates, the synchronous reset's included, when
it is a valid or a ready. The top's part of every such path is then mostly spine wire, which is what the
partition's budget allows for (Port budgets).

Addressing
==========

The surface table turns a tile's virtual address into a surface id ``sid``, a 26-bit line index and a 6-bit tile
index, as the interface specification describes. Inside the block the line and tile are split as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Field
     - Bits
     - Used for
   * - Bank
     - ``line[1:0]``
     - crossbar routing
   * - Set (64 per bank)
     - ``line[7:2]``
     - SRAM address
   * - Tag (21 bits)
     - ``{sid[2:0], line[25:8]}``
     - tag SRAM contents
   * - Chunk
     - ``tile[5:4]``
     - which 64-bit data SRAM of the way
   * - Field
     - ``tile[3:0]``
     - which 4-bit state in that SRAM word

Interleaving lines across banks by ``line[1:0]`` spreads a surface's neighbouring lines over all four banks, so a
ROP walking a surface keeps every bank busy. The crossbar carries ``line[25:2]`` (``line_upper``) to the bank,
and the miss-address unit beside the TLB puts the bank's own index back when it forms the control line's
address.

Pipeline
========

A request takes the following stages when it hits and meets no contention.

.. list-table::
   :header-rows: 1
   :widths: 8 14 78

   * - Stage
     - Unit
     - Work
   * - P0
     - front end
     - input register at the port pin
   * - P1
     - front end
     - surface match (8 range compares against the stored base and limit, lowest enabled entry wins) and bank
       select into a 3-entry queue
   * - X
     - front end, crossbar
     - line index subtract of each queue head, round robin per bank over the four heads into the bank's
       register slice, whose flops drive the bank's ``req_*`` pins
   * - I
     - bank
     - issue select (fill, then replay, then new), read address loaded into the SRAM pin registers
   * - R
     - bank
     - SRAM read of the whole set, 16 data and 4 tag macros
   * - C
     - bank
     - tag compare, way select into the 256-bit C register, write data and mask formed, victim choice
   * - M
     - bank
     - forward, field decode, insert, masked SRAM write, valid, dirty and LRU update, response formed
   * - O
     - bank
     - 8-entry response queue
   * - B
     - crossbar
     - 2-entry response buffer at the bank's ``rsp_*`` pins
   * - Q
     - crossbar
     - round robin per port over the four banks' buffers and the front end's error register, output register at
       the port pin

Inside the bank a hit takes 5 cycles from the handshake at ``req_*`` to ``rsp_valid``. The hit latency is 10 cycles
from the handshake at the pin to ``rsp_valid`` at the pin, which is the limit in the interface specification, so
no stage can be added to the hit path. The response buffer B takes the cycle that would otherwise be spare,
because the bank's port budget leaves the top too little time to take a response through the port's arbiter in
the cycle in which it leaves the bank. On the request side the line subtract and the round robin share one cycle
(X), so the register slice at the bank's pins costs no cycle there. A request that matches no enabled surface
moves from the head of the queue into the front end's error register and is answered in 4 cycles. A W stage
follows M but is not on the response path. It holds the line written by M for one more cycle so that the request
two behind can forward from it.

The front end's ready comes from a flop, so a request accepted at the pin reaches P1 a cycle later, and the
3-entry queue takes the requests that were already on their way when its head stopped. The surface match is made
in the cycle after the handshake, so a later register write never changes the mapping of a request already
accepted.

Each bank looks up one request per cycle, with no bubble, including back-to-back WRITEs to one line. With four
ports each sending to its own bank, the block completes four lookups per cycle.

Bank
====

Lookup and forwarding
---------------------

Each way is 256 bits wide and is held in four 64x64 two-port SRAMs with a bit write mask, one per chunk, so a set
is one row of all 16 data SRAMs. Tags are in four 64x21 single-port SRAMs, one per way. Valid, dirty and LRU bits
are in flops.

The SRAMs' input registers sit at their pins. A read address is loaded at the end of I and captured by the
macro at the end of R, and the macro output goes through the way select only before it is registered in C.
Every write is masked, so its data and mask do not depend on the old line and are formed at C. A WRITE sends its
new state replicated across the word under the tile's 4-bit mask, a FILL sends the fill data under a full mask,
and a CLEAR_LINE sends zeros under a full mask. They are registered and captured by the macro at the end of M.

A request's read is therefore captured at the edge on which the request two ahead of it writes, and before the
request one ahead writes. We assume the read returns the old word on that shared edge, and forward both:

* from M's own output register, when request n-1 wrote the same line,
* from the W register, when request n-2 did,
* from the C register otherwise.

The line-match bits are computed at C, so only the 3:1 mux, the 64:1 field decode and the insert sit in the M
loop. The insert feeds the response and the forwarding registers, while the SRAM write already has its data.
The match compares the set and the way that the op reads, its hit way or, for a FILL or allocate op, its
victim's way, with those that the two ops ahead wrote. A victim is therefore forwarded like a hit, since it may
have been written by one of the two requests ahead.

Tag SRAM slot
-------------

An allocating op (a FILL or the allocate op of a CLEAR_LINE) writes its tag at the end of M. That is the edge on
which the tag SRAMs would capture the read of the op issued two cycles later, and a single-port SRAM cannot do
both. Stage I therefore leaves that slot empty. A FILL reserves the slot when it issues, and so does an allocate
op. An allocation costs two issue slots, while READ and WRITE lookups stay at one per cycle.

A request at C compares its line with the op at M and takes that op's allocation or eviction as the truth over
the tag it read. LRU, valid and dirty bits are updated at the end of M and read at C with the pending update of
the op at M applied.

Victims
-------

Victims are chosen at C, only for allocating ops, so no way is ever pending. The lowest-numbered invalid way is
taken first. Otherwise a tree pseudo-LRU of 3 bits per set chooses, read with the pending update of the op at M
applied, so the most recently used way is never the victim. The victim's line is way-selected into the C
register, forwarded at M like any other line, and written to a write-back buffer at M if it is dirty.

A served request that hits, a FILL and an allocation make the way most recently used. A READ never sets dirty. A
WRITE or CLEAR_LINE sets it, even when no state changes. A FILL installs a clean line and an allocate op a dirty
one, since its zeros must reach L2.

Misses, MSHRs and replay
------------------------

The bank never stalls after issue. Stage I issues a request only when it can reserve everything that the request
may need downstream, which is a response slot, an entry in the 16-entry replay queue and, for a FILL or an
allocate op, a write-back buffer. A FILL takes the buffer even if its victim turns out clean, and returns it at
M.

A request takes its replay entry when it issues and keeps it until its response. Entries stay in arrival order,
stage I replays the oldest entry that may issue, and a replay that misses again keeps its entry and its place.
The entry also holds the request's miss flag, which is taken from its first lookup.

A READ or WRITE that misses at M takes one of 4 MSHRs and waits in its entry. A CLEAR_LINE that misses also takes
an MSHR, but sends no fill request, and replays as the MSHR's allocate op. A later request to a line that holds
an MSHR waits behind the requests already waiting on it, so requests to one line complete in their arrival
order at the bank, while requests to other lines pass.

A miss that finds no free MSHR waits in its entry until one is freed, and then takes it. A CLEAR_LINE waits the
same way and becomes the allocate op of the MSHR that it gets. While any request waits for an MSHR, stage I takes
no new request, and every younger request that reaches C, new or replayed, goes back into the replay queue behind
it, whatever its line. The waiting requests are woken one at a time, oldest first, whenever an MSHR is free, and
replay through the pipeline to take it.

The wider rule was added so that a line evicted twice while an older request to it waits could not break the
arrival order. The pipeline model shows that order holds without it. A request waits only after it missed its line
with no MSHR of that line, and since new requests are held, only an older request to the line can bring it back,
and that request is woken first. The rule itself lets a request wait while its line is present, and that is the
only way the model reaches a line evicted twice while a request to it waits. The rule stays, since it costs only
replays. The model leaves out more sets, tiles and state bits, the flush sweep, the conditional update, response
back-pressure and a full replay queue, and its order size has READs alone and no translation faults.

A returned fill enters at I as a FILL op and installs the line at M. After a FILL or an allocate op issues,
stage I issues only fills and replays until every request waiting on that MSHR has issued, including those that
reach M up to the op's own M stage. New requests follow them.

The bank frees an MSHR at the M stage of its FILL, allocate op or faulted fill. By then the waiting requests are
marked ready to replay and new requests are held. The waiters of a faulted fill keep the error flag in their
entries, because a waiter still in flight would otherwise miss at M and start a new fill instead of getting the
flag.

A replay that misses because its line was installed and then evicted again takes an MSHR like any other miss,
for a new fill, or as a new allocate op when the replay is a CLEAR_LINE.

Write-backs and ordering
------------------------

A dirty victim waits in one of the 2 write-back buffers while the miss-address unit translates its address.
It then goes to the memory engine on the 128-bit write-back lane in two beats, low half first, and the
handshake of its last beat is its entry into the engine's write-back queue. A write-back whose translation
faults is dropped with its data, its buffer is freed and ``wb_fault`` pulses. A later fill of the line then
returns the older copy, which is that of an older write-back of the line still pending, or else L2's.

Two ordering rules hold in the bank, both by line compare against the bank's own pending write-backs:

* A fill request for a line waits until any write-back of that line pending in the bank has entered the
  engine's write-back queue or been dropped.
* A write-back waits while an older write-back of the same line is pending in the bank, and is released when
  the older one has entered the engine's queue or been dropped.

The second rule is needed because an allocating CLEAR_LINE installs a line with no fill, so the same line can be
evicted twice while the first write-back still waits for a translation. The engine's queue is a FIFO, so
write-backs of one line reach L2 in eviction order.

Translation
-----------

The bank sends ``{kind, sid, line_upper, slot}`` to its miss-address unit, where the slot is an MSHR for a fill
and a buffer for a write-back. The unit registers it, adds the surface's control base to the line index in the
43-bit ``va[47:5]`` space and sends the page number to its TLB port, with the slot and the line offset as an
opaque tag. The TLB's result is registered in the unit and comes back to the bank a cycle later as
``{slot, fault, pa}``, always accepted. No path runs from one partition to another without a flop of the top.

A fill whose translation faults sends no fill request. It issues at I as a FILL that installs nothing and takes
neither the tag slot nor a write-back buffer, and the FILL's issue rule applies. The waiting requests replay
behind it and are answered at M, in arrival order, with state 0 and the error and miss flags, and the MSHR is
then freed.

Responses
---------

The bank's 8-entry response queue drains with a ready into a 2-entry buffer at the bank's pins in the top. The
buffer's ready is a flop, and the bank's data go into its entries with no gate in front, so a response spends
one cycle there. The return crossbar then picks, for each ROP port, among the four banks' buffers and the
front end's own error register in round robin, so a port takes at most one response per cycle. Responses from
one bank to one port leave in the order in which the bank formed them.

TLB
===

The TLB partition has one lookup port per bank. Its first level is a fully associative table of 24 entries in
flops, compared on all four ports at once and replaced first in, first out. In trial synthesis the partition
mapped to 20,393 ASAP7 cells with 32 entries, 16,751 with 24 and 27,648 with 48. With 32 entries it needed an
88 um tile, so we keep 24, which synthesizes to 18,550 cells and fits the planned 76.032 um tile at 48%. The vpn is registered before the compare and the hit vector after it, and a hit
returns its result 3 cycles after the lookup handshake.

First-level misses go one at a time to the second level, 128 sets of 4 ways in four 128x64 SRAMs indexed by
``vpn[6:0]``, and a second-level lookup takes 6 cycles. Second-level misses go to the MMU, with at most four walks
outstanding, and concurrent misses to one page share one walk. Returned PTEs are taken one at a time in the order
of their walks, ahead of waiting lookups, each by a fill that reads its set as a lookup does and also takes 6
cycles. A valid PTE is installed in both levels. In the second level it takes the first invalid way of the set as its own fill
read it, else the way of a rotating 2-bit counter, which all sets share and which advances at every such install.
A faulting PTE answers every lookup waiting on that page with a fault and is not cached, so its set is left as it
was. For example, if a set holds three valid pages and walks for a faulting page and for a fourth valid page are
outstanding together, the fourth page takes the free way in either order of the two PTEs.

Each lookup port has two miss entries. Its ready falls in the cycle after a miss and rises again when both
entries are answered. A hit can pass an earlier miss, so results on one port are not in lookup order, and each
carries its lookup's tag.
After a core reset every lookup ready stays low for about 131 cycles while the second level is swept invalid.

The flush invalidates the TLB through ``inval_req``. Every lookup ready falls, pending misses and walks finish,
the first level is cleared and the 128 sets of the second level are written with zeros, which takes 129 cycles.
``inval_done`` is then high for as long as ``inval_req`` is, and falls one cycle after it.

Top units
=========

The front ends hold the match copy of the surface table, with each entry's limit (base plus size) computed when
the entry is written. Each front end compares a request against the base and the limit of all 8 entries, which
makes 64 range comparators in the four of them. A request that matches no enabled surface is answered by its
front end with the error flag and never reaches a bank.

The crossbar selects, for each bank, one of the four ports' queue heads in round robin at the west end of the spine,
beside the front ends, so only the selected request crosses the spine. The winner is loaded into the bank's 2-entry
register slice, whose head flops drive the bank's ``req_*`` pins. The bank's ``req_ready`` only enables those flops
and picks the next state of the slice's two valid flops, and the arbiter advances on the slice's own
flops, so a request that the bank refuses waits in the slice's spare entry. Requests from one port to one bank stay
in order.

The register block runs the four-phase handshake on ``reg_clk`` and holds every register in the ``clk`` domain.
Each access crosses by a synchronised request level with address and data held by the requester. The ``clk``
side performs the access in one cycle and raises an acknowledge level, which crosses back the same way. A ready
level and a restart level from the ``clk`` side also cross to the port, and the port returns its synchronised copy
of the restart level. The block takes no access while the ready level is low, and the Resets section gives how the
two are used at a core reset. The surface table is kept in two copies written by one write bus, the match fields
beside the front ends and the control bases beside the miss-address units, so no 344-bit static bus crosses the
die.

The memory-port engine at the east end holds a FIFO fill queue fed by the four banks, a 4-entry write-back queue,
the arbiter, the credit counter and a return buffer. The write-back lanes end in two pin registers, one in the spine
between the west banks (0 and 2) and one between the east banks (1 and 3). Each loads the lane of the bank whose
ready is high through one gate and passes the beat to the queue's tail in the next cycle, so only the west pin
register's outputs, and not both west lanes, cross the spine. Only one bank's ``wb_ready`` is high at a time, and it
is raised only when the queue has an entry for the line, or for two lines while it stays high across a high beat.
Every decision is made from flops, so the lane moves to another waiting bank one cycle after the owner's high beat
is seen in its pin register. A line takes 2 cycles and a change of bank one cycle more. The fill queue's input
registers and the miss-address units' request registers are empty whenever their ready is high, so they load the
bank's pins in every such cycle.

* The head of the fill queue asks the arbiter only when no write-back in the queue has its address, including
  one whose low half has entered the queue and whose high half has not. A held fill never counts as waiting.
* When fills and write-backs both wait, the arbiter sends the side that its alternation flop points at. After
  every send the flop points at the other side, whether or not that side was waiting. This holds in both
  revisions, because with a held fill counted as waiting the base arbiter stalls on the fill side just as the
  ECO arbiter does by fill priority.
* A request is sent only with a credit in hand, and L2 returns a credit for every request that it serves, fill
  or write-back.
* The return buffer holds one 256-bit line for each of the 16 fills that can be outstanding (4 banks of 4
  MSHRs). A returning fill is written into its line by ``mem_rsp_id``, and each bank's line drains to its
  128-bit fill lane in two beats.

L2 may return fills in consecutive cycles, while a lane takes two cycles per line, so without the return
buffer a burst would overrun the lanes. With one line per possible fill, a return is never refused.

A fill lane sends a beat only when it knows that the bank takes it, so its valid is high for one cycle per beat
and the bank's ``fill_data_ready`` goes only into a flop. The bank's ready stays high from an empty staging line
until the high half of a line arrives. The lane therefore sends when that flop shows the ready high and neither of
the last two beats was a high half. After the bank frees its staging line the next line starts about two cycles
later than it would with the ready used directly.

Errors
======

The block answers with the error flag in three cases, and the interface specification gives each response's
fields. A request that matches no enabled surface is answered by the front end. A reserved op, or a WRITE with a
reserved state, is answered by the bank at M without touching tags, data, valid, dirty or LRU bits and without a
miss. A fill whose translation faults answers its waiting requests as described under Translation. A faulting
write-back answers no request, because the request that evicted the line has already been answered, and only
sets the sticky ``WB_FAULT`` bit.

Flush
=====

The flush is a barrier. Writing 1 to ``CTRL.FLUSH`` sets ``FLUSH_BUSY`` in the cycle in which the write is
performed, and the flush controller then:

#. lowers every ``ropP_req_ready``,
#. waits until the front ends and the crossbar are empty,
#. raises every bank's ``flush_req`` and waits for every ``flush_done``. Each bank first lets its replay queue
   and MSHRs drain as in normal operation, then writes back every dirty line and invalidates every line, and
   reports done when the last beat of its last write-back has been accepted,
#. waits until the engine's write-back queue is empty, so every write-back has been sent on the memory port,
#. raises the TLB's ``inval_req`` and waits for ``inval_done``, which invalidates both levels once no walk is
   outstanding,
#. clears ``FLUSH_BUSY`` and raises the ROP readies again.

While the flush runs, L2 and the MMU go on serving the block, and registers can be read and written. Because the
TLB is invalidated only here, the driver must flush after changing the page mapping of a control surface.

The flush is complete once the banks and the engine's write-back queue are empty, even though L2 may still hold a
posted write-back. L2 serves one address in arrival order, so a later fill of that line returns the written
data.

A surface entry's fields can be written only while the entry is disabled. The driver's sequence to change a
surface is therefore: disable, flush, rewrite, enable. The flush in that sequence makes sure that no line,
write-back or translation of the old mapping survives.

Resets
======

``clk`` and ``reg_clk`` are asynchronous, and each has its own reset. The top synchronises ``rst_n`` on ``clk``
and ``reg_rst_n`` on ``reg_clk`` with a two-flop synchroniser and passes the synchronised core reset to the
partitions on their ``rst_n`` ports. Every flop resets synchronously, because no ASAP7 scan flop has an
asynchronous reset. No port accepts a transfer while the logic behind it is in reset, so every ready is held low
and every valid and acknowledge output is held low. The readies and valids fall at the third ``clk`` edge after
``rst_n`` falls (two synchroniser flops and the port flop). A request accepted in that window is dropped, like
everything else in flight at a core reset.

A core reset alone clears every ``clk`` flop, including the register values, the surface table, tag valid bits,
MSHRs, queues and the credit counter, which restarts at 16. The register side keeps running, but the
acknowledge and ready levels are held low. When the port sees the ready level low, it withdraws an access still
waiting by lowering its request level, and raises it again once the ready level is back. An access whose
acknowledge the port has already seen is complete and is not repeated. The read data register has no reset, so a
read acknowledged across the reset returns the value that it read. Dirty lines and requests in flight are lost.

The block raises the ready level again only once the port has seen it low and the request level is low. By then
any request that the port raised on its view of the ready level from before the reset has been withdrawn, so the
block never performs a request that the port later withdraws and raises again, and a withdrawn access is performed
exactly once after the core leaves reset. A short core reset can end before the port has seen the ready level
fall, and the block learns that the port has seen it from a four-phase restart handshake. The block waits for the
port's copy of the restart level to be low, raises the restart level, and lowers it once the copy is high. The
ready level stays low from the start of the handshake to its end, so a high copy shows that the port has sampled
the ready level low. A reset that finds the ready level high starts the handshake, which goes on while the reset
is held, and a reset that comes while the ready level is still low leaves a handshake under way or finished as it
is. Because the handshake overlaps the reset, an access pending at the reset is still acknowledged within the
bound of the interface specification.

A core reset is also a reset of both links, so L2 and the MMU drop this block's outstanding requests while
``rst_n`` is low, as the integration notes require.

A register reset alone clears only the handshake side on ``reg_clk``. The core, its registers and its traffic go
on untouched. The request level that the core sees falls, so the core completes the handshake of an access in
flight on its own and is ready for the next one.

The port-level outcome of each reset, and of an access in the first cycle after it, is in the interface
specification.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 34 28 10 14 14

   * - Use
     - Macro
     - Count
     - Size (um)
     - IR power (mW)
   * - Control lines, 4 ways of 256 bits per bank
     - ``fakeregfile_64x64``, two-port, bit write mask
     - 64
     - 8.36 x 28.0
     - 1.0
   * - Tags, one per way per bank
     - ``fakeram7_64x21``, single port
     - 16
     - 5.51 x 11.2
     - 0.5
   * - Second-level TLB, one per way
     - ``fakeram7_128x64``, single port
     - 4
     - 16.72 x 21.6
     - 1.5

Every macro has its pins on M4 on one vertical edge. Only typical views exist, so the macros carry a 10% derate,
early and late, at both corners, and their setup check is derated by 10% as well. That puts clock-to-output at
196 to 240 ps (218 ps before derate) and setup at 55 ps (50 ps). Hold is timed at 50 ps.
The regfile and 128x64 simulation models that ship with the platform are wrong or empty, so the project keeps
its own, written from their Liberty and LEF. The SRAMs, clock gates and synchronisers are used only through
their wrappers, and the tag and TLB wrappers assert that no read and write fall in one cycle.

Clocks and timing budgets
=========================

``clk`` runs at 941 ps. Setup uncertainty is 28 ps and hold uncertainty 8 ps, which leaves 913 ps for
clock-to-output, logic, wire and setup at the slow corner, with 5% OCV on cells and nets on top. An ASAP7 gate at
SS costs about 30 ps with its wire, so a stage holds about 25 to 30 gate levels, fewer where wires are long.
``reg_clk`` runs at 10 ns, asynchronous to ``clk``. The only crossings are the register block's request,
acknowledge, ready and restart levels and the port's copy of the restart level, through two-flop synchronisers,
with address, write data and read data held stable while they are sampled, and the two reset synchronisers. Each
crossing, the held address, write data and read data included, is bounded to one core period (941 ps) without
clock latency, so the synchroniser keeps nearly a whole cycle to resolve, and its hold check is dropped. The same
bound keeps the request level within one core cycle of the port's copy of the restart level, which leaves the
port at the same ``reg_clk`` edge, so the block checks the request level one cycle after it sees that copy high.

Port budgets
------------

Each top port's budget is the share of the cycle that the neighbour uses outside the block, measured from the
mean clock arrival at the port registers. What is left inside covers the pin register's setup (inputs) or its
clock-to-output (outputs) plus the wire between the pin and the register.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - Ports
     - Outside (ps)
     - Period (ps)
     - Left inside (ps)
   * - ROP, adjacent neighbour
     - 376
     - 941
     - 537
   * - MMU
     - 470
     - 941
     - 443
   * - Memory, L2 across the die
     - 518
     - 941
     - 395
   * - Register
     - 4,500
     - 10,000
     - 5,472

The tightest is the memory port. A pin register's clock-to-output is about 70 ps at SS, so 395 ps leaves over
300 ps for the wire to an east-edge pin, which is why every port is registered at its pin. ``mmu_req_ready`` has
the MMU port's 443 ps for its wire and the request buffer's hold logic.

Every input is driven by a ``BUFx4_ASAP7_75t_L``, and every top output is loaded with 10 fF. The scan ports have
100 ps outside, because the test controller is expected to register the chain ends at its pins beside the south
edge.

Every port of a partition meets a register in the top across the spine. Outside the partition such a path sees
about 60 ps of clock-to-output or 40 ps of setup at the top's register, up to 300 ps of spine wire and about 70 ps
of skew between the top's registers and the partition's tree, about 430 ps in all. We give that side 470 ps on
every partition input and output (0 ps minimum), in both modes, which leaves the partition 443 ps of the 913 ps.
Partition inputs are driven by the same buffer, and partition outputs are loaded with 4 fF. Flat timing across the
hierarchy is checked by the project's own script.

SRAM clock advance
------------------

Hold at the macro inputs is met by clocking each bank's and the TLB's SRAMs ahead of their registers, not by
thousands of hold buffers. The advance is set at the fast corner, where it is smallest, because buffer delays
there are about half of those at SS. At FF a pin register launches in about 30 ps (the LVT flop's clock-to-output
at 0.77 V), and the macro needs 50 ps of hold, 8 ps of uncertainty and our 10 ps margin. The advance at FF must
therefore be at least about 50 + 8 + 10 - 30 = 38 ps, say 40 ps, and it becomes about twice that, some 80 ps, at
SS. The clock-tree run reports the advance at both corners.

The advance costs setup on every path into a macro. At SS such a path must arrive by about 913 - 80 - 55 = 778 ps
after the register clock, which is easy for a pin register beside the pin, and is the budget that the bank ECO's
write-enable path must meet (ECO provisions). The macro outputs gain the same 80 ps, which pays for the 240 ps
clock-to-output ahead of the way select.

The top's clock tree is balanced to the partitions' internal insertion delay. The ``clk`` pin sits on the south
edge of the register tile, while the top's registers fill the spine and the partitions' clock pins face it. A
chain of BUFx16f repeaters, one every 45 um, carries the clock north through the register tile and east along
the spine to its centre, and the tree is built from there, with leaf clusters within 30 um and a repeater every
40 um of tree wire. The partitions' clock pins hang on a small tree of their own, tapped from the chain or the
register tree at the point that puts them 255 ps ahead of the mean top register at SS. Flops and clock buffers
are LVT, and SLVT is kept under 32% of cells.

Floorplan
=========

The die is 340.416 x 259.2 um (1.31:1) in two rows of tiles with a spine between them. The outline was set at
RTL freeze from the measured areas, at 48% utilization of each partition's free core (see Outlines). Widths are
multiples of 1.728 um, the common multiple of the site and every vertical track.

::

   north: mmu_ pins
   +-----------+---+--------+---+-----------+
   | u_bank0   |   | u_tlb  |   | u_bank1   |   banks MX: pin edge faces the spine
   | 124.416 x |   | 81.216 |   |           |
   | 103.68    |   | 103.68 |   |           |
   +-----------+---+--------+---+-----------+
   | front ends, crossbar | miss units | memory engine |  spine, 51.84
   +------+-----------+---+-----------+-----+
   | CSR  | u_bank2   |   | u_bank3   | mem |  banks R0
   | 36   |           |   |           | 36  |
   +------+-----------+---+-----------+-----+
   west: rop pins at the spine and west tile      east: mem_ pins at the east tile and spine
   south: csr_, clocks, resets, scan

Outlines
--------

We size each partition from its cell estimate at 48% of its free core, the area left after the macros and their
1 um keep-outs. ASAP7 cells average about 0.16 um2 in this design mix (about one cell in four is a scan flop of
0.36 um2, the rest gates of about 0.09 um2).

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 16 15 15

   * - Level
     - Outline (um)
     - Macros and keep-outs (um2)
     - Free core (um2)
     - Cells at 48%
     - Cells planned
   * - ``ccc_bank``
     - 119.232 x 103.68
     - 3,992 + 1,377
     - 7,072
     - about 21,200
     - 21,000
   * - ``ccc_tlb``
     - 76.032 x 103.68
     - 1,445 + 323
     - 6,113
     - about 18,300
     - 19,000

The estimates above sized the first outlines (119.232 and 76.032 um wide). With the scan flops in, the
floorplans of those outlines were filled to 51.4% (bank, 3,362 um2 of cells) and 51.8% (TLB, 2,994 um2), so
at RTL freeze each partition was widened by 5.184 um, three steps of 1.728 um:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - Outline at freeze (um)
     - Cells on the floorplan (um2)
     - Free core (um2)
   * - ``ccc_bank``
     - 124.416 x 103.68
     - 3,370
     - 7,059 (47.7%)
   * - ``ccc_tlb``
     - 81.216 x 103.68
     - 2,994
     - about 6,300 (47.5%)

The bank's figures are measured on its floorplan at the new outline, the TLB's cell area on its floorplan at
the old one, which the width does not change.

The top row is 124.416 + 5.184 + 81.216 + 5.184 + 124.416 = 340.416 um, and the bottom row holds banks 2 and 3
one 5.184 um channel apart, centred between the register tile and the memory tile of about 40 um each. Plain
channels are 5.184 um (three sites of 1.728 um, the limit is 8). Two rows of 103.68 um leave 51.84 um
(6 x 8.64) of the 259.2 um height for the spine, so the upper row stays on track and the die is 1.31:1. The
spine grew by one step at freeze, because the top's own logic is about four times its estimate and fills the
spine. The area outside the partitions is about 28,200 um2.

The plan gave the top 13,000 cells of its own. Synthesis maps the top's own logic to about 33,600 ASAP7 cells,
mainly because of the 64 range comparators of the surface match and the return buffer that the second review
added. With the register stages at the partition pins, the write-back queue and the surface table, the top's
synthesis at RTL freeze gave 51,566 cells, so the planned size was corrected to 52,000 at freeze, and
sign-off holds the synthesized top to 1.5 times that.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Top unit
     - Cells (ASAP7 mapping)
   * - Front ends, 4 x 2,600
     - 10,400
   * - Return buffer
     - 8,462
   * - Miss-address units, 4 x 990
     - 3,960
   * - Write-back queue
     - 3,383
   * - Surface match table
     - 1,830
   * - Return crossbar
     - 1,606
   * - Fill queue
     - 1,196
   * - Crossbar
     - 980
   * - Other units (register block, control-base table, flush control, MMU port)
     - about 1,800
   * - Total
     - about 33,600

At 0.16 um2 a cell that is about 5,400 um2, or about 11,200 um2 at 48%, so the top still fits in the area
outside the partitions, but its cells now take about half of it, much of it in the spine that carries the long
routes. The return buffer alone, with its 4,096 bits of scan flops, is about 1,900 um2 of cells, so it fills the
east tile (3,732 um2) and runs into the east end of the spine. The top's first placement and global route show
whether the spine must grow.

Bank height and mirroring
-------------------------

Banks 0 and 1 are mirrored about the x axis (MX) so that their pin edge faces the spine. A mirrored copy stays on
the row grid and on the routing tracks only if its height is a multiple of every horizontal pitch it uses: the
0.27 um standard-cell row, and the 36 nm (M2), 48 nm (M4) and 64 nm (M6) track pitches. Their least common
multiple is 8.64 um (270 = 2 x 3^3 x 5 nm, 36 = 2^2 x 3^2, 48 = 2^4 x 3 and 64 = 2^6, giving 2^6 x 3^3 x 5 = 8,640
nm), so a bank's height is a multiple of 8.64 um. 103.68 um is 12 steps and 384 rows. The TLB tile uses the same
height so that the top row lines up.

Spine
-----

The spine carries the crossbar, the return crossbar and the lanes between the banks and the memory engine, all
running east and west on M4 and M6. The cut with the most long nets is at the middle, where the west banks' lanes
meet the east banks' requests.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets across the middle of the spine
     - Count
   * - Crossbar requests to banks 1 and 3 (valid, 51 bits, ready)
     - 106
   * - Responses from banks 1 and 3 (valid, 18 bits, ready)
     - 40
   * - Fill lanes to banks 0 and 2 (128 bits, valid, ready, last, 2-bit MSHR)
     - 266
   * - Shared write-back lane of banks 0 and 2 (128 bits, 35-bit address, valid, ready, last)
     - 166
   * - Fill requests of banks 0 and 2 (37 bits, valid, ready)
     - 78
   * - Register write bus, flush and fault signals
     - about 50
   * - Total
     - about 710

A 51.84 um cut has 1,080 M4 tracks at 48 nm and 810 M6 tracks at 64 nm, about 1,890 in all, so the long nets
use under half of them before straps. With 256-bit lanes the fill and write-back lanes alone would add about 390
nets, which is why the lanes are 128 bits wide and carry a line in two beats, while the memory port stays 256 bits
wide. The spine's height is confirmed from the top's first global-route congestion map.

Inside the partitions
---------------------

Each bank's pins are on the edge facing the spine, crossbar pins toward the west, fill and write-back pins
toward the east and TLB pins in the middle. The data SRAMs are arranged by bit slice. Column k holds chunk k of
all four ways, as two facing pairs (upper and lower row) around 8 um pin channels. Only the macros' pin
registers, the way select and the C register sit beside the macros, behind a 1 um keep-out, and that region is
held to 48% on its own. The M and W line registers, the forward mux and the insert sit in the strip between the
macro block and the pin edge. The tag SRAMs sit in the middle of the bank next to the compare logic.

The TLB puts its SRAMs on its west and east edges facing in, and gives the first-level compare array its own
region at lower density. Its pins face the spine.

Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Power
=====

Partitions have a grid up to M6 with their supply pins on M6. The top adds M7 straps and an M8/M9 mesh fed from
bumps on a square grid of 50 um per rail, with the two rails offset by half a pitch. Each bump is a 16 um pad on
the nearest M9 strap of its rail and is given to sign-off as 5 points along that strap.

Static IR drop may be at most 3% per rail, 18.9 mV at 0.63 V. The drops of the levels add along the path from
bump to cell, so the budget is shared out as 0.5% (3.15 mV) in each partition and 2.5% (15.75 mV) at the top. The
top gets most of it because its mesh carries the whole block's current up to 25 um from a bump, while a
partition's current flows a short way down from its M6 pins. The SRAM estimates alone give a bank 18 mW
(16 x 1.0 + 4 x 0.5 mW), about 1.45 W/mm2 over its outline and 29 mA at 0.63 V, and the whole block 78 mW. The
logic's power comes from the workload run's activity.

The SRAM views carry internal power of their own, and a partition's sign-off adds the estimates to it, so a
bank's own run reports 134.7 mW, of which 123.6 mW is SRAM. At the top, each partition is counted with its logic
power and the SRAM estimates only: 29.1 mW for a bank and 8.8 mW for the TLB.

The top's grid is shaped by where that current enters it. A partition draws its current at the centres of its
M6 pin straps, so the top's M7 straps cross every partition every 5.4 um (0.544 um wide, one pair per pitch)
to keep those M6 paths short. M8 and M9 run at their widest, 2 um, with VDD and VSS alternating every 6.25 um.
In a study on the freeze-outline floorplan with the partitions alone drawing current (run 44), this grid dropped
10.7 mV on VDD and 12.7 mV on VSS, against 23.5 mV with M7 every 10.8 um and 1.6 um M8/M9 straps every 25 um,
and 16.8 mV with M7 every 10.8 um under the new M8/M9 straps.

Scan and test
=============

Scan is full. Every flop becomes a scan flop, and every clock gate is an ICG whose test enable is ``scan_en``.
The top gates the clocks of the return-buffer lines, both surface-table copies, the fill and write-back queue
entries and the ``mem_req_data`` register, which load rarely and hold for many cycles. It also gates the data
registers at the partitions' pins (the request slices, response buffers, write-back pin registers, fill lanes,
fill-queue input registers, miss-address registers and the MMU request buffer), so that a partition's data pin
reaches its flop through at most one gate and a partition's ready opens a clock gate instead of steering a mux.
Each partition has 4 chains on its ``scan_in[3:0]`` and ``scan_out[3:0]``, and the top has 4 of its own. At the
top pins, bank k uses ``scan_in[4k+3:4k]``, the TLB ``scan_in[19:16]`` and the top's own chains ``[23:20]``, of
which chain 23 is the ``reg_clk`` chain. No chain mixes clock domains, and none ends on a synchroniser's first
stage. The RTL declares the scan ports and ties ``scan_out`` to 0, and the flow stitches the chains by location.
The ASAP7 scan flop has only an inverted output, so a chain may invert, and the flow records the inversion of
each chain for the scan shift simulation.

The block has two modes. In ``func``, ``scan_en`` is 0. In ``shift``, ``scan_en`` is 1 and both clocks run at
10 ns. The SRAMs are not on the chains.

ECO provisions
==============

Two functional ECOs follow netlist freeze, with the outline, pins, macros, power grid and clock tree frozen. Each
adds or moves at most 2% of its level's instances, and new flops join existing clock leaves and scan chains.

The bank ECO adds the conditional update, op code 3, which writes the new state only when the stored state is
not clear and otherwise returns it with the kept flag (interface specification, op codes and outcomes). A kept
tile does not set the line dirty, and a miss is handled as for a WRITE. The base reserves the op code and the kept
flag, passes ops and flags through the top unchanged, and leaves spare cells and space in the M-stage strip.

The ECO puts the M loop and the write enable in series. Every field of the forwarded line is compared with clear,
each column picks the target tile's result with its own write mask (registered at C and one-hot for a
conditional update that hits), and that column's kept flag gates its macros' write enables, which are captured
at the end of M by macros clocked early. No field decode lies on the path, and the insert, the dirty update and
the kept flag of the response take the OR of the four columns' flags. In the base each macro's write enable is already the AND, in M, of its way select and the
op's write enable, both registered at C, so the ECO adds one term to that AND. The base keeps at least 40 ps of
slack on the M loop and on the write-enable path. Those two figures do not bound the series
path, so before RTL freeze the patched bank RTL is placed on the base floorplan and timed, and the series path,
from the M-stage line registers through decode and compare to the farthest macro's write enable with the macro
setup and clock advance counted, must keep at least 40 ps of slack at SS.

The top ECO changes the arbiter to give fills priority until the write-back queue holds three entries, and then
alternate. The base already provides the queue count, the alternation flop and the fill head's eligibility, and
leaves spare cells beside the arbiter. A fill that is held behind a write-back of its line never counts as
waiting, so fill priority cannot lock out the write-back it waits for, and the alternation flop keeps pointing at
the other side after every send.
