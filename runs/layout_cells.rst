Inserted cells of release 1.2 by root
=====================================

The top of release 1.2 places 64,041 cells, of which 44,071 come from synthesis. The other 19,970 were inserted by
the layout: band repeaters 3,969, hold buffers 2,256, clock tree 1,623, port buffers 637, and 11,485 others (setup
repair buffers 10,525, slew and load repair buffers 328, rebuilt logic 631 and one tie cell), as
``runs/calne_rtb_measure.txt`` counts them. Each class is grouped here by the driver at the root of the net tree that its
cells serve, so that each group can be fixed at its cause.

What was run
------------

``make layout-cells-LEVEL`` runs ``checks/layout_cells.tcl`` (commit ``3c92734``) in the layout tool on a level's final
database. It classes every cell as the measurement does, by the name that each stage gives it, with a repair buffer or
inverter in the tracker's band or on a net that crosses it counted as a band repeater. The root of an inserted
repeater is the first driver upstream that is not an inserted repeater: a port, a partition pin, a register, or a
gate. Bit indices fold to ``[*]``. An anonymous gate is named by its cell and by the registers, ports and partition
pins that feed it within three levels of logic, for example ``AO32(u_in_stage.hold_q[*],...)``. Rebuilt logic and tie
cells are roots of their own. For each group the check gives the cells and their area, the number of root drivers,
the loads of their trees (inputs of other cells, partition pins and output ports) with the three units that hold most
of them, the half-perimeter of the box round each tree's pins (mean and largest over the drivers), and at the top how
many trees have pins both north and south of the tracker. The class totals must equal the measurement's counts, and
the check fails on a cell of no class or a repeater without a root. All group lines go to
``build/checks/layout_cells/layout-cells-LEVEL.txt``.

================================== ============================================================ =======
Run                                Database                                                     Time
================================== ============================================================ =======
``make layout-cells-calne_rtb``    ``build/calne_rtb/final.odb``, release 1.2                   2.0 s
``make layout-cells-rtb_bank``     release 1.2 bank, from a copy of the build folder (below)    0.4 s
``make layout-cells-rtb_tracker``  release 1.2 tracker, from a copy of the build folder          1.0 s
``make layout-cells-fault``        the top with ``tests/cases/layout_cells_faults.tcl``         2.1 s
================================== ============================================================ =======

The three levels end ``CELLS PASS``, with every class total equal to the measurement and the kept and placed counts
equal too (64,041 at the top, 15,844 in the bank, 38,582 in the tracker). The bad input renames one setup repair
buffer to ``stray_buffer`` and adds a hold buffer with no nets. The check then reports ``CELLS UNCLASSED
stray_buffer``, ``CELLS NO ROOT hold999999``, setup repair buffers 10,524 and hold buffers 2,257 against 10,525 and
2,256, and ends ``CELLS FAIL calne_rtb: 6 faults``, so ``make layout-cells-fault`` passes.

The build folder's partitions were replaced by layouts of later sources while this work ran. The check on the
replaced bank failed against the release 1.2 measurement (others 532 against 973, placed 15,158 against 15,844), as
it must. The partition figures below therefore come from a copy of the release 1.2 build folder whose partition
databases have the release build's sizes and times, read with ``make layout-cells-rtb_bank
BUILD=/var/cache/calne-rtb/r12 CHECKS_DIR=build/checks`` (and the same for ``rtb_tracker``). The top's
``final.odb`` in that copy is byte for byte the one that ``make layout-cells-calne_rtb`` read.

Nothing was timed. The check reads the connectivity and the places of the cells only, so every statement below on
why a repair was needed is a reading, not a measured result.

Classes at the top
------------------

