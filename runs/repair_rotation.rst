Repair: rotating order of the allocator and the replay issue; tracker bench with replay_en 0
============================================================================================

Faults and rules
----------------

- Rotation (``rtl/tracker/rtb_rotate_pick.sv``, used by ``rtb_alloc`` and ``rtb_replay_q``). The start of each rotation
  was loaded from the registered output of the pick (``al_valid`` and ``al_slot``, or the issue register), so a pick in
  the cycle right after another still started after the pick before that one. A slot that became free, or timed out, in
  that cycle and lay between those two picks was taken ahead of slots that had waited longer. Rule (*Interfaces of
  calne-rtb*, partition ``rtb_tracker``, slot state): "Replay issue takes a slot with ``tmo``, ``live`` and not ``pin``,
  in rotating order", and "The allocator's rotation starts after the slot it took last"; after a reset both rotations
  begin at slot 0. The mended start register loads from the pick's own one-hot selects in the pick's cycle.
- ``replay_en`` (``rtl/tracker/rtb_replay_q.sv``). The rule changed from "timed-out packets wait and are not replayed"
  to: with ``cf_replay_en`` 0 the replay issue still takes timed-out slots and releases each with a drop event, whatever
  its retry count; no replay is issued (same document, table of configuration fields and slot state). The tracker
  bench's model had the old rule.

What the tracker bench observes and checks
------------------------------------------

All in ``tb/tracker/rtb_tracker_env.sv``; the checks run in every run of both benches.

Allocator. Every pick is seen, as ``al_valid`` one cycle after the pick. A slot counts as surely free in a cycle when
the model has had it not live for at least six cycles (the model frees a slot released by an acknowledgment only after
the latest time at which the tracker can process that acknowledgment, plus three cycles). For each offer of slot s,
picked in cycle c with slot p offered before it, no slot that lies after p and before s in rotating order may have been
surely free in cycle c. After a tx reset p is the last slot, so the first offer must be the lowest free slot. Slots that
may have been released in that cycle but are not yet free in the model are not checked.

Replay issue. A pick is seen as ``rp_valid`` six cycles after it, or as ``ev_drop_valid`` two cycles after it. A pick
whose slot an acknowledgment releases in the pick cycle or the next one raises neither, so the bench cannot see it. The
bench puts the seen picks in pick order and checks each one six cycles after its pick cycle. A slot counts as surely
waiting when the model has it live and timed out (the lower bound of tick boundaries passed since its ``sn`` reached the
timeout plus one, a tick and eight cycles ago), with no acknowledgment in flight, not pinned, and more than three cycles
past its ``rpd``; a wait counts only if it began more than six cycles after the slot's own last seen pick (the model
learns of a pick when it is seen). For the pick of slot s in cycle c, with p the last seen pick in cycle cp:

- if no unseen pick was possible since cp (no live slot that may have timed out had an acknowledgment in flight in any
  cycle up to c), no slot between p and s may have been surely waiting in cycle c;
- otherwise no slot between p and s may have been surely waiting in every cycle from cp + 1 to c. Unseen picks lie on
  the same rotation, so one of them, or this pick, would have taken such a slot.

The first form applied to 172 of 3,291 picks in ``order_load`` seed 1 and to 2 of 1,838 picks in ``meta`` seed 1; under
load an acknowledgment is nearly always in flight, and the second form is then the check.

Model of ``replay_en`` 0. A drop below the retry limit is an error only while ``replay_en`` has surely been 1 (six
cycles after the change), and a lane may race such a drop. The check that no replay happens while ``replay_en`` is
surely 0 is kept. The bench's replay progress check (timed-out slots must not wait while the tracker holds replay
credits, at most 12 cycles) now applies with ``replay_en`` 0 too, since the issue takes the slots then as well.

Runs changed and added
----------------------

- ``retry``: its replay-off part expected the eight timed-out packets to wait. Now each must be dropped within 72 cycles
  (the former wait) of the last one's send, once, with retry limit 1 and no replay done, and none may be replayed then
  or in the 72 cycles after.
- ``r5``: its drop part used ``replay_en`` 0 to make 21 timed-out packets wait while one of them is acknowledged. Now
  four replay requests held by the bench take every replay credit, as in its replay part; the issue takes a credit for a
  drop too (``rtb_replay_q``), so the packets wait. The run fails if any of them is dropped while the credits are held.
  The checks after the credits come back are unchanged: the 20 others dropped at retry limit 0, the acknowledged one not
  dropped.
- ``alloc_order`` (bench at 192 slots). The top takes every offer but the last eight and sends those packets, so every
  slot is live and no slot credit is left; timeout 63 ticks of 255 cycles, so that nothing times out. In a block of six
  slots from b, acknowledgments release b, b + 2 and b + 5 in one transfer, and 55 cycles later b + 1 is presented;
  after a wait of 0 to 6 cycles ``al_take`` is high in four consecutive cycles. Expected offers: b, b + 1, b + 2, b + 5
  if b + 1 is free at the second pick, else b, b + 2, b + 5, b + 1. 63 rounds, the wait swept nine times; every third
  round uses b = 156. The run fails on any other order, and if the sweep did not give all three outcomes (b + 1 second;
  last in the cycle after b + 5; last and later).
