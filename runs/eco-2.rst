eco-2: the exclude filter ECO on the frozen slice of release 1.1
================================================================

This run makes the exclude filter ECO again on the frozen slice of ``slice-route-3`` with ``make eco-configs tcu_slice-eco tcu_top-eco``, seven threads. The patch ``eco/exclude_filter.patch`` follows the fixed ring node, and the frozen RTL, constraints and scripts stay as they are.

What changed against eco-1
--------------------------

- The frozen slice drops bits 31 and 30 of the ring node's access copy, because no frozen register uses them. The edit restores them as two ``ring_clk`` scan flops on a ring leaf and in the ring chain, loaded from the arriving byte 6 when the request rises (the enable of the other copy bits, which the edit finds by simulating their cones), and the ``core_clk`` side's write data takes its bits 31 and 30 from them. The release 1.0 edit had rebuilt them from a frame register that every frame loads, which would have brought the fault of design review row 22 back for EXCL_VALUE and EXCL_MASK (row 27).
- With the sources in order, the context registers of the four sources no longer lie together beside the summary gates. Each source's exclude decision is taken beside its ID match from the port register's context bits and carried as one bit with the valid, one flop a stage, to the gate (row 28). The compare takes about 23 cells a source against 54 in eco-1.
- The [frozen] exceptions and the 3% goal come from the frozen final database through ``eco/eco_configs.py``: the two cells that held response data bits 31 and 30 at zero (``_22501_``, ``_22502_``), and 793 of 26,461 cells.
- A new bench run, ``exclude_pending``, leaves an EXCL write that sets bits 31 and 30 pending with ``core_clk`` stopped or slow, passes frames to the other nodes with byte 6 = 0 and reads EXCL back. It fails on RTL that takes those bits from the frame register.

Results
-------

===================================================  =================  =================
Figure                                               frozen             ECO
===================================================  =================  =================
setup at SS, flow report, extracted                  +112.3 ps          +84.5 ps
setup at SS before any threshold swap                                   +85.7 ps, no swap
hold at FF, flow report, extracted                   +9.7 ps            +9.2 ps
touched cells (added, removed, resized, moved)                          383 (381, 2, 0, 0) of 793
fill cells removed and added, not counted                               522, 430
top's own cells touched with the ECO slice                              0 of 339
===================================================  =================  =================

``make eco-room`` reports between 150 and 202 um2 of free area within 15 um of each source's context port registers, decision register and summary gate.

On the patched sources the bench, coverage and mutants pass at both levels (slice: 542 of 542 lines, 230 of 230 branches, 29 of 30 mutants; top: 739 of 739 lines, 330 of 330 branches, 30 of 30 mutants). A first run on the top left a mutant alive that held ``message_excluded`` of one source at 0, because the directed exclude cases of slice 0 did not reach that source; the run now repeats them with the cases moved two sources on. These bench figures and an equivalence run of the ECO database against the patched RTL (EQUIVALENT) come from a build of the same netlist on this machine before this run. The whole sign-off of both ECO databases is in ``signoff-3``.
