Bench at both clock periods
===========================

Database: ``build/final`` of a fresh clone of commit 958e5bd, which ``make final`` built from
synthesis. The clone was then brought to the later commits, which change only the bench,
design.json's run list, make's bench targets and documents, so no stage was built again.
Three sign-off runs judged it:

1. at 1a74bbd, ``signoff run signoff/coastline_npu.toml --only function --record`` (the bench on
   the RTL and both netlists, coverage and mutants), and the 1.2 GHz grade's configuration
   (``signoff/coastline_npu_1200.toml``, clk at 0.833 ns) with ``--only
   design,bench,coverage``;
2. at f89d846, a whole sign-off without ``--record``, which failed only on the record check;
3. at f89d846, ``make signoff SIGNOFF_ARGS=--record``: the whole sign-off recording its
   figures, then the project's own checks and the power split, then ``make
   floorplan-rules``.

The failure at 0.833 ns
-----------------------

The bench of commit 6de5f6a, run at the 1.2 GHz grade's period, passed 15 of 16 items::

    compute reset with the engine stopped between frames
    entry 0 configured 274 clk cycles after reset release
    BENCH ERROR reset_compute t=6883.217 ns clk cycle 8263: bench: a feature beat was taken
      before entry 0 was configured after the reset, so the replay is void

After the reset the sender offers beat 0 at once, and the bench then made four register
accesses: the write raised with the release, its read-back, ``ENTRY_CFG`` 0 and ``ENTRY_RING``
0. A scratch copy of the bench printed the accesses and beats. ``ENTRY_CFG`` 0 was
acknowledged 196 cycles after the release, the ring clear ended, four beats were taken at
cycles 264 to 267, and ``ENTRY_RING`` 0 was acknowledged at 268. At 0.941 ns the same
accesses end 243 cycles after the release, inside the clear, so the run had passed by timing
alone. The RTL did what the interface asks: ``feat_ready`` stayed low while ``ENTRY_CFG`` 0 had
no ring groups and rose after the clear once it had. The fault was in the bench, which let
beats land between the two words of entry 0.

The bench now writes ``ENTRY_RING`` 0 ahead of ``ENTRY_CFG`` 0, so beats can land only once
the entry is whole, however long the register port takes. With that order the replay failed
at both periods on the RTL of 6de5f6a::

    BENCH ERROR reset_compute t=2735.017 ns clk cycle 2906: case reload result beat 0 (frame 0):
      expected 0a0bb63ff51deeed, seen 17e08b44e404a3d4

The beats were written to ring row 0, not row 1. ``spare_row`` (entry 0's base plus the spare
slot times its width) is a register of the sequencer's gated clock. The ``ENTRY_RING`` write
woke the sequencer while ``ENTRY_CFG`` 0 still gave a width of 0, and the ``ENTRY_CFG`` write
did not wake it, so the row kept the old width until the next ``START``. Any host that writes
``ENTRY_CFG`` 0 after ``ENTRY_RING`` 0, or changes entry 0's ring groups between frames, meets
the same fault. Commit 9177225 makes a write of ``ENTRY_CFG`` 0 open the sequencer gate for
one edge (review finding G2). Release 1.2's layout does not hold it.

Waits counted in clk cycles
---------------------------

Every wait and bound of the bench was read for ``clk`` counts that stand for register-port
time or a synchronizer's delay.

- The check after ``CTRL.CLEAR`` ran for 200 cycles from the ``cfg_ack``. It now runs from the
  ``cfg_ack`` to 256 cycles after the ``cfg_clk`` edge that samples the request. No run offered
  a beat during a clear, so the errors test now offers a step of beats from the clear's
  ``cfg_ack`` and sees them taken only after it (G3).
- The ring clear after ``rst_n`` was checked for 256 edges, not the seven edges of the reset
  and the 256 of the clear (G4).
- ``wait_weights`` waited 50 cycles and the irq test 20 ``cfg_clk`` cycles for a rejected
  packet's ``stream_error``. Both follow the bound that the interface now states.
- The timeouts (``CFG_TIMEOUT``, ``FRAME_TIMEOUT``, the preload and clearing waits), the
  waits for a stopped engine (300 cycles) and the reset lengths count ``clk`` time for
  ``clk``-domain events, with margins far beyond the 13% between the periods, and stay.
- The rule for a write meeting ``rst_n`` counts in ns from ``cfg_clk`` edge n+1 with a 4 ns
  margin, which holds at both periods.