=============================== ======= ========== ======= =============
Class                           Cells   Area um2   Groups  Measurement
=============================== ======= ========== ======= =============
Setup repair buffers            10,525  809.2      199     10,525
Band repeaters                  3,969   410.9      75      3,969
Hold buffers                    2,256   195.9      48      2,256
Clock tree                      1,623   291.1      10      1,623
Port buffers                    637     65.0       24      637
Rebuilt logic                   631     57.8       214     631
Slew and load repair buffers    328     31.3       21      328
Tie cells                       1       0.04       1       1
=============================== ======= ========== ======= =============

The release 1.2 layout has no cells named ``scan_en_buffer*``, so the check shows no scan-enable tree class.

Main roots at the top
---------------------

Figures are from ``make layout-cells-calne_rtb`` at ``3c92734``. Drivers are the root pins that a folded group holds.
Loads and spread are those of the trees whose cells are in the class. Spread is the mean and largest half-perimeter
in um. Band gives the trees with pins on both sides of the tracker.

Setup repair buffers (the 14 groups hold 9,358 of 10,525):

=========================================================== ====== ====== ======= ======= ============= =========
Root                                                        Cells  Area   Drivers Loads   Spread        Band
=========================================================== ====== ====== ======= ======= ============= =========
``AO32(u_in_stage.hold_q[*],hold_valid_q,pin_q[*])``        1,628  108.3  518     13,929  249.9 / 310.7 518 / 518
``INV(u_steer.u_write_queue.wr_data[*])``                   1,323  94.2   356     1,162   333.4 / 439.2 277 / 356
port ``scan_en``                                            1,300  122.6  1       24,462  439.1         1 / 1
``u_steer.u_write_queue.wr_data[*]``                        1,283  91.5   302     1,336   318.6 / 438.6 229 / 302
``OR2(u_bank0/rs_data[*],u_bank2/rs_data[*])``              779    51.7   479     479     219.7 / 295.3 479 / 479
``INV(u_steer.u_write_queue.head_select_q[*])``             578    53.3   37      8,567   141.6 / 217.6 0 / 37
``u_bank1/rs_data[*]``                                      453    27.4   282     282     119.3 / 131.4 0 / 282
``u_bank0/rs_data[*]``                                      415    35.2   285     285     120.3 / 133.7 0 / 285
``u_steer.u_write_queue.head_select_q[*]``                  342    33.0   15      5,165   168.3 / 217.6 0 / 15
``u_bank2/rs_data[*]``                                      339    29.8   227     227     120.3 / 131.2 0 / 227
``u_bank3/rs_data[*]``                                      329    20.2   219     219     119.0 / 144.7 0 / 219
``INV(u_replay.buf_select_q[*])``                           276    24.8   15      4,336   201.6 / 312.7 8 / 15
``u_steer.u_write_queue.g_entry[*].slot[*]``                208    15.2   208     752     138.8 / 169.2 208 / 208
``u_replay.buf_select_q[*]``                                105    9.8    6       1,862   190.8 / 276.6 2 / 6
=========================================================== ====== ====== ======= ======= ============= =========

Band repeaters:

=========================================================== ====== ====== ======= ======= ============= =========
Root                                                        Cells  Area   Drivers Loads   Spread        Band
=========================================================== ====== ====== ======= ======= ============= =========
``AO32(u_in_stage.hold_q[*],hold_valid_q,pin_q[*])``        1,035  106.1  518     13,929  250.0 / 310.7 518 / 518
``OR2(u_bank0/rs_data[*],u_bank2/rs_data[*])``              984    100.6  493     493     221.0 / 296.4 493 / 493
``INV(u_steer.u_write_queue.wr_data[*])``                   549    57.8   278     1,047   392.9 / 439.2 278 / 278
``u_steer.u_write_queue.wr_data[*]``                        446    48.2   226     1,090   380.7 / 438.6 226 / 226
``u_steer.u_write_queue.g_entry[*].slot[*]``                416    42.5   208     752     138.8 / 169.2 208 / 208
=========================================================== ====== ====== ======= ======= ============= =========

Hold buffers:

