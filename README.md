# Regulus-CCC

Regulus-CCC is the compression-control cache of one GPU ROP slice. It keeps the 4-bit compression state of every
256-byte framebuffer tile in 256-bit control lines, serves four ROP ports through four 4-way banks, translates
missing lines in a shared two-level TLB, and fills and writes back lines over a 256-bit credit port to L2. It is
built in ASAP7 for 1.0625 GHz at the SS corner (0.63 V, 100 C) as one top with four bank partitions and one TLB
partition, 84 SRAM macros in all.

![The routed bank partition](doc/bank_routed.png)

The picture is the routed `ccc_bank` of run 41 (124.4 x 103.7 um): sixteen 64x64 data SRAMs in four bit-slice columns of
facing pairs, the four tag SRAMs in the middle, and the line datapath between them and the pin edge at the top.

## Status

The design is **not signed off** as a whole. This machine started with an empty build folder, and every level was
built again from the committed files with `make signoff-build` (runs 64 to 67, runs/clean_rebuild.rst).

- `ccc_bank` (run 64, flow of commit a1e3238): **SIGNOFF PASS**, setup +0.2 ps at SS, hold +11.4 ps at FF, drop
  0.473%, no DRC or LVS fault. The figures equal run 54's.
- `ccc_tlb` (run 65, base and ECO stage): **SIGNOFF PASS**, setup +50.6 ps, hold +8.4 ps.
- `ccc_top` (run 67): the top was built again from synthesis on the rebuilt partitions and routed, with 103
  router violations, all on MMU nets, as in run 61. Its ECO stage on the routed database, which moves those pins
  and now repairs setup and hold to 15 ps, inserted 2,946 hold buffers and rerouted about 10,000 nets. Its router
  reached **0 violations** after 9 passes (104 minutes in all), and the flow's final report on the ECO database
  reads setup +19.4 ps and hold +9.4 ps (at FF, an input port's path). Sign-off and flat timing were not run on
  it, so the top's latest sign-off figures are still those of run 62 (setup +6.7 ps at SS, hold +1.8 ps at FF,
  every item but `rtl` passing), on the RTL before the MMU port change.
- The top's `rtl` check now passes on run 67's placed database. The MMU port ties the walk slot's two constant bits
  itself, so no register is left that the check reduces to a constant (commit a1e3238), and the pending row that
  called this a fault of the check is gone.
- Bank ECO revision (run 68, `make eco-rev-ccc_bank` on run 64): 397 cells added, 11 moved, 86 resized and 1
  removed against a bound of 496, routed without violations, and **-62.9 ps** at SS on the flow's final report,
  as in run 63. The ECO's seven loads on each forward-select register add 62 ps to a base path, and the bank's
  placement estimate reads 66 to 84 ps better than extraction (runs/bank_eco_stage.rst). The margin must come
  from the base bank (review rows S4 and W3).
- The top's ECO revision (ECO b) has not been run on the routed top.
- Review weakness W1 is settled in the pipeline model, and W5 lists two parts of the base RTL that no port shows
  (doc/design_review.rst).

![The routed top](doc/top_routed.png)

The routed top of run 62 (340.4 x 259.2 um): four banks and the TLB (top middle) as blocks, the spine between the
rows, the MMU nets straight down over the TLB on M7, and the top's logic at the spine and the die's east and west
edges.

