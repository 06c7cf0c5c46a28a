Release 2.0
===========

Release 2.0 is the 1.2 GHz grade, closed at 833 ps at SS, 0.63 V, 100 C, in release 1.3's
slot: the same pins, die, macros, grid, layers, register map and port behaviour. Its layout
was built from synthesis in a fresh clone of commit 5b5a0c3 with ``make signoff
SIGNOFF_ARGS=--record``, which also ran the whole sign-off with
``signoff/coastline_npu_1200.toml``, the project's own checks and the power split. The clone
was then brought to commit b1a83f4, whose later commits change no stage's input, and ``make
power-ratios-narrow-late``, ``make handoff``, ``make floorplan-rules``, the path-class
reports and the pictures ran on the same database. The figures below come from these runs.
Once the documents were complete, the clone was brought to the release commit a020f24,
again with no stage built anew, for one more whole sign-off (last section).

Changes
-------

The plan is the specification's section "1.2 GHz grade", and runs 23 and 24 hold its
measurements. Four changes were made, each with its own commit:

- Constraints at 833 ps in both modes, so that synthesis maps for the shorter period
  (7681027). Run 23: -11.6 ps at placement for the 941 ps netlist (run 22's trial) became
  +15.2 ps, and sign-off at 833 ps passed every check with +17.4 ps, the record aside.
- The recurrent combine's -64 z term moved into the R7 difference (7d38f48). Run 24: the
  combine's class from +15.2 to +25.4 ps at placement, 2,007 fewer cells, no flop, no cycle.
- The feature and result ports form their next ready, count and free slots for both values
  of the late input (62e4bf7). Run 23's sign-off had the result port worst (+17.4 ps), and
  run 25's port classes are all above +39 ps.
- Cells without a group join the region that they stand in before each legalization of the
  placement stage (0547814, 9fd02a9). With the port change, the first legalization had left
  -434.7 ps that the second repair could not mend. Run 24 and this run read -101.1 ps
  there, and +18.3 ps after the second repair.

The carry-save R8 of run 24 was not carried (+10.5 ps, 136 flops). No change takes the
spare edge of the ring read (3 of 4) or of the recurrent path (14 of 15), and none adds a
cycle. The workload run takes 16,030 cycles at 0.833 ns on both RTLs, and the runs
``recurrent,resident``, ``backpressure`` and ``stopped,waiting`` and the test
``hidden_timing``, which the plan's reading compared, take the same cycles on both.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Stage
     - Run 23
     - Run 25
     - Run 25, note
   * - Placement, ideal clocks
     - +15.2
     - +18.3
     - tanh ``offset_first`` to ``value``
   * - Clock tree, before repair
     - -210.0
     - -93.8
     - skew 25.7 ps
   * - Clock tree, repaired
     - +17.2
     - +24.7
     - recurrent ``next_state_r8``
   * - Global route, repaired
     - +16.6
     - +20.5
     - before repair -0.6
   * - Detailed route
     - +18.2
     - +20.6
     - hold +8.8 ps, no router marker
   * - Final database
     - +18.2
     - +4.3
     - ``scan_in[0]`` to a ``cfg_clk`` scan input, after the shift hold repair
   * - Sign-off, setup at SS
     - +17.4
     - +10.8
     - the same path (``path delay`` group)
   * - Sign-off, worst class of ``clk``
     - +15.8
     - +33.4
     - recurrent ``difference_r7`` to ``next_state_r8``
   * - Sign-off, hold
     - +13.8
     - +8.5
     - the same ``scan_in[0]`` path in ``shift`` at FF

Slacks in ps. The last stage repairs shift-mode hold, whose misses after routing were
-64.9 ps at SS and -38.1 ps at FF, on ``scan_in[0]`` into the first flop of chain 0, which
is a ``cfg_clk`` flop. Four hold buffers went there. The same pin's setup in ``func`` runs
from ``scan_in`` (375 ps budget) across to ``cfg_clk`` under the crossing's bound of 833 ps,
so the buffers cost its setup and it became the worst path at +10.8 ps. Its hold in
``shift`` at FF is the worst hold at +8.5 ps. Both pass.

Path classes
------------

Worst setup classes of ``clk`` at SS on the final layouts, with sign-off's extracted
parasitics (``make path-classes`` with ``CLASS_SPEF`` set to sign-off's ``SS.spef``):

.. list-table::
   :header-rows: 1
   :widths: 46 12 10 16 16

   * - Class
     - Unit
     - Depth
     - Run 23
     - Run 25
   * - ``res_ready`` to ``buffer_count``
     - ports
     - 9
     - +15.8
     - above +42.7
   * - ``wt_tvalid`` to ``wt_tready``
     - ports
     - 6
     - +18.5
     - +39.8
   * - ``feat_valid`` to ``feat_ready``
     - ports
     - 14
     - +24.5
     - above +42.7
   * - ``update_r7`` to ``next_state_r8``
     - recurrent
     - 19, 18
     - +24.6
     - +34.0
   * - ``wt_tdata`` to ``beat_data``
     - ports
     - 7, 6
     - +27.6
     - +41.4
   * - sigmoid ``offset_first`` to ``value``
     - recurrent
     - 19, 17
     - +30.2
     - +42.6
   * - ``remaining_e2`` to ``pick_index_e3``
     - mask picker
     - 9, 12
     - +33.3
     - +36.1
   * - ``difference_r7`` to ``next_state_r8``
     - recurrent
     - 15, 17
     - +38.1
     - +33.4
   * - sigmoid ``span_first`` to ``value``
     - recurrent
     - 17
     - above +38.1
     - +33.8
   * - ``shift_e6`` to ``partial_low_e7``
     - lane
     - 20
     - above +38.1
     - +38.6

The port classes carry hold buffers (3 on ``wt_tvalid``, 6 on ``wt_tdata``). Run 25's ten
worst classes hold the recurrent unit's combine and sigmoid, the mask picker, the lanes'
requantizer and the weight port, all within 9.3 ps of each other.

Unit gate enables on the final database with the flow's extraction and propagated clocks
(the timing script of run 23): +81.1 ps (pair 2) to +169.1 ps (sequencer), against +80.2 to
+177.8 ps after the tree in run 23.

Sign-off
--------

::

  SIGNOFF PASS coastline_npu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  goals | standard_cell_energy_pj | 1.571e+05 (at most 1.74e+05)
  goals | full_load_window_ns | 7699.5 (at most 7710)
  goals | bench_weights_per_lane_cycle | 3.988 (at least 3.8)
  goals | bench_weights_per_lane_cycle_one_row | 3.936 (at least 3.8)
  slack | setup/func/SS | 0.010813 ns, scan_in[0] to u_register_port.u_reset_assert_synchronizer.stage1$_DFF_P_/SI
  slack | hold/shift/FF | 0.008522 ns, the same path
  clocks | port_skew/func/SS/clk | 0.014162 ns (at most 0.04165)
  clocks | slew/func/TT | 24.35 ps (at most 60)
  ir | drop/VDD | 0.71457 %, drop/VSS | 0.63371 % (at most 2)
  power | total | 63.47 mW on the run test=workload, mode func, corner TT
  mutants | all | 29 of 30 caught; control | 18 of 20 caught
  coverage | lines | 1179 of 1179; branches | 476 of 478

``record`` wrote 24 figures to ``runs/signoff.csv``. The surviving mutants are 25, 96 and
105, as in run 22.

Own checks
----------

::

  PASS slvt_share: 18.80% SLVT of 73156 cells, limit at most 28.0%
  PASS clock_gated_flops: 99.56% of 12629 flops behind a clock gate, limit at least 90.0%
  PASS utilization: 53.57% of the frozen core, limit 53.0% to 54.5%
  PASS scan_chains: 8 chains of 1578 to 1579 flops, 0 with a mismatch in the shift simulation
  PASS reset_x_check: 0 unknown outputs after reset in 2 four-state runs
  PASS clock_skew: 38.1 ps (281.2 to 319.3 ps over 12554 sinks), limit 80.0 ps
  PASS insertion_delay: 319.3 ps at u_weight_decoder.slot_last[0]$_SDFFE_PP0P_/CLK, limit 350.0 ps
  PASS idle_power_ratio: 2.44% of full-load standard-cell power, limit 15%
  PASS narrow_power_ratio: 37.90% of full-load standard-cell power, limit 40%
  PASS reset_assertion: 0 loads of the 2 reset synchronizers outside their assertion synchronizers
  floorplan rules: 0 failed (35 passed)

The SLVT share rose from 10.85% (run 22) to 18.80%: synthesis gave 12.8% for 833 ps, and
the stage repairs swapped more cells to SLVT.

Narrow ratio, both ways
-----------------------

The locked bench raises the narrow case's START with 4 of its 19 weight beats taken (review
row H9), so the narrow window opens 90 ns before the last weight beat at 0.833 ns. ``make
power-ratios-narrow-late`` ran the power script again with a copy of the bench patched by
``tests/power/narrow_start_after_weights.patch``, whose narrow case waits for the stream
drivers' restart before its preload wait, so that START follows the 19th beat. The full-load
and idle windows are the same in both runs.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Bench
     - Narrow window, ns
     - Narrow, mW
     - Ratio
   * - Locked, ``make power-ratios``
     - 11,783.2 to 12,855.3
     - 7.823
     - 37.90%
   * - Patched, ``make power-ratios-narrow-late``
     - 11,873.2 to 12,855.3
     - 8.166
     - 39.56%

Both pass the limit of 40%. The target is judged on the locked bench, which is the bench of
the project's check and of sign-off. The patched figure is the truer one for two lanes busy,
because the 90 ns that it leaves out ran at about 4.5 mW while the weights loaded, and it
leaves 0.44 points of margin. Run 23's layout gave 37.63% and 39.21% the same two ways.

Power and energy against release 1.3
------------------------------------

Standard-cell power at TT in the full-load window, by class, from sign-off's table of
instances (``make power-breakdown``), with the energy over each release's window (8,696.6 ns
for release 1.3 in run 22, 7,699.5 ns for release 2.0):

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 14 14 12 12

   * - Class
     - 1.3, mW
     - 2.0, mW
     - 1.3, pJ
     - 2.0, pJ
     - 2.0 narrow, mW
     - 2.0 idle, mW
   * - Clock buffers
     - 3.077
     - 3.335
     - 26,759
     - 25,678
     - 1.894
     - 0.198
   * - Unit gates
     - 0.043
     - 0.048
     - 374
     - 370
     - 0.025
     - 0.008
   * - Leaf gates
     - 1.670
     - 1.814
     - 14,523
     - 13,967
     - 0.753
     - 0.044
   * - Flops
     - 5.147
     - 5.738
     - 44,761
     - 44,180
     - 2.171
     - 0.039
   * - Logic
     - 8.361
     - 9.468
     - 72,712
     - 72,899
     - 2.979
     - 0.215
   * - Standard cells
     - 18.298
     - 20.404
     - 159,130
     - 157,100
     - 7.823
     - 0.503

