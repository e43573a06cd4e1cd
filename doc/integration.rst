=================
Integration notes
=================

Regulus-CCC is delivered as one hard macro, ``ccc_top``, which contains four ``ccc_bank`` partitions and one
``ccc_tlb`` partition. The GPU places one instance per ROP slice, eight in all, and each instance has its own
surface table and its own links to its ROP, the MMU and L2. The ports and their protocols are in the Regulus-CCC
interface specification. These notes cover what the GPU top must do around the block and what we hand off to it.

Outline and pins
================

The outline is 340.416 x 259.2 um. It was frozen at RTL freeze together with the pins, so both revisions have the
same outline and pin map. Every pin sits on the edge that faces its partner. Positions are measured from the
south-west corner of the block.

.. list-table::
   :header-rows: 1
   :widths: 9 40 8 8 35

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge (um)
   * - West
     - ``rop0_`` to ``rop3_``, port 0 uppermost
     - 332
     - M4
     - y = 1.0 to 154.5, beside the register tile and the spine
   * - North
     - ``mmu_``
     - 107
     - M7
     - x = 124.4 to 216.0, over the TLB and the channels beside it, each pin on an M7 track clear of the straps
   * - East
     - ``mem_``
     - 563
     - M4
     - y = 1.0 to 154.5, beside the memory tile and the spine
   * - South
     - ``csr_``, ``rst_n``, ``reg_clk``, ``reg_rst_n``, ``scan_en``, ``scan_in``, ``scan_out``
     - 135
     - M5
     - x = 1.0 to 42.2, under the register tile
   * - South
     - ``clk``
     - 1
     - M5
     - x = 167.6 to 172.8, at the foot of the channel between banks 2 and 3

The block routes its signals on M1 to M7 and covers the whole outline with its M8/M9 power mesh, so the GPU top
must not route any signal over it. The exact pin shapes are in ``ccc_top.lef``.

Clocks and port budgets
=======================

``clk`` runs at 1.0625 GHz (941 ps). ``reg_clk`` runs at 100 MHz and needs no phase relation to ``clk``. No port
runs on a divided clock. In scan shift both clocks run at 10 ns with ``scan_en`` high.

Each port's budget is the part of the cycle that the neighbour uses outside the block, as input or output delay.
It counts from the mean clock arrival at the block's registers on the port's clock, at each corner. The GPU top
must therefore bring ``clk`` to the ROP, MMU and L2 port logic balanced to the block's own insertion delay, which
``ccc_top``'s Liberty gives. In the hand-off SDC the reference is the clock pin of the register nearest that mean
(``-reference_pin``), and sign-off holds every register on a port path within 5% of the period (47 ps) of it.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Ports
     - Clock
     - Outside, max (ps)
     - Left inside (ps)
   * - ROP, adjacent neighbour
     - ``clk``
     - 376
     - 537
   * - MMU
     - ``clk``
     - 470
     - 443
   * - Memory, L2 across the die
     - ``clk``
     - 518
     - 395
   * - Register
     - ``reg_clk``
     - 4,500
     - 5,472
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk`` (chain 23 on ``reg_clk``)
     - 100
     -

The minimum outside is 0 ps on every port, so the block meets hold against a neighbour whose output changes at
the clock edge itself. Inputs are timed with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a 10 fF load.

On the routed top (sign-off run 82, base revision), the top's registers see ``clk`` 617.9 ps after the pin at SS on
average, 472.4 ps at TT and 391.0 ps at FF, and ``reg_clk`` 71.1, 54.3 and 44.6 ps after its pin. Sign-off reads
41.9 ps of clock skew at the ports against 47 ps, and a clock slew of at most 42.5 ps. These are the delays that
the GPU top balances ``clk`` to at the ROP, MMU and L2 port logic. The ECO revision's top has the same clock tree.

Partition clock advance
-----------------------

