signoff-8: the closing run of release 1.4 on the new bench, at both grades
==========================================================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``6e3f432`` with an empty build folder, beside the locked limits and the locked bench (``tb/`` as of commit ``12eeee2``). It built the frozen, the exclude filter ECO's and the metal ECO's databases of both levels, ran the whole sign-off run of all ten configurations with at most four at a time (``SIGNOFF_SLOTS`` from the machine's 47 GiB at 11 GiB a run, as run ``memory-1`` set it), each top after the slice run of its own grade and pair, and then the own checks of every pair at both grades, the stand-in for the metal top's frozen check, the slice reset bench on RTL and netlists and the five four-state checks. It ran in one piece from 11:53 to 14:20 (2 h 27 min) and ended with exit 2, for ``check-lead`` alone. Nothing was run again by hand.

Beside it ran only the sampler of the memory figures below, and from 13:22 on the release runs of ``release-7``, three and then four at a time, beside this run's last two sign-off runs (``tcu_slice-metal-1200`` and ``tcu_top-metal-1200``) and its own checks. Before it, the same commands had built the ten databases from a clean checkout of commit ``bac86a7`` in 5.5 minutes; that build was removed, and its final DEFs were byte for byte those of ``signoff-7``, as are this run's.

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN tcu_top-metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_slice-metal-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top-metal-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Nine configurations pass, the four 833 ps ones for the first time, on the new bench: bench 16 of 16, coverage 100% of lines and branches, gate-level 24 of 24, mutants 28 of 30 and 19 of 20 at the slice (93.3% and 95.0%) and 30 of 30 and 20 of 20 at the top, as at 943 ps. ``tcu_top-metal`` is open on its frozen check alone, which stops with ``frozen.start is the final layout itself`` as in ``signoff-6`` and ``signoff-7`` (the ``tool:`` row ``tcu_top-metal:frozen``, tried again here with sign-off 1.6d, the version on this machine); ``make check-top-metal-frozen`` stands in and read 0 cells added, removed, resized or moved, 0 nets rerouted and the supply nets unchanged. ``runs/signoff.csv`` was written by all ten runs and reads as before, figure for figure, since the databases are those of ``signoff-7``.

Wall time and memory
--------------------

A sampler walked ``/proc`` every second and summed the resident memory (VmRSS) of each sign-off run's process tree; a second one logged the machine's memory in use (MemTotal less MemAvailable) every 5 s. The runs are ``-j 7`` (``NUM_CORES=7``, as the databases were built), where ``memory-1`` had measured at ``-j 4``.

========================  ===========  =========  ===========================  ===================
Configuration             Started      Wall time  Peak of the tree             Machine at the peak
========================  ===========  =========  ===========================  ===================
``tcu_slice``             12:01:46     28.6 min   9.91 GiB, 241 s in           34.8 GiB
``tcu_slice-1200``        12:01:45     29.2 min   10.67 GiB, 324 s in          31.2 GiB
``tcu_slice-eco``         12:01:45     29.6 min   10.39 GiB, 355 s in          29.9 GiB
``tcu_slice-metal``       12:01:46     30.6 min   10.79 GiB, 464 s in          33.3 GiB
``tcu_top``               12:30:26     47.0 min   10.92 GiB, 372 s in          33.1 GiB
``tcu_top-1200``          12:31:03     47.5 min   9.84 GiB, 342 s in           31.4 GiB
``tcu_top-eco``           12:31:27     48.5 min   11.42 GiB, 217 s in          31.2 GiB
``tcu_top-metal``         12:32:30     48.3 min   11.49 GiB, 190 s in          32.5 GiB
``tcu_slice-metal-1200``  13:17:33     18.2 min   10.17 GiB, 298 s in          13.7 GiB
``tcu_top-metal-1200``    13:35:49     24.4 min   10.00 GiB, 274 s in          25.0 GiB
========================  ===========  =========  ===========================  ===================

The first eight ran four at a time under a load of about 30 on 15 cores, and the last two alone beside the release runs. The databases took 8 minutes before the first run, and the own checks 20 minutes after the last, 13 of them the slice reset bench beside four release runs.

Whether the limit held: four runs at a time held, since the machine never had more than 34.9 GiB in use (at 12:05, the four slice runs in their routing checks) of its 47 GiB. The 11 GiB that a run is given did not hold at ``-j 7``: two tops peaked at 11.42 and 11.49 GiB, and every run above 9.8 GiB, against 8.6 GiB at ``-j 4``. Four such peaks at once would take 46 GiB, so ``make signoff`` now gives a run 15 GiB above four cores (11.49 GiB and a quarter more), which is three runs at a time at ``-j 7`` on this machine, and 11 GiB up to four cores as before. That was not run again.

Own checks
----------

======================  ====================================  ======================  ======================  ======================  ======================
Own check               Frozen, 943 ps                        Exclude filter ECO      Metal ECO, 943 ps       Frozen, 833 ps          Metal ECO, 833 ps
======================  ====================================  ======================  ======================  ======================  ======================
``check-scan-slice``    pass                                  pass                    pass
``check-scan-top``      pass                                  pass                    pass
``check-vt``            pass, SLVT 1.6% of 110,950 cells      pass, 1.7%              pass, 1.7%
``check-clock``         pass                                  pass                    pass
``check-lead``          FAIL, 2 banks at 23.5 and 23.2 ps     FAIL, the same          FAIL, the same
``check-flat-timing``   pass, +120.7 ps, hold +9.5 ps         pass, +121.3, +8.2 ps   pass, +120.6, +8.2 ps   pass, +10.7, +9.5 ps    pass, +10.6, +8.2 ps
``check-budgets``       pass, 0 misses                        pass                    pass                    pass                    pass
``check-channel``       pass, 3.504 um                        pass                    pass
``check-ir``            pass, 0.39% + 1.28% = 1.67%           pass, 1.67%             pass, 1.67%             pass, 1.78%             pass, 1.78%
``check-bump``          pass                                  pass                    pass
``check-floorplan``     pass, 53.66% with the spares          pass                    pass
``check-spare-links``   pass, worst +11.1 ps (slice)          pass                    pass
``metal-trial``         pass, 24 spares, read data +45.2 ps   pass, 22 spares         pass, 22 spares
======================  ====================================  ======================  ======================  ======================  ======================

``check-lead`` is a listed miss (``release-1.2:sram_clock_lead``): ``g_bank[0].u_summary_bank`` leads its stage 4 flops by 23.5 ps and ``g_bank[2].u_detail_bank`` by 23.2 ps at FF, against at least 24 ps; every bank keeps its SS limit, and every macro input holds at +15.1 ps or more at FF. ``xcheck``, ``xcheck-eco``, ``xcheck-metal``, ``xcheck-1200`` and ``xcheck-metal-1200`` passed (992 beats and 5 ring frames with every control output known). The metal trial now prices the changed nets at the calibrated wire values of run ``metal-trial-1``, hence +45.2 ps where ``signoff-7`` read +65.5 ps.

The slice reset bench
---------------------

``make check-reset-bench`` ran the slice reset bench 108 times and every run passed (``the slice reset bench PASS: 108 runs``): ``tcu_slice`` and ``tcu_slice-eco`` at 943 ps, ``tcu_slice-1200`` at 833 ps, ``tcu_slice-eco`` at 833 ps, ``tcu_slice-metal`` at 943 ps and ``tcu_slice-metal-1200`` at 833 ps, each with seeds 1 to 3 on its RTL from an unknown start and on its final netlist from an unknown start, from three random two-state starts and from all ones. At both grades and both levels the first record captured after a release with ``cap_run`` high was the one sampled five edges after the release, in all 648 such trials (108 on RTL, 540 on gates), and never six: without cell delays the synchronizer takes the release at the first edge after it, so the bench's allowance of a sixth edge is not exercised in simulation.

Figures
-------

The figures are those of ``signoff-7``, to the digit, as the databases are the same:

================================================  ==================  ==================  ==================  ==================  ==================
Figure                                            Frozen, 943 ps      Exclude filter ECO  Metal ECO, 943 ps   Frozen, 833 ps      Metal ECO, 833 ps
================================================  ==================  ==================  ==================  ==================  ==================
slice setup and hold, sign-off                    +157.3, +9.4 ps     +154.2, +8.4 ps     +153.4, +8.4 ps     +47.3, +9.4 ps      +43.4, +8.4 ps
top setup and hold on the slice views, sign-off   +144.8, +11.7 ps    +144.8, +11.7 ps    +144.8, +11.7 ps    +34.8, +11.7 ps     +34.8, +11.7 ps
slice and block power at the workload             54.6, 220.2 mW      54.8, 220.8 mW      54.8, 220.8 mW      58.1, 234.4 mW      58.3, 235.1 mW
static IR drop at the workload, slice and top     0.39%, 1.28%        0.39%, 1.28%        0.39%, 1.28%        0.42%, 1.36%        0.42%, 1.36%
================================================  ==================  ==================  ==================  ==================  ==================

The frozen slice has 25,416 cells (25,020 function cells and 396 spares), the top 9,286 (9,142 and 144) and the block 110,950 (109,222 and 1,728). The slice's flow report reads 1,705 hold-repair cells, 175 of them at macro inputs (``release-1.2:hold_cells``). The bench's RTL simulation time in sign-off's bench check was 54.8 to 67.3 s over the ten runs (``rtl_simulation_s``), under the load above.
