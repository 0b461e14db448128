TAMPERE-TCU interface
=====================

TAMPERE-TCU captures the trace of sixteen cores. Each of four capture slices takes four sources, filters every record, and writes a detailed and a summary message for each accepted record into its own SRAM buffers. A cross-trigger or a software stop freezes the buffers, and the drain engine in the top then sends their contents onto a 128-bit AXI4-Stream. Software configures everything through an 8-bit register ring.

This note gives what is seen at the ports and registers of both levels. Times are in cycles of ``core_clk`` unless a ring cycle (``ring_clk``) is named. An edge means a rising edge of ``core_clk``, and "after edge E" means in the cycle that edge E starts.

Top-level ports
---------------

============================  ===  ==========  ===========================================================
Port                          Dir  Clock       Function
============================  ===  ==========  ===========================================================
``core_clk``                  in               capture and drain clock, 943 ps
``ring_clk``                  in               register ring clock, 10 ns, asynchronous to ``core_clk``
``core_rst_n``                in   async       reset of the ``core_clk`` domain, active low
``ring_rst_n``                in   async       reset of the ``ring_clk`` domain, active low
``src_valid[15:0]``           in   core_clk    record valid, one bit per source
``src_record[1407:0]``        in   core_clk    88 bits per source, source n at ``[88n+87:88n]``
``trig_in``                   in   core_clk    cross-trigger, level sampled every cycle
``axis_tdata[127:0]``         out  core_clk    drain stream data
``axis_tkeep[15:0]``          out  core_clk    byte enables, one per byte of ``axis_tdata``
``axis_tlast``                out  core_clk    last beat of a packet
``axis_tvalid``               out  core_clk    beat valid
``axis_tready``               in   core_clk    beat accepted by the trace funnel
``ring_in_data[7:0]``         in   ring_clk    ring byte from the ring's source
``ring_in_valid``             in   ring_clk    ring byte valid
``ring_in_sof``               in   ring_clk    first byte of a frame
``ring_out_data[7:0]``        out  ring_clk    ring byte after the last node
``ring_out_valid``            out  ring_clk    ring byte valid
``ring_out_sof``              out  ring_clk    first byte of a frame
``scan_en``                   in               scan shift enable, holds every clock gate open
``test_mode``                 in               holds the synchronized resets released
``scan_in[23:0]``             in               chain inputs
``scan_out[23:0]``            out              chain outputs
============================  ===  ==========  ===========================================================

Source n belongs to slice n/4, where it is local source n mod 4. Chains 5k to 5k+4 belong to slice k (four ``core_clk`` chains, then its ``ring_clk`` chain). Chains 20 to 22 are the top's ``core_clk`` chains and chain 23 its ``ring_clk`` chain. In functional mode ``scan_en`` and ``test_mode`` are low and the scan outputs carry no meaning.

Trace record
------------

=========  ============  =====================================
Bits       Field         Meaning
=========  ============  =====================================
[7:0]      source ID     primary ID field
[15:8]     context ID    primary ID field
[23:16]    event type    primary ID field
[87:24]    secondary     64 bits, secondary bits 0 to 63
=========  ============  =====================================

A record is sampled at an edge at which its ``src_valid`` bit is high. Every source may deliver a record in every cycle.

Capture
-------

Normal operation
~~~~~~~~~~~~~~~~

The top holds a capture state with the values of the STATUS register (IDLE, RUNNING, STOPPING, FROZEN, DRAINING). A START write in IDLE or FROZEN moves it to RUNNING. While RUNNING, every record goes through the steps below.

1. Match. The record is accepted if ``((id ^ MATCH_VALUE) & MATCH_MASK) == 0`` on its 24 ID bits, with the source's own registers. A mask of zero accepts every record.
2. Messages. An accepted record forms a detailed message and a summary message.
3. Queues. Each buffer (detailed, summary) has four banks of 256 entries and up to four queues. Each bank belongs to one queue, and a queue is a circular buffer over its banks in ascending bank order. Each source is mapped to one queue of each buffer, or to none. A source mapped to a queue that owns no bank is treated as unmapped.
4. Arbitration. A queue takes one message per cycle. When several sources send to one queue in the same cycle, one wins by round robin and the others lose the message. Each loss increments the loser's drop counter of that buffer.
5. Write. The winning message is written at the queue's write position, which then advances by one. After the last entry of the queue's highest bank it returns to entry 0 of its lowest bank, and the queue is marked wrapped.

The two buffers act independently. A record can be written to one buffer and lost or unmapped in the other.

