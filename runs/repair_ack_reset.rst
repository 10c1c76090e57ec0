Acknowledgment crossing: an rx reset close to an rx_clk edge
=============================================================

The fault
---------

Interfaces of calne-rtb, section Resets: ``rx_rst_n`` is asserted asynchronously; the write side of the
clock-crossing FIFO keeps its pointer until the read side confirms that it is in reset, then both clear, so that no
acknowledgment is read twice; and acknowledgments of packets sent before a ``tx_clk`` reset must not be delivered
after it.

In ``rtl/tracker/rtb_ack_cdc.sv`` of commit ``8f7572c`` the synchronized rx reset (input ``rx_rst_n``, from
``rtb_rst_sync`` in ``rtb_tracker.sv``), which asserts at any point of the ``rx_clk`` cycle, was the synchronous reset
of ``in_valid``, ``in_any``, ``rx_request`` and ``ready_q``, and gated ``ack_ready``, which feeds ``in_valid`` and
``in_any``. The FIFO wrote its entry when ``in_valid`` said so (``push = |in_valid``) and advanced the write pointer
when ``in_any`` said so (``count_push``). When the reset's fall lands close to an ``rx_clk`` edge, the layout allows
``in_any`` to keep its value (an acknowledgment taken at the edge before) while ``in_valid`` takes 0. The pointer then
advances over an entry that was not written. If ``rx_request`` also keeps its value at that edge, the new write
pointer and ``rx_request`` cross to ``tx_clk`` in the same cycle, and the read side reads the stale entry in the cycle
in which ``tx_down`` is set.

The mended file registers ``rx_rst_n`` once on ``rx_clk`` (``rx_reset_q``) and uses that register as the synchronous
reset of ``in_valid``, ``in_any``, ``rx_request`` and ``ready_q``. The entry's write and the pointer's advance both
come from ``in_any`` (``push = in_any & ~tx_down_rx``); an entry written while ``in_valid`` is 0 on every lane carries
no acknowledgment. ``ack_ready`` is still gated by ``rx_rst_n`` and ``tx_up`` directly.

The bench
---------

``tb/tracker/rtb_ack_cdc_tb.sv`` runs ``rtb_ack_cdc`` alone, with ``tx_clk`` at 909 ps (455 ps low, 454 ps high) and
``rx_clk`` at 1000 ps. It instantiates ``rtl/common/rtb_rst_sync.sv`` twice as ``rtb_tracker.sv`` does, with
``scan_mode`` 0: one makes ``rx_rst_n`` from the bench's rx reset pin, the other makes ``tx_up`` from the tx reset.
The tx reset pin is registered once on ``tx_clk``, as the tracker registers its ``rst_n``, and that register is both
the crossing's ``rst_n`` and the input of the ``tx_up`` synchronizer (asserted at once, released two ``rx_clk`` edges
later). ``tb/tracker/ack_cdc.mk`` builds it with Verilator (``--binary --timing --assert --timescale 1ps/1fs -j 2``)
into ``$(BUILD)/tb/ack_cdc`` and defines ``test-ack-cdc``.

Sequence of each run:

1. Both resets, then eight acknowledgments on lane 0, slots 100 to 107, generation 1. All eight must be delivered.
   They fill FIFO entries 0 to 7.
2. A tx reset alone: the tx reset pin low for 6 ``tx_clk`` cycles. The write pointer returns to 0; the entries keep
   their contents.
3. Slots 10 and 11 (lane 0, generation 1) are taken at two ``rx_clk`` edges in a row (entries 0 and 1), and slot 12
   is offered from the second of those edges on. The bench calls the next ``rx_clk`` edge the split edge.
   ``rx_rst_n`` falls ``+offset_ps`` before it. Entry 2 still holds slot 102 from step 1.
4. At the split edge the bench forces one outcome (below). The rx reset pin stays low over four ``rx_clk`` edges and
   rises 250 ps after the fourth.
5. After ``ack_ready`` rises again: slot 12 (still offered) and 21 more words on the four lanes in 8 beats,
   generations 1 to 3. All 22 must be delivered once. A drain of 60 ``tx_clk`` cycles follows.

