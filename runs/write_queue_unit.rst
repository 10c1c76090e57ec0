Write queue unit bench
======================

No run of the top bench reaches a replay request for a slot whose write is still in the top's write queue, so the
replay's hazard compare had never been exercised (design review S5, specification, Write queue hazard). The unit
bench in ``checks/unit/`` takes the top's own ``rtb_steer`` (with ``rtb_write_queue``), ``rtb_replay`` (with
``rtb_replay_buffer``), the two ``rtb_response_merge`` and ``rtb_egress``, wired as ``calne_rtb`` wires them, with the
write queue depth read from ``calne_rtb``. Stand-ins replace the ingress stage, the tracker and the four banks.

- Each bank stand-in (``rtb_unit_bank.sv``) stores the rows it is written and answers reads with the grant and pull
  timing of the bank interface. Its ``wr_ready`` is low in stretches of 8 to 120 cycles (started with a chance of
  2.5% a cycle) and in single cycles, so the write queue often holds a slot's flits for hundreds of cycles.
- The tracker stand-in offers free slots within the eight offer credits and sends replay requests within the four
  request credits, mostly for the slot whose fresh packet left the link last, as early as the cycle after its
  ``sn``. A slot is offered again only after its packet, or its replay, has left the link.
- The bench checks every bank write against the flit pushed (order, bank, row and data), the write queue's occupancy
  against its own count, every fresh and replayed flit on the link against the data written for that slot and flit,
  and the bank interface's rules (the write lead, four reads a bank, pulls of granted reads only). A request counts as
  a hazard case when a flit of its slot was pushed and has not yet been presented to the bank. The run fails on any
  error, and when it reaches no hazard case.

Runs
----

Run on commit ``2953108`` on 2026-12-22 from an empty ``build/unit`` (seed 1, 100,000 cycles of traffic and a
drain). The run time is the simulation alone. Building the bench takes about 30 s with ``-j 2``, and each target
took 26 to 31 s in all.

===================================== ============== ========================================== ========
Command                               Sources        Result                                     Run time
===================================== ============== ========================================== ========
``make test-write-queue-unit``        base RTL       UNIT PASS, 1,501 hazard cases              0.5 s
``make test-write-queue-unit``        ECO revision   not built, since these sources are equal   none
``make test-write-queue-unit-mutant`` no compare     UNIT FAIL, 7,942 flits differ (expected)   0.5 s
===================================== ============== ========================================== ========

``eco/rtl.patch`` changes only ``rtl/bank/rtb_bank_arb.sv``, which the unit bench replaces with its bank stand-in. The
target applies the patch to a copy in ``build/unit/eco`` and compares the bench's sources. They are equal, so the
base run stands for both revisions; a patch that changed one of them would build and run the bench on the copy.

``make test-write-queue-unit``::

   base revision
   UNIT seed 1, 100120 cycles, 4786 packets, 11958 bank writes checked, 2419 replay requests, 5994 replayed flits checked
   UNIT hazard cases 1501: replay requests that met a queued write of their slot; 1501 of their replays sent, 3743 flits checked
   UNIT the slot's last queued write was presented to its bank at most 610 cycles after the request, 165.6 on average
   UNIT PASS
   run time 0.5 s (build/unit/base/run.log)
   ECO revision: eco/rtl.patch changes none of the bench's sources, so the base run covers it

The copy without the hazard compare
-----------------------------------

