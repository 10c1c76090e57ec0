# calne-rtb

calne-rtb is the per-packet retransmit store of one port of a 400 Gb/s fabric NIC, in ASAP7 at 1.1 GHz. Packets of up
to four 64-byte flits pass from the transmit pipeline to the link layer, and a copy of each stays in one of 220 slots
until the receiver acknowledges it; a packet that is not acknowledged in time is replayed from the store. The design has
three levels: the top `calne_rtb`, four copies of the bank partition `rtb_bank` (nine 256 x 64 SRAMs each) and the
tracker partition `rtb_tracker` (slot state, allocation, acknowledgments, timeout wheel; two SRAMs). It ships in two
revisions: the base, in which fresh writes always win a bank's SRAM port, and the ECO revision, in which a replay read
that has waited wins and drops the bank's write-ready (`eco/`).

<img src="runs/calne_rtb_route.png" width="280" alt="calne_rtb after routing">

The routed top of release 1.2 (`runs/calne_rtb_route.png`, from the release build of commit 8ecb11f; M6 and M7 shown):
banks 0 and 1 on the west and 2 and 3 mirrored on the east, the south banks also mirrored top to bottom so that every
bank's pins face the spine away from the tracker in the middle band. The ingress, steering and write queue stand north
of the tracker, the replay buffer and egress south of it, and the three buses that cross the band run over the tracker
on M7 between repeaters at its edges.

## Status

**Not signed off.** In release 1.2 (below) both partitions and the ECO bank pass sign-off (SIGNOFF PASS for
`rtb_bank`, `rtb_tracker` and `rtb_bank-eco`). The top `calne_rtb` and the ECO top `calne_rtb-eco` end SIGNOFF OPEN on
the same two rows of `signoff/pending`: mutants (25 of 30, 26 needed) and ir (a `tool:` row: the check puts each
hardened block's whole current into one node at the block's centre). The ECO top's goal, now the replay's extra link
delay under starvation against the bound derived in doc/spec.rst, passes (7 against 9). Every other check of sign-off
passes at every level, with slack, electrical, corners, drc and lvs at both tops. Flat timing, scan shift (longest chain
6,078 flops), the four-state reset check, the measurements and the hand-off SDC check pass on both revisions, and every
routed partition lies inside the 53 to 59% utilization band. `make signoff` therefore ends "not signed off" and exits
non-zero. The same recipe from a clean clone of commit 5c769ec on a replaced machine gave release
1.2's recorded verdicts (the lock check not applicable in the clone) and every sign-off figure exactly, the ir rows
included (runs/signoff.rst, Release 1.2 repeated on a replaced
machine).

