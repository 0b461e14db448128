eco-1: the exclude filter as an ECO of the routed slice
=======================================================

This run applied the exclude filter of TAMPERE-TCU plan, section The exclude filter, to the frozen slice of ``slice-route-2`` (the slice that ``make`` builds from commit 40282b3) with ``make tcu_slice-eco equivalence-slice-eco tcu_top-eco``, six threads. The RTL change stands in ``eco/exclude_filter.patch`` and is applied to a copy of the frozen sources. The frozen RTL, constraints and scripts were not edited. The figures below come from the ECO's own reports (``build/tcu_slice-eco/reports``) and the flow's timing report, one corner a session. The sign-off of the ECO databases is in ``signoff-2``.

The change
----------

The patch adds EXCL_VALUE (0x0C) and EXCL_MASK (0x0D) to each slice's register file, written through the existing accept and refuse logic and joined to the read data ahead of its register, and turns each source's summary gating point into the masked compare. The reference model gains the filter, and a directed exclude run joins the bench's last entry. On the patched design the bench, coverage and mutants pass at both levels (slice: 535 of 535 lines, 230 of 230 branches, 29 of 30 mutants; top: 732 of 732 lines, 328 of 328 branches, 30 of 30 mutants).

The patched slice needs 70 new registers, not 64. The 64 of the two new registers come with six bits of existing 32-bit registers that the frozen slice did not have: no frozen register used bits 31 and 30, so synthesis removed ``u_ring_node.write_data[31:30]``, ``u_ring_node.reg_wdata[31:30]`` and ``u_regs.response_data[31:30]``. The two ``write_data`` bits are ``ring_clk`` registers of the ring node by design, and they sit on a ``ring_clk`` leaf and the ring chain. The 64 new registers are ``core_clk`` scan flops on ``core_clk`` leaves.

The edit
--------

The edit starts from the frozen routed database, removes the fill, and adds only the logic difference: the new registers with write enables decoded from the existing address and accept signals, one level of logic per read data bit ahead of the read data register, and the compare with one gate on each source's summary valid. Every frozen cell is locked around each legalization. The new registers are placed near the summarizers, hung on the nearest ``core_clk`` leaves (at most six a leaf) and stitched into the nearest ``core_clk`` chains. The new nets are routed incrementally, and the fill is put back.

The touched cells are counted against the frozen run's count without taps and fill, 26,470 cells, so 3% allows 794.

=================================================  =======
Touched cells                                      Count
=================================================  =======
added: new registers (64 EXCL bits, 6 restored)    70
added: enables, read words, compare, gates         447
added: buffers from repair of the new nets         138
added: hold buffers on new paths                   8
removed: the gates that held response bits 31, 30  2
resized: threshold swaps on the worst setup paths  3
moved                                              0
total                                              668
=================================================  =======

The fill cells removed (866) and added (705) are listed in ``fill.txt`` and not counted. Each touched cell is listed with its reason in ``touched_cells.rpt``. The count was taken before routing (659) and again after the timing round (668).

Results
-------

=================================================  =================  =================
Figure                                             frozen             ECO
=================================================  =================  =================
setup at SS, flow report, extracted                +111.3 ps          +11.5 ps
hold at FF, flow report, extracted                 +5.3 ps            +5.6 ps
``core_clk`` register skew at SS                   not read           27.3 ps
``core_clk`` skew over all sinks at SS             58.0 ps            59.1 ps
slew of the 20 leaves with new registers, SS       24.5 to 36.4 ps    25.6 to 54.9 ps
routing violations                                 0                  0
equivalence with the patched RTL                                      EQUIVALENT
=================================================  =================  =================

The setup slack falls to +11.5 ps, because the compare reads the context bits from detailed payload registers that the frozen placement spread across the main region, and the allocator behind the gate had only 124 to 169 ps to spare. The timing round swapped three frozen cells on the worst paths to SLVT, which keeps their footprint and wires.

The top keeps its own netlist and layout. Its ECO database takes the ECO slice's views and GDS in all four instances. With them the worst hold at the 1,644 slice inputs is +11.6 ps at FF, so no hold repair was needed and nothing in the top was touched.

Sign-off's frozen check compares each ECO database with its frozen one: outline, pins, pin order and placement for the slice, with the two removed gates listed as exceptions, and also the netlist for the top. The touched-cell goal reads sign-off's own counts (``eco_touched_cells``), which equal the table above.

Room for the change
-------------------

``make eco-room`` counts the free sites of the frozen slice within 15 um of each source's summary valid register, where the filter acts. The four squares overlap.

=======  ================  ==============
Source   Free area         Free sites
=======  ================  ==============
0        181.0 um2         12,414
1        171.6 um2         11,770
2        177.0 um2         12,143
3        172.3 um2         11,816
=======  ================  ==============

Open and not checked
--------------------

- The setup margin of the ECO slice is small: +11.5 ps at SS in the flow and in flat timing, +19.6 ps at its sign-off (``signoff-2``). Registering the exclude flag at the match stage would give it room, but needs a change of the patch.
- The first cycle of the refusal window cannot be reached by two ring accesses, which are at least 5 edges apart, so the exclude run checks S-5 and S+5 there, and T+9 and T+10 exactly at the freeze.
- The ECO's design files name the patched copy under ``build/eco/src``, so the build folder must be ``build``.
