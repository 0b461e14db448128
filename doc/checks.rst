TAMPERE-TCU implementation checks
=================================

TAMPERE-TCU is built as four copies of the hardened slice ``tcu_slice`` (``u_slice_0`` to ``u_slice_3``) inside ``tcu_top``. Sign-off judges each level on its own, and does not trace scan chains, time the two levels flat or compare the slice budgets with the placed contexts. The checks below cover those targets of TAMPERE-TCU plan, section Targets, and the derivations of TAMPERE-TCU timing plan. They live in ``checks/`` and run from ``checks/checks.mk``.

Running them
------------

``make check-all`` runs every check, the floorplan and scan check of the placed slice included, and lists a verdict for each. ``make check-all-eco`` runs them on the ECO databases, where the floorplan and scan check takes the ECO slice's final layout against the frozen floorplan, since the ECO keeps the frozen outline and placement. A check that misses a limit, or can't run because a file, a tool or a report section is missing, fails. The logs and reports are written to ``build/checks/``.

Each level is checked at its latest stage that has a database (final, route, grt, cts, place, in that order). The netlist of that stage is written without taps, fill and decap. Extracted parasitics are used once both levels have a final stage with SPEF. Until then both levels are given the placement estimate of their own database, and every timing report says so in a note. Clocks are propagated once both levels have a clock tree.

The checks depend on the stage files, so make remakes a stage whose inputs have changed. To check the stages as they are, list them in ``CHECK_KEEP``::

    make check-all CHECK_KEEP="build/tcu_slice/route/route.odb build/tcu_top/cts/cts.odb"

``make check-all-eco`` runs the same checks on the ECO databases (``build/tcu_slice-eco``, ``build/tcu_top-eco``), with the budgets and drops of the ECO's sign-off configurations, into ``build/checks-eco``.

``make check-bad`` runs every check on its bad input and passes only when each check fails with the expected message.

The checks that depend on the period run again at 833 ps for the 1.2 GHz grade: ``make check-all-1200`` and ``make check-all-metal-1200`` run flat timing, the port budgets and the IR sum on the frozen and the metal pairs with the grade's configurations, into ``build/checks-1200`` and ``build/checks-metal-1200``. ``CHECK_PERIOD`` sets the period that the constraints read in every check (943 ps by default).

Checks
------

========================  ===================================  =======================================  ===============================
Target                    Make target                          Reads                                    Limit
========================  ===================================  =======================================  ===============================
scan shift                ``check-scan-slice``,                level netlists, kit cell models,         every chain shifts
                          ``check-scan-top``                   SRAM pin models
SLVT share                ``check-vt``                         DEF of each level                        25% of cells
clock insertion and skew  ``check-clock``                      flat netlist and parasitics              595 ps, 100 ps
SRAM clock lead           ``check-lead``                       final slice and its extraction           the lead's band
flat timing               ``check-flat-timing``                flat netlist and parasitics              no negative slack
slice port budgets        ``check-budgets``                    flat netlist, slice sign-off budgets     the budget window
stacked-slice channel     ``check-channel``                    top DEF, cell and slice LEF              10 um, no cells
IR drop of both levels    ``check-ir``                         both sign-off reports                    3% together
bump feed points          ``check-bump``                       top DEF, top configurations              on a strap of their net
floorplan and scan        ``check-floorplan``                  slice floorplan and placed DEF           see the check
spare flop chain links    ``check-spare-links``                final database and SPEF of each level    no negative hold slack
scan port hops            ``check-scan-hops``                  level netlists and parasitics, slice     no negative slack, every port
                                                               views                                    timed
drop status trial         ``metal-trial``                      latest slice database, Liberty; the      every net found, spares free,
                                                               exclude filter ECO's databases           read data at +10 ps flat
slice reset bench         ``check-reset-bench``                each slice configuration's RTL and       every run passes
                                                               final netlist, kit cell models
========================  ===================================  =======================================  ===============================

Scan shift
~~~~~~~~~~

``scan_shift.py`` follows each chain in the netlist from ``scan_in[k]`` to ``scan_out[k]``, through buffers and inverters, and counts its flops and inversions. At the top, a chain that enters a slice continues through that slice's chain of the same index. The trace fails if a chain branches, stops, meets a flop twice, or if a scan flop lies on no chain. It then writes a testbench with two copies of the level, both with ``test_mode`` high and clocked together at 10 ns on ``core_clk`` and ``ring_clk``. The copy under test holds both raw resets low, and the reference holds them high. Each chain gets its own pseudo-random pattern, and after the chain length every bit at ``scan_out`` must equal the bit shifted in, inverted once per inversion (every ASAP7 scan flop has QN only). One capture cycle with ``scan_en`` low follows, and both copies shift out again: every captured bit of the copy under test must equal the reference's, unknowns included. No scan flop has an asynchronous reset, so a shift alone never sees a synchronized reset, and the capture is what shows that ``test_mode`` alone keeps every synchronized reset released.

The netlist runs in four states from an unknown start, with the kit's cell models and their specify blocks off. The kit ships RVT models only, so the LVT and SLVT names are made from them at run time. The slice takes five chains, and the top 24 with the slice netlist read in.

