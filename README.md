# TAMPERE-TCU

TAMPERE-TCU is the trace capture unit of a 16-core networking SoC's debug subsystem. Four hardened capture slices (`tcu_slice`), one for each four-core cluster, take four trace sources each, filter and summarize every record, and write a 128-bit detailed and a 64-bit summary message for each accepted record into eight SRAM banks of their own. The top (`tcu_top`) sits on a vertical spine between two mirrored pairs of slices. It holds the global timestamp, the trigger and capture control, the master of the 8-bit configuration ring, and the drain engine that sends the frozen buffers onto a 128-bit AXI4-Stream. The kit is ASAP7, the core clock runs at 1.06 GHz (943 ps) and the ring clock at 100 MHz. After sign-off the slices take an exclude filter as an ECO, and both the frozen and the ECO databases are handed over.

<img src="runs/tcu_top_final.png" width="420" alt="Routed top with the four slices around the spine">

The picture is the routed top of the closing run of release 1.2 (`signoff-4`): the four slices (R0 on the west, MY on the east) around the spine, the source port buffers in the margin rows, and the block's stream, ring, trigger and clock pins at the south edge. The routed slice is in `runs/tcu_slice_final.png`.

## Status

Release 1.2 is a power and area release on the frozen design. Both levels gain clock gates, and hold is repaired with the kit's delay cells. The function is that of release 1.1, checked by the locked bench of release 1.1. The closing run `signoff-4` built the frozen and the ECO databases of both levels from a clean checkout of commit `f132495` and gave SIGNOFF PASS for `tcu_slice`, `tcu_top`, `tcu_slice-eco` and `tcu_top-eco`, with every own check passing on both pairs and the four-state check passing on the frozen and the patched RTL (`runs/signoff-4.rst`). The release runs (`signoff run --release`) of all four configurations, beside the locked limits and the locked bench, also gave SIGNOFF PASS (`runs/release-3.rst`). `make handoff` wrote both pairs' views on that build at commit `8867ae9`, which moves the shift SDC's reference pins out of the clock gates for OpenSTA. Other later commits change only records and documents.

