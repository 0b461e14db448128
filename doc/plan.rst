TAMPERE-TCU plan
================

TAMPERE-TCU is the trace capture unit in the debug subsystem of a 16-core networking SoC. It has one capture slice for each four-core cluster and a top that sits on a vertical spine between the slices. A slice takes the trace of its four cores, filters and summarizes each record, and writes a detailed and a summary message for each accepted record into its own SRAM buffers. Capture runs until a cross-trigger freezes the buffers. The top then drains them onto a 128-bit AXI4-Stream towards the trace funnel. Software configures the unit over an 8-bit register ring at 100 MHz. The kit is ASAP7 and the core clock runs at 1.06 GHz. From release 1.4 the same layout is also signed off at a 1.2 GHz speed grade (section Speed grades).

What is seen at the ports and registers, cycle by cycle, is specified in TAMPERE-TCU interface. The slice port budgets and the timing exceptions are derived in TAMPERE-TCU timing plan.

Levels and names
----------------

==================  ==========================================================================================
Item                Name
==================  ==========================================================================================
hardened partition  ``tcu_slice``, placed as ``u_slice_0`` (south-west), ``u_slice_1`` (north-west),
                    ``u_slice_2`` (north-east) and ``u_slice_3`` (south-east)
top level           ``tcu_top``
clocks              ``core_clk`` (943 ps, 833 ps at 1.2 GHz), ``ring_clk`` (10 ns, asynchronous)
resets              ``core_rst_n``, ``ring_rst_n``, active low
modes               ``func``, and ``shift`` with both clocks at 10 ns
sizing parameter    ``SUMMARY_BITS`` in ``tcu_slice_pkg``, planned at 24, accepted from 16 to 24
==================  ==========================================================================================

The top instantiates the slice four times without parameter overrides, and the four copies are one netlist and one layout. A slice has no index pin and learns nothing from a tie-off. Ring nodes are addressed by their position on the ring.

Targets
-------

These are the specification's targets. Timing is taken at SS, 0.63 V, 100 C with 5% OCV, and hold also at FF.

===============================  ============================================================================
Target                           Value
===============================  ============================================================================
``core_clk``                     943 ps, setup uncertainty 28 ps, hold uncertainty 8 ps
``core_clk``, 1.2 GHz grade      833 ps, every other target the same (release 1.4)
``ring_clk``                     10 ns, asynchronous to ``core_clk``
``shift`` mode                   both clocks at 10 ns
source inputs                    380 ps input delay
``trig_in``                      420 ps input delay
AXI4-Stream                      470 ps input and output delay
ring ports                       5 ns input and output delay
clock insertion                  at most 595 ps from the block port to any flop or SRAM clock pin
clock skew                       at most 100 ps, flat across both levels
threshold voltage                SLVT at most 25% of cells, LVT and RVT free
static IR drop                   at most 3% per rail (1.0% in the slice, 2.0% at the top), each ``fakeram_256x128`` at 4 mW, each ``fakeram_256x64`` at 2.5 mW
source port to SRAM write        at most 7 cycles
throughput                       four records per slice per cycle, lossless when each source owns its queue
slice starting utilization       53%
die area                         at most 14,900 um2 for the slice and 68,000 um2 for the top, the outlines of 53% at the RTL freeze (14,844 and 67,686 um2)
signal routing                   M1 to M6 in the slice, M1 to M7 at the top, M8 and M9 for power only
channel between stacked slices   at most 10 um
exclude filter ECO               at most 3% of slice cells touched, outline, pins and macros unchanged
===============================  ============================================================================

Port delays count from the mean clock arrival at the block's registers, because the clusters that produce the trace are balanced to that arrival. Port drivers are ``BUFx2_ASAP7_75t_L`` and loads are 5 fF.

Slice
-----

Each slice takes four sources. A source delivers ``src_valid`` and an 88-bit record per cycle, with 24 ID bits (source, context and event type, 8 bits each) and 64 secondary bits.

Pipeline
~~~~~~~~

=====  ========  ===============  ==========================================================================
Edge   Stage     Region           Work
=====  ========  ===============  ==========================================================================
0      port      main             record and valid registered, timestamp attached
1      match     main             masked ID match, first half of the bit filter (64 to 8 per summary bit)
2      message   main             second half of the bit filter, both messages formed
3      allocate  channel A        round robin per queue, write pointer increment and wrap, crossbar select, drop counting, summary delta
4      bank      channels A, B    crossbar output registered beside each bank's pins
5      write     macro columns    SRAM samples address, data and write enable
=====  ========  ===============  ==========================================================================

