Area and power recovery after release 1.2
=========================================

Release 1.2 (commit ``8ecb11f``, repeated at ``5c769ec``) left the routed bank at 58.7% utilization and the tracker at
58.0%, against the specification's 56% (55 to 57%) on their outlines, and the top with 19,970 placed cells beyond its
44,697 synthesized ones. This record gives the state before, the causes read from the reports, what was tried and not
kept, what was kept, and the figures after. Release 1.3 itself has not been run; the figures after come from the
working build named below, not from a release run.

Builds
------

- Before: ``make final-rtb_bank final-rtb_tracker final-calne_rtb`` at commit ``5321c6f`` in an empty build folder on
  this machine. ``make measure-LEVEL`` then rewrote ``runs/*_measure.txt`` byte for byte, so the build is release
  1.2's layout repeated exactly. Power: ``signoff run signoff/LEVEL.toml --only power`` on it, one level at a time.
- After: the same targets on the sources of this record's commit, partitions with 4 threads and the top with 8, then
  ``make measure-LEVEL`` (``runs/*_measure.txt`` of this commit) and ``signoff run ... --only power`` on the partitions.
  The top's power after comes from the whole sign-off run named at the end.
- Experiments ran in separate work trees and build folders on the same netlists, each judged at the global-route
  stage (``grt``), from the log lines ``TIMING`` and ``CELLS`` and from a count of cells and area by class.

Causes read from the reports
----------------------------

- Timing-driven global placement keeps the buffers that its own repair adds (``GPL-0107``: 75 um2 in the bank, 149 um2
  in the tracker, 378 um2 at the top). Among them, the ``scan_en`` net, which the flow leaves untimed and sign-off
  times only in shift mode at 200 MHz, got a tree of small buffers for slew: 289 cells in the bank, 368 in the
  tracker and 1,300 at the top (``make layout-cells-LEVEL``, ``runs/layout_cells.rst``).
- The fractional-drive cells (``*xp*``) were barred from every repair, so sizing could not take a cell on a path with
  slack below x1, and hold repair and the port buffers used ``BUFx2`` (0.073 um2) where the delay cell ``HB1xp67``
  (0.058 um2) serves.
- The bank's input-port hold buffers (355) sit on the write data, whose registers hang on late leaves. At FF, with a
  20 ps budget, such a path missed by 14.4 ps before the flow's 10 ps margin (``runs/clock_hold.rst``). At SS a
  port's least delay stays what the constraints state (one figure for every corner; 40 ps in the build read here)
  while the clock paths grow: the capturing register read 47 ps after the budget's reference register, 26 ps
  of it the 5% derates on a clock path with no common part to credit, and the path then has under 1 ps of hold
  slack before repair (``cts`` stage of a 40 ps build, ``report_checks -path_delay min -from wr_data[200]``).
- The budgets were below the top's real launch: ``make port-launch`` on release 1.2 reads the earliest functional
  input at 45.5 ps after a bank's mean register arrival (42.5 ps from its reference register) and 50.0 ps at the
  tracker, and the acknowledgments at 103.9 ps, most of it the top's own hold buffers (``runs/clock_hold.rst``).
- Power: the largest group besides the SRAMs is the sequential one in both partitions (below). In the bank,
  ``write_data_q`` loads in every cycle though the encode stage reads it only after a write; in the tracker the 1,320
  timer bucket registers hold in most cycles but take every clock edge. At the top the largest group is the
  combinational one, 21.5 mW, of which the setup repair buffers take 10.6 mW and the band repeaters 4.4 mW
  (``power/instances.tsv`` of the top's run, grouped by the measurement's cell classes).

Tried and not kept
------------------

===================================================== ============================================================
Try                                                   Outcome at ``grt`` (bank, tracker)
===================================================== ============================================================
Global placement keeps none of its repairs in the     bank 2,960.8 um2 of cells (58.6%) against 2,905.6: the later
partitions (``-keep_resize_below_overflow 0``; kept   repairs added 107 slew and load buffers and 115 others;
at the top, below)                                    tracker 5,415.8 against 5,442.3
``set_opt_config -spend_slack 1`` in every stage      bank 15 um2 less; but at the top the partitions' output paths
                                                      then used their whole 25% budget: ``ack_ready`` missed by
                                                      61.4 ps and the bank's ``scan_out`` by 41.7 ps at SS
``-area_per_period 0.3`` beside it                    bank 58.0%, no gain
Synthesis with the ``*xp*`` cells too                 bank netlist 100 um2 smaller, setup repair 113 um2 against
                                                      57 um2, area at ``grt`` the same (2,900.6 um2); the tracker's
                                                      netlist 590 um2 smaller, which on its outline would land
                                                      near 52%, under the band
Clock tree skew bound 35 or 15 ps, no ``BUFx12``      no gain; hold buffers between 170 and 420
Hold repair at FF alone, SS on global routes          the bank's SS port misses then failed outright on global
                                                      routes (163 buffers there); no gain
``HB1xp67`` as the port buffer of outputs too         the tracker's ``ack_ready`` missed setup at the top by
                                                      100.8 ps (an ``HB1xp67`` driving the top's wire)
A least delay of 40 ps on the tracker's               the tracker dropped its 80 hold buffers there and the top
acknowledgment inputs (commit ``f2e88b1``)            padded the same paths instead; ``make flat-timing`` on
                                                      build (1) missed setup at SS by 42.5 ps behind them
HB delay cells in the top's hold repair               an ``HB2xp67`` on a long net to the tracker's
                                                      ``ack_slot[24]`` took 115 ps at FF and 230 ps at SS;
                                                      flat timing of build (2b) missed setup by 66.8 ps there
===================================================== ============================================================

Kept
----

- Partition input budgets from the top's measured launch: 40 ps for the bank's functional inputs, 45 ps for the
  tracker's; the tracker's acknowledgment inputs keep 0 (constraints and ``signoff/rtb_*.toml``).
- The fractional-drive cells are allowed in the layout's repairs (``flow/setup.tcl``), not in synthesis; the top's
  repairs take no HB delay cell (``repair_dont_use`` in ``flow/calne_rtb/settings.tcl``).
- Input port buffers are ``HB1xp67``; output port buffers stay ``BUFx2`` (``flow/rtb_*/settings.tcl``).
- A planned scan enable tree at the placement stage (``flow/place.tcl``): the loads are cut into parts of at most 48,
  a ``BUFx4`` at each part's centre, ``BUFx8`` above them, the net kept from the placer's buffering.
