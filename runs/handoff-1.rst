handoff-1: the hand-off of both ECO slices
==========================================

On the closing build of release 1.4 (``signoff-7``), ``make handoff`` wrote the frozen pair and both ECO tops, but stopped on the functional SDC of both ECO slices. OpenROAD's reading of the original SDC took ``g_source[3].u_summarizer.detail_payload[38]`` as the reference register, while the resolving session had taken ``g_source[3].u_summarizer.match_record[12]``, 2.069 ps apart at SS on the exclude filter ECO and 2.067 ps on the metal ECO, over the 2.0 ps that the hand-off check allows a neighbour.

Cause
-----

The port delays count from the register nearest the mean clock arrival at SS, TT and FF together, and the constraints' procedure leaves the macros out of that mean. In the router it tells a macro by its Liberty mark (``is_macro_cell``), and in OpenROAD by the class of its abstract. The kit's SRAM views carry no mark, so the router counted the eight SRAM clock pins, which arrive about 34 ps early at SS, and OpenROAD did not. On the exclude filter ECO slice, functional mode at 943 ps (the worst offset is a register's largest distance from the mean over the three corners):

======================  =====  ===========================  ====================================  ==================================  ======================
Session                 Sinks  Mean SS / TT / FF            ``detail_payload[38]``, worst offset  ``match_record[12]``, worst offset  Picks
======================  =====  ===========================  ====================================  ==================================  ======================
router, resolving       5245   250.963 / 188.712 / 153.410  0.4255 ps (SS)                        0.3734 ps (FF)                      ``match_record[12]``
router, SRAMs left out  5237   251.015 / 188.751 / 153.443  0.3734 ps (SS)                        0.4068 ps (FF)                      ``detail_payload[38]``
OpenROAD, reading back  5237   251.048 / 188.720 / 153.418  0.2979 ps (SS)                        0.3951 ps (FF)                      ``detail_payload[38]``
======================  =====  ===========================  ====================================  ==================================  ======================

The eight pins pull the router's mean 0.052 ps down at SS. The two registers' midpoints lie 0.36 ps apart, but their early arrivals differ by 2.07 ps, so the swap showed as the miss. The ECO slices hold 76 more registers than the frozen slice, which move the mean about 0.45 ps up at SS into that close pair. On the frozen slice the same bias picked ``match_record[16]`` against OpenROAD's ``match_record[13]``, 0.052 ps apart, which passed.

Fix
---

The hand-off sessions read copies of the two SRAM views with the mark added (``build/handoff-work/srams/``), so both timers count the same sinks, and the SRAM arrivals do not change. The resolving session stops with FLW-0983 where a block instance has no mark in its Liberty view, and ``make handoff-bad`` shows that stop on the kit's unmarked views. The check's 2.0 ps, ``check_sdc.py`` and the constraints are unchanged, and no layout stamp changes.

=======================  ==============================================================  ===========================================
Functional SDC           Before: resolved / OpenROAD, distance                           After
=======================  ==============================================================  ===========================================
eco ``tcu_slice``        ``match_record[12]`` / ``detail_payload[38]``, 2.069 ps, FAIL   ``detail_payload[38]`` for both, 0.000 ps
metal ``tcu_slice``      ``match_record[12]`` / ``detail_payload[38]``, 2.067 ps, FAIL   ``detail_payload[38]`` for both, 0.000 ps
frozen ``tcu_slice``     ``match_record[16]`` / ``match_record[13]``, 0.052 ps, pass     ``match_record[13]`` for both, 0.000 ps
each ``tcu_top``         0.000 ps                                                         0.000 ps, the files unchanged
=======================  ==============================================================  ===========================================

``make handoff`` then ran on the closing build of ``signoff-7`` from a clean checkout of commit ``f823fe3``, with every database held as built (``-o``), in 43 minutes beside other runs. All 24 SDC checks passed (four SDCs for each of the six levels), and it ended with ``handed off: frozen/tcu_slice frozen/tcu_top eco/tcu_slice eco/tcu_top metal/tcu_slice metal/tcu_top``, 82 files under ``SHA256SUMS``::

    SDC CHECK PASS: build/handoff-work/eco/tcu_slice/sdc_func/resolved.sdc, 5 sessions, 3 pairs of constraints, port figures 162, 162, neighbour 0.000 ps
    SDC CHECK PASS: build/handoff-work/metal/tcu_slice/sdc_func/resolved.sdc, 5 sessions, 3 pairs of constraints, port figures 162, 162, neighbour 0.000 ps

The twelve SDCs of the tops are byte for byte those of release 1.4. The frozen slice's functional SDCs now count from ``match_record[13]`` in place of ``match_record[16]``, 0.052 ps away, and on the ECO slices OpenROAD reads the port hold slacks from the inputs up to 2.07 ps higher than from release 1.4's resolved reference. The worst slacks are unchanged. On the old scripts the exclude filter ECO slice's functional SDC at 943 ps fails again with the 2.069 ps miss.

Noticed and left alone
----------------------

- The layout flow's own sessions read the constraints through the router as well, so the layouts were built against a mean that counts the SRAM pins, about 0.05 ps off. Changing that would rebuild the layouts.
- After the fix the router's pick on the ECO slices leads its runner-up (``detail_payload[4]``) by 0.022 ps, and the two timers' arrivals differ by up to about 0.05 ps at a pin, so a later layout can meet a near tie again, which the check would stop.
- In the shift modes, where a reference moves out of the clock gates, the check allows the pessimism below the gate on top of the stated gap, 1.065 + 18.039 ps on the ECO slices.