A record sampled at edge 0 is written at edge 5. The specification allows 7 cycles, but its stop rule captures records sampled up to three edges after the trigger's, and their writes land at the freeze edge, 8 cycles after the trigger. The record path therefore keeps exactly five edges and has no spare stage. No register is added on it, on ``trig_in`` to ``cap_run`` or on ``ts_value``, because each would move what the bench checks. A long path there is fixed inside its stage (more of the preselection in stage 1, copies of a select, placement). A register may be added only where the specification leaves the timing free, as on the drain buses, which run under credits, and on the AXI4-Stream output. The write pointer update in stage 3 is a one-cycle loop and stays one.

Bit filter and messages
~~~~~~~~~~~~~~~~~~~~~~~

Each summary bit of each source is a 64-to-1 selection of the secondary bits with a 6-bit select register of its own. At 24 summary bits that is 96 selections per slice. Stage 1 uses select bits [2:0] to pick one bit from each group of eight, and stage 2 uses bits [5:3] to pick one of the eight. The split is there for the wires rather than the logic, since each secondary bit fans out to 24 preselections in its summarizer.

- The detailed message (128 bits) holds the IDs, the secondary bits, a 32-bit timestamp and 8 flag bits (local source index, drop mark, first mark).
- The summary message (64 bits) holds the IDs, the summary bits and a 16-bit delta. Summary bits at and above ``SUMMARY_BITS`` read zero.
- The delta is a saturating count per source, kept in stage 3, of the cycles since that source's last written summary message. It is set to 0xFFFF at capture start and restarts at one when stage 3 grants a summary write of that source. A dropped, unmapped or excluded record leaves the base where it was. A saturating count cannot wrap, which a difference of two 32-bit timestamps would do after 2^32 cycles.
- The message being allocated takes the count as it stands, and only the count's next value depends on the grant. The count therefore sits beside the pointer loop and adds nothing to it.

Field positions are given in TAMPERE-TCU interface, section Capture.

Queues and crossbars
~~~~~~~~~~~~~~~~~~~~

Each buffer (detailed, summary) has four banks of 256 entries and a bank-to-queue map. Software gives each bank to one of up to four queues, and a queue is a circular buffer over its banks in ascending bank order. Each source maps to one queue per buffer, or to none.

- A queue accepts one message per cycle. Sources that share a queue arbitrate round robin in stage 3, and each loser increments its saturating 16-bit drop counter for that buffer.
- The crossbar is the two 4x4 selections that follow the grant, source to queue by the arbiter and queue to bank by the pointer, for 128-bit and 64-bit messages.
- At capture start the slice copies both bank-to-queue maps. The write pointers and the drain use the copy. A map written after the freeze therefore changes only the next capture.
- When each source owns a one-bank queue in both buffers (the reset mapping), all four records of a cycle are written and nothing is dropped. At that rate a one-bank queue wraps every 256 cycles.

Capture control
~~~~~~~~~~~~~~~

The top drives ``cap_run`` to all four slices through one register. A capture start clears the write pointers, wrapped marks, drop counters, round-robin priorities, marks and delta counts, and copies the maps. A trigger or a STOP lowers ``cap_run``, and all four slices stop writing at the same edge, 8 cycles after the event.

- The top reports the buffers frozen only after the last write has landed, and a drain command is accepted only while they are frozen. Capture writes and drain reads cannot meet on the single SRAM port.
- A capture start is refused while a drain is busy, and the refusal shows in the top's STATUS register.
- Writes to the match, filter and queue-map registers are refused while the slice is capturing. A half-written match or a select split over two stages would otherwise produce settings that software never wrote.

The exact edges are given in TAMPERE-TCU interface, section Start, stop and freeze.

Memories
~~~~~~~~

========  ====================  =================  =========  ======================  ==========
Buffer    Macro                 Size               Per slice  Wrapper                 Input pins
========  ====================  =================  =========  ======================  ==========
detailed  ``fakeram_256x128``   16.72 x 84 um      4          ``tcu_sram_256x128``    138 each
summary   ``fakeram_256x64``    16.72 x 42 um      4          ``tcu_sram_256x64``     74 each
========  ====================  =================  =========  ======================  ==========

The macros are single-port, with all pins on one M4 edge. The kit's Liberty views are typical only (0.7 V, 218 ps clock to output, 50 ps setup and hold), so every timing figure that involves a macro is an estimate. The kit's behavioural model ORs a write into the old word, and the testbench uses a model of the macro pins written for this project.

Top
---

- Timestamp. A 32-bit counter in ``core_clk`` reaches each slice on ``ts_value`` through the same number of registers, and all slices stamp alike.
- Trigger and capture state. ``trig_in`` is registered at the spine's foot. The capture state machine (IDLE, RUNNING, STOPPING, FROZEN, DRAINING) drives ``cap_run`` and records the trigger time.
- Ring master. The ring enters at the south edge, passes the top node and then slices 0, 1, 2 and 3, and leaves at the south edge. Each node decrements the node index of a frame, and the node that receives zero executes it. A ``core_clk`` register is reached through a four-phase request and acknowledge across the crossing, within the gap that the 20-byte frame leaves for it. Each frame returns a status.
- Drain engine. After a freeze and a DRAIN command it visits slices 0 to 3, and in each the detailed queues 0 to 3 and then the summary queues 0 to 3. Each queue becomes one packet with a header beat, and summary entries are packed two to a beat. Each slice streams on a 128-bit ``drn_data`` bus of its own under credit flow control, and the spine may add pipeline registers on any slice's path. The receive buffer holds one credit round trip, which lets a slice stream one detailed beat, or one summary entry, a cycle. Each summary bank is a single-port macro read once a cycle, so a summary beat of two entries takes two cycles.