- At the top, global placement keeps none of the buffers that its own repair adds (``place_keep_resize 0`` in
  ``flow/calne_rtb/settings.tcl``); the repairs after placement buffer what still needs it.
- Clock gates on the bank's write input registers (enable ``wr_valid``, whose budget at the top becomes 55% of the
  period) and on the tracker's timer buckets (enable ``sn_valid``); the specification's RTL freeze lists both with
  their reason.

Figures
-------

``make measure-LEVEL``; areas in um2 of placed cells, taps counted in the utilization as before.

============================================ ====================== ======================
Bank                                         Release 1.2            After
============================================ ====================== ======================
Routed utilization                           58.7% (2,968 of 5,056) 57.6% (2,910 of 5,056)
Cells placed                                 15,844                 15,214
Beyond synthesis                             2,360                  1,865
Port buffers                                 538 (39.2)             538 (31.4)
Scan enable tree                             in the repairs         120 (13.0)
Hold buffers                                 493 (35.9)             250 (14.6)
Clock tree                                   356 (54.1)             404 (59.7)
Setup repair, slew repair, rebuilt logic     928, 19, 26 (66.2)     462, 27, 64 (40.8)
Hold buffers: input ports, scan links,       355, 34, 103           218, 32, 0
register to register
Skew among registers, SS                     24.8 ps                19.2 ps
Flow's last slack, setup / hold              +18.1 / +7.3 ps        +14.0 / +5.3 ps
============================================ ====================== ======================

============================================ ====================== ======================
Tracker                                      Release 1.2            After
============================================ ====================== ======================
Routed utilization                           58.0% (5,482 of 9,458) 56.7% (5,369 of 9,463)
Cells placed                                 38,582                 38,525
Beyond synthesis                             4,347                  4,862
Port buffers                                 149 (10.9)             149 (8.7)
Scan enable tree                             in the repairs         148 (16.0)
Hold buffers                                 189 (13.8)             117 (7.5)
Clock tree                                   287 (44.2)             302 (49.4)
Setup repair, slew repair, rebuilt logic,    2,025, 15, 1,628, 54   1,677, 21, 2,395, 53
tie cells                                    (314.3)                (332.8)
Cell area from synthesis                     5,059.2                4,914.7
Hold buffers: input ports, scan links,       141, 44, 4             46, 71, 0
register to register
Flow's last slack, setup / hold              +34.1 / +9.1 ps        +14.2 / +8.4 ps
============================================ ====================== ======================

