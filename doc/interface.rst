=====================
Regulus-CCC interface
=====================

Regulus-CCC is seen through four ROP ports, a walk port to the GPU MMU, a credit-based memory port to L2 and a
register port, with two clocks, two resets and scan. Everything except the register port runs on ``clk``, and the
register port runs on ``reg_clk``. Every functional port is registered at its pin, so each input is sampled and
each output is driven by a flop in the block. The one exception is ``mmu_req_ready``, which acts on the block's
walk request in the cycle in which it arrives.

Ports
=====

The budget is the part of the clock period that the neighbour takes outside the block (input or output delay),
measured from the mean clock arrival at the port registers.

Clocks, resets and scan
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 6 7 11 16 44

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - in
     - 1
     - 
     - 941 ps period
     - Core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - 
     - Core reset, active low, synchronised inside on ``clk``
   * - ``reg_clk``
     - in
     - 1
     - 
     - 10 ns period
     - Register clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - 
     - Register-port reset, active low, synchronised inside on ``reg_clk``
   * - ``scan_en``
     - in
     - 1
     - 
     - static
     - 0 in functional mode, 1 while shifting
   * - ``scan_in``
     - in
     - 24
     - both
     - 100 ps
     - Chain inputs. Bank k uses ``[4k+3:4k]``, the TLB ``[19:16]``, the top ``[23:20]`` (chain 23 on ``reg_clk``)
   * - ``scan_out``
     - out
     - 24
     - both
     - 100 ps
     - Chain outputs, numbered as ``scan_in``

ROP ports
---------

There are four ROP ports, P = 0 to 3, each with the following signals. Budget 376 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ropP_req_valid``
     - in
     - 1
     - clk
     - A request is offered
   * - ``ropP_req_ready``
     - out
     - 1
     - clk
     - The block can take a request. Driven by a flop. Low during reset and during a flush
   * - ``ropP_req_data``
     - in
     - 64
     - clk
     - Request, format below
   * - ``ropP_rsp_valid``
     - out
     - 1
     - clk
     - High for one cycle per response. There is no ready, so the ROP must take every response
   * - ``ropP_rsp_data``
     - out
     - 16
     - clk
     - Response, format below, valid while ``ropP_rsp_valid`` is high

MMU port
--------

Budget 470 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mmu_req_valid``
     - out
     - 1
     - clk
     - A walk request is offered
   * - ``mmu_req_ready``
     - in
     - 1
     - clk
     - The MMU can take a walk request. Not registered at the pin, it goes straight to the hold logic of the
       block's walk request register
   * - ``mmu_req_data``
     - out
     - 40
     - clk
     - ``{slot[3:0], vpn[35:0]}``
   * - ``mmu_rsp_valid``
     - in
     - 1
     - clk
     - High for one cycle per PTE, always accepted
   * - ``mmu_rsp_data``
     - in
     - 64
     - clk
     - PTE, format below

Memory port
-----------

