Interfaces of calne-rtb
=======================

This document specifies what is seen at the ports of ``calne_rtb`` and of its two partitions, ``rtb_bank`` and
``rtb_tracker``, cycle by cycle. The testbenches and the reference models are written from it. Widths are given for
``SLOTS`` = 256 and the package ``rtb_pkg``; slot fields are 8 bits wide for every allowed ``SLOTS``.

Conventions
-----------

- All ports are synchronous to ``tx_clk`` except the acknowledgment port (``ack_*``), which is synchronous to ``rx_clk``.
- A valid/ready port transfers in each cycle in which both are high at a rising edge. A ready output comes straight
  from a register, gated by the synchronized reset of the logic behind it.
- "Cycle n" is the clock period that starts at rising edge n. An input presented in cycle n is captured at edge n+1.
- Flits are 64 bytes, little-endian: byte 0 of a packet is ``data[7:0]`` of its first flit.

Top level: ``calne_rtb``
------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~~

========================= ===== ====== ============================================================================
Port                      Dir   Edge   Description
========================= ===== ====== ============================================================================
``tx_clk``                in    north  1.1 GHz; every port but ``ack_*``
``tx_rst_n``              in    north  Active low, asserted asynchronously, released synchronously inside
``rx_clk``                in    east   1.0 GHz, asynchronous to ``tx_clk``
``rx_rst_n``              in    east   Active low, asserted asynchronously
``scan_en``               in    north  Scan shift enable; 0 in functional mode
``scan_mode``             in    north  Test mode; holds the synchronized resets inactive; 0 in functional mode
``scan_in[11:0]``         in    north  Chain inputs
``scan_out[11:0]``        out   south  Chain outputs
========================= ===== ====== ============================================================================

The chains are numbered as follows. Chains 0 to 7 each start with a run of the top's own flops and go on through a
bank chain: 0 and 1 through ``u_bank0``'s chains 0 and 1, 2 and 3 through ``u_bank1``'s, 4 and 5 through ``u_bank2``'s
and 6 and 7 through ``u_bank3``'s. Chain 8 is ``u_tracker``'s ``tx_clk`` chain and 9 its ``rx_clk`` chain, and 10 and
11 hold only the top's own flops. No chain mixes the two clocks. Chains are stitched after placement: the RTL ties
``scan_out[11:10]`` low and takes ``scan_in[7:0]`` straight to the banks, and the layout puts the runs in between. The
lengths are given in ``doc/integration.rst``.

Ingress (``in_*``), north edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====================================================================================
Port               Dir   Description
================== ===== ====================================================================================
``in_valid``       in    A flit is offered
``in_ready``       out   The store takes the flit offered in this cycle
``in_data[511:0]`` in    Flit
``in_last``        in    Last flit of the packet
``in_cfg``         in    First flit only: the packet is a configuration packet
``in_len[7:0]``    in    First flit only: packet length in bytes minus one
``in_seq[23:0]``   in    First flit only: sequence number, carried to the link unchanged
``in_dest[15:0]``  in    First flit only: destination, carried to the link unchanged
================== ===== ====================================================================================

A data packet has ``in_len[7:6] + 1`` flits and the sender must raise ``in_last`` on its last flit. The store frames
packets by ``in_last``; if a packet reaches its fourth flit without ``in_last``, that flit ends it and the next flit
starts a new packet. The header fields are sampled on the first flit only. Replays read ``in_len[7:6] + 1`` rows, so a
sender that breaks the rule gets replays of that length.

A configuration packet (``in_cfg`` = 1 on its first flit) is consumed by the store and never reaches the link or a
bank. Flits after its first are taken and ignored. Its first flit carries:

============== ================== ============= ===================================================================
Bits           Field              Reset value   Meaning
============== ================== ============= ===================================================================
``[5:0]``      ``timeout``        32            Timeout in wheel ticks; values below 2 are taken as 2
``[15:8]``     ``tick``           16            Cycles per wheel tick; values below 4 are taken as 4
``[19:16]``    ``retry_limit``    3             Replays allowed per packet; at a timeout with this many replays
                                                done, the packet is dropped (``evt_drop``)
``[24]``       ``store_en``       1             0: data packets are taken and discarded, neither stored nor sent
``[25]``       ``replay_en``      1             0: timed-out packets are dropped (``evt_drop``) and not replayed,
                                                whatever their retry count
``[33:32]``    ``ecc_inject``     0             Error injection into stored flits: 0 none, 1 one bit in lane 0,
                                                2 two bits in lane 0, 3 one bit in every lane
============== ================== ============= ===================================================================

