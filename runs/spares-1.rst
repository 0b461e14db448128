spares-1: spare cells in both levels on a new frozen layout
===========================================================

Release 1.3 puts groups of spare cells into both levels, so that a later change of function can be made in metal alone. The group mix and the placement rule are derived in TAMPERE-TCU plan, section Spare cells. This run built the frozen layout of both levels with the spares and made the exclude filter ECO again on it, all with seven threads from the release 1.2 build.

What was built
--------------

- The slice from its floorplan to the final layout and abstract, and the top from synthesis (on the new slice views) to its final layout, with ``make NUM_CORES=7 tcu_slice-final tcu_top-final``.
- The exclude filter ECO of both levels, with ``make NUM_CORES=7 tcu_slice-eco tcu_top-eco``, and the ECO configurations derived again with ``make eco-configs``.
- The equivalence of the placed slice with the RTL (``make equivalence-slice``), which passed with the spares in and needed no declaration.
- Sign-off's structure, equiv and rtl checks of ``tcu_slice`` and ``tcu_top``, which passed with the spares as the netlist states them, so no configuration declares them.
- Sign-off's power and IR checks of ``tcu_slice`` (``build/so-slice-power``).
- The own checks on both pairs (``check-all`` and ``check-all-eco``) without ``check-ir``, which reads the whole sign-off reports.
- Sign-off's timing, size, placement and clock groups of ``tcu_slice`` and ``tcu_top`` (``signoff run -j 4 ... --only timing,size,placement,clocks``, in ``build/so-slice-spares`` and ``build/so-top-spares``).

Spares
------

Each group holds two ``SDFHx1_ASAP7_75t_L`` scan flops, two each of NAND2, NOR2, AOI21 and OAI21, one XOR2, three inverters, one BUFx4 and one HB1 delay cell (all RVT), and a TIEHI and TIELO pair. From ``spares.rpt`` of the final stages:

==========================================  ==================  ==================
Figure                                      ``tcu_slice``       ``tcu_top``
==========================================  ==================  ==================
groups                                      22                  8
spare cells (flops, gates, ties)            396 (44, 308, 44)   144 (16, 112, 16)
function cells, without taps and fill       25,197              9,040
spares, share of the level's cells          1.55%               1.57%
reach                                       Manhattan           Euclidean
worst register to its group                 16.77 um            16.18 um
function registers                          5,201               2,289
==========================================  ==================  ==================

The worst slice register is ``u_detail_alloc.g_detail_bank.bank_word[175]``, 16.77 um from group 13 in channel A, and the worst top register ``u_drain_engine.rx_data[0]``, 16.18 um from group 4. The distances were the same after detailed placement and at the final layout. In the top, two of the ten grid points had no register within 30 um at the first placement and were dropped, and group 7 at the north end of the spine is the nearest group of no register in the final layout. With its 44 spare flops on ungated leaves, 70.0% of the slice's 5,245 flops are behind a gate, against 70.6% of 5,201.

The spares' 46.2 um2 take the slice's starting utilization from 52.52% to 53.24% in the same outline (``check-floorplan``)::

     spares 396 cells in 22 groups, 46.2 um2
     starting utilization 53.24% (3370.4 um2 of function cells and 46.2 um2 of spares over 6417.1 um2), 52.52% without the spares

A first top build with a Manhattan reach took 16 groups (288 cells, 3.8% of the placed cells), and three of them were the nearest group of no register, so the top counts the reach as Euclidean.

The exclude filter ECO and the spares
-------------------------------------

The ECO's first attempt stopped on ``register spare_g0_flop_0 is not in the reference``, since the edit held the database's registers to the reference netlist's. The edit now leaves the spare flops out of that set, and a spare flop is never the flop that a new register is stitched ahead of or placed beside. Made again, it touched 411 of the 25,197 function cells against a limit of 755 (3%), with setup at +100.6 ps before any threshold swap. The top ECO added no cell.

The edit took no spare, which was checked three ways. The touched-cell count names no spare and stops the ECO on one. The spare report of both ECO final databases passed, so every spare gate is still dont_touch with its output open and its inputs on the tie nets, and every master is the settings' one. A comparison of the frozen and the ECO final DEFs (``eco/spare_pins.py``, now run in the ECO's final stage) found every spare's master, place and pin nets unchanged, 396 spares and 858 pins in the slice and 144 and 312 in the top. Sign-off's frozen check of ``tcu_slice-eco`` passed, and its touched-cell goal read 411 against 755. The run's other goals failed only because the groups that measure them were left out.

Before and after
----------------

Release 1.2's figures are those of ``signoff-4`` (sign-off), ``slice-route-4`` and ``top-route-4`` (flow reports) and ``eco-3``.

