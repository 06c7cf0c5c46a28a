Narrow-window power
===================

Databases: the placed layout of the flow (``build/place/coastline_npu.def``) before and after
the RTL changes below, measured with ``make power-ratios`` at TT from the gate-level workload's
activity, with parasitics estimated from placement. The placement of the RTL before the changes
(commit f58e478) is the one that gave the open item's 45.4%. The same flow was then run through
the clock tree, routing and ECO stages, and the ratios measured again on the final netlist with
extracted parasitics. The final figures before the changes come from the project's final build
of b18d5dd, with the same RTL as f58e478.

.. code-block:: text

    full_load: standard cells 23.2084 mW (total 26.4651 mW, macros 3.2567 mW)
    idle: standard cells 0.1261 mW (total 1.1573 mW, macros 1.0312 mW)
    narrow: standard cells 10.5289 mW (total 13.7974 mW, macros 3.2685 mW)
    FAIL narrow_power_ratio: 45.37% of full-load standard-cell power, limit 40%

Diagnosis
---------

The unit report gives 7.28 of the 10.53 mW to cells with no unit in their name, because the
leaf gates that synthesis infers (``clockgate$_N``) and its combinational cells carry none. We
dumped the power of every instance in both windows and gave each leaf gate to the registers
that its gated net reaches and to the unit gate above it.

.. list-table::
   :header-rows: 1

   * - narrow window, mW
     - leaf gates
     - flops
   * - sequencer gate (sequencer, mask picker, E2 and E3 registers of the top)
     - 2.84
     - 1.61
   * - ring gate (ring controller, window buffer)
     - 0.92
     - 0.48
   * - decoder gate (weight decoder, weight store)
     - 0.25
     - 0.07
   * - register-file gate
     - 0.00
     - 0.43
   * - lanes 0 and 1
     - 0.32
     - 0.47
   * - ports gate
     - 0.08
     - 0.25

Synthesis gives each leaf gate five or six flops, so a 128-bit register has about 22 of them.
A closed leaf gate still draws about 1 uW from its clock pin, an open one about 25 uW with its
gated net. The suspects came out as follows.

- Seven 128-bit registers load every issue for all eight lanes: the E2 value row and E3
  weights in the top, the mask picker's state and picks, and the sequencer's mask stage,
  four-slot mask queue and picker copy. With their leaf gates they drew 3.14 mW in the narrow
  window, 76% of their 4.16 mW at full load. Confirmed, the largest share.
- The register file's gate was open for the whole frame, because its enable also took the
  sequencer's request. Its 636 flops have a synchronous reset and no enable gate, so all of
  them were clocked: 0.43 mW, with 0.03 mW in the unit gate, the same in both windows.
  Confirmed.
- The decoder gate is open for the whole frame for the weight macros' reads, and its leaf
  gates drew 0.25 mW. But in the narrow window the decoder works itself, because the next
  packet streams in: with a gate of its own the decoder clock ran 9% of the narrow window and
  0.1% of the full-load one. On the placed layout that saved 0.05 mW in the narrow window and
  0.2 mW at full load, so the ratio fell only 0.1 point. Not worth a fifteenth gate at this
  stage (see below for the final layout).
- Per-step work that the narrow case does eight times as often: the ring's write data
  (0.10 mW, 4.5 times its full-load figure), the feature input's entry data (0.09 mW, 2.9
  times) and the slot counters (0.04 mW). About 0.2 mW, which is the feature and result
  traffic of the faster steps, not idle clocking. Refuted as a cause.

Fix
---

- The register file requests its clock only for a pending request or status event, as the
  specification says (commit 6ed1803). Saves 0.45 mW in both windows.
- Each 128-bit issue register loads a lane's 16-bit slice only when that lane is busy in the
  pass (commit 7440cd3). The sequencer exports the busy lanes at E1 and E2, and the issue count
  ignores idle lanes' stale masks, which are zero in every valid stream anyway. Saves 1.88 mW
  in the narrow window and costs 0.36 mW of leaf-gate power at full load.

Bench: all 11 runs pass in two states and in four, with the same window times and
``weights_per_lane_cycle`` 3.988. ``python3 -m model.selftest`` passes.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - full load, standard cells (sequential / combinational / clock)
     - 23.21 mW (6.43 / 8.71 / 8.07)
     - 23.40 mW (6.04 / 8.83 / 8.54)
   * - narrow, standard cells (sequential / combinational / clock)
     - 10.53 mW (3.34 / 2.51 / 4.68)
     - 8.37 mW (2.38 / 2.58 / 3.42)
   * - idle, standard cells
     - 0.126 mW
     - 0.128 mW
   * - narrow power ratio, placed
     - 45.37%
     - 35.78%
   * - idle power ratio, placed
     - 0.54%
     - 0.55%
   * - narrow power ratio, final with extracted parasitics
     - 50.08%
     - 43.49%
   * - idle power ratio, final with extracted parasitics
     - 2.03%
     - 1.89%
   * - worst setup slack at SS after placement
     - -9.0 ps (TNS -84 ps)
     - -61.9 ps (TNS -1,534 ps)
   * - worst setup slack at SS, final
     - +16.4 ps
     - +9.3 ps
   * - cells after placement
     - 66,153
     - 67,192

We also tried, and did not keep, moving the weight store and its macros onto the sequencer's
gate, which the decoder then opens while it writes, so that the decoder gate runs only for the
decoder's own work. The placed narrow ratio rose to 36.34% (8.51 of 23.41 mW), the sequencer's
tree taking the macros' clock pins. Its final figure was not ready at the RTL freeze.

What is left
------------

The placed figure meets the 40% limit, the final one does not. The clock tree adds buffers
under the sequencer, ring and decoder gates, which run through the whole frame in both
windows, so the final ratio is 7.7 points above the placed one (4.7 before the changes). In
the final layout before the changes those trees drew 1.04, 0.69 and 0.58 mW in the narrow
window, as much as at full load.

The placed slack is worse because of placement, not of the changed logic: the worst paths are
the picker's prefix logic into its picks (-40 ps) and the picks into lane 5's operand select
(-62 ps), both unchanged, and a trial of the same RTL with a separate gate for the weight store placed at -21.8 ps.
The clock tree stage's repair closes them (+20.7 ps). Synthesis moves its cell count by about
1,000 between runs of nearly the same RTL, so of the 1,039 added cells we can tie only about
225 to the changes (the per-lane enables and the masked issue count).
