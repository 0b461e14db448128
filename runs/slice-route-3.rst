slice-route-3: the frozen slice of release 1.1
==============================================

This run lays out the slice again with the fixed ring node (41 more ``ring_clk`` flops) and the source pins in source order (TAMPERE-TCU plan, section Pins). It took six builds on this machine, each judged before the next, and the last of them is the layout that the closing run rebuilds. Timing is the flow's own at SS and FF unless a line says sign-off, where ``signoff run --only slack,electrical`` ran on the same final database.

Source pin order at placement
-----------------------------

The first placement was judged against a placement of the release 1.0 commit on the same machine, and against a control build of the present tree with the pin placer's order, which shows the pin order alone.

======================================  =================  =================  =================
Figure at placement                     1.0                new order          control
======================================  =================  =================  =================
density main, channel A, channel B      62.8, 62.5, 60.8%  63.0, 63.2, 61.2%  62.8, 63.2, 61.2%
global route overflow (all on M6)       321                220                530
nets on M3 and M5 across the worst cut  1,306              1,207              1,210
setup at SS (WNS, TNS)                  +78.6, 0           +161.1, 0          +109.3, 0
worst source port to port register      +347.4             +268.5             +341.8
======================================  =================  =================  =================

Vertical use at the four cuts stays between 23% and 47% of the M3 and M5 tracks, and below 1.0's at the two busiest cuts. The overflow lies over the back-to-back columns 1 and 2 in all three, where the bank and read buses cross on M6, and it moves with the placement more than with the pin order. The order therefore needs neither a register stage for the transposition nor a new split of the region widths.

The one cost is at the source inputs. The pins are fixed before placement, so the placer drew each port buffer towards its loads, up to 80 um from its pin. The top's port buffer then drove that wire: ``src_valid[0]`` and ``src_record[263]`` showed 15 fF at the slice pin against 0.7 fF where the buffer sat at the pin, the top added a second buffer for slew, and the source paths took 502 to 506 ps against their 480 ps budget in all four contexts (``check-budgets``)::

  MISS u_slice_1  src_*       input      503.5     480      -3.9     -40  src_record[263] in func_SS, src_record[351] in func_FF

``source_buffers.tcl`` now moves each source port buffer beside its pin after global placement, and detailed placement gives it a legal site there. The source paths then take 436 to 438 ps, and no group misses.

Hold
----

Release 1.0 kept +2.1 ps of hold at sign-off on ``ring_in_data`` into ``u_ring_node.in_data``, from a flow margin of 10 ps. The flow's final report read +5.35 ps on the same path. Three things moved it:

- The estimate before detailed routing against the routed extraction, about 4.6 ps.
- The flow's constraints gave the clock ports no driving cell, unlike the sign-off modes. Sign-off derates that cell early on the port delays' reference and late on the capture clock, which cost 2.0 ps that repair did not see. The flow's constraints now drive every input, the clock ports too.
- The flow's extractor and timer against sign-off's, about 1.3 ps together.

The first build of the new layout showed a fourth cause, with a hold miss of 11 ps at the source inputs in the fresh constraints while global route repair had met 10 ps. The port delays count from a register chosen at the mean clock arrival when the constraints are read. That register was chosen right after the tree and ended 35 ps after the mean once repair had sized and moved the flops, so repair saw the input hold 35 ps better than it was. The constraints are now read again after the tree's repair and after the global route repair, and repair runs once more against them (``grt_repair.tcl``).

The driving cell also made the timer place one SRAM clock pin on the clock port's own net, where its slew failed at the port in sign-off (0.350 ns against 0.32 ns). The SRAM clock pins now keep off the port net.

A hold margin of 15 ps was tried on an earlier build of the same netlist. It gave +7.0 ps of sign-off hold against +8.0 ps with 10 ps, with 950 more hold buffers, and was not kept.

Results
-------

==================================  ===========================  ========================
Figure                              1.0                          slice-route-3
==================================  ===========================  ========================
cells without taps and fill         26,470 (signoff-2)           26,461
hold buffers                        3,422 (slice-route-2)        3,245
setup at SS, flow, extracted        +111.3 ps                    +112.3 ps
hold at FF, flow, extracted         +5.35 ps                     +9.7 ps
sign-off setup and hold             +107.7, +2.1 ps (signoff-2)  +112.9, +9.1 ps
worst sign-off hold path            ``ring_in_data``             ``src_record[12]`` at FF
source budget in the four contexts  met                          436 to 438 of 480 ps
==================================  ===========================  ========================

The worst hold path at sign-off now reads +9.1 ps and the flow's final report +9.7 ps, so the flow and sign-off agree within 1 ps.

Not run here: the whole sign-off of this layout, which the closing run ``signoff-3`` makes. The guards of ``report_cuts.tcl`` were not seen to fire on a bad input, and each placement figure comes from one placement without a second seed.
