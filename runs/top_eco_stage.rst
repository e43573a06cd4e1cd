Top ECO stage: fill priority on the memory port
================================================

``make eco-rev-ccc_top`` applies the memory-port arbiter's change to the base top as an ECO. Fills now go
first until the write-back queue holds three lines, and from then on the two kinds alternate. The stage reads
the base database named by ``ECO_START`` (``6_final`` unless given) and writes the ``rev_eco`` variant, so the
base database and its scripts stay as they are. ``make synth-rev-ccc_top`` synthesizes the patched top RTL whole,
and sign-off proves the ECO against that netlist.

The patch changes one term, ``fill_first``, but no base net carries it. Synthesis folded it into all three of
the arbiter's outputs, and the write-back term was simplified to ``fill_wait & !prefer_write_back`` because
``write_back_wait`` is in the same product. The new logic (``flow/ccc_top/eco_arbiter.v``) therefore computes
``send_fill``, ``send_write_back`` and the next state of ``prefer_write_back`` from the arbiter's inputs. Yosys
maps it alone to six LVT cells at the slow corner, with the flow's dont-use list, and
``flow/ccc_top/eco_arbiter.tcl`` creates them in the database by name.

The script finds every net by query. ``prefer_write_back`` and the three ``write_back_count`` bits come from
the scan flops' ``QN`` by RTL register name. The arbiter's other inputs (``credit_available``, ``fill_wait``,
``write_back_wait`` and its reset) are the nets that the base arbiter's cells read, found through the cells that
read each port in the base's synthesized netlist. The three outputs take over the base nets, traced back
through placement buffers to their driver, so every reader keeps its net and its wire. The base cells then left
without a reader are removed, which is the seven gates of the old arbiter. No flop is added, so the clock tree and
the scan chains are untouched.

The new cells start at the mean place of the cells on their nets. Nets of more than 16 pins are left out of the
mean, because the reset and the engine's wide nets reach across the die. The cells are legalized with every
other cell ``LOCKED``. Setup repair runs only when a path through the new cells fails, and then every base cell
off the worst path to each such endpoint is dont_touch, so that the repair cannot take up a failing endpoint of
the base. With routing (the default), the stage destroys the wires of the touched nets and of kept wires cut over
a pin, reroutes incrementally with the top's layer settings, fills, and writes ``6_1_fill.odb`` for the stock
report and GDS. With ``ECO_ROUTE=0`` it stops at ``5_eco_place.odb``.

What was run
------------

The base top is not routed yet, so the stage ran on the clock-tree database of run 56 (``4_cts.odb``) as a
trial, with ``ECO_ROUTE=0``. Everything was read and written in a build folder of our own
(``build/h_ecob``), with links to the partitions' folders and copies of the top's base files. The revision's RTL
copy was made there too::

   make synth-rev-ccc_top BUILD_ROOT=build/h_ecob REV_ECO_DIR=build/h_ecob/rev_eco NUM_CORES=2
   make eco-rev-ccc_top BUILD_ROOT=build/h_ecob REV_ECO_DIR=build/h_ecob/rev_eco NUM_CORES=2 \
     ECO_START=4_cts_names ECO_ROUTE=0
   signoff run signoff/ccc_top.toml -D rev=eco -D root=build/h_ecob -D stage=5_eco_place \
     -D eco_start=4_cts_names --only equiv,frozen -j 2 --out build/h_ecob/signoff_equiv_names

Synthesis took 72 s and the stage about 90 s. An earlier trial on the placed database (``3_place.odb``, ideal
clocks) gave the same six cells and seven removals. There the write-back paths fell from +71.4 to +27.5 ps and
needed no repair.

``4_cts_names`` is ``4_cts.odb`` with 40 nets renamed, for the reason below. The rename was a one-off command
in the trial folder and is not part of the stage or the flow.

Net names equal to cell names
-----------------------------

