metal-bench-1: the drop status patch on its sources
====================================================

This run checks the drop status change (slice STATUS bit 1) on the sources alone, before any metal edit. The frozen ``rtl/``, ``tb/`` and ``doc/`` were copied to ``build/eco-metal/src``, and ``eco/exclude_filter.patch`` and then ``eco/drop_status.patch`` were applied without fuzz (``make metal-sources``). The layout items of ``tcu_slice-metal`` and ``tcu_top-metal`` need the metal ECO's databases, which do not exist yet, and were not run.

The change
----------

The slice register file gains one register, ``drop_status``, on the ungated ``core_clk``. The core reset and ``capture_start`` (the accepted START as the slice sees it, ``run_port & ~run_delay``) clear it, and otherwise it is set when bit 0 of any of the eight drop counters is one and holds. A counter leaves zero only at a loss that counts, and its first counted loss makes bit 0 one, while the counters and the flag are cleared at the same edges. The flag therefore rises at the edge after the slice's first loss since the start, and a saturated counter had its first loss long before. A STATUS read returns the flag in bit 1 beside ``capturing`` in bit 0. The interface note of the patched sources states the edges in its new section ECO changes: a loss of a record sampled at edge E counts at E+3 and sets the bit at E+4, so a read at E+4 returns 0 and one at E+5 returns 1, and a START at S clears it at S+3, so a read at S+3 returns the old value and one at S+4 returns 0.

The model keeps bit 1 of each slice as a list of changes by edge, from the same rules. The agent judges it in every slice STATUS read whose access window fixes it, and leaves it open where a START window or a record that waits on a CONTROL write could still change it. Two tests join the last bench run, after the exclude tests:

- ``drop_status``: reads held to execute at E+3, E+4 and E+5 after a detailed loss (two sources of slice 0 share a queue) and at E+4 and E+5 after a summary loss (two sources of slice 1), and the detailed counter at E+3 and E+4. Then captures with every source valid, in which slices 0 and 1 lose messages, slice 2 loses none and slice 3's two sources share a summary queue while its exclude filter takes every record of one of them, so that the bit stays 0 there until the filter is turned off. A START held to execute at S with reads at S+3 and S+4, with no record behind it. A core reset alone, and the first access after it, launched at the first ring edge after the release.
- ``drop_saturated``: slice 2 sends all four sources to one queue of each buffer for 88,000 cycles, until all eight counters read 0xFFFF, and the bit still reads 1.

The held accesses use the exclude tests' hold of ``core_clk``, which executes an access 4 edges after the hold in this bench.

Results
-------

``make metal-bench-slice metal-bench-top NUM_CORES=3`` (``signoff run -j 3 signoff/tcu_slice-metal.toml --only lock,design,bench,coverage,mutants``, and the same for the top) ran at commit ``4925986``. The next commit changed one sentence of the patch's interface note and nothing that the bench reads.

==========================  ===============================  ===============================  ==========================
Item                        ``tcu_slice-metal``              ``tcu_top-metal``                ``eco-3``, slice and top
==========================  ===============================  ===============================  ==========================
lock, design, bench         PASS, 16 of 16 bench items       PASS, 16 of 16 bench items       PASS
lines                       557 of 557                       757 of 757                       545 and 745
branches                    228 of 228                       327 of 327                       224 and 323
mutants, all                28 of 30 (1 equivalent,          30 of 30 (1 equivalent,          28 and 30 of 30
                            1 set aside)                     1 set aside)
mutants, control            19 of 20 (2 equivalent)          20 of 20 (2 equivalent)          19 and 20 of 20
bench time, all runs        22.4 s                           20.2 s
verdict                     SIGNOFF PARTIAL, 5 passed        SIGNOFF PARTIAL, 5 passed
==========================  ===============================  ===============================  ==========================

The last run, which holds the exclude and drop status tests, took 7.8 s of the slice's 22.4 s. The slice's three survivors are those of ``eco-3``: the ring reset synchronizer stuck released (design review row 18), the inverted clock of a configuration word's gate (row 36) and ``drn_last`` without its reset (row 19). The default draw took no mutant of the new logic at either level.

A second draw of the slice (``--only mutants --seed 2``) gave 28 of 30 (3 equivalent, 1 set aside) and 20 of 20 in control logic (1 set aside). It took one mutant of the new logic, bit 0 of source 2's summary counter stuck at 1 in ``drop_seen``, which ``test=resets,seed=1`` caught. Its two survivors lie in frozen logic and were among those of ``eco-3``'s extra draws: ``u_core_reset_sync.first_stage`` stuck at 1, and bit 0 of the start value of ``since_written`` inverted.

The four-state check on the twice-patched RTL (``make xcheck-metal``) passed: ``XCHECK PASS: 992 beats and 5 ring frames with every control output known``.

The new logic was also changed by hand in a copy of the patched RTL, one change a run of ``drop_status`` and ``drop_saturated`` in the simulator. Each change below failed the run, except the last:

