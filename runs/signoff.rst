Sign-off runs
=============

Each entry is a whole ``signoff run signoff/LEVEL.toml``, one at a time, with 8 cores. The verdict lines of the last
run of each level are in ``runs/signoff/LEVEL.txt`` and its figures in ``runs/signoff.csv``.

rtb_bank
--------

================ ========= ===================================================== ===============
Commit           Time      Verdict                                               Failed
================ ========= ===================================================== ===============
``9613ace``      8.5 min   SIGNOFF FAIL, 21 passed                               mutants, gatesim, equiv, rtl,
                                                                                 power, ir, record
``5c09ec4``      9.5 min   SIGNOFF FAIL, 26 passed                               mutants (bench being edited)
``5c5633b``      9.5 min   SIGNOFF PASS, 27 passed                               none
``ab9f8b8``      11.0 min  SIGNOFF PASS, 27 passed                               none
``b0d0ab2``      8.4 min   SIGNOFF PASS, 27 passed                               none
================ ========= ===================================================== ===============

The run at ``b0d0ab2`` follows the assertions' reset qualifier in ``rtb_bank_read_queue`` (the top's gate-level runs,
below), on the same layout: its GDS, DEF and synthesized netlist are byte for byte those of the run at ``ab9f8b8``.
Setup +15.9 ps, hold +5.6 ps, 73.6 mW, mutants 29 of 30.

The run at ``ab9f8b8`` is on the layout with every pin in the upper 60 um of the east edge (commit ``b2ceaff``) and the GDS
written without time stamps: setup +15.9 ps, hold +5.6 ps, power 73.6 mW.

The first run failed the gate-level benches on the final netlist and both equivalence checks at the SRAMs' clock
pins::

   FAIL  equiv   5 of 6 items passed
         fail macros: 9 of 675 macro inputs differ from the synthesised netlist: u_check.u_sram.u_ram/clk, ...
   FAIL  gatesim
         fail final/test=random: ... read 11 of row 60: data differs, lanes 11111111

The clock tree stage hangs each SRAM's clock on a buffer beside the leaf of the registers that drive its inputs.
Those registers sit behind the write and read clock gates, so the SRAMs were clocked only when their input registers
loaded, and read data was lost. The stage now follows the leaf up through the gate and takes the net that feeds it
(commit ``5c09ec4``). equiv, rtl, gatesim, power and ir then passed, with setup +9.3 ps and hold +5.8 ps.

The mutants check caught 25 of 30: four survivors were decoder compares for bits that the port's injection codes never
reach. The SRAM model now lets the bench flip chosen stored bits, and the bank bench's ``ecc`` run flips every bit of
every lane alone, in pairs and in mixed lanes: 29 of 30. The last survivor holds the response register's clock gate
open in functional mode; outside reset that register then loads only the zeros it already holds, so no port shows it.

Figures of the passing run: 13,586 synthesized cells, 18,578 placed, setup slack +9.3 ps, hold slack +5.8 ps, power
73.2 mW on the random run, die 78.2 x 145.8 um.

rtb_tracker
-----------

================ ========= ===================================================== ===============
Commit           Time      Verdict                                               Failed
================ ========= ===================================================== ===============
``5c09ec4``      22.3 min  SIGNOFF FAIL, 26 passed                               crossings, record
``5c5633b``      17.3 min  SIGNOFF PASS, 27 passed                               none
``ab9f8b8``      19.0 min  SIGNOFF PASS, 27 passed                               none
================ ========= ===================================================== ===============

The crossings check found one crossing with no entry::

   FAIL  crossings  6 of 7 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_q (tx_clk) to u_tx_reset_rx.stage2 (rx_clk)

This is the tracker's registered tx reset, which clears the rx_clk reset synchronizer of ``ack_ready`` at once. It
is a reset crossing by design and is now listed as one (commit ``5c5633b``). The next run passed every check, with
mutants, gate-level runs, power and DRC included. The last run, on the same layout with the GDS written without time
stamps, gave setup +11.5 ps, hold +9.6 ps and 28.0 mW.

calne_rtb
---------

No whole run yet: the top has no routed layout (``runs/calne_rtb_route.rst``). The lock, design, bench, coverage and
early checks were run alone. Its mutants check caught 24 of 30. Five survivors change nothing that the ports show, by
the reasoning below, and were not proved by the tool within its time:

- ``u_tracker.u_alloc.has_credit`` reset to 0: allocation waits 64 cycles for the wheel's reset sweep anyway.
- ``u_replay.desc_left_q`` without reset: written whenever a descriptor is reserved, before anything reads it.
- ``u_bank0.pull_q`` without reset: it changes ``rs_data`` only in a cycle in which the top is in reset.
- ``u_tracker.u_replay_q.replay_sent`` stuck at 1: the top's eight descriptors and four credits already hold the loop
  to twelve replays.
- ``u_tracker.u_wheel.ram_ce`` stuck at 0: from the all-ones start of the mutant runs, a wheel that always reads ones
  gives the same timeouts, because a slot also needs ``armed`` and a matching bucket.

The sixth, ``u_tracker.u_meta.arm_set`` with the generation compare stuck at 1, changes the outcome only for slot 22;
the top bench's phase that reuses a slot while its replay waits takes whichever slot is free, and did not take 22.

Early checks on the placed layouts
----------------------------------

``signoff run signoff/LEVEL.toml --early`` on the stitched placement of each level (commit ``36cd728``) judged lock,
taps, sdc, constrained and exceptions with ideal clocks: SIGNOFF PARTIAL with every judged check passing, for
``rtb_tracker`` (26,772 timed endpoints, 22 exceptions) and ``calne_rtb`` (55,850 endpoints, 8 exceptions, the
partitions by their final views). CI runs the same check on the bank's placement and on the tracker's and top's
synthesized netlists.
