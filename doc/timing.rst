TAMPERE-TCU timing plan
=======================

TAMPERE-TCU is timed at two levels. The hardened slice ``tcu_slice`` is closed on its own against one set of port budgets, and the top ``tcu_top`` is closed with the four slices as blocks. Both levels have two clocks, ``core_clk`` and ``ring_clk``, which are asynchronous to each other, and two modes, ``func`` and ``shift``. Every boundary path between the levels runs from one register to another, because the slice registers each data port and the top registers its side of every slice port. The exceptions are the clocks, the resets, ``scan_en`` and ``test_mode``, and the source and scan ports, which the top passes from the block edge straight to the slice pins.

Both levels are closed at 833 ps and signed off at 943 ps and at 833 ps (section Speed grades). We derive the clock budgets, the slice port budgets and the exceptions here. The targets themselves are listed in TAMPERE-TCU plan, section Targets.

Corners and derates
-------------------

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with the specification's uncertainty of 28 ps for setup and 8 ps for hold. Cell and net delays carry a 5% OCV derate, early and late.

The SRAM macros (``fakeram_256x128``, ``fakeram_256x64``) have one typical view at 0.7 V, which both corners use. Their arcs therefore get a 10% derate, early and late, and every figure that involves a macro is an estimate. Their setup and hold checks (50 ps) are taken as the view gives them.

Clocks
------

``core_clk`` must reach every flop and SRAM clock pin within 595 ps of the block port, with at most 100 ps of skew, measured flat across both levels. We split this between the levels as follows.

===========================================  ========  =========================
Part                                         Budget    Margin against the target
===========================================  ========  =========================
block port to a slice clock pin (top tree)   230 ps
slice clock pin to a flop or SRAM clock pin  330 ps
insertion                                    560 ps    35 ps under 595 ps
skew inside a slice                          60 ps
skew between the four slice clock pins       30 ps
skew                                         90 ps     10 ps under 100 ps
===========================================  ========  =========================

- The four slices are one layout, so the 30 ps between slices is spent only at the slice clock pins. The top balances those pins, and the lower slices get the delay that the upper ones spend on distance.
- The top's own registers are balanced to the middle of the slices' arrivals, and the top's register ahead of each slice input on the spine stands beside that slice's pins. Each slice's mean arrival then lies within 15 ps of the top's.
- The tree builder balances the top's registers to the latest sink that the slice's timing view gives (its ``max_clock_tree_path``), not to the slices' mean. That sink lies about 35 ps after the slice's mean register arrival at SS, so the top's registers came 29 ps (release 1.0) to 46 ps after the slices' mean. The top therefore puts buffers ahead of each slice's ``core_clk`` pin after the tree is built, one at a time on all four and LVT or RVT, as long as each brings the offset at SS nearer zero. It counts the slice's mean from its register mean, which the slice writes beside its view, because the middle of the view's clock tree paths lies about 17 ps early. In run ``top-route-3`` one LVT ``BUFx2`` moved the slices by 25 ps, and in flat timing the top's registers then lie 6 ps before the slices' mean at SS and 21 ps before it at FF.
- Registers at either end of a boundary path stay within 30 ps of their own level's mean arrival, which is inside the spread that sign-off allows for port registers. The port budgets below rely on it.
- ``ring_clk`` has the same limits and small trees. The ``shift`` mode uses the functional trees at 10 ns.

The macros need 50 ps of hold at every corner, which binds at FF. The SRAM clock pins therefore join the register tree ahead of the stage 4 flops of their bank, and the lead, the mean latency of a bank's input flops less its macro's, is set at FF. A macro input's hold slack at FF is the lead, plus the clock to output of its stage 4 flop and the inverter ahead of the pin, less the macro's hold and the uncertainty, less the derate on the clock branches that the flop and the macro do not share, and less the distance by which the input flop lies ahead of its bank's mean. The figures below are those of the frozen slice of release 1.2 at FF after extraction, on the pins that carry no hold cell (run ``lead-1``).

=========================================================  ================
Term of a macro input's hold slack at FF                   Release 1.2
=========================================================  ================
RVT ``SDFHx1`` clock to QN and ``INVx1`` into the pin      55.7 to 66 ps
macro hold                                                 50 ps
hold uncertainty                                           8 ps
5% derate on the unshared branches, after CRPR             2.5 to 13.1 ps
input flop ahead of its bank's mean                        up to 3 ps
=========================================================  ================

