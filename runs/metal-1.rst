metal-1: the drop status change in spare cells and metal alone, first runs
===========================================================================

This run makes the drop status change (slice STATUS bit 1) as a metal-only ECO with
``make tcu_slice-metal NUM_CORES=4``. The exclude filter ECO on the frozen slice with spares
was not yet built, so the stage started from the frozen slice with spares instead
(``METAL_START=build/spares-frozen/final``, a copy of that build's final DEF, database,
SDC and SPEF, held with ``make -o``). The figures below are those of that start. The run
on the exclude filter ECO's slice, which is the change's real start, is still to be made.

Holding every other net
-----------------------

The router rips up and moves neighbours and clock trunks, whatever their wire type or
dont_touch. The edit therefore removes only the changed nets' wires, and a scratch session
reads the patched DEF, turns every other net into a special net whose wires become special
wires of the same shapes, and routes the changed nets alone. Their entries are spliced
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
violations (cut shorts) on a copy in which one net took another's wires, so it does see
a fault in a spliced layout.

Trial and the STATUS select
---------------------------

The trial (``make metal-trial``) finds every net of the change from register names, ports
and the function of the gates between them. No net of either database holds the STATUS
select (address 0x01), so the change decodes the eight address registers itself. A keep
on ``hit_status`` in the frozen RTL was tried and not kept: synthesis gave 20,032 cells
against 19,985 without it (``results.txt`` of two syntheses of the frozen RTL, four
threads each), so the name would cost 47 cells.

=======================================  ===============================  ==============================
Item                                     release 1.2 ECO slice (no spare)  frozen slice with spares
=======================================  ===============================  ==============================
spares needed                            21                                24
read request                             ``eco_read_request_out``          built (NOR2 and INV)
clear of the drop counters               found                             found, complement
capture start, released core reset       found                             found
STATUS select                            built from the address registers  built from the address registers
free spares                              none                              44 of each gate, 66 INV, 44 flops
verdict                                  fails, no spare                   passes
=======================================  ===============================  ==============================

The bad case (``make check-metal-trial-bad``) renames the ``run_delay`` register, and the
trial must report ``no register run_delay``. On the placed slice of release 1.2 it did,
beside the spares that slice lacks (``the change's trial rejects the bad input as
expected``).

Results
-------

=================================================  ===========================================
Figure                                             metal ECO on the frozen slice with spares
=================================================  ===========================================
spares used, against the trial                     24 of 24 (10 NAND2, 6 NOR2, 5 INV, 1 AOI21, 1 OAI21, 1 flop)
frozen cells with a changed pin                    1 (``u_regs.response_data[1]`` D)
changed nets                                       60 (23 of them new)
nets that differ from the start, finish included   60, all listed, 0 misses
routing and antenna violations                     0 and 0
router's check on the whole slice                  0 violations
setup at SS through the spares                     +135.4 ps
hold at FF through the spares                      +25.9 ps (``spare_g9_flop_0`` QN)
flow report, setup SS and hold FF                  +131.9 ps and +8.7 ps (start +132.0 and +8.7)
largest clock sink shift, SS and FF                +0.49 ps and +0.28 ps, over 5,253 sinks
=================================================  ===========================================

The figures come from ``build/tcu_slice-metal/reports`` (``spares_used.txt``,
``changed_pins.txt``, ``changed_nets.txt``, ``held_nets_final.rpt``,
``spares_timing_SS.rpt``, ``spares_timing_FF.rpt``, ``clock_arrivals.rpt``) and the route
and final folders. The clock wires are held, and every sink moved by less than 0.5 ps,
which is the coupling of the new wires beside the tree in the extraction. 634 sinks moved
by more than 0.05 ps at SS. The stage allows 1 ps.

The spare flop ``spare_g9_flop_0`` takes ``clknet_leaf_61_core_clk``, and the clock query
passes it (``new registers 1, misses 0``). Moved behind a clock gate, it fails, as it must::

    MISS spare_g9_flop_0 is clocked through the clock gate g_source\[0\].u_summarizer.u_stage0_gate.u_cell
    new registers 1, misses 1

What failed or was not run
--------------------------

- The stage on the exclude filter ECO's slice with spares, which did not exist during
  this run, and so the top with the metal slice (``make tcu_top-metal``).
- The sign-off items ran only in part. ``signoff run -j 4 signoff/tcu_slice-metal.toml
  --only frozen,routing,timing --out build/so-metal``, on a configuration written by hand
  for this start (not committed: [frozen] start at the frozen slice with spares, keep
  ``outline``, ``pins``, ``pin_order``, ``base_layers`` and ``clock_tree``, a goal of at most
  60 rerouted nets), gave PASS for frozen (5 of 5), routing (5 of 5), electrical (13 of
  13), parasitics (3 of 3), corners (11 of 11) and slack (42 of 42). The run had not ended
  when this record was written, and its figures (nets_rerouted among them) and verdict are
  not read here.
- Equivalence, since the twice-patched RTL and its synthesis were not yet available.
- The bench on the metal ECO's netlists and the own checks of ``make check-all-metal``.
- ``make check-bad`` as a whole, and the trial's bad case on a placed slice with spares.