A full drain of all four slices, with the reset mapping and all queues wrapped, is 6,176 beats (1,024 detailed and 512 summary beats per slice, plus 32 headers). With ``axis_tready`` held high it takes about 8,700 cycles, or 8.2 us at 943 ps (estimate). Each slice sends its 1,024 detailed beats and 1,024 summary entries at one a cycle, and the headers and a few cycles of command latency per queue come on top.

Resets
------

Both resets are asserted asynchronously and released through a synchronizer in each level. All functional flops outside the synchronizers use synchronous reset, because the ASAP7 scan flops have no asynchronous reset. Each reset must be held low for at least 8 ``ring_clk`` cycles (80 ns) and at least 8 ``core_clk`` cycles, with both clocks running.

The ring side of each node learns that its ``core_clk`` side is in reset from an alive flag, which the core side drives and the ring side synchronizes. While the flag is low the node withdraws any raised request and answers NO_RESPONSE. The core side accepts a request only after it has seen the request low since its reset ended. The minimum of 8 cycles in each clock covers the flag's two to three cycles of synchronization, the withdrawal of the request and the return of the handshake to idle. What each reset does alone is specified in TAMPERE-TCU interface, section Resets.

Scan
----

The block has 24 chains, and each reaches a top port directly.

============  ===============  ============  ======================
Chains        Owner            Clock         Length (estimate)
============  ===============  ============  ======================
5k to 5k+3    ``u_slice_k``    ``core_clk``  about 1,340 flops each
5k+4          ``u_slice_k``    ``ring_clk``  about 150 flops
20 to 22      ``tcu_top``      ``core_clk``  about 800 flops each
23            ``tcu_top``      ``ring_clk``  about 200 flops
============  ===============  ============  ======================

A chain stays in one clock domain and ends on no synchronizer's first stage. In ``shift``, ``test_mode`` holds the synchronized resets released. Clocks, resets, ``scan_en`` and ``test_mode`` are the only slice ports not registered inside the slice, because a registered ``scan_en`` would change a cycle late. The chains are stitched by location after the first global placement, and the stitch gives their real lengths.

Size
----

=============  ==============================  ==============================================
Part           Cells as placed                 Basis
=============  ==============================  ==============================================
``tcu_slice``  about 25,000 and 8 macros       release 1.2 as routed, 5,201 scan flops
``tcu_top``    about 9,000                     release 1.2 as routed
block          about 109,000 and 32 macros     four slices and the top
=============  ==============================  ==============================================

Release 1.1 placed 26,461 cells in each slice and 11,323 in the top, 117,167 in the block. The clock gates of release 1.2 took out the hold multiplexers of the configuration words and of the drain FIFO entries, and the delay cells replaced the chains of hold buffers, so the slice came to 24,874 cells and the top to 9,076, 108,572 in the block (run ``signoff-4``). Nothing was added to reach the earlier count. The spare cells of release 1.3 (section Spare cells) are counted apart from these figures.

The bit filter moves the size most. At 24 summary bits its 96 selections are about a fifth of the slice. Each summary bit costs about 230 cells per slice (68 flops and 36 eight-to-one selections), so the accepted range of 16 to 24 bits spans about 1,800 cells (estimate). ``SUMMARY_BITS`` is set after the first synthesis to come nearest 26,000 placed cells. Throughput does not depend on it. Hold buffers that remain after the clock tree count in the totals.

Slice floorplan
---------------

Outline
~~~~~~~

Starting utilization is standard-cell area, with scan flops, over the core area that the macros leave free.

========================  ================  ==============================================
Quantity                  Value             Basis
========================  ================  ==============================================
macro area                8,427 um2         4 x 1,404.48 + 4 x 702.24 um2
cell area                 3,600 um2         estimate, first synthesis replaces it
free area at 53%          6,792 um2         3,600 / 0.53
core height               126.09 um         84 + 42 um of one column, up to 467 rows of 0.27 um
core width                121 um            (8,427 + 6,792) / 126.09 = 120.7 um
========================  ================  ==============================================

The die of the slice is its core, because the slice grid has no core ring. The width follows the first synthesis at 53%, and the height stays at 126.09 um whatever the cell count.

