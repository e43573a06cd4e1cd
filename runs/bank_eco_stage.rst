Bank ECO stage: conditional update on the routed base bank
==========================================================

``make eco-rev-ccc_bank`` applies the conditional update to the signed-off base bank as an ECO. It reads
``6_final.odb`` of the base variant and writes the ``rev_eco`` variant, so the base database and its scripts stay
as they are. The new logic is a small module of its own (``flow/ccc_bank/eco_cond_update.v``) whose ports are
existing nets of the base. Yosys maps it alone to the LVT cells of the slow corner, with the flow's dont-use
list, and ``flow/ccc_bank/eco_cond_update.tcl`` creates its cells in the database by name.

The script finds every net by query. Register outputs come from the scan flops' ``QN`` by RTL register name.
Named nets of the top module (``column_write``, ``head_data``, ``i_op``, ``c_hit``, ``c_writes``) are used as
they are. The nets behind a submodule's port (``u_update`` insert, ``u_state`` set-dirty, the columns'
write-field and read-load) are found through the cells that read the port in the base's synthesized netlist,
traced back through placement buffers. Each output of the module takes over one base net. The readers of that
net inside the port's module move to the new net, and readers elsewhere keep the base value, because synthesis
shares some port nets with other logic (the insert term also feeds the top's dirty term). The kept flag drives
the readers of the response queue's flag bit, which the base ties low. No flop is added, so the clock tree and
the scan chains are untouched.

The new cells start at the mean place of the cells on their nets and are legalized with every other cell
``LOCKED``. Setup repair then runs on the failing endpoints, which are all on the changed paths because the base
has none, and the cells it resized are legalized in the same way.

What was run
------------

The base was read through links to its files in a folder of our own, so nothing was written under the base
build. The patched RTL was synthesized whole for sign-off's comparison, and the stage ran up to placement and
repair with 4 threads::

   make synth-ccc_bank BUILD_ROOT=build/h_ecostage NUM_CORES=4 FLOW_VARIANT=rev_eco VERILOG_FILES="<build/rev_eco sources>"
   make eco-rev-ccc_bank BUILD_ROOT=build/h_ecostage NUM_CORES=4 ECO_ROUTE=0
   signoff run signoff/ccc_bank.toml -D rev=eco -D root=build/h_ecostage -D stage=5_eco_place \
     --only equiv,frozen -j 4 --out build/h_ecostage/equiv4

``make synth-rev-ccc_bank`` is the committed form of the first command. ``ECO_ROUTE=0`` stops the stage after
placement with ``5_eco_place.odb`` and its netlist. The routed run was started afterwards (see below).

Timing is read at the slow corner with propagated clocks and placement parasitics (``estimate_parasitics
-placement``) on the base and on the ECO alike. It is not extracted, and the base's sign-off figures come from
its SPEF, so the two sets do not compare one to one.

First version: kept test on the forwarded line
----------------------------------------------

The module first took the forwarded line (``current_line``) as it stands in the patch. It mapped to 140 cells,
and the M loop failed badly::

   ECO, placed, setup at SS with placement parasitics
     bank WNS: -434.0 ps, TNS -200534.1 ps
     M loop into recent_q: -398.7 ps from m_forward_recent$_DFF_P_/QN
     M loop into the dirty flops: -434.0 ps from m_forward_recent$_DFF_P_/QN

In the base, the forward selects reach the 256 line bits through four levels of placement buffers, and
``current_line`` settles about 705 ps into the cycle at SS, 440 ps after its launching clock pin. The kept test and the set-dirty term came
after that, and the set-dirty term then crosses its own buffer tree to the 256 dirty flops (about 460 ps). A
resynthesis rebuilds both trees, but an ECO within 2% cannot. An earlier run that moved every reader of the
insert net, the top's dirty term included, put the insert and the dirty term in series and reached -544 ps.
Setup repair had not finished on this version after three minutes, and the run was stopped.

Second version: the test on each forwarding source
--------------------------------------------------

The module now compares the fields of each forwarding source with clear: ``recent_q`` and ``older_q`` in
``u_update``, and the columns' ``chunk_q``. The forward-select registers then pick one of the three results for
each column. All of these are register outputs, so the test no longer waits for the select's fan-out. The
function is the same, since the forward mux selects whole lines. The module is 395 cells, most of them 186
``AND5`` clear tests with their field masks.

Before repair the bank missed by 170 ps. Repair resized 183 cells (135 threshold-voltage swaps and 48 upsizes,
86 of them base cells), inserted 2 buffers and removed one::

   Iter   | Removed | Resized | Inserted | ... |    WNS   |   StTNS    |   EnTNS    |  Viol
       0* |       0 |       0 |        0 | ... | -170.235 |   -31265.7 |   -65585.9 |    918
    final |       1 |     183 |        2 | ... |    0.090 |        0.0 |        0.0 |      0

The worst path of the M loop now starts at a column's write mask and ends at a dirty flop::

     362.2 ^ g_column[3].u_column/write_fields_q[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     457.1 v eco_cond_update457/Y (AND5x1_ASAP7_75t_L)
     660.7 v eco_cond_update463/Y (OR4x1_ASAP7_75t_L)
     834.2 ^ eco_cond_update753/Y (AO31x2_ASAP7_75t_SL)
     885.7 ^ u_state/place3901/Y (BUFx6f_ASAP7_75t_SL)
    1134.4 v u_state/dirty[29][1]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
       1.4   slack (MET)

Results
-------

Slack is setup at SS with placement parasitics. The series path is the one of the specification's ECO
provisions, from the M-stage line registers (``recent_q``, ``older_q``, ``chunk_q``) to the data SRAMs' write
enables, with the macro setup and clock advance counted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO placed, before repair
     - ECO repaired
   * - Bank WNS / TNS
     - +13.3 ps / 0
     - -170.2 ps / -65,586 ps
     - 0.0 ps / 0
   * - Worst write enable, of 16
     - +574.0 ps (from ``write_enable_q``)
     - +147.3 ps
     - +194.6 ps (from ``write_fields_q``)
   * - Series path to the write enables
     - no path
     - +224.2 ps
     - +236.9 ps (``older_q[235]`` to column 3, way 2)
   * - M loop into ``recent_q``
     - +211.0 ps (from ``m_valid``)
     - -153.5 ps
     - +0.5 ps (from ``chunk_q``)
   * - M loop into the dirty flops
     - +146.8 ps (from ``m_valid``)
     - -170.2 ps
     - +1.4 ps (from ``write_fields_q``)

Hold was read in the same way at the fast corner. The worst hold slack fell from +15.0 ps in the base to +9.4
ps, at the scan input of ``u_replay/nomshr[14]``, a register that setup repair moved to SLVT. Hold at the write
enables is +24.2 ps (base +18.3 ps) and at the dirty flops +15.1 ps (unchanged). SLVT cells are 19.9% of the
cells, against 19.8% in the base.

Cell count
----------

We count against 2% of the base's cells and macros (24,786 cells and 20 macros), which is 496. The 4,524 tap
cells and 31,081 fill and decap cells make up the rest of the 60,411 instances. They carry no logic, and every
ECO that reroutes removes and places the fill again, so 2% of all instances (1,208) would let a change three
times as large pass. Sign-off's frozen check gives the same figures as the stage.

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - Added (395 ECO cells, 2 repair buffers)
     - 397
   * - Removed (a repair buffer)
     - 1
   * - Resized base cells (11 of them moved in legalization)
     - 86
   * - Total, against 496
     - 484

Only 12 cells are left under the bound, so any further repair must trade against the module's size.

Equivalence and frozen items
----------------------------

For the ECO revision, sign-off now reads its own files. ``[files]`` moved from ``signoff/ccc_bank.toml`` into
the two revision includes, under two new variables: ``root`` (the build folder) and ``stage`` (the database).
With their defaults the base reads exactly the files it read before, which a run of ``--only lock,design`` on
the base confirmed (both passed, with ``base/1_2_yosys.v`` and ``base/6_final.odb`` as inputs). The ECO include
also has a ``[frozen]`` table against the base's ``6_final.odb``.

.. list-table::
   :header-rows: 1

   * - Check on the ECO revision
     - Result
   * - equiv, ``5_eco_place.odb`` against the patched RTL's synthesis
     - PASS, 4,879 of 4,879 registers, 2,424 macro inputs and 257 outputs, in 69 s
   * - equiv, the unchanged base database against the same synthesis
     - FAIL as expected, 922 registers and the 16 write enables differ
   * - frozen: ports, pins, pin order, outline, clock tree
     - PASS, 0 changes in each

Sign-off compared the netlists with ``scan_en`` held low.

Routed run
----------

The whole stage was then run with routing (``make eco-rev-ccc_bank BUILD_ROOT=build/h_ecostage NUM_CORES=4``).
It gave the same netlist, counts and placed slacks as above. The first attempt stopped when the wires of the
touched nets were destroyed, with ``Ambiguous command name "odb::dbW"`` from Tcl. The same lines ran without error
on the next attempt, where each call was wrapped to report its net, and the cause was not found. The stage
destroys the wires of 3,379 nets before the incremental global route and the detailed route. Most of them are
the output nets of the 768 line registers and the new cells' own nets, since every line register gains one
reader.

The detailed route stopped 25 minutes in, at 80% of its first pass with 6,176 violations open, on a net that the
ECO did not touch::

   [ERROR DRT-1231] Pin u_replay/g_entry\[2\].request_q\[41\]$_DFF_P_/SE does not have access point
   [WARNING FLW-0998] rerouting net net5022 for pin u_replay/g_entry\[2\].request_q\[41\]$_DFF_P_/SE

This is the trap that the TLB's ECO stage meets, where a wire kept from the base run is cut on a gcell line over a
pin. The stage's retry destroyed that net's wire and started the router again, and the second attempt was still
in its first pass when this record was written. We then added the TLB stage's check, which reroutes every kept
net whose wire is cut on a gcell line over one of its own pins. Run alone on the base database, it marks 113
nets, ``net5022`` among them. The stage has not been run with that check, so it is untested inside the stage.

A third routed run at 8 threads, with the check in the stage, started at the end of the session. The check
rerouted 71 kept nets along with the touched ones (3,450 nets in all), and the router's first pass left 8,970
violations after 13 minutes, with no DRT-1231 stop. The session ended in its first repair pass, so it has no
result.

Not done
--------

- The ECO is not routed or extracted. Its setup slack rests on placement parasitics, and the M loop meets by
  only 0.5 to 1.4 ps there. No ``6_final.odb``, SPEF or GDS of the ECO revision exists yet.
- No sign-off timing, electrical, routing, DRC, LVS or power check has run on the ECO revision, and the bench and
  gate-level simulation have not run on its netlist.
- Hold was read on the placed database only, and the stage runs no hold repair.
- The first version's setup repair did not finish, so its repaired figures are unknown.

Routed run on the rebuilt base (run 60)
---------------------------------------

Run 60 repeated the stage on the base bank of run 54 with its detailed routing (4 threads, 79 minutes in all). The
counts were 397 cells added, 11 moved, 86 resized and 1 removed against the bound of 496. The router reached no
violation after eight passes (8,970, 1,431, 1,019, 66, 7, 6, 6, 0). The flow's report on the routed database read
setup -1.8 ps at SS (the series path +225.3 ps, the M loop into ``recent_q`` +19.8 ps and into the dirty flops
-1.8 ps). Sign-off (``signoff run signoff/ccc_bank.toml -D rev=eco``) passed every check but slack and record:

::

   FAIL  slack   setup/func/SS -0.077521 ns, g_column[2].u_column/write_fields_q[12]$_DFFE_PP_/QN
                 to u_update/recent_q[65]$_DFF_P_/D; 714 of 12176 endpoints miss, by 16.72 ns in all

So the M loop through the ECO logic is 77.5 ps short with extracted parasitics, against 1.8 ps on the flow's
estimate, and only 12 changes are left in the 2% budget. The margin has to come from the base bank, as the review's
rows S4 and W3 allow. That step has not been taken.

ECO gates sized with a margin (run 63)
--------------------------------------

Run 60's ECO gates were mapped at the smallest LVT sizes (``INVx1``, ``AND5x1``, ``OR4x1``), and its path into
``u_update/recent_q[65]`` spent 503 ps in eight of them. The stage (``flow/ccc_bank/eco_cond_update.tcl``) now runs
the bank's setup repair as before and then a second repair with a setup margin of ``ECO_GATE_SETUP_MARGIN`` (100 ps)
in which every base cell is held by a do-not-touch flag and no buffer is added, so only the ECO's own gates are
sized or moved to a faster threshold and the 2% count does not change. Run the other way round, the bank's own
repair after it stopped at once with GRT-0703, so the order was turned.

Run 63 (4 threads, 88 minutes in all) kept the counts of run 60 (397 added, 11 moved, 86 resized, 1 removed, 484
of 496) and routed with no violation. The stage's own report::

   ECO, new gates sized, setup at SS with placement parasitics
     bank WNS: 2.2 ps, TNS 0.0 ps
     M loop into recent_q: 96.3 ps
   ECO, routed, setup at SS with global-route parasitics
     bank WNS: 59.2 ps, TNS 0.0 ps
     series path, line registers to write enables: 260.4 ps
     M loop into recent_q: 121.0 ps

The flow's final report on the extracted database reads **-62.9 ps** at SS (from ``m_forward_recent`` to
``u_response/entry[3][7]``), against -77.5 ps in run 60, where that report equalled sign-off. So about 120 ps
are lost between the global-route estimate and the extracted parasitics on this stage's database, and the cause
has not been read yet. Sign-off was not rerun on run 63.

Where the setup goes (run 68)
-----------------------------

Run 68 repeated run 63 on the rebuilt base bank of run 64 (4 threads, 77 minutes) and gave the same counts and
the same final report, -62.9 ps at SS from ``m_forward_recent`` to ``u_response/entry[3][7]``. We then timed that
path on the base and on the ECO database with three kinds of parasitics, at SS with propagated clocks:

.. list-table::
   :header-rows: 1

   * - ``m_forward_recent`` to ``u_response/entry[3][7]``
     - Base (run 64)
     - ECO (run 68)
   * - Placement estimate
     - +79.0 ps
     - +21.1 ps
   * - Global-route estimate, taken afresh on the routed database
     - +32.2 ps
     - -28.6 ps
   * - Extracted (``6_final.spef``)
     - +12.8 ps
     - -62.9 ps
   * - ``m_forward_recent/QN``, extracted
     - fanout 2, 3.3 fF, 78.4 ps
     - fanout 9, 17.7 fF, 140.5 ps

Two things add up to the miss.

- Every cell on this path is a base cell. The ECO reads the two forward-select registers straight from their
  ``QN`` pins, which gives each ``SDFHx1`` seven more loads. The register's delay grows by 62 ps and its output
  slew from 48 to 171 ps, which slows the inverter behind it too. Sizing the ECO's own gates cannot help here, and
  the first repair saw the path at +21.1 ps, so it left it alone.
- On this bank the placement estimate reads 66 ps (base) to 84 ps (ECO) better than extraction on the same path.
  The stage's own global-route figure of +59.2 ps does not agree with a fresh global-route estimate of the routed
  database, which reads -28.6 ps on the same path. The stage takes its figure after an incremental route of the
  touched nets only, and why the two differ has not been read. The 100 ps margin of the gate sizing, taken on
  placement estimates, was therefore about the size of the estimate error, and left no margin of its own.

The other failing endpoints start at ``c_line[0]`` (213 endpoints, worst -20.8 ps through ``eco_cond_update598``
into the columns' write data), ``u_replay/ready[10]`` and ``valid[10]`` (57 endpoints, worst -34.2 ps through
three ECO gates into ``u_tags/set_q``) and ``m_forward_recent`` (32 endpoints). These run through ECO gates that
were already sized, and they need about 35 ps that sizing alone cannot give.

What would close it, in order: a buffer between each forward-select register and the ECO's loads (two cells of
the 12 left), timing the stage on extracted parasitics after the route rather than on estimates, and about 40 ps
of margin in the base bank on the replay and column write-data paths that the ECO joins (review rows S4 and W3).
The last needs a base re-route and a top rebuild, which did not fit in this session, so no further ECO run was
made.

