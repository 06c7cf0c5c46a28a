Frozen outline and the whole sign-off
=====================================

Database: ``build/final`` of one ``make signoff SIGNOFF_ARGS=--record THREADS=8`` in a fresh
clone of commit 5cf2861, with ``build/`` linked outside the clone. The run built every stage
from synthesis, ran the whole sign-off in both modes at SS, TT and FF, then the project's own
checks. The sign-off passed, and so did every own check. The flow took 10 minutes, the
sign-off 52 and the own checks 20.

The outline is frozen as numbers (commit 21de70f): a 189.00 um square die and a 184.68 um
core, the outline of run 13, which the floorplan script no longer derives from the netlist.
The locked limits now hold the die area as a goal of 35,700 to 35,750 um2, and the die is
35,721 um2.

Synthesis and placement with scan_en held low
---------------------------------------------

The later stages leave ``scan_en`` free, so that hold repair sees the shift paths. They set
``SCAN_EN_FREE`` as target-specific exports, and make passes those on to a target's
prerequisites. Synthesis, floorplan and placement therefore left ``scan_en`` free whenever
they were built for ``make final`` or ``make signoff``, and held it low when built for
``make synth``, ``make place`` or ``make ci``. That explains two puzzles of the earlier records.

- The same RTL synthesized to different cell counts in the CI clone and the release clone
  (61,890 against 61,696 in run 11). Both repeat exactly. Today the RTL of commit 10cb024
  gives 59,244 cells with ``scan_en`` free, as in run 13, and 59,930 with it held low. With
  it held low, synthesis at four threads gave the same netlist as at eight, so the thread
  count was not what moved the earlier counts.
- The placement of every whole sign-off run read hundreds of picoseconds short, on paths from
  the ``scan_en`` port, with its 375 ps input delay, to the scan enables of whole register
  banks. Run 11 read -524.4 ps there, on the lanes' ``scale_e6``, ``scale_e5`` and
  ``shift_e6``, which its record took for the sequencer's load of those registers. Repair
  then spent thousands of buffers on ``scan_en``.

Each later stage now sets ``SCAN_EN_FREE`` on its own command line, and the variable is
unexported everywhere else (commit e096bb0). The placed figures of runs 11 to 13, rebuilt from
their own commits, are in the runs table.

With ``scan_en`` held low the first setup repair ended at +20.4 ps, and legalization then
moved cells up to 108 um and left -52.3 ps (TNS -376 ps), on the decoder's byte counts. A
second repair after legalization (commit 6b93183) moves nothing further, and the placed design
now reads +42.5 ps with no failing endpoint.

::

    CLASS    42.5 ps    87 endpoints  u_recurrent_unit.difference_r7[*][*] to next_state_r8[*][*]
    CLASS    46.6 ps    83 endpoints  g_lane[*].u_lane.scale_e6[*] to partial_low_e7[*]
    CLASS    47.7 ps    59 endpoints  g_lane[*].u_lane.accumulator_e6[*] to partial_low_e7[*]

The lanes' scale and shift class, which the runs of commits e93a7e7 and 41172d6 placed 47.9 and
115.0 ps short with ``scan_en`` held low, now has 46.6 ps in hand at placement, so it needs no
change of the RTL.

Unit gates in their rows
------------------------

The clock tree stage places the 19 unit gates in two rows beside the clock pin, but the tree
builder moved every movable gate to the middle of its registers (lane gate 0 from x 5 um,
y 2 um to x 101 um, y 79 um). The trunk to each unit then ran ungated. The gates are now FIRM
once legalized, 2.7 um apart so that any gate size fits (commit 60fa042). The gated trunks
stop with their units, which took the idle ratio from 2.47% to 1.68%. The picture in the README
is drawn from this database and shows the row in orange at the southwest corner.

The root buffers now crowd the same corner, and the worst static drop moved there. It is on a
root clock buffer 2.9 um from the west edge, where the first VDD strap lies 6.2 um in, and
reads 1.13% on VDD against 0.50% in run 13.

Sign-off
--------

