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

The design is **not signed off** as a whole. Every level has now reached GDS and a whole `signoff run`, the bank
partition is signed off, and the RTL is frozen (see below).

- `ccc_bank` (run 41): rebuilt at the freeze outline with the denser grid, flops keeping their RTL names and a
  20% slew margin. Its whole sign-off run with `--record` ends in **SIGNOFF PASS** (setup
  +0.2 ps at SS, hold +11.4 ps at FF, drop 0.473%, no DRC or LVS fault), and `runs/signoff.csv` holds its figures.
- `ccc_tlb` (run 36, old outline and grid): meets timing, and misses the slew limit on its scan enable (32 to 122
  pins) and its IR-drop share by 0.018 points. At the freeze outline with the new grid it has reached global
  route only (run 42).
- `ccc_top` (run 40, RTL before freeze, old outline and views): routed with no violation, then setup -134.7 ps,
  hold -80.6 ps, port skew 112 ps, 111 slew misses, VSS cut off at its first row, 14% VDD drop over the
  partitions and one short into a bank. Flat timing across the hierarchy misses setup by 154.2 ps (SS) and hold
  by 120.2 ps (FF). The top's routed clock tree is the first cause (runs/top_routed.rst).

The bank's figures come from run 41 (flow and RTL of commit 9cde811, sign-off from a checkout of commit 3947e81
with the pending list of the commit that adds `runs/signoff.csv`), the TLB's from run 36 (commit 4f9e3c3), the
top's from run 40 (its clock-tree database of run 35, commit 7a4df9a, routed and signed off from a checkout of
commit f41e0fb, whose RTL differs from the layout's only in the request slices; the RTL comparison passes). The CI
run of commit 74788ad (`bash .ci/run` in a clean clone with an empty HOME) passed 22 of 22 steps in 16 minutes;
later commits change documents only.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| One lookup per bank per cycle | 1.000 lookups per bank per cycle | bench test=workload |
| Hit latency at most 10 cycles | 10 cycles | bench test=workload |
| Bench on the RTL and on the synthesized and final netlists | every run passes at every level | runs 40, 41, 36 |
| Coverage 90% of lines and branches | bank 100% and 100%; passes at every level | runs 40, 41 |
| Mutants, 85% of 30 and 70% of 20 | bank 86.7% and 95%; pass at every level | runs 40, 41 |
| Protocol models | both pass, 3.1 and 2.3 million states | `make model` |
| Bank, about 21,000 cells | 21,679 at synthesis, 24,786 placed | run 41 |
| TLB, about 19,000 cells, 24 to 48 first-level entries | 24 entries: 18,554 at synthesis; 21,007 after its tree | runs 30, 42 |
| Top's own logic, about 13,000 cells | 47,838 in the routed top, buffers and ties aside, **missed** | run 40 |
| Setup at SS, 941 ps | bank +0.2 ps; TLB +33.5 ps; top **-134.7 ps**; flat **-154.2 ps** | runs 41, 36, 40, `make flat-timing` |
| Hold at every corner | bank +11.4 ps (FF); TLB +13.6 ps (FF); top **-80.6 ps** (FF); flat **-120.2 ps** (FF) | runs 41, 36, 40, `make flat-timing` |
| Slew, capacitance, fanout | bank passes; TLB **32 to 122 pins** on its scan enable; top **111 pins** | runs 41, 36, 40 |
| Clock skew at the ports | bank 26.5 ps; top **112 ps** against 47 ps | runs 41, 40 |
| SRAM clock advance about 80 ps at SS, at least 40 ps at FF | bank 56 to 92 and **26 to 52 ps**; TLB 82 to 83 and 42 to 43 ps | run 41's tree, runs/sram_clock_advance.rst |
| Uncertainty 28 and 8 ps, port budgets, 5% OCV | in the SDC of every level and mode; sign-off's sdc, clocks and exceptions checks pass in the bank | run 41 |
| Starting utilization 48% | bank 47.7% and TLB 47.5% at the freeze outline (51.4% and 51.8% on the old one) | `make check-targets`, runs 41, 42 |
| Plain channels at most 8 um, outline about 1.3:1 | 5.184 um; 340.416 x 259.2 um (1.31:1) at freeze, the top of run 40 on 324.864 x 250.56 um | `make check-targets`, `flow/ccc_top/config.mk` |
| Partitions M1 to M6, top M1 to M7, power on M8 and M9 | as set in the flow; the top's grid reaches M9 | `make check-floorplan` |
| SLVT at most 32% of cells | 18.5% over the design (bank 19.9%, TLB 10.5%, top 18.9%) on the routed databases of runs 32, 36, 40; bank 19.8% in run 41 | `make check-targets` |
| Static IR drop at most 3% over the levels | bank 0.473%; TLB **0.518%** (old grid); top **14.0%** on VDD over the partitions | runs 41, 36, 40 |
| Routing, antennas, DRC, LVS | bank: no router violation, DRC and LVS pass; top: no router violation, **LVS open** (VSS, one short) | runs 41, 40 |
| Scan shift through every chain | bank's 4 and TLB's 4 in their routed netlists, the top's 24 in its routed netlist | `make scan-shift`, runs 32, 36, 40 |
| No control output unknown after reset (four-state) | 79 control outputs known after reset | `make xcheck` |

## What is open

- The top must be rebuilt on the frozen RTL and outline, with the partitions of the new grid. Before that it needs
  a clock structure of its own: its routed tree put 215 ps of skew into the crossbar paths (a root net of
  122 x 82 um, leaf nets 122 um wide), and its port skew is 112 ps against 47 ps.
- The top's grid over the partitions: M7 straps at 10.8 um drop 14% to a bank that draws 135 mW (124 mW of it in
  its SRAMs). The bump list in `signoff/ccc_top.toml` was made for the old die and is made again from the new
  floorplan by `scripts/bump_sources.tcl`.
- The top's first row lay on the die edge, where its VSS rail had no via (124 pins cut off, also an LVS open);
  the flow now starts the rows two rows in. One top net shorted into a bank, whose routing it met because the top
  was placed and routed against the bank's clock-tree abstract; the rebuild uses the routed abstracts.
- The TLB at the freeze outline and grid is not detailed-routed yet. Its old routing took 204 minutes, and the
  bank's took 171 minutes at 4 threads with the denser grid, whose via stacks take about 13% of the M3 tracks in
  the rows.
- The bank's setup slack is +0.2 ps at SS and its VDD drop 0.473% against 0.5%: no margin at either.
- The bank's SRAM clock advance is 26 ps at FF for the latest macro, against the plan's 40 ps; hold buffers cover
  the rest.
- The top's own logic is about four times its estimate (the 64 surface range comparators of the front ends, the
  return buffer of one line for each of the 16 possible outstanding fills, the write-back queue and the register
  stages at the partition pins), so the top's size check fails.
- The top's own scan chains are 3,324 flops long against 1,221 in a bank, so shift time is set by the top.
- The bank ECO path (conditional update from the M-stage registers to the farthest SRAM write enable, with the
  clock advance counted) has not been timed on the patched RTL.
- The ECO stage (`make eco-LEVEL`) now routes, but its repair does not see the slew of a net that reads under the
  limit on estimates and over it once extracted (runs/bank_eco.rst).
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
| `make eco-LEVEL` | slew, setup and hold repair on the routed database, into the `eco` variant (`signoff run ... -D variant=eco`) |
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
