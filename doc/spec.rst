Specification of calne-rtb
==========================

calne-rtb is the retransmit store of one port of a 400 Gb/s fabric NIC. Every packet that the transmit pipeline sends
to the link layer is kept in a slot until the receiver acknowledges it. A packet that is not acknowledged within the
timeout is replayed from its slot, and after the retry limit it is dropped with an event. Packets are up to 256 bytes,
carried as 64-byte flits on 512-bit buses. The link bus carries a flit in every cycle under any mix of fresh and
replayed packets. Acknowledgments come on their own clock, up to four in a cycle, in any order.

The design is built in ASAP7 for 1.1 GHz at the slow corner. The ports, their timing and the outcome of every
collision are specified in *Interfaces of calne-rtb*, which this document does not repeat.

Levels and sizes
----------------

The design has three levels. The top holds the ingress, the configuration decoder, bank steering, the replay reads
and the egress. Each bank partition stores a quarter of the slots. The tracker partition keeps the state of every slot.

======================= ================= ============== ================= =====================================
Level                   Module            Instances      Cells (planned)   Macros
======================= ================= ============== ================= =====================================
Top                     ``calne_rtb``     1              11,000            none of its own
Bank partition          ``rtb_bank``      ``u_bank0-3``  20,000 each       9 x ``fakeram_256x64``
Tracker partition       ``rtb_tracker``   ``u_tracker``  22,000            1 x ``fakeram_256x64`` (metadata),
                                                                           1 x ``fakeram7_64x256`` (wheel)
Total                                                    113,000           38
======================= ================= ============== ================= =====================================

Slot count
~~~~~~~~~~

The number of slots is the package parameter ``SLOTS``. It was set once, after the first synthesis, to the multiple
of 4 between 192 and 256 whose total cell count came nearest to 113,000: 220 slots gave 113,216 cells
(``runs/synthesis.rst``). The macros keep their size for every value, so only the per-slot registers and the bitmaps
scale. Slot fields stay 8 bits wide, and acknowledgments of slots 220 to 255 are out of range. Each bank holds 55
slots in rows 0 to 219.

Storage
~~~~~~~

Slot ``s`` lives in bank ``s mod 4`` at rows ``4 * (s div 4) + f`` for flit ``f`` (0 to 3). A bank row is 512 data bits
in eight 256 x 64 SRAMs with a ninth SRAM for the check bits. Each 64-bit lane is a (72,64) SEC-DED code. The tracker
keeps the length, sequence number and destination of each slot in its metadata SRAM, and the timeout wheel as 64
buckets of 256-bit slot bitmaps in its 64 x 256 SRAM. The retry count, arming bucket and flags of each slot are
registers.

Pipeline
--------

Top
~~~

The flits pass the top in this order:

#. ``rtb_in_stage`` is a skid buffer on the ingress.
#. ``rtb_cfg_decode`` consumes configuration packets and holds the configuration registers.
#. ``rtb_steer`` takes a slot from the slot FIFO at the first flit of a packet and drives the single flit bus that runs
   from north to south past the tracker. The bus feeds the banks' common write register, through a write queue, and
   the fresh path to the egress. It sends the packet's metadata to the tracker.
#. ``rtb_replay`` takes replay requests, reserves replay-buffer space and issues the row reads, at most one in a cycle
   and at most four outstanding in each bank. It pulls responses by ``rs_pull``, one bank in a cycle, so the north
   banks' responses can merge by OR before they cross the tracker's band. It reports ``rpd`` when all reads of a slot
   have returned. The buffer holds at least 4 + L_rd flits, where L_rd is the read latency from issue to capture.
#. ``rtb_egress`` chooses between complete replay packets and the fresh packet at each packet boundary, a replay
   first. It adds the slot tags and drives the output registers next to the south pins.

The slot FIFO holds eight slots, one credit each, which covers the registered round trip to the tracker. The replay
request queue holds four requests.

Bank
~~~~

The write path is the input registers, the SEC-DED encoder, the write registers and the SRAMs. The read path is the
SRAMs, read registers next to the macros, syndrome decode and correction, and a response queue. ``rtb_bank_arb`` grants
the single SRAM port in each cycle. In the base revision a fresh write always wins. In the ECO revision a replay read
that has waited eight cycles wins and ``wr_ready`` drops for that cycle. Because the write lead ``L`` is 5 cycles, the
ready register drops for one cycle for each queued read, when that read reaches age 3, so no write arrives in the
cycle where that read reaches age 8. Dropping it only for the oldest read is not enough: with two reads queued, the
second waits for the first's grant before its own drop starts and can wait 14 cycles. The arbiter is kept in one small
module, and space beside it is reserved, so that the ECO fits in 150 cells.

