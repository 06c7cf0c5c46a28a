Runs
====

Runs of the layout flow from the placed database on, at 8 threads. Setup is at SS and hold at
FF, in ps, from the flow's own timing on the database named in each record. Area is the
design area with the eight macros (8,640 um2 of it). Overflow is global routing's, over the
capacity left after a quarter of each layer is held back for detailed routing. DRC counts the
router's markers.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2
   * - placement, for reference
     - placement
     - -9
     - -84
     - not timed
     - 
     - 
     - 19,092
   * - `01 <01_first_tree.rst>`__ first tree
     - clock tree, trial
     - -117.5
     - -12,944
     - -327.2
     - 
     - 
     - not kept
   * - `02 <02_fenced_leaf_gates.rst>`__ fenced leaf gates
     - clock tree, trial
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - `03 <03_leaf_gates_at_registers.rst>`__ leaf gates at registers
     - clock tree, trial
     - not timed
     - 
     - 
     - 
     - 
     - 
   * - `04 <04_macro_clock_pins.rst>`__ macro pins after the tree
     - clock tree, stopped in repair
     - -901.4
     - 
     - -63.9
     - 
     - 
     - 
   * - `05 <05_scan_enable_paths.rst>`__ scan enable paths
     - clock tree with repair
     - +15.2
     - 0
     - +15.0
     - 
     - 
     - 19,489
   * - `06 <06_first_route.rst>`__ first route
     - routed, GDS
     - +21.8
     - 0
     - +2.5
     - 2,375
     - 2
     - 19,527
   * - `07 <07_shift_hold_and_port_buffers.rst>`__ shift hold, port buffers
     - sign-off of run 06
     - +31.1
     - 0
     - -0.05, shift -123
     - 
     - 2
     - 19,527
   * - `08 <08_final.rst>`__ final, new RTL
     - ECO, GDS
     - +16.1
     - 0
     - +14.4
     - 2,409
     - 2
     - 19,837
   * - `08 <08_final.rst>`__ sign-off of run 08
     - sign-off
     - +15.4
     - 0
     - +14.1
     - 
     - 2
     - 19,837
   * - `09 <09_narrow_power.rst>`__ narrow power, RTL of 7440cd3
     - placement and final
     - -61.9 placed, +9.3 final
     - -1,534 placed, 0 final
     - +14.9
     - 
     - 
     - not measured
   * - `10 <10_rebuild_at_head.rst>`__ rebuild after the placement change
     - ECO, GDS, sign-off of timing
     - +32.5
     - 0
     - +14.9
     - 2,335
     - 2
     - 19,712
   * - `11 <11_release_signoff.rst>`__ whole sign-off from a clean checkout
     - whole sign-off
     - +14.9 (sign-off +18.0)
     - 0
     - +14.95 (sign-off +14.3)
     - 2,366
     - 0
     - 19,721
   * - `12 <12_strap_pitch.rst>`__ strap pitch 5.4 um, whole sign-off of 41172d6
     - whole sign-off
     - +22.6 (sign-off +29.0)
     - 0
     - +15.9 (sign-off +15.3)
     - 
     - 0
     - 19,712
   * - `13 <13_pair_gates_signoff.rst>`__ pair gates, whole sign-off of 509690a
     - whole sign-off, SIGNOFF PASS
     - +22.0 (sign-off +23.4)
     - 0
     - +15.0 (sign-off +14.2)
     - 
     - 0
     - 19,614
   * - `14 <14_frozen_outline_signoff.rst>`__ frozen outline, whole sign-off of 5cf2861
     - whole sign-off, SIGNOFF PASS
     - +27.2 (sign-off +36.0)
     - 0
     - +13.9 (sign-off +13.4)
     - 
     - 0
     - 19,688
   * - `15 <15_release.rst>`__ release 1.0, commit d320a53
     - release sign-off, SIGNOFF PASS; hand-off views
     - +27.2 (sign-off +36.0)
     - 0
     - +13.9 (sign-off +13.4)
     - 
     - 0
     - 19,688
   * - `16 <16_change_irq_enable.rst>`__ release 1.1 change, first whole sign-off
     - change of the release layout, SIGNOFF FAIL (parasitics, electrical, power, ir, record)
     - +27.2 (sign-off +36.0)
     - 0
     - +13.9 (sign-off +13.4)
     - 
     - 0
     - 19,695
   * - `17 <17_release_1_1.rst>`__ release 1.0 again and release 1.1, clean checkout
     - both sign-offs, SIGNOFF PASS; hand-off views of release 1.1
     - +27.2 (sign-off +36.0) for both
     - 0
     - +13.9 (sign-off +13.4) for both
     - 
     - 0
     - 19,688 and 19,695
   * - `18 <18_release_1_2_baseline.rst>`__ release 1.2 baseline, merged mainline, commit 0e2f9db
     - whole sign-off, SIGNOFF FAIL (goals: power; record)
     - +15.9 (sign-off +18.8)
     - 0
     - +14.8 (sign-off +14.3)
     - 
     - 0
     - 19,716
   * - `19 <19_power_ideas.rst>`__ power ideas, one clone each
     - placement, and final for three builds
     - +26.0 for the three carried ideas
     - 0
     - +14.5
     - 
     - 0
     - 19,754
   * - `20 <20_release_1_2.rst>`__ release 1.2, commit 596d684
     - whole sign-off, SIGNOFF PASS with the power goal; hand-off views
     - +26.0 (sign-off +37.9)
     - 0
     - +14.5 (sign-off +13.7)
     - 
     - 0
     - 19,754
   * - `21 <21_bench_both_periods.rst>`__ bench at both periods and the spare-row fix, commit f89d846
     - whole sign-off, SIGNOFF PASS with the power goal, recorded
     - +16.8 (sign-off +26.2)
     - 0
     - +13.5 (sign-off +12.5)
     - 
     - 0
     - 19,683
   * - `22 <22_release_1_3.rst>`__ release 1.3, position queue change, built at 8b568b6, signed off at c4bf0aa
     - whole sign-off, SIGNOFF PASS with the power and one-row goals, recorded; hand-off views
     - +24.7 (sign-off +32.0)
     - 0
     - +14.9 (sign-off +14.0)
     - 
     - 0
     - 19,686
   * - `22 <22_release_1_3.rst>`__ placement trial at 833 ps
     - placement, not routed
     - -11.6
     - -82
     - not timed
     - 
     - 
     - not recorded
   * - `23 <23_first_build_833.rst>`__ release 1.3's RTL at 833 ps, scratch clone
     - whole sign-off, every check but record passed
     - +18.2 (sign-off +17.4)
     - 0
     - +13.7 (sign-off +13.8)
     - 
     - 0
     - 19,999
   * - `24 <24_grade_1200_trials.rst>`__ A, carry-save R8
     - placement
     - +10.5
     - 0
     - not timed
     - 
     - 
     - 19,275
   * - `24 <24_grade_1200_trials.rst>`__ B, product alone in R8, feature ready
     - clock tree
     - +17.0
     - 0
     - not timed at placement
     - 
     - 
     - 18,956 placed
   * - `24 <24_grade_1200_trials.rst>`__ C, B with the result ready
     - clock tree
     - +11.8 (placement -129.1)
     - 0 (placement -21,550)
     - not timed at placement
     - 
     - 
     - 18,894 placed
   * - `25 <25_release_2_0.rst>`__ release 2.0, built and signed off at 5b5a0c3
     - whole sign-off, SIGNOFF PASS at 833 ps with every goal, recorded; hand-off views
     - +4.3 (sign-off +10.8)
     - 0
     - +8.4 (sign-off +8.5)
     - 
     - 0
     - 19,794
   * - `26 <26_compact_trials.rst>`__ compact outline, trials A to A8
     - global route of the placement; A4, A5 and A7 to the final database
     - A7: +10.0 placed, +0.3 on global routes, +14.2 final
     - 0
     - A7: +14.1 final
     - A7: 0 at placement, 1 in the route stage
     - 0
     - A7: 19,471
   * - `27 <27_release_3_0.rst>`__ release 3.0, built at e285960, not signed off
     - whole sign-off, SIGNOFF PASS at 941 ps with every goal, recorded; hand-off views; narrow
       ratio 41.58% over its 40%
     - +14.2 (sign-off +22.0)
     - 0
     - +14.1 (sign-off +13.3)
     - 1
     - 0
     - 19,471
   * - `28 <28_release_3_1.rst>`__ release 3.1, built at 8373bae, not signed off
     - whole sign-off, SIGNOFF PASS at 941 ps with every goal, recorded; hand-off views; narrow
       ratio 41.34% over its 40%
     - +15.5 (sign-off +23.4)
     - 0
     - +14.6 (sign-off +14.25)
     - 1
     - 0
     - 19,498