The check: a word is transferred at an ``rx_clk`` edge where its lane's ``ack_valid`` and ``ack_ready`` are high. At
every ``tx_clk`` edge with the crossing's ``rst_n`` low, the list of words transferred and not yet delivered is emptied.
At every other ``tx_clk`` edge, each lane with ``cross_valid`` must match one word in that list (lane, slot,
generation), which is then removed. A word that matches none is an error, printed with the word and with when it was
transferred, or "never transferred". The run's last line is ``ACK CDC PASS`` or ``ACK CDC FAIL: N errors``; the target
counts a run as passed only when that line is ``ACK CDC PASS`` and the exit status is 0.

What is forced
--------------

``+hold=both`` is the required case. From the fall of ``rx_rst_n`` until 1 fs after the edge after the split edge,
``dut.in_any`` and ``dut.rx_request`` are forced to the values they have at the fall, which are their values before
the split edge (the bench fails the run unless ``in_any`` is 1 there). ``dut.in_valid`` is forced to 0 from 1 fs after
the split edge: it is read only by ``rx_clk`` registers, and a force before the edge would change the entry written
at the split edge itself. The forces thus give, at the split edge, ``in_any`` 1 (its old value), ``rx_request`` 0
(its old value) and ``in_valid`` 0, and they are held through the next edge so that it samples them. ``+hold=any``
forces ``in_any`` and ``in_valid`` only; ``+hold=none`` forces nothing.

The same forces are applied to both versions. What they change differs, since the registers reset from different
signals. The values that the registers take without a force come from the ``+hold=none`` runs:

==================== ================================== =================================== ==========================
Register at the      Before the mend (``8f7572c``):     Mended: reset is ``rx_reset_q``,    Forced value (``both``)
split edge           reset is ``rx_rst_n``, low         still 1 before the split edge
==================== ================================== =================================== ==========================
``in_any``           0 (reset)                          0 (``ack_ready`` already low)       1, changed in both
``rx_request``       1 (reset)                          0 (kept)                            0, changed before the mend
``in_valid``         0 (reset)                          0 (``ack_ready`` already low)       0, no change in either
==================== ================================== =================================== ==========================

In the mended file the case can come from the ``ack_ready`` path: ``rx_rst_n`` gates ``ack_ready``, whose fall a few
picoseconds before the edge can reach ``in_valid`` in time and ``in_any`` too late.

At the edge after the split edge the rx reset is low in both versions, so ``in_any`` is 0, ``in_valid`` 0 and
``rx_request`` 1 after it. The bench sets the forces to those values 1 fs after that edge and then releases them, and
checks the values. A first version of the bench released the forces there without setting them first: with Verilator
5.046, ``in_any`` then kept the forced 1 for at least 100 ps, while a separate small test of a forced flip-flop in the
same Verilator returned to its assigned value at the release. The order used now gives the same values in either case.
Clock edges fall on whole picoseconds, so no ``tx_clk`` edge falls within the 1 fs.

Sources
-------

- Mended: the working tree on commit ``8f7572c`` with the mended ``rtl/tracker/rtb_ack_cdc.sv`` (blob ``72dbfc7``),
  the version this record comes with. The bench's other sources (``rtb_pkg.sv``, ``rtb_sync2.sv``,
  ``rtb_rst_sync.sv``) are those of ``8f7572c``.
- Before the mend: a worktree of commit ``8f7572c`` (``rtb_ack_cdc.sv`` blob ``5a6ed59``), with the two bench files
  copied in.

Runs
----

Run on 2026-12-23 with Verilator 5.046, each from an empty build folder. The target builds the bench and then makes
11 runs, 7.5 s in all on the mended sources and 7.2 s on the sources before the mend, mostly the build (``-j 2``).
Each run simulates 162 to 165 ns, and Verilator reports a wall time of 0.001 s or less for each.

======================================= =========================================== =================================
Sources                                 Command                                     Result
======================================= =========================================== =================================
Mended                                  ``make -f Makefile -f                       11 passed, 0 failed
                                        tb/tracker/ack_cdc.mk test-ack-cdc
                                        BUILD=/var/cache/calne-rtb/h3``
Before the mend (worktree of            same, ``BUILD=/var/cache/calne-rtb/h3old``  6 passed, 5 failed: every
``8f7572c``)                                                                        ``both`` run reads lane 0, slot
                                                                                    102, generation 1
======================================= =========================================== =================================

Once ``Makefile`` includes ``tb/tracker/ack_cdc.mk``, the command is ``make test-ack-cdc``.

