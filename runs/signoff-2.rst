signoff-2: the closing run of the frozen and the ECO databases
===============================================================

This run is ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record`` on a clean checkout of commit ``d46e372`` with an empty build folder. It built the frozen slice and top, the ECO slice and the top with the ECO slice, ran the whole sign-off run of all four configurations (each slice before its top, the two pairs side by side, seven threads each), the own checks on both pairs of databases and the four-state check on the frozen and the patched RTL. It took 60 minutes, and every step passed. ``runs/signoff.csv`` holds the figures that it recorded. An earlier attempt with ``--release --record`` together was refused by the sign-off command, which wants the record written in a run of its own.

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_slice-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS tcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF PASS tcu_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

=====================  ======================================  ======================================
Own check              Frozen                                  With the exclude filter
=====================  ======================================  ======================================
``check-scan-slice``   pass, chains of 1,262 to 1,263 and 113  pass, chains of 1,265 to 1,312 and 115
``check-scan-top``     pass, 24 chains                         pass, 24 chains
``check-vt``           pass, SLVT 0.6% of 117,128 cells        pass, SLVT 1.7% of 119,772 cells
``check-clock``        pass, see below                         pass, see below
``check-flat-timing``  pass, see below                         pass, see below
``check-budgets``      pass, 0 misses in 36 groups             pass, 0 misses in 36 groups
``check-channel``      pass, 3.504 um                          pass, 3.504 um
``check-ir``           pass, 0.68% + 1.49% = 2.17%             pass, 0.74% + 1.49% = 2.23%
``check-floorplan``    pass                                    pass
``xcheck``             pass                                    pass
=====================  ======================================  ======================================

Figures
-------

=====================================================  =================  =================
Figure                                                 Frozen             ECO
=====================================================  =================  =================
slice sign-off setup and hold slack                    +107.7, +2.1 ps    +19.6, +2.4 ps
top sign-off setup and hold slack                      +99.9, +9.5 ps     +99.9, +9.5 ps
flat setup at SS, hold at FF (func)                    +59.5, +9.4 ps     +11.5, +8.2 ps
flat ``core_clk`` insertion at SS                      353.2 ps           353.2 ps
flat ``core_clk`` skew at SS and FF                    66.1, 42.3 ps      65.7, 42.9 ps
slice static drop (SS, 63.4 and 63.6 mW)               0.68%              0.74%
top static drop (SS, 257.4 and 258.4 mW)               1.49%              1.49%
slice cells placed (sign-off)                          26,470             27,131
top cells placed (sign-off's count)                    11,248             11,248
slice cell area                                        3,962 um2          4,054 um2
slice die area                                         14,844 um2         14,844 um2
top die area                                           67,686 um2         67,686 um2
mutants killed, slice and top                          29 and 30 of 30    29 and 30 of 30
slice cells touched by the ECO                                            668 (limit 794)
source inputs before the slice pin, need at SS         444.9 ps of 480    444.9 ps of 480
=====================================================  =================  =================

The sign-off hold slack of the slice is +2.1 ps, with the flow's hold margin of 10 ps spent on the way from its estimate to sign-off's extraction. The ECO slice's setup slack is +19.6 ps at sign-off and +11.5 ps in flat timing (see ``eco-1``). The top's own cells are unchanged in the ECO database, and its drop differs only by the ECO slices' power.

The DRC of each slice ran on 36 of its 156 windows and that of each top on 141 of its 702 windows, the four slice copies included. The mutant survivors are those of ``mutants-2``.

Release runs
------------

After the record was written, ``signoff run --release`` ran on each of the four configurations, each with a folder of its own, and all four gave SIGNOFF PASS (``release-1``).

Open and not checked
--------------------

- The slice's hold slack at sign-off is small (+2.1 ps frozen, +2.4 ps ECO), and so is the ECO slice's setup slack (+19.6 ps).
- The top registers lie about 29 ps after the slices' mean arrival at SS, against the plan's 15 ps.
- The ring weakness of ``mutants-2`` (an access answered NO_RESPONSE can take effect with ``core_clk`` stopped) is open.
- The own checks' figures on SRAM paths rest on the typical-only SRAM views.
