release-3: the release runs of release 1.2
==========================================

After the closing run ``signoff-4`` had written the record, ``signoff run --release`` ran on each of the four configurations at commit ``f132495`` on the build of ``signoff-4``, in the same checkout beside the locked limits and the locked bench, all four side by side with four threads each and a folder of their own. A release run applies the release bars, runs every check, compares the locked limits and the locked bench, and compares the figures with the record. The verdict lines::

  SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``lock`` and ``record`` items passed, so the locked limits and the bench are unchanged and the figures of the release runs agree with those of ``signoff-4``. The two rows of ``signoff/pending`` are the project's own and name no check. DRC ran on the same share of windows as there (36 of 156 for each slice, 141 of 702 for each top).

``make handoff`` first stopped on the top's ``shift`` SDC. Its port delays counted from a drain FIFO register behind a clock gate, and OpenROAD, which passes no clock edge through a gate whose test enable is held at 1, timed nothing from ``scan_in[0]`` with it. The resolution now moves such a reference, only where the constraints hold ``scan_en`` at 1, to the ungated register whose early and late arrivals lie nearest at every corner, and states the move and its gap in the SDC. In the frozen and the ECO slice the new reference lies within 0.418 and 0.400 ps, and at the top within 2.609 ps, since only 396 of the top's registers are outside a gate. The hand-off check lets the slack of a moved reference differ by that gap more than its 1 ps. With that, ``make handoff`` wrote the views of both pairs of databases from the same build at commit ``8867ae9``, and the three bad inputs of ``check-handoff-sdc-bad`` were still rejected.