Each refused write waits in the top's write queue, which drains only in link cycles that carry replayed flits. The
top stays fixed in the ECO, so the base revision's write queue has to hold every refusal that can come before the
replayed flits free link cycles. That depth is not settled yet; the write queue now holds four flits. The ECO revision's
bank bench must show no read waiting more than nine cycles with four reads queued, and the top bench's starvation run
must show that the link does not idle while the write queue is full.

Tracker
~~~~~~~

#. ``rtb_ack_cdc`` registers the acknowledgment lanes on ``rx_clk`` and passes them through an asynchronous FIFO of 8
   entries of four lanes, with Gray pointers and two-flop synchronizers.
#. ``rtb_release`` serves four lanes in a cycle. It checks range, ``live`` and generation, and clears ``live``,
   ``armed`` and ``tmo``. A pinned slot is marked ``rel_pend`` instead and released in the first cycle in which ``pin``
   is clear. Two lanes that acknowledge one slot release it once.
#. ``rtb_alloc`` picks a free slot, sets ``live`` and advances the 2-bit generation in one cycle. It takes slots in
   rotating order with a rotating bank preference, and it reads the ``live`` bitmap of the last edge, so a slot
   released in cycle n can be taken from cycle n+1.
#. ``rtb_meta`` writes the metadata of each fresh packet through a write queue of 8 entries and reads it for each
   replay. Reads win the port, and a replay read starts only while the queue holds at most 4 entries, so the queue
   never overflows. A read takes the data of the youngest queued write to its slot when there is one.
#. ``rtb_wheel`` collects the slots armed during a tick in an insertion register together with their target bucket,
   which is fixed at the tick boundary. In the next tick the register is added to that bucket by read, OR and write,
   because the wheel SRAM has no write mask. At each tick the current bucket is read and cleared. A slot times out
   when its bit is set, it is armed, and its arming bucket is the current one. A tick takes four wheel accesses, so
   it is at least 4 cycles long. The timeout is 2 to 63 ticks.
#. ``rtb_replay_q`` keeps the timed-out slots as the ``tmo`` bitmap. The issue takes a slot with ``tmo`` and ``live``
   and not ``pin`` in rotating order, reads its metadata and sends the request. At the retry limit, compared with >=,
   it releases the slot and raises a drop event instead. A release of the slot in the same cycle cancels the issue.

Clocks and modes
----------------

=========== ========== ===================== ===================== =========================================
Clock       Pin edge   Mode ``func``         Mode ``shift``        Drives
=========== ========== ===================== ===================== =========================================
``tx_clk``  north      909 ps (1.1 GHz)      5.0 ns (200 MHz)      everything but the acknowledgment input
``rx_clk``  east       1000 ps (1.0 GHz)     5.0 ns (200 MHz)      ack input registers and the FIFO write side
=========== ========== ===================== ===================== =========================================

The two clocks are asynchronous to each other. Uncertainty is 27 ps for setup and 10 ps for hold in every mode. Setup
is checked at SS (0.63 V, 100 C) and hold at SS and FF. Power and IR drop are taken at TT. In mode ``func``
``scan_en`` and ``scan_mode`` are 0. In mode ``shift`` both are 1 and both clocks run at 200 MHz. The design has full
scan in twelve chains, none of which mixes the clocks, and clock gates behind ``rtb_icg``.

Resets
------

``tx_rst_n`` is synchronized once in the top and sent through an equal number of register stages to each partition, so
all tx-domain logic leaves reset in the same cycle. The tracker synchronizes ``rx_rst_n`` itself. Registers use the
synchronized resets synchronously, so every register has a scan twin. In ``scan_mode`` the synchronized resets are held
inactive. Every ready output is gated by the synchronized reset of the logic behind it.

A reset of ``tx_rst_n`` alone clears all tx-domain state. Every slot becomes free with generation zero, the wheel is
swept to zero over 64 cycles, and the replay and write queues empty. ``in_ready`` stays low until the sweep ends. The
rx side of the acknowledgment path is held in reset meanwhile, and acknowledgments of packets sent before the reset
must not be delivered after it.

