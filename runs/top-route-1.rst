Top route, run 1
================

This run took ``tcu_top`` from synthesis through the clock tree, routing and the final GDS, and through its first whole sign-off run. The slices are hardened blocks, seen through the routed slice's views (LEF of sha256 a215e1b99986, Liberty at SS, TT and FF) and merged into the GDS from the slice's final GDS (fa8c1d67c342). The slice's outline grew to 117.72 x 126.096 um, so the die is now 948 rows (255.96 um) high and the channel between stacked slices is 3.504 um.

The whole sign-off run failed on the static drop, among others. We made the power grid denser, rebuilt the layout from the floorplan on, and ran the sign-off checks that a grid change can touch again, except drc and lvs.

What was run, with four threads:

- ``make tcu_top-final`` with the routed slice's views, now the default (layout A, the first grid), which rebuilt the views, synthesis, floorplan, placement, clock tree, routing and finish;
- ``signoff run signoff/tcu_top.toml``, the whole run, on layout A;
- the same make after the grid change (layout B, which the repository now builds);
- ``signoff run signoff/tcu_top.toml --only crossings,slack,electrical,power,ir,grid,routing,placement,macros,clocks`` on layout B;
- a flat run of our own in the router's timer (both netlists, the top's and each slice's extracted parasitics), for the clock arrivals only. Its script was not committed.

Results
-------

Timing is taken by our own stage report on the routed top with extracted parasitics (5% derate, 28 ps setup and 8 ps hold uncertainty), with the slices by their views.

=====================================  =====================  =====================
Figure                                 Layout A, first grid   Layout B, denser grid
=====================================  =====================  =====================
cells (without taps and fill)          10,553                 10,598
cell area                              1,662 um2              1,665 um2
hold buffers, clock buffers            72, 126                91, 137
setup after placement (ideal clocks)   +105.8 ps              +109.7 ps
global route                           128.1 mm, no overflow  127.7 mm, no overflow
detailed route                         0 violations           0 violations
setup, SS                              +60.0 ps               +81.1 ps
hold, SS                               +39.2 ps               +34.4 ps
setup, FF                              +246.2 ps              +250.6 ps
hold, FF                               +11.8 ps               +12.1 ps
sign-off setup and hold slack          +70.4 ps, +11.0 ps     +83.6 ps, +12.0 ps
sign-off static drop, VDD and VSS      8.97%, 7.04%           3.22%, 3.17%
=====================================  =====================  =====================

On layout B each of the 1,424 source ports drives a delay cell (HB4xp67) in the margin rows, and the other 39 inputs and 155 outputs have a BUFx2 at the spine's foot.

Clock tree
----------