Note that this is a shift test with one capture from one pseudo-random state. The functional inputs are tied low and cell delays are not simulated. A register whose next value equals its reset value in that state would hide a cut ``test_mode`` term, and bits that are unknown in the reference after the capture (33 in the slice and 161 at the top on release 1.3's netlists, not traced) are compared only as unknown.

SLVT share
~~~~~~~~~~

``vt_share.py`` counts the standard cells of each level's DEF by the flavour at the end of the master name (``_SL``, ``_L``, ``_R``). Taps, fill and decap are left out. The block total is four times the slice plus the top's own cells, and each of the three counts must hold 25% or less SLVT.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

``clock_insertion.tcl`` times the flat design (``flat_design.tcl``): the top netlist with each slice instance linked to the slice netlist, and each slice's parasitics read with ``-path u_slice_N``. It reads the top's constraints for ``func`` and ``shift`` and times SS and FF, four sessions. The sinks are every flop clock pin and every SRAM clock pin of ``core_clk`` and of ``ring_clk``, behind clock gates as behind buffers.

- In each mode and corner the slew at the clock input and the gated output of every clock gate, 217 in the block, must be 60 ps or less, the kit's clock slew limit. A gate pin without a slew fails.

- In ``func``, insertion is the late arrival at each sink, with the 5% OCV derate, and must be 595 ps or less.
- Skew is the spread of the arrivals midway between early and late, as the port budgets count them, and must be 100 ps or less. The midway arrival keeps the derate on the shared trunk from counting twice.
- The constraints of both levels set no clock-path slew limit, so no clock-path slew is measured. If a ``set_max_transition -clock_path`` appears in them, the check fails until it measures that limit.

Before both levels have a clock tree the check fails, because insertion and skew can't be measured on ideal clocks.

SRAM clock lead
~~~~~~~~~~~~~~~

``check-lead`` runs the slice's clock report (``flow/scripts/report_clock.tcl``) on the final slice with its extraction, at SS and at FF in a session each. A bank's lead is the mean latency of its macro's input flops, traced back from the macro's inputs through buffers, inverters and delay cells, less the macro's latency, both midway between early and late. At FF it must be at least the band's lower end (24 ps, TAMPERE-TCU timing plan, section Clocks). At SS it must be at most 60 ps less the distance by which the latest register follows the bank's mean, so that the macro keeps the slice's skew. A bank outside the band fails, and so do a missing bank and a macro without input flops. Each line gives the bank's latency, lead, limit, and the worst hold and setup at its macro's inputs, and the report ends with the hold-repair cells of the slice and those at macro inputs. On the ECO pair the check reads the ECO slice.

The flow writes the same report at the tree, the global route and the final stage, without failing, so that a lead can be judged before routing.

Flat timing
~~~~~~~~~~~

``flat_timing.tcl`` times the same flat design in ``func`` and ``shift`` at SS and FF, four sessions, with the top's constraints for the mode. The slices' SRAMs get the slice's 10% derate, which the top's constraints do not name. Setup and hold must show no failing endpoint. Each report lists the worst slack, the number of failing endpoints and the first twenty of them. The timer's clock gating checks, each gate's enable against the gate's own clock, are part of these paths and are listed apart with the worst setup and hold slack over all gates.

In ``shift`` the report also lists the first and last hop of every chain (see Scan port hops). Last, each session counts the registers that no clock reaches in the mode, lifts the case analysis from every input and counts again. A register that a clock reaches only without the mode's constants is timed by no path of the mode, and each one is a miss.

Note that the port budgets of the top's constraints (``at_mean_arrival``) count here from the mean arrival over every register of the flat design, the slices' included. The top's own sign-off counts them from the top's registers only, so the two can differ at the top's ports.

Slice port budgets
~~~~~~~~~~~~~~~~~~

``port_budgets.tcl`` reads, for each slice instance and each slice pin, the top-side times in the flat design, together with that slice's mean clock arrival (midway, flops only). ``port_budgets.py`` turns them into the external delay that each context puts on the pin, counted from the slice's own mean arrival, and compares it with the ``[[timing.port]]`` budgets of the slice's sign-off configuration (TAMPERE-TCU timing plan, section Slice port budgets).

===========  ================================================  ================================================
Pin          Setup side (must not exceed the budget's max)     Hold side (must not be under the budget's min)
===========  ================================================  ================================================
input        latest arrival at the pin's loads, less the mean  earliest arrival there, less the mean
output       mean + period - 28 ps - required time (max)       mean + 8 ps - required time (min)
===========  ================================================  ================================================

- An input is read at its loads inside the slice, because the pin itself carries the arrival of the top's driver and would leave out the top's last wire. The few picoseconds of slice wire up to the slice's input buffer are counted against the top.
- A pin belongs to ``ring_clk`` when it is a ring pin or ``scan_in[4]``/``scan_out[4]``, and to ``core_clk`` otherwise, as in the timing plan's table.
- A budgeted pin that no timed path crosses is a miss.
- All four modes and corners are read, and the worst need of each budget group in each slice is listed.

Stacked-slice channel
~~~~~~~~~~~~~~~~~~~~~

``channel.py`` takes the places of ``u_slice_0`` and ``u_slice_1``, and of ``u_slice_3`` and ``u_slice_2``, from the top's DEF and their size from the slice LEF that the top was built with. The gap between each stacked pair must lie between 0 and 10 um, and no cell may overlap it.

The top's routing layers are not checked here, because sign-off's routing check holds each level to its top layer (M6 in the slice, M7 at the top).

IR drop of both levels
~~~~~~~~~~~~~~~~~~~~~~

Sign-off judges the static drop of each level against its own share (1.0% in the slice, 2.0% at the top). A slice cell sees the top's drop at the slice's supply pins on top of its own, so ``ir_share.py`` adds the two ``ir_drop_pct`` figures from the whole sign-off reports (``build/signoff/tcu_slice/report.json`` and ``build/signoff/tcu_top/report.json``) and holds the sum to 3%. The top's drop is that of the slices' power, so the check also fails where the two reports' ``core_clk`` periods differ or where the top's macro power is not four times the slice's sign-off power within 0.1%. An early report, a missing report or a missing figure fails the check. The target does not start sign-off.

Bump feed points
~~~~~~~~~~~~~~~~

``flow/tcu_top/bump_sources.py`` derives the feed points of the bump array from the die in the top's flow configuration. Each point must lie on an M9 strap of its own net in the top's DEF, and the ``sources`` lists of ``signoff/tcu_top.toml`` and ``signoff/tcu_top-eco.toml`` must equal the derived lists line for line, so a new die size fails the check until the lists are written again with ``--update``. ``make test`` runs the check on the placed top of CI (``check-bump-ci``).

Slice reset bench
~~~~~~~~~~~~~~~~~

The slice reset bench (``tb/tcu_slice_reset_tb.sv``, TAMPERE-TCU testbench) releases ``core_rst_n`` with ``cap_run`` high, which the top never does, and checks the first record that the slice captures after the release. Sign-off runs it as an ``[[extra_bench]]`` of each slice configuration in its coverage and mutant checks only, so its bench and gate-level checks do not see it. ``make check-reset-bench``, which ``make signoff`` runs, runs it as the gate-level check runs the main bench: for ``tcu_slice`` and ``tcu_slice-eco`` at 943 ps, ``tcu_slice-1200`` at 833 ps, ``tcu_slice-eco`` at 833 ps too (it has no 833 ps configuration of its own), and ``tcu_slice-metal`` and ``tcu_slice-metal-1200`` at 943 and 833 ps. Each takes the files, the bench files and the plusargs (three seeds) that its sign-off configuration names, and runs the bench on its RTL from an unknown start and on its final netlist (``final.v`` beside the configuration's final DEF) from an unknown start, from three random two-state starts of ``tcu_slice`` and from all ones, with the kit's cell models and their specify blocks off. That is 108 runs, each of which must exit 0 with one ``BENCH PASS`` and no ``BENCH FAIL`` line; ``checks/extra_bench.py`` lists the runs and sums them up in ``build/reset-bench/summary.txt``. A missing file, a configuration without the bench or a log without its exit code fails the check.

Note that the two-state starts are a trial mode of the simulator, and that sign-off's gate-level check compiles its own models of the cells from Liberty, where this check reads the kit's Verilog models. The netlists run with no cell delay, as sign-off's do.

Hand-off SDC
~~~~~~~~~~~~

``make handoff`` writes each mode's SDC with the reference pin of every port delay resolved on the level's netlist, so that the SDC sources no file. ``check_sdc.py`` then requires that the router, which resolved the SDC, holds the same constraints apart from the reference pins and the same slack within 1 ps (overall, and from or to the first and last bit of every port) after reading the resolved SDC as after reading the original, and that OpenSTA reads it without a message and holds the same constraints as OpenROAD. OpenROAD's delay calculation differs a little from the router's, and reading the original it can take a neighbouring register at the mean as its reference, so in OpenROAD the constraints must agree apart from the reference pin, and the slack within 1 ps and the distance between OpenROAD's reference and the resolved one, early or late at any corner, as OpenROAD times them both. That distance must stay within 2 ps, the reach of a neighbour, in both modes. The frozen slice of release 1.1 showed such a neighbour 0.05 ps away, and that of ``signoff-6`` one 1.24 ps away at SS: ``u_regs.filter_select[313]`` against the resolved ``g_source[2].u_summarizer.summary_bits[4]``, whose midpoints of early and late arrival lie 0.1 ps apart at SS (260.9 and 260.8 ps) but whose late arrivals differ by 1.24 ps. Each read-back writes the early and late arrival of every reference register that its constraints count from, at each corner, beside its slack figures, and a reference register without an arrival fails the check. Each read-back finds the delays once before it reads the SDC, so that the libraries' own warnings come before it, and then reads the parasitics again: without that the router timed the driving cell and the load that the SDC sets afterwards wrongly, and on the build of ``signoff-6`` it took a register 1.2 ps away at SS as the functional reference, where the resolution and OpenROAD took the same one. ``make handoff-sdc SDC_NETLIST=...`` runs the same on any netlist of one level.

Power measurements
------------------

Two scripts measure what sign-off's power check does not report, the power of each group of cells and the slice's logic power in short windows of activity. They hold no limit of their own. The power targets of TAMPERE-TCU plan, section Release 1.2, compare their figures between releases. Both read the build named by ``POWER_BUILD`` (``build`` by default) and write to ``build/power/NAME/``, where NAME is the last part of that path, so an older release's build is measured with the same command::

    make power-groups power-windows POWER_BUILD=/var/cache/rel-build

Power by group
~~~~~~~~~~~~~~

``make power-groups`` runs ``power_groups.py`` on sign-off's per-instance power report of each level (``build/signoff/NAME/power/instances.tsv``, at SS with the workload's activity). Each instance falls in one group by its cell, and the flops and clock buffers also by their instance names.

=====================  ==================================================================
Group                  Cells
=====================  ==================================================================
flops                  every ``DFF``, ``SDF``, ``ASYNC_DFF``, ``DHL`` and ``DLL`` cell
clock gates            every ``ICG`` cell
clock tree buffers     the tree builder's ``clkbuf_*`` and ``clkload_*``, and the flow's own
                       ``sram_clock_buffer_*`` (slice) and ``clock_delay_*`` (top)
hold buffers           ``hold*``, the hold repair's buffers
other logic            every other kit cell
macros                 the SRAMs at their Liberty power, and at the top each slice at the
                       ``power_mw`` of the slice's own sign-off report
fill, tap and decap    counted apart, and left out of the logic
=====================  ==================================================================

The flops are split by unit, the first pattern that matches the instance path deciding:

=========  ======================================================================================
Level      Units
=========  ======================================================================================
slice      source pipeline (``g_source[*].u_summarizer``), queue allocation and bank registers
           (``u_detail_alloc``, ``u_summary_alloc``), configuration registers (``u_regs``), drain
           (``u_drain``), ring node (``u_ring_node``), timestamp and capture control
           (``timestamp_*``, ``run_port``, ``run_delay``, ``capture_enable``, ``stop_hold``)
top        drain engine, timestamp and capture control, ring node (``u_regs.u_ring_node``),
           configuration registers (the rest of ``u_regs``), ring hops (``hop_*``)
=========  ======================================================================================

Flops outside these units are listed as other flops. The script fails on a missing file, a header or line that it can't parse, an instance listed twice, a cell that is neither a kit cell nor a macro, and a group that every layout has (flops of each unit, the tree builder's buffers, hold buffers, other logic, macros) holding no cell. Clock gates, other flops and the flow's own clock buffers may be empty and then read ``none``. With the level's ``report.json`` it also prints sign-off's ``power_mw`` and how much it exceeds the table, which at the slice is the specification's macro figures that sign-off adds.