A reset of ``rx_rst_n`` alone drops ``ack_ready`` in its first cycle and loses the acknowledgments in flight. The
FIFO's write side keeps its pointer until the read side is in reset, and then both clear, so no acknowledgment is read
twice. The lost acknowledgments' packets time out and are replayed. The minimum pulse of either reset is two cycles of
its clock.

Floorplan
---------

The sizes below are estimates at 0.135 um\ :sup:`2` a cell. Utilization is the standard-cell area over the core area
less the macros, and the target is 56% in both partitions. A ``fakeram_256x64`` is 16.72 x 42.0 um and a
``fakeram7_64x256`` is 33.25 x 46.8 um.

============================== =============== =============== =============== ===============
Figure                         ``rtb_bank``    ``rtb_tracker`` ``calne_rtb``   Derivation
============================== =============== =============== =============== ===============
Outline (um)                   77 x 146        92 x 83         274 x 308       see below
Core area (um\ :sup:`2`)       11,240          7,640           84,390
Macro area (um\ :sup:`2`)      6,320           2,260           partitions
Cell area (um\ :sup:`2`)       2,700           2,970           1,490           cells x 0.135
Utilization                    55%             55%             7% (spine)      cells / (core - macros)
Top routing layer              M6              M6              M7
============================== =============== =============== =============== ===============

Bank
~~~~

The bank is a portrait of about 2:1. Its nine macros stand in three columns of three, and every pin edge faces the
macro channel or the logic strip. From west to east the bank holds the west column mirrored (pins east), a channel of
12 um, the middle column (pins west), the east column mirrored (pins east) and a logic strip of 15 um along the pin
edge. That gives
3 x 16.72 + 12 + 15 = 77 um of width. Three macros of 42 um and their halos give 146 um of height. The ECC macro sits
in the east column.

All signal pins, about 1,070, are on the east edge, split between M4 and M6. That is about one pin every 0.27 um on
each layer. The strip holds the boundary registers, the ECC logic, the arbiter and the response queue. The channel
holds about 830 flops for the six western macros, reached over the macros on M5 and M6, because the macros block M1
to M4, and up to five hold buffers on each SRAM input. Pin access and channel overflow decide this floorplan, so both
are reported after placement.

Tracker
~~~~~~~

The tracker is near square at 92 x 83 um. The two SRAMs sit along its west and north-west edges with their pins facing
the bitmap logic in the centre. They cannot stack on one 83 um edge (42 + 46.8 = 88.8 um). The acknowledgment input
registers and the FIFO write side are at the east edge. The per-slot registers, about 2,600 flops, are counted in its
cells.

Top
~~~

The top is 77 + 12 + 92 + 12 + 77 = 270 um wide and 146 + 12 + 146 = 304 um tall, plus 2 um margins on each side.
The banks stand in two columns with the top's logic in the spine between them. ``u_bank2`` and ``u_bank3`` are the
master mirrored about the y axis, so every bank's pins face the spine. The tracker sits in the middle of the spine,
with the ingress, configuration and steering north of it and the replay, merge and egress south of it.

::

                  north: in_*, tx_clk, tx_rst_n, scan_in
      +---------+----+---------------------+----+---------+
      | u_bank0 | 12 | in_stage, cfg,      | 12 | u_bank2 |
      | 77x146  |    | steer               |    | (MY)    |
      +---------+    +---------------------+    +---------+
      | u_bank1 |    | u_tracker 92x83     |    | u_bank3 | <- east: ack_*, rx_clk, rx_rst_n
      |         |    +---------------------+    | (MY)    |
      |         |    | replay, merge,      |    |         |
      |         |    | egress              |    |         |
      +---------+----+---------------------+----+---------+
                  south: out_*, evt_*, scan_out

Channels between partitions are 12 um at most. The spine is the top's own placement area, not a channel, and its
density is low because the tracker sets its width. Across the tracker's band three buses cross: the flit bus from the
steering to the egress (about 575 nets), the write data to the two banks of the other half (about 525) and the merged
response of the two north banks (515), with control; 1,531 nets at the first placement of this plan. They cross on M7
over the tracker and in its two channels, which together hold about 2,500 vertical tracks. The layout keeps to this:

- the ingress, configuration, steering with its write queue and the north banks' response merge are placed north of
  the tracker, and the south banks' merge, the replay buffer and the egress south of it; every other cell goes to the
  side of the loads that it drives;
- the response merges stay modules of their own in synthesis, so that the OR of the two north banks stands north of
  the tracker;
- every net that crosses the band has a repeater just outside each of the tracker's edges, and its crossings are spread
  over the band's width;
- the channels beside the tracker hold no rows, so no cell stands in the band.

