Top ECO stage with the hold margin on the partition edges (run 92)
==================================================================

The top's ECO stage (``make eco-ccc_top``, ``flow/lib/eco_repair.tcl``) repairs the routed top against the
partitions' final views before the flat-timing ECO. Up to run 89 it repaired hold to 15 ps on every endpoint.
That margin was set for the paths that cross a partition's edge, where flat timing reads hold 8 to 13 ps worse
than the views (runs/flat_fix.rst). Inside the top, flat timing and the views read the same cells and wires, so
the margin there only added buffers. Run 89's stage found 2,886 endpoints under 15 ps, inserted 2,946 hold
buffers, most of them at scan inputs, changed 10,258 nets and took 130 minutes, the longest stage of the rebuild
(runs/stage_times.rst).

The change
----------

``ECO_HOLD_MARGIN`` is now 5 ps and ``ECO_EDGE_HOLD_MARGIN`` 15 ps (``flow/ccc_top/config.mk``). The stage takes
as partition-edge endpoints every data pin of a partition, through the partition's clock pin, and every register
that captures a path from a partition with a hold slack under 15 ps. The capture clock pins of these endpoints get
a hold uncertainty larger by 10 ps for the hold repair alone. A pin's uncertainty replaces its clock's, so the
stage reads the clock's own value from the slack that a trial value moves at a sample endpoint, sets the sum, and
stops unless the sample's slack then moves by exactly 10 ps. After the repair the uncertainty is taken off again,
before the flat-timing fixes read their slacks and before the constraints are written.

A trial on run 89's routed top, before the run, found 123 capture clock pins (the five partitions' clock pins and
118 registers), a clock uncertainty of 8 ps read back from the sample, and a written SDC equal to the one before.

Run 92
------

Run 92 ran the stage on run 89's routed and finished top (commit 5dcc786, 8 threads), with the partitions'
sign-off runs (3 and 4 threads) and CI beside it for part of the time.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 89 (15 ps everywhere)
     - Run 92 (15 ps on the edges, 5 ps elsewhere)
   * - Endpoints under the hold margin
     - 2,886
     - 159
   * - Hold buffers of the repair
     - 2,946
     - 199
   * - Flat-timing fixes in the stage
     - 7 cells to SLVT, 70 hold buffers
     - 7 cells to SLVT, 70 hold buffers
   * - Nets rerouted
     - 10,258
     - 1,203
   * - Router faults after each pass
     - 17,364, 1,956, 1,611, 70, 26, 25, 25, 2, 2, 0
     - 5,091, 1,206, 1,132, 29, 3, 2, 2, 0
   * - Stage time
     - 130.2 minutes
     - 78.7 minutes
   * - The top's cells and macros after it
     - 62,918
     - 60,171

Each of the router's first two passes still takes 22 to 24 minutes: it walks every region of the top even when
only a thousand nets are open, so the stage's time now follows the number of passes more than the number of
changed nets.

The top's sign-off runs on this top (``signoff run signoff/ccc_top.toml --release``, and the same with the ECO
revision) passed every check but two. Setup was +18.7 ps at SS in the base and +16.4 ps in the ECO revision, hold
+4.8 ps at FF in both. The record check failed on the cell area (8,750.9 um2 against 8,951.2 recorded), which the
record now holds. The electrical check failed on one pin: the return buffer's inverter
``u_mem_engine/u_return_buffer/g_lane[0].u_lane/_2069_`` drove its net at 323.1 ps against the 320 ps limit at SS.
Its net was among those that the stage rerouted after its slew repair had run.

Flat timing on this top meets in every session: setup +0.2 ps at SS and hold +2.9 ps at FF (run 89: +2.0 ps),
and for the block with ECO a alone setup +2.1 ps and hold +2.9 ps.

The slew fix
------------

The flat-timing ECO on the routed database (``make eco-flat-ccc_top``, ``flow/ccc_top/flat_eco.tcl``) now checks
every cell's output pins at SS on the extracted parasitics. A driver over ``ECO_FLAT_SLEW_PS`` (310 ps) takes the
threshold-voltage twin of its footprint with the lowest slew that keeps 5 ps of hold and the setup floor at its
outputs, which moves no wire; with no such twin the stage stops. Its first version read every pin, load pins
included, found 17 drivers and stopped on a BUFx2 that no twin could bring under 310 ps at its loads; sign-off's
limit stands on output pins only, and the stage now reads those. It then swapped the one inverter, INVx2 RVT to
SLVT, and its slew fell from 323.1 ps to 226.2 ps (hold 121.1 ps, setup 481.8 ps at its output).

Sign-off after the slew fix
---------------------------

The top's sign-off runs were run again at commit e546d10 (``--release``, 6 and 8 jobs), with their levels checks
reading run 92's partition runs, which were made again at commit 5dcc786 with the lock compared (bank, TLB and
ECO bank: SIGNOFF PASS with their delivered figures).

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup at SS
     - Hold at FF
     - Drop
     - Port skew
   * - Base top
     - **SIGNOFF PASS** (30 checks, 10:45 to 11:49)
     - +18.7 ps
     - +4.8 ps
     - 1.86%
     - 41.5 ps
   * - ECO top (ECO b on it: 6 cells added, 7 removed, bound 1,203)
     - **SIGNOFF PASS** (31 checks, 11:27 to 12:11)
     - +16.4 ps
     - +4.8 ps
     - 1.86%
     - 40.1 ps

Flat timing (``make flat-timing`` with its four sessions side by side, 3.7 minutes; 13.3 one after another in run
89) meets in every session: base setup +0.2 ps at SS and hold +2.9 ps at FF, ECO revision setup +2.1 ps and hold
+2.7 ps (5.0 minutes), the block with ECO a alone setup +2.1 ps and hold +2.9 ps.

The block with ECO a alone (``signoff run signoff/ccc_top.toml -D rev=eco_a``, 11:53 to 12:49) passed 29 checks
and failed one: the record has no figures of this combination yet. It is not signed off.

``make handoff`` wrote both revisions from these databases (manifests ``handoff/base.manifest.tsv`` and
``handoff/eco.manifest.tsv``, run 92). The partitions' LEF, Liberty and netlists are those of the manifests
before; their GDS and SPEF differ by the date that each carries. The top's files are new.

