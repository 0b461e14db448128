signoff-6: the closing run of release 1.3 with estimates that foretell extraction
==================================================================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``2dcee7c`` with an empty build folder, beside the locked limits and the locked bench. It built the frozen, the exclude filter ECO's and the metal ECO's databases of both levels, ran the whole sign-off run of all six configurations (each slice before its top, the three pairs side by side, seven threads each), the own checks on all three pairs, the stand-in for the metal top's frozen check and the four-state check on the frozen and both patched RTLs. It took 58 minutes. ``runs/signoff.csv`` holds the figures that it recorded, in place of those of ``signoff-5``.

It differs from ``signoff-5`` in two flow settings of the slice (run ``hold-1``): the repair on the global routes reads the kit's extraction rules, so that its estimates foretell the final extraction, and the tree step may give an SRAM's clock lead up to 42 ps at SS in place of 40 ps. The RTL, the constraints, the spare list and the two ECOs' patches are those of ``signoff-5``. The committed touched-cell goal of the exclude filter ECO (738, 3% of 24,620 function cells) was made on a development build equal to this one, and the closing build derives the same.

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN tcu_top-metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

``lock`` passed in all six. ``tcu_top-metal``'s frozen check stops with ``error run: frozen.start is the final layout itself``, as in ``signoff-5``: the metal top's final DEF equals the exclude filter ECO top's byte for byte. Starting it from that top's .odb instead stops with ``incompatible database schema revision 0.139 > 0.129``. The row ``tcu_top-metal:frozen`` in ``signoff/pending`` lists it as a fault of the command, and ``make check-top-metal-frozen`` stands in::

  start build/tcu_top-eco/final/final.def: 41117 cells, 11113 nets
  final build/tcu_top-metal/final/final.def: 41117 cells, 11113 nets
  pass cells_added 0
  pass cells_removed 0
  pass cells_resized 0
  pass cells_moved 0
  pass nets_rerouted 0
  pass supply_nets_changed 0

Own checks
----------

=======================  =================================  =================================  =================================
Own check                Frozen                             Exclude filter ECO                 Metal ECO
=======================  =================================  =================================  =================================
``check-scan-slice``     pass                               pass                               pass
``check-scan-top``       pass                               pass                               pass
``check-vt``             pass, SLVT 0.7% of 109,237 cells   pass, 0.7% of 110,981              pass, 0.7%
``check-clock``          pass                               pass                               pass
``check-lead``           FAIL, 1 bank at 23.3 ps at FF      FAIL, 1 bank at 23.2 ps            FAIL, the same
``check-flat-timing``    pass                               pass                               pass
``check-budgets``        pass, 0 misses in 36 groups        pass                               pass
``check-channel``        pass, 3.504 um                     pass                               pass
``check-ir``             pass, 0.42% + 1.28% = 1.70%        pass, 1.72%                        pass, 1.72%
``check-bump``           pass                               pass                               pass
``check-floorplan``      pass, 53.24% with the spares       pass                               pass
``check-spare-links``    pass, worst +11.4 ps (slice)       pass, +11.2 ps                     pass
``metal-trial``          pass, 23 spares needed             pass, 21 needed                    pass, 21 needed
=======================  =================================  =================================  =================================

``check-lead`` is a listed miss (``release-1.2:sram_clock_lead``). ``xcheck`` passed on the frozen RTL and on both patched RTLs (992 beats and 5 ring frames with every control output known).

Figures
-------