The narrow and idle columns come from the power script's own simulation. By unit, with
every class of a unit summed and the clock cells under the unit gate that feeds them:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - 1.3, mW
     - 2.0, mW
     - 1.3, pJ
     - 2.0, pJ
   * - Lanes
     - 7.178
     - 8.078
     - 62,424
     - 62,196
   * - Sequencer
     - 1.910
     - 2.131
     - 16,610
     - 16,408
   * - Mask picker
     - 1.715
     - 1.982
     - 14,915
     - 15,260
   * - Clock, lane gates
     - 1.685
     - 1.828
     - 14,654
     - 14,075
   * - Clock, pair gates
     - 1.336
     - 1.461
     - 11,619
     - 11,249
   * - Window buffer
     - 1.107
     - 1.204
     - 9,627
     - 9,270
   * - Clock, sequencer gate
     - 0.822
     - 0.826
     - 7,149
     - 6,360
   * - Top-level registers
     - 0.726
     - 0.800
     - 6,314
     - 6,160
   * - Logic with no register in its fan-out
     - 0.611
     - 0.690
     - 5,314
     - 5,313
   * - Clock, ring gate
     - 0.440
     - 0.521
     - 3,826
     - 4,011
   * - Clock, root
     - 0.218
     - 0.244
     - 1,896
     - 1,879
   * - Every other unit and gate
     - 0.551
     - 0.638
     - 4,792
     - 4,912

