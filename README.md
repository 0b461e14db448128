# TAMPERE-TCU

TAMPERE-TCU is the trace capture unit of a 16-core networking SoC's debug subsystem. Four hardened capture slices (`tcu_slice`), one for each four-core cluster, take four trace sources each, filter and summarize every record, and write a 128-bit detailed and a 64-bit summary message for each accepted record into eight SRAM banks of their own. The top (`tcu_top`) sits on a vertical spine between two mirrored pairs of slices. It holds the global timestamp, the trigger and capture control, the master of the 8-bit configuration ring, and the drain engine that sends the frozen buffers onto a 128-bit AXI4-Stream. The kit is ASAP7, the core clock runs at 1.06 GHz (943 ps) and the ring clock at 100 MHz. After sign-off the slices take an exclude filter as an ECO, and both the frozen and the ECO databases are handed over.

<img src="runs/tcu_top_final.png" width="420" alt="Routed top with the four slices around the spine">

The picture is the routed top of the closing run of release 1.3 (`signoff-6`): the four slices (R0 on the west, MY on the east) around the spine, the source port buffers in the margin rows, and the block's stream, ring, trigger and clock pins at the south edge. The routed slice is in `runs/tcu_slice_final.png`.

## Status

Release 1.3 puts spare cells into both levels on a new frozen layout, sets the SRAM clock lead at FF, and makes one small change of function, slice STATUS bit 1 "drop since start", as a metal-only ECO on top of the exclude filter ECO. The frozen function is that of release 1.2, checked by the locked bench. The closing run `signoff-6` built all three pairs of databases (frozen, exclude filter ECO, metal ECO) from a clean checkout of commit `2dcee7c` and gave SIGNOFF PASS for `tcu_slice`, `tcu_top`, `tcu_slice-eco`, `tcu_top-eco` and `tcu_slice-metal`, and SIGNOFF OPEN for `tcu_top-metal`, whose only open item is sign-off's frozen check, which refuses to run (below). The release runs (`signoff run --release`) gave SIGNOFF PASS for the first five and failed `tcu_top-metal` on that item alone (`runs/release-5.rst`). This release is therefore not signed off at `tcu_top-metal`. `make handoff` wrote the views of all three pairs on that build with the hand-off scripts of commit `99ebfa3`, which read the parasitics again before the SDC in their read-back and let OpenROAD's reading take a neighbouring reference register; the flow, the RTL and the constraints are those of `2dcee7c`. Later commits change only records and documents.

`signoff-6` replaces the first closing run of release 1.3 (`signoff-5`, commit `34a2bf9`). Its slice repairs on the global routes with estimates that foretell the final extraction, where the platform's values had priced the clock wires 22% high, and its tree step lets an SRAM's clock lead reach 42 ps at SS in place of 40 ps (`runs/hold-1.rst`). That took the slice from 2,070 to 1,793 hold-repair cells and its sign-off setup from +78.1 to +99.9 ps, and left one bank under the lead band at FF in place of three.

- Spares: 22 groups a slice (396 cells: 44 scan flops, 308 gates, 44 tie cells) and 8 in the top (144 cells), 1.58% and 1.57% of the levels' cells, counted apart from the function's 24,620 and 9,029 cells. Every function register lies within 20 um of a group (worst 16.8 um in the slice, Manhattan, and 16.1 um in the top, Euclidean). The spare gates are tied and dont_touch. The spare flops are on ungated `core_clk` leaves and in the scan chains, with only their data input tied, and no chain ends on one (`runs/spares-1.rst`, TAMPERE-TCU plan, section Spare cells).
- The exclude filter ECO was made again by make on the frozen slice with spares, and uses none of them: 440 of its 3% goal of 738 function cells touched.
- The drop status change uses 21 spares and changes one pin of a frozen cell (`u_regs.response_data[1]`). Only its 54 nets were routed again, with every other net held as it was, and no instance was added, removed, moved or resized at either level. Every clock sink of the slice lies within 0.46 ps of the exclude filter ECO's at SS and FF (`runs/metal-1.rst`, `runs/signoff-6.rst`, TAMPERE-TCU plan, section Drop status change). The bit is specified in the patch `eco/drop_status.patch`, whose bench runs fail on the exclude filter ECO's RTL and pass with full coverage on the patched sources (`runs/metal-bench-1.rst`).
- The SRAM clock lead is set at FF, at least 24 ps, and the tree step hangs each macro's clock on ungated tree nets alone (`runs/lead-1.rst`, TAMPERE-TCU timing plan, section Clocks).

What is open or weak:

