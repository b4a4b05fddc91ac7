================================
R11 Own checks on planted faults
================================

1 Run
=====

Each of the project's own checks was run on a copy of the R07 layout, once as
copied and once with one input damaged. The copy holds the floorplan, placed
and final DEF, the final netlist, the scan chain list, the ir folders of the
two R07 sign-off runs (``ir/workload`` and ``ir/bist``) and an abstract LEF.
R07 has no abstract of the present kind, so ``flow/abstract.tcl`` wrote one
from the R07 route database. The make targets ran with their input variables
pointing at the copy, and ``check-placed`` and ``check-abstract`` ran with
``-o`` on their stage targets, so that no stage was redone. The Makefile did
not include ``tools/abstract.mk`` yet, so ``check-abstract`` ran with
``-f Makefile -f tools/abstract.mk``.

The seven faults are listed as ``[[fault]]`` entries under Faults in
``signoff/ime.toml``. Sign-off then planted them in its own copy of the
project with ``signoff run --only faults -D layout=`` set to the copied
layout. Since ``--only`` cannot be combined with ``--release``, this run used
the configuration with the ``release = true`` lines taken out.

2 Faults
========

The damage of each fault and the check that it is meant for are listed
below. The scripts are in ``tests/faults``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Check
     - Damage
   * - ``macro_in_keepout``
     - ``check-placed``
     - The placed DEF puts ``u_line_ram_1`` at y = 0, inside the monitor
       keep-out (sed).
   * - ``scan_flop_bypassed``
     - ``scan-shift``
     - In the final netlist, the first flop whose scan input comes straight
       from another flop takes that flop's scan input instead, so that its
       chain is one flop shorter. The flop count stays the same.
   * - ``enable_reset_tied_off``
     - ``four-state``
     - In the final netlist, the reset pin of the ENABLE flop
       (``u_registers.u_file.enable``) is tied to 1.
   * - ``bist_data_bits_shorted``
     - ``bist-netlist``
     - In the final netlist, ``A_BIST_DIN[31]`` of ``u_line_ram_0`` is driven
       by the net of bit 30.
   * - ``ir_pin_voltage_low``
     - ``ir-density``
     - The first pin of the workload's ``VDD.voltage.csv`` reads 1.1 V (sed).
   * - ``ir_rail_current_high``
     - ``ir-density``
     - The first Metal1 segment of the BIST case's ``VDD.current.csv`` carries
       0.5 mA (sed).
   * - ``abstract_keepout_closed``
     - ``check-abstract``
     - The Metal1 obstruction of the abstract's north band reaches down to
       y = 0 and closes the keep-out (sed).

3 Result
========

Every check passed on the copy as it was and failed on each of its faults.
The table gives the line that each check printed.

.. list-table::
   :header-rows: 1

   * - Check
     - Undamaged copy
     - Fault
     - Failing line
   * - ``check-placed``
     - 46 items, 0 failed
     - ``macro_in_keepout``
     - ``FAIL  keep-out cells  1 instances inside
       u_reconstruct.u_line_ram_1.u_macro`` (and ``east bank edges``,
       46 items, 2 failed)
   * - ``scan-shift``
     - 8 of 8 chains, 5,046 flops counted and listed
     - ``scan_flop_bypassed``
     - ``FAIL  chain 7 delays by 629 cycles, listed with 630 flops``
   * - ``four-state``
     - 6 of 6 runs
     - ``enable_reset_tied_off``
     - ``FAIL  both s_axis_tready unknown at 105.0 ns``, and the same in the
       other two orders (3 of 6 runs fail, the RTL runs pass)
   * - ``bist-netlist``
     - 2 of 2 runs
     - ``bist_data_bits_shorted``
     - ``FAIL  FAIL[8] u_reconstruct.u_line_ram_0 is 1, expected 0``, in the
       kit-model run and in the stuck-cell run
   * - ``ir-density``
     - 52 items
     - ``ir_pin_voltage_low``
     - ``FAIL  workload VDD drop 125.00 mV at 1.25 x peak (10.42% of 1.20 V,
       limit 2.0%)``
   * - ``ir-density``
     - 52 items
     - ``ir_rail_current_high``
     - ``FAIL  bist VDD Metal1 1.420 mA/um at 1.25 x peak, 142.0% of 1
       (limit 70%)``
   * - ``check-abstract``
     - PASS, keep-out open on Metal1 to TopMetal1
     - ``abstract_keepout_closed``
     - ``check-abstract FAIL 1 Metal1 obstructions overlap the keep-out``

The bypassed scan flop leaves the flop count item of ``scan-shift`` passing
(5,046 scan flops, 5,046 listed), so the shift simulation alone caught it.

The sign-off run on the same copy gave ``PASS faults 7 of 7 items passed``.
With ``-D layout=build/r07`` the four netlist and placement faults passed as
well, and the three others failed on the undamaged copy. R07 keeps its drop
results only in its sign-off run folders, and its ``final/ime.lef`` is the
router's abstract, which ``check-abstract`` rejects with nine findings
(keep-out obstructed on Metal1 to TopMetal1, no OVERLAP footprint, no ORIGIN
or SYMMETRY).

4 Notes
=======

* Sign-off copies no sign-off run folder into a fault's copy of the build, so
  ``ir-density`` cannot read ``build/signoff/ime/ir`` there. The entries read
  ``$layout/ir/workload`` and ``$layout/ir/bist``, which must hold the CSV
  files of the two sign-off runs of that layout before a release run. Without
  them the undamaged run fails and so does the faults check.
* In a copy that treats R07 as ``build/ime``, the floorplan stamp does not
  match its inputs, so a plain ``make check-placed`` would redo the
  floorplan and every stage after it. The current ``build/ime`` stamps match.
  The ``-o`` options keep the entries clear of this either way.
* Every entry has ``release = true``, so only a release run plants them.
  That run itself was not made.
