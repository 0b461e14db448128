eco-3: the exclude filter ECO on the gated frozen slice of release 1.2
======================================================================

This run makes the exclude filter ECO on the frozen slice of release 1.2, which has 51 clock gates, with ``make eco-configs tcu_slice-eco tcu_top-eco NUM_CORES=4``. It ran on copies of the frozen slice and top of the release 1.2 build. That build ran with another thread count, which is part of every layout stage's stamp, so the frozen targets were held with ``make -o``. The frozen RTL, constraints and flow scripts stay as they are.

What changed against eco-2
--------------------------

- The patch follows the gated RTL. The EXCL_VALUE and EXCL_MASK words and each source's two decision flops (``match_excluded``, ``message_excluded``) stand in ``always_ff`` blocks of their own on the ungated ``core_clk``, with the reset and write enable of release 1.1's patch. The decision still travels with the valid, one flop a stage, so the summary gate acts on the same record as before. The bench and document hunks are unchanged.
- In the gated slice the registers around the context bits sit behind their source's stage gates, and a new register may take only an ungated leaf (design review row 33). The leaf search stops at every clock gate and at nets that feed gates alone. The exclude words go beside the ungated ``core_clk`` register nearest to their context bit's port register, and a new register that still lies more than 10 um from every sink of its leaf moves beside that leaf with its next-state gate, so that the long wire is a data wire.
- A frozen leaf that three or more new registers chose no longer clocks them itself. It gets a sibling, a BUFx4 on its driver's input net beside that driver, which takes at most six of them. On an earlier build of the frozen slice, an edit that hung up to six new registers on frozen leaves took the frozen scan paths into those leaves below the frozen slice's hold at FF, because each new sink makes its leaf a little later.
- The gates that join frozen data (the read data OR ahead of each response bit and the refusal gate) stand beside the frozen register. Left to settle between their pins, they followed the moved exclude registers and lengthened the frozen read path.
- The register set check holds the clock gates as well as the registers. Each summary pin of a source gets the gate, one gate for each net that holds such pins, and the search passes a buffer that feeds both allocators. In this frozen slice each source has one such pin. The scan trace passes the clock inverters (CKINVDC) that repair put on data.
- The bad case of the clock query moves the first new ``core_clk`` register onto a gated leaf, with the clock nets' ``dont_touch`` lifted for the move. Before, it took a ``ring_clk`` register and the database refused the move.
- The [frozen] exceptions and the 3% goal come from the new frozen netlist: the two cells that held response data bits 31 and 30 at zero (``_22381_``, ``_22382_``), and 746 of 24,874 cells.

Results
-------

=================================================  =================  =======================================
Figure                                             frozen             ECO
=================================================  =================  =======================================
setup at SS, flow report, extracted                +109.0 ps          +109.0 ps
setup at SS before any threshold swap                                 +109.0 ps, no swap
setup at SS through new cells                                         +123.8 ps (``eco_response_d_4``)
hold at FF, flow report, extracted                 +9.0 ps            +9.4 ps
hold at FF through new cells                                          +16.0 ps
touched cells (added, removed, resized, moved)                        401 (399, 2, 0, 0) of 746
of them sibling clock buffers                                         14
fill cells removed and added, not counted                             576, 595
``core_clk`` register skew and latest sink, SS     26.6, 304.8 ps     26.1, 305.2 ps
router markers after the route                                        0
top's own cells touched with the ECO slice                            0 of 9,080
top on the ECO slice's views, setup SS, hold FF                       +76.0 ps, +13.6 ps
=================================================  =================  =======================================

The 399 added cells are 325 of the logic (78 of them registers), 39 taps on frozen nets with far new loads, the 14 siblings, 15 buffers from repair of the new nets and 6 hold buffers. Of the new registers, 21 were moved to their leaf. The figures come from ``build/tcu_slice-eco/reports`` (``touched_cells.rpt``, ``timing_round.txt``), the flow's final timing reports of the ECO and the frozen slice, and their clock reports. The two lines through new cells come from a timing session of our own on the final database and its SPEF.

