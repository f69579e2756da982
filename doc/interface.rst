=======================================
Upstream burst transmitter: interface
=======================================

This is what the SoC sees of ``utx``: its ports, the register ring and the registers, and the
outcome wherever two requests meet on one address or resource. The specification explains the
function behind them.

Ports
=====

Every output leaves from a register and every input lands in one, with no logic between the port
and the register. The SoC side of every port is taken as a sky130_fd_sc_hd__buf_2 driver and a
20 fF load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_line``
     - in
     - 1
     - 
     - line clock, 12.8 ns, from the SerDes
   * - ``clk_client``
     - in
     - 1
     - 
     - client clock, 12.0 ns
   * - ``clk_ring``
     - in
     - 1
     - 
     - ring clock, 40 ns
   * - ``rst_line_n``, ``rst_client_n``, ``rst_ring_n``
     - in
     - 1 each
     - async
     - active-low resets, one per domain
   * - ``s_axis_tdata``
     - in
     - 128
     - client
     - frame data, byte 0 in bits 7:0
   * - ``s_axis_tkeep``
     - in
     - 16
     - client
     - valid bytes of the last beat, contiguous from bit 0
   * - ``s_axis_tlast``
     - in
     - 1
     - client
     - last beat of a frame
   * - ``s_axis_tuser``
     - in
     - 5
     - client
     - bits 2:0 LLID index, bits 4:3 priority (3 highest), read on the first beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - client
     - beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - client
     - beat taken at a rising edge with ``tvalid`` and ``tready`` high
   * - ``dsr_mpcp_time``
     - in
     - 32
     - line
     - local MPCP time in TQ at the capturing edge
   * - ``dsr_gate_valid``
     - in
     - 1
     - line
     - a GATE grant is offered
   * - ``dsr_gate_start``
     - in
     - 32
     - line
     - grant start time in TQ
   * - ``dsr_gate_length``
     - in
     - 16
     - line
     - grant length in TQ
   * - ``dsr_gate_llid``
     - in
     - 3
     - line
     - LLID index of the grant
   * - ``dsr_gate_force_report``
     - in
     - 1
     - line
     - the grant asks for a REPORT
   * - ``dsr_gate_ready``
     - out
     - 1
     - line
     - a grant is taken at a rising edge with ``valid`` and ``ready`` high
   * - ``dsr_fit_done``
     - out
     - 1
     - line
     - high for one cycle when the fit of an accepted grant is complete, once per accepted grant
       and in the order the grants were taken
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring
     - register ring input
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring
     - register ring output
   * - ``serdes_txd``
     - out
     - 132
     - line
     - two 66-bit blocks per cycle: lane 0 in bits 65:0 is sent first, lane 1 in bits 131:66;
       bit 0 of each lane is sent first
   * - ``laser_en``
     - out
     - 1
     - line
     - laser on, high for the cycles of a burst
   * - ``scan_en``
     - in
     - 1
     - test
     - scan shift enable, low in function
   * - ``test_mode``
     - in
     - 1
     - test
     - test mode, low in function; bypasses the reset synchronizers and holds ``laser_en`` low
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - test
     - scan chains 0 to 7

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block
     - Counted from
   * - ``serdes_txd``, ``laser_en``
     - 4.5 ns output delay
     - the ``clk_line`` pin, since the SerDes samples with the clock that it sends us
   * - ``dsr_*``
     - 5.8 ns input and output delay
     - the mean clock arrival at our registers
   * - ``s_axis_*``
     - 6.6 ns input, 6.0 ns output delay
     - the mean clock arrival at our registers
   * - ``ring_*``
     - 16 ns input and output delay
     - the mean clock arrival at our registers
   * - scan ports
     - 40% of the 50 ns shift period
     - the mean clock arrival at our registers

Handshakes at the ports
=======================

Client stream
-------------

