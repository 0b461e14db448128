slice-route-2: the slice closed again on the new budgets and the moved M5 straps
================================================================================

This run took the slice of commit 22fb88e from synthesis to the final GDS and its views, with eight threads, and through a whole sign-off run with four. Two changes called for it.

- The top's DRC run of ``top-route-1`` found 42 M4.S.2 markers (37 nm gaps) at the SRAM pin edge of column 0, in all four slice copies.
- The port budget check of ``checks-final-1`` found 10 of 36 slice port groups over their budgets in the four placed contexts.

M4 spacing at column 0
----------------------

The markers lay at x = 43.50 to 43.54 um in the slice, between the west end of each pin shape of column 0 (the macro is placed MY, so its pins sit on its east edge at 43.536 to 43.56 um) and an M4 pad 37 nm to the west of it. The pad belonged to a via of the power grid. An M5 strap pair at an offset of 0.3 um and a pitch of 5.4 um ran over x = 43.44 to 43.56 um, right over the pin edge, and the SRAM grid dropped vias from it onto the macro's M4 supply pins there, beside the signal pins. Columns 1 to 3 have their pin edges at 55.56, 89.0 and 101.0 um, which no strap crossed, and they were clean. The router does not see the macro's internal M4, so it reported nothing.

The grid script now chooses the M5 offset in M5 pitches so that both straps of each pair keep at least 0.5 um from every macro pin edge, and the floorplan stops if no offset does. On this floorplan the offset is 4.332 um::

  [INFO FLW-0721] M5 straps at offset 4.332 um, macro pin edges at 43.56 43.56 55.56 55.56 89.0 89.0 101.0 101.0 um

The nearest strap now lies 0.47 um from column 3's edge and over 1 um from the others (read from the GDS). Sign-off's DRC ran on 36 of the slice's 156 windows. Its stock-rule markers show that two of those windows lay on column 0's pin edge (y = 39 to 47 um and 116 to 125 um), and neither holds an M4.S.2 marker. The other 120 windows were not checked. The top's DRC run checks every slice copy on more windows (see ``top-route-2``).

Port budgets and source hold
----------------------------

We compared the hold slack of one source path, ``src_record[8]`` of ``u_slice_1`` (block port ``src_record[360]``), at FF in three analyses of the ``slice-route-1`` and ``top-route-1`` layouts.

================================================  ===========  ======================================
Analysis at FF                                    Hold slack   Note
================================================  ===========  ======================================
the slice alone, hold side 0 at its mean          +8.8 ps      one hold buffer (BUFx4) on the net
the top on the slice's views                      +42.8 ps     with the top's delay cell (49.2 ps)
flat, both netlists and their parasitics          +49.8 ps     with the same delay cell
================================================  ===========  ======================================

The view gives the top a hold requirement 86.5 ps after the slice's clock pin, and flat timing 88.3 ps, so the views do not overstate the need. The need is real. The top's registers, whose mean is the reference of the block's port delays, were clocked up to about 35 ps before the slice's registers at FF, and the slice held only 9 ps of hold at its source pins for data that changes at its own mean. Without the delay cell, the top on the views would have kept about 6 ps.

The slice therefore repairs the hold of every ``core_clk`` input for data that changes 40 ps before its mean arrival (hold side -40 ps), beside its port registers, and the top keeps only the ports' BUFx2 and wire (``top-route-2``). The source budget was rederived in TAMPERE-TCU timing plan, section Slice port budgets: 380 ps at the block port, the port buffer, the wire and up to 30 ps of clock offset need about 445 ps against 400, so the source budget is now 480 ps. The spine inputs keep 400 ps, since the top's registers now stand beside the slice pins.

The same path on the new layouts reads +25.7 ps in the slice alone (at -40 ps), +52.5 ps at the top on the views and +64.8 ps flat.

Results
-------

==================================================  =================  =================
Figure                                              slice-route-1      slice-route-2
==================================================  =================  =================
cells (without taps), after routing                 24,764             26,313
hold buffers, of them on SRAM inputs                2,054, 38          3,422, 68
placed setup at SS                                  +115.6 ps          +36.2 ps
setup, SS (flow report, extracted)                  +120.4 ps          +85.0 ps
hold, SS and FF (flow report, extracted)            +28.8, +9.1 ps     +24.7, +7.9 ps
``core_clk`` insertion (late) and skew at SS        197 ps, 49 ps      187.9 ps, 45.4 ps
register skew at SS                                 not read           19.5 ps
SRAM clock lead at SS                               23 to 37 ps        24.0 to 33.9 ps
sign-off setup and hold slack                       +134.4, +7.7 ps    +99.5, +5.8 ps
sign-off static drop (SS)                           0.78%              0.85%
sign-off cell area                                  3,810.5 um2        3,937.1 um2
==================================================  =================  =================

The hold buffers grew by 1,368, most of them on the 394 ``core_clk`` inputs, where hold repair put up to six buffers in a row (the path above carries three BUFx2 and three BUFx4 and ends 25.7 ps over its need at FF). The setup slack at SS fell with the wider source budget. The regions after placement are 62.3%, 63.5% and 60.8% full.

Sign-off
--------

The whole run (``signoff run signoff/tcu_slice.toml``, four threads, 27 minutes) passed every check but the record, whose figures changed with the layout::

  PASS  ir           2 of 2 items passed, 806 s
  PASS  drc          3 of 3 items passed, 1070 s
          note: the deck ran on 36 of the die's 156 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 1627 s
  PASS  goals        2 of 2 items passed, 0 s
  FAIL  record       15 of 18 items passed, 0 s
          fail cell_area_um2: 3937.1, recorded as 3810.5 (within 76.2)
          fail setup_slack_ns: 0.099494, recorded as 0.13435 (within 0.0189)
          fail wire_length_um: 2.6858e+05, recorded as 2.5602e+05 (within 5.12e+03)

The die is 14,844 um2 against the goal of 14,900 um2. The record is renewed by the closing run with ``--record``.

Open and not checked
--------------------

- 120 of the 156 windows were not checked by the deck in this run.
- The top registers lie 28.6 ps after the slices' mean at SS in the top's tree (``top-route-2``), against the plan's 15 ps. The source budget allows 30 ps.
- The hold side of -40 ps keeps 36 to 37 ps of margin at the sources in flat timing (``top-route-2``), at the cost of about 1,400 buffers. A smaller hold side was not tried.