Logic power in a window
~~~~~~~~~~~~~~~~~~~~~~~

``make power-windows`` measures the slice's logic power, the macros left out, in two windows of 240 ``core_clk`` cycles on the slice's final netlist:

=========  ====================================================================  ======================================
Window     Run                                                                   Start
=========  ====================================================================  ======================================
workload   the bench's ``+test=workload`` run, with the slice's netlist in       ``FIGURE workload_capture_start_ns``
           place of its RTL in all four slices, activity of ``dut.u_slice_0``
idle       ``tests/power/tcu_slice_idle_tb.sv`` on the slice's netlist: clocks   ``FIGURE idle_window_start_ns``
           running, ``cap_run`` low, no drain command, every source valid with
           a random record in every cycle, the timestamp counting
=========  ====================================================================  ======================================

For each window the whole run goes first in four states, from the kit's cell models and the SRAM models of the bench. It must print its pass line (``BENCH PASS``, ``IDLE PASS``) and the start figure once, with no error, and the window must end before the run does. The run is then repeated from a random two-state start of the slice, which leaves no net unknown, and stops at the window's end with the activity of the window as SAIF. ``power_windows.py activity`` checks that the SAIF covers the run from the window's start to its stop, that the run stopped within one period of the window's end with no error, and that ``core_clk`` toggled 480 times, give or take one. It writes each net's toggle density and duty.

