TAMPERE-TCU integration notes
=============================

TAMPERE-TCU is delivered as one hard block, ``tcu_top``, which holds four placements of the hardened capture slice ``tcu_slice`` on either side of a vertical spine. The chip connects it to the trace sources of the four clusters, the cross-trigger, the trace funnel and the debug register ring. The die is 264.44 x 255.96 um as routed (run ``top-route-1``). Port functions, registers and the behaviour on each reset are specified in TAMPERE-TCU interface, and the floorplan and its sizes are derived in TAMPERE-TCU plan.

Ports by interface and edge
---------------------------

Cluster k feeds slice ``u_slice_k`` and sources 4k to 4k+3. Source pins sit on the die edge beside that slice's outer edge, facing the cluster. Everything else is on the south edge at the spine's foot.

==================  ====================================================  ============  ============================
Interface           Ports                                                 Clock         Edge
==================  ====================================================  ============  ============================
cluster 0           ``src_valid[3:0]``, ``src_record[351:0]``             ``core_clk``  west, south half
cluster 1           ``src_valid[7:4]``, ``src_record[703:352]``           ``core_clk``  west, north half
cluster 2           ``src_valid[11:8]``, ``src_record[1055:704]``         ``core_clk``  east, north half
cluster 3           ``src_valid[15:12]``, ``src_record[1407:1056]``       ``core_clk``  east, south half
cross-trigger       ``trig_in``                                           ``core_clk``  south, spine foot
trace funnel        ``axis_tdata[127:0]``, ``axis_tkeep[15:0]``,          ``core_clk``  south, spine foot
                    ``axis_tlast``, ``axis_tvalid``, ``axis_tready``
register ring       ``ring_in_data[7:0]``, ``ring_in_valid``,             ``ring_clk``  south, spine foot
                    ``ring_in_sof``, ``ring_out_data[7:0]``,
                    ``ring_out_valid``, ``ring_out_sof``
clocks and resets   ``core_clk``, ``ring_clk``, ``core_rst_n``,                         south, spine foot
                    ``ring_rst_n``
scan                ``scan_en``, ``test_mode``, ``scan_in[23:0]``,                      south, spine foot
                    ``scan_out[23:0]``
power               ``VDD``, ``VSS``                                                    M9 mesh
==================  ====================================================  ============  ============================

The block is built for the port delays in TAMPERE-TCU plan, section Targets. Each source record goes straight into the slice's port register, and ``trig_in`` into a register at the foot. The port delays count from the mean clock arrival at the block's registers, and the clusters must be balanced to that arrival. In flat timing of the final layouts of release 1.1 the slices' registers arrive on average 347 to 349 ps after the ``core_clk`` port at SS and 204 to 205 ps at FF, and the top's own registers 6 ps earlier at SS and 21 ps earlier at FF (run ``top-route-3``). The top's Liberty view carries the same tree, so a timer that reads it with propagated clocks sees the real arrival.

Source pins
-----------

A cluster must present its sources in the order of the block's source ports, which stand on M6 at the heights of the slice pins, 2 um outside the slice. Each source is then a straight wire on one M6 track.

- Each source is one group, with ``src_valid[i]`` lowest and ``src_record[88i]`` to ``src_record[88i+87]`` above it in ascending order.
- The four groups of cluster k follow its sources 4k to 4k+3 from south to north, one group in each quarter of its slice's edge (31.52 um).
- Within a group the pins step 0.256 or 0.32 um, and about 1.2 um where a strap pair of the slice passes. The mean pitch is 0.343 to 0.355 um, and a group spans about 31 um.
- The east slices are mirrored (MY), which keeps the heights. Their groups run from south to north as on the west edge.

============  ====================  ====================  ======================
Local source  Block sources         Clusters 0 and 3      Clusters 1 and 2
============  ====================  ====================  ======================
0             4k                    1.232 to 31.376 um    130.832 to 160.976 um
1             4k+1                  31.696 to 62.864 um   161.296 to 192.464 um
2             4k+2                  63.184 to 94.416 um   192.784 to 224.016 um
3             4k+3                  94.736 to 125.776 um  224.336 to 255.376 um
============  ====================  ====================  ======================

