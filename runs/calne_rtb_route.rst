Top from placement to routing
=============================

We took ``calne_rtb`` from its placement towards GDS on the partitions' final views (abstracts, timing views and
GDS of ``make final-rtb_bank`` and ``make final-rtb_tracker``). The stages are those of the partitions: scan stitching,
clock tree and repair, global route and repair, detailed route, fill, the last repair on the routed database, the GDS
merge and the hand-off views. Each idea was judged at placement or at global route first. Runs used 4 or 8 threads,
with at most 8 in all.

Port buffers of the partitions' chains
--------------------------------------

The placement stage skipped every ``scan_in`` port, since the stitch stage buffers the inputs of the level's own
chains. At the top the ports of chains 0 to 9 go straight to the partitions' pins, so the sign-off electrical check
would have found them without a buffer. The placement stage now skips only the scan inputs of the level's own chains
(10 and 11 at the top) and gives the others a buffer with ``insert_buffer``, like every other port: 634 port buffers.

Register arrays split between the spine's halves
------------------------------------------------

The placer splits each 512-bit register array of the top between the north and south halves of the spine. We
counted the registers on each side of the tracker's band on the placement with the partitions' final views:

=========================== ============== ==============
Array                        North          South
=========================== ============== ==============
``u_in_stage.pin_q``         357            205
``u_in_stage.hold_q``        319            243
``u_steer.u_write_queue``    1,495          1,144
``u_replay.u_buffer``        3,480          2,688
``u_egress.skid_q``          286            287
``u_egress.out_q``           284            289
=========================== ============== ==============

The split is the same without timing weights (plain global placement) and with register spreading turned off, so it
follows the wires: every bit of the data path ties the ingress pins, the write queue, all four banks' write and read
pins, the replay buffer and the egress pins together, and the banks' pins lie in three bands along their edges. Each
bit's registers go where its own bank pins are, north or south.

We tried three ways of holding the arrays to one half, each judged by the nets that cross the tracker's band, the
global route's wire length and the probe route of the placement stage (no capacity held back):

=================================================== =========== ============= ================= ==========
Placement                                           Band nets   Wire (um)     Probe overflow    Cells
=================================================== =========== ============= ================= ==========
Free (the flow as it stood)                          1,272       1,185,232     4                 47,519
Two regions, one a half, during global placement     1,512       1,525,795     45,452            51,047
Ingress and egress regions at the edges              1,865       1,378,156     5                 46,942
Egress region at the south edge, M5 pins                         1,917,570 *   17                47,716
Free, port buffers at their pins, M5 pins                        1,790,292 *   3                 47,492
=================================================== =========== ============= ================= ==========

(*) The probe route's demand in tracks (of 7.81 million), not the wire length, which these two runs did not keep; the
first free placement's demand was 1,837,817. Holding the arrays to one half lengthens the wires and sends more nets
across the band, since each bit's cluster then has to reach the pins on the other side. The halves as regions
crowded the rows along the tracker's edges and overflowed 45,452 tracks. The free placement stays.

Two misses after the clock tree
-------------------------------

On the free placement the clock tree (418.1 ps at SS, 248.7 ps at FF, balanced to the partitions' insertion delay
from their views) left two setup misses::

   u_egress.u_skid_gate.u_cell/ENA (ICGx8DC_ASAP7_75t_SL) 1010.17 1072.58  -62.42 (VIOLATED)
   ack_ready (output)                                      473.00  502.31  -29.31 (VIOLATED)

Both ran through a port buffer that global placement had put far from its pin: ``port_buffer9`` of ``ack_ready`` sat
beside the tracker and drove 34 fF of wire to the east pin (slew 278 ps), and the ``out_ready`` buffer drove the clock
gate's enable logic from the middle of the spine. Port buffers are kept from the repairs, so nothing mended them. The
top now moves each port buffer onto its pin after global placement (``port_buffers_at_pins``), and the wire behind it
is repaired like any other. After the tree the gate enable has +15.2 ps and ``ack_ready`` +22.6 ps; the tree is
392.3 ps at SS and 232.2 ps at FF, setup +15.2 ps and hold +9.8 ps over both clocks, 60,399 cells.

Pins on M7
----------

The first detailed route stopped at once::

   [ERROR DRT-0073] No access point for PIN/in_data[113]. 37 pins have none.