The tracker's figures after are those of its layout with the acknowledgment inputs at a least delay of 0 (build (3)
below); with 40 ps it read 56.5% and had no input-port hold buffer. The tracker's sizing took cells on paths with slack
down to the ``xp`` cells, so the area kept from synthesis fell by 145 um2 while the repairs rebuilt more cones; its die grew by one site (108.540 against 108.486 um, 11,957 um2), since
the outline follows the netlist.

Three builds of the top follow: (1) at commit ``f2e88b1``, on the partitions above with the tracker's
acknowledgment inputs at 40 ps, in the build folder that the whole sign-off run below read; (2) the same with the
top's placer keeping none of its buffers, in a work tree on copies of those partitions; (3) the sources of this
record's commit: as (2), the tracker's acknowledgment inputs back at 0, and no HB delay cell in the top's repairs
(``make final-calne_rtb``, ``make measure-calne_rtb``, ``make flat-timing`` in a work tree).

============================================ ============== ============== ============== ==============
Top                                          Release 1.2    (1)            (2)            (3)
============================================ ============== ============== ============== ==============
Cells placed                                 64,041         62,794         60,691         60,431
Beyond synthesis                             19,970         19,009         16,509         16,533
Port buffers                                 637            637            637            637
Scan enable tree                             1,300 in the   557 (60.3)     557 (60.3)     557 (60.3)
                                             repairs
Band repeaters                               3,969 (410.9)  3,973 (410.4)  4,060 (416.1)  4,051 (413.3)
Hold buffers                                 2,256 (195.9)  1,260 (93.5)   2,151 (148.3)  1,572 (140.1)
Clock tree                                   1,623 (291.1)  1,598 (290.4)  1,728 (304.6)  1,773 (302.0)
Setup repair, slew repair, rebuilt logic     10,525, 328,   9,646, 276,    3,735, 2,987,  3,943, 2,915,
                                             631            1,061          653            1,084
Other repairs' area                          (898.3)        (832.8)        (664.4)        (701.2)
Cells placed, all levels                     165,999        161,888        159,785        159,812
Flow's last setup slack (after the SLVT      +17.4 ps       +4.3 ps        +20.1 ps       +5.4 ps
swap of kept buffers)
Flat timing, func: setup SS / hold FF        +9.9 / +7.9 ps -42.5 / +7.8   not run        +5.4 / 0.0 ps
============================================ ============== ============== ============== ==============

``make flat-timing`` of build (3) passes (``runs/flat_timing.rst``): setup +5.4 ps at SS and hold 0.0 ps at FF in
functional mode, against +9.9 and +7.9 ps in release 1.2; build (1) missed setup by 42.5 ps and build (2b), (2) with
the acknowledgments back at 0 but the HB cells still allowed, by 66.8 ps, both behind the acknowledgment inputs.

The top's areas before are those of ``make layout-cells-calne_rtb`` (``runs/layout_cells.rst``).

Power by group
--------------

