Release 1.0
===========

Database: ``build/final`` of a fresh clone of commit d320a53, with ``build/`` linked outside
the clone. ``make signoff THREADS=8`` built every stage from synthesis and ran the project's
own checks, ``signoff run signoff/coastline_npu.toml --release`` applied the release bars to
that database, a second ``signoff run`` without them wrote its reports to
``build/signoff/plain``, and ``make handoff`` wrote and checked the views. Both sign-off runs
passed with 29 checks, and so did the hand-off check and every own check.

We first asked ``make signoff`` for ``--record --release`` together. The command refused the
pair before running any check (``SIGNOFF ERROR: CI and releases compare figures with the
record``), so the release bars ran in a command of their own. Its ``record`` check compared
this run's figures with ``runs/signoff.csv`` as run 14 wrote it, and found all 23 equal.

Commit d320a53 differs from run 14's commit 5cf2861 in the bench (the generated case
``resident`` in ``+test=recurrent,resident``), the placement stage's report of path classes,
and documents. The flow wrote the same final DEF as run 14.

Sign-off
--------

::

    SIGNOFF PASS coastline_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record   23 of 23 items passed
    PASS  slack    setup/func/SS 0.036001 ns; hold/func/FF 0.013359 ns
    PASS  ir       drop/VDD 1.1267 % (at most 2), 7.89 mV; drop/VSS 0.51457 %, 3.6 mV
    PASS  goals    die_area_um2 35721; bench_weights_per_lane_cycle 3.989
    PASS  mutants  all 30 of 30 caught (3 others proved equivalent);
                   control 17 of 20 caught (3 others proved equivalent)
    PASS  coverage lines 100 %, 1147 of 1147; branches 99.565 %, 458 of 460
    PASS  bench    run/test=recurrent,resident BENCH PASS, and the 11 other runs

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (commit 5cf2861)
     - this run
   * - verdict
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS with the release bars, 29 checks
   * - setup at SS, hold at FF
     - +36.0 ps, +13.4 ps
     - +36.0 ps, +13.4 ps
   * - static drop, VDD and VSS
     - 1.13%, 0.51%
     - 1.13%, 0.51%
   * - standard cells, full load / idle / narrow
     - 21.04 / 0.35 / 7.68 mW
     - 21.04 / 0.35 / 7.68 mW
   * - idle and narrow power ratios
     - 1.68%, 36.48%
     - 1.68%, 36.48%
   * - block power at TT with the macros (estimate)
     - 60.86 mW
     - 60.86 mW
   * - hand-off views
     - not built
     - every view written, check passed

The own checks passed: ``slvt_share`` 9.23% of 71,755 cells, ``clock_gated_flops`` 99.57% of
12,434, ``utilization`` 54.25% of the frozen core, ``scan_chains`` 8 chains of 1,553 to 1,554
flops that all shift clean, ``reset_x_check``, ``clock_skew`` 43.6 ps, ``insertion_delay``
321.6 ps, ``idle_power_ratio`` 1.68%, ``narrow_power_ratio`` 36.48%, ``reset_assertion``.

Hand-off views
--------------

::

    PASS netlist ports against LEF pins (364 pins)
    PASS SS Liberty pins against LEF pins (364 pins)
    PASS FF Liberty pins against LEF pins (364 pins)
    PASS supply pin VDD on ['M9']
    PASS 71763 netlist instances, 71763 cells in the layout besides taps and fillers
    PASS LEF size 189.0 x 189.0 um, die 189.0 x 189.0 um
    PASS mean cell delay of the model 272.29 ps at FF, 515.82 ps at SS
    HANDOFF CHECK PASS

Each timing model was written in a session with only its corner's libraries loaded, from the
functional constraints without the input driving cell. The sessions read +24.8 ps setup at SS
and +12.6 ps hold at FF on the final database. A copy of the views with the ``res_valid`` pin
taken out of the LEF failed the check on all three pin comparisons (exit status 1).

Not checked
-----------

- Control mutants 95, 104 and 106 survive as in run 14, for the reasons given there.
- The FF parasitics come from the same extraction rules as the SS ones, since the kit has one
  set, and the two files are the same size.
- The design's own assertions are off in the bench for the first two ``clk`` edges after the
  power-on reset.
