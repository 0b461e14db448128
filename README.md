# TAMPERE-TCU

TAMPERE-TCU is the trace capture unit of a 16-core networking SoC's debug subsystem. Four hardened capture slices (`tcu_slice`), one for each four-core cluster, take four trace sources each, filter and summarize every record, and write a 128-bit detailed and a 64-bit summary message for each accepted record into eight SRAM banks of their own. The top (`tcu_top`) sits on a vertical spine between two mirrored pairs of slices. It holds the global timestamp, the trigger and capture control, the master of the 8-bit configuration ring, and the drain engine that sends the frozen buffers onto a 128-bit AXI4-Stream. The kit is ASAP7, the core clock runs at 1.06 GHz (943 ps), with a 1.2 GHz grade (833 ps) on the same layout from release 1.4, and the ring clock at 100 MHz. After sign-off the slices take an exclude filter as an ECO, and both the frozen and the ECO databases are handed over.

<img src="runs/tcu_top_final.png" width="420" alt="Routed top with the four slices around the spine">

The picture is the routed top of the closing run of release 1.4 (`signoff-9`, the same layout as `signoff-7` and `signoff-8`): the four slices (R0 on the west, MY on the east) around the spine, the source port buffers in the margin rows, and the block's stream, ring, trigger and clock pins at the south edge. The routed slice is in `runs/tcu_slice_final.png`.

## Status

Release 1.4 adds a 1.2 GHz speed grade (833 ps) with the same function on the same outline, on a new frozen layout closed at 833 ps. Each database is judged at both grades: at 943 ps by the six configurations of release 1.3 against the specification's limits, and at 833 ps by `tcu_slice-1200` and `tcu_top-1200` (the frozen pair) and `tcu_slice-metal-1200` and `tcu_top-metal-1200` (the metal ECO's pair, which ships), against the locked limits of that grade. The RTL changes for the grade are listed in `runs/speed-1.rst`: the detailed bank select copied by quarter word, a flat read data mux, and the AXI4-Stream outputs from a two-entry register slice at the spine's foot, whose `axis_tvalid` reset term comes from a stage behind the synchronizer. The record path keeps its five edges. The layout flow keeps the read data inputs 150 ps inside the period for the two ECOs, and the slice grid feeds the rail ends beside the macro columns with M5 pairs of their own (TAMPERE-TCU plan, section Speed grades; TAMPERE-TCU timing plan, section Speed grades).

In `shift` every register is timed at both levels and flat, in any timer: the shift constraints leave `scan_en` free, with `test_mode` at 1, so that the clock passes every clock gate (TAMPERE-TCU timing plan, section Modes). Every scan chain's first and last hop is listed and judged at both levels and flat (`make check-scan-hops`, `make check-flat-timing`), and the flat check fails a register that a mode's constants cut off from its clock. The closing run `signoff-9` (`runs/signoff-9.rst`) judged all ten configurations on these constraints, on the layouts of `signoff-8`.

**Nine of the ten configurations are signed off, with SIGNOFF PASS in the whole run, the four of the 1.2 GHz grade among them. `tcu_top-metal` is not signed off: sign-off cannot run its frozen check on that layout** (the `tool:` row `tcu_top-metal:frozen`, with a stand-in that passes). The closing run `signoff-9` (`runs/signoff-9.rst`) is `make signoff NUM_CORES=7 SIGNOFF_ARGS=--record` on a clean checkout of commit `ff05f9e` with an empty build folder, beside the locked limits and the locked bench. It built the frozen, exclude filter ECO and metal ECO databases of both levels, with the cell counts, clock figures and sign-off figures of `signoff-8`, ran the ten whole sign-off runs three at a time and every own check, in one piece from 01:06 to 05:14 (4 h 8 min, beside the hand-off and a CI run), and ended with exit 2 for `check-lead` alone, a listed miss. Against `signoff-8` only the counts of timed and excepted endpoints and of exceptions changed in `runs/signoff.csv`, in every configuration. Verdicts:

    SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcu_slice-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF OPEN tcu_top-metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS tcu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcu_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS tcu_slice-metal-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS tcu_top-metal-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The release runs (`signoff run --release`, each in its own folder, on the build of `signoff-8`, `runs/release-7.rst`) ran on the shift constraints that held `scan_en` at 1, and were not repeated after the change:

    SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tcu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF FAIL tcu_top-metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS tcu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS tcu_slice-metal-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tcu_top-metal-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nine pass, and `lock` and `record` passed in all ten. `tcu_top-metal` fails on its frozen check alone, which sign-off cannot run on the metal top (the `tool:` row), as in release 1.3's `release-5`.

