Release 3.0
===========

Release 3.0 is the compact derivative: the standard grade at 941 ps at SS, 0.63 V, 100 C,
with release 2.0's RTL, register map, port behaviour, pins and pin order, in a 165.24 um
square die at 70% starting utilization, with 73 groups of spare cells. Its layout was built
from synthesis in a fresh clone of commit e285960 with ``make signoff SIGNOFF_ARGS=--record``,
which also ran the whole sign-off with ``signoff/coastline_npu_compact.toml``, the project's
own checks, the narrow ratio with the narrow case started after its weights and the power
split. ``make handoff``, ``make floorplan-rules``, the path-class report and the pictures ran
on the same database. The figures below come from these runs. An earlier clean clone of
commit 2a7574c, whose layout stages are the same, built a final DEF with the same SHA-256
sum. Brought to commit ea047dd with no stage built anew, it passed every sign-off check but
``record``, which had no row yet, with the same figures. Once the records were written, a third clean clone, of
commit ba8e03b, whose later commits change only documents, built the release again from
synthesis with ``make signoff SIGNOFF_ARGS=--record``: the same final DEF (SHA-256 sum
a5bafe8fbd2bdb7adb5dd8730b0973635d8fd322b17ae79600102d743efa0929), SIGNOFF PASS with 28 checks, the same 24 recorded figures (no change to
``runs/signoff.csv``), the same own checks with the same narrow miss, and ``make handoff``
and ``make floorplan-rules`` passing.

The arrangement is trial A7 of run 26: the value pair, the ring block and the mask pair
along the north edge, no unit regions but the control corner and the two stream ports, and
the cells capped at 50% of the ring channel and 60% of the band under the ring block in
global placement. The specification's section "Compact outline" holds the plan, and the
review table's section of the same name its findings (K1 to K8).

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Placement, ideal clocks
     - +10.0
     - not timed
     - recurrent ``update_r7`` to ``next_state_r8``
   * - Global route of the placement (``make congestion``)
     - +0.3
     - not timed
     - no edge over the reserved capacity, 538 mm
   * - Clock tree, before repair
     - -37.1
     - -65.6
     - latency 284.7 to 314.4 ps, skew 29.7 ps
   * - Clock tree, repaired
     - +32.7
     - +14.2
     - 
   * - Global route
     - +28.1
     - +4.8
     - one M4 edge one track over the reserve, 562 mm; tightest area 86% of what detailed
       routing can fill
   * - Global route, repaired
     - +13.8
     - +12.4
     - 
   * - Detailed route
     - +14.2
     - +6.1
     - no router marker
   * - Final database
     - +14.2
     - +14.1
     - after the shift hold repair; insertion 271.1 to 305.5 ps
   * - Sign-off, setup at SS, hold at FF
     - +22.0
     - +13.3
     - recurrent ``update_r7`` to ``next_state_r8``; hold ``wt_tdata[111]`` in shift

The design area is 19,471 um2, 75% of the core after the tree and the repairs. Synthesis gave
58,298 cells, and the layout holds 69,964 cells besides taps, fillers and the spare cells.

Path classes
------------

The worst setup classes of ``clk`` at SS on the final database with its extracted
parasitics (``make path-classes``), 26,785 endpoints in 2,171 classes::

  CLASS  14.2 ps   86 endpoints  depth 21  u_recurrent_unit.update_r7 to next_state_r8
  CLASS  18.9 ps   50 endpoints  depth 19  u_recurrent_unit.difference_r7 to next_state_r8
  CLASS  29.6 ps   85 endpoints  depth 16  lane pass_sum_e6 to partial_low_e7
  CLASS  30.5 ps  194 endpoints  depth 20  lane scale_e6 to partial_high_e7
  CLASS  31.3 ps   99 endpoints  depth 23  sigmoid offset_first to value
  CLASS  31.5 ps  118 endpoints  depth 19  lane weight_e4 to sum_e5
  CLASS  32.0 ps   93 endpoints  depth 15  lane pass_sum_e6 to partial_high_e7
  CLASS  36.3 ps  122 endpoints  depth 21  lane scale_e6 to partial_low_e7
  CLASS  39.0 ps   94 endpoints  depth 25  tanh span_first to value
  CLASS  39.5 ps   50 endpoints  depth 21  tanh offset_first to value

The recurrent unit's R7 to R8 step is the worst, as in release 1.3 at 941 ps, and the lanes'
requantizer follows. No class of a port is among the ten.

Unit gate enables
-----------------