Each partition has its own clock tree, so its registers see the clock well after its ``clk`` pin. Their mean
register arrival at SS is 256.7 ps in the bank (run 45) and 258.6 ps in the TLB (run 43), read with their SPEF.
Every partition port meets a register of the top across the spine with only 470 ps outside the partition, so the
partitions' registers and the top's must see the edge at about the same time. The top's clock tree therefore
clocks each partition's ``clk`` pin 255 ps ahead of the mean arrival at the top's own registers
(``MACRO_CLOCK_ADVANCE`` in the top's flow settings). Each partition's leaf buffer taps the latest clock net within
40 um of it that is still early enough, and a chain of pad buffers makes up the rest.

We did not leave this to the tree builder, because it balanced the top's ungated registers to the partitions'
views with 100 delay buffers, and setup into the register slices at the partition pins, which are behind clock
gates, started repair at -193 ps (run 34, record "Top clock tree"). With the advance, the partitions stood 246.2
to 269.7 ps ahead of the register mean at SS in run 51, and 130 to 146 ps at FF, where the partitions' mean
register arrivals are 131.6 and 133.6 ps. The top's hold check at the partition pins counts the difference.

The advance is internal to the block. It matters to the GPU top only when the block is timed from the partition
abstracts, because their Liberty arcs count from the partitions' ``clk`` pins, which arrive early by design. The
partitions' constraints give 470 ps outside on every partition port in both modes (0 ps minimum), a
``BUFx4_ASAP7_75t_L`` driver and a 4 fF load.

Resets and the link reset rule
==============================

Each reset may be asserted asynchronously and must be held for the minimum width that the interface
specification gives (Resets), with its clock running, because every flop resets synchronously. The block
synchronises the release inside, so the GPU top needs no synchroniser of its own. The path from each reset pin to
its synchroniser is bounded to one core period inside the block and needs no timing outside. After power-up both
resets must be asserted.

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
on the chains. Shift runs at 100 MHz on both clocks with ``scan_en`` held at 1, and ``scan_en`` must be 0 in
functional mode.

The ASAP7 scan flop has only an inverted output, so the polarity of the stored bit alternates along a chain. The
flow records each level's chain order and clock with its results (``scan_chains.txt``), and pattern generation
must use that order and each flop's polarity. That record is not part of the hand-off set. The scan ports leave
only 100 ps outside the block, so the test controller must register the chain ends at its pins beside the south
edge.

Power and bumps
===============

The block runs from one supply, 0.63 V at the SS corner. Its top level has an M8/M9 mesh of 2 um straps with VDD
and VSS alternating every 6.25 um, and the GPU top feeds it from bumps on a square grid of 50 um per rail, with the
two rails offset by half a pitch. Each bump is a 16 um pad on the M9 strap of its rail nearest to its grid
column. Sign-off is given these pads, each as five points along its strap:

.. list-table::
   :header-rows: 1
   :widths: 12 38 30 20

   * - Rail
     - x of the pad centres (um)
     - y of the pad centres (um)
     - Pads
   * - VDD
     - 23.75 + 50 i, i = 0 to 6
     - 25 + 50 j, j = 0 to 4
     - 35
   * - VSS
     - 55 + 50 i, i = 0 to 6
     - 50 + 50 j, j = 0 to 4
     - 35

The pads sit on the nearest strap of their rail, which is why the two rails' columns are 31.25 um apart and not
25 um. A GPU bump map that moves a pad must keep it on a strap of its rail.

The static IR-drop limit of 3% per rail (18.9 mV at 0.63 V) is measured inside the block from its bumps, and is
split as 2.5% in ``ccc_top`` and 0.5% in each partition, since the drops of the levels add. The drop in the
package and the bumps is outside that budget. Signed off, the bank drops 0.473% on VDD and 0.459% on VSS (run 45),
and the TLB 0.204% and 0.190% (run 48). Signed off, the top drops 1.858% at worst (sign-off run 82, with the
partitions drawing only their Liberty power), within its 2.5%. Our grid study on the placed top of run 49, with an
estimate of 23.4 mW for the top's own cells, gives the top 1.574% on VDD and 1.833% on VSS, and 2.048% and 2.292%
with the partitions drawing their own power (record "Top grid study at the freeze outline").

For power, the SRAMs draw about 78 mW per instance at the specification's IR estimates. Sign-off gives 134.7 mW for
a bank (run 41, repeated by run 45) and 20.8 mW for the TLB (run 48) at the workload run's activity. Both figures
are estimates, because most of them is the internal power of typical-only SRAM views. Sign-off reports 144.3 mW for
the top (run 82), of which it attributes 125.3 mW to the partitions as their Liberty views and ``power.macro_mw``
state them, and 19.0 mW to the top's own cells; it notes that this is an estimate.

Hand-off
========

``make handoff`` copies the views of each revision from the build folder into ``build/handoff/<rev>/``, one
folder per level, and lists them in ``handoff/<rev>.manifest.tsv``, which is committed. ``REV=base`` or
``REV=eco`` picks one revision (both by default). Every level contributes the same set of files:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - File
     - Written by
     - Contents
   * - ``<level>.gds``
     - the final stage
     - Layout. The top's contains the layouts of its partitions
   * - ``<level>.v``
     - the final stage
     - Routed netlist. The top's instantiates the partitions by name
   * - ``<level>.spef``
     - the final stage
     - Parasitics of the flow's extraction, one set, as the kit has one set of rules
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - ``make handoff``
     - Constraints of the functional and the scan shift mode
   * - ``<level>.lef``
     - ``make abstract-<level>``
     - Outline, pins, and obstructions over the whole outline on every layer that the level uses
   * - ``<level>_slow.lib``, ``<level>_fast.lib``, ``<level>_typical.lib``
     - ``make abstract-<level>``
     - Timing models at SS, FF and TT

The constraints of a mode are the mode's own file read ahead of the level's shared constraints, as sign-off reads
them. Their port budgets name the register nearest the mean clock arrival, which only the routed netlist knows,
so ``make handoff`` reads them in ``sta`` on the delivered netlist and SPEF at SS and FF and writes them out with
that register as the reference pin. They need none of our scripts.

Each row of the manifest gives a file's path in the revision's folder, its size in bytes, its SHA-256 and the
run that built its level, as numbered in the run table. The run is read from the sign-off figures (a row
``<name>,run,N`` under the level's sign-off name) or given as ``RUN_<level>=N`` for one revision at a time, and
the hand-off fails when a level's run is unknown. It also fails, naming every missing file, when any view of any
level is missing, and when ``sta`` reports anything about the netlist, SPEF or SDC. It then writes no manifest.
``LEVELS=ccc_bank,ccc_tlb`` hands off the partitions alone, with the manifest beside the files instead of in
``handoff/``.

The views come from these variants of each level's build:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Revision
     - ``ccc_bank``
     - ``ccc_tlb``
     - ``ccc_top``
   * - ``base``
     - ``base``
     - ``eco``
     - ``flat``
   * - ``eco``
     - ``rev_eco``
     - ``eco``
     - ``rev_eco``

The TLB's ``eco`` variant is its repair stage on the routed database (``make eco-ccc_tlb``), from which it is
delivered in both revisions. It is not a functional ECO. The base top's ``flat`` variant is its flat-timing ECO on
the routed database (``make eco-flat-ccc_top``), which follows its repair stage (``make eco-ccc_top``); neither is
a functional ECO. In ``make signoff`` the flat-timing ECO takes its fixes from flat timing of the base bank, the
TLB's and the top's repair stages with the flow's extraction, every endpoint below 10 ps, and fixes hold by
threshold-voltage swaps of the capturing register and then of the top cells on its data path, which move no wire.
The base revision needs every level built to GDS (``make signoff``) and the top's abstract
(``make abstract-ccc_top``). The ECO revision's bank is built by ``make synth-rev-ccc_bank eco-rev-ccc_bank`` and
its abstract by ``make abstract-ccc_bank DELIVERED_VARIANT_ccc_bank=rev_eco``, the top's ECO stage by ``make
synth-rev-ccc_top eco-rev-ccc_top`` and its abstract by ``make abstract-ccc_top DELIVERED_VARIANT_ccc_top=rev_eco``.
The top's ECO stage places and routes ECO b (``flow/ccc_top/eco_arbiter.tcl``), extracts the result, and then
swaps cells on the ECO's paths to faster threshold-voltage twins of their footprint until every path through the
new cells has 15 ps of setup at SS on those parasitics (``flow/ccc_top/eco_timing.tcl``), before its final
report and GDS. A swap keeps the cell's place, pins and wires, and registers and clock cells keep their masters.

The committed manifests ``handoff/base.manifest.tsv`` and ``handoff/eco.manifest.tsv`` list the hand-off of both
revisions. ``runs/signoff.csv`` holds no run numbers, so each was written with ``RUN_<level>`` given, one revision
at a time, both from run 101 (bank, TLB and top of the present RTL). The GDS, netlists and SPEF are not committed; the manifests'
checksums identify them.

Revisions
=========

Both revisions have the same outline, pins, macros, power grid and clock tree. They differ in two functional
ECOs, each within 2% of its level's instances (specification, ECO provisions).

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Revision
     - Changes
     - Seen at the ports
   * - ``base``
     - none, the frozen RTL
     - COND_UPDATE (op 3) is answered with the error flag, and the kept flag is always 0
   * - ``eco``
     - The conditional update in ``ccc_bank`` (ECO a) and the memory-port arbiter in ``ccc_top`` (ECO b)
     - With ECO a, a COND_UPDATE writes the new state unless the stored state is clear, and otherwise returns it
       with the kept flag (interface specification, op codes). With ECO b, fills go ahead of write-backs until
       the write-back queue holds three entries, and then the two alternate. The memory-port protocol and its
       order rules do not change

A ROP of the next stepping that sends COND_UPDATE needs a block with ECO a. A base block answers it with the error
flag and changes nothing.

ECO a is placed into the routed base bank and rerouted (run 76: 373 cells added and 22 changed against a bound of
496), and its sign-off run ends in SIGNOFF PASS (record "Bank ECO stage: conditional update on the routed base
bank"). ECO b is placed into the routed base top and rerouted (run 83: 6 cells added and 7 removed against a bound
of 1,258), and its sign-off run 84, with its levels check reading the ECO bank's run 76 and the TLB's run 65, ends
in SIGNOFF PASS (record "Top ECO stage").

The top with ECO a alone
------------------------

ECO b waits for the L2 owner's approval, while the ROP's next stepping needs ECO a. Until ECO b is approved, the
block is taken with ECO a alone, which is the ECO revision's bank in the base revision's top:

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Level
     - Files
     - Taken from
   * - ``ccc_bank``
     - all nine
     - ``build/handoff/eco/ccc_bank/``, rows of ``handoff/eco.manifest.tsv``
   * - ``ccc_tlb``
     - all nine
     - ``build/handoff/base/ccc_tlb/``, the same files in both revisions
   * - ``ccc_top``
     - netlist, SPEF, both SDC files, LEF, the three Liberty files
     - ``build/handoff/base/ccc_top/``, rows of ``handoff/base.manifest.tsv``
   * - ``ccc_top``
     - layout
     - ``build/handoff/base/ccc_top/ccc_top.gds``, with its ``ccc_bank`` cell replaced by the ECO revision's
       ``ccc_bank.gds``

The bank's outline, pins and clock tree are frozen, so the ECO bank drops into the base top's placement, and the
top's netlist links it by name. The top's ports are registered in the top's own logic, so its LEF, Liberty and
constraints do not depend on the inside of the bank. The base top's layout holds the base bank's layout, which is
merged in when the top's GDS is written, so the combination's layout needs that cell replaced. No make target
writes that merge.

Timing across the hierarchy of this combination meets in every session (run 87: ``make flat-timing`` on the ECO
bank's sign-off run 76, the TLB's run 65 and the base top's run 82 under one timer, which ``make
flat-timing-eco-a`` now sets up). Setup is +2.1 ps at SS and
hold +2.0 ps at FF, in both modes, and ``make signoff`` runs it as a stage of its own.

The combination is not signed off as a whole. The ECO bank (run 76) and the base top (run 82) are each signed off
on a configuration of their own, and the base top's levels check reads the base bank's run, not the ECO bank's.
The combination now has a bench and a sign-off configuration of its own:

* ``make rev-eco-a`` applies the bank's patch alone (``eco/bank_cond_update.patch``) to a copy of the RTL in
  ``build/rev_eco_a``, beside ``make rev-eco``'s ``build/rev_eco``, and writes its design files with the bench's
  define ``CCC_ECO_A``. The reference model and the bench switch the two ECOs apart: ``CCC_ECO_A`` serves
  COND_UPDATE with its kept flag, ``CCC_ECO_B`` expects ECO b's order at the memory port, and ``CCC_REV_ECO``
  still means both, so the base and ECO revisions are tested as before.
* ``make gds-eco-a`` writes the combination's layout (``scripts/eco_a_gds.py``): the delivered base top's GDS
  with the ECO bank's cell in place of the base bank's. The kit's cells that both files hold are shared, the
  bank's other cells come from the ECO bank's GDS, and the script stops if the new cell's extent differs from the
  old one's.
* ``signoff/ccc_top.rev_eco_a.toml`` judges the base top's netlist and database, from the delivered ``flat``
  variant as the base revision reads them, that layout, the ECO bank's views, RTL and report, and the design
  files of ``make rev-eco-a``::

     make gds-eco-a
     signoff run signoff/ccc_top.toml -D rev=eco_a -D bank_variant=rev_eco -D bank_rtl=build/rev_eco_a/rtl/bank \
       -D bank_report=build/signoff/ccc_bank-eco/report.json --out build/signoff/ccc_top-eco-a

The bench ran on the RTL in Verilator, built as sign-off's bench check builds it and run one run at a time. Its
twelve runs pass on the combination (the base top's RTL with the ECO bank's), and on the base and ECO revisions,
where each run prints the same lines as with the bench before the split. On the combination, COND_UPDATE is
served (test=cond_update, test=random) and the memory port keeps the base order (test=misses prints what the base
revision's prints). Each define tests its own ECO: the base bench fails test=cond_update on the combination's
RTL, and the bench with ``CCC_ECO_A`` fails test=misses in its arbiter cases on the ECO revision's RTL. The
configuration was read by ``signoff validate`` only, on a copy of ``signoff/ccc_top.toml`` with those variables
set, since validate takes no ``-D``.

The combination's sign-off run has not been run whole, and ``make signoff`` has no stage for it. Run 91 started
it on run 89's base top, ECO bank and the layout of ``make gds-eco-a``, and was stopped after 26 minutes, when
the machine ran short of memory beside run 89's last stages. By then lock, design, size, placement, grid,
structure, equiv and crossings had passed, and no check had failed. It needs the routed
databases of a rebuild: the base top's ``flat`` variant, the ECO bank's ``rev_eco`` database and views, and the
ECO bank's passing report in ``build/signoff/ccc_bank-eco``. The layout script was run on small layouts made for
it, where it shared the common cells, replaced the bank's own and stopped on a bank of another extent. The levels
check finds the ECO bank's run by its GDS, but compares RTL only under the same paths, so it does not compare the
bank's RTL in ``build/rev_eco_a`` with the run's in ``build/rev_eco``. The two are the same patch on the same
frozen RTL, and equal.

What the GPU top provides
=========================

* ``clk`` at 1.0625 GHz, balanced to the block's insertion delay, and ``reg_clk`` at 100 MHz.
* ``rst_n`` and ``reg_rst_n`` with their minimum widths, and L2 and MMU port logic that follows the link reset
  rule.
* Neighbours that meet the port budgets and the protocols of the interface specification, driving each input
  at least as strongly as a ``BUFx4_ASAP7_75t_L`` and loading each output with at most 10 fF.
* ``scan_en`` held at 0 in functional mode, and a scan controller that shifts at 100 MHz and registers the chain
  ends beside the south edge.
* Power bumps on a 50 um grid per rail over the block, each pad on a strap of its rail as above, and no signal
  routing over the block.
* A ROP stepping that matches the revision: COND_UPDATE only with ECO a.