Early inputs, isolation buffers and extracted timing (runs 69, 70 and 72)
-----------------------------------------------------------------------

Run 68's three classes of misses were read against the base netlist (``1_2_yosys.v`` and the routed database of
run 64, with its SPEF), and the stage was changed at each cause.

- **Write hit at C** (-20.8 ps from ``c_line[0]``). The base computes the write hit as ``AND3(!c_op[34],
  c_op[33], AND5(c_valid, kind, c_hit, !c_divert, ...))`` (cells ``_2279_`` and ``_2278_``), and the columns'
  ``write_field``, ``column_write`` and ``c_writes`` all come from it. The patched RTL takes op codes 1 and 3, which
  is the same AND without the ``!c_op[34]`` term. The ECO no longer ORs a new hit term after ``column_write`` (the
  gate ``eco_cond_update598`` of run 68); it moves the AND3's ``!c_op[34]`` input to its own ``c_op[33]`` net. No
  gate is added, and the late ``c_hit`` path keeps its base delay.
- **Reserved op at issue** (-34.2 ps from ``u_replay/ready[10]``). The base rejects ``op[33] & (op[34] | state >
  4) | op[35] | op[36]`` from the input queue's head (``_1375_``, an OR3 of ``head_data[40]``, ``head_data[34]``
  and the state test, then ``_1377_``). The patched RTL rejects op code 3 only with a state above 4, which is the
  same term without ``op[34]``. The ECO moves the OR3's ``head_data[34]`` input to ``head_data[40]``. Run 68 had
  instead gated the issue kind and the read load after the issue select, three gates on a late path.
