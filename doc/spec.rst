==========================================
Upstream burst transmitter: specification
==========================================

The upstream burst transmitter (``utx``) is the 10G-EPON ONU's upstream MAC, PCS and FEC.
It takes Ethernet frames from the SoC's packet DMA, holds them in a shared staging buffer and,
when the OLT grants a transmission window, sends them as one upstream burst on a 132-bit bus to the
SerDes, two 66-bit blocks per line cycle. The block is flat, one level named ``utx``, in sky130hd
with six SRAM macros. Ports and registers are listed in the interface description; this document
explains how the block works and why its numbers are what they are.

Figures marked *estimate* rest on the SRAMs' typical-only timing view.

The RTL was frozen at commit 0ddade7. From there on, an RTL change needs a reason from a report,
a review or a failing test, named in its commit, as the repairs of commits 5c67f6a and 202d19e
have. The block is flat: it has no partitions, so
timing across a hierarchy, and views of inner blocks, do not arise; its timing is signed off flat.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Logic
   * - ``clk_line``
     - 12.8 ns (78.125 MHz, 10.3125 Gb/s / 132)
     - SerDes, loop-timed
     - grant scheduler, frame reader, MAC, PCS, FEC, burst framer
   * - ``clk_client``
     - 12.0 ns (83.3 MHz)
     - SoC, asynchronous
     - ingress, queue manager
   * - ``clk_ring``
     - 40.0 ns (25 MHz)
     - register ring, asynchronous
     - ring node and register file

The downstream receiver link (``dsr_*``) is timed on ``clk_line``. The receiver's recovered clock and
the loop-timed line clock have the same frequency and a phase that the SoC fixes, so the link is
synchronous.

Each domain has an active-low reset (``rst_line_n``, ``rst_client_n``, ``rst_ring_n``) that is
asserted asynchronously and released through a two-stage synchronizer in its own domain
(``utx_reset_sync``). The internal reset of a domain is therefore released at the second rising
edge of its clock after the reset port rises, and the first rising edge at which the domain takes
an input is the third. A reset must be held low for at least four cycles of the slower of
``clk_line`` and ``clk_client``.

In mode ``func`` the inputs ``scan_en`` and ``test_mode`` are low. In mode ``shift`` both are high,
the tester drives all three clocks at 20 MHz from one source, and the reset synchronizers are
bypassed so that the tester drives the resets directly. The ``laser_en`` register is held in reset
while ``test_mode`` is high, so the laser stays off through shift and capture.

Units
=====

.. list-table::
   :header-rows: 1

   * - Unit
     - Domain
     - Job
   * - ``utx_axis_ingress``
     - client
     - input register slice and ``s_axis_tready``, discard of a frame cut by a flush
   * - ``utx_queue_manager``
     - client
     - frame checks, page allocation, buffer and descriptor writes, occupancy, quotas, drop counters
   * - ``utx_grant_scheduler``
     - line
     - grant acceptance, line copy of the queues, frame fit, REPORT values, burst timeline
   * - ``utx_frame_reader``
     - line
     - staging-buffer reads, half-cycle capture, page links, page release and retirement, REPORT rows
   * - ``utx_mac_framer``
     - line
     - preamble with LLID and CRC-8, FCS, terminate and IPG, pacing of the elastic buffer
   * - ``utx_pcs``
     - line
     - 64B/66B encoding, idle deletion, scrambler, elastic buffer
   * - ``utx_fec``
     - line
     - RS(255,223) parity and insertion
   * - ``utx_burst_framer``
     - line
     - sync pattern, burst delimiter, end-of-burst delimiter, output registers, ``laser_en``
   * - ``utx_ring_node``
     - ring
     - ring protocol, register file, commit and snapshot handshakes

Wrappers hold every cell that is not inferred: ``utx_sram_512x32``, ``utx_sram_256x32``,
``utx_clock_gate`` (sky130_fd_sc_hd__sdlclkp with its test enable on ``scan_en``), ``utx_sync`` (two
flops) and ``utx_reset_sync``. The control crossings use ``utx_async_fifo`` (Gray-coded pointers) and
``utx_handshake`` (request and acknowledge toggles).

