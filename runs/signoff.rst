Sign-off runs
=============

Each entry is a whole ``signoff run signoff/LEVEL.toml``, one at a time, with 8 cores. The verdict lines of the last
run of each level are in ``runs/signoff/LEVEL.txt`` and its figures in ``runs/signoff.csv``.

Release 1.4
-----------

Release 1.4 is commit ``ab0c5a4``, the link-rate repair (``runs/repair_link_rate.rst``). ``make signoff`` from a clean
clone of it beside a ``shared`` folder with the locked limits (LOCK PASS), with an empty build folder, started at
11:50 UTC on 2026-12-23 and ran 58.7 minutes: both revisions of every level to GDS and views in 9 minutes, then the five
sign-off runs one at a time with ``--record`` and the project's own checks beside them. It ended with its summary, the
five verdict lines, "own checks: passed" and "not signed off", and exited non-zero:

=================== ============================================================================
Configuration       Verdict
=================== ============================================================================
``rtb_bank``        SIGNOFF PASS, 28 passed
``rtb_tracker``     SIGNOFF PASS, 28 passed
``calne_rtb``       SIGNOFF OPEN, 28 passed; open: ir
``rtb_bank-eco``    SIGNOFF PASS, 29 passed
``calne_rtb-eco``   SIGNOFF OPEN, 29 passed; open: ir
=================== ============================================================================

- Slack (SS setup / FF hold): bank +44.5 / +9.3 ps, tracker +56.3 / +7.1 ps, top +10.7 / +6.1 ps, ECO bank
  +44.5 / +9.3 ps. Power on the workloads: bank 72.21 mW, tracker 25.57 mW, top 351.19 mW, ECO bank 71.11 mW. Die
  areas: 11,686, 11,845 and 91,837 um2. ECO top: +10.7 / +6.1 ps, 346.80 mW. Goals: the ECO bank's
  ``bench_max_replay_wait`` 7 and the ECO top's ``bench_max_replay_link_delay`` 7 (each at most 9; 122 in the base).
- The top's bench, coverage, mutants (26 of 30 and 17 of 20 in control logic) and gate-level checks pass; the top
  bench's figures include ``bench_mix_worst_window_flits`` 1000 and ``bench_backlog_cycles_per_150_flits`` 150.
- ir at the top: the ``tool:`` rows stay, 4.3887% on VDD and 4.394% on VSS at ``u_bank0`` (41.364, 234.261), where the
  check puts the bank's whole current.
