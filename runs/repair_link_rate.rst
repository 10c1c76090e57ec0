Repair: the link's rate under one-flit replays
==============================================

Fault
-----

The statement of work asks for a flit on the link bus in every cycle under a sustained mix of fresh and replayed
packets, whatever the slot count. Release 1.3 missed it whenever many one-flit packets were replayed:

- Sustained one-flit mix (now the last phase but one of ``calne_rtb_tb +test=oneflit``). From a tx reset,
  timeout 4 ticks of 64 cycles, retry limit 15, a one-flit packet offered in every cycle, ``out_ready`` high, each
  copy acknowledged 2 to 30 rx cycles after it leaves and 40% of the acknowledgments lost copy by copy. After 3,000
  cycles the link must carry 1,000 flits in each of 20 windows of 1,000 cycles. Lost copies time out together at each
  tick boundary, about 100 slots then wait for their replay while the ingress waits for a slot, and the link idled.
- One-flit replay backlog (now the last phase of ``+test=replay``). Timeout 2 ticks of 255 cycles, retry limit 15;
  200 one-flit packets from three cycles after a tick boundary, the first copy's acknowledgment lost and each replay
  acknowledged 2 rx cycles after it leaves. After the first replay, the next 150 replayed flits must take 150
  cycles. The bench finds the boundary from a probe packet, whose replay leaves 24 cycles after the boundary at
  which it times out on an idle link (measured on the RTL).

The replay run's replay-only phase, which built a backlog of packets of one to four flits, failed the same way (993
flits per 1000 cycles). Sign-off's coverage, mutants and gate-level checks of the tops need every bench run to pass,
so they had not run in release 1.3.

Cause
-----

Read from a probe bound into the top bench (a scratch copy, not kept), and from runs with one parameter changed at a
time on copies of the sources:

- The tracker's four replay credits (``REPLAY_REQ_DEPTH``) go round a loop of eight cycles: the pick in cycle t, the
  request on ``rp_*`` in t + 6, its take in the top in t + 7, and the take registered in the tracker in t + 8. At
  most one replay starts every second cycle.
- A one-flit replay holds one of the top's eight descriptors about ten cycles, from its reservation until the egress
  takes its flit, so eight descriptors carry eight replays in ten cycles. With eight credits the backlog ran eight
  replays, then two idle cycles, with every descriptor in use.
- At most twelve replays may be read and not yet sent, over a loop of about twenty cycles from the metadata read to
  the sent notice.
- With one-flit packets every flit on the link takes one access of the metadata SRAM's single port, a write for a
  fresh packet or a read for a replay, so the port is busy in every cycle. A replay is read about twenty cycles before
  its flit takes the link and displaces a fresh packet, and only then does the write that the fresh packet would have
  made drop out. A read ran only while at most four writes waited, so the fresh writes of that lag stopped the reads:
  with eight credits the pick was held by the write queue in 11,716 of the 19,605 cycles in which slots waited, and
  the link still idled in 7 cycles of the worst window.

Mend
----

=============================================== ================================ ===================================
Unit                                            Before                           After
=============================================== ================================ ===================================
Replay credits and the top's request queue      4 (``rtb_pkg``)                  8
Descriptors (``rtb_replay``)                    8                                16
Replays read and not yet sent (``rtb_replay_q``) 12                              24
Metadata write queue, reads while at most       8 entries, 4                     12 entries, 9 (the most the bound
                                                                                 ``LOW_MARK + 3 <= DEPTH`` allows)
=============================================== ================================ ===================================

Figures of the two phases (base revision, seed 1) as each change was added:

=========================================================== ============== ================ ===================
Sources                                                     Mix, worst     Backlog, cycles  Replay-only phase
                                                            window         for 150 flits    (flits per 1000)
=========================================================== ============== ================ ===================
bb73896 (release 1.3 sources)                               989            298              993
8 credits, 24 reads                                         993            186              1000
and a write queue of 16, reads while at most 12 wait        1000           186              1000
and 16 descriptors                                          1000           150              1000
=========================================================== ============== ================ ===================

With the rest in place, 16, 20 and 24 reads in flight gave 186, 150 and 150 cycles (12: 246); 24 is kept for the
loop of about twenty cycles. The write queue's mark, mix phase over seeds 1 to 4: at most 5 of 8 entries and 6 of
10 left idle cycles (worst windows 992 to 995), 7 of 10, 8 of 12, 9 of 12, 8, 10 and 12 of 16 did not. At 8 of 12
the base revision's ``starve`` run saw 5 of its 6 measured replays before the traffic stopped (its replay of a copy
waits for a gap in bank 0's writes, and the sixth came later), so the kept mark is 9 of 12, at which every run passes.

