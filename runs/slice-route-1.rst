slice-route-1: clock tree, routing, GDS and the first sign-off of the slice
===========================================================================

This run took the slice of commit ec01784 from placement to the final GDS, the abstract
for the top and the first whole sign-off run, with eight threads. Timing is repaired at
the slow (SS) and fast (FF) corners together, with the SRAMs' typical views in both, a
setup margin of 10 ps and a hold margin of 10 ps. The figures below come from the flow's
reports of this run (``report_clock.tcl``, one corner per session, extracted parasitics
after the final stage) unless a line names the sign-off run. Each stage took under two
minutes.

The floorplan and placement ran again first, because the flow now repairs at both
corners and the outline grew by 0.096 um (see Macro columns). The placed slice holds
22,698 cells (25.6% LVT, 73.1% RVT, 1.4% SLVT) with +115.6 ps of setup slack at SS, and
the regions are 62.5%, 62.9% and 60.8% full, close to ``slice-place-1``.

Clock tree
----------

The tree is built on the 5,053 register sinks of ``core_clk`` and the 115 of ``ring_clk``
with LVT buffers (BUFx4, BUFx8, BUFx12f), a skew bound of 20 ps and the clock wires
estimated as M5. The eight SRAM clock pins leave the net before the tree is built. The
tree builder reported 8.3 ps of skew and 165 to 174 ps of latency on ``core_clk``.

Each SRAM clock pin then joins the register tree above the stage 4 flops of its bank (the
flops that drive its inputs, 134 for a detailed bank and 74 for a summary bank). The hook
tries every tree net between those flops' leaves and the root, with the pin on the net or
behind a buffer of its own beside the pin, and keeps the choice nearest a lead of 35 ps
less twice the widening of the register spread. Two earlier versions failed.

- With the pin hung directly on a tree net and no price on the spread, two pins took
  level 2 nets, and their 25 fF and long wires slowed the whole branch. The registers
  under it arrived up to 81 ps after the others (late arrival at SS), and repair added
  2,459 hold buffers.
- With a BUFx4 beside each pin, the BUFx4 could not drive the 25 fF pin fast enough, the
  search moved every pin to the root net, and the spread still grew by 33 ps.

The hook also sets every tree buffer and clock net ``dont_touch`` before repair, because
the router's repair may otherwise change a clock tree for setup. No run without it was
measured. The table gives the choice that stood.

==========================  ================  ============  ===========  ===========
SRAM                        Tree net          Buffer        Lead at SS   Lead at FF
==========================  ================  ============  ===========  ===========
bank 0 detailed             clknet_2_1_0      BUFx8         30.2 ps      22.8 ps
bank 0 summary              clknet_2_1_0      BUFx8         23.1 ps      15.7 ps
bank 1 detailed             clknet_2_0_0      BUFx12f       36.9 ps      22.7 ps
bank 1 summary              clknet_2_1_0      BUFx8         25.8 ps      18.7 ps
bank 2 detailed             clknet_2_2_0      BUFx12f       32.9 ps      17.6 ps
bank 2 summary              clknet_2_2_0      BUFx12f       33.7 ps      18.5 ps
bank 3 detailed             clknet_2_2_0      BUFx12f       34.1 ps      18.4 ps
bank 3 summary              clknet_2_1_0      BUFx12f       36.9 ps      22.4 ps
==========================  ================  ============  ===========  ===========

The lead is the mean clock latency of the bank's input flops less that of the SRAM pin,
each taken midway between early and late, on the final extracted layout. Five of the
eight lie inside the plan's 30 to 40 ps at SS. The summary banks of banks 0 and 1 lead by
23 and 26 ps, because the nearest tree nets above them lie one level too high or too low.
At FF every lead is smaller, 16 to 23 ps, since the buffers scale with the corner.

The SRAM inputs still met hold with little help. The worst hold slack at an SRAM input is
13.5 ps at FF, and 38 of the 2,054 hold buffers end on SRAM pins, against the 1,700 to 4,200
that design review finding 8 estimated without the lead.

Clock figures
-------------

========================================  ============  ============  ============
Figure (final layout, extracted)          SS            FF            Target
========================================  ============  ============  ============
Insertion, clock pin to any sink (late)   196.8 ps      131.2 ps      330 ps
Register skew, ``core_clk``               20.0 ps       21.7 ps       40 ps band
Skew with the SRAM pins, ``core_clk``     49.1 ps       36.4 ps       60 ps
Register skew, ``ring_clk``               4.5 ps        2.2 ps        60 ps
========================================  ============  ============  ============

At global route the skew with the SRAM pins read 60.8 ps at SS, on the router's estimates
of the clock wires, and it fell to 49.1 ps once the wires were extracted.

Hold buffers
------------

Each chain of hold buffers is counted at the kind of pin that it ends on.

=================================  ==========  ================
End of the chain                   After tree  After global route
=================================  ==========  ================
Flop data input, direct            775         865
Through logic to a flop            682         781
Scan input (SI)                    228         370
SRAM input                         24          38
Total                              1,709       2,054
=================================  ==========  ================

Most hold buffers sit on register-to-register paths with little logic, where 8 ps of
uncertainty, the 5% derate and the 10 ps margin at FF exceed the clock to output. They add
about 8% to the slice's cells and count in its size.

Macro columns
-------------

The first detailed route left four M4 spacing markers, one at the lowest pin (``rd_out[0]``)
of each summary bank, where it abutted the detailed bank below.

