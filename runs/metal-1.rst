metal-1: the drop status change in spare cells and metal alone
===============================================================

This run makes the drop status change (slice STATUS bit 1) as a metal-only ECO on the
exclude filter ECO's routed slice of the frozen build with spares, with
``make tcu_slice-metal tcu_top-metal metal-trial NUM_CORES=4``. It ran in a tree that
joins this branch with the spare cells and the drop status patch, on copies of that
build's frozen and ECO databases of both levels, which were held with ``make -o``. The
configurations came from ``make metal-configs`` on the edit's list of changed nets.

Holding every other net
-----------------------

The router rips up and moves neighbours and clock trunks, whatever their wire type or
dont_touch. The edit therefore takes the wires of the changed nets alone, and a scratch
session reads the patched DEF, turns every other net into a special net whose wires become
special wires of the same shapes, and routes the changed nets. Their entries are spliced
into the patched DEF, which must then equal the start in every other net and in every
section outside NETS.

We tried the method first on the release 1.2 exclude filter ECO's final slice, with eight
real nets of two to about 200 wire segments stripped of their wires:

==========================================  =============================================
Step                                        Result
==========================================  =============================================
strip the eight nets' wires from the DEF    1.5 s
scratch session, 26,461 nets held           645,811 shapes as special wires
global route of the eight nets              0.4 s
detailed route                              3.0 s, 0 violations, 0 antenna violations
whole session                               5.1 s
splice and compare with the start           7 entries differ, all listed, 0 misses
router's check on the whole spliced slice   0 violations
==========================================  =============================================

One of the eight nets came back with the same wires. The router's check found 31
violations (cut shorts) on a copy in which one net took another's wires.

On the slice with spares, new wires beside a held clock wire first moved 1,588 sinks by
more than 1 ps at SS (up to +1.64 ps at ``u_ring_node.reg_wdata[5]``), by the coupling
in the extraction. The scratch session now holds each clock wire on M4 and above one
pitch wider on each side, which keeps new wires a track away. The wider shapes meet their
neighbours in the scratch session, so there only violations that involve a routed net
count, and the router's check of the spliced slice sees the real shapes.

Trial and the STATUS select
---------------------------

The trial finds every net of the change from register names, ports and the truth tables
of the gates between them. No net of either database holds the STATUS select (address
0x01), so the change decodes the eight address registers itself, with the flag taken in
beside bit 0. A keep on ``hit_status`` was tried and not kept: synthesis of the release
1.2 RTL gave 20,032 cells against 19,985 without it, with the keep as an attribute in the
RTL and as a setting of the synthesis script alike (``results.txt`` of three syntheses,
four threads each), so the name would cost 47 cells.

==========================  ================================  ================================
Item                        frozen slice with spares          exclude filter ECO's slice
==========================  ================================  ================================
spares needed               24                                22
read request                built (NOR2, INV)                 ``eco_read_request_out``
clear of the drop counters  found, complement                 found, complement
STATUS select               built from the address registers  built from the address registers
free spares                 44 of each gate, 22 XOR2, 66 INV  the same
verdict                     passes                            passes
==========================  ================================  ================================

The bad case (``make check-metal-trial-bad``) renames the ``run_delay`` register. On the
placed slice of release 1.2 the trial reported ``no register run_delay`` and failed, as
it must. The LEF compare's bad case (``make check-same-lef-bad``) passed a small view
with its supply pin moved to the end and rejected it with the first shape of ``cap_run``
moved (``MISS pin cap_run differs``).

The change
----------

The flag is the spare flop ``spare_g9_flop_1`` on ``clknet_leaf_61_core_clk``, whose data input took the next
state: released, not capture start, and the flag or bit 0 of any of the eight drop
counters. Read data bit 1 takes the flag on a read of STATUS through one XOR2 beside the
register. On such a read the frozen data bit 1 is zero, so the XOR2 gives the OR, in one
stage on the frozen read path. A first version joined it by an INV and an OAI21, which
left that path at +14.2 ps at SS, against +66.0 ps with the XOR2.

=================================================  ===========================================
Figure                                             metal ECO
=================================================  ===========================================
spares used, against the trial                     22 of 22 (10 NAND2, 6 NOR2, 3 INV, 1 AOI21, 1 XOR2, 1 scan flop)
frozen cells with a changed pin                    1 (``u_regs.response_data[1]`` D)
changed nets                                       56 (21 of them new)
nets that differ from the start, finish included   56, all listed, 0 misses
scratch route                                      0.1 s global, 2.3 s detailed, 0 violations, 0 antenna violations
router's check on the whole slice                  0 violations
setup at SS through the spares                     +66.0 ps (read data bit 1)
hold at FF through the spares                      +24.4 ps
flow report, setup SS and hold FF                  +66.0 ps and +8.7 ps (start +100.6 and +8.7)
largest clock sink shift, SS and FF                +0.215 ps and +0.123 ps, over 5,331 sinks
top, setup SS and hold FF, own session             +66.9 ps and +10.1 ps (ECO top the same)
top, worst slice input hold at FF                  +17.1 ps (ECO top the same)
=================================================  ===========================================