Every own check passed on all three pairs at both grades except `check-lead`, the new scan hop check and the flat check's registers among them (every register has a clock in both modes); the slice reset bench passed all 108 runs on the RTL and the routed netlists of every slice configuration at both grades, and the five four-state checks passed. `make handoff` wrote the views of all three pairs on the new constraints from a build whose databases equal those of `signoff-9`, the 833 ps SDC only for the frozen and metal pairs, which are signed off at that grade: all 20 SDC checks passed, each with OpenROAD on the same reference register, and `SHA256SUMS` lists all 78 files (`runs/signoff-9.rst`). TAMPERE-TCU integration notes, section Hand-off views, say that the metal ECO's databases ship at either grade, with that grade's SDC.

**The bench was changed for the grades** (run `bench-1`, TAMPERE-TCU testbench). Release 1.4's bench, locked since release 1.2, failed `+test=trigger` at 833 ps, because it opened its second traffic window 290 `core_clk` edges after the START's execution while the ring answers the START 314 edges after it at 833 ps (278 at 943 ps), and its phased launches could not be calibrated at exact ratios of the two clocks. The bench now takes every wait that stands for a ring latency from the edge at which a frame answered or from both periods, steps the core clock's phase before each calibration STOP and phased launch, counts each watchdog from its test's start, and sends frames with both resets low in test mode (design review row 39). A slice-level bench releases `core_rst_n` with `cap_run` high (row 37). No RTL or layout changed for the bench.

`make signoff` ends with an error (exit 2) while a listed miss fails, and in this release `make check-lead` fails on all three pairs. It still runs every check and writes every figure. An OPEN verdict alone does not make it fail.

What is open or weak:

- `tcu_top-metal:frozen` (a `tool:` row in `signoff/pending`). The metal-only ECO leaves the top's layout as the exclude filter ECO's, so sign-off refuses that start (its final DEF equals the start DEF byte for byte, and sign-off stops with "frozen.start is the final layout itself", again with sign-off 1.6d in `signoff-9`). `make check-top-metal-frozen` stands in and reads no cell added, removed, resized or moved and no net rerouted at the top. The metal top's release run fails on it (`release-7`).
- The slice takes 1,705 hold-repair cells against release 1.2's goal of 1,600 (1,793 in release 1.3), 175 of them at macro inputs. The cause stands in `signoff/pending`.
- Two of the eight banks lead their stage 4 flops by 23.5 and 23.2 ps at FF against the band's 24 ps, so `make check-lead` fails on all three pairs. Every macro input holds at +15.1 ps or more at FF.
- Setup at 833 ps is met at both levels and flat, where it is thin: +10.7 ps (frozen) and +10.6 ps (metal ECO), on the five worst paths one stream lane's select from the register slice (TAMPERE-TCU timing plan, section Speed grades). The slice's sign-off hold with either ECO is +8.4 ps, just over the +8 ps bar (+9.4 ps frozen), and flat hold with either ECO +8.2 ps.
- The metal trial prices the changed nets at wire values taken from the routed metal changes of releases 1.3 and 1.4 and was checked on those same two changes only (run `metal-trial-1`). It reads the worst read data bit 5.8 ps (release 1.4) and 2.6 ps (release 1.3) below the routed metal pair, flat at 833 ps, but single bits away from the worst still read up to 6.5 ps above it, because the new wires' coupling onto held neighbours is not estimated.
- The hand-off SDC check lets OpenROAD take a neighbouring reference register within 2 ps in both modes. It fails a reference register without an arrival, but a figures file that holds no reference line at all would pass its comparison of the router's two readings. The hand-off sessions mark the kit's SRAM views as macros, because the constraints' reference procedure leaves macros out of the mean clock arrival by that mark in the router and by the abstract's class in OpenROAD. The layout flow's own sessions still count the eight SRAM clock pins (about 0.05 ps on the mean), and the router's reference leads its runner-up by 0.022 ps on the ECO slices, so a later layout can meet a near tie again, which the check would stop.
- The project's drop measure on the placed slice (`make tcu_slice-ir-place`) read 24 to 34% above sign-off on release 1.3, so it serves as a relative measure.
- Sign-off's mutant check simulates without the gates' assertions (design review row 35). The slice reset bench (row 37) counts in sign-off's coverage and mutant checks only, and not in its bench and gate-level checks or at a release; `make check-reset-bench` runs it on RTL and netlists instead. Without cell delays the first record after a release always came at the fifth edge, so the bench's allowance of a sixth is not exercised.
- The bench's RTL runs took 88 to 165 s in the sign-off runs of `signoff-9`, three at a time beside the hand-off and a CI run (55 to 67 s in `signoff-8`, 46 s in `signoff-7`), over the 40 s that keeps the gate-level and mutant runs quick.
- In `shift` sign-off's crossing check takes the functional inputs on the reason of one `other` entry at each level, since they reach the flops' functional inputs through the scan muxes once `scan_en` is free; that scheme is printed as not verified.
- The flat check runs in the router, whose timer passes the clock through a clock gate whose test enable is held at 1, where OpenSTA and OpenROAD pass none. Its check for registers that a mode cuts off from their clock therefore fails in the router only where the router cuts the clock too, as on its bad input, whose gate has its functional enable tied low and `scan_en` held at 0. With the shift constraints that held `scan_en` at 1 it failed in OpenSTA on the frozen databases (16,536 registers) and passed in the router.
- The top's port placement stops on a stream output whose cone reaches no register, but it passes one whose cone meets a net that also drives other outputs, even with no register behind that net. `axis_tdata[5]` fed from a NAND2 on `axis_tready`'s input buffer passed on the placed top of CI. The script is an input of the top's placement and was left as it is (TAMPERE-TCU implementation checks, section Limits of the checks).