The north and south pins alternated between M5 and M7, and the M7 supply straps run to the die's edge. The pins now
stay on M5 (580 north, 625 south, about 0.2 um apart).

Global route and its repair
---------------------------

With 0.15 of each layer's capacity held back, as in the partitions, the first global route after the tree overflowed
52,793 tracks, on M3, M5 and M7 in the two channels beside the tracker. These channels hold the pins of the bank bands
that face the tracker's band (the bottom band of each north bank and the top band of each south bank, 768 pins a
channel) besides the nets that cross the band. With nothing held back the same layout left 10 gcell edges over.

The full repair on global routes then went wrong: on the layout with edge regions it added 34,500 cells, took the
worst setup slack from -581.1 to -1,351.5 ps and left 9,406 gcell edges over. Without the slew and load repair (the
setting ``grt_repair setup``) that layout came to -282.9 ps and 24 edges; with its hold repair held to a tenth of the
cells, the free placement stopped at that limit (RSZ-0060), so hold may take half as in the other stages.

=============================================== ============ ============ ============ ============ ==========
Layout                                          Setup WNS    Setup TNS    Hold WNS     Overflow     Cells
=============================================== ============ ============ ============ ============ ==========
Edge regions, M5 pins, after the tree           +11.4 ps     0            +10.0 ps                  60,597
same, global route repaired (setup)             -179.6 ps    -9,863 ps    +8.8 ps      52 edges     70,085
Free, pins at M5, after the tree                +15.2 ps     0            +9.8 ps                   60,399
same, global route repaired (setup)             -574.5 ps    -46,603 ps   +10.3 ps     14 edges     78,711
=============================================== ============ ============ ============ ============ ==========

The worst paths of both run from the banks' read data and from the replay buffer's read mux to the egress across
the spine, through 70 to 90 fF of routed wire that the repair on global routes did not buffer::

   rebuffer18025/Y (BUFx12f_ASAP7_75t_SL)   86.7 fF   slew 1188.0 ps   wire 395.2 ps

Detailed route
--------------

The layout with edge regions was routed first, with 8 threads. Its violations fell from 70,701 to 49,725 in three
iterations and then stayed between 26,000 and 33,000 for another eight minutes, mostly on M7 over the tracker and in
the east channel; we stopped it after 12 minutes. The free placement's first iteration left 35,490.
Its violations went 35,490, 20,952, 17,818, 16,575, 18,013 over the first five iterations and stayed near 15,000,
so the route of the top is now bounded to nine minutes a call (``route_time_limit``). It ended with 21,553::

   3458 Short            M7          2702 Cut Spacing  V6
   2209 DeadEnd          M6          1044 EolKeepOut   M5
   1010 DeadEnd          M3           972 EolKeepOut   M7

Most lie in the east channel (x 200 to 212 um, the whole height of the band) and along the tracker's north and south
edges, where the nets that cross the band climb to M7. The picture of the routed layout
(``runs/calne_rtb_route.png``, drawn from ``build/calne_rtb/route.def`` with M1 to M5 hidden) shows M6 and M7 over
the tracker filled, and M7 wires run on over the east banks. The extraction of the filled layout then refused it::

   [ERROR RCX-0577] 2796 faults of the layout; no parasitics are kept.

so ``make final-calne_rtb`` stops there, after about 12 minutes from the global route.

Cause
-----

The band of the tracker is the one crossing between the spine's halves. Across it the top has M3 and M5 in the two
11.6 um channels and M7 over the whole band (M6 runs east to west). The channels also carry the nets of the 768 bank
pins that face each of them, and the 1,272 nets that cross the band on the free placement, with their repeaters and
hold buffers, fill what is left. The checks of the flow see it first at the global route with 0.15 of the capacity
held back (52,793 tracks over); held back by nothing, the global route reports 10 to 14 gcell edges and hides it. A
layout of this floorplan needs fewer nets across the band or fewer bank pins beside it: for example the banks' pin
bands kept off the third of the edge that faces the tracker's band (the south banks mirrored top to bottom, so that
one master serves both rows), or the write queue and replay buffer placed so that only the one flit bus and the one
merged response bus cross, as the plan counts.

A GDS merge of the filled (shorted) layout with both partitions' GDS, outside the flow, ran clean
(``build/top_route/gds/calne_rtb_fill.gds``, 304 cells, black boxes only for the two SRAM masters).

Floorplan check
---------------

