power-2: where release 1.2 spends its power
===========================================

This run measures release 1.2 with the same commands as ``power-1``, on the frozen build of commit ``f132495`` (seven threads), after the whole sign-off runs of both levels on it::

  make power-windows NUM_CORES=7
  make power-groups NUM_CORES=7

The closing run ``signoff-4`` rebuilt the same databases from a clean checkout, and sign-off's power figures of both runs are equal.

Power by group
--------------

Sign-off's per-instance power reports (SS, the workload's activity), grouped by ``power_groups.py``, against release 1.1's of ``power-1``:

=========================================  ===============  ===============
Slice                                      release 1.1      release 1.2
=========================================  ===============  ===============
flops                                      5,201, 7.961     5,201, 2.388
of them the source pipeline, stages 0-2    1,932, 3.763     1,932, 0.536
of them queue allocation and bank regs     1,896, 2.794     1,896, 1.460
of them configuration registers            841, 0.951       841, 0.061
of them the drain                          195, 0.220       195, 0.094
of them the ring node                      231, 0.112       231, 0.115
of them timestamp and capture control      102, 0.120       102, 0.119
clock gates                                none             51, 0.029
clock tree buffers, SRAM clock buffers     179, 2.453       406, 1.438
hold buffers                               3,245, 0.629     2,061, 0.141
other logic                                17,836, 2.461    17,155, 0.528
logic                                      26,461, 13.504   24,874, 4.524
SRAM macros, Liberty power                 8, 23.882        8, 23.887
sign-off ``power_mw``                      63.386           54.410
=========================================  ===============  ===============

Cells and mW. The gates stop the source stages and the configuration words in most cycles of the workload, which is mostly capture stopped with the sources valid (``power-1``), and the bank registers outside capture and drain. The tree has more buffers, 406 against 179, since each gate drives a subtree of its own, but most of them sit below a gate and stop with it.

=========================================  ===============  ===============
Top                                        release 1.1      release 1.2
=========================================  ===============  ===============
flops                                      2,289, 2.139     2,289, 0.624
of them the drain engine                   1,763, 1.764     1,763, 0.254
clock gates                                none             13, 0.007
clock tree buffers                         145, 1.015       221, 0.445
hold buffers                               70, 0.001        131, 0.001
other logic                                8,819, 0.677     6,422, 0.593
logic                                      11,323, 3.832    9,076, 1.671
slices, at the slice's ``power_mw``        4, 253.544       4, 217.640
sign-off ``power_mw``                      257.376          219.311
=========================================  ===============  ===============

Logic power in the two windows
------------------------------

The windows are those of ``power-1``: the first 240 cycles of the bench's workload capture (2745.100 to 2970.950 ns, ``+test=workload``) and 240 cycles of the idle stimulus ``tests/power/tcu_slice_idle_tb.sv`` (289.501 to 515.821 ns), on the slice's final netlist at SS without the macros. In both, all 26,072 nets had activity and no logic pin was left without it.

=========================================  ==========  ==========  ==========  ==========
Slice, logic without macros, mW            capture     capture     idle        idle
                                           1.1         1.2         1.1         1.2
=========================================  ==========  ==========  ==========  ==========
flops                                      8.460       7.318       8.283       1.773
of them the source pipeline, stages 0-2    3.811       3.763       3.955       0.148
of them queue allocation and bank regs     3.228       3.167       2.912       1.239
of them configuration registers            0.954       0.060       0.952       0.060
clock gates                                            0.060                   0.023
clock tree buffers, SRAM clock buffers     2.518       3.018       2.513       1.261
hold buffers                               0.830       0.393       0.705       0.132
other logic                                3.556       3.511       2.601       0.185
logic                                      15.364      14.299      14.102      3.373
=========================================  ==========  ==========  ==========  ==========

The capture window reads 14.299 mW, 6.9% below release 1.1 and inside release 1.2's bound of 3% above it (15.82 mW). The idle window reads 3.373 mW, 24% of release 1.1's and inside the bound of half (7.05 mW). In capture the source stages and the bank registers load at nearly every edge, so the gates save little there, and the tree's extra levels cost 0.5 mW. With capture stopped and the sources valid, the source stages' gates stay closed, because their capture flag travels with the record (TAMPERE-TCU plan, section Release 1.2).

Not measured
------------

- The top's logic in either window, other corners and glitch power.
- The exclude filter ECO's 72 new registers, which clock in every cycle. The ECO databases' sign-off power is in ``signoff-4``.