- Each slice has 51 clock gates (`tcu_clock_gate`, around the kit's LVT integrated clock gate, test enable `scan_en`): one for each configuration word, one for each source's stages 0 to 2, with a capture flag that travels with the record, one for each bank's stage 4 registers, open for capture or a drain of that bank, and one for the drain data. The top's drain engine has 13. 3,672 of the slice's 5,201 flops and 1,703 of the top's 2,289 sit behind a gate, 71.0% of the block's. Every gate opens while its level's synchronized reset is asserted and has an assertion beside it that says when its enable must be low (design review rows 31 to 36).
- The delay cells HB1xp67 to HB4xp67 are allowed for hold repair alone. With them, the hold sides of the slice's ports derived again (TAMPERE-TCU timing, section Slice port budgets), the scan chains kept together by clock gate and RVT flops at the SRAM pins, the slice takes 2,061 hold-repair cells against 3,245 (`runs/slice-route-4.rst`).
- The top balances its registers to the slices' mean over both corners, since the gated slices' trees scale otherwise between SS and FF (`runs/top-route-4.rst`).
- The exclude filter ECO was made again on the new frozen slice, with its new registers on ungated clock leaves, which a query in the ECO stage holds (`runs/eco-3.rst`).
- Power was measured before the change (`runs/power-1.rst`) and after it (`runs/power-2.rst`).
- The stream's `axis_tdata` no longer follows the drain FIFO's head while `axis_tvalid` is low, which the stream protocol leaves free. Every other port behaves as in release 1.1.

What is open or weak, listed in `signoff/pending`: the slice's 2,061 hold-repair cells miss release 1.2's goal of 1,600, since each of the 356 source pins needs about 55 ps of delay at FF and takes two delay cells, and four of the eight SRAM clock pins lie outside the planned 30 to 40 ps lead at SS (19.8 to 40.9 ps), while every SRAM pin meets hold. The slice's sign-off hold is +8.3 ps, just over release 1.2's +8 ps. The source paths keep 9 ps of their 480 ps budget at SS, where the balanced top runs 23.5 ps late. DRC ran on a sample of each die's windows, as sign-off draws them. The locked bench cannot run the gates' assertions in sign-off's mutant check, which simulates without them (design review row 35).

The figures below come from `signoff-4`, recorded in `runs/signoff.csv`, its own checks and `power-2`. Release 1.1's figures come from `signoff-3` and `power-1`. Release 1.2 holds no spare cells, so every cell count below is of function cells. The new frozen layout of release 1.3 holds 22 groups of spare cells in each slice (396 cells) and 8 in the top (144), counted apart from the 25,197 and 9,040 function cells (`runs/spares-1.rst`).

| Target | Limit | Release 1.2 frozen | Release 1.2 with the exclude filter | Release 1.1 frozen | Run |
|---|---|---|---|---|---|
| Slice throughput, each source owning its queue | 4 records per cycle | 4.000 | 4.000 | 4.000 | bench `test=workload` |
| Source port to SRAM write | at most 7 cycles | 5 by design | the same | the same | bench `test=trigger`, RTL assertion |
| Setup at SS, 5% OCV, slice sign-off | 943 ps | +116.5 ps | +116.5 ps | +112.9 ps | `signoff-4`, `signoff-3` |
| Hold, slice sign-off | at least +8 ps (release 1.2) | +8.3 ps | +8.5 ps | +9.1 ps | `signoff-4`, `signoff-3` |
| Setup at SS, top on slice views, sign-off | 943 ps | +73.8 ps | +73.8 ps | +56.2 ps | `signoff-4`, `signoff-3` |
| Hold, top on slice views, sign-off | at least +8 ps (release 1.2) | +13.0 ps | +13.0 ps | +9.5 ps | `signoff-4`, `signoff-3` |
| Flat setup at SS and hold at FF, both levels, extracted | met, hold at least +8 ps | +82.8 ps, +9.0 ps | +82.8 ps, +9.4 ps | +50.7 ps, +9.7 ps | `signoff-4`, `signoff-3` |
| Timer's clock gating checks, flat, worst setup at SS and hold at FF | met | +198.4 ps, +53.5 ps | +180.4 ps, +55.3 ps | no gates | `signoff-4` |
| Clock insertion inside the slice at SS, latest sink | at most 330 ps | 304.8 ps | 305.2 ps | 229.7 ps | flow report, `signoff-4` |
| Clock skew inside the slice at SS, all sinks | at most 60 ps | 56.4 ps | 56.5 ps | 46.4 ps | flow report, `signoff-4` |
| Clock insertion, flat, block port to any sink | at most 595 ps | 431.5 ps at SS | 431.5 ps at SS | 390.8 ps at SS | `signoff-4`, `signoff-3` |
| Clock skew, flat | at most 100 ps | 60.2 ps at SS, 38.1 ps at FF | 59.9 ps at SS, 38.3 ps at FF | 48.0 ps at SS, 37.3 ps at FF | `signoff-4`, `signoff-3` |
| Slew at every clock gate's input and output, flat, both modes and corners | 60 ps | 47.8 ps at SS, 32.9 ps at FF | 48.7 ps at SS, 33.5 ps at FF | no gates | `signoff-4` |
| SRAM clock lead over the bank's stage 4 flops at SS | 30 to 40 ps (plan) | 19.8 to 40.9 ps (listed miss) | 20.0 to 40.9 ps | 23 to 37 ps | flow report, `signoff-4` |
| Static IR drop per rail, slice and top at SS (1.0% and 2.0%) | 3% in all | 0.60% and 1.27%, 1.87% in all | 0.60% and 1.28%, 1.87% in all | 0.58% and 1.49%, 2.07% in all | `signoff-4`, `signoff-3` |
| One set of slice port budgets in all four contexts | met | 0 of 36 groups miss | 0 of 36 groups miss | 0 of 36 groups miss | `signoff-4`, `signoff-3` |
| Slice sign-off power at the workload | at most 58 mW (release 1.2) | 54.4 mW | 54.6 mW | 63.4 mW | `signoff-4`, `signoff-3` |
| Block sign-off power at the workload | at most 236 mW (release 1.2) | 219.3 mW | 219.9 mW | 257.4 mW | `signoff-4`, `signoff-3` |
| Slice logic power without macros, first 240 capture cycles of the workload | at most 15.82 mW (3% above 1.1) | 14.299 mW | not measured | 15.364 mW | `power-2`, `power-1` |
| Slice logic power without macros, idle with the sources valid | at most 7.05 mW (half of 1.1) | 3.373 mW | not measured | 14.102 mW | `power-2`, `power-1` |
| Hold-repair cells per slice | at most 1,600 (release 1.2) | 2,061 (listed miss) | 2,067 | 3,245 | `slice-route-4`, `eco-3` |
| Flops behind a clock gate, slice and top | | 70.6% and 74.4% | the same, and 72 new ungated | none | `gates-1`, `top-route-4` |
| Slice size | about 25,000 cells (plan, corrected) | 24,874 placed, 8 macros | 25,271 placed | 26,461 placed | `signoff-4` |
| Block size | about 109,000 cells (plan, corrected) | 108,572 cells, 32 macros | 110,160 cells | 117,167 cells | `signoff-4` |
| Die area, slice and top | 14,900 and 68,000 um2 | 14,844 and 67,686 um2 | the same | the same | `signoff-4` |
| Slice starting utilization | 53% +- 1 | 52.52% | the same outline | 53.30% | `signoff-4` |
| Channel between stacked slices | at most 10 um | 3.504 um | 3.504 um | 3.504 um | `signoff-4` |
| SLVT share | at most 25% of cells | 1.2% of the block | 1.3% of the block | 1.4% | `signoff-4` |
| Exclude filter ECO, slice cells touched | at most 3% (746 of 24,874) |  | 401 | 383 of 793 | `eco-3`, `signoff-4` |
| Exclude filter ECO, setup at SS before any threshold swap | at least +10 ps (release 1.2) |  | +109.0 ps, no swap | +85.7 ps | `eco-3` |
| Exclude filter ECO, outline, pins, pin order, macros | unchanged |  | unchanged (frozen check) | unchanged | `signoff-4` |
| DRC | no class beyond a stock block's | clean on 36 of 156 (slice) and 141 of 702 (top) windows | the same | the same | `signoff-4` |
| LVS | clean | clean at both levels | clean at both levels | clean | `signoff-4` |
| Mutants killed, slice and top | sign-off's bars | 28 and 30 of 30 | 28 and 30 of 30 | 29 and 30 of 30 | `signoff-4` |

Figures that involve an SRAM rest on its typical-only view and are estimates. The flow report's figures are those of the routed slice's own extraction, and the window figures are the project's own script's (`make power-windows`). Release 1.1 is commit `229d87f` and release 1.0 commit `d46e372`, and their records stay in `runs/`.

## Building

`make` builds every result from the committed files into `build/`, and a stage runs again only when the content of its inputs changes. Give `NUM_CORES` the same value each time, since it is part of the stages' inputs. The main targets are:

| Target | Result |
|---|---|
| `make` | every result: both levels to GDS, frozen and with the ECO, the hand-off views and the pictures |
| `make handoff` | GDS, netlist, DEF, SPEF, SDC by mode, LEF and Liberty by corner of both levels, the pin orders and the slice port budgets, for the frozen and the ECO databases, in `build/handoff/` |
| `make tcu_slice-final`, `make tcu_top-final` | the frozen layouts and GDS |
| `make tcu_slice-eco`, `make tcu_top-eco` | the exclude filter ECO of the routed slice, and the top with the ECO slice |
| `make signoff` | all four databases, the whole sign-off run of all four configurations, the own checks on both pairs and the four-state checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make pictures` | the pictures of the final layouts in `runs/` |
| `make test` | the CI run (below) |
| `make check-all`, `make check-all-eco`, `make check-bad` | the project's own checks on each pair of databases, and each on the bad input it must reject |
| `make power-groups`, `make power-windows` | power by group from the sign-off reports of both levels, and the slice's logic power in the capture window and an idle window, in `build/power/`; `POWER_BUILD=DIR` measures another build (`runs/power-1.rst`, `runs/power-2.rst`) |
| `make power-ir-capture` | both levels' power and static IR drop taken by sign-off in the capture window, and their sum per rail against 3%, in `build/power/`, after the capture window itself (`runs/power-3.rst`) |
| `make eco-sources`, `make eco-bench-slice`, `make eco-bench-top` | the patched sources, and the bench, coverage and mutants on them |

CI runs `.ci/run`, which calls `make test` (22 minutes on a clean checkout beside the closing run, three targets side by side). That runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels on the frozen and on the patched sources, the slice through placement with the placement gate, the bad inputs of the gate and of the cut report, the floorplan and scan check, the equivalence of the placed netlist with the RTL and the early sign-off run, the top through placement with its early sign-off run and the bump feed check, the bad inputs of the own checks, the proofs and the four-state simulation.

## Tools

The project needs `signoff`, the sign-off command, which judges what the project builds and is the only sign-off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, SymbiYosys (for the three proofs in `tests/proofs`), `patch` and Python 3. The team's own synthesis, layout, simulation and equivalence tools, their versions and which of them runs each step are listed in `tools/README.rst`, and only `tools/` names them.

## Documents

- `doc/plan.rst`, the plan: the specification of the design with its floorplan, power and clocking, and the derived sizes.
- `doc/interface.rst`, what is seen at the ports and registers of both levels. The exclude filter's registers stand in the patch, `eco/exclude_filter.patch`.
- `doc/timing.rst`, the clock split, the slice port budgets and the timing exceptions.
- `doc/design_review.rst`, the faults found in the plan, the logic that surviving mutants touch, and the test or run that covers each.
- `doc/integration.rst`, notes for chip integration: ports, clocks, resets, scan chains, the bump array and power feed, the hand-off views and the ECO's register map change.
- `doc/checks.rst`, the project's own checks.
- `runs/README.rst`, the table of runs, with a record of each run that decided something.
