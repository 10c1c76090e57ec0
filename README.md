# calne-rtb

calne-rtb is the per-packet retransmit store of one port of a 400 Gb/s fabric NIC, in ASAP7 at 1.1 GHz. Packets of up
to four 64-byte flits pass from the transmit pipeline to the link layer, and a copy of each stays in one of 220 slots
until the receiver acknowledges it; a packet that is not acknowledged in time is replayed from the store. The design has
three levels: the top `calne_rtb`, four copies of the bank partition `rtb_bank` (nine 256 x 64 SRAMs each) and the
tracker partition `rtb_tracker` (slot state, allocation, acknowledgments, timeout wheel; two SRAMs). It ships in two
revisions: the base, in which fresh writes always win a bank's SRAM port, and the ECO revision, in which a replay read
that has waited wins and drops the bank's write-ready (`eco/`).

<img src="runs/calne_rtb_route.png" width="280" alt="calne_rtb after routing">

The routed top of release 1.5 (`runs/calne_rtb_route.png`, from the release build of commit 8d104ba; M6 and M7 shown):
banks 0 and 1 on the west and 2 and 3 mirrored on the east, the south banks also mirrored top to bottom so that every
bank's pins face the spine away from the tracker in the middle band. The ingress, steering and write queue stand north
of the tracker, the replay buffer and egress south of it, and the three buses that cross the band run over the tracker
on M7 between repeaters at its edges.

## Status

**Not signed off.** In release 1.5 (commit 8d104ba, below) both partitions and the ECO bank pass sign-off (SIGNOFF
PASS for `rtb_bank`, `rtb_tracker` and `rtb_bank-eco`). The top `calne_rtb` and the ECO top `calne_rtb-eco` end
SIGNOFF OPEN on one row each of `signoff/pending`: ir, a `tool:` row (the check puts each hardened block's whole
current into one node at the block's centre: 4.39% at `u_bank0`). The top bench's twelve runs pass in both revisions,
with sign-off's bench, coverage, mutants and gate-level checks of the tops. The project's own checks pass on both
revisions: flat timing (func SS setup +0.4 ps, FF hold +6.9 ps), scan shift through every chain, the four-state
reset check, the measurements and the hand-off SDC check. `make signoff` therefore ends "not signed off" and exits
non-zero, on the ir rows alone.

What changed against release 1.4:

- Repair of the link's rate at a larger share of one-flit replays (runs/repair_link_rate_share.rst, design review
  S18). The metadata write queue's mark is derived from the latencies (doc/spec.rst, Tracker): a replay pick that the
  queue holds never leaves the link idle when the mark is at least the least pick-to-link time plus two, and the
  queue is the mark plus three deep. The metadata SRAM's input and output registers are taken out, so a replay is on
  `rp_*` four cycles after its pick and leaves the link 15 cycles after it at the least; the mark is 17 and the
  queue 20 (9 and 12 before). One entry select serves the queue's head and the forwarded entry, the wheel's two row
  registers sit behind clock gates and the commit's slot bits are decoded from the index, which keeps the tracker
  inside its outline (11,821 um2, 33,041 cells synthesized against 33,305). Two new phases of the top bench's
  `oneflit` run fail on the sources of release 1.4 and pass now, in both revisions and at seeds 1 to 4: 60% of the
  acknowledgments lost with a timeout of 4 ticks (worst window 987 to 995 flits per 1000 cycles before, 1000 after)
  and 70% lost with a timeout of 2 ticks (992 to 995 before, 1000 after).
- A replay request reaches the top two cycles earlier, so the write queue hazard needs a flit to stay 16 cycles in
  the top's write queue (18 before); the stand-in stimulus reaches 15 (doc/spec.rst, Write queue hazard).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `rtb_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.5, runs/signoff.rst |