A configuration packet acts when its first flit leaves the ingress buffer, behind the packets ahead of it. That can
be long after the flit was taken at ``in_*``, while the packets ahead of it wait for a slot, the write queue or the
link. ``store_en`` and ``ecc_inject`` then apply to the data packets after it. The tracker registers the other fields
once more, so they reach it two cycles after the configuration packet leaves the buffer. From then on,
``retry_limit`` and ``replay_en`` apply to every stored packet, at its next replay issue. A new ``timeout`` applies
to the slots armed from the next tick boundary on, and armed slots keep their buckets. A new ``tick`` applies to
every tick from the next tick boundary on, so it also changes the time left to slots already armed.

Discarding rather than holding data while ``store_en`` is 0 lets a later configuration packet, which follows the held
data in the same stream, turn the store on again. While ``store_en`` is 1, a data packet needs a free slot. ``in_ready`` is low while the ingress holds a flit that it
cannot pass on, which happens when no slot is offered, the link is busy, or the write queue is full.

Egress link bus (``out_*``), south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================== ===== ====================================================================================
Port                 Dir   Description
==================== ===== ====================================================================================
``out_valid``        out   A flit is offered
``out_ready``        in    The link takes the flit offered in this cycle
``out_data[511:0]``  out   Flit
``out_last``         out   Last flit of the packet
``out_slot[7:0]``    out   Slot of the packet, on every flit
``out_gen[1:0]``     out   Generation of the slot, on every flit
``out_replay``       out   The packet is a replay, on every flit
``out_err``          out   This flit had an uncorrectable ECC error (replays only)
``out_len[7:0]``     out   Header, on every flit
``out_seq[23:0]``    out   Header, on every flit
``out_dest[15:0]``   out   Header, on every flit
==================== ===== ====================================================================================

``out_valid`` and every other output come from registers next to the pins, and once ``out_valid`` is high the flit
stays unchanged until it is taken. Packets are never interleaved. Between packets, the arbiter takes a complete
replay packet if one is ready, else the fresh packet at the head of the ingress. The link never idles while a packet
is ready. A fresh packet is passed through as its flits arrive, so a gap inside an ingress packet shows as a gap on
the link. The receiver acknowledges a packet by its slot and generation; a replay carries the same slot and
generation as the original.

Acknowledgments (``ack_*``), east edge, ``rx_clk``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ====================================================================================
Port               Dir   Description
================== ===== ====================================================================================
``ack_valid[3:0]`` in    One bit a lane
``ack_slot[31:0]`` in    Lane ``i`` at ``[8i+7:8i]``
``ack_gen[7:0]``   in    Lane ``i`` at ``[2i+1:2i]``
``ack_ready``      out   The store takes the lanes offered in this cycle
================== ===== ====================================================================================

A cycle transfers when ``ack_ready`` is high and any ``ack_valid`` bit is set. Lanes are independent and may arrive in
any order. An acknowledgment releases slot ``s`` when ``s`` < ``SLOTS``, the slot is live, and its generation equals
``ack_gen``. Otherwise it is stale (this includes out-of-range slots) and is counted on ``evt_stale_*``.

Ordering bound: an acknowledgment, including a duplicate for a replayed copy, must arrive before its slot has been
allocated three more times. The allocator takes free slots in rotating order, so reuse comes as late as the free
slots allow. With 2-bit generations, a later acknowledgment could match a newer packet in the same slot.

Events (``evt_*``), south edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each event class has its own outputs, valid for one cycle, with no back-pressure, so no event is lost.

========================== ===== ==============================================================================
Port                       Dir   Description
========================== ===== ==============================================================================
``evt_drop_valid``         out   A timed-out packet was dropped (retry limit reached, or ``replay_en`` 0) and its
                                 slot released
``evt_drop_slot[7:0]``     out   Its slot
``evt_corr_valid``         out   A replayed flit had a single-bit error, corrected. Raised in the cycle after
                                 the bank's response with the flit (``rs_valid``), at least one cycle before
                                 the flit is on ``out_*``
``evt_corr_slot[7:0]``     out   Its slot
``evt_uncorr_valid``       out   A replayed flit had an uncorrectable error (the flit goes out with ``out_err``),
                                 with the timing of ``evt_corr_valid``
``evt_uncorr_slot[7:0]``   out   Its slot
``evt_stale_count[2:0]``   out   Number of stale or out-of-range acknowledgments processed in this cycle, 0 to 4
``evt_stale_slot[7:0]``    out   Slot of the lowest-numbered stale lane in this cycle
========================== ===== ==============================================================================

Where requests meet
~~~~~~~~~~~~~~~~~~~