Budget 518 ps.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``mem_req_valid``
     - out
     - 1
     - clk
     - High for one cycle per request. There is no ready, a request is sent only with a credit
   * - ``mem_req_write``
     - out
     - 1
     - clk
     - 1 for a write-back, 0 for a fill
   * - ``mem_req_addr``
     - out
     - 35
     - clk
     - Physical line address ``pa[39:5]``
   * - ``mem_req_id``
     - out
     - 6
     - clk
     - ``{bank[1:0], 2'b00, mshr[1:0]}`` for a fill, 0 for a write-back
   * - ``mem_req_data``
     - out
     - 256
     - clk
     - The line for a write-back, not defined for a fill
   * - ``mem_credit``
     - in
     - 1
     - clk
     - Returns one credit in each cycle in which it is high
   * - ``mem_rsp_valid``
     - in
     - 1
     - clk
     - High for one cycle per returned fill, always accepted
   * - ``mem_rsp_id``
     - in
     - 6
     - clk
     - The fill's ``mem_req_id``, unchanged (``{bank[1:0], mshr[3:0]}`` with ``mshr[3:2]`` = 0)
   * - ``mem_rsp_data``
     - in
     - 256
     - clk
     - The line

Register port
-------------

Budget 4.5 ns on ``reg_clk``.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 8 57

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``csr_req``
     - in
     - 1
     - reg_clk
     - Request level of the four-phase handshake
   * - ``csr_write``
     - in
     - 1
     - reg_clk
     - 1 for a write, 0 for a read, held while ``csr_req`` is high
   * - ``csr_addr``
     - in
     - 16
     - reg_clk
     - Byte address, held while ``csr_req`` is high
   * - ``csr_wdata``
     - in
     - 32
     - reg_clk
     - Write data, held while ``csr_req`` is high
   * - ``csr_ack``
     - out
     - 1
     - reg_clk
     - Acknowledge level, driven by a flop
   * - ``csr_rdata``
     - out
     - 32
     - reg_clk
     - Read data, driven by a flop, stable while ``csr_ack`` is high. Not defined for a write

ROP requests and responses
==========================

Handshake
---------

A request is transferred on a rising edge of ``clk`` at which ``ropP_req_valid`` and ``ropP_req_ready`` are both
high. Once the ROP raises valid, it holds valid and data unchanged until the transfer. Ready does not depend on
valid in the same cycle. A port takes at most one request per cycle and gives at most one response per cycle.

A request that hits and meets no contention is answered within 10 cycles, counted from the clock edge of its
handshake to the edge at which ``ropP_rsp_valid`` is first seen high. Each bank takes one lookup per cycle, so
when each of the four ports sends hits to its own bank, every port has a request accepted in every cycle,
back-to-back WRITEs to one line included.

Formats
-------

.. list-table:: Request, ``ropP_req_data[63:0]``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 63:56
     - tag
     - Returned unchanged in the response. The block does not check that tags are unique
   * - 55:52
     - state
     - New state for a WRITE. Ignored by READ and CLEAR_LINE
   * - 51:48
     - op
     - Op code
   * - 47:0
     - va
     - Virtual address of the tile. ``va[7:0]`` is ignored

.. list-table:: Response, ``ropP_rsp_data[15:0]``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 15:8
     - tag
     - The request's tag
   * - 7:4
     - state
     - Returned state, 0 whenever the error flag is set
   * - 3:0
     - flags
     - Bit 0 error, bit 1 miss, bit 2 kept, bit 3 spare

.. list-table:: Op codes
   :header-rows: 1
   :widths: 12 22 66

   * - Code
     - Op
     - Effect and returned state
   * - 0
     - READ
     - Returns the stored state of the tile. Changes nothing
   * - 1
     - WRITE
     - Stores the new state and returns the old one
   * - 2
     - CLEAR_LINE
     - Makes all 64 tiles of the line clear and returns the old state of the addressed tile. It returns 0 when
       it allocates the line without a fill, even if its first lookup found the line present
   * - 3
     - COND_UPDATE
     - Reserved for the conditional update. Error flag in the base revision
   * - 4 to 15
     - reserved
     - Error flag

.. list-table:: State codes
   :header-rows: 1
   :widths: 15 85

   * - Code
     - State
   * - 0
     - CLEAR
   * - 1
     - compressed 2:1
   * - 2
     - compressed 4:1
   * - 3
     - compressed 8:1
   * - 4
     - UNCOMPRESSED
   * - 5 to 15
     - reserved. A WRITE with a reserved state gets the error flag and changes nothing

The block stores only codes 0 to 4, but it never checks lines that come from L2. A READ of a line filled from
memory returns whatever code L2 holds for the tile, reserved codes included.

.. list-table:: Flags
   :header-rows: 1
   :widths: 12 14 74

   * - Bit
     - Flag
     - Set when
   * - 0
     - error
     - The request was refused, as in the table of outcomes below
   * - 1
     - miss
     - The request found its line absent at its first lookup in the bank. A replay keeps the flag of the
       first lookup
   * - 2
     - kept
     - 0 in the base revision. In the ECO revision, a COND_UPDATE found the tile clear and kept it
   * - 3
     - spare
     - Always 0

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 38 12 14 36

   * - Request
     - State
     - Flags
     - Effect
   * - READ, WRITE or CLEAR_LINE that is served
     - as above
     - miss as found
     - as above
   * - WRITE with state 5 to 15
     - 0
     - error
     - none
   * - Op 3 to 15 (base revision)
     - 0
     - error
     - none
   * - No enabled surface matches ``va``
     - 0
     - error
     - none, no bank is reached
   * - Translation of the line's fill faulted
     - 0
     - error, miss
     - none, the line stays absent

A refused request changes no tile, no line and no replacement order, and allocates nothing. In the ECO revision a
COND_UPDATE with state 0 to 4 writes the new state and returns the old one when the stored state is not clear.
When it is clear, it returns 0 with the kept flag and changes nothing. With a reserved state it is refused like a
WRITE.

The miss flag
-------------

A line is absent when it is not installed in its bank, including while its fill or allocation is still pending.
A testbench can predict the flag in two cases. A READ, WRITE, CLEAR_LINE or (ECO revision) COND_UPDATE that is the
first request to its line since the last flush or core reset, with no other request to that line accepted before
its response, misses. A line is touched by such a request when it is answered without the error flag. A request to
a line that an earlier READ, WRITE, CLEAR_LINE or (ECO revision) COND_UPDATE has touched since then, after that request's
response, hits as long as at most four distinct lines of its set (lines with equal ``line[7:0]``) have been
touched since the last flush or core reset, because a bank evicts a line only from a full set. In every other
case either value is correct.

Addressing
==========

The surface table has 8 entries, each with an enable, a base (``va[47:14]``, 34 bits), a size in lines (26 bits)
and a control base (``va[47:5]``, 43 bits). Entry i matches a request when it is enabled and
base <= ``va[47:14]`` < base + size, where the sum is formed in 35 bits and does not wrap. The lowest matching
entry gives the surface id ``sid`` = i. Then:

* ``line = va[47:14] - base`` (26 bits), and ``tile = va[13:8]``.
* The control line's virtual address is ``va[47:5]`` = control base + line, modulo 2^43. Its page number
  ``vpn[35:0]`` is that sum's bits ``[42:7]`` and its offset in the page is bits ``[6:0]``.
* The physical address is ``pa[39:0]`` = ``{ppn[27:0], va[11:0]}`` of that control address, and the memory port
  carries ``pa[39:5]`` = ``{ppn, offset}``.

In a 256-bit control line, tile t holds its state in bits ``[4t+3:4t]``.

Example. Entry 2 is enabled with base 0x40000 (surface at va 0x1_0000_0000), size 0x1000 lines and control base
0x1000_0000 (control surface at va 0x2_0000_0000). A READ of va 0x1_0012_3456 gives ``va[47:14]`` = 0x40048, so
entry 2 matches with line 0x48 and tile 0x34 (52). The control line is at ``va[47:5]`` = 0x1000_0048, so the
walk asks for vpn 0x20_0000 and the offset is 0x48. If the PTE gives ppn 0x012_3456, the fill is sent with
``mem_req_addr`` = 0x91A_2B48 (pa 0x1_2345_6900), and the tile's state is in bits [211:208] of the returned line.

MMU protocol
============

A walk request is transferred on a rising edge of ``clk`` at which ``mmu_req_valid`` and ``mmu_req_ready`` are
both high, and the block holds valid and data until then. The request is ``{slot[3:0], vpn[35:0]}``, where the
slot is the TLB's walk slot (0 to 3) and may be ignored by the MMU. At most four walks are outstanding, counted
from the request's transfer to its PTE.

PTEs return in request order, one per request, each as one cycle of ``mmu_rsp_valid`` with any latency. The
block always accepts them.

.. list-table:: PTE, ``mmu_rsp_data[63:0]``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 0
     - valid
     - 0 is a translation fault
   * - 39:12
     - ppn
     - Physical page number
   * - others
     - 
     - Ignored

The block shares one walk among concurrent misses to one page. A faulting page is not remembered, so the block
may ask for it again. Translations are kept until a flush or core reset, so the GPU driver must flush after
changing the mapping of a control surface.

Memory-port protocol
====================

Credits. The block holds 16 credits after a core reset. Every request, fill or write-back, takes one, and a
request is sent only with a credit in hand. Each cycle in which ``mem_credit`` is high returns one. L2 returns
every credit exactly once, and never more than it was given. Credits are independent of fill data, so a credit
may return before or after the data of the same fill.

Requests. ``mem_req_valid`` is high for one cycle per request, at most one per cycle. A write-back
(``mem_req_write`` = 1) carries the whole line in ``mem_req_data``, has id 0 and is posted, with no response. A
fill (``mem_req_write`` = 0) has id ``{bank[1:0], 2'b00, mshr[1:0]}``, and no two outstanding fills share an id,
so at most 16 fills are outstanding.

Fill data. L2 returns each fill exactly once, as one cycle of ``mem_rsp_valid`` with the fill's id and the line,
in any order and at any time, at most one per cycle. The block always accepts it, back-to-back returns included.
A return with an id that has no outstanding fill is a protocol error, and the block's behaviour is then not
defined.

Order. L2 must serve requests to one address in their arrival order, so a fill sent after a write-back of the
same line returns the written data. The block guarantees that a fill of a line is never sent before a write-back
of that line that was formed before the miss, and that write-backs of one line are sent in the order in which the
line was evicted. Requests to different lines may be sent and served in any order. A write-back whose
translation faults is never sent, and its data is lost (Where requests meet).

Register port
=============

Handshake
---------

The requester drives ``csr_write``, ``csr_addr`` and ``csr_wdata`` at the same ``reg_clk`` edge as it raises
``csr_req``, or earlier, and holds them until ``csr_ack`` is high. The block performs the access and raises
``csr_ack``, with ``csr_rdata`` stable while ``csr_ack`` is high. The requester then lowers ``csr_req``, and the
block lowers ``csr_ack``. The requester raises ``csr_req`` again only after ``csr_ack`` is low.

With both domains out of reset, ``csr_ack`` rises within 8 ``reg_clk`` cycles of ``csr_req`` being sampled high,
and falls within 8 cycles of ``csr_req`` being sampled low. For a request that is still high when a core reset
ends, the count starts at the first edge at which ``rst_n`` is sampled high. ``csr_ack`` is low during a reset of
either domain from the fourth ``reg_clk`` edge after ``reg_rst_n`` falls, or the fifth after ``rst_n`` falls. Before
then, at a core reset, it can still rise for an access that the core performed before its reset took effect. Apart
from those first edges of a reset, ``csr_ack`` falls only after ``csr_req`` has been sampled low.

Register map
------------

Registers are 32 bits at byte addresses. Every register resets to 0 on a core reset and keeps its value through a
register-port reset. Bits not listed read 0 and ignore writes. An address not listed, including one with
``csr_addr[1:0]`` not 0, reads 0 and ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 16 20 10 10 44

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - CTRL
     - W
     - 0
     - bit 0 FLUSH: writing 1 starts a flush, ignored while one is busy. Reads 0
   * - 0x0004
     - STATUS
     - R, W1C
     - 0
     - bit 0 FLUSH_BUSY (read only), bit 1 SURFACE_WRITE_IGNORED (sticky, write 1 to clear), bit 2 WB_FAULT
       (sticky, write 1 to clear)
   * - 0x0100 + 0x20 i
     - SURF_EN(i)
     - RW
     - 0
     - bit 0 enable
   * - 0x0104 + 0x20 i
     - SURF_BASE_LO(i)
     - RW
     - 0
     - bits 31:0 = base ``va[45:14]``
   * - 0x0108 + 0x20 i
     - SURF_BASE_HI(i)
     - RW
     - 0
     - bits 1:0 = base ``va[47:46]``
   * - 0x010C + 0x20 i
     - SURF_SIZE(i)
     - RW
     - 0
     - bits 25:0 = size in lines
   * - 0x0110 + 0x20 i
     - SURF_CBASE_LO(i)
     - RW
     - 0
     - bits 31:0 = control base ``va[36:5]``
   * - 0x0114 + 0x20 i
     - SURF_CBASE_HI(i)
     - RW
     - 0
     - bits 10:0 = control base ``va[47:37]``

Here i is the entry, 0 to 7. A write to SURF_BASE_LO, SURF_BASE_HI, SURF_SIZE, SURF_CBASE_LO or SURF_CBASE_HI of
an enabled entry is ignored and sets SURFACE_WRITE_IGNORED. A write to SURF_EN always takes effect. An entry with
size 0 matches nothing. FLUSH_BUSY is set before the acknowledge of the CTRL write that starts the flush, so once
that ``csr_ack`` has risen, a read of FLUSH_BUSY = 0 means that the flush is complete. A write-back fault sets
WB_FAULT whether or not a flush is running.

Where requests meet
===================

Requests take effect on a line in the order in which they reach its bank. Requests from one port to one line
reach the bank in the port's order. Responses to one port for one line come back in request order, except those
with the error flag. Every other order of responses is free, and the ROP matches responses by tag.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - The same tile, or the same line, from two ports in one cycle
     - Both take effect, one after the other, in an order chosen by the bank's round-robin arbiter. The order is
       free, and each response is consistent with it (a READ sees the WRITE or not, and of two WRITEs the second
       returns the first's new state)
   * - Back-to-back requests to one tile or line, from one port
     - In the port's order, each seeing the effect of the one before, with no lost update
   * - A request to a line with a fill or allocation pending
     - It waits behind the requests already waiting on that line and takes effect after the line is installed,
       in arrival order. Its miss flag is set. Requests to other lines pass it
   * - More missing lines in one bank than its 4 MSHRs
     - The extra misses wait for an MSHR, and the bank takes no new request meanwhile. No request is lost, and
       the ports may see ready low for longer
   * - A fill against a write-back of the same line
     - The write-back is sent on the memory port first, so the fill returns the written data
   * - Two write-backs of the same line
     - Sent in eviction order, so L2 ends with the newer line
   * - A fill whose translation faults
     - Every request waiting on that line is answered with error and miss, in arrival order, and nothing
       changes. The next request to the line starts a new miss and a new walk
   * - A write-back whose translation faults
     - The line's data is lost and STATUS.WB_FAULT is set, which is the only sign of it. No response is
       affected. A later miss of the line returns the older copy, from an older write-back of it still pending
       or else from L2
   * - A flush against traffic
     - Every ``ropP_req_ready`` falls. By the time FLUSH_BUSY reads 0, every request accepted before its port's
       ready fell is answered, and every line that it changed has been sent to L2 as a write-back, which L2
       serves ahead of any later fill of the line. No request is accepted while the flush is busy. After it,
       every line and translation is absent, so the first request to each line misses
   * - A CTRL.FLUSH write while a flush is busy
     - Ignored
   * - Surface writes against traffic
     - A request takes the table as it stands in the cycle after its handshake, and a later write never changes
       its mapping. A write therefore affects every request accepted after its ``csr_ack`` rose and none
       accepted before its ``csr_req`` rose, and a request in between sees either the old or the new table.
       Requests already accepted to an entry that is then disabled complete with the old mapping
   * - A surface entry rewritten before a flush that started after it was disabled has ended (FLUSH_BUSY reads 0)
     - Not supported. Lines, write-backs and translations of the old mapping may then be used for the new one.
       The driver's sequence is disable, flush, rewrite, enable
   * - Two enabled surfaces whose control ranges overlap, or two control pages on one physical page
     - Not supported. The results for the shared lines are not defined
   * - Register access during a flush
     - Served normally. Only entries to which that rule allows a rewrite can be rewritten during a flush

Resets
======

Each reset may be asserted at any time, asynchronously. ``rst_n`` must be held low for at least 16 ``clk``
cycles and ``reg_rst_n`` for at least 4 ``reg_clk`` cycles, with the clock running. The block synchronises each
release on its own clock. While a domain is in reset, no port behind it accepts a transfer. Every ready and every
valid output is low, and ``csr_ack`` is low. The readies and valids on ``clk`` fall at the third ``clk`` edge
after ``rst_n`` falls, and a request accepted before then is dropped like every request in flight.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Core reset (``rst_n``) alone
     - Every register returns to 0, so every surface is disabled and FLUSH_BUSY is 0. Cached lines, dirty data,
       translations and requests in flight are dropped, and no response is given for a request in flight. The
       credit count restarts at 16. L2 and the MMU must drop this block's outstanding requests while ``rst_n``
       is low and return no credit, fill or PTE for them (integration notes)
   * - Register access in flight at a core reset
     - If ``csr_ack`` has risen by the fourth ``reg_clk`` edge after ``rst_n`` falls, the access is complete, and a
       read returns the value that it read. Otherwise it is performed once after the core leaves reset, on the
       reset values, and then acknowledged
   * - Register-port reset (``reg_rst_n``) alone
     - ``csr_ack`` falls. The core, its registers and its traffic go on unchanged. An access in flight is either
       performed whole or not at all
   * - Both resets together
     - As a core reset, with the register port starting idle
   * - ROP request in the first cycle after a core reset
     - Ready rises within 8 ``clk`` cycles of the first edge at which ``rst_n`` is sampled high, and the held
       request is then taken. With every surface disabled after the reset, it is answered with the error flag
   * - Register access in the first ``reg_clk`` cycle after a reset of either domain
     - Served normally, within the handshake bound above once both domains are out of reset
   * - L2 and MMU traffic after a core reset
     - The block starts with 16 credits and no walk outstanding, and sends its first fill or walk only after a
       request misses. For about 131 ``clk`` cycles after the reset the TLB clears its second level, so a miss
       in that time waits longer for its walk