The figures come from ``build/tcu_slice-metal/reports`` (``spares_used.txt``,
``changed_pins.txt``, ``changed_nets.txt``, ``held_nets_final.rpt``,
``spares_timing_SS.rpt``, ``spares_timing_FF.rpt``, ``clock_arrivals.rpt``), the route and
final folders of both levels and ``build/tcu_top-metal/final/timing_*.rpt``. The top's final
DEF is byte for byte the ECO top's. The clock query passed the spare flop
(``new registers 1, misses 0``), and moved behind a clock gate it failed, as it must::

    MISS spare_g9_flop_1 is clocked through the clock gate g_source\[0\].u_summarizer.u_stage0_gate.u_cell
    new registers 1, misses 1

The reference synthesis of the RTL with both patches gave 20,301 cells and 5,280
registers.

Sign-off items
--------------

``signoff run -j 4 signoff/tcu_slice-metal.toml --only frozen,equiv,timing,routing --out
build/so-metal`` gave PASS for frozen, routing, equiv, parasitics, electrical, corners,
slack, exceptions, clocks, constrained and sdc (SIGNOFF PARTIAL, 11 passed). Its figures:
cells_added, cells_removed, cells_resized and cells_moved 0, nets_rerouted 56, setup
+78.0 ps and hold +9.3 ps.

``signoff run -j 4 signoff/tcu_top-metal.toml --only frozen,timing,routing`` stopped on
frozen with ``error run: frozen.start is the final layout itself``, because the top's
final DEF equals the ECO top's byte for byte. The ECO top's own DEF differs from the frozen
top's by its first line alone, a comment, which is what lets its frozen check run. With ``--only timing,routing`` (``build/so-top-metal-2``)
all nine items passed (parasitics, electrical, slack, corners, routing, exceptions,
clocks, constrained, sdc; SIGNOFF PARTIAL), with setup +71.6 ps and hold +9.1 ps.

Own checks
----------

``make check-all-metal`` passed eleven of its twelve checks: both scan shifts, the SLVT
share, the clock check, flat timing (``func`` setup +66.0 ps at SS and hold +8.7 ps at
FF), the port budgets, the channel, the bump feed, the floorplan check, the spare chain
links and the trial on the metal slice itself (22 needed, 38 NOR2 and 21 XOR2 still
free). The IR check failed, because it reads the whole sign-off reports of both levels,
which were not made.

``make equivalence-slice-metal`` first ended undecided (exit 2): the proof found no
partner for the spare flop that holds the flag, and listed 43 unused spare flops and
``u_ring_node.write_data[31:24]`` of the reference without one. With the flop named as
the RTL's register in a copy of the netlist (``flow/metal/name_flop.py``), it proved the
netlist equal to the RTL with both patches (exit 0). The exclude filter ECO's own proof on
the same build passed as it stands.

Whole sign-off of the slice
---------------------------

``signoff run -j 4 signoff/tcu_slice-metal.toml --out build/so-metal-all`` then ran every
item in 24 minutes: 28 passed, among them frozen, equiv, rtl, structure, crossings,
routing, DRC, LVS, IR, power, bench, coverage, mutants and the goals, with nets_rerouted
56 against the goal of exactly 56. ``record`` failed, because ``runs/signoff.csv`` has no
row for ``tcu_slice-metal`` yet, and ``lock`` did not apply, since the joined tree stood
where no locked bench lies beside it. The verdict was therefore SIGNOFF FAIL.

=========================================  ================
Figure                                     ``tcu_slice-metal``
=========================================  ================
setup, hold                                +78.0 ps, +9.3 ps
power at the workload                      54.9 mW
static IR drop                             0.44%
mutants killed, all and control            28 of 30, 19 of 20
=========================================  ================

The survivors are those of release 1.2: ``u_ring_reset_sync.second_stage`` stuck at 1,
the inverted clock of a configuration word's gate, and ``drn_last`` without its reset.

The whole sign-off of ``tcu_top-metal`` (``build/so-top-metal-all``, 35 minutes) passed 27
items, among them equiv, rtl, crossings, routing, DRC, LVS, IR (1.29%), power (221.4 mW
for the block), bench, gatesim, mutants (30 of 30) and its goals, with setup +71.6 ps and
hold +9.1 ps. It failed frozen, as above, levels, because the slice's report says FAIL on
its record, and record, which has no row for ``tcu_top-metal`` either (SIGNOFF FAIL).

Bench on the metal ECO's netlists
---------------------------------

``signoff run -j 4 signoff/tcu_slice-metal.toml --only gatesim --out
build/so-metal-gatesim`` passed all 24 items in 453 s: the twelve bench runs of the
configuration, the last of them with ``drop_status`` and ``drop_saturated`` beside the
exclude runs, on the synthesized netlist of the RTL with both patches and on the metal
ECO's final netlist.

What failed or was not run
--------------------------

- The top's frozen check, as above. Its figures of cells touched are not measured by
  sign-off. The top's final DEF is the ECO top's, byte for byte.
- The sign-off records and locks of both configurations, as above, and ``make check-bad``
  as a whole.
- The IR check of ``make check-all-metal``, as above.
