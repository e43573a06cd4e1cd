Top: flat-timing ECO (run 71)
=============================

What flat timing showed on run 67
---------------------------------

Run 67's top (its ECO stage, delivered as the ``eco`` variant) passed every item of its sign-off run except
``record``, which failed only because the pending row for the first passing run was still listed: setup +7.6 ps at
SS and hold +4.5 ps at FF, both modes, on the partitions' Liberty views. ``make flat-timing`` on the same layout,
with the bank of run 64 and the TLB of run 65 read as their own netlists and parasitics, missed:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS, functional
     - -10.9 (29 endpoints)
     - -1.2 (1 endpoint)
   * - SS, shift
     - +752.1
     - -1.2 (1 endpoint)
   * - FF, functional
     - +211.5
     - -12.4 (10 endpoints)
   * - FF, shift
     - +843.3
     - -12.4 (10 endpoints)

Every setup miss starts at ``u_core_reset_sync/sync_out`` and ends at a state flop of ``u_bank1``
(``u_state/valid[16][3]`` worst). The top's part of the path is the synchroniser's flop (108.8 ps into 8.2 fF),
``u_core_reset_sync/_3_`` (INVx13) and three placement buffers (``place7561``, ``place7560``, ``place7558``, 89.0,
67.2 and 95.5 ps), all LVT. Every hold miss is a top register fed from a partition's output pin:
``u_mmu_port/spare_data[11]`` from the TLB (-12.4 ps), nine bits of ``u_mem_engine/u_fill_queue/input_request``
from the MSHRs of banks 1 and 3 (-3.3 to -0.2 ps) and two bits of the miss address units' ``xlate_rsp_data`` from
the TLB (-3.2 and -0.1 ps).

Why the top did not see them
----------------------------