===============================================  ====================  ====================  ====================  ====================
Figure                                           signoff-5, frozen     frozen                exclude filter ECO    metal ECO
===============================================  ====================  ====================  ====================  ====================
slice setup and hold, sign-off                   +78.1, +9.4 ps        +99.9, +9.1 ps        +82.5, +9.3 ps        +26.2, +9.3 ps
top setup and hold on the slice views            +67.6, +11.2 ps       +73.9, +11.6 ps       +73.9, +11.6 ps       +73.9, +11.6 ps
flat setup SS, hold FF func and shift            +69.4, +9.3, +9.3 ps  +58.8, +9.5, +9.5 ps  +58.8, +9.3, +9.3 ps  +14.2, +9.3, +9.3 ps
flat clock gating checks, setup SS, hold FF      +174.4, +50.7 ps      +126.8, +47.9 ps      +112.9, +48.8 ps      +112.8, +48.6 ps
flat ``core_clk`` insertion SS, skew SS and FF   458.3, 64.5, 38.8     410.3, 64.4, 46.7     410.6, 64.7, 46.9     410.7, 64.6, 46.9
slice insertion and skew at SS, flow report      296.9, 56.4 ps        294.1, 55.2 ps        294.4, 55.4 ps        the same
clock gate slew, flat, SS and FF                 47.5, 31.6 ps         47.0, 31.5 ps         47.4, 31.7 ps         the same
SRAM lead at FF, flow report                     22.7 to 32.3 ps       23.3 to 33.3 ps       23.2 to 33.3 ps       the same
SRAM lead at SS, flow report                     37.4 to 50.0 ps       38.0 to 51.3 ps       37.8 to 51.3 ps       the same
hold-repair cells a slice, at macro inputs       2,070, 213            1,793, 160            1,802, 160            the same
static IR drop, slice and top                    0.42%, 1.28%          0.42%, 1.28%          0.44%, 1.28%          0.44%, 1.28%
sign-off power, slice and block                  54.7, 220.6 mW        54.7, 220.6 mW        54.9, 221.2 mW        54.9, 221.2 mW
slice function cells and spares                  24,874, 396           24,620, 396           25,056, 396           the same, 21 used
top function cells and spares                    9,054, 144            9,029, 144            the same              the same
block function cells and spares                  108,550, 1,728        107,509, 1,728        109,253, 1,728        the same
ECO touched cells, limit                         457 of 746                                  440 of 738
metal ECO cells added, removed, resized, moved                                                                     0, 0, 0, 0
metal ECO nets rerouted against the edit                                                                           54 of 54
===============================================  ====================  ====================  ====================  ====================

The sign-off figures come from each run's ``report.json``, the flat ones from ``check-flat-timing`` and ``check-clock``, the lead and hold-cell figures from the flow's clock report of each final slice. Sign-off's gate-level check ran every bench run, the exclude runs on both ECO configurations and ``drop_status`` and ``drop_saturated`` on the metal one, on the synthesized and the final netlists. Its equivalence proved each final netlist equal to its synthesized netlist, and the metal slice's to the synthesis of the RTL with both patches. Mutants: 28 of 30 and 19 of 20 in control logic at each slice, 30 of 30 and 20 of 20 at each top, with the survivors of release 1.2. DRC ran on a sample of each die's windows, as sign-off draws them. Figures that involve an SRAM rest on its typical-only view and are estimates.

The metal ECO
-------------

It used 21 spares (10 NAND2, 6 NOR2, 2 INV, 1 AOI21, 1 XOR2 and 1 spare scan flop), the trial's count on the exclude filter ECO's slice. One frozen cell has a changed pin (``u_regs.response_data[1]/D``, from ``eco_response_d_1_out`` to ``metal_read_data_new``), and only the edit's 54 nets were routed again. Every one of the slice's 5,331 clock sinks lies within 0.46 ps of the exclude filter ECO's at SS and FF. Through the new cells, setup at SS is +14.2 ps at the worst (read data bit 1 through ``spare_g12_xor2_0``) and hold at FF +28.8 ps. The frozen read path that the XOR2 joins has 39 ps less in hand than in ``signoff-5`` (+53.2 ps there through the same spare): its cells came out slower in this build, an ``AO331x2`` in RVT and an ``OR5x1`` in LVT where ``signoff-5`` had them in LVT and SLVT, while the slice's setup as a whole met with more room. Sign-off reads that path at +26.2 ps, and it is the metal slice's worst.

Setup paths read
----------------

- Frozen slice: ``u_detail_alloc.alloc_select`` to ``g_detail_bank.bank_word[160]``, +93.2 ps at SS in the flow report and +99.9 ps at sign-off. The bank select fans out to about 80 loads through four RVT buffers with slews of 93 to 136 ps. In ``signoff-5`` the worst was the detailed drop counter ``u_detail_alloc.drop_count[46]``, +69.4 ps.
- Flat, frozen: the top's reset synchronizer to the output ``axis_tvalid``, +58.8 ps, a top path against its output budget.
- Flat and slice, metal ECO: the read data path above.

What stays open: the frozen check of ``tcu_top-metal`` (a fault of the command), the hold-repair cells (1,793 against 1,600) and the lead of one bank at FF (23.3 ps against 24 ps), all in ``signoff/pending``.
