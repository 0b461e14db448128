# TAMPERE-TCU

TAMPERE-TCU is the trace capture unit of a 16-core networking SoC's debug subsystem. Four hardened capture slices (`tcu_slice`), one for each four-core cluster, take four trace sources each, filter and summarize every record, and write a 128-bit detailed and a 64-bit summary message for each accepted record into eight SRAM banks of their own. The top (`tcu_top`) sits on a vertical spine between two mirrored pairs of slices. It holds the global timestamp, the trigger and capture control, the master of the 8-bit configuration ring, and the drain engine that sends the frozen buffers onto a 128-bit AXI4-Stream. The kit is ASAP7, the core clock runs at 1.06 GHz (943 ps) and the ring clock at 100 MHz. After sign-off the slices take an exclude filter as an ECO, and both the frozen and the ECO databases are handed over.

<img src="runs/tcu_top_final.png" width="420" alt="Routed top with the four slices around the spine">

The picture is the routed top of the closing run (`signoff-2`): the four slices (R0 on the west, MY on the east) around the spine, the source port buffers in the margin rows, and the block's stream, ring, trigger and clock pins at the south edge. The routed slice is in `runs/tcu_slice_final.png`.

## Status

Release 1.0 is **signed off** at the specification's targets. The closing run `signoff-2` built the frozen and the ECO databases of both levels from a clean checkout and gave SIGNOFF PASS for `tcu_slice`, `tcu_top`, `tcu_slice-eco` and `tcu_top-eco`, with every own check passing on both pairs of databases and the four-state check passing on the frozen and the patched RTL. `signoff/pending` is empty. The release runs (`signoff run --release`) of all four configurations, made after the record on the same build, also gave SIGNOFF PASS (`runs/release-1.rst`).

What is closed since the first full pass: the top's static drop (the grid now follows the bump array and sign-off feeds each bump under its pad), the M4 spacing markers at the SRAM pin edge of column 0 (the slice's M5 straps keep clear of the pin edges), the slice port budgets in all four contexts (the slice repairs its inputs' hold, the top's spine registers stand by the slice pins, and the source and drain output budgets were rederived), the surviving mutants (directed runs, and proofs for the four left), and the exclude filter ECO with its hand-off views.

What is open: the slice keeps only +2.1 ps of hold at sign-off and the ECO slice +19.6 ps of setup, the top's registers lie about 29 ps after the slices' mean clock arrival against the plan's 15 ps, and a ring access answered NO_RESPONSE can still take effect when `core_clk` is stopped (design review row 22). DRC ran on a sample of each die's windows, as sign-off draws them.

The figures below come from the closing run `signoff-2`: `make signoff` on a clean checkout of commit `d46e372` with an empty build folder, recorded in `runs/signoff.csv`. Release 1.0 is that commit, and the commits after it change only records and documents.

| Target (specification) | Limit | Frozen | With the exclude filter | Run |
|---|---|---|---|---|
| Slice throughput, each source owning its queue | 4 records per cycle | 4.000 | 4.000 | bench `test=workload` |
| Source port to SRAM write | at most 7 cycles | 5 by design; records up to T+3 captured, nothing written after T+8 | the same | bench `test=trigger`, RTL assertion |
| Setup at SS, 5% OCV, slice sign-off | 943 ps | +107.7 ps | +19.6 ps | `signoff-2` |
| Hold, slice sign-off | met | +2.1 ps | +2.4 ps | `signoff-2` |
| Setup at SS, top on slice views, sign-off | 943 ps | +99.9 ps | +99.9 ps | `signoff-2` |
| Hold, top on slice views, sign-off | met | +9.5 ps | +9.5 ps | `signoff-2` |
| Flat setup at SS and hold at FF, both levels, extracted | met | +59.5 ps, +9.4 ps | +11.5 ps, +8.2 ps | `signoff-2` |
| Clock insertion, flat, block port to any sink | at most 595 ps | 353.2 ps at SS | 353.2 ps at SS | `signoff-2` |
| Clock skew, flat | at most 100 ps | 66.1 ps at SS, 42.3 ps at FF | 65.7 ps at SS, 42.9 ps at FF | `signoff-2` |
| Static IR drop per rail, slice and top at SS (1.0% and 2.0%) | 3% in all | 0.68% and 1.49%, 2.17% in all | 0.74% and 1.49%, 2.23% in all | `signoff-2` |
| One set of slice port budgets in all four contexts | met | 0 of 36 groups miss | 0 of 36 groups miss | `signoff-2` |
| Slice size | about 26,000 cells | 26,470 placed, 8 macros | 27,131 placed | `signoff-2` |
| Block size | about 115,000 cells | 117,128 cells, 32 macros | 119,772 cells | `signoff-2` |
| Die area, slice and top | 14,900 and 68,000 um2 | 14,844 and 67,686 um2 | the same | `signoff-2` |
| `SUMMARY_BITS` | 16 to 24 | 24 | 24 | `slice-synth-1` |
| Slice starting utilization | 53% | 53.06% | the same outline | `slice-place-1` |
| Channel between stacked slices | at most 10 um | 3.504 um | 3.504 um | `signoff-2` |
| SLVT share | at most 25% of cells | 0.6% | 1.7% | `signoff-2` |
| Exclude filter ECO, slice cells touched | at most 3% (794 of 26,470) |  | 668 | `eco-1`, `signoff-2` |
| Exclude filter ECO, outline, pins, pin order, macros | unchanged |  | unchanged (frozen check) | `signoff-2` |
| DRC | no class beyond a stock block's | clean on 36 of 156 (slice) and 141 of 702 (top) windows | the same | `signoff-2` |
| LVS | clean | clean at both levels | clean at both levels | `signoff-2` |
| Mutants killed, slice and top | sign-off's bars | 29 and 30 of 30 | 29 and 30 of 30 | `signoff-2`, `mutants-2` |

Figures that involve an SRAM rest on its typical-only view and are estimates. The open items and the known weaknesses are listed in `runs/signoff-2.rst`.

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
| `make eco-sources`, `make eco-bench-slice`, `make eco-bench-top` | the patched sources, and the bench, coverage and mutants on them |

CI runs `.ci/run`, which calls `make test` (25 minutes on a clean checkout with other runs beside it, three targets side by side). That runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels on the frozen and on the patched sources, the slice through placement with the placement gate, the floorplan and scan check, the equivalence of the placed netlist with the RTL and the early sign-off run, the top through placement with its early sign-off run, the bad inputs of the own checks, and the four-state simulation.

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