The figures below come from `signoff-9` (commit `ff05f9e`, recorded in `runs/signoff.csv`), its own checks and `power-6` (made on the build of `signoff-7`, whose layouts `signoff-8` and `signoff-9` repeated byte for byte). Release 1.3's come from `signoff-6` and `power-5`. Timing is at SS with 5% OCV and hold at FF, both modes.

| Target | Limit | 943 ps frozen | 943 ps exclude filter ECO | 943 ps metal ECO | 833 ps frozen | 833 ps metal ECO | Release 1.3 frozen, 943 ps | Run |
|---|---|---|---|---|---|---|---|---|
| Slice throughput, each source owning its queue | 4 records per cycle | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | 4.000 | bench `test=workload` |
| Source port to SRAM write | at most 7 cycles | 5 by design | the same | the same | the same | the same | 5 | bench `test=trigger` at both grades (`signoff-9`), RTL assertion |
| Setup, slice sign-off | met | +157.3 ps | +154.2 ps | +153.4 ps | +47.3 ps | +43.4 ps | +99.9 ps | `signoff-9` |
| Hold, slice sign-off | at least +8 ps | +9.4 ps | +8.4 ps | +8.4 ps | +9.4 ps | +8.4 ps | +9.1 ps | `signoff-9` |
| Setup, top on slice views, sign-off | met | +144.8 ps | +144.8 ps | +144.8 ps | +34.8 ps | +34.8 ps | +73.9 ps | `signoff-9` |
| Hold, top on slice views, sign-off | at least +8 ps | +11.7 ps | +11.7 ps | +11.7 ps | +11.7 ps | +11.7 ps | +11.6 ps | `signoff-9` |
| Flat setup (func), hold (func, shift), both levels, extracted | met, hold at least +8 ps | +120.7, +9.5, +9.5 ps | +121.3, +8.2, +8.2 ps | +120.6, +8.2, +8.2 ps | +10.7, +9.5, +9.5 ps | +10.6, +8.2, +8.2 ps | +58.8, +9.5, +9.5 ps | `check-flat-timing`, `signoff-9` |
| Scan chain hops in shift, worst hold of any chain's first or last hop, at FF: slice, top, flat | met | +12.2, +13.8, +17.0 ps | +12.6, +13.8, +17.5 ps | +12.6, +13.8, +17.8 ps | flat +17.0 ps | flat +17.8 ps | not judged | `check-scan-hops`, `check-flat-timing`, `signoff-9` |
| Read data through the metal change, flat at 833 ps, estimated wires | at least +10 ps | | +45.2 ps (trial), +51.0 ps on the routed metal pair | | | | -98.4 ps (trial) and -95.8 ps (routed) on release 1.3's ECO | `metal-trial-1` |
| Read data inputs of `u_regs.response_data`, slice at 833 ps, the slice's constraints | at least 90 ps (frozen) | +182.1 ps | +145.8 ps | +51.0 ps on bit 1 | | | | the closing build of `signoff-7`, own timing session |
| Clock insertion and skew inside the slice, latest sink at SS | 330 ps, 60 ps | 288.0 ps, 57.6 ps | the same tree | the same tree | the same | the same | 294.1 ps, 55.2 ps | flow report |
| Clock insertion, flat, at SS; skew at SS and FF | 595 ps; 100 ps | 403.7 ps; 65.8, 47.4 ps | 403.7 ps; 65.8, 47.4 ps | 403.7 ps; 65.8, 47.4 ps | the same | the same | 410.3 ps; 64.4, 46.7 ps | `check-clock` |
| Slew at the clock gates, flat | 60 ps | 48.3 ps (SS), 29.7 ps (FF) | | | | | 47.0, 31.5 ps | `check-clock` |
| SRAM clock lead over the bank's stage 4 flops | at least 24 ps at FF, SS within the skew | 23.2 to 29.8 ps at FF (two banks under 24, listed miss), 34.0 to 46.7 ps at SS | two banks under 24 | the same | the same | the same | 23.3 to 33.3 ps at FF (one under 24) | `check-lead` |
| Hold-repair cells per slice | at most 1,600 (release 1.2) | 1,705 (listed miss), 175 at macro inputs | 1,717 | the same | the same | the same | 1,793, 160 at macro inputs | flow report |
| Static IR drop at the workload, slice and top | 1.0%, 2.0%, 3% in all | 0.39% and 1.28%, 1.67% | 0.39% and 1.28%, 1.67% | 0.39% and 1.28%, 1.67% | 0.42% and 1.36%, 1.78% | 0.42% and 1.36%, 1.78% | 0.42% and 1.28%, 1.70% | `check-ir` |
| Static IR drop at the capture window's power, slice and top | 1.0%, 2.0%, 3% in all | slice 0.725% / 0.694%, top 1.491% / 0.967%, sums 2.216% / 1.660% (VDD / VSS) | not measured | not measured | slice 0.823% / 0.794%, top 1.603% / 1.039%, sums 2.426% / 1.833% (VDD / VSS) | not measured | slice 0.818% / 0.930%, top 1.502% / 0.974% (VDD / VSS) | `power-6` |
| Slice port budgets in all four contexts | met | 0 misses | 0 misses | 0 misses | 0 misses | 0 misses | 0 misses | `check-budgets` |
| Slice sign-off power at the workload | 58 mW at 943 ps, 62.2 mW at 833 ps | 54.6 mW | 54.8 mW | 54.8 mW | 58.1 mW | 58.3 mW | 54.7 mW | `signoff-9` |
| Block sign-off power at the workload | 236 mW at 943 ps, 253.4 mW at 833 ps | 220.2 mW | 220.8 mW | 220.8 mW | 234.4 mW | 235.1 mW | 220.6 mW | `signoff-9` |
| Slice logic power without macros, first 240 capture cycles | 15.82 mW at 943 ps | 14.321 mW | | | 16.129 mW | | 14.793 mW | `power-6` |
| Slice logic power without macros, idle with the sources valid | 7.05 mW at 943 ps | 3.600 mW | | | 4.044 mW | | 3.680 mW | `power-6` |
| Slice cells: function and spares | about 25,000 (plan) | 25,020 and 396 (+1.6%) | 25,812 placed, 400 touched | the same, 22 spares in use | the same layout | the same layout | 24,620 and 396 | `check-vt`, flow report |
| Top cells: function and spares | | 9,142 and 144 (+1.3%) | | | | | 9,029 and 144 | `check-vt` |
| Block cells: function and spares | about 109,000 (plan) | 109,222 and 1,728 (+1.6%) | | | | | 107,509 and 1,728 | `check-vt` |
| SLVT share of cells, slice, top, block | at most 25% | 1.4%, 3.1%, 1.6% | | | | | 0.7% of the block | `check-vt` |
| Slice starting utilization with the spares | 53% +- 1 | 53.66% (52.94% without) | the same outline | the same outline | | | 53.24% | `check-floorplan` |
| Spares: worst register to its group | at most 20 um | 16.96 um (slice), 16.85 um (top) | | | | | 16.8, 16.1 um | spare report |
| Channel between stacked slices | at most 10 um | 3.504 um | | | | | 3.504 um | `check-channel` |
| Exclude filter ECO, slice function cells touched | at most 3% (750 of 25,020) | | 400, no spare | | | | 440 of 738 | `signoff-9` |
| Metal ECO: cells added, removed, resized, moved; nets routed again | 0; the edit's list | | | 0 at the slice, the top unchanged; 51 of 51 | | the same databases | 0; 54 of 54 | `signoff-9`, `check-top-metal-frozen` |
| Metal ECO: spares used, clock sinks moved | about 20 (plan); 1 ps | | trial 24 on the frozen slice | 22 used; within 0.63 ps at SS | | | 21 used; within 0.46 ps | flow report |
| DRC, LVS | no class beyond a stock block's; clean | clean on sign-off's windows, clean | the same | the same | the same | the same | the same | `signoff-9` |
| Mutants killed, slice and top | sign-off's bars | 28 and 30 of 30 | 28 and 30 of 30 | 28 and 30 of 30 | 28 and 30 of 30 | 28 and 30 of 30 | 28 and 30 of 30 | `signoff-9` |