=====================================================  ==================  ==================
Figure                                                 release 1.2         spares-1
=====================================================  ==================  ==================
slice sign-off setup at SS                             +116.5 ps           +138.6 ps
slice sign-off hold, func and shift at FF              +8.3, +8.8 ps       +9.3, +9.3 ps
slice flow report, setup at SS, hold at FF             +109.0, +9.0 ps     +132.0, +8.7 ps
slice insertion at SS, latest sink (at most 330 ps)    304.8 ps            302.2 ps
slice skew at SS, all sinks (at most 60 ps)            56.4 ps             53.9 ps
slice register skew at SS                              26.6 ps             28.0 ps
SRAM clock lead at SS                                  19.8 to 40.9 ps     21.5 to 36.3 ps
SRAM clock lead at FF                                  not reported        9.4 to 21.5 ps
slice hold-repair cells (goal at most 1,600)           2,061               2,380
slice hold cells at the SRAM inputs                    567                 553
slice cells                                            24,874              25,197 and 396 spares
top sign-off setup at SS                               +73.8 ps            +71.6 ps
top sign-off hold at FF, func and shift                +13.0, +13.0 ps     +10.5, +9.1 ps
top sign-off output hold at FF, shift                  +54.9 ps            +40.4 ps
top flow report, setup at SS, hold at FF               +76.7, +13.6 ps     +65.9, +10.0 ps
top registers on the slices' mean at SS                +23.5 ps            +26.1 ps
top cells                                              9,076               9,040 and 144 spares
flat setup at SS and hold at FF, func                  +82.8, +9.0 ps      +64.7, +8.7 ps
flat hold at FF, shift                                 not recorded        +2.1 ps
flat core_clk insertion at SS, skew at SS and FF       431.5, 60.2, 38.1   417.2, 59.1, 48.4
slice port budgets, four contexts                      0 of 36 miss        0 of 36 miss
source paths before the slice pin, budget 480 ps       471 ps              439.7 ps
SLVT share of the block                                1.2%                2.2%
slice sign-off power at the workload (at most 58 mW)   54.4 mW             54.8 mW
slice static IR drop (1.0% share)                      0.60%               0.42%
ECO cells touched (limit)                              401 (746)           411 (755)
ECO setup at SS before any swap                        +109.0 ps           +100.6 ps
=====================================================  ==================  ==================

Both sign-off runs passed all ten groups that they ran (``SIGNOFF PARTIAL``, since the others were left out). The slice's sign-off figures count 25,593 placed cells, the spares included, as the netlist states them. The top's shift-mode hold at FF is +9.1 ps from ``scan_in[23]``, and its output hold in shift mode is +40.4 ps at ``scan_out[21]``, which the spare flop ``spare_g0_flop_0`` drives.

Spare flop chain links
----------------------

``check-spare-links`` timed each level on its own extraction at FF in shift mode. Every link passes, the worst at +9.4 ps in the slice and +11.7 ps in the top. The slack in ps of the link into each flop's scan input and of the link out of its QN:

Slice:

=====  ===========  ===========  ===========  ===========
Group  flop_0 in    flop_0 out   flop_1 in    flop_1 out
=====  ===========  ===========  ===========  ===========
0      12.9         9.4          23.5         12.9
1      13.3         23.5         32.0         13.3
2      13.2         32.0         28.6         13.2
3      44.2         28.6         38.6         15.7
4      24.3         13.8         24.2         18.0
5      15.2         18.6         18.6         20.6
6      26.7         16.1         27.3         11.4
7      23.6         28.1         30.2         24.2
8      34.1         24.4         24.1         15.1
9      26.7         14.5         48.8         25.4
10     32.1         17.4         42.5         25.7
11     19.8         20.1         22.4         20.1
12     41.7         13.5         13.5         41.2
13     41.8         25.0         40.8         14.9
14     46.4         14.4         26.8         15.0
15     37.5         27.2         81.1         10.9
16     43.5         14.1         23.5         14.6
17     29.8         14.8         14.8         45.0
18     26.5         13.4         13.4         12.4
19     25.8         13.5         17.1         13.9
20     13.4         25.8         28.5         13.4
21     12.9         13.8         16.1         12.9
=====  ===========  ===========  ===========  ===========

Top:

=====  ===========  ===========  ===========  ===========
Group  flop_0 in    flop_0 out   flop_1 in    flop_1 out
=====  ===========  ===========  ===========  ===========
0      29.3         25.9         26.0         13.8
1      18.3         13.7         13.7         27.4
2      27.4         13.5         13.5         25.1
3      11.7         37.5         25.1         20.8
4      20.8         14.0         14.0         15.2
5      15.2         13.6         13.6         15.2
6      15.2         13.8         13.8         20.7
7      12.9         53.8         20.7         12.9
=====  ===========  ===========  ===========  ===========

Flat, the top's ``spare_g0_flop_0`` ends chain 21 and drives ``scan_out[21]``, whose hold at FF reads +2.1 ps (+1.2 ps on the ECO pair), against +25.9 ps in the top's own timing. The flat check counts the port's delays from the mean arrival over all registers, the slices' included, and the top's registers run later than that mean. It is the worst shift hold of the flat design and is met. The scan shift simulation passed through all 5 chains of the slice and all 24 of the block, on the frozen and the ECO pair.

What failed or was not run
--------------------------

- The slice takes 2,380 hold-repair cells against 2,061 in release 1.2, 1,587 of them on flop data against 1,260, and misses release 1.2's goal of 1,600 by more. The spares moved every placement, and the hold cells went with it. The SRAM clock lead is being worked elsewhere, and this run did not try to recover the count.
- ``report_clock.tcl`` counts the spares among its ``cells`` and the 22 spare HB1 among its ``delay_cells``. That script belongs to the SRAM clock work and was not changed, so its cell figures include the spares, while ``spares.rpt`` gives them apart.
- The ECO's touched-cell report counts the top's function cells as 9,044, since it counts the four slice instances, and the spare report 9,040.
- Not run: the whole sign-off of any configuration, and of its groups DRC, LVS, routing, antenna, crossings, the bench and mutants, and power and IR at the top, ``check-ir`` (which reads whole sign-off reports), the power windows, the hand-off views and the CI run. The early sign-off runs of both placed levels passed.
