# TAMPERE-TCU

TAMPERE-TCU is the trace capture unit of a 16-core networking SoC's debug subsystem. Four hardened capture slices (`tcu_slice`), one for each four-core cluster, take four trace sources each, filter and summarize every record, and write a 128-bit detailed and a 64-bit summary message for each accepted record into eight SRAM banks of their own. The top (`tcu_top`) sits on a vertical spine between two mirrored pairs of slices. It holds the global timestamp, the trigger and capture control, the master of the 8-bit configuration ring, and the drain engine that sends the frozen buffers onto a 128-bit AXI4-Stream. The kit is ASAP7, the core clock runs at 1.06 GHz (943 ps) and the ring clock at 100 MHz. After sign-off the slices take an exclude filter as an ECO, and both the frozen and the ECO databases are handed over.

<img src="runs/tcu_top_final.png" width="420" alt="Routed top with the four slices around the spine">

The picture is the routed top of the closing run of release 1.1 (`signoff-3`): the four slices (R0 on the west, MY on the east) around the spine, the source port buffers in the margin rows, and the block's stream, ring, trigger and clock pins at the south edge. The routed slice is in `runs/tcu_slice_final.png`.

## Status

Release 1.1 is **signed off** at the specification's targets. The closing run `signoff-3` built the frozen and the ECO databases of both levels from a clean checkout of commit `711019c` and gave SIGNOFF PASS for `tcu_slice`, `tcu_top`, `tcu_slice-eco` and `tcu_top-eco`, with the four-state check passing on the frozen and the patched RTL. Every own check passed on both pairs of databases, the ECO pair's floorplan check at commit `770acb1` on the same build (`runs/signoff-3.rst`). `signoff/pending` is empty. The release runs (`signoff run --release`) of all four configurations, made after the record on the same build and beside the locked limits, also gave SIGNOFF PASS (`runs/release-2.rst`).

Release 1.1 fixes two faults of release 1.0, and both needed a new frozen layout:

- The ring node now copies an access's write flag, address and write data as it raises the request, so a later frame can no longer change a pending access when `core_clk` is stopped or slow (design review row 22). The directed run `ring_fields` is in the bench of both levels and failed on the release 1.0 node (`runs/ring-fields-1.rst`), and the proof `tests/proofs/ring_node_fields` holds the copy to the frame that raised the request.
- The slice's 356 source pins stand in source order, one group per source from south to north with the record bits ascending, and the block's source ports follow them (TAMPERE-TCU integration notes, section Source pins).

The exclude filter ECO was made again on the new frozen slice (`runs/eco-2.rst`). The slice's sign-off hold rose from +2.1 to +9.1 ps once the flow's constraints matched the sign-off modes and the port delays counted from the repaired tree (`runs/slice-route-3.rst`), and the top now puts a buffer ahead of each slice clock pin so that its registers meet the slices' mean arrival (`runs/top-route-3.rst`). The databases of release 1.0 still carry the ring node fault and the pin placer's source order.

What is open or weak: the top's sign-off setup fell from +99.9 to +56.2 ps on its AXI ready input, because its port delays now count from a reference that lies with the slices. DRC ran on a sample of each die's windows, as sign-off draws them. The three surviving mutants are argued or proved in design review rows 18, 19 and 21.

The figures below come from `signoff-3`, recorded in `runs/signoff.csv`, and its own checks.

| Target (specification) | Limit | Frozen | With the exclude filter | Run |
|---|---|---|---|---|
| Slice throughput, each source owning its queue | 4 records per cycle | 4.000 | 4.000 | bench `test=workload` |
| Source port to SRAM write | at most 7 cycles | 5 by design; records up to T+3 captured, nothing written after T+8 | the same | bench `test=trigger`, RTL assertion |
| Setup at SS, 5% OCV, slice sign-off | 943 ps | +112.9 ps | +101.2 ps | `signoff-3` |
| Hold, slice sign-off | met | +9.1 ps | +9.0 ps | `signoff-3` |
| Setup at SS, top on slice views, sign-off | 943 ps | +56.2 ps | +56.2 ps | `signoff-3` |
| Hold, top on slice views, sign-off | met | +9.5 ps | +9.5 ps | `signoff-3` |
| Flat setup at SS and hold at FF, both levels, extracted | met | +50.7 ps, +9.7 ps | +49.9 ps, +9.2 ps | `signoff-3` |
| Clock insertion, flat, block port to any sink | at most 595 ps | 390.8 ps at SS | 391.0 ps at SS | `signoff-3` |
| Clock skew, flat | at most 100 ps | 48.0 ps at SS, 37.3 ps at FF | 48.1 ps at SS, 37.3 ps at FF | `signoff-3` |
| Static IR drop per rail, slice and top at SS (1.0% and 2.0%) | 3% in all | 0.58% and 1.49%, 2.07% in all | 0.58% and 1.49%, 2.07% in all | `signoff-3` |
| One set of slice port budgets in all four contexts | met | 0 of 36 groups miss | 0 of 36 groups miss | `signoff-3` |
| Slice size | about 26,000 cells | 26,461 placed, 8 macros | 26,840 placed | `signoff-3` |
| Block size | about 115,000 cells | 117,167 cells, 32 macros | 118,683 cells | `signoff-3` |
| Die area, slice and top | 14,900 and 68,000 um2 | 14,844 and 67,686 um2 | the same | `signoff-3` |
| `SUMMARY_BITS` | 16 to 24 | 24 | 24 | `slice-synth-1` |
| Slice starting utilization | 53% | 53.30% | the same outline | `signoff-3` |
| Channel between stacked slices | at most 10 um | 3.504 um | 3.504 um | `signoff-3` |
| SLVT share | at most 25% of cells | 1.4% | 1.5% | `signoff-3` |
| Exclude filter ECO, slice cells touched | at most 3% (793 of 26,461) |  | 383 | `eco-2`, `signoff-3` |
| Exclude filter ECO, outline, pins, pin order, macros | unchanged |  | unchanged (frozen check) | `signoff-3` |
| DRC | no class beyond a stock block's | clean on 36 of 156 (slice) and 141 of 702 (top) windows | the same | `signoff-3` |
| LVS | clean | clean at both levels | clean at both levels | `signoff-3` |
| Mutants killed, slice and top | sign-off's bars | 29 and 30 of 30 | 29 and 30 of 30 | `signoff-3` |

Figures that involve an SRAM rest on its typical-only view and are estimates. The open items and the known weaknesses are listed in `runs/signoff-3.rst`. Release 1.0 is commit `d46e372`, and its records (`signoff-2`, `release-1`) stay in `runs/`.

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
| `make power-groups`, `make power-windows` | power by group from the sign-off reports of both levels, and the slice's logic power in the capture window and an idle window, in `build/power/`; `POWER_BUILD=DIR` measures another build (`runs/power-1.rst`) |
| `make eco-sources`, `make eco-bench-slice`, `make eco-bench-top` | the patched sources, and the bench, coverage and mutants on them |

CI runs `.ci/run`, which calls `make test` (18 minutes on a clean checkout, three targets side by side). That runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels on the frozen and on the patched sources, the slice through placement with the placement gate, the bad inputs of the gate and of the cut report, the floorplan and scan check, the equivalence of the placed netlist with the RTL and the early sign-off run, the top through placement with its early sign-off run and the bump feed check, the bad inputs of the own checks, the proofs and the four-state simulation.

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