- Own checks: flat timing of both revisions passes (func SS setup +20.7 ps, FF hold +3.0 ps), scan shift through every
  chain at every level (longest the tracker's chain 8, 6,310 flops), the four-state reset check, the measurements
  (routed utilization 56.4% in both partitions) and the hand-off SDC check.
- Placed cells: 63,628 at the top, 14,934 a bank and 35,082 in the tracker, 158,446 in all.

Before the release, whole runs of the top and the tracker on the working build found the top's electrical check
failing on 23 pins over 320 ps at SS (nets from the north banks' outputs, after a routed top that met timing and so
had no final repair); commit ``ab0c5a4`` makes the final stage repair them. The release run's top passes electrical.

Release 1.3
-----------

Release 1.3 is commit ``11cd4d4``. ``make signoff`` from a clean clone of it, placed beside a ``shared`` folder that
holds the locked limits and benches (so that the lock check is judged: LOCK PASS), with an empty build folder
(``build/`` linked to a new folder under ``/var/cache``), ran from 04:35 to 05:41 UTC on 2026-12-23, 65.9 minutes in
all, with no other job on the machine: both revisions of every level to GDS and views, then the five sign-off runs one
at a time with ``--record`` and the project's own checks beside them. It ended with its summary, the five verdict
lines, "own checks: passed" and "not signed off", and exited non-zero:

=================== ============================================================================
Configuration       Verdict
=================== ============================================================================
``rtb_bank``        SIGNOFF PASS, 28 passed
``rtb_tracker``     SIGNOFF PASS, 28 passed
``calne_rtb``       SIGNOFF OPEN, 24 passed; open: bench, coverage, mutants, gatesim, ir
``rtb_bank-eco``    SIGNOFF PASS, 29 passed
``calne_rtb-eco``   SIGNOFF OPEN, 25 passed; open: bench, coverage, mutants, gatesim, ir
=================== ============================================================================

- Slack (sign-off's own, SS setup / FF hold): bank +44.5 / +9.3 ps, tracker +47.8 / +1.6 ps, top +8.5 / +9.2 ps,
  ECO bank +44.5 / +9.3 ps. Power on the workloads: bank 72.21 mW, tracker 26.32 mW, top 350.28 mW, ECO bank
  71.11 mW, ECO top 345.89 mW. Die areas: 11,686, 11,957 and 91,989 um2.
- Mutants: bank 29 of 30 and 20 of 20 in control logic (one set aside by rule), tracker 27 of 30 and 19 of 20, ECO
  bank as the bank. At the two tops the mutants check, the coverage check and the gate-level check could not run:
  each needs every run of the bench to pass, and the top bench's ``replay`` run fails its replay-only check (993
  flits per 1000 cycles against one in every cycle; cause in ``runs/repair_replay_en.rst``), which
  ``signoff/pending`` lists with the three rows that follow from it.
- Goals: the ECO bank's ``bench_max_replay_wait`` 7 (at most 9); the ECO top's ``bench_max_replay_link_delay`` 7
  (at most 9; 211 in the base, which has no bound), ``bench_link_flits_per_kcycle`` 1000 in both tops.
- ir at the top: the ``tool:`` rows were tried again in both whole runs and stay: 4.3887% on VDD at ``u_bank0``
  (41.364, 234.261), where the check puts the bank's whole current, while the lowest of the top's own cells reads
  0.47% on VDD and 0.56% on VSS (``runs/signoff/calne_rtb_ir_nodes.txt``).
  The project's own analysis, ``make ir-calne_rtb`` in the release clone after the run, reads 0.37% (VDD) and
  0.35% (VSS) at the top's cells and at most 0.38% and 0.32% at a partition's supply pins (``u_bank2``,
  ``u_bank3``), 1.19% and 1.06% with the bank's own drop.
- Own checks: flat timing of both revisions passes (func SS setup +5.0 ps, FF hold +6.4 ps; ``runs/flat_timing.rst``,
  ``runs/flat_timing_eco.rst``), scan shift through every chain at every level, the four-state reset check, the
  measurements (``runs/*_measure.txt``: routed utilization 56.4% in the bank and 56.7% in the tracker, both inside the
  55 to 57% that the checks now hold) and the hand-off SDC check.
- Placed cells: 62,230 at the top, 14,934 a bank and 38,054 in the tracker, 160,020 in all (165,999 in release
  1.2); 18,304 beyond synthesis at the top (release 1.2: 19,970).

The first whole run of these sources, at commit ``8ea5d16`` (03:26 to 04:17 UTC, 51.2 minutes, also from a clean
clone beside the locked limits), found three faults that commit ``11cd4d4`` mends: the top's design check failed on
14 bench runs (at most 12; the two runs of the replay_en 0 lock-up became the last phases of ``full`` and
``oneflit``), the top's electrical check failed on one pin (321.7 ps of slew at a band repeater's input against
320 ps; the final stage now gives the near repeater of such a net its SLVT cell), and the ECO top's run stopped with
SIGNOFF ERROR on a pending row whose reason had two words. Its other verdicts were those above: ``rtb_bank``,
``rtb_tracker`` and ``rtb_bank-eco`` SIGNOFF PASS, and the own checks passed.

Release 1.2 repeated on a replaced machine
------------------------------------------

``make signoff`` from a clean clone of commit ``5c769ec`` (release 1.2's design, benches, constraints and flow; the
later commits change documents, run records, the pending list and the formal and probe targets only) with an empty build
folder, on a new machine of the same kind (15 cores, 47 GB), ran from 09:38 to 12:15 UTC, 157.5 minutes in all, beside
other jobs that kept the cores busy. It ended with its summary, the five verdict lines, "own checks: passed" and "not
signed off", and exited non-zero, as in release 1.2:

=================== ============================================================================
Configuration       Verdict
=================== ============================================================================
``rtb_bank``        SIGNOFF PASS, 27 passed
``rtb_tracker``     SIGNOFF PASS, 27 passed
``calne_rtb``       SIGNOFF OPEN, 26 passed; open: mutants, ir
``rtb_bank-eco``    SIGNOFF PASS, 28 passed
``calne_rtb-eco``   SIGNOFF OPEN, 27 passed; open: mutants, ir
=================== ============================================================================

Each configuration passed one check fewer than in release 1.2: the lock check was not applicable, since the clone stood
outside the project's workspace and had no locked limits beside it; ``signoff lock`` in the working checkout gave LOCK
PASS the same day. After the recipe the clone's tracked files were unchanged (``git status`` clean): ``--record`` wrote
``runs/signoff.csv`` byte for byte as committed, so every sign-off figure of the table above repeated exactly, including
the ir rows: 4.442% on VDD and 4.4629% on VSS at ``u_bank0`` (41.283, 233.877) in the base top and 4.3831% and 4.4039%
at the same node in the ECO top, where the check puts the bank's whole current. The ``tool:`` rows of
``signoff/pending`` were tried again in these whole runs and stay.

Release 1.2
-----------

``make signoff`` from a clean clone of commit ``8ecb11f`` with an empty build folder (``build/`` linked to a new folder
under ``/var/cache``) built both revisions of every level to GDS and views in 9.3 minutes (4 threads for the partitions
and 8 for the top) and then ran the five sign-off runs one at a time with ``--record``, the project's own checks beside
them; 74.8 minutes in all. The recipe ended with its summary, the five verdict lines and "own checks: passed", and
exited non-zero ("not signed off"). The runs:

=================== ========= ============================================================= =======================
Configuration       Time      Verdict                                                       Failed or open
=================== ========= ============================================================= =======================
``rtb_bank``        5.1 min   SIGNOFF PASS, 28 passed                                       none
``rtb_tracker``     9.6 min   SIGNOFF PASS, 28 passed                                       none
``calne_rtb``       23.2 min  SIGNOFF OPEN, 27 passed                                       open: mutants, ir
``rtb_bank-eco``    3.1 min   SIGNOFF PASS, 29 passed                                       none
``calne_rtb-eco``   24.4 min  SIGNOFF FAIL, 27 passed                                       failed: goals; open:
                                                                                            mutants, ir
=================== ========= ============================================================= =======================

The ECO top's goals check passed its renamed goal, ``bench_max_replay_link_delay`` 7 against the derived bound of 9
(specification, Replay delay under starvation), and ``cells_added``; it failed only because the pending row
``calne_rtb-eco:goals`` stood with nothing failing under it. The row was removed (commit ``da5a1c9``, which changes no
file that the builds or the benches read), and ``calne_rtb-eco`` was signed off again in the same clone and build
folder with ``--record``: SIGNOFF OPEN, 28 passed, open: mutants, ir, in 23.1 minutes
(``runs/signoff/calne_rtb_eco.txt``). Its goals check passed 5 of 5 items.

The project's own checks of the recipe, on the same build: four-state reset PASS at every level; flat timing FLAT PASS
on both revisions (func setup +9.9 ps at SS, hold +7.9 ps at FF; ``runs/flat_timing.rst``,
``runs/flat_timing_eco.rst``); scan shift PASS at every level, with the top's 12 chains (51,814 flops) and, new in this
release, the ECO top's (51,822 flops, ``make scan-flush-calne_rtb_eco``); measurements PASS at every level
(``runs/*_measure.txt``); hand-off SDC PASS for both modes of every level.

Figures (``runs/signoff.csv``):

=================== ============ ============ ============ =========== ================== ===================
Configuration       Setup (SS)   Hold (FF)    Power        Cells       Die (um2)          Wire (um)
=================== ============ ============ ============ =========== ================== ===================
``rtb_bank``        +32.6 ps     +7.2 ps      73.2 mW      13,586      11,620             182,160
``rtb_tracker``     +55.7 ps     +8.6 ps      27.9 mW      35,915      11,951             250,170
``calne_rtb``       +8.6 ps      +9.0 ps      355.5 mW     44,697      91,538             1,383,800
``rtb_bank-eco``    +32.7 ps     +7.2 ps      72.3 mW      14,173      11,620             182,230
``calne_rtb-eco``   +8.6 ps      +9.0 ps      351.6 mW     44,697      91,538             1,383,800
=================== ============ ============ ============ =========== ================== ===================

The partitions' layouts are release 1.1's (no file that their builds read changed), and so are their figures. The top
differs in its scan stitch alone (commit ``8ecb11f``): chains 0 to 7 begin with runs of the top's own flops ahead of the
bank chains, so the longest chain is the tracker's 6,078 flops (12,202 before; ``doc/integration.rst``, Test). The
layout from the stitch on came out as follows, against release 1.1:

=============================== ======================= =======================
Figure                          Release 1.1             Release 1.2
=============================== ======================= =======================
Longest scan chain              12,202 flops            6,078 flops
Top's scan links                203,258 um              177,504 um
Hold buffers on scan links      83                      84
Hold buffers, top               1,609                   2,256
(input ports / between          (153 / 1,230)           (414 / 1,531)
registers)
Clock insertion at SS, mean     406.4 ps                447.0 ps
Skew among registers, top, SS   29.7 ps                 31.3 ps
Cells placed, top               63,649                  64,041
Setup / hold, top (sign-off)    +10.8 / +5.9 ps         +8.6 / +9.0 ps
Flat timing, setup / hold       +11.9 / +4.8 ps         +9.9 / +7.9 ps
=============================== ======================= =======================

The restitched layout's clock tree came out 41 ps later on average; the stitch changes no clock net and no sink, and
the cause within the tree builder was not found. A later clock at the registers that capture the top's inputs makes
their hold harder, which matches the rise of that class from 153 to 414 buffers, and the last repair stage, which this
time started under 2% of the period from meeting setup, added a hold round (659 buffers). The worst setup path is
still ``ack_ready`` (rx_clk, from the tracker to the east pin).

The top's ir check reads 4.44% on VDD and 4.46% on VSS at the node where it puts ``u_bank0``'s whole current, as in
release 1.1; the lowest of the top's own cells reads 0.696370 V, 3.6 mV or 0.52%
(``runs/signoff/calne_rtb_ir_nodes.txt``). The project's own analysis on this build (``make ir-rtb_bank ir-rtb_tracker
ir-calne_rtb``, placed layouts, which the scan stitch does not change) gives the figures of the release 1.1 findings
below: the top's drop at a partition's supply pins at most 0.41% on VDD and 0.34% on VSS (``u_bank2`` and
``u_bank3``), so a bank's cells see at most 1.13% and 0.99%, and the tracker's 0.86% and 0.66%, of the 3% per rail.
Both tops' mutants checks catch 25 of 30 with the five survivors traced in the section calne_rtb below.

The ir check was run again alone with the machine's signoff 1.6d on the release's clone and build
(``signoff run signoff/calne_rtb.toml --only ir --out`` a folder of its own, 12.8 minutes): 4.442% on VDD and
4.4629% on VSS, 31.1 and 31.2 mV at ``u_bank0`` (41.283, 233.877), the same node and figures as in the whole run;
for ``signoff/calne_rtb_eco.toml`` likewise (14.2 minutes) 4.3831% and 4.4039%, 30.7 and 30.8 mV at the same node.
The ``tool:`` rows stay.

The top bench after this release is the one of commit ``d9c2a05``: the ``starve`` run's starved link delay phase
(``max_replay_link_delay``: 158 in the base, 7 in the ECO revision) and its write queue hazard phase
(``write_queue_hazards``: 0 in both; specification, Write queue hazard).

Release 1.1
-----------

``make signoff`` from a clean clone of commit ``5ec0a14`` with an empty build folder (``build/`` linked to a new folder
under ``/var/cache``) built both revisions of every level to GDS and views in 17 minutes (4 threads for the partitions
and 8 for the top) and then ran the five sign-off runs one at a time with ``--record``, the project's own checks beside
them; 141 minutes in all. The runs:

=================== ========= ============================================================= =======================
Configuration       Time      Verdict                                                       Failed or open
=================== ========= ============================================================= =======================
``rtb_bank``        6.5 min   SIGNOFF PASS, 28 passed                                       none
``rtb_tracker``     12.3 min  SIGNOFF PASS, 28 passed                                       none
``calne_rtb``       42.8 min  SIGNOFF FAIL, 27 passed                                       failed: ir; open:
                                                                                            mutants
``rtb_bank-eco``    6.8 min   SIGNOFF PASS, 29 passed                                       none
``calne_rtb-eco``   53.9 min  SIGNOFF FAIL, 27 passed                                       failed: ir; open:
                                                                                            mutants, goals
=================== ========= ============================================================= =======================

The top's slack, electrical and corners checks pass in the whole run (setup +10.8 ps in func at SS, hold +5.9 ps at FF),
and so does the ECO bank's sdc check: the three failures of release 1.0 are gone. Two findings of this run:

- ir failed at both tops: 4.44% on VDD and 4.46% on VSS (31.1 and 31.2 mV) at ``u_bank0`` of the base top (4.38% and
  4.40% at the ECO top), against 1%. The check takes each hardened block's current from the block's own power run (73.23
  mW a bank, 27.89 mW the tracker) and puts it into one node on M1 at the block's centre; the five lowest voltages of
  its voltage file are those five nodes, and the lowest of the top's own cells is 0.696708 V, 3.3 mV or 0.47%
  (``runs/signoff/calne_rtb_ir_nodes.txt``). The top's ir rows had been taken off the pending list at ``d2e22f7`` on a
  run of the ir check alone (``--only ir``), which read 0.53%. The whole run counts each block with the power of its own
  run (its power check's note) and reads 4.44%, so the removal rested on a partial reading. The rows are back (commit
  ``38b996a``), as ``tool:`` rows. The project's own analysis stands in: ``make ir-rtb_bank ir-rtb_tracker
  ir-calne_rtb`` on this build (placed layouts, typical corner, 20% input activity) gives 0.71% and 0.65% (VDD and VSS)
  in the bank, 0.56% and 0.40% in the tracker and 0.37% and 0.34% at the top's cells. In the top's analysis a
  partition's current enters the top's grid at the partition's supply pins, the M6 straps of its abstract (14 per rail
  in a bank, 11 in the tracker) that the top's M7 straps reach through via arrays: it is drawn in equal parts from the
  grid nodes on those straps (3,374 nodes of 14.5 uA each for ``u_bank0`` on VDD in that run). The power was the one
  that the partition's own analysis wrote to ``build/rtb_bank/ir_power.txt`` and ``build/rtb_tracker/ir_power.txt``, the
  timer's, in which the kit's SRAM views give a bank's nine SRAMs 27.8 mW, so the top took 34.25 mW a bank and 24.19 mW
  for the tracker where their own analyses drew 42.43 and 25.99 mW at 4 mW an SRAM. The sum of 1.08% also added the
  top's worst drop, at its own cells, to the bank's, which are not taken at one place. The analysis now writes the power
  that it draws and reports the top's drop at each partition's supply pins, the worst grid node on them (the partition's
  row of the voltage file: on the release's powers, the grid written out by ``write_pg_spice`` and solved by ngspice
  gave the same worst node for each of the five partitions on both rails). On the build of commit ``5f3b191``, which
  repeats this one, ``make ir-rtb_bank ir-rtb_tracker ir-calne_rtb`` gives 1.84 mV (0.26%) on VDD and on VSS at the pins
  of ``u_bank0`` and ``u_bank1``, 2.90 mV (0.41%) and 2.40 mV (0.34%) at ``u_bank2`` and ``u_bank3``, and 2.10 mV
  (0.30%) and 1.78 mV (0.25%) at ``u_tracker``, within the top's 1%. A partition's own analysis is fed at the same pins,
  so a bank's cells see at most 2.90 + 4.99 = 7.89 mV (1.13%) on VDD and 2.40 + 4.56 = 6.96 mV (0.99%) on VSS, at
  ``u_bank2`` and ``u_bank3``, and the tracker's cells 2.10 + 3.93 = 6.03 mV (0.86%) and 1.78 + 2.83 = 4.61 mV (0.66%),
  of the 3% per rail. With the release's powers the drop at the pins had been 1.49 to 2.34 mV on VDD and 1.49 to 1.94 mV
  on VSS.
- The ECO top's mutants check caught 24 of 30, one fewer than the base top's: its draw from the patched RTL holds the
  base top's changes but one (in the bank's arbiter, which the ECO patches), and the replay pick's credit term stuck at
  1 (``rtb_replay_q.sv:62``, ``'credit_ok | take'``), which the base top's ``timeout`` run catches, survived all twelve
  runs on the ECO revision, whose bank serves replay reads sooner. The stopped-link phase of the ``backpressure`` run
  now times out twelve four-flit packets instead of eight, more than the four replay credits and the replay buffer's
  room can hold (commit ``38b996a``). With it the mutant fails that run in both revisions ("2 packets neither
  acknowledged nor dropped"), the unmutated design passes all twelve runs of both, and ``signoff run
  signoff/calne_rtb_eco.toml --only lock,design,bench,coverage,mutants`` catches 25 of 30, with the base top's five
  survivors.

At commit ``38b996a``, in the same clone and build folder, ``make eco-sources eco-designs`` copied the new bench into
the ECO revision's sources, and the two tops were signed off again with ``--record``, one after the other. No layout
was rebuilt: the runs read the release build.

=================== ========= ============================================================= =======================
Configuration       Time      Verdict                                                       Open
=================== ========= ============================================================= =======================
``calne_rtb``       53.1 min  SIGNOFF OPEN, 27 passed                                       mutants, ir
``calne_rtb-eco``   46.2 min  SIGNOFF OPEN, 27 passed                                       mutants, ir, goals
=================== ========= ============================================================= =======================

Both tops catch 25 of 30 mutants with the five survivors traced in the section calne_rtb below; the ir rows and the
ECO top's goal ``bench_max_replay_wait`` (24 against 9) are open through their rows in ``signoff/pending``. Every other
check passes at both tops. The figures are those of the first round, since the layouts are the same; the ECO top's
verdict lines are in ``runs/signoff/calne_rtb_eco.txt``, the top's in ``runs/signoff/calne_rtb.txt``.

The project's own checks of the recipe, on the same build: four-state reset PASS at every level; flat timing FLAT PASS
on both revisions (func setup +11.9 ps at SS, hold +4.8 ps at FF; ``runs/flat_timing.rst``,
``runs/flat_timing_eco.rst``); scan shift PASS at every level (the top's 12 chains, 51,814 flops; the ECO bank 5,231);
measurements PASS at every level (``runs/*_measure.txt``); hand-off SDC PASS for both modes of every level.

Figures (``runs/signoff.csv``):

=================== ============ ============ ============ =========== ================== ===================
Configuration       Setup (SS)   Hold (FF)    Power        Cells       Die (um2)          Wire (um)
=================== ============ ============ ============ =========== ================== ===================
``rtb_bank``        +32.6 ps     +7.2 ps      73.2 mW      13,586      11,620             182,163
``rtb_tracker``     +55.7 ps     +8.6 ps      27.9 mW      35,915      11,951             250,166
``calne_rtb``       +10.8 ps     +5.9 ps      355.6 mW     44,697      91,538             1,431,500
``rtb_bank-eco``    +32.7 ps     +7.2 ps      72.3 mW      14,173      11,620             182,227
``calne_rtb-eco``   +10.8 ps     +5.9 ps      351.7 mW     44,697      91,538             1,431,500
=================== ============ ============ ============ =========== ================== ===================

Release 1.0 against release 1.1 (``make measure-LEVEL`` on each release build for utilization, hold buffers, skew and
SLVT share):

=============================== ======================= =======================
Figure                          Release 1.0             Release 1.1
=============================== ======================= =======================
Routed utilization, bank        58.9%                   58.7%
Routed utilization, tracker     58.1%                   58.0%
Hold buffers, bank              548 (input ports 408)   493 (input ports 355)
Hold buffers, tracker           223 (input ports 156)   189 (input ports 141)
Hold buffers, top               1,651                   1,609
Skew among registers, SS        26.5 / 7.9 / 36.2 ps    24.8 / 7.6 / 29.7 ps
(bank / tracker / top)
SLVT share, bank / tracker /    0.6 / 1.9 / 10.6%       0.4 / 2.6 / 8.4%
top
Power, bank / tracker / top     73.3 / 27.9 / 355.7 mW  73.2 / 27.9 / 355.6 mW
Setup / hold, bank              +32.2 / +4.7 ps         +32.6 / +7.2 ps
Setup / hold, tracker           +38.5 / +7.4 ps         +55.7 / +8.6 ps
Setup / hold, top               -5.7 / +6.3 ps          +10.8 / +5.9 ps
Flat timing, setup / hold       +18.2 / +6.6 ps         +11.9 / +4.8 ps
=============================== ======================= =======================

The changes between the releases: the partitions' functional inputs take the top's real launch of 30 ps as their least
delay (``cb95e46``, ``runs/clock_hold.rst``), a port gets a buffer wherever it meets a cell other than a buffer or
inverter (``77d23d5``, refined in ``24ff30b``), the top's last stage gives kept buffers SLVT cells on paths with less
than 20 ps of setup slack (``77d23d5``), and the ECO bank's configuration states the least input delay (``95444ea``).

Release 1.0
-----------

``make signoff`` from a clean clone of commit ``2607d29`` with an empty build folder built both revisions of every level
to GDS and views (synthesis to the ECO top's GDS in about 35 minutes, 4 threads for the partitions and 8 for the
top). Its first sign-off run (``rtb_bank``) failed only ``record``: signoff 1.6d fails a configuration that has no
recorded row in ``runs/signoff.csv`` ("run once with --record, and commit it"), where earlier versions wrote the rows
and judged nothing. ``make signoff`` now passes ``--record`` (commit ``c296939``), and the sign-off runs were started
again in the same clone and build folder at that commit. No file that the builds read changed between the two
commits (``git diff 2607d29 c296939`` touches the Makefile's sign-off recipe, the flat-timing targets and documents
only), and make rebuilt nothing. The runs, one at a time, 8 cores:

=================== ========= ============================================================= =======================
Configuration       Time      Verdict                                                       Failed or open
=================== ========= ============================================================= =======================
``rtb_bank``        7 min     SIGNOFF PASS, 28 passed                                       none
``rtb_tracker``     13 min    SIGNOFF PASS, 28 passed                                       none
``calne_rtb``       61 min    SIGNOFF FAIL, 25 passed                                       failed: slack,
                                                                                            electrical; open:
                                                                                            mutants, ir
``rtb_bank-eco``    13 min    SIGNOFF FAIL, 28 passed                                       failed: sdc
``calne_rtb-eco``   65 min    SIGNOFF FAIL, 24 passed                                       failed: slack,
                                                                                            electrical, levels,
                                                                                            goals; open: mutants,
                                                                                            ir
=================== ========= ============================================================= =======================

The ECO top fails slack and electrical for the base top's reasons (below), levels because its bank's run failed, and
its goal ``bench_max_replay_wait``: 24 against 9. The top bench infers a replay's wait from the link, so its figure
holds the tracker's replay pick and the egress as well as the bank; the bank's own read wait, which the top's ports
cannot show, is 7 in the ECO bank's bench (the ECO bank's goal, passed). The goal at the top asks the top bench for a
figure that it does not measure; it stays a listed miss.

Figures (``runs/signoff.csv``, written by these runs):

=================== ============ ============ ============ =========== ================== ===================
Configuration       Setup (SS)   Hold (FF)    Power        Cells       Die (um2)          Wire (um)
=================== ============ ============ ============ =========== ================== ===================
``rtb_bank``        +32.2 ps     +4.7 ps      73.3 mW      13,586      11,620             182,270
``rtb_tracker``     +38.5 ps     +7.4 ps      27.9 mW      35,915      11,951             253,330
``calne_rtb``       -5.7 ps      +6.3 ps      355.7 mW     44,697      91,538             1,423,500
=================== ============ ============ ============ =========== ================== ===================

Before (the sign-off runs at ``b0d0ab2`` and ``277d0d7``, layouts of ``dd51ddb``) and after (release 1.0):

=============================== ======================= =======================
Figure                          Before                  Release 1.0
=============================== ======================= =======================
Routed utilization, bank        65.0%                   58.9%
Routed utilization, tracker     59.9%                   58.1%
Hold buffers, bank              3,169                   548
Hold buffers, tracker           1,018                   223
Hold buffers, top               11,035                  1,651
Skew among registers, SS        34 / not measured /     26.5 / 7.9 / 36.2 ps
(bank / tracker / top)          19 ps (late arrival)
Power, bank / tracker / top     73.6 / 28.0 / 349.9 mW  73.3 / 27.9 / 355.7 mW
Setup / hold, bank              +15.9 / +5.6 ps         +32.2 / +4.7 ps
Setup / hold, tracker           +11.5 / +9.6 ps         +38.5 / +7.4 ps
Setup / hold, top               +16.4 / +4.9 ps         -5.7 / +6.3 ps (+7.6 / +9.2 ps fixed)
Top synthesized cells           27,145                  44,697 (write queue of 26 flits)
=============================== ======================= =======================

The project's own checks of the recipe's last step were run on the same build while the sign-off runs went on
(``make -k check-xreset flat-timing flat-timing-eco scan-flush-... measure-... check-handoff-sdc``), and all passed
once the scan build of the top had the 40-minute limit of ``b748e4c`` (its first build, under ten minutes' limit on the
loaded machine, was stopped; the second took 23 minutes): flat timing FLAT PASS on both revisions (func setup
+18.2 ps at SS, hold +6.6 ps at FF), the shift of all 12 chains of the top (51,814 flops), measurements PASS at every
level. The recipe's own repeat of these checks had not ended when this record was written.

The top's two failures:

- slack: ``output_setup/func/SS: -0.005685 ns``, ``u_tracker/ack_ready`` to ``ack_ready``, 1 of 626 endpoints. The
  path leaves the tracker at 359.0 ps (its rx_clk pin at 94.2 ps), takes two inverters that the repair added and the
  kept ``BUFx4_ASAP7_75t_R`` port buffer (57.7 ps into 10 fF), and arrives at 478.7 ps against 473.0 ps. The flow's
  extraction read this path at +9.3 ps or more, so the last stage's swap of kept buffers to SLVT cells (which acted
  only below 0) left it alone.
- electrical: ``port_buffers: 1 ports meet logic with no buffer or pad between: out_ready``. The placement stage gave
  a port its buffer only where its net had no buffer or inverter at all; ``out_ready`` met a buffer and a gate.

Both are fixed in the flow at commit ``77d23d5``: a port gets a buffer where its net meets any cell other than a buffer
or inverter (22 more port buffers at the top, 655), and the top's last stage gives kept buffers SLVT cells on every
path with less than 20 ps of setup slack (32 buffers; flow setup WNS +10.9 ps, from -17.9 ps before the stage). On
that layout ``signoff run signoff/calne_rtb.toml --only electrical,slack,corners,clocks`` passed electrical (13 of 13),
slack (42 of 42: setup +7.6 ps in func at SS, hold +9.2 ps at FF) and corners; the run was cut by its own 40-minute
limit before clocks had finished, so clocks was not judged on the fixed layout. A whole run of the top and of the
ECO top on the fixed layout has not been made.

The ECO bank failed sdc alone: its configuration had been copied from the base bank's before the base's least input
delay of 20 ps was stated there (``input_pct`` of 0 against the constraints' 2.2%). With the configuration mended
(commit ``95444ea``), ``signoff run signoff/rtb_bank_eco.toml --only sdc`` passes 20 of 20 on the same build. The ECO
bank's other figures: setup +32.4 ps, hold +5.2 ps, 72.3 mW, ``bench_max_replay_wait`` 7, 9 cells added or moved
(``frozen``: 9 added, none moved, resized or removed), equivalence with the patched synthesis proved.

The open items are those of the pending list: mutants 25 of 30 with the same five survivors (below), and ir, where
the check's voltage file holds one node for each hardened block on M1 at its centre (``runs/signoff/calne_rtb_ir_nodes.txt``:
``u_bank0`` at 0.668888 V, 4.44%, against 0.696411 V, 0.51%, at the lowest of the top's own cells). The project's
own analysis on the placed layouts (``make ir-rtb_bank ir-rtb_tracker ir-calne_rtb``, typical corner, 20% input
activity) gives 0.71% (VDD) and 0.65% (VSS) in the bank, 0.56% and 0.40% in the tracker and 0.36% and 0.38% at the
top's cells, so a bank's cells see at most 0.71 + 0.36 = 1.07% on VDD and 0.65 + 0.38 = 1.03% on VSS of the 3% per
rail; the partitions' own sign-off ir checks pass.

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
``b0d0ab2``      17.3 min  SIGNOFF PASS, 27 passed                               none
================ ========= ===================================================== ===============

The run at ``b0d0ab2`` follows the assertions' reset qualifier in ``rtb_meta``, on the same layout, GDS and netlist
as the run at ``ab9f8b8``: setup +11.5 ps, hold +9.6 ps, 28.0 mW, mutants 26 of 30.

The crossings check found one crossing with no entry::

   FAIL  crossings  6 of 7 items passed
         fail unlisted/func: 2 crossings with no [[crossing]] entry: rst_q (tx_clk) to u_tx_reset_rx.stage2 (rx_clk)

This is the tracker's registered tx reset, which clears the rx_clk reset synchronizer of ``ack_ready`` at once. It
is a reset crossing by design and is now listed as one (commit ``5c5633b``). The next run passed every check, with
mutants, gate-level runs, power and DRC included. The last run, on the same layout with the GDS written without time
stamps, gave setup +11.5 ps, hold +9.6 ps and 28.0 mW.

calne_rtb
---------

================ ========= ===================================================== ===============
Commit           Time      Verdict                                               Failed or open
================ ========= ===================================================== ===============
``aa1c471``      49 min    SIGNOFF FAIL, 21 passed                               gatesim, routing, ir, drc,
                                                                                 lvs, levels; open: mutants,
                                                                                 slack
``8cbea9d``      37 min    SIGNOFF OPEN, 27 passed                               open: mutants, ir
``277d0d7``      38 min    SIGNOFF OPEN, 27 passed                               open: mutants, ir
================ ========= ===================================================== ===============

The run at ``277d0d7`` is on the same layout with 48 hold buffers taken out at the acknowledgment inputs and
``scan_in[9]`` (``runs/calne_rtb_route.rst``): setup +16.4 ps, hold +4.9 ps, no router violation, drc and lvs clean,
and the same two checks open. Flat timing passes on it.

Both runs are on layouts of the flow of ``runs/calne_rtb_route.rst`` (units placed by the data flow beside the
tracker's band); the top's configuration gives every tool four times its time-out (``patience = 4``).

The first run (layout of ``aa1c471``) found:

- gatesim: every gate-level run stopped in its first cycle on the tracker's ``write_queue_overflow`` assertion. At the
  top the partitions run as RTL from random register states, and the assertion judged a random queue count before
  the reset had reached it. Each of the three assertions now waits until its reset has been low once (a register with
  a start value that only the assertion reads; synthesis drops it, and the three synthesized netlists stayed byte for
  byte the same). A gate-level run of the top alone then passed 24 of 24 (``--only gatesim``).
- lvs and drc: the three turned banks stood off their places in the GDS (``u_bank3`` at 133.9 to 212.1 um in x and
  -144.0 to 2.3 um in y, for 212.1 to 290.4 and 2.3 to 148.6). The merge script now moves each turned partition
  onto its DEF place; the drc faults (ACTIVE and others where a misplaced bank lay over the spine's cells) went with
  them.
- slack: ``ack_ready`` missed its 500 ps output budget by 2.7 ps at SS behind a BUFx2 port buffer (106 ps into the
  10 fF outside load); the top's port buffers are now BUFx4. ``min_period`` failed on the tracker's tx_clk pin, whose
  view stated 937.7 ps; the tracker's register-to-register paths need 860.9 ps, which its views now state.
- levels: the partitions' RTL had changed (the assertion qualifier) since their passing runs; both were run whole
  again (above).
- ir: see below.

The second run passed every check but two, both on the pending list:

- mutants: 25 of 30 (26 needed). The top bench's slot-reuse phase now frees slot 22 alone, so that a late replay
  copy's stale notice falls there, and a generation compare stuck at 1 on that slot fails the ``full`` run; that
  survivor is caught. Five survivors change nothing that the ports show, by the reasoning below, and were not proved
  equivalent within the tool's time at four times the usual patience.
- ir: 4.46% on VDD and 4.48% on VSS against 1.0%, at ``u_bank0``'s centre. The check's voltage file holds one node for
  each hardened block, on M1 at the block's centre (``u_bank0`` at 41.283, 231.573 um), which takes the block's whole
  current (350 mW over the die, 73.6 mW a bank); the five lowest voltages are those five nodes, and the lowest of any
  standard cell of the top is 0.6958 V (0.61%). A block's current enters the top's grid through its M6 straps over
  the whole block, so the figure is not the drop of the grid, and the row in ``signoff/pending`` says so. The
  project's own analysis of the placed top (``make ir-calne_rtb``, typical corner, 20% input activity, the
  partitions' own power) gives 5.26 mV, 0.75%, at the top's cells. The partitions' own runs give 0.77% and 0.86%.

Figures of the second run: setup slack +16.5 ps, hold slack +4.9 ps, power 349.9 mW on the workload run, 27,145
synthesized cells, 8,062 um2 of placed cells, clock skew 24.5 ps and latency 378 ps at the top's registers, no router
violation, drc and lvs clean, die 292.5 x 308.6 um.

The five survivors, traced with ``+trace`` through all twelve runs of each against the design's own trace (control
fields in every tx and rx cycle):

- ``u_tracker.u_alloc.has_credit`` reset to 0: the pick needs ``has_credit`` and ``sweep_done``; the reset holds
  ``sweep_done`` low for the 64 cycles of the wheel's sweep, and ``has_credit`` is recomputed from the credit count in
  the first cycle after reset.
- ``u_replay.desc_left_q`` reset to 1: the count is read only for a reserved descriptor, and the reservation writes it
  first.
- ``u_bank0.pull_q`` without reset: it differs only in the first cycle of a reset that finds ``rs_pull`` high;
  ``rs_data`` then carries a queued response in the reset's second cycle with ``rs_valid`` at 0, while the top is in
  reset and captures nothing.
- ``u_tracker.u_replay_q.replay_sent`` stuck at 1: the count of replays read and not yet sent stays at zero. The top's
  four credits and eight descriptors still bound the loop, except in the few cycles while a sent replay's notice is
  on its way to the tracker, so the mutant picks some replays a few cycles earlier. The ports show another order and
  timing of replays (in the ``full`` run it replays slot 53 at tx cycle 2231), all within the interface
  specification, which leaves the order and cycle of replays to the design. This is the one survivor that a port
  shows; no check of the bench can fail it without fixing an order that the specification leaves free.
- ``u_tracker.u_wheel.ram_ce`` stuck at 0: the wheel SRAM is never accessed and its read data keep the all-ones start
  of the mutant runs; the bucket compare alone decides every timeout (specification, Wheel timeouts; design review
  S7). From another start it would lose timeouts, but the bench cannot set the start.

The traces of all twelve runs with each survivor match the design's in every cycle, except ``replay_sent`` in the
``full`` run. The bench now also offers a stale acknowledgment in the first rx cycle after every tx reset (a copy of
the RTL whose tracker ignores acknowledgments during the wheel's sweep fails all twelve runs with it and passes all
twelve without it); it kills none of the five. The same five survived ``signoff run signoff/calne_rtb.toml --only
lock,design,bench,coverage,mutants`` on the work tree of ``7d43aa1`` and on a later work tree with the new bench (25 of
30, control 17 of 20, none proved equivalent).

Early checks on the placed layouts
----------------------------------

``signoff run signoff/LEVEL.toml --early`` on the stitched placement of each level (commit ``36cd728``) judged lock,
taps, sdc, constrained and exceptions with ideal clocks: SIGNOFF PARTIAL with every judged check passing, for
``rtb_tracker`` (26,772 timed endpoints, 22 exceptions) and ``calne_rtb`` (55,850 endpoints, 8 exceptions, the
partitions by their final views). CI runs the same check on the bank's placement and on the tracker's and top's
synthesized netlists.