- **Forward selects** (-62.9 ps). The ECO's loads on ``m_forward_recent``, ``m_forward_older`` and ``m_hit`` now
  come after one BUFx2 each, instantiated in ``flow/ccc_bank/eco_cond_update.v``.

Both moved inputs are found by function in the database (the gate that drives the columns' ``write_field`` port
must be an AND3 reading ``!c_op[34]`` from the register and ``c_op[33]``; exactly one OR3 must read
``head_data[34]`` together with ``head_data[40]``), or the stage stops. Each counts as a changed base cell. The ECO
module lost its C-stage and issue ports and maps to 371 cells, three of them the buffers (397 in run 68).

The stage now also extracts the routed database (OpenRCX with the platform's rules, written to SPEF and read back)
and reports timing on it. On the base bank this reads +0.22 ps, as sign-off does (+0.2 ps). While the extracted
ECO misses, it sizes the ECO's gates again with a 15 ps margin, then, in a second round, any cell with a 2 ps
margin, counted against the bound, and reroutes the nets of the changed cells.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added / base cells changed (bound 496)
     - Setup at SS
   * - 68
     - as run 63
     - 397 / 87
     - -62.9 ps (flow's final report)
   * - 69
     - early inputs and isolation buffers
     - 373 / 20 (4 moved, 18 resized, 2 inputs moved)
     - -38.0 ps (flow's final report), 23 endpoints, all from ``m_forward_recent``
   * - 70
     - isolation buffers start at their registers
     - 373 / 20
     - -0.7 ps extracted in the stage, 1 endpoint; the sizing round stopped with EST-0104 and no database was
       written
   * - 72
     - sizing round reads the extracted parasitics after a placement estimate
     - 373 / 22 (4 moved, 20 resized, 2 inputs moved)
     - +2.1 ps extracted in the stage and on the flow's final report; sign-off's slack check passes

In run 69 the isolation buffer of ``m_forward_recent`` started at the mean place of its loads and was legalized
25 um from the register: the register's ``QN`` then drove 8.0 fF (3.3 fF in the base) and took 101.7 ps (78.4 ps),
and its 23 paths missed by up to 38.0 ps. The buffers now start at their registers' places. In run 70 the stage's
own extracted timing read -0.7 ps on one endpoint, and its sizing round stopped at once, since a placement estimate
must come before the extracted parasitics once the incremental global route has started (tried on the base bank:
the other order fails with EST-0104, this one runs). The stage also writes its first routed database
(``6_1_fill_first_route.odb``) before the rounds.

Run 72 (4 threads, 98 minutes) routed with no violation and read -0.7 ps on extraction, on the same path from
``m_forward_recent``, which holds only base cells and the isolation buffer's load. The first sizing round (the
ECO's gates alone, 15 ps margin) changed nothing, and the second (every cell, 2 ps margin) resized two base cells
and rerouted 7 nets, after which the stage read +2.1 ps (worst path ``c_line[2]`` to
``g_column[1].u_column/write_data_q[57]``), and so did the flow's final report. On extracted parasitics the
series path of review row S4 keeps 252.7 ps, every write enable 223.4 ps, the M loop into ``recent_q`` 22.9 ps and
into the dirty flops 32.8 ps. The counts are 373 cells added and 22 base cells changed, 395 of 496.

Its sign-off run (``signoff run signoff/ccc_bank.toml -D rev=eco``) passes slack (36 of 36 items), equivalence
with the patched RTL, the frozen items, RTL, electrical and corners, and fails routing (7,581 minimum-area faults
on M2 and 1,479 on M3 to M5, 3,797 corner-spacing faults on M2 to M5, and 4 end-of-line and spacing faults on
``wb_data[10]``) and LVS (4 wires of the database
missing from the GDS). Sign-off's note names the cause: extraction drops the router's patch wires from the
database it runs on, and the stage had extracted its own database before writing it. The stage now writes a copy
and extracts it in an OpenROAD process of its own, reading only the SPEF back; on run 72's first routed database
that gives the same -0.7 ps as before. The stage has not been run again.

Run 74 tried to restore run 72's patch wires by running the detailed router again, alone, on its routed database
in a new session (a script and make target written for it). The router found no global-route guides, reported
pins not visited on the ECO's nets, and crashed (segmentation fault) before it wrote anything. The script and
target were removed; the stage's own fix (extraction on a copy) is the way to a clean database.

Run 76: the fixed stage, signed off
-----------------------------------

Run 76 ran the stage of run 72 again with its extraction on a written copy in a process of its own (``make
eco-rev-ccc_bank``, 4 threads, 111 minutes). It repeats run 72's decisions exactly: the same two inputs moved, 371
ECO cells instantiated, 373 cells added and 22 base cells changed (4 moved, 20 resized, 2 rewired), 395 of 496, and
+2.1 ps at SS on extraction and in the flow's final report. Its database now keeps the router's patch wires.

Its sign-off run (``signoff run signoff/ccc_bank.toml -D rev=eco --record``, 4 threads, 17 minutes) ends in
**SIGNOFF PASS**, with routing and LVS passing. Sign-off reads setup +1.3 ps at SS and hold +11.2 ps at FF, 373
cells added, 4 moved and 20 resized with 3,228 nets rerouted, equivalence with the patched RTL, the frozen items,
RTL, IR drop 0.475%, coverage 100% of lines and branches, and mutants 86.7% of all and 95% of control mutants.
Its figures are in runs/signoff.csv under ``ccc_bank-eco``, and the pending rows of the ECO revision are gone.
