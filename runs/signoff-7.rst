signoff-7: the closing run of release 1.4, at both grades
==========================================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``33aea00`` with an empty build folder, beside the locked limits and the locked bench. It built the frozen, the exclude filter ECO's and the metal ECO's databases of both levels, closed at 833 ps, and started the sign-off runs of all ten configurations, each top after the slice run of its own grade and pair.

The run did not go through in one piece, and the record says how each part was made:

- The ECO configurations that commit ``35ecf97`` derives from the new frozen slice (``make eco-configs metal-configs`` on a development build equal to this one: a goal of 750 touched cells, the two cells that held response data bits 31 and 30, and 51 rerouted nets) were pulled into the checkout while the databases were being built. ``tcu_slice-eco``'s first run had started on the old configuration, so it was stopped and run again with ``make signoff-eco``. The databases, the RTL and the constraints are those of ``33aea00``.
- The four 833 ps configurations' bench fails (below). Its pending rows were written while ``tcu_slice-1200`` and ``tcu_top-1200`` ran, so both ended FAIL rather than OPEN, and ``tcu_top-1200``'s levels failed on the slice's FAIL. Both were run again on the same build.
- About 90 minutes in, the machine ran out of memory with nine sign-off runs, CI and the power windows side by side, and every run in progress stopped: ``tcu_top-eco``, ``tcu_top-metal``, ``tcu_slice-metal-1200``, the second ``tcu_slice-1200`` and two release runs. Each was run again by itself with the databases held as built (``signoff run -j 5 --record signoff/NAME.toml``, as ``make signoff`` runs it), as were the own checks (``make check-all`` and the rest, with ``-o`` on every database), the stand-in for the metal top's frozen check and the four-state checks.

Verdicts
--------