``power_window.tcl`` reads the SS Liberty of all three threshold voltages and the SRAM views, the final netlist, its SPEF and the functional constraints, and then removes the clocks, because the timer would otherwise give every clock pin the clock's own activity and a gated clock would count as running. Every pin takes its net's activity. The power of each instance is grouped as above. The report fails when a net of the activity is not in the netlist, when more than 1% of the logic's pins have no activity from the window, and when the instances do not add up to the timer's own total and macro rows within 1%. Every net is in the activity, so a pin without it points at a net left unknown or a name that did not match, and the bound is a fifth of the share that sign-off allows.

Each window is measured again only when the hash of its inputs and of its recipe changes, as for the layout stages (``build/power/NAME/workload.sha256`` and ``idle.sha256``). The recipe is hashed as make expands it, so a change of ``POWER_CYCLES``, of the bound, of the simulator's or the router's command line (``NUM_CORES`` included) or of the ``measure_window`` macro measures the window again, and a fresh checkout over an existing build measures nothing again.

IR drop in the capture window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's power and drop are taken over the whole workload run, which is mostly capture stopped (``power-1``). ``make power-ir-capture`` has sign-off take them again at both levels over the workload's capture window, the first 240 cycles of the capture as the workload window above defines it. ``power_capture.py`` writes each level's configuration into ``build/power/NAME/ir_capture/`` from ``signoff/tcu_slice.toml`` and ``signoff/tcu_top.toml``, equal to them but for ``from_ns`` and ``to_ns`` in the ``[power]`` table, taken from the workload window's ``window.txt``. A hardened block counts at the top with the power of its own whole sign-off run. Named as the report of the ``tcu_slice`` macro, the slice's run in the window, which runs power and ir alone, was not taken, and the top counted only the block's Liberty, which holds no power. The top's configuration therefore states the slice's ``power_mw`` in the window as ``macro_mw.tcu_slice``, which sign-off adds to each instance. Both levels run the same bench run, so the window is the same span of simulated time at both. Sign-off then runs ``power`` and ``ir`` alone at each level, the slice first (``--only power,ir``), and judges each level's drop against its share.