Energy per frame is about the same, because the same switching happens in fewer
nanoseconds. It falls by 1.3% overall. Leakage at TT rose from 0.13 to 0.20 mW with the SLVT
share, which is 1,510 pJ of the window. The sequencer gate's tree draws the same power in a
shorter window (-11% energy), because it runs through the frame whatever the rate. The
ring's tree is the one unit whose energy grew (+4.8%).

Hand-off
--------

``make handoff`` wrote the views from the final database at 833 ps, each timing model in a
session of its own, and the check passed::

  PASS netlist ports against LEF pins (364 pins)
  PASS SS Liberty pins against LEF pins (364 pins)
  PASS FF Liberty pins against LEF pins (364 pins)
  PASS supply pin VDD on ['M9']
  PASS 73164 netlist instances, 73164 cells in the layout besides taps and fillers
  PASS LEF size 189.0 x 189.0 um, die 189.0 x 189.0 um
  PASS mean cell delay of the model 274.92 ps at FF, 518.75 ps at SS
  HANDOFF CHECK PASS

The models' sessions read +20.5 ps setup at SS and +14.6 ps hold at FF.

Review
------

The plan was read before the RTL changed (review section "1.2 GHz grade", rows J1 to J5).
The reading found no fault in the recurrent change over every reachable input (1.21 x 10^9
cases) nor in the feature ready over all 131,072 cases of its inputs, and confirmed that no
change adds a cycle. It found that the result and weight ports were missing from the plan
(J1), that port classes can't be judged at placement (J2), that run 23 had no sign-off and
no record (J3), figures still at 941 ps in the documents (J4) and a wrong reason against
useful skew (J5). J1 led to the result ready change, J2 to judging the port changes after
the tree.