Placed timing
-------------

Worst setup slack and TNS at SS of the placed database, in ps, with the worst path classes.
Placement times the functional mode with ``scan_en`` held low. Until commit e096bb0, make
passed the later stages' ``SCAN_EN_FREE`` on to synthesis and placement whenever they were
built for ``make final`` or ``make signoff``, so the placement of every whole sign-off run
repaired and reported ``scan_en`` paths with a 375 ps input delay. Rows 11 to 13 were rebuilt
for this table at eight threads from their own commits as their runs built them, which gave
the same cell counts (61,696, 59,576 and 59,244) and, for run 11, the same placed figures as
its record. Each was then timed once more with ``scan_en`` held low, as sign-off's functional
mode holds it. The earlier runs' databases are gone, and their rows give what their records
hold.

.. list-table::
   :header-rows: 1

   * - run
     - as the flow reported it
     - with scan_en held low
     - worst path classes, with scan_en held low
   * - placement, for reference
     - -9 / -84
     - same
     - not recorded
   * - 01 to 08, 10
     - not recorded
     - not recorded
     - not recorded
   * - `09 <09_narrow_power.rst>`__
     - -61.9 / -1,534
     - not recorded
     - picks into lane 5's operand select (-62), the picker's prefix logic (-40)
   * - `11 <11_release_signoff.rst>`__, commit e93a7e7
     - -524.4 / -40,679, on ``scan_en`` into the lanes' ``scale_e6``, ``scale_e5`` and
       ``shift_e6`` scan enables
     - -84.6 / -2,766
     - ``operand_e4`` to ``sum_e5`` (-84.6), ``weight_e4`` to ``sum_e5`` (-71.1),
       ``accumulator_e6`` to ``partial_low_e7`` (-61.2), ``scale_e6`` to ``partial_low_e7``
       (-47.9)
   * - `12 <12_strap_pitch.rst>`__, commit 41172d6
     - -419.7 / -95,187, on ``scan_en`` into the lanes' ``sum_e5`` and ``partial_low_e7``
       scan enables
     - -115.0 / -4,693
     - ``scale_e6`` to ``partial_low_e7`` (-115.0), ``shift_e6`` to ``partial_low_e7``
       (-72.4), ``operand_e4`` to ``sum_e5`` (-72.1), recurrent ``update_r7`` to
       ``next_state_r8`` (-65.0)
   * - `13 <13_pair_gates_signoff.rst>`__, commit 509690a
     - -338.6 / -79,356, on ``scan_en`` into a leaf clock gate and the recurrent unit's
       ``state`` and ``state_copy`` scan enables
     - -119.4 / -1,058
     - decoder ``write_half`` to the value buffer's ``ce_in`` (-119.4), ``weight_e4`` to
       ``sum_e5`` (-92.2), ``shift_e6`` to ``partial_low_e7`` (-32.4)
   * - `14 <14_frozen_outline_signoff.rst>`__, commit 5cf2861
     - +42.5 / 0
     - same
     - recurrent ``difference_r7`` to ``next_state_r8`` (+42.5), ``scale_e6`` to
       ``partial_low_e7`` (+46.6), ``accumulator_e6`` to ``partial_low_e7`` (+47.7)
   * - `15 <15_release.rst>`__, commit d320a53
     - +42.5 / 0
     - same
     - as run 14, printed by the placement stage
   * - `18 <18_release_1_2_baseline.rst>`__, commit 0e2f9db
     - +54.3 / 0
     - same
     - sigmoid ``offset_first`` to ``value`` (+54.3), ``operand_e4`` to ``sum_e5`` (+55.4),
       ``scale_e6`` to ``partial_low_e7`` (+55.4)
   * - `20 <20_release_1_2.rst>`__, commit 596d684
     - +38.5 / 0
     - same
     - recurrent ``update_r7`` to ``next_state_r8`` (+38.5), ``scale_e6`` to
       ``partial_low_e7`` (+40.6), ``pass_sum_e6`` to ``partial_low_e7`` (+44.0)
   * - `22 <22_release_1_3.rst>`__, commit 8b568b6
     - +26.8 / 0
     - same
     - lane ``operand_e4`` to ``sum_e5`` (+26.8), ``scale_e6`` to ``partial_high_e7``
       (+28.5), recurrent ``difference_r7`` to ``next_state_r8`` (+34.0)
   * - `23 <23_first_build_833.rst>`__, at 833 ps
     - +15.2 / 0
     - same
     - recurrent ``update_r7`` to ``next_state_r8`` (+15.2), ``difference_r7`` to
       ``next_state_r8`` (+16.6), sequencer ``m2_mask`` to ``queue_count_m1`` (+17.2)
   * - `25 <25_release_2_0.rst>`__, commit 5b5a0c3, at 833 ps
     - +18.3 / 0
     - same
     - tanh ``offset_first`` to ``value`` (+18.3), lane ``operand_e4`` to ``sum_e5`` (+18.8),
       recurrent ``update_r7`` to ``next_state_r8`` (+20.5)
   * - `27 <27_release_3_0.rst>`__, commit e285960, compact outline
     - +10.0 / 0
     - same
     - recurrent ``update_r7`` to ``next_state_r8`` (+10.0), lane ``weight_e4`` to ``sum_e5``
       (+10.0), ``pass_sum_e6`` to ``partial_low_e7`` (+11.1)
   * - `28 <28_release_3_1.rst>`__, commit 8373bae, compact outline
     - +11.9 / 0
     - same
     - lane ``pass_sum_e6`` to ``partial_low_e7`` (+11.9), ``operand_e4`` to ``sum_e5``
       (+12.2), sigmoid ``offset_first`` to ``value`` (+14.3)
