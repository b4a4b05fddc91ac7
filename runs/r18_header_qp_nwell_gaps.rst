==================================================
R18 Version 2, Nearest Candidates and N-Well Gaps
==================================================

1 Run
=====

The ECO stage of commit 7c2c3fb aims each new cell at the nearest candidate
of its inputs. Its layout was taken through the final stage and the views
(``make header-qp-views``) and judged by ``signoff run
signoff/ime_header_qp.toml`` with every check that needs no bench run (lock,
size, structure, placement, antenna, grid, crossings, equiv, macros,
parasitics, electrical, corners, slack, frozen, constrained, clocks,
exceptions, sdc, routing, rtl, lvs, drc and goals), in a folder of its own.
The bench of version 2 was not yet complete.

2 Result
========

The stage placed 83 cells and routed 227 touched nets with no violation. Its
repair round added eight fanout buffers for released nets that the new
loads took past a fanout of eight, and no hold cell. Every check passed but
two. ``drc`` failed on two N-well notches, and ``goals`` could not judge the
two bench figures of the limits, which need the bench. The figures of the
size of the change were within their goals.

=================  ======  ======
Figure             Value   Goal
=================  ======  ======
cells_added        91      124
cells_removed      66      66
cells_resized      0       0
cells_moved        0       0
nets_rerouted      444     614
=================  ======  ======

The slack by mode and corner from sign-off, against the release layout
(run R14), is given below in ns as setup / hold.

.. list-table::
   :header-rows: 1

   * - Mode
     - R14 slow
     - R14 fast
     - R18 slow
     - R18 typical
     - R18 fast
   * - func, capture
     - +0.917 / -
     - - / +0.056
     - +0.729 / +0.203
     - +1.476 / +0.129
     - +1.753 / +0.056
   * - shift
     - +7.178 / -
     - - / +0.056
     - +7.176 / +0.203
     - +8.185 / +0.129
     - +8.764 / +0.056

The worst setup path is still the select of the coefficient write data into
the header's QP bits, now through the fanout buffers of repair, with no wire
above 0.05 pF.

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2583 s
         fail rule/NW.b: 2 of '5.1.NW.b : Min. NWell space or notch (same net).
         ...' at (767.01, 1171.80) in ime, (778.08, 1194.48) in ime

3 Cause and Fix
===============

The stage removed the 66 dead gates and left their sites empty. Rows
alternate in orientation, so an empty site under a row whose N-well runs on
leaves a notch in the merged well, and two of the 64 new gaps that the DEF
shows were narrower than the rule allows. The release layout has every gap
filled. The stage now fills the sites of the removed gates before it places
the new cells, which may then take them as any other fill (run R19).
