top-route-2: the top on the bump array, with its spine port registers by the slice pins
=====================================================================================

This run took the top through four rebuilds, each from synthesis to the final GDS on the views of the slice that stood at the time (eight threads), and through a whole sign-off run on the third. It closes three items of the first routed top (``top-route-1``): the static drop, the delay cells on the source ports, and the spine inputs of the upper slices.

=========  ==============================================================  ====================================
Rebuild    Change                                                          Slice views
=========  ==============================================================  ====================================
1          per-slice spine port registers placed by the pins, source       ``slice-route-2`` (first closure)
           ports on BUFx2 without delay cells
2          the grid on the bump array                                      the same
3          the same, on the slice with 440 ps drain outputs                a rebuild of the slice
4          the same, on the slice with a -20 ps hold side on its outputs   the slice that now stands
=========  ==============================================================  ====================================

Static drop
-----------

The grid now follows the bump array of TAMPERE-TCU integration notes, section Bump array and power feed. The M9 straps of each net repeat every 10 um, centred on every bump column of that net, M8 straps of 2 um alternate every 3 um, and each margin row has a strap of each net between its end caps. Sign-off feeds each bump at eight 2 x 2 um points on its strap under a 16 um pad.

The drop was judged on the final database of ``top-route-1`` with only its grid rebuilt (the signal wires then short against the new straps, which does not change the drop), in sign-off's power and drop checks at SS, with each slice at its own sign-off power.

==========================================  ===========  ===========  ======================================
Grid and feed model, SS                     VDD          VSS          Worst point on VDD
==========================================  ===========  ===========  ======================================
old grid, one point a bump                  3.77%        3.73%        ``input442`` (264.1, 1.9)
old grid, the pad model                     2.04%        1.15%        over ``u_slice_0``
new grid, one point a bump                  2.31%        1.57%        over ``u_slice_1``
new grid, the pad model                     1.47%        0.96%        over ``u_slice_0``
==========================================  ===========  ===========  ======================================

The feed model accounts for about 1.7 points of the old 3.77% and the grid for the rest. In the outer strips, within 32.22 um of the east and west edges, VDD drops 9.29 mV (1.47%) against 4.34 mV (0.69%) elsewhere. The old worst point was a source port buffer at the south-east corner: the east margin strap missed the margin rows by 22 nm, and the corner hung on a 32 nm strap that the grid generator had added. The whole-run figure on the routed layout is in ``signoff-2``.

Source ports and spine registers
--------------------------------

The slice now repairs the hold of its inputs for data that changes 40 ps before its mean clock (``slice-route-2``), so each source port keeps its BUFx2, placed in the margin row beside its slice pin. The timestamp copy, ``cap_run`` and the drain command fields have one top register per slice, and the placement script moves each, with the inverter behind its QN, beside the pin that it drives::

  [INFO FLW-0893] 1424 source port buffers fixed in the margin rows
  [INFO FLW-0895] 152 spine port registers placed beside their slice pins

====================================================  ================  ================
Figure                                                top-route-1 (B)   rebuild 3
====================================================  ================  ================
cells after placement (without taps)                  9,563             9,350
source port cells                                     1,424 HB4xp67     1,424 BUFx2
setup and hold at SS, FF (flow report, extracted)     +81.1, +12.1 ps   +43.3, +10.9 ps
sign-off setup and hold slack                         +83.6, +12.0 ps   +45.6, +9.8 ps
sign-off cell area                                    1,665 um2         1,670 um2
sign-off wire length                                  127.7 mm          107.6 mm
====================================================  ================  ================

The own budget check on the rebuilt layouts passes for every group of every slice copy. Flat timing meets setup and hold in both modes at SS and FF. Rebuild 2 found the drain outputs of ``u_slice_0`` at 404 ps against 400 on the new grid, and rebuild 3 found one drain output of ``u_slice_2`` 0.01 ps short on its hold side, which the timing plan's output budget of 440 ps and hold side of -20 ps answer. The figures of the last rebuild stand in ``signoff-2``.

Whole sign-off run
------------------

The whole run on rebuild 3 (six threads, 44 minutes) passed 25 checks. DRC ran on 141 of the die's 702 windows, among them the column 0 pin edge of ``u_slice_1``, ``u_slice_2`` and ``u_slice_3`` at the heights where ``top-route-1`` found its markers, and found no M4.S.2 marker::

  FAIL  drc          3 of 4 items passed, 2144 s
          fail pending/rule/M4.S.2: nothing fails under the pending row tcu_top:drc:rule/M4.S.2: remove the row
          note: the deck ran on 141 of the die's 702 windows; --seed draws others
  PASS  mutants      2 of 2 items passed, 2632 s

The ``levels`` and ``ir`` items of that run did not count: the slice's own whole run in the default folder was older than its views, so sign-off took the slices at no power (3.9 mW in all, 0.33% of drop). The pending rows of the drop and of M4.S.2 are removed, and the closing run gives the figures.

Open and not checked
--------------------

- The top registers lie 28.6 ps after the slices' mean at SS, against the plan's 15 ps, because the tree builder balances to the latest sink of the slice view.
- The grid's margin straps are 0.288 um, narrower than the main ones, because only 0.756 um lies free between the end caps. The margin cells draw about 0.25 mW.
- ``bump_sources.py --check`` tests every feed point against the M9 straps of its net in a DEF. It passes on the new grid (440 of 440) and fails on the old one, but no make target runs it.
