Pair gates and the whole sign-off
=================================

Database: ``build/final`` of one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit 509690a, built from synthesis at eight threads. The sign-off passed. The project's own
checks were run again with ``make checks`` in the same clone at commit 6ddac93, which added
gate-level models of two clock gate sizes that the final netlist uses, so that the scan and
power simulations compile. No later commit changes a flow input.

Narrow power
------------

The whole run of commit 41172d6 (run 12) read 42.36%. We split its power by the unit gate
above each cell, following every clock net from the gate's output through the tree, the leaf
gates and the registers.

.. list-table::
   :header-rows: 1

   * - narrow window, mW
     - tree
     - leaf gates
     - registers
   * - sequencer gate (59 buffers, 421 leaf gates, 105 flops)
     - 0.99
     - 0.47
     - 0.94
   * - ring gate (38 buffers, 215 leaf gates, 4 macros)
     - 0.67
     - 0.22
     - 0.46
   * - decoder gate (73 buffers, 231 leaf gates, 4 macros)
     - 0.73
     - 0.11
     - 0.07

The three trees drew the same in the full-load window, because each gate is open through the
whole frame. Under the sequencer and ring gates they reach the leaf gates of every lane's
issue registers and every pair's window copy, and the decoder's tree reaches all of the
weight decoder, because the weight macros, which the sequencer reads all frame, hung on it.

Commit f361951 moved each lane pair's issue registers and window copy to a pair gate that
opens only in the cycles in which one of them loads, and the weight macros to a gate of their
own. Commit 10cb024 then kept two of those registers in packed arrays, because the sign-off
prover could not model the memories that the unpacked ones became.

Result
------

::

    SIGNOFF PASS coastline_npu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  ir     drop/VDD 0.49857 % (at most 2); drop/VSS 0.89429 % (at most 2), 6.26 mV
    PASS  slack  setup/func/SS 0.023419 ns; hold/func/FF 0.01417 ns
    PASS  mutants  all 30 of 30 caught (3 others proved equivalent);
                   control 17 of 20 caught (3 others proved equivalent)
    PASS narrow_power_ratio: 37.19% of full-load standard-cell power, limit 40%

.. list-table::
   :header-rows: 1

   * - figure
     - run 12 (commit 41172d6)
     - this run
   * - cells after synthesis
     - 59,576
     - 59,244
   * - core side, die side
     - 185.22 um, 189.54 um
     - 184.68 um, 189.00 um
   * - setup slack at SS, sign-off
     - +29.0 ps
     - +23.4 ps
   * - hold slack at FF, sign-off
     - +15.3 ps
     - +14.2 ps
   * - static drop, worst rail
     - 0.75% (VDD)
     - 0.89% (VSS, 6.26 mV)
   * - standard cells, full load / idle / narrow
     - 21.57 / 0.47 / 9.14 mW
     - 20.70 / 0.51 / 7.70 mW
   * - clock power in the narrow window
     - 4.06 mW
     - 2.80 mW
   * - narrow power ratio
     - 42.36%
     - 37.19%
   * - idle power ratio
     - 2.16%
     - 2.47%
   * - slew violations in the final database
     - 17
     - 0

The own checks passed: ``slvt_share`` 12.38% of 70,873 cells, ``clock_gated_flops`` 99.57% of
12,434, ``utilization`` 54.11%, ``scan_chains`` 8 chains of 1,553 to 1,554 flops that all shift
clean, ``reset_x_check``, ``clock_skew`` 32.9 ps, ``insertion_delay`` 327.1 ps,
``reset_assertion``. ``make handoff`` wrote every view from this final database, and its check
passed (LEF 189.0 um square, 364 pins).

Not checked
-----------

- The first pass of the ECO mended hold in both modes (1,864 cells new or moved, 3,541 nets
  routed again) and left no violation, so the second pass copied its database through and has
  not yet had work to do.
- Three control mutants survive, and the prover settled none of them within its time. We
  found no test that could show them at the ports, by reading the RTL, not by a proof.

  - 95 drops the ring queue's term from the ring gate's request. ``busy`` stays high until
    the queue is empty, so the gate stays open anyway.
  - 104 makes lane 2 requantize after every issue, not only the last one of a pass. The
    accumulator is not cleared by a requantize, and the sequencer takes the lane's result
    only at the pass's end, which is the requantize of the full sum.
  - 106 holds at 0 the value of an assignment that is already 0. This reading was wrong: in
    the netlist that the mutation check simulates, the mutant forces ``h8_timing`` low on
    ``hidden_loaded``, so the hold on hidden reads ends early. An assertion added later
    (review finding 22) fails on it, and no bench run shows it at the ports.
- The design's own assertions are off in the bench for the first two ``clk`` edges after the
  power-on reset, because their reset input is unknown in four states until the synchronized
  reset takes effect. Nothing checks them there.
- The bench run ``waiting`` measures 147 cycles from ``START`` to the first result when the
  frame's first step waits stored, against 146 with the stream offered, within its slack of
  two. The commit that added the run (d802726) called the two equal.
