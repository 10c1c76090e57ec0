Bank from placement to GDS
==========================

We took ``rtb_bank`` from its placement to GDS with ``make final-rtb_bank``: scan stitching, clock tree and repair,
global route and repair, detailed route, fill, the last repair on the routed database, the GDS merge and the hand-off
views. Each stage writes its checkpoint (``.odb`` and ``.def``) under ``build/rtb_bank/``. Repairs after placement
see the slow and the fast corner at once, with 10 ps of hold margin, and time the layout with ``scan_en`` and
``scan_mode`` free, so that the shift paths get hold repair too. The whole level, floorplan to views, runs in
1 to 1.5 minutes with 4 threads, and three later runs gave the same DEF.

Results
-------

============================================ ================= =================
Figure                                       Flow              Sign-off (timing)
============================================ ================= =================
Setup WNS, SS                                +21.0 ps          +31.7 ps
Setup TNS                                    0                 0
Hold WNS, worst corner                       +8.1 ps           +1.5 ps (FF)
Clock insertion, SS / FF                     211.4 / 120.0 ps
Tree skew (builder's estimate)               13.7 ps
Global route overflow                        0
Router violations                            0
Antenna violations                           0
Cells (no taps or fill), SLVT share          19,512, 0.2%
Cell area, utilization                       3,227 um2, 66.6%
============================================ ================= =================

Global route left 1 gcell edge over its adjusted capacity, with free tracks. The flow's figures are from the
filled layout, extracted with the platform's rules and read back for both corners.
The sign-off figures are from ``signoff run signoff/rtb_bank.toml --only slack,electrical,clocks``, which passed
its three groups::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   figures: period_ns=0.909 setup_slack_ns=0.031663 hold_slack_ns=0.001539

Paths through the SRAMs rest on their typical-only views and are estimates. The worst hold path is ``rs_pull`` into
``pull_q`` at FF, counted from the register that sign-off takes as the mean arrival at that corner.

Utilization grew from 57.6% at placement to 66.6%: 536 port buffers, about 4,500 hold buffers and 286 clock buffers.
The hold buffers serve the SRAM inputs (about 50 ps each) and the data inputs, whose minimum delay of 0 counts from
the mean clock arrival while the capturing registers lie up to 25 ps later.

Scan chains
-----------

=================== ================= ============== ==========================================
Chain               Clock             Flops          Links
=================== ================= ============== ==========================================
``scan_in[0]``      ``tx_clk``        2,614          4,229 um
``scan_in[1]``      ``tx_clk``        2,615          4,142 um
=================== ================= ============== ==========================================

The flops are taken in bands of eight rows, west to east and back, from south to north, and the two chains share
that order in halves. The flop nearest each scan port begins or ends its chain, since the port paths have a quarter of
the period and the links between flops all of it. No lockup latch was needed: the bank has one clock, and in shift mode
every clock gate is open. The scan flops have only QN, so each link inverts: a flush test sees the pattern at
``scan_out[i]`` inverted once per flop, 2,614 and 2,615 times. The first run sorted the flops by their x alone and
gave 74,118 um of links in chain 0; the port path of ``scan_in[0]`` then missed setup by 59.5 ps. The floorplan check
counts 2 chains, 5,227 links and none across clocks in the final DEF.

Clock tree
----------

The first tree put the SRAMs' clock pins back on the ``tx_clk`` port, because the search for the registers that drive
an SRAM stopped at the inverters after their QN. The port then drove nine SRAMs and the root buffer::

   CLOCK tx_clk insertion at ss: 817.3 ps mean at the registers
   TIMING tx_clk hold WNS -125.1 ps, TNS -78449.3 ps, 1087 failing endpoints
   tx_clk   320.00 1143.89 -823.89 (VIOLATED)      (slew at the port)

With the search taken through buffers and inverters, each SRAM joined the leaf of its input registers:

==================================== ============== ============= ==================== =================
Run                                  Insertion SS   Setup WNS     Hold WNS, endpoints  Hold buffers
==================================== ============== ============= ==================== =================
SRAMs on the port                    817.3 ps       +19.0 ps      -125.1 ps, 1,087     3,334 (at limit)
SRAMs on their registers' leaf       213.1 ps       +8.9 ps       -47.5 ps, 223        3,329 (at limit)
Hold buffers up to half the cells    213.1 ps       +8.4 ps       +10.0 ps, 0          4,741
SRAMs on a buffer of their own       211.4 ps       +20.8 ps      +9.8 ps, 0           3,819
==================================== ============== ============= ==================== =================

The first sign-off run then failed clock slew at TT, 77.2 ps against 60 at 13 of 5,229 register clock pins: the
SRAM's clock pin loaded the leaf net of its registers. Each SRAM now gets a buffer of its own,
of the leaf buffer's cell and on the leaf buffer's input net, placed at its clock pin. The same run failed
``port_buffers`` on ``rd_valid``, ``rs_pull``, ``wr_ready`` and ``wr_valid``, which met logic directly. The placement
stage now puts a buffer, kept from later repairs, on every port whose net has no buffer or inverter; it added 536.

Routing
-------

Global route capacity was held back by 0.25 on M2 to M6 first, which left 9 gcell edges over the adjusted capacity;
0.15 left 4, and 1 in the last run, each with free tracks. The detailed route ends with no violation after five
passes in 4 s. The stage reports no antenna violation, as expected, since the technology has no antenna rules.

A first timing report on the extracted layout read a hold WNS of -13.3 ps, 119 endpoints: the extraction annotates
only the first corner, so the slow corner was timed with wires and the fast one without. Read back from the SPEF for
both corners, the same layout has +8.0 ps, and the report stage now reads it back.

The last stage repairs what the extracted layout still misses. Here it had nothing to repair. Forced on a scratch copy
with a hold margin of 14 ps, it added 1,031 hold buffers, destroyed the wires of 3,182 nets and routed them again
with no violation, in 6 s.

Views and GDS
-------------

``build/rtb_bank/final.gds`` holds the kit's cells as instances, with the platform's layer map; the nine SRAMs are
empty cells, since the kit has no GDS of them. ``build/rtb_bank/views/`` holds the abstract (``rtb_bank.lef``), the
netlist (``rtb_bank.v``), the timing views and SPEF of the SS, FF and TT corners, each written in a session of its own
from constraints without a driving cell, and the two constraint files.

Open and unchecked
------------------

- Hold at sign-off is +1.5 ps at FF on an input port path; flat timing at the top was not run.
- No DRC, LVS, power or drop check was run on this layout.
- Utilization at the end is 66.6%, against 56% at the floorplan; the floorplan check reads the placement.

Pins away from the tracker's band
---------------------------------

The top did not route while a third of each bank's pins faced the channels beside the tracker
(``runs/calne_rtb_route.rst``). All 1,058 signal pins now lie in the upper 60 um of the east edge, by bus in data-flow
order, and the arbiter's fence sits next to the control pins at the lower end of that zone. With the pins gathered, the
stitched placement read 59.2% against the floorplan check's 59%, so the floorplan's target is 55.5%: placement adds
about three points of port buffers and repairs. After the move the bank routes with no violation, with setup +4.6 ps
and hold +10.0 ps in the flow (commit ``b2ceaff``), against +9.3 and +5.8 ps before; the stitched utilization is
58.6%.
