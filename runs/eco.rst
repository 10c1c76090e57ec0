Bank ECO on the routed database
===============================

The ECO revision changes only the bank's write-ready rule (specification, bank section, and design review case S5).
The RTL change is ``eco/rtl.patch``: ``rtb_bank_arb`` gains two registers, ``u_arb.arrival_q[1:0]``, which hold
``read_valid_q`` delayed by one and two cycles, and ``u_arb.ready_q`` now takes ``~read_aging`` in place of a constant
1, so that the ready register drops for one cycle as each queued read reaches age 3. No port changes and no other
register changes its logic. ``make final-rtb_bank_eco`` applies the change to the base bank's final database
(``build/rtb_bank/final.odb``) and writes the ECO bank under ``build/rtb_bank_eco/`` with the base's file names.

Stages
------

=================== ========================= ==========================================================================
Stage               Script                    What it does
=================== ========================= ==========================================================================
synthesis           ``tools/synth.tcl``       the patched copy of the RTL (``build/eco/rtl``), same script and
                                              constraints as the base, into ``build/eco/rtb_bank/synth``
patch               ``flow/eco/patch.tcl``    finds the changed registers, copies their new logic into the database,
                                              sweeps dead gates, places the new cells in the arbiter's fence, joins
                                              the new flops to a clock leaf and the scan chain, routes the changed
                                              nets globally, repairs the new paths only where they miss
route               ``flow/eco/route.tcl``    detailed route of the nets without wires
fill                ``flow/fill.tcl``         fillers into the gaps, as in the base
extraction          ``flow/extract.tcl``      SPEF of the filled layout, read back for SS and FF
final               ``flow/eco/final.tcl``    counts every change against the base's final DEF, reports timing
GDS and views       ``flow/gds.py``,          as for the base: GDS, abstract, netlist, one timing view and SPEF per
                    ``flow/abstract.tcl``,    corner in a session of its own, hand-off constraints
                    ``flow/timing_view.tcl``
=================== ========================= ==========================================================================

The patch stage works from the two synthesized netlists, the base's and the patched one. Gate and net names differ
between them, so both are simulated over the same 1,024 random values on ports, register outputs and macro outputs.
A register input, macro input, clock-gate enable or output port whose values differ has changed. From each changed
input back, a net of the patched netlist is taken from the database where a base net carries the same values (or the
opposite values, through one new inverter), and only the rest of its logic is copied. Register names match through
the synthesis's register record. New flops take the scan twin of their flop and the clock leaf, scan enable and
scan link of the nearest arbiter flop on the same clock; each enters the chain just ahead of that flop. Every base
cell is locked while the detailed placer legalizes the new cells, and fillers come out before and go back in the fill
stage. The equivalence check after layout proves the result, so the simulation only has to find the change.

Results
-------

Run with ``make final-rtb_bank_eco`` on the work tree on top of commit ``288ef7d`` (base bank rebuilt with the SRAM
clock lead), 4 threads, in 50 s from synthesis to views. The release build (``make signoff`` from a clean clone at
``2607d29``) gave the same changes, cell for cell (``build/rtb_bank_eco/logs/patch.log`` and ``final.log``). The patch changed three register inputs: ``u_arb.ready_q``
and the new ``u_arb.arrival_q[0]`` and ``u_arb.arrival_q[1]``.

=========================================== ================ ================================
Figure                                      Base             ECO
=========================================== ================ ================================
Cells added                                                  9 (2 SDFHx1, 7 gates)
Base cells moved, resized, removed                           0, 0, 0
Nets changed by the patch stage                              20
Router violations                           0                0
Setup WNS, SS, extracted (flow)             +20.2 ps         +20.2 ps
Hold WNS, FF, extracted (flow)              +5.9 ps          +5.9 ps
Paths through the new cells, setup / hold                    +536.0 / +25.1 ps
Cells (no taps or fill)                     15,905           15,914
=========================================== ================ ================================