The last run of each configuration::

  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN tcu_top-metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN tcu_slice-1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tcu_top-1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN tcu_slice-metal-1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tcu_top-metal-1200 (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, levels; not applicable: frozen, antenna, rebuilt, faults, record

``lock`` passed in all ten. ``tcu_top-metal``'s frozen check stops with ``frozen.start is the final layout itself``, as in ``signoff-6``, and stays a ``tool:`` row in ``signoff/pending``; ``make check-top-metal-frozen`` stands in. The 833 ps tops' ``levels`` is open because their slice runs are open. The first runs of ``tcu_slice-1200`` and ``tcu_top-1200`` read FAIL on the same items, with the same figures, before the pending rows were written.

The locked bench at 833 ps
--------------------------

``+test=trigger`` fails at 833 ps with ``bench: capture from 15052 to 15352 took 17 cycles`` (31 expected), and ``coverage``, ``mutants`` and ``gatesim`` fail with it, since each runs the same test. It fails the same way on release 1.3's RTL (commit ``cb22cc0`` with the 833 ps design file). The test waits for the START frame's answer and then sets its second traffic window at the START's execution edge s + 290, ahead of the trigger at s + 300. A debug line in a scratch copy of the bench showed the answer at s + 314: the ring answers 26.2 ring cycles after the execution, which is 278 ``core_clk`` edges at 943 ps and 314 at 833 ps. With three of the top's four ring hop registers taken out (the ring's round trip from 15 to 12 ring cycles), ``+test=trigger`` passed, but ``+test=drain`` then stopped on ``bench: no launch phase with a known execution edge``: at 833 ps ten ring cycles are 12.005 ``core_clk`` cycles, and the bench's search for a launch phase finds none. That change was not kept. The bench is locked, and the four rows ``tcu_*-1200:bench``, ``coverage``, ``mutants`` and ``gatesim`` in ``signoff/pending`` keep the items open.

Own checks
----------

======================  ====================================  ======================  ======================  ======================  ======================
Own check               Frozen, 943 ps                        Exclude filter ECO      Metal ECO, 943 ps       Frozen, 833 ps          Metal ECO, 833 ps
======================  ====================================  ======================  ======================  ======================  ======================
``check-scan-slice``    pass                                  pass                    pass
``check-scan-top``      pass                                  pass                    pass
``check-vt``            pass, SLVT 1.6% of 110,950 cells      pass                    pass
``check-clock``         pass                                  pass                    pass
``check-lead``          FAIL, 2 banks at 23.2 and 23.5 ps     FAIL, the same          FAIL, the same
``check-flat-timing``   pass, +120.7 ps, hold +9.5 ps         pass, +121.3, +8.2 ps   pass, +120.6, +8.2 ps   pass, +10.7, +9.5 ps    pass, +10.6, +8.2 ps
``check-budgets``       pass, 0 misses                        pass                    pass                    pass                    pass
``check-channel``       pass, 3.504 um                        pass                    pass
``check-ir``            pass, 0.39% + 1.28% = 1.67%           pass, 1.67%             pass, 1.67%             pass, 1.78%             pass, 1.78%
``check-bump``          pass                                  pass                    pass
``check-floorplan``     pass, 53.66% with the spares          pass                    pass
``check-spare-links``   pass, worst +11.1 ps (slice)          pass                    pass
``metal-trial``         pass, 24 spares, read data +65.5 ps   pass                    pass
======================  ====================================  ======================  ======================  ======================  ======================

``check-lead`` is a listed miss (``release-1.2:sram_clock_lead``). ``check-ir`` of the exclude filter ECO, which had failed for want of the stopped top's report, was run again after it. The IR sum now also holds each top to four times its slice's power at the same period, which it did at every pair (for example 219.01 mW = 4 x 54.75 mW for the exclude filter ECO). ``xcheck``, ``xcheck-eco`` and ``xcheck-metal`` passed (992 beats and 5 ring frames with every control output known), and ``make check-top-metal-frozen`` read 0 cells added, removed, resized or moved and 0 nets rerouted at the top.

The metal trial times the read data path through the change at 833 ps on the exclude filter ECO's database whatever the pair, so its figure (+65.5 ps, flat, with the changed nets at their placement estimate) is the same on all three.

Figures
-------

================================================  ==================  ==================  ==================  ==================  ==================
Figure                                            Frozen, 943 ps      Exclude filter ECO  Metal ECO, 943 ps   Frozen, 833 ps      Metal ECO, 833 ps
================================================  ==================  ==================  ==================  ==================  ==================
slice setup and hold, sign-off                    +157.3, +9.4 ps     +154.2, +8.4 ps     +153.4, +8.4 ps     +47.3, +9.4 ps      +43.4, +8.4 ps
top setup and hold on the slice views, sign-off   +144.8, +11.7 ps    +144.8, +11.7 ps    +144.8, +11.7 ps    +34.8, +11.7 ps     +34.8, +11.7 ps
slice and block power at the workload             54.6, 220.2 mW      54.8, 220.8 mW      54.8, 220.8 mW      58.1, 234.4 mW      58.3, 235.1 mW
static IR drop at the workload, slice and top     0.39%, 1.28%        0.39%, 1.28%        0.39%, 1.28%        0.42%, 1.36%        0.42%, 1.36%
================================================  ==================  ==================  ==================  ==================  ==================

Each top counts four times the slice run of its own grade and pair: 218.41 mW (4 x 54.60) at the frozen 943 ps pair, 219.01 mW (4 x 54.75) at the exclude filter ECO, 219.01 mW (4 x 54.75) at the metal ECO, 232.46 mW (4 x 58.11) at the frozen 833 ps pair and 233.13 mW (4 x 58.28) at the metal ECO's 833 ps pair, each at its slice run's period.

The frozen slice came out at 25,416 cells (25,020 function cells and 396 spares, 1.6% more function cells than release 1.3's 24,620), the top at 9,286 (9,142 and 144, 1.3% more), and the block at 110,950 (109,222 and 1,728, 1.6% more). SLVT is 1.4% of the slice's cells, 3.1% of the top's own and 1.6% of the block's (0.7% in release 1.3). The flow report of the slice reads 1,705 hold-repair cells, 175 of them at macro inputs (1,717 with either ECO), insertion 288.0 ps and skew 57.6 ps at SS, and leads of 23.2 to 29.8 ps at FF and 34.0 to 46.7 ps at SS. The exclude filter ECO touched 400 of its 750 cells and used no spare. The metal change used 22 spares (10 NAND2, 6 NOR2, 3 INV, 1 AOI21, 1 XOR2, 1 spare scan flop), routed 51 nets again, equal to the edit's list, and moved no clock sink by more than 0.63 ps at SS and 0.35 ps at FF; its flow report reads +51.0 ps at SS through the spare XOR2 at 833 ps. Timed by the slice's own constraints at 833 ps in a session of its own, the read data inputs of ``u_regs.response_data`` keep +182.1 ps on the frozen slice, +145.8 ps with the exclude filter ECO and +51.0 ps on bit 1 with the metal change.