Round robin is kept per queue. After a capture start, source 0 has the highest priority. After each grant the priority order starts at the source following the one that won (grant to source g gives the order g+1, g+2, g+3, g, modulo 4).

When each source owns a one-bank queue in both buffers (the reset mapping), all four records of a slice are written in every cycle and nothing is dropped.

Detailed message
~~~~~~~~~~~~~~~~

===========  ==============  ========================================================================
Bits         Field           Meaning
===========  ==============  ========================================================================
[23:0]       IDs             record bits [23:0]
[87:24]      secondary       record bits [87:24]
[119:88]     timestamp       global timestamp of the sampling edge, see below
[121:120]    source          local source index 0 to 3
[122]        drop mark       this source lost a detailed message since its previous written one
[123]        first mark      first detailed message of this source written since the capture start
[127:124]    zero
===========  ==============  ========================================================================

The drop mark is cleared at a capture start and by each written detailed message of that source.

Summary message
~~~~~~~~~~~~~~~

===========  ==============  ========================================================================
Bits         Field           Meaning
===========  ==============  ========================================================================
[23:0]       IDs             record bits [23:0]
[47:24]      summary bits    summary bit i at bit 24+i; bits at and above ``SUMMARY_BITS`` read zero
[63:48]      delta           cycles since this source's previous written summary message, saturating
===========  ==============  ========================================================================

Summary bit i is secondary bit ``FILTER_SEL[i]`` of the record (a 6-bit select per summary bit and source). The slice is built with ``SUMMARY_BITS`` = 24.

The delta is the number of cycles between the sampling edges of this record and of the same source's previous record whose summary message was written, limited to 0xFFFF. A summary message that is dropped, unmapped or (after the exclude change) excluded is not a previous written message. The first summary message of each source after a capture start carries 0xFFFF. The delta never wraps: 2^32 or more cycles after the previous written message it still reads 0xFFFF.

Timestamp
~~~~~~~~~

The top keeps a 32-bit counter C that increments at every edge and wraps. C(E) is its value after edge E, and the TIMESTAMP register returns it. C is zero while ``core_rst_n`` is low, and C(E) = 1 at the third or fourth edge E after it rises. A record sampled at edge E carries the timestamp C(E) - 2 (modulo 2^32). All slices stamp alike.

Start, stop and freeze
~~~~~~~~~~~~~~~~~~~~~~

A START write that executes at edge S is accepted in IDLE and FROZEN, and the state is RUNNING after S. At the start every slice clears its write positions, wrapped marks, drop counters, round-robin priorities, drop and first marks, and delta history, and copies both bank-to-queue maps (the copy is what the write positions and the drain use). The first records captured are those sampled at edge S+4.

The capture stops at edge T, the first edge after the start at which ``trig_in`` is sampled high or at which a STOP write executes. A trigger and a STOP at the same edge make one stop, recorded as a trigger, and the STOP answers OK. TRIGGER_TIME holds C(T) from edge T+1, so a read that executes at T+2 or later returns it. STATUS bit 4 and TRIGGER_TIME keep their values until the next stop. The state is STOPPING after T and FROZEN after T+8.

A record sampled at edge E is captured exactly if the state was RUNNING after edge E-4. Every record sampled at or before T is therefore captured, and so are those sampled at T+1, T+2 and T+3. No SRAM write happens after edge T+8. All four slices stop at the same edge.

A record is written to its bank at most 5 edges after its sampling edge, within the 7 that the specification allows.

Drain
~~~~~

A DRAIN write is accepted only in FROZEN, so at edge T+9 or later. The state is DRAINING until the last beat of the last packet has been accepted by ``axis_tready``, and FROZEN again after it, or up to 24 cycles after it when the last queues of slice 3 own no bank. The buffers stay frozen, and a second DRAIN sends the same data again.

The drain visits slices 0 to 3 in order. In each slice it sends the detailed buffer's queues 0 to 3 and then the summary buffer's queues 0 to 3. Every queue that owns at least one bank in the copied map becomes one packet, even when it is empty. A queue with no bank sends nothing.

A packet starts with a header beat, followed by the queue's entries, oldest first. A queue that has not wrapped holds its entries from entry 0 of its lowest bank up to its write position. A wrapped queue holds all entries of its banks, starting at the write position.

===========  ==============  ===========================================================
Header bits  Field           Meaning
===========  ==============  ===========================================================
[1:0]        slice           slice index 0 to 3
[2]          buffer          0 detailed, 1 summary
[4:3]        queue           queue index
[5]          wrapped         the queue has wrapped since the capture start
[7:6]        zero
[18:8]       count           number of entries in the packet, 0 to 1024
[127:19]     zero
===========  ==============  ===========================================================

