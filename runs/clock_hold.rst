Clock structure and hold buffers
================================

The base layouts of commit ``b0d0ab2`` carried about 4,500 repair cells in each bank, a quarter of its placed cells,
and the banks routed at 65.0% utilization against the 53 to 59% of the floorplan check. We counted the hold buffers of
each layout by the class of path they serve (``make measure-LEVEL``, line ``hold buffers``), read the clock arrival of
every sink, and fixed each class at its cause.

Diagnosis
---------

The hold buffers of the old layouts, by class (bank and tracker from their final DEF, counted with the script that
became the measure's ``hold buffers`` line):

======================== ========= ============
Class                    Bank      Tracker
======================== ========= ============
Scan links               1,896     114
Partition inputs         1,000     278
SRAM inputs              178       617
Register to register     95        9
All                      3,169     1,018
======================== ========= ============

- Scan links. Before repair, 1,078 of the bank's links had less than the 10 ps hold margin at FF, and all but one of
  them joined flops of two clock gates. The chain ran by place through interleaved gated arrays (the four response
  queue entries, the lanes' write and read registers), and two gates' subtrees lie up to 30 ps apart. Every link
  inside one gate had 10 ps or more, since a flop's clock-to-Q at FF (31.6 ps derated) covers the 10 ps uncertainty
  and the margin.
- SRAM inputs. The SRAMs hung on a buffer beside their input registers' leaf, which put them 15 to 40 ps ahead of the
  registers by no plan; in the tracker, whose SRAM inputs pass an inverter, that left 617 buffers.
- Partition inputs. The inputs were held to a least delay of 0 from the mean clock arrival, while the top's launch
  gives its registers' clock-to-Q.
- Global-route repair. The hold repair on global routes worked to the full 10 ps margin: in the bank it added 547
  buffers at 97 endpoints, which gained 0.3 ps of hold once extracted (5.9 ps without them, 6.2 ps with them). At a
  margin of 0 it still padded 497 endpoints that it found narrow (RSZ-9495).
- Skew. The measure took its skew from the timer's worst launch-to-capture pair, clock gates and SRAMs included, and
  its insertion delay from every clock pin. Among the registers alone, the old bank lay within 34 ps at SS (late
  arrival, 217.5 to 251.2 ps) and the old top within 19 ps (393.9 to 412.6 ps); the 85 and 245 ps were the clock gates'
  lead, the SRAMs and the partitions' pins.

Fixes
-----

- Chains visit one clock gate's flops at a time (``flow/stitch.tcl``).
- Each SRAM gets a clock branch with a planned lead of 80 ps at SS (``flow/cts.tcl``; derivation in the specification's
  clock plan).
- The partitions' inputs from the top's registers have a least delay of 20 ps (their constraints and
  ``signoff/rtb_*.toml``), the top's launch.
- Hold is repaired on global routes only where it fails outright (a margin just under 0, ``flow/grt.tcl``).
- The measure reports insertion delay and skew among each level's own registers, the SRAM lead and the partitions'
  clock pins apart, and counts hold buffers by class.
- With fewer repair cells the partitions' outlines grew within their new goals: the bank's core is sized for 53.5%
  (78.2 x 148.5 um, 11,620 um2 of 11,700) and the tracker's height for 55% at its old width (108.5 x 110.2 um,
  11,951 um2 of 12,000).

Results
-------

``make final-rtb_bank final-rtb_tracker`` and ``make measure-rtb_bank measure-rtb_tracker`` at commit ``288ef7d``:

============================== ================ ================ ================ ================
Figure                         Bank before      Bank after       Tracker before   Tracker after
============================== ================ ================ ================ ================
Routed utilization             65.0%            58.9%            59.9%            58.2%
Hold buffers, scan links       1,896            35               114              126
Hold buffers, input ports      1,000            408              278              212
Hold buffers, SRAM inputs      178              1                617              0
Hold buffers, register to      95               104              9                9
register
Skew among registers, SS       34 ps (late)     26.5 ps          not measured     7.4 ps
Flow setup / hold WNS          +4.6 / +10.0 ps  +20.2 / +5.9 ps  +13.1 / +9.4 ps  +21.8 / +10.2 ps
============================== ================ ================ ================ ================

The input ports still take hold buffers (408 in the bank): at a port the timer applies the 5% derates to the whole
clock path of the capturing register against the reference register's, with no common path to credit, about 14 ps
at FF, which with the register's hold time, the 10 ps uncertainty and the 10 ps margin exceeds the top's 20 ps launch
and the port buffer. The tracker's input class includes its acknowledgment inputs, whose least delay stays 0.

Input-port hold buffers: diagnosis and an experiment not kept
-------------------------------------------------------------

Counted on the bank's final database of the release build (commit ``c296939``) by tracing each hold buffer back to
its source and forward to its sinks: 387 of the 408 input-port hold buffers serve ``wr_data``, the rest ``wr_row``
(8), ``rd_row`` (8), ``wr_inj`` (2), ``scan_in`` (2) and ``rst_n`` (1); 405 of them end on the D pin of an ungated
register, ``write_data_q`` for the write data. Those registers hang on the deepest ungated leaves of the tree
(``clknet_leaf_16`` to ``clknet_leaf_38``). On the bank's clock-tree stage before hold repair (commit ``9d32c57``),
path ``wr_data[5]`` to ``write_data_q[5]`` at FF: the reference register of the port budget (the register nearest the
mean) clocks at 131.9 ps (early), the capturing register at 163.5 ps (late), and the data at 131.9 + 20 + 15.3 =
167.2 ps misses the required 163.5 + 10 (uncertainty) + 8.0 (hold time) = 181.5 ps by 14.4 ps, before the flow's
10 ps margin.

An experiment at the same stage (``make build/rtb_bank/cts.odb`` at commit ``9d32c57`` with a change to
``flow/cts.tcl`` that is not kept) moved each ungated leaf's port registers to a clock buffer of their own, hung from
a tree net above their leaf and sized so that their late arrival at FF came nearest the registers' mean less 5 ps.
22 groups of 3 to 33 registers moved from 130 to 147 ps to 112 to 129 ps at FF, and their inputs then met hold with
about 21 ps to spare. Endpoints under the 10 ps margin at FF before hold repair:

============================== ================ ======================
Endpoints                      Kept tree        Port registers moved
============================== ================ ======================
``write_data_q``               514              4
Lanes' ``wdata_q`` (SRAM side) 230              337
``u_check.wdata_q``            16               43
``rs_data`` outputs            0                167
Others                         26               5
All                            786              556
Hold buffers at the repair     1,067            1,106
============================== ================ ======================

The write data's next stage, the lanes' write registers behind the write clock gates, takes ``write_data_q``
through short logic, so a port register clocked earlier moves its hold miss one stage on; and the budget's reference
register moved from 131.9 to 149.0 ps at FF (the register nearest the mean at every corner changed), which took the
outputs' hold margin. Fewer endpoints failed, but by more, and the repair added more buffers. A first version aimed
at the mean at SS (206 to 224 ps there) left the registers 25 to 30 ps late at FF and ended with 1,192. Neither was
kept. Moving the input class without moving it on needs the write pipeline's stages clocked ahead together, port
registers and lane registers, with the outputs' registers left where they are: the tree builder takes no latency
target per sink, so it would take a tree built in groups. The input class stays open at about 400 buffers a bank.

The top's real launch, read in the flat design of the release build (commit ``9d32c57``, all three levels' netlists
and FF parasitics, as ``make flat-timing`` reads them, with a query of the least arrival at each bank pin against the
mean clock arrival of that bank's registers): the write data reach the banks' pins at least 31.2 ps after that mean
(``u_bank2``; 41.9, 120.5 and 115.4 ps at the other three), ``scan_in`` 21.4 ps and ``rst_n`` 35.2 ps. The budget of
20 ps is thus within 11 ps of the least real launch; raised to 31 ps it would leave the path above 3.4 ps
short at the clock-tree stage before the 10 ps margin, one buffer instead of two, and the top would have to
keep that 31 ps on every bank. The flat hold slack at the 2,048 ``write_data_q`` D pins is at least +51.5 ps (10th
percentile +106 ps), so the buffers inside the banks are not what holds the flat design.

Input budget from the top's launch
----------------------------------

The partitions' functional inputs now take a least delay of 30 ps and the scan inputs keep 20 ps (constraints of
both partitions, commit ``cb95e46``), from the flat reading above (31.2 ps at the nearest bank, 31.3 ps at the
tracker's ``rpd_slot``). The partitions' views carry the hold that this leaves at each pin, so the top's own timing
holds the budget. ``make final-rtb_bank final-rtb_tracker`` and ``make measure-rtb_bank measure-rtb_tracker`` at
commit ``cb95e46``, against release 1.0's layouts at 20 ps:

============================== ================ ================ ================ ================
Figure                         Bank, 20 ps      Bank, 30 ps      Tracker, 20 ps   Tracker, 30 ps
============================== ================ ================ ================ ================
Hold buffers, input ports      408              355              156              141
Hold buffers, all              548              493              223              189
Utilization (measure)          58.9%            58.7%            58.1%            58.0%
============================== ================ ================ ================ ================

A finding on the way: the port-buffer rule of commit ``77d23d5`` (a buffer wherever a port's net meets any cell other
than a buffer or inverter) added two buffers at bank outputs whose inverter also drives logic. That shift alone gave
a different bank layout with 1,698 hold buffers (1,184 on input ports) and 60.5% utilization, a miss of the measure
in a release run that was then stopped (commit ``9d32c57``). The rule now asks an output only for a buffer or
inverter as its driver, as sign-off does, and the bank at 20 ps is again byte for byte that of release 1.0 (536 port
buffers, 548 hold buffers, 58.9%; a clean build at commit ``c296939`` gave the same). The bank's hold count thus
moves by hundreds with small changes of placement, so its utilization of about 58.8% against the 59% bound has little
margin. Two more tries at the clock-tree stage were not kept: the HB delay cells for hold repair (the repair took
``HB1xp67``, 20% less area a cell, utilization 59.6% against 59.7%), and the tree builder's own latency targets
(``-latency_as_skew``, the write pipeline's 1,088 registers 15 ps ahead), which cut the bank's hold buffers from
1,121 to 602 but added 49 um2 of clock buffers (60.1%).

The top's launch at the partitions' inputs, release 1.2 layouts
---------------------------------------------------------------

``make port-launch`` (``checks/port_launch.tcl``) loads the flat design as ``make flat-timing`` does: the final
netlists of all three levels, each copy of a partition with its own reading of the partition's parasitics, the top's
constraints and the partitions' exceptions, one corner a session. We ran it at commit ``f7fc342`` on the release 1.2
build, at FF in the functional mode, from an export of that commit with ``build/`` linked to the build. It took 15 s
on four threads and ended ``LAUNCH PASS``.

For every input to which a partition's constraints give a least input delay, the check reads the timer's earliest
arrival at the partition's pin, launched by the rising edge of the pin's clock, and subtracts the mean early clock
arrival of that instance's registers of the same clock (macros and clock gates left out, as the port budgets count
them). This is the top's real launch in the terms of the partition's ``set_input_delay -min``, whose values are 30 ps
for the functional inputs, 20 ps for the scan inputs of tx_clk and 0 for the tracker's inputs of rx_clk. Pins are
grouped by port name and clock. For each group the table gives the least launch, the worst flat hold slack of the
paths through the group's pins to endpoints inside the instance, the partition's hold buffers on those paths (one
path to each endpoint), and the least slack of those paths with the delay of those buffers taken off:

============= ===================== ==== ================= ==================== ============ ======================
Partition     Pin group             Pins Least launch (ps) Worst flat hold (ps) Hold buffers Hold without them (ps)
============= ===================== ==== ================= ==================== ============ ======================
``u_bank0``   ``rst_n``             1    75.0              58.7                 0            58.7
``u_bank0``   ``wr_valid``          1    75.5              70.5                 0            70.5
``u_bank0``   ``wr_row``            8    65.1              52.1                 7            48.4
``u_bank0``   ``wr_data``           512  52.2              42.0                 336          30.3
``u_bank0``   ``wr_inj``            2    94.4              83.6                 2            71.8
``u_bank0``   ``rd_valid``          1    214.5             210.3                0            210.3
``u_bank0``   ``rd_row``            8    173.7             167.8                8            155.5
``u_bank0``   ``rs_pull``           1    193.9             199.9                0            199.9
``u_bank0``   ``scan_in``           2    48.0              37.8                 2            25.9
``u_bank1``   ``rst_n``             1    64.7              44.6                 0            44.6
``u_bank1``   ``wr_valid``          1    181.2             171.3                0            171.3
``u_bank1``   ``wr_row``            8    169.7             161.4                7            150.5
``u_bank1``   ``wr_data``           512  132.8             129.1                336          117.0
``u_bank1``   ``wr_inj``            2    182.7             172.7                2            160.7
``u_bank1``   ``rd_valid``          1    100.0             87.3                 0            87.3
``u_bank1``   ``rd_row``            8    79.1              70.6                 8            58.3
``u_bank1``   ``rs_pull``           1    96.9              92.6                 0            92.6
``u_bank1``   ``scan_in``           2    44.1              42.3                 2            28.2
``u_bank2``   ``rst_n``             1    88.0              81.2                 0            81.2
``u_bank2``   ``wr_valid``          1    167.3             180.1                0            180.1
``u_bank2``   ``wr_row``            8    47.6              76.8                 7            71.9
``u_bank2``   ``wr_data``           512  45.5              45.2                 336          33.2
``u_bank2``   ``wr_inj``            2    76.2              100.7                2            88.2
``u_bank2``   ``rd_valid``          1    203.7             199.3                0            199.3
``u_bank2``   ``rd_row``            8    218.4             226.9                8            214.9
``u_bank2``   ``rs_pull``           1    268.2             268.8                0            268.8
``u_bank2``   ``scan_in``           2    42.9              32.5                 2            20.6
``u_bank3``   ``rst_n``             1    79.5              71.4                 0            71.4
``u_bank3``   ``wr_valid``          1    233.3             229.3                0            229.3
``u_bank3``   ``wr_row``            8    196.8             206.1                7            193.6
``u_bank3``   ``wr_data``           512  147.1             140.8                336          136.0
``u_bank3``   ``wr_inj``            2    213.7             214.1                2            201.6
``u_bank3``   ``rd_valid``          1    82.6              82.7                 0            82.7
``u_bank3``   ``rd_row``            8    83.6              76.5                 8            64.2
``u_bank3``   ``rs_pull``           1    102.8             97.5                 0            97.5
``u_bank3``   ``scan_in``           2    47.8              36.2                 2            24.4
``u_tracker`` ``rst_n``             1    100.8             93.7                 0            93.7
``u_tracker`` ``al_take``           1    58.5              47.9                 0            47.9
``u_tracker`` ``md_valid``          1    52.8              40.3                 0            40.3
``u_tracker`` ``md_dest``           16   88.4              82.8                 10           71.1
``u_tracker`` ``md_len``            8    70.3              65.9                 6            54.0
``u_tracker`` ``md_seq``            24   77.9              72.7                 15           61.0
``u_tracker`` ``md_slot``           8    60.4              50.2                 4            38.4
``u_tracker`` ``sn_replay``         1    56.9              47.8                 1            36.2
``u_tracker`` ``sn_valid``          1    63.9              59.9                 0            59.9
``u_tracker`` ``sn_gen``            2    70.4              61.2                 0            61.2
``u_tracker`` ``sn_slot``           8    57.9              42.8                 1            38.2
``u_tracker`` ``rp_take``           1    76.9              67.6                 0            67.6
``u_tracker`` ``rpd_valid``         1    68.2              61.4                 0            61.4
``u_tracker`` ``rpd_slot``          8    50.0              38.4                 8            26.7
``u_tracker`` ``cf_replay_en``      1    70.5              64.1                 0            64.1
``u_tracker`` ``cf_retry_limit``    4    66.9              54.8                 0            54.8
``u_tracker`` ``cf_tick``           8    51.3              41.2                 8            29.7
``u_tracker`` ``cf_timeout``        6    52.6              40.2                 6            28.8
``u_tracker`` ``scan_in``, tx_clk   1    26.8              48.7                 1            34.9
``u_tracker`` ``ack_valid``, rx_clk 4    111.7             133.7                4            122.0
``u_tracker`` ``ack_slot``, rx_clk  32   103.9             130.3                64           106.5
``u_tracker`` ``ack_gen``, rx_clk   8    106.6             124.1                16           100.6
``u_tracker`` ``scan_in``, rx_clk   1    119.1             133.8                1            116.2
============= ===================== ==== ================= ==================== ============ ======================

No group launches earlier than its budget. The least functional launch is 45.5 ps, the write data of ``u_bank2``
(``wr_data[262]``). The least of the other banks are 52.2 ps (``u_bank0``, ``wr_data``), 64.7 ps (``u_bank1``,
``rst_n``) and 79.5 ps (``u_bank3``, ``rst_n``), and the tracker's is 50.0 ps (``rpd_slot``). The banks' scan inputs
launch at 42.9 ps or later, the tracker's ``scan_in[0]`` at 26.8 ps.

A partition's own timing counts the budget from the register that its hand-off constraints name, the one that was
nearest the mean when its views were written, not from the mean itself. In every bank that register
(``u_check.read_data[32]``) clocks 3.0 ps after the mean at FF, so against it the banks' figures are 3.0 ps smaller
(42.5 ps for the write data of ``u_bank2``). The tracker's register of tx_clk (``u_alloc.gen[160]``) clocks 0.9 ps
before the mean, and its register of rx_clk at the mean. Against their own reference registers the least launches are
thus 42.5 ps at the banks' functional inputs, 39.9 ps at their scan inputs, 50.9 ps at the tracker's functional
inputs of tx_clk and 27.7 ps at its ``scan_in[0]``. This run changes no constraint.

The top launches later than in the flat reading at commit ``9d32c57`` above, where the write data reached ``u_bank2``
31.2 ps after the mean and the other three banks 41.9, 120.5 and 115.4 ps after it. At release 1.2 they reach
``u_bank2`` 45.5 ps after the mean, 14.3 ps later, and ``u_bank0``, ``u_bank1`` and ``u_bank3`` 52.2, 132.8 and
147.1 ps after it. The banks' least ``scan_in`` and ``rst_n`` launches moved from 21.4 and 35.2 ps to 42.9 and
64.7 ps. We did not trace the cause.

On the worst hold path through the pin of least launch of every tx_clk group there is no hold buffer of the top. At
the tracker's rx_clk inputs the top's hold buffers add 57.5 to 70.5 ps ahead of the pins, more than half of the
103.9 to 119.1 ps there, on paths whose least input delay at the top's ``ack_*`` ports is 0. Without them 37.6 to
54.2 ps remain on those paths.

The paths through each bank's inputs carry 355 hold buffers of the bank (336 of them on ``wr_data``), the measure's
input-port class. The tracker's carry 145, the measure's 141 and the 4 on ``ack_valid``. These follow an AND gate, and
the measure traces a buffer back through buffers alone, so it counts them as register to register. With the delay of
these buffers taken off each path, the least flat hold slack of any group would be 20.6 ps (``u_bank2``, ``scan_in``),
30.3 ps for the write data (``u_bank0``) and 26.7 ps in the tracker (``rpd_slot``). So in the flat design at FF the
partitions' input hold buffers are not what meets hold. Note that the flat paths take the credit for the clock path
that launch and capture share (9.8 ps on the write data of ``u_bank2``), which a partition's own check at its pin
cannot take. The slacks without the buffers subtract their delay and do not time the paths again without them (loads
and slews would change), so they are estimates.

``make port-launch-fault`` asks for a fifth bank, ``u_bank4``, which the top does not hold
(``tests/cases/port_launch_missing_instance.tcl``). Its nine pin groups and its clock get no figure, and the check
fails as expected.

What was not measured:

- Only the base revision in the functional mode at FF is tabled. A run at SS at the same commit (``make port-launch
  PORT_LAUNCH_CORNER=ss``) also passed, with every launch larger (least 58.8 ps at the tracker's ``scan_in[0]`` and
  97.4 ps at a functional input, the tracker's ``rpd_slot``); its figures are not tabled. The shift mode and the ECO
  revision were not run.
- Only data launched by the rising edge of the pin's clock are counted. ``rx_rst_n`` has neither a hold check nor a
  least input delay and was not measured. ``scan_en``, ``scan_mode`` and the clock pins are left out.
- The arrival is the timer's at the pin's node in the joined parasitic network. The 3,153 drivers without parasitics
  (the same count as in flat timing) are carry outputs (``CON``) of adder cells (3,101) and read outputs of the
  tracker's SRAMs (52). A separate query on the same flat design, not part of the check, found none of them driving a
  partition input.
- The timer cannot read the points of the 1,024th and later paths of a session, so the check reads the path reports
  as text and compares their worst slack in each group with the timer's own worst path.