The heights are pin centres from the die's south edge. Clusters 0 and 1 face the west edge and clusters 3 and 2 the east edge, so the east edge carries sources 12 to 15 and then 8 to 11 from south to north. The hand-off pin order file gives every pin's place, and a line for each group with its span and mean pitch.

Clocks and resets
-----------------

==============  ===============================  ==========================================================================================
Signal          Value                            Note
==============  ===============================  ==========================================================================================
``core_clk``    943 ps (1.06 GHz) or 833 ps      capture, drain and the trace funnel interface;
                (1.2 GHz), 10 ns in ``shift``    both grades run on the same layout
``ring_clk``    10 ns in both modes              asynchronous to ``core_clk``
``core_rst_n``  active low                       at least 8 ``ring_clk`` cycles (80 ns) and at least 8 ``core_clk`` cycles, with both clocks running
``ring_rst_n``  active low                       at least 8 ``ring_clk`` cycles (80 ns) and at least 8 ``core_clk`` cycles, with both clocks running
==============  ===============================  ==========================================================================================

A reset shorter than that, or one held while a clock is stopped, may leave a ring access or a pipeline stage uncleared. Both resets may be asserted asynchronously and are synchronized inside each level, and the chip needs no reset synchronizer for the block. The two resets can be asserted alone or together.

- After ``core_rst_n`` rises, an access to a ``core_clk`` register answers normally once its byte 6 reaches its node 6 or more ring cycles, and 4 ``core_clk`` cycles plus 3 ring cycles or more, after the release. An earlier one may answer NO_RESPONSE. The configuration is back at its reset values and must be written again.
- The ring accepts the first frame whose byte 0 is sampled at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, or later. Frames on the ring during the reset are lost and must be sent again.

Trace funnel
------------

The funnel sees one packet for each queue that owns a bank, with a header beat first, and may hold ``axis_tready`` low for any length of time. ``axis_tdata``, ``axis_tkeep`` and ``axis_tlast`` carry meaning only while ``axis_tvalid`` is high. A core reset drops ``axis_tvalid``, and a packet in progress ends without ``axis_tlast``. The funnel must therefore be reset with the block, by ``core_rst_n`` or by a reset that covers it, and must discard the partial packet. A ring reset alone leaves a drain running.

From release 1.4 the stream ports come from a two-entry register slice at the spine's foot, and ``axis_tready`` loads only its few flops. The latency from the drain FIFO to the port is that of release 1.3, and so is the drain rate, at which a slice streams one detailed beat, or one summary entry, a cycle. The end of the drain is counted from the last beat accepted at the port, as TAMPERE-TCU interface, section Drain, gives it.

Scan
----

The block has 24 chains, all rising edge, each in one clock domain and each running straight from a ``scan_in`` port to the matching ``scan_out`` port.

=========  =============  ============
Chains     Owner          Clock
=========  =============  ============
0 to 3     ``u_slice_0``  ``core_clk``
4          ``u_slice_0``  ``ring_clk``
5 to 8     ``u_slice_1``  ``core_clk``
9          ``u_slice_1``  ``ring_clk``
10 to 13   ``u_slice_2``  ``core_clk``
14         ``u_slice_2``  ``ring_clk``
15 to 18   ``u_slice_3``  ``core_clk``
19         ``u_slice_3``  ``ring_clk``
20 to 22   ``tcu_top``    ``core_clk``
23         ``tcu_top``    ``ring_clk``
=========  =============  ============

In ``shift`` both clocks run at 10 ns, ``test_mode`` is high and holds the synchronized resets released, and ``scan_en`` is high, which also holds every clock gate open. In a capture cycle ``scan_en`` is low and the gates' functional enables act. In functional mode both are low and the scan outputs carry no meaning. The chains are stitched by location in the layout, and their lengths in the frozen databases are as follows. The slice's ``core_clk`` chains end on an inverting scan flop, so each inverts the data an odd or even number of times as the scan shift simulation traces it.