``s_axis`` is AXI4-Stream. A beat is taken at a rising edge of ``clk_client`` with ``s_axis_tvalid``
and ``s_axis_tready`` high. ``s_axis_tready`` may fall while ``tvalid`` is high, and the DMA must
then hold the beat. ``s_axis_tready`` is low during a client reset, after either reset until the
ring node has committed the configuration of the reset domain again (see Commit), and while either
domain flushes. A line reset reaches the client domain through a synchronizer, so after
``rst_line_n`` falls ``s_axis_tready`` stays high up to the third rising edge of ``clk_client``, and
beats taken until then are flushed with the rest. It rises no earlier than the third rising edge of
``clk_client`` after ``rst_client_n`` rises. Beats of a dropped frame are taken with
``s_axis_tready`` high.

A line reset makes the client domain flush. If the ingress had taken the first beat of a frame but
not its ``tlast`` when the flush started, the beats that follow are taken and discarded up to and
including the next beat with ``tlast``. The DMA must start with the first beat of a frame after a
client reset, abandoning any frame that the reset cut. The ingress then discards nothing and takes
the first complete frame.

Grants
------

A grant is taken at a rising edge of ``clk_line`` with ``dsr_gate_valid`` and ``dsr_gate_ready``
high. ``dsr_gate_ready`` is low in reset, during a flush and while the grant queue (4 grants) is
full. A client reset reaches the line domain through a synchronizer, so after ``rst_client_n`` falls
``dsr_gate_ready`` stays high up to the third rising edge of ``clk_line``, when the flush starts,
and grants taken until then are flushed with no ``dsr_fit_done`` pulse. After a line or client reset
it stays low until the ring node has committed the configuration of the reset domain again (see
Commit). Because it is a register, it can also be low in a cycle with three grants queued, where a
grant taken in the cycle before would fill the queue. It rises no earlier than the third rising edge
of ``clk_line`` after ``rst_line_n`` rises. A line whose committed ``CONTROL.line_enable`` is clear
still takes grants and counts them in ``GRANTS_RANGE``.

``dsr_fit_done`` pulses once for every accepted grant, when its fit is complete, including a fit
that selects nothing. A dropped grant gives no pulse. A line reset or a flush cancels the pulses of
grants that were still waiting for their fit.

``dsr_mpcp_time`` must advance by one TQ (16 ns) at four of every five edges, except when the
OLT steps the local time.

Burst output
------------

``laser_en`` rises at the first rising edge of ``clk_line`` at which the captured
``dsr_mpcp_time`` is at least the start time of the next accepted grant, in signed modulo-2^32
arithmetic; ``serdes_txd`` carries the first sync-pattern block from that same edge. The layout of
the burst on ``serdes_txd`` and the block formats are in the specification (Burst timeline, PCS,
FEC, Burst framer). ``laser_en`` is never high outside the interval from the start time to the start
time plus the length of an accepted grant.

Register ring
=============

The ring is a daisy chain of 8-bit links. Every byte with ``ring_in_valid`` high is forwarded on
``ring_out_data`` with ``ring_out_valid`` one ``clk_ring`` cycle later. A request is a packet of
eight consecutive valid bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - header: bits 7:4 node number, bit 3 zero, bits 2:0 operation (1 write, 2 read)
   * - 1, 2
     - register byte address, bits 15:8 then 7:0
   * - 3 to 6
     - data, bits 31:24 first
   * - 7
     - status: bit 0 is set by the node that served the request, other bits are forwarded

Packets are separated by at least one cycle with ``ring_in_valid`` low. A packet whose header
names another node, or another operation, is forwarded unchanged. The node number of ``utx`` is the
parameter ``RING_NODE``, 1 by default.

For a read that names ``utx``, bytes 3 to 6 leave carrying the register's value in place of what
came in, and the status byte leaves with bit 0 set. For a write, the register takes the data at the
``clk_ring`` edge after the one that takes byte 7, as the status byte leaves with bit 0 set. A
packet without byte 7 writes nothing. A write to a read-only register is served (status bit 0 set)
and changes nothing. A request to an address that is not in the map is forwarded unchanged, with
status bit 0 as it came in. A packet cut short by ``ring_in_valid`` falling is forwarded as it came,
except for the read data that had already replaced its bytes from byte 3 on.

During a ring reset the node sends nothing (``ring_out_valid`` low) and takes no byte. The first
byte taken after reset is the one valid at the third rising edge of ``clk_ring`` after
``rst_ring_n`` rises; a packet whose header came earlier is dropped whole, including its later bytes.

Registers
=========

