=================
Integration notes
=================

Regulus-CCC is delivered as one hard macro, ``ccc_top``, with the four ``ccc_bank`` partitions and the ``ccc_tlb``
partition inside it. The GPU places one instance per ROP slice, eight in all, and each instance has its own
surface table and its own links to its ROP, the MMU and L2. The ports and their protocols are in the Regulus-CCC
interface specification. These notes cover what the GPU top must do around the block.

Outline and pins
================

The outline is 340.416 x 259.2 um, set at RTL freeze. Pins are on the edge that faces their partner.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Edge
     - Ports
     - Placed
   * - West
     - ``rop0_`` to ``rop3_``
     - at the spine and the west end tile
   * - North
     - ``mmu_``
     - above the TLB
   * - East
     - ``mem_``
     - at the east end tile and the spine
   * - South
     - ``csr_``, ``clk``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - along the south edge

The block routes signals on M1 to M7 and its power mesh on M8 and M9, so the GPU top routes no signal over it.
The pin layers and exact positions are in the block's LEF.

Clocks
======

``clk`` is 1.0625 GHz (941 ps) and must reach the ROP, the MMU and L2 port logic balanced to the block's own
clock-pin insertion delay, which the Liberty view gives. Each port's budget in the interface specification is the
neighbour's share of the cycle, measured from the mean clock arrival at the block's port registers, so the
neighbour must meet it against that arrival. ``reg_clk`` is 100 MHz and needs no phase relation to ``clk``. No
port runs on a divided clock.

In scan shift both clocks run at 10 ns with ``scan_en`` high.

Resets and the link reset rule
==============================

Each reset may be asserted asynchronously and must be held for the minimum width that the interface
specification gives, with its clock running, because every flop resets synchronously. The block synchronises the
release inside, so the GPU top needs no synchroniser of its own for them. After power-up both resets must be
asserted.

A core reset is also a reset of the block's links to L2 and the MMU. The block cannot refuse a late credit, fill
or PTE, and it restarts its credit count, so the partners must forget this block's traffic:

* While ``rst_n`` is low, L2 must ignore every request from this block, drop every request of it that is
  outstanding, and return no credit or fill for them. The block's valids fall only at the third ``clk`` edge
  after ``rst_n`` falls (two synchroniser flops and the port flop), and a request that it sends before then must
  be dropped too. When ``rst_n`` rises, L2 must take the block to hold 16 credits again.
* While ``rst_n`` is low, the MMU must ignore and drop this block's walk requests and return no PTE for them.
  When ``rst_n`` rises, no walk is outstanding.
* The ROP gets no response for a request in flight at a core reset and must forget those tags.

Where L2 or the MMU cannot drop one requester's traffic, its port logic for this block must be reset by the same
``rst_n``. A register-port reset alone touches neither link.

Link partners
=============

L2 must return one credit for every request that it serves, fill or write-back, and every credit exactly once. It
must return every fill exactly once with its id, at most one per cycle, and serve the requests to one address in
their arrival order. It may return fills in any order and in consecutive cycles. Write-backs are posted and need
no response.

The MMU must return PTEs in request order, one for each walk, and may stall requests with ``mmu_req_ready``. The
block never has more than four walks outstanding.

Each ROP must take every response in the cycle in which it is given, hold a request until it is accepted, and
match responses by tag, since responses to different lines come back in any order.

Software
========

The GPU driver programs the surface table through the register port. After a core reset every surface is
disabled, and every request is answered with the error flag until the driver enables one.

* To change a surface, the driver disables it, starts a flush, waits until FLUSH_BUSY reads 0, rewrites the
  entry and enables it. A write to a field of an enabled entry is ignored and sets SURFACE_WRITE_IGNORED.
* The block keeps translations until a flush, so the driver must flush after changing the page mapping of a
  control surface.
* Enabled surfaces must not share control lines, and no two control pages may map to one physical page.
* The block is not coherent with other agents. Before another agent reads or writes a control surface in
  memory, the driver flushes, so that every dirty line has reached L2 and no stale line stays cached.
* WB_FAULT means that a dirty line was lost because its control page faulted. The control surface is then
  stale in memory.

Scan
====

The block has 24 chains, scan-in ``scan_in[23:0]`` and scan-out ``scan_out[23:0]``. Chains 0 to 15 run through
the banks (bank k on 4k to 4k+3), 16 to 19 through the TLB and 20 to 23 through the top's own logic. Chain 23 is
on ``reg_clk`` and the others are on ``clk``. Every clock gate's test enable is ``scan_en``, and the SRAMs are not
on the chains. The ASAP7 scan flop has only an inverted output, so a chain may invert. The flow records the
inversion of each chain, and pattern generation must take it into account. ``scan_en`` must be 0 in functional
mode. The scan ports leave only 100 ps outside the block, so the test controller must register the chain ends at
its pins beside the south edge.

Power
=====

The block's top has an M8/M9 mesh, which the GPU top feeds from bumps on a square grid of 50 um per rail, with the
two rails offset by half a pitch. Each bump is a 16 um pad on the nearest M9 strap of its rail.
The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is measured inside the block from its bumps, split as
2.5% in ``ccc_top`` and 0.5% in each partition. The drop in the package and bumps is outside that budget. The
SRAMs alone draw about 78 mW per instance, an estimate for IR analysis. The logic's power is taken from the
workload run's activity.

Hand-off
========

For both the base and the ECO revision, make builds the hand-off views of ``ccc_top``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of the whole block, partitions included
   * - LEF
     - Abstract with the outline, pins, routing blockages and power pins
   * - Liberty
     - Timing at the slow and the fast corner, one file each
   * - Netlist
     - Verilog of the top and of each partition
   * - SPEF
     - Parasitics of the top and of each partition
   * - SDC
     - Constraints of the ``func`` and ``shift`` modes

The partition abstracts (LEF and Liberty of ``ccc_bank`` and ``ccc_tlb``, written one corner at a time) are
delivered as well, for hierarchical timing at the GPU top.

What the GPU top provides
=========================

* ``clk`` at 1.0625 GHz, balanced to the block's insertion delay, and ``reg_clk`` at 100 MHz.
* ``rst_n`` and ``reg_rst_n`` with their minimum widths, and L2 and MMU port logic that follows the link reset
  rule.
* Neighbours that meet the port budgets and the protocols of the interface specification, driving each input
  at least as strongly as a ``BUFx4_ASAP7_75t_L`` and loading each output with at most 10 fF.
* ``scan_en`` held at 0 in functional mode, and a scan controller that shifts at 100 MHz.
* Power bumps on a 50 um grid per rail over the block, placed as above, and no signal routing over it.