The project's floorplan check of the stitched top (``check-floorplan-calne_rtb`` on ``stitch.def``) found the two
south banks 0.048 um below the core::

   FLOORPLAN macro u_bank1   R0 FIRM, 0.048 um out of the core   MISS (fixed, inside the core, no overlap)

``place_macro`` moves a bank onto the grid of its pins, here downwards. The floorplan now places such a bank again
above the core's edge: the south banks stand at y = 2.304 um, the channel between the banks of a column is 11.448 um.
The layouts above were made before this change; the last run through global route (below) was made after it.

Last run, through global route
------------------------------

With the flow as it now stands (free placement, port buffers at their pins, M5 pins, the south banks inside the
core, nothing held back at global route, the setup repair on global routes), ``make grt-calne_rtb`` from the
floorplan took 2 min 46 s with 8 threads:

=============================== ============ ============ ============ ============ ========== ==========
Stage                           Setup WNS    Setup TNS    Hold WNS     Overflow     Cells      Area (um2)
=============================== ============ ============ ============ ============ ========== ==========
Placement                       +52.7 ps     0                         4            47,586     8,358
Clock tree (413.6 / 251.2 ps)   +24.4 ps     0            +10.0 ps                  58,353     9,100
Global route, before repair                                            3 edges
Global route, repaired          -407.0 ps    -14,446 ps   +10.3 ps     36 edges     72,375     10,368
=============================== ============ ============ ============ ============ ========== ==========

::

   u_replay.u_buffer.g_entry[5].data[87]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1402.28 1809.26 -406.99 (VIOLATED)
   ack_ready (output)                    473.00  426.52   46.48 (MET)

Bank pins away from the tracker's band
--------------------------------------

To take the bank pins out of the channels beside the tracker, every bank signal pin now lies in the upper 60 um of
the bank's 146 um east edge (``pin_zone_height`` in the bank's settings), and the south banks are mirrored top to
bottom (``u_bank1`` MX, ``u_bank3`` R180; ``u_bank0`` R0, ``u_bank2`` MY as before). Every bank's pins then face the
spine between 37 and 97 um from the tracker's band, and the two channels carry only the nets that cross it. In the
zone the lanes follow their SRAM rows from the top, each row's write data first, then its read data; the controls and
the clock close the zone at its lower end, and the arbiter's fence moved from the middle of the strip to just below
the zone, beside them. The 1,058 pins lie 0.057 um apart, alternately on M4 and M6.

The first floorplan with the mirrored banks stopped at once::

   [ERROR MPL-0005] Couldn't align pin u_bank1/wr_data[1] from the RightWayOnGridOnly layer M6 with the track-grid.

The kit's M4 tracks lie at 0.012 um on a 0.048 um pitch and its M6 tracks at 0.016 um on 0.064 um; modulo their
common 0.016 um the two grids differ by 0.004 um, so a partition mirrored top to bottom lands its M4 or its M6 pins
off the parent's tracks wherever it is placed. The floorplan of the bank and of the top now lays the M6 tracks at
0.012 um (``set_m6_tracks`` in the common floorplan script), and the bank's pin script takes each layer's offset and
pitch from the tracks the floorplan set. The tracker has no M6 pins and keeps the kit's tracks.

All runs below are in a separate build folder from the same netlists, 4 or 8 threads for the partitions and 7 or 8
for the top. After the change of the route stage (further calls under a time limit too) and of comments in the top's
settings, make was told to take those two files as old (``-o``), so that the finished partitions and the top's
global route were not made again; neither change alters what those stages ran.

The bank with its pins moved (``make final-rtb_bank``, 1 min 28 s with 8 threads):

=============================== ================== ==================
Figure                          Pins over the edge Pins in the zone
=============================== ================== ==================
Setup WNS, placement            +58.0 ps           +58.0 ps
Setup / hold WNS, clock tree    +20.8 / +9.8 ps    +11.2 / +9.8 ps
Setup / hold WNS, global route  +17.2 / +10.0 ps   +1.2 / +10.1 ps
Setup / hold WNS, final (flow)  +21.0 / +8.1 ps    +1.2 / +8.7 ps
Global route, gcell edges over  1                  2
Router violations               0                  0
Cells, area                     19,512, 3,227 um2  19,229, 3,198 um2
=============================== ================== ==================