- `tcu_top-metal:frozen` (a `tool:` row in `signoff/pending`). The metal-only ECO leaves the top's layout as the exclude filter ECO's, so the metal top's final DEF equals the start DEF byte for byte, and sign-off stops with "frozen.start is the final layout itself"; from the .odb it stops on the database's schema. Both were tried again with sign-off 1.6d on the build of `signoff-6`. `make check-top-metal-frozen` stands in and reads no cell added, removed, resized or moved and no net rerouted.
- The slice takes 1,793 hold-repair cells against release 1.2's goal of 1,600 (2,061 in release 1.2, 2,070 in `signoff-5`). Three attempts missed it (`slice-route-4`, `lead-1`, `hold-1`). Of the rest, 718 serve the source port registers, whose inputs hold 15 ps before the slice's mean arrival against the port register's late clock, and 399 the stage 2 payload, a plain copy between two gated branches that part at the tree's first level.
- One of the eight banks (`g_bank[0].u_summary_bank`) leads by 23.3 ps at FF against the band's 24 ps, so `make check-lead` fails on all three pairs. The tree step finds no place for it between 22.6 and 25.1 ps at FF, and the latter takes 47.8 ps at SS. Every macro input holds at +15.4 ps or more at FF, and 160 keep a hold cell (571 in release 1.2).
- Setup at SS with the metal ECO is thin: +26.2 ps at sign-off and +14.2 ps flat, on read data bit 1 through the spare XOR2, whose frozen path came out 39 ps slower in this build than in `signoff-5`. Flat setup of the frozen block is +58.8 ps (+82.8 ps in release 1.2), on the top's path from its reset synchronizer to `axis_tvalid`.
- The hand-off check of the shift SDCs allows the clock pessimism below the gate of a moved reference pin (up to 22.2 ps at the slice and 18.3 ps at the top), so it is looser there than in the functional mode. In the functional mode it lets OpenROAD's reading of the original constraints take a neighbouring reference register within 2 ps, and counts the distance into the slack it allows (1.24 ps on the frozen slice, `runs/release-5.rst`).
- The slice's sign-off hold is +9.1 ps and the flat hold +9.5 ps, just over the +8 ps bar. DRC ran on a sample of each die's windows, as sign-off draws them. Sign-off's mutant check simulates without the gates' assertions (design review row 35), and two survivors found by extra draws are real faults that the locked bench cannot see (rows 37 and 39).

The figures below come from `signoff-6`, recorded in `runs/signoff.csv`, its own checks and `power-5`. Release 1.2's figures come from `signoff-4` and `power-2`.

