Coastline-NPU integration notes
===============================

``coastline_npu`` is one flat hard block with a square outline, signals on
M1 to M7 and power on M8 and M9. These notes give the chip team what it needs
to place, connect, time and test the block. The ports and the register map
are specified in the Coastline-NPU interface document.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Clock
     - Period
     - Notes
   * - ``clk``
     - 941 ps (1.0625 GHz) at SS
     - Pin at the southwest corner, beside the audio PLL. Gated inside the
       block between frames.
   * - ``cfg_clk``
     - 10 ns (100 MHz)
     - Always-on clock, asynchronous to ``clk``. Pin on the west edge with
       the register port.

In the ``shift`` mode both clocks are driven by one 10 ns tester clock.

The block's insertion delay is at most 350 ps at SS from the ``clk`` pin to
every register and macro clock pin, with at most 80 ps of skew, so that the
chip's tree can balance the block with the audio DSP, which has 350 ps. The
chip tree balances against the block's measured figure and adds the
difference ahead of the pin. The whole sign-off run of commit 509690a gives
the following figures on the final layout with extracted parasitics.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Figure
     - Limit
     - Measured
   * - Insertion delay at SS with the 5% derate
     - 350 ps
     - 327.1 ps
   * - Skew at SS (arrivals of 294.2 to 327.1 ps at 12,359 sinks)
     - 80 ps
     - 32.9 ps
   * - Clock slew at TT
     - 60 ps
     - 24.2 ps

The sign-off command, by its own measure, reports 293 ps of clock latency
and 41.9 ps of skew in the same run.

Port budgets
------------

The budgets are the share of the cycle that the chip takes outside the block.
They count from the mean clock arrival at the block's port registers, and
hold in both directions of each stream, so a ready signal gets the same
budget as its data. Minimum delays are zero.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Interface
     - Ports
     - Mode
     - Budget each way
   * - Weight stream (driven from across the die)
     - ``wt_*``
     - ``func``
     - 470 ps
   * - Features
     - ``feat_*``
     - ``func``
     - 375 ps
   * - Results
     - ``res_*``
     - ``func``
     - 420 ps
   * - Register port
     - ``cfg_*``
     - ``func``
     - 4.5 ns
   * - Scan ports
     - ``scan_*``
     - ``func``
     - 375 ps in, 420 ps out
   * - Every port
     - all
     - ``shift``
     - 2.0 ns

Every port is registered at the boundary, and the port registers of each
interface share one balanced clock branch, so their clock arrivals stay
within 30 ps of the mean. The whole sign-off run of commit 509690a measures
12.6 ps of port skew. Inputs are timed as driven by
``BUFx4_ASAP7_75t_R`` and outputs as loaded by 4 fF. A stronger load or a
weaker driver at chip level must be buffered outside the block.

``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the block their paths
to the reset synchronizers are bounded to 941 ps, and they have no hold
requirement. ``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Pins
     - Edge
   * - ``clk``, ``rst_n``
     - South edge, within 2 um of the southwest corner, on M5
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - South edge, 3 to 12 um from the southwest corner, on M5
   * - ``feat_*``
     - South edge, from 14 um to the centre, on M5
   * - ``res_*``
     - South edge, from the centre to 14 um short of the southeast corner,
       on M5
   * - ``wt_*``
     - West edge, north half, on M4
   * - ``cfg_*`` (``cfg_clk`` and ``cfg_rst_n`` included)
     - West edge, south half, on M4

The block's LEF gives the exact pin shapes.

Power grid
----------

The block's supply pins are its M9 straps, 1.6 um wide at a pitch of
10.8 um across the whole core, and the chip grid connects to them. Inside
the block the straps reach the M1 and M2 rails and the macros' M4 stripes by
via stacks, and M8 straps run only over the macros. Signals inside the block
use M1 to M7, so chip signals must not cross the block on those layers.

