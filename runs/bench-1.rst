bench-1: the bench at both grades
=================================

Release 1.4's bench, locked since release 1.2, failed ``+test=trigger`` at 833 ps on the release 1.4 RTL and on release 1.3's alike, and its phased launches could not be calibrated at exact ratios of the two clocks. The specification makes the ring asynchronous to the core and fixes no ring latency in core cycles, so these were faults of the bench. The bench was unlocked for this one job and changed as TAMPERE-TCU testbench describes. No RTL and no layout changed.

Cause
-----

``+test=trigger`` waited for the START frame's answer and only then opened its second traffic window at the START's execution edge s + 290, with the trigger at s + 300. The ring answers 26.2 ring cycles after s, 278 ``core_clk`` edges at 943 ps but 314 at 833 ps, so at 833 ps the window opened after the trigger, and 17 cycles were captured against 31. The phased launch needs calibration STOPs on both sides of its phase. At 1.000 ns every STOP landed at phase 0.750 and at 800 ps at 0.438 and 0.938 only, so ``+test=trigger`` and ``+test=drain`` stopped on "no launch phase with a known execution edge". On release 1.4's bench the twelve runs failed at 1.000 ns (trigger, drain twice), 834 and 833 ps (trigger) and 800 ps (trigger, drain twice), and passed at 943 and 909 ps.

Changes against release 1.4's bench
-----------------------------------

==========================  ===================================================================  ==============================================
Test or part                Change                                                               Reason
==========================  ===================================================================  ==============================================
every test                  watchdog from the test's start: 40 ring cycles for each frame of     absolute watchdogs, ``+test=ring`` at 141 of
                            its budget plus its edge budget at the core period; each test        150 us from time 0
                            prints its frames, ring cycles, edges and watchdog share
calibration (``trigger``,   one low phase of the core clock stretched before STOP k of 8 so      exact ratios put every STOP at one or two
``drain``)                  that it launches at phase (k + 0.5)/8; one ring cycle more before    phases
                            each STOP
phased launches             one low phase stretched so that the launch falls midway between two  the same, and a launch no longer waits for the
                            neighbouring calibration phases with the same execution edge, the    ratio to drift to a known phase
                            pair drawn from a random stream of its own
``trigger``                 trigger at s + 300 or 20 edges after the START's answer, whichever   the answer comes 314 edges after s at 833 ps;
                            is later, second window from 10 edges before to 20 after it; stop    the stop edge and 17 + 14 captured cycles are
                            edge and captured count checked as before                            still checked exactly
``drain``                   first stall 400 edges after the DRAIN is sent and at least 20 after  the eight frames sent into the stall take ring
                            its answer, lasting 3000 edges and at least 280 ring cycles          time (about 190 ring cycles)
``resets``                  agent resets with the ring only where ``ring_rst_n`` is low and      review row 39: frames in test mode must get
                            ``test_mode`` low; a slice read, a slice write and a STATUS read     their normal answer
                            sent with both resets low in test mode, held until answered
``handshake``               watchdog from the trial counts, which follow the core period         more trials at a shorter period
``tcu_xcheck_tb``           core period from ``+period_ns``                                      written in at 943 ps
``tcu_slice_reset_tb``      new: ``tcu_slice`` alone, ten core resets released with ``cap_run``  review row 37, which cannot show at the block's
                            high, low, or raised later, each drained and checked exactly         ports
==========================  ===================================================================  ==============================================

The ECO patches' bench hunks were taken to the new context of ``tb/tcu_tb.sv`` (applied with ``patch`` and written again with ``diff -ruN``), and both apply without fuzz. The patched RTL that they give is byte for byte that of ``signoff-7``.

Checks in the bench, counted as ``fail()`` call sites and ``$error`` lines (there are no bench assertions):

=======================================  ===========  ===========
File                                     Release 1.4  This run
=======================================  ===========  ===========
``tcu_tb.sv``                            46 + 2       46 + 2
``tcu_agent.sv``                         35           35
``tcu_axis_checker.sv``                  6            6
``tcu_ring_fields_tests.sv``             4            4
``tcu_xcheck_tb.sv``                     3            3
``tcu_slice_reset_tb.sv``                none         14 + 2
all                                      96           112
=======================================  ===========  ===========

Runs at each period
-------------------