The first synthesis (run ``slice-synth-1``) gave 3,018 um2 of cells at ``SUMMARY_BITS`` = 24, and with scan flops the slice came to 117.72 x 126.096 um at 53.06%. The summary bank of each column stands two M4 pitches (0.096 um) above the detailed bank, because its lowest pin broke M4 spacing when the two macros touched (run ``slice-route-1``). At 16 summary bits synthesis gave 17,741 cells against 20,329, about 330 cells a bit. We keep 24, the top of the accepted range, because the slice stays under 26,000 cells as placed (22,698) and routed (24,764 with hold buffers).

Columns and regions
~~~~~~~~~~~~~~~~~~~

The slice has four macro columns on its spine side. Column k holds detailed bank k at the south and summary bank k at the north, flush with the core's south and north edges, with the 0.09 um left over between them. Seen from the outer edge the order is:

- the main logic region,
- column 0, pins towards the spine,
- channel A,
- column 1, pins towards the outer edge,
- column 2, pins towards the spine,
- channel B,
- column 3, pins towards the outer edge, its back on the spine edge.

Each channel serves the two columns that face it, and columns 1 and 2 stand back to back. In the kit's LEF the pins are on the macro's left edge, so a column with its pins towards the spine is placed MY in ``u_slice_0``.

===========  ===========  ==========  ==============  =====================  =========  ===========
Region       Width        Area        Row area        Cell area (estimate)   Density    Row density
===========  ===========  ==========  ==============  =====================  =========  ===========
main logic   30.12 um     3,798 um2   3,546 um2       2,100 um2              55%        59%
channel A    12 um        1,513 um2   1,009 um2       800 um2                53%        79%
channel B    12 um        1,513 um2   1,009 um2       700 um2                46%        69%
slice        121 um       6,830 um2   5,564 um2       3,600 um2              53%        65%
===========  ===========  ==========  ==============  =====================  =========  ===========

- The main logic region holds the port registers, the summarizers, stage 2 and the configuration registers (about 3,200 flops).
- Channel A holds stage 3 (arbiters, pointers, delta counts and crossbar) and the stage 4 registers of banks 0 and 1 (about 1,350 flops).
- Channel B holds the stage 4 registers of banks 2 and 3, the drain read path, the ring node, the drop counters and the spine interface (about 900 flops).

Each region's density is budgeted over its area, as the slice's 53% is, and is at most about 60% at the start. Rows stop 2 um short of each macro, and the row densities that the placer sees are therefore higher. Channel A is the region at risk, at about 79% of its rows. If the first placement confirms it, we move part of the stage 3 copies of the messages (768 flops, about 280 um2 in all) to the spine side of the main logic region. Moving half of them brings channel A to about 65% of its rows and the main logic region to about 59% of its area, which spreads the slice's 65% row density evenly. The first placement reports the density of each region, and its congestion map is read before the floorplan is frozen.

The stage 2 messages (768 bits) cross column 0 on M6, where they take about 45% of the tracks that the straps leave free. The bank buses of banks 2 and 3 and the read data of banks 0 and 1 cross columns 1 and 2, and take about 48% (estimate).

Channels and taps
~~~~~~~~~~~~~~~~~

The channel width follows from channel A, the fuller of the two. Keeping its 800 um2 of cells within 60% of its area needs 800 / (0.6 x 126.09) = 10.6 um, and we plan about 12 um. A wider channel takes its width from the main logic region.

The platform cuts rows 2 um from a macro edge. A 12 um channel therefore has rows of 8 um. The stock tap command places no taps in rows shorter than 14 um beside a macro. A 14 um channel (10 um rows) would already get none, and its cells would lie far beyond the tap spacing. We therefore place the taps in the channel rows with a script of our own, and the channel width is then free to follow the area.

Pins
~~~~

The 356 source pins are on the outer edge on M6, one group for each source. The groups follow the source order from south to north, and each takes one quarter of the edge (31.52 um). Inside a group ``src_valid[s]`` is the lowest pin, and the record bits follow in ascending order from ``src_record[88s]`` to ``src_record[88s+87]``. The pins are placed by name before the pin placer runs and are fixed, so the order does not follow the placement.

=========  ================  ===================  ======================
Group      Lowest pin        Highest pin          Pin centres
=========  ================  ===================  ======================
source 0   ``src_valid[0]``  ``src_record[87]``   1.232 to 31.376 um
source 1   ``src_valid[1]``  ``src_record[175]``  31.696 to 62.864 um
source 2   ``src_valid[2]``  ``src_record[263]``  63.184 to 94.416 um
source 3   ``src_valid[3]``  ``src_record[351]``  94.736 to 125.776 um
=========  ================  ===================  ======================

