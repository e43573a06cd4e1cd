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

The RTL of main carries the repairs that change the netlists of `ccc_top` and `ccc_tlb` (commits e830d35,
8e9fca9, 4942bcd, 15930df and 28dfa63). After a core reset the register block raises its ready level only once a
restart handshake shows that the port has seen it low, so no access is performed twice, an acknowledged access is
not repeated and a read keeps its data. The handshake's state has no reset and keeps its two-bit code, in which
every value is a state. A second-level TLB fill reads its set and takes the first invalid way that it finds then,
so concurrent and faulting walks on one set never evict a valid page. The TLB's assertions are off from a scan
shift until the next reset. The bench has a test for each (`csr_at_core_reset`, `csr_min_core_reset`,
`tlb_set_walks`, `tlb_fault_way`, `scan_shift`), checks `csr_ack` against its bound at a reset and its order
against `csr_req`, and passes on main at every level (RTL only). Run 99, `make signoff` from an empty build
folder at commit dd2d00b, laid out every level of the present RTL in both revisions (runs/rtl_repair_relayout.rst).

- `ccc_bank` (RTL unchanged, runs 99 and 101): **SIGNOFF PASS** under the release bars (`make signoff`'s
  `signoff.ccc_bank` stage): setup +0.2 ps at SS, hold +11.4 ps at FF, drop 0.473%, the figures of run 93's bank,
  which runs 99 and 101 repeat.
- **Bank ECO revision (ECO a)** (the `ccc_bank.rev_eco` stage of runs 99 and 101): **SIGNOFF PASS** under the
  release bars with the present bench (`signoff.ccc_bank-eco` stage): setup +1.3 ps, hold +11.2 ps, drop 0.475%. The
  ECO added 373 cells, resized 20 and moved 4 of 24,806, and rerouted 3,228 nets (run 94, which runs 99 and 101
  repeat); in run 101 its rounds on the routed, extracted ECO took the bank from -0.7 to +2.1 ps of setup in the
  flow's timing. The frozen check holds outline, pins, pin order, clock tree and every other cell's place, the SRAMs
  among them.
- `ccc_tlb` (the present RTL, runs 99 and 101, base and ECO stage): **SIGNOFF PASS** under the release bars
  (`signoff.ccc_tlb` stage): setup +41.7 ps, hold +9.3 ps, drop 0.203%, 18,494 cells at synthesis. Its scan shift
  passes through its 4 chains on the delivered (`eco`) database, whose SLVT share is 11.2%.
