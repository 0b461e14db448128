release-4: the release runs and the hand-off of release 1.3
===========================================================

After the closing run ``signoff-5`` had written the record, ``signoff run --release`` ran on each of the six configurations at commit ``34a2bf9`` on the build of ``signoff-5``, in the same checkout beside the locked limits and the locked bench, three at a time with three threads each and a folder of their own (``build/release/NAME``). A release run applies the release bars, runs every check, compares the locked limits and the locked bench, and compares the figures with the record. The verdict lines::

  SIGNOFF PASS tcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_slice-metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS tcu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS tcu_top-eco: 31 passed; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL tcu_top-metal (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

A release allows nothing open, so ``tcu_top-metal`` fails there on the one item that ``signoff-5`` left open: its frozen check stops with ``frozen.start is the final layout itself``, listed in ``signoff/pending`` as a fault of the command (``tcu_top-metal:frozen``). ``make check-top-metal-frozen`` stands in for it and reads no cell added, removed, resized or moved and no net rerouted at the top. Every other item of the six runs passed, ``lock`` and ``record`` among them.

The hand-off
------------

``make handoff`` on the build of ``signoff-5`` first stopped on the shift SDC of every level. The resolution moves a port delay's reference pin out of the clock gates where ``scan_en`` holds them open, to the ungated register nearest in arrival, and the router then read 4.7 to 5.9 ps more slack at the slice's ``scan_out[0]`` from the resolved SDC than from the original (2.8 ps at the top's ``scan_in[0]`` and ``scan_out[0]``), against the 1 ps and the stated gap of 0.9 ps that the check allows. Those ports' registers sit behind the same gate as the original reference and share its clock path below the gate, where the timer's pessimism removal credits them. The resolution now takes, among the registers within 2 ps of the nearest arrival, the one that shares most of the original's clock path, and states the clock pessimism below the gate (the late less the early arrival there), which the check allows on top of the gap. With the scripts of commit ``82a10cf`` copied into the checkout, ``make handoff`` then wrote the views of all three pairs (``handed off: frozen/tcu_slice frozen/tcu_top eco/tcu_slice eco/tcu_top metal/tcu_slice metal/tcu_top``), and ``check-handoff-sdc-bad`` still rejected its three bad inputs. The pessimism allowance is large (17.3 ps at the top), so the shift SDC's check is looser than the functional one, where no reference moves.