The whole bench (the nine test groups of the sign-off runs, ``ring_fields`` and the other four short tests in one group) was compiled as sign-off compiles it and run with seeds 1 to 4 at each period. The four-state bench ran once at each period (``make xcheck XCHECK_PERIOD=...``), and the slice reset bench with seeds 1 to 3 at 0.943, 0.833, 1.000 and 0.800 ns (``check-reset-sync-bad``).

==============================  ==========  =============  ==============  ==================
RTL                             Period      Bench runs     Four-state      Slice reset bench
==============================  ==========  =============  ==============  ==================
release 1.4                     1.000 ns    36 of 36 pass  pass            3 of 3 pass
release 1.4                     943 ps      36 of 36 pass  pass            3 of 3 pass
release 1.4                     909 ps      36 of 36 pass  pass            not run
release 1.4                     834 ps      36 of 36 pass  pass            not run
release 1.4                     833 ps      36 of 36 pass  pass            3 of 3 pass
release 1.4                     800 ps      36 of 36 pass  pass            3 of 3 pass
release 1.3 (``cb22cc0``)       943 ps      36 of 36 pass  not run         not run
==============================  ==========  =============  ==============  ==================

The highest share of a watchdog that any test used was 74% (``drain`` at 1.000 ns), and the lowest 42% (``drain_reset`` at 800 ps). The calibration STOPs of ``+test=trigger`` landed at 0.063, 0.188 and so on to 0.938 of the core period at every period. At 943 and 834 ps the execution edge steps by one between the first two phases (88 and 89 edges after launch at 943 ps). At 1.000 ns, 909, 833 and 800 ps all eight gave the same edge (84, 92, 100 and 104), so a phased launch may take any of the seven middles.

Sign-off's checks on the new bench
----------------------------------

``signoff run CONFIG --only bench,coverage,mutants,gatesim``, each with its own ``--out``, ran for all ten configurations on the closing build of ``signoff-7`` (databases and netlists of commit ``35ecf97``) from a clean checkout of commit ``cc31595``, with the ECO sources patched again (their RTL is byte for byte that of ``signoff-7``). Four ran side by side at ``-j 4``. Later commits change no file that these runs read. Every item passed, and with the pending rows of the four 833 ps configurations' bench, coverage, mutant and gate-level checks removed.

========================  ===========  ==========  ============  ============  ==========  ======
Configuration             bench        coverage    gatesim       mutants       survivors   Time
========================  ===========  ==========  ============  ============  ==========  ======
``tcu_slice``             16 of 16     3 of 3      24 of 24      28/30, 19/20  6, 7; 105   18 min
``tcu_slice-1200``        16 of 16     3 of 3      24 of 24      28/30, 19/20  6, 7; 105   20 min
``tcu_slice-eco``         16 of 16     3 of 3      24 of 24      28/30, 19/20  6, 7; 105   21 min
``tcu_slice-metal``       16 of 16     3 of 3      24 of 24      28/30, 19/20  6, 7; 105   23 min
``tcu_slice-metal-1200``  16 of 16     3 of 3      24 of 24      28/30, 19/20  6, 7; 105   24 min
``tcu_top``               16 of 16     3 of 3      24 of 24      30/30, 20/20  none        20 min
``tcu_top-1200``          16 of 16     3 of 3      24 of 24      30/30, 20/20  none        20 min
``tcu_top-eco``           16 of 16     3 of 3      24 of 24      30/30, 20/20  none        21 min
``tcu_top-metal``         16 of 16     3 of 3      24 of 24      30/30, 20/20  none        22 min
``tcu_top-metal-1200``    16 of 16     3 of 3      24 of 24      30/30, 20/20  none        23 min
========================  ===========  ==========  ============  ============  ==========  ======

The slice's survivors are those of ``signoff-7``: 6 (the ring reset synchronizer's second stage stuck at 1), 7 (a configuration gate's clock inverted, design review row 36) and control 105 (the drain's ``drn_last`` reset term). Coverage reached 100% of lines and branches at both levels. The bench's twelve runs took 53 to 74 s in all under this load (46 s in ``signoff-7``), so sign-off notes that gatesim and mutants run slowly. The slice reset bench counts in coverage and mutants, and sign-off notes that a release counts the design's own bench alone (28 of 30 at the slice).