The parameter ``LLID_COUNT`` sets the number of logical links. The architecture allows 2 to 8,
and the value was chosen after the first synthesis as the one whose standard-cell count comes
nearest the estimate of 36,000: 2 (45,494 cells, against 47,913 at 3 and 49,252 at 4). There are
``LLID_COUNT`` x 4 queues, one per LLID and priority. Queue number q is ``4 * llid + priority``.
Priority 3 is the highest. No port width changes with ``LLID_COUNT``, and an LLID index at or
above it is out of range at the ingress and in a grant.

Staging buffer and descriptors
==============================

Frame data crosses from the client domain to the line domain through the SRAMs themselves.

The staging buffer is four sky130_sram_2kbyte_1rw1r_32x512_8 side by side, 512 rows of 128 bits
(8 KB). SRAM i holds bytes 4i to 4i+3 of a row. The client domain writes through port 0 and the
line domain reads through port 1. The buffer is divided into 64 pages of 8 rows (128 bytes), so row
address = 8 x page + row in page. A frame occupies a chain of pages; beat k of a frame (16 bytes)
goes to row k mod 8 of its page number k / 8. The longest frame, 1,996 bytes from the DMA (2,000
with FCS), needs 125 beats and 16 pages.

The client domain owns the free-page bitmap and the page links (next page of each page). It takes
the lowest-numbered free page. Each link it writes is sent to the line domain, which keeps its own
copy for the frame reader.

Each queue has a ring of descriptors. The ring depth RD is the largest power of two not above
min(32, 512 / (4 x ``LLID_COUNT``)), which is 32 for 2 to 4 LLIDs and 16 for 5 to 8. Slot s of queue
q lives in descriptor SRAM s mod 2 (sky130_sram_1kbyte_1rw1r_32x256_8) at address
q x RD/2 + s/2, so consecutive slots always alternate between the two SRAMs and the line domain
reads two descriptors of one queue in one cycle.

.. list-table:: Descriptor word
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - frame length in bytes, as sent by the DMA, without FCS (60 to 1,996)
   * - 16:11
     - first page
   * - 19:17
     - LLID index
   * - 21:20
     - priority
   * - 31:22
     - zero

At most 64 frames are stored at once, because each needs a page.

