ring-fields-1: the directed ring run on the release 1.0 ring node
=================================================================

The bench run ``ring_fields`` passes frames around the ring while ``core_clk`` is stopped for at least 600 ns, and in further passes while it runs at 150, 100, 50 and 20 MHz with random phase. Its cases are two writes to one node back to back, a write to one node followed by frames to every other node, a pending read followed by a write elsewhere, a pending STOP at the top followed by a slice write with CONTROL's address and a START pattern, an ID read, a bad opcode and a write to address zero behind a pending access, a restart of a stopped ``core_clk`` while a frame for the same node is at bytes 1 to 5, and a ring reset at each ring cycle of a pending access followed by a write in the first accepted frame. After ``core_clk`` runs again, every register is read back and compared with the reference model. The outcomes it checks are those of TAMPERE-TCU interface, section on the configuration ring.

We ran it on the release 1.0 RTL (commit ``03b03c8``) in Verilator 5.046 and in the team's simulator, with ``+test=ring_fields +seed=1 +period_ns=0.943``. Both fail with 21 bench errors, and the bench stops after 20 of them inside the STOP case of the stopped pass. Some of the lines::

  BENCH FAIL 4269.754 ns core_clk stopped, two writes to one register at node 3: node 3 address 0x12 reads 0x1efb9d7e, expected 0x1b96d8f7
  BENCH FAIL 16579.837 ns core_clk stopped, a write to node 3, then frames to the others: node 2 address 0x12 reads 0x0e34c2ca, expected 0x17534b76
  BENCH FAIL 16579.837 ns core_clk stopped, a write to node 3, then frames to the others: node 4 address 0x18 reads 0x040c2040, expected 0x20a74391
  BENCH FAIL 19259.315 ns core_clk stopped, a read at node 1, then a write at node 3: node 1 address 0x11 reads 0x00345849, expected 0x09207185
  BENCH FAIL 22290.204 ns core_clk stopped, ID, bad opcode and address zero behind a write at node 1: node 1 address 0x18 reads 0x040c2040, expected 0x1847e0c2
  BENCH FAIL 23515.250 ns frame 100 (node 0 op 0x01 addr 0x02 data 0x7b3ff7ba): STATUS state 1, expected one of 0b01000
  BENCH FAIL 25379.887 ns START was not accepted
  BENCH FAIL stopping after 20 errors

Every miss is a pending access that executed with the fields of a later frame: the written value of one register appears at another register or node, and the pending STOP at the top executed as the next frame's access. This is the fault of design review row 22. The ring node loads its frame registers from every frame, and its ``core_clk`` side took them only when it started the access.

In a scratch copy with the 20-error stop lifted, the stopped pass and both restart sweeps fail. The passes at 100 to 20 MHz and the ring reset sweep find no miss on release 1.0, because the ``core_clk`` side starts the access before the next frame's byte 1 even at 20 MHz. The 150 MHz pass fails only through the capture state that the earlier cases leave behind.

The run stays in the bench. It joins the last of the bench's runs (``+test=gaps,window,acknowledge,drain_reset,ring_fields``), because the sign-off configuration holds at most twelve. It is listed in the pending list until the ring node is fixed.
