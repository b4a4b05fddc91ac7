========================================================
R16 Version 2, First Functional ECO and Goal Derivation
========================================================

1 Run
=====

The first ECO stage of version 2 (``make header-qp-eco``, commit 433f552)
synthesized the patched RTL, copied the changed cones into the routed release
database and routed them incrementally. The cut points of the cones were
taken by the name of their driver in the synthesized release netlist. A
partial sign-off (``signoff run signoff/ime_header_qp.toml`` with the layout
checks, equiv and the frozen check, in a folder of its own) judged the
result. The folder of that run was lost with its machine, so the figures
below are those noted from its logs and reports.

2 Goals
=======

The goals of the [frozen] table were drawn from the cone list alone: 86
cells of the synthesized cones, up to 12 buffers for the released nets that
the new loads take past a fanout of eight, up to 16 delay cells for the four
new ends behind the register port's held data, and up to 10 antenna diodes,
which gives 124 added cells. The cells removed are the 66 gates that the
cone list names as dead. The ECO's own nets numbered 231 after placement, up
to 76 more with repair, and the router was known from the metal ECO of run
R13 to rip up about one neighbour for each net that it routes anew, which
gives a bound of 614 rerouted nets. No start cell may move or be resized.
Development runs of the stage had routed the change before the bounds were
written, but none of their figures entered the derivation.

3 Result
========

The stage added 104 cells, removed 66 and moved none. The router reported no
violation and no antenna repair was needed. Setup slack in the func mode at
the slow corner was +0.877 ns and hold slack at the fast corner +0.056 ns,
as the stage's own timing gave them. The frozen check counted 474 rerouted
nets, of which about 159 were untouched neighbours and one a clock net, and
found the 66 removed gates and the new flop, which were then listed under
``except``.

Sign-off's equivalence check failed on ``read_data[1]`` and ``read_data[5]``
of the register port. The drop check failed as well, because the bench run
that gives the activity was still that of version 1 and stopped at the ID
read.

4 Cause and Fix
===============

Repair and remapping in the release flow give routed gates the names of
synthesized gates, and 106 of the 21,845 gates that share a name compute a
different function. A cut point found by its driver's name could therefore
feed a new gate with another function, which the proof caught. The cone
script now finds each cut point among the routed nets by its signature
alone, so a net is taken only for the function it carries (run R17).
