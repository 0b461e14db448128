power-3: static IR drop at the capture window's power
=====================================================

Sign-off takes each level's power, and the static drop at that power, over the whole workload run. Only about 3,004 of its 28,821 cycles capture (``power-1``), so sign-off's drop sits near the power of capture stopped. This run has sign-off take power and drop again at both levels over the capture window, the first 240 cycles of the capture as ``make power-windows`` defines it, and sums the two levels' drops per rail. It ran on a copy of the release 1.2 build from a clean checkout of ``2af57d5`` (``NUM_CORES=7``, the build whose sign-off figures equal ``signoff-4``'s), with the scripts of commit ``aac5462``::

    make power-windows NUM_CORES=7
    make power-ir-capture NUM_CORES=7 SIGNOFF_JOBS=3
    make check-ir-capture-bad NUM_CORES=7

The sign-off runs used three jobs, and every command was held to three cores. ``power-ir-capture`` found both windows' stamps unchanged and took 8 min 5 s for both levels. Before it, ``power-ir-capture-slice`` and ``power-ir-capture-top`` had run alone and given the same figures. The outputs are in ``build/power/build/ir_capture/``, and ``check-ir-capture-bad`` rejected its bad input with every expected message.

The window
----------

``power_windows.py window`` takes the capture start from the line ``FIGURE workload_capture_start_ns 2745.1`` of the workload run on the slice's final netlist (``BENCH PASS``, no error), and writes the window as 2,745.100 to 2,971.420 ns, 240 periods of 943 ps. ``power_capture.py`` copies ``signoff/tcu_slice.toml`` and ``signoff/tcu_top.toml`` into ``build/power/build/ir_capture/`` with ``from_ns = 2745.100`` and ``to_ns = 2971.420`` in their ``[power]`` tables, and nothing else changed but the slice's power at the top (below).

Both levels' power runs are the same bench run, ``+test=workload`` at 0.943 ns, the slice's with its final netlist at ``dut.u_slice_0`` and the top's with its final netlist and the slices as RTL. Both printed the capture start at 2745.1 ns and ran 28,820 ``core_clk`` edges to 27,178.231 ns, so the top's window is the slice's span of simulated time, edge for edge. Sign-off states the window it took at each level::

    note: activity is counted from 2745.1 to 2971.42 ns of the run's 27178.2

The four slices start capturing at the same edge, since the top's ``cap_run`` is one register per slice loaded from one state. The slice's power is that of ``dut.u_slice_0``, and the top counts it in all four places.

The slice's power at the top
----------------------------

In a whole run the top counts each hardened slice at the power of the slice's own whole run. The first top run named the slice's capture run as the report of the ``tcu_slice`` macro. Sign-off did not take it and counted the slice's Liberty alone, which holds no power, so the block came to 1.269 mW (``the power of tcu_slice is only what Liberty and power.macro_mw state``). The generated top configuration now states the slice's power in the window as ``macro_mw.tcu_slice = 63.7808354125935``, and ``ir_capture.py`` requires the top's macro power to be four slices at that figure (255.123 mW).

To see that ``macro_mw`` stands in for the slice's own run exactly, the top's configuration with ``macro_mw.tcu_slice`` set to the slice's whole-workload 54.41 mW was run once over the whole workload (``--only power,ir``, in ``build/power/build/crosscheck/``). It gave 219.311 mW, 1.2727% on VDD and 0.82619% on VSS, equal to the top's whole sign-off run of this build in every digit.

Results
-------

Sign-off's lines of the capture runs::

    tcu_slice-capture  total    pass  63.78 mW on the run test=workload, mode func, corner SS
                       drop/VDD pass  0.79238 % (at most 1), 4.99 mV at clkbuf_leaf_0__06020_ (0.594, 111.51)
                       drop/VSS pass  0.81984 % (at most 1), 5.17 mV at _28291_ (25.029, 109.08)
    tcu_top-capture    total    pass  256.4 mW on the run test=workload, mode func, corner SS
                       drop/VDD pass  1.4903 % (at most 2), 9.39 mV at u_slice_0 (9.855, 63.155)
                       drop/VSS pass  0.96667 % (at most 2), 6.09 mV at u_slice_3 (253.193, 61.503)