The worst setup path is frozen (``since_written[1]`` of the summary allocator) and keeps its slack. The worst hold path is also frozen, the scan path into ``u_regs.response_data[22]``, which moved from +8.99 to +9.38 ps with the changed parent nets of the tree.

Clock query
-----------

The query on the edit finds each of the 78 new registers clocked from its own port through buffers alone (``new registers 78, misses 0``). On the bad case it reports the moved register and fails, as it must::

    MISS u_regs.exclude_value\[8\]$_SDFFE_PP0P_ is clocked through the clock gate g_source\[0\].u_summarizer.u_stage0_gate.u_cell
    new registers 78, misses 1

The ECO floorplan check (``make check-floorplan`` with the settings of ``check-all-eco``) passes on the ECO's final layout: 52.52% starting utilization, the channels and the main region as frozen, and five chains of one clock each (1,291, 1,301, 1,272, 1,263 and 148 flops).

Bench on the patched sources
----------------------------

``make eco-bench-slice eco-bench-top NUM_CORES=4`` and ``make xcheck-eco NUM_CORES=4``:

====================  =======================================  =======================================
Item                  ``tcu_slice-eco``                        ``tcu_top-eco``
====================  =======================================  =======================================
lock, design, bench   pass                                     pass
lines                 545 of 545                               745 of 745
branches              224 of 224                               323 of 323
mutants, all          28 of 30 (1 equivalent, 1 set aside)     30 of 30 (1 equivalent, 1 set aside)
mutants, control      19 of 20 (2 equivalent)                  20 of 20 (2 equivalent)
four-state check      pass, the top with its four slices
====================  =======================================  =======================================

The slice's survivors are those of ``gates-1`` on the frozen RTL: the ring reset synchronizer stuck released (row 18), ``drn_last`` without its reset (row 19) and the inverted clock of a configuration word's gate (row 36). No mutant of the patched logic survived. The draws took four mutants of the patched logic at the top (the compare stuck at 0 twice, ``port_excluded`` stuck at 1, ``message_excluded`` stuck at 0) and one at the slice (``message_excluded`` stuck at 0), and the bench caught each.

Two more draws of the slice for a review (``--only mutants --seed 2`` and ``--seed 3``) took four mutants of the patched logic, and the bench caught them too. Their survivors all lie in frozen logic and are not argued here: ``u_core_reset_sync.first_stage`` stuck at 1, bit 0 of the start value of ``since_written`` inverted, ``test_mode`` stuck at 0 at the output of the core reset synchronizer, and ``u_drain.accept`` stuck at 1.

The bench run ``exclude`` already writes both words in every slice with capture stopped and the sources idle, reads them back, and in each directed capture writes them again, captures and checks the queues and deltas that they give. A copy of the patched RTL whose exclude words took source 1's stage 1 gate clock failed that run at its first read-back (``read 0x00000000, expected 0x0a31df5c``), so the bench part of the patch needed no new case.

Sign-off items on the ECO database
----------------------------------

``signoff run -j 4 signoff/tcu_slice-eco.toml --only gatesim,equiv,frozen`` gave PASS on all three. Gate-level simulation ran the twelve bench runs, ``exclude`` and ``exclude_pending`` among them, on the synthesized and the final netlists from four start states each. Equivalence proved all 140 outputs and the next states, clocks and resets of all 5,279 registers equal to the synthesized netlist of the patched RTL, with ``scan_en`` at 0. The frozen check found no change of outline, pins, pin order or placement beyond the two listed cells. A second run with ``--only size,structure,placement,macros,routing,clocks,crossings`` passed all seven. Its clock items find every clock pin on a tree, the worst ``core_clk`` port register skew at 9.2 ps against 47.2 ps at SS and the worst clock slew at 37.9 ps against 60 ps at TT.

What was not run
----------------

- The whole sign-off of ``tcu_slice-eco`` and ``tcu_top-eco``. Of the slice's items on its database only the ten above ran, and of the top's none. Sign-off timing, DRC, LVS, IR drop, power and the goals were not run, nor the release runs and ``make check-all-eco`` apart from its floorplan check.
- The ECO's power. The exclude words and decision flops clock in every cycle, 72 flops of the slice's 5,129.
- ``make eco-room``.
