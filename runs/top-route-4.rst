top-route-4: the top of release 1.2 on the gated slice
======================================================

The top takes the views of the gated slice of ``slice-route-4`` and its own drain engine with 13 clock gates: the receive data register, one gate for each of the eleven FIFO entries, opened by its write, and the stream's output registers. Its hold repair allows the delay cells as the slice's does. All runs used seven threads.

Balance at both corners
-----------------------

The top puts buffers ahead of each slice clock pin until its registers meet the slices' mean arrival. Balanced at SS alone, one BUFx2 went ahead of each pin, and the top's registers then ran 26.7 ps before the slices' mean at FF. The source ports have no register in the top, so their data reached the slice pins 17 ps before the slices' mean at FF, past the slices' -15 ps hold side. The top's hold repair then put 941 delay cells on the source paths, which took them to 498 ps against their 480 ps budget in all four slices (``check-budgets``, four misses).

With the gates, the slices' trees scale otherwise between SS and FF than the top's, so one delay cannot balance both corners. The offset is now the mean of SS and FF. No buffer is taken, the top's registers sit +20.6 ps after the slices' mean at SS and 11.6 ps before it at FF, and the source pins' earliest change comes 5.7 ps before the slices' mean.

=========================================  ==================  ==================
Top, flow report, extracted                balanced at SS      balanced over both
=========================================  ==================  ==================
top registers on the slices' mean, SS      -2.0 ps             +20.6 ps
top registers on the slices' mean, FF      -26.7 ps            -11.6 ps
setup at SS                                +89.9 ps            +96.6 ps
hold at FF                                 +11.8 ps            +10.9 ps
hold cells in the top                      967                 70
source paths before the slice pin          498 ps (MISS)       440 ps
earliest source change at a slice pin      -9.7 ps             -5.7 ps
=========================================  ==================  ==================

The first column's slice is the frozen build before the SRAM clock weighting of ``slice-route-4``, the second that of release 1.2. The port budgets are those of ``check-budgets`` on the flat design.