and the sum of ``make check-ir-capture``::

    pass both levels VDD  2.283% (limit 3%)
    pass both levels VSS  1.787% (limit 3%)

==============================  ==========  ===============================  ===============================
Figure                          Limit       Whole workload (sign-off)        Capture window (``power-3``)
==============================  ==========  ===============================  ===============================
slice ``power_mw``                          54.410 mW                        63.781 mW
of it the macros                            49.887 mW                        49.853 mW
top ``power_mw``                            219.311 mW                       256.392 mW
of it the top's own cells                   1.671 mW                         1.269 mW
slice drop, VDD and VSS         1% each     0.598% and 0.595%                0.792% and 0.820%
top drop, VDD and VSS           2% each     1.273% and 0.826%                1.490% and 0.967%
both levels, VDD                3%          1.871%                           2.283%
both levels, VSS                3%          1.421%                           1.787%
==============================  ==========  ===============================  ===============================

The whole-workload column is the sign-off reports of this build (``build/signoff/tcu_slice`` and ``tcu_top``), which equal ``signoff-4``. At the capture window's power every rail of both levels stays within its share, and the worst sum, VDD, keeps 0.72% of the 3% in the specification. The slice draws 17% more than at the workload, all of it in the logic (13.93 mW against 4.52 mW), and the slice's worst VDD point moves from (25.2, 79.1 um) to a leaf buffer at its west edge (0.6, 111.5 um). The top's own cells draw less in the window than at the workload. Grouped by ``power_groups.py``, the drain engine's flops draw 0.068 mW against 0.254 mW and the other logic 0.428 mW against 0.593 mW, since the drain works only after the freeze. The top's drop rises with the slices' power, at the same slice pin as before.

Sign-off's logic power of the slice in the window, 13.93 mW, lies 0.37 mW below the 14.299 mW of the project's own window measurement on the same netlist and window (``build/power/build/workload``, equal to ``power-2``). The two runs differ in the simulator and in the slice's start state, which ours draws at random in two states, and the own figure is averaged over the 239.5 periods that its run covered.

Power windows remade by content
-------------------------------

With commit ``73e128d`` each window's table hangs on a stamp of its inputs and of its recipe as make expands it (``build/power/build/workload.sha256`` and ``idle.sha256``).

- The first ``make power-windows NUM_CORES=7`` wrote both stamps (``inputs changed``) and measured both windows in 3 min 9 s: 14.299 mW in the capture window and 3.373 mW in the idle window, as in ``power-2``.
- A fresh clone of commit ``e010619`` into a new folder, with its ``build`` pointing at the same build folder, ran ``make power-windows NUM_CORES=7`` in 5.8 s. It printed both tables, rewrote neither stamp (both kept their times, 14:30:47 and 14:33:40) and ran no simulator or timer.
- ``make power-windows NUM_CORES=7 POWER_BOUND_PCT=2`` changed both stamps and measured both windows again in 3 min 57 s, with the bound printed as 2%. The next call with the default bound changed them back and measured both again in 3 min 23 s, with the same figures.

Not run
-------

- The release 1.3 build, and the ECO databases. The targets take other configurations through ``CHECK_SLICE_NAME`` and ``CHECK_TOP_NAME``, which was not tried.
- The idle window, other corners, and a drop under the activity of slices 1 to 3, which count at slice 0's power.
- Current density, which sign-off leaves to the project (its ``ir/*.current.csv``), and dynamic drop.
- ``power-ir-capture`` is not part of ``check-all`` or ``make signoff``. It starts two sign-off runs of its own (8 minutes here) and needs the capture window measured first.