These are the outcomes when two requests reach one slot, bank or port in the same cycle of the tracker or bank.

================================================ ===============================================================
Case                                             Outcome
================================================ ===============================================================
Two lanes acknowledge one slot with its          The slot is released once; neither lane counts as stale
generation in one cycle
Acknowledgment and replay issue of one slot      The release wins; the slot is not replayed
Acknowledgment and timeout of one slot           The release wins; no timeout is recorded
Acknowledgment and retry-limit drop of one slot  The release wins; no drop event
Acknowledgment of a slot with a replay read      The release waits (``rel_pend``) until the reads have all
in flight (``pin`` = 1)                          returned, then happens in the same or the next cycle; no
                                                 further timeout or replay of the slot happens meanwhile
Acknowledgment in the cycle in which the last    The slot is released within two cycles
replay read returns (``rpd`` clears ``pin``)
Acknowledgment and ``sn`` of one slot            The release wins; the slot is not armed
Allocation and release in one cycle              A slot released in cycle n can be allocated from cycle n+1;
                                                 the allocator never takes a slot that is being released
Fresh write and replay read on one bank          Base revision: the write takes the SRAM port; the read waits
                                                 in the bank's queue, with no bound on its wait. ECO revision:
                                                 the write takes the port too, but each queued read keeps writes
                                                 off the port in the cycle in which it reaches age 7, and the
                                                 oldest queued read is granted there; the refused write waits in
                                                 the top's write queue. No read waits more than 7 cycles
================================================ ===============================================================

An acknowledgment that leaves the clock crossing in cycle n makes an unpinned slot allocatable in cycle n+4 at the
latest, whatever else happens (the design takes two cycles). A pinned slot is released once its replay reads have
returned.

Resets
~~~~~~

- ``tx_rst_n`` alone: all ``tx_clk`` state clears. Every slot is free, generations are zero, the wheel is swept to zero
  over 64 cycles, and the replay and write queues are empty. Packets held before the reset are lost. ``in_ready`` stays
  low until the sweep ends. A synchronized copy holds the ``rx_clk`` side of the acknowledgment path in reset, so
  ``ack_ready`` is low meanwhile. Acknowledgments of packets sent before a ``tx_clk`` reset must not be delivered after
  it: the link partner is reset with the port.
- ``rx_rst_n`` alone: ``ack_ready`` falls in the first ``rx_clk`` cycle of the reset, and acknowledgments in flight are
  lost. The write side of the clock-crossing FIFO keeps its pointer until the read side confirms that it is in reset,
  then both clear, so that no acknowledgment is read twice. The rx side's registers take the reset together, one
  ``rx_clk`` edge after it asserts, and an entry is written and counted by one register, so that wherever the reset's
  edge lands, no acknowledgment is delivered except one transferred before it. The lost acknowledgments' packets time
  out and are replayed and acknowledged again, or dropped at the retry limit or while ``replay_en`` is 0.
- After either reset ends, ``ack_ready`` stays low for about 25 ``tx_clk`` cycles while the two sides of the clock
  crossing confirm that both have left reset.
- ``in_ready``, ``out_valid`` and ``ack_ready`` fall in the first cycle of their domain's reset, so a packet on the
  link is cut short by a ``tx_clk`` reset. A ``tx_clk`` reset also clears
  ``ack_ready`` at once, through a reset synchronizer in ``rx_clk`` that the tracker's registered reset asserts, as
  soon as it reaches the tracker. The rest of the ``tx_clk`` logic
  enters reset three cycles after ``tx_rst_n`` falls (a synchronizer and a pipeline that reaches all partitions on
  one edge) and leaves it five cycles after ``tx_rst_n`` rises.
- Minimum pulse: four ``tx_clk`` cycles for ``tx_rst_n`` and two ``rx_clk`` cycles for ``rx_rst_n``. Outputs are valid from the first cycle after the
  resets end; the first transfer may be offered in that cycle and is held until the ready rises.

Partition ``rtb_bank``
----------------------

One bank stores slots ``s`` with ``s mod 4`` equal to its index, at rows ``4 * (s div 4) + f`` for flit ``f``. It holds
256 rows of 512 data bits and 64 check bits, in eight 256 x 64 SRAMs (lane ``i`` in SRAM ``i``) and a ninth for the
check bits (lane ``i`` at bits ``8i+7:8i``). Each lane is a (72,64) SEC-DED code.

========================= ===== ==============================================================================
Port                      Dir   Description
========================= ===== ==============================================================================
``tx_clk``                in    Clock
``rst_n``                 in    Synchronous reset, active low, from the top's reset pipeline; registered once
                                at the bank's edge, so the bank is in reset one cycle after ``rst_n`` is low
