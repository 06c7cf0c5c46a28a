Release 1.2
===========

Database: ``build/final`` of a fresh clone of commit 596d684. ``make signoff
SIGNOFF_ARGS=--record`` built every stage from synthesis, ran the whole sign-off while
recording its figures in ``runs/signoff.csv``, then the project's own checks and the power
split. ``make handoff`` then wrote and checked the views, and ``make layout-image`` drew the
picture. Commit 596d684 holds the three changes that run 19 carried: the requantizer's
operand copy, the pair copies loaded with a position's first issue, and leaf clock gates of up
to 16 registers. The final DEF is byte for byte the one that run 19 measured for the three
together.

Sign-off
--------

::

    SIGNOFF PASS coastline_npu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals    standard_cell_power_mw 18.206 (at most 18.7); full_load_window_ns 8696.6 (at most 8696.6)
                   bench_weights_per_lane_cycle 3.989 (at least 3.8); die_area_um2 35721
    PASS  slack    setup/func/SS 0.037911 ns; hold/func/FF 0.013717 ns; hold/shift/FF 0.013717 ns
    PASS  clocks   slew/func/TT 27.36 ps (at most 60); port_skew/func/SS/clk 0.016462 ns (at most 0.04705)
    PASS  ir       drop/VDD 0.55414 %, 3.88 mV; drop/VSS 0.78357 %, 5.49 mV (at most 2)
    PASS  mutants  all 29 of 30 caught (3 others proved equivalent);
                   control 17 of 20 caught (3 others proved equivalent)
    PASS  coverage lines 100 %, 1161 of 1161; branches 99.573 %, 466 of 468

The record check is not applicable in a run that records. A second whole sign-off of the
same database without ``--record`` (``signoff run signoff/coastline_npu.toml --out
build/signoff/compare``) compared the figures with ``runs/signoff.csv``::

    PASS  record   25 of 25 items passed
    SIGNOFF PASS coastline_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The new survivor among all modules is mutant 16: the clock into the ring gate inverted
(``rtl/clock_gate.sv:9``). In the zero-delay RTL simulation the ring unit's registers then
load half a cycle early, and every value still reaches the next posedge register in the same
cycle, so no output changes. Sign-off's timing would fail such a netlist, but the mutation
check simulates the RTL only, and the bench is locked. It is listed as a weakness. The
control survivors 96, 106 and 108 are those of release 1.1.

Own checks
----------

::

    PASS slvt_share: 10.11% SLVT of 73125 cells, limit at most 28.0%
    PASS clock_gated_flops: 99.56% of 12629 flops behind a clock gate, limit at least 90.0%
    PASS utilization: 53.52% of the frozen core, limit 53.5% to 54.5%
    PASS scan_chains: 8 chains of 1578 to 1579 flops, 0 with a mismatch in the shift simulation
    PASS reset_x_check: 0 unknown outputs after reset in 2 four-state runs, 0 runs failed
    PASS clock_skew: 41.3 ps (276.5 to 317.8 ps over 12554 sinks), limit 80.0 ps
    PASS insertion_delay: 317.8 ps at u_weight_decoder.stage_rows[2]$_DFFE_PP_/CLK, limit 350.0 ps
    PASS idle_power_ratio: 2.16% of full-load standard-cell power, limit 15%
    PASS narrow_power_ratio: 37.68% of full-load standard-cell power, limit 40%
    PASS reset_assertion: 0 loads of the 2 reset synchronizers outside their assertion synchronizers

``make floorplan-rules`` on the same database afterwards: 35 items pass, 0 fail.

Hand-off: every view written, and the check passed with a LEF of 189.0 um square, 364 pins
and 73,133 instances. The timing models' sessions read +25.98 ps setup at SS and +12.30 ps
hold at FF.

Before and after
----------------

Run 18 is the merged mainline through the unchanged flow. Power is in mW, at TT, in the
full-load window by sign-off and in the narrow window by the power script.

