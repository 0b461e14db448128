release-2: the release runs of release 1.1
==========================================

After the closing run ``signoff-3`` had written the record, ``signoff run --release`` ran on each of the four configurations at commit ``89312c1`` on the build of ``signoff-3``, in a checkout beside the locked limits, each with a folder of its own: the two slices side by side with three threads each, then the two tops with seven threads each. A release run applies the release bars, runs every check, compares the locked limits and compares the figures with the record. The verdict lines::

  SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``lock`` and ``record`` items passed, so the locked limits are unchanged and the figures of the release runs agree with those of ``signoff-3``. DRC ran on the same share of windows as there (36 of 156 for each slice, 141 of 702 for each top).

``make handoff`` then wrote the views of both pairs of databases from the same build at commit ``c669a20``, with the source pin groups in the pin order files and every port delay's reference pin resolved in the SDC.