``make test-write-queue-unit-mutant`` makes the copy that the specification describes (the reservation and the early
credit return without the slot compare) with a ``sed`` of ``rtl/top/rtb_replay.sv`` into ``build/unit/mutant``, and
checks that exactly the two lines changed. The target passes only when the bench ends with ``UNIT FAIL`` and at least
one replayed flit that differs from the data written. The top bench passes all twelve runs on such a copy of the ECO
sources. The unit bench fails on it at cycle 67, on the first replay::

   <   assign reserve = queue_any && !desc_valid_q[desc_tail_q] && buf_free_q >= (BUF_W + 1)'(queue_flits) && !hazard;
   >   assign reserve = queue_any && !desc_valid_q[desc_tail_q] && buf_free_q >= (BUF_W + 1)'(queue_flits);
   <   assign early_take = rp_valid && arrival_room && !arrival_hazard;
   >   assign early_take = rp_valid && arrival_room;
   UNIT ERROR cycle 67: replayed flit 0 of slot 129 is a row never written, written was packet 14 (requested with a write of the slot queued)
   UNIT ERROR cycle 84: replayed flit 0 of slot 210 is a row never written, written was packet 17 (requested with a write of the slot queued)
   UNIT ERROR cycle 85: replayed flit 1 of slot 210 is a row never written, written was packet 17 (requested with a write of the slot queued)
   UNIT ERROR cycle 86: replayed flit 2 of slot 210 is a row never written, written was packet 17 (requested with a write of the slot queued)
   UNIT ERROR cycle 91: replayed flit 0 of slot 176 is a row never written, written was packet 20 (requested with a write of the slot queued)
   UNIT ERROR cycle 136: replayed flit 0 of slot 86 is a row never written, written was packet 22 (requested with a write of the slot queued)
   UNIT ERROR cycle 138: replayed flit 1 of slot 86 is a row never written, written was packet 22 (requested with a write of the slot queued)
   UNIT ERROR cycle 139: replayed flit 0 of slot 125 is a row never written, written was packet 21 (requested with a write of the slot queued)
   UNIT ERROR cycle 140: replayed flit 1 of slot 125 is a row never written, written was packet 21 (requested with a write of the slot queued)
   UNIT ERROR cycle 141: replayed flit 2 of slot 125 is a row never written, written was packet 21 (requested with a write of the slot queued)
   UNIT seed 1, 100086 cycles, 4943 packets, 12414 bank writes checked, 3291 replay requests, 8202 replayed flits checked
   UNIT hazard cases 3230: replay requests that met a queued write of their slot; 3230 of their replays sent, 8031 flits checked
   UNIT the slot's last queued write was presented to its bank at most 654 cycles after the request, 142.8 on average
   UNIT FAIL: 7942 errors, 7942 replayed flits differ from the data written
   run time 0.5 s (build/unit/mutant/run.log)
   test-write-queue-unit-mutant: the bench fails on the copy without the hazard compare, as expected

The bench prints its first ten errors. Without the compare a replay's reads reach the bank ahead of the slot's
queued writes and return the row's earlier content. In the first errors that is a row never written.

Two further copies were run here on the same commit and not kept, each with one of the two compares removed:

- the reservation without its compare (``!hazard``) fails exactly as the copy above, 7,942 replayed flits differing;
- the early credit return without its compare (``!arrival_hazard``) fails with 25 errors and no differing flit. Its
  first error is "replay reads done for slot 20, which has no replay in progress" at cycle 579, and the run makes
  only 42 replay requests. A credit returned early for a request that then waits lets the stand-in send more requests
  than the request queue holds.

What the bench does not show
----------------------------

- The tracker stand-in requests a replay as early as the cycle after the packet's ``sn``, and the bank stand-in refuses writes for
  up to 120 cycles. Neither happens in the design. The real tracker's request comes at least 19 cycles after the
  slot's last push, even with the shortest timeout and tick, and the real banks drop ``wr_ready`` only in reset (base)
  or for one cycle a read (ECO). The bench shows that the compare keeps the data right when the case arises. Whether
  the full top reaches the case in the ECO revision stays open (specification, Write queue hazard).
- The bank stand-in follows the grant timing of the bank interface (a write takes the port two cycles after it is
  presented, ahead of any read), not the bank's RTL, and never reports an ECC error.
- CI runs one seed. Seeds 1 to 20 of the same binary (run here, outputs not kept) all passed, with 1,439 to 1,634
  hazard cases each.
- By that grant timing, and in a short run of ``rtb_bank`` itself (run here, not kept), a read presented in the same
  cycle as a write of its row returns the old data. The bank interface's paragraph on reads says that such a read
  returns the new data. The two differ by one cycle; this bench does not depend on it, and the document was not
  changed here.