The stage 4 flops drive the pins through an inverter, because the scan flop has only QN, and the inverter into the macro's 6 fF gives 18 to 20 ps on top of the flop's 38 ps. The plan's 42 ps was that of an LVT flop without it. With the worst of every term at once, +8 ps would take 26 ps of lead, but the terms do not meet on one pin. On the first trial's tree with its hold cells taken out, the worst input of each bank needed 17.6 to 23.3 ps of lead at FF for +8 ps. The band's lower end is therefore 24 ps at FF.

At SS the macro is the slice's earliest sink. Its lead plus the distance by which the latest register follows the bank's mean must stay within the slice's 60 ps of skew. In release 1.2 that distance was 8.1 to 18.8 ps at SS, which leaves a bank 41.2 to 51.9 ps, and the band's upper end is this limit, taken for each bank on the layout at hand. The lead costs the short paths from stage 4 into the macros as much setup, and the macros' read paths gain it. Those paths keep at least 295 ps at SS (run ``lead-1``), so the macros' setup does not bind.

The lead is a difference of tree delays, and it shrinks from SS to FF by a factor of 1.45 to 1.75, the more the larger the share of cells in it (release 1.2 and the candidates of the tree step). 24 ps at FF is therefore 35 to 42 ps at SS, which the tightest bank's 41.2 ps only just holds, so the band is narrow. The band of 30 to 40 ps at SS that releases 1.1 and 1.2 used gave 11.8 to 26.0 ps at FF, and the macro inputs took 571 hold cells.

- The tree step times each place where a macro can join, on a tree net above its input flops, directly or through one of six LVT buffers, at both corners, and keeps the one nearest 26 ps at FF, with at most 42 ps at SS (40 ps until the closing build of release 1.3, which left three summary banks at 22.7 to 23.6 ps at FF). From the tree to the final extraction the lead moved by -0.5 to +4 ps at FF and by -0.3 to +6.6 ps at SS in the trials, and the latest register's latency at SS varied by 9 ps between trials, so the band leaves the tree about 1 ps at each end (run ``lead-1``).
- Setup repair moves the flops' arrivals, so the macros are hung again after it, before hold is repaired.
- The flow's hold repair also pads ends that already meet its 10 ps margin. With the hold cells of the first trial's tree taken out, it put a cell on 309 macro inputs whose slack lay between 10 and 20 ps, so a lead inside the band still leaves some macro inputs a hold cell (164 of 848 in run ``lead-1``).
- The register sinks stay within a 20 ps band, which leaves the macros their place inside the slice's 60 ps.

Modes
-----

=========  ============  ============  ==========================================  ==========================
Mode       ``core_clk``  ``ring_clk``  Case analysis                               Ports timed to a budget
=========  ============  ============  ==========================================  ==========================
``func``   943, 833 ps   10 ns         ``scan_en`` and ``test_mode`` held at 0     functional ports
``shift``  10 ns         10 ns         ``test_mode`` held at 1, ``scan_en`` free   scan ports
=========  ============  ============  ==========================================  ==========================

In ``shift`` the tester holds ``scan_en`` high, but the constraints leave it free. Held at 1, it would hold the test enable of every clock gate at 1, and OpenSTA and OpenROAD pass no clock edge through such a gate, so in those timers the registers behind the gates (most of the flops, TAMPERE-TCU plan, section Clock gates) and every chain hop into or out of them would go untimed. The router's timer, which the own checks use, passes the clock there, but the constraints must hold in any timer that reads them. Free, the clock passes every gate in every timer, and each scan flop is timed on its scan input and on its functional input, which ``func`` times as well.

In each mode the ports of the other mode get a bound instead of a budget (see Exceptions). The two clocks stay asynchronous in ``shift``. Each chain stays in one clock domain, so no shift path crosses, and the functional crossings keep their ``func`` bounds.

Slice port budgets
------------------