| Sign-off, `rtb_tracker` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.5 |
| Sign-off, `calne_rtb` | SIGNOFF PASS | SIGNOFF OPEN, 28 pass; open: ir (tool row) | release 1.5 |
| Sign-off, `rtb_bank-eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release 1.5 |
| Sign-off, `calne_rtb-eco` | PASS, or OPEN on the base's rows | SIGNOFF OPEN, 29 pass; open: ir (tool row); goals pass (`bench_max_replay_link_delay` 7 against 9) | release 1.5 |
| Setup / hold slack, `rtb_bank` (SS / FF) | >= 0 | +44.5 / +9.3 ps | release 1.5 |
| Setup / hold slack, `rtb_tracker` | >= 0 | +30.4 / +5.9 ps | release 1.5 |
| Setup / hold slack, `calne_rtb` | >= 0 | +15.4 / +0.7 ps | release 1.5 |
| Setup / hold slack, `rtb_bank-eco` | >= 0 | +44.5 / +9.3 ps | release 1.5 |
| Flat timing, func / shift at SS and FF | >= 0 | FLAT PASS on both revisions: setup +0.4 ps (func SS, `u_rst_sync` to `out_valid` across the band), hold +6.9 ps (FF) | `make flat-timing flat-timing-eco`, release 1.5, runs/flat_timing.rst, runs/flat_timing_eco.rst |
| ECO: longest replay-read wait, starvation | <= 9 bank cycles | 7 (ECO bank bench) | sign-off goal `bench_max_replay_wait` of `rtb_bank-eco`, release 1.5 |
| ECO: extra link delay of a replayed one-flit packet under starvation, over a calm replay at the same tick phase | <= 9 cycles, derived from the ECO rule (doc/spec.rst, Replay delay under starvation) | 7 (215 in the base) | sign-off goal `bench_max_replay_link_delay` of `calne_rtb-eco`, release 1.5 |
| ECO: cells added or moved in the routed bank | <= 150 | 9 added, 0 moved, resized or removed | sign-off frozen and goals, release 1.5 |
| Link flits per 1000 cycles | a flit in every cycle under any mix (doc/spec.rst); a pick held by the metadata write queue never idles the link (bound in doc/spec.rst, Tracker) | 1000 in the workload runs; 1000 in every window of the sustained one-flit mixes (`oneflit`: 40% and 60% of acknowledgments lost with a timeout of 4 ticks, 70% with 2) and in the replay-only phase; 150 flits in 150 cycles from a one-flit replay backlog (`replay`); 994 in the starved phase, whose write stalls the ECO addresses; both revisions, seeds 1 to 4 for the mixes and the backlog | top bench, release 1.5, runs/repair_link_rate_share.rst, runs/repair_link_rate.rst |
| Configuration in band with replay off and every packet lost | the configuration packet that turns replay on is taken | taken 6 cycles (four-flit packets) and 1 cycle (one-flit) after the 220th packet left; never within 30,000 cycles before the repair | top bench `full` and `oneflit`, runs/repair_replay_en.rst |
| Utilization, routed partitions | 56%, within 55 to 57% | 56.4% bank, 56.8% tracker | `make measure-LEVEL`, runs/*_measure.txt (release 1.5) |
| Die area | bank 11,700, tracker 12,000, top 92,000 um2 | 11,686 / 11,821 / 91,769 um2 | sign-off goals, release 1.5 |
| Skew among a level's registers, SS | <= 40 ps | bank 20.7, tracker 14.0 (rx 1.9), top 28.7 ps | `make measure-LEVEL`, release 1.5 |
| Hold buffers by class, bank | SRAM and input classes near zero | SRAM inputs 0, input ports 95, scan links 33, register to register 1 (129 in all) | `make measure-rtb_bank`, release 1.5 |
| Hold buffers by class, tracker | as the bank | SRAM inputs 0, input ports 40, scan links 59, register to register 4 (103 in all) | `make measure-rtb_tracker`, release 1.5 |
| Router violations, every level | 0 | 0 | flow logs, sign-off routing |
| Static IR drop per rail | 3% (2% partition + 1% top) | partitions pass sign-off's ir; top: sign-off's check reads 4.39% at the node where it puts a bank's whole current (tool row); the project's own analysis, `make ir-calne_rtb`, reads 0.29% / 0.31% (VDD / VSS) at the top's cells and at most 0.44% / 0.37% at a partition's supply pins (u_bank2 and u_bank3), 1.25% / 1.11% with the partition's own drop | release 1.5, runs/signoff.rst |
| SLVT share | <= 28% | 2.0% bank, 6.2% tracker, 6.9% top | runs/*_measure.txt (release 1.5) |
| Cells synthesized, top / bank / tracker | ceilings 54,000 / 40,000 / 44,000 | 47,247 / 13,459 / 33,041 | runs/*_measure.txt (release 1.5) |
| Cells placed, top / bank / tracker | about 113,000 in all (statement of work, opening paragraph) | 62,878 / 14,934 / 35,368; 157,982 in all (62,878 + 4 x 14,934 + 35,368), 1.40 times the statement's figure; taps and fillers not counted; at the top 16,816 beyond synthesis: band repeaters 4,156, hold buffers 1,894, clock tree 1,744, port buffers 637, scan enable tree 579, and setup and slew repairs and rebuilt logic (runs/calne_rtb_measure.txt) | `make measure-LEVEL`, release 1.5 |
| Mutants | 26 of 30, 14 of 20 control | top 26 and 16, the same eight survivors as release 1.4 (runs/signoff/calne_rtb.txt); bank, tracker and ECO revision in runs/signoff.rst | release 1.5 |
| Equivalence of netlists with the RTL | proved | equivalent at every level and in the ECO bank | sign-off equiv and rtl, release 1.5 |
| Scan shift through every chain | passes; no chain longer than the tracker's | pass at every level of both revisions; longest chain the tracker's chain 8, 6,323 flops | `make scan-flush-LEVEL`, `make scan-flush-calne_rtb_eco`, release 1.5 |
| Four-state reset, hand-off SDC | pass | pass at every level | `make check-xreset check-handoff-sdc`, release 1.5 |
| Write queue hazard: a replay request meets a queued write of its slot | reached by a run, or shown unreachable (a flit's stay under 16 cycles) | base: stay at most 1 cycle, proved; ECO: a stay of 15 cycles reached by a stand-in stimulus; the bound of 15 that would rule the case out not run (17, then the bound, was not decided; open); the unit bench reaches the case 1,501 times | `make formal-write-queue`, `make probe-stay-anneal`, `make test-write-queue-unit`; doc/spec.rst (Write queue hazard) |

Open, with their figures in `signoff/pending` where sign-off judges them:

- The top's ir check (tool row): it feeds each hardened block's whole current into one M1 node at the block's centre
  and reports 4.39% on VDD there, while the lowest of the top's own cells reads 0.47% (runs/signoff/calne_rtb_ir_nodes.txt);
  the top's figure rests on the project's own analysis, `make ir-calne_rtb` (at most 0.44% at a partition's supply
  pins on the release 1.5 build).
- The partitions' input ports keep hold buffers: 95 a bank and 40 in the tracker, against the target of near zero;
  the bank's serve the write data, hold at SS where a port's least delay does not grow with the corner, and the
  tracker's its acknowledgment inputs, whose least delay stays 0 (runs/clock_hold.rst, runs/area_power.rst).
- `make check-floorplan-rtb_tracker` fails on one row, which `make signoff` does not run: the wheel SRAM stands
  0.012 um out of the core, as it has since the tracker's floorplan was made (runs/repair_utilization.rst).
- The acknowledgment crossing's unit bench forces one split outcome at the reset's edge and models no metastability;
  `in_any` and `rx_reset_q` still sample signals that an asynchronous reset can change just before the edge
  (runs/repair_ack_reset.rst).
- No run of the top bench reaches a replay of a slot whose write is still queued (design review S5). The unit bench of
  `make test-write-queue-unit` does, with stand-ins for the tracker and the banks (1,501 cases,
  runs/write_queue_unit.rst). The base revision's flits stay at most 1 cycle (proved). In the ECO revision a
  stand-in stimulus reaches a stay of 15 cycles, one below the 16 that the case needs since the replay request comes
  two cycles earlier; a bound of 17 was not decided by abc pdr, abc dprove or rIC3, and the bound of 15 that
  `make formal-write-queue` now asks for was not run (it is proved only if 15 is the longest stay), so that target
  fails or is undecided (doc/spec.rst, Write queue hazard).
- The `starve` run does not fail a measured replay delay below the calm delay at its tick phase, which the derivation
  rules out: a copy of the bench that takes the phase modulo 32 passes (doc/spec.rst, Replay delay under starvation).
- Placed cells: 157,982 in all, 1.40 times the statement of work's "about 113,000"; no logic is added or removed for
  size, and the growth is the layout's buffers; the top keeps 16,816 cells beyond synthesis against the aim of 15,000
  (runs/calne_rtb_measure.txt, runs/layout_cells.rst).
- The write queue's bound (doc/spec.rst, Tracker) takes the latencies from the RTL (pick to link 15 cycles at the
  least, a fresh write one cycle after its first flit) and covers a replay whose bank read waits up to three cycles
  for the bank's fresh writes; a longer wait, as in the base revision's starved bank, can still idle the link. The
  limit of 24 replays read and not sent rests on runs (the loop it covers is 15 to 19 cycles in the bench), not on a
  derived bound. The backlog phase finds the tick boundary with a fixed offset of 22 cycles measured on the RTL.
- Flat timing's setup margin at SS is 0.4 ps, on the top's path from the tx reset synchronizer to `out_valid` across
  the tracker's band; the top's own sign-off reads +15.4 ps, and its hold +0.7 ps at the acknowledgment inputs of the
  tracker (runs/flat_timing.rst, runs/signoff.rst).
- The probe and proof records of the write queue hazard (doc/spec.rst) name the commits they ran on; of them only
  `make formal-write-queue-base` (PASS), `-low-bound` (trace at step 36) and `make probe-stay-anneal` (stay 15) were
  run again on the repaired sources, with the tracker stand-in's eight credits.
- The wheel's rows never change a timeout; the bucket compare alone decides (design review S7, a listed weakness).

## Release 1.5

Release 1.5 is commit 8d104ba; the records of its run are committed after it. `make signoff` from a clean clone of that
commit beside the locked limits (LOCK PASS), with an empty build folder, built both revisions of every level to GDS
and signed off each configuration with `--record`, the project's own checks beside the runs (runs/signoff.rst,
runs/signoff.csv, runs/signoff/*.txt, runs/*_measure.txt, runs/flat_timing*.rst and the layout pictures), in 82.9
minutes. It ended "own checks: passed" and "not signed off", on the two tops' ir rows alone. After the run, only the
text of the `measure-rtb_tracker` row of `signoff/pending` changed (its figure, 41 to 40 hold buffers); `make
ir-calne_rtb` was run on the release build.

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
