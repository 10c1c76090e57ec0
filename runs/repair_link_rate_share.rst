Repair: the link's rate at a larger share of one-flit replays
=============================================================

Fault
-----

Release 1.4 met the two link-rate cases of ``runs/repair_link_rate.rst`` (40% of the acknowledgments lost, and a
backlog of one-flit replays alone), but the link still idled when replays were a larger share of a one-flit mix. Two
phases were added to ``calne_rtb_tb +test=oneflit``, after the phase of 40% lost and before the configuration phase.
Each starts from a tx reset, offers a one-flit packet in every cycle with ``out_ready`` high, acknowledges each copy
2 to 30 rx cycles after it leaves except a lost share chosen copy by copy, waits 3,000 cycles and then needs 1,000
flits in each of 20 windows of 1,000 cycles:

- ``mix_timeout4_loss60``: timeout 4 ticks of 64 cycles, retry limit 15, 60% of the acknowledgments lost;
- ``mix_timeout2_loss70``: timeout 2 ticks of 64 cycles, retry limit 15, 70% lost.

On the sources of release 1.4 (commit 7deba86) with the new bench, ``+test=oneflit`` at seeds 1 to 4, worst window
in flits per 1,000 cycles (40% / 60% / 70% lost):

======= ==================== ====================
Seed    base revision        ECO revision
======= ==================== ====================
1       1000 / 994 / 992     1000 / 994 / 992
2       1000 / 992 / 993     1000 / 992 / 993
3       1000 / 987 / 992     1000 / 987 / 992
4       1000 / 995 / 995     1000 / 995 / 995
======= ==================== ====================

Every one of these runs fails, on both new phases.

Cause
-----

Read from a probe bound into a scratch copy of the top bench (not kept), which printed in every cycle the replay
issue's request count, ``credit_ok``, ``reads_ok``, ``queue_low``, the metadata write queue's count and the reads in
flight, and every pick, metadata read, metadata write arrival and link flit. In seed 1's phase of 60% lost, the idle
cycle 33046 follows a stretch in which 49 slots waited for the issue with a credit and the read limit free, and the
pick was held by ``queue_low`` from 23 to 16 cycles before it, with 10 to 12 writes queued and 12 to 13 replays read
and not sent. From all the replays and fresh packets of the three phases:

- a fresh packet's metadata write reaches the tracker's queue one cycle after its first flit left the link (33,105
  packets, every one; also every packet of the workload run, of one to four flits);
- a replay leaves the link 17 to 22 cycles after its pick (15 to 20 after its read), 17 when nothing delays it.

With one-flit packets the metadata SRAM's single port serves one access for each flit on the link. A replay's read is
made about fifteen cycles before its flit, so while reads run ahead the writes of the fresh packets that still fill
the link queue up; a mark of 9 stopped the pick when about nine reads were ahead, too few to cover the lag, and the
link idled about fifteen cycles later with neither a replay nor a fresh packet with a slot.

Bound
-----

The mark is now derived (``doc/spec.rst``, Tracker, ``rtb_meta``; the comment of the write queue in
``rtl/tracker/rtb_meta.sv``): a pick that the queue holds never leaves the link idle when the mark is at least the
least pick-to-link time plus two (the two cycles by which a fresh packet's first flit may precede its write's
arrival, counted from the last idle cycle of the port). The queue's depth is the mark plus three. With the latencies
above that is a mark of 19 and a queue of 22.

Area
----

The tracker's outline is locked at 12,000 um2 and its utilization is 56% (55 to 57% in ``make measure-rtb_tracker``).
Synthesized area of ``rtb_tracker`` (``make synth-rtb_tracker``, SRAMs included) and the outline that
``flow/rtb_tracker/floorplan.tcl`` computes from it:

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Step
     - area um2
     - outline um (um2)
   * - Release 1.4 (queue 12, mark 9)
     - 6,853.8
     - 108.054 x 109.620 (11,845)
   * - Queue 22, mark 19
     - 7,133.4
     - 109.512 x 111.240 (12,182)
   * - and clock gates on the wheel's flush and read rows, the commit's slot bits decoded from the index
     - 7,005.5
     - not made
   * - and the SRAM's input registers taken out (pick to link 16): queue 21, mark 18
     - 6,943.5
     - 108.918 x 110.700 (12,057)
   * - and one entry select for the queue's head and the forwarded entry
     - 6,888.4
     - 108.432 x 110.160 (11,945)
   * - and the SRAM's output straight to the request register (pick to link 15): queue 20, mark 17
     - 6,829.1
     - 107.838 x 109.620 (11,821)

Taking out the two register stages of the metadata SRAM shortens the pick-to-link time, which lowers the bound, and
so pays twice. On the final sources the probe sees a replay leave 15 to 19 cycles after its pick (15 when nothing
delays it), a fresh write arrive one cycle after its first flit, and a replay's sent notice come 15 to 19 cycles after
its read; a replay is on ``rp_*`` four cycles after its pick, so a credit's loop is six cycles.

Marks below the bound, on copies of the sources with the release 1.4 latencies (pick to link 17, bound 19): queues of
20, 19 and 22 with marks of 17, 16 and 19 all passed the three phases at seeds 1 to 4. The bench's phases do not reach
the worst case that the bound covers, so the mark rests on the bound, not on these runs.

Changes that follow
-------------------

- The tracker bench's pick-to-request latency (``PICK_RP_TX`` in ``tb/tracker/rtb_tracker_env.sv``) is 4 cycles, not
  6; with 6 it failed 7 of 18 runs ("replay issue of slot ... seen for the same pick cycle").
- The top bench's backlog phase finds the tick boundary from a probe replay that leaves 22 cycles after the boundary
  on an idle link (measured: replay in cycle 6698, boundary in 6676; 24 on release 1.4's RTL, measured the same way).
- Write queue hazard (``doc/spec.rst``): the replay request reaches the top two cycles earlier, so the case needs a
  flit to stay 16 cycles in the top's write queue (18 before) and the bound that rules it out is 15 cycles
  (``formal-write-queue-eco``, not run on these sources). The stand-in stimulus reaches a stay of 15.
- The base revision's starved-link figure ``max_replay_link_delay`` is 215 (122 in release 1.4); it has no bound.
  The ECO revision's is 7, as before.

After
-----

``+test=oneflit`` and ``+test=replay`` at seeds 1 to 4 on both revisions: every window of the three mix phases
carries 1,000 flits and the backlog's 150 flits take 150 cycles. ``make test-top``, ``make test-top-eco`` and ``make
test-tracker`` pass (12, 12 and 18 runs).

Layout and sign-off
-------------------

Release 1.5 (``make signoff`` of commit ``8d104ba``, ``runs/signoff.rst``). The tracker: 107.838 x 109.620 um,
routed utilization 56.8%, flow setup +9.5 ps and hold +8.5 ps after fill, sign-off +30.4 / +5.9 ps, SIGNOFF PASS.
The top, whose width follows the tracker's, is 0.216 um narrower (91,769 um2): setup -45.0 ps at global route,
-2.9 ps after routing and +20.5 ps after the final stage's repairs in the flow, sign-off +15.4 / +0.7 ps, SIGNOFF OPEN
on the ir ``tool:`` row alone, as in release 1.4; flat timing +0.4 ps at SS (func) and +6.9 ps hold at FF. The banks'
layouts are unchanged.
