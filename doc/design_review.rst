Design review
=============

The plan was reviewed against the statement of work before design work began: concrete cases were worked through
it and its budgets recomputed. Each fault below is given with its failing case. A second review of the plan found the
cases S1 to S6; the review of the first full pass added S7 to S10, and the review of release 1.1 S11 and S12, and a
check of the laid-out design against the interface specification and the statement of work S13 to S18. No
requirement was eased.

Runs of ``rtb_tracker_tb``, ``rtb_bank_tb`` and ``calne_rtb_tb`` are testbench runs selected by ``+test``. The runs of
``make model`` are the protocol models described in the specification.

First review, serious faults
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - All slots live and only 4-flit replays ready. One 4-flit replay buffer and a read latency of about 6 cycles carry
       4 flits in 10 cycles (40%), and 1-flit replays 14%.
     - serious
     - Replay buffer of at least 4 + L_rd flits, space reserved by credit at read issue, several replays in flight,
       reads preferring banks that are not being written.
     - ``calne_rtb_tb +test=workload``, ``calne_rtb_tb +test=replay``
   * - R2
     - 1-flit packets every cycle with a slot queue of two. The registered round trip to the tracker is 4 cycles, so
       two slots serve 2 packets in 4 cycles (50%).
     - serious
     - Slot FIFO in the top with one credit per entry, eight entries.
     - ``calne_rtb_tb +test=oneflit``
   * - R3
     - 1-flit packets every cycle need a metadata write at allocation and an arming write at send, two accesses a cycle
       on one port. Each replay adds a read and a retry-count write, and the tick compare needs all 256 arming buckets
       at once.
     - serious
     - The SRAM holds length, sequence number and destination only (one write per fresh packet, one read per replay).
       Retry count, arming bucket and ``armed`` are per-slot registers.
     - ``rtb_tracker_tb +test=meta``, ``calne_rtb_tb +test=oneflit``, cell count in the first synthesis record
   * - R4
     - Slot 9 is armed into bucket 30, acknowledged at tick 12 and reallocated, and its new packet is still queued at
       tick 30. Bucket 30 fires on the live slot, which is replayed before it was sent, with the old packet's rows.
     - serious
     - ``armed`` is set by ``sn`` only for a live slot of the same generation. A slot times out only where its bit,
       ``armed`` and an arming bucket equal to the current one all hold.
     - ``rtb_tracker_tb +test=r4``, ``make model`` run ``pipeline_two_slots``
   * - R5
     - Slot 7 times out and waits in the replay queue. Its acknowledgment releases it, packet B reuses it, and the queue
       replays slot 7 with B's header and A's rows, or drops B at A's retry count.
     - serious
     - Timed-out slots are the ``tmo`` bitmap, cleared by the release in the cycle that clears ``live``. The issue
       takes ``tmo`` and ``live`` and not ``pin``, and sets ``pin``. A release wins over an issue or a timeout of the
       same slot in the same cycle.
     - ``rtb_tracker_tb +test=r5``, ``make model`` runs ``messages`` and ``pipeline_two_slots``
   * - R6
     - The timeout is lowered from 20 to 10 in mid-traffic. The insertion register for slot 17 is written over a bucket
       that holds slot 9, so slot 9 never times out and leaks if its acknowledgment was lost.
     - serious
     - Insertions are added to their bucket by read, OR and write. A tick is at least 4 cycles. The timeout is 2 to 63
       ticks.
     - ``rtb_tracker_tb +test=r6``, ``calne_rtb_tb +test=timeout``
   * - R7
     - A times out and copy A' is sent. A's acknowledgment releases the slot, B is sent and acknowledged, and C gets
       A's 1-bit generation. The acknowledgment of A' then releases C.
     - serious
     - 2-bit generation, rotating allocation, and the ordering bound of the interface (an acknowledgment arrives
       before its slot is allocated three more times). After a tx reset alone no earlier acknowledgment is delivered.
     - ``rtb_tracker_tb +test=r7``, ``make model`` runs ``messages`` and ``messages_no_bound``
   * - R8
     - ``wr_ready`` is registered in the bank and seen a cycle later by the top, whose write register is a further
       cycle away. When an aged read wins, writes in flight are lost or need a skid buffer of over 1,000 flops. An age
       kept at the queue head lets the second read of a 4-read replay wait 16 cycles.
     - serious
     - ``wr_ready`` has a fixed lead of 5 cycles. The ECO drops it when the oldest read reaches age 3. Age is counted
       per read from its arrival, the queue holds at most 4 reads, and the top's write queue absorbs a refused cycle.
     - ``rtb_bank_tb +test=lead``, ``rtb_bank_tb +test=starve`` (base, over 9 cycles), planned: the ECO revision's
       bank testbench with a maximum wait of 9 cycles
   * - R9
     - Per-bank write queues (4,168 flops), response registers in the top (2,060) and the rest put the top near
       16,000 cells against 11,000.
     - serious
     - One write register and flit bus common to all banks. The replay buffer captures the responses directly.
     - Cell count per level in the first synthesis record
   * - R10
     - The two tracker SRAMs stack to 88.8 um on an 87 um edge, and the spine leaves 14 um channels against a limit of
       12 um.
     - serious
     - Tracker 92 x 83 um, die 274 x 308 um, channels 12 um, bank 77 x 146 um with a 12 um macro channel.
     - ``make check-floorplan-rtb_bank`` in CI and ``make check-floorplan-calne_rtb`` (outlines, channel widths,
       utilization); the tracker was laid out at 108 x 108 um, since its cells and SRAMs need 98% of 92 x 83 um
       (``runs/calne_rtb_route.rst``)
   * - R11
     - About 2,680 nets (writes to the south banks, fresh flits, responses of the north banks) cross the tracker's
       band, where about 2,100 vertical tracks remain (128%).
     - serious
     - One flit bus serves the fresh path and every bank write. The north banks' responses merge before the band.
       About 1,150 nets cross. The layout found the count short by one bus: the write data reach the other half's
       banks from the write queue, not from the flit bus, and 1,531 nets cross. The units are placed by the data
       flow on the two sides of the band, the merges stay modules of their own, and each crossing net has a
       repeater at each edge of the tracker.
     - The placement stage's count of crossing nets and the global route of ``calne_rtb``
       (``runs/calne_rtb_route.rst``, section "Crossings of the tracker's band")