Figures that involve an SRAM rest on its typical-only view and are estimates. The flow report's figures are those of the routed slice's own extraction, and the window figures are the project's own script's (`make power-windows`, `make power-windows-1200`). Release 1.3 is commit `cb22cc0`, release 1.2 commit `2af57d5`, release 1.1 commit `229d87f` and release 1.0 commit `d46e372`, and their records stay in `runs/`.

## Building

`make` builds every result from the committed files into `build/`, and a stage runs again only when the content of its inputs changes. Give `NUM_CORES` the same value each time, since it is part of the stages' inputs. The main targets are:

| Target | Result |
|---|---|
| `make` | every result: both levels to GDS, frozen, with the exclude filter ECO and with the metal ECO, the hand-off views and the pictures |
| `make handoff` | GDS, netlist, DEF, SPEF, SDC by mode and grade, LEF and Liberty by corner of both levels, the pin orders and the slice port budgets, for all three pairs of databases, in `build/handoff/` |
| `make tcu_slice-final`, `make tcu_top-final` | the frozen layouts and GDS |
| `make tcu_slice-eco`, `make tcu_top-eco` | the exclude filter ECO of the routed slice, and the top with the ECO slice |
| `make tcu_slice-metal`, `make tcu_top-metal`, `make metal-trial`, `make metal-trial-routed` | the drop status change in spares and metal on the exclude filter ECO's slice, the top with it, the change's queries as a trial on a slice, and the trial's read data figures against the routed metal pair |
| `make signoff` | all six databases, the whole sign-off run of the six configurations at 943 ps and the four at 833 ps, each top after its own grade's slice run, the own checks on all three pairs and again at 833 ps on the frozen and metal pairs, the stand-in for the metal top's frozen check, the slice reset bench on the RTL and routed netlists of the slice configurations and the four-state checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `make signoff-runs` makes the ten runs alone. It ends with an error (exit 2) while a listed miss such as `check-lead` fails, after every check has run |
| `make pictures` | the pictures of the final layouts in `runs/` |
| `make test` | the CI run (below) |
| `make check-all`, `make check-all-eco`, `make check-all-metal`, `make check-all-1200`, `make check-all-metal-1200`, `make check-bad` | the project's own checks on each pair of databases, the period's checks at 833 ps, and each check on the bad input it must reject |
| `make power-groups`, `make power-windows` | power by group from the sign-off reports of both levels, and the slice's logic power in the capture window and an idle window, in `build/power/`; `POWER_BUILD=DIR` measures another build (`runs/power-1.rst`, `runs/power-2.rst`) |
| `make power-ir-capture` | both levels' power and static IR drop taken by sign-off in the capture window, and their sum per rail against 3%, in `build/power/`, after the capture window itself (`runs/power-3.rst`); `make power-windows-1200` and `make power-ir-capture-1200` measure both at 833 ps |
| `make tcu_slice-ir-place` | the slice's static drop at the capture window's activity on the placed slice after the clock tree, as a relative measure before routing |
| `make eco-sources`, `make eco-bench-slice`, `make eco-bench-top`, `make metal-bench-slice`, `make metal-bench-top` | the patched sources of each ECO, and the bench, coverage and mutants on them; the same targets with `-1200` run them at 833 ps, and `make metal-bench-old` shows the drop status runs failing on the exclude filter ECO's RTL |
| `make xcheck`, `make xcheck-1200` | the four-state check of the frozen RTL at 943 and 833 ps (`XCHECK_PERIOD`), and `make xcheck-eco`, `make xcheck-metal`, `make xcheck-metal-1200` on the patched RTL |

