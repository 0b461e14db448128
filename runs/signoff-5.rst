signoff-5: the closing run of release 1.3
=========================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``34a2bf9`` with an empty build folder, beside the locked limits and the locked bench. It built the frozen, the exclude filter ECO's and the metal ECO's databases of both levels, ran the whole sign-off run of all six configurations (each slice before its top, the three pairs side by side, seven threads each), the own checks on all three pairs, the stand-in for the metal top's frozen check and the four-state check on the frozen and both patched RTLs. It took 72 minutes, with a CI run of a second checkout beside it for 16 of them. ``runs/signoff.csv`` holds the figures that it recorded.

Two earlier closing attempts stopped
------------------------------------

The first attempt, on commit ``24c2473``, failed ``equiv`` and ``rtl`` on all three slices with ``1 of 856 macro inputs differ from the synthesised netlist: g_bank[1].u_detail_bank.u_macro/clk``, and the workload failed on the final netlist (``drain beat 513 ... data 01000016c4c4..., expected 01000016c56f...``). The tree step's search for a place to hang each macro's clock walked from the stage 4 flops up through their bank's clock gate, and with the lead now aimed at FF it hung that macro below the gate, so the macro took the gated clock. The walk now drops every net below a clock gate (``fec398e``). The development build had not shown it, since equivalence and the gate-level bench had not been run there.

The second attempt stopped in the top's placement with ``u_slice_1/drn_cmd_buffer is not driven by a register of its own``. The top's synthesis reads the slice's Liberty view, which the tree fix had changed, and with the new netlist timing-driven placement put repair buffers between a spine port register and its inverter, where the script followed at most two cells. It now follows up to five (``34a2bf9``).

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record
  SIGNOFF OPEN tcu_top-metal (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

``lock`` passed in all six. ``tcu_top-metal``'s frozen check stops with ``error run: frozen.start is the final layout itself``: the metal-only ECO leaves the top's layout as the exclude filter ECO's, and the two DEFs are equal byte for byte. The row ``tcu_top-metal:frozen`` in ``signoff/pending`` lists it as a fault of the command, and ``make check-top-metal-frozen`` stands in::

  pass cells_added 0
  pass cells_removed 0
  pass cells_resized 0
  pass cells_moved 0
  pass nets_rerouted 0
  pass supply_nets_changed 0

The ECO's touched-cell goal in the committed configuration was 741, derived on a development build. The closing build derives 746 (3% of 24,874 function cells), and the configuration was made again from it after this run. The ECO touched 457.

Own checks
----------

=======================  =================================  =================================  =================================
Own check                Frozen                             Exclude filter ECO                 Metal ECO
=======================  =================================  =================================  =================================
``check-scan-slice``     pass, 5 chains                     pass                               pass
``check-scan-top``       pass, 24 chains                    pass                               pass
``check-vt``             pass, SLVT 0.7% of 110,278 cells   pass, 0.8% of 112,090              pass, 0.8%
``check-clock``          pass                               pass                               pass
``check-lead``           FAIL, 3 banks under 24 ps at FF    FAIL, the same                     FAIL, the same
``check-flat-timing``    pass                               pass                               pass
``check-budgets``        pass, 0 misses in 36 groups        pass                               pass
``check-channel``        pass, 3.504 um                     pass                               pass
``check-ir``             pass, 0.42% + 1.28% = 1.70%        pass, 1.72%                        pass, 1.72%
``check-bump``           pass                               pass                               pass
``check-floorplan``      pass, 53.24% with the spares       pass                               pass
``check-spare-links``    pass, worst +9.4 ps (slice)        pass                               pass
``metal-trial``          pass, 23 spares needed             pass, 21 needed                    pass
=======================  =================================  =================================  =================================

``check-lead`` is a listed miss (``release-1.2:sram_clock_lead``). ``xcheck`` passed on the frozen RTL and on both patched RTLs (992 beats and 5 ring frames with every control output known).

Figures
-------

===============================================  ====================  ====================  ====================  ====================
Figure                                           1.2 (signoff-4)       frozen                exclude filter ECO    metal ECO
===============================================  ====================  ====================  ====================  ====================
slice setup and hold, sign-off                   +116.5, +8.3 ps       +78.1, +9.4 ps        +75.6, +8.9 ps        +66.3, +8.9 ps
top setup and hold on the slice views            +73.8, +13.0 ps       +67.6, +11.2 ps       +67.6, +11.2 ps       +67.6, +11.2 ps
flat setup SS, hold FF func and shift            +82.8, +9.0 ps        +69.4, +9.3, +9.3 ps  +66.0, +9.3, +9.3 ps  +53.2, +9.3, +9.3 ps
flat clock gating checks, setup SS, hold FF      +198.4, +53.5 ps      +174.4, +50.7 ps      +173.0, +51.5 ps      +173.2, +51.2 ps
flat ``core_clk`` insertion SS, skew SS and FF   431.5, 60.2, 38.1     458.3, 64.5, 38.8     the same              the same
slice insertion and skew at SS, flow report      304.8, 56.4 ps        296.9, 56.4 ps        296.9, 56.4 ps        the same
SRAM lead at FF, flow report                     11.8 to 26.0 ps       22.7 to 32.3 ps       22.7 to 32.3 ps       22.8 to 32.3 ps
hold-repair cells a slice, at macro inputs       2,061, 571            2,070, 213            2,079, 213            the same
static IR drop, slice and top                    0.60%, 1.27%          0.42%, 1.28%          0.44%, 1.28%          0.44%, 1.28%
sign-off power, slice and block                  54.4, 219.3 mW        54.7, 220.6 mW        54.9, 221.2 mW        54.9, 221.2 mW
slice function cells and spares                  24,874, none          24,874, 396           25,327, 396           the same, 21 used
top function cells and spares                    9,076, none           9,054, 144            the same              the same
ECO touched cells, limit                         401 of 746                                  457 of 746
metal ECO cells added, removed, resized, moved                                                                     0, 0, 0, 0
metal ECO nets rerouted against the edit                                                                           54 of 54
===============================================  ====================  ====================  ====================  ====================

Sign-off's gate-level check ran every bench run, the exclude runs on both ECO configurations and ``drop_status`` and ``drop_saturated`` on the metal one, on the synthesized and the final netlists. Its equivalence proved each final netlist equal to its synthesized netlist, and the metal slice's to the synthesis of the RTL with both patches. Mutants: 28 of 30 and 19 of 20 in control logic at each slice, 30 of 30 and 20 of 20 at each top, with the survivors of release 1.2. DRC ran on 36 of the slice's 156 windows and on a sample of the top's, as sign-off draws them. Figures that involve an SRAM rest on its typical-only view and are estimates.

Setup at SS dropped from release 1.2 at the slice (+116.5 to +78.1 ps) and in flat timing. The slice's worst paths still meet with 78 ps to spare, and the metal change's worst path, read data bit 1 through the spares, keeps +66.3 ps. The paths were not read further in this run.

What stays open: the frozen check of ``tcu_top-metal`` (a fault of the command), the hold-repair cells (2,070 against 1,600) and the lead of three banks at FF (22.7 to 23.6 ps against 24 ps), all in ``signoff/pending``.
