hold-1: estimates that foretell extraction, a third attempt at the hold-cell goal
==================================================================================

These trials take the frozen slice of the closing build of release 1.3 (``signoff-5``) through the clock tree or the global route again, at seven threads, from that build's own placement, and judge each on the final extraction with the flow's clock report (``report_clock.tcl``). They are the third attempt at release 1.2's goal of at most 1,600 hold-repair cells a slice, after the delay cells and hold sides of release 1.2 (``slice-route-4``) and the SRAM clock lead at FF (``lead-1``).

Cause
-----

In ``signoff-5`` the tree step added 1,154 hold cells, the repair on the global routes 893 and setup repair 23. The cells of the global-route repair were read first. On the path from ``g_source[0].u_summarizer.match_record[8]`` to ``detail_payload[8]``, a plain copy between the stage 1 and stage 2 clock gates' branches, the global routes' estimate left +9.5 ps without its two delay cells at FF against the repair's 10 ps margin, and the final extraction +21.8 ps. The capture clock came 28 ps earlier on the extraction than on the estimate, the launch clock 17 ps earlier.

Wire capacitance of the same nets, estimated on the global routes with the platform's per-layer values and extracted on the final slice:

=======================================  ======  =========================  ==========================
Nets                                     count   extracted over estimated   with the extraction rules
=======================================  ======  =========================  ==========================
clock nets, root (``clknet_0_*``)        53      0.78
clock nets, between root and leaves      58      0.75
clock leaves                             296     0.86
all clock nets                           407     0.817                      0.987
signal nets (a sample)                   3,372   0.978                      1.025
=======================================  ======  =========================  ==========================

The clock and signal nets lie on the same layers (M3 30% of each, M2 20% and 15%, M5 14% and 18% of the guides' length), so no per-layer value can mend the clock alone. With the kit's extraction rules read after the platform's values, the router's estimates from the global routes foretell the extraction (``tools/estimates.tcl``, sourced through ``ESTIMATE_TCL`` by the repair on the global routes).

Trials
------

=====  ==================================================  ======  ======  =========  ==========  ==========
Trial  Change from ``signoff-5``                           hold    macro   hold at    setup at    banks
                                                           cells   cells   FF         SS          under 24
                                                                                                  ps at FF
=====  ==================================================  ======  ======  =========  ==========  ==========
base   ``signoff-5``                                       2,070   213     +9.3 ps    +78.1 ps    3
A      hold repair on global routes with placement         1,205   129     +4.9 ps    +68.5 ps    4
       estimates (clock wires as M5)
B      A, then a second hold repair on the global routes   2,083   225     +9.2 ps    +69.5 ps    3
C      extraction rules read before the global-route       1,828   178     +9.3 ps    +98.9 ps    4
       repair
D      C, and the rules at the tree step too               1,790   226     +9.2 ps    +55.0 ps    5
E      C, with the tree step's SS cap at 42 ps (kept)      1,793   160     +9.5 ps    +93.2 ps    1
F      E, with the tree's skew bound at 12 ps              1,793   160     +9.5 ps    +93.2 ps    1
=====  ==================================================  ======  ======  =========  ==========  ==========

Trial A left ten endpoints under +8 ps, so placement estimates on the global routes under-repair. In trial B the second repair, on the platform's values, added 878 cells for 122 endpoints that lay between +0.6 and +10 ps. Trial D lost 38 ps of setup at SS and put five banks under the lead band. In trial F the tree builder reached 12.2 ps of skew by its own estimate with either bound, and built the same tree. Trial E goes into the closing build of this attempt (``signoff-6``).

Where the cells of trial E go
-----------------------------

Each hold cell's output was followed to the first cell that is not a hold cell:

=================================================================  =====
Register or macro that the hold cells serve                        cells
=================================================================  =====
source port registers, ``g_source[*].u_summarizer.port_record``    718
stage 2 payload, ``g_source[*].u_summarizer.detail_payload``       399
detailed allocator payload, ``u_detail_alloc.alloc_payload``       174
SRAM macro inputs                                                  160
timestamp port registers                                           80
summary allocator payload, ``u_summary_alloc.alloc_payload``       43
others                                                             219
=================================================================  =====

- The source port registers capture the source ports directly. Their hold side is -15 ps from the reference register at the slice's mean arrival (TAMPERE-TCU timing plan, section Slice port budgets), and the port path compares that register's early clock, with the early derate, against the port register's late clock, with no reconvergence credit between them. On ``src_record[8]`` of source 0 at the tree step, the reference clock arrives at 155.7 ps and the port register's at 176.6 ps, so the input needs about 55 ps of delay at FF (its port buffer became a 53 ps delay cell). The means of the 51 gated branches' registers lie within -4.4 to +5.4 ps of the slice's register mean at FF, so moving the gates in the tree would not remove this.
- The stage 2 payload is a plain copy of the stage 1 record. The stage 1 and stage 2 clock gates of a source hang on branches that part at the tree's first level, so about 100 ps of each clock path is not shared, and the 5% derate on it is paid at both ends.

The goal stays missed with 1,793 cells, and the row in ``signoff/pending`` gives this figure and cause.

The SRAM lead of ``g_bank[0].u_summary_bank``
---------------------------------------------

With the cap at SS raised to 42 ps (trial E), seven of the eight banks lead their stage 4 flops by 24 ps or more at FF. The tree step's places for the eighth in the first of its two passes (before setup repair), printed for this run with their leads at FF and SS and the widening of the register spread at SS, best first by the step's score:

=================================  ===========  ========  ========  =========  =====
Net                                Through      FF        SS        widening   score
=================================  ===========  ========  ========  =========  =====
``clknet_leaf_11_core_clk``        ``BUFx6f``   22.5 ps   38.9 ps   0.4 ps     20.3
``clknet_leaf_11_core_clk``        ``BUFx10``   21.4 ps   40.0 ps   0.4 ps     32.2
``clknet_leaf_11_core_clk``        ``BUFx12f``  25.1 ps   47.8 ps   0.9 ps     61.9
``clknet_leaf_11_core_clk``        ``BUFx8``    18.3 ps   34.1 ps   0.2 ps     65.5
``clknet_5_26_0_core_clk``         ``BUFx12f``  16.1 ps   29.7 ps   0.0 ps     89.3
``clknet_5_26_0_core_clk``         directly     17.7 ps   40.8 ps   8.6 ps     105.4
=================================  ===========  ========  ========  =========  =====

No place lies between 22.6 and 25.1 ps at FF, and the one above the band's lower end takes 47.8 ps at SS, where this bank's limit on the final slice is 55.0 ps and the step keeps 42 ps to leave room for the routed tree. The bank ends at 23.3 ps at FF and stays a listed miss.