=========================================================== ====== ====== ======= ======= ============= =========
Root                                                        Cells  Area   Drivers Loads   Spread        Band
=========================================================== ====== ====== ======= ======= ============= =========
``AO32(in_data[*],logic,u_in_stage.pin_q[*])``              1,384  116.0  512     512     1.8 / 12.5    0 / 512
port ``in_data[*]``                                         376    38.1   187     374     8.3 / 12.4    0 / 187
port ``ack_slot[*]``                                        85     7.7    32      32      148.0 / 153.0 0 / 32
``AO32(in_seq[*],logic,hold_valid_q,pin_q[*])``             59     5.3    21      21      2.0 / 2.7     0 / 21
``u_tracker/rp_seq[*]``                                     47     3.6    22      22      14.0 / 21.9   0 / 22
=========================================================== ====== ====== ======= ======= ============= =========

Slew and load repair buffers:

=========================================================== ====== ====== ======= ======= ============= =========
Root                                                        Cells  Area   Drivers Loads   Spread        Band
=========================================================== ====== ====== ======= ======= ============= =========
``INV(u_steer.u_write_queue.wr_data[*])``                   101    10.4   92      334     387.7 / 439.2 89 / 92
``u_steer.u_write_queue.wr_data[*]``                        96     9.2    94      441     364.4 / 438.6 86 / 94
``u_steer.u_write_queue.g_entry[*].data[*]``                87     7.5    87      227     104.5 / 184.0 0 / 87
=========================================================== ====== ====== ======= ======= ============= =========

Clock tree:

=========================================================== ====== ====== ======= ======= ============= =========
Root                                                        Cells  Area   Drivers Loads   Spread        Band
=========================================================== ====== ====== ======= ======= ============= =========
``u_steer.u_write_queue.g_entry[*].u_gate.u_cell``          896    169.1  26      13,624  209.4 / 220.3 0 / 26
``u_replay.u_buffer.g_entry[*].u_gate.u_cell``              397    67.8   12      6,156   198.8 / 201.0 0 / 12
port ``tx_clk``                                             125    21.2   1       1,758   439.1         1 / 1
``u_egress.u_skid_gate.u_cell``                             48     7.1    1       573     187.1         0 / 1
=========================================================== ====== ====== ======= ======= ============= =========

Port buffers are one a port, 512 of them on ``in_data``, so they have no group worth a fix.

Groups by cause
---------------

The repair classes (setup, slew and load, band, hold) summed over the group lines of
``build/checks/layout_cells/layout-cells-calne_rtb.txt`` whose root matches each pattern (an awk sum over that file).
The column "Placement" is a one-off count described in the next section.

============================== ============================================== ====== ===== ===== ===== ====== ===========
Cause                          Roots                                          Setup  Slew  Band  Hold  All    Placement
============================== ============================================== ====== ===== ===== ===== ====== ===========
Write register to four banks   ``*u_write_queue.wr_data*``                    2,625  197   1,003 5     3,830  1,735
Bank read data and merges      ``*rs_data*``                                  2,330  4     1,022 0     3,356  1,352
Ingress output multiplexer     gates fed by ``hold_q``, ``hold_valid_q``,     1,709  4     1,118 0     2,831  1,755
                               ``pin_q`` alone
Ingress ports, hold            port ``in_*``, or a gate fed by one            0      0     0     1,909 1,909  0
Scan enable                    port ``scan_en``                               1,300  1     4     0     1,305  1,299
Write queue head select        ``*head_select_q*``                            920    0     0     1     921    754
Write queue slots to replay    ``*g_entry[*].slot*``                          208    0     416   0     624    208
Replay buffer read select      ``*buf_select_q*``                             381    4     40    4     429    227
Others                         the rest                                       1,052  118   366   337   1,873  563
All                                                                           10,525 328   3,969 2,256 17,078 7,893
============================== ============================================== ====== ===== ===== ===== ====== ===========

