First build at 833 ps
=====================

Release 1.3's RTL (commit 35cce67) with both modes' constraints at 833 ps, the period of the
1.2 GHz grade, built from synthesis to GDS with ``make final`` in a scratch clone, and then
signed off with ``signoff/coastline_npu_1200.toml`` pointed at that build. The only change
to the clone was the period in ``constraints/func.sdc`` and ``constraints/shift.sdc``, 941 to
833 in the clock and the three one-cycle bounds, which commit 7681027 then made on the
mainline. It is the 1.2 GHz plan's starting point (specification, section "1.2 GHz grade").

Synthesis for 833 ps
--------------------

Run 22's placement trial placed the netlist that synthesis wrote for 941 ps, with the clock
at 833 ps, and missed by 11.6 ps. Here synthesis itself maps for 833 ps::

  cells 61024, flops 12629, clock_gates 824, gated_flops 99.6%
  vt_L 21.9%, vt_R 62.8%, vt_SL 15.3%
  FLOORPLAN cells 10017.3 um2, macros 8426.9 um2, core 184.68 um square, utilization 54.08%

That is 2,883 cells more than release 1.3 and 0.72 points more utilization, within the band
of 53.0% to 54.5%.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Stage
     - Setup
     - Hold
     - Worst path or note
   * - Placement, ideal clocks
     - +15.2
     - not timed
     - recurrent ``update_r7`` to ``next_state_r8``
   * - Clock tree, before repair
     - -210.0
     - -68.1
     - skew 26.3 ps, latency 282.0 to 308.3 ps
   * - Clock tree, repaired
     - +17.2
     - +14.9
     - ``feat_valid`` to ``feat_ready``
   * - Global route, before repair
     - -81.7
     - -5.0
     - 20 nets over their slew limit
   * - Global route, repaired
     - +16.6
     - +11.1
     - recurrent ``next_state_r8``
   * - Detailed route
     - +18.2
     - +10.3
     - no router marker
   * - Final database
     - +18.2
     - +13.7
     - recurrent ``update_r7`` to ``next_state_r8``; skew 35.7 ps

Slacks in ps, setup at SS and hold at FF, from the flow's own timing. The placed classes::

  CLASS    15.2 ps    90 endpoints  u_recurrent_unit.update_r7 to next_state_r8
  CLASS    16.6 ps    26 endpoints  u_recurrent_unit.difference_r7 to next_state_r8
  CLASS    17.2 ps     8 endpoints  u_sequencer.m2_mask to queue_count_m1
  CLASS    17.5 ps    14 endpoints  g_lane.weight_e4 to sum_e5
  CLASS    17.6 ps   146 endpoints  g_lane.scale_e6 to partial_high_e7
  CLASS    19.1 ps    34 endpoints  u_recurrent_unit.g_function.u_sigmoid.offset_first to value

Unit gate enables
-----------------

Setup slack at SS at the ``ENA`` pin of each of the 19 unit gates, on the repaired clock-tree
database with propagated clocks and placement parasitics (a timing script run on
``build/cts``, not committed):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Gates
     - Slack
   * - weight store, pairs 3, 0, 1, 2
     - +80.2, +82.1, +84.5, +85.9, +92.5 ps
   * - decoder, recurrent, ring
     - +96.9, +97.2, +101.6 ps
   * - ports, register file, sequencer
     - +126.1, +130.9, +139.1 ps
   * - lanes 6, 4, 5, 7, 0, 2, 1, 3
     - +147.5 to +177.8 ps

Sign-off
--------

``signoff run signoff/coastline_npu_1200.toml`` on this build, without ``--record``::

  SIGNOFF FAIL coastline_npu_1200 (not signed off): 28 passed; failed: record
  slack | setup/func/SS | 0.017441 ns, res_ready to u_result_output.buffer_count[1]$_SDFF_PP0_/D
  slack | setup/func/TT | 0.12323 ns, wt_tvalid to u_weight_decoder.wt_tready$_SDFF_PP0_/D
  slack | hold/func/FF | 0.013848 ns, u_result_output.res_data[19] to u_feature_input.entry_data[24]/SI
  clocks | port_skew/func/SS/clk | 0.018117 ns (at most 0.04165)
  ir | drop/VDD | 0.81671 % (at most 2)
  power | total | 64.85 mW on the run test=workload, mode func, corner TT
  mutants | all | 29 of 30 caught; control | 18 of 20 caught

Every check passed but ``record``, which fails because ``runs/signoff.csv`` had no row for
the 1.2 GHz configuration yet. The goals passed with 3.988 and 3.936 weights per lane-cycle.
Standard-cell power in the full-load window is 21.79 mW by sign-off's table of instances,
167,733 pJ over the window of 7,699.5 ns, under the 174,000 pJ that release 2.0 sets.

The worst setup path at sign-off was the result port's ``res_ready`` to ``buffer_count``
(+17.4 ps), where the flow's final timing had the recurrent combine worst (+18.2 ps). The two
extract and time the layout apart, and these classes lie within a picosecond of each other.
The result port's class led to the result ready change of run 24 (review row J1).

Not checked
-----------

- The unit gate enables were read on the clock-tree database only.
- The build ran beside other runs on the same machine; the results do not depend on that,
  since every stage runs at eight threads.
