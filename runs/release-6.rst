release-6: the release runs and the hand-off of release 1.4
============================================================

After the closing run ``signoff-7`` had written the record, ``signoff run --release`` ran on the configurations below at commit ``35ecf97``, with the pending list of this release, on the build of ``signoff-7``, in the same checkout beside the locked limits and the locked bench, four threads each and each in a folder of its own (``build/release/NAME``). A release run applies the release bars, runs every check, compares the locked limits and the locked bench, and compares the figures with the record. The machine's memory had stopped the first two, which were started again with fewer runs beside them. The verdict lines::

  SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every item of these runs passed, ``lock`` and ``record`` among them. The release runs of ``tcu_top-eco``, ``tcu_top-metal``, ``tcu_slice-1200``, ``tcu_top-1200``, ``tcu_slice-metal-1200``, ``tcu_top-metal-1200`` were not run before the session's end. A release allows nothing open, so the four 833 ps configurations would fail one on their open bench items, and ``tcu_top-metal`` on its frozen check, as in ``release-5``.

The hand-off
------------

``make handoff`` on the build of ``signoff-7``, with the databases held as built, wrote each mode's SDC at both grades (``LEVEL_func.sdc``, ``LEVEL_shift.sdc`` at 943 ps, ``LEVEL_func_1200.sdc``, ``LEVEL_shift_1200.sdc`` at 833 ps). The frozen pair and both ECO tops were handed off. It stopped on the functional SDC of both ECO slices, where OpenROAD's reading of the original SDC took a reference register 2.069 ps (exclude filter ECO) and 2.067 ps (metal ECO) from the resolved one at SS, over the 2.0 ps that the check allows a neighbour::

  SDC CHECK PASS: .../frozen/tcu_slice/sdc_func/resolved.sdc, 5 sessions, 3 pairs of constraints, port figures 162, 162, neighbour 0.052 ps
  SDC CHECK PASS: .../frozen/tcu_slice/sdc_func_1200/resolved.sdc, 5 sessions, 3 pairs of constraints, port figures 162, 162, neighbour 0.052 ps
  SDC CHECK PASS: .../frozen/tcu_top/sdc_func_1200/resolved.sdc, 5 sessions, 3 pairs of constraints, port figures 138, 138, neighbour 0.000 ps
  SDC CHECK FAIL: .../eco/tcu_slice/sdc_func/resolved.sdc, 1 misses
  MISS the reference {g_source[3].u_summarizer.detail_payload[38]$_DFF_P_/CLK} of the original lies 2.069 ps from
       {g_source[3].u_summarizer.match_record[12]$_DFF_P_/CLK} at SS, over the 2.0 ps of a neighbour

The row ``release-1.4:handoff_sdc`` in ``signoff/pending`` lists it. The pictures in ``runs/`` were drawn from the same build (``make pictures tcu_slice-picture``).
