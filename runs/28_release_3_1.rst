Release 3.1
===========

Release 3.1 is release 3.0 with two faults of its RTL mended, laid out anew at the same
compact outline (``flow/outline_compact.tcl``), with the same pins, pin order, spare cells,
constraints and locked limits. Its layout was built from synthesis in a clean clone of commit
8373bae with ``make signoff SIGNOFF_ARGS=--record``, which also ran the whole sign-off with
``signoff/coastline_npu_compact.toml``, the project's own checks, the narrow ratio with the
narrow case started after its weights and the power split. ``make handoff``, ``make
floorplan-rules``, ``make equiv`` and the two pictures ran on the same database. The figures
below come from these runs. An earlier build of the same RTL and flow in the working tree
gave a final DEF with the same SHA-256 sum
(767504b29cc353d934332363e4b29c8ba4f587b84b39875bd66a3da0d5ee8342), and so did ``make
final`` in a clean clone of commit 50322ef, whose commits after 8373bae change only documents, run
records and the pictures' file names.

The faults
----------

An entry of 15 ring groups read wrong operands. The slot width ``(ring_groups + 1) >> 1`` was
summed in 4 bits in the sequencer, so 15 groups gave a width of 0. Every slot of the entry,
the spare slot among them, then lay at the region's base, and the taps read the step in
flight or the next step's beats. The sum now has 5 bits. The other sums of table fields were
read for the same wrap and none was found: the slot counters stay below the depth, a tap's
slot needs the depth added at most once since the depth is at least (K-1)d + 2, and the 30
beats and 8 rows of a step fit their counters.

STATUS showed neither busy nor done for one ``clk`` cycle at a frame end. The sequencer clears
``busy`` and pulses ``frame_done`` at one edge, and the register file sets ``done`` at the next.
The pulse now counts in the busy that STATUS reads and that the write checks use. The other
pairs of status bits that change at one event were read too: ``clear_pending`` falls at the
edge that raises ``clearing``, and ``start_pending`` falls one edge after ``busy`` rises, so
neither leaves a gap.

Tests that failed before the mends, on the RTL of commit 655279b, in two states:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - 0.941 ns
     - 0.833 ns
   * - ``+test=chain +case=ring_groups_15`` (K = 3, d = 2, depth 6, 15 groups, into an entry
       of 15 groups at K = 2; two frames of 5 steps)
     - 20 errors, from result beat 0 (expected ``300a371b001c0013``, seen ``5b1b330017320000``)
     - 20 errors, the same rows
   * - ``+test=chain +case=ring_groups_15_pointwise`` (K = 1, depth 4, 15 groups, 4 passes,
       8 steps)
     - 20 errors, from result beat 0 (expected ``57e9110edb9fd9ed``, seen
       ``5a0edfd6ff55189b``)
     - 20 errors, the same rows
   * - ``+test=busy_done`` alone
     - 3 of 24 reads 0x60 (last row let go 1.15, 0.85 and 0.55 ns before the sampling edge)
     - 4 of 24 reads 0x60

The bench stops a run after 20 errors. On the mended RTL each run passes at both periods in
two and four states, and ``busy_done`` reports 0 of 24. The reference model already gave 8 rows
for 15 groups. ``busy_done`` shares a run with ``dilated``, ``stopped``, ``waiting`` and
``backpressure``, since sign-off's design check allows 12 runs, and in that run it fails 3 and
4 of 24 reads on the old RTL as well.

Stages
------

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Note
   * - Synthesis
     - 
     - 
     - 58,333 cells (release 3.0: 58,298)
   * - Placement, ideal clocks
     - +12.0
     - not timed
     - 
   * - Clock tree, before repair
     - -52.8
     - -65.2
     - 
   * - Clock tree, repaired
     - +28.3
     - +15.0
     - 
   * - Global route
     - +28.8
     - +6.0
     - one edge one track over the reserve near (84, 51) um, as in release 3.0
   * - Global route, repaired
     - +13.5
     - +12.7
     - 
   * - Detailed route
     - +15.6
     - +0.6
     - 0 router markers, 0 antenna violations
   * - ECO, final database
     - +15.5
     - +14.6
     - 1,794 cells new or moved, 3,383 nets routed again; latency 261.8 to 294.6 ps; design
       area 19,498 um2
   * - Sign-off, extracted
     - +23.4
     - +14.25
     - 

Sign-off
--------