- ``replay_order`` (192 slots). Timeout 2 ticks of 4 cycles, retry limit 7, replay on, all slots live and held by the
  top. In each round four replays held by the bench take every replay credit; 88, 91 and 94 are sent without
  acknowledgment and time out; 89 is sent with its ``sn`` in a fixed phase of the four-cycle tick; after a wait of 0 to
  19 cycles the bench returns the four credits in consecutive cycles, so the issue picks in four consecutive cycles.
  Expected: 88, 89, 91, 94 if 89 waits at the second pick, else 88, 91, 94, 89. The run fails on any other order and if
  the sweep did not give all three outcomes.
- ``order_load`` seeds 1 and 2 (192 slots). Random traffic for 16,000 cycles, timeout 2 ticks of 4 cycles, retry limit
  3, replay on, half of the acknowledgments lost, then the usual drain.

``tb/tracker/tracker.mk``: ``TRACKER_192_RUNS`` gains ``alloc_order:1 replay_order:1 order_load:1 order_load:2``; the
test name column is wider. No run was removed or shortened.

Runs
----

Run on 2026-12-23, ``+period_ns=0.909``.

Mended sources: the working tree on commit 8f7572c with the RTL changes not yet committed (``rtb_rotate_pick.sv``,
``rtb_alloc.sv``, ``rtb_replay_q.sv``, and ``rtb_ack_cdc.sv``, which another repair changes; ``git diff -- rtl`` SHA-256
``337108c27ad7fd7f...``)::

  make test-tracker BUILD=/var/cache/calne-rtb/h2

::

  rtb_tracker_tb       random       seed 1  pass   0.38 s
  rtb_tracker_tb       random       seed 2  pass   0.39 s
  rtb_tracker_tb       full         seed 1  pass   0.05 s
  rtb_tracker_tb       r4           seed 1  pass   0.05 s
  rtb_tracker_tb       r5           seed 1  pass   0.06 s
  rtb_tracker_tb       r6           seed 1  pass   0.14 s
  rtb_tracker_tb       r7           seed 1  pass   0.05 s
  rtb_tracker_tb       retry        seed 1  pass   0.09 s
  rtb_tracker_tb       races        seed 1  pass   0.10 s
  rtb_tracker_tb       meta         seed 1  pass   0.14 s
  rtb_tracker_tb       txreset      seed 1  pass   0.14 s
  rtb_tracker_tb       rxreset      seed 1  pass   0.11 s
  rtb_tracker_192_tb   range        seed 1  pass   0.36 s
  rtb_tracker_192_tb   range        seed 2  pass   0.37 s
  rtb_tracker_192_tb   alloc_order  seed 1  pass   0.11 s
  rtb_tracker_192_tb   replay_order seed 1  pass   0.05 s
  rtb_tracker_192_tb   order_load   seed 1  pass   0.31 s
  rtb_tracker_192_tb   order_load   seed 2  pass   0.31 s
  18 passed, 0 failed

Figures from these logs (``<BUILD>/tb/tracker/logs``):

================================ ===========================================================================
Run                              Order checks and outcomes
================================ ===========================================================================
``alloc_order`` seed 1           628 offers, 196 replay-issue picks; b + 1 second in 36 rounds, last in the
                                 cycle after b + 5 in 17, last and later in 10
``replay_order`` seed 1          544 offers, 168 picks; 89 second in 9 rounds (waits 11 to 19), last in the
                                 cycle after 94 in 2 (waits 9, 10), last and later in 9 (waits 0 to 8)
``order_load`` seed 1            2,581 offers, 3,291 picks (3,158 replays, 133 drops)
``order_load`` seed 2            2,620 offers, 3,340 picks (3,167 replays, 173 drops)
``retry`` seed 1                 118 drops, 227 replays; the replay-off part passes
================================ ===========================================================================

Pick sequences on the mended sources (offer or pick cycle in brackets)::

  alloc_order round 0, wait 0:  156 [533] 158 [534] 161 [535] 157 [537]
  alloc_order round 2, wait 2:  6 [678] 8 [679] 11 [680] 7 [681]
  alloc_order round 3, wait 3:  156 [752] 157 [753] 158 [754] 161 [755]
  alloc_order round 9, wait 2:  156 [1191] 158 [1192] 161 [1193] 157 [1194]
  replay_order round 9, wait 9:   88 [1445] 91 [1446] 94 [1447] 89 [1448]
  replay_order round 10, wait 10: 88 [1570] 91 [1571] 94 [1572] 89 [1573]
  replay_order round 11, wait 11: 88 [1687] 89 [1688] 91 [1689] 94 [1690]

The same binaries also passed seeds 3 to 8 of every run of both benches (90 runs), run one by one as
``<BUILD>/tb/tracker/<bench>/<bench> +test=<run> +seed=<n> +period_ns=0.909``.