Sign-off could not read the netlist of the clock-tree database::

   ERROR equiv   error run: yosys exited with 1: .../layout/final.v:62036: ERROR: Cannot add cell
                 `\clock_trunk_1_0' because a signal with the same name was already created at .../final.v:52821

In 40 cases the base gives a net the name of the cell that drives it. ``flow/ccc_top/clock_trunk.tcl`` names
both ``clock_trunk_<level>_<index>`` (20 buffers), and ``flow/lib/macro_clock.tcl`` names both
``macro_clock_leaf_<leaf>_pad_<index>`` (20 pad buffers). The Verilog that OpenROAD writes then declares a wire
and an instance under one name, which Yosys refuses. This stops every check of sign-off that reads the top's
netlist, on the base as well as on the ECO, and the frozen check reads the base as its start. The fix belongs
in those two scripts, whose nets need names of their own, and it was not made here because they are part of the
base flow. The ECO stage does not rename base nets.

Results
-------

Slack is setup at SS, or hold at FF, with propagated clocks and placement parasitics (``estimate_parasitics
-placement``), from the stage's report ``eco_arbiter.rpt``. It is not extracted.

.. list-table::
   :header-rows: 1

   * - Figure (trial on run 56's clock-tree database)
     - Base
     - ECO placed, before repair
     - ECO repaired
   * - Top WNS / TNS
     - +2.6 ps / 0
     - -24.1 ps / -24.1 ps
     - +2.6 ps / 0
   * - Worst path through ``send_write_back``
     - +16.1 ps
     - -24.1 ps
     - +5.8 ps
   * - Worst path through ``send_fill``
     - +118.6 ps
     - +104.8 ps
     - +104.8 ps
   * - Worst path into ``prefer_write_back``
     - +238.9 ps
     - +232.0 ps
     - +232.0 ps
   * - Hold through the arbiter's outputs
     - +41.9 ps
     - +43.0 ps
     - +43.0 ps

The worst path runs from the fill queue's read pointer through the fill eligibility compare to the enable of
the write data's clock gate, whose clock arrives 257 ps before the launching register's. The path keeps its two
arbiter gates, and the new ones are LVT in place of the base's SLVT. The 10.3 ps that it lost is mostly the AND
that drives the enable's buffer (67.3 ps against 53.7 ps)::

     1156.0 v u_mem_engine/_1979_/Y (AND3x2_ASAP7_75t_SL)
     1167.9 ^ u_mem_engine/u_arbiter/eco4/Y (OAI21x1_ASAP7_75t_L)
     1235.1 ^ u_mem_engine/u_arbiter/eco6/Y (AND3x2_ASAP7_75t_L)
     1289.0 ^ u_mem_engine/place6040/Y (BUFx10_ASAP7_75t_SL)
     1304.9 ^ u_mem_engine/u_data_gate/u_icg/ENA (ICGx1_ASAP7_75t_L)
        5.8   slack (MET)

The repair could change 286 cells on the 68 paths through the new cells. It reported two resizes, and the
result differs from the mapping only in ``eco6`` (``AND3x1`` to ``AND3x2``). No base cell changed::

   Iter   | Removed | Resized | Inserted | ... |    WNS   | ... |  Viol
       0* |       0 |       0 |        0 | ... |  -24.148 | ... |      1
    final |       0 |       2 |        0 | ... |    2.554 | ... |      0

Cell count
----------

We count against 2% of the base's cells and macros, taps and fill aside, as for the bank's ECO. The clock-tree
database has 59,164 cells and 5 macros, so the bound is 1,183. Sign-off's frozen check gives the same figures.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Added (the six ECO cells)
     - 6
   * - Removed (the old arbiter's gates)
     - 7
   * - Moved or resized base cells
     - 0
   * - Total, against 1,183
     - 13

Equivalence and frozen items
----------------------------

``[files]`` moved from ``signoff/ccc_top.toml`` into the two revision includes under the variables ``root``
and ``stage``, and the ECO include has a ``[frozen]`` table against the base database ``eco_start`` (default
``6_final``). The ECO include reads the revision's design file under ``root`` too (``build/rev_eco`` by
default), since a trial in another build folder makes its RTL copy there with ``REV_ECO_DIR``. With the
defaults, both revisions read the files they read before. A run of ``--only lock,design`` on the
base passed with ``build/ccc_top/results/asap7/ccc_top/base/1_2_yosys.v`` among its inputs.

.. list-table::
   :header-rows: 1

   * - Check on the ECO revision
     - Result
   * - equiv, ``5_eco_place.odb`` against the patched RTL's synthesis
     - PASS, 10,796 of 10,796 registers, 445 outputs and 1,216 macro inputs, in 31 s
   * - equiv, the unchanged placed base against the same synthesis
     - FAIL as expected, 310 registers differ (``mem_req_addr`` and others behind the arbiter)
   * - frozen against ``4_cts_names``: ports, pins, pin order, outline, clock tree
     - PASS, 0 changes in each
   * - frozen with the default start
     - ERROR, no ``base/6_final.odb`` in the trial folder
   * - equiv and frozen on the ECO of ``4_cts.odb`` as built
     - ERROR, Yosys refuses the netlist (see above)

Sign-off compared the netlists with ``scan_en`` held low.

The stage's own checks were seen to fail once each on a bad input. Run a second time on its own result, the
stage stops with ``[ERROR FLW-0945] no reader of u_mem_engine/u_arbiter port credit_available is left in the
base database``. Run with routing on the unrouted placement, it stops with ``[ERROR FLW-0952] 3_place.odb is
not routed``.

Not done
--------

- The routed branch of the stage has not run, since no routed base top exists. Rerouting, filling and the stock
  report and GDS of the ECO revision are untested at the top.
- The stage has not run on ``6_final.odb``, and its slacks rest on placement parasitics. The write-back path
  keeps 5.8 ps, which extraction may take.
- The base's 40 nets that share their cell's name must be renamed in the base flow before sign-off can read
  either revision of the top.
- Hold is reported but not repaired by the stage. No timing, electrical, routing, DRC, LVS or power check of
  sign-off has run on the ECO revision, and the bench has not run on its netlist.

Run 78 on the routed top
------------------------

Run 78 ran the stage on run 77's routed top (``make eco-rev-ccc_top``, ``ECO_START=6_final`` of the ``eco``
variant, 8 threads, 26 minutes). It made the same six cells and removed the same seven, 13 changes against a bound
of 1,258, and rerouted 149 nets, 135 of them kept nets cut over a pin. The 351 kept nets with a non-default rule
were routed under the LEF's rules and got their rule back before the database was written, for the reason given
in runs/flat_fix.rst, and the router went from 890 faults to none in four passes.

Its sign-off run (``signoff run signoff/ccc_top.toml -D rev=eco -D bank_variant=rev_eco -D
bank_rtl=build/rev_eco/rtl/bank -D bank_report=build/signoff/ccc_bank-eco/report.json --record``) ends in
**SIGNOFF PASS**, with its levels check reading the ECO bank's run 76 and the TLB's run 65. Setup is +0.0 ps at SS
(+0.007 ps), on the ECO's own path from ``u_fill_queue/read_pointer[1]`` through ``send_write_back`` to the data
gate's clock-gate enable, and hold is +7.0 ps at FF. Equivalence with the patched RTL's synthesis and the frozen
items pass. The stage's own report read +17.3 ps on that path after its repair with placement parasitics, and
+88.9 ps after routing, so its estimate is about 17 ps too good there. Its repair should aim at that margin, not
at zero. ``make flat-timing-rev`` reads setup +0.0 ps and hold -0.8 ps at FF, at the same endpoint as the base.

Run 83 on the flat-timing ECO's top
-----------------------------------

The base top is now delivered from its flat-timing ECO (run 81: six registers swapped to RVT, no wire moved,
runs/flat_fix.rst), so the stage ran again on that variant (``make eco-rev-ccc_top``, ``ECO_START_VARIANT=flat``,
8 threads, 34 minutes beside the base top's sign-off). Its report equals run 78's line for line: the same six
cells added and seven removed (13 changes against a bound of 1,258), the same repair of the write-back path from
-1.6 to +17.3 ps with placement parasitics, 149 nets rerouted, and the router from 890 faults to none in four
passes. Its first start, on run 80's database, stopped at once on the check that its start is routed.

Its sign-off run 84 (``signoff run signoff/ccc_top.toml -D rev=eco -D bank_variant=rev_eco -D
bank_rtl=build/rev_eco/rtl/bank -D bank_report=build/signoff/ccc_bank-eco/report.json --out
build/signoff/ccc_top-eco --release``) ends in **SIGNOFF PASS** under the release bars, with frozen, equivalence
and the levels check passing and its figures within 2% of run 78's record. Setup is again +0.0 ps at SS (+0.007
ps) on the ECO's own write-back path into the data clock gate's enable, and hold is +9.3 ps at FF. The stage's
repair still aims at zero on that path, where its estimate reads about 17 ps too good, so the revision keeps no
margin there; this is open.

Run 85 with a setup margin on the ECO's paths
---------------------------------------------

The stage now repairs the paths through the new cells to ``ECO_ARBITER_SETUP_MARGIN`` (25 ps in
``flow/ccc_top/config.mk``) instead of to zero, since its placement estimate read the write-back path 17 ps better
than sign-off did in runs 78 and 84. The base's own endpoints below that margin (230 of them, none through the
new cells) are taken out of the setup check while the repair runs, and their cells stay dont_touch as before, so
the repair can reach only the 295 cells on the 68 paths through the arbiter. The exceptions are removed again
before the stage writes its SDC.

Run 85 (``make eco-rev-ccc_top`` on run 81's flat variant, 8 threads, 33 minutes beside the start of a rebuild)
made the same six cells and seven removals as runs 78 and 83, 13 changes against the bound of 1,258. The repair
resized two of the ECO's own cells (one up, one to a faster threshold) and moved no base cell.

.. list-table:: Write-back path into ``u_mem_engine/u_data_gate/u_icg/ENA``, setup at SS
   :header-rows: 1

   * - Step
     - Runs 78 and 83
     - Run 85
   * - Placed, placement parasitics
     - -1.6 ps
     - -1.6 ps
   * - Repaired, placement parasitics
     - +17.3 ps
     - +32.8 ps
   * - Routed, placement parasitics
     - +88.9 ps
     - +106.3 ps
   * - Sign-off
     - +0.0 ps
     - not measured

The router rerouted the same 149 nets and went from 890 faults to none in four passes.

Run 85 has no sign-off verdict. Its sign-off (run 86) was started three times beside the rebuild of run 88. The
kernel stopped the first for memory after every check but DRC and the closing ones (levels, goals, record) had
passed, and the second after four minutes, as
the routers of run 88 and a testbench task's mutant runs grew, and the third was stopped by hand when the top's
router of run 88 passed 19 GB. The delivered ECO revision is therefore still run 83 with its sign-off run 84, and
run 85's database is kept outside the build folder. The rebuild makes the same database from the committed
stage and signs it off, so the margin is measured there.
