slice-synth-1: first synthesis and the summary width
====================================================

The first synthesis of the capture slice at full size, with ``SUMMARY_BITS`` at 24, sized
the core and decided the summary width. It ran at the slow corner with LVT flops, the
flow's constraints and the registers kept as the RTL names them.

Result
------

================================  ================  ================
Figure                            24 summary bits   16 summary bits
================================  ================  ================
Cells                             20,329            17,741
Registers                         5,168             4,624
Standard-cell area, um2           3,018             2,619
Worst slack, ideal clocks, ps     -55.6             not recorded
================================  ================  ================

The 16-bit figures come from the same RTL with the package set to 16 in a scratch copy.
Each summary bit costs about 330 cells. The worst path ran from the ring node's request
registers into the configuration read-back, a crossing that one core period bounds, and
the synthesis estimate of the layout called the clock met with 10 ps to spare.

Summary width
-------------

The specification plans 24 summary bits and accepts 16 to 24, and the slice should come
nearest 26,000 cells as placed. At 24 bits the placed slice of ``slice-place-1`` holds
22,738 cells before the clock tree and hold repair, and every bit fewer takes about 330
cells away. We keep ``SUMMARY_BITS`` at 24, the largest accepted value, so the package
needs no change. The clock tree and hold buffers still to come will bring the count
closer to 26,000.

Core size
---------

Starting utilization is standard-cell area with scan flops over the core area that the
macros leave free. The scan flops add 0.073 um2 to each of the 5,164 flops, which gives
3,395 um2. The eight macros take 8,427 um2 and stand 126 um tall, so the core height is
126 um and its width follows from

    W x 126 - 8,427 = 3,395 / 0.53,  W = 117.72 um.

With four 16.72 um columns and two 12 um channels, the main logic region is 26.84 um
wide. The floorplan of ``slice-place-1`` measured 53.06% (3,399 um2 over 6,406 um2, tie
cells included).

Not checked
-----------

- The 16-bit build was synthesized only, not placed.
- The RTL changed after this run. ``slice-place-1`` placed the RTL of a later commit
  (20,399 cells at synthesis), and the core was not resized for it.
