# Regulus-CCC

Regulus-CCC is the compression-control cache of one GPU ROP slice. It keeps the 4-bit compression state of every
256-byte framebuffer tile in 256-bit control lines, serves four ROP ports through four 4-way banks, translates
missing lines in a shared two-level TLB, and fills and writes back lines over a 256-bit credit port to L2. It is
built in ASAP7 for 1.0625 GHz at the SS corner (0.63 V, 100 C) as one top with four bank partitions and one TLB
partition, 84 SRAM macros in all.

![The placed bank partition](doc/bank_placed.png)

The picture is the placed `ccc_bank` (119.2 x 103.7 um): sixteen 64x64 data SRAMs in four bit-slice columns of
facing pairs, the four tag SRAMs in the middle, and the line datapath between them and the pin edge at the top.

## Status

The design is **not signed off**. Every level has been synthesized and placed at 941 ps, and the partitions have
clock trees; nothing has been routed, so every layout, timing and deck check of `signoff` after placement stands
open in `signoff/pending`. The RTL is not frozen.

Flow figures come from the runs recorded in `runs/` on the RTL and scripts of commit b526db0. Bench, coverage
and mutant figures come from the CI run of commit 4a7246d (`bash .ci/run`, 18 of 18 steps passed in 17 minutes).

| Target (specification) | Measured | Run |
| --- | --- | --- |
| One lookup per bank per cycle | 1.000 lookups per bank per cycle | bench test=workload |
| Hit latency at most 10 cycles | 9 cycles | bench test=workload |
| Bench, 11 runs | all pass, 13.9 s of simulation | `signoff --only design,bench` |
| Coverage 90% of lines and branches | lines: bank 100%, TLB 99.0%, top 99.1%; branches: 100%, 96.9%, 98.1% | `signoff --only coverage`, each level |
| Mutants 26 of 30 and 14 of 20 | bank 26 and 18, TLB 29 and 16, top 28 and 20 | `signoff --only mutants`, each level |
| Protocol models | both pass, 3.1 and 2.3 million states | `make model` |
| Bank, about 21,000 cells | 21,513 at synthesis with its 20 SRAMs | runs/first_synthesis.rst |
| TLB, about 19,000 cells, 24 to 48 first-level entries | 24 entries: 18,554 at synthesis (32 entries: 22,285) | runs/current_rtl_tree.rst |
| Top's own logic, about 13,000 cells | 52,516 at synthesis, **missed** (see below) | runs/first_synthesis.rst |
| Placed setup WNS within 5% of 941 ps (-47 ps) | bank +7.5 ps, TLB +93.8 ps, top -14.8 ps | runs/current_rtl_tree.rst |
| Setup after the partitions' clock trees | bank -1.5 ps, TLB +52.4 ps; hold +14.7 and +14.4 ps | runs/current_rtl_tree.rst |
| Uncertainty 28 and 8 ps, port budgets, 5% OCV | in the SDC of every level and mode; `signoff --early` passes at every level | CI |
| Starting utilization 48% | 48% of the free core in both partitions; 54.2% and 52.9% once placed | `make check-floorplan` |
| Plain channels at most 8 um, outline about 1.3:1 | 5.184 um; 324.864 x 250.56 um (1.30:1) | `make check-floorplan` |
| Partitions M1 to M6, top M1 to M7, power on M8 and M9 | as set in the flow; the top's grid reaches M9 | `make check-floorplan` |
| SLVT at most 32% of cells | bank 18.5%, TLB 9.9% after the tree; top not counted | runs/current_rtl_tree.rst |
| Static IR drop, routing, antennas, DRC, LVS, hold at sign-off | not measured (nothing routed) | open |

## What is open

- Clock tree of the top, routing, GDS and every sign-off check after placement, at every level. The SRAM clock
  advance is not built, so the partitions' trees carry about 4,700 (bank) and 3,800 (TLB) hold buffers.
- The top's own logic is four times its estimate (the 64 surface range comparators of the front ends, the return
  buffer of one line for each of the 16 possible outstanding fills, the write-back queue), so the top's size
  check will fail at 1.5 times its locked planned size until the RTL is reworked.
- Three partition interfaces are not registered on the top's side, although the partitions' budgets (470 ps
  outside) assume they are: the write-back lanes through the west merge, the responses through the return
  crossbar's arbiter, and the requests through the crossbar's select, which took 640 to 730 ps on an earlier top
  placement. Flat timing across the hierarchy has not been run.
- The top's placed WNS is with ideal top clocks against partition views that carry their own insertion delay, so
  it must be confirmed after the top's tree.
- The bank ECO path (conditional update from the M-stage registers to the farthest SRAM write enable, with the
  clock advance counted) has not been timed on the patched RTL.
- Surviving mutants that no port can show are explained in the run notes; the bank's divert rule has no test that
  fails without it. The four-state simulation, the scan shift simulation and the SLVT, utilization and IR-sum
  scripts are not written yet.
- The locked planned cell counts (42,000, 38,000 and 26,000) are twice the specification's estimates (21,000,
  19,000 and 13,000), so sign-off's size check is looser than the specification. The counts above are held to
  the estimates.

## Tools

- `signoff` (the installed sign-off command): only SIGNOFF PASS counts as signed off.
- OpenROAD and OpenROAD-flow-scripts with the asap7 platform (`$FLOW_HOME`), Yosys with read_slang, OpenSTA,
  Verilator, Icarus Verilog, KLayout, and Debian's rumur for the protocol models.

## Building and testing

The test command is `bash .ci/run`. It runs sign-off's lock, design, bench, coverage and mutants at every level,
the bank through global placement with `signoff run --early` on what it placed, `--early` on the TLB's and the
top's synthesized netlists, and the floorplan and scan check, and ends with a line `N passed, M failed`.

| Command | Does |
| --- | --- |
| `make synth-LEVEL floorplan-LEVEL place-LEVEL` | one level through placement (LEVEL is ccc_bank, ccc_tlb or ccc_top) |
| `make cts-LEVEL abstract-LEVEL` | clock tree and the partition views for the top |
| `make all` | every level through placement, partitions first |
| `make model` | both Murphi models (about 5 minutes) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `signoff run signoff/LEVEL.toml` | the sign-off of one level |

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
| `scripts/`, `tests/cases/` | the floorplan and scan check and its bad input |
| `doc/` | specification, interface, design review, integration notes, protocol models |
| `runs/` | the table of runs and a record of each run that decided something |
