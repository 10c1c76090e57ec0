# calne-rtb

calne-rtb is the per-packet retransmit store of one port of a 400 Gb/s fabric NIC, in ASAP7 at 1.1 GHz. Packets of up
to four 64-byte flits pass from the transmit pipeline to the link layer, and a copy of each stays in one of 220 slots
until the receiver acknowledges it; a packet that is not acknowledged in time is replayed from the store. The design has
three levels: the top `calne_rtb`, four copies of the bank partition `rtb_bank` (nine 256 x 64 SRAMs each) and the
tracker partition `rtb_tracker` (slot state, allocation, acknowledgments, timeout wheel; two SRAMs).

<img src="runs/calne_rtb_place.png" width="280" alt="calne_rtb after placement">

The top after placement (`runs/calne_rtb_place.png`): banks 0 and 1 on the west, 2 and 3 mirrored on the east, the
tracker in the middle band, the top's own logic in the spine.

## Status

The design is not signed off. All three levels are placed at full size and meet placed timing; routing, GDS and the
sign-off runs are the next work. The table gives each target against its measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Link flits per 1000 cycles, workload | >= 1000 | 1000 | top bench `+test=workload`, commit 624e46a |
| Replay-only link rate | 1000 (design review R1) | 736 (open) | top bench `+test=replay`, commit 624e46a |
| Cells, total (4 banks, tracker, top) | about 113,000 | 115,851 synthesized | `make synth`, commit af754d0, runs/synthesis.rst |
| Placed WNS at SS, tx_clk | >= -45 ps | +58.4 bank, +89.4 tracker, +43.6 top | `make layout`, runs/placement.rst |
| Utilization, partitions | 56% | 56.8% bank, 57.6% tracker | runs/placement.rst |
| Channels between partitions | <= 12 um | 11.61, 11.64 | runs/placement.rst |
| Static IR drop (estimate) | 2.0% partition, 1.0% top | 0.57%, 0.69%, 0.39% | runs/placement.rst |
| SLVT share | <= 28% | 0.2%, 4.0%, 4.5% of placed cells | runs/placement.rst |
| Equivalence of netlists with the RTL | proved | equivalent at all levels | `make eqcheck`, checks |
| Sign-off (`signoff run`) | SIGNOFF PASS | not run yet | |

`SLOTS` is 220: at the first synthesis it gave the total cell count nearest 113,000 (runs/synthesis.rst).

## Running

The test command that CI calls is `make ci`. It needs the machine's tools: the sign-off command `signoff`, Verilator,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make test` | the three testbenches on the RTL |
| `make ci` | sign-off's lock, design and bench checks at every level; the bank's flow through placement, its netlist proved equal to the RTL; early constraint checks; the four-state reset check |
| `make synth` | synthesis of the three levels |
| `make layout` | floorplan to placement of the three levels, with pictures |
| `make signoff` | every level from a clean checkout to GDS, then `signoff run` at each level and the project's own checks |
| `make model` | the two protocol models (outside CI) |

`build/` holds everything built; make it a link to a folder outside the checkout.

## Documents

- `doc/spec.rst`: the specification (pipeline, floorplan, clocking, resets).
- `doc/interface.rst`: ports and interfaces of every level, cycle by cycle.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the tests that cover them.
- `runs/`: the records of the runs that decided something.
- `tools/README.rst`: the tools and which one runs each step.
