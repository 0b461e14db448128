gates-1: clock gates in the slice RTL
=====================================

This run puts the clock gates of release 1.2 into the slice RTL (commit ``7ade234``, with the cell model of the four-state check in ``08f8e3b``) and checks the function before any layout. It covers synthesis, the bench, coverage and mutants at both levels, the four-state check, the proofs and the equivalence of the synthesized slice with its RTL. No layout, gate-level simulation or power analysis was run.

Gates
-----

Every gate is one ``tcu_clock_gate`` with ``scan_en`` as its test enable. The flop counts are those of the synthesized netlist, counted by the gate that drives each flop's clock pin.

==================================  =====  ==========  ===================================================================
Group                               Gates  Flops       Enable
==================================  =====  ==========  ===================================================================
match value, one per source         4      24 each     the word's write strobe, or the synchronized core reset
match mask, one per source          4      24 each     the word's write strobe, or the synchronized core reset
filter words, five per source       20     30 or 24    the word's write strobe, or the synchronized core reset
queue maps, detailed and summary    2      20 each     the word's write strobe, or the synchronized core reset
stage 0, port record                4      88 each     ``src_valid`` and ``run_delay``
stage 1, match record, preselect    4      280 each    ``port_valid`` and ``capture_enable``
stage 2, payload, summary bits      4      112 each    ``match_valid``
stage 4, detailed bank              4      132 each    ``capturing``, or the drain reads the bank's queue
stage 4, summary bank               4      72 each     ``capturing``, or the drain reads the bank's queue
drain data (``drn_data``)           1      128         a drain command is busy
==================================  =====  ==========  ===================================================================

The 51 gates hold 3,672 of the 5,201 flops (70.6%): 808 in configuration, 1,920 in the source stages, 816 in stage 4 and 128 in the drain. The valid flops, the chip and write enables, the stage 3 registers, the counters, the timestamp pipeline, the synchronizers and the ``ring_clk`` domain stay on the free clocks (1,381 ``core_clk`` and 148 ``ring_clk`` flops).

Synthesis
---------

``make tcu_slice-synth NUM_CORES=4``, against the release 1.1 logic (commit ``d8e4c9d``) synthesized the same way.

=============================  =================  =================
Figure                         release 1.1 logic  gated
=============================  =================  =================
cells                          20,567             21,179
registers                      5,201              5,201
ICGx2_ASAP7_75t_L              0                  51
standard-cell area, um2        3,040              3,101
worst slack, synthesis's own   +9.5 ps            +40.1 ps
=============================  =================  =================

Synthesis keeps the 51 instantiated gates and infers none of its own. The cell count rises by 612, where the plan expected it to fall with the enable muxes. The configuration words keep their own reset and write logic, so their hold muxes stay, and the strobe decode and the gates are new. We have not traced the rest of the difference, which is spread over a different choice of AO and OA cells. For reference, release 1.1 placed 26,461 cells (``slice-route-3``).

The synthesized netlist is equivalent to the RTL with ``scan_en`` held at 0 (``prove_equal`` on ``build/tcu_slice/synth/synth.v``, EQUIVALENT, exit 0). The same call on a copy of the netlist with the enable of one match value gate tied low ends INCONCLUSIVE (exit 2) and names that gate's input.

Sign-off items
--------------

``signoff run -j 4 signoff/tcu_slice.toml --only lock,design,bench,coverage,mutants`` and the same for ``signoff/tcu_top.toml``, each with its own ``--out``. Both end SIGNOFF PARTIAL with every item run passed.

=====================  =======================  =======================
Item                   slice                    top
=====================  =======================  =======================
lock, design           pass                     pass
bench                  12 runs pass             12 runs pass
lines                  526 of 526               723 of 723
branches               213 of 217 (98.2%)       311 of 315 (98.7%)
mutants, all           28 of 30                 30 of 30
mutants, control       19 of 20                 20 of 20
=====================  =======================  =======================

