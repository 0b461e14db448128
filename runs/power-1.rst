power-1: where release 1.1 spends its power
===========================================

This run measures release 1.1 before any change of release 1.2 lands, so that the power targets of TAMPERE-TCU plan, section Release 1.2, have their baseline. It reads the build of the closing run ``signoff-3`` (commit ``711019c``) in place, with the scripts of commit ``69c4ca2``::

  make power-groups POWER_BUILD=/var/cache/rel-build
  make power-windows POWER_BUILD=/var/cache/rel-build
  make power-groups-bad power-windows-bad

``power-groups`` took under 10 seconds. ``power-windows`` took 3 minutes 40 seconds with four simulator threads, of which 3.5 minutes were the two-state window run of the workload. The outputs are in ``build/power/rel-build/``. Both bad inputs were rejected with their expected messages.

Power by group
--------------

The tables below are sign-off's per-instance power reports of ``signoff-3`` (SS, the workload's activity over its 27,178 ns), grouped by ``power_groups.py``.

=========================================  =======  ========  ===========================
Slice                                      cells    mW        plan
=========================================  =======  ========  ===========================
flops                                      5,201    7.961     5,201, 8.0
of them the source pipeline, stages 0-2    1,932    3.763     1,932, 3.7
of them queue allocation and bank regs     1,896    2.794     1,896, 2.7
of them configuration registers            841      0.951     about 830, 0.9
of them the drain                          195      0.220
of them the ring node                      231      0.112
of them timestamp and capture control      102      0.120
of them the reset synchronizers            4        0.003
clock gates                                none
clock tree buffers of the tree builder     171      2.326     171, 2.3
SRAM clock pin buffers                     8        0.127     (in other logic)
hold buffers                               3,245    0.629     3,245, 0.6
other logic                                17,836   2.461     about 14,000, 2.6
logic                                      26,461   13.504    13.5
SRAM macros, Liberty power                 8        23.882    23.9
cells without fill and taps                26,469   37.386    37.4
macro figures that sign-off adds                    26.000
sign-off ``power_mw``                               63.386    63.4
=========================================  =======  ========  ===========================

Sign-off adds the specification's figures of 4.0 mW for each detailed and 2.5 mW for each summary SRAM to the cells' power. The figures reproduce the plan's table with three differences:

- The plan cuts 3.763, 2.794 and 0.951 mW to 3.7, 2.7 and 0.9 where they round to 3.8, 2.8 and 1.0. The configuration registers are 841 flops, not about 830.
- The plan's 2.6 mW of other logic matches the 2.461 mW here only with the eight SRAM clock pin buffers (0.127 mW) added. They sit on the clock tree and are listed with it here.
- Other logic is 17,836 cells, not about 14,000: 15,332 cells of synthesis (1.303 mW), 1,866 repair buffers (0.894 mW), 410 input and 145 output port buffers and 62 slew buffers (0.264 mW together), and 21 tie and reset synchronizer cells.

=========================================  =======  ========
Top                                        cells    mW
=========================================  =======  ========
flops                                      2,289    2.139
of them the drain engine                   1,763    1.764
of them timestamp and capture control      206      0.223
of them the ring node                      235      0.102
of them configuration registers            41       0.041
of them the ring hops                      40       0.007
of them the reset synchronizers            4        0.002
clock gates                                none
clock tree buffers of the tree builder     141      1.004
slice clock pin delay buffers              4        0.011
hold buffers                               70       0.001
other logic                                8,819    0.677
logic                                      11,323   3.832
slices, at the slice's ``power_mw``        4        253.544
sign-off ``power_mw``                               257.376
=========================================  =======  ========

Logic power in the two windows
------------------------------

Both windows are 240 ``core_clk`` cycles of the slice's final netlist of ``signoff-3`` at SS, with the extracted parasitics and the drivers and loads of the functional constraints, and without the macros.

- Workload: the bench's ``+test=workload`` run with ``+period_ns=0.943``, the slice's netlist in all four slices, activity of ``dut.u_slice_0``. The run printed ``FIGURE workload_capture_start_ns 2745.1``, ``BENCH PASS`` and no error in four states. The window run from a random two-state start of the slice stopped at 2970.950 ns, the last event before the window's end at 2971.420 ns, so the window is 2745.100 to 2970.950 ns, 239.5 periods with 240 rising edges.
- Idle: ``tests/power/tcu_slice_idle_tb.sv``, which printed ``FIGURE idle_window_start_ns 289.501`` and ``IDLE PASS``. The window is 289.501 to 515.821 ns, after both resets and 200 cycles of settling.