The added gates are OA21x2, OA332x1, AND3x1, OA211x2, INVx1, NOR2x1 and AND2x2, all in the fence ``arb_eco``
(``flow/eco/final.tcl`` writes the list to ``eco_changes.txt``). The new flops sit on ``clknet_leaf_22_tx_clk``, the
leaf of ``u_read_queue.row_q[2][7]``, ahead of that flop in its chain. The old input of ``u_arb.ready_q`` was the
bank's reset net, which has other loads, so nothing was swept; its hold buffer stays on the new path. No repair was
needed: the paths through the new cells met setup and hold on global routes before any change.

Timing figures are the flow's reports (``TIMING`` lines of ``logs/extract_fill.log`` and ``logs/final.log``) on the
extracted layout at SS and FF; the base's are from its own ``logs/extract_fill.log``.

Checks
------

- ``make equiv-rtb_bank_eco``: the ECO bank's final netlist is equivalent to the patched RTL (53 s).
- The same check on the base bank's final netlist against the patched RTL finds them not equivalent at
  ``wr_ready``, so the check sees the change (``make equiv-rtb_bank`` with ``EQUIV_NETLIST_rtb_bank`` set to the
  base's ``views/rtb_bank.v`` and the RTL variables set to the patched copy).
- ``make scan-flush-rtb_bank_eco``: the shift test passed with 2,614 and 2,617 flops in the two chains (2,614 and
  2,615 in the base). The two new flops joined chain 1 ahead of ``u_read_queue.row_q[2][7]``, and the chains keep
  their ports. On the base before the SRAM clock lead (commit ``7d43aa1``) they joined chain 0, which then held
  2,616 flops.
- ``signoff run signoff/rtb_bank_eco.toml --only lock,design,bench,frozen,equiv,placement,goals``: every group
  passed. ``frozen`` counts 9 cells added, none removed, resized or moved, and 34 nets rerouted. ``equiv`` proves
  5,231 registers, 517 outputs and 675 macro inputs equal to the patched synthesis. The goals read
  ``bench_max_replay_wait`` = 7 (at most 9), 9 cells added or moved (at most 150) and a die of 11,620 um2.
- ``signoff run signoff/rtb_bank_eco.toml --only slack,electrical,clocks``: the three groups passed, with setup
  +32.4 ps and hold +5.2 ps. Paths through the SRAMs rest on their typical-only views and are estimates. The base
  was not run through these groups on the same copy, so the table above gives the flow's before and after.

On the rebuilt base of ``288ef7d``, sign-off's netlist reader and the scan shift stopped on the SRAM clock-lead
buffer's name (below; the clock-tree stage names the net apart since commit ``328ef18``). The sign-off and scan figures
above come from copies of the two final DEFs and of the database in which that one buffer was renamed; nothing else
differs.

What failed on the way
----------------------

- Structural signatures (cell class and input signatures) marked 1,003 register and port inputs as changed for the
  scratch patch of the grant below, because synthesis had built unchanged logic differently (response queue, check
  bits). Values simulated over random inputs marked only the 113 real changes.
- A scratch patch that also changed the grant (a per-entry age and the head read winning at age 8) changed 113
  register and clock-gate inputs, 72 of them the SRAM row registers. It added 111 cells and removed 46 before repair,
  and its paths missed setup by 952 ps on global routes (one new gate drove 90 loads). A repair with the flow's usual
  options then resized 302 base cells and added 318 hold buffers on paths that met; with base cells locked,
  ``-match_cell_footprint`` and only the failing ends, it added 15 buffers and met timing. Before the locks, 6 base
  cells moved by one site. A change of the grant would come near the 150-cell limit.
- A second scratch patch turned ``u_arb.ready_q`` into a plain assignment, to try the removal of a register. The
  stage first stopped on the port buffer of ``wr_ready``, which is kept from repairs (ODB-0370), and then on the
  removed register's old load, which was swept only later. With both mended it removed the flop and one gate,
  joined the flop's neighbours in chain 1 (2,616 flops in the shift test), and the result proved equivalent to that
  RTL; its combinational path to ``wr_ready`` missed setup by 49 ps, as that RTL would anywhere.
- The first sign-off configuration listed ``FILLER_*`` under ``frozen.except``; fillers are not counted, and the
  check failed the entry that matched nothing.
- At the top, ``frozen`` refuses the base's final DEF as its start, since the ECO top's DEF is that file copied. The
  base top's final netlist stands as the start instead, for ports, netlist, clock tree and logic (0 changes).
- The equivalence target runs the base's target in a second make with the RTL variables set to the patched copy.
  Without ``-o`` on the ECO netlist that make would have synthesized the base bank again from the patched RTL (seen
  with ``make -n``).
- On the rebuilt base (``288ef7d``) the SRAM clock-lead buffer ``clock_lead_g_lane_2_u_macro_u_sram_u_ram`` has
  the name of its own output net. Sign-off's netlist reader stops on it in ``equiv`` and ``frozen``, and the
  simulator in the scan flush, for the base and the ECO alike.

Sign-off of the release
-----------------------

``make signoff`` (release 1.0, ``runs/signoff.rst``) ran both ECO configurations whole:

- ``rtb_bank-eco``: SIGNOFF FAIL, 28 passed, failed sdc alone. The configuration had been copied from the base bank's
  before the base stated its least input delay of 20 ps (``input_pct`` 0 against the constraints' 2.2%); mended in
  commit ``95444ea``, after which ``--only sdc`` passes 20 of 20 on the same build. frozen passed (9 cells added, none
  moved, resized or removed; the clock tree's two added flops allowed), goals passed (``bench_max_replay_wait`` 7,
  9 cells added or moved, die 11,620 um2), equiv and rtl proved the ECO netlist equal to the patched synthesis, and
  setup +32.4 ps, hold +5.2 ps, 72.3 mW.
- ``calne_rtb-eco``: the base top's database with the ECO bank; it fails electrical and slack for the base top's
  reasons (``out_ready`` without a port buffer, ``ack_ready`` -5.7 ps), which are fixed in the flow since
  (``77d23d5``), and keeps the base's open mutants and ir items. It also fails levels (its bank's run failed sdc)
  and its goal ``bench_max_replay_wait``: the top bench's figure, 24 cycles, is the wait inferred from the link,
  which holds the tracker's replay pick and the egress; the bank's own wait (7) is not visible at the top's ports.
  SIGNOFF FAIL, 24 passed, in 65 minutes.
- ``make flat-timing-eco``: FLAT PASS (func setup +18.2 ps at SS, hold +6.6 ps at FF), the same worst paths as the
  base's, since the change lies inside the bank.
- ``make scan-flush-rtb_bank_eco``: passes, 2,614 and 2,617 flops.

Starvation in both revisions, from the top bench (``make test-top``, ``make test-top-eco``): the longest replay wait
inferred from the link is 351 cycles in the base and 24 in the ECO revision, the starved phase carries 994 link flits
per 1000 cycles in both, with 3 idle link cycles (all before its first flit), and ``in_ready`` is low for 0 and 25
cycles.

Open and unchecked
------------------

- No whole sign-off run of the ECO bank with its mended configuration, nor of the ECO top on the fixed base top.
- The ECO top's goal ``bench_max_replay_wait`` (at most 9) is not met by the top bench's figure (24), which measures
  the wait from the link rather than in the bank; a port-level measure of the bank's wait at the top does not exist.
  A version of the top bench that read the four banks' ``rd_valid`` and ``rs_avail`` inside the top (commit
  ``7f4eb88``) measured 8 cycles in the ECO revision and 383 in the base, but sign-off's design check refuses a
  bench that reaches inside the design (``fail bench/inside: 12 places``, ``signoff run signoff/calne_rtb_eco.toml
  --only design,bench,goals``), so it was reverted (``00dd4f0``) and the goal stays in ``signoff/pending``.
  The result above stands as it was measured. Since commit ``d9c2a05`` the top bench's figure has the name of what it
  measures, ``max_replay_link_delay``: the starved link delay phase of the ``starve`` run loses one first
  acknowledgment at a time, at a tick phase at which a calm copy also left, and takes each replay's delay beyond the
  calm delay at that phase. The specification derives its bound (Replay delay under starvation): 9 cycles, the ECO
  rule's bound on the one bank read, which is now the ECO top's goal. ``make test-top-eco`` gives 7 (replays of 7, 5,
  7, 7, 7 and 3 cycles) and ``make test-top`` 158; the whole run of release 1.2 judges it (``runs/signoff.rst``).
- The route stage does not handle a router stop with DRT-1231 on untouched nets; it has not been seen here.