The top is timed against each partition's Liberty view, written by ``write_timing_model`` on the routed partition,
one corner a session. A view gives the partition's clock tree as one delay inside each arc, while flat timing
applies the constraints' 5% early and late derates to that tree, about 12 ps each way on 250 ps. The view's
clock-to-output at FF is therefore longer than flat timing's early launch, so hold at the top reads too good, and
its setup arcs do not take the capture clock early, so setup reads too good. On ``spare_data[11]`` the top read
+15.4 ps of hold where flat timing reads -12.4 ps, a gap of 27.8 ps (the stage's report below); the TLB's view gives
208.6 to 214.2 ps from clock to ``mmu_req_data[11]`` at FF over 1.4 to 5.8 fF, where flat timing reads 196.8 ps
from the TLB's clock pin to the register's data pin. Run 67's ECO stage had repaired the top to 15 ps against the
views for this reason, and the misses remained.

The stage
---------

``make eco-flat-ccc_top`` (``flow/ccc_top/flat_fix.tcl``) starts from the ``eco`` variant's routed database and
writes the ``flat`` variant, from which the top is now delivered. It reads the committed fix list
``flow/ccc_top/flat_fixes.tsv``, which ``make flat-fixes`` writes from the ``fixes.tsv`` of each flat-timing
session (``scripts/flat_timing.tcl`` lists every violating endpoint, with its slack and the top's cells on its data
path, and fails when the count differs from its slack figures).

- A setup miss takes the top's cells of its path to the SLVT cell of the same footprint. The swap keeps every pin
  and wire, so nothing is rerouted.
- A hold miss at a top register gets BUFx2 delay buffers ahead of its data pin, until the view-based hold slack at
  FF has grown by the flat miss and 5 ps. Setup at the pin must keep 10 ps at SS.
- A hold miss inside a partition stops the stage: it is not handled.

Run 71 (8 threads) read 5 top cells on setup misses and 11 hold endpoints, moved the 5 cells to SLVT and added 12
buffers (two at ``spare_data[11]``, whose view-based hold went from 15.4 to 43.4 ps; one at each of the others).
The view-based setup at the buffered pins stays between 639.8 and 751.1 ps.

The stage changed 83 nets' wires (24 of them kept nets cut on a gcell line over one of their pins), and the
detailed router's first attempt stopped with DRT-1231 on a scan-enable pin of the return buffer, whose net then
lost its wire too. The second attempt started from 1,463 faults, went to 1,047 and 1,036, and stayed at 447 from
about its tenth pass to its 64th: 322 metal spacing faults (52 on M1, 255 on M2), 83 shorts, 31 end-of-line
keep-outs and 3 cut-spacing faults, most of them between clock nets, which carry a non-default rule, and the VDD
and VSS rails, and some on the rerouted TLB and bank output nets. The stage stopped there (FLW-955) after 58
minutes of routing, and wrote ``5_flat_route-failed.odb``.

The stage differed from the top's ECO stage of run 67, which routed clean, in two ways that can matter: its
router ran with the database's layer settings rather than the route stage's, and clock nets near the touched cells
could lose their wires under the rule for wires cut over a pin. The script now sets the route stage's global and
detailed routing layers (M2 to M8 with M8 at no capacity for the global router, M2 to M7 for the detailed one)
and keeps every clock net's wires. It has not been run again. Until it routes clean, the top stays delivered from
its ``eco`` variant, ``make eco-flat-ccc_top`` is not part of ``make signoff-build``, and flat timing misses as
above.

Run 73 started the changed stage at 04:50 with 8 threads and was killed by the kernel's memory limit at about 05:30,
in its second detailed-route attempt (22.5 GB), after a bank run (run 74) and a CI run had been started beside it;
its router had again stopped once with DRT-1231 on the same scan-enable pin. Its first passes read 638 and then 738
faults at 20% and 30% of the first pass, where run 71 read more than 1,000 at that point; nothing more can be said
of it. Run 75 started the same stage alone at 05:31.

Run 75 (alone, 8 threads) again met DRT-1231 on the same scan-enable pin in its first attempt. Its second attempt's
first pass ended with 1,398 faults, against 1,463 in run 71, so the route stage's layers and the kept clock wires
did not change the router's start much. It was stopped there, 48 minutes in, to end the session between runs. The
faults' nets and places were not read. The next try should read them first in the first pass's report, and avoid
the DRT-1231 restart, which costs the whole first attempt (about 10 minutes).

What the stuck faults were
--------------------------

Run 71's report of its last pass (447 faults) was read by place and net. The faults lie over the whole die, 90 of
them in the match table's corner (x 0 to 50 um, y 50 to 100 um) and the rest spread over the rows of every bank
and the spine, while the stage had changed only 83 nets at about a dozen places. 348 of the 447 involve a clock
net, mostly on M1 and M2 against the VDD and VSS rails (VSS in 110 faults, VDD in 91). Run 75's stage kept every
clock net's wires and its log counts the same 83 rerouted nets with 24 of them cut over a pin, so no clock net was
rerouted in either run: the faults are on wires that the stage did not touch. The clock nets carry the tree's
non-default rules (138 of them, ``CTS_NDR_0`` to ``CTS_NDR_137``, each with twice the minimum spacing on M1 to M3),
the same in the ``base`` and ``eco`` databases. The router of run 67's ECO stage, in the session that drew these
wires, ended with no fault, and sign-off's DRC and routing checks pass on the same layout (its routing check notes
that it holds nets with a non-default rule to the LEF's spacing, not to that rule's). Why a router started on
the written database reads them as faults was not found. Since its later passes do not reroute them, a stage of
its own after the ECO stage cannot route clean this way.

Fixes in the ECO stage (run 77)
-------------------------------

The fixes therefore moved into the top's ECO stage itself (``flow/ccc_top/flat_fix.tcl``, sourced by
``flow/lib/eco_repair.tcl`` through ``ECO_FIXES_TCL`` after its repairs and before its placement and reroute),
whose router converged on the whole top in run 67. ``make eco-flat-ccc_top`` and the ``flat`` variant are gone.