| Target | Limit | Release 1.3 frozen | With the exclude filter | With the drop status change in metal | Release 1.2 frozen | Run |
|---|---|---|---|---|---|---|
| Slice throughput, each source owning its queue | 4 records per cycle | 4.000 | 4.000 | 4.000 | 4.000 | bench `test=workload` |
| Source port to SRAM write | at most 7 cycles | 5 by design | the same | the same | the same | bench `test=trigger`, RTL assertion |
| Setup at SS, 5% OCV, slice sign-off | 943 ps | +99.9 ps | +82.5 ps | +26.2 ps | +116.5 ps | `signoff-6`, `signoff-4` |
| Hold, slice sign-off, both modes | at least +8 ps | +9.1 ps | +9.3 ps | +9.3 ps | +8.3 ps | `signoff-6`, `signoff-4` |
| Setup at SS, top on slice views, sign-off | 943 ps | +73.9 ps | +73.9 ps | +73.9 ps | +73.8 ps | `signoff-6`, `signoff-4` |
| Hold, top on slice views, sign-off | at least +8 ps | +11.6 ps | +11.6 ps | +11.6 ps | +13.0 ps | `signoff-6`, `signoff-4` |
| Flat setup at SS and hold at FF (func, and shift at FF), both levels, extracted | met, hold at least +8 ps | +58.8, +9.5, +9.5 ps | +58.8, +9.3, +9.3 ps | +14.2, +9.3, +9.3 ps | +82.8, +9.0 ps | `signoff-6`, `signoff-4` |
| Timer's clock gating checks, flat, worst setup at SS and hold at FF | met | +126.8, +47.9 ps | +112.9, +48.8 ps | +112.8, +48.6 ps | +198.4, +53.5 ps | `signoff-6`, `signoff-4` |
| Clock insertion inside the slice at SS, latest sink | at most 330 ps | 294.1 ps | 294.4 ps | 294.4 ps | 304.8 ps | flow report, `signoff-6` |
| Clock skew inside the slice at SS, all sinks | at most 60 ps | 55.2 ps | 55.4 ps | 55.4 ps | 56.4 ps | flow report, `signoff-6` |
| Clock insertion, flat, block port to any sink, at SS | at most 595 ps | 410.3 ps | 410.6 ps | 410.7 ps | 431.5 ps | `signoff-6`, `signoff-4` |
| Clock skew, flat, at SS and FF | at most 100 ps | 64.4, 46.7 ps | 64.7, 46.9 ps | 64.6, 46.9 ps | 60.2, 38.1 ps | `signoff-6`, `signoff-4` |
| Slew at every clock gate's input and output, flat, both modes and corners | 60 ps | 47.0 ps at SS, 31.5 ps at FF | 47.4, 31.7 ps | the same | 47.8, 32.9 ps | `signoff-6` |
| SRAM clock lead over the bank's stage 4 flops | at least 24 ps at FF, within 60 ps of skew at SS | 23.3 to 33.3 ps at FF (one bank under 24, listed miss), 38.0 to 51.3 ps at SS | 23.2 to 33.3 ps at FF, 37.8 to 51.3 ps at SS | the same | 11.8 to 26.0 ps at FF | flow report, `check-lead` |
| Static IR drop per rail at the workload, slice and top (1.0% and 2.0%) | 3% in all | 0.42% and 1.28%, 1.70% in all | 0.44% and 1.28%, 1.72% in all | 0.44% and 1.28%, 1.72% in all | 0.60% and 1.27%, 1.87% | `signoff-6`, `signoff-4` |
| Static IR drop at the capture window's power, slice and top, worse rail | 1%, 2%, 3% in all | 0.93% and 1.50%, 2.32% (VDD) and 1.90% (VSS) in all | not measured | not measured | 0.82% and 1.49%, 2.28% (VDD) | `power-5`, `power-3` |
| One set of slice port budgets in all four contexts | met | 0 of 36 groups miss | 0 of 36 groups miss | 0 of 36 groups miss | 0 of 36 groups miss | `signoff-6`, `signoff-4` |
| Slice sign-off power at the workload | at most 58 mW (release 1.2) | 54.7 mW | 54.9 mW | 54.9 mW | 54.4 mW | `signoff-6`, `signoff-4` |
| Block sign-off power at the workload | at most 236 mW (release 1.2) | 220.6 mW | 221.2 mW | 221.2 mW | 219.3 mW | `signoff-6`, `signoff-4` |
| Slice logic power without macros, first 240 capture cycles of the workload | at most 15.82 mW (release 1.2) | 14.793 mW | not measured | not measured | 14.299 mW | `power-5`, `power-2` |
| Slice logic power without macros, idle with the sources valid | at most 7.05 mW (release 1.2) | 3.680 mW | not measured | not measured | 3.373 mW | `power-5`, `power-2` |
| Hold-repair cells per slice | at most 1,600 (release 1.2) | 1,793 (listed miss), 160 at macro inputs | 1,802, 160 at macro inputs | the same | 2,061, 571 at macro inputs | flow report, `signoff-6` |
| Slice cells: function and spares | about 25,000 function cells (plan) | 24,620 and 396 spares, 8 macros | 25,056 and 396 spares | the same, 21 spares in use | 24,874, no spares | `signoff-6` |
| Top cells: function and spares | | 9,029 and 144 spares | the same | the same | 9,076, no spares | `signoff-6` |
| Block cells: function and spares | about 109,000 (plan) | 107,509 and 1,728 spares | 109,253 and 1,728 spares | the same | 108,572 | `check-vt`, `signoff-6` |
| Die area, slice and top | 14,900 and 68,000 um2 | 14,844 and 67,686 um2 | the same | the same | the same | `signoff-6` |
| Slice starting utilization with the spares | 53% +- 1 | 53.24% (52.52% without) | the same outline | the same outline | 52.52% | `check-floorplan` |
| Channel between stacked slices | at most 10 um | 3.504 um | 3.504 um | 3.504 um | 3.504 um | `check-channel` |
| SLVT share | at most 25% of cells | 0.7% of the block | 0.7% of the block | 0.7% of the block | 1.2% | `check-vt` |
| Exclude filter ECO, slice function cells touched | at most 3% (738 of 24,620) | | 440, no spare | | 401 of 746 | `signoff-6` |
| Metal ECO: cells added, removed, resized, moved, slice and top | 0 | | | 0 at the slice; the top's layout unchanged (own check) | | `signoff-6` |
| Metal ECO: nets routed again | the edit's list | | | 54 of 54 listed | | `signoff-6` |
| Metal ECO: spares used against the trial | about 20 (plan) | trial 23 | trial 21 | 21 used | | `metal-trial`, `signoff-6` |
| DRC | no class beyond a stock block's | clean on sign-off's windows | the same | the same | the same | `signoff-6` |
| LVS | clean | clean at both levels | clean at both levels | clean at both levels | clean | `signoff-6` |
| Mutants killed, slice and top | sign-off's bars | 28 and 30 of 30 | 28 and 30 of 30 | 28 and 30 of 30 | 28 and 30 of 30 | `signoff-6` |

