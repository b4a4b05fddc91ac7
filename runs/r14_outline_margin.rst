==========================================
R14 Die Edges Beyond the Grid: Closure Run
==========================================

1 Run
=====

``make views`` rebuilt the layout from the scripts of commit 6901b84 (RTL of
b5b2552), and ``signoff run signoff/ime.toml -j 8 --record`` judged a copy of
it. The BIST power case ran with ``--only power,ir``. ``runs/signoff.csv``
was written from this run.

2 Change
========

The follow-pin rails on the north and south edges of the core straddle the
edge, and pdngen extends the TopMetal1 straps to cover their vias, so in runs
up to R13 grid metal stood up to 0.63 um outside the die, which was the core.
The die is now 0.84 um (two horizontal track pitches) higher than the core on
each of these edges, 2075.52 x 1483.44 um (3.079 mm2, goal 3.07 to 3.08 mm2).
The rows start on whole row heights from the die's origin, so the 391 rows run
from y = 3.78 to 1481.76 um, one row fewer than before, and the macros, placed
from the core's edge, stand 0.84 um off the row grid. Sign-off counts the
rows' extent as the core (3.068 mm2). With the new floorplan the routed layout
passed sign-off's routing check with no ECO (``--only routing`` on a copy of
the routed database), so the ECO stage lists no cell.

3 Result
========

The verdict was SIGNOFF PASS: 29 checks passed, and frozen, rebuilt, levels,
faults and record had nothing to judge. The worst slack of each mode and
corner is given below.

.. list-table::
   :header-rows: 1

   * - Mode
     - Slow, setup / hold (ns)
     - Typical, setup / hold (ns)
     - Fast, setup / hold (ns)
   * - func
     - +0.917 / +0.203
     - +1.471 / +0.129
     - +1.750 / +0.056
   * - capture
     - +0.917 / +0.203
     - +1.471 / +0.129
     - +1.750 / +0.056
   * - shift
     - +7.178 / +0.203
     - +8.186 / +0.129
     - +8.765 / +0.056

The three worst setup paths of each clock at the slow corner, from
``python3 flow/worst_paths.py build/signoff/r14``, are listed below. The
capture mode has the same paths as func.

.. code-block:: text

   clock     slack   start -> end, what lies between
   core_clk  +0.917  u_reconstruct.u_original_transform.column_result[2][12]
                     -> u_original_transform.satd[15]; 33 stages of the SATD
                     adder tree (a22oi, nor2, a21oi), no slew over 0.5 ns
   core_clk  +0.927  scan_lockup_latch -> u_registers.u_file.read_data[14]
                     (scan data pin); 12 stages, of which two are hold delay
                     cells of the shift path
   core_clk  +1.040  u_reconstruct.step[0] -> u_forward_transform.coefficient[28];
                     29 stages of the forward transform's adders
   reg_clk   +7.178  reg_req -> u_registers.u_port.held_write; 11 stages from
                     the port, of which the input budget takes most of the period
   reg_clk   +7.184  reg_req -> u_registers.u_port.held_address[6]; the same
   reg_clk   +7.185  reg_req -> u_registers.u_port.held_address[5]; the same

The core clock is limited by the adder depth of the SATD and transform
arithmetic of the reconstruction loop. No stage of these paths has a slew
over 0.5 ns, so no long wire stands out on them. The register clock's worst paths are port paths
whose input delay is a share of its 20 ns period. Hold is tightest at the
fast corner from the scan inputs to the first flops of their chains
(``scan_in[1]``, +0.056 ns), where the port budget leaves little room.

The other figures of the run: power 36.2 mW (clock 8.6 mW, macros 3.0 mW),
static drop 0.28% (3.34 mV) at peak, cell area 619,993 um2, wire length
2.42 m, clock skew 0.21 ns, no router or DRC fault, LVS clean.

The flow's own reports along the stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - Placement (ideal clocks)
     - +0.985
     - -
   * - Clock trees
     - +1.005
     - +0.067
   * - Global route, before and after repair
     - +0.349, +0.362
     - +0.055, +0.077
   * - Routed and extracted
     - +0.877
     - +0.067

The first global route and the one after repair ended without overflow. The
repair on routed wires left 3 gcell edges over their adjusted capacity in its
incremental route (all with free tracks), which detailed routing cleared.

4 Flow Against Sign-off
=======================

``make correlation`` on this layout and its sign-off run gave the table
below (flow minus sign-off over sign-off's 50 worst endpoints of each mode).

.. code-block:: text

   mode     check  corner           ends  sign-off      flow    worst     mean   spread
   func     setup  slow_1p08V_125C    50     0.917     0.877   -0.055   -0.031    0.012
   func     hold   fast_1p32V_m40C    50     0.056     0.055   +0.005   +0.001    0.002
   capture  setup  slow_1p08V_125C    50     0.917     0.877   -0.055   -0.031    0.012
   capture  hold   fast_1p32V_m40C    50     0.056     0.055   +0.005   +0.001    0.002
   shift    setup  slow_1p08V_125C    50     7.178     7.163   -0.055   -0.013    0.010
   shift    hold   fast_1p32V_m40C    50     0.056     0.055   +0.005   +0.001    0.002

Setup reads at most 0.055 ns worse in the flow, and hold at most 5 ps better,
which the routed repair's hold margin of 0.05 ns covers.