Flat timing now also lists near misses: ``scripts/flat_timing.tcl`` writes every endpoint below
``FLAT_FIX_WINDOW`` (5 ps) into ``fixes.tsv``, and still fails when the count of violating ones differs from its
slack figures, since the ECO stage's reroute moves slacks by a few ps and an endpoint at +1 ps could open. The fix
list of run 67 (``make flat-timing flat-fixes``, the same verdict as before) holds 94 setup entries through 7 top
cells (the synchroniser's flop and inverter and five placement buffers), 29 of them violating, and 66 hold
endpoints, 10 of them violating. A near miss whose view-based setup is below 10 ps plus one buffer's delay (30 ps)
is left; a hold near miss inside a partition is left to it, and a violating one stops the stage.

Run 77 routed with no fault after 10 router passes (17,364, 1,956, 1,611, 70, 26, 25, 25, 2, 2, 0), in 111
minutes at 8 threads, against run 67's 9 passes. The fixes moved the 7 cells to SLVT, which gained 54.4 ps of
view-based setup through ``place7558`` against the 15.9 ps asked, and added 70 BUFx2 hold buffers, one at most
endpoints and two at ``spare_data[11]``, ``g_miss[1]``'s ``xlate_rsp_data[18]`` and ``g_miss[0]``'s
``xlate_rsp_data[30]``. The view-based setup at every buffered pin stays above 640 ps. The flow's final report reads
setup +20.1 ps.

Its sign-off run (``signoff run signoff/ccc_top.toml --record``, 4 threads, about 70 minutes beside the ECO
revision's stage and sign-off) ends in **SIGNOFF PASS**: setup +8.1 ps at SS, hold +7.1 ps at FF, IR drop 1.86%,
coverage 99.4% of lines and 98.3% of branches, mutants 93.3% and 100%, with the same two survivors as before.
``make flat-timing`` on it, with the bank of run 64 and the TLB of run 65, reads:

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - SS, functional
     - +0.2 (inside the banks, ``read_set_q``)
     - +7.3
   * - SS, shift
     - +752.1
     - +7.3
   * - FF, functional
     - +211.6
     - -0.7 (1 endpoint)
   * - FF, shift
     - +843.3
     - -0.7 (1 endpoint)

Every setup miss and all ten hold misses of run 67 are gone. The setup paths that cross a partition edge keep
38.2 ps. One new hold miss is left, ``g_miss[0].u_miss_address/xlate_rsp_data[21]`` from the TLB's
``u_miss_table/result_ppn[14]``, which was not in the fix list, so it stood above 5 ps on run 67 and lost more than
that to the reroute. Its net from the TLB's output buffer carries 14.5 fF.

Run 79: the last miss on the routed database
--------------------------------------------

``make eco-flat-ccc_top`` (``flow/ccc_top/flat_eco.tcl``) applies a second fix list, written from run 77's flat
timing into ``flow/ccc_top/flat_fixes_routed.tsv``, on the routed ``eco`` variant and reroutes only the nets it
touches. Kept nets with a non-default rule are routed under the LEF's rules and get their rule back before the
database is written, which let the ECO revision's stage (run 78) route clean in four passes. Run 79 added 6 hold
buffers (one at ``xlate_rsp_data[21]``, whose view-based hold went from 12.4 to 21.5 ps, and five at near misses)
and rerouted 37 nets. Its router again met DRT-1231 on the return buffer's scan-enable pin first, and its second
attempt stopped at 62 faults (41 shorts, 15 end-of-line keep-outs, 5 spacing), no longer on clock wires but on the
rerouted TLB output nets themselves (``result_ppn[13]``, ``result_ppn[14]``, ``fill_req_data[30]``) at the TLB's
pins. The stage stopped there, so the top stays delivered from run 77, and flat timing keeps the one hold miss of
0.7 ps. The next try should place the buffer away from the TLB's pin row, at the register's end of the net.

Runs 80 and 81: threshold-voltage swaps on the routed database
--------------------------------------------------------------

Run 79's buffers sat at the registers' data pins already, so a buffer placed there still leaves the TLB's output
net to be rerouted from the TLB's pin row, where its router stopped. The stage now fixes hold without moving a
wire: each hold entry's capturing register goes to the threshold-voltage twin of its footprint whose hold time at
its pins' slews is shortest (``ECO_FLAT_HOLD_FIX=swap``, ``flow/ccc_top/flat_fix.tcl``), as long as setup at its
data pin and outputs keeps the 10 ps floor. The miss at ``xlate_rsp_data[21]`` has a slow data edge (51 ps at the
pin, from the TLB's BUFx2 into 14.5 fF), where the RVT flop's Liberty hold time is shorter than the LVT one's (0.8
against 3.5 ps in flat timing), while the SLVT one's is longer (6.8 ps). Before the stage was changed, flat timing
was run on run 77's sign-off netlist with the two ``xlate_rsp_data`` registers swapped by hand: RVT gave +2.0 ps
of hold at FF and SLVT -4.0 ps, with setup at SS unchanged at +0.2 ps.

Run 80 (8 threads, 5 minutes) swapped the six registers of the routed fix list to RVT (view-based hold +2.4 to +3.0
ps each, setup at their pins and outputs 666 ps or more). Its database was written with 25 nets unrouted, three
clock leaves among them: the stage had opened the incremental global route before the fixes, as buffers need, and
its end took every net of a swapped cell for changed and removed its wires. The flow's finish report did not
notice; the ECO revision's stage, started on it, stopped at once, since it checks that its start is routed. The
stage now opens the incremental global route only where buffers may be added, and fails on any net without wires
before it writes the database.

Run 81 (8 threads, 5 minutes, the router not run) made the same six swaps, and every net kept its wires:

.. list-table::
   :header-rows: 1

   * - Register (all ``SDFHx1``)
     - Flat slack of run 77 (ps)
     - View-based hold, LVT / RVT / SLVT (ps)
     - Taken
   * - ``g_miss[0].u_miss_address/xlate_rsp_data[21]``
     - -0.7
     - 12.4 / 14.8 / 9.3
     - RVT
   * - ``g_miss[0].u_miss_address/xlate_rsp_data[20]``
     - +1.6
     - 15.3 / 17.6 / 12.1
     - RVT
   * - ``u_mem_engine/u_fill_queue/input_request[141]``
     - +3.3
     - 21.2 / 24.2 / 23.7
     - RVT
   * - ``u_mem_engine/u_fill_queue/input_request[132]``
     - +3.6
     - 21.8 / 24.8 / 24.2
     - RVT
   * - ``u_mem_engine/u_fill_queue/input_request[125]``
     - +4.0
     - 22.7 / 25.6 / 25.3
     - RVT
   * - ``u_mem_engine/u_fill_queue/input_request[124]``
     - +4.4
     - 22.8 / 25.6 / 25.3
     - RVT

The stage warns that the swaps gain less than the 5 ps margin that its buffers aim at (2.4 of 5.7 ps at
``xlate_rsp_data[21]``); flat timing judges them. The top is now delivered from this ``flat`` variant, and the ECO
revision's stage starts from it.

``make flat-timing`` on run 81's layout, read from its sign-off run 82 (bank run 64, TLB run 65):

.. list-table::
   :header-rows: 1

   * - Session
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Crossing setup / hold WNS (ps)
   * - SS, functional
     - +0.2
     - +7.3
     - +38.2 / +7.3
   * - SS, shift
     - +752.1
     - +7.3
     - +9,097.2 / +7.3
   * - FF, functional
     - +211.6
     - +2.0
     - +286.5 / +2.0
   * - FF, shift
     - +843.3
     - +2.0
     - +9,345.5 / +2.0

Every session passes. The worst hold is the swapped register itself (+2.0 ps), and the worst setup the bank's
``read_set_q[5]`` paths inside the four banks (+0.2 ps), as on run 77.

``make flat-timing-rev`` on the ECO revision (bank run 76, TLB run 65, top run 83 read from its sign-off run 84)
meets in every session too: setup +0.0 ps at SS (crossing +37.2 ps) and hold +1.9 ps at FF (+8.0 ps at SS), where
run 78 missed hold by 0.8 ps at the same register.