Eight causes hold 15,205 of the 17,078 repair and band cells.

Where the "setup repair buffers" come from
------------------------------------------

The layout tool numbers every inserted cell from one counter. At the top, the port buffers take 1 to 635 and the band
repeaters of the placement stage start at 12,134. Between the two the placement stage runs only the global placement
(``flow/place.tcl``), so a cell named ``rebuffer`` with a number below 12,134 was inserted by the timing-driven global
placement, which keeps the buffers that it adds for the limits of slew, load and fanout, as its log states. They were counted
them with a copy of ``checks/layout_cells.tcl`` that adds to each group this count and the count of ``band_near`` and
``band_far`` cells, run once on the release 1.2 top and not committed: 7,467 of the 10,525 setup repair buffers and
426 of the 737 band repeaters that are repair cells on crossing nets, 7,893 in all, have such numbers. The other 3,058
setup repair buffers were added by the setup repairs of the placement stage and the later stages. The scan enable tree
is the clearest case. Its 1,300 buffers are already in the placement stage's database of the release build, and 1,299
of them have numbers below 12,134. The flow times ``scan_en`` free and gives it no input delay, so no setup path runs
through it. The measurement's name "setup repair buffers" for every ``rebuffer`` cell therefore misnames about 70% of
them.

Readings of each cause
----------------------

These are readings from the groups above, the RTL and the floorplan. None of them is a measured result, and no fix
was tried.

- Write register to four banks (3,830 cells). One write register in the north spine drives ``wr_data`` of all four
  banks (the plan shares it to save cells, design review R9). Each bit reaches all four banks, with a mean spread of
  320 to 390 um and up to 439 um, and 506 of the 658 trees that hold setup repair buffers cross the band. The cause is
  bus length from one register to the die's four corners. Fix: register duplication, one write register north of the
  band for ``u_bank0`` and ``u_bank2`` and one south of it for ``u_bank1`` and ``u_bank3``. That costs about 530 flops
  and their clock cells against 3,830 cells now, and the south copy's input still crosses the band, with a whole cycle
  to do so.