First review, minor faults
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 43 8 30 19

   * - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - An rx reset of one cycle, in which the read side restarts before the cleared write pointer crosses.
     - minor
     - Each side's reset is stretched until the other has seen it. The minimum pulses are given in *Interfaces of
       calne-rtb*, section Resets.
     - ``rtb_tracker_tb +test=rxreset``, ``calne_rtb_tb +test=rxreset``
   * - Ready outputs still 1 in the first cycle of a synchronized reset.
     - minor
     - Every ready is gated by the synchronized reset.
     - ``rtb_tracker_tb +test=txreset``, ``rtb_bank_tb +test=reset``, ``calne_rtb_tb +test=txreset``
   * - The retry limit is lowered below a slot's count and the slot is never dropped.
     - minor
     - The count is compared with >=.
     - ``rtb_tracker_tb +test=retry``, ``calne_rtb_tb +test=retry``
   * - An acknowledgment of slot 200 when ``SLOTS`` is 192.
     - minor
     - The range is checked first and the acknowledgment is counted as stale.
     - ``rtb_tracker_192_tb +test=range``
   * - An acknowledgment in the cycle in which ``rpd`` clears ``pin``.
     - minor
     - A slot is released in any cycle with ``rel_pend`` set and ``pin`` clear.
     - ``rtb_tracker_tb +test=races``
   * - An acknowledgment and a drop at the retry limit of one slot in one cycle.
     - minor
     - The acknowledgment wins and no drop event is raised.
     - ``rtb_tracker_tb +test=retry``
   * - One event slot field for several events in one cycle.
     - minor
     - Each event class has its own outputs.
     - ``calne_rtb_tb +test=ecc``, ``calne_rtb_tb +test=backpressure``
   * - The ECC injection setting changes while writes are on their way to the banks.
     - minor
     - The injection code travels with each write (``wr_inj``).
     - ``rtb_bank_tb +test=ecc``, ``calne_rtb_tb +test=ecc``
   * - A timeout of one tick fires before the insertion reaches its bucket.
     - minor
     - None needed, because the timeout field takes values below 2 as 2.
     - The interface specification, configuration fields
   * - The kit's SRAM model ORs old and new data on a write.
     - minor
     - The project's SRAM models write plainly.
     - ``rtb_bank_tb +test=conflict``
   * - Partition budgets taken from the clock pin instead of the port registers.
     - minor
     - Budgets are measured from the mean clock arrival at the port registers.
     - The sign-off runs of ``rtb_bank`` and ``rtb_tracker`` (checks sdc, slack and clocks), ``runs/signoff.rst``
   * - The clock-path derate was left out of the budget.
     - minor
     - About 675 ps remain for logic and wire, not 700.
     - Placed timing at SS of every level, ``runs/placement.rst`` and ``runs/calne_rtb_route.rst``
   * - ``ack_*`` registered in the tracker, about 90 um from the pins.
     - minor
     - None needed, because the wire fits in the 500 ps budget.
     - The top's sign-off runs (checks sdc and slack; ``ack_ready`` needed a BUFx4 port buffer) and flat timing across
       the tracker (``runs/flat_timing.rst``), which passes once the top's hold buffers on these inputs are trimmed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - S1
     - The top issues one read a cycle, but a bank grants a read only in a cycle without a write. A read to bank 0
       delayed by a write and a later read to bank 1 are granted in the same cycle, and their fixed-latency responses
       meet in the merge.
     - serious
     - Each bank keeps its responses in its own queue and signals ``rs_avail``. The top pulls with ``rs_pull`` from
       one bank a cycle, so responses never meet.
     - ``rtb_bank_tb +test=order``, ``rtb_bank_tb +test=credits``, ``calne_rtb_tb +test=replay``; assertion
       ``response_collision`` in ``calne_rtb`` (one bank's response a cycle) in every top bench run
   * - S2
     - ``rd_ready`` as "request queue not full" is registered and seen a cycle late. The top issues to a bank whose
       queue filled in the meantime, and the read is lost.
     - serious
     - Per-bank credits of 4, counted by the top from ``rd_valid`` to ``rs_pull``.
     - ``rtb_bank_tb +test=credits``; assertion ``read_queue_overflow`` in ``rtb_bank_read_queue`` in every bank and
       top bench run
   * - S3
     - 1-flit packets every cycle write the metadata SRAM in every cycle. If writes win, replays never read their
       metadata and timed-out packets are never sent.
     - serious
     - Metadata writes are queued and replay reads win; a replay is picked only while at most four writes are queued
       (nine of twelve since S17, 17 of 20 since S18), and at most twelve replays are read and not yet sent (24 since S17). The protocol
       model then found a write starved until its own packet timed out, so a replay read also takes the data of the
       youngest queued write to its slot.
     - ``rtb_tracker_tb +test=meta``, ``calne_rtb_tb +test=oneflit``, ``make model`` run ``pipeline_no_forwarding``,
       assertion ``write_queue_overflow`` in ``rtb_meta``,
       planned: a tracker testbench run of the case in ``tests/cases/pipeline_metadata_write_starved.txt``
   * - S4
     - ``rx_rst_n`` alone clears the FIFO's write pointer while the read side still runs. The read side sees the
       pointers differ and reads an old entry, so an acknowledgment is delivered twice.
     - serious
     - The write side holds its pointer until the read side is in reset, then both clear.
     - ``rtb_tracker_tb +test=rxreset``, ``calne_rtb_tb +test=rxreset``
   * - S5
     - With two reads queued, the ECO's ready rule lets the second read wait longer than nine cycles. The top's write
       queue must also absorb the writes that the ECO refuses. With the write queue of 4 flits, the ECO revision's
       starvation run fills the queue, and the link idles while fresh flits wait at the ingress.
     - serious
     - The ECO drops ``wr_ready`` once for each queued read, at age 3, so each read is granted by age 7. The base top's
       write queue grows from 4 to 26 flits, a change after the RTL freeze: one flit for the write of the last cycle,
       one for each read whose replayed flit is not yet taken, of which the replay reservation ring holds at most 24,
       and one because a full queue stops a push even in a cycle with a pop. Synthesized top cells 27,145 before,
       44,697 after (``make synth-calne_rtb``). The deeper queue's slot compares first missed placed timing by
       134 ps in the replay's reservation; a request's slot is now compared once, when it arrives, and its match
       is kept against the queue's valid bits. Weakness: no run of the top bench reaches a replay whose slot still
       has a write queued, so the top bench exercises neither the old nor the new hazard logic. The ``starve`` run's
       last phase aims at the case (shortest timeout and tick, copies lost whose timeout falls while their last flit
       is surely queued, ``write_queue_hazards``), and reaches none in either revision: the case needs a stay of 16 cycles in
       the queue, the base revision's flits stay 1 cycle, and the ECO revision's at most 5 in the twelve runs
       (``make probe-write-queue``). A copy of the ECO sources without the hazard compare passes all twelve runs
       (specification, Write queue hazard). A proof on the RTL with the tracker free within its credits shows the
       base revision's stay at most 1 cycle for any traffic; in the ECO revision an annealing search with a tracker
       stand-in reaches a stay of 15 cycles. A bound of 17 was not decided by abc pdr, abc dprove or rIC3 while the
       replay request took two cycles longer; since S18 the bound that rules the case out is 15, and it was not run.

       A unit bench of the top's steering, write queue, replay and egress (``checks/unit/``, ``make
       test-write-queue-unit``) replaces the tracker and the banks with stand-ins whose write-ready has long low
       stretches, so a slot's flits stay queued while its replay request arrives. On commit ``2953108`` it reaches
       1,501 such requests in 100,000 cycles and every replayed flit matches the data written. On the copy without
       the hazard compare (``make test-write-queue-unit-mutant``) it fails at cycle 67, with 7,942 replayed flits
       that differ from the data written (runs/write_queue_unit.rst). The compare is therefore shown to work when
       the case arises; whether the full top reaches the case stays open.
     - ``rtb_bank_tb +test=starve`` on the ECO revision (longest read wait 7 cycles, limit 9; 401 in the base
       revision), ``make test-write-queue-unit`` and ``make test-write-queue-unit-mutant`` (commit ``2953108``),
       ``make probe-write-queue`` (commit ``2cf5607``), ``make formal-write-queue`` (base proved; ECO
       bound 9 gives a trace at step 36; ECO bound 17 undecided, bound 15 not run), ``make probe-stay-search`` (longest stay 12),
       ``make probe-stay-anneal`` (15), ``calne_rtb_tb +test=starve`` on both revisions (``make test-top``, ``make test-top-eco``, work tree
       on commit 7d43aa1 with this change): it fails
       on a link idle cycle after a cycle in which a data flit waited in the ingress, passes on both revisions with 3
       idle cycles, all before the starved phase's first flit, and fails in 5 cycles on the ECO revision with a queue
       of 4 flits. Replay wait inferred from the link 24 cycles (ECO), 351 (base); 994 link flits per 1000 cycles in
       the starved phase and 1000 in ``+test=workload`` on both revisions
   * - S6
     - The timeout changes within a tick. Slots armed after the change get an arming bucket from the new timeout, but
       their bits go to the bucket computed from the old one, and they never time out.
     - serious
     - A new timeout takes effect at the next tick boundary, and the insertion register stores its target bucket,
       which every insertion in the tick takes as its arming bucket.
     - ``rtb_tracker_tb +test=r6``, ``calne_rtb_tb +test=timeout``, ``make model`` run
       ``pipeline_timeout_in_tick``
   * - S7
     - The wheel's bit never changes a timeout. A slot that is armed with an arming bucket equal to the current one
       always has its bit in the bucket just read, so the compare alone decides, and the top's mutants check leaves
       ``u_tracker.u_wheel.ram_ce`` stuck at 0 uncaught. While stale bits stay in the wheel, no guard of fewer than 6
       bits a slot lets the bit decide.
     - minor
     - None in this revision: the statement of work names the wheel SRAM and the RTL is frozen. Known weakness: the
       wheel costs area and power, and a fault of the wheel can only take timeouts away (specification, Wheel
       timeouts).
     - The argument in the specification, section Wheel timeouts; ``rtb_tracker_tb +test=r4`` for the compare;
       ``make model`` run ``pipeline_two_slots`` (invariant: an armed slot has its bit on the way to its bucket); the
       top's mutants check, ``ram_ce`` stuck at 0 listed as a survivor (``runs/signoff.rst``)
   * - S8
     - Hold buffers fill the partitions: about 4,500 repair cells in each bank, and 65.0% routed utilization against
       53 to 59%. Scan chains ordered by place cross between interleaved clock gates' subtrees (1,896 buffers on scan
       links in a bank), the SRAMs hang on their input registers' leaf with no planned lead (617 buffers on the
       tracker's SRAM inputs), the partitions' inputs assume a least delay of 0, and the repair on global routes pads
       to the full margin (547 buffers in a bank for 0.3 ps once extracted).
     - serious
     - Chains ordered by clock gate, SRAM clock branches with a lead of 80 ps at SS, the top's launch of 20 ps as the
       partitions' least input delay, hold repaired on global routes only where it fails. The inputs keep about 400
       buffers in a bank, 387 of them on the write data, whose registers hang on the tree's deepest ungated leaves,
       about 30 ps after the budget's reference register at FF. Moving them to early branches of their own cleared
       those inputs but moved the misses to the next stage and the outputs, and took more buffers; not kept. The
       functional inputs now take the top's real launch, 30 ps (355 buffers in a bank); the class stays open.
       After release 1.2 the budgets follow ``make port-launch`` (40 ps for the bank, 45 ps for the tracker; its
       acknowledgments keep 0, since at 40 ps the top padded them instead and flat setup failed): the tracker keeps
       46 on its acknowledgment inputs and the bank 218, hold at SS, where the least input delay does not grow with
       the corner (``runs/area_power.rst``).
     - ``make measure-rtb_bank measure-rtb_tracker`` (hold buffers by class, routed utilization 58.7% and 58.0% on the
       release 1.1 build);
       ``runs/clock_hold.rst`` (with the experiment and its counts)
   * - S9
     - The measured skew (bank 137.7 ps, top 240 ps at SS) mixed the clock gates' lead, the SRAMs and the partitions'
       pins with the registers, so the tree could not be judged against a target.
     - minor
     - The measure counts each level's own registers, midway between early and late, and states the SRAM lead and the
       partitions' clock pins apart; the target is 40 ps at SS (specification, Clock plan).
     - ``make measure-LEVEL`` (bank 26.5 ps, tracker 7.4 ps, top 25.0 ps at SS on the layouts of
       ``runs/clock_hold.rst``), ``make measure-fault-rtb_bank`` (a register clocked 100 ps late fails it)
   * - S10
     - The top's mutants check leaves five survivors, 25 of 30 against 26.
     - minor
     - Each survivor was traced through all twelve runs: four change no port, and ``replay_sent`` stuck at 1 changes
       only the order and cycle of replays, which the interface leaves free. The top bench now also offers a stale
       acknowledgment in the first rx cycle after every tx reset, which kills none of them. The ECO top's draw
       had a sixth survivor, the replay pick's credit term stuck at 1, which the base top's ``timeout`` run catches;
       the ``backpressure`` run's stopped-link phase now times out twelve packets, more than the replay credits and
       the replay buffer's room hold, and catches it in both revisions (25 of 30 at both tops). Listed as open.
     - ``signoff run signoff/calne_rtb.toml`` and ``signoff/calne_rtb_eco.toml`` mutants check; ``runs/signoff.rst``
       (release 1.1)
   * - S11
     - The ECO top's goal ``bench_max_replay_wait`` (at most 9) failed at 24 cycles in release 1.1. The top bench's
       figure was the largest extra link delay of replays under starvation with 5% of acknowledgments lost, less the
       largest calm delay: it held the phase of the tick in which each copy left and the waits of replays that timed
       out together, and was not a bank-cycle wait, so the failing row said nothing about the ECO rule.
     - serious
     - The ``starve`` run's starved link delay phase loses one first acknowledgment at a time, at a tick phase at
       which a calm copy also left, and prints ``max_replay_link_delay``, the delay beyond the calm delay at the same
       phase. The specification derives its bound stage by stage (Replay delay under starvation): only the bank read
       waits longer than in a calm replay, so at most 9 cycles by the ECO rule, which is the ECO top's goal on the
       renamed figure. The bank's own wait stays the ECO bank's goal.
     - ``make test-top-eco`` (figure 7) and ``make test-top`` (158) at commit ``d9c2a05``; the ECO top's goals check
       in its whole sign-off run (release 1.2, ``runs/signoff.rst``); the old result in ``runs/eco.rst``
   * - S12
     - Since the write queue grew, the top's own 24,403 flops stood in two chains of 12,201 and 12,202 flops, so a
       full scan load took 12,202 shift cycles, twice the longest chain inside a partition (the tracker's 6,078), and
       the integration guide still gave 6,244.
     - minor
     - Chains 0 to 7 start with a run of the top's own flops next to their bank's scan input pins, on the bank's side
       of the tracker's band, ordered by clock gate and place and ending at the flop nearest the pin; chains 10 and
       11 keep the rest. No chain is longer than the tracker's chain 8, and no scan port was added. Hold buffers on
       scan links: 84 at the top, against 83 before; the links of the top's chains total 177,504 um against
       203,258 um.
     - ``make scan-flush-calne_rtb`` and ``make scan-flush-calne_rtb_eco`` (release 1.2); the ``SCAN`` lines of the
       top's stitch log, ``doc/integration.rst`` (Test)
   * - S13
     - With ``replay_en`` 0 and lost acknowledgments every slot filled with a timed-out packet that waited for
       replay; the ingress held the next data packet's first flit for a slot, and the configuration packet behind it,
       which would turn replay on, was never decoded. Only ``tx_rst_n`` recovered, losing every stored packet.
     - serious
     - The replay issue's pick runs whether or not replay is enabled and drops each slot it picks while
       ``replay_en`` is 0, as at the retry limit (``evt_drop``); *Interfaces of calne-rtb* states the rule in the table
       of configuration fields.
     - ``calne_rtb_tb +test=cfglock``, ``+test=cfglock1`` (both fail on the sources before the repair,
       ``runs/repair_replay_en.rst``); ``+test=replay`` checks that every packet is dropped and none replayed while
       replay is off
   * - S14
     - The allocator's and the replay issue's rotations started one pick behind: the start followed the registered
       offer or issue, so a pick in the next cycle searched from the pick before and took a slot just behind it
       (offers 156, 158, 157 where the rotation gives 156, 158, 161).
     - minor
     - The rotating pick moves its start in the cycle of the pick, from the pick's own one-hot selects.
     - ``rtb_tracker_192_tb +test=alloc_order``, ``+test=replay_order``, ``+test=order_load``
       (``runs/repair_rotation.rst``)
   * - S15
     - An rx reset whose fall landed close to an ``rx_clk`` edge could leave ``in_any`` (which advanced the FIFO's
       write pointer) set while ``in_valid`` (which wrote the entry) cleared; the tx side then read an old entry, an
       acknowledgment from before a tx reset, which could release a live packet that was never acknowledged.
     - serious
     - The rx side's registers take the reset from one register of the synchronized reset, and one register,
       ``in_any``, both writes the entry and advances the pointer; ``ack_ready`` alone keeps the direct gating.
     - ``make test-ack-cdc`` (the split forced at the reset's edge; fails on the sources before the repair,
       ``runs/repair_ack_reset.rst``)
   * - S16
     - The utilization checks accepted 53 to 59% against the statement's 56%, and release 1.2's partitions (58.7%
       and 58.0%) passed them.
     - minor
     - ``checks/floorplan.tcl`` and ``checks/measure.tcl`` hold the partitions to 55 to 57%; the bank's core is
       sized anew (52.8% at the scan netlist, a logic strip of 280 sites) and routes at 56.4%.
     - ``make measure-rtb_bank`` (fails at 57.1% on a layout sized at 53.1%), ``make measure-rtb_tracker``
       (``runs/repair_utilization.rst``)
   * - S17
     - A sustained mix of one-flit packets with 40% of the acknowledgments lost (timeout 4 ticks of 64 cycles, a
       packet offered in every cycle) left the link idle in 11 cycles of the worst 1,000, and a backlog of 150
       one-flit replays took 298 cycles. The tracker's four replay credits went round a loop of eight cycles, so a
       replay started at most every second cycle; the top's eight descriptors, each held about ten cycles by a
       one-flit replay, and the limit of twelve replays read and not sent, over a loop of about twenty cycles, capped
       it too. With one-flit packets the metadata SRAM's port serves every flit on the link, and a read ran only
       while at most four writes waited, too few for the twenty cycles between a replay's read and its flit.
     - serious
     - Eight replay credits and a request queue of eight; 16 descriptors, whose issue reads both candidates' fields
       beside the choice; up to 24 replays read and not yet sent; a metadata write queue of twelve, read while at
       most nine writes wait. The write queue's entries and the per-slot timer buckets sit behind clock gates, which
       keeps the tracker inside its outline.
     - ``calne_rtb_tb +test=oneflit`` (the mix phase) and ``+test=replay`` (the backlog phase), both revisions; both
       fail on the sources before the repair (``runs/repair_link_rate.rst``)
   * - S18
     - With a larger share of one-flit replays the link still idled: 60% of the acknowledgments lost (timeout 4 ticks
       of 64 cycles) left 987 to 995 flits in the worst window of 1,000 cycles, and 70% lost with a timeout of 2
       ticks 992 to 995, with timed-out packets waiting and the store full. The replay pick was held by more than
       nine queued metadata writes. At full rate the port serves one access a flit, so the writes queued grow with
       the reads made ahead of their flits, and a mark below the read-to-link lag stops the reads that the link
       needs about fifteen cycles later.
     - serious
     - A mark derived from the latencies (Specification, Tracker: a held pick never leaves the link idle when the mark
       is at least the least pick-to-link time plus two), 17 of a queue of 20. The metadata SRAM's input and output
       registers are taken out, which shortens the pick-to-link time by two cycles and pays, with one entry select
       for the queue's head and the forwarded entry, a clock gate on each of the wheel's two row registers and the
       commit's slot bits decoded from the index, for the larger queue inside the tracker's outline.
     - ``calne_rtb_tb +test=oneflit`` (the phases of 60% and of 70% lost), both revisions, seeds 1 to 4; both fail
       on the sources before the repair (``runs/repair_link_rate_share.rst``)