``scan_en``               in    Scan shift enable
``scan_mode``             in    Test mode
``scan_in[1:0]``          in    Chain inputs
``scan_out[1:0]``         out   Chain outputs
``wr_valid``              in    Write of one row
``wr_row[7:0]``           in    Row
``wr_data[511:0]``        in    Flit
``wr_inj[1:0]``           in    ECC error injection code of this write (as ``ecc_inject``)
``wr_ready``              out   Writes are accepted (see the lead rule)
``rd_valid``              in    Replay read of one row
``rd_row[7:0]``           in    Row
``rs_avail``              out   One cycle for each read that the bank has granted
``rs_pull``               in    Send the oldest response not yet sent
``rs_valid``              out   Response
``rs_data[511:0]``        out   Corrected flit
``rs_corr``               out   A single-bit error was corrected in the flit
``rs_err``                out   The flit has an uncorrectable error
========================= ===== ==============================================================================

Write lead rule. A write presented in the cycle after the top's input register first shows ``wr_ready`` = 1 reaches
the SRAM port exactly ``L`` = 5 cycles after the bank's ``wr_ready`` register changed. The top never presents a write
that it saw ``wr_ready`` low for. In the base revision ``wr_ready`` is low only in reset.

Reads. The top keeps at most four reads outstanding in each bank, counting from ``rd_valid`` until its ``rs_pull``.
The bank grants reads in the order in which they arrived, and in the base revision only in a cycle in which no write
takes the port. For a read granted in cycle ``g`` (loaded into the SRAM input registers at edge ``g+1``), ``rs_avail``
is high in cycle ``g+1`` and the response is in the bank's response queue from cycle ``g+4``. ``rs_pull`` presented in
cycle ``p`` puts the oldest response on ``rs_*`` in cycle ``p+2``, for one cycle. The top pulls only responses whose
``rs_avail`` it has seen, and at most one bank in a cycle, so responses never meet on a shared bus. When ``rs_valid``
is 0, ``rs_data``, ``rs_corr`` and ``rs_err`` are 0 outside reset, so two banks' responses can be merged by OR.
In the first cycle of a reset a response that was already on its way may still show its data with ``rs_valid`` at 0;
the top is in reset in the same cycles and ignores it.

A read presented in the same cycle as a write of its row, or later, returns the new data. A read presented earlier
returns the old data unless writes hold it back past the write's port cycle. The code of each lane is a Hsiao
(72,64) code; ``rs_corr`` is set when any lane of the flit was corrected and ``rs_err`` when any lane had an
uncorrectable error; both can be set in one flit. The data of an uncorrectable lane is passed on as read.

Both partitions register ``rst_n`` once at their edge and reset their logic from that register. The top's reset
pipeline gives its own logic the same number of stages, so all ``tx_clk`` logic enters and leaves reset on the same
edge. ``wr_ready`` is the ready register gated by the bank's registered reset, so it is low in every cycle in which
the bank is in reset.

A read that arrives in the bank in cycle ``a`` (presented in cycle ``a - 1``) has age 0 in cycle ``a`` and one more in
each later cycle until granted.

Grant, both revisions. A write presented in cycle ``p`` takes the SRAM port in cycle ``p + 2`` (input register, then
write register), ahead of any read. In a cycle without a write the oldest read waiting is granted, an arriving read
in its arrival cycle when no older read waits.

ECO revision (``eco/rtl.patch``). Outside reset, ``wr_ready`` is low in cycle ``x`` exactly when a read that was not
granted before cycle ``x`` has age 3 in ``x``, and high otherwise, so each queued read drops it for one cycle. For a
read that arrives in cycle ``a`` and is not granted by cycle ``a + 2``:

- ``a + 3``: ``wr_ready`` is low, and the read has age 3.
- ``a + 4``: the top's input register holds the low value, so the top presents no write to this bank in ``a + 5``.
  When its oldest queued write is for this bank, that write and every write behind it wait a cycle in the top's
  write queue; the refused write is presented once the input register shows ``wr_ready`` high again.
- ``a + 7``: no write takes the SRAM port, and the oldest queued read is granted. The read has age 7; it is granted
  here at the latest, because each older queued read had a cycle of its own before.

A read therefore waits at most 7 cycles from its arrival to its grant in the ECO revision. The top's write queue holds
the refused writes; its depth is derived in *Specification of calne-rtb*, section Pipeline, Top.

Partition ``rtb_tracker``
-------------------------

