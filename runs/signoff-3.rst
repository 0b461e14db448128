signoff-3: the closing run of release 1.1
=========================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``711019c`` with an empty build folder. It built the frozen and the ECO databases of both levels, ran the whole sign-off run of all four configurations (each slice before its top, the two pairs side by side, seven threads each), the own checks on both pairs and the four-state check on the frozen and the patched RTL. It took 52 minutes. ``runs/signoff.csv`` holds the figures that it recorded. The checkout lay outside the project's working folder, so sign-off found no locked limits to compare and rated ``lock`` not applicable; the release runs (``release-2``) compare them.

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

One own check failed in this run. On the ECO pair, ``check-floorplan`` placed the patched netlist afresh, because the ECO slice has no placement stage of its own, and read 54.17% starting utilization against 53% +- 1. The ECO keeps the frozen outline and placement, so that figure describes no database. Commit ``770acb1`` checks the ECO slice's final layout against the frozen floorplan instead, and ``make check-all-eco`` on the same build at that commit passed every check (53.30%, five chains, the ring chain with 148 flops). The databases and the sign-off runs are those of ``711019c``, and the commit changes only the check's inputs.

=====================  ======================================  ======================================
Own check              Frozen                                  With the exclude filter
=====================  ======================================  ======================================
``check-scan-slice``   pass, 5 chains                          pass, 5 chains
``check-scan-top``     pass, 24 chains                         pass, 24 chains
``check-vt``           pass, SLVT 1.4% of 117,167 cells        pass, SLVT 1.5% of 118,683 cells
``check-clock``        pass, see below                         pass, see below
``check-flat-timing``  pass, see below                         pass, see below
``check-budgets``      pass, 0 misses in 36 groups             pass, 0 misses in 36 groups
``check-channel``      pass, 3.504 um                          pass, 3.504 um
``check-ir``           pass, 0.58% + 1.49% = 2.07%             pass, 0.58% + 1.49% = 2.07%
``check-bump``         pass                                    pass
``check-floorplan``    pass                                    pass at ``770acb1``, see above
``xcheck``             pass                                    pass
=====================  ======================================  ======================================

Figures
-------

=================================================  =====================  =====================  =====================
Figure                                             1.0 (signoff-2)        frozen                 with the ECO
=================================================  =====================  =====================  =====================
slice setup and hold, sign-off                     +107.7, +2.1 ps        +112.9, +9.1 ps        +101.2, +9.0 ps
top setup and hold on the slice views, sign-off    +99.9, +9.5 ps         +56.2, +9.5 ps         +56.2, +9.5 ps
flat setup at SS and hold at FF                    +59.5, +9.4 ps         +50.7, +9.7 ps         +49.9, +9.2 ps
flat ``core_clk`` insertion at SS                  353.2 ps               390.8 ps               391.0 ps
flat ``core_clk`` skew at SS and FF                66.1, 42.3 ps          48.0, 37.3 ps          48.1, 37.3 ps
static IR drop, slice and top                      0.68%, 1.49%           0.58%, 1.49%           0.58%, 1.49%
slice cells, block cells                           26,470, 117,128        26,461, 117,167        26,840, 118,683
ECO touched cells                                  668 of 794                                    383 of 793
=================================================  =====================  =====================  =====================

Sign-off's gate-level check ran every bench run, ``ring_fields`` and ``exclude_pending`` included, on the synthesized and the final netlists of all four configurations, each from four start states, and all passed. Its equivalence check proved the final netlist of each of the four equal to its synthesized netlist.

DRC ran on 36 of the slice's 156 windows and 141 of the top's 702, as sign-off draws them, with no marker outside the rules that stock blocks break too. LVS traced the GDS's metal and vias to the cells' pins, as sign-off does for this kit. Figures that involve an SRAM rest on its typical-only view and are estimates.

What this closes: the ring node fault (design review row 22), with the directed run ``ring_fields`` in the bench of both levels and the proof ``tests/proofs/ring_node_fields``; the source pin order; the slice's hold at sign-off (+9.1 ps against +2.1 ps); the top's register offset against the slices (``top-route-3``); and the ECO made again on the new frozen slice.

What stays open or weak: the top's sign-off setup fell from +99.9 to +56.2 ps on ``axis_tready`` (``top-route-3``). The three surviving mutants are those of design review rows 18, 19 and 21. DRC ran on a sample of windows. The guards of ``report_cuts.tcl`` were not seen to fire on a bad input.
