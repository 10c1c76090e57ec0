# calne-rtb

calne-rtb is the per-packet retransmit store of one port of a 400 Gb/s fabric NIC, in ASAP7 at 1.1 GHz. Packets of up
to four 64-byte flits pass from the transmit pipeline to the link layer, and a copy of each stays in one of 220 slots
until the receiver acknowledges it; a packet that is not acknowledged in time is replayed from the store. The design has
three levels: the top `calne_rtb`, four copies of the bank partition `rtb_bank` (nine 256 x 64 SRAMs each) and the
tracker partition `rtb_tracker` (slot state, allocation, acknowledgments, timeout wheel; two SRAMs). It ships in two
revisions: the base, in which fresh writes always win a bank's SRAM port, and the ECO revision, in which a replay read
that has waited wins and drops the bank's write-ready (`eco/`).

<img src="runs/calne_rtb_route.png" width="280" alt="calne_rtb after routing">

The routed top of release 1.4 (`runs/calne_rtb_route.png`, from the release build of commit ab0c5a4; M6 and M7 shown):
banks 0 and 1 on the west and 2 and 3 mirrored on the east, the south banks also mirrored top to bottom so that every
bank's pins face the spine away from the tracker in the middle band. The ingress, steering and write queue stand north
of the tracker, the replay buffer and egress south of it, and the three buses that cross the band run over the tracker
on M7 between repeaters at its edges.

## Status

**Not signed off.** In release 1.4 (commit ab0c5a4, below) both partitions and the ECO bank pass sign-off (SIGNOFF
PASS for `rtb_bank`, `rtb_tracker` and `rtb_bank-eco`). The top `calne_rtb` and the ECO top `calne_rtb-eco` end
SIGNOFF OPEN on one row each of `signoff/pending`: ir, a `tool:` row (the check puts each hardened block's whole current into one node at the block's centre: 4.39% at `u_bank0`). The top bench's twelve runs pass in both revisions, so sign-off's bench, coverage, mutants and gate-level
checks of the tops run and pass again. The project's own checks pass on both revisions: flat timing (func SS setup +20.7 ps, FF hold +3.0 ps), scan shift through every chain, the four-state reset check, the measurements and the hand-off SDC check. `make signoff` therefore ends "not signed off" and exits non-zero, on the ir rows alone.

What changed against release 1.3:

