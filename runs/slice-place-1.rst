slice-place-1: floorplan, scan and placement of the slice
=========================================================

This run took the slice of commit c24de97 (netlist sha256 2be531dd0741, 20,399 cells at
synthesis) through the floorplan, the scan swap and stitching, global placement, repair
and detailed placement, with four threads. It decided how the region budgets are held,
the macro keep-out and the threshold of the scan flops. A second run of the same inputs
in an empty build folder gave the same cell counts, and took 2 minutes 40 seconds from
synthesis through the early sign-off run.

Floorplan
---------

The die and core are 117.72 x 126 um. From the west, the main logic region is 26.84 um
wide, column 0 stands at x 26.84 (pins east), channel A is 12 um, columns 1 and 2 stand
back to back at x 55.56 and 72.28, channel B is 12 um and column 3 stands at x 101.0 with
its back on the east edge. Rows keep 1 um from the macros. The 10 um row pieces in the
channels got a tap at both ends from the stock tap step, and our own pass over every row
piece found none without a tap. The 204 spine pins take the south 47 um of the east edge
on M6, and the 356 source pins the west edge.

Region budgets
--------------

Three ways to hold the regions failed before the run that stood.

- Fencing the registers of each region. The placer closes a region that holds a group to
  every other cell. The three regions cover every row, so the logic between registers,
  which the netlist names without its module, had no rows left, and global placement
  stopped.
- A density cap of 60% in each region. With 1 um keep-outs the rows hold 5,748 um2,
  and the 3,436 um2 of cells with port buffers already fill 59.8% of them. The caps left
  3,396 um2, and global placement stopped at 101% utilization.
- Fencing only the stage 4 registers of each bank into a 2.2 um strip at its pins. The
  strip's rows are 1.2 um wide, a scan flop is 1.35 um wide, and detailed placement
  found no place for 304 um2 of cells. Strips wide enough for a flop and the end taps
  (3 um) close about 700 um2 of rows to the other cells, which would raise them from 62%
  to 66%.

The budget of about 60% in each region cannot hold at 53% overall, because the keep-outs
count as free area in the utilization but hold no cells. With 1 um keep-outs the rows
are 62% full on average after placement. We left the regions to the placer, which
spread them evenly.

================  ==========  ===========  =========  ==========================
Region            Rows um2    Cells um2    Density    Planned registers placed in
================  ==========  ===========  =========  ==========================
main              3,247.7     2,033.8      62.6%      2,219 of 2,843
channel A         1,250.1     790.4        63.2%      737 of 1,384
channel B         1,250.1     763.6        61.1%      579 of 937
================  ==========  ===========  =========  ==========================

Without fences the plan holds only in part.

- 560 summarizer registers left the main region, 450 of them for channel A.
- About 390 stage 3 registers of channel A (source payloads, fields, delta counters,
  write addresses) went to channel B, and 90 summary payload registers to the main region.
- The drop counters (128) and the ring node's data registers (about 120) went from
  channel B to the main region, next to the configuration registers that read them.
- The median bank register of each bank stands within 5 um of its bank's pins, but some
  stand far away: bank 0's reach x 95.6 um in channel B, and bank 3's x 24.4 um in the
  main region.

We also tried the bank registers of each bank as one placement cluster, which the placer
keeps together without closing rows to other cells. Every bank register then stayed in
the channel of its bank, but the main region filled up and the slack fell by half. We
kept the run without clusters, because the main region holds the bit filter, the
block's wire-bound logic.

================================  ==============  ===============
Figure                            No clusters     Bank clusters
================================  ==============  ===============
Main region density               62.6%           66.3%
Channel A density                 63.2%           58.7%
Channel B density                 61.1%           57.2%
Bank 0 registers, x range, um     45.1 to 95.6    44.7 to 52.8
Bank 3 registers, x range, um     24.4 to 98.5    90.1 to 98.3
Worst setup slack, ps             +136.4          +69.9
Placed cells                      22,738          23,024
================================  ==============  ===============

Scan and thresholds
-------------------

All 5,164 flops became scan flops (the four reset synchronizer flops have asynchronous
clears and stay plain). The chains hold 1,262 to 1,263 core_clk flops each and 113
ring_clk flops. Sizing in placement first turned most LVT scan flops into RVT ones. The
flow now bars RVT and SLVT flops, and the placed slice holds 25.5% LVT, 73.7% RVT and 0.7%
SLVT cells.

Result
------

=======================================  =============
Figure                                   slice-place-1
=======================================  =============
Placed cells (no taps)                   22,738
Taps                                     3,030
Standard-cell area, um2                  3,588
Utilization at the floorplan             53.06%
Worst setup slack, core_clk, ps          +136.4
Total negative slack, ps                 0
Worst hold slack, ideal clocks, ps       +16.1
=======================================  =============

The worst core_clk endpoints are the summary drop counters (136 ps) and the register
read-back (168 ps). The placement gate, the floorplan and scan check, the equivalence of
the placed netlist with the RTL and the early sign-off run all passed.

Not checked
-----------

- Timing after the clock tree, hold at the fast corner and routing were not run.
- The congestion map was not read. The placer's routing estimate put its top 1% of
  tiles at 1.08 of its target.
- Bank registers far from their pins were not fixed. Their wires to the macros will
  show in setup after routing, and the hold plan for the SRAM inputs assumes a flop beside
  the pins.
- Equivalence covers the functional mode only (``scan_en`` held low).
