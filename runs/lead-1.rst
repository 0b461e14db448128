lead-1: the SRAM clock lead set at FF
=====================================

These runs take the frozen slice of release 1.2 through the clock tree again with the SRAM clock lead set at FF, where the macros' hold binds, and then route the slice and the top on it. Every trial started from the same placement at seven threads, as ``make signoff`` runs, and was judged at global route and on the final extraction. The figures are the flow's own clock report (``report_clock.tcl``) unless a line names sign-off.

Cause
-----

Releases 1.1 and 1.2 set the lead at SS, 30 to 40 ps. The lead is a difference of tree delays and shrinks by a factor of 1.45 to 1.75 at FF, so the frozen slice of release 1.2 read 11.8 to 26.0 ps at FF, and its macro inputs took 571 hold cells by the clock report's count (``slice-route-4`` counted 567 in another way). On that slice at FF, a macro input without a hold cell sees 55.7 to 66 ps from its stage 4 flop (the RVT ``SDFHx1`` to QN, 38 ps, and the inverter into the macro pin), against 50 ps of hold and 8 ps of uncertainty, and loses 2.5 to 13.1 ps to the derate on the clock branches that the flop and the macro do not share.

Three more causes were read from the paths of the first trials' trees:

- On the first trial's tree with its hold cells taken out, the worst input of each bank needed 17.6 to 23.3 ps of lead for +8 ps. The band's lower end of 24 ps at FF comes from this (TAMPERE-TCU timing plan, section Clocks).
- The flow's hold repair pads ends that already meet its 10 ps margin. Of the 378 macro inputs that it gave a cell, 309 had 10 to 20 ps of slack, and only 69 lay under 10 ps.
- Setup repair after the tree moves the flops' arrivals. It took one bank's lead at FF from 23.7 to 18.6 ps before hold was repaired.

Fix
---

The tree step reads each candidate's lead at both corners from that corner's own arrivals, in the session of both corners, and keeps the place nearest 26 ps at FF, with at least 24 ps at FF and at most 40 ps at SS, on a tree net directly or through one of six LVT buffers (``BUFx4`` to ``BUFx12f``). The macros are hung again after setup repair, before hold is repaired. The clock report gives each bank's lead at SS and FF with its limit, the worst hold and setup at its macro's inputs, and the hold-repair cells in all and at macro inputs. ``make check-lead`` fails where a bank of the final slice lies outside the band, and ``make check-lead-bad`` moves two macro clock pins on the tree stage and sees both banks fail (``FF sram MISS g_bank\[1\].u_detail_bank.u_macro``, ``SS sram MISS g_bank\[2\].u_summary_bank.u_macro``).

The first routed build read +7.7 ps of sign-off hold at FF on ``ring_in_data[4]``, under release 1.2's +8 ps. That ring input lost 3.2 ps from global route to the final extraction, and sign-off read it 1.6 ps under the flow's final report. The global route repair now takes the slice's ring inputs against a hold side of -5 ps and sets it back after the repair (``RING_INPUT_HOLD_SIDE``).

Trials
------

=====  ===============================================  ============  ============  ======  ======  ========
Trial  Tree step                                        lead at FF    lead at SS    macro   hold    skew at
                                                                                    cells   cells   SS
=====  ===============================================  ============  ============  ======  ======  ========
1.2    35 ps at SS, three buffer sizes                  11.8 to 26.0  19.8 to 40.9  571     2,061   56.4 ps
1      26 ps at FF, at most 40 ps at SS (GRT)           18.8 to 27.5  27.3 to 44.0  438     1,847   58.8 ps
2      six sizes, at least 24 ps at FF, at most 41      18.4 to 30.0  25.9 to 49.3  228     1,730   74.0 ps
       ps at SS (GRT)
3      2, hung again after setup repair                 24.3 to 29.5  37.6 to 46.9  95      1,556   59.5 ps
4      3, ring inputs repaired against -5 ps            24.4 to 29.6  37.6 to 47.8  95      1,556   60.6 ps
5      4, at most 38 ps at SS                           23.4 to 30.2  33.7 to 46.3  200     1,681   55.0 ps
6      4, at most 40 ps at SS (kept)                    23.5 to 30.4  34.1 to 48.2  164     1,584   55.1 ps
7      6, 27 ps aimed at FF, at least 25 ps             24.2 to 30.1  37.3 to 46.7  92      1,563   63.1 ps
=====  ===============================================  ============  ============  ======  ======  ========

Trials 1 and 2 were judged at global route, whose skew overstates the routed tree's (release 1.2 read 68.9 ps there and 56.4 ps after extraction). Trials 3 to 7 are final. Trial 3 kept every bank in the band and read sign-off hold +7.7 ps on the ring input, and trial 4, with the ring inputs mended, read 60.6 ps of skew over all sinks, where two banks passed their SS limit by 0.5 ps. Trial 7 kept every bank at 24 ps or more at FF, but its latest register came 285.7 ps after the clock pin, and the skew read 63.1 ps. The latest registers sit on one leaf of the stage 3 allocators (``clknet_leaf_59``), away from every macro, and their latency at SS varied by 9 ps between trials 3 to 7, more than the band leaves. Trial 6 is kept, because it holds every other target.

