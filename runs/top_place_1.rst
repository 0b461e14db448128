Top placement, run 1
====================

This run took ``tcu_top`` from synthesis through detailed placement on the planned floorplan, with the four slices as hardened blocks. The slice abstract (LEF, and Liberty at SS and FF, each corner written in a session of its own from the slice's flow constraints without their driving cells) was written from the slice's first placed database. That database has no clock tree, so the views carry ideal clocks, and every timing figure below that crosses a slice pin is an estimate.

What was run:

- ``make tcu_top-abstract tcu_top-synth tcu_top-floorplan tcu_top-place tcu_top-image``, with the slice's placed database taken as it stood and not rebuilt;
- ``signoff run signoff/tcu_top.toml --early build/tcu_top/place/place.def``.

Floorplan
---------

==============================  ===================  ==============================================
Quantity                        Value                Source
==============================  ===================  ==============================================
slice outline                   117.72 x 126 um      the abstract
die                             264.44 x 255.69 um   2 x 117.72 + 25 + 2 x 2 wide, 947 rows high
spine                           25 um                between the inner slice edges
channel between stacked slices  3.6 um               upper slices at 129.6 um, see below
outer margins                   2 um                 no rows, wires to the source pins only
foot fence                      23 x 63.45 um        drain engine and ring master at 50%
==============================  ===================  ==============================================

The upper slices sit on the first height that is a whole number of rows (0.27 um) and of M6 tracks (0.064 um), which is 129.6 um. Their M6 pins then lie on the top's tracks, and the channel is 3.6 um. Each source pin is placed on the die edge on the track of the slice pin that it feeds. The 222 foot pins are spread over the 424 M5 tracks of the spine that no M7 strap covers.

Results
-------

============================================  =====================================
Figure                                        Value
============================================  =====================================
cells after synthesis                         6,441, of which 2,145 registers
cells after placement (without 1,894 taps)    9,563
spine utilization                             26.5% (1,554 of 5,868 um2)
foot fence utilization                        56.7% (826 um2)
threshold mix                                 RVT 90.8%, LVT 6.5%, SLVT 2.7%
worst setup slack, ``core_clk``, SS           +79.4 ps (estimate, ideal clocks)
worst setup slack, ``ring_clk``, SS           +545.0 ps (estimate, ideal clocks)
total negative slack                          0
slew, load and fanout misses                  none
top scan chains                               662, 662, 662 (``core_clk``), 155 (``ring_clk``)
============================================  =====================================

The timing is taken on the placement with the flow's constraints (5% derate on cells and nets, 28 ps setup uncertainty) and the slices' SS view. The SRAMs sit inside the slices, whose views are written per corner, so no instance at this level has a typical-only view and the 10% derate applies to nothing here. The layout picture is ``build/tcu_top/place/place.png``.

::

    worst slack to core_clk     79.4 ps
    worst slack to ring_clk    545.0 ps
    u_drain_engine   1751 registers, median y 36.9 um, 90% below 59.0 um
    u_regs            243 registers, median y 22.0 um, 90% below 62.2 um

The early sign-off run passed lock, placement (taps), constrained, exceptions and sdc, and ended SIGNOFF PARTIAL as an early run must.

Cause and fix
-------------

The first placement left the drain engine spread up the spine, with its median register at 97.3 um and a tenth of its registers above 138.9 um. The receive mux and the FIFO sit between the four ``drn_data`` buses, and the upper slices' pins at 130 to 145 um pull them north, while a density of 0.5 spreads 1,375 um2 of cells over half the spine. We fenced the drain engine and the ring master into the south end of the spine. Their registers are found by name, and a cell without a name joins when every net on it reaches only members, ports or pins of the lower slices. The fence is sized at 50% and checked again before detailed placement for the buffers that repair adds.

With the fence, three placements of nearly the same floorplan ended between -43.9 ps and +45.6 ps. The worst path is the stream's handshake: ``axis_tready`` arrives 470 ps into the cycle and selects the 145 output registers and the FIFO's pop in the same cycle. The stock placement repairs slew, load and fanout only, so we added a setup repair after detailed placement, followed by the slew repair again and a second legalization.

================================================  =============  ============  =======
Placement                                         Median y of    Worst slack   Cells
                                                  drain engine   ``core_clk``
================================================  =============  ============  =======
no fence                                          97.3 um        +102.6 ps     7,506
fence, stock repair                               35.0 um        -43.9 ps      10,546
fence, setup and slew repair after placement      36.9 um        +79.4 ps      9,563
================================================  =============  ============  =======

The remaining critical path (``axis_tready`` to the FIFO's ``reserved`` count) is a long RTL path. A registered ready in front of the output register would take it out of the port budget.

Smaller faults met on the way:

- The core is cut to whole rows, so a die of 255.6 um left the upper slices outside it. The die is now 947 rows high.
- Alternate M5 tracks gave 211 places at the foot for 222 pins, because six M7 straps cross the spine and the rails reach them through stacked vias with M5 pads. The pins are spread over every free track instead.
- The stock detailed placement step sets no barred cells, and the first setup repair put in 2,562 of them (``*xp*``). The repair hook now sets them.
- That repair also put a hold buffer on ``drn_credit`` of ``u_slice_1``, which joined the fence and drove 80 um of wire. Slice pins now count as part of the foot only below the fence's top.

Open and not checked
--------------------

- The clock tree, routing, hold at FF, IR drop, DRC and LVS were not run. The V6 and V8 cut pitches (0.078 and 0.114 um) follow the kit notes and are not yet checked by a deck.
- The source ports feed the slice pins with no top-level buffer, because the outer margins have no rows. Sign-off's electrical check wants a buffer at each switching port, so this is expected to show there.
- The committed sign-off configuration gives the slice no Liberty, so the early run did not judge paths into or out of the slices. A second early run with the views named in a local copy of the configuration gave the same verdict and still reported no Liberty.
- The slice views have ideal clocks. The slice's clock latency and the balancing of the four slice clock pins are still to come.
- The 5% derate of the top's constraints also applies to the slice view's arcs, which already carry the slice's own derate.
- The placed netlist was not proved equal to the RTL.
