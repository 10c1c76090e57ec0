# calne-rtb

calne-rtb is the per-packet retransmit store of one port of a 400 Gb/s fabric NIC, in ASAP7 at 1.1 GHz. Packets of up
to four 64-byte flits pass from the transmit pipeline to the link layer, and a copy of each stays in one of 220 slots
until the receiver acknowledges it; a packet that is not acknowledged in time is replayed from the store. The design has
three levels: the top `calne_rtb`, four copies of the bank partition `rtb_bank` (nine 256 x 64 SRAMs each) and the
tracker partition `rtb_tracker` (slot state, allocation, acknowledgments, timeout wheel; two SRAMs).

<img src="runs/calne_rtb_route.png" width="280" alt="calne_rtb after routing">

The routed top (`runs/calne_rtb_route.png`, M6 and M7 shown, layout of commit 277d0d7): banks 0 and 1 on the west and 2
and 3 mirrored on the east, the south banks also mirrored top to bottom so that every bank's pins face the spine away
from the tracker in the middle band. The ingress and steering stand north of the tracker, the replay buffer and egress
south of it, and the three buses that cross the band run over the tracker on M7 between repeaters at its edges.

## Status

Both partitions pass their whole sign-off runs (SIGNOFF PASS for `rtb_bank` and `rtb_tracker`). The top `calne_rtb`
is laid out to GDS with no router violation and meets timing in the flow on extracted wires (setup +11.1 ps, hold
+10.1 ps); its whole sign-off run ends SIGNOFF OPEN: 27 checks pass, drc and lvs among them, and the two that do not (mutants, ir) are on the pending list with their reasons. The design is therefore not signed off. The RTL is frozen at commit 5c5633b; the changes since then are the
assertions' reset qualifier (a report of the top's gate-level runs), which changes no netlist. The table gives each
target against its measured figure and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, `rtb_bank` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/rtb_bank.toml`, b0d0ab2, runs/signoff.rst |
| Sign-off, `rtb_tracker` | SIGNOFF PASS | SIGNOFF PASS, 27 checks | `signoff run signoff/rtb_tracker.toml`, b0d0ab2, runs/signoff.rst |
| Sign-off, `calne_rtb` | SIGNOFF PASS | SIGNOFF OPEN, 27 checks pass; open: mutants, ir | `signoff run signoff/calne_rtb.toml`, 277d0d7, runs/signoff.rst |
| Link flits per 1000 cycles, workload | >= 1000 | 1000 | top bench `+test=workload`; sign-off bench check |
| Replay-only link rate (design review R1) | 1000 | 1000 (seed 1; 986 to 1000 over 16 seeds) | top bench `+test=replay`, 5c5633b |
| Longest replay-read wait in a bank, starvation case | <= 9 cycles in the ECO revision | 401 (bank bench), 351 (top bench): the base revision lets writes win, as specified | `+test=starve` |
| Setup / hold slack, `rtb_bank` (sign-off, SS / FF) | >= 0 | +15.9 / +5.6 ps | sign-off run, b0d0ab2 |
| Setup / hold slack, `rtb_tracker` (sign-off, SS / FF) | >= 0 | +11.5 / +9.6 ps | sign-off run, b0d0ab2 |
| Setup / hold slack, `calne_rtb` (sign-off, SS / FF) | >= 0 | +16.4 / +4.9 ps | sign-off run, 277d0d7 |
| Setup / hold slack, `calne_rtb` in the flow, extracted | >= 0 | +11.1 / +10.1 ps (-531 ps at global route before the band's crossings were placed by the data flow) | runs/calne_rtb_route.rst, b0d0ab2 |
| Flat timing of the hierarchy, func / shift at SS and FF | >= 0 | setup +16.6 ps (func SS), hold +7.8 ps (FF); passes in both modes | `make flat-timing`, runs/flat_timing.rst, 277d0d7 |
| Router violations, `calne_rtb` | 0 | 0 | runs/calne_rtb_route.rst, b0d0ab2 |
| Placed WNS at SS, tx_clk | >= -45 ps | +58.4 bank, +89.4 tracker, +41.6 top | runs/placement.rst, runs/runs.csv |
| Utilization, partitions | 56% | 58.6% / 58.5% placed; 65.0% / 59.9% routed (open) | `make check-floorplan-LEVEL`, `make measure-LEVEL` |
| Channels between partitions | <= 12 um | 11.30 to 11.61 um | runs/calne_rtb_measure.txt |
| Static IR drop | 2.0% partition, 1.0% top | partitions 0.77% and 0.86% (sign-off); top 0.75% by the project's own analysis (`make ir-calne_rtb`); sign-off's ir check reads 4.46%, at a single node where it puts each hardened block's whole current (open, tool row) | sign-off runs; `make ir-calne_rtb` |
| SLVT share | <= 28% | 0.3% bank, 7.3% tracker, 6.3% top | runs/*_measure.txt |
| Cells, total (4 banks, tracker, top) | about 113,000 (statement of work); planned 117,400 | 117,404 synthesized | runs/calne_rtb_measure.txt |
| Cells synthesized, top / bank / tracker | planned 27,000 / 13,600 / 35,900; ceilings 54,000 / 40,000 / 44,000 | 27,145 / 13,586 / 35,915 | runs/*_measure.txt |
| Coverage, lines and branches | 90% | passes at every level | sign-off coverage check |
| Mutants | 26 of 30, 14 of 20 control | bank 29, tracker passes, top 25 (open) | runs/signoff.rst |
| Equivalence of netlists with the RTL | proved | equivalent at every level | `make equiv`, sign-off equiv and rtl |

`SLOTS` is 220: at the first synthesis it gave the total cell count nearest 113,000 (runs/synthesis.rst). Later RTL
fixes and the top's response merges kept as modules moved the total to 117,404. The sizes planned per level are now
those of synthesis at 220 slots: 27,000 cells for the top, 13,600 for each bank and 35,900 for the tracker, 117,400 in
all. The first estimates were 11,000, 20,000, 22,000 and 113,000. The top's estimate left out the replay buffer, the
write queue and the per-bank response queues (doc/spec.rst, Levels and sizes).

Open, with their figures in `signoff/pending`:

- The top's mutants check catches 25 of 30, 26 needed: the five survivors change nothing that the ports show, and the
  tool did not prove them equivalent within its time (runs/signoff.rst).
- The top's ir check (tool row): it feeds each hardened block's whole current into one node at the block's centre and
  reports 4.46% there; the project's own analysis gives 0.75% at the top's cells and the partitions' runs 0.77% and
  0.86% (runs/signoff.rst).
- Utilization of the routed partitions is over 56% (65.0% bank, 59.9% tracker) because of hold and port buffers.
- The ECO revision is not built; design review case S5 (write-queue depth for the ECO's refusals) stays open.

## Running

The test command that CI calls is `make ci`. It needs the machine's tools: the sign-off command `signoff`, Verilator,
the synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, OpenROAD and KLayout.

| Command | What it does |
|---|---|
| `make test` | the three testbenches on the RTL |
| `make ci` | sign-off's lock, design, bench, coverage and mutants checks at every level; the bank's flow through its stitched placement, with its netlist proved equal to the RTL and the floorplan targets checked; early constraint checks; the four-state reset check |
| `make check-tools` | the machine's tools that the build calls are on PATH (`tools/check_tools.sh`, which CI runs first) |
| `make synth` | synthesis of the three levels |
| `make equiv`, `make equiv-LEVEL` | each level's netlist proved equal to its RTL |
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
