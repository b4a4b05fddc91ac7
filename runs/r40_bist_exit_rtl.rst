============================================
R40 Stream Release After BIST: RTL and Bench
============================================

1 Patch and Bench
=================

The release 1.5 RTL is the frozen RTL with ``eco/bist_exit/rtl.patch``
applied to a copy (``make eco-rtl``, build/ime_bist_exit/rtl). The patch
adds ``&& !bist_clock_enable`` to the ``s_axis_tready`` register of
``ime_input``, an assertion at the top level that ``s_axis_tready`` is 0 in
every cycle in which a collar holds its macro's ports, and an assertion in
``ime_output`` that the FIFO is empty while the collar clock enable is 1
(specification, section 12.4). The locked testbench ran unchanged on the
patched RTL, and on a copy of it without the tready term (the frozen
``ime_input.sv`` with the two assertions):

.. code-block:: text

   make bench                                       # VARIANT=bist_exit, lock, design, bench
   GRADE=133 signoff run signoff/ime_bist_exit.toml -j 7 --only bench --out build/noterm_133
   GRADE=160 signoff run signoff/ime_bist_exit_160.toml -j 7 --only bench --out build/noterm_160

The results are given below.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - RTL
     - Period
     - Bench
   * - Patched
     - 7.5 ns
     - PASS, 16 of 16 items, 134 s, 352 cycles a macroblock
   * - Patched
     - 6.25 ns
     - PASS, 16 of 16 items, 156 s, 352 cycles a macroblock
   * - Without the tready term
     - 7.5 ns
     - FAIL in ``run/test=bist``: ime.sv:368 assertion failed at 89,711 ns
   * - Without the tready term
     - 6.25 ns
     - FAIL in ``run/test=bist``: ime.sv:368 assertion failed at 75,178 ns

The simulator stops at the first failed assertion, and ime.sv:368 is the
top-level ready assertion. The 12 runs of the locked bench pass on the
patched RTL, so no spare flop was needed. The same case is planted in both
ECO configurations (``bist_exit_tready_term_dropped``).

2 Cycles of the Release
=======================

``make release-cycles`` runs ``tests/release_cycles/release_cycles_tb.sv``
on both releases at both core periods and two register clock phases (3.3
and 16.6 ns). M is the last cycle in which the sequencer is in its march
state, and R the first core cycle in which the synchronized core reset is
released. All 8 runs passed. An excerpt of the table follows.

.. code-block:: text

   case    event                                         1.4 7.5 ns  1.4 6.25 ns  1.5 7.5 ns  1.5 6.25 ns
   reset1  CONTROL write performed (access)              2           2            2           2
   reset1  s_axis_tready rises                           4           4            5           5
   bist    last BIST enable pin falls                    5           5            5           5
   bist    bist_active falls                             6           6            6           6
   bist    BIST.BUSY falls (core side)                   7           7            7           7
   bist    first functional_enable rises                 9           9            9           9
   bist    bist_clock_enable falls                       10          10           10          10
   bist    first beat accepted                           7           7            11          11
   bist    header written to coefficient RAM 0           9           9            13          13
   bist    cycles with tready 1, a collar holding ports  2           2            0           0

Release 1.4 accepts beats at M + 7 and M + 8 while the collars hold the
ports. The first run of the bench stated BUSY at M + 6 and read M + 7, since
BUSY includes the one-cycle done pulse, and the specification and interface
were corrected to M + 7. Judged against release 1.5's figures, the frozen
RTL fails (4 figures differ: ready after a reset at R + 4, first beat at
M + 7, header write at M + 9). An earlier run of the same bench at seven
register clock phases (0.7 to 19.2 ns) gave the same cycles. Only RTL was
run, without delays.

3 BIST Check on the Final Netlist
=================================

The check (``make bist-netlist``) now offers a header through the run and
requires that no beat be accepted and no functional access reach a macro
pin before the sixth core cycle after the last BIST enable pin falls, and
that a beat be accepted by the eighth. Both runs of each call (kit model and
stuck cell) print the same stream release line.

.. code-block:: text

   make bist-netlist VARIANT=base GRADE=133 CHECK_NETLIST=build/ime/final/ime.final.v
   stream release: last BIST enable fall in core cycle 7751 (start + 7688), first beat at fall + 2, ...
   FAIL  no beat accepted before enable fall + 6, first at fall + 2
   FAIL  no functional macro access before enable fall + 6, first at fall + 4

On release 1.4's final netlist the check fails at 7.5 and 6.25 ns, and on
the ECO's final netlist of run R41 it passes at both (first beat at fall +
6, first access at fall + 8). A stand-in netlist whose NOR gate was held by
the tie-high net failed the bound item (``a beat accepted by enable fall +
8, none was``). The check is planted as ``bist_exit_base_netlist`` in the
133 MHz ECO configuration.

4 Open
======

* The bench runs with zero delays. An unknown ``s_axis_tready`` counts as a
  handshake in the netlist check, but its FAIL text does not say so.
* The new bench constructs of the netlist check (bind, packages) run in the
  simulator of the own checks only.
