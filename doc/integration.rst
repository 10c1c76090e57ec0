Integration notes
=================

These notes are for the chip team that places two copies of ``calne_rtb``, one for each port of the NIC. The ports and
their cycle-level behaviour are in ``doc/interface.rst``; the plan and its budgets are in ``doc/spec.rst``.

Hand-off views
--------------

``make final-LEVEL`` builds a level from its RTL to GDS and writes its views under ``build/LEVEL/views/``. A
partition's views come from its final layout (``VIEW_STAGE=place`` gives views of the placed partition for early work
at the top), and the top is built on the partitions' views. Every level has the same set of views in each revision:

================= ===============================================================================================
View              Files and content
================= ===============================================================================================
GDS               ``build/LEVEL/final.gds``, standard cells kept as instances; the SRAMs are empty cells that the
                  memory compiler's layout replaces
LEF               ``LEVEL.lef``, the abstract of the routed block
Liberty           ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, each written in a session with one corner and
                  without the port driving cell, so that the driver is counted once, at the level above; a clock
                  pin's minimum period is the least period of the level's register-to-register paths where the
                  model writer stated more (the tracker's tx_clk: 860.9 ps for 937.7 ps at SS)
Netlist           ``LEVEL.v``, the routed netlist with scan
SPEF              ``LEVEL_ss.spef``, ``LEVEL_tt.spef`` and ``LEVEL_ff.spef``, extracted from the routed layout in the
                  session of each corner's Liberty view. The kit has one set of extraction rules, so the three files
                  carry the same parasitics
SDC               ``LEVEL.func.sdc`` and ``LEVEL.shift.sdc``, one for each mode, written by the timer from the
                  level's constraints (``constraints/LEVEL.MODE.sdc``) on its final layout behind the clock tree.
                  Every variable and helper call is resolved, so each file stands alone: it sources nothing and
                  names no path. The port delays count from the clock pin of one register of the level
                  (``-reference_pin``), which the constraints take for the mean clock arrival at its registers.
                  Times are in ps and loads in fF, the units of the kit's Liberty files
================= ===============================================================================================

``make check-handoff-sdc`` holds each hand-off SDC to that rule (``checks/handoff_sdc.tcl``). Each line is searched
for ``source``, an environment variable and an absolute path, and the file is run alone in a Tcl interpreter in which
only SDC commands are known. ``make check-handoff-sdc-fault`` runs it on ``tests/cases/handoff_sdc_not_standalone.sdc``,
which must fail. Each level's final layout, from the build in place at commit ``7d43aa1``, was timed on its SS SPEF
twice, once with the level's functional constraints and once with its functional hand-off SDC, each in a session of
its own that reports the worst slacks. The worst setup and hold slacks were the same both times: +10.62 and +30.10 ps
for the bank, +13.12 and +30.28 ps for the tracker and +11.07 and +27.87 ps for the top. The shift mode and the other
corners were not compared.

Every level has its views. In release 1.2 (``runs/signoff.rst``) both partitions and the ECO bank are signed off
(SIGNOFF PASS), and both tops end SIGNOFF OPEN on their pending rows alone: mutants (25 of 30 caught, 26 needed) and
ir, whose row is a ``tool:`` row. The ECO top's goal passes. The top's slack, electrical and corners checks pass
(setup +8.6 ps at SS, hold +9.0 ps at FF). Release 1.0's failures of the top's slack (``ack_ready``, -5.7 ps at SS)
and electrical (``out_ready`` without a port buffer) checks were fixed in the flow before release 1.1. Views of the
top built before that fix carry release 1.0's ``ack_ready`` timing. A parent that times the top on these views counts
the acknowledgment ports from the rx_clk port, since no register of the top is on rx_clk, while flat timing counts
them from the tracker's registers, about 173 ps later at SS; the top's hold buffers on those inputs are trimmed so
that both readings pass (``runs/flat_timing.rst``).

Revisions
~~~~~~~~~

The ECO revision changes the bank alone. Its bank is the base bank's final database with the change applied, and its
top keeps the base top's layout, netlist and views, with the ECO bank merged into the GDS. Both keep the base's file
names in folders of their own. ``make final-rtb_bank_eco final-calne_rtb_eco`` builds them from the base's final
databases (``runs/eco.rst``). The ECO top's Liberty and SPEF are the base top's: the change lies inside the bank and
alters no path between the top's own pins.

=================== ================================ ========================================= ===================
Revision and level  Layout and GDS                   Views                                     State
=================== ================================ ========================================= ===================
Base, rtb_bank      ``build/rtb_bank/``              ``build/rtb_bank/views/rtb_bank.*``       built
Base, rtb_tracker   ``build/rtb_tracker/``           ``build/rtb_tracker/views/rtb_tracker.*`` built
Base, calne_rtb     ``build/calne_rtb/``             ``build/calne_rtb/views/calne_rtb.*``     built
ECO, rtb_bank       ``build/rtb_bank_eco/``          ``build/rtb_bank_eco/views/rtb_bank.*``   built
ECO, calne_rtb      ``build/calne_rtb_eco/``         ``build/calne_rtb_eco/views/calne_rtb.*`` built
=================== ================================ ========================================= ===================

The tracker is the same in both revisions. Each ECO level has the full view set of the table above: GDS, LEF, Liberty
and SPEF at ss, tt and ff, netlist, and the stand-alone SDC of each mode.

The bank's pins are the same in both revisions. What differs at the bank's ports is when ``wr_ready`` may be low: in
the base revision only in reset, and in the ECO revision also for one cycle as each queued replay read reaches age 3
(``doc/spec.rst``, bank). The rule for each revision, with what the top sees of it, is given in the bank partition's
section of ``doc/interface.rst``. The top's write queue holds the refused writes: 26 flits in both revisions, derived in
``doc/spec.rst`` (Pipeline, Top) and settled as design review case S5.

Clocks and resets
-----------------

================ ====== ======================================= =========== =====================================
Pin              Edge   Functional mode                         Shift mode  Notes
================ ====== ======================================= =========== =====================================
``tx_clk``       north  909 ps (1.1 GHz)                        5 ns        every port but ``ack_*``
``rx_clk``       east   1,000 ps, asynchronous to ``tx_clk``    5 ns        ``ack_*`` and scan chain 9
``tx_rst_n``     north  active low, asserted asynchronously     held off    released through the top's reset
                                                                inside by   synchronizer
                                                                scan_mode
``rx_rst_n``     east   active low, asserted asynchronously     held off    released through the tracker's
                                                                inside by   reset synchronizer
                                                                scan_mode
================ ====== ======================================= =========== =====================================

- Both clocks carry 27 ps of setup and 10 ps of hold uncertainty in the constraints.
- Every path between the two clocks lies inside the tracker's acknowledgment crossing, an asynchronous FIFO with
  Gray pointers and two-flop synchronizers. The constraints bound its paths with
  ``set_max_delay -ignore_clock_latency`` and take them out of the hold check.
- The paths from the reset pins are bounded to one ``tx_clk`` period (909 ps) and have no hold check.
- The minimum pulse of each reset pin is given in ``doc/interface.rst`` (Resets).
- The link partner is reset together with the port: acknowledgments of packets sent before a ``tx_clk`` reset must not
  be delivered after it.
- Acknowledgments must keep the ordering bound of ``doc/interface.rst``: each arrives before its slot has been
  allocated three more times.

Port timing
-----------

The budgets are the specification's and count from the mean clock arrival at the port registers. In the hand-off
SDC they count from the clock pin of one register of the top (``-reference_pin``), which the constraints take for
that mean.

=============== ============ ======================== ==========================================================
Ports           Edge         Budget outside the block Assumed outside the block
=============== ============ ======================== ==========================================================
``in_*``        north        320 ps of ``tx_clk``     driven by a ``BUFx4`` cell; minimum delay 0
``out_*``       south        450 ps of ``tx_clk``     10 fF of load; minimum delay 0
``evt_*``       south        450 ps of ``tx_clk``     as ``out_*``
``ack_*``       east         500 ps of ``rx_clk``     driven by a ``BUFx4`` cell, 10 fF on ``ack_ready``
``scan_in``,    north, south half the period of the   held at 0 in functional mode; chain 9 on ``rx_clk``, the
``scan_out``                 chain's clock            others on ``tx_clk``
=============== ============ ======================== ==========================================================

Every port is registered next to its pin, so no path runs from an input port to an output port. ``in_ready``,
``out_valid`` and ``ack_ready`` fall in the first cycle of their domain's reset.

Test
----

``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in shift mode. ``scan_mode`` holds the synchronized resets
inactive and the clock gates open. The top has twelve chains, numbered in ``doc/interface.rst``, and no chain mixes the
two clocks. The scan flops of the kit have only an inverting output, so each chain inverts its data once per flop
(``make scan-flush-LEVEL`` shifts a pattern through every chain of a level). Each of chains 0 to 7 starts with a run of
the top's own flops next to its bank's scan input pins, on the bank's side of the tracker, and goes on through one of
the bank's two chains. The lengths below are the ``SCAN`` lines of each level's stitch log
(``build/LEVEL/logs/stitch.log``) in the release 1.2 build (``make signoff`` of commit ``8ecb11f``), where ``make
scan-flush-calne_rtb`` and ``make scan-flush-calne_rtb_eco`` shift through all twelve chains (51,814 and 51,822
flops). The ECO bank's chain 1 holds two flops more (``runs/eco.rst``), so chains 1, 3, 5 and 7 do in the ECO
revision (4,335, 4,834, 4,335 and 4,833):

=========== ============================================== ======== ================ ================
Chains      Where                                          Clock    The top's flops  Flops each
=========== ============================================== ======== ================ ================
0, 1, 4, 5  the top north of the tracker, then ``u_bank0`` tx_clk   1,718            4,332 or 4,333
            (0, 1) or ``u_bank2`` (4, 5)
2, 3, 6, 7  the top south of the tracker, then ``u_bank1`` tx_clk   2,216 or 2,217   4,831 or 4,832
            (2, 3) or ``u_bank3`` (6, 7)
8           tracker                                        tx_clk   none             6,078
9           tracker                                        rx_clk   none             417
10 and 11   the top north of the tracker                   tx_clk   4,332            4,332
=========== ============================================== ======== ================ ================

The longest chain is the tracker's chain 8 with 6,078 flops, so a full load takes 6,078 shift cycles, 30.4 us at
200 MHz.

Power
-----

Each level has one supply pin pair, ``VDD`` and ``VSS``. The partitions bring them up on M6 straps, which are their
pins in the LEF, and the top adds M7 straps over the whole die, which are the top's pins in its LEF. The static
IR-drop budget of 3% per rail is shared: 2.0% inside a partition and 1.0% in the top, with 4 mW for each SRAM. Both
partitions pass the sign-off drop analysis within their 2.0% (release 1.2). The top's own analysis (``make
ir-calne_rtb``) draws each partition's current from the grid nodes on its supply pins, with the power of the
partition's own analysis, and reports the top's drop at those pins, at most 0.41% on VDD and 0.34% on VSS (at
``u_bank2`` and ``u_bank3``), and 0.37% and 0.34% at the top's own cells; with the partition's own worst drop a bank's
cells see at most 1.13% and 0.99% of the 3% (``runs/signoff.rst``, release 1.2). Sign-off's ir check of the top reads
4.46% at a single node where it puts each hardened block's whole current, and stays open as a ``tool:`` row
(``runs/signoff.rst``).

SRAMs
-----

The 38 SRAMs are the kit's ``fakeram_256x64`` (36) and ``fakeram7_64x256`` (2). Their timing views are typical only,
so every figure on a path through them is an estimate, derated by 10%. The project's simulation models write plainly,
where the kit's model ORs old and new data; the bank's model can also flip chosen stored bits for the ECC tests.
