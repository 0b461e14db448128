release-1: the release runs of the four configurations
======================================================

After the closing run ``signoff-2`` had written the record, ``signoff run --release`` ran on each of the four configurations in the same checkout (commit ``d46e372``, the build of ``signoff-2``), each with a folder of its own under ``build/signoff-release``: the two slices with two threads each, then the two tops with five threads each. A release run applies the release bars, runs every check and compares the figures with the record. The verdict lines::

  SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults

Each run's ``record`` item passed, so the figures of the release runs agree with those of ``signoff-2``. DRC ran on the same share of windows as there (36 of 156 for each slice, 141 of 702 for each top).