One whole sign-off run at `-j 4` on the databases of `signoff-7` peaked at 8.6 GiB of resident memory at either level (run `memory-1`), and at `-j 7` in `signoff-8` at 9.8 to 11.5 GiB (the most at the tops), summed over the run's processes every second. `make signoff` therefore gives each run 11 GiB up to four cores and 15 GiB above, and runs as many at a time as the machine's memory holds (`SIGNOFF_SLOTS`): four of 47 GiB at `NUM_CORES=4`, three at `NUM_CORES=7`. `signoff-8` ran four at a time at `-j 7`, under the old figure, and the machine never had more than 34.9 GiB in use; `signoff-9` ran three at a time at `-j 7`, beside the hand-off and a CI run, and the machine had at most 30.0 GiB in use (sampled every 20 s). Runs started by hand beside it are not counted, and `MEMORY_GIB` or `SIGNOFF_SLOTS` can be lowered for them.

CI runs `.ci/run`, which calls `make test` (three targets side by side: 40 minutes on a clean checkout of `9baefaa` with an empty HOME with nothing else running, 55 minutes on one of `ff05f9e` beside the sign-off runs of `signoff-9`, 24 minutes on one of `13ed986` on a quiet machine, 23 minutes on one of `24df97c`, 47 minutes on one of `e8b8958` beside up to five release runs and the hand-off of `release-7`, 26 minutes on one of `5e4f0b6` beside the hand-off run, and 35 minutes on one of `98c9db3` beside the sign-off runs of `bench-1`). That runs the sign-off command's lock, design, bench, coverage and mutant checks at both levels on the frozen and on the exclude filter's patched sources, lock, design and bench at both levels at 833 ps, and lock, design and bench at the slice on the drop status patch's sources, the drop status runs on the exclude filter ECO's RTL, which must fail, the slice through placement with the placement gate, the bad inputs of the gate and of the cut report, the spare check, the floorplan and scan check, the equivalence of the placed netlist with the RTL and the early sign-off runs at both grades, the top through placement with its early sign-off runs at both grades and the bump feed check, the bad inputs of the own checks (among them the scan check with `test_mode` cut, the metal trial's timing and its comparison with the routed pair, the stream register slice's assertions on three faults in a copy of the RTL, the top's port placement on the placed top of CI, the SRAM clock lead and the drop report on the slice's clock tree stage, which `check-bad` builds, the bench on a trigger one edge late and on the slice's ring reset synchronizer without `test_mode` at both grades, the slice reset bench on a stuck core reset synchronizer in the RTL and in the placed netlist, the mutant kill comparison, the hand-off SDC check, the flat timing check on a chain cut off from its clock in `shift` and the scan hop check), the proofs and the four-state simulation at both grades.

## Tools

The project needs `signoff`, the sign-off command, which judges what the project builds and is the only sign-off. It also needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD, Verilator, Yosys, SymbiYosys (for the three proofs in `tests/proofs`), `patch` and Python 3. The team's own synthesis, layout, simulation and equivalence tools, their versions and which of them runs each step are listed in `tools/README.rst`, and only `tools/` names them.

## Documents

- `doc/plan.rst`, the plan: the specification of the design with its floorplan, power and clocking, and the derived sizes.
- `doc/interface.rst`, what is seen at the ports and registers of both levels. The exclude filter's registers stand in the patch `eco/exclude_filter.patch`, and slice STATUS bit 1 in `eco/drop_status.patch`.
- `doc/timing.rst`, the clock split, the slice port budgets at both grades and the timing exceptions.
- `doc/design_review.rst`, the faults found in the plan, the logic that surviving mutants touch, and the test or run that covers each.
- `doc/integration.rst`, notes for chip integration: ports, clocks, resets, scan chains, the bump array and power feed, the hand-off views, the spare cells and both ECOs' register changes.
- `doc/checks.rst`, the project's own checks.
- `doc/bench.rst`, the testbench: its tests, clocks, phase steps and watchdogs, and the periods that it is run at.
- `runs/README.rst`, the table of runs, with a record of each run that decided something.