The bank still closes in the flow, with little setup margin. Its worst paths are the input ports into their port
registers (``write_row_q[1]``, ``write_data_q[173]``), whose budget is a quarter of the period; they were the worst
paths before the move too (+5.9 ps on the extracted layout before its last repair). The strip and the SRAM channel
place and route as before: placement density 57.9%, no gcell over at the placement's probe route, 0 violations.
The bank's sign-off timing was not run on this layout.

The top on these views (``make grt-calne_rtb``, then ``make route-calne_rtb``):

=============================== ============ ============ ============ ================== ==========
Stage                           Setup WNS    Setup TNS    Hold WNS     Overflow           Cells
=============================== ============ ============ ============ ================== ==========
Placement                       +60.6 ps     0                         2 (probe)          51,105
Clock tree (393.4 / 232.9 ps)   -1.1 ps      -1.1 ps      +10.0 ps                        60,531
Global route, 0.15 held back                                           19,579 tracks
Global route, repaired (setup)  -531.0 ps    -30,322 ps   +10.1 ps                        71,394
=============================== ============ ============ ============ ================== ==========

With 0.15 of each layer held back the global route left 19,579 tracks over (M7 10,030, M3 7,479, M5 1,834),
against 52,793 with the pins over the whole edge. In the congestion report of the repaired route, 20,118 of the
20,284 tracks over are vertical, in the two channels (x 80 to 92 and 200 to 212 um, most in the east one) and on M7
over the tracker, most along its south half. By our count of nets with pins on both sides of the band (the
tracker's own excluded), 1,072 nets cross it on the placement; the earlier record counted 1,272.

The detailed route, three calls of at most nine minutes, 8 threads (violations after each iteration, then the
router's closing check when the time ran out)::

   call 1: 18,260  14,640  13,921  8,820  3,862  1,493; closing 2,963
   call 2: 785  1,170  796  647  568  62  73; closing 1,367
   call 3: 50  285  456  249  215  55  28  190  28  28  28  28  28  107  64  46; closing 1,279

With the pins over the whole edge the first call had gone 35,490, 20,952, 17,818, 16,575, 18,013 and stayed near
15,000. The last 28 to 73 signal violations sat at the mouth of the channel between the east banks
(x 200 to 220, y 140 to 160 um), where the acknowledgment nets turn towards the tracker, and along the tracker's north
edge. The router's closing check of each call also counts the power grid, so the stage reported
``ROUTE 1279 violations left``: 1,240 of them are V6 cut spacing between the VSS and VDD via arrays that join the
tracker's M6 straps to the top's M7 straps, which the router cannot move, and 39 are on signal nets. Each closing
count above holds the same 1,240; the 21,553 of the earlier run were 1,240 on the power vias and 20,313 on signal
nets.

A fourth call of seven minutes from the stage's wires, outside the flow, went 28, 175, 149, 117, 22, 46, 62, 22 and
ended with the same 1,240 on the power vias and 33 on signal nets, in two knots:

- along the tracker's north edge (y 208.0 um, x 127 to 170 um), M6 shorts and spacing of the wires to the tracker's
  north pins against VSS and VDD. The top's M6 strap pair nearest that edge runs across it (VSS at y 207.73 to
  208.02 um, VDD at 208.11 to 208.40 um, the tracker's edge at 208.04 um), over the mouths of its north pins;
- at the corner of the east channel and the channel between the east banks (x 210 to 212 um, y 144 to 148 um),
  where the acknowledgment nets turn towards the tracker: M5 and M7 shorts and V5/V6 spacing.

Neither was changed or tested here.

Crossings of the tracker's band
-------------------------------

The trial runs below were made in build folders of their own on the partitions' views of the layout above (commit
``b2ceaff``), from the floorplan through the repair on global routes, with 3 to 8 threads. The last two lines are the
top in the main build on the partitions that passed sign-off (commit ``ab9f8b8``).

The power grid first. The top's core grid laid its M6 straps over the tracker, whose own M6 carries only its supply
straps, and the partition grid put V6 arrays on the same crossings with the top's M7 straps as the core grid did: on
the earlier routed layout each such crossing had a 3 x 2 array and two 1 x 2 arrays 8 nm from it, the 1,240 V6
cut-spacing faults. The core grid's M5 and M6 straps now keep off every partition while the grid is built (placement
blockages on those layers, taken away after it), and the top's pdn.def has no 1 x 2 array left (621 before). The M6
strap pair on the tracker's north edge is gone with them.