- Each pin stands on an M6 track (0.064 um pitch) whose centre is at least two tracks from the nearest M6 strap, because the pin placer moves a pin off a track one pitch from a strap. The two tracks nearest each corner stay empty.
- A quarter has 404 to 406 free tracks, and its 89 pins are spread evenly over them. The step is 0.256 or 0.32 um, and about 1.2 um where a strap pair passes, which gives a mean pitch of 0.343 to 0.355 um and a span of about 31 um for each group.
- The transposition from the four source groups to the bit order of the bank pins is made inside the slice. Every source's messages reach the detailed banks' write data pins (39 to 76 um) and the summary banks' (103 to 121 um), whichever quarter its pins take.
- We keep the groups rather than interleave the sources bit by bit. An interleaved order would not keep a record bit at the height of its bank pins either, would spread each source's 64 filter inputs over about 89 um and would hand every core's bus the whole cluster edge. If placement shows overflow or setup loss, a new split of the region widths is used, since the record path has no stage to spare (section Pipeline). The order stays, and the outline does not grow.
- MY keeps the pin heights, so ``u_slice_2`` and ``u_slice_3`` present the same order from south to north as ``u_slice_0`` and ``u_slice_1``.
- Each source pin's port buffer stands beside its pin, and the wire to the port register in the main region (up to about 80 um) starts behind it. The cluster's driver and the top's port buffer then see one buffer input (under 1 fF) instead of that wire (15 fF).
- The other 204 signal pins are on the spine edge on M6 above column 3, grouped towards the south end. On alternate M6 tracks, with gaps for the M6 straps, they take about 29 um. The south end is nearer the foot for the upper and the lower slices alike, and MY keeps the pin heights.
- The supply pins are the slice's M6 straps.

Block floorplan
---------------

The die holds two stacked slices on each side of the spine. ``u_slice_0`` and ``u_slice_1`` are placed R0 with their outer edge west. ``u_slice_2`` and ``u_slice_3`` are their mirror images (MY). The lower slices sit on the south die edge, and the spine's foot lies between them.

===============================  ==================  ===================================================
Quantity                         Value               Basis
===============================  ==================  ===================================================
slice outline                    121 x 126.09 um     width from the cell estimate
channel between stacked slices   4.32 um             16 rows, within the 10 um limit
margin at the outer die edges    2 um                room for the top's wires to the source pins
spine width                      25 um               wires of the upper slices, see below
die                              271 x 256.5 um      2 x 121 + 25 + 2 x 2 wide, 2 x 126.09 + 4.32 high
===============================  ==================  ===================================================

The channel between stacked slices is plain, with no cells. It only keeps the slices apart, and 16 rows leave the upper slice on the top's row grid. As built (run ``top-route-1``), the slice is 117.72 um wide and 126.096 um tall, the die 264.44 x 255.96 um (948 rows), the channel 3.504 um and the outer margins 2 um, which hold a row of port buffers.

The spine is sized by its wires. The two upper slices send about 390 signals down the spine to the foot (184 each, and the ring between slices 0 and 1 and between slices 2 and 3). If half the M5 and M7 tracks are free for them (18 tracks per um of width), they need about 21 um. The top's cells (about 11,000, estimated at 1,500 um2) would fill a 12 um spine to 50%, and at 25 um the spine averages about 23%. The drain engine, the ring master and the output registers crowd at the foot, which is held to at most 50% in the top's first placement. The top's synthesis sets the final width, which stays at or below 50% utilization and no narrower than the wires need.

The south edge at the foot carries the 222 pins of the AXI4-Stream, the ring, ``trig_in``, the clocks, the resets and scan. On alternate M5 tracks (0.096 um) they take 21.3 um of the spine's 25 um. The lower slices' spine pins also end at the foot, where the four 128-bit drain buses converge.

Power
-----

The slice grid has M1 and M2 rails under the rows and M5 and M6 straps, and its supply pins are on M6. The top grid has M7 straps and an M8 and M9 mesh, is fed from the bump array above it, and joins each slice at the M6 pins. The static IR drop limit of 3% per rail is divided between the levels, because their drops add.

=======  ======  ========================  ============  =========================================
Level    Share   Drop per rail at 0.63 V   Current       Path
=======  ======  ========================  ============  =========================================
slice    1.0%    6.3 mV                    104 mA        slice M6 pins to a cell rail or macro pin
top      2.0%    12.6 mV                   425 mA        bumps to the slice M6 pins and the top's own cells
=======  ======  ========================  ============  =========================================

The first routed layouts set this split. The slice read 0.78% on its own grid (run ``slice-route-1``), which leaves it about a fifth in hand at 1.0%. The top's grid carries the current of all four slices and its own down from the bumps, 268 mW in the top's power run with each slice at 65.78 mW, about 4 W/mm2 on average and 4.4 W/mm2 over the slices. It read 3.08% against an earlier 1.0% share (run ``top-route-1``), with one feed point a bump and an array that left one net's nearest column about 40 um from the east and west edges. The top's 2.0% is budgeted for the bump array below, with one net's outer columns about 32 um from those edges, and for the feed model in which each bump feeds the points of its strap that lie under its pad. Both levels' analyses use the same power, each slice at its own sign-off figure in all four places and the top's own cells where they stand, and ``check-ir`` holds the sum to the specification's 3%.

