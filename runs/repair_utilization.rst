Repair: the utilization checks held to 55 to 57%
================================================

Fault. The statement of work asks for 56% utilization in both partitions, and the project states the bound as 55 to
57%, but ``checks/floorplan.tcl`` (the stitched placement) and ``checks/measure.tcl`` (the routed layout,
``make measure-LEVEL``) accepted 53 to 59%, and release 1.2's bank (58.7%) and tracker (58.0%) passed them. Both
checks now hold the partitions to 55 to 57%.

Runs
----

All layouts below were built with ``make final-rtb_bank`` (four threads) from the same bank sources; only the bank's
core sizing in ``flow/rtb_bank/settings.tcl`` differs. The routed figure is ``make measure-rtb_bank`` with the new
check.

========================================= ==================== =========== ========== ==================
Core sizing (``utilization``, strip)      Die (um)             Die (um2)   Routed     Check at 55 to 57%
========================================= ==================== =========== ========== ==================
0.535, 15.0 um (release 1.2's sizing)     78.246 x 148.500     11,620      57.6%      not run on it [1]
0.531, 15.0 um                            78.246 x 149.040     11,662      57.1%      MEASURE FAIL
0.531, 15.12 um                           78.408 x 148.500     11,644      57.6%      not run on it [2]
0.528, 15.12 um (kept)                    78.408 x 149.040     11,686      56.4%      MEASURE PASS
========================================= ==================== =========== ========== ==================

[1] The build of the working tree before the change; the old check read it as ``56%, 53 to 59% ok``.
[2] The wider strip lowered the needed height below the next row pair, so the core kept 147.42 um of height.

The height grows in row pairs of 0.54 um, about 0.8 points of utilization each, and the die goal of 11,700 um2 admits
one pair only; the logic strip along the pin edge takes the rest (280 sites, 15.12 um). The cells of the kept layout
are 2,888 um2 against 2,910 before: hold buffers 129 against 250 (input ports 95 against 218) and setup and slew
repairs 503 against 553.

At the stitched placement, ``make check-floorplan-rtb_bank`` reads 55.2% (PASS) on the kept layout. The tracker, whose
sources changed for the other repairs, measures 56.7% routed (``make measure-rtb_tracker``, PASS) and 56.0% at its
stitched placement; its floorplan check fails on another row, the wheel SRAM placed 0.012 um out of the core, which
its floorplan has had since it was made and which ``make signoff`` does not run.

The top's outline follows the banks: 292.896 x 314.010 um.
