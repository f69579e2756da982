================================================
Upstream burst transmitter: unit interfaces
================================================

This note gives the signals between the units of ``utx`` and the timing that each unit promises
its neighbours. It is written for whoever changes a unit. The specification gives the function.
A cycle is a ``clk_line`` cycle unless a unit is in another domain. "Cycle c" means the cycle that
begins at rising edge c; a signal "in cycle c" is set by edge c and sampled at edge c + 1.

Shared definitions live in ``rtl/utx_pkg.sv``: block types, burst patterns, the XGMII characters,
``ring_depth(LLID_COUNT)`` and the frame cost function ``frame_blocks(length)``.

Resets and readiness
====================

The top instantiates one ``utx_reset_sync`` per domain (``line_reset_n``, ``client_reset_n``,
``ring_reset_n``, all active low, bypassed by ``test_mode``). The line and client resets are also
brought into the ring domain (``line_reset_ring_n``, ``client_reset_ring_n``) for the commit
handshakes.

The ring node's packet state, commit pending flags and shadow words take the ring reset from a
second output of the ring domain's synchronizer, ``ring_state_reset_n``. It comes from a second
two-stage chain in the same module, whose second stage has no asynchronous clear, so it falls at
the first ``clk_ring`` edge after ``rst_ring_n`` falls and rises at the same edge as
``ring_reset_n``. Each chain's first stage feeds its second stage alone. A commit that starts at the
edge where the reset lands therefore still copies a whole shadow, and its start strobe cannot
collapse inside the edge's setup or hold window. The ring output register is cleared by
``ring_reset_n`` at once.

``line_ready`` (grant scheduler) and ``client_ready`` (queue manager) are registers, low in reset
and high from the cycle after ``line_config_loaded`` or ``client_config_loaded`` rises (see
Configuration). Each goes to the other domain through ``utx_sync``
(``line_ready_client``, ``client_ready_line``). A domain is *flushing* while the other's
synchronized flag is low.

The ingress tracks frames at the port in ``port_in_frame`` through flushes and sets ``discard`` when
a flush starts inside a frame. Both reset to 0, so nothing is discarded after a client reset.

Client to line FIFO
===================

``utx_async_fifo`` with WIDTH 18 and DEPTH 8. The queue manager writes, the grant scheduler reads
(and pops whenever it is not empty). Both sides clear their pointers while their domain is in
reset or flushing.

.. list-table::
   :header-rows: 1

   * - Entry
     - Bit 17
     - Bits 16:0
   * - page link
     - 0
     - bits 11:6 page, bits 5:0 next page
   * - publication
     - 1
     - bits 15:11 queue, bits 10:0 length in bytes

The scheduler forwards each link to the frame reader as ``link_write``, ``link_page[5:0]``,
``link_next[5:0]`` in the cycle after the pop.

Line to client FIFO
===================

``utx_async_fifo`` with WIDTH 7 and DEPTH 16. The frame reader writes, the queue manager reads.
Bit 6 is 0 for a page release (bits 5:0 page) and 1 for a retirement (bits 4:0 queue).

Grant scheduler outputs
=======================

Plan FIFO head, stable until popped. In the cycle of ``burst_start`` the head moves to the burst's
first entry when entries of dropped grants lie ahead of it; those stay stored until purged:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``plan_valid``
     - 1
     - an entry is waiting
   * - ``plan_report``
     - 1
     - the entry is the REPORT frame (length 60)
   * - ``plan_queue``
     - 5
     - queue number
   * - ``plan_llid``
     - 3
     - LLID index
   * - ``plan_page``
     - 6
     - first page
   * - ``plan_length``
     - 11
     - frame length in bytes, without FCS
   * - ``plan_last``
     - 1
     - last frame of its burst
   * - ``plan_pop``
     - 1 (in)
     - from the MAC framer: take the head entry at the next edge

Burst control:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``burst_start``
     - 1
     - high for one cycle, the cycle before the burst's first cycle
   * - ``burst_sync_cycles``
     - 8
     - ``SYNC_CYCLES`` for this burst (at least 32), stable from ``burst_start`` to ``burst_done``
   * - ``burst_data_blocks``
     - 16
     - P for this burst, stable from ``burst_start`` to ``burst_done``
   * - ``burst_done``
     - 1 (in)
     - from the burst framer: high in the burst's last cycle
   * - ``dsr_fit_done``
     - 1
     - port register, pulses when a grant's fit is complete
   * - ``line_flush``
     - 1
     - the line domain is flushing (client not ready)
   * - ``report_timestamp``
     - 32
     - grant start time of the current burst, stable from ``burst_start`` to ``burst_done``
   * - ``report_values``
     - 128
     - set 0 queues 0 to 3 in bits 63:0 (queue p in bits 16p + 15:16p), set 1 in bits 127:64.
       The backlog is sampled at the burst's first edge m and the values are computed one queue per
       cycle, so they are valid from cycle m + 8 to ``burst_done``; the REPORT rows are read well
       after that
   * - ``plan_purge``
     - 1
     - purge of a frame planned for a dropped grant, at most one every 21 cycles and never while a
       burst is on: the frame reader releases its pages and retires it without reading rows or
       pulsing ``frame_sent``. The entry is the oldest one that a head move passed over, or else
       the plan head
   * - ``purge_report``, ``purge_queue``, ``purge_page``, ``purge_length``
     - 1, 5, 6, 11
     - the purged entry's REPORT flag, queue, first page and length, valid with ``plan_purge``

