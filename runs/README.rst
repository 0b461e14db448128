Runs
====

Each run that decided something has a record beside this file. Timing is at the slow
corner (SS, 0.63 V, 100 C) with the flow's constraints: 5% OCV on cells and wires, 10% on
the SRAM macros, and 28 ps of setup and 8 ps of hold uncertainty. Before the clock tree,
clocks are ideal, so the hold figure says little. Area is standard-cell area without taps
and macros.

.. csv-table::
   :header: "Run", "Stage reached", "WNS ps", "TNS ps", "Hold ps", "Overflow", "DRC", "Area um2"

   ``slice-synth-1``, synthesis, -55.6, -4477, not run, not run, not run, "3018 (20,329 cells)"
   ``slice-place-1``, detailed placement, +136.4, 0, +16.1 (ideal clocks), not run, not run, "3588 (22,738 cells)"
   ``top_place_1``, "detailed placement, on the slice abstract", +79.4, 0, not run, not run, not run, "1554 (9,563 cells)"
   ``slice-route-1``, "GDS, abstract, SIGNOFF PASS", +120.4, 0, "+9.1 (FF), +28.8 (SS)", "110 edges over the adjusted capacity, none over the full", "0 router markers", "3810 (24,764 cells)"
   ``top-route-1``, "GDS and whole sign-off (layout A), grid change and a second whole sign-off (layout B, open on IR 3.08% and M4.S.2)", +83.6, 0, "+12.0", none, "0 router markers; sign-off 42 M4.S.2 inside the slices (B)", "1665 (10,598 cells)"
   ``checks-final-1``, "own checks on both final layouts, flat", +59.0, 0, "+9.1 (FF)", not read, not run, not read
   ``slice-route-2``, "slice closed again on the new budgets and M5 straps, whole sign-off", +99.5, 0, "+5.8 (sign-off)", none, "0 router markers; DRC clean on 36 of 156 windows", "3937 (26,313 cells)"
   ``top-route-2``, "top on the bump array grid, four rebuilds, whole sign-off on the third", +45.6, 0, "+9.8 (sign-off)", none, "0 router markers; no M4.S.2 on 141 of 702 windows", "1670 (9,350 cells placed)"
   ``mutants-2``, "directed runs for the surviving mutants, proofs of the rest", not run, not run, not run, not run, not run, not read
   ``eco-1``, "exclude filter ECO of the routed slice, top ECO database", +11.5, 0, "+5.6 (FF)", none, "0 router markers", "668 of 26,470 cells touched"
   ``signoff-2``, "closing run: all four databases from a clean checkout, four whole sign-off runs, own checks on both pairs, all passed", "+107.7 (slice), +99.9 (top)", 0, "+2.1 (slice), +9.5 (top)", none, "no marker on 36 of 156 and 141 of 702 windows", "3962 (26,470 cells), 1675"
   ``release-1``, "release runs of the four configurations on the build of signoff-2, all SIGNOFF PASS", "as signoff-2", 0, "as signoff-2", none, "as signoff-2", "as signoff-2"
   ``ring-fields-1``, "directed ring run on the release 1.0 ring node, 21 bench errors", not run, not run, not run, not run, not run, not read
   ``slice-route-3``, "frozen slice of release 1.1: source pins in source order, fixed ring node, hold causes fixed", +112.3, 0, "+9.7 (FF), +9.1 (sign-off)", "543 tracks over the adjusted capacity, none over the full", "0 router markers", "26,461 cells"
   ``top-route-3``, "top of release 1.1, slice clock pins balanced to the top's registers", +56.7, 0, "+11.0 (FF), +9.5 (sign-off)", none, "0 router markers", "11,323 cells (117,167 in the block)"
   ``eco-2``, "exclude filter ECO on the frozen slice of release 1.1, top ECO database", +84.5, 0, "+9.2 (FF)", none, "0 router markers", "383 of 26,461 cells touched"
   ``signoff-3``, "closing run of release 1.1: all four databases from a clean checkout, four whole sign-off runs, own checks on both pairs", "+112.9 (slice), +56.2 (top)", 0, "+9.1 (slice), +9.5 (top)", none, "no marker on 36 of 156 and 141 of 702 windows", "3942 (26,461 cells), 1686"
   ``release-2``, "release runs of the four configurations on the build of signoff-3, all SIGNOFF PASS", "as signoff-3", 0, "as signoff-3", none, "as signoff-3", "as signoff-3"
   ``power-1``, "power of release 1.1 by group at both levels, and the slice's logic power in the capture window (15.364 mW) and an idle window (14.102 mW)", not run, not run, not run, not run, not run, "26,461 cells, 11,323 at the top"
   ``gates-1``, "clock gates in the slice RTL: synthesis, bench, coverage and mutants at both levels, four-state check", "+40.1 (synthesis)", 0, not run, not run, not run, "3101 (21,179 cells, synthesis)"
   ``slice-route-4``, "gated slice of release 1.2 with the delay cells for hold: tree and hold trials, frozen build", +109.0, 0, "+9.0 (FF)", not read, "0 router markers", "24,874 cells, 2,061 hold cells"
   ``top-route-4``, "top of release 1.2 on the gated slice, balanced over both corners", +96.6, 0, "+10.9 (FF)", not read, "0 router markers", "9,076 cells (108,572 in the block)"
   ``eco-3``, "exclude filter ECO on the gated frozen slice of release 1.2, top ECO database", +109.0, 0, "+9.4 (FF)", not read, "0 router markers", "401 of 24,874 cells touched"
   ``power-2``, "power of release 1.2 by group at both levels, and the slice's logic power in the capture window (14.299 mW) and the idle window (3.373 mW)", not run, not run, not run, not run, not run, "24,874 cells, 9,076 at the top"
   ``signoff-4``, "closing run of release 1.2: all four databases from a clean checkout, four whole sign-off runs, own checks on both pairs", "+116.5 (slice), +73.8 (top)", 0, "+8.3 (slice), +13.0 (top)", none, "no marker on 36 of 156 and 141 of 702 windows", "3805 (24,874 cells), 1453"
   ``release-3``, "release runs of the four configurations on the build of signoff-4, all SIGNOFF PASS, and the hand-off views", "as signoff-4", 0, "as signoff-4", none, "as signoff-4", "as signoff-4"
   ``mutants-3``, "two more mutant draws of the slice on the patched sources of release 1.2 (seeds 2 and 3), whose four frozen-logic survivors design review rows 37 to 40 argue", not run, not run, not run, not run, not run, not read
   ``power-3``, "power and static IR drop of both levels by sign-off in the capture window of release 1.2: 2.283% on VDD and 1.787% on VSS in all, and the power windows remade by content", not run, not run, not run, not run, not run, "24,874 cells, 9,076 at the top"
   ``spares-1``, "frozen slice and top of release 1.3 with spare cells, exclude filter ECO made again, own checks on both pairs, sign-off timing and clocks", "+138.6 (slice), +71.6 (top)", 0, "+9.3 (slice), +9.1 (top)", not read, not run, "25,197 and 396 spares, 9,040 and 144 spares"
   ``metal-bench-1``, "drop status patch on its sources: lock, design, bench, coverage and mutants at both levels, and the bench on the exclude filter ECO's RTL", not run, not run, not run, not run, not run, "20,301 cells, 5,280 registers (synthesis)"
   ``lead-1``, "slice tree step with the SRAM clock lead set at FF, seven trials, slice and top final, sign-off timing and clocks on both", "+137.4 (slice), +69.3 (top, sign-off)", 0, "+9.8 (FF), +9.6 (slice sign-off), +10.7 (top sign-off)", not read, "0 router markers", "24,388 cells, 1,584 hold cells"
   ``metal-1``, "drop status change as a metal-only ECO on the exclude filter ECO's slice with spares, the top with the metal slice, whole slice sign-off with every item but the record passing", "+66.0 (flow), +78.0 (sign-off)", 0, "+8.7 (FF), +9.3 (sign-off)", not read, "0 router markers", "22 spares used, 0 cells touched"
   ``signoff-5``, "closing run of release 1.3: all six databases from a clean checkout, six whole sign-off runs (five PASS, tcu_top-metal OPEN on the frozen check that sign-off refuses), own checks on all three pairs with check-lead failing", "+78.1 (slice), +67.6 (top)", 0, "+9.4 (slice), +11.2 (top)", none, "no marker outside the stock classes on sign-off's windows", "3868 (24,874 cells and 396 spares)"
   ``power-4``, "power windows and the capture window's IR drop on the build of signoff-5: 14.843 mW and 3.682 mW, 2.334% on VDD and 1.895% on VSS in all", not run, not run, not run, not run, not run, "24,874 cells and 396 spares"
   ``release-4``, "release runs of the six configurations on the build of signoff-5 (five SIGNOFF PASS, tcu_top-metal failing on the frozen check that sign-off refuses), and the hand-off views of all three pairs", "as signoff-5", 0, "as signoff-5", none, "as signoff-5", "as signoff-5"
   ``hold-1``, "slice repair on the global routes with estimates that foretell extraction, and the tree step's SS cap at 42 ps: six trials on the placement of signoff-5, judged on the final extraction", "+93.2 (slice, flow)", 0, "+9.5 (FF)", not read, not run, "24,620 cells and 396 spares, 1,793 hold cells"
   ``signoff-6``, "second closing run of release 1.3 with the estimates of hold-1: all six databases from a clean checkout, six whole sign-off runs (five PASS, tcu_top-metal OPEN on the frozen check that sign-off refuses), own checks on all three pairs with check-lead failing on one bank", "+99.9 (slice), +73.9 (top)", 0, "+9.1 (slice), +11.6 (top)", none, "no marker outside the stock classes on sign-off's windows", "24,620 cells and 396 spares"
   ``release-5``, "release runs of the six configurations on the build of signoff-6 (five SIGNOFF PASS, tcu_top-metal failing on the frozen check that sign-off refuses), and the hand-off views of all three pairs", "as signoff-6", 0, "as signoff-6", none, "as signoff-6", "as signoff-6"
   ``power-5``, "power windows and the capture window's IR drop on the build of signoff-6", not run, not run, not run, not run, not run, "24,620 cells and 396 spares"
   ``speed-1``, "the RTL for the 1.2 GHz grade judged at placement and the clock tree at 833 ps, the read data reserve, and release 1.3's RTL through the flow at 833 ps", "+47.3 (slice at 833 ps, sign-off)", 0, "+9.4 (slice)", not read, not run, "25,020 cells and 396 spares"
   ``signoff-7``, "closing run of release 1.4: all six databases from a clean checkout, closed at 833 ps, ten sign-off runs at both grades (the 833 ps ones open on the locked bench), own checks on all pairs at each grade; runs stopped by the machine's memory made again one by one", "+157.3 / +47.3 (slice), +144.8 / +34.8 (top) at 943 / 833 ps", 0, "+9.4 (slice), +11.7 (top)", none, "no marker outside the stock classes on sign-off's windows", "25,020 cells and 396 spares"
   ``release-6``, "release runs on the build of signoff-7, and the hand-off views of all three pairs with the SDC at both grades", "as signoff-7", 0, "as signoff-7", none, "as signoff-7", "as signoff-7"
   ``power-6``, "power windows and the capture window's IR drop at both grades on the build of signoff-7", not run, not run, not run, not run, not run, "25,020 cells and 396 spares"
   ``metal-trial-1``, "the metal trial's read data timing against the routed metal pairs of releases 1.3 and 1.4, flat at 833 ps, and its wire values taken from their extraction", "+45.2 (trial), +51.0 (routed), read data at 833 ps", not read, not run, not run, not run, "41 and 40 changed nets compared"
   ``bench-1``, "the bench at both grades: the whole bench at six core periods on the release 1.4 RTL and at 943 ps on release 1.3's, the slice reset bench, and the bench, coverage, mutant and gate-level checks of the ten configurations on the build of signoff-7", not run, not run, not run, not run, not run, not read
   ``memory-1``, "the resident memory of one whole sign-off run at each level on the databases of signoff-7, 8.6 GiB at either, and the limit of make signoff from it", not run, not run, not run, not run, not run, not read
   ``handoff-1``, "the hand-off of both ECO slices: the SRAM views marked as macros in the hand-off sessions, and make handoff on the build of signoff-7", not run, not run, not run, not run, not run, not read
   ``signoff-8``, "closing run of release 1.4 on the new bench: all six databases from a clean checkout in one piece (the layouts of signoff-7 byte for byte), ten whole sign-off runs, nine SIGNOFF PASS and the metal top open on its tool row, own checks on all pairs at each grade and the slice reset bench on RTL and netlists", "+157.3 / +47.3 (slice), +144.8 / +34.8 (top) at 943 / 833 ps", 0, "+9.4 (slice), +11.7 (top)", none, "no marker outside the stock classes on sign-off's windows", "25,020 cells and 396 spares"
   ``release-7``, "release runs of all ten configurations on the build of signoff-8, and the hand-off views of all three pairs, the 833 ps SDC with the frozen and metal pairs", "as signoff-8", 0, "as signoff-8", none, "as signoff-8", "as signoff-8"
   ``signoff-9``, "the shift constraints with scan_en free, so that every register is timed in shift in any timer: all six databases from a clean checkout in one piece (the figures of signoff-8 but the endpoint counts), ten whole sign-off runs, nine SIGNOFF PASS and the metal top open on its tool row, every chain's first and last hop at both levels and flat, own checks on all pairs at each grade, and the hand-off on the new constraints", "+157.3 / +47.3 (slice), +144.8 / +34.8 (top) at 943 / 833 ps", 0, "+9.4 (slice), +11.7 (top), scan hops +12.2 (slice), +13.8 (top), +17.0 (flat)", none, "as signoff-8", "25,020 cells and 396 spares"