Placed freely, the units split every 512-bit array between the halves by bit, and about 2,000 nets crossed; the global
route then sent nets round the band by up to 500 um (``runs/calne_rtb_route.rst``). Partitions route up to M6. The top
routes up to M7 and uses only vertical M7 over the partitions.

Clock plan
----------

The ``tx_clk`` trunk runs down the spine from the north pin. Each partition's clock pin is at the middle of its edge
that faces the spine. The top's own registers are balanced to the partitions' internal insertion delay, so timing can
be checked flat across the hierarchy. SRAM clock pins hang on the register tree next to them. ``rx_clk`` enters at
the east edge through the channel between ``u_bank2`` and ``u_bank3`` and drives only the tracker's rx side.

Power plan
----------

The partitions have M1 and M2 rails and M5 and M6 straps, with their supply pins on M6. The SRAMs' M4 rails are joined
to M5. The top adds M7 straps over the whole die, which are its supply pins. Each SRAM is taken at 4 mW.

The static IR-drop limit of 3% per rail is divided between the levels, because their drops add.

=================== ============ ================ =====================================
Level               Share        At 0.7 V (TT)    SRAM power in the analysis
=================== ============ ================ =====================================
Each partition      2.0%         14 mV            36 mW a bank, 8 mW in the tracker
Top                 1.0%         7 mV             none of its own
Total per rail      3.0%         21 mV            152 mW
=================== ============ ================ =====================================

Timing budget
-------------

The budget of a register-to-register path in ``tx_clk`` at SS:

========================================================== ===========
Item                                                       ps
========================================================== ===========
Period                                                     909
Setup uncertainty                                          -27
5% derate on the data path and the non-common clock path   about -72
At the capture register                                    about 810
Clock-to-Q                                                 about -57
Setup and the scan multiplexer                             about -78
Logic and wire                                             about 675
========================================================== ===========

SRAM outputs have a clock-to-Q of 218 ps, taken with a 10% derate because the SRAMs have a typical view only, and
inputs need 50 ps of setup and of hold at every corner. Every SRAM pin is therefore driven by a register in the channel
next to it and every output is registered there, and up to five hold buffers are planned on each input.

Inside a partition, the path from the mean clock arrival at the port registers to an output port, and from an input
port to its first register, gets at most 25% of the period (227 ps). The top owns the rest. The top's ports have these
budgets in mode ``func``, from the mean clock arrival at the registers next to the pins:

============== ============== ============
Ports          Edge           Budget (ps)
============== ============== ============
``in_*``       north          320
``out_*``      south          450
``ack_*``      east           500 of ``rx_clk``
============== ============== ============

The ``ack_*`` registers are in the tracker's east edge, about 90 um from the pins, which the 500 ps cover. The critical
loops are the allocator (a 256-bit find-first and bitmap update), the four release decoders into the same bitmap, the
256-bit wheel compare, and the 512-bit merge and egress multiplexers. Placed timing at SS must be within 5% of the
period before routing starts.

Protocol models
---------------

The slot protocol was checked with two Murphi models before its RTL was written. ``make model`` runs them outside CI.
It installs rumur when it is missing, builds each verifier with ``-O2 -mcx16`` into ``build/model/`` and checks the
outcome of each run. The times below are with eight threads and vary with the load of the machine.

======================== ============================================= ================== ============ ==========
Run                      Settings                                      Outcome            States       Time (s)
======================== ============================================= ================== ============ ==========
messages                 2 slots, 2 lanes, retry limit 2, bound 3      no error           1,414,691    78
messages_no_bound        as above, no ordering bound                   error, as expected 21,104       2
pipeline_two_slots       2 slots, no other traffic                     no error           3,549,820    209
pipeline_metadata        1 slot and other slots' traffic               no error           402,317      18
pipeline_timeout_in_tick bucket from the live timeout setting          error, as expected 27           0
pipeline_no_forwarding   metadata read without forwarding              error, as expected 49,943       2
======================== ============================================= ================== ============ ==========

Message model
~~~~~~~~~~~~~

``model/messages.m`` follows the slot life cycle as messages between the tracker, the top and the link partner:
allocation, send, acknowledgment in any order, duplicate acknowledgment of a replayed copy, stale acknowledgment,
timeout, replay, drop at the retry limit, release and reuse. A message that the receiving state does not expect is an
error. It checks that no slot is freed while its packet is neither acknowledged nor dropped, that no slot is replayed
before its packet was sent or after its reuse, that every live packet can still be acknowledged, replayed or dropped,
that every slot can always become free again, and that no state is stuck. Copies on the link and acknowledgments in
flight are at most two each and may be lost.