::

  violation type: Metal Spacing
      srcs: net:_05681_ inst:g_bank\[0\].u_detail_bank.u_macro
      bbox = (43.5360, 84.0000) - (43.5600, 84.0480) on Layer M4

The pin lies 0.048 um above the summary bank's lower edge, and M4 keeps 0.072 um from
wide metal such as the detailed bank's obstruction. A gap of 0.09 um took the summary
banks' pins off the M4 tracks, and the router found no access to 556 of them. A gap of one
M4 pitch (0.048 um) left the two obstructions 0.048 um apart, which gave one marker along
each column. The summary banks now stand two M4 pitches (0.096 um) above the detailed
banks, and the die height is 126.096 um, with 467 rows as before. The rows, the pins and
the region budgets are unchanged. The detailed route then ended with no violation.

Routing
-------

Global routing on M2 to M6 ended with 110 gcell edges over the router's adjusted capacity
(25% kept back on every layer), each by one track, and all with free tracks left. Every one
of them is a horizontal edge on M6 over columns 1 and 2 (103) or in channel A (7), where
M6 is the only horizontal layer over the macros and the bank buses of banks 2 and 3 and the
read data of banks 0 and 1 cross. M6 was 51.5% used and M3 57.9%, and the tightest area
(50.2, 68.4 to 52.4, 70.7 um, in channel A) stood at 107% of what the router expects to fill.
A picture of the routed slice (drawn from the final DEF with OpenROAD, not committed)
shows M6 filled across columns 0 to 2 and free over the north half of column 3.

======================================  ==============  ==============
Figure                                  Global route    Final
======================================  ==============  ==============
Setup WNS at SS                         +110.6 ps       +120.4 ps
Hold WNS at SS                          +29.1 ps        +28.8 ps
Setup WNS at FF                         +259.0 ps       +300.8 ps
Hold WNS at FF                          +10.0 ps        +9.1 ps
TNS, setup and hold, both corners       0               0
Router markers                          not run         0
Wire length                             not recorded    256,025 um
======================================  ==============  ==============

Result
------

=======================================  =====================
Figure                                   slice-route-1
=======================================  =====================
Cells (no taps, fill or macros)          24,764
Standard-cell area, um2                  3,810
Threshold mix (L, R, SL)                 22.1%, 77.7%, 0.2%
Clock buffers                            162 from the tree builder, 8 for the SRAMs
Hold buffers                             2,054
Static IR drop, flow's own estimate      1.31% (VDD), 0.89% (VSS)
=======================================  =====================

The flow's IR figure comes from its own power estimate and feed points. The sign-off
run's figure is the one that counts.

Abstract
--------

``make tcu_slice-abstract`` writes the LEF (117.72 x 126.096 um) and a Liberty view for
SS, TT and FF from the final database and its extracted parasitics, each corner in a
session of its own, from the flow constraints without the ``set_driving_cell`` line. The
SS, TT and FF views give ``drn_valid`` a clock to output of 279, 202 and 158 ps at the
smallest load.

Sign-off
--------

The first whole run (``signoff run signoff/tcu_slice.toml``, 17 minutes with eight jobs)
passed every check but ``record``, which needs a row of this slice in ``runs/signoff.csv``.

::

  PASS  routing      5 of 5 items passed, 204 s
  PASS  slack        42 of 42 items passed, 180 s
  PASS  clocks       16 of 16 items passed, 492 s
  PASS  drc          3 of 3 items passed, 652 s
  PASS  lvs          7 of 7 items passed, 117 s
  PASS  ir           2 of 2 items passed, 763 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for tcu_slice: run once with --record, and commit it
  SIGNOFF FAIL tcu_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

====================================  ==========================================
Sign-off figure                       First whole run
====================================  ==========================================
Setup slack, worst mode and corner    +134.4 ps
Hold slack, worst mode and corner     +7.7 ps
Cell area                             3,810.5 um2
Signal wire length                    256,030 um
Power (typical corner, workload)      65.8 mW
Static IR drop (typical, 0.7 V)       0.78% (VDD), 0.66% (VSS)
====================================  ==========================================

The second whole run, with ``--record`` and the same layout, wrote that row (16 figures)
and ended with the verdict below. Its layout and timing figures match the first run's.
The bench's drain end moved from 27,160 to 14,210 ns, because the testbench changed
between the two runs.

::

  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off notes that bear on the layout:

- DRC ran the flow's deck on 36 of the die's 156 windows of 10 um. The other 120 were not
  checked, and 17,516 markers in the 14 rules that stock blocks also break were not judged.
- The SRAMs are black boxes, taken as their LEF pins, in DRC, LVS and the GDS.
- Power and IR drop count the SRAMs only at the specification's 4 and 2.5 mW, and the IR
  drop is taken at the typical corner with the grid fed at its 72 M6 pin shapes. The plan's
  2.0% is set at 0.63 V, where the same currents give a larger share of the supply.
- The mutation check passed, and its notes name five surviving mutants (ring node
  handshake and status, drain ``drn_last``, ring reset synchronizer). They belong to the
  bench and are listed here as seen.

Not checked
-----------

- The congestion map was read from the report and a picture of the final layout, not
  from a picture at global route.
- Setup and hold were repaired at SS and FF only. The typical corner was not timed.
- The SRAM figures rest on the typical-only SRAM views and are estimates.
- Flat timing with the top was not run.