All registers are 32 bits at byte addresses that are multiples of 4. Reserved bits read as zero and
ignore writes. Configuration registers are shadows in the ring domain. A commit copies them to the
domain that uses them, and until then the function runs on the last committed copy. A line or
client reset clears that domain's copy to reset values, and the ring node commits the shadow to it
again as the domain leaves reset. Reads return the shadow.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Used by
     - Function
   * - 0x000
     - ``ID``
     - RO
     - 0x5554_5801
     - 
     - block identity
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - both
     - bit 0 ``line_enable``: grants can be accepted; bit 1 ``client_enable``: frames can be
       accepted
   * - 0x008
     - ``COMMIT``
     - RW
     - 0
     - 
     - write bit 0 to commit to the line domain, bit 1 to the client domain. Reads: bit 0 line
       busy, bit 1 client busy, bit 2 line pending, bit 3 client pending
   * - 0x00C
     - ``SNAPSHOT``
     - RW
     - 0
     - 
     - write any value to take a counter snapshot from both domains. Reads: bit 0 line busy,
       bit 1 client busy
   * - 0x010
     - ``SYNC_CYCLES``
     - RW
     - 40
     - line
     - bits 7:0, cycles of sync pattern including the burst delimiter's cycle; values below 32 act
       as 32
   * - 0x014
     - ``GRANT_WINDOW``
     - RW
     - 0x0002_0000
     - line
     - largest accepted lead of a grant's start over the local time, in TQ
   * - 0x018
     - ``SCRAMBLER_SEED_LO``
     - RW
     - 0xFFFF_FFFF
     - line
     - scrambler history bits 31:0 at the start of each burst
   * - 0x01C
     - ``SCRAMBLER_SEED_HI``
     - RW
     - 0x03FF_FFFF
     - line
     - bits 25:0 are history bits 57:32
   * - 0x020
     - ``MAC_SA_LO``
     - RW
     - 0
     - line
     - source address of the REPORT, bits 31:0
   * - 0x024
     - ``MAC_SA_HI``
     - RW
     - 0
     - line
     - bits 15:0 are source address bits 47:32
   * - 0x040 + 4i
     - ``LLID_VALUE[i]``
     - RW
     - i
     - line
     - bits 15:0, the LLID sent in the preamble for LLID index i (i below ``LLID_COUNT``)
   * - 0x060 + 4i
     - ``PAGE_QUOTA[i]``
     - RW
     - 32
     - client
     - bits 6:0, most pages (0 to 64) that LLID index i may hold (i below ``LLID_COUNT``)
   * - 0x100 + 8q + 4k
     - ``THRESHOLD[q][k]``
     - RW
     - 0xFFFF
     - line
     - bits 15:0, REPORT threshold of queue q for queue set k, in TQ (q below 4 x ``LLID_COUNT``)
   * - 0x200
     - ``FRAMES_ACCEPTED``
     - RO
     - 0
     - client
     - frames queued
   * - 0x204 to 0x218
     - ``DROP_DISABLED``, ``DROP_LLID``, ``DROP_RING``, ``DROP_QUOTA``, ``DROP_OVERSIZE``,
       ``DROP_RUNT``
     - RO
     - 0
     - client
     - frames dropped, by reason (specification, Ingress and queueing)
   * - 0x240 to 0x258
     - ``GRANTS_ACCEPTED``, ``GRANTS_LATE``, ``GRANTS_RANGE``, ``GRANTS_OVERLAP``, ``GRANTS_EMPTY``,
       ``BURSTS_SENT``, ``FRAMES_SENT``
     - RO
     - 0
     - line
     - grant and burst counts (specification, Grant scheduling). ``FRAMES_SENT`` counts data
       frames sent, REPORTs not counted. A frame is counted when the frame reader has released
       its pages, after reading its last row. The flush of a client reset cancels the count of a
       frame whose pages are still being released, so around a client reset the count can miss a
       frame that left whole, or include one that the reset cut.
   * - 0x25C
     - ``ELASTIC_HIGH_WATER``
     - RO
     - 0
     - line
     - highest elastic buffer level since the line reset, in blocks
   * - 0x300 + 4q
     - ``QUEUE_DEPTH[q]``
     - RO
     - 0
     - client
     - frames in queue q's ring (q below 4 x ``LLID_COUNT``)

