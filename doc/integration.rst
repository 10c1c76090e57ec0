Integration notes
=================

These notes are for the chip team that places two copies of ``calne_rtb``, one for each port of the NIC. The ports and
their cycle-level behaviour are in ``doc/interface.rst``; the plan and its budgets are in ``doc/spec.rst``.

Hand-off views
--------------

``make final-LEVEL`` builds each level from its RTL to GDS and writes its views under ``build/LEVEL/views/``:

================= ===============================================================================================
View              Content
================= ===============================================================================================
GDS               ``build/LEVEL/final.gds``, standard cells kept as instances; the SRAMs are empty cells that the
                  memory compiler's layout replaces
LEF               ``LEVEL.lef``, the abstract of the routed block
Liberty           ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``, each written in a session with one corner and
                  without the port driving cell, so that the driver is counted once, at the level above; a clock
                  pin's minimum period is the least period of the level's register-to-register paths where the
                  model writer stated more (the tracker's tx_clk: 860.9 ps for 937.7 ps at SS)
Netlist           ``LEVEL.v``, the routed netlist with scan
SPEF              ``LEVEL_ss.spef`` and ``LEVEL_ff.spef``, extracted from the routed layout
SDC               the constraints of both modes, ``constraints/LEVEL.func.sdc`` and ``constraints/LEVEL.shift.sdc``
================= ===============================================================================================

Every level has its views. Both partitions pass sign-off; the top's whole run ends SIGNOFF OPEN with its mutants and
ir checks on the pending list (``runs/signoff.rst``). A parent that times the top on these views counts the
acknowledgment ports from the rx_clk port, since no register of the top is on rx_clk, while flat timing counts them
from the tracker's registers, about 173 ps later at SS; the top's hold buffers on those inputs are trimmed so that both
readings pass (``runs/flat_timing.rst``).

Clocks and resets
-----------------

- ``tx_clk`` enters at the north edge and ``rx_clk`` at the east edge. They are asynchronous to each other; every path
  between them lies inside the tracker's acknowledgment crossing.
- ``tx_rst_n`` and ``rx_rst_n`` may be asserted at any time, asynchronously. ``tx_rst_n`` must stay low for at least
  four ``tx_clk`` cycles and ``rx_rst_n`` for at least two ``rx_clk`` cycles.
- The link partner is reset together with the port: acknowledgments of packets sent before a ``tx_clk`` reset must not
  be delivered after it.
- Acknowledgments must keep the ordering bound of ``doc/interface.rst``: each arrives before its slot has been
  allocated three more times.

Port timing
-----------

The budgets are the specification's and count from the mean clock arrival at the port registers.

=========== ============ ====================== ==============================================================
Ports       Edge         Budget                  Assumed outside the block
=========== ============ ====================== ==============================================================
``in_*``    north        320 ps of ``tx_clk``    driven by a ``BUFx4`` cell; minimum delay 0
``out_*``   south        450 ps of ``tx_clk``    10 fF of load; minimum delay 0
``evt_*``   south        450 ps of ``tx_clk``    as ``out_*``
``ack_*``   east         500 ps of ``rx_clk``    driven by a ``BUFx4`` cell, 10 fF on ``ack_ready``
``scan_*``  north, south half a ``tx_clk``       shift at 200 MHz; held at 0 in functional mode
                         period
=========== ============ ====================== ==============================================================

Every port is registered next to its pin, so no path runs from an input port to an output port. ``in_ready``,
``out_valid`` and ``ack_ready`` fall in the first cycle of their domain's reset.

Test
----

``scan_en`` and ``scan_mode`` are 0 in functional mode and 1 in shift mode. ``scan_mode`` holds the synchronized resets
inactive and the clock gates open. The twelve chains are numbered in ``doc/interface.rst``; no chain mixes the two
clocks. The scan flops of the kit have only an inverting output, so each chain inverts its data once per flop
(``make scan-flush-LEVEL`` shifts a pattern through every chain of a level).

Power
-----

The partitions bring their supplies up on M6 straps; the top adds M7 straps over the whole die, which are its supply
pins. The static IR-drop budget of 3% per rail is shared: 2.0% inside a partition and 1.0% in the top, with 4 mW for
each SRAM. Both partitions pass the sign-off drop analysis within their 2.0%; the top's figure is an estimate of the
flow (0.39%), taken before routing.

SRAMs
-----

The 38 SRAMs are the kit's ``fakeram_256x64`` (36) and ``fakeram7_64x256`` (2). Their timing views are typical only,
so every figure on a path through them is an estimate, derated by 10%. The project's simulation models write plainly,
where the kit's model ORs old and new data; the bank's model can also flip chosen stored bits for the ECC tests.
