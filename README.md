# calne-rtb

calne-rtb is the per-packet retransmit store of one port of a 400 Gb/s fabric NIC, in ASAP7 at 1.1 GHz. Packets of up
to four 64-byte flits pass from the transmit pipeline to the link layer, and a copy of each stays in one of 220 slots
until the receiver acknowledges it; a packet that is not acknowledged in time is replayed from the store. The design has
three levels: the top `calne_rtb`, four copies of the bank partition `rtb_bank` (nine 256 x 64 SRAMs each) and the
tracker partition `rtb_tracker` (slot state, allocation, acknowledgments, timeout wheel; two SRAMs). It ships in two
revisions: the base, in which fresh writes always win a bank's SRAM port, and the ECO revision, in which a replay read
that has waited wins and drops the bank's write-ready (`eco/`).

<img src="runs/calne_rtb_route.png" width="280" alt="calne_rtb after routing">

The routed top of release 1.0 (`runs/calne_rtb_route.png`, M6 and M7 shown): banks 0 and 1 on the west and 2 and 3
mirrored on the east, the south banks also mirrored top to bottom so that every bank's pins face the spine away from
the tracker in the middle band. The ingress, steering and write queue stand north of the tracker, the replay buffer and
egress south of it, and the three buses that cross the band run over the tracker on M7 between repeaters at its edges.

## Status