::

    SIGNOFF PASS coastline_npu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack  setup/func/SS 0.036001 ns; hold/func/FF 0.013359 ns
    PASS  ir     drop/VDD 1.1267 % (at most 2), 7.89 mV at clkbuf_0__013202_ (2.862, 2.97)
    PASS  goals  die_area_um2 35721 (35700 to 35750); bench_weights_per_lane_cycle 3.989 (at least 3.8)
    PASS  mutants  all 30 of 30 caught (3 others proved equivalent);
                   control 17 of 20 caught (3 others proved equivalent)
    PASS idle_power_ratio: 1.68% of full-load standard-cell power, limit 15%
    PASS narrow_power_ratio: 36.48% of full-load standard-cell power, limit 40%

.. list-table::
   :header-rows: 1

   * - figure
     - run 13 (commit 509690a)
     - this run
   * - cells after synthesis
     - 59,244 (``scan_en`` free)
     - 59,930
   * - starting utilization of the frozen core
     - 54.11%
     - 54.25%
   * - worst setup slack at SS after placement, as the flow reported it
     - -338.6 ps (rebuilt for this record)
     - +42.5 ps
   * - setup slack at SS, sign-off
     - +23.4 ps
     - +36.0 ps
   * - hold slack at FF, sign-off
     - +14.2 ps
     - +13.4 ps
   * - port register skew at FF, sign-off
     - 11.5 ps
     - 15.8 ps
   * - clock latency at SS, own check
     - up to 327.1 ps
     - 278.0 to 321.6 ps
   * - clock skew at SS, own check
     - 32.9 ps
     - 43.6 ps
   * - static drop, worst rail
     - 0.89% (VSS)
     - 1.13% (VDD, 7.89 mV)
   * - standard cells, full load / idle / narrow
     - 20.70 / 0.51 / 7.70 mW
     - 21.04 / 0.35 / 7.68 mW
   * - idle power ratio
     - 2.47%
     - 1.68%
   * - narrow power ratio
     - 37.19%
     - 36.48%
   * - block power at TT, full-load window, sign-off (macros estimated)
     - 60.48 mW
     - 60.86 mW
   * - SLVT share of final cells
     - 12.38%
     - 9.23%

The own checks passed: ``slvt_share`` 9.23% of 71,755 cells, ``clock_gated_flops`` 99.57% of
12,434, ``utilization`` 54.25% of the frozen core, ``scan_chains`` 8 chains of 1,553 to 1,554
flops that all shift clean, ``reset_x_check``, ``clock_skew`` 43.6 ps, ``insertion_delay``
321.6 ps, ``reset_assertion``. Coverage is 100% of lines and 99.57% of branches, and
``runs/signoff.csv`` holds the recorded figures.

Checks added with this run
--------------------------

- The floorplan rules and the ``utilization`` check hold the outline to the frozen numbers. A
  DEF with a 189.54 um die fails ``frozen_die``, and a floorplan without its top row of rows
  fails ``utilization``.
- Three RTL assertions (commit f663442, review findings 21 to 23) check the ring read from the
  banks at E1 to the lanes' operands at E4, the recurrent path from the last CAND_W accumulate
  at R0 to the h8 load at R11, and that only a pass's last issue starts the requantizer. Each
  failed on a copy of the RTL with one more stage or with control mutant 104 or 106, and
  passes in this run's bench.

Not checked
-----------

- Control mutants 95, 104 and 106 still survive the sign-off mutation check, which simulates
  the RTL without its assertions. 104 and 106 fail the new assertions in every bench run that
  reaches them. 95 drops a term that ``busy`` already covers, since a frame ends only with the
  write queue empty, and no test derived from the specification sees it.
- This run's bench had no hidden read waiting for h8, so the recurrent path from R11 to the
  operand load at R14 was not exercised. The generated case ``resident``, committed after this
  run (commit 9b4d1e0), exercises it.
- The design's own assertions are off in the bench for the first two ``clk`` edges after the
  power-on reset.
- The hand-off views were not built in this run.