Setup slack at SS at the ``ENA`` pin of each of the 19 unit gates, on the final database with
its extracted parasitics and propagated clocks (a timing script run on ``build/final``, not
committed):

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Gates
     - Slack
   * - pairs 2, 3, 1, 0
     - +146.3, +162.9, +170.7, +179.5 ps
   * - lane 6, recurrent, decoder, weight store
     - +164.1, +168.8, +176.5, +192.5 ps
   * - sequencer, ring, ports
     - +201.8, +209.0, +213.3 ps
   * - lanes 0, 5, 2, 4, 7, 3, 1
     - +210.5 to +245.8 ps
   * - register file
     - +282.8 ps

The gate of pair 3 is fed from ``u_sequencer.issue_e2``, about 128 um away, with +162.9 ps,
and the worst, the gate of pair 2, from the reset stretcher with +146.3 ps. Release 2.0's
worst was +81.1 ps at 833 ps (run 25).

Sign-off
--------

::

  SIGNOFF PASS coastline_npu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  goals | standard_cell_energy_pj | 1.3066e+05 (at most 1.6e+05)
  goals | full_load_window_ns | 8696.6 (at most 8700)
  goals | bench_weights_per_lane_cycle | 3.989 (at least 3.8)
  goals | bench_weights_per_lane_cycle_one_row | 3.938 (at least 3.8)
  goals | die_area_um2 | 27304 (at least 26700, at most 27700)
  slack | setup/func/SS | 0.022043 ns, u_recurrent_unit.update_r7[5][3] to u_recurrent_unit.next_state_r8[5][12]
  slack | hold/shift/FF | 0.013317 ns, wt_tdata[111] to u_weight_decoder.beat_data[111]
  clocks | port_skew/func/SS/clk | 0.015781 ns (at most 0.04705)
  clocks | slew/func/TT | 24.036 ps (at most 60)
  ir | drop/VDD | 0.84971 %, drop/VSS | 0.75786 % (at most 2)
  power | total | 55.06 mW on the run test=workload, mode func, corner TT
  mutants | all | 29 of 30 caught; control | 18 of 20 caught
  coverage | lines | 1179 of 1179; branches | 476 of 478
  drc | the deck ran on 58 of the die's 289 windows; 0 markers beyond the 13 rules that stock blocks break

``record`` wrote 24 figures to ``runs/signoff.csv`` under ``coastline_npu_compact``. The lock
check passed on all three limits files and the bench. The surviving mutants are the same
three as in runs 22 and 25, numbered 26, 97 and 106 in this run's draw (an odd lane's term of
the pair-clock request, the ring share's queue term, and lane 2's ``last_e4``).

Own checks
----------

::

  PASS slvt_share: 1241 spare cells left out of both counts, 1241 of them RVT
  PASS slvt_share: 7.79% SLVT of 69964 cells, limit at most 28.0%
  PASS clock_gated_flops: 146 of 146 spare flops behind a clock gate, left out of the ratio
  PASS clock_gated_flops: 99.56% of 12629 flops behind a clock gate, limit at least 90.0%
  SPARE utilization: 1241 spare cells, 141.6 um2, 1.45% of the synthesized cells, outside the figure
  PASS utilization: rows span 160.920 x 160.920 um, limit the compact outline's frozen core, 160.92 um square
  PASS utilization: 70.20% of the frozen core, limit 69.0% to 71.0% in the compact outline
  SPARE scan_chains: spare flops 146, on a chain 0
  PASS scan_chains: 8 chains of 1578 to 1579 flops, 0 with a mismatch in the shift simulation
  PASS reset_x_check: 0 unknown outputs after reset in 2 four-state runs, 0 runs failed
  PASS clock_skew: 34.4 ps (271.1 to 305.5 ps over 12700 sinks), limit 80.0 ps
  PASS insertion_delay: 305.5 ps at u_ring_controller.clear_row[7]/CLK, limit 350.0 ps
  PASS idle_power_ratio: 2.33% of full-load standard-cell power, limit 15%
  FAIL narrow_power_ratio: 41.58% of full-load standard-cell power, limit 40%
  PASS reset_assertion: 0 loads of the 2 reset synchronizers outside their assertion synchronizers
  narrow case started after its last weight beat (make power-ratios-narrow-late):
  FAIL narrow_power_ratio: 43.18% of full-load standard-cell power, limit 40%
  make floorplan-rules: floorplan rules: 0 failed (54 items)

Every own check passed but the narrow ratio, measured both ways (section Narrow ratio).

Power and energy against release 1.3
------------------------------------

