top-route-4: the top of release 1.2 on the gated slice
======================================================

The top takes the views of the gated slice of ``slice-route-4`` and its own drain engine with 13 clock gates: the receive data register, one gate for each of the eleven FIFO entries, opened by its write, and the stream's output registers. Its hold repair allows the delay cells as the slice's does. All runs used seven threads.

Balance at both corners
-----------------------

The top puts buffers ahead of each slice clock pin until its registers meet the slices' mean arrival. Balanced at SS alone, one BUFx2 went ahead of each pin, and the top's registers then ran 26.7 ps before the slices' mean at FF. The source ports have no register in the top, so their data reached the slice pins 17 ps before the slices' mean at FF, past the slices' -15 ps hold side. The top's hold repair then put 941 delay cells on the source paths, which took them to 498 ps against their 480 ps budget in all four slices (``check-budgets``, four misses).

With the gates, the slices' trees scale otherwise between SS and FF than the top's, so one delay cannot balance both corners. The offset is now the mean of SS and FF. No buffer is taken. The table's second column is the frozen build of release 1.2, whose slice also carries the SRAM clock weighting and the configuration words without hold multiplexers of ``slice-route-4``.

=========================================  ==================  ==================
Top, flow report, extracted                balanced at SS      balanced over both
=========================================  ==================  ==================
top registers on the slices' mean, SS      -2.0 ps             +23.5 ps
top registers on the slices' mean, FF      -26.7 ps            -14.5 ps
setup at SS                                +89.9 ps            +76.7 ps
hold at FF                                 +11.8 ps            +13.6 ps
hold cells in the top                      967                 131
source paths before the slice pin          498 ps (MISS)       471 ps
earliest source change at a slice pin      -9.7 ps             -6.6 ps
=========================================  ==================  ==================

The port budgets are those of ``check-budgets`` on the flat design. The source paths keep 9 ps of their 480 ps budget at SS, where the top's registers run late, against 42 ps in release 1.1. The top's 13 gates hold 1,703 of its 2,289 flops (74.4%), and with the slices' 3,672 of 5,201 each, 16,391 of the block's 23,093 flops (71.0%) sit behind a gate.