Where the timing went. On the global routes of the layout above, the worst paths each had one net with 420 to 570 ps
of wire between two repeaters about 110 um apart, one on each side of the tracker: 84 to 94 fF of wire, about 600 um,
for a straight distance of 110 um::

   rebuffer31766/Y (BUFx8_ASAP7_75t_SL)   94.2 fF   slew 1520.7 ps   wire 506.5 ps   (u_bank0/wr_data[302])

A cut across the band at y = 150 um on the global routes counted the nets that cross it, by layer and place:

=================================== =========== =========== =========== =========== ===========
Layout (global routes)              Nets        M7 over     Channel M3  Channel M5  Channel M7
                                                tracker     W / E       W / E       W / E
=================================== =========== =========== =========== =========== ===========
Layout above (trial 2)              2,510       1,335       265 / 286   172 / 201   124 / 150
Units by side (trial 9)             2,369       1,164       242 / 316   160 / 217   126 / 156
=================================== =========== =========== =========== =========== ===========

Trial 11 was not cut this way. Over the tracker M7 is the only
vertical layer, about 1,490 free tracks less the 0.15 held back; the channels add M3, M5 and M7, about 1,260 more. Of
the 2,510 nets, 1,245 had a repeater that the slew repair had put into a channel (the channels had soft blockages,
which repairs may use), and 1,071 had pins only outside the band. By the cells behind them, the nets that crossed on
the placement of trial 5 were the write data to the banks of the other half (473), the out_q registers to the south ports (263:
the egress registers stood north of the tracker), every bank's read data (806: the four banks' responses met in one
OR4 a bit, so two of them crossed for each bit) and in_data from the north ports (181).

Trials, each judged at the global route after its repair:

==== ==================================================================== ========= ========== ========= =======
No.  Change from the layout above                                         Crossing  Setup WNS  Hold WNS  Cells
                                                                          nets      (ps)       (ps)
==== ==================================================================== ========= ========== ========= =======
1    full repair on global routes, a second round                                   -511.9     -34.8
2    setup repair, a second round with the slew and load repair                     -461.7     -13.5
4    no rows in the channels (hard blockages fail: taps under them)                 -577.5     +10.1     69,392
5    4 and a repeater pair on each crossing net, clamped to the tracker   1,998     -504.6     +10.0     65,040
6    5 with the crossings spread over the band by track count             1,998     -560.5     -6.9      80,640
7    no repeaters against switching neighbours                                      -570.7     +10.0     60,042
8    7 with the full repair                                                         -612.8     -15.8     58,349
9    7, merges kept, units placed by side (cells by all their pins)                 -400.4     +7.8      49,440
11   6, 7, merges kept, units by side (other cells by their loads)        1,531     -11.4      +10.2     52,392
==== ==================================================================== ========= ========== ========= =======

The layout above gave -531.0 ps. Trials 1 to 8 left the crossing count near 2,000 and stayed between -400 and -613 ps:
repeaters in the channels, or repeaters legalized to alternate sides of a band without rows (trial 4: 2,301 nets
crossed at y = 150 um with no pin in the band), or too many nets for the tracks (trials 5 and 6: the crossings
clamped to the tracker piled up at its east end). Trial 7 took the placement from 51,105 to 36,735 cells: the layout
tool's repair adds repeaters against switching neighbours on nets into and over hardened blocks, which no sign-off
limit asks for. Trial 9 showed that a region closes its rows to every cell outside it (GPL-0303 until every movable
cell had a side, and eight rows at the core's north and south edges stay outside both regions), and that giving
unnamed cells the side of most of their pins still left 2,043 nets crossing, 888 of them from one unnamed gate to
another (810 from AND4 and AO32 gates). Trial 11 gives each such cell the side of the loads it drives, so a net crosses at a
register's output: 1,531 nets, the count of the three buses (flit bus, write data to the other half, north banks'
merged response) and control. Its first global route overflowed 40,114 tracks against 89,454 on the layout above,
and the setup repair on it ended at -5.1 ps on tx_clk and -11.4 ps on rx_clk (``ack_ready``).