The currents of the first table are those of the sign-off power runs. The estimate below came before them and is kept for its basis.

==============================  ============  ===================  ================================
Load                            Power         Current at 0.63 V    Basis
==============================  ============  ===================  ================================
``fakeram_256x128``, each       4 mW          6.3 mA               the specification
``fakeram_256x64``, each        2.5 mW        4.0 mA               the specification
macros of one slice             26 mW         41.3 mA              4 of each
cells of one slice              6 mW          9.5 mA               estimate
one slice                       32 mW         51 mA
cells of the top                2 mW          3.2 mA               estimate
block                           130 mW        206 mA               four slices and the top
==============================  ============  ===================  ================================

The cell estimate assumes about 5 pF of clock capacitance, a data activity of 0.2 at 1.06 GHz, and leakage. The sustained workload run gives the real activity. The currents are taken at the slow corner's 0.63 V, which gives the larger figure.

The macros draw 4.5 uA/um2 (256x128) and 5.7 uA/um2 (256x64), against about 1.4 uA/um2 in the logic regions. The largest drop in the slice is therefore expected over the macro columns, where the M5 straps feed the macros' M4 rails. The first power grid analysis gives the drop of each level.

Clocks
------

``core_clk`` must reach every flop and SRAM clock pin within 595 ps of the block port, with at most 100 ps of skew, measured flat across both levels. The same limits hold for ``ring_clk``, whose trees are small. The ``shift`` mode uses the functional trees.

The split of the insertion and the skew between the levels, and the SRAM clock offset, are derived in TAMPERE-TCU timing plan, section Clocks. In short, the top tree gets 230 ps to the slice clock pins and the slice 330 ps inside, with 60 ps of skew in a slice and 30 ps between slices.

- The four slices are one layout with the same internal insertion. The 30 ps between slices is therefore spent at the top's four slice clock pins, which the top balances. The lower slices get the delay that the upper ones spend on distance.
- The top's flops are balanced to the slices' mean sink arrival, inside the same 100 ps.
- Inside the slice the SRAM clock pins join the register tree and are not left on a separate macro tree.
- Flops and clock buffers are LVT, except the stage 4 flops that drive the SRAM pins, which are RVT for their longer clock to output at FF.
- The top's flops are balanced to the slices' mean over SS and FF together, since the slices' gated trees scale otherwise between the corners than the top's.

The macros need 50 ps of hold at all corners. A stage 4 flop beside the pins gives about 42 ps of clock to output at FF after derate, against 50 ps plus 8 ps of hold uncertainty. Each of the 848 SRAM input pins of a slice would miss by about 16 ps, which would take 1,700 to 4,200 hold buffers. The SRAM clock pins therefore arrive ahead of the stage 4 flops of their bank, at least 24 ps at FF, where the hold binds, and at SS no more than the slice's 60 ps of skew allows (estimate, typical-only SRAM model). The band is derived in TAMPERE-TCU timing plan, section Clocks. Hold at FF after the clock tree, with the count of hold buffers, is recorded in the runs.

Clock gates
-----------

Each gate is one ``tcu_clock_gate``, a wrapper around the kit's LVT integrated clock gate (``ICGx2_ASAP7_75t_L``), with ``scan_en`` as its test enable, so every gate is open in shift and the functional enable acts in a capture cycle. Synthesis keeps each instance and infers no gate of its own, and no other clock gate cell leaves the dont-use list.

=======================================  =====  =============================================================
Group                                    Gates  Enable
=======================================  =====  =============================================================
each configuration word of a slice       30     the word's write strobe, or the synchronized core reset
each source's stage 0, 1 and 2           12     the valid that enters the stage and the capture flag that travels with the record from stage 0
each bank's stage 4 data and address     8      capture running, or a drain of that bank
the slice's drain data                   1      a drain command active
the top's drain receive, FIFO entries    13     the command, each entry's write, and a FIFO entry to send or the reset
and stream output
=======================================  =====  =============================================================

Valid flops, the chip and write enables of the SRAMs, counters, pointer loops, the stage 3 registers, the timestamp pipeline, the synchronizers and the ``ring_clk`` domain stay on the free clocks. Enables come from flops, at most through a small decode, never from the stage 3 pointer loop. Every gate whose group holds flops with a reset value opens while its level's synchronized reset is asserted. Each gate has an assertion beside it that says when its enable must be low. The gates hold 3,672 of a slice's 5,201 flops and 1,703 of the top's 2,289.