Mended sources::

   rtb_ack_cdc_tb hold both offset   5 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold both offset  50 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold both offset 400 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold both offset 995 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold both offset   5 ps phase 300 ps  pass
   rtb_ack_cdc_tb hold any  offset   5 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset   5 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset  50 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset 400 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset 995 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset   5 ps phase 300 ps  pass
   11 passed, 0 failed

Sources before the mend::

   rtb_ack_cdc_tb hold both offset   5 ps phase   0 ps  FAIL  ACK CDC ERROR at 71357 ps: the tx side read lane 0, slot 102, generation 1: transferred at 30500 ps, before the tx reset (last tx_clk edge in reset at 45905 ps)
   rtb_ack_cdc_tb hold both offset  50 ps phase   0 ps  FAIL  ACK CDC ERROR at 71357 ps: the tx side read lane 0, slot 102, generation 1: transferred at 30500 ps, before the tx reset (last tx_clk edge in reset at 45905 ps)
   rtb_ack_cdc_tb hold both offset 400 ps phase   0 ps  FAIL  ACK CDC ERROR at 71357 ps: the tx side read lane 0, slot 102, generation 1: transferred at 30500 ps, before the tx reset (last tx_clk edge in reset at 45905 ps)
   rtb_ack_cdc_tb hold both offset 995 ps phase   0 ps  FAIL  ACK CDC ERROR at 71357 ps: the tx side read lane 0, slot 102, generation 1: transferred at 30500 ps, before the tx reset (last tx_clk edge in reset at 45905 ps)
   rtb_ack_cdc_tb hold both offset   5 ps phase 300 ps  FAIL  ACK CDC ERROR at 72566 ps: the tx side read lane 0, slot 102, generation 1: transferred at 30500 ps, before the tx reset (last tx_clk edge in reset at 46205 ps)
   rtb_ack_cdc_tb hold any  offset   5 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset   5 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset  50 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset 400 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset 995 ps phase   0 ps  pass
   rtb_ack_cdc_tb hold none offset   5 ps phase 300 ps  pass
   6 passed, 5 failed

The required run (``both``, 5 ps, phase 0) before the mend, without the lines for the routine deliveries of slots
100 to 107 and of the words after the rx reset::

   ACK CDC run: hold both, rx_rst_n falls 5 ps before the split edge, tx_clk phase 0 ps
   ACK CDC ack_ready high at 27500 ps after the first resets
   ACK CDC slots 100 to 107 delivered by 40451 ps
   ACK CDC tx reset low for 6 tx_clk cycles, released at 45905 ps
   ACK CDC ack_ready high again at 64500 ps
   ACK CDC slot 10 taken at 65500 ps, slot 11 at 66500 ps; split edge at 67500 ps
   ACK CDC 67495 ps: rx_rst_n falls; in_any 1, rx_request 0, |in_valid 1, write pointer 1
   ACK CDC 67500 ps (split edge): in_any 1, rx_request 0, |in_valid 0 (0 before its force); in_any and rx_request held, in_valid forced to 0
   ACK CDC 68500 ps (edge after the split edge): write pointer 2 -> 3; entry 2 holds valid lanes 0001, lane 0 slot 102 generation 1
   ACK CDC 69539 ps: delivered lane 0, slot 10, generation 1
   ACK CDC 70448 ps: delivered lane 0, slot 11, generation 1
   ACK CDC 70750 ps: rx reset pin released
   ACK CDC ERROR at 71357 ps: the tx side read lane 0, slot 102, generation 1: transferred at 30500 ps, before the tx reset (last tx_clk edge in reset at 45905 ps)
   ACK CDC ack_ready high again at 94500 ps
   ACK CDC 98627 ps: delivered lane 0, slot 12, generation 1
   ACK CDC words taken 32, delivered 32
   ACK CDC before the tx reset: 8 of 8 delivered
   ACK CDC between the tx reset and the rx reset: 2 of 2 delivered, 0 lost in the rx reset
   ACK CDC after the rx reset: 22 of 22 delivered once
   ACK CDC FAIL: 1 errors