==============================  ================  ============================
Chains                          Frozen            With the exclude filter
==============================  ================  ============================
slice ``core_clk`` (4 a slice)  1,273 to 1,274    see the ECO's run record
slice ``ring_clk`` (1 a slice)  146               see the ECO's run record
top ``core_clk`` (20 to 22)     704 to 705        704 to 705
top ``ring_clk`` (23)           188               188
==============================  ================  ============================

The ``core_clk`` chains hold the spare flops like any other flop, 44 in each slice and 16 in the top, with their data input tied low, so a spare flop shifts as any chain flop does and captures a zero. The lengths are those of the frozen build with spares (run ``spares-1``).

Power
-----

The block is fed over its ``VDD`` and ``VSS`` pins on M9, which belong to the top's M8 and M9 mesh. The slices take their supply from the top only. The block's limit for static IR drop is 3% per rail at the slow corner (0.63 V), shared as 1.0% in the slice and 2.0% at the top, and the chip grid's drop up to the bumps comes on top of it. Each level's analysis takes every slice at its own sign-off power in all four places and the top's own cells where they stand. The derivation of the split is in TAMPERE-TCU plan, section Power, and the measured drops are in the README's table of results.

Bump array and power feed
-------------------------

The block is fed from a bump array above it, one net per bump column. The VDD and VSS columns alternate 25 um apart, and the bumps of each net lie 50 um apart along and across the columns, so both nets share the same rows. The array is symmetric over the die, with a VDD column on the die's vertical centre line and a row on its horizontal centre line. The outer VSS columns then lie 7.22 um from the east and west edges and the outer VDD columns 32.22 um, and the top grid is sized for that 32.22 um side run.

==========================  =================================================================
Item                        Value
==========================  =================================================================
bump pitch of one net       50 um, along and across the columns
VDD to VSS column offset    25 um
pad                         16 um square, centred on the bump
array origin                VSS bump at (7.22, 27.98) um from the die's lower left corner
VDD columns                 x = 32.22 + 50k um, k = 0 to 4, 25 bumps
VSS columns                 x = 7.22 + 50k um, k = 0 to 5, 30 bumps
rows                        y = 27.98 + 50k um, k = 0 to 4
==========================  =================================================================

The top grid follows the array.

- Each net has a 2 um M9 strap every 10 um, and the other net's straps lie 5 um off, so every bump column lands on the centre of a strap of its own net. These straps are the block's supply pins.
- The M8 straps carry the current sideways. They are 2 um wide and alternate between the nets every 3 um, the kit's widest strap at the spacing that it asks for.
- M7 straps of 0.544 um repeat every 5.4 um for each net over the whole die, the spine and its foot included, and join the slices' M6 straps. Each margin row also has a 0.288 um strap of each net between its end caps.

Sign-off's drop analysis feeds each bump on the M9 strap of its own net under its pad, at eight 2 x 2 um squares along the strap that together cover the 16 um of the pad. That gives 200 feed points for VDD and 240 for VSS. A pad also lies over two straps of the other net, which it does not feed. The analysis is static and takes every bump as an ideal supply, so the drop in the bumps and the package comes on top of it.

The grid script and the feed point list both derive the array from the die's centre. A new die size therefore moves the array with it, while a package that needs another origin needs both changed.

Hand-off views
--------------

``make handoff`` writes the views of the frozen databases to ``frozen/``, those of the databases with the exclude filter to ``eco/`` and those with the drop status change on top of it to ``metal/``, a folder for each level, with a README of its own and a checksum for every file.

==============================  ==================================================================
View                            Content
==============================  ==================================================================
GDS                             the merged layout of each level, the SRAMs as black boxes
netlist                         Verilog of each level, with the scan chains stitched
DEF                             the placed and routed design of each level
SPEF                            extracted parasitics of each level, one file for every corner
LEF                             the abstract of ``tcu_top`` and of ``tcu_slice``
Liberty                         timing models of ``tcu_top`` and ``tcu_slice`` at SS, TT and FF
SDC                             the sign-off constraints of each level in ``func`` and ``shift``,
                                at 943 ps and, as ``LEVEL_MODE_1200.sdc``, at 833 ps (not in
                                ``eco/``), with the port delays' reference pins resolved