::

  SIGNOFF PASS coastline_npu_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  goals | standard_cell_energy_pj | 1.2964e+05 (at most 1.6e+05)
  goals | full_load_window_ns | 8696.6 (at most 8700)
  goals | bench_weights_per_lane_cycle | 3.989; bench_weights_per_lane_cycle_one_row | 3.938 (at least 3.8)
  goals | die_area_um2 | 27304 (at least 26700, at most 27700)
  slack | setup/func/SS | 0.023447 ns, u_recurrent_unit.update_r7[0][4] to u_recurrent_unit.next_state_r8[0][15]
  slack | hold/func/FF and hold/shift/FF | 0.01425 ns, g_lane[3].u_lane.scale_e6[0] to g_lane[3].u_lane.shift_e6[3]/SI
  clocks | port_skew/func/SS/clk | 0.013119 ns (at most 0.04705)
  clocks | slew/func/TT | 24.446 ps (at most 60)
  ir | drop/VDD | 0.97343 %, drop/VSS | 0.65671 % (at most 2)
  power | total | 54.94 mW on the run test=workload, mode func, corner TT
  mutants | all | 29 of 30 caught; control | 18 of 20 caught
  coverage | lines | 1179 of 1179; branches | 476 of 478
  bench | 12 runs, BENCH PASS; gatesim | every run on the synthesized and final netlists
  drc | the deck ran on 58 of the die's 289 windows; 0 markers beyond the 13 rules that stock blocks break

``record`` wrote the figures to ``runs/signoff.csv`` under ``coastline_npu_compact``. The
surviving mutants are the same three as in run 27 (numbered 26, 97 and 106).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 3.0, run 27
     - Release 3.1, run 28
   * - Setup at SS, hold at FF
     - +22.0 ps, +13.3 ps
     - +23.4 ps, +14.25 ps
   * - Standard-cell energy in the window, power
     - 130,660 pJ, 15.02 mW
     - 129,640 pJ, 14.91 mW
   * - Block power with the macros (estimate)
     - 55.06 mW
     - 54.94 mW
   * - Wire
     - 429,117 um
     - 423,540 um
   * - Static drop, VDD and VSS
     - 0.85%, 0.76%
     - 0.97%, 0.66%
   * - Insertion delay, skew
     - 305.5 ps, 34.4 ps
     - 294.6 ps, 32.9 ps
   * - Port registers from the mean arrival
     - 15.8 ps
     - 13.1 ps

Own checks
----------

::

  PASS slvt_share: 7.38% SLVT of 69251 cells, limit at most 28.0% (1241 spare cells, all RVT, left out)
  PASS clock_gated_flops: 99.56% of 12629 flops behind a clock gate (146 spare flops, all gated, left out)
  PASS utilization: 70.23% of the frozen core, limit 69.0% to 71.0% in the compact outline
  PASS scan_chains: 8 chains of 1578 to 1579 flops, 0 with a mismatch in the shift simulation
  PASS reset_x_check: 0 unknown outputs after reset in 2 four-state runs, 0 runs failed
  PASS clock_skew: 32.9 ps (261.7 to 294.6 ps over 12700 sinks), limit 80.0 ps
  PASS insertion_delay: 294.6 ps at spare_24_flop1/CLK, limit 350.0 ps
  PASS idle_power_ratio: 2.43% of full-load standard-cell power, limit 15%
  FAIL narrow_power_ratio: 41.34% of full-load standard-cell power, limit 40%
  PASS reset_assertion: 0 loads of the 2 reset synchronizers outside their assertion synchronizers
  narrow case started after its last weight beat (make power-ratios-narrow-late):
  FAIL narrow_power_ratio: 43.04% of full-load standard-cell power, limit 40%
  make floorplan-rules: floorplan rules: 0 failed
  make handoff: HANDOFF CHECK PASS (364 pins, 70,500 instances, 1,241 spare cells listed)

The power script gives 15.03 mW at full load, 0.37 mW between frames and 6.21 mW with two
lanes busy (6.47 mW with the narrow case started after its weights). The narrow ratio stays
over its limit as in release 3.0, for the cause given in run 27 (section Narrow ratio), and
stands in ``signoff/pending``. Release 3.1 is therefore not signed off. The timing models'
sessions of ``make handoff`` read +15.5 ps setup at SS and +13.9 ps hold at FF.

Not checked
-----------

- DRC ran on 58 of the 289 windows, as in run 27.
- The spare cells were not used by any change. Both mends needed new logic in the slot
  offsets' multipliers and adders and in the STATUS read, so the release was laid out anew
  rather than changed in metal.
- The interface leaves two timings open that the RTL has: a feature beat taken in the cycle
  after a write of ``ENTRY_RING`` 0 can be kept, as one taken after ``CLEAR``, and beats
  written before a write of ``ENTRY_CFG`` 0 keep their rows while later beats take rows of
  the new width. Neither has a test.
- Releases 1.0 to 3.0 carry both faults in their layouts.
