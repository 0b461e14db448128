mutants-2: directed runs for the surviving mutants, and the drain FIFO assertion
================================================================================

The mutant runs of ``slice-route-1`` left five survivors at each level. This record covers the directed runs written for them from TAMPERE-TCU interface, the proofs for those that remain, and the drain FIFO index assertion. The figures come from ``signoff run signoff/tcu_slice.toml --only lock,design,bench,coverage,mutants`` and the same for ``tcu_top``, on commit 947458b.

New runs
--------

Sign-off allows twelve bench runs and eleven were listed, so the four new tests share one entry, ``+test=gaps,window,acknowledge,drain_reset +seed=1``, and run in that order.

============  ==================================================================================================
Test          What it checks
============  ==================================================================================================
gaps          a frame with one idle cycle before each of bytes 1 to 19 gets the answer of the whole frame, and the idle cycle is forwarded in place (section Frames)
window        for each slice, a QMAP_DET write that removes the only source with traffic, with the trigger stepped across the end of the refusal window; every record up to T+3 is written and the map reads back as the status says
acknowledge   for every node, the acknowledge lands at every half ring cycle from byte 14 to 19 and on back-to-back frames; each read answers OK with its value, or NO_RESPONSE with zero data
drain_reset   a core reset at each cycle of one drain command drops ``axis_tvalid`` at once, and STATUS reads IDLE after it
============  ==================================================================================================

The agent now also requires zero read data on every answer that is not OK, in every run. The interface specification did not say how a node treats an idle cycle inside a frame, and it now does.

Results
-------

=====================  ==============  ==============
Mutants killed         before          after
=====================  ==============  ==============
slice, all             28 of 30        29 of 30
slice, control logic   17 of 20        19 of 20
top, all               28 of 30        30 of 30
top, control logic     17 of 20        18 of 20
=====================  ==============  ==============

Coverage stays at 100% of lines and branches at both levels. The new entry adds about 1 s to each bench.

Survivors
---------

Four survivors remain, two in each level's draw. None can change a port under the specification's rules, as follows. The logic that they touch is listed in TAMPERE-TCU design review, rows 18 to 21.

- Slice mutant 6 removes the action of the slice's ring reset synchronizer (``tcu_reset_sync``). What a node sends during a ring reset goes into the top's hop registers, which are held in reset themselves, and the next frame reloads the node's position, selection and result before any of them reaches an output. The request that it keeps decides only whether an access in flight completes, which section Resets leaves open.
- Slice mutant 104 takes the reset off ``drn_last`` in ``tcu_slice_drain``. The data tag still resets, so ``drn_last`` is low from the second reset edge on, and the top uses its copy only together with ``rx_valid`` and ``command_open``, both held low through a reset of at least 8 ring cycles.
- Top mutant 98 changes a byte position test in ``tcu_ring_node`` that can only differ on an idle cycle at bytes 3 to 6. With legal frames and any ring reset no such cycle exists, proved with ``tests/proofs/ring_node_gap/p.sby`` (task ``good``, PDR, passes). Task ``bad`` allows idle cycles inside frames and fails at step 5, which shows that the harness can fail.
- Top mutant 110 changes a condition in ``tcu_capture_ctrl`` that is reached only when ``drain_done`` rises outside DRAINING. ``tests/proofs/drain_done/inv.sby`` proves that ``drain_done`` implies DRAINING in every state reachable after reset (PDR, passes), and ``inv_bad.sby`` fails at once on a false property.

A port checker bound into the slice kills mutants 6 and 104, but sign-off's design check refuses a bench that reaches inside the design, so it was not kept.

Drain FIFO index
----------------

Synthesis warns that the drain engine's FIFO index could pass its 11 entries. The drain engine now asserts that both pointers stay below 11 and the count at 11 or less, and the assertion is live in every bench run, the drain and workload runs included. Forcing the read pointer to 12 for one cycle in the drain run stops the simulation::

  [14867000] %Error: tcu_drain_engine.sv:270: Assertion failed in tcu_tb.dut.u_drain_engine: 'assert' failed.

The proof of mutant 110 leaves this assertion out, because its slices are free inputs that may break the credit protocol.

Weakness found
--------------

A probe found that an access answered NO_RESPONSE can still take effect. With ``core_clk`` stopped for 600 ns, two back-to-back writes to one slice node both answer NO_RESPONSE, and afterwards the register holds the second write's data while the first never took effect. Every passing frame rewrites the node's field registers, and the ``core_clk`` side copies them only when it starts. At the rated clocks the copy comes long before the next frame, so the case needs a stopped or much slower ``core_clk``. It is listed as open in TAMPERE-TCU design review, row 22, and the probe is not in the bench, because it fails.

The start end of the refusal window was not tested: a START and a slice write are separate 20-byte frames on one ring, so at the rated clocks no slice write can execute near a capture start.
