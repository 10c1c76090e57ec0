Placement of the three levels
=============================

We ran the layout flow from the synthesized netlists through placement and a global route at every level, with
``make -j2 layout``: for each level the stages floorplan, pins, power grid, scan swap and placement, each writing its
checkpoint, then the drop analysis and the picture. The partitions' abstracts and timing views (slow, fast and typical
corners, one session each) were written from the placed partitions, and the top was placed on them. Timing is at the
slow corner with the constraints' uncertainty and derates, ideal clocks and wires estimated from placement. Every run
used 4 threads, at most two at a time.

Results
-------

=============================== ===================== ===================== =====================
Figure                          ``rtb_bank``          ``rtb_tracker``       ``calne_rtb``
=============================== ===================== ===================== =====================
Die (um)                        78.246 x 145.800      108.486 x 108.540     292.518 x 307.530
Core (um)                       77.166 x 144.720      107.406 x 107.460     288.198 x 303.210
Aspect (height over width)      1.88                  1.00                  1.05
Macro area (um2)                6,320                 2,258                 57,408 (partitions)
Cell area, netlist + scan (um2) 2,317 + 381           4,717 + 474           4,973 + 909
Utilization at floorplan        55.7%                 55.9%                 19.6% (spine)
Utilization after placement     56.8%                 57.6%                 27.9% (spine)
Channels (um)                   12.000 SRAM channel,  74.2 logic beside the 11.610, 11.610 beside the
                                15.006 strip          wheel                 tracker, 11.640 between banks
Pins by edge                    east 1,058            north 95, south 103,  north 580, south 625,
                                                      east 47               east 47
``tx_clk`` WNS / TNS (ps)       +58.4 / 0             +89.4 / 0             +43.6 / 0
``rx_clk`` WNS / TNS (ps)                             +89.4 / 0             +202.1 / 0
Global route overflow (edges)   0                     0                     8
Static drop, VDD / VSS          0.57% / 0.54%         0.69% / 0.68%         0.39% / 0.39%
Drop budget                     2.0%                  2.0%                  1.0%
Placed cells, SLVT share        14,240, 0.2%          37,884, 4.0%          46,201, 4.5%
Placement stage (s)             12                    21                    73
=============================== ===================== ===================== =====================

Utilization is standard-cell area over core less macro area; the floorplan counts each flop at the size of its scan
twin. The drop is at the typical corner with 20% input activity and 4 mW per SRAM, and each partition enters the top
with the power of its own analysis; it rests on the SRAMs' typical-only model and is an estimate. The first four stages
take 2 to 5 s a level. The pictures are ``runs/rtb_bank_place.png``, ``runs/rtb_tracker_place.png`` and
``runs/calne_rtb_place.png``.

The scan stage swapped 5,229, 6,489 and 12,465 flops. It left the eleven synchronizer first stages of the tracker's
``u_ack_cdc`` and the flops of the reset synchronizers (``u_rx_reset`` and ``u_tx_reset_rx`` in the tracker,
``u_rst_sync`` in the top) without scan, and lists them in its log.

Tracker leaves M6 to the top
----------------------------

The first top placements overflowed on thousands to tens of thousands of edges, in the channels beside the tracker
and inside the banks next to their pins::

   M6   802694   224203   27.93%   2 / 0 / 3897
   Total 7702681 1913487  24.84%   4 / 3 / 5806      (first floorplan)
   Total 7849545 2184259  27.83%  10 / 6 / 45621     (hard blockages in the channels)

Above the tracker the top had only M7, which runs north to south. Every bank pin beside the tracker's band, and every
net from the west banks to the east banks at that height, had to be reached through the two 11.6 um channels. A guide
of one such net ran from below the tracker west into the south bank on a horizontal layer, north over the bank on M7
and back east along the channel between the banks to its pin. The tracker now routes on M2 to M5 and its abstract
leaves M6 open but for its supply straps, so the top has a horizontal layer across the band. Pulling the abstracts'
blockages 1 um back from their edges, tried first, changed nothing (45,315 edges).

Channel blockages and spine regions
-----------------------------------

=========================================================== ==================
Top floorplan                                               Overflow (edges)
=========================================================== ==================
Hard blockages in the channels, tracker to M6               45,621
Hard blockages, tracker to M5 with M6 open                  2,697
Hard blockages, each spine half a region                    19,444
Soft blockages, tracker to M5 with M6 open                  5
Same, on four later sets of netlists                        43, 6, 5, 8
=========================================================== ==================

With hard blockages the repairs could put no repeater in the channels, and the repeaters of the channel nets crowded
the mouths. Soft blockages keep the placer's logic out and let the repeaters in.

The placer splits the top's register arrays between the two halves of the spine (north/south: the ingress input
registers 67/33, the egress output registers 48/52, the replay buffer 57/43 in the last run), so some buses cross the
tracker's band twice. We tried two regions, each cell given to the half of the registers, pins and banks it is wired
to. The placer then keeps every
cell out of a region that it does not belong to, so repeaters found rows only after being added to the nearest
region, and overflow rose to 19,444 edges. The regions were taken out; the split is still there.

Power grid
----------

The partitions have M5 straps every 5.4 um and M6 straps every 10.8 um; the top adds M7 straps every 10.8 um. The
top's own worst drop lies in the dense replay logic of the south spine and moved with each placement:

========================= =========================
Top M5 / M6 pitch (um)    Worst drop
========================= =========================
5.4 / 10.8                6.8 mV (0.98%)
2.7 / 10.8                3.5 to 8.0 mV (0.50% to 1.14%) over five placements
5.4 / 5.4                 5.1 mV (0.73%)
2.7 / 5.4                 2.6 and 2.8 mV (0.38% and 0.39%) over two placements
========================= =========================

The spine's straps are therefore twice as dense as the partitions', against the top's budget of 1.0%.

Bank ECO whitespace
-------------------

The arbiter (``u_arb``) and its read queue (``u_read_queue``), 40 cells, are fenced in the outer half of the logic
strip beside the control pins, 7.46 x 44.0 um (328 um2, of which 300 um2 stay free). A first fence across the whole
strip stood in front of the check-bit SRAM's pins, where that SRAM's registers belong.

Earlier netlists
----------------

Earlier netlists missed timing at the partitions' inputs. The first bank netlist lost 516 ps on ``rst_n`` to
``wr_ready`` (input to output through one gate) and 33 ps on ``rst_n`` into 514 response registers. One tracker netlist
lost 11.7 ps (TNS -2,945 ps) on 862 endpoints, all from ``rst_n``, with register-to-register paths at +1.7 ps. The
netlists placed above meet at every level.

Open and unchecked
------------------

- The top places 46,201 cells, about 19,500 of them repeaters that the timing-driven placer adds on the spine's long
  wires. They are buffers, which the size check leaves out, but they double the level's cell count.
- 8 edges of the top still overflow after global routing, at the mouths of the channels beside the tracker.
- The tracker's netlist changed several times during these runs; its placed slack ranged from -11.7 to +101.6 ps.
- The top's register arrays are split between the spine's halves, as described above.
- Nothing here was checked for hold, clock trees or scan chains, and no sign-off check was run on these layouts. Timing
  of the top rests on the partitions' placed views with ideal clocks.
