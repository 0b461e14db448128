speed-1: the RTL for the 1.2 GHz grade, judged at placement and the clock tree
==============================================================================

These runs timed the slice and the top at 833 ps before any layout run went further, with scan flops, clock gates, 5% OCV and the uncertainty in, and fixed the long paths in the RTL. Each level was built with ``make tcu_slice-place`` and ``make tcu_slice-cts`` (the top with ``make ci-top``, on the placed slice's views) at four threads, in build folders of their own, from commit ``61a617d`` onwards. Placement figures are at ideal clocks; the clock tree stage's are with the built tree and placement parasitics. Between two placements of the same RTL a path's slack moved by up to 120 ps (``since_written``: +38 and +161 ps), so differences under about 20 ps say little.

Release 1.3's RTL at 833 ps
---------------------------

The release 1.3 RTL was first taken through the whole flow at 833 ps (commit ``61a617d``, seven threads). The flow closed it without a change::

  slice, final, flow report      SS setup wns 64.9  hold wns 30.9   FF hold wns 9.8
  slice, sign-off timing only    setup +67.8 ps, hold +9.1 ps (tcu_slice-1200)
  flat, extracted                func SS setup +34.2 ps, func FF hold +9.9 ps
  metal ECO, flow report         SS worst through the spares: setup 2.7, hold 49.8

The read data path through the metal change's spare XOR2 was the one that could not hold, since a metal change can resize no cell.

Read data reserve
-----------------

With the flattened read mux below, a build of commit ``0937161`` with the stage 0 change taken out read, on ``u_regs.response_data`` at 833 ps, SS, by the slice's own constraints: +108.4 ps on the frozen slice, +72.2 ps on bit 1 with the exclude filter ECO (+52.7 ps worst) and -16.1 ps on bit 1 with the metal change. The change's decode loads the ring node's address registers, which start the read path, and its XOR2 adds 46 ps. The flow's constraints then kept those inputs 150 ps inside the period and the ECO's repair 70 ps (commit ``33aea00``). On the same build otherwise they read +182.1 ps (frozen), +146.4 ps (ECO) and +57.6 ps (metal change, bit 1), and the metal trial, flat with the ECO top, +65.5 ps on commit ``35ecf97``.

Slice
-----

=================================================  ===================  ===================  =====================================================
Path at 833 ps, SS                                 Placement            Clock tree stage     Change
=================================================  ===================  ===================  =====================================================
detailed bank select to ``bank_word``              +125.3 -> +233.6     +138.5 -> +219.0     four copies of each bank's select, one per quarter word
``reg_addr`` to ``u_regs.response_data``           +74.1 -> +101.5      +79.3 -> +86.4       read mux as hit-masked words ORed, not nested ifs
``src_record`` to the port registers               +242.6 -> +221.5     +68.9 -> +69.1       none: no logic, a port buffer and two hold cells
``src_valid`` to the stage 0 clock gates           +201.1               +84.2                none kept (below)
``since_written`` counters                         +38.3 -> +117.7      +132.3 -> +113.9     none
=================================================  ===================  ===================  =====================================================

- The bank select drove about 80 loads behind four RVT buffers, with fan-out up to 37. Synthesis keeps all 64 copies, and an assertion holds every copy equal to the select.
- The read mux was 11 to 12 cells deep. The new one matched the old in a random comparison over 200,000 cycles. A register ahead of ``response_data`` (the ring node raising its request one edge later) passed the locked bench but read +42.5 ps on the path at the clock tree stage and was taken out.
- A capture window gate ahead of each source's stage 0 gate took the AND gate off ``src_valid`` (+84.2 -> +102.0 ps at the tree stage), but put the stage 0 flops one gate deeper in the tree. On one build otherwise equal, the slice then took 1,926 hold-repair cells in place of 1,621 and four SRAM banks fell under the lead band at FF in place of none, and in shift mode the gates' enables, driven by the port alone, had no timed hold path (commit ``82dcae7``). It was taken out.
- ``src_record`` to the port registers has no logic. Its 167 ps at SS are the port buffer and two hold cells, which the input budget's -15 ps hold side asks for.

Top
---

=================================================  =====================  =====================
Path at 833 ps, SS, placement                      Before                 After
=================================================  =====================  =====================
``axis_tvalid``                                    +94.0                  +144.1
``axis_tdata``, worst                              +99.9                  +48.6 (mux select)
``axis_tkeep``, ``axis_tlast``                     +160.2, +171.6         +65.2, +94.1
from ``axis_tready``                               +44.4, 181 endpoints   +62.1, 12 endpoints
=================================================  =====================  =====================

Before, ``axis_tvalid`` came from the core reset synchronizer through an AND, an inverter, a buffer of fan-out 41 and another AND, and ``axis_tready`` selected all 145 output flops. The output register is now a two-entry register slice whose entries load from registered state, with the ports taking the head entry through one mux whose select is a register copied for each 16-bit lane. The reset term of ``axis_tvalid`` comes from a stage behind the synchronizer, cleared by the raw reset. The placement script moves each stream output's own cells beside its pin at the spine's foot (largest move 10.2 um). The data side now reads worse at placement because of the mux. With clocks in place the entry flops no longer follow a late clock through a buffer chain, which is where release 1.3 lost its margin.

Function
--------

On the new RTL the locked bench, coverage and mutants passed at both levels and on both ECOs' patched sources (slice 28 of 30, top 30 of 30, the control draws 19 and 20 of 20), the drop status runs failed on the exclude filter ECO's RTL as they must, and the four-state check passed (992 beats and 5 ring frames). The exclude filter patch applies with offsets. The drop status patch was regenerated against the new read mux with the same change.

Not run here: equivalence, gate-level simulation, crossings and the layout checks, which the closing run makes.