Before and after
----------------

=========================================  ====================================  ====================================
Final slice, flow report, extracted        release 1.2                           trial 6
=========================================  ====================================  ====================================
lead at FF, bank 0 detail and summary      20.8, 24.6 ps                         23.8, 29.2 ps
lead at FF, bank 1                         11.8, 26.0 ps                         27.6, 30.4 ps
lead at FF, bank 2                         21.1, 18.1 ps                         28.1, 24.4 ps
lead at FF, bank 3                         17.3, 17.5 ps                         23.8, 23.5 ps
lead at SS, bank 0 detail and summary      32.5, 37.6 ps                         39.6, 44.1 ps (limits 52.9, 49.1)
lead at SS, bank 1                         19.8, 40.9 ps                         48.2, 46.8 ps (limits 54.0, 51.8)
lead at SS, bank 2                         30.6, 30.3 ps                         42.9, 38.1 ps (limits 50.2, 52.1)
lead at SS, bank 3                         29.3, 28.7 ps                         34.1, 35.9 ps (limits 51.4, 49.9)
worst macro input hold at FF               +13.9 ps                              +15.9 ps
worst macro input setup at SS              not reported                          +295.4 ps
hold-repair cells at macro inputs          571                                   164
hold-repair cells                          2,061                                 1,584
delay cells                                2,272                                 1,800
cells                                      24,874                                24,388
hold at FF                                 +9.0 ps                               +9.8 ps
skew over all sinks at SS                  56.4 ps                               55.1 ps
insertion at SS, latest sink               304.8 ps                              298.0 ps
setup at SS                                +109.0 ps                             +137.4 ps
=========================================  ====================================  ====================================

The sign-off figures come from ``signoff run --only timing,clocks`` on the final slice and on the final top built on it, each with its own ``--out``, both SIGNOFF PARTIAL with every check that ran passing. The flat figures and the port budgets come from ``make check-flat-timing``, ``check-clock`` and ``check-budgets`` on the same layouts, with the extracted parasitics.

=========================================  ====================================  ====================================
Sign-off and flat timing                   release 1.2 (``signoff-4``)           trial 6
=========================================  ====================================  ====================================
slice setup at SS, sign-off                +116.5 ps                             +138.8 ps
slice hold at FF, sign-off                 +8.3 ps                               +9.6 ps
top setup at SS, sign-off                  +73.8 ps                              +69.3 ps
top hold at FF, sign-off                   +13.0 ps                              +10.7 ps
flat setup at SS and hold at FF            +82.8 ps, +9.0 ps                     +57.1 ps, +9.8 ps
flat clock insertion at SS                 431.5 ps                              441.7 ps
flat clock skew at SS and FF               60.2 ps, 38.1 ps                      59.1 ps, 40.3 ps
slice port budgets, all four contexts      0 of 36 groups miss                   0 of 36 groups miss
=========================================  ====================================  ====================================

The slice's worst sign-off hold is now a scan input (``timestamp_message[16]``), and every ring_clk path reads +11.7 ps or more. The flat setup falls on the top's ``axis_tvalid`` output from its reset synchronizer, and the top's on ``axis_tready``, both top paths whose budgets count from a mean that now lies 4.4 ps nearer the slices' at SS (the top's registers run 19.1 ps after the slices' mean at SS and 8.8 ps before it at FF, against 23.5 and 14.5 ps). The source paths take 438.5 to 441.1 ps of their 480 ps budget, against 471 ps in release 1.2.

Power
-----

The tree change and the hold cells move the slice's power little. ``make power-windows`` on the final slice gives 14.221 mW of logic power in the workload's 240 capture cycles (release 1.2: 14.299 mW, goal 15.82 mW) and 3.374 mW in the idle window (3.373 mW, goal 7.05 mW), with the hold cells at 0.248 mW and 0.129 mW. ``signoff run --only power`` on the slice reads 54.403 mW at the workload (54.4 mW, goal 58 mW).

What failed or was not run
--------------------------

- Three banks of trial 6 lead by 23.5 to 23.8 ps at FF, under the band's 24 ps, so ``check-lead`` fails on this build. Their macro inputs hold at +15.9 ps or more, and 164 macro inputs keep a hold cell.
- The 1,584 hold-repair cells meet release 1.2's goal of 1,600 by 16 cells, and the trials spread from 1,556 to 1,681, so the goal has no margin.
- The whole sign-off was not run, and neither were the ECO databases, the top's and the block's power, the own checks other than ``check-lead``, ``check-lead-bad``, ``check-budgets``, ``check-flat-timing`` and ``check-clock``, the scan shift check and the equivalence of the new netlist. Only the macros' clock buffers and the hold cells differ from release 1.2's netlist, and that was not proven.
- The tree step now takes about five minutes, against 13 s, because it times every candidate at both corners and runs twice.
- The own checks, the power windows and sign-off's power check were first made with ``NUM_CORES=4``, which rebuilt the slice at four threads from its floorplan. Its final DEF equalled the seven-thread build's byte for byte, and both levels were made again at seven threads afterwards.
- ``make test`` now builds the slice's tree stage for ``check-lead-bad``, about five minutes more than placement alone.