Sources of 8f7572c, a worktree of that commit with ``rtb_tracker_env.sv``, ``rtb_tracker_tb.sv``,
``rtb_tracker_192_tb.sv`` and ``tracker.mk`` of this repair copied in::

  git -C /work/main worktree add --detach /var/cache/calne-rtb/wt/h2 8f7572c
  make test-tracker BUILD=/var/cache/calne-rtb/h2old TRACKER_RUNS= \
    TRACKER_192_RUNS="alloc_order:1 replay_order:1 order_load:1 order_load:2"

::

  rtb_tracker_192_tb   alloc_order  seed 1  FAIL   0.02 s  BENCH FAIL alloc_order: slot 7 offered after slot 8,
    passing over slot 11, free since 576760 ps; last offers: 5 (cycle 607) 1 (cycle 609) 6 (cycle 678) 8 (cycle 679)
  rtb_tracker_192_tb   replay_order seed 1  FAIL   0.03 s  BENCH FAIL replay_order: replay issue picked slot 89 in
    cycle 1576 after slot 91 in cycle 1575, passing over slot 94, waiting since cycle 1559; last picks: 42 (cycle 1516)
    43 (cycle 1520) 88 (cycle 1574) 91 (cycle 1575)
  rtb_tracker_192_tb   order_load   seed 1  FAIL   0.07 s  BENCH FAIL order_load: replay issue picked slot 149 in
    cycle 3476 after slot 82 in cycle 3475, passing over slot 84, waiting since cycle 3279; last picks: 146 (cycle 3456)
    147 (cycle 3466) 148 (cycle 3474) 82 (cycle 3475)
  rtb_tracker_192_tb   order_load   seed 2  FAIL   0.07 s  BENCH FAIL order_load: replay issue picked slot 173 in
    cycle 3740 after slot 75 in cycle 3739, passing over slot 81, waiting since cycle 3631; last picks: 168 (cycle 3723)
    169 (cycle 3727) 172 (cycle 3738) 75 (cycle 3739)
  0 passed, 4 failed

(Lines wrapped here.) Pick sequences on the sources of 8f7572c, against the mended ones above:

- ``alloc_order`` rounds 0 and 1 give the same offers as on the mended sources (156, 158, 161, 157 and 0, 2, 5, 1).
  Round 2, wait 2: 6 [678], 8 [679], 7 [680] while 11 had been free in the model for 45 cycles; mended: 6, 8, 11, 7.
  This is the pattern of the fault with 156, 158, 157 (b = 156); the release of b + 1 fell between the second and third
  pick first in the round with b = 6. The run stops at the first failed check.
- ``replay_order`` rounds 0 to 9 give the picks in the same order as on the mended sources. Round 10, wait 10: 88
  [1574], 91 [1575], 89 [1576], with 94 waiting since cycle 1559; mended round 10: 88, 91, 94, 89.
- ``order_load``: slot 84 had waited 197 cycles (seed 1) and slot 81 109 cycles (seed 2) when the pick passed over it.

For comparison, all 18 runs on the sources of 8f7572c (``make test-tracker BUILD=/var/cache/calne-rtb/h2old`` in the
worktree): 7 pass, 11 fail. ``random`` 1 and 2, ``range`` 1 and 2 and ``retry`` fail on "timed-out slots wait while the
tracker holds replay credits" (``replay_en`` 0 under the old rule); ``r5`` and ``meta`` fail on the replay-issue order
check; the four new runs fail as above.

The old ``replay_en`` rule on otherwise mended sources: a copy of the mended ``rtl/`` in
``/var/cache/calne-rtb/h2/mut1`` in which ``rtb_replay_q.sv`` gates the pick with ``cf_replay_en`` and drops only at the
retry limit, built with the ``verilator`` options of ``tracker.mk`` (default bench only). ``random`` 1 and 2 and
``retry`` fail ("2 timed-out slots wait while the tracker holds replay credits", "4 timed-out slots wait ..."); ``r5``
and ``r6`` pass.

The worktree was removed afterwards (``git -C /work/main worktree remove --force /var/cache/calne-rtb/wt/h2``).

Limits
------

- The replay-issue check counts a slot as waiting only once the model is sure of its timeout, and it does not see picks
  cancelled by a release. In ``retry`` seed 1, a build of the bench that also printed the replay queue's ``tmo`` bit
  showed slot 107 timed out at cycle 2240 or earlier; the model counted it as waiting from cycle 2247. Under load it
  mostly applies its second form, which flags a slot only when it waited through a whole interval between two seen
  picks.
- A pick that skips a slot released by an acknowledgment within about 20 cycles is not checked by the allocator check;
  ``alloc_order`` covers that case directly.
- Whether a round of ``alloc_order`` meets the one-cycle window of the fault depends on the phase of ``rx_clk`` in
  that round; on the mended sources 17 of 63 rounds ended with b + 1 offered in the cycle after b + 5, which is the
  outcome of that window or of the cycle after it (the outputs do not tell them apart). Both clocks run at fixed
  periods, so the rounds come out the same whatever the seed: seeds 2 to 5 of ``alloc_order`` and ``replay_order`` gave
  the same counts as seed 1.