**After release 1.2 (not a release yet).** Area and power recovery is under way (runs/area_power.rst): the
partitions' input budgets follow the top's launch measured in the flat design (`make port-launch`), the layout's
repairs may use the fractional-drive and delay cells, the partitions' input port buffers are delay cells, the scan
enable net gets a tree planned by place, the top's placer keeps none of its own buffers, and two clock gates (the
bank's write input registers, the tracker's timer buckets) stop registers that hold from taking every clock edge.
Measured on the working build: routed utilization 57.6% in the bank (above the 57% bound, open) and 56.7% in the
tracker, against 58.7% and 58.0%; the top's cells beyond synthesis 16,533 against 19,970 (aim: at most 15,000, open),
159,812 placed cells in all against 165,999; power on the workloads 72.46 mW a bank, 26.34 mW in the tracker and
34.43 mW in the top's own cells (an earlier build of the top), against 73.23, 27.89 and 34.63 mW. Flat timing passes
with setup +5.4 ps at SS and hold 0.0 ps at FF (runs/flat_timing.rst). The table below is still release 1.2's.
Release 1.3, one `make signoff` from a clean clone beside the locked limits, has not been run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `rtb_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.2, runs/signoff.rst |
| Sign-off, `rtb_tracker` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.2 |
| Sign-off, `calne_rtb` | SIGNOFF PASS | SIGNOFF OPEN, 27 pass; open: mutants (25 of 30), ir (tool row) | release 1.2 |
| Sign-off, `rtb_bank-eco` | SIGNOFF PASS | SIGNOFF PASS, 29 checks | release 1.2 |
| Sign-off, `calne_rtb-eco` | PASS, or OPEN on the base's rows | SIGNOFF OPEN, 28 pass; open: mutants (25 of 30), ir (tool row); goals pass (`bench_max_replay_link_delay` 7 against 9) | release 1.2 (second round of the ECO top, commit da5a1c9) |
| Setup / hold slack, `rtb_bank` (SS / FF) | >= 0 | +32.6 / +7.2 ps | release 1.2 |
| Setup / hold slack, `rtb_tracker` | >= 0 | +55.7 / +8.6 ps | release 1.2 |
| Setup / hold slack, `calne_rtb` | >= 0 | +8.6 / +9.0 ps | release 1.2 |
| Setup / hold slack, `rtb_bank-eco` | >= 0 | +32.7 / +7.2 ps | release 1.2 |
| Flat timing, func / shift at SS and FF | >= 0 | FLAT PASS on both revisions: setup +9.9 ps (func SS), hold +7.9 ps (FF) | `make flat-timing flat-timing-eco`, release 1.2 build, runs/flat_timing_eco.rst and runs/flat_timing.rst at commit 5321c6f (runs/flat_timing.rst now holds the working build's run) |
| ECO: longest replay-read wait, starvation | <= 9 bank cycles | 7 (ECO bank bench; 401 in the base) | sign-off goal `bench_max_replay_wait` of `rtb_bank-eco`, release 1.2 |
| ECO: extra link delay of a replayed one-flit packet under starvation, over a calm replay at the same tick phase | <= 9 cycles, derived from the ECO rule (doc/spec.rst, Replay delay under starvation) | 7 (158 in the base) | sign-off goal `bench_max_replay_link_delay` of `calne_rtb-eco`, release 1.2 |
| ECO: cells added or moved in the routed bank | <= 150 | 9 added, 0 moved, resized or removed | sign-off frozen and goals, release 1.2, runs/eco.rst |
| Link flits per 1000 cycles, workload | >= 1000 | 1000 in both revisions; 994 in the starved phase, no idle link while a flit waits | top bench `+test=workload`, `+test=starve`, release 1.2 |
| Utilization, routed partitions | 56%, within 53 to 59% | 58.7% bank, 58.0% tracker | `make measure-LEVEL`, runs/*_measure.txt at commit 5321c6f (release 1.2 build) |
| Die area | bank 11,700, tracker 12,000, top 92,000 um2 | 11,620 / 11,951 / 91,538 um2 | sign-off goals, release 1.2 |
| Skew among a level's registers, SS | <= 40 ps | bank 24.8, tracker 7.6 (rx 2.5), top 31.3 ps | `make measure-LEVEL`, release 1.2 build |
| Hold buffers by class, bank | SRAM and input classes near zero | SRAM inputs 1, input ports 355, scan links 34, register to register 103 (3,169 in all in the layouts of commit dd51ddb, 493 now) | `make measure-rtb_bank`, runs/clock_hold.rst |
| Hold buffers by class, tracker | as the bank | SRAM inputs 0, input ports 141, scan links 44, register to register 4 (189 in all) | `make measure-rtb_tracker` |
| Router violations, every level | 0 | 0 | flow logs, sign-off routing |
| Static IR drop per rail | 3% (2% partition + 1% top) | partitions pass sign-off's ir; top: own analysis 0.37% / 0.34% (VDD / VSS) at its cells and at most 0.41% / 0.34% at a partition's supply pins (`u_bank2`, `u_bank3`), so a bank's cells see at most 1.13% / 0.99%; sign-off's top check reads 4.44% at the node where it puts a bank's whole current, while the lowest of the top's own cells reads 0.52% (tool row) | `make ir-rtb_bank ir-rtb_tracker ir-calne_rtb` on the release 1.2 build; runs/signoff.rst |
| SLVT share | <= 28% | 0.4% bank, 2.6% tracker, 9.1% top | runs/*_measure.txt at commit 5321c6f (release 1.2 build) |
| Cells synthesized, top / bank / tracker | ceilings 54,000 / 40,000 / 44,000 | 44,697 / 13,586 / 35,915; 134,956 in all | runs/calne_rtb_measure.txt at commit 5321c6f |
| Cells placed, top / bank / tracker | about 113,000 in all (statement of work, opening paragraph) | 64,041 / 15,844 / 38,582; 165,999 in all (64,041 + 4 x 15,844 + 38,582), 1.47 times the statement's figure; taps and fillers not counted; at the top 19,970 beyond synthesis: setup and slew repairs 11,485, band repeaters 3,969, hold buffers 2,256, clock tree 1,623, port buffers 637 | `make measure-LEVEL`, release 1.2 build; runs/*_measure.txt at commit 5321c6f, doc/spec.rst (Placed cells) |
| Mutants | 26 of 30, 14 of 20 control | bank 29, tracker and ECO bank pass, top 25 and ECO top 25 (open) | release 1.2 |
| Equivalence of netlists with the RTL | proved | equivalent at every level and in the ECO bank | sign-off equiv and rtl, release 1.2 |
| Scan shift through every chain | passes; no chain longer than the tracker's 6,078 flops | pass at every level of both revisions (the top: 12 chains, 51,814 flops, 51,822 in the ECO revision); longest chain 6,078 (the top's own flops run ahead of the bank chains, doc/integration.rst) | `make scan-flush-LEVEL`, `make scan-flush-calne_rtb_eco`, release 1.2 build |
| Four-state reset, hand-off SDC | pass | pass at every level | `make check-xreset check-handoff-sdc`, release 1.2 build |
| Write queue hazard: a replay request meets a queued write of its slot | reached by a run, or shown unreachable (a flit's stay under 18 cycles) | base: stay at most 1 cycle, proved; ECO: a stay of 15 cycles reached by a stand-in stimulus, the bound of 17 not decided by abc pdr, dprove or rIC3, no stay above 17 in runs of up to 52 steps from reset (open) | `make formal-write-queue`, `make probe-stay-anneal`, commits 988236a and 0ea8a8c; doc/spec.rst (Write queue hazard) |

Open, with their figures in `signoff/pending` where sign-off judges them:

- The top's mutants check catches 25 of 30, 26 needed, in both revisions: four survivors show at no port and one
  (`replay_sent` stuck at 1) changes only the order and cycle of replays, which the interface leaves to the design
  (runs/signoff.rst).
- The top's ir check (tool row): it feeds each hardened block's whole current into one M1 node at the block's centre
  and reports 4.44% on VDD and 4.46% on VSS there, while the lowest of the top's own cells reads 0.52%
  (runs/signoff/calne_rtb_ir_nodes.txt); the top's figure rests on the project's own analysis, `make ir-calne_rtb`.
- The partitions' input ports keep hold buffers: 355 a bank, 141 in the tracker in release 1.2, against the target
  of near zero. Most serve the bank's write data, whose registers hang on the tree's deepest ungated leaves, and at a
  port the 5% derates apply to the whole capture clock path with no common path to credit (runs/clock_hold.rst).
  With the budgets from the top's measured launch the working build keeps 218 in the bank, all hold at SS, where a
  port's least delay does not grow with the corner, and 46 in the tracker, on its acknowledgment inputs, whose least
  delay stays 0 (runs/area_power.rst).
- The bank's routed utilization is 57.6% in the working build, above the 57% bound of the specification's 56%; the
  flops are 1,906 of its 2,910 um2 of cells, and without any input-port hold buffer it would read 57.3%
  (runs/area_power.rst).
- No run of the top bench reaches a replay of a slot whose write is still queued, so the top bench does not exercise
  the write-queue hazard logic of the replay (design review S5). The unit bench of `make test-write-queue-unit`
  does, with stand-ins for the tracker and the banks (1,501 cases, runs/write_queue_unit.rst), but the full top
  reaching the case is not shown. The `starve` run's last phase aims at the case with the shortest timeout and tick
  and counts it (`write_queue_hazards`: 0 in both revisions). The case needs the slot's last flit to stay 18 cycles in
  the write queue. The base revision's flits stay at most 1 cycle for any traffic (proved, `make
  formal-write-queue-base`), so it cannot arise there. The ECO revision's flits stay at most 5 cycles in the bench's
  runs (`make probe-write-queue`), but 15 cycles in a stimulus that an annealing search with a tracker stand-in found
  (`make probe-stay-anneal`); the proof of a bound of 17 cycles, which would rule the case out, was not decided by
  abc pdr (up to 4 h, its time limit), abc dprove or rIC3 (IC3 in six settings; k-induction with the invariants
  proved on a copy, to depth 56), so `make formal-write-queue` fails. A copy of the ECO sources without the hazard
  compare passes every run of the top bench (doc/spec.rst, Write queue hazard); the unit bench fails on such a copy.
- The `starve` run does not fail a measured replay delay below the calm delay at its tick phase, which the derivation
  rules out: a copy of the bench that takes the phase modulo 32 passes (doc/spec.rst, Replay delay under starvation).
- The restitched top of release 1.2 has a clock tree 41 ps later on average than release 1.1's and 2,256 hold buffers
  against 1,609 (414 of them on input ports); the cause within the tree builder was not found (runs/signoff.rst).
- Placed cells: 165,999 in all in release 1.2, 1.47 times the statement of work's "about 113,000"; no logic is added
  or removed for size, and the growth is the layout's buffers (doc/spec.rst, Placed cells). The working build places
  159,812, with 16,533 cells beyond synthesis at the top against the aim of 15,000 (runs/area_power.rst,
  runs/layout_cells.rst).
- The wheel's rows never change a timeout; the bucket compare alone decides (design review S7, a listed weakness).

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
| `make test` | the three testbenches on the RTL |
| `make test-bank-eco`, `make test-top-eco` | the bank and top benches on the ECO revision (patches of `eco/` applied to a copy) |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks at every level; the bank's flow through its stitched placement, with its netlist proved equal to the RTL and the floorplan targets checked; early constraint checks; the four-state reset check; the write queue unit bench and its bad input |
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