pin order                       every pin of each level with its edge, layer and place
slice port budgets              the budgets of TAMPERE-TCU timing plan as a table
==============================  ==================================================================

Two grades run on the same layout, and the hand-off says which databases are signed off at each and which constraints go with them:

==============  ===========================================  ============================================
Grade           Signed off                                   Constraints
==============  ===========================================  ============================================
1.06 GHz        ``frozen/``, ``eco/`` and ``metal/``         ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
1.2 GHz         ``frozen/`` and ``metal/``                   ``LEVEL_func_1200.sdc``, ``LEVEL_shift_1200.sdc``
==============  ===========================================  ============================================

``metal/`` ships at either grade, with that grade's SDC of both modes: it holds both changes, the exclude filter and the drop status bit. ``frozen/`` and ``eco/`` are the databases it was derived from, handed over with it. ``eco/`` has no 833 ps sign-off configuration and carries no 1.2 GHz SDC. The LEF and Liberty views are one set for both grades, written with the flow's constraints at 833 ps.

- Each port delay of the SDC counts from the clock pin of one register (``-reference_pin``), the one nearest the mean clock arrival at SS, TT and FF together, so the SDC reads in any timer without the sign-off procedures. Sign-off picks that register again at each corner, so it can count from another register near the mean, and so can another timer with delays of its own: on the frozen slice of the second closing build of release 1.3, OpenROAD reading the project's constraints took a register whose late arrival lies 1.24 ps from the SDC's at SS. The reference can lie behind a clock gate in either mode. OpenSTA and OpenROAD pass no clock edge through a gate whose test enable is held at 1, so ``scan_en`` must stay free wherever the ``shift`` SDC is read, as it is in the SDC itself.
- The extraction rules of the kit have one corner, so one SPEF serves SS, TT and FF.
- The Liberty views were written one corner a session from the final layouts, with the clock trees propagated. They leave out exceptions given with ``-through`` or ``-to``, so they can be a little tighter than the SDC.
- The SRAMs have a typical view only, and both levels take it at every corner with a 10% derate. Every timing figure that passes an SRAM, and the SRAMs' share of the power and of the drop, rests on that view.
- The ECO databases keep the frozen outline, pins, pin order and macro placement, and their LEFs are the same as the frozen ones, pin for pin. The metal slice's LEF lists the supply pins first.
- Both levels hold spare cells (instances ``spare_g*``), counted apart from the function's cells. Their gates are tied through a tie pair of their group with open outputs, and their flops are on ungated ``core_clk`` leaves and in the scan chains with the data input tied low.

Exclude filter change
---------------------

The databases in ``eco/`` carry the exclude filter. Each slice node gains two ``core_clk`` registers with one 8-bit field per source (source i in bits 8i+7 to 8i). They are written only while capture is stopped, like the other configuration registers, and read back as written.

==========  ==============  ===========  ===============================================================
Index       Name            Reset        Function
==========  ==============  ===========  ===============================================================
0x0C        EXCL_VALUE      0x00000000   context ID that a source's records are compared with
0x0D        EXCL_MASK       0x00000000   bits of the context ID that take part, a zero field is off
==========  ==============  ===========  ===============================================================

A record of source i is excluded when mask field i is nonzero and its context ID (record bits 15 to 8) equals value field i in every bit that the mask sets. An excluded record writes no summary message, takes no summary queue slot, counts no summary drop and does not move the source's delta. Its detailed message is written as before. In the frozen databases both indices read zero and a write to them returns OK and has no effect, so software written for the frozen design runs unchanged on either. The ports, the outline, the pins and the macro placement are the same in both.

Drop status change
------------------

The databases in ``metal/`` carry the exclude filter and, on top of it, slice STATUS bit 1, "drop since start". The bit is read-only. It is set at the edge after any source of the slice loses a detailed or a summary message that counts in DROP_DET or DROP_SUM, and it is cleared by an accepted START, at the same edge as the drop counters, and by a core reset. In the frozen and the exclude filter databases it reads zero. The change was made in metal and spare cells alone, so the slice's base layers, its clock tree, ports, pins and outline are those of the exclude filter databases, and the top's layout is the exclude filter top's.