``ir_capture.py`` reads both reports. It requires that both checks ran, that each level's activity was counted over exactly the window, that the top's configuration states the slice's power in the window and that the top's macro power is that power times the slices in its instance table, and that both levels report a drop on ``VDD`` and ``VSS``. For each rail it prints the drop of each level against its share, which the item states, and holds their sum to 3%. A missing report, check, figure or rail, an item that it can't read and a drop over a share or over the sum fail the check. ``make check-ir-capture`` runs it alone on existing reports. ``POWER_BUILD`` measures another build, whose paths replace ``build/`` in the generated configurations.

Spare flop chain links
~~~~~~~~~~~~~~~~~~~~~~

``spare_links.tcl`` times each level on its own final extraction at FF with the level's shift constraints, and lists the hold slack of the link into each spare flop's scan input and of the link that its QN launches. A link below zero, a spare flop without both links and a level without spare flops fail the check. The top is timed with the slice views that it was built on.

Scan port hops
~~~~~~~~~~~~~~

``scan_hops.tcl`` times each level in ``shift`` at SS and FF with its own constraints, on the netlist and parasitics of the flat check, the top with the slice views that it was built on. For every ``scan_in`` port it lists the worst hold and setup slack of the paths that start there, which end at the chain's first register (at the top, the slice pin), and for every ``scan_out`` port those of the paths that end there, from the chain's last register. A port without a timed path in either check fails, as does a slack below zero. ``flat_timing.tcl`` lists the same on the flat design.

Spare cells in the flow
~~~~~~~~~~~~~~~~~~~~~~~

The placement and final stages of both levels, and the final stages of both ECO databases, run ``flow/scripts/report_spares.tcl``, which writes ``spares.rpt`` in the stage folder and stops the stage on a miss. It holds every group to the level's settings (``flow/spares.mk`` and the level's ``config.mk``), every spare gate and tie cell to dont_touch with its output open and each input on its group's tie net, each tie net to dont_touch, each spare flop to D on its group's zero net, a clock from ``core_clk`` through buffers alone, and scan enable, scan input and output on nets without dont_touch, and every function register to 20 um of the centre of its nearest group. No spare may lie within 2 um of the die edge or in a macro keep-out. The floorplan check adds the spares' area to the starting utilization and fails a placed layout without spares.

The final stage of each ECO database also compares its spares with the frozen database's (``eco/spare_pins.py``, ``spare_pins.txt`` in the stage folder), and stops on a spare whose master or place changed and on a spare pin on another net, so that the exclude filter ECO is seen to leave every spare as it was.

Bad inputs
----------

Each check was seen to fail on the bad input below, with the messages listed in the ``.expect`` file beside it.

==================================  ====================================================================  ======================================
Make target                         Bad input (``tests/cases/``)                                          Expected miss
==================================  ====================================================================  ======================================
``check-scan-bad``                  ``check_scan_bad.v``: a chain flop with its scan enable tied low       ``SCAN SHIFT FAIL``, chain 1 misses
                                    ``check_scan_orphan_bad.v``: a scan flop on no chain                   one scan flop on no chain
``check-vt-bad``                    ``check_vt_bad.def``: 3 SLVT cells of 8                                37.5% SLVT at each level
``check-clock-bad``                 ``check_flat_bad_*``: a slice clock branch of twelve delay cells       insertion and skew of ``core_clk``
                                    ``check_flat_bad_*``: a clock gate on a 0.2 pF net                     the gate's output slew
``check-lead-bad``                  ``check_lead_bad.tcl`` on the slice's tree stage: bank 1's detailed   FF lead of bank 1's detailed macro,
                                    macro moved onto a leaf of its own input flops, and bank 2's summary  SS lead of bank 2's summary macro
                                    macro onto the root buffer's net