The slice is closed against one set of budgets that holds in all four placed contexts. Each budget is the part of the period that the top takes, counted from the slice's own mean clock arrival, and the slice keeps the rest less the uncertainty. The derivation uses the slice pin farthest from the foot, which lies on an upper slice. MY keeps the pin heights, so ``u_slice_1`` and ``u_slice_2`` see the same spine distances, as do ``u_slice_0`` and ``u_slice_3``. The clock offsets come from the clock plan above and hold for every slice.

The top's wires follow from the floorplan in TAMPERE-TCU plan. An upper slice's spine pins lie between 130 and 160 um above the south die edge and 12.5 um from the spine's centre, so a top wire from the foot is at most about 175 um long. The top's register ahead of each slice input stands beside that slice's spine pins, and the distance from the foot is covered register to register inside the top, where it has the whole period. The slice outputs go to the drain engine's receive register at the foot. The figures below are estimates from OpenSTA on the kit's SS Liberty with the 5% derate, with 70 um of M6 (12.3 fF) between BUFx4 repeaters.

===================================================  ========  ========
Spine ports in ``core_clk``                          Inputs    Outputs
===================================================  ========  ========
clock to output of the top's register (DFFHQNx2)     57 ps
top wire, beside the pins or from the foot           10 ps     150 ps
slice select before the top's register (AO22, OR2)             60 ps
setup of the top's register                                    23 ps
top register late on the top's mean                  30 ps     30 ps
slice mean early on the top's mean                   15 ps     15 ps
top's need                                           112 ps    278 ps
budget at the slice pin                              400 ps    440 ps
top's margin                                         288 ps    162 ps
slice's part (943 - 28 - budget)                     515 ps    475 ps
===================================================  ========  ========

In the first routed top these registers sat at the foot, and the spine inputs of the upper slices took 406 to 459 ps (run ``checks-final-1``).

The drain outputs first had 400 ps. On the top's grid for the bump array, the drain bus of ``u_slice_0`` took 404 ps to the receive register at the foot, with four BUFx2 on the wire and 131 ps in the slice select (run ``top-route-2``), where the estimate above gives 278 ps. The slice's own output path takes about 150 ps at SS. The output budget is therefore 440 ps, which leaves the slice 475 ps.

We keep the margin at the top, where four 128-bit drain buses converge at the foot and may need a detour or a pipeline register.

- The source ports have no register in the top. The top's need is the specification's 380 ps at the block port, about 30 ps for the port's ``BUFx2`` at SS, 5 ps of wire to the slice pin beside it, and up to 30 ps by which the top's reference, the mean of its own registers, may lie after the slice's mean. That makes 445 ps, and the first routed layouts read 26 ps of such offset (run ``checks-final-1``). The budget is therefore 480 ps. It leaves the slice 943 - 28 - 480 = 435 ps for its port buffer, the hold buffers and the port register's setup, which take about 150 ps at SS.
- The ring is registered in the top between every two nodes, so each ring hop runs from one ``ring_clk`` register to another. Its budget at the slice pin is 5 ns each way, the same split as at the block ports, and the top needs 252 ps of it.
- The scan ports pass from the block port to the slice pin without a register. Their budget in ``shift`` is the block's 5 ns, plus 150 ps of top wire and 15 ps of clock offset, rounded up to 5.5 ns.
- The hold side of every ``core_clk`` input budget is -15 ps, that of the drain outputs -15 ps and that of the scan inputs -10 ps. The top adds no delay cell ahead of a slice input, so the slice repairs hold at its inputs, beside its port registers, for data that may change before its own mean arrival. In release 1.1 the top's registers were balanced to the slices' mean at SS and ran 21 ps before it at FF, and the earliest input change seen at a slice pin was 5.6 ps before the slice's mean, on a source pin, which has only the top's port buffer and wire behind the block port (run ``signoff-3``, ``check-budgets``). With the clock gates of release 1.2 the slices' trees scale otherwise between the corners than the top's, so the top balances its registers to the mean of both corners: in the frozen build of release 1.3 they run 24.5 ps after the slices' mean at SS and 12.9 ps before it at FF (run ``signoff-5``, 23.5 and 14.5 ps in release 1.2). The earliest source change then comes 6.7 ps before the slices' mean at FF, so -15 ps keeps 8.3 ps of margin, and the scan inputs' earliest change comes 1.1 ps before it, so -10 ps keeps 8.9 ps. The drain outputs' side was set on an earlier build of release 1.2 whose top needed them held until 5.4 ps after the slice's mean at SS. The frozen build needs them held at least 44 ps less long, and the -15 ps side stays for the margin. Releases 1.0 and 1.1 used -40 ps on the inputs and -20 ps on the drain outputs, from a top whose receive registers were clocked up to 30 ps after the slices' mean. In a trial on release 1.1's netlist, -15 ps in place of -25 ps on the inputs took the slice's hold cells at global route from 1,891 to 1,717 (run ``slice-route-4``). With a zero hold side on the inputs, the first routed top of release 1.0 put a delay cell on each of its 1,424 source ports, which broke the source budgets (run ``checks-final-1``).