Release 1.3
-----------

A fresh clone of 63dbee0 gave ``LOCK PASS``, and ``make final`` rebuilt release 1.3's
layout: the final DEF is byte for byte run 22's, and the GDS holds the same layout (a
comparison of the two in KLayout), with only the file's date different.

Not checked
-----------

- The weight port's hold buffers were left to the stage repairs. Its class has +39.8 ps.
- The DRC deck ran on 73 of the die's 361 windows, as in every run.
- Every figure that includes the SRAM macros rests on their typical-only model and is an
  estimate.
- The recurrent change's equivalence to release 1.3's RTL was shown by enumeration of the
  reachable inputs and by the bench, not by a formal proof.
- No power figure at SS or FF, and no dynamic drop.

Sign-off at the release commit
------------------------------

At a020f24 the eight stages' input hashes were those of the first sign-off, so no stage ran,
and ``make signoff SIGNOFF_ARGS=--record`` took 95 minutes::

  SIGNOFF PASS coastline_npu_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... setup_slack_ns=0.010813 hold_slack_ns=0.008522 ... standard_cell_energy_pj=1.571e+05 full_load_window_ns=7699.5
  PASS narrow_power_ratio: 37.90% of full-load standard-cell power, limit 40%
  PASS narrow_power_ratio: 39.56% of full-load standard-cell power, limit 40%   (narrow-late)

It wrote the same 24 figures to ``runs/signoff.csv``, and every own check gave the figures
above.