Each gate sits beside its group and drives that group's subtree, inside the slice's 330 ps of insertion and 60 ps of skew. Hold is repaired with the kit's delay cells (HB1xp67 to HB4xp67, LVT and RVT), which the repair may use for hold alone. The scan chains keep the flops of one gate together, because a shift path between two gated subtrees sees both branches in its hold check.

Exclude filter
--------------

After sign-off the slice gets an exclude filter as an ECO. It is a masked compare of each source's context ID (record bits [15:8]) that suppresses the summary write only. Two new ring registers set it, EXCL_VALUE and EXCL_MASK, each with one 8-bit field per source. A record is excluded when its source's mask field is nonzero and the masked context matches the value. We prepare for it now.

- The two register addresses are reserved in the slice register map and read as zero.
- Each source's summary valid passes through one gating point before stage 3, where the filter will act. An excluded record then takes no summary queue slot, counts no summary drop and leaves the delta count running.
- A mask field of zero turns that source's filter off. The reset value then excludes nothing, and software written for the frozen design runs unchanged.
- The change needs about 200 to 400 cells per slice (estimate, from 64 register flops, four 8-bit compares and the register decode), against the 780 cells that 3% of 26,000 allows. The space near the ring node and the summarizers takes them without moving the outline, the pins or the macros.

Spare cells
-----------

From release 1.3 both levels hold groups of spare cells, so that a later change of function can be made in metal alone. A flow script inserts them after the first global placement, before the scan chains are stitched, from the list ``SPARE_GROUP`` in each level's flow settings. The RTL holds none of them, and every size figure counts them apart from the function's cells.

Group mix
~~~~~~~~~