=================================================  ============  =========  ========  ========
Slice ports                                        Clock         Mode       Input     Output
=================================================  ============  =========  ========  ========
``src_valid``, ``src_record``                      ``core_clk``  ``func``   480 ps
``ts_value``, ``cap_run``                          ``core_clk``  ``func``   400 ps
``drn_cmd_valid``, ``drn_cmd_buffer``,             ``core_clk``  ``func``   400 ps
``drn_cmd_queue``, ``drn_credit``
``drn_data``, ``drn_valid``, ``drn_last``          ``core_clk``  ``func``             440 ps
``ring_in_*``, ``ring_out_*``                      ``ring_clk``  ``func``   5 ns      5 ns
``scan_in[3:0]``, ``scan_out[3:0]``                ``core_clk``  ``shift``  5.5 ns    5.5 ns
``scan_in[4]``, ``scan_out[4]``                    ``ring_clk``  ``shift``  5.5 ns    5.5 ns
=================================================  ============  =========  ========  ========

All slice inputs are driven by a ``BUFx2_ASAP7_75t_L`` and all outputs carry 5 fF, as at the block ports. The budgets also stand in the slice's sign-off configuration as port limits, so sign-off holds the slice's constraints to them. Sign-off judges each level against its own constraints and does not compare the levels, so the flat timing run across both levels is what shows that the budgets add up.

The routed layouts of release 1.1 hold these budgets in all four contexts (run ``top-route-3``, ``check-budgets``). The source paths take 436 to 438 ps before the slice pin, the spine inputs 153 to 186 ps, the ring inputs up to 441 ps of their 5 ns, and the drain outputs 299 to 411 ps of their 440 ps. Release 1.0 first read 530 ps on the source paths, when the top still gave each source port a delay cell for hold, and widened the source budget to 480 ps once the slice repaired its inputs' hold itself (run ``slice-route-2``).

Speed grades
------------

The constraints take the ``core_clk`` period from ``CORE_CLK_PERIOD``, 943 ps unless it is set. Each sign-off configuration sets it in its modes, 943 ps for the specification's grade and 833 ps for the 1.2 GHz grade, and the layout flow closes at 833 ps. The bounds of one period (crossings, resets and scan ports in ``func``) follow the same variable, and nothing else differs between the grades.

The port delays are the neighbours' own path delays, so they stay in ps at both grades: 380 ps on the source inputs, 420 ps on ``trig_in``, 470 ps on the AXI4-Stream ports and 5 ns on the ring, counted from the mean clock arrival. At 833 ps an AXI4-Stream output and ``axis_tready`` keep 833 - 470 - 28 = 335 ps inside the block. The stream outputs therefore come from flops beside their pins at the spine's foot, ``axis_tready`` loads only the flops of a register slice there, and the term that holds ``axis_tvalid`` low in reset comes from a flop at the foot through one gate.

The slice port budgets are derived again at 833 ps. The top's need at each slice pin is made of wire, buffers and clock offsets and does not change with the period, so the budgets above serve both grades, and only the slice's part shrinks.

===================================================  ========  ===========  ==============  ==============
Slice ports                                          Budget    Top's need   Slice at 943    Slice at 833
===================================================  ========  ===========  ==============  ==============
``src_valid``, ``src_record``                        480 ps    445 ps       435 ps          325 ps
``ts_value``, ``cap_run``, drain commands            400 ps    112 ps       515 ps          405 ps
``drn_data``, ``drn_valid``, ``drn_last``            440 ps    278 ps       475 ps          365 ps
===================================================  ========  ===========  ==============  ==============

