Specification of calne-rtb
==========================

calne-rtb is the retransmit store of one port of a 400 Gb/s fabric NIC. Every packet that the transmit pipeline sends
to the link layer is kept in a slot until the receiver acknowledges it. A packet that is not acknowledged within the
timeout is replayed from its slot, and after the retry limit, or at once while replay is off, it is dropped with
an event. Packets are up to 256 bytes,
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
Top                     ``calne_rtb``     1              44,700            none of its own
Bank partition          ``rtb_bank``      ``u_bank0-3``  13,600 each       9 x ``fakeram_256x64``
Tracker partition       ``rtb_tracker``   ``u_tracker``  35,900            1 x ``fakeram_256x64`` (metadata),
                                                                           1 x ``fakeram7_64x256`` (wheel)
Total                                                    135,000           38
======================= ================= ============== ================= =====================================

The planned cells are those of synthesis at ``SLOTS`` = 220. ``make measure-calne_rtb`` counts 27,145 + 4 x 13,586 +
35,915 = 117,404 synthesized cells (``runs/calne_rtb_measure.txt`` as committed in ``dd51ddb``). The first estimates
were 11,000 for the top, 20,000 for each bank and 22,000 for the tracker, 113,000 in all. The top's estimate left out
the replay buffer, the write queue and the per-bank response queues, so the sizes were corrected after the first
synthesis. The statement of work's total of about 113,000 cells is unchanged. The outlines are held to 11,700
um\ :sup:`2` for a bank, 12,000 um\ :sup:`2` for the tracker and 92,000 um\ :sup:`2` for the top, and the top's
cell ceiling is 54,000, twice its count at the RTL freeze (``signoff/*.limits.toml``). Since then the top's write queue
grew from 4 to 26 flits for the ECO revision's refusals (design review S5), which takes the top to 44,697 synthesized
cells and the total to about 135,000.

Placed cells
~~~~~~~~~~~~

The statement of work gives the design as about 113,000 placed cells. The layout adds buffers to every level, so the
placed count is well above the synthesized one. ``make measure-LEVEL`` in the release 1.2 build (``make signoff`` of
commit ``8ecb11f``, ``runs/signoff.rst``) counts the standard cells of each level's final layout, without taps, end
caps and fillers:

=================== ============ ============ ===========================
Level               Synthesized  Placed       Copies
=================== ============ ============ ===========================
``calne_rtb``       44,697       64,041       1
``rtb_bank``        13,586       15,844       4
``rtb_tracker``     35,915       38,582       1
All levels          134,956      165,999      64,041 + 4 x 15,844 + 38,582
=================== ============ ============ ===========================

The top keeps 44,071 of its synthesized cells. The other 626 were taken out by the setup repairs, which built 631
gates in place of synthesized logic, and one tie cell by the scan stitching. The 19,970 cells that the flow added at
the top fall in these classes (``runs/calne_rtb_measure.txt``):

=================== ======= ===================================================================================
Class               Cells   Content
=================== ======= ===================================================================================
Band repeaters      3,969   the repeater pairs at the edges of the tracker's band (3,232, placement stage), and
                            the repairs' buffers and inverters on nets that cross the band (737)
Port buffers        637     placement stage (635) and scan stitching (2)
Hold buffers        2,256   hold repairs after the clock tree, on global routes and on the routed layout
Clock tree          1,623   the tree builder
Others              11,485  setup repair buffers and inverters off the band (10,525), slew and load repair
                            buffers (328), gates that the setup repairs built in place of synthesized logic
                            (631), and one tie cell that the repair gave a load of its own
=================== ======= ===================================================================================

Most of the top's growth is the setup repairs' buffers and inverters (10,525 of the 19,970). The counts follow the
names that each stage of the flow gives its cells, and the measurement fails on a cell that fits no class. No logic is
added or removed to meet a size. In the build of commit ``5f3b191``, which repeats the release 1.1 build, the top
placed 63,649 cells (165,607 in all), with 1,609 hold buffers; the restitched scan chains of release 1.2 came with a
clock tree whose mean insertion delay at SS is 41 ps longer, and with 647 more hold buffers, most of them on the top's
input ports and between registers (``runs/signoff.rst``, Release 1.2).

Slot count
~~~~~~~~~~

The number of slots is the package parameter ``SLOTS``. It is set after the first synthesis to the multiple of 4
between 192 and 256 whose total cell count comes nearest to 113,000. The first synthesis, of commit ``5e2d04c`` at
224 slots, counted 4 x 12,711 + 37,198 + 25,889 = 113,931 cells (``runs/synthesis.rst``, Reset inputs). Commit
``af754d0`` set ``SLOTS`` to 220, for which a finer count of that round gave 113,216 cells. That figure is stated in
the commit's message only, and ``runs/synthesis.rst`` holds no count of the first round at 220 slots. The second
round of ``runs/synthesis.rst``, on the netlists of ``af754d0`` with each partition's reset registered at its edge,
counted 115,851 cells at 220 slots. Its sweep of the tracker over the slot counts, with the bank and the top
unchanged, put 200 slots nearest to 113,000 (113,255 cells, 255 over), and the record notes that the counts do not
fall evenly with the slot count and that an edit of the RTL moves them by a percent or two. ``SLOTS`` stays 220 as
it was set. The macros keep their size for every value, so only the per-slot registers and the bitmaps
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
   from north to south past the tracker. The bus feeds the banks' common write register, through a write queue of 26
   flits, and the fresh path to the egress. It sends the packet's metadata to the tracker.
#. ``rtb_replay`` takes replay requests, reserves replay-buffer space and issues the row reads, at most one in a cycle
   and at most four outstanding in each bank. It pulls responses by ``rs_pull``, one bank in a cycle, so the north
   banks' responses can merge by OR before they cross the tracker's band. It reports ``rpd`` when all reads of a slot
   have returned. The buffer holds at least 4 + L_rd flits, where L_rd is the read latency from issue to capture.
   A request is not reserved while a write of its slot is still in the write queue. Its slot is compared once, on
   arrival, with a copy of the queue's state registered a cycle late; the request keeps the entries that matched and
   waits until they have left the copy, and one cycle more, because the flag that the reservation reads is
   registered. A slot that waits for replay gets no new writes, so no later write can join them.
#. ``rtb_egress`` chooses between complete replay packets and the fresh packet at each packet boundary, a replay
   first. It adds the slot tags and drives the output registers next to the south pins.

The slot FIFO holds eight slots, one credit each, which covers the registered round trip to the tracker. The replay
request queue holds eight requests, one for each of the tracker's replay credits. A credit goes round a loop of six
cycles (the pick, the request four cycles later, its take in the top, and the take registered in the tracker), so
eight credits let a replay start in every cycle. A one-flit replay holds its descriptor for about ten cycles, from its
reservation until the egress takes its flit, so ``rtb_replay`` keeps 16 descriptors.

The write queue takes a flit in every cycle in which the fresh path takes one, and a flit leaves it in every cycle in
which the input register of ``wr_ready`` is high for the bank of its oldest flit. Its depth of 26 flits comes from the
ECO revision's ready rule (see Bank below), in which each queued read drops its bank's ``wr_ready`` once. In a cycle a
queue that is not empty gains a flit only when the fresh path takes one while a drop keeps the oldest flit, and it loses
one when the egress takes a replayed flit while no drop keeps the oldest flit. Count one refused write for each read
whose drop kept the oldest flit and whose replayed flit the egress has not yet taken; cycle by cycle, the queue then
never holds more than that count plus the flit of the last cycle. Each of those reads holds a position of the replay
reservation ring until its flit is taken, and the ring has 2 x 12 = 24 positions: ``rtb_replay`` reserves a replay's
flits on a ring of twice the buffer, so that reads can be issued and their responses held in the banks while the buffer
of 12 flits drains. The queue therefore holds at most 25 flits. A full queue stops the fresh path even in a cycle in
which a flit leaves it, so it needs one entry more: 26. The buffer of 4 + L_rd = 12 flits alone is not a bound, because
it leaves out the reads of the ring's second lap. The queue's pointers wrap after its last entry, so the depth need not
be a power of two. Whether any traffic reaches 25 flits is not shown; the bound covers all traffic. In the base revision
``wr_ready`` is high outside reset and the queue holds at most the flit of the last cycle.

Bank
~~~~

The write path is the input registers, the SEC-DED encoder, the write registers and the SRAMs. The read path is the
SRAMs, read registers next to the macros, syndrome decode and correction, and a response queue. ``rtb_bank_arb`` grants
the single SRAM port in each cycle. In the base revision a fresh write always wins. In the ECO revision the ready
register drops for one cycle for each queued read, in the cycle in which that read reaches age 3. The top then presents
no write to that bank two cycles later, so no write takes the port in the cycle in which the read reaches age 7, and the
oldest queued read is granted there. A read waits at most 7 cycles from its arrival to its grant; *Interfaces of
calne-rtb* gives the rule cycle by cycle. Dropping it only for the oldest read is not enough: with two reads queued, the
second waits for the first's grant before its own drop starts and can wait 14 cycles. The arbiter is kept in one small
module, and space beside it is reserved, so that the ECO fits in 150 cells.

Each refused write waits in the top's write queue, which drains only in link cycles that carry replayed flits. The top
stays fixed in the ECO, so the base revision's write queue holds every refusal that can come before the replayed flits
free link cycles: 26 flits, derived under Pipeline, Top. The ECO revision's bank bench fails a read that waits more than
nine cycles, with four reads queued (``rtb_bank_tb +test=starve`` in ``make test-bank-eco``: longest wait 7 cycles,
against 401 in ``make test-bank``). The top bench's starvation run fails when the link idles in a cycle after one in
which a data flit waited in the ingress, which with slots to spare means a full write queue. With 26 flits it passes on
both revisions (``make test-top`` and ``make test-top-eco``, work tree on commit 7d43aa1 with this change), with 3 idle
link cycles in the 500-cycle starved phase, all before its first flit. On a copy of the ECO revision's sources with
``WRITE_DEPTH`` set back to 4 it fails in 5 cycles, with 8 idle link cycles.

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
#. ``rtb_meta`` writes the metadata of each fresh packet through a write queue of 20 entries and reads it for each
   replay. Reads win the port, and the replay issue picks a replay only while at most 17 writes are queued; the read
   takes the port two cycles after the pick. A read takes the data of the youngest queued write to its slot when
   there is one. The port's inputs come from registers through one entry select, which reads the queue's head for a
   write and, in a read's cycle, the entry that the read forwards from; the SRAM's output goes straight to the replay
   request register, so a replay is on ``rp_*`` four cycles after its pick. The mark and the depth follow from two
   bounds:

   - Overflow: at most one write arrives in a cycle, so from the pick's check to its read the queue grows by at most
     three, and once reads stop it drains at least as fast as it fills: it never holds more than 17 + 3 = 20.
   - Link rate: a pick that the queue holds never leaves the link idle. With one-flit packets every flit on the link
     costs one access of the port, a write for a fresh packet or a read for a replay. Take a pick held in cycle p,
     with more than M writes queued, and the last cycle before p in which the port was idle, p - k - 1, when the
     queue was empty (the reset counts as such a cycle). In each of the k cycles since, the port served a read or a
     write, so those reads and the writes that arrived from p - k - 1 on are more than k + M packets, each with a
     first flit of its own. A fresh packet's write reaches the queue one cycle after its first flit left the link,
     and a replay's first flit leaves at least 13 cycles after its read, so none of these flits left before
     p - k - 2. The held pick's replay would have left at p + 15, the least time from a pick to the link (the read
     two cycles after the pick, the request two cycles after the read, eleven cycles through the top); the reads
     among them were picked by p - 3, so their flits are ready by p + 12, or by p + 15 after a wait of up to three
     cycles for a bank's fresh writes. Were the link idle at p + 15, all of these flits would have left, one a cycle,
     in the k + 17 cycles from p - k - 2 to p + 14, so k + M + 1 <= k + 17. The mark M = 17 therefore keeps a flit on
     the link for every pick that the queue holds, whatever the share of replays; multi-flit packets only add flits.
     The latencies are those of the RTL, seen in every replay and fresh packet of the top bench's one-flit runs (pick
     to link 15 to 19 cycles). A replay whose bank read waits more than three cycles for its bank's fresh writes is
     not covered: that is the starved bank of the base revision (Replay delay under starvation, below).

#. ``rtb_wheel`` collects the slots armed during a tick in an insertion register together with their target bucket,
   which is fixed at the tick boundary. In the next tick the register is added to that bucket by read, OR and write,
   because the wheel SRAM has no write mask. At each tick the current bucket is read and cleared. A slot times out
   when its bit is set, it is armed, and its arming bucket is the current one; the last two decide alone (Wheel
   timeouts, below). A tick takes four wheel accesses, so it is at least 4 cycles long. The timeout is 2 to 63 ticks.
#. ``rtb_replay_q`` keeps the timed-out slots as the ``tmo`` bitmap. The issue takes a slot with ``tmo`` and ``live``
   and not ``pin`` in rotating order, reads its metadata and sends the request. At the retry limit, compared with >=,
   or while replay is off, it releases the slot and raises a drop event instead, so that slots whose acknowledgments
   are lost free themselves and the ingress never waits for ever. A release of the slot in the same cycle cancels the
   issue. Both this pick and the allocator's move their rotation's start in the cycle of the pick.

Wheel timeouts
~~~~~~~~~~~~~~

The bit read from the wheel never changes a timeout: ``armed`` and the compare of the arming bucket with the current
bucket decide alone. A slot armed in tick c takes the arming bucket c + T modulo 64, where T (2 to 63) is the timeout
taken at the boundary that began tick c. The insertion register adds the slot's bit to that bucket in tick c + 1, by a
write that ends before tick c + 2 reads its current bucket, and a bucket loses bits only when it is read as the current
one and cleared, or in the reset sweep. Since T is at least 2, the bucket is not read between the arming and that
write; since T is at most 63, the first tick that reads it afterwards is tick c + T. A slot that is armed and whose
arming bucket is the current one therefore always has its bit in the bucket just read. A new timeout or tick length
acts at a boundary and leaves the bucket of an armed slot as it is; a tx reset clears ``armed`` and sweeps every
bucket, and an rx reset touches neither. The bits that the compare turns away are stale: an acknowledged slot keeps
its bit in its arming bucket until that bucket is read, and meanwhile it can be allocated and armed again for another
bucket. A slot that times out leaves no stale bit, since its bucket is cleared in the same tick.

Two sets of runs show it. The top's mutants check, run as
``signoff run signoff/calne_rtb.toml --only lock,design,bench,coverage,mutants`` on the work tree of commit
``7d43aa1``, leaves ``u_tracker.u_wheel.ram_ce`` stuck at 0 uncaught: the wheel SRAM is never accessed, its read data
keep the all-ones start of the mutant runs, and every bench run passes. The twelve runs of ``calne_rtb_tb`` in
``make test-top`` and the twelve of ``rtb_tracker_tb`` in ``make test-tracker``, built on a copy of that RTL in which
``tmo_set`` leaves out ``rdata_q``, all pass; built on a copy that leaves out the bucket compare instead, six of them
replay a packet before its timeout (top ``timeout`` and ``starve``, tracker ``full``, ``r4``, ``r7`` and ``meta``).

No guard of fewer stored bits than the 6-bit arming bucket lets the wheel's bit decide while stale bits stay in the
wheel. Take T = 63 and ticks long enough (up to 255 cycles) for many slots to be acknowledged, allocated again and
armed again within one tick. Let each slot s of a set be armed in every tick from 1 to a(s), where a(s) is between 1
and 63, with every arming acknowledged except the one in tick a(s). After tick 63, slot s has a bit in every bucket
read from tick 64 to its due tick a(s) + 63. Up to the first due tick at which two choices of the a(s) differ, the
wheel therefore shows the same bits under both, and the state kept at the end of tick 63 must tell apart every choice:
63 values for each slot, chosen independently, which is log2 63 = 5.98 bits a slot, or 6 bits in a field of each
slot's own. This holds for any guard, however it is updated, and with any state shared by all slots; a change of
timeout only adds cases. The arming bucket is such a field, and with it the wheel's bit adds nothing.

Without stale bits ``armed`` alone would guard the wheel's bit, but both ways to remove them cost more than they save.
A release that clears the slot's bit needs the arming bucket to find it (the same 6 bits) and a wheel write for each
release, up to four a cycle on a port that makes one access a cycle. A released slot that waits for its bucket to be
read before its reuse stays held for up to 63 ticks of up to 255 cycles after its acknowledgment, which 220 slots
cannot cover at a packet a cycle.

The wheel stays: the statement of work names a 64 x 256 SRAM timeout wheel of slot bitmaps among the tracker's
contents, the RTL is frozen (RTL freeze, below), and taking the wheel out, although it changes no timeout, is a design
change with its own models, benches and sign-off runs.

Known weakness: the wheel SRAM, the insertion and flush registers (220 bits each), the read register (220 bits) and
the wheel's control cost area and power and decide no timeout, although every cell is meant to serve the function. A
fault of the wheel can only take timeouts away: a bit lost from its bucket leaves its armed slot without a timeout,
and if the slot's acknowledgment is also lost the slot is never freed. A fault that sets wheel bits shows at no port,
so the mutants check cannot catch it (``ram_ce`` stuck at 0 above). Design review case S7 lists the finding.

Replay delay under starvation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO rule is that no replay read waits more than nine bank cycles. It is judged where the read waits, by the ECO
bank's goal on its own bench (``rtb_bank_tb +test=starve``: longest wait 7 cycles). The top's ports do not show a
read, so the top bench's ``starve`` run measures what the rule gives at the link, and the ECO top's goal bounds that.

The run's starved link delay phase sends one-flit packets in every cycle, all to bank 0, whose other slots are held,
with no random loss of acknowledgments. One copy at a time loses its first acknowledgment, at least two ticks after the
last, so at most one replay is in progress. For a copy whose last flit leaves in cycle c, let its delay be the cycle of
its replay's first flit less c + T x tick, with a timeout of T = 2 ticks of 64 cycles. Each lost copy leaves at a phase
of the tick, c modulo 64, at which a copy of the calm phase (the same settings and no other traffic) also left, and
the figure ``max_replay_link_delay`` is the largest delay less the calm delay at the same phase. The tick keeps its
length of 64 cycles from the run's first boundary on, so equal phases of c are equal phases of the wheel's tick.

The stages from c to the replay's first flit, and what the starved traffic changes in each:

#. Arming and timeout. The tracker arms the slot two cycles after c, and the timeout falls four cycles after the
   start of the tick T ticks after the arming tick. The time from c depends only on the phase of c in the tick, which
   the comparison at equal phases removes.
#. Tracker. The replay queue, the rotating pick, the metadata read and the request's registers to the top. The
   metadata writes of the fresh packets queue behind the read (metadata write queue, Tracker above), no other timeout
   is pending, and all eight replay credits are free: the calm number of cycles.
#. Reservation. The replay buffer and the descriptors are empty. The slot's flit was pushed at least 77 cycles
   before the request arrives ((T - 1) x 64 cycles and 13 more, Write queue hazard below), while with one replay in
   progress at most one read refuses a write, so the write queue holds at most the flit of the last cycle and one
   refused write: the write hazard does not hold the request. The calm number of cycles.
#. Read issue. One descriptor, and bank 0 has all four credits: issued in the cycle after the reservation, as in the
   calm phase.
#. Bank read. In the calm phase no write reaches bank 0 and the read is granted as it arrives. In the starved phase a
   write reaches bank 0 in every cycle, and the read waits for its grant: at most 9 cycles by the ECO rule (7 by the
   ECO's ready rule, Bank above). In the base revision a fresh write always wins, and the read waits until a cycle
   without a write, which under this traffic comes only when the ingress stalls.
#. Response. The SRAM read, the syndrome decode, the response queue, ``rs_avail`` and the pull, with no other bank
   responding: the calm number of cycles.
#. Replay buffer. A one-flit replay is complete when its response arrives.
#. Egress. A complete replay goes first at a packet boundary. The fresh packets are one flit long, so every cycle is
   a boundary, and ``out_ready`` is always high: no wait, as on the idle link of the calm phase.

Only the bank read can take longer than in the calm phase, so the figure is at most the read's longest wait for its
grant: 9 cycles in the ECO revision. That is the ECO top's goal (``signoff/calne_rtb_eco.toml``). The base revision
has no bound. For packets of up to four flits, which this phase does not send, a replay needs up to four reads of one
bank, issued one a cycle and granted in order, and a complete replay may wait for a fresh packet's last three flits
at the egress.

``make test-top`` and ``make test-top-eco`` at commit ``d9c2a05``: the six measured replays of the ECO revision are
7, 5, 7, 7, 7 and 3 cycles beyond the calm delay at their phase (figure 7), those of the base revision 158, 21, 5, 0,
37 and 20 (figure 158). The earlier figure ``max_replay_wait`` took the largest delay of the starved phase with 5% of
acknowledgments lost, less the largest calm delay, and so also held the tick's phase and the waits of replays that
timed out together (24 in the ECO revision, 351 in the base; ``runs/eco.rst``).

Bad inputs, on copies of the bench at commit ``d602ed4`` with ``+test=starve`` on the base revision: a copy that
spaces the lost copies eight ticks apart fails with "3 of 6 measured replays seen" (measured replays missing). A copy
that takes the phase modulo 32 instead of 64 passes: its calm copies fall on distinct phases, so the check that two
calm replays at one phase have one delay does not fire, and it prints one delay of -9 cycles and a figure of 90. The
bench does not fail a measured delay below the calm delay at its phase, which the derivation rules out; that is a
listed weakness of the run, not changed after the release.

Write queue hazard
~~~~~~~~~~~~~~~~~~

A replay request is not reserved while a write of its slot is still in the write queue (Pipeline, Top). For a
request to meet a queued write, the slot's last flit must stay in the queue until the request arrives. Let the flit
be pushed in cycle u. It is on the link in cycle u + 1, the tracker arms the slot in cycle u + 3, and with the
shortest timeout and tick (2 ticks of 4 cycles) the firing tick begins at the earliest in cycle u + 8 and the timeout
falls in cycle u + 12. The tracker's replay queue, pick, metadata read and the registers to the top take 5 cycles
more: the request arrives at the top in cycle u + 17 at the earliest, and compares its slot with the queue's copy
registered a cycle late. The flit must therefore stay in the queue for 16 cycles or more.

In the base revision ``wr_ready`` is high outside reset, so every flit leaves the queue in the cycle after its push
(a stay of 1 cycle), and the case cannot arise. In the ECO revision a flit's stay is the number of flits ahead of it
plus the cycles in which a refused write keeps the oldest flit. Each read refuses once, a bank holds at most four
reads, a refusal delays the queue only while the oldest flit belongs to the refusing bank, and the egress sends each
complete replay before the next fresh packet, so the fresh flits that fill the queue stop while the replays of the
refused reads leave. This keeps the stay short, but it is not a bound below 16 cycles: the bound of 26 flits (Pipeline,
Top) covers all traffic, and whether any traffic reaches a stay of 16 cycles is not shown.

Counted exactly: let the flit be pushed in cycle u and leave in cycle q, and let s be the last cycle up to u that
began with the queue empty. From s + 1 to q the queue is never empty, so each of those cycles either pops the oldest
flit or keeps it by a refusal, and the pops are the flits pushed from s to u. The stay q - u is then 1 plus the
refusals from s + 1 to q less the cycles from s to u without a push. A cycle whose link carries a replayed flit has no
push, and each refusal comes from its own read, so the stay is at most 1 plus the number of refusals in that stretch
whose read's flit the egress takes after cycle u. Those reads are bounded only by the bank credits (four a bank, each
back at the response's pull) and the reservation ring; no bound below 16 follows from these counts alone.

Proof runs (``make formal-write-queue``, ``checks/formal/``). The harness holds the top of either revision in
functional mode, with the tracker replaced by an empty cell, so that its outputs are free in every cycle within its
credits (``REPLAY_REQ_DEPTH`` replay requests, four in the runs below and eight since the link-rate repair, and eight
offers beyond the takes, ``rtb_replay_q`` and ``rtb_alloc``), the SRAMs' read
data free, and the kit's clock gates rewritten as flop enables, which is exact for a gate that latches its enable
while the clock is low (``checks/formal/icg_enable.py``). One pushed flit, chosen freely, is watched until it leaves,
and the assertion fails when it has stayed more than the bound. On the RTL of commit ``4f1345b``:

- base revision, bound 1: proved by abc pdr (``formal-write-queue-base``, 38 s with the model's build), so no flit
  of the base revision stays longer than 1 cycle for any traffic;
- ECO revision, bound 9: a trace at step 36 (``formal-write-queue-low-bound``, 36 s), a stay of 10 cycles from reset,
  which shows that the check fails on a bound that the design exceeds;
- on the RTL of commit ``62cb517`` (eight replay credits) the same two runs were made again: the base revision's bound
  of 1 proved by abc pdr, and the ECO revision's bound of 9 failing at step 36;
- ECO revision, bound 17, which ruled out the case while the request arrived in cycle u + 19 at the earliest (two
  cycles later than now, before the metadata read was shortened): not decided.
  abc pdr with the hazard compare cut ran 1 h 55 min (to frame 20), abc pdr with localization abstraction on the full
  model 1 h 54 min (to frame 30), both stopped undecided. On a copy of the harness with invariants added, run here
  and not kept, k-induction proved them (each bank's four read credits conserved over the issue register, the
  bank's input register, read queue, read pipeline and the pull counters; the request, offer, descriptor and ring
  counts; the queue's pointers; the occupancy at most 1 plus the refusals not yet matched by replayed flits), but
  they did not close the proof: abc pdr with them assumed stopped undecided after 28 minutes, and k-induction to
  depth 20 with them assumed fails from an unreachable state with 24 flits queued. Further invariants of the replay
  path, proved the same way (each pending read and capture stage names a valid descriptor of its bank, a replay
  that the egress has opened has all its flits pulled, and each refusal still in the two ready registers belongs to
  a read still in its bank), left k-induction to depth 20 failing from an unreachable state with 15 flits queued.
  A proved bound on the queue's occupancy, near the 9 flits seen, is the missing step. ``make formal-write-queue``
  therefore fails.

Further proof runs of the ECO revision with bound 17, on the RTL of commit ``0ea8a8c`` (run here, outputs not kept),
all stopped undecided:

- the harness as ``formal-write-queue-eco`` builds it, with the reservation's two hazard flags (``hazard`` and
  ``arrival_hazard`` of ``rtb_replay``) cut to free inputs, which only adds behaviours, so that a proof would hold for
  the design, and ABC's signal correspondence (``scorr``) first: 2,140 registers, about 650 after simplification.
  abc pdr ran 4 h, its time limit (to frame 25), abc dprove 1 h 50 min, and rIC3 1.5.1 (an IC3 model checker,
  tools/README.rst) 35 minutes to 1 h 30 min in each of six settings (its defaults, internal signals, dynamic
  generalization, counterexamples to propagation, two other random seeds), to frame 19 at most. Bounds of 20 and 24
  cycles were not decided in 45 minutes to 1 hour either, by abc pdr or by rIC3;
- the same harness with the invariants of the copy above that were proved assumed: abc pdr with six seeds (1 h 20 min
  to 1 h 45 min, frames 11 to 18) and rIC3's IC3 with four seeds (1 h 20 min to 2 h, frames 14 to 22); rIC3's
  k-induction with simple paths reached depth 56 in 2 h 25 min, its induction step failing at every depth;
- bounded model checking of the cut harness by rIC3 (with the kissat solver): no stay above 17 cycles in any run of
  up to 52 steps from the harness's start, 7 of them in reset, in 2 h 35 min. The 15-cycle stimulus below needs 56
  steps, so this bound does not reach the traffic that comes nearest the case.

A stay above 17 cycles, if there is one, needs a longer build-up than these bounded runs cover, and none of the
proof engines tried here found, within these runs, an invariant that bounds the queue's occupancy. Since the request
arrives in cycle u + 17 at the earliest, the bound that rules the case out is 15 cycles, which ``make
formal-write-queue-eco`` now asks for; it was not run on these sources. The stimulus below reaches a stay of 15, so
that bound is proved only if 15 is the longest stay.

Searches with a tracker stand-in on the ECO revision's RTL, beside the proof: ``make probe-stay-search`` (800 random
policies of offers, replay requests, packet lengths and link stalls, 50,000 cycles each) gives a longest stay of 12
cycles with 8 flits queued. ``make probe-stay-anneal`` replays ``tests/cases/write_queue_stay_15.txt``, which an
annealing search over 140-cycle input sequences within the tracker's credits wrote (``make
probe-stay-anneal-search``, seed 22, writes it again byte for byte): a flit stays 15 cycles. In the replay's cycles
(the first after reset is 0), flits enter the ingress in nearly every cycle up to 35, and the queue refuses its
oldest flit in cycles 18 to 21 and 30 to 33 (reads of bank 1) while pushes go on, so that 7 flits are ahead of the
flit pushed in cycle 34. Bank 2 refuses in cycles 35 to 37, the seven leave in 38 to 44 while replayed flits take the
link, bank 2 refuses again in 45 to 48, and the flit leaves in cycle 49: 7 pops, 7 refusals and its own pop. The same
stimulus pinned into a copy of the formal harness, run here and not kept, gives the same stay: a bound of 14 fails
at step 56, and a bound of 15 holds over 100 steps. Twelve more seeds of the same search (30 to 41, 4,000,000
iterations each, half of them scoring the occupancy first; run here on commit ``0834590``, outputs not kept) reached
longest stays of 12 to 15 cycles and at most 9 flits queued. The ECO revision therefore comes within 1 cycle of the
case at the shortest timeout and tick, and whether it reaches it is not decided.

A further method was started and not brought to a result: bounded model checking of the formal harness with the inputs
pinned to the 15-cycle stimulus up to a cut cycle and free after it, so that the solver searches only the extensions of
that build-up. Its first run (cut at the watched flit's push in cycle 34, bound 14, abc bmc3) stopped before solving,
since the pinned tables left undefined bits in the model, and no run with bound 17 was made; no file of it is kept. The
replay of the 15-cycle case on the new build gave the same stay of 15 cycles and 9 flits queued. From the patch and the
trace, without a run that checks it: a read issued in cycle i reaches the bank in i + 2, the queue sees the bank's
refusal 4 cycles after the arrival, four reads of one bank refuse in a row only after three pops to that bank just
before, and one bank's credits come back about 11 to 12 cycles after such a run, so a stay of 16 cycles needs one
flit ahead at the push or one blocking refusal more than the 15-cycle case. Whether traffic reaches that stays
undecided.

``make probe-write-queue`` runs the top bench's twelve runs of each revision with a probe bound into the write queue
and the replay module (``checks/probe/rtb_write_queue_probe.sv``, which reads inside the design and is therefore a
measurement beside the bench). On the bench and RTL of commit ``d9c2a05`` the longest stay of a flit is 1 cycle in
every base run and 5 cycles in the ECO revision (``full`` and ``starve``), the largest occupancy 5 flits, the shortest
gap from the push of a slot's latest flit to a replay request for it 19 cycles (``timeout``, ``full`` and ``starve``),
and no request finds a write of its slot queued. One-off copies of the ECO bench with other starvation traffic for
bank 0 (packets of one to four flits, 10 to 50% of acknowledgments lost, ticks of 64 and of 4 cycles), run here and
not kept, stayed at 12 cycles at most.

The ``starve`` run ends with a phase for this case: packets of one to four flits to all banks, a timeout of 2 ticks of
4 cycles, 20% of acknowledgments lost, and ``out_ready`` always high. The bench keeps, from the ports alone, a lower
bound of the cycle in which each fresh flit leaves the queue: a flit leaves after its push and after every flit pushed
before it, one a cycle, and a cycle with no flit on the link while the next flit of an open fresh packet waited in the
ingress shows a full queue of 26 flits. A copy whose timeout falls, at the latest, before that bound for its last flit
loses its first acknowledgment, and its first replay is counted in ``write_queue_hazards``; every replayed flit is
checked against the data sent. Since the queue is never full in these runs the bound never exceeds a flit's push by
more than one cycle, and the figure is 0 in both revisions: the run does not reach the case, and the bench prints a
note rather than failing. On a copy of the ECO revision's sources with the hazard check removed (the reservation and
the early credit return without the slot compare) all twelve runs of the top bench pass, so no run of the top bench
shows what the check guards. The weakness stays listed (design review S5). A unit bench of the top's steering, write
queue, replay and egress, with stand-ins for the tracker and the banks whose write-ready has long low stretches
(``make test-write-queue-unit``, ``checks/unit/``), reaches the case 1,501 times in its run and fails on such a
copy with replayed flits that differ from the data written (``make test-write-queue-unit-mutant``,
``runs/write_queue_unit.rst``). ``rtb_replay.sv`` is the same in both revisions.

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
twice. The lost acknowledgments' packets time out and are replayed, or dropped at the retry limit or while replay
is off. *Interfaces of calne-rtb*, section Resets, gives
the minimum pulse of each reset.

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

``tx_clk`` enters the top at its north pin. Each level builds its own tree from a ``BUFx12`` root with LVT buffers,
routed on M4 to M6 in the partitions and M4 to M7 at the top, and estimated at M5's 19 ohm/um. Each partition's clock
pin is at the middle of its edge that faces the spine, and the top's tree reaches it as a sink whose insertion delay is
the partition's own (the ``max_clock_tree_path`` arc of its timing view), so that the top's registers and the
partitions' registers are balanced and timing holds flat across the hierarchy. ``rx_clk`` enters at the east edge
through the channel between ``u_bank2`` and ``u_bank3`` and drives only the tracker's rx side. In mode ``shift`` the
same trees carry the 200 MHz scan clock; every clock gate passes it, since its test enable is ``scan_en``.

Clock gates sit behind the ``rtb_icg`` wrapper: in each bank one per lane for writes and one for reads, one for each
response queue entry, one for the response output and one for the encoded write data; at the top, the write queue
entries, the replay buffer and the egress. The tree builder gives each gate a subtree of its own and balances the gated
subtrees against the free tree. Scan chains visit the flops of one gate at a time, so that a link joins two subtrees
only once for each gate: ordered by place alone, 1,078 of the bank's links had less than the hold margin before repair,
and all but one of them joined two gates' flops.

Each SRAM is clocked ahead of the registers that drive its inputs by a branch of its own: one buffer, or two in series,
fed from the tree net whose arrival comes nearest the target. The lead follows from hold at an SRAM input at FF. The
register's clock-to-Q (``SDFHx1``, 31.6 ps with the 0.95 early derate) and the lead must cover the SRAM's 50 ps hold,
the 10 ps hold uncertainty, the flow's 10 ps hold margin and the derates on the two clock paths below their common point
(about 6 ps), so the lead is 44 ps at FF. The tree's delays at FF are 0.57 of those at SS, so the lead is set at SS to
80 ps. The SRAM's input setup gives up the 80 ps from about 760, and its read path gains them.

A partition's inputs come from the top's registers. Their least delay is that launch. A register next to the partition
gives at least 20 ps: its clock-to-Q at FF (31.6 ps with the derate) less 11.6 ps for the top's register spread and its
balance to the partition at FF; the scan inputs keep these 20 ps. The functional inputs come from the steering and port
registers through the top's wires and repeaters. In the flat design of release 1.2 (``make port-launch``,
``runs/clock_hold.rst``) the earliest of them reaches a bank's pin 45.5 ps after the mean arrival of that bank's
registers at FF, 42.5 ps after the register that the bank's budget counts from (the write data of ``u_bank2``), and the
tracker's 50.0 ps (50.9 ps from its reference register); the partitions' constraints state 40 ps for the bank's and
45 ps for the tracker's. The tracker's acknowledgment inputs come from the top's ports through the top's port and hold
buffers and reach its pins at least 103.9 ps after the mean arrival of its ``rx_clk`` registers, most of it those hold
buffers; they keep 0, since with 40 ps the top padded them on its estimated wires instead of the tracker and flat
timing missed setup behind them by 42.5 ps at SS (``runs/area_power.rst``). The earlier figures (31.2 and 31.3 ps read
in the release build of commit ``9d32c57``, 30 ps in the constraints from commit ``cb95e46``) are superseded. The bank's ``wr_valid`` also opens the clock gate of its
write input registers, so the top takes 55% of the period for it rather than 75% (below, RTL freeze).

The target is a skew of at most 40 ps at SS among each level's own registers, counted from each register's latency
midway between early and late, with the SRAMs' lead stated apart (``make measure-LEVEL``).

=============================== =================== ======================================================
Figure                          Planned             Measured
=============================== =================== ======================================================
Bank insertion, SS / FF         about 240 / 135 ps  237.9 / 133.1 ps mean
Bank skew among registers, SS   at most 40 ps       24.8 ps (22.5 ps at FF)
Bank SRAM lead, SS / FF         80 / 44 ps          54.0 to 101.4 / 31.3 to 60.8 ps
Tracker insertion, SS / FF      about 210 / 120 ps  207.0 / 116.8 ps mean, ``rx_clk`` 82.9 / 48.0 ps
Tracker skew, SS                at most 40 ps       7.6 ps (``rx_clk`` 2.5 ps)
Tracker SRAM lead, SS / FF      80 / 44 ps          82.1 to 96.2 / 55.9 to 59.4 ps
Top insertion, SS / FF          partitions' own     406.4 / 235.3 ps mean
                                plus their pins
Top skew among registers, SS    at most 40 ps       29.7 ps (17.7 ps at FF)
=============================== =================== ======================================================

The figures are from ``make measure-rtb_bank measure-rtb_tracker measure-calne_rtb`` on the build of release 1.1
(commit ``5ec0a14``, ``runs/*_measure.txt``; the top's clock pins of the partitions at 192.9 to 226.9 ps at SS). The
bank's SRAM lead spreads from 54 to 101 ps, because the tree offers only a few arrival points near each SRAM and the
branch is chosen on placement wires.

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
next to it and every output is registered there. The SRAM's clock lead (see the clock plan) covers the hold of its
inputs, so they need no hold buffers (1 in the bank, 0 in the tracker, against 178 and 617 with the SRAMs clocked
beside their input registers' leaf).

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
- the base top's write queue grows from 4 to 26 flits (``WRITE_DEPTH`` in ``calne_rtb``), and its pointers wrap
  after the last entry (``rtb_write_queue``). Reason: design review case S5. The ECO revision's ready rule refuses a
  write for each queued read, and with 4 flits the top bench's starvation run on the ECO revision filled the queue and
  idled the link while fresh flits waited. The depth is derived under Pipeline, Top. With it, ``rtb_replay``
  compares a request's slot with the write queue once, when the request arrives, and keeps the matches against the
  queue's valid bits, and the write queue selects its head by a one-hot copy of its pointer, since the slot compares
  of 26 entries in the reservation missed placed timing by 134 ps. The top's synthesized cells rise from 27,145 to
  44,697 and its registers from 12,490 to 24,405 (``make synth-calne_rtb``), within the ceiling of 54,000 cells.
- the bank's write input registers (``write_row_q``, ``write_data_q``, ``write_inject_q``, 522 bits) take their
  clock through a clock gate that ``wr_valid`` opens (``u_write_input_gate`` in ``rtb_bank``), and the top takes 55%
  of the period for ``wr_valid`` so that its enable meets the gate. Reason: sign-off's power report of the bank on its
  workload (``signoff run signoff/rtb_bank.toml --only power`` on the release 1.2 layout, ``runs/area_power.rst``):
  the sequential group, 4.75 mW, is the largest besides the SRAMs, and ``write_data_q`` took 1.26 mW of it while
  loading in every cycle, though only the encode stage reads it, in the cycle after a write. With the gate it takes
  0.87 mW and the bank 72.46 mW against 73.23 mW.
- the tracker's 1,320 timer bucket registers (``bucket`` in ``rtb_meta``) take their clock through a clock gate that
  ``sn_valid`` opens, since a slot is armed only in such a cycle; each register keeps its slot's arm enable. Reason:
  the tracker's power report on its workload (same run, ``runs/area_power.rst``): the sequential group, 8.60 mW, is
  the largest besides the SRAMs, and the bucket registers took 1.61 mW of it while holding in most cycles. With the
  gate they take 0.53 mW and the tracker 26.34 mW against 27.89 mW.
- the replay issue (``rtb_replay_q``) picks timed-out slots whether or not replay is enabled, and drops each slot it
  picks while ``replay_en`` is 0, as at the retry limit. Reason: a failing test (``calne_rtb_tb +test=cfglock`` and
  ``+test=cfglock1``, ``runs/repair_replay_en.rst``): with ``replay_en`` 0 and acknowledgments lost, every slot
  filled with a timed-out packet, the ingress waited for a slot, and the configuration packet behind the data that
  would turn replay on was never decoded.
- the rotating pick (``rtb_rotate_pick``) moves its start in the cycle of each pick, from the pick's own one-hot
  selects, for both the allocator and the replay issue; before, the start followed the registered offer and issue,
  one pick behind. Reason: failing tests (``rtb_tracker_192_tb`` runs ``alloc_order``, ``replay_order`` and
  ``order_load``, ``runs/repair_rotation.rst``) against *Interfaces of calne-rtb*, ``rtb_tracker``.
- the acknowledgment crossing (``rtb_ack_cdc``) resets its rx-side registers from one register of the synchronized rx
  reset, and writes an entry and advances its write pointer from one register (``in_any``). Reason: a failing test
  (``make test-ack-cdc``, ``runs/repair_ack_reset.rst``): a reset whose edge split ``in_valid`` from ``in_any`` and
  ``rx_request`` advanced the pointer over an unwritten entry, and the tx side read an acknowledgment from before a
  tx reset.
