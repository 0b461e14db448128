TAMPERE-TCU testbench
=====================

The bench ``tcu_tb`` drives ``tcu_top`` at its ports only and judges every output against a reference model of TAMPERE-TCU interface. It holds the sixteen sources, the trigger, the stream's ``axis_tready``, and the ring master's side of the configuration ring. A ring agent (``tcu_agent``) sends frames, reads every answer off ``ring_out_*`` and judges it, and a model (``tcu_ref_model``) keeps the capture state, the slice registers and the buffers edge by edge, from which each drain's beats are predicted exactly. An AXI4-Stream checker watches the handshake. The same bench serves the slice configurations, which name ``u_slice_0`` of the top as the slice under test.

Runs
----

Each run takes ``+test=NAME`` (a list separated by commas runs in order) and ``+seed=N``, and the sign-off command adds ``+period_ns`` from the design file's ``core_clk``.

===============  ===========================================================================================
Test             Content
===============  ===========================================================================================
``workload``     all sixteen sources at full rate, a trigger, a drain and the counters; prints the slice rate
``queues``       random queue maps, filters and selects, three captures with wrapping queues of 1 to 4 banks
``delta``        summary deltas across the 16-bit saturation, drop counters saturating
``trigger``      STARTs, STOPs and triggers at chosen edges, every state, the capture window's exact ends
``drain``        drains under back-pressure and stalls, frames during a drain, DRAIN at T+8 to T+10
``ring``         every register, every error status, refused writes during capture, a late core side
``resets``       core, ring and both resets during capture and drain, and both in test mode
``handshake``    resets at every offset across a ring to core transfer
``gaps``         frames with an idle ring cycle
``window``       slice writes around the end of the refusal window
``acknowledge``  a held core clock at every ring cycle around the acknowledge
``drain_reset``  a core reset in every cycle of a drain command
``ring_fields``  frames with the core clock stopped, restarted, slow and fast
===============  ===========================================================================================

Clocks
------

The ring clock runs at exactly 10 ns. The core clock takes its period from ``+period_ns``, rounded to whole picoseconds, so 0.8333 runs at 833 ps. Every wait that stands for a ring latency is taken from what the bench has seen (the edge at which a frame answered) or from both periods, and never from a count of core edges that holds at one period. For example, ``trigger`` places its second traffic window and its trigger 20 edges after the START's answer at the earliest, and still checks the stop edge and the captured count exactly.

A CONTROL write executes a fixed number of core edges after its launch for a given phase of the ring edge within the core cycle (the launch phase), and that number may step by one at one phase. The bench measures this step with eight calibration STOPs, and a phased launch then goes at a phase between two calibration phases that give the same edge, so that its execution edge is known. Before each calibration STOP k of 8 the bench stretches one low phase of the core clock so that the STOP launches at phase (k + 0.5)/8, and before each phased launch it stretches one so that the launch falls midway between two neighbouring calibration phases with the same edge. A pair of asynchronous clocks moves in the same way in a system. Without the steps an exact ratio (10 to 1 at 1.000 ns, 12.5 to 1 at 800 ps) puts every STOP at one or two phases, and no launch is ever known.

Each watchdog counts from its test's start. Its time is the test's frame budget at 40 ring cycles a frame (20 for the frame and up to 20 for its answer) plus its budget of core edges at the core period. Each test prints its frames, ring cycles, edges and the share of its watchdog that it used.

The bench is run at 1.000 ns, 943, 909, 834, 833 and 800 ps, each with several seeds (run ``bench-1``). Sign-off runs it at each configuration's period, 943 ps or 833 ps.

Reset and test mode
-------------------

The agent resets its view of the ring where the ring itself is reset, which is ``ring_rst_n`` low with ``test_mode`` low, since ``test_mode`` holds the synchronized resets released. In ``resets`` three frames (a slice read, a slice write and the top's STATUS) go out with both resets low in test mode and must get their normal answers.

Other benches
-------------

The four-state bench ``tcu_xcheck_tb`` runs one capture and one drain from unknown flops and memories, and fails on any unknown control output after reset. It takes the core period from ``+period_ns`` as well.

The slice reset bench ``tcu_slice_reset_tb`` drives ``tcu_slice`` alone at its ports, with one source valid on every edge and each record numbered by the edge that samples it. It releases ``core_rst_n`` ten times, once in each tenth of the core cycle, with both clocks running and ``cap_run`` high through the release, held low, or raised two to nine edges after it, and drains detailed queue 0 after each trial. With ``cap_run`` high through the release, the first captured record must be the one sampled five or six edges after the release (two to three cycles for the release and the capture rule's three edges), and every record up to three edges after the ``cap_run`` fall must follow in order; with ``cap_run`` low, the queue must be empty; raised later, capture starts three edges after the rise. It takes ``+seed`` and ``+period_ns`` (TAMPERE-TCU design review, row 37). Sign-off runs it as an extra bench of each slice configuration in its coverage and mutant checks, and ``make check-reset-bench`` runs it on the RTL and the routed netlist of each slice configuration at both grades (TAMPERE-TCU implementation checks, section Slice reset bench).
