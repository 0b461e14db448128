mutants-3: the frozen-logic survivors of two more draws on the patched sources
==============================================================================

``eco-3`` drew the slice's mutants twice more on the patched sources of release 1.2 and named four survivors in frozen logic without arguing them. This run repeats both draws on the same patched sources (``make eco-sources`` output of the release 1.2 build, commit ``2af57d5``), so that each survivor's change can be read in full::

    signoff run -j 2 signoff/tcu_slice-eco.toml --only mutants --seed 2 --out build/mutants/tcu_slice-eco-seed2
    signoff run -j 2 signoff/tcu_slice-eco.toml --only mutants --seed 3 --out build/mutants/tcu_slice-eco-seed3

They took 20 and 8 minutes on three cores.

==========  =====================================  =====================================
Draw        all                                    control
==========  =====================================  =====================================
seed 2      28 of 30 (3 equivalent, 1 set aside)   20 of 20 (1 set aside)
seed 3      29 of 30 (2 equivalent)                19 of 20
==========  =====================================  =====================================

Five mutants fell on lines that the patch changes (the EXCL_VALUE write, the exclude compare, both address decodes and the configuration hit), and the bench caught each. The four survivors are those of ``eco-3``, in files that the patch leaves as frozen::

    survivor 8 (all, seed 2): tcu_reset_sync.sv:12: u_core_reset_sync.first_stage stuck at 1
    survivor 19 (all, seed 2): tcu_queue_alloc.sv:194: bit 0 of a constant inverted in 'since_written[s] <= '1;',
        in the logic of u_summary_alloc.g_delta.since_written (Yosys's $mux, pin B, bit 0 of 16)
    survivor 0 (all, seed 3): tcu_reset_sync.sv:23: u_core_reset_sync.test_mode stuck at 0 in 'test_mode | second_stage',
        in the logic of u_ring_reset_sync.rst_n_sync
    survivor 106 (control, seed 3): tcu_slice_drain.sv:179: u_drain.accept stuck at 1 as the condition of 'if (accept) begin',
        in the logic of u_drain.queue

``eco-3`` described the third as the output of the core reset synchronizer. The change is to the shared ``test_mode`` net inside the ring reset synchronizer's output, so the slice's ring domain loses the release that ``test_mode`` holds. The second is the value that an accepted START loads, not the reset value. The fourth reloads only the drain's ``queue`` register at every edge.

Each is argued from the RTL in TAMPERE-TCU design review, rows 37 to 40. Two are equivalent at the block's ports and two are real faults that the locked bench cannot see, which stay open.

Not run
-------

- No test was added. The bench is locked, and the design was not changed.
- The draws of the top, and the frozen sources' draws with these seeds.