Frame reader
============

When ``plan_pop`` is high in cycle c, the frame reader takes the plan head in that cycle and puts
row j of the frame on ``row_data[127:0]`` (byte 0 in bits 7:0) with ``row_valid`` high in cycle
c + ``READER_LATENCY`` + j, for j from 0 to ceil(L / 16) - 1, one row every cycle. The MAC framer
does not pop again before the last row of the previous frame has been requested. For a REPORT the
rows come from ``report_timestamp``, ``report_values`` and ``cfg_mac_sa``. While ``line_flush`` is
high the reader stops and writes nothing to the line to client FIFO. After the last row of a frame
it writes one release for each page of the frame and then the retirement, and pulses
``frame_sent``.

MAC framer to PCS
=================

In every cycle:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``mac_active``
     - 1
     - the pair below is part of the burst, or a deletable idle pair
   * - ``mac_delete``
     - 1
     - the pair is two idle blocks for deletion
   * - ``mac_data``
     - 128
     - XGMII data, lane 0 in bits 63:0, byte 0 of a lane in its bits 7:0
   * - ``mac_control``
     - 16
     - one bit per byte, set for a control character

The MAC framer starts taking plan entries in the cycle after ``data_launch`` and sends exactly
``burst_data_blocks`` non-deletable blocks. It starts a frame only when ``elastic_level`` plus the
blocks that it decided in the last 9 cycles (still on their way to the buffer) is at most 28.

PCS to FEC
==========

``elastic_level[6:0]`` is the number of blocks in the elastic buffer after the edge that ends the
current cycle's writes and pops, registered. ``elastic_head0`` and ``elastic_head1`` (66 bits each)
are the two oldest blocks. The FEC sets ``elastic_pop[1:0]`` (0, 1 or 2) in a cycle to take them
at the next edge. The PCS loads the scrambler history from ``cfg_scrambler_seed`` when
``data_launch`` is high. ``elastic_high_water[6:0]`` goes to the counters.

FEC to burst framer
===================

When ``fec_go`` is high in cycle c, the FEC puts stream slots 0 and 1 on ``fec_lane0`` and
``fec_lane1`` in cycle c + ``FEC_LATENCY``, and two slots in each following cycle, with
``fec_last`` high in the cycle that carries the last slot (always in lane 1). ``burst_data_blocks``
is stable from ``burst_start`` on.

Burst framer
============

The burst framer owns the burst timeline. With ``burst_start`` high in cycle m - 1, it sets
``laser_en`` and the first sync-pattern pair at edge m. It pulses ``data_launch`` in cycle
m + ``burst_sync_cycles`` - ``LAUNCH_LEAD`` and ``fec_go`` in cycle
m + ``burst_sync_cycles`` - 1 - ``FEC_LATENCY``, and raises ``burst_done`` in the cycle that
carries the end-of-burst delimiter. ``LAUNCH_LEAD`` is set in the top from the latencies of the
frame reader, MAC framer and PCS, so that two to six blocks wait in the elastic buffer when the FEC
starts reading. ``laser_en`` and ``serdes_txd`` are reset asynchronously by ``line_reset_n``, and
``laser_en`` also while ``test_mode`` is high.

Configuration
=============

The ring node delivers the committed copies in their domains. Line: ``cfg_line_enable``,
``cfg_sync_cycles[7:0]``, ``cfg_grant_window[31:0]``, ``cfg_scrambler_seed[57:0]``,
``cfg_mac_sa[47:0]``, ``cfg_llid_value[16 * LLID_COUNT - 1:0]`` (index i in bits 16i + 15:16i),
``cfg_threshold[32 * 4 * LLID_COUNT - 1:0]`` (queue q set k in bits 32q + 16k + 15:32q + 16k).
Client: ``cfg_client_enable``, ``cfg_page_quota[7 * LLID_COUNT - 1:0]``.

``line_config_loaded`` (line domain) and ``client_config_loaded`` (client domain) are the
``response_taken`` outputs of the two commit handshakes. Each is low in its domain's reset and
rises at the edge that loads the first commit after it. That commit is started by the ring node
itself. A flag per domain (``line_recommit``, ``client_recommit``) is set while
``line_reset_ring_n`` or ``client_reset_ring_n`` is low and starts the commit at the first
``clk_ring`` edge after the release, when the handshake is idle because both of its sides were in
reset. The flags are not reset by ``ring_reset_n``. The loaded flag is set from the handshake's
own synchronized request, so no crossing is added.

Counters
========

Each domain keeps its counters and hands them to the ring node as one vector, copied into the
domain's snapshot holding register when the snapshot request toggles. Line (8 x 16 bits, in
register order from ``GRANTS_ACCEPTED`` to ``ELASTIC_HIGH_WATER``, first in bits 15:0). Client
(7 x 16 bits from ``FRAMES_ACCEPTED`` to ``DROP_RUNT``, then 6 bits of ``QUEUE_DEPTH`` per queue).