Figures that involve an SRAM rest on its typical-only view and are estimates. The flow report's figures are those of the routed slice's own extraction, and the window figures are the project's own script's (`make power-windows`). Release 1.2 is commit `2af57d5`, release 1.1 commit `229d87f` and release 1.0 commit `d46e372`, and their records stay in `runs/`. The first closing run of release 1.3, `signoff-5` at commit `34a2bf9`, and its release runs (`release-4`) and power record (`power-4`) stay in `runs/` too.

## Building

`make` builds every result from the committed files into `build/`, and a stage runs again only when the content of its inputs changes. Give `NUM_CORES` the same value each time, since it is part of the stages' inputs. The main targets are:

| Target | Result |
|---|---|
| `make` | every result: both levels to GDS, frozen, with the exclude filter ECO and with the metal ECO, the hand-off views and the pictures |
| `make handoff` | GDS, netlist, DEF, SPEF, SDC by mode, LEF and Liberty by corner of both levels, the pin orders and the slice port budgets, for all three pairs of databases, in `build/handoff/` |
| `make tcu_slice-final`, `make tcu_top-final` | the frozen layouts and GDS |
| `make tcu_slice-eco`, `make tcu_top-eco` | the exclude filter ECO of the routed slice, and the top with the ECO slice |
| `make tcu_slice-metal`, `make tcu_top-metal`, `make metal-trial` | the drop status change in spares and metal on the exclude filter ECO's slice, the top with it, and the change's queries as a trial on a slice |
| `make signoff` | all six databases, the whole sign-off run of all six configurations, the own checks on all three pairs, the stand-in for the metal top's frozen check and the four-state checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make pictures` | the pictures of the final layouts in `runs/` |
| `make test` | the CI run (below) |
| `make check-all`, `make check-all-eco`, `make check-all-metal`, `make check-bad` | the project's own checks on each pair of databases, and each on the bad input it must reject |
| `make power-groups`, `make power-windows` | power by group from the sign-off reports of both levels, and the slice's logic power in the capture window and an idle window, in `build/power/`; `POWER_BUILD=DIR` measures another build (`runs/power-1.rst`, `runs/power-2.rst`) |
| `make power-ir-capture` | both levels' power and static IR drop taken by sign-off in the capture window, and their sum per rail against 3%, in `build/power/`, after the capture window itself (`runs/power-3.rst`) |
| `make eco-sources`, `make eco-bench-slice`, `make eco-bench-top`, `make metal-bench-slice`, `make metal-bench-top` | the patched sources of each ECO, and the bench, coverage and mutants on them; `make metal-bench-old` shows the drop status runs failing on the exclude filter ECO's RTL |

CI runs `.ci/run`, which calls `make test` (three targets side by side: 17 minutes on a clean checkout of `58b2671` with an empty HOME on a quiet machine, 16 minutes on one of `fec398e` beside a closing run, and 45 minutes on one of `87e534b` beside six release runs and the hand-off). That runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels on the frozen and on the exclude filter's patched sources, and lock, design and bench at the slice on the drop status patch's sources, the drop status runs on the exclude filter ECO's RTL, which must fail, the slice through placement with the placement gate, the bad inputs of the gate and of the cut report, the spare check, the floorplan and scan check, the equivalence of the placed netlist with the RTL and the early sign-off run, the top through placement with its early sign-off run and the bump feed check, the bad inputs of the own checks, the proofs and the four-state simulation.

## Tools

The project needs `signoff`, the sign-off command, which judges what the project builds and is the only sign-off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, SymbiYosys (for the three proofs in `tests/proofs`), `patch` and Python 3. The team's own synthesis, layout, simulation and equivalence tools, their versions and which of them runs each step are listed in `tools/README.rst`, and only `tools/` names them.

## Documents

- `doc/plan.rst`, the plan: the specification of the design with its floorplan, power and clocking, and the derived sizes.
- `doc/interface.rst`, what is seen at the ports and registers of both levels. The exclude filter's registers stand in the patch `eco/exclude_filter.patch`, and slice STATUS bit 1 in `eco/drop_status.patch`.
- `doc/timing.rst`, the clock split, the slice port budgets and the timing exceptions.
- `doc/design_review.rst`, the faults found in the plan, the logic that surviving mutants touch, and the test or run that covers each.
- `doc/integration.rst`, notes for chip integration: ports, clocks, resets, scan chains, the bump array and power feed, the hand-off views, the spare cells and both ECOs' register changes.
- `doc/checks.rst`, the project's own checks.
- `runs/README.rst`, the table of runs, with a record of each run that decided something.
