slice-route-4: the gated slice, its clock tree and hold recovery
================================================================

These runs take the slice of release 1.2 through the flow: the 51 clock gates of ``gates-1``, the delay cells allowed for hold repair only, and the slice's port hold sides derived again. Every trial ran from synthesis or from the clock tree to global route or to the final layout in a build folder of its own, and was judged at global route and on the final extraction. The flow is deterministic for a given thread count but not across them, so trials of one step compare at one count: the first ones at 4 and 8 threads, the last ones and the frozen build at 7, as ``make signoff`` runs. Figures are the flow's own stage reports (``report_clock.tcl``).

Hold cells on release 1.1's netlist
-----------------------------------

With the delay cells allowed for hold alone, and the input hold side taken from -40 to -25 ps and the drain outputs' from -20 to 0 ps, release 1.1's ungated netlist took 1,891 hold cells at global route, against 3,245 in release 1.1. Setup at SS stayed at +108.7 ps. Three trials followed on that netlist:

=========================================  ==================  =============
Trial                                      hold cells at GRT   setup at SS
=========================================  ==================  =============
delay cells, hold sides -25 and 0 ps       1,891               +108.7 ps
input hold side -15 ps                     1,717               +92.5 ps
SRAM clock lead 40 ps in place of 35       1,820               +54.2 ps
register skew bound 10 ps in place of 20   2,015               +113.2 ps
=========================================  ==================  =============

The -15 ps side was kept (TAMPERE-TCU timing, section Slice port budgets). The larger lead cost setup on the SRAM read paths, and the tighter bound gave more cells.

The gated slice
---------------

The first gated slice took 3,950 hold cells at global route, 1,874 of them on scan inputs, and its latest sink arrived 361.6 ps after the clock port at SS, over the slice's 330 ps. Two causes were read from the paths:

- The scan chains, stitched by place alone, hopped between the subtrees of different gates at most flops. Such a shift path sees the gated branches on both sides without the shared clock path taken back, so it needs hold cells. With the flops of each gate kept together in a chain, the scan inputs took 142 cells.
- The tree builder rooted the tree in a BUFx4 (57.5 ps at SS) and stacked seven levels. With a BUFx12f root the latest sink came 21.7 ps earlier at global route.

After both, the first gated slice's final layout read 297.4 ps of insertion, 49.2 ps of skew over all sinks and 23.5 ps among the registers, against 339.9 ps and 38.4 ps among the registers at global route. The global routes overstate the tree's spread, and hold repair at global route added 461 cells on top of the 1,584 after the clock tree.

=============================================================  ==========  ==========  ==============
Trial on the gated slice                                        hold cells  setup SS    hold FF, final
=============================================================  ==========  ==========  ==============
chains by place, BUFx4 root (GRT)                               3,950       +77.6 ps
chains by gate, BUFx12f root                                    2,045       +109.5 ps   +7.9 ps
hold at GRT left out, repaired on the routed extraction         2,877       +110.3 ps   +12.8 ps
RVT scan flops at the SRAM pins                                 1,945       +136.1 ps   +9.7 ps
only HB3 and HB4 allowed, on the RVT build (GRT)                1,830       +110.0 ps
only HB4 allowed, on the RVT build (GRT)                        1,818       +48.6 ps
=============================================================  ==========  ==========  ==============

- The repair on the routed extraction found the worst hold at +3.9 ps but lifted every end below the flow's 10 ps margin with an HB1, 1,285 of them, so it was dropped.
- The flops that drive the SRAM pins take the RVT scan flop, whose clock to output is 6 to 8 ps longer at FF. The cells at the SRAM pins fell from 722 to 547 at global route.
- With HB1 and HB2 barred, repair took BUFx2 and BUFx4 for the small repairs instead, 1,322 of the 1,830 cells, and with HB4 alone setup fell to +48.6 ps. Neither was kept, since the delay cells are to replace the buffer chains.

The frozen build at seven threads then read 2,267 cells and 60.2 ps of skew over all sinks after extraction, over the slice's 60 ps. The SRAM clock pins had joined the net ahead of the summary banks' gates four times over, which widened the register spread from 16.3 to 31.4 ps. With the widening weighed four times instead of twice, the spread reached 28.2 ps, the skew over all sinks 44.5 ps and the hold cells 2,010.

The floorplan check then found the starting utilization at 54.24%, outside 53% +- 1. The configuration words had kept their hold multiplexers behind their gates, so synthesis gave 21,179 cells against release 1.1's 20,567. Without them it gave 19,985, the utilization came to 52.52% in the same outline, and the frozen build of release 1.2 reads as follows:

=========================================  ===============  ===============
Final slice, flow report, extracted        release 1.1      release 1.2
=========================================  ===============  ===============
setup at SS                                +112.3 ps        +109.0 ps
hold at FF                                 +9.7 ps          +9.0 ps
insertion at SS, latest sink               229.7 ps         304.8 ps
skew over all sinks at SS                  46.4 ps          56.4 ps
register skew at SS                        21.9 ps          26.6 ps
clock gates, flops behind them             none             51, 3,672 of 5,201
worst slew at a gate pin, SS               none             47.8 ps
hold-repair cells                          3,245            2,061
delay cells                                none             2,272
starting utilization                       53.30%           52.52%
=========================================  ===============  ===============

The detailed route left no marker with the 2,272 delay cells in place, and its pin access found every pin, so the cells are kept.

The 2,061 hold cells miss release 1.2's target of 1,600. In the frozen build 776 of them sit ahead of the 356 source port registers, about two each, 567 at the SRAM pins and 318 ahead of the detailed allocator's stage 3 payload registers, which take the stage 2 payload of a gated subtree without logic between. A source pin's hold end needs about 55 ps of delay at FF: 15 ps of hold side, 15 ps of derate between the port delays' reference register and the port register, whose clock paths share only the root, 8 ps of uncertainty, 6.5 ps of library hold and the flow's 10 ps margin, against 15 ps in the port buffer. The delay cells give 15 to 40 ps each.

What was not run here: the sign-off command, the ECO and the own checks, which follow on the frozen build.