Sign-off's power check (``signoff run signoff/LEVEL.toml --only power``): the final netlist with its extracted
parasitics at the typical corner, activity from the level's workload run on that netlist without cell delays (so
glitches are left out), the SRAMs at their Liberty power. The groups are sign-off's figures ``clock_``,
``sequential_``, ``combinational_`` and ``macro_power_mw``, which add up to ``power_mw``; the split by register group
is a sum over ``power/instances.tsv`` of the same run, by instance name. In the top's partial run the partitions are
not counted (its ``power_mw`` is the top's own cells); a whole run adds each partition's own figure, so release 1.2's
355.45 mW is 34.63 + 4 x 73.23 + 27.89 mW.

=============== ================ ===== ===== ========== ===== =====
Level           Build            Total Clock Sequential Comb. Macro
=============== ================ ===== ===== ========== ===== =====
``rtb_bank``    release 1.2      73.23 1.63  4.75       2.87  63.99
``rtb_bank``    after            72.46 1.60  4.29       2.55  64.02
``rtb_tracker`` release 1.2      27.89 3.50  8.60       1.58  14.21
``rtb_tracker`` after            26.34 3.21  7.47       1.45  14.21
``calne_rtb``   release 1.2, own 34.63 3.08  10.08      21.48 0
``calne_rtb``   (2), own         34.43 3.31  10.01      21.11 0
=============== ================ ===== ===== ========== ===== =====

The tracker's row is its layout of build (3); with the acknowledgments at 40 ps it read 26.32 mW. The top's own
power was measured on build (2); build (3) was not measured. The whole sign-off run of build (1) read 349.94 mW for
the top with its partitions, against 355.45 mW in release 1.2.

Largest groups besides the SRAMs: bank sequential (``write_data_q`` 1.26 to 0.87 mW), tracker sequential
(``u_meta.bucket`` 1.61 to 0.53 mW), top combinational (21.48 to 21.11 mW). In build (2) the band repeaters take 6.6 mW of it,
the slew and load repair buffers 5.4 mW and the setup repair buffers 2.9 mW (instances grouped by the names of the
measurement's classes), against 4.4 mW for the band repeaters and 10.6 mW for the setup repair buffers, the slew and
load ones 0.9 mW, in release 1.2. The top's clock group rose from 3.08 to 3.31 mW with its larger tree; its total fell.

Open
----

- The bank ends at 57.6%, above the 57% bound. What remains beyond synthesis is 160 um2 of cells: the port buffers
  (31.4, one at each switching port, as sign-off asks), the clock tree (59.7), the input-port hold at SS (218 buffers),
  the scan enable tree (13.0) and 462 setup repair buffers. The flops alone are 1,906 um2 (5,229 ``SDFHx1``) of the
  2,910. Even with no input-port hold buffer the bank would read 57.3%.
- The top's cells beyond synthesis are 16,533 in build (3) against the aim of at most 15,000; the classes and their
  roots are in ``runs/layout_cells.rst``. Its combinational power fell by 0.37 mW only (build (2)); build (3)'s power
  was not measured.
- Flat hold at FF is 0.0 ps in build (3), against +7.9 ps in release 1.2; its setup at SS +5.4 ps against +9.9 ps.
  ``make scan-flush-calne_rtb`` on build (3) passes (12 chains, 51,814 flops, run alone after the whole run's copy
  timed out). The whole sign-off run of build (3)'s sources has not been made.

Whole sign-off run of build (1)
-------------------------------

``make signoff`` in the working build folder at commit ``f2e88b1`` (sources of build (1); the top's placer setting
of commit ``2793ea8`` came in while it ran, after its layouts were built), 17:55 to 19:29 UTC beside other jobs:
``rtb_bank`` SIGNOFF PASS (28; setup +10.6 ps, hold +8.2 ps, 72.46 mW), ``rtb_tracker`` SIGNOFF PASS (28; +44.6 /
+7.5 ps, 26.32 mW), ``calne_rtb`` SIGNOFF OPEN (27; open: mutants 25 of 30, ir; +13.7 / +8.7 ps, 349.94 mW),
``rtb_bank-eco`` SIGNOFF PASS (29), ``calne_rtb-eco`` SIGNOFF OPEN (28; open: mutants, ir): the verdicts of release
1.2. The project's own checks failed: ``make flat-timing`` (setup -42.5 ps, above, which also stopped
``flat-timing-eco``) and ``make scan-flush-calne_rtb``, whose simulation did not build within its 40 minutes while
the machine ran two layouts and CI beside it; the ECO top's scan flush (12 chains, 51,822 flops), the partitions' scan
flushes, the four-state reset check, the measurements and the hand-off SDC check passed. ``runs/signoff.csv`` was
restored afterwards, since this was not a release run.

Release 1.3
-----------

The whole run of release 1.3 (commit ``11cd4d4``, ``runs/signoff.rst``) carries this work together with the repairs
of ``runs/repair_*.rst``, among them the bank's new core sizing. Sign-off's ``power_mw`` on each level's workload,
release 1.2 against release 1.3: bank 73.23 against 72.21 mW, tracker 27.89 against 26.32 mW, top (the partitions
counted with their own runs) 355.45 against 350.28 mW, ECO bank 72.26 against 71.11 mW. Routed utilization: bank 58.7
against 56.4%, tracker 58.0 against 56.7%. Placed cells: 165,999 against 160,020 in all; at the top 19,970 against
18,304 beyond synthesis, with hold buffers 2,256 against 2,185 and band repeaters 3,969 against 4,053. The split of
release 1.3's power by group was not measured.
