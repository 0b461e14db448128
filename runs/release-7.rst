release-7: the release runs of all ten configurations and the hand-off of release 1.4
=====================================================================================

After the closing run ``signoff-8`` had written the record, ``signoff run -j 4 --release signoff/NAME.toml --out build/release/NAME`` ran on each of the ten configurations, on the build of ``signoff-8``, in the same checkout (commit ``6e3f432``) beside the locked limits and the locked bench, with the pending list of that commit. A release run applies the release bars, under which nothing may be open, runs every check, compares the locked limits and the locked bench, and compares the figures with the record (``runs/signoff.csv``). The runs started at 13:22, three at a time and then four or five, beside the last two whole runs of ``signoff-8`` (``tcu_slice-metal-1200`` and ``tcu_top-metal-1200``), its own checks, the hand-off and a CI run of commit ``e8b8958``; each top's ``levels`` check reads the whole run's verdict of its slice, which was in place before any top started.

Verdicts
--------

::

  SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL tcu_top-metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults
  SIGNOFF PASS tcu_slice-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcu_slice-metal-1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top-metal-1200: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Nine of the ten pass. ``lock`` and ``record`` passed in all ten (the record's 18 or 19 figures equal to ``runs/signoff.csv``), the four 833 ps configurations for the first time. ``tcu_top-metal`` fails on its frozen check alone, which stops with ``frozen.start is the final layout itself`` (an error of the check, 0 of 1 items) as in ``release-5``: the release bars allow no open item, and the ``tool:`` row ``tcu_top-metal:frozen`` stays listed. Every other item of that run passed, ``lock`` and ``record`` among them. ``make check-top-metal-frozen`` stands in (``signoff-8``).

Wall time and memory
--------------------

Each run's process tree was sampled as in ``signoff-8``.

========================  ===========  =========  ===========================  ===================
Configuration             Started      Wall time  Peak of the tree             Machine at the peak
========================  ===========  =========  ===========================  ===================
``tcu_slice``             13:22:25     33.7 min   8.69 GiB, 208 s in           25.3 GiB
``tcu_slice-eco``         13:22:25     34.5 min   10.25 GiB, 452 s in          23.1 GiB
``tcu_slice-metal``       13:22:25     36.2 min   9.09 GiB, 1146 s in          25.9 GiB
``tcu_slice-1200``        13:56:07     25.9 min   8.94 GiB, 422 s in           21.0 GiB
``tcu_top``               13:56:57     61.1 min   9.80 GiB, 244 s in           21.8 GiB
``tcu_top-eco``           13:58:42     69.0 min   10.84 GiB, 221 s in          22.1 GiB
``tcu_top-1200``          14:22:06     66.0 min   9.36 GiB, 77 s in            20.4 GiB
``tcu_slice-metal-1200``  14:28:44     36.8 min   7.55 GiB, 270 s in           33.3 GiB
``tcu_top-metal-1200``    14:30:08     50.6 min   10.77 GiB, 907 s in          36.1 GiB
``tcu_top-metal``         14:58:04     47.4 min   10.12 GiB, 1026 s in         22.0 GiB
========================  ===========  =========  ===========================  ===================

At ``-j 4`` the release runs peaked at 7.6 to 10.8 GiB, above the 8.6 GiB that ``memory-1`` measured for a whole run at ``-j 4``, with up to five runs, the hand-off and CI on the machine, whose memory in use peaked at 40.1 GiB (14:35).

The hand-off
------------

``make handoff NUM_CORES=7`` ran from 14:28 to 15:04 (36 minutes, beside four and five release runs) in a second checkout of commit ``9cfbea4`` on the same build, which took the databases as built (no stage ran again). Commit ``9cfbea4`` writes the 833 ps SDC only for the pairs signed off at that grade, so ``frozen/`` and ``metal/`` carry each mode's SDC at both grades and ``eco/`` at 943 ps alone. All 20 SDC checks passed (each level of each pair, each mode, each of its grades), the functional ones with the resolved reference register's neighbour at 0.000 ps, and the shift ones with a reference moved out of the clock gates, as the check allows::

  SDC CHECK PASS: frozen/tcu_slice/sdc_func, 5 sessions, 3 pairs of constraints, port figures 162, 162, neighbour 0.000 ps
  SDC CHECK PASS: frozen/tcu_slice/sdc_shift, 5 sessions, 3 pairs of constraints, port figures 102, 84, neighbour not judged, a reference moved
  SDC CHECK PASS: frozen/tcu_top/sdc_func_1200, 5 sessions, 3 pairs of constraints, port figures 138, 138, neighbour 0.000 ps
  SDC CHECK PASS: eco/tcu_slice/sdc_func, 5 sessions, 3 pairs of constraints, port figures 162, 162, neighbour 0.000 ps
  SDC CHECK PASS: metal/tcu_slice/sdc_func_1200, 5 sessions, 3 pairs of constraints, port figures 162, 162, neighbour 0.000 ps
  SDC CHECK PASS: metal/tcu_top/sdc_shift_1200, 5 sessions, 3 pairs of constraints, port figures 90, 90, neighbour not judged, a reference moved
  handed off: frozen/tcu_slice frozen/tcu_top eco/tcu_slice eco/tcu_top metal/tcu_slice metal/tcu_top

(6 of the 20 lines shown.) ``SHA256SUMS`` lists all 78 files of the hand-off, the README among them: 14 files in the slice folders of ``frozen/`` and ``metal/`` and 13 in their top folders, 12 and 11 in ``eco/``'s slice and top, which have no 1.2 GHz SDC. TAMPERE-TCU integration notes, section Hand-off views, and the hand-off README name the databases signed off at each grade and their SDC: ``metal/`` ships at either grade. The pictures in ``runs/`` were drawn again from this build (``make pictures``) and are the same files, byte for byte.

CI
--

``.ci/run`` passed on a clean checkout of commit ``e8b8958`` with an empty HOME in 47 minutes beside up to five of these runs and the hand-off, and on one of ``13ed986`` (the records of this run, no file that the tests read changed since ``e8b8958`` but ``signoff/pending``'s reasons) in 24 minutes on a quiet machine.