Standard-cell power at TT in the full-load window, by class, from sign-off's table of
instances (``make power-breakdown``), with the energy over the window of 8,696.6 ns, which is
the same in both releases. Release 1.3's figures are those of run 22 as run 25 gives them. The
narrow and idle columns come from the power script's own simulation of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 14 14 12 12

   * - Class
     - 1.3, mW
     - 3.0, mW
     - 1.3, pJ
     - 3.0, pJ
     - 3.0 narrow, mW
     - 3.0 idle, mW
   * - Clock buffers
     - 3.077
     - 2.991
     - 26,759
     - 26,011
     - 1.849
     - 0.181
   * - Unit gates
     - 0.043
     - 0.040
     - 374
     - 348
     - 0.022
     - 0.007
   * - Leaf gates
     - 1.670
     - 1.481
     - 14,523
     - 12,880
     - 0.600
     - 0.042
   * - Flops
     - 5.147
     - 4.980
     - 44,761
     - 43,309
     - 1.872
     - 0.032
   * - Logic
     - 8.361
     - 5.532
     - 72,712
     - 48,109
     - 1.953
     - 0.091
   * - Standard cells
     - 18.298
     - 15.024
     - 159,130
     - 130,657
     - 6.297
     - 0.353

By unit, with every class of a unit summed and the clock cells under the unit gate that feeds
them:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - 1.3, mW
     - 3.0, mW
     - 1.3, pJ
     - 3.0, pJ
   * - Lanes
     - 7.178
     - 5.055
     - 62,424
     - 43,961
   * - Sequencer
     - 1.910
     - 1.399
     - 16,610
     - 12,166
   * - Mask picker
     - 1.715
     - 1.648
     - 14,915
     - 14,332
   * - Clock, lane gates
     - 1.685
     - 1.446
     - 14,654
     - 12,575
   * - Clock, pair gates
     - 1.336
     - 1.158
     - 11,619
     - 10,071
   * - Window buffer
     - 1.107
     - 0.904
     - 9,627
     - 7,862
   * - Clock, sequencer gate
     - 0.822
     - 0.921
     - 7,149
     - 8,010
   * - Top-level registers
     - 0.726
     - 0.677
     - 6,314
     - 5,888
   * - Logic with no register in its fan-out
     - 0.611
     - 0.547
     - 5,314
     - 4,757
   * - Clock, ring gate
     - 0.440
     - 0.452
     - 3,826
     - 3,931
   * - Clock, root
     - 0.218
     - 0.218
     - 1,896
     - 1,896
   * - Every other unit and gate
     - 0.551
     - 0.560
     - 4,792
     - 4,870
   * - Spare cells
     - none
     - 0.039
     - none
     - 339

The standard cells draw 3.27 mW less, 18%, and 28,470 pJ less per window. Logic gives 2.83 mW
of it and the lanes 2.12 mW: with no unit regions the wire fell from 833 to 429 mm, and the
lanes' data paths carry most of the switching. The clock cells draw 0.28 mW less. The
sequencer gate's tree grew most (+0.10 mW): the sequencer is no longer held in a
region beside the clock pin but spreads over the middle of the south band, and its gated tree
holds 152 buffers. Sign-off's table gives internal, switching and leakage power, not the wire
and pin parts of the switching: 8.374, 6.540 and 0.110 mW for the standard cells. Release 1.3's
split was not recorded. The 146 spare flops draw 0.039 mW as clock sinks, and the other spare
cells only leakage.

Narrow ratio
------------

The power script measured 41.58% of full load with two of eight lanes busy (6.30 of
15.15 mW), and 43.18% (6.54 mW) with the narrow case started after its last weight beat,
against 40%. Release 1.3 read 37.20% (6.89 of 18.52 mW). Full load fell by 3.37 mW, most of it
in the lanes' logic and wires, which run at a quarter of their full-load power in the narrow
window. The narrow window fell by 0.59 mW only, because most of it is drawn by what runs
through the whole frame: the sequencer with its gated tree (1.69 mW), the window buffer and
ring tree (0.92 mW), the mask picker (0.49 mW), the root, store and port trees (0.48 mW). The
clock cells alone are 2.47 mW of the 6.30. For the first figure to reach 40%, a cut that
falls on both windows must take 0.40 mW from the narrow window, or a cut of the clock cells
in the proportion of the two windows must take 37% of them.

Three attempts on the clock tree, each judged on one change from this run's clock-tree
database:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Attempt and reason
     - Result
     - Judged by
   * - Skew target of the tree builder 70 ps instead of 50 ps: its log said that the 50
       ps limit was taken up by the reserve and that about 63 ps leaves room, so balancing
       might need fewer buffers
     - the same tree, 785 buffers, latency 284.7 to 314.4 ps
     - the tree stage's log
   * - Sink clusters of up to 32 instead of 16: 606 leaf buffers drive the clusters, and their
       internal power is 0.53 mW of the narrow window
     - 745 buffers; clock power at the tree 7.31 against 7.38 mW (SS, no activity file),
       -1%
     - ``report_power`` on the tree stage's database
   * - Double spacing on every clock net (``create_ndr``, ``assign_ndr -all_clocks``): the
       clock nets switch every cycle, so their coupling costs most
     - 41.52% (clock cells 2.46 against 2.47 mW narrow); global route with 22 edges over the
       reserve against 1
     - whole flow and ``make power-ratios``