The synthesis slack is the synthesis tool's own, with ideal clocks and wires by fan-out.
Placement slack comes from placement parasitics, and routed slack from the flow's own
extraction of the final layout, one corner per session. The hold buffer count of the
slice (design review finding 8) is in ``slice-route-1``: 2,054 in all, 38 of them on SRAM
inputs. The figures of ``top_place_1`` rest on the placed slice's abstract and its ideal-clock timing views, so they are estimates; ``top-route-1`` uses the routed slice's views. Every figure that involves an SRAM rests on its typical-only view and is an estimate. ``signoff.csv`` is written by the sign-off command's ``--record`` run and is committed as it wrote it.

The picture ``tcu_slice_place.png`` is generated by ``make tcu_slice-picture`` from the
placed slice of ``signoff-7``, without the supply straps. From the west it shows the
main logic region, column 0, channel A, columns 1 and 2, channel B and column 3, with the
source pins on the west edge in source order and the spine pins at the south end of the east edge. ``tcu_slice_final.png`` and ``tcu_top_final.png`` are the routed slice and top of ``signoff-7`` (``make pictures``), which ``make pictures`` on the build of ``signoff-8`` drew again as the same files.

``tcu_top_place.png`` is the placed top of ``top_place_1`` (``make tcu_top-image``): the four slices as blocks, R0 on the west and MY on the east, the spine with the drain engine and ring master fenced at its foot, and the pins at the foot and at each slice's outer edge.

RTL freeze
----------

The RTL was first frozen at commit ``dfb01d7``. Three changes came after it, each named with its reason in its commit. Commit ``c418437`` gives each slice its own top register for ``ts_value``, ``cap_run`` and the drain command, because the budget check of ``checks-final-1`` found the upper slices' spine inputs over their budget. Commit ``947458b`` adds the drain FIFO index assertion, and ``737b6ed`` declares two drain engine signals before their first use, which a strict elaboration asked for. None changes the slice, and the cycle behaviour at the ports is unchanged. The frozen design of the closing run is commit ``d46e372``. The exclude filter stands as a patch on it (``eco-1``).
