=====================================
R25 Clock Tree and Repair Buffers
=====================================

1 Runs
======

The clock tree was built again around the gates, and the repair and port
buffers were counted by cause. The changes were first judged on version 2
without new gates (layout L0 of run R24 in its first build, 36.118 mW), then
on the gated RTL of commit 2c7f484 (layout L3 of run R24) as layout L4 with
the flow of commit 7870ee6. Each figure is sign-off's (``--only
power,slack``, and clocks and electrical where named). The buffer counts are
those of ``make repair-census`` on the final DEF.

2 Changes
=========

The changes below were kept, each with the effect measured on version 2
without new gates.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Cause
     - Effect
   * - The tree builder aims at 0.20 ns of slew (slow corner)
     - Unasked it aimed at 83.6 ps, which no limit asks for, and split
       leaves into clusters of four or five registers. Sign-off allows
       150 ps at the clock pins at the typical corner, and the flops'
       clock-pin energy in Liberty is flat up to 330 ps
     - Clock network 8.32 to 7.32 mW, block 36.12 to 34.93 mW; clock-pin
       slew 65 to 131 ps at the typical corner
   * - The channel upkeep leaves cells that drive a clock in place
     - It had moved a ``core_clk`` trunk buffer 432 um to a channel mouth
     - Clock skew 0.437 to 0.225 ns, setup +0.736 to +0.813 ns
   * - Hold is repaired at global route only where it fails; the margin is
       left to the repair on routed wires
     - The global-route estimate puts the core clock's leaves 0.12 ns late
       at the fast corner, and its margin gave the lock-up latch's scan
       path into ``u_registers.u_file.read_data`` a fifth delay cell
     - Setup +0.07 to +0.74 ns on that path in one build; hold buffers 726
       to 233 on the gated RTL
   * - Each clock gate at the centroid of its registers, before the last
       placement repair
     - The plan places every gate at its bank, so that the tree grows each
       gated branch from inside it
     - No measurable change of power on version 2 without new gates (34.98
       without the move, 34.93 mW with it); 268 hold buffers against 123

3 Gated RTL
===========

The table below gives layouts L3 (flow of commit 2c7f484) and L4 (flow of
commit 7870ee6) of the same gated RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - L3
     - L4
   * - Power, clock network (mW)
     - 20.023, 4.845
     - 19.423, 4.225
   * - Setup, hold (ns)
     - +0.728, +0.052
     - +1.039, +0.031
   * - Hold, setup, slew, capacitance, fanout buffers
     - 726, 4,249, 306, 41, 359
     - 233, 4,083, 276, 39, 373
   * - Port buffers, ties, antenna cells
     - 199, 2,387, 4
     - 199, 2,387, 5
   * - Repair and port buffers in all
     - 5,880 (47,786 um2)
     - 5,203 (44,159 um2)
   * - Clock tree cells
     - 1,227
     - 1,147

Release 1.0 had 5,103 repair and port buffers. Timing-driven placement names
the buffers of its own repairs like those of setup repair, so about 3,600 of
the setup buffers come from placement. Two attempts to take out more did not
hold. With placement's own repairs off, 4,466 buffers remained, but 290 more
synthesis buffers and 557 more ties stayed, power did not change (34.931
mW) and global-route overflow rose from 9 to 57 tracks. Removing the 620
setup buffers with 2 ns of slack or more, where fanout stayed within 8, left
554 of them to be put back by the repair of slew, capacitance and fanout, so
those limits need them. All repair buffers together draw about 1.4 mW.

4 Not Checked Here
==================

The trials on version 2 without new gates ran power and slack, clocks and
electrical only. The slew margin of 60 on the repair, whose reason is the
reset tree's recovery, was kept without a new trial. The clock latency and
skew of L4 move by up to 0.3 ns with small changes of placement.
