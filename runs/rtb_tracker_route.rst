Tracker from placement to GDS
=============================

We took ``rtb_tracker`` to GDS with ``make final-rtb_tracker``, by the same stages and settings as the bank, beside
the bank's runs and with 4 threads. The tracker routes on M2 to M5 and leaves M6 to the top but for its straps. Its
chain 0 holds the 6,078 scan flops of ``tx_clk`` and chain 1 the 417 of ``rx_clk``; the synchronizer first stages and
the reset synchronizers' flops stay out of both.

Results
-------

The first run was made on the netlist of the placement record. The second rebuilt the netlist from the RTL in the
work tree, whose ``rtb_meta`` and ``rtb_replay_q`` had changed, and is the layout in ``build/rtb_tracker/``.

=============================================== ===================== ======================
Figure                                          First netlist         Current netlist
=============================================== ===================== ======================
Setup WNS ``tx_clk`` / ``rx_clk``, flow         +7.3 / +61.8 ps       +13.1 / +76.8 ps
Hold WNS ``tx_clk`` / ``rx_clk``, flow          +10.0 / +10.5 ps      +9.4 / +10.9 ps
Setup / hold WNS, sign-off timing               +6.4 / +9.9 ps        +11.5 / +9.6 ps
Clock insertion ``tx_clk``, SS / FF                                   198.2 / 112.3 ps
Clock insertion ``rx_clk``, SS / FF                                   89.9 / 51.0 ps
Global route overflow                           0                     0
Router violations                               0                     0 (2 after the first call)
Cells (no taps or fill), SLVT share             39,760, 7.3%          39,414, 4.0%
Cell area, utilization                          5,556 um2, 59.9%      5,525 um2, 59.5%
Run time, floorplan to views                    3 min 14 s            about 4 min, two calls
=============================================== ===================== ======================

On the first netlist the flow also timed a recovery path from ``rst_q`` (``tx_clk``) to the reset pins of
``u_tx_reset_rx`` (``rx_clk``) at -184.5 ps; sign-off timing passed all 42 of its slack items on that layout::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   figures: period_ns=0.909 setup_slack_ns=0.00643 hold_slack_ns=0.009929

Route
-----

On the current netlist the first detailed route call left two shorts on M4 at x = 33.9 um, beside the SRAMs' pin
edge, where the SRAMs' hold buffers crowd::

   violation type: Short
           srcs: net:_06595_ net:_06779_
           bbox = (33.8770, 62.2080) - (33.9410, 62.2320) on Layer M4

The extraction of that layout then refused the shorted nets. The route stage now calls the router again from its own
wires while violations are left, up to three calls; the second call closed both, in 37 s.

Sign-off timing on the current netlist
--------------------------------------

The constraints of the current netlist bound the registered tx reset into the rx_clk reset synchronizer
(``u_tx_reset_rx``) by a maximum delay that ignores clock latency, with no hold check. We ran
``signoff run signoff/rtb_tracker.toml --only slack,electrical,clocks`` on the layout of ``make final-rtb_tracker``,
with 4 cores, in 12 min 21 s. It passed its three groups, so the flow needed no change::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed, 739 s
   figures: period_ns=0.909 setup_slack_ns=0.011457 hold_slack_ns=0.009631

Setup binds at SS in the functional mode (+11.5 ps) and hold at FF (+9.6 ps). The mean clock arrival at the
registers is 183.4 ps for ``tx_clk`` and 81.7 ps for ``rx_clk`` at SS, the skew 10.6 ps, the port skew 6.4 ps and the
clock slew 27.9 ps. Paths through the SRAMs rest on their typical-only views and are estimates. The picture of the
routed and filled layout is ``runs/rtb_tracker_route.png``.

Open and unchecked
------------------

- No DRC, LVS, power or drop check was run on either layout.
