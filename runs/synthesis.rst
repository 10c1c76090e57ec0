First synthesis
===============

We synthesized the three levels at full size by ``make synth-rtb_bank synth-rtb_tracker synth-calne_rtb``, each
against its functional constraints at the slow corner, with the register policy that keeps every register of the RTL,
and the top with both partitions as black boxes (``tools/README.rst``). The first round, on commit ``5e2d04c`` with
``SLOTS`` = 224, found the partitions' reset inputs out of their budget. The second round, on commit ``af754d0``,
has ``rst_n`` registered at each partition's edge and ``SLOTS`` = 220.

Cell counts
-----------

Cells are standard cells of the synthesized netlist. Logic cells leave out buffers and ties, as the size check of
sign-off does. Macros and the partitions' black boxes are not counted. Figures of the second round:

=============== ======== ============ ========== ========== ============ ===============
Level           Cells    Logic cells  Registers  SLVT share Planned      Limit ``cells``
=============== ======== ============ ========== ========== ============ ===============
``rtb_bank``    13,586   13,583       5,229      1.7%       20,000       40,000
``rtb_tracker`` 35,714   35,710       6,507      2.1%       22,000       44,000
``calne_rtb``   25,793   25,781       12,441     1.8%       11,000       22,000
=============== ======== ============ ========== ========== ============ ===============

With four banks the design holds 4 x 13,586 + 35,714 + 25,793 = 115,851 cells, 2.5% over the 113,000 of the statement
of work. The SLVT share stays far below the limit of 28% at every level. The tracker is 1.6 times its plan and the top
2.3 times, while the bank stays under its plan. The top's logic cells are within 1.5 times its limit of 22,000,
which the size check allows.

Reset inputs
------------

Synthesis's estimate of the layout at the slow corner, with 27 ps of uncertainty and 5% derates:

=============== ================================ ================================
Level           ``5e2d04c`` (224 slots)          ``af754d0`` (220 slots)
=============== ================================ ================================
``rtb_bank``    -509 ps, 12,711 cells            +8 ps, 13,586 cells
``rtb_tracker`` -32 ps, 37,198 cells             +5 ps, 35,714 cells
``calne_rtb``   +4 ps, 25,889 cells              0 ps, 25,793 cells
=============== ================================ ================================

- ``rtb_bank`` in the first round: ``wr_ready`` was the ready register gated by ``rst_n``, so a path ran from input
  port to output port through one AND gate. With 75% of the period outside on each side it could not be met. We take
  the bank's growth of 875 cells in the second round to come from that: with one path out of reach, synthesis aims at
  what is in reach and had built the rest of the bank for a slower clock.
- ``rtb_tracker`` in the first round: ``rst_n`` went from its port to 2,069 register inputs within the tracker's 25%
  of the period. A static timing of the netlist without wires missed by 12 ps there (``u_meta.armed``), while
  register-to-register paths had 137 ps to spare.

Both partitions now register ``rst_n`` once at their edge, and the top's own logic takes the same extra stage.

Slot count
----------

To set ``SLOTS``, we built the tracker of commit ``af754d0`` with the package's ``SLOTS`` changed in a scratch copy.
The bank and the top do not change with it (the top was built at 200 and 220 slots: 25,793 cells both times).

======= ============= ============ ==========
SLOTS   Tracker       Total        To 113,000
======= ============= ============ ==========
256     40,723        120,860      +7,860
224     36,534        116,671      +3,671
220     35,714        115,851      +2,851
216     35,307        115,444      +2,444
212     34,817        114,954      +1,954
208     35,360        115,497      +2,497
204     33,652        113,789      +789
200     33,118        113,255      +255
196     32,439        112,576      -424
192     32,252        112,389      -611
======= ============= ============ ==========

``SLOTS`` = 200 comes nearest now. The counts do not fall evenly with the slot count (208 takes more cells than
212), and any edit of the RTL moves them by a percent or two, as the bank's change did here.

Checks
------

On the second round's netlists each level passed ``signoff run --early`` (lock, sdc, constrained, exceptions).
``--only lock,design`` failed at each level only on the missing ``doc/spec.rst``.
