Release 1.2 baseline
====================

Database: ``build/final`` of a fresh clone of commit 0e2f9db, the mainline with release 1.1's
change merged and the flow unchanged. ``make signoff`` built every stage from synthesis and
ran the whole sign-off, with the two release 1.2 goals already in the configuration. This is
release 1.2's "before": it shows that the merged RTL closes in a full build, and what its
full-load power is made of.

Sign-off
--------

::

    SIGNOFF FAIL coastline_npu (not signed off): 27 passed; failed: goals, record
    FAIL  goals   fail standard_cell_power_mw: 20.89 (at most 18.7)
    FAIL  record  2 figures are not in runs/signoff.csv: full_load_window_ns, standard_cell_power_mw
                  excepted_endpoints: 1352, recorded as 1348 (within 0.02)
    PASS  slack   setup/func/SS 0.018818 ns; hold/func/FF 0.014333 ns
    PASS  ir      drop/VDD 0.56443 %; drop/VSS 0.744 % (at most 2)
    PASS  clocks  slew/func/TT 25.094 ps (at most 60)
    PASS  mutants all 30 of 30 caught; control 17 of 20 caught

Every other check passed in both modes. The power goal fails as expected. The record check
compares with release 1.0's rows, which lack the two new figures and hold 1,348 excepted
endpoints.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 17)
     - this run
   * - setup at SS, hold at FF (sign-off)
     - +36.0 ps, +13.4 ps
     - +18.8 ps, +14.3 ps
   * - ``power_mw``
     - 60.86
     - 60.95
   * - ``clock_``, ``sequential_``, ``combinational_power_mw``
     -
     - 5.69, 5.57, 9.63
   * - ``leakage_power_mw``
     - 1.13
     - 1.13
   * - ``macro_power_mw``
     - 40.08
     - 40.06
   * - standard cells (``power_mw - macro_power_mw``)
     - 20.78
     - 20.89
   * - full-load window
     - 8,696.6 ns
     - 8,696.6 ns
   * - cells after synthesis
     - 59,930
     - 60,484

The project's own checks passed in the same run: SLVT 9.19%, gated flops 99.56%, utilization
54.34%, eight scan chains of 1,554 to 1,555 flops that shift clean, no unknown output after
either reset, skew 40.3 ps and insertion delay 319.9 ps. The two power ratios failed to run
in that ``make signoff``, because the power script was replaced in the clone while it ran
(the idle window's script stopped on a half-read line). They were run again on the same
database with the committed script, which also writes each window's per-instance table.

Power script on the final database, in mW::

    full_load: standard cells 21.1785 (sequential 5.6016, combinational 9.8233, clock 5.7545)
    narrow:    standard cells 7.7241
    idle:      standard cells 0.3489
    PASS idle_power_ratio: 1.65% of full-load standard-cell power, limit 15%
    PASS narrow_power_ratio: 36.47% of full-load standard-cell power, limit 40%

Where the power goes
--------------------

``make power-breakdown`` gives each cell a class and a unit. Clock buffers and leaf gates go to
the unit gate above them, flops to the unit in their name, and logic to the unit of the
register in whose fan-in cone it lies.

.. list-table:: By class, mW
   :header-rows: 1

   * - class
     - cells
     - sign-off, full load
     - script, full load
     - script, narrow
   * - clock buffers
     - 562
     - 3.57
     - 3.59
     - 1.98
   * - unit gates
     - 19
     - 0.04
     - 0.04
     - 0.02
   * - leaf gates
     - 2,040
     - 2.08
     - 2.13
     - 0.86
   * - flops
     - 12,438
     - 5.57
     - 5.60
     - 2.03
   * - logic
     - 57,285
     - 9.63
     - 9.82
     - 2.83
   * - standard cells
     - 72,344
     - 20.89
     - 21.18
     - 7.72

.. list-table:: Largest items at full load (sign-off), mW
   :header-rows: 1

   * - item
     - full load
     - narrow (script)
   * - lanes' logic, all eight
     - 6.74
     - 1.36
   * - of it, in front of ``partial_high_e7`` and ``partial_low_e7``
     - 2.07
     - 0.43
   * - of it, the operand selects (in front of ``operand_e4``)
     - 2.12
     - 0.40
   * - of it, the product sums (in front of ``sum_e5``)
     - 1.65
     - 0.36
   * - lanes' flops
     - 1.99
     - 0.46
   * - window buffer's flops (512 of them the pair copies)
     - 1.10
     - 0.40
   * - sequencer's flops and logic
     - 1.91
     - 0.94
   * - mask picker's flops and logic
     - 1.72
     - 0.49
   * - leaf gates, all units
     - 2.08
     - 0.86
   * - clock buffers of the sequencer and ring trees
     - 0.97
     - 0.98
   * - clock buffers of the four pair trees
     - 0.93
     - 0.20

The clock network (buffers, unit and leaf gates) draws 5.69 mW, and the flops another 5.57 mW.
Three lines were taken as causes.

- The requantizer's two multipliers in each lane draw 2.07 mW, a tenth of the block, although
  their registers load once a pass. Their operand, ``accumulator_e6``, changes with every
  issue.
- The 2,040 leaf gates hold five or six registers each, and every gate draws power on every
  edge while its unit runs.
- In run 17's full-load window the 512 pair-copy flops were clocked in 9,216 of 9,241 cycles,
  while each bit toggled 2,252 times: half of the loads rewrote the value already held.

The narrow window follows the same split at a quarter of the lanes. Its shared part (sequencer
and ring trees, the root, the sequencer's flops) does not fall with the lanes, so a change
that saves only in the lanes raises the narrow ratio.

Leakage is 1.13 mW of the 60.95, and the SLVT cells are 9.19% of the cells. Swapping cells
off the critical paths to RVT would save a part of that leakage only, so it was not tried.

Not checked
-----------

- The multipliers, operand selects and product sums were not split by glitching and
  functional toggles.
- Loads that rewrite an unchanged value were counted for every register word on run 17's
  database (release 1.0), not on this one.
