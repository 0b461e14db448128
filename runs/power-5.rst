power-5: the power windows and the capture window's IR drop on the second closing build
========================================================================================

This run measured both power windows and the static IR drop at the capture window's power on the build of the closing run ``signoff-6`` (clean checkout of ``2dcee7c``, ``NUM_CORES=7``), with the databases held as built, from a checkout of ``99ebfa3``, whose commits after ``2dcee7c`` change only the hand-off check and documents::

    make power-windows power-ir-capture NUM_CORES=7 SIGNOFF_JOBS=3

The window is the same as in ``power-4``: the workload run on the slice's final netlist printed its capture start at 2,745.1 ns, so both levels took 2,745.100 to 2,971.420 ns, 240 periods of 943 ps. The top counts each slice at the slice's power in the window (``tcu_top counts 4 x tcu_slice at 64.267 mW``). Every net of the activity was found in the netlist, and no logic pin was without activity.

==============================================  ===========  ===================  ===================
Figure                                          Limit        ``power-4``          ``power-5``
==============================================  ===========  ===================  ===================
slice logic without macros, capture window      15.82 mW     14.843 mW            14.793 mW
slice logic without macros, idle window         7.05 mW      3.682 mW             3.680 mW
of it the 396 spare cells, capture window                    0.050 mW             0.050 mW
of it the hold-repair cells, capture window                  0.316 mW             0.272 mW
slice ``power_mw`` in the capture window                     64.305 mW            64.267 mW
top ``power_mw`` in the capture window                       258.479 mW           258.325 mW
slice drop, VDD and VSS                         1% each      0.831%, 0.920%       0.818%, 0.930%
top drop, VDD and VSS                           2% each      1.503%, 0.974%       1.502%, 0.974%
both levels, VDD                                3%           2.334%               2.320%
both levels, VSS                                3%           1.895%               1.904%
==============================================  ===========  ===================  ===================

The lines of ``check-ir-capture``::

    pass tcu_slice VDD  0.818% (share 1%) at clkbuf_leaf_15__06013_ (25.38, 82.35)
    pass tcu_top   VDD  1.502% (share 2%) at u_slice_0 (9.855, 63.155)
    pass both levels VDD  2.320% (limit 3%)
    pass tcu_slice VSS  0.930% (share 1%) at clkbuf_leaf_15__06013_ (25.38, 82.08)
    pass tcu_top   VSS  0.974% (share 2%) at u_slice_3 (253.193, 61.503)
    pass both levels VSS  1.904% (limit 3%)

Both windows stay within release 1.2's bounds. The 277 fewer hold cells take 0.044 mW less in the capture window. At the capture window's power every rail of both levels keeps within its share, and the worst sum keeps 0.68% of the 3%. The windows and the drop were measured on the frozen databases only, not on the two ECO databases.
