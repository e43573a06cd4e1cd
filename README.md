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

The design is **not signed off** as a whole. The bank partition is signed off, the TLB partition misses sign-off on one
clock pin, and the top has been rebuilt at the freeze outline through its clock tree and global route but not yet
detailed-routed. The RTL is frozen (see below).

- `ccc_bank` (run 45, a rebuild of run 41 on a new machine that repeated it exactly): its whole sign-off run ends
  in **SIGNOFF PASS** (setup +0.2 ps at SS, hold +11.4 ps at FF, drop 0.473%, no DRC or LVS fault), with the
  figures of `runs/signoff.csv`.
- `ccc_tlb` (runs 43 and 46): routed at the freeze outline with its new grid. Its routed database missed
  sign-off's clock-pin slew at one leaf and one repair net's slew (run 43); it is now delivered from its ECO stage,
  which splits slow clock leaves and repairs slew on the extracted database. Its whole sign-off run (run 46)
  passes every check but one: the clock slew at one register pin is 78.7 ps against 60 ps, at an outlier sink 70 um from the rest of its
  leaf, which the ECO's split at the median cannot separate. Setup +55.4 ps at SS, hold +8.1 ps at FF, drop 0.204%, electrical, DRC and LVS pass.
- `ccc_top` (run 47): placed at the freeze outline against the partitions' clock-tree views, with the clock entry
  chain, the denser grid, and the MMU pins and nets changed for routing over the TLB. Global routing still
  overflows on 688 cell edges, all MMU nets over the TLB, and the top is not detailed-routed. Its register clock
  arrivals spread over about 170 ps at SS, which costs about 9,400 hold buffers and puts the ROP port
  registers up to 52 ps after the mean, so the top needs a clock structure of its own before it is routed
  (runs/freeze_outline_build.rst). The last routed top, with a whole sign-off run, is run 40, on the old outline and grid:
  setup -134.7 ps, hold -80.6 ps, port skew 112 ps, 14% VDD drop over the partitions, an LVS open and one short.
  Flat timing across that hierarchy missed setup by 154.2 ps (SS) and hold by 120.2 ps (FF).

The bank's figures come from run 45 (flow and RTL of commit 22a4f78, sign-off from the tree of commit 11f2c91),
which equal those of run 41; the TLB's from run 46 (commit 22a4f78, its ECO stage and sign-off from the tree of
commit 11f2c91 with this commit's pending list); the top's from run 47 (commit 11f2c91) and run 40 (commit
f41e0fb). The CI run of commit a868a37 (`bash .ci/run` in a clean clone with an empty HOME) passed 22 of 22
steps in 17 minutes; the later commit changes documents only.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| One lookup per bank per cycle | 1.000 lookups per bank per cycle | bench test=workload |
| Hit latency at most 10 cycles | 10 cycles | bench test=workload |
| Bench on the RTL and on the synthesized and final netlists | every run passes at every level | runs 40, 45, 46 |
| Coverage 90% of lines and branches | bank 100% and 100%, TLB 99.0% and 96.9%; passes at every level | runs 40, 45, 46 |
| Mutants, 85% of 30 and 70% of 20 | bank 86.7% and 95%, TLB 96.7% and 75%; pass at every level | runs 40, 45, 46 |
| Protocol models | both pass, 3.1 and 2.3 million states | `make model` |
| Bank, about 21,000 cells | 21,679 at synthesis, 24,786 placed | runs 41, 45 |
| TLB, about 19,000 cells, 24 to 48 first-level entries | 24 entries: 18,550 at synthesis; 21,242 placed, 17,067 of them logic | run 46 |
| Top's own logic, about 13,000 cells | 47,838 in the routed top, buffers and ties aside, **missed** | run 40 |
| Setup at SS, 941 ps | bank +0.2 ps; TLB +55.4 ps; top **-134.7 ps**; flat **-154.2 ps** | runs 45, 46, 40, `make flat-timing` |
| Hold at every corner | bank +11.4 ps (FF); TLB +8.1 ps (FF); top **-80.6 ps** (FF); flat **-120.2 ps** (FF) | runs 45, 46, 40, `make flat-timing` |
| Slew, capacitance, fanout | bank and TLB pass; TLB clock-pin slew **78.7 ps at one pin** against 60 ps; top **111 pins** | runs 45, 46, 40 |
| Clock skew at the ports | bank 26.5 ps; TLB 19.6 ps; top **112 ps** against 47 ps | runs 41, 46, 40 |
| SRAM clock advance about 80 ps at SS, at least 40 ps at FF | bank 56 to 92 and **26 to 52 ps**; TLB 82 to 83 and 42 to 43 ps | run 41's tree, runs/sram_clock_advance.rst |
| Uncertainty 28 and 8 ps, port budgets, 5% OCV | in the SDC of every level and mode; sign-off's sdc, clocks and exceptions checks pass in the bank | run 41 |
| Starting utilization 48% | bank 47.7% and TLB 47.5% at the freeze outline (51.4% and 51.8% on the old one) | `make check-targets`, runs 41, 42 |
| Plain channels at most 8 um, outline about 1.3:1 | 5.184 um; 340.416 x 259.2 um (1.31:1) at freeze, the top of run 40 on 324.864 x 250.56 um | `make check-targets`, `flow/ccc_top/config.mk` |
| Partitions M1 to M6, top M1 to M7, power on M8 and M9 | as set in the flow; the top's grid reaches M9 | `make check-floorplan` |
| SLVT at most 32% of cells | 18.5% over the design (bank 19.9%, TLB 10.5%, top 18.9%) on the routed databases of runs 32, 36, 40; bank 19.8% in run 41 | `make check-targets` |
| Static IR drop at most 3% over the levels | bank 0.473%; TLB 0.204%; top **14.0%** on VDD over the partitions (old grid) | runs 45, 46, 40 |
| Routing, antennas, DRC, LVS | bank and TLB: no router violation, DRC and LVS pass; top: no router violation, **LVS open** (VSS, one short); the rebuilt top **overflows in global route** | runs 45, 46, 40, 47 |
| Scan shift through every chain | bank's 4 and TLB's 4 in their routed netlists, the top's 24 in its routed netlist | `make scan-shift`, runs 32, 36, 40 |
| No control output unknown after reset (four-state) | 79 control outputs known after reset | `make xcheck` |