Trial 11 is the flow of commit ``2d21c21``: the settings ``band_partition``, ``place_regions``,
``band_repeater_cell`` and the row cut of the top's floorplan, ``set_signoff_parts -noise_cures 0`` at the top,
``set_keep_hierarchy rtb_response_merge`` in the top's synthesis, the setup repair on global routes, and the last
stage's rounds of repair on extracted wires (``repair_routed_timing``, ``final_repair`` in the settings).

Before that change, the layout above with only the power grid fixed and no repair on global routes was taken through
the whole flow in the main build (8 threads, 15 minutes from the power grid to the GDS; detailed route 148 s): the detailed route ended with no violation, the
extracted layout missed setup by 79.5 ps (212 endpoints, hold +0.1 ps), and the rounds of repair on extracted wires
kept two of six rounds and ended at -24.1 ps, hold +0.13 ps, 6 pins over the slew limit, no router violation. Its
logs are kept outside the repository; it was not signed off. The global route had overstated its setup miss by
about 450 ps: the detailed router did not follow the global routes' detours.

The layout as it stands
-----------------------

``make final-calne_rtb`` at commit ``b0d0ab2`` on the partitions' final views (8 threads, about 10 minutes from the
floorplan to the views, the partitions' timing views written again first). Against trial 11 it adds the north banks inside the core (0.192 um lower; the channel between
the banks of a column is 11.304 um), the top's straps kept off the partitions by the halo across their own direction
only, BUFx4 port buffers, and partition views with the least register-to-register period:

=============================== ============ ============ ============ ============ ========== ==========
Stage                           Setup WNS    Setup TNS    Hold WNS     Overflow     Cells      Area (um2)
=============================== ============ ============ ============ ============ ========== ==========
Placement                       +41.6 ps     0                                      38,523     6,997
Clock tree (396.8 / 232.0 ps)   -9.5 ps      -27.4 ps     +10.0 ps                  47,138     7,692
Global route, setup repair      -34.2 ps     -70.6 ps     +10.0 ps     136 tracks   50,882     8,062
Detailed route (20 s)                                                  0 violations
Extracted, filled               +11.1 ps     0            +10.1 ps                  50,882     8,062
=============================== ============ ============ ============ ============ ========== ==========

1,581 nets cross the tracker's band at placement, each between its two repeaters. The last stage found nothing to
repair. The global route's figures are worse than the extracted ones, as on the earlier layouts.

Earlier in this record the layout of commit ``aa1c471`` (the same flow with BUFx2 port buffers and the tracker's view
as written) gave +10.1 / +6.8 ps extracted; its first whole sign-off run found the turned banks off their places in
the GDS and ``ack_ready`` 2.7 ps over its budget behind a BUFx2 port buffer (``runs/signoff.rst``).

Open and unchecked
------------------

- Flat timing of the hierarchy on every level's final netlist and parasitics first missed setup by 26.3 ps at SS on
  the acknowledgment inputs. The top's constraints count port budgets from the mean clock arrival at the level's
  registers (``at_mean_arrival``), and no register of the top is on rx_clk: on the views the acknowledgments' budget
  counts from the clock port, while flat timing counts it from the tracker's registers, about 173 ps later at SS. The
  repairs, on estimated wires, had put up to six hold buffers between each ``ack_*`` pin and the tracker and left 35
  to 78 ps of hold slack at FF after routing. The last stage now takes hold buffers out nearest the port while 15 ps
  of hold slack stays at FF (``trim_hold_ports``: the acknowledgments and ``scan_in[9]``, whose chain is the
  tracker's on rx_clk): 48 buffers at 45 ports, 0 router violations. Flat timing then passes in both modes at both
  corners (func SS setup +16.6 ps, FF hold +7.8 ps; ``runs/flat_timing.rst``, commit ``277d0d7``).
- The tracker's timing view as written by ``write_timing_model`` gave its tx_clk pin a minimum period of 937.7 ps
  where its register-to-register paths need 860.9 ps (``report_clock_min_period``); the view now takes the latter.
  The cause inside the model writer was not found.
- The tracker keeps its 108 x 108 um outline: its 5,194 um2 of placed cells and 2,258 um2 of SRAMs need 7,452 um2,
  98% of the plan's 92 x 83 um (7,636 um2), so that outline cannot hold it.
- The partitions' layouts were not rebuilt after the flow changes of this record, which act only at the top (they are
  guarded by settings that the partitions do not have): their synthesized netlists were compared byte for byte with
  the signed-off ones, and their GDS, rebuilt by the changed merge script, came out byte for byte the same.