Each group holds 16 cells and one tie pair. We took the mix from the cells that the exclude filter edit added to the frozen slice of release 1.2 (393 cells, from the edit's change list of run ``eco-3``) and from the cells of the drop status change, which is expected to be a metal change of about 13 gates and one flop.

=========================  =====  ======================================  ===========================================
Cell                       Group  Exclude filter edit                     Drop status change (estimate)
=========================  =====  ======================================  ===========================================
``SDFHx1_ASAP7_75t_L``     2      78 scan flops (20% of its cells)        the status flop
``NAND2x1_ASAP7_75t_R``    2      8 NAND2, 2 NAND3, 15 AND2 to AND5       the AND-OR with the clear, the read join
``NOR2x1_ASAP7_75t_R``     2      15 NOR2, 42 OR2                         the OR of the eight drop marks, the clear
``AOI21x1_ASAP7_75t_R``    2      118 OAI22, 1 AO31                       the AND-OR with the status flop
``OAI21x1_ASAP7_75t_R``    2      as above                                as above
``XOR2x1_ASAP7_75t_R``     1      32 XNOR2 in the context compare         none
``INVx1_ASAP7_75t_R``      3      14 inverters                            polarity of the OR tree and the read join
``BUFx4_ASAP7_75t_R``      1      68 buffers on loads far from a driver   a long changed net
``HB1xp67_ASAP7_75t_R``    1      none                                    hold on a changed net
``TIEHIx1``, ``TIELOx1``   1, 1   none                                    the tie nets of the group
=========================  =====  ======================================  ===========================================

- The flops are the design's own scan flop. Their D is tied low through the group's zero net, their clock joins ``core_clk`` ahead of the clock tree, so the tree builder takes them as ordinary sinks on ungated leaves, and the stitch puts them on the chains like any flop. Their nets carry no dont_touch of their own, so their shift links take hold repair, and a flop that repair resizes still serves.
- Every other spare is dont_touch, with its output open and each input tied through its group's tie pair. NAND2, AOI21, XOR2, the inverters, the buffer and the delay cell are tied low, and NOR2 and OAI21 high, so every output rests at a steady level. With its third input at that tie, an AOI21 already acts as a NAND2 and an OAI21 as a NOR2, which gives a group eight two-input gates for an OR or AND tree.
- The delay cell stays barred to repair everywhere else. A group holds one because a metal change can mend hold on a changed net only with a delay cell that is already placed.
- The drop status change joins registers across the slice, so it is expected to take three to five groups and about 20 spares. The trial of its queries on each frozen build gives the real count.

Placement
~~~~~~~~~

Each span of rows forms a region, and spans narrower than 5 um (the margin rows of the top's source port buffers) take no group. A region gets the fewest grid points whose reach, 2 um short of 20 um for the group's extent and legalization, covers all of it, and a point with no function register within 30 um at the first placement is dropped. The groups are legalized and then fixed, so the later placements work round them. The stage fails when a function register lies more than 20 um from the centre of the nearest group after detailed placement, and the final layout is measured again (``spares.rpt`` in each stage folder).

=============  ===========  ========================================  ======  ===========
Level          Reach        Regions                                   Groups  Spare cells
=============  ===========  ========================================  ======  ===========
``tcu_slice``  Manhattan    main logic (2 x 6), channels A and B (5)  22      396
``tcu_top``    Euclidean    spine (1 x 10, two dropped)               8       144
=============  ===========  ========================================  ======  ===========

The reach is Manhattan in the slice, as the metal change's wires run. There it costs 22 groups against 13 Euclidean ones, or 0.3 points of utilization. In the top's 23 um spine a Manhattan reach leaves each group about 13 um of height, and it took 16 groups, 3.8% of the top's placed cells, so the top counts the reach as Euclidean.

On the frozen build of release 1.3 the worst register lies 16.8 um from its group in the slice (Manhattan) and 16.2 um in the top (Euclidean). The spares are 1.5% of the slice's cells and 1.6% of the top's, and their 46.2 um2 take the slice's starting utilization from 52.52% to 53.24% in the same outline (run ``spares-1``).

Drop status change
------------------

After release 1.3's sign-off the slice takes one small change of function, STATUS bit 1 "drop since start", as a metal-only ECO on top of the exclude filter ECO. Only spare cells are used and only metal and via layers change. The bit's edges are specified with the change, in the patch ``eco/drop_status.patch``.

- The bit is set at the edge after a loss, so that the change starts from registers. Bit 0 of each of the eight drop counters (four sources, detailed and summary) leaves zero only at the first counted loss after a clear, and the counters and the bit are cleared at the same edges, so the bit's next state is the OR of those eight bits and its own value, cleared by ``capture_start`` (``run_port`` and not ``run_delay``) and by the synchronized core reset.
- The STATUS select has no net of its own after synthesis, and keeping its name would cost 47 cells, so the change decodes the address from the ring node's address registers. The new term joins read data bit 1 ahead of ``u_regs.response_data[1]`` through an XOR2, since that bit is zero on every STATUS read of the exclude filter design.
- The edit finds every net from register names, ports and the gates between them, and maps the change onto the nearest free spares. The same queries run as a trial on every frozen build (``make metal-trial``), fail on a net that they cannot find, and list the spares that the change would take.
- A metal change can resize no cell, so the trial also makes the change in a copy of the exclude filter ECO's slice and times every read data bit in flat timing at 833 ps, the changed nets priced by their placement estimate at the wire values of the routed metal changes, and fails below +10 ps.
- Only the changed nets are routed again. A scratch session reads the patched DEF, holds every other net as a special net with its wires, routes the changed nets and splices their wiring back, so that neighbours and clock trunks stay as they are.
- The top keeps its layout. A slice input that missed hold at the top would be mended with the top's own spares, and the top stage stops if one does.

Speed grades
------------

From release 1.4 the block has a second speed grade at 1.2 GHz (833 ps), with the same function on the same outline. Each database is closed at 833 ps and signed off at both grades: at 943 ps by the configurations of release 1.3 against the specification's limits, and at 833 ps against the locked limits ``tcu_slice-1200`` and ``tcu_top-1200``, which differ only in the ``core_clk`` period. The frozen pair and the metal ECO's pair, which ships, are judged at both grades. The exclude filter ECO's pair is judged at 943 ps, and its logic at 833 ps inside the metal pair.

- The constraints read the period from ``CORE_CLK_PERIOD`` (943 ps by default), each sign-off configuration sets it in its modes, and the layout flow sets 833 ps. Nothing else in the constraints differs.
- The port delays are the neighbours' own path delays and stay in ps (TAMPERE-TCU timing plan, section Speed grades). The slice port budgets hold at both grades.
- Each 833 ps configuration names a design file with the period and target at 0.833 ns, so that the bench, the gate-level runs and the power workload run at the period of the constraints. ``flow/grade_configs.py`` makes both from the 943 ps files.
- Each top configuration names the slice run of its own grade and pair, and ``make signoff`` runs it after that run.
- The frozen tables stay in the 943 ps configurations, because that check does not depend on the period.
- The bench holds at both grades. The ring is asynchronous to the core and the specification fixes no ring latency in core cycles, so the bench takes every wait that stands for a ring latency from what it has seen or from both periods, steps the core clock's phase before each calibration and phased launch, and counts each watchdog from its test's start (TAMPERE-TCU testbench). It is run at 1.000 ns, 943, 909, 834, 833 and 800 ps.

The power goals at 833 ps keep release 1.2's energy a cycle for everything except the specification's fixed macro power (26 mW a slice, 104 mW for the block).

=========  ========================  =================================
Level      Goal at 943 ps            Goal at 833 ps
=========  ========================  =================================
slice      58 mW                     26 + 32 x 943/833 = 62.2 mW
block      236 mW                    104 + 132 x 943/833 = 253.4 mW
=========  ========================  =================================

The static IR drop is judged at both grades against the same shares (1% slice, 2% top, 3% in all), at the workload and at the capture window's power. The SRAM clock pins and the clock leaf buffers are ungated, so the slice's drop at the capture window grows by about 13% at 833 ps.

