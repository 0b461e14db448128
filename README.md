# TAMPERE-TCU

TAMPERE-TCU is the trace capture unit of a 16-core networking SoC's debug subsystem. Four hardened capture slices (`tcu_slice`), one for each four-core cluster, take four trace sources each, filter and summarize every record, and write a 128-bit detailed and a 64-bit summary message for each accepted record into eight SRAM banks of their own. The top (`tcu_top`) sits on a vertical spine between two mirrored pairs of slices. It holds the global timestamp, the trigger and capture control, the master of the 8-bit configuration ring, and the drain engine that sends the frozen buffers onto a 128-bit AXI4-Stream. The kit is ASAP7, the core clock runs at 1.06 GHz (943 ps) and the ring clock at 100 MHz.

![Placed top: four slice abstracts around the spine](runs/tcu_top_place.png)

The picture is the placed top of run `top_place_1`, with the slices as abstracts (R0 on the west, MY on the east) and the drain engine and ring master at the spine's foot. The placed slice is in `runs/tcu_slice_place.png`.

## Status

The design is **not signed off**. Both levels are placed on the designed floorplan at full size, and the RTL passes its testbench, coverage and mutant checks at both levels. Clock trees, routing, GDS and the first whole sign-off runs are in progress, and every miss known so far stands in `signoff/pending`. The figures below come from the runs named in the table, on commit `fa3a188` of the RTL and testbench unless the run record says otherwise.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Slice throughput, each source owning its queue | 4 records per cycle | 4.000 | bench `test=workload` |
| Source port to SRAM write | at most 7 cycles | 5 by design; records up to T+3 captured, nothing written after T+8 | bench `test=trigger`, RTL assertion |
| Core clock at SS, 5% OCV, slice placed | 943 ps | worst slack +136.4 ps | `slice-place-1` |
| Core clock at SS, top placed (slice abstract) | 943 ps | worst slack +79.4 ps (estimate) | `top_place_1` |
| Slice size | about 26,000 cells | 22,738 cells and 3,030 taps placed, 8 macros | `slice-place-1` |
| Top size | about 11,000 cells | 9,563 cells placed | `top_place_1` |
| `SUMMARY_BITS` | 16 to 24 | 24 | `slice-synth-1` |
| Slice starting utilization | 53% | 53.06% | `slice-place-1` |
| Channel between stacked slices | at most 10 um | 3.6 um | `top_place_1`, `make check-channel` |
| SLVT share | at most 25% of cells | 0.2% (whole block) | `make check-vt` |
| Clock insertion, flat | at most 595 ps | 458 ps at SS (placement parasitics, estimate) | `make check-clock` |
| Clock skew, flat | at most 100 ps | 114 ps at SS (miss, estimate) | `make check-clock` |
| Static IR drop | 2.0% slice, 1.0% top | not yet measured | |
| Setup and hold with extracted parasitics | met at SS and FF | not yet measured | |
| DRC, LVS | clean | not yet run | |

Coverage reaches 704 of 704 lines and 311 of 311 branches, and the mutant check passes at both levels (28 of 30 drawn, 17 of 20 in control logic, at the top).

## Building

`make` builds every result from the committed files into `build/`, and a stage runs again only when the content of its inputs changes. The main targets are:

| Target | Result |
|---|---|
| `make tcu_slice-place`, `make tcu_top-place` | each level through detailed placement, a database, DEF and SDC per stage |
| `make tcu_slice-final`, `make tcu_top-final` | routed layouts and GDS |
| `make test` | the CI run (below) |
| `make check-all`, `make check-bad` | the project's own checks, and each on the bad input it must reject |
| `make xcheck` | the four-state simulation after reset |

CI runs `.ci/run`, which calls `make test`. That runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels, the slice through global and detailed placement with the placement gate, the floorplan and scan check, the equivalence of the placed netlist with the RTL and the early sign-off run, the top through placement with its early sign-off run, and the bad inputs of the own checks.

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