=============================== ===== =========================================================================
Port                            Dir   Description
=============================== ===== =========================================================================
``tx_clk``, ``rst_n``           in    Clock and synchronous reset from the top's reset pipeline, registered once
                                      at the tracker's edge
``rx_clk``, ``rx_rst_n``        in    Acknowledgment clock and its raw reset pin
``scan_en``, ``scan_mode``      in    Test controls
``scan_in[1:0]``                in    Chain 0 ``tx_clk``, chain 1 ``rx_clk``
``scan_out[1:0]``               out   Chain outputs
``ack_valid``, ``ack_slot``,    in    As at the top
``ack_gen``
``ack_ready``                   out   As at the top
``sweep_done``                  out   The reset sweep of the wheel has ended
``al_valid``                    out   A slot is offered (allocated)
``al_slot[7:0]``, ``al_gen``    out   Its slot and new generation
``al_take``                     in    The top took one offered slot from its slot FIFO (one credit back)
``md_valid``                    in    Metadata of a packet that took a slot
``md_slot[7:0]``                in    Its slot
``md_len``, ``md_seq``,         in    Its header
``md_dest``
``sn_valid``                    in    The last flit of a packet was taken by the link
``sn_slot``, ``sn_gen``         in    Its slot and generation
``sn_replay``                   in    The packet was a replay
``rp_valid``                    out   Replay request
``rp_slot``, ``rp_gen``,        out   Slot, generation and header of the packet to replay
``rp_len``, ``rp_seq``,
``rp_dest``
``rp_take``                     in    The top took one request from its replay request queue (one credit back)
``rpd_valid``, ``rpd_slot``     in    The replay reads of this slot have all returned
``cf_timeout[5:0]``             in    Configuration, from the top's registers
``cf_tick[7:0]``                in
``cf_retry_limit[3:0]``         in
``cf_replay_en``                in
``ev_drop_valid``,              out   Drop event
``ev_drop_slot``
``ev_stale_count[2:0]``,        out   Stale acknowledgments of one cycle
``ev_stale_slot``
=============================== ===== =========================================================================

Credits. The tracker starts with eight slot credits (the depth of the top's slot FIFO) and eight replay credits (the
depth of the top's replay request queue). Each ``al_valid`` spends a slot credit and each ``rp_valid`` a replay credit;
``al_take`` and ``rp_take`` return one. The tracker allocates in every cycle in which it holds a credit and a slot is
free, after ``sweep_done``.

Slot state. For each slot the tracker keeps ``live``, ``gen``, ``armed``, the arming bucket, ``tmo`` (timed out, waiting
for replay), ``pin`` (replay reads in flight, from replay issue to ``rpd``), ``rel_pend`` (acknowledged while pinned) and
the retry count.

- Allocation sets ``live``, advances ``gen`` and clears the retry count.
- ``sn`` arms the slot when it is live, not ``rel_pend``, and ``sn_gen`` equals its generation. The arming bucket is
  the current bucket plus the timeout, modulo 64.
- At each tick the current bucket is read and cleared. A slot in it times out (``tmo`` set, ``armed`` cleared) when it is
  armed and its arming bucket is the current one.
- Replay issue takes a slot with ``tmo``, ``live`` and not ``pin``, in rotating order. If its retry count has reached the
  limit (compared with >=), or ``cf_replay_en`` is 0, the slot is released and a drop event raised. Otherwise the count is incremented, ``pin`` is
  set, ``tmo`` cleared, and the metadata is read and sent on ``rp_*``.
- Release clears ``live``, ``armed``, ``tmo`` and ``rel_pend``. A release of a pinned slot sets ``rel_pend`` and clears
  ``armed`` and ``tmo`` instead.
- Latencies: the tracker registers ``al_take`` at its edge, so a credit returned by ``al_take`` in cycle n can be
  spent by ``al_valid`` from cycle n+3; a replay is on ``rp_*`` four cycles after it was picked. The allocator's
  rotation starts after the slot it took last; after a reset, the allocator's and the replay issue's rotations both
  begin at slot 0. ``ev_stale_slot`` is 0 when ``ev_stale_count`` is 0.
- Metadata reads for replays win the metadata SRAM's port over queued metadata writes. A read of a slot whose
  write is still queued returns the youngest queued write of that slot. A replay is picked only while at most 17
  writes are queued, so the queue of 20 never overflows, and a pick held by the queue never leaves the link idle
  (the bound is derived in *Specification of calne-rtb*, Tracker). At most 24 replays may be read and not yet sent
  (``sn`` with ``sn_replay``), which covers the loop of 15 to 19 cycles from the read through the top's replay queue
  and buffer.
