# calne-rtb

calne-rtb is the per-packet retransmit store of one port of a 400 Gb/s fabric NIC, in ASAP7 at 1.1 GHz. Packets of up
to four 64-byte flits pass from the transmit pipeline to the link layer, and a copy of each stays in one of 220 slots
until the receiver acknowledges it; a packet that is not acknowledged in time is replayed from the store. The design has
three levels: the top `calne_rtb`, four copies of the bank partition `rtb_bank` (nine 256 x 64 SRAMs each) and the
tracker partition `rtb_tracker` (slot state, allocation, acknowledgments, timeout wheel; two SRAMs).

<img src="runs/calne_rtb_place.png" width="280" alt="calne_rtb after placement">

The top after placement (`runs/calne_rtb_place.png`, flow of commit b2ceaff): banks 0 and 1 on the west and 2 and 3
mirrored on the east, the south banks also mirrored top to bottom so that every bank's pins face the spine away from
the tracker in the middle band; the top's own logic fills the spine north and south of the tracker.

## Status

The design is not signed off. Both partitions pass their whole sign-off runs (SIGNOFF PASS for `rtb_bank` and
`rtb_tracker`); the top `calne_rtb` is placed, has its clock tree and global routes, but does not yet route in detail:
1,279 router violations are left, most of them power vias over the tracker. The RTL is frozen at commit 5c5633b: later RTL changes need a reason from a report, a review or a failing
test. The table gives each target against its measured figure and
the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `rtb_bank` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/rtb_bank.toml`, ab9f8b8, runs/signoff.rst |
| Sign-off, `rtb_tracker` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/rtb_tracker.toml`, ab9f8b8, runs/signoff.rst |
| Sign-off, `calne_rtb` | SIGNOFF PASS | not run whole: no routed layout | runs/calne_rtb_route.rst |
| Link flits per 1000 cycles, workload | >= 1000 | 1000 | top bench `+test=workload`, 5c5633b |
| Replay-only link rate (design review R1) | 1000 | 1000 (seed 1; 986 to 1000 over 16 seeds) | top bench `+test=replay`, 5c5633b |
| Longest replay-read wait in a bank, starvation case | <= 9 cycles in the ECO revision | 401 (bank bench), 351 (top bench): the base revision lets writes win, as specified | `+test=starve`, 5c5633b |
| Setup / hold slack, `rtb_bank` (sign-off, SS / FF) | >= 0 | +15.9 / +5.6 ps | sign-off run, ab9f8b8 |
| Setup / hold slack, `rtb_tracker` (sign-off, SS / FF) | >= 0 | +11.5 / +9.6 ps | sign-off run, ab9f8b8 |
| Setup / hold slack, `calne_rtb` at global route | >= 0 | -531 / +10.1 ps | runs/calne_rtb_route.rst, b2ceaff |
| Router violations, `calne_rtb` | 0 | 1,279 (39 signal, 1,240 power vias) | runs/calne_rtb_route.rst, b2ceaff |
| Placed WNS at SS, tx_clk | >= -45 ps | +58.4 bank, +89.4 tracker, +60.6 top | runs/placement.rst, runs/calne_rtb_route.rst |
| Utilization, partitions | 56% | 58.6% / 58.5% placed; 65.0% / 60.3% routed (open) | `make check-floorplan-LEVEL`, `make measure-LEVEL`, b2ceaff |
| Channels between partitions | <= 12 um | 11.45 to 11.64 um | runs/calne_rtb_measure.txt |
| Static IR drop | 2.0% partition, 1.0% top | both partitions pass sign-off's ir check (power 73.6 and 28.0 mW); top 0.39%, a flow estimate before routing | sign-off runs, ab9f8b8; runs/placement.rst |
| SLVT share | <= 28% | 0.3% bank, 7.3% tracker, 4.0% top | runs/*_measure.txt |
| Cells, total (4 banks, tracker, top) | about 113,000 | 115,851 synthesized | runs/synthesis.rst, af754d0 |
| Coverage, lines and branches | 90% | passes at every level | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 control | bank 29, tracker passes, top 24 (open) | runs/signoff.rst |
| Equivalence of netlists with the RTL | proved | equivalent at every level | `make eqcheck`, sign-off equiv and rtl |

`SLOTS` is 220: at the first synthesis it gave the total cell count nearest 113,000 (runs/synthesis.rst). Later RTL
fixes moved the total to 115,851.

Open, with their figures in `signoff/pending`:

- The top does not route yet. With every bank's pins moved away from the tracker's band the router's violations fell
  from about 21,500 to 1,279: 39 on signal nets and 1,240 vias where the tracker's M6 straps meet the top's M7
  straps, which the power grid script must space (runs/calne_rtb_route.rst). At global route it misses setup by
  531 ps on the wide buses across the spine.
- Utilization of the routed partitions is over 56% because of hold and port buffers.
- The top's mutants check catches 24 of 30; five survivors change nothing at the ports (runs/signoff.rst).
- The ECO revision is not built; design review case S5 (write-queue depth for the ECO's refusals) stays open.

## Running

The test command that CI calls is `make ci`. It needs the machine's tools: the sign-off command `signoff`, Verilator,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make test` | the three testbenches on the RTL |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks at every level; the bank's flow through its stitched placement, with its netlist proved equal to the RTL and the floorplan targets checked; early constraint checks; the four-state reset check |
| `make synth` | synthesis of the three levels |
| `make final-LEVEL` | one level from its netlist to GDS and hand-off views (the top on the partitions' views) |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make model` | the two protocol models (outside CI) |

`build/` holds everything built; make it a link to a folder outside the checkout.

## Documents

- `doc/spec.rst`: the specification (pipeline, floorplan, clocking, resets).
- `doc/interface.rst`: ports and interfaces of every level, cycle by cycle.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them.
- `doc/integration.rst`: hand-off views, clocks, resets, port budgets, test and power for chip integration.
- `runs/`: the records of the runs that decided something.
- `tools/README.rst`: the tools and which one runs each step.
