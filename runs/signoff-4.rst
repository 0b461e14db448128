signoff-4: the closing run of release 1.2
=========================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``f132495`` with an empty build folder, beside the locked limits and the locked bench. It built the frozen and the ECO databases of both levels, ran the whole sign-off run of all four configurations (each slice before its top, the two pairs side by side, seven threads each), the own checks on both pairs and the four-state check on the frozen and the patched RTL. It took 49 minutes, with the CI run of a second checkout beside it for the last 30. ``runs/signoff.csv`` holds the figures that it recorded.

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``lock`` passed in all four, with the bench equal to its locked copy. Every own check passed on both pairs, and ``xcheck`` on the frozen and the patched RTL (992 beats and 5 ring frames with every control output known).

=====================  ======================================  ======================================
Own check              Frozen                                  With the exclude filter
=====================  ======================================  ======================================
``check-scan-slice``   pass, 5 chains                          pass, 5 chains
``check-scan-top``     pass, 24 chains                         pass, 24 chains
``check-vt``           pass, SLVT 1.2% of 108,572 cells        pass, SLVT 1.3% of 110,160 cells
``check-clock``        pass, see below                         pass, see below
``check-flat-timing``  pass, see below                         pass, see below
``check-budgets``      pass, 0 misses in 36 groups             pass, 0 misses in 36 groups
``check-channel``      pass, 3.504 um                          pass, 3.504 um
``check-ir``           pass, 0.60% + 1.27% = 1.87%             pass, 0.60% + 1.28% = 1.87%
``check-bump``         pass                                    pass
``check-floorplan``    pass, 52.52%                            pass, 52.52% on the frozen floorplan
=====================  ======================================  ======================================

Figures
-------

=================================================  =====================  =====================  =====================
Figure                                             1.1 (signoff-3)        frozen                 with the ECO
=================================================  =====================  =====================  =====================
slice setup and hold, sign-off                     +112.9, +9.1 ps        +116.5, +8.3 ps        +116.5, +8.5 ps
top setup and hold on the slice views, sign-off    +56.2, +9.5 ps         +73.8, +13.0 ps        +73.8, +13.0 ps
flat setup at SS and hold at FF                    +50.7, +9.7 ps         +82.8, +9.0 ps         +82.8, +9.4 ps
flat clock gating checks, setup SS and hold FF                            +198.4, +53.5 ps       +180.4, +55.3 ps
flat ``core_clk`` insertion at SS                  390.8 ps               431.5 ps               431.5 ps
flat ``core_clk`` skew at SS and FF                48.0, 37.3 ps          60.2, 38.1 ps          59.9, 38.3 ps
worst clock gate pin slew, SS and FF                                      47.8, 32.9 ps          48.7, 33.5 ps
slice insertion and skew at SS, flow report        229.7, 46.4 ps         304.8, 56.4 ps         305.2, 56.5 ps
SRAM clock lead at SS, flow report                 23 to 37 ps            19.8 to 40.9 ps        20.0 to 40.9 ps
static IR drop, slice and top                      0.58%, 1.49%           0.60%, 1.27%           0.60%, 1.28%
sign-off power, slice and block                    63.4, 257.4 mW         54.4, 219.3 mW         54.6, 219.9 mW
hold-repair cells in a slice                       3,245                  2,061                  2,067
slice cells, block cells                           26,461, 117,167        24,874, 108,572        25,271, 110,160
ECO touched cells                                  383 of 793                                    401 of 746
=================================================  =====================  =====================  =====================

Sign-off's gate-level check ran every bench run, ``exclude`` and ``exclude_pending`` included on the ECO configurations, on the synthesized and the final netlists of all four, each from four start states, and all passed. Its equivalence check proved each final netlist equal to its synthesized netlist. Coverage was 526 of 526 lines and 213 of 213 branches in the slice and 726 of 726 and 312 of 312 at the top. Mutants: 28 of 30 and 19 of 20 in control logic in the slice, 30 of 30 and 20 of 20 at the top. The slice's survivors are those of design review rows 18, 19 and 36.

DRC ran on 36 of the slice's 156 windows and 141 of the top's 702, as sign-off draws them, with no marker outside the rules that stock blocks break too. LVS traced the GDS's metal and vias to the cells' pins, as sign-off does for this kit. Figures that involve an SRAM rest on its typical-only view and are estimates.

What this closes: the clock gates of both levels with their assertions (design review rows 31 to 36), the power goals (54.4 mW against 58 and 219.3 mW against 236), both power windows (``power-2``), the delay cells for hold, the hold sides derived again, the top's balance over both corners, and the ECO made again on the gated frozen slice with its new registers on ungated leaves (``eco-3``).

What stays open or weak: the slice's 2,061 hold-repair cells miss the goal of 1,600, and four of the eight SRAM clock pins lie outside the planned lead, both in ``signoff/pending`` (``slice-route-4``). The slice's sign-off hold of +8.3 ps is 0.3 ps over release 1.2's bar of +8 ps. The source paths keep 9 ps of their 480 ps budget at SS. DRC ran on a sample of windows. Sign-off's mutant check simulates without the gates' assertions, so a mutant that holds a gate open is caught there only by the bench's outputs or by a proof (design review row 35).

For the next bench change
-------------------------

The bench is locked for release 1.2, so these stay as they are:

- The comment on ``test_gaps`` in ``tb/tcu_tb.sv`` says that an idle cycle inside a frame is not defined, while TAMPERE-TCU interface, section on the configuration ring, defines it. The comment is stale.
- The workload's capture lasts about 3,000 cycles, and its 240 cycles are a counting window before the trigger (``power-1``). Sign-off's workload power is therefore mostly that of capture stopped with the sources valid.