The static IR-drop limit is 2% per rail at 0.63 V, which is 12.6 mV. This is
the block's share. The drop in the chip grid up to the block's straps adds to
it, so the chip team budgets its own share of the chip's total separately and
must not count the block's 2% as free. The block's IR analysis takes the
macros at fixed power, and the chip analysis should use the same figures.

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - Macro
     - Count
     - Power (mW)
     - Current at 0.63 V (mA)
   * - ``fakeram_256x64`` (ring bank)
     - 4
     - 1.5
     - 2.4
   * - ``fakeram_256x128`` (weight buffer)
     - 4
     - 2.5
     - 4.0

The block's static IR drop is 0.89% (6.26 mV) on VSS and 0.50% on VDD in
the whole sign-off run of commit 509690a, with ideal supplies on every M9
strap. The chip grid's own drop to those straps adds to it. The power figures
of the same run at TT, in the full-load window of the workload run on the
final netlist, are as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Power (mW)
   * - Standard cells
     - 20.4
   * - Macros (estimate)
     - 40.06
   * - Total, leakage included
     - 60.48
   * - Leakage
     - 1.15

The macro figure rests on the kit's typical-only SRAM model, and it is well
above the 16.0 mW that the IR analysis takes for the eight macros.

Hand-off views
--------------

``make handoff`` builds the hand-off views from the routed database into
``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - GDS
     - Layout of the block with its macros merged
   * - LEF
     - Abstract with outline, pins and blockages
   * - Liberty
     - Timing model at SS (0.63 V, 100 C) and at FF
   * - Netlist
     - Routed gate-level Verilog
   * - SPEF
     - Extracted parasitics of the routed block
   * - SDC
     - Constraints for the ``func`` and ``shift`` modes, one file each,
       written from the final database with each port budget set against
       a clock pin of the block's own tree (``-reference_pin``), so they read
       no other file

The SRAM Liberty of the kit is typical-only, so every timing or power figure
that includes the macros is an estimate.

``make handoff`` has written every view above from the final database of the
whole sign-off run of commit 509690a, whose die is 189.00 um square, and the
check of the views passed: the LEF, netlist and both timing models agree on
364 pins, the supply pins are on M9, and neither constraint file reads
another file.

Scan
----

- Eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``, of equal length
  within one flop. In the final netlist of the whole sign-off run of commit
  509690a they hold 1,553 or 1,554 flops each, and every bit shifts through
  in a gate-level simulation. The ``shift`` mode has 4.75 ns of setup slack
  at SS.
- ``scan_en`` high selects shift. The ``shift`` mode runs at 100 MHz with
  ``clk`` and ``cfg_clk`` driven as one tester clock.
- Flops are swapped to scan flops after the floorplan, and the chains are
  stitched by location after the first global placement. The ``clk`` flops
  are dealt out from west to east, and each chain runs up its west half and
  down its east half, so it starts and ends near the south edge.
- Chain 0 begins with the ``cfg_clk`` flops beside the register port. A
  lockup latch (``DLLx1_ASAP7_75t_R``, open while ``cfg_clk`` is low) follows
  them, so the last ``cfg_clk`` bit waits half a cycle for the first ``clk``
  flop whatever the skew between the two trees.
- No chain ends on the first stage of a synchronizer.
- The four reset-synchronizer flops are not in the chains. Clock gates are
  opened by ``scan_en`` on their test input.
- ``scan_out`` is low in the RTL and until the chains are stitched.

Reset sequencing
----------------

- Both resets are active low and can be asserted at any time, with or
  without clocks. Each is released synchronously inside the block, so
  ``clk`` must run for the compute reset to take effect and be released, and
  ``cfg_clk`` likewise for the register-port reset.
- The reset synchronizers assert asynchronously, and the compute reset is
  held inside the block for three more ``clk`` edges after its synchronizer
  releases, so no minimum pulse length is needed beyond the flops' reset
  pulse width.
- The order of release is free. A register request made before the compute
  domain leaves reset waits and completes after it.
- After ``rst_n`` is released the ring is cleared for 256 ``clk`` cycles,
  with ``feat_ready`` low and ``STATUS.clearing`` high. Weights can be sent
  at once.
- Each domain can be reset alone. The outcome is given in the Coastline-NPU interface document.