- Repair of the link's rate when many one-flit packets are replayed (runs/repair_link_rate.rst, design review S17).
  The tracker holds eight replay credits (the top's request queue has eight entries), the top keeps 16 replay
  descriptors and reads both issue candidates' fields beside the choice, up to 24 replays may be read and not yet
  sent, and the metadata write queue has twelve entries and lets a replay read while at most nine writes wait. Clock
  gates on the write queue's entries and on each slot's timer buckets keep the tracker inside its outline (11,845
  um2, 33,305 cells synthesized against 35,658). Two new bench phases fail on the sources of release 1.3 and pass
  now, in both revisions and at seeds 1 to 4: a sustained one-flit mix with 40% of acknowledgments lost (the last
  phase but one of `oneflit`: worst window 983 to 991 flits per 1000 cycles before, 1000 after) and a backlog of
  200 one-flit replays (the last phase of `replay`: 150 flits in 298 cycles before, in 150 after). The replay run's
  replay-only phase now reads 1000.
- Top layout: band repeaters are BUFx6f; the final stage gives a near repeater a BUFx8 or BUFx12f SLVT cell where its
  SLVT twin leaves the far input over 288 ps, and repairs pins over the slew limit on the routed wires, working to
  300 ps at the top; the top's repairs may spend 20% of area for 1% of period.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `rtb_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.4, runs/signoff.rst |
| Sign-off, `rtb_tracker` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.4 |
| Sign-off, `calne_rtb` | SIGNOFF PASS | SIGNOFF OPEN, 28 pass; open: ir (tool row) | release 1.4 |
| Sign-off, `rtb_bank-eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release 1.4 |
| Sign-off, `calne_rtb-eco` | PASS, or OPEN on the base's rows | SIGNOFF OPEN, 29 pass; open: ir (tool row); goals pass (`bench_max_replay_link_delay` 7 against 9) | release 1.4 |
| Setup / hold slack, `rtb_bank` (SS / FF) | >= 0 | +44.5 / +9.3 ps | release 1.4 |
| Setup / hold slack, `rtb_tracker` | >= 0 | +56.3 / +7.1 ps | release 1.4 |
| Setup / hold slack, `calne_rtb` | >= 0 | +10.7 / +6.1 ps | release 1.4 |
| Setup / hold slack, `rtb_bank-eco` | >= 0 | +44.5 / +9.3 ps | release 1.4 |
| Flat timing, func / shift at SS and FF | >= 0 | FLAT PASS on both revisions: setup +20.7 ps (func SS), hold +3.0 ps (FF) | `make flat-timing flat-timing-eco`, release 1.4, runs/flat_timing.rst, runs/flat_timing_eco.rst |
| ECO: longest replay-read wait, starvation | <= 9 bank cycles | 7 (ECO bank bench) | sign-off goal `bench_max_replay_wait` of `rtb_bank-eco`, release 1.4 |
| ECO: extra link delay of a replayed one-flit packet under starvation, over a calm replay at the same tick phase | <= 9 cycles, derived from the ECO rule (doc/spec.rst, Replay delay under starvation) | 7 (122 in the base) | sign-off goal `bench_max_replay_link_delay` of `calne_rtb-eco`, release 1.4 |
| ECO: cells added or moved in the routed bank | <= 150 | 9 added, 0 moved, resized or removed | sign-off frozen and goals, release 1.4 |
| Link flits per 1000 cycles | a flit in every cycle under any mix (doc/spec.rst) | 1000 in the workload runs; 1000 in every window of the sustained one-flit mix with 40% of acknowledgments lost (`oneflit`) and in the replay-only phase; 150 flits in 150 cycles from a one-flit replay backlog (`replay`); 994 in the starved phase, whose write stalls the ECO addresses; both revisions, seeds 1 to 4 for the mix and the backlog | top bench, release 1.4, runs/repair_link_rate.rst |
| Configuration in band with replay off and every packet lost | the configuration packet that turns replay on is taken | taken 6 cycles (four-flit packets) and 1 cycle (one-flit) after the 220th packet left; never within 30,000 cycles before the repair | top bench `full` and `oneflit`, runs/repair_replay_en.rst |
| Utilization, routed partitions | 56%, within 55 to 57% | 56.4% bank, 56.4% tracker | `make measure-LEVEL`, runs/*_measure.txt (release 1.4) |
| Die area | bank 11,700, tracker 12,000, top 92,000 um2 | 11,686 / 11,845 / 91,837 um2 | sign-off goals, release 1.4 |
| Skew among a level's registers, SS | <= 40 ps | bank 20.7, tracker 17.6 (rx 2.3), top 27.4 ps | `make measure-LEVEL`, release 1.4 |
| Hold buffers by class, bank | SRAM and input classes near zero | SRAM inputs 0, input ports 95, scan links 33, register to register 1 (129 in all) | `make measure-rtb_bank`, release 1.4 |
| Hold buffers by class, tracker | as the bank | SRAM inputs 0, input ports 44, scan links 69, register to register 0 (113 in all) | `make measure-rtb_tracker`, release 1.4 |
| Router violations, every level | 0 | 0 | flow logs, sign-off routing |
| Static IR drop per rail | 3% (2% partition + 1% top) | partitions pass sign-off's ir; top: sign-off's check reads 4.39% at the node where it puts a bank's whole current (tool row, release 1.4); the project's own analysis, `make ir-calne_rtb`, read 0.37% / 0.35% (VDD / VSS) at the top's cells and at most 0.38% / 0.32% at a partition's supply pins on the release 1.3 build and was not repeated on release 1.4, whose top grid is unchanged | release 1.4 and 1.3, runs/signoff/calne_rtb_ir_nodes.txt (release 1.3), runs/signoff.rst |
| SLVT share | <= 28% | 2.0% bank, 7.0% tracker, 8.9% top | runs/*_measure.txt (release 1.4) |
| Cells synthesized, top / bank / tracker | ceilings 54,000 / 40,000 / 44,000 | 47,247 / 13,459 / 33,305 | runs/*_measure.txt (release 1.4) |
| Cells placed, top / bank / tracker | about 113,000 in all (statement of work, opening paragraph) | 63,628 / 14,934 / 35,082; 158,446 in all (63,628 + 4 x 14,934 + 35,082), 1.40 times the statement's figure; taps and fillers not counted; at the top 17,721 beyond synthesis: band repeaters 4,148, clock tree 2,276, hold buffers 1,608, port buffers 637, scan enable tree 579, and setup and slew repairs and rebuilt logic (runs/calne_rtb_measure.txt) | `make measure-LEVEL`, release 1.4 |
| Mutants | 26 of 30, 14 of 20 control | top 26 and 17 (survivors in runs/repair_link_rate.rst); bank, tracker and ECO revision in runs/signoff.rst | release 1.4 |
| Equivalence of netlists with the RTL | proved | equivalent at every level and in the ECO bank | sign-off equiv and rtl, release 1.4 |
| Scan shift through every chain | passes; no chain longer than the tracker's | pass at every level of both revisions; longest chain the tracker's chain 8, 6,310 flops | `make scan-flush-LEVEL`, `make scan-flush-calne_rtb_eco`, release 1.4 |
| Four-state reset, hand-off SDC | pass | pass at every level | `make check-xreset check-handoff-sdc`, release 1.4 |
| Write queue hazard: a replay request meets a queued write of its slot | reached by a run, or shown unreachable (a flit's stay under 18 cycles) | base: stay at most 1 cycle, proved; ECO: a stay of 15 cycles reached by a stand-in stimulus, the bound of 17 not decided (open); the unit bench reaches the case 1,501 times | `make formal-write-queue`, `make probe-stay-anneal`, `make test-write-queue-unit`; doc/spec.rst (Write queue hazard) |

Open, with their figures in `signoff/pending` where sign-off judges them:

- The top's ir check (tool row): it feeds each hardened block's whole current into one M1 node at the block's centre
  and reports 4.39% on VDD there, while the lowest of the top's own cells reads 0.47% (runs/signoff/calne_rtb_ir_nodes.txt);
  the top's figure rests on the project's own analysis, `make ir-calne_rtb` (at most 0.38% at a partition's supply
  pins on the release 1.3 build, not repeated on release 1.4, whose top grid is unchanged).
- The partitions' input ports keep hold buffers: 95 a bank and 44 in the tracker, against the target of near zero;
  the bank's serve the write data, hold at SS where a port's least delay does not grow with the corner, and the
  tracker's its acknowledgment inputs, whose least delay stays 0 (runs/clock_hold.rst, runs/area_power.rst).
- `make check-floorplan-rtb_tracker` fails on one row, which `make signoff` does not run: the wheel SRAM stands
  0.012 um out of the core, as it has since the tracker's floorplan was made (runs/repair_utilization.rst).
- The acknowledgment crossing's unit bench forces one split outcome at the reset's edge and models no metastability;
  `in_any` and `rx_reset_q` still sample signals that an asynchronous reset can change just before the edge
  (runs/repair_ack_reset.rst).
- No run of the top bench reaches a replay of a slot whose write is still queued (design review S5). The unit bench of
  `make test-write-queue-unit` does, with stand-ins for the tracker and the banks (1,501 cases,
  runs/write_queue_unit.rst). The base revision's flits stay at most 1 cycle (proved); the ECO revision's bound of 17
  cycles, which would rule the case out, was not decided by abc pdr, abc dprove or rIC3, so `make formal-write-queue`
  fails (doc/spec.rst, Write queue hazard).
- The `starve` run does not fail a measured replay delay below the calm delay at its tick phase, which the derivation
  rules out: a copy of the bench that takes the phase modulo 32 passes (doc/spec.rst, Replay delay under starvation).
- Placed cells: 158,446 in all, 1.40 times the statement of work's "about 113,000"; no logic is added or removed for
  size, and the growth is the layout's buffers; the top keeps 17,721 cells beyond synthesis against the aim of 15,000
  (runs/calne_rtb_measure.txt, runs/layout_cells.rst).
- The link-rate repair rests on the bench's runs: the write queue's mark of 9 and the 24 reads in flight were chosen
  from runs (runs/repair_link_rate.rst), and no bound on the lag between a replay's read and its flit is derived. The
  backlog phase finds the tick boundary with a fixed offset of 24 cycles measured on the RTL.
- The probe and proof records of the write queue hazard (doc/spec.rst) name the commits they ran on; of them only
  `make formal-write-queue-base` (PASS), `-low-bound` (trace at step 36) and `make probe-stay-anneal` (stay 15) were
  run again on the repaired sources, with the tracker stand-in's eight credits.
- The wheel's rows never change a timeout; the bucket compare alone decides (design review S7, a listed weakness).

## Release 1.4

Release 1.4 is commit ab0c5a4; the records of its run are committed after it. `make signoff` from a clean clone of that
commit beside the locked limits (LOCK PASS), with an empty build folder, built both revisions of every level to GDS
and signed off each configuration with `--record`, the project's own checks beside the runs (runs/signoff.rst,
runs/signoff.csv, runs/signoff/*.txt, runs/*_measure.txt, runs/flat_timing*.rst and the layout pictures), in 58.7
minutes. It ended "own checks: passed" and "not signed off", on the two tops' ir rows alone.

## Release 1.3

Release 1.3 is commit 11cd4d4; the records of its run are committed after it. `make signoff` from a clean clone of that
commit beside the locked limits, with an empty build folder, built both revisions of every level to GDS and signed
off each configuration with `--record`, the project's own checks beside the runs, in 65.9 minutes (runs/signoff.rst,
runs/signoff.csv, runs/signoff/*.txt, the layout pictures runs/*_place.png and runs/*_route.png). A first whole run at
commit 8ea5d16 showed three faults that 11cd4d4 mends: 14 bench runs at the top against sign-off's 12, one pin over
the slew limit at the top, and a pending row that stopped the ECO top's run (runs/signoff.rst, Release 1.3).

## Release 1.2

Release 1.2 is commit 8ecb11f; the records of its runs are committed after it. `make signoff` from a clean clone of
that commit with an empty build folder built both revisions of every level to GDS in 9 minutes and signed off each
configuration with `--record` in 65 minutes, the project's own checks beside the runs (runs/signoff.rst,
runs/signoff.csv, runs/signoff/*.txt); it ended with its summary and exited non-zero. The ECO top's goals check passed
the renamed goal but failed on the pending row that still stood for it; the row was removed (da5a1c9, no build or
bench input changed) and the ECO top was signed off again in the same clone and build folder. What changed against
release 1.1: the top bench's `starve` run (the ECO goal's figure measured at equal tick phases, and the write queue
hazard phase), the top's scan chains balanced against the tracker's chain 8, the ECO top's shift check, the sign-off
summary of `make signoff`, placed cells and the top's drop at the partitions' supply pins in the measurements.

## Release 1.1

Release 1.1 is commit 38b996a; the records of its runs are committed after it. `make signoff` from a clean clone of
commit `5ec0a14` with an empty build folder built both revisions of every level to GDS in 17 minutes and signed off each
configuration with `--record` in 124 minutes, the project's own checks beside the runs (runs/signoff.rst,
runs/signoff.csv, runs/signoff/*.txt). That run showed two faults in what had landed: the top's ir rows had been taken
off the pending list on a run of the ir check alone, and the ECO top's bench let one more mutant survive than the base
top's. Commit `38b996a` put the rows back and gave the top bench's stopped-link phase twelve packets; no file that the
builds read changed, and the two tops' sign-off runs were made again in the same clone and build folder at that commit
(53 and 46 minutes). Its verdicts are those of the first rows of the table.

## Release 1.0

Release 1.0 is commit c296939 (runs/signoff.rst): `rtb_bank` and `rtb_tracker` SIGNOFF PASS; `calne_rtb` SIGNOFF FAIL
on slack (`ack_ready`, -5.7 ps at SS) and electrical (`out_ready` had no port buffer); `rtb_bank-eco` SIGNOFF FAIL on
sdc (its configuration still stated a least input delay of 0); `calne_rtb-eco` SIGNOFF FAIL on the base top's slack
and electrical, on levels and on its goal `bench_max_replay_wait`. The three causes were fixed in commits 77d23d5 and
95444ea, and release 1.1 shows them gone.

## Running

The test command that CI calls is `make ci`. It needs the machine's tools: the sign-off command `signoff`, Verilator,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make test` | the three testbenches on the RTL and the acknowledgment crossing's unit bench (`make test-ack-cdc`: a reset's edge split forced in the crossing, every delivered word checked) |
| `make test-bank-eco`, `make test-top-eco` | the bank and top benches on the ECO revision (patches of `eco/` applied to a copy) |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks at every level; the bank's flow through its stitched placement, with its netlist proved equal to the RTL and the floorplan targets checked; early constraint checks; the four-state reset check; the acknowledgment crossing's unit bench; the write queue unit bench and its bad input |
| `make check-tools` | the machine's tools that the build calls are on PATH (`tools/check_tools.sh`, which CI runs first) |
| `make synth` | synthesis of the three levels |
| `make equiv`, `make equiv-LEVEL` | each level's netlist proved equal to its RTL |
| `make final-LEVEL` | one level from its netlist to GDS and hand-off views (the top on the partitions' views) |
| `make final-rtb_bank_eco`, `make final-calne_rtb_eco` | the ECO revision: the scripted ECO on the base bank's routed database, and the top with the ECO bank |
| `make signoff` | both revisions from a clean checkout to GDS, then `signoff run --record` of each configuration and the project's own checks; it ends with each configuration's verdict line and exits 1 unless every verdict is SIGNOFF PASS and the own checks pass |
| `make measure-LEVEL` | the targets that sign-off does not measure: utilization, channels, skew, hold buffers by class, cells |
| `make flat-timing`, `make flat-timing-eco` | the hierarchy timed flat in both modes at SS and FF, per revision |
| `make scan-flush-LEVEL`, `make scan-flush-calne_rtb_eco` | a pattern shifted through every scan chain of a level's final netlist |
| `make port-launch` | the top's launch at every partition input in the flat design (FF), against each partition's least input delay, with the flat hold slack behind each pin group (`checks/port_launch.tcl`); `make port-launch-fault` shows it failing on a bad input |
| `make layout-cells-LEVEL` | a level's inserted cells by class, grouped by the driver at the root of the net tree that they serve, with loads and spread (`checks/layout_cells.tcl`); `make layout-cells-fault` shows it failing on a bad input |
| `make test-write-queue-unit` | the unit bench of the top's steering, write queue, replay and egress with stand-ins for the tracker and the banks, whose write-ready has long low stretches (`checks/unit/`): replay requests that meet a queued write of their slot, every replayed flit checked against the data written; it fails when no such request occurs, and covers the ECO revision while `eco/rtl.patch` changes none of its sources |
| `make test-write-queue-unit-mutant` | the same bench on a copy of `rtb_replay.sv` without the hazard compare; it passes only when the bench fails there with replayed flits that differ from the data written |
| `make probe-write-queue` | the top bench's runs of both revisions with a probe bound into the write queue and the replay module: longest stay of a flit, shortest gap to a replay request, requests that met a queued write (a measurement beside the bench, doc/spec.rst, Write queue hazard) |
| `make formal-write-queue` | proofs of a bound on a flit's stay in the top's write queue (doc/spec.rst, Write queue hazard): 1 cycle in the base revision (proved), 17 in the ECO revision (not decided; the target fails), and a run with a bound of 9 that must give a trace |
| `make probe-stay-search`, `make probe-stay-anneal` | random policies, and the stimulus of an annealing search (`tests/cases/write_queue_stay_15.txt`), of a tracker stand-in on the ECO top: longest stays in the write queue (measurements beside the proof) |
| `make model` | the two protocol models (outside CI) |

`build/` holds everything built; make it a link to a folder outside the checkout.

## Documents

- `doc/spec.rst`: the specification (pipeline, floorplan, clock plan, resets, timing budget).
- `doc/interface.rst`: ports and interfaces of every level, cycle by cycle, with both revisions' rule at the bank.
- `doc/design_review.rst`: the faults found in the plan and in the first full pass, their fixes and the tests that
  cover them.
- `doc/integration.rst`: hand-off views of both revisions, clocks, resets, port budgets, test and power.
- `runs/`: the records of the runs that decided something (`runs/signoff.rst`, `runs/clock_hold.rst`, `runs/eco.rst`
  and the layout records), the table of runs `runs/runs.csv` and the layout pictures.
- `tools/README.rst`: the tools and which one runs each step.