- `ccc_top`, base revision of the present RTL (run 101): **SIGNOFF PASS** under the release bars (`make
  signoff`'s `signoff.ccc_top` stage): setup +15.4 ps at SS, hold +9.4 ps at FF, drop 1.86%, port skew 46.4 ps,
  60,480 cells placed, 143,682 over the levels. Flat timing across the hierarchy passes in all four sessions
  (`flat` stage): setup +0.2 ps at SS and hold +1.2 ps at FF; with ECO a alone (`flat-eco-a`) +2.1 ps and +1.7 ps.
  **Handed off** from run 101: `handoff/base.manifest.tsv` lists its 27 files, bank, TLB and top, with the top's
  abstract from its `flat` database (`make abstract-ccc_top`, then `make handoff REV=base RUN_ccc_bank=101
  RUN_ccc_tlb=101 RUN_ccc_top=101`).
- `ccc_top`, ECO revision of the present RTL (run 101): **SIGNOFF PASS** under the release bars (`make signoff`'s
  `signoff.ccc_top-eco` stage): setup +15.8 ps at SS, hold +9.2 ps at FF, drop 1.86%, port skew 46.4 ps, 60,479
  cells placed. Its frozen check passed: 6 cells added, the 7 named gates removed, 2 resized by the timing ECO,
  none moved, 427 nets rerouted. Flat timing of the ECO revision passes in all four sessions (`flat-rev`): setup
  +2.1 ps at SS, hold +1.8 ps at FF. **Handed off** from run 101 (`handoff/eco.manifest.tsv`, `make abstract-ccc_top
  DELIVERED_VARIANT_ccc_top=rev_eco`, then `make handoff REV=eco RUN_ccc_bank=101 RUN_ccc_tlb=101
  RUN_ccc_top=101`). The hand-off of both revisions replaces that of run 92 (commit e546d10, RTL d8dd944), whose top
  had three faults of the register port at a core reset: an acknowledged write was performed again after a core
  reset, a read acknowledged in a core reset's first `reg_clk` edges could return 0, and a write raised as a
  minimum core reset started was performed twice with `csr_ack` falling before `csr_req`.
- The top's three items of run 99's layout and their mends. Run 99 laid both revisions of the present RTL out, and
  on that layout `make signoff` of commit e9ca807 failed the ECO top on setup at SS (-1.4 ps on 1 of 22,878
  endpoints, from the fill queue's read pointer through ECO b's `send_write_back` into
  `u_mem_engine/u_data_gate/u_icg/ENA`, whose clock arrives about 257 ps early) and on a frozen exception
  (`*place*`) that matched no change, and flat timing of the base revision, run by hand, failed hold at FF by
  1.8 ps (TNS -12.4 ps) on 13 registers of the fill queue's `input_request` fed by the banks.
  - ECO b judged its paths on placement parasitics. The ECO top's stage now extracts the routed ECO and swaps
    cells of the ECO's paths to faster threshold-voltage twins of their footprint until every path through the new
    cells has 15 ps of setup at SS on those parasitics, with hold at 5 ps or more at FF
    (`flow/ccc_top/eco_timing.tcl`). In run 101 it read the path at -1.4 ps, as sign-off had on run 99, and two
    swaps of base cells on it (a BUFx10 from LVT to SLVT, an XNOR2x2 from RVT to LVT) took it to +19.1 ps; the
    ECO top then signed off at +15.8 ps. ECO a already times its routed, extracted result and resizes its gates on
    it while the bank's setup at SS is negative.
  - The flat-timing ECO read a fix list written on an earlier layout. `make signoff`'s `ccc_top.flat` stage now
    runs flat timing of the base bank, the TLB's and the top's repair stages with the flow's extraction, lists
    every endpoint below 10 ps, and applies those fixes; a hold entry that the capturing register's
    threshold-voltage swap leaves short gets slower twins of the top cells on its data path, with setup kept at
    25 ps at those cells and 10 ps at the register (view-based), and no wire moves (`flow/ccc_top/flat_eco.tcl`).
    In run 101 that flat timing found the miss again (-1.8 ps, 14 endpoints), the ECO swapped the capturing
    registers of 100 hold entries (99 from LVT to RVT, one to SLVT; the 14 gained 2.9 to 3.9 ps each) and one
    data-path gate, and flat timing with sign-off's extraction then read hold +1.2 ps at FF.
  - The ECO top's frozen exceptions name the seven gates that ECO b removes (`u_mem_engine/u_arbiter/_07_`,
    `_08_` and `_10_` to `_14_`), where `*_` matched nearly every gate and register of the top. In run 101 ECO b
    removed exactly those seven, and the ECO top's frozen check passed on its final database.
- Run 101, `make signoff`'s stages from an empty build folder on this machine, gave every stage its stamp in 7.3 h
  from the first start to the last end, in four `make` calls: its layout stages from the tree of commit c1b40d4
  and the rest from that of 2dc758a, whose layout inputs are the same, so the figures above come from those two
  commits (runs/rtl_repair_relayout.rst). It
  repeats run 99's layout where the inputs are the same (detailed route clean after 7 passes); the bank, the ECO
  bank and the TLB passed their release runs again with run 99's figures, scan shift passes through every chain of
  both revisions, and the target check over both revisions passes (`own-checks`).
- `make signoff` runs in stages keyed to the content of their inputs. Run 99 ran its physical stages from an empty
  build folder through ECO b in 5 h 18 min; its sign-off stages of the tops did not end within the session
  (runs/stage_times.rst). The scripts of the later ECO stages (the flat-timing ECO, ECO a, ECO b and its timing
  ECO) and the ECO top's sign-off configuration are read by their own stages alone, so a change to one of them
  reruns that stage and those after it.
- `flow/ccc_top/flat_fixes_routed.tsv`, the flat-timing ECO's fix list of run 77's layout, is no longer read by
  `make signoff`, whose stage read it up to commit 9a916ce (run 99); `make eco-flat-ccc_top` alone still reads it
  unless given another list.

![The routed top](doc/top_routed.png)

The routed top of run 99, its delivered `flat` database (340.4 x 259.2 um; `make layout-picture`): four banks and the TLB (top middle) as blocks,
the spine between the rows, the MMU nets straight down over the TLB on M7, and the top's logic at the spine and the
die's east and west edges.