In release 1.1 both levels covered every branch. The four branches not reached are the ``else`` arms of the configuration words' write conditions (``tcu_slice_regs.sv`` lines 120, 128, 161 and 200). A word's gate opens only for its write or a reset while ``scan_en`` is low, so its flops never see an edge on which they hold. No coverage exclusion was needed. ``tcu_clock_gate`` is held to toggles and passes without one.

The survivors of the slice draw are these.

- Mutant 6, ``tcu_reset_sync.sv`` line 12, the ring reset synchronizer of the slice stuck released. This is design review row 18, unchanged.
- Mutant 106, ``tcu_slice_drain.sv`` line 246, ``drn_last`` loses its reset. This is design review row 19, unchanged.
- Mutant 7, ``tcu_clock_gate.sv`` line 9, the clock at the cell of ``u_regs.g_match[1].u_mask_gate`` inverted. The word loads half a cycle early, at the falling edge of its write cycle, which nothing reads (design review row 36).

The mutant runs simulate a copy of the RTL that synthesis reads, without its assertions. A gate held open is therefore not caught there but replaced by the sign-off command's own rules: top mutant 22 (``bank_enable[1]`` of slice 0's summary allocator stuck at 1) was set aside as changing only a RAM's idle pins, and top mutant 90 (the reset term of a filter word's enable stuck open) was proved equivalent.

Assertions
----------

Each gate has an assertion beside it that states when its enable must be low. The bank, drain and configuration gates also have one for when it must be high. Each kind was seen failing once in the bench, built from a copy of the RTL with one change and run on the given test.

==================================================================  ==================  ===================================
Change                                                              Run                 Assertion that failed
==================================================================  ==================  ===================================
stage 0 enable tied to 1                                            ``+test=workload``  ``tcu_summarizer.sv`` line 54
stage 1 enable without ``capture_enable``                           ``+test=trigger``   ``tcu_summarizer.sv`` line 106
stage 2 enable tied to 1                                            ``+test=workload``  ``tcu_summarizer.sv`` line 146
match value enable tied to 1                                        ``+test=workload``  ``tcu_slice_regs.sv`` line 113
filter word enable without the reset term                           ``+test=workload``  ``tcu_slice_regs.sv`` line 152
bank enable tied to 1                                               ``+test=workload``  ``tcu_queue_alloc.sv`` line 339
bank enable from ``capturing`` alone                                ``+test=drain``     ``tcu_queue_alloc.sv`` line 340
drain data enable tied to 1                                         ``+test=workload``  ``tcu_slice_drain.sv`` line 242
==================================================================  ==================  ===================================

The four-state check first failed on the configuration words' assertions at the edge that releases the reset. A ``disable iff (!rst_n)`` reads the reset as it is after that edge, while the enable is sampled before it. Those assertions now sample the reset with the enable and have no ``disable iff``.

Other checks
------------

- ``make xcheck``: XCHECK PASS, 992 beats and 5 ring frames with every control output known. Without the gate's model in the bench-side list the simulator stops on the missing cell.
- ``make proofs``: all seven tasks end as listed. No proof binds into a module that this run changed.

Open and unchecked
------------------

- The gate-level runs (sign-off's ``gatesim``) and the equivalence of a placed netlist need the new layout.
- The power figures of the capture and idle windows are not measured.
- ``eco/exclude_filter.patch`` no longer applies: two hunks fail in each of ``tcu_slice_regs.sv`` and ``tcu_summarizer.sv``. ``make eco-sources``, and with it the ECO bench runs and ``xcheck-eco`` of ``make test``, fail until the patch follows the gated RTL.
- The stage 0 enable comes from the ``src_valid`` pin through one AND gate, so the source input budget now also ends at a gate's enable, which is checked against that gate's earlier clock. It has not been timed.
- The region report takes every gate of an allocator as channel A, because its bank pattern matches only register names. The gates of banks 2 and 3 belong beside their banks in channel B.
- The simulator of the bench warns that the per-word and per-bank registers are driven from blocks with different clocks (MULTIDRIVEN). All runs pass with these warnings.