The tree builder balances the top's registers against each slice clock pin plus the slice's latest internal sink (the view's largest clock tree path), not against its mean. The four slice pins come out within 2 ps of each other.

=============================================  ===============  ===============
``core_clk``, layout B, slice views, ps        SS               FF
=============================================  ===============  ===============
block port to a slice clock pin (early:late)   124.1:146.2      70.4:83.8
spread of the slices' mean sink arrival        2.0              2.1
top registers                                  316.7 to 322.1   171.7 to 180.0
top registers against the slices' mean         +26.8            -6.1
latest sink, slice views included              333.6            208.8
=============================================  ===============  ===============

The flat run reads the slices' own netlist and parasitics in place of their views. It counts the 22,232 register clock pins of ``core_clk`` and the 617 of ``ring_clk``, each at the midpoint of its early and late arrival. The SRAM clock pins are not registers there and are left out.

=============================================  ===============  ===============
Flat, register clock pins, ps                  SS               FF
=============================================  ===============  ===============
``core_clk`` arrival, layout A                 268.6 to 320.5   162.4 to 205.2
``core_clk`` arrival, layout B                 254.5 to 310.1   153.9 to 192.5
``core_clk`` skew, A and B                     51.9, 55.5       42.9, 38.5
top mean against ``u_slice_0``, A and B        +12.8, +18.2     -2.2, -6.8
``ring_clk`` arrival, layout B                 253.8 to 260.4   133.9 to 161.4
=============================================  ===============  ===============

Insertion is at most 321 ps against the limit of 595 ps, and register skew at most 56 ps against 100 ps. The top's registers lie within the timing plan's 15 ps of the slices' mean at both corners on layout A, and 18.2 ps late at SS on layout B. The views put them 22 to 27 ps late at SS, because a view gives the slice's earliest and latest sink but not its mean, and the tree builder balances to the latest.

Cause and fix
-------------

The first tree was built on the slice's placed view. That slice has no clock tree, so its clock pin carries the load of every register inside (2.5 pF), and the tree reached the lower slices after 4.5 ns with 13.8 ns slews. The views are now written from the slice's database after its clock tree, or copied from the routed slice.

Every port now has a buffer, which the sign-off electrical check asks for. The source ports' buffers need rows in the 2 um margins. A row now runs along each outer margin at the height of every spine row, from the die edge to 0.5 um short of the slice, with a tap at each end and room for four BUFx2. A narrow M7 strap of each net crosses each margin, because the main straps start over the slices. Global placement put only 222 of the 1,424 source buffers into these rows and the rest into the spine, and the worst path then missed by 1,080 ps. The buffers are now placed by script after global placement, each in the margin row nearest its port, and fixed there.

The routing then overflowed twice. These steps ran on views written from an earlier database of the slice after its clock tree, whose internal insertion was 192 to 295 ps at SS.

- With the foot fence, the drain engine's registers sat at the foot while its read and receive logic, which the fence's membership rule left outside, settled 60 to 100 um up the spine. 615 nets ran between the two, and global routing found 15% of the die over capacity (468 mm of wire). We removed the fence. Without it the drain engine's median register lies at 96 um, the wire fell to 176 mm and setup after placement went from +88.0 to +130.7 ps. A fence that took in the whole receive path (6,113 cells up to 105 um) placed at +112.7 ps, but its tree left 60.8 ps between the slice pins and -112 ps of hold at SS. It was not routed.
- Without the fence, the top's registers arrived 23 ps ahead of the slices at FF, and hold repair put about 1,600 buffers on the source nets. They filled the margin rows, and 1% of the die stayed over capacity at the margins (up to 320%). The source paths had over 130 ps of setup slack at SS, so each source port's buffer is now a delay cell (HB4xp67, about 35 ps at FF and 70 ps at SS), and no source net needs a hold buffer.

=================================================  ==========  =============  ===========  ============
Run                                                Wire mm     Over capacity  Setup, SS    Hold, FF
=================================================  ==========  =============  ===========  ============
foot fence, source BUFx2                           468.0       15% of die     +35.6 ps     -57.9 ps
no fence, source BUFx2 and hold buffers            176.1       1% of die      +49.9 ps     -7.0 ps
no fence, source HB4xp67                           127.6       none           +67.2 ps     +9.2 ps
layout A, routed slice views                       128.1       none           +60.0 ps     +11.8 ps
=================================================  ==========  =============  ===========  ============

The first two rows are taken after the clock tree on placement parasitics, the others after routing with extraction.

Power grid
----------

The top's grid carries the four slices' current to their M6 supply straps, 263 of the block's 268 mW by sign-off's power run (each slice at the 65.78 mW of its own run). On layout A the M7 straps (0.544 um) came in pairs every 10.8 um and the M8 and M9 straps (1.6 um) every 21.6 um, and the drop was 8.97% on VDD and 7.04% on VSS against the top's 1.0%. Layout B has an M7 pair every 5.4 um and M8 and M9 straps of 2 um, the widest that the kit allows, every 10.8 um. The drop fell to 3.22% and 3.17%.

Sign-off is given feed points instead of the whole M9 straps: one point for each bump of a 50 um bump grid per rail, on the M9 strap of its net nearest to it, with the VDD and VSS columns 25 um apart (25 points each). Both nets pass the grid's connectivity check.

- The worst VDD point is a source buffer in the east margin row (22.5 mV), fed by a strap of 0.288 um, and the worst VSS point lies over ``u_slice_1`` (22.2 mV).
- The drop is still three times the top's share. At about 4 W/mm2, a 50 um bump grid and the kit's 0.4 ohm a square on M7 to M9 leave little room. The bump pitch of the package, and whether the 1.0% share holds, are open questions for the plan.

Whole sign-off run
------------------

The whole run on layout A ended SIGNOFF FAIL, with 26 checks passed and four failed.

::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    FAIL  crossings    6 of 8 items passed
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 8.9651 % (at most 1), 62.8 mV at input205 (264.141, 102.33)
            fail drop/VSS: 7.0396 % (at most 1), 49.3 mV at u_slice_0 (11.308, 61.392)
    FAIL  drc          3 of 4 items passed
            fail rule/M4.S.2: 34 of 'Min. horizontal spacing between M4 : 40nm' at (45.50, 143.48) in tcu_top ...
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for tcu_top: run once with --record, and commit it

- crossings. The resets and the scan inputs reach the slice pins, behind which this level sees no flip-flop. Two entries of scheme ``other`` now name them, with the slice's own synchronizers and scan muxes as the reason. The check passed on layout B, where the entries stand as listed and not verified.
- drc. All 34 markers lie inside the slices' own layout, at local x 43.5 um (the SRAM pin edge of column 0), in all four copies. The top draws no M4 over the slices. The deck ran on 141 of the die's 702 windows.
- record. A whole run with ``--record`` has not been made.

The failing items stand in the sign-off pending list.

Open and not checked
--------------------

- drc and lvs were not run on layout B, whose grid has new M7 straps and wider M8 and M9 straps with their via arrays.
- The static drop of 3.2% is over the top's 1.0%.
- The drain engine and the ring master are no longer fenced at the foot, against the plan's floorplan. The die is 0.27 um taller than the plan's.
- The top's registers are 18.2 ps late on the slices' mean at SS on layout B, against the plan's 15 ps.
- The flat run gives clock arrivals only. It reads no constraints of the slice, and the SRAM clock pins are left out of its skew.
- The routed netlist was not proved equal to the RTL at this stage. Sign-off's equiv and rtl checks passed on layout A.

Whole run on layout B
---------------------

A second whole run, with ``--record``, took layout B (the grid that the repository builds). It passed 27 checks, crossings and lvs included, and left two open and one failed::

  OPEN  ir           0 of 2 items passed, 444 s
          fail drop/VDD: 3.0797 % (at most 1), 21.6 mV at input442 (264.141, 1.89)
          fail drop/VSS: 3.0296 % (at most 1), 21.2 mV at u_slice_1 (11.308, 190.992)
  OPEN  drc          3 of 4 items passed, 1509 s
          fail rule/M4.S.2: 42 of 'Min. horizontal spacing between M4 : 40nm' at (45.50, 143.48) in tcu_top ...
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row tcu_top:record: remove the row
  SIGNOFF FAIL tcu_top (not signed off): 27 passed; failed: record; open: ir, drc

The record row was written by that run into ``runs/signoff.csv``, so the pending row for it is gone, and the same layout now stands as SIGNOFF OPEN on the drop and the slice's M4 markers. That verdict was not run again. Setup slack was +83.6 ps and hold slack +12.0 ps, and the block drew 256 mW.