Area. The tracker's die goal is 12,000 um2 and the top's 92,000 um2, and the top's width follows the tracker's. A write
queue of 16 made the tracker 111.402 x 113.400 um (12,633 um2), one of 12 108.972 x 110.700 um (12,063 um2). The
queue's entries now take their data through one clock gate each, the read pipeline's forwarding stages shift in every
cycle without enables (``read_done`` comes exactly three cycles after ``read_valid``), and each slot's six timer bucket
registers sit behind a gate of their own in place of the one shared gate and an enable on each register (the library
has no enable flip-flop): 108.054 x 109.620 um, 11,845 um2, 33,305 cells synthesized against 35,658.

Timing at the top. The read issue looked up the chosen descriptor after choosing between two candidates, a second
16-way lookup in series; it now reads both candidates' fields beside the choice and selects one set (placement:
-91.8 ps before, +39.0 ps after). The routed top then missed by far on paths that cross the tracker's band
(``make final-calne_rtb``, eight threads, flow figures):

================================================================= =========== =========== ===================
Top flow                                                          Route       Final       Worst band far input
================================================================= =========== =========== ===================
release 1.3 settings                                              -87.2 ps    -47.9 ps    360.2 ps
repairs may spend 20% of area for 1% of period                    -45.7 ps    -8.1 ps     356.8 ps
and band repeaters BUFx6f (were BUFx4)                            +22.1 ps    +22.1 ps    385.7 ps
and larger SLVT near repeaters where the twin is not enough (kept) +22.1 ps    +20.6 ps    285.1 ps
================================================================= =========== =========== ===================

2,063 nets cross the band on 2,082 lanes (2,018 on 2,088 in release 1.3), and about 450 of them detour round a full
stretch of M7 over the tracker, to 200 to 390 um for a crossing of 113 um. The repairs' default trade-off stopped
with 12,000 um2 of the top free (``RSZ-9933``), so the top's settings give ``repair_area_per_period`` 20. The final
stage's new step gives 28 near repeaters a BUFx8 or BUFx12f SLVT cell, legalizes, and routes the 466 nets on changed or
moved cells again, with no router violation.

Tests
-----

``make test-top`` and ``make test-top-eco``, all twelve runs of each revision pass on the mended sources. Seeds 1 to 4
of the two runs, both revisions alike:

================ ============================ ============================ ============================
Seed             Mix, worst window            Backlog, cycles for 150      Replay-only phase
                 (bb73896 / mended)           (bb73896 / mended)           (bb73896 / mended)
================ ============================ ============================ ============================
1                989 / 1000                   298 / 150                    993 / 1000
2                989 / 1000                   298 / 150                    996 / 1000
3                991 / 1000                   298 / 150                    996 / 1000
4                983 / 1000                   298 / 150                    993 / 1000
================ ============================ ============================ ============================

The bench of the mended sources was run on the sources of bb73896 in a worktree: ``oneflit`` and ``replay`` fail there
in both revisions, the other ten runs pass. The tracker bench counts eight replay credits and 24 reads
(``rtb_pkg::REPLAY_REQ_DEPTH``); its ``random`` run's slow-send phase sends 40 to 160 cycles after ``rpd`` (was 20 to
80, which reached only 21 of the 24 reads) and now fails if the limit is not reached, and ``r5``, ``races`` and
``replay_order`` hold or return all eight credits. 18 of 18 tracker runs pass; a copy with one credit more fails 14 of
them ("replay of slot N without a replay credit"). ``make test-bank-eco`` (11), ``make test-ack-cdc`` (11),
``make test-write-queue-unit`` and its mutant, ``make check-xreset``, ``make formal-write-queue-base`` (abc pdr PASS)
and ``make formal-write-queue-low-bound`` (fails at step 36, as expected) pass or fail as before.

Sign-off's mutants check of the top, ``--only design,bench,coverage,mutants`` on the mended sources: bench, coverage
and mutants pass (only the pending rows of release 1.3 failed, as nothing failed under them). Survivors: four of the
30 drawn from all the design (the allocator's reset credit bit, bank 0's reset stuck at 1 at ``pull_q``,
``replay_sent`` stuck at 1, the wheel SRAM's ``ce`` stuck at 0) and three of the 20 control mutants
(``desc_left_q`` reset value, the early return's descriptor-room term stuck at 1, bank 2's response output enable
stuck at 1). None was traced further here.

Open
----

- The bench keeps the tick boundary's offset of 24 cycles as a constant; a design change that moves it shifts the
  backlog's 200 packets in the tick, which still leaves them one bucket while the offset stays under about 50 cycles.
- The mark of 9 rests on the runs above; no bound on the lag between a replay's read and its flit is derived.