.. list-table::
   :header-rows: 1

   * - figure
     - run 18
     - run 20
   * - standard cells at full load, sign-off
     - 20.89
     - 18.21
   * - ``power_mw`` (with the macros, estimate)
     - 60.95
     - 58.28
   * - ``clock_``, ``sequential_``, ``combinational_power_mw``
     - 5.69, 5.57, 9.63
     - 4.45, 5.11, 8.65
   * - ``leakage_power_mw``, ``macro_power_mw``
     - 1.13, 40.06
     - 1.16, 40.07
   * - full-load window
     - 8,696.6 ns
     - 8,696.6 ns
   * - power script, full load / narrow / idle
     - 21.18 / 7.72 / 0.35
     - 18.45 / 6.95 / 0.40
   * - narrow and idle ratios
     - 36.47%, 1.65%
     - 37.68%, 2.16%
   * - setup at SS, hold at FF (sign-off)
     - +18.8 ps, +14.3 ps
     - +37.9 ps, +13.7 ps
   * - skew, insertion delay
     - 40.3 ps, 319.9 ps
     - 41.3 ps, 317.8 ps
   * - clock slew at register pins, TT
     - 25.1 ps
     - 27.4 ps
   * - static drop, VDD and VSS
     - 0.56%, 0.74%
     - 0.55%, 0.78%
   * - cells after synthesis, leaf gates
     - 60,484, 2,040
     - 58,955, 805
   * - SLVT share, utilization
     - 9.19%, 54.34%
     - 10.11%, 53.52%

.. list-table:: By class, mW (full load by sign-off, narrow by the power script)
   :header-rows: 1

   * - class
     - full load, run 18
     - full load, run 20
     - narrow, run 18
     - narrow, run 20
   * - clock buffers
     - 3.57 (562)
     - 2.82 (702)
     - 1.98
     - 1.71
   * - unit gates
     - 0.04
     - 0.04
     - 0.02
     - 0.02
   * - leaf gates
     - 2.08 (2,040)
     - 1.58 (805)
     - 0.86
     - 0.65
   * - flops
     - 5.57
     - 5.11
     - 2.03
     - 1.92
   * - logic
     - 9.63
     - 8.65
     - 2.83
     - 2.65
   * - standard cells
     - 20.89
     - 18.21
     - 7.72
     - 6.95

.. list-table:: By unit, mW (full load by sign-off, narrow by the power script)
   :header-rows: 1

   * - unit
     - full load, run 18
     - full load, run 20
     - narrow, run 18
     - narrow, run 20
   * - lanes, logic and flops
     - 8.73
     - 7.41
     - 1.82
     - 1.46
   * - clock trees of the eight lanes
     - 1.84
     - 1.51
     - 0.40
     - 0.35
   * - clock trees of the four pairs
     - 1.86
     - 1.23
     - 0.40
     - 0.28
   * - sequencer, logic and flops
     - 1.91
     - 1.98
     - 0.94
     - 0.97
   * - sequencer clock tree
     - 0.83
     - 0.75
     - 0.82
     - 0.73
   * - mask picker, logic and flops
     - 1.72
     - 1.73
     - 0.49
     - 0.51
   * - window buffer, logic and flops
     - 1.32
     - 1.08
     - 0.60
     - 0.58
   * - lane operand registers (value row, weights)
     - 0.74
     - 0.72
     - 0.17
     - 0.16
   * - ring clock tree
     - 0.58
     - 0.44
     - 0.59
     - 0.45
   * - root tree and unit gates
     - 0.21
     - 0.24
     - 0.19
     - 0.22
   * - other clock trees (ports, store, decoder, recurrent, register file)
     - 0.36
     - 0.28
     - 0.45
     - 0.35
   * - logic with no register in its fan-out
     - 0.52
     - 0.57
     - 0.34
     - 0.40
   * - other units
     - 0.26
     - 0.26
     - 0.51
     - 0.49
   * - standard cells
     - 20.89
     - 18.21
     - 7.72
     - 6.95

The lanes' logic fell by 1.13 mW at full load. The requantizers' 2.07 mW came to 0.17 mW,
while the operand selects and product sums, built differently by synthesis, rose from 3.77 to
4.70 mW (run 19 traces the rise to the leaf gate bound). The clock classes fell by 1.24 mW
and the flops by 0.47 mW, most of it in the pair copies and the lanes. The sequencer, the mask
picker and the root tree fell little or not at all, and they carry a larger share of the
narrow window, which fell by 10.0% against 12.8% at full load.

Not checked
-----------

- The power split gives logic to the register in whose fan-in cone it lies. Logic shared by
  several registers counts once, for the first that the search reached.
- The power script and sign-off simulate the same workload separately; their full-load
  figures differ by about 0.25 mW on both databases.
- Mutant 16 is not caught by any test of the project.
- DRC ran on the windows that the sign-off command draws, not on the whole die.
