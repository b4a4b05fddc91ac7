==================================================
R17 Version 2, Cut Points by Signature
==================================================

1 Run
=====

The ECO stage of version 2 with the cone script that finds cut points by
signature (commit 2da42b4) ran on the release database of a fresh build of
release 1.0. Its cone list has 18 changed register pins, one new register, 82
new gates and the same 66 dead gates as run R16. The stage's timing, read
again in a separate session from its database and parasitics, is compared
below with the release database. No sign-off run judged this layout.

2 Result
========

The stage placed 83 cells, routed 232 touched nets with no violation, and
added 17 cells in its repair round, 14 fanout buffers and three delay cells
for hold at the new flop. In all it added 100 cells, removed 66 and moved
none. The slack by mode and corner is given below (flow timer, worst slack
in ns, setup / hold).

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.0, slow
     - Release 1.0, fast
     - R17, slow
     - R17, fast
   * - func
     - +0.877 / +0.194
     - +1.747 / +0.055
     - +0.560 / +0.194
     - +1.750 / +0.056
   * - capture
     - +0.877 / +0.194
     - +1.747 / +0.053
     - +0.560 / +0.194
     - +1.750 / +0.052
   * - shift
     - +7.163 / +0.194
     - +8.763 / +0.053
     - +7.159 / +0.195
     - +8.763 / +0.052

3 Cause and Fix
===============

The worst setup path runs from ``u_input.beat_data[0]`` through the select of
the coefficient write data to ``u_input.coefficient_write_data[20]``, the
first bit of the header's QP. Its new gate ``header_qp_gate_12``
(``sg13g2_a221oi_1``) drives 0.044 pF of wire with a slew of 0.91 ns.

.. code-block:: text

     6    0.062    0.325    0.394    6.314 v fanout13689/X (sg13g2_buf_1)
     1    0.044    0.914    0.933    7.247 ^ header_qp_gate_12/Y (sg13g2_a221oi_1)
     1    0.017    0.346    0.500    7.747 v header_qp_gate_11/Y (sg13g2_a21oi_1)
                                     0.560   slack (MET)

A released function is often carried by several nets across the die, and
the stage aimed each new cell at the driver of the first net of its list,
which was ordered by load count and not by place. The cell was then placed
far from the other candidates and from the register that it feeds. The
stage now aims each cell, in every round of its placement, at the nearest
candidate of each input, and the cone script offers up to 200 candidates,
those with room for another load first (run R18).
