Repair: replay_en 0 drops timed-out packets
===========================================

Fault. With ``replay_en`` 0 and acknowledgments lost, every slot filled with a timed-out packet that waited for a
replay, the ingress stopped, and a configuration packet behind the data that would turn replay on was never decoded.
Rule now (*Interfaces of calne-rtb*, table of configuration fields, and the slot states of partition
``rtb_tracker``): with ``replay_en`` 0 a timed-out packet is dropped (``evt_drop``) at its replay issue and not
replayed, whatever its retry count; at the retry limit it is dropped as before. The mend is in
``rtl/tracker/rtb_replay_q.sv``.

Top bench (``tb/top/calne_rtb_tb.sv``)
--------------------------------------

- Configuration phases (task ``test_cfglock``): data packets of four flits (``in_len`` 192 to 255) as the last phase
  of ``test=full``, and of one flit as the last phase of ``test=oneflit``. The sign-off run's bench allows at most 12
  runs, so the phases run inside these two runs rather than as runs of their own. Each phase begins with a tx reset
  (``tx_rst_n`` low for 16 cycles) after the run's earlier phases have drained; the bench's model clears its slots,
  pending acknowledgments and configuration history at the reset, and the phase counts its packets, drops and replays
  from the reset on, with a watchdog of 40,000 cycles of its own. The plusargs ``+test=cfglock`` and
  ``+test=cfglock1`` still run a phase alone from the power-on reset, and are not in the listed runs. From the reset,
  a configuration packet (timeout 2, tick 16, retry limit 3, ``store_en`` 1, ``replay_en`` 0) is offered from the
  first cycle, then data packets back to back, ``out_ready`` high, no acknowledgment of any data packet. Once 220
  packets have left on the link, the next data packet whose first flit is taken is the last, and the same
  configuration with ``replay_en`` 1 is offered as soon as that packet is complete. The phase fails when that packet
  is not taken within 30,000 cycles (longer than the longest timeout of any setting, 63 ticks of 255 cycles, plus the
  bench's drop bound), when any packet was replayed before it, and when a packet whose timeout had passed was not
  dropped. Four packets are then sent with their first acknowledgment lost, and each must be replayed within its
  timeout.
- Model. A drop before the retry limit is an error only while ``replay_en`` is surely 1. While it is surely 0, a copy
  that left in cycle c must be dropped by c + timeout * tick + 2 * 220 + 32 cycles, unless acknowledged; the check that
  no replay happens then is kept. An acknowledgment near the timeout while ``replay_en`` may be 0 may be stale.
- ``test=replay``. Its replay-off phase expected timed-out packets to wait. It now waits until ``replay_en`` 0 is in
  force and requires that all 160 packets whose acknowledgments are lost are dropped and none replayed. The backlog
  for the replay-only check is built from 160 packets sent with ``replay_en`` 0 and a timeout of 63 ticks of 255
  cycles; a configuration packet with ``replay_en`` 1 and a tick of 8 cycles brings them to their timeouts together.
  The check is unchanged: the backlog alone must fill the link over 300 cycles.

Runs
----

Run on 2026-12-23, seed 1, ``+period_ns=0.909``. Each run's simulation took under 1 s.

Mended sources (working tree after 8f7572c)::

  make test-top BUILD=/var/cache/calne-rtb/h6

======================== ====== =====================================================================================
Run                      Result Figures and first error
======================== ====== =====================================================================================
``test=workload``        pass   link_flits_per_kcycle 1000
``test=oneflit``         pass   configuration phase: configuration packet taken 1 cycle after the 220th packet
                                left; 171 drops with ``replay_en`` 0, 0 replays; largest drop 42 cycles after the
                                copy left; 4 of 4 packets replayed afterwards
``test=replay``          FAIL   replay-off: 160 drops, 0 replays; replay-only: 993 flits per 1000 cycles (122 replays)
``test=timeout``         pass
``test=retry``           pass
``test=ecc``             pass
``test=full``            pass   configuration phase: configuration packet taken 6 cycles after the 220th packet
                                left; 214 drops with ``replay_en`` 0, 0 replays; largest drop 516 cycles after the
                                copy left; 4 of 4 packets replayed afterwards
``test=txreset``         pass
``test=rxreset``         pass
``test=starve``          pass   starve_link_flits_per_kcycle 994, starve_idle_cycles 3, max_replay_link_delay 211
``test=backpressure``    pass
``test=workload,seed=2`` pass   link_flits_per_kcycle 1000
======================== ====== =====================================================================================

The figures of the two configuration phases equal those of ``+test=cfglock`` and ``+test=cfglock1`` run alone from
the power-on reset on the same build. The largest drop age of 516 cycles in the phase of ``test=full`` belongs to the
first packets, armed before the tick boundary at which the timeout of 2 replaced the reset value of 32 ticks of 16
cycles.

Sources of 8f7572c (a worktree of that commit with the two bench files above copied in)::

  git -C /work/main worktree add --detach /var/cache/calne-rtb/wt/h6 8f7572c
  make test-top BUILD=/var/cache/calne-rtb/h6old TOP_TB_RUNS="test=full test=oneflit"

==================== ====== =========================================================================================
Run                  Result Figures and errors
==================== ====== =========================================================================================
``test=full``        FAIL   earlier phases without error; configuration phase from the tx reset in tx cycle 4,738:
                            0 drops; first error in tx cycle 5,816: packet 887 in slot 0 not dropped 985 cycles
                            after it left, timeout at most 512 (220 packets not dropped); configuration packet not
                            taken within 30,000 cycles (tx cycle 35,708): the last data packet has 2 of 4 flits
                            taken, ``in_ready`` 0, 220 packets on the link, 221 taken
``test=oneflit``     FAIL   earlier phases without error (1000 flits per 1000 cycles); configuration phase from the
                            tx reset in tx cycle 2,750: 0 drops; first error in tx cycle 3,825: packet 2500 in slot 0
                            not dropped 985 cycles after it left, timeout at most 512 (220 packets not dropped);
                            configuration packet not taken within 30,000 cycles (tx cycle 33,060): the last data
                            packet has 0 of 1 flits taken, ``in_ready`` 0, 220 packets on the link, 222 taken
==================== ====== =========================================================================================

On the same build (``calne_rtb_tb +test=replay``), ``test=replay`` fails at its replay-off phase (0 drops of 160
packets) and stops at the watchdog.

Open: replay-only link rate
---------------------------

``test=replay`` fails on the mended sources at its replay-only check: 993 flits per 1000 cycles. The idle cycles
follow runs of one- and two-flit replays while timed-out packets still wait (traces of seeds 1, 2 and 8). The
specification states that the link bus carries a flit in every cycle under any mix of fresh and replayed packets
(*Specification of calne-rtb*, introduction). The same shortfall is in the sources of 8f7572c:

- The present bench on the sources of 8f7572c with only the ``replay_en`` change of ``rtb_replay_q.sv`` applied
  (pick enable without ``cf_replay_en``, drop also when ``cf_replay_en`` is 0) gives the same rate as on the mended
  sources at each of seeds 1 to 12, so the other changes in ``rtl/tracker`` do not cause it.
- The bench of 8f7572c, unchanged, on the sources of 8f7572c (``calne_rtb_tb +test=replay +seed=N``): seeds 1, 6 and 8
  to 12 pass, and seeds 2, 3, 4, 5 and 7 fail the replay-only check with 996, 990, 996, 986 and 990 flits per 1000
  cycles. The recorded run uses seed 1.
- The present bench on the mended sources, seeds 1 to 12: seeds 5, 7, 9, 11 and 12 pass, and the other seven fail with
  980 to 996 flits per 1000 cycles.

Cause of the replay-only check's idle cycles
--------------------------------------------

Read from a per-cycle probe bound into a copy of the sources of commit ``8ea5d16`` (``+test=replay``, seed 1,
``+period_ns=0.909``); the copy was deleted afterwards and no project file carries the probe. The bench counts a flit
when ``out_valid`` and ``out_ready`` are high at a ``tx_clk`` edge; ``out_ready`` is high throughout the phase. The
window, tx cycles 5,120 to 5,419, carried 298 flits: the link idled in cycles 5,141 and 5,142, with ``out_valid`` low.

- Around the gap the link carried slots 66 (1 flit), 67 (2), 68 (2) and 69 (1), then slot 70 (4 flits) from cycle
  5,143. Every stage after slot 70's pick ran at its least latency: pick in 5,126, ``rp_valid`` in 5,132, reads issued
  one a cycle from 5,134 with the bank's credits free, pulls four cycles after each issue, the first flit on the link
  in 5,143, 17 cycles after the pick.
- The pick waited on the tracker's replay credits. In cycles 5,122 to 5,125 more than 140 slots waited for replay
  while the replay credit count was 0 (reads in flight and ``queue_low`` allowed a pick). The picks came in groups of
  four, eight cycles apart.
- The credit loop, from ``rtb_replay_q`` and ``rtb_replay``: a pick in cycle t is committed in t + 1, reads its
  metadata from t + 2, is on ``rp_*`` in t + 6, is taken in t + 7 and reaches the tracker's ``rp_take`` register in
  t + 8, where its credit allows the next pick. Four credits (``REPLAY_REQ_DEPTH``) in eight cycles allow one replay
  packet every two cycles: the link stays full only while any four replays in a row carry eight flits or more. A copy
  of the bench whose backlog was one-flit packets only carried 503 flits per 1000 cycles.
- On the sources of ``8f7572c`` the old bench's replay run at seed 2 failed the same check at 996 (one idle cycle);
  there the pick waited on the other limit of ``rtb_replay_q``, twelve replays read and not yet sent
  (``READS_MAX``), after two cycles without a credit.

The specification's "a flit in every cycle under any mix of fresh and replayed packets" therefore does not hold for a
backlog of short replays alone. Meeting it needs a shorter credit loop or more replay credits in the tracker and the
top's request queue, a design change outside this repair; the miss stays listed (``signoff/pending``,
``calne_rtb:bench``).