Every mutant that release 1.4's bench caught at 943 ps in ``signoff-7`` is caught on the new bench in the same draw at 943 and 833 ps, at both levels and in all three pairs: 47 at the slice and 50 at the top in each pair, listed by name in ``runs/bench-1-kills.txt`` (made by ``checks/mutant_kills.py``). The exclude filter ECO's pair at 833 ps comes from ``make eco-bench-slice-1200`` and ``make eco-bench-top-1200``, which run its configurations with the core period of the 1.2 GHz grade.

The draws with ``--seed 2`` and ``--seed 3`` were made again at the slice (``--only mutants``), against the same draws of release 1.4's bench on the same sources:

==========  ==========================  ==========================  ===========================================================
Draw        Release 1.4's bench         New bench                   Survivors left
==========  ==========================  ==========================  ===========================================================
seed 2      28 of 30, 20 of 20          29 of 30, 20 of 20          18 (the START's load of ``since_written``, row 38)
seed 3      29 of 30, 19 of 20          30 of 30, 19 of 20          control 105 (the drain's ``queue`` loaded at every edge, row 40)
==========  ==========================  ==========================  ===========================================================

Survivor 8 of seed 2 (row 37, ``u_core_reset_sync.first_stage`` stuck at 1) is caught by the slice reset bench, and survivor 0 of seed 3 (row 39, the ring reset synchronizer's ``test_mode`` term) by ``+test=resets``. The two left are the ones that design review rows 38 and 40 argue equivalent at the block's ports. Every kill of release 1.4's bench in both draws stays.

The ECO patches' bench parts apply to the new bench without fuzz, and the make targets of the patched sources ran on the sources of commit ``cc31595`` in a build of their own, three at a time at ``-j 3``. Each passed lock, design, bench, coverage and mutants, and the bench on the exclude filter ECO's RTL still fails, on the drop status runs as its expect file lists:

============================  ===============================  ===============  ======
Target                        Configuration                    Mutants          Time
============================  ===============================  ===============  ======
``eco-bench-slice``           ``tcu_slice-eco``                28/30, 19/20     11 min
``eco-bench-top``             ``tcu_top-eco``                  30/30, 20/20     14 min
``eco-bench-slice-1200``      ``tcu_slice-eco`` at 833 ps      28/30, 19/20     16 min
``eco-bench-top-1200``        ``tcu_top-eco`` at 833 ps        30/30, 20/20     23 min
``metal-bench-slice``         ``tcu_slice-metal``              28/30, 19/20     13 min
``metal-bench-top``           ``tcu_top-metal``                30/30, 20/20     17 min
``metal-bench-slice-1200``    ``tcu_slice-metal-1200``         28/30, 19/20     17 min
``metal-bench-top-1200``      ``tcu_top-metal-1200``           30/30, 20/20     20 min
``metal-bench-old``           the exclude filter ECO's RTL     fails as listed  2 min
============================  ===============================  ===============  ======

CI (``.ci/run``) now runs lock, design and bench at 833 ps at both levels beside the 943 ps runs, the four-state check at both grades and the new bad inputs. It passed on clean checkouts with an empty HOME: on commit ``24df97c`` in 23 minutes on a quiet machine, on commit ``5e4f0b6`` in 26 minutes beside the hand-off run, and on commit ``98c9db3`` in 35 minutes beside the sign-off runs above.

Bad inputs
----------

``check-bench-faults-bad`` runs ``+test=trigger`` and ``+test=resets`` on copies of the top's RTL in four states at 943 and 833 ps. The unmodified copy passes both at both grades. A trigger that acts one edge late (a register on ``trig_in`` ahead of the stop in ``tcu_capture_ctrl``), which moves the stop and the freeze one edge, fails ``+test=trigger`` at both grades on its first drain beat. The slice's ring reset synchronizer without its ``test_mode`` term fails ``+test=resets`` at both grades: the three frames sent in test mode get no reply after 300 ring cycles. Release 1.4's bench passes that second copy. ``check-reset-sync-bad`` fails the slice reset bench on a slice whose core reset synchronizer has its first stage stuck released: the first record is captured four edges after the release in each of three runs. ``check-mutant-kills-bad`` fails ``checks/mutant_kills.py`` on a table that loses one kill.

Not run
-------

- The slice reset bench counts for coverage and mutants, not for sign-off's bench and gate-level checks, and not at a release, where row 37 is again not seen.
- Gate-level runs of the slice reset bench.
- The bench at other periods than the six above.