In both windows every one of the 27,667 nets had activity and none of the 108,961 logic pins was left without it.

=========================================  =======  ==========  ==========
Slice, logic without macros                cells    workload    idle
=========================================  =======  ==========  ==========
flops                                      5,201    8.460       8.283
of them the source pipeline, stages 0-2    1,932    3.811       3.955
of them queue allocation and bank regs     1,896    3.228       2.912
of them configuration registers            841      0.954       0.952
of them the drain                          195      0.224       0.223
of them the ring node                      231      0.118       0.116
of them timestamp and capture control      102      0.123       0.122
of them the reset synchronizers            4        0.003       0.003
clock gates                                none
clock tree buffers, SRAM clock buffers     179      2.518       2.513
hold buffers                               3,245    0.830       0.705
other logic                                17,836   3.556       2.601
logic                                      26,461   15.364      14.102
SRAM macros, left out                      8        24.431      23.852
=========================================  =======  ==========  ==========

For release 1.2 this puts the workload window at most at 15.82 mW (3% above 15.364) and the idle window at most at 7.05 mW (half of 14.102). With capture stopped the slice still draws 92% of its capture-window logic power. The source pipeline draws a little more than in the workload window, and the stimulus's records are random in all 88 bits where the bench fixes the source byte and most of the context byte.

The bench's capture
-------------------

The capture does not last 240 cycles. ``test_workload`` in the bench starts the capture, takes ``capture_ns`` once the START frame is answered and the sources run, waits 3,000 cycles, triggers four edges later and waits for the freeze. Its 240 cycles are a counting window that ends at the trigger (``from = t - 240``), in which each slice wrote 960 records. A whole four-state run of the same bench with the activity of ``dut.u_slice_0`` from 2745.1 ns to the end read as follows:

- ``cap_run`` is already high at the capture start and falls at 5578.3 ns, so the capture runs about 3,004 cycles after it. The workload window covers its first 240 cycles, and the sources are valid from the first edge in it.
- The drain ends at 14,210.2 ns (the run's ``workload_drain_end_ns``), and the counter reads over the ring take the rest, to 27,178.2 ns.
- ``src_valid`` stays high on all four sources from the first edge of the window to 17.4 ns before the end, through the drain and the counter reads.

The run's 28,821 edges are therefore about 2,911 before the capture, 3,004 capturing, 9,154 up to the drain's end and 13,752 of counter reads, with every source valid for 24.4 of the 27.2 us. Sign-off's workload power is thus mostly that of the idle window, with capture stopped and the sources valid, and the slice's 58 mW target rests on the source stages' gates closing with capture stopped (TAMPERE-TCU plan, section Release 1.2).

Cross-checks
------------

- OpenSTA 3.1 on the same activity gave 15.334 mW for the workload window (0.2% lower, in other logic) and left 768 pins without activity, which the router's timer took.
- Four-state activity of the same window left 3,534 nets unknown for part of it. With their toggles counted from the known time the logic came to 15.20 mW, 1% lower.
- A second two-state start (``random:2``) gave 15.389 mW, 0.16% above the first.

Tried and left
--------------

- The timer's own SAIF reader annotated only 2,184 pins, because the simulator writes no entry for cells, so each pin now takes its net's activity.
- With the clocks defined, the timer gave 5,559 clock pins the clock's activity in place of the simulated one. The clocks are now removed after the constraints are read. In release 1.1 this changes nothing, but a gated clock would otherwise count as running.
- OpenROAD would not link the netlist without a LEF, so the power step runs in the router, as the other own timing scripts do.

Not measured
------------

- Release 1.2, which these commands measure once its layouts and sign-off reports are in ``build/``.
- The bench's own counting window before the trigger, and the top's logic in any window.
- Other corners, glitch power, and a second seed of the idle stimulus's records.
- The workload window is averaged over the 239.5 periods that the run covered, which puts it about 0.2% high. The idle window is exact.