CI of commit ed85576 in a clean clone with an empty HOME passed 25 of 25 steps in 14 minutes; the commits after it
change run records and this README only. The table below
gives the top's routed figures of run 62 where its sign-off measured them, and of run 40 (old outline) elsewhere.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| One lookup per bank per cycle | 1.000 lookups per bank per cycle | bench test=workload |
| Hit latency at most 10 cycles | 10 cycles | bench test=workload |
| Bench on the RTL and on the synthesized and final netlists | every run passes at every level; both revisions pass on the RTL | runs 40, 45, 48; CI |
| Coverage 90% of lines and branches | bank 100% and 100%, TLB 99.0% and 96.9%; passes at every level | runs 40, 45, 48 |
| Mutants, 85% of 30 and 70% of 20 | bank 86.7% and 95%, TLB 96.7% and 75%; pass at every level | runs 40, 45, 48 |
| Protocol models | both pass, 3.1 and 2.3 million states | `make model` |
| Bank, about 21,000 cells | 21,679 at synthesis, 24,786 placed | runs 41, 45 |
| TLB, about 19,000 cells, 24 to 48 first-level entries | 24 entries: 18,550 at synthesis; 17,067 logic cells placed | run 48 |
| Top's own logic, planned 52,000 cells (corrected at freeze from 13,000) | 51,566 at synthesis at freeze; 47,838 in the routed top of run 40, buffers and ties aside | runs 40, 47 |
| Setup at SS, 941 ps | bank +0.2 ps; TLB +50.6 ps; top +6.7 ps routed (run 62, sign-off); flat timing **-5.1 ps** (6 endpoints, core reset synchroniser into bank 1's state flops, run 62) | runs 54, 48, 62, `make flat-timing` |
| Hold at every corner | bank +11.4 ps (FF); TLB +8.4 ps (FF); top +1.8 ps (FF) routed (run 62, sign-off); flat timing **-6.5 ps** at FF (41 endpoints, TLB results into the top's miss address units, run 62) | runs 54, 48, 62, `make flat-timing` |
| Slew, capacitance, fanout | bank, TLB and top pass (TLB clock pins at most 51.1 ps against 60 ps) | runs 54, 48, 62 |
| Clock skew at the ports | bank 26.5 ps; TLB 19.2 ps; top within sign-off's 47 ps (its clocks check passes) | runs 41, 48, 62 |
| SRAM clock advance about 80 ps at SS, at least 40 ps at FF | bank 56 to 92 and **26 to 52 ps**; TLB 82 to 83 and 42 to 43 ps | run 41's tree, runs/sram_clock_advance.rst |
| Uncertainty 28 and 8 ps, port budgets, 5% OCV | in the SDC of every level and mode; sign-off's sdc, clocks and exceptions checks pass in the bank | run 41 |
| Starting utilization 48% | bank 47.7% and TLB 47.5% at the freeze outline (51.4% and 51.8% on the old one) | `make check-targets`, runs 41, 42 |
| Plain channels at most 8 um, outline about 1.3:1 | 5.184 um; 340.416 x 259.2 um (1.31:1) at freeze, the top of run 40 on 324.864 x 250.56 um | `make check-targets`, `flow/ccc_top/config.mk` |
| Partitions M1 to M6, top M1 to M7, power on M8 and M9 | as set in the flow; the top's grid reaches M9 | `make check-floorplan` |
| SLVT at most 32% of cells | 18.5% over the design (bank 19.9%, TLB 10.5%, top 18.9%) on the routed databases of runs 32, 36, 40; bank 19.8% in run 41 | `make check-targets` |
| Static IR drop at most 3% over the levels | bank 0.473%; TLB 0.204%; top 1.56% on VDD and 1.86% on VSS in sign-off (partitions by their Liberty power only) | runs 54, 48, 62 |
| Routing, antennas, DRC, LVS | bank and TLB: no router violation, DRC and LVS pass; top: no router violation, routing and LVS pass, DRC passes (sign-off's deck on 182 of 910 windows) | runs 54, 48, 62 |
| Scan shift through every chain | bank's 4 and TLB's 4 in their routed netlists, the top's 24 in its routed netlist | `make scan-shift`, runs 32, 36, 40 |
| No control output unknown after reset (four-state) | 79 control outputs known after reset | `make xcheck` |

## What is open

- `ccc_top`: no sign-off of the rebuilt top yet (run 67's ECO database is routed without violations, see Status). runs/signoff.csv has no row of the top, since no
  top run has passed.
- Flat timing across the hierarchy was last read on run 62 with the partitions' runs 54 and 55 (`make
  flat-timing`): setup -5.1 ps at SS in the functional mode (6 endpoints, from `u_core_reset_sync` into
  `u_bank1`'s state flops) and hold -6.5 ps at FF in both modes (41 endpoints, from the TLB's result registers into
  the top's miss address units), where the top alone, on the partitions' views, kept +6.7 and +1.8 ps. Run 67's ECO
  stage repairs the top to 15 ps against the partitions' final views for that reason. Applied to every path, the
  margin cost 2,946 hold buffers, most of them at scan inputs, where run 62 needed 17, and a router that started
  from 17,101 violations, although it ended at none. Flat timing has not been read on run 67.
- The top's mutants pass with two survivors, `rtl/top/ccc_miss_address.sv:125` (`!request_valid` stuck at 1 in the
  idle logic of `g_miss[1]`) and `rtl/bank/ccc_bank_update.sv:53` (`insert` stuck at 1 in `u_bank3`). Neither can
  be seen at a port of the base design (review row W5). The bench now catches the second in the ECO revision,
  where it is a real fault.
- The bank ECO revision misses setup (-62.9 ps at SS, runs 63 and 68) with 12 changes left in its 2% budget. The
  fix is buffers on the forward-select registers, timing the stage on extracted parasitics, and about 40 ps of
  margin in the base bank, which then has to be rerouted, and the top with it.
- The top's ECO revision (ECO b) has not been run on the routed top. Neither revision is signed off as a whole,
  and the hand-off and release 1.0 are not done.
- A clean `make signoff` of both revisions has not been shown to fit in six or seven hours. From an empty build
  folder the partitions were signed off 2 h and 3 h 30 min in, and the top's detailed route took 108 minutes; the
  top's ECO stage with the 15 ps margins took 104 minutes, so the base flow ended about 6 h in, with the losses
  of this session (runs/clean_rebuild.rst, runs/stage_times.rst).
- As before: the bank's margins (+0.2 ps, 0.473% against 0.5%), the bank's SRAM advance at FF (26 ps against
  40 ps), the top's long scan chains (3,567 flops), and `signoff run --record` writing figures of a failing run.

## RTL freeze and the outline

RTL freeze is declared with the RTL of commit db56298. The last changes before it each answer a report: the
request slices at the bank pins lost their clock gates (setup into them at the top's global route,
runs/top_clock_tree.rst), and the top no longer registers the TLB's two constant walk-slot bits (sign-off's
constrained and crossings checks, runs/top_routed.rst). After freeze an RTL change needs a reason from a report,
a review or a failing test. The one change since freeze ties the walk slot's two bits inside the MMU port
(commit a1e3238), on the report of sign-off's `rtl` check.

| Partition | Cells on the floorplan, with scan | Free core | Utilization | Outline |
| --- | --- | --- | --- | --- |
| `ccc_bank` | 3,370 um2 | 7,059 um2 | 47.7% | 124.416 x 103.68 um |
| `ccc_tlb` | 2,994 um2 | 6,302 um2 | 47.5% | 81.216 x 103.68 um |

The die is 340.416 x 259.2 um (1.31:1): the upper row holds two banks and the TLB with two 5.184 um channels, and
the spine grew by one 8.64 um step to 51.84 um for the top's own logic. Widths are whole steps of 1.728 um and
heights of 8.64 um, so that mirrored copies stay on the top's tracks. The figures are from `make check-targets`
on the floorplans of runs 41 and 42.

## Tools

- `signoff` (the installed sign-off command): only SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenSTA,
  Verilator, Icarus Verilog, KLayout, and Debian's rumur for the protocol models.

## Building and testing

The test command is `bash .ci/run`. It runs sign-off's lock, design, bench, coverage and mutants at every level,
lock, design and bench of the ECO revision of the bank and the top, the bank through global placement with `signoff run --early` on what it placed, `--early` on the TLB's and the
top's synthesized netlists, the four-state reset check, scan shift through the placed bank's chains, the
floorplan and scan check, and the bad cases of the project's own checks, and ends with a line
`N passed, M failed`. Its last run here, on commit d2e2ca7 in a clean clone with an empty HOME, passed 25 of 25
steps in 17 minutes; the later commits change run records and this README only.

| Command | Does |
| --- | --- |
| `make synth-LEVEL floorplan-LEVEL place-LEVEL` | one level through placement (LEVEL is ccc_bank, ccc_tlb or ccc_top) |
| `make cts-LEVEL route-LEVEL final-LEVEL` | clock tree, routing, and the final database, netlist, SPEF and GDS |
| `make eco-LEVEL` | clock-leaf split and slew, setup and hold repair on the routed database, into the `eco` variant, from which the TLB is delivered (`signoff/ccc_tlb.toml` reads it; `-D variant=base` reads the routed one) |
| `make abstract-LEVEL` | a partition's LEF and Liberty (slow, fast, typical) for the top, from its final database, one corner a session |
| `make all` | every level to GDS, partitions first |
| `make signoff` | every level from a clean tree to GDS, `signoff run` at each, and every check below |
| `make flat-timing` | setup and hold across the whole hierarchy in sta, both corners and both modes |
| `make check-targets` | SLVT share, starting utilization, channel widths, summed IR drop, latency and throughput |
| `make scan-shift` | scan shift through every chain of every level, in Verilator |
| `make xcheck` | four-state (Icarus) reset check of the whole design |
| `make model` | both Murphi models (about 5 minutes) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make synth-rev-ccc_bank eco-rev-ccc_bank` | the bank's ECO revision: the patched RTL synthesized whole for the equivalence check, and the patch's gates placed into the routed base bank and rerouted (`ECO_ROUTE=0` stops after placement) |
| `make rev-eco` | the ECO revision's RTL: the patches of `eco/` applied to a copy in `build/rev_eco`; `signoff run ... -D rev=eco` then judges it |
| `make grid-study` | static drop of the top's grid with the partitions drawing their own power (`GRID_STAGE`, `GRID_PDN`, `GRID_TOP_MW`) |
| `make layout-picture` | the pictures of the routed bank and TLB in `doc/` |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level; with `--record` it writes the level's figures to `runs/signoff.csv`, which is generated and committed |

`build/` holds every result and is never committed.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `bank/`, `tlb/`, `top/` |
| `tb/` | the self-checking top-level testbench, reference model, L2 and MMU models, SRAM models |
| `model/` | Murphi models of the message protocol and of the bank pipeline |
| `constraints/` | SDC by level and mode (`flow.sdc`, `func.sdc`, `shift.sdc`) |
| `flow/` | ORFS configuration and the Tcl library of each level (floorplan, power grid, scan, clock) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `tests/cases/` | the project's own checks (floorplan and scan, scan shift, four-state reset, flat timing, targets) and their bad inputs |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
