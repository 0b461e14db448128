power-6: power windows and the capture window's IR drop of release 1.4, at both grades
=======================================================================================

These are ``make power-windows`` and ``make power-windows-1200``, then ``make power-ir-capture`` and ``make power-ir-capture-1200`` (``SIGNOFF_JOBS=3``), on the build of ``signoff-7`` at commit ``35ecf97``. Each grade's windows start at the capture start that the workload run of that grade prints, and last 240 cycles of its period.

Windows
-------

=====================================  ===============================  ================  ================  ===============
Window, logic power without macros     Window                           943 ps            833 ps            Bound (943 ps)
=====================================  ===============================  ================  ================  ===============
first 240 capture cycles, workload     2745.100 ns (943), 2734.800 ns   14.321 mW         16.129 mW         15.82 mW
idle with the sources valid            289.501 ns (943), 267.393 ns     3.600 mW          4.044 mW          7.05 mW
=====================================  ===============================  ================  ================  ===============

Release 1.3 read 14.793 and 3.680 mW at 943 ps (``power-5``). Every net of the window's activity was found in the netlist, and no logic pin was left without activity. At 943 ps the flops take 7.476 mW of the capture window and the clock tree buffers 3.182 mW, and the macros, left out, 24.413 mW (26.866 mW at 833 ps).

Capture window's IR drop
------------------------

Sign-off measured both levels' power and static drop in the capture window of each grade's workload run, with the top counting each slice at the slice's power in the same window (``make check-ir-capture``)::

  capture window 2745.100 to 2971.420 ns (226.320 ns)
       tcu_slice   63.780 mW
       tcu_top    256.451 mW, counting 4 x tcu_slice at 63.780 mW
  pass tcu_slice VDD  0.725% (share 1%) at clkbuf_leaf_0__06075_ (1.026, 84.51)
  pass tcu_top   VDD  1.491% (share 2%) at u_slice_0 (9.855, 63.155)
  pass both levels VDD  2.216% (limit 3%)
  pass tcu_slice VSS  0.694% (share 1%) at clkbuf_leaf_0__06075_ (1.026, 84.78)
  pass tcu_top   VSS  0.967% (share 2%) at u_slice_3 (253.193, 61.503)
  pass both levels VSS  1.660% (limit 3%)

At 833 ps::

  capture window 2734.800 to 2934.720 ns (199.920 ns)
       tcu_slice   68.556 mW
       tcu_top    275.716 mW
       tcu_top   counts 4 x tcu_slice at 68.556 mW
  pass tcu_slice VDD  0.823% (share 1%) at clkbuf_leaf_0__06075_ (1.026, 84.51)
  pass tcu_top   VDD  1.603% (share 2%) at u_slice_0 (9.855, 63.155)
  pass both levels VDD  2.426% (limit 3%)
  pass tcu_slice VSS  0.794% (share 1%) at clkbuf_leaf_0__06075_ (1.026, 84.78)
  pass tcu_top   VSS  1.039% (share 2%) at u_slice_3 (253.193, 61.503)
  pass both levels VSS  1.833% (limit 3%)

The slice's drop at the capture window stays under the plan's 0.9% at 833 ps on both rails.

Release 1.3 read 0.818% / 0.930% (VDD / VSS) at the slice and 1.502% / 0.974% at the top at 943 ps (``power-5``). The slice's worst point is still a clock leaf buffer, now at the slice's west die edge, where the row ends keep the regular pitch.

The project's own measure on the placed slice after the clock tree (``make tcu_slice-ir-place``, TAMPERE-TCU plan, section Speed grades) was run during development only, on one netlist at 833 ps with release 1.3's capture activity scaled: 1.119% / 1.173% (VDD / VSS) on release 1.3's grid and 0.431% / 0.444% with the row end pairs. It reads 24 to 34% above sign-off, so it serves to compare grids, and sign-off's figures above are the ones that count.