====================================================================  =================================================
Change                                                                First failure
====================================================================  =================================================
no reset of ``drop_status``                                           STATUS 0x2 after the core reset, 0 expected
no clear by ``capture_start``                                         STATUS 0x3 at E+4 after a loss at E
detailed counters only                                                STATUS 0x1 at E+5 after a summary loss
summary counters only                                                 STATUS 0x1 at E+5 after a detailed loss
bit 1 read one edge early (``drop_status | drop_seen``)               STATUS 0x3 at E+4
bit 1 read one edge late                                              STATUS 0x1 at E+5
no set while summary counter 3 holds 0xFFFF                           passes: the bit was set at its first loss
====================================================================  =================================================

The last change cannot be seen at the ports, because a saturated counter had its first loss while the bit was clear and the bit holds from then to the next clear. This is why the saturation case needs no logic of its own.

On the exclude filter ECO's RTL
-------------------------------

``make metal-bench-old NUM_CORES=3`` runs the design and bench checks with the patched bench, model and note and the RTL of ``build/eco/src``. It passed, since the bench failed as ``tests/cases/metal_bench_old.expect`` requires::

    FAIL  bench        13 of 16 items passed, 55 s
            fail run/test=drain,seed=1: BENCH FAIL 16885.250 ns frame 52 (node 3 op 0x01 addr 0x01 data 0x4b79bdee): slice STATUS 0x00000000, drop status 1 expected
            fail run/test=drain,seed=2: BENCH FAIL 16805.250 ns frame 52 (node 3 op 0x01 addr 0x01 data 0xf479fd4b): slice STATUS 0x00000000, drop status 1 expected
            fail run/test=gaps,window,acknowledge,drain_reset,ring_fields,exclude,exclude_pending,drop_status,drop_satura: BENCH FAIL 664609.518 ns frame 2320 (node 1 op 0x01 addr 0x01 data 0xf4e5e826) at edge E+5 after a loss at E: status 1 data 0x00000001, expected OK and 0x00000003

The last run stopped at the bench's limit of 20 errors, all in ``drop_status``, among them::

    BENCH FAIL 668325.250 ns frame 2330 (node 1 op 0x01 addr 0x01 data 0x1012ab0d): slice STATUS 0x00000000, drop status 1 expected
    BENCH FAIL 697340.105 ns frame 2470 (node 1 op 0x01 addr 0x01 data 0x78a8ad56) at edge S+3 after a START at S: status 1 data 0x00000001, expected OK and 0x00000003

so ``drop_saturated`` did not run there. Run alone in the simulator on the same RTL it failed with three errors, the first ``slice STATUS 0x00000001, drop status 1 expected``. The two ``drain`` runs of the locked bench fail too, because they read a slice's STATUS after a capture with shared queues and the model now expects bit 1. The earlier tests of the last run pass on that RTL.

Registers that the change joins
-------------------------------

A synthesis of the twice-patched RTL with ``tools/synth.tcl`` (20,301 cells, 5,280 registers against the frozen 5,201) gives these names, which a synthesis of the frozen RTL gives as well except the new register:

.. csv-table::
   :header: "Register", "Role"

   ``u_regs.drop_status$_SDFFE_PP0P_``, "the new flag, new in the patched RTL"
   "``u_detail_alloc.drop_count[0]``, ``[16]``, ``[32]``, ``[48]``", "bit 0 of DROP_DET of sources 0 to 3"
   "``u_summary_alloc.drop_count[0]``, ``[16]``, ``[32]``, ``[48]``", "bit 0 of DROP_SUM of sources 0 to 3"
   "``run_port$_SDFF_PP0_``, ``run_delay$_SDFF_PP0_``", "``capture_start`` is ``run_port & ~run_delay``"
   ``u_core_reset_sync.second_stage$_DFF_PN0_``, "the core reset, through the OR with ``test_mode``"
   ``u_regs.response_data[1]$_DFFE_PP_``, "read data bit 1, loaded while ``u_ring_node.reg_req`` is high"
   "``u_ring_node.reg_addr[7:0]``, ``u_ring_node.reg_write``", "the STATUS decode and the write case of the read data"

The counter bits carry the suffix ``$_SDFFE_PP0P_``. All of these registers exist in the frozen slice, so the edit can find them in the exclude filter ECO's database by name.

Configurations
--------------

``eco/metal_configs.py --nets 32`` wrote the four files. ``signoff validate`` passed on ``signoff/tcu_slice-metal.toml`` and ``signoff/tcu_top-metal.toml``. It reads configurations and limits files only and refused both JSON design files as TOML, which the design check of the runs above read instead. The slice's goal holds nets_rerouted between 32 and 32, an estimate until the metal edit writes ``build/tcu_slice-metal/reports/changed_nets.txt``, from which ``make metal-configs`` counts it.

What was not run
----------------

- Every layout item of both configurations (gatesim, equiv, frozen, routing, timing, goals and the rest), and the own checks on the metal pair.
- Gate-level runs of the new tests.