We found the following:

- Without the ordering bound an acknowledgment of a replayed copy releases the slot four allocations later, while its
  packet has not even been sent (``tests/cases/messages_ack_after_four_allocations.txt``).
- The bound has one allocation of margin. With a bound of four the model also passes (3,206,487 states, run by hand),
  because a generation three allocations old still differs from the current one.
- The egress must send a complete replay before a fresh packet. Without that rule a slot can be reused and replayed
  while the replay copy of its previous packet still waits in the buffer
  (``tests/cases/messages_replay_copy_behind_fresh.txt``).

We decided that ``sn`` reaches the tracker before any acknowledgment of the same copy can, since it takes a few cycles
against a link round trip. The model therefore handles ``sn`` together with the send.

Pipeline model
~~~~~~~~~~~~~~

``model/pipeline.m`` runs the tracker cycle by cycle with ``live``, the generation, ``armed``, the arming bucket,
``tmo``, ``pin``, ``rel_pend``, the retry count, the metadata SRAM with its write queue, and a wheel of 4 buckets with
its insertion register and target bucket. Only the stalls and bypasses of the interface specification are in it:
release wins over issue, timeout and drop, ``rel_pend``, allocation from the cycle after a release, and a timeout
setting that takes effect at a tick boundary. It checks that no slot is offered or held while another owner has it,
that a replay carries the metadata of the slot's current packet, that an armed slot's bit is always on its way to its
arming bucket and never behind the current one, that every live packet can still be acknowledged, replayed or
dropped, and that no state is stuck. The two-slot run also checks that every slot can become free again.

We found the following:

- With the interface's rules alone, replay reads of other slots can take the metadata port in every cycle while each
  replay sent frees room for the next read. The write of a new packet then stays queued until that packet times out,
  and its replay carries the previous packet's header (``tests/cases/pipeline_metadata_write_starved.txt``). We chose
  forwarding. A replay read takes the data of the youngest queued write to its slot.
- An insertion must take the target bucket stored with the insertion register. If it takes the current bucket plus
  the live timeout, a change of timeout inside a tick puts the bit in one bucket and the arming bucket in another, and
  the packet never times out (``tests/cases/pipeline_timeout_change_in_tick.txt``).
- The metadata write queue overflowed at a depth of 2 with two replays read and not sent, and held at a depth of 3.
  Its depth must therefore cover the writes that arrive during a run of reads. The design bounds such runs by starting
  a replay read only while the queue holds at most 4 of its 8 entries, a rule that the model does not have.

We decided the following where the interface is silent:

- An acknowledgment that releases a slot in the cycle in which ``sn`` would arm it wins, and the slot is not armed.
- A release of a pinned slot waits for the cycle after ``rpd``, with no bypass. This meets the two cycles of the
  interface.
- An issue whose slot is released in the same cycle is cancelled, and the picker tries again in the next cycle.

Left out
~~~~~~~~

The models cover the tracker's protocol only. They leave out the clock crossing and both resets, the bank and its
arbiter, ECC, and changes of the retry limit. They also leave out the credits of the slot FIFO and the replay request
queue, which never run out at two slots, and the rule that starts replay reads only while the metadata write queue is
at most half full.

To stay within five minutes the pipeline model has one acknowledgment lane (two lanes in one cycle are covered by the
message model), a retry limit of 1, a tick of the minimum 4 cycles, and at most one change of the timeout, from 2 to 3
ticks. It holds generations as ages since allocation and numbers the buckets from the current one, which gives the
same outcomes under the ordering bound. The traffic of other slots is modelled only in the one-slot run, as metadata
writes, replay reads and link cycles that obey the read limit and carry one flit a cycle.

RTL freeze
----------

The RTL is frozen at commit ``5c5633b``. A later change needs a reason from a report, a review or a failing test.
Since the freeze:

- commit ``b0d0ab2``: the three assertions (``response_collision`` in the top, ``read_queue_overflow`` in the bank,
  ``write_queue_overflow`` in the tracker) judge nothing before their reset has been low once. Reason: the top's first
  whole sign-off run, whose gate-level runs start the partitions' RTL from random registers, stopped on
  ``write_queue_overflow`` in the first cycle (``runs/signoff.rst``). Synthesis drops the added register, and the
  synthesized netlists of the three levels stayed byte for byte the same.