None comes near the 0.4 mW. The item stands in ``signoff/pending`` with its figure. What
limits it is the RTL's gating of the units that run through the frame, which release 3.0
keeps unchanged, against a full load that the shorter wires made cheaper.

Static drop
-----------

Sign-off's static analysis, with the macros at their fixed power and an ideal supply on every
M9 strap: 0.85% on VDD (5.95 mV, at a leaf clock buffer at (76.3, 120.2) um in the ring
channel) and 0.76% on VSS (5.3 mV at (89.4, 162.0) um, at the top of the ring channel),
against 0.48% and 0.54% in release 1.3 and the plan's estimate of about 0.8%. The drop rises
with the current density of the smaller core, and its worst points lie in the ring channel,
the narrowest stretch of rows between macros.

Spare cells
-----------

The floorplan placed 73 groups, 1,241 cells and 141.6 um2 (1.45% of the synthesized cells).
Sign-off passed with them (``structure``, ``constrained``, ``slack`` and ``equiv``): the 146
spare flops are sinks of their nearest leaf gates, with the latest two at 303.8 ps. The
project's checks counted them as the specification says: out of the SLVT share (1,241, all
RVT), out of the gated ratio (146 of 146 behind a gate), out of the utilization figure, off
the chains (146 spare flops, none on a chain), and in every power figure. The floorplan
rules passed the spare rules (FIRM, ties, open outputs, clocks, area, list).

The checks were first run on the placed layout of trial A5, and each new or changed rule was
seen to fail on a scratch copy with one fault, for example:

::

  FAIL pin_order_wt: 131 pins, position 0 holds 'wt_tvalid', listed 'wt_tready'
  FAIL spare_ties: 2 faults {spare_0_inv0/A on spare_1_tie} {spare_0_inv0 on spare_1_tie}
  FAIL spare_flop_clocks: 146 spare flops, 1 not behind a clockgate cell {spare_0_flop0 from spare_0_tie_low}
  FAIL spare_area: 44.6 um2, 0.46% of the synthesized cells (9751.8 um2), 1 to 2
  FAIL utilization: 70.20% of the frozen core, limit 70.5% to 71.0% in the utilization outline
  FAIL clock_gated_flops: 145 of 146 spare flops behind a clock gate, left out of the ratio, limit every spare flop
  FAIL slvt_share: 28.10% SLVT of 60545 cells, limit at most 28.0%
  FAIL scan_chains: 1 spare flops on a chain, such as spare_73_flop0, limit 8 chains of equal length within one flop, every bit shifted through

The SLVT case made 13,372 LVT cells SLVT; counting the spare cells would have given 27.5%, a
pass. The scan-chain simulation did not compile at first on the compact netlist, because the
gate-level models had no ``DFFHQNx1``; a model was added.

Hand-off
--------

364 pins and 71,213 instances, the 1,241 spare cells among them, each listed where the layout has it. The timing models' sessions read +14.2 ps setup at SS and +8.9 ps hold at FF. The hand-off constraints carry ``clk`` at 941 ps

Release 2.0
-----------

A fresh clone of a020f24 rebuilt release 2.0 with ``make final``. On the machine of run 25,
its final DEF was byte for byte run 25's. On the present machine run 25's database no longer
exists, and the rebuild gave the same final timing as run 25's record (+4.34 ps setup and
+8.43 ps hold on the final database, against +4.3 and +8.4). Sign-off's size and routing
checks on the rebuild (``signoff run signoff/coastline_npu_1200.toml --only routing,size`` at
a020f24) measured 58,876 synthesized cells and 799,585.8 um of routed wire, the figures that
``runs/signoff.csv`` holds for run 25 (58,876 and 799,586), with no router violation. The
rebuilt final DEF has the SHA-256 sum
3fa7143dd1dea7fe82300433b0d61b50dd3a31b2fcc481d3aa8a8c828bc6e57e, for comparison by later
rebuilds.

Review
------

The plan was read with the requirements before the full build (review section "Compact
outline"). K1 (spare flops unclocked), K2 (pin order) and K3 (checks at the old outline) led
to changes in the flow and the checks, K5 to trials A5 to A8, and K4, K6, K7 and K8 to
corrections of the plan. Each row names its cover.

Not checked
-----------

- The DRC deck ran on 58 of the die's 289 windows of 10 um, as sign-off draws them.
- Every figure that includes the SRAM macros rests on their typical-only model and is an
  estimate.
- No power figure at SS or FF, and no dynamic drop.
- The spare cells were not used in a trial metal change. Their reach, 15 um to the nearest
  group, is the plan's figure.
- The route stage's global route left one M4 edge one track over the reserved capacity.
  Detailed routing ended with no marker, and sign-off's routing check passed.
