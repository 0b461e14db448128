power-4: the power windows and the capture window's IR drop on release 1.3
==========================================================================

This run measured both power windows and the static IR drop at the capture window's power on the build of the closing run ``signoff-5`` (clean checkout of ``34a2bf9``, ``NUM_CORES=7``), with the databases held as built::

    make power-windows power-ir-capture NUM_CORES=7 SIGNOFF_JOBS=3

The window is the same as in ``power-3``: the workload run on the slice's final netlist printed its capture start at 2,745.1 ns, so both levels took 2,745.100 to 2,971.420 ns, 240 periods of 943 ps. The top counts each slice at the slice's power in the window (``tcu_top counts 4 x tcu_slice at 64.305 mW``). Every net of the activity was found in the netlist, and no logic pin was without activity.

==============================================  ===========  ===================  ===================
Figure                                          Limit        Release 1.2          Release 1.3
==============================================  ===========  ===================  ===================
slice logic without macros, capture window      15.82 mW     14.299 mW            14.843 mW
slice logic without macros, idle window         7.05 mW      3.373 mW             3.682 mW
of it the 396 spare cells, capture window                                         0.050 mW
of it the hold-repair cells, capture window                  0.248 mW (lead-1)    0.316 mW
slice ``power_mw`` in the capture window                     63.781 mW            64.305 mW
top ``power_mw`` in the capture window                       256.392 mW           258.479 mW
slice drop, VDD and VSS                         1% each      0.792%, 0.820%       0.831%, 0.920%
top drop, VDD and VSS                           2% each      1.490%, 0.967%       1.503%, 0.974%
both levels, VDD                                3%           2.283%               2.334%
both levels, VSS                                3%           1.787%               1.895%
==============================================  ===========  ===================  ===================

The lines of ``check-ir-capture``::

    pass tcu_slice VDD  0.831% (share 1%) at clkbuf_leaf_15__06013_ (25.38, 82.35)
    pass tcu_top   VDD  1.503% (share 2%) at u_slice_0 (9.855, 63.155)
    pass both levels VDD  2.334% (limit 3%)
    pass tcu_slice VSS  0.920% (share 1%) at clkbuf_leaf_15__06013_ (25.38, 82.08)
    pass tcu_top   VSS  0.974% (share 2%) at u_slice_3 (253.193, 61.503)
    pass both levels VSS  1.895% (limit 3%)

Both windows stay within release 1.2's bounds. The capture window rises 0.54 mW over release 1.2, of which the spares take 0.05 mW and the extra hold cells 0.07 mW. The rest was not broken down. At the capture window's power every rail of both levels keeps within its share, and the worst sum keeps 0.67% of the 3%. The windows and the drop were measured on the frozen databases only, not on the two ECO databases.