The slice's own part of a source path is its port buffer, the hold cells and the port register's setup, about 150 ps at SS, and that of a drain output is also about 150 ps, so each keeps more than 150 ps at 833 ps. The reset bound of one period leaves the top 833 - 400 = 433 ps for the 150 ps of spine wire and the buffer tree to the four slices.

In flat timing at 833 ps the closing build of release 1.4 keeps +10.7 ps of setup at SS on the frozen pair and +10.6 ps on the metal ECO pair. We read the five worst ``core_clk`` endpoints in ``func`` in a flat timing session of its own on that build (run ``signoff-7``), with the netlists, parasitics and constraints of the flat timing check. All five are stream outputs of lane 4, and all start at the lane's copy of ``read_side`` in the register slice at the spine's foot. Of the 335 ps that the port delay and the uncertainty leave inside the block, the clock takes 59.2 ps. The launch flop is among the latest sinks of the flat tree, at 397.6 ps against 403.7 ps for the latest, and it comes 14.9 ps after the register at the mean arrival that the port delay is counted from. On the 308 ps of tree that this register does not share with the launch flop, its early arrival lies another 44.3 ps before its late one. The flop (an SLVT ``SDFHx1``) drives the lane select through an ``INVx2`` with 9 loads and a ``BUFx2`` with 10, at about 80 ps of slew, and the ``OAI22x1`` of the mux and the port buffer (``BUFx2`` into 5 fF) take the rest. The wires are short, and no path crosses a slice edge or starts at an SRAM.

================================  ====================  ============  ===========  =========================================================================
Start                             End                   Slack frozen  Slack metal  What limits it
================================  ====================  ============  ===========  =========================================================================
``u_drain_engine.read_side[4]``   ``axis_tdata[68]``    +10.7 ps      +10.6 ps     clock 59.2 ps, flop and lane select 174.4 ps, mux and port buffer 90.7 ps
``u_drain_engine.read_side[4]``   ``axis_tdata[65]``    +12.8 ps      +12.6 ps     clock 59.2 ps, flop and lane select 174.4 ps, mux and port buffer 88.7 ps
``u_drain_engine.read_side[4]``   ``axis_tdata[79]``    +12.8 ps      +12.7 ps     clock 59.2 ps, flop and lane select 174.4 ps, mux and port buffer 88.6 ps
``u_drain_engine.read_side[4]``   ``axis_tdata[64]``    +14.4 ps      +14.2 ps     clock 59.2 ps, flop and lane select 174.4 ps, mux and port buffer 87.1 ps
``u_drain_engine.read_side[4]``   ``axis_tdata[69]``    +15.0 ps      +14.8 ps     clock 59.2 ps, flop and lane select 174.4 ps, mux and port buffer 86.5 ps
================================  ====================  ============  ===========  =========================================================================

The metal ECO leaves the top unchanged, so these paths run through the same cells and wires on both pairs. On the metal pair the clock term is 0.16 ps larger only because another slice register lies at the mean arrival. On the frozen pair every endpoint below +42.7 ps is a stream output. The first other endpoint is a drop counter bit of ``u_detail_alloc`` inside the slices, at +42.7 ps on the frozen pair and +35.8 ps on the metal pair. Every path meets, so no RTL change is planned for the grade.

Resets and static inputs
------------------------

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and reach only the clear pins of the two-stage reset synchronizers, one for each clock domain in each level. The synchronizer retimes the release, so the raw reset needs a bound and no removal check. The bound is one ``core_clk`` period (943 ps, or 833 ps in the 1.2 GHz grade) from the block port to every synchronizer, of which the slice takes 400 ps from its pin. The top's 543 ps (433 ps) covers the 150 ps of spine wire and the buffer tree to the four slices.

Note that the reset's assertion also reaches ``ring_out_valid`` and ``axis_tvalid`` through a synchronizer's clear pin. The timer does not trace through clear pins, so these paths are not timed, which suits an assertion that is asynchronous by definition.

``test_mode`` is held by case analysis in both sign-off modes, and ``scan_en`` in ``func``. In ``shift``, ``scan_en`` gets a bound of one 10 ns shift cycle and no hold check, as in the flow constraints.