Tests added
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Test (run)
     - Checks
     - Seen failing on
   * - reset_compute (``+test=reset_compute,reset_issue,reset_reserved``)
     - ``ENTRY_RING`` 0 first; ``feat_ready`` low whenever ``ENTRY_CFG`` 0 has no ring groups;
       the ring clear after a reset is seen with entry 0 set and a beat offered
     - the RTL of 6de5f6a; a feature port that takes beats with no ring groups; a bench
       copy that sets entry 0 after the clear
   * - reset_issue (same run)
     - compute reset with issues in flight, then the replay
     - a copy whose reset keeps ``issue_index``
   * - reset_reserved (same run)
     - compute reset one cycle after the first row of a pair, with the second row's slot of
       the result buffer reserved, then the replay
     - a copy whose reset keeps ``results_reserved`` (it passed every other run)
   * - reset_both (``+test=reset_config,reset_both``)
     - both resets in mid-traffic and between frames, either release first, with an access
       at the release; an ``IRQ_ENABLE`` write meeting ``cfg_rst_n`` alone and both resets at
       eight offsets; power-on with ``rst_n`` released early and asserted again, and with
       ``cfg_rst_n`` released late
     - a port reset one edge later; ``cfg_rst_n`` in the compute reset; an acknowledge that
       follows the request in reset; ``IRQ_ENABLE`` without reset; a request planted at
       power-on
   * - irq_timing (``+test=errors,irq,irq_timing``)
     - five rejected packets timed from the deciding beat against the new bound; short
       levels swept in ``clk`` steps across an ``IRQ_ENABLE`` mask and across a W1C
     - ``stream_error`` 24 or 48 cycles late or early; the level flop without its
       synchronizer; an output flop held high or low for two cycles; a late mask
   * - window16 (``+test=cin16,window16``)
     - generated case with reads of different rows in consecutive cycles
     - mutant 16 (the ring gate's clock inverted), from result beat 0
   * - hidden_timing (``+test=empty,odd,hidden_timing``)
     - the first hidden read after the h8 rows issues by R11
     - mutant 108 (25 cycles against 23)
   * - ``pass_sum_once`` (RTL assertion, all runs)
     - the requantizer's operand copy changes only at the edge that starts the requantizer
     - a copy loaded with every issue (all 12 runs)
   * - ``make cover-points``
     - the four pair-copy cases of review finding F8 reached at both periods
     - unreadable or unparsable logs, a missing cover point, a run list without
       reset_issue

The result-stability check also starts only once the compute reset has acted: from a fully
random start it judged ``res_valid`` at the first edge, before reset, and failed every run
(G5).

Results
-------

Every run passes at 0.941 and 0.833 ns in two and four states (``make sim``: 48 of 48).
Run times in two states on this machine, all twelve runs: 17.2 s at 0.941 ns and 19.4 s at
0.833 ns, against 16 s for the bench of 6de5f6a at 0.941 ns.

::

    signoff run signoff/coastline_npu.toml --only function --record      (at 1a74bbd)
    PASS  bench    16 of 16 items passed
    PASS  coverage lines 100 %, 1163 of 1163; branches 99.573 %, 466 of 468
    PASS  gatesim  24 of 24 items passed (files.synth and the final netlist, 3 random starts and all ones)
    PASS  mutants  all 30 of 30 caught (3 others proved equivalent);
                   control 18 of 20 caught (3 others proved equivalent)
            note: survivor 96 (control): rtl/sequencer.sv:1094: '!ring_queue_empty' stuck at 0
            note: survivor 106 (control): rtl/lane.sv:38: the value after 'if (pick_valid) begin' stuck at 1
    N/A   record   8 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL coastline_npu: 5 passed

    signoff run signoff/coastline_npu_1200.toml --only design,bench,coverage
    PASS  bench    16 of 16 items passed (clk at 0.833 ns)
    PASS  coverage lines 100 %, 1163 of 1163; branches 99.573 %, 466 of 468
    SIGNOFF PARTIAL coastline_npu_1200: 3 passed

The eight bench figures that ``--record`` wrote equal those of run 20. The whole sign-off at
f89d846 (the bench with ``reset_reserved``) then passed every check but the record, since the
RTL fix moved three figures beyond the record's 2%::

    FAIL  record   22 of 25 items passed
            fail excepted_endpoints: 1354, recorded as 1352 (within 0.02)
            fail standard_cell_power_mw: 17.839, recorded as 18.206 (within 0.364)
            fail wire_length_um: 8.3213e+05, recorded as 8.8581e+05 (within 1.77e+04)

``make signoff SIGNOFF_ARGS=--record`` on the same database recorded the head's figures in
``runs/signoff.csv``; release 1.2's stay in run 20's record and in the file at 596d684::

    SIGNOFF PASS coastline_npu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals    standard_cell_power_mw 17.839 (at most 18.7); full_load_window_ns 8696.6 (at most 8696.6)
                   bench_weights_per_lane_cycle 3.989 (at least 3.8); die_area_um2 35721
    PASS  slack    setup/func/SS 0.026216 ns; hold/func/FF 0.012517 ns; hold/shift/FF 0.012517 ns
    PASS  clocks   slew/func/TT 27.012 ps (at most 60); port_skew/func/SS/clk 0.02157 ns (at most 0.04705)
    PASS  ir       drop/VDD 0.50714 %, 3.55 mV; drop/VSS 0.75943 %, 5.32 mV (at most 2)
    PASS  mutants  all 30 of 30 caught; control 18 of 20 caught
    PASS  coverage lines 100 %, 1163 of 1163; branches 99.573 %, 466 of 468

    PASS slvt_share: 10.05% SLVT of 72689 cells, limit at most 28.0%
    PASS clock_gated_flops: 99.56% of 12630 flops behind a clock gate, limit at least 90.0%
    PASS utilization: 53.54% of the frozen core, limit 53.5% to 54.5%
    PASS scan_chains: 8 chains of 1578 to 1579 flops, 0 with a mismatch in the shift simulation
    PASS reset_x_check: 0 unknown outputs after reset in 2 four-state runs, 0 runs failed
    PASS clock_skew: 40.8 ps (280.7 to 321.5 ps over 12555 sinks), limit 80.0 ps
    PASS insertion_delay: 321.5 ps at u_weight_decoder.beat_data[102]$_DFFE_PP_/CLK, limit 350.0 ps
    PASS idle_power_ratio: 2.25% of full-load standard-cell power, limit 15%
    PASS narrow_power_ratio: 37.21% of full-load standard-cell power, limit 40%
    PASS reset_assertion: 0 loads of the 2 reset synchronizers outside their assertion synchronizers
    floorplan rules: 35 passed, 0 failed

The power script gave 18.08 mW at full load, 0.41 mW between frames and 6.73 mW in the narrow
window. Block power with the macros was 57.91 mW, of which 40.07 mW macros (an estimate on
the typical-only SRAM model). The hand-off views of the head were not written.

.. list-table::
   :header-rows: 1

   * - figure
     - run 20 (release 1.2 bench and RTL)
     - run 21
   * - mutants, all modules
     - 29 of 30; survivor 16
     - 30 of 30
   * - mutants, control logic
     - 17 of 20; survivors 96, 106, 108
     - 18 of 20; survivors 96, 106
   * - lines
     - 100%, 1,161 of 1,161
     - 100%, 1,163 of 1,163
   * - branches
     - 99.57%, 466 of 468
     - 99.57%, 466 of 468
   * - setup at SS, hold at FF, by sign-off
     - +37.9 ps, +13.7 ps
     - +26.2 ps, +12.5 ps
   * - flow's own timing after the ECO (SS setup, FF hold)
     - +26.0 ps, +14.5 ps
     - +16.8 ps, +13.5 ps
   * - standard-cell power at full load, by sign-off
     - 18.21 mW
     - 17.84 mW
   * - cells after synthesis
     - 58,955
     - 59,061

The draw is the same in both runs (the same 56 mutants at the same places). Mutants 96 and 106 have no test over the ports
(the review table gives the reasons), and 106 fails the lane's RTL assertion.

Not checked
-----------

- The hand-off views of this database. The DRC deck ran on 73 of the die's 361 windows, as in
  every run.
- Mutant 96 and mutant 106, as above.
- The bound from a rejected packet to ``stream_error`` rests on the decoder's cycle count and a
  random search, and the check resolves one ``cfg_clk`` period.
- A W1C within 10 ns after a set is not swept, nor ``cfg_rst_n`` asserted only after ``rst_n``
  rose at power-on, nor reset offsets within 1 ns of a ``cfg_clk`` edge.
- Positions of one value row issue in four of every six cycles, against the Throughput
  section (G6, open).