``check-ir-place-bad``              activity and window files written by ``flow/ir.mk``, on the slice's   FLW-0763 and FLW-0761
                                    tree stage: a density that is a word, and a window without its
                                    period
``check-flat-timing-bad``           ``check_flat_bad_*``: a top path of twenty delay cells into a slice    setup and hold in ``func`` at SS
                                    ``check_flat_shift_bad*``: a chain whose first and last registers      8 registers cut off, every scan
                                    sit behind a gate with its enable tied low, ``scan_en`` held at 0      port without a timed path
``check-scan-hops-bad``             ``check_flat_shift_bad_slice.v`` with ``check_scan_hops_bad.sdc``:     hold at ``scan_in`` (-30.6 ps at SS)
                                    ``scan_en`` free, ``scan_in`` straight into the first register
``check-budgets-bad``               ``check_flat_bad_*``: the same path at ``src_valid``                   ``src_*`` budget of every slice
``check-channel-bad``               ``check_channel_bad.def``: a 12.6 um channel and a cell in the other   both stacks
``check-ir-bad``                    ``check_ir_bad_*.json``: 1.9% and 1.3%, a top at 943 ps on a slice     3.20% against 3%, the period and
                                    at 833 ps, and a top that counts 208 mW for four slices of 55 mW       the slice power counted
``check-scan-test-mode-bad``        the slice netlist under check with every pin on ``test_mode`` tied     ``SCAN SHIFT FAIL``, 0 shift misses,
                                    low, which cuts both synchronizers' term                               misses after the capture
``check-bump-bad``                  ``check_bump_bad.mk``: a die 10 um wider than the M9 straps of         0 of 440 points, both configurations
                                    ``check_bump_bad.def``
``check-handoff-sdc-bad``           ``check_handoff_sdc.*``: the resolved SDC with a ``source`` line,      each fault
                                    with a reference pin that matches nothing, with an input delay
                                    10 ps longer; OpenROAD's reading of the original with a reference
                                    3 ps from the resolved one (``over the 2.0 ps of a neighbour``),
                                    and with a reference without an arrival (``no arrival at the
                                    reference``)
``check-metal-trial-bad``           ``metal_trial_bad.tcl``: the placed slice with ``run_delay`` renamed  ``no register run_delay``
``check-metal-trial-timing-bad``    ``metal_trial_timing_bad.tcl`` on the placed slice and the CI top:    the missing register, and bit 1
                                    one read data register removed, and 1 ns on bit 1's joined net        under +10 ps
``check-metal-trial-routed-bad``    ``metal_trial_routed_bad_*.rpt``: a trial at +65.5 ps against a       the bit on one side, and the
                                    routed pair at +51.0 ps, with a bit that the routed report lacks      trial above the routed pair
``check-same-lef-bad``              ``same_lef_bad.lef`` with the first shape of ``cap_run`` moved,       the pin that differs, and no
                                    and with the supply pin last, which must pass                         miss on the reordered copy
``power-groups-bad``                ``power_groups_bad.tsv``: a power table with one line cut short       the unparsed line
``check-spare-links-bad``           ``spare_links_bad.tcl``: 300 ps more hold uncertainty                 every link in and out
``check-spares-bad``                ``spares_bad.tcl`` on the placed slice: a group moved 60 um,          each fault, and the
                                    a spare gate that drives a net, one resized and free of               registers out of reach
                                    dont_touch, a tie net free of dont_touch, a spare flop behind
                                    a clock gate, a spare at the die edge
``check-spare-pins-bad``            ``spare_pins`` of the frozen slice against its own DEF with           both faults
                                    one spare NAND2 resized and an inverter input off its tie net
``power-windows-bad``               ``power_window_bad.log``: a capture start 78 ns before the run's      the window past the end, and
                                    end, and ``power_window_bad.saif``: a window whose clock toggled      240 toggles of 480
                                    240 times
``check-ir-capture-bad``            ``ir_capture_bad_*``: a slice without its VSS drop, and a top whose   each fault
                                    VSS drop can't be read, whose VDD drop is 2.61% (3.23% in all),
                                    whose activity spans the whole run, whose configuration counts the
                                    slice at 54.41 mW against the slice's 55.20 mW and whose macros
                                    draw 230 mW
``check-stream-slice-bad``          ``stream_slice_*.sed`` on a copy of the top's RTL, run with the       the stream slice's assertions of each
                                    bench's ``+test=drain``: a pop that overwrites the beat on offer      fault; the unmodified copy passes with
                                    while both entries are full, a beat taken without ``axis_tready``,    none failing
                                    and a pop into the entry that the load pointer does not name
``check-place-ports-bad``           ``place_ports_bad.tcl`` on the placed top of CI: ``axis_tdata[5]``'s  FLW-0896 on ``axis_tdata[5]``; the
                                    port buffer fed through a second buffer from a NAND2 with open        unedited top passes
                                    inputs