## What is open

- The top at the freeze outline (run 47) has reached global route, which overflows on 688 cell edges, all on MMU
  nets that detour over the TLB. The global router's top layer and the MMU pins are fixed (M7 is now open over
  the partitions, and the MMU nets alone route clean); moving the MMU port buffers 10.8 um deeper into the spine
  cut the overflow to 472 edges only. The next try draws the MMU nets as fixed M7 wires before global routing.
- The top's clock tree: register arrivals spread over about 170 ps at SS with about 670 ps of insertion, which
  costs about 9,400 hold buffers and breaks the 47 ps port window at the ROP registers. The tree builder's
  cluster and buffer settings do not change it (runs/freeze_outline_build.rst); the top needs a clock trunk of
  its own with taps for its register groups.
- The TLB's one clock pin over the slew limit (78.7 ps), at an outlier sink of a leaf; the ECO's leaf split is to
  split at the widest gap between sinks rather than at the median.
- The top's new grid (M7 every 5.4 um under 2 um M8/M9 straps) dropped 10.7 mV on VDD in a floorplan study that
  was not kept as a script (run 44); sign-off has not analysed it.
- The partitions' routed clock tree paths are 30 to 40 ps shorter than their clock-tree views (bank, run 45), so
  the top's 255 ps partition advance is to be set again from the routed views before the top is routed.
- The bank's setup slack is +0.2 ps at SS and its VDD drop 0.473% against 0.5%: no margin at either.
- The bank's SRAM clock advance is 26 ps at FF for the latest macro, against the plan's 40 ps; hold buffers cover
  the rest.
- The top's own logic is about four times its estimate (the 64 surface range comparators of the front ends, the
  return buffer of one line for each of the 16 possible outstanding fills, the write-back queue and the register
  stages at the partition pins), so the top's size check fails.
- The top's own scan chains are 3,324 flops long against 1,221 in a bank, so shift time is set by the top.
- The bank ECO path (conditional update from the M-stage registers to the farthest SRAM write enable, with the
  clock advance counted) has not been timed on the patched RTL.
- The ECO stage (`make eco-LEVEL`) does not see the slew of a net that reads under the limit on estimates and
  over it once extracted in the bank (runs/bank_eco.rst); in the TLB it repaired such a net after extraction.
- `signoff run --record` writes a level's figures to `runs/signoff.csv` even when the run fails: the TLB's there
  are those of run 46, which failed on one clock pin.
- The locked planned cell counts (42,000, 38,000 and 26,000) are twice the specification's estimates (21,000,
  19,000 and 13,000), so sign-off's size check is looser than the specification. The counts above are held to
  the estimates.

## RTL freeze and the outline

RTL freeze is declared with the RTL of commit db56298. The last changes before it each answer a report: the
request slices at the bank pins lost their clock gates (setup into them at the top's global route,
runs/top_clock_tree.rst), and the top no longer registers the TLB's two constant walk-slot bits (sign-off's
constrained and crossings checks, runs/top_routed.rst). After freeze an RTL change needs a reason from a report,
a review or a failing test.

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
the bank through global placement with `signoff run --early` on what it placed, `--early` on the TLB's and the
top's synthesized netlists, the four-state reset check, scan shift through the placed bank's chains, the
floorplan and scan check, and the bad cases of the project's own checks, and ends with a line
`N passed, M failed`.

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
