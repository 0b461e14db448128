# TAMPERE-TCU

TAMPERE-TCU is the trace capture unit of a 16-core networking SoC's debug subsystem. Four hardened capture slices (`tcu_slice`), one for each four-core cluster, take four trace sources each, filter and summarize every record, and write a 128-bit detailed and a 64-bit summary message for each accepted record into eight SRAM banks of their own. The top (`tcu_top`) sits on a vertical spine between two mirrored pairs of slices. It holds the global timestamp, the trigger and capture control, the master of the 8-bit configuration ring, and the drain engine that sends the frozen buffers onto a 128-bit AXI4-Stream. The kit is ASAP7, the core clock runs at 1.06 GHz (943 ps) and the ring clock at 100 MHz.

<img src="runs/tcu_top_final.png" width="420" alt="Routed top with the four slices around the spine">

The picture is the routed top of run `top-route-1`: the four slices (R0 on the west, MY on the east) around the spine, with the drain engine and ring master towards its foot and the block's stream, ring, trigger and clock pins at the south edge. The routed slice is in `runs/tcu_slice_final.png`.

## Status

The design is **not signed off**. Both levels are routed to GDS at full size. The slice's whole sign-off run gives SIGNOFF PASS, but that run checked DRC on 36 of its 156 windows, and the top's run found M4 spacing markers inside the slice layout. The top's whole sign-off run is open on its static IR drop and on those markers, and its only failure, a stale pending row for the record, has been removed. Flat timing across both levels meets setup and hold in both modes at SS and FF. Every open item stands in `signoff/pending`, and the run records in `runs/` give the reports. The hand-off has no LEF or Liberty view of the whole block yet, and the exclude filter change has not been made.

The RTL is frozen at commit `dfb01d7` (see `runs/README.rst`). The figures below come from the runs named, all on that RTL. The routed figures are from the layouts that the flow of commit `f3e4060` builds.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slice throughput, each source owning its queue | 4 records per cycle | 4.000 | bench `test=workload` |
| Source port to SRAM write | at most 7 cycles | 5 by design; records up to T+3 captured, nothing written after T+8 | bench `test=trigger`, RTL assertion |
| Setup at SS, 5% OCV, slice sign-off | 943 ps | +134.4 ps | `slice-route-1` |
| Hold at FF, slice sign-off | met | +7.7 ps | `slice-route-1` |
| Setup at SS, top on slice views, sign-off | 943 ps | +83.6 ps | `top-route-1` |
| Hold, top on slice views, sign-off | met | +12.0 ps | `top-route-1` |
| Flat setup and hold, both levels, extracted | met | +59.0 ps setup at SS, +9.1 ps hold at FF | `checks-final-1` |
| Clock insertion, flat, block port to any sink | at most 595 ps | 353.6 ps at SS | `checks-final-1` |
| Clock skew, flat | at most 100 ps | 51.9 ps at SS, 42.9 ps at FF | `checks-final-1` |
| Slice size | about 26,000 cells | 24,764 cells routed, 8 macros | `slice-route-1` |
| Block size | about 115,000 cells | 109,654 cells (4 x 24,764 + 10,598), 32 macros | `slice-route-1`, `top-route-1` |
| `SUMMARY_BITS` | 16 to 24 | 24 | `slice-synth-1` |
| Slice starting utilization | 53% | 53.06% | `slice-place-1` |
| Channel between stacked slices | at most 10 um | 3.504 um | `checks-final-1` |
| SLVT share | at most 25% of cells | 0.2% | `checks-final-1` |
| Static IR drop, slice at SS | 2.0% | 0.78% | sign-off `ir`, slice |
| Static IR drop, top | 1.0% | 3.08% (miss) | `top-route-1` |
| One set of slice budgets in all four contexts | met | 10 of 36 port groups miss (sources need 534 ps against 400) | `checks-final-1` |
| DRC | no class beyond a stock block's | slice passed on 36 of 156 windows; 42 M4.S.2 markers inside the slices seen at the top (miss) | `slice-route-1`, `top-route-1` |
| LVS | clean | clean at both levels | `slice-route-1`, `top-route-1` |

Coverage reaches 704 of 704 lines and 311 of 311 branches, and the mutant check passes at both levels (28 of 30 drawn, 17 of 20 in control logic, at the top). The scan shift simulation passes through all 24 chains. Figures that involve an SRAM rest on its typical-only view and are estimates.

## Building

`make` builds every result from the committed files into `build/`, and a stage runs again only when the content of its inputs changes. The main targets are:

| Target | Result |
|---|---|
| `make` | every result: both levels to GDS, the hand-off views and the pictures |
| `make handoff` | GDS, netlist, SPEF, DEF and SDC of both levels, the slice's LEF and Liberty by corner and the constraints by mode, in `build/handoff/` |
| `make tcu_slice-place`, `make tcu_top-place` | each level through detailed placement, a database, DEF and SDC per stage |
| `make tcu_slice-final`, `make tcu_top-final` | routed layouts and GDS |
| `make signoff` | both levels to GDS, the whole sign-off run of each, and the own checks |
| `make pictures` | the pictures of the final layouts in `runs/` |
| `make test` | the CI run (below) |
| `make check-all`, `make check-bad` | the project's own checks, and each on the bad input it must reject |
| `make xcheck` | the four-state simulation after reset |

CI runs `.ci/run`, which calls `make test` (14 minutes on a clean checkout, three targets side by side). That runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the slice through global and detailed placement with the placement gate, the floorplan and scan check, the equivalence of the placed netlist with the RTL and the early sign-off run, the top through placement with its early sign-off run, and the bad inputs of the own checks.

## Tools

The project needs `signoff`, the sign-off command, which judges what the project builds and is the only sign-off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys and Python 3. The team's own synthesis, layout, simulation and equivalence tools, their versions and which of them runs each step are listed in `tools/README.rst`, and only `tools/` names them.

## Documents

- `doc/plan.rst`, the plan: the specification of the design with its floorplan, power and clocking, and the derived sizes.
- `doc/interface.rst`, what is seen at the ports and registers of both levels.
- `doc/timing.rst`, the clock split, the slice port budgets and the timing exceptions.
- `doc/design_review.rst`, the faults found in the plan and the test or run that covers each.
- `doc/integration.rst`, notes for chip integration.
- `doc/checks.rst`, the project's own checks.
- `runs/README.rst`, the table of runs, with a record of each run that decided something.