``check-reset-sync-bad``            the slice reset bench (``tb/tcu_slice_reset_tb.sv``) on a copy of     the first record captured at edge 4
                                    the slice's RTL whose core reset synchronizer has its first stage     after the release, in each of the
                                    stuck released, after passing on the design at 0.943, 0.833, 1.000    three runs
                                    and 0.800 ns
``check-reset-bench-bad``           the slice reset bench on the slice's latest netlist with its core     the first record captured at edge 4
                                    reset synchronizer's first stage reset from its own tie-high, and     in both runs; the missing file
                                    on a netlist that does not exist, after passing on the unmodified
                                    netlist (one seed, an unknown and a random two-state start)
``check-bench-faults-bad``          ``bench_trigger_late.sed`` and ``bench_ring_test_mode.sed`` on        the first wrong drain beat, and the
                                    copies of the top's RTL at 0.943 and 0.833 ns: a trigger that acts    frames sent in test mode unanswered;
                                    one edge late (``+test=trigger``), and the slice's ring reset         the unmodified copy passes both tests
                                    synchronizer without its ``test_mode`` term (``+test=resets``)
``check-mutant-kills-bad``          ``mutant_kills_lost.csv``: a mutant caught in                         the lost kill
                                    ``mutant_kills_baseline.csv`` that survives
==================================  ====================================================================  ======================================

The cut report of the placed slice (``flow/scripts/report_cuts.tcl``) stops on six conditions. ``make check-cuts-bad``, which CI runs with the slice, runs it on the placed slice six times with an edit from ``tests/cases/`` sourced after the database is read, and passes only when each run fails with its message. Four of them guard the reading of the router's reports, and no edit of the layout that we tried brought them on (other layer adjustments, M1 opened for signals, a turned macro), so those edits damage the router's output instead.

========  ==============================================================  ===================================================
Message   Bad input (``tests/cases/``)                                    Condition
========  ==============================================================  ===================================================
FLW-0787  ``cuts_bad_orientation.tcl``: a summary bank turned R90, and    a macro orientation that the blockages do not turn
          the route allowed to end with overflow
FLW-0782  ``cuts_bad_no_table.tcl``: the table header silenced            no final congestion table in the route log
FLW-0781  ``cuts_bad_table_row.tcl``: the M3 row with a space before %    a table row that is not read
FLW-0784  ``cuts_bad_report.tcl``, fault ``comment``: the first entry's   an entry without its comment line
          comment line removed
FLW-0785  ``cuts_bad_report.tcl``, fault ``coordinate``: a negative x     a line of the congestion report that is not read
FLW-0786  ``cuts_bad_report.tcl``, fault ``entry``: the first entry       a report that sums to other overflow than the table
          removed
========  ==============================================================  ===================================================

The stream register slice of the drain engine, at the spine's foot, carries three assertions of its own, each under a comment that names it. ``make check-stream-slice-bad`` copies ``rtl/`` into the build folder, plants one fault in the copy's ``tcu_drain_engine.sv`` with a sed script from ``tests/cases/`` and runs the top's RTL with the bench in four states, at 943 ps with ``+test=drain +seed=1``. That test drains under random back-pressure with long stalls, which fill both entries. ``+test=handshake`` sends no beat, so it is not used. Each bad run must fail and its log must name the assertions below by their comments, and the unmodified copy must pass with no assertion failing. The bench's own data check also fails on every fault. The bench files are taken from the top's design file, so the case depends on the bench only through ``tcu_tb`` and its plusargs. A sed script that no longer changes the file fails the case.

=====================  ==================================================  ==============================================
Case                   Fault                                               Assertions that must fail
=====================  ==================================================  ==============================================
``full``               a pop that no longer waits while both entries are   the pointers part exactly when one beat is
                       full, and overwrites the beat on offer              held; a beat not taken stays as it was
``valid``              every beat on offer counted as taken, so the        a beat not taken stays as it was
                       valid drops while ``axis_tready`` is low
``order``              a pop into the entry that the load pointer does     only the side at the load pointer is clocked;
                       not name                                            a beat not taken stays as it was
=====================  ==================================================  ==============================================

The top's placement stage runs ``flow/tcu_top/place_ports.tcl`` after global placement, and it stops with FLW-0896 on a stream output whose cone reaches no register. ``make check-place-ports-bad`` runs that script alone (``flow/tcu_top/run_place_ports.tcl``) on the placed top of CI, which must pass, and again after ``place_ports_bad.tcl`` has cut ``axis_tdata[5]`` off from the register slice. The placed top is not the database that the stage sees, because repair has changed some cones after global placement: on a development build of CI's top the stage moved 724 stream port cells and the run on the placed top 657.

The bad flat design (``check_flat_bad_top.v``, ``check_flat_bad_slice.v``) has four slice instances of a three-flop slice, hand-written parasitics for one net in each level, and constraints of its own (``check_flat_bad.sdc``). The hand-off SDC case first resolves ``check_handoff_sdc.sdc`` on a five-flop netlist and must pass on it, then puts one fault into each of three copies of the resolved SDC and into two copies of OpenROAD's figures for the original.

Limits of the checks
--------------------