Clock domain crossings
----------------------

Each ring node takes an access to its ``core_clk`` registers across the crossing with a four-phase handshake, and every signal that crosses belongs to it.

=============================================================  ============  ============  ================================================
Signal                                                         From          Scheme        Taken by
=============================================================  ============  ============  ================================================
``request``                                                    ``ring_clk``  synchronizer  two-stage synchronizer
``access_write``, ``access_address``, ``access_write_data``    ``ring_clk``  held data     register enabled by the synchronized request
``acknowledge``, ``alive``                                     ``core_clk``  synchronizer  two-stage synchronizer
``response_status``, ``response_data``                         ``core_clk``  held data     register enabled by the synchronized acknowledge
=============================================================  ============  ============  ================================================

The node decodes every frame into its frame registers, and at the edge that raises the request it copies the write flag, the address and the write data into the access copy, with byte 6 taken from the input register as it arrives. The ``core_clk`` side reads only the copy. The first synchronizer stage samples the request at some ``core_clk`` edge, and the copy is taken two ``core_clk`` edges later at the earliest. The copy is loaded again only by the next request, and the ring side raises that only when the handshake is idle, after the acknowledge has returned and fallen. The copy is therefore held from the request's rise until the acknowledge has returned, which makes the fields' crossing reason true by construction, and frames that pass in the meantime change only the frame registers. A ring reset drops the request without waiting for the acknowledge. It lasts at least 8 ``core_clk`` cycles, and the register blocks acknowledge at the edge after the request, so the ``core_clk`` side has finished the access in flight before a new request can rise. The proof ``tests/proofs/ring_node_fields`` shows that at every start of an access the ``core_clk`` side's fields equal those of the frame that raised the request, with both clocks free, any ring input, resets of the specified length and that acknowledge.

In release 1.0 the ``core_clk`` side took the frame registers themselves, and a later frame could change them before they were taken when ``core_clk`` was stopped or slow (TAMPERE-TCU design review, row 22).

In the other direction the acknowledge and the response leave on one ``core_clk`` edge, and the ring side takes the response two ``ring_clk`` edges after the acknowledge is first sampled.

A bound of one ``core_clk`` period on every crossing path therefore keeps each field settled at least one destination cycle before it is taken. The bound is set with ``set_max_delay -ignore_clock_latency``, and hold across the crossing is cut with ``set_false_path -hold``. There is no clock group and no full false path between the clocks, so every crossing path keeps a bound.

Exceptions
----------

Every exception has its reason written above it in the SDC. None is a multicycle path or a false path within one clock.

===============================================  =========  ===============================================================
Exception                                        Modes      Reason
===============================================  =========  ===============================================================
case analysis on ``scan_en`` and ``test_mode``   both       selects the mode (both at 0 in ``func``, ``test_mode`` at 1 in ``shift``)
10 ns bound and no hold check from ``scan_en``   ``shift``  held by the tester through the shift, free so that every clock gate passes the clock
10% derate on the SRAM macros                    both       typical-only views
one-period bound and no hold check between       both       asynchronous clocks, see Clock domain crossings
``core_clk`` and ``ring_clk``
bound and no hold check from the resets          both       asynchronous assertion, with the release retimed
one-period bound and no hold check on the scan   ``func``   the chains carry no data in functional mode
ports
10 ns bound and no hold check on the             ``shift``  the functional ports carry no data in shift
functional ports
===============================================  =========  ===============================================================

Flow constraints
----------------

The flow closes each level with a third set of constraints, which differs from ``func`` in a few points.

- ``scan_en`` and ``test_mode`` are left free, so that repair sees the shift paths behind the scan muxes together with the functional paths. They get a bound of one 10 ns shift cycle, the time they have to settle when the tester switches them, and no hold check.
- The scan ports get budgets in their chain's clock (400 ps at the slice and 200 ps at the top), so that their hold at the ports is repaired. The top's 200 ps, 150 ps of wire and 15 ps of clock offset fit within the slice's 400 ps.
- At the slice, the clock ports have no driving cell, because the slice's timing views are written from these constraints and a driver on the clock pin would be counted into every arc.