A detailed entry takes one beat. Summary entries take two to a beat, the older in ``[63:0]``. ``axis_tkeep`` is 0xFFFF on every beat except a final summary beat with one entry, which has 0x00FF and zero in ``[127:64]``. ``axis_tlast`` marks the last beat of the packet, which is the header beat of an empty queue. ``axis_tvalid`` and the beat stay unchanged until ``axis_tready`` is high at an edge, as AXI4-Stream requires. Back-pressure of any length is allowed.

Register ring
-------------

Frames
~~~~~~

A frame is 20 bytes, each with ``ring_in_valid`` high and ``ring_in_sof`` high on byte 0 alone, which the ring's source sends in 20 consecutive ring cycles and which a repeater on the way to the block may stretch with idle cycles between its bytes. Frames may follow each other with no idle cycle between them. A cycle with ``ring_in_valid`` low inside a frame is forwarded as an idle cycle in place, and the next valid byte is taken as the frame's next byte, so a frame that a repeater has stretched is answered as the whole frame would be. ``ring_out_sof`` is high only with ``ring_out_valid``, on byte 0, except up to the first ``ring_clk`` edge after ``ring_rst_n`` falls. The ring passes the top node and then the nodes of slices 0, 1, 2 and 3, each of which forwards every byte after a fixed delay.

========  ==================  =========================================================================
Byte      Field               Meaning
========  ==================  =========================================================================
0         node index          0 is the top, 1 to 4 are slices 0 to 3
1         opcode              0x01 read, 0x02 write
2         address             register word address
3 to 6    write data          32 bits, least significant byte first
7 to 14   gap                 room for the access in ``core_clk``, forwarded unchanged
15 to 18  read data           32 bits, least significant byte first, sent as zero
19        status              sent as 0x00
========  ==================  =========================================================================

Every node forwards byte 0 decremented by one, and the node that receives it as zero executes the frame. It replaces bytes 15 to 19 with the read data and the status. The read data bytes are zero unless a read answers OK. A frame whose index matches no node leaves the ring with status 0x00.

======  ===============  ==========================================================================
Status  Name             Meaning
======  ===============  ==========================================================================
0x00    NOT_EXECUTED     no node took the frame
0x01    OK               done
0x02    NO_RESPONSE      the node's ``core_clk`` side is in reset or still busy with an earlier access
0x03    REFUSED          the write is not allowed in the present state and had no effect
0x04    BAD_ADDRESS      unmapped address, or a write to a read-only register; no effect
0x05    BAD_OPCODE       opcode other than read or write; no effect
======  ===============  ==========================================================================

Accesses to ``core_clk`` registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ID register lives in ``ring_clk`` and answers at any time. Every other register lives in ``core_clk``. The node takes such an access across the clock crossing with a four-phase request and acknowledge, raised after byte 6, and returns the result in bytes 15 to 19. With ``core_clk`` at 150 MHz or faster the acknowledge arrives within the gap. If it has not arrived when byte 15 leaves the node, the status is NO_RESPONSE, and the access may still take effect later; software reads the register back.

A node answers NO_RESPONSE without raising a request while its ``core_clk`` side is in reset or while the handshake of an earlier access has not returned to idle. The ``core_clk`` side acts only on a request that it has seen rise after its own reset ended.

The status NO_RESPONSE therefore has two causes, and the outcome follows the cause:

- An access whose acknowledge came late (``core_clk`` stopped, or slower than 150 MHz) executes once, later, exactly as it was sent: the same operation, address and write data, whatever frames pass the node in the meantime. It executes when ``core_clk`` runs again, and a read's data is lost.
- An access that found its node busy with an earlier access, or its ``core_clk`` side in reset, has no effect.
- Frames for other nodes, and frames for the same node that answer NO_RESPONSE, never change a pending access. A node decodes every frame from that frame's own bytes, so with an access pending the ID register answers, a bad opcode answers BAD_OPCODE, a write to address zero BAD_ADDRESS, and every other access, to an unmapped or read-only address too, NO_RESPONSE.

Software that sees NO_RESPONSE cannot tell the two causes apart. It waits until ``core_clk`` runs and reads the register back.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

=======  ===============  ======  =====================================================================
Address  Name             Access  Content
=======  ===============  ======  =====================================================================
0x00     ID               R       0x54435501
0x01     CONTROL          W       bit 0 START, bit 1 STOP, bit 2 DRAIN (reads zero)
0x02     STATUS           R       [2:0] state, [4] stop cause (1 trigger, 0 STOP), [8] start refused
0x03     TIMESTAMP        R       C(X-1) for a read that executes at edge X
0x04     TRIGGER_TIME     R       C(T) of the last stop
=======  ===============  ======  =====================================================================

