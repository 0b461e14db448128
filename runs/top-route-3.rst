top-route-3: the top of release 1.1 on the new frozen slice
===========================================================

This run lays out the top again on the routed slice of ``slice-route-3``. The top's source ports and their buffers follow the slice pins by name, as before, so the block's 1,424 source ports stand on M6 at their slice pins' heights in source order (TAMPERE-TCU integration notes, section Source pins). Three builds were needed, all from the same placement.

Clock offset between the levels
-------------------------------

The tree builder balances the top's registers to a slice clock pin plus the latest sink of the slice's view (its ``max_clock_tree_path``). In the new slice that sink lies 35 ps after the slice's register mean at SS, because the stage 4 flops sit at the late end of a 40 ps band and the SRAM clock pins lead them. The top's registers therefore came out 46 ps after the slices' mean in the first build (the flow's report, with the middle of the view's clock tree paths as the slice's mean), against 15 ps in the timing plan and 29 ps in release 1.0.

After the tree, ``slice_clock_delay.tcl`` now adds one buffer at a time ahead of all four slice ``core_clk`` pins, LVT or RVT, as long as it brings the offset at SS nearer zero. The first try counted the slice's mean as the middle of the view's clock tree paths, which lies 17 ps early, because the earliest sink is an SRAM clock pin. It added an RVT buffer and left the top's registers 15 ps early at SS in flat timing. The slice now writes its register mean beside each view, and the final build adds one LVT ``BUFx2``::

  [INFO FLW-0881] core_clk: top registers +25.3 ps on the slices' mean at SS after the tree
  [INFO FLW-0882] core_clk: BUFx2_ASAP7_75t_L ahead of each slice clock pin, top registers -0.0 ps on the slices' mean at SS

In flat timing of the final layouts the top's registers then lie 6 ps before the slices' mean at SS and 21 ps before it at FF.

Stale reference register
------------------------

The second build read +29 ps of setup at SS on ``axis_tready`` in the flow's route report, against +92 ps at the tree stage. The reference register of the port delays had been chosen before the tree's repair and lay 23 ps after the top's mean afterwards, as in the slice (``slice-route-3``). The top now reads its constraints again after that repair, and a stage reruns when the SDC that it loads changes.

Results
-------

======================================================  ===================  ===================
Figure                                                  1.0 (signoff-2)      top-route-3
======================================================  ===================  ===================
cells of the block, four slices and top                 117,128              117,167
top's own cells                                                              11,323
SLVT share of the block                                 0.6%                 1.4%
setup and hold at SS and FF, flow, on the slice views                        +56.7, +11.0 ps
sign-off setup and hold on the slice views              +99.9, +9.5 ps       +56.2, +9.5 ps
flat setup at SS and hold at FF, extracted              +59.5, +9.4 ps       +50.7, +9.7 ps
flat ``core_clk`` insertion and skew at SS              353.2, 66.1 ps       390.8, 48.0 ps
flat ``core_clk`` skew at FF                            42.3 ps              37.3 ps
top's registers on the slices' mean, flat, SS and FF    +29 ps at SS         -6 ps, -21 ps
slice port budgets, groups that miss                    0 of 36              0 of 36
channel between stacked slices                          3.504 um             3.504 um
======================================================  ===================  ===================

The sign-off setup slack of the top is lower than in release 1.0 because the worst path, ``axis_tready`` into the drain engine's command and keep registers, starts 470 ps after the top's reference at the block port, and the reference now lies with the slices. The sign-off figures come from ``signoff run --only slack,electrical`` on this layout, and the whole sign-off is in ``signoff-3``. The own checks ran on this layout with every check passing but ``check-ir``, which needs the whole sign-off reports.
