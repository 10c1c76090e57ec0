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