**Not signed off.** In release 1.0 (below) both partitions pass sign-off (SIGNOFF PASS for `rtb_bank` and
`rtb_tracker`); the top `calne_rtb` ends SIGNOFF FAIL on two checks, slack (`ack_ready`, -5.7 ps at SS) and
electrical (`out_ready` had no port buffer), with mutants (25 of 30) and ir (a `tool:` row) open; the ECO bank
`rtb_bank-eco` ends SIGNOFF FAIL on sdc alone, because its configuration still stated a least input delay of 0; the ECO
top `calne_rtb-eco` ends SIGNOFF FAIL on the base top's slack and electrical, on levels (its bank failed) and on its goal `bench_max_replay_wait` (24 against 9: the top bench infers the wait from the link, which includes the tracker's replay pick, while the bank bench measures the bank's own read wait, 7). The three causes of failure are fixed since (commits 77d23d5 and 95444ea): on the
rebuilt top, sign-off's electrical, slack and corners checks pass (setup +7.6 ps, hold +9.2 ps), and the ECO bank's
sdc check passes, each in a run of those checks alone; no whole run of the fixed top or of the ECO top on it has been
made. Flat timing passes on both revisions, and every routed partition lies inside the 53 to 59% utilization band.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `rtb_bank` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.0, runs/signoff.rst |
| Sign-off, `rtb_tracker` | SIGNOFF PASS | SIGNOFF PASS, 28 checks | release 1.0 |
| Sign-off, `calne_rtb` | SIGNOFF PASS | SIGNOFF FAIL, 25 pass; failed slack (-5.7 ps), electrical (`out_ready`); open mutants, ir. Fixed top: electrical, slack, corners pass | release 1.0; fix 77d23d5, `signoff run --only electrical,slack,corners,clocks` (clocks cut by the run's time limit) |
| Sign-off, `rtb_bank-eco` | SIGNOFF PASS | SIGNOFF FAIL, 28 pass; failed sdc (configuration). Fixed configuration: sdc passes | release 1.0; fix 95444ea, `--only sdc` |
| Sign-off, `calne_rtb-eco` | PASS, or OPEN on the base's rows | SIGNOFF FAIL, 24 pass; failed slack and electrical (the base top's), levels, goals (top bench `max_replay_wait` 24 against 9); open mutants, ir | release 1.0 |
| Setup / hold slack, `rtb_bank` (SS / FF) | >= 0 | +32.2 / +4.7 ps | release 1.0 |
| Setup / hold slack, `rtb_tracker` | >= 0 | +38.5 / +7.4 ps | release 1.0 |
| Setup / hold slack, `calne_rtb` | >= 0 | -5.7 / +6.3 ps (release 1.0); +7.6 / +9.2 ps on the fixed top | release 1.0; 77d23d5 |
| Setup / hold slack, `rtb_bank-eco` | >= 0 | +32.4 / +5.2 ps | release 1.0 |
| Flat timing, func / shift at SS and FF | >= 0 | FLAT PASS on both revisions: setup +18.2 ps (func SS), hold +6.6 ps (FF) | `make flat-timing flat-timing-eco`, release build, runs/flat_timing.rst, runs/flat_timing_eco.rst |
| ECO: longest replay-read wait, starvation | <= 9 bank cycles | 7 (ECO bank bench; 401 in the base) | sign-off goal `bench_max_replay_wait`, release 1.0 |
| ECO: cells added or moved in the routed bank | <= 150 | 9 added, 0 moved, resized or removed | sign-off frozen and goals, runs/eco.rst |
| Link flits per 1000 cycles, workload | >= 1000 | 1000 in both revisions; 994 in the starved phase, no idle link while a flit waits | top bench `+test=workload`, `+test=starve` |
| Utilization, routed partitions | 56%, within 53 to 59% | 58.9% bank, 58.1% tracker | `make measure-LEVEL`, runs/*_measure.txt, release build |
| Die area | bank 11,700, tracker 12,000, top 92,000 um2 | 11,620 / 11,951 / 91,538 um2 | sign-off goals, release 1.0 |
| Skew among a level's registers, SS | <= 40 ps | bank 26.5, tracker 7.9 (rx 2.6), top 36.2 ps | `make measure-LEVEL` |
| Hold buffers, bank | SRAM and input classes near zero | SRAM inputs 1, input ports 408, scan links 35, register to register 104 (3,169 in all before) | runs/clock_hold.rst |
| Router violations, every level | 0 | 0 | flow logs |
| Static IR drop per rail | 3% (2% partition + 1% top) | partitions pass sign-off's ir; top: own analysis 0.36% / 0.38% (VDD / VSS), bank plus top 1.07% / 1.03%; sign-off's top check reads 4.44% at one node per hardened block (tool row) | `make ir-rtb_bank ir-rtb_tracker ir-calne_rtb`, runs/signoff.rst |
| SLVT share | <= 28% | 0.6% bank, 1.9% tracker, 10.6% top | runs/*_measure.txt |
| Cells synthesized, top / bank / tracker | ceilings 54,000 / 40,000 / 44,000 | 44,697 / 13,586 / 35,915; 134,956 in all | runs/calne_rtb_measure.txt |
| Mutants | 26 of 30, 14 of 20 control | bank 29, tracker and ECO bank pass, top 25 (open) | release 1.0 |
| Equivalence of netlists with the RTL | proved | equivalent at every level and in the ECO bank | sign-off equiv and rtl, `make equiv-rtb_bank_eco` |
| Scan shift through every chain | passes | pass at every level of both revisions (the top: 12 chains, 51,814 flops, with the 40-minute build limit of b748e4c) | `make scan-flush-LEVEL` |
| Four-state reset, hand-off SDC | pass | pass at every level | `make check-xreset check-handoff-sdc` |

Open, with their figures in `signoff/pending` where sign-off judges them:

- The top's slack and electrical failures of release 1.0 are fixed in the flow, but the whole sign-off runs of the
  fixed top, of the ECO bank with its mended configuration and of the ECO top on the fixed top are still to be made.
- The ECO top's goal `bench_max_replay_wait` (at most 9) reads 24: the top bench infers a replay's wait from the link,
  which holds the tracker's replay pick and the egress, while the bank's own wait (7, the ECO bank's goal) is not
  visible at the top's ports (`signoff/pending`, runs/eco.rst).
- The top's mutants check catches 25 of 30, 26 needed: four survivors show at no port and one (`replay_sent` stuck at
  1) changes only the order and cycle of replays, which the interface leaves to the design (runs/signoff.rst).
- The top's ir check (tool row): it feeds each hardened block's whole current into one M1 node at the block's centre
  and reports 4.44% there (runs/signoff/calne_rtb_ir_nodes.txt); the top's own figure rests on `make ir-calne_rtb`.
- The partitions' input ports keep about 400 hold buffers in a bank: at a port the 5% derates apply to the whole
  capture clock path with no common path to credit (runs/clock_hold.rst).
- No bench reaches a replay of a slot whose write is still queued, so the write-queue hazard logic of the replay is
  not exercised (design review S5).
- The wheel's rows never change a timeout; the bucket compare alone decides (design review S7, a listed weakness).

## Release 1.0

Release 1.0 is commit c296939: `make signoff` from a clean clone with an empty build folder built both revisions of
every level (the builds ran at 2607d29, which differs only in the sign-off recipe and documents) and signed off each
configuration with `--record` (runs/signoff.rst, runs/signoff.csv, runs/signoff/*.txt). Its verdicts are those of the
first rows of the table: it is not signed off. The project's own checks (four-state reset, flat timing of both
revisions, scan shift, measurements, hand-off SDC) were run on the same build while the sign-off runs went on, with the
scan build's time limit of b748e4c, and passed; the release recipe's own repeat of them had not ended when this was
written. The fixes made after the release are listed above with the runs that check them.

## Running

The test command that CI calls is `make ci`. It needs the machine's tools: the sign-off command `signoff`, Verilator,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make test` | the three testbenches on the RTL |
| `make test-bank-eco`, `make test-top-eco` | the bank and top benches on the ECO revision (patches of `eco/` applied to a copy) |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks at every level; the bank's flow through its stitched placement, with its netlist proved equal to the RTL and the floorplan targets checked; early constraint checks; the four-state reset check |
| `make check-tools` | the machine's tools that the build calls are on PATH (`tools/check_tools.sh`, which CI runs first) |
| `make synth` | synthesis of the three levels |
| `make equiv`, `make equiv-LEVEL` | each level's netlist proved equal to its RTL |
| `make final-LEVEL` | one level from its netlist to GDS and hand-off views (the top on the partitions' views) |
| `make final-rtb_bank_eco`, `make final-calne_rtb_eco` | the ECO revision: the scripted ECO on the base bank's routed database, and the top with the ECO bank |
| `make signoff` | both revisions from a clean checkout to GDS, then `signoff run --record` of each configuration and the project's own checks |
| `make measure-LEVEL` | the targets that sign-off does not measure: utilization, channels, skew, hold buffers by class, cells |
| `make flat-timing`, `make flat-timing-eco` | the hierarchy timed flat in both modes at SS and FF, per revision |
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
