signoff-9: shift timing through the clock gates, at both grades
================================================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``ff05f9e`` with an empty build folder, beside the locked limits and the locked bench. It built the frozen, the exclude filter ECO's and the metal ECO's databases of both levels, ran the whole sign-off run of all ten configurations three at a time (``SIGNOFF_SLOTS`` from 47 GiB at 15 GiB a run, the limit's first run), each top after the slice run of its own grade and pair, and then the own checks of every pair at both grades, the stand-in for the metal top's frozen check, the slice reset bench and the five four-state checks. It ran in one piece from 01:06 to 05:14 (4 h 8 min) and ended with exit 2, for ``check-lead`` alone. Nothing was run again by hand.

Beside it ran ``make handoff NUM_CORES=7`` on a second build of the same sources (01:07 to 02:11), the CI run of ``ff05f9e`` (02:15 to 03:10, passed in 3,304 s) and the short timing sessions below. The machine had at most 30.0 GiB in use (``free``, sampled every 20 s), at 02:14 with three tops, the CI run and the hand-off. The slice runs took about 31 to 47 minutes and the tops about 47 to 80 minutes, the longest while three ran beside the CI run, against 29 and 48 minutes in ``signoff-8``. The final DEFs of all six databases in the two builds are byte for byte the same. The cell counts, the SRAM clock lead and every figure in ``runs/signoff.csv`` but the counts of timed and excepted endpoints and of exceptions equal those of ``signoff-8``, so the layouts are those of ``signoff-7`` and ``signoff-8``. The build of ``signoff-8`` no longer exists, so the DEFs were not compared with its own.

Cause
-----

Both shift SDCs held ``scan_en`` at 1 by case analysis. ``scan_en`` is also the test enable of every clock gate, and OpenSTA and OpenROAD pass no clock edge through an ``ICGx2_ASAP7_75t_L`` whose test enable is held at 1, so in those timers no register behind a gate had a clock in ``shift``, and no chain hop into or out of one was timed. On the frozen databases, with the shift constraints of commit ``0d32921``, OpenSTA gave:

- flat, at FF: 16,536 of the 23,731 registers without a clock, and 34 of the 48 scan ports without a timed path, the first and last hop of all sixteen ``core_clk`` chains of the slices and the top's ``scan_in[20]`` and ``scan_out[22]``;
- the slice alone: 8 of its 10 scan ports, all but chain 4 (``ring_clk``), without a timed path;
- the top on the slice views: ``scan_in[20]`` and ``scan_out[22]`` without one.

Sign-off's own timing of ``shift`` left endpoints out as well. In ``runs/signoff.csv`` the slice's ``timed_endpoints`` rose from 23,200 in ``signoff-8`` to 28,556 in this run, and the top's from 13,475 to 15,951, with the same databases.

The router's own timer passes the clock through such a gate, so the project's flat check and its figures were not affected. The flat check in ``shift`` with the old and with the new constraints gave the same report, line for line (worst hold +9.5 ps at FF, 0 registers without a clock).

Fix
---

- The shift SDCs leave ``scan_en`` free, with ``test_mode`` at 1, a bound of one 10 ns shift cycle from ``scan_en`` and no hold check from it (commit ``4769756``), as the flow constraints always had. Every register now has a clock in ``shift`` in every timer. Each scan flop is timed on its scan input and on its functional input, which ``func`` times as well.
- With ``scan_en`` free, sign-off's crossing check saw the functional inputs, which ``shift`` bounds without a clock, reach the flops' functional inputs through the scan muxes (408 crossings at the slice, 1,450 at the top). They are listed as one ``other`` entry in ``shift`` at each level, since every scan flop takes its scan input while ``scan_en`` is high (commit ``ff05f9e``).
- ``flat_timing.tcl`` now fails a register that the mode's case analysis cuts off from its clock, and in ``shift`` it lists and judges every chain's first and last hop. ``make check-scan-hops`` does the same for each level at SS and FF (commit ``61863e5``). Both were seen to fail on bad inputs in ``make check-bad``, and the flat check, run in OpenSTA on the frozen databases with the old constraints, failed as listed above.
- The hand-off no longer moves a reference pin out of the clock gates, and its SDC check judges both modes alike and fails a reference without an arrival (commit ``702802a``).

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_slice-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-metal-1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN tcu_top-metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-metal-1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Nine configurations pass, as in ``signoff-8``. ``tcu_top-metal`` is open on its frozen check alone, which stops with ``frozen.start is the final layout itself`` again (the ``tool:`` row ``tcu_top-metal:frozen``, tried again with sign-off 1.6d); ``make check-top-metal-frozen`` stands in and read 0 cells added, removed, resized or moved, 0 nets rerouted and the supply nets unchanged. ``runs/signoff.csv`` was written by all ten runs. Against ``signoff-8`` three figures changed in every configuration and no other:

============================  ====================  ======================  ==========
Configurations                ``timed_endpoints``   ``excepted_endpoints``  Exceptions
============================  ====================  ======================  ==========
slice, frozen, both grades    23,200 to 28,556      1,460 to 12,172         24 to 25
slice, exclude filter ECO     23,512 to 28,946      1,468 to 12,336         24 to 25
slice, metal, both grades     23,514 to 28,948      1,468 to 12,336         24 to 25
top, all six                  13,475 to 15,951      3,696 to 8,648          24 to 25
============================  ====================  ======================  ==========

The new exception is the bound from ``scan_en`` in ``shift``. Sign-off's shift hold is +9.4 ps at the frozen slice and +8.4 ps with either ECO, on a chain hop inside the slice (``g_source[2].u_summarizer.preselect[184]`` to ``[185]``, the same path as ``func``), and +12.3 ps at the top, at FF; hold at the scan outputs is +45.8 ps (slice) and +63.1 ps (top).

Scan port hops
--------------

Hold slack in ps of the first hop (``scan_in[k]`` to the chain's first register, at the top the slice pin) and the last hop (the chain's last register to ``scan_out[k]``) of every chain, frozen databases, shift mode, from ``make check-scan-hops`` and ``make check-flat-timing``. Chains 5k to 5k+4 of the top are slice k's chains 0 to 4.

=====  =================================  =================================  =================================
Chain  Slice: first SS, FF; last SS, FF   Top: first SS, FF; last SS, FF     Flat: first SS, FF; last SS, FF
=====  =================================  =================================  =================================
0      107.4, 47.7; 133.1, 64.1           156.1, 53.9; 144.9, 92.8           142.0, 67.9; 160.2, 76.9
1      126.4, 58.8; 146.2, 70.8           189.2, 73.1; 149.1, 91.3           168.0, 83.4; 165.0, 75.8
2      89.0, 27.5; 131.6, 60.7            136.2, 32.8; 136.4, 81.7           122.1, 46.9; 152.2, 66.2
3      86.8, 25.6; 168.5, 83.4            135.1, 31.4; 167.2, 107.9          120.9, 45.4; 183.1, 92.5
4      52.2, 12.2; 90.7, 40.4             88.4, 29.3; 105.3, 49.8            84.8, 32.6; 109.0, 56.6
5                                         278.6, 122.6; 314.5, 181.8         264.5, 136.7; 345.6, 169.9
6                                         277.0, 121.3; 340.9, 188.5         258.9, 134.3; 378.2, 176.8
7                                         337.1, 129.5; 300.4, 167.9         323.1, 143.5; 337.7, 156.2
8                                         256.5, 95.2; 292.1, 183.0          242.4, 109.3; 323.7, 171.3
9                                         235.4, 101.3; 293.4, 145.2         231.7, 104.5; 313.9, 142.6
10                                        250.1, 104.5; 299.9, 178.3         236.1, 118.7; 321.7, 172.5
11                                        288.1, 134.8; 329.1, 183.9         269.9, 147.5; 351.4, 181.7
12                                        258.0, 100.1; 296.2, 163.2         244.0, 114.1; 318.2, 161.0
13                                        251.6, 93.5; 247.0, 156.6          237.5, 107.5; 269.1, 151.0
14                                        263.9, 112.3; 228.3, 120.6         260.4, 115.6; 239.4, 118.0
15                                        154.4, 53.3; 139.6, 89.5           140.3, 67.3; 154.8, 73.6
16                                        187.9, 72.6; 144.7, 88.6           166.5, 82.5; 160.7, 73.1
17                                        135.3, 32.7; 133.9, 80.3           121.2, 46.8; 149.7, 64.7
18                                        129.2, 29.4; 162.2, 105.1          115.1, 43.4; 178.3, 89.7
19                                        83.6, 27.2; 100.1, 47.4            79.9, 30.4; 103.8, 48.3
20                                        91.9, 36.3; 112.6, 45.8            77.7, 50.3; 122.8, 27.4
21                                        75.4, 27.2; 122.7, 51.0            61.3, 41.2; 132.9, 32.6
22                                        96.3, 35.2; 107.7, 44.1            82.2, 49.2; 117.9, 25.7
23                                        55.1, 13.8; 151.2, 65.9            51.5, 17.0; 140.6, 55.7
=====  =================================  =================================  =================================

The worst hops are chain 4's first at the slice (+12.2 ps at FF, ``ring_clk``), chain 23's first at the top (+13.8 ps) and flat (+17.0 ps). With either ECO the slice's worst is +12.6 ps and the flat worst +17.5 ps (exclude filter ECO) and +17.8 ps (metal ECO); the top's is the same. Setup on every hop has more than 4.1 ns. No hop misses, so no layout changed.

Own checks
----------

==================================  =================================  =====================  =====================  ==================  ==================
Own check                           Frozen, 943 ps                     Exclude filter ECO     Metal ECO, 943 ps      Frozen, 833 ps      Metal ECO, 833 ps
==================================  =================================  =====================  =====================  ==================  ==================
``check-flat-timing``, ``func``     +120.7 ps, hold +9.5 ps            +121.3, +8.2 ps        +120.6, +8.2 ps        +10.7, +9.5 ps      +10.6, +8.2 ps
``check-flat-timing``, ``shift``    hold +9.5 ps, hops +17.0 ps        +8.2, +17.5 ps         +8.2, +17.8 ps         +9.5, +17.0 ps      +8.2, +17.8 ps
registers with a clock, both modes  23,731 of 23,731                   24,043 of 24,043       24,043 of 24,043       23,731              24,043
``check-scan-hops``, slice, top     +12.2, +13.8 ps                    +12.6, +13.8 ps        +12.6, +13.8 ps
==================================  =================================  =====================  =====================  ==================  ==================

Hold is at FF. Every other own check passed on every pair, as in ``signoff-8``, but ``check-lead``, a listed miss on all three pairs (``release-1.2:sram_clock_lead``, the same two banks at 23.5 and 23.2 ps at FF). The slice reset bench passed all 108 runs (``the slice reset bench PASS: 108 runs``), ``check-top-metal-frozen`` passed, and ``xcheck``, ``xcheck-eco``, ``xcheck-metal``, ``xcheck-1200`` and ``xcheck-metal-1200`` passed (992 beats and 5 ring frames with every control output known).

Hand-off
--------

``make handoff NUM_CORES=7`` wrote the views of all three pairs from a build whose databases equal this run's. All 20 SDC checks passed, each with the neighbour at 0.000 ps, the shift SDCs included, which no longer carry a moved reference. ``SHA256SUMS`` lists all 78 files. The shift SDCs hold ``test_mode`` alone by case analysis.

Not run
-------

The release runs (``--release``) were not repeated on the new constraints, so ``release-7`` stands for the previous ones. The pictures and the power runs were not made again, since no layout changed.