- The scan test shifts only, without cell delays, so hold on the shift paths is left to timing.
- Until both levels are final, clock and flat timing figures rest on placement estimates, and every figure that involves an SRAM rests on its typical-only view. Both are estimates.
- The clock of each budgeted slice pin is given by its name, not traced.
- The uncertainties in the budget comparison (28 ps setup, 8 ps hold) are the specification's, typed into ``port_budgets.py``.
- The hand-off SDC check compares slack at the first and last bit of each bus only. The other bits are compared through the constraints that each timer holds after reading.
- The power windows use the slow corner only and a simulation without delays, so glitches are not counted. The workload run stops at its last event before the window's end, half a period early, and its figures average over the 239.5 periods that it covered, which puts them about 0.2% high.
- The port placement's stop passes a stream output whose cone meets a net that also drives other outputs, whether or not a register lies behind that net. With ``axis_tdata[5]``'s port buffer fed from a NAND2 on the net of ``axis_tready``'s input buffer, a path from an input port alone, it passed on the placed top of CI. The script is an input of the top's placement, so it was left as it is.
- OpenSTA is not given the original SDC. Without a layout database the sign-off procedures count the macros' clock pins among the registers there, and pick other reference pins.

ECO clocks
~~~~~~~~~~

``flow/eco/clock_gates.tcl`` runs in the ECO's edit stage, not from ``checks/checks.mk``. For each register that the ECO adds (the ``clock`` lines of the edit's changes) it walks from the clock pin to a clock port and fails on a clock gate or any cell but a buffer or an inverter on the way, on a port of the wrong clock and on a change list without a new register. A new register behind a frozen gate would lose a write while that gate's group is idle, and neither the clock checks nor the scan shift simulation would show it. The stage then runs the query again with ``tests/cases/eco_clock_gate_bad.tcl``, which moves the first new ``core_clk`` register onto a gated leaf, and requires it to fail with the message in ``tests/cases/eco_clock_gate_bad.expect``.

Metal-only ECO
~~~~~~~~~~~~~~

The trial (``flow/metal/trial.tcl``) runs the drop status change's queries on a slice and lists the spares that the change would take. Every net is found from register names, ports and truth tables of the gates between them: the drop counters' bit 0, ``run_port`` and ``run_delay``, the released core reset, the clear of the drop counters, the read request, the STATUS select and read data bit 1 ahead of its register. A register that is missing or a kind of spare with too few free cells fails it.

A metal change can resize no cell, so the trial then times the read data path through the change at 833 ps, whatever the grade of the checks. It makes the change in a copy of the exclude filter ECO's slice with ``flow/metal/metal_edit.tcl``, writes the edited slice's netlist and placement estimate, cuts the changed nets out of the start's extraction and reads their estimate in their place. ``flow/metal/trial_timing.tcl`` then builds the flat design with the exclude filter ECO's top, reads the top's functional constraints at SS, and reports the setup slack at every ``u_regs.response_data`` bit of the four slices. A bit under +10 ps, a missing register, a path without timing and a changed net without an estimate fail it.

The estimate prices the changed nets at 53.22 ohm/um and 0.2371 fF/um, not at the platform's 32.3 ohm/um and 0.173 fF/um. The metal route runs among held wires, so its nets come out longer than their Steiner trees and lie beside more neighbours. On the routed changes of releases 1.3 and 1.4 their extracted capacitance was 1.26 times the platform estimate in sum, a third of it coupling, and the platform values read the worst read data bit 14.5 ps (release 1.4) and 4.3 ps (release 1.3) above the routed metal pair, flat at 833 ps. The mean ratio still read release 1.4's worst bit 0.5 ps high, because the nets on its path carry more than the average, so the trial takes the upper quartile of the per-net ratios of both changes (``flow/metal/wire_ratios.py``, run ``metal-trial-1``). The change's new wires also add coupling to held neighbours, which keep the start's extraction in the trial, so single bits away from the worst can still read a few ps above the routed pair.

Once the metal pair is built, ``make metal-trial-routed`` times the same bits flat on its routed slice and top with the same script, compares the changed nets' estimate with their extraction, and fails where the trial reads above the routed pair on its worst bit (``flow/metal/compare_trial.py``). It reads the trial's report of the same build, so ``make metal-trial`` runs first. It is not among the own checks of ``make check-all``.

The metal ECO's stage (``eco/metal_layout.mk``) holds itself with four checks of its own, each of which stops the stage:

- Every net outside the edit's list of changed nets must read in the spliced DEF, and again in the finished DEF, as in the start, and so must every section outside NETS (``flow/metal/splice_nets.py compare``).
- The router's check (``flow/metal/check_route.tcl``) must find no violation in the whole spliced slice. On a copy of a slice in which one net took another's wires it found 31 cut shorts.
- Each clock sink's early and late arrival at SS and at FF must stay within 1 ps of the start (``flow/metal/compare_arrivals.py``).
- The metal slice's LEF must equal the one that the top was built on, pin by pin (``flow/metal/same_lef.py``).

The clock query of the ECO clocks above runs on the spare flop that the change takes, and again on the bad case.