Both SRAM types give read data after the falling edge of the read clock (3 ns after it in the
kit's model). The line domain captures it at the next rising edge, which leaves about half a line
cycle for the wire from ``dout1`` to the capture register.

Ingress and queueing (client domain)
====================================

A frame is a run of beats on ``s_axis`` ending with ``s_axis_tlast``. Every beat but the last carries
16 bytes. The last carries the bytes whose ``s_axis_tkeep`` bits are set, which must be contiguous
from bit 0. Byte 0 of a beat is ``s_axis_tdata[7:0]`` and is sent first. ``s_axis_tuser[2:0]`` is the
LLID index and ``s_axis_tuser[4:3]`` the priority, both taken from the first beat.

The frame length L is 16 x (beats - 1) plus the number of bits set in the last ``tkeep``.
The DMA sends frames without FCS, which the MAC adds.

A frame is accepted when all of these hold, and otherwise dropped:

.. list-table::
   :header-rows: 1

   * - Check
     - When
     - Counter
   * - ingress enabled (``CONTROL.client_enable``)
     - first beat
     - ``DROP_DISABLED``
   * - LLID index below ``LLID_COUNT``
     - first beat
     - ``DROP_LLID``
   * - a free slot in the queue's descriptor ring
     - first beat
     - ``DROP_RING``
   * - LLID's pages in use below its ``PAGE_QUOTA``
     - each beat that starts a page
     - ``DROP_QUOTA``
   * - at most 125 beats and L at most 1,996
     - each beat, and at ``tlast``
     - ``DROP_OVERSIZE``
   * - L at least 60
     - ``tlast``
     - ``DROP_RUNT``

The checks of a beat are made when the queue manager takes it from the ingress, which can be many
cycles after its handshake while an earlier beat waits for a free page.

A dropped frame's remaining beats are taken with ``s_axis_tready`` high and discarded, its pages
are freed, and exactly one counter is incremented (the first check that failed, in the order of the
table). When no page is free, ``s_axis_tready`` stays low until one is released: that is
backpressure, not a drop.

When the last beat of an accepted frame is written, the queue manager writes the descriptor into
slot ``tail`` of the queue's ring and then sends a publication (queue and length) to the line
domain. A page link is always sent before the publication of its frame, because both go through one
FIFO in order. When no beat waits for a page, the line domain counts the frame as published at most
10 line cycles after the handshake of its last beat, at the nominal clock periods: four client
cycles to the FIFO's write pointer, then the synchronizer, the empty flag, the pop and two
registers in the line domain. A synchronizer stage that resolves late adds one cycle.

The line domain sends back page releases (page number) and retirements (queue). A release returns
the page to the free bitmap and lowers its LLID's page count. A retirement advances the ring's
``head``.

``s_axis_tready`` is low while the client domain is in reset or flushing, while either domain waits
for its configuration after a reset, and while the ingress has no room for a beat. It is a register
output, so the ingress has a two-entry skid buffer.

Grant scheduling (line domain)
==============================

Time
----

MPCP time counts time quanta (TQ) of 16 ns. ``dsr_mpcp_time``, as captured at a rising edge of
``clk_line``, is the local MPCP time at that edge: the whole TQ elapsed, floor(t / 16 ns) on the
OLT's time base. Five line cycles are four TQ, so the captured time steps by one at four edges out
of five and stays the same at the fifth. A line cycle is two 66-bit blocks, and a TQ is 2.5 blocks.

The scheduler keeps a phase counter ``ph`` (0 to 4) that says how far, in fifths of a TQ (3.2 ns),
the current edge lies past the last TQ boundary. At an edge where the captured time did not change,
``ph`` is set to 4; otherwise it becomes (ph + 4) mod 5. The time steps at the next edge exactly when
ph is not 0. The counter locks within five cycles of reset and after any change of the time.

All time comparisons are signed differences modulo 2^32, so a start time of 0x0000_0040 seen at a
local time of 0xFFFF_FFF0 lies 80 TQ ahead, not behind.

Acceptance
----------

A grant is taken when ``dsr_gate_valid`` and ``dsr_gate_ready`` are both high at a rising edge.
``dsr_gate_ready`` is high when the line domain is ready (out of reset and holding its
configuration) and not flushing, the client domain is ready too, and the grant queue (4 entries)
has room.

With T the captured local time at the edge the grant is taken, S its start time, L its length and
d = S - T as a signed 32-bit number, the grant is checked in this order:

.. list-table::
   :header-rows: 1

   * - Check
     - Counter when it fails
   * - ``CONTROL.line_enable`` set, LLID index below ``LLID_COUNT``, L at least 1
     - ``GRANTS_RANGE``
   * - d at least 56 (the fit latency, 70 cycles)
     - ``GRANTS_LATE``
   * - d at most ``GRANT_WINDOW``, compared with d as an unsigned number, so a window of
       0x8000_0000 or more passes every d that passed the check before it
     - ``GRANTS_RANGE``
   * - S - E at least 0, where E is the end (start plus length) of the last accepted grant,
       while that grant is queued or its burst is on
     - ``GRANTS_OVERLAP``

An accepted grant is counted in ``GRANTS_ACCEPTED`` and enters the grant queue. The OLT's minimum
grant lead of 1 us is 62.5 TQ, so every grant that honours it passes the second check.

Fit
---

The fit runs for the grants in the queue one at a time, in order. It turns the length into a
block budget and selects the frames of the granted LLID that fit. A fit plans only frames published
before it starts.

1. Grant blocks: G = floor(5 L / 2) - 2. The two blocks keep the burst inside the grant even when
   the laser rises up to one cycle after the start time.
2. Cycles after the sync pattern: C = floor(G / 2) - ``SYNC_CYCLES``.
3. Largest FEC stream: F = 2 C - 1 slots (one slot is kept for the end-of-burst delimiter).
4. Largest data block count: with n = floor(F / 31) and r = F - 31 n,
   D = 27 n + max(0, r - 4). This is the largest D with D + 4 ceil(D / 27) at most F.
5. A frame of L bytes costs N = 2 ceil((floor((L + 4) / 8) + 3) / 2) blocks: one start block with
   the preamble, the data and FCS in 8-byte blocks, one terminate block, at least one idle block,
   rounded up to an even count so that every frame starts in lane 0.
6. Budget R = D. If the grant asks for a REPORT (``dsr_gate_force_report``), the REPORT frame
   (L = 60, N = 12) is taken first and R falls by 12. If R was below 12, the fit selects nothing.
   The REPORT takes one of the plan entries of step 7. When none is free, a forced REPORT is not
   sent and, with no frame planned, the grant counts in ``GRANTS_EMPTY``.
7. For priorities 3, 2, 1 and 0 of the LLID, frames are taken from the head of the queue (past any
   frames already planned for earlier grants) while N is at most R, and R falls by each. At the
   first frame that does not fit, the fit moves to the next priority. At most 64 frames, the
   REPORT among them, are planned at a time.
8. The burst's data block count is P = D - R, always even. If P is 0, no burst is sent and the
   grant is counted in ``GRANTS_EMPTY``.

Example: L = 1,000 TQ with ``SYNC_CYCLES`` = 40. G = 2,498, C = 1,209, F = 2,417, n = 77, r = 30,
D = 2,105 (2,105 data and 312 parity slots fill F exactly). With a REPORT and three frames of
1,514, 64 and 1,200 bytes queued at priority 3, the costs are 12, 192, 12 and 154 blocks, so all
four fit and P = 370. The FEC stream is 370 + 4 x 14 = 426 slots, and the burst lasts 40 + 214 =
254 cycles.

The fit reads two descriptors per cycle, even and odd slots from the two SRAMs. With all 64 stored
frames on one LLID it takes 32 cycles of reads, plus two cycles at each change of priority and the
pipeline. Two grants taken back to back share those 64 frames, so the second fit also ends within
the 70 cycles of the smallest accepted lead. The bench reports the worst case as
``grant_fit_cycles``.

The line domain keeps, for each queue, the ring slots that were published, planned and retired,
and the sum of N over the published frames not yet planned (in blocks). The planned frames go into
the plan FIFO (64 entries) in transmission order, each with its queue, first page, length and a
flag on the last frame of the burst. A frame is planned from its fit until it is sent or discarded;
its entry is then free for the next fit, also when it was sent past frames of a dropped grant that
still wait to be discarded.

REPORT
------

The REPORT frame is an MPCP REPORT for the granted LLID, 60 bytes before FCS:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0-5
     - destination address
     - 01-80-C2-00-00-01
   * - 6-11
     - source address
     - ``MAC_SA``, most significant byte first
   * - 12-13
     - Length/Type
     - 0x88, 0x08
   * - 14-15
     - opcode
     - 0x00, 0x03
   * - 16-19
     - timestamp
     - grant start time S, most significant byte first
   * - 20
     - number of queue sets
     - 2
   * - 21
     - report bitmap, set 0
     - 0x0F
   * - 22-29
     - queue reports 0 to 3, set 0
     - two bytes each, most significant first
   * - 30
     - report bitmap, set 1
     - 0x0F
   * - 31-38
     - queue reports 0 to 3, set 1
     - two bytes each
   * - 39-59
     - pad
     - zero

Queue report p of set k is min(``THRESHOLD[q][k]``, ceil(2 B / 5)), where q is the queue of the
LLID's priority p and B is the queue's sum of N over the frames that are published and not planned,
taken at the edge where the burst starts. Frames planned for this burst or for grants already
accepted are therefore not reported again. 2B/5 converts blocks to TQ.

Burst timeline
--------------

The burst starts at the first rising edge m of ``clk_line`` at which the captured local time T_m is
at least S. The scheduler decides two cycles ahead, from the captured time, the phase counter and
the steps that the phase predicts, so ``laser_en`` rises at edge m, 0 to 12.8 ns after the start
time. If the local time is stepped by the OLT near the start, the decision rests on the time
captured two cycles before m, and the burst still starts once that time plus its predicted steps has
reached S, never at equality alone.

Counting cycles of the burst from 0 at edge m:

.. list-table::
   :header-rows: 1

   * - Cycles
     - Lane 0 of ``serdes_txd``
     - Lane 1
   * - 0 to ``SYNC_CYCLES`` - 2
     - sync pattern
     - sync pattern
   * - ``SYNC_CYCLES`` - 1
     - sync pattern
     - burst delimiter
   * - from ``SYNC_CYCLES``
     - FEC stream, slot 2j
     - FEC stream, slot 2j + 1
   * - last
     - end-of-burst delimiter
     - zero block

The FEC stream has P data blocks and 4 parity blocks after every 27 data blocks and after the last,
shorter codeword: P + 4 ceil(P / 27) slots. P is even and so is the stream, so the end-of-burst
delimiter always lands in lane 0. ``laser_en`` is high in cycles 0 to the last and falls at the
next edge. Outside bursts ``serdes_txd`` is all zero and ``laser_en`` is low.

``SYNC_CYCLES`` (32 to 255, reset value 40) also covers the laser's turn-on time. Its floor of 32
gives the data pipeline time to fill the elastic buffer before the burst delimiter has gone. A burst
uses the ``SYNC_CYCLES`` committed when its grant was taken, the value that its fit used.

A grant whose start edge arrives while a burst is still on, or before its fit is complete, is
dropped and counted in ``GRANTS_OVERLAP`` or ``GRANTS_LATE``. With a steady local time neither can
happen to a grant that passed the acceptance checks. A forward step of the local time can cause it,
and then the frames already planned for the grant are discarded: the frame reader releases their
pages and retires them without sending them, one every 21 cycles while no burst is on. They cannot
go back to their queues, because later grants may already have planned the frames behind them. The
discard never holds up a later grant: each grant is decided at its own start edge, and a burst that
starts before the discard is complete reads its own frames past the ones still to be discarded.

Data path (line domain)
=======================

Frame reader
------------

At the burst's launch cycle the MAC framer starts taking plan entries. For each, the frame reader
reads ceil(L / 16) rows from the staging buffer, one per cycle, following the page links, and hands
them on with a fixed latency. After the last row of a frame it sends a release for each page of the
frame and then a retirement for its queue. For the REPORT it produces four rows from the values
that the fit stored, and releases nothing.

MAC framer
----------

Each frame leaves the MAC as XGMII characters, two 8-byte lanes per cycle, lane 0 first:

1. start: ``/S/`` (0xFB), 0x55, 0xD5, 0x55, 0x55, LLID[15:8], LLID[7:0], CRC-8, where LLID is
   ``LLID_VALUE`` of the frame's LLID index;
2. the L frame bytes;
3. the FCS, four bytes;
4. ``/T/`` (0xFD), then idle characters (0x07) to the end of the block, and idle blocks up to the end
   of the frame's N blocks.

The CRC-8 covers the five bytes 0xD5, 0x55, 0x55, LLID[15:8] and LLID[7:0] with the polynomial
x^8 + x^2 + x + 1 and an initial value of zero. The bits of each byte enter least significant first
and the register shifts towards x^7. The remainder's x^7 coefficient is sent first, so the byte on
the wire is the remainder with its bit order reversed. This gives the same byte, for all 65,536
LLID values, as the EPON preamble check of the Wireshark protocol analyser, which follows IEEE 802.3
clause 65. The FCS is the IEEE 802.3 CRC-32 of the L bytes, least significant byte first (what
zlib's crc32 gives).

Between frames the MAC paces the elastic buffer. It starts a frame only in a cycle in which the
buffer's level, as the PCS reports it, plus the blocks that the MAC has already sent down the
pipeline and that have not yet reached the buffer, is at most 28 blocks. Until then it sends idle
pairs marked for deletion. These deletable idles stretch the IPG by the frame's parity share, and the PCS never
passes them to the FEC. The MAC also stops once it has sent the burst's P blocks.

When the client domain is reset during a burst, the frame reader stops reading. The MAC replaces the
rest of the frame in flight by one error block followed by idle blocks, and sends idle blocks in
place of the frames that remain, so that the burst still carries P data blocks. The FEC then closes
the burst with parity and the end-of-burst delimiter as planned. No retirement or release is sent.

PCS
---

The PCS encodes each lane into a 66-bit block (IEEE 802.3 clause 49 block formats): data blocks;
start 0x78; terminate 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF; idle 0x1E with eight idle
codes 0x00; and the error block, 0x1E with eight error codes 0x1E. It drops the pairs marked for
deletion, scrambles the payload of the rest and writes them, two at a time, into the elastic
buffer.

Bit 0 of a block is sent first. Bits 1:0 are the sync header, with bit 0 = 0 and bit 1 = 1 for a
data block and bit 0 = 1 and bit 1 = 0 for a control block. Payload byte j occupies bits 8j + 9 to
8j + 2, least significant bit first.

The scrambler is the self-synchronizing x^58 + x^39 + 1 of clause 49: each payload bit, in
transmission order, leaves as its own value XOR the scrambled bits sent 39 and 58 bits before it.
Its 58-bit history is loaded from ``SCRAMBLER_SEED`` before the first protected block of each
burst, the most recent bit in bit 0. Sync headers, parity blocks and the delimiters are not
scrambled.

Elastic buffer
--------------

The FEC takes 27 data blocks every 31 slots (15.5 cycles), while the MAC cannot stop inside a frame
and delivers two blocks in every cycle of it. The elastic buffer between the PCS and the FEC holds
64 blocks and absorbs the difference. A 2,000-byte frame (254 blocks in 127 cycles) raises the
level by at most 254 - 127 x 54 / 31 + 4 = 37 blocks, the 4 covering a parity gap at the worst
place.

A block that the MAC decides to send reaches the buffer 10 cycles later. The MAC therefore counts
the blocks on their way together with the level. While it waits, that sum falls by at most two
blocks a cycle (the FEC's reads), so a frame starts at a sum of 27 or 28. In the 10 cycles before
its first blocks arrive the FEC takes at most 20, which leaves at least 7 in the buffer, and at
least 16 (20 less one parity gap), which leaves at most 12. The level therefore stays below
12 + 37 = 49. The level's high-water mark is kept in ``ELASTIC_HIGH_WATER``.

The data pipeline is launched a fixed number of cycles before the burst delimiter, so that two to
six blocks are waiting when the FEC starts.

FEC
---

The FEC is the stream RS(255,223) code of IEEE 802.3 clause 76 over GF(2^8) with the field
polynomial x^8 + x^4 + x^3 + x^2 + 1 and the generator g(x) = (x - a^0)(x - a^1) ... (x - a^31),
a = 0x02.

Each 66-bit block enters the codeword as 65 bits, its bits 1 to 65, since bit 0 is always the
inverse of bit 1. A full codeword holds 27 blocks, 1,755 bits, behind 29 zero bits, which makes 223
symbols. The bits form symbols eight at a time in transmission order, the first bit of each group
being the symbol's least significant bit, and the first symbol is the highest-degree coefficient of
the message. The 32 parity symbols are the remainder of the message times x^32 divided by g(x),
sent highest degree first, each least significant bit first. They fill four parity blocks of 64
bits, whose sync headers are 00, 11, 11 and 00 (both bits equal).

The last codeword of a burst has d = P - 27 (ceil(P / 27) - 1) data blocks, fewer than 27 when P is
not a multiple of 27. It is shortened: the missing blocks count as leading zeros, so its parity is
that of its d blocks behind 1,784 - 65 d zero bits, and the receiver pads in the same place.

The 65-bit input, the place of the zero pad, the bit order within symbols and the parity sync
headers are this design's reading of IEEE 802.3 clause 76. No public source for them was found, so
they have not been compared with the standard's text. The integrator must check them against the
OLT's receiver, together with the delimiter values.

Leading zeros leave the parity unchanged, so the encoder starts a full codeword with 37 zero bits
and feeds the parity loop 128 bits (16 symbols) per step, exactly 14 steps. A shortened codeword
starts with (-65 d) mod 128 zero bits. Two blocks bring 130 bits per cycle, so a gearbox with a
holding register feeds the loop. The 256-bit parity state advances one step per cycle:
x = (upper 16 state symbols) XOR (16 input symbols), then state = (lower 16 symbols shifted up)
XOR F(x), where F is a fixed 256 x 128 matrix over GF(2) computed from g(x) by a constant function.
Only one XOR level and F lie in the loop, which cannot be pipelined.

A codeword that starts in lane 0 ends its data in lane 0, and its parity fills lane 1 of that cycle,
the next cycle and lane 0 of the cycle after. One that starts in lane 1 has its parity in the next
two whole cycles. Consecutive codewords are 31 slots long and so alternate between the two cases.
The data path through the FEC is delayed by the encoder's latency in the lane-1 case, so parity
always follows the last data block of its codeword with no gap.

Burst framer
------------

The burst framer drives the output registers of ``serdes_txd`` and ``laser_en``, which sit along the
notch edges. The sync pattern, burst delimiter and end-of-burst delimiter are multiplexed in at the
output registers, so the first sync-pattern block is on ``serdes_txd`` in the same cycle as
``laser_en`` rises, whatever the data pipeline is doing.

.. list-table:: Burst patterns (66 bits, sync header bits 1:0 then payload bits 65:2)
   :header-rows: 1

   * - Pattern
     - Sync header (bit 0, bit 1)
     - Payload, as a 64-bit number with payload bit 0 in its bit 0
   * - sync pattern
     - 1, 0
     - 0x7D1C_9D7D_1C9D_7D1C
   * - burst delimiter
     - 1, 0
     - 0x6BF8_D812_D858_E4AB
   * - end-of-burst delimiter
     - 1, 0
     - 0x9407_27ED_27A7_1B54

The delimiter values are the block's constants. The end-of-burst delimiter is the complement of
the burst delimiter. No public source for the three patterns was found, so they have not been
checked against IEEE 802.3 clause 76. The integrator must compare them with the OLT's receiver
before tape-out.

Crossings
=========

Frame data crosses through the SRAMs. Control crosses in two asynchronous FIFOs with Gray-coded
pointers and two-flop synchronizers:

.. list-table::
   :header-rows: 1

   * - FIFO
     - Depth
     - Entries
   * - client to line
     - 8
     - page link (page, next page), publication (queue, length)
   * - line to client
     - 16
     - page release (page), retirement (queue)

Neither can fill: the client domain writes at most one entry per cycle, and at most one for every
four beats that it takes, and the line domain reads one every cycle, and the line domain writes at
most one entry per cycle while the faster client clock reads one per cycle. The bench asserts that
neither overflows.

Configuration crosses from the ring domain to the others by a commit handshake, and counters come
back by a snapshot handshake (see the interface description). Each handshake keeps a holding
register stable from the request toggle to the acknowledge, so the destination takes the data only
after its synchronized request has changed. Every crossing path is bounded by set_max_delay of
12.0 ns, which is less than one period of the destination clock.

Resets and flush
================

.. list-table::
   :header-rows: 1

   * - Reset
     - Own domain
     - Other domains
   * - ``rst_line_n``
     - ``laser_en`` falls and ``serdes_txd`` is zero at once (asynchronous reset). Grant queue,
       plan, burst state and the line copy of the configuration clear. ``dsr_gate_ready`` is low
       until the configuration has been committed again.
     - The client domain flushes: it frees every page, empties every ring and keeps
       ``s_axis_tready`` low. A frame that was coming in is discarded up to its ``tlast``.
   * - ``rst_client_n``
     - Pages, rings, counters, the ingress and the client copy of the configuration clear. The DMA
       starts again with the first beat of a frame, and the ingress takes the first complete
       frame after the reset.
     - The line domain flushes: a burst in flight ends as the MAC framer describes, then grant
       queue and plan clear. ``dsr_gate_ready`` is low during the flush.
   * - ``rst_ring_n``
     - Registers return to their reset values. The ring node forwards nothing and sends no byte.
       Commit and snapshot holding registers and request toggles are not reset, but the ring
       node's copies of the snapshots clear to zero.
     - The line and client domains keep their last committed configuration.

Each of the line and client domains has a ready flag. It is low in reset and is set one cycle
after the domain has taken the configuration that the ring node commits at the end of the reset
(below), by which time its state is clear. Each domain sees the other's flag through a synchronizer.
A domain flushes while the other's flag is low, and works only while both are high. Both FIFOs
are cleared on both sides while either flag is low.

The ingress keeps a flag that says whether the DMA is inside a frame at the port. The flag follows
every beat taken, also through a flush, and only the client reset clears it. When a flush starts
with the flag set, the ingress discards beats up to and including the next ``tlast``, so the tail of
the cut frame never becomes a frame. With the flag clear it discards nothing, and a frame that
starts after the flush is taken normally. After a client reset the DMA abandons the frame that the
reset cut and starts again with a first beat, so the ingress discards nothing and takes the first
complete frame. Its pages were freed by the reset.

The commit handshake's request toggle and holding register are reset only with the destination
domain, whose reset is brought into the ring domain through a synchronizer. A ring reset therefore
neither withdraws nor raises a commit, and the line and client copies keep the last complete
commit.

A line or client reset clears that domain's copy of the configuration to reset values, while the
shadow registers in the ring domain keep what was written. The ring node therefore commits all of
the domain's registers again when the domain leaves reset. The synchronized reset in the ring
domain is released at the second rising edge of ``clk_ring`` after the reset port rises, and the
commit starts at the third, with the shadow as it is then. It carries every write that has reached
the shadow by that edge, including writes made while the domain was in reset. The ring reset
clears the shadow at the first ``clk_ring`` edge after ``rst_ring_n`` falls, so a commit that
starts at that edge carries the shadow as it was, and one that starts later in the ring reset
carries reset values. The domain's ready flag rises one cycle after it has taken this copy, so the
domain accepts no grant (``dsr_gate_ready`` low) and no frame (``s_axis_tready`` low) before then.
At the nominal clock periods, and with nothing else holding them low, ``dsr_gate_ready`` and
``s_axis_tready`` are high again within 300 ns of the reset port's release. That figure allows
four ring cycles for the reset synchronizer and the request, and one extra cycle at each
synchronizer that the commit and the ready flags cross.

Test
====

Full scan uses 8 chains, balanced to within a few flops and stitched in placement order after global
placement. A chain that changes clock domain gets a lockup latch there, and no chain ends on the
first stage of a synchronizer. Each chain ends on a flop with an asynchronous reset or set in its own
clock domain, so ``scan_out`` is known after reset. The ``laser_en`` register is left out of the chains. Clock gates are
sky130_fd_sc_hd__sdlclkp cells in ``utx_clock_gate``, with ``scan_en`` on their test enable.