CI of commit 5a7c7b8 in a clean clone with an empty HOME passed 28 of 28 steps in 22 minutes, beside run 101's
stages; later commits change the flat-timing ECO, `make eco-figures`, the pending list's project rows, the
hand-off manifests and documents, on none of which CI's steps depend. The table gives the partitions' figures of runs 93, 94,
98, 99 and 101 where they measured them, and the tops' routed figures of run 101, where sign-off measured them,
and of run 40 (old outline) elsewhere.

| Target (specification) | Measured | Run |
| --- | --- | --- |
| One lookup per bank per cycle | 1.000 lookups per bank per cycle | bench test=workload |
| Hit latency at most 10 cycles | 10 cycles | bench test=workload |
| Bench on the RTL and on the synthesized and final netlists | every run passes at every level; both revisions pass on the RTL | runs 40, 45, 48; CI |
| Coverage 90% of lines and branches | bank 100% and 100%, TLB 99.0% and 96.9%; passes at every level | runs 40, 45, 48 |
| Mutants, 85% of 30 and 70% of 20 | bank 93.3% and 100%, top 93.3% and 100% (CI of 5037aa7), TLB 96.7% and 95% (bench of 7c41df0); pass at every level | CI, sign-off's mutant check |
| Protocol models | both pass, 3.1 and 2.3 million states | `make model` |
| Bank, about 21,000 cells | 21,679 at synthesis, 24,786 placed | runs 41, 45 |
| TLB, about 19,000 cells, 24 to 48 first-level entries | 24 entries: 18,494 at synthesis | run 98 |
| Top's own logic, planned 52,000 cells (corrected at freeze from 13,000) | 51,566 at synthesis at freeze; 47,838 in the routed top of run 40, buffers and ties aside | runs 40, 47 |
| Setup at SS, 941 ps | bank +0.2 ps; TLB +41.7 ps; ECO bank +1.3 ps; base top +15.4 ps, flat timing +0.2 ps, with ECO a alone +2.1 ps; ECO top +15.8 ps, flat timing +2.1 ps | runs 99 and 101; run 101 |
| Hold at every corner | bank +11.4 ps; TLB +9.3 ps; ECO bank +11.2 ps; base top +9.4 ps at FF, flat timing +1.2 ps at FF, with ECO a alone +1.7 ps; ECO top +9.2 ps at FF, flat timing +1.8 ps at FF | runs 99 and 101; run 101 |
| Slew, capacitance, fanout | bank, TLB and top pass (top's worst data slew 313 ps against 320 ps at SS; TLB clock pins at most 51.1 ps against 60 ps) | runs 64, 65, 67 |
| Clock skew at the ports | bank 26.5 ps; TLB 19.2 ps; base top 46.4 ps and ECO top 46.4 ps at SS against 47 ps | runs 41, 48, 101 |
| SRAM clock advance about 80 ps at SS, at least 40 ps at FF | bank 56 to 92 and **26 to 52 ps**; TLB 82 to 83 and 42 to 43 ps | run 41's tree, runs/sram_clock_advance.rst |
| Uncertainty 28 and 8 ps, port budgets, 5% OCV | in the SDC of every level and mode; sign-off's sdc, clocks and exceptions checks pass in the bank | run 41 |
| Starting utilization 48% | bank 47.7% and TLB 47.5% at the freeze outline (51.4% and 51.8% on the old one) | `make check-targets`, runs 41, 42 |
| Plain channels at most 8 um, outline about 1.3:1 | 5.184 um; 340.416 x 259.2 um (1.31:1) at freeze, the top of run 40 on 324.864 x 250.56 um | `make check-targets`, `flow/ccc_top/config.mk` |
| Partitions M1 to M6, top M1 to M7, power on M8 and M9 | as set in the flow; the top's grid reaches M9 | `make check-floorplan` |
| SLVT at most 32% of cells | on the delivered databases of run 99: bank 19.8% (`base`), TLB 11.2% (`eco`), top 19.9% (`flat`), 18.8% over the base revision; ECO bank 20.0% (`rev_eco`), ECO top 19.9% (`rev_eco`), 18.9% over the ECO revision | `make check-targets`, run 99 |
| Static IR drop at most 3% over the levels | bank 0.473%; TLB 0.203%; base and ECO top 1.86% at worst in sign-off (partitions by their Liberty power only); summed over the levels 2.03% on VDD and 2.32% on VSS | runs 99 and 101, `make check-targets` |
| Routing, antennas, DRC, LVS | bank and TLB: no router violation, DRC and LVS pass; top: no router violation, routing and LVS pass, DRC passes (sign-off's deck on 182 of 910 windows) in both revisions | runs 64, 65, 101 |
| Scan shift through every chain | on the delivered databases of runs 99 and 101: bank's 4 chains (`base`), TLB's 4 (`eco`), top's 24 (`flat`); ECO bank's 4 (`rev_eco`), ECO top's 24 (`rev_eco`) | `make scan-shift` (stages `scan-xcheck` and `scan-rev`), runs 99 and 101 |
| No control output unknown after reset (four-state) | 79 control outputs known after reset | `make xcheck` |

## What is open

- **Flat hold keeps +1.2 ps at FF in the base revision and +1.8 ps in the ECO revision** (run 101), on 14 fill-queue registers fed by the banks,
  whose only top cell on the data path is the register itself; the flat-timing ECO's register swaps gained 2.9 to
  3.9 ps there, and 17 of its hold entries stay short of its 5 ps margin.
- **Slew after the reroute.** Run 97's top had 4 loads of a return-buffer net at 322.2 ps at FF against 320. In
  run 99's base top sign-off's electrical check passed (13 of 13 items); the ECO top's electrical check had not
  run. The flat-timing ECO still checks slew only at drivers' outputs.
- **Gate simulation in CI.** CI runs the bench on the RTL. Faults that only a netlist shows, such as the one-hot
  restart state or a check that meets shifted registers, are found only by sign-off's gate simulation.
- The bank's tag-port assertion and the SRAM models' assertions are not qualified by a shift. In the top's gate
  simulation after scan shift they did not fire, but nothing shows that they cannot.
- **Frozen grid.** The ECO configurations hold the outline, pins, clock tree and cell places (the SRAMs and the
  partitions among them). The grid is held only where a layer carries it alone, the top's M8 and M9 mesh with the
  vias from M7 up. The bank's rails on M1 take every cell pin's signal vias and its straps share M5 and M6 with
  signals, so no check holds the bank's grid or the top's rails and straps below M8.
- A clean `make signoff` of both revisions has not ended in one piece: run 101 gave every stage its stamp from an
  empty build folder in 7.3 h, but in four `make` calls, its layout stages from the tree of commit c1b40d4 and the
  rest from 2dc758a, whose layout inputs are the same (runs/rtl_repair_relayout.rst). Release 1.0 is not tagged: the
  release plan asks for the release runs after such a rebuild.
- Mutant survivors: with the present bench (CI of 5037aa7) the top's mutant check catches 28 of 30 drawn and 20 of
  20 control mutants, and the bank's 28 of 30 and 20 of 20.
  Its two survivors are those of review row W5, `rtl/top/ccc_miss_address.sv:125` and `rtl/bank/ccc_bank_update.sv:53`,
  equivalent at the ports of the base design. The bank's two are those of row W6, the sweep compare and the tag chip
  enable, equivalent at every port. The TLB's check catches 29 of 30 drawn and 19 of 20 control mutants on the present RTL and bench (a run at
  commit 1304487). Its two survivors are `ccc_tlb.sv:134` (`first_level_busy` stuck at 0), which the
  invalidation's order makes unreachable, and `ccc_tlb_second_level.sv:329` (`!mmu_req_valid` stuck at 0), which
  only delays a walk by a cycle when the MMU buffer was full, and the specification sets no walk latency.
- The bench's scan_shift test fails on the RTL before the repairs in all four of its runs, in both revisions,
  and passes on main. On the top's final netlist of run 97, where the chains really shift, it found the two faults
  above. Its stimulus is chosen
  from what feeds the TLB's install bus, and it enters the shift with clean lines only.
- Test=random's arbitration check judges a settled backlog sent one credit at a time, not the order under free
  credits or with half-entered write-backs. It needs a backlog of at least three of each kind within three tries
  a phase. The longest runs of one kind (22 fills in the ECO revision's seed 2) are printed and not bounded,
  since the specification bounds none.
- `csr_min_core_reset` sees a doubly performed access only through the handshake's order (`csr_ack` falling
  before `csr_req`), since a second performance of the same write leaves nothing at the ports, and a repeated
  flush is absorbed by the one still running.
- The block with ECO a alone has no sign-off of its own yet (doc/integration.rst).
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
floorplan and scan check, the order and resumption of `make signoff`'s stages, and the bad cases of the project's own checks, and ends with a line
`N passed, M failed`. Its last run here, on commit 5a7c7b8 in a clean clone with an empty HOME, passed 28 of 28
steps in 22 minutes beside run 101's layout stages.

| Command | Does |
| --- | --- |
| `make synth-LEVEL floorplan-LEVEL place-LEVEL` | one level through placement (LEVEL is ccc_bank, ccc_tlb or ccc_top) |
| `make cts-LEVEL route-LEVEL final-LEVEL` | clock tree, routing, and the final database, netlist, SPEF and GDS |
| `make eco-LEVEL` | clock-leaf split and slew, setup and hold repair on the routed database, into the `eco` variant, from which the TLB is delivered (`signoff/ccc_tlb.toml` reads it; `-D variant=base` reads the routed one) |
| `make abstract-LEVEL` | a partition's LEF and Liberty (slow, fast, typical) for the top, from its final database, one corner a session |
| `make all` | every level to GDS, partitions first |
| `make signoff` | every level of both revisions to GDS in stages keyed to their inputs' content, `signoff run --release` at each, flat timing of each combination and every check below; it resumes where a run stopped, and `make signoff-fresh` empties the levels first (stage logs and times in `build/stamps/`) |
| `make flat-timing` | setup and hold across the whole hierarchy in sta, both corners and both modes; each session also lists its violating endpoints in `fixes.tsv` |
| `make flat-fixes eco-flat-ccc_top` | the committed fix list `flow/ccc_top/flat_fixes.tsv` from the flat-timing sessions (for the top's ECO stage), and the top's flat-timing ECO on the routed database into the `flat` variant, from which the base top is delivered; alone it reads `flow/ccc_top/flat_fixes_routed.tsv` (`FLAT_FIXES_ROUTED`), and `make signoff`'s `ccc_top.flat` stage gives it the list of flat timing on the stage's own start layout |
| `make eco-figures` | cells added, removed, moved and resized, and the flow's setup WNS before and after, of each ECO of a layout run (`scripts/eco_figures.py`) |
| `make handoff` | each revision's GDS, netlists, SDC, SPEF, LEF and Liberty in `build/handoff/<rev>`, with `handoff/<rev>.manifest.tsv` (`REV`, `RUN_<level>`) |
| `make check-targets` | SLVT share of each revision on the databases that it hands off, starting utilization, channel widths, summed IR drop, latency and throughput. The SLVT, utilization and channel lines name the database that they read |
| `make scan-shift` | scan shift through every chain of every level in Verilator, on the databases that each revision hands off (bank `base`, TLB `eco` and top `flat` in the base revision, bank and top `rev_eco` with the same TLB in the ECO revision). `SCAN_REVS=base` or `eco` runs one revision, and each result names the databases that it read |
| `make xcheck` | four-state (Icarus) reset check of the whole design |
| `make model` | both Murphi models (about 5 minutes) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make synth-rev-ccc_bank eco-rev-ccc_bank` | the bank's ECO revision: the patched RTL synthesized whole for the equivalence check, and the patch's gates placed into the routed base bank and rerouted (`ECO_ROUTE=0` stops after placement) |
| `make abstract-rev-ccc_bank synth-rev-ccc_top eco-rev-ccc_top` | the ECO bank's views, and the top's ECO revision on them (`signoff run signoff/ccc_top.toml -D rev=eco -D bank_variant=rev_eco -D bank_rtl=build/rev_eco/rtl/bank -D bank_report=build/signoff/ccc_bank-eco/report.json`) |
| `make rev-eco` | the ECO revision's RTL: the patches of `eco/` applied to a copy in `build/rev_eco`; `signoff run ... -D rev=eco` then judges it |
| `make rev-eco-a` | the RTL of the block with ECO a alone: the bank's patch alone applied to a copy in `build/rev_eco_a`, whose bench has ECO a on and ECO b off (`CCC_ECO_A`); `signoff run ... -D rev=eco_a` with the ECO bank's views, RTL and report then judges it (doc/integration.rst) |
| `make gds-eco-a` | the layout of the block with ECO a alone: the delivered base top's GDS with the ECO bank's cell in place of the base bank's (`scripts/eco_a_gds.py`) |
| `make grid-study` | static drop of the top's grid with the partitions drawing their own power (`GRID_STAGE`, `GRID_PDN`, `GRID_TOP_MW`) |
| `make layout-picture` | the pictures of the routed bank, TLB and top in `doc/` |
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
