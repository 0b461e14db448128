TAMPERE-TCU design review
=========================

The plan was reviewed before design work began. The review worked concrete cases through it step by step and recomputed its budgets, and each row below is a fault that it could show with a failing case. Rows 10 to 12 come from a second reading of the plan, and rows 13 to 17 from a reading of its revised sections Power, Timing and The exclude filter after the first routed layouts. TAMPERE-TCU plan carries those seventeen fixes. Rows 18 to 21 list the logic that the surviving mutants touch, and row 22 a fault of the release 1.0 ring node, which release 1.1 fixes. Rows 23 to 29 come from a reading of the plan for release 1.1 (the source pin plan, the ring node's frame fields and the exclude filter ECO on the new frozen database), and row 30 gives what the proof of the ring node's fields shows outside the specification's conditions. Rows 31 to 35 come from a reading of the plan for release 1.2 (clock gating and hold recovery), and row 36 lists the logic that the clock gates' surviving mutant touches. Rows 37 to 40 argue the four survivors in frozen logic of two more mutant draws of the slice on the patched sources of release 1.2 (``--seed 2`` and ``--seed 3``, runs ``eco-3`` and ``mutants-3``). Two are equivalent at the block's ports, and two are real faults that the locked bench could not see, which the bench of the job for both grades catches. Rows 41 to 45 come from a reading of the plan for release 1.3 (spare cells and the drop status change as a metal-only ECO), rows 46 to 50 from a reading of the plan for release 1.4 (the 1.2 GHz grade), and rows 51 to 55 from a reading of the plan for the bench at both grades, which unlocked the bench for one job. The last column names the bench run (``+test=NAME``) or the layout run that must show the fix, and the results are kept with the runs.

.. csv-table::
   :header: "No.", "Failing case", "Severity", "Fix, or the reason for none", "Covered by"
   :widths: 4, 40, 8, 30, 18

   1, "A trigger is sampled at edge T and software drains at once. The slice reads bank 0 from T+5 while writes go on until T+8, with pointers that still move. In a second case ``axis_tready`` is held low and capture restarts in mid-drain, the pointers clear, and one packet mixes two captures.", high, "The buffers report FROZEN only after the last write has landed. DRAIN is accepted only in FROZEN, and START is refused while DRAINING.", "``+test=drain``, with a drain at the first accepted cycle after a trigger and a START during a stalled drain"
   2, "EXCL_VALUE and EXCL_MASK reset to zero, and ((ctx ^ 0) & 0) == 0 holds for all records. Software written for the frozen design never writes them and gets empty summary buffers. No setting turns the filter off.", high, "A zero mask field turns that source's filter off.", "``+test=workload`` on the ECO design without writing the new registers, and an exclude run added with the ECO"
   3, "``core_rst_n`` is held low while the ring runs. A drop counter read gets no acknowledge and returns stale bytes with nothing to show it. A START write leaves its request raised, and capture starts by itself when the reset ends.", high, "Each frame returns a status. A node answers NO_RESPONSE while its core side is in reset or busy, and the core side acts only on a request raised after its reset ended.", "``+test=resets``, with a read and a write during a core reset and an access in the first cycle after it"
   4, "Sources 0 and 1 share a summary queue. Source 1 is written at 1000, loses arbitration at 1010 and is written at 1013 with a delta of 3, and the reader rebuilds 1003. An excluded record would move the base in the same way.", high, "The delta counts from the source's last written summary message. Stage 3 keeps the count, which only a granted summary write restarts, beside the pointer loop.", "``+test=delta``, a shared queue with each summary time rebuilt from the deltas and compared with the model"
   5, "The match value and mask of a source are two registers, written by two ring frames at least 200 ns apart. Moving a source from one context to one event type accepts the wrong records between the writes, and a filter select changed between stages 1 and 2 picks a bit that neither setting names.", medium, "MATCH, FILTER_SEL and QMAP writes are refused while the slice is capturing and take effect for the next capture.", "``+test=ring``, with configuration writes during capture, checking the refusal and the unchanged capture"
   6, "A 122 um core, less four 16.72 um columns and two 14 um channels, leaves a 27 um main logic region for about 2,440 um2 of cells (stages 0 to 3, configuration and filter). That is 71% before clock and repair cells, while the channels sit near 10%.", high, "Columns in facing pairs, stage 3 and the crossbar in channel A, channels of about 12 um, and a density budget for each region of at most about 60% at the start within the slice's 53%.", "Run ``slice-place-1`` (region densities of 62.6%, 63.2% and 61.1% of their rows) and the global route of ``slice-route-1`` (110 M6 edges over the adjusted capacity by one track, over columns 1 and 2)"
   7, "Rows stop 2 um from each macro, so a 14 um channel has 10 um rows, which the stock tap command skips. Channel cells then lie 37 to 85 um from a tap against a limit of 30 um, and the early tap check fails on the first placed layout.", high, "A tap script of our own places taps in the channel rows, and the channels are about 12 um wide.", "The early sign-off run on the placed slice in CI (tap rule passed on all 22,738 cells)"
   8, "A stage 4 flop beside the SRAM pins gives about 42 ps of clock to output at FF after derate, against 50 ps of SRAM hold and 8 ps of uncertainty. Each of the 848 input pins of a slice misses by about 16 ps, which would take 1,700 to 4,200 hold buffers.", medium, "The SRAM clock pins arrive 30 to 40 ps ahead of their stage 4 flops, within the slice's 60 ps of skew. Hold buffers that remain count in the size. Release 1.3 sets the band at FF instead (row 44).", "Run ``slice-route-1``: SRAM clock pins lead by 23 to 37 ps at SS, 38 of the 2,054 hold buffers feed SRAM inputs, worst SRAM input hold +13.5 ps at FF"
   9, "``scan_en`` and ``test_mode`` behind a port register would change a cycle late, and shift would fail.", low, "Clocks, resets, ``scan_en`` and ``test_mode`` are exempt from the rule that slice ports are registered.", "The scan shift simulation through all 24 chains"
   10, "QMAP is rewritten after the freeze, before the drain reaches that slice. The drain then reads the queues through the new map, and the trace still to be drained comes out from the wrong banks or in the wrong order.", high, "The slice copies both bank-to-queue maps at capture start, and the write pointers and the drain use the copy.", "``+test=drain``, with QMAP rewritten after the freeze and the drain checked against the model"
   11, "``core_rst_n`` asserts while a ring access has its four-phase request high. The request stays high, the core side ignores a request raised before its reset ended, and the node stays busy and answers NO_RESPONSE to all later accesses.", high, "The ring side sees the core reset through a synchronized alive flag, withdraws the request and answers NO_RESPONSE. The core side accepts a request only after seeing it low. The minimum reset length of 8 ring cycles and 8 ``core_clk`` cycles covers the exchange.", "``+test=handshake``, with a core reset at each core cycle of the handshake followed by an access that must succeed"
   12, "A delta formed as a 32-bit timestamp difference wraps after 2^32 cycles (about 4.05 s). A source idle for that long gets a small delta instead of 0xFFFF.", medium, "A saturating count per source, which the slice uses, or a sticky saturation flag. The delta then cannot wrap.", "``+test=delta``, with a delta that saturates after 65,536 idle cycles, and the argument that a count which holds at 0xFFFF cannot wrap"
   13, "Each net's bump columns are 50 um apart and the two nets alternate 25 um apart. On a die 264.4 um wide, both nets within 25 um of both edges would need a column off the die, and the best symmetric array leaves one net 32.2 um from the east and west edges. M8 alone carries that net sideways there, about 1.25% of drop against 0.75% at 25 um. A 50 um column pitch on a 10.8 um strap pitch also lands columns at varying distances from their own straps.", medium, "The grid is budgeted for the real 32 um. The M9 straps follow the array, so that every bump column lands on a strap of its own net, and the M8 straps in the outer strips are widened where needed.", "The top's ``ir`` item on the new array, with the drop under the one-point and the pad feed model in the run record"
   14, "The power behind the top's drop was quoted as 256 mW, four times the average slice. The worst slice draws 65.8 mW, so the slices alone draw 263 mW, and the top's own cells add to it at the foot. A 2.0% reading at the lower power would be over the share at the real one.", medium, "The top's power run already took each slice at 65.78 mW and the top's own cells, 268 mW in all, so the figures stand. Both levels use the same power, each slice at its own sign-off figure in all four places.", "The top's ``ir`` item in the closing run, and ``check-ir`` on the sum of both levels from the same power"
   15, "In the frozen design the two reserved words read zero, and in the ECO they read back, which changes every bit of the read data register. Copying that register's cone takes the whole register read mux out and back (450 to 500 cells), and with about 400 new cells the ECO touches 900 or more against the 3% (743 of 24,764).", high, "The ECO adds only the logic difference: 64 flops with enables from the existing decode, one new level of logic ahead of the read data register, and one gate per source on the summary valid. Touched cells are counted before routing.", "The ECO's frozen check with its touched-cell goal, and equivalence of the ECO database with the patched RTL"
   16, "Placed beside the ring node, whose 115 ``ring_clk`` sinks sit there, the new flops would find a ``ring_clk`` leaf and chain nearest. The compare in the ``core_clk`` summary path would then read 64 unsynchronized flops, a chain would mix domains, and 64 sinks on one leaf would about triple its load.", medium, "The new registers are ``core_clk`` registers written through the existing handshake, placed near the summarizers, clocked from several ``core_clk`` leaves and stitched into a ``core_clk`` chain. Slew and skew are checked again.", "The ECO's ``crossings`` and ``clocks`` items, the own clock checks and the scan shift simulation on the ECO database"
   17, "After the freeze, software rewrites the detailed map so that queue 0 owns all four banks. The drain then walks queue 0 over banks that it did not own, and the other queues' packets vanish.", medium, "Already handled by the fix of row 10: both maps are copied at capture start and the drain reads the copy.", "``+test=drain``, which rewrites the map after the freeze and during the drain"
   18, "The slice's ring reset synchronizer (``tcu_reset_sync``, ring domain) is made inactive. What a node sends during a ring reset enters the top's hop registers, which are held in reset, and the next frame reloads the node's position, selection and result.", low, "None needed. No port of the block can differ, and whether an access in flight completes is left open by the specification.", "Argument in run ``mutants-2``"
   19, "``drn_last`` of ``tcu_slice_drain`` loses its reset. It differs only at the first reset edge, and the top reads it only with ``rx_valid`` and ``command_open``, which a reset holds low.", low, "None needed.", "Argument in run ``mutants-2``"
   20, "A byte position test of ``tcu_ring_node`` changes at bytes 3 to 6. It can differ only on an idle cycle at those bytes, which a stretched frame can have (TAMPERE-TCU interface, section Frames).", low, "None needed. The position holds through an idle cycle, so the valid byte that follows reloads the same field before the node copies the access at byte 6, and byte 6 enters the copy from the input register. The release 1.0 node read the fields only as the ``core_clk`` side started, so there this held only while the start came before the next frame (row 22).", "Proof ``tests/proofs/ring_node_gap`` on stretched frames. Task ``good`` shows that loads at bytes 3 to 5 that also take idle cycles give the same access copy, and task ``bad`` shows that the claim of no idle cycle at bytes 3 to 6 fails. The mutant is top mutant 98 of run ``mutants-2``."
   21, "A condition of ``tcu_capture_ctrl`` that acts when ``drain_done`` rises outside DRAINING is changed. ``drain_done`` implies DRAINING in every reachable state.", low, "None needed.", "Proof ``tests/proofs/drain_done`` (run ``mutants-2``)"
   22, "``core_clk`` is stopped for 600 ns while two writes go to one slice node. Both answer NO_RESPONSE, but the register takes the second write's data, because each passing frame rewrites the node's field registers and the ``core_clk`` side copies them only when it starts.", medium, "Fixed in release 1.1. At the edge that raises the request the node copies the write flag, the address and the write data (41 ``ring_clk`` flops, byte 6 taken as it arrives), and the ``core_clk`` side takes the access from the copy. The copy changes only at the next request, which waits for the handshake to return to idle. Closed with the closing run of release 1.1, ``signoff-3``.", "``+test=ring_fields`` (``core_clk`` stopped, and at 150 down to 20 MHz with random phase, with back-to-back frames to one node and frames to every other node), and the proof ``tests/proofs/ring_node_fields``, which fails on the release 1.0 node"
   23, "With the field loads gated by the busy state instead of a copy, ``core_clk`` runs at 50 MHz and writes A (0x04, 0x00ABCDEF) and B (0x05, 0x00123456) go to one slice node back to back. A answers NO_RESPONSE, and its handshake returns to idle while B is at byte 5. B's bytes 1 to 4 are ignored and bytes 5 and 6 load, the node is idle at byte 6 and launches, register 0x04 becomes 0x0012CDEF, and 0x05 is never written. The window opens for some phase at any ``core_clk`` from about 35 to 80 MHz, and when a stopped clock restarts during a frame.", high, "Gating the loads is rejected. The node decodes every frame whole and copies the access's fields when it raises the request, and the ``core_clk`` side reads only the copy (row 22).", "``+test=ring_fields`` at 150 down to 20 MHz with random phase and back-to-back frames to one node, and with a stopped ``core_clk`` restarted at each byte of a frame for the same node; the proof ``tests/proofs/ring_node_fields``"
   24, "With the fields held while an access is pending, ``core_clk`` is stopped and a write to 0x31 is pending at node 2. An ID read of node 2 then answers NO_RESPONSE from the pending write's opcode and address, although the ID register answers at any time, and a bad opcode or a write to address zero answers NO_RESPONSE instead of BAD_OPCODE or BAD_ADDRESS.", medium, "The same as row 23. Every frame is decoded from its own bytes, and only the copy handed to ``core_clk`` is held.", "``+test=ring_fields``, with an ID read, a bad opcode and a write to address zero at a node with an access pending, which must answer OK with the ID, BAD_OPCODE and BAD_ADDRESS while the pending access still lands as sent"
   25, "The fields' crossing reason in the sign-off configurations says that they change only with a later frame, at least 15 ring cycles after the request rises, which row 22 shows to be false. A second ECO for the node, made like the exclude filter's, would also have run the top's bench and equivalence on the old node, because the ECO configurations take the top's netlist from the frozen synthesis.", medium, "The node is fixed in the RTL of a new frozen layout and not by a second ECO, so the ECO configurations keep their form. The crossing now starts at the copy (``access_write``, ``access_address``, ``access_write_data``), whose reason is true by construction, in all four configurations, and TAMPERE-TCU timing plan, section Clock domain crossings, gives the argument.", "The ``crossings`` item of all four configurations in the closing run of release 1.1, which needs the final layouts"
   26, "``core_clk`` runs at about 16 MHz. The ``core_clk`` side's first synchronizer stage samples a request, a ring reset of 8 ring cycles clears it, and the ring side's next accepted frame launches while the ``core_clk`` side is still starting the old access. The old access runs, its acknowledge is taken as the new frame's, and the new frame answers OK without executing. Release 1.0 behaves the same way.", low to medium, "The specification gives the ring reset a minimum length in both clocks, 8 ring cycles and 8 ``core_clk`` cycles, and states that an access in flight at a ring reset takes effect once, exactly as sent, or not at all (TAMPERE-TCU interface, section Resets). The register blocks acknowledge at the edge after the request, so the old access has finished before the ring side can launch again.", "``+test=ring_fields``, with a ring reset of the minimum length at 20 MHz at each ring cycle of a pending write and a write in the first accepted frame that is then read back; the proof ``tests/proofs/ring_node_fields``, whose resets have the minimum length in both clocks"
   27, "No frozen register uses write data bits 31 and 30, so synthesis drops them, and the release 1.0 ECO script rebuilt them as a frame register loaded at byte 6 of every frame. On the fixed node that register no longer exists and the edit stops. An edit that was only renamed would bring the fault of row 22 back in the ECO's own bits. With ``core_clk`` stopped, a write of EXCL_MASK = 0xFF000000 answers NO_RESPONSE, a frame for another node passes with byte 6 = 0x00, and after the restart EXCL_MASK reads 0x3F000000, so source 3 excludes contexts 0x05, 0x45 and 0x85 as well as 0xC5.", high, "The ECO restores bits 31 and 30 of the node's copy as two ``ring_clk`` scan flops in the ring chain, loaded from the arriving byte 6 when the request rises, and the ``core_clk`` side's write data takes its bits 31 and 30 from them. The exceptions of the [frozen] table and the 3% goal are derived from the new frozen netlist.", "Equivalence of the ECO database with the patched RTL, and the ECO bench run ``+test=exclude_pending`` (a pending EXCL write that sets bits 31 and 30, followed by frames to other nodes with byte 6 = 0) on the RTL and the ECO netlists"
   28, "In release 1.0 every source's ID pins lay at 107 to 124 um, all 32 context registers at 117 to 126 um and the four summary gates at 87 to 94 um. The worst ECO path (source 2, context bit 9) had +0.5 ps at SS before three threshold swaps took it to +11.5 ps. With the sources in order, the context pins lie near 3, 35, 66 and 98 um, and the registers can no longer share one spot beside the gates, while the ECO may not move a cell.", medium, "The ECO takes each source's exclude decision beside its ID match, from the port register's context bits, and carries the one-bit decision with the valid to the gating point, one flop per stage. Behaviour is unchanged, because EXCL_VALUE and EXCL_MASK change only while capture is stopped.", "The ECO of release 1.1 meets setup with at least 10 ps at SS before any swap, ``make eco-room`` reports the room at the new gating points, and ``+test=exclude`` and the equivalence of the ECO database pass"
   29, "The fallback pin order puts the four sources' bit j side by side, so record bit j lies at about 1.4j um over the whole edge, while its detailed bank pins lie between 39 and 76 um and the ID pins of the summary bank between 103 and 121 um. The vertical transport stays (about 316 signals across the worst cut against 272 for source groups, by estimate), each source's 64 filter inputs spread over 89 um, and each core's bus covers the whole cluster edge again.", medium, "The fallback is dropped and the source order stays (TAMPERE-TCU plan, section Pins). Overflow or setup loss at the first placement is met by a register stage for the transposition or a new split of the region widths.", "The first placement of release 1.1, with its region densities, congestion map, vertical M3 and M5 use at four horizontal cuts and setup beside the release 1.0 figures"
   30, "Outside the specification's conditions the proof of the node's fields fails in two ways. A core reset that begins while ``core_clk`` is stopped leaves the ring side seeing the core side alive, and a request that it raises then may be taken by the ``core_clk`` side after its reset, although the frame answered NO_RESPONSE. An acknowledge that came later than a ring reset lasts would be taken by the next frame as its own. Either leaves the two sides one request apart, and a ring reset that begins at byte 6 of a later frame then loads the copy without raising a request, which the ``core_clk`` side can still take.", low, "None needed. The specification asks for both clocks running through a reset, and the register blocks of both levels acknowledge at the edge after the request. The proof assumes both, and fails when either is dropped.", "The argument, and the proof ``tests/proofs/ring_node_fields`` run once with each condition dropped, which is not kept as a task"
   31, "A configuration word's gate is enabled by its write strobe, which is low while ``core_rst_n`` is asserted. The word's flops then never sample their synchronous reset. After power-up they hold X, after a core reset alone they keep the old settings, and after a scan test the last shifted pattern, and a ring read in the first access after the reset returns that value.", high, "Each of the 30 configuration word gates also opens while the slice's synchronized core reset is asserted, and each word keeps its own reset and write logic, so it takes its reset value on the same edges as an ungated flop. The other gated groups hold no flops with a reset value. Beside each word gate an assertion requires it open during reset and closed without a write or a reset.", "``+test=resets`` (core reset alone in mid-traffic, an access in the first cycle after it) and the four-state check ``make xcheck`` on the gated RTL, run ``gates-1``; a probe with the reset term removed from the filter words' enables fails ``+test=workload`` on that assertion. The gate-level runs wait for the new netlists."
   32, "The stage 4 flops beside the macro pins also carry the drain's read address. With their gate enabled by a capture-running flag only, they keep the last write's address and data after the freeze, and every drain beat returns the wrong entry. A gate enabled by the write enable would hold it at 1 between writes, and one enabled a stage early would come from the stage 3 pointer loop.", high, "Each bank's gate opens while the slice is capturing (``capturing``, which holds through edge T+8) or while the drain command reads the queue that owns the bank (the drain's active flag, buffer and queue against the copied bank map), all from flops. The chip-enable and write-enable flops stay ungated, and no enable comes from stage 3. An assertion beside each gate requires it open at every allocate write and drain read of its bank.", "``+test=drain`` (seeds 1 and 2), ``+test=queues`` (seeds 1 to 3) and ``+test=workload`` on the gated RTL, run ``gates-1``; a probe that opens the gates for capture only fails ``+test=drain`` on that assertion. The gate-level runs wait for the new netlists."
   33, "The ECO takes the new flops' clock from nearby ``core_clk`` leaves, and with the gates every leaf in the main region below the valid flops belongs to a gate. EXCL_MASK on source 1's stage 1 leaf loads only when source 1 is valid, so a write with capture stopped and source 1 idle is lost. The clock checks do not see it, and the scan shift simulation passes because ``scan_en`` opens every gate.", high, "The new flops take ungated leaves, or each new word gets its own gate from an ungated leaf, enabled by its write strobe and by reset, and each source's exclude decision flops sit on an ungated leaf or on that source's own stage gate. The ECO script checks by query that no new flop is clocked through a gate other than its own, and the new gates and buffers count in the 3%.", "The exclude bench runs on the ECO netlist (a write with capture stopped and the sources idle, then read back), which pass in the gate-level simulation of the ECO database, and the ECO's clock query, which passes on the edit and fails on a flop moved to a gated leaf (run ``eco-3``)."
   34, "With the source stage gates enabled by the valid alone, a cluster that traces while the unit waits or drains keeps all twelve source-stage gates of a slice open. The idle logic power with the sources valid then stays above half of release 1.1's.", medium, "Stage 0 opens for ``src_valid`` with the capture flag of the record sampled at that edge (``run_delay``, the state after edge E-4), stage 1 for ``port_valid`` with ``capture_enable``, which carries that flag with the record, and stage 2 for ``match_valid``. A record that cannot be written clocks nothing.", "``+test=trigger`` and ``+test=workload`` on the gated RTL, with the first and last captured records checked against the model, run ``gates-1``; a probe that drops the capture flag from stage 1 fails ``+test=trigger`` on the gate's assertion. The power figures of the idle and capture windows are not yet measured."
   35, "A mutant that ties a gate's enable to 1 loads those registers at every edge, as release 1.1 does. Nothing at the ports changes, so the locked bench passes it.", medium, "Each of the 51 gates has an assertion beside it that states when its enable must be low, and the bank, drain and configuration gates one for when it must be high. The bench runs them in every run. The mutant runs simulate the RTL without its assertions, so there a gate held open is proved equivalent or set aside by the sign-off command's own rules and not caught.", "Probes that hold a stage 0, stage 2, configuration, bank or drain gate open fail ``+test=workload`` on that gate's assertion. The mutant runs of ``gates-1``: slice 28 of 30 and 19 of 20 caught, top 30 of 30 and 20 of 20, with the survivors in rows 18, 19 and 36."
   36, "The clock of one configuration word's gate is inverted (slice mutant 7 of run ``gates-1``, the gate of source 1's match mask). The word then loads at the falling edge in the middle of its write cycle, and of each reset cycle, instead of at the next rising edge.", low, "None needed. The strobe and the write data come from flops and hold through the whole cycle, so the word takes the same value half a cycle early. Nothing reads it in that half cycle. A write is accepted only while the slice is not capturing, and ``capturing`` holds until every captured record is written, so no stage that reads a configuration word takes a record at the next edge. The response register takes read data only for a request, and a write's own response is zero. While the reset is asserted, the match valid and the ring request are held low, so nothing reads the word then either. The same holds for every configuration word.", "Argument in run ``gates-1``"
   37, "The first stage of the slice's core reset synchronizer is stuck at 1 (``u_core_reset_sync.first_stage``, survivor 8 of the draw with ``--seed 2``). The second stage then releases the ``core_clk`` domain at the first edge after ``core_rst_n`` rises, one to two cycles after it against two to three in the specification, and it takes the asynchronous release straight from the pin, so a release near an edge can leave it metastable.", medium, "None in the design, whose synchronizer has both stages. The fault is real, and it cannot be seen at the block's ports within the specification's allowance for NO_RESPONSE (row 51). The slice reset bench (``tb/tcu_slice_reset_tb.sv``) drives ``tcu_slice`` alone, releases ``core_rst_n`` with ``cap_run`` high at ten phases of the core cycle, and requires the first captured record to be sampled five or six edges after the release (two to three cycles for the release and the capture rule's three edges), exactly as many records up to the ``cap_run`` fall, and none with ``cap_run`` low. It runs as an extra bench of every slice configuration.", "The slice reset bench catches survivor 8 of the draw with ``--seed 2`` (run ``bench-1``), and ``check-reset-sync-bad`` fails it on a copy of the slice with that synchronizer stuck, after the bench passes on the design at 1.000, 0.943, 0.833 and 0.800 ns. ``make check-reset-bench`` runs it on the RTL and the routed netlist of every slice configuration at both grades (108 runs, all passing in ``signoff-8``), and ``check-reset-bench-bad`` fails it on a netlist whose first stage is never reset."
   38, "An accepted START loads a source's summary delta count with 0xFFFE instead of 0xFFFF (bit 0 of the constant in the ``capture_start`` branch of ``since_written``, summary allocator, survivor 19 of the draw with ``--seed 2``).", low, "None needed, equivalent at the block's ports. The count saturates at 0xFFFF, so it reads 0xFFFF again one edge after the load, and only a granted summary write reads it. The first record of a capture is sampled one edge after the load and passes stages 0 to 2 first, so the earliest grant reads the count four edges after the load. A grant in the first edge needs a record of the previous capture still in the pipeline, that is ``cap_run`` low for one to three edges. The top raises ``cap_run`` only from IDLE or FROZEN, at least eight edges after a stop and only on a ring write. At the slice's own ports such a pulse gives that message a delta of 0xFFFE, so sign-off's proof over the slice's free inputs cannot replace the mutant.", "Argument in run ``mutants-3``"
   39, "The slice's ring reset synchronizer loses its ``test_mode`` term (``u_core_reset_sync.test_mode``, the shared net, stuck at 0 in the logic of ``u_ring_reset_sync.rst_n_sync``, survivor 0 of the draw with ``--seed 3``). With ``test_mode`` high, a low ``ring_rst_n`` then resets the slice's ``ring_clk`` domain, which the specification holds released (TAMPERE-TCU interface, section Resets), for example in the capture cycles of a scan test. In functional mode ``test_mode`` is low and nothing changes.", low, "None in the design. The fault is real in test mode. The bench's ring agent now resets its view of the ring only where the ring itself is reset, ``ring_rst_n`` low with ``test_mode`` low (row 52), and ``+test=resets`` sends a slice read, a slice write and a read of the top's STATUS with both resets low in test mode, each of which must get its normal answer.", "``+test=resets``: the frames go unanswered on a copy of the RTL without the slice's term at 943 and 833 ps (``check-bench-faults-bad``), and survivor 0 of the draw with ``--seed 3`` is caught (run ``bench-1``). On the netlist the scan shift simulation compares one capture with a copy held out of reset (``check-scan-test-mode-bad``: 623 capture misses with the slice's term cut)."
   40, "The drain's ``queue`` register takes the command port's queue at every edge instead of at an accepted command (``u_drain.accept`` stuck at 1 in the logic of ``u_drain.queue``, control survivor 106 of the draw with ``--seed 3``).", low, "None needed, equivalent at the block's ports. ``queue`` is read only while the drain is active, by the bank selection and the banks' drain flags, which ``active`` qualifies. The top loads every slice's ``drn_cmd_queue`` from its command register, which moves on only when the top has received the draining slice's last beat, and by then that slice's drain is idle and no other slice drains. From an accepted command to the end of its drain the port register therefore holds the accepted queue, and the register loads the same value again. At the slice's own ports a queue changed in mid-drain reads other banks, so sign-off's proof over the slice's free inputs cannot replace the mutant.", "Argument in run ``mutants-3``"
   41, "The metal edit removes the changed nets' wires and routes them incrementally. The router also moves neighbouring nets and clock trunks, whatever their wire type or dont_touch, and the change's nets cross the channel that holds the stage 4 clock leaves and the SRAM clock pins of two banks. The SRAM lead, the slice's clock delay and its timing views would move, while ``base_layers`` and ``clock_tree`` still pass and nothing bounds the rerouted nets.", high, "Every other net is held. A scratch session reads the patched DEF, makes every net but the changed ones special with its wires as special wires (clock wires one pitch wider, so that new wires keep a track away), routes the changed nets alone and splices their wiring back. A goal in ``tcu_slice-metal`` holds ``nets_rerouted`` to the count of the edit's list.", "``tcu_slice-metal``: ``nets_rerouted`` 54, equal to the edit's list, and every one of 5,331 clock sinks within 0.32 ps of ``tcu_slice-eco`` at SS and FF in ``signoff-5`` and within 0.46 ps in ``signoff-6`` (runs ``metal-1``, ``signoff-5``, ``signoff-6``)"
   42, "Register names match between two syntheses, but gate and net names do not, so the eight loss events, the STATUS select and read data bit 1 ahead of its register have no name in the exclude filter ECO's database. Built from register pins alone with a bit set at the edge of the loss, the change needs about 29 spares, eight of them in one channel, behind a path that already crosses the slice in one cycle.", high, "The bit is set at the edge after the loss, from bit 0 of the eight drop counters, which leaves zero only at the first counted loss after a clear. The edit finds every net from register names, ports and the gates between them, and decodes the STATUS address from the ring node's address registers, because keeping the select's name would cost 47 cells. The same queries run as a trial on every frozen build, fail on a net that they cannot find and list the spares that the change would take.", "``make metal-trial`` on each final slice and ``check-metal-trial-bad``, 21 spares used, equivalence and setup at SS in ``tcu_slice-metal`` (runs ``metal-1``, ``signoff-5``, ``signoff-6``)"
   43, "Only the slice's metal configuration keeps ``base_layers``. If a slice boundary hold path fell below +8 ps in flat timing, a hold repair at the top would place new buffers, ``tcu_top-metal`` would still pass, and the chip would need new base masks.", medium, "``tcu_top-metal`` has a [frozen] table against the exclude filter ECO's final top that keeps ``base_layers``, ``clock_tree``, ``pins``, ``pin_order`` and ``outline``. A fix at the top would use the top's own spares, and the top's stage stops where a slice input misses hold.", "The metal top's layout equals the exclude filter ECO's top byte for byte, so sign-off refuses that start, which stays listed in ``signoff/pending``. ``make check-top-metal-frozen`` stands in and reads no cell added, removed, resized or moved (runs ``signoff-5``, ``signoff-6``)"
   44, "The SRAM clock lead is set at SS, 30 to 40 ps, but the hold that it serves is at FF. The lead is a difference of tree delays and shrinks by a factor of 1.45 to 1.75 at FF, so 30 ps at SS leaves too little there, and the macro inputs took hold cells (571 of the slice's 2,061 in release 1.2) that a metal-only change could no longer add.", medium, "The band is set at FF: at least 24 ps, the lead that gives +8 ps at every macro input without a hold cell, and at SS at most 60 ps less the latest register's distance after the bank's mean. The tree step times each place for a macro's clock at both corners, on ungated tree nets alone.", "``make check-lead``: one bank leads by 23.3 ps at FF (three by 22.7 to 23.6 ps in ``signoff-5``, before the tree step's SS cap rose from 40 to 42 ps), a miss listed in ``signoff/pending``, every macro input holds at +15.4 ps or more at FF, and 160 macro inputs keep a hold cell (runs ``lead-1``, ``signoff-5``, ``signoff-6``)"
   45, "Each spare flop adds two chain links, and about one link in four needs a hold cell in shift mode at FF. dont_touch on the spare flops' nets would block those cells, and tying every spare input would tie scan enable and scan input and break the chain.", medium, "Only a spare flop's data input is tied. Its clock, scan enable, scan input and output join the tree and the chain like any flop's, their nets carry no dont_touch, and no chain ends on a spare flop.", "The scan shift simulation through every chain of both levels, ``make check-spare-links`` and sign-off hold in shift mode at FF (runs ``spares-1``, ``signoff-5``, ``signoff-6``)"
   46, "A record sampled at edge E is captured if the state was RUNNING after E-4, so records sampled at T+1 to T+3 are captured, and the one at T+3 is written at T+8, the edge at which the state becomes FROZEN. One more pipeline stage writes it at T+9, where a drain accepted at once reads a bank in the cycle that it is written (row 1), and moving FROZEN, shortening capture or moving T each changes what the bench checks. A register on ``ts_value`` or ``cap_run`` is visible too.", high, "The record path keeps exactly five edges, with no register on it, on ``trig_in`` to ``cap_run`` or on ``ts_value``. Misses there are fixed inside the stages (the detailed bank select copied by quarter word). Registers were added only on the AXI4-Stream output, where the specification leaves the timing free. The plan's Pipeline section no longer calls two stages spare.", "``+test=trigger`` with the first and last captured records and the RTL assertion of the five-edge latency, on the release 1.4 RTL (run ``signoff-7``)"
   47, "The metal change starts from the exclude filter ECO, whose read join already sits ahead of ``u_regs.response_data[1]``, and flat timing reads that path about 12 ps worse than the slice's sign-off. With +60 ps on the frozen layout at 833 ps, the join and the spare XOR2 leave nothing, and a metal-only change cannot resize a cell to recover it. The 17 ps taken for the exclude ECO's cost also compared two different paths.", high, "The metal trial runs at 833 ps on the exclude filter ECO's database, makes the change in a copy, times every read data bit in flat timing with the changed nets at their placement estimate, and fails below +10 ps. The read mux of the frozen RTL is flattened, the flow keeps the read data inputs 150 ps inside the period, and the exclude filter ECO's repair 70 ps.", "``make metal-trial`` on each pair and ``check-metal-trial-timing-bad``; on release 1.3's ECO slice the trial reads -91.5 ps at 833 ps. Setup at SS in ``tcu_slice-metal-1200`` and in flat timing of the metal pair at 833 ps (run ``signoff-7``)"
   48, "The slice reads 0.930% on VSS at the capture window's 64.3 mW in release 1.3, worst at a clock leaf buffer. About 36.7 mW of that power is dynamic, mostly the ungated SRAM clock pins and the leaf buffers, and it grows by 13.2% at 833 ps, so the drop reaches 1.00 to 1.05% before any cell that the faster close adds.", medium, "The worst point was a row end beside a macro column, fed from one side with up to 5 um of rail beyond the last M5 pair. Every such row end gets a pair of its own. The drop is measured on the placed slice after the clock tree at 833 ps (``make tcu_slice-ir-place``): 1.119% / 1.173% on the old grid and 0.431% / 0.444% on the new one, on one netlist.", "The capture window's drop of each level and their sum at both grades (run ``power-6``)"
   49, "The top counts each slice at the power of the slice's own sign-off run on the same GDS and RTL, and needs that run to pass. With one layout and two periods, ``tcu_slice`` and ``tcu_slice-1200`` share both, so ``tcu_top-1200`` can take the 943 ps run: the block then reads about 221 mW in place of about 235 mW, its IR low by the same factor, and levels passes on a slice run of the other grade.", medium, "Each top configuration names the slice run of its own grade and pair under the slice's [[macro]] (``report``), and ``make signoff`` runs each top after that run. The own IR sum fails where the top's slice power is not four times the slice's or its period is not the slice's.", "``check-ir-bad`` and ``make check-ir`` at both grades, and the levels check and power of all five top configurations, with the slice power that each counts listed in the closing record (run ``signoff-7``)"
   50, "The bench, the gate-level runs, the mutants and the power workload take the period from the design file's first clock (0.943 ns), while power must run at the SDC's period. With the period set only in the modes' variables, ``tcu_slice-1200`` fails its power check, or measures power at 943 ps. The power-window scripts also fix their windows in ns.", medium, "Each 833 ps configuration names its own design file with the period and target at 0.833 ns, made by ``flow/grade_configs.py``. The locked bench takes the period as a plusarg. The windows take their start from the workload run of their grade and their length in cycles of its period, and the idle bench takes the period as a plusarg too.", "The power check of the four 833 ps configurations and the power windows at 833 ps (runs ``signoff-7``, ``power-6``)"
   51, "The test planned for row 37 cannot fail at the block's ports. With the first stage stuck released, the slice's core side leaves reset one ``core_clk`` edge early, which the ring side sees only if a rising ``ring_clk`` edge falls between the two core edges, within 1.67 ns at 833 ps or 1.89 ns at 943 ps after the release. Every release in the bench is at a falling ring edge, 5 ns away, and even then the answer comes at most one ring cycle earlier, inside the specification's allowance for NO_RESPONSE.", high, "A slice-level bench drives ``tcu_slice`` at its own ports, releases ``core_rst_n`` with ``cap_run`` high at ten phases of the core cycle and checks the first and last captured records exactly (row 37).", "``check-reset-sync-bad``, and the draw with ``--seed 2`` at the slice (run ``bench-1``)"
   52, "The frame planned for row 39 is never sent. The agent treated ``ring_rst_n`` low as a ring reset whatever ``test_mode`` was and returned before its driver, so a frame posted with ``test_mode`` high left only after the release and the mutant passed. A frame already in flight was marked lost, and the correct design, which keeps forwarding it, failed on ""ring_out_valid is not low during ring reset"".", high, "The agent's reset follows the reset that the ring sees, ``ring_rst_n`` low with ``test_mode`` low, and the test requires the frames' normal answers.", "``+test=resets`` and ``check-bench-faults-bad`` at 943 and 833 ps (run ``bench-1``)"
   53, "Exact clock ratios break the calibration. The clock generator rounds the period to whole picoseconds, so 909.09 and 833.33 ps run at 909 and 833 ps. At 1.000 ns (10 to 1) every launch sits at one phase, the eight calibration values are equal and ``predict()`` never finds its bracketing pair, and at 800 ps the phase alternates between two values. A longer wait for a launch does not help.", high, "The ring clock stays at exactly 10 ns. Before each calibration STOP k of 8 the bench stretches one low phase of the core clock so that the STOP launches at phase (k + 0.5)/8, and before each phased launch it stretches one so that the launch falls midway between two neighbouring calibration phases that give the same execution edge.", "The whole bench at 1.000 ns, 943, 909, 834, 833 and 800 ps with four seeds on the release 1.4 RTL, and at 943 ps on release 1.3's (run ``bench-1``)"
   54, "A mutant count at 833 ps has no baseline and can hide a lost kill. At 833 ps the locked bench failed on the unmutated RTL, so there was no kill figure at that grade, and at 943 ps the figure is only a count (28 of 30 at the slice). A new test that kills one more mutant can hide one that the new bench no longer kills.", medium, "Every mutant that release 1.4's bench kills at 943 ps in the same draws and seeds is named and must be caught at both grades and both levels. ``checks/mutant_kills.py`` compares the tables mutant by mutant.", "The mutant tables of all ten configurations against signoff-7's, and ``check-mutant-kills-bad`` (run ``bench-1``)"
   55, "Absolute watchdogs fail when the schedule moves. ``+test=ring`` sends 695 frames, about 139 us of ring time, and ended near 141 us against a 150 us watchdog counted from time 0. A phase step between frames or a slower core clock adds time and trips it, and the four-state bench had its core clock written in at 943 ps.", medium, "Each watchdog counts from its test's start, at 40 ring cycles for each frame of the test's budget plus its budget of core edges at the core period, and each test prints the share that it used. The four-state bench takes ``+period_ns``.", "The whole bench at the six periods, at most 74% of any watchdog used, and ``make xcheck`` at the six periods (run ``bench-1``)"