The same run on the mended sources. The pointer again advances over entry 2, but the entry is written at that edge
with no valid lane, so the read side delivers nothing from it::

   ACK CDC run: hold both, rx_rst_n falls 5 ps before the split edge, tx_clk phase 0 ps
   ACK CDC ack_ready high at 28500 ps after the first resets
   ACK CDC slots 100 to 107 delivered by 41360 ps
   ACK CDC tx reset low for 6 tx_clk cycles, released at 46814 ps
   ACK CDC ack_ready high again at 65500 ps
   ACK CDC slot 10 taken at 66500 ps, slot 11 at 67500 ps; split edge at 68500 ps
   ACK CDC 68495 ps: rx_rst_n falls; in_any 1, rx_request 0, |in_valid 1, write pointer 1
   ACK CDC 68500 ps (split edge): in_any 1, rx_request 0, |in_valid 0 (0 before its force); in_any and rx_request held, in_valid forced to 0
   ACK CDC 69500 ps (edge after the split edge): write pointer 2 -> 3; entry 2 holds valid lanes 0000, lane 0 slot 12 generation 1
   ACK CDC 70448 ps: delivered lane 0, slot 10, generation 1
   ACK CDC 71357 ps: delivered lane 0, slot 11, generation 1
   ACK CDC 71750 ps: rx reset pin released
   ACK CDC ack_ready high again at 95500 ps
   ACK CDC 99536 ps: delivered lane 0, slot 12, generation 1
   ACK CDC words taken 32, delivered 32
   ACK CDC before the tx reset: 8 of 8 delivered
   ACK CDC between the tx reset and the rx reset: 2 of 2 delivered, 0 lost in the rx reset
   ACK CDC after the rx reset: 22 of 22 delivered once
   ACK CDC PASS

After the first resets, ``ack_ready`` rises one ``rx_clk`` cycle later on the mended sources (28,500 ps against
27,500 ps), and the rest of the mended run follows one cycle later. From the rx reset pin's release to ``ack_ready``
both take 23,750 ps.

Before the mend, the ``none`` runs give ``in_any`` 0, ``rx_request`` 1 and ``in_valid`` 0 at the split edge, with the
write pointer staying at 2. The ``any`` run advances the pointer over entry 2 as ``both`` does. There ``rx_request``
rises at the split edge, one ``rx_clk`` cycle before the new write pointer, and ``tx_down`` is set before the
pointer crosses, so slot 102 is not read. Both parts of the fault are needed: the pointer advancing over an entry
that was not written, and ``rx_request`` keeping its value at the same edge.

A wider sweep with the two built binaries (not part of the target) took offsets 1, 5, 37, 150, 333, 500, 777 and
999 ps and ``tx_clk`` phases 0, 97, 211, 450, 700 and 901 ps, 48 runs for each of ``both``, ``any`` and ``none``::

   for hold in both any none; do for off in 1 5 37 150 333 500 777 999; do for ph in 0 97 211 450 700 901; do
     $BIN +hold=$hold +offset_ps=$off +tx_phase_ps=$ph; done; done; done

======================== ================= ==================================================================
Sources                  Hold              Result
======================== ================= ==================================================================
Mended                   both, any, none   48 of 48 pass each
Before the mend          both              48 of 48 fail, each with lane 0, slot 102, generation 1 first
Before the mend          any, none         48 of 48 pass each
======================== ================= ==================================================================

What the bench does not show
----------------------------

- The simulation has no delays. The offset of the fall only moves it against ``tx_clk``, and the outcome at the split
  edge is the one that the force makes. The bench shows what each version does with that outcome, not how likely the
  outcome is.
- Of the outcomes that the layout allows at the split edge, only ``in_any`` 1 with ``in_valid`` 0 is forced. Other
  outcomes are not run: ``in_valid`` 1 with ``in_any`` 0 (with the mend the word is lost, which the Resets section
  allows), and both taking slot 12 while the sender, seeing ``ack_ready`` low, keeps offering it. In the second case
  the crossing would deliver slot 12 once from the entry and once more after the reset. The bench's sender keeps a
  word offered until it is taken; the Resets section does not say whether a sender keeps a word that it offered
  when the reset began.
- ``ack_ready`` still falls as soon as ``rx_rst_n`` or ``tx_up`` falls, and both assert at any point of the
  ``rx_clk`` cycle. So ``in_valid`` and ``in_any`` still sample a value that can change just before the edge, and so
  does ``rx_reset_q``, which samples ``rx_rst_n`` with one register. The mend makes a split between those registers
  harmless. A metastable ``in_any`` still feeds ``push`` into the 4-bit write pointer's increment within one cycle.
  The bench does not model metastability.
- The tx reset is driven only while no word is offered; a tx reset whose ``tx_up`` fall lands close to an
  ``rx_clk`` edge while a word is offered is not run here.