Addresses of ``LLID_VALUE``, ``PAGE_QUOTA``, ``THRESHOLD`` and ``QUEUE_DEPTH`` outside the ranges given are not in
the map.

Counters are 16 bits wide, saturate at 0xFFFF and clear only with their domain's reset. Read-only
registers other than ``ID`` return the last snapshot: a read gives the values that the domain copied
when it last answered a ``SNAPSHOT`` request, or zero before the first one. A ring reset clears them
to zero until the next snapshot. After writing ``SNAPSHOT``, software polls it until both busy bits
are clear.

Commit
------

Writing ``COMMIT`` with bit 0 set copies the shadow's line fields into the line commit holding
register and toggles the line request. The line domain sees the toggle through a synchronizer,
copies the holding register into its configuration and toggles its acknowledge. Bit 1 does the
same for the client domain. A commit is busy from the write until the acknowledge has come back
(about two cycles of each clock, under 200 ns).

The holding register and the request toggle are reset only with the destination domain. A ring
reset during a commit therefore leaves it to complete with the values that were committed, and
raises no new commit.

When the line or client domain leaves reset, the ring node starts a commit to that domain by
itself, at the third rising edge of ``clk_ring`` after ``rst_line_n`` or ``rst_client_n`` rises,
with the shadow of that edge. The commit carries every write that reached the shadow before it,
including writes made during the reset. It shows as busy in ``COMMIT`` like a written commit. The
reset domain takes no grant and no frame until it has taken this copy: ``dsr_gate_ready`` and
``s_axis_tready`` stay low until then. At the nominal clock periods both are high again within
300 ns of the reset port's release, unless a full grant queue, a full ingress or a flush keeps
them low. A ring reset alone starts no commit. The line and client domains therefore become ready,
at power-up too, only while ``clk_ring`` runs.

Outcomes where requests meet
============================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A ring write to a configuration register in the cycle that a commit copies the shadow
     - The commit copies the shadow as it was before the write. The write lands in the shadow only
       and needs a later commit.
   * - ``COMMIT`` written while a commit to that domain is busy
     - The commit is marked pending and starts, with the shadow of that moment, when the
       acknowledge returns. Further writes while one is pending add nothing. A ring reset clears a
       pending commit that has not started.
   * - A configuration write, ``COMMIT`` or ``SNAPSHOT`` while the destination domain is in reset
     - The write lands in the shadow. The commit that the ring node starts when the domain leaves
       reset carries it. A ``COMMIT`` to the domain during its reset adds nothing, and one that
       coincides with the start of that commit is merged into it. ``COMMIT`` and ``SNAPSHOT`` set
       no busy bit for a domain in reset, and that domain's read-only registers keep the last
       snapshot.
   * - A grant taken while a burst is on
     - The grant is checked and fitted as usual. Its fit plans frames behind those of the burst in
       flight, and its burst follows when its start time comes.
   * - A grant that starts before the end of the last accepted grant
     - Dropped and counted in ``GRANTS_OVERLAP`` while that grant is queued or its burst is on. Once
       that grant has left the queue and no burst is on, the new grant is checked as usual.
   * - A REPORT while queues change
     - The reported values are those at the burst's start edge. A frame published in that cycle
       counts from the next cycle on, so in the next REPORT. A frame is either planned or reported,
       never both.
   * - A page release and a page allocation in one client cycle
     - Both take effect. The allocation chooses from the free bitmap before the release, so the
       released page can be allocated from the next cycle on.
   * - A frame dropped and another published for one queue
     - They cannot coincide: the queue manager takes one beat per cycle, and a frame is published
       at its last beat while a drop is decided at a beat. A drop never changes a published frame.
   * - A retirement and a frame published for one queue in one client cycle
     - Both take effect: ``head`` and ``tail`` move together and ``QUEUE_DEPTH`` is unchanged.
   * - Two grants taken on consecutive cycles for different LLIDs
     - Both are fitted in arrival order. The second fit ends no later than 70 cycles after its
       grant was taken.
   * - A snapshot request while a counter increments
     - The snapshot holds the value either before or after the increment, with every counter of a
       domain copied in the same cycle.