- Bank read data (3,356 cells). Each bank's ``rs_data`` pins reach its merge through about 120 um of wire with one
  load a bit (1,536 setup buffers over the four banks). The north merge's outputs then cross the band to the replay
  buffer (779 setup buffers, and 984 band repeaters of which 982 are the placement stage's pairs). The replay buffer
  captures ``rs_*`` directly, so in the cycle that leaves a north bank's response register the merged bits also run
  220 um on average (296 um at most) to the capture. The cause is bus length, with one planned crossing. The band
  pairs need no fix. A register at each merge's output would cut the rest, at one cycle more of read latency and one
  more flit in the replay buffer, which is sized 4 + L_rd. The floorplan cannot shorten the 120 um much, since the
  merge serves a west and an east bank across a 131 um spine.
- Ingress output multiplexer (2,831 cells). The skid buffer's output multiplexer (``hold_valid_q ? hold_q : pin_q``)
  drives each flit bit to the 26 write queue entries (12,896 loads, about 25 a bit) and to the fresh path south of the
  band. The cause is fanout that spans the write queue's entries, which are spread over about 210 um of the north
  spine (the span of each entry's clock subtree), and 1,755 of its cells came from global placement. Of its 1,035 band
  repeaters, 664 are the placement stage's pairs of the planned fresh path crossing and 371 are repair buffers on nets
  that cross (254 of them from global placement), so at most 332 of the 518 trees got a pair. Fix: placement grouping,
  with the 26 entries of one bit placed together, so that each bit's net stays short. Register duplication would not
  help, since each bit has only about 27 loads. The pairs need no fix. Why some trees cross without a pair was not
  looked into.
- Scan enable (1,305 cells). One port drives 24,462 loads (24,403 scan flops, 54 clock gates, 5 partition pins) over
  439 um, buffered by global placement for slew and fanout. No placement can serve this from one pin, and nothing
  times it at the functional clock. Fix: a scan-enable tree built on purpose, as the clock tree is, which the check
  and the measurement already class apart by the names ``scan_en_buffer*``. None of placement grouping, floorplan
  order and register duplication fits.
- Write queue head select (921 cells). Each of the 26 one-hot bits of ``head_select_q`` gates its entry's 512 data
  bits and its slot, flit and injection fields, about 528 loads a bit (13,732 in all, up to 218 um). The cause is a
  fanout that no placement can serve. Fix: register duplication, several copies of each bit, each serving a slice of
  the data bits and placed with it.
- Write queue slots to replay (624 cells). The 208 slot registers of the 26 entries feed the replay's slot compare
  south of the band (544 gate loads), so every one crosses the band with a repeater pair and a buffer from global
  placement. The cause is the data-flow order: the write queue stands north of the tracker and the replay south of it.
  Fix: floorplan order, with the compare north of the band so that 26 match bits cross instead of 208 slot bits. That
  moves logic between modules of the RTL.
- Replay buffer read select (429 cells). The 12 one-hot bits of ``buf_select_q`` have about 516 loads each, like the
  head select. Their registers stand 1.0 to 2.6 um south of the band's edge, and 8 of the 15 inverter trees and 2 of
  the 6 register trees have pins north of the band (40 band repeaters), although the replay buffer lies south of it.
  Fix: register duplication as for the head select, and placement grouping that keeps the select logic south of the
  band's edge.
- Ingress ports, hold (1,909 cells). 384 hold buffers are on the ``in_*`` port nets and 1,525 after the enable
  multiplexer of ``pin_q``, whose inputs are an ``in_*`` port and ``pin_q`` itself, within 2 um of the register. The
  ports have a least input delay of 0 from the mean clock arrival. The check does not time, so which input of the
  multiplexer needs the delay is not shown. The measurement's hold classes trace the source through buffers only and
  count these 1,525 as register to register (1,531 in that class). Fix: none by placement. The interface budget or the
  clock arrival at the ingress registers decides it.
- Clock tree (1,623 cells). The write queue entries' gates drive 896 clock cells for 13,624 flops, each entry spread
  over about 210 um, and the replay buffer's 12 gates 397 cells. Grouping each entry's flops would shorten these trees
  but lengthen each flit bit's net across the entries, the opposite of the ingress fix above. No fix is proposed for
  it.

The partitions
--------------

=============================================== ====== ====== ======= ======= =========
Root (release 1.2 partition)                    Class  Cells  Drivers Loads   Spread
=============================================== ====== ====== ======= ======= =========
``rtb_bank`` port ``scan_en``                   setup  282    1       5,253   224.0
``rtb_bank`` ``u_response_queue.read_select_q`` setup  143    4       2,037   194.7
``rtb_bank`` port ``wr_data[*]``                hold   336    336     336     12.0
``rtb_tracker`` port ``scan_en``                setup  366    1       6,495   207.1
``rtb_tracker`` ``u_release.lane_gen[*]``       setup  146    8       3,060   84.7
``rtb_tracker`` ``u_wheel.fire_bucket[*]``      setup  98     6       1,929   154.2
``rtb_tracker`` port ``ack_slot[*]``            hold   64     32      32      7.9
=============================================== ====== ====== ======= ======= =========

In both partitions the largest group is the scan enable, as at the top. The bank's response queue read select is a
one-hot select of four bits over 576-bit entries, of the same kind as the top's two. The tracker's rebuilt logic
(1,628 cells) is spread over 314 groups, the largest of 78 cells round ``u_alloc.live``.

Not done
--------

- No timing was run, so no group is tied to a failing path or a slack.
- The one-off counts of cells made by global placement and of band pairs are not part of the check. The registers'
  places of ``buf_select_q`` come from a one-off query of the same database.
- No fix was tried. The readings above are what a fix would start from.
