Power ideas for release 1.2
===========================

Each idea was built from synthesis in a clone of its own and measured with the project's power
script (``make power-ratios``) on the workload's three windows at TT. At placement the script
estimates parasitics and there is no clock tree. On a final database it reads the extracted
parasitics. The script reads about 0.26 mW more than sign-off on the same database (21.04
against 20.78 mW on release 1.0's, run 17), so its figures are compared only with each
other. The reason for each change is the line of run 18's power split that it answers.

Ideas
-----

1. Requantizer operand copy (commit 1a247d5). Run 18's split puts 2.08 mW of logic in front of
   ``partial_high_e7`` and ``partial_low_e7``. Those registers load once a pass, but their two
   multipliers read ``accumulator_e6``, which changes with every issue. A 24-bit copy of the
   sum that loads only with a pass's last issue now feeds them. An assertion holds the copy
   equal to the accumulator whenever the requantizer loads. It failed in all 12 bench runs on
   a copy loaded with a pass's first issue.

2. Pair copy with the first issue of a position only (commit 615fc1c). In run 17's full-load
   window the 512 ``pair_window_e3`` flops were clocked in 9,216 of 9,241 cycles and each bit
   toggled 2,252 times, so half of the loads rewrote the value already held. A ring read or a
   hidden-window load comes only with a position's first issue, and every issue of a position
   comes from one queue slot, so the later issues select the same half. An assertion holds
   that half equal to the copy in every later issue. It failed on a copy loaded with one bit
   changed.

3. Leaf clock gates of up to 16 registers (commit 596d684). Run 18's split puts 2.08 mW in
   2,040 leaf gates of five or six registers each, which synthesis had split by the gate's
   drive. Bounded at 16 registers a gate, synthesis makes 805 leaf gates (824 clock gates
   with the 19 unit gates, against 2,091).

4. Unit gates at their units (not carried). The 19 unit gates stand in two rows beside the
   clock pin, so 19 gated trunks run side by side from the southwest corner. The trial placed
   each unit gate at the middle of its gated net's sinks before the tree was built, and held
   it there.

Figures
-------

Standard-cell power from the power script, in mW.

.. list-table::
   :header-rows: 1

   * - build
     - stage
     - full load
     - narrow
     - idle
     - other figures
   * - run 18 (merged mainline)
     - placement
     - 20.52
     - 7.05
     - 0.19
     -
   * - 1
     - placement
     - 18.76
     - 6.63
     - 0.16
     - combinational 9.40 to 7.57 mW
   * - 1 and 2
     - placement
     - 17.97
     - 6.48
     - 0.18
     - clock group 5.77 to 5.31 mW
   * - 1 and 3
     - placement
     - 16.41
     - 5.44
     - 0.18
     - clock group 5.77 to 2.97 mW, combinational 7.57 to 7.95 mW
   * - 1
     - final
     - 19.63
     - 7.42
     - 0.39
     - insertion 319.0 ps, skew 41.5 ps
   * - 1 and 4
     - final
     - 19.29
     - 7.41
     - 0.49
     - insertion 333.2 ps, skew 36.4 ps; clock wire 34.8 mm at the tree stage, against 36.5
   * - 1, 2 and 3
     - final
     - 18.45
     - 6.95
     - 0.40
     - insertion 317.8 ps, skew 41.3 ps, setup +26.0 ps, hold +14.5 ps (flow)

Ideas 1, 2 and 3 were carried into the release build (run 20).

Idea 4 saved 0.34 mW at full load and nothing in the narrow window, where the root tree now
runs to the closed units' gates. It took 14 ps of the insertion delay's margin (333.2 against
319.0 ps, limit 350) and moved the unit gates away from their enable logic, which the
placement stage still holds in the control region at the corner. It was not carried, and its
clock tree script is not kept in the repository.

Idea 3 gave less on the final database than at placement. With 16 registers a gate the tree
builder puts buffers behind the larger gates (702 clock buffers against 527 with idea 1
alone), and repair upsized 340 of the 805 leaf gates to ``ICGx8DC``. Synthesis also built the
lanes' product sums differently: the logic in front of ``sum_e5`` grew from 1.99 to 2.29 mW
and that in front of ``operand_e4`` from 2.38 to 2.54 mW. The clock classes still fell by
1.34 mW (leaf gates 2.23 to 1.62, clock buffers 3.57 to 2.83).

Not checked
-----------

- The ideas were measured one build each, with no second seed.
- The lanes' product sums were not examined further; another synthesis setting could recover
  the 0.46 mW that they gained.
- Utilization after idea 3 is 53.52% of the frozen core, against the floor of 53.5%.