State codes: 0 IDLE, 1 RUNNING, 2 STOPPING, 3 FROZEN, 4 DRAINING. After a core reset the state is IDLE and all fields are zero.

A CONTROL write with no bit set does nothing and returns OK. A write with more than one bit set, or with any bit above bit 2, is REFUSED. START is accepted in IDLE and FROZEN, STOP in RUNNING, DRAIN in FROZEN. In any other state the write is REFUSED and changes nothing. A START alone that is refused sets STATUS bit 8, and an accepted START clears it.

Slice registers (nodes 1 to 4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Source s is the slice's local source 0 to 3. All registers are 32 bits, and unused bits read zero.

=================  =================  ======  =============  ===================================================
Address            Name               Access  Reset          Content
=================  =================  ======  =============  ===================================================
0x00               ID                 R       0x54435502     constant
0x01               STATUS             R       0              [0] the slice is capturing (see below)
0x04 + s           MATCH_VALUE[s]     RW      0              [23:0] ID value
0x08 + s           MATCH_MASK[s]      RW      0              [23:0] ID bits that must match
0x0C               EXCL_VALUE         R       0              reserved for the exclude filter, reads zero
0x0D               EXCL_MASK          R       0              reserved for the exclude filter, reads zero
0x10 + 8s + k      FILTER_SEL[s][k]   RW      see below      k = 0 to 4, selects 5k to 5k+4
0x30               QMAP_DET           RW      0x00E40FAC     detailed buffer map
0x31               QMAP_SUM           RW      0x00E40FAC     summary buffer map
0x38 + s           DROP_DET[s]        R       0              [15:0] detailed drops, saturating
0x3C + s           DROP_SUM[s]        R       0              [15:0] summary drops, saturating
0x40 + q           WPTR_DET[q]        R       0              [9:0] write position, [10] wrapped
0x44 + q           WPTR_SUM[q]        R       0              [9:0] write position, [10] wrapped
=================  =================  ======  =============  ===================================================

FILTER_SEL[s][k] holds select 5k+j in bits [6j+5:6j] for j = 0 to 4 (word 4 holds selects 20 to 23). Select i resets to i, so the reset filter takes secondary bits 0 to 23. Selects at or above ``SUMMARY_BITS`` read zero and ignore writes.

QMAP bits [3s+2:3s] map source s: bit 3s+2 enables it, bits [3s+1:3s] name its queue. Bits [17+2b:16+2b] give the queue of bank b. The reset value maps source s to queue s and bank b to queue b.

The write position is the entry count of the queue so far, counted over its banks in ascending order (0 to 256 times its bank count minus one). Entry p of a queue lies in its (p / 256)-th bank, at address p mod 256. A message of a record sampled at edge E counts in WPTR and DROP from edge E+3, so a read that executes at E+4 or later shows it, and a START at S clears them at edge S+3.

EXCL_VALUE and EXCL_MASK are reserved. They read zero, and a write returns OK at any time, capture included, and has no effect.

A slice register access executes at the ``core_clk`` edge at which the register takes the new value, or at which a read samples it. Writes to MATCH, FILTER_SEL and QMAP are REFUSED while the slice is capturing, which is from edge S+3 through edge T+9 as the slice sees them. A write that executes within 10 cycles of either end of that window may get either outcome, and the status tells which. A write accepted up to edge S+2 applies to every record of the capture started at S, and one accepted later to none of its records. The drain uses the map copied at the start, so a QMAP write after the freeze never changes what is drained.

Resets
------

Each level takes ``core_rst_n`` and ``ring_rst_n`` through its own reset synchronizers: assertion acts at once, and release takes effect two to three cycles of that clock later. Both resets must be held low for at least 8 ``ring_clk`` cycles (80 ns) and at least 8 ``core_clk`` cycles, with both clocks running, so that with a slow ``core_clk`` the ``core_clk`` side finishes a handshake in flight before the ring side can start a new one. In ``shift`` mode ``test_mode`` holds both released.

A ``core_rst_n`` alone:

- sets the capture state to IDLE, the timestamp to zero and every slice register to its reset value, and ends any drain;
- drops ``axis_tvalid`` at once; a packet in progress ends without ``axis_tlast``, so the trace funnel must be reset with the block;
- ignores ``src_valid``, ``trig_in`` and ``axis_tready`` while it lasts;
- leaves the ring running: frames pass every node, the ID register answers, a bad opcode answers BAD_OPCODE, a write to address zero BAD_ADDRESS, and every other access, to an unmapped or read-only address too, NO_RESPONSE. An access whose request was raised before the reset ends with NO_RESPONSE, and the node is ready for the next one once the reset has ended;
- leaves the SRAM contents undefined for the next capture, which rewrites them.

A ``ring_rst_n`` alone:

- clears every ring node; ``ring_out_valid`` is low and ``ring_in_*`` is ignored while it lasts, and frames on the ring are lost;
- leaves capture and drain running; an access in flight at the reset takes effect once, exactly as it was sent, or not at all, and its response is lost;
- gives a ring that accepts the first frame whose byte 0 is sampled at the fourth ``ring_clk`` edge after ``ring_rst_n`` rises, or later.

After ``core_rst_n`` rises, an access whose byte 6 reaches its node 6 or more ring cycles, and 4 ``core_clk`` cycles plus 3 ring cycles or more, after the release answers normally. An earlier one may answer NO_RESPONSE. After both resets the block is IDLE with the reset configuration.

Where requests meet
-------------------

===========================================================  ====================================================================
Case                                                         Outcome
===========================================================  ====================================================================
Several sources send to one queue in a cycle                 round robin as above, one write, a drop counted for each loser
A trigger and a STOP at the same edge                        one stop at that edge, cause trigger
A trigger while not RUNNING                                  ignored
A START and a trigger at the same edge                       the START acts (the trigger is ignored because the state is not RUNNING)
A START during DRAINING, RUNNING or STOPPING                 REFUSED, STATUS bit 8 set, nothing changes
A DRAIN before FROZEN or during DRAINING                     REFUSED
A MATCH, FILTER_SEL or QMAP write while capturing            REFUSED, capture unchanged
A QMAP write after the freeze, before or during a drain      accepted for the next capture, the drain is unchanged
A ring access while the ``core_clk`` side is in reset        NO_RESPONSE, except the ID register, a bad opcode and a write to address zero (see Resets)
A ring access while ``ring_clk`` is in reset                 frame lost
A drain read and a capture write on one SRAM                 cannot meet: reads start only after the freeze
A second access to a node whose handshake is not idle        the second answers NO_RESPONSE; frames that follow each other to one node both answer normally with ``core_clk`` at 150 MHz or faster
===========================================================  ====================================================================

Slice ports
-----------

The slice ports are seen only inside the block and are given for integration and for the port budgets, which are derived in TAMPERE-TCU timing plan, section Slice port budgets. Every data port is registered inside the slice.

============================  ===  ==========  ===============================================================
Port                          Dir  Clock       Function
============================  ===  ==========  ===============================================================
``core_clk``, ``ring_clk``    in               clocks
``core_rst_n``                in   async       core reset
``ring_rst_n``                in   async       ring reset
``scan_en``, ``test_mode``    in               as at the top
``scan_in[4:0]``              in               chains 0 to 3 in ``core_clk``, chain 4 in ``ring_clk``
``scan_out[4:0]``             out              chain outputs
``src_valid[3:0]``            in   core_clk    record valid of local source s
``src_record[351:0]``         in   core_clk    record of local source s at ``[88s+87:88s]``
``ts_value[31:0]``            in   core_clk    timestamp from the top, C(E-1) after edge E
``cap_run``                   in   core_clk    high after edge E when the state was RUNNING after edge E-1
``drn_cmd_valid``             in   core_clk    drain command
``drn_cmd_buffer``            in   core_clk    0 detailed, 1 summary
``drn_cmd_queue[1:0]``        in   core_clk    queue index
``drn_credit``                in   core_clk    one credit for one beat
``drn_data[127:0]``           out  core_clk    drain beat
``drn_valid``                 out  core_clk    beat valid
``drn_last``                  out  core_clk    last beat of the command
``ring_in_*``                 in   ring_clk    ring from the previous node
``ring_out_*``                out  ring_clk    ring to the next node
============================  ===  ==========  ===============================================================

A drain command is answered by an info beat (``[10:0]`` entry count, ``[11]`` wrapped, ``[12]`` the queue owns a bank, ``[127:13]`` zero) followed by the entries, one detailed or two summary entries a beat, with ``drn_last`` on the final beat. A final summary beat with one entry has zero in ``[127:64]``. The slice sends a beat only against a credit that it holds. Credits count from zero at reset, the top never grants more than its buffer can take, and it holds at most 31 credits outstanding at a slice. The top sends a drain command only after the ``drn_last`` beat of the previous one, and the slice ignores a command that comes earlier.
